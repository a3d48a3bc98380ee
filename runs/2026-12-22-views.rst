===========================================
Hand-off views of release 1.1
===========================================

1. Purpose
==========

Release 1.1 freezes a smaller outline (commit ``2bc3e2b``), so the views,
the pin order files and the figures of the integration notes had to be
made again for both revisions. The timing models of release 1.0 were also
found to leave the 5% derate of sign-off out of some arcs, and the chip had
been told only to derate the block. This run finds which arcs the model
writer derates and gives the chip the margin of the others.

2. What was run
===============

Both revisions were built from commit ``2bc3e2b`` into an empty build folder
with ``make gds eco FLOW_THREADS=4`` in about 5 min 40 s (synthesis 43 s,
clock tree 65 s, detailed route 52 s, eco 25 s). The views, the pin order files
and the checks below then ran on that build, with the view script and the
timing model check of commit ``fc4472c``. No stage of the layout ran again
after the first build.

.. code-block:: text

   make views FLOW_THREADS=4
   make pin-order-base pin-order-eco
   make check-pin-order test-check-pin-order
   make check-timing-model test-check-timing-model FLOW_THREADS=4
   make model-margin FLOW_THREADS=4
   make check-clocks eco-check-clocks FLOW_THREADS=4
   make check-test-pins eco-check-test-pins FLOW_THREADS=4

The views of both revisions took 1 min 29 s. Each revision's sessions took
1 s for the abstract and netlists, 14 to 16 s for the functional SDC, 9 to
10 s for the shift SDC and 3 to 4 s for each corner's model.

3. Layout and pins
==================

The table below compares the outline and pins with release 1.0.

===========================  ======================  ======================
Figure                       Release 1.0             Release 1.1
===========================  ======================  ======================
Outline (LEF ``SIZE``)       4,918.08 x 1,247.40 um  4,306.56 x 1,092.42 um
Core                         4,897.92 x 1,224.72 um  4,286.40 x 1,069.74 um
Hit lane 0 span              353.28 to 511.68 um     276.96 to 435.36 um
Hit lane 3 span              4,406.40 to 4,564.80    3,871.20 to 4,029.60
West pins                    570.78 to 676.62 um     493.50 to 599.34 um
Eco event lanes 2 and 3      894.60 to 1,225.98 um   769.02 to 1,071.00 um
Supply stripe shapes         154                     138
Base cells counted by eco    127,782                 87,825
Eco cells added, moved       91, 68                  56, 68
Net capacitance, base        1,112.7 pF              903.7 pF
===========================  ======================  ======================

Pitches, layers and order are unchanged. The two pin order files differ only
in the 68 moved event pins, and both were regenerated and committed in
``c1e199e``. The eco's own report reads:

.. code-block:: text

   setup worst slack (ns)                0.576
   hold worst slack (ns)                 0.064
   cells added                        56
   cells moved                        68
   added or moved (%)               0.14
   routing violations                  0

4. Derate in the timing models
==============================

The functional SDC that the models are written from holds the derate
(``set_timing_derate -early 0.95`` and ``-late 1.05``). ``make
model-margin`` writes each revision's slow and fast models a second time
with the derate taken off in the same session, and compares the two files
table by table. The base at the slow corner gives:

.. code-block:: text

   timing type             tables   equal  largest gap (ns)
   hold_rising                288       0           0.19264
   max_clock_tree_path          4       4           0.00000
   min_clock_tree_path          4       4           0.00000
   min_pulse_width              4       0           0.24606
   minimum_period               4       0           0.42473
   rising_edge               1152    1152           0.00000
   setup_rising               291       0           0.19316

The fast corner and the eco give the same pattern. By hand, on the base at
the slow corner, the model was also written with the derate given for cell
and net delays separately, and on every instance and net of the block
(``set_timing_derate ... [get_cells *]``). The ``hit0_ready`` clock-to-output
table and the ``clk_core`` clock tree table came out equal to those written
without any derate in every case. Those probe scripts were not committed.

The writer therefore carries the derate into setup, hold and pulse width
arcs and never into clock-to-output or clock tree arcs, and no form of
``set_timing_derate`` changes that. Scaling the written tables afterwards
would put a second model writer behind the first, so the models were left
as written. The chip derates the block instance's cell delays, as the notes
already asked, and the integration notes now give the margin for a chip
flow that can't. ``make check-timing-model`` already times the models with
that derate against flat timing with the same derate, and needs no change.

The margin step of the check times every lane and scan port flat, under the
check's plain budgets, with and without the derate. For one arc, the
latest clock-to-output of ``hit1_ready`` in the base, it gives 4.264 ns
without and 4.477 ns with the derate at the slow corner, and 1.781 ns and
1.870 ns at the fast corner. The model holds the figures without the
derate, since with the derate added, as the check adds it, the model agrees
with flat timing within 5.9 ps. The largest margins are on the hit outputs:

==================================  ==========  ==========
Arc, base                           Slow (ns)   Fast (ns)
==================================  ==========  ==========
``hit1_ready`` late                 +0.213      +0.089
``hit0_ready`` early                -0.177      -0.072
``evt0_data[1]`` late               +0.151      +0.058
``scan_out[6]`` late                +0.165      +0.068
==================================  ==========  ==========

The full table stands in the integration notes, section 9.

5. Checks
=========

Every check of the views passes on both revisions.

.. code-block:: text

   pin order: doc/pins/anise_evc_base.pins matches build/views/base/anise_evc.lef, 432 pin shapes
   pin order: doc/pins/anise_evc_eco.pins matches build/views/eco/anise_evc.lef, 432 pin shapes
   the pin order check refused the moved pin, as it must
   slow_1p08V_125C: 288 ports, largest slack gap 0.0059 ns, limit 0.010 ns, 0 misses
   typ_1p20V_25C: 288 ports, largest slack gap 0.0018 ns, limit 0.010 ns, 0 misses
   fast_1p32V_m40C: 288 ports, largest slack gap 0.0010 ns, limit 0.010 ns, 0 misses
   slow_1p08V_125C: 288 ports, largest slack gap 2.6061 ns, limit 0.010 ns, 575 misses
   the timing model check refused the fast model at the slow corner, as it must

The three model lines are the base's, and the eco's are the same. The
fast model at the slow corner missed on 575 of 576 items (576 in release
1.0). The clock check passes on both revisions (``clk_core`` skew 0.422 ns
and latest register 2.367 ns at the slow corner, against 0.325 ns and
2.439 ns in release 1.0).

The test pin check fails on both revisions:

.. code-block:: text

   FAIL slow test_mode: 24 max endpoints outside the expected pins, first g_lane[2].u_lane.g_field[1].u_gate.u_cell/GATE
   FAIL slow test_mode: 24 min endpoints outside the expected pins, first g_lane[0].u_lane.g_field[4].u_gate.u_cell/GATE

The 24 endpoints are the enables of the six lane setting clock gates of
each lane, which the RTL of release 1.1 opens while the core reset is
asserted, so the reset bypass mux now reaches them from ``test_mode``. Every
expected endpoint meets the tester budget (at least +17.70 ns setup and
+0.222 ns hold). The check now expects these pins as a group of their own
(``reset_gates``, commit ``21c9eef``), timed against the tester clock like
the reset pins behind the bypass, and passes:

.. code-block:: text

   slow   test_mode reset_gates        24        24     22.348      3.447     3.199     6.170  pass
   fast   test_mode reset_gates        24        24     26.652      1.390     1.338     2.591  pass

6. Not run
==========

When these views were written, no sign-off check had run on the release 1.1
layouts. Runs 22 and 23 later gave their DRC, LVS, power, IR drop and
sign-off slack, which the integration notes now give.
The gap between the flow's extraction and sign-off's was not measured. No
view was read by a chip flow or by any tool but the layout tool. The GDS
was not checked after its copy. The shift mode still has no timing model.
The eco's picture area in ``mk/eco.mk`` named release 1.0's corner and was
moved to the new outline's north-east corner afterwards.
