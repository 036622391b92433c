# Tetbury-L0TP

Tetbury-L0TP is the photon-veto ring energy-sum trigger of a kaon experiment's
Level-0 ASIC. It takes 24 calorimeter channels of 12-bit flash-ADC samples at
155 MHz, removes each channel's baseline and the previous pulse's tail, forms
windowed energies with constant-fraction timing, sums overlapping sectors of
four channels against two thresholds and emits a timestamped veto primitive
every cycle at a fixed latency of 24 cycles. On a Level-0 accept it reads out a
16-sample window of every channel, and it sends hit records continuously, over
a 64-bit AXI4-Stream. It is built in IHP SG13G2 as a top level on an always-on
supply and four identical channel partitions on a switched supply, with 22
SRAMs.

![Routed top level](doc/layout.png)

The routed top level of release 2.3: four partitions along the south, the
top's logic, the isolation clamps and the two readout SRAMs in the north
strip, the keep-out at the northwest corner (picture made by `make
doc/layout.png` from run 48, commit `6425637`).

## Release 2.3

**Release 2.3 is commit `6425637`, signed off.** `make signoff` in a clean
clone of it (run 48) gave SIGNOFF PASS for `l0tp_partition` and `l0tp`
and passed every project check and bad input with nothing open
(`signoff: 32 passed, 0 failed, 0 open`, 101 minutes); `make handoff` in the same
clone built the integrator's 39 views and read each back (28 of 28, the power intent's names among them), its
manifest naming the release commit. `runs/release.rst` gives the lines of
these runs. Later commits change documents only.

Release 2.3 mends the two faults that release 2.2 kept, and lays out both
levels anew on the same outline:

- A window copy gives the derandomizer's write port to a waiting hit record
  whenever the pause keeps every read of the ok windows that the partition
  holds within the history margin (d at most 244), in place of 8 pauses a
  copy. A record is dropped only for lack of room, or when its channel's
  next record comes while a copy may no longer pause, which needs a copy of
  an accept of age A to have paused 234 − A times (specification, Hit
  records). The bench's record test fails on release 2.2 (`make
  records-bad`), and the change had a design review of its own
  (`doc/design_review.rst`, Review of the release 2.3 record buffering).
- Each isolation clamp is placed at its partition pin and the net between
  them is held, so all 896 partition outputs drive their clamps directly
  (`make isolation-paths`, which fails on release 2.2's layout, with its
  bad input `make isolation-paths-bad`).

The layouts needed three changes of the flow, each recorded in
`runs/mends23.rst`: the partition places at a density of 0.67 instead of
0.70 and repairs slew and load after global routing, and the top's useful
skew delays a clock at most 0.25 ns past the mean.

Open in release 2.3, each listed in `runs/release.rst`:

- With four to six busy channels a copy can pause up to 108 times, so a
  partition that holds two requests keeps `accept_ready` at 0 for up to
  136 cycles, and an accept held at the port meanwhile can age past the
  late limit (design review R1). The documents state it, and the project's
  bench does not run such a burst.
- A build with seven or eight channels a partition would need a cap on a
  copy's pauses (R2), and a copy also pauses for records that are then
  dropped for room (R3). A gate for R3 left the partition unroutable at
  global routing (run 46).
- The bench judges each lost record against the drop rule with margins,
  since the ports show neither pauses nor ready times, and it cannot tell
  release 2.3 from 2.2 at the late limit, where both allow 16 pauses for
  two copies in a row (`doc/verification.rst`, Checks).
- A core reset asserted within the setup or hold time of an `axil_clk`
  edge at which a register transfer is offered leaves it open whether that
  transfer was taken (specification, Resets); no simulation here can show
  it.
- The drain assertion that checks LOST and the window engine's history
  assertion run only in the bench runs built with assertions (`make
  bench-limit`, `make drain-bad`). The derandomizer proof keeps one data
  bit of each SRAM word, and the register-file and derandomizer proofs hold
  `scan_enable` low (`flow/formal/README.rst`).
- In three cases that the specification settles (an accept at either edge
  of `hit_mask`, a window whose first row lies near the end of a partition
  reset, and a late or early window whose rows precede that reset), the
  bench accepts two outcomes (`doc/verification.rst`, Checks).
- The partition keeps release 1.3's 396-row outline.

## Targets and results

Figures for release 2.3 come from `make signoff` in a clean clone of
`6425637` (run 48): the sign-off runs `build/signoff/l0tp_partition` and
`build/signoff/l0tp` and the own checks on them. Release 2.2's come from
run 44. `runs/signoff.csv` holds the sign-off figures of both levels.

| target | limit | release 2.2 | release 2.3 | state |
|---|---|---|---|---|
| power at the workload, partition | at most 48.68 mW (15% under release 1.3) | 43.14 mW | 43.48 mW | met |
| power at the workload, top with partitions | at most 246.26 mW (15% under release 1.3) | 206.76 mW | 208.28 mW | met |
| core clock at the slow corner, setup | 0 ns slack | +0.175 ns partition, +0.182 ns top | +0.185 ns partition, +0.161 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.078 ns partition, +0.087 ns top | +0.076 ns partition, +0.088 ns top | met |
| flat timing across the hierarchy | 0 ns slack | +0.128 ns setup, +0.049 ns hold | +0.083 ns setup (slow), +0.049 ns hold (fast), every mode at three corners | met |
| primitive rate | 155 MHz | 155.0 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2, about 2:1 | 3,741.12 x 1,848.42 um | 3,741.12 x 1,848.42 um, 6,915,161 um2, 2.02:1 | met |
| utilization | 62% partition, 66% top (up to 2 points over) | 63.0%, 67.2% | 63.2%, 67.8% (routed, `make clock-report`) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 5.00 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.649%, VSS 0.940%, VDD_AON 0.293% | VDD_CH 0.635%, VSS 0.926%, VDD_AON 0.205% (`make ir-rails`) | met |
| clock trees | the flow's budgets (`make clock-report`) | 48 of 48 figures | 48 of 48 figures (clk skew 0.252 ns partition, 0.402 ns top, slow) | met |
| DRC, LVS, router violations, antennas | clean | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved | proved at both levels | met |
| gated modules against their ungated copies | proved | 3 proofs | 3 proofs by k-induction (`make formal`) | met |
| coverage | 90% lines and branches | 98.79% / 98.02% (top) | 98.47% lines, 97.85% branches (top); 99.35% / 98.06% (partition) | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (top) | 28 of 30, 17 of 20 (top); 27 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | pass | scan shift through all 20 chains, reset, BIST of all 22 SRAMs, power cycle, each with its bad input | met |
| tests of the faults of the release before | each fails on it | 6 of 6 runs rejected on release 2.1 | `accepts` rejected on release 2.2 (`make records-bad`, 164 mismatches of the record test); the six of release 2.1 still rejected | met |
| records during window copies | none dropped while the derandomizer has room, except where the history margin allows no pause | dropped after 8 pauses a copy | every record out in the bench's five load cases (72 of 72 a partition on three channels in step, 144 of 144 on six), DROPPED unchanged | met |
| isolation: names of the power intent in the hand-off netlist | every name resolves | 20 names, 896 clamps | 20 names, 896 clamps with their enables traced to `clamp_enable[p]` (hand-off read-back) | met |
| isolation: clamp before any always-on cell (requirement 3) | every partition output | 751 of 896 direct, 145 through a buffer | 896 of 896 direct (`make isolation-paths`, and its bad input) | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top | 168 partition, 216 top, every spare flop on a chain | met |

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them.

| release | commit | content |
|---|---|---|
| 2.2 | `19a9e81` | six faults of release 2.1 mended, both levels laid out anew; signed off with the isolation paths open |
| 2.1 | `be5fa15` | release 2.0's RTL with the top's area recovered, 67.2% utilization; signed off |
| 2.0 | `78780ec` | clock-gated RTL, both levels laid out anew, 26.5% less power; not signed off, the top's utilization missed |
| 1.3 | `58c5db0` | ECO 2 on the release 1.2 top: `primitive_valid` 0 while a lane could lack a masked window's energy; signed off |
| 1.2 | `ce5617b` | ECO 1 on the release 1.1 top: `primitive_valid` 0 while the lanes are clamped; not signed off, mutant draw open |
| 1.1 | `2b8145d` | the top's north strip sized from its routed cells; not signed off, mutant draw open |
| 1.0 | `7872d55` | first release; not signed off, mutant draw open and the top's utilization missed |

Scripts of earlier changes stay in the tree outside `make signoff` and CI:
`make rtl-equivalence` (release 2.0's RTL against release 1.3, and `rtl/`
against it with gates read as enables) runs at commit `3876c62`;
`make masks` and `make masks-bad` (the masks that a metal-only change
alters) run at `3876c62` as well; `flow/top/eco_procedures.tcl` (ECO 1 and
ECO 2) runs at `58c5db0`.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` for the platform's technology files, OpenROAD, Yosys, Verilator,
SymbiYosys with Yices (for `make formal`), Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. Sign-off needs the machine's `signoff` command.
Make `build/` a link to a scratch folder if you want results to outlive the
checkout.

| command | what it does |
|---|---|
| `make flow` | both levels from synthesis through placement (with spare cells on the scan chains), clock tree, routing, the ECO stage (clock balance and repair) and fill to GDS, about 15 minutes |
| `make signoff` | `make flow`, the sign-off command on both levels, then every own check below and its bad input; ends with `signoff: N passed, N failed, N open`, where open counts project checks whose miss stands in `signoff/pending` |
| `make mends-bad`, `make drain-bad` | the bench on the RTL of release 2.1, which each test of the six faults must reject, and the drain assertion on the RTL before its fix |
| `make records-bad` | the bench's `accepts` run on the RTL of release 2.2, which the record test must reject |
| `make isolation-paths`, `make isolation-paths-bad` | the clamp-first read-back of requirement 3 on the release layout, and on a copy with one buffer put in front of a clamp |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make formal`, `make bench-limit` | the proofs of the three changes that the equivalence checker cannot decide, and the derandomizer writers' limit checked in every bench run |
| `make area-classes` | the routed cell area of both levels by class and stage of origin |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make rtl-equivalence`, `make masks` | kept for earlier releases, outside `make signoff` and CI (see Earlier releases) |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once, the power intent's names against the netlists included |
| `make doc/layout.png` | the picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels beside the flow,
`make flow`, `signoff run --early` on each level's placed DEF, and then
the floorplan, route and equivalence checks, the four netlist simulations,
the area report, `make mends-bad`, `make drain-bad` and `make records-bad`, each check with its
bad input; the proofs and the writer-limit runs go beside the flow. It
ends with a line `N passed, N failed`, in about 25 minutes (24 passed at `6425637`, in a clean clone with an empty HOME, beside a sign-off run).
`doc/verification.rst` (Checks of the layouts) describes the project's own
checks.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the function, exactly enough to model, with clocking, power and test |
| `doc/interface.rst` | ports, registers, packets and what happens when requests meet |
| `doc/floorplan.rst` | outline, pins, power grid and scan, with their derivation |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/verification.rst` | the bench runs and what each covers |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/integration.rst` | notes for the chip integrator |
| `flow/undecided/` | the changes that the equivalence checker cannot decide, with the reasons |
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` holds the sign-off figures |
| `tools/README.rst` | which tool runs each step, and their versions |
