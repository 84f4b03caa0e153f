# Global placement stage, with the checks that CI holds it to

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/scan.tcl

open_stage $build_dir/2_floorplan.odb SS
read_constraints
apply_flow_settings

# Place for wire length and routability, and for timing where the level asks for it. The timing-driven mode
# took over half an hour on the lane, so the lane's timing is repaired in the placement stage. By wire length
# alone the cluster put vsu's index register and its word select 250 um east of vlu's address adder, which
# chooses the word (-109 ps at placement, -175 ps at the clock tree stage).
set placement_modes {-routability_driven}
if {[info exists timing_driven_placement] && $timing_driven_placement} {
  lappend placement_modes -timing_driven
}
global_placement -density $place_density {*}$placement_modes -pad_left 1 -pad_right 1

# Legalize, so that the checks below and the early sign-off run see cells on their rows
detailed_placement

# Stitch the scan chains by location
foreach {clock first count} $scan_chains {
  stitch_chains $clock $first $count
}

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $report_dir/3_gpl.unconstrained.txt
set channel [open $report_dir/3_gpl.unconstrained.txt]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  error "gpl: unconstrained endpoints, see $report_dir/3_gpl.unconstrained.txt"
}
puts "gpl: every endpoint constrained"

# Macros legal: placed, fixed, inside the core, on the site grid, with their planned orientation and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "gpl: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "gpl: macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    error "gpl: macro $name is off the site grid"
  }
  set master [[$inst getMaster] getName]
  if {[$inst getOrient] ni [dict get $macro_orientations $master]} {
    error "gpl: macro $name is [$inst getOrient], planned [dict get $macro_orientations $master]"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "gpl: macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
puts "gpl: [llength $placed_macros] macros legal"

# Supplies connected, the new cells included
global_connect
check_supplies unplaced

report_stage 3_gpl
save_stage 3_gpl
