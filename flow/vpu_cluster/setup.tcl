# Cluster settings

source $flow_dir/vpu_cluster/synth.tcl
set hard_block_views [list vpu_lane [dict create \
  lef build/vpu_lane/abstract/vpu_lane.lef \
  SS build/vpu_lane/abstract/vpu_lane_SS.lib \
  TT build/vpu_lane/abstract/vpu_lane_TT.lib \
  FF build/vpu_lane/abstract/vpu_lane_FF.lib \
  gds build/vpu_lane/final.gds]]
set clock_port core_clk
set clock_period 1017.253

# floorplan: lanes along the north edge east of the load staging SRAMs, the south band below them
set die_aspect 1.67
set core_margin 0.540
set lane_edge 5.0
set lane_gap 8.6
set lane_clearance 4.0
set staging_lift 10.0
set staging_channel 10.0
# The trunk runs along the top of the band, this far below the lanes
set channel 8.0
set macro_halo 1.080

# routing layers and pins
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# placement
set place_density 0.55
set timing_driven_placement 1
set setup_margin 20
set max_buffer_percent 10
set fanout_limit 24

# The lanes count in the utilization that repair may reach
set max_utilization 95

# Keep the thread count that the command line gave
set threads [thread_count]

# scan: clock, first scan_in bit, chains
set scan_chains {core_clk 16 3 ring_clk 19 1}

# Every scan port passes an AND with scan_en, so the chains are cut off from the ports in functional mode
set gate_scan_ports 1

# orientations the floorplan may give each macro
set macro_orientations {
  vpu_lane {R0}
  fakeram_256x64 {MY}
  fakeram_256x128 {R0 MY}
  fakeregfile_64x64 {R0}
}

# bumps: pitch, first bump, pad size, all in um
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0

# units whose placement is reported
set unit_prefixes {u_cmd_queue u_vfu u_bcast u_vlu u_vsu u_cmp_unit u_ring_node u_cluster_regs u_reset_ctrl}

# routing: the kit's layer adjustment, a setup margin for extraction, and a hold margin for flat timing
set routing_adjustment 0.25

# M6 over the SRAMs carries the nets that cross them, and M6 and M7 have no cell pins: global routing keeps less
# of them back
set routing_layer_adjustments {M6 0.10 M7 0.10}
set route_setup_margin 10
set hold_margin 15
# Sign-off found 49 pins over the 320 ps slew limit at SS after the fourth full pass's extraction, with a 10%
# margin at global route, and two after the tenth pass's with 20%: the port buffer of axi_wdata[4] (380.4 ps on
# extraction against 253.1 ps on global routing's estimate) and place10560 (338.4 against 267.5 ps), both at the
# end of some 130 um of M2 along the south edge. Extraction read those edges up to 1.50 times the estimate, so the
# repair aims at 320 / 1.5 ps: a margin of 35%
set route_slew_margin 35

# Repairs at global routing (flow/common/grt.tcl). In the third full pass, a leaf of the tree with 18 registers
# over 80 um gave its far registers a 160 ps clock edge (-42.3 ps on the c_last_beat registers), the u_vsu
# clock gate enables behind axi_wready missed setup by 79 ps at global route, and hold at the staging SRAMs'
# inputs stood at -66.2 ps after the repair on placement parasitics; a scratch session on that database with
# the clock split took the first path to -15.3 ps.
set route_clock_split_slew 60
set route_gate_enables 1
set route_hold_margin 15
# The first hold repair, on placement parasitics, keeps this much setup slack (ps) on each path that it delays
# (flow/common/grt.tcl). The first build of the eighth pass lost 39 ps on its worst path from the clock tree
# stage's estimate to global routing's (-18.4 to -57.4 ps, a path with no delay cell), so a delay cell that
# leaves less than 50 ps is likely to miss setup once routed.
set hold_setup_margin 50
# The third build of the eighth pass still had the first repair's delay cells (103 to 133 ps) on the load
# staging paths and the cmd_valid inputs that missed setup by up to 50.9 ps at global routing, where the same
# paths had 170 to 211 ps of hold slack: take such cells out on the routed estimate (flow/common/grt.tcl)
set route_delay_cell_removal 1

# Threshold-voltage ECO (flow/common/vt_eco.tcl). The ninth pass's routed cluster read +2.6 ps of setup on this
# flow's extraction and -3.1 ps on sign-off's (axi_wready to u_vsu.buffer_beat[19]), so the ECO keeps 10 ps of
# setup margin; and its three hold misses at FF (axi_rdata[121] into the load return buffer, -3.7 ps at
# sign-off) sit behind an LVT input buffer, so cells of paths that miss hold may take the slower RVT flavour.
set vt_setup_margin 10.0
set vt_hold_slowdown 1

# Supply shapes of the top on the lanes' layers below M6 come out of the lanes' outlines in the final stage
set trim_block_supply_layers {M1 M2 M3 M4 M5}

# Nets that reach several lanes get a buffer of this cell beside each lane's pins at placement
set block_fanout_buffer BUFx4_ASAP7_75t_R

# clock: the trunk's buffered stages stand about this far apart (um). A line of BUFx12f on M6 at SS, at the
# resistance that extraction gives an M6 wire of any width, takes 0.59 ps/um with a 40 ps edge at 68 um and
# 0.58 ps/um with a 63 ps edge at 90 um; at the fifth pass's 180 um a stage took 125 ps with a 220 ps edge
# (doc/plan.rst, section Clocking)
set trunk_segment 70.0
# A level that sets split_gate_sinks splits each clock gate into copies that clock at most that many pins
# (flow/vpu_cluster/clock.tcl). The sixth full pass tried 16 (556 copies): the gates' enables behind the AXI
# ready inputs still missed setup (-109.0 ps at global route against -109.6 ps unsplit at the clock tree stage),
# since the enable then fans out to the copies, and the gates' leaves of 20 copies put hold at -20.7 ps after
# repair (run record 'Sixth full pass: the lane rebuilt with the row-end straps, and the cluster's clock
# derived again'). It is left unset.

# Scan inputs that share a net with functional loads may get a delay cell of their own before the hold repair
# (flow/common/grt.tcl). A trial on the fifth pass's clock tree (run record 'Fifth full pass: the cluster's
# route and sign-off') took the load staging queue's misses off the list (worst register-to-register setup
# -51.3 to -35.5 ps, TNS -828.1 to -783.8 ps, WNS -90.1 to -91.4 ps on the clock gate enables) for 10,629 more
# delay cells, since it gives one to every shared scan input and not only to those that miss hold. It stays off
# until it is narrowed to the scan inputs that miss hold.
set isolate_scan_hops 0
