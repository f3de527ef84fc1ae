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

The picture is the routed block of run 13 (`make image`, scaled to 580 pixels by
`flow/image_scale.py`): the four bank columns with the spine between the inner two,
the keystone lanes in the spine, the coefficient macros above the inner columns, and
the spectral pass over the west columns.

**The block is signed off.** The whole `signoff` run on run 13, the layout that
`make` builds from this commit, ended in SIGNOFF PASS (28 checks passed, the rest
not applicable), and the project's own checks pass on the same routed database.
Nothing stands in the pending list.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +9.5 ps (func, SS); +449.4 ps in shift | sign-off on run 13 |
| hold at SS and FF | slack >= 0 | +25.5 ps at SS, +7.3 ps at FF | sign-off on run 13 |
| SLVT share of cells | at most 28% | 11.4% (`tests/vt_share.py`) | run 13 |
| standard-cell idle power over full load | at most 15% | 8.72% (5.708 of 65.476 mW at TT, `make idle-ratio`) | run 13 |
| static IR drop per rail | at most 3% | 1.93% VDD, 1.77% VSS (estimate, SRAM power from the specification) | sign-off on run 13 |
| spectral latency | at most 8 cycles | 6 | bench `workload` |
| keystone latency | at most 12 cycles | 8 | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers in 94 columns, none moved (`flow/slices_check.tcl` on the routed database) | run 13 |
| cells | about 85,000 | 70,347 synthesized (70,327 as sign-off counts them), 82,339 placed after routing | run 13 |
| utilization | 62% at the floorplan | 62.0% at the floorplan, 65.3% routed (sign-off) | run 13 |

Other sign-off figures of run 13: 148.7 mW on the workload's full-load window at
TT (83.9 mW of it in the SRAMs, an estimate), DRC and LVS clean, no router
violation, coverage 100% of lines and 99.7% of branches, mutants 29 of 30 and 19
of 20 in control logic, port skew 12.6 ps, clock latency 322 ps at SS. The scan
shift passes through all eight chains of the post-route netlist.
Runs are listed in [runs/runs.rst](runs/runs.rst), and the sign-off record of
run 13 is [runs/signoff_fourth.rst](runs/signoff_fourth.rst). The block is flat, so there is no
hierarchy to time flat: sign-off's timing is the block's whole timing.

## RTL freeze

The RTL is frozen at commit 9bc7bb3. It synthesizes to 70,347 cells (13,463
registers) and 22,628 um2, of which 12,680 um2 are SRAM. At 62% utilization and
1.5:1 this gives a die of 164.65 x 244.89 um and a core of 160.33 x 240.57 um.
Later RTL changes need a reason from a report, a review or a failing test.

## Open items

Nothing fails, but these weaknesses are known:

- Setup has 9.5 ps in hand at SS and hold 7.3 ps at FF. The worst setup path
  runs from `ks_in_tvalid` into a bank's gate enable register.
- Global routing leaves 69 gcell edges one track over the 10% reserve (none over
  the real track count), beside the tap band.
- The branch clock gates end beside their banks rather than near the root; the
  idle ratio meets its limit anyway (8.72%), since the ungated root branch and
  hclk make up most of the idle power.
- Two mutants (a bank's gate enable stuck at 1) survive, because the ports
  cannot show clock gating and the idle ratio would still pass with one bank
  gate open.
- The IR drop is static and fed over the rails' M9 pin shapes; power and IR rest
  on the SRAMs' typical-only views.
- LANES = 1 is not implemented.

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
scan shift through every chain and the idle ratio on the routed netlist, and the
equivalence check, each of the project's own checks with a failing case. The
summary line names any step that failed.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's
own checks and writes the hand-off views (`make views`: GDS, LEF, Liberty at SS
and FF, post-route netlist, SPEF and SDC in `build/views`), then runs the whole
sign-off. Build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): what the chip integrator provides, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
