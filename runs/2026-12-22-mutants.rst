==========================================
Mutant survivors of the release 1.1 RTL
==========================================

1. Purpose
==========

The release 1.1 RTL (commit ``00c0c48``, with the owner row of the
specification, section 4.1, and the cuts of the design review, sections 4
and 5) left five survivors in sign-off's mutant check. Sign-off drew 30
mutants over all modules and 20 in control logic, and caught 25 of the 30
where the bar is 26, and 20 of the 20. Each survivor had to get a test
that fails on it, or an argument that no input at the ports can show it.
The RTL, the locked testbench and the draw stay as they are.

2. What was run
===============

Every run below used the RTL of ``00c0c48``, which is unchanged up to
this record. The make targets ran in the build folder (``build/``) of a
checkout of each commit named below.

* ``signoff run signoff/anise_evc.toml --only coverage,mutants -j 6``
  on the owner row bench of ``2bc3e2b`` (before) and on that of
  ``647d07e`` (after), each with ``--out`` in an output folder of its own.
* ``make owner-row`` on ``647d07e``.
* Each survivor applied by a sed script (``tests/cases/survivor_*.sed``) to
  a copy of the RTL in the build folder, and the owner row bench built on
  the copy: ``make test-size-code-slots``, ``make test-count-bit-ten`` and
  ``make survivor-runs`` on ``9cfaddf``.

``make bench`` was not run again, because neither the RTL nor the locked
testbench changed. The simulator of ``make bench-sim`` was not run on the
new cases.

3. Survivors
============

The survivors of the first run are given below with what each changes at
the ports and its outcome.

======  ====================================  ===============================================  =================
Number  Place                                 Change at the ports                              Outcome
======  ====================================  ===============================================  =================
3       ``cluster_table.sv:57``, lane 1,      None: ``lag`` is rewritten before it is read     Argued, section 5
        ``lag_renamed`` compare stuck at 1
8       ``hist_sram.sv:81``, bank 5,          A count of class 2 in an odd bin loses 1,024     ``count_bit_ten``
        read data bit 10 stuck at 0           once it passes 1,023
10      ``sync_bit.sv:18``, lane 2 read       None at the specified clocks                     Argued, section 5
        flush synchronizer never reset
18      ``close_select.sv:144``, lane 3,      A cluster served from close slot 7 looks up      ``size_code_slots``
        slot 7, record bit 39 inverted        the wrong size code
19      ``hist_xbar.sv:272``, lane 0,         None: only a head that no queue takes reads it   Argued, section 5
        default of ``pick_head`` inverted
======  ====================================  ===============================================  =================

Bit 39 of the 60-bit cluster record is the top bit of the 5-bit pixel
count. A one-pixel cluster in slot 7 of lane 3 therefore counts 17
pixels and looks up size code 15 in place of 0. The owner row bench
already fills that slot in ``early_close_frees`` and
``evict_back_to_back``, and the mutant survived it, so under the varied
windows of its model load codes 0 and 15 of lane 3 gave those clusters
the same class.

Bank 5 holds the odd bins of class 2. Bit 10 of its read data matters
only for a count of 1,024 or more, and no run of either bench takes one
bin that far.

4. Tests added
==============

Two cases were added to the owner row bench (``tests/owner_row_tb.sv``),
which sign-off then ran as an extra bench with ``+case=all``. Both load their
own model windows on every lane and restore the varied windows after.
Under these windows the single window starts at 600 for size code 0 and
at 850 or more for every other code, so a one-pixel cluster of 600 to 849
is single only under its own size code, and one below 600 is
backscatter.

``size_code_slots`` sends eight one-pixel clusters in one row on every
lane, at offsets 10 to 80 from ``own_lo`` and with energies 600 to 810.
They take entries 0 to 7 and close together at the next row end, so
each close slot serves one kept cluster. Every event must match the
model, and every lane must give eight single events.

``count_bit_ten`` sends 44 rows of six one-pixel clusters of energy 500
on every lane, with an empty row after each. The 1,056 backscatter
events fall in bin 31, which sits at address 15 of bank 5. The case
checks that the model's count of that bin lies between 1,024 and 2,047
and then reads bins 16 to 31 of class 2 with ``READ_HIST``, whose reply
must equal the model.

On the RTL both cases pass alone and in ``all``:

.. code-block:: text

   size_code_slots pass     0.3 s
   count_bit_ten pass     0.3 s
   all          pass     0.8 s

``make test-size-code-slots`` and ``make test-count-bit-ten`` apply
survivors 18 and 8 to a copy of the RTL, in lane 3 and in bank 5 only,
and pass only when the new case fails on its first event or reply. Both
are own checks.

.. code-block:: text

   BENCH FAIL 26717.1 ns: size_code_slots: lane 3: event 0x801e832a (class 2, peak (1,464), energy 810), model expected 0x001e832a (class 0, peak (1,464), energy 810)
   size_code_slots refused survivor slot_size, as it must
   BENCH FAIL 31567.1 ns: count_bit_ten: reply 0xe8100020 value 15 is 32, model expected 1056
   count_bit_ten refused survivor bank_bit, as it must

In the mutant check itself, which starts from all ones and builds without
assertions, the runs of both mutants fail in ``all`` (``mutants/runs/8.log``
and ``18.log``):

.. code-block:: text

   BENCH FAIL 90607.1 ns: count_bit_ten: reply 0xe8100020 value 15 is 48, model expected 1072
   BENCH FAIL 60157.1 ns: size_code_slots: lane 3: event 0x801e832a (class 2, peak (1,464), energy 810), model expected 0x001e832a (class 0, peak (1,464), energy 810)

5. Survivors that no input shows
================================

Survivor 3 makes ``lag`` take the merge target on every merge, and go
empty on every eviction, whatever entry it names. Stage C reads ``lag``
only as the pixel's upper-left neighbour, when ``cm_left_is_last`` is set.
A merge is always a pixel commit, which writes both fields of ``lag``
(``prev_mid.valid`` and ``target``) at the same edge, so the renamed value
is never stored. An eviction holds its word in stage C, and that word
writes ``lag`` again when its pixel commits. In the cycles between, the
held word does not read ``lag``, because ``cm_left_is_last`` would give it
``last_owner`` as its left neighbour. That entry is open and is the
newest, never the oldest of eight, so the word would have joined it and
not evicted. With the change put into every lane, every case of the owner
row bench passes (``make survivor-runs``), as both benches did in the
mutant check.

Survivor 10 is the survivor of release 1.0 of the same number, with the
same argument (bench record of release 1.0, section 5.2). The
synchronizer's reset value holds ``read_flush`` high for the two
``clk_evt`` edges after the event logic leaves reset. Without the reset,
those edges sample the core's reset state, low while the core runs. At
both edges the write pointer seen on the event side is still zero,
because the write side stays flushed for two ``clk_core`` edges after the
event reset state falls and the pointer then needs three ``clk_evt`` edges
to cross. The queue reads empty at both edges either way. Only a
``clk_core`` faster than twice ``clk_evt`` could bring a word one edge
early, and the interface specification fixes the two clocks at 7.5 ns
and 10 ns. The change in every lane passes every case.

Survivor 19 changes the value that ``pick_head`` of lane 0 takes when
``head_bank`` is 6 or 7, a head of class 3, from 0 to 1. Such a head has
no bank, and ``offered`` is low for all six queues, so no entry is pushed
or merged, no entry clock opens, ``head_taken`` stays low and
``merged_inc`` is 0. ``pick_head``, ``merge`` and ``merge_index`` reach a
register only through those. For a head of banks 0 to 5 the default is
not selected. No input sequence therefore changes a register or an
output, but sign-off's proof did not decide this within its minute. The
change passes every case.

6. Results
==========

The mutant and coverage figures before and after are given below.

============================================  ===============  ===============
Figure                                        Before           After
============================================  ===============  ===============
Mutants, all modules (bar 26 of 30)           25 of 30, 83.3%  27 of 30, 90.0%
Mutants, all modules, design's bench alone    83.3%            83.3%
Mutants, control logic (bar 14 of 20)         20 of 20         20 of 20
Mutants, control logic, design's bench alone  100%             100%
Lines                                         99.578%          99.578%
Branches                                      97.436%          97.436%
Mutant check verdict                          FAIL             PASS
Mutant check time                             208 s            208 s
============================================  ===============  ===============

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 208 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/cluster_table.sv:57: 'owner.id == victim' stuck at 1, in the logic of g_lane[1].u_lane.u_cluster_table.lag_renamed
           note: survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset
           note: survivor 19 (all): rtl/hist_xbar.sv:272: bit 0 of a constant inverted in 'if (head_bank == 3'(b)) begin', in the logic of u_hist_xbar.g_lane[0].pick_head (Yosys's $mux, pin A, bit 0 of 2)

The coverage figures did not move, because the locked bench already
reaches every line and branch that the new cases reach.

7. Open
=======

* Sign-off counts an extra bench for coverage and mutants but not at a
  release. At a release the mutant bar binds on the design's own bench
  alone, which catches 25 of 30 of this draw, one short of 26. That bench
  is locked, and neither the RTL nor the draw may change to remove a
  survivor, so a release run of this RTL fails its mutant check as things
  stand. Only a test added to the locked bench for survivor 8 or 18 would
  meet it.
* Survivors 3, 10 and 19 rest on the arguments of section 5, from reading
  the RTL. No formal proof was run on them.
* The copies for survivors 3 and 10 change every lane, because the units
  that hold them do not know their lane. The mutant check ran each on its
  own lane.
* ``count_bit_ten`` reaches bit 10 of one bin of bank 5 only. Which
  higher count bits of which banks the two benches reach was not checked.

8. Since this record
====================

The owner row cases, these two among them, were later moved into the
design's testbench as its ``owner_row`` run, and ``tests/owner_row_tb.sv``
and the extra bench entry were removed (``2026-12-22-testbench.rst``). The
design's testbench alone then caught 27 of 30, and release 1.1's release
runs 28 and 29 passed the mutant bar (``2026-12-22-release.rst``), so the
first item of section 7 is closed. The others stand.
