Mutants
=======

``signoff run signoff/l0tp.toml --only bench,mutants`` on commit ``b99a83c``
with the bench of that commit.

A model that the bench failed on
--------------------------------

The first run stopped before drawing any mutant: with no mutant on, the
``accepts`` run failed on the RTL as synthesis reads it, while it passed on
the RTL itself.

.. code-block:: text

   MISMATCH cycle 3458: window T=2642 (accept cycle 2667) partition 1 status: allowed 0100, seen 0
   MISMATCH cycle 3458: window T=2642 (accept cycle 2667) partition 2 status: allowed 0100, seen 0

Tracing the merge in that model showed partition 0's window status written
and those of partitions 1 to 3 lost. The merge wrote them with a variable
part-select on the left, ``statuses_next[part*2 +: 2] = ...``. Synthesis turns
that into a shift of the value by a negative amount, which it writes back out
as a part-select with a negative base, and the simulator reads that as
zeros. A four-line module showed the same: bits of the first field arrive,
the others do not. One-bit writes with a variable index were not affected.
The merge and the derandomizer's window markers now write such fields
through a loop with constant slices (commit ``10dffaf``); the function is
unchanged.

Survivors
---------

The run after the fix took 5 min 16 s. The bench passed all runs, and the
draws gave 21 of 30 caught over all modules (bar 26) and 19 of 20 in control
logic (bar 14):

===  ==========================================================  ===========================================
#    change                                                      why the bench missed it
===  ==========================================================  ===========================================
1    March ``start`` stuck at 0 in the fail flag's clear         needs a failing SRAM, not reachable
4    ``sector_sum`` never reset                                  thresholds reset to the maximum, so a stale
                                                                 sum can never cross them
11   CFD delay field 0 not taken as 1                            no run wrote an out-of-range field
18   shape index never reset                                     the tail is zero until a window hands over
20   BIST ``read_issued`` cleared at start                       as 1
23   ``records_pending`` inverted in the empty flag              a quiet drain ran into the 1,024-cycle limit,
                                                                 which the bench allowed
29   timestamp bit 34 stuck at 0                                 2³⁴ cycles
30   power request synchronizer never reset                      the sequencer restarts its power-up anyway
31   ``accept_pending`` stuck in the readout's idle              no power-off with an accept still waiting
109  response error condition inverted (control)                 no back-to-back mix of access kinds
===  ==========================================================  ===========================================

The bench then gained checks for 11 (out-of-range W, k and D fields), 20
(window copies before BIST, so the SRAM output flops hold data), 23 (a quiet
power-off acknowledged within 80 cycles), 31 (an accept taken during the
drain keeps the acknowledge back until its packet is complete) and 109 (every
pair of access kinds back to back). The next draw on commit ``0954836``
caught 25 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar
14). The five left cannot be reached from the ports: 1 needs a failing SRAM,
4 and 30 are reloaded by the first of the two reset edges that the reset
synchronizer always gives, 18 is equivalent (the tail is zero until a pulse
hands over), and 29 needs 2³⁴ cycles. They stay in ``signoff/pending``.

Draw with the late-accept and reset-while-off runs
--------------------------------------------------

``signoff run signoff/l0tp.toml --only lock,design,bench,coverage,mutants``
on the bench of commit ``9a85efe``, before it was committed. The bench
gained the run ``reset_while_off`` and a late-limit part of ``accepts``,
and every run passed. The run took 6 min
11 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 77 s
   OPEN  mutants      1 of 2 items passed, 370 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

The draws gave 25 of 30 over all modules (bar 26) and 20 of 20 in control
logic (bar 14), as before. ``reset_while_off`` catches two of the control
mutants, which other runs caught before.

Mutants 1 and 29 were to be caught by a stuck SRAM read-data bit and by a
timestamp loaded near its carries. Both need the bench to reach inside the
design, which the design check rejects (``bench/inside``) and which the
mutant check could not follow either, since it simulates a flattened
netlist. The runs ``bist_fault`` and ``timestamp_wrap`` therefore run under
a fault harness outside the sign-off bench. On copies of the RTL with each
mutant, which ``make bench-faults-bad`` writes, ``bist_fault`` failed with ``BIST failures 000400 after
the fault was released`` and ``timestamp_wrap`` failed from the carry into
bit 34 on, so both would catch their mutant if the check could run them.

===  ====================================================  ========  =========================================================
#    change                                                before    after
===  ====================================================  ========  =========================================================
1    March ``start`` stuck at 0 in the fail flag's clear   survived  survived; ``bist_fault`` catches it outside sign-off
4    ``sector_sum`` never reset                            survived  survived
18   shape index never reset                               survived  survived
29   timestamp bit 34 stuck at 0                           survived  survived, caught by ``timestamp_wrap`` outside sign-off
30   power request synchronizer never reset                survived  survived
===  ====================================================  ========  =========================================================

The draw lists 29 and 30 as 30 and 31. The all-modules draw stays one short
of its bar, and ``signoff/pending`` keeps its row. No gate-level run was made
of the new runs.

The whole sign-off run of ``make signoff`` on commit ``78f2928`` drew the
same: 25 of 30 over all modules and 20 of 20 in control logic. The draw
stays listed in ``signoff/pending`` with a ``tool:`` reason, and ``make
bench-faults-bad`` shows the two harness runs catching mutants 1 and 29.
