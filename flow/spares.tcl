# Spare cells

# Kinds of one cluster, west to east. Each tie-low cell drives the inputs of
# the gates that follow it, at most 8 pins, the kit's fanout limit.
set spare_cluster {
  tielo sg13g2_tielo
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  tielo sg13g2_tielo
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  tielo sg13g2_tielo
  a21oi sg13g2_a21oi_1
  sdfrbp sg13g2_sdfrbp_1
  tiehi sg13g2_tiehi
}

# Clusters of each region, a region being the core or a strip beside the
# partition row, and whether they hold a flop. The top's south strip holds
# only the sample port buffers, and a flop there would draw the core clock
# tree 1.5 mm south of every register.
set spare_regions {
  l0tp_partition {core 12 1}
  l0tp {north 12 1 south 4 0}
}

# Clearances in um, and a lattice of sites on every second row, or on every
# row of the top's two south rows, whose upper row is within the margin of
# the partitions
set spare_margin 5.0
set spare_channel 60.0
set spare_lattice_rows {core 2 north 2 south 1}
set spare_lattice_step 19.2

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Region boxes in database units
proc spare_region_box {region} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {$region eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  set low [$die yMax]
  set high [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set low [expr {min($low, [[$inst getBBox] yMin])}]
      set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
  }
  if {$region eq "north"} {
    return [list [$die xMin] $high [$die xMax] [$die yMax]]
  }
  return [list [$die xMin] [$die yMin] [$die xMax] $low]
}

# Boxes that a cluster keeps its margin from: macros and placement blockages
set spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_obstacles $spare_macros
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep the margin, and stay out of the channels between facing macros,
# whose rows hold the SRAM pin logic and whose routes are the most crowded
proc spare_clear {x1 y1 x2 y2} {
  set margin [expr {round($::spare_margin * $::dbu)}]
  foreach box $::spare_obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $margin && $x2 > $bx1 - $margin && $y1 < $by2 + $margin && $y2 > $by1 - $margin} {
      return 0
    }
  }
  set reach [expr {round($::spare_channel * $::dbu)}]
  set below 0
  set above 0
  foreach box $::spare_macros {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx2 || $x2 <= $bx1} {
      continue
    }
    if {$by2 <= $y1 && $y1 - $by2 < $reach} {
      set below 1
    }
    if {$by1 >= $y2 && $by1 - $y2 < $reach} {
      set above 1
    }
  }
  return [expr {!($below && $above)}]
}

# Sites where a whole cluster fits in one row, clear of macros and
# blockages, on a lattice over the region: {centre_x centre_y x y orient}
proc spare_sites {region_box lattice_rows} {
  lassign $region_box rx1 ry1 rx2 ry2
  set step [expr {round($::spare_lattice_step * $::dbu)}]
  set sites {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ry1 || [$box yMax] > $ry2 || ([$box yMin] / [$box dy]) % $lattice_rows} {
      continue
    }
    set pitch [$row getSpacing]
    set origin [$box xMin]
    for {set x $origin} {$x + $::spare_width <= [$box xMax]} {incr x $step} {
      set x [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
      set x2 [expr {$x + $::spare_width}]
      if {$x < $rx1 || $x2 > $rx2 || ![spare_clear $x [$box yMin] $x2 [$box yMax]]} {
        continue
      }
      lappend sites [list [expr {($x + $x2) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $x [$box yMin] [$row getOrient]]
    }
  }
  return $sites
}

proc nearest_centre {site centres} {
  lassign $site x y
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Spread the clusters evenly over the sites: farthest-point seeds, then
# each centre moved to the mean of the sites nearest to it
proc spread_clusters {sites count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach site $sites {
    set sum_x [expr {$sum_x + [lindex $site 0]}]
    set sum_y [expr {$sum_y + [lindex $site 1]}]
  }
  set middle [list [expr {$sum_x / [llength $sites]}] [expr {$sum_y / [llength $sites]}]]
  set centres [list [lrange [lindex $sites [lindex [nearest_centre $middle $sites] 0]] 0 1]]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach site $sites {
      set distance [lindex [nearest_centre $site $centres] 1]
      if {$distance > $far_distance} {
        set far $site
        set far_distance $distance
      }
    }
    lappend centres [lrange $far 0 1]
  }

  for {set pass 0} {$pass < 30} {incr pass} {
    set totals [lrepeat $count {0.0 0.0 0}]
    foreach site $sites {
      set index [lindex [nearest_centre $site $centres] 0]
      lassign [lindex $totals $index] tx ty tn
      lset totals $index [list [expr {$tx + [lindex $site 0]}] [expr {$ty + [lindex $site 1]}] [incr tn]]
    }
    set moved {}
    foreach centre $centres total $totals {
      lassign $total tx ty tn
      if {$tn == 0} {
        lappend moved $centre
      } else {
        lappend moved [list [expr {$tx / $tn}] [expr {$ty / $tn}]]
      }
    }
    set centres $moved
  }

  # Take the free site nearest each centre
  set chosen {}
  foreach centre $centres {
    set best ""
    set best_distance -1
    foreach site $sites {
      lassign $site sx sy x y
      set taken 0
      foreach other $chosen {
        lassign $other ox oy other_x other_y
        if {$y == $other_y && abs($x - $other_x) < $::spare_width} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      set distance [lindex [nearest_centre $centre [list $site]] 1]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $site
        set best_distance $distance
      }
    }
    lappend chosen $best
  }
  return [lsort -integer -index 3 [lsort -integer -index 2 $chosen]]
}

# Clock net of the level
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: no net on the clk port"
}

# Scan enable, which the chains' flops share
set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "spares: no net on the scan_enable port"
}

# Build and place each cluster
set spare_count [dict create]
set spare_cells {}
set cluster 0
foreach {region count flops} [dict get $spare_regions $level] {
  set kinds {}
  foreach {kind master} $spare_cluster {
    if {$flops || $kind ni {sdfrbp tiehi}} {
      lappend kinds $kind $master
    }
  }
  set spare_width 0
  foreach {kind master} $kinds {
    incr spare_width [[$db findMaster $master] getWidth]
  }
  set sites [spare_sites [spare_region_box $region] [dict get $spare_lattice_rows $region]]
  if {[llength $sites] < $count} {
    error "spares: $region has room for [llength $sites] clusters, $count wanted"
  }
  foreach site [spread_clusters $sites $count] {
    lassign $site centre_x centre_y x y orient
    set tie_low ""
    foreach {kind master} $kinds {
      set number [expr {[dict exists $spare_count $kind] ? [dict get $spare_count $kind] : 0}]
      dict set spare_count $kind [expr {$number + 1}]
      set name spare_${kind}_$number
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      lappend spare_cells [list $name $master $region $cluster $inst]

      switch $kind {
        tielo {
          set tie_low [odb::dbNet_create $block ${name}_net]
          [$inst findITerm L_LO] connect $tie_low
          $inst setDoNotTouch 1
        }
        tiehi {
          set tie_high [odb::dbNet_create $block ${name}_net]
          [$inst findITerm L_HI] connect $tie_high
          [$previous_flop findITerm RESET_B] connect $tie_high
          $inst setDoNotTouch 1
        }
        sdfrbp {
          # The flop stays free, since the tree builder cannot take a held
          # sink. It is a scan flop, so the chains take it like any other
          # and an ECO that uses it stays on scan.
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SCE] connect $scan_enable_net
          set previous_flop $inst
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_low
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    incr cluster
  }
}
global_connect

# Check that no tie net is over its fanout
foreach net [$block getNets] {
  if {[string match spare_tie* [$net getName]] && [llength [$net getITerms]] > 9} {
    error "spares: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
}

# Write the list for ECO scripts
set spare_area 0.0
set listing [open $build_dir/spares.txt w]
puts $listing [format "%-16s %-16s %-6s %7s %10s %10s %s" name master region cluster x_um y_um orient]
foreach entry $spare_cells {
  lassign $entry name master region number inst
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set spare_area [expr {$spare_area + double($width) * $height / ($dbu * $dbu)}]
  puts $listing [format "%-16s %-16s %-6s %7d %10.2f %10.2f %s" $name $master $region $number \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $listing
puts [format "spares: %d cells in %d clusters, %.1f um2, listed in %s" \
  [llength $spare_cells] $cluster $spare_area $build_dir/spares.txt]
