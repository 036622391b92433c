VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0tp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3741120 1852200 ) ;
ROW ROW_0 CoreSite 0 1538460 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 1542240 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 1546020 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 1549800 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 1553580 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 1557360 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 1561140 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 1564920 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 1568700 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 1572480 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 1576260 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 1580040 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 1583820 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 1587600 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 1591380 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 1595160 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 1598940 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 1602720 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 1606500 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 1610280 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 1614060 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 1617840 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 1621620 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 1625400 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 1629180 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 1632960 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 1636740 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 1640520 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 1644300 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 1648080 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 1651860 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 1655640 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 1659420 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 1663200 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 1666980 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 1670760 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 1674540 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 1678320 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 1682100 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 1685880 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 0 1689660 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 0 1693440 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 0 1697220 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 0 1701000 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 0 1704780 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 0 1708560 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 0 1712340 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 0 1716120 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 0 1719900 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 0 1723680 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 0 1727460 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 0 1731240 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 0 1735020 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 0 1738800 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 0 1742580 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 0 1746360 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 0 1750140 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 0 1753920 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 0 1757700 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 0 1761480 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 0 1765260 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 0 1769040 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 0 1772820 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 0 1776600 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 0 1780380 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 0 1784160 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 0 1787940 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 0 1791720 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 0 1795500 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 0 1799280 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 0 1803060 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 0 1806840 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 0 1810620 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 0 1814400 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 0 1818180 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 0 1821960 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 0 1825740 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 0 1829520 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 0 1833300 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 0 1837080 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 0 1840860 N DO 7794 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 0 1844640 FS DO 7794 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 0 1848420 N DO 7794 BY 1 STEP 480 0 ;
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
