# Timing ECO on the routed database

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/eco_route.tcl

open_stage_corners $build_dir/7_route.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings
set block [ord::get_db_block]

# Extract the routed wires, and read them back for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_stage_corners 7_eco_before extracted

# Note each cell's master, to find what the repairs add or resize
set masters [note_masters]

# Split clock nets whose far registers see a slow edge, with the detailed placer set up for insert_buffer
source $flow_dir/common/route_repairs.tcl
prepare_insert_buffer
set clock_splits [split_slow_clock_nets 60 clock_split]
puts "eco: $clock_splits clock split buffers inserted or drivers strengthened"

# Repair slew and capacitance, then setup and hold, on the extracted wires
set eco_setup_margin 5
set eco_hold_margin 10
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $max_utilization

# Buffer clock gate enables that still miss setup
set gate_buffers [buffer_gate_enables $eco_setup_margin gate_enable]
puts "eco: $gate_buffers clock gate enables buffered"
if {$gate_buffers} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $max_utilization
}

# Repair hold with the kit's delay cells, as at global route
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_dont_use $delay_cells

# Find the new and resized cells
set changed [changed_cells $masters]
puts "eco: [llength $changed] cells added or resized"

if {[llength $changed]} {
  # Legalize only the changed cells and drop the wires of every net on them
  set dropped [reroute_changed_cells $changed $report_dir/7_eco.congestion.rpt]
  puts "eco: wires of $dropped nets dropped"

  # Route the changed nets and repair what that disturbs
  detailed_route -output_drc $report_dir/7_eco.drc.rpt -droute_end_iter $::env(DRT_END_ITER) -or_seed 1 -verbose 1
  puts "eco: [detailed_route_num_drvs] violations after detailed routing"
} else {
  global_route -end_incremental
}

# Report the repaired layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_stage_corners 7_eco extracted
save_stage 7_eco
