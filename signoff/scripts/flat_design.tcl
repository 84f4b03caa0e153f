# Flat cluster with its lanes

fconfigure stdout -buffering line
set root [pwd]
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Session inputs, from the environment, then from the test case
proc flat_settings {} {
  global lanes mode corner clocks lane_netlist cluster_netlist cluster_spef lane_spefs case report_dir
  set mode [setting FLAT_MODE func]
  set corner [setting FLAT_CORNER SS]
  set clocks [setting FLAT_CLOCKS propagated]
  set lane_out [setting FLAT_LANE_OUT build/signoff/vpu_lane]
  set cluster_out [setting FLAT_CLUSTER_OUT build/signoff/vpu_cluster]
  set lane_netlist [setting FLAT_LANE_NETLIST $lane_out/layout/final.v]
  set cluster_netlist [setting FLAT_CLUSTER_NETLIST $cluster_out/layout/final.v]
  # A parasitics file given by name may stand for every corner with {corner} in its path
  set cluster_spef [setting FLAT_CLUSTER_SPEF $cluster_out/parasitics/$corner.spef]
  set cluster_spef [string map [list "{corner}" $corner] $cluster_spef]
  set lane_spef [string map [list "{corner}" $corner] [setting FLAT_LANE_SPEF $lane_out/parasitics/$corner.spef]]
  set lane_spefs {}
  foreach lane $lanes {
    dict set lane_spefs $lane $lane_spef
  }
  set report_dir [setting FLAT_REPORTS build/flat/reports]/${mode}_$corner
  set case [setting FLAT_CASE ""]
  if {$case ne "" && [file exists $case/inputs.tcl]} {
    puts "flat: test case $case changes the inputs"
    uplevel #0 [list source $case/inputs.tcl]
  }
  if {$clocks ni {propagated ideal}} {
    error "FLAT_CLOCKS must be propagated or ideal, not $clocks"
  }
}

# Read Liberty, netlists, parasitics and the mode's constraints
proc load_flat_design {} {
  global root lanes mode corner clocks lane_netlist cluster_netlist cluster_spef lane_spefs case report_dir
  global vts macros inner_macros
  file mkdir $report_dir
  uplevel #0 [list source $root/flow/common/platform.tcl]
  uplevel #0 [list source $root/flow/vpu_cluster/synth.tcl]
  set sdc $root/constraints/vpu_cluster.$mode.sdc
  puts "flat: mode $mode, corner $corner, clocks $clocks"
  puts "flat: lane netlist $lane_netlist"
  puts "flat: cluster netlist $cluster_netlist"

  # Check every input before reading any
  set libraries [cell_libs $corner $vts]
  foreach name [concat $macros $inner_macros] {
    lappend libraries [macro_lib $name]
  }
  set inputs [concat $libraries [list $lane_netlist $cluster_netlist $cluster_spef $sdc] [dict values $lane_spefs]]
  if {$case ne "" && [file exists $case/constraints.sdc]} {
    lappend inputs $case/constraints.sdc
  }
  set missing 0
  foreach file [lsort -unique $inputs] {
    if {![file readable $file]} {
      fail "missing file $file"
      incr missing
    }
  }
  if {[llength [dict keys $lane_spefs]] != [llength $lanes]} {
    puts "flat: lane parasitics given for [dict keys $lane_spefs] only"
  }
  if {$missing} {
    error "$missing input files missing"
  }

  # Read the cells of one corner; the SRAM views are typical only
  suppress_msg 1212
  foreach file $libraries {
    read_liberty [liberty_view $file]
  }
  puts "flat: [llength $libraries] Liberty files at $corner"

  # Link the cluster with the lane netlist under each lane instance
  read_verilog $lane_netlist
  read_verilog $cluster_netlist
  if {![link_design -no_black_boxes vpu_cluster]} {
    error "vpu_cluster does not link"
  }
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == vpu_lane" *] {get_full_name $cell}]]
  if {$found ne [lsort $lanes]} {
    error "lane instances are {$found}, expected {$lanes}"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
      error "$lane is not linked to the lane netlist"
    }
  }
  puts "flat: linked vpu_cluster with [llength $lanes] lanes"

  # Read the top's parasitics, then each lane's under its instance. The order matters: a lane's file joins its
  # boundary nets to the top's networks at the lane pins, and reading the top's file again would drop those parts.
  read_spef $cluster_spef
  puts "flat: parasitics $cluster_spef"
  dict for {lane file} $lane_spefs {
    read_spef -path $lane $file
    puts "flat: parasitics $file under $lane"
  }
  check_annotation

  # Read the constraints. With clock_tree_built set, the port budgets count from the propagated mean register
  # arrival, as in sign-off.
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  puts "flat: constraints $sdc"
  if {$case ne "" && [file exists $case/constraints.sdc]} {
    read_sdc $case/constraints.sdc
    puts "flat: test case constraints $case/constraints.sdc"
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    puts "flat: clocks are ideal, so these figures are estimates for data without a clock tree"
  }
  check_constraints
}

# The kit's clock gates state their clock arcs under the condition "(ENA) + (!ENA * SE)". With scan_en held at 1
# and the enable unknown, OpenSTA drops those arcs, so no register behind a gate launches in shift mode. Read a
# run-time copy of each sequential library without that condition.
proc liberty_view {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy build/flat/liberty/[file tail $file]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
    file mkdir [file dirname $copy]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    puts "flat: $copy written without the clock gate condition ($count arcs)"
  }
  return $copy
}

# Every driver with a load has parasitics. A driver without loads (an unused input or a dangling output) has no
# wire, so it has no parasitics either and is only counted.
proc check_annotation {} {
  global report_dir
  set file $report_dir/unannotated.txt
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set missing {}
  set dangling 0
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
      error "unannotated drivers: line not understood: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin in {NULL ""}} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin in {NULL ""}} {
      error "unannotated drivers: no pin $name"
    }
    if {[has_loads $pin]} {
      lappend missing [expr {$section eq "unannotated" ? $name : "$name (partly)"}]
    } else {
      incr dangling
    }
  }
  if {[llength $missing]} {
    set first [join [lrange $missing 0 4] ", "]
    error "[llength $missing] nets with loads have no parasitics, first $first (all in $file)"
  } else {
    puts "flat: every net with a load has parasitics ($dangling drivers without loads)"
  }
}

proc has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Every endpoint constrained, every register clocked, no loop
proc check_constraints {} {
  global report_dir
  set file $report_dir/check_setup.txt
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    set first [lrange [split $text \n] 0 4]
    fail "check_setup reports problems, first lines: [join $first { | }] (all in $file)"
  } else {
    puts "flat: check_setup clean (every endpoint constrained)"
  }
}

# Crossings between clocks of unrelated periods. The timer finds no common period for such a pair (its warning
# 1010) and falls back to the nearest edges it met, so each path between them must end under a path delay
# exception or not be checked at all. Prints one line for each ordered pair that the driver matches.
proc check_crossings {} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} continue
      set periods [lsort -real [list [get_property $from period] [get_property $to period]]]
      set ratio [expr {[lindex $periods 1] / [lindex $periods 0]}]
      if {abs($ratio - round($ratio)) < 1e-6} continue

      # Count the ends of each check and those that a path delay exception bounds
      set counts {}
      foreach side {max min} {
        set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        set bounded [llength [lmap end $ends { expr {[$end is_path_delay] ? 1 : [continue]} }]]
        lappend counts [llength $ends] [expr {[llength $ends] - $bounded}]
      }
      lassign $counts setup_ends setup_free hold_ends hold_free
      set pair "[get_name $from] to [get_name $to]"
      if {$setup_free || $hold_free} {
        fail "crossing $pair: $setup_free of $setup_ends setup ends and $hold_free of $hold_ends hold ends without\
          a path delay exception"
      } else {
        puts "flat: crossing $pair bounded: $setup_ends setup ends under a max delay, $hold_ends hold ends"
      }
    }
  }
}

# Run sessions of a script in child sta processes, at most jobs at a time. Each session is a name and a list of
# environment settings. Returns a dict of name to {exit status, output lines}.
proc run_sessions {script sessions jobs threads log_dir} {
  global session_channels session_lines session_status
  file mkdir $log_dir
  array unset session_channels
  array unset session_lines
  array unset session_status
  foreach {name settings} $sessions {
    while {[array size session_channels] >= $jobs} {
      vwait ::session_ended
    }
    # Set the session's environment for the child alone
    set saved [array get ::env FLAT_*]
    foreach {key value} [concat $settings [list FLAT_SESSION $name]] {
      set ::env($key) $value
    }
    set channel [open "|[list [info nameofexecutable]] -no_init -no_splash -exit -threads $threads $script 2>@1" r]
    foreach key [array names ::env FLAT_*] {
      unset ::env($key)
    }
    foreach {key value} $saved {
      set ::env($key) $value
    }
    fconfigure $channel -blocking 0 -buffering line
    set session_channels($channel) [list $name [open $log_dir/[string map {" " _} $name].log w]]
    set session_lines($name) {}
    fileevent $channel readable [list session_output $channel]
    puts "flat: started $name"
  }
  while {[array size session_channels]} {
    vwait ::session_ended
  }
  set result {}
  foreach {name settings} $sessions {
    dict set result $name [list $session_status($name) $session_lines($name)]
  }
  return $result
}

proc session_output {channel} {
  global session_channels session_lines session_status
  lassign $session_channels($channel) name log
  while {[gets $channel line] >= 0} {
    puts "\[$name\] $line"
    puts $log $line
    lappend session_lines($name) $line
  }
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : "error ($message)"}]
  }
  close $log
  unset session_channels($channel)
  set session_status($name) $status
  puts "flat: $name ended with exit status $status"
  set ::session_ended $name
}

# Failures of one session: its exit status, its FAIL lines, and any error or warning that the tools printed
proc session_problems {name status lines} {
  set problems {}
  if {$status ne "0"} {
    lappend problems "$name: exit status $status"
  }
  foreach line $lines {
    if {[regexp {^FAIL } $line]} {
      lappend problems "$name: [string range $line 5 end]"
    } elseif {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> one other]
              && [crossing_bounded $lines $one $other] && [crossing_bounded $lines $other $one]} {
      continue
    } elseif {[regexp {^(Error|Warning)( \d+)?:} $line]} {
      lappend problems "$name: tool message: $line"
    }
  }
  return $problems
}

# The timer's warning 1010 stands only where the session showed every crossing of the pair bounded
proc crossing_bounded {lines from to} {
  expr {[lsearch -regexp $lines "^flat: crossing $from to $to bounded: "] >= 0}
}

# Self-test: each case must fail, with every line that its expect file gives for this script
proc self_test {script_name script cases threads log_dir} {
  set passed 0
  set failed 0
  foreach case $cases {
    set channel [open $case/expect]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
      if {[string trim $row] eq "" || [string index [string trim $row] 0] eq "#"} continue
      lassign $row name mode corner pattern
      if {$name ne $script_name} continue
      set label "[file tail $case] $mode $corner"
      puts "self-test: $label, expecting a failure matching {$pattern}"
      set settings [list FLAT_CASE $case FLAT_MODE $mode FLAT_CORNER $corner \
        FLAT_REPORTS $log_dir/[file tail $case]]
      set result [run_sessions $script [list $label $settings] 1 $threads $log_dir]
      lassign [dict get $result $label] status lines
      set matched [llength [lsearch -all -regexp $lines $pattern]]
      if {$status ne "0" && $matched} {
        puts "self-test: PASS $label failed as expected (exit status $status, $matched matching lines)"
        incr passed
      } else {
        puts "self-test: FAIL $label gave exit status $status and $matched lines matching {$pattern}"
        incr failed
      }
    }
  }
  puts "self-test: $passed passed, $failed failed"
  if {$failed || !$passed} {
    exit 1
  }
  exit 0
}

proc self_test_cases {} {
  set cases [setting FLAT_SELFTEST all]
  if {$cases eq "all"} {
    set cases [lsort [glob -nocomplain -type d tests/cases/flat_*]]
  }
  if {![llength $cases]} {
    puts "self-test: FAIL no test case found"
    exit 1
  }
  return $cases
}

# Run a session body; any error fails it
proc run_session {body} {
  set ::failures 0
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL error: $message"
    exit 1
  }
  if {$::failures} {
    puts "flat: $::failures failures"
    exit 1
  }
  exit 0
}
