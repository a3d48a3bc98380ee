=======================================
The kit's extra rule decks, release 1.1
=======================================

1. Runs
=======

The release bars and every whole run of this project leave out the kit's
extra rule decks above 10,000 cells. In a first attempt they were run on
each revision's release 1.1 GDS (the frozen build of ``2bc3e2b``, which the release run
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
23 minutes, when the work of the candidate ``93edf17`` was landed, since it
could not end before.
Neither run gave a marker of the extra rules, and none was looked at. Both
ran beside the whole sign-off and release runs, with about 8 GB each, and
one of those runs was killed by the kernel for memory while both decks ran
(``2026-12-22-signoff.rst``).

The extra rules therefore stayed open on both revisions after this first
attempt. The kit's main deck, which every whole run applies, is clean on
both revisions.

3. Second attempt
=================

For the second attempt the extra-deck variant got ``patience = 6``
(``signoff/decks_extra.toml``), which lets each of its tools run six hours.
Both runs started in the first minutes of a session (04:56), with the same
commands, on the candidate's build, whose layouts equal release 1.1's. They
ran beside the whole runs 26 and 27 and the release run of release 1.1, all
at four sign-off cores (``2026-12-22-signoff.rst``,
``2026-12-22-release.rst``). The main deck again found no marker on either
revision. The extra deck ran on both, at about 8.9 GB each, and had not
finished on either when the session ended after more than 4 hours 35
minutes of it. The end of a session stops every run, so this attempt gave
no result, and its logs were not kept.

4. Third attempt
================

THIRD_ATTEMPT_HERE

5. Not checked
==============

Metal density was not checked, as the block has no fill.
