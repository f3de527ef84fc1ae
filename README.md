# Windermere-RVP

Windermere-RVP is the residual-video-phase and keystone correction engine of an
automotive imaging-radar processor. The FFT engine on its west side sends every
dechirped chirp through it twice. The spectral pass rotates each range-frequency
sample by a phasor whose phase is quadratic in bin, and the keystone pass resamples
every bin along slow time with an 8-tap, 128-phase interpolator over a 16-chirp
window. It is a flat ASAP7 block at 1.41 GHz with 16 window banks (256x64) and 4
coefficient macros (128x64), configured over AHB-Lite at 400 MHz. `LANES` is 2, so
both passes take two samples a cycle.

<img src="doc/layout.png" alt="Routed layout" width="240">

The picture is the routed block of run 19, release 1.1's layout (`make image`,
scaled to 580 pixels by `flow/image_scale.py`): the four bank columns with the
spine between the inner two, the keystone lanes in the spine, the coefficient
macros above the inner columns, and the spectral pass over the west columns.

**Release 1.1 is signed off.** Its layout is run 19, which `make signoff
SIGNOFF_FLAGS=--record` built from a clean checkout of commit 1ac9381 beside the
locked files and signed off in one whole run (SIGNOFF PASS, 29 passed, the rest
not applicable), with the project's own checks and the read-back of every
hand-off view passing on the same routed database. Later commits change only
documents and the sign-off record, so `make` builds the same layout from them.
Release 1.1 is commit e5277d8, which adds only that record and documents. The
release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
e5277d8 beside the locked files, rebuilt run 19's routed DEF byte for byte and
ended in SIGNOFF PASS (30 passed, lock, goals, faults and record judged), with
the project's own checks and `views-check` passing; it is recorded in
[runs/release.rst](runs/release.rst). Nothing stands in the pending list.

## Releases

Each release is named by its commit. Figures are sign-off's (setup at SS,
hold at FF, power on the full-load window at TT with the SRAMs) and the
project's own checks' (SLVT share, standard-cell area as sign-off counts it,
standard-cell power at TT, idle ratio) on the release's routed database.

| release | commit | layout | setup | hold | SLVT | cell area | std-cell power | idle ratio |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 77b219c | run 14 | +9.5 ps | +7.9 ps | 19.0% | 12,385 um2 | 66.535 mW | 8.27% |
| 1.1 | e5277d8 | run 19 | +17.8 ps | +9.7 ps | 7.5% | 12,209 um2 | 65.112 mW | 8.83% |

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

## Targets and results

All figures come from run 19 and its whole sign-off run unless the row says
otherwise.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +17.8 ps (func); +460.5 ps in shift | sign-off |
| hold at SS and FF | slack >= 0 | +30.1 ps at SS, +9.7 ps at FF | sign-off |
| SLVT share of cells | at most 28% | 7.5% (`tests/vt_share.py`) | own check |
| standard-cell idle power over full load | at most 15% | 8.83% (5.746 of 65.112 mW at TT, `make idle-ratio`) | own check |
| static IR drop per rail | at most 3% | 1.66% on the worse rail (estimate, SRAM power from the specification) | sign-off |
| spectral latency | at most 8 cycles | 6 (7 at one lane) | bench `workload` |
| keystone latency | at most 12 cycles | 8 (9 at one lane) | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 (512 at one lane, its own limit) | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers in 94 columns, none moved (`flow/slices_check.tcl` on the routed database) | own check |
| die area | at most 40,321 um2 (frozen outline) | 40,320 um2 (164.646 x 244.89 um) | sign-off goal |
| cells | about 85,000 | 69,460 synthesized (69,440 as sign-off counts them), 82,875 placed after routing | synthesis, sign-off |
| utilization | 62% at the floorplan | 65.1% routed | sign-off |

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

Other sign-off figures of run 19: 148.3 mW on the workload's full-load window at
TT (83.9 mW of it in the SRAMs, an estimate), DRC and LVS clean, no router
violation, coverage 100% of lines and 99.7% of branches, every mutant caught
(with the second bench; the main bench alone misses the two gate-enable mutants,
as in release 1.0), port skew 29.6 ps against the limit of 35.5 ps, clock latency
337 ps at SS, clock slew 37.1 ps at TT, and the project's planted fault caught.
The scan shift passes through all eight chains of the post-route netlist. The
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

## One lane

`LANES` = 1 builds a block with one lane in each pass and one coefficient pair
(18 macros). It synthesizes to 50,256 cells and passes all eleven bench runs
(`make bench-lanes1`). No layout has been built at one lane, and sign-off
judges the two-lane block only.

## Open items

Nothing fails sign-off, but two targets of release 1.1 are missed and these
weaknesses are known:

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
- The one-lane build has no layout, and its timing after placement is unknown.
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

It runs the model's self-check, the sign-off groups `lock`, `design`, `bench`,
`mutants` and `coverage`, the four-state run, synthesis, the layout through
placement, the floorplan, scan and slice checks, the early sign-off run on the
placed block, the routing with its slack, router-violation and SLVT checks, the
scan shift through every chain and the idle ratio on the routed netlist, the
hand-off views, the one-lane bench runs, and the equivalence check of the routed
netlist, each of the project's own checks with a failing case. The summary line
names any step that failed. `.ci/run` first installs the Debian packages it
calls when they are missing, and stops with a message when the sign-off command
or one of the tools in tools/README.rst is absent. A fresh clone with an empty
HOME passed it in 35.4 minutes (28 steps, commit 1ac9381, the code of release
1.1, while a sign-off run shared the machine).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's
own checks and writes the hand-off views (`make views`: GDS, LEF, Liberty at SS
and FF, post-route netlist, SPEF and SDC in `build/views`), runs the whole
sign-off and reads every view back (`make views-check`). `SIGNOFF_FLAGS` passes
`--record` or `--release` to the whole run. Build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): what the chip integrator provides, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
