# Top-level clock tree

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
set started [clock seconds]

read_corner_stage place
read_constraints
set_corner_wires
set_dont_use $dont_use_cells
set_level_routing_layers

set block [ord::get_db_block]
set srams [instances_of $sram_master]
set partitions [instances_of $partition_master]

# Give each port that meets logic directly a buffer of its own. Every port
# needs one, and placement's repair took out some of those that synthesis
# kept. Internal loads of an output stay ahead of its buffer.
proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net isSpecial] || [$bterm getName] in {clk axil_clk}} {
    continue
  }
  set bare 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm]} {
      set bare 1
    }
    if {[$iterm isOutputSignal]} {
      set driven 1
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set bare 0
        break
      }
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [dbu_um $x] [dbu_um $y]]
  if {[$bterm getIoType] == "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer \
      -net_name port_buffer -location $location
  } elseif {$driven} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer \
      -net_name port_buffer -location $location]
    set inner [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] != $buffer} {
        $iterm connect $inner
      }
    }
  }
  incr port_buffers
}
puts "cts: $port_buffers ports given a buffer"

# Free the macro clock pins. The SRAMs and partitions join the built tree at
# points of their own, because the tree builder would give the SRAMs the
# registers' latency, and a partition brings a tree of its own.
proc free_clock_pins {insts names} {
  set freed {}
  foreach inst $insts {
    set pins {}
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        lappend pins $iterm
        $iterm disconnect
      }
    }
    lappend freed $inst $pins
  }
  return $freed
}
set sram_clock_pins [free_clock_pins $srams {A_CLK A_BIST_CLK}]
set partition_clock_pins [free_clock_pins $partitions {clk}]

# Build the trees, with at most 8 pins on a leaf (the kit's fanout limit).
# Name the inverters with the buffers: left to itself the tree builder kept
# to buffers on one placement and its cells took 7,064 um2 more (run 49).
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set clock_buffer_distance 200
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_cells \
  -sink_clustering_size $clock_leaf_fanout -distance_between_buffers $clock_buffer_distance
report_cts -out_file $build_dir/cts_tree.rpt

# Mend a clock net that drives registers with no buffer between
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated != "NULL" && [$gated getNet] != "NULL"} {
    lappend clock_sources [$gated getNet]
  }
}
foreach port {clk axil_clk} {
  lappend clock_sources [[$block findBTerm $port] getNet]
}
foreach net $clock_sources {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" \
        && [[$iterm getInst] findITerm GCLK] == "NULL"} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name clock_mend \
      -net_name clock_mend
    puts "clock: buffered [$net getName], which drove $registers registers"
  }
}

read_tree_constraints
estimate_parasitics -placement

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Nets of a clock's tree, from its port through buffers and inverters
proc tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc fanout_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Connect a clock input to the clk tree net that brings the arrival at a
# measured pin closest to a target at the slow corner. The port net is left
# to the root buffer alone, and each 0.1 mm between the net's driver and the
# input counts as 0.01 ns off the target, so that a new branch loads the tree
# little. Candidates are tried in order, each connected and timed, starting
# from a guess of the delay between and going on with the delay that the last
# try showed.
proc join_tree {input measure target {delay 0.1} {tries 10}} {
  lassign [$input getAvgXY] found x y
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set candidates {}
  foreach tree_net [tree_nets clk] {
    set driver [driver_of $tree_net]
    if {$tree_net == $port_net || $driver == "NULL" || [fanout_of $tree_net] >= 8
        || [feeds_macro $tree_net]} {
      continue
    }
    set arrival [rising_arrival [pin_name $driver] slow]
    if {$arrival == ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [dbu_um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    lappend candidates [list $tree_net $arrival [expr {$distance * 1e-4}]]
  }

  set tried {}
  set best {}
  for {set try 0} {$try < $tries && $try < [llength $candidates]} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate tree_net arrival penalty
      if {[lsearch -exact $tried $tree_net] < 0} {
        lappend ranked [list $tree_net $arrival [expr {abs($arrival + $delay - $target) + $penalty}]]
      }
    }
    lassign [lindex [lsort -real -index 2 $ranked] 0] tree_net net_arrival
    lappend tried $tree_net
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [rising_arrival $measure slow]
    $input disconnect
    set delay [expr {$arrival - $net_arrival}]
    if {$best == {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $tree_net $arrival]
    }
  }
  $input connect [lindex $best 0]
  estimate_parasitics -placement
  puts [format "clock: %s joins %s, arrival %.3f ns at %s at the slow corner against a target of %.3f ns" \
    [pin_name $input] [[lindex $best 0] getName] [lindex $best 1] $measure $target]
}

# Hang pins on the clk tree through a buffer of their own
proc hang_on_tree {name iterms buffer_master target {source ""}} {
  set block [ord::get_db_block]
  lassign [centre_of $iterms] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  if {$source != ""} {
    [$buffer findITerm A] connect $source
  } else {
    join_tree [$buffer findITerm A] [pin_name [lindex $iterms 0]] $target
  }
  return $buffer
}

# Mean clock latency of the partition's registers, which its view writer
# measured at each corner
proc insertion_delay {corner} {
  global partition_dir partition_master
  set path $partition_dir/${partition_master}_$corner.latency
  set file [open $path]
  set line [gets $file]
  close $file
  if {![regexp {^mean_register_latency ([0-9.]+) } $line -> delay]} {
    error "unparsed latency in $path: $line"
  }
  return $delay
}

# Partition clock pins at the registers' latency less the mean latency of
# the partition's registers, so that both levels' registers see the clock
# together. An offset above 0 would clock the partitions later on purpose.
# The allowance is for routing: the routed extraction adds about 0.13 ns to
# the latency of the top's registers that the placement estimate here does
# not show, and little to the partition pins, whose branches are single
# wires from the root (run 23). So the tree aims the partitions, and later
# the axil_clk tree, 0.1 ns late here, to end near the top's mean once
# routed.
set partition_clock_offset 0.0
set routed_allowance 0.10
set partition_latency [insertion_delay slow]
set register_latency [mean_clock_arrival clk slow]
puts [format "clock: mean register arrival of clk %.3f ns, partition registers %.3f ns, at the slow corner" \
  $register_latency $partition_latency]
set target [expr {$register_latency - $partition_latency + $partition_clock_offset + $routed_allowance}]

# The partition branches share one buffer on the root net, so that they
# all stand ahead of the delays that may follow the root. Joined one by one
# to the tree, the fourth once found the root net full and went below it.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root findITerm X] getNet]
set all_pins {}
foreach {partition pins} $partition_clock_pins {
  lappend all_pins {*}$pins
}
set hung [list [hang_on_tree partition_root $all_pins sg13g2_buf_16 $target $root_net]]
set partition_root_net [[[lindex $hung 0] findITerm X] getNet]
foreach {partition pins} $partition_clock_pins {
  lappend hung [hang_on_tree [$partition getName] $pins sg13g2_buf_16 $target $partition_root_net]
}
estimate_parasitics -placement
foreach {partition pins} $partition_clock_pins {
  puts [format "clock: %s/clk arrival %.3f ns at the slow corner against a target of %.3f ns" \
    [$partition getName] [rising_arrival [pin_name [lindex $pins 0]] slow] $target]
}

# Where the partition pins arrive late even from the root, the top's own
# registers are delayed instead: buffers go in after the root buffer, ahead
# of everything but the partition branches, one at a time while the
# partitions stay over 0.05 ns late. A placed partition has no tree of its
# own, and its unbuffered clock pin is left as it is.
proc partition_lateness {} {
  global partition_clock_pins partition_latency
  set late -1.0
  foreach {partition pins} $partition_clock_pins {
    set late [expr {max($late, [rising_arrival [pin_name [lindex $pins 0]] slow] + $partition_latency)}]
  }
  return [expr {$late - [mean_clock_arrival clk slow] - $::partition_clock_offset - $::routed_allowance}]
}
set root_delays 0
set lateness [partition_lateness]
while {$partition_latency > 0 && $lateness > 0.05 && $root_delays < 20} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_clock_buffer [[$iterm getInst] getName]]} {
      lappend loads [get_pins [pin_name $iterm]]
    }
  }
  lappend hung [insert_buffer -load_pins $loads -buffer_cell $clock_root_buffer \
    -buffer_name clock_root_delay -net_name clock_root_delay]
  estimate_parasitics -placement
  set lateness [partition_lateness]
  incr root_delays
}
puts [format "clock: %d buffers after the root, partitions %.3f ns from their target" \
  $root_delays $lateness]

# Partitions that arrive more than 0.04 ns before the latest one get buffers
# ahead of their own clock buffer, since they hang at different distances
# from the root
set latest -1.0
foreach {partition pins} $partition_clock_pins {
  set latest [expr {max($latest, [rising_arrival [pin_name [lindex $pins 0]] slow])}]
}
foreach {partition pins} $partition_clock_pins {
  set name [$partition getName]
  set buffer [$block findInst ${name}_clock_buffer]
  set arrival [rising_arrival [pin_name [lindex $pins 0]] slow]
  set added 0
  while {$latest - $arrival > 0.04 && $added < 4} {
    set delay [insert_buffer -load_pins [get_pins [pin_name [$buffer findITerm A]]] \
      -buffer_cell sg13g2_buf_16 -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    lappend hung $delay
    incr added

    # Size the new buffer to the arrival closest to the latest
    set best {}
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      $delay swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [rising_arrival [pin_name [lindex $pins 0]] slow]
      if {$best == {} || abs($latest - $trial) < abs($latest - [lindex $best 1])} {
        set best [list $master $trial]
      }
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set arrival [rising_arrival [pin_name [lindex $pins 0]] slow]
  }
  puts [format "clock: %s with %d delay buffers, arrival %.3f ns against the latest %.3f ns" \
    $name $added $arrival $latest]
}

# SRAM clocks about 0.5 ns ahead of the registers, for the hold of their inputs
set sram_clock_offset 0.5
set register_latency [mean_clock_arrival clk slow]
set index 0
foreach {sram pins} $sram_clock_pins {
  lappend hung [hang_on_tree readout_sram$index $pins sg13g2_buf_4 \
    [expr {$register_latency - $sram_clock_offset}]]
  incr index
}

# Gated branches at the registers' latency: the gate's clock input moves to
# the tree net that brings a register behind it to the mean, and the branch it
# leaves is taken out
proc register_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "CLK"} {
      return [pin_name $iterm]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        set found [register_behind [$output getNet]]
        if {$found != ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc prune_branch {net} {
  while {[fanout_of $net] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next == "NULL"} {
      return
    }
    set net $next
  }
}

set register_latency [mean_clock_arrival clk slow]
set gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated != "NULL" && [$gated getNet] != "NULL"} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated [$inst findITerm GCLK]
  set input [$inst findITerm CLK]
  set old_net [$input getNet]
  set measure [register_behind [$gated getNet]]
  set arrival [rising_arrival $measure slow]
  if {$arrival == "" || abs($arrival - $register_latency) < 0.05} {
    continue
  }
  $input disconnect
  set behind [expr {$arrival - [rising_arrival [pin_name [driver_of $old_net]] slow]}]
  join_tree $input $measure $register_latency $behind
  prune_branch $old_net
}

# Delay the register clock's tree to the core clock's, since the two are
# timed as one synchronous pair. Buffers go in one at a time at the port,
# beside the root, until the next one would overshoot. The small axil_clk
# tree gains little in the routed extraction either (0.02 ns against the
# core tree's 0.14 ns in run 26), so it takes the same allowance.
set register_latency [expr {[mean_clock_arrival clk slow] + $routed_allowance}]
set register_port_net [[$block findBTerm axil_clk] getNet]
set root [[lindex [$register_port_net getITerms] 0] getInst]
set root_location [list [dbu_um [[$root getBBox] xMin]] [dbu_um [[$root getBBox] yMin]]]
set axil_latency [mean_clock_arrival axil_clk slow]
set step 0.1
set added 0
while {$axil_latency + $step / 2 < $register_latency && $added < 20} {
  lappend hung [insert_buffer -net [$register_port_net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name axil_clock_delay -net_name axil_clock_delay -location $root_location]
  estimate_parasitics -placement
  set latency [mean_clock_arrival axil_clk slow]
  set step [expr {$latency - $axil_latency}]
  set axil_latency $latency
  incr added
}
puts [format "clock: %d buffers ahead of the axil_clk tree, mean register arrival %.3f ns against %.3f ns of clk and the allowance" \
  $added $axil_latency $register_latency]

# Keep the hand-placed clock cells out of the repairs
foreach inst $hung {
  set_dont_touch [get_cells [$inst getName]]
}

# Repair slew and load in both the functional and the shift mode, since the
# functional case analysis holds some scan nets constant and hides them. The
# register and configuration buses cross the die, and weak drivers on them
# lost 0.3 ns once routed: wires over 0.6 mm are cut, and slews are kept
# under a fifth of the kit's limit of 2.5 ns.
set max_wire_length 600
set slew_margin 80
read_tree_constraints $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
read_tree_constraints
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin

# Port budgets follow the finished tree; repair setup, then hold with margin.
# Setup keeps 0.12 ns in hand, which the global route took from the tree's
# slack in the first runs. Buffers stay, so that every port keeps its own.
set setup_margin 0.12
set hold_margin 0.1
report_corner_timing cts_before_repair
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

set late_registers [delay_register_clocks $setup_margin -placement]
puts "cts: $late_registers clock buffers added for useful skew"

repair_timing -hold -hold_margin $hold_margin {*}$::hold_missed_only
detailed_placement
optimize_mirroring
check_placement -verbose

# Latency and skew of each clock at the registers and the macro pins
proc clock_report {} {
  global timing_corners partition_clock_pins sram_clock_pins partition_dir partition_master
  set report [open $::build_dir/cts_clocks.txt w]
  foreach corner $timing_corners {
    foreach clock {clk axil_clk} {
      set arrivals {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [$pin instance] ref_name]] \
            || [string match *lgcp* [get_property [$pin instance] ref_name]]} {
          continue
        }
        set arrival [rising_arrival [get_full_name $pin] $corner $clock]
        if {$arrival != ""} {
          lappend arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set line [format "%s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $corner $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
      puts "clock report: $line"
      puts $report $line
      if {$clock == "clk"} {
        set core_mean $mean
      }
    }
    set tree [insertion_delay $corner]
    foreach {inst pins} [concat $partition_clock_pins $sram_clock_pins] {
      foreach iterm $pins {
        set arrival [rising_arrival [pin_name $iterm] $corner]
        set inside [expr {[[$iterm getInst] getMaster] == [[ord::get_db] findMaster $partition_master] ? $tree : 0.0}]
        set line [format "%s %s: arrival %.3f ns, with its own tree %.3f ns, %+.3f ns from the register mean" \
          $corner [pin_name $iterm] $arrival [expr {$arrival + $inside}] [expr {$arrival + $inside - $core_mean}]]
        puts "clock report: $line"
        puts $report $line
      }
    }
  }
  close $report
}

estimate_parasitics -placement
check_clamps cts
clock_report
report_clock_skew > $build_dir/cts_skew.rpt
report_corner_timing cts
report_design_area
write_stage cts
puts "cts: [expr {[clock seconds] - $started}] s"
