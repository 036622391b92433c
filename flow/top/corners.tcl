# Timing of the top-level stages after placement

set timing_corners {slow fast}

# Read the kit, SRAM and partition views of every corner, then a stage
proc read_corner_stage {stage} {
  global timing_corners
  define_corners {*}$timing_corners
  foreach lef [design_lefs] {
    read_lef $lef
  }
  foreach corner $timing_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
}

# Wire capacitance of each corner: the platform's values, spread as the kit's
# extraction corners are (slow with the most, fast with the least)
set corner_capacitance {slow 1.12 fast 0.88}

proc set_corner_wires {} {
  global platform_dir corner_capacitance
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set pattern {^\s*(set_layer_rc|set_wire_rc)\s+(.*)\s-capacitance\s+(\S+)\s*$}
    if {![regexp $pattern $line -> command options value]} {
      continue
    }
    dict for {corner scale} $corner_capacitance {
      $command {*}$options -capacitance [expr {$value * $scale}] -corner $corner
    }
  }
}

# Read the constraints of one mode with propagated clocks, so that the port
# budgets follow the mean register arrival of the built tree
proc read_tree_constraints {{sdc ""}} {
  set ::clock_tree_built 1
  if {$sdc != ""} {
    set functional $::env(FLOW_SDC)
    set ::env(FLOW_SDC) $sdc
  }
  read_constraints
  if {$sdc != ""} {
    set ::env(FLOW_SDC) $functional
  }
  set_corner_wires
  set_propagated_clock [all_clocks]
}

proc read_corner_spefs {} {
  global corner_capacitance build_dir
  dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build_dir/$corner.spef
  }
}

# Extract as sign-off does: the kit's rules and the via resistances of the
# kit's technology LEF. The platform's rules with its own via resistances
# read the long buffered paths across the die up to 0.08 ns better than
# sign-off (run 30, from clamp_open[0] to the readout merge).
proc extract_as_signoff {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}

# Extract the routed wires once and time each corner with its own spread.
# The port budgets count from a register picked near the mean clock arrival,
# which the wires move, so the constraints are read again on the extracted
# wires, and the wires once more after them, since a load set after the
# parasitics is timed wrongly until they are read again.
proc extract_corners {} {
  global corner_capacitance build_dir
  extract_as_signoff
  write_spef $build_dir/extracted.spef
  set file [open $build_dir/extracted.spef]
  set text [read $file]
  close $file
  file delete $build_dir/extracted.spef
  dict for {corner scale} $corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in the extracted parasitics"
    }
    set file [open $build_dir/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  read_corner_spefs
  read_tree_constraints
  read_corner_spefs
  dict for {corner scale} $corner_capacitance {
    file delete $build_dir/$corner.spef
  }
}

# Report the worst setup, total negative and worst hold slack of each corner
proc report_corner_timing {stage} {
  global timing_corners
  set report $::build_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
  set summary [open $::build_dir/${stage}_timing.txt w]
  foreach corner $timing_corners {
    set wns [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%s timing, %s: worst setup slack %.3f ns, total negative slack %.2f ns, worst hold slack %.3f ns" \
      $stage $corner $wns $tns $hold]
    puts $summary [format "%s_wns_ns %.4f" $corner $wns]
    puts $summary [format "%s_tns_ns %.3f" $corner $tns]
    puts $summary [format "%s_hold_ns %.4f" $corner $hold]
  }
  close $summary
}

# Arrival of the rising clock edge at a pin, at one corner, midway between
# early and late as the port budgets take it; empty where the pin sees the
# edge inverted. The report writes a missing arrival as "---:---", which
# must not pass for a number: the tree builder puts inverters in the clk
# tree, and a net behind an odd count of them carries only the falling edge.
proc rising_arrival {pin_name corner {clock clk}} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin_name]}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] == $name} {
      return $pin
    }
  }
  return ""
}

# Useful skew: a register that is still short of the setup margin, while the
# paths that it starts have room, gets its clock later through a buffer of
# its own, up to 0.25 ns after the mean. With 0.3 ns the top's clk skew
# reached 0.516 ns at sign-off (run 47), over the 0.50 ns budget, and the
# hold repair behind the late clocks took the top to 68.6% utilization.
# Returns the count of buffers added.
proc delay_register_clocks {margin estimate} {
  set added 0
  set latest [expr {[mean_clock_arrival clk slow] + 0.25}]
  for {set pass 0} {$pass < 5} {incr pass} {
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
      set cell [[get_property $path endpoint] instance]
      set clock_pin [pin_of $cell CLK]
      set output [pin_of $cell Q]
      if {$clock_pin == "" || $output == "" || [get_property $output slack_max] < 0.5
          || [rising_arrival [get_full_name $clock_pin] slow] > $latest - 0.1} {
        continue
      }
      insert_buffer -load_pins $clock_pin -buffer_cell sg13g2_buf_2 -buffer_name late_clock \
        -net_name late_clock
      incr added
    }
    estimate_parasitics $estimate
  }
  return $added
}
