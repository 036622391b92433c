# Metal-only ECO 2 of the top

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
source flow/eco.tcl
source flow/top/eco_procedures.tcl
set started [clock seconds]

# Start from the top of release 1.2, which ECO 1 left routed and filled
eco_start $::env(FLOW_ECO_START_DIR)
eco_time_start
global_route -start_incremental

# hit_mask from the tree that takes it to the partitions, near the
# sequencer, since its register holds it inverted. The flag that says every
# lane can hold its energy goes in the cluster beside it.
set hit_mask [nearest_net [tree_nets [tree_root [pin_net u_partition0 hit_mask]]] spare_xor2_9]
set complete [new_net eco2_lanes_complete]
set complete_n [new_net eco2_lanes_complete_n]
connect_pin spare_dfrbp_9 Q $complete
connect_pin spare_dfrbp_9 Q_N $complete_n
reset_flop spare_dfrbp_9

# The count waits while hit_mask and the flag differ. The wait is buffered
# once, since it goes to a multiplexer in each of five clusters to the west.
set waiting_raw [new_net eco2_count_wait_raw]
set waiting [new_net eco2_count_wait]
connect_pin spare_xor2_9 A $hit_mask
connect_pin spare_xor2_9 B $complete
connect_pin spare_xor2_9 X $waiting_raw
connect_pin spare_buf_9 A $waiting_raw
connect_pin spare_buf_9 X $waiting

# Hold-off count, bit 0 in the west cluster and one bit a cluster eastward,
# so that each bit's carry goes only to the next cluster. Each bit's
# multiplexer loads the wait value: 0, or for bit 2 the inverted flag, so
# that the count waits at 4 while masked and at 0 while running.
set bit_cells {spare_dfrbp_0 spare_dfrbp_11 spare_dfrbp_6 spare_dfrbp_7 spare_dfrbp_8}
set bit_clusters {0 11 6 7 8}
set count {}
foreach cell $bit_cells index {0 1 2 3 4} {
  set net [new_net eco2_count_$index]
  connect_pin $cell Q $net
  reset_flop $cell
  lappend count $net
}

# Bit 0 toggles from its inverted output
set count_0_n [new_net eco2_count_0_n]
set next [new_net eco2_count_next_0]
connect_pin spare_dfrbp_0 Q_N $count_0_n
connect_pin spare_mux2_0 A0 $count_0_n
connect_pin spare_mux2_0 S $waiting
connect_pin spare_mux2_0 X $next
connect_pin spare_dfrbp_0 D $next

# Bits 1 to 4 add the carry of the bits below, and pass it on
set carry [lindex $count 0]
foreach index {1 2 3 4} {
  set cluster [lindex $bit_clusters $index]
  set bit [lindex $count $index]
  set sum [new_net eco2_count_sum_$index]
  set next [new_net eco2_count_next_$index]
  set carry_out [new_net [expr {$index < 4 ? "eco2_count_carry_[expr {$index + 1}]" : "eco2_count_rise"}]]
  connect_pin spare_xor2_$cluster A $bit
  connect_pin spare_xor2_$cluster B $carry
  connect_pin spare_xor2_$cluster X $sum
  connect_pin spare_mux2_$cluster A0 $sum
  connect_pin spare_mux2_$cluster S $waiting
  connect_pin spare_mux2_$cluster X $next
  if {$index == 2} {
    connect_pin spare_mux2_$cluster A1 $complete_n
  }
  connect_pin [lindex $bit_cells $index] D $next
  connect_pin spare_and2_$cluster A $carry
  connect_pin spare_and2_$cluster B $bit
  connect_pin spare_and2_$cluster X $carry_out
  set carry $carry_out
}

# The flag clears at a count of 20 while hit_mask is set and sets at 31
# while it is clear
set kept [new_net eco2_complete_kept]
set reached [new_net eco2_complete_reached]
set complete_next [new_net eco2_complete_next]
connect_pin spare_a21oi_9 A1 [lindex $count 4]
connect_pin spare_a21oi_9 A2 [lindex $count 2]
connect_pin spare_a21oi_9 B1 $complete_n
connect_pin spare_a21oi_9 Y $kept
connect_pin spare_or2_9 A $complete
connect_pin spare_or2_9 B $carry
connect_pin spare_or2_9 X $reached
connect_pin spare_mux2_9 A0 $reached
connect_pin spare_mux2_9 A1 $kept
connect_pin spare_mux2_9 S $hit_mask
connect_pin spare_mux2_9 X $complete_next
connect_pin spare_dfrbp_9 D $complete_next

# The output register of ECO 1 takes its input through a multiplexer whose
# other input stays on its tie-low, so that it is 0 while the flag is clear
set valid_d [$block findNet eco1_primitive_valid_d]
if {$valid_d eq "NULL"} {
  error "eco: no net eco1_primitive_valid_d in the start"
}
set gated_d [new_net eco2_primitive_valid_d]
connect_pin spare_mux2_5 A1 $valid_d
connect_pin spare_mux2_5 S $complete
connect_pin spare_mux2_5 X $gated_d
connect_pin spare_dfrbp_5 D $gated_d [$valid_d getName]

eco_finish
