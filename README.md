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
the layout of release 1.1, on which release 1.2 changes only metal).

**Release 1.2: commit `ce5617b`, not signed off.** From release 1.2,
`primitive_valid` is 0 in exactly those cycles whose primitive uses lanes
that were captured while the clamps of any partition were closed, six
cycles after the clamps close until six cycles after they open, and is
otherwise as in release 1.1 (interface description, Primitive valid). The
Level-0 processor can then tell a blind veto from a quiet detector. The
change is ECO 1, made by metal alone on the routed and filled top of
release 1.1: `eco/primitive_valid.patch` changes a copy of the frozen RTL
and testbench, and `make eco1` joins ten spare cells of the top (two NAND
gates and a NOR over the four clamp enables, five flops of delay, an AND
with the next state of the old valid register, and the output flop), with
no cell added, removed or moved, the fill, pins, outline and TopMetal2
unchanged, and eight masks changed (Via1 to Metal5). The partition is
untouched.

![ECO 1 nets](doc/eco1.png)

The nets of ECO 1 over the east of the north strip (picture made by
`make doc/eco1.png` from run 34, commit `ce5617b`).

`make signoff` in a clean clone of the release commit (150
minutes, beside other runs) gave SIGNOFF PASS for `l0tp_partition` and SIGNOFF OPEN for
`l0tp_eco1`, the ECO's configuration, where every check passes, the frozen
table included, but the mutant draw (25 of 30 against 26, listed in
`signoff/pending` with a `tool:` reason). The draw holds no mutant of the
new logic; `make eco1-mutants` runs all 62 of them against the patched
bench, and catches 57, with 5 equivalent by argument. It ended `signoff: 23
passed, 2 failed`: the ECO's verdict, and the bad input of that mutant run,
whose generator made a bench that hung at the release commit and is
mended in the next commit (`runs/release.rst`).
`signoff run --release` on the same layouts passes the partition and fails
`l0tp_eco1` on the mutant draw alone. `make signoff` no longer runs the
sign-off command on the frozen `l0tp`: the release 1.1 top is the ECO's
start, rebuilt unchanged from the same sources, the ECO's frozen check
compares against it, `make equivalence` still proves it equal to `rtl/`,
and its own sign-off is that of release 1.1. Against release 1.1 the
top's setup slack went from +0.138 to +0.137 ns, where the new loads on
the clamp enables and the reset tree and the rerouted neighbours took the
0.001 ns, and hold and IR are unchanged.

`make handoff` in the same clone built the integrator's 39 views
of release 1.2 from the ECO's top and the partition, and read each back in
a fresh session (27 read-backs passed); its manifest names the release commit
and the verdicts above. `runs/eco1.rst` records the ECO and
`runs/release.rst` the release runs.

Open in release 1.2, besides the mutant draw: `primitive_valid` stays 1
while `hit_mask` clears the lanes around a power-off and just after the
power-up (design review, E4); the six flops of the ECO are outside scan
test (E9); the top's utilization rests partly on the sparse rows of its
south strip (T1); and the partition's fast hold slack is +0.047 ns
(+0.030 ns in flat timing).

Release 1.1 is commit `2b8145d` and release 1.0 commit `7872d55`. Each
builds from its own checkout with `make signoff`, and `runs/release.rst`
describes both. The RTL is frozen at commit `550837b` and the testbench at
release 1.0, and `signoff lock` holds both.

## Targets and results

Figures come from `make signoff` in a clean clone of the release commit
`ce5617b`, the layouts of run 34: the sign-off runs
`build/signoff/l0tp_partition` and `build/signoff/l0tp_eco1` and the own
checks on them. The partition's layout is that of releases 1.0 and 1.1,
and the top's is that of release 1.1 with ECO 1. `runs/signoff.csv` holds
the figures of both, the ECO's recorded on its layout by
`signoff run signoff/l0tp_eco1.toml --only placement,routing,power,slack
--record`.

| target | limit | measured | state |
|---|---|---|---|
| core clock at the slow corner, setup | 0 ns slack | +0.174 ns partition, +0.137 ns top (sign-off, every mode; +0.138 ns in release 1.1) | met |
| hold at the fast corner | 0 ns slack | +0.047 ns partition, +0.118 ns top (sign-off) | met |
| flat timing across the hierarchy | 0 ns slack | +0.112 ns setup (slow), +0.030 ns hold (fast), all three modes at all three corners | met |
| primitive rate | 155 MHz | 155.0 MHz (patched `workload`, over the spill cycles whose clamps were open in the cycle and six before) | met |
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
| router violations, antennas | 0 | 0 and 0 at both levels and after ECO 1 | met |
| DRC and LVS | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved: partition and release 1.1 top against `rtl/`, ECO 1 top against the patched RTL | met |
| clock trees | the flow's budgets (`make clock-report`) | skew 0.251 ns partition (0.30), 0.360 ns top (0.50) at the slow corner; SRAM leads 0.44 to 0.56 ns (0.35 to 0.65); partitions 0.158 to 0.180 ns after the top's registers (0.30); `axil_clk` 0.062 ns after `clk` (0.10) | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top, about 0.4% of cell area | met |
| synthesized cells | 78,000 partition, 72,000 top | 27,953 partition, 24,158 top | met |
| coverage | 90% lines and branches | 98.1% lines, 97.5% branches (top) | met |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 (top, the same draw in release 1.1 and 1.2); 27 of 30, 19 of 20 (partition); survivors 1 and 30 need a fault inside the design, which `make bench-faults` applies and catches | open |
| netlist simulations | pass | scan shift, reset, BIST of all 22 SRAMs, power cycle with cold start and reset while off, `primitive_valid` by the rule of release 1.2 | met |
| ECO 1: cells added, removed, moved | 0 | 0, 0, 0 (sign-off frozen: base layers, pins, outline, ports, clock tree, TopVia1 to TopMetal2) | met |
| ECO 1: nets rerouted | at most 150, the estimate | 139 at sign-off: the 37 nets whose pins changed, and neighbours that the router re-laid near the spare clusters | met |
| ECO 1: masks changed | metal and vias | Via1 to Metal5, 8 masks (`make eco1-masks`) | met |
| ECO 1: mutants of the new logic | every one caught | 57 of 62 caught, 5 equivalent by argument (`make eco1-mutants`) | met |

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
| `make flow` | both levels from synthesis through placement (with spare cells), clock tree, routing, the ECO stage (clock balance and repair) and fill to GDS, then ECO 1 on the top, about 7 minutes |
| `make eco1` | ECO 1 alone: the patched copy of `rtl/` and `tb/`, its synthesis as the reference, the spare cells joined by metal on the release 1.1 top and the GDS, in `build/l0tp_eco1` |
| `make signoff` | `make flow`, the sign-off command on the partition and on the ECO 1 top (about 20 and 40 minutes), then every own check below and its bad input; ends with `signoff: N passed, N failed` |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists, ECO 1 included |
| `make eco1-masks`, `make eco1-mutants` | the masks that ECO 1 changes, from an XOR of the two GDS files, and every mutant of the new logic against the patched bench |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once |
| `make doc/layout.png`, `make doc/eco1.png` | the README pictures |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs, in order: `signoff lock`; `signoff run signoff/l0tp.toml --only
lock,design,bench,coverage,mutants` and `--only lock,design` on the partition;
`make flow`, through routing and GDS at both levels and ECO 1; `signoff run
signoff/l0tp_eco1.toml --only lock,design,bench`; `signoff run --early` on
each level's placed DEF; the floorplan check on both levels and on a bad
input; the route check (router markers, slack not listed in
`signoff/pending`, unrouted nets) of both levels and the ECO, and its bad
input; the equivalence of the routed netlists (both levels against `rtl/`,
the ECO against the patched RTL) and a bad netlist; the four netlist
simulations, on the ECO's top, and their bad inputs; and the fault-harness
runs and their mutants. It ends with a line `N passed, N failed`, in about
21 minutes.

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
| `eco/primitive_valid.patch` | the change of release 1.2 to the frozen RTL, model and testbench, which make applies to a copy |
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` holds the sign-off figures |
| `tools/README.rst` | which tool runs each step, and their versions |
