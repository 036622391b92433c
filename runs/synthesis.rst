Synthesis and outline
=====================

Both levels were synthesized at the slow corner (1.08 V, 125 °C) against the
functional constraints, with every RTL register kept. The top was built with
the partition as a black box, read from the partition's slow timing view.
You can repeat the run and the outline figures with::

    make synth-partition views-partition synth-top
    python3 scripts/outline.py build/l0tp_partition/synth.v --top l0tp_partition \
      --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
      --utilization 0.62 --width 900.48
    python3 scripts/outline.py build/l0tp/synth.v --top l0tp --blocks l0tp_partition \
      --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
      --utilization 0.66 --width 3700.80 --blocked 62500

Netlists
--------

Areas are the Liberty areas of the cells in the netlist. Scan adds the
difference between each flop and its scan twin (``sg13g2_dfrbpq_1`` at
49.0 um² becomes ``sg13g2_sdfrbpq_1`` at 63.5 um²). The first synthesis had
eight channels a partition; ``CHANNELS_PER_PARTITION`` was then lowered to
six, and the outline below is derived from that netlist.

===================================  ===============  ===============  ==============
figure                               partition, 8     partition, 6     top, 6
===================================  ===============  ===============  ==============
standard cells                       38,288           29,455           21,984
flops                                4,762            3,960            4,547
SRAMs                                5                5                2
standard-cell area                   554,425 um²      437,414 um²      378,773 um²
SRAM area                            481,333 um²      481,333 um²      186,361 um²
standard-cell area with scan flops   623,836 um²      495,279 um²      444,795 um²
planned cells                        26,000           26,000           24,000
planned flops, at most               about 4,000      about 4,000      about 4,000
===================================  ===============  ===============  ==============

At six channels the partition has 1.13 times its planned cells and meets its
flop budget. The top has fewer cells than planned but 14% more flops. Flops
are half the partition's cell area once they carry scan.

Partition outline
-----------------

The width stays at 910.08 um (the SRAM stack and the 190 um east strip), and
the height follows from the area at 62% utilization:

================================================  ======================  ======================
step                                              8 channels              6 channels
================================================  ======================  ======================
cell area with scan flops                         623,836 um²             495,279 um²
with clock tree and repair (1.15)                 717,412 um²             569,571 um²
free area at 62%                                  1,157,116 um²           918,662 um²
core area with the SRAMs                          1,638,449 um²           1,399,995 um²
core height at 900.48 um wide                     1,819.5 um              1,554.7 um
rows of 3.78 um                                   482                     412
die with 4.80 um and 3.78 um core margins         910.08 x 1,829.52 um    910.08 x 1,564.92 um
================================================  ======================  ======================

The floorplan puts the SRAM stack (785 um) under a 40 um north band, so the
south band for the channel pipelines is about 725 um tall, against 660 um in
the plan.

Die
---

The top's own cells need 511,514 um² with tree and repair, or 775,022 um² of
free area at 66%. With the keep-out and the two readout SRAMs that is a north
strip of 276.7 um across 3,700.80 um of core. The strip stays at 321.30 um,
which the keep-out and the west pin band below it need.

==========================  ==================  ====================  ====================
figure                      plan                8 channels            6 channels
==========================  ==================  ====================  ====================
partition                   910 x 1,500 um      910.08 x 1,829.52 um  910.08 x 1,564.92 um
die width                   3,740 um            3,741.12 um           3,741.12 um
die height                  1,850 um            2,181.06 um           1,916.46 um
die area                    6.92 mm²            8.16 mm²              7.17 mm²
aspect                      2.02:1              1.72:1                1.95:1
==========================  ==================  ====================  ====================

At six channels the die is still 0.17 mm² (2.4%) over the 7 mm² limit. At a
width of 3,741.12 um the limit allows a height of 1,871.1 um, so a partition
of at most 1,519.56 um (400 rows). That holds its cells at 62% only if the
scan netlist shrinks from 495,279 um² to 474,539 um², by 20,740 um² (4.2%),
for example by removing some 330 flops that serve no function. The same
partition at its present size would run at 64.7%. The outline above stays in
the floorplan until the RTL changes, and must then be derived again.

Not checked
-----------

The growth of 15% for tree and repair is the plan's figure. Placement added
8% over the scan netlist (533,604 um² of cells), before the clock tree and
hold repair.
