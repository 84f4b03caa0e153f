# Session setup for the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/common/platform.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl
set_thread_count $threads
suppress_message STA 1212

# Read the netlist with every LEF it needs
proc open_netlist {netlist} {
  global vts macros hard_block_views
  foreach file [cell_lefs $vts] {
    read_lef $file
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach {name view} $hard_block_views {
    read_lef [dict get $view lef]
  }
  read_corner SS
  read_verilog $netlist
  link_design $::design
}

# Liberty of one corner, SRAMs and hardened blocks included
proc read_corner {corner {options {}}} {
  global vts macros hard_block_views
  foreach file [cell_libs $corner $vts] {
    read_liberty {*}$options $file
  }
  foreach name $macros {
    read_liberty {*}$options [macro_lib $name]
  }
  foreach {name view} $hard_block_views {
    read_liberty {*}$options [dict get $view $corner]
  }
}

proc open_stage {odb corner} {
  read_db $odb
  read_corner $corner
}

# Open a stage with several corners loaded, the first one slow. Hardened blocks keep one view a corner.
proc open_stage_corners {odb corners} {
  read_db $odb
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner [list -corner $corner]
  }
}

# Functional constraints, read so that a query which matches nothing stops the session
proc read_constraints {} {
  global platform_dir
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc constraints/$::design.func.sdc} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error $message
  }

  # Wire parasitics for estimates; the tree's wires are taken on M5
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # A level may set its estimates from its own extraction, in flow/<level>/wire_rc.tcl
  set calibration $::flow_dir/$::design/wire_rc.tcl
  if {[file exists $calibration]} {
    source $calibration
  }
}

# Cells the optimizer may not use, and the routing layers of this level
proc apply_flow_settings {} {
  global dont_use signal_layers clock_layers
  set_dont_use $dont_use
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Snap a coordinate down to a grid of the given pitch from an origin
proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

# Timing summary of a stage at the slow corner
proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.timing.txt
  estimate_parasitics -placement
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  puts "$name: WNS $wns ps, TNS $tns ps at SS"
  report_checks -path_delay max -group_path_count 20 -format end > $file
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file

  # Paths that start at registers, apart from the port budgets
  report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 20 -format end >> $file
  report_checks -path_delay max -from [all_registers -clock_pins] -fields {slew cap fanout} -digits 1 >> $file
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file
}

# Every supply pin on a net of its kind, and each net a connected grid. Before legalization the cells are off
# their rails, so then only the grid itself is checked.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  # A level fed from bumps has no supply pins
  foreach net {VDD VSS} {
    set options {}
    if {$stage ne "placed"} {
      lappend options -floorplanning
    }
    if {![llength [[[ord::get_db_block] findNet $net] getBTerms]]} {
      lappend options -dont_require_terminals
    }
    check_power_grid -net $net {*}$options
  }
  puts "supplies: every supply pin connected"
}

# Setup at the slow corner and hold at each corner, after parasitics of the given kind were estimated
proc report_stage_corners {name parasitics} {
  global report_dir
  set file $report_dir/$name.timing.txt
  set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
  set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]
  puts "$name: setup WNS $setup_wns ps, TNS $setup_tns ps; hold WNS $hold_wns ps, TNS $hold_tns ps ($parasitics)"
  report_checks -path_delay max -group_path_count 20 -format end > $file
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 20 -format end >> $file
  report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_clock_skew >> $file
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file
}
