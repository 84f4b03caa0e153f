# Repairs on routed or globally routed wires that the resizer does not make, shared by the global routing and
# route ECO stages

# Set up the detailed placer with every cell held, since insert_buffer legalizes through it and stops with a
# floating-point exception beside the macros when it has not been set up
proc prepare_insert_buffer {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

# Split clock nets whose far registers see a slow edge. The tree builder's leaves are placed for placement
# parasitics, and a leaf that ends up long gives its last registers a slow clock edge, which costs them
# clock-to-output time and breaks the clock slew bar. The slow sinks are grouped by place, each group within
# group_size um of its first sink in x and in y, and a buffer at each group's centre takes it over: one buffer
# for slow sinks spread over 80 um still drove them through 44 fF of wire, at a 257 ps edge (cluster, fourth
# full pass). A net whose sinks are all slow and close together gets a stronger driver instead, after every
# buffer is in: replace_cell leaves the estimate's parasitics stale, and the next insert_buffer then stopped with
# EST-0104 (cluster, twelfth full pass). Returns the number of buffers inserted or drivers changed; the new
# buffers' names start with the prefix.
proc split_slow_clock_nets {slew_limit prefix {group_size 15.0}} {
  set clock_buffer BUFx8_ASAP7_75t_L
  set clock_driver BUFx16f_ASAP7_75t_L
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set reach [ord::microns_to_dbu $group_size]
  set clock_splits 0
  set weak_drivers {}
  dict for {net_name pins} $slow_sinks {
    set net [get_nets $net_name]
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    set located [lsort -integer -index 0 [lmap pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      list $x $y $pin
    }]]
    set groups {}
    while {[llength $located]} {
      lassign [lindex $located 0] seed_x seed_y
      set group {}
      set rest {}
      foreach entry $located {
        lassign $entry x y
        if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      lappend groups $group
      set located $rest
    }
    if {[llength $groups] == 1 && [llength $pins] == [llength $sinks]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      lappend weak_drivers [get_cells -of_objects $driver]
      continue
    }
    foreach group $groups {
      set x [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]]
      set y [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]]
      set count [llength $group]
      insert_buffer -buffer_cell $clock_buffer -load_pins [lmap entry $group { lindex $entry 2 }] \
        -buffer_name ${prefix}_$clock_splits -net_name ${prefix}_net_$clock_splits \
        -location [list [ord::dbu_to_microns [expr {int($x / $count)}]] [ord::dbu_to_microns [expr {int($y / $count)}]]]
      incr clock_splits
    }
  }
  foreach driver $weak_drivers {
    replace_cell $driver $clock_driver
    incr clock_splits
  }
  return $clock_splits
}

# Buffer clock gate enables that miss setup by more than the margin. A gate sits high in its tree, so its enable
# has less of the cycle than a register's input, and a weak driver on a long enable wire also raises the gate's
# setup time with its slow edge; repair_timing does not insert a buffer there. The buffer stands at the
# enable's driver. Returns the number of buffers; their names start with the prefix.
proc buffer_gate_enables {margin prefix} {
  set gate_buffer BUFx4f_ASAP7_75t_L
  set gate_buffers 0
  foreach pin [get_pins -quiet -hierarchical */ENA] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    if {[get_property $pin slack_max] >= $margin} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    insert_buffer -buffer_cell $gate_buffer -load_pins $pin -buffer_name ${prefix}_$gate_buffers \
      -net_name ${prefix}_net_$gate_buffers \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr gate_buffers
  }
  return $gate_buffers
}

# Give each hardened block on a net that reaches several blocks a buffer of its own beside its pins, so that no
# driver carries one wire across the row (a reset that one inverter drove to four lanes had a 900 ps edge at
# the far lane in the fourth full pass). The nets from the driver to the new buffers are then left to repair.
# Returns the number of buffers inserted; their names start with the prefix.
proc split_block_fanout {buffer_cell prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set by_block [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[$iterm getInst] isBlock]} continue
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
      dict lappend by_block [[$iterm getInst] getName] $iterm
    }
    if {[dict size $by_block] < 2} continue
    dict for {name iterms} $by_block {
      set box [[lindex $iterms 0] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]
      set pins [lmap iterm $iterms { sta::find_pin "$name/[[$iterm getMTerm] getName]" }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name ${prefix}_$count \
        -net_name ${prefix}_net_$count -location [list $x $y]
      puts "fanout: [$net getName] to $name through ${prefix}_$count"
      incr count
    }
  }
  return $count
}

# Take out the delay cells of the first hold repair that the routed estimate shows to be in the way: a cell
# whose output misses setup by more than the margin while every path through it keeps more than its own delay
# plus the hold margin of hold slack, in each mode whose case ports are given. The first repair works on the
# placement estimate, and in the cluster's eighth pass its cells of 103 to 133 ps stood on the load staging
# paths that missed setup by up to 50.9 ps at global routing, where the same paths had 170 to 211 ps of hold
# slack (run record 'Ninth full pass'). Cells are taken worst setup first, and the hold slack of the paths
# through a later cell is lowered by the delay of each earlier cell that shares its fan-in cone's driver net,
# so that two cells in series are not both taken on the same slack. Returns the number of cells taken out.
proc remove_blocking_delay_cells {setup_margin hold_margin mode_cases} {
  set cells [get_cells -quiet -filter "ref_name =~ HB*"]
  set candidates {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    if {$setup eq "" || $setup >= $setup_margin} continue
    set delay [expr {[get_property $output arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    lappend candidates [list $setup $name $delay]
  }
  # worst hold slack through each candidate over the modes
  set hold [dict create]
  foreach cases $mode_cases {
    dict for {port value} $cases {
      set_case_analysis $value [get_ports $port]
    }
    foreach candidate $candidates {
      lassign $candidate setup name delay
      set slack [get_property [get_pins $name/Y] slack_min]
      if {$slack eq "" || $slack > 1e6} {
        set slack 1e6
      }
      if {![dict exists $hold $name] || $slack < [dict get $hold $name]} {
        dict set hold $name $slack
      }
    }
  }
  set taken {}
  set spent [dict create]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate setup name delay
    # hold already spent on this cell's paths by cells taken out ahead of it on the same input net
    set input_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set used [expr {[dict exists $spent $input_net] ? [dict get $spent $input_net] : 0.0}]
    if {[dict get $hold $name] - $used - $delay < $hold_margin} continue
    lappend taken $name
    set output_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    dict set spent $output_net [expr {$used + $delay}]
  }
  # remove_buffers takes the names as separate words, and with no instance found it removes every buffer of
  # the design, so the names are checked first
  if {[llength $taken]} {
    if {[llength [get_cells -quiet $taken]] != [llength $taken]} {
      error "route repairs: delay cells to take out not found"
    }
    remove_buffers {*}$taken
  }
  return [llength $taken]
}
