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

The routed top level of release 2.1: four partitions along the south, the
top's logic and the two readout SRAMs in the north strip, the keep-out at
the northwest corner (picture made by `make doc/layout.png` from run 39,
commit `be5fa15`).

## Release 2.1

**Release 2.1 is commit `be5fa15`, signed off.** `make signoff` in a clean
clone of it (run 39) gave SIGNOFF PASS for `l0tp_partition` and `l0tp` and
passed every project check and bad input (`signoff: 30 passed, 0 failed, 0
open`, 69 minutes); `make handoff` in the same clone built the integrator's
39 views and read each back, its manifest naming the release commit, and
`signoff run --release` passed both levels on layouts built from the same
inputs. `runs/release.rst` gives the lines of these runs.

Release 2.1 is a physical revision of release 2.0 on the same RTL, testbench
and outline. Release 2.0's top was at 70.1% utilization, over its window of
66% to 68%, because its routed cells had grown 1.265 times over the scan
netlist. The routed area by class (`runs/area.rst`) put most of the excess
in hold buffers: the router's hold repair also padded ends that already met
its 0.1 ns margin, which after the first detailed route took 2,268 buffers
for 117 ends, most of them on scan hops. Hold repair now pads only the ends
under the margin, and setup repair after the clock tree changes only the
cells of failing paths. The top's routed cells fell from 649,729 to
623,000 um2, and it is at 67.2%; the north strip, derived from the measured
growth of 1.213, keeps its 83 rows. The partition's layout, the die, the
pins and the taps are those of release 2.0. The three power changes that
the equivalence checker could not decide are now proved by k-induction
(`make formal`), and the writers' limit that one of these proofs assumes is
checked by an assertion in every bench run (`make bench-limit`).

Open in release 2.1: the derandomizer proof keeps one data bit of each SRAM
word (the argument that one bit serves is written, not checked by the
tool), and the register-file and derandomizer proofs hold `scan_enable`
low (`flow/formal/README.rst`). The top's hold slack is smaller than in
release 2.0 (+0.090 ns at sign-off, +0.055 ns flat, against +0.101 and
+0.079 ns), since ends that meet the flow's margin are no longer padded. The
partition keeps release 1.3's 396-row outline, because the 392 to 394 rows
that its netlists' area gives at 62% failed at global routing
(`runs/revision20.rst`).

## Targets and results

Figures for release 2.1 come from `make signoff` in a clean clone of
`be5fa15` (run 39): the sign-off runs `build/signoff/l0tp_partition` and
`build/signoff/l0tp` and the own checks on them. Release 2.0's come from
run 36. `runs/signoff.csv` holds the sign-off figures of both levels.

| target | limit | release 2.0 | release 2.1 | state |
|---|---|---|---|---|
| power at the workload, partition | at most 48.68 mW (15% under release 1.3) | 44.35 mW | 44.35 mW | met |
| power at the workload, top with partitions | at most 246.26 mW (15% under release 1.3) | 212.91 mW | 212.63 mW | met |
| core clock at the slow corner, setup | 0 ns slack | +0.186 ns partition, +0.270 ns top | +0.186 ns partition, +0.169 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.118 ns partition, +0.101 ns top | +0.118 ns partition, +0.090 ns top | met |
| flat timing across the hierarchy | 0 ns slack | +0.062 / +0.079 ns | +0.062 ns setup (slow), +0.055 ns hold (fast), every mode at three corners | met |
| primitive rate | 155 MHz | 155.0 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2, about 2:1 | 3,741.12 x 1,848.42 um | 3,741.12 x 1,848.42 um, 6,915,161 um2, 2.02:1 | met |
| utilization | 62% partition, 66% top (up to 2 points over) | 63.4%, 70.1% | 63.4%, 67.2% (routed, `make clock-report`) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 5.00 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.661%, VSS 0.941%, VDD_AON 0.333% | VDD_CH 0.661%, VSS 0.941%, VDD_AON 0.365% (`make ir-rails`) | met |
| clock trees | the flow's budgets (`make clock-report`) | 47 of 48 figures (the 48th the top utilization) | 48 of 48 figures (clk skew 0.247 ns partition, 0.410 ns top, slow) | met |
| DRC, LVS, router violations, antennas | clean | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved | proved at both levels | met |
| RTL against release 1.3 | proved | folded RTL proved; three changes left to simulation | folded RTL proved equal at both levels; power changes proved with gates as enables (`make rtl-equivalence`); the three other changes proved by k-induction (`make formal`) | met |
| coverage | 90% lines and branches | 98.48% / 97.74% (top) | 98.48% lines, 97.743% branches (top) | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (top) | 28 of 30, 17 of 20 (top); 27 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | pass | scan shift through all 20 chains, reset, BIST of all 22 SRAMs, power cycle, each with its bad input | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top | 168 partition, 216 top, every spare flop on a chain | met |

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them.

| release | commit | content |
|---|---|---|
| 2.0 | `78780ec` | clock-gated RTL, both levels laid out anew, 26.5% less power; not signed off, the top's utilization missed |
| 1.3 | `58c5db0` | ECO 2 on the release 1.2 top: `primitive_valid` 0 while a lane could lack a masked window's energy; signed off |
| 1.2 | `ce5617b` | ECO 1 on the release 1.1 top: `primitive_valid` 0 while the lanes are clamped; not signed off, mutant draw open |
| 1.1 | `2b8145d` | the top's north strip sized from its routed cells; not signed off, mutant draw open |
| 1.0 | `7872d55` | first release; not signed off, mutant draw open and the top's utilization missed |

The locked RTL and testbench are release 2.0's, and `signoff lock` holds
them.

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
| `make rtl-equivalence` | the folded RTL against release 1.3's twice-patched RTL, and `rtl/` against the folded RTL with clock gates read as enables, at both levels, from git history |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make formal`, `make bench-limit` | the proofs of the three changes that the equivalence checker cannot decide, and the derandomizer writers' limit checked in every bench run |
| `make area-classes` | the routed cell area of both levels by class and stage of origin |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make masks MASKS_BEFORE=A.gds MASKS_AFTER=B.gds` | the masks that a metal-only change alters, from an XOR of two GDS files |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once |
| `make doc/layout.png` | the picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels beside the flow, the
folded RTL's proof, `make flow`, `signoff run --early` on each level's
placed DEF, and then the floorplan, route and equivalence checks, the
four netlist simulations and the area report, each with its bad input; the
proofs and the writer-limit runs go beside the flow. It ends with a line `N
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
