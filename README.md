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

![Placed top level](doc/layout.png)

The placed top level: four partitions along the south, the top's logic and the
two readout SRAMs in the north strip, the keep-out at the northwest corner
(picture made by `make doc/layout.png` from the placement of commit `10dffaf`).

**Status: not signed off.** Both levels are routed, filled and merged to GDS
(commit `d2395ff`). The partition gives SIGNOFF PASS in a whole sign-off run
(commit `e2b9ed3`, `runs/partition_signoff.rst`); the top has no whole run
yet and misses slow setup by 0.186 ns, so the block is not signed off. Every open item is listed in `signoff/pending`.

## Targets and results

Layout figures come from the routed layouts of commit `d2395ff` (`make
gds-partition gds-top`) and the sign-off runs on them recorded in
`runs/index.rst`: the whole run of the partition (`build/so-part-full2`) and
the partial run of the top (run 18). Placement figures are from commit
`10dffaf`. Bench figures are from the runs of commit `0954836`.

| target | limit | measured | state |
|---|---|---|---|
| core clock at the slow corner, setup | 0 ns slack | +0.207 ns partition, -0.186 ns top (routed, sign-off) | open at the top |
| hold at the fast corner | 0 ns slack | +0.109 ns partition, +0.132 ns top (routed, sign-off) | met |
| flat timing across the hierarchy | 0 ns slack | -0.332 ns setup, +0.008 ns hold (routed top of run 13) | open |
| primitive rate | 155 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 7 mm2, about 2:1 | 3,741.12 x 1,855.98 um, 6.943 mm2, 2.02:1 | met |
| channels between partitions | at most 30 um | 20.16 um | met |
| utilization | 62% partition, 66% top | 58.0% partition, 54.0% top north strip, placed | below target |
| keep-out 250 x 250 um | no cells, no metal below TopMetal2 | 0 cells, 0 shapes | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | nearest 15.76 um (routed top) | met |
| static IR drop, partition share | 0.8% | 0.154% (VDD_CH, workload power) | met |
| static IR drop, top share and sum at 1.25 times power | 0.8%, 2% | not run | open |
| clamps open after power returns | 2,000 cycles | 182 cycles (bench `power_cycle`) | met |
| router violations, antennas | 0 | 0 and 0 at both levels | met |
| DRC and LVS | clean | partition clean (whole run); top not run | open at the top |
| equivalence of the routed netlists to the RTL | proved | proved at both levels | met |
| synthesized cells | 78,000 partition, 72,000 top | 27,953 partition, 24,177 top | met |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20; the five survivors cannot be reached from the ports | open |
| netlist simulations | pass | scan shift, reset and BIST pass; the power cycle shows X on `scan_out[17]` | open |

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
| `make flow` | synthesis, floorplan, scan and placement of both levels, the partition's clock tree, routing and views, a few minutes |
| `make gds-partition gds-top` | both levels to routed, filled layouts and GDS |
| `make netsim`, `make equivalence`, `make flat-timing`, `make tm2-spacing` | the project's own checks |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make doc/layout.png` | the README picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs, in order: `signoff lock`; `signoff run signoff/l0tp.toml --only
lock,design,bench,mutants` and `--only lock,design` on the partition; `make
flow`; `signoff run --early` on each level's placed DEF; the floorplan check on
both levels and on a bad input that it must reject. It ends with a line
`N passed, N failed`.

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
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |
