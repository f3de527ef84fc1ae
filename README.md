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

The picture is the routed block of run 4 (`make -f tools/tools.mk image`, scaled
down): the four bank columns with the spine between the inner two, the coefficient
macros above the inner columns, and the spectral pass over the west columns.

**The block is not signed off.** The last whole `signoff` run (on run 6) passed 25
checks and failed three (crossings, electrical, sdc). A partial run on run 7 passes
crossings, sdc, slack, clocks and routing, but electrical still finds two scan-enable
nets over the slew limit, and no whole run has passed yet. The open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +20.4 ps (sign-off) on run 6; -32.0 ps (flow) on run 8, the first with the tap band placed | whole run on run 6; run 8 |
| hold at SS and FF | slack >= 0 | +9.5 ps (sign-off, worst of all) | whole run on run 6 |
| SLVT share of cells | at most 28% | 11.3% (own script `tests/vt_share.py`) | run 7 |
| standard-cell idle power over full load | at most 15% | not measured | |
| static IR drop per rail | at most 3% | 1.92% VDD, 1.85% VSS (sign-off) | whole run on run 6 |
| spectral latency | at most 8 cycles | 6 | bench `workload` |
| keystone latency | at most 12 cycles | 8 | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers in 94 columns pass after placement (commit of this README); the routed runs 2 to 7 placed only the bank and adder-tree columns (2,902 registers), because the tap registers' names had changed | placement check |
| cells | about 85,000 | 70,347 synthesized, 82,340 after layout | run 7 |
| utilization | 62% at the floorplan | 62.0% at the floorplan, 65.5% routed | run 7 |

Other sign-off figures of the whole run on run 6: 148.99 mW on the workload's
full-load window at TT, DRC clean against the kit's deck beyond a stock block's
markers, LVS clean, coverage 100% of lines and 99.7% of branches, mutants 29 of 30
and 19 of 20 caught. Runs are listed in [runs/runs.rst](runs/runs.rst). The RTL
of all of them is commit 9bc7bb3 or its functional equal e78e2d0. Die 164.65 x
244.89 um, core 160.33 x 240.57 um.

## What is closed and what is open

Closed: the specification and interface, the reference model, the whole RTL at full
size, the testbench (eleven runs, all passing), the constraints for both modes,
synthesis, and the layout from floorplan through scan stitching, clock trees and
routing to GDS with zero router violations. Equivalence, the RTL comparison,
gate-level simulation, LVS, DRC, IR drop, slack, clocks and coverage pass in sign-off.

Open: setup at SS once the tap band is placed (-32.0 ps on run 8, the first routed
run with every slice column), a whole sign-off run that passes every check (three
failed on run 6, one of them still fails on run 7), the idle-power ratio, the scan shift simulation through every
chain, and the gcell overflow of one track over the 10% reserve on seven edges. The
RTL is not yet declared frozen.

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for the pictures and the GDS merge, Verilator, Python 3 and
GNU make, all as installed on the team's machines. `signoff` is the project's
sign-off; only SIGNOFF PASS signs the block off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, the sign-off groups `lock`, `design`, `bench` and
`mutants`, the four-state run, synthesis, the layout through placement, the
floorplan, scan and slice checks, the early sign-off run on the placed block, and
the routing with its slack, router-violation and SLVT checks, and the equivalence
check, with the failing cases of the project's own checks. `make signoff` rebuilds
the block to GDS and runs the whole sign-off. Build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
