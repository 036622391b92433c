# Partition power grid

# Connect supply pins
add_global_connection -net VDD_CH -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CH -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_CH -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_CH -ground VSS

# Rails and upright TopMetal1 straps that become the block pins. Metal5 straps
# stay over the SRAMs, because across the rows they would block the rails'
# via stacks to TopMetal1 of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 30.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Cross the SRAMs' upright Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
