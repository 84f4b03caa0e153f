# Abstract of the routed block: LEF once, Liberty at one corner a session
#
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, so each corner is
# written in a session of its own.

source $::env(FLOW_DIR)/common/open.tcl

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

open_stage $build_dir/final.odb $corner
read_sdc constraints/$design.abstract.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
puts "abstract: $abstract_dir/${design}_$corner.lib"

# Write the LEF with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  puts "abstract: $abstract_dir/$design.lef"
}
