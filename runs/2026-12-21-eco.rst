=============================================
Eco revision: east event pins, 50% budgets
=============================================

1. Purpose
==========

The eco revision moves the 68 event pins of lanes 2 and 3 to the east edge
and holds every hit and event port to 50% of its clock's period. It is made
by ``eco/eco.tcl`` on the base's routed database (``make eco``, about
1 min 20 s on 8 threads), with no RTL change, no clock cell added, moved or
resized, and at most 3% of the base's instances added or moved. This record
covers the three builds that led to the script as committed, the first
whole sign-off of the eco (run 14), and the runs that showed that sign-off
does not judge the eco's own budgets (run 15), with the own check that
does.

2. Builds of the script
=======================

Each build routes the changed nets by an incremental global route and a
detailed route of those nets alone, and runs to its end in about 80 s, so
each was judged on its extracted wires rather than at global route. The
first build moved the pins and their port buffers and routed the changed
nets again, with no repair. Timed on the extracted wires it met
every budget (setup +0.212 ns), but the wires that the move lengthened were
left unbuffered. An event queue's output flop drove 1.5 mm of wire alone:

.. code-block:: text

   3  0.194  1.219  1.165  2.442 ^ g_lane[2].u_lane.u_event_queue.evt_data_q[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   1  0.011  0.111  0.475  2.918 ^ output34355/X (sg13g2_buf_1)

The same build's report after the first extraction showed -2.275 ns on
lane 2's ready path. That figure came from the wires of the base, because
an extraction reaches the timer only through ``-for_timing`` or a written
and read SPEF. The script now extracts with ``-for_timing``.

The second build ran ``repair_design -max_wire_length 600`` on the whole
block. The repair cut 784 long wires, 716 of them routed nets of the base,
with 1,112 buffers in 752 nets, and left setup at -0.176 ns. The third
build, the one committed, holds every other signal net while the repair
runs on the 136 nets of the moved port buffers, at a longest wire of
1,000 um. The repair gives 1,472 um as the repeater distance of least delay,
so each route of 1.5 to 1.8 mm gets one repeater near its middle.

============================================  ========  ========  =========
Build                                         Setup     Cells     Slew at
                                              (ns)      added     queue Q
============================================  ========  ========  =========
1, pins and buffers moved, no repair          +0.212    0         1.219 ns
2, repair of every net at 600 um              -0.176    1,112     n/a
3, repair of the moved nets at 1,000 um       +0.210    91        0.114 ns
============================================  ========  ========  =========

3. Sign-off of the eco
======================

Run 14 is the whole sign-off of the eco's variant, on commit ``1148f61``
(the eco as committed at ``977f8a6``), with ``--record``. It gave SIGNOFF
PASS in 39 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 746 s
   PASS  slack        36 of 36 items passed, 978 s
   PASS  sdc          23 of 23 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  lvs          11 of 11 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 2337 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anise_evc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check compares the eco's layout with the base's routed DEF
and finds no change of ports, logic, clock tree or outline. It counts 91
cells added, 68 moved (35 of them resized too), none removed and 257 nets
routed again. The table below compares the eco with the base's run 12.

=============================================  ==============  ==============
Figure                                         Base, run 12    Eco, run 14
=============================================  ==============  ==============
Port budgets, hit and event lanes              40%             50%
Setup, worst over modes and corners            +0.269 ns       +0.272 ns
Hold, worst over modes and corners             +0.046 ns       +0.046 ns
``hit0_ready`` output setup, slow              n/a             +1.162 ns
Cell area                                      2,271,545 um2   2,272,785 um2
Wire length                                    7,839,830 um    7,917,187 um
Power, workload                                98.34 mW        98.42 mW
IR drop, VDD and VSS                           0.112%, 0.072%  0.112%, 0.072%
Clock skew (sign-off)                          0.178 ns        0.175 ns
DRC, LVS, routing, antennas                    clean           clean
=============================================  ==============  ==============

``make check-eco`` compares the eco's clock cells with the base's and
counts the changes (``2026-12-21-eco-compare.rst``): no clock difference
over 4,474 clock cells, and 159 instances added or moved, 0.124% of the
base's 127,782 without fillers. ``make eco-equiv`` proves the eco's netlist
equal to the frozen RTL with scan enable low (EQUIVALENT, 33 s), and
``make eco-scan-sim`` and ``make eco-xcheck`` pass on the eco's netlist.
``make eco-check-clocks`` measures the same skew and insertion delay as
the base within 2 ps.

4. The eco's budgets are judged
===============================

The locked limits hold the lane ports at 40%, and the eco's sign-off file
adds entries at 50%. A run of the ``sdc`` check on the eco with its SDC
read at 40% (``-D port_budget_pct=40``, commit ``1148f61``) passed. Sign-off
binds the first entry that matches a port and merges the locked limits
ahead of every other file, so the 50% entries are never reached. Run 15
repeated the run with the eco's file listed ahead of the locked limits
(commit ``4900b62``), and it passed again:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 1446 s
   SIGNOFF PARTIAL anise_evc-eco (not signed off): 1 passed; not run: ...

The order was put back (commit ``df8c43e``). The eco's own budget target
is listed in ``signoff/pending`` as a tool item, and the own check ``make
check-eco-budgets`` stands in for it. It reads the functional SDC on the
eco's database with the budget that the eco's sign-off file gives, and
holds every one of the 272 hit and event ports to the eco's 50%. On the
eco it passes, and its test reads the same file with the budget at 40% and
is refused:

.. code-block:: text

   lane ports 272, without a delay 0, under the target 0, least budget 50.0%, target 50%
   FAIL hit0_ready: output delay 3.000 ns is 40.0% of clk_core, under 50%
   the port budget check refused the eco SDC at 40%, as it must

The eco's timing at 50% is judged in full by sign-off's ``slack`` check,
since the SDC that it reads sets every lane port at 50%.

The picture below shows the north-east corner of the eco (``make
picture-eco``, from the eco's routed DEF, 418 x 397 um, supply wires left
out): the moved pins on the east edge, the routes that reach them along
Metal3 and Metal5 from the event queues to the west, and the filler rows
of the corner.

.. image:: ../doc/images/anise_evc_eco_east.png

5. Not checked
==============

DRC ran the kit's main deck only, as for the base. The moved pins' routes
were judged by the timer and sign-off's electrical check alone, and no
crosstalk analysis was run on them. The eco's timing models and SPEF are
those of ``make views`` (``2026-12-21-views.rst``).
