=====================================
Cell budget by unit and structure
=====================================

1. Purpose
==========

Release 1.0 has 92,388 logic cells (sign-off run 12), against a plan of
about 37,200 and a planned size of 64,000 in the sign-off limits. Before
the RTL is changed to recover area, this record gives where the cells
are, by unit and, inside ``cluster_table``, ``hist_xbar`` and
``config_unit``, by structure.

2. What was run
===============

Every figure comes from the RTL of commit ``ec42538``, whose RTL,
constraints and synthesis settings equal those of release 1.0
(``9e475cb``), with the scripts of commit ``ce85c37``, in a build folder of
its own at 4 threads.

``make sizes`` synthesizes the block as the flow does (same libraries,
constraints, register policy and effort), but keeps every module with the
ports of its text and builds each instance where it stands, with the
timing of the whole block. ``scripts/unit_sizes.py`` then counts the
netlist by unit instance. Logic cells are counted as sign-off counts them:
every cell but buffers, ties and macros, with inverters, flip-flops and
clock gates included. On the flat netlist of ``make synth`` (same commit)
the script gives 92,388 logic cells and 19,855 flip-flops, and
``signoff run --only size`` on that netlist gives the same two figures.
The run took 29 s. ``make test-sizes`` renames the ``hist_link``
instances in a copy of the netlist, and the report fails on it with
``FAIL missing unit: g_lane[0].u_lane/u_hist_link (hist_link): no such
instance``, as it must.

The kept borders cost 396 cells (0.4%): the units add up to 92,784 logic
cells with the same 19,855 flip-flops and 302 clock gates. The kept
borders also leave the synthesis estimate 0.90 ns short of the clock,
where the flat netlist meets it, so this netlist is for counting only.
A trial in which cells could move over the borders gave 92,629 cells,
but filed them under the module that took them (the reply merge kept 3
of its 75 cells), so it was not used.

3. Cells by unit
================

The cells of each unit are given below, each copy without the units
listed below it (the model SRAM wrapper inside ``model_lookup``, the
histogram SRAM wrapper inside ``hist_bank``). Clock gates and bit
synchronizers are counted in the unit that holds them.

=============================  ======  ================  ===========  ======  ===========  ===========
Unit                           Copies  Cells per copy    Flops        Clock   Cells, all   Plan per
                                                         per copy     gates   copies       copy
=============================  ======  ================  ===========  ======  ===========  ===========
``hit_input``                  4       556 to 698        117 to 152   0       2,375        300
``cluster_table``              4       14,520            2,233        26      58,080       4,800
``close_select``               4       1,488 to 1,522    690          9       6,038        900
``model_lookup``               4       1,154 to 1,165    268          1       4,644        700
Model SRAM wrapper             4       147               49           0       588
``reply_merge``                1       75                1            0       75
``hist_link``                  4       51                17           0       204          250
``event_queue``                4       657 to 661        333          8       2,633        700
``evc_lane`` registers         4       68 to 71          68           0       281
``hist_xbar``                  1       9,691             2,312        120     9,691        2,200
``hist_bank``                  6       667 to 681        221          1       4,042        400
Histogram SRAM wrapper         6       98                33           0       588
``config_unit``                1       3,520             875          0       3,520        1,200
``core_reset``, ``evt_reset``  1 each  7 and 8           5 and 3      0       15           300 in all
Top level                      1       10                0            0       10
Total                                                                 302     92,784       37,200
=============================  ======  ================  ===========  ======  ===========  ===========

``cluster_table`` holds 63% of the block and ``hist_xbar`` 10%. Lane 0's
``hit_input`` is the larger one because it carries the configuration tap.
The four ``cluster_table`` instances are one module, built once. The plan's
500 hold buffers at the SRAM inputs are added in the layout and are not
in these counts.

4. Structures of cluster_table
==============================

Inside each unit, flip-flops are given by register name
(``scripts/size_structures.txt``). Every other cell is counted with the
registers whose inputs it feeds, through combinational logic back to the
next registers or the unit's inputs. A cell that feeds registers of
several structures is shared. This counts logic with its consumer, so a
read multiplexer counts with the register that takes its output.

Trials then took one structure out of a copy of the RTL, not committed,
and synthesized the whole block again. Units that the trials left
unchanged moved between runs by -32 to +112 cells (``cluster_table``,
``config_unit``) and by -50 to +382 cells (``hist_xbar``), which bounds
what a trial's difference means.

The structures of one ``cluster_table`` are given below.

=================================  =====  ===========  ==========================================
Structure                          Flops  Logic cells  How measured
=================================  =====  ===========  ==========================================
Owner arrays (144 columns, two     1,152  8,239        register names; cells feeding only them,
rows) with their per-column logic                      18 clock gates included
Owner window reads                 24     1,421        register names (``c_prev``, ``c_curr``);
                                                       cells feeding only them
Read correction in stage C         21     80           register names (``cm_``); cone
Entry update and merge             928    2,781        register names (``entry_q``, ``prev_hi``);
                                                       cone, 8 clock gates included
Close and eviction                 62     1,189        register names (``open``, ``has_curr``,
                                                       ``before_q``, ``c_past_``); cone
Stage C operation                  46     161          register names; cone
Shared match, target and victim    0      628          cells feeding several structures
Unit outputs only                  0      21           cells feeding no register
Total                              2,233  14,520
=================================  =====  ===========  ==========================================

The trials on ``cluster_table`` are given below, with the structures whose
cells changed.

==================================================  ===========  ==========  ==============================
Trial                                               Logic cells  Difference  Where the cells went
==================================================  ===========  ==========  ==============================
As built                                            14,520
Owner columns not renamed on a merge or eviction    10,647       -3,873      owner arrays -3,940
Row-end copy (``prev <= curr``) removed             12,686       -1,834      owner arrays -1,869
No merge of two entries                             12,999       -1,521      entries -853, owner arrays
                                                                             -632 (simpler rename)
No eviction (no oldest-pixel order)                 13,592       -928        close and eviction -446,
                                                                             180 flops (``before_q`` and
                                                                             the 152 ``last_pos`` bits
                                                                             that only the order reads)
==================================================  ===========  ==========  ==============================

The renaming on a merge is therefore about 3,900 cells a lane, the
row-end copy about 1,850, and the rest of the per-column logic (pixel
write, clear and the 1,152 flip-flops) about 2,430. The trials were taken
one at a time, so their differences do not add exactly.

5. Structures of hist_xbar
==========================

The structures of ``hist_xbar``, counted in the block's netlist, are
given below.

=================================  =====  ===========  ==========================================
Structure                          Flops  Logic cells  How measured
=================================  =====  ===========  ==========================================
Input buffers (4 lanes, 6 slots)   356    645          register names; cone, 24 clock gates
Merging queues (24 queues of 4)    1,728  3,996        register names; cone, 96 clock gates
Arbiter pointers                   24     110          register names (``grant_ptr``,
                                                       ``accept_ptr``); cone
Bank and spare registers           204    1,840        register names; cone, which holds the
                                                       queue head reads and the load selection
Shared                             0      3,100        request, grant and accept, head decode
Total                              2,312  9,691
=================================  =====  ===========  ==========================================

Because the arbiter's grants and accepts feed the queues, the pointers
and the bank registers alike, the cone count leaves them shared. A
scratch copy, not committed, put the arbiter, each input buffer and each
queue into a module of its own, and its hierarchical synthesis gave the
figures below. The extra borders cost 535 cells, so its total is 10,226.

=================================  ======  ================  ===========  ===========
Structure, own module              Copies  Cells per copy    Flops        Cells, all
=================================  ======  ================  ===========  ===========
Merging queue                      24      317 to 334        72           7,745
Arbiter (request, grant, accept,   1       555               24           555
pointers)
Input buffer                       4       219 to 227        89           889
Bank registers and head decode     1       1,037             204          1,037
=================================  ======  ================  ===========  ===========

Taking the merge out of the queues (no match, every update pushed) gave
7,947 cells, 1,744 fewer, which the noise of section 4 puts at about
1,350 to 2,150.

6. Structures of config_unit
============================

The structures of ``config_unit`` are given below, counted in the block's
netlist by register name and cone. The held read value counts with the
reads, so the replies hold only their word and header registers.

=================================  =====  ===========
Structure                          Flops  Logic cells
=================================  =====  ===========
Parser (header, payload, state)    73     255
Registers (lane settings, last     218    644
row, shifts)
Counters (12 of 16 bits)           192    650
Reads and clears                   114    820
Model writes                       228    742
Replies                            50     182
Shared                             0      221
Unit outputs only                  0      6
Total                              875    3,520
=================================  =====  ===========

The model write registers hold the same address and data four times, one
copy per lane. A trial with one copy read by all four lanes gave
3,018 cells (-502, of them 168 flip-flops). The six ``rd_addr`` registers
also hold one value.

7. Open
=======

* The per-unit counts rest on a netlist with kept borders, which has 0.4%
  more cells than the flow's and misses the clock by 0.90 ns in the
  synthesis estimate. The flat netlist's figures stand for the block.
* The cone counts give logic to its consumer, and the trials to what one
  removal frees, with run-to-run noise of up to 382 cells in
  ``hist_xbar``. Neither splits the shared control logic further.
* The trial RTL was not simulated: each trial changes the function and
  serves only to count cells.
* Ties are counted per module in this netlist (49 against 2 in the flat
  one). They are not logic cells and do not enter the totals.
