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
ten SRAMs.

![Routed anise_evc](doc/images/anise_evc_routed.png)

The picture shows the routed base revision after its post-route ECO (run 12
in `runs/`, drawn by `flow/picture.tcl` and reduced by `make
picture-routed`): the model SRAM pairs and the three histogram bank pairs
hang from the north edge, with the logic of the four lanes between and
below them. The placement density of run 5 is in
`doc/images/anise_evc_placed.png`.

## Status

The base revision is **signed off**: its whole sign-off run gives SIGNOFF
PASS (run 12, commit `739e455`, built from a clean checkout, recorded in
`runs/signoff.csv`; run 13 compared a second whole run with that record,
again SIGNOFF PASS). Both modes pass at every corner, with DRC of the kit's main
deck, LVS, IR drop at the chip's feed points, the register check against
the RTL, the equivalence proof, mutants and coverage, and the cell count
under its bar. The ECO revision is not started.

RTL freeze was declared at commit `1e86df7`. The size check of runs 9 and
10 (104,071 logic cells against 96,000) was the reason for the one RTL
change after it, at commit `42c6b81`. It restructures logic and clock
gating only: every bench run passes with the same figures, while the
proof of the final netlist against the frozen RTL is open
(`runs/2026-12-21-size.rst`). Any further RTL change needs a reason from a
report, a review or a failing test.

The table below compares the targets with the measured results. Every figure
names its run in `runs/`, and each run names the commit it was built from.
Runs 12 and 13 read the same layout of commit `739e455`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow_1p08V_125C, placed, functional mode | WNS >= -0.375 ns at 7.5 ns | +0.432 ns | 12 |
| Setup, routed, sign-off, both modes, every corner | slack >= 0 | +0.269 ns (func, slow_1p08V_125C) | 12 |
| Hold, routed, sign-off, both modes, every corner | slack >= 0 | +0.046 ns (func and shift, fast_1p32V_m40C) | 12 |
| Capacitance, slew and fanout limits, every corner | no pin over | none over; worst SRAM output 48.3 fF of 64 fF | 12 |
| Hit and event port budgets at 40%, routed, sign-off | slack >= 0 | pass (sign-off's constrained and slack checks) | 12 |
| What-if: port budgets at 50% (eco revision), placed | slack >= 0 | +1.051 ns (worst port path, hit_ready) | 12 |
| Clock skew per domain, routed, slow and fast | <= 0.6 ns | 0.325 ns slow, 0.143 ns fast (own check, clk_core), 0.178 ns (sign-off) | 12 |
| Clock insertion delay, routed, slow and fast | <= 3.0 ns | 2.439 ns slow, 1.106 ns fast (own check, clk_core, latest sink), 2.419 ns (sign-off, mean) | 12 |
| Throughput, workload run | >= 3.96 hits per cycle | 3.988 | 12 |
| Throughput, single-bin workload | stated limit | 4.000 | 12 |
| Latency, closing hit to event queue, uncontended | <= 10 core cycles | 8 (asserted in every run) | 12 |
| Cells, logic, synthesis | about 32,000 (sign-off bar 96,000) | 92,388 at TABLE_DEPTH 8 | 12 |
| Utilization at floorplan | 52% | 50.5% placed, 52.2% routed (outline frozen at RTL freeze) | 12 |
| Outline | 4:1 | core 4,897.9 x 1,224.7 um (4.00) | 12 |
| Static IR drop per rail, at the chip's feed points | <= 3% | 0.112% (VDD), 0.072% (VSS) | 12 |
| Routing, antennas, LVS | clean | clean | 12 |
| DRC, the kit's main deck | clean | clean (extra rule decks not run, density not checked) | 12 |
| Register check of the final netlist against the RTL | pass | pass | 12 |
| Equivalence of the final netlist with the synthesized one | pass | pass | 12 |
| Equivalence of the placed netlist with the RTL (CI) | proved | proved | `runs/2026-12-21-equivalence.rst`, CI |
| Scan shift through all 8 chains, four-state outputs | pass | pass | 12 (own checks) |
| `scan_en` and `test_mode` at the 50 ns tester clock, routed, slow and fast | every scan enable and bypassed reset reached, slack >= 0 | all 34,801 reached; setup +25.833 ns, hold +0.233 ns (fast, scan flops) | 12 (own check) |
| Line and branch coverage | >= 90% | 99.4% lines, 97.2% branches | 12 |
| Mutants caught | >= 85% | 90% (27 of 30; survivors 10, 16 and 25 open) | 12 |
| Sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS | 12, 13 |
| Sign-off, eco revision | SIGNOFF PASS | not started | |

What is closed:

- Specification, interface, design review and integration notes (`doc/`).
- Reference model (`model/`) and the self-checking testbench (`tb/`), eleven
  runs passing in Verilator and in the simulator, with mutants, coverage and
  gate-level runs passing in sign-off.
- The whole RTL (`rtl/`) at `TABLE_DEPTH` 8, frozen, with the one change
  after freeze for the cell count.
- Constraints by mode (`constraints/`) and the sign-off configuration
  (`signoff/`), with the chip's feed points for the IR analysis and an
  empty pending list.
- The flow from synthesis through scan stitching, clock trees, routing, a
  post-route ECO stage and GDS (`flow/`, `Makefile`), repairing hold at the
  slow and fast corners and setup again after routing, and the project's
  own checks of the floorplan, the clock trees, scan shift, four-state
  outputs, the feed points, and the test pins at the tester clock
  (`scripts/`, `tests/`).
- The base revision's sign-off (runs 12 and 13).

What is open:

- The proof that the final netlist equals the frozen RTL ends
  INCONCLUSIVE on the crossbar registers that the change renamed; an
  earlier netlist of the change, with the old names, was proved equal
  (`runs/2026-12-21-size.rst`).
- DRC ran the kit's main deck only: the extra rule decks are left out of
  the whole run, and sign-off did not check metal density.
- Three mutants survive within the bar (`runs/2026-12-21-bench.rst`).
- The flow times `scan_en` and `test_mode` as `clk_core` inputs with a
  3.0 ns budget, kept with its reason beside `TEST_PINS_FREE` in
  `flow/settings.mk`. These paths have missed in the flow three times
  before being repaired, and a bound at the tester period is proposed
  for the next rebuild of the base ("Test pins between shift and
  capture", section 7).
- The hand-off views of both revisions (GDS, LEF abstract, timing models
  and SPEF at three corners, netlists, mode SDC) and their pin order files
  are built and checked (`runs/2026-12-21-views.rst`); the eco revision's
  sign-off is not run.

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
| `make synth TABLE_DEPTH=N` | synthesis at the slow corner |
| `make place` | floorplan, scan flops, power grid, scan chains and placement |
| `make route` | clock trees, global and detailed routing |
| `make post_route` | the scripted ECO of the last load, setup and hold misses on the routed database |
| `make gds` | the GDS of the routed base |
| `make signoff` | everything above, the whole sign-off and every own check |
| `make whatif` | placed timing against the eco revision's 50% port budgets |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-clocks` | skew and insertion delay of the routed trees |
| `make check-test-pins` | `scan_en` and `test_mode` at the tester clock on the routed block |
| `make scan-sim`, `make xcheck` | scan shift and four-state simulations |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check on the placed DEF |
| `make power-sources` | the chip's feed points for the IR analysis, from the routed layout |
| `make picture-routed` | the reduced picture of the routed layout for this README |
| `make views`, `make views-base`, `make views-eco` | the hand-off views of both revisions, or of one, in `build/views/` |
| `make pin-order-base`, `make pin-order-eco` | the committed pin order file of a revision, from its built LEF |
| `make check-pin-order`, `make check-timing-model` | the pin order files against the LEF, the timing models against flat timing |

Sign-off compares the run's main figures with `runs/signoff.csv`, which
`signoff run signoff/anise_evc.toml --record` writes. After a change that
moves them, run it with `--record` and commit the file with the run's
record.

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
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes, pin order files |
| `runs/` | run table and run records |
