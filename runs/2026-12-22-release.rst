=============
Release 1.1
=============

1. Release run
==============

Release 1.1 is commit ``5b90407``. A clean clone of it, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4``:
the base and the eco to GDS, the whole sign-off of each with the release
bars, and every own check. Sign-off ran at four cores because the kit's
extra rule decks of both revisions ran beside it
(``2026-12-22-extra-decks.rst``). It took 1 hour 49 minutes in all (07:11
to 09:00): the flow 4 minutes, the base's sign-off 40, the eco's 39 and the
own checks 26.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks passed: equiv-final test-equiv-final check-floorplan ... check-timing-model test-check-timing-model

Both revisions give SIGNOFF PASS with the release bars. The design's
testbench, with the owner row cases as its ``owner_row`` run
(``2026-12-22-testbench.rst``), catches 27 of 30 mutants and 20 of 20 in
control logic on each revision. The record check passed 20 of 20 against
``runs/signoff.csv`` as runs 26 and 27 wrote it, so the rebuilt layouts have
the figures of runs 22 to 27. Every own check and its test on a bad input
passed, 40 targets, among them ``owner-row``, ``test-owner-row``,
``test-size-code-slots`` and ``test-count-bit-ten`` on the design's
testbench. The base's run is run 28 and the eco's run 29. The GDS files
differ from those of the frozen build only in the library dates of their
headers.

1.1 The candidate
-----------------

The first candidate, commit ``93edf17``, ran the same command at twelve
cores in 57 minutes (03:00 to 03:57) and failed the release bars on mutants
alone:

.. code-block:: text

   SIGNOFF FAIL anise_evc-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 325 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL anise_evc-eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

With ``--release`` sign-off counts only the mutants that the design's own
testbench catches. The two cases that catch survivors 8 and 18 were then in
a separate owner row bench, which whole runs count and a release does not
(``2026-12-22-mutants.rst``). Its record check passed 20 of 20 and every own
check passed. Its runs are runs 24 and 25.

2. Release 1.0 against release 1.1
==================================

The table compares the two releases. Release 1.0's figures are those of its
release runs 16 and 17 and of its own checks, and release 1.1's those of
runs 28 and 29 and of the own checks of the same build, which equal those
of runs 22 to 27.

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
Mutants caught by the design's testbench         29 of 30               27 of 30
===============================================  =====================  =====================

The repeaters are those of the ``scan_en``, ``test_mode`` and reset bypass
trees as the test pin check traces them (``2026-12-22-test-pins.rst`` for
release 1.0's count). Of the 2,998 fewer, 434 come from the bound from the
tester clock on release 1.0's RTL, and the rest from the smaller block.
The clock skew of ``clk_core`` rose with the shorter, denser core and stays
under the 0.6 ns target.

3. Not checked
==============

The release bars leave out the kit's extra rule decks above 10,000 cells.
Run on their own beside this release run, they had not finished when that
session ended, and a third attempt did not end in 6 hours 7 minutes
(``2026-12-22-extra-decks.rst``). Density was not checked.

4. The eco's port budget check, tried again
===========================================

The pending row ``eco_port_budgets`` (a fault of sign-off's ``sdc`` check,
which binds the locked 40% port entries ahead of the eco's 50% ones) was
tried again with sign-off 1.6d on release 1.1's eco layout, rebuilt from
``4816820`` with the same figures. The eco's SDC read at 40%, which the
eco's budget must refuse, passed again:

.. code-block:: text

   signoff run signoff/anise_evc.toml -D variant=eco -D port_budget_pct=40 --only sdc -j 2 --out DIR
   PASS  sdc          23 of 23 items passed, 712 s

Each corner's timing script of that run sets ``PORT_BUDGET_PCT`` to 40, so
the SDC was read at 40%. The row stays, and ``make check-eco-budgets``
stands in for it as before.

5. Figures of the own checks
============================

The release run's own checks print their figures but were not kept with
it. ``make check-eco check-clocks eco-check-clocks`` ran again, in 21 s,
on a rebuild of the same layouts at ``4816820``, and gave the figures that
the README gives for the eco's clock cells and for both revisions' trees
(the revision is added at the end of each line of the trees):

.. code-block:: text

   clock cells                            4,288     4,288
   clock differences                          0
   added or moved                           124  0.141% of the base, limit 3%
   eco comparison: PASS

   corner clock        sinks  srams    min ns    max ns   mean ns   skew ns  verdict
   slow   clk_core     15103     16     1.945     2.367     2.208     0.422  pass    (both)
   fast   clk_core     15103     16     0.904     1.088     1.016     0.184  pass    (both)
   slow   clk_evt        223      0     1.138     1.154     1.146     0.016  pass    (base)
   fast   clk_evt        223      0     0.545     0.563     0.555     0.018  pass    (base)
   slow   clk_evt        223      0     1.138     1.159     1.149     0.021  pass    (eco)
   fast   clk_evt        223      0     0.545     0.566     0.556     0.022  pass    (eco)

``make views`` on the same rebuild gave the port slacks and clock arrivals
of the integration notes, and ``make check-pin-order`` matched both pin
order files.

