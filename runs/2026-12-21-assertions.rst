==========================================
Lane assertions from an all-ones start
==========================================

1. Purpose
==========

Every bench run had to pass in Verilator from an all-ones start
(``+verilator+rand+reset+1``) with the RTL's assertions on, and each
assertion had to keep firing on a real fault.

2. What was run
===============

``make bench-assertions`` was run on the RTL of commit ``7f4cd55``
(before) and of commit ``09a7360`` (after). ``make test-bench-assertions``,
``make bench``, ``make bench-sim`` and ``make test-xcheck`` were run on
``09a7360``, and ``signoff run signoff/anise_evc.toml --only
lock,design,bench`` and ``--only coverage,mutants`` (``-j 3``) on the RTL
of ``f0e7335``, which ``09a7360`` leaves unchanged. ``make synth
FLOW_THREADS=3`` was run on ``f0e7335`` and on ``7f4cd55``. The eleven runs
were also started by hand from three random states
(``+verilator+rand+reset+2``, seeds 1 to 3) with the binary of ``make
bench-assertions``.

3. Cause
========

``rst_core_n`` is synchronized on assertion as well as release through four
``clk_core`` flip-flops without an asynchronous clear, and the last stage
(``core_rst_n``) clears every lane register. Each lane assertion was
disabled by that same logic reset. From all ones the four stages start at
1, so the logic reset stays high for the first four ``clk_core`` edges
while the pin is already low, and the assertions check registers that
still hold ones. The close-all assertion of ``cluster_table`` sees a valid
operation with ``close_all_before``, ``pixel`` and ``row_end`` all set and
stops the run at the first edge:

.. code-block:: text

   [4000] %Error: cluster_table.sv:728: Assertion failed in anise_evc_tb.dut.g_lane[0].u_lane.u_cluster_table: 'assert' failed.

With the error limit raised, the same assertion and the second assertion of
``close_select`` (``|slot_full |-> |head``) fail in all four lanes at each
of the four edges up to 26.25 ns, and nothing fails after that. From a
random start (seed 2) ``no_overrun`` of ``model_lookup`` failed at the
first edge as well.

No signal in the lane tells this start from normal operation, because the
synchronizer stages hold the same ones in both. ``core_in_reset`` was tried
as the qualifier and removed only the failures of the first edge, because
it starts at one and takes the inverse of the still high third stage at
that edge. Only the pin is low from the start.

Note that this Verilator checks assertions without ``--assert``, so ``make
bench`` and sign-off's bench always ran them, but from a zero start.

4. Fix
======

Each lane module with assertions takes the core reset pin as an input that
only the assertions read (``rst_core_pin_n`` in ``evc_lane``,
``rst_pin_n`` in ``hit_input``, ``cluster_table``, ``close_select``,
``model_lookup`` and ``hist_link``). Every assertion there is now disabled
while the pin or the logic reset is low. The interface specification
(section 8) asks for a reset of at least 8 ``clk_core`` cycles, so the
logic reset has cleared the lane before the pin rises, and it keeps the
checks off for the four edges after. No property was changed. The
close-all assertion is now named ``close_all_alone`` and prints a message.

``mk/assertions.mk`` adds two own checks. ``make bench-assertions`` builds
the bench with ``--assert`` and runs every run of ``BENCH_RUNS`` from all
ones. A run passes when it exits with 0, ends on ``BENCH PASS`` and prints
no failed assertion or other error. ``make test-bench-assertions`` applies
``tests/cases/close_all_pixel.sed`` to a copy of ``hit_input`` in the build
folder, so that the close-all operation of a row jump keeps the word's
pixel, runs ``row_errors`` from all ones, and passes only when
``close_all_alone`` stops the run with its message.

5. Results
==========

The runs from all ones with assertions on are given below.

=============  ====================================  ==============
Run            Before (``7f4cd55``)                  After
=============  ====================================  ==============
workload       stopped at 4 ns, cluster_table:728    pass
single_bin     stopped at 4 ns, cluster_table:728    pass
config         stopped at 4 ns, cluster_table:728    pass
rows           stopped at 4 ns, cluster_table:728    pass
overflow       stopped at 4 ns, cluster_table:728    pass
seams          stopped at 4 ns, cluster_table:728    pass
banks          stopped at 4 ns, cluster_table:728    pass
row_errors     stopped at 4 ns, cluster_table:728    pass
burst          stopped at 4 ns, cluster_table:728    pass
reset_core     stopped at 4 ns, cluster_table:728    pass
reset_evt      stopped at 4 ns, cluster_table:728    pass
=============  ====================================  ==============

The "before" column is ``make bench-assertions`` run on a copy of the old
RTL, so it is also the check's own failing input. All 33 runs from the
three random starts passed with no assertion failed. ``make bench`` and
``make bench-sim`` pass every run with the same figures as before (3.988
hits per cycle in ``workload``, 4.000 in ``single_bin``). The simulator's
four-state run of the RTL gives XCHECK PASS, and ``make test-xcheck``
still refuses its lost reset. Sign-off's lock, design and bench checks
passed (15 of 15 bench items). Coverage passed with 99.4% of lines and
97.2% of branches. The mutant check caught 27 of 30 drawn over all modules
and 20 of 20 in control logic, with survivors 10, 16 and 25, the three
that the README lists as open (run 12).

With the failing case applied, the first failed assertion is the intended
one, well after the start-up reset:

.. code-block:: text

   [48836000] %Error: cluster_table.sv:733: Assertion failed in anise_evc_tb.dut.g_lane[0].u_lane.u_cluster_table.close_all_alone: close_all_before operation carries a pixel or a row end
   the close-all assertion stopped the run, as it must

The netlist of ``make synth FLOW_THREADS=3`` on ``f0e7335`` is
byte-identical to the one synthesized from ``7f4cd55`` with the same
command and to an earlier build of that commit (SHA-256 ``44270a48...``,
92,388 logic cells). The added inputs have no load, so synthesis drops
them when it flattens the design.

6. Open
=======

The checks are now off for the three or four edges between a pin fall
during traffic and the logic reset, while the lane still runs. Only
``make bench-assertions`` starts the RTL from all ones with assertions on.
It is an own check and is not part of ``make ci``. Sign-off's bench starts
from zeros, and its gate-level runs have no assertions. The random starts
were run by hand only, and the simulator's runs start from its own
four-state state only.
