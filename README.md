# Windermere-RVP

Windermere-RVP is the residual-video-phase and keystone correction engine of an
automotive imaging-radar processor. The FFT engine on its west side sends every
dechirped chirp through it twice. The spectral pass rotates each range-frequency
sample by a phasor whose phase is quadratic in bin, and the keystone pass resamples
every bin along slow time with an 8-tap, 128-phase interpolator over a 16-chirp
window. It is a flat ASAP7 block at 1.41 GHz with 16 window banks (256x64),
configured over AHB-Lite at 400 MHz. The repository builds two blocks from one
RTL:

- `windermere`, the two-lane block (`LANES` = 2, two samples a cycle in each
  pass, 4 coefficient macros, about 83,000 cells). Releases 1.0 to 1.2 are its
  layouts; release 1.2 (run 20) is its signed-off layout.
- `windermere_one_lane`, the one-lane derivative for the SoC's lower-cost
  variant (`LANES` = 1, one sample a cycle, 512 cycles a chirp, 2 coefficient
  macros, about 59,000 cells), with release 1.2's function on an outline of its
  own. Release 1.3 (commit d28f13f) is its layout, run 21, signed off under
  its locked limits, which hold its outline as a goal. See
  [One-lane derivative](#one-lane-derivative).

<img src="doc/layout.png" alt="Routed layout" width="240">

The picture is the routed block of run 20, release 1.2's layout, the two-lane
block that is signed off (`make saturation-image`, drawn at 0.1 um a pixel and
scaled to 800 pixels high by `flow/image_scale.py`; release 1.1's picture of
run 19 is in commit e5277d8, and run 20 adds its 419 cells to that floorplan
without moving a cell): the four bank columns with the
spine between the inner two, the keystone lanes in the spine, the coefficient
macros above the inner columns, and the spectral pass over the west columns.

**Release 1.2 is signed off.** It adds two event bits, SP_SATURATION and
KS_SATURATION, which tell software which frames clipped, as a functional ECO on
release 1.1's routed block: run 20 adds 419 cells to run 19 and moves none of
its cells, pins or wires outside the touched nets (see
[runs/saturation_eco.rst](runs/saturation_eco.rst)). Release 1.1's RTL, bench,
constraints and scripts stay as they were, and `make` still builds release
1.1's layout: the record run below rebuilt a routed DEF whose whole sign-off
gave run 19's figures exactly. Run 19's own DEF is not kept, so the byte check
against it could not be made; the rebuilt DEF's sha256 is now in
[runs/release.rst](runs/release.rst) for later builds. The ECO's RTL, model and bench changes are patches in
[eco/saturation](eco/saturation) that make applies to a copy, and
[eco/saturation/saturation.tcl](eco/saturation/saturation.tcl) is the ECO
stage. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
90ff6ec beside the locked files built release 1.1's layout and the ECO on it,
and both configurations passed their whole sign-off runs: `windermere` (release
1.1, SIGNOFF PASS, 29 passed) and `windermere-eco` (release 1.2, SIGNOFF PASS,
30 passed), with the project's own checks passing on both databases. Later
commits rename the ECO's make targets and build folder (`saturation-*`,
`build/saturation`), so that they cannot be taken for the released flow's
post-route stage `eco`, and change documents; both routed DEFs that they build
have the same sha256 as the record run's. Release 1.2 is commit 8ea4391. Its
release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
8ea4391 beside the locked files, into an empty build folder, rebuilt both
routed DEFs byte for byte and ended in SIGNOFF PASS for both configurations
(`windermere` 30 passed, `windermere-eco` 31 passed, lock, goals, faults and
record judged), with the project's own checks and the read-back of both sets of
views passing; it is recorded in [runs/release.rst](runs/release.rst).

**Release 1.3 is commit d28f13f**: the one-lane derivative's layout (run 21)
under its locked limits, which now hold its outline as a goal, beside release
1.2, which stays the two-lane block's release. Release 1.2's configuration now
also bounds removed cells at 0, as its targets table states. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 73b7157 (the copied lock
and that bound) passed all three configurations and left `runs/signoff.csv`
unchanged, since every recorded figure came out equal. The release run, `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of d28f13f beside the
locked files, into an empty build folder, took 138 minutes and ended in
SIGNOFF PASS for `windermere` (30 passed), `windermere-eco` (31 passed) and
`windermere_one_lane` (30 passed), with lock, goals, faults and record judged
and the main bench alone meeting the mutant bars at each size (96.7% and
95.0%). It judged the derivative's die area (34,042.8 of at most 34,043 um2)
and release 1.2's removed cells (0 of at most 0), rebuilt all three routed
DEFs with their recorded sha256 (release 1.1 `66b2391a...`, release 1.2
`cdef872b...`, the derivative `d1637149...`), and passed the project's own
checks and the read-back of all three sets of views. The figures of the
derivative's table below are that run's, equal to run 21's. Commits after
d28f13f change only documents. Nothing stands in the pending list.

## Releases

Each release is named by its commit. Figures are sign-off's (setup at SS,
hold at FF, power on the full-load window at TT with the SRAMs) and the
project's own checks' (SLVT share, standard-cell area as sign-off counts it,
standard-cell power at TT, idle ratio) on the release's routed database.

| release | commit | block | layout | setup | hold | SLVT | cell area | std-cell power | idle ratio |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | 77b219c | `windermere` (two lanes) | run 14 | +9.5 ps | +7.9 ps | 19.0% | 12,385 um2 | 66.535 mW | 8.27% |
| 1.1 | e5277d8 | `windermere` (two lanes) | run 19 | +17.8 ps | +9.7 ps | 7.5% | 12,209 um2 | 65.112 mW | 8.83% |
| 1.2 | 8ea4391 | `windermere` (two lanes), configuration `windermere-eco` | run 20 (ECO on run 19, base e5277d8) | +16.4 ps | +9.0 ps | 7.5% | 12,254 um2 | 65.292 mW | 8.86% |
| 1.3 | d28f13f | `windermere_one_lane` (one lane) | run 21 | +18.5 ps | +10.0 ps | 5.2% | 8,869 um2 | 42.611 mW | 12.92% |

Release 1.2 stays the two-lane block's release; release 1.3 adds the
derivative beside it and changes no two-lane layout (its release run rebuilt
release 1.1's and release 1.2's routed DEFs byte for byte).

Release 1.0's commit still builds its own layout: `make route` on a clean
checkout of 77b219c gave a routed DEF byte for byte that of run 14 (checked
during the work on release 1.1). Release 1.0 was once tagged `v1.0`; tags do
not travel with the repository, so the commit is its name.

Release 1.1 takes back power and area on release 1.0's RTL, bench,
constraints, outline and limits ([runs/recovery.rst](runs/recovery.rst)): the
repair weighs area at the tool's default again, the port paths into the bank
gate enable registers are closed where they are made, and the flow takes back
drive strength and threshold voltage where slack is to spare. Against release
1.0, standard-cell leakage fell by 49% at TT and 42% at SS, SLVT cells from 19.0%
to 7.5%, cell area by 1.4% and full-load standard-cell power by 2.1%. Two
of its targets are missed and listed below.

Release 1.2 is release 1.1 (commit e5277d8, whose layout `make` still builds)
with the saturation ECO. Its base is release 1.1's routed database, so its
outline, pins, macros, power grid and the place of every released cell are
release 1.1's, and integration keeps its floorplan
([doc/integration.rst](doc/integration.rst)). Its own targets, judged on run 20:

| target of release 1.2 | limit | run 20 | met |
|---|---|---|---|
| released cells moved (sign-off `cells_moved`) | 0 | 0 | yes |
| released cells removed (sign-off `cells_removed`, at most 0) | fillers and decaps only | 0 (521 fillers and decaps gave way, not counted) | yes |
| setup at SS (sign-off) | at least +9.5 ps | +16.4 ps | yes |
| hold at FF (sign-off) | at least +7.9 ps | +9.0 ps | yes |
| SLVT share | at most 12% | 7.5% (`make saturation-checks`) | yes |
| idle ratio | at most 15% | 8.86% (5.786 of 65.292 mW; release 1.1: 8.83%) | yes |
| ports, pins, pin order, outline, placement kept (sign-off `frozen`) | unchanged | unchanged | yes |
| LEF outline and pins equal to release 1.1's | equal | 383 pins equal (`make saturation-lef`) | yes |

Sign-off counts 419 cells added (45 registers, 272 cells of their logic, 96
taps and 6 gates at `irq` and `ahb_hrdata[8:7]`), none resized, and 728 nets
routed again.

## Targets and results

All figures come from run 20, release 1.2's layout, and its whole sign-off run
(`windermere-eco`) unless the row says otherwise. Run 19's are in the releases
table and in [runs/recovery.rst](runs/recovery.rst).

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +16.4 ps (func); +458.0 ps in shift | sign-off |
| hold at SS and FF | slack >= 0 | +30.1 ps at SS, +9.0 ps at FF | sign-off |
| SLVT share of cells | at most 28% | 7.5% (`tests/vt_share.py`) | own check |
| standard-cell idle power over full load | at most 15% | 8.86% (5.786 of 65.292 mW at TT, `make saturation-idle-ratio`) | own check |
| static IR drop per rail | at most 3% | 1.67% on the worse rail (estimate, SRAM power from the specification) | sign-off |
| spectral latency | at most 8 cycles | 6 (7 at one lane) | bench `workload` |
| keystone latency | at most 12 cycles | 8 (9 at one lane) | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 (512 at one lane, its own limit) | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers in 94 columns, none moved (`flow/slices_check.tcl` on the routed database) | own check |
| die area | at most 40,321 um2 (frozen outline) | 40,320 um2 (164.646 x 244.89 um) | sign-off goal |
| cells | about 85,000 | 70,040 synthesized (70,020 as sign-off counts them), 83,294 placed after routing | synthesis, sign-off |
| utilization | 62% at the floorplan | 65.2% routed | sign-off |

Release 1.1's own targets, against release 1.0 (run 14), each on the routed
database (`make cost`, `make idle-ratio`, sign-off):

| target of release 1.1 | run 14 | run 19 | met |
|---|---|---|---|
| SLVT share at most 12% | 19.0% | 7.5% | yes |
| cell area at least 3% below 12,385 um2 (at most 12,013) | 12,385.4 um2 | 12,208.5 um2 (-1.43%) | no |
| leakage at TT at least 25% lower | 0.1899 mW | 0.0976 mW (-48.6%) | yes |
| leakage at SS at least 25% lower | 1.3598 mW | 0.7895 mW (-41.9%) | yes |
| full-load standard-cell power at TT not above run 14's | 66.535 mW | 65.112 mW | yes |
| idle ratio not above run 14's | 8.27% | 8.83% | no |
| setup at SS not below +9.5 ps (sign-off) | +9.5 ps | +17.8 ps | yes |
| hold at FF not below +7.9 ps (sign-off) | +7.9 ps | +9.7 ps | yes |
| SIGNOFF PASS with the own checks on the same database | pass | SIGNOFF PASS; own checks pass | yes |

Other sign-off figures of run 20: 148.5 mW on the workload's full-load window at
TT (83.9 mW of it in the SRAMs, an estimate; run 19: 148.3 mW), DRC and LVS
clean, no router violation, coverage 100% of lines and 99.7% of branches of the
patched RTL, every mutant caught (100% of both draws, with the second bench; the
main bench alone catches 96.7% and 95.0%), port skew 29.5 ps against the limit of
35.5 ps, clock latency 337 ps at SS, clock slew 37.1 ps at TT, and the project's
planted fault caught. The ECO's netlist is proved equal to the synthesis of the
patched RTL and to the patched RTL. The scan shift passes through all eight
chains of the ECO's netlist, and all 34 mutants of the new logic are caught by
the patched bench (`make saturation-logic-mutants`). The
block is flat, so sign-off's timing is the block's whole timing. Runs are listed
in [runs/runs.rst](runs/runs.rst).

## RTL freeze and the outline

The RTL was frozen at commit 9bc7bb3, and its synthesized area at 62%
utilization and 1.5:1 fixed the outline: a die of 164.646 x 244.89 um and a core
of 160.326 x 240.57 um inside a 2.16 um margin. The floorplan takes these as
fixed figures, and the floorplan check holds the layout to them. Two changes
came after the freeze, each with its reason:

- LANES = 1 (commit 6e81315) left the two-lane netlist unchanged byte for byte.
- The coefficient address fix (commit 603bc04) answers a failing bench run: a
  refused coefficient access while the keystone pass streamed could corrupt one
  `ks_out` beat. Sign-off's equivalence check proves run 14's routed netlist
  equal to this RTL.

The RTL of run 14 synthesizes to 69,460 cells (13,463 registers) and 22,579 um2,
of which 12,680 um2 are SRAM.

## One-lane derivative

<img src="doc/layout_one_lane.png" alt="Routed one-lane layout" width="200">

The derivative (`signoff/windermere_one_lane.toml`, build folder
`build/one_lane`, make targets `one-lane-*`) is release 1.1's RTL with the
saturation patches and two patches of its own in [eco/one_lane](eco/one_lane):
the top's `LANES` default becomes 1, and the bench takes one lane and
instantiates the design with no parameter, as sign-off requires. Its floorplan
and macro placement are its own ([flow/one_lane](flow/one_lane)); the other
stages are the two-lane block's. The outline follows the two-lane rule (62% of
20,108 um2 of cells with scan flops and macros, 1.5:1, 2.16 um margin, whole
sites and rows): die 151.362 x 224.910 um, core 147.042 x 220.590 um, fixed in
commit bd01627. The plan and its review are in the specification (section One
lane) and [doc/design_review.rst](doc/design_review.rst) (R4-1 to R4-7); the run
record is [runs/one_lane.rst](runs/one_lane.rst). The picture is run 21's routed
block: bank columns, the spine with the one keystone lane, the two coefficient
macros over the inner columns, the spectral pass in the west strip and above
the stack.

Its first layout met every target, so closure needed no fix. Run 21 was built
by `make one-lane-signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit ec954ce and ended in SIGNOFF PASS, with the project's own checks passing
on the same database; its routed DEF is byte for byte that of the working
checkout's first pass (sha256 `d1637149a13d20e5...`). All figures below are run
21's. `make signoff` on a clean checkout of commit 3c657c0 then rebuilt all three
routed DEFs byte for byte (release 1.1's, release 1.2's and run 21's) and passed
all three whole runs with the record judged (`windermere` 30 passed,
`windermere-eco` 31, `windermere_one_lane` 30) in 124 minutes. The release run of release 1.3 (commit d28f13f)
rebuilt the same DEF and gave the same figures, with the die area judged.

| target | limit | run 21 | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +18.5 ps (func); +449.5 ps in shift | sign-off |
| hold at SS and FF | slack >= 0 | +26.6 ps at SS, +10.0 ps at FF | sign-off |
| SLVT share of cells | at most 28% | 5.2% (`make one-lane-vt-share`) | own check |
| standard-cell idle power over full load | at most 15% | 12.92% (5.504 of 42.611 mW at TT, `make one-lane-idle-ratio`) | own check |
| static IR drop per rail | at most 3% | 1.44% on the worse rail (estimate, SRAM power from the specification) | sign-off |
| spectral latency | at most 8 cycles | 7 | sign-off bench `workload` |
| keystone latency | at most 12 cycles | 9 | sign-off bench `workload` |
| cycles per 512-sample chirp, each pass | at most 512 | 512 and 512 | sign-off bench `workload` |
| slice registers within one site, one column per slice | all | 2,218 registers in 55 columns, none moved (`make one-lane-checks`) | own check |
| scan shift through all 8 chains | pass | pass (7 clk chains of 1,440 to 1,441 flops, hclk 696) | own check |
| no unknown control output after reset | pass | pass (`make one-lane-four-state`) | own check |
| cells | about 50,000, ceiling 100,000 | 50,006 synthesized with the macros (49,886 as sign-off counts), 59,220 placed | synthesis, sign-off |
| die area | at most 34,043 um2 (fixed outline, locked limits) | 34,042.8 um2 (151.362 x 224.910 um) | sign-off goal |
| utilization | 62% at the floorplan | 64.8% routed | sign-off |
| port skew at port registers | at most 35.5 ps | 27.4 ps | sign-off |
| DRC, LVS, router violations | clean | clean, clean, 0 | sign-off |
| coverage (lines, branches) | at least 90% | 100%, 99.7% | sign-off |
| mutants (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (29 and 19 by the main bench alone) | sign-off |

What is closed: the derivative's plan and review, its source, bench, coverage
and mutants in sign-off, synthesis and the outline, the layout and the first
whole sign-off with its own checks, its hand-off views (`make
one-lane-views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/one_lane/views`), read back by `make one-lane-views-check`, and its
release: release 1.3 (commit d28f13f), with the die area judged as a goal of
the locked limits (34,042.8 of at most 34,043 um2). The integrator's notes
for the derivative (outline and pins beside the two-lane block's, macros,
power, latency, clock arrival and views) are in
[doc/integration.rst](doc/integration.rst), section One-lane derivative.

What is open at one lane:

- The idle ratio of 12.92% has 2.1 points to the limit, against 6 at two lanes:
  the free clock tree and its 1,684 registers do not shrink with the lanes,
  while full load does (42.6 mW against 65.3 mW).
- As at two lanes, the window banks' gate-enable mutants are caught only by
  the second bench, which does not count at a release; the IR drop is static
  on the SRAMs' typical views; the views' hold figures are read against
  sign-off's mean arrival.

## Status at each size

- Two lanes (`windermere`): release 1.2 (commit 8ea4391, run 20) is the
  signed-off layout. The figures of its tables are run 20's, from the record
  run on commit 90ff6ec; the release runs of 8ea4391 and of release 1.3
  (d28f13f) rebuilt its routed DEF byte for byte and gave the same figures.
  Open: the items below.
- One lane (`windermere_one_lane`): release 1.3 (commit d28f13f, run 21) is
  the signed-off layout. The figures of its table are run 21's, from the
  clean checkout of commit ec954ce; the record run on 73b7157 and the release
  run of d28f13f rebuilt its routed DEF byte for byte and gave the same
  figures. Open: the list under One-lane derivative, and the items below that
  name both sizes.

## Open items

Nothing fails sign-off, but two targets of release 1.1 are missed and these
weaknesses are known. Release 1.2 keeps release 1.1's figures for the first
two items (run 20: 12,253.9 um2 and 8.86%).

- Release 1.2's worst hold end at FF is +9.0 ps (run 19: +9.7 ps), on a scan
  link in the hclk domain whose clock leaf took a new register. The ECO's
  repair buffers only new cells and the links that new flops drive, so this
  released end was left as it is, above release 1.0's +7.9 ps.
- The longest case of the saturation crossing (a flagged last beat waiting
  behind an earlier flip of its own toggle) is driven by the bench but cannot
  be timed at the ports, because the earlier beat has already set the bit.
- `ahb_hrdata[8:7]` now pass an OR gate after their registers (28.6 and 33.7 ps
  more clock to output at SS), and the Liberty models of release 1.2 say so.

- Cell area is 12,208.5 um2 (-1.43%), short of the 3% cut that release 1.1 aimed at.
  The layouts tried came to 12,236 (run 15), 12,211 (run 17), 12,192 (run 18)
  and 12,209 um2 (run 19; run 16, with hold repaired to 12 ps everywhere, to
  12,484). What holds it: repair sizes up a third of the
  synthesis cells, about 1,000 um2 over their synthesized size, and keeps
  about 290 um2 of hold buffers, mostly on scan inputs; the drive recovery
  takes back about 110 um2 on global routes and 27 um2 after routing, and the
  repairs in between size cells up again ([runs/recovery.rst](runs/recovery.rst)).
- The idle ratio is 8.83%, above release 1.0's 8.27% (the requirement's limit
  is 15%). The recovery cut full-load power by 1.4 mW, but the idle window is
  mostly the free clock tree and its 1,674 registers, which it does not touch,
  and the free tree came out larger than run 14's in every run since (2.07 to
  2.14 mW against 1.71). The runs gave 8.78% (run 15), 8.70% (run 17, leaves
  aimed at 45 ps), 8.82% (run 18, leaf clusters up to 120 um) and 8.83% (run 19):
  fewer leaves, but larger ones on longer wires, and no less power.
- Port skew is 29.6 ps at SS against sign-off's limit of 35.5 ps (5% of the
  period) for registers on port paths (run 14: 9.6 ps). The latest is
  `u_keystone.g_bank[7].u_window.enable_q`, one of the bank gate enable
  registers that are clocked about 20 ps late on purpose.
- Setup has +17.8 ps in hand at SS and hold +9.7 ps at FF. The recovery spends
  slack down to 20 ps in the flow's timing, so 3,207 setup endpoints now lie
  within 50 ps of zero at SS (577 in run 14).
- The global router's congestion report of run 19 lists 59 gcell edges over
  the capacity that the 10% reserve leaves (48 in run 14's); none is over the
  real track count, or the routing stage would have stopped.
- The idle gate check runs in a second bench, since sign-off rejects a main
  bench that reaches inside the design. It catches the two window bank
  gate-enable mutants, but a second bench does not count at a release, and on
  the flat netlists only the 20 macro clock pins are left to watch.
- The IR drop is static and fed over the rails' M9 pin shapes; power and IR rest
  on the SRAMs' typical-only views.
- The views' port hold figures are read against sign-off's mean register
  arrival, which the Liberty models do not hold (see doc/integration.rst).

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for the pictures and the GDS merge, Verilator, Python 3 and
GNU make, all as installed on the team's machines. `signoff` is the project's
sign-off; only SIGNOFF PASS signs the block off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs two lists of steps side by side, one for each block, each in order at
pinned thread counts (6 layout threads and 6 sign-off jobs a list). The
two-lane list runs the model's self-check, the sign-off groups `lock`, `design`, `bench`,
`mutants` and `coverage`, the four-state run, synthesis, the layout through
placement, the floorplan, scan and slice checks, the early sign-off run on the
placed block, the routing with its slack, router-violation and SLVT checks, the
scan shift through every chain and the idle ratio on the routed netlist, the
hand-off views, the one-lane bench runs, and the equivalence check of the routed
netlist. For release 1.2 it then makes the patched copy and runs sign-off's
`lock`, `design` and `bench` on `windermere-eco`, with its mutants and coverage,
the 34 mutants of the new logic, the patched bench at one lane, the ECO stage on
the routed database that it built, and the equivalence check of the ECO's
netlist against the patched RTL. The one-lane list runs sign-off's `lock`,
`design` and `bench` on `windermere_one_lane` with its mutants and coverage,
the derivative's synthesis and layout through placement, its floorplan and
scan checks on the stitched block, the early sign-off run on its placed block,
its routing and post-route repair with the same failure rules as the two-lane
flow, and the equivalence check of its routed netlist against its RTL. Each of
the project's own checks also runs on a failing case (for the ECO: the patched
bench on a mutant, the ECO stage on a cone that names a missing register, and
the ECO's netlist with one gate changed; for the derivative: its workload with
the crossbar's sample halves swapped, a stream pin moved south, an outline one
row taller, two flops that trade chains, its routed log with a setup miss, and
its netlist with one gate changed). Sign-off's own checks get no failing case
from the project, at either size. The summary line names any step that
failed. `.ci/run` first
installs the Debian packages it calls when they are missing, and stops with a
message when the sign-off command or one of the tools in tools/README.rst is
absent. A fresh clone of commit d28f13f (release 1.3) with an empty HOME
passed it in 27.8 minutes (54 steps, 0 failed), while the release run of the
same commit shared the machine; on an otherwise idle machine a fresh clone of
commit 5bc55bc had passed the same 54 steps in 23.9 minutes (38 of the
two-lane list, which finished last, and 16 of the one-lane list, about 19
minutes beside it).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's
own checks and writes the hand-off views (`make views`: GDS, LEF, Liberty at SS
and FF, post-route netlist, SPEF and SDC in `build/views`), runs the whole
sign-off and reads every view back (`make views-check`). It then applies the
patches of [eco/saturation](eco/saturation) to a copy, synthesizes it, runs the
ECO stage on release 1.1's routed database, runs the project's own checks on
the ECO's database (`make saturation-own-checks`), writes its views into
`build/saturation/views`, runs the whole sign-off of `windermere-eco` and
reads those views back. Last it builds the one-lane derivative, runs its own
checks (`make one-lane-own-checks`) and views, its whole sign-off run and the
views' read-back (`make one-lane-signoff`). `SIGNOFF_FLAGS` passes `--record`
or `--release` to all three whole runs. Build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): what the chip integrator provides, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [runs/saturation_eco.rst](runs/saturation_eco.rst): the record of release 1.2's ECO
- [runs/one_lane.rst](runs/one_lane.rst): the record of the one-lane derivative's first layout
- [runs/release.rst](runs/release.rst): the record and release runs of every release, with the routed DEFs' sha256
- [doc/verification.rst](doc/verification.rst): the test plan
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
