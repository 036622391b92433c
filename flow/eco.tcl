# Procedures of the ECO stage

# Note each cell's master and place and each net's pins before a repair
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells added or resized since the snapshot
proc eco_changed_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the added and resized cells while every other cell is locked
proc eco_place_changed_cells {snapshot} {
  set changed [eco_changed_cells $snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $changed]
}

# Remove the wires of new nets, of nets whose pins changed and of nets on
# cells that moved or changed size, so that the router lays them again
proc eco_destroy_changed_wires {snapshot} {
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $touched] $destroyed]
}

# Sum the setup and hold endpoints below 0 ns over the modes
proc violation_total {counts} {
  set total 0
  foreach {mode setup hold} $counts {
    incr total [expr {$setup + $hold}]
  }
  return $total
}

# Count the endpoints below a slack in the loaded mode
proc violating_endpoints {delay {slack 0.0}} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack]]
}

# Trial uncertainty, to show the repair on a layout that meets timing
proc apply_trial_uncertainty {} {
  foreach {kind variable} {setup FLOW_ECO_SETUP_UNCERTAINTY hold FLOW_ECO_HOLD_UNCERTAINTY} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set_clock_uncertainty -$kind $::env($variable) [all_clocks]
      puts "eco: trial $kind uncertainty $::env($variable) ns on every clock"
    }
  }
}
