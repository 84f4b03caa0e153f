# Lane power from one workload's activity

set flow_dir flow
source $flow_dir/common/platform.tcl

puts "INPUTS odb $::env(POWER_ODB) spef [expr {$::env(POWER_SPEF) eq "" ? "none" : $::env(POWER_SPEF)}]"

# SS views of every Vt and the banks
foreach file [cell_libs SS {RVT LVT SLVT}] {
  read_liberty $file
}
read_liberty $::env(POWER_BANK_LIB)
read_db $::env(POWER_ODB)
read_sdc constraints/vpu_lane.func.sdc

# Extracted parasitics when the routed lane has them, else estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Activity of lane 0 from the gate-level run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Count pins by the origin of their activity, where saif means the run
set left [open $::env(POWER_UNANNOTATED) w]
set origins [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ni {input output bidirect} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "saif"} {
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $left
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}

report_power -digits 6
