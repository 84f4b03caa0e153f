# Late clock at u_lane_1

# Find each lane's clock driver and the cells right behind its clock pin
proc lane_clock_arcs {lane} {
  set driver {}
  set loads {}
  set connected [[sta::find_pin $lane/core_clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_driver]} {
      set driver $pin
    } elseif {[$pin is_leaf] && [$pin is_load] && [string match $lane/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  $connected finish
  return [list $driver $loads]
}

# Propagated clocks: give the wire into every lane 100 ps and into u_lane_1 500 ps, so that u_lane_1 is clocked
# 400 ps late whatever the top's tree does
if {$::clocks eq "propagated"} {
  foreach lane {u_lane_0 u_lane_1 u_lane_2 u_lane_3} {
    lassign [lane_clock_arcs $lane] driver loads
    set_assigned_delay -net -from $driver -to $loads [expr {$lane eq "u_lane_1" ? 500 : 100}]
  }
}

# Ideal clocks: add 400 ps of latency at the registers of u_lane_1
if {$::clocks eq "ideal"} {
  set late_registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_lane_1/* [get_full_name $pin]]} {
      lappend late_registers $pin
    }
  }
  set_clock_latency 400 $late_registers
}
