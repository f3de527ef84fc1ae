Integration notes
=================

Windermere-RVP is delivered as a flat hard block. This page lists what the chip
integrator must provide and what the block expects at its boundary. Ports and
registers are in *Windermere-RVP interface*, function and resets in
*Windermere-RVP specification*.

Placement and pins
------------------

The block abuts the FFT engine on its west edge. The keystone stream pins sit at the
south end of that edge (y = 0 to 60 um) and the spectral stream pins from y = 60 um
northwards, each bus in bit order. The AHB-Lite pins, ``irq``, both clocks, both
resets and the scan pins are on the north edge. Signal pins use M4 and M6 on the
west edge and M5 and M7 on the north edge. The block routes signals on M1 to M7
only, so the SoC may route over it on M8 and M9.

Power
-----

VDD and VSS are the block's M8 and M9 straps, 1.6 um wide every 21.6 um. The SoC's
grid must meet them on M9. The SRAMs are fed through M5 straps over them.

Clocks and resets
-----------------

``clk`` (709 ps) and ``hclk`` (2.5 ns) are asynchronous, and the block keeps every
crossing between them internal. The clock pins need a driver no weaker than a
BUFx2 of the kit. ``rst_n`` may assert at any time and is synchronized inside.
``hresetn`` must deassert on an ``hclk`` edge, as AHB-Lite requires. Each reset must
stay asserted for at least 20 ns in functional mode.

Timing budgets
--------------

The block was closed with 280 ps of each 709 ps cycle outside it on every stream
port, and 1.25 ns of the 2.5 ns cycle on the AHB-Lite ports, ``hresetn`` and
``irq``. Inputs are driven by a BUFx2 and outputs see 4 fF (streams) or 5 fF
(AHB-Lite). Port budgets count from the mean clock arrival at the block's port
registers, so the SoC's clock to the FFT engine should arrive at that mean.

Test
----

In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.
There are eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. The
scan flops of ASAP7 have only an inverted output, so each chain inverts a shifted
bit once for every flop it passes. Repair may add inverters on the chain wires as
well. On runs 14 and 19 each chain has an even number of them, so the rule holds: the bit
at ``scan_out`` is the complement of the one shifted in for the seven chains of
1,817 flops, and equal to it for the chain of 688. The scan shift run traces the
polarity from the post-route netlist on every build. The reset synchronizers
bypass to the reset ports in ``test_mode``.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views``:

==========================  ==============================================
file                        contents
==========================  ==============================================
``final.gds``               layout, merged with the cell and SRAM layouts
``windermere.lef``          abstract, signal pins on the edges, supply pins on the straps
``windermere_SS.lib``       timing model at SS, 0.63 V, 100 C
``windermere_FF.lib``       timing model at FF
``final.v``                 post-route netlist without fill, decaps and taps
``windermere.spef``         extracted wires (one rule set for every corner)
``windermere_func.sdc``     functional constraints
``windermere_shift.sdc``    shift-mode constraints
==========================  ==============================================

Each timing model is written in a session with only its own corner loaded, and
from the constraints without ``set_driving_cell``, so that the integrator's own
drivers are not counted twice.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view once, as the SoC flow will read it, and
prints PASS or FAIL for each. The views folder is given as ``VIEWS_DIR``
(``build/views`` by default), the layout they were made from as ``BUILD_DIR``
and that layout's sign-off report as ``SIGNOFF_REPORT``. The check writes its
own files into ``VIEWS_WORK`` (``build/views_check`` by default). A view, tool
run or figure that is missing counts as a failure.

=========  ====================================================================
view       passes when
=========  ====================================================================
LEF        SIZE is the die, 164.646 x 244.89 um. Every signal pin lies on the
           edge that *Windermere-RVP specification*, section Floorplan, gives
           it. The stream ports are on the west edge, the keystone ports below
           y = 60 um and the spectral ports above. AHB-Lite, ``clk``,
           ``hclk``, ``rst_n``, ``hresetn``, ``irq``, the ``scan_*`` ports and
           ``test_mode`` are on the north edge. VDD and VSS are present.
           Obstructions cover the whole die on M1 to M7 and lie only under the
           supply pins on M8 and M9.
Liberty    Each model loads in the layout tool and times in a small top that
           instantiates it. Every stream and AHB-Lite port keeps the margins
           given below.
netlist    ``final.v`` is the layout's own netlist. It links against the kit's
           LVT, RVT and SLVT cells (NLDM, SS) and the two SRAM models with no
           unresolved instance, and has the same ports as the LEF and the
           models.
GDS        ``final.gds`` has the same sha256 as the layout's ``final.gds`` and
           as the GDS that sign-off's report lists among its inputs, which is
           the file that DRC and LVS judged.
=========  ====================================================================

The models are timed in the layout tool with OpenSTA's commands, in a top
that drives every input (the clocks included) with a BUFx2 and loads the
outputs with 4 fF (streams) or 5 fF (AHB-Lite). Each figure counts from the
clock edge at the input of the BUFx2 that drives the clock pin, because the
block's own clock tree is inside the model. The SoC balances its tree to the
block's registers, so the FFT engine's flops and the fabric's are clocked
later than that edge by the block's mean register arrival. An input loses
that arrival and an output gains it:

.. code-block:: text

    setup figure + budget + arrival <= period      (inputs)
    clock-to-output + budget - arrival <= period   (outputs)

The margin must be at least the clock uncertainty the block was closed with,
25 ps for setup and 8 ps for hold. For hold the SoC's data may change as soon
as its own clock edge, so an input's hold figure must stay below the arrival
and an output's earliest clock-to-output above it. As an example, at SS the
FFT engine's flop is clocked 337.3 ps after the edge at the block's ``clk``
driver and uses its 280 ps, so ``spec_in_tvalid`` arrives 617.3 ps into the
cycle. The model asks for it 16.3 ps before the next edge at 709 ps, which
leaves 75.4 ps.

The worst port of each group on run 19, release 1.1's layout (views written by
``make signoff``), is listed below, in ps. For inputs the figure is the setup
time and the hold column the hold time at the pin. For outputs they are the
latest and the earliest clock-to-output delay. Release 1.0's views (run 14)
passed the same check with the worst stream input at 52.2 ps of margin at SS.

======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========
corner  ports         timed  worst port              figure  budget  arrival  period  margin  hold   hold margin
======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========
SS      stream in     136    ``spec_in_tvalid``      16.3    280     337.3    709     75.4    254.2  83.1
SS      stream out    136    ``ks_out_tdata[59]``    679.9   280     337.3    709     86.4    467.9  130.6
SS      AHB-Lite in   52     ``ahb_haddr[11]``       565.6   1250    112.1    2500    572.2   52.1   60.0
SS      AHB-Lite out  35     ``ahb_hreadyout``       422.1   1250    112.1    2500    940.0   239.6  127.5
FF      stream in     136    ``ks_in_tvalid``        2.8     280     203.6    709     222.6   164.4  39.2
FF      stream out    136    ``ks_out_tdata[57]``    375.7   280     203.6    709     256.9   267.7  64.1
FF      AHB-Lite in   52     ``ahb_haddr[11]``       270.7   1250    63.6     2500    915.7   37.9   25.7
FF      AHB-Lite out  35     ``ahb_hreadyout``       214.7   1250    63.6     2500    1098.8  126.6  63.0
======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========

``ahb_htrans[0]`` has no arc in the models and no load in the netlist, because
the slave tells NONSEQ and SEQ from IDLE and BUSY by ``ahb_htrans[1]`` alone.
The check accepts a port without an arc only where the netlist leaves it
unloaded. ``rst_n`` and the scan ports are not budgeted in functional mode
and are not judged here.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The models carry the least and the greatest delay from each clock pin to the
block's clock sinks, for an ideal edge at the pin. The least is set by the
SRAM clock pins, which the tree reaches early on purpose (*Windermere-RVP
specification*, section Clocking), and the greatest by the latest registers.
The SoC's tree must be balanced to the mean arrival at the registers, which
the models do not hold. That figure comes from sign-off's report of run 19,
and it is the arrival that the check above uses. Sign-off times the block
with a BUFx2 in front of each clock pin, so its figure includes that driver,
which the models' ideal edge leaves out.

======  ======  ==========================  ====================================
clock   corner  model, least to greatest    mean register arrival (sign-off)
======  ======  ==========================  ====================================
clk     SS      214.2 to 359.4 ps           337.3 ps
hclk    SS      80.9 to 88.2 ps             112.1 ps
clk     FF      131.3 to 220.8 ps           203.6 ps
hclk    FF      49.4 to 54.3 ps             63.6 ps
======  ======  ==========================  ====================================

Results on run 19
~~~~~~~~~~~~~~~~~

=========  ======  ============================================================
view       result  notes
=========  ======  ============================================================
LEF        PASS    size, pin edges, supply pins, obstructions on M1 to M7,
                   and none on M8 or M9 (after the mend below)
Liberty    PASS    both corners, figures above
netlist    PASS    82,895 instances, none unresolved, 381 ports
GDS        PASS    sha256 ``b7f27623c865d499...``, the same for the view, the
                   layout and sign-off's input
=========  ======  ============================================================

The first LEF of run 13 failed. Its abstract obstructed M8 and M9 over the
whole die (86.0% and 84.7% of it beyond the supply pins), because the abstract
obstructs every layer that holds a shape, and the supply straps are the only
shapes there. The SoC could then neither route over the block nor meet the
straps on M9, as section Power asks. The view script now takes the M8 and M9
obstructions out of the abstract, and the LEF that it writes from the same
layout passes. The SPEF and the constraint files are copied as they are and
not read back.

``make views-check-bad`` makes a copy of the LEF with ``ks_in_tdata[5]`` moved
to the middle of the south edge, runs the LEF part of the same check on it and
requires the line ``FAIL lef: ks_in_tdata[5] is on the south edge, expected
west``.

Slice check
-----------

The keystone datapath registers are placed by a script as bit-slice columns,
one row a bit with bit 0 at the bottom (*Windermere-RVP specification*,
section Floorplan). The script (``flow/slices.tcl``) writes each register it
places into a slice record, ``slices.tsv`` in the layout folder, with its
slice, bit and place in um. The check (``flow/slices_check.tcl``) is
delivered with the block, so that a SoC flow which moves, flattens or
re-legalizes the block can show that the columns are still in place.

``make slices-check`` runs the check on any routed database:

.. code-block:: text

    make slices-check CHECK_INPUT=soc/windermere_routed.def SLICES_RECORD=build/flow13/slices.tsv

=================  ===========================  =================================================
variable           default                      contents
=================  ===========================  =================================================
``CHECK_INPUT``    ``$(BUILD_DIR)/final.def``   routed database, a DEF from any tool or an .odb
                                                written by the layout tool of this flow
``SLICES_RECORD``  ``$(BUILD_DIR)/slices.tsv``  record of the run that placed the block
``FLOW_HOME``      ``/opt/orfs/flow``           kit platform, whose LEF files are read with a DEF
=================  ===========================  =================================================

The script may also be run directly in the layout tool with ``CHECK_INPUT``
and ``SLICES_RECORD`` in the environment, as ``make checks`` does on the
stitched database. Instance names must be those of the block's netlist. The
escapes that DEF puts before brackets are ignored.

The check prints a FAIL line for each miss and a closing count. It exits with
1 when a recorded register is missing, when a register lies more than one
site (0.054 um) from its recorded x or more than one row (0.27 um) from its
recorded y, or when the bits of a slice do not share one x and climb one row
a bit in bit order. A database or record that cannot be read stops the script
with an error, which fails as well, and so does a record without registers.
On run 13's routed DEF it reads:

.. code-block:: text

    slices_check: 3412 registers in 94 slices, 0 failures

``make slices-check-bad`` moves ``u_keystone.u_crossbar.tap_q[0][0][5]``, bit 5
of the first tap operand slice, two sites east in a copy of run 13's routed
DEF and requires the first of these lines:

.. code-block:: text

    FAIL u_keystone.u_crossbar.tap_q[0][0][5]$_DFF_P_ is at (81.108, 84.78), scripted at (81.0, 84.78)
    FAIL slice tap_0_0 bit 5 breaks its column at (81.108, 84.78)
    slices_check: 3412 registers in 94 slices, 2 failures

Release 1.2
-----------

Release 1.2 adds the saturation events (see *Windermere-RVP interface*,
section Saturation events) as a functional ECO on release 1.1's routed block.
The outline, every pin and its shapes, the macros, the power grid and the place
of every released cell are release 1.1's, so a top built around release 1.1
keeps its floorplan. ``make saturation-views`` writes the views of the ECO's database
into ``build/saturation/views`` with the same names as release 1.1's, and
``make saturation-lef`` holds the new LEF's size and pins to release 1.1's (equal on
run 20).

Three output arcs change in the timing models. ``irq`` still comes from one
register, and ``ahb_hrdata[8:7]`` now pass one OR gate each after their
registers. Clock to output at the smallest load and slew of each table, on
release 1.1's views (run 19) and release 1.2's (run 20):

=================  ========  ========  ========  ========
pin                SS, 1.1   SS, 1.2   FF, 1.1   FF, 1.2
=================  ========  ========  ========  ========
``irq``            198.3 ps  201.2 ps  107.4 ps  109.0 ps
``ahb_hrdata[6]``  217.1 ps  218.5 ps  118.1 ps  118.8 ps
``ahb_hrdata[7]``  217.5 ps  246.1 ps  118.3 ps  130.7 ps
``ahb_hrdata[8]``  204.6 ps  238.3 ps  111.6 ps  127.3 ps
=================  ========  ========  ========  ========

The read data bits gain 28.6 and 33.7 ps at SS against the 1.25 ns that the
AHB-Lite fabric leaves the block. ``irq`` and the other read data bits moved
by under 3 ps, because their clock leaves gained new registers.


One-lane derivative
-------------------

The derivative (level ``windermere_one_lane``) is a hard block of its own for
the SoC's lower-cost variant. It keeps the two-lane block's cell name
(``windermere``), its 381 signal ports, pin sides and pin order, clocks,
resets, scan chains, supply pattern and routing layers (signals on M1 to M7,
supply pins on the M8 and M9 straps), so the sections above hold for it
except where this section says otherwise. Its figures are those of run 21
(clean checkout of commit ec954ce, routed DEF sha256 ``d1637149...``), the
layout that release 1.3 rebuilds byte for byte.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 151.362 x 224.910 um (34,042.8 um2, against 164.646 x 244.890 um
for the two-lane block), with the core 147.042 x 220.590 um inside a 2.16 um
margin. The die area is a goal of the derivative's locked limits (at most
34,043 um2), which sign-off judges on the routed block.

Pin centres in um, from the derivative's LEF written by ``make
one-lane-views`` on run 21, and the two-lane block's from release 1.2's LEF
(run 20; equal to release 1.1's). West-edge pins give y, north-edge pins x.
Every bus is in bit order, bit 0 first.

====================  =====  ========  =====================  =====================
pins                  edge   layers    derivative             two-lane
====================  =====  ========  =====================  =====================
``ks_in_*``           west   M4        23.484 to 29.916       23.484 to 29.916
``ks_out_*``          west   M6        50.384 to 58.960       52.476 to 58.908
``spec_in_*``         west   M4        81.084 to 87.516       113.232 to 121.808
``spec_out_*``        west   M4        117.564 to 123.996     122.076 to 128.508
``scan_in[7:0]``      north  M5, M7    2.076 to 2.460         2.076 to 2.460
``scan_out[7:0]``     north  M5, M7    51.804 to 52.816       58.448 to 58.960
``scan_en``           north  M5        83.676                 91.856
``rst_n``             north  M5        84.924                 91.932
``test_mode``         north  M7        84.944                 91.984
``clk``               north  M5        88.620                 95.916
``hresetn``           north  M5        93.756                 103.164
``ahb_*``, ``irq``    north  M5, M7    93.008 to 109.136      100.048 to 121.808
``hclk``              north  M7        97.744                 112.464
====================  =====  ========  =====================  =====================

The keystone stream pins stay at the south end of the west edge, as on the
two-lane block; the spectral pins move south with the shorter die, and the
north-edge group moves west with the narrower one. A top that holds both
blocks needs its own channel to each.

Macros
~~~~~~

18 SRAM macros against 20: the 16 window banks (``fakeram_256x64``) and two
coefficient halves (``fakeram7_128x64``, one coefficient bank of two halves
instead of two). Lower-left corners in um, from run 21's DEF:

=====================================  ==================================  =============
macros                                 x                                   y
=====================================  ==================================  =============
window banks 2, 6, 10, 14 (FN)         28.082                              2.16, 45.36, 88.56, 131.76
window banks 0, 4, 8, 12 (FN)          59.922                              the same
window banks 1, 5, 9, 13 (N)           100.642                             the same
window banks 3, 7, 11, 15 (N)          132.482                             the same
coefficient half 0 (FN), half 1 (N)    59.922, 100.642                     177.12
=====================================  ==================================  =============

The spine between the inner columns (x = 76.64 to 100.64 um) holds the one
keystone lane, and the spectral pass lies in the west strip (x = 2.16 to
28.08 um) and above the stack. The SRAMs are fed by M5 straps over them, as on
the two-lane block.

Power and IR drop
~~~~~~~~~~~~~~~~~

========================================  ==================  ==================
figure                                    derivative, run 21  two-lane, run 20
========================================  ==================  ==================
power on the full-load window at TT       116.0 mW            148.5 mW
idle ratio (limit 15%)                    12.92%              8.86%
static IR drop, worse rail                1.44% (10.1 mV)     1.67%
========================================  ==================  ==================

The power figure is sign-off's estimate, with the SRAMs at the
specification's macro power; the SRAMs take 73.7 mW of it on the derivative
and 83.9 mW on the two-lane block. The project's own idle-ratio check puts
the standard cells at 42.611 mW on the full-load window and 5.504 mW on the
idle window, both at TT (``make one-lane-idle-ratio``; two-lane, ``make
saturation-idle-ratio`` on run 20: 65.292 and 5.786 mW). The idle figure is the free clock tree and its registers, which do not
shrink with the lanes, so the derivative's ratio is higher. The IR drop is
static and rests on the SRAMs' typical views and the specification's macro
power (``make one-lane-idle-ratio`` gives the idle split).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

At one lane the block handles one sample a cycle in each pass, so a 512-bin
chirp takes 512 ``clk`` cycles a pass (256 on the two-lane block). Sign-off's
bench gives 7 cycles of latency through the spectral pass and 9 through the
keystone pass (6 and 8 at two lanes). Ports, beats and registers are the same;
each input takes at most one beat (two samples) every two cycles, as
*Windermere-RVP interface* describes for ``LANES`` = 1, and the coefficient
window loads lane 0's pair only, with the same addresses.

Clock latency and port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mean register arrival on run 21 is 305.7 ps (``clk``) and 106.8 ps
(``hclk``) at SS, and 188.4 ps and 61.2 ps at FF (two-lane, run 19: 337.3,
112.1, 203.6 and 63.6 ps). The SoC balances its tree to these. The port skew
on ``clk`` at SS is 27.4 ps of sign-off's 35.5 ps (bank 7's enable register,
late on purpose as on the two-lane block; two-lane 29.5 ps), and the clock
slew at TT 31.0 ps.

Views
~~~~~

Each view is built by make from the committed files, into ``build/one_lane``:

==========================  ==================================  =========================================
file                        make target                         contents
==========================  ==================================  =========================================
``final.gds``               ``make one-lane-gds``               layout with cell and SRAM layouts merged
``windermere.lef``          ``make one-lane-views``             abstract
``windermere_SS.lib``       ``make one-lane-views``             timing model at SS (own session)
``windermere_FF.lib``       ``make one-lane-views``             timing model at FF (own session)
``final.v``                 ``make one-lane-views``             post-route netlist
``windermere.spef``         ``make one-lane-views``             extracted wires
``windermere_*.sdc``        ``make one-lane-views``             functional and shift constraints
layout picture              ``make one-lane-image``             ``doc/layout_one_lane.png``
==========================  ==================================  =========================================

``make one-lane-views`` writes the views into ``build/one_lane/views``, and
``make one-lane-views-check`` reads them back as described above, against
run 21's sign-off report and the derivative's die. Results on run 21:

=========  ======  ============================================================
view       result  notes
=========  ======  ============================================================
LEF        PASS    SIZE 151.362 x 224.91, 381 signal pins on their edges
Liberty    PASS    both corners, figures below
netlist    PASS    59,238 instances, none unresolved, 381 ports
GDS        PASS    the same sha256 for the view, the layout and sign-off's input
=========  ======  ============================================================

======  ============  ===================  =======  =======  ===============
corner  ports         worst port           margin   hold     hold margin
======  ============  ===================  =======  =======  ===============
SS      stream in     ``spec_out_tready``  73.6     219.9    85.9
SS      stream out    ``ks_out_tdata[6]``  101.9    418.6    112.9
SS      AHB-Lite in   ``ahb_haddr[9]``     500.5    43.9     62.9
SS      AHB-Lite out  ``ahb_hreadyout``    1020.7   236.3    129.5
FF      stream in     ``ks_in_tvalid``     226.9    148.6    39.9
FF      stream out    ``spec_out_tdata``   261.0    248.3    59.9
FF      AHB-Lite in   ``ahb_haddr[9]``     886.7    35.2     26.0
FF      AHB-Lite out  ``ahb_hreadyout``    1142.5   125.6    64.4
======  ============  ===================  =======  =======  ===============

Margins are in ps, read as in section Reading the views back. The models give
clk's insertion delay as 206.9 to 323.3 ps at SS and 127.5 to 201.7 ps at FF,
and hclk's as 80.0 to 88.5 ps and 48.6 to 54.3 ps. Sign-off's mean register
arrival on run 21 is 305.7 ps (clk) and 106.8 ps (hclk) at SS, and 188.4 ps
and 61.2 ps at FF.

Speed grade at 1.6 GHz
----------------------

The grade (level ``windermere_1600``) is the two-lane block with release
1.2's function, closed with ``clk`` at 625 ps for the SoC's premium variant.
It drops into the two-lane block's place: the SoC's floorplan does not change.
Its plan is *Windermere-RVP specification*, section Speed grade at 1.6 GHz,
and its ports and cycle figures are in *Windermere-RVP interface*, section
Speed grade at 1.6 GHz. The figures below come from run 31, the grade's first
whole sign-off run (``make grade-signoff``), unless a row names another run.

What is equal
~~~~~~~~~~~~~

==========================  ==================================================
item                        grade against the two-lane block (release 1.2)
==========================  ==================================================
outline                     equal: 164.646 x 244.890 um, 40,320 um2
                            (sign-off's ``frozen`` check and its goal)
pins and pin order          equal: every signal pin at release 1.2's place,
                            layer and shape, in the same order (``frozen``;
                            the grade's pin stage takes them from a table
                            that ``make grade-pins-table`` checks against
                            release 1.2's routed DEF)
ports, clocks, resets       equal: 381 signal ports, ``clk`` and ``hclk``,
                            ``rst_n`` and ``hresetn``, 8 scan chains
macros                      equal: 16 window banks and 4 coefficient macros at
                            the same places and orientations
supplies and layers         equal: the same grid and M9 supply pins, signals
                            on M1 to M7
cell name in the views      equal: ``windermere``
==========================  ==================================================

The macro placements, the supply pins and the supply grid's wiring were
compared line for line between run 31's routed DEF and release 1.2's, and are
the same.

What differs
~~~~~~~~~~~~

=========================================  ==========================  ==========================
figure                                     grade (run 31)              two-lane (release 1.2)
=========================================  ==========================  ==========================
``clk`` period                             625 ps                      709 ps
mean clk register arrival, SS / FF         334.7 / 199.6 ps            337.3 / 203.6 ps (run 19)
mean hclk register arrival, SS / FF        112.2 / 63.9 ps             112.1 / 63.6 ps (run 19)
port skew at clk port registers, SS        15.2 ps (at most 31.25)     29.5 ps (at most 35.5)
clock slew at TT                           32.6 ps                     37.1 ps
power on the full-load window at TT        167.4 mW (89.9 in SRAMs)    148.5 mW (83.9 in SRAMs)
idle ratio (own check)                     8.99%                       8.86%
standard cells, full load / idle, TT       78.319 / 7.040 mW           65.292 / 5.786 mW
static IR drop, worse rail                 2.18% (15.3 mV)             1.67%
spectral latency                           6 cycles, 3.75 ns           6 cycles, 4.25 ns
keystone latency (bench)                   9 cycles, 5.63 ns           8 cycles, 5.67 ns
512-sample chirp, each pass                256 cycles, 160.0 ns        256 cycles, 181.5 ns
SLVT share, leakage at TT and SS           12.6%, 0.162, 1.177 mW      7.5%, 0.091, 0.746 mW
=========================================  ==========================  ==========================

The two-lane figures are release 1.2's (run 20) unless marked run 19. The
power figures are sign-off's estimates with the SRAMs at the specification's
macro power; the standard-cell figures and the idle ratio come from the
project's own check (``make grade-idle-ratio``, sustained workload at 625
ps), and leakage from ``make grade-leakage``. The keystone figure is the
bench's count from the edge that accepts a chirp's last input beat, which
holds one more cycle for the grade's write stage (see the specification's
grade section, Pipelines).

Port timing at 625 ps
~~~~~~~~~~~~~~~~~~~~~

The stream budgets stay at 280 ps and the AHB-Lite budgets at 1.25 ns. The
views of run 31, read back by ``make grade-views-check`` as described in
section Reading the views back with the grade's period, give (in ps):

======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========
corner  ports         timed  worst port              figure  budget  arrival  period  margin  hold   hold margin
======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========
SS      stream in     136    ``spec_in_tvalid``      -62.9   280     334.7    625     73.2    244.9  89.8
SS      stream out    136    ``spec_out_tdata[16]``  605.6   280     334.7    625     74.1    453.5  118.8
SS      AHB-Lite in   52     ``ahb_haddr[11]``       620.4   1250    112.2    2500    517.5   48.7   63.5
SS      AHB-Lite out  35     ``ahb_hreadyout``       411.9   1250    112.2    2500    950.3   239.0  126.8
FF      stream in     136    ``spec_in_tuser``       -43.9   280     199.6    625     189.3   153.4  46.2
FF      stream out    136    ``spec_out_tdata[59]``  353.4   280     199.6    625     191.2   261.0  61.4
FF      AHB-Lite in   52     ``ahb_haddr[11]``       280.8   1250    63.9     2500    905.3   31.2   32.6
FF      AHB-Lite out  35     ``ahb_hreadyout``       205.8   1250    63.9     2500    1108.1  128.3  64.5
======  ============  =====  ======================  ======  ======  =======  ======  ======  =====  ===========

A negative setup figure means that the model wants the input that long after
the edge at the block's clock driver. Every stream margin is above the 25 ps
of setup uncertainty and every hold margin above 8 ps. The models give clk's
insertion delay as 199.8 to 341.2 ps at SS and 122.1 to 205.6 ps at FF, and
hclk's as 76.2 to 86.5 ps and 48.0 to 54.8 ps.

Views
~~~~~

Each view is built by make from the committed files, into ``build/grade``:

================================  ==================================  =========================================
file                              make target                         contents
================================  ==================================  =========================================
``flow/final.gds``                ``make grade-gds``                  layout with cell and SRAM layouts merged
``views/windermere.lef``          ``make grade-views``                abstract
``views/windermere_SS.lib``       ``make grade-views``                timing model at SS (own session)
``views/windermere_FF.lib``       ``make grade-views``                timing model at FF (own session)
``views/final.v``                 ``make grade-views``                post-route netlist
``views/windermere.spef``         ``make grade-views``                extracted wires
``views/windermere_1600_*.sdc``   ``make grade-views``                functional and shift constraints at 625 ps
================================  ==================================  =========================================

``make grade-views-check`` reads them back against run 31's sign-off report:
the LEF (SIZE 164.646 x 244.89, 381 signal pins), the GDS (the same sha256 as
the layout and sign-off's input), the netlist (84,144 instances, none
unresolved, 381 ports) and both Liberty models passed.


Release 1.5
-----------

Release 1.5 mends two faults at the stream ports in all three configurations
(see *Windermere-RVP specification*, sections Resets and Sets and frames).
Each configuration is laid out again on the outline, macros, pins, pin order
and supply pins of its previous release, so a top built around it keeps its
floorplan: the two-lane block (``windermere-two-lane``, run 36) and the grade
(run 35) on release 1.2's, whose pin table and routed DEF sign-off's
``frozen`` check compares, and the one-lane derivative (run 33) on release
1.3's, whose pin table ``make one-lane-pins-table`` compares with the routed
pins. The cells and wires are new, so every view except the LEF's frame is
new: ``make two-lane-views``, ``make one-lane-views`` and ``make grade-views``
write them, and the read-back of section Reading the views back passed on all
three in the record run.

What changes at the ports:

- ``spec_in_tready``, ``ks_in_tready``, ``spec_out_tvalid`` and
  ``ks_out_tvalid`` fall as soon as ``rst_n`` asserts. Each passes an AND gate
  after its register, whose other input is the core reset synchronizer's
  output, so the timing models give these four outputs a combinational arc
  from ``rst_n`` (about 240 to 330 ps at SS on run 36) besides their clock
  arc. The FFT engine sees them low at every clk edge that comes later than
  that arc's delay after ``rst_n`` falls, and an edge closer to the fall may
  still see the value before it.
- ``spec_in_tready`` is low for one cycle whenever a commit reaches the
  spectral pass, so a commit costs the input port at most one cycle more,
  besides the regeneration of parked phasors that *Windermere-RVP
  specification*, section Sets and frames, describes.
- The worst clock-to-output of the four handshake outputs at SS, from the
  clk pin at the smallest load and slew of each table, rose on run 36 against
  release 1.2 (run 20) as follows, against the stream budget of 280 ps outside
  the block:

  ===================  ==============  ==============
  pin                  release 1.2     run 36
  ===================  ==============  ==============
  ``spec_in_tready``   511.0 ps        593.5 ps
  ``spec_out_tvalid``  520.3 ps        613.8 ps
  ``ks_in_tready``     549.8 ps        608.9 ps
  ``ks_out_tvalid``    521.2 ps        625.5 ps
  ===================  ==============  ==============

  Sign-off times every stream port against the budget from the mean clock
  arrival and passes on all three layouts.

The figures of the earlier sections come from the runs that they name. For
the layouts of release 1.5 the record run gives:

=========================================  ===============  ===============  ===============
figure                                     two lanes, run   one lane, run    grade, run 35
                                           36               33
=========================================  ===============  ===============  ===============
mean clk register arrival, SS / FF         331.9 / 198.0    317.5 / 192.8    324.0 / 194.2
port skew at clk port registers, SS        34.0 ps          33.6 ps          28.4 ps
clock slew at TT                           30.1 ps          32.3 ps          34.8 ps
power on the full-load window at TT        148.7 mW         116.0 mW         166.4 mW
static IR drop, worse rail                 2.13%            1.43%            2.36%
=========================================  ===============  ===============  ===============

