# Clock tap ECO on the routed cluster
#
# The clock tree stage balances the top's taps (clock_registers_N and clock_gates_N, one pair for each lane's
# column) on placement parasitics with the tree's wires taken on M5. Extraction gives a long clock wire in the
# sparse south band far less delay: in the tenth pass the trunk net that feeds the west column's gate tap (245 um
# from a trunk stage four stages up, raised there by the tree stage) took 44 ps less at FF once routed and
# extracted than on that estimate, so the gated registers of the west column were clocked 38 ps before the
# registers and SRAMs that they feed (hold -20.6 ps at FF on 418 endpoints, setup -38.2 ps at SS the other way,
# run record 'Tenth full pass'). This stage measures each tap's sinks on the routed wires' extraction, puts delay
# buffers ahead of each tap whose sinks come early, legalizes them, routes the nets that they touch globally,
# and routes those nets in detail, leaving every other wire as it is.
# A tap whose sinks come late is reported and left, since only a new trunk could take it earlier.
#
# The extraction comes from a session of its own (flow/common/extract.tcl), because the
# router must not see a database that has been extracted: in the tenth pass, this stage extracted the routed
# database in its own session and then routed the changed nets in detail; the router read some 9,800 nets as
# broken ('pin not visited') and crashed. On the same database with the extraction read from a file, the router
# kept every other wire (666,494 um against 666,520 um before; run record 'Eleventh full pass').

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/eco_route.tcl

set from_stage $::env(CLOCK_ECO_FROM)
set to_stage $::env(CLOCK_ECO_TO)
open_stage_corners $build_dir/$from_stage.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings
set block [ord::get_db_block]

proc extract {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$from_stage.spef
}
report_stage_corners ${to_stage}_before extracted

# Arrival midway between early and late at SS, in ps
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
}

# Register and SRAM clock pins below a tap, through buffers and clock gates
proc sinks {tap} {
  set pins {}
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$master eq $::clock_gate_cell} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$inst isBlock] || $term eq "CLK"} {
        lappend pins [sta::find_pin "[$inst getName]/$term"]
      }
    }
  }
  return $pins
}

# Target: the lanes' registers, from the lane pins and the lane abstract's insertion, as the tree stage takes it
set lane_view [open [dict get [dict get $hard_block_views vpu_lane] SS]]
set lane_liberty [read $lane_view]
close $lane_view
set clock_pin_text [string range $lane_liberty [string first "pin(\"$clock_port\")" $lane_liberty] end]
set lane_insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $clock_pin_text -> value]} {
    error "clock_eco: the lane abstract gives no ${side}_clock_tree_path on $clock_port"
  }
  lappend lane_insertion $value
}
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_lane"} {
    lappend lane_pins [sta::find_pin "[$inst getName]/$clock_port"]
  }
}
set target [expr {[mean_arrival $lane_pins] + ([lindex $lane_insertion 0] + [lindex $lane_insertion 1]) / 2.0}]

set taps [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^clock_(registers|gates)_\d+$} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $taps] != 8} {
  error "clock_eco: [llength $taps] taps found, the tree has 8"
}
proc report_taps {label} {
  global taps target tap_sinks
  set all {}
  foreach tap $taps {
    set pins [dict get $tap_sinks [$tap getName]]
    set times [lmap pin $pins { arrival $pin }]
    lappend all {*}$times
    puts [format "clock_eco: %s %s: %d sinks, mean %.1f ps, %.1f to %.1f ps, against the lanes' registers at %.1f ps" \
      $label [$tap getName] [llength $pins] [mean_arrival $pins] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] $target]
  }
  puts [format "clock_eco: %s top sinks %.1f to %.1f ps" $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
set tap_sinks [dict create]
foreach tap $taps {
  dict set tap_sinks [$tap getName] [sinks $tap]
}
report_taps before

# Bring each tap's sinks towards the mean of the register taps' sinks, which feed the SRAMs and most of the top's
# flip-flops: a tap that comes earlier by at least one step gets as many whole delay buffers ahead of it as fit
# in that, so that no tap comes after the register taps. A gated register also takes data from the ports, whose
# hold budget counts from the mean clock arrival at the cluster's registers: in the tenth pass's first run of this
# stage, two buffers (rounded from 41.6 ps) on the west column's gate tap put the AXI read data inputs into the
# load return buffer at -19.8 ps of hold at FF. The step is a delay buffer driving the next one beside it at SS.
set register_pins [concat {*}[lmap tap $taps {
  expr {[string match clock_registers_* [$tap getName]] ? [dict get $tap_sinks [$tap getName]] : [continue]}
}]]
set top_target [mean_arrival $register_pins]
# The step is measured on the tree's own delay buffers that drive another delay buffer beside them, as the
# median of their delays at SS on the extraction
set delay_cell BUFx4_ASAP7_75t_L
set delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_cell || ![string match clock_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [$inst getMaster]} continue
  set next [[lindex $loads 0] getInst]
  lappend delays [expr {[arrival [sta::find_pin "[$next getName]/A"]] - [arrival [sta::find_pin "[$inst getName]/A"]]}]
}
if {[llength $delays] < 5} {
  error "clock_eco: [llength $delays] chained delay buffers to measure the step on, at least 5 needed"
}
set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
puts [format "clock_eco: register taps' sinks at %.1f ps on average; a delay buffer takes %.1f ps at SS (median of %d)" \
  $top_target $step [llength $delays]]
set masters [note_masters]
global_route -start_incremental
set added {}
set index 0
foreach tap $taps {
  set early [expr {$top_target - [mean_arrival [dict get $tap_sinks [$tap getName]]]}]
  set count [expr {int(floor($early / $step))}]
  if {$count <= 0} {
    puts [format "clock_eco: %s left (%.1f ps against the register taps)" [$tap getName] [expr {-$early}]]
    continue
  }
  lassign [lmap value [$tap getLocation] { ord::dbu_to_microns $value }] x y
  set loads [list [sta::find_pin "[$tap getName]/A"]]
  for {set n 0} {$n < $count} {incr n} {
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clock_eco_$index \
      -net_name clock_eco_net_$index -location [list $x [expr {$y - 1.08}]]]
    set inst [$block findInst [get_full_name $inst]]
    lappend added $inst
    set loads [list [sta::find_pin "[$inst getName]/A"]]
    incr index
  }
  puts [format "clock_eco: %s %.1f ps early, %d delay buffers ahead of it" [$tap getName] $early $count]
}

puts "clock_eco: [llength $added] delay buffers added"

# Repairs on the extracted wires, which global routing's estimate could not see. Slew and capacitance: in the
# tenth pass two nets of some 130 um on M2 along the south edge read 380.4 and 338.4 ps at SS on sign-off's
# extraction against 253.1 and 267.5 ps on the estimate. Then hold at FF with the kit's delay cells, each path
# that it delays keeping eco_setup_margin of setup: after the threshold-voltage stage, u_vlu.range_in_stride[19]
# still missed hold by 2.3 ps with no cell on its path that a slower flavour could slow (run record 'Eleventh
# full pass').
source $flow_dir/common/route_repairs.tcl
prepare_insert_buffer

# First the clock pins of registers that see a slower edge than 55 ps at SS on the extraction: sign-off's bar
# is 60 ps at TT, and on these wires SS reads little more than TT (82.8 against 80.0 ps at the worst pin). The
# tenth pass's first route left the leaf of u_vlu.u_staging.g_held[1] (a BUFx16f and 12 registers within
# 23 x 5 um) with 99 um of wire, 66 um of it on M5 and 21 um on M6, at 80.0 ps at TT; its whole re-route did the
# same to the leaf of g_held[0] (run records 'Tenth full pass' and 'Eleventh full pass'). The shared repair
# (split_slow_clock_nets) gives such a compact leaf a stronger driver, which it already has, so here each group
# of slow pins within 15 um of its first pin gets a buffer of its own at its centre, and the long wire then
# drives that buffer's input alone.
proc buffer_slow_clock_pins {slew_limit prefix {group_size 15.0}} {
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set reach [ord::microns_to_dbu $group_size]
  set count 0
  dict for {net_name pins} $slow_sinks {
    set located [lsort -integer -index 0 [lmap pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      list $x $y $pin
    }]]
    while {[llength $located]} {
      lassign [lindex $located 0] seed_x seed_y
      set group {}
      set rest {}
      foreach entry $located {
        lassign $entry x y
        if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set located $rest
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
      set worst [tcl::mathfunc::max {*}[lmap entry $group { get_property [lindex $entry 2] slew_max }]]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap entry $group { lindex $entry 2 }] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts [format "clock_eco: %d pins of %s, up to %.1f ps at SS, behind %s_%d" [llength $group] $net_name \
        $worst $prefix $count]
      incr count
    }
  }
  return $count
}
set clock_splits [buffer_slow_clock_pins 55.0 clock_eco_split]
puts "clock_eco: $clock_splits clock buffers ahead of slow register clock pins"

set eco_setup_margin 10
set eco_hold_margin 5
repair_design -slew_margin 5 -cap_margin 5
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization
set_dont_use $delay_cells
set changed [changed_cells $masters]
puts "clock_eco: [llength $changed] cells added or resized in all"

# Flip u_vsu.c_index[138]_reg in place. On the thirteenth pass's route the router's incremental run finds no
# access point of its SE pin inside the region that routes it and stops (DRT-1231), even with no cell changed;
# flipped, with its nets routed again, the run goes through (run record 'Thirteenth full pass').
set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
foreach name [list {u_vsu.c_index\[138\]_reg}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco: no instance $name to flip"
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setOrient [dict get $flipped_orient [$inst getOrient]]
  $inst setLocation $x $y
  lappend changed $inst
  puts "clock_eco: $name flipped in place to [$inst getOrient]"
}

# Legalize only the changed cells, then drop the wires of each net on them
set dropped [reroute_changed_cells $changed $report_dir/$to_stage.congestion.rpt]
puts "clock_eco: wires of $dropped nets dropped"

# Route the changed nets in detail; the router keeps the wires of every other net
if {[llength $changed]} {
  detailed_route -output_drc $report_dir/$to_stage.drc.rpt -droute_end_iter $::env(DRT_END_ITER) -or_seed 1 -verbose 1 \
    -drc_report_iter_step 1
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $report_dir/$to_stage.antennas.txt
  puts "clock_eco: $violations violations after detailed routing"
  if {$violations} {
    error "clock_eco: $violations routing violations left"
  }
} else {
  # Nothing to change: the routed database goes on as it is, byte for byte
  file copy -force $build_dir/$from_stage.odb $build_dir/$to_stage.odb
  puts "clock_eco: nothing to change; $build_dir/$to_stage.odb is a copy of $from_stage.odb"
  exit
}

# Save the routed database before extraction: a database written after extraction lost some of the router's
# wires (flow/common/vt_eco.tcl), and the first run of this stage, saved after it, read hold at -3.7 ps in its
# own session and at -19.8 ps in the next stage's
save_stage $to_stage

# Measure again on the new route's extraction
extract $to_stage
foreach tap $taps {
  dict set tap_sinks [$tap getName] [sinks $tap]
}
report_taps after
report_stage_corners $to_stage extracted
