// Testbench file list
-DFUNCTIONAL
rtl/l0tp_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/cells/sg13g2_cells.sv
-y rtl/common
-y rtl/partition
-y rtl/top
+libext+.sv
tb/l0tp_model_pkg.sv
tb/l0tp_stimulus_pkg.sv
tb/l0tp_tb.sv
