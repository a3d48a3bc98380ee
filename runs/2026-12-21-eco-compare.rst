==============================================
Clock cells and instance count of the eco
==============================================

1. Purpose
==========

The eco revision is made by a script on the base's routed database. The
specification (section 9, ECO revision) allows no clock cell to be added,
moved or resized, and at most 3% of the base's instances, fillers not
counted, to be added or moved. ``make check-eco`` compares the eco's routed
database with the base's on both counts and fails on any clock difference
or a share above 3%.

2. What the check compares
==========================

The layout tool holds one database per session, and a second ``read_db``
is refused. ``scripts/eco_listing.tcl`` therefore lists each
database in a session of its own, and ``scripts/compare_eco.py`` compares
the two listings. The clock network is traced from the ports ``clk_core``
and ``clk_evt`` through every cell that the Liberty marks as a buffer, an
inverter or a clock gate (the latter from its clock pin only), up to the
register and SRAM clock pins. Names play no part in the trace. Each listing
holds the cross-checks below, and a cross-check that fails on either side
fails the comparison.

=======================  ==========================================================
Cross-check              Traced set held against
=======================  ==========================================================
``signal_type``          every net of signal type CLOCK in the database
``timer_nets_CLOCK``     the timer's clock network of that clock (functional SDC)
``timer_sinks_CLOCK``    the timer's register and SRAM clock pins of that clock
=======================  ==========================================================

The comparison covers the items in the following table. Instances are
matched by name, and positions are compared exactly in database units.

================  ======================================================  ==========
Item              Compared                                                On change
================  ======================================================  ==========
Clock cell        master, origin, orientation, kind, clock                fail
Clock net         clock, driver pin, signal type, sinks                   fail
Clock net wire    length and a checksum of the routed path                note
Instance added    name not in the base                                    counted
Instance moved    same name, other origin or orientation                  counted
Instance resized  same name and place, other master                       reported
Filler            ``sg13g2_fill_*`` or ``sg13g2_decap_*`` gone or moved   listed
================  ======================================================  ==========

Added and moved instances are counted against ``ECO_MOVE_LIMIT_PCT`` (3) of
the base's instances without fillers. A cell that is both moved and resized
counts as moved. Resized and removed instances and removed fillers are
reported and not counted. A missing file, a cut-off listing (no end line,
or counts that disagree with it) or any line that can't be parsed fails the
comparison. The full lists go to ``build/eco_compare/compare.rpt``.

3. Base against itself
======================

The routed base in the build folder (post-route stage, built from the
files of commit ``7f4cd55``) was compared with itself by ``make check-eco
ECO_ODB=<absolute path of the base>`` with the comparison of commit
``3155cc0``, the absolute path keeping make from looking at the base's
stage rules. Both listings took about 3 s and the comparison 13 s. Every
cross-check passed on both sides.

The figures of that run are given below.

==================================  ==========
Figure                              Value
==================================  ==========
Clock nets (clk_core, clk_evt)      4,476 (4,413, 63)
Clock cells compared                4,474
Clock net sinks                     24,345
Register and SRAM clock pins        19,871 (19,648, 223)
Clock differences                   0
Clock nets routed again             0
Base instances without fillers      127,782
Added, moved, resized, removed      0, 0, 0, 0
Share added or moved                0.000% (limit 3%, 3,833 instances)
Fillers in the base                 773,863
Fillers removed from the base       0
Verdict                             PASS
==================================  ==========

The clock cells are 1,026 buffers, 3,146 inverters and 302 clock gates
(``sg13g2_slgcp_1``).

4. Failing cases
================

Both cases copy the eco's routed database where it exists and the base's
before that. The runs below started from the base, with the comparison of
commit ``a2e4d39``.

``make test-check-eco-clock`` moves the first buffer by name that drives a
clock net four sites east (``tests/cases/moved_clock_buffer.tcl``), leaving
its wires as they are. The comparison gives one clock difference and one
moved instance:

.. code-block:: text

   moved clock buffer: clkbuf_13_0_0_clk_core sg13g2_buf_16 on clknet_13_0_0_clk_core
   FAIL clock: clock cell clkbuf_13_0_0_clk_core (sg13g2_buf_16) moved from (713.76, 691.74) R0 to (715.68, 691.74) R0
   the eco comparison refused the moved clock buffer, as it must

``make test-check-eco-count`` moves every 25th standard cell by name that
touches no clock net one site east and adds 100 unconnected buffers
(``tests/cases/many_moved.tcl``). The clock network is unchanged and the
count fails:

.. code-block:: text

   moved 4137 of 103443 cells off the clock network, added 100 buffers
   added or moved                         4,237  3.316% of the base, limit 3%
   FAIL count: 4,237 instances added or moved, 3.316% of 127,782, above the limit of 3%
   the eco comparison refused the count, as it must

A scratch copy of the base with one clock inverter resized
(``clkbuf_0__000706_``, ``sg13g2_inv_1`` to ``sg13g2_inv_2``) and a buffer
inserted before one ``clk_evt`` register was also compared. It failed with
five clock differences (the resize, the added cell, the new net, and the
sink removed from and added to the leaf net), and the leaf net was noted
as routed again. A listing cut short in its fifth line failed as unparsed, and
``make check-eco`` without the eco's database stops at make's missing
prerequisite.

5. Eco revision
===============

The eco script of commit ``e95b56a`` was merged into this branch (merge
``c606d08``) and built by ``make -o BUILD/post_route/anise_evc.odb -o
BUILD/post_route/anise_evc.spef eco FLOW_THREADS=4`` in 93 s, the two
``-o`` options keeping make from rebuilding the base, whose synthesis
stamp the merged RTL assertion changes had made stale. ``make check-eco``
was then run with the same options on the eco's database, with the
comparison of commit ``3155cc0``. Every cross-check passed on both sides.

The figures of the eco are given below, beside the eco script's own
``changes.rpt``.

==================================  ====================  ==============
Figure                              ``make check-eco``    ``changes.rpt``
==================================  ====================  ==============
Clock cells compared                4,474                 n/a
Clock differences                   0                     n/a
Clock nets routed again             0                     n/a
Base instances without fillers      127,782               127,782
Added                               91                    91
Moved                               68                    68
Moved and resized                   35                    n/a
Resized in place, removed           0, 0                  0, n/a
Share added or moved                0.124% (limit 3%)     0.12%
Fillers removed from the base       1,528                 n/a
Fillers placed in the eco           1,196                 n/a
Verdict                             PASS                  n/a
==================================  ====================  ==============

The 68 moved cells are the port buffers of the moved event pins (66 output
and 2 input buffers), 35 of them sized up from ``sg13g2_buf_1`` or
``sg13g2_buf_2``. The 91 added cells are repeaters, 41 of them named by the
capacitance repair and 50 by the wire length repair. Both failing cases were run again
from the eco's database and failed as in section 4. The clock case named
the same buffer, and the count case gave 4,394 added or moved (3.439%),
the eco's own 159 included.

6. Failed or not checked
========================

* Both listings are timed with the functional SDC at 40% budgets, at the
  slow corner alone. The eco's 50% budgets change no clock definition.
* Clock nets routed again are noted and do not fail, because the limit
  names cells. Sign-off's clock and timing checks judge the routed tree.
* Clock nets and cells are matched by name, so a renamed but otherwise
  equal clock cell or net counts as removed and added and fails.
* Fillers are known by the master patterns above. The block holds no
  decap cells, and antenna diodes (3,089) and tie cells count as
  instances.
* The bad copies are not legal layouts: moved cells overlap their
  neighbours and keep their old wires. They serve the comparison only.
* When the cases start from the eco, the eco's own added and moved cells
  add to the count case's share.
* The eco's sign-off, its timing and its equivalence proof were not run
  here. The eco's build of section 5 came from the branch's merge, not
  from a clean checkout.
