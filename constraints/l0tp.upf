# Tetbury-L0TP power intent

upf_version 2.1
set_design_top l0tp

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_CH -elements {u_partition0 u_partition1 u_partition2 u_partition3}

# supplies
create_supply_port VDD_AON
create_supply_port VDD_CH
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_CH
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_CH -ports VDD_CH
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_CH -function {power VDD_CH} -function {ground VSS}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_CH -handle PD_CH.primary

# VDD_CH is switched outside the block, so no switch is declared here
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CH -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CH -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# isolation: the AND clamps are instantiated in the RTL (l0tp_clamp_and) on
# every partition output and placed in PD_AON at the partition pins, so the
# strategies only name them. Each partition has its own enable, the net
# clamp_enable[p] behind a kept buffer, which is 0 while the clamps isolate.
set_isolation ISO_CH0 -domain PD_CH -elements {u_partition0} -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_AON -location parent \
  -isolation_signal {clamp_enable[0]} -isolation_sense low
set_isolation ISO_CH1 -domain PD_CH -elements {u_partition1} -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_AON -location parent \
  -isolation_signal {clamp_enable[1]} -isolation_sense low
set_isolation ISO_CH2 -domain PD_CH -elements {u_partition2} -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_AON -location parent \
  -isolation_signal {clamp_enable[2]} -isolation_sense low
set_isolation ISO_CH3 -domain PD_CH -elements {u_partition3} -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_AON -location parent \
  -isolation_signal {clamp_enable[3]} -isolation_sense low
use_interface_cell ISO_CH0_CELLS -strategy ISO_CH0 -domain PD_CH -lib_cells {sg13g2_and2_1}
use_interface_cell ISO_CH1_CELLS -strategy ISO_CH1 -domain PD_CH -lib_cells {sg13g2_and2_1}
use_interface_cell ISO_CH2_CELLS -strategy ISO_CH2 -domain PD_CH -lib_cells {sg13g2_and2_1}
use_interface_cell ISO_CH3_CELLS -strategy ISO_CH3 -domain PD_CH -lib_cells {sg13g2_and2_1}

# the partitions and the top run at the same voltage, so no level shifters
