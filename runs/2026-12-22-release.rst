=============
Release 1.1
=============

1. Run
======

Release 1.1 is commit ``93edf17``. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release``: the base and the eco
to GDS, the whole sign-off of each with the release bars, and every own
check. It took 56 minutes in all (03:00 to 03:57), at the Makefile's twelve sign-off cores.

.. code-block:: text

   SIGNOFF FAIL anise_evc-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 325 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL anise_evc-eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   own checks passed: equiv-final test-equiv-final check-floorplan ... check-timing-model test-check-timing-model

Both revisions pass every check of the release bars but one: with
``--release`` sign-off counts the mutants that the design's own testbench
catches, and that testbench, locked for this release, catches 25 of 30 where
the bar is 26. The owner row bench catches two more (survivors 8 and 18),
which is why the whole runs 22 and 23 gave SIGNOFF PASS, but sign-off leaves
an extra bench out at a release (``2026-12-22-mutants.rst``). Release 1.1 is
therefore not signed off with the release bars. The record check passed 20
of 20 on both revisions, so the rebuilt layouts have the figures of runs 22
and 23, and every own check passed. The base's run is run 24 and the eco's
run 25.

2. Release 1.0 against release 1.1
==================================

The table compares the two releases. Release 1.0's figures are those of its
release runs 16 and 17 and of its own checks, and release 1.1's those of
runs 24 and 25 and of the own checks of the same build.

===============================================  =====================  =====================
Figure                                           Release 1.0            Release 1.1
===============================================  =====================  =====================
Logic cells, sign-off's count                    92,388                 62,103
Flip-flops                                       19,855                 15,310
Standard-cell area, routed (um2)                 2,271,545              1,633,936
Die area (um2)                                   6,134,813              4,704,572
Die (um)                                         4,918.1 x 1,247.4      4,306.56 x 1,092.42
Utilization, placed and routed                   50.5%, 52.2%           52.4%, 54.4%
Power, workload window, base and eco (mW)        98.34, 98.42           61.78, 61.85
Setup, worst, slow, base and eco (ns)            +0.269, +0.272         +0.288, +0.288
Hold, worst, fast, base and eco (ns)             +0.046, +0.046         +0.055, +0.055
Worst lane output, setup, base at 40% (ns)       +1.912                 +1.994
Worst lane output, setup, eco at 50% (ns)        +1.162                 +1.244
Port registers against the mean, base (ns)       0.039                  0.045
``clk_core`` skew, slow and fast (ns)            0.325, 0.143           0.422, 0.184
``clk_evt`` skew, slow and fast (ns)             0.026, 0.023           0.016, 0.018
``clk_core`` latest sink, slow and fast (ns)     2.439, 1.106           2.367, 1.088
``clk_evt`` latest sink, slow and fast (ns)      1.299, 0.606           1.154, 0.563
Static IR drop, VDD and VSS                      0.112%, 0.072%         0.156%, 0.074%
Repeaters on the test pin and bypass trees       8,138                  5,140
Eco cells added or moved                         159 (0.124%)           124 (0.141%)
Mutants, own bench (with the extra bench)        29 of 30               25 of 30 (27 of 30)
===============================================  =====================  =====================

The repeaters are those of the ``scan_en``, ``test_mode`` and reset bypass
trees as the test pin check traces them (``2026-12-22-test-pins.rst`` for
release 1.0's count). Of the 2,998 fewer, 434 come from the bound from the
tester clock on release 1.0's RTL, and the rest from the smaller block.
The clock skew of ``clk_core`` rose with the shorter, denser core and stays
under the 0.6 ns target.

3. Not checked
==============

The release bars leave out the kit's extra rule decks above 10,000 cells;
run on their own, they finished on neither revision before this release
was landed (``2026-12-22-extra-decks.rst``). Density was not checked.
