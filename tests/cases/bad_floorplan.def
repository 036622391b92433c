VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0tp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3741120 1852200 ) ;
COMPONENTS 8 ;
    - u_partition0 l0tp_partition + FIXED ( 20160 30240 ) N ;
    - u_partition1 l0tp_partition + FIXED ( 950400 30240 ) N ;
    - u_partition2 l0tp_partition + FIXED ( 1880640 30240 ) N ;
    - u_partition3 l0tp_partition + FIXED ( 2810880 30240 ) N ;
    - u_readout_buffer0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2071200 1733420 ) N ;
    - u_readout_buffer1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3600000 1067720 ) W ;
    - u_buffer_north sg13g2_buf_2 + FIXED ( 1200000 1700100 ) N ;
    - u_buffer_keepout sg13g2_buf_2 + FIXED ( 100320 1750140 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -370 ) ( 100 370 )
        + PLACED ( 1870560 1851830 ) N ;
    - adc_sample[0] + NET adc_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -370 ) ( 100 370 )
        + PLACED ( 44160 370 ) N ;
    - primitive_valid + NET primitive_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -370 ) ( 100 370 )
        + PLACED ( 1000320 1851830 ) N ;
    - readout_tvalid + NET readout_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -370 ) ( 100 370 )
        + PLACED ( 2900160 1851830 ) N ;
    - axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -370 ) ( 100 370 )
        + PLACED ( 0 1560300 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -370 ) ( 100 370 )
        + PLACED ( 3741120 1600200 ) N ;
    - VDD_AON + NET VDD_AON + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 467640 1848200 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 1402920 1848200 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 2338200 1848200 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 3273480 1848200 ) N ;
    - VDD_CH + NET VDD_CH + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 311760 4000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 935280 4000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 1558800 4000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 2182320 4000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 2805840 4000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 3429360 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 604960 3000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 1835200 3000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 3095680 3000 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 591480 1849200 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 1909320 1849200 ) N
      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )
        + FIXED ( 3149640 1849200 ) N ;
END PINS
END DESIGN
