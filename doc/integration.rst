==================================================
anise-evc event classifier: integration notes
==================================================

1. Block at the chip
====================

The chip carries four copies of anise_evc, one per sensor quadrant. Each copy
sits between the column readout to its south and the frame builder to its
north. It is a flat hard block in IHP SG13G2 with ten SRAMs, signals on Metal1
to Metal5 and its supply pins on TopMetal1. TopMetal2 belongs to the chip, and
chip routing may cross the block only on TopMetal2. The behaviour at the ports
is given in the interface specification, and the design in the specification
and plan.

Two revisions are delivered. The base revision keeps today's pins and the 40%
port budgets. The ECO revision is made by a script on the base's routed
database. It moves the event pins of lanes 2 and 3 to the east edge for the
frame builder's new floorplan and tightens the port budgets to 50% (section
8). Both stay available until that floorplan is approved.

These notes describe release 1.3, whose RTL is frozen at commit
``794a792``. Release 1.3 changed the RTL and the power grid over the SRAMs
and laid both revisions out again with the outline, constraints and budgets
of release 1.1, and its layout inputs are unchanged since commit
``794a792``. The figures come from the views that ``make views`` built from
the layouts of that commit and from the project's own checks on the same
layouts. The base's views were written from its routed database, and the
ECO's from the database that ``make eco`` built on it with the ECO script of
the same commit. The figures that only sign-off gives (power, IR drop, the
port registers' offset from the mean, DRC and LVS, and its timing of the ECO
revision) come from its whole runs 40 (base) and 41 (ECO revision) on the
same layouts. Figures of earlier releases are given only where they are
named as such.

The outline below is read from the LEF abstract and the core from the routed
layout's rows. The outline is frozen at the cell area of the release 1.1
netlist at 52% utilization and 4:1, so later changes to the logic keep the
die and the signal pins. Release 1.3's layouts give the same outline, core
and signal pins as release 1.1's. Their supply pins differ (section 6).

==========================  ======================  ======================
Figure                      Base                    ECO revision
==========================  ======================  ======================
Outline (LEF ``SIZE``)      4,306.56 x 1,092.42 um  4,306.56 x 1,092.42 um
Core                        4,286.40 x 1,069.74 um  kept
Signal pins                 294                     294
Supply pin shapes           157 on TopMetal1        157, as in the base
==========================  ======================  ======================

2. Pins
=======

The pins of the base revision lie as given below. Each lane's hit pins lie
under its own column and its event pins above it, in lane order from west to
east. Spans are pin centres in um from the west edge, and the west pins are
given from the south edge.

==============  =====  =====  ==============  ====================  ====================================================
Pins            Count  Edge   Layers          Span (um)             Contents
==============  =====  =====  ==============  ====================  ====================================================
Hit lane 0      34     South  Metal2, Metal4  276.96 to 435.36      ``hit0_data``, ``hit0_valid``, ``hit0_ready``
Hit lane 1      34     South  Metal2, Metal4  1,216.80 to 1,375.20
Hit lane 2      34     South  Metal2, Metal4  2,931.36 to 3,089.76
Hit lane 3      34     South  Metal2, Metal4  3,871.20 to 4,029.60
Event lane 0    34     North  Metal2, Metal4  276.96 to 435.36      ``evt0_data``, ``evt0_valid``, ``evt0_ready``
Event lane 1    34     North  Metal2, Metal4  1,216.80 to 1,375.20
Event lane 2    34     North  Metal2, Metal4  2,931.36 to 3,089.76  ECO: east edge (section 8)
Event lane 3    34     North  Metal2, Metal4  3,871.20 to 4,029.60  ECO: east edge (section 8)
Clock and test  22     West   Metal3          493.50 to 599.34      clocks, resets, ``test_mode``, ``scan_en``,
                                                                    ``scan_in``, ``scan_out``
Supply          2      Top    TopMetal1       28.98 to 4,262.58     ``VDD`` and ``VSS`` stripes (section 6)
==============  =====  =====  ==============  ====================  ====================================================

Lane pins stand at a pitch of 4.8 um and alternate between Metal2 and
Metal4. The west pins stand at 5.04 um on Metal3. Each signal pin is 0.2 x
1.0 um. In the GDS every pin shape is on its layer's pin datatype (2), with
its name as a text on datatype 25.

The exact position of every pin is in the team's pin order files,
``doc/pins/anise_evc_base.pins`` and ``doc/pins/anise_evc_eco.pins``. Each
gives, for every pin shape, its edge, its order along the edge (south to north
on the west and east edges, west to east elsewhere), its layer, its centre and
its size. They are generated from each revision's built LEF by ``make
pin-order-base`` and ``make pin-order-eco``, and ``make check-pin-order``
fails when a committed file differs from the LEF it was built from. Both
files were generated again from release 1.3's LEFs, and ``make
check-pin-order`` finds each equal to its revision's LEF (451 pin shapes).
Against release 1.2, the signal pins of the base have not moved, all but
the top one of the ECO's east pins lie 2.1 to 10.9 um further north in the
same order, on the same edge and layers (section 8), and both revisions have 157 supply pin shapes
in place of 138 (section 6). Against release 1.0, every lane pin has moved
west with its lane's column and the west pins have moved 77.28 um south, so
a chip floorplan made for release 1.0 or 1.2 must take the new files.

Every hit and event port is driven by, or drives, a flip-flop placed at its
pin, through a port buffer.

3. Clocks and resets
====================

The chip must provide the clocks and resets below.

================  ========================================================================================
Signal            What the chip provides
================  ========================================================================================
``clk_core``      133.3 MHz (7.5 ns) from the chip's core clock
``clk_evt``       100 MHz (10 ns) from the frame builder, asynchronous to ``clk_core``
Shift clock       The 50 ns tester clock on both clock ports while ``scan_en`` is 1
``rst_core_n``    Active low. Held for at least 8 ``clk_core`` and 8 ``clk_evt`` cycles with both clocks
                  running, because its assertion is synchronized
``rst_evt_n``     Active low, with the same minimum width. It must also reset the frame builder's receiving
                  logic, or the frame builder must end any open reply when it is asserted
``test_mode``     0 in operation, 1 in test, where the reset pins drive the block's resets directly
``scan_en``       0 in operation, 1 for scan shift
================  ========================================================================================

Both resets are asynchronous at the pins and may be applied alone while the
other domain runs. What each does is given in the interface specification,
section 8. At power-up both are applied together, and the model memories must
then be loaded by configuration packets before traffic.

The chip balances its own clock tree to the mean arrival of the clock at the
block's registers, and the port budgets of section 4 count from that mean. The
table below gives the mean from the block's clock pin, midway between the
early and the late arrival, at each corner. The first column has an ideal
edge at the pin, as the timing views see it. The second has the ``sg13g2_buf_4``
driver of the SDC, whose own delay it includes. For another edge rate at the
pin, the timing views' clock tree arcs give the earliest and latest register.

==============  ===================  ===================  ===================
Clock           Corner               Mean, ideal edge     Mean, buffer driver
==============  ===================  ===================  ===================
``clk_core``    ``slow_1p08V_125C``  2.249 ns             2.364 ns
``clk_core``    ``typ_1p20V_25C``    1.396 ns             1.461 ns
``clk_core``    ``fast_1p32V_m40C``  0.929 ns             0.965 ns
``clk_evt``     ``slow_1p08V_125C``  1.445 ns             1.569 ns
``clk_evt``     ``typ_1p20V_25C``    0.936 ns             1.006 ns
``clk_evt``     ``fast_1p32V_m40C``  0.653 ns             0.692 ns
==============  ===================  ===================  ===================

The ECO revision keeps the clock tree, and its views give the same means
within 5 ps (``clk_evt`` at the slow corner, 1.450 ns with an ideal edge and
1.574 ns with the buffer driver). The block's own skew is 0.309 ns
(``clk_core``) and 0.077 ns (``clk_evt``) at the slow corner, and its latest
register sees ``clk_core`` 2.497 ns after the pin, within the limits of 0.6
ns and 3.0 ns (own clock check, ``make check-clocks``, on the base's routed
layout). The ECO's own clock check (``make eco-check-clocks``) gives 0.310 ns
and 2.498 ns for ``clk_core`` and 0.091 ns of skew for ``clk_evt``. Sign-off
puts the lane port registers within 0.061 ns of the ``clk_core`` mean and
0.054 ns of the ``clk_evt`` mean at the slow corner on the base (run 40), and
within 0.062 ns and 0.060 ns on the ECO revision (run 41).

4. Port budgets
===============

The table below gives the share of each clock period that lies outside the
block, for the chip's wires and the register at the other end. Input and
output use the same share, with a minimum of 0 ns for hold. Every port is
timed with a ``sg13g2_buf_4`` driver and a 10 fF load.

==========================  =============  ================  ================
Ports                       Clock          Base              ECO revision
==========================  =============  ================  ================
``hitN_*``                  ``clk_core``   40% (3.00 ns)     50% (3.75 ns)
``evtN_*``                  ``clk_evt``    40% (4.00 ns)     50% (5.00 ns)
``scan_in``, ``scan_out``   own clock      40% (3.00 ns or   40% (3.00 ns or
                                           4.00 ns)          4.00 ns)
Every lane and scan port    Shift clock    40% (20 ns)       40% (20 ns)
``scan_en``, ``test_mode``  Shift clock    40% (20 ns)       40% (20 ns)
==========================  =============  ================  ================

Chains 0 to 6 count their scan ports to ``clk_core`` and chain 7 to
``clk_evt``. The budgets are applied in the block's SDC by the functional mode
constraints, whose ``PORT_BUDGET_PCT`` is 40 for the base and 50 for the ECO
revision. The handed-over SDC of each mode is written at the revision's own
budgets (section 7).

The worst slack of each port group over the three corners is given below,
timed on each revision's routed layout with the views' parasitics and its
handed-over functional SDC, at the revision's own budgets.

===============  =============  ============  =============  ============
Ports            Base setup     Base hold     ECO setup      ECO hold
===============  =============  ============  =============  ============
Hit inputs       +2.703 ns      +0.117 ns     +1.953 ns      +0.117 ns
Event inputs     +3.871 ns      +0.112 ns     +2.456 ns      +0.164 ns
``hitN_ready``   +2.775 ns      +0.171 ns     +2.025 ns      +0.170 ns
Event outputs    +4.070 ns      +0.090 ns     +2.982 ns      +0.112 ns
===============  =============  ============  =============  ============

The frame builder files events into sub-frames by the block's latency bound,
L0 + k core cycles from the word that closes a cluster to its queue write,
plus the crossing to ``clk_evt`` (interface specification, section 9).

5. Scan
=======

There are eight scan chains, stitched by location after placement. Each runs
from its ``scan_in`` bit to the ``scan_out`` bit of the same number. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clock ports carry the
tester clock, so every chain shifts on one clock.

=====  ============  =====  ============
Chain  Clock         Flops  Wire (mm)
=====  ============  =====  ============
0      ``clk_core``  2,088  38.9
1      ``clk_core``  2,089  39.2
2      ``clk_core``  2,088  38.7
3      ``clk_core``  2,089  43.4
4      ``clk_core``  2,088  51.0
5      ``clk_core``  2,089  51.7
6      ``clk_core``  2,088  53.2
7      ``clk_evt``   223    20.0
=====  ============  =====  ============

A full load of the longest chain takes 2,089 shift cycles, 104 us at 50 ns.
Both timed modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
handed-over SDC and timing models do not time them. Their paths at the
tester clock (``scan_en`` into every scan flip-flop and clock gate,
``test_mode`` through the reset bypass into every reset) are timed by the
block's own test pin check against the budget above (``make
check-test-pins`` and ``make eco-check-test-pins``). On both revisions of
release 1.3 every endpoint meets that budget at the slow and fast corners,
with at least 17.267 ns of setup and 0.258 ns of hold slack. The endpoints
include the enables of the 24 clock gates of the lane settings
(``g_field``), which are opened during a core reset, so ``test_mode``
reaches them through the reset bypass. The chip must deliver both pins
within the budget of the tester clock.

6. Power
========

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, which run
north-south at a pitch of 75.6 um for each net, with further stripes over
each SRAM placed from its supply pins. The stripes over each SRAM and each
bank channel end two rows below its halo, and the rows between the SRAMs
and the core's south edge take stripes at the regular pitch (specification,
section 6.3), so a stripe may be cut into pieces along its length. The LEF
abstract gives 73 ``VDD`` and 84 ``VSS`` stripe shapes, which the pin order
file lists with their positions. Release 1.2 had 69 of each.

The chip's TopMetal2 straps are assumed to run east-west every 150 um for each
net, ``VSS`` half a pitch above ``VDD``. Their crossings with the stripes of
the same net are the feed points, 447 for ``VDD`` and 415 for ``VSS``, at
which sign-off measures the block's static drop. They are listed in
``signoff/power_sources.toml``, which ``make power-sources`` generates from
the routed layout, and ``make check-power-sources`` finds the list equal to
the one generated from release 1.3's base. The chip must strap the block at
that pitch or finer.

The block's static IR drop limit is 3% on each rail. The drops add between
the levels, so the chip's own grid may drop at most 3% less the block's drop
up to the feed points, at the current of all four blocks. Sign-off gives
the figures below for release 1.3, at the typical corner (1.20 V) in the
workload run's measuring window. The supply current is the power over
1.20 V.

====================  =================  =================
Figure                Base (run 40)      ECO (run 41)
====================  =================  =================
Power                 57.45 mW           57.52 mW
Supply current        47.9 mA            47.9 mA
Static drop, ``VDD``  0.143%             0.143%
Static drop, ``VSS``  0.179%             0.179%
====================  =================  =================

The base of release 1.2 drew 58.44 mW, with 0.062% drop on ``VDD`` and
0.064% on ``VSS`` (its release run 36), on its feed points of 479 and 481.
Release 1.1 drew 61.78 mW, with 0.156% and 0.074% (its release run 28), and
release 1.0 drew 98.3 mW, with 0.112% and 0.072% (its release run 16, on its
larger outline). The ECO revision adds 57 cells to the base's 83,212
(fillers not counted) and keeps its grid.

7. Hand-off views
=================

``make views`` builds the views of both revisions into ``build/views/base``
and ``build/views/eco``, and ``make views-base`` or ``make views-eco`` one of
them. The ECO's views are built from the files that ``make eco`` writes into
``build/eco``, and the target stops with a message when they are missing.
Nothing built is committed. The views and their uses are given below.

========================  ================================================  ==============================================
View                      File                                              Use
========================  ================================================  ==============================================
GDS                       ``anise_evc.gds``                                 Chip assembly, DRC and LVS
LEF abstract              ``anise_evc.lef``                                 Chip floorplan and routing
Timing models             ``anise_evc_CORNER.lib``                          Chip timing in functional mode
Netlist                   ``anise_evc.v``                                   Chip netlist and gate-level simulation
Netlist with supply pins  ``anise_evc_pg.v``                                Chip LVS and supply-aware checks
Parasitics                ``anise_evc_CORNER.spef``                         Flat chip timing with ``anise_evc.v``
Mode SDC                  ``anise_evc_func.sdc``, ``anise_evc_shift.sdc``   Block timing within flat chip timing
Pin order                 ``anise_evc.pins``                                Chip floorplan, pin-by-pin
========================  ================================================  ==============================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The
SRAMs have no view at -40 C, so the fast corner uses their -55 C view, as the
flow and sign-off do.

The GDS is the routed layout with the kit's cell and SRAM layouts merged in,
copied from the revision's final GDS. The LEF abstract blocks Metal1 to
TopMetal1 over the whole outline, so that the chip crosses the block on
TopMetal2 only and drops its vias onto the supply stripes there. Its pins
carry the antenna figures of their nets. The netlist without supply pins
leaves out the filler cells. The SRAMs are instances of the kit's macros in
both netlists.

Each mode SDC is read in one session with all three corners loaded, with
``PORT_BUDGET_PCT`` at the revision's budget and the test pins held by case
analysis as sign-off holds them, and written out flat. Each port budget is
then given against a named register clock pin (``-reference_pin``), the one
nearest the mean arrival at all three corners. The SDC's driving cells name
the slow library.

The timing models are written from the functional SDC without its
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. That SDC, ``anise_evc_func_undriven.sdc``, is
made from the written functional SDC by dropping those lines, and the
constraints themselves are not changed. Each corner's model is written in a
session of its own with only that corner's libraries loaded, because a
session with several corners gave the fast model the slow clock-to-output
times. The models contain the setup and hold arcs of every input, the
clock-to-output arcs of every output and the clock tree arcs of both clocks.

The SDC that the models are written from carries sign-off's 5% derate (0.95
early, 1.05 late), but the model writer takes it into some arcs only. Each
model was written a second time with the derate taken off and the two were
compared table by table (``make model-margin``). The base's result at the
slow corner is given below, and the fast corner and the ECO revision's
models give the same pattern.

=======================  ======  ==========================  ==========================
Timing type              Tables  Changed by the derate       Largest change
=======================  ======  ==========================  ==========================
``setup_rising``         291     all                         0.203 ns
``hold_rising``          288     all                         0.203 ns
``min_pulse_width``      4       all                         0.275 ns
``minimum_period``       4       all                         0.396 ns
``rising_edge``          1,152   none                        0
Clock tree paths         8       none                        0
=======================  ======  ==========================  ==========================

The setup and hold arcs therefore include the block's derate, and the
clock-to-output (``rising_edge``) and clock tree arcs do not. In a probe by
hand on release 1.1 the writer left them unchanged also with the derate
given per cell kind, or on every instance and net of the block, so the
models can't carry it on those arcs.
The chip must derate the block instance's cell delays by 0.95 early and 1.05
late, as sign-off derates every cell, and must not derate its timing checks
(``-cell_check``), which would count the derate twice on the setup and hold
arcs. Section 9 gives the margin that this adds. ``make check-timing-model``
instantiates each model alone and times its lane and scan ports under plain
budgets with that derate, against the flat layout under the same
constraints. On both revisions, all 288 ports agree with flat timing within
5.4 ps in setup and hold at every corner, against a limit of 10 ps.

Each SPEF is the revision's routed extraction by the flow, with the layout
tool's extractor and the flow platform's rule file, which holds one nominal
model. As in sign-off, the slow SPEF scales every capacitance by 1.12 and the
fast SPEF by 0.88, with resistance unchanged. The scale stands in the header
(``*C_UNIT 1.12 PF``, ``*C_UNIT 0.88 PF``), and every value is the extracted
one. The flow's extraction gives 880.5 pF of net capacitance in all on the
base and 888.4 pF on the ECO revision, summed over the nets' totals in the
SPEF. Sign-off extracts release 1.3 in runs 40 and 41, but its total was
not compared with the flow's, so the gap between the two (2.6% in release
1.0) is not known. The worst slacks of either revision's views are +0.316
ns setup and +0.167 ns hold at the slow corner, and +0.042 ns hold at the
fast corner.

The views of one revision build in under a minute on four threads: one
session of about 1 s for the abstract and netlists, 11 to 13 s and 7 to 10 s
for the two mode SDCs, and 2 to 4 s for each corner's model. The GDS takes
about 150 MB and each SPEF about 136 MB.

8. ECO revision
===============

In the ECO revision the 68 event pins of lanes 2 and 3 move from the north
edge to the east edge, on Metal3 and Metal5, and the hit and event budgets
tighten to 50%. Lanes 0 and 1 keep their north pins, and the hit pins, clock
pins and supply pins do not move. The function and the clock tree are
unchanged, so the chip's clock balancing for the base revision still holds.
The chip's routing of event lanes 2 and 3 to the frame builder changes with
the pins, and the chip's wires and registers may then take up to 50% of the
period on every hit and event port. The ECO script is ``eco/eco.tcl``, run by
``make eco``, and is handed over with the views.

The moved pins lie on the east edge as given below, spans being pin centres
in um from the south edge. Read from north to south they keep the base's
order from west to east, lane 2 first, so the order runs on round the
north-east corner. Pins stand 4.2 um apart and alternate between
Metal3 and Metal5, with wider steps of up to 5.04 um that keep the Metal5
pins clear of the grid's Metal5 stripes. Every other pin stands exactly as in
the base, as the two pin order files show. Against release 1.2 the top
east pin, ``evt2_data[0]``, stands where it did, and the other 67 lie 2.1 to
10.9 um further north: the ECO script places them from the
core's top edge clear of the supply's Metal5 shapes at the east end, and
those changed with release 1.3's power grid.

==============  =====  =====  ==============  ======================
Pins            Count  Edge   Layers          Span (um)
==============  =====  =====  ==============  ======================
Event lane 2    34     East   Metal3, Metal5  929.88 to 1,071.00
Event lane 3    34     East   Metal3, Metal5  779.52 to 925.68
==============  =====  =====  ==============  ======================

The ECO's own report gives +0.477 ns setup and +0.052 ns hold at 50%, with
57 cells added and 68 moved (0.15% of the base's instances) and no routing
violation. ``make check-eco`` counts the same 125 of the base's 83,212
instances without fillers (0.150%, against a limit of 3%) and finds the
ECO's 4,746 clock cells identical to the base's. Sign-off passes the ECO
revision (run 41) with +0.391 ns setup and +0.044 ns hold, and its
worst lane output, ``hit0_ready``, meets the 50% budget with
+2.113 ns.

9. What was not checked
=======================

For these notes, ``make views``, ``check-pin-order``,
``check-timing-model``, ``model-margin``, ``check-clocks``,
``eco-check-clocks``, ``check-eco``, ``check-test-pins``,
``eco-check-test-pins`` and ``check-power-sources`` were run on the layouts
of release 1.3, and every check passed. The items below were not checked, or
were checked only as stated.

* The timing models were compared with flat timing at the lane and scan
  ports only, under plain budgets counted from the clock edge at the pin.
  The reset ports and the models under the mode SDC's reference pins were
  not compared.
* The models cover the functional mode only. Shift-mode timing is given by
  ``anise_evc_shift.sdc`` for flat chip timing, and no model was written for
  it.
* The timing views leave out the bounds between the two clocks and their
  hold cuts, which lie inside the block.
* ``scan_en`` and ``test_mode`` are timed only by the block's own test pin
  check on each revision's routed layout, not by the views.
* No view was read by a chip flow. Only the layout tool read the LEF
  abstracts and timing models, in the timing model check.
* The GDS was not checked again after the copy. Its DRC with the kit's
  main deck and its LVS are clean in sign-off's runs 40 and 41. The kit's extra
  rule decks ended on neither revision of release 1.1 in 6 hours and were
  not run on releases 1.2 and 1.3, and metal density was not checked.
* Each SPEF comes from the flow's extraction, not sign-off's, and its gap to
  sign-off's extraction was not measured on release 1.3 (section 7).
* The chip's share of the IR drop and the chip's clock balancing to the
  means of section 3 are the chip's to check.

The models' clock-to-output and clock tree arcs carry no derate (section 7).
When the chip derates the block instance's cell delays, as section 7 asks,
nothing need be added. Otherwise the chip must add the margin below to every
output of the block: 5% of the clock-to-output arc late, and 5% taken off it
early. The table gives, for the worst port of each group on the base, its
arcs on flat timing with and without the derate, under the plain budgets of
``make check-timing-model`` (ideal clock edge at the pin, 10 fF load). The gap of
an output is the margin to add. An input's setup and hold times are given
for comparison, and the models already hold their derated values. The ECO
revision gives the same figures on the hit and scan ports. Its worst event
ports are ``evt2_ready`` for setup (+0.154 ns slow, +0.064 ns fast),
``evt2_data[5]`` for the late clock-to-output (+0.150 ns, +0.061 ns),
``evt1_data[11]`` for the early one (-0.097 ns, -0.043 ns), and
``evt3_ready`` (+0.098 ns slow) and ``evt1_ready`` (+0.042 ns fast) for
hold.

=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======
Ports          Arc                    Worst, slow        No derate  Derated  Gap     Worst, fast        No derate  Derated  Gap
=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======
Hit outputs    Clock-to-output late   ``hit0_ready``     3.610      3.790    +0.180  ``hit0_ready``     1.420      1.491    +0.071
Hit outputs    Clock-to-output early  ``hit2_ready``     3.008      2.857    -0.150  ``hit2_ready``     1.233      1.172    -0.062
Event outputs  Clock-to-output late   ``evt0_data[6]``   2.921      3.067    +0.146  ``evt0_data[6]``   1.181      1.240    +0.059
Event outputs  Clock-to-output early  ``evt2_data[3]``   1.924      1.828    -0.096  ``evt2_data[3]``   0.850      0.808    -0.043
Scan outputs   Clock-to-output late   ``scan_out[6]``    3.460      3.633    +0.173  ``scan_out[6]``    1.365      1.433    +0.068
Scan outputs   Clock-to-output early  ``scan_out[7]``    2.705      2.570    -0.135  ``scan_out[7]``    1.115      1.060    -0.056
Hit inputs     Setup                  ``hit0_valid``     -0.961     -0.800   +0.160  ``hit0_valid``     -0.463     -0.400   +0.063
Hit inputs     Hold                   ``hit2_valid``     1.569      1.701    +0.132  ``hit2_valid``     0.662      0.717    +0.055
Event inputs   Setup                  ``evt0_ready``     0.144      0.274    +0.130  ``evt0_ready``     -0.010     0.044    +0.054
Event inputs   Hold                   ``evt3_ready``     0.890      0.978    +0.088  ``evt3_ready``     0.428      0.466    +0.038
Scan inputs    Setup                  ``scan_in[3]``     -1.258     -1.111   +0.147  ``scan_in[3]``     -0.529     -0.468   +0.060
Scan inputs    Hold                   ``scan_in[1]``     1.517      1.656    +0.139  ``scan_in[1]``     0.646      0.702    +0.056
=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======

All figures are in ns. The largest margin is 0.180 ns late and 0.150 ns
early, on ``hitN_ready`` at the slow corner, and the ECO's ``evt2_data[5]``
needs 0.150 ns late. The clock tree arcs lack the same 5%, which
moves the latest ``clk_core`` register by about 0.12 ns at the slow corner
for the chip's clock balancing.
