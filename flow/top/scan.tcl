# Scan flop swap and chain stitching

proc scan_twin_map {twins} {
  set map {}
  foreach {plain scan} $twins {
    set master [[ord::get_db] findMaster $scan]
    if {$master == "NULL"} {
      error "scan twin $scan of $plain is not in the cell library"
    }
    dict set map $plain $master
  }
  return $map
}

proc scan_swap_growth {twins} {
  set map [scan_twin_map $twins]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [$inst getMaster]
    if {[dict exists $map [$plain getName]]} {
      set scan [dict get $map [$plain getName]]
      set growth [expr {$growth + [dbu_um [$scan getWidth]] * [dbu_um [$scan getHeight]] \
        - [dbu_um [$plain getWidth]] * [dbu_um [$plain getHeight]]}]
    }
  }
  return $growth
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin. The scan data pin stays open
# until the chains are stitched after a first placement.
proc swap_scan_flops {twins} {
  set block [ord::get_db_block]
  set map [scan_twin_map $twins]
  set enable [port_net scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $map $plain]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $map $plain] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops"
}

# Follow a pin's net back through buffers, inverters and clock gates to
# the port or cell that drives it. Returns {port NAME}, {cell INST} or {}.
proc trace_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    set clock_input "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
        if {[[$pin getMTerm] getName] == "CLK"} {
          set clock_input $pin
        }
      }
    }
    set gate [$inst findITerm GCLK]
    if {$gate != "NULL" && $clock_input != "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1 && ![is_register $inst]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL"}]
}

proc clock_of {inst} {
  set source [trace_driver [$inst findITerm CLK]]
  if {[lindex $source 0] == "port"} {
    return [lindex $source 1]
  }
  return ""
}

# A first stage takes its data from a port, a tie cell or a register of
# another clock, so it may go metastable and must not end a chain. The
# synchronizers name theirs first_stage, which is taken as well.
proc is_first_stage {inst clock} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set source [trace_driver [$inst findITerm D]]
  switch [lindex $source 0] {
    port {
      return 1
    }
    cell {
      set driver [lindex $source 1]
      if {[string match *tie* [[$driver getMaster] getName]]} {
        return 1
      }
      if {[is_register $driver] && [clock_of $driver] != $clock} {
        return 1
      }
    }
  }
  return 0
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a loop that leaves the east edge along the lower half of
# its band and comes back along the upper half.
proc loop_order {flops} {
  set by_height {}
  foreach inst $flops {
    lappend by_height [list $inst {*}[location_of $inst]]
  }
  set by_height [lsort -integer -index 2 $by_height]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set back [lsort -integer -index 1 [lrange $by_height $half end]]
  set order {}
  foreach entry [concat $outward $back] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc split_bands {flops count} {
  set by_height {}
  foreach inst $flops {
    lappend by_height [list $inst [lindex [location_of $inst] 1]]
  }
  set by_height [lsort -integer -index 1 $by_height]
  set bands {}
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $by_height $first $last] {
      lappend members [lindex $entry 0]
    }
    lappend bands $members
  }
  return $bands
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain end through an AND gate with the
# buffered scan_mode, in place of the tie cell that holds it low in the
# netlist. Outside scan mode the port stays at 0, as the netlist has it,
# and no flop of the top, such as a readout SRAM's pin flop that is unknown
# until written, reaches it. The gate takes scan_mode from the gate that
# the partition chains pass.
proc scan_mode_net {} {
  set gate [[ord::get_db_block] findInst {u_scan_out_gate.g_bit[0].u_and}]
  if {$gate == "NULL"} {
    error "no partition scan output gate to take scan_mode from"
  }
  set net [[$gate findITerm B] getNet]
  if {$net == "NULL"} {
    error "the partition scan output gate has no scan_mode net"
  }
  return $net
}

proc drive_scan_out {port last gate_master} {
  set block [ord::get_db_block]
  set port_net [port_net "scan_out\[$port\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach pin [$driver getITerms] {
        if {[$pin getNet] != "NULL" && ![$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [string match *tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] scan_out_gate$port]
  [$gate findITerm A] connect [output_net $last Q]
  [$gate findITerm B] connect [scan_mode_net]
  [$gate findITerm X] connect $port_net
  set box [$last getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}

proc stitch_chain {flops port gate_master} {
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  drive_scan_out $port [lindex $flops end] $gate_master
}

# Chains by clock, given as pairs of clock port and chain count, numbered
# from the first port index in that order.
proc stitch_scan_chains {clocks first_port gate_master} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL"} {
      continue
    }
    dict lappend by_clock [clock_of $inst] $inst
  }
  set port $first_port
  foreach {clock count} $clocks {
    if {![dict exists $by_clock $clock]} {
      error "no scan flop on clock $clock"
    }
    foreach band [split_bands [dict get $by_clock $clock] $count] {
      set chain [loop_order $band]
      set chain [end_on_settled_flop $chain $clock]
      stitch_chain $chain $port $gate_master
      puts "scan: chain $port on $clock, [llength $chain] flops"
      incr port
    }
    dict unset by_clock $clock
  }
  dict for {clock flops} $by_clock {
    error "[llength $flops] scan flops on clock '$clock' belong to no chain"
  }
}

proc end_on_settled_flop {chain clock} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_first_stage $inst $clock]} {
      set last [expr {[llength $chain] - 1}]
      set moved [lreplace $chain $index $index]
      return [linsert $moved $last $inst]
    }
  }
  error "every flop of a chain on $clock is a first stage"
}
