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

The routed top level of release 2.2: four partitions along the south, the
top's logic and the two readout SRAMs in the north strip, the keep-out at
the northwest corner (picture made by `make doc/layout.png` from run 44,
commit `19a9e81`).

## Release 2.2

**Release 2.2 is commit `19a9e81`, signed off.** `make signoff` in a clean
clone of it (run 44) gave SIGNOFF PASS for `l0tp_partition` and `l0tp`
and passed every project check and bad input but one, which is listed open
(`signoff: 29 passed, 0 failed, 1 open`, 102 minutes); `make handoff` in
the same clone built the integrator's 39 views and read each back (28 of
28, the power intent's names among them), its manifest naming the release
commit. `runs/release.rst` gives the lines of these runs. Later commits
change documents only.

Release 2.2 mends six faults of the release 2.1 RTL and the power intent's
isolation control, and lays out both levels anew on the same outline:

- A hit record that waits while its partition copies a window now takes the
  derandomizer's write port, and the copy pauses, 8 times a copy at most;
  records written during a copy follow the window's 25 words in the stream.
- The gain step holds the high half of the gain from its start, so a gain
  write around a window gives the old or the new gain, never a mix.
- A BASELINE write from the start of a power-off is kept by the save.
- The save writes a window stop to every partition when the drain ends and
  reads MASKED last, so MASKED counts every masked window.
- The merge takes no word after the drain's last cycle, so LOST counts
  exactly the words that are never sent.
- The register readies fall at the assertion of either reset, and each
  domain sees the other's reset only through synchronizers; request and
  response payloads have no reset.
- The UPF names each partition's isolation control as the hand-off
  netlist has it (`clamp_enable[p]`, active low), and the hand-off reads
  every name of the UPF back against the netlists.

Each fault has a test in the bench that fails on release 2.1
(`make mends-bad`), and the mends had a design review of their own
(`doc/design_review.rst`, Review of the release 2.2 mends). The record of
the faults, the mends and their runs is `runs/mends22.rst`.

Open in release 2.2: 145 of the 896 partition outputs reach their clamp
through an always-on buffer or inverter pair that the router's repair
inserted, where requirement 3 wants the clamp first. The placer puts the
clamps near their loads rather than at the partition pins. The miss is
listed in `signoff/pending` (`isolation_paths`), and `make isolation-paths`
shows it. A core reset asserted within the setup or hold time of
an `axil_clk` edge at which a register transfer is offered leaves it open
whether that transfer was taken, as with any ready cleared without a clock
(specification, Resets); no simulation here can show it. The drain
assertion that checks LOST runs only in the bench runs built with
assertions (`make bench-limit`, `make drain-bad`). The derandomizer proof
keeps one data bit of each SRAM word, and the register-file and
derandomizer proofs hold `scan_enable` low (`flow/formal/README.rst`). In
three cases that the specification settles (an accept at either edge of
`hit_mask`, a window whose first row lies near the end of a partition
reset, and a late or early window whose rows precede that reset), the
bench accepts two outcomes and so does not check which one the design
gives (`doc/verification.rst`, Checks). The partition keeps release 1.3's
396-row outline.

## Targets and results

Figures for release 2.2 come from `make signoff` in a clean clone of
`19a9e81` (run 44): the sign-off runs `build/signoff/l0tp_partition` and
`build/signoff/l0tp` and the own checks on them. Release 2.1's come from
run 39. `runs/signoff.csv` holds the sign-off figures of both levels.

| target | limit | release 2.1 | release 2.2 | state |
|---|---|---|---|---|
| power at the workload, partition | at most 48.68 mW (15% under release 1.3) | 44.35 mW | 43.14 mW | met |
| power at the workload, top with partitions | at most 246.26 mW (15% under release 1.3) | 212.63 mW | 206.76 mW | met |
| core clock at the slow corner, setup | 0 ns slack | +0.186 ns partition, +0.169 ns top | +0.175 ns partition, +0.182 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.118 ns partition, +0.090 ns top | +0.078 ns partition, +0.087 ns top | met |
| flat timing across the hierarchy | 0 ns slack | +0.062 / +0.055 ns | +0.128 ns setup (slow), +0.049 ns hold (fast), every mode at three corners | met |
| primitive rate | 155 MHz | 155.0 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2, about 2:1 | 3,741.12 x 1,848.42 um | 3,741.12 x 1,848.42 um, 6,915,161 um2, 2.02:1 | met |
| utilization | 62% partition, 66% top (up to 2 points over) | 63.4%, 67.2% | 63.0%, 67.2% (routed, `make clock-report`) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 5.00 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.661%, VSS 0.941%, VDD_AON 0.365% | VDD_CH 0.649%, VSS 0.940%, VDD_AON 0.293% (`make ir-rails`) | met |
| clock trees | the flow's budgets (`make clock-report`) | 48 of 48 figures | 48 of 48 figures (clk skew 0.253 ns partition, 0.416 ns top, slow) | met |
| DRC, LVS, router violations, antennas | clean | clean | clean at both levels | met |
| equivalence of the routed netlists to the RTL | proved | proved | proved at both levels | met |
| gated modules against their ungated copies | proved | 3 proofs | 3 proofs by k-induction (`make formal`) | met |
| coverage | 90% lines and branches | 98.48% / 97.74% (top) | 98.79% lines, 98.02% branches (top); 99.35% / 98.08% (partition) | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (top) | 28 of 30, 16 of 20 (top); 27 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | pass | scan shift through all 20 chains, reset, BIST of all 22 SRAMs, power cycle, each with its bad input | met |
| tests of the six faults of release 2.1 | each fails on release 2.1 | n/a | 6 of 6 runs rejected on release 2.1 (`make mends-bad`), all pass on release 2.2 | met |
| isolation: names of the power intent in the hand-off netlist | every name resolves | not checked | 20 names, 896 clamps with their enables traced to `clamp_enable[p]` (hand-off read-back) | met |
| isolation: clamp before any always-on cell (requirement 3) | every partition output | not checked | 751 of 896 outputs reach their clamp directly, 145 through a repair buffer (`make isolation-paths`) | missed, listed |
| spare cells | a planned set, out of utilization | 168 partition, 216 top | 168 partition, 216 top, every spare flop on a chain | met |

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them.

| release | commit | content |
|---|---|---|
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
the area report, `make mends-bad` and `make drain-bad`, each check with its
bad input; the proofs and the writer-limit runs go beside the flow. It
ends with a line `N passed, N failed`, in about 16 minutes (23 passed at `bf99bc4`, in a clean clone with an empty HOME, beside a sign-off run).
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
