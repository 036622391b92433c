# Procedures shared by the top-level layout scripts

proc dbu_um {value} {
  return [ord::dbu_to_microns $value]
}

proc um_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
  }
  return $area
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um_dbu $x] [um_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "placed %s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc routing_obstruction {layer_name x1 y1 x2 y2} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer \
    [um_dbu $x1] [um_dbu $y1] [um_dbu $x2] [um_dbu $y2]
}

# Remove the parts of the rows inside a box, keeping the pieces on either side
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box_left [um_dbu $x1]
  set box_right [um_dbu $x2]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $box_left || [$bbox xMin] >= $box_right \
        || [$bbox yMax] <= [um_dbu $y1] || [$bbox yMin] >= [um_dbu $y2]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_left [$bbox xMin]
    set row_right [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_left - $row_left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$row_left + (($box_right - $row_left + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_right - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Partition output pins, as the abstract gives their direction
proc partition_outputs {} {
  set outputs {}
  foreach partition [instances_of $::partition_master] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && ![$net isSpecial]} {
        lappend outputs $iterm
      }
    }
  }
  return $outputs
}

# Pins that a partition output drives, antenna diodes aside
proc output_loads {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {$inst != [$iterm getInst] && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend loads $load
    }
  }
  return $loads
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check that each partition output still drives its clamp alone, with the
# clamp held where placement put it
proc check_clamps {stage} {
  set faults {}
  set farthest 0.0
  set outputs [partition_outputs]
  foreach iterm $outputs {
    set loads [output_loads $iterm]
    if {[llength $loads] != 1} {
      lappend faults "[pin_label $iterm] drives [llength $loads] cells"
      continue
    }
    set clamp [[lindex $loads 0] getInst]
    if {[$clamp getPlacementStatus] ne "FIRM" || ![[$iterm getNet] isDoNotTouch]} {
      lappend faults "[pin_label $iterm] reaches [$clamp getName] ([[$clamp getMaster] getName]), which is not held"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$clamp getBBox]
    set distance [dbu_um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "%s clamps: %d partition outputs, %d faults, each clamp within %.2f um of its pin" \
    $stage [llength $outputs] [llength $faults] $farthest]
  if {[llength $faults] > 0} {
    error "$stage clamps: [join [lrange $faults 0 4] {; }]"
  }
}
