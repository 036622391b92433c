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

The routed top level of release 2.0: four partitions along the south, the
top's logic and the two readout SRAMs in the north strip, the keep-out at
the northwest corner (picture made by `make doc/layout.png` from run 36,
commit `78780ec`).

## Release 2.0

**Release 2.0 is commit `78780ec`. It is not signed off: it meets both power goals and passes the sign-off command at both levels, but misses the top's utilization, so release 1.3 (`58c5db0`) stays the last signed-off release.** `make signoff` in a clean clone of it (run 36) gave SIGNOFF PASS for `l0tp_partition` and `l0tp`, with the power goals met, and every project check and bad input passed except the clock report, whose top utilization is over its window (`signoff: 23 passed, 1 failed`, 108 minutes, with a CI run and the release runs beside it for part of the time). `make handoff` in the same clone built the integrator's 39 views and read each back; its manifest names the release commit. `signoff run --release` passed both levels in the working tree on layouts built from the same inputs.

Release 2.0 draws 212.91 mW at the workload, against 289.72 mW for
release 1.3 (26.5% less), and each partition 44.35 mW against 57.27 mW
(22.6% less). Register groups that hold their value most of the time now
run on integrated clock gates whose enables are the groups' load
conditions: 65 gates over 1,536 flops in each partition and 188 in the
top, plus the accept queue's gate of release 1.0. The derandomizer's SRAMs
read only when a word is fetched. The function is unchanged cycle for
cycle at every port: the locked testbench of release 1.3 passes on the RTL
and on both netlists, and the RTL is proved equal to release 1.3's with the
gates read as enables, except three changes that the checker cannot
decide and that simulation covers (`flow/undecided`). It is a full-layer
revision: both ECO changes of releases 1.2 and 1.3 are RTL now, so every
flop is on a scan chain, the spare flops of both levels are scan flops on
the chains, and both levels were laid out anew (the partition's outline
as in release 1.3, the top one row taller, the pins placed anew). `runs/power.rst` records the power before and after,
`runs/revision20.rst` the layout runs and `runs/release.rst` the release
runs.

Open in release 2.0, as limits rather than misses: three power changes
(the derandomizer's read enable, the register file's gates and the sector
pipeline's gates) are proved by simulation only, since the equivalence
checker gives no answer on them (`flow/undecided/README.rst`); and the
partition keeps release 1.3's 396-row outline, because the 392 to 394 rows
that its netlists' area gives at 62% failed at global routing
(`runs/revision20.rst`). Missed: the top's utilization is 70.1%, over its
window of 66% to 68%, because its routed cells grew 1.265 times over the
scan netlist (the north strip is sized for 1.207) and the frozen die-area
goal leaves no room for the three more rows that would bring it back. The
miss stands in `signoff/pending` under the project's own key
`top_utilization`, which `make signoff` reports as open.

## Targets and results

Figures come from `make signoff` in a clean clone of `78780ec` (run 36):
the sign-off runs `build/signoff/l0tp_partition` and `build/signoff/l0tp`
and the own checks on them. `runs/signoff.csv` holds the sign-off figures
of both levels.

| target | limit | release 1.3 | release 2.0 | state |
|---|---|---|---|---|
| power at the workload, partition | at most 48.68 mW (15% under release 1.3) | 57.27 mW | 44.35 mW | met |
| power at the workload, top with partitions | at most 246.26 mW (15% under release 1.3) | 289.72 mW | 212.91 mW | met |
| core clock at the slow corner, setup | 0 ns slack | +0.174 ns partition, +0.137 ns top | +0.186 ns partition, +0.270 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.047 ns partition, +0.118 ns top | +0.118 ns partition, +0.101 ns top | met |
| flat timing across the hierarchy | 0 ns slack | +0.112 / +0.030 ns | +0.062 ns setup (slow), +0.079 ns hold, every mode at three corners | met |
| primitive rate | 155 MHz | 155.0 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2, about 2:1 | 3,741.12 x 1,844.64 um | 3,741.12 x 1,848.42 um, 6,915,160 um2, 2.02:1 (one more north row) | met |
| utilization | 62% partition, 66% top (up to 2 points over) | 62.6%, 66.9% | 63.4%, 70.1% (routed, `make clock-report`) | missed at the top (see Release 2.0) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 5.00 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.817%, VSS 1.217%, VDD_AON 0.357% | VDD_CH 0.661%, VSS 0.941%, VDD_AON 0.333% (`make ir-rails`) | met |
| clock trees | the flow's budgets (`make clock-report`) | 48 of 48 | 47 of 48 figures, every skew, lead and offset within budget (clk skew 0.247 ns partition, 0.412 ns top, slow); the 48th is the top utilization | met |
| DRC, LVS, router violations, antennas | clean | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved | proved at both levels | met |
| RTL against release 1.3 | proved | n/a | folded RTL proved equal at both levels; power changes proved with gates as enables, three undecided changes left to simulation (`make rtl-equivalence`) | met |
| coverage | 90% lines and branches | 98.4% / 97.7% (top) | 98.48% lines, 97.743% branches (top) | met |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (top) | 28 of 30, 17 of 20 (top); 27 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | pass | scan shift through all 20 chains, reset, BIST of all 22 SRAMs, power cycle with `primitive_valid` by the rule of release 1.3, each with its bad input | met |
| spare cells | a planned set, out of utilization | 35 of the top's used, no flop left | 168 partition, 216 top, every spare flop on a chain | met |

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them.

| release | commit | content |
|---|---|---|
| 1.3 | `58c5db0` | ECO 2 on the release 1.2 top: `primitive_valid` 0 while a lane could lack a masked window's energy; signed off |
| 1.2 | `ce5617b` | ECO 1 on the release 1.1 top: `primitive_valid` 0 while the lanes are clamped; not signed off, mutant draw open |
| 1.1 | `2b8145d` | the top's north strip sized from its routed cells; not signed off, mutant draw open |
| 1.0 | `7872d55` | first release; not signed off, mutant draw open and the top's utilization missed |

The locked testbench is release 1.3's, and `signoff lock` holds it; the RTL
freeze was lifted for release 2.0, with the power record as its reason.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` for the platform's technology files, OpenROAD, Yosys, Verilator,
Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. Sign-off needs the machine's `signoff` command.
Make `build/` a link to a scratch folder if you want results to outlive the
checkout.

| command | what it does |
|---|---|
| `make flow` | both levels from synthesis through placement (with spare cells on the scan chains), clock tree, routing, the ECO stage (clock balance and repair) and fill to GDS, about 15 minutes |
| `make signoff` | `make flow`, the sign-off command on both levels side by side, then every own check below and its bad input; ends with `signoff: N passed, N failed` |
| `make rtl-equivalence` | the folded RTL against release 1.3's twice-patched RTL, and `rtl/` against the folded RTL with clock gates read as enables, at both levels, from git history |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make masks MASKS_BEFORE=A.gds MASKS_AFTER=B.gds` | the masks that a metal-only change alters, from an XOR of two GDS files |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once |
| `make doc/layout.png` | the picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels beside the flow, the
folded RTL's proof, `make flow`, `signoff run --early` on each level's
placed DEF, and then the floorplan, route and equivalence checks and the
four netlist simulations, each with its bad input. It ends with a line `N
passed, N failed`, in about 25 to 30 minutes.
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
