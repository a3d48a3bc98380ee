==============================================================
The latency assertion close_to_queue, and the RTL frozen again
==============================================================

Runs 40 (base) and 41 (eco), on commit ``794a792``, whose RTL differs from
that frozen at ``08ff6a8`` in the lane assertion ``close_to_queue`` alone.

1. The fault
============

``close_to_queue`` in ``rtl/evc_lane.sv`` checks that a lone kept close,
with no record waiting for close selection or offered to the lookup, no
event waiting and no model write on the way, is written into the event
queue five cycles after the close. It took ``!lk_valid && !ev_valid`` at
the close as an idle lookup path, but records in the lookup's SRAM read and
in the stage after it (``sram_read_q`` and ``valid_2_q`` of
``model_lookup``) show in neither, and it required ``ev_ready`` only in the
two cycles before the expected write. A hold of the event side in the three
cycles before that (a reply that holds event queue 0, or a full event
queue) puts those records into the lookup's held queue, from which they
leave ahead of the close, which is then written a cycle late, in order and
with the right word. That is contention (interface specification, section
9), and the assertion fired on it.

The mend adds to the condition that the lookup holds no record in those
two stages at the close, or that the event side takes a word in every cycle
of the record's path (``ev_ready`` in all five cycles). Either alone keeps
every record ahead of the close from delaying it. The lane's other timing
assertions were read for the same fault, and have none:

* ``port_to_table`` requires ``hit_ready`` in the cycle after the word is
  taken, which keeps the skid register empty, so the word is the port
  register's, and a free table input in that cycle.
* ``uncontended_latency`` of ``model_lookup`` requires nothing held and no
  hold at the take and in each of the two cycles after it, which are the
  cycles in which the records in the SRAM read and the stage after it
  reach the event side.
* ``latency_budget`` is a sum of constants.

2. The directed cases
=====================

Two cases of the ``owner_row`` run close hot one-pixel clusters A, B and C
so that C closes alone while A's record is in the stage after the SRAM read
and B's in the read, with no record waiting for close selection:

* ``close_behind_reply`` places a READ_REG on hit lane 0 from 1 to 15 cycles
  ahead of C's closing word (13 frames), so that in one frame its three
  reply words hold event queue 0 in the three cycles after C closes.
* ``close_behind_full_queue`` fills event queue 3 and its output register
  with nine events while the reader is stopped, sends A, B and C, and
  resumes the reader at each ``clk_core`` edge from 12 before C's close to
  6 after it (19 frames).

Each event must match the model, and a lane may stall only for
back-pressure. Results:

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
Simulator, RTL of ``08ff6a8``, assertions   ``close_to_queue`` fails in lane 0 at 14.79 us, and in
                                            lane 3 at 23.67 and 24.64 us; every event matches
``make test-close-to-queue`` (Verilator,    Both cases stop on ``close_to_queue``: lane 0 at
RTL of ``08ff6a8``, assertions on)          14,794 ns, lane 3 at 23,674 ns; passed (1,146 s)
Simulator and Verilator, RTL of             Both cases pass, with no stall (``make bench-sim``,
``794a792``                                 ``make owner-row``, ``make bench-assertions``)
``make test-late-event`` (RTL of            ``close_to_queue`` fails in ``close_behind_full_queue``
``794a792`` with a lookup that presents     (lane 0 at 15,146 ns); passed (1,153 s)
every event a cycle late)
==========================================  =====================================================

On commit ``794a792``, ``make bench`` passed all twelve runs in Verilator
(9.0 s of runs; workload 3.985 hits per cycle, single-bin 4.000),
``make bench-sim`` passed them in the simulator, ``make bench-assertions``
passed all 24 runs from zeros and all ones with the assertions on, and
``make owner-row`` passed its 24 cases one by one.

3. The netlist and the layouts
==============================

``make synth-unchanged`` synthesizes the RTL of ``08ff6a8`` with the
current flow and settings and compares it with the current netlist: they
are the same byte for byte (sha256 ``31abce5ae6c56a5d...``, 62,116 logic
cells, 14,842 flip-flops, 421 clock gates). Its test refuses release 1.2's
RTL (``make test-synth-unchanged``).

Both revisions were laid out again from that netlist in this build, from
synthesis to the eco, with eight threads. Every figure of the flow equals
that of the frozen RTL's build in ``2026-12-23-close-slots.rst``, section
6: placed 51.9%, routed 53.3%, setup +0.477 ns and hold +0.052 ns after
post-route, one gcell edge over by one track at global route, ``clk_core``
latest sink 2.497 ns and skew 0.309 ns, ``clk_evt`` 1.631 ns and 0.077 ns
(slow corner), the eco 57 cells added and 68 moved (0.15%), and the feed
points unchanged (``make check-power-sources``). ``make equiv-final`` and
``make eco-equiv`` prove both routed netlists equivalent to the RTL of
``794a792`` with scan enable low (10 s each). No eco or metal patch was
made for this change, so none is left in the tree.

.. image:: 2026-12-24-close-to-queue-base.png

The routed base of this build, drawn by the post-route stage and reduced by
``make picture-routed``.

4. Sign-off
===========

``signoff run signoff/anise_evc.toml -j 11 --record`` (run 40, base) and
the same with ``-D variant=eco`` (run 41), one after the other, while the
own checks ran beside them. ``--record`` wrote ``runs/signoff.csv``, which
held release 1.2's figures.

Both gave SIGNOFF PASS, the base in 55 min 30 s and the eco in 53 min 58
s, with sign-off 1.6d. The base passed 29 checks, with frozen, rebuilt,
levels, faults and record not applicable (the record written, not
compared); the eco passed 30, its frozen check (ports, logic, clock tree
and outline against the base) among them.

=============================================  ====================  ====================
Figure (sign-off)                              Run 40, base          Run 41, eco
=============================================  ====================  ====================
Setup, worst (func, slow)                      +0.391 ns             +0.391 ns
Hold, worst (func, fast, model SRAM A_WEN)     +0.044 ns             +0.044 ns
Worst lane port, setup (``hit0_ready``, slow)  +2.862 ns             +2.113 ns
Power, workload window, typical corner         57.45 mW              57.52 mW
Static IR drop, VDD and VSS                    0.143%, 0.179%        0.143%, 0.179%
Cell area without macros                       1,584,251 um2         1,585,073 um2
Cells, synthesis (sign-off's count)            64,559                64,559
Throughput, workload and single-bin            3.985, 4.000          3.985, 4.000
Line and branch coverage                       99.455%, 96.85%       99.455%, 96.85%
Mutants caught, all and control logic          26 of 30, 20 of 20    26 of 30, 20 of 20
Gate-level runs (synthesized and routed)       24 of 24              24 of 24
=============================================  ====================  ====================

Excerpt of run 40's log::

   PASS  coverage     3 of 3 items passed, 1901 s
   PASS  slack        36 of 36 items passed, 1975 s
   PASS  bench        16 of 16 items passed, 2558 s
   PASS  gatesim      24 of 24 items passed, 2693 s
   PASS  mutants      2 of 2 items passed, 2850 s
   PASS  power        4 of 4 items passed, 3108 s
   PASS  ir           2 of 2 items passed, 3322 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anise_evc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of run 41's::

   PASS  frozen       4 of 4 items passed, 231 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anise_evc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The mutant survivors are 3 (``lag_renamed``), 10 (``flush_reset``) and 19
(``pick_head``) of earlier draws, and 5, new (section 6). Against runs 38
and 39 (layouts of ``65f3c6f``, one RTL change before the first freeze),
setup moved from +0.161 to +0.391 ns and power from 56.82 to 57.45 mW.
The runs were not release runs: they ran in the working folder, without
``--release``, and not from a clean checkout.

5. The own checks
=================

The own checks ran in four groups beside the sign-off runs, with the
layout checks at four threads. The first pass found three checks whose
fault inputs no longer fitted release 1.3's RTL:

* ``test-bench-assertions`` passed its fault: an early close given the
  frame end's step no longer ties two records, since the closes of a step
  leave by last-pixel age. Its fault now leaves same-step records of one
  cycle unordered in close selection, and ``one_head`` stops the workload
  run (lane 1 at 49,046 ns).
* ``test-size-code-slots`` did not build: its survivor copy flipped slot 7,
  which depth 7 lacks. It now flips the last slot, and ``size_code_slots``
  refuses it (lane 3 at 26,696 ns).
* ``test-repair-then-early`` passed its survivor. See section 6.

All 47 targets of ``make own-checks`` ran on the build of ``794a792``,
each on its own rather than through ``make own-checks``. 46 passed, three
of them only with inputs committed after that commit: the two fault inputs
above (``c142366``, ``09dd3bb``) and the pin order files (``d7340b7``).
``check-pin-order`` first failed, since the committed files held release
1.2's supply shapes and eco pins, and passed once they were written again
from this build's views. ``test-repair-then-early`` fails (section 6). The
Verilator builds of the fault copies took 18 to 22 minutes each.

6. Open and noticed
===================

* ``test-repair-then-early`` fails. Its survivor (release 1.1's draw)
  inverted bit 0 of the early closes' step constant, so that they sorted
  with the repair's closes by entry number. In release 1.3 the copy's sed
  matched the repair's constant, as the steps had moved; it now inverts bit
  0 of the early step (2 to 3), as the mutant did. Within one word every
  early close's last pixel is younger than every repair close's and older
  than every row-end close's, and an eviction takes the oldest, so the
  order by last-pixel age may equal the order by step: argued, not proved,
  and no equivalence proof was attempted. The check stays in as a listed
  miss.
* Sign-off's mutant draw on this RTL caught 26 of 30 (20 of 20 in control
  logic), the bar. Survivor 5 was new: in lane 0, the clock gate of close
  slot 5 stuck off where it clears ``ahead[i][5]`` when slot 5 takes a
  record and slot i does not. A stale bit then deadlocks close selection
  when an entry closes again while the rest of its batch waits behind its
  first record, which no case did on entry 5 of lane 0. Section 7 gives the
  case added for it.
* The eco's 67 east pins sit 2.1 to 10.9 um further north than in release
  1.2 (same order, edge and layers), since they keep 0.6 um from the
  stripes that release 1.3's grid moved, and the LEF has 157 supply shapes
  in place of 138. The pin order files were written again from this build.
* The one gcell edge over capacity at global route (lane 0's clock nets)
  stays; the router left no violation.
* The release run from a clean checkout was not made.

7. After the sign-off runs
==========================

The ``owner_row`` case ``reclose_behind_batch`` (commit ``9789173``) closes
DEPTH hot clusters in one batch with each entry in turn at its head, then
lets the next frame's frame-end pixel take that entry and close it again
while the rest of the batch waits. On the RTL it passes (56 events per
lane, no stall). With survivor 5 put in, lane 0 hangs when cluster 5 is the
oldest in the simulator, and in Verilator close selection's assertion that
some slot heads the order while any is full stops the run at 17,494 ns
(``make test-reclose-behind-batch``, 1,368 s, an own check from commit
``41f743b``). On commit ``3eb77b7``, ``make bench`` passed all twelve runs,
``make owner-row`` its 25 cases, ``make bench-assertions`` all 24 runs, and
``make bench-sim`` all twelve in the simulator.

``signoff run signoff/anise_evc.toml --only bench,coverage,mutants -j 10
--out build/so_func`` on commit ``3eb77b7`` (25 min, SIGNOFF PARTIAL, no
``--record``) caught 27 of 30 mutants, survivor 5 among them, with the same
draw::

   PASS  bench        16 of 16 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  coverage     3 of 3 items passed, 1498 s

The remaining survivors are 3, 10 and 19. The whole runs 40 and 41 were
not made again on this testbench.
