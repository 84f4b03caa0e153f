# Lane clock tree

set block [ord::get_db_block]
set db [ord::get_db]

# Take the tree's wires on M5, whose resistance is well below the kit's default clock estimate
set_wire_rc -clock -layer M5

# Cells and group sizes
set spine_cell BUFx16f_ASAP7_75t_L
set spine_end_cell BUFx24_ASAP7_75t_L
set rib_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set bank_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set trim_cell BUFx12f_ASAP7_75t_L
set gate_cell ICGx1_ASAP7_75t_L
set leaf_size 20
set tap_size 10
set gate_tap_size 8
set lone_gate_flops 20
set direct_gate_flops 8

proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc input_of {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}

# A sink is a list of its pin, its x and y in um and, for a buffer or gate, its instance
proc sink_of {iterm} {
  set box [$iterm getBBox]
  list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$iterm getInst]
}

# Place a buffer of the given cell that drives the given sinks, at their centre unless a place is given, and
# return its input as a sink
set placed_buffers {}
set buffer_index 0
proc drive {cell prefix sinks {x ""} {y ""}} {
  global block db placed_buffers buffer_index
  if {$x eq ""} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  }
  set name ${prefix}_$buffer_index
  incr buffer_index
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend placed_buffers $inst
  return [list [$inst findITerm A] $x $y $inst]
}

# Split sinks into groups of at most size pins and at most diameter um across (half perimeter), cutting
# along the longer side of their box
proc split_sinks {sinks size {diameter inf}} {
  set count [llength $sinks]
  if {!$count} {
    return {}
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts == 1 && $count > 1 && $width + $height > $diameter} {
    set parts 2
  }
  if {$parts == 1} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [split_sinks [lrange $sorted $cut end] $size $diameter]]
}

# Flip-flop clock pins below a net, through buffers and gates
proc register_pins {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [is_gate $inst]} {
        lappend pending [output_net $inst]
      } elseif {![$inst isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Sort the loads of the clock pin: flip-flops, clock gates and bank clock pins
set port_net [[$block findBTerm core_clk] getNet]
set flops {}
set gates {}
set bank_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend bank_pins $iterm
  } elseif {[is_gate $inst]} {
    lappend gates $inst
  } else {
    lappend flops [sink_of $iterm]
  }
}
puts "clock: [llength $flops] ungated flip-flops, [llength $gates] clock gates, [llength $bank_pins] bank clock pins"

# Take the banks' clock pins off the net. Each bank gets a buffer of its own once the register tree stands.
foreach iterm $bank_pins {
  $iterm disconnect
}

# Swap the clock gates to LVT. The RVT gate takes 45 ps to drive even one buffer beside it at SS, and the
# gated registers in the north of the lane set the latency.
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_cell]
}

# Group the ungated flip-flops into leaves
set leaves [lmap group [split_sinks $flops $leaf_size] { drive $leaf_cell clock_leaf $group }]

# Build a tree below each clock gate. A gate with more than one leaf drives a single buffer beside it, since
# the gate cell is too weak to drive a wire across its flip-flops.
set gate_leaf_count 0
foreach gate $gates {
  set gate_net [output_net $gate]
  set sinks [lmap iterm [$gate_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [sink_of $iterm]} }]
  if {[llength $sinks] <= $direct_gate_flops} continue
  set gate_leaves [lmap group [split_sinks $sinks $leaf_size] { drive $leaf_cell clock_gate_leaf $group }]
  incr gate_leaf_count [llength $gate_leaves]
  if {[llength $gate_leaves] > 1} {
    lassign [sink_of [$gate findITerm GCLK]] iterm x y
    set gate_leaves [list [drive $leaf_cell clock_gate_buffer $gate_leaves $x $y]]
  }
  [lindex $gate_leaves 0 0] connect $gate_net
}
puts "clock: [llength $leaves] register leaves, $gate_leaf_count gate leaves"

# Group the register leaves into taps, and the small gates into gate taps. A gate with a tree of its own
# hangs on the spine without a tap.
set taps [lmap group [split_sinks $leaves $tap_size] { drive $tap_cell clock_tap $group }]
set small_gates {}
foreach gate $gates {
  if {[llength [register_pins [output_net $gate]]] >= $lone_gate_flops} {
    lappend taps [sink_of [$gate findITerm CLK]]
  } else {
    lappend small_gates [sink_of [$gate findITerm CLK]]
  }
}
foreach group [split_sinks $small_gates $gate_tap_size 40.0] {
  lappend taps [drive $tap_cell clock_gate_tap $group]
}

# Assign each tap and lone gate to the nearest node of the spine, which runs north from the pin along the
# middle of the lane
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set node_ys {1.0 62.0 124.0 170.0}
set last [expr {[llength $node_ys] - 1}]
set node_loads [dict create]
foreach tap $taps {
  set distances [lmap node_y $node_ys { expr {abs([lindex $tap 1] - $pin_x) + abs([lindex $tap 2] - $node_y)} }]
  dict lappend node_loads [lsearch -real $distances [tcl::mathfunc::min {*}$distances]] $tap
}

# Build the spine from its far end. Gates from the third node on take their clock one node earlier, through
# an express buffer, because their gate and gate buffer add two stages to their flip-flops' path. A node
# other than the last feeds its taps through one branch buffer, so that the spine's own stages stay lightly
# loaded.
set above {}
set rib_count 0
for {set index $last} {$index >= 0} {incr index -1} {
  set loads {}
  set express {}
  dict for {node items} $node_loads {
    foreach item $items {
      if {[is_gate [lindex $item 3]] && $node >= 2} {
        if {$node - 1 == $index} {
          lappend express $item
        }
      } elseif {$node == $index} {
        lappend loads $item
      }
    }
  }
  if {[llength $loads] > ($index == $last ? 8 : 1)} {
    set loads [lmap group [split_sinks $loads 4] { drive $rib_cell clock_rib $group }]
    incr rib_count [llength $loads]
    if {$index != $last && [llength $loads] > 1} {
      set loads [list [drive $rib_cell clock_branch $loads [expr {$pin_x + 3.0}] [lindex $node_ys $index]]]
      incr rib_count
    }
  }
  set express [lmap group [split_sinks $express 4 60.0] { drive $rib_cell clock_express $group }]
  incr rib_count [llength $express]
  set cell [expr {$index == $last ? $spine_end_cell : $spine_cell}]
  set above [list [drive $cell clock_spine [concat $above $loads $express] $pin_x [lindex $node_ys $index]]]
}
[lindex $above 0 0] connect $port_net
puts "clock: spine of [llength $node_ys] nodes, [llength $taps] taps and lone gates, $rib_count ribs"

# Hang each bank on a buffer beside its clock pins, fed like the nearest register leaf, so that the bank is
# clocked with the registers around it
foreach inst [lsort -unique [lmap iterm $bank_pins { $iterm getInst }]] {
  set pins [lmap iterm $bank_pins { expr {[$iterm getInst] eq $inst ? [sink_of $iterm] : [continue]} }]
  set bank [drive $bank_cell clock_bank $pins]
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - [lindex $bank 1]) + abs([lindex $leaf 2] - [lindex $bank 2])}] $leaf
  }]] 0 1]
  [lindex $bank 0] connect [[lindex $nearest 0] getNet]
}

# Legalize the tree and fix it
proc legalize {} {
  detailed_placement
  foreach inst $::placed_buffers {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
legalize

proc extremes {iterms} {
  set times [lmap iterm $iterms {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
  }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Insert the given delay cells ahead of an input pin, beside its cell
proc delay_cells {iterm cells} {
  global block db placed_buffers buffer_index
  lassign [[$iterm getInst] getLocation] x y
  foreach cell $cells {
    set name clock_delay_$buffer_index
    incr buffer_index
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_buffers $inst
    set iterm [$inst findITerm A]
  }
  return [llength $cells]
}

# Delay each tap and lone gate in whole steps of about 30 ps, never past the latest register
set tap_pins [dict create]
foreach tap $taps {
  dict set tap_pins [lindex $tap 3] [register_pins [output_net [lindex $tap 3]]]
}
set target [tcl::mathfunc::max {*}[lmap pins [dict values $tap_pins] { lindex [extremes $pins] 1 }]]
puts [format "clock: latest register at %.1f ps before balancing" $target]
set delays 0
dict for {tap pins} $tap_pins {
  set count [expr {int(floor(($target - [lindex [extremes $pins] 1] - 6.0) / 30.0))}]
  if {$count > 0} {
    incr delays [delay_cells [input_of $tap] [lrepeat $count $delay_cell]]
  }
}
legalize

# Trim each leaf, and each gate that drives its flip-flops itself, whose earliest register comes more than
# 24 ps before the latest. The trims are one or two cells of about 22 ps (BUFx12f) or 32 ps (BUFx4), chosen
# 6 ps short of the gap because a trim also carries the wire that fed the leaf.
set trims [list [list 22 $trim_cell] [list 32 $delay_cell] [list 44 [list $trim_cell $trim_cell]] \
  [list 54 [list $delay_cell $trim_cell]] [list 60 [list $delay_cell $delay_cell]]]
set drivers [lmap inst $placed_buffers { expr {[string match clock_*leaf_* [$inst getName]] ? $inst : [continue]} }]
foreach gate $gates {
  if {[llength [register_pins [output_net $gate]]] <= $direct_gate_flops} {
    lappend drivers $gate
  }
}
lassign [extremes [register_pins $port_net]] earliest target
foreach driver $drivers {
  lassign [extremes [register_pins [output_net $driver]]] early late
  if {$early > $target - 24.0} continue
  set choice {}
  foreach trim $trims {
    if {[lindex $trim 0] <= $target - $late - 6.0} {
      set choice [lindex $trim 1]
    }
  }
  if {[llength $choice]} {
    incr delays [delay_cells [input_of $driver] $choice]
  }
}
legalize

# Report the tree
set registers [register_pins $port_net]
set times [lmap iterm $registers {
  get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] arrival_max_rise
}]
puts [format "clock: %d registers from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
puts "clock: [llength $placed_buffers] clock buffers, $delays of them delay cells"
