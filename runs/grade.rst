1.6 GHz grade: trial, first sign-off and the keystone input re-cut
==================================================================

The grade (``windermere_1600``) is the two-lane block with release 1.2's
function at a clk period of 625 ps, on the two-lane outline, pins and macro
places. Its plan is the specification's section Speed grade at 1.6 GHz, and
the review of that plan is cases R5-1 to R5-6 of the design review. This
record covers run 22, the trial of release 1.2's RTL at 625 ps through the
whole flow and a first sign-off run, and run 23, the layout of the grade's
own RTL (one patch, ``eco/grade/rtl.patch``) with two flow settings of its
own. Both were built in the working checkout by ``make grade-gds`` and judged
by ``make grade-signoff``.

Run 22: release 1.2's RTL at 625 ps
-----------------------------------

Synthesis with the two-lane script and the grade's constraints gave 69,487
cells (13,508 registers; 70,040 at 709 ps), with its own estimate 146 ps
short of 625 ps. The two-lane stages took it to a routed block in about six
minutes of layout at 6 or 8 threads; the routed DEF was the same at both
thread counts (sha256 ``21e24933...``). The flow's timing at SS:

======================  ========  =======  =====================================
stage                   WNS (ps)  TNS      worst endpoint
======================  ========  =======  =====================================
placement, repaired     +11.0     0        CORDIC ``x_q[1][14]``
tree, repaired          +9.1      0        CORDIC ``y_q[3][17]``
global and detailed     -10.8     -135.6   keystone tree ``tree_k3_q``
post-route repair       +8.5      0        CORDIC ``y_q[3][17]``
======================  ========  =======  =====================================

Hold at FF was +9.8 ps, the router left no violation, and the SLVT share was
13.3% (11,163 of 84,095 cells). The class table of the specification comes
from this run. The tree stage's repair of the paths from ``ks_in_tvalid`` into
the bank gate enable registers ran for the first time here (11.0 ps, under its
15 ps trigger) and stopped on a command that the layout tool does not have;
the stage now walks the fan-in and fan-out with the tool's own commands, and
the repair took the paths to 14.0 ps.

The first ``make grade-signoff`` stopped in the idle-ratio check: the netlist
runs ended before the bench printed its window figures. The bench prints the
idle window's end rounded to 0.1 ns (13,010.9 ns, where the edge fell at
13,010.9375 ns) and prints its figures at that very time, so the power runs
now go 50 ps past the printed end (``tools/power.mk``). The two-lane block's
idle ratio is unchanged by this (8.83% on a rebuild of release 1.1's
layout, 65.112 and 5.746 mW). The second run reached sign-off, and we stopped
it after its gatesim check, because the next layout was about to overwrite
its files. Every check that had run passed except ``clocks``::

    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk: 0.041197 ns (at most 0.03125),
             u_keystone.g_bank[5].u_window.enable_q$_DFF_P_/CLK at 0.3728, mean 0.3316;
             7 of 607 port registers over
        fail port_skew/func/TT/clk: 0.034083 ns (at most 0.03125), ...; 4 of 607 port registers over

Sign-off's setup at SS was +16.0 ps and hold at FF +2.1 ps, on the input
path from ``ks_in_tdata[0]`` into the keystone input skid; the idle ratio was
8.38% and the scan shift passed. ``drc``, ``mutants``, ``goals``, ``faults``
and ``record`` did not run.

Cause and fix
-------------

Each window bank's gate enable register, and the writer's, loaded from the
port handshake, so that a beat entering the input skid found the gates open
when the writer took it in the next cycle. At 709 ps the bank registers took
their clock through a buffer of their own, about 20 ps late, to give those
port paths time, and stood 29.6 ps after the mean against 35.5 ps allowed. At
625 ps the buffer adds 28.9 ps, seven registers stood 32 to 41 ps after the
mean against 31.25 ps, and the port paths kept only 11 to 13 ps with it, so
neither removing nor shortening the buffer could meet both. The review of the
plan found the same (R5-1).

We took the re-cut that the plan held in reserve for this path. A write stage,
a second two-entry stream buffer, now stands between the input skid and the
writer, and the bank and writer gates open from the skid's and the stage's
valid registers (``eco/grade/rtl.patch``). No port reaches a gate enable
register, so the tree stage leaves out the delay buffers for the grade
(``BANK_ENABLE_DELAY=0``). The patched bench passes all its runs at 625 ps,
reports a keystone latency of 9 cycles (8 before, limit 12) and 256 chirp
cycles in each pass, and the main bench alone kills 96.7% and 95.0% of
sign-off's mutants, with coverage at 100% of lines and 99.7% of branches.

The input-port hold of +2.1 ps was 7.7 ps under the flow's own figure for the
same block. The post-route stage pads input-port hold ends to a margin that
the grade raises from 12 to 20 ps (``PORT_HOLD_MARGIN``). The first padding
put a buffer on ``ks_out_tready``'s path into the output skid's ready register
and took its setup to -10.5 ps, so ends with under 50 ps of setup are no longer
padded (2 of 88 in run 23).

Run 23: the grade's RTL
-----------------------

Run 23 synthesized the patched copy to 69,721 cells (13,646 registers, 138
more for the write stage) and laid it out without the bank enable delay
buffers. In the flow's timing the placement kept +11.5 ps, the tree +5.7 ps,
the routed block -11.9 ps before and +8.5 ps after the post-route repair, with
hold at FF +9.9 ps and no router violation. Its whole sign-off run passed
every check but two::

    SIGNOFF FAIL windermere_1600 (not signed off): 28 passed; failed: faults, record
        fail bank_gate_open: the command exited with 2 and did not print
             'BENCH FAIL clock edges in the idle window'

``record`` fails on any level that has no row in ``signoff.csv`` yet, as the
derivative's first run did. The planted fault of the other configurations
holds bank 3's gate open by editing the very line of ``keystone_pass.sv`` that
the grade's patch changes, so the grade's copy could not be made with the
fault in it. The grade's planted fault now holds every bank gate open in
``window_bank.sv``, and sign-off's faults check passed on it (the idle gate
run printed its ``BENCH FAIL``). Port skew was 10.8 ps against 31.25 ps
(release 1.2: 29.5 ps of 35.5 ps).

Setup at SS was +0.7 ps, on the input paths from ``spec_in_tdata`` and
``ks_in_tdata`` into the input skids. The worst of them
(``spec_in_tdata[22]``) carries four hold buffers, which the flow's hold
repair put in down to its own zero of setup, and sign-off reads these paths
several picoseconds worse than the flow. Run 24 therefore keeps 15
ps of setup in every hold repair of the grade (``HOLD_SETUP_MARGIN``). Hold
after the tree then rested at +2.4 ps in the flow, and the post-route repair
took the block to +9.3 ps of setup and +9.7 ps of hold at FF, with 4,597 hold
buffers (4,548 in run 23). Sign-off's ``slack`` check alone on run 24 read
+3.4 ps of setup at SS, still on a stream input (``ks_in_tdata[63]``), and
+9.4 ps of hold at FF. A record run on run 24's settings was under way
when the machine was restarted, and did not finish.

====================================  ===========  ===========  ===========
figure (sign-off, SS unless given)    run 22       run 23       run 24
====================================  ===========  ===========  ===========
setup                                 +16.0 ps     +0.7 ps      +3.4 ps
hold at FF                            +2.1 ps      +9.6 ps      +9.4 ps
port skew at clk port registers       41.2 ps      10.8 ps      not run
keystone latency (bench)              8            9            9
idle ratio (own check)                8.38%        9.47%        not run
SLVT share (own check)                13.3%        12.6%        12.1%
clocks check                          FAIL         PASS         not run
====================================  ===========  ===========  ===========

The input ports are now the block's worst setup paths, and their window is
narrow at both ends: at SS the data may take at most 280 ps outside the
block, and at FF it must not change before the skid registers' clock edge plus
their hold time. Sign-off reads both ends a few picoseconds worse than the
flow, so the FFT engine's 280 ps must hold exactly as the specification gives
it.

Runs 25 to 28: release 1.2's pins, and three attempts at the last setup miss
-----------------------------------------------------------------------------

The grade is a drop-in part, so its pins and pin order must be release 1.2's.
The pin placer places pins from the netlist's connections, and for the
grade's netlist it put 160 of the 381 signal pins elsewhere (run 23 against
release 1.2's routed DEF). The grade now has a pin stage of its own
(``flow/grade/pins.tcl``) that puts each pin at its place in a table, and the
table (``flow/grade/pins.tsv``) is written by ``flow/grade/pin_table.py`` from
release 1.2's routed DEF (sha256 ``cdef872b...``). ``make grade-pins-table``
writes it again and compares, and ``make grade-pins-bad`` shows the stage stop
on a table that lacks ``ks_in_tdata[5]``. Sign-off's configuration holds the
ports, pins, pin order and outline to that DEF (its ``frozen`` check).

With those pins (run 25) the post-route repair ended at -10.35 ps (TNS -64 ps),
with hold at FF +10.0 ps. The worst paths ran from the tap registers of lane
1's band into lane 1's keystone tree (``tap_q[1][0][17]`` to
``tree_k3_q[360]``), and the CORDIC's worst at -5.5 ps. Both ends of the tap
paths are slice registers, fixed in their columns, and the tree logic between
them stands some 30 um to the east, where it meets the operands of both
lanes. In the worst path of run 28 the tap register ``tap_q[1][5][25]``, an
SDFHx1 in LVT with 20.7 fF of wire on its output, took 153 ps from clock to
output (172 ps rising), a third of the stage's budget.

Three attempts that did not close it, each on run 25's flow:

===  ==================================================  =================  ===========
run  change                                              tree / routed      post-route
===  ==================================================  =================  ===========
25   release 1.2's pins (the base)                       not kept           -10.35 ps
26   two more rounds of repair on extracted wires at      not kept           -9.95 ps
     the end of the post-route stage
27   setup margin of 20 ps in the repairs of the tree     +11.1 / -52.2 ps   -19.5 ps
     and routing stages
28   no drive recovery on the global routes, and the      +4.6 / -87.9 ps    -10.1 ps
     rounds of run 26
===  ==================================================  =================  ===========

Run 26's rounds changed nothing: the repair finds no cell to size on these
paths, because their delay is the wire and the fixed registers that drive and
end it. Run 27 kept more slack through the tree but lost it in routing, where
the larger cells crowded the tap band. Run 28 left the cells that the route
stage's recovery would have made smaller, which cost the routed block more
than it saved (its estimates had missed the detailed routes by up to 45 ps in
run 25). None of the three is kept in the flow.

Runs 29 to 31: faster registers at the ends of the misses
---------------------------------------------------------

Repair does not resize or move a fixed register, and a stronger scan flop is
a site wider, which would break the slice columns. Its SLVT twin has the same
footprint and pins, and needs no new wire. The post-route stage therefore
gives registers their SLVT twin before its repair, where they start (runs 29
and 30) or start or end (run 31) a path with less setup slack at SS than a
margin (``ECO_REGISTER_SLVT_MARGIN``, unset for the released blocks):

===  ===================  ========  ==========  ========  ========  ==========
run  registers, margin    swapped   post-route  hold FF   SLVT      sign-off
                                    setup                 share     slack
===  ===================  ========  ==========  ========  ========  ==========
29   start, 15 ps         141       -0.69 ps    +9.9 ps   12.1%     not run
30   start, 30 ps         280       -0.72 ps    +9.5 ps   12.1%     +3.7 / +9.1
31   start and end, 30    1,349     +2.94 ps    +8.2 ps   12.6%     see below
===  ===================  ========  ==========  ========  ========  ==========

In run 29 one LVT register, ``tap_q[1][0][16]``, whose path had more than
15 ps before the repair, started the worst path after it. At 30 ps every
worst path started at an SLVT register, and sign-off's ``slack`` check alone
read +3.7 ps of setup at SS and +9.1 ps of hold at FF on run 30, while the
flow's timer read -0.72 ps, on a path whose capture register took 28.6 ps of
setup behind a slow edge. Run 31 swaps the registers that end such paths too,
and the flow's own figure is +2.94 ps of setup and +8.2 ps of hold at FF
(TNS 0), with 22 gcell edges over the routing reserve, no router violation,
4,849 hold buffers and a standard-cell area of 12,574.5 um2 as the flow counts
it. Its routed DEF has sha256 ``7369b5a1...``.

Run 31's whole sign-off
-----------------------

``make grade-signoff`` on run 31 in the working checkout (commit 075b952, with
``flow/leakage.tcl`` not yet committed) ran the grade's own checks and then
sign-off's whole run, which took 52 minutes beside the record run's layouts::

    SIGNOFF FAIL windermere_1600 (not signed off): 30 passed; failed: record;
        not applicable: antenna, rebuilt, levels
        error run: runs/signoff.csv has no row for windermere_1600: run once with
        --record, and commit it

``record`` fails on a level without a row in ``signoff.csv``, which only a
record run writes. Every other check passed, ``frozen`` among them (ports,
pins, pin order and outline as in release 1.2's routed DEF). The figures:

=========================================  ==========================================
figure                                     run 31 (sign-off unless an own check)
=========================================  ==========================================
setup at SS, func and shift                +12.1 ps, +351.1 ps
hold at FF and at SS                       +8.0 ps, +22.2 ps
port skew at clk port registers, SS        15.2 ps (at most 31.25)
mean clk register arrival, SS / FF         334.7 ps / 199.6 ps
clock slew at TT                           32.6 ps
static IR drop, worse rail                 2.18% (15.3 mV, VDD)
power on the full-load window at TT        167.4 mW (89.9 mW in the SRAMs)
idle ratio (own check)                     8.99% (7.040 of 78.319 mW)
SLVT share (own check)                     12.6% (10,619 of 84,124 cells)
synthesis cells                            69,701
latency, spectral and keystone (bench)     6 and 9 cycles
chirp cycles, each pass (bench)            256 and 256
mutants, all and control                   100% and 100% (96.7% and 95.0% by the main
                                           bench alone)
coverage, lines and branches               100%, 99.7%
planted fault                              caught
DRC, LVS, router violations                clean, clean, 0
scan shift, 8 chains (own check)           pass (7 clk chains of 1,840 to 1,841 flops,
                                           hclk 696)
slices (own check)                         3,412 registers in 94 columns, none moved
four-state run (own check)                 pass
views read back (own check)                LEF, GDS, netlist, Liberty at SS and FF pass
=========================================  ==========================================

Setup at sign-off is 9 ps better than the flow's own +2.9 ps; where the two
timers part on these paths was not traced. Hold at FF is 0.2 ps under the
flow's +8.2 ps.

Leakage and SLVT against release 1.2
------------------------------------

``make grade-leakage`` (``flow/leakage.tcl``) sums the standard cells'
leakage of a routed database at TT and SS, macros and physical cells left
out. Its first run counted 70,424 of 84,124 cells and stopped on its own
check, since it compared instance names with the escapes of the power report
removed but those of the database kept; it now removes both.

=================  ==========================  ==========================
figure             release 1.2 (run 20)        grade (run 31)
=================  ==========================  ==========================
SLVT share         7.5% (6,215 of 83,294)      12.6% (10,619 of 84,124)
leakage at TT      0.0913 mW                   0.1616 mW (+77%)
leakage at SS      0.7461 mW                   1.1771 mW (+58%)
=================  ==========================  ==========================

The registers at the ends of the tap-to-tree paths account for 1,349 of the
grade's SLVT cells; run 24, without them and with tool-placed pins, had
0.1314 mW at TT and 1.010 mW at SS with a share of 12.1%. The idle ratio
holds the leakage in both windows and stays at 8.99%.


Picture
-------

.. image:: grade_layout.png
   :width: 240

Run 31's routed block, written by ``make grade-image`` (0.1 um a pixel, scaled
to 800 pixels high by ``flow/image_scale.py``). Floorplan and macro places are
the two-lane block's; the keystone lanes fill the spine between the inner two
bank columns, and the spectral pass the west side.
