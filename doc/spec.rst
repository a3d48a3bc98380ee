=====================================================
anise-evc event classifier: specification and plan
=====================================================

1. Design
=========

anise_evc classifies electron hits for one quadrant of the camera's sensor.
Four hit lanes bring the pixels above the low threshold in raster order, each
over its own column band. Each lane grows clusters in an open-cluster table,
closes a cluster once no later pixel can reach it, looks up the calibrated
energy windows for its size and peak in the lane's response-model SRAM, and
sends one 32-bit event word per kept cluster on its event lane. Every event
also counts in one bin of a per-class energy histogram, held in six two-port
banks behind a four-to-six crossbar. Configuration packets arrive in-band on
hit lane 0 and are answered on event lane 0. What is seen at the ports and
registers is specified in the interface specification.

The block is one flat level with ten SRAMs, so its sign-off timing is the flat
timing. It is delivered in two revisions. The base revision keeps today's pins
and port budgets, and the ECO revision (section 9) is made from the base's
routed database. Both are signed off by one configuration, with the revision
as a variant.

The units are listed below with the plan's cell estimates at the nominal table
depth of 8 and the cells of release 1.1 as built, from a synthesis that keeps
every unit (``make sizes`` on the frozen RTL of commit ``00c0c48``).

=======================  ======  =================================================================  ==========  ============
Unit                     Copies  Function                                                           Plan, each  Built, each
=======================  ======  =================================================================  ==========  ============
``hit_input``            4       Skid buffer, word decoding, row, band and column checks, packet    300         520 to 610
                                 tap
``cluster_table``        4       Owner row, grow loop, merge, early and row-end close, eviction     4,800       8,366
``close_select``         4       One close slot per entry, filter, one record per cycle to lookup   900         1,195 to 1,243
``model_lookup``         4       Model SRAM, classification, event word and histogram update        700         813 to 828
``hist_link``            4       Credited sender toward the crossbar                                250         55 to 56
``event_queue``          4       Asynchronous FIFO of 8 words, ``clk_core`` to ``clk_evt``          700         659 to 662
``evc_lane``             4       Lane settings and the copy of the global settings                              117 to 138
``hist_xbar``            1       Input buffers, merging queues, request-grant-accept arbiter        2,200       7,628
``hist_bank``            6       Read-modify-write pipeline on a two-port SRAM                      400         579 to 592
``config_unit``          1       Packet parser, global settings, counters, reads, clears, replies   1,200       1,938
``reply_merge``          1       Reply stream into event queue 0                                                75
SRAM wrappers            10      Tie-offs, read data registers at the pins                                      34 to 51
Clock, reset and scan            Clock gates, reset synchronizers, bit synchronizers                300         15
SRAM input hold buffers          About one delay cell per SRAM input bit                            500         in layout
Total                                                                                               37,200      60,781
=======================  ======  =================================================================  ==========  ============

The requirements estimate about 32,000 cells, and the table above plans
about 37,200. The flat synthesis of release 1.3 has 62,116 logic cells,
14,842 of them flip-flops and 421 clock gates, at ``TABLE_DEPTH`` 7, against
63,982 at depth 8 in release 1.2, under the sign-off limits' ceiling of
64,000, twice the estimate. The owner row of section 4.1, which the plan's
table predates, and the merging queues of ``hist_xbar`` make most of the
difference to the plan. The close slots of section 4.2 would give 64,397 at
depth 8, over the ceiling, and depth 6 misses the throughput goal (3.936
hits per cycle), so the depth is 7, the depth within 6 to 12 nearest the
estimate that meets the targets.

2. Sizes and margins
====================

2.1 Outline
-----------

The outline is derived from the area estimate below. Standard-cell area is
counted after scan replacement. Utilization is the standard-cell and macro
area over the core area.

=================================================================  ===============
Item                                                               Area
=================================================================  ===============
Scan flip-flops, 7,500 at 64 um2                                   480,000 um2
Other cells, 24,500 at 10 um2                                      245,000 um2
Model SRAMs, 4 at 596.48 x 118.78 um                               283,400 um2
Histogram SRAMs, 6 at 702.83 x 136.97 um                           577,600 um2
Total                                                              1,586,000 um2
Core at 52% utilization                                            3,050,000 um2
Core at 4:1                                                        3,500 x 875 um
=================================================================  ===============

The first synthesis replaced these figures. For release 1.1 the outline is
frozen at the standard-cell area of the netlist at the RTL freeze
(1,221,951 um2, commit ``00c0c48``), times 1.25 for scan replacement and repair,
with the macros at 52% utilization and 4:1 (``CORE_CELL_AREA`` in
``flow/settings.mk``). The core is 4,286.4 x 1,069.7 um and the die
4,306.56 x 1,092.42 um (4,704,572 um2, against 6,134,813 um2 in release 1.0),
which the base revision's sign-off file holds as a goal of at most
4,705,000 um2. The macros stand 702.83 um (histogram) and 596.48 um (model)
tall after turning, so the south band is 367 um under the histogram banks
and 473 um under the model SRAMs, and the lane columns are 692 um wide. The
ten macros and the 294 pins fit this outline, so it needs no margin beyond
52%. As built (base build of the frozen RTL) 52.4% of the core is used after
placement and 54.4% after routing.

The cells of release 1.0 by unit and by structure, from a synthesis that keeps
every unit (``make sizes``, ``runs/2026-12-22-cell-budget.rst``), decided what
release 1.1 changes. The main figures are given below.

=============================================================  ===========  ======
Unit or structure, release 1.0                                 Logic cells  Flops
=============================================================  ===========  ======
``cluster_table``, each of 4                                   14,520       2,233
  Owner arrays: 288 columns, their renaming and row-end copy   8,239        1,152
  Owner window reads                                           1,421        24
  Entry update and merge                                       2,781        928
  Close and eviction                                           1,189        62
``hist_xbar``                                                  9,691        2,312
  Merging queues, 24 of 4 entries                              3,996        1,728
``config_unit``                                                3,520        875
  Model write registers, four copies of one value              742          228
Every other unit                                               21,493       7,736
Total, units kept                                              92,784       19,855
=============================================================  ===========  ======

The owner arrays alone held 36% of the block, so the owner row of section 4.1
replaces them. The other changes remove what served no function: registers
that held the value of other registers (four copies of each model write, six
of each histogram read address, 23 reply and clear registers, and a lane
settings register in ``config_unit`` beside its copy in each lane), hold
multiplexers where a clock gate serves (crossbar outputs, lookup, bank
pipeline, skid buffer), 96 incrementers where a lane writes one queue entry a
cycle, and record fields that no port reads (a cluster's extent, of which the
band rule reads only whether it reaches the band's outer columns, and a pixel
count above 31). With the same behaviour at every port, apart from the
discard of a pixel out of raster order, the flat synthesis falls from 92,388 to 62,103 logic cells, which the changes give as below.

=====================================================================  ===========
Change, flat synthesis in order                                        Logic cells
=====================================================================  ===========
Release 1.0 (run 12)                                                   92,388
Owner row                                                              75,639
Shared column decodes, crossbar and configuration cuts, lane-held      67,564
settings, count to 31
Outer-column flags in place of the extent                              64,471
Clock gates for hold multiplexers in the lane units                    61,604
Frozen RTL (held entries as registers, crossbar read kept in range)    62,103
=====================================================================  ===========

2.2 Stage timing
----------------

A register-to-register stage at the slow corner (1.08 V, 125 C) has the
logic time derived below. The flip-flop figures are read from the kit's slow
Liberty for ``sg13g2_sdfrbp_1`` at about 0.15 ns of clock slew, 0.2 ns of data
slew and 20 fF of load. The 5% late derate is applied to the whole data path.

======================================================  ==========
Item                                                    ns
======================================================  ==========
Clock period                                            7.50
Setup uncertainty                                       -0.20
Setup of the capturing flip-flop                        -0.40
Data path allowed before derate, 6.90 / 1.05            6.57
Clock-to-output of the launching flip-flop              -0.45
Logic and wire per stage                                6.12
======================================================  ==========

The SRAM read stage is tighter. The macros' clock-to-output is 5.3 ns at the
slow corner, which with the derate is 5.57 ns. After the uncertainty and the
setup of the read data register, 1.33 ns is left for the wire from the macro's
pins to that register, which is therefore placed beside the pins.

2.3 Latency
-----------

The requirement is at most 10 ``clk_core`` cycles without contention, from the
acceptance of the word that closes a cluster to the write of its event word into
the event queue. The stages are given below. The RTL takes exactly these 8
cycles when nothing contends, and assertions in the lane check the three
segments (port to table 2 cycles, table to close 1, close to queue write 5) in
every testbench run.

=====  =================================================================  =================
Edge   Register loaded                                                    Unit
=====  =================================================================  =================
0      Port skid register takes the closing word                          ``hit_input``
1      Decoded table operation                                            ``hit_input``
2      Stage B: owner-row reads, early-close compares, hot flag           ``cluster_table``
3      Stage C: match, merge, update, record into its close slot          ``cluster_table``
4      Lookup request and model address                                   ``close_select``
5      SRAM address and enable register                                   ``model_lookup``
6      SRAM read starts at the macro's clock edge                         ``model_sram``
7      Read data register at the macro's pins                             ``model_sram``
8      Event queue write and update into the link                         ``event_queue``
=====  =================================================================  =================

Classification is the logic between the read data register and the queue write.
The reply merge on lane 0 adds no register, so lane 0 has the same count.
Clusters of one lane that close together share close selection, the model SRAM
port and the event queue, so each cluster ahead of another adds one cycle. With
8 cycles the first three clusters closed by the same word still meet 10, and a
longer burst, as at a frame end, is bounded by L0 + k as the interface
specification states. The cluster of a frame-end word's own pixel enters close
selection a cycle after the word's other closes (section 4.1), so alone it
takes 9 cycles. The frame builder files events by that bound.

2.4 Event queue depth
---------------------

The event queue must take the burst of a full table without holding the
lookup. A word written at a ``clk_core`` edge crosses three synchronizer stages
and the output register, so it is presented three to five ``clk_evt`` edges
later and taken at the next edge. A slot freed by that read crosses three
``clk_core`` stages back. The writer therefore sees its first freed slot
between about 60 and 90 ns after its first write, or 8 to 12 ``clk_core``
cycles. A frame end that carries a pixel can close every entry of a lane and
the pixel's new cluster in one word, eight clusters at the nominal depth of
7, and the closed clusters are written one per cycle. The queue's 8 words take
all of them without help from the reader. At larger depths the last clusters
of such a burst can wait a few cycles for a slot, as at depth 12. That wait
counts as contention. In steady traffic a
lane writes at most one event per three cycles (44 million a second), far below
the read rate of 100 million, so the queue never limits throughput.

The Gray pointer synchronizers have three stages, one more than the two-stage
synchronizer that carries the other domain's reset as a flush. A flush
therefore always reaches a side no later than a cleared pointer (section 3.2).

2.5 Histogram link credits
--------------------------

The links from the lanes to ``hist_xbar`` cross up to 1.5 mm and have a
register at each end. A credit spent on one update comes back to the lane after
the six edges listed below, so six credits let a lane send one update every
cycle.

=====  ===========================================================
Edge   Step
=====  ===========================================================
0      Update launched by the lane's link register, credit spent
1      Crossbar's receive register
2      Crossbar's input buffer
3      Update leaves the buffer, crossbar's credit register set
4      Lane's credit capture register
5      Credit counter updated, usable for the launch at edge 6
=====  ===========================================================

The input buffer has as many entries as there are credits, so it never
overflows. When a queue behind it is full, the buffer holds its head, credits
stop returning, and the lane's events wait.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are given in the following table. Clock names in the constraints
equal the port names in every mode.

============  =================  ===========  ===========  ================================================
Clock         Period             Setup unc.   Hold unc.    Sinks
============  =================  ===========  ===========  ================================================
``clk_core``  7.5 ns (133 MHz)   200 ps       50 ps        All logic but the event side, the ten SRAMs
``clk_evt``   10.0 ns (100 MHz)  300 ps       50 ps        Read side of the event queues, event registers
Shift mode    50.0 ns            300 ps       50 ps        Scan chains, on both clock ports
============  =================  ===========  ===========  ================================================

The two functional clocks are asynchronous. The only crossings are the four
event queues (Gray pointers through three-stage synchronizers, and the data
words they qualify), the flush synchronizers and the reset synchronizers. Every
crossing is bounded by a maximum delay of 7.5 ns, with its hold check removed.

3.2 Resets
----------

Each domain has its own active-low reset. The scheme below follows the second
review (cases 2 and 3).

* ``rst_core_n`` is synchronized on assertion as well as release, through two
  flip-flops and then two more. The last one drives the reset of every
  ``clk_core`` flip-flop. The core logic therefore enters and leaves reset at
  ``clk_core`` edges, and the SRAM inputs never change inside their setup
  window, so the model SRAMs keep their contents over a core reset during
  traffic. The core clock must run while the pin is low.
* ``rst_evt_n`` asserts asynchronously and is released through two flip-flops.
* Each side of an event queue is cleared asynchronously only by its own
  domain's reset. The other domain's reset state reaches it through a
  two-flop synchronizer as a synchronous flush. On the write side the flush
  clears the write pointer and its read-pointer synchronizer and shows the
  queue full. On the read side it clears the read pointer, the write-pointer
  synchronizer and ``evtN_valid``. No side can see a half-cleared Gray
  pointer of the other.
* After a core reset, ``config_unit`` clears every histogram bank by a sweep of
  256 zero writes, and the hit lanes stay stalled until the sweep ends. The
  sweep is part of the banks' reset.
* In test mode the pins drive the logic resets directly.

The minimum reset width of 8 cycles of each clock, and what each reset alone
does at the ports, are given in the interface specification, section 8.

3.3 Modes
---------

There are two timed modes. In ``func``, ``scan_en`` and ``test_mode`` are 0 by
case analysis. In ``shift`` both are 1 and both clock ports carry the 50 ns
tester clock. There are eight scan chains. Chains 0 to 6 hold ``clk_core``
flip-flops and chain 7 holds ``clk_evt`` flip-flops, so no chain crosses a
domain and no lockup latch is needed. No chain ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on
the test enable.

Because both modes hold ``scan_en`` and ``test_mode``, the fall of ``scan_en``
from shift to capture and the path of ``test_mode`` through the reset bypass
are timed by an own check on the routed layout. It puts the tester clock on both
clock ports, gives both pins the scan ports' input budget, and must reach the
scan enable of every scan flip-flop and clock gate and every reset pin behind
the bypass, with no negative setup or hold slack at the slow and fast corners.

The implementation flow buffers both pins' trees and repairs their hold, so it
times them as ``clk_core`` inputs with no share of the core period outside the
block, bounded by a maximum delay from the pin derived from the tester clock.
The tester keeps 40% of its 50 ns period outside the block, which leaves 30 ns.
Less 1.0 ns for setup or recovery and uncertainty at the capture edge, and less
3.0 ns, the insertion delay limit, because the pin's arrival counts from the
mean clock arrival while the bound leaves out the capture clock's latency, the
bound is 26 ns. Release 1.0 timed them against the 3.0 ns core budget instead, which
built repeaters that the tester never needed.

4. Units and pipeline
=====================

4.1 Cluster table
-----------------

The table takes one word per cycle per lane. A word carries a pixel (row r,
column c, energy), a row end, or both, and either can follow a row repair in
the same word. The repair is the applied row end or the new frame of
interface specification section 5.1, which ``hit_input`` sends with the word
that needs it, so that the word costs no extra cycle. A word whose pixel is
discarded and that has no row end still carries its repair to the table, and
``hit_input`` counts both errors of a word that breaks the row order and the
band in the same cycle. A repair that ends the frame (an applied row end of
``last_row``) acts on the table as a new frame.
Columns are taken as the offset k = c - ``outer_lo``, 0 to 143. Matching
follows section 5.2 of the interface specification exactly.

Ownership is held in one owner row, ``frontier``, of 144 elements. An element
holds a valid bit and the number of the entry that owns a pixel in that column.
Because the pixels of a lane arrive in raster order, the row holds the current
row r in the columns up to the last pixel taken in it, at offset ``last_k``,
and the previous row r - 1 in the columns beyond, up to ``prev_limit``.
``last_valid`` is cleared while row r has no pixel yet, so an empty
``last_k`` is a flag and not an offset, and ``prev_valid`` is cleared while
the previous row has none. Columns beyond ``prev_limit`` are stale and read
as empty. Two registers complete the row. ``last_owner`` holds the owner of the
pixel at ``last_k``, and ``lag`` holds the previous-row owner at ``last_k``
that the write of that pixel replaced. A pixel at offset k reads its four
neighbours as the table below gives. Elements -1 and 144 read as empty.

==================  ==============================================================
Neighbour           Read from
==================  ==============================================================
(r, c - 1)          ``last_owner`` when ``last_valid`` and ``last_k`` = k - 1, else empty
(r - 1, c - 1)      ``lag`` when ``last_valid`` and ``last_k`` = k - 1, else element k - 1
                    when ``prev_valid`` and k - 1 <= ``prev_limit``
(r - 1, c)          element k, when ``prev_valid`` and k <= ``prev_limit``
(r - 1, c + 1)      element k + 1, when ``prev_valid`` and k + 1 <= ``prev_limit``
==================  ==============================================================

In raster order k lies above ``last_k``, so elements k and k + 1 still hold the
previous row. ``hit_input`` keeps the column of the last pixel that it passed
to the table, and forgets it at every row end (received, applied, or carried by
a discarded pixel), at a new frame and at a core reset. A pixel in the band
whose column is not above it breaks raster order. ``hit_input`` discards it and
counts an error, and passes its row end on as a row marker (interface
specification, section 5.1), so the table never sees a pixel out of order.

The row and its registers are written as follows.

* A pixel writes its entry into element k, clears the elements between
  ``last_k`` and k (all elements below k when ``last_valid`` is clear), moves
  the previous-row owner of element k into ``lag`` and its own entry into
  ``last_owner``, and sets ``last_k`` to k. The cleared elements are
  previous-row columns that the pixel passed and that hold no pixel of row r.
* A row end moves ``last_k`` and ``last_valid`` into ``prev_limit`` and
  ``prev_valid`` and clears ``last_valid``. The row up to ``prev_limit`` then
  holds row r alone and becomes the previous row of row r + 1. No element is
  written, so a row end does not clock the row.
* A new frame and a frame end clear ``last_valid`` and ``prev_valid``.
* An applied row end acts as a row end, ahead of the word's pixel and row
  end, so the pixel clears every element below k.
* A merge renames every element, ``lag`` and ``last_owner`` that name the
  merged-away entry to the target. An eviction renames those that name the
  evicted entry to empty. A freed entry can therefore be taken again at once.
* A core reset clears every element, ``last_valid``, ``prev_valid``, the entries, the close
  slots, both stage registers, the commit record below and the frame state of
  ``hit_input``, so the first word after it opens a frame.

A valid element up to ``last_k`` or ``prev_limit`` therefore always names an
open entry: the elements of an entry that closes early lie below k - 1 and
are cleared by the same pixel, and those of an entry that closes at a row
end lie above the new ``prev_limit``. An element beyond it, or any element
while ``prev_valid`` and ``last_valid`` are clear, may name a closed entry or
one taken again, so every previous-row read is tested against
``prev_valid`` and ``prev_limit`` as the table above gives, and ``lag`` takes
the tested read of element k.

Each entry keeps the largest column of its pixels in the previous and the
current row (``prev_hi``, ``curr_hi``) for early close, together with the sum,
count, peak, the two outer-column flags (section 4.2), and the hot and pile-up
flags. In raster order every pixel comes
after the last pixel of every open entry, so the entry that takes a pixel
holds the latest last pixel. The order of last pixels is therefore kept as an
order of use, one bit for each pair of entries, and the position of the last
pixel is not stored. The oldest open entry in that order is the one evicted.

The grow loop can't be pipelined in the usual way, because the next word may
join the cluster that the current word is changing. It is split in two stages.
Stage B reads elements k - 1, k and k + 1 of the row, compares the pixel with
every entry's ``prev_hi`` and ``curr_hi`` for early close, and tests the hot
threshold. The read takes the 18 elements 16j - 1 to 16j + 16, with j the upper
four bits of k, and then three of them by the lower four bits. While stage C
holds a word, stage B reads again in every cycle. Stage C first corrects stage
B's reads for the word that committed in the previous cycle, from a commit
record (its entry, merged-away or evicted entry, row end, repair, the
elements that it cleared and its pixel):

1. Elements naming an entry that the older word merged away read as its
   target, and elements naming an entry that it evicted read as empty.
2. The element of the older word's pixel reads as its entry, unless the
   older word ended the frame, and every element that its pixel passed reads
   as empty. For the three elements read, that is worked out in the older
   word's cycle and registered with the commit record. Row ends, frame ends
   and repairs write no element. Their effect reaches the reads through the
   test against ``prev_valid`` and ``prev_limit``, which stage C makes with
   the values that the older word leaves, formed in the older word's cycle
   from its next state. When the older word ended the row,
   by its own row end or by an applied row end, for early close its own
   entry is tested against its pixel's column and the other entries
   against their ``curr_hi``.
3. ``lag``, ``last_owner``, the open bits, the bits of entries with a pixel
   in the current row and the order bits of eviction are read as registered,
   since they already hold the older word's effect. Early close is taken only for entries that are open
   and have no pixel in the current row, so an entry that the older word
   joined, took or closed is never closed early by the newer word.

The word's own repair comes next. The open bits, the bits of entries with a
pixel in the current row and the last column of the previous row, as the
word sees them after its repair, are formed in the cycle before from the
older word's next state, when the word moves into stage C, and again from
the eviction's next state in the cycle of an eviction that holds the word.
The repair therefore adds no logic between stage C's registers and the
grow loop's decisions, only a selection at the end of the previous pass. At
placement the worst path of the loop has 0.577 ns of slack at the slow
corner (section 2.2).
A new frame closes every open entry, and every read is empty. An applied row end closes every open entry with no
pixel in the current row, and only the elements up to ``last_k`` keep their
reads, since ``last_k`` as registered already holds every older word. When
``last_valid`` is clear no read is kept. The
row as it stood becomes the previous row, so ``lag`` and ``last_owner`` are
not read, and for early close every entry is tested against its ``curr_hi``
(the older word's own entry against its pixel's column, when the older word
took a pixel in the previous cycle).

Stage C then closes early, matches, merges into the lowest entry, takes a
free entry by the rule of section 4.2 (counting those that the repair and its
own early closes freed) or evicts, updates the entry, applies the row end or frame end, and
writes the entries, the row and the close slots, all in one cycle. A word
held in stage C (an eviction or a full close slot) keeps its corrected reads
and corrects them again for each commit. An eviction happens only when
neither the repair nor an early close frees an entry. Its cycle writes the
eviction alone, as a batch of its own, and the whole word, repair included,
commits in the next cycle.

A frame end closes every open entry in one batch. When the word carries a
pixel, the entry of the pixel commits the pixel's update like any other
word and is marked closing. It is neither open nor free, and in the next
cycle its record, read from the entry with the update, goes to its own slot
ahead of every close of the next word. Should that slot still be full, which
needs a held lookup, the entry stays closing and no word is taken until the
slot is free. Its cluster holds the latest last
pixel, so it is the last of the frame-end step in any case (interface
specification, section 5.2). The next word needs no entry that is closing,
since a frame end has just freed every other one. With these corrections the
table equals the one-word-at-a-time model of the interface specification
section 5.

Against the two arrays of 144 elements that release 1.0 used (previous and
current row, both renamed on every merge and copied at every row end), the
row holds half the elements, renames half as many, and needs no row-end copy.
The clear of the passed elements uses two range decodes of 144 bits, shared
by every element, and row ends, frame ends and repairs write no element. The
row is clocked in groups of 16 elements. A group opens for a merge or an
eviction, for the pixel's own group, and for a group that the pixel passes
only when that group holds a valid element. The order bits of eviction load
only on a pixel's commit.

A closing entry's record moves into that entry's own close slot in the same
cycle, so the entry is free on the next cycle, and close selection serves the
slots in close order (section 4.2). A slot that close selection serves in a
cycle takes a new record in the same cycle. An eviction costs one cycle. The
entry that a new cluster takes is chosen so that its slot is free again
before the cluster can close (section 4.2), so a lane does not stall for a
slot while its lookup path is free.

4.2 Close selection, lookup and classification
----------------------------------------------

``close_select`` holds one slot for each table entry and serves one slot per
cycle, the oldest batch first, where a batch is the records written in one
cycle. Within a batch the entry of a frame-end pixel, closing from the cycle
before, goes first, then the closes of the repair, the early closes and the
eviction, and last the row-end and frame-end closes. Within each step the
entry with the older last pixel goes first. Each record's place is fixed when
its batch is written, from the table's order bits of eviction as they stood
before that cycle's pixel, since a record can wait while its entry is taken
again and its order bits reloaded. This keeps the lane's close order
(interface specification, section 5.2). It applies the hot and band filter,
and a dropped record uses its cycle but no lookup. The band rule reads of a
cluster's extent only whether it reaches ``outer_lo`` or ``outer_hi``, so the
entries and slots keep two flags for that in place of ``col_min`` and
``col_max``, set by any pixel in those columns and joined on a merge. A
cluster's pixel count is kept to 31, since only the size code reads it. ``model_lookup`` registers
the SRAM address, reads the macro, registers the read data beside its pins,
and classifies in the next stage. A model write from ``config_unit`` takes the
SRAM port for one cycle ahead of lookups. An event fires only when both the
event queue and the histogram link can take it.

The number of records that can wait follows from the lane's rates. Let n be
the number of open clusters plus the records held for close selection,
counting a closing frame-end entry as a record, and D the table depth. A word
takes at most one pixel, so it opens at most one cluster, and closes, merges
and evictions only move clusters out of the table or into the slots. n
therefore grows by at most one per cycle. While a record waits in a slot and
the lookup path does not take it, the table takes no word, so n does not
grow. While a record waits in a slot and is served, n does not grow either.
When no record waits in a slot, either nothing is held and n is the number
of open clusters, at most D, or only a closing frame-end entry is held, which
follows a frame end that left nothing else open, so n is at most 2. After
every edge, then, n is at most D + 1, and it is D + 1 only in a cycle that
opens a cluster, which is then open or closing. At most D records are in the
slots, so D slots suffice. The burst of a frame end with a pixel, eight
clusters at the nominal depth, leaves nothing open and enters in two cycles.

The slots suffice only if a new cluster takes an entry whose slot is free
before the cluster can close, which is at the earliest in the next cycle.
Close selection tells the table, from its registers, which slots are empty,
which one is served in the current cycle and which one in the next. A word
is taken only in a cycle in which the lookup path takes a waiting record, so
these hold whenever a word commits, and a slot served next is served no
later than the next word that commits. A new cluster takes the first of
these that exists:

1. The lowest free entry whose slot is empty or served in the current cycle.
2. The free entry whose slot holds the record served next.
3. Otherwise, the entry of the word's first close in close order, the oldest
   of its repair's closes or, without a repair, the oldest of its early
   closes.

Suppose that no entry of the first kind exists. Let O be the clusters open
after the word, without the new one, and Q the records held after the edge.
By the bound, O + Q + 1 <= D + 1. Each of the D - O free entries holds a
record, so Q = D - O, every held record sits in the slot of a free entry, and
the record served next belongs to a free entry. It is the record of the
second kind when a record written before the word remains. Otherwise no entry
was free before the word, so every free entry was freed by the word, and the
record is the word's first close, of the third kind. Either way the slot is
served before the cluster can close, and a close never finds its slot full
unless a held lookup has already stopped the table (interface specification,
section 9).

The entry that a cluster takes therefore depends on close selection's timing,
which is why the close order within a step comes from the last pixels and
not from entry numbers. Merges still go into the lowest entry, which is not
visible at the ports.

4.3 Histogram path
------------------

Each lane's update enters its credited link and reaches ``hist_xbar``, which
holds four-entry queues for each lane and bank. A queue entry holds a bank
address and an 8-bit increment. An update to an address that is already queued
adds to that entry, and takes a new entry when the increment would pass 255.
Each cycle one request-grant-accept iteration of iSLIP (Network Algorithmics,
chapter 13, section 13.8) connects lanes to banks, and a pointer moves only on
an accepted grant. Each bank runs one read-modify-write per cycle, reading on
port A and writing on port B three cycles later. Every read is forwarded from
every update still in flight, including a write to the same address in the same
cycle. Clears and configuration reads run through the same pipeline, so
forwarding orders them against updates.

4.4 Configuration and replies
-----------------------------

``config_unit`` takes packet words from ``hit_input`` of lane 0 in stream
order, runs one packet at a time, and builds one reply per packet. A reply
passes ``reply_merge`` into event queue 0 as one unbroken run of words. Every
reply word has class 3, with a header bit that tells the header from the data
words, and every 32-bit value is split into two 16-bit data words. A receiver
can then recover its framing after a reset of either domain has cut a reply
(second review, case 4).

Each lane holds its own band and threshold registers beside its cluster table,
and ``config_unit`` writes and reads them over the block. The global settings
(``last_row``, ``bin_shift``, ``energy_shift``) are held in ``config_unit``,
with a copy in each lane one cycle behind. Model writes and histogram reads
take their address and data from the packet registers, which hold from the
last payload word to the next header.

5. Memories
===========

The memories are the kit's macros, each behind a wrapper that ties the BIST
pins inactive, ``A_DLY`` and ``B_DLY`` high and the bit masks to all ones. They
are listed below.

==================  ===================================  ======  =================  ======================
Memory              Macro                                Copies  Size (um)          Use
==================  ===================================  ======  =================  ======================
Response model      ``RM_IHPSG13_1P_256x48_c2_bm_bist``  4       596.48 x 118.78    One per lane
Histogram bank      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  6       702.83 x 136.97    Class x bin parity
==================  ===================================  ======  =================  ======================

Their inputs need up to about 1 ns of hold at the slow corner, which takes
about one delay cell per input bit (the hold buffers of section 1). All ten
read data registers sit beside the macros' pins (section 2.2).

6. Floorplan
============

6.1 Columns
-----------

All ten macros are turned by 90 degrees and stand as walls from the north edge
of the core, so the south band stays free for placement and for east-west
wiring on Metal3. Metal2 and Metal4 run north-south. Over a macro only Metal5
carries signals, and only east-west. From west to east the core holds the
columns below.

========================  ==========  ==========================================================================
Column                    Width (um)  Contents
========================  ==========  ==========================================================================
Lane 0                    692         Lane 0 logic, ``config_unit``
Model pair 0 and 1        248         Lane 0's SRAM with pins west and lane 1's with pins east, back to back
Lane 1                    692         Lane 1 logic
Histogram cluster         1,022       Three bank pairs, one per class, pin edges facing a 60 um channel that
                                      holds both banks' pipelines, and ``hist_xbar`` in the south band below
Lane 2                    692         Lane 2 logic
Model pair 2 and 3        248         Lane 2's SRAM with pins west and lane 3's with pins east
Lane 3                    692         Lane 3 logic
========================  ==========  ==========================================================================

The widths are those of release 1.1, whose columns fill the core's 4,286.4 um.
A model pair is two macros of 118.78 um and 10 um of halo, and the histogram
cluster is three pairs of 2 x 136.97 + 60 um with 10 um between pairs. The
lane columns share what the macros leave, 692 um each, where the plan's core
of 3,500 um gave them 495 um. A lane's data flows from its hit pins on the
south edge through its table, past its SRAM's pin edge, to its event queue at
the north edge. The links to ``hist_xbar`` run through the south band. The
macros and pins are placed by queries on the instance and port names, not by
fixed coordinates.

This is the plan. The lanes' logic has no fence. In release 1.2's layout
lanes 2 and 3 stand in their own columns, apart from lane 2's cluster table,
which reaches into the model pair's column beside it, while lane 1's cluster
table and close select stand in lane 0's column and most of lane 0 in lane
1's, pulled by ``config_unit``, which reads lane 0's hit port and writes
every lane (``make placement-spread``). Fences from these columns were tried
at global placement in three forms and lost on wirelength, timing and
overflow each time (``runs/2026-12-22-channels.rst``), so the placement is
left free.

6.2 Pins
--------

Each lane's 34 hit pins lie on the south edge under its column, and its 34
event pins on the north edge above it, in lane order from west to east, on
Metal2 and Metal4. The 22 clock, reset and test pins lie on the west edge at
mid-height on Metal3. Every port register is placed at its pin.

6.3 Power grid
--------------

Metal1 rails follow the rows, Metal5 stripes run east-west and TopMetal1
stripes run north-south. The block's supply pins are its TopMetal1 stripes.
TopMetal2 belongs to the chip, whose straps are assumed to run east-west every
150 um for each net, with the VSS straps half a pitch above the VDD straps.
Their crossings with TopMetal1 stripes of the same net are the feed points
given to sign-off (``signoff/power_sources.toml``, generated from the routed
layout by ``make power-sources``). A turned
macro's Metal4 supply pins run east-west. ``VDD!`` lies within 47 um of the pin
edge, ``VDDARRAY!`` from 46 um (model) or 53 um (histogram) to the far side,
and ``VSS!`` across the whole depth. Stripes placed by query from each macro's
pin shapes cross all three bands and join them through stacked vias, with
``VDD!`` and ``VDDARRAY!`` both on VDD. The first floorplan run must show
every macro supply pin connected. The static drop limit is 3% on each rail.

The stripes over each SRAM and each bank channel end two rows below its
halo, where they join one rail, so that their via stacks stay out of the
rows between the macros and the core's south edge. Those rows take stripes
at the regular pitch, and one stripe of each net from above runs on to the
south edge where it lies near a regular place, so that the band keeps feed
points. The via stacks from TopMetal1 to the rails are two cuts wide. Each
stack takes 0.61 um of Metal2 to Metal4 where one as wide as the stripe took
1.84 um, and with the stacks of release 1.2 a gcell edge under the model
SRAMs kept 11 of its 17 tracks and stayed over capacity at global route.

6.4 Clock tree
--------------

Both clocks enter at the west edge. The ``clk_core`` trunk runs east through
the south band, with branches north into each column and into the bank
channels. ``clk_evt`` reaches four small groups at the north edge through the
lane columns. The targets are a skew of 0.6 ns in each domain and an insertion
delay of at most 3.0 ns. The tree keeps the port registers near the mean
arrival of their domain (section 7).

7. Timing
=========

Timing is signed off at the slow corner (1.08 V, 125 C) and, for hold, also at
the fast corner, with extracted parasitics and 5% derates early and late. The
loops that bind are stage C of the grow loop, the SRAM read into its pin
register, and the bank increment with forwarding.

The port budgets are given below as the share of the clock period that lies
outside the block. Every port is driven by ``sg13g2_buf_4`` and loaded with
10 fF.

==========================  ============  ============  =============
Ports                       Clock         Base          ECO revision
==========================  ============  ============  =============
``hitN_*``                  ``clk_core``  40% (3.0 ns)  50% (3.75 ns)
``evtN_*``                  ``clk_evt``   40% (4.0 ns)  50% (5.0 ns)
``scan_in``, ``scan_out``   Shift clock   40% (20 ns)   40% (20 ns)
``scan_en``, ``test_mode``  Shift clock   40% (20 ns)   40% (20 ns)
==========================  ============  ============  =============

Port budgets count from the mean clock arrival at the block's registers, to
which the chip balances its own tree, so the insertion delay cancels. The port
register's offset from the mean does not cancel, and the tree keeps it small.
In the ECO revision ``hitN_ready`` then has 3.75 - 0.20 = 3.55 ns for its
clock-to-output and the wire to its pin, and ``evtN_data`` of lanes 2 and 3
has 5.0 - 0.3 = 4.7 ns for the 750 um to the east edge. Because the ECO can't
change the clock tree, the base is also timed against the 50% budgets as a
what-if in the first full pass, before its tree is frozen.

Every timing exception has a written reason beside it. The only exceptions are
the crossing bounds of section 3.1, the asynchronous reset inputs, and the
case analysis of the modes.

8. Verification
===============

The reference model takes one word at a time, as the interface specification
describes, and the self-checking top-level testbench compares the block's event
words, replies, histogram counts and counters with it. The testbench is written
from the specification by an engineer other than the RTL's authors. Its runs
are listed below.

==============  ==========================================================================
Run             Checks
==============  ==========================================================================
``workload``    Sustained traffic, hits per cycle, switching activity for power
``single_bin``  Every cluster in one histogram bin, hits per cycle
``config``      Every packet kind and status, also during traffic
``rows``        Row boundaries, runs at full rate, the ring that must not join
``overflow``    One cluster more than the table holds, closes followed by new clusters
``seams``       Clusters of width v and v + 1 at each seam
``banks``       A-B-A and A-B-C-A patterns into one bank, clear during traffic
``row_errors``  Skipped and backward rows, control words on lanes 1 to 3, pixels out of band
``burst``       Frame-end burst in one lane against the latency bound
``reset_core``  Core reset alone in traffic, the sweep, model contents, first access after
``reset_evt``   Event reset alone in traffic, no stale or repeated word, first access after
``owner_row``   The owner row's directed cases, in turn
==============  ==========================================================================

Each of the first eleven runs also checks the latency of every uncontended
cluster at the ports.

The ``owner_row`` run takes the directed cases of the two reviews of the
owner row (design review, sections 4 and 5), three cases for mutants that
the other runs do not catch (a kept cluster from every close slot under
windows graded by size code, a histogram count past 1,023 in bank 5, and
each entry closing again while the rest of its batch waits), the cases of
the review of the close slots (design review, sections 6 and 7), and two
cases that close a cluster behind records inside the lookup while a reply
holds event queue 0 and while a stopped reader fills event queue 3, 25
cases in turn. It drives the ports from its own stimulus and
compares every event word and counter with the same reference model.
``+case=NAME`` runs one case alone.

9. ECO revision
===============

The frame builder is being refloorplanned, so the base revision keeps today's
pins and the ECO revision is delivered beside it. The ECO is a script on the
base's routed database and makes three changes:

* The 68 event pins of lanes 2 and 3 move to the east edge, on Metal3 and
  Metal5.
* The hit-lane budgets tighten to 50% of the core period.
* The event-lane budgets tighten to 50% of the event period.

There is no RTL change, and the result is proved equivalent to the frozen
RTL. No clock cell is added, moved or resized, and at most 3% of instances
may be added or moved. A script compares the clock cells and their positions
with the base's and counts the instances added or moved.

The moved pins continue the north edge's lane order round the north-east
corner. From 10 um below the core's top edge down, each lane's data bits
from 0, then valid and ready, alternate between Metal3 and Metal5 at 4.2 um,
and a Metal5 pin keeps 0.6 um from the supply stripes. Each pin's port buffer
follows it to the east edge of the core, so the chip sees the base's drive
and load at every pin. The event queues of lanes 2 and 3 stay at the north
edge, from a few hundred um to over 1 mm from the new pins, and the
lengthened wires get repeaters where they are over 1,000 um long (56
repeaters on the 68 wires). On the release 1.1 base the eco adds 56
cells and moves 68, 0.141% of the base's 87,825 instances without fillers,
and meets the 50% budgets with 1.2 ns or more on every lane output (sign-off
run 23).
