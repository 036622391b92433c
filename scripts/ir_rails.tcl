# Static IR drop of one level's rails

set level $env(IR_LEVEL)
set scale $env(IR_SCALE)
set voltage $env(IR_VOLTAGE)
set out $env(IR_OUT)
set started [clock seconds]

proc progress {message} {
  puts [format "ir %s: %s (%d s)" $::level $message [expr {[clock seconds] - $::started}]]
}

proc stop {message} {
  puts "ir $::level: FAIL, $message"
  exit 1
}

# Check every input before reading any
set inputs [list $env(IR_ODB) $env(IR_POWER) $env(IR_SOURCES)]
if {[info exists env(IR_MACRO)]} {
  lappend inputs $env(IR_MACRO_FEEDS)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
if {![string is double -strict $scale] || $scale <= 0} {
  stop "scale '$scale' is not a positive number"
}

read_db $env(IR_ODB)
set_thread_count $env(IR_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $env(IR_ODB), design [$block getName]"

# Read the feed points of each rail
set rails {}
set file [open $env(IR_SOURCES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
      || ![string is double -strict [lindex $line 3]]} {
    stop "unparsed line $number of $env(IR_SOURCES): $line"
  }
  lassign $line rail layer x y
  dict lappend rails $rail [list $layer $x $y]
}
close $file
if {[dict size $rails] == 0} {
  stop "no feed points in $env(IR_SOURCES)"
}

# Check that each rail is a supply net and each feed point lies on its top layer
proc net_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend boxes $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  return $boxes
}

dict for {rail points} $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    stop "$rail is not a supply net of [$block getName]"
  }
  set boxes [net_boxes $net]
  set top_level 0
  foreach box $boxes {
    set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
  }
  foreach point $points {
    lassign $point layer x y
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      stop "feed point of $rail on unknown layer $layer"
    }
    if {[$tech_layer getRoutingLevel] != $top_level} {
      stop "feed point of $rail on $layer, but the rail's top layer is level $top_level"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      if {[$box getTechLayer] eq $tech_layer && [$box xMin] <= $px && $px <= [$box xMax]
          && [$box yMin] <= $py && $py <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      stop "feed point ($x, $y) on $layer is not on $rail"
    }
  }
  progress "$rail: [llength $points] feed points on its top layer"
}

# Supply voltages, which also turn power into current
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $voltage
  }
}

# Read the power report, columns found by name
set file [open $env(IR_POWER)]
gets $file header
set columns [split $header "\t"]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  close $file
  stop "$env(IR_POWER) has no instance or total_w column"
}
set powers {}
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line "\t"]
  set power [lindex $fields $power_column]
  if {[llength $fields] != [llength $columns] || ![string is double -strict $power]} {
    close $file
    stop "unparsed line $number of $env(IR_POWER)"
  }
  dict set powers [lindex $fields $name_column] $power
}
close $file
progress "read [dict size $powers] instances from $env(IR_POWER)"

# Match the report's names, which carry no escapes, to the database's
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set macro [expr {[info exists env(IR_MACRO)] ? $env(IR_MACRO) : ""}]
set macros {}
set missing {}
set skipped 0
set total 0.0
set loads {}
dict for {name power} $powers {
  if {![dict exists $instances $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] eq $macro} {
    lappend macros $inst
    progress "$name: [format %.3g $power] W in the report, replaced by the partition's power"
    continue
  }
  if {$power <= 0} {
    incr skipped
    continue
  }
  dict set loads $inst [expr {$power * $scale}]
  set total [expr {$total + $power * $scale}]
}
if {[llength $missing] > 0} {
  stop "[llength $missing] instances of the power report are not in the layout: [lrange $missing 0 4]"
}
if {[dict size $instances] != [dict size $powers]} {
  stop "the layout holds [dict size $instances] instances, the power report [dict size $powers]"
}
progress [format "%d instances draw %.3f mW at %.2f times the workload, %d draw none" \
  [dict size $loads] [expr {$total * 1e3}] $scale $skipped]

# Expected power on each supply net, to compare with the solver's
set expected {}
set supplies {}
proc add_load {inst power} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    if {![dict exists $::expected $name]} {
      dict set ::expected $name 0.0
    }
    dict set ::expected $name [expr {[dict get $::expected $name] + $power}]
  }
  dict set ::supplies $inst $nets
}

dict for {inst power} $loads {
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  add_load $inst $power
}

# Each partition's current enters the top grid where the partition's own
# analysis feeds it. A strap segment around each feed point draws that
# point's share, and the partition's pins leave the nets, because the
# solver would tie all shapes of one pin into a single node and so short
# each strap end to end.
if {$macro ne ""} {
  if {[llength $macros] == 0} {
    stop "no instance of $macro in the power report"
  }
  set feeds {}
  set file [open $env(IR_MACRO_FEEDS)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      stop "unparsed line $number of $env(IR_MACRO_FEEDS): $line"
    }
    dict lappend feeds [lindex $line 0] [lrange $line 1 3]
  }
  close $file
  set macro_power {}
  dict for {rail points} $feeds {
    set sum 0.0
    foreach point $points {
      set sum [expr {$sum + [lindex $point 2]}]
    }
    dict set macro_power $rail $sum
  }
  progress "$macro draws [join [lmap {rail power} $macro_power {format "%.3f mW on %s" [expr {$power * 1e3}] $rail}] {, }]"

  set model $env(IR_PARTITION_MODEL)
  if {$model eq "pins"} {
    set power [lindex [dict values $macro_power] 0]
    foreach inst $macros {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      add_load $inst $power
    }
  } elseif {$model eq "feeds"} {
    set segments {}
    foreach inst $macros {
      if {[$inst getOrient] ne "R0"} {
        stop "[$inst getName] is placed [$inst getOrient], only R0 is handled"
      }
      lassign [$inst getLocation] origin_x origin_y
      dict for {rail points} $feeds {
        set iterm ""
        foreach candidate [$inst getITerms] {
          if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq $rail} {
            set iterm $candidate
          }
        }
        if {$iterm eq ""} {
          stop "[$inst getName] has no pin on $rail"
        }
        set net [$iterm getNet]

        # Group the feed points by the pin strap under them
        set straps {}
        foreach point $points {
          lassign $point x y power
          set px [expr {round($x * $dbu)}]
          set py [expr {round($y * $dbu)}]
          set best ""
          set best_area 0
          foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
              set area [expr {double([$box getDX]) * [$box getDY]}]
              if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]
                  && $area > $best_area} {
                set best $box
                set best_area $area
              }
            }
          }
          if {$best eq ""} {
            stop "feed point ($x, $y) of $rail is on no pin of $macro"
          }
          if {[$best getDY] < [$best getDX]} {
            stop "the pin of $rail under ($x, $y) is not an upright strap"
          }
          dict lappend straps $best [list $py $power]
        }

        # Cut each strap midway between its feed points
        dict for {box taps} $straps {
          set taps [lsort -integer -index 0 $taps]
          set last [expr {[llength $taps] - 1}]
          for {set i 0} {$i <= $last} {incr i} {
            lassign [lindex $taps $i] py power
            set low [expr {$i == 0 ? [$box yMin] : ($py + [lindex $taps $i-1 0]) / 2}]
            set high [expr {$i == $last ? [$box yMax] : ($py + [lindex $taps $i+1 0]) / 2}]
            lappend segments [list $inst $iterm $net [[$box getTechLayer] getName] \
              [expr {$origin_x + [$box xMin]}] [expr {$origin_y + $low}] [$box getDX] [expr {$high - $low}] $power]
          }
        }
      }
    }

    # Write the segments as cells of their own, since the timer learns of
    # new masters only from LEF
    set lef [file join $out feeds.lef]
    set file [open $lef w]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    set masters {}
    foreach segment $segments {
      lassign $segment inst iterm net layer x y width height power
      set key [list [$net getName] $layer $width $height]
      if {[dict exists $masters $key]} {
        continue
      }
      set name "ir_strap_[dict size $masters]"
      dict set masters $key $name
      set size [format "%.3f BY %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
      set use [string tolower [$net getSigType]]
      puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
      puts $file "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
      puts $file [format "        RECT 0 0 %.3f %.3f ;" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
      puts $file "    END\n  END [$net getName]\nEND $name"
    }
    puts $file "END LIBRARY"
    close $file
    read_lef -library $lef

    set count 0
    set owners {}
    foreach segment $segments {
      lassign $segment inst iterm net layer x y width height power
      set master [[ord::get_db] findMaster [dict get $masters [list [$net getName] $layer $width $height]]]
      set feed [odb::dbInst_create $block $master "ir_feed_$count"]
      dict set owners [$feed getName] [$inst getName]
      incr count
      $feed setLocation $x $y
      $feed setPlacementStatus FIRM
      [$feed findITerm [$net getName]] connect $net
      set_pdnsim_inst_power -inst [$feed getName] -power $power
      dict set loads $feed $power
      add_load $feed $power
    }
    foreach segment $segments {
      set iterm [lindex $segment 1]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    progress "$count strap segments stand in for the pins of [llength $macros] instances of $macro"
  } else {
    stop "unknown partition model '$model'"
  }
}

# Give each layer the direction of most of its supply wiring. The solver
# cuts a merged shape across the layer's direction and joins the pieces at
# one point per shared edge, so with the kit's horizontal TopMetal2 the
# top's upright trunks fall apart into slivers at every tap edge.
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set key [expr {[$box getDY] > [$box getDX] ? "$layer upright" : "$layer across"}]
      dict incr lengths $key [expr {max([$box getDX], [$box getDY])}]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set upright [expr {[dict exists $lengths "$name upright"] ? [dict get $lengths "$name upright"] : 0}]
  set across [expr {[dict exists $lengths "$name across"] ? [dict get $lengths "$name across"] : 0}]
  set direction [expr {$upright > $across ? "VERTICAL" : "HORIZONTAL"}]
  if {$upright + $across > 0 && [$layer getDirection] ne $direction} {
    $layer setDirection $direction
    progress [format "%s taken as %s for the analysis (%.0f um upright, %.0f um across)" \
      $name [string tolower $direction] [expr {double($upright) / $dbu}] [expr {double($across) / $dbu}]]
  }
}

# Solve each rail from its feed points
dict for {rail points} $rails {
  set net [$block findNet $rail]
  set rail_voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $voltage}]
  set vsrc [file join $out $rail.vsrc]
  set file [open $vsrc w]
  foreach point $points {
    lassign $point layer x y
    puts $file "$x,$y,1.0,$rail_voltage"
  }
  close $file

  set voltages [file join $out $rail.voltage.csv]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    stop "the solver stopped on $rail: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> solved_power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]
      || ![regexp {Average IR drop\s*:\s*(\S+) V} $report -> average]} {
    stop "no IR report for $rail"
  }
  set wanted [expr {[dict exists $expected $rail] ? [dict get $expected $rail] : 0.0}]
  if {$wanted <= 0} {
    stop "no instance draws power from $rail"
  }
  if {abs($solved_power - $wanted) > 0.01 * $wanted} {
    stop [format "the solver took %.4g W on %s, the instances on it draw %.4g W" $solved_power $rail $wanted]
  }

  # Find the worst instance terminal, and check that every load is in the solution
  set file [open $voltages]
  gets $file
  set worst_sink ""
  set worst_sink_drop -1
  set sinks 0
  set seen {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y node_voltage
    incr sinks
    dict set seen $name 1
    set drop [expr {abs($rail_voltage - $node_voltage)}]
    if {$drop > $worst_sink_drop} {
      set worst_sink_drop $drop
      set worst_sink "$name at ($x, $y)"
      if {[info exists owners] && [dict exists $owners $name]} {
        set worst_sink "[dict get $owners $name]/$name at ($x, $y)"
      }
    }
  }
  close $file
  set lost 0
  dict for {inst nets} $supplies {
    if {$rail in $nets && ![dict exists $seen [$inst getName]]} {
      incr lost
    }
  }
  if {$lost > 0} {
    stop "$lost loads on $rail are missing from the solution"
  }
  puts [format "ir rail %s %s worst_v %.6e average_v %.6e power_w %.6e sinks %d worst_sink %s" \
    $level $rail $worst $average $solved_power $sinks $worst_sink]
}

# Split the level's power over its feed points for the level above, each
# cell to the feed point nearest its centre. A macro's power goes evenly to
# the points around its supply pins on the rail, within half the points'
# pitch of the pins' box, since its current enters there and the Metal5
# straps across it are too thin to carry it far. Points on a full grid are
# searched by row and column.
proc nearest {values value} {
  set best 0
  set best_distance inf
  set index 0
  foreach candidate $values {
    set distance [expr {abs($candidate - $value)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

if {[info exists env(IR_FEEDS_OUT)]} {
  set file [open $env(IR_FEEDS_OUT) w]
  dict for {rail points} $rails {
    set columns [lsort -real -unique [lmap point $points {lindex $point 1}]]
    set rows [lsort -real -unique [lmap point $points {lindex $point 2}]]
    set grid {}
    set index 0
    foreach point $points {
      dict set grid [lsearch -exact -real $columns [lindex $point 1]],[lsearch -exact -real $rows [lindex $point 2]] $index
      incr index
    }
    set full [expr {[dict size $grid] == [llength $columns] * [llength $rows]}]
    set shares [lrepeat [llength $points] 0.0]
    set pitch_x [expr {[llength $columns] > 1 ? ([lindex $columns end] - [lindex $columns 0]) / ([llength $columns] - 1) : 0.0}]
    set pitch_y [expr {[llength $rows] > 1 ? ([lindex $rows end] - [lindex $rows 0]) / ([llength $rows] - 1) : 0.0}]
    set macro_loads 0
    dict for {inst power} $loads {
      if {$rail ni [dict get $supplies $inst]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set near {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail} {
            continue
          }
          set pins [$iterm getBBox]
          set x1 [expr {[$pins xMin] / double($dbu) - $pitch_x / 2}]
          set x2 [expr {[$pins xMax] / double($dbu) + $pitch_x / 2}]
          set y1 [expr {[$pins yMin] / double($dbu) - $pitch_y / 2}]
          set y2 [expr {[$pins yMax] / double($dbu) + $pitch_y / 2}]
          set index 0
          foreach point $points {
            lassign $point layer px py
            if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2 && $index ni $near} {
              lappend near $index
            }
            incr index
          }
        }
        if {[llength $near] > 0} {
          foreach index $near {
            lset shares $index [expr {[lindex $shares $index] + $power / [llength $near]}]
          }
          incr macro_loads
          continue
        }
      }
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$full} {
        set index [dict get $grid [nearest $columns $cx],[nearest $rows $cy]]
      } else {
        set index 0
        set best_distance inf
        set candidate 0
        foreach point $points {
          set distance [expr {hypot([lindex $point 1] - $cx, [lindex $point 2] - $cy)}]
          if {$distance < $best_distance} {
            set index $candidate
            set best_distance $distance
          }
          incr candidate
        }
      }
      lset shares $index [expr {[lindex $shares $index] + $power}]
    }
    foreach point $points share $shares {
      puts $file [format "%s %s %s %.9e" $rail [lindex $point 1] [lindex $point 2] $share]
    }
    progress "$rail: $macro_loads macros split over the feed points around their supply pins"
  }
  close $file
  progress "feed point shares in $env(IR_FEEDS_OUT)"
}

puts "ir $level: done"
exit 0
