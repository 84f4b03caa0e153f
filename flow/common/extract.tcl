# Extraction of the routed cluster in a session of its own, which the clock tap ECO reads
# (flow/vpu_cluster/clock_eco.tcl): the router of that stage must not see an extracted database

source $::env(FLOW_DIR)/common/open.tcl

open_stage $build_dir/7_route.odb SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
puts "extract: $build_dir/7_route.spef"
