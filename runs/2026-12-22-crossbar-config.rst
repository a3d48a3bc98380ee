=============================================
Crossbar and configuration unit, cut to size
=============================================

1. Purpose
==========

Release 1.0 has 92,388 logic cells, and ``hist_xbar`` and ``config_unit``
held about 13,200 and 3,800 of them against plans of 2,200 and 1,200. This
record covers the RTL changes of release 1.1 that remove from these two
units what serves no function, with the same behaviour at every port.

2. What was run
===============

Each unit was synthesized alone with the flow's synthesis script and
register policy, the 7.5 ns core clock on its ``clk`` port and no port
budgets (``make synth-unit UNIT=NAME FLOW_THREADS=4``), before and after
each change. The release RTL (commit ``9e475cb``, unchanged up to
``65bfa5c``) is the starting point. The whole block was synthesized by the
flow's own ``make synth FLOW_THREADS=4`` into separate build folders, on
``65bfa5c`` and on ``a0db439``. Both netlists were then buffered by the
layout tool's ``repair_design``, without a floorplan or wires, and timed at
the slow corner with the functional constraints.

On every change ``make bench`` and ``make lockstep`` were run. On the final
RTL (``36891f2``) also ``make test-lockstep``, the four-state run of
``make xcheck`` on the RTL alone, and ``signoff run signoff/anise_evc.toml
--only design,bench`` and ``--only mutants,coverage`` (``-j 4``) were run.
No layout was built.

``make lockstep`` is new. It takes each unit's file of the release from git,
renames its module and runs it beside the current unit in Verilator, with
random traffic, for three seeds of 400,000 cycles over four resets. The
crossbar gets credited updates from all four lanes, phases that send every
update of a lane into one bin (so that entries merge up to 255) and bank
stalls of up to 1,500 cycles. The configuration unit gets packets of every
opcode, lane and address, bank reads and clears with their handshakes,
and phases of event pulses long enough to saturate the counters. Every
output is compared in every cycle, except words whose valid bit is low.
``make test-lockstep`` must see it refuse a crossbar whose entries stop
merging at 254:

.. code-block:: text

   LOCKSTEP FAIL cycle 35651: bank 4 address 0 increment 160, release 0 and 159
   the lockstep run refused the merge limit of 254, as it must

3. Crossbar
===========

Every queue entry had its own 8-bit incrementer, 96 in all. A lane writes
at most one entry a cycle, either a push of its head or a merge of the head
into an entry with the same bank address. The entries of a lane now load
one shared value, 1 on a push and the merge target's increment plus one on
a merge, so each lane has one incrementer.

Each of the 24 queues compared the head of its lane's input buffer with its
four entries, although only the queue of the head's bank can take it. The
lane now picks that queue's four entries by the head's bank and compares
them once.

The input buffer's fill count had 4 bits for the values 0 to 6, and the
head read had a guard for read pointer values 6 and 7, which the pointer
never takes. The accept arbiter turned each lane's pointer by a modulo-6
rotation that also wrapped those unused values. It now takes the lowest
granting bank at or above the pointer, or else the lowest granting bank,
which gives the same choice for every pointer value from 0 to 5. The
receive register loaded its update only with its valid bit, but the update
is read only with that bit, so the hold multiplexers are gone.

The output and spare registers of each bank loaded through hold
multiplexers and had a reset that nothing reads, because their contents
count only with ``bk_valid`` and ``spare_valid``, which keep theirs. They
now load under two clock gates per bank, as the queue entries and buffer
slots already did (12 gates for 192 multiplexers).

4. Configuration unit
=====================

``config_unit`` kept four copies of the model write address and word, one
per lane, all loaded with the same value. The packet registers hold the
address and both payload words from the last payload word until the next
header, and the next header is taken only after the write, so every lane
now reads the packet registers. The six copies of the histogram read
address are replaced in the same way by the bin register, which holds from
the read request until the read data is back.

Further registers repeated others. The reply header's status and length
were copies of values that the packet registers give until the next header.
The sweep flag was always the complement of ``run``. The mask of the banks
being cleared is not needed, because only the banks of the running clear
can be busy, every clear being waited for before the next packet. The two
class bits of the reply word are the constant 3.

5. Results
==========

The cells of each unit alone after each change are given below. The last
column is the time that synthesis reports a build for speed would leave
spare on the unit's latest path (a guess without loads), which shows how
the logic depth moved.

==========================================  =======  ===========  =====  ===========  ==========
Step                                        Commit   Logic cells  Flops  Clock gates  Spare (ns)
==========================================  =======  ===========  =====  ===========  ==========
``hist_xbar``, release RTL                  65bfa5c  9,954        2,312  120          4.16
One incrementer a lane                      3e75d78  9,016        2,312  120          3.40
Fill count and head read                    2a0cff9  8,743        2,308  120          3.60
One compare a lane                          08400e7  8,337        2,308  120          3.07
Accept by the lowest bank                   311f049  8,041        2,308  120          3.14
Receive register without hold               4066186  7,992        2,308  120          3.14
Output and spare registers gated            a0db439  7,655        2,308  132          3.14
``config_unit``, release RTL                65bfa5c  3,396        875    0            5.11
Model write from the packet registers       bce795d  2,608        651    0
Read address from the bin register          ecaf3de  2,467        603    0
Repeated registers                          5df950a  2,389        580    0
Constant reply class                        4c0f728  2,382        578    0            5.30
==========================================  =======  ===========  =====  ===========  ==========

``hist_link`` (48 logic cells) and ``reply_merge`` (75) are unchanged.
Synthesis varies by some 50 cells with the structure it starts from. The
small steps above remove registers or multiplexers outright, and trials
that came out larger were dropped (section 7).

The whole block, from the flow's synthesis, is compared below.

===============================  =============  =============
Figure                           ``65bfa5c``    ``a0db439``
===============================  =============  =============
Logic cells                      92,388         89,507
Flip-flops                       19,855         19,554
Clock gates                      302            314
Standard-cell area               1,710,939 um2  1,673,782 um2
Estimated slack of the clock     +0.004 ns      +0.002 ns
===============================  =============  =============

Both latest paths lie in ``cluster_table``. Timed without wires after
buffering, the worst register input of ``hist_xbar`` has +2.733 ns before
and +2.394 ns after, its worst clock gate enable +3.381 ns and +3.137 ns,
and ``config_unit`` +4.129 ns and +3.920 ns. The block's worst path
(histogram SRAM read data, +1.32 ns in this view) is unchanged.

6. Behaviour
============

Every change passed ``make bench`` and ``make lockstep``. The final RTL
gives the same figures as the release:

.. code-block:: text

   workload     pass     1.9 s  FIGURE hits_per_cycle 3.988 FIGURE workload_start_ns 51041 FIGURE workload_end_ns 130594
   single_bin   pass     2.0 s  FIGURE single_bin_hits_per_cycle 4.000 FIGURE single_bin_lowest_bank_hits_per_cycle 4.000
   hist_xbar    seed 1   pass  compared 400000 cycles, 89 full increments taken by a bank
   config_unit  seed 1   pass  compared 400000 cycles, 39181 reply words, 69 all-ones halves

The other nine bench runs, the other seeds, the four-state run on the RTL
(``XCHECK PASS``) and sign-off's design and bench checks passed as well.
Sign-off's coverage and mutant checks passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 382 s
           note: survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset
           note: survivor 20 (all): rtl/hist_xbar.sv:270: bit 0 of a constant inverted in 'if (head_bank == 3'(b)) begin', in the logic of u_hist_xbar.g_lane[0].pick_head (Yosys's $mux, pin A, bit 0 of 2)

Lines are covered at 99.6% and branches at 97.6% (release 99.4% and
97.2%). 28 of 30 mutants of the whole draw were caught (release 29 of 30)
and 20 of 20 of the control draw. Survivor 10 is the release's. Survivor 20
changes the queue head index that the lane picks when the head's bank is 6
or 7 (class 3). No queue is offered such a head, so no output depends on
the picked index, but the proof did not decide it in its time.

7. Considered and not cut
=========================

The following were looked at and left as they are.

* The input buffer has six slots for six credits. Section 2.5 of the
  specification gives a round trip of six edges, so six credits let a lane
  send one update a cycle, as it does in a burst of closes, and the buffer
  must hold all six when its queue is full.
* The queues have four entries of 8-bit increments, as the interface
  specification (section 7.1) states.
* The receive and credit registers are the link's registers at each end.
  The spare register keeps ``bk_ready`` out of the arbiter.
* The queue entries and buffer slots keep one clock gate each, because a
  shared gate would need a hold multiplexer on every entry that is not
  written.
* An input buffer that shifts toward a head register was tried. It brought
  the spare back to 4.05 ns but cost 485 cells, so it was dropped.
* The drop of class 3 updates stays. The lanes never send class 3, but the
  guard costs a few cells and keeps a lane from hanging on such an update.
* Rewriting the grant arbiter like the accept arbiter gave 193 cells more.
* In ``config_unit``, removing the guards of the read bank and the unknown
  register gave 48 cells more, and a read counter replaced by a compare
  with the last bin gave 20 more. One request flag decoded into the
  per-lane and per-bank valid bits saved 9 cells but put logic between a
  register and wires that cross the block, so it was not kept. The event
  counters have the 16 bits of their registers. The settings registers
  hold their values by function.
* In ``hist_link``, ``credit_available_q`` equals a nonzero credit count
  from the second cycle after reset, and the launch register's hold could
  go. The first saves one register for a gate ahead of ``upd_ready``, and
  the second would toggle the long link at every change of the lane's
  update, so neither was cut.

8. Open
=======

* No layout was built on the new RTL. The logic depth of ``hist_xbar``
  rose (spare 4.16 to 3.14 ns in the unit, +2.733 to +2.394 ns without
  wires in the block), mostly from the shared incrementer and compare, so
  its timing after routing is still to be seen in the next build of the
  base.
* The equivalence checker was not run on the new RTL. The crossbar's
  registers keep their names, but the configuration unit lost registers,
  so a proof against the release RTL needs sequential reasoning.
* Survivor 20 (section 6) stays, as logic that no output reads.
