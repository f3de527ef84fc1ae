Run 20: the saturation ECO (release 1.2)
========================================

Release 1.2 adds the saturation events (EVENTS[8:7], IRQ_ENABLE[8:7]) as a
functional ECO on release 1.1's routed database, run 19. The plan is in the
specification (section Release 1.2: saturation events). This record covers the
ECO stage (``eco/saturation/saturation.tcl``) and the trials that shaped it.

What the stage adds
-------------------

The patched RTL synthesizes to 70,040 cells (release 1.1: 69,460) with 45 new
registers, whose names release 1.1 lacks: 25 on clk, 8 on hclk and 12
synchronizer stages. The stage copies each new register's D cone from that
netlist (``eco/saturation/cones.py``) and adds, on the routed database of
run 19:

========================================== ======
cells added                                count
========================================== ======
new registers (33 SDFH scan flops, 12      45
synchronizer DFFHQN)
cone cells copied from the synthesis       272
taps (BUFx2 beside each released net that  96
the copies read)
``irq_q`` D input: AO22 and OR2            2
``ahb_hrdata[8:7]``: INV and OR2 each      4
total (sign-off's ``cells_added``)         419
========================================== ======

No released cell was moved, removed or resized (sign-off's ``frozen``:
``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0). Sign-off counts
728 nets rerouted: the 419 cells' new nets and every released net that gained
or lost a pin (tapped register outputs, clock leaves that gained a sink, scan
links, the scan enable nets, ``irq_q``'s D input and the two read data port
buffers' inputs). 521 of 94,003 fillers and decaps gave way to the new cells;
93,482 came back under their own names in their own places, and new fillers
closed the gaps. The stage lists those that gave way in
``saturation.removed.txt``. Sign-off's ``frozen`` does not count fillers.

The 33 scan flops went into chains 0 to 3 (2, 10, 8 and 5 flops) and chain 7
(8 flops), each ahead of the nearest released scan flop on its own clock leaf.
The clk chains are now 1,817 to 1,827 flops long, within 1% of each other, and
the scan shift through all eight chains of the ECO's netlist passes. Each new
register sits on a leaf of its own gate's tree, 1.0 to 20.7 um from the leaf's
sinks' centre. No hold buffer was needed.

Timing
------

The flow's own timing on extracted wires, before and after the ECO (release
1.1's figures are run 19's post-route stage):

======================================== =========== ===========
figure                                   run 19      run 20
======================================== =========== ===========
worst setup at SS                        +13.7 ps    +11.2 ps
worst hold at FF                         +10.0 ps    +9.2 ps
worst setup through new cells, SS        n/a         +21.9 ps
worst hold through new cells, FF         n/a         +15.6 ps
router violations                        0           0
======================================== =========== ===========

The worst setup path after the ECO is a released one, from the keystone output
buffer's ``count_q[0]`` into the skid's ``entry_q[0][33]``. The ECO taps
``count_q`` (the buffer's empty test feeds the flag's multiplexer) and hangs
new flag registers on the reader's leaves, which costs it about 2.5 ps. The
worst hold end moved from 11.1 to 9.2 ps on
``u_host.u_coef.last_taps_q[8]/SI``, whose clock leaf gained a new hclk sink.
The worst new paths are the passes' ``saturation_q`` registers, fed from the
output port's ``_tready`` through the skid's flag (+21.9 ps spectral, +30.9
ps keystone). The repair step found no hold end under 10 ps on the new logic,
so the figures before and after it are the same.

Sign-off's figures are in the section Sign-off below.

Trials
------

Each trial ran the stage on run 19's database (about 25 seconds a run).

===== ============================================== ========= ========= =====================
trial change                                         setup SS  hold FF   hold buffers
===== ============================================== ========= ========= =====================
20a   cone inputs on the released nets directly       -34.0 ps  -10.4 ps  none (no repair yet)
20b   taps beside each released driver, hold repair   +11.0 ps  +5.2 ps   13
      to 5 ps on new cells and the links they drive
20c   ``irq`` kept as one register, hold repair to    +12.0 ps  +9.3 ps   35
      10 ps
20d   scan flops ahead of a flop on their own leaf    +11.2 ps  +9.2 ps   0
20e   slice registers passed over, at most four new   -29.2 ps  +9.2 ps   5
      flops a clk chain
20    at most twelve new flops a clk chain            +11.2 ps  +9.2 ps   0
===== ============================================== ========= ========= =====================

In 20a the copied cones read the keystone reader's ``stage_q[35]`` and the
buffer's pointers directly, and their wires loaded the released path into the
buffer's entries: -34.0 ps on ``u_keystone.u_out.entry_q[203]``. A tap, one
buffer beside each released driver, leaves the released net one short stub.
Hold in 20a to 20c came from chain links between flops on different gates'
trees (the keystone buffer's flags stitched ahead of window bank 10's read
registers). Choosing the chain link on the flop's own leaf removed every hold
buffer. Trial 20d stitched some flops between two bits of a slice, which the
scan check forbids, so 20e passed slice registers over and capped each clk
chain at four new flops to keep them within 1%. The cap sent the keystone
buffer's flags to chains 30 to 46 um away, and the long links loaded released
nets (``u_spectral.g_lane[0].u_lane.sample_q``, -29.2 ps). Twelve a chain still
keeps the clk chains within 18 flops of each other and leaves every link under
25 um.

Sign-off
--------

The record run (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 90ff6ec, ``release.rst``) judged run 20 with ``windermere-eco``:
SIGNOFF PASS, 30 checks passed. Lines from its report::

    PASS  frozen       5 of 5 items passed, 204 s
    PASS  slack        42 of 42 items passed, 774 s
    PASS  clocks       16 of 16 items passed, 1419 s
    PASS  goals        8 of 8 items passed, 0 s
    slack setup/func/SS pass 0.016364 ns, u_keystone.u_crossbar.tap_q[0][1][15]$_DFF_P_/QN to u_keystone.g_lane[0].u_lane.tree_k3_q[223]$_DFF_P_/D
    slack hold/func/FF pass 0.009009 ns, u_host.u_coef.last_taps_q[10]$_DFFE_PP_/QN to u_host.u_coef.last_taps_q[8]$_DFFE_PP_/SI
    clocks port_skew/func/SS/clk pass 0.029468 ns (at most 0.03545), u_keystone.g_bank[7].u_window.enable_q$_DFF_P_/CLK
    goals cells_moved pass 0 (at most 0)

=========================================== ============ ============
sign-off figure                             run 19       run 20
=========================================== ============ ============
setup at SS (func)                          +17.8 ps     +16.4 ps
hold at FF                                  +9.7 ps      +9.0 ps
hold at SS                                  +30.1 ps     +30.1 ps
setup in shift at SS                        +460.5 ps    +458.0 ps
port skew at SS (clk)                       29.6 ps      29.5 ps
power on the full-load window at TT         148.3 mW     148.5 mW
IR drop, worse rail                         1.66%        1.67%
cell area                                   12,208.5 um2 12,253.9 um2
cells placed                                82,875       83,294
cells added, removed, resized, moved        n/a          419, 0, 0, 0
nets rerouted                               n/a          728
=========================================== ============ ============

The worst setup path at SS is a released one through the keystone tap operands,
as in run 19; it lost 1.4 ps to the neighbouring changes. The worst hold end
at FF is the hclk scan link named above, whose clock leaf took a new
register.

Checks of the ECO's database
----------------------------

========================================== ===================================================
check                                      result
========================================== ===================================================
floorplan and scan check                   pass; chains of 1,819, 1,827, 1,825, 1,822, 1,817,
                                           1,817, 1,817 and 696 flops
slice check                                3,412 registers in 94 columns, none moved
scan shift, eight chains                   SCAN PASS
four-state run of the patched RTL          BENCH PASS (``reset_both``)
patched bench at two lanes (sign-off)      12 runs pass
patched bench at one lane                  12 runs pass
mutants of the new logic                   34 of 34 caught (2 only exist at one lane)
sign-off's mutants and coverage            96.7% and 95.0% caught by the main bench;
                                           100% of lines, 99.7% of branches
equivalence, ECO netlist against the       equivalent
patched RTL
SLVT share                                 7.5% (release 1.1: 7.5%)
idle ratio                                 8.86% (release 1.1: 8.83%)
LEF frame against release 1.1's LEF        size and 383 pins equal
========================================== ===================================================

What was not checked: the stage's bound of 7 hclk plus 4 clk cycles between
FRAME_DONE and a saturation that waits behind an earlier flip of its own
toggle. The bench drives that case (saturated beats just ahead of a frame's
last beat), but the earlier beat has already set the sticky bit, so the late
flip cannot be seen at the ports.
