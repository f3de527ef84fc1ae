Tap band and setup after routing (runs 8, 10 and 11)
====================================================

Runs 8 to 11 are the first routed runs with every slice column placed: the
bank read columns, the tap band of 512 operand registers at the stack centre,
and the adder-tree bands above it, 3,412 registers in 94 columns. All three
start from the same netlist (RTL 9bc7bb3, 70,347 cells), and the layout tool
gives the same database for the same inputs (run 10 was built twice, with the
same DEF both times).

Run 8: the band costs 60 ps
---------------------------

Placement with ideal clocks read +16.4 ps at SS, but the tap paths fell apart
once wires were real:

========================  ==========  ==========
stage (SS, flow)          run 8       run 11
========================  ==========  ==========
after the clock tree      +9.9        +9.4
global route              -415.3      -186.8
after global-route repair -95.5       -28.0
after detailed routing    -59.2       -1.0
after the post-route ECO  -32.0       +15.1
========================  ==========  ==========

The worst path of run 10, after detailed routing::

    u_keystone.u_crossbar.tap_q[1][6][30]/QN (SDFHx1)   16.6 fF  212 ps slew  151.9 ps
    rebuffer5129/Y (INVx4)                                                    45.9
    _119370_/Y (AO32x1), _119371_/Y (XOR2x2)                                 104.5
    _119374_/SN (FAx1)                                                        47.9
    _119375_/Y (INVx1)                                  17.7 fF  192 ps slew  84.2
    _130696_/SN (FAx1)                                                       167.4
    tree_k3_q[518]/D                                     slack -53.6 ps

Two causes show in it. The tap operand flops are x1 scan flops, and repair
could not size them because every scan flop was on the don't-use list, so one
drove 17 fF of wire at 212 ps slew. And the K3 logic (Booth rows and three
levels of 3:2) sits far from its registers: the spine between the inner bank
columns is 30 um wide, and with four rows between the bands the fixed flops
took most of the rows from the tap band up through the K3 bands, so the logic
spread above and below them and its last wire into a K3 register was 17 fF
long.

Run 9 (not kept) repaired the scan enable's nets with the case analysis lifted
at routing alone; run 10 does so at placement too, and reads -65.7 ps after
detailed routing and +14.9 ps after the post-route ECO. That ECO closed run 10,
but not run 8, from about the same start, so it was not taken as a fix.

Run 11: room for the K3 logic
-----------------------------

Run 11 leaves ten rows between the adder-tree bands instead of four, and takes
the LVT scan flops off the don't-use list, so repair can size them (the RVT and
SLVT scan flops stay out, and the flops stay LVT). Global route reads 229 ps
better than run 10, detailed routing ends at -1.0 ps (TNS -1.0 ps) and the
post-route ECO at +15.1 ps, with hold +9.9 ps at FF. The worst setup paths
after the ECO are CORDIC stages and a Booth coefficient path into K3, all at
+15.1 to +15.2 ps. Detailed routing took 132 s instead of 358 s.

=====================  =========  =========
figure (flow)          run 10     run 11
=====================  =========  =========
setup at SS            +14.9 ps   +15.1 ps
hold at FF             +10.3 ps   +9.9 ps
router violations      0          0
cells                  83,490     81,868
utilization, routed    65%        64.6%
SLVT share             12.2%      11.9%
=====================  =========  =========

Global routing of run 11 leaves 102 gcell edges one track over the 10%
reserve, against one in run 10, and none over the real track count; the
tightest spot is beside the tap band (75 to 78 um, 90 to 92 um). The router
ends with no violation. The slice check passes on the routed database of run
11 (3,412 registers in 94 columns, none moved), and so do the floorplan and
scan checks, the scan shift through all eight chains, and the idle ratio
(8.74%).
