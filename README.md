# Windermere-RVP

Windermere-RVP is the residual-video-phase and keystone correction engine of an automotive
imaging-radar processor. The FFT engine on its west side sends every dechirped chirp through it
twice. The spectral pass rotates each range-frequency sample by a phasor whose phase is quadratic
in bin, and the keystone pass resamples every bin along slow time with an 8-tap, 128-phase
interpolator over a 16-chirp window. It is a flat ASAP7 block at 1.41 GHz with 16 window banks
(256x64), configured over AHB-Lite at 400 MHz. The repository builds three delivered
configurations from one RTL, each laid out for release 1.5, which mends two faults at the stream
ports (a beat could move as the core reset asserted, and a frame start taken where a commit
lands could wait 18 cycles or be lost):

- `windermere-two-lane`, the two-lane block (level `windermere`, `LANES` = 2, two samples a
  cycle in each pass, 4 coefficient macros, about 83,000 cells), run 36, on release 1.2's
  outline, macros and pins.
- `windermere_one_lane`, the one-lane derivative for the SoC's lower-cost variant (`LANES` = 1,
  one sample a cycle, 512 cycles a chirp, 2 coefficient macros, about 58,000 cells), run 33, on
  release 1.3's outline, macros and pins.
- `windermere_1600`, the two-lane block at a 1.6 GHz speed grade (clk at 625 ps), run 35, on
  release 1.2's outline, macros and pins.

`make` still builds release 1.1's layout (run 19) and release 1.2's ECO on it (run 20), since
they are the reference whose outline, ports, pins and pin order the two-lane block and the grade
keep. Releases 1.1 to 1.4 are judged at their own commits (see Releases).

<img src="doc/layout.png" alt="Routed layout" width="240">

Run 36's routed block, the two-lane block of release 1.5 (`make two-lane-image`, 0.1 um a pixel,
scaled to 800 pixels high by `flow/image_scale.py`), with the keystone lanes in the spine between
the inner two of the four bank columns, the coefficient macros above them and the spectral pass
over the west columns.

## Targets and results

| target | limit | two lanes (run 36) | one lane (run 33) | 1.6 GHz grade (run 35) |
|---|---|---|---|---|
| clk period | 709 ps (625 ps for the grade) | 709 ps | 709 ps | 625 ps |
| setup slack at SS, 5% OCV | >= 0 | +14.6 ps func, +79.0 ps shift | +7.9 ps func, +78.7 ps shift | +12.6 ps func, +113.7 ps shift |
| hold slack at FF and SS | >= 0 | +10.1 ps at FF, +29.8 ps at SS | +7.3 ps at FF, +22.8 ps at SS | +7.3 ps at FF, +22.0 ps at SS |
| SLVT share of cells (own check) | at most 28% | 7.5% (`make two-lane-vt-share`) | 5.4% (`make one-lane-vt-share`) | 13.5% (`make grade-vt-share`) |
| idle ratio, standard-cell idle over full-load power at TT (own check) | at most 15% | 8.60% (5.635 of 65.553 mW, `make two-lane-idle-ratio`) | 12.85% (5.467 of 42.544 mW) | 8.98% (6.937 of 77.283 mW) |
| static IR drop, worse rail (estimate) | at most 3% | 2.13% | 1.43% | 2.36% |
| power on the full-load window at TT (estimate) | | 148.7 mW (83.9 mW in the SRAMs) | 116.0 mW (73.7 mW in the SRAMs) | 166.4 mW (89.9 mW in the SRAMs) |
| port skew at port registers (clk, SS) | at most 35.45 ps (31.25 ps for the grade) | 34.0 ps | 33.6 ps | 28.4 ps |
| clock latency at SS, clock slew at TT | | 332 ps, 30.1 ps | 317 ps, 32.3 ps | 324 ps, 34.8 ps |
| die area (fixed outline) | at most 40,321 um2 at two lanes, 34,043 um2 at one | 40,320 um2 (164.646 x 244.89 um), outline, pins and pin order as release 1.2's (`frozen`) | 34,042.8 um2 (151.362 x 224.910 um), pins as release 1.3's (`make one-lane-pins-table`) | 40,320 um2, outline, pins and pin order as release 1.2's (`frozen`) |
| utilization | 62% at the floorplan | 65.2% routed | 64.6% routed | 65.8% routed |
| cells (synthesis, sign-off) | about 85,000 at two lanes, about 50,000 (ceiling 100,000) at one | 70,381 synthesized, 82,979 placed after routing | 50,007 synthesized, 58,193 placed | 70,399 synthesized, 83,202 placed |
| latency, spectral and keystone (bench `workload`) | at most 8 and 12 cycles | 6 and 8 | 7 and 9 | 6 and 9 |
| cycles per 512-sample chirp, each pass (bench `workload`) | at most 256 at two lanes, 512 at one | 256 and 256 | 512 and 512 | 256 and 256 |
| slice registers within one site, one column per slice (own check) | all | 3,412 in 94 columns, none moved | 2,218 in 55 columns, none moved | 3,412 in 94 columns, none moved |
| scan shift through all 8 chains (own check) | pass | pass | pass | pass |
| no unknown control output after reset (own check) | pass | pass | pass | pass |
| DRC, LVS, router violations | clean | clean, clean, 0 | clean, clean, 0 | clean, clean, 0 |
| coverage (lines, branches) | at least 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| mutants (all, control) | 26 of 30, 14 of 20 | 100% of both draws (96.7% and 95.0% by the main bench alone) | 100% of both draws (96.7% and 95.0% by the main bench alone) | 100% of both draws (96.7% and 95.0% by the main bench alone) |
| planted fault | caught | caught | caught | caught |

The figures come from the record run of release 1.5 on a clean checkout of commit cc798c4
(SIGNOFF PASS for all three, see [runs/release.rst](runs/release.rst)), whose routed DEFs are
those built in the working checkout; its release run on a clean checkout of 82fc554 rebuilt the
same DEFs and gave the same figures. Unmarked figures are sign-off's, and the estimates take the
SRAM power from the specification. The blocks are flat, so sign-off's timing is their whole
timing.

## Status

Nothing fails sign-off in any delivered configuration. Release 1.5 passed the whole sign-off, the
project's own checks and the hand-off views with their read-back in its record run, and again in
its release run with the release bars on a clean checkout of commit 82fc554 (SIGNOFF PASS for all
three, the same routed DEFs and figures). Release 1.4's release run passed all four of its
configurations. Open:

- The stream-port checks do not start from a random state at power-up with traffic, and do not
  sweep the keystone side of a commit that lands on an input beat (see
  [doc/verification.rst](doc/verification.rst), Not covered).
- Between `rst_n` and the core's synchronous reset (four or five clk edges) the core's own view of
  the streams is not gated, so it may count a beat that did not move at the port. The reset then
  clears it, and nothing of it reaches a port or STATUS, but no test looks inside.
- The four stream handshake outputs now pass an AND gate after their registers and have an arc
  from `rst_n` in the timing models (see [doc/integration.rst](doc/integration.rst), Release 1.5).
- Port skew is close to its limit at two lanes and one lane (34.0 and 33.6 ps against 35.45),
  both on bank gate enable registers that take their clock through a delay buffer on purpose. The
  post-route stage mends only a register that its own timer puts within 1 ps of the limit, and
  its timer put these two lower, so they stand as built.
- Setup at SS is +7.9 ps at one lane, and hold at FF is +7.3 ps at one lane and at the grade,
  the lowest of the releases so far.
- The grade's standard-cell leakage stays well above the two-lane block's, from the registers that
  take their SLVT twin at the ends of the tap-to-tree paths (13.5% SLVT against 7.5%).
- The idle gate check runs in a second bench, because sign-off rejects a main bench that reaches
  inside the design. It catches the window bank gate-enable mutants, but a second bench does not
  count at a release, and on the flat netlists only the 20 macro clock pins are left to watch.
- The IR drop is static and fed over the rails' M9 pin shapes, and power and IR rest on the SRAMs'
  typical-only views.
- `ahb_hrdata[8:7]` pass an OR gate after their registers, as release 1.2's ECO left them, and
  the longest case of the saturation crossing cannot be timed at the ports.
- The grade's reserve re-cuts of the plan (CORDIC, frame queue, keystone tree) are not built, so
  no test covers them.

## Releases

Release 1.5 is commit 82fc554 (the three configurations with the stream-port fixes: runs 36, 33
and 35). Release 1.4 is commit e16af7c (`windermere_1600`, run 31), release 1.3 is commit d28f13f
(`windermere_one_lane`, run 21), release 1.2 is commit 8ea4391 (`windermere-eco`, run 20, the
saturation ECO on run 19), release 1.1 is e5277d8 (run 19) and release 1.0 is 77b219c (run 14).
Releases 1.1 to 1.4 are rebuilt and judged by `make signoff` at commit e16af7c, whose release run
passed all four configurations; at later commits the windermere and windermere-eco whole runs, the
ECO's own checks and its views are outside `make signoff`, and the ECO's stage runs only to build
the reference. The history of each release, its record and release runs and the sha256 of every
routed DEF are in [runs/release.rst](runs/release.rst).

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS merge, Verilator, Python 3 and GNU make, all as installed on the team's
machines. `signoff` is the project's sign-off, and only SIGNOFF PASS signs a block off. CI runs
the test command through `.ci/run`:

    make ci

It runs four lists of steps side by side, each in order at 6 layout threads and 4 sign-off jobs a
list. A failed synthesis, placement or routing stops its list.

- Release 1.1 and the ECO of release 1.2, the reference layouts: the model's self-check,
  sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` on `windermere`, the four-state
  run, synthesis, layout through placement, floorplan, scan and slice checks, the early sign-off
  run, routing with its slack, router-violation and SLVT checks, scan shift, idle ratio, views,
  the one-lane bench runs and equivalence. Then the same sign-off groups on `windermere-eco`, the
  34 mutants of the saturation logic, the patched bench at one lane, the ECO stage and the ECO
  netlist's equivalence with the patched RTL.
- Two lanes, release 1.5: the stream-port checks on each configuration's copy without the RTL
  fix (`make stream-bench-bad`), sign-off's `lock`, `design` and `bench` on `windermere-two-lane`
  with mutants and coverage, the four-state run, synthesis, layout through placement, floorplan
  and scan checks on the stitched block, the early sign-off run, routing and post-route repair
  with the flow-results check, and equivalence with its RTL.
- One lane: sign-off's `lock`, `design` and `bench` on `windermere_one_lane` with mutants and
  coverage, synthesis, layout through placement, floorplan and scan checks on the stitched block,
  the early sign-off run, routing and post-route repair with the flow-results check, the pin table
  check and equivalence with its RTL.
- 1.6 GHz grade: the one-lane list on `windermere_1600`, without the swapped-halves workload and
  the one-lane pin table, with the pin stage on a table that lacks a port.

Each of the project's own checks also runs on a failing case: for the ECO a mutant under the
patched bench, a cone naming a missing register and a changed gate, for the stream-port fixes the
three checks on each copy without the RTL patch, for the derivative its workload with the
crossbar's sample halves swapped and its routed block with a pin moved south against its pin
table, and for the derivative and the grade a stream pin moved south, an outline one row taller,
two flops that trade chains, a routed log with a setup miss and a changed gate, and for the grade
a pin table without `ks_in_tdata[5]`. Sign-off's own checks get none. The summary line names any
failed step. `.ci/run` installs the Debian packages it calls when they are missing, and stops
with a message when the sign-off command or a tool of tools/README.rst is absent. A fresh clone of
commit 29976df with an empty HOME passed it in 27.5 minutes (84 steps, 0 failed: 38 for the
reference layouts, 12 for the two-lane block, 18 one-lane and 16 grade) on an otherwise idle
machine. The run before it, on commit acd65d7, failed `one-lane-equivalence-bad`, whose changed
gate the equivalence search left undecided; that case now changes another gate (see
[runs/stream_ports.rst](runs/stream_ports.rst)).

`make signoff` builds release 1.1's layout and release 1.2's ECO on it from a clean checkout, as
the reference of the outline, ports and pins. It then builds and judges the two-lane block of
release 1.5 (`make two-lane-signoff`: the copy with [eco/saturation](eco/saturation) and
[eco/stream_ports](eco/stream_ports), its layout to GDS, the own checks of `make
two-lane-own-checks`, the hand-off views in `build/two_lane/views` (GDS, LEF, Liberty at SS and
FF, post-route netlist, SPEF and SDC), the whole sign-off and the views read back), then the
one-lane derivative (`make one-lane-signoff`) and last the grade (`make grade-signoff`), each in
a whole run of its own. `SIGNOFF_FLAGS` passes `--record` or `--release` to every whole run, and
build results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, resets, timing figures, clocking and floorplan
- [doc/specification.rst](doc/specification.rst), section Speed grade at 1.6 GHz: the grade's stage budget, trial and figures at 625 ps
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): what the chip integrator provides, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review's cases and what covers each
- [doc/verification.rst](doc/verification.rst): the test plan
- [runs/release.rst](runs/release.rst): each release's history, record and release runs, and the routed DEFs' sha256
- [runs/runs.rst](runs/runs.rst): every layout run that decided something
- [runs/stream_ports.rst](runs/stream_ports.rst): the record of release 1.5, the stream-port fixes and their layouts
- [runs/saturation_eco.rst](runs/saturation_eco.rst), [runs/one_lane.rst](runs/one_lane.rst) and [runs/recovery.rst](runs/recovery.rst): the records of release 1.2's ECO, of the one-lane derivative's first layout (with its picture) and of release 1.1's recovery
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
