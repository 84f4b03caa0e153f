# Clock trim ECO on the routed lane
#
# The clock tree stage balances the leaves on placement parasitics with every clock wire taken on M5, and
# reaches 34.3 ps of skew between the registers on that estimate. The leaf nets are routed on M2 to M4, whose
# resistance is two to three times that of M5, and extraction moves each leaf by -9 to +17 ps: sign-off read
# 46.6 ps of skew on the routed lane (seventh to eleventh passes). This stage measures every register's clock
# on the routed wires' extraction and puts one trim buffer ahead of each leaf, or clock gate that drives its
# registers itself, whose earliest register comes more than trim_window before the latest one, and a stronger
# buffer to each bank that is clocked after the latest register. Hold is then repaired on the same extraction,
# and only the changed nets are routed again. A trim reroutes the net of the tap above it, which moves the
# other leaves on that tap by up to 9 ps, so the flow runs the stage twice.
#
# The extraction comes from a session of its own (flow/common/extract.tcl), because the router must not see a
# database that has been extracted (run record 'Eleventh full pass').

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/eco_route.tcl
source $flow_dir/common/route_repairs.tcl

set from_stage $::env(CLOCK_ECO_FROM)
set to_stage $::env(CLOCK_ECO_TO)
open_stage_corners $build_dir/$from_stage.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$from_stage.spef
}
report_stage_corners ${to_stage}_before extracted

# Late arrival of each register's clock at SS, grouped by the cell that drives it
proc register_clocks {} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock]} continue
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend drivers $driver [get_property $pin arrival_max_rise]
  }
  return $drivers
}

proc report_skew {label drivers} {
  set times [concat {*}[dict values $drivers]]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "clock_eco: %s %d registers on %d drivers from %.1f to %.1f ps, skew %.1f ps" $label \
    [llength $times] [dict size $drivers] $earliest $latest [expr {$latest - $earliest}]]
  return $latest
}

set drivers [register_clocks]
set latest [report_skew before $drivers]

# Trim the early drivers. A trim is the tree's own trim buffer beside the driver, about 16 to 22 ps on the
# extraction; a driver whose latest register would then pass the latest one keeps its clock.
set trim_cell BUFx12f_ASAP7_75t_L
set trim_window 34.0
set trim_room 24.0
set masters [note_masters]
prepare_insert_buffer
global_route -start_incremental
set trimmed 0
set kept 0
dict for {driver times} $drivers {
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  if {$early >= $latest - $trim_window} continue
  if {$late + $trim_room > $latest} {
    puts [format "clock_eco: %s kept, its registers %.1f to %.1f ps leave no room for a trim" $driver $early $late]
    incr kept
    continue
  }
  set inst [$block findInst [file dirname $driver]]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  lassign [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] x y
  insert_buffer -buffer_cell $trim_cell -load_pins [list [sta::find_pin "[$inst getName]/$input"]] \
    -buffer_name clock_trim_eco_$trimmed -net_name clock_trim_eco_net_$trimmed -location [list $x $y]
  incr trimmed
}
puts "clock_eco: $trimmed drivers trimmed, $kept kept"

# Give each bank's clock buffer the drive of the tree's own buffers where the bank is clocked after the latest
# register. The tree stage hangs a BUFx8 on the tap beside the bank's two clock pins (50 fF), which took 71 to
# 79 ps and put the banks 26 to 36 ps after the latest register on the signed-off lane, where every path into or
# out of a bank had at least 99 ps of hold and 137 ps of setup slack.
set bank_buffer_cell BUFx16f_ASAP7_75t_L
set resized 0
foreach inst [$block getInsts] {
  if {![string match clock_bank_* [$inst getName]] || [[$inst getMaster] getName] eq $bank_buffer_cell} continue
  set bank_pins [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
  }]
  set bank_late [tcl::mathfunc::max {*}[lmap pin $bank_pins { get_property $pin arrival_max_rise }]]
  if {$bank_late <= $latest} continue
  replace_cell [get_cells [$inst getName]] $bank_buffer_cell
  puts [format "clock_eco: %s to %s, its bank clocked at %.1f ps" [$inst getName] $bank_buffer_cell $bank_late]
  incr resized
}
puts "clock_eco: $resized bank clock buffers resized"

# Repair slew and capacitance, then hold at FF with the kit's delay cells on the later clocks, each delayed
# path keeping eco_setup_margin of setup; the threshold-voltage stage that follows repairs setup. The repair
# sees the trims without their wires: in the first trial they took hold from 11.5 to 4.0 ps at FF once routed,
# after a repair at 5 ps had found nothing to do.
set eco_setup_margin 10
set eco_hold_margin 10
repair_design -slew_margin 5 -cap_margin 5
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization
set_dont_use $delay_cells
set changed [changed_cells $masters]
puts "clock_eco: [llength $changed] cells added or resized in all"
if {![llength $changed]} {
  global_route -end_incremental
  file copy -force $build_dir/$from_stage.odb $build_dir/$to_stage.odb
  puts "clock_eco: nothing to change; $build_dir/$to_stage.odb is a copy of $from_stage.odb"
  exit
}

# Route the changed nets in detail; the router keeps the wires of every other net
set dropped [reroute_changed_cells $changed $report_dir/$to_stage.congestion.rpt]
puts "clock_eco: wires of $dropped nets dropped"
detailed_route -output_drc $report_dir/$to_stage.drc.rpt -droute_end_iter $::env(DRT_END_ITER) -or_seed 1 -verbose 1 \
  -drc_report_iter_step 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $report_dir/$to_stage.antennas.txt
puts "clock_eco: $violations violations after detailed routing"
if {$violations} {
  error "clock_eco: $violations routing violations left"
}

# Save the routed database before extraction, then measure on the new route's extraction
save_stage $to_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to_stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$to_stage.spef
}
report_skew after [register_clocks]
report_stage_corners $to_stage extracted
