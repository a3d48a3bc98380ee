===========================================
Testbench, mutants and coverage on the RTL
===========================================

1. Purpose
==========

The self-checking testbench, written from the interface specification and
scored against the reference model, had to pass every run on the whole RTL,
measure the throughput goal, and catch enough mutants for sign-off.

2. What was run
===============

The eleven runs under Verilator (``make bench``) and under the simulator
(``make bench-sim``), and ``signoff run signoff/anise_evc.toml --only
lock,design,bench`` and ``--only mutants,coverage`` on commit ``b72bda4``.

3. Cause and fix
================

The first mutant run caught 25 of 30 drawn mutants, where 26 are needed.
Reads of histograms during traffic and clears spread over all classes and
banks were added to the ``banks`` run, and ring cases with a pixel or a
marker between the row end and the centre pixel were added to ``rows``.
A cluster table that joins by span was then caught by ``rows``, and an
inverted bank read handshake and a wrong spare-register address by
``banks``. The second run passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 549 s

4. Results
==========

The runs and their figures are given below (Verilator, seconds per run).

==========  ========  ===================================
Run         Time (s)  Figure
==========  ========  ===================================
workload    2.7       hits_per_cycle 3.988 (goal 3.96)
single_bin  0.9       single_bin_hits_per_cycle 4.000
config      1.6
rows        1.3
overflow    0.6
seams       0.7
banks       3.0
row_errors  0.6
burst       0.8
reset_core  1.5
reset_evt   1.5
==========  ========  ===================================

5. Surviving mutants
====================

The last whole mutant run left five survivors. Each was traced in the RTL to
what it changes at the ports, then applied by hand to a copy of the RTL
outside the repository and run with the bench. The copies were built
without the RTL's assertions and started from all ones, as the mutant check
builds and starts them, so only the testbench's own checks could fail. The
excerpts below are from the bench of commits ``798fa3c`` and ``d066bad``. The survivors and their outcome are given below.

======  =================================  ==============================================  ==============
Number  Place                              Change at the ports                             Outcome
======  =================================  ==============================================  ==============
101     ``cluster_table.sv:56``, lane 3,   After a merge, a pixel under the merged-away    Caught by
        ``prev_owner`` at offset 131       cluster's pixel at column 511 joins the freed   ``rows``
                                           entry, so one electron leaves as two events
102     ``close_select.sv:105``, lane 2,   A slot served and filled again while a later    Caught by
        order bit of slot 3 behind slot 6  close still waits leaves both records waiting   ``rows``
                                           on each other, and the lane hangs               (``d066bad``)
28      ``hist_xbar.sv:262``, lane 3,      One queue entry takes no merge, which costs a   Caught by
        bank 3, entry 2                    queue entry in the traffic tried, and a lane's  ``single_bin``
                                           credit while a clear holds the bank             (section 7)
16      ``evt_reset.sv:20``                The event logic leaves reset at the first       Caught by
                                           ``clk_evt`` edge instead of the second, so the  ``reset_evt``
                                           first word after an event reset comes up to     (section 7)
                                           two periods earlier
10      ``sync_bit.sv:18``, lane 2 read    None at the specified clocks                    Open
        flush synchronizer
======  =================================  ==============================================  ==============

The RTL change of commit ``42c6b81``, made after this record, moved the
line numbers of ``hist_xbar.sv`` and ``cluster_table.sv`` and with them part
of the draw. In the mutant checks of section 7 survivor 28 is number 25
(``hist_xbar.sv:274``, the same compare of lane 3, bank 3), and survivors
101 and 102 are numbers 102 and 103 of the control draw. Survivors 10 and
16 keep their numbers and places.

5.1 Tests added
---------------

``rows`` now sweeps a merge across every column of each lane's overlapped
band from offset 5 on. The pixel at the far end of the merged-away cluster's
row is sent two words after the merging pixel, so that it reads the owner
arrays after they were renamed. With survivor 101 the sweep fails at column
511 of lane 3.

.. code-block:: text

   BENCH FAIL 79596300 ns: lane 3: event 0x17afd640, expected 0x17afd76c (class 0 row 378 col 506 energy 1900)
   BENCH FAIL 79606300 ns: lane 3: event 0x97bffb84 that the model did not produce

``rows`` also runs a directed case in which entries 0 to 7 are opened in a
set order, entry 6 closes behind entry 7, entries 4 and 5 close behind entry
6, and entry 6 takes a new cluster that closes while entry 5 still waits. A
directed case now gives up after 4,000 cycles and names itself, instead of
running into the watchdog. With the order bits of every slot behind slot 6
left uncleared, lane 2 hangs.

.. code-block:: text

   BENCH FAIL 89958750 ns: slot filled again ahead of a waiting close: lane 2 hung: 7 words unsent, 8 events outstanding, hit_ready 0
   BENCH FAIL 89958750 ns: lane 2: 8 expected events never arrived

The mutant check of section 5.3 still kept survivor 102, because it changes
only the bit of slot 3 behind slot 6 (``ahead[3][6]``), as its mutated
netlist shows, and entry 5 waited in that case. A second case with the same
order, in which entries 2 and 3 close behind entry 6 and entry 3 waits, was
added in ``d066bad``. With exactly that bit left uncleared, lane 2 hangs.

.. code-block:: text

   BENCH FAIL 90851250 ns: slot filled again ahead of a waiting close, entry 3 waits: lane 2 hung: 7 words unsent, 8 events outstanding, hit_ready 0
   BENCH FAIL 90851250 ns: lane 2: 8 expected events never arrived

``single_bin`` now fails below 3.96 hits per cycle, and then sends
three-pixel runs on every lane with every sum in one bin of one bank, for
each of the six banks. That is a third of an update per cycle and lane, more
than a bank retires, so the lanes keep their rate only when the crossbar
queues merge. The latency check is off in these phases, because a lane may
wait for credit there. A queue of lane 3 to bank 3 that never merges (the
comparison stuck at 0 for all four entries) fails.

.. code-block:: text

   single_bin bank 3: 4638 hit words in 1237 cycles
   BENCH FAIL 112121250 ns: single_bin bank 3: 3.749 hits per cycle, below 3.96

The runs changed as follows on the RTL (Verilator, ``make bench``).

==========  ===============  ==============  =============================================
Run         Before (s)       After (s)       Figures after
==========  ===============  ==============  =============================================
single_bin  0.9              2.5             4.000, and 4.000 in the lowest bank
rows        1.3              1.4
All runs    15.2             17.0            every run passes
==========  ===============  ==============  =============================================

5.2 Mutants that stay open
--------------------------

Survivors 28 and 16 were first left open because the specification did not
fix what they change. Survivor 28 needs a queue that fills, and survivor 16
moves only the first event word after an event reset, which the
specification then allowed anywhere after the flush. The interface
specification now gives the capacity of a queue while a clear holds its bank
and the edge of that first word, and section 7 gives the tests that catch
both.

Survivor 10 loses the reset of lane 2's read-side flush synchronizer. Its
reset value acts only at the two ``clk_evt`` edges after the event logic
leaves reset. At those edges the write pointer is still zero, because the
write side stays flushed for two ``clk_core`` edges after the event reset
state falls, and a write comes one edge later still. The mutant could see a
written word one edge early only with ``clk_core`` faster than twice
``clk_evt``, and even then an earlier word breaks no rule.

The read side's flush decides the first word after an event reset only when
``clk_evt`` runs slower than half the frequency of ``clk_core``. A trial
outside the repository, with the testbench's ``clk_evt`` at 25 ns and the
mutant applied to all four lanes by hand, shows this. There the unchanged
RTL gave the first words 193.2 ns after the pin rose at all three phases of
section 7.2, one ``clk_evt`` edge after the edge that the write side alone
gives, and the mutant gave them at that earlier edge. The interface
specification fixes ``clk_evt`` at 10 ns, so no run uses such a clock, and
survivor 10 stays open.

For survivors 10 and 16, ``reset_evt`` and ``reset_core`` were repeated with
seeds 1 and 2 and with all-zero, all-one and random start states, with every
event transfer and ``hit_ready`` edge printed and compared against the
unchanged RTL. Every run passed. Survivor 10 gave identical traces in all
twelve runs. Survivor 16 gave identical traces after a core reset, and after
an event reset its first word came one period earlier (61,776.3 ns against
61,786.3 ns with seed 1), with a different set of words lost to the flush.

5.3 Mutant check
----------------

``signoff run signoff/anise_evc.toml --only bench,coverage,mutants -j 4`` was
run on the working tree at commit ``798fa3c``, before the second close order
case. Survivor 101 was caught. Survivors 10, 16 and 28 stayed, as section
5.2 expects, and 102 stayed for the reason given in section 5.1. The check
has not been run again on ``d066bad``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 789 s
           note: survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset
           note: survivor 16 (all): rtl/evt_reset.sv:20: u_evt_reset.sync_q[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
           note: survivor 28 (all): rtl/hist_xbar.sv:266: 'entry_addr[i] == head_addr' stuck at 0, in the logic of u_hist_xbar.g_lane[3].g_voq[3].match
           note: survivor 102 (control): rtl/close_select.sv:105: g_lane[2].u_lane.u_close_select.slot[6].u_gate.enable stuck at 0 as the condition of 'ahead[i][j] <= 1'b0;', in the logic of g_lane[2].u_lane.u_close_select.ahead

The mutants caught before and after are given below. The survivors carry
the same numbers as in the last whole run.

=============  =====  ======  =====
Draw           Bar    Before  After
=============  =====  ======  =====
All modules    26/30  27/30   27/30
Control logic  14/20  18/20   19/20
=============  =====  ======  =====

6. Open
=======

Survivor 10 has no test that fails on it, for the reasons of section 5.2.
The mutant checks of section 7 show survivor 102, now number 103, caught by
``rows``. The close order cases cover slots 5 and 3 behind
slot 6 of every lane only, and the merge sweep starts at offset 5 of each
band, so the same faults at other slots or in the first five columns have no
directed case.

The latency check at the ports cannot see a lane waiting for crossbar
credit, so it assumes contention while seven earlier words are queued.
Started from all ones with assertions on, every run stopped at 4 ns on
the close-all assertion of ``cluster_table``, which was checked before the
synchronous core reset had acted. The lane's assertions are now qualified
by the reset pin as well, and every run passes from all ones with
assertions on (``make bench-assertions``, ``2026-12-21-assertions.rst``).
Runs from a random start state are not part of any make target.

7. Tests for survivors 16 and 25
================================

7.1 What the specification now fixes
------------------------------------

The interface specification, section 8, now gives the edges around each
reset that the RTL keeps, with one edge more allowed wherever a change comes
within 1 ns of the receiving clock's edge. ``hitN_ready`` rises at the 267th
``clk_core`` edge after ``rst_core_n`` rises. A word presented on an event
port is held until the third ``clk_evt`` edge after the core logic enters
reset. After an event reset, a waiting event is written at the third
``clk_core`` edge after the event reset state ends (the third ``clk_evt``
edge after the pin rises) and can be taken at the fifth ``clk_evt`` edge
after its write. Its section 7.1 now states that each crossbar queue holds
four bins of 255 updates each, and that a lane whose queued updates for a
bank held by a clear fall in four bins keeps its rate through the clear.

One bin cannot catch survivor 25. With the compare of entry 2 stuck, updates
of one bin need at most the requesting head, entry 2 and one more entry to
merge into, so they use three of the four entries and never fill the queue.
Every bank phase of ``single_bin`` gave 4.000 hits per cycle with it, and so
did a trial outside the repository with lane 3 spread over three bins of
bank 3. While a clear holds the bank, four bins fill the queue exactly, and
the bin in entry 2 then finds no place for its next update.

7.2 Tests added
---------------

``reset_evt`` now ends with three event resets, each with one cluster per
lane closed while the event logic is in reset, at the three phases of
``clk_evt`` against ``clk_core``. Each lane's first word must be taken at the
fifth ``clk_evt`` edge after the stated write edge. The RTL takes them 87.3,
87.3 and 97.3 ns after the pin rises. At the first phase the write falls
0.05 ns before a ``clk_evt`` edge, one edge more is allowed there, and
survivor 16 gives the same edge. At the other two it comes one and two
edges early.

.. code-block:: text

   BENCH FAIL 141126300 ns: event reset at phase 1: lane 0 took its first word at 141096.3 ns, expected 141106.3 ns (0 edges late allowed)
   BENCH FAIL 141866300 ns: event reset at phase 2: lane 0 took its first word at 141826.3 ns, expected 141846.3 ns (0 edges late allowed)

``single_bin`` now ends with a clear of each class during traffic, in which
every lane sends three-pixel clusters that cycle through four bins of each
bank of that class. From the clear's header to its reply every lane must
keep the rate, at least 3.96 hits per cycle in all. The RTL takes 1,088 to
1,092 words in 272 or 273 cycles (4.000). Survivor 25 holds lane 3 for want
of credit during the clear of class 1.

.. code-block:: text

   BENCH FAIL 155643750 ns: single_bin clear of class 1: 3.260 hits per cycle, below 3.96

``reset_core`` now ends with a core reset while every event port presents a
word with ``evtN_ready`` low, and checks that each word stays until the third
``clk_evt`` edge after the core logic enters reset and is gone at the next.
The pin falls where that entry lies at least 1 ns from a ``clk_evt`` edge.
Words are offered across the release. The hit driver checks in every run
that ``hitN_ready`` first takes a word at the 268th edge after the pin rises.
These two checks catch no survivor. They were seen to fail on copies of the
RTL changed by hand outside the repository, with a read-side flush
synchronizer of three stages and with a core reset one stage short.

.. code-block:: text

   BENCH FAIL 140896300 ns: evt0_valid still high after the third clk_evt edge after the core logic entered reset
   BENCH FAIL 2118750 ns: hit0_ready first takes a hit at clk_core edge 267 after the reset pin rose, expected 268

7.3 Mutant check
----------------

``signoff run signoff/anise_evc.toml --only bench,coverage,mutants -j 3`` was
run on commit ``7f4cd55`` (build folder ``signoff_mutants_before``) and on
commit ``9230e1b`` with these tests (build folder ``signoff_mutants``). Both
drew the same 30 and 20 mutants, with the same numbers and places.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 747 s
           note: survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset

The mutants caught before and after are given below.

=============  =====  ===========  ===========
Draw           Bar    ``7f4cd55``  ``9230e1b``
=============  =====  ===========  ===========
All modules    26/30  27/30        29/30
Control logic  14/20  20/20        20/20
=============  =====  ===========  ===========

The bench figures of both runs equal those of ``runs/signoff.csv``
(3.988, 51,041 ns, 130,594 ns, 4.000 and 4.000), and no new FIGURE line was
added. The runs that changed are given below, in simulated time and in
seconds of sign-off's bench check (Verilator, from its logs). Every run
passes under ``make bench`` and ``make bench-sim`` on ``9230e1b``.

==========  ===============  ===============  ============  ============
Run         Before (us sim)  After (us sim)   Before (s)    After (s)
==========  ===============  ===============  ============  ============
single_bin  151              185              1.9           2.9
reset_core  140              153              1.4           2.0
reset_evt   140              188              1.6           2.6
All runs    1,434            1,529            17.8          21.1
==========  ===============  ===============  ============  ============

The netlist runs of sign-off's gatesim check were not run on these tests,
because this build holds no netlist.
