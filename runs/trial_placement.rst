Trial placement
===============

The first placement of the full RTL on the planned floorplan (core 160.3 x
240.3 um, 62% at the floorplan, 63.5% placed) was timed at SS with 5% OCV and
25 ps of uncertainty, with ideal clocks. Without repair after placement the
worst path missed by 233.5 ps::

    Startpoint: u_keystone.g_lane[0].u_lane.coefficient_booth_q[28]
    Endpoint:   u_keystone.g_lane[0].u_lane.tree_k3_q[148]
    slack (VIOLATED)  -233.5

The K3 stage of the keystone lane runs through a Booth select, an XOR and
three full-adder levels, and synthesis had left slow full adders on nets of
high fanout. The stage holds no more logic than the plan allows, so we kept
the RTL and added a setup repair step after placement (``flow/place.tcl``),
which sizes and buffers those nets.

============================  ==========  ========
figure                        before      after
============================  ==========  ========
WNS at SS (ps)                -233.5      +17.2
TNS at SS (ps)                not kept    0
worst path                    K3 tree     CORDIC stage 5 to 6
============================  ==========  ========

The worst paths after repair were the two-iteration CORDIC stages and the
position generator's loop (``d1_q`` to ``acc_q``, +18.3 ps). Not checked in
this run: the clock tree, routing, and any sign-off check.
