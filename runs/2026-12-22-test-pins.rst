=====================================
Test pins bound by the tester clock
=====================================

1. Change
=========

Until release 1.0 the flow timed ``scan_en`` and ``test_mode`` as
``clk_core`` inputs with 40% of 7.5 ns outside the block, which left them
about 4 ns for trees of 20,157 and 14,644 endpoints
("Test pins between shift and capture", section 6). Both pins change only
under the 50 ns tester clock. Commit ``66da041`` gives them an input delay
of 0% in ``constraints/func.sdc`` and, while the flow leaves them free
(``TEST_PINS_FREE``), a bound from the port instead of the core budget:

.. code-block:: tcl

   set_max_delay $test_pins_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]

The bound is derived from the tester's timing in the table below. The
tester keeps 40% of its period outside the block, as the scan ports do.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Tester period                                               50.0
Outside the block, 40%                                      -20.0
Setup or recovery and uncertainty at the capture edge       -1.0
Insertion delay limit, for the clock latency that the       -3.0
bound does not count at the capture register
Bound                                                       26.0
==========================================================  ========

On the routed layout of release 1.0 the timer counts the mean clock
arrival of the reference register (2.381 ns at the slow corner) into the
arrival, and subtracts setup or recovery from the bound, but no
uncertainty and no capture clock latency. The bound is therefore at least
3.7 ns tighter than the tester's own budget, and tighter still by the
capture register's clock latency. On that layout it left
+20.283 ns on ``scan_en`` and +19.887 ns on ``test_mode`` at the slow
corner, so that setup repair has no reason to touch either tree. Hold
keeps the minimum input delay of 0 ns from the mean arrival, as before,
and the bound from the port also replaces the crossing bound into
``clk_evt`` on these paths. Sign-off reads the SDC with
``TEST_PINS_FREE`` at 0, so it sees neither the bound nor a change.

2. What was run
===============

The base was built from commit ``66da041`` into an empty build folder with
``make gds FLOW_THREADS=4`` (5 min 8 s, synthesis to GDS). The test pin
check and sign-off's fast checks were then run on that layout:

.. code-block:: text

   make check-test-pins FLOW_THREADS=4
   signoff run signoff/anise_evc.toml -D variant=base --only slack,electrical --out DIR -j 4

The release 1.0 figures come from the release build of ``9e475cb``, whose
routed DEF is that of run 12 (run 16), and from its own test pin reports.
Nothing else of that build was rerun.

3. Results
==========

The check passes at both corners, with every expected endpoint reached.
The table compares the worst slacks with those of release 1.0.

======  ===========  ===========  ===========  ==========  ==========
Corner  Group        Setup 1.0    Setup now    Hold 1.0    Hold now
                     (ns)         (ns)         (ns)        (ns)
======  ===========  ===========  ===========  ==========  ==========
slow    scan flops   +26.111      +14.573      +0.557      +0.569
slow    clock gates  +26.235      +16.090      +1.281      +2.071
slow    reset pins   +25.833      +22.228      +0.913      +2.402
fast    scan flops   +28.112      +23.430      +0.233      +0.189
fast    clock gates  +28.129      +24.133      +0.541      +0.791
fast    reset pins   +28.026      +26.594      +0.369      +0.947
======  ===========  ===========  ===========  ==========  ==========

The trees were traced by the same check. Repeaters are buffers, inverters
and delay cells, and the least count is what a fanout of 8 needs for the
loads.

=====================  ======  =========  =========  =======  ========
Tree                   Least   Repeaters  Repeaters  Levels   Levels
                               1.0        now        1.0      now
=====================  ======  =========  =========  =======  ========
``scan_en``            2,880   4,599      4,385      26       33
``test_mode``          0       3          16         2        12
``rst_core_n`` bypass  2,062   3,440      3,245      20       35
``rst_evt_n`` bypass   32      96         58         8        20
All four                       8,138      7,704
=====================  ======  =========  =========  =======  ========

The bound removed 434 repeaters from these trees, not the 3,164 above the
least count that the earlier record gave as the most it could cost. The
least count leaves out the wire: the trees span the 4.9 mm core, and the
fanout and slew repair alone now builds 1,505 repeaters above the least
count on ``scan_en``. The name prefix does not tell setup repair apart
either, because the ``scan_en`` tree still holds 3,219 cells named
``rebuffer`` although its worst path has 14 ns to spare. At placement,
setup repair now starts from 171 violating endpoints, against 4,535 in
release 1.0. The deeper trees are slower: at the slow corner the latest
scan enable now arrives 13.9 ns after the pin (2.95 ns in release 1.0)
and the latest reset pin 7.0 ns after ``test_mode`` (3.45 ns).

The block as a whole is given below. Synthesis reads the same SDC, and
with the new bound it gave 2,096 more logic cells from the same RTL. In
the synthesized netlist the two pins reach only the test enables of the
clock gates and the two reset multiplexers, so this is the spread of a
timing-driven synthesis under a changed constraint rather than logic that
the bound needs.

=============================================  ============  ============
Figure                                         Release 1.0   ``66da041``
=============================================  ============  ============
Logic cells after synthesis                    92,388        94,484
Instances after placement                      116,548       114,501
Instances after routing, fillers left out      127,782       127,788
Repeaters after routing                        37,139        37,610
Standard-cell area after routing (um2)         2,271,545     2,252,284
Flow setup slack after post-route repair (ns)  +0.210        +0.544
=============================================  ============  ============

Sign-off's ``slack`` and ``electrical`` checks both pass on the new
layout (36 and 19 items), at every mode and corner. The worst figures
against release 1.0 (run 16) are given below.

=====================================  ===========  ===========
Item                                   Run 16 (ns)  Now (ns)
=====================================  ===========  ===========
Setup, functional, slow                +0.269       +0.420
Hold, worst corner (fast)              +0.046       +0.065
Recovery, functional, slow             +1.991       +0.869
Removal, functional, slow              +2.327       +1.490
Output setup, ``hit0_ready``, slow     +1.912       +2.691
Setup, shift, slow                     +5.062       +4.273
=====================================  ===========  ===========

Recovery is the one margin that shrank: the core reset tree is now built
for slew and fanout, and its functional path from the reset synchronizer
reaches the reset pins 1.1 ns later. The flow times that path against
``clk_core`` in every stage. No electrical item is near its limit.

4. Not checked
==============

* The whole sign-off, the eco revision on this base, the clock check and
  the equivalence of the routed netlist were not run on this layout.
* Hold at the fast corner on the scan enables fell from +0.233 ns to
  +0.189 ns. It rests on the flow's one SPEF, as in the earlier record.
* The 2,096 logic cells that synthesis added were not traced to a path.
  Whether another constraint change gives them back was not tried.
