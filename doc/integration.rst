==================================================
anise-evc event classifier: integration notes
==================================================

1. Block at the chip
====================

The chip carries four copies of anise_evc, one per sensor quadrant. Each copy
sits between the column readout to its south and the frame builder to its
north. It is a flat hard block in IHP SG13G2 with ten SRAMs, signals on Metal1
to Metal5 and its supply pins on TopMetal1. TopMetal2 is left to the chip, and
chip routing may cross the block only on TopMetal2.

Two revisions are delivered. The base revision keeps today's pins. The ECO
revision moves the event pins of lanes 2 and 3 to the east edge for the frame
builder's new floorplan (section 7). Both stay available until that floorplan
is approved. The behaviour at the ports is specified in doc/interface.rst, and
the design in doc/spec.rst.

The planned core is 3,500 x 875 um, derived from an area estimate at 52%
utilization. The first synthesis run replaces it, and the final outline is
given by the LEF view.

2. Pins and edges
=================

The pins lie on the edges given below. Within each edge the lanes run in lane
order from west to east, and each lane's pins lie under or above its own
column of the block.

==============  =====  =====  ==============  ====================================================================
Pins            Count  Edge   Layers          Contents
==============  =====  =====  ==============  ====================================================================
Hit lanes       136    South  Metal2, Metal4  ``hitN_data``, ``hitN_valid``, ``hitN_ready``, 34 a lane,
                                              below the lane's column
Event lanes     136    North  Metal2, Metal4  ``evtN_data``, ``evtN_valid``, ``evtN_ready``, 34 a lane,
                                              above the lane's column (ECO: lanes 2 and 3 on the east edge)
Clock and test  22     West   Metal3          ``clk_core``, ``clk_evt``, ``rst_core_n``, ``rst_evt_n``,
                                              ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, at mid-height
Supply                 Top    TopMetal1       North-south stripes
==============  =====  =====  ==============  ====================================================================

Every hit and event port is driven by, or drives, a flip-flop placed at its
pin. There are eight scan chains, of which chains 0 to 6 hold ``clk_core``
flip-flops and chain 7 holds ``clk_evt`` flip-flops. The exact pin order of
each revision is handed over as the block's own pin order file (planned).

3. Clocks and resets
====================

The chip must provide the clocks and resets below.

================  ========================================================================================
Signal            What the chip provides
================  ========================================================================================
``clk_core``      133.3 MHz (7.5 ns) from the chip's core clock
``clk_evt``       100 MHz (10 ns) from the frame builder, asynchronous to ``clk_core``
Shift clock       The 50 ns tester clock on both clock ports when ``scan_en`` is 1
``rst_core_n``    Active low. Held for at least 8 ``clk_core`` and 8 ``clk_evt`` cycles, with both clocks
                  running, because its assertion is synchronized
``rst_evt_n``     Active low, with the same minimum width. It must also reset the frame builder's receiving
                  logic, or the frame builder must end any open reply when it is asserted
``test_mode``     0 in operation, 1 in test, where the reset pins drive the block's resets directly
``scan_en``       0 in operation, 1 for scan shift
================  ========================================================================================

Either reset can be applied alone while the other domain runs, and what each
does is given in doc/interface.rst, section 8. At power-up both are applied
together, and the model memories must then be loaded by configuration packets
before traffic.

The block's clock insertion delay is at most 3.0 ns, with at most 0.6 ns of
skew in each domain. The chip balances its own tree to the mean arrival at the
block's registers, which the timing views give.

4. Port budgets
===============

The table below gives the share of each clock period that lies outside the
block, for the chip's wires and the register at the other end. The budgets
count from the mean clock arrival at the block's registers of that clock, so
the block's insertion delay does not enter them. Both directions use the same
share, and every port assumes a ``sg13g2_buf_4`` driver and a 10 fF load.

==========================  ============  ============  =============
Ports                       Clock         Base          ECO revision
==========================  ============  ============  =============
``hitN_*``                  ``clk_core``  40% (3.0 ns)  50% (3.75 ns)
``evtN_*``                  ``clk_evt``   40% (4.0 ns)  50% (5.0 ns)
``scan_in``, ``scan_out``   Shift clock   40% (20 ns)   40% (20 ns)
``scan_en``, ``test_mode``  Shift clock   40% (20 ns)   40% (20 ns)
==========================  ============  ============  =============

The frame builder files events into sub-frames by the block's latency bound,
L0 + k core cycles from the word that closes a cluster to its queue write, plus
the crossing to ``clk_evt`` (doc/interface.rst, section 9).

5. Power
========

The block's supply pins are its TopMetal1 stripes, which run north-south. The
chip's TopMetal2 straps are assumed to run east-west every 150 um for each
net, VSS half a pitch above VDD, and their crossings with the stripes of the
same net are the feed points at which the block's static IR drop is measured.
The chip must place its straps across the block at that pitch or finer. The
block keeps its drop within 3% of the supply on each rail, counted from those
feed points. The chip's own drop up to the feed points adds to it, so the
chip must budget its grid for its own share of its total limit on top of the
block's 3%. The block's supply current is reported from the workload run's
activity once the layout exists (planned).

6. Hand-off views
=================

The views below will be built by the Makefile for each revision. None has
been built yet, so every entry is planned.

=========  ====================================================================  =======
View       Content                                                               Status
=========  ====================================================================  =======
GDS        Layout with the SRAMs merged in                                       Planned
LEF        Abstract with pins, TopMetal1 supply pins and obstructions            Planned
Liberty    Timing view at the slow, typical and fast corners                     Planned
Netlist    Routed Verilog netlist, SRAMs as instances of the kit's macros        Planned
SPEF       Extracted parasitics at each corner                                   Planned
SDC        The block's constraints for the functional and shift modes            Planned
=========  ====================================================================  =======

The ECO script and the pin order files (section 2) are handed over with the
views.

7. ECO revision
===============

In the ECO revision the 68 event pins of lanes 2 and 3 move from the north
edge to the east edge, on Metal3 and Metal5, and the hit and event budgets
tighten to 50%. Lanes 0 and 1 keep their north pins, and the hit pins, clock
pins and supply pins do not move. The function and the clock tree are
unchanged, so the chip's clock balancing for the base revision still holds.
The chip's routing of event lanes 2 and 3 to the frame builder changes with
the pins, and the chip's wires and registers may then take up to 50% of the
period on every hit and event port.
