# Top-level pin plan

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Follow a port through buffers to the partition pin that it reaches
proc partition_pin_of {port_name partition_master} {
  set nets [list [port_net $port_name]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] == $partition_master} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] != $partition_master} {
          set output [$inst findITerm X]
          if {$output != "NULL" && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

# Place every port on the side the interface gives it. Sample ports go
# under the partition pin they reach, the core clock to the north centre.
proc place_top_pins {} {
  global block partitions srams partition_master site_width row_top keepout_size west_pin_end \
    sram_width sram_height readout_pin_gap west_pins north_pins readout_pins east_pins \
    edge_layers_horizontal edge_layers_vertical pin_size
  set die_box [$block getDieArea]
  set die_top [dbu_um [$die_box yMax]]
  set die_right [dbu_um [$die_box xMax]]

  # samples: under the partition pin that each one reaches, else spread under its partition
  set adc_ports [ports_matching {adc_sample*}]
  set lanes_per_partition [expr {[llength $adc_ports] / [llength $partitions]}]
  set unmatched 0
  foreach port $adc_ports {
    regexp {\[([0-9]+)\]} $port -> bit
    set target [partition_pin_of $port $partition_master]
    if {$target != "NULL"} {
      set box [$target getBBox]
      set x [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set partition [lindex $partitions [expr {$bit / $lanes_per_partition}]]
      set box [$partition getBBox]
      set step [expr {[dbu_um [$box dx]] / $lanes_per_partition}]
      set x [expr {[dbu_um [$box xMin]] + ($bit % $lanes_per_partition + 0.5) * $step}]
      incr unmatched
    }
    place_pin -pin_name $port -layer Metal2 -location [list [snap $x $site_width] 0] \
      -pin_size $pin_size
  }
  puts "pins: [llength $adc_ports] sample pins, $unmatched not under a partition pin"

  # core clock at the north edge centre
  place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {$die_right / 2}] $site_width] $die_top] \
    -pin_size $pin_size

  # west: register interface and power handshake, between the partition row and the keep-out
  set west_low [expr {$row_top + $west_pin_end}]
  set west_high [expr {$die_top - $keepout_size - $west_pin_end}]
  set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:$west_low-$west_high

  # north: primitives and accepts from the keep-out to the first SRAM, readout between the SRAMs
  set first_sram_left [dbu_um [[[lindex $srams 0] getBBox] xMin]]
  set_io_pin_constraint -pin_names [ports_matching $north_pins] \
    -region top:[expr {$keepout_size + 20.0}]-[expr {$first_sram_left - 20.0}]
  set readout_low [expr {$first_sram_left + $sram_width + 4.0}]
  set readout_high [expr {$readout_low + $readout_pin_gap - 8.0}]
  set_io_pin_constraint -pin_names [ports_matching $readout_pins] -region top:$readout_low-$readout_high

  # east: scan, beside the north strip and below the SRAM at the corner
  set east_low [expr {$row_top + 2.0}]
  set east_high [expr {$die_top - $sram_height - 2.0}]
  set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:$east_low-$east_high

  place_pins -hor_layers $edge_layers_horizontal -ver_layers $edge_layers_vertical \
    -min_distance 2 -min_distance_in_tracks
}
