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
corner (picture made by `make doc/layout.png` from run 23, commit `9c3d72d`).

**Status: not signed off.** Both levels are routed, filled and merged to GDS,
and the RTL is frozen at commit `550837b` (see the specification, RTL freeze).
The partition gives SIGNOFF PASS in a whole sign-off run on the RTL of that
commit. The top's whole run passes DRC, LVS, slack in every mode and corner,
equivalence, gatesim and crossings, and fails the IR drop of its own grid
(VDD_CH 1.357%, VSS 1.09%, against its share of 0.8%). Every open item is
listed in `signoff/pending`. `make signoff` in a clean clone of commit
`0127640` (65 minutes) rebuilt the same layouts, gave SIGNOFF PASS for the
partition and SIGNOFF OPEN for the top (IR drop and mutants open), and ended
`signoff: 15 passed, 3 failed`: the top's verdict, the summed IR check and
the clock report, each listed.

## Targets and results

Layout figures come from the whole sign-off runs of run 23 (commit
`9c3d72d`): `build/signoff/l0tp_partition` for the partition (its layout is
unchanged since commit `d2395ff`) and `build/signoff/l0tp` for the top,
recorded in `runs/signoff.csv` and `runs/top_signoff.rst`. Own checks ran on
those runs. Bench figures are from the same runs.

| target | limit | measured | state |
|---|---|---|---|
| core clock at the slow corner, setup | 0 ns slack | +0.207 ns partition, +0.067 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.109 ns partition, +0.131 ns top (sign-off) | met |
| flat timing across the hierarchy | 0 ns slack | +0.015 ns setup (slow), +0.061 ns hold (fast) in all three modes at all three corners | met |
| primitive rate | 155 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 7 mm2, about 2:1 | 3,741.12 x 1,855.98 um, 6.943 mm2, 2.02:1 | met |
| channels between partitions | at most 30 um | 20.16 um | met |
| utilization | 62% partition, 66% top | 60.0% partition, 63.4% top north strip (routed, `make clock-report`) | met |
| keep-out 250 x 250 um | no cells, no metal below TopMetal2 | 0 cells, 0 shapes | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | nearest 17.36 um (run 23) | met |
| static IR drop, partition share | 0.8% | 0.154% (VDD_CH, workload power) | met |
| static IR drop, top share | 0.8% | VDD_CH 1.357%, VSS 1.090%, VDD_AON passes | open |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 2.25%, VSS 2.48%, VDD_AON 0.23% (`make ir-rails`, an upper bound) | open |
| clamps open after power returns | 2,000 cycles | 182 cycles (bench `power_cycle`) | met |
| router violations, antennas | 0 | 0 and 0 at both levels | met |
| DRC and LVS | clean | partition clean; top LVS clean, DRC clean | met |
| equivalence of the routed netlists to the RTL | proved | proved at both levels | met |
| clock trees | the flow's budgets | SRAM lead 0.45 to 0.56 ns, skew 0.26 ns partition and 0.35 ns top at the slow corner; `u_partition2` 0.354 ns early against 0.3 ns | open |
| synthesized cells | 78,000 partition, 72,000 top | 27,953 partition, 24,172 top | met |
| coverage | 90% lines and branches | 97.9% lines, 97.3% branches | met |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20; the five survivors cannot be reached from the ports | open |
| netlist simulations | pass | scan shift, reset, BIST and power cycle pass | met |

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
| `make flow` | both levels from synthesis to routed, filled layouts and GDS, about 5 minutes |
| `make signoff` | `make flow`, the sign-off command on each level (about 15 and 30 minutes), then every own check below and its bad input; ends with `signoff: N passed, N failed` |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make doc/layout.png` | the README picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs, in order: `signoff lock`; `signoff run signoff/l0tp.toml --only
lock,design,bench,coverage,mutants` and `--only lock,design` on the partition;
`make flow`, through routing and GDS at both levels; `signoff run --early` on
each level's placed DEF; the floorplan check on both levels and on a bad input;
the route check (router markers, slack not listed in `signoff/pending`,
unrouted nets) and its bad input; the equivalence of both routed netlists to
the RTL and a bad netlist; and the four netlist simulations and their bad
inputs. It ends with a line `N passed, N failed`, in about 12 minutes.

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
