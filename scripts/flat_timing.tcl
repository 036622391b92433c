# Flat timing of the top with its partitions

set corner $env(FLAT_CORNER)
set top $env(FLAT_TOP)
set partition $env(FLAT_PARTITION)
set report $env(FLAT_REPORT)
set started [clock seconds]
set failures {}

proc progress {message} {
  puts [format "flat timing %s: %s (%d s)" $::corner $message [expr {[clock seconds] - $::started}]]
}

proc stop {message} {
  puts "flat timing $::corner: FAIL, $message"
  exit 1
}

# Check every input before reading any
set inputs [list $env(FLAT_TOP_NETLIST) $env(FLAT_PARTITION_NETLIST) $env(FLAT_TOP_SPEF) \
  $env(FLAT_PARTITION_SPEF) $env(FLAT_SDC) {*}$env(FLAT_LIBERTY)]
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
if {[llength $env(FLAT_LIBERTY)] == 0} {
  stop "no Liberty files for the corner"
}

# Read the corner's cell and SRAM libraries
foreach lib $env(FLAT_LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
progress "read [llength $env(FLAT_LIBERTY)] Liberty files"

# Link the top with the partition's netlist in place of its view
foreach netlist [list $env(FLAT_PARTITION_NETLIST) $env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "cannot read $netlist: $message"
  }
}
if {[catch {link_design $top} message]} {
  stop "cannot link $top: $message"
}
set copies [get_cells -filter "ref_name == $partition"]
if {[llength $copies] == 0} {
  stop "$top holds no instance of $partition"
}
set copy_names [lmap copy $copies {get_full_name $copy}]
progress "linked $top with [llength $copies] copies of $partition ([join $copy_names {, }])"

# Annotate the top's wires, then those of each partition copy
if {[catch {read_spef $env(FLAT_TOP_SPEF)} message]} {
  stop "cannot read $env(FLAT_TOP_SPEF): $message"
}
foreach name $copy_names {
  if {[catch {read_spef -path $name $env(FLAT_PARTITION_SPEF)} message]} {
    stop "cannot read $env(FLAT_PARTITION_SPEF) for $name: $message"
  }
}
progress "read the parasitics of $top and of each copy"

# Count the drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no count of unannotated drivers in the annotation report"
}

# Leave out drivers whose net reaches no other pin or port, such as unused
# inputs, unloaded tie cells and SRAM outputs that nothing reads
proc reaches_nothing {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {[llength $driver] == 0} {
    return 0
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 1
  }
  foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {[get_full_name $other] ne [get_full_name $driver]} {
      return 0
    }
  }
  return 1
}

set unloaded 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name] && [reaches_nothing $name]} {
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
progress "$unannotated drivers without parasitics, $partial partly without, $unloaded more that drive nothing"
if {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers"
}

# Read the top's constraints with the built clock tree. The port budgets
# count from the register nearest the mean clock arrival, which here is taken
# over the partitions' registers too, so port paths can differ a little from
# the top's own timing.
set ::clock_tree_built 1
if {[catch {read_sdc $env(FLAT_SDC)} message]} {
  stop "cannot read $env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]
progress "read $env(FLAT_SDC)"

proc describe {path_end} {
  format "%.3f ns from %s to %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Report the worst and total slack of the whole design
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
progress [format "setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" \
  $setup $setup_total $hold $hold_total]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] > 0} {
    progress "$check worst path: [describe [lindex $ends 0]]"
  }
}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}

# Report the worst paths across the partition boundary, each way
set boundary [dict create \
  "into the partitions" [get_pins -of_objects $copies -filter "direction == input"] \
  "out of the partitions" [get_pins -of_objects $copies -filter "direction == output"]]

set file [open $report w]
puts $file "Flat timing of $top at the $corner corner"
puts $file $annotation
close $file
dict for {direction pins} $boundary {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      progress "$check $direction: no constrained path"
      continue
    }
    progress "$check $direction: worst [describe [lindex $ends 0]]"
    report_checks -through $pins -path_delay $delay -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} >> $report
  }
}

# Add the worst paths of the whole design
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
progress "paths in $report"

if {[llength $failures] > 0} {
  puts "flat timing $corner: FAIL, [join $failures {; }]"
  exit 1
}
puts "flat timing $corner: PASS"
exit 0
