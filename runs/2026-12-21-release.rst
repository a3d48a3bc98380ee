=====================================
Release 1.0 from a clean checkout
=====================================

1. Run
======

Release 1.0 is commit ``9e475cb``. It was cloned into an empty folder, with
``build/`` linked to an empty folder outside it, and built and signed off
by one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The command built the base to GDS and the eco on its routed database,
then ran the whole sign-off of the base (run 16) and of the eco (run 17)
with the release bars, and then every own check. The routed DEF of each
revision was byte-identical to that of the build that ran runs 12 and 14
(SHA-256 ``5f3b71ae...`` for the base and ``3b734ebd...`` for the eco).

===========================  ==============
Part                         Time
===========================  ==============
Base to GDS, eco to GDS      6 min
Sign-off of the base         24 min
Sign-off of the eco          28 min
Own checks                   7 min
===========================  ==============

2. Sign-off
===========

Both runs give SIGNOFF PASS, and both compare their main figures with
``runs/signoff.csv`` within 2% (the ``record`` check, 20 of 20 items each).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1461 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave the kit's extra DRC rule decks out above 10,000
cells, as every whole run here did, and sign-off did not check metal
density. The table below gives the main figures of both runs.

=============================================  ==============  ==============
Figure                                         Base, run 16    Eco, run 17
=============================================  ==============  ==============
Lane port budgets                              40%             50%
Setup, worst over modes and corners            +0.269 ns       +0.272 ns
Hold, worst over modes and corners             +0.046 ns       +0.046 ns
``hit0_ready`` output setup, slow              +1.912 ns       +1.162 ns
Clock skew, sign-off                           0.178 ns        0.175 ns
Port register skew, sign-off                   0.039 ns        0.038 ns
Mean clock latency, ``clk_core``, slow         2.419 ns        2.418 ns
IR drop, VDD and VSS                           0.112%, 0.072%  0.112%, 0.072%
Mutants caught                                 29 of 30        29 of 30
Cell area                                      2,271,545 um2   2,272,785 um2
=============================================  ==============  ==============

3. Own checks
=============

Every own check passed, each beside its test on a bad input, which
failed as it must. The list ends as follows:

.. code-block:: text

   own checks passed: equiv-final test-equiv-final equiv-size test-equiv-size check-floorplan
   test-check-floorplan check-clocks test-check-clocks scan-sim test-scan-sim xcheck test-xcheck
   check-power-sources test-check-power-sources whatif bench bench-assertions test-bench-assertions
   eco-scan-sim eco-xcheck eco-check-clocks eco-check-test-pins eco-equiv check-eco
   test-check-eco-clock test-check-eco-count check-eco-budgets test-check-eco-budgets
   check-test-pins test-check-test-pins check-pin-order test-check-pin-order check-timing-model
   test-check-timing-model

The main figures of the own checks are given in the following table.

=================================================  ===========================  ===========================
Own check                                          Base                         Eco
=================================================  ===========================  ===========================
Routed netlist against the frozen RTL              EQUIVALENT, 18 s             EQUIVALENT, 18 s
RTL of ``1e86df7`` against the frozen RTL          EQUIVALENT, 11 s and 12 s
Skew, ``clk_core`` and ``clk_evt``, slow           0.325 ns, 0.026 ns           0.325 ns, 0.028 ns
Skew, ``clk_core`` and ``clk_evt``, fast           0.143 ns, 0.023 ns           0.145 ns, 0.023 ns
Insertion delay, latest sink, slow                 2.439 ns, 1.299 ns           2.439 ns, 1.301 ns
Insertion delay, latest sink, fast                 1.106 ns, 0.606 ns           1.108 ns, 0.606 ns
Scan shift through 8 chains, four-state outputs    pass                         pass
Test pins at the tester clock, slow and fast       pass                         pass
Bench from all ones with assertions                11 of 11 runs pass
Eco cells added or moved                                                        159 of 127,782 (0.124%)
Eco clock cells against the base's                                              no difference
Eco SDC lane ports at 50%                                                       272 of 272
=================================================  ===========================  ===========================

4. Open
=======

The eco's 50% port budgets are held by the own check ``make
check-eco-budgets``, because sign-off binds the locked 40% entries first
(``2026-12-21-eco.rst``, run 15). The item is listed in ``signoff/pending``
as a tool item, which sign-off does not read. DRC ran the kit's main deck
only, and mutant 10 survives (``2026-12-21-bench.rst``).

CI (``.ci/run`` with an empty home folder, on a clean clone of commit
``27d3075``, whose flow and checks are those of the release) passed in
366 s, with the placed netlist proved equal to the RTL.
