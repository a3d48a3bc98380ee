==========
Run table
==========

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its figures at the slow corner
(``slow_1p08V_125C``), as the flow's last stage of that run reported them,
and for runs 5 to 17 and from run 20 on as sign-off reported them (run 5's
setup is the route stage's ``clk_core`` group, as its sign-off report was
not kept whole). Hold is sign-off's worst over every corner from run 5 on,
except runs 18, 19 and 30, which stopped at the flow. Overflow is counted at
global route in gcell edges. A run that ended before its DRC says none in
that column, and n/a stands where the run's figure was lost with it or
where a partial run did not measure it. Cell
area is the standard-cell area without the macros (861,000 um2).

===  ================================  =======  =============  ========  ========  =========  ========  =====  ==========  =====
Run  Record                            Commit   Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Cell area   Util.
                                                                                                               (um2)       (%)
===  ================================  =======  =============  ========  ========  =========  ========  =====  ==========  =====
1    2026-12-21-table-depth.rst        92ee157  synthesis      n/a       n/a       n/a        n/a       n/a    1,807,919   n/a
2    2026-12-21-first-placement.rst    e76488c  placement      +0.317    0.000     not fixed  n/a       n/a    2,267,205   52.2
3    2026-12-21-scan-chains.rst        24561ab  placement      +0.383    0.000     not fixed  n/a       n/a    2,251,915   52.0
4    2026-12-21-clock-tree.rst         7f4a927  detail route   +0.400    0.000     +0.130     0         0      n/a         53.1
5    2026-12-21-signoff-base.rst       92ee157  sign-off       +0.363    0.000     -0.010     0         none   2,391,900   54.2
6    2026-12-21-signoff-base.rst       1e86df7  sign-off part  +0.150    0.000     -0.030     0         none   2,352,346   53.6
7    2026-12-21-signoff-closure.rst    6a96d7c  sign-off, cut  n/a       n/a       -0.030     0         none   2,352,346   53.6
8    2026-12-21-signoff-closure.rst    8538957  sign-off, cut  n/a       n/a       n/a        0         none   2,333,079   53.2
9    2026-12-21-signoff-closure.rst    8538957  sign-off       +0.217    0.000     +0.048     0         0      2,333,079   53.2
10   2026-12-21-signoff-closure.rst    8538957  sign-off       +0.217    0.000     +0.048     0         0      2,333,079   53.2
11   2026-12-21-size.rst               a916bf3  sign-off, cut  n/a       n/a       n/a        0         none   n/a         n/a
12   2026-12-21-size.rst               739e455  sign-off       +0.269    0.000     +0.046     0         0      2,271,545   52.2
13   2026-12-21-size.rst               739e455  sign-off       +0.269    0.000     +0.046     0         0      2,271,545   52.2
14   2026-12-21-eco.rst                1148f61  eco sign-off   +0.272    0.000     +0.046     0         0      2,272,785   52.2
15   2026-12-21-eco.rst                4900b62  eco, sdc only  n/a       n/a       n/a        0         none   2,272,785   52.2
16   2026-12-21-release.rst            9e475cb  sign-off       +0.269    0.000     +0.046     0         0      2,271,545   52.2
17   2026-12-21-release.rst            9e475cb  eco sign-off   +0.272    0.000     +0.046     0         0      2,272,785   52.2
18   2026-12-22-recovery.rst           be99244  detail route   +0.316    0.000     +0.063     39        0      1,890,745   54.2
19   2026-12-22-recovery.rst           970de5c  detail route   +0.550    0.000     +0.083     79        0      1,637,393   54.6
20   2026-12-22-recovery.rst           2bc3e2b  sign-off       +0.288    0.000     +0.055     68        0      1,633,936   54.4
21   2026-12-22-signoff.rst            2bc3e2b  eco sign-off   +0.288    0.000     +0.055     68        0      1,634,611   54.4
22   2026-12-22-signoff.rst            3edd5e7  sign-off       +0.288    0.000     +0.055     68        0      1,633,936   54.4
23   2026-12-22-signoff.rst            3edd5e7  eco sign-off   +0.288    0.000     +0.055     68        0      1,634,611   54.4
24   2026-12-22-release.rst            93edf17  sign-off       +0.288    0.000     +0.055     68        0      1,633,936   54.4
25   2026-12-22-release.rst            93edf17  eco sign-off   +0.288    0.000     +0.055     68        0      1,634,611   54.4
26   2026-12-22-signoff.rst            ef142b3  sign-off       +0.288    0.000     +0.055     68        0      1,633,936   54.4
27   2026-12-22-signoff.rst            ef142b3  eco sign-off   +0.288    0.000     +0.055     68        0      1,634,611   54.4
28   2026-12-22-release.rst            5b90407  sign-off       +0.288    0.000     +0.055     68        0      1,633,936   54.4
29   2026-12-22-release.rst            5b90407  eco sign-off   +0.288    0.000     +0.055     68        0      1,634,611   54.4
30   2026-12-22-channels.rst           0bbecb3  detail route   +0.554    0.000     +0.073     0         0      n/a         n/a
31   2026-12-22-stalls.rst             216dbcf  sign-off       n/a       n/a       n/a        0         0      n/a         n/a
32   2026-12-22-stalls.rst             b727f1c  sign-off part  +0.356    0.000     +0.049     1         none   n/a         n/a
33   2026-12-22-stalls.rst             b727f1c  eco, part      +0.356    0.000     +0.049     1         none   n/a         n/a
34   2026-12-23-release.rst            fb161e2  sign-off part  n/a       n/a       n/a        1         none   1,668,408   55.2
35   2026-12-23-release.rst            fb161e2  eco, part      n/a       n/a       n/a        1         none   1,669,145   55.2
36   2026-12-23-release.rst            f6b0553  sign-off       +0.356    0.000     +0.049     1         0      1,668,408   55.2
37   2026-12-23-release.rst            f6b0553  eco sign-off   +0.356    0.000     +0.049     1         0      1,669,145   55.2
38   2026-12-23-close-slots.rst        65f3c6f  sign-off part  +0.161    0.000     +0.061     0         none   1,574,100   53.1
39   2026-12-23-close-slots.rst        65f3c6f  eco, part      +0.161    0.000     +0.061     0         none   1,574,800   53.1
40   2026-12-24-close-to-queue.rst     794a792  sign-off       +0.391    0.000     +0.044     1         0      1,584,251   53.3
41   2026-12-24-close-to-queue.rst     794a792  eco sign-off   +0.391    0.000     +0.044     1         0      1,585,073   53.3
42   2026-12-24-release.rst            5a851db  sign-off       +0.391    0.000     +0.044     1         0      1,584,251   53.3
43   2026-12-24-release.rst            5a851db  eco sign-off   +0.391    0.000     +0.044     1         0      1,585,073   53.3
===  ================================  =======  =============  ========  ========  =========  ========  =====  ==========  =====

Runs that built no layout of their own are recorded as well:
``2026-12-21-bench.rst`` (testbench, mutants and coverage on the RTL),
``2026-12-21-equivalence.rst`` (the proofs of the placed and routed
netlists against the RTL, and of the size change) and
``2026-12-21-assertions.rst`` (the bench from an all-ones start with the
lane's assertions on), ``2026-12-22-owner-row.rst`` (the owner row bench on
the first owner row RTL, ``be99244``), ``2026-12-22-mutants.rst`` (tests and arguments
for the mutant survivors of the release 1.1 RTL) and
``2026-12-22-testbench.rst`` (the owner row cases folded into the design's
testbench as its ``owner_row`` run, with the function checks and the
gate-level runs that followed). In release 1.0 the test
pins were timed at the tester clock on run 12's routed layout by an own
check that rebuilds nothing (``2026-12-21-test-pins.rst``), and the eco's
clock cells and its count of instances added or moved were compared with
the base's by ``make check-eco`` (``2026-12-21-eco-compare.rst``). In
release 1.1 both are own checks, which passed on the build of runs 22 and
23 and again in the release run. The hand-off views are recorded in
``2026-12-21-views.rst``, and those of release 1.1, with the derate that
the timing models carry and miss, in ``2026-12-22-views.rst``. The cells
of each unit and of the largest structures, from a synthesis that keeps
every unit, are recorded in ``2026-12-22-cell-budget.rst`` (``make
sizes``). The release 1.1 changes to ``hist_xbar`` and ``config_unit`` were
measured on each unit alone and on the block's synthesis, with no layout
(``2026-12-22-crossbar-config.rst``). The overflow of the frozen base's
global route is placed, and its nets judged on the routed layout, by
``make congestion``, which rebuilds nothing (``2026-12-22-recovery.rst``,
section 4), and where each unit's cells stand by ``make
placement-spread`` (same record, section 4.1). The kit's extra rule decks
ran on their own, outside the numbered runs
(``2026-12-22-extra-decks.rst``), and the pending fault of the eco's port
budgets was tried again with sign-off's ``sdc`` check alone
(``2026-12-22-release.rst``, section 4).

Some records of release 1.1 built layouts outside the numbered runs:
``2026-12-22-test-pins.rst`` (the bound of the test pins from the tester
clock), ``2026-12-22-power.rst`` (power by group of release 1.0 and the
clock gating of the lane units), ``2026-12-22-views.rst`` (the hand-off
views, from ``make gds eco``), and the rebuild at ``4816820`` on which the
extra decks, the eco's budget fault and the placement spread ran, with the
same figures as the release runs.

``signoff.csv`` holds the main figures of the last whole run of each
revision recorded with ``signoff run signoff/anise_evc.toml --record``:
runs 40 (base) and 41 (eco), on the frozen build of release 1.3's RTL
(``2026-12-24-close-to-queue.rst``). Before them it held runs 26 (base)
and 27 (eco), both on the frozen build of release 1.1
(``2026-12-22-signoff.rst``), which wrote the same file, byte for byte, as
runs 22 and 23 had. It is written by that command,
and sign-off's ``record`` check compares each whole run with it. In release
1.0 it held runs 12 and 14. Run 11's commit ``a916bf3`` was rewritten
before it landed.

Release 1.1 has its RTL frozen at commit ``00c0c48`` and its outline at
``2bc3e2b``. Runs 22 (base) and 23 (eco) gave SIGNOFF PASS on that build.
The release candidate ``93edf17`` rebuilt both revisions from a clean
checkout with the same figures, and its runs 24 and 25 failed at the
release bars on mutants alone (``2026-12-22-release.rst``). Runs 26 and 27
gave SIGNOFF PASS on the same build with the testbench that holds the owner
row cases (``2026-12-22-testbench.rst``). Release 1.1 is commit
``5b90407``, whose release runs 28 and 29 rebuilt both revisions from a
clean checkout with the same figures and gave SIGNOFF PASS with the release
bars. ``make
equiv-final`` and ``make eco-equiv`` prove the routed netlists of both
revisions equal to the frozen RTL with scan enable low, and both passed
among the own checks of that run. An RTL change after freeze needs a reason
from a report, a review or a failing test.

Release 1.2 has its RTL frozen at commit ``4e1ce3b``. Its message names
the clock pin power work only. The reasons for the changes after release
1.1's freeze were design review rows O6, P1 and P2 (a word that needs an
applied row end or a new frame, and a frame-end word that carries a pixel,
taken in one cycle, with the frame-end slot) and the clock pin power of
the owner row, the order bits and ``hit_input``'s registers
(``2026-12-22-stalls.rst`` and ``2026-12-22-power.rst``). The frozen-RTL
proofs ``make equiv-final`` and ``make eco-equiv`` passed on release 1.2's
routed netlists (runs 36 and 37).

Release 1.3's RTL is frozen at commit ``08ff6a8``, for design review rows
Q1, Q2 and R4 (no close-slot stall, section 7 of the review), for
``TABLE_DEPTH`` 7, which the change's size at depth 8 forced, and for the
merge's read of an id past the depth, which left the routed netlist's proof
undecided. ``make equiv-final`` proves the relaid base equivalent to it.
Runs 38 and 39 are sign-off's logic, layout and timing groups on the
layouts of commit ``65f3c6f``, one RTL change before the freeze, without
``--record``. The RTL was frozen again at commit ``794a792`` for the lane
assertion ``close_to_queue``, which fired on legal contention; synthesis
gives the netlist of ``08ff6a8`` byte for byte (``make synth-unchanged``),
and both routed netlists are proved equal to the new frozen RTL. Runs 40
(base) and 41 (eco) are whole runs on that build with ``--record``
(``2026-12-24-close-to-queue.rst``), and ``signoff.csv`` now holds their
figures. Release 1.3 is commit ``5a851db``, whose release runs 42 (base) and 43
(eco) rebuilt both revisions from a clean checkout, with the netlist and
routed layouts of runs 40 and 41 byte for byte, and gave SIGNOFF PASS with
the release bars (``2026-12-24-release.rst``). That record also holds the
eco's budget fault tried again with sign-off's ``sdc`` check alone, and the
undecided proof of the early-step survivor.

In release 1.0 (commit ``9e475cb``, runs 16 and 17) the RTL freeze was
declared at commit ``1e86df7``, and the frozen RTL is that of commit
``2fd2043``. It carries the size change of commit ``42c6b81``, which
answers the size check of runs 9 and 10, and the qualification of the
lane's assertions by the reset pin, after which synthesis gives a
byte-identical netlist (``2026-12-21-assertions.rst``). ``make equiv-size``
proves the RTL of ``1e86df7`` equal to it, and the routed netlists of both
revisions of release 1.0 were proved equal to it with scan enable low
(``2026-12-21-equivalence.rst``).

The kit's extra rule decks of release 1.1, run on their own on each
revision, are recorded in ``2026-12-22-extra-decks.rst``. In three
attempts, the longest 6 hours 7 minutes, neither ended.

Some records of release 1.1, and a few of release 1.0, name commits that
were rewritten before they landed, when their branches were put in line on
main. The table maps each to the landed commit that carries the same
change, found from the commit messages, the changed files and the figures.
A landed commit holds the same change, but where the order of the branches
changed, its tree is not the one that was run (the tree of ``968ee47``, for
example, already holds the owner row RTL). ``a916bf3`` (run 11) was
reworked into ``42c6b81`` and has no landed equal, as its record says.

===========  ===========  ============================  ==============================================
Cited        Landed       Record                        How the commit was found
===========  ===========  ============================  ==============================================
``fc4472c``  ``9f668b1``  views, integration notes      last change to the views before the record
``c1e199e``  ``534ac39``  views                         same change and message
``df31037``  ``aa6ee9a``  recovery                      the congestion counts that the record uses
``647d07e``  ``ed9471e``  mutants                       same change
``9cfaddf``  ``45261a0``  mutants                       same change
``ec48c74``  ``6570616``  owner row                     first commit with the bench and its rules
``ce85c37``  ``47d7b9e``  cell budget                   adds make sizes, parent of the record
``65bfa5c``  ``968ee47``  crossbar and configuration    last commit before the crossbar changes
``a0db439``  ``d6b724d``  crossbar and configuration    same change and figures
``36891f2``  ``b463958``  crossbar and configuration    adds the lockstep test, parent of the record
``3e75d78``  ``5ed8500``  crossbar and configuration    same change and figures
``2a0cff9``  ``fd697c4``  crossbar and configuration    same change and figures
``08400e7``  ``35cd78a``  crossbar and configuration    same change and figures
``311f049``  ``c5aed30``  crossbar and configuration    same change and figures
``4066186``  ``311a059``  crossbar and configuration    same change and figures
``bce795d``  ``b0221f2``  crossbar and configuration    same change and figures
``ecaf3de``  ``db80f7c``  crossbar and configuration    same change and figures
``5df950a``  ``ec24696``  crossbar and configuration    same change and figures
``4c0f728``  ``90309d8``  crossbar and configuration    same change and figures
``15461f4``  ``79ad33e``  power                         last of the four clock gating changes
``1097d57``  ``2286c51``  power                         same change
``66da041``  ``3a3cd33``  power, test pins              same change, now after the clock gating
``09a7360``  ``f491a46``  assertions                    adds the make rules
``f0e7335``  ``2fd2043``  assertions                    the RTL change
``3155cc0``  ``95b39a2``  eco comparison                last change to the comparison script
``a2e4d39``  ``55b11dd``  eco comparison                adds make check-eco
``c606d08``  none         eco comparison                a merge that the rewrite flattened
``54ff695``  ``8f10f91``  equivalence                   parent of the record
``9230e1b``  ``0edca16``  bench                         the tests for survivors 16 and 25
===========  ===========  ============================  ==============================================

