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

**The block is not signed off.** No whole `signoff` run has been made yet. The
figures below come from the project's own runs named in the last column.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV | slack >= 0 | +12.2 ps, TNS 0 (flow, extracted wires) | run 4 |
| hold at SS and FF | slack >= 0 | +30.2 ps and +7.8 ps (flow) | run 4 |
| SLVT share of cells | at most 28% | 10.5% (flow count) | run 4 |
| standard-cell idle power over full load | at most 15% | not measured | |
| static IR drop per rail | at most 3% | not measured | |
| spectral latency | at most 8 cycles | 6 | bench `workload` |
| keystone latency | at most 12 cycles | 8 | bench `workload` |
| cycles per 512-sample chirp, each pass | at most 256 | 256 and 256 | bench `workload` |
| slice registers within one site, one column per slice | all | 3,412 registers pass after placement and on the routed block | run 4 |
| cells | about 85,000 | 70,347 synthesized, 83,229 after layout | run 2, run 4 |
| utilization | 62% at the floorplan | 62.0% at the floorplan, 64.8% routed | run 4 |

Runs are listed in [runs/runs.rst](runs/runs.rst). The figures come from commit
e78e2d0 for the RTL and 6e61ffb for the flow. Die 164.65 x 244.89 um, core
160.33 x 240.57 um.

## What is closed and what is open

Closed: the specification and interface, the reference model, the whole RTL at full
size, the testbench (eleven runs, all passing), the constraints for both modes,
synthesis, and the layout from floorplan through routing to GDS with zero router
violations. The equivalence check proves the synthesized netlist equal to the RTL.

Open: a whole sign-off run, coverage, the idle-power and IR-drop measurements, the
scan shift simulation, equivalence of the routed netlist, and the gcell overflow of
run 3 (one track over the 10% reserve on about ten edges). Open items stand in
`tb/pending` and `signoff/pending`.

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
the equivalence check, with the failing cases of the project's own checks. The
layout to GDS is `make -f tools/tools.mk route gds`. Build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
