# Shared flow settings

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Take the technology and cell LEF of the stock platform, which sign-off reads.
# The kit's own technology LEF names its via rules otherwise (viaTop1Array), so
# a DEF made with it cannot be read there.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set partition_master l0tp_partition

set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Build folders
set build_dir build/$::level
set partition_dir build/$partition_master

# Libraries
proc corner_libraries {corner} {
  global kit_dir sram_masters corner_cells corner_srams partition_dir partition_master
  set libs [list $kit_dir/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib]
  foreach master $sram_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_[dict get $corner_srams $corner].lib
  }
  if {$::level ne $partition_master} {
    lappend libs $partition_dir/${partition_master}_$corner.lib
  }
  return $libs
}

proc design_lefs {} {
  global tech_lef cell_lef kit_dir sram_masters partition_dir partition_master
  set lefs [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
  if {$::level ne $partition_master} {
    lappend lefs $partition_dir/abstract.lef
  }
  return $lefs
}

proc read_libraries {{corner slow}} {
  foreach lef [design_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Wire parasitics and constraints
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
}

# Stage databases
proc read_stage {stage {corner slow}} {
  read_libraries $corner
  read_db $::build_dir/$stage.odb
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Track pitches that match the cells' pin grid on Metal1 to Metal5
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Routing layers by level
set signal_layers [dict create \
  l0tp_partition {Metal2 Metal5} \
  l0tp {Metal2 TopMetal1}]

proc set_level_routing_layers {} {
  lassign [dict get $::signal_layers $::level] bottom top
  set_routing_layers -signal $bottom-$top
}

# Cells that repair and resizing must leave alone
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Scan
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.70

# Timing
set ocv_derate 0.05

# Repair options of the layout tool beyond OpenROAD's, empty where it has none:
# setup repair of failing paths alone, and hold repair of the ends under the
# margin alone
set repair_failing_paths {}
set hold_missed_only {}
if {[info exists ::env(FLOW_LAYOUT_OPTIONS)]} {
  source $::env(FLOW_LAYOUT_OPTIONS)
}

proc report_stage_timing {stage} {
  set report $::build_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s timing: worst setup slack %.3f ns, total negative slack %.2f ns" \
    $stage $wns $tns]
  set summary [open $::build_dir/${stage}_timing.txt w]
  puts $summary [format "wns_ns %.4f" $wns]
  puts $summary [format "tns_ns %.3f" $tns]
  close $summary
}
