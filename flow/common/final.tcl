# Final stage: fill, views and the extracted timing

source $::env(FLOW_DIR)/common/open.tcl

# The routed database: the detailed route, or a level's later routed stage (ROUTED_STAGE, from flow/flow.mk)
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "7_route"}]
open_stage_corners $build_dir/$routed_stage.odb {SS FF}
set ::clock_tree_built 1
read_constraints
apply_flow_settings

# Threshold-voltage swaps of the ECO stage: the same outline and pins, so no cell moves and no wire changes
set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
set channel [open $build_dir/7_vt.swaps]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master old_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
    error "final: swap $line does not match the routed database"
  }
  if {![$inst swapMaster [$db findMaster $master]]} {
    error "final: $name could not take $master"
  }
  incr swaps
}
close $channel
puts "final: $swaps threshold-voltage swaps applied"

# A level that sets trim_block_supply_layers takes its own supply shapes on those layers, and the vias that
# stand on them, out of the obstructions that each hardened block's current abstract gives. An abstract
# obstructs only where the block had shapes when it was written, so a grid built on an early abstract can lay
# a strap in a strip at the block's edge that the routed block fills (the cluster's fourth pass: an M5 VSS strap
# along lane 2's west edge, in the 0.455 um strip that the routed lane's abstract obstructs and the clock tree
# stage's did not, found as a short by sign-off's lvs check).
proc abstract_obstructions {lef_file} {
  set channel [open $lef_file]
  set obstructions [dict create]
  set inside 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
    }
  }
  close $channel
  if {![dict size $obstructions]} {
    error "final: $lef_file gives no obstruction"
  }
  return $obstructions
}

# The parts of a box that lie outside a rectangle
proc outside_parts {box rect} {
  lassign $box x1 y1 x2 y2
  lassign $rect bx1 by1 bx2 by2
  set parts {}
  foreach part [list [list $x1 $y1 [expr {min($x2, $bx1)}] $y2] [list [expr {max($x1, $bx2)}] $y1 $x2 $y2] \
      [list [expr {max($x1, $bx1)}] $y1 [expr {min($x2, $bx2)}] [expr {min($y2, $by1)}]] \
      [list [expr {max($x1, $bx1)}] [expr {max($y1, $by2)}] [expr {min($x2, $bx2)}] $y2]] {
    lassign $part px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      lappend parts $part
    }
  }
  return $parts
}

if {[info exists trim_block_supply_layers]} {
  set trimmed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![$inst isBlock] || ![dict exists $hard_block_views $master_name]} continue
    if {[$inst getOrient] ne "R0"} {
      error "final: [$inst getName] is [$inst getOrient], and only R0 blocks are trimmed"
    }
    lassign [$inst getLocation] origin_x origin_y
    set obstructions [abstract_obstructions [dict get [dict get $hard_block_views $master_name] lef]]
    foreach layer_name $trim_block_supply_layers {
      if {![dict exists $obstructions $layer_name]} continue
      foreach local [dict get $obstructions $layer_name] {
        lassign $local lx1 ly1 lx2 ly2
        set rect [list [expr {$origin_x + $lx1}] [expr {$origin_y + $ly1}] [expr {$origin_x + $lx2}] [expr {$origin_y + $ly2}]]
        lassign $rect bx1 by1 bx2 by2
        foreach net_name {VDD VSS} {
          foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
              lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
              if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} continue
              if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne $layer_name} continue
                odb::dbSBox_destroy $box
                incr trimmed
                continue
              }
              set layer [$box getTechLayer]
              if {[$layer getName] ne $layer_name} continue
              set shape [$box getWireShapeType]
              set parts [outside_parts [list $x1 $y1 $x2 $y2] $rect]
              odb::dbSBox_destroy $box
              foreach part $parts {
                odb::dbSBox_create $swire $layer {*}$part $shape
              }
              puts [format "final: %s %s strap %.3f %.3f %.3f %.3f cut at %s" $net_name $layer_name \
                [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] \
                [ord::dbu_to_microns $y2] [$inst getName]]
              incr trimmed
            }
          }
        }
      }
    }
  }
  puts "final: $trimmed supply shapes trimmed out of the hardened blocks' obstructions"
}

# Fill the free sites with fillers of every threshold flavour in use, since a gap beside a cell takes its
# flavour's implant. Decap cells are left out, because placed after routing they can break spacing to wires.
set fillers [concat {*}[lmap vt $vts {
  set suffix [dict get {LVT L RVT R SLVT SL} $vt]
  list FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix
}]]
filler_placement $fillers
global_connect
check_placement
check_supplies routed

# Write the views before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v
puts "saved $build_dir/final.odb, final.def and final.v"

# Extract and report both corners. The extraction stays in the database until the SPEF is read back, one
# corner at a time; without that, timing was reported with no wire parasitics at all.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_corners final extracted

# LEF and GDS files that stream the layout, read by the GDS rule
set lefs [cell_lefs $vts]
foreach name $macros {
  lappend lefs [macro_lef $name]
}
set gds_files [lmap vt $vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [dict get {LVT L RVT R SLVT SL} $vt] }]
foreach {name view} $hard_block_views {
  lappend lefs [dict get $view lef]
  lappend gds_files [dict get $view gds]
}
set channel [open $build_dir/final.streams w]
puts $channel "LEFS=\"[join $lefs]\""
puts $channel "GDS=\"[join $gds_files]\""
close $channel
