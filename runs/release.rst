Release runs
============

Release 1.0 (commit 77b219c)
----------------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 77b219c (then tagged ``v1.0``; tags do not travel with the
repository, so the commit names the release), beside the locked limits, into an empty
build folder. It built the block from synthesis to GDS, ran the project's own
checks, wrote the hand-off views, ran the whole sign-off with the release bars
and read every view back. It took 72 minutes and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 527 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed DEF is byte for byte that of run 14, and the record check found
every main figure within 2% of ``signoff.csv`` (written by run 14). The
figures are therefore those of ``signoff_sixth.rst``: setup +9.5 ps at SS,
hold +7.9 ps at FF, 149.7 mW, 69,440 cells as sign-off counts them, a die of
40,320 um2. The project's own checks gave the same results as on run 14 (idle
ratio 8.27%, SLVT 19.0%, 3,412 slice registers in 94 columns with none moved,
the scan shift through all eight chains), and ``views-check`` passed all five
views.

At a release a second bench does not count, so the mutants and coverage
figures that bind are the main bench's: 29 of 30 and 19 of 20 mutants, 100%
of lines and 99.7% of branches.

Release 1.1 (commit e5277d8)
----------------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit e5277d8, beside the locked files (limits and testbench), into an
empty build folder. It built the block from synthesis to GDS, ran the
project's own checks, wrote the hand-off views, ran the whole sign-off with
the release bars and read every view back. It took 92 minutes and passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 686 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed DEF is byte for byte that of run 19 (the record run on commit
1ac9381), and the record check found every main figure within 2% of
``signoff.csv``. The figures are therefore those of run 19 in the run record
of release 1.1: setup +17.8 ps at SS, hold +9.7 ps at FF, 148.3 mW, cell area
12,208.5 um2, 69,440 cells as sign-off counts them, a die of 40,320 um2, port
skew 29.6 ps. The project's own checks gave the same results as on run 19
(idle ratio 8.83%, SLVT 7.5%, 3,412 slice registers in 94 columns with none
moved, the scan shift through all eight chains), and ``views-check`` passed all
five views.

At a release a second bench does not count, so the mutants figures that bind
are the main bench's, as for release 1.0.

Release 1.2: the record run (commit 90ff6ec)
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 90ff6ec,
beside the locked files, into an empty build folder, built release 1.1's
layout, ran its own checks and its whole sign-off, then made the patched copy,
its synthesis and the ECO on release 1.1's routed database, ran the own checks
of the ECO's database and the whole sign-off of ``windermere-eco``, and read
both sets of views back. It took 85 minutes and passed both::

    SIGNOFF PASS windermere: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       5 of 5 items passed, 204 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 336 s
    SIGNOFF PASS windermere-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``windermere`` run gave run 19's figures exactly (setup +17.79 ps at SS,
hold +9.711 ps at FF, 148.27 mW, cell area 12,209 um2), so its rows of
``signoff.csv`` did not change. This machine does not hold run 19's own DEF,
so the byte check against it was not made. The routed DEF that ``make``
builds from this commit has this sha256, which the build in the working
checkout matched as well::

    66b2391a272000c7e9ba0f2095a61256b7f0ffd00245b67ea8b87b51e2954e1e  build/flow/final.def
    cdef872b459c68d540abd3a31e80a5950ef9728bc31ccd68ce94bfce9a516e7c  build/saturation/layout/saturation.def

The second line is the ECO's database (run 20), equal in both builds too.
``signoff.csv`` gained the rows of ``windermere-eco``. The commit after the
record renamed the ECO's make targets and build folder (``eco-*`` and
``build/eco_saturation`` became ``saturation-*`` and ``build/saturation``);
the ECO's DEF built under the new names has the same sha256.

Release 1.2 (commit 8ea4391)
----------------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 8ea4391 beside the locked files, into an empty build folder. It
built release 1.1's layout and the saturation ECO on it, ran the project's own
checks on both databases, wrote both sets of views, ran both whole sign-off
runs with the release bars and read every view back. It took 90 minutes and
passed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       5 of 5 items passed, 175 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 346 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere-eco: 31 passed; not applicable: antenna, rebuilt, levels

Both routed DEFs have the sha256 given above for the record run (release 1.1's
layout and run 20), and the record check found every main figure of both
configurations within 2% of ``signoff.csv``. The figures are the record run's:
run 20 has setup +16.4 ps at SS, hold +9.0 ps at FF, 148.5 mW, cell area
12,253.9 um2, 419 cells added and none moved, removed or resized. The own
checks gave the same results (idle ratio 8.86%, SLVT 7.5%, slices none moved,
scan shift through all eight chains, all 34 mutants of the new logic caught,
LEF frame equal to release 1.1's), and both ``views-check`` runs passed all five
views. At a release the second bench does not count, so the mutants figures
that bind are the main bench's: 96.7% and 95.0%.


Release 1.3: the record run (commit 73b7157)
--------------------------------------------

Release 1.3 releases the one-lane derivative (run 21's layout) beside release
1.2 of the two-lane block, which stays as it is. Commit 73b7157 copied the
derivative's locked limits, which now hold its die area as a goal (at most
34,043 um2), and bounded release 1.2's removed cells at 0 in its
configuration.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 73b7157,
beside the locked files, into an empty build folder, built all three layouts,
ran the project's own checks on each, wrote and read back all three sets of
views and ran the three whole sign-off runs. It took 112 minutes (1:52:18 wall
clock) and passed all three::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 264 s
    SIGNOFF PASS windermere: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       5 of 5 items passed, 175 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 313 s
    SIGNOFF PASS windermere-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 380 s
    SIGNOFF PASS windermere_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals now judged include the derivative's die area (``34043 (at most
34043)``; 34,042.8 um2) and release 1.2's removed cells (``0 (at most 0)``).
The three routed DEFs have the sha256 recorded before::

    66b2391a272000c7e9ba0f2095a61256b7f0ffd00245b67ea8b87b51e2954e1e  build/flow/final.def
    cdef872b459c68d540abd3a31e80a5950ef9728bc31ccd68ce94bfce9a516e7c  build/saturation/layout/saturation.def
    d1637149a13d20e5a4be1839e30a07a64e0d77899f79068ed47d957c5c72550e  build/one_lane/flow/final.def

Every figure that ``signoff.csv`` records came out equal to its row, so the
record run left the file unchanged (``git diff`` empty after the run): the
rows of all three configurations already hold the figures of the goals that
they judge. The own checks gave the results of runs 19, 20 and 21 (idle
ratio 8.83%, 8.86% and 12.92%; SLVT 7.5%, 7.5% and 5.2%; slices 3,412 in 94
columns twice and 2,218 in 55, none moved; scan shift SCAN PASS and the
four-state run BENCH PASS on each), and the read-back passed all five views
of each of the three sets.

Release 1.3 (commit d28f13f)
----------------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit d28f13f beside the locked files (limits and testbench), into an
empty build folder. It built release 1.1's layout, the saturation ECO on it
(release 1.2) and the one-lane derivative, ran the project's own checks on all
three databases, wrote the three sets of views, ran the three whole sign-off
runs with the release bars and read every view back. It took 138 minutes
(2:18:17 wall clock; CI of the same commit shared the machine for 28 of them)
and passed all three::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 345 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 253 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 466 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 323 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The three routed DEFs have the recorded sha256 (``66b2391a...`` release 1.1,
``cdef872b...`` release 1.2, ``d1637149...`` the derivative), and the record
check found every main figure of each configuration within 2% of
``signoff.csv``. The derivative's goals include its die area, 34,042.8 um2
against at most 34,043 um2, and release 1.2's its removed cells, 0 against at
most 0.

======================= ============= =============== ====================
figure                  windermere    windermere-eco  windermere_one_lane
======================= ============= =============== ====================
setup at SS             +17.8 ps      +16.4 ps        +18.5 ps
hold at FF              +9.7 ps       +9.0 ps         +10.0 ps
power, full load at TT  148.3 mW      148.5 mW        116.0 mW
IR drop, worse rail     1.66%         1.67%           1.44%
port skew (clk, SS)     29.6 ps       29.5 ps         27.4 ps
die area                40,320.2 um2  40,320.2 um2    34,042.8 um2
mutants, main bench     96.7%, 95.0%  96.7%, 95.0%    96.7%, 95.0%
======================= ============= =============== ====================

At a release the second bench does not count: the main bench alone caught 29
of 30 and 19 of 20 mutants in each configuration (bars 85% and 70%); the one
survivor of each draw is a window bank's gate enable held at 1, which only the
second bench sees. The own checks gave the results of the record run (idle
ratio 8.83%, 8.86% and 12.92%; SLVT 7.5%, 7.5% and 5.2%; slices none moved;
scan shift SCAN PASS and four-state BENCH PASS on each), and the read-back
passed all five views of each of the three sets (15 views). ``signoff/pending``
is empty.
