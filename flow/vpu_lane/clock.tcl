# Lane clock tree

set block [ord::get_db_block]

# Take the tree's wires on M5, whose resistance is well below the kit's default clock estimate
set_wire_rc -clock -layer M5

# Take the banks' clock pins off the net before the tree is built. The tree builder would otherwise give the
# banks and the clock gates a macro tree of their own, and balance the registers to it with delay buffers.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set pins {}
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend pins $iterm
    $iterm disconnect
  }
  dict set bank_pins [$inst getName] $pins
}

# LVT buffers from the pin at the centre of the south edge; registers in clusters of 20 within 30 um, clock
# gates in clusters of 8 within 40 um
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -balance_levels \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40

# Give each bank a buffer of its own beside its clock pins, fed from the input of the nearest leaf buffer of the
# register tree, so that the bank is clocked with the registers around it
set leaves [lmap inst [$block getInsts] {
  expr {[string match clkbuf_leaf_*core_clk_regs [$inst getName]] ? $inst : [continue]}
}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {bank pins} $bank_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on clkbuf_bank_%d, fed beside %s" $bank $index [$best getName]]
  incr index
}
