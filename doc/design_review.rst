=========================================
anise-evc event classifier: design review
=========================================

1. Method
=========

Before any design work the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show, each with a failing case. The plan was then fixed as each row
says. A second review later worked cases through the grow loop, the resets
and the reply stream, and its four cases changed the architecture.

2. Findings
===========

The findings of both reviews are listed below. R1 to R15 come from the first
review and S1 to S4 from the second. A run named in the last column is a run
of the testbench unless it is a run of the flow.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
R1   serious   A row end in stage C shifts the spans while   Stage B also forms the current-row tests.     rows (join, non-join, bridge,
               the next row's first pixel is compared in     When the older word ended the row, stage C    first pixel after a marker), and
               stage B against the old ones. (6,10) after a  uses them as the previous-row tests and       the model comparison of every run
               row-5 marker joins the row-4 cluster that     masks the entries that word closed. This was
               the marker closes, and (6,29) after (5,30)    correction 4 of release 1.0's specification,
               misses its cluster.                           section 4.1, with owner arrays.
R2   serious   Pixels (r,10), (r,11), (r,12) back to back    The older word's target entry, matched or     rows (horizontal and diagonal runs
               with no cluster near. (r,11) is compared      new, is combined from its members and its     at full rate)
               while (r,10) still takes its free entry,      own column, and a new entry is taken from
               misses it and opens a second cluster.         the free set as the older word leaves it.
                                                             In release 1.0's arrays, correction 3.
R3   serious   Eight isolated pixels fill the table in row   Early close once a pixel passes an entry's    overflow (TABLE_DEPTH + 1 open
               50. The first pixel of row 51 finds no free   last column in the previous row. On a true    clusters), and a watchdog in every
               entry, and entries free only at a row end     overflow the lane stalls one cycle, evicts    run
               that sits behind the stalled word, so the     the open cluster whose last pixel is oldest
               lane hangs.                                   and counts it.
R4   serious   A row marker closes eight entries, and the    A closing entry's record moves to its own     overflow (eight closes, then eight
               next row's new pixels find them occupied      close slot in the same cycle, so the entry    new clusters with hit_ready high)
               while close selection drains one a cycle, so  is free on the next cycle.
               the lane stalls with no cluster open.
R5   serious   All updates in one bin (a narrow peak, or     Queue entries hold a bin and an increment,    single_bin (hits per cycle), and
               sums saturated at bin 511) give 4/3 updates   and updates to a queued bin merge. Spread     the limit in the interface,
               a cycle into one bank, which retires one, so  traffic above one update a cycle into one     section 9
               the lanes fall to three hits a cycle.         bank stays a stated limit.
R6   serious   TopMetal1 stripes over the pin-edge band      Stripes placed by query from each macro's     first floorplan run (grid and
               reach VDD! and VSS! but not VDDARRAY!, which  pin shapes cross all three supply bands,      macro checks, unconnected supply
               lies from 46 or 53 um to the far side of      with VDDARRAY! on VDD.                        check), LVS in the first full pass
               each macro. The arrays are unpowered.
R7   moderate  With a reach of two columns, a cluster over   The bound is a cluster width of at most v,    seams (width v and v + 1 at each
               columns 127 to 129 peaking at 127 is dropped  the reach past the own band, and the band     of the three seams)
               by both lanes. The bound of overlap plus one  registers are set from it.
               was wrong.
R8   moderate  A bank reads 100, 101, then 100 again. The    Every read is forwarded from every update in  banks (A-B-A and A-B-C-A into one
               third read comes before the first write, and  flight, including a write in the same cycle.  bank)
               forwarding from the previous cycle only
               misses it.
R9   moderate  A clear starts while an update of bin 2 is    The sweep runs through the read-modify-write  banks (clear during traffic, each
               in flight. The update writes 1,001 after the  pipeline as zero writes, so forwarding        bin checked against the two
               sweep wrote zero, which neither order gives.  orders it against updates.                    orders)
R10  moderate  A row that sends no word lets (122,65) join   Every word's row is checked. A step of one    row_errors (skipped and backward
               a cluster whose last pixel is (120,64).       without a row end applies it, a step of two   rows)
                                                             or more closes every cluster, and both count
                                                             as errors.
R11  moderate  rst_core_n alone clears the write pointer at  The first fix, clearing each side by either   reset_core, reset_evt
               once, and the read side can see a non-empty   raw reset, was itself broken (S2). The queue
               queue for a cycle and send a stale event.     now uses own-domain clears and synchronous
                                                             flushes.
R12  moderate  After a core reset the hit ports accept       hit_ready stays low until the sweep ends.     reset_core (when hit_ready rises,
               while the 256-cycle sweep runs, and the                                                     first event's latency)
               first events wait about 240 cycles for
               credits.
R13  moderate  A burst of k clusters closing together in     None as a requirement, because clusters of    burst, and the latency check of
               one lane enters the queue one a cycle, so     one lane that close together contend for one  every uncontended cluster in every
               the later ones miss 10 cycles, as at every    SRAM port and one queue. The bound with k     run
               frame end.                                    clusters ahead is stated. The plan's count
                                                             is now 8 cycles (specification, section
                                                             2.3), so three clusters meet 10, not six.
R14  moderate  With insertion near 3.0 ns, the ECO's 50%     None. Port budgets count from the mean clock  what-if timing in the first full
               budget on hit_ready (3.55 ns) seems to fail,  arrival, so insertion cancels. The port       pass, and the ECO's sign-off run
               and the frozen tree can't change.             register's offset from the mean still
                                                             counts, so the base is timed at 50% as a
                                                             what-if before its tree is frozen.
R15  note      The unit table summed to 33,400 cells, not    Table corrected to about 37,200 cells at      first floorplan run (synthesis
               32,000. SRAM inputs need up to about 1 ns of  depth 8, with close slots and hold buffers.   cell count)
               hold. The south band carries east-west        The first synthesis sets TABLE_DEPTH.
               wiring on Metal3 only.
S1   serious   Span matching joins row 3 column 12 to the    Owner arrays of the previous and current row  rows (the ring gives two clusters)
               cluster of row 1 columns 10 to 14 and row 2   give exact 8-connectivity.
               columns 10 and 14, through the hull of its
               row-2 span, although no pixel touches it.
S2   serious   Each reset clears event queue flip-flops of   Each side is cleared asynchronously only by   reset_core, reset_evt, and the
               the other, running domain asynchronously.     its own reset. The other reset arrives as a   crossing check of sign-off
               The full flag changes inside the core's       synchronous flush, and the pointer
               setup window, and evt_valid drops as the      synchronizers have one stage more than the
               frame builder samples it.                     flush.
S3   serious   A core reset during traffic changes model     The core reset is synchronized on assertion   reset_core (events after the reset
               SRAM address and enable inside their setup    too, so SRAM inputs change only at clock      use the windows loaded before it)
               window and can corrupt an entry.              edges.
S4   moderate  A reset of one domain during a reply leaves   Every reply word is class 3 with a header     reset_core (a cut reply is never
               the receiver with a broken frame, and a raw   bit, counts go as two 16-bit data words, and  continued), reset_evt, config
               32-bit count can look like an event or a      the receiver's rules are stated (interface,
               header.                                       section 7.4).
===  ========  ============================================  ============================================  ==================================

3. Review of the second review's changes
========================================

The four changes are architecture changes, so each was worked again through
the changed plan, using the second review's own cases and the first review's
cases that touch the same logic.

**Owner arrays (S1).** In the ring case, row 1 leaves ``prev_owner`` valid at
columns 10 to 14 after its row end. Row 2's pixels at 10 and 14 read entry 0
there and join it, so after row 2's end only columns 10 and 14 are valid.
Row 3's pixel at 12 reads columns 11 to 13 of both arrays, finds none valid,
and opens a second cluster. The first cluster has its last previous-row pixel
at 14, which is not below 11, so it stays open until row 3's end. That is the
expected two clusters. When row 2's last word is still in stage C as the pixel
at 12 is in stage B, the current-row reads at 11 to 13 are taken as the
previous-row reads (correction 4 of release 1.0's specification) and the
older word's own write at 14 lies outside them, with the same result. R2's
run of three pixels works through that release's correction 3, because (r,11) sees (r,10)'s write at offset k - 1. A merge
renames the merged-away entry in both arrays, so an entry freed by the merge
and reused by the next word is not matched through stale elements. This review
found the area change of C3.

**Synchronous core reset assertion (S3).** A core reset during a model write
now asserts at a ``clk_core`` edge, so the write that is at the SRAM's pins in
that cycle completes with normal setup and hold, and the next cycle's inputs
are the idle values from reset. No input changes between edges, so no entry
is corrupted. The price is that the core clock must run during reset, and that
the reset asserts four edges after the pin. Words taken in those four cycles
are lost with the rest of the core state, which the interface states. The
release and the 256-cycle sweep are unchanged, so R12 still holds.

**Queue flush (S2).** With a core reset alone, the write pointer clears at a
``clk_core`` edge. The read side sees the flush after two ``clk_evt`` stages
and the cleared pointer only after three, so it empties before it could
compare a cleared write pointer with its own read pointer. While the flush
lasts it holds its write-pointer synchronizer cleared. When it ends, the write
pointer has stood at zero for at least the minimum reset width of 8 cycles, so
the synchronizer never captures a half-changed Gray value. ``evtN_valid`` now
falls at a ``clk_evt`` edge. With an event reset alone the read side clears at once,
and the write side shows full from the flush onward, so later events wait and
none is written into a queue that is being cleared. The order of flush and
pointer holds only when the flush source changes no later than the pointer,
which is C2.

**Reply format (S4).** With a core reset during a reply, the core stops the
reply and the flush empties the queue, so the receiver sees its open reply end
at the next event or header and discards it. With an event reset during a
reply, the core keeps sending the reply after the flush, and its later data
words arrive without a header, which the receiver discards. Working the case
where the flush removes the end of one reply and the header of the next gave
C1.

The findings of this review are listed below.

==  ========  ============================================  ===========================================  ==================================
ID  Severity  Failing case                                  Fix, or reason for none                      Covered by
==  ========  ============================================  ===========================================  ==================================
C1  moderate  Reply H1 of length 2, then D1a is taken. An   A receiver must end any open reply when its  reset_evt, and the integration
              event reset flushes D1b and the next reply's  own clk_evt logic is reset (interface,       notes
              header H2. A receiver that keeps running      section 7.4, rule 5). The integration notes
              sees H1, D1a, D2a and accepts a complete      require this of the frame builder.
              reply with a wrong value.
C2  moderate  If the core's in_reset rose one clk_core      The core's flush source (in_reset) must      reset_core, and the crossing check
              edge after the write pointer clears, the      change at the same clk_core edge as the      of sign-off
              two-stage flush and the three-stage pointer   logic reset, so it is never later than the
              could reach the read side on the same         pointer that it guards.
              clk_evt edge, and a stale word could be
              presented.
C3  moderate  The owner arrays add 2 x 144 elements of 4    None in the plan. The first synthesis run    first floorplan run
              bits per lane, about 4,600 flip-flops, which  measures the area and the outline is taken
              the outline's 725,000 um2 does not include.   from it, as planned.
              Counted, the core grows to about 3,860 x 965
              um.
C4  note      Counting the port register, the decode and    None. It is contention, which the            burst
              the SRAM address register, the uncontended    requirement excludes. The frame builder
              latency is 8 cycles, not 5, so the fourth     files by L0 + k.
              cluster of a burst in one lane takes 11.
==  ========  ============================================  ===========================================  ==================================

4. Review of the owner row
==========================

Release 1.1 replaces the two owner arrays of each lane's cluster table by one
owner row (specification, section 4.1). That changes the architecture, so the
changed plan was reviewed in the same way before its RTL was written, by a
reviewer who had no part in the change and was given only the requirements
and the changed plan. The reviewer worked the cases listed at the end of this
section and reported the faults below. The first version of the plan was then
fixed, and the fixed text went to a second review (section 5). The last column
names the testbench's runs, and for its ``owner_row`` run the cases by their
names.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
O1   serious   The early-close compares of stage B were not  Early close is taken only for entries that    ``owner_row`` early_close_same_row
               corrected for the older word. (1,5,RE),       are open and have no pixel in the current     and ring_back_to_back; rows
               (2,4), (2,7) back to back closes the entry    row, both read as registered in stage C.
               that (2,4) joined. In the ring case, (3,12)   After a row end the older word's own entry
               right after (2,14,RE) compares against        is tested against its pixel's column.
               ``curr_hi`` = 10 and closes the ring.         Section 4.1, correction 4.
O2   serious   After a row end only the elements above the   Only the elements up to the ``last_k`` that   ``owner_row`` ring_back_to_back
               older word's pixel were emptied. The ring     the older word started from keep their reads  and row_end_back_to_back
               case with (3,12) right after (2,14,RE) reads  after its row end, besides its own pixel.
               elements 11 to 13 before (2,14) clears them   The commit record carries that ``last_k``.
               and joins the ring.                           Section 4.1, correction 2.
O3   serious   "An aligned block of 18 chosen by the upper   The text now gives the elements read:         ``owner_row`` block_edge (offsets
               bits of k" misses k - 1 or k + 1 at a block   16j - 1 to 16j + 16 for j = k[7:4], then      15 to 18, 0 and 143)
               edge. (1,17,RE), then (2,18) loses its        three of them by k[3:0].
               neighbour.
O4   serious   The plan did not say what a core reset        A core reset clears every element,            ``owner_row`` reset_mid_row;
               clears. (4,30), (4,31), reset, then (0,31)    ``last_valid``, the entries, the close        reset_core
               joins the entry that the reset freed.         slots, both stage registers and the commit
                                                             record. Section 4.1.
O5   moderate  A new frame cleared the elements but not      A new frame, a close-all and a frame end      ``owner_row`` new_frame_mid_row;
               ``last_k``. (5,20), then (2,21) reads         also clear ``last_valid``, so ``lag`` and     row_errors
               ``last_owner`` and joins a closed entry.      ``last_owner`` are not read.
O6   moderate  A frame end that carries a pixel stalls the   Release 1.1 kept the extra cycle. Release     ``owner_row`` frame_end_pixel;
               lane one cycle with one cluster open, which   1.2 takes the word in one cycle and sends     burst; the stall check of every
               the requirements allow only on overflow.      the pixel's frame-end record to a frame-end   run
                                                             slot (section 6).
O7   minor     "The lane's last pixel in the same row" also  The rule counts from the last row end, frame  ``owner_row`` raster_order
               matches a row of the same number in the next  start or reset (interface, section 5.1).
               frame, and would drop (3,20) of frame 2.
O8   minor     "The entry is free on the next cycle" could   The text says that a pixel counts the         ``owner_row`` early_close_frees;
               be built so that a pixel that early-closes    entries freed by its own early closes, as     overflow
               entry 3 with eight open evicts instead of     interface section 5.2 gives.
               taking entry 3.
O9   minor     The plan gave no drain order for the close    Close selection serves the slots in close     ``owner_row`` frame_end_pixel;
               slots, nor whether frame-end closes are one   order (section 4.2). A frame end that         burst, rows
               step with row-end closes.                     carries a pixel closes its entries in the
                                                             second pass, as one batch in entry order.
O10  minor     Stage B's behaviour during a stage C hold     Stage B reads again in every cycle while      ``owner_row`` evict_back_to_back;
               was not stated. With stale reads, (r,30)      stage C holds a word. Section 4.1.            overflow
               right after an eviction of the entry owning
               (r - 1,30) joins the evicting word's entry.
===  ========  ============================================  ============================================  ==================================

For O6 and O9, and P1 below, ``frame_end_pixel`` checks the events and
their order against the reference model, and from release 1.2 the stall
check of section 6 measures the cycle. O9's one batch is seen only as the
close order.

The cases worked without a fault were: the ring case with a free cycle after
each row end, a bridge in the previous row, a bridge of the previous row and
the current row's last pixel (also back to back), a merge in the same word as
an early close and as a row-end close, a row end with every entry open, an
eviction inside a ring and the held word's reads, a pixel with a row end
followed at once by a pixel at the old offset and its neighbours, a frame end
that carries a pixel, offsets 0 and 143, skipped columns, a row with no pixel,
a new frame in the middle of a row, and the size claim (144 elements and
renaming against 288, no row-end copy, two shared range decodes added).

5. Second review of the owner row
=================================

The fixed plan, which also keeps the eviction order as an order of use in
place of each entry's last pixel position, went to a second reviewer on the
same terms, with the first review's findings. The reviewer found the order of
use equal to the order of last pixels in every legal case worked (after
merges, early closes, row-end closes, a frame end and a new frame, an applied
row end, a discarded pixel, and two evictions back to back), found faults O1 to
O5, O8 and O10 answered, and reported the rows below.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
P1   moderate  O6 again: (R,40,RE) with ``last_row`` R       As O6, fixed in release 1.2 (section 6).      ``owner_row`` frame_end_pixel;
               stalls the lane one cycle.                                                                  the stall check
P2   moderate  An applied row end (d = 1) and a new frame    Release 1.1 kept the extra cycle. Release     row_errors; ``owner_row``
               cost one cycle each, where interface section  1.2 sends the repair with the word, and       new_frame_mid_row; the stall
               5 has no stall and the requirements allow     stage C applies it ahead of the word in the   check
               one only on overflow.                         same cycle (section 6).
P3   minor     The order bits of eviction were not named in  Correction 4 names them: stage C reads them   ``owner_row`` evict_back_to_back;
               correction 4. Read in stage B, (2,70) right   as registered. The entry that an evicting     overflow
               after an evicting (2,60) would evict the      word takes becomes the newest when the word
               cluster that (2,60) just opened.              commits.
P4   minor     "The lane's last pixel" was not defined. If   The column is that of the last pixel passed   ``owner_row`` raster_order;
               a discarded pixel set it, or a discarded      to the table. A discarded pixel's row end     row_errors
               pixel's row end were lost, (2,20) or (3,41)   still acts as a row marker, and every row
               would reach the table wrongly.                end, new frame and reset forgets the column.
P5   minor     The interface text still said "last pixel in  Interface section 5.1 step 3 now says since   ``owner_row`` raster_order
               the same row" (O7).                           the last row end, new frame or reset.
P6   minor     The close order of a frame end that carries   Its second pass closes every open entry in    ``owner_row`` frame_end_pixel;
               a pixel was not stated (O9).                  one batch in entry order, as interface        burst
                                                             section 5.2 step 5 gives.
P7   minor     Whether a core reset clears the frame state   It does, so the first word after a reset      ``owner_row`` reset_mid_row;
               of ``hit_input`` was not stated. If it        opens a frame and counts no error.            reset_core
               survived, (0,31) after a reset in row 4
               would count an error.
===  ========  ============================================  ============================================  ==================================

6. Review of the one-cycle repair and frame end
===============================================

Release 1.2 takes a word that needs an applied row end or a new frame, and
a frame-end word that carries a pixel, in one cycle (specification,
section 4.1, and interface specification, section 9). The changed plan went
to a reviewer who had no part in it and was given only the requirements and
the plan. The reviewer worked the cases listed after the table and reported
the faults below. Q3 to Q7 were faults of the text, and the RTL was written
from the corrected text. Q1 and Q2 remain. The fix that the reviewer gave
for them, a pool of ``TABLE_DEPTH`` + 2 close slots that any close may
take, was not made in this release, and interface section 9 lists their
stall as a cause of its own.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
Q1   moderate  Two frame ends within the service of an       None in release 1.2, which listed the stall   ``owner_row`` q1_frame_ends; the
               eight-cluster frame-end burst fill both       as the third cause of interface section 9.    stall check; make
               frame-end slots. With ``last_row`` 1, a       Release 1.3 removes it: the frame-end slot    test-close-slot-stall refuses
               third frame ending 6 cycles after the burst   is gone, a frame-end pixel's entry closes     release 1.2 on it
               stalls its lane 3 cycles, with no lookup      from its own slot a cycle later, and a new
               held and no overflow.                         cluster takes an entry whose slot is free
                                                             before it can close (section 7).
Q2   moderate  After a burst of 8 closes, (0,0), (0,50,RE),  None in release 1.2, as Q1. Release 1.3       ``owner_row`` q2_entry_twice; the
               a row marker, (2,0,RE) and a row marker       chooses the entry of a new cluster by the     stall check; make
               close entry 0 twice before close selection    state of close selection, so no entry         test-close-slot-stall
               reaches its first record: a 4-cycle stall     closes again while its record waits
               with at most two clusters open, which the     (section 7).
               requirements do not allow.
Q3   moderate  The corrected reads kept the older word's     Section 4.1 now says that a frame end         ``owner_row`` frame_end_pixel;
               pixel after a frame end, so (R,40,RE) then    empties every element, its own pixel's        rows; the stall check
               (0,40) would join a closed entry, and a       included, and that with ``last_valid`` clear
               repair kept elements with ``last_valid``      a repair keeps no read.
               clear, so (r,10,RE) then (r+2,10) would
               join the entry that the repair closes.
Q4   moderate  A word whose pixel is discarded and that has  ``hit_input`` sends the repair alone to the   row_errors; the stall check
               no row end, such as (11,300) on lane 1 with   table, and counts both errors in one cycle.
               d = 1, carried its repair nowhere.
Q5   moderate  The commit record had no repair, so after     The commit record carries the repair, and     ``owner_row`` new_frame_mid_row;
               (6,0) with d = 1, the word (6,10) tested an   after an older word's applied row end the     row_errors
               entry against its stale ``prev_hi`` of 20     entries are tested against ``curr_hi``.
               and missed an early close.
Q6   minor     What the eviction cycle writes under a        The eviction cycle writes the eviction        ``owner_row`` evict_back_to_back;
               repair was not stated. Writing the repair     alone, as a batch of its own, and the word    overflow
               there would close seven entries that the      commits whole in the next cycle.
               model keeps open.
Q7   minor     One word can now close nine clusters at the   Section 2.4 now gives nine, and says that     burst
               nominal depth, so section 2.4's claim that    the ninth can wait for a queue slot, which
               the event queue takes a full table's burst    counts as contention.
               without holding the lookup no longer held.
===  ========  ============================================  ============================================  ==================================

The cases worked without a fault were: a frame-end pixel followed by row 0
of the next frame, frames of one row with one to three clusters ended back
to back, a frame end with eight entries open (with its eviction, and behind
an eviction under way), a frame end while close slots are full, an applied
row end and a new frame with eight entries open (with and without a pixel,
with and without the word's own row end, and an applied row end of
``last_row``), each reset in the cycle after a frame end, an applied row end
right after a word that took a pixel, and a word that breaks the row order
and the band with its row end set.

The text was then changed once more before the RTL was frozen: row ends no
longer clear the owner row, whose previous row is bounded by ``prev_limit``,
one frame-end slot replaces two, and the table as a word sees it after its
repair is formed a cycle ahead. That change went to a second reviewer on the
same terms, with the first review's findings, who reported the rows below.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
R1   serious   The neighbour table tested only elements k    Every previous-row read, k - 1 included, is   owner_row ring_back_to_back and
               and k + 1 against prev_limit and none         tested against prev_valid and prev_limit,     row_end_back_to_back; rows; the
               against prev_valid. After (0,50,RE),          and lag takes the tested read. The RTL was    stall check
               (1,10,RE) and (2,0), the pixel (2,51) read    written that way; the table now says so.
               stale element 50 as the entry taken again by
               (2,0), and after a row marker, a new frame
               or a frame end a pixel read elements of a
               closed entry.
R2   moderate  The text kept the older word's row end and    Stage C tests the reads against the           owner_row row_end_back_to_back;
               repair as clears of elements, and stage B     prev_valid and prev_limit that the older      rows; row_errors
               cannot test against a prev_limit that the     word leaves, formed in the older word's
               older word has not yet written. A row marker  cycle from its next state. Correction item 2
               followed by (r+1,21) would join a closed      is rewritten.
               entry.
R3   moderate  The view formed a cycle ahead was not said    The cycle of an eviction forms the view       overflow; owner_row
               to follow an eviction that holds the word,    again from the eviction's next state.         evict_back_to_back; the assertion
               so a repair word held for an eviction would   Section 4.1 says where the view comes from    on the view
               see eight entries open again and evict        and gives the loop's slack at placement.
               again.
R4   minor     With one frame-end slot, a frame of one row   None in release 1.2 beyond the text. Release  ``owner_row`` r4_one_row_frames;
               that ends while an earlier frame-end record   1.3 has no frame-end slot: the pixel's entry  the stall check; make
               waits behind other records stalls, for        closes from its own slot in the next cycle,   test-close-slot-stall
               example a 3-cluster frame and then a          read from the entry, so no record
               1-cluster frame with last_row 0, and the      multiplexer is needed (section 7).
               text said one slot serves frames of one row.
===  ========  ============================================  ============================================  ==================================

The second reviewer found no fault in reads at the ``prev_limit`` boundary,
in an applied row end after an empty row, in a row end followed at once by
an applied row end, in renames of stale elements, in a word held for a full
slot, in a frame end followed by a new frame, in back-to-back frames of one
row of equal size, or in a core reset in the middle of traffic.

7. Review of the close slots
============================

Release 1.2 held a lane when a cluster closed while an earlier record of its
entry, or an earlier frame-end record, still waited for close selection
(rows Q1, Q2 and R4). Release 1.3 keeps one slot for each entry, chooses the
entry of a new cluster by the state of close selection, closes a frame-end
pixel's entry from its own slot a cycle later, and orders the closes of one
step by their last pixels (specification, sections 4.1 and 4.2, and interface
specification, sections 5.2 and 9). The changed plan went to a reviewer who
had no part in it and was given only the requirements and the plan. The
reviewer worked the cases below by hand and with a cycle model of the plan's
rules, which also ran random traffic at depths 6, 7, 8 and 12, with and
without held lookups, and reported the faults in the following table. The
text was fixed before the RTL was frozen, and the RTL follows the fixed text.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix, or reason for none                       Covered by
===  ========  ============================================  ============================================  ==================================
T1   serious   A hold's effect did not end under steady      While a record waits and the lookup path      owner_row hold_then_diagonal; the
               traffic. On lane 1 rows 0 to 19 each carry    does not take it, the table takes no word,    stall check in every run; the
               pixels at offsets 4i + 2r (i = 0 to 7) with   so the bound of section 4.2 holds at every    table's assertion on the entry
               the row end on i = 7, so every pixel closes   edge. Interface section 9 now gives the       choice
               one cluster early and opens one, and one      event side's and the model write's stalls
               record waits. A WRITE_MODEL to lane 1 holds   only while the lookup is held and a record
               the lookup for one cycle at cycle 20. From    waits, and the fourth kind of entry choice,
               then on open clusters and waiting records     which only a hold could reach, is gone.
               stay at D + 2, and 140 cycles later the row
               marker for row 20 finds entry 7's slot full:
               a one-cycle stall long after the hold. A
               12-cycle flush gave 7 stall cycles at the
               marker.
T2   serious   A closing frame-end entry could find its      A closing entry keeps its record until its    owner_row frame_end_full_queue
               slot full. With last_row 0, eight one-pixel   slot is free, and no word is taken
               clusters of row 0 and a row marker close      meanwhile, which the RTL does
               into slots 0 to 7; (0,5,RE) then takes entry  (specification, section 4.1, now says so).
               0, whose record is served next, and with the  With T1's fix the table already waits while
               lookup held in the next two cycles the        the lookup is held.
               closing entry's record would meet the
               waiting record of (0,0). The text gave no
               rule, and a record would be lost.
T3   moderate  The close order came from the table's live    Close selection fixes each record's place     owner_row order_after_retake
               order bits, which reload when a waiting       when its batch is written, from the order
               record's entry is taken again. After a nine-  bits as they stood before that cycle's pixel
               close burst with last_row 1, (0,0,RE) takes   (specification, section 4.2). The RTL
               entry 1 by the second kind; read at service,  already latches the order matrix at the
               entry 1 would look newest and (0,10) would    write.
               leave after (0,70).
T4   moderate  Interface section 9 said an uncontended       The latency is at most L0, or L0 + 1 for a    owner_row frame_end_pixel; the
               cluster takes at most L0, and also that a     frame-end pixel's cluster, and L0 + 1 must    latency check of every run; the
               frame-end pixel's cluster alone takes L0 +    be at most 10. The lane's budget assertion    lane's budget assertion
               1. A lone hot (0,5,RE) with last_row 0 is     now sums the frame-end segment of 2 cycles.
               written at 9.
T5   moderate  An eviction holds the word behind it for a    Interface section 9 lists an eviction as      overflow; the latency check
               cycle, which the contention list did not      contention. The latency check already skips
               name. After (0,20) to (0,90,RE), (1,0)        words taken while the lane was held. This
               evicts and a row marker follows; the          was so in release 1.2 as well.
               marker's first close (0,30) is written at 9.
T6   minor     The bound's proof said that n does not grow   The proof now treats that case: it follows a  r4_one_row_frames
               while a record is held, which fails when the  frame end that left nothing else open, so n
               only record is a closing frame-end entry not  is at most 2.
               yet in its slot: (0,5,RE) then (0,9) with
               last_row 0 takes n from 1 to 2.
===  ========  ============================================  ============================================  ==================================

The cases worked without a fault, with the lookup free, were: Q1 (frame ends
within the service of an eight-cluster burst, and one 6 cycles after it), Q2
(an entry closed twice before close selection reaches its first record), R4
(frames of one row back to back after a three-cluster frame), a nine-close
burst followed by single-pixel clusters that close every second cycle for 20
cycles, at depths 8 and 7, an entry closing three times while its first
record waits, a frame end during a burst's service, an eviction with a full
table and an eviction at a frame end, a new frame and an applied row end with
every entry open, merges, dropped records, the word after a closing frame-end
entry, a core reset in the middle of a burst, and the histogram sweep. The
queue that fills during a burst and the event reset in the middle of one
failed through T1 and T2. In the cycle model the bound held in every random
run with the lookup free, the order matched the one-word model, and with the
fixes of T1 and T2 random holds gave no order error and no stall outside the
cycles of a hold.

8. Coverage in the flow
=======================

Every testbench run named above lands with the trial netlist, and runs on the
RTL and on that netlist. The first floorplan run covers R6's grid check and
the synthesis count of R15 and C3. The first full pass adds no directed test.
It runs every testbench run again on the routed netlist and adds LVS for R6
and the what-if timing at the 50% budgets for R14. The ECO's sign-off run
closes R14.
