Sixth whole sign-off run (run 14, clean checkout)
=================================================

Run 14 is the layout of the RTL with the coefficient address fix
(``coefficient_fix.rst``). It was built by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5df05f6, into an empty
build folder: synthesis, layout to GDS, the floorplan, scan and slice checks on
the stitched and on the routed database, the SLVT share, the flow's slack and
router check, the four-state run, the scan shift, the idle ratio, the hand-off
views, the whole sign-off run and the read-back of the views. It took 85
minutes, 62 of them in sign-off, and passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 652 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windermere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The clone did not stand beside the locked limits, so the ``lock`` check had
nothing to compare there. The ``goals`` check judged the die-area goal of the
frozen outline (40,320 um2 against at most 40,321), and the ``faults`` check
judged the project's planted fault (one bank gate held open, which the idle
gate run must catch).

==============================  ==============================================
figure                          run 14
==============================  ==============================================
setup, worst of all             +9.5 ps (func, SS)
setup at FF                     +180.4 ps
hold at SS, at FF               +24.6 ps, +7.9 ps (func and shift alike)
setup, shift mode               +448.1 ps (SS)
port skew, clock skew           9.6 ps, 54.1 ps
clock latency at SS             322.8 ps
power, full-load window, TT     149.7 mW, of which 83.9 mW in the macros
IR drop                         2.15% VDD, 2.32% VSS
DRC, LVS                        clean
router violations               0
coverage                        100% of lines, 99.7% of branches
mutants                         30 of 30, 20 of 20 in control logic (29 and
                                19 by the main bench alone, which is what
                                counts at a release)
synthesized cells               69,440 as sign-off counts them
placed cells, utilization       81,683, 65.6%
==============================  ==============================================

Power and IR rest on the SRAMs' typical-only views and the specification's
macro power, so they are estimates. The IR drop rose from 1.93% on run 13 to
2.32%, with the worst point of both rails near (79, 106) um, in the spine
beside the tap band.

The project's own checks on the same database: floorplan and scan checks
pass, 3,412 slice registers in 94 columns with none moved, SLVT 19.0% (limit
28%), flow setup +5.3 ps and hold +10.2 ps with no router violation, the scan
shift through all eight chains passes, and the idle ratio is 8.27% (5.505 of
66.535 mW, all 25 branch gates closed in idle). Every hand-off view passed its
read-back (``views-check``).

Worst paths by class
--------------------

``flow/worst_paths.tcl`` read run 14's routed database with sign-off's
parasitics of each corner, one corner a session, with
``tools/timing_hook.tcl``. Its worst setup path equals sign-off's (+9.5 ps).
Its port hold figures read about 1.5 ps better than sign-off's (+8.0 ps against
+7.9 ps at the top), because the constraints pick their reference register
slightly differently in the layout tool. Only two classes bind. The port paths
into the bank gate enable registers are limited by the 280 ps outside the
block and by the early clock of those registers on the free tree
(specification, section Clocking). The CORDIC and tap-band stages are limited
by logic depth. At FF the ten worst hold paths are all ``spec_in_tdata``
inputs into the spectral input skid, with no delay outside the block and two
hold buffers each. No SRAM path is among the ten worst of either kind.

Ten worst setup at SS
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack ps
     - class
     - what limits it
     - start
     - end
   * - +9.5
     - port (gate enable)
     - port budget 280 ps in, clock skew -55 ps
     - ``ks_in_tvalid``
     - ``u_keystone.g_bank[10].u_window.enable_q``
   * - +15.9
     - port (gate enable)
     - port budget 280 ps in, clock skew -47 ps
     - ``ks_in_tvalid``
     - ``u_keystone.g_bank[1].u_window.enable_q``
   * - +18.2
     - CORDIC
     - logic depth 17 cells
     - ``u_spectral.g_lane[0].u_cordic.x_q[4][11]``
     - ``u_spectral.g_lane[0].u_cordic.x_q[5][11]``
   * - +19.3
     - CORDIC
     - logic depth 19 cells, clock skew -15 ps
     - ``u_spectral.g_lane[0].u_cordic.x_q[4][1]``
     - ``u_spectral.g_lane[0].u_cordic.y_q[5][14]``
   * - +19.8
     - CORDIC
     - logic depth 19 cells
     - ``u_spectral.g_lane[1].u_cordic.y_q[4][11]``
     - ``u_spectral.g_lane[1].u_cordic.x_q[5][19]``
   * - +19.8
     - CORDIC
     - logic depth 17 cells
     - ``u_spectral.g_lane[0].u_cordic.x_q[4][11]``
     - ``u_spectral.g_lane[0].u_cordic.x_q[5][13]``
   * - +20.3
     - tap band
     - logic depth 9 cells, clock skew -19 ps
     - ``u_keystone.u_crossbar.tap_q[0][0][27]``
     - ``u_keystone.g_lane[0].u_lane.tree_k3_q[518]``
   * - +20.3
     - CORDIC
     - logic depth 21 cells
     - ``u_spectral.g_lane[0].u_cordic.y_q[5][12]``
     - ``u_spectral.g_lane[0].u_cordic.y_q[6][9]``
   * - +20.7
     - CORDIC
     - logic depth 21 cells, clock skew -15 ps
     - ``u_spectral.g_lane[0].u_cordic.x_q[4][1]``
     - ``u_spectral.g_lane[0].u_cordic.y_q[5][16]``
   * - +20.7
     - port (gate enable)
     - port budget 280 ps in, clock skew -48 ps, hold buffer 30 ps
     - ``ks_in_tvalid``
     - ``u_keystone.g_bank[6].u_window.enable_q``

Ten worst hold at FF
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack ps
     - class
     - what limits it
     - start
     - end
   * - +8.0
     - port
     - port budget 0 ps in, hold buffer 2 cells, 23 ps, clock skew +28 ps
     - ``spec_in_tdata[53]``
     - ``u_spectral.u_in_skid.entry_q[0][53]``
   * - +8.1
     - port
     - port budget 0 ps in, hold buffer 2 cells, 23 ps, clock skew +28 ps
     - ``spec_in_tdata[53]``
     - ``u_spectral.u_in_skid.entry_q[1][53]``
   * - +8.2
     - port
     - port budget 0 ps in, hold buffer 2 cells, 23 ps, clock skew +29 ps
     - ``spec_in_tdata[33]``
     - ``u_spectral.u_in_skid.entry_q[0][33]``
   * - +8.2
     - port
     - port budget 0 ps in, hold buffer 2 cells, 23 ps, clock skew +29 ps
     - ``spec_in_tdata[33]``
     - ``u_spectral.u_in_skid.entry_q[1][33]``
   * - +8.2
     - port
     - port budget 0 ps in, hold buffer 2 cells, 28 ps, clock skew +33 ps
     - ``spec_in_tdata[59]``
     - ``u_spectral.u_in_skid.entry_q[0][59]``
   * - +8.5
     - port
     - port budget 0 ps in, hold buffer 2 cells, 24 ps, clock skew +29 ps
     - ``spec_in_tdata[56]``
     - ``u_spectral.u_in_skid.entry_q[0][56]``
   * - +8.7
     - port
     - port budget 0 ps in, hold buffer 2 cells, 24 ps, clock skew +29 ps
     - ``spec_in_tdata[56]``
     - ``u_spectral.u_in_skid.entry_q[1][56]``
   * - +8.8
     - port
     - port budget 0 ps in, hold buffer 2 cells, 23 ps, clock skew +28 ps
     - ``spec_in_tdata[63]``
     - ``u_spectral.u_in_skid.entry_q[1][63]``
   * - +8.9
     - port
     - port budget 0 ps in, hold buffer 2 cells, 28 ps, clock skew +32 ps
     - ``spec_in_tdata[51]``
     - ``u_spectral.u_in_skid.entry_q[1][51]``
   * - +8.9
     - port
     - port budget 0 ps in, hold buffer 2 cells, 28 ps, clock skew +32 ps
     - ``spec_in_tdata[52]``
     - ``u_spectral.u_in_skid.entry_q[1][52]``

