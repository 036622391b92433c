Top power grid
==============

Runs 24 to 31 rework the top's grid after run 23, whose sign-off IR check
failed on two rails:

.. code-block:: text

   fail drop/VDD_CH: 1.357 % (at most 0.8), 16.3 mV at u_partition2 (2315.44, 782.46)
   fail drop/VSS: 1.0881 % (at most 0.8), 13.1 mV at clkbuf_leaf_318_clk (2435.4, 1723.3)

Cause
-----

The solver's current map of run 23 showed each partition's VDD_CH current
rising in one or two trunks only, up to 22 mA where a trunk should carry
about 5, and in partition 2 up to the trunks' north ends. The solver cuts
the merged shapes of a layer into rectangles across the layer's direction
and joins neighbours at the middle of their common edge; inside a
rectangle it joins each node to the nearest one not yet visited, in the
order of x. A trunk drawn into the spine became one rectangle 1,527 tall,
whose west side met the spine at the bottom and whose east side met it
only through a link from the trunk's top. The spine was therefore broken
at every trunk. The same held for the north VSS fingers that stood on the
VSS spine, and the three north VSS taps, one 29 um finger each, carried
the north strip's VSS current through 0.145 ohm each.

A scratch copy of run 23's layout, outside the project, confirmed it: with
the trunks cut 2 um above the spine and joined to it through TopMetal1
bridges, the same solve gave 1.1 mV on VDD_CH instead of 16.3 mV.

Fix
---

The grid now draws the VDD_CH spine as one shape, starts every trunk 2 um
above it and joins each VDD_CH pin to it by a TopMetal1 bridge; the south
VSS taps reach their pins through TopMetal1 plates under the spine. Each
north VSS tap is a pad over three 29 um fingers with their own bridges,
the fingers stand 2 um off the VSS spine and join it through TopMetal1
plates, and the VSS spine is two bands of 29 um. The floorplan description
(Power grid) sizes each part from the currents.

Run 24 routed with 42 router markers, every one where a bridge or plate
touched the partition's TopMetal1 obstruction, which covered the whole
partition:

.. code-block:: text

   violation type: Short
   	srcs: net:VDD_CH inst:u_partition0
   	bbox = (49.9600, 30.2390) - (59.9600, 30.2410) on Layer TopMetal1

The partition has no TopMetal1 in its bottom 2 um besides its pins, so the
abstract now leaves that band open (checked when it is written), and run
25 routed clean. Runs 26 and 28 added the north VSS fingers and the second
VSS band. Each figure below is sign-off's IR check at the workload power
(``--only`` runs) and ``make ir-rails``, the levels summed at 1.25 times
the power against 2%:

=======================================  ==========  ==========  ==========  ==========  ==========
figure                                   run 23      run 25      run 26      run 28      run 31
=======================================  ==========  ==========  ==========  ==========  ==========
sign-off VDD_CH (%, at most 0.8)         1.357       0.15        0.15        0.15        0.155
sign-off VSS (%, at most 0.8)            1.090       0.71        0.52        0.45        0.525
sign-off VDD_AON (%, at most 0.8)        0.17        0.17        0.20        0.22        0.338
``ir-rails`` VDD_CH, summed (%)          2.25        \-          0.80        0.80        0.816
``ir-rails`` VSS, summed (%)             2.48        \-          1.39        1.22        1.225
``ir-rails`` VDD_AON, summed (%)         0.23        \-          0.25        0.29        0.437
router markers                           0           0           0           0           0
=======================================  ==========  ==========  ==========  ==========  ==========

Run 31 is ``make signoff`` in a clean clone of commit ``78f2928``, with the
spare cells; its worst points at the workload are:

.. code-block:: text

   pass drop/VDD_AON: 0.33783 % (at most 0.8), 4.05 mV at clkbuf_leaf_8_clk (1517.35, 18.622)
   pass drop/VDD_CH: 0.15492 % (at most 0.8), 1.86 mV at u_partition2 (2315.44, 782.46)
   pass drop/VSS: 0.52542 % (at most 0.8), 6.3 mV at clkbuf_leaf_11_clk (2453.52, 7.949)

The worst VDD_AON and VSS points moved to clock buffers in the south strip,
whose rails reach the TopMetal1 straps there through Metal1 only, since the
spine covers the strip on TopMetal2; run 31 added spare clusters and a few
clock buffers there.

The ``ir-rails`` figures of runs 26 and 28 are with the SRAMs' power at
their supply pins (see the verification plan, Checks of the layouts); with
each SRAM's power at the feed point nearest its centre, as in run 23, run
26 read 1.79% and 1.75%.

What the figures leave
----------------------

Sign-off's check takes each partition's current at the centres and ends of
its pin shapes, which lie near the spine, so its VDD_CH figure hardly sees
the trunks. ``ir-rails`` draws the current along the trunks as the
partition's cells and SRAMs lie, and reads the top's VSS at 0.98% of the
supply at the workload in run 31, above the plan's share of 0.8%. There
most of the partitions' VSS current runs north to the VSS spine, since only
three of the 36 VSS pins reach a south tap, and the spine carries it up to
660 um to the nearest north tap. The summed figure is within the
specification's 2%, and the split between the levels is judged by sign-off.
