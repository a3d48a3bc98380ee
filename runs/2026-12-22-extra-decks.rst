=======================================
The kit's extra rule decks, release 1.1
=======================================

1. Runs
=======

The release bars and every whole run of this project leave out the kit's
extra rule decks above 10,000 cells. They were run once on each revision's
release 1.1 GDS (the frozen build of ``2bc3e2b``, which the release run
rebuilt with the same figures), with sign-off's ``drc`` check alone and the
variable that turns the extra rules on, each with its own folder:

.. code-block:: text

   signoff run signoff/anise_evc.toml -D decks=extra --only drc -j 2 --out DIR
   signoff run signoff/anise_evc.toml -D variant=eco -D decks=extra --only drc -j 2 --out DIR

A run takes the kit's main deck in tiles first, then the extra deck
(``sg13g2_maximal.drc``), which runs flat on one core.

2. Results
==========

The main deck found no marker in either run, as in every whole run:

================  ======================  =======================  ========
Revision          Main deck, front        Main deck, back          Wells
================  ======================  =======================  ========
Base              0 markers, 505 s        0 markers, 474 s         0, 519 s
Eco               0 markers               0 markers, 455 s         0, 532 s
================  ======================  =======================  ========

The extra deck finished on neither revision. On the base, it started at
01:38 and sign-off stopped it at its time-out of 180 minutes, so the check
ends in an error, which counts as a failure:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11049 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

On the eco, it started at 02:21 and was stopped by hand after 2 hours and
23 minutes, when this release was landed, since it could not end before.
Neither run gave a marker of the extra rules, and none was looked at. Both
ran beside the whole sign-off and release runs, with about 8 GB each, and
one of those runs was killed by the kernel for memory while both decks ran
(``2026-12-22-signoff.rst``).

The extra rules therefore stay open on both revisions. A run with a larger
``patience`` in the configuration and nothing else beside it, of at least
four hours a revision, is the next step. The kit's main deck, which every
whole run applies, is clean on both revisions.

3. Not checked
==============

Metal density was not checked, as the block has no fill.
