# Clock and utilization figures of a final layout

set level $env(CLOCK_LEVEL)
set corner $env(CLOCK_CORNER)
set figures_path $env(CLOCK_FIGURES)
set started [clock seconds]

proc progress {message} {
  puts [format "clock report %s %s: %s (%d s)" $::level $::corner $message [expr {[clock seconds] - $::started}]]
}

proc stop {message} {
  puts "clock report $::level $::corner: FAIL, $message"
  exit 1
}

# Check every input before reading any
set liberty $env(CLOCK_LIBERTY)
if {[llength $liberty] == 0} {
  stop "no Liberty files for the corner"
}
foreach path [list $env(CLOCK_DB) $env(CLOCK_SPEF) $env(CLOCK_SDC) {*}$liberty] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set halo $env(CLOCK_HALO)
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] \
    || ![string is double -strict [lindex $halo 1]]} {
  stop "macro halo '$halo' is not two numbers"
}

# Read the final database, or a DEF with its LEF views, and the corner's views
if {[string match *.def $env(CLOCK_DB)]} {
  foreach lef $env(CLOCK_LEF) {
    if {[catch {read_lef $lef} message]} {
      stop "cannot read $lef: $message"
    }
  }
  set reader read_def
} else {
  set reader read_db
}
if {[catch {$reader $env(CLOCK_DB)} message]} {
  stop "cannot read $env(CLOCK_DB): $message"
}
foreach lib $liberty {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$env(CLOCK_DB) holds [$block getName], not $level"
}
progress "read $env(CLOCK_DB) and [llength $liberty] Liberty files"

# Write the figures under a temporary name, so that a session that stops
# halfway leaves no file to be judged
set figures [open $figures_path.part w]
puts $figures "level $level"
puts $figures "corner $corner"

proc dbu_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
}

proc clip {box region} {
  lassign $box x1 y1 x2 y2
  lassign $region rx1 ry1 rx2 ry2
  set x1 [expr {max($x1, $rx1)}]
  set y1 [expr {max($y1, $ry1)}]
  set x2 [expr {min($x2, $rx2)}]
  set y2 [expr {min($y2, $ry2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# Area covered by a set of boxes, each counted once where they overlap
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        set covered [expr {$covered + $high - $low}]
      }
      set reach [expr {max($reach, $high)}]
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Region that the utilization target holds for: the partition's core, the
# top's north strip above the partition row
set macros {}
set partition_top -1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $env(CLOCK_PARTITION)} {
      set partition_top [expr {max($partition_top, [dbu_um [[$inst getBBox] yMax]])}]
    }
  }
}
if {$level eq $env(CLOCK_PARTITION)} {
  set region [box_um [$block getCoreArea]]
  set region_name core
} else {
  if {$partition_top < -1e29} {
    stop "$level holds no instance of $env(CLOCK_PARTITION)"
  }
  lassign [box_um [$block getDieArea]] x1 y1 x2 y2
  set region [list $x1 $partition_top $x2 $y2]
  set region_name "north strip"
}
lassign $region x1 y1 x2 y2
set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]

# Macros, their halos and the placement blockages inside the region
lassign $halo halo_x halo_y
set macro_boxes {}
set halo_boxes {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] mx1 my1 mx2 my2
  set inside [clip [list $mx1 $my1 $mx2 $my2] $region]
  if {$inside eq {}} {
    continue
  }
  lappend macro_boxes $inside
  set grown [clip [list [expr {$mx1 - $halo_x}] [expr {$my1 - $halo_y}] \
    [expr {$mx2 + $halo_x}] [expr {$my2 + $halo_y}]] $region]
  lappend halo_boxes $grown
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  set inside [clip [box_um [$blockage getBBox]] $region]
  if {$inside ne {}} {
    lappend blocked_boxes $inside
  }
}
set macro_area [union_area $macro_boxes]
set unusable [union_area [concat $macro_boxes $blocked_boxes]]
set unusable_halo [union_area [concat $halo_boxes $blocked_boxes]]
puts $figures "region_name $region_name"
puts $figures [format "region_um2 %.3f" $region_area]
puts $figures [format "macro_um2 %.3f" $macro_area]
puts $figures "macros [llength $macro_boxes]"
puts $figures [format "blocked_um2 %.3f" [expr {$unusable - $macro_area}]]
puts $figures [format "halo_um2 %.3f" [expr {$unusable_halo - $unusable}]]
puts $figures [format "free_um2 %.3f" [expr {$region_area - $unusable}]]
puts $figures [format "free_halo_um2 %.3f" [expr {$region_area - $unusable_halo}]]

# Standard cells by kind, counted where their centre lies
set kinds {cells fill decap antenna tap outside}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_SPACER"} {
    set kind [expr {[string match *decap* $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
    set kind tap
  } else {
    set kind cells
  }
  lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
  set x [expr {($cx1 + $cx2) / 2}]
  set y [expr {($cy1 + $cy2) / 2}]
  if {$kind eq "cells" && ($x < $x1 || $x > $x2 || $y < $y1 || $y > $y2)} {
    set kind outside
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + ($cx2 - $cx1) * ($cy2 - $cy1)}]
}
foreach kind $kinds {
  puts $figures [format "%s %d %.3f" $kind $count($kind) $area($kind)]
}
progress [format "%d cells of %.0f um2 in the %s, %.0f um2 free, %.0f um2 without the halos" \
  $count(cells) $area(cells) $region_name [expr {$region_area - $unusable}] [expr {$region_area - $unusable_halo}]]

# Annotate the wires and time the functional mode with the built trees
if {[catch {read_spef $env(CLOCK_SPEF)} message]} {
  stop "cannot read $env(CLOCK_SPEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $env(CLOCK_SDC)} message]} {
  stop "cannot read $env(CLOCK_SDC): $message"
}
set_propagated_clock [all_clocks]
progress "read $env(CLOCK_SPEF) and $env(CLOCK_SDC)"

# Rising arrival at a clock pin, the mean of its early and late arrival as
# the flow reports it
proc arrival_of {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Registers of each clock, without clock gates and macros
proc is_register {pin} {
  set cell [get_property [$pin instance] ref_name]
  return [expr {[string match sg13g2_* $cell] && ![string match *lgcp* $cell]}]
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts $figures "clocks $clocks"
foreach clock $clocks {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![is_register $pin]} {
      continue
    }
    set arrival [arrival_of $pin]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $arrivals] == 0} {
    puts $figures "registers $clock 0 [llength $unclocked]"
    progress "$clock reaches no register"
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  lassign [lindex $arrivals 0] low_pin low
  lassign [lindex $arrivals end] high_pin high
  set mean [expr {$sum / [llength $arrivals]}]
  puts $figures [format "registers %s %d %d %.4f %.4f %.4f %s %s" $clock [llength $arrivals] \
    [llength $unclocked] $low $mean $high $low_pin $high_pin]
  progress [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  foreach pin [lrange $unclocked 0 9] {
    puts $figures "unclocked $clock $pin"
  }
}

# Registers that no clock reaches
set clocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_register $pin]} {
    lappend clocked [get_full_name $pin]
  }
}
set reached {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set reached [get_full_name $pin] 1
  }
}
set orphans {}
foreach name $clocked {
  if {![dict exists $reached $name]} {
    lappend orphans $name
  }
}
puts $figures "registers_without_clock [llength $clocked] [llength $orphans] [lindex $orphans 0]"

# Clock pins of the SRAMs and of the partitions at the top
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
foreach master $masters {
  if {$master eq $env(CLOCK_PARTITION)} {
    set pattern clk
    set kind partition
  } else {
    set pattern *CLK
    set kind sram
  }
  foreach cell [get_cells -filter "ref_name == $master"] {
    set name [get_full_name $cell]
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match $pattern [get_property $pin lib_pin_name]]} {
        continue
      }
      incr found
      set arrival [arrival_of $pin]
      if {$arrival ne ""} {
        set arrival [format %.4f $arrival]
      } else {
        set arrival none
      }
      puts $figures "$kind $name [get_property $pin lib_pin_name] $arrival"
    }
    if {$found == 0} {
      puts $figures "$kind $name none none"
    }
  }
}
progress "clock pins of [llength $macros] macros"

close $figures
file rename -force $figures_path.part $figures_path
progress "figures in $figures_path"
puts "clock report $level $corner: done"
exit 0
