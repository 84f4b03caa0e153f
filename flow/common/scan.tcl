# Scan insertion by odb
#
# scan_replace crashes on ASAP7, so plain flops are swapped for their scan twins here. The kit's SDFH has only
# QN, as the DFFHQN that synthesis maps to, so the data pins carry over by name and every chain inverts.

proc scan_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return [$bterm getNet]
}

# Replace every DFFHQN by the SDFH of the same drive and flavour, with SE on the scan enable
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # swapMaster refuses a master with more pins, so replace the instance under the same name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
  return $count
}

# Inferred clock gates come out of synthesis with SE tied low; join them to the scan enable so that shift
# reaches the registers behind them. A gate whose SE the RTL drives (the clock_gate wrapper's test enable)
# keeps it.
proc join_clock_gate_enables {enable_port} {
  set block [ord::get_db_block]
  set enable_net [scan_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable_net getName]} continue
    if {$net ne "NULL" && ![tied_low $net]} continue
    $pin disconnect
    if {$net ne "NULL"} {
      remove_dangling_ties $net
    }
    $pin connect $enable_net
    incr count
  }
  puts "scan: $count clock gates joined to $enable_port"
}

# Synthesis can leave an inferred clock gate whose enable folded to a constant 1. OpenSTA passes no edge
# through such a gate, which leaves its registers unclocked in the flow, so the gate is removed and its
# registers take the clock it was given.
proc remove_open_clock_gates {report} {
  set block [ord::get_db_block]
  set count 0
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm ENA] getNet]
    if {$enable_net eq "NULL"} continue
    set tied 0
    foreach iterm [$enable_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst

    # Record the gate with the flops it clocked
    set flops [lsort -dictionary [lmap iterm [$gated_net getITerms] {
      string map {\\ {}} [[$iterm getInst] getName]
    }]]
    lappend removed "$name: [llength $flops] flops: [join $flops]"
    foreach iterm [$gated_net getITerms] {
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbNet_destroy $gated_net
    remove_dangling_ties $enable_net
    incr count
  }
  set channel [open $report w]
  puts $channel [join $removed \n]
  close $channel
  puts "scan: $count clock gates with a constant enable removed, listed in $report"
}

# Whether a net is driven by a tie-low cell alone
proc tied_low {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Remove a tie cell whose output no longer drives anything
proc remove_dangling_ties {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order a group of flops as a U: up the west half, down the east half, so a chain starts and ends at the south
proc u_order {insts} {
  set located [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  set by_x [lsort -integer -index 1 $located]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $west $east] { lindex $item 0 }]
}

# Stitch the scan flops of one clock into chains by location, from scan_in[first] on. Each chain takes a
# vertical band of the block, so its flops are neighbours.
proc stitch_chains {clock first count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source $inst] ne $clock} continue
    lappend flops $inst
  }
  set total [llength $flops]
  if {!$total} {
    puts "scan: no flops on $clock"
    return
  }
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set order [u_order [lrange $by_x $start $end]]

    # Keep a synchronizer's first stage off the end of a chain
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set bit [expr {$first + $chain}]
    set previous [chain_start_net "scan_in\[$bit\]"]
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "scan_out\[$bit\]" $previous
    puts "scan: chain $bit on $clock, [llength $order] flops"
  }
}

# Gate every scan port with the scan enable: an AND holds each scan output low outside shift, and each scan
# input too before it reaches a chain. The chain ends and starts, lane pins 400 um from the west edge among
# them, then carry no path in functional mode, where scan_en is 0, so they are not held to the functional
# port budget, and the long wires to the ports stay quiet.
proc gate_scan_ports {enable_port} {
  set block [ord::get_db_block]
  set enable_net [scan_net $enable_port]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
    set port_net [$bterm getNet]
    set gate [odb::dbInst_create $block $gate_master scan_${direction}_gate_$bit]

    # Move the chain's own pins to a net of their own, and join it to the port's net through the gate
    if {$direction eq "out"} {
      set chain_net [odb::dbNet_create $block scan_chain_end_$bit]
      set gate_input $chain_net
      set gate_output $port_net
    } else {
      set chain_net [odb::dbNet_create $block scan_chain_start_$bit]
      set gate_input $port_net
      set gate_output $chain_net
    }
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$gate findITerm A] connect $gate_input
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gate_output
    incr count
  }
  puts "scan: $count scan ports gated by $enable_port"
}

# The net that feeds the first flop of a chain: the port's own, or its gate's output
proc chain_start_net {port} {
  set gate [[ord::get_db_block] findInst scan_in_gate_[regsub {^scan_in\[(\d+)\]$} $port {\1}]]
  if {$gate ne "NULL"} {
    return [[$gate findITerm Y] getNet]
  }
  return [scan_net $port]
}

# Drive a scan output from the last flop of its chain, in place of its tie. A gated output takes the chain
# on its gate's input.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set end_pin $bterm
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
      set end_pin [[$iterm getInst] findITerm A]
    }
  }
  set old_net [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $net

  # Leave a tie that still drives other loads, such as the constant outputs' port buffers
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        remove_dangling_ties $old_net
        return
      }
    }
  }
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        set input_net ""
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set input_net [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$input_net ne "" && $input_net ne "NULL"} {
          remove_dangling_ties $input_net
        }
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
}
