# Cluster floorplan

set block [ord::get_db_block]
set row_height 0.270
set site_width 0.054

# Lane x positions step by 0.432 um, a multiple of both the site and the M5 track pitch, so the lanes' pins
# land on the top's tracks
set lane_step 0.432

# Width from the lane abstract: four lanes in a row along the north, 5 um from the edges and under 10 um apart
set lane_master [[ord::get_db] findMaster vpu_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_x0 [expr {ceil($lane_edge / $lane_step) * $lane_step}]
set lane_pitch [snap [expr {$lane_width + $lane_gap}] $lane_step]
set die_width [expr {2 * $lane_x0 + 3 * $lane_pitch + $lane_width}]

# Height from the south band, which holds the tallest SRAM upright with its halo, then the channel, the lanes
# and their edge margin. This breaks the 5:3 shape.
set tallest_sram [tcl::mathfunc::max {*}[lmap name $macros {
  ord::dbu_to_microns [[[ord::get_db] findMaster $name] getHeight]
}]]
set south_band [expr {$core_margin + $tallest_sram + $macro_halo}]
set lane_y [snap [expr {$south_band + $channel}] $row_height $core_margin]
set die_height [expr {2 * $core_margin + ceil(($lane_y + $lane_height + $lane_edge - 2 * $core_margin) / $row_height - 1e-6) \
  * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set outline [format "floorplan: die %.3f x %.3f um (aspect %.4f), lanes at y %.3f, south band %.2f um, channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_y $south_band [expr {$lane_y - $south_band}]]
puts $outline
set channel_file [open $report_dir/2_floorplan.outline.txt w]
puts $channel_file $outline
close $channel_file

# Place every macro of a master, sorted by name, at the given places
proc place_macros {master places} {
  set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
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

# Lanes, all R0
place_macros vpu_lane [lmap index {0 1 2 3} {
  list [expr {$lane_x0 + $index * $lane_pitch}] $lane_y R0
}]

# South band SRAMs, upright and flush with the south edge. Their pins are on the west edge in R0, so a macro
# whose logic lies to its east is mirrored (MY). The instruction memory stands in the west part, clear of the
# corner where the clock root sits, with its pins toward the fetch logic. The load staging SRAMs stand back to
# back at the centre, each with its pins toward its own half of the staging logic. The store staging register
# files in the east part face the store unit.
set centre [snap [expr {$die_width / 2.0}] $site_width $core_margin]
set south_y $core_margin
set staging_gap 2.16
set staging_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
place_macros fakeram_256x64 [list [list [snap 30.0 $site_width $core_margin] $south_y MY]]
place_macros fakeram_256x128 [list \
  [list [snap [expr {$centre - $staging_gap / 2 - $staging_width}] $site_width $core_margin] $south_y R0] \
  [list [snap [expr {$centre + $staging_gap / 2}] $site_width $core_margin] $south_y MY]]
place_macros fakeregfile_64x64 [list \
  [list [snap [expr {$die_width - 50.0}] $site_width $core_margin] $south_y R0] \
  [list [snap [expr {$die_width - 30.0}] $site_width $core_margin] $south_y R0]]

# West pins, all within the height of the south band and channel, so they reach the logic without running
# beside lane 0: the clock near the south corner, then resets and ring, and above the corner the commands,
# completions and scan
source $flow_dir/common/pins.tcl
set west_layer [lindex $pin_layers_horizontal 0]
pin_group west $west_layer {core_clk} 2.5 3.5
pin_group west $west_layer {core_rst_n ring_rst_n ring_clk ring_in_valid ring_in[*] ring_out_valid ring_out[*]} 4 10
pin_group west $west_layer {cmd_valid cmd_ready cmd_data[*]} 12 48
pin_group west $west_layer {cmp_valid cmp_ready cmp_data[*]} 48 58
pin_group west $west_layer {test_mode scan_en scan_in[*] scan_out[*]} 58 [expr {$lane_y - 1.0}]

# South pins: the read channels over the load staging at the centre, the write channels in the east part
set south_layer [lindex $pin_layers_vertical 0]
pin_group south $south_layer {axi_ar* axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_rready} \
  [expr {$centre - 84.0}] [expr {$centre + 84.0}]
pin_group south $south_layer {axi_aw* axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_wready axi_b*} \
  [expr {$centre + 86.0}] [expr {$die_width - 3.0}]
check_pins_placed
