# Procedures of the later partition stages

# Read a stage database with the slow and fast libraries
proc read_corner_stage {stage} {
  define_corners slow fast
  foreach lef [design_lefs] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
}

# Report setup and hold at each corner
proc report_corner_timing {stage} {
  set report $::build_dir/${stage}_timing.rpt
  set summary [open $::build_dir/${stage}_timing.txt w]
  foreach corner {slow fast} {
    set wns [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts [format "%s timing, %s: worst setup slack %.3f ns, total %.2f ns, worst hold slack %.3f ns, total %.2f ns" \
      $stage $corner $wns $tns $hold $hold_tns]
    puts $summary [format "%s wns_ns %.4f tns_ns %.3f hold_ns %.4f hold_tns_ns %.3f" \
      $corner $wns $tns $hold $hold_tns]
  }
  close $summary

  report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
  report_checks -scene fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
  foreach corner {slow fast} {
    report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $corner >> $report
  }
  puts "$stage limits: [limit_violations] pins over their slew, load or fanout limit"
}

# Count the pins over a slew, load or fanout limit at either corner
proc limit_violations {} {
  set count 0
  foreach corner {slow fast} {
    with_output_to_variable text {
      report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $corner
    }
    incr count [regexp -all {\(VIOLATED\)} $text]
  }
  return $count
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Report the clock tree: insertion delay and skew at each corner, and the
# SRAM clocks against the mean of the registers
proc report_clock_tree {stage sram_pins} {
  set report [open $::build_dir/${stage}_clock.rpt w]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set latencies {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[lsearch -exact $::sram_masters [get_property [$pin instance] ref_name]] >= 0} {
        continue
      }
      lappend latencies [clock_arrival $pin $corner]
    }
    set latencies [lsort -real $latencies]
    set line [format "%s clock tree, %s: insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns over %d registers" \
      $stage $corner [lindex $latencies 0] [lindex $latencies end] $mean \
      [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies]]
    puts $line
    puts $report $line
    foreach pin $sram_pins {
      set arrival [clock_arrival $pin $corner]
      puts $report [format "  %s %.3f ns, %.3f ns before the mean" \
        [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
  }
  close $report
  report_clock_skew -scenes slow
  report_clock_skew -scenes fast -hold
}

# Extract the routes as sign-off does: the kit's rules and via resistances,
# with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one. The platform's rules read about 9% less capacitance at the slow corner
# and left setup 0.35 ns short there.
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signoff_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc write_signoff_parasitics {stage} {
  # Take the via resistances of the kit's technology LEF
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::signoff_rules
  set spef $::build_dir/$stage.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::signoff_capacitance {
    set file [open $::build_dir/${stage}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
  }
}

proc read_signoff_parasitics {stage} {
  write_signoff_parasitics $stage
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
}

# Drive each SRAM input from the side of its pins
# A driver placed beyond the SRAM reaches its pins only around the stack, and
# repairs then buffer that wire on the far side. A buffer beside the pins
# takes over such a load.
proc buffer_far_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(6.0 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK $pin]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set below [expr {$pin_y < $middle_y}]
      if {$driver_x >= [$box xMax] || ($below && $driver_y <= $pin_y) || (!$below && $driver_y >= $pin_y)} {
        continue
      }
      set buffer_y [expr {$below ? $pin_y - $gap : $pin_y + $gap}]
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
        -buffer_name sram_input_buffer -net_name sram_input
      incr count
    }
  }
  puts "SRAM inputs driven from beyond their SRAM: $count, each given a buffer beside its pin"
}
