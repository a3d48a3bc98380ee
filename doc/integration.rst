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
port budgets, and is signed off (sign-off run 12, commit ``739e455``). The ECO
revision is made by a script on the base's routed database. It moves the event
pins of lanes 2 and 3 to the east edge for the frame builder's new floorplan
and tightens the port budgets to 50% (section 8). Both stay available until
that floorplan is approved.

The figures in these notes come from the views that ``make views`` built at
commit ``7d92b48``, and from sign-off run 12 where named. The base's views
were written from its routed database, whose layout inputs are those of
commit ``739e455``. The ECO's views were written from the database that
``make eco`` built on it with the ECO script of commit ``3acf148``. The run
record of the hand-off views in ``runs/`` lists both builds. The ECO
revision's sign-off figures come from its sign-off run 14 (commit
``1148f61``).

The outline below is read from the LEF abstract. The planned core of 3,500 x
875 um in the specification was an estimate before the first synthesis and no
longer applies.

==========================  ======================  ======================
Figure                      Base                    ECO revision
==========================  ======================  ======================
Outline (LEF ``SIZE``)      4,918.08 x 1,247.40 um  4,918.08 x 1,247.40 um
Core (sign-off run 12)      4,897.92 x 1,224.72 um  kept
Signal pins                 294                     294
Supply pin shapes           154 on TopMetal1        154, as in the base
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
Hit lane 0      34     South  Metal2, Metal4  353.28 to 511.68      ``hit0_data``, ``hit0_valid``, ``hit0_ready``
Hit lane 1      34     South  Metal2, Metal4  1,446.24 to 1,604.64
Hit lane 2      34     South  Metal2, Metal4  3,313.44 to 3,471.84
Hit lane 3      34     South  Metal2, Metal4  4,406.40 to 4,564.80
Event lane 0    34     North  Metal2, Metal4  353.28 to 511.68      ``evt0_data``, ``evt0_valid``, ``evt0_ready``
Event lane 1    34     North  Metal2, Metal4  1,446.24 to 1,604.64
Event lane 2    34     North  Metal2, Metal4  3,313.44 to 3,471.84  ECO: east edge (section 8)
Event lane 3    34     North  Metal2, Metal4  4,406.40 to 4,564.80  ECO: east edge (section 8)
Clock and test  22     West   Metal3          570.78 to 676.62      clocks, resets, ``test_mode``, ``scan_en``,
                                                                    ``scan_in``, ``scan_out``
Supply          2      Top    TopMetal1       28.98 to 4,905.18     ``VDD`` and ``VSS`` stripes (section 6)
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
fails when a committed file differs from the LEF it was built from.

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
``clk_core``    ``slow_1p08V_125C``  2.196 ns             2.322 ns
``clk_core``    ``typ_1p20V_25C``    1.388 ns             1.459 ns
``clk_core``    ``fast_1p32V_m40C``  0.949 ns             0.988 ns
``clk_evt``     ``slow_1p08V_125C``  1.208 ns             1.269 ns
``clk_evt``     ``typ_1p20V_25C``    0.766 ns             0.803 ns
``clk_evt``     ``fast_1p32V_m40C``  0.527 ns             0.549 ns
==============  ===================  ===================  ===================

The ECO revision keeps the clock tree, and its views give the same means
within 2 ps (``clk_evt`` at the slow corner, 1.210 ns). The block's own skew is 0.325 ns
(``clk_core``) and 0.026 ns (``clk_evt``) at the slow corner, and its latest
register sees ``clk_core`` 2.439 ns after the pin, within the limits of 0.6 ns
and 3.0 ns (own clock check, sign-off run 12). The lane port registers lie
within 0.035 ns of their domain's mean.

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
Hit inputs       +2.655 ns      +0.101 ns     +1.906 ns      +0.101 ns
Event inputs     +2.245 ns      +0.198 ns     +1.303 ns      +0.199 ns
``hitN_ready``   +1.780 ns      +0.384 ns     +1.029 ns      +0.384 ns
Event outputs    +3.828 ns      +0.119 ns     +2.527 ns      +0.152 ns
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
0      ``clk_core``  2,805  54.4
1      ``clk_core``  2,804  52.8
2      ``clk_core``  2,805  48.5
3      ``clk_core``  2,804  52.5
4      ``clk_core``  2,805  61.6
5      ``clk_core``  2,804  62.8
6      ``clk_core``  2,805  69.1
7      ``clk_evt``   223    18.2
=====  ============  =====  ============

A full load of the longest chain takes 2,805 shift cycles, 140 us at 50 ns.
Both timed modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
handed-over SDC and timing models do not time them. Their paths at the
tester clock (``scan_en`` into every scan flip-flop and clock gate,
``test_mode`` through the reset bypass into every reset) are timed by the
block's own test pin check against the budget above, and pass on the base
at the slow and fast corners (run record "Test pins between shift and
capture"). The chip must deliver both pins within that budget of the
tester clock.

6. Power
========

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, which run
north-south over the whole core at a pitch of 75.6 um, with further stripes
over each SRAM placed from its supply pins. The LEF abstract gives 76 ``VDD``
and 78 ``VSS`` stripe shapes, which the pin order file lists with their
positions.

The chip's TopMetal2 straps are assumed to run east-west every 150 um for each
net, ``VSS`` half a pitch above ``VDD``. Their crossings with the stripes of
the same net are the feed points, 602 for ``VDD`` and 621 for ``VSS``, at
which the block's static drop was measured. They are listed in
``signoff/power_sources.toml``, which ``make power-sources`` generates from
the routed layout. The chip must strap the block at that pitch or finer.

The block's figures at the typical corner on the workload run are below
(sign-off run 12).

=================================  ========================
Figure                             Value
=================================  ========================
Power                              98.3 mW (22.9 mW clock)
Supply current at 1.2 V            82 mA
Static IR drop, ``VDD``            0.112% (1.34 mV)
Static IR drop, ``VSS``            0.072%
Static IR drop limit of the block  3% each rail
=================================  ========================

The drops add between the levels. If the chip holds 3% on each rail from its
pads to the cells, its own grid may drop at most 2.888% on ``VDD`` and 2.928%
on ``VSS`` up to the feed points, at the current of all four blocks. The
ECO revision adds 91 cells to the base's 127,782 and keeps its grid, and its
drop in sign-off run 14 is the base's, 0.112% on ``VDD`` and 0.072% on
``VSS``.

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
The setup and hold arcs include the block's 5% derate. The clock-to-output
and clock tree arcs do not, so the chip must derate the block's arcs by 0.95
early and 1.05 late, as sign-off derates every cell. ``make
check-timing-model`` instantiates each model alone and times its lane and
scan ports under plain budgets with that derate, against the flat layout
under the same constraints. On both revisions, all 288 ports agree with flat timing
within 6.5 ps in setup and hold at every corner, against a limit of 10 ps.

Each SPEF is the revision's routed extraction by the flow, with the layout
tool's extractor and the flow platform's rule file, which holds one nominal
model. As in sign-off, the slow SPEF scales every capacitance by 1.12 and the
fast SPEF by 0.88, with resistance unchanged. The scale stands in the header
(``*C_UNIT 1.12 PF``, ``*C_UNIT 0.88 PF``), and every value is the extracted
one. The flow's extraction gives 1,112.7 pF of net capacitance in all, 2.6%
more than sign-off's own extraction (1,084.4 pF) of the base's layout, and
the base views' slow setup slack is +0.291 ns against sign-off's +0.269 ns.

The views of one revision build in about two minutes on two threads: one
session of 2 s for the abstract and netlists, about 40 s and 30 s for the two
mode SDCs, and about 15 s for each corner's model. The GDS and each SPEF take
about 200 MB.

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
Metal3 and Metal5, with wider steps of up to 7.14 um that keep the Metal5
pins clear of the grid's Metal5 stripes. Every other pin stands exactly as in
the base, as the two pin order files show.

==============  =====  =====  ==============  ======================
Pins            Count  Edge   Layers          Span (um)
==============  =====  =====  ==============  ======================
Event lane 2    34     East   Metal3, Metal5  1,057.14 to 1,225.98
Event lane 3    34     East   Metal3, Metal5  894.60 to 1,052.52
==============  =====  =====  ==============  ======================

The ECO's own report gives +0.210 ns setup and +0.051 ns hold at 50%, with
91 cells added and 68 moved (0.12% of the base's instances). Its sign-off
figures are below.

=======================================  =========================================
Figure                                   ECO revision, sign-off run 14
=======================================  =========================================
Sign-off at the 50% budgets              SIGNOFF PASS
Setup and hold, worst of all corners     +0.272 ns, +0.046 ns
Static IR drop                           0.112% ``VDD``, 0.072% ``VSS``
=======================================  =========================================

9. What was not checked
=======================

The items below were not checked, or were checked only as stated.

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
* No view was read by a chip flow. Besides the layout tool, OpenSTA read the
  base's three Liberty files and OpenROAD its LEF abstract, once by hand.
* The GDS was not checked again after the copy. The base's DRC, with the
  kit's main deck only, and its LVS passed in sign-off run 12, while the
  kit's extra rule decks and metal density were not run. The ECO
  revision's DRC, with the same deck, and its LVS passed in sign-off run 14.
* Each SPEF comes from the flow's extraction, not sign-off's, and differs
  from sign-off's by the figures of section 7.
* The chip's share of the IR drop and the chip's clock balancing to the
  means of section 3 are the chip's to check.
