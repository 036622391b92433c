# Read-back of a level's timing views

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set tag "timing $level $::env(HANDOFF_MODE) $corner"
set failures {}

proc report {text} {
  puts "read-back $::tag: $text"
}

proc fail {reason} {
  lappend ::failures $reason
}

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# Read the level's own view as a cell
read_liberty $::env(HANDOFF_VIEW)
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  error "no cell $level in library ${level}_$corner of $::env(HANDOFF_VIEW)"
}
set roles {}
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
}
report "[file tail $::env(HANDOFF_VIEW)] cell [get_full_name $cell], [llength [get_lib_pins -quiet [get_full_name $cell]/*]] pins, arcs [join [lmap {role count} $roles { list $role $count }] {, }]"
foreach role {{Reg Clk to Q} setup hold} {
  if {![dict exists $roles $role]} {
    fail "no $role arc in the view"
  }
}

# Link the netlist and compare its ports with the view's pins
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set missing {}
set turned {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [$cell find_liberty_port $name]
  if {$pin eq "NULL"} {
    lappend missing $name
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    lappend turned $name
  }
}
report "netlist [file tail $::env(HANDOFF_NETLIST)] linked, [llength [get_ports *]] ports, [llength $missing] missing from the view, [llength $turned] with another direction"
if {[llength $missing] || [llength $turned]} {
  fail "ports differ from the view's pins: [lrange [concat $missing $turned] 0 4]"
}
if {$level ne $::env(HANDOFF_PARTITION)} {
  set copies [llength [get_cells -quiet -filter "ref_name == $::env(HANDOFF_PARTITION)" *]]
  report "$copies instances of $::env(HANDOFF_PARTITION) bound to [file tail [lindex $::env(HANDOFF_LIBERTY) end]]"
  if {!$copies} {
    fail "no instance of $::env(HANDOFF_PARTITION)"
  }
}

# Read the parasitics; only drivers without wires may stay unannotated
read_spef $::env(HANDOFF_SPEF)
set annotation [with_output_to_variable text { report_parasitic_annotation }]
set unannotated 0
regexp {Found (\d+) unannotated drivers} $text -> unannotated
set nets [llength [get_nets *]]
report "[file tail $::env(HANDOFF_SPEF)] read, $unannotated of $nets nets unannotated"
if {$unannotated > 0.01 * $nets} {
  fail "$unannotated nets without parasitics"
}

# Read the constraints and time the level
read_sdc $::env(HANDOFF_SDC)
report "[file tail $::env(HANDOFF_SDC)] read, clocks [lmap clock [all_clocks] { get_name $clock }]"
report_checks -path_delay min_max -format end
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report [format "setup worst %.3f ns, hold worst %.3f ns, %d endpoints" $setup $hold [sta::endpoint_count]]
if {![llength [all_clocks]]} {
  fail "no clock"
}
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}

if {[llength $failures]} {
  report "FAIL, [join $failures {; }]"
} else {
  report "PASS"
}
