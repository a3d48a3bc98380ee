=====================================
Area and power recovery, release 1.1
=====================================

1. Purpose
==========

Release 1.0 had 92,388 logic cells (run 12) against a plan of 37,200 and a
sign-off plan of 64,000, on a die of 6.13 mm2, and drew 98.34 mW in the
workload window. This record covers the RTL changes of release 1.1, the
layouts that judged them (runs 18 and 19), the build of the frozen RTL at the
new outline, the overflow of its global route, and its first whole sign-off
(run 20). The cells by unit and
structure that decided the changes are in ``2026-12-22-cell-budget.rst``, the
crossbar and configuration cuts in ``2026-12-22-crossbar-config.rst``, the
clock gating of the lane units in ``2026-12-22-power.rst`` and the test pin
bound in ``2026-12-22-test-pins.rst``.

2. RTL changes
==============

The owner arrays held 36% of release 1.0's cells (8,239 of 14,520 in each
cluster table), so the first change replaced them by one owner row
(specification, section 4.1), after two reviews of the changed plan
(design review, sections 4 and 5). The row holds the current row up to the
last pixel and the previous row beyond it, so it has half the elements,
renames half as many on a merge, and needs no row-end copy. It relies on
raster order inside a row, which ``hit_input`` now enforces: a pixel at or
left of the row's last pixel is discarded and counted as an error.

The counts below come from the flow's synthesis of the whole block, in the
order the changes landed. Every testbench run passed after each of them with
the release 1.0 figures (3.988 hits per cycle, 4.000 in the single-bin run).

=====================================================================  ===========  ======
Change                                                                 Logic cells  Flops
=====================================================================  ===========  ======
Release 1.0 (``9e475cb``, run 12)                                      92,388       19,855
Owner row, eviction order kept as an order of use (``be99244``)        75,639       17,019
Column decodes shared, one gate a test (``80eea33``), crossbar and     67,564       16,326
configuration cuts, count to 31, lane-held settings (``1d5b5c4``)
Outer-column flags in place of the extent (``0cba2ca``)                64,471       15,310
Clock gates for hold multiplexers in the lane units                    61,604       15,310
Frozen RTL (``00c0c48``): held entries as registers, crossbar read     62,103       15,310
kept in range
=====================================================================  ===========  ======

Two attempts at the owner row's column logic are worth noting. Writing the
column tests as compares of each column number gave 9,940 cells in a table;
decoding the group number and the offset inside a group once gave 9,851, and
folding the controls into those decodes, with an empty column's entry number
left as it was, gave 9,018. A trial with the renaming of the row taken out
(not a design) measured that renaming at 1,580 cells a table.

3. Layouts
==========

Each layout ran the whole flow, 2.5 to 3.5 minutes at eight threads.

===  =======  =================================  ========  =========  ========  ====  ==========  =====
Run  Commit   RTL and outline                    WNS (ns)  Hold (ns)  Overflow  DRC   Cell area   Util.
                                                                                      (um2)       (%)
===  =======  =================================  ========  =========  ========  ====  ==========  =====
18   be99244  owner row, outline from synthesis  +0.316    +0.063     39        0     1,890,745   54.2
19   970de5c  lane units gated, outline from     +0.550    +0.083     79        0     1,637,393   54.6
              synthesis
20   2bc3e2b  frozen RTL, frozen outline         +0.576    +0.063     68        0     1,633,936   54.4
===  =======  =================================  ========  =========  ========  ====  ==========  =====

The overflow is counted at global route in gcell edges over adjusted
capacity, and every run routed with no violation. Section 4 places the
overflow of the frozen base. Runs 18 and 19 had other outlines and were not
analysed in this way.

The frozen outline follows from the netlist's standard-cell area
(1,221,951 um2) as the specification, section 2.1, derives it: core
4,286.4 x 1,069.7 um and die 4,306.56 x 1,092.42 um, 4,704,572 um2 against
6,134,813 um2 in release 1.0.

4. Global routing
=================

The global route of the frozen base leaves 68 gcell edges over their
adjusted capacity, by 78 tracks in all, where release 1.0 had none. Every
one of them is vertical, and all lie in the histogram cluster, in the
channels that the banks' pin edges face, from the macros' south ends at
y 378 um northwards. ``make congestion FLOW_THREADS=4`` (commit ``df31037``,
11 s) read the frozen base's build of ``2bc3e2b``, the layouts of runs 20 to
25, and rebuilt no stage. It places each edge by the macros on
either side, as given below.

=======================================  =====  ======  ===================  ===============  ====
Place                                    Edges  Tracks  x (um)               y (um)           Nets
                                                over
=======================================  =====  ======  ===================  ===============  ====
Channel of banks 0 and 1 (class 0)       20     22      1,778.4 to 1,836.0   374.4 to 662.4   202
Channel of banks 2 and 3 (class 1)       42     50      2,124.0 to 2,181.6   374.4 to 597.6   297
Gap between banks 1 and 2 (macro halos)  6      6       1,972.8 to 1,987.2   374.4 to 403.2   24
All                                      68     78                                            513
=======================================  =====  ======  ===================  ===============  ====

The worst edges are two tracks over, for example at the mouth of the class 1
channel:

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:17 usage:19 congestion:2
        bbox = (2167.2000, 381.6000) - (2174.4000, 388.8000) on Layer -

The channel of class 2 (banks 4 and 5) stays within capacity. Each 60 um
channel holds the pipelines of its two banks, their read data registers and
the tie cells of the macros' unused pins, 150 to 210 tie cells a bank
inside the overflow's boxes. Of the 513 nets, 348 belong to a bank by their
own name or a pin's (write data, read and write addresses, read data into
the pin registers), 59 are clock nets and 121 carry no unit's name. The
mouth of the class 0 channel also carries nets of the class 1 banks, 23 of
bank 2's pipeline and 12 of bank 3's. Two of the 68 edges are listed with
one track over where their usage equals their capacity (x 2,138.4 um,
y 532.8 um and x 2,160.0 um, y 417.6 um), so the database's gcell usage
gives 66 edges over by 76 tracks. By layer it puts the excess on Metal2 in
63 gcells and on Metal4 in 11.

The map below (``2026-12-22-congestion.png``, drawn by ``make
congestion-map`` with ``scripts/congestion_map.tcl``) shows the vertical
layers over the six banks and the south band, x 1,550 to 2,750 um, with each
gcell's usage over its capacity from 95% to 112%. The tracks that a macro
blocks count as used, so the macros read 100% and the overflow at the
channel mouths stands out above them.

.. image:: 2026-12-22-congestion.png

The detailed routing stage routes globally once more after placing the
fillers, and its own global route has 60 edges over by 65 tracks. The
detailed router's first pass left 32,457 violations over the whole block
and its second 43, and later passes closed them all:

.. code-block:: text

   [INFO GRT-9010] 60 gcell edges exceed the adjusted capacity by 65 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The violation files of the route and post-route stages are both empty, so
no violation is left in these places. Where the passes' violations lay is
not known, because the file keeps only the last pass.

The routed lengths of the 513 nets were compared with their half-perimeter
and their global route, against every other routed net of the block. The
global length counts one gcell per wire, which overstates short nets, so
both groups are routed shorter than their global routes.

=================================  ==========  ==========  ==========  ========  =========  ============
Nets                               HPWL (um)   Global      Routed      Routed /  Routed /   Routed over
                                               (um)        (um)        HPWL      global     1.25 global
=================================  ==========  ==========  ==========  ========  =========  ============
513 through the overflow           113,405     148,054     125,768     1.109     0.849      10 (1.9%)
84,677 others                      5,665,209   8,037,991   6,108,764   1.078     0.760      6,767 (8.0%)
=================================  ==========  ==========  ==========  ========  =========  ============

The router gave these nets 11% over their half-perimeter against 8% for the
rest, so the overflow cost a few detours and no more. The longest are the
four nets of bank 3's pipeline below, each about 600 um longer than its
global route and about twice its half-perimeter, with over 1.7 ns of slack.

====================================  ========  =========  =========  ===========
Net                                   HPWL      Global     Routed     Setup slack
                                      (um)      (um)       (um)       (ns)
====================================  ========  =========  =========  ===========
``g_bank[3].u_bank.write_data[8]``    587.8     684.0      1,318.5    +1.751
``g_bank[3].u_bank.write_data[7]``    687.4     792.0      1,407.1    +2.870
``g_bank[3].u_bank.write_data[9]``    634.9     763.2      1,347.4    +1.759
``g_bank[3].u_bank.read_addr[7]``     578.1     705.6      1,118.7    +5.581
====================================  ========  =========  =========  ===========

Setup was timed as the flow's routed stages time it, on the post-route
database at the slow corner with its extracted SPEF and without sign-off's
derate. The block's worst slack there is +0.576 ns, on lane 1's cluster
table, and no net of the overflow lies on that path. Within 0.5 ns of it lie
44 data nets and 3 clock nets of the overflow, the nearest data net at
+0.739 ns. They are on the banks' increment with forwarding
(``match_write``, ``match_history1`` and ``match_history2`` into
``write_data`` and ``rd_rdata``), on SRAM read data into the pin
registers, and on one path of lane 3's close select. Four of them were routed over 1.25
times their half-perimeter: ``_006911_`` (+0.787 ns, 1,132 um against 790 um),
``net20594`` (+0.870 ns, 469 against 243 um), ``net20588`` (+0.976 ns, 581
against 297 um) and ``_033637_`` (+1.068 ns, 450 against 320 um).

The lane 3 path (``net5798`` and ``net5793``, +0.860 and +0.910 ns) crosses
the gap between banks 1 and 2. A probe of that path, with a script that is
not committed, found that it runs from the close select's registers at x about 3,550 um to logic placed
in the south band under banks 1 and 2, at x about 1,940 um, and back. That
logic has only lane 3's close select registers in its fan-in and fan-out,
so it stands 1.6 mm from its lane. It meets timing, and is listed here as a
weakness of the placement. ``make placement-spread`` (below) gives lane 3's
close select 5 logic cells more than 1 mm in x from the centroid of its
registers, at x 1,500 to 2,000 um, which agrees with that probe.

4.1 Where the units stand
-------------------------

``make placement-spread`` (``scripts/placement_spread.py``) reads the
routed base's DEF. Registers keep their unit's name after flat synthesis;
every other cell takes the unit of the nearest registers over nets of at
most 16 pins, which reached all 64,724 of them. The report gives each
unit's centroid and the column of the specification's floorplan (section
6.1) in which its logic stands. It was run on the frozen base, rebuilt from
``4816820`` with the same figures. The lanes' largest units stand as below
(x and y of the logic's centroid in um):

=================  ==================  ==================  ==================  ==================
Unit               Lane 0              Lane 1              Lane 2              Lane 3
=================  ==================  ==================  ==================  ==================
hit_input          888, 270 model01    1030, 95 lane1      3064, 172 lane2     3695, 288 lane3
cluster_table      746, 813 model01    308, 347 lane0      3826, 213 lane3     3782, 663 lane3
close_select       1167, 724 lane1     602, 344 lane0      3366, 199 model23   3278, 625 lane2
model_lookup       1037, 622 lane1     971, 412 lane1      3048, 668 lane2     3408, 884 model23
event_queue        1398, 931 lane1     1200, 291 lane1     2945, 988 lane2     3855, 1007 lane3
=================  ==================  ==================  ==================  ==================

The placer had no fence, and it did not keep the lanes in the columns of
the plan. Lane 1's cluster table and close select stand in lane 0's column,
west of the model pair, and lane 0's table over the model SRAMs with the
rest of lane 0 in lane 1's column; lane 0's event queue stands at x 1,398
um, 1 mm east of its pins at x 356 um (40 of its logic cells stand by the
pins). Lane 2's cluster table stands in lane 3's column, south of lane 3's,
and lane 3's close select in lane 2's column. Lane 3's settings registers
stand at x 2,480 um, with 68 of their gates by lane 3 at x 3,400 to 3,800
um. The block meets timing with this placement (+0.288 ns at sign-off), so
the cost is wire and its power, which were not measured apart. Release 1.1's
layout stays as it is; fences for the lanes are left for a later release.

5. Sign-off of the frozen base
==============================

Run 20 is the whole sign-off of the frozen base (``2bc3e2b``), 17 minutes at
ten cores. Every check passed but two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 637 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       13 of 20 items passed, 0 s
           fail power_mw: 61.785, recorded as 98.341 (within 1.97)
   SIGNOFF FAIL anise_evc-base (not signed off): 28 passed; failed: mutants, record

The record check compares the figures with release 1.0's rows of
``signoff.csv``, which a run with ``--record`` renews. The mutants are
covered in ``2026-12-22-mutants.rst``. The main figures are given below.

=========================================  ==============  ==============
Figure                                     Release 1.0     Run 20
=========================================  ==============  ==============
Logic cells (sign-off's count)             92,388          62,103
Flip-flops                                 19,855          15,310
Die area (um2)                             6,134,813       4,704,572
Standard-cell area, routed (um2)           2,271,545       1,633,936
Utilization, routed                        52.2%           54.4%
Power in the workload window (mW)          98.34           61.78
Setup, worst, slow (ns)                    +0.269          +0.288
Hold, worst, fast (ns)                     +0.046          +0.055
Clock skew, sign-off (ns)                  0.178           0.285
Port registers against the mean (ns)       0.039           0.045
Static IR drop                             0.112%          0.156%
DRC (main deck), LVS                       clean           clean
=========================================  ==============  ==============

6. Power by group
=================

``make power-groups`` sorts sign-off's power of each instance into groups.
Release 1.0's figures are those of ``2026-12-22-power.rst``.

=================  ===========  ========
Group              Release 1.0  Run 20
=================  ===========  ========
Registers          51.19 mW     29.75 mW
Clock tree         22.91 mW     15.71 mW
Logic              20.79 mW     12.93 mW
SRAMs              3.23 mW      3.21 mW
Ports and rest     0.23 mW      0.18 mW
Total              98.34 mW     61.78 mW
=================  ===========  ========

Most of the saving comes from the cells that are gone (4,545 fewer flip-flops
and 30,000 fewer logic cells) and from the clock gates that replaced hold
multiplexers. The cluster tables' registers still draw 13.3 mW, of which 5.8
mW is clock pin power of registers that load the value they hold, mostly the
owner row's groups on a pixel that changes no element of the group. That is
listed as open, since the RTL is frozen.

7. Not checked
==============

Mutants are short of the bar (section 5). The kit's extra rule decks ran
separately and did not finish (``2026-12-22-extra-decks.rst``). Density was
not checked, as in release 1.0.

The overflow of section 4 was placed on the base alone. The eco revision's
routes, and sign-off's own timing of the overflow's nets with its derate
and extraction, were not read net by net. The places of the routing passes'
violations were not kept, and the placement of lane 3's close select logic
under banks 1 and 2 was not changed.
