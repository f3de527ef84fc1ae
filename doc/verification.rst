Windermere-RVP verification
===========================

The testbench checks Windermere-RVP at its ports against the specification
(*Windermere-RVP specification*) and the interface description
(*Windermere-RVP interface*). It was written from those two documents and not
from the RTL. Every output beat is compared bit for bit with the reference
model (``model/windermere_model.sv``), and every register read, response,
wait state, event and ``irq`` level is compared with what the bench knows of
the block at that moment.

The design is instantiated once as ``dut``. The default build gives it no
parameter, because a flat netlist has none, and so builds it with two lanes.
The one-lane build is described below (see One-lane runs). The bench drives
every top port, does not reach inside the design, and writes no
files. The same runs serve the RTL, the synthesized netlist and the routed
netlist, from a random start state or from all ones.

Testbench
---------

================================ ==================================================
file                             contents
================================ ==================================================
``tb/windermere_tb.sv``          top module ``windermere_tb``: clocks, resets, the
                                 design, monitors and the runs
``tb/windermere_scoreboard.sv``  what the bench knows: committed sets, shadow
                                 registers, coefficient table, events and the
                                 expected streams
``tb/windermere_tb_pkg.sv``      register map, records of frames and events
``tb/ahb_master.sv``             pipelined AHB-Lite master with a second slave that
                                 inserts wait states, and the response rules
``tb/stream_source.sv``          AXI4-Stream source with random gaps
``tb/stream_sink.sv``            AXI4-Stream sink with random or held-low ready, and
                                 the rule that an offered beat never changes
``tb/gate_idle_checker.sv``      idle check of the branch clock gates, armed by
                                 ``+idle_gates``
``tb/gate_idle_bind.sv``         binds the idle check into the gate cells and macros,
                                 for the second bench only
================================ ==================================================

``clk`` runs at the period given by ``+period_ns`` (0.709 ns by default) and
``hclk`` at 2.5 ns. The two clocks start out of phase, and since 709 ps and
2.5 ns have no common divisor the phase between them walks through every
picosecond. Inputs change on the rising edge and every output is sampled on
the falling edge, so the bench does not depend on the order of events within
a time step and reads a netlist the same way as the RTL.

Every run starts with both resets asserted. Checks are armed once the resets
have acted (ten clk cycles into the first reset), so nothing is judged from
the start state. From then on, whenever its domain is out of reset, no control
output may be unknown: ``_tready``, ``_tvalid``, ``ahb_hreadyout``,
``ahb_hresp`` and ``irq``, and ``_tdata``, ``_tlast`` and ``_tuser`` of an
offered beat. This is the four-state check of the requirements, and it runs in
every run.

How the expected streams are built
----------------------------------

The sources keep every beat they offer. The bench follows each pass as the
specification describes it: after an enable, an abort or a core reset it
discards beats until one carries ``_tuser``, and between frames the beat after
the last beat of chirp M-1 starts the next frame. A beat whose ``_tlast`` or
``_tuser`` differs from the configured framing raises the framing error event,
and the output framing follows N and M of the set.

A spectral frame uses the set committed last before its first beat was
accepted. The bench knows the set certainly once it has read COMMIT_PENDING
clear. A frame that starts while a commit is in flight may use either set, so
the bench keeps both as candidates and drops a candidate at the first output
beat that it does not explain. The whole frame must be explained by one set.
A keystone frame takes the candidates of the spectral frame that queued its
set, so keystone frame F is held to the set of spectral frame F. The spectral
output is not connected to the keystone input. The bench drives the keystone
input itself with frames of the same sizes, as the FFT engine would.

An output beat of keystone chirp m may not appear before input chirp
b + min(m+5, M-1) has been accepted. Range errors come from the model, and the
bench also expects KS_RANGE_ERROR as early as the input chirp that enables a
chirp with an out-of-window tap, because the reader may flag it before the
beat reaches the output.

Registers and events
--------------------

Every read is checked. Shadow registers, IRQ_ENABLE and the coefficient window
must read back what was written, with unlisted fields at 0. STATUS.CORE_IN_RESET
must follow ``rst_n`` except within 15 ns of a reset edge or of the end of a
fabric reset, and COMMIT_PENDING must be set on a read within 9 ns of a commit
(less than the three-flop toggle crossing allows for an acknowledge).

Each EVENTS bit is modelled as a window: an event raised in the core must land
within 25 ns, a landing near a write of 1 or near a reset leaves the bit open
until a read settles it, and an event that a reset may have lost can appear or
not. A read of 0 after a sure event fails, and so does a read of 1 with no
possible event. ``irq`` is checked on every hclk cycle against the same model
and IRQ_ENABLE, except for two cycles after a write to EVENTS or IRQ_ENABLE.

The AHB-Lite master checks every response: IDLE and BUSY transfers get OKAY
with no wait state, an ERROR response takes two cycles (``ahb_hreadyout`` low
then high, ``ahb_hresp`` high in both), and a register access takes no wait
state. A shadow write or commit while a commit is pending may wait, and a
coefficient access may wait. The bench predicts ERROR for an unmapped address,
a size other than a word, a commit or coefficient access while the core is in
reset, and a coefficient access while the keystone pass is enabled or has a
beat in flight.

Runs
----

A run is selected with ``+test=NAME``. ``+seed=N`` changes the random choices
and ``+verbose`` prints frame starts, EVENTS accesses and ``irq``. Each run
ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason and stops. A
watchdog fails a run after 400 us of simulated time, and a second one fails it
when no beat or transfer moves for 20,000 clk cycles while work is pending.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - run
     - drives
     - checks
     - covers
   * - workload
     - windowed-sinc table, N = 512, M = 12, three frames on both passes at
       full rate, then 2.1 us of idle with both passes enabled
     - both streams against the model, frame-done events, busy bits clear;
       prints the figures below and fails above their limits
     - finding 9; throughput and latency
   * - random
     - random table, 40 random sets (N from 2 to 512, M from 1 to 24, random
       and out-of-window keystone scales), random gaps, bursts and ready on
       all four streams, long stalls on both outputs, random AHB idle cycles
       and transfers to a second slave with wait states
     - both passes against the model, range errors, ``irq`` with a random
       IRQ_ENABLE
     - findings 2, 6 and 7 in passing
   * - errors
     - hunting through beats without ``_tuser``, each of four framing flaws on
       each pass alone and on both, out-of-window positions (c0 = 1.1, M = 64),
       out-of-frame taps, sizes other than a word, holes in the map, unlisted
       fields, writes to STATUS, IDLE and BUSY transfers, transfers to another
       slave
     - framing and range events, no event while hunting, outputs keep the
       configured framing, ERROR responses change nothing, W1C and ``irq`` for
       every EVENTS bit, busy bits inside and after a frame
     -
   * - coefficients
     - random table with pipelined writes, read-back of all 512 words, staged
       words written to another phase, accesses with KS_ENABLE set (idle, in
       mid-frame, and with SP_ENABLE clear) and with a keystone beat held in
       flight after an abort, then one access to each of the 512 words while
       both passes stream at full rate (N = 64, M = 16)
     - sign extension on read, ERROR and COEF_ACCESS_ERROR with the table
       unchanged, keystone output with the new table after hunting again,
       every keystone beat exact while accesses are refused
     -
   * - reconfigure
     - commit between frames after the phasors are parked (p0 a quarter turn
       away), commit during a frame, a frame that starts between two shadow
       writes, a shadow write and a second commit while a commit is pending,
       two commits before a frame, commits that land in the last 24 beats of
       a frame with the next frame right behind it, commits that land 0 to 30
       cycles from a frame start
     - each frame against its set, wait states on the held writes, keystone
       frame F+1 on the set of spectral frame F+1
     - findings 2 and 7; review case 1
   * - short_frames
     - M = 1, 2 and 4 (N = 2, 8 and 16), seven frames each with ``ks_out`` held
       low for 3000 cycles, eight M = 4 frames at full rate, then twelve frames
       of mixed length with one commit each
     - both passes against the model, no set queue overrun
     - findings 5 and 6
   * - long_frames
     - M = 128, N = 32, three frames back to back, c1 > 0 in the first and
       c1 < 0 in the next two (committed during the first), gaps and a long
       ``ks_out`` stall
     - keystone output up to m = 127 against the model
     - findings 6 and 8; window banks rewritten over more than 16 chirps
   * - core_reset
     - ``rst_n`` alone after beat 100 of chirp 7 (N = 512, M = 128) with both
       sources still offering, a COMMIT, coefficient read and shadow write
       during the reset, a commit and a coefficient read from the first hclk
       cycle after it, an abort in mid-chirp, a core reset during a
       coefficient access
     - handshakes low in reset, CORE_IN_RESET, CORE_RESET, ERROR at once, the
       set returns to its reset value, both passes hunt, a full frame after
       each
     - finding 1 and 3; review case 2
   * - fabric_reset
     - ``hresetn`` alone in mid-frame, in eight cycles of a commit, in eight
       cycles of an event crossing, during a coefficient access, with a read
       and a write queued for the first hclk cycle after it rises
     - register reset values, the core keeps and finishes its set, a commit
       cut by the reset is whole or absent, lost events stay lost, ``irq``
       falls, the first transfer completes normally
     - findings 3 and 4
   * - reset_sweep
     - 20 ns resets: ``rst_n`` alone and ``hresetn`` alone in each half hclk
       cycle of a commit and at each of 12 delays after a frame-done event,
       then with one commit done, ``hresetn`` at 16 phases of clk and ``rst_n``
       at 16 phases of hclk
     - no false commit, acknowledge or event, the next commit works and the
       next frame uses it
     - finding 3; review case 3
   * - reset_both
     - both resets for 20 ns from the start and five times more at random
       phases in mid-traffic
     - every register at its reset value, busy bits clear, passes disabled,
       coefficient table kept, traffic after each reset
     - finding 1

A coefficient access that the core refuses ends with ERROR and has no other
effect on the pass (*Windermere-RVP interface*, section Coefficient window).
The last part of the ``coefficients`` run checks this under load. Both passes
stream frames of N = 64 and M = 16 at full rate while the bench reads or
writes each of the 512 words of the window once, in the order 37k modulo 512,
with 0 to 5 idle hclk cycles between accesses. Every read, and every write of
the fourth word of a phase, goes to the core and must get ERROR. A write of
another word goes to the staging register and must complete with OKAY. Since
the phase between the two clocks keeps moving, the refused requests reach the
core at every offset from the keystone reader's issues, and every ``ks_out``
beat must still match the model. Four phases that took a refused write are
read back at the end.

This part catches an RTL fault in which a refused request switched the
coefficient macros' address to the access phase for one cycle, so a read
issued in the cycle before it loaded the wrong phase. On the RTL with that
fault the run fails at the first keystone frame of this part with a
``ks_out`` mismatch for seeds 1 to 14 in Verilator, and for seeds 1 to 3 at
one lane in the four-state simulator. The other ten runs pass on that RTL
(seed 1, Verilator). On the current RTL the run passes with the same seeds.
The part adds 15 us of simulated time to the run (22 us before, 37 us after)
and about 0.5 s in Verilator.

Stream ports around resets and commits
--------------------------------------

The delivered configurations run the bench with the saturation runs and then
the stream-port checks of ``eco/stream_ports/tb.patch``. Sign-off takes at most
12 runs, so each check is added to the end of the run whose subject it shares:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - added stimulus
     - added check
   * - core_reset
     - N = 32, M = 8, both passes at full rate on all four streams, 32 core
       resets of just over 20 ns, each falling at one of 16 phases of the clk
       cycle right after an edge that moved a beat on every stream
     - no beat moves (``_tvalid`` and ``_tready`` high) on any stream at a clk
       edge at which ``rst_n`` is low, CORE_RESET, then a commit and two
       frames on both passes against the model
   * - reconfigure
     - N = 2, M = 1, 130 commits of a new spectral set, each followed by one
       one-beat frame offered 1 to 9 clk cycles after the COMMIT data phase,
       in steps of an eighth of a cycle
     - spectral latency of every beat at most 8 cycles, every output against
       its set
   * - short_frames
     - N = 2 to 8, M = 1 to 3, frames back to back at full rate, ten aborts
       (CTRL = 0, then COMMIT) for each size at swept offsets, then the pass
       enabled again
     - every beat taken at ``spec_in`` comes out within 60 cycles of the
       acknowledge, SP_BUSY never reads 0 while a beat taken more than 20 ns
       earlier is still to come out, traffic on both passes afterwards

In the two-lane copy 12 of the 130 trials offer a frame start at the edge at
which the commit reaches the spectral pass, and 42 of the 120 aborts land on a
frame start (16 and 41 at one lane, 16 and 72 at the grade). ``make
stream-bench-bad`` builds each configuration's copy without the RTL fix and
requires the three runs to fail there with the check's own message (a beat at
clk edge 1 or 2 with ``rst_n`` low, a latency of 18 or 20 cycles, an aborted
frame start that never comes out with SP_BUSY at 0).

Figures
-------

The workload run prints these lines, which sign-off reads as
``bench_NAME``. The run fails when a figure is above the specification's
limit.

============================ ============================================ =====
figure                       measured as                                  limit
============================ ============================================ =====
``spectral_chirp_cycles``    largest gap between the first output beats   256
                             of successive chirps, from the third chirp
``keystone_chirp_cycles``    the same on ``ks_out``, from the second      256
                             output chirp
``spectral_latency_cycles``  largest number of clk edges from the edge    8
                             that accepts a beat to the edge after which
                             its output beat is valid
``keystone_latency_cycles``  edges from the acceptance of the last beat   12
                             of chirp b+m+5 to the first output beat of
                             chirp m, less 3, largest over chirps with
                             m+5 <= M-1
``load_start_ns``,           from the first keystone output beat to the
``load_end_ns``              last spectral input beat, while both passes
                             run at full rate
``idle_start_ns``,           2.1 us after the traffic, both clocks
``idle_end_ns``              running, both passes enabled, no stream or
                             AHB traffic
============================ ============================================ =====

One-lane runs
-------------

A block built with ``LANES`` = 1 has one lane in each pass, which takes the
two samples of a beat in turn. The ports, the beats, the registers and the
results are those of the two-lane block, so the same scoreboard and model
check it. What changes is the pace. Each input port rests in the cycle after
every edge that takes a beat, so a chirp of 512 samples takes 512 cycles. The
coefficient window keeps its addresses and rules, and a write of the fourth
word of a phase loads the one coefficient pair that exists.

The bench builds the design at one lane when the macro ``BENCH_LANES_1`` is
defined. It then sets ``LANES`` = 1 on ``dut``, raises the limit of both
chirp-cycle figures to 512 and checks in every run that ``spec_in_tready`` and
``ks_in_tready`` are low in the cycle after an accepted beat. The latency
limits stay at 8 and 12 cycles, and both latencies are measured as at two
lanes. For the keystone pass that gives the cycles from the first of the two
reads of a beat.

``make bench-lanes1`` runs all eleven runs at one lane in the four-state
simulator with seed 1. It fails unless every run ends in ``BENCH PASS`` and
prints the workload's figures. The eleven runs take about a minute together.
``make bench-lanes1-bad`` runs the one-lane workload on three broken copies of
the RTL and fails unless each ends in the expected ``BENCH FAIL``. In the
first the keystone pass swaps the two samples of every output beat, and in the
other two the keystone or the spectral input port takes a beat on every edge.

The workload's figures at both sizes come from the workload run in the
four-state simulator with seed 1, with and without ``BENCH_LANES_1``:

=========================== ========= ======== =================
figure                      two lanes one lane limit at one lane
=========================== ========= ======== =================
``spectral_chirp_cycles``   256       512      512
``keystone_chirp_cycles``   256       512      512
``spectral_latency_cycles`` 6         7        8
``keystone_latency_cycles`` 8         9        12
``load_start_ns``           5204.8    6293.1
``load_end_ns``             10640.7   17174.1
=========================== ========= ======== =================

The two-lane block's sign-off, coverage, mutants and netlist runs use the
default build, so they cover two lanes alone. The one-lane derivative
(``windermere_one_lane``) has its own sign-off configuration. Its copy of the
bench comes from release 1.2's patched bench with one more patch
(``eco/one_lane/tb.patch``) that sets the lane count to 1 and instantiates
``dut`` with no parameter, while the copy's RTL has ``LANES`` = 1 as its
default. Sign-off's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` checks
therefore run all twelve runs at one lane, on the RTL and on the derivative's
flat netlists. On run 21 they gave the figures of the table above, 100% of
lines and 99.7% of branches, and every drawn mutant caught (the two window
bank gate-enable mutants by the second bench only, as at two lanes).
``make one-lane-bench-bad`` runs the derivative's workload on its copy with
the crossbar's sample halves swapped, which must fail.

Running
-------

The bench needs the RTL, the macro models in ``rtl/macro_models/``, a model of
the clock-gate cell ``ICGx1_ASAP7_75t_R``, the reference model and the files
in ``tb/`` but ``tb/gate_idle_bind.sv``, with ``model/windermere_model.sv``,
``tb/windermere_tb_pkg.sv``, ``tb/gate_idle_checker.sv`` and
``tb/windermere_scoreboard.sv``  ahead of the other bench files. With Verilator::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
        --top-module windermere_tb -o windermere_tb \
        ICG_MODEL.v rtl/windermere_pkg.sv rtl/compressor_pkg.sv rtl/*.sv \
        rtl/macro_models/*.sv model/windermere_model.sv \
        tb/windermere_tb_pkg.sv tb/gate_idle_checker.sv \
        tb/windermere_scoreboard.sv tb/ahb_master.sv \
        tb/stream_source.sv tb/stream_sink.sv tb/windermere_tb.sv
    obj_dir/windermere_tb +test=workload +period_ns=0.709

Adding ``tb/gate_idle_bind.sv`` to the list and ``+idle_gates`` to the
workload run gives the idle gate run of the second bench.

The kit's model of the clock-gate cell is written with a UDP latch, which
Verilator does not take, so a Verilator run needs a behavioural model of the
same cell (a latch that is open while the clock is low, ANDed with the clock).
The four-state simulator takes the kit's model as it is.

All eleven runs take about 3 s together in Verilator. Each run prints
``BENCH PASS`` as its last line of its own.

Not covered
-----------

* Scan shift and ``test_mode``. The bench holds ``scan_en``, ``test_mode`` and
  ``scan_in`` at 0 and does not read ``scan_out``. The scan shift simulation
  through every chain is a separate script.
* The window banks and coefficient macros are not observed directly, since the
  bench does not reach inside the design. A bank read and written in the same
  cycle (design review finding 6) shows only as wrong output data, and the
  macro wrappers carry their own assertions for it.
* The exact cycle of a frame start against a commit that lands near it. The
  bench accepts either set for such a frame and only requires the whole frame
  to use one of them.
* Back-to-back AHB transfers during the first ERROR cycle are not cancelled by
  the master, which AHB-Lite allows but does not require.
* The stream-port checks do not start from a random state at power-up, since
  that needs internal references. The keystone side of a commit that lands on
  an input beat is not swept: ``reconfigure``'s added trials run with
  KS_ENABLE clear, and ``short_frames``' aborts clear both enables.
* Reset lengths above the minimum are used in most runs, and the minimum of
  20 ns in ``reset_sweep`` and ``reset_both``. Resets shorter than the
  minimum are outside the specification and not run.
* Findings 10 to 12 of the design review concern placement, slicing and hold
  and are covered by the layout checks, not by the bench.

* Clock gating. At its ports the bench cannot tell a closed branch gate from
  an open one, so a gate enable stuck at 1 changes only power. A second bench
  in the sign-off configuration checks the gates directly. It is the main
  bench with ``tb/gate_idle_bind.sv`` added, which binds ``gate_idle_checker``
  (``tb/gate_idle_checker.sv``) to every ``ICGx1_ASAP7_75t_R`` cell and to the
  clock pin of every window and coefficient macro, and it runs the workload
  with ``+idle_gates``. The run fails and names the instance if any of them
  sees a rising clock edge in the 2.1 us idle window. It also fails unless it
  finds the 20 macros, each clocked before the window, and the 25 gate cells,
  each seeing the free clock in it, so a lost binding cannot pass. Sign-off
  rejects a main bench that reaches inside the design, and it counts a second
  bench for coverage and mutants only, neither at a release nor on the
  netlists. In a sign-off mutants run on the run 13 RTL with this bench, the
  two window bank enable mutants that had survived (banks 2 and 13 stuck at 1)
  were caught by this run. That gives 30 of 30 and 20 of 20, against 29 and 19
  for the main bench alone, which is what counts at a release. The fault
  ``tests/faults/bank_gate_open.patch`` holds the gate of bank 3 open. The
  main bench passes it and the idle gate run fails it, so the faults check of
  sign-off plants it and runs the mutants step, whose clean run must fail.

  On a flat netlist the gate cells are merged into the top module, so the
  check finds no cell there and watches the 20 macro clock pins alone. The
  five gates with no macro behind them (phasor, spectral lanes, keystone
  writer, reader and lanes) then go unchecked. We ran the check once on the
  synthesized and routed netlists of run 13, with the binding put into the
  main bench of a scratch copy, from three random starts and from all ones,
  and every macro branch stayed closed. The gate-level check of sign-off does
  not run the second bench, so this is not repeated there.

Scan shift and idle power
-------------------------

``make scan-shift`` runs the post-route netlist in test mode at 100 MHz on both
clocks and shifts 32 zeros, 32 ones and 2,048 pseudo-random bits through each of
the eight chains. Each chain's length must equal its count in the chain table,
and its data must come out with the polarity that the trace of its flops and
inverters gives. The run has no delays, so it checks the wiring of the chains
and not their timing, which the shift mode's sign-off timing covers. The SRAM
models' assertions on unknown inputs are off in this run, because shifted data
reaches the macro enables and addresses. ``make scan-shift-bad`` swaps the scan
inputs of two neighbouring flops of chain 3 and must see that chain one flop
short.

``make idle-ratio`` runs the workload on the post-route netlist and counts
toggles in the full-load and idle windows, then reports standard-cell power at
TT on the routed database for each (macros apart) and fails over 15%. The run
has no delays, so glitch power is left out of both windows.
``make idle-ratio-bad`` feeds it a pair of hand-written reports over the limit,
one without its annotation section and one with few pins annotated.

Mutants and coverage
--------------------

In the CI run the bench caught 29 of 30 mutants over all modules and 19 of 20
in control logic, against bars of 26 and 14. The first whole sign-off run
measured coverage of 100% of lines (832 of 832) and 99.7% of branches (350 of
351) against a bar of 90%. The one branch not taken is the test-mode bypass of
the reset synchronizer, since the bench holds ``test_mode`` at 0.

Release 1.2: saturation events
------------------------------

Release 1.2's bench is release 1.1's with a patch (``eco/saturation/tb.patch``,
with ``model.patch`` for the model), applied to a copy in
``build/saturation/src`` as the RTL patch is. The model gives the
saturation flag of every output sample, and every run checks EVENTS[8:7] and
``irq`` against the beats that moved with a saturated sample.

A flagged beat must set its pass's bit at an hclk edge no earlier than 3 hclk
cycles and no later than 10 hclk cycles plus 5 clk cycles after it moved. The
bench judges ``irq`` to the edge in every cycle (with the saturation bits
enabled) and every read of EVENTS to the edge of its address phase. A bit that
is set with no flagged beat behind it fails the run, so the eleven earlier runs
show that frames without saturation never set the bits. They also saturate
often (from 28 flagged beats in ``reset_sweep`` to 17,604 in
``coefficients``), and the model predicts every one.

The twelfth run, ``saturation``, turns every spectral bin by 45 degrees and
puts taps 2 and 3 of keystone phase 0 at full weight, so that chosen samples
saturate. It saturates each pass in each lane, in I and in Q, positive and
negative, in the last beat of a frame (with the bit held to within 8 hclk cycles
after FRAME_DONE, and a read of EVENTS 10 hclk cycles after FRAME_DONE must show
it), under 300 cycles of back-pressure and then bursty ``_tready``, across an
abort with flagged beats held at both outputs, and across a core reset and a
fabric reset. It also checks samples just inside and just outside the range,
phase 0 at full scale (the CORDIC's own limit sets nothing), clearing with
flagged beats 10 to 40 cycles apart, and the read-back of IRQ_ENABLE[8:7]. It
ends by checking that all 16 combinations of pass, lane, I or Q and sign were
seen. All twelve runs take about 2 s together in Verilator.

``make saturation-logic-mutants`` applies each of the 34 mutants of the new logic
in ``tests/cases/saturation_mutants/`` to a copy of the patched RTL and runs the
bench until a run fails, at two lanes and then at one. All 34 are caught, 32 at
two lanes and the two that change one-lane code at one lane.
``make saturation-bench-lanes1`` runs the twelve runs at one lane, and
``make saturation-bench-bad`` must see the first mutant fail the ``saturation`` run.

Not covered: the case where a flagged last beat waits behind an earlier flip
of its own toggle, which gives the longest delay after FRAME_DONE, is driven
but cannot be timed, because the earlier beat has already set the sticky bit.
