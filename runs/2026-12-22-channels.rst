=====================================
Bank channels and lane fences
=====================================

1. Overflow of release 1.1
==========================

The global route of release 1.1's base leaves 68 gcell edges over their
adjusted capacity, by 78 tracks, all of them vertical and in the histogram
cluster (``2026-12-22-recovery.rst``, section 4). The base was rebuilt from
``0c6de59`` with the same figures, and the cells in each 60 um bank channel
were counted on that build. The channels are full: between y 360 and
670 um the cells of the class 0 channel take 12,294 um2 of the 12,400 um2
between the macro halos. Most of them are there for the SRAM pins, as the
table below gives for the channel from y 360 um to the north edge
(x 1,769 to 1,850 um).

=================================  =====  ==========
Cells in the class 0 channel       Count  Area (um2)
=================================  =====  ==========
Tie cells                          1,016  7,376
Antenna diodes                     647    3,520
Buffers, delay cells included      308    n/a
Registers (banks 1 and 2, lanes)   159    n/a
Other logic and clock gates        366    n/a
=================================  =====  ==========

The block holds 4,313 tie cells, each with one load. Synthesis drives every
tied pin from one tie cell of each kind, and repair after placement gave
each of the 2,156 tied SRAM pins a tie cell of its own (``RSZ-9912``),
1,524 at the banks and 632 at the model SRAMs. The global route stage then
placed an antenna diode by every SRAM input pin, tied pins included, and
its repair gave each of these 2,156 diodes a second tie cell. The 5,401
flops without a reset reached their tie cell through repair's buffers and
inverters, on 973 nets at their reset pins.

Because the tie cells came only after global placement, the placer had
sized the channels for the pipelines alone, and legalization pushed part
of the pipelines out. Bank 0's pipeline stood west of its macro, with its
read data registers at x 1,560 to 1,614 um against pins at x 1,779 um, and
bank 5's east of its macro. Banks 2 and 3 have no room behind them, so
their pipelines spilled into the class 0 channel and under the mouths
(bank 3's read data registers at y 336 to 363 um, below the macros), and
their nets ran through the mouths.

2. Fix
======

Two changes of the flow remove the overflow:

1. ``flow/global_route.tcl`` places no antenna diode on an SRAM pin that a
   tie cell drives (``TIE_CELLS``). The tie cell's diffusion stands beside
   the pin, and the diode only added a load. This removes 2,156 diodes
   and the 2,156 tie cells that drove them, and leaves 42 edges over by
   56 tracks.
2. ``flow/global_place.tcl`` gives every tied pin its own tie cell before
   global placement (``repair_tie_fanout``, ``TIE_PINS``). The placer then
   counts the tie cells of the SRAM pins beside the pipelines, and repair
   shares the ties of the flops' resets by place (5,401 reset pins on 785
   tie cells, up to 8 each). No edge is then over capacity:

   .. code-block:: text

      gcell edges over adjusted capacity              0
      tracks over adjusted capacity                   0

The channels then hold less: between y 360 and 670 um the cells take
7,982 um2 of the class 0 channel's 12,400 um2 and 6,613 um2 of the class 1
channel's, with 230 tie cells and about 50 diodes in each. The pipelines
still do not all stand in their channels. Those of banks 0 and 1 stand
west of bank 0 (x 1,496 to 1,660 um) and bank 5's east of its macro, so
their SRAM nets cross a macro on Metal5, and bank 3's read data registers
stand under bank 2 (x 1,683 to 1,867 um, y 314 to 472 um). These paths
keep their margin: the banks' read data registers have at least +1.001 ns
of setup slack at global route, against +0.814 ns in the base.

A tie cell shared by several SRAM pins was tried as well and is not kept.
Repair parts such a net again into one tie cell for each SRAM pin
(``RSZ-9912``) at every stage that repairs, whatever the fanout (8, 4 or 2
pins), so the SRAM pins keep one tie cell each.

The router writes its congestion report only when an edge is over
capacity. The global route stage read the report of the previous run after
the first route without overflow, so it now removes the report before each
call and writes an empty one when the router leaves none.

3. Lane fences
==============

Without fences the placer puts lane units in other lanes' columns
(``2026-12-22-recovery.rst``, section 4.1). The lanes' own nets do not hold
them: each lane links to ``hist_xbar`` in the middle of the core,
``config_unit`` reads lane 0's hit port and writes every lane's settings
and model SRAM, and lane 0's replies leave on its event port.
``make placement-spread`` on the placed DEF gives the column in which the
logic of each lane's largest units stands, as below for the base, the base
with both fixes of section 2, and the fenced trial described next (in that
order).

=================  =======================  =======================  =======================  =======================
Unit               Lane 0                   Lane 1                   Lane 2                   Lane 3
=================  =======================  =======================  =======================  =======================
hit_input          model01, lane1, lane0    lane1, lane1, lane1      lane2, lane2, lane2      lane3, lane3, lane3
cluster_table      model01, lane0, lane0    lane0, lane0, lane1      lane3, lane2, lane2      lane3, lane3, lane3
close_select       lane1, lane0, lane0      lane0, lane1, lane1      model23, lane2, lane2    lane2, lane3, lane3
model_lookup       lane1, lane1, lane0      lane1, lane1, lane1      lane2, lane2, lane2      model23, lane3, lane3
event_queue        lane1, lane1, lane0      lane1, lane1, lane1      lane2, lane2, lane2      lane3, lane3, lane3
=================  =======================  =======================  =======================  =======================

Of these 20 units, 11 stand outside their lane's column in the base and 4
with both fixes: lanes 2 and 3 stand in their own columns, and lane 3's
close select has no logic cell 1 mm or more from its registers (4 in the
base). Lane 0's hit input, lookup and event queue still stand in lane 1's
column, near ``config_unit`` (x 1,430 um), and lane 1's cluster table in
lane 0's.

The layout tool's fences were tried in three forms (commit ``7c2cfc0``
holds the last). Every cell joins the lane of its nearest registers over
nets of up to 16 pins, as in ``make placement-spread``, and each lane's
group is held to its column from the floorplan.

- Fences kept through the flow push every cell that is not a member out of
  them, and the port, repair and clock buffers join no group. The legalizer
  moved cells by up to 1,058 um, the tree's setup slack fell to -13.965 ns,
  and global routing failed under model pair 0 and 1.
- Fences in global placement alone leave ``hist_xbar``, the bank pipelines
  and the tie cells 676,447 um2, which they fill at a density of 0.80
  against 0.62. The pipelines of banks 4 and 5 moved 620 to 710 um east,
  into lane 2's column, 644 of the crossbar's logic cells stood over 1 mm
  from its registers, and 10 edges were over capacity.
- With a 270 um strip of the south band of lanes 1 and 2 left to the
  crossbar, every lane unit stood in its own column, but wire, power and
  slack were all worse than without fences, and 11 edges were over
  capacity.

The fences are therefore not adopted (commit ``bcb3d9b`` takes them out).

4. Results
==========

The figures are those of the flow's own reports at the slow corner,
except the wire lengths and the power estimate, which were read from the
same stage databases by a script that is not committed: the half-perimeter
of every signal net after placement, the sum of the global route's net
lengths (``make congestion-grid``), and the timer's power with its default
activity after placement, which is not the workload's. The base column is
the rebuild of ``0c6de59``, with the figures of release 1.1.

======================================  ==========  ==========  ==========  ==========
Figure                                  Base        No diodes   Both fixes  Fences
                                                    on ties                 (trial)
======================================  ==========  ==========  ==========  ==========
Overflow, gcell edges (tracks)          68 (78)     42 (56)     0 (0)       11 (11)
Placed half-perimeter (mm)              5,192       5,192       5,047       5,382
Global route length (mm)                8,186       n/a         7,854       8,212
Power estimate, placed (mW)             110         110         106         107
Setup slack, placed (ns)                +0.784      +0.784      +0.762      +0.619
Setup TNS, placed (ns)                  0.000       0.000       0.000       0.000
Setup slack, global route (ns)          +0.480      +0.476      +0.500      +0.372
Hold slack, global route (ns)           +0.054      +0.051      +0.042      +0.051
Utilization, placed                     52.4%       52.4%       52.3%       52.5%
Utilization, global route               54.4%       53.8%       54.0%       53.9%
Instances, global route                 87,755      83,436      84,141      83,568
Tie cells, global route                 4,313       2,157       2,948       n/a
======================================  ==========  ==========  ==========  ==========

The base with both fixes was then routed to GDS (``make gds``, 3 min 47 s
from global placement on). The table compares it with the routed base of
release 1.1 (run 20, ``2026-12-22-recovery.rst``), both as the flow's
routed stages report them, with extracted parasitics and without
sign-off's derate.

==============================================  ==========  ==========
Figure                                          Run 20      Both fixes
==============================================  ==========  ==========
Route stage's own global route, edges (tracks)  60 (65)     1 (1)
Detailed router, violations after pass 1        32,457      31,058
Violations left, antenna violations             0, 0        0, 0
Setup slack, post-route (ns)                    +0.576      +0.554
Hold slack, post-route (ns)                     +0.063      +0.073
Utilization, routed                             54.4%       54.0%
==============================================  ==========  ==========

5. What was run
===============

Each layout was built with ``make groute FLOW_THREADS=8`` in one build
folder, one run at a time, from the stage that the change touched, and
judged at global route. The base was built again from ``0c6de59`` into an
empty folder. ``make congestion-map`` drew the map of the base and of the
first fix. ``make placement-spread SPREAD_DEF=build/place/anise_evc.def``
read each placed DEF. On the routed layout with both fixes, ``make
check-floorplan`` passed, and ``make ci-equiv`` and ``make equiv-final``
proved the placed and the routed netlists equal to the RTL.

6. Not checked
==============

Sign-off was not run on any of these layouts, nor its early check, the
scan shift simulation or the eco revision. The antenna check of the
global route stage passed without the diodes on tied pins, but the kit's
stricter antenna deck was not run. The global route length of the first
fix alone was not kept. The power figures are estimates from the timer's
default activity, not from the workload. The RTL changes to the cluster
table and close slots were not part of these builds.
