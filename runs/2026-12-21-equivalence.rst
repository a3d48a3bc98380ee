==========================================
Equivalence of the placed netlist and RTL
==========================================

1. Purpose
==========

CI has to prove the netlist after global placement (scan flip-flops in,
chains not yet stitched, ``scan_en`` held low) equal to the RTL.

2. What was run
===============

The proof of ``make equiv`` in several settings, each with both clocks
listed and ``scan_en`` at 0, on the netlist of the flow and on one
synthesized with every register kept. The machine was loaded, so the times
below are long.

3. Cause
========

The first runs found 525 RTL registers without a partner. Nothing reads
them, so synthesis dropped them: the lower triangle of the cluster table's
age matrix, which is only reset, unread record fields in the close slots
and the lookup register, and bit 31 of packet words. The RTL no longer
stores them.

Pairing register by register then fails on 128 registers that reset to 1.
The kit's only flip-flop with a set pin is a scan flop that synthesis
does not use, so these are stored inverted in flops with a clear, and the
registers that read them differ as the proof pairs them. The settings
that accept either polarity need plain clock and clear controls, and the
core clears come through the ``test_mode`` bypass multiplexer.

4. Results
==========

The attempts are listed below. Exit 2 means no answer.

==  =========================  ===================================  ========  =============================
#   Netlist                    Settings                             Time      Verdict
==  =========================  ===================================  ========  =============================
1   flow                       registers paired                     3 m 40 s  exit 2, data differs
2   flow                       strict                               5 m 24 s  exit 2, data differs
3   flow                       replace, 8-cycle reset               9 m 48 s  exit 2, budget used up
4   every register kept        reset                                7 m 51 s  exit 2, budget used up
5   every register kept        reset, coupled start, 420 s          7 m 00 s  exit 2, budget used up
6   as 5, with a hint stage    600 s budget                         10 m      exit 2, budget used up
7   flow, unread registers     registers paired                     5 m       exit 2, data differs
    removed from the RTL
==  =========================  ===================================  ========  =============================

A copy of the netlist with one inverter changed into a buffer was refused
(exit 1) in 4 m 41 s, and the proof named the changed gate.

5. Proof
========

Sign-off's register check of the first whole run (run 5 in the run table)
then found 1,680 crossbar registers whose next state differs from the RTL.
Their logic read the input buffer at pointer values 6 and 7 and the grant
vector at bank 6, which the RTL leaves unknown and synthesis gives any
value, and the configuration unit read its bank vectors at codes 6 and 7.
With every such read kept in range (commit ``1e86df7``), the CI job of
``make equiv`` (mode replace, registers free, ``scan_en`` at 0, both
clocks, a 300 s budget) proved the placed netlist equal to the RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0

The proof leaves glitches on clocks and resets unchecked
(``control_rule: off``), and compares the SRAMs at their pins. The row
``equiv_placed`` has left ``signoff/pending``.

6. Proofs against the frozen RTL
================================

The frozen RTL is ``rtl/`` with the size change of commit ``42c6b81``.
Two proofs were added against it: the routed netlist of the base, and
the RTL of commit ``1e86df7`` (the RTL before the size change). Both ran
at ``TABLE_DEPTH`` 8 on four threads, in mode replace with registers free,
both clocks named, ``control_rule`` off and ``scan_en`` held at 0. The
layout was the base build of commit ``739e455`` (run 12's stage inputs),
current under ``make gds``, and the targets were those of commit
``54ff695``.

6.1 Routed netlist
------------------

``make equiv-final`` writes the logic netlist from the post-route
database (124,693 instances, without fillers, decaps and antenna diodes)
and proves it against the RTL. The stitched chains drive ``scan_out``,
which the RTL ties low, so the port is taken off the reference and off a
copy of the netlist. ``EQUIV_NETLIST=build/eco/anise_evc.v`` runs the same
proof on the eco revision's netlist in its own folder.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; the golden powers up in whatever
   state serves; control_rule: off (glitches on clocks and resets are not
   looked for); boxes, compared at their pins alone: 10

Each side held 20,157 stores. 136 outputs and 2,720 SRAM pins were
compared.

6.2 Size change
---------------

The change split the input buffer slots and queue entries of
``hist_xbar`` out of their arrays into registers of their own
(``g_slot[i].slot_q``, ``g_entry[i].addr_q``, ``g_entry[i].inc_q``). The
earlier attempts in the size record, which left the checker to find
their partners, ended INCONCLUSIVE. ``make equiv-size`` gives the checker
the correspondence by name instead. It takes the RTL of ``1e86df7`` from
the repository's history into the build folder and synthesizes it once,
only for its register names. The frozen RTL is then synthesized with
that netlist as its register list, so that each split register takes the
name of the array element that it replaced (1,800 bits, for example
``u_hist_xbar.g_lane[0].buffer_data[3]``). No map file is committed: the
names come from the two RTLs at build time. That netlist is proved
against the reference of ``1e86df7`` and against the reference of the
frozen RTL, which gives the equivalence of the two RTLs through it.

The runs are listed below.

==  ==============================================  ================  ======
#   Proof                                           Verdict           Time
==  ==============================================  ================  ======
1   routed netlist against the frozen RTL           EQUIVALENT        31 s
2   RTL of ``1e86df7`` against the renamed netlist  EQUIVALENT        21 s
3   frozen RTL against the renamed netlist          EQUIVALENT        24 s
4   as 1, buffer before ``hit0_ready`` inverted     NOT-EQUIVALENT    115 s
5   as 2, ``B_DLY`` of the histogram SRAMs tied 0   NOT-EQUIVALENT    48 s
==  ==============================================  ================  ======

``make equiv-final`` took 39 s with the netlist written, and ``make
equiv-size`` 1 min 27 s with both syntheses. Runs 4 and 5 are the tests
``test-equiv-final`` and ``test-equiv-size``, which pass only on that
verdict. The message of commit ``42c6b81`` claimed a proof that covered
only the first version of the change. Runs 2 and 3 cover the commit as
it landed.

Two attempts on the way ended undecided. A first synthesis by flags,
without the flow's register keeping, joined 533 registers, and its proof
against ``1e86df7`` ended INCONCLUSIVE after 756 s with 1,109 registers
without partner. The synthesis of the target keeps every register (19,855
in both netlists). A first planted fault, an inverter before the data pin
of a histogram bank's ``rd_rvalid`` turned into a buffer, also ended
INCONCLUSIVE (exit 2, 849 s): the checker found no trace from power-up
that shows it. The test therefore plants its fault at a port driver,
where it shows in the first cycle after reset.

6.3 Open
--------

* Capture with ``scan_en`` high and shift are not proved by either
  target, and glitches on clocks and resets are not looked for.
* The SRAMs are compared at their pins.
* The size change is proved at ``TABLE_DEPTH`` 8 only.
* The eco revision's netlist has not been proved yet.
* In mode replace the checker did not find a fault that needs traffic
  through the lanes to show (the ``rd_rvalid`` case above), so both tests
  show refusal of faults near a port or an SRAM pin only.
