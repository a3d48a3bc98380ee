=============
Release 1.2
=============

1. Release run
==============

Release 1.2 is commit ``f6b0553``. A clean clone of it, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
FLOW_THREADS=8``: the base and the eco to GDS, the whole sign-off of each
with the release bars, and every own check. It took 3 hours 6 minutes in all
(03:53 to 06:59): the flow 7 minutes, the base's sign-off 46, the eco's 41
and the own checks 91.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2740 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 2465 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks passed: equiv-final test-equiv-final check-floorplan ... check-timing-model test-check-timing-model

Both revisions give SIGNOFF PASS with the release bars. The design's
testbench catches 27 of 30 mutants and 20 of 20 in control logic on each
revision, with survivors 3, 10 and 19 (``2026-12-22-survivor-proofs.rst``).
The eco's frozen parts (ports by their own rule, logic, clock tree and
outline) held. The kit's main deck found no violation, and sign-off did not
run the extra rule decks, as at every release of over 10,000 cells. The
record check passed 20 of 20 against ``runs/signoff.csv`` as runs 32 to 35
wrote it. Every own check and its test on a bad input passed, 42 targets.
The base's run is run 36 and the eco's run 37.

A first release run of the same commit, at eight cores, stood in a clone
outside the project's folder. Sign-off found no locked files to compare
there and gave its lock check as not applicable, so the run was stopped after 24 of the base's checks had passed in 57 minutes,
and started again from a clone that sees the lock. Its results are not
counted.

The own checks of the release run are the 42 targets of ``make
own-checks``. The same targets had also passed on a build of ``fb161e2``,
whose layout inputs equal the release commit's. Its flow took about 6
minutes, and its own checks 1 hour 34 minutes, beside the record runs of
section 2 and the first 40 minutes of the release run. That build gave the
figures of the own checks below, and ``make views`` on a copy of it gave
those of the integration notes.

2. The record file
==================

The record check holds a run's main figures within 2% of
``runs/signoff.csv``. Runs 32 and 33 had written the timing, routing, size
and power figures of the relaid layouts, but left release 1.1's cell area
(1,633,936 um2) and bench figures in the file. The relaid base has
1,668,408 um2 of standard cells, 2.1% more, so a whole run would have
failed its record check. Runs 34 (base) and 35 (eco), on a build of
``fb161e2``, wrote the rest before the release commit:

.. code-block:: text

   signoff run signoff/anise_evc.toml --only placement,bench,exceptions --record -j 4
   PASS  bench        16 of 16 items passed, 516 s
   PASS  placement    3 of 3 items passed, 540 s
   figures: bench_hits_per_cycle=3.997 ... cell_area_um2=1.6684e+06 exceptions=14 excepted_endpoints=682 max_delays_ns=7.5

The eco's run gave 1.6691e+06 um2 and the same bench figures.

The picture below (``2026-12-23-release-base.png``) is the routed base of
the release run, drawn by ``flow/picture.tcl`` and reduced by ``make
picture-routed``. The flow drew the same picture from the build of
``fb161e2``.

.. image:: 2026-12-23-release-base.png

3. Release 1.1 against release 1.2
==================================

The table compares the two releases. Release 1.1's figures are those of
its release runs 28 and 29 and of the records that they name. Release
1.2's are those of runs 36 and 37 and of the own checks of section 1.

===============================================  =====================  =====================
Figure                                           Release 1.1            Release 1.2
===============================================  =====================  =====================
Logic cells, sign-off's count                    62,103                 63,982
Flip-flops                                       15,310                 15,734
Clock gates                                      391                    433
Standard-cell area, routed (um2)                 1,633,936              1,668,408
Utilization, placed and routed                   52.4%, 54.4%           53.4%, 55.2%
Power, workload window, base and eco (mW)        61.78, 61.85           58.44, 58.51
Global route overflow, gcell edges (tracks)      68 (78)                1 (1)
Setup, worst, slow, base and eco (ns)            +0.288, +0.288         +0.356, +0.356
Hold, worst, fast, base and eco (ns)             +0.055, +0.055         +0.049, +0.049
Worst lane output, setup, base at 40% (ns)       +1.994                 +3.055
Worst lane output, setup, eco at 50% (ns)        +1.244                 +2.306
Port registers against the mean, base (ns)       0.045                  0.062
``clk_core`` skew, slow and fast (ns)            0.422, 0.184           0.389, 0.162
``clk_evt`` skew, slow and fast (ns)             0.016, 0.018           0.055, 0.037
``clk_core`` latest sink, slow and fast (ns)     2.367, 1.088           2.177, 0.985
``clk_evt`` latest sink, slow and fast (ns)      1.154, 0.563           1.509, 0.713
Static IR drop, VDD and VSS, base                0.156%, 0.074%         0.062%, 0.064%
Repeaters on the test pin and bypass trees       5,140                  5,717
Eco cells added or moved                         124 (0.141%)           118 (0.136%)
Throughput, workload and single-bin              3.988, 4.000           3.997, 4.000
Stall check                                      fails (section 5)      passes, twelve runs
Mutants caught by the design's testbench         27 of 30, 20 of 20     27 of 30, 20 of 20
Line and branch coverage                         99.6%, 97.4%           99.4%, 97.6%
===============================================  =====================  =====================

Two figures moved more than the change explains on its face, and neither
was traced further. The worst lane output is ``hit0_ready`` in both
revisions, about 1.06 ns better than release 1.1's ``hit1_ready``, and
the worst static drop on ``VDD`` fell from 0.156% to 0.062%, now at a
``clk_core`` leaf buffer at (367, 280) um. Both are sign-off's own
figures of runs 36 and 37.

The clock figures are those of the own clock check, whose skew spans the
registers and SRAMs of a domain. The ``clk_evt`` tree is later and wider
than in release 1.1 (1.51 ns against 1.15 ns), and stays within the
limits of 0.6 ns of skew and 3.0 ns of insertion. The repeaters are those
of the ``scan_en``, ``test_mode`` and reset bypass trees as the test pin
check traces them (3,483, 16, 62 and 2,156). The workload run's latency
check took 10,455 clusters, 997 of them uncontended and within L0 = 8
cycles, and the worst at the port, queueing and the crossing included, was
14.3 core cycles.

4. Power by group
=================

``make power-groups POWER_RUN=...`` sorted the power of run 36 into groups.
Release 1.1's figures are those of run 20 (``2026-12-22-recovery.rst``,
section 6).

=================  ===========  ========
Group              Release 1.1  Run 36
=================  ===========  ========
Registers          29.75 mW     27.50 mW
Clock tree         15.71 mW     14.83 mW
Logic              12.93 mW     12.70 mW
SRAMs              3.21 mW      3.23 mW
Ports and rest     0.18 mW      0.18 mW
Total              61.78 mW     58.44 mW
=================  ===========  ========

The registers draw 2.25 mW less, with 424 more flip-flops, and the clock
tree 0.88 mW less. The cluster tables' registers draw 12.53 mW against
13.3 mW. Their clock pins take 8.80 mW, as below, of which 8.18 mW falls
in cycles in which the register loads the value it holds. Release 1.1's
record gives 5.8 mW of such power for the tables, without the split below,
and its run folder was not kept, so the two are not compared item by item.

=================  =======  =========  ==========  =======  =========  ==========
Cluster tables     Ungated  Clock pin  Same value  Gated    Clock pin  Same value
                   flops    (mW)       (mW)        flops    (mW)       (mW)
=================  =======  =========  ==========  =======  =========  ==========
Run 36             492      2.820      2.570       5,104    5.976      5.614
=================  =======  =========  ==========  =======  =========  ==========

The 80 clock gates of the tables are open in 23.9% of cycles on average.
An owner row group's gate opens when a pixel passes it and the group holds
a valid element (14% to 23% of cycles in lane 0's groups 0 to 7), and the
entries' gates in 0.3% to 27% of cycles. Behind an open gate the other
elements of a group load their own values again, which is most of the
5.61 mW above. The gates of stage C's operation fields and of the eviction
order are open in 99% of cycles in the workload, since a word arrives in
nearly every cycle.

The tables' ungated registers are left so for the grow loop. They are the
table's open and current-row bits (``open``, ``has_curr``), the table as
the word in stage C sees it, formed a cycle ahead (``open_in``,
``has_curr_in``, ``limit_in``), the row extent (``last_k``,
``prev_limit``, ``lag``, ``last_owner``), stage C's reads of the owner row
(``c_read``, ``c_past_prev``, ``c_past_curr``) and the commit record
(``cm_target``, ``cm_victim``, ``cm_target_mask``, ``cm_pixel_at``,
``cm_cleared``). Each loads from logic of the loop's own cycle, so an
enable would come from the same next-state logic and add a gate's setup
to the loop, whose slack at placement is +0.413 ns with the derate. Each
group is 3 to 12 flip-flops a lane and draws 0.06 to 0.23 mW in
same-value cycles, 2.57 mW in all.

5. Stalls
=========

Each testbench run prints its stalls by lane and cause. In the workload
run of the release 1.2 RTL they are as below (the workload window is
10,586 cycles). The configuration stalls are lane 0's model writes and
packets ahead of the traffic.

==========  =========  ============  =============  ==========  ===========
Lane        Eviction   Back-         Configuration  Close slot  Unexplained
                       pressure
==========  =========  ============  =============  ==========  ===========
0           14         0             9,955          0           0
1           7          0             0              2           0
2           14         0             0              3           0
3           1          0             0              0           0
==========  =========  ============  =============  ==========  ===========

Release 1.1's RTL gives no such table, because the check stops its runs at
the first stall that no allowed cause explains (``make test-stall-check``:
``frame_end_pixel``, ``new_frame_mid_row`` and ``row_errors`` each fail
first on the stall check).

6. The eco's port budget check, tried again
===========================================

The pending row ``eco_port_budgets`` was tried again with sign-off 1.6d on
release 1.2's eco layout (a build of ``fb161e2``). The eco's SDC read at
40%, which the eco's budget must refuse, passed again:

.. code-block:: text

   signoff run signoff/anise_evc.toml -D variant=eco -D port_budget_pct=40 --only sdc -j 2 --out DIR
   PASS  sdc          23 of 23 items passed, 1691 s

Each corner's timing script of that run sets ``PORT_BUDGET_PCT`` to 40, so
the SDC was read at 40%.

The row stays, and ``make check-eco-budgets`` stands in for it as before.

7. Continuous integration
=========================

``.ci/run`` ran on a clean clone of ``f6b0553`` with an empty home folder
and passed in 24 minutes 29 seconds, beside the release run. Its sign-off
part gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 1459 s

8. Not checked
==============

The kit's extra rule decks were not run on release 1.2, after three
attempts on release 1.1 that did not end (``2026-12-22-extra-decks.rst``).
Density was not checked. The views were not read by a chip flow.
