# Top abstract for the hand-off

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Write the abstract with every layer in use obstructed
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

proc microns {box} {
  global units
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}

# List the die, the routing obstructions and the TopMetal2 shapes
set shapes [open $::env(HANDOFF_SHAPES) w]
puts $shapes "die [microns [$block getDieArea]]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $shapes "open [[$box getTechLayer] getName] [microns $box]"
}
set count 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      puts $shapes "shape TopMetal2 [microns $box]"
      incr count
    }
  }
}
close $shapes
puts "handoff abstract: $::env(HANDOFF_RAW_LEF), [llength [$block getObstructions]] routing obstructions, $count TopMetal2 shapes"
