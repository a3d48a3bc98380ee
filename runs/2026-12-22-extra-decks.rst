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

The third attempt started this session on a machine whose build folders
were empty, so ``make gds eco`` first rebuilt both revisions from the
committed files in 3 minutes 41 seconds, with the figures of the release
runs (``2026-12-22-release.rst``, section 5). Both runs started at 15:15,
five minutes into the session, side by side, with the same commands and
``patience = 6``, each in a clone of its own with a copy of that build.
Beside them ran only light jobs: sign-off's ``sdc`` check alone twice at
two threads (12 minutes each), the simulator's twelve testbench runs, CI
twice (9 and 10 minutes), ``make views`` (2 minutes) and a few own checks.
Memory in use, read every five minutes, stayed between 23 and 27 GB of
47 GB after the first half hour, in which the main decks and an ``sdc``
run reached 34 GB.

The main deck ran on one thread beside the extra deck and found no marker
on either revision:

================  ==================  ==================  ==================
Revision          Wells               Front               Back
================  ==================  ==================  ==================
Base              0 markers, 9 min    0 markers, 9 min    0 markers, 8 min
Eco               0 markers, 9 min    0 markers, 9 min    0 markers, 8 min
================  ==================  ==================  ==================

The extra deck started at 15:20 on both revisions. Sign-off gives it
``log=/dev/null``, so the rule it has reached cannot be read. Each held 8.0
GB from about 16:00 to 19:05, then 8.9 GB (base) and 8.7 GB (eco). Two
backtraces of the base's deck, at about 16:00 and at 18:14, found it both
times in KLayout's compound region operations, which the deck's universal
DRC rules use on the flat layout.

The extra deck did not end on either revision. At 21:27 both had run 6
hours 7 minutes, past the six hours that the patience of 6 was meant to
allow, with no verdict from sign-off and no marker written, and both runs
were stopped by hand so that the work could be landed before the end of
the session. The extra rules are therefore not run to completion on
either revision. A run of the deck that ends needs more than six hours a
revision, beyond what a session allows, or a deck that sign-off runs in
tiles or on several cores.

5. Not checked
==============

Metal density was not checked, as the block has no fill.
