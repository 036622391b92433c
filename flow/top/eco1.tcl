# Metal-only ECO 1 of the top

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
source flow/eco.tcl
source flow/top/eco_procedures.tcl
set started [clock seconds]

# Start from the routed and filled top of release 1.1
eco_start build/l0tp
eco_time_start
global_route -start_incremental

# All four clamps open. The clamp enables start beside the sequencer, in
# the east of the strip, so the AND of the four is made there: a NAND gate
# for partitions 1 and 2 and a NOR in the cluster over their roots, and a
# NAND for partitions 0 and 3 one cluster west, where partition 0's tree
# starts and partition 3's tree ends.
set clamps_12_n [new_net eco1_clamps_12_n]
set clamps_03_n [new_net eco1_clamps_03_n]
set lanes_open_d [new_net eco1_lanes_open_d]
connect_pin spare_nand2_2 A [nearest_net [clamp_enable_nets 1] spare_nand2_2]
connect_pin spare_nand2_2 B [nearest_net [clamp_enable_nets 2] spare_nand2_2]
connect_pin spare_nand2_2 Y $clamps_12_n
connect_pin spare_nand2_4 A [nearest_net [clamp_enable_nets 0] spare_nand2_4]
connect_pin spare_nand2_4 B [nearest_net [clamp_enable_nets 3] spare_nand2_4]
connect_pin spare_nand2_4 Y $clamps_03_n
connect_pin spare_nor2_2 A $clamps_12_n
connect_pin spare_nor2_2 B $clamps_03_n
connect_pin spare_nor2_2 Y $lanes_open_d

# Five stages of the clamp state, one spare flop a cluster, ending west of
# the output register's cluster
set previous $lanes_open_d
set stage 0
foreach cell {spare_dfrbp_2 spare_dfrbp_3 spare_dfrbp_4 spare_dfrbp_1 spare_dfrbp_10} {
  set output [new_net eco1_lanes_open_$stage]
  connect_pin $cell D $previous
  connect_pin $cell Q $output
  reset_flop $cell
  set previous $output
  incr stage
}

# The output register, fed by the next state of the sectors' valid
set valid_d [new_net eco1_primitive_valid_d]
set valid [new_net eco1_primitive_valid]
connect_pin spare_and2_5 A [note_tap [pin_net $running_register D]]
connect_pin spare_and2_5 B $previous
connect_pin spare_and2_5 X $valid_d
connect_pin spare_dfrbp_5 D $valid_d
connect_pin spare_dfrbp_5 Q $valid
reset_flop spare_dfrbp_5

# Move the port's buffer chain from the sectors' register to the new one
set port_net [[$block findBTerm primitive_valid] getNet]
set first_buffer ""
set net $port_net
while {1} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "eco: primitive_valid has no driver"
  }
  if {[[$driver getInst] getName] eq $running_register} {
    break
  }
  if {![is_buffer [$driver getInst]]} {
    error "eco: primitive_valid is driven by [[$driver getInst] getName], not through buffers from $running_register"
  }
  set first_buffer [$driver getInst]
  set net [[$first_buffer findITerm A] getNet]
}
if {$first_buffer eq ""} {
  error "eco: no buffer between $running_register and primitive_valid"
}
set iterm [$first_buffer findITerm A]
$iterm disconnect
$iterm connect $valid
puts "eco: [$first_buffer getName]/A on [$valid getName]"

eco_finish
