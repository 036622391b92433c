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

The routed top level: four partitions along the south, the top's logic and
the two readout SRAMs in the north strip, the keep-out at the northwest
corner (picture made by `make doc/layout.png` from run 33, commit `82e401b`,
the same layout as the release).

**Release 1.1: commit `2b8145d`, not signed off.** Release 1.1 sizes the
top's north strip from its routed cells and measures utilization one way at
both levels (the placed standard cells, antenna diodes included, over the
level's row area). The die shrinks from 3,741.12 x 1,855.98 um
(6,943,352 um2) to 3,741.12 x 1,844.64 um (6,901,020 um2), and both levels
are within their utilization windows. `make signoff` in a clean clone of the
release commit (79 minutes) gave SIGNOFF PASS for `l0tp_partition` and
SIGNOFF OPEN for `l0tp`, where every check passes but the mutant draw (25
of 30 against 26, listed in `signoff/pending`). It ended `signoff: 19
passed, 1 failed`, the top's verdict. `signoff run --release` on the same
layouts passes the partition and fails the top on the mutant draw alone.
The RTL is frozen at commit `550837b` and the testbench at release 1.0.
The top's figure rests partly on the sparse rows of its south strip, which
`runs/release.rst` lists as a weakness.

`make handoff` in the same clone built the integrator's 39 views from those
runs in 2 minutes and read each back in a fresh session (27 read-backs
passed); its manifest names the release commit and the verdicts above. On
the final netlists of that run, memory BIST passes on all 22 SRAMs, the
four-state power-down and power-up simulation passes with every partition
output unknown while off, and the static IR drop of each rail is within 2%
at 1.25 times the workload, each level and summed (table below). So the
partition is signed off, and the top and the block as a whole are not.
`runs/release.rst` gives the runs' summary lines.

Release 1.0 is commit `7872d55`, with the die of 6,943,352 um2. It builds
from its own checkout with `make signoff`, and `runs/release.rst` describes
it too.

## Targets and results

Figures come from `make signoff` in a clean clone of the release commit
`2b8145d`, the layouts of run 33: the sign-off runs
`build/signoff/l0tp_partition` and `build/signoff/l0tp` and the own checks
on them. The clean clone of commit `82e401b`, which builds the same
layouts, gave the same figures. The partition's layout is that of release
1.0. `runs/signoff.csv` holds the figures of run 33, recorded on those
layouts by `signoff run --only placement,routing,power,slack --record`,
the checks whose figures the new outline moved.

| target | limit | measured | state |
|---|---|---|---|
| core clock at the slow corner, setup | 0 ns slack | +0.174 ns partition, +0.138 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.047 ns partition, +0.118 ns top (sign-off) | met |
| flat timing across the hierarchy | 0 ns slack | +0.112 ns setup (slow), +0.030 ns hold (fast), all three modes at all three corners | met |
| primitive rate | 155 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2 (RTL freeze), about 2:1 | 3,741.12 x 1,844.64 um, 6,901,020 um2, 2.03:1 | met |
| channels between partitions | at most 30 um | 20.16 um | met |
| utilization | 62% partition, 66% top (the clock report holds up to 2 points over) | 62.6% partition, 66.9% top (routed, `make clock-report`) | met |
| keep-out 250 x 250 um | no cells, no metal below TopMetal2 | 0 cells, 0 shapes (floorplan check) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, partition share, workload | 0.8% | VDD_CH 0.156%, VSS 0.186% | met |
| static IR drop, top share, workload | 0.8% | VDD_CH 0.155%, VSS 0.448%, VDD_AON 0.279% | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.817%, VSS 1.217%, VDD_AON 0.357% (`make ir-rails`) | met |
| clamps open after power returns | 2,000 cycles | 182 cycles (bench `power_cycle`, `reset_while_off`) | met |
| router violations, antennas | 0 | 0 and 0 at both levels, after the ECO stage | met |
| DRC and LVS | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved at both levels, spare cells included | met |
| clock trees | the flow's budgets (`make clock-report`) | skew 0.251 ns partition (0.30), 0.360 ns top (0.50) at the slow corner; SRAM leads 0.44 to 0.56 ns (0.35 to 0.65); partitions 0.157 to 0.179 ns after the top's registers (0.30); `axil_clk` 0.062 ns after `clk` (0.10) | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top, about 0.4% of cell area | met |
| synthesized cells | 78,000 partition, 72,000 top | 27,953 partition, 24,158 top | met |
| coverage | 90% lines and branches | 98.1% lines, 97.5% branches (top) | met |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 (top); 27 of 30, 19 of 20 (partition); survivors 1 and 30 need a fault inside the design, which `make bench-faults` applies and catches | open |
| netlist simulations | pass | scan shift, reset, BIST of all 22 SRAMs, power cycle with cold start and reset while off | met |

The plan had eight channels a partition. At eight the die came to 8.16 mm2, so
the partition holds six (`CHANNELS_PER_PARTITION`), the smallest count that
uses all three history SRAMs; `runs/synthesis.rst` has the figures.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` for the platform's technology files, OpenROAD, Yosys, Verilator,
Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. Sign-off needs the machine's `signoff` command.
Make `build/` a link to a scratch folder if you want results to outlive the
checkout.

| command | what it does |
|---|---|
| `make flow` | both levels from synthesis through placement (with spare cells), clock tree, routing, the ECO stage (clock balance and repair) and fill to GDS, about 6 minutes |
| `make signoff` | `make flow`, the sign-off command on each level (about 25 and 40 minutes), then every own check below and its bad input; ends with `signoff: N passed, N failed` |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once |
| `make doc/layout.png` | the README picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs, in order: `signoff lock`; `signoff run signoff/l0tp.toml --only
lock,design,bench,coverage,mutants` and `--only lock,design` on the partition;
`make flow`, through routing and GDS at both levels; `signoff run --early` on
each level's placed DEF; the floorplan check on both levels and on a bad input;
the route check (router markers, slack not listed in `signoff/pending`,
unrouted nets) and its bad input; the equivalence of both routed netlists to
the RTL and a bad netlist; the four netlist simulations and their bad
inputs; and the fault-harness runs and their mutants. It ends with a line
`N passed, N failed`, in about 15 to 18 minutes.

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
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` holds the sign-off figures |
| `tools/README.rst` | which tool runs each step, and their versions |
