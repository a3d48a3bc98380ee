==============================================
Owner row cases in the design's testbench
==============================================

1. Change
=========

At a release, sign-off counts the mutants caught by the design's own
testbench alone. Release 1.1's candidate (``93edf17``, runs 24 and 25)
failed there at 25 of 30 against a bar of 26, because the two cases that
catch survivors 8 and 18 sat in the separate owner row bench
(``2026-12-22-mutants.rst``). The thirteen cases of that bench are now the
testbench's twelfth run, ``+test=owner_row``, and ``+case=NAME`` runs one
of them. The RTL, constraints, flow and layouts did not change.

The cases moved as they were into a module of the testbench file,
``owner_row_cases``, instantiated beside the design. In the ``owner_row``
run it drives the design's resets and hit ports through a selector in the
testbench top, whose own drivers and monitors stay off, and it checks every
event word, reply, counter and back-to-back word against the reference
model as before. The other eleven runs keep their stimulus, seeds and
checks, and the selector is their only change. The extra bench entry of the
sign-off configuration and ``tests/owner_row_tb.sv`` are gone.

The first all-ones run failed, because the cases read the event ports from
time zero, where the block's outputs are arbitrary before reset:

.. code-block:: text

   BENCH FAIL 6.3 ns: start-up: lane 2: event 0xffffffff (class 3, peak (1023,511), energy 2047) that the model did not give

The cases now judge the event ports only from the first release of the
resets, as the other runs do (``1b7864c``).

2. Runs
=======

Every run below used the testbench of ``1b7864c`` in the project's build
folder (``build/``), beside the two extra-deck runs
(``2026-12-22-extra-decks.rst``); the simulator's run of all twelve was
made later, at ``4816820``, on the same testbench. Sign-off does not take ``--only`` together with ``--release``:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

The function checks therefore ran without the release bars. With no extra
bench left in the configuration, the mutant count is that of the design's
testbench alone, which is what the release bars count.

======================================================  ==========================================  =======
Run                                                     Result                                      Time
======================================================  ==========================================  =======
``make bench`` (Verilator), twelve runs                 all pass, 15.1 s of runs together           3.5 min
``make bench-sim BENCH_RUNS=owner_row`` (simulator)     pass, same lines as Verilator               2 s
``make bench-sim`` (simulator), twelve runs              all pass at ``4816820``, same figures       12 s
``make bench-assertions``, zeros and all ones           24 of 24 pass                               10 min
``make owner-row``, each case alone                     13 of 13 pass
``make test-owner-row``                                 fault refused (``ring_back_to_back``)
``make test-size-code-slots``                           survivor 18 refused
``make test-count-bit-ten``                             survivor 8 refused
``make survivor-runs``                                  every run passes on survivors 3, 10 and 19
sign-off ``--only lock,design,bench,coverage,mutants``  see below                                   19 min
sign-off ``--only gatesim``                             24 of 24                                    7 min
======================================================  ==========================================  =======

The output of the ``owner_row`` run equals that of the old owner row bench
(``+case=all``) line for line, apart from the simulator's trailer. The
figures of the workload runs are unchanged (3.988 and 4.000 hits per
cycle). The fault cases print:

.. code-block:: text

   BENCH FAIL 14826.3 ns: ring_back_to_back: lane 0: event 0x40707fff (class 1, peak (7,15), energy 2047), model expected 0x803062a5 (class 2, peak (3,12), energy 677)
   BENCH FAIL 26716.3 ns: size_code_slots: lane 3: event 0x801e832a (class 2, peak (1,464), energy 810), model expected 0x001e832a (class 0, peak (1,464), energy 810)
   BENCH FAIL 31566.3 ns: count_bit_ten: reply 0xe8100020 value 15 is 32, model expected 1056

Sign-off's function checks (``-j 4``) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 775 s
   mutants   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
             control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage  lines 99.578 %, branches 97.436 %

Survivors 8 and 18 are now caught by the ``owner_row`` run. The three
survivors left (3, 10 and 19) are those argued in ``2026-12-22-mutants.rst``.
Sign-off's gate-level check ran every run, ``owner_row`` among them, on the
synthesized and the final netlist of the base, from three random starts and
from all ones (24 of 24). Runs 26 and 27 ran the netlists of both revisions
again, and the release run did once more.

3. Not checked
==============

The simulator first ran only the ``owner_row`` run of the new testbench;
all twelve ran there later, at ``4816820`` (table above). The latency of uncontended clusters is
not checked in the ``owner_row`` run, as it was not in the owner row bench.
