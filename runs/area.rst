Release 2.1: the top's area by class
====================================

Release 2.0's top came to 70.1% utilization against the clock report's
window of 66% to 68%: its routed cells grew 1.265 times over the scan
netlist, where the north strip is sized for a growth of 1.207. Release 2.1
finds where the extra area went, removes what had no cause, and keeps the
outline, the RTL and every margin of release 2.0.

The tables come from ``make area-classes`` (``scripts/area_classes.py``) on
each layout's stage DEFs. Each routed cell is classed by the name that the
step which made it gives (``clkbuf_``, ``hold``, ``rebuffer``,
``load_slew``, ``fanout``, ``port_buffer``, ``late_clock`` and the others),
its stage of origin is the first stage DEF that holds it, and a cell of the
synthesized netlist counts at the area of its scan twin, with any change
of size in a row of its own. Cells count as utilization counts them:
antenna diodes are in, spares, fill, decap, taps and end cells are out. A
name that matches no class stops the report, and ``make
area-classes-bad`` shows that on a DEF with one renamed hold buffer.

The top
-------

Cell area in um² (cells in brackets). Release 1.3 is the layout of run 33
with both ECOs (run 35); release 2.0 is run 36; trial A and trial A+B are
runs 38 and 37 below, built from release 2.0's netlist and floorplan.

==================================  ================  ================  ================  ================
class                               release 1.3       release 2.0       trial A           trial A+B
==================================  ================  ================  ================  ================
logic of the scan netlist           151,267 (16,857)  142,543 (15,237)  142,543 (15,237)  142,543 (15,237)
flops of the scan netlist           349,031 (5,496)   349,844 (5,509)   349,844 (5,509)   349,844 (5,509)
clock gates                         31 (1)            5,830 (189)       5,830 (189)       5,830 (189)
tie cells of the netlist            58 (8)            58 (8)            58 (8)            58 (8)
sizing up                           2,709 (1,008)     2,700 (1,028)     2,542 (991)       2,130 (809)
sizing down                         -314 (154)        -390 (164)        -399 (166)        -419 (178)
clock buffers and inverters         15,577 (909)      24,676 (2,010)    24,612 (2,003)    24,640 (2,006)
useful-skew clock buffers           381 (42)          807 (89)          816 (90)          807 (89)
hold buffers and delay cells        8,054 (1,052)     20,842 (2,718)    3,914 (479)       4,012 (492)
setup-repair buffers                38,981 (4,850)    43,705 (5,219)    39,135 (4,853)    38,621 (4,853)
logic rebuilt by setup repair       4,160 (443)       4,870 (531)       4,832 (531)       4,815 (531)
slew, load and wire-length buffers  35,936 (3,994)    39,001 (4,209)    37,763 (4,209)    34,706 (3,797)
port buffers                        3,188 (299)       4,021 (316)       4,235 (316)       4,206 (316)
tie cells added by repair           1,989 (274)       1,989 (274)       1,989 (274)       1,989 (274)
antenna diodes                      9,204 (1,691)     9,194 (1,689)     9,188 (1,688)     9,177 (1,686)
scan output gates                   42 (4)            42 (4)            42 (4)            42 (4)
**routed cells**                    **620,293**       **649,729**       **626,942**       **623,000**
scan netlist                        516,384           513,619           513,619           513,619
growth over the scan netlist        1.201             1.265             1.221             1.213
utilization (926,837 um² of rows)   66.9%             70.1%             67.6%             67.2%
==================================  ================  ================  ================  ================

The scan netlist's cells that placement removed (synthesis buffers) are
left out of the rows above: 15,379 um² in release 1.3 and 15,344 um² in
release 2.0.

Where release 2.0's 29,400 um² over release 1.3 went:

* Hold buffers, +12,800 um². 16,963 um² of release 2.0's 20,842 came from
  one round, the hold repair after the first detailed route. It found 117
  ends under the hold margin of 0.1 ns (worst +0.071 ns, so none under
  zero) and added 2,268 buffers: 1,448 of them end on a scan data pin,
  2,223 each serve one end, and 2,189 are ``sg13g2_buf_1``. The router's
  hold repair also pads ends that meet its margin narrowly, and a scan hop
  from one flop's output to the next flop's scan input meets it by little.
  Across all stages 1,663 hold cells ended on scan pins, so in scan shift
  at the fast corner, against 297 in release 1.3.
* Clock buffers and inverters, +9,100 um². In trial A+B, 1,437 of the 2,006
  clock cells (14,942 um²) lie behind the 189 clock gates, and the free
  tree of ``clk`` is 534 cells (9,166 um²) against 826 (13,704 um²) in
  release 1.3. With the kit's fanout limit of 8, every gated group of more
  than eight flops needs leaf buffers of its own below its gate.
* Clock gates, +5,800 um², which the power goals pay for.
* Setup and slew repair, +8,500 um². The setup repair on global routes
  sized every cell for slack and area (1,449 up, 585 down) and added 412
  buffers for 6 failing ends, and the ECO stage's setup repair added 366
  buffers for 7 ends within 0.1 ns of the margin.
* Port buffers, flops and useful skew, +2,100 um² together.
* Logic of the scan netlist, -8,700 um², from the folded RTL.

Measures
--------

Each measure was stated with its estimate, from the release 2.0 figures
above, before the first trial. None changes the clock tree's structure,
the floorplan, the RTL or a margin: setup keeps 0.12 ns in hand after the
tree and 0.1 ns on global routes, hold keeps 0.1 ns, and sign-off's
uncertainties are those of the specification.

==  ============================================  ===================  ==================  ===========================================
    measure                                       estimate (um²)       measured (um²)      cost
==  ============================================  ===================  ==================  ===========================================
A   hold repair pads only the ends under its      -14,000 to -16,000   -22,787 (run 38)    the ends that meet the margin keep only
    margin, at every hold repair of the top                                                it: sign-off hold +0.101 to +0.087 ns
B   setup repair after the tree changes only      -3,000 to -4,000     -3,942 (run 37      flow setup at the last stage +0.121 to
    the cells of failing paths (global routes,                         against run 38)     +0.006 ns; sign-off setup +0.198 to
    after detailed routing, ECO stage)                                                     +0.169 ns
C   north strip rows from the growth measured     0 (83 rows stay)     0: 83 rows          none
    on the clock-gated layout (x 1.213)
==  ============================================  ===================  ==================  ===========================================

Measure A took more than estimated because, with the hold buffers gone,
the setup repair needed fewer buffers too: the ECO stage's 366 setup
buffers (3,649 um²) were not needed, and the slew repair after the tree
added 918 um² less.

The router's two options sit in ``tools/layout_options.tcl`` (see the
tools' description, Repair options), since OpenROAD has neither.

Trials
------

Runs 37 and 38 were built from release 2.0's synthesized netlist and
floorplan, byte-identical to run 36's, on 8 threads. Only the top was laid
out again; the partition and its views are run 36's.

==============  ===========  ==================  ===================  =====================================
run             routed um²   utilization         flow, last stage     sign-off slack and clocks
                                                 (setup / hold, ns)   (``--only slack,electrical,clocks``)
==============  ===========  ==================  ===================  =====================================
36, release     649,729      70.1%               +0.046 / +0.078      setup +0.270, hold +0.101 (whole run)
2.0
37, A+B         623,000      67.2%               +0.006 / +0.054      PASS: setup +0.169, hold +0.090
38, A           626,942      67.6%               +0.121 / +0.054      PASS: setup +0.198, hold +0.087
==============  ===========  ==================  ===================  =====================================

Measure C needed no trial: the floorplan's own derivation gives 83 rows at
a growth of 1.213, as it did at 1.207.

Not taken
---------

* The clock cells behind the gates (14,942 um²). Gates placed at their
  group's centre would shorten the gated nets, but the leaf count is set
  by the fanout limit, not by wire. Left, since the window is met.
* The chain order. After measure A, 295 hold cells (about 2,300 um²) end
  on scan pins, a small share; ordering each chain by clock gate would
  change the chains' hops and their scan test, for little area.
* The scan enable's and the core reset's buffer trees (267 and 213 of the
  slew buffers), which their fanout needs.

The partition
-------------

The partition stays at release 2.0's layout, at 63.4% in its window of
62% to 64%. Cell area in um² (cells in brackets):

==================================  ================  ================
class                               release 1.3       release 2.0
==================================  ================  ================
logic of the scan netlist           213,896 (22,339)  205,829 (21,466)
flops of the scan netlist           235,315 (3,704)   235,311 (3,704)
clock gates                         1,974 (64)        3,979 (129)
tie cells of the netlist            15 (2)            15 (2)
sizing up                           1,090 (373)       884 (302)
sizing down                         -630 (227)        -700 (238)
clock buffers and inverters         10,464 (926)      15,410 (1,201)
hold buffers and delay cells        1,972 (217)       6,457 (799)
setup-repair buffers                33,477 (4,402)    35,796 (4,338)
logic rebuilt by setup repair       5,403 (571)       6,249 (645)
slew, load and wire-length buffers  8,410 (1,047)     7,923 (974)
port buffers                        5,133 (598)       4,614 (398)
SRAM input buffers                  44 (3)            44 (3)
tie cells added by repair           7,352 (1,013)     7,352 (1,013)
antenna diodes                      1,072 (197)       1,078 (198)
**routed cells**                    **523,915**       **530,240**
scan netlist                        466,343           459,617
growth over the scan netlist        1.123             1.154
utilization (836,749 um² of rows)   62.6%             63.4%
==================================  ================  ================

Of release 2.0's 6,457 um² of hold cells, 4,224 came from the ECO stage's
repair, which still pads ends that meet its margin. Measure A would take
most of it, but the partition is within its window and its layout stays.

Modes and corners of origin
---------------------------

======================================  =====================================================
class                                   mode and corner
======================================  =====================================================
hold buffers                            fast corner. Top, trial A+B: 295 end on scan pins
                                        (scan_shift), 105 on register data pins, 32 on
                                        partition pins, 25 on output ports, 65 in logic
                                        (functional)
setup-repair buffers, rebuilt logic,    functional mode at the slow corner; at placement
sizing                                  with ideal clocks
slew, load and wire-length buffers      both modes: after the tree the shift mode's pass
                                        comes first (2,371 of release 2.0's 2,405 buffers
                                        of that stage), then the functional one
useful-skew buffers                     functional mode at the slow corner, global routes
clock buffers and inverters             the tree builder, and the ECO stage's balance of
                                        the trees at both corners
port buffers                            one at each port, after the tree
antenna diodes                          one beside each partition input (1,684), the rest
                                        from antenna repair
tie cells                               placement's slew and load repair
======================================  =====================================================
