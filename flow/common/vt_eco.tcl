# Threshold-voltage ECO on the routed database
#
# The kit's LVT, RVT and SLVT cells of one function and drive share their outline and pins, and differ only in
# the implant layers inside the cell, so a cell can take a faster flavour with no move and no new routing. This
# stage reads the routed layout with its extracted wires at both corners, then:
#   1. gives the driver of each pin over the slew limit at SS the SLVT flavour;
#   2. gives every data cell on a path that misses setup (by the margin) at SS the SLVT flavour, in rounds, and
#      then every data cell on a path from an input port that misses the level's margin for those paths;
#   3. takes back each swap whose cell then lies on a path that misses hold at FF;
#   4. where the level asks, gives the cells of paths that still miss hold at FF the slower RVT flavour, the
#      launching register last.
# Clock tree cells and clock gates are left as they are; registers and tie cells change only as drivers of slow
# pins, and registers also as the launching register of a path that misses hold. Hold delay cells change only as
# drivers of slow pins too, unless the level sets vt_delay_cells (below).
#
# The stage writes the swaps (7_vt.swaps: a Tcl list of instance, new master and old master on each line), and the final stage applies them
# to the routed database. It saves no database of its own, since a database written after extraction lost
# some of the router's wires (three M2 shapes of the lane were missing from its GDS in sign-off's lvs check).

source $::env(FLOW_DIR)/common/open.tcl

# The routed database: the detailed route, or a level's later routed stage (ROUTED_STAGE, from flow/flow.mk)
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "7_route"}]
open_stage_corners $build_dir/$routed_stage.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings
set block [ord::get_db_block]
# A level's own settings of this stage, where it has them
if {[file exists $flow_dir/$::env(DESIGN)/vt.tcl]} {
  source $flow_dir/$::env(DESIGN)/vt.tcl
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_vt.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_vt.spef
}
report_stage_corners 7_vt_before extracted

# Limits and margins, in ps
set max_slew 320.0
set slew_target [expr {$max_slew * 0.97}]
# A level may keep more setup margin (vt_setup_margin, ps) where sign-off's extraction reads its paths slower
# than this stage's
set setup_margin [expr {[info exists vt_setup_margin] ? $vt_setup_margin : 2.0}]
set hold_margin 2.0
set rounds 4
# A level whose input ports are timed at the next level up from another reference may keep more setup margin on
# the paths from its inputs (vt_input_setup_margin, ps): the flat timing of the cluster with its lanes counts an
# input's budget from the mean arrival over every register, the lanes' included, which lies later than the
# top's own mean arrival that the cluster's constraints take alone
set input_setup_margin [expr {[info exists vt_input_setup_margin] ? max($vt_input_setup_margin, $setup_margin) : $setup_margin}]
# A level that sets vt_delay_cells lets the delay cells of hold repair take the SLVT flavour, like other data
# cells, on paths that miss the setup margin: the hold repair at global routing puts them in on an estimate, and
# a cell that the routed extraction shows to hold more than it needs still takes its full delay out of setup.
# The hold step keeps such a swap only where every path through the cell keeps vt_delay_cell_hold_margin (ps) of
# hold slack at FF, since hold is what the cell is there for.
set delay_cell_swaps [expr {[info exists vt_delay_cells] && $vt_delay_cells}]
set delay_cell_hold_margin [expr {[info exists vt_delay_cell_hold_margin] ? $vt_delay_cell_hold_margin : $hold_margin}]

# The SLVT twin of a cell's master, or nothing where the cell must keep its own. Clock gates, latches, taps and
# fill always keep theirs. Registers and tie cells keep theirs on setup paths, and may change only as drivers of
# slow pins (in the cluster, 59 of 88 such drivers were the lanes' port registers and 9 hold delay cells); the
# delay cells of hold repair too, unless the level sets vt_delay_cells. The hold step takes a swap back where it
# breaks hold.
proc slvt_twin {inst {drivers_too 0}} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} {
    return ""
  }
  if {!$drivers_too && [regexp {^(DFF|SDF|TIE)} $base]} {
    return ""
  }
  if {!$drivers_too && !$::delay_cell_swaps && [regexp {^HB} $base]} {
    return ""
  }
  return "${base}_ASAP7_75t_SL"
}

# A cell that drives a clock net keeps its flavour
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $::clock_nets [$net getName]])} {
      return 1
    }
  }
  return 0
}

set swapped [dict create]
proc swap_to_slvt {inst {drivers_too 0}} {
  global swapped
  set name [$inst getName]
  if {[dict exists $swapped $name]} {
    return 0
  }
  set twin [slvt_twin $inst $drivers_too]
  if {$twin eq "" || [on_clock_network $inst]} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet */$twin]
  if {![llength $lib_cell]} {
    return 0
  }
  dict set swapped $name [[$inst getMaster] getName]
  replace_cell [get_cells $name] $twin
  return 1
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# 1. Slew: the driver of each input pin over the target at SS
set slew_swaps 0
set slow_pins {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $slew_target} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    puts [format "vt: slew %.1f ps at %s, driver %s (%s)" [get_property $pin slew_max] [get_full_name $pin] \
      [$driver_inst getName] [[$driver_inst getMaster] getName]]
    incr slew_swaps [swap_to_slvt $driver_inst 1]
    lappend slow_pins $pin
  }
}
puts "vt: $slew_swaps drivers of slow pins given the SLVT flavour"
set still_slow 0
foreach pin $slow_pins {
  set slew [get_property $pin slew_max]
  puts [format "vt: slew %.1f ps at %s after the swap" $slew [get_full_name $pin]]
  if {$slew > $max_slew} {
    incr still_slow
  }
}
puts "vt: $still_slow pins over the $max_slew ps limit after the swaps"

# 2. Setup: every data cell whose output lies on a path that misses setup by the margin, in rounds
for {set round 1} {$round <= $rounds} {incr round} {
  set before [dict size $swapped]
  if {[sta::worst_slack_cmd max] >= $setup_margin} break
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
    foreach pin [output_pins $inst] {
      if {$pin ne "NULL" && [get_property $pin slack_max] < $setup_margin} {
        swap_to_slvt $inst
        break
      }
    }
  }
  puts [format "vt: round %d, %d cells swapped in all, setup WNS %s ps" $round [dict size $swapped] \
    [sta::format_time [sta::worst_slack_cmd max] 1]]
  if {[dict size $swapped] == $before} break
}

# 2b. Setup on the paths from the input ports, where the level keeps more margin on them: every data cell on the
# worst path to each endpoint that such a path misses by that margin, in rounds. The cells are taken from the
# paths first, since a swap invalidates the path objects found before it.
proc input_path_cells {margin} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![$inst isBlock]} {
        dict set names [$inst getName] 1
      }
    }
  }
  return [dict keys $names]
}
# The worst path from an input port over every path group, and the number of endpoints that such paths reach
# with less than the margin
proc worst_input_slack {margin} {
  set worst ""
  set short 0
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $margin} {
      incr short
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.1f ps (%s to %s), %d endpoints under %.1f ps" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $short $margin]
}
if {$input_setup_margin > $setup_margin} {
  puts "vt: worst setup from an input port [worst_input_slack $input_setup_margin]"
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [dict size $swapped]
    foreach name [input_path_cells $input_setup_margin] {
      swap_to_slvt [$block findInst $name]
    }
    puts [format "vt: input round %d, %d cells swapped in all, worst setup from an input port %s" $round \
      [dict size $swapped] [worst_input_slack $input_setup_margin]]
    if {[dict size $swapped] == $before} break
  }
}

# 3. Hold: take back each swap whose cell now lies on a path that misses hold at FF, by the delay cells' own
# margin for a delay cell
set taken_back 0
dict for {name master} $swapped {
  set inst [$block findInst $name]
  set margin [expr {[string match HB* $master] ? max($delay_cell_hold_margin, $hold_margin) : $hold_margin}]
  foreach pin [output_pins $inst] {
    if {$pin ne "NULL" && [get_property $pin slack_min] < $margin} {
      replace_cell [get_cells $name] $master
      dict unset swapped $name
      incr taken_back
      break
    }
  }
}
puts "vt: $taken_back swaps taken back for hold; [dict size $swapped] cells keep the SLVT flavour"

# 4. A level that sets vt_hold_slowdown gives the data cells of each path that misses hold at FF the slower RVT
# flavour, one at a time from the endpoint back, while the path still misses and the cell keeps the setup margin
# at SS; a swap that takes setup under the margin is taken back. The kit's RVT cell of a function and drive has
# the same outline and pins, so nothing moves and no wire changes, where a delay cell would need a new route.
# The launching register comes last: a register that drives the next one's scan input with no cell between
# (the ninth pass's u_vsu.c_held[90] into u_vsu.s_write_ptr[1], -0.1 ps at sign-off) has no other cell to
# slow. Its own flavour also sets the hold time of its data inputs, so its swap is taken back where any of them
# then misses hold that did not before.
proc rvt_twin {inst {registers_too 0}} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  if {!$registers_too && [regexp {^(DFF|SDF)} $base]} {
    return ""
  }
  return "${base}_ASAP7_75t_R"
}
proc input_hold_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL"} {
      lappend slacks [get_property $pin slack_min]
    }
  }
  return $slacks
}
# A pin misses the setup margin, or lies on a path from an input port that misses the margin for those paths
proc misses_setup_margin {pin} {
  set slack [get_property $pin slack_max]
  if {$slack < $::setup_margin} {
    return 1
  }
  if {$slack >= $::input_setup_margin} {
    return 0
  }
  set path [lindex [find_timing_paths -from [all_inputs] -through $pin -path_delay max] 0]
  return [expr {$path ne "" && [get_property $path slack] < $::input_setup_margin}]
}
set hold_swaps 0
if {[info exists vt_hold_slowdown] && $vt_hold_slowdown} {
  # A swap invalidates the path objects found before it, so take the endpoints first and find each one's
  # path again
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $hold_margin] { get_full_name [get_property $path endpoint] }]
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    if {$path eq ""} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isBlock]} continue
      set cells [linsert $cells 0 $inst]
    }
    set launch [lindex $cells end]
    foreach inst $cells {
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      set name [$inst getName]
      set twin [rvt_twin $inst [expr {$inst eq $launch}]]
      if {$twin eq "" || [dict exists $swapped $name] || [on_clock_network $inst]} continue
      set old_master [[$inst getMaster] getName]
      set inputs_before [input_hold_slacks $inst]
      replace_cell [get_cells $name] $twin
      set keeps 1
      foreach pin [output_pins $inst] {
        if {$pin ne "NULL" && [misses_setup_margin $pin]} {
          set keeps 0
        }
      }
      foreach before $inputs_before after [input_hold_slacks $inst] {
        if {$after < $hold_margin && $after < $before} {
          set keeps 0
        }
      }
      if {$keeps} {
        dict set swapped $name $old_master
        incr hold_swaps
      } else {
        replace_cell [get_cells $name] $old_master
      }
    }
    puts [format "vt: hold at %s %.1f ps after the slower flavours" [get_full_name $endpoint] \
      [get_property $endpoint slack_min]]
  }
  puts "vt: $hold_swaps cells given the RVT flavour for hold"
}

set channel [open $build_dir/7_vt.swaps.new w]
puts $channel "# Threshold-voltage swaps of the routed database, written by flow/common/vt_eco.tcl: instance, new master, old master"
dict for {name master} $swapped {
  puts $channel [list $name [[[$block findInst $name] getMaster] getName] $master]
}
close $channel

report_stage_corners 7_vt extracted
if {$input_setup_margin > $setup_margin} {
  puts "vt: worst setup from an input port after the swaps [worst_input_slack $input_setup_margin]"
}
file rename -force $build_dir/7_vt.swaps.new $build_dir/7_vt.swaps
puts "saved $build_dir/7_vt.swaps"
