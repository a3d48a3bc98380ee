=====================================
Test pins between shift and capture
=====================================

1. Purpose
==========

Sign-off holds ``scan_en`` and ``test_mode`` by case analysis in both
modes, so two paths were timed nowhere: ``scan_en`` falling from shift to
capture at every scan flip-flop and clock gate, and ``test_mode`` through
the reset bypass of ``core_reset`` and ``evt_reset`` into every
asynchronous reset. The flow does time both pins, but as ``clk_core``
inputs with a 3.0 ns budget. A new own check now times them against the
tester clock on the routed base, and that budget was judged from the
check's figures and the flow's reports.

2. What was run
===============

Every run read the routed base in this clone's build folder: the
post-route database and SPEF built from the flow inputs of commit
``739e455``, which are unchanged at ``7f4cd55``. This is the layout of
sign-off run 12. Its post-route summary (setup +0.210 ns, hold +0.051 ns)
and its clock check (2.439 ns slow, 1.106 ns fast) agree with those of
"Cell count under the bar, sign-off", section 5.
No stage of the base was rebuilt and no sign-off run was made. Each
layout session ran with 2 threads.

The check, its failing case, and the same script on the flow's own
constraints were run as follows, in 32 s, 30 s and 52 s.

.. code-block:: text

   make check-test-pins FLOW_THREADS=2
   make test-check-test-pins FLOW_THREADS=2
   make check-test-pins FLOW_THREADS=2 TEST_PINS_SDC=constraints/func.sdc TEST_PINS_DIR=build/test_pins_flow

The flow's own post-route report (``build/post_route/paths.rpt``) was
read as well. The slack of the functional reset paths was read in a
session of its own on the routed database, with ``constraints/func.sdc``
and ``report_checks -from`` the last stage of each reset synchronizer.

3. Check
========

``constraints/test_pins.sdc`` puts one 50 ns tester clock on both clock
ports, holds both resets released, and gives ``scan_en`` and
``test_mode`` the scan ports' input budget of 40% (20 ns, minimum 0 ns)
from the mean clock arrival at the registers, with the usual 5% derates.
``scripts/check_test_pins.tcl`` runs once a corner with the routed SPEF.
It takes the expected endpoints from the database: the scan enable of
every scan flip-flop and clock gate, and the reset pin of every flip-flop
whose reset is neither tied off (5,209) nor taken straight from a reset
pin (the two flops of the ``rst_evt_n`` synchronizer). Each endpoint
must have a setup and a hold path from its pin. The check fails on an
unreached endpoint, an endpoint outside these pins, a negative slack, or
a report line that is missing.

Both corners pass. The table gives the worst slacks per group and the
latency of the pin's tree (input to endpoint, fastest and slowest).

======  =============  ===========  =========  =========  =========  ==================
Corner  Group          Endpoints    Setup      Hold       Latency    Worst hold
                       reached      (ns)       (ns)       (ns)       endpoint
======  =============  ===========  =========  =========  =========  ==================
slow    scan flops     19,855       +26.111    +0.557     0.47-2.95  reset synchronizer
slow    clock gates    302          +26.235    +1.281     0.86-2.55  crossbar slot gate
slow    reset pins     14,644       +25.833    +0.913     0.98-3.45  close slot
fast    scan flops     19,855       +28.112    +0.233     0.23-1.32  lane 0 config tap
fast    clock gates    302          +28.129    +0.541     0.42-1.20  crossbar slot gate
fast    reset pins     14,644       +28.026    +0.369     0.44-1.50  cluster table
======  =============  ===========  =========  =========  =========  ==================

Hold is the only margin of note. Into ``clk_core`` it is the margin of the
flow's own hold repair, because the minimum input delay of 0 ns from the
mean arrival is the same in both constraint sets. Into ``clk_evt`` the
flow checks no hold (section 6), and these endpoints pass here with at
least the margins above.

4. Failing case
===============

``tests/cases/slow_scan_branch.tcl`` copies the routed base and puts 64
``sg13g2_dlygate4sd3_1`` in front of the eight scan enables of one leaf
of the ``scan_en`` tree (``net11311``, the leaf with most pins, the first
by name). The copy is timed with the routed SPEF, so the new nets carry no
wires. The check refuses it at the slow corner, while the fast corner
still passes with +11.974 ns:

.. code-block:: text

   slow   scan_en   scan_flops      19855     19855    -12.444      0.557     0.471    41.478  FAIL setup
   FAIL slow scan_en scan_flops setup slack -12.444 ns at g_lane[0].u_lane.u_cluster_table.entry[1].entry_q[17]$_DFF_PP0_/SCE
   check_test_pins refused the slow scan_en branch, as it must

5. Trees
========

The trees were traced in the database from each pin through buffers and
inverters. ``test_mode`` reaches only the select pins of the two reset
muxes, and each mux drives a reset tree, which is shared with the
functional reset. The least count is the number of repeaters that a
fanout of 8 needs for the loads. The name prefixes are those that the
repair steps give: ``rebuffer`` for setup repair, ``fanout`` and
``load_slew`` for the fanout and slew repair.

===================  ======  =========  =========  ======  =====  =========  =========================================
Tree                 Loads   Repeaters  Inverters  Levels  Least  Area       Names
                                                                  (um2)
===================  ======  =========  =========  ======  =====  =========  =========================================
``scan_en``          20,157  4,599      1,925      26      2,880  38,507     rebuffer 4,247, fanout 351, input 1
``test_mode``        2       3          0          2       0      93         rebuffer 2, load_slew 1
``rst_core_n`` mux   14,423  3,440      0          20      2,062  35,931     rebuffer 3,151, fanout 213, load_slew 76
``rst_evt_n`` mux    221     96         0          8       32     1,849      rebuffer 85, load_slew 11
===================  ======  =========  =========  ======  =====  =========  =========================================

Setup repair last rebuilt nearly every repeater of the ``scan_en`` and
core reset trees, but it may have replaced cells that the fanout repair
had already placed, so the name alone does not count what the budget
added. That is bounded by the repeaters above the least count: 1,719 on
``scan_en``, 1,378 on the core reset tree, 64 on the event reset tree and
3 on ``test_mode``, 3,164 in all. At placement the ``scan_en`` tree held
4,392 repeaters in 28 levels ("Scan chains stitched after global
placement", section 5).

6. The flow's budget
====================

In the flow the two pins are ``clk_core`` inputs with 40% of 7.5 ns
outside the block. Against ``clk_evt`` their paths fall under the
crossing bound of 7.5 ns, whose hold is cut, so the flow repairs no hold
on ``scan_en`` or ``test_mode`` into the 223 ``clk_evt`` scan flops and
221 event reset pins. The functional run of the check therefore counts
those endpoints as unreached. The setup figures are given below, one
corner a session, next to the tester's.

======  ================================  ============  ============  ==========
Corner  Path                              Flow          Tester        Functional
                                          budget (ns)   budget (ns)   path (ns)
======  ================================  ============  ============  ==========
slow    ``scan_en`` to scan flops         +0.405        +26.111
slow    ``scan_en`` to clock gates        +0.823        +26.235
slow    ``test_mode`` to reset pins       +0.197        +25.833
slow    core reset synchronizer to pins                               +2.137
slow    event reset synchronizer to pins                              +6.225
fast    ``scan_en`` to scan flops         +2.643        +28.112
fast    ``scan_en`` to clock gates        +2.724        +28.129
fast    ``test_mode`` to reset pins       +2.550        +28.026
fast    core reset synchronizer to pins                               +5.110
fast    event reset synchronizer to pins                              +8.193
======  ================================  ============  ============  ==========

The flow's own report, timed with both corners loaded, gives +0.210 ns
for ``test_mode`` into the event reset tree and +0.418 ns for
``scan_en``, the first two groups of its worst setup paths:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: g_lane[2].u_lane.u_event_queue.evt_data_q[24]$_DFFE_PP0P_
             (recovery check against rising-edge clock clk_evt)
                                        0.210   slack (MET)

The 13 ps between these figures and the check's come from the register
that stands for the mean arrival, which the sign-off helper picks
differently with two corners loaded.

So the budget, not the functional reset, shapes the reset trees: their
functional paths have 2.1 ns and 6.2 ns to spare, the ``test_mode``
paths 0.2 ns. The same ``test_mode`` paths missed in the flow three
times before: after the first clock tree (-1.003 ns, "Clock trees,
global and detailed routes", section 5), at rows of 30 um (-0.483 ns,
"Scan chains stitched after global placement", section 4) and in the
first build of the size change (-0.324 ns, "Cell count under the bar,
sign-off", section 7).

7. Decision
===========

The 3.0 ns budget is kept, and its reason now stands beside
``TEST_PINS_FREE`` in ``flow/settings.mk``. The flow has no tester clock,
and the two pins must carry some budget, or their 35,000 endpoints are
unconstrained and the flow stops. Against ``clk_core`` the budget bounds
setup about 25 ns tighter than the tester does, so every tree that meets
it meets the tester as well. Hold has the same minimum input delay in
both, though the flow checks it into ``clk_core`` only. At run 12 the
budget is met with +0.210 ns and costs at most 3,164 repeaters (0.35% of the 901,645
instances, fillers included) with no limit near. Replacing it changes
``constraints/func.sdc``, which every stage reads, so the signed-off base
and the routed database that the ECO revision starts from would be built
and signed off again for that gain.

Because the budget has bound the flow three times, the change below
should go in with the next rebuild of the base for any other reason. In
``constraints/func.sdc`` the two pins would get a budget of 0% and, while
the flow leaves them free, a bound of the tester period less its 40%.
The bound stands inside the ``test_pins_free`` branch, so that no
sign-off mode sees an exception that matches nothing.

.. code-block:: tcl

   port_budget input clk_core $core_period 0 [get_ports {scan_en test_mode}]
   if {$test_pins_free} {
     # The test pins change only under the 50 ns tester clock, of which
     # 40% lies outside the block
     set_max_delay 30.0 -from [get_ports {scan_en test_mode}]
   }

The expected effect is that setup repair leaves both trees alone, with
about 26 ns to spare, and the fanout and slew repair builds them, with at
least the least counts of section 5. Up to 3,164 repeaters would go,
the worst setup path of the flow would become a functional one, and hold
would be repaired as now. The bound from a port also replaces the
crossing bound into ``clk_evt``. This was not tried.

8. Not checked
==============

* Both corners read the flow's one SPEF, as the clock check does, and not
  the corner extractions of sign-off. The hold margin at the fast corner
  (+0.233 ns) rests on it.
* Capture on the functional clock (at-speed test) is not timed. The
  specification has none. ``test_mode`` is timed like ``scan_en`` at the
  tester clock, although the tester holds it through a whole test.
* The failing case exercises a setup miss only. The unreached branch was
  seen to fire on the flow's constraints (the 223 and 221 endpoints of
  section 6), and the missing-line branch in a scratch run with a line
  name that the report lacks. Neither has a committed test.
* The expected reset endpoints follow from the database's own wiring. A
  reset that logic drives outside the bypass would show as unreached, but
  a flip-flop without a reset pin is not looked at.
* The functional reset slacks of section 6 come from an interactive
  session, not from a committed script.
