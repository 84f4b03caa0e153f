# Flat timing of the cluster and its lanes

source [file join [file dirname [info script]] flat_design.tcl]

# Setup is judged at SS, hold at SS and FF; the rest is reported
proc judged {check corner} {
  expr {($check eq "setup" && $corner eq "SS") || ($check eq "hold" && $corner in {SS FF})}
}

# Session: one mode at one corner
if {[info exists ::env(FLAT_SESSION)]} {
  run_session {
    flat_settings
    load_flat_design
    check_crossings

    # Report the worst paths of each group, in short and in full
    foreach {check side} {setup max hold min} {
      puts "flat: worst $check endpoints"
      report_checks -path_delay $side -group_path_count 5 -format end -digits 1
      report_checks -path_delay $side -group_path_count 20 -format end -digits 1 > $report_dir/$check.txt
      report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1 >> $report_dir/$check.txt
    }

    # Report each lane's reset and count-clear inputs on their own, since one top net reaches all four
    foreach lane [lsort [lmap cell [get_cells u_lane_*] { get_full_name $cell }]] {
      foreach port {core_rst_n cfg_cnt_clr} {
        set pin [get_pins $lane/$port]
        foreach {check side} {setup max hold min} {
          set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
          if {$path eq ""} {
            fail "no $check path through $lane/$port"
            continue
          }
          # A path end's slack property is already in the user's unit (ps); format_time would scale it again
          puts [format "flat: lane pin %s/%s %s slack %.1f ps" $lane $port $check [get_property $path slack]]
        }
      }
    }

    # Judge the worst and total negative slack
    foreach {check side} {setup max hold min} {
      set worst [sta::format_time [sta::worst_slack_cmd $side] 1]
      set total [sta::format_time [sta::total_negative_slack_cmd $side] 1]
      set role [expr {[judged $check $corner] ? "judged" : "reported"}]
      puts "flat: $mode $corner $check WNS $worst ps TNS $total ps ($role)"
      if {$role eq "judged" && $worst < 0} {
        fail "$check $mode $corner: WNS $worst ps, TNS $total ps (paths in $report_dir/$check.txt)"
      }
    }
  }
}

# Driver: every mode and corner, each in a session of its own
set script [file normalize [info script]]
set threads [setting FLAT_THREADS 2]
set reports [setting FLAT_REPORTS build/flat/reports]
if {[info exists ::env(FLAT_SELFTEST)]} {
  self_test flat_timing $script [self_test_cases] $threads build/flat/selftest/flat_timing
}
set sessions {}
foreach mode [setting FLAT_MODES {func shift}] {
  foreach corner [setting FLAT_CORNERS {SS TT FF}] {
    lappend sessions "$mode $corner" [list FLAT_MODE $mode FLAT_CORNER $corner]
  }
}
set results [run_sessions $script $sessions [setting FLAT_JOBS 2] $threads $reports/logs]

# Summary of every session
set problems {}
set table {}
dict for {name result} $results {
  lassign $result status lines
  lassign $name mode corner
  set row [list $mode $corner - - - -]
  foreach line $lines {
    set pattern {^flat: \S+ \S+ (setup|hold) WNS (\S+) ps TNS (\S+) ps \((judged|reported)\)}
    if {[regexp $pattern $line -> check wns tns role]} {
      set mark [expr {$role eq "judged" ? "" : "*"}]
      set column [expr {$check eq "setup" ? 2 : 4}]
      lset row $column $wns$mark
      lset row [expr {$column + 1}] $tns$mark
    }
  }
  if {"-" in $row} {
    lappend problems "$name: no slack figures"
  }
  lappend problems {*}[session_problems $name $status $lines]
  lappend table $row
}
puts ""
puts "Flat timing, vpu_cluster with four vpu_lane (ps; * reported, not judged)"
if {[setting FLAT_CLOCKS propagated] eq "ideal"} {
  puts "Clocks ideal: estimates for data without a clock tree, never a sign-off figure"
}
puts [format "%-6s %-6s %12s %12s %12s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach row $table {
  puts [format "%-6s %-6s %12s %12s %12s %12s" {*}$row]
}
puts ""
puts "Lane reset and count-clear inputs (ps)"
dict for {name result} $results {
  foreach line [lindex $result 1] {
    if {[regexp {^flat: lane pin (\S+) (setup|hold) slack (\S+) ps} $line -> pin check slack]} {
      puts [format "%-14s %-28s %-6s %10s" $name $pin $check $slack]
    }
  }
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  puts "flat timing: FAIL, [llength $problems] problems"
  exit 1
}
puts "flat timing: PASS"
exit 0
