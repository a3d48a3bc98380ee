=============
Release 1.3
=============

1. Release run
==============

Release 1.3 is commit ``5a851db``. A clean clone of it under the project's
folder, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=11 FLOW_THREADS=8``: the base and the
eco to GDS, the whole sign-off of each with the release bars, and every own
check. The flow took 2 minutes 36 seconds (07:27:20 to 07:29:56), the
base's sign-off 59 minutes (to 08:29) and the eco's 61 (to 09:30). The own
checks run one after another beside them; section 3 gives their result.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 3542 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 3462 s
   PASS  gatesim      24 of 24 items passed, 3651 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-eco: 31 passed; not applicable: rebuilt, levels, faults

Both revisions give SIGNOFF PASS with the release bars. The base's run is
run 42 and the eco's run 43. The mutant items read:

.. code-block:: text

   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 3 (all): rtl/cluster_table.sv:61: 'owner.id == victim' stuck at 1, in the logic of g_lane[1].u_lane.u_cluster_table.lag_renamed
   survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset
   survivor 19 (all): rtl/hist_xbar.sv:272: bit 0 of a constant inverted in 'if (head_bank == 3'(b)) begin', ...

The design's testbench catches 27 of 30 mutants and 20 of 20 in control
logic on each revision. Survivor 5 of runs 40 and 41 is caught by the
``owner_row`` case ``reclose_behind_batch``, which the release commit
holds and runs 40 and 41 did not. Survivors 3, 10 and 19 are those of
release 1.2's draw (``2026-12-22-survivor-proofs.rst``). The kit's main
deck found no violation; sign-off did not run the extra rule decks, as
at every release of over 10,000 cells, and did not check density.

The release build gives the same synthesized netlist and the same routed
DEF of each revision, byte for byte, as the build of runs 40 and 41
(``2026-12-24-close-to-queue.rst``), and the same figures: setup +0.391
ns, hold +0.044 ns, worst lane output ``hit0_ready`` +2.862 ns (base at
40%) and +2.113 ns (eco at 50%), 57.45 and 57.52 mW, static drop 0.143%
on ``VDD`` and 0.179% on ``VSS``, 1,584,251 and 1,585,073 um2 of standard
cells, line and branch coverage 99.455% and 96.85%. The eco adds 57 cells
and moves 68. The record check passed 20 of 20 against ``runs/signoff.csv``
as runs 40 and 41 wrote it. The final GDS files differ from that build's,
which was not traced further; the DEFs that they are streamed from are
equal.

2. The picture
==============

The picture below (``2026-12-24-release-base.png``) is the routed base of
the release run, drawn by ``flow/picture.tcl`` and reduced with the
command of ``make picture-routed``. It now also stands in the README.

.. image:: 2026-12-24-release-base.png

3. Own checks
=============

The own checks of the release run are the 48 targets of ``make
own-checks``. Their result in the release run's own log is given in the
last paragraph of this section.

The seven checks that each build the testbench in Verilator on a changed
copy of the RTL were also run side by side on a build of ``fabdd76``,
whose layout and test inputs equal the release commit's (it adds only the
integration notes), to have their result early. Each took 24 to 25
minutes:

.. code-block:: text

   OWNCHECK PASS test-owner-row 1465 s
   OWNCHECK PASS test-stall-check 1479 s
   OWNCHECK PASS test-close-slot-stall 1482 s
   OWNCHECK PASS test-size-code-slots 1463 s
   OWNCHECK PASS test-count-bit-ten 1467 s
   OWNCHECK FAIL test-repair-then-early 1484 s
   OWNCHECK PASS test-reclose-behind-batch 1471 s

``test-repair-then-early`` fails, as it did on runs 40 and 41: the case
``repair_then_early`` passes the copy with the early closes' step inverted
in bit 0 (2 to 3). It stays in as a listed miss; section 5 gives the proof
that was tried.

In the release run the own checks ended at 12:08 (the whole command took 4
hours 41 minutes) with one failure, the listed miss, so ``make signoff``
exited non-zero on it while both sign-off runs passed:

.. code-block:: text

   own checks failed: test-repair-then-early

The other 47 targets passed in the release run.

4. The eco's port budgets, tried again
======================================

The pending row of the eco's port budgets was tried again on this build
with the same sign-off version (1.6d), on the eco's layout with its SDC
read at 40% in place of the eco's 50%:

.. code-block:: text

   signoff run signoff/anise_evc.toml -D variant=eco -D port_budget_pct=40 --only sdc -j 4 --out build/so_retry/eco40
   PASS  sdc          23 of 23 items passed, 328 s
   SIGNOFF PARTIAL anise_evc-eco (not signed off): 1 passed; ...

The tool scripts of the run hold ``PORT_BUDGET_PCT`` 40 at every corner,
and the items ``input_delay/func`` and ``output_delay/func`` read "holds
at 3 corners", so the eco's own 50% entries still bind nothing. The row
stays in ``signoff/pending``, and ``make check-eco-budgets`` stands in.

5. Proof of the early-step survivor, tried
==========================================

The survivor of ``test-repair-then-early`` (tests/cases/survivor_close_step.sed)
was put to the equivalence tool at the block's ports, as the survivors of
release 1.2's draw were:

.. code-block:: text

   make survivor-proofs SURVIVOR_PROOFS=early-step:close_step:anise_evc SURVIVOR_PROOF_BUDGET_S=2400
   UNDECIDED (Verdict: INCONCLUSIVE, exit 2, 1567 s)
   survivor early-step is not proved: its proof is undecided

The tool's diagnosis: in its runs 168 paired registers differed (the close
order bits among them) but no port showed it, and no relation between the
registers was found before its search used up its share of the budget.
The argument stays as written in ``2026-12-24-close-to-queue.rst``, section
6, with this reading of the RTL: early closes and an eviction never come
from the same word, since an early-closing entry counts as free
(``free_mask`` in the cluster table), so the word needs no eviction; an eviction's cycle writes only the evicted entry and
the frame-end pixel's own entry (step 0), whose order the mutant keeps; and
within one word every early close's last pixel lies in the row before the
pixel's and left of every cluster that the row end or frame end closes, so
the same-step order by last-pixel age puts the early closes first, as the
step order does. That is argued, not proved.

6. Open and noticed
===================

* The one gcell edge over capacity at global route among lane 0's clock
  nets stays; the router left no violation.
* The kit's extra rule decks were not run on release 1.3.
* The views and their checks were run for the integration notes on the
  build of runs 40 and 41 (commit ``fabdd76``), whose routed DEFs equal
  the release build's.
