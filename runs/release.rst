Release runs
============

Release history
---------------

Each release is named by its commit, since tags do not travel with the
repository. The figures of the table are sign-off's (setup at SS, hold at FF)
and the project's own checks' (SLVT share, standard-cell area as sign-off
counts it, standard-cell power on the full-load window at TT, idle ratio) on
the release's routed database. Sign-off's power figure includes the SRAMs.

======= ======= ======================= ====== ======== ======== ===== ========== ========= ==========
release commit  configuration           layout setup    hold     SLVT  cell area  std-cell  idle ratio
                                                                                  power
======= ======= ======================= ====== ======== ======== ===== ========== ========= ==========
1.0     77b219c ``windermere``          run 14 +9.5 ps  +7.9 ps  19.0% 12,385 um2 66.535 mW 8.27%
1.1     e5277d8 ``windermere``          run 19 +17.8 ps +9.7 ps  7.5%  12,209 um2 65.112 mW 8.83%
1.2     8ea4391 ``windermere-eco``      run 20 +16.4 ps +9.0 ps  7.5%  12,254 um2 65.292 mW 8.86%
1.3     d28f13f ``windermere_one_lane`` run 21 +18.5 ps +10.0 ps 5.2%  8,869 um2  42.611 mW 12.92%
1.4     e16af7c ``windermere_1600``     run 31 +12.1 ps +8.0 ps  12.6% 12,575 um2 78.319 mW 8.99%
1.5     82fc554 ``windermere-two-lane`` run 36 +14.6 ps +10.1 ps 7.5%  12,229 um2 65.553 mW 8.60%
1.5     82fc554 ``windermere_one_lane`` run 33 +7.9 ps  +7.3 ps  5.4%  8,809 um2  42.544 mW 12.85%
1.5     82fc554 ``windermere_1600``     run 35 +12.6 ps +7.3 ps  13.5% 12,463 um2 77.283 mW 8.98%
======= ======= ======================= ====== ======== ======== ===== ========== ========= ==========

Releases 1.0 to 1.2 are layouts of the two-lane block ``windermere``, and
release 1.2 is its configuration ``windermere-eco``, whose run 20 is the ECO
on run 19 (base e5277d8). Release 1.3 is the one-lane derivative and release
1.4 the 1.6 GHz grade. Release 1.5 lays out all three configurations again
with the stream-port fixes (``stream_ports.rst``): the two-lane block as the
new configuration ``windermere-two-lane`` on release 1.2's outline and pins,
and the derivative and the grade under their own names. Releases 1.1 and 1.2
are still built as the reference that the two-lane block and the grade keep,
and are judged at their own commits.

RTL freeze and the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 9bc7bb3, and its synthesized area at 62%
utilization and 1.5:1 fixed the outline: a die of 164.646 x 244.89 um and a
core of 160.326 x 240.57 um inside a 2.16 um margin. The floorplan takes these
as fixed figures, and the floorplan check holds the layout to them. Two changes
came after the freeze, each with its reason:

- LANES = 1 (commit 6e81315) left the two-lane netlist unchanged byte for
  byte.
- The coefficient address fix (commit 603bc04) answers a failing bench run. A
  refused coefficient access while the keystone pass streamed could corrupt
  one ``ks_out`` beat. Sign-off's equivalence check proves run 14's routed
  netlist equal to this RTL.

The RTL of run 14 synthesizes to 69,460 cells (13,463 registers) and 22,579
um2, of which 12,680 um2 are SRAM.

Release 1.0: run 14
~~~~~~~~~~~~~~~~~~~

Release 1.0's commit still builds its own layout. ``make route`` on a clean
checkout of 77b219c gave a routed DEF byte for byte that of run 14 (checked
during the work on release 1.1). Release 1.0 was once tagged ``v1.0``, and
since tags do not travel with the repository, the commit is its name.

Release 1.1: power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes back power and area on release 1.0's RTL, bench,
constraints, outline and limits (see the run record Release 1.1: power and
area recovery, ``recovery.rst``). The repair weighs area at the tool's default
again, the port paths into the bank gate enable registers are closed where
they are made, and the flow takes back drive strength and threshold voltage
where slack is to spare. Against release 1.0, standard-cell leakage fell by
49% at TT and 42% at SS, SLVT cells from 19.0% to 7.5%, cell area by 1.4% and
full-load standard-cell power by 2.1%. Two of its targets are missed.

Its own targets, against release 1.0 (run 14), were each judged on the routed
database (``make cost``, ``make idle-ratio``, sign-off):

=========================================================== ============ ===================== ===
target of release 1.1                                       run 14       run 19                met
=========================================================== ============ ===================== ===
SLVT share at most 12%                                      19.0%        7.5%                  yes
cell area at least 3% below 12,385 um2 (at most 12,013)     12,385.4 um2 12,208.5 um2 (-1.43%) no
leakage at TT at least 25% lower                            0.1899 mW    0.0976 mW (-48.6%)    yes
leakage at SS at least 25% lower                            1.3598 mW    0.7895 mW (-41.9%)    yes
full-load standard-cell power at TT not above run 14's      66.535 mW    65.112 mW             yes
idle ratio not above run 14's                               8.27%        8.83%                 no
setup at SS not below +9.5 ps (sign-off)                    +9.5 ps      +17.8 ps              yes
hold at FF not below +7.9 ps (sign-off)                     +7.9 ps      +9.7 ps               yes
SIGNOFF PASS with the own checks on the same database       pass         SIGNOFF PASS, own     yes
                                                                         checks pass
=========================================================== ============ ===================== ===

The two missed targets, with the runs that tried them:

- Cell area is 12,208.5 um2 (-1.43%), short of the 3% cut. The layouts tried
  came to 12,236 (run 15), 12,211 (run 17), 12,192 (run 18) and 12,209 um2
  (run 19). Run 16, with hold repaired to 12 ps everywhere, came to 12,484.
  Repair sizes up a third of the synthesis cells, about 1,000 um2 over their
  synthesized size, and keeps about 290 um2 of hold buffers, mostly on scan
  inputs. The drive recovery takes back about 110 um2 on global routes and 27
  um2 after routing, and the repairs in between size cells up again.
- The idle ratio is 8.83%, above release 1.0's 8.27% (the requirement's limit
  is 15%). The recovery cut full-load power by 1.4 mW, but the idle window is
  mostly the free clock tree and its 1,674 registers, which it does not touch,
  and the free tree came out larger than run 14's in every run since (2.07 to
  2.14 mW against 1.71). The runs gave 8.78% (run 15), 8.70% (run 17, leaves
  aimed at 45 ps), 8.82% (run 18, leaf clusters up to 120 um) and 8.83% (run
  19): fewer leaves, but larger ones on longer wires, and no less power.

Release 1.2: saturation events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds two event bits, SP_SATURATION and KS_SATURATION, which tell
software which frames clipped. They are a functional ECO on release 1.1's
routed block (see the run record Run 20: the saturation ECO, ``saturation_eco.rst``).
Run 20 adds 419 cells to run 19 and moves none of its cells, pins or wires
outside the touched nets. Its base is release 1.1's routed database, so its
outline, pins, macros, power grid and the place of every released cell are
release 1.1's, and integration keeps its floorplan (see the integration
notes). Release 1.1's picture of run 19 is in commit e5277d8, and run 20 adds
its 419 cells to that floorplan without moving a cell.

Release 1.1's RTL, bench, constraints and scripts stay as they were, and
``make`` still builds release 1.1's layout. The ECO's RTL, model and bench
changes are patches in ``eco/saturation`` that make applies to a copy, and
``eco/saturation/saturation.tcl`` is the ECO stage. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 90ff6ec beside the
locked files built release 1.1's layout and the ECO on it, and both
configurations passed their whole sign-off runs: ``windermere`` (release 1.1,
SIGNOFF PASS, 29 passed) and ``windermere-eco`` (release 1.2, SIGNOFF PASS, 30
passed), with the project's own checks passing on both databases. The routed
DEF of release 1.1 that this record run rebuilt gave run 19's figures exactly
in its whole sign-off. Run 19's own DEF is not kept, so the byte check against
it could not be made, and the rebuilt DEF's sha256 is given in the section
Release 1.2: the record run for later builds. Later commits rename the ECO's
make targets and build folder (``saturation-*``, ``build/saturation``), so that
they cannot be taken for the released flow's post-route stage ``eco``, and
change documents. Both routed DEFs that they build have the same sha256 as the
record run's.

Release 1.2 is commit 8ea4391. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 8ea4391 beside the locked
files, into an empty build folder, rebuilt both routed DEFs byte for byte and
ended in SIGNOFF PASS for both configurations (``windermere`` 30 passed,
``windermere-eco`` 31 passed, lock, goals, faults and record judged). The
project's own checks and the read-back of both sets of views passed. Its own
targets, judged on run 20:

==================================================================== ================ ============================= ===
target of release 1.2                                                limit            run 20                        met
==================================================================== ================ ============================= ===
released cells moved (sign-off ``cells_moved``)                      0                0                             yes
released cells removed (sign-off ``cells_removed``, at most 0)       fillers and      0 (521 fillers and decaps     yes
                                                                     decaps only      gave way, not counted)
setup at SS (sign-off)                                               at least +9.5 ps +16.4 ps                      yes
hold at FF (sign-off)                                                at least +7.9 ps +9.0 ps                       yes
SLVT share                                                           at most 12%      7.5% (``make                  yes
                                                                                      saturation-checks``)
idle ratio                                                           at most 15%      8.86% (5.786 of 65.292 mW,    yes
                                                                                      release 1.1: 8.83%)
ports, pins, pin order, outline, placement (sign-off ``frozen``)     unchanged        unchanged                     yes
LEF outline and pins equal to release 1.1's                          equal            383 pins equal (``make        yes
                                                                                      saturation-lef``)
==================================================================== ================ ============================= ===

Sign-off counts 419 cells added (45 registers, 272 cells of their logic, 96
taps and 6 gates at ``irq`` and ``ahb_hrdata[8:7]``), none resized, and 728
nets routed again. The ECO's netlist is proved equal to the synthesis of the
patched RTL and to the patched RTL. The scan shift passes through all eight
chains of the ECO's netlist, and all 34 mutants of the new logic are caught by
the patched bench (``make saturation-logic-mutants``). Release 1.2 keeps
release 1.1's figures for the two missed targets (run 20: 12,253.9 um2 and
8.86%).

Run 20's worst hold end at FF is +9.0 ps (run 19: +9.7 ps), on a scan link in
the hclk domain whose clock leaf took a new register. The ECO's repair buffers
only new cells and the links that new flops drive, so this released end was
left as it is, above release 1.0's +7.9 ps.

Release 1.3: the one-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit d28f13f. It is the one-lane derivative's layout (run 21)
under its locked limits, which now hold its outline as a goal, beside release
1.2, which stays the two-lane block's release. Release 1.2's configuration now
also bounds removed cells at 0, as its targets table states. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 73b7157 (the copied
lock and that bound) passed all three configurations and left
``runs/signoff.csv`` unchanged, since every recorded figure came out equal.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of d28f13f beside the locked files, into an empty build folder, took 138
minutes and ended in SIGNOFF PASS for ``windermere`` (30 passed),
``windermere-eco`` (31 passed) and ``windermere_one_lane`` (30 passed). Lock,
goals, faults and record were judged, and the main bench alone met the mutant
bars at each size (96.7% and 95.0%). The run judged the derivative's die area
(34,042.8 of at most 34,043 um2) and release 1.2's removed cells (0 of at most
0), rebuilt all three routed DEFs with their recorded sha256 (release 1.1
``66b2391a...``, release 1.2 ``cdef872b...``, the derivative
``d1637149...``), and passed the project's own checks and the read-back of all
three sets of views. The derivative's figures in the README are that run's,
equal to run 21's. When release 1.3 was recorded, the commits after d28f13f
changed only documents, and nothing stood in the pending list.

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
(2:18:17 wall clock; CI of the same commit ran beside it for 28 of them)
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


Release 1.4: the record runs
----------------------------

Release 1.4 adds the 1.6 GHz grade (level ``windermere_1600``, run 31's
flow) beside releases 1.1 to 1.3, which stay as they are. Its record is
``grade.rst``.

The first record run, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 075b952 beside the locked files, into an empty build folder,
passed the three released configurations and stopped in the grade's own
checks after 146 minutes (CI ran beside it for 32 of them)::

    SIGNOFF PASS windermere: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS windermere-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS windermere_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    FileNotFoundError: [Errno 2] No such file or directory: 'build/grade/pins.tsv'
    make[1]: *** [Makefile:426: grade-pins-table] Error 1

The pin table check wrote into the grade's build folder before any step had
made it; in the working checkout the folder already stood. ``make
grade-pins-table`` now makes it first (commit aedb671). The three routed DEFs
of that run had their recorded sha256 (``66b2391a...``, ``cdef872b...``,
``d1637149...``), and ``signoff.csv`` was left unchanged. The grade has no
row from it.

The second record run, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit aedb671 beside the locked files, into an empty build folder,
built all four layouts, ran the project's own checks on each, wrote and read
back all four sets of views and ran the four whole sign-off runs. It took 191
minutes (3:11:12 wall clock) and passed all four::

    SIGNOFF PASS windermere: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS windermere-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS windermere_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS windermere_1600: 30 passed; not applicable: antenna, rebuilt, levels, record

The four routed DEFs::

    66b2391a272000c7e9ba0f2095a61256b7f0ffd00245b67ea8b87b51e2954e1e  build/flow/final.def
    cdef872b459c68d540abd3a31e80a5950ef9728bc31ccd68ce94bfce9a516e7c  build/saturation/layout/saturation.def
    d1637149a13d20e5a4be1839e30a07a64e0d77899f79068ed47d957c5c72550e  build/one_lane/flow/final.def
    7369b5a14c358129ebcd640ce5f8c39528dd3b51445d086e50eda49c96e2882c  build/grade/flow/final.def

The first three are the recorded ones, and the grade's is run 31's, as built
in the working checkout and in a clean clone at 4 layout threads. The run
wrote the grade's rows of ``signoff.csv`` and left the other rows as they
were. The grade's sign-off figures are run 31's (``grade.rst``): setup +12.1
ps at SS, hold +8.0 ps at FF, 167.4 mW, cell area 12,574.5 um2, die area
40,320.2 um2 with outline, pins and pin order held to release 1.2's, and its
own checks passed (idle ratio 8.99%, SLVT 12.6%, slices none moved, scan shift
and four-state run, all five views read back).

Release 1.4 is commit e16af7c, which adds these rows. Its release run, ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it, has not been made
yet.

Release 1.4: the release run
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit e16af7c
beside the locked files, into an empty build folder, rebuilt all four
layouts, ran the project's own checks on each, wrote and read back all four
sets of views and ran the four whole sign-off runs with the release bars. It
took 191 minutes (3:11:30 wall clock) and passed all four::

    SIGNOFF PASS windermere: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS windermere-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS windermere_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS windermere_1600: 31 passed; not applicable: antenna, rebuilt, levels

The four routed DEFs have the recorded sha256 (``66b2391a...``,
``cdef872b...``, ``d1637149...``, ``7369b5a1...``), the record check passed in
each run, and ``signoff.csv`` did not change. The own checks gave the record
run's results (idle ratio 8.83%, 8.86%, 12.92% and 8.99%; SLVT 7.5%, 7.5%, 5.2%
and 12.6%; slices none moved; scan shift and four-state runs pass), and all 20
views were read back.

Release 1.5: the record run
---------------------------

Release 1.5 lays out the two-lane block, the one-lane derivative and the
grade again with the stream-port fixes (``stream_ports.rst``). ``make
signoff`` now builds release 1.1's layout and release 1.2's ECO as the
reference and judges the three delivered configurations; releases 1.1 and
1.2 are judged at commit e16af7c, whose release run is above.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit cc798c4
beside the locked files, into an empty build folder, built the two reference
layouts and the three delivered ones, ran the project's own checks on each,
wrote and read back all three sets of views (15 views) and ran the three
whole sign-off runs. It took 156 minutes and passed all three::

    SIGNOFF PASS windermere-two-lane: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS windermere_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS windermere_1600: 30 passed; not applicable: antenna, rebuilt, levels, record

The routed DEFs::

    66b2391a272000c7e9ba0f2095a61256b7f0ffd00245b67ea8b87b51e2954e1e  build/flow/final.def
    cdef872b459c68d540abd3a31e80a5950ef9728bc31ccd68ce94bfce9a516e7c  build/saturation/layout/saturation.def
    e35116bbf58ad77b7c8feb44d07879fd37dacc36fa54fd08beb9828ec924f97e  build/two_lane/flow/final.def
    a58f62f0a70f2603eade3a798f1df3efeac458052427b101b6dd4dd1c152f1f1  build/one_lane/flow/final.def
    e78da64b6c8ffd08cc1a7dd39d7a99ead6fe4743add19e0ddb02ce998ce71152  build/grade/flow/final.def

The two references have their recorded sha256, and the three delivered DEFs
are those of runs 36, 33 and 35 in the working checkout. The run wrote the
two-lane block's rows of ``signoff.csv`` and renewed the derivative's and the
grade's. Before it, whole runs of runs 33 and 35 in the working checkout had
passed every item but ``record``, whose ``excepted_endpoints`` had grown from
1,624 to 1,642 with the core reset's new paths to the stream ports. The own
checks passed on each (idle ratio 8.60%, 12.85% and 8.98%; SLVT 7.5%, 5.4% and
13.5%; slices none moved; scan shift and four-state runs; the pins of each
against its table), and the figures of the README's table are this run's.
The release run is below.

Release 1.5: the release run
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 82fc554
beside the locked files, into an empty build folder, built the two reference
layouts and the three delivered ones, ran the project's own checks on each,
wrote and read back all three sets of views (15 views) and ran the three
whole sign-off runs with the release bars. It took 125 minutes (2:05:03 wall
clock, the machine otherwise idle), ended with exit 0 and passed all three::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 197 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 399 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere-two-lane: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 307 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 339 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS windermere_1600: 31 passed; not applicable: antenna, rebuilt, levels

All five routed DEFs have the sha256 of the record run (``66b2391a...`` and
``cdef872b...`` the references, ``e35116bb...`` two lanes, ``a58f62f0...``
one lane, ``e78da64b...`` the grade), the record check passed in each run, and
the clone's ``git status`` was clean after it (``signoff.csv`` unchanged).
Sign-off's figures equal the record run's:

======================= ===================== ==================== ===============
figure                  windermere-two-lane   windermere_one_lane  windermere_1600
======================= ===================== ==================== ===============
setup at SS             +14.6 ps              +7.9 ps              +12.6 ps
hold at FF              +10.1 ps              +7.3 ps              +7.3 ps
power, full load at TT  148.7 mW              116.0 mW             166.4 mW
IR drop, worse rail     2.13%                 1.43%                2.36%
port skew (clk, SS)     34.0 ps               33.6 ps              28.4 ps
die area                40,320.2 um2          34,042.8 um2         40,320.2 um2
mutants, main bench     96.7%, 95.0%          96.7%, 95.0%         96.7%, 95.0%
======================= ===================== ==================== ===============

At a release the second bench does not count: the main bench alone caught 29
of 30 and 19 of 20 mutants in each configuration (bars 85% and 70%); the
survivor of each draw is a window bank's gate enable held at 1, which only
the second bench sees. The own checks gave the record run's results (idle
ratio 8.60%, 12.85% and 8.98%; SLVT 7.5%, 5.4% and 13.5%; slices 3,412 in 94,
2,218 in 55 and 3,412 in 94, none moved; scan shift SCAN PASS and four-state
BENCH PASS on each), and the read-back passed all five views of each set.

