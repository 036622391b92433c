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
the layout of release 1.1, on which releases 1.2 and 1.3 change only metal).

## Release 1.3

**Release 1.3 is commit `58c5db0`, signed off.** `make signoff` in a clean
clone of it gave SIGNOFF PASS for both levels, `l0tp_partition` and the
ECO 2 top `l0tp_eco2`, and every project check and bad input passed
(`signoff: 27 passed, 0 failed`, 156 minutes, with a CI run beside it for
part of the time). `make handoff` in the same clone built the integrator's
39 views from the ECO 2 top and the partition and read each back (27
read-backs passed); its manifest names the release commit. `signoff run
--release` passed both levels on layouts whose DEF files and netlists equal
the clone's byte for byte.

From release 1.3, `primitive_valid` is 0 in every cycle whose primitive
could lack a lane's energy because the lane was clamped or its window was
masked by `hit_mask`: from 25 cycles after a power-off request until 28
cycles after `power_off_ack` falls (interface description, Primitive
valid). The fall is exact, and with a coincidence time C below 8 the rise
comes up to 8 − C cycles later than it must. Release 1.2 held valid at 0
only behind closed clamps, so a Level-0 processor could take blind
primitives for quiet ones from 25 cycles after the request until the
clamps closed, and for 23 cycles after they opened, at the start of a
spill. The change is ECO 2, made by metal alone on the routed top of
release 1.2: `eco/primitive_valid_masked.patch` changes a copy of the
frozen RTL and testbench after the patch of release 1.2, and `make eco2`
joins the last six spare flops and 19 spare gates of the north strip into
a five-bit hold-off count and a flag. No cell is added, removed or moved,
66 nets are rerouted, the same eight masks change as in release 1.2 (Via1
to Metal5), and the partition is untouched. `runs/eco2.rst` records the
ECO and `runs/release.rst` the release runs.

Open in release 1.3, as weaknesses rather than misses: the twelve flops
of both ECOs are outside scan test, and no spare flop is left in the top
(design review, E9 and F15); the top's utilization rests partly on the
sparse rows of its south strip (T1); and the partition's fast hold slack is
+0.047 ns (+0.030 ns in flat timing). The frozen top of release 1.1, which
the ECOs start from, keeps its mutant draw of 25 of 30 against 26, listed
in `signoff/pending` with the same draw on release 1.2.

## Targets and results

Figures come from `make signoff` in a clean clone of the release commit
`58c5db0`, the layouts of run 35: the sign-off runs
`build/signoff/l0tp_partition` and `build/signoff/l0tp_eco2` and the own
checks on them. The partition's layout is that of releases 1.0 to 1.2, and
the top's is that of release 1.1 with ECO 1 and ECO 2. `runs/signoff.csv`
holds the figures of both, the top's recorded on its layout by `signoff
run signoff/l0tp_eco2.toml --only
bench,size,exceptions,constrained,placement,routing,power,slack --record`.

| target | limit | measured | state |
|---|---|---|---|
| core clock at the slow corner, setup | 0 ns slack | +0.174 ns partition, +0.137 ns top (sign-off, every mode; +0.137 ns in release 1.2) | met |
| hold at the fast corner | 0 ns slack | +0.047 ns partition, +0.118 ns top (sign-off) | met |
| flat timing across the hierarchy | 0 ns slack | +0.112 ns setup (slow), +0.030 ns hold (fast), all three modes at all three corners | met |
| primitive rate | 155 MHz | 155.0 MHz (`workload`, over the spill cycles in which the rule allows `primitive_valid` at 1, all of them) | met |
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
| router violations, antennas | 0 | 0 and 0 at both levels and after both ECOs | met |
| DRC and LVS | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved: partition and release 1.1 top against `rtl/`, ECO 1 top against the once-patched RTL, ECO 2 top against the twice-patched RTL | met |
| clock trees | the flow's budgets (`make clock-report`) | skew 0.251 ns partition (0.30), 0.358 ns top (0.50) at the slow corner; SRAM leads 0.45 to 0.56 ns (0.35 to 0.65); partitions 0.156 to 0.178 ns after the top's registers (0.30); `axil_clk` 0.061 ns after `clk` (0.10) | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top, about 0.4% of cell area; 35 of the top's used by the ECOs, every flop among them | met |
| synthesized cells | 78,000 partition, 72,000 top | 27,953 partition, 24,210 top | met |
| coverage | 90% lines and branches | 98.4% lines, 97.7% branches (top) | met |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (top); 27 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | scan shift, reset, BIST of all 22 SRAMs, power cycle with cold start and reset while off, `primitive_valid` by the rule of release 1.3 | met |
| ECO 2: cells added, removed, moved | 0 | 0, 0, 0 (sign-off frozen: base layers, pins, outline, ports, clock tree, TopVia1 to TopMetal2) | met |
| ECO 2: nets rerouted | at most 250, the estimate | 66 at sign-off | met |
| ECO 2: masks changed | metal and vias | Via1 to Metal5, 8 masks (`make eco2-masks`) | met |
| ECO 2: mutants of the new logic | every one caught | 43 of 47 caught, 4 equivalent by argument (`make eco2-mutants`) | met |

The plan had eight channels a partition. At eight the die came to 8.16 mm2, so
the partition holds six (`CHANNELS_PER_PARTITION`), the smallest count that
uses all three history SRAMs; `runs/synthesis.rst` has the figures.

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them.

| release | commit | content |
|---|---|---|
| 1.2 | `ce5617b` | ECO 1 on the release 1.1 top: `primitive_valid` 0 while the lanes are clamped (`runs/eco1.rst`); not signed off, mutant draw open |
| 1.1 | `2b8145d` | the top's north strip sized from its routed cells, the die 11.34 um lower; not signed off, mutant draw open |
| 1.0 | `7872d55` | first release, the layouts of run 32; not signed off, mutant draw open and the top's utilization missed |

The RTL is frozen at commit `550837b` and the testbench at release 1.0,
and `signoff lock` holds both.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` for the platform's technology files, OpenROAD, Yosys, Verilator,
Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. Sign-off needs the machine's `signoff` command.
Make `build/` a link to a scratch folder if you want results to outlive the
checkout.

| command | what it does |
|---|---|
| `make flow` | both levels from synthesis through placement (with spare cells), clock tree, routing, the ECO stage (clock balance and repair) and fill to GDS, then ECO 1 and ECO 2 on the top, about 10 minutes |
| `make eco1`, `make eco2` | one ECO alone: the patched copy of `rtl/` and `tb/`, its synthesis as the reference, the spare cells joined by metal on its start and the GDS, in `build/l0tp_eco1` or `build/l0tp_eco2` |
| `make signoff` | `make flow`, the sign-off command on the partition and on the ECO 2 top (about 25 and 50 minutes), then every own check below and its bad input; ends with `signoff: N passed, N failed`. The release 1.1 top and ECO 1 are rebuilt unchanged as the ECOs' starts: the frozen check compares against them and `make equivalence` proves each equal to its RTL, so the command does not run on them again |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists, both ECOs included |
| `make eco2-masks`, `make eco2-mutants`, `make eco2-bench-bad` | the masks that ECO 2 changes, from an XOR of the two GDS files, every mutant of the new logic against the twice-patched bench, and that bench on the release 1.2 RTL and model (the `eco1-` targets do the same for ECO 1) |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once |
| `make doc/layout.png`, `make runs/eco1.png`, `make runs/eco2.png` | the pictures |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs `signoff lock`, `signoff run --only lock,design,bench` on
the release 1.1 top and on the ECO 2 top and `--only lock,design` on the
partition, `make flow`, `signoff run --early` on each level's placed DEF,
and then the floorplan, route and equivalence checks, the four netlist
simulations and the fault-harness runs, each with its bad input. It ends
with a line `N passed, N failed`, in about 25 minutes.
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
| `eco/primitive_valid.patch`, `eco/primitive_valid_masked.patch` | the changes of releases 1.2 and 1.3 to the frozen RTL, model and testbench, which make applies in turn to a copy |
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` holds the sign-off figures |
| `tools/README.rst` | which tool runs each step, and their versions |
