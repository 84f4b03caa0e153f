# Placed views for flat timing

set level $::env(FLAT_LEVEL)
set odb [expr {[info exists ::env(FLAT_ODB)] ? $::env(FLAT_ODB) : "build/$level/4_place.odb"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/views/$level"}]
set flow_dir flow
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl
suppress_message STA 1212

# Read the database, which is never written, and the slow corner
puts "flat placed: reading $odb"
read_db $odb
foreach file [cell_libs SS $vts] {
  read_liberty $file
}
foreach name $macros {
  read_liberty [macro_lib $name]
}
foreach {name view} $hard_block_views {
  read_liberty [dict get $view SS]
}

# Mark the clock nets and take their wires on M5, as the flow does
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Nets of an ideal clock get no estimate, so the clocks are propagated first
set_propagated_clock [all_clocks]

# Write the netlist without power pins or physical cells
file mkdir $out/layout $out/parasitics
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v
puts "flat placed: $out/layout/final.v"

# Estimate the wires from placement. ASAP7 has one RC set, so the three corners get the same file.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $out/parasitics/SS.spef $out/parasitics/$corner.spef
}
puts "flat placed: $out/parasitics/SS.spef, TT.spef, FF.spef"
