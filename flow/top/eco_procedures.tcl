# Procedures of the metal-only ECOs of the top

# Net of a pin, by cell and pin name
proc pin_net {cell pin} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $cell"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $cell/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Nets of a buffer tree below a net, the net included
proc tree_nets {net} {
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] 1
        lappend nets $output
      }
    }
  }
  return $nets
}

# Root of a buffer tree above a net
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup or hold slack through the loads of a net
proc net_slack {net {kind max}} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack of the port's path
proc port_slack {port kind} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $kind] 0]
  return [get_property $path slack]
}

# Slack of each tapped net and of the port before the change, for the record
set tapped [dict create]
proc note_tap {net} {
  if {![dict exists $::tapped [$net getName]]} {
    dict set ::tapped [$net getName] [list [net_slack $net max] [net_slack $net min]]
  }
  return $net
}

# The net among a list that has a pin nearest to a cell. A new load slows
# every path through the net, so nets at the kit's fanout limit and nets
# with less than a nanosecond of setup slack are left out: a tap on the
# root of partition 1's clamp enable took 0.03 ns from the paths through
# the clamps to the readout merge, which have 0.12 ns.
set tap_slack 1.0
proc nearest_net {nets cell} {
  lassign [pin_centre [lindex [[[ord::get_db_block] findInst $cell] getITerms] 0]] x y
  set best NULL
  set best_distance -1
  foreach net $nets {
    if {[sink_count $net] >= 8 || [net_slack $net] < $::tap_slack} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net with room for another load near $cell"
  }
  return [note_tap $best]
}

# Clamp enable of a partition: the nets that drive the enable pins of its
# clamp gates, and the buffer trees above them
proc clamp_enable_nets {partition} {
  set roots [dict create]
  set pattern [format {^g_clamp\\?\[%d\\?\]\.u_clamp\.} $partition]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set root [tree_root [[$inst findITerm B] getNet]]
      dict set roots [$root getName] $root
    }
  }
  if {[dict size $roots] == 0} {
    error "eco: no clamp gates of partition $partition"
  }
  set nets {}
  dict for {name root} $roots {
    lappend nets {*}[tree_nets $root]
  }
  return $nets
}

# The register that the sectors' valid was, whose reset is the core reset
set running_register {u_sectors.primitive_valid$_DFFE_PP0P_}

# Connect a spare pin to a net, leaving its tie net or, for a cell that an
# earlier ECO joined, the net that it names
proc connect_pin {cell pin net {leaving ""}} {
  set inst [[ord::get_db_block] findInst $cell]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match spare_tie* [$old getName]] && [$old getName] ne $leaving} {
      error "eco: $cell/$pin is on [$old getName], not on a tie net"
    }
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $cell/$pin on [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# Put a spare flop on the core reset, by the nearest net of its tree
proc reset_flop {cell} {
  if {![info exists ::reset_nets]} {
    set ::reset_nets [tree_nets [tree_root [pin_net $::running_register RESET_B]]]
  }
  connect_pin $cell RESET_B [nearest_net $::reset_nets $cell]
}

# Read the routed and filled start, and note its cells, nets and wires for
# the counts at the end
proc eco_start {start_dir} {
  global build_dir block start_snapshot start_cells
  set build_dir $start_dir
  read_corner_stage final
  set build_dir $::env(FLOW_ECO_DIR)
  file mkdir $build_dir
  set_level_routing_layers
  set block [ord::get_db_block]
  set start_snapshot [eco_snapshot]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# Time the start, for the slack of the nets to tap
proc eco_time_start {} {
  global port_before
  extract_corners
  set port_before [list [port_slack primitive_valid max] [port_slack primitive_valid min]]
}

proc slack_text {slack} {
  return [expr {$slack >= 1e9 ? "untimed" : [format "%.3f ns" $slack]}]
}

# Route the changed nets, write the layout and time it
proc eco_finish {} {
  global build_dir block start_snapshot start_cells tapped port_before started

  # Route the changed nets again, around every other wire. An antenna
  # violation is mended by a metal bridge to a higher layer, since a diode
  # would be a new cell.
  lassign [eco_destroy_changed_wires $start_snapshot] touched destroyed
  puts "eco: $touched nets changed, $destroyed routed nets unrouted"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -bridge_antennas -verbose 1
  set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
  puts "eco: round 1, [detailed_route_num_drvs] router violations, $antennas antenna violations"
  global_connect

  # Cells against the start
  set added 0
  set moved 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] master x y orient status
    if {$master ne [[$inst getMaster] getName]} {
      incr changed
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
  puts "eco: cells added $added, removed $removed, resized $changed, moved $moved"

  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build_dir/final.v

  # Time the result
  extract_corners
  report_corner_timing final
  report_checks -path_delay max -through [get_pins spare_sdfrbp_*/D] -group_path_count 20 \
    -format full_clock_expanded > $build_dir/eco_paths.rpt
  report_checks -path_delay min -through [get_pins spare_sdfrbp_*/D] -group_path_count 20 \
    -format full_clock_expanded >> $build_dir/eco_paths.rpt
  report_checks -path_delay max -to [get_ports primitive_valid] -format full_clock_expanded >> $build_dir/eco_paths.rpt
  report_checks -path_delay min -to [get_ports primitive_valid] -format full_clock_expanded >> $build_dir/eco_paths.rpt

  # Slack through the tapped nets and at the port, before and after
  dict for {name before} $tapped {
    set net [$block findNet $name]
    puts "eco: tap $name, setup [slack_text [lindex $before 0]] to [slack_text [net_slack $net max]],\
      hold [slack_text [lindex $before 1]] to [slack_text [net_slack $net min]]"
  }
  puts [format "eco: port primitive_valid, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    [lindex $port_before 0] [port_slack primitive_valid max] [lindex $port_before 1] [port_slack primitive_valid min]]

  # Slew, capacitance and fanout of every net, the ECO's among them
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.rpt
  set file [open $build_dir/eco_electrical.rpt]
  set violators [regexp -all -line {VIOLATED} [read $file]]
  close $file
  puts "eco: $violators slew, capacitance or fanout violations"
  puts "eco: [expr {[clock seconds] - $started}] s"
}
