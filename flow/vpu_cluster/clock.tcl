# Cluster clock tree

set block [ord::get_db_block]

# Take the tree's wires on M5, as the lane does, in place of the kit's default clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# The trunk's cell and stage length come from a buffered line of each candidate cell on M6 at SS, estimated at
# the resistance that extraction gives every M6 wire whatever its width (doc/plan.rst, section Clocking)
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set placed_buffers {}

# Insert a buffer of the given cell that drives the given loads at (x, y), and return its instance
proc clock_buffer {cell name loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list $x $y]]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc placed_buffer {cell name loads x y} {
  set inst [clock_buffer $cell $name $loads $x $y]
  lappend ::placed_buffers $inst
  return $inst
}

proc input_pin {inst} {
  return [sta::find_pin "[$inst getName]/A"]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Where the level sets split_gate_sinks, split each clock gate that clocks more than that many pins into copies
# of at most that many, by halving its pins' box along its longer side, each copy at the middle of its pins with
# the gate's inputs. A gate with a tree below it takes its clock that much earlier than its flip-flops, and on
# the fifth full pass the gates behind the AXI ready inputs missed setup at their enables by 83.5 ps (run record
# 'Fifth full pass: the cluster's route and sign-off'). The sixth pass's trial of 16 pins a gate is in
# setup.tcl.
proc halve_pins {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [halve_pins [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set split_count 0
foreach gate [expr {[info exists split_gate_sinks] ? [$block getInsts] : {}}] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set groups [halve_pins $pins $split_gate_sinks]
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    set xs [lmap pin $group { lindex $pin 1 }]
    set ys [lmap pin $group { lindex $pin 2 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
      foreach name {CLK ENA SE} {
        [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gate_net getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
      }
      incr split_count
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
if {$split_count} {
  puts "clock: $split_count clock gate copies, at most $split_gate_sinks pins a gate"
  detailed_placement
}

# Sort the sinks of the clock port: lane pins, SRAM clock pins, clock gates and the top's own flip-flops
set port_net [[$block findBTerm $clock_port] getNet]
set lanes {}
set sram_terms {}
set gate_pins {}
set flop_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "vpu_lane"} {
    lappend lanes $inst
  } elseif {[$inst isBlock]} {
    lappend sram_terms $iterm
  } elseif {$master eq $clock_gate_cell} {
    lappend gate_pins [sta::find_pin "[$inst getName]/CLK"]
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend flop_pins [sta::find_pin "[$inst getName]/CLK"]
  } else {
    error "clock: unexpected load [$inst getName]/[[$iterm getMTerm] getName] on $clock_port"
  }
}
if {[llength $lanes] != 4} {
  error "clock: [llength $lanes] lanes on $clock_port, the H-tree serves 4"
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
puts "clock: [llength $lanes] lanes, [llength $sram_terms] SRAM clock pins, [llength $gate_pins] clock gates,\
  [llength $flop_pins] ungated flip-flops"

# Lane insertion from the abstract's clock tree paths. The middle of their range stands for the lanes' mean
# register arrival, which the abstract does not give.
set lane_view [open [dict get [dict get $hard_block_views vpu_lane] SS]]
set lane_liberty [read $lane_view]
close $lane_view
set clock_pin_text [string range $lane_liberty [string first "pin(\"$clock_port\")" $lane_liberty] end]
set lane_insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $clock_pin_text -> value]} {
    error "clock: the lane abstract gives no ${side}_clock_tree_path on $clock_port"
  }
  lappend lane_insertion $value
}
set lane_insertion_mean [expr {([lindex $lane_insertion 0] + [lindex $lane_insertion 1]) / 2.0}]
puts [format "clock: lane insertion %.1f to %.1f ps, mean taken as %.1f ps" {*}$lane_insertion $lane_insertion_mean]

# Take the SRAM clock pins off the net, so that the tree builder gives them no tree of their own
foreach iterm $sram_terms {
  $iterm disconnect
}

# Leaf buffers below the lane pins
set lane_y [microns [[[lindex $lanes 0] getBBox] yMin]]
set channel_y [expr {$lane_y - $channel / 2.0}]
set leaves {}
set pin_xs {}
foreach lane $lanes {
  set pin_box [[$lane findITerm $clock_port] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lappend pin_xs $pin_x
  lappend leaves [placed_buffer $trunk_cell clock_leaf [sta::find_pin "[$lane getName]/$clock_port"] $pin_x $channel_y]
}

# Pair buffers, an arm buffer halfway from each pair to the hub, and the hub
set pair_xs [list [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}] [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]]
set hub_x [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2}]
set arms {}
foreach pair_x $pair_xs first {0 2} {
  set loads [lmap leaf [lrange $leaves $first [expr {$first + 1}]] { input_pin $leaf }]
  set pair [placed_buffer $trunk_cell clock_pair $loads $pair_x $channel_y]
  lappend arms [placed_buffer $trunk_cell clock_arm [input_pin $pair] [expr {($pair_x + $hub_x) / 2}] $channel_y]
}
set hub [placed_buffer $trunk_cell clock_hub [lmap arm $arms { input_pin $arm }] $hub_x $channel_y]

# Trunk from the root beside the port, east under the staging SRAMs and along the south edge to below the hub,
# then north to it. Its wires are double width, so a stage is mostly buffer delay and the stages stand far apart.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x 3.0
set root_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set run [expr {$hub_x - $root_x}]
set trunk_length [expr {$run + $channel_y - $root_y}]
set segments [expr {int(ceil($trunk_length / $trunk_segment))}]
set trunk_input [input_pin $hub]
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
  set along [expr {$trunk_length * $index / $segments}]
  if {$along <= $run} {
    set place [list [expr {$root_x + $along}] $root_y]
  } else {
    set place [list $hub_x [expr {$root_y + $along - $run}]]
  }
  set trunk_input [input_pin [placed_buffer $trunk_cell clock_trunk $trunk_input {*}$place]]
}

# Taps for the top, two in each lane's column: one for the ungated flip-flops and one for the clock gates, so
# that each can be delayed on its own. Each top sink goes to the column of the nearest leaf buffer, and both
# taps of a column hang beside its leaf, on the leaf's input. On the fifth full pass one pair of taps at the hub
# fed the whole band through the tree builder's tree, 480 ps from the hub to its latest leaf (run record 'Fifth
# full pass: the cluster's route and sign-off'), and on this outline's trial with that pair the latest register
# came 45 ps after the lanes' registers with no delay at all. The tree builder skips a net driven by one of its
# own buffer cells, so the taps are of another cell.
proc nearest_column {x} {
  set best 0
  foreach pin_x $::pin_xs index {0 1 2 3} {
    if {abs($pin_x - $x) < abs([lindex $::pin_xs $best] - $x)} {
      set best $index
    }
  }
  return $best
}
set column_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set column_gates [dict create 0 {} 1 {} 2 {} 3 {}]
foreach kind {flops gates} pins [list $flop_pins $gate_pins] {
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict lappend column_$kind [nearest_column [microns [lindex [$inst getLocation] 0]]] $pin
  }
}
set register_taps {}
set gate_taps {}
set gate_columns [dict create]
foreach leaf $leaves index {0 1 2 3} pin_x $pin_xs {
  set leaf_input [[$leaf findITerm A] getNet]
  foreach kind {flops gates} name {clock_registers clock_gates} offset {3.0 4.0} {
    set pins [dict get [set column_$kind] $index]
    if {![llength $pins]} continue
    set tap [placed_buffer $tap_cell ${name}_$index $pins $pin_x [expr {$channel_y - $offset}]]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $leaf_input
    if {$kind eq "flops"} {
      lappend register_taps $tap
    } else {
      lappend gate_taps $tap
      foreach pin $pins {
        dict set gate_columns [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $tap
      }
    }
  }
}
puts "clock: top sinks by column: flip-flops [lmap index {0 1 2 3} { llength [dict get $column_flops $index] }],\
  clock gates [lmap index {0 1 2 3} { llength [dict get $column_gates $index] }]"

# Legalize the placed tree and fix it
proc legalize {} {
  detailed_placement
  foreach inst $::placed_buffers {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
legalize

# Every clock net keeps the default routing rule. The fifth full pass routed the trunk at double width and
# spacing on M4 to M7: its detailed route left seven violations on that rule (run record 'Fifth full pass: the
# cluster's route and sign-off'), and in the seventh pass global routing stopped on the cluster's clock tree
# database with GRT-0228 (an edge usage of 65,457 against a limit of 3,300, a counter run below zero), as it
# did again on that database alone; the trial without the rules was cut off unfinished, so the eighth pass's
# build is the test of this choice (run records 'Seventh full pass' and 'Eighth full pass'). The
# kit's extraction gives a wide wire the resistance of a minimum-width one, so the wider rule bought no delay
# in sign-off's view; its only gain was less coupling on the trunk, which sign-off does not time.

# Trees below both taps and each clock gate, and of the ring clock. Every net is listed, because the builder
# gives an unlisted net behind a gate no tree.
set tree_nets [lmap tap [concat $register_taps $gate_taps] { [output_net $tap] getName }]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    if {[dict exists $gate_columns [$inst getName]]} {
      lappend gates $inst
    }
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The builder's own latency balancing finds no timing path below a hand-built trunk, so it is turned off and the
# taps and gates are balanced below. Every edit of the database must be followed by an estimate before the next
# tool that changes the netlist, or that tool stops (EST-0104). Pass the names joined, not as a Tcl list,
# because a list would escape the backslashes that odb puts in them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $trunk_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -no_insertion_delay -apply_ndr none
legalize

# Leaves below a net, through the tree's buffers: each driver of flip-flops or SRAM clock pins, with those pins.
# A driver that also feeds further buffers is marked, so that a delay for its own pins goes after it.
proc leaf_groups {net} {
  set groups [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set pins {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [output_net $inst]
        incr branches
      } elseif {[$inst isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && $master ne $::clock_gate_cell)} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $pins]} {
      dict set groups [[$net getFirstOutput] getInst] [list [expr {$branches > 0}] $pins]
    }
  }
  return $groups
}

# Hang each SRAM clock pin on a buffer of its own beside it, fed like the nearest leaf buffer of the register
# tree. An SRAM clock pin loads as much as some 25 flip-flops, so it can't share a leaf.
set register_leaves [concat {*}[lmap tap $register_taps { dict keys [leaf_groups [output_net $tap]] }]]
foreach iterm $sram_terms {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $register_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
  }]] 0 1]
  $iterm connect [[$nearest findITerm A] getNet]
  estimate_parasitics -placement
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  clock_buffer BUFx8_ASAP7_75t_L clock_sram [sta::find_pin $name] [microns $x] [microns $y]
  puts [format "clock: %s beside the leaf %s" $name [$nearest getName]]
}

# Arrival midway between early and late, in ps
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
}

# Target: the lanes' registers
legalize
set lane_pins [lmap lane $lanes { sta::find_pin "[$lane getName]/$clock_port" }]
set target [expr {[mean_arrival $lane_pins] + $lane_insertion_mean}]
puts [format "clock: lane pins at %.1f ps, lane registers at %.1f ps" [mean_arrival $lane_pins] $target]

# Leaves of the register tree and each gate
set tap_groups [dict create]
set register_groups [dict create]
foreach tap $register_taps {
  dict set tap_groups $tap [leaf_groups [output_net $tap]]
  set register_groups [dict merge $register_groups [dict get $tap_groups $tap]]
}
set gate_groups [dict create]
foreach gate $gates {
  set groups [leaf_groups [[$gate findITerm GCLK] getNet]]
  if {![dict size $groups]} {
    error "clock: the clock gate [$gate getName] clocks no flip-flop"
  }
  dict set gate_groups $gate $groups
}

proc latest {groups} {
  return [tcl::mathfunc::max {*}[lmap group [dict values $groups] { mean_arrival [lindex $group 1] }]]
}

# Latest leaf below the clock gates of one gate tap
proc latest_gated {tap} {
  set times {}
  dict for {gate groups} $::gate_groups {
    if {[dict get $::gate_columns [$gate getName]] eq $tap} {
      lappend times [latest $groups]
    }
  }
  return [tcl::mathfunc::max {*}$times]
}

# Delay a tap one buffer at a time, while that brings its latest leaf nearer the target, and return the delay
# of one buffer
proc delay_tap {tap name measure} {
  global target delay_cell
  set count 0
  set step 20.0
  set now [{*}$measure]
  while {$target - $now > $step / 2} {
    lassign [$tap getLocation] x y
    placed_buffer $delay_cell ${name}_delay [input_pin $tap] [microns $x] [microns [expr {$y - 270}]]
    incr count
    estimate_parasitics -placement
    set last $now
    set now [{*}$measure]
    set step [expr {max(5.0, $now - $last)}]
  }
  puts [format "clock: %s tap delayed by %d buffers, latest leaf at %.1f ps" $name $count $now]
  return $step
}

# Insert the given number of delay buffers ahead of the given pins of an instance, beside it
proc delay_pins {inst pins count} {
  lassign [lmap value [$inst getLocation] { microns $value }] x y
  for {set index 0} {$index < $count} {incr index} {
    set pins [input_pin [clock_buffer $::delay_cell clock_delay $pins $x $y]]
  }
  return [expr {max(0, $count)}]
}

# Delay a leaf: ahead of its input, or after it for its own pins where it feeds further buffers
proc delay_leaf {leaf group count} {
  lassign $group branched pins
  if {$branched} {
    return [delay_pins $leaf $pins $count]
  }
  set input [expr {[[$leaf getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
  return [delay_pins $leaf [sta::find_pin "[$leaf getName]/$input"] $count]
}

# Where the latest leaf below a tap comes after the lanes' registers, no delay can help: take the tap's clock
# from the trunk one stage earlier (the input of the buffer that feeds it), while that brings the leaf nearer
# the target, and go back a stage when it doesn't, since the wire to the earlier stage is longer. The seventh
# full pass's cluster build, on the lane abstract of the lane's own tree (254.5 ps of insertion, about 40 ps
# less than before), left the top's flip-flops spread by 81.3 ps late at the clock tree stage for that reason
# (run record 'Seventh full pass').
proc raise_tap {tap name measure} {
  global target
  set now [{*}$measure]
  set stages 0
  while {$now - $target > 10.0} {
    set input [$tap findITerm A]
    set feed [$input getNet]
    set output [$feed getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    if {[lsearch -exact $::placed_buffers $driver] < 0 || ![regexp {^clock_(leaf|pair|arm|hub|trunk)} [$driver getName]]} {
      break
    }
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set earlier [{*}$measure]
    if {$earlier >= $now} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set now $earlier
    incr stages
  }
  puts [format "clock: %s tap raised by %d trunk stages, latest leaf at %.1f ps against %.1f ps" $name $stages \
    $now $target]
}

# Bring the latest leaf below each tap to the lanes' registers
foreach tap $register_taps {
  raise_tap $tap [$tap getName] [list latest [dict get $tap_groups $tap]]
}
foreach tap $gate_taps {
  raise_tap $tap [$tap getName] [list latest_gated $tap]
}
set steps {}
foreach tap $register_taps {
  lappend steps [delay_tap $tap [$tap getName] [list latest [dict get $tap_groups $tap]]]
}
foreach tap $gate_taps {
  lappend steps [delay_tap $tap [$tap getName] [list latest_gated $tap]]
}
set step [tcl::mathfunc::max {*}$steps]

# Delay each clock gate as much as its latest leaf allows, then, twice, each leaf that still comes early once
# the delays are legalized, which moves them by some microns
set leaf_delays 0
dict for {gate groups} $gate_groups {
  set count [expr {int(round(($target - [latest $groups]) / $step))}]
  incr leaf_delays [delay_pins $gate [sta::find_pin "[$gate getName]/CLK"] $count]
}
foreach pass {1 2} {
  legalize
  foreach groups [concat [list $register_groups] [dict values $gate_groups]] {
    dict for {leaf group} $groups {
      set count [expr {int(round(($target - [mean_arrival [lindex $group 1]]) / $step))}]
      incr leaf_delays [delay_leaf $leaf $group $count]
    }
  }
}
puts "clock: $leaf_delays delay buffers ahead of clock gates and leaves"

# Legalize what was added
legalize

# Report the tree
set flop_pins {}
set sram_pins {}
foreach groups [concat [list $register_groups] [dict values $gate_groups]] {
  foreach pin [concat {*}[lmap group [dict values $groups] { lindex $group 1 }]] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
      lappend sram_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
}
set lines {}
foreach pin [concat $lane_pins $sram_pins] {
  lappend lines [format "%s: %.1f ps early, %.1f ps late" [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
foreach side {min max} name {early late} {
  set lane_times [lmap pin $lane_pins { get_property $pin arrival_${side}_rise }]
  set flop_times [lmap pin $flop_pins { get_property $pin arrival_${side}_rise }]
  lappend lines [format "lane pins %s: spread %.1f ps" $name \
    [expr {[tcl::mathfunc::max {*}$lane_times] - [tcl::mathfunc::min {*}$lane_times]}]]
  lappend lines [format "top flip-flops %s: %.1f to %.1f ps, skew %.1f ps" $name [tcl::mathfunc::min {*}$flop_times] \
    [tcl::mathfunc::max {*}$flop_times] [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
}
lappend lines [format "lane registers: %.1f ps, from the lane pins' mean and %.1f ps of lane insertion" $target \
  $lane_insertion_mean]
lappend lines [format "top flip-flops: %d, mean %.1f ps" [llength $flop_pins] [mean_arrival $flop_pins]]

# Count clock buffers of both clocks
set buffer_count 0
set pending [list $port_net [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffer_count
      lappend pending [output_net $inst]
    } elseif {[[$inst getMaster] getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
lappend lines "clock buffers: $buffer_count, of which [llength $placed_buffers] placed by hand and $leaf_delays ahead of\
  clock gates and leaves"

set report [open $report_dir/5_cts.clock.txt w]
foreach line $lines {
  puts $report $line
  puts "clock: $line"
}
close $report
