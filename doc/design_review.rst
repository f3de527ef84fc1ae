Design review
=============

The plan was reviewed against the requirements before any RTL was written.
The reviewers had no part in the plan and worked concrete cases through it by
reading. A second reading of the plan later added three cases (R2-1 to R2-3).
Every case below was fixed in the plan or the specification before the unit
concerned was written. The last column names the bench run (``+test=NAME``)
or the layout run (numbered as in the run table of ``runs/``) that covers the
case. Every bench run named here passes, and every layout figure comes from
sign-off's whole run on run 14 (release 1.0) unless the row says otherwise.
Release 1.1's layout, run 19, passed the same whole sign-off run and the same
bench runs; its figures for the layout rows are in the run record of release
1.1 (setup +17.8 ps at SS, hold +9.7 ps at FF, no router violation, slice check
passed, 2 hold buffers on 2 of the 1,476 macro inputs).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - Branch clock gates that reset closed leave the registers behind them without an edge in a synchronous reset. Output skids stay unknown, and a core reset in mid-traffic leaves the gated writer's chirp count behind the reader's, so the writer stalls.
     - Every branch gate is forced open while its domain is in reset (``enable_q <= reset | need``), and the minimum reset length covers those edges.
     - ``reset_both`` (four-state, no control output unknown after reset), ``core_reset`` (core reset in mid-traffic, then a full frame)
   * - 2
     - high
     - Phasors parked from an old set rotate the first bins of the next frame with the old phase.
     - The generator takes the committed set at a frame boundary, and a late commit discards the parked phasors and generates them again with ``spec_in_tready`` low. The pass tells stale phasors by cutting its store back to the phasors already claimed, not by a generation number.
     - ``reconfigure`` (commit between frames and inside a frame, against the model)
   * - 3
     - high
     - One-sided reset leaves the toggle handshake out of step: a commit hangs, a stale request loads an old set, or a falling event toggle raises a false interrupt.
     - Each side learns of its partner's reset asynchronously, and both hold toggles and edge detectors at 0 while either is in reset.
     - ``fabric_reset``, ``core_reset``, ``reset_sweep`` (each reset alone in every cycle of a commit and of an event crossing)
   * - 4
     - medium
     - A write in the first hclk cycle after ``hresetn`` rises is dropped but completes OKAY.
     - The AHB front end takes ``hresetn`` directly and inserts wait states while the rest of the fabric side is in reset.
     - ``fabric_reset`` (read and write in the first cycle after ``hresetn`` rises)
   * - 5
     - medium
     - With M = 2 and ``ks_out_tready`` held low the writer starts five frames and overflows the reader's two-entry set queue.
     - The writer also waits at a frame start while the reader's set queue is full.
     - ``short_frames`` (M = 1, 2 and 4 with long back-pressure)
   * - 6
     - high
     - At a frame end the writer fills a bank that the reader still addresses for an out-of-frame tap, so a single-port macro is read and written together.
     - Only in-frame taps enable a bank, and the zero comes from a mask register. The window rule uses running chirp counts with the frame base.
     - ``short_frames`` and ``long_frames`` (M = 4 at full rate, M = 128 with both signs of c1), with the assertion in each bank wrapper that no macro is read and written in one cycle
   * - 7
     - medium
     - A frame starts between two configuration writes and runs with a mixed set.
     - Configuration goes to shadow registers and moves only on a commit, and a frame loads a whole set.
     - ``reconfigure`` (frame start between two shadow writes)
   * - 8
     - medium
     - Coefficients registered at K1 meet tap operands registered at K2, so outputs near m = 127 use the next phase.
     - The Booth-encoded coefficients are registered again at K2.
     - ``long_frames`` (outputs at m near 127, against the model)
   * - 9
     - high
     - Spectral S2 holds six levels of 3:2 compression (about 860 ps) and keystone K4 fits only in SLVT.
     - No stage holds more than three levels or one add. The spectral pass takes 6 cycles and the keystone pass 8.
     - setup at SS on run 14: +9.5 ps, with the worst CORDIC stage at +18.2 ps and the worst keystone tree stage at +20.3 ps (``runs/signoff_sixth.rst``); ``workload`` latency figures (6 and 8)
   * - 10
     - high
     - The spectral pass was given 3,120 um2 for about 4,000 um2 of cells.
     - Keystone pins and logic move to the south end of the west edge, and the spectral pass takes the strip from y = 60 um and the area above the west columns.
     - run 14 routes with no router violation and none of its gcell edges over the real track count; its picture was committed as ``doc/layout.png`` with run 14's record (commit 77b219c), which now shows the two-lane block of release 1.5 (run 36), whose floorplan is the same. No density map is kept.
   * - 11
     - medium
     - 28 slice columns side by side (37.8 um) do not fit the 29 um of usable spine.
     - The slice script places the columns in tiers: the tap band at the stack centre and the adder-tree bands above it.
     - slice check on the routed database of run 14: 3,412 registers in 94 columns, none moved (runs 2 to 7 missed the tap band, whose register names had changed; see ``tap_band.rst``)
   * - 12
     - medium
     - The early macro clock was sized at SS and falls about 15 ps short of the macro hold at FF.
     - The offset is sized at FF (about 45 ps there, 75 ps at SS), and K0 pays for it.
     - run 14: hold at FF +7.9 ps for the whole block, with no macro input among the ten worst hold paths, and 1 hold buffer on 1 of the 1,476 macro inputs (run 13: SRAMs clocked about 51 ps before their bank's flops at FF)
   * - M
     - medium
     - The kit's model of fakeram_256x64 ORs write data into the old word, and fakeram7_128x64 has no model.
     - Own models of both macros behind the same pins, named to sign-off.
     - ``long_frames`` (M = 128, far more than 16 chirps through each bank)
   * - R2-1
     - high
     - Spectral frame F+1 starts with set A, software commits B before keystone frame F+1 starts, and the keystone frame uses B: one radar frame, two sets.
     - The spectral pass queues the set of each frame for the keystone pass, which takes it at its own frame start. The spectral frame start waits while the queue is full.
     - ``reconfigure`` (commit between spectral frame F+1 and keystone frame F+1)
   * - R2-2
     - medium
     - After a core reset or an abort in mid-chirp the pass takes a mid-chirp beat as bin 0 and stays offset.
     - After an enable, an abort or a core reset each pass accepts and discards beats until one carries ``_tuser``.
     - ``core_reset`` (reset and abort in mid-chirp under continuous traffic, both passes)
   * - R2-3
     - medium
     - The partner's reset asserts asynchronously into running synchronous logic, so one flop of a pair can clear and the other not, giving a false request.
     - The partner-reset synchronizer is followed by two plain flops before any logic uses it, and the toggle synchronizers have three flops.
     - ``reset_sweep`` (each reset at 16 phases against the other clock); the ``crossings`` check of sign-off, which passes on run 14

Release 1.2
-----------

Release 1.2's plan (the specification's section Release 1.2: saturation
events, and the interface description's section Saturation events) was given
with the requirements and the interface description to a reviewer who had no
part in it, before the ECO was laid out. The reviewer worked the cases of the
last beat of a frame, an abort, each reset, one lane, a second saturation in
flight and the ECO's scan, clock and port changes, and found the seven faults
below. The plan was fixed before the ECO stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R3-1
     - high
     - The plan judged the keystone flag on bits 17:15 of the rounded sum, as in the spectral pass, but the keystone sum rounds to 20 bits. All eight taps at -2048 with samples of -32768 round to 2^18, which saturates with bits 17:15 all 0.
     - The flag tests every bit from bit 15 up in both passes (bits 19:15 in the keystone pass); the RTL already did, and the plan's text was wrong.
     - bench run ``saturation`` (full-scale coefficient table); sign-off's ``rtl`` and ``equiv`` on the ECO's netlist
   * - R3-2
     - medium
     - The rule for software gave a read 8 hclk cycles after FRAME_DONE, but a read's data is loaded at the end of its address phase and misses an event set at that edge, so a saturation set 8 cycles after FRAME_DONE is missed.
     - The interface now asks for an address phase that ends 9 or more cycles after FRAME_DONE (a data phase ending 10 or more after).
     - bench run ``saturation`` (bound of 8 hclk cycles after FRAME_DONE checked on every flagged last beat)
   * - R3-3
     - medium
     - A frame ended by an abort has no FRAME_DONE, and STATUS's BUSY can read 0 about 3 hclk cycles after the last beat moved, while its saturation can arrive up to 11.4 cycles later.
     - The interface gives a read of EVENTS 12 or more hclk cycles after the STATUS read that returns BUSY clear.
     - bench run ``saturation`` (abort with flagged beats in flight; bound of 12 hclk cycles from the beat's move)
   * - R3-4
     - medium
     - ``irq`` as the OR of ``irq_q`` and a new ``irq_high_q`` can pulse low when software clears the last enabled low bit at the edge at which a saturation sets its bit.
     - ``irq_q`` covers all nine bits: its D input gets one OR gate fed from the D inputs of the new EVENTS and IRQ_ENABLE registers, so ``irq`` stays a single register.
     - bench runs (``irq`` checked against EVENTS and IRQ_ENABLE in every run); sign-off's ``equiv`` and ``rtl``
   * - R3-5
     - medium
     - The plan did not say that the pending flags clear in a reset. A core reset after FRAME_DONE crossed can drop a saturation waiting behind an unacknowledged toggle.
     - The pending flags are held at 0 with the toggles (as in release 1.1's crossing), and the interface says that a core reset can lose an event of a beat that moved up to 12 hclk cycles before it.
     - bench runs ``saturation`` (core and fabric reset with flagged beats in flight), ``core_reset``, ``fabric_reset``, ``reset_sweep``
   * - R3-6
     - medium
     - A new free-clock flop on the nearest leaf could land on the private buffer of a window bank's enable register, whose port skew (29.6 ps) is the closest to sign-off's 35.5 ps, and the ECO may not touch clock cells.
     - A leaf must drive at least four register clock pins, which leaves out those private buffers.
     - sign-off's ``clocks`` check on the ECO's database
   * - R3-7
     - low
     - The table clocked the keystone skid's flag bit from the reader gate with no word on where it is loaded from, and the plan did not say that each new flop inverts the rest of its chain and lengthens it.
     - The table says where each skid loads its flag. The ECO stage writes the chain table anew, and the scan shift traces polarity from the netlist.
     - scan shift through all eight chains of the ECO's netlist; floorplan and scan check on the ECO's database


One-lane derivative
-------------------

The derivative's plan (the specification's section One lane, subsection
One-lane derivative) was given with the requirements and the interface
description to a reviewer who had no part in it. The reviewer worked the
outline, area and pin counts against the smaller core, the crossbar's wire
lengths from sixteen banks to one lane, a chirp boundary inside the read
window, the idle ratio with fewer registers behind the same tree, and the
first cycle after each reset, and found the seven faults below. The first
layout (run 21) was built from the same scripts while the review ran. No
finding changed a script, the RTL or the layout; all were fixed in the
documents. The reviewer found no fault in the outline derivation, the fit of
the macros, the pin counts, the crossbar distance (about 121 um for the worst
bit pair), the chirp boundary at frame start and end, or the resets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R4-1
     - medium
     - The floorplan table's spans added up to 149 um against a core of 147.042 um, the inner-east slot was narrower than a bank, and the strip was 28 um against the text's 25.92 um.
     - The table gives every edge on the die from the macro script's arithmetic (west strip 2.16 to 28.08 um, spine 76.64 to 100.64 um).
     - floorplan check on run 21's placed and routed databases (macros in the core, outer-east banks flush, orientations); ``macros:`` line of the macro stage's log
   * - R4-2
     - medium
     - Synthesis at one lane missed the clock by 198 ps (run 14's RTL) and the plan had no way to close it.
     - The plan gives the derivative's synthesis estimate (-75 ps) and says that the layout closes it by sizing, as at two lanes.
     - sign-off's ``slack`` check on run 21 (setup +18.5 ps at SS, 5.2% SLVT)
   * - R4-3
     - low
     - The stack's top (173.8 um) and the 49 um above it read as core coordinates, where they are 172.8 and 47.8 um, and the plan left out that only about 24 um of full-width rows remain above the coefficient macros.
     - The plan says that its heights are die coordinates and gives the coefficient macros' span and the 23.4 um above their halos.
     - floorplan check on run 21 (macros on the M4 pin tracks, in the core)
   * - R4-4
     - low
     - The idle estimate took 5.8 mW where the specification gives 5.5 mW, and the plan did not say at which corner, on which cells or with which workload the ratio is measured.
     - The plan gives 5.5 mW, the measurement (standard cells, TT, the one-lane bench's workload on the routed netlist) and the measured 12.92%.
     - ``make one-lane-idle-ratio`` on run 21 (42.6 mW full load, 5.50 mW idle, 12.92%)
   * - R4-5
     - low
     - "Each issue reads the banks of both samples" read as if masked taps enabled banks. At m = 127 with M = 128 the masked taps point at banks that the writer may be filling.
     - The text says that each issue enables the banks of both samples' unmasked taps, as at two lanes.
     - sign-off bench of ``windermere_one_lane``, runs ``short_frames`` and ``long_frames`` (the window bank's assertion that a read and a write never meet on a bank)
   * - R4-6
     - low
     - The claim of two or three banks of each window in every column rests on a bank order that the plan did not give; with bank j in column j / 4 a window takes 4, 4, 1 and 0.
     - The plan gives the bank-to-tier-and-column table.
     - ``macros.tcl`` of the derivative (bank slots); floorplan check on run 21
   * - R4-7
     - low
     - The interface asked for 20 ns of reset, which in shift mode is two edges of a 10 ns clock, while the partner's chain needs 5 hclk cycles.
     - The interface now gives 20 ns in functional mode and 8 cycles of the slower clock in any mode (80 ns in shift mode), as the specification does.
     - scan shift through all eight chains of run 21 (reset held over the shift); bench runs ``reset_sweep`` and ``reset_both``

Review of the 1.6 GHz grade (R5)
--------------------------------

The grade's plan (the specification's section Speed grade at 1.6 GHz) went,
with the requirements and the interface description, to one reviewer who had
no part in it. The reviewer worked seven cases through it on the trial layout
(run 22): a CORDIC and a keystone tree stage with their real cells, the
stream ports at 280 ps with the bank gate enable registers' late clocks, the
plan's reserve re-cuts at a chirp boundary and under back-pressure, the idle
ratio at 625 ps, IR drop with power 13% higher, the SLVT share, and every
figure that follows the period. The stage budgets, the output ports, the idle
ratio (8.38%), the IR estimate (about 1.9%), the SLVT share (13.3%), the reset
and crossing bounds and the EVENTS read rules held. The six findings below
were fixed in the plan, and R5-1 also in the RTL and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R5-1
     - high
     - Seven of the sixteen bank gate enable registers, clocked through their own delay buffer (28.9 ps), stand 32.0 to 41.4 ps after the mean clock arrival at SS against the 31.25 ps that sign-off allows at port registers, and their paths from ``ks_in_tvalid`` keep only 11 to 13 ps, so the buffer can neither stay nor go.
     - A write stage between the input skid and the writer (``eco/grade/rtl.patch``), so that the bank and writer gates open from registers alone, and no delay buffers in the grade's tree stage. The bench's keystone latency becomes 9 cycles.
     - sign-off's ``clocks`` check: run 22 failed it (41.2 ps), run 23 passed it (port skew 10.8 ps), and so did run 31, the grade's closed layout (15.2 ps); bench run ``workload`` (keystone latency 9, chirp cycles 256), ``short_frames``, ``core_reset``; idle ratio on run 23 (9.47%) and run 31 (8.99%)
   * - R5-2
     - low
     - The plan gave 320 ps for a stream path inside the block, leaving out the 5% derates on the whole insertion delay of both clocks, which port paths do not get back (about 35 ps).
     - The budget table gives about 285 ps after derates and says why.
     - sign-off's ``slack`` check on run 23 (input ports the worst setup paths at SS) and on run 31 (+12.1 ps at SS); the read-back of run 31's views (stream inputs with 73.2 ps of margin at SS)
   * - R5-3
     - low
     - With a write stage the bench's keystone rule (three cycles subtracted) counts one cycle more, and the keystone tree re-cut in reserve claimed a new stage and a buffer entry for room that the credit count already guarantees.
     - The plan states that the bench reports 9 cycles for a pipeline that still takes 8, and that moving one K3 level into K4 fits the budget without a new stage.
     - bench run ``workload`` on the grade's RTL (keystone latency 9); the tree re-cut was not needed and is not built
   * - R5-4
     - low
     - A 16-stage CORDIC with a 32-entry phasor store would wrap the 5-bit counts, 4-bit pointers and 5-bit frame count with one-beat frames.
     - The reserve re-cut lists 6-bit counts, 5-bit pointers and a 6-bit frame count.
     - not built: the CORDIC closed without it (runs 23 and 31), so no test covers the reserve
   * - R5-5
     - low
     - A registered frame-queue push would let a second one-beat frame overfill the queue, and an abort right after a frame start would let the aborted set land after the flush.
     - The reserve re-cut counts the pending push towards the full flag and clears it on an abort.
     - not built: the frame queue closed without it (runs 23 and 31), so no test covers the reserve
   * - R5-6
     - low
     - The interface description gave only the 709 ps figures (clock, the stream budget's share of the cycle, the 28.5 ns saturation bound).
     - The interface description has a section for the grade with its figures.
     - the grade's interface section; its cycle figures are the bench's on run 23
