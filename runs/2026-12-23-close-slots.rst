=======================================================
Close slots without a stall, table depth 7, stripe ends
=======================================================

1. The change
=============

Release 1.2 held a lane's ``hitN_ready`` low when a cluster closed while an
earlier record of its entry, or an earlier frame-end record, still waited
for close selection (design review Q1, Q2 and R4): 5 cycles in the workload
run. The specification now bounds the records that can wait by the table
depth plus one (specification, section 4.2). A new cluster takes an entry
whose slot is empty or served now, else the one whose record is served
next, else the entry of its word's first close, so no close finds its slot
full. A frame-end pixel's entry closes from its own slot a cycle later, in
place of the frame-end slot, and the closes of one step leave in the order
of their last pixels, since entry numbers now follow close selection's
timing. While a record waits behind a held lookup no word is taken, which
keeps the bound at every edge.

The plan went to a reviewer with only the requirements and the plan, who
worked the cases of design review section 7 by hand and with a cycle model
of the rules. Rows T1 to T6 were fixed in the text before the RTL, and the
RTL follows the fixed text (commits ``aae1dbd``, ``9a9b2bd``, ``a444565``).

The stall check of every testbench run now counts a close-slot stall as
unexplained. Five owner row cases (``q1_frame_ends``, ``q2_entry_twice``,
``r4_one_row_frames``, ``burst_then_singles``, ``entry_thrice``) fail first
on the stall check on release 1.2's RTL, with 4 to 6 unexplained stall
cycles on lane 0 (``make test-close-slot-stall``), and pass on the new RTL.

On the frozen RTL at depth 7 and the testbench of commit ``5386c9e``,
``make bench`` passed all twelve runs in Verilator (24.7 s of runs;
workload 3.985 hits per cycle, single-bin 4.000), and the ``owner_row`` run
passed its 22 cases, each alone too (``make owner-row``). The workload
run's stalls by cause are below. The configuration stalls are lane 0's
model writes and packets ahead of the traffic.

====  ========  =============  =============  ===========
Lane  Eviction  Back-pressure  Configuration  Unexplained
====  ========  =============  =============  ===========
0     53        0              9,955          0
1     55        0              0              0
2     59        0              0              0
3     15        0              0              0
====  ========  =============  =============  ===========

The simulator's runs, the four-state runs with assertions, the gate-level
runs, ``make test-stall-check`` and ``make test-close-slot-stall`` were not
run at depth 7 on this testbench. ``make test-close-slot-stall`` passed at
depth 8, before the depth changed, with 4 to 6 unexplained stall cycles on
lane 0 of release 1.2 in each of its five cases. Mutants and coverage were
not drawn on the new RTL.

2. Table depth
==============

``make depth-trial`` synthesizes depths 6, 7 and 8 of the changed RTL with
the flow's synthesis and runs the workload at each. The figures below are
those of the RTL of commit ``a444565`` with the frame-end latency budget
and the lookup hold, before the merge's out-of-range read was defined.

=====  ===========  ==========  =========  ===========  ===========
Depth  Logic cells  Flip-flops  Evictions  Hits per     Stall check
                                           cycle
=====  ===========  ==========  =========  ===========  ===========
6      59,161       14,210      758        3.936        passed
7      62,168       14,842      182        3.985        passed
8      64,397       15,486      36         3.997        passed
=====  ===========  ==========  =========  ===========  ===========

Depth 8 passes the ceiling of 64,000 logic cells by 397, and depth 6 misses
the throughput goal of 3.96. Depth 7 is the depth nearest the estimate of
about 32,000 that meets the targets, so ``TABLE_DEPTH`` is 7. The frozen
RTL gives 62,116 logic cells, 14,842 flip-flops and 421 clock gates at
depth 7 (flow synthesis of commit ``08ff6a8``).

At depth 7 the routed netlist's proof against the RTL came out undecided
(1,680 points of the entries' data), because an entry id past the depth
read as unknown in the merge and left synthesis a free choice. The merge
now reads such an id as an empty record, and ``make equiv-final`` proves
the relaid base in 25 s.

3. Grow loop at placement
=========================

``make loop-timing`` on the placed base, slow corner:

==================================================  ===========  ===========
Figure                                              Release 1.2  ``08ff6a8``
==================================================  ===========  ===========
Worst setup slack into the tables (ns)              +0.725       +0.494
Same, data arrival scaled by the 5% derate (ns)     +0.413       +0.172
==================================================  ===========  ===========

The entry choice is formed from registers except for the word's own
closes, and the range test of the merge's read adds a gate to the loop.

4. Power grid and the last gcell edge
=====================================

The stripes over each SRAM and bank channel now end two rows below its
halo, the rows further south take stripes at the regular pitch, one stripe
of each net runs on to the south edge near a regular place so that the
band keeps feed points, and the via stacks to the rails are two cuts wide
(specification, section 6.3). Three global-route runs on the release 1.2
netlist judged it:

==========================================  =======  ======  ======  ======
Figure, global route                        Today    Run 1   Run 2   Run 3
==========================================  =======  ======  ======  ======
Gcell edges over (tracks)                   1 (1)    1 (1)   0       0
``clk_core`` latest sink (ns)               2.166    2.536   2.434   2.466
Setup, worst (ns)                           +0.466   +0.592  +0.290  +0.531
Hold, worst (ns)                            +0.039   +0.031  +0.050  +0.052
==========================================  =======  ======  ======  ======

Run 1 cleared the edge under lane 3's SRAM, and the over moved to a regular
stripe's stack in lane 3's table, so the stacks were made two cuts wide
(0.61 um of Metal2 to Metal4 against 1.84 um). Run 2 reached no edge over,
but the south band hung on short stripes without feed points (the flow's
estimate of static drop rose to 3.25% on VDD), which run 3 cured. The
flow's static drop estimate on the global-routed layout, at the feed
points, is 0.63% on VDD and 0.64% on VSS, against 0.60% and 0.36% with the
old grid. Every SRAM supply pin and every row stayed connected.

On the depth 7 netlist the base routed with no gcell edge over at commit
``65f3c6f``. At the frozen RTL (``08ff6a8``) one edge is over by one track:
a horizontal edge at (2268, 252) um with 16 tracks and 17 used, most of
them clock nets of lane 0's table. It is not at a stripe. No placement
trial was run on it, and the target of no overflow is missed by that edge.

5. The ``clk_evt`` tree
=======================

``clk_evt``'s latest sink moved from 1.154 ns (release 1.1) to 1.509 ns
(release 1.2) because release 1.2 put a clock gate ahead of each event
queue's 32 output data registers (``u_event_queue.u_data_gate``, 128 of the
domain's 223 registers). The trunk did not grow: it reaches the split at
0.492 ns in release 1.1 and 0.508 ns in release 1.2. The gate adds 0.177 ns
on its branch, and the tree builder balances every other ``clk_evt``
register to the gated branches, so the whole domain moved. The tree
stage's log of release 1.2 gives ``CTS-0927 clk_evt reaches a clock gate or
divider 574.3 ps before its last register``, path depth 15 to 16 and 88
buffers, against 14 and 59 buffers for release 1.1, rebuilt to the tree
stage from commit ``5b90407``. The latest sink of release 1.2 is
``g_lane[2].u_lane.u_event_queue.evt_data_q[14]``, at 1.034 ns at the
gate's clock pin and 1.509 ns at the register.

6. The relaid revisions
=======================

The flow's figures of the frozen RTL's base and eco (commit ``08ff6a8``,
slow corner unless named):

=============================================  ====================
Figure                                         Value
=============================================  ====================
Utilization at floorplan, placed, routed       45.1%, 51.9%, 53.3%
Setup, hold after post-route (ns)              +0.477, +0.052
``clk_core`` latest sink, skew, slow (ns)      2.497, 0.309
``clk_core`` latest sink, skew, fast (ns)      1.101, 0.146
``clk_evt`` latest sink, skew, slow (ns)       1.631, 0.077
``clk_evt`` latest sink, skew, fast (ns)       0.760, 0.052
Eco cells added, moved                         57, 68 (0.15%)
=============================================  ====================

The die is 4306.56 x 1092.42 um (4,704,573 um2, aspect 3.94) with the
pins of release 1.2. The floorplan keeps release 1.2's outline, so the
smaller netlist leaves utilization lower.

Sign-off's logic, layout and timing groups ran on the layouts of commit
``65f3c6f``, one RTL change before the freeze (the merge's read of section
2), without ``--record``. Run 38 is the base and run 39 the eco:

.. code-block:: text

   signoff run signoff/anise_evc.toml --only logic,layout,timing -j 8 --out DIR
   figures: synth_cells=63161 ... cell_area_um2=1.5741e+06 wire_length_um=6.2063e+06 power_mw=56.816 setup_slack_ns=0.16069 hold_slack_ns=0.06083
   SIGNOFF PARTIAL anise_evc-base (not signed off): 20 passed; not applicable: frozen
   signoff run signoff/anise_evc.toml -D variant=eco --only logic,layout,timing -j 8 --out DIR
   figures: synth_cells=63161 ... cell_area_um2=1.5748e+06 wire_length_um=6.2716e+06 power_mw=56.88 setup_slack_ns=0.16069 hold_slack_ns=0.060815
   SIGNOFF PARTIAL anise_evc-eco (not signed off): 21 passed

Every check of the three groups passed on both, the IR check at 447 VDD and
415 VSS feed points among them. The ``rtl`` check rested 47 of 46,982
compare points of the entries' data on 20,000 random cycles, the same
points that the own proof left undecided before the merge's read was
defined. No group ran on the frozen RTL's layouts, and the function,
decks and project groups did not run.

7. The eco's port budget check, tried again
===========================================

The pending row ``eco_port_budgets`` was tried again with sign-off 1.6d on
the relaid eco of commit ``65f3c6f``. The eco's SDC read at 40%, which its
budget must refuse, passed again (``--only sdc -D port_budget_pct=40``:
``PASS sdc 23 of 23 items passed, 1486 s``). The row stays, and ``make
check-eco-budgets`` stands in for it.

8. Not checked here
===================

The extra rule decks were not run. The hand-off views are built by the own
checks, one corner a session, and were not read by a chip flow.
