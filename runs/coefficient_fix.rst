Coefficient address fix and its layout (runs 14a to 14c, run 14)
================================================================

A coefficient access that the core refuses (the keystone pass is enabled or
busy) switched the coefficient macros' address to the access phase in the
cycle after the request arrived. A read issued by the keystone reader in the
cycle before then loaded its address in that cycle and read the wrong phase,
so one ``ks_out`` beat was wrong. The fault was found while the one-lane build
was written. The ``coefficients`` run now refuses 512 accesses while both
passes stream, and on the RTL of run 13 it fails on every seed from 1 to 14:

.. code-block:: text

    BENCH FAIL ks_out frame 7 chirp 0 beat 5: expected 3bac0f42f155cead, got d4333d20dd40f0ac

Sign-off's netlist runs of the run 13 netlists fail the same way. The fix
(commit 603bc04) lets the address switch only for an accepted access and its
later steps. It adds a few gates in the keystone control, but any change of the
netlist moves the whole placement, and the port paths into the bank gate
enable registers had only 9.5 ps in hand on run 13.

Trials
------

Each trial was a full layout from synthesis in a clean copy of the tree, and
the figures are the flow's own after the post-route stage (setup at SS, hold
at the worse corner).

=====  ==========================================  =========  ======  ========
run    change                                      setup ps   TNS ps  hold ps
=====  ==========================================  =========  ======  ========
13     none (signed off)                           +4.1       0       +9.7
14a    fix                                         -12.6      n/a     +9.9
14b    fix, bank enable registers clocked 40 ps    -8.9       -18.1   +10.0
       later by two buffers
14c    as 14b, repair setting of 20               +0.2       0       +9.8
14     fix, repair setting of 20                   +5.3       0       +10.2
=====  ==========================================  =========  ======  ========

In run 14a the five failing endpoints were all bank gate enable registers
behind ``ks_in_tvalid``. The register that the port budgets count from came
30 ps later in the tree than on run 13, and the enable registers, on the free
tree, 19 ps earlier. Delaying the enable registers' clocks (14b) gained the
40 ps on the capture side, but hold repair then put a buffer at the same D
pins for the short paths from the banks' own registers, and the data path
grew. The layout tool's repair had stopped short of these paths with a note
that it prices 1% of the period at only 1.2% of cell area. With 20% (the hook
``tools/layout_hook.tcl``) it resized them, and without the clock delay the
block closed with +5.3 ps (run 14). The delay was dropped. The hook costs
cell area and SLVT share: 25,286 um2 against 25,176 on run 13, and 19.0% SLVT
against 11.4% (limit 28%).

Sign-off's timing alone (``--only slack,electrical``) on the layout of run 14
gave +9.5 ps of setup at SS and +7.9 ps of hold at FF before the whole run
(see ``signoff_sixth.rst``). The TNS of 14a was not kept.
