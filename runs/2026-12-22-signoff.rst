=======================================
Sign-off of release 1.1, both revisions
=======================================

1. Purpose
==========

This record covers the whole sign-off runs of the frozen release 1.1 base
and of the eco made from it: runs 20 and 21 on the first build, and runs 22
and 23, which passed and renewed ``runs/signoff.csv`` with ``--record``.
The RTL is frozen at ``00c0c48`` and the outline at ``2bc3e2b``. Every run
read the same layouts, which the flow rebuilds byte for byte.

2. Runs 20 and 21
=================

Both first runs passed every check but two (run 20 in
``2026-12-22-recovery.rst``; run 21 is the eco's, 17 minutes at eight cores):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 833 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL anise_evc-eco (not signed off): 29 passed; failed: mutants, record

The eco's frozen parts held (``PASS frozen 4 of 4``: ports by their own
rule, logic, clock tree and outline). The record check held the figures to
release 1.0's rows, which the release 1.1 layouts leave far behind (die
4.70 against 6.13 mm2, power 61.8 against 98.3 mW), so the next runs
renewed them.

The five surviving mutants are covered in ``2026-12-22-mutants.rst``. Two
new cases of the owner row bench, an extra bench of the same top, catch
survivors 8 and 18, and the other three are argued to show at no port. With
them the check passed at 27 of 30. Sign-off counts an extra bench except at
a release, where the design's own bench binds, and that bench, then locked,
caught 25 of 30. The cases later moved into the design's testbench, which
alone catches 27 of 30 (section 5 and ``2026-12-22-testbench.rst``).

3. Runs 22 and 23
=================

Runs 22 (base) and 23 (eco) repeated the whole sign-off with the owner row
bench of ``3edd5e7`` and ``--record``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 526 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS anise_evc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 1591 s
   SIGNOFF PASS anise_evc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Run 23 is the eco's second try. The first, with eight cores, was killed by
the kernel for memory after its ``ir`` check, while the extra rule decks of
both revisions ran beside it; the second ran at four cores, 27 minutes.
Run 22's rows of ``signoff.csv`` were lost from the working copy before they
were committed, and were put back from run 22's report in the form that
``--record`` writes (the same nine figures, to six digits).

The main figures of both revisions are given below, from runs 22 and 23.

=========================================  ====================  ====================
Figure                                     Base (run 22)         Eco (run 23)
=========================================  ====================  ====================
Setup, worst, slow (ns)                    +0.288                +0.288
Hold, worst, fast (ns)                     +0.055                +0.055
Worst lane output, setup, slow (ns)        +1.994 (hit1_ready)   +1.244 (hit1_ready)
Port registers against the mean (ns)       0.045                 0.044
Clock skew, sign-off (ns)                  0.285                 0.285
Static IR drop, VDD and VSS                0.156%, 0.074%        0.156%, 0.074%
Power in the workload window (mW)          61.78                 61.85
Logic cells                                62,103                62,103
Placed cells                               87,815                87,871
Utilization, routed                        54.4%                 54.4%
DRC (main deck), LVS, antennas, routing    clean                 clean
Mutants, with the owner row bench          27 of 30              27 of 30
Mutants, the design's own bench            25 of 30              25 of 30
Lines, branches                            99.6%, 97.4%          99.6%, 97.4%
=========================================  ====================  ====================

4. Own checks
=============

``make own-checks`` on the same build (``2bc3e2b`` with the checks of
``3edd5e7``) passed every check and every test on a bad input, in 21 minutes
at four threads beside the sign-off runs. The own clock check gives, at slow
and fast, a ``clk_core`` skew of 0.422 and 0.184 ns with the latest sink at
2.367 and 1.088 ns, and a ``clk_evt`` skew of 0.016 and 0.018 ns with the
latest sink at 1.154 and 0.563 ns. The test pin check gives setup +17.710 ns
and hold +0.222 ns on ``scan_en`` and meets the tester clock on every group.

5. Runs 26 and 27
=================

Runs 26 (base) and 27 (eco) repeated the whole sign-off on the same build,
with the testbench that holds the owner row cases as its ``owner_row`` run
(``ef142b3``, ``2026-12-22-testbench.rst``) and ``--record``, each at four
cores beside the two extra-deck runs:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2495 s
   SIGNOFF PASS anise_evc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 2414 s
   SIGNOFF PASS anise_evc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Run 26 took 42 minutes (05:35 to 06:17) and run 27 40 minutes (06:21 to
07:01). The mutant check now counts the design's testbench alone, which
catches 27 of 30 and 20 of 20 in control logic on both revisions, and the
gate-level check ran all twelve runs on both netlists of each revision. The
figures equal those of runs 22 and 23. The ``runs/signoff.csv`` that
``--record`` wrote is the same file, byte for byte, as the one committed
after runs 22 and 23, so its rows are sign-off's own output again.

6. Not checked
==============

The kit's extra rule decks are left out of these runs. Run on their own,
they did not finish (``2026-12-22-extra-decks.rst``). Density was not
checked.
