=====================================
Cell count under the bar, sign-off
=====================================

1. Purpose
==========

Runs 9 and 10 passed every sign-off check of the base but the cell count:
104,071 logic cells against the bar of 96,000 (1.5 times the planned
64,000). This record covers the RTL changes after freeze that this report
called for, and the whole sign-off runs 11 to 13 of the result.

2. Where the cells were
=======================

Each unit was synthesized alone at the slow corner with a 7.5 ns clock,
with the flow's register policy, from the RTL of commit ``8538957``.
``cluster_table`` gave 17,258 logic cells a lane (2,233 of them flops),
two thirds of the block, and ``hist_xbar`` 13,207. Trials on copies of
the two units, not committed, found the costs:

=========================================================  ============
Trial on ``cluster_table`` alone                           Logic cells
=========================================================  ============
As frozen                                                  17,258
Window read through an aligned block of 18 columns         15,595
Same, controls of the owner columns kept as nets           14,703
Same, without the rename of the owner columns (no design)  10,943
Same, one shared victim decode for every column            17,492
=========================================================  ============

The three reads of the owner window each chose among all 146 padded
columns. Synthesis also folded the late controls of the rename (victim,
target, the shift and clear strobes) into each of the 288 owner columns.
In ``hist_xbar``, one clock gate served each queue's four entries and each
lane's six buffer slots, so every entry register loaded through a hold
multiplexer (an ``a22oi`` and an inverter before 775 flops of the whole
block).

3. Changes
==========

Three RTL changes keep the behaviour and cut the count:

* ``cluster_table`` reads the window from a block of 18 padded columns
  chosen by the upper four bits of the column offset, then three columns
  of it by the lower four bits.
* ``cluster_table`` keeps the controls that every owner column reads as
  nets (``keep`` attribute), so that synthesis builds them once.
* ``hist_xbar`` gives each queue entry and each input buffer slot its own
  clock gate. A merge finds its entry by an equal address, so the entry
  loads the head's address on a push and on a merge alike. The slots and
  entries are separate registers: written as one array under several
  gated clocks, they read as a memory in sign-off's register check, which
  then stopped with an error (run 11, section 6).

Synthesis now runs at high effort, which builds at medium as well and
keeps the better netlist. The outline is frozen at the cell area of the
frozen netlist (``CORE_CELL_AREA``), so the die, the pins and the feed
points stay as in run 9.

================================  ===========  ===========  ============
Synthesis                         Logic cells  Flops        Clock gates
================================  ===========  ===========  ============
Frozen RTL, medium effort         104,071      19,855       210
Changed RTL, medium effort        95,527       19,855       302
Changed RTL, high effort          92,388       19,855       302
================================  ===========  ===========  ============

4. Behaviour
============

Every bench run passes with the same figures as before (3.988 hits per
cycle in the workload run). The netlist of the changed RTL, before the
slots and entries became separate registers, was proved equal to the
frozen RTL by the equivalence checker, with ``scan_en`` held low and
registers free to pair (verdict EQUIVALENT, 20 s). The clock gates'
test enable is ``scan_en``, so the proof covers capture in test mode too.
With the slots and entries renamed, the same proof found no partner for
the renamed registers and ended INCONCLUSIVE after 15 minutes, and again
with both resets named and in the checker's settled mode (its random runs
found no difference); it is not counted here as a pass. The message of
commit ``42c6b81`` says that its netlist is proved equal to the frozen
RTL: that proof was made on the first version of the change and does not
cover the commit as it landed. Sign-off's own
equivalence and register checks compare the final netlist with the
changed RTL, and both pass (section 6).

5. Post-route setup
===================

A first build of the changed RTL met functional setup at global route
(+0.250 ns) and lost it in detailed routing: a forwarding net of
histogram bank 3, driven by an ``a221oi_1``, took 112 fF with a 2.2 ns
slew.

.. code-block:: text

   2    0.112    2.218    1.445    5.857 ^ _098804_/Y (sg13g2_a221oi_1)
   ...
                                    -0.101   slack (VIOLATED)

The post-route stage now repairs setup on the extracted parasitics before
hold, with a margin of 0.05 ns, and that build passed sign-off's slack
(+0.205 ns). The final build (after the register change) placed
differently and met setup at every stage. Its stages at the slow corner:

.. code-block:: text

   == place       setup worst slack (ns)   0.432   hold worst slack (ns)  -0.738
   == groute      setup worst slack (ns)   0.184   hold worst slack (ns)   0.045
   == route       setup worst slack (ns)   0.210   hold worst slack (ns)   0.044
   == post_route  setup worst slack (ns)   0.210   hold worst slack (ns)   0.051

The post-route stage added 3 load buffers and 52 hold buffers and routed
109 nets again, with 0 router violations.

6. Sign-off runs 11 to 13
=========================

Each run is ``make gds`` in a clean clone, then the whole ``signoff run
signoff/anise_evc.toml -j 12``.

Run 11 was built from commit ``a916bf3``, the first version of these
changes, whose slots and entries were one array each; that commit was
rewritten before it landed. The run was stopped after about 20 minutes,
because two checks had failed on the memory that the arrays read as:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 188 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  mutants      1 of 2 items passed, 238 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

Run 12 was built from commit ``739e455`` (``make gds`` 4 min 50 s) and
run with ``--record`` (41 min), which wrote the new main figures to
``runs/signoff.csv``. Every check passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 665 s
   PASS  slack        36 of 36 items passed, 921 s
   PASS  rtl          6 of 6 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 2445 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anise_evc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 13 repeated the whole run on the same build without ``--record``, so
that its ``record`` check compared the run with the committed figures
(42 min):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anise_evc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 12's, but for the RTL simulation's run time.

The figures of run 12 against run 9, by mode and corner (sign-off's own):

=====================  ===========  ============  ==========  ===========
Mode and corner        Setup run 9  Setup run 12  Hold run 9  Hold run 12
                       (ns)         (ns)          (ns)        (ns)
=====================  ===========  ============  ==========  ===========
func slow_1p08V_125C   +0.217       +0.269        +0.173      +0.170
func typ_1p20V_25C     +2.994       +2.877        +0.113      +0.109
func fast_1p32V_m40C   +3.468       +3.410        +0.048      +0.046
shift slow_1p08V_125C  +4.924       +5.062        +0.173      +0.170
shift typ_1p20V_25C    +6.013       +6.078        +0.113      +0.109
shift fast_1p32V_m40C  +6.584       +6.614        +0.048      +0.046
=====================  ===========  ============  ==========  ===========

=======================================  ===============  ===============
Figure                                   Run 9            Run 12
=======================================  ===============  ===============
Logic cells, synthesis                   104,071          92,388
Cell area without macros, routed         2,333,079 um2    2,271,545 um2
Utilization, routed                      53.2%            52.2%
Wire length                              8,323,824 um     7,839,832 um
Power, workload run, typical corner      97.3 mW          98.3 mW
Worst SRAM output load, slow corner      52.2 fF          48.3 fF
Clock skew (sign-off's figure)           0.162 ns         0.178 ns
Mean ``clk_core`` arrival, slow corner   2.408 ns         2.419 ns
Clock pin slew, typical corner           60 ps            74 ps
Static IR drop, VDD and VSS              0.112%, 0.094%   0.112%, 0.072%
Line and branch coverage                 99.4%, 96.9%     99.4%, 97.2%
Mutants caught                           27 of 30         27 of 30
DRC, LVS, routing                        clean            clean
=======================================  ===============  ===============

``make own-checks`` on the build of run 12 passed every own check and its
failing case. The clock check read a ``clk_core`` skew of 0.325 ns and a
latest arrival of 2.439 ns at the slow corner, and 0.143 ns and 1.106 ns
at the fast corner. Placed utilization is 50.5%. The what-if of the eco
revision's 50% port budgets left +1.051 ns on the worst port path
(``hit_ready``) and +0.432 ns on the worst functional path.

7. Open
=======

* The proof that the final netlist equals the frozen RTL is open: it ends
  INCONCLUSIVE on the renamed slot and entry registers (section 4).
* The mutant survivors are 10, 16 and 25 (25 is the merge match of
  ``hist_xbar``, survivor 28 before the line numbers moved).
* DRC ran the kit's main deck only, and sign-off did not check metal
  density.
* The flow's own view times ``test_mode`` and ``scan_en`` as ``clk_core``
  inputs. In the first build of the changed RTL their paths to the
  asynchronous clears missed by 0.324 ns in that view, which only the
  flow reads; the final build met them (+0.210 ns).
