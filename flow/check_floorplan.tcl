# Floorplan and scan check

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/scan.tcl
set routing_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Read the placed database, or a DEF with the kit's views
set check_db $::env(CHECK_DB)
if {[file extension $check_db] eq ".def"} {
  foreach file [cell_lefs $vts] {
    read_lef $file
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach {name view} $hard_block_views {
    read_lef [dict get $view lef]
  }
  read_def $check_db
} else {
  read_db $check_db
}
set block [ord::get_db_block]
set failures {}
puts "check: $check_db"

# List every failure, and stop at the end
proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

proc pass {message} {
  puts "check: ok $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Utilization: cells (tap, fill and decap aside) and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists target_utilization]} {
  # The tree, hold repair and routing only add cells, so a placed block must sit at or below the target, and
  # within 10 points of it or the outline is too large
  if {round($utilization) > $target_utilization || $utilization < $target_utilization - 10} {
    fail [format "utilization %.1f%%, target %d%% on the routed block" $utilization $target_utilization]
  } else {
    pass [format "utilization %.1f%%, target %d%% on the routed block" $utilization $target_utilization]
  }
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: fixed, inside the core, in their planned orientation
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set planned [dict get $macro_orientations $master]
  if {$master eq "fakeregfile_128x64"} {
    set planned [expr {[$box xMin] - [$die xMin] < [$die dx] / 2 ? "MY" : "R0"}]
  }
  if {[$inst getOrient] ni $planned} {
    fail "$name is [$inst getOrient], planned $planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
pass "[llength $macro_boxes] macros checked for orientation and place"

# Outline against the specification's goals for area and aspect
set limits_channel [open signoff/$design.limits.toml]
set limits_text [read $limits_channel]
close $limits_channel
set goals [dict create]
foreach chunk [lrange [split [string map {"[[goal]]" "\x01"} $limits_text] "\x01"] 1 end] {
  regsub {\n\s*\[.*} $chunk {} chunk
  if {![regexp {figure\s*=\s*"(die_area_um2|die_aspect)"} $chunk -> figure]} continue
  foreach bound {min max} {
    if {[regexp [format {\m%s\s*=\s*([0-9.eE+-]+)} $bound] $chunk -> value]} {
      dict set goals $figure $bound $value
    }
  }
}
if {[dict size $goals] != 2} {
  fail "signoff/$design.limits.toml gives no goals for die_area_um2 and die_aspect"
}
set figures [dict create die_area_um2 [expr {$die_width * $die_height}] die_aspect [expr {$die_width / $die_height}]]
dict for {figure bounds} $goals {
  set value [dict get $figures $figure]
  set text [format "%s %.4g" $figure $value]
  if {([dict exists $bounds min] && $value < [dict get $bounds min]) ||
      ([dict exists $bounds max] && $value > [dict get $bounds max])} {
    fail "$text outside the specification's goal $bounds"
  } else {
    pass "$text within $bounds"
  }
}

# Cluster arrangement: four lanes in a row along the north edge at most 10 um apart, and the load staging
# SRAMs west of lane 0, facing each other across their channel, off the south edge
if {$design eq "vpu_cluster"} {
  set lane_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "vpu_lane" ?
      [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] :
      [continue]}
  }]]
  if {[llength $lane_boxes] != 4} {
    fail "[llength $lane_boxes] lanes, planned 4"
  } else {
    set row_ok 1
    foreach lane $lane_boxes next [lrange $lane_boxes 1 end] {
      lassign $lane name x1 y1 x2 y2
      set north_gap [microns [expr {[$die yMax] - $y2}]]
      if {$north_gap > 6.0 || $y1 != [lindex $lane_boxes 0 2]} {
        fail [format "%s not in the row along the north edge (%.2f um from it)" $name $north_gap]
        set row_ok 0
      }
      if {$next ne "" && [microns [expr {[lindex $next 1] - $x2}]] > 10.0} {
        fail [format "%s and %s %.2f um apart, planned at most 10 um" $name [lindex $next 0] \
          [microns [expr {[lindex $next 1] - $x2}]]]
        set row_ok 0
      }
    }
    if {$row_ok} {
      pass "four lanes along the north edge, at most 10 um apart"
    }
  }
  set staging [lsort -integer -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ?
      [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [$inst getOrient]] :
      [continue]}
  }]]
  if {[llength $staging] != 2 || [llength $lane_boxes] != 4} {
    fail "[llength $staging] load staging SRAMs, planned 2"
  } else {
    lassign $staging west east
    set channel_width [microns [expr {[lindex $east 1] - [lindex $west 3]}]]
    set staging_ok 1
    if {[lindex $east 3] > [lindex $lane_boxes 0 1]} {
      fail "[lindex $east 0] reaches east of lane 0"
      set staging_ok 0
    }
    if {[lindex $west 4] ne "MY" || [lindex $east 4] ne "R0"} {
      fail "load staging SRAMs [lindex $west 4] and [lindex $east 4], planned MY and R0 facing each other"
      set staging_ok 0
    }
    if {$channel_width <= 0.0 || $channel_width > 10.0} {
      fail [format "load staging channel %.2f um, the specification's limit is 10 um" $channel_width]
      set staging_ok 0
    }
    if {[microns [lindex $west 2]] < 5.0 || [microns [lindex $east 2]] < 5.0} {
      fail "load staging SRAMs less than 5 um off the south edge, where the clock root sits"
      set staging_ok 0
    }
    if {$staging_ok} {
      pass [format "load staging SRAMs west of lane 0, MY and R0 across a %.2f um channel" $channel_width]
    }
  }
}

# Keep-outs: no standard cell centre within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macro_boxes {
    lassign $macro name x1 y1 x2 y2
    if {$x > $x1 - $halo && $x < $x2 + $halo && $y > $y1 - $halo && $y < $y2 + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the keep-out of $name"
      }
    }
  }
}
if {!$intruders} {
  pass [format "no cell within %.2f um of a macro" $macro_halo]
}

# Pin sides
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "$name has no pin"
    incr misplaced
    continue
  }
  set edge [pin_edge $bterm]
  if {$design eq "vpu_lane"} {
    set wanted south
  } else {
    set wanted [expr {[string match axi_* $name] ? "south" : "west"}]
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, planned $wanted"
    incr misplaced
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[lsearch $::routing_order $layer] > [lsearch $::routing_order [lindex $signal_layers 1]]} {
    fail "$name is on $layer, above [lindex $signal_layers 1]"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every pin on its planned edge"
}

# The clock pin: the lane's at the centre of its south edge, the cluster's within 10 um of the southwest corner
set clock_term [$block findBTerm core_clk]
if {$clock_term eq "NULL"} {
  error "check: no core_clk port"
}
set clock_box [[lindex [$clock_term getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
if {$design eq "vpu_lane"} {
  if {abs($clock_x - $die_width / 2) > 0.1} {
    fail [format "core_clk at x %.3f um, off the centre %.3f um" $clock_x [expr {$die_width / 2}]]
  } else {
    pass "core_clk at the centre of the south edge"
  }
} elseif {$clock_y > 10.0} {
  fail [format "core_clk %.1f um from the south corner" $clock_y]
} else {
  pass [format "core_clk %.1f um from the south corner" $clock_y]
}

# Routing layers of the flow against the specification's
set limits_file signoff/$design.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {[regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} {
  if {[lindex $signal_layers 1] ne $top_layer || [lindex $clock_layers 1] ne $top_layer} {
    fail "flow routes up to [lindex $signal_layers 1], the specification's top layer is $top_layer"
  } else {
    pass "routing up to $top_layer"
  }
}
if {[info exists supply_pin_layer]} {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      fail "no $net pin"
      continue
    }
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
      [$box getTechLayer] getName
    }]]
    if {$layers ne $supply_pin_layer} {
      fail "$net pins on $layers, planned $supply_pin_layer"
    } else {
      pass "$net pins on $supply_pin_layer"
    }
  }
}

# The port or the instance that drives a net, looking back through buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [list inst [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Scan: every flip-flop but a reset synchronizer's stage is a scan flop, and each stitched chain runs from its
# scan_in to its scan_out on one clock, ending on no synchronizer's first stage. A stage is an asynchronous
# reset flop cleared straight from a reset port.
proc reset_synchronizer_stage {inst} {
  set reset [$inst findITerm RESETN]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set source [net_source [$reset getNet]]
  return [expr {[lindex $source 0] eq "port" && [string match *_rst_n [lindex $source 1]]}]
}

set plain {}
set scan_flops 0
set synchronizer_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {![string match DFF* $master]} {
    continue
  } elseif {[string match DFFASR* $master] && [reset_synchronizer_stage $inst]} {
    incr synchronizer_stages
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops without scan, first [lrange $plain 0 4]"
} else {
  pass "$scan_flops scan flops and $synchronizer_stages reset synchronizer stages, none left plain"
}

# Scan ports of a gated level: each passes an AND with scan_en
if {$gate_scan_ports} {
  set ungated 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
    set gate [$block findInst scan_${direction}_gate_$bit]
    if {$gate eq "NULL"} {
      set gated 0
    } elseif {$direction eq "out"} {
      set gated [expr {[net_source [$bterm getNet]] eq [list inst [$gate getName]]}]
    } else {
      set gated [expr {[net_source [[$gate findITerm A] getNet]] eq [list port [$bterm getName]]}]
    }
    if {$gated && [net_source [[$gate findITerm B] getNet]] ne {port scan_en}} {
      set gated 0
    }
    if {!$gated} {
      fail "[$bterm getName] is not gated by scan_en"
      incr ungated
    }
  }
  if {!$ungated} {
    pass "every scan port gated by scan_en"
  }
}

# Follow a net through buffers and inverters, which repair may insert, to the next flop's SI or to a scan output
proc chain_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ||
          ([string match scan_*_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return {}
}

set chains_found 0
foreach {clock first count} $scan_chains {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
      fail "no scan ports for chain $bit"
      continue
    }
    set step [chain_next [$scan_in getNet]]
    set length 0
    set last ""
    set clocks {}
    while {[lindex $step 0] eq "flop" && $length <= 100000} {
      set last [lindex $step 1]
      incr length
      dict set clocks [clock_source $last] 1
      set step [chain_next [[$last findITerm QN] getNet]]
    }
    if {!$length} continue
    incr chains_found
    if {$step ne [list port "scan_out\[$bit\]"]} {
      fail "chain $bit does not reach scan_out\[$bit\]"
    } elseif {[dict keys $clocks] ne [list $clock]} {
      fail "chain $bit mixes clocks [dict keys $clocks]"
    } elseif {[string match *stage1* [$last getName]]} {
      fail "chain $bit ends on the synchronizer stage [$last getName]"
    } else {
      pass "chain $bit on $clock, $length flops"
    }
  }
}
if {!$chains_found} {
  puts "check: chains not stitched yet"
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: all passed"
