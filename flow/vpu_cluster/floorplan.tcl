# Cluster floorplan

# Take out the buffers that synthesis put on fanout. Its trees group loads by netlist order and not by place,
# so the placer spreads each level across the die: at the sixth full pass's clock tree stage the top reset ran
# through six such levels from x = 85 to 253, back to 35 and on to 223 um before a load stage's clock gate
# enable (-213.2 ps), and a vlu register's decode through five in series (-98.0 ps). The placement stage's
# repair builds the trees again from where the loads stand. Buffers at a port stay, since constant outputs
# keep their timing endpoint only behind one; remove_buffers takes no list here, so they are held by dont_touch.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
remove_buffers
unset_dont_touch [get_cells $port_buffers]

set block [ord::get_db_block]
set row_height 0.270
set site_width 0.054

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of a master, sorted by name
proc instances_of {master} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
}

proc place_macros {master places} {
  set names [instances_of $master]
  if {[llength $names] != [llength $places]} {
    error "floorplan: [llength $names] of $master, planned [llength $places]"
  }
  foreach name $names place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
  }
}

# Staging block at the west end: the two load staging SRAMs face each other across the channel that holds the
# staging registers, and stand off the south edge so that the corner keeps the clock pin and root
lassign [master_size fakeram_256x128] staging_width staging_height
set staging_y [snap $staging_lift $row_height $core_margin]
set staging_west_x $core_margin
set staging_east_x [snap [expr {$staging_west_x + $staging_width + $staging_channel}] $site_width $core_margin]
set staging_end [expr {$staging_east_x + $staging_width}]

# Lane row along the north edge, starting east of the staging block. Lane x positions step by 0.432 um, a
# multiple of both the site and the M5 track pitch, so that the lanes' pins land on the top's tracks.
set lane_step 0.432
lassign [master_size vpu_lane] lane_width lane_height
set lane_x0 [expr {ceil(($staging_end + $macro_halo + $lane_clearance) / $lane_step) * $lane_step}]
set lane_pitch [snap [expr {$lane_width + $lane_gap}] $lane_step]
set lane_row_end [expr {$lane_x0 + 3 * $lane_pitch + $lane_width}]

# Outline at the planned aspect ratio, with the lane row 5 um below the north edge
set die_width [expr {$core_margin + ceil(($lane_row_end + $lane_edge - $core_margin) / $site_width) * $site_width}]
set die_height [expr {2 * $core_margin + round(($die_width / $die_aspect - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$die_height - $core_margin}]
set lane_y [snap [expr {$core_top - $lane_edge - $lane_height}] $row_height $core_margin]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set outline [format "floorplan: die %.3f x %.3f um (aspect %.4f, %.0f um2), lanes at x %.3f pitch %.3f y %.3f,\
  staging SRAMs at x %.3f and %.3f y %.3f" $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_width * $die_height}] $lane_x0 $lane_pitch $lane_y $staging_west_x $staging_east_x $staging_y]
puts $outline
set channel_file [open $report_dir/2_floorplan.outline.txt w]
puts $channel_file $outline
close $channel_file

# Lanes, all R0
place_macros vpu_lane [lmap index {0 1 2 3} {
  list [expr {$lane_x0 + $index * $lane_pitch}] $lane_y R0
}]

# Load staging SRAMs: pins on the west edge in R0, so the west one is mirrored to face the channel
place_macros fakeram_256x128 [list [list $staging_west_x $staging_y MY] [list $staging_east_x $staging_y R0]]

# Instruction memory in the west strip, directly above the staging SRAMs and mirrored so that its pins face
# east. On the first placement of this outline the fetch logic settled in the band beside the broadcast stage,
# 330 um from a memory in the strip's north corner.
lassign [master_size fakeram_256x64] imem_width imem_height
set imem_y [snap [expr {$staging_y + $staging_height + 2 * $macro_halo}] $row_height $core_margin]
place_macros fakeram_256x64 [list [list $core_margin $imem_y MY]]

# Store staging register files in the east part of the band, beside the write channel pins, with their middles
# halfway between the first two bump rows. On the south edge of the fifth full pass they stood 12 um from a VSS
# bump and 56 to 60 um from the nearest VDD bumps, and sign-off read the cluster's worst VDD drop there (2.82%,
# run record 'Fifth full pass: the cluster's route and sign-off'); halfway, each rail's nearest bump is about
# 30 um away.
lassign [master_size fakeregfile_64x64] store_width store_height
set store_y [snap [expr {$bump_origin + $bump_pitch / 2.0 - $store_height / 2.0}] $row_height $core_margin]
place_macros fakeregfile_64x64 [list \
  [list [snap [expr {$die_width - 50.0}] $site_width $core_margin] $store_y R0] \
  [list [snap [expr {$die_width - 30.0}] $site_width $core_margin] $store_y R0]]

# West pins. The clock sits in the corner below the staging SRAMs. The rest stand in the west strip above the
# instruction memory, beside the ring node, command queue, completion and scan logic.
source $flow_dir/common/pins.tcl
set west_layer [lindex $pin_layers_horizontal 0]
set strip_bottom [expr {$imem_y + $imem_height + $macro_halo + 1.0}]
set strip_top [expr {$core_top - 1.0}]
pin_group west $west_layer {core_clk} 2.5 3.5
pin_group west $west_layer {core_rst_n ring_rst_n ring_clk ring_in_valid ring_in[*] ring_out_valid ring_out[*]} \
  $strip_bottom [expr {$strip_bottom + 12.0}]
pin_group west $west_layer {cmd_valid cmd_ready cmd_data[*]} [expr {$strip_bottom + 14.0}] [expr {$strip_bottom + 64.0}]
pin_group west $west_layer {cmp_valid cmp_ready cmp_data[*]} [expr {$strip_bottom + 66.0}] [expr {$strip_bottom + 80.0}]
pin_group west $west_layer {test_mode scan_en scan_in[*] scan_out[*]} [expr {$strip_bottom + 82.0}] $strip_top

# South pins: the read channels from below the staging block to the load unit east of it, the write channels
# in the east part beside the store unit
set south_layer [lindex $pin_layers_vertical 0]
pin_group south $south_layer {axi_ar* axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_rready} \
  5.0 [expr {$lane_x0 + $lane_width}]
pin_group south $south_layer {axi_aw* axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_wready axi_b*} \
  [expr {$die_width - 240.0}] [expr {$die_width - 3.0}]
check_pins_placed
