# Extraction of the routed database in a session of its own, which a clock ECO reads (flow/<level>/clock_eco.tcl):
# the router of that stage must not see an extracted database

source $::env(FLOW_DIR)/common/open.tcl

set stage $::env(EXTRACT_STAGE)
open_stage $build_dir/$stage.odb SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "extract: $build_dir/$stage.spef"
