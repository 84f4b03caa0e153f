# Abstract of the routed block: LEF once, Liberty at one corner a session
#
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, so each corner is
# written in a session of its own.

source $::env(FLOW_DIR)/common/open.tcl

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# The routed lane with its extracted parasitics, or an earlier stage with placement parasitics
set abstract_source $::env(ABSTRACT_SOURCE)
open_stage $build_dir/$abstract_source.odb $corner
read_sdc constraints/$design.abstract.sdc
set_propagated_clock [all_clocks]
if {$abstract_source eq "final"} {
  read_spef $build_dir/final.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "abstract: from $abstract_source with placement parasitics"
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
puts "abstract: $abstract_dir/${design}_$corner.lib"

# Write the LEF with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

  # Widen each obstruction to the whole die. The bloated shapes follow the stage's wires (0.540 um inside the
  # west edge after the clock tree, 0.085 um once routed), and a level built on the earlier abstract then held
  # a LEF that differed from the routed block's; over the whole die the LEF is the same at every stage.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }]]
  set channel [open $abstract_dir/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  # A supply net with no pin in the database gets no PIN in the LEF: the writer makes one of the grid's straps,
  # but the cluster takes its rails only from bumps on its M9 straps and has no supply pin (doc/integration.rst,
  # Power and bumps); the hand-off check compares the LEF's pins with the database's
  set block [ord::get_db_block]
  set dropped_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
      lappend dropped_pins [$net getName]
    }
  }
  set in_obstruction 0
  set in_dropped_pin ""
  set channel [open $abstract_dir/$design.lef w]
  foreach line $lines {
    if {$in_dropped_pin ne ""} {
      if {[regexp "^\\s*END\\s+$in_dropped_pin\\s*\$" $line]} {
        set in_dropped_pin ""
      }
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name] && $pin_name in $dropped_pins} {
      set in_dropped_pin $pin_name
      puts "abstract: supply pin $pin_name left out, since the database has none"
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT } $line -> indent]} {
      set line "$indent$die_rect"
    }
    puts $channel $line
  }
  close $channel
  puts "abstract: $abstract_dir/$design.lef"
}
