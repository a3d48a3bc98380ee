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

The picture shows the routed base revision (drawn by `flow/picture.tcl`
from the layout of run 12, which the release run rebuilt unchanged, and
reduced by `make picture-routed`): the model SRAM pairs and the three
histogram bank pairs hang from the north edge, with the logic of the four
lanes between and below them. The eco revision differs only by its 68 east
pins, their port buffers and 91 repeaters.

## Release 1.0

Release 1.0 is commit `9e475cb`. From a clean checkout of that commit,
`make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS, ran the
whole sign-off of each with the release bars, and ran every own check of
the project. The base gives SIGNOFF PASS (run 16) and the eco SIGNOFF PASS
(run 17), each with its record check 20 of 20, and every own check passes,
in 68 minutes in all (`runs/2026-12-21-release.rst`).

Both revisions are signed off. One item stays open as a fault of the
sign-off command, listed in `signoff/pending`: sign-off merges the locked
limits ahead of the eco's own file and binds the first port entry that
matches, so its `sdc` check holds the eco's SDC to the locked 40% only
(run 15). The own check `make check-eco-budgets` holds it to the eco's 50%
in its place, and sign-off's `slack` check times every lane port at 50%.

The frozen RTL is that of commit `2fd2043`: the RTL declared frozen at
`1e86df7`, with the size change of `42c6b81` and the lane's assertions
qualified by the reset pin, which leaves the synthesized netlist
byte-identical. The RTL of `1e86df7`, and the routed netlists of both
revisions, are proved equal to it with scan enable low
(`runs/2026-12-21-equivalence.rst`).

## In progress: release 1.1

Release 1.1 recovers area and power without changing what the block
does, and releases both revisions again. It replaces the two owner arrays
of each lane's cluster table by one owner row that holds the current row
up to the last pixel and the previous row beyond it, cuts logic that
serves no function in other units, derives the scan enable's bound from
the tester clock, and gives the block a smaller outline at 52% utilization.
Until its release run, the figures below are those of release 1.0, and the
main branch builds the 1.0 layout or a step towards 1.1.

## Targets

The table below compares the targets with the measured results of the
release runs, run 16 (base) and run 17 (eco) at commit `9e475cb`, and
of the own checks of the same build. Every run is recorded in `runs/`.

| Target | Limit | Base, 40% budgets | Eco, 50% budgets |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (16) | SIGNOFF PASS (17) |
| Setup, routed, both modes, every corner | slack >= 0 | +0.269 ns (func, slow) | +0.272 ns (func, slow) |
| Hold, routed, both modes, every corner | slack >= 0 | +0.046 ns (fast) | +0.046 ns (fast) |
| Lane port budgets, functional mode | 40% base, 50% eco | met; worst `hit0_ready` +1.912 ns | met; worst `hit0_ready` +1.162 ns; SDC at 50% on all 272 lane ports (own check) |
| Capacitance, slew and fanout, every corner | no pin over | none over | none over |
| Clock skew per domain, slow and fast (own check) | <= 0.6 ns | `clk_core` 0.325, 0.143 ns; `clk_evt` 0.026, 0.023 ns | `clk_core` 0.325, 0.145 ns; `clk_evt` 0.028, 0.023 ns |
| Insertion delay, latest sink, slow and fast (own check) | <= 3.0 ns | `clk_core` 2.439, 1.106 ns; `clk_evt` 1.299, 0.606 ns | `clk_core` 2.439, 1.108 ns; `clk_evt` 1.301, 0.606 ns |
| Port registers against the mean clock arrival (sign-off) | near the mean | 0.039 ns | 0.038 ns |
| Throughput, workload run | >= 3.96 hits per cycle | 3.988 | 3.988 |
| Throughput, single-bin workload | 4 hits per cycle | 4.000 | 4.000 |
| Latency, closing hit to event queue, uncontended | <= 10 core cycles | 8 (asserted in every run) | 8 |
| Logic cells, synthesis | about 32,000 (sign-off bar 96,000) | 92,388 at `TABLE_DEPTH` 8 | 92,388 |
| Utilization (own measure: cells and macros over the core) | 52% at floorplan | 50.5% placed, 52.2% routed | 52.2% routed |
| Outline | 4:1, die <= 6,135,000 um2 | die 4,918.1 x 1,247.4 um (6,134,813 um2), core 4.00:1 | same outline |
| Cells added or moved by the eco, fillers not counted (own check) | <= 3% | | 159 of 127,782 (0.124%) |
| Clock cells of the eco against the base's (own check) | identical | | 4,474 identical |
| Static IR drop at the chip's feed points | <= 3% per rail | 0.112% VDD, 0.072% VSS | 0.112% VDD, 0.072% VSS |
| DRC (the kit's main deck), LVS, routing, antennas | clean | clean | clean |
| Register check and equivalence in sign-off | pass | pass | pass |
| Routed netlist against the frozen RTL (own proof) | proved | EQUIVALENT | EQUIVALENT |
| Scan shift through all 8 chains, four-state outputs | pass | pass | pass |
| `scan_en` and `test_mode` at the 50 ns tester clock, slow and fast | slack >= 0 | setup +25.83 ns, hold +0.233 ns | setup +25.83 ns, hold +0.233 ns |
| Line and branch coverage | >= 90% | 99.4%, 97.2% | 99.4%, 97.2% |
| Mutants caught | >= 85% | 96.7% (29 of 30) | 96.7% (29 of 30) |
| Hand-off views and pin order files | built and checked | built, checked | built, checked |

## What is closed and open

Closed:

- Specification, interface, design review and integration notes for both
  revisions (`doc/`), with the team's pin order file of each revision
  (`doc/pins/`).
- Reference model (`model/`) and the self-checking testbench (`tb/`), eleven
  runs passing in Verilator and in the simulator, from a zero start and from
  an all-ones start with the lane's assertions on.
- The frozen RTL (`rtl/`) at `TABLE_DEPTH` 8, with its proofs.
- Constraints by mode (`constraints/`), the sign-off configuration of both
  revisions (`signoff/`) and the chip's feed points for the IR analysis.
- The flow from synthesis through scan stitching, clock trees, routing, a
  post-route repair stage and GDS (`flow/`), and the eco script (`eco/`),
  which the hand-off includes.
- The hand-off views of both revisions (`make views`): GDS, LEF abstract,
  timing models and SPEF at the slow, typical and fast corners, netlists
  with and without supply pins, and the SDC of each mode.
- The project's own checks (`scripts/`, `tests/`, `make own-checks`), each
  seen to refuse a bad input.

Open:

- The eco's 50% port budgets are not judged by sign-off's `sdc` check (the
  tool item above); an own check stands in.
- DRC ran the kit's main deck only. The release run, like every whole run
  here, leaves the kit's extra rule decks out, as sign-off's release bars
  allow above 10,000 cells, and metal density was not checked (the block
  has no fill).
- Mutant 10 (a lost reset of lane 2's read flush synchronizer) survives. At
  the specified clocks it changes nothing at the ports
  (`runs/2026-12-21-bench.rst`).
- Since release 1.0 the flow bounds `scan_en` and `test_mode` by 26 ns
  from the tester clock instead of the 3.0 ns core budget
  (`constraints/func.sdc`). A base built with it passes the test pin
  check and sign-off's slack and electrical checks, but has had no whole
  sign-off (`runs/2026-12-22-test-pins.rst`).
- The views were not read by a chip flow, the timing models' clock-to-output
  arcs carry no derate, and the shift mode has no timing model
  (`doc/integration.rst`, section 9).
- The sign-off limits plan 64,000 cells where the requirements estimate
  about 32,000; the block has 92,388 logic cells, under the bar of 96,000.

## Use

The project needs the sign-off command `signoff` (installed on the machine;
only its SIGNOFF PASS is a sign-off), the IHP SG13G2 PDK under `$PDK_ROOT`,
the OpenROAD flow platform under `$FLOW_HOME`, Verilator, OpenROAD, KLayout
with its Python module (`$PYTHON_EXE`), ImageMagick for the README picture,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the simulator |
| `make bench-assertions` | every testbench run in Verilator from an all-ones start, with assertions |
| `make owner-row`, `make test-owner-row` | the owner row bench's cases in Verilator, and the bench refusing a cluster table with stale reads after a row end |
| `make test-size-code-slots`, `make test-count-bit-ten`, `make survivor-runs` | the owner row bench on copies of the RTL with a mutant survivor put in: refusing survivors 18 and 8, and passing the three that no input shows |
| `make synth TABLE_DEPTH=N` | synthesis at the slow corner |
| `make synth-unit UNIT=NAME` | one unit synthesized alone, with its cell report |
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
| `make check-clocks` | skew and insertion delay of the routed trees |
| `make check-test-pins` | `scan_en` and `test_mode` at the tester clock on the routed block |
| `make scan-sim`, `make xcheck` | scan shift and four-state simulations |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make equiv-final`, `make eco-equiv` | the routed netlist of the base, or of the eco, against the frozen RTL |
| `make equiv-size` | the RTL of `1e86df7` against the frozen RTL |
| `make check-eco` | the eco's clock cells against the base's, and its count of cells added or moved |
| `make check-eco-budgets` | every lane port of the eco's sign-off SDC against the eco's 50% |
| `make early` | sign-off's early check on the placed DEF |
| `make power-sources` | the chip's feed points for the IR analysis, from the routed layout |
| `make picture-routed` | the reduced picture of the routed layout for this README |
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
| `mk/` | make rules of the own checks, the eco and the views |
| `doc/` | specification, interface, design review, integration notes, pin order files |
| `runs/` | run table and run records |
