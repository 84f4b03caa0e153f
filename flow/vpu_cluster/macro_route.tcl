# Routing of the turned SRAMs' nets alone

source $::env(FLOW_DIR)/common/open.tcl

open_stage $build_dir/4_place.odb SS
apply_flow_settings
set block [ord::get_db_block]

# Nets of the turned SRAMs
set kept {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] eq "vpu_lane"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set kept [$net getName] 1
    }
  }
}
puts "macro route: [dict size $kept] nets of the turned SRAMs"

# Drop every other signal and clock net. The R270 SRAMs have their M4 pins on the north edge beside the M4 blockage,
# so their pin access is tried alone before the rest of the top is routed. This session saves nothing.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $kept [$net getName]]} continue
  odb::dbNet_destroy $net
}

# Cut the clock net, which has no tree yet, down to its driver and the macro pins
foreach name [dict keys $kept] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] <= 200} continue
  set cut 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
    $iterm disconnect
    incr cut
  }
  puts "macro route: $name cut by $cut sinks"
}

# Route and record the markers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
detailed_route -output_drc $report_dir/macro_route.drc.rpt -droute_end_iter 20 -verbose 1
if {![file exists $report_dir/macro_route.drc.rpt]} {
  close [open $report_dir/macro_route.drc.rpt w]
}
set channel [open $report_dir/macro_route.drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -inline -line {^\s*violation type:.*$} $text]
set m4_markers [regexp -all -inline -line {on Layer M4\s*$} $text]
puts "macro route: [llength $markers] markers, [llength $m4_markers] on M4, see $report_dir/macro_route.drc.rpt"
