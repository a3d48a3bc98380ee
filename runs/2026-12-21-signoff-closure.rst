==========================================
Closing the base: both corners, ECO, feeds
==========================================

1. Purpose
==========

Runs 5 and 6 left three misses between the base revision and a verdict:
hold at the fast corner on four scan inputs, one SRAM output over its
capacitance limit, and a DRC that had never finished. The IR drop was
also fed over every strap, which shows little. This record covers the
runs that closed them, and the whole sign-off runs 7 to 10 on the
result.

2. What was run
===============

Every layout was built by ``make gds`` in a clean clone, with the build
folder emptied first and 8 layout threads. Every sign-off run is
``signoff run signoff/anise_evc.toml -j 12`` in that clone, with the
lock compared, and ran alone on the machine (15 cores, 47 GB).

====  =======  ==========================================================
Run   Commit   What
====  =======  ==========================================================
7     6a96d7c  Whole run on the layout of ``1e86df7`` (the commit changes
               only the sign-off configuration: the kit's extra DRC rule
               decks left out). Flow builds and partial sign-off runs of
               the experiments below ran beside it; the kernel's
               out-of-memory killer ended it after 49 min 58 s, with no
               verdict. DRC, LVS and routing had not reported.
A, B           Experiments on a scratch build: a global capacitance margin
               of 15% (A), and slew and capacitance margins of 15% (B),
               in the tree stage's repair. Not committed.
C              Experiment: both corners loaded from the tree on, hold
               repaired at each, and a 55 fF limit on the SRAM outputs.
               Committed as ``6c672a1``.
D              Experiment: C with the new post-route ECO stage, checked
               with ``signoff run --only slack,electrical`` in its own
               folder. Committed as ``d1ec1c9``.
8     8538957  Whole run. The machine was shut down 40 minutes into it,
               before DRC, LVS, routing and IR reported; no verdict.
9     8538957  Whole run on a new build of the same commit
               (``make gds`` took 5 min 29 s, the run 41 min). Verdict
               SIGNOFF FAIL: every check passed but ``size`` (open, on
               the pending list) and ``record`` (no recorded figures
               yet).
10    8538957  Whole run with ``--record`` on the same build, which
               writes ``runs/signoff.csv`` (41 min). Verdict SIGNOFF OPEN
               (section 6).
====  =======  ==========================================================

Runs 8, 9 and 10 read the same layout: the build of run 9 was kept for
run 10, and the stage figures of both builds of ``8538957`` are equal
(setup +0.188 ns and hold +0.053 ns at the post-route stage, 151 nets
routed again).

3. Causes and fixes
===================

**Fast-corner hold.** The flow repaired hold with the slow corner alone
loaded. The four chain heads that missed by up to 30 ps at
``fast_1p32V_m40C`` met hold at the slow corner, where no path had less
than 0.124 ns, so no repair touched them. The tree and global-route
stages now load both the slow and the fast corner (``REPAIR_CORNERS``)
and repair hold at each with a margin of 0.03 ns; the route stage
reads the extracted parasitics of each corner for its reports.

**SRAM output load.** Sign-off scales the nominal extracted capacitance
by 1.12 at the slow corner, so an SRAM output at 61.4 fF nominal reads
68.8 fF against the macro's 64 fF. A global margin in repair (A and B)
was rejected: it rebuilt the trees of the ``test_mode`` paths to the
asynchronous resets and cost 1.43 ns of setup after the tree. The 576
SRAM output pins alone now carry a 55 fF limit in the tree,
global-route and post-route stages (``SRAM_OUTPUT_MAX_CAP``). In C this cleared the
placed loads, but detailed routing still detoured two outputs of bank 3
(``A_DOUT[24]`` at 80 fF and ``A_DOUT[25]`` at 66 fF, nominal).

**Post-route ECO.** A new stage, ``flow/post_route.tcl``, repairs the
routed database: it reads the route stage's database and the parasitics
of each corner, locks every placed cell, removes the fill, repairs loads
and then hold, unlocks only new and resized cells for detailed
placement, destroys the wires of every net that it touched, and routes
them again incrementally before the fill goes back. On this layout it
added 2 load buffers and 74 hold buffers and routed 151 nets again, with
0 router violations. The GDS, the clock check and sign-off read its
layout. The stage's own figures at the slow corner:

.. code-block:: text

   == route
   setup worst slack (ns)                0.188
   hold worst slack (ns)                 0.027
   == post_route
   setup worst slack (ns)                0.188
   hold worst slack (ns)                 0.053
   routing violations                  0
   nets routed again                 151

**Feed points.** The IR analysis was fed over every TopMetal1 strap.
``scripts/power_sources.tcl`` now writes the chip's feed points, where
TopMetal2 straps every 150 um of each net cross the TopMetal1 stripes
of the same net (602 points on VDD, 621 on VSS), into
``signoff/power_sources.toml``, which the sign-off configuration
includes. ``make check-power-sources`` checks that the committed list
matches the layout.

**DRC time.** The kit's extra rule decks ran on one core each for over
an hour in run 5 before the main deck started. They are left out of the
whole run (``extra_rules = false``), as sign-off does by default in a
release above 10,000 cells. The main deck now finishes in the run.

4. Results of run 9
===================

=============  =======  =====================================================
Check          Verdict  Detail
=============  =======  =====================================================
lock           pass     2 of 2
design         pass     14 of 14
size           open     104,071 logic cells against at most 96,000 (pending)
bench          pass     15 of 15, bench_hits_per_cycle 3.988
coverage       pass     lines 99.4%, branches 96.9%
structure      pass     6 of 6
grid           pass     7 of 7
crossings      pass     10 of 10
equiv          pass     6 of 6, with ``scan_en`` and ``test_mode`` at 0
gatesim        pass     22 of 22
mutants        pass     27 of 30 caught (90%); control 20 of 20
antenna        pass     1 of 1
placement      pass     3 of 3
macros         pass     11 of 11
rtl            pass     6 of 6
power          pass     97.3 mW at the typical corner, from the workload run
parasitics     pass     3 of 3
electrical     pass     19 of 19
slack          pass     36 of 36
corners        pass     12 of 12
exceptions     pass     3 of 3
constrained    pass     19 of 19
clocks         pass     16 of 16
sdc            pass     23 of 23
ir             pass     0.112% on VDD, 0.094% on VSS, at the feed points
lvs            pass     11 of 11, SRAMs as black boxes (the kit's)
routing        pass     6 of 6
drc            pass     3 of 3, 590 rules of the main deck, 0 markers
goals          pass     1 of 1
record         error    ``runs/signoff.csv`` had no row for the base
=============  =======  =====================================================

Not applicable: ``frozen``, ``rebuilt``, ``levels`` and ``faults``.

Excerpts of the run's log:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 34 s
           fail cells: 1.0407e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  mutants      2 of 2 items passed, 648 s
           note: survivor 10 (all): rtl/sync_bit.sv:18: g_lane[2].u_lane.u_event_queue.u_read_flush_sync.sync_q is never reset
           note: survivor 16 (all): rtl/evt_reset.sv:20: u_evt_reset.sync_q[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
           note: survivor 28 (all): rtl/hist_xbar.sv:266: 'entry_addr[i] == head_addr' stuck at 0, in the logic of u_hist_xbar.g_lane[3].g_voq[3].match
   PASS  electrical   19 of 19 items passed, 1074 s
   PASS  slack        36 of 36 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 1748 s
           note: static, with ideal supplies: VDD at the 602 points of power.sources; VSS at the 621 points of power.sources
   PASS  lvs          11 of 11 items passed, 2020 s
   PASS  routing      6 of 6 items passed, 2387 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2466 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for anise_evc-base: run once with --record, and commit it
   SIGNOFF FAIL anise_evc-base (not signed off): 28 passed; failed: record; open: size; not applicable: frozen, rebuilt, levels, faults

The worst items of the report:

.. code-block:: text

   hold/func/fast_1p32V_m40C  0.047867 ns, g_lane[0].u_lane.u_model_lookup.sram_write_q$_DFF_PP0_/Q
                              to g_lane[0].u_lane.u_model_lookup.u_sram.u_macro/A_WEN
   setup/func/slow_1p08V_125C 0.21735 ns, g_bank[4].u_bank.match_write$_DFF_P_/Q
                              to g_bank[4].u_bank.rd_rdata[24]$_DFFE_PP0P_/D
   capacitance/func/slow_1p08V_125C  worst g_bank[2].u_bank.u_sram.u_macro/A_DOUT[3] 52.22 fF (at most 64)
   slew/func/slow_1p08V_125C         worst g_bank[5].u_bank.u_sram.u_macro/B_WEN 0.3513 ns (at most 0.5952)
   drop/VDD  0.11192 % (at most 3), 1.34 mV at clkbuf_21_19__f_clk_core (2132.12, 952.107)
   drop/VSS  0.094083 % (at most 3), 1.13 mV at clkbuf_2_0_0__000713_ (1935.34, 706.502)

5. Before and after
===================

Sign-off's worst slack by mode and corner, run 6 (commit ``1e86df7``)
against run 9 (commit ``8538957``):

=====================  ===========  ===========  ===========  ===========
Mode and corner        Setup run 6  Setup run 9  Hold run 6   Hold run 9
                       (ns)         (ns)         (ns)         (ns)
=====================  ===========  ===========  ===========  ===========
func slow_1p08V_125C   +0.150       +0.217       +0.124       +0.173
func typ_1p20V_25C     +2.862       +2.994       +0.027       +0.113
func fast_1p32V_m40C   +3.391       +3.468       -0.030       +0.048
shift slow_1p08V_125C  +4.750       +4.924       +0.124       +0.173
shift typ_1p20V_25C    +5.919       +6.013       +0.027       +0.113
shift fast_1p32V_m40C  +6.529       +6.584       -0.030       +0.048
=====================  ===========  ===========  ===========  ===========

=======================================  ===============  ================
Figure                                   Run 6            Run 9
=======================================  ===============  ================
Worst SRAM output load, slow corner      68.8 fF (fail)   52.2 fF
Clock skew (sign-off's figure)           0.222 ns         0.162 ns
Mean ``clk_core`` arrival, slow corner   2.392 ns         2.408 ns
Port register offset from the mean       0.052 ns         0.056 ns
Clock pin slew, typical corner           61 ps            60 ps
Static IR drop, VDD and VSS              0.09%, 0.08%     0.112%, 0.094%
                                         (every strap)    (feed points)
Cell area without macros                 2,352,346 um2    2,333,079 um2
Utilization                              53.6%            53.2%
Wire length                              not kept         8,323,824 um
DRC                                      not run          0 markers
=======================================  ===============  ================

6. Run 10 and the verdict
=========================

Run 10 repeated the whole run on the build of run 9 with ``--record``,
which wrote the run's 18 main figures to ``runs/signoff.csv``. Every
figure of its report but the RTL simulation's run time equals run 9's,
and every check but ``record`` gave the same verdict as in run 9. Its
last lines:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN anise_evc-base (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The base revision is SIGNOFF OPEN: the cell count on the pending list is
the only item that fails. From now on a whole run compares its main
figures with the committed file.

7. Own checks
=============

``make own-checks`` on the build of run 9 passed every own check and its
failing case: floorplan, clock trees at the slow and fast corners, scan
shift, four-state outputs, feed points, the what-if and the bench. The
clock check read a ``clk_core`` skew of 0.332 ns and a latest arrival of
2.417 ns at the slow corner, and 0.160 ns and 1.105 ns at the fast
corner. The what-if of the eco revision's 50% port budgets on the placed
design left +1.125 ns on the worst port path (``evt_ready`` to
registers). Its worst functional path at placement is an internal one at
-0.049 ns, within the placed target of -0.375 ns.

8. Open
=======

* The cell count is over the bar (pending row ``anise_evc:size:cells``).
  Synthesis at high effort gave 102,108 logic cells and the area goal
  gave the same netlist as the default (both tried on commit ``8538957``,
  not committed), so synthesis settings alone don't close it; the owner
  arrays of the grow loop are the cost (run 1).
* DRC ran the main deck only. The kit's extra rule decks were not run,
  and sign-off did not check metal density; the block has no metal fill.
* Three mutants survive within the bar (10, 16 and 28); the reasons are
  in ``2026-12-21-bench.rst``.
* The flow still times ``scan_en`` and ``test_mode`` as ``clk_core``
  inputs with a 3.0 ns budget, and sign-off holds both pins in both
  modes, so a shift-to-capture change of ``scan_en`` is timed nowhere.
* The ECO revision and the hand-off views (LEF, Liberty per corner) are
  not built.
