# Clock figures of a final layout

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

# Macros: the SRAMs and, at the top, the partitions
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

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
