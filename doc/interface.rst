=====================================================
anise-evc event classifier: interface specification
=====================================================

1. Design at the ports
======================

anise_evc takes the pixel hits of one sensor quadrant on four hit lanes and
returns one event word for every electron that it keeps, on four event lanes.
Hit lane N and event lane N belong to the same column band. Configuration
packets travel in-band on hit lane 0 and their replies return on event lane 0.
The hit lanes and all the processing run on ``clk_core`` (133.3 MHz). The event
lanes run on ``clk_evt`` (100 MHz), which is asynchronous to ``clk_core``.

The top has one parameter, ``TABLE_DEPTH``, the number of open-cluster entries
of each lane. It defaults to 7, and values from 6 to 12 are legal. Every rule
below holds for any legal depth.

2. Ports
========

The ports are listed below in the order of the RTL. ``N`` stands for the lane
number, 0 to 3. Every output is driven directly by a flip-flop, and every data
input goes to a flip-flop.

==================  ===  =====  ========  ====================================================
Port                Dir  Width  Clock     Function
==================  ===  =====  ========  ====================================================
``clk_core``        in   1                Core clock, 7.5 ns
``clk_evt``         in   1                Event clock, 10 ns, asynchronous to ``clk_core``
``rst_core_n``      in   1      async     Reset of the ``clk_core`` domain, active low
``rst_evt_n``       in   1      async     Reset of the ``clk_evt`` domain, active low
``test_mode``       in   1      static    Test mode, 0 in operation
``scan_en``         in   1      static    Scan shift enable, 0 in operation
``scan_in``         in   8      shift     Scan chain inputs
``scan_out``        out  8      shift     Scan chain outputs, 0 until scan is inserted
``hitN_data``       in   32     clk_core  Hit word of lane N
``hitN_valid``      in   1      clk_core  Hit word valid
``hitN_ready``      out  1      clk_core  Lane N can take a word
``evtN_data``       out  32     clk_evt   Event or reply word of lane N
``evtN_valid``      out  1      clk_evt   Event word valid
``evtN_ready``      in   1      clk_evt   Receiver takes the word
==================  ===  =====  ========  ====================================================

A word is transferred at a rising edge of the lane's clock at which valid and
ready are both 1. ``hitN_ready`` does not depend on ``hitN_valid`` of the same
cycle, and a hit source may change or withdraw a word that has not been taken.
Once ``evtN_valid`` is 1, the block holds ``evtN_data`` and ``evtN_valid``
until the word is taken. Only a reset (section 8) withdraws a presented word.

3. Word formats
===============

3.1 Hit word
------------

The hit word has the fields below.

=====  ===========  ===============================================
Bits   Field        Meaning
=====  ===========  ===============================================
31     ``row_end``  The row ends after this word
30:21  ``row``      Sensor row, 0 to 1023
20:12  ``col``      Sensor column, 0 to 511
11:0   ``energy``   Pixel energy above the low threshold
=====  ===========  ===============================================

The column readout never sends a pixel of energy 0, so energy 0 marks a
control word. The kinds of word are given in the following table.

============  ===========  ==========================================================
``energy``    ``row_end``  Kind
============  ===========  ==========================================================
not 0         0 or 1       Pixel, which ends its row when ``row_end`` is 1
0             1            Row marker, which ends the row without a pixel
0             0            Lane 0: header of a configuration packet (section 3.3).
                           Lanes 1 to 3: discarded and counted in ``error_count``
============  ===========  ==========================================================

The payload words that follow a header on hit lane 0 are raw data. They are
never decoded as hits and take no part in the row checks.

3.2 Event word
--------------

Every kept cluster leaves as one event word with the fields below.

=====  ===============  ========================================================
Bits   Field            Meaning
=====  ===============  ========================================================
31:30  ``class``        0 single, 1 pile-up, 2 backscatter, 3 reply word
29:20  ``peak_row``     Row of the cluster's peak pixel
19:11  ``peak_col``     Column of the cluster's peak pixel
10:0   ``energy_code``  min(s, 2047), with s as defined in section 5.5
=====  ===============  ========================================================

An event word never has class 3. Class 3 is reserved for reply words, which
appear only on event lane 0.

3.3 Configuration packet
------------------------

A packet is a header word on hit lane 0 followed by its payload words, also on
hit lane 0. The header has the fields below.

=====  ===========  ==================================================================
Bits   Field        Meaning
=====  ===========  ==================================================================
31     ``row_end``  0
30:27  ``opcode``   Operation, see the table of opcodes
26:25  ``lane``     Lane of a register or model, or the histogram class
24:16  ``address``  Register address (bits 23:16), model entry (bits 23:16) or first bin
15:12  ``count``    Number of bins minus 1, used by READ_HIST only
11:0   ``energy``   0
=====  ===========  ==================================================================

The opcodes are given in the following table. Register and model packets use
address bits 23:16 and ignore bit 24.

======  ===============  =======  ==============================================================  ==================
Opcode  Name             Payload  Action                                                          Reply data words
======  ===============  =======  ==============================================================  ==================
1       ``WRITE_REG``    1        Register (``lane``, address) takes the payload's low bits       0
2       ``READ_REG``     0        Reads register (``lane``, address)                              2
3       ``WRITE_MODEL``  2        Model entry (``lane``, address) takes {p0[23:0], p1[23:0]}      0
4       ``READ_HIST``    0        Reads ``count`` + 1 bins of class ``lane`` from bin address up  2 (``count`` + 1)
5       ``CLEAR_HIST``   0        Clears class ``lane``, or all three classes when ``lane`` is 3  0
other                    0        Nothing                                                         0
======  ===============  =======  ==============================================================  ==================

In WRITE_MODEL the first payload word (p0) gives bits 47:24 of the model word
and the second (p1) gives bits 23:0. Bits 31:24 of both payload words are
ignored.

3.4 Reply
---------

Every packet is answered by exactly one reply on event lane 0, unless a reset
of either domain cuts it (section 8). A reply is a
header word followed by the number of data words that the header gives. Every
reply word has class 3, and bit 29 tells a header from a data word. The header
has the fields below.

=====  ============  ============================================
Bits   Field         Meaning
=====  ============  ============================================
31:30  ``class``     3
29     ``header``    1
28:25  ``opcode``    Copy of the packet's opcode
24:16  ``address``   Copy of the packet's header bits 24:16
15:8   ``status``    Result, see the table of status codes
7:0    ``length``    Number of data words that follow
=====  ============  ============================================

A data word has the fields below. Every 32-bit value, a register or a
histogram count, is sent as two data words, upper half first. Because every
data word carries class 3 with bit 29 clear, no data word can be mistaken for
an event or a header.

=====  ============  ============================================
Bits   Field         Meaning
=====  ============  ============================================
31:30  ``class``     3
29     ``header``    0
28:16  \-            0
15:0   ``half``      Upper or lower half of a 32-bit value
=====  ============  ============================================

The status codes and the reply length for each case are given in the following
table.

======  ===============  ===================================================================  ============
Status  Meaning          Cases                                                                Data words
======  ===============  ===================================================================  ============
0       ok               Every packet that is carried out                                     As opcode
1       unknown opcode   Opcode 0 or 6 to 15                                                  0
2       bad class        READ_HIST with ``lane`` = 3, whatever its range                      0
3       bad address      WRITE_REG to a read-only or unknown address                          0
3       bad address      READ_REG of an unknown address                                       2, both 0
3       bad address      READ_HIST whose last bin (address + ``count``) lies past 511         0
======  ===============  ===================================================================  ============

A packet with status other than 0 changes nothing.

4. Registers
============

The registers are addressed by (``lane``, address). A per-lane register uses
the header's ``lane`` field, and a global register ignores it. Values are
zero-extended to 32 bits on reading, and a write takes the low bits of its
payload. The registers are listed below, with n standing for the lane.

=====  ===================  ========  =====  =========================  ====  =====================================================
Addr   Name                 Scope     Width  Reset                      R/W   Meaning
=====  ===================  ========  =====  =========================  ====  =====================================================
0x00   ``high_threshold``   per lane  12     0x100                      R/W   A pixel with energy above it makes its cluster hot
0x01   ``outer_lo``         per lane  9      max(128n - 4, 0)           R/W   First column of the overlapped band
0x02   ``own_lo``           per lane  9      128n                       R/W   First column of the own band
0x03   ``own_hi``           per lane  9      128n + 127                 R/W   Last column of the own band
0x04   ``outer_hi``         per lane  9      min(128n + 131, 511)       R/W   Last column of the overlapped band
0x05   ``edge``             per lane  2      1 (lane 0), 2 (lane 3),    R/W   Bit 0: ``outer_lo`` is the sensor edge.
                                             0 (lanes 1, 2)                   Bit 1: ``outer_hi`` is the sensor edge
0x10   ``last_row``         global    10     1023                       R/W   Row whose row end ends the frame
0x11   ``bin_shift``        global    4      4                          R/W   Histogram bin = min(sum >> ``bin_shift``, 511)
0x12   ``energy_shift``     global    4      0                          R/W   s = min(sum >> ``energy_shift``, 4095)
0x20   ``error_count``      per lane  16     0                          R     Row-order errors, control words on lanes 1 to 3,
                                                                              pixels outside the overlapped band or out of
                                                                              column order
0x21   ``evict_count``      per lane  16     0                          R     Clusters closed by eviction on overflow
0x22   ``band_drop_count``  per lane  16     0                          R     Clusters dropped by the band rule
=====  ===================  ========  =====  =========================  ====  =====================================================

The band registers reset to the values in the following table, which give an
overlap of v = 4 columns at each seam.

====  ============  ==========  ==========  ============  ========
Lane  ``outer_lo``  ``own_lo``  ``own_hi``  ``outer_hi``  ``edge``
====  ============  ==========  ==========  ============  ========
0     0             0           127         131           1
1     124           128         255         259           0
2     252           256         383         387           0
3     380           384         511         511           2
====  ============  ==========  ==========  ============  ========

The three counters saturate at 65,535 and are cleared only by the core reset.
Each rule that a word breaks adds one to ``error_count``, so a pixel outside
the band that also breaks the row order adds two.

The band registers must satisfy ``outer_lo`` <= ``own_lo`` <= ``own_hi`` <=
``outer_hi`` and ``outer_hi`` - ``outer_lo`` + 1 <= 144. They and
``last_row`` must be written only while the lane holds no open cluster, which
is the case after the row end of ``last_row`` and before the next frame's first
word. The result of other settings is not defined.

5. Clustering and classification
================================

Each lane works on its own hit stream one word at a time, in stream order, and
the block's output equals that of a model that does the same. The rules below
are that model. Which table entry holds a cluster is not visible at the
ports, and the model needs no entry numbers.

5.1 Word intake
---------------

Every hit word of a lane passes these steps in order.

1. A control word on lanes 1 to 3 is discarded and counted as an error. On lane
   0 it starts a packet, and the packet's words go to configuration (section 6).
2. The row is checked against the expected row e. When no frame is open, the
   word opens one, e becomes its row, and no error is counted. Otherwise, with
   d = row - e:

   * d = 0 is the normal case.
   * d = 1 means a row end was missing. A row end for row e is applied first,
     then the word, and an error is counted.
   * d >= 2 or d < 0 starts a new frame. Every open cluster closes first, e
     becomes the word's row, and an error is counted.

   After a word with ``row_end`` set, e is its row + 1. Otherwise e is its row.
3. A pixel whose column lies outside [``outer_lo``, ``outer_hi``], or at 144 or
   more columns past ``outer_lo``, is discarded and counted as an error. Its
   ``row_end``, if set, still acts as a row marker.
   A pixel in the band whose column is not above that of the last pixel
   that the lane took since the last row end (received, applied, or carried by
   a discarded pixel), new frame or reset breaks raster order. It is
   discarded and counted as an error in the same way, and its ``row_end``, if
   set, still acts as a row marker.
4. The word goes to the lane's cluster table (section 5.2).

5.2 Cluster growth
------------------

A pixel at row r and column c is taken in these steps.

1. **Early close.** Every open cluster that has no pixel in row r and whose
   rightmost pixel in row r - 1 lies at a column below c - 1 closes, because no
   later pixel of row r can reach it.
2. **Match.** The pixel joins every cluster that holds a pixel at (r - 1, c - 1),
   (r - 1, c), (r - 1, c + 1) or (r, c - 1). This is exact 8-connectivity. A
   cluster that only surrounds the pixel without touching it is not joined.
   When the pixel joins several clusters, they merge into one, whose sum is
   the sum of theirs saturated at 2^20 - 1, and the other entries are freed. When it joins none, it takes a free entry, counting the
   entries freed in step 1.
3. **Eviction.** When a new entry is needed and none is free, the open cluster
   whose last pixel is oldest in raster order closes and ``evict_count`` rises
   by one. The pixel then takes that entry. The lane stalls for at most one
   cycle for this.
4. **Update.** The cluster's sum adds the energy (saturating at 2^20 - 1), its
   pixel count rises by one (saturating at 31, since only the size code of
   section 5.4 reads it), and its column extent (``col_min``, ``col_max``)
   takes in c. The cluster becomes hot when the energy exceeds
   ``high_threshold``.
5. **Row end.** When ``row_end`` is set, every open cluster with no pixel in
   row r closes after the pixel is taken, and row r becomes the previous row.
   When r equals ``last_row``, every open cluster closes and the frame ends.
   A row marker runs only this step.

The peak is the pixel with the largest energy. Between equal energies the
pixel earlier in raster order wins, so a cluster's existing peak beats the new
pixel, and between merged clusters the peak at the smaller (row, column) wins.

The pile-up flag of the result is the OR of the merged clusters' flags. It is
also set when the pixel joins two or more clusters of which at least two were
hot before this pixel.

The closes caused by one word come in a fixed order. Those of a new frame or
of an applied row end (section 5.1) come first, then the early closes, then the
eviction, and last the row-end and frame-end closes. Within one step they go in
the raster order of their last pixels, the oldest first, so at a frame end the
cluster of the word's own pixel goes last. The events of a lane leave in close
order, and that order depends on the hit stream alone, not on the event side's
timing.

5.3 Filter and band ownership
-----------------------------

A closed cluster is filtered in this order.

1. A cluster that is not hot is dropped and not counted.
2. A cluster is dropped and ``band_drop_count`` rises by one when its peak
   column lies outside [``own_lo``, ``own_hi``], or when ``col_min`` equals
   ``outer_lo`` and ``edge`` bit 0 is 0, or when ``col_max`` equals
   ``outer_hi`` and ``edge`` bit 1 is 0.
3. Any other cluster is looked up and classified (section 5.5).

Let v be the number of columns by which a lane's overlapped band reaches past
its own band at a seam (``own_lo`` - ``outer_lo`` on one side and
``outer_hi`` - ``own_hi`` on the other). When the column readout sends every lane all
pixels of its overlapped band, every cluster that is at most v columns wide
(``col_max`` - ``col_min`` + 1 <= v) is reported by exactly one lane, the one
whose own band holds its peak. A wider cluster at a seam can be lost. No
cluster is reported by two lanes. The band registers must therefore be set with
v at least the width of the widest expected cluster.

5.4 Model memory
----------------

Each lane has a response model of 256 entries of 48 bits, written by
WRITE_MODEL. A kept cluster reads the entry at address {size_code, peak_code},
with size_code = min(count, 16) - 1 and peak_code = bits 11:8 of the peak
energy. The entry has the fields below.

=====  =============  =====================================
Bits   Field          Meaning
=====  =============  =====================================
47:36  ``single_lo``  Lowest s of a single electron
35:24  ``single_hi``  Highest s of a single electron
23:12  ``pile_lo``    Lowest s of a pile-up
11:0   ``pile_hi``    Highest s of a pile-up
=====  =============  =====================================

The contents are unknown after power-up. Every entry that a lookup can reach
must be written before traffic, and a lookup of an unwritten entry gives an
undefined event word.

5.5 Classification
------------------

With s = min(sum >> ``energy_shift``, 4095), the class is the first of these
tests that holds.

1. The pile-up flag is set: class 1.
2. ``single_lo`` <= s <= ``single_hi``: class 0.
3. ``pile_lo`` <= s <= ``pile_hi``: class 1.
4. s < ``single_lo``: class 2.
5. Otherwise: class 1.

The event word is {class, peak row, peak column, min(s, 2047)}.

5.6 Histograms
--------------

Every event also counts in the histogram of its class (0 to 2). The bin is
min(sum >> ``bin_shift``, 511), the bank is 2 x class + bit 0 of the bin, and
the bank address is bits 8:1 of the bin. The count rises by one and saturates
at 2^32 - 1. Histograms are read and cleared only by packets.

6. Configuration
================

Packets are carried out one at a time in their order on hit lane 0. A packet
may hold hit lane 0 (``hit0_ready`` low) while the previous packet is carried
out, which includes waiting for its reply to enter event queue 0. Replies leave
in packet order. A CLEAR_HIST reply is sent when the clear has passed every bin
of the classes cleared. A READ_HIST reply carries the bins in ascending order,
each as two data words.

7. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, the testbench must
accept either order, and the windows that bound the freedom follow the table.

=============================  =================================================================================
Requests that meet             Outcome
=============================  =================================================================================
Updates to one bin             They merge in the crossbar queues or wait. Every update is counted exactly once,
                               and the count saturates at 2^32 - 1.
Lanes requesting one bank      Round-robin request, grant and accept (section 7.1). Updates of one lane to one
                               bank keep their order. The counts do not depend on the order between lanes.
Update and READ_HIST           The order is free (section 7.2).
Update and CLEAR_HIST          The order is free for each update, which is counted only when it reaches the bank
                               after the clear has passed its bin (section 7.2).
WRITE_MODEL and lookup         The write takes the lane's model port first and the lookup waits one cycle. Which
                               contents a lookup near the write sees is free within the window of section 7.3, but
                               it is never a mixture of the two.
WRITE_REG and words in flight  The order is free within the window of section 7.3.
READ_REG of a counter and      The order is free. The value lies between the count when traffic last drained
words in flight                before the header and the count when traffic next drains.
Event and reply, event lane 0  A reply is never interleaved with events. A reply waiting at a word boundary goes
                               ahead of a waiting event. Otherwise the order of whole replies and events is free.
Event and its update           The event is written into its queue in the same cycle that its update enters the
                               lane's link, and waits while either is full. No update is dropped.
Two packets                    The second waits until the first is carried out.
=============================  =================================================================================

7.1 Crossbar and credits
------------------------

Each lane sends its histogram updates over a link with six credits to the
crossbar, which holds a queue for each lane and bank. An update to a bin that
is already queued adds to that entry's increment. A credit returns when the
update leaves the crossbar's input buffer, and a lane without credit holds its
next event. Each cycle the crossbar runs one iteration of iSLIP (Network
Algorithmics, chapter 13, section 13.8). Every lane requests each bank for
which it holds an update, each bank grants the requesting lane at or after its
grant pointer, and each lane accepts the granting bank at or after its accept
pointer. A pointer moves to one past its partner only when the grant is
accepted.

Each queue has four entries, and an entry adds up to 255 updates of its bin.
While a clear holds a bank (section 7.2), no update leaves that bank's queues,
and an update to a queued bin always merges. A lane whose queued updates for a
held bank fall in at most four bins, with at most 255 in each, therefore keeps
its credits and its rate through the clear. Its first update to a fifth bin of
a held bank waits in the input buffer until the clear has passed that bank, and
the lane then holds its events for want of credit.

7.2 Histogram reads and clears during traffic
---------------------------------------------

A READ_HIST during traffic returns, for each bin, a value no smaller than the
bin's count when traffic last drained before the packet's header, and no larger
than its count when traffic next drains or, when a later clear of its class
passes the bin first, its count just before the clear passes it. When no update is in flight, the value
is exact.

A clear passes every bin of the cleared classes after its header is accepted
and before its reply header is written. After a clear and the next drain, each
bin holds only the updates that reached its bank after the clear passed it.
So an update from a cluster whose closing word was accepted after the reply
header appeared on event lane 0 is always counted. An update that reached its
bank before the clear's header was accepted, which includes every update
counted before the last drain ahead of the clear, is never counted after it.
For the others the order is free.

7.3 Register and model writes against traffic
---------------------------------------------

Let T be the ``clk_core`` edge that accepts the last word of a WRITE_REG or
WRITE_MODEL packet on hit lane 0. The new value is in force from an edge no
later than T + 8. Each value is used at a fixed step, as follows.

=====================================  ===============================================
Value                                  Used when
=====================================  ===============================================
``high_threshold``                     A pixel is taken
``outer_lo``, ``outer_hi``             A word is taken, and the cluster is filtered
``own_lo``, ``own_hi``, ``edge``       The cluster is filtered
``last_row``                           A row end is taken
``energy_shift``, ``bin_shift``        The cluster is classified
Model entry                            The cluster is classified
=====================================  ===============================================

A word accepted on any lane more than 16 cycles before T is taken with the old
value, and a cluster that it closes is filtered and classified with the old
value, provided that it meets no contention (section 9). A word accepted after
T + 8 is taken with the new value, and so is a cluster that it closes. For
words and clusters in between the order is free, at each step separately.

7.4 Reply framing at the receiver
---------------------------------

A reset of either domain can cut a reply (section 8). A receiver of event lane
0 must keep the following rules, which let it recover without loss of framing.

1. A reply starts at a class-3 word with bit 29 set.
2. Class-3 words with bit 29 clear are its data words, up to the header's
   length.
3. Any other word, an event or a new header, ends an open reply. A reply that
   ends with fewer data words than its length is incomplete and is discarded.
4. A class-3 data word that is not part of an open reply is discarded.
5. A reset of the receiver's own ``clk_evt`` logic, which ``rst_evt_n`` also
   resets in this block, ends any open reply as incomplete.

8. Resets
=========

Each domain has its own reset, and either can be applied alone while the other
domain runs. A reset must be held low for at least 8 ``clk_core`` cycles and
8 ``clk_evt`` cycles with both clocks running. At power-up both resets are
applied together, and every model entry that traffic can reach is then written.
No port takes a transfer while the logic behind it is in reset.

The edges in this section are counted from the first edge of the receiving
clock after the change, whether the change is at a pin or at an edge of the
other clock. When the change comes within 1 ns of that first edge, the step
can take one edge more.

The core reset is synchronized on assertion as well as on release. The core
logic enters reset at the fourth ``clk_core`` edge after ``rst_core_n`` falls,
and leaves it at the fourth edge after it rises. The event reset takes the
``clk_evt`` logic into reset as soon as ``rst_evt_n`` falls and releases it at
the second ``clk_evt`` edge after the pin rises. Its reset state, which the
core side sees, ends at the third edge.

Each event queue is cleared on each side only by its own domain's reset. The
other domain's reset state reaches it through a two-stage synchronizer as a
flush, which empties the queue and lasts as long as that reset state. A word
presented on ``evtN_valid`` when the flush arrives can still be taken at that
edge. No word is presented twice, and no word is presented that was not
written.

What a reset of each domain alone does is given in the following table.

==========================  =====================================================  ======================================================
                            ``rst_core_n`` alone                                   ``rst_evt_n`` alone
==========================  =====================================================  ======================================================
``hitN_ready``              0 from the edge at which the core logic enters reset   Unchanged. Can fall when a lane is held by its full
                            until the histogram sweep has ended, then 1 from the   queue during the flush, which is ordinary back-pressure.
                            267th ``clk_core`` edge after the pin rises
``evtN_valid``              A presented word is held until the third ``clk_evt``   0 at once, until the logic leaves reset and a word
                            edge after the core logic enters reset, and is 0       written after the flush has crossed. ``evtN_ready``
                            from that edge on                                      may be 1 in the first cycle after release.
Words in the event queues   Lost                                                   Lost. Their histogram counts stand. The write side
                                                                                   shows full during the flush, so later events wait.
Clusters and packets        Open clusters, records in flight and a packet in       Unchanged
                            progress are lost, with its reply
Registers and counters      Reset values, counters 0                               Unchanged
Histograms                  Cleared by the sweep                                   Unchanged, and they count the events lost in the
                                                                                   queues
Model memories              Keep their contents                                    Keep their contents
==========================  =====================================================  ======================================================

After the core logic leaves reset, the histogram sweep writes zero to all 256
addresses of every bank, which takes 256 cycles. ``hitN_ready`` stays 0 during
the sweep, because the sweep is part of the banks' reset. It rises at the 263rd
``clk_core`` edge after the core logic leaves reset, which is the 267th after
``rst_core_n`` rises, and a hit offered then is taken at the next edge. The
core reset changes the model memories' inputs only at ``clk_core`` edges, so
their contents survive a core reset during traffic.

The first words after an event reset leave at fixed edges. The write side of
each event queue ends its flush at the second ``clk_core`` edge after the
event reset state ends, so an event that its lane holds is written at the
third. The word is presented at the fourth ``clk_evt`` edge after its write
and can be taken at the fifth. With the clock periods of section 2, a word
waiting since the reset began is therefore taken at the 9th or 10th
``clk_evt`` edge after ``rst_evt_n`` rises, depending on the phase of
``clk_core``.

9. Throughput and latency
=========================

Each lane takes one hit word per cycle, so the block takes four hits per cycle
while clusters average three or more pixels, each lane's open clusters fit its
table and every ``evtN_ready`` is 1. The workload run must measure at least
3.96 hits per ``clk_core`` cycle. A lane takes every word in one cycle,
including a word that needs an applied row end or a new frame first (section
5.1) and a frame-end word that carries a pixel. Outside a reset and the
histogram sweep that follows a core reset, a lane holds ``hitN_ready`` low
only for the causes in the table below.

==================================================  ==================================
Cause                                               Cycles
==================================================  ==================================
An eviction (section 5.2, step 3)                   At most one for each eviction
                                                    (see below)
A full event queue, a lane without credit, a reply  While it lasts and a closed
that holds event queue 0, or a lookup held by any   cluster of the lane waits for
of these                                            close selection
A packet on hit lane 0 that waits for the one       While it waits
ahead of it (section 6)
A WRITE_MODEL, which holds the lane's lookup for    That cycle, when a closed cluster
one cycle (section 7.3)                             of the lane waits
==================================================  ==================================

An eviction with no other in the ten edges before or after it holds
``hitN_ready`` low at the fourth edge after the edge that takes the evicting
word when the lane takes words that go to the cluster table at the first and
second edges after it, and not at all when, at either of those edges, the input
is idle or the lane takes a word that goes to no cluster table (a control word,
a word of a packet, or a pixel that section 5.1 discards without a row end).

Close selection serves one closed cluster per cycle and can hold a record for
every table entry. It never holds a lane for itself, however the closes come:
a burst of closes at a frame end, an entry that closes again while its
earlier record waits, or frame ends back to back (specification, section
4.2, gives the bound).

The stated limit is traffic that
sends more than one update per cycle, to different bins, into one bank. A bank
retires one update per cycle, so the lanes then slow to about three hits per
cycle, and no count is lost. Updates to one bin merge and cost no throughput,
and so does a clear during traffic within the four bins of section 7.1.

Latency is counted in ``clk_core`` cycles from the edge that accepts the word
that closes a cluster to the edge that writes its event word into the lane's
event queue. Without contention it is at most L0, the RTL's figure, or L0 + 1
for the cluster of a frame-end word's own pixel, and L0 + 1 must be at most
10. Contention is any of the following:

* Other clusters of the same lane that closed earlier and wait for close
  selection, which serves one closed cluster per cycle in close order,
  dropped ones included.
* A WRITE_MODEL to the lane's model, which delays a lookup by one cycle.
* A full event queue, a lane without credit, or a reply that holds event
  queue 0.
* An eviction, which holds the word that evicts and the words behind it for
  one cycle.

A cluster that closes while k earlier clusters of its lane wait for close
selection, with no other contention, is written at most L0 + k cycles after its
closing word. The cluster of a frame-end word's own pixel enters close
selection one cycle after the word's other closes, so alone it is written
L0 + 1 cycles after the word, and behind k others at most L0 + k. A burst of closes at a frame end therefore enters the queue one
cluster per cycle. At the port, the word is presented on ``evtN_valid`` no
later than the fifth ``clk_evt`` edge after the write, when the queue holds no
earlier word and ``evtN_ready`` is 1. The testbench allows for that crossing on
top of the bound.

10. Test mode
=============

``test_mode`` and ``scan_en`` must both be 0 in operation. In test mode the
reset pins drive the logic resets directly, bypassing the synchronizers. With
``scan_en`` at 1 both clock ports carry the 50 ns tester clock. The eight scan
chains enter at ``scan_in`` and leave at ``scan_out``. Chains 0 to 6 hold
``clk_core`` flip-flops and chain 7 holds ``clk_evt`` flip-flops.
