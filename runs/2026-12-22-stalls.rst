=====================================
One-cycle row repairs and frame ends
=====================================

1. Cause
========

Release 1.1 held a lane's ``hitN_ready`` low for one cycle at a frame-end
word that carried a pixel, at a word that needed an applied row end and at
a word that started a new frame (design review O6, P1 and P2). The frame
end ran in two passes in stage C, because the entry that the pixel took
could close twice in one cycle and its close slot holds one record, and
``hit_input`` sent each row repair as an operation of its own ahead of the
word. The requirements allow a stall only on overflow, and every frame of
normal traffic ends on such a word.

2. Change
=========

The specification and the interface specification were changed first
(commit ``e7d8612``), reviewed (design review, section 6, Q1 to Q7), and
changed again before the RTL was frozen and reviewed once more (R1 to R4).
The RTL follows them.

* ``hit_input`` sends the repair with its word, and a word whose pixel is
  discarded carries its repair alone. A word that breaks the row order and
  the band counts two errors in one cycle.
* Stage C applies the repair first. The open bits, the bits of entries with
  a pixel in the current row and the previous row's last column, as the word
  sees them after its repair, are formed a cycle ahead, so that the repair
  stays off the grow loop.
* Row ends, frame ends and repairs write no element of the owner row. The
  previous row is the part of the row up to ``prev_limit``, and reads beyond
  it are empty.
* A frame-end word's pixel sends its entry's frame-end record to one
  frame-end slot, which sorts by the entry number of its record. Close
  selection orders a batch by repair, early and row-end steps, and a slot
  served in a cycle takes a new record in the same cycle.
* Registers that loaded through hold logic now load through clock gates:
  the event counters, the packet header and payload, the hit port and
  event data registers, stage C's word fields, the expected row and last
  column of ``hit_input``, and the eviction order bits. An owner row group
  that a pixel passes is clocked only when it holds a valid element.

The model needed no change, since its one-word-at-a-time close order is
the one that the block now keeps in every cycle.

3. Size
=======

The first RTL that took each word in one cycle synthesized to 67,683 logic
cells, over the ceiling of 64,000. Synthesis of variants with the repair
held off and with the frame-end slot removed put 3,020 cells on the
repair's logic and 1,500 on the slot, most of it timing repair of the grow
loop by synthesis. Forming the repaired view a cycle ahead, one frame-end
slot in place of two, the bound ``prev_limit`` in place of clearing columns,
and the clock gates above brought the count down, as below.

==========================================  ==========  ==========
Synthesis (``make synth``)                  Release     This RTL
                                            1.1         (4e1ce3b)
==========================================  ==========  ==========
Logic cells                                 62,103      63,982
Flip-flops                                  15,310      15,734
Clock gates                                 391         433
Standard-cell area (um2)                    1,221,951   1,255,648
==========================================  ==========  ==========

``make sizes`` gives the cluster table 8,794 cells per lane (8,366 in
release 1.1) and close selection 1,552 to 1,572 (1,195 to 1,243).

4. Timing and layout
====================

The grow loop was judged at placement before any route (``make
loop-timing``): +0.725 ns into the tables, +0.413 ns with sign-off's 5%
derate applied to the data arrival. Its worst path runs from close
selection's slot state through the commit into the left-neighbour flag.

Global routing of this RTL at the release 1.1 settings left 7 gcell edges
over by one track, 5 of them in lane 2's cluster table under the model pair
of lanes 2 and 3, and 2 at the mouth of the class 1 channel. Trials up to
global route gave the figures below, with the clock tree's latest
``clk_core`` sink at the slow corner after the tree stage, which the clock
check holds to 3.0 ns.

=========================================  ========  ==========  =========  ===========
Placement density, padding, tree buffers   Overflow  Setup (ns)  Hold (ns)  Latest sink
                                                                            (ns)
=========================================  ========  ==========  =========  ===========
0.62, 1 site, 400 um (release 1.1)         7         +0.506      +0.045     n/a
0.62, 1 site, routability mode             7         +0.506      +0.045     2.511
0.61, 1 site, 400 um                       1         n/a         n/a        2.152
0.60, 1 site, 400 um                       1         +0.466      +0.039     2.162
0.60, 1 site, routability mode             1         +0.466      +0.039     2.162
0.59, 1 site, 400 um                       2         n/a         n/a        2.169
0.58, 1 site, 400 um                       1         +0.479      +0.040     2.123
0.62, 2 sites, 400 um                      1         +0.620      +0.046     3.124
0.60, 2 sites, 400 um                      0         +0.467      +0.050     3.114
0.60, 2 sites, 300 um                      1         +0.247      +0.043     2.611
0.60, 2 sites, 600 um                      1         +0.552      +0.054     2.580
0.60, 1 site, soft blockages (below)       1         +0.469      +0.040     2.452
0.60, 1 site, 50% density limit (below)    6         +0.515      +0.047     2.407
=========================================  ========  ==========  =========  ===========

Two sites of padding spread the cells evenly over the core, and the clock
tree's latest sink moved about 1 ns later, past the 3.0 ns that the clock
check holds, so the flow takes 0.60 and one site. That leaves one gcell edge
over by one track at global route, in lane 2's cluster table under the
model pair of lanes 2 and 3, where the capacity is 11 tracks against 17
around it. The target of no overflow is missed by that edge. The placer's
routability mode gave the same placement as the timing-driven one.

The edge's capacity is low because of the power grid. Below each model
SRAM the four TopMetal1 stripes of its ``VDDARRAY!`` band run down through
the cells about 6 um apart, and their via stacks at every rail take 6 of
the 17 vertical tracks of the gcells between them. The last two rows of
the table kept the cells of those bands away from the stacks, from the
core's south edge to each model SRAM's halo. A soft blockage, which global
placement avoids and legalization may use, cleared lane 2's edge, but the
edge over by one track moved to the mouth of the class 1 channel between
banks 2 and 3 (capacity 11, usage 12), where the regular stripe's stacks
stand. A 50% density limit in the same bands, which legalization takes as
a full blockage, left 6 edges over at that mouth. Neither reaches the
target, so neither is adopted. The router reports the edge over its
adjusted capacity with free tracks left on it, and detailed routing ends
with no violation.

With 0.60 and one site the flow routed the base with no violation, setup
+0.528 ns and hold +0.054 ns after the post-route stage, the latest
``clk_core`` sink at 2.177 ns (slow corner), and the eco script added 50
cells and moved 68 (0.14%).

Run 31, a whole sign-off of the base at two sites of padding (commit
``216dbcf``), passed every check but the record, whose file still held
release 1.1's figures. Its other figures were lost with its build folder.
Runs 32 (base) and 33 (eco) then wrote the record file from the layouts at
one site (``b727f1c``), with ``--only size,constrained,slack,routing,power
--record``: setup +0.356 ns and hold +0.049 ns on both, and 58.44 and 58.51
mW. They left release 1.1's cell area and bench figures in the file, which
runs 34 and 35 renewed (``2026-12-23-release.rst``, section 1).

5. Not checked here
===================

The figures above are the flow's own. Sign-off's figures are those of the
runs recorded in the run table.
