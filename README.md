# Windermere-RVP

Windermere-RVP is the residual-video-phase and keystone correction engine of an automotive
imaging-radar processor. The FFT engine on its west side sends every dechirped chirp through it
twice. The spectral pass rotates each range-frequency sample by a phasor whose phase is quadratic
in bin, and the keystone pass resamples every bin along slow time with an 8-tap, 128-phase
interpolator over a 16-chirp window. It is a flat ASAP7 block at 1.41 GHz with 16 window banks
(256x64), configured over AHB-Lite at 400 MHz. The repository builds three configurations from one
RTL:

- `windermere`, the two-lane block (`LANES` = 2, two samples a cycle in each pass, 4 coefficient
  macros, about 83,000 cells). Release 1.2 (run 20) is its signed-off layout.
- `windermere_one_lane`, the one-lane derivative for the SoC's lower-cost variant (`LANES` = 1,
  one sample a cycle, 512 cycles a chirp, 2 coefficient macros, about 59,000 cells), with release
  1.2's function on an outline of its own. Release 1.3 (run 21) is its signed-off layout, under
  locked limits that hold its outline.
- `windermere_1600`, the two-lane block at a 1.6 GHz speed grade (clk at 625 ps) with release
  1.2's function and the two-lane outline, pins and macros. Release 1.4 (run 31) is its
  signed-off layout by the record run; its release run is still to be made.

<img src="doc/layout.png" alt="Routed layout" width="240">

Run 20's routed block, release 1.2's signed-off layout (`make saturation-image`, 0.1 um a pixel,
scaled to 800 pixels high by `flow/image_scale.py`), with the keystone lanes in the spine between
the inner two of the four bank columns, the coefficient macros above them and the spectral pass
over the west columns.

## Targets and results

| target | limit | release 1.2, two lanes | release 1.3, one lane | 1.6 GHz grade |
|---|---|---|---|---|
| clk period | 709 ps (625 ps for the grade) | 709 ps | 709 ps | 625 ps |
| setup slack at SS, 5% OCV | >= 0 | +16.4 ps func, +458.0 ps shift | +18.5 ps func, +449.5 ps shift | +12.1 ps func, +351.1 ps shift |
| hold slack at FF and SS | >= 0 | +9.0 ps at FF, +30.1 ps at SS | +10.0 ps at FF, +26.6 ps at SS | +8.0 ps at FF, +22.2 ps at SS |
| SLVT share of cells (own check) | at most 28% | 7.5% (`tests/vt_share.py`) | 5.2% (`make one-lane-vt-share`) | 12.6% (`make grade-vt-share`); leakage 0.162 mW at TT, 1.177 mW at SS against 0.091 and 0.746 (`make grade-leakage`) |
| idle ratio, standard-cell idle over full-load power at TT (own check) | at most 15% | 8.86% (5.786 of 65.292 mW, `make saturation-idle-ratio`) | 12.92% (5.504 of 42.611 mW, `make one-lane-idle-ratio`) | 8.99% (7.040 of 78.319 mW, `make grade-idle-ratio`) |
| static IR drop, worse rail (estimate) | at most 3% | 1.67% | 1.44% | 2.18% |
| power on the full-load window at TT (estimate) | | 148.5 mW (83.9 mW in the SRAMs) | 116.0 mW (73.7 mW in the SRAMs) | 167.4 mW (89.9 mW in the SRAMs) |
| port skew at port registers (clk, SS) | at most 35.5 ps (31.25 ps for the grade) | 29.5 ps | 27.4 ps | 15.2 ps |
| clock latency at SS, clock slew at TT | | 337 ps, 37.1 ps | 306 ps, 31.0 ps | 335 ps, 32.6 ps |
| die area (fixed outline, sign-off goal) | at most 40,321 um2 at two lanes, 34,043 um2 at one | 40,320 um2 (164.646 x 244.89 um) | 34,042.8 um2 (151.362 x 224.910 um) | 40,320 um2, outline, pins and pin order as release 1.2's (`frozen`) |
| utilization | 62% at the floorplan | 65.2% routed | 64.8% routed | 66% routed |
| cells (synthesis, sign-off) | about 85,000 at two lanes, about 50,000 (ceiling 100,000) at one | 70,040 synthesized (70,020 as sign-off counts them), 83,294 placed after routing | 50,006 synthesized with the macros (49,886 as sign-off counts them), 59,220 placed | 69,701 synthesized, 84,124 placed after routing |
| latency, spectral and keystone (bench `workload`) | at most 8 and 12 cycles | 6 and 8 | 7 and 9 | 6 and 9 |
| cycles per 512-sample chirp, each pass (bench `workload`) | at most 256 at two lanes, 512 at one | 256 and 256 | 512 and 512 | 256 and 256 |
| slice registers within one site, one column per slice (own check) | all | 3,412 in 94 columns, none moved (`flow/slices_check.tcl` on the routed database) | 2,218 in 55 columns, none moved (`make one-lane-checks`) | 3,412 in 94 columns, none moved (`make grade-checks`) |
| scan shift through all 8 chains (own check) | pass | pass | pass (7 clk chains of 1,440 to 1,441 flops, hclk 696) | pass (7 clk chains of 1,840 to 1,841 flops, hclk 696) |
| no unknown control output after reset (own check) | pass | pass | pass (`make one-lane-four-state`) | pass (`make grade-four-state`) |
| DRC, LVS, router violations | clean | clean, clean, 0 | clean, clean, 0 | clean, clean, 0 |
| coverage (lines, branches) | at least 90% | 100%, 99.7% of the patched RTL | 100%, 99.7% | 100%, 99.7% |
| mutants (all, control) | 26 of 30, 14 of 20 | 100% of both draws (96.7% and 95.0% by the main bench alone) | 30 of 30, 20 of 20 (29 and 19 by the main bench alone) | 100% of both draws (96.7% and 95.0% by the main bench alone) |
| planted fault | caught | caught | caught | caught (every bank gate held open) |

Release 1.2's column is run 20 and its whole sign-off run (`windermere-eco`), from the record run
on commit 90ff6ec, and release 1.3's is run 21, from a clean checkout of commit ec954ce. The
grade's is run 31, from the record run of release 1.4 on a clean checkout of commit aedb671
(SIGNOFF PASS, 30 passed). The later
record and release runs rebuilt both routed DEFs byte for byte and gave the same figures. Unmarked
figures are sign-off's, and the estimates take the SRAM power from the specification. The block is
flat, so sign-off's timing is its whole timing.

## Status

Nothing fails sign-off in any configuration. Releases 1.2 and 1.3 are closed through the whole
sign-off, the project's own checks and the hand-off views with their read-back, and release 1.3 also
through the review of its plan and its die area judged as a goal. Release 1.4, the grade, passed the
same in its record run, with outline, pins and pin order held to release 1.2's; its release run is
still to be made. Open at two lanes:

- Two targets of release 1.1 are missed: cell area is 12,208.5 um2 (run 20: 12,253.9), 1.43% below
  release 1.0 against the 3% aimed at, and the idle ratio is 8.83% (run 20: 8.86%) against release
  1.0's 8.27%. Repair sizes up a third of the synthesis cells and keeps about 290 um2 of hold
  buffers, and the free clock tree and its 1,674 registers grew (2.07 to 2.14 mW against 1.71).
- Worst hold at FF is +9.0 ps (run 19: +9.7 ps, release 1.0: +7.9 ps), on an hclk scan link whose
  clock leaf took a new register. The ECO left this released end as it was.
- Port skew is 29.6 ps at SS in run 19 against 35.5 ps (run 14: 9.6 ps), worst at
  `u_keystone.g_bank[7].u_window.enable_q`, a bank gate enable register clocked about 20 ps late
  on purpose.
- Run 19 has +17.8 ps of setup at SS, but the recovery spends slack down to 20 ps, so 3,207
  endpoints lie within 50 ps of zero (577 in run 14).
- Run 19's global router lists 59 gcell edges over the capacity that the 10% reserve leaves (48 in
  run 14), none over the real track count.
- The longest case of the saturation crossing (a flagged last beat behind an earlier flip of its
  own toggle) is driven by the bench but cannot be timed at the ports, because the earlier beat
  has already set the bit.
- `ahb_hrdata[8:7]` pass an OR gate after their registers (28.6 and 33.7 ps more clock to output
  at SS), as release 1.2's Liberty models state.

Open at one lane, and at both sizes:

- The one-lane idle ratio of 12.92% has 2.1 points to the limit (6 at two lanes), because the free
  clock tree and its 1,684 registers do not shrink with the lanes while full load does (42.6 mW
  against 65.3 mW).
- The idle gate check runs in a second bench, because sign-off rejects a main bench that reaches
  inside the design. It catches the two window bank gate-enable mutants, but a second bench does
  not count at a release, and on the flat netlists only the 20 macro clock pins are left to watch.
- The IR drop is static and fed over the rails' M9 pin shapes, and power and IR rest on the SRAMs'
  typical-only views. The views' port hold figures are read against sign-off's mean register
  arrival, which the Liberty models do not hold (see [doc/integration.rst](doc/integration.rst)).

Open at the 1.6 GHz grade:

- Release 1.4 is recorded (SIGNOFF PASS for all four configurations on a clean checkout), but its
  release run with the release bars has not been made yet.
- Sign-off reads +12.1 ps of setup at SS where the flow's own timer reads +2.9 ps on the same
  tap-to-keystone-tree paths; where the two part was not traced.
- Hold at FF is +8.0 ps, and standard-cell leakage is 77% (TT) and 58% (SS) above release 1.2's,
  mostly from the 1,349 registers that take their SLVT twin at the ends of the tap-to-tree paths.
- The reserve re-cuts of the plan (CORDIC, frame queue, keystone tree) are not built, so no test
  covers them.

## Releases

Release 1.4 is commit e16af7c (`windermere_1600`, run 31; recorded, release run still to be made),
release 1.3 is commit d28f13f (`windermere_one_lane`, run 21), release 1.2 is commit 8ea4391
(`windermere-eco`, run 20, the saturation ECO on run 19), release 1.1 is e5277d8 (run 19, which
`make` still builds) and release 1.0 is 77b219c (run 14). The history of each release, its record
and release runs and the sha256 of every routed DEF are in [runs/release.rst](runs/release.rst).

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS merge, Verilator, Python 3 and GNU make, all as installed on the team's
machines. `signoff` is the project's sign-off, and only SIGNOFF PASS signs a block off. CI runs
the test command through `.ci/run`:

    make ci

It runs three lists of steps side by side, each in order at 6 layout threads and 4 sign-off jobs a
list. A failed synthesis, placement or routing stops its list.

- Two lanes: the model's self-check, sign-off's `lock`, `design`, `bench`, `mutants` and
  `coverage`, the four-state run, synthesis, layout through placement, floorplan, scan and slice
  checks, the early sign-off run, routing with its slack, router-violation and SLVT checks, scan
  shift, idle ratio, views, the one-lane bench runs and equivalence. Then, for release 1.2, the
  same sign-off groups on the patched copy (`windermere-eco`), the 34 mutants of the new logic,
  the patched bench at one lane, the ECO stage and the ECO netlist's equivalence with the patched
  RTL.
- One lane: sign-off's `lock`, `design` and `bench` on `windermere_one_lane` with mutants and
  coverage, synthesis, layout through placement, floorplan and scan checks on the stitched block,
  the early sign-off run, routing and post-route repair with the two-lane failure rules and the
  flow-results check, and equivalence with its RTL.
- 1.6 GHz grade: the one-lane list on `windermere_1600`, without the swapped-halves workload, with
  the pin stage on a table that lacks a port.

Each of the project's own checks also runs on a failing case: for the ECO a mutant under the
patched bench, a cone naming a missing register and a changed gate, for the derivative its
workload with the crossbar's sample halves swapped, and for the derivative and the grade a stream
pin moved south, an outline one row taller, two flops that trade chains, a routed log with a setup
miss and a changed gate, and for the grade a pin table without `ks_in_tdata[5]`. Sign-off's own
checks get none. The summary line names any failed step.
`.ci/run` installs the Debian packages it calls when they are missing, and stops with a message
when the sign-off command or a tool of tools/README.rst is absent. With the grade's list, a fresh clone of
commit dd2f44d with an empty HOME passed it in 32.5 minutes (70 steps, 0 failed: 38 two-lane, 16
one-lane and 16 grade), while the first record run of release 1.4 ran beside it on the machine. Without
the grade's list, commit 5bc55bc had passed 54 steps in 23.9 minutes on an otherwise idle machine.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the own checks, writes the
hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, post-route netlist, SPEF and SDC in
`build/views`), runs the whole sign-off and reads every view back (`make views-check`). It then
applies [eco/saturation](eco/saturation) to a copy, synthesizes it and does the same for
`windermere-eco`, with the ECO stage on release 1.1's routed database, its own checks (`make
saturation-own-checks`) and its views in `build/saturation/views`. After that it builds and judges
the one-lane derivative (`make one-lane-signoff`, with `make one-lane-own-checks`) and last the
grade (`make grade-signoff`). `SIGNOFF_FLAGS` passes `--record` or `--release` to every whole run,
and build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/specification.rst](doc/specification.rst), section Speed grade at 1.6 GHz: the grade's stage budget, trial and figures at 625 ps
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): what the chip integrator provides, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [runs/release.rst](runs/release.rst): each release's history, record and release runs, and the routed DEFs' sha256
- [runs/runs.rst](runs/runs.rst): every layout run that decided something
- [runs/saturation_eco.rst](runs/saturation_eco.rst), [runs/one_lane.rst](runs/one_lane.rst) and [runs/recovery.rst](runs/recovery.rst): the records of release 1.2's ECO, of the one-lane derivative's first layout (with its picture) and of release 1.1's recovery
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
