# anise-evc

anise_evc is the four-lane event classifier of an electron energy-loss
counting camera's readout chip, one block per sensor quadrant, in IHP SG13G2
at 133 MHz. Each lane takes a stream of pixels above the low threshold, grows
clusters in an open-cluster table, classifies each closed cluster against
calibrated energy windows held in the lane's response-model SRAM, and sends
one 32-bit event word (single, pile-up or backscatter) per cluster. Every
event also counts in a per-class 512-bin histogram held in six two-port SRAM
banks behind a four-to-six crossbar. Configuration packets arrive in-band on
hit lane 0 and are answered on event lane 0. The block is one flat level with
ten SRAMs, delivered in two revisions: the base, with today's pins and 40%
port budgets, and the eco revision, a script on the base's routed database
that moves the event pins of lanes 2 and 3 to the east edge and holds every
lane port to 50%.

![Routed anise_evc](doc/images/anise_evc_routed.png)

The picture shows the routed base revision of release 1.3 (drawn by
`flow/picture.tcl` from the release run's base layout and reduced with the
command of `make picture-routed`): the model SRAM pairs and the three
histogram bank pairs hang from the north edge, with the logic of the four
lanes between and below them. The eco revision differs only by its 68 east
pins, their port buffers and repeaters (57 cells added and 68 moved).

## Release 1.3

Release 1.3 removes the last stall that the requirements do not allow: a
cluster that closed while an earlier record of its entry, or an earlier
frame-end record, waited for close selection (design review Q1, Q2 and
R4). A new cluster now takes an entry whose close slot is free before it can
close, a frame-end pixel's entry closes from its own slot a cycle later, the
closes of one step leave in the order of their last pixels, and no word is
taken while a record waits behind a held lookup (`doc/spec.rst`, sections
4.1 and 4.2; interface specification, section 9). The plan was reviewed
before the RTL (`doc/design_review.rst`, section 7). The testbench refuses a
close-slot stall in every run and refuses release 1.2's RTL on five new
cases (`make test-close-slot-stall`). With the change, depth 8 synthesizes
over the ceiling, so `TABLE_DEPTH` is 7 (`make depth-trial`). The power
grid's stripes over the SRAMs and bank channels end at their halos, with
two-cut via stacks (`doc/spec.rst`, section 6.3). The record is
`runs/2026-12-23-close-slots.rst`.

The RTL is frozen at commit `794a792`, which differs from the first
freeze (`08ff6a8`) only in the lane assertion `close_to_queue`: it now
leaves out a close behind records already inside the lookup when the event
side holds them, and two `owner_row` cases that made the old assertion
fire on legal contention pass (`make test-close-to-queue`,
`runs/2026-12-24-close-to-queue.rst`). Synthesis gives the same netlist
byte for byte (`make synth-unchanged`). Both revisions were laid out from
it at commit `794a792`, `make equiv-final` and `make eco-equiv` prove both
routed netlists equal to the frozen RTL, and whole sign-off runs gave
SIGNOFF PASS on both, run 40 (base) and run 41 (eco), which wrote
`runs/signoff.csv`.

Release 1.3 is commit `5a851db`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=11 FLOW_THREADS=8` rebuilt both
revisions, with the same netlist and routed layouts as runs 40 and 41 byte
for byte, and gave SIGNOFF PASS on each with the release bars (run 42,
base, and run 43, eco); one own check fails and is listed as a miss (see
What is closed and open, and `runs/2026-12-24-release.rst`). The commits
after it add run records and documents; the RTL, testbench, constraints,
flow and layouts are those of `5a851db`. The figures below are sign-off's
from runs 42 and 43 (the same as runs 40 and 41), and the flow's and the
own checks' of the same build.

| Figure | Release 1.2 | Release 1.3, commit `5a851db` (RTL `794a792`) |
|---|---|---|
| `TABLE_DEPTH`, logic cells, flip-flops, clock gates | 8, 63,982, 15,734, 433 | 7, 62,116, 14,842, 421 |
| Close-slot stall cycles, workload run | 5 | 0 (the stall check refuses any) |
| Throughput, workload and single-bin | 3.997, 4.000 | 3.985, 4.000 |
| Evictions in the workload run (stall cycles) | 36 | 182 |
| Grow loop at placement, with the derate (ns) | +0.413 | +0.172 |
| Global route overflow, gcell edges | 1 (at a stripe's via stacks) | 1 (a horizontal edge among clock nets; 0 at `65f3c6f`) |
| Setup, hold after post-route, flow (ns) | +0.528, +0.054 | +0.477, +0.052 |
| Sign-off, whole runs | SIGNOFF PASS (36, 37, release bars) | SIGNOFF PASS (42, 43, release bars; 40, 41 with `--record`) |
| Setup, hold, sign-off (ns) | +0.356, +0.049 | +0.391, +0.044 (both revisions) |
| Worst lane port, setup, base and eco (ns) | +3.055, +2.306 | +2.862, +2.113 |
| Power in the workload window, sign-off (mW) | 58.44, 58.51 | 57.45, 57.52 |
| Static IR drop, VDD and VSS | 0.062%, 0.064% | 0.143%, 0.179% |
| Line and branch coverage | 99.4%, 97.6% | 99.5%, 96.9% |
| Mutants caught, all and control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 (runs 42, 43; 26 of 30 in runs 40, 41, before `reclose_behind_batch`) |
| `clk_core` latest sink and skew, slow (ns) | 2.177, 0.389 | 2.497, 0.309 |
| `clk_evt` latest sink and skew, slow (ns) | 1.509, 0.055 | 1.631, 0.077 |
| Utilization at floorplan, placed, routed | 52%, 53.4%, 55.2% | 45.1%, 51.9%, 53.3% |
| Eco cells added and moved | 50, 68 (0.136%) | 57, 68 (0.15%) |

## Release 1.2

Release 1.2 takes every word of a lane in one cycle where release 1.1 held
the lane for an extra cycle: a frame-end word that carries a pixel, a word
that needs an applied row end and a word that starts a new frame (design
review O6, P1 and P2). `hit_input` sends the row repair with its word, the
cluster table applies it in the same cycle from a view formed a cycle
ahead, and the frame-end record of the pixel's own cluster goes to a
frame-end slot (`doc/spec.rst`, section 4.1). The testbench now checks every
cycle in which a lane holds `hitN_ready` low against the causes that the
interface specification allows (section 9), and refuses release 1.1's RTL
(`make test-stall-check`). In the same freeze, row ends no longer clock the
owner row, passed groups and idle registers load through clock gates, the
tie cells and antenna diodes of the SRAM pins no longer crowd the bank
channels, and the placement density is 0.60
(`runs/2026-12-22-stalls.rst`, `runs/2026-12-22-channels.rst`).

Release 1.2 is commit `f6b0553`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=12` rebuilt both revisions and gave
SIGNOFF PASS on each with the release bars (run 36, base, and run 37, eco), with
every own check passing (`runs/2026-12-23-release.rst`). The commits after it add
run records and documents; the RTL, testbench, constraints, flow and layouts
are those of `f6b0553`.

The frozen RTL of release 1.2 is that of commit `4e1ce3b`. The outline, pins,
constraints and targets are those of release 1.1. The changed plan was
reviewed twice before the RTL was frozen (`doc/design_review.rst`,
section 6).

## Release 1.1

Release 1.1 recovers area and power with the same behaviour at every port
but one: a pixel at or left of its row's last pixel, which breaks raster
order, is now discarded and counted as an error. Each lane's cluster table
holds its ownership in one owner row in place of two owner arrays, logic
that served no function is gone from the other units, hold multiplexers
became clock gates, the flow bounds the test pins from the tester clock, and
the outline is derived again from the frozen netlist at 52% utilization. The
block has 62,103 logic cells against 92,388, a die of 4.70 mm2 against 6.13
mm2, and draws 61.8 mW against 98.3 mW in the workload window
(`runs/2026-12-22-recovery.rst`).

Release 1.1 is commit `5b90407`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions and gave SIGNOFF PASS on
each with the release bars (run 28, base, and run 29, eco), with every own
check passing (`runs/2026-12-22-release.rst`). To rebuild it, check out that
commit into a clean folder and run the same command there; its README gives
its figures.

The first candidate, commit `93edf17`, failed the release bars on mutants
alone (runs 24 and 25). At a release sign-off counts only the mutants that
the design's own testbench catches, and that testbench caught 25 of 30
where the bar is 26, while the two cases that catch the other two sat in a
separate bench. Those cases, with the rest of the owner row cases, are now
the testbench's twelfth run, `owner_row`, and the design's testbench alone
catches 27 of 30 mutants and 20 of 20 in control logic
(`runs/2026-12-22-testbench.rst`). The RTL, constraints, flow and layouts
are those of the candidate.

Release 1.1's RTL was frozen at commit `00c0c48`, and the outline at
`2bc3e2b`, which release 1.2 keeps. The routed netlists of both revisions are
proved equal to the frozen RTL with scan enable low (`make equiv-final`,
`make eco-equiv`). The changed plan of the cluster table was reviewed twice
(`doc/design_review.rst`, sections 4 and 5). The first review's record
landed with the plan ahead of the RTL, and the second's, with its fixes to
the plan, in the commit after the RTL's first.

## Release 1.0

Release 1.0 is commit `9e475cb`, signed off in both revisions with the
release bars (runs 16 and 17, `runs/2026-12-21-release.rst`). To rebuild it,
check out that commit into a clean folder and run `make signoff
SIGNOFF_FLAGS=--release` there; its README gives its figures.

## Targets

The table below compares the targets with the measured results of the
release runs 42 (base) and 43 (eco) at commit `5a851db`, and of the own
checks of the same build or, where a figure is not in the release run's
log, of the build of runs 40 and 41, whose netlist and routed layouts are
the same byte for byte (`runs/2026-12-24-release.rst`,
`runs/2026-12-24-close-to-queue.rst`). Every run is recorded in `runs/`.

| Target | Limit | Base, 40% budgets | Eco, 50% budgets |
|---|---|---|---|
| Sign-off with the release bars, whole run | SIGNOFF PASS | SIGNOFF PASS (42) | SIGNOFF PASS (43) |
| Setup, routed, both modes, every corner | slack >= 0 | +0.391 ns (func, slow) | +0.391 ns (func, slow) |
| Hold, routed, both modes, every corner | slack >= 0 | +0.044 ns (fast) | +0.044 ns (fast) |
| Lane port budgets, functional mode | 40% base, 50% eco | met; worst output `hit0_ready` +2.862 ns | met; worst output `hit0_ready` +2.113 ns; SDC at 50% on all 272 lane ports (own check) |
| Capacitance, slew and fanout, every corner | no pin over | none over | none over |
| Clock skew per domain, slow and fast (own check) | <= 0.6 ns | `clk_core` 0.309, 0.146 ns; `clk_evt` 0.077, 0.052 ns | `clk_core` 0.310, 0.146 ns; `clk_evt` 0.091, 0.059 ns |
| Insertion delay, latest sink, slow and fast (own check) | <= 3.0 ns | `clk_core` 2.497, 1.101 ns; `clk_evt` 1.631, 0.760 ns | `clk_core` 2.498, 1.101 ns; `clk_evt` 1.644, 0.767 ns |
| Port registers against the mean clock arrival (sign-off, slow) | near the mean | `clk_core` 0.061 ns, `clk_evt` 0.054 ns | `clk_core` 0.062 ns, `clk_evt` 0.060 ns |
| Cycles with `hitN_ready` low, outside reset and sweep | only for the causes of interface section 9 | stall check passes in all twelve runs, refuses release 1.1's RTL, and refuses release 1.2's close-slot stalls | same RTL |
| Throughput, workload run | >= 3.96 hits per cycle | 3.985 | 3.985 |
| Throughput, single-bin workload | 4 hits per cycle | 4.000 | 4.000 |
| Latency, closing hit to event queue, uncontended | <= 10 core cycles | 8, 9 for a frame-end word's own pixel (asserted in every run, `owner_row` included) | same |
| Logic cells, synthesis (sign-off's count) | about 32,000; ceiling 64,000 | 62,116 at `TABLE_DEPTH` 7 | 62,116 |
| Power in the workload window (sign-off) | as low as the function allows | 57.45 mW (58.44 in release 1.2) | 57.52 mW (58.51 in release 1.2) |
| Utilization (cells and macros over the core) | 52% at floorplan | 51.9% placed, 53.3% routed | 53.3% routed |
| Outline | 4:1, die <= 4,705,000 um2 | die 4,306.56 x 1,092.42 um (4,704,572 um2), core 4.01:1 | same outline |
| Global route overflow | none | 1 gcell edge over by 1 track (open) | same layout |
| Cells added or moved by the eco, fillers not counted (own check) | <= 3% | | 125 of 83,212 (0.150%) |
| Clock cells of the eco against the base's (own check) | identical | | 4,746 identical |
| Static IR drop at the chip's feed points | <= 3% per rail | 0.143% VDD, 0.179% VSS | 0.143% VDD, 0.179% VSS |
| DRC (the kit's main deck), LVS, routing, antennas | clean | clean | clean |
| DRC, the kit's extra rule decks (run alone) | clean | not run on releases 1.2 and 1.3; three attempts on release 1.1 did not end | same |
| Register check and equivalence in sign-off | pass | pass | pass |
| Routed netlist against the frozen RTL (own proof) | proved | EQUIVALENT | EQUIVALENT |
| Scan shift through all 8 chains, four-state outputs | pass | pass | pass |
| `scan_en` and `test_mode` at the 50 ns tester clock, slow and fast | slack >= 0 | setup +17.267 ns, hold +0.258 ns | setup +17.267 ns, hold +0.258 ns |
| Line and branch coverage | >= 90% | 99.5%, 96.9% | 99.5%, 96.9% |
| Mutants caught by the design's testbench, all and control logic | >= 85%, >= 70% | 90.0% (27 of 30), 100% (20 of 20) | 90.0% (27 of 30), 100% (20 of 20) |
| Hand-off views and pin order files | built and checked | built; pin order against the LEF and timing models against flat timing checked; not read by a chip flow | same |

## What is closed and open

Closed:

- Specification, interface, design review and integration notes for both
  revisions (`doc/`), with the team's pin order file of each revision
  (`doc/pins/`). The integration notes give release 1.3's figures. Against
  release 1.2 a chip floorplan must take the new pin order files: the
  grid's stripe ends give 157 supply pin shapes in place of 138, and all
  but the top one of the eco's east pins sit 2.1 to 10.9 um further north,
  in the same order, edge and layers (`doc/integration.rst`, sections 2 and
  8).
- Release 1.3 at the release bars, both revisions (runs 42 and 43, commit
  `5a851db`), and release 1.2 before it (runs 36 and 37).
- A lane holds `hitN_ready` low only for the causes that the interface
  specification lists (section 9): a frame-end word with a pixel, an
  applied row end and a new frame are each taken in one cycle. Every
  testbench run puts each stall down to its cause, and the check refuses
  release 1.1's RTL (`make test-stall-check`).
- Reference model (`model/`) and the self-checking testbench (`tb/`), twelve
  runs passing in Verilator and in the simulator, from a zero start and from
  an all-ones start with the lane's assertions on, and at gate level. The
  `owner_row` run holds the directed cases of the owner row and checks its
  own latency.
- The frozen RTL of release 1.2 (`rtl/`, commit `4e1ce3b`) at `TABLE_DEPTH`
  8, at 63,982 logic cells, under the sign-off limits' ceiling of 64,000.
  The owner row groups, the eviction order bits and the registers that held
  their value through hold logic load through clock gates
  (`runs/2026-12-22-stalls.rst`).
- The bank channels: tie cells and antenna diodes no longer crowd them, and
  their overflow of release 1.1 (68 gcell edges) is gone
  (`runs/2026-12-22-channels.rst`).
- Constraints by mode (`constraints/`), the sign-off configuration of both
  revisions (`signoff/`) and the chip's feed points for the IR analysis.
- The flow from synthesis through scan stitching, clock trees, routing, a
  post-route repair stage and GDS (`flow/`), and the eco script (`eco/`),
  which the hand-off includes.
- The hand-off views of both revisions (`make views`): GDS, LEF abstract,
  timing models and SPEF at the slow, typical and fast corners, netlists
  with and without supply pins, and the SDC of each mode, with the margin
  that the chip adds where the models' clock-to-output arcs carry no derate
  (`doc/integration.rst`, section 9).
- The project's own checks (`scripts/`, `tests/`, `make own-checks`, 48
  targets, one failing as listed below). Each check script was seen to
  refuse a bad input. The eco's scan
  shift, four-state, clock and test pin checks and its proof run the base's
  scripts, whose tests ran on the base, and `make whatif` is a report with
  no bad input.
- Survivor 5 of the mutant draw on release 1.3's RTL, new in runs 40 and 41
  (lane 0's close slot 5 keeps a stale order bit when it takes a record
  again), is caught by the `owner_row` case `reclose_behind_batch`, added
  after those runs (`make test-reclose-behind-batch`); the release runs 42
  and 43 catch 27 of 30 mutants and 20 of 20 in control logic.

Open:

- Global routing leaves one gcell edge over its adjusted capacity by one
  track, against the target of none. In release 1.2 it lay where the via
  stacks of the stripes below a model SRAM, or of the stripe in the class 1
  bank channel, leave 11 of 17 vertical tracks. Release 1.3's grid removes
  that cause (no edge over at commit `65f3c6f`), but the frozen RTL's
  layout has one horizontal edge over by one track among lane 0's clock
  nets at (2268, 252) um, on which no trial was run. The placement trials of
  `runs/2026-12-22-stalls.rst` (section 4), among them density, padding,
  the placer's routability mode, the tree's buffer distance and blockages
  over the stripe bands, moved it or left more, or put the clock tree's
  latest sink over 3.0 ns. The router finds free tracks on the edge, and
  detailed routing ends with no violation.
- The eco's 50% port budgets are not judged by sign-off's `sdc` check (a
  fault of the command, listed in `signoff/pending`; tried again with
  sign-off 1.6d on release 1.1, where the eco's SDC read at 40% still
  passed, `runs/2026-12-22-release.rst`, section 4, on release 1.2's
  eco, `runs/2026-12-23-release.rst`, and on the relaid eco of commit
  `65f3c6f`, `runs/2026-12-23-close-slots.rst`, section 7, and on release
  1.3's eco, `runs/2026-12-24-release.rst`, section 4); the own check `make
  check-eco-budgets` stands in, and sign-off's `slack` check times every
  lane port at 50%.
- The kit's extra rule decks (`-D decks=extra --only drc`) have not run to
  completion on either revision (`runs/2026-12-22-extra-decks.rst`), and
  were not run again on release 1.2. In the first attempt the base's
  reached sign-off's time-out of 180 minutes and the eco's was stopped
  after 2 hours 23 minutes. In the second, with a patience of 6 (six
  hours), both had run over 4 hours 35 minutes beside the release run when
  their session ended. In the third, neither had ended after 6 hours 7
  minutes. They were not run on release 1.3. A run that ends needs more
  than a session allows. The kit's
  main deck is clean on both revisions. Metal density was not checked (the
  block has no fill).
- Survivors 3 and 10 of the mutant draw are argued to show at no port, and
  the equivalence tool left both undecided; survivor 19 is proved equal to
  the design at the block's ports (`runs/2026-12-22-survivor-proofs.rst`).
  The logic stays, since the project does not change the design to remove a
  mutant.
- In release 1.2 a cluster that closes while an earlier record of its
  entry, or an earlier frame-end record, waits holds the lane (5 cycles in
  the workload run). Release 1.3 removes it.
- The own check `make test-repair-then-early` fails: `repair_then_early`
  passes the RTL with its survivor, the early closes' step with bit 0
  inverted. Since release 1.3 orders the closes of a step by the age of
  their last pixels, which within one word agrees with the order of the
  steps, the mutant may show at no port; that is argued, not proved. The
  equivalence tool left it undecided at the block's ports after 1,567 s
  (`runs/2026-12-24-release.rst`, section 5).
- The `owner_row` case `hold_then_diagonal` first expected every lane to
  stall during an event reset in row 2; the lanes do not, since no record
  waits behind the held lookup then, and the case now requires only that
  every stall there is back-pressure and that none follows the flush. The
  case's rows were not reworked to put a record behind the flush.
- The lanes' logic has no fence. Lanes 2 and 3 stand in their own columns,
  while lane 0's hit input, lookup and event queue stand in lane 1's column
  near `config_unit` and lane 1's cluster table in lane 0's. Fences were
  tried and cost wire, timing and overflow, so they were not adopted
  (`runs/2026-12-22-channels.rst`, section 3; `make placement-spread`).
- The views were not read by a chip flow, and the shift mode has no timing
  model (`doc/integration.rst`, section 9).
- Release 1.2 has 63,982 logic cells (release 1.3 62,116, at `TABLE_DEPTH`
  7) against the requirements' estimate of
  about 32,000. Most of the difference is the cluster tables' owner rows
  and the crossbar's merging queues (`doc/spec.rst`, section 1), and
  `TABLE_DEPTH` 6, which would save cells, misses the throughput goal
  (3.926 hits per cycle, `runs/2026-12-21-table-depth.rst`). Both counts
  stand under the sign-off limits' ceiling of 64,000, twice the estimate,
  release 1.2's with 18 cells to spare.

## Use

The project needs the sign-off command `signoff` (installed on the machine;
only its SIGNOFF PASS is a sign-off), the IHP SG13G2 PDK under `$PDK_ROOT`,
the OpenROAD flow platform under `$FLOW_HOME`, Verilator, OpenROAD, KLayout
with its Python module (`$PYTHON_EXE`), ImageMagick for the reduced pictures,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the simulator |
| `make bench-assertions` | every testbench run in Verilator from a zero and an all-ones start, with assertions |
| `make test-stall-check` | the testbench's stall check refusing release 1.1's RTL, which stalls at frame ends with a pixel, applied row ends and new frames |
| `make test-close-to-queue`, `make test-late-event` | the lane assertion `close_to_queue` of the RTL frozen at `08ff6a8` stopping the two cases of closes behind records inside the lookup, and the current assertion stopping a lookup that presents every event a cycle late |
| `make synth-unchanged`, `make test-synth-unchanged` | the RTL of `08ff6a8`, synthesized by the current flow, against the current netlist, byte for byte, and the check refusing release 1.2's RTL |
| `make owner-row`, `make test-owner-row` | each case of the `owner_row` run alone, and the run refusing a cluster table with stale reads after a row end |
| `make test-size-code-slots`, `make test-count-bit-ten`, `make test-repair-then-early`, `make test-reclose-behind-batch` | the testbench on copies of the RTL with a mutant survivor put in, refusing each: survivors 18 and 8 of release 1.1's draw, survivor 30 of release 1.2's and survivor 5 of release 1.3's |
| `make survivor-runs` | every testbench run on copies of the RTL with each survivor that no input shows |
| `make survivor-proofs`, `make test-survivor-proofs` | the equivalence proofs of the survivors argued to show at no port, and the proof refusing a mutation that shows |
| `make loop-timing` | the grow loop's paths into the cluster tables at placement, slow corner, with sign-off's derate on the data |
| `make synth TABLE_DEPTH=N` | synthesis at the slow corner |
| `make synth-unit UNIT=NAME` | one unit synthesized alone, with its cell report |
| `make sizes` | cells, flops and clock gates of every unit and of the main structures |
| `make lockstep` | `hist_xbar` and `config_unit` against their release 1.0 RTL, cycle by cycle |
| `make place` | floorplan, scan flops, power grid, scan chains and placement |
| `make route` | clock trees, global and detailed routing |
| `make post_route` | the scripted ECO of the last load, setup and hold misses on the routed database |
| `make gds` | the GDS of the routed base |
| `make eco` | the eco revision from the base's routed database, to its GDS, in `build/eco/` |
| `make signoff` | both revisions to GDS, the whole sign-off of each and every own check (`SIGNOFF_FLAGS=--release` for a release) |
| `make own-checks` | every own check and its test on a bad input |
| `make whatif` | placed timing against the eco revision's 50% port budgets |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make placement-spread` | where each unit's cells stand in the routed base, against the floorplan's columns |
| `make check-clocks` | skew and insertion delay of the routed trees |
| `make check-test-pins` | `scan_en` and `test_mode` at the tester clock on the routed block |
| `make scan-sim`, `make xcheck` | scan shift and four-state simulations |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make equiv-final`, `make eco-equiv` | the routed netlist of the base, or of the eco, against the frozen RTL |
| `make equiv-size` | release 1.0's proof of its size change, run from a checkout of release 1.0 |
| `make check-eco` | the eco's clock cells against the base's, and its count of cells added or moved |
| `make check-eco-budgets` | every lane port of the eco's sign-off SDC against the eco's 50% |
| `make early` | sign-off's early check on the placed DEF |
| `make power-sources` | the chip's feed points for the IR analysis, from the routed layout |
| `make picture-routed`, `make picture-eco` | the reduced pictures of the routed base for this README and of the eco |
| `make congestion` | the global route's congestion map and the routed nets through its overflow |
| `make power-groups` | sign-off's power of the workload window by group (registers, clock tree, logic, SRAMs) |
| `make model-margin` | the margin the chip adds to the timing models' clock-to-output arcs |
| `make views`, `make views-base`, `make views-eco` | the hand-off views of both revisions, or of one, in `build/views/` |
| `make pin-order-base`, `make pin-order-eco` | the committed pin order file of a revision, from its built LEF |
| `make check-pin-order`, `make check-timing-model` | the pin order files against the LEF, the timing models against flat timing |

Sign-off compares the run's main figures with `runs/signoff.csv`, which
`signoff run signoff/anise_evc.toml --record` writes for the base and
`signoff run signoff/anise_evc.toml -D variant=eco --record` for the eco.
After a change that moves them, run it with `--record` and commit the file
with the run's record.

`build/` holds every output. It may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model used by the testbench |
| `tb/` | top-level testbench, and a clock gate model for RTL runs |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | one layout script per stage, and the settings by stage |
| `tools/` | everything that names a tool: make includes, synthesis script |
| `scripts/` | the project's own checks |
| `tests/` | own test benches and the bad inputs that each own check must refuse |
| `signoff/` | sign-off configuration of both revisions, locked limits and pending items |
| `eco/` | the eco script and its settings |
| `mk/` | make rules of the own checks, the eco, the views and the reports |
| `doc/` | specification, interface, design review, integration notes, pin order files |
| `runs/` | run table and run records |
