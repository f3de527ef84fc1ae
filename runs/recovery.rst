Release 1.1: power and area recovery (runs 15 to 19)
=====================================================

Release 1.0 (run 14) closed setup after the coefficient address fix by pricing
1% of the period at up to 20% of cell area across the whole block. This record
says where run 14's standard-cell area, leakage and power came from, what was
changed at the cause of the worst path, how the recovery works, and what four
trial layouts and the released one (run 19) gave. The RTL, the bench, the
constraints, the outline and the limits are those of release 1.0.

Where it went (run 14)
----------------------

``make cost`` (``flow/stage_cells.tcl`` on each stage's database, then
``flow/cost.tcl`` on the routed one) splits the standard cells by flavour and by
the step that first put each cell there. Power is the full-load window's at TT
with the workload's activity, as in ``make idle-ratio``; leakage is given at TT
and at SS. Macros are left out. Run 14's routed database:

.. code-block:: text

    vt                       cells  share   slvt   area_um2  share leak_tt_mw leak_ss_mw  share power_tt_mw  share
    LVT                      25045  30.7%      0     6561.2  53.0%     0.0487     0.4639  34.1%     44.922  67.5%
    RVT                      41133  50.4%      0     4136.5  33.4%     0.0037     0.0521   3.8%     10.899  16.4%
    SLVT                     15505  19.0%  15505     1687.7  13.6%     0.1376     0.8437  62.0%     10.715  16.1%
    all                      81683 100.0%  15505    12385.4 100.0%     0.1899     1.3598 100.0%     66.535 100.0%

    step                     cells  share   slvt   area_um2  share leak_tt_mw leak_ss_mw  share power_tt_mw  share
    synthesis                50913  62.3%  11631     5794.5  46.8%     0.1072     0.7077  52.0%     18.528  27.8%
    scan                     13440  16.5%      0     4943.6  39.9%     0.0370     0.3490  25.7%     28.804  43.3%
    port buffers               360   0.4%     14       29.2   0.2%     0.0002     0.0015   0.1%      0.312   0.5%
    placement repair          7273   8.9%   2585      598.0   4.8%     0.0306     0.1947  14.3%      6.494   9.8%
    clock tree                 540   0.7%      0      120.2   1.0%     0.0019     0.0188   1.4%      9.915  14.9%
    repair after the tree     4670   5.7%    683      511.3   4.1%     0.0069     0.0463   3.4%      1.595   2.4%
    hold repair               3642   4.5%      0      305.0   2.5%     0.0005     0.0067   0.5%      0.402   0.6%
    global-route repair        845   1.0%    592       83.7   0.7%     0.0057     0.0352   2.6%      0.486   0.7%
    all                      81683 100.0%  15505    12385.4 100.0%     0.1899     1.3598 100.0%     66.535 100.0%

    Synthesis cells still in the block: 64320 of 69460, 31702 of them resized
    their area as synthesized 9654.1 um2, now 10735.0 um2

    Setup endpoints at SS (func mode), by slack
      under   0 ps:      0
      under  20 ps:     67
      under  50 ps:    577
      under 100 ps:   1610
      worst: 6.1 ps

"scan" holds the flops that the scan step turned into scan flops (their area is
the flops' own) and the scan input and test-enable buffers. No cell came from
the post-route repair other than hold and port buffers. The SLVT cells are a
fifth of the cells but 62% of the leakage at SS; 11,631 of them are synthesis
cells that repair swapped or left fast, and 3,860 came from the repairs. Of the
area, the largest share that layout added is the sizing of synthesis cells
(1,081 um2 over their synthesized size), then the repairs' own cells (1,193
um2 with hold buffers) and the clock tree (120 um2). The endpoints' slack shows
room: only 1,610 of the setup endpoints lie within 100 ps of zero.

The worst path at its cause
---------------------------

Before (run 14, sign-off): ``ks_in_tvalid`` to
``u_keystone.g_bank[10].u_window.enable_q``, +9.5 ps, ten cells after the port
buffer, 317 ps from the port to the register; the input arrives 280 ps after
the mean clock arrival, and the register's clock came 11 ps before the mean and
a further 16 ps early by the 5% derate on its 320 ps of insertion. Four causes
were taken on, each where it is made:

1. The repair weight returns to the tool's default across the block
   (``tools/layout_hook.tcl``).
2. Each window bank's enable register takes its clock through a buffer of its
   own, about 20 ps later at SS (``flow/cts.tcl``, "Bank gate enable
   registers"). Sign-off allows registers on port paths 5% of the period
   (35.5 ps) from the mean arrival; in run 19 bank 7's enable register is the
   latest, 29.6 ps after the mean at SS. Run 14b had tried 40 ps by two
   buffers with the old weight and missed by 8.9 ps, because the tap band
   then bound.
3. Port buffers stay through every repair (``tools/layout_hook.tcl``), and the
   post-route stage puts back a lost one before its repair rather than after it
   (``flow/eco.tcl``). In run 15 the buffer that the post-route stage put back on
   ``ks_in_tvalid`` after its repair cost the port's paths 13 ps that no repair
   saw: ``ks_in_tvalid`` to ``u_keystone.u_in_skid.valid_q`` ended at -12.9 ps.
4. Where the port paths into the enable registers stay under 15 ps after the
   tree's repair, a second repair may change only the cells between the port
   and those registers, at release 1.0's price (``tools/port_repair_hook.tcl``).
   It was not needed: those paths kept 35.5, 31.9 and 28.3 ps after the tree's
   repair in runs 16, 17 and 18, and 28.3 ps again in run 19, whose layout
   is run 18's up to the tree.

After (run 19), by the same script on the flow's extraction (``tools/timing_hook.tcl``
loaded, as for ``flow/worst_paths.tcl``): the worst path from ``ks_in_tvalid``
into an enable register ends at ``u_keystone.g_bank[11].u_window.enable_q`` with
+26.1 ps, against +9.5 ps for bank 10 in run 14. It runs through seven cells
after the port (310 ps); the register's clock comes through its delay buffer
(27.5 ps at SS), and the capture edge reaches it 331 ps after the clock edge
with the early derate. The whole tree is later than run 14's: the input is
timed from a mean arrival of 372 ps with the late derate (344 ps in run 14).
These paths are no longer among the block's worst:
of the ten worst setup paths of run 19 in the flow's post-route report, eight
are CORDIC stages, one a tap-band path and one a port path,
``spec_in_tvalid`` into the spectral input skid (+14.8 ps).

Recovery
--------

``flow/recover.tcl`` changes combinational cells off the clock network (port
buffers aside) in rounds of falling thresholds. A round reads the worst setup
slack through each candidate's outputs over the setup scenes (``get_property
... slack_max``), changes every candidate at or above the threshold with
``replace_cell``, and then takes back each changed cell that lies on a path
under the margin (``report_checks -slack_max``, two paths an endpoint) or up to
three stages before a pin over its slew or capacitance limit
(``report_check_types -violators``), until none is left. Paths that were under
the margin before the recovery keep their cells. Cells that the timer does not
time keep theirs too, and so do the buffer trees of ``scan_en`` and
``test_mode``, which both modes hold constant (run 18, below). Two kinds run:

* Drive strength: the next smaller drive of the same function and flavour,
  leaving out the drives that repair may not use (xp, x1p), and only for cells
  whose outputs switch within half the slew limit. In ``flow/route.tcl`` it runs
  on global routes after the repair, with a 25 ps margin for the step to
  extracted wires (up to 15 ps in earlier runs), at thresholds of 150, 100, 70
  and 50 ps; the smaller cells fit where the larger stood, and detailed routing
  follows. In ``flow/eco.tcl`` it runs again on extracted wires with a 20 ps
  margin, and the changed nets are routed again in one incremental session.
* Threshold voltage: the next slower flavour (SLVT to LVT, LVT to RVT), in
  ``flow/eco.tcl`` on extracted wires at the end, with a 20 ps margin in both
  modes at SS, at thresholds of 150, 100, 70, 50 and 35 ps and then 100, 50 and
  35 ps, so that a cell may go from SLVT to RVT. The flavours share a footprint,
  so no wire changes; the fillers are placed again to match their neighbours'
  implants. A slower cell only delays data, and the stage stops if the worst hold
  slack falls by more than 0.5 ps.

The 20 ps margin is the post-route repair's 15 ps and a little more, since the
sign-off timer read some paths up to 4 ps later than the flow (run 14). The
post-route stage also pads the input ports' hold paths at FF that keep under
12 ps, with a buffer before the register pin: sign-off read those paths up to
2.3 ps worse than the flow, and release 1.0's +7.9 ps is the floor. Hold is
repaired to 5 ps elsewhere.

The layout tool's own power recovery changed no cell on run 14's routed
database; ``tools/README.rst`` says how it was tried.

Trials
------

Each run built the layout from synthesis in a clean copy of the tree. Setup and
hold are the flow's own after the post-route stage (worst at SS and at FF);
area, SLVT, leakage and power are from ``make cost`` and the idle ratio from
``make idle-ratio`` on the same database.

=====  ===========================================  ========  =======  =====  ========  =======  ========  =======  ======
run    change (each on top of the one before)       setup ps  hold ps  SLVT   area um2  leak TT  leak SS   power    idle
                                                                                        mW       mW        TT mW    ratio
=====  ===========================================  ========  =======  =====  ========  =======  ========  =======  ======
14     release 1.0                                  +5.3      +10.2    19.0%  12,385.4  0.1899   1.3598    66.535   8.27%
15     default weight, enable clock buffers, drive  -12.9     +10.0    7.4%   12,236.0  0.0991   0.8005    65.965   8.78%
       recovery on global routes, threshold
       recovery after routing
16     port buffers kept, put back before the       +13.2     +13.3    6.3%   12,484.4  n/a      n/a       n/a      n/a
       post-route repair, hold repaired to 12 ps
17     hold to 5 ps with 12 ps on input ports       +14.1     +10.0    7.7%   12,210.9  0.0996   0.8004    65.348   8.70%
       alone, drive recovery after routing too,
       tree leaves at 45 ps
18     leaf clusters up to 120 um                   +13.3     +10.0    7.4%   12,191.9  0.0975   0.7874    65.129   8.82%
19     test inputs' trees kept out of recovery      +13.7     +10.0    7.5%   12,208.5  0.0976   0.7895    65.112   8.83%
=====  ===========================================  ========  =======  =====  ========  =======  ========  =======  ======

* Run 15 (commit d9e2f00; its routing stage ran with the recovery script of
  commit fa2f43d and its post-route stage with the scripts of commit 5adced1,
  copied in): the buffer put back
  on ``ks_in_tvalid`` after the post-route repair left -12.9 ps. Its drive
  recovery also sized down cells whose nets stood near the slew limit, and the
  detailed routes left 253 pins over it (the repair after routing mended them);
  its first threshold recovery stopped on 168 slew misses behind cells that had
  not changed themselves. Both are mended in ``flow/recover.tcl`` (commit
  5adced1). Its idle ratio rose to 8.78%: the free part of the clock tree had
  172 cells (run 14: 106), 2.14 mW against 1.71 mW in idle.
* Run 16 (commit 795cfec) met setup, but hold repaired to 12 ps everywhere put
  2,000 more hold buffers on scan inputs; it was stopped before its power runs,
  and its area and SLVT share are the post-route stage's own count.
* Run 17 (commit 7de55d7): the tree's leaves aimed at 45 ps built 443 leaves,
  but 108 of them on the free tree (run 14: 72), and the idle ratio stayed at
  8.70%. Its post-route scan check stopped two chains at a ``CKINVDCx20`` that
  repair had put on a link; the check now takes the kit's clock inverters as
  inverters (commit 8fa7f54), and passes on run 17's database.
* Run 18 (commit 8fa7f54): the clusters cut the free tree's leaves from 108 to
  78, but larger ones (66 BUFx12f against 10 in run 17) driving longer wires, so
  its idle power stayed at 2.13 mW (155 cells) and the
  idle ratio rose to 8.82%, since full-load power fell further. Its whole
  sign-off run (``make signoff SIGNOFF_FLAGS=--record``) failed the electrical
  check: 1,479 scan-enable pins over the slew limit at SS (0.83 ns against
  0.32 ns). Both modes hold ``scan_en`` and ``test_mode`` constant, so the flow's
  timer gave their buffer trees no slack and no slew, and the recovery had taken
  those 953 cells as having slack to spare. The recovery now leaves the test
  inputs' trees and every untimed cell alone (commit 1ac9381). Its record was not
  committed.
* Run 19 (commit 1ac9381) is release 1.1's layout, built by ``make signoff
  SIGNOFF_FLAGS=--record`` from a clean checkout beside the locked files. The
  recovery left 844 cells of the test inputs' trees as repair had made them.

Release 1.1 against release 1.0
-------------------------------

Run 19's whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1ac9381 beside the locked files) ended in SIGNOFF PASS, 29
passed, with frozen, antenna, rebuilt, levels and record not applicable. Its
figures went to ``signoff.csv``. The project's own checks passed on the same
database: floorplan and scan checks, 3,412 slice registers in 94 columns with
none moved, the scan shift through all eight chains, SLVT 7.5% of cells, idle
ratio 8.83% (under the requirement's 15%), and ``views-check`` on all five
views.

=========================================  ===============  ===============  =====
target of release 1.1                      run 14           run 19           met
=========================================  ===============  ===============  =====
SLVT share at most 12%                     19.0%            7.5%             yes
cell area (sign-off) at least 3% lower     12,385.4 um2     12,208.5 um2     no
                                                            (-1.43%)
leakage at TT at least 25% lower           0.1899 mW        0.0976 mW        yes
                                                            (-48.6%)
leakage at SS at least 25% lower           1.3598 mW        0.7895 mW        yes
                                                            (-41.9%)
full-load std-cell power at TT not above   66.535 mW        65.112 mW        yes
idle ratio not above run 14's              8.27%            8.83%            no
setup at SS (sign-off) not below +9.5 ps   +9.5 ps          +17.8 ps         yes
hold at FF (sign-off) not below +7.9 ps    +7.9 ps          +9.7 ps          yes
SIGNOFF PASS, own checks on the database   pass             pass             yes
=========================================  ===============  ===============  =====

Other sign-off figures of run 19 against run 14: hold at SS +30.1 ps (+24.6),
setup at FF +186.4 ps, in shift +460.5 ps; power 148.3 mW (149.7), of which
83.9 mW in the SRAMs; IR drop 1.66% on the worse rail; port skew 29.6 ps (9.6);
clock latency 337 ps at SS (323); clock slew 37.1 ps at TT (34.1); 82,875
cells placed (81,683); utilization 65.1% (65.6%).

Run 19's cost by flavour and step (``make cost``):

.. code-block:: text

    vt                       cells  share   slvt   area_um2  share leak_tt_mw leak_ss_mw  share power_tt_mw  share
    LVT                      24628  29.7%      0     6382.5  52.3%     0.0462     0.4401  55.7%     44.242  67.9%
    RVT                      52067  62.8%      0     5263.3  43.1%     0.0043     0.0608   7.7%     15.616  24.0%
    SLVT                      6180   7.5%   6180      562.7   4.6%     0.0471     0.2886  36.6%      5.254   8.1%
    all                      82875 100.0%   6180    12208.5 100.0%     0.0976     0.7895 100.0%     65.112 100.0%

    step                     cells  share   slvt   area_um2  share leak_tt_mw leak_ss_mw  share power_tt_mw  share
    synthesis                54151  65.3%   4139     6111.4  50.1%     0.0400     0.2983  37.8%     18.473  28.4%
    scan                     13440  16.2%      0     4905.7  40.2%     0.0355     0.3357  42.5%     27.826  42.7%
    port buffers               358   0.4%      2       28.6   0.2%     0.0001     0.0009   0.1%      0.380   0.6%
    placement repair          7582   9.1%   1346      540.0   4.4%     0.0134     0.0877  11.1%      5.724   8.8%
    clock tree                 823   1.0%      0      148.9   1.2%     0.0022     0.0222   2.8%     10.656  16.4%
    repair after the tree     1936   2.3%    511      134.5   1.1%     0.0044     0.0286   3.6%      1.168   1.8%
    hold repair               3973   4.8%      0      289.9   2.4%     0.0004     0.0056   0.7%      0.414   0.6%
    global-route repair        596   0.7%    182       48.4   0.4%     0.0016     0.0105   1.3%      0.446   0.7%
    post-route repair           16   0.0%      0        1.2   0.0%     0.0000     0.0000   0.0%      0.025   0.0%
    all                      82875 100.0%   6180    12208.5 100.0%     0.0976     0.7895 100.0%     65.112 100.0%

    Synthesis cells still in the block: 67558 of 69460, 25587 of them resized
    their area as synthesized 10017.8 um2, now 11013.9 um2

    Setup endpoints at SS (func mode), by slack
      under   0 ps:      0
      under  20 ps:    153
      under  50 ps:   3207
      under 100 ps:   6863
      worst: 13.7 ps

The "clock tree" row now holds the 16 enable clock buffers too. The recovery
spent slack as intended: 6,863 endpoints lie within 100 ps of zero, against
1,610 in run 14.

Targets missed
--------------

Two targets are missed; the release goes on with them listed.

Cell area, best 12,191.9 um2 (run 18, -1.56%), 12,208.5 um2 in the release
(-1.43%), against the aim of 12,013 um2. Attempts: the default repair weight
with drive recovery on global routes (run 15, 12,236.0), hold padding confined
to the input ports and drive recovery after routing as well (run 17, 12,210.9;
run 16 had shown that hold repaired to 12 ps everywhere costs 250 um2), and a
different clock tree (runs 18 and 19). What limits it: of what layout adds to
the synthesized cells, repair's sizing of synthesis cells is 996 um2 (a third of them resized), hold buffers 290 um2 (mostly two on each
scan link that the tree's skew makes short), the repairs' own buffers and
rebuilt logic 720 um2 and the tree 149 um2. The drive recovery took back 106
um2 on global routes and 27 um2 after routing in run 19; the repairs between
them size up again what the detailed routes make late. Sizing at placement,
where most of it is done, was not changed.

Idle ratio, best 8.70% (run 17), 8.83% in the release, against 8.27%. The
recovery lowered full-load power by 1.4 mW (2.1%), which alone lifts the ratio
by 0.18 points, and idle power is the free clock tree and its 1,674 registers
(about 5.1 of 5.7 mW), which no recovery touches. The free tree came out at
2.07 to 2.14 mW in every run since run 14 (1.71 mW), whose rows were fuller
after the block-wide repair. Attempts: the tree unchanged (run 15, 8.78%),
leaves aimed at 45 ps (run 17, 8.70%), and leaf clusters allowed to span
120 um (runs 18 and 19, 8.82% and 8.83%): each cut the free tree's leaves (108
and then 78 against run 15's 116) but the larger leaf buffers on longer wires
used as much power. The registers' own clock pins (2.95 mW) did not change.
