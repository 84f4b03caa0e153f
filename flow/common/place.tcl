# Repair and detailed placement stage

source $::env(FLOW_DIR)/common/open.tcl

open_stage $build_dir/3_gpl.odb SS
read_constraints
apply_flow_settings
estimate_parasitics -placement

# Repair slew and capacitance, then legalize. The functional constraints hold scan_en and test_mode at 0, and
# repair leaves a constant net alone, so the case is lifted for this step. Otherwise scan_en stays one net of
# some 7,700 pins in the lane and 10,900 in the cluster, which the detailed router warns about (DRT-0120) and
# which came with detailed routing iterations of about 50 minutes in the first full pass; and the cluster's
# gated scan outputs and test_mode, constant in that case, kept edges of 1.3 to 1.45 ns over 400 um at
# sign-off in the fifth full pass (run record 'Fifth full pass: the cluster's route and sign-off').
set case_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $case_ports
if {[info exists block_fanout_buffer]} {
  source $flow_dir/common/route_repairs.tcl
  prepare_insert_buffer
  puts "place: [split_block_fanout $block_fanout_buffer block_fanout] buffers beside hardened blocks"
  estimate_parasitics -placement
}
# A level that takes out synthesis's fanout buffers sets a fanout limit, so that repair builds trees by place.
# Without one, repair split the cluster's reset (some 10,000 loads) into a chain of about 90 buffers (-563 ps).
if {[info exists fanout_limit]} {
  set_max_fanout $fanout_limit [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $case_ports
detailed_placement

# Repair setup against ideal clocks on the legal placement, so that legalization costs no slack afterwards.
# The margin stands for the skew that the clock tree will bring.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $max_buffer_percent \
  -max_utilization $max_utilization

# Legalize what repair added
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Vt share of the placed cells
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] $share [expr {100 * $slvt_share_limit}]]

# Where each unit landed: the mean place of its cells
set channel [open $report_dir/4_place.units.txt w]
foreach prefix $unit_prefixes {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    set line [format "%-12s %6d cells, centre (%.1f, %.1f) um" $prefix $count \
      [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
    puts $channel $line
    puts "place: $line"
  }
}
close $channel

report_stage 4_place
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
  > $report_dir/4_place.endpoints.txt
save_stage 4_place
