Runs
====

Each row is a layout run that decided something. Slack is in ps at SS (setup)
and at SS and FF (hold), as the flow measures it: ideal clocks up to
placement, then propagated clocks, and extracted wires after routing.
Sign-off's own figures for the runs that it judged are in their records
and in ``signoff.csv``. Area is standard-cell area without taps, fill and
decaps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area um2
     - record
   * - 1
     - RTL before commit 64da3ab, trial flow
     - place, no repair
     - -233.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``trial_placement.rst``
   * - 1a
     - same
     - place
     - +17.2
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``trial_placement.rst``
   * - 2
     - RTL e78e2d0
     - place
     - +15.0
     - 0
     - +20.9 / n/a
     - n/a
     - n/a
     - 10,734
     - ``first_route.rst``
   * - 3
     - RTL e78e2d0, flow 6e61ffb
     - route
     - -35.6
     - -545
     - +26.6 / +5.9
     - 10 to 12 edges one track over the reserve
     - 0
     - n/a
     - ``first_route.rst``
   * - 4
     - same
     - eco
     - +12.2
     - 0
     - +30.2 / +7.8
     - as run 3
     - 0
     - 25,196
     - ``first_route.rst``
   * - 5
     - RTL 9bc7bb3, flow with port buffers and slew margin
     - eco
     - +8.8
     - 0
     - +9.7 (worst of both corners)
     - not kept
     - 0
     - n/a
     - ``signoff_first.rst``
   * - 6
     - same, with the scan ports' functional delays from the mean clock arrival
     - eco
     - +15.3
     - 0
     - +9.9 (worst of both corners)
     - 7 gcell edges one track over the reserve
     - 0
     - 25,293
     - ``signoff_first.rst``
   * - 7
     - RTL 9bc7bb3, flow with a buffer at each branch gate's test pin and 100 ps scan budgets
     - eco
     - +3.6
     - 0
     - +5.3 (worst of both corners)
     - 7 gcell edges one track over the reserve
     - 0
     - 25,165
     - ``signoff_second.rst``
   * - 8
     - RTL 9bc7bb3, flow dff492f, every slice column placed (CI flow)
     - eco
     - -32.0
     - -101.2
     - +10.4 (worst of both corners)
     - not kept
     - 0
     - n/a
     - ``tap_band.rst``
   * - 10
     - RTL 9bc7bb3, flow 0f74cd7 (repair with the test inputs free)
     - eco
     - +14.9
     - 0
     - +10.3 (worst of both corners)
     - 1 gcell edge one track over the reserve
     - 0
     - 25,251
     - ``tap_band.rst``
   * - 11
     - RTL 9bc7bb3, flow e0fde6e (ten rows between tree bands, LVT scan flops sized)
     - eco
     - +15.1
     - 0
     - +9.9 (worst of both corners)
     - 102 gcell edges one track over the reserve, none over capacity
     - 0
     - 25,148
     - ``tap_band.rst``, ``signoff_third.rst``
   * - 12
     - RTL 9bc7bb3, flow 06ef01a (chains start and end on the root branch)
     - eco
     - +14.9
     - 0
     - +9.7 (worst of both corners)
     - 69 gcell edges one track over the reserve, none over capacity
     - 0
     - 25,175
     - ``signoff_third.rst``, ``signoff_fourth.rst``
   * - 13
     - RTL 9bc7bb3, flow 890814b (the ECO puts back port buffers)
     - eco
     - +4.1
     - 0
     - +9.7 (worst of both corners)
     - as run 12
     - 0
     - 25,176
     - ``signoff_fourth.rst``
   * - 14a
     - RTL 603bc04 (coefficient address fix), flow as run 13
     - eco
     - -12.6
     - n/a
     - +9.9 (worst of both corners)
     - not kept
     - 0
     - n/a
     - ``coefficient_fix.rst``
   * - 14b
     - as 14a, bank enable registers clocked later
     - eco
     - -8.9
     - -18.1
     - +10.0 (worst of both corners)
     - not kept
     - 0
     - 25,190
     - ``coefficient_fix.rst``
   * - 14c
     - as 14b, repair setting of 20
     - eco
     - +0.2
     - 0
     - +9.8 (worst of both corners)
     - not kept
     - 0
     - 25,249
     - ``coefficient_fix.rst``
   * - 14
     - RTL 603bc04, flow 5df05f6 (repair setting of 20)
     - eco
     - +5.3
     - 0
     - +10.2 (worst of both corners)
     - 64 gcell edges one track over the reserve, none over capacity
     - 0
     - 25,286
     - ``coefficient_fix.rst``, ``signoff_sixth.rst``
   * - 15
     - RTL 603bc04, flow d9e2f00 with the recovery scripts of fa2f43d and 5adced1 (default repair weight, recovery)
     - eco
     - -12.9
     - n/a
     - +29.6 / +10.0
     - none over capacity
     - 0
     - 25,136
     - ``recovery.rst``
   * - 16
     - flow 795cfec (port buffers kept, hold to 12 ps)
     - eco
     - +13.2
     - 0
     - +37.4 / +13.3
     - none over capacity
     - 0
     - 25,385
     - ``recovery.rst``
   * - 17
     - flow 7de55d7 (hold to 12 ps on ports alone, tree leaves at 45 ps)
     - eco
     - +14.1
     - 0
     - +29.7 / +10.0
     - none over capacity
     - 0
     - 25,111
     - ``recovery.rst``
   * - 18
     - flow 8fa7f54 (leaf clusters up to 120 um); sign-off failed on scan-enable slew
     - eco
     - +13.3
     - 0
     - +29.7 / +10.0
     - none over capacity
     - 0
     - 25,092
     - ``recovery.rst``
   * - 19
     - flow 1ac9381 (test inputs' trees kept out of recovery), release 1.1
     - eco
     - +13.7
     - 0
     - +30.0 / +10.0
     - none over capacity
     - 0
     - 25,109
     - ``recovery.rst``
   * - 20a
     - saturation ECO on run 19, cones read released nets directly
     - saturation
     - -34.0
     - n/a
     - n/a / -10.4
     - n/a
     - 0
     - n/a
     - ``saturation_eco.rst``
   * - 20b
     - taps beside released drivers, hold repair to 5 ps
     - saturation
     - +11.0
     - 0
     - n/a / +5.2
     - n/a
     - 0
     - n/a
     - ``saturation_eco.rst``
   * - 20c
     - irq as one register, hold repair to 10 ps
     - saturation
     - +12.0
     - 0
     - +30.0 / +9.3
     - n/a
     - 0
     - n/a
     - ``saturation_eco.rst``
   * - 20d
     - scan flops stitched on their own clock leaf
     - saturation
     - +11.2
     - 0
     - +30.0 / +9.2
     - n/a
     - 0
     - n/a
     - ``saturation_eco.rst``
   * - 20e
     - slice registers passed over, four new flops a chain at most
     - saturation
     - -29.2
     - -247.0
     - +30.0 / +9.2
     - n/a
     - 0
     - n/a
     - ``saturation_eco.rst``
   * - 20
     - twelve new flops a chain at most, release 1.2
     - saturation
     - +11.2
     - 0
     - +30.0 / +9.2
     - none over capacity
     - 0
     - 25,154
     - ``saturation_eco.rst``
   * - 21a
     - one-lane derivative, first pass (commit bd01627)
     - eco
     - +12.6
     - 0
     - +26.6 / +10.4
     - 6 edges over the reserve, none over capacity
     - 0
     - 21,016
     - ``one_lane.rst``
   * - 22
     - release 1.2's RTL at 625 ps (the grade's trial), flow 6e7b031
     - eco
     - +8.5
     - 0
     - +23.3 / +9.8
     - 21 gcell edges over the reserve
     - 0
     - 25,456
     - ``grade.rst``
   * - 23
     - grade's RTL (keystone write stage), flow 101127c
     - eco
     - +8.5
     - 0
     - +30.5 / +9.9
     - 69 gcell edges over the reserve
     - 0
     - 25,499
     - ``grade.rst``
   * - 24
     - same, hold repair keeps 15 ps of setup (commit 8876064)
     - eco
     - +9.3
     - 0
     - +29.3 / +9.7
     - 78 gcell edges over the reserve
     - 0
     - 25,484
     - ``grade.rst``
   * - 25
     - grade's RTL, release 1.2's pins from a table
     - eco
     - -10.4
     - -64
     - not kept / +10.0
     - not kept
     - not kept
     - not kept
     - ``grade.rst``
   * - 26
     - same, two more repair rounds after routing
     - eco
     - -10.0
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ``grade.rst``
   * - 27
     - same as 25, setup margin 20 ps in the tree and route repairs
     - eco
     - -19.5
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ``grade.rst``
   * - 28
     - same as 26, no drive recovery on the global routes
     - eco
     - -10.1
     - not kept
     - +29.7 / +10.0
     - not kept
     - not kept
     - not kept
     - ``grade.rst``
   * - 29
     - same as 25, SLVT twins of start registers under 15 ps
     - eco
     - -0.7
     - -0.7
     - +25.5 / +9.9
     - 22 gcell edges over the reserve
     - 0
     - 25,471
     - ``grade.rst``
   * - 30
     - same, margin 30 ps
     - eco
     - -0.7
     - -1.0
     - +25.5 / +9.5
     - 22 gcell edges over the reserve
     - 0
     - 25,471
     - ``grade.rst``
   * - 31
     - same, start and end registers (commit 075b952)
     - eco
     - +2.9
     - 0
     - +22.6 / +8.2
     - 22 gcell edges over the reserve
     - 0
     - 25,475
     - ``grade.rst``
   * - 32
     - two lanes, release 1.2's RTL with the stream-port fixes, release 1.2's pins (commit bbbcc99)
     - eco
     - +4.5
     - 0
     - +30.7 / +10.4
     - 19 gcell edges over the reserve
     - 0
     - 25,130
     - ``stream_ports.rst``
   * - 33
     - one lane with the stream-port fixes, release 1.3's pins (commit bbbcc99)
     - eco
     - +4.6
     - 0
     - +25.2 / +8.6
     - 7 gcell edges over the reserve
     - 0
     - 20,956
     - ``stream_ports.rst``
   * - 34
     - grade with the stream-port fixes (commit bbbcc99)
     - eco
     - +6.3
     - 0
     - +22.1 / +7.5
     - 19 gcell edges over the reserve
     - 0
     - 25,364
     - ``stream_ports.rst``
   * - 35
     - run 34 with the enable register clock step (commit 48555e3)
     - eco
     - +6.3
     - 0
     - +22.1 / +7.5
     - 19 gcell edges over the reserve
     - 0
     - 25,364
     - ``stream_ports.rst``
   * - 36
     - run 32 with the step walking up the clock path (commit cc798c4)
     - eco
     - +4.5
     - 0
     - +30.7 / +10.4
     - 19 gcell edges over the reserve
     - 0
     - 25,130
     - ``stream_ports.rst``
   * - 21
     - same, clean checkout of ec954ce, ``--record``
     - eco
     - +12.6
     - 0
     - +26.6 / +10.4
     - 6 edges over the reserve, none over capacity
     - 0
     - 21,016
     - ``one_lane.rst``

Synthesis of the RTL at commit e78e2d0 gave 70,347 cells, of which 13,463 are
registers, and 22,628 um2 including 12,680 um2 of SRAM. Its own estimate
missed the clock by 109 ps, with the two-iteration CORDIC stage the worst
path. Placement repair recovers that, as the table shows.

The tap crossbar's operand registers changed from one flat vector to an array
of lane, tap and bit before run 2, and the slice script's name pattern still
expected the flat form. Runs 2 to 7 therefore placed the bank read and
adder-tree columns (2,902 registers in 79 columns) but not the tap band, and
their slice checks passed on those alone. With the pattern mended the script
places 3,412 registers in 94 columns, the check passes, and placement reads
+16.4 ps at SS. Runs 8 to 13 route this placement.

Run 8 routed that placement in a clean checkout (the CI flow): setup -59.2 ps
(TNS -1,124 ps) after global-route repair and -32.0 ps (TNS -101 ps) after
the post-route stage, hold +10.4 ps, no router violation. The worst path runs
from ``u_keystone.u_crossbar.tap_q[0][4][2]`` into
``u_keystone.g_lane[0].u_lane.tree_k3_q[32]``: with the tap band fixed at the
stack centre, the K3 logic sits farther from its operands. This miss stands
in ``signoff/pending`` as ``flow_setup`` until run 11, whose record is
``tap_band.rst``.

Runs 12 and 13 are recorded in ``signoff_fourth.rst``. Run 13, built by
``make`` from commit 890814b, was signed off (SIGNOFF PASS) before the
coefficient address fault was found. The file ``signoff.csv`` is generated:
``signoff run --record`` writes it, and later whole runs compare their main
figures with it.

Runs 14a to 14c and 14 lay out the RTL with the coefficient address fix
(``coefficient_fix.rst``). Run 14, built by ``make signoff`` from a clean
checkout of commit 5df05f6, is the signed-off layout; its whole sign-off run
is recorded in ``signoff_sixth.rst`` and wrote ``signoff.csv``.
The release run on a clean checkout of the tag ``v1.0`` rebuilt run 14's
layout byte for byte and passed the whole sign-off with the release bars
(``release.rst``).

Runs 15 to 19 take back power and area on run 14's RTL (``recovery.rst``).
Run 19, built by ``make signoff`` from a clean checkout of commit 1ac9381, is
release 1.1's layout; its whole sign-off run wrote ``signoff.csv``. From run 15
on the area column counts macros too, as the rows before it do (the stage
log's design area).

Runs 20a to 20e are trials of the saturation ECO on run 19's routed database,
and run 20 is release 1.2's layout (``saturation_eco.rst``). The ECO stage adds
419 cells and moves none, so the area column grows by 45 um2 over run 19.

Runs 21a and 21 are the one-lane derivative's first layout, in the working
checkout and from a clean checkout, with the same routed DEF
(``one_lane.rst``). Run 21's whole sign-off run wrote the derivative's rows of
``signoff.csv``. The area column counts macros, as from run 15 on.

Runs 22 to 24 are the 1.6 GHz grade's layouts at 625 ps (``grade.rst``): the
trial of release 1.2's RTL, whose sign-off failed on the port skew of the
bank gate enable registers, the grade's own RTL with the keystone write stage,
and the same with hold repair that keeps 15 ps of setup. Runs 25 to 31 put
release 1.2's pins on the grade, tried three ways at the setup miss that
followed, and closed it with the SLVT twins of the registers at the ends of
the missing paths. Where a figure of runs 25 to 27 is given as not kept, its
logs went with the machine that made them. The area column counts macros, as
from run 15 on.

Runs 32 to 36 lay out the three delivered configurations again with the
stream-port fixes (``stream_ports.rst``). Runs 32 and 34 failed sign-off's port
skew on a bank gate enable register, and runs 35 and 36 are the grade and the
two-lane block with the post-route step that mends it. Run 33 is the one-lane
layout. The area column counts macros, as from run 15 on.
