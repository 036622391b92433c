# Top-level power grid

set die_box [$block getDieArea]
set die_top [dbu_um [$die_box yMax]]
set die_right [dbu_um [$die_box xMax]]

# supply nets
foreach {name type} {VDD_AON POWER VDD_CH POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# cells and SRAMs on the always-on supply, partitions on the switched one
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_AON -pin_pattern {^VDD(ARRAY)?!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
foreach partition $partitions {
  foreach mterm [[$partition getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER {
        add_global_connection -net VDD_CH -inst_pattern "^[$partition getName]\$" \
          -pin_pattern "^[$mterm getName]\$" -power
      }
      GROUND {
        add_global_connection -net VSS -inst_pattern "^[$partition getName]\$" \
          -pin_pattern "^[$mterm getName]\$" -ground
      }
    }
  }
}
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_CH

# shapes drawn here, kept as {net layer x1 y1 x2 y2} for the spacing checks and vias
set drawn {}

# partition supply pins on TopMetal1, in the top's coordinates
set partition_pins {}
foreach partition $partitions {
  lassign [$partition getLocation] origin_x origin_y
  foreach mterm [[$partition getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER {set net VDD_CH}
      GROUND {set net VSS}
      default {continue}
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] != "TopMetal1"} {
          continue
        }
        lappend partition_pins [list $net \
          [dbu_um [expr {$origin_x + [$box xMin]}]] [dbu_um [expr {$origin_y + [$box yMin]}]] \
          [dbu_um [expr {$origin_x + [$box xMax]}]] [dbu_um [expr {$origin_y + [$box yMax]}]]]
      }
    }
  }
}

# drop the pin boxes that lie inside another box of the same net
set unique {}
foreach pin $partition_pins {
  lassign $pin net x1 y1 x2 y2
  set inside 0
  foreach other $partition_pins {
    lassign $other other_net ox1 oy1 ox2 oy2
    if {$other != $pin && $other_net == $net && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
      set inside 1
      break
    }
  }
  if {!$inside && [lsearch -exact $unique $pin] < 0} {
    lappend unique $pin
  }
}
set partition_pins [lsort -real -index 1 $unique]
puts "grid: [llength $partition_pins] partition supply pins on TopMetal1"

# heights of the spines and trunks
lassign $south_spine spine_low spine_high
set trunk_low [expr {$spine_high + $tm2_space}]
set vss_spine_low [expr {$row_top + $tm2_space}]
set vss_band_high [expr {$vss_spine_low + $vss_spine_width}]
set vss_spine_high [expr {$vss_spine_low + $vss_spine_bands * $vss_spine_width \
  + ($vss_spine_bands - 1) * $tm2_wide_space}]
set north_tap_low [expr {$die_top - $north_tap_height}]
set aon_spine_high [expr {$north_tap_low - $tm2_wide_space}]
set aon_spine_low [expr {$aon_spine_high - $aon_spine_width}]

# Trunks centred on the partition pins and widened, then narrowed where
# neighbours of the other net come closer than TM2.bR allows. Every trunk
# starts above the VDD_CH spine and is joined to it through TopMetal1, so
# that spine and trunks stay separate shapes, each of one direction.
set trunks {}
foreach pin $partition_pins {
  lassign $pin net x1 y1 x2 y2
  set centre [expr {($x1 + $x2) / 2}]
  set half [expr {max($trunk_width, $x2 - $x1) / 2}]
  set x1 [expr {$centre - $half}]
  set x2 [expr {$centre + $half}]
  if {$net == "VDD_CH"} {
    lappend trunks [list $net $x1 $trunk_low $x2 $y2]
  } else {
    lappend trunks [list $net $x1 $trunk_low $x2 $vss_band_high]
  }
}
for {set index 1} {$index < [llength $trunks]} {incr index} {
  lassign [lindex $trunks [expr {$index - 1}]] left_net lx1 ly1 lx2 ly2
  lassign [lindex $trunks $index] right_net rx1 ry1 rx2 ry2
  if {$left_net == $right_net} {
    continue
  }
  set shortfall [expr {[tm2_spacing [list $lx1 $ly1 $lx2 $ly2] [list $rx1 $ry1 $rx2 $ry2]] - ($rx1 - $lx2)}]
  if {$shortfall > 0} {
    lset trunks [expr {$index - 1}] 3 [expr {floor(($lx2 - $shortfall / 2) / 0.005) * 0.005}]
    lset trunks $index 1 [expr {ceil(($rx1 + $shortfall / 2) / 0.005) * 0.005}]
  }
}
foreach trunk $trunks {
  lassign $trunk net x1 y1 x2 y2
  if {$x2 - $x1 < 2.0} {
    error "no room for a TopMetal2 trunk over the $net pin at x = $x1"
  }
}

# TopMetal1 bridges under the VDD_CH spine: one from the spine to each
# VDD_CH pin, and a plate from each south VSS tap to the VSS pin nearest it.
# The plate stays under 30 um tall, so that it needs no slit.
set pin_centres {}
foreach pin $partition_pins {
  lassign $pin net x1 y1 x2 y2
  lappend pin_centres [list $net [expr {($x1 + $x2) / 2}]]
}
set south_vss {}
for {set tap 0} {$tap < $vss_south_taps} {incr tap} {
  set target [expr {$die_right * (2 * $tap + 1) / (2.0 * $vss_south_taps)}]
  set best {}
  foreach pin $pin_centres {
    lassign $pin net centre
    if {$net == "VSS" && ($best == {} || abs($centre - $target) < abs($best - $target))} {
      set best $centre
    }
  }
  lappend south_vss $best
  draw VSS TopMetal1 [expr {$best - $tap_width / 2}] 0 [expr {$best + $tap_width / 2}] $south_plate_height
  draw VSS TopMetal1 [expr {$best - $bridge_width / 2}] $south_plate_height \
    [expr {$best + $bridge_width / 2}] $south_strip
}
set bridges 0
foreach pin $pin_centres {
  lassign $pin net centre
  if {$net == "VDD_CH"} {
    draw VDD_CH TopMetal1 [expr {$centre - $bridge_width / 2}] $spine_low \
      [expr {$centre + $bridge_width / 2}] $south_strip
    incr bridges
  }
}

# VSS taps on the north edge sit on a VSS strap of the strips' TopMetal1 and bridge the VDD_AON spine
set partition_pitch [expr {$partition_width + $partition_channel}]
set strap_pitch [expr {$partition_pitch / round($partition_pitch / $topmetal1_pitch)}]
set aon_offset [expr {$edge_margin / 2}]
set vss_offset [expr {$aon_offset + $strap_pitch / 2}]
set north_taps {}
for {set tap 0} {$tap < $vss_north_taps} {incr tap} {
  set target [expr {max($keepout_size + $tap_width, $die_right * (2 * $tap + 1) / (2.0 * $vss_north_taps))}]
  set x [expr {$vss_offset + round(($target - $vss_offset) / $strap_pitch) * $strap_pitch}]
  lappend north_taps $x
  foreach finger [list [expr {$x - $strap_pitch}] $x [expr {$x + $strap_pitch}]] {
    draw VSS TopMetal1 [expr {$finger - $north_vss_width / 2}] [expr {$aon_spine_low - $tm2_space - $bridge_overlap}] \
      [expr {$finger + $north_vss_width / 2}] $die_top
    draw VSS TopMetal1 [expr {$finger - $north_vss_width / 2}] $vss_spine_low \
      [expr {$finger + $north_vss_width / 2}] [expr {$vss_spine_high + $tm2_space + $bridge_overlap}]
  }
}

# strips' grid: Metal1 rails and TopMetal1 straps, a VDD_AON strap up every channel
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $strap_pitch \
  -offset $aon_offset -starts_with POWER -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -macro -name sram -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset 1.0 -nets {VDD_AON VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TopMetal2: VDD_CH spine and taps along the south edge, south VSS taps below it
set gaps [list 0]
foreach partition $partitions {
  set box [$partition getBBox]
  lappend gaps [dbu_um [$box xMin]] [dbu_um [$box xMax]]
}
lappend gaps $die_right
draw VDD_CH TopMetal2 0 $spine_low $die_right $spine_high
for {set tap 0} {$tap < $vdd_ch_taps} {incr tap} {
  set x [expr {$die_right * (2 * $tap + 1) / (2.0 * $vdd_ch_taps)}]
  add_tap VDD_CH [expr {$x - $tap_width / 2}] 0 [expr {$x + $tap_width / 2}] $spine_low
}
foreach x $south_vss {
  add_tap VSS [expr {$x - $tap_width / 2}] 0 [expr {$x + $tap_width / 2}] $south_tap_height
}
foreach trunk $trunks {
  draw {*}[linsert $trunk 1 TopMetal2]
}

# TopMetal2: VSS spine above the partitions, VDD_AON spine and taps along the north edge
# The VSS spine is two bands, since one may be no wider than the slit rule
# allows. The TopMetal1 VSS straps under both join them.
for {set band 0} {$band < $vss_spine_bands} {incr band} {
  set low [expr {$vss_spine_low + $band * ($vss_spine_width + $tm2_wide_space)}]
  draw VSS TopMetal2 0 $low $die_right [expr {$low + $vss_spine_width}]
}
draw VDD_AON TopMetal2 0 $aon_spine_low $die_right $aon_spine_high
for {set tap 0} {$tap < $vdd_aon_taps} {incr tap} {
  set x [expr {$die_right * (2 * $tap + 1) / (2.0 * $vdd_aon_taps)}]
  add_tap VDD_AON [expr {$x - $tap_width / 2}] $aon_spine_high [expr {$x + $tap_width / 2}] $die_top
}
# The kit asks for slits in TopMetal1 and TopMetal2 wider than 30 um, so
# the north VSS taps, their bridges and fingers stay narrower
foreach x $north_taps {
  foreach finger [list [expr {$x - $strap_pitch}] $x [expr {$x + $strap_pitch}]] {
    draw VSS TopMetal2 [expr {$finger - $north_vss_width / 2}] [expr {$vss_spine_high + $tm2_space}] \
      [expr {$finger + $north_vss_width / 2}] [expr {$aon_spine_low - $tm2_space}]
  }
  set pad [list [expr {$x - $strap_pitch - $north_vss_width / 2}] $north_tap_low \
    [expr {$x + $strap_pitch + $north_vss_width / 2}] $die_top]
  if {[llength [tm2_conflicts VSS $pad]] > 0} {
    error "no room for the north VSS tap at x = $x"
  }
  add_tap VSS {*}$pad
}

# TopMetal2: VDD_AON trunks up the margins and channels, broken where they cross the VSS spine
foreach {left right} $gaps {
  set centre [expr {($left + $right) / 2}]
  set x1 [expr {$centre - $topmetal1_width / 2}]
  set x2 [expr {$centre + $topmetal1_width / 2}]
  foreach {y1 y2} [list $trunk_low [expr {$vss_spine_low - $tm2_space}] \
      [expr {$vss_spine_high + $tm2_space}] $aon_spine_high] {
    set box [fit_vertical VDD_AON [list $x1 $y1 $x2 $y2]]
    if {$box == {}} {
      error "no room for a VDD_AON trunk at x = $centre"
    }
    draw VDD_AON TopMetal2 {*}$box
  }
}

# TopMetal2: fingers over the north strip's TopMetal1 straps where they fit
set fingers 0
foreach net_name {VDD_AON VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "TopMetal1"} {
        continue
      }
      set x1 [dbu_um [$box xMin]]
      set x2 [dbu_um [$box xMax]]
      if {[dbu_um [$box yMax]] < $vss_spine_high + $bridge_overlap || $x2 - $x1 < $topmetal1_width - 0.01} {
        continue
      }
      if {$net_name == "VDD_AON"} {
        set finger [list $x1 [expr {$vss_spine_high + $tm2_space}] $x2 $aon_spine_high]
      } else {
        set finger [list $x1 [expr {$vss_spine_high + $tm2_space}] $x2 [expr {$aon_spine_low - $tm2_space}]]
      }
      if {[llength [tm2_conflicts $net_name $finger]] > 0} {
        continue
      }
      set covered 0
      foreach shape $drawn {
        if {[lindex $shape 0] == $net_name && [lindex $shape 1] == "TopMetal2"} {
          set common [overlap $finger [lrange $shape 2 5]]
          if {$common != {} && [lindex $common 2] - [lindex $common 0] > 1.0 \
              && [lindex $common 3] - [lindex $common 1] > 50.0} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        draw $net_name TopMetal2 {*}$finger
        incr fingers
      }
    }
  }
}
puts "grid: [llength $trunks] partition trunks, $bridges VDD_CH bridges, [llength $south_vss] south VSS taps, $fingers fingers in the north strip"

# TopVia2 wherever TopMetal2 lies on TopMetal1 of its own net
set lower {}
foreach pin $partition_pins {
  lappend lower $pin
}
foreach net_name {VDD_AON VSS VDD_CH} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1"} {
        lappend lower [list $net_name [dbu_um [$box xMin]] [dbu_um [$box yMin]] \
          [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
      }
    }
  }
}
set cuts 0
foreach shape $drawn {
  lassign $shape net layer
  if {$layer != "TopMetal2"} {
    continue
  }
  foreach below $lower {
    if {[lindex $below 0] != $net} {
      continue
    }
    set common [overlap [lrange $shape 2 5] [lrange $below 1 4]]
    if {$common != {}} {
      incr cuts [topvia2_array $net $common]
    }
  }
}
puts "grid: $cuts TopVia2 cuts"

# TM2.bR kept between every pair of TopMetal2 shapes
set faults 0
set shapes {}
foreach shape $drawn {
  if {[lindex $shape 1] == "TopMetal2"} {
    lappend shapes $shape
  }
}
for {set i 0} {$i < [llength $shapes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    set a [lindex $shapes $i]
    set b [lindex $shapes $j]
    if {[lindex $a 0] == [lindex $b 0]} {
      continue
    }
    set ra [lrange $a 2 5]
    set rb [lrange $b 2 5]
    if {[gap_between $ra $rb] < [tm2_spacing $ra $rb] - 1e-6} {
      puts "grid: TopMetal2 [lindex $a 0] $ra and [lindex $b 0] $rb too close"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "$faults TopMetal2 spacing faults in the grid"
}

foreach net_name {VDD_AON VDD_CH VSS} {
  check_power_grid -net $net_name -floorplanning
}
