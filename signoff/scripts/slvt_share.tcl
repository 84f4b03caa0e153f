# SLVT share per level

set flow_dir flow
source $flow_dir/common/platform.tcl

# Load the settings of a level (Vt flavours, SRAMs, hardened blocks, SLVT limit)
proc load_settings {design} {
  set setup $::flow_dir/$design/setup.tcl
  if {![file isfile $setup]} {
    error "no flow settings for design $design"
  }
  uplevel #0 [list source $setup]
}

# Open a database, or a DEF with the LEFs of its level, in a database of its own
proc open_layout {path} {
  if {![file isfile $path]} {
    error "no such file $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    set channel [open $path]
    set found [regexp -line {^\s*DESIGN\s+(\S+)\s*;} [read $channel] -> design]
    close $channel
    if {!$found} {
      odb::dbDatabase_destroy $db
      error "no DESIGN line in $path"
    }
    load_settings $design
    set lefs [cell_lefs $::vts]
    foreach name $::macros {
      lappend lefs [macro_lef $name]
    }
    foreach {name view} $::hard_block_views {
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

# Count one level's cells by flavour and return its failures
proc measure {path} {
  puts "slvt: reading $path"
  if {[catch {open_layout $path} db]} {
    return [list $db]
  }
  set block [[$db getChip] getBlock]
  set design [$block getName]
  if {[catch {load_settings $design} message]} {
    odb::dbDatabase_destroy $db
    return [list $message]
  }
  set limit [expr {100.0 * $::slvt_share_limit}]
  set failures {}

  # Count standard cells by flavour. Fill, decap and tap cells stay out, but clock buffers and clock gates
  # count.
  set counts {L 0 R 0 SL 0}
  set blocks 0
  set left_out 0
  set clock_drivers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isBlock]} {
      incr blocks
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr left_out
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL" &&
          [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_drivers
      }
    } else {
      lappend failures "$design: [$inst getName] is of $name, not a kit cell"
    }
  }
  odb::dbDatabase_destroy $db

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "slvt: %s: %d standard cells (LVT %d, RVT %d, SLVT %d), %d macros and %d fill, decap and tap cells\
    left out" $design $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $blocks $left_out]
  puts "slvt: $design: clock buffers and clock gates count, $clock_drivers of the cells drive clock nets"
  if {!$cells} {
    lappend failures "$design: no standard cells"
    return $failures
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "slvt: %s: SLVT share %.2f%%, limit %.0f%%" $design $share $limit]
  if {$share > $limit} {
    lappend failures [format "%s: SLVT share %.2f%% above the limit of %.0f%%" $design $share $limit]
  }
  return $failures
}

# Run the self-test. Each case must fail with the text of its "# expect:" line.
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
  set cases [lsort [glob -nocomplain tests/cases/util_slvt_*/*.def]]
  if {![llength $cases]} {
    puts "slvt: FAIL no self-test cases under tests/cases/util_slvt_*"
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
    set matched ""
    foreach failure [measure $path] {
      if {[string first $expected $failure] >= 0} {
        set matched $failure
      }
    }
    if {$matched eq ""} {
      puts "slvt: FAIL self-test $path was not rejected with \"$expected\""
      incr missed
    } else {
      puts "slvt: self-test $path rejected: $matched"
    }
  }
  if {$missed} {
    puts "slvt: self-test FAILED, $missed of [llength $cases] cases"
    exit 1
  }
  puts "slvt: self-test passed, [llength $cases] bad inputs rejected"
  exit 0
}

# Measure every level
set paths {build/vpu_lane/final.odb build/vpu_cluster/final.odb}
if {[info exists ::env(SLVT_DBS)]} {
  set paths $::env(SLVT_DBS)
}
if {![llength $paths]} {
  puts "slvt: FAIL no databases given"
  exit 1
}
set failures {}
foreach path $paths {
  lappend failures {*}[measure $path]
}
foreach failure $failures {
  puts "slvt: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "slvt: passed at [llength $paths] levels"
