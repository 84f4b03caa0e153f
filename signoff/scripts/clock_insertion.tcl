# Clock insertion and skew of core_clk, flat

source [file join [file dirname [info script]] flat_design.tcl]

# Limits in ps (Nottoway-VPU specification, Clocking; the first two are the requirement's targets, and the
# split between the trunk and the lane's tree is the re-derived one, since the kit's extraction gives a wide
# wire its minimum-width resistance)
set limits {
  insertion   595
  skew        100
  trunk       315
  spread      15
  lane_tree   250
  lane_skew   40
}

# Late arrival in ps of the rising edge of core_clk at a pin; "ideal" where the clock is not propagated
proc rise_arrival {pin} {
  set found ""
  set edge_time [[sta::find_clock core_clk] time rise]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { core_clk \^ \(clock (prop|ideal)\)} [$path tag] -> kind]} continue
    if {$kind eq "ideal"} {
      set found ideal
      break
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Cells right behind a lane's clock pin, inside the lane
proc lane_pin_loads {lane} {
  set loads {}
  set pins [[sta::find_pin $lane/core_clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $lane/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Arrivals at every register clock pin and at each lane pin, as a dict of group to {pin arrival}
proc measure {registers} {
  global lanes
  sta::worst_slack_cmd max
  set found {}
  set ideal 0
  set unknown {}
  foreach pin $registers {
    set name [get_full_name $pin]
    set group top
    regexp {^(u_lane_\d+)/} $name -> group
    set time [rise_arrival $pin]
    if {$time eq "ideal"} {
      incr ideal
    } elseif {$time eq ""} {
      lappend unknown $name
    } else {
      dict lappend found $group $name $time
    }
  }
  foreach lane $lanes {
    set times {}
    foreach pin [lane_pin_loads $lane] {
      set time [rise_arrival $pin]
      if {$time eq "ideal"} {
        incr ideal
      } elseif {$time eq ""} {
        lappend unknown [get_full_name $pin]
      } else {
        lappend times $time
      }
    }
    if {![llength $times]} {
      lappend unknown $lane/core_clk
    } else {
      dict set found pin:$lane [tcl::mathfunc::min {*}$times]
    }
  }
  if {$ideal} {
    error "core_clk is ideal at $ideal clock pins, so no insertion delay can be computed"
  }
  if {[llength $unknown]} {
    error "no arrival of core_clk at [llength $unknown] clock pins, first [lrange $unknown 0 4]"
  }
  return $found
}

proc times {pairs} {
  lmap {name time} $pairs {set time}
}

proc judge {label value limit {detail ""}} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  puts [string trimright [format "clock: %-46s %7.1f ps  limit %4d ps  %s %s" $label $value $limit $verdict $detail]]
  if {$verdict eq "FAIL"} {
    fail [string trimright "$label: [format %.1f $value] ps, limit $limit ps $detail"]
  }
}

# Session: core_clk in one mode at one corner
if {[info exists ::env(FLAT_SESSION)]} {
  run_session {
    flat_settings
    load_flat_design
    if {![[sta::find_clock core_clk] is_propagated]} {
      error "core_clk is ideal, so no insertion delay can be computed"
    }
    set registers [all_registers -clock core_clk -clock_pins]
    puts "clock: [llength $registers] register and SRAM clock pins on core_clk"

    # Measure with the constraints' derates, then without any
    set derated [measure $registers]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set plain [measure $registers]

    # Write every arrival
    set channel [open $report_dir/arrivals.tsv w]
    puts $channel "pin\tgroup\tlate_derated_ps\tplain_ps"
    dict for {group pairs} $derated {
      if {[string match pin:* $group]} {
        set lane [string range $group 4 end]
        puts $channel [format "%s/core_clk\tlane pin\t%.2f\t%.2f" $lane $pairs [dict get $plain $group]]
        continue
      }
      foreach {name time} $pairs {plain_name plain_time} [dict get $plain $group] {
        puts $channel [format "%s\t%s\t%.2f\t%.2f" $name $group $time $plain_time]
      }
    }
    close $channel
    puts "clock: every arrival in $report_dir/arrivals.tsv"

    # Arrivals of each group
    puts [format "clock: %-9s %9s %9s %9s %9s %9s" Group Registers "Pin" Earliest Latest Mean]
    set every {}
    dict for {group pairs} $derated {
      if {[string match pin:* $group]} continue
      set values [times $pairs]
      lappend every {*}$values
      set pin [expr {[dict exists $plain pin:$group] ? [format %.1f [dict get $plain pin:$group]] : "-"}]
      puts [format "clock: %-9s %9d %9s %9.1f %9.1f %9.1f" $group [llength $values] $pin \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts "clock: register columns carry the constraints' 5% late derate, the lane pin column none"

    # Insertion and skew across lanes and top, with the late derate
    set latest [tcl::mathfunc::max {*}$every]
    judge "insertion, port to registers (derated)" $latest [dict get $limits insertion]
    judge "skew across lanes and top (derated)" [expr {$latest - [tcl::mathfunc::min {*}$every]}] \
      [dict get $limits skew]

    # Budgets of the tree, without derate
    set pins [lmap lane $lanes {dict get $plain pin:$lane}]
    set order [lsort -real -indices $pins]
    set first [lindex $lanes [lindex $order 0]]
    set last [lindex $lanes [lindex $order end]]
    judge "insertion, port to lane pin" [tcl::mathfunc::max {*}$pins] [dict get $limits trunk] "(latest $last)"
    judge "arrival spread at the lane pins" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
      [dict get $limits spread] "(earliest $first, latest $last)"
    foreach lane $lanes {
      set values [times [dict get $plain $lane]]
      set pin [dict get $plain pin:$lane]
      judge "insertion, $lane pin to registers" [expr {[tcl::mathfunc::max {*}$values] - $pin}] \
        [dict get $limits lane_tree]
      judge "skew inside $lane" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [dict get $limits lane_skew]
    }
  }
}

# Driver: core_clk in the functional mode at SS, in a session of its own
set script [file normalize [info script]]
set threads [setting FLAT_THREADS 2]
set reports [setting FLAT_REPORTS build/flat/clock]
if {[info exists ::env(FLAT_SELFTEST)]} {
  self_test clock_insertion $script [self_test_cases] $threads build/flat/selftest/clock_insertion
}
set name "[setting FLAT_MODE func] [setting FLAT_CORNER SS]"
set results [run_sessions $script [list $name {}] 1 $threads $reports/logs]
lassign [dict get $results $name] status lines
set problems [session_problems $name $status $lines]
if {![llength [lsearch -all -regexp $lines {^clock: skew inside}]]} {
  lappend problems "$name: figures missing"
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  puts "clock insertion: FAIL, [llength $problems] problems"
  exit 1
}
puts "clock insertion: PASS"
exit 0
