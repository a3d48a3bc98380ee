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

These notes describe release 1.2, commit ``f6b0553``. Release 1.2 changed
the RTL and laid both revisions out again with the outline, pins,
constraints and budgets of release 1.1, and its layout inputs are unchanged
since commit ``b727f1c``. The figures come from the views that ``make views``
built at ``f6b0553`` and from the project's own checks on the same layouts.
The base's views were written from its routed database, and the ECO's from
the database that ``make eco`` built on it with the ECO script of the same
commit. The figures that only sign-off gives (power, IR drop, the port
registers' offset from the mean, DRC and LVS,
and its timing of the ECO revision) come from its whole runs 36 (base) and
37 (ECO revision), the release run of commit ``f6b0553``. Figures of
releases 1.0 and 1.1 are given only where they are named as such.

The outline below is read from the LEF abstract and the core from the routed
layout's rows. The outline is frozen at the cell area of the release 1.1
netlist at 52% utilization and 4:1, so later changes to the logic keep the
die, the pins and the feed points. Release 1.2's layouts give the same
figures as release 1.1's.

==========================  ======================  ======================
Figure                      Base                    ECO revision
==========================  ======================  ======================
Outline (LEF ``SIZE``)      4,306.56 x 1,092.42 um  4,306.56 x 1,092.42 um
Core                        4,286.40 x 1,069.74 um  kept
Signal pins                 294                     294
Supply pin shapes           138 on TopMetal1        138, as in the base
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
files are unchanged since release 1.1, and ``make check-pin-order`` finds
each equal to its revision's release 1.2 LEF (432 pin shapes). Against
release 1.0, every lane pin has moved west with its lane's column and the
west pins have moved 77.28 um south, so a chip floorplan made for release
1.0 must take the new files.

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
``clk_core``    ``slow_1p08V_125C``  1.906 ns             2.030 ns
``clk_core``    ``typ_1p20V_25C``    1.210 ns             1.280 ns
``clk_core``    ``fast_1p32V_m40C``  0.828 ns             0.867 ns
``clk_evt``     ``slow_1p08V_125C``  1.341 ns             1.464 ns
``clk_evt``     ``typ_1p20V_25C``    0.869 ns             0.938 ns
``clk_evt``     ``fast_1p32V_m40C``  0.610 ns             0.648 ns
==============  ===================  ===================  ===================

The ECO revision keeps the clock tree, and its views give the same means
within 3 ps (``clk_evt`` at the slow corner, 1.344 ns with an ideal edge and
1.467 ns with the buffer driver). The block's own skew is 0.389 ns
(``clk_core``) and 0.055 ns (``clk_evt``) at the slow corner, and its latest
register sees ``clk_core`` 2.177 ns after the pin, within the limits of 0.6
ns and 3.0 ns (own clock check, ``make check-clocks``, on the base's routed
layout). The ECO's own clock check (``make eco-check-clocks``) gives the same
``clk_core`` figures and 0.058 ns of skew for ``clk_evt``. Sign-off puts the
lane port registers within 0.062 ns of the ``clk_core`` mean and 0.043 ns
of the ``clk_evt`` mean at the slow corner on the base (run 36), and within
0.063 ns and 0.046 ns on the ECO revision (run 37).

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
Hit inputs       +2.677 ns      +0.074 ns     +1.926 ns      +0.075 ns
Event inputs     +3.947 ns      +0.091 ns     +2.420 ns      +0.092 ns
``hitN_ready``   +2.955 ns      +0.193 ns     +2.218 ns      +0.192 ns
Event outputs    +4.395 ns      +0.104 ns     +2.775 ns      +0.104 ns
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
0      ``clk_core``  2,216  40.9
1      ``clk_core``  2,216  41.8
2      ``clk_core``  2,216  43.0
3      ``clk_core``  2,215  47.9
4      ``clk_core``  2,216  48.0
5      ``clk_core``  2,216  47.4
6      ``clk_core``  2,216  54.7
7      ``clk_evt``   223    18.8
=====  ============  =====  ============

A full load of the longest chain takes 2,216 shift cycles, 111 us at 50 ns.
Both timed modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
handed-over SDC and timing models do not time them. Their paths at the
tester clock (``scan_en`` into every scan flip-flop and clock gate,
``test_mode`` through the reset bypass into every reset) are timed by the
block's own test pin check against the budget above (``make
check-test-pins`` and ``make eco-check-test-pins``). On both revisions of
release 1.2 every endpoint meets that budget at the slow and fast corners,
with at least 16.98 ns of setup and 0.344 ns of hold slack. The endpoints
include the enables of the 24 clock gates of the lane settings
(``g_field``), which are opened during a core reset, so ``test_mode``
reaches them through the reset bypass. The chip must deliver both pins
within the budget of the tester clock.

6. Power
========

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, which run
north-south over the whole core at a pitch of 75.6 um, with further stripes
over each SRAM placed from its supply pins. The LEF abstract gives 69 ``VDD``
and 69 ``VSS`` stripe shapes, which the pin order file lists with their
positions.

The chip's TopMetal2 straps are assumed to run east-west every 150 um for each
net, ``VSS`` half a pitch above ``VDD``. Their crossings with the stripes of
the same net are the feed points, 479 for ``VDD`` and 481 for ``VSS``, at
which sign-off measures the block's static drop. They are listed in
``signoff/power_sources.toml``, which ``make power-sources`` generates from
the routed layout, and ``make check-power-sources`` finds the list equal to
release 1.2's. The chip must strap the block at that pitch or finer.

The block's static IR drop limit is 3% on each rail. The drops add between
the levels, so the chip's own grid may drop at most 3% less the block's drop
up to the feed points, at the current of all four blocks. Sign-off gives
the figures below for release 1.2, at the typical corner (1.20 V) in the
workload run's measuring window. The supply current is the power over
1.20 V.

====================  =================  =================
Figure                Base (run 36)      ECO (run 37)
====================  =================  =================
Power                 58.44 mW           58.51 mW    
Supply current        48.7 mA            48.8 mA       
Static drop, ``VDD``  0.062%             0.062%     
Static drop, ``VSS``  0.064%             0.064%     
====================  =================  =================

The base of release 1.1 drew 61.78 mW, with 0.156% drop on ``VDD`` and
0.074% on ``VSS`` (its release run 28), and release 1.0 drew 98.3 mW, with
0.112% and 0.072% (its release run 16, on its larger outline). The ECO
revision adds 50 cells to the base's 87,026 and keeps its grid.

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
``setup_rising``         291     all                         0.187 ns
``hold_rising``          288     all                         0.187 ns
``min_pulse_width``      4       all                         0.236 ns
``minimum_period``       4       all                         0.426 ns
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
1.9 ps in setup and hold at every corner, against a limit of 10 ps.

Each SPEF is the revision's routed extraction by the flow, with the layout
tool's extractor and the flow platform's rule file, which holds one nominal
model. As in sign-off, the slow SPEF scales every capacitance by 1.12 and the
fast SPEF by 0.88, with resistance unchanged. The scale stands in the header
(``*C_UNIT 1.12 PF``, ``*C_UNIT 0.88 PF``), and every value is the extracted
one. The flow's extraction gives 891.4 pF of net capacitance in all on the
base and 900.4 pF on the ECO revision, summed over the nets' totals in the
SPEF. Sign-off extracts release 1.2 in runs 36 and 37, but its total was
not compared with the flow's, so the gap between the two (2.6% in release
1.0) is not known. The worst slacks of either revision's views are +0.315
ns setup and +0.189 ns hold at the slow corner, and +0.047 ns hold at the
fast corner.

The views of one revision build in about 1 min 30 s on four threads: one
session of 2 to 3 s for the abstract and netlists, about 35 s and 22 s for
the two mode SDCs, and 9 to 15 s for each corner's model. The GDS takes
about 150 MB and each SPEF about 140 MB.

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
Metal3 and Metal5, with wider steps of up to 6.72 um that keep the Metal5
pins clear of the grid's Metal5 stripes. Every other pin stands exactly as in
the base, as the two pin order files show.

==============  =====  =====  ==============  ======================
Pins            Count  Edge   Layers          Span (um)
==============  =====  =====  ==============  ======================
Event lane 2    34     East   Metal3, Metal5  925.26 to 1,071.00
Event lane 3    34     East   Metal3, Metal5  769.02 to 921.06
==============  =====  =====  ==============  ======================

The ECO's own report gives +0.528 ns setup and +0.054 ns hold at 50%, with
50 cells added and 68 moved (0.14% of the base's instances) and no routing
violation. ``make check-eco`` counts the same 118 of the base's 87,026
instances without fillers (0.136%, against a limit of 3%) and finds the
ECO's 4,582 clock cells identical to the base's. Sign-off passes the ECO
revision (run 37) with +0.356 ns setup and +0.049 ns hold, and its
worst lane output, ``hit0_ready``, meets the 50% budget with
+2.306 ns.

9. What was not checked
=======================

For these notes, ``make views``, ``check-pin-order``,
``check-timing-model``, ``model-margin``, ``check-clocks``,
``eco-check-clocks``, ``check-eco``, ``check-test-pins``,
``eco-check-test-pins`` and ``check-power-sources`` were run on the layouts
of release 1.2, and every check passed. The items below were not checked, or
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
  main deck and its LVS are clean in sign-off's runs 36 and 37. The kit's extra
  rule decks ended on neither revision of release 1.1 in 6 hours and were
  not run on release 1.2, and metal density was not checked.
* Each SPEF comes from the flow's extraction, not sign-off's, and its gap to
  sign-off's extraction was not measured on release 1.2 (section 7).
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
ports are ``evt2_ready`` for setup (+0.152 ns slow, +0.064 ns fast),
``evt2_data[21]`` for the late clock-to-output (+0.155 ns, +0.063 ns) and
``evt1_data[8]`` for the early one (-0.092 ns, -0.041 ns), and its event
input hold is that of the base.

=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======
Ports          Arc                    Worst, slow        No derate  Derated  Gap     Worst, fast        No derate  Derated  Gap
=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======
Hit outputs    Clock-to-output late   ``hit0_ready``     3.098      3.253    +0.155  ``hit0_ready``     1.264      1.327    +0.063
Hit outputs    Clock-to-output early  ``hit2_ready``     2.706      2.571    -0.135  ``hit1_ready``     1.137      1.080    -0.057
Event outputs  Clock-to-output late   ``evt0_data[11]``  2.515      2.641    +0.126  ``evt0_data[11]``  1.024      1.076    +0.051
Event outputs  Clock-to-output early  ``evt3_data[6]``   1.816      1.725    -0.091  ``evt3_data[6]``   0.809      0.768    -0.040
Scan outputs   Clock-to-output late   ``scan_out[6]``    3.061      3.214    +0.153  ``scan_out[6]``    1.258      1.321    +0.063
Scan outputs   Clock-to-output early  ``scan_out[7]``    2.244      2.132    -0.112  ``scan_out[7]``    0.940      0.893    -0.047
Hit inputs     Setup                  ``hit0_valid``     -0.557     -0.414   +0.143  ``hit0_valid``     -0.343     -0.285   +0.058
Hit inputs     Hold                   ``hit1_data[0]``   1.396      1.504    +0.108  ``hit1_data[0]``   0.618      0.665    +0.047
Event inputs   Setup                  ``evt0_ready``     0.227      0.305    +0.078  ``evt0_ready``     0.034      0.071    +0.036
Event inputs   Hold                   ``evt1_ready``     0.819      0.900    +0.080  ``evt1_ready``     0.403      0.439    +0.036
Scan inputs    Setup                  ``scan_in[1]``     -0.980     -0.856   +0.124  ``scan_in[4]``     -0.463     -0.409   +0.054
Scan inputs    Hold                   ``scan_in[6]``     1.266      1.380    +0.114  ``scan_in[6]``     0.590      0.639    +0.049
=============  =====================  =================  =========  =======  ======  =================  =========  =======  ======

All figures are in ns. The largest margin is 0.155 ns late and 0.135 ns
early, on ``hitN_ready`` at the slow corner, and the ECO's ``evt2_data[21]``
needs the same 0.155 ns late. The clock tree arcs lack the same 5%, which
moves the latest ``clk_core`` register by about 0.11 ns at the slow corner
for the chip's clock balancing.
