===========================================
Proofs of the mutant survivors 3, 10 and 19
===========================================

1. Purpose
==========

Survivors 3, 10 and 19 of the mutant check on the current RTL (commit
``4e1ce3b``) were argued to show at no port (``2026-12-22-mutants.rst``,
section 5), with no formal proof. Each was now put to the equivalence
checker: the mutated RTL, synthesized with the flow's script, against the
unchanged RTL. ``make survivor-proofs`` runs these proofs and
``tools/README.rst`` gives the job. Survivor 30 is left to its directed
test.

2. What was run
===============

Each mutation is applied by a script in ``tests/cases`` to a copy of the
RTL. Survivors 3 and 10 change only the lane that the mutant check drew
(``survivor_lag_lane_one.sed``, ``survivor_flush_lane_two.sed``), and
survivor 19 is lane 0 only already (``survivor_pick_head.sed``). The
unit proofs use the older scripts, which change every table or queue,
because a unit does not know its lane. Every proof held ``scan_en`` and
``test_mode`` (a unit's test enable) at 0, named both clocks, started
both designs from their resets, and had a budget of 600 to 900 s (840 s for the block proof of survivor 3 with its reset). Runs
went two at a time with two threads each, except the first block proof
of survivor 3, which had four threads, no reset and 900 s.

The results are given below. A pass also needs the second proof, the
netlist against the mutated RTL, which guards the synthesis.

======  ================  ====================  ================  ================
Number  Ports             First proof           Netlist against   Outcome
                                                mutated RTL
======  ================  ====================  ================  ================
3       block, no reset   undecided, 760 s      not run           argued, listed
3       cluster_table     undecided, 456 s      not run           argued, listed
3       block             undecided, 771 s      not run           argued, listed
10      event_queue       not equivalent, 2 s   not run           see section 3
10      block             undecided, 600 s      not run           argued, listed
19      hist_xbar         proved, 2 s           proved, 3 s       shows at no port
19      block             proved, 21 s          proved, 22 s      shows at no port
======  ================  ====================  ================  ================

3. Findings
===========

Survivor 19 is proved at the block's ports and at the crossbar's. Since
the crossbar with the mutation equals the unchanged one at its own ports
from reset, the block cannot tell them apart either, and both results
agree with the argument.

Survivor 3 stays undecided at the block and at the table. The checker
found that the lag register's next value differs, as the argument says
it does, but no relation between the registers that shows the difference
never reaches a port. The same compare stuck at 0 in every table, which
must show at the ports, was also undecided at the table after 482 s, so
the proof can neither clear nor convict a mutation of this register.

Survivor 10 is not equivalent at the event queue's own ports, but the
counterexample holds the queue's ``core_in_reset`` input low while
``rst_core_n`` is low, which the block never does, because that input
comes from the core reset state. It is therefore no test case for the
block. The block proof ran out of time. The argument also rests on the
ratio of the two clock periods, which the proof does not know, so an
undecided or failing block proof would not settle it either.

The target refused a mutation that shows: lane 0's head pick inverted
for a head of a real bank gave not equivalent at the crossbar's ports in
9 s, with ``bk_valid[4]`` differing (``make test-survivor-proofs``).

4. Open
=======

* Survivors 3 and 10 stay argued and listed. ``make survivor-proofs``
  fails on them, and passes with ``PROOF_UNDECIDED_OK=1``.
* The block proof of survivor 3 with the reset named had two threads. A
  longer budget or hints for the lag register were not tried.
* The two mutations that show were not run to their end at the block:
  the stuck-at-0 compare was not run there, and the inverted head pick
  was stopped after about 190 s without a verdict to free the threads.
