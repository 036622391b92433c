# Top-level layout settings

# readout SRAM of the top
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# floorplan in um, on the site (0.48) and row (3.78) grid
set edge_margin 20.16
set partition_channel 20.16
set south_strip 30.24
set south_rows 2
set keepout_size 250.0
set west_pin_end 2.0
# The routed cells of the clock-gated top came to 1.213 times the scan
# netlist, with hold repair padding only the ends under its margin. The
# strip is sized for 67%, the middle of the 66% to 68% that the clock report
# holds, because the tree and repair differ by up to 2.5% of the cell area
# between layouts.
set north_utilization 0.67
set repair_growth 1.213
set readout_pin_gap 100.32
set macro_row_halo 1.0
set sram_side_halo 5.0
set sram_bottom_halo 3.0
set die_limit_mm2 7.0

# pins
set edge_layers_vertical {Metal2 Metal4}
set edge_layers_horizontal {Metal3 Metal5}
set west_pins {axil_* power_* rst_n}
set north_pins {primitive_* accept_*}
set readout_pins {readout_*}
set east_pins {scan_*}
set pin_size {0.20 0.74}

# scan chains of the top: {clock, chains}, numbered on from the first port
set scan_chains {clk 3 axil_clk 1}
set scan_first_port 16
set scan_out_gate sg13g2_and2_2

# grid of the strips: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs
set rail_width 0.44
set topmetal1_width 6.0
set topmetal1_pitch 80.0
set sram_strap_width 2.0
set sram_strap_pitch 10.08

# grid on TopMetal2: spines, trunks and taps, with TopMetal1 bridges
set tm2_space 2.0
set tm2_wide_space 5.0
set trunk_width 30.0
set south_spine {8.0 24.0}
set south_tap_height 6.0
set bridge_width 10.0
set south_plate_height 29.4
set vss_spine_width 29.0
set vss_spine_bands 2
set aon_spine_width 12.0
set north_tap_height 10.0
set tap_width 40.0
set north_vss_width 29.0
set bridge_overlap 40.0
set vdd_ch_taps 6
set vss_south_taps 3
set vss_north_taps 3
set vdd_aon_taps 4
