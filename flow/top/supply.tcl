# Supply shapes of the top-level grid

proc draw {net_name layer_name x1 y1 x2 y2} {
  global drawn
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    set wire [odb::dbSWire_create $net ROUTED]
  } else {
    set wire [lindex $wires 0]
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbSBox_create $wire $layer [um_dbu $x1] [um_dbu $y1] [um_dbu $x2] [um_dbu $y2] STRIPE
  lappend drawn [list $net_name $layer_name $x1 $y1 $x2 $y2]
}

# TM2.bR: lines wider than 5 um that run side by side over 50 um keep 5 um apart
proc tm2_spacing {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
  set width_a [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
  set width_b [expr {min($bx2 - $bx1, $by2 - $by1)}]
  if {$width_a > $::tm2_wide_space && $width_b > $::tm2_wide_space \
      && max($run_x, $run_y) > 50.0} {
    return $::tm2_wide_space
  }
  return $::tm2_space
}

proc gap_between {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

# TopMetal2 shapes of other nets that a box would come too close to
proc tm2_conflicts {net_name box {extra {}}} {
  global drawn
  set found {}
  foreach shape [concat $drawn $extra] {
    lassign $shape other layer
    if {$layer != "TopMetal2" || $other == $net_name} {
      continue
    }
    set rect [lrange $shape 2 5]
    if {[gap_between $box $rect] < [tm2_spacing $box $rect] - 1e-6} {
      lappend found $rect
    }
  }
  return $found
}

# Narrow a vertical box so that it clears the TopMetal2 shapes of other nets
proc fit_vertical {net_name box {extra {}}} {
  lassign $box x1 y1 x2 y2
  foreach rect [tm2_conflicts $net_name $box $extra] {
    lassign $rect rx1 ry1 rx2 ry2
    set space [tm2_spacing $box $rect]
    if {($rx1 + $rx2) / 2.0 < ($x1 + $x2) / 2.0} {
      set x1 [expr {max($x1, $rx2 + $space)}]
    } else {
      set x2 [expr {min($x2, $rx1 - $space)}]
    }
  }
  set x1 [snap_up $x1 0.01]
  set x2 [expr {floor($x2 / 0.01 + 1e-9) * 0.01}]
  if {$x2 - $x1 < 2.0} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# TopVia2 array in the overlap of two boxes, enclosure 0.5 on both metals.
# Cuts sit on one lattice over the whole die, so arrays that overlap put
# their cuts on the same spots and never come too close to each other.
proc topvia2_array {net_name box} {
  global topvia2_vias
  lassign $box x1 y1 x2 y2
  set cut 0.90
  set space 1.06
  set enclosure 0.50
  set pitch [expr {$cut + $space}]
  set first_x [expr {ceil(($x1 + $enclosure) / $pitch - 1e-9) * $pitch}]
  set first_y [expr {ceil(($y1 + $enclosure) / $pitch - 1e-9) * $pitch}]
  set columns [expr {int(floor(($x2 - $enclosure - $cut - $first_x) / $pitch + 1e-9)) + 1}]
  set rows [expr {int(floor(($y2 - $enclosure - $cut - $first_y) / $pitch + 1e-9)) + 1}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set key ${columns}x${rows}
  if {![info exists topvia2_vias($key)]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set via [odb::dbVia_create $block topvia2_$key]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize [um_dbu $cut]
    $params setYCutSize [um_dbu $cut]
    $params setXCutSpacing [um_dbu $space]
    $params setYCutSpacing [um_dbu $space]
    foreach side {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $side [um_dbu $enclosure]
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
    set topvia2_vias($key) $via
  }
  set net [[ord::get_db_block] findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set x [expr {$first_x + ($columns * $pitch - $space) / 2}]
  set y [expr {$first_y + ($rows * $pitch - $space) / 2}]
  odb::dbSBox_create $wire $topvia2_vias($key) [um_dbu $x] [um_dbu $y] STRIPE
  return [expr {$columns * $rows}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

proc add_tap {net_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
    [um_dbu $x1] [um_dbu $y1] [um_dbu $x2] [um_dbu $y2]
  $pin setPlacementStatus FIRM
  draw $net_name TopMetal2 $x1 $y1 $x2 $y2
}
