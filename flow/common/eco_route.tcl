# Routing of an ECO on a routed database

# Note each cell's master, to find later what an ECO added or resized
proc note_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added or resized since the masters were noted
proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize only the changed cells, drop the wires of every net on them, since their pins moved, and end the
# incremental global route that the caller started. Returns the number of nets whose wires were dropped.
proc reroute_changed_cells {changed congestion_report} {
  # Free a resized cell that the tree stage had fixed in place, so that the placer can move it off its neighbours
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set dropped 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  return $dropped
}
