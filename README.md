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

The picture is the routed block of run 14 (`make image`, scaled to 580 pixels by
`flow/image_scale.py`): the four bank columns with the spine between the inner two,
the keystone lanes in the spine, the coefficient macros above the inner columns, and
the spectral pass over the west columns.

**Release 1.0 is signed off.** Release 1.0 is the commit tagged `v1.0`. Its
layout is run 14, which `make signoff` built from a clean checkout of commit
5df05f6 and signed off in one whole run (SIGNOFF PASS, 28 checks passed, the
rest not applicable), with the project's own checks and the read-back of every
hand-off view passing on the same routed database. Later commits up to the tag
change only documents and the sign-off record, so `make` builds the same
layout from the tag. The release run, `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of the tag, ended in SIGNOFF PASS (30 passed, lock and record
judged, every figure within 2% of run 14's record) and is recorded in
[runs/release.rst](runs/release.rst). Nothing stands in the pending list.

## Targets and results

All figures come from run 14 and its whole sign-off run
([runs/signoff_sixth.rst](runs/signoff_sixth.rst)) unless the row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +9.5 ps (func); +448.1 ps in shift | sign-off |
| hold at SS and FF | slack >= 0 | +24.6 ps at SS, +7.9 ps at FF | sign-off |
| SLVT share of cells | at most 28% | 19.0% (`tests/vt_share.py`) | own check |
| standard-cell idle power over full load | at most 15% | 8.27% (5.505 of 66.535 mW at TT, `make idle-ratio`) | own check |
| static IR drop per rail | at most 3% | 2.15% VDD, 2.32% VSS (estimate, SRAM power from the specification) | sign-off |
| spectral latency | at most 8 cycles | 6 (7 at one lane) | bench `workload` |
| keystone latency | at most 12 cycles | 8 (9 at one lane) | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 (512 at one lane, its own limit) | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers in 94 columns, none moved (`flow/slices_check.tcl` on the routed database) | own check |
| die area | at most 40,321 um2 (frozen outline) | 40,320 um2 (164.646 x 244.89 um) | sign-off goal |
| cells | about 85,000 | 69,460 synthesized (69,440 as sign-off counts them), 81,683 placed after routing | synthesis, sign-off |
| utilization | 62% at the floorplan | 65.6% routed | sign-off |

Other sign-off figures of run 14: 149.7 mW on the workload's full-load window at
TT (83.9 mW of it in the SRAMs, an estimate), DRC and LVS clean, no router
violation, coverage 100% of lines and 99.7% of branches, mutants 30 of 30 and
20 of 20 in control logic (29 and 19 by the main bench alone, which is what
counts at a release), port skew 9.6 ps, clock latency 323 ps at SS, and the
project's planted fault caught. The scan shift passes through all eight chains
of the post-route netlist. The block is flat, so there is no hierarchy to time
flat: sign-off's timing is the block's whole timing. Runs are listed in
[runs/runs.rst](runs/runs.rst).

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

Nothing fails, but these weaknesses are known:

- Setup has 9.5 ps in hand at SS and hold 7.9 ps at FF. The worst setup paths
  run from `ks_in_tvalid` into the banks' gate enable registers; the
  specification (section Clocking) says why that port term stays. A small change
  of the netlist moved it by about 17 ps between trial layouts (flow figures,
  runs/coefficient_fix.rst).
- Global routing leaves 64 gcell edges one track over the 10% reserve (none
  over the real track count).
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
HOME passed it in 24.5 minutes (28 steps, commit acf14bb).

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
