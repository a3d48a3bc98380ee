==============================
Owner row bench on the RTL
==============================

1. Purpose
==========

Release 1.1 holds each lane's ownership in one owner row and discards
pixels that break raster order. The locked testbench predates that change,
so the cases that the review of the owner row names (design review,
section 4, faults O1 to O10) were written as an extra bench of the same
top, ``tests/owner_row_tb.sv``, which sign-off then ran beside the locked
one for coverage and mutants. Each case also had to be seen to catch the fault
that it stands for.

2. What was run
===============

All runs were on the RTL of commit ``be99244`` (the owner row RTL),
with the bench, make rules and sign-off entry of commit ``ec48c74``, in
the build folder (``build/``) of a checkout of that commit:

* ``make owner-row``, which runs every case alone and then all of them in
  one run, and ``make test-owner-row``.
* ``signoff run signoff/anise_evc.toml --only bench,coverage -j 4``, once
  before and once after the row in ``signoff/pending`` (68 s each).
* One coverage run with the ten passing cases as separate plusargs, in a
  working copy of the sign-off file that was not committed, to see what
  the extra bench adds.
* Eleven faults put by hand into copies of the RTL in the build folder,
  each run with ``+case=all`` and assertions off (section 6).

The mutant check was not run. On this bench's commit it repeats both
benches for 50 mutants, which took 549 s before this bench was added
(bench record of release 1.0).

3. Bench
========

The bench drives all four hit lanes with the same word sequence, with
columns counted from each lane's ``own_lo`` (from ``outer_lo`` in
``block_edge``), and holds every ``evtN_ready`` at 1. After reset it sets
``high_threshold`` to 0x180 on every lane, writes the model entries of
every size code and peak codes 0 to 3 on every lane, and sets
``last_row`` for each case. Pixel energies lie between 400 and 999, so
every cluster is hot and neighbouring pixels differ in energy.

Every accepted word goes to the reference model, and every event word is
compared in order with the model's next event of that lane. The model has
no raster-order rule, so the bench keeps a pixel at or left of the row's
last pixel from the model, counts its error with the model's
``count_error``, and passes its row end on as a row marker. After each
case the bench reads ``error_count``, ``evict_count`` and
``band_drop_count`` of every lane and compares the replies with the
model. The number of events and the error and eviction counts of each case
were also worked out from the interface specification and checked
against the model. Every word must be taken. Words marked "at once" must
be taken in the cycle after the word before them, so that the case really
meets the hazard, and a pause can hold the port idle ahead of a word.

The cases are given below, with the events that each gives per lane.

=====================  =======  ==============================================================  ======
Case                   Fault    What it checks                                                  Events
=====================  =======  ==============================================================  ======
early_close_same_row   O1       (1,5,RE), (2,4), (2,7,RE), (3,3) at once: (2,7) must not close  4
                                the entry that (2,4) joined. Again with (2,7) without its row
                                end, which the lane applies and counts
ring_back_to_back      O1, O2   Ring (1,10..14,RE), (2,10), (2,14,RE), then (3,12) at once      4
                                opens its own cluster. Again with (7,15) after the centre,
                                which still joins the ring
row_end_back_to_back   O2       (0,9,RE), (1,10,RE), (2,8) at once. A pixel after a row end at  9
                                the old column minus 1, equal and plus 1. A row end that
                                clears a closing cluster's element, and one that keeps an
                                element below its starting last_k
block_edge             O3       Band widened to 144 columns on each lane. Pairs (r,a,RE),       348
                                (r+1,b) at offsets 0, 1, 142, 143 and around every 16-column
                                block edge, b from a - 2 to a + 2, at once and after a pause
reset_mid_row          O4       (4,10), (4,30), (4,31), core reset, then (0,31) at the first    3
                                take edge and a cluster at the same place. hit_ready low
                                through the reset and sweep and first taking at edge 268,
                                counters cleared
new_frame_mid_row      O5       (5,20), then (2,21). Two-row and one-row steps. A frame-end     8
                                pixel and a new frame opened by an out-of-band pixel, each
                                followed after idle cycles by a pixel one column right
frame_end_pixel        O6, O9   Last row 3: (3,40,RE) closes entry 2 early, takes it again,     6
                                and the frame end closes every entry in entry order. A second
                                frame whose last pixel joins entry 1 with entry 0 still open
early_close_frees      O8       Eight entries open, (2,20) closes entry 3 early and takes it:   9
                                evict_count stays 0
evict_back_to_back     O10      Eight open in row 1, (2,10) evicts the entry owning (1,30),     10
                                then (2,30) at once evicts the next oldest: evict_count rises
                                by 2
merge_bridges                   Bridges of two previous-row clusters and of a previous-row      5
                                cluster with the row's last pixel (into either entry), each
                                followed at once by a pixel that reads a renamed element
raster_order           O7       Pixels equal to and left of the row's last pixel are discarded  5
                                and counted, a discarded pixel's row end ends the row, and
                                frame 2 starts at (3,20) after frame 1's (3,50)
=====================  =======  ==============================================================  ======

In ``+case=all`` the cases run in the order above. ``raster_order`` runs
last, so that the others still run while it fails (section 5).

4. Results
==========

Ten of the eleven cases pass alone and in ``all`` up to ``raster_order``.
A case takes 0.1 to 0.2 s and ``all`` 0.4 s in Verilator, and the build
takes about 90 s. The output of ``make owner-row`` was:

.. code-block:: text

   early_close_same_row pass     0.1 s
   ring_back_to_back pass     0.1 s
   row_end_back_to_back pass     0.1 s
   block_edge   pass     0.2 s
   reset_mid_row pass     0.1 s
   new_frame_mid_row pass     0.1 s
   frame_end_pixel pass     0.1 s
   raster_order FAIL     0.1 s
       [14614000] %Error: evc_lane.sv:295: Assertion failed in owner_row_tb.dut.g_lane[1].u_lane.port_to_table: 'assert' failed.
   early_close_frees pass     0.1 s
   evict_back_to_back pass     0.1 s
   merge_bridges pass     0.1 s
   all          FAIL     0.4 s

With the RTL's assertions off (``+verilator+noassert``) every case passes
in ``all``, so the block's event words and counters equal the model's in
``raster_order`` too. Some of the summary lines of that run, with the
events and counter steps of a case per lane, are given below.

.. code-block:: text

   early_close_same_row: 4 events per lane, errors +1, evictions +0, error_count 1, evict_count 0
   block_edge: 348 events per lane, errors +0, evictions +0, error_count 1, evict_count 0
   reset_mid_row: 3 events per lane, errors +0, evictions +0, error_count 0, evict_count 0
   new_frame_mid_row: 8 events per lane, errors +5, evictions +0, error_count 5, evict_count 0
   evict_back_to_back: 10 events per lane, errors +0, evictions +2, error_count 5, evict_count 2
   raster_order: 5 events per lane, errors +5, evictions +0, error_count 10, evict_count 2
   BENCH PASS

Sign-off runs an extra bench in coverage and mutants, not in its bench
check, which passed 15 of 15 items as before. Its coverage check took the
run and refused it:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 66 s
   ERROR coverage     1 of 2 items passed, 68 s
           error run: run case=all of owner_row_tb does not pass: %Error: evc_lane.sv:295: Assertion failed in owner_row_tb.dut.g_lane[1].u_lane.port_to_table: 'assert' failed.

With the row in ``signoff/pending`` the same run gives ``OPEN coverage``.
With the ten passing cases as separate runs, coverage passed at 99.4% of
lines and 97.2% of branches, the figures of the locked bench alone, so
the extra bench reaches no line or branch that the locked bench misses.

5. Failing case
===============

``raster_order`` fails on the RTL. On lane 1 (``own_lo`` 128) the words
below are taken back to back, and the lane's ``port_to_table`` assertion
fails at 14,613.75 ns, two edges after the second word was taken.

=============  ==============  ==========  =====================================
Taken (ns)     (row, column)   Energy      Outcome (interface, section 5.1)
=============  ==============  ==========  =====================================
14,591.25      (0,148)         400         taken, opens a cluster
14,598.75      (0,148)         611         column not above the last pixel:
                                           discarded, ``error_count`` + 1
14,606.25      (0,146)         822         discarded, ``error_count`` + 1
=============  ==============  ==========  =====================================

The model, with the bench's raster rule, expects the second and third
words to leave no trace but two errors, and the case to end with five
events per lane and ``error_count`` 5 higher. The block does exactly that
with assertions off. ``port_to_table`` (``rtl/evc_lane.sv``) requires that a
pixel taken in the band is offered to the table two cycles later as its
own operation. It was written before the raster-order rule and does not
leave out a pixel that ``hit_input`` discards for breaking raster order,
so it fails on every such pixel. Because Verilator checks assertions
without ``--assert``, the run stops there, and so does sign-off's coverage
run of the extra bench. The property belongs to the RTL, which this work
does not change. The case stays as it is, and the miss is listed in
``signoff/pending`` under ``anise_evc:coverage:run`` and ``owner_row``.

6. Failing inputs
=================

``make test-owner-row`` applies ``tests/cases/owner_row_kept.sed`` to a
copy of the RTL in the build folder, so that after a row end stage C keeps
every element that stage B read instead of only those up to the older
word's starting ``last_k`` (fault O2). It runs ``ring_back_to_back`` and
passes only when the bench fails on an event of that case:

.. code-block:: text

   BENCH FAIL 14827.1 ns: ring_back_to_back: lane 0: event 0x40707fff (class 1, peak (7,15), energy 2047), model expected 0x803062a5 (class 2, peak (3,12), energy 677)
   the owner row bench refused the fault, as it must

The other faults of the review were put into copies of the RTL by hand,
each run with ``+case=all`` and assertions off, as mutants run. The first
version of the bench missed two of them. The old column's neighbour at a
block edge (O3) was lost only when the two rows came with idle cycles
between them, because at once stage C takes the left neighbour from the
older word. A ``last_valid`` kept over a new frame or a frame end (O5)
showed only when no pixel followed in the next cycle, because the commit
also masks ``last_owner`` for the word right behind it. ``block_edge`` and
``new_frame_mid_row`` were given those variants, and the final bench gives
the first failures below.

====================================================  ==========================================================
Fault put in                                          First failure
====================================================  ==========================================================
After a row end, the older word's entry tested        early_close_same_row, lane 0: event (1,5), model expected
against its stale ``curr_hi`` (O1)                    (2,7)
The older word's join not seen by early close (O1)    early_close_same_row, lane 0: event (2,4), model expected
                                                      (2,7)
Every stale read kept after a row end (O2)            ring_back_to_back (``make test-owner-row``)
Element k - 1 lost at a 16-column block edge (O3)     block_edge, lane 0: event (57,15), model expected (58,16)
Owner row not cleared by the core reset (O4)          reset_mid_row, lane 0: event (0,40), model expected (0,31)
``last_valid`` kept over a new frame or frame end     new_frame_mid_row, lane 0: event (10,20) with energy 2047,
(O5)                                                  model expected (0,21)
Early closes not counted as free entries (O8)         early_close_frees: ``evict_count`` read 1, model 0
An evicted entry's elements kept (O10)                evict_back_to_back, lane 0: event (2,10) with energy 1387,
                                                      model expected 888
A merged-away entry not renamed in stage C's reads    merge_bridges, lane 0: event (2,11) with energy 1833,
                                                      model expected 2047
The older word's own pixel not read as its entry      early_close_same_row: a word not taken at once, then an
                                                      event (1,5), model expected (2,7)
No raster-order check in ``hit_input`` (O7)           raster_order: a word not taken at once, then an event
                                                      (0,20), model expected (0,25)
====================================================  ==========================================================

7. Assertion fixed
==================

The lane's ``port_to_table`` assertion now leaves out a pixel that
``hit_input`` discards for raster order (commit ``34cdc7b`` on the main
line, before this bench was merged). With it, ``make owner-row`` passes
every case alone and in ``all``, and the two rows of ``signoff/pending``
were not taken over:

.. code-block:: text

   raster_order pass     0.1 s
   all          pass     0.4 s

8. Open
=======

* The mutant check was not run with the extra bench. It builds without
  assertions, where every case passes, but its count with this bench is
  not known.
* The extra cycle of a frame end that carries a pixel (O6) is not
  measured, only the events and their order. O9's "one batch" is seen only
  as the close order.
* Every event port is held ready, so no case meets a full event queue or
  a missing credit, and only ``TABLE_DEPTH`` 8 was run.
* The bench's raster rule stands in for the model, which has none. A pixel
  out of order in a row that also changes is not sent, because the row
  change already clears the lane's last column.
* The hand faults of section 6 were run once each, in copies of the RTL
  that are not kept, and the simulator of ``make bench-sim`` was not run
  on this bench.

9. Since this record
====================

The mutant check later ran with this bench (``2026-12-22-mutants.rst``),
and its cases were moved into the design's testbench as the ``owner_row``
run, which replaced this bench (``2026-12-22-testbench.rst``). There, the
design's testbench alone catches 27 of 30 mutants, and all twelve runs,
``owner_row`` among them, pass in the simulator. The other items of
section 8 stand.
