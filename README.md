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

The routed top level of release 2.5: four partitions along the south, the
top's logic, the isolation clamps and the two readout SRAMs in the north
strip, the keep-out at the northwest corner (picture made by `make
doc/layout.png` from run 60, commit `cd16647`).

## Release 2.5

**Release 2.5 is commit `cd16647`. It is not signed off: one project
check misses.** `make signoff` in a clean clone of it (run 60) gave SIGNOFF
PASS for `l0tp_partition` and `l0tp` and ended `signoff: 36 passed, 0
failed, 1 open` (126 minutes). The miss is release 2.4's: the partition's utilization is 64.7%
of its rows against 62% with up to 2 points over (`make clock-report`),
61.9% over the core less the SRAMs, without the rows cut round them. It
stays listed in `signoff/pending` as `partition_utilization`, so `make
signoff` counts it open. `make handoff` in the same clone built the
integrator's 39 views and read each back (28 of 28), its manifest
naming the release commit. `runs/release.rst` gives the lines of these
runs. Later commits change documents and the checks of bad inputs: a run
that stops on an error of its own no longer counts as a rejection. Two of
the six runs of `make netsim-bad` had done so in the release run, as in
release 2.4's, and both now reach their verdict (`runs/mends25.rst`).

Release 2.5 mends a fault of the register file and lays out the top anew;
the partition is release 2.4's:

- A partition status read (BASELINE, DROPPED, MASKED) that arrives during
  the save at power-off now waits until the last saved word has loaded.
  Release 2.4 (and 2.3) ended the wait one step early, so that a MASKED
  read held by the save was answered after `power_off_ack` rose with the
  count saved at the power-off before. The bench's `save_reads` run reads
  MASKED back to back through five power-offs; it fails on release 2.4 at
  six and eight channels (`make saves-bad`) and passes at both (`make
  bench-eight`). It ends the `power_cycle` run, since the sign-off bench
  takes twelve runs at most.
- The top's ECO now repairs setup to 0.13 ns in the flow's timing, against
  0.1 ns before: laid out anew, the top kept its worst path, from
  `clamp_open[0]` through the clamps to the readout merge, at +0.137 ns
  alone and +0.063 ns in flat timing (run 58). It is now +0.163 ns and
  +0.090 ns.

Every figure of release 2.4 is met or bettered but the top's cell area,
which is 0.5% larger (628,728 against 625,621 um², utilization 67.5%
against 67.2%, within the limit's 68%), and the summed IR drop on VSS
(1.028% against 1.026%). The new placement brought 5,039 um² of setup
buffers at the clock tree stage where release 2.4 had none, and a step
that sizes down cells with slack to spare resized none
(`runs/mends25.rst`).

Open in release 2.5, each listed in `runs/release.rst`:

- The partition's utilization is 64.7% of its rows against 62% (up to 64%):
  parting the SRAM pairs moved the stack one row, and its halos cut about
  four rows of 712 um beside it (run 57, unchanged). Listed in
  `signoff/pending`.
- The top's cell area is 0.5% over release 2.4's and the summed VSS drop
  0.002 points over, as above.
- `save_reads` reads with fixed timing: `power_off_ack` rises 65 cycles
  after each request and the held read is taken 18 cycles before it.
  DROPPED is 0 at every power-off of the run, so a stale DROPPED could not
  show. A LOST read is not held by the save, and one answered in the save
  before the occupancy is added returns the count without that
  power-off's words.
- While an accept waits behind two requests, or once a copy has paused 108
  times, records that the write port cannot take are dropped and counted
  in DROPPED (61 to 63 records a burst of four accepts in the bench's six
  busy channels). The flag that stops the pauses also rises when the
  accept waits for the top's full queue, where no pause delays it (design
  review R1; its gate put the top over its utilization window, run 51).
- A copy also pauses for records that are then dropped for room (release
  2.3's R3). A gate for it left the partition unroutable at global
  routing (run 46).
- The bench judges each lost record against the drop rule with margins,
  since the ports show neither pauses nor ready times. The new reasons
  follow the old ones, and at six channels every record lost in the new
  tests falls under the older reasons first. The new tests run one burst a
  partition and the long trains on two partitions (`doc/verification.rst`,
  Checks).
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
- The sign-off command's `drc` did not show the faults at the abutted
  SRAMs. `make drc-cuts` stands in at the SRAM edges only, the rest of each
  die is checked by the sign-off `drc` alone, and it lists apart the 48
  markers of Metal1 pin shapes off the 5 nm grid that the kit's readout
  SRAM gives by itself (`doc/verification.rst`, Checks of the layouts).
- `signoff run --release` was not run.

## Targets and results

Figures for release 2.5 come from `make signoff` in a clean clone of
`cd16647` (run 60): the sign-off runs `build/signoff/l0tp_partition` and
`build/signoff/l0tp` and the own checks on them. Release 2.4's come from
run 57. `runs/signoff.csv` holds the sign-off figures of both levels.

| target | limit | release 2.4 | release 2.5 | state |
|---|---|---|---|---|
| power at the workload, partition | at most 48.68 mW (15% under release 1.3) | 43.15 mW | 43.15 mW | met |
| power at the workload, top with partitions | at most 246.26 mW (15% under release 1.3) | 207.29 mW | 206.75 mW | met |
| core clock at the slow corner, setup | 0 ns slack | +0.129 ns partition, +0.139 ns top | +0.129 ns partition, +0.163 ns top (sign-off, every mode) | met |
| hold at the fast corner | 0 ns slack | +0.089 ns partition, +0.079 ns top | +0.089 ns partition, +0.088 ns top | met |
| flat timing across the hierarchy | 0 ns slack | +0.079 ns setup, +0.052 ns hold | +0.090 ns setup (slow), +0.056 ns hold (fast), every mode at three corners | met |
| primitive rate | 155 MHz | 155.0 MHz | 155.0 MHz (`workload`) | met |
| sample-to-primitive latency | at most 26 cycles | 24 cycles | 24 cycles (`workload`) | met |
| die area and shape | at most 6,943,500 um2, about 2:1 | 3,741.12 x 1,848.42 um | 3,741.12 x 1,848.42 um, 6,915,161 um2, 2.02:1 | met |
| utilization | 62% partition, 66% top (up to 2 points over) | 64.7%, 67.2% | 64.7% partition (61.9% over the core less the SRAMs), 67.5% top (routed, `make clock-report`) | partition missed, listed as `partition_utilization` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 5.00 um | nearest 5.00 um (`make tm2-spacing`) | met |
| static IR drop, levels summed at 1.25 times power | 2% per rail | VDD_CH 0.651%, VSS 1.026%, VDD_AON 0.290% | VDD_CH 0.651%, VSS 1.028%, VDD_AON 0.287% (`make ir-rails`) | met |
| clock trees | the flow's budgets (`make clock-report`) | 47 of 48 figures; top clk skew 0.374 ns | 47 of 48 figures, the miss the partition's utilization; top clk skew 0.327 ns, partition 0.250 ns (slow) | met but for utilization |
| DRC, LVS, router violations, antennas | clean | clean at both levels (sign-off) | clean at both levels (sign-off) | met |
| the kit's DRC decks at every SRAM edge | no marker | no marker but the kit's own 48 | no marker on the 20 partition and 88 top bands but the kit's own 48 (`make drc-cuts`) | met |
| equivalence of the routed netlists to the RTL | proved | proved at both levels | proved at both levels | met |
| gated modules against their ungated copies | proved | 3 proofs | 3 proofs by k-induction (`make formal`) | met |
| coverage | 90% lines and branches | 98.48% / 97.87% (top) | 98.48% lines, 97.87% branches (top); 99.35% / 98.08% (partition) | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (top) | 28 of 30, 17 of 20 (top); 28 of 30, 19 of 20 (partition) | met |
| netlist simulations | pass | pass | scan shift through all 20 chains, reset, BIST of all 22 SRAMs, power cycle, each with its bad input (in run 60 four of the six bad inputs reached their verdict; all six since `ad84a3e`) | met |
| partition status read through the save at power-off | the value saved at that power-off (interface description, Registers) | MASKED answered with the count of the power-off before | live or newly saved value in every read (`save_reads` at six and eight channels) | met |
| tests of the faults of the release before | each fails on it | `accepts` rejected on release 2.3 | `save_reads` rejected on release 2.4 at six and eight channels (`make saves-bad`, 4 mismatches each); releases 2.3, 2.2 and 2.1 still rejected | met |
| accepts held behind two requests | taken within 35 cycles (release 2.2's bound) | within 29 cycles | within 29 cycles in every burst (`accepts`, and at eight channels `make bench-eight`) | met |
| a copy's length | a bound at every channel count from 4 to 8 | 135 cycles, 108 pauses | 135 cycles, 108 pauses; at eight channels the longest accept wait 29 cycles | met |
| records during window copies | none dropped while the derandomizer has room, except beside a copy that may not pause | every record out in the five load cases | the five load cases unchanged (every record out, DROPPED unchanged); DROPPED equal to the records lost in the new tests | met |
| isolation: names of the power intent in the hand-off netlist | every name resolves | 20 names, 896 clamps | 20 names, 896 clamps with their enables traced to `clamp_enable[p]` (hand-off read-back) | met |
| isolation: clamp before any always-on cell (requirement 3) | every partition output | 896 of 896 direct | 896 of 896 direct (`make isolation-paths`, and its bad input) | met |
| spare cells | a planned set, out of utilization | 168 partition, 216 top | 168 partition, 216 top, every spare flop on a chain | met |

## Earlier releases

Each builds from its own commit with `make signoff`, and `runs/release.rst`
describes them. Releases 2.3 and earlier abut the two SRAMs of each
partition pair north edge to north edge (its floorplan script), which breaks the
kit's NW.b and M2.b along the abutment; the kit's decks found both on the
layout of commit `944b1fa`, which has the same floorplan, and were not run
on the releases' own layouts.

| release | commit | content |
|---|---|---|
| 2.4 | `967d25a` | record buffering mended again, SRAM pairs parted by 2.0 um, both levels laid out anew; not signed off, the partition's utilization missed, and a MASKED read held by the save answered with the count of the power-off before |
| 2.3 | `6425637` | records paused as long as the history margin allows, clamps at the partition pins; signed off, with accepts held past the late limit and unbounded copies at eight channels |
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
| `make waits-bad`, `make bench-eight` | the bench's `accepts` run on the RTL of release 2.3 at six and eight channels a partition, which the accept tests must reject, and `accepts` and `save_reads` on `rtl/` at eight channels, which must pass |
| `make saves-bad` | the bench's `save_reads` run on the RTL of release 2.4 at six and eight channels, which must fail on a read answered from the save before |
| `make isolation-paths`, `make isolation-paths-bad` | the clamp-first read-back of requirement 3 on the release layout, and on a copy with one buffer put in front of a clamp |
| `make route-check`, `make equivalence`, `make netsim` | checks of the routed layouts and netlists |
| `make bench-faults` | the two bench runs that need a fault inside the design, under the fault harness |
| `make formal`, `make bench-limit` | the proofs of the three changes that the equivalence checker cannot decide, and the derandomizer writers' limit checked in every bench run |
| `make area-classes` | the routed cell area of both levels by class and stage of origin |
| `make flat-timing`, `make ir-rails`, `make clock-report`, `make tm2-spacing` | own checks that read the sign-off runs under `build/signoff` |
| `make drc-cuts`, `make drc-cuts-bad` | the kit's DRC decks on bands cut round every SRAM edge of both levels' GDS, and on two abutted SRAMs |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make rtl-equivalence`, `make masks` | kept for earlier releases, outside `make signoff` and CI (see Earlier releases) |
| `make handoff` | the integrator's views from the layouts and sign-off runs, with a manifest, read back once, the power intent's names against the netlists included |
| `make doc/layout.png` | the picture |
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |

`make ci` runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels beside the flow,
`make flow`, `signoff run --early` on each level's placed DEF, and then
the floorplan, route and equivalence checks, the four netlist simulations,
the area report, `make mends-bad`, `make drain-bad`, `make records-bad`,
`make bench-eight`, `make waits-bad` and `make saves-bad`, each check with
its bad input (a bad input counts as rejected only on its verdict line);
the proofs and the writer-limit runs go beside the flow, and `make
drc-cuts` with its bad input beside the checks after it. It ends with a
line `N passed, N failed`, in about 40 minutes (29 passed, 0 failed at
`ad84a3e` in 37 minutes, in a clean clone with an empty HOME; later
commits change documents only).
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
