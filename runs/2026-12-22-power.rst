=====================================
Power by group and clock gating
=====================================

1. Power of release 1.0
=======================

Sign-off prices the power of the routed block at the typical corner
(1.20 V, 25 C) with the activity of the workload run, simulated on the
final netlist without delays, over the window in which the run measures
its throughput (51,041 to 130,594 ns). Release 1.0 draws 98.34 mW there
(run 16, the release build of ``9e475cb``). ``make power-groups`` sorts
the power of each instance of such a run into the groups below
(``scripts/power_groups.py``). Clock cells are found by a trace from the
clock ports to the register and SRAM clock pins, registers take their
unit from their names, and a logic cell takes the unit of the nearest
register or SRAM input that it feeds.

=========================================  ======  =========  ======
Group                                      Cells   Power      Share
                                                   (mW)
=========================================  ======  =========  ======
Registers                                  19,855  51.190     52.1%
Clock tree, buffers and inverters          4,172   21.995     22.4%
Clock tree, clock gates                    302     0.915      0.9%
Logic                                      86,481  20.791     21.1%
SRAMs, histogram banks                     6       2.069      2.1%
SRAMs, response models                     4       1.164      1.2%
Port buffers                               289     0.141      0.1%
Rest: hold buffers, scan enable and reset  16,673  0.076      0.1%
trees, ties, antenna diodes
Total                                              98.341
=========================================  ======  =========  ======

The registers and the logic divide by unit as follows. Leakage is below
0.03 mW in all.

=================  =========  =========  =========  =========
Unit               Registers  Registers  Logic      Logic
                   (cells)    (mW)       (cells)    (mW)
=================  =========  =========  =========  =========
``cluster_table``  8,932      19.563     57,202     17.243
``hist_bank``      1,326      5.076      3,323      0.252
``config_unit``    875        4.993      2,848      0.001
``model_lookup``   1,072      4.981      3,635      0.411
``hist_xbar``      2,312      3.886      8,434      0.945
``hit_input``      503        3.557      2,141      0.575
``close_select``   2,760      2.900      4,466      0.721
``event_queue``    1,332      1.973      2,659      0.356
``evc_lane``       272        1.582      161        0.002
``hist_sram``      198        1.133      818        0.121
``model_sram``     196        1.093      545        0.117
``hist_link``      68         0.407      221        0.046
Resets, replies    9          0.048      28         0.001
=================  =========  =========  =========  =========

2. Clock pins
=============

Most register power is spent at the clock pin. A register whose D and Q
hold still through the window spends its internal power at the clock pin
alone: 0.0214 pJ per clock transition for ``sg13g2_sdfrbpq_1``, read from
the registers of the run that never changed. Priced with the clock
activity at each register, the clock pins take 43.7 mW of the 49.8 mW of
register internal power. The table gives it by unit, for registers on the
free-running clock and for registers behind a clock gate, with the part
spent in cycles in which the register loads the value that it already
holds.

=================  =======  =========  ==========  =======  =========  ==========
Unit               Ungated  Clock pin  Same value  Gated    Clock pin  Same value
                   flops    (mW)       (mW)        flops    (mW)       (mW)
=================  =======  =========  ==========  =======  =========  ==========
``cluster_table``  900      5.150      4.841       8,032    9.491      9.201
``config_unit``    875      5.005      5.005       0        0          0
``model_lookup``   880      5.034      4.901       192      0.000      0.000
``hist_xbar``      512      2.929      2.865       1,800    0.144      0.122
``hit_input``      503      2.877      2.568       0        0          0
``hist_bank``      348      1.991      1.973       978      2.829      2.738
``close_select``   296      1.693      1.682       2,464    0.664      0.559
``evc_lane``       272      1.556      1.556       0        0          0
``event_queue``    308      1.447      1.389       1,024    0.171      0.143
``hist_sram``      198      1.133      1.123       0        0          0
``model_sram``     196      1.121      1.066       0        0          0
``hist_link``      68       0.389      0.363       0        0          0
Resets, replies    9        0.047      0.047       0        0          0
All                5,365    30.372     29.378      14,490   13.299     12.763
=================  =======  =========  ==========  =======  =========  ==========

The 5,365 ungated registers are a quarter of the flops and draw 30.4 mW at
their clock pins, 29.4 mW of it reloading an unchanged value. The clock
tree adds about 1.5 uW for each register that it clocks at the full rate,
counted from the buffers that drive only register clock pins.

The SRAMs spend nothing at the clock pin while idle: the kit's Liberty
gives no clock energy to a macro whose enables are low. Each wrapper
raises its enables only in the cycles of a read or a write. In the window
the model SRAMs read in 22.9% to 23.7% of cycles and write never, and each
histogram bank reads as often as it writes, within 0.1% of cycles at the
window's ends (33.8%, 32.9%, 8.8%, 9.1%, 4.4% and 4.3% of cycles). No
histogram bank reads without an update, and no SRAM power was found that
serves no function.

3. Waste and changes
====================

The registers below were clocked in cycles in which they held no new
value that anything reads. Each was moved behind a clock gate on its load
condition, in the units of this change. Where the register had a hold
multiplexer, the gate replaces it. The flow keeps registers one to one
with the source, so the 19,855 flops stay.

=================  =====================================  ======  ==========================================
Unit               Registers                              Flops   Change
=================  =====================================  ======  ==========================================
``model_lookup``   record, side 2 and side 3 stages,      816     one gate each on ``take``,
                   held events                                    ``sram_read_q``, ``valid_2_q`` and the
                                                                  two held-entry loads
``model_sram``     read data                              192     gate on ``read_q``
``hist_bank``      pipeline stages and their operation    1,026   one gate per stage on the valid bit that
                   kinds                                          enters it, in place of one gate open
                                                                  while any stage is valid (87% of cycles
                                                                  in banks 0 and 1, for 34% operations)
``hist_bank``      config read data, sweep address        240     gates on the read result and the sweep
``hist_sram``      read data                              192     gate on ``read_q``
``hit_input``      skid register                          128     gate when a word that the table did not
                                                                  take moves into it
``hit_input``      table operation, packet tap            171     gates on their loads
``close_select``   order matrix                           256     gate on any close
=================  =====================================  ======  ==========================================

A stage of the histogram bank that is not clocked keeps a stale
operation. Its valid bit masks it in every use (the SRAM read enable, the
forwarding matches, the write and the config read), so the counts are as
before. The skid register is read only while ``skid_valid`` is set. The
table operation register of ``hit_input`` loads in nearly every cycle of
the workload, so its gate stays open there and saves cells rather than
power.

The waste below was left as it is. The configuration copies in each lane
(``evc_lane``) reload unchanged settings in every cycle, 272 flops and
1.6 mW. A gate needs a write strobe from ``config_unit``, or a comparator
of 68 bits in each lane, which costs more cells than the gate saves. The
event output registers of ``event_queue`` (128 flops, 0.5 mW) drive the
event ports, whose registers must stay on the main tree at the mean clock
arrival that the port budgets count from. The port registers of
``hit_input`` load in 99.6% of cycles of the workload.

Units of other owners hold the rest of the waste:

* ``config_unit``: all 875 flops are ungated, 5.0 mW at their clock pins,
  while the unit is idle through the whole window (its logic draws
  0.001 mW). The lane settings (200 flops), model write data (192), the
  three counter arrays (192) and the read address (48) load only on a
  packet or a counted pulse.
* ``cluster_table``: 900 ungated flops, 5.2 mW, among them the previous
  row's upper bounds (288 flops, 1.6 mW), the stage C operation (140) and
  ``before_q`` (112). Its 104 gates are open in 22.4% of cycles on
  average, and its 8,032 gated flops still take 9.5 mW.
* ``hist_xbar``: 512 ungated flops, 2.9 mW, such as the queue entry valid
  bits (96), the bank address and increment registers (96), the spare
  slots (96) and the queue heads and tails (96).
* ``hist_link``: 68 ungated flops, 0.4 mW.

4. Results
==========

The bench passes all eleven runs in Verilator and in the simulator, and
from an all-ones start with the assertions on, with the figures of
release 1.0 (3.988 hits per cycle in the workload run, 4.000 in the
single-bin run). Each RTL commit was also run through ``make bench`` on
its own.

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``)
first failed on the mutants at ``15461f4``, with 25 of 30 caught. The two
held events of ``model_lookup`` were written as one array under two gated
clocks, which Yosys reads as a memory, so the proofs that set aside
mutants of scan mode and idle RAM pins could not run. Commit ``1097d57``
makes them two registers, which synthesis maps to the same netlist apart
from their names. The checks then pass:

=========================  ==========================  ==========================
Check                      Release 1.0 (run 16)        ``1097d57``
=========================  ==========================  ==========================
Mutants, all               29 of 30 (96.7%)            27 of 30 (90.0%)
Mutants, control           20 of 20                    20 of 20
Line coverage              99.38%                      99.39%
Branch coverage            97.16%                      97.17%
=========================  ==========================  ==========================

The edits moved the draw. Of the three survivors, one is mutant 10 of
release 1.0 (the lost reset of lane 2's read flush synchronizer). The
bench never reads a count of 1,024 or more from bank 5, so a stuck bit 10
of its read data register survives, and in ``hist_xbar`` a stuck bit 4 of
a queue entry's increment survives because no entry merges 16 updates.
Both are bench gaps rather than faults of the change, and both are listed
here.

Cells were counted by synthesis with the flow's script and settings at 4
threads. Each unit was synthesized alone, before (``66da041``) and after
(``15461f4``), with one 7.5 ns clock and without the flow's parameter.
``model_lookup`` is given without ``model_sram`` and ``hist_bank``
without ``hist_sram``. Logic cells include flops and clock gates, and
buffers are counted apart.

=================  =============  ============  ===============  ==============
Unit, per copy     Logic before   Logic after   Buffers before   Buffers after
=================  =============  ============  ===============  ==============
``hit_input``      660            549           41               20
``close_select``   1,513          1,557         85               61
``model_lookup``   991            693           94               41
``model_sram``     147            51            13               0
``hist_bank``      575            577           3                5
``hist_sram``      97             34            9                0
=================  =============  ============  ===============  ==============

A whole lane (``evc_lane`` with lane 0's packet tap) goes from 19,006 to
18,283 logic cells. The block as a whole is given below for release 1.0,
for the flow change of ``66da041`` alone ("Test pins bound by the tester
clock") and with the RTL changes on top of it (``15461f4``). Each was
built to GDS with ``make gds FLOW_THREADS=4``, the last into the folder
``power_a`` of this clone's build folder.

=============================================  ===========  ===========  ===========
Figure                                         Release 1.0  ``66da041``  ``15461f4``
=============================================  ===========  ===========  ===========
Logic cells after synthesis                    92,388       94,484       89,542
Buffers after synthesis                        4,200        4,288        3,923
Clock gates                                    302          302          387
Instances after routing, fillers left out      127,782      127,788      123,095
Standard-cell area after routing (um2)         2,271,545    2,252,284    2,217,859
Flow setup slack after post-route repair (ns)  +0.210       +0.544       +0.473
Clock skew, ``clk_core``, slow, flow (ns)      0.325        0.287        0.428
Power, sign-off's ``power`` check (mW)         98.34        98.47        84.29
=============================================  ===========  ===========  ===========

The power figures of the last two columns come from
``signoff run signoff/anise_evc.toml --only power --out DIR -j 4`` on each
layout, the last through a variant file naming its build folder, which
was not committed. Each run is a sign-off of one check only.

The saving of each change was estimated first, from the run 16 data
alone: the clock pin energy per transition and the tree's 1.5 uW per
register, times the cycles that the new gate closes, with the open share
of each gate taken from the register that drives its enable (or bounded
from above where no register does). The measured figures compare the
layout of ``15461f4`` with that of ``66da041``, so that the flow change
drops out.

=================================  =============  =================
Change                             Estimate (mW)  Measured (mW)
=================================  =============  =================
``model_lookup``, ``model_sram``   6.13           4.39
``hist_bank``, ``hist_sram``       5.38           4.59
``hit_input``                      1.15           1.17
``close_select``                   1.38           1.16
Clock buffers and inverters        (2.92)         3.17
New clock gates, 85                               -0.26
Rest of the block                                 -0.04
Total                              14.04          14.18
=================================  =============  =================

The measured figure of each unit is the change of its registers and
logic. The estimate of each unit includes the tree's share (2.92 mW in
all), which the measurement books to the clock buffers. Without it the
four units were estimated at 11.12 mW and measured at 11.31 mW, each
within 0.5 mW of its estimate. The gates opened as their estimates
assumed: the model lookup's record and side gates in 23.7% of cycles of
lane 0, the histogram stage gates in 33.7% of cycles of bank 0, and the
held events, the skid register and the config read data in 0.3% or
less. The block draws 84.29 mW, 14.3% below release 1.0.

The layout of ``15461f4`` was also run through sign-off's ``slack``,
``electrical`` and ``clocks`` checks, which pass (36, 19 and 16 items),
and through the test pin check and the clock check, which pass at both
corners. Every scan enable of the 387 clock gates is reached, with
+16.802 ns of setup and +0.549 ns of hold at the worst corner. The
figures that moved most are given below.

================================================  ===========  ===========
Figure                                            Run 16       ``15461f4``
================================================  ===========  ===========
Setup, functional, slow (ns)                      +0.269       +0.396
Hold, worst corner (ns)                           +0.046       +0.043
Output setup, ``hit*_ready``, slow (ns)           +1.912       +1.159
Port registers from the mean arrival (ns)         0.039        0.074
Clock skew, ``clk_core``, slow, own check (ns)    0.325        0.428
================================================  ===========  ===========

The latest register of ``clk_core`` is now a histogram bank's
``history1_data`` behind its new stage gate. The output slack on
``hit*_ready`` fell by 0.75 ns with the new tree, which leaves about
+0.41 ns at the eco revision's 50% budget if the eco is built on this
base. The eco was not built.

5. Not checked
==============

* The whole sign-off was not run on either new layout. Sign-off's
  register, equivalence and gate-level checks were not run on the new
  RTL.
* The layout of ``15461f4`` was not rebuilt for ``1097d57``, whose
  synthesized netlist differs from it only in the names of the 328 held
  event registers.
* The SRAM power is the sign-off command's, which gives the read and
  write energy of a macro in proportion to the product of the duties of
  its enable and its read or write pin, as if they were independent. In
  these wrappers they are one signal. By the kit's Liberty energies at the
  access rates of the workload, the four model SRAMs would draw about
  4.7 mW and the six banks about 7.4 mW, against 3.2 mW for all ten in
  sign-off's figure. This was computed by hand and not checked by a run.
* Glitch power is left out, as the sign-off command notes.
* The workload holds ``hit*_valid`` and ``evt*_ready`` high through the
  window, so the gates on the port side were not measured with idle
  lanes.
