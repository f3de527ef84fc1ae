Runs 32 to 36: stream-port fixes (release 1.5)
==============================================

Two faults at the stream ports were in the RTL that the two-lane block, the
one-lane derivative and the 1.6 GHz grade share. Release 1.5 mends both in
all three configurations, with the RTL and bench changes as patches in
``eco/stream_ports`` that every configuration's copy takes last, and lays out
each configuration again on its released outline, macros and pins. This
record covers the fixes, their tests, the layouts (runs 32 to 36) and their
sign-off.

Handshakes into a core reset
----------------------------

``rst_n`` cleared the core's reset synchronizer at once, but the stream port
registers cleared only through ``core_reset_q``, a flop that sampled the
synchronizer's output. A beat therefore moved on every stream at the first
and second clk edges after ``rst_n`` fell, and the core dropped the input beats
of those edges with the reset. ``core_reset_q`` also sampled the asynchronous
edge directly and fanned out as the synchronous reset of the whole core, so
part of the core could enter reset a cycle before the rest.

The top now gates ``spec_in_tready``, ``spec_out_tvalid``, ``ks_in_tready`` and
``ks_out_tvalid`` with the synchronizer's output, so they fall as soon as
``rst_n`` asserts. Two plain flops (``u_core_reset_resample``, a synchronizer)
resample that output before ``core_reset_q``, as the partner resets already
do, so the whole core enters reset at one edge, the fourth or fifth clk edge
after ``rst_n`` asserts. The core's view of the streams is not gated, so
between ``rst_n`` and its synchronous reset the core may count a beat that did
not move at the port; the reset clears it. The test-mode bypass crossing of
the sign-off configurations names the resample flops instead of
``core_reset_q``.

A frame start where a commit lands
----------------------------------

The spectral controller decided a frame's first beat at the clk edge at which
``core_set_commit`` was high, against the new set, while ``spec_in_tready`` for
that edge had been registered a cycle earlier without the commit. After a
commit that changed the set at a frame boundary, such a beat waited for the
whole phasor regeneration (latency 18 cycles, 20 at one lane, against 8), and
after an abort it was taken at the port and dropped. The commit crossing's
load flag is high in the cycle before the commit lands, and ``in_ready_q`` now
falls for that edge (``core_set_loading``). No beat is then taken at a commit
or at a truncation, so two terms that served that case are gone: the frame
start's check of the committed enable, and the extra claim kept at a
truncation. Two assertions in ``sp_ctrl`` hold both facts. The keystone input's
ready already follows the committed enable and is low in the cycle in which an
abort lands, and no other place judges a beat against a commit that its port
did not see.

Tests
-----

The bench patch adds a check to three runs, since sign-off takes at most 12
runs (the test plan describes them): ``core_reset`` makes 32 resets at 16
phases of clk with all four streams at full rate, ``reconfigure`` offers
one-beat frames around 130 commits, and ``short_frames`` aborts 120 times at
full rate. On each configuration's copy without the RTL patch the three fail
at their first hit, and ``make stream-bench-bad`` holds that::

    two lanes  BENCH FAIL spec_in beat moved at clk edge 1 with rst_n low (rst_n fell 0.687 ns before it)
               BENCH FAIL spectral latency 18 cycles, above the limit of 8, for a frame start offered 3.125 clk cycles after the data phase of a commit
               BENCH FAIL spectral frame 66 chirp 0 beat 0 taken at spec_in 23.4 ns before and not out, with STATUS.SP_BUSY read 0 after an abort
    one lane   clk edge 2 (1.396 ns), 20 cycles, frame 55
    grade      clk edge 1 (0.605 ns), 18 cycles, frame 69

With the RTL patch all twelve runs pass in all three copies. Removing any one
of the four output gates makes ``core_reset`` fail and name that stream, and
removing the load flag from ``in_ready_q`` makes the other two fail (checked
on scratch copies, not kept). Not tested: a power-up from a random state with
traffic, and the keystone side of a commit that lands on an input beat.

Layouts
-------

Each configuration's copy is synthesized and laid out by the flow of its
release, with the pins of its release from a table of that release's routed
DEF (``flow/grade/pins.tsv`` from release 1.2, ``flow/one_lane/pins.tsv`` from
release 1.3). The two-lane block is a new configuration,
``windermere-two-lane``, laid out anew at 709 ps; release 1.1's layout and
release 1.2's ECO are still built, as the reference that its sign-off holds
the outline, ports, pins and pin order to. The flow's timing at SS:

======================  =======  =======  =======  =====================================
stage                   run 32   run 33   run 34   worst endpoint (run 32)
                        2 lanes  1 lane   grade
======================  =======  =======  =======  =====================================
placement, repaired     +17.9    +21.3    +14.4    CORDIC ``y_q[7][7]``
tree, repaired          +15.7    +12.3    -37.1    CORDIC ``y_q[3][6]``
global and detailed     -64.5    +4.5     -18.3    keystone tree ``tree_k3_q[49]``
post-route repair       +4.5     +4.6     +6.3     keystone tree ``tree_k3_q[302]``
hold at FF              +10.4    +8.6     +7.5
======================  =======  =======  =======  =====================================

The SLVT share is 7.5%, 5.4% and 13.5%, and the router left no violation.

The first whole sign-off runs of runs 32 and 34 failed one item each, the port
skew of a bank gate enable register::

    run 32  fail port_skew/func/SS/clk: 0.044668 ns (at most 0.03545),
            u_keystone.g_bank[3].u_window.enable_q$_DFF_P_/CLK at 0.3766, mean 0.3319; 2 of 606 port registers over
    run 34  fail port_skew/func/SS/clk: 0.041223 ns (at most 0.03125),
            u_keystone.g_bank[7].u_window.enable_q$_DFF_P_/CLK at 0.3652, mean 0.324; 1 of 594 port registers over

In run 34 bank 7's register took its clock from a BUFx4 leaf that drove it
alone, behind three single-fanout buffers of the tree, and in run 32 a BUFx4
leaf drove the delay buffers of banks 3 and 7. The tree builder does not know
the port skew limit, and releases 1.1 to 1.4 stayed under it by the tree's
choice alone. The late clock also helped the register's own D path, from the
writer's chirp count: moving bank 7's register in run 34 to the net above its
leaf after the repairs left that path at -30.1 ps, and moving the nine enable
registers that stood over 20 ps after the mean before the repairs sent the
repair elsewhere and left a CORDIC path at -4.4 ps. The step that stands is
the last one of the post-route stage (``flow/eco.tcl``): a register within 1 ps
of the limit or over it gets the smallest stronger drive of the nearest
buffer on its clock path that brings it 3 ps under, so it keeps its leaf and
loses only as much of its late clock as needed. Run 35 (the grade) turned the
BUFx4 into a BUFx6f (40.2 to 24.8 ps after the mean, the flow's timing) and run
36 (two lanes) the shared leaf into a BUFx4f (39.3 to 26.6 ps). Setup and hold
stayed as in runs 34 and 32, though in run 36 bank 3's D path (from the
reader's ``read_pointer_q[0]``) went from +22.2 to +4.5 ps and ties the
keystone tree path as the worst. The one-lane block and release 1.1's layout have
no register near the limit, so the step leaves their DEFs unchanged.

CI
--

CI gained a fourth list for the two-lane block of release 1.5 and, in the
one-lane list, the pin table check with its failing case. A fresh clone of
commit acd65d7 with an empty HOME ran 84 steps in 33.4 minutes beside the
record run: 83 passed, and ``one-lane-equivalence-bad`` failed. Its changed
gate, the first XOR2 that feeds a register, left the equivalence search of
run 33's netlist without an answer after 663 s (exit 2 where 1 is expected).
That case now changes the netlist's first XOR2, as the grade's does, which
the search found in 61 s (commit d8659f5). The register-fed case stays unrun.
A fresh clone of commit 29976df with an empty HOME then passed CI in 27.5
minutes (84 steps, 0 failed) on an otherwise idle machine.

