====================
Hand-off views, base
====================

1. Purpose
==========

The hand-off views of the base revision were built for the first time, to
hand the signed-off layout to chip integration and to take the figures of
the integration notes from them. The eco revision's views wait for the eco
build.

2. What was run
===============

``make views-base FLOW_THREADS=2`` ran at commit ``a7101bb`` (the view
rules and script are unchanged since) on a build folder whose stages from
synthesis to GDS were current for the layout inputs of commit ``739e455``,
the layout of sign-off run 12. The build rebuilt no stage. Then
``make pin-order-base``, ``check-pin-order-base``,
``test-check-pin-order``, and at commit ``1cd81d4``
``check-timing-model-base`` and ``test-check-timing-model`` ran on the same
views.

3. Results
==========

Every view was written, in 2 min 10 s in all. The sessions took the times
below.

================================  ========  ==================================
Session                           Time (s)  Writes
================================  ========  ==================================
physical                          2         LEF abstract, both netlists
sdc_func, three corners           41        functional SDC, mean arrivals
sdc_shift, three corners          30        shift SDC
timing, one a corner              15 to 16  timing model, mean arrivals, slack
================================  ========  ==================================

The timing sessions read the functional SDC without its driving cells and
report these worst slacks:

==================  ===========  ==========  =================================
Corner              Setup (ns)   Hold (ns)   Sign-off run 12, setup and hold
==================  ===========  ==========  =================================
slow_1p08V_125C     +0.291       +0.172      +0.269, +0.170
typ_1p20V_25C       +2.786       +0.109      +2.877, +0.109
fast_1p32V_m40C     +3.345       +0.044      +3.410, +0.046
==================  ===========  ==========  =================================

The views take the flow's extraction, which holds 1,112.7 pF of net
capacitance against 1,084.4 pF in sign-off's own extraction of the layout,
with the corner scale on top of either, and are timed by the layout tool,
where sign-off extracts and times with its own tools. The gaps were not
traced further.

The timing model check gave, for the 288 lane and scan ports:

.. code-block:: text

   slow_1p08V_125C: 288 ports, largest slack gap 0.0065 ns, limit 0.010 ns, 0 misses
   typ_1p20V_25C: 288 ports, largest slack gap 0.0018 ns, limit 0.010 ns, 0 misses
   fast_1p32V_m40C: 288 ports, largest slack gap 0.0012 ns, limit 0.010 ns, 0 misses

A first comparison without the 5% derate on the model side had the
``hitN_ready`` arrivals at the slow corner 0.218 ns early (latest) and
0.176 ns late (earliest), the factors 1/1.05 and 1/0.95. The models hold
underated clock-to-output and clock tree arcs, so the chip must derate them
as sign-off derates the block's cells, and the check does the same. With
the fast model in place of the slow one the check failed on all 576 items,
as its test requires. The pin order check refused a LEF with
``hit1_data[5]`` moved 9.6 um east, which also reorders ``hit1_data[6]``.

4. Not run
==========

The views were not read by another chip flow than the layout tool and
OpenSTA, and the GDS was not checked again after its copy. The shift mode
has no timing model. The eco revision's views, pin order file and checks
were not built.
