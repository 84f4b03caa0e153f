# Global routing stage

source $::env(FLOW_DIR)/common/open.tcl

open_stage_corners $build_dir/5_cts.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings

# Buffer every data port at its pin, so that the outside sees one known cell on each. Gated scan outputs are
# constant under the functional case on scan_en, and buffer_ports skips a constant port or an input under case
# analysis, so the case on scan_en and test_mode is lifted for this step (the cluster's fifth pass left
# test_mode's port driving the four lanes' fanout buffers across 400 um, 1.3 ns of slew).
set case_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $case_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $case_ports

# Give each load of a tie cell its own tie beside it. Constant outputs share one tie after synthesis, so
# without this a single tie drives port buffers across the die.
set tie_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match TIE* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach master $tie_masters {
  set output [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout $library/$master/$output
}

# A level that sets isolate_scan_hops gives each scan input that shares its driver's net with functional
# loads a delay cell of its own at the scan input, before the hold repair. The repair puts its cells at the
# driver of the missing endpoint's net, so a scan hop's delay would otherwise land in front of the functional
# loads as well (the cluster's fifth pass: 1,408 functional loads behind the hold cells of scan hops, and the
# load staging queue's -51.3 ps setup miss behind one of them, run record 'Fifth full pass: the cluster's
# route and sign-off').
proc isolate_scan_hops {cell prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set net [$si getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set functional 0
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        set functional 1
      }
    }
    if {!$functional || $driver_inst eq ""} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list [$inst getName]/SI] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

# Repair hold at both corners on placement parasitics. On global-route parasitics the repair took over an hour
# with no progress, because each inserted buffer reroutes its nets.
# The kit's delay cells (HB*), which the level's list bars with the other *xp* cells, serve hold repair alone:
# each gives more delay than a buffer, so fewer cells go in. Most lane misses are scan inputs that one
# neighbour's output drives directly (4,153 of 6,881 hold buffers in the lane's second pass fed SI pins).
estimate_parasitics -placement
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
if {[info exists isolate_scan_hops] && $isolate_scan_hops} {
  set hops [isolate_scan_hops [get_name [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]] scan_hop]
  puts "grt: $hops scan inputs given a delay cell of their own"
  detailed_placement
  estimate_parasitics -placement
}
# A level that sets hold_setup_margin (ps) lets this repair put a delay cell only where the path keeps that much
# setup slack on the placement estimate, which is optimistic: in the cluster's eighth pass the repair without
# it put delay cells of 137 to 178 ps on the paths from cmd_valid, cmp_ready and the load return pointer, which
# missed setup by up to 60.8 ps at global routing (run record 'Eighth full pass'). Hold left over is repaired
# again on the routed estimate (route_hold_margin).
set hold_setup_options {}
if {[info exists hold_setup_margin]} {
  set hold_setup_options [list -setup_margin $hold_setup_margin]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_setup_options

# Repair hold in shift too where the scan ports are gated: the functional case holds the gates shut, so the
# paths from the scan inputs to their chains are timed only in shift (-22.6 ps at scan_in[16] in the fourth
# full pass). Shift's constraints hold test_mode at 1 as well as scan_en.
if {$gate_scan_ports} {
  set_case_analysis 1 $case_ports
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_setup_options
  set_case_analysis 0 $case_ports
}
set_dont_use $delay_cells
detailed_placement

# Route globally with the level's layer adjustment, and keep the congestion map
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
if {[info exists routing_layer_adjustments]} {
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_report_file $report_dir/6_grt.congestion.rpt -verbose

# Repair slew and capacitance, then timing, on the routed estimate. A level may keep more slew margin
# (route_slew_margin, in percent of the limit) where extraction after detailed routing gave slower edges.
if {![info exists route_slew_margin]} {
  set route_slew_margin 10
}
estimate_parasitics -global_routing

# A level that sets route_clock_split_slew (ps) splits the clock nets whose registers see a slower edge than
# that on the routed estimate, before the repairs (flow/common/route_repairs.tcl)
source $flow_dir/common/route_repairs.tcl
if {[info exists route_clock_split_slew]} {
  prepare_insert_buffer
  global_route -start_incremental
  set clock_splits [split_slow_clock_nets $route_clock_split_slew grt_clock_split]
  detailed_placement
  global_route -end_incremental
  puts "grt: $clock_splits clock split buffers inserted or drivers strengthened"
  estimate_parasitics -global_routing
}

# Repair slew and capacitance on the routed estimate with the case on scan_en and test_mode lifted, as at
# placement, so that the nets that are constant in the functional case are repaired too
unset_case_analysis $case_ports
repair_design -slew_margin $route_slew_margin -cap_margin 10
set_case_analysis 0 $case_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt.congestion_repair.rpt

estimate_parasitics -global_routing

# A level that sets route_delay_cell_removal takes out the first repair's delay cells that miss setup on the
# routed estimate while their paths keep more hold slack than the cell's delay plus route_hold_margin, in both
# modes where the scan ports are gated (flow/common/route_repairs.tcl)
if {[info exists route_delay_cell_removal] && $route_delay_cell_removal} {
  set mode_cases [list [dict create scan_en 0 test_mode 0]]
  if {$gate_scan_ports} {
    lappend mode_cases [dict create scan_en 1 test_mode 1]
  }
  prepare_insert_buffer
  global_route -start_incremental
  set removed [remove_blocking_delay_cells $route_setup_margin $route_hold_margin $mode_cases]
  set_case_analysis 0 $case_ports
  detailed_placement
  global_route -end_incremental
  puts "grt: $removed delay cells taken out"
  estimate_parasitics -global_routing
}

# A level that sets route_gate_enables buffers the clock gate enables that miss setup by more than the margin
if {[info exists route_gate_enables]} {
  prepare_insert_buffer
  global_route -start_incremental
  set gate_buffers [buffer_gate_enables $route_setup_margin grt_gate_enable]
  detailed_placement
  global_route -end_incremental
  puts "grt: $gate_buffers clock gate enables buffered"
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt.congestion_timing.rpt

# A level that sets route_hold_margin (ps) repairs hold again on the routed estimate, after the setup repair
# has resized drivers and the clock nets have their routed wires
if {[info exists route_hold_margin]} {
  estimate_parasitics -global_routing
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
  set_dont_use $delay_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_grt.congestion_hold.rpt
}
check_placement

# Report both corners on the routed estimate
estimate_parasitics -global_routing
report_stage_corners 6_grt global_routing
save_stage 6_grt
