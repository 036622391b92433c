Timing constraints
==================

Tetbury-L0TP runs on two related clocks, the 155 MHz core clock ``clk`` and
the register clock ``axil_clk``, which the chip divides from ``clk`` with
rising edges aligned. The top level ``l0tp`` is timed in three modes and the
channel partition ``l0tp_partition`` in two. The constraints are at least as
strict as the specification's limits, and every exception carries its reason
in the SDC, right above it.

Each mode has its own SDC under ``constraints/``, named
``<level>.<mode>.sdc``. It creates the clocks, sets the case analysis and
the port budgets of its mode, and then sources ``<level>.common.tcl``, which
holds the derates, drivers, loads, port delays by interface and the
asynchronous inputs. The sign-off configuration and the flow read the mode
files from the project's root.

Clocks
------

==========  ============  ===========  =============  =============  ===================
clock       port          period (ns)  setup          hold           modes
                                       uncertainty    uncertainty
==========  ============  ===========  =============  =============  ===================
clk         ``clk``       6.4516       0.194 ns       0.05 ns        functional,
                                                                     channel_off
axil_clk    ``axil_clk``  12.9032      0.387 ns       0.05 ns        functional,
                                                                     channel_off
clk         ``clk``       50.0         1.5 ns         0.05 ns        scan_shift
axil_clk    ``axil_clk``  50.0         1.5 ns         0.05 ns        scan_shift
==========  ============  ===========  =============  =============  ===================

Both clocks start with a rising edge at time 0 and stay in one clock group,
so paths between them are timed as synchronous paths on the nearest pair of
edges (6.45 ns from ``clk`` to ``axil_clk`` and back). No synchronizer is
needed between them, and the two trees must be balanced to each other at the
top. The partition has ``clk`` only.

Every mode derates cells and nets by 5% early and late. Clocks are ideal in
the SDC. The flow and sign-off propagate them once the tree is built.

Modes
-----

===============  ========  ===================================================
mode             levels    case analysis
===============  ========  ===================================================
``functional``   both      ``scan_enable`` = 0, ``scan_mode`` = 0
``channel_off``  top       as functional, and the power sequencer's
                           ``clamp_open`` registers at 0 (clamps closed)
``scan_shift``   both      ``scan_enable`` = 1, ``scan_mode`` = 1
===============  ========  ===================================================

``channel_off`` times the top while the partitions are off. The case is set
on the output pins of the sequencer's ``clamp_open`` registers and propagates
through the always-on gate to every clamp, so no path from a partition output
is timed, and the top's own logic is timed against the clamped values. If
synthesis renames these registers, the case matches nothing and the
constraint check fails.

In ``scan_shift``, ``scan_mode`` holds the clamps open and the partition
resets released, so the partition chains are timed through the top's buffers
and clamps.

Clock gates
-----------

Both levels run register groups on clock gates (specification, Clock
gates). A gated clock needs no constraint of its own. Timing follows each
clock through its gates to the registers behind them, and the library's
clock-gating checks time every enable against the clock at its gate. That
clock arrives earlier than the registers' clock, because the gate sits above
its branch of the tree, so an enable has less of the period than a
register's data. No exception was added for the gates.

Port budgets at the top
-----------------------

Budgets are external delays in ns. Every ``-max`` is measured from the mean
clock arrival at the registers (``at_mean_arrival``), which the gated
branches raise, and every ``-min`` is 0, so every port keeps a full hold
check. Each input is driven by ``sg13g2_buf_4`` and each output loads
30 fF.

======================================  =========  ==========  ===========
ports                                   clock      functional  scan_shift
======================================  =========  ==========  ===========
``adc_sample``                          clk        2.6         20.0
``primitive_*``                         clk        2.9         20.0
``accept_*``                            clk        3.2         20.0
``readout_*``                           clk        3.2         20.0
``power_off_ack``                       clk        3.2         20.0
``axil_*``                              axil_clk   7.1         20.0
``scan_*``, chains 0 to 18              clk        2.58        20.0
``scan_in[19]``, ``scan_out[19]``       axil_clk   5.16        20.0
======================================  =========  ==========  ===========

Scan ports have 40% of their clock's period in every mode. The chip samples
``power_off_ack`` with a clock of its own, so its budget only keeps the
flip-flop near the pin. The ``channel_off`` budgets are the functional ones.

Pin budgets of the partition
----------------------------

The partition is hardened once and timed at the top through its own timing
views, so each pin's budget is the top's share of a path that crosses the
boundary. The two shares of a path add up to at most the period less the
setup uncertainty (6.26 ns). The figures below are for the slow corner: a
flip-flop's clock-to-output of 0.38 ns and setup of 0.21 ns, 0.29 ns for an
AND clamp, 0.25 ns for a port buffer, and about 0.45 ns a millimetre of wire
with ``sg13g2_buf_8`` repeaters every millimetre (kit wire of 2.1 ohm and
0.17 fF a micrometre). A further 0.3 ns allows for a mismatch between the
partition's clock tree and the top's.

==========================================  =====  ======  ========================================  ==========
pins                                        dir    budget  top's share                               partition
==========================================  =====  ======  ========================================  ==========
``adc_sample``                              in     3.1     2.6 at the port, port buffer and 60 um    3.16
                                                           to the pin (0.3), derates
``rst_n``, ``timestamp``, ``config_*``,     in     3.2     top register (0.38), up to 3.7 mm         3.06
``status_address``, ``hit_mask``,                          across the north strip (1.7), always-on
``window_*``, ``stream_ready``,                            gate (0.29), tree mismatch (0.3)
``bist_start``, ``partition_index``,
``scan_*``
``energy_bus``                              out    2.5     clamp (0.29), up to 0.5 mm to the         3.76
                                                           capture register (0.25), setup (0.21),
                                                           tree mismatch (0.3)
``status_data``, ``window_ready``,          out    3.2     clamp (0.29), up to 3.7 mm to the merge   3.06
``stream_*``, ``bist_*``, ``scan_out``                     or register file (1.7), setup (0.21),
                                                           tree mismatch (0.3)
every pin, ``scan_shift``                   both   23.0    20.0 at the top's port and up to 3 ns     25.5
                                                           across the top
==========================================  =====  ======  ========================================  ==========

The partition's own share (last column) is what remains of 6.26 ns, or of
48.5 ns in ``scan_shift``. The ``energy_bus`` lanes leave from the output
registers in the partition's north band and need under 1 ns of it.
``partition_index`` is tied by the top, so its budget is never used there.

The partition reset ``rst_n`` is synchronous to ``clk`` at the pin, so it is
an ordinary timed input, and its release is checked by recovery and removal
inside the partition.

Asynchronous inputs
-------------------

Three top inputs may change at any time. Each gets a bounded maximum delay,
measured without clock latency, and no hold check. A full false path is never
used.

=======================  ============  ========================================
port                     bound         reason
=======================  ============  ========================================
``rst_n``                one ``clk``   asserted asynchronously, released
                         period        through a two-flop synchronizer
``axil_rst_n``           one           asserted asynchronously, released
                         ``axil_clk``  through a two-flop synchronizer
                         period
``power_off_request``    one ``clk``   taken by the power sequencer through a
                         period        two-flop synchronizer
=======================  ============  ========================================

In ``scan_shift`` the bound is the 50 ns shift period, since ``scan_mode``
lets the tester drive the resets past their synchronizers. The design has no
multicycle path and no false path inside one clock.

Timing views of the partition
-----------------------------

The top reads the partition through a Liberty view for each corner. Write
each view in a session with that corner alone, from
``l0tp_partition.functional.sdc`` with the environment variable
``TIMING_VIEWS`` set to 1. This leaves out the driving cells, which the view
writer would otherwise count into every arc. The views keep the arcs of the
scan pins, so the same views serve the top's ``scan_shift`` mode.

Checking the constraints
------------------------

Each level's constraints are checked on its synthesized netlist before
placement, and again on the placed design::

    signoff run signoff/l0tp_partition.toml --early build/l0tp_partition/synth.v \
        --out build/signoff-early-l0tp_partition
    signoff run signoff/l0tp.toml --early build/l0tp/synth.v --out build/signoff-early-l0tp

The best result of such a run is ``SIGNOFF PARTIAL``. Slack, clock latencies
and the reference pins of the port budgets are only judged by the full run.
