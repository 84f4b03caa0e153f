# Lane utilization

set flow_dir flow
source $flow_dir/common/platform.tcl
source $flow_dir/vpu_lane/setup.tcl

set bank_master fakeregfile_128x64
set bank_count 4
set row_height 0.270

# Lane widths step by 0.432 um, the pitch of the lane positions in the cluster floorplan
set width_step 0.432

# Open a database, or a DEF with the kit's LEFs, in a database of its own
proc open_layout {path} {
  global vts macros hard_block_views
  if {![file isfile $path]} {
    error "no such file $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    set lefs [cell_lefs $vts]
    foreach name $macros {
      lappend lefs [macro_lef $name]
    }
    foreach {name view} $hard_block_views {
      lappend lefs [dict get $view lef]
    }
    set failed [catch {
      foreach file $lefs {
        odb::read_lef $db $file
      }
      set chip [odb::read_def [$db getTech] $path]
    } message]
  } else {
    set failed [catch {
      odb::read_db $db $path
      set chip [$db getChip]
    } message]
  }
  if {$failed || $chip eq "NULL" || $chip eq "" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    error "could not read $path ($message)"
  }
  return $db
}

# Measure one layout and return its failures
proc measure {path} {
  global bank_master bank_count row_height width_step target_utilization
  puts "utilization: reading $path"
  if {[catch {open_layout $path} db]} {
    return [list $db]
  }
  set block [[$db getChip] getBlock]
  set dbu [$db getDbuPerMicron]
  set failures {}

  # Sum the cells and banks, leaving fill, decap and tap cells out
  set cell_area 0.0
  set bank_area 0.0
  set cells 0
  set banks 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isBlock]} {
      if {$name eq $bank_master} {
        set bank_area [expr {$bank_area + $area}]
        incr banks
      } else {
        lappend failures "unexpected macro [$inst getName] ($name)"
      }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr left_out
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    } else {
      lappend failures "[$inst getName] is of $name, not a kit cell"
    }
  }
  if {$banks != $bank_count} {
    lappend failures "$banks banks of $bank_master, $bank_count expected"
  }

  # Count routed nets, because the target holds for the routed lane
  set signal_nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "utilization: design %s, die %.3f x %.3f um, %d of %d signal nets routed" [$block getName] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $routed $signal_nets]
  if {!$routed} {
    puts "utilization: note: not routed, so the figure is for this stage and not the routed lane"
  }
  puts [format "utilization: cells %.3f um2 (%d instances, %d fill, decap and tap cells left out)" $cell_area \
    $cells $left_out]
  puts [format "utilization: banks %.3f um2 (%d of %s)" $bank_area $banks $bank_master]
  puts [format "utilization: core %.3f um2" $core_area]
  if {$core_area <= 0} {
    lappend failures "core area is zero"
    odb::dbDatabase_destroy $db
    return $failures
  }
  set used [expr {$cell_area + $bank_area}]
  set utilization [expr {100.0 * $used / $core_area}]
  set rounded [expr {round($utilization)}]
  puts [format "utilization: %.2f%%, rounds to %d%%, target %d%%" $utilization $rounded $target_utilization]
  if {$rounded != $target_utilization} {
    lappend failures [format "utilization %.2f%% rounds to %d%%, target %d%%" $utilization $rounded \
      $target_utilization]
  }

  # Solve (W - margin_x)(2W - margin_y) = core area at the target, with this layout's core margins
  set margin_x [expr {([$die dx] - [$core dx]) / double($dbu)}]
  set margin_y [expr {([$die dy] - [$core dy]) / double($dbu)}]
  set wanted [expr {$used / ($target_utilization / 100.0)}]
  set linear [expr {2 * $margin_x + $margin_y}]
  set width [expr {($linear + sqrt($linear * $linear - 8 * ($margin_x * $margin_y - $wanted))) / 4}]
  puts [format "utilization: outline for exactly %d%% at 1:2: %.3f x %.3f um (core %.3f um2)" $target_utilization \
    $width [expr {2 * $width}] $wanted]

  # Round the width up to the lane pitch, and take the whole rows nearest to twice that width
  set snapped_width [expr {ceil($width / $width_step - 1e-6) * $width_step}]
  set snapped_height [expr {round(2 * $snapped_width / $row_height) * $row_height}]
  set snapped_core [expr {($snapped_width - $margin_x) * ($snapped_height - $margin_y)}]
  puts [format "utilization: rounded outline %.3f x %.3f um gives %.2f%%" $snapped_width $snapped_height \
    [expr {100.0 * $used / $snapped_core}]]

  odb::dbDatabase_destroy $db
  return $failures
}

# Run the self-test. Each case must fail with the text of its "# expect:" line.
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
  set cases [lsort [glob -nocomplain tests/cases/util_lane_*/*.def]]
  if {![llength $cases]} {
    puts "utilization: FAIL no self-test cases under tests/cases/util_lane_*"
    exit 1
  }
  lappend cases build/util/absent/final.odb
  set missed 0
  foreach path $cases {
    set expected "no such file"
    if {[file exists $path]} {
      set channel [open $path]
      regexp -line {^#\s*expect:\s*(.+?)\s*$} [read $channel] -> expected
      close $channel
    }
    set failures [measure $path]
    set matched ""
    foreach failure $failures {
      if {[string first $expected $failure] >= 0} {
        set matched $failure
      }
    }
    if {$matched eq ""} {
      puts "utilization: FAIL self-test $path was not rejected with \"$expected\" (failures: $failures)"
      incr missed
    } else {
      puts "utilization: self-test $path rejected: $matched"
    }
  }
  if {$missed} {
    puts "utilization: self-test FAILED, $missed of [llength $cases] cases"
    exit 1
  }
  puts "utilization: self-test passed, [llength $cases] bad inputs rejected"
  exit 0
}

# Measure the routed lane
set path [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "build/vpu_lane/final.odb"}]
set failures [measure $path]
foreach failure $failures {
  puts "utilization: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "utilization: passed"
