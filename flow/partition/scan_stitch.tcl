# Scan chain stitching by location

set block [ord::get_db_block]
set scan_twins [dict values $scan_masters]
set band_height 20.0

# Name the net on a port, making one where the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Name the net on an output pin, making one where the pin has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set index 0
    while {[$block findNet "scan_link_$index"] ne "NULL"} {
      incr index
    }
    set net [odb::dbNet_create $block "scan_link_$index"]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin back through buffers and gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Take a flop fed by a port, a tie cell or another clock for a first synchronizer stage
proc is_first_sync_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  set clock_pin [$source findITerm CLK]
  if {$clock_pin ne "NULL" && [$source findITerm D] ne "NULL"} {
    return [expr {[clock_source $clock_pin] ne $clock}]
  }
  return 0
}

# Order flops along bands from south to north, alternating direction
proc band_order {block flops band_height} {
  set band_dbu [expr {$band_height * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_dbu)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Free an output port from its tie cell
proc release_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1 \
      && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
}

# Stitch the flops of each clock into its chains
proc stitch_scan_chains {block chains scan_twins band_height} {
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_twins [[$inst getMaster] getName]] < 0} {
      continue
    }
    dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
  }

  foreach clock [dict keys $by_clock] {
    set clock_chains {}
    foreach chain $chains {
      if {[dict get $chain clock] eq $clock} {
        lappend clock_chains $chain
      }
    }
    if {[llength $clock_chains] == 0} {
      error "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
    }

    set ordered [band_order $block [dict get $by_clock $clock] $band_height]
    set count [llength $clock_chains]
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $clock_chains $index]
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # Keep a first synchronizer stage off the chain's end
      set end [expr {[llength $members] - 1}]
      for {set back $end} {$back >= 0} {incr back -1} {
        if {![is_first_sync_stage [lindex $members $back] $clock]} {
          break
        }
      }
      if {$back < 0} {
        error "chain [dict get $chain out] holds first synchronizer stages only"
      }
      if {$back != $end} {
        set keep [lindex $members $back]
        set members [lreplace $members $back $back]
        lappend members $keep
      }

      set previous [port_net $block [dict get $chain in]]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst Q]
      }
      release_port $block [dict get $chain out]
      [$block findBTerm [dict get $chain out]] connect $previous
      puts [format "scan chain %s to %s: %d flops on %s" \
        [dict get $chain in] [dict get $chain out] [llength $members] $clock]
    }
  }
}

# Follow a scan path through repair buffers and inverter pairs to the next
# scan inputs and output ports, counting inversions on the way
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output $inverted]
      }
    } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output [expr {!$inverted}]]
      }
    }
  }
  return $loads
}

# Walk each chain from its input to its output
proc trace_scan_chains {block chains} {
  foreach chain $chains {
    set net [port_net $block [dict get $chain in]]
    set length 0
    while {1} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      if {[llength $flops] > 1} {
        error "chain [dict get $chain in] forks after $length flops"
      }
      if {[llength $flops] == 0} {
        break
      }
      set inst [lindex $flops 0 1]
      if {[lindex $flops 0 2]} {
        error "chain [dict get $chain in] inverts before [$inst getName]"
      }
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    set ends [lsearch -all -inline -exact -index 1 $loads [dict get $chain out]]
    if {[llength $ends] != 1 || [lindex $ends 0 2]} {
      error "chain [dict get $chain in] does not reach [dict get $chain out] after $length flops"
    }
    puts "scan chain [dict get $chain in]: $length flops to [dict get $chain out]"
  }
}

# Four chains on the core clock
set chains {}
for {set index 0} {$index < 4} {incr index} {
  lappend chains [dict create clock clk in "scan_in\[$index\]" out "scan_out\[$index\]"]
}
stitch_scan_chains $block $chains $scan_twins $band_height
