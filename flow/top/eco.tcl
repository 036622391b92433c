# Top-level ECO

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
source flow/eco.tcl
set started [clock seconds]

read_corner_stage route
set_dont_use $dont_use_cells
set_level_routing_layers
set block [ord::get_db_block]

# Modes of the top's flow, the functional one last so that it stays loaded
set mode_sdc [dict create shift $::env(FLOW_SHIFT_SDC) functional ""]

# Extract once and keep each corner's scaled copy for the modes
proc extract_eco {} {
  global corner_capacitance build_dir
  extract_as_signoff
  write_spef $build_dir/eco.spef
  set file [open $build_dir/eco.spef]
  set text [read $file]
  close $file
  file delete $build_dir/eco.spef
  dict for {corner scale} $corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in the extracted parasitics"
    }
    set file [open $build_dir/eco_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_eco_spefs {} {
  dict for {corner scale} $::corner_capacitance {
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
}

proc remove_parasitics {} {
  dict for {corner scale} $::corner_capacitance {
    file delete $::build_dir/eco_$corner.spef
  }
}

# The port budgets follow the extracted tree, so the wires are read before
# and again after the constraints, unless a repair has changed the netlist
# since the extraction
proc read_mode {mode {wires 1}} {
  if {$wires} {
    read_eco_spefs
  }
  read_tree_constraints [dict get $::mode_sdc $mode]
  apply_trial_uncertainty
  if {$wires} {
    read_eco_spefs
  }
}

# Setup is repaired up to a margin, since flat timing across the levels
# reads the top's paths about 0.05 ns worse than the top alone (run 30:
# +0.022 ns at sign-off and -0.027 ns flat for the path from clamp_open[0]
# through the clamps to the readout merge).
set setup_margin 0.1

# Report each mode, and count the endpoints below the setup margin and
# below 0 ns of hold
proc report_modes {stage} {
  set counts {}
  foreach mode [dict keys $::mode_sdc] {
    read_mode $mode
    report_corner_timing [expr {$mode eq "functional" ? $stage : "${stage}_$mode"}]
    set setup [violating_endpoints max $::setup_margin]
    set hold [violating_endpoints min]
    puts "$stage $mode: $setup setup endpoints below $::setup_margin ns and $hold hold endpoints below 0 ns"
    lappend counts $mode $setup $hold
  }
  return $counts
}

# Time the routed layout
extract_eco
set before [report_modes eco_before]

if {[violation_total $before] == 0} {
  foreach suffix {odb def} {
    file copy -force $build_dir/route.$suffix $build_dir/eco.$suffix
  }
  remove_parasitics
  puts "eco: no endpoint below its margin in any mode, eco.odb is route.odb unchanged"
  puts "eco: [expr {[clock seconds] - $started}] s"
  exit
}

# Repair on the routed layout with the routing stage's margins. Buffers stay,
# so that every port keeps its own. Only what fails is repaired. The shift
# mode goes first and the functional mode is counted again after it, because
# a hold buffer on a shift path may delay a functional path too. Each round
# routes the changed nets and extracts anew.
set hold_margin 0.1
remove_fillers
set counts $before
for {set round 1} {$round <= 3 && [violation_total $counts] > 0} {incr round} {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  foreach {mode setup hold} $counts {
    read_mode $mode 0
    if {$mode eq "functional"} {
      set setup [violating_endpoints max $setup_margin]
      set hold [violating_endpoints min]
    }
    if {$setup > 0} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
    if {$hold > 0} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  puts "eco: round $round, [eco_place_changed_cells $snapshot] cells added or resized and placed, the others locked"
  lassign [eco_destroy_changed_wires $snapshot] touched destroyed
  puts "eco: round $round, $touched nets changed, $destroyed routed nets unrouted"
  global_route -end_incremental

  # Route the changed nets
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal2 \
      -top_routing_layer TopMetal1 -verbose 1
    set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
  }
  puts "eco: round $round, [detailed_route_num_drvs] router violations, $antennas antenna violations"
  global_connect

  # Write before extraction, which drops the router's patches
  write_stage eco
  extract_eco
  set counts [report_modes eco_round_$round]
}
check_placement -verbose
report_modes eco_after
remove_parasitics
puts "eco: [violation_total $counts] endpoints below their margins after [expr {$round - 1}] rounds"
puts "eco: [expr {[clock seconds] - $started}] s"
