One-lane derivative: first layout and sign-off
==============================================

The one-lane derivative (``windermere_one_lane``) is release 1.2's function at
``LANES`` = 1, laid out on an outline of its own (die 151.362 x 224.910 um,
core 147.042 x 220.590 um, fixed in commit bd01627). Its plan is the
specification's subsection One-lane derivative. This record covers its first
pass: run 21a in the working checkout and run 21, the same layout built by
``make one-lane-signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ec954ce. Both routed DEFs have the sha256 ``d1637149a13d20e5...``, so
the figures below belong to both.

.. figure:: ../doc/layout_one_lane.png
   :width: 200px
   :alt: Routed one-lane layout

   Run 21's routed derivative, drawn by ``make one-lane-image``. The four bank
   columns carry the spine with the one keystone lane, the two coefficient
   macros sit over the inner columns and the spectral pass fills the west
   strip and the space above the stack.

What was built
--------------

The derivative's copy is release 1.1's RTL with the saturation patches and
the two patches of ``eco/one_lane`` (the top's default ``LANES`` = 1, the
bench at one lane with no parameter override). Synthesis with the two-lane
script gave 50,006 cells (10,850 registers, 18 macros) and 19,055.1 um2. The
layout runs the two-lane stages, except the floorplan and the macro placement,
which have scripts of their own in ``flow/one_lane``. The slice script now
sizes the tap band by the number of lanes (eight columns a lane), which left
both released two-lane DEFs byte for byte as recorded in ``release.rst``
(checked on a clean checkout of bd01627).

The derivative's sign-off level is ``signoff/windermere_one_lane.toml``, its
build folder ``build/one_lane`` and its make targets ``one-lane-*``. The bench
instantiates the design with no parameter, as sign-off requires. The outline
follows the two-lane rule: 62% utilization of 20,108 um2 of cells with scan
flops and macros, 1.5:1, a 2.16 um margin, and whole sites and rows. The plan
is in the specification (sections One lane and One-lane derivative) and was
reviewed as cases R4-1 to R4-7 of the design review.

The first pass needed no fix. It met setup and hold in the flow and in
sign-off, routed with no violation, and every own check passed on it, so there
was no violation to burn down. The sign-off run in the working checkout failed
only its ``record`` check, because ``signoff.csv`` had no row for the level
yet; the clean-checkout run with ``--record`` wrote them.

Changes to files of the two-lane flow
-------------------------------------

Each change to a file that the two-lane flow or its checks read keeps the
two-lane synthesis and both released DEFs byte for byte (``make
saturation-stage`` on a clean checkout of bd01627 gave the sha256 of
``release.rst`` for ``build/flow/final.def`` and the ECO's DEF), and each
answers a report or a failing run:

- ``flow/slices.tcl`` takes eight tap columns a lane instead of sixteen in
  all. With sixteen, the derivative's tap band took x = 79.7 to 89.2 um, the
  west half of its 24 um spine, and its tree bands the same half.
- ``flow/check_floorplan.tcl`` takes the frozen die, core and macro count
  from the environment. With the two-lane figures it failed on the
  derivative's placed database (die, core, "18 macros, expected 20").
- ``flow/floorplan.tcl`` keeps its figures unless the caller has set them, so
  the derivative's script sets its own and sources it. The duplicate report
  had found 49 lines of the derivative's first script repeated from it.
- ``tests/views_check.py`` takes the die size (``--die``), since the LEF of
  the derivative has its own SIZE.
- ``tests/cases/equivalence_broken_gate.py`` and the equivalence make include
  can change the first XOR2 that feeds a register. The derivative's first
  XOR2 was still unsettled after seven minutes of the search; the register
  case ends in NOT-EQUIVALENT after 328 s.

What was read
-------------

The layout picture (``doc/layout_one_lane.png``) shows the four bank columns,
the spine with the tap band at the stack's centre, the two coefficient macros
over the inner columns and the spectral pass in the west strip and above the
stack, as planned. The global router's congestion report lists 6 gcell edges
over the capacity that the 10% reserve leaves, at the macro edges beside the
spine and the east channel, none short of real tracks (run 19 at two lanes:
59).

The ten worst setup paths at SS in the flow's timing (``flow/worst_paths.tcl``)
are eight CORDIC stages of the one spectral lane (+12.6 to +17.9 ps, 17 to 20
cells deep) and two paths of the phase generator's position register (+16.0
and +16.1 ps). The crossbar and the keystone lane are not among them, and the
port paths into the bank gate enable registers keep 43.8 ps after the clock
tree stage. The ten worst hold ends at FF (+10.4 to +11.0 ps) are all scan
links: tap operand, skid, position and frame-queue registers and one CORDIC
register.

====================================== =========== ===========
flow figure (ps, SS setup / FF hold)   setup       hold
====================================== =========== ===========
placement (ideal clocks)               +21.5       n/a
clock tree                             +13.3       +10.0
global route, before repair            -55.3       -0.4
global route, after repair             +7.7        +9.4
detailed route, extracted              +9.5        +7.9
post-route repair                      +12.6       +10.4
====================================== =========== ===========

Sign-off
--------

Run 21's whole sign-off (``signoff run signoff/windermere_one_lane.toml
--record``) ended in SIGNOFF PASS.

======================================== ======================================
figure                                   run 21
======================================== ======================================
setup at SS, func / shift                +18.5 ps / +449.5 ps
hold at FF / SS                          +10.0 ps / +26.6 ps
worst setup end                          CORDIC stage ``x_q[5][0]`` to ``y_q[6][15]``
worst hold end                           CORDIC scan link ``z_q[1][11]`` to ``z_q[1][17]``
port skew (clk, SS)                      27.4 ps of 35.5 ps (bank 7's enable register)
clock latency at SS, slew at TT          306 ps, 31.0 ps
static IR drop, worse rail               1.44%
power on the full-load window (TT)       116.0 mW, 73.7 mW of it in the SRAMs (estimate)
cells                                    49,886 logic cells, 59,220 placed
utilization, routed                      64.8%
router violations, DRC, LVS              0, clean, clean
coverage (lines, branches)               100%, 99.7%
mutants (all, control)                   30 of 30, 20 of 20 with the second bench; 96.7% and 95.0% by the main bench
bench figures                            chirp cycles 512 and 512, latency 7 and 9 cycles
======================================== ======================================

The project's own checks on the same database:

======================================== ======================================
check                                    run 21
======================================== ======================================
floorplan and scan check, placed         pass (``make one-lane-checks-placed``)
floorplan and scan check, routed         pass, utilization 64.2%, chains of 1,440 and 1,441 (7 on clk) and 696 (hclk)
slices, routed                           2,218 registers in 55 columns, none moved
scan shift, all eight chains             SCAN PASS
four-state run (``reset_both``)          BENCH PASS
SLVT share                               5.2% (3,085 of 59,220 cells)
idle ratio                               12.92% (5.504 of 42.611 mW at TT)
hand-off views read back                 LEF, GDS, netlist, Liberty SS and FF
equivalence, routed netlist to RTL       equivalent
======================================== ======================================

What was not checked
--------------------

The gate-enable mutants of the window banks are caught only by the second
bench (``+idle_gates``), as at two lanes, so at a release the main bench's
96.7% and 95.0% count. Power and IR drop rest on the SRAMs' typical views and
the specification's macro power. The derivative's outline is not yet in its
locked limits, so no sign-off goal holds the die area; the floorplan check
holds it to the fixed figures instead. (That was so at run 21; release 1.3's
record and release runs judge the die-area goal that the locked limits now
hold.)

All three configurations on one checkout
----------------------------------------

``make signoff`` on a clean checkout of commit 3c657c0 beside the locked files,
into an empty build folder, took 124 minutes. It rebuilt release 1.1's routed
DEF (``66b2391a...``), release 1.2's (``cdef872b...``) and the derivative's
(``d1637149...``) byte for byte, and all three whole runs ended in SIGNOFF PASS
with the record judged: ``windermere`` 30 passed, ``windermere-eco`` 31 passed
and ``windermere_one_lane`` 30 passed. The own checks and the read-back of all
three sets of views (15 views) passed.

Release 1.3 and the hand-off views
----------------------------------

Release 1.3 (commit d28f13f) is this layout under the derivative's locked
limits, which hold its outline as a goal. Its record run on commit 73b7157 and
its release run on d28f13f rebuilt the same routed DEF and gave the same
figures, with the die area judged (34,042.8 of at most 34,043 um2). Both runs
are in the release record.

The hand-off views come from ``make one-lane-views`` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC in ``build/one_lane/views``) and are read back
by ``make one-lane-views-check``. The integrator's notes for the derivative
(its outline and pins beside the two-lane block's, macros, power, latency,
clock arrival and views) are in the integration notes, section One-lane
derivative.
