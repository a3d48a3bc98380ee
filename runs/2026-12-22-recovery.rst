=====================================
Area and power recovery, release 1.1
=====================================

1. Purpose
==========

Release 1.0 had 92,388 logic cells (run 12) against a plan of 37,200 and a
sign-off plan of 64,000, on a die of 6.13 mm2, and drew 98.34 mW in the
workload window. This record covers the RTL changes of release 1.1, the
layouts that judged them (runs 18 and 19), the build of the frozen RTL at the
new outline, and its first whole sign-off (run 20). The cells by unit and
structure that decided the changes are in ``2026-12-22-cell-budget.rst``, the
crossbar and configuration cuts in ``2026-12-22-crossbar-config.rst``, the
clock gating of the lane units in ``2026-12-22-power.rst`` and the test pin
bound in ``2026-12-22-test-pins.rst``.

2. RTL changes
==============

The owner arrays held 36% of release 1.0's cells (8,239 of 14,520 in each
cluster table), so the first change replaced them by one owner row
(specification, section 4.1), after two reviews of the changed plan
(design review, sections 4 and 5). The row holds the current row up to the
last pixel and the previous row beyond it, so it has half the elements,
renames half as many on a merge, and needs no row-end copy. It relies on
raster order inside a row, which ``hit_input`` now enforces: a pixel at or
left of the row's last pixel is discarded and counted as an error.

The counts below come from the flow's synthesis of the whole block, in the
order the changes landed. Every testbench run passed after each of them with
the release 1.0 figures (3.988 hits per cycle, 4.000 in the single-bin run).

=====================================================================  ===========  ======
Change                                                                 Logic cells  Flops
=====================================================================  ===========  ======
Release 1.0 (``9e475cb``, run 12)                                      92,388       19,855
Owner row, eviction order kept as an order of use (``be99244``)        75,639       17,019
Column decodes shared, one gate a test (``80eea33``), crossbar and     67,564       16,326
configuration cuts, count to 31, lane-held settings (``1d5b5c4``)
Outer-column flags in place of the extent (``0cba2ca``)                64,471       15,310
Clock gates for hold multiplexers in the lane units                    61,604       15,310
Frozen RTL (``00c0c48``): held entries as registers, crossbar read     62,103       15,310
kept in range
=====================================================================  ===========  ======

Two attempts at the owner row's column logic are worth noting. Writing the
column tests as compares of each column number gave 9,940 cells in a table;
decoding the group number and the offset inside a group once gave 9,851, and
folding the controls into those decodes, with an empty column's entry number
left as it was, gave 9,018. A trial with the renaming of the row taken out
(not a design) measured that renaming at 1,580 cells a table.

3. Layouts
==========

Each layout ran the whole flow, 2.5 to 3.5 minutes at eight threads.

===  =======  =================================  ========  =========  ========  ====  ==========  =====
Run  Commit   RTL and outline                    WNS (ns)  Hold (ns)  Overflow  DRC   Cell area   Util.
                                                                                      (um2)       (%)
===  =======  =================================  ========  =========  ========  ====  ==========  =====
18   be99244  owner row, outline from synthesis  +0.316    +0.063     39        0     1,890,745   54.2
19   970de5c  lane units gated, outline from     +0.550    +0.083     79        0     1,637,393   54.6
              synthesis
20   2bc3e2b  frozen RTL, frozen outline         +0.576    +0.063     68        0     1,633,936   54.4
===  =======  =================================  ========  =========  ========  ====  ==========  =====

The overflow is counted at global route in gcell edges over adjusted
capacity, and every run routed with no violation. The overflow sits at the
mouth of the channel between histogram banks 2 and 3, where the bank
pipelines meet the south band (x about 2,170 um, y 430 to 510 um):

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:11 usage:14 congestion:3
        bbox = (2246.4000, 482.4000) - (2253.6000, 489.6000) on Layer -

The frozen outline follows from the netlist's standard-cell area
(1,221,951 um2) as the specification, section 2.1, derives it: core
4,286.4 x 1,069.7 um and die 4,306.56 x 1,092.42 um, 4,704,572 um2 against
6,134,813 um2 in release 1.0.

4. Sign-off of the frozen base
==============================

Run 20 is the whole sign-off of the frozen base (``2bc3e2b``), 17 minutes at
ten cores. Every check passed but two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 637 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       13 of 20 items passed, 0 s
           fail power_mw: 61.785, recorded as 98.341 (within 1.97)
   SIGNOFF FAIL anise_evc-base (not signed off): 28 passed; failed: mutants, record

The record check compares the figures with release 1.0's rows of
``signoff.csv``, which a run with ``--record`` renews. The mutants are
covered in ``2026-12-22-mutants.rst``. The main figures are given below.

=========================================  ==============  ==============
Figure                                     Release 1.0     Run 20
=========================================  ==============  ==============
Logic cells (sign-off's count)             92,388          62,103
Flip-flops                                 19,855          15,310
Die area (um2)                             6,134,813       4,704,572
Standard-cell area, routed (um2)           2,271,545       1,633,936
Utilization, routed                        52.2%           54.4%
Power in the workload window (mW)          98.34           61.78
Setup, worst, slow (ns)                    +0.269          +0.288
Hold, worst, fast (ns)                     +0.046          +0.055
Clock skew, sign-off (ns)                  0.178           0.285
Port registers against the mean (ns)       0.039           0.045
Static IR drop                             0.112%          0.156%
DRC (main deck), LVS                       clean           clean
=========================================  ==============  ==============

5. Power by group
=================

``make power-groups`` sorts sign-off's power of each instance into groups.
Release 1.0's figures are those of ``2026-12-22-power.rst``.

=================  ===========  ========
Group              Release 1.0  Run 20
=================  ===========  ========
Registers          51.19 mW     29.75 mW
Clock tree         22.91 mW     15.71 mW
Logic              20.79 mW     12.93 mW
SRAMs              3.23 mW      3.21 mW
Ports and rest     0.23 mW      0.18 mW
Total              98.34 mW     61.78 mW
=================  ===========  ========

Most of the saving comes from the cells that are gone (4,545 fewer flip-flops
and 30,000 fewer logic cells) and from the clock gates that replaced hold
multiplexers. The cluster tables' registers still draw 13.3 mW, of which 5.8
mW is clock pin power of registers that load the value they hold, mostly the
owner row's groups on a pixel that changes no element of the group. That is
listed as open, since the RTL is frozen.

6. Not checked
==============

Mutants are short of the bar (section 4). The kit's extra rule decks ran
separately and did not finish (``2026-12-22-extra-decks.rst``). Density was
not checked, as in release 1.0.
