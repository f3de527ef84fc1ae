Windermere-RVP specification
============================

Windermere-RVP is the residual-video-phase and keystone correction engine of an
imaging-radar processor. The FFT engine on its west side sends every dechirped
chirp through it twice. The spectral pass rotates each range-frequency sample by
a phasor whose phase is quadratic in bin. The keystone pass keeps the deskewed
fast-time samples of 16 chirps and resamples every bin along slow time with an
8-tap, 128-phase interpolator. Both passes take two samples a cycle at 1.41 GHz,
so a chirp of 512 samples takes 256 cycles in each pass.

The block is flat, on ASAP7, with 16 window banks (256x64) and 4 coefficient
macros (128x64). Its ports, registers and the outcome of every request that can
meet another are given in the interface description (see *Windermere-RVP
interface*). This document gives the function, bit for bit, together with the
resets, the timing figures and the floorplan. The reference model
(``model/windermere_model.sv``) follows this text, and the testbench checks the
RTL against the model.

Terms
-----

A *beat* is one transfer on a stream. It carries two samples, the lower bin in
bits 31:0 and the higher in bits 63:32. Each sample is complex, with I in the
low half and Q in the high half, both signed Q1.15. A *chirp* holds N samples,
so N/2 beats, and a *frame* holds M chirps. ``_tlast`` marks the last beat of a
chirp and ``_tuser`` the first beat of a frame.

*Lane* L (0 or 1) handles the sample in bits 32L+31 to 32L of a beat. With
``LANES`` = 2 both lanes exist. Bin n of chirp m is carried in beat n/2 of that
chirp, in lane n mod 2. At ``LANES`` = 1 a single lane handles both samples of
each beat in turn (see One lane).

A *set* is one complete configuration (the shadow registers of the interface
description): the enables, N, M, the spectral phase coefficients and the
keystone position coefficients.

Rounding and saturation
-----------------------

Every result is formed at full width, then rounded half up and saturated once.
For a full-width sum S with F fraction bits beyond Q1.15::

    round(S) = (S + 2^(F-1)) >>> F        (arithmetic shift, floor)
    sat(v)   = min(max(v, -32768), 32767)

Spectral pass
-------------

Phase
~~~~~

The phase is an unsigned 32-bit number in turns (one LSB is 2^-32 turn). For
bin n of chirp m of a frame (m counts from 0 in each frame)::

    phase(n, m) = p0 + (s0 + m*s1)*n + q*n^2      mod 2^32

with p0, s0, s1 and q the 32-bit registers of the set, taken modulo 2^32 (s0,
s1 and q may be read as signed, the result is the same). The generator steps
two bins a cycle by second-order forward differences. At the start of chirp m::

    P  = p0
    D1 = s0 + q + m*s1          (advanced by s1 at every chirp start)
    D2 = 2*q

and for every beat::

    lane 0 phase = P
    lane 1 phase = P + D1
    P  <= P + 2*D1 + D2
    D1 <= D1 + 2*D2

All sums are modulo 2^32. The recurrence is exact, so the phase carries no
accumulated error at any bin.

Phasor
~~~~~~

A CORDIC in rotation mode turns the phase into cosine and sine. The top two
bits of the phase select the quadrant, and bits 29:8 give the angle inside it
in units of 2^-24 turn. x and y are 20-bit signed numbers with 18 fraction
bits, z is a 24-bit signed number in units of 2^-24 turn::

    x0 = 159188                  (round(0.6072529351 * 2^18), the CORDIC gain)
    y0 = 0
    z0 = phase[29:8]

    for i = 0 .. 15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]

with ``A[i] = round(atan(2^-i) / (2 pi) * 2^24)``:

==== ======= ==== ====== ==== ====== ==== =====
 i    A[i]    i    A[i]   i    A[i]   i    A[i]
==== ======= ==== ====== ==== ====== ==== =====
 0   2097152  4   166669  8    10430  12   652
 1   1238021  5   83416   9    5215   13   326
 2   654136   6   41718   10   2608   14   163
 3   332050   7   20860   11   1304   15   81
==== ======= ==== ====== ==== ====== ==== =====

The quadrant then maps (x, y) to (c, s): quadrant 0 gives (x, y), 1 gives
(-y, x), 2 gives (-x, -y) and 3 gives (y, -x), each at 21 bits. The phasor is
``cos = sat(round(c))`` and ``sin = sat(round(s))`` with F = 3, so 16-bit Q1.15.
A phase of 0 gives cos = 32767 (saturated) and sin = 0. The CORDIC leaves a
small residue, so a quarter turn (0x4000_0000) gives cos = 1 and sin = 32767,
not exactly 0 and 1.

Correction
~~~~~~~~~~

Each lane multiplies its sample by the phasor of its bin::

    out_I = sat(round(I*cos - Q*sin))     F = 15
    out_Q = sat(round(I*sin + Q*cos))     F = 15

The products are 32-bit and each sum is kept at 33 bits before rounding.

Framing
~~~~~~~

While the pass is enabled it expects ``spec_in_tuser`` on beat 0 of chirp 0
and ``spec_in_tlast`` on beat N/2-1 of every chirp, and neither elsewhere. A
beat that differs sets the sticky SP_FRAMING_ERROR event. The data keeps the
configured framing: the pass goes on counting beats by N and M, and the output
``spec_out_tlast`` and ``spec_out_tuser`` follow the configured framing, not the
input flags.

After the pass is enabled, after an abort and after a core reset, the pass
*hunts*: it accepts and discards input beats until one carries ``_tuser``. That
beat becomes beat 0 of chirp 0 of a new frame. Discarded beats produce no
output and no framing error. Between frames, with the pass running, the beat
after the last beat of chirp M-1 starts the next frame, whatever its ``_tuser``.

Sets and frames
~~~~~~~~~~~~~~~

A spectral frame uses, from its first beat to its last, the set that was
committed last before its first beat was accepted. In the core the committed
set is the one whose commit has been acknowledged. The generator runs ahead of
the samples and parks up to 16 phasors a lane. If a commit arrives after the
generator has started on the next frame but before that frame's first beat is
accepted, the pass discards the parked phasors and generates them again with
``spec_in_tready`` low meanwhile. That costs the CORDIC depth once and never
changes which set a frame uses. ``spec_in_tready`` is also low at the clk edge
at which a commit reaches the pass, so no beat is taken at that edge and every
beat is judged against a set that the port already saw.

When a spectral frame starts with KS_ENABLE set in its set, the pass pushes the
set into a two-entry queue toward the keystone pass. If the queue is full, the
spectral pass does not accept the first beat of the frame until an entry is
free. Keystone frame F thus uses the set of spectral frame F, so a radar frame
is never processed with two sets.

Keystone pass
-------------

Window
~~~~~~

Input chirps are counted from the core reset across frames as j. Chirp j is
written to window bank j mod 16, beat i to word i (the word holds both samples
of the beat). A frame's chirps are j = b to b+M-1, with b its base.

Position
~~~~~~~~

For output chirp m (0 to M-1) and bin n the input position is::

    mu(n, m) = m * (c0 + c1*n + c2*n^2)

c0 is unsigned 8.24 (KS_C0, 1.0 is 0x0100_0000). c1 and c2 are signed with 32
fraction bits (KS_C1 and KS_C2). The generator keeps a 40-bit accumulator with
32 fraction bits, so the sum is exact modulo 2^40::

    at the frame start:   A = 0, E1 = 0, E2 = 0
    at each chirp start:  acc = A, d1 = E1, d2 = E2
    for every beat:       lane 0 position = acc
                          lane 1 position = acc + d1
                          acc <= acc + 2*d1 + d2
                          d1  <= d1 + 2*d2
    after each chirp:     A  <= A + (c0 << 8)
                          E1 <= E1 + sext(c1) + sext(c2)
                          E2 <= E2 + 2*sext(c2)

so that acc at bin n of chirp m equals m*(c0*2^8 + c1*n + c2*n^2) modulo 2^40.
The position mu is bits 39:8 of the accumulator as unsigned 8.24. Its integer
part is ``k0 = acc[39:32]`` and its phase ``p = acc[31:25]``. The recurrence
is exact, so mu carries no accumulated error over the 512 bins. The only error
is the resolution of c1 and c2 (2^-32), which moves mu by at most
127 * (511 + 511^2) * 2^-33, about 2^-8 at m = 127 and n = 511, half of one
interpolator phase (2^-7). The model uses the same coefficients, so the result
is still bit-exact.

Interpolation
~~~~~~~~~~~~~

Tap t (0 to 7) of lane L reads input chirp b + k with ``k = k0 - 3 + t``,
word i, sample L, and coefficient h[p][t]::

    y_I = sat(round( sum over taps of h[p][t] * I[k] ))      F = 11
    y_Q = sat(round( sum over taps of h[p][t] * Q[k] ))      F = 11

h is signed 12-bit (Q1.11), each product is 28 bits and the sum of eight is
kept at 31 bits. k0 is unsigned, so k runs from -3 to 259 and a position that
wraps below zero lands near k = 255. A tap contributes zero when k < 0 or
k > M-1 (outside the frame), or when ``|k - m| > 5`` (outside the window). A tap
outside the window sets the sticky KS_RANGE_ERROR event, whether or not it is
also outside the frame. A tap that contributes zero enables no bank.

Flow control
~~~~~~~~~~~~

With M <= 128 and a fractional bandwidth of at most 2%, ``|mu - m| <= 1.29``, so
every tap of output chirp m lies in frame chirps m-5 to m+5. The reader starts
output chirp m once chirp b + min(m+5, M-1) is completely written. The oldest
chirp still needed is b + max(m-5, 0), and the writer may write chirp j only
when j - 16 is older than that. It therefore runs up to ten chirps ahead of the
reader, and never writes a bank that is being read. Chirps are counted across
frames, so the next frame is written while the last one is still read.

The writer takes its set at the first beat of its frame from the queue filled
by the spectral pass, and passes it to the reader through a second two-entry
queue. The writer waits at a frame start while either queue blocks it: the
first is empty or the second is full.

Output framing
~~~~~~~~~~~~~~

Output chirp m has N/2 beats. ``ks_out_tlast`` is set on beat N/2-1 of every
chirp and ``ks_out_tuser`` on beat 0 of chirp 0. The writer checks the input
framing as the spectral pass does, sets KS_FRAMING_ERROR on a mismatch, and
hunts for ``_tuser`` after an enable, an abort or a core reset.

Coefficients
~~~~~~~~~~~~

The table holds 128 phases of 8 taps. Each lane has two macros. Word p of the
first holds taps 0 to 3 of phase p and word p of the second taps 4 to 7, tap t
in bits 12(t mod 4)+11 to 12(t mod 4). Bits 63:48 are written as zero. Both
lanes hold the same table. Software loads a phase as four 32-bit words; the
write of the fourth commits all eight taps to the four macros at once (to the
one pair at one lane). The interface description gives the addresses and the
access rules.

Enables and aborts
------------------

SP_ENABLE and KS_ENABLE are part of the set. A commit that sets an enable
starts the pass hunting for a frame. A commit that clears an enable aborts the
pass at once: no further input beat is accepted, the phasors, positions and
queued sets are discarded, and beats already accepted finish at the output
under the stream rules (``_tvalid`` is never withdrawn). In the keystone pass
the input already taken is discarded instead, and the beats that the reader
has already issued come out in order. An output chirp or frame can therefore
end without its ``_tlast`` or frame. Clearing either enable empties the queue
of sets between the passes, so to recover from a fault software aborts both
passes together and enables them again.

Resets
------

``rst_n`` resets the core (clk domain). It asserts asynchronously and
deasserts through a reset synchronizer in clk. The synchronizer's output closes
the stream handshakes at once. Two plain flops of clk resample it and a third
register drives the core's synchronous reset, so no synchronous logic sees the
asynchronous edge and the whole core enters reset at one edge, the fourth or
fifth clk edge after ``rst_n`` asserts. ``hresetn`` resets the fabric side
(hclk domain). It deasserts synchronously to hclk, as AHB-Lite defines it, and
the AHB front end takes it directly. Every other register resets
synchronously, because ASAP7's scan flops have no reset pin. Every branch clock
gate is open while its domain is in reset, so that gated registers see edges.

Each side learns of its partner's reset through a reset synchronizer in its own
clock that the partner's reset clears asynchronously, followed by two plain
flops of its own clock before any logic uses it (so that no synchronous logic
sees an asynchronous edge). While either side is in reset, both sides hold
their request, acknowledge and event toggles and their edge detectors at 0.
The toggle synchronizers have three flops, one more than the partner-reset
path, so the partner's reset is always seen before its cleared toggles are.

``rst_n`` alone
    The core returns to idle with the reset set (both passes disabled). Stream
    ``_tready`` and ``_tvalid`` fall as soon as ``rst_n`` asserts and stay low
    while the core is in reset, so no beat moves at a clk edge at which
    ``rst_n`` is low. Beats that the core holds when ``rst_n`` asserts are lost.
    The fabric side sees the core in reset (STATUS.CORE_IN_RESET), sets the
    CORE_RESET event, ends a pending commit or coefficient access (the commit
    is dropped, an access waiting in wait states gets ERROR), and answers every
    access that needs the core with ERROR until the core is out of reset. The
    shadow registers keep their values, so software commits again afterwards.

``hresetn`` alone
    The register file returns to its reset values and ``irq`` falls at the
    second hclk edge after ``hresetn`` asserts. The core keeps its committed
    set and finishes its frames with it. Events that occur while the fabric
    side is in reset are lost.

Both together
    Everything returns to its reset state. CORE_RESET is set only by a core
    reset that begins while ``hresetn`` is high, after the second hclk edge
    that follows its rise. A core reset that outlasts a fabric reset therefore
    sets nothing.

Minimum length
    Each reset must stay asserted for at least 20 ns in functional mode, or 8
    cycles of the slower clock in any mode. The longest chain it must clear is
    the partner's view of it: reset synchronizer (2 cycles) and two resample
    flops (2 cycles) in hclk, then the clearing of the toggles (1 cycle), which
    is 5 hclk cycles or 12.5 ns. The core's own reset reaches its registers
    within five clk edges, its pipelines clear in one edge each, since every
    gate is open during reset, and 20 ns is 28 clk cycles.

In ``test_mode`` the synchronized resets follow the reset ports and every
clock gate is enabled by ``scan_en``.

Timing figures
--------------

Spectral latency
    Cycles from the edge that accepts an input beat to the edge after which its
    output beat is valid on ``spec_out``, with ``spec_out_tready`` high. The
    limit is 8; the pipeline takes 6.

Keystone latency
    Cycles from the bank read of a beat's taps to the edge after which the beat
    is valid on ``ks_out``. A bank read of output chirp m can be issued no
    earlier than 3 cycles after the edge that accepts the last input beat of
    chirp b + min(m+5, M-1) (skid register, write register, write). The
    testbench therefore measures the cycles from that accepting edge to the
    first output beat of chirp m and subtracts 3, which bounds the latency from
    above. It takes chirps with m+5 <= M-1 only, because every later chirp of
    the frame waits for the same chirp M-1. The limit is 12; the pipeline
    takes 8.

Chirp cycles
    Cycles between the first output beats of successive chirps of a pass in
    steady state, with both streams at full rate and N = 512. The limit is 256.

Idle
    Configured and enabled, both clocks running, no stream traffic. Every
    branch gate is closed, so only the ungated part of clk (about 1,700 flops:
    the stream skids, the pass controllers and their queues, the core side of
    the crossings, the gate enable registers and the synchronizers) and the
    hclk domain are clocked. The phasor FIFOs fill after each commit and then
    stop.

One lane
--------

``LANES`` is a parameter of the top module. The block is planned and laid out
at 2, and the one-lane derivative below is laid out at 1. Elaboration stops with an error at any other
value. At one lane each pass has a single datapath that handles one sample a
cycle, so a pass needs two cycles for a beat and 512 cycles for a chirp of 512
samples. The function is the same bit for bit, so the reference model does not
depend on ``LANES``, and the registers and events are as described above.

The streams keep their beats of two samples, so each input port takes at most
one beat every two cycles. ``spec_in_tready`` and ``ks_in_tready`` are low in
the cycle after every edge that accepts a beat, on top of every other reason
to hold them low. With a steady input the spectral port takes a beat on every
other edge. The keystone port does the same while the writer has room, and
stalls once the writer is ten chirps ahead, as at two lanes.

The spectral pass keeps one CORDIC and one lane. The phase generator still
steps two bins at a time, but issues at most every other cycle. The CORDIC
takes the even phase of a beat in one cycle and the odd phase in the next, and
the store keeps both phasors of 16 beats, as at two lanes. The lane takes the
even sample of a beat at the edge that moves it out of the input skid and the
odd sample at the next edge on which the lane advances. The output beat leaves
with the odd sample's result, one stage later than at two lanes.

In the keystone pass the writer still writes a whole beat in one cycle. The
reader issues every beat twice, first with the even sample's positions (lane
0's at two lanes) and then with the odd sample's (lane 1's). Each issue
enables the banks of both samples' unmasked taps, the same enables as at two
lanes, and reads the coefficient phase of its own sample. The crossbar takes
the even or odd half of each bank word. One lane needs one
coefficient pair, two 128x64 macros, so the block holds 18 macros in all.

For example, with N = 512 and both streams at full rate, the spectral port
takes beats on alternate edges and ``spec_out`` sends one every two cycles,
so the first output beats of successive chirps are 512 cycles apart. The
timing figures at one lane, measured as in Timing figures, are:

=========================== ========== =========
figure                      two lanes  one lane
=========================== ========== =========
samples a cycle in a pass   2          1
chirp cycles (N = 512)      256        512
spectral latency (cycles)   6          7
keystone latency (cycles)   8          9
coefficient macros          4          2
=========================== ========== =========

The spectral beat waits one cycle for its odd sample's result. The keystone
beat waits one cycle for its odd sample's read, which is issued a cycle after
the even one. The latency limits stay at 8 and 12 cycles, and the limit on
chirp cycles is 512 at one lane. The one-lane column comes from the
testbench's workload run at ``LANES`` = 1 (``make bench-lanes1``, which runs
all eleven runs of the bench at one lane in the simulator). The two-lane
block's sign-off runs the bench at two lanes, and the derivative's at one lane
(all twelve runs of the patched bench).

Synthesis was run at both sizes on the RTL of run 14 (commit 603bc04 and
later), at the slow corner with the flow's settings. At one lane it gives
50,256 cells, against an estimate of about 50,000. The one-lane RTL changed no
gate of the two-lane netlist (synthesis gave run 13's netlist byte for byte
before the coefficient address fix). No layout has been built at one lane, so
its timing after placement and routing is unknown.

================================= ========== ==========
synthesis (run 14's RTL)          LANES = 2  LANES = 1
================================= ========== ==========
cells                             69,460     50,256
registers                         13,463     10,805
macros                            20         18
area with macros (um2)            22,579     19,048
worst setup slack at SS (ps)      -118       -198
================================= ========== ==========

The worst path lies in a CORDIC stage at both sizes. At two lanes the layout
closes it. The one-lane derivative below is the first layout at one lane.

One-lane derivative
~~~~~~~~~~~~~~~~~~~

The one-lane derivative (level ``windermere_one_lane``) is a block of its own
for the SoC's lower-cost variant. It has the two-lane block's function from
release 1.2, including the saturation events, and the same clocks, modes,
ports, pin sides, port budgets, routing layers and IR-drop limit. Its limit on
chirp cycles is 512; the latency limits stay at 8 and 12 cycles.

Its RTL is release 1.1's with the saturation patches of release 1.2 and two
patches of its own: the top's ``LANES`` default becomes 1, and the testbench
takes one lane as its own setting and instantiates the design with no
parameter. Sign-off builds the bench, the RTL and the flat netlists with no
parameter override (a flat netlist's top has none), so the default is how
``LANES`` reaches 1. Synthesis also passes ``LANES`` = 1. ``make`` builds the
copy from committed files in ``build/one_lane`` and leaves the two-lane
sources untouched.

============================== ============
synthesis of the derivative    one lane
============================== ============
cells                          50,006
registers                      10,850
macros                         18
area with macros (um2)         19,055.1
setup at SS, estimate (ps)     -75
============================== ============

Synthesis estimates the wires, the clock tree and the port buffers, and its
worst path ends at ``ks_out_tdata`` from the output buffer's read pointer. At
two lanes the same estimate was short by a similar amount and the layout
closed it with sizing and a few SLVT cells. The derivative has no timing plan
of its own beyond that: its first layout (run 21) met setup at SS with
18.5 ps in hand in sign-off, with 5.2% SLVT cells.

Outline
^^^^^^^

The outline follows the two-lane block's rule. The cells take 8,150.1 um2
with every flop at its scan twin's size, and the 16 window banks and 2
coefficient macros 11,958.1 um2, so 62% gives a core of 32,432 um2. At 1.5:1
that is 147.04 um wide, which is 2,723 sites (147.042 um), and 1.5 times that
is 220.56 um, rounded to 817 rows (220.590 um). With the 2.16 um margin the
die is 151.362 x 224.910 um (34,043 um2). These figures are fixed in the
derivative's floorplan script, which prints the derivation beside them. The
derivative's locked limits hold the die area as a sign-off goal (at most
34,043 um2), judged on the routed block, and the floorplan check holds the
die, core and macro count to the fixed figures.

Floorplan
^^^^^^^^^

The two-lane block's topology still follows from the data flow at one lane.
Every issue of the one keystone lane reads a window of nine consecutive banks
out of sixteen, and the lane reads each bank word twice (even sample, then odd
sample), so all sixteen read registers feed one datapath. Four columns of four
banks around a central spine keep every bank within about 130 um of wire of
the tap band at the centre of the stack, and the bank order of the two-lane
block again spreads each window over the columns (two or three banks from
each). What changes is the spine, which holds one lane instead of two, and the
west strip, which holds one spectral lane and one CORDIC.

================== =========================================================
x on the die (um)  content
================== =========================================================
2.16 to 28.08      west strip: keystone skids, writer and output at the south
                   end, the spectral skids, lane and CORDIC from y = 60 um
                   northwards
28.08 to 44.80     outer-west bank column, mirrored so that the pins face east
44.80 to 59.92     channel with those banks' read registers
59.92 to 76.64     inner-west bank column, pins east
76.64 to 100.64    spine: the inner banks' read registers, the crossbar and
                   the keystone lane
100.64 to 117.36   inner-east bank column, pins west
117.36 to 132.48   channel
132.48 to 149.20   outer-east bank column, flush with the core edge
================== =========================================================

The spine is 24 um wide from macro edge to macro edge, with 22.92 um of rows
between the halos. The lane's tap band has eight columns of 32 bits,
about 2.4 um apart, so the crossbar's select and the K3 logic fit between
them as in the two-lane spine (about 1.9 um a column there). The channels keep
14.04 um of rows between their halos. What is left of the core's width west
of the outer-west column, 25.92 um, is the west strip. The banks stand in four
tiers of 43.2 um from the south core edge (y = 2.16 um on the die) up to
y = 173.76 um. Bank k stands in tier k / 4 and in column k mod 4 of the order
inner-west, inner-east, outer-west, outer-east:

====== ============ ============ ============ ============
tier   inner-west   inner-east   outer-west   outer-east
====== ============ ============ ============ ============
3      12           13           14           15
2      8            9            10           11
1      4            5            6            7
0      0            1            2            3
====== ============ ============ ============ ============

Any nine consecutive banks (mod 16) then take three banks from one column and
two from each of the others. The coefficient macro of taps 0 to 3 sits over
the inner-west column and that of taps 4 to 7 over the inner-east column,
both 2.16 um above the top bank (y = 177.12 to 198.72 um) and facing the
spine, because the tap band's west half takes taps 0 to 3 and its east half
taps 4 to 7. Above the stack, 49 um of rows up to the core's top edge hold the
phase generator, the rest of the spectral pass, and the AHB slave and
crossings under the north pins. Above the coefficient macros' halos 23.4 um
of full-width rows remain.
Macros keep halos of 0.54 um at their sides and 0.60 um above and below, where
no row remains.

The pins keep the two-lane block's sides and order: the keystone ports at
y = 2 to 59 um on the west edge, the spectral input up to mid-height and the
output above it, and on the north edge ``clk`` over the spine centre
(x = 88.6 um), the reset, test and scan ports west of it and AHB-Lite,
``hclk``, ``hresetn`` and ``irq`` east of it. That is 272 pins on the 224.9 um
west edge and 109 on the 151.4 um north edge, at 2 tracks or more apart.

The power grid is the two-lane block's pattern on the smaller outline: M1 and
M2 followpins, M5 and M6 straps every 5.4 um (M5 over the macros to reach
their M4 pins), M7 every 10.8 um, and M8 and M9 every 21.6 um as the supply
pins.

Slices, scan and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slice script places 16 read columns of 64 bits beside their banks' read
pins, the lane's 8 tap columns of 32 bits across the spine at the height of
the stack's centre, and its adder-tree words above them, eight columns a
band: 2,218 registers in 55 columns.

The chains are stitched after global placement as at two lanes: seven on clk
of about 1,441 flops each and one on hclk of 696 flops. The 62 synchronizer
flops stay off the chains.

The clock tree has the two-lane structure with 23 branch gates: 16 window
banks, 2 coefficient halves, the phase generator and CORDIC, the spectral
lane, the keystone writer, the reader and the keystone lane. The free part of
clk keeps about 1,690 registers, the same as at two lanes, because the stream
skids, the pass controllers and the synchronizers do not shrink with the
lanes. Idle power is therefore about that of the two-lane block (5.5 mW on
run 14), while full load falls with the gated registers (about 8,400 against
11,100) and the datapath. We expected full load near 50 mW and an idle ratio
near 11%, against the limit of 15%. The ratio is measured as at two lanes:
standard-cell power at TT on the routed derivative's database and parasitics,
with the activity of the one-lane bench's sustained workload run on its
routed netlist (full-load window, then the idle window). On run 21 full load
came out lower than expected, 42.6 mW, with idle at 5.50 mW, so the ratio is
12.92%. The slice check also runs on the routed derivative.

Clocking
--------

============ ========= ============== ========================================
clock        period    sinks          tree
============ ========= ============== ========================================
clk          709 ps    12,746 flops,  root near the core centre, branch gates
                       20 macros      four levels below the port, macro branch
                                      built early
hclk         2.5 ns    717 flops      small tree below the north edge
============ ========= ============== ========================================

The sink counts are those of the released layouts (release 1.0, run 14, and
release 1.1, run 19, which share the netlist), counted by branch in the flow's
branch report after the post-route repair. Of the 12,746 clk flops, 1,674 hang
on the free tree and 11,072 behind the 25 branch gates (138 in each window
bank, 121 in each coefficient half, 2,996 in the keystone lanes, 1,863 in the
reader, 43 in the writer, 1,100 in the spectral lanes and 2,378 in the phase
generator and CORDICs). Together with hclk's 717 they are the 13,463
registers that synthesis gives. The plan had estimated 11,000 and 1,500.

The two clocks are asynchronous. Every signal that crosses between them goes
through a synchronizer (two flops for levels, three for toggles) or is data
held stable under a request and acknowledge handshake. In shift mode both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. There are eight
scan chains, seven on clk and one on hclk, so that no chain crosses clocks.
Reset synchronizer flops stay off the chains.

Branch gates cover the phase generator and CORDICs, the spectral lanes, the
keystone writer, the keystone reader and lanes, the coefficient macros and
each window bank, 25 gates in all. Each gate's enable comes straight from a
register that is set one cycle ahead, because a gate high in the tree sees an
early clock and leaves little time for enable logic. There are no leaf gates.
Registers with enables hold their value through a multiplexer, since synthesis
runs without clock-gate inference.

The gates sit high in the tree but not near its root buffer. The flow starts
every gate at the root, and the tree builder moves each one towards the
registers it clocks. On run 14, 24 of the 25 gates ended within 16 um of
their registers' centroid (bank 0's 42 um from registers spread over 161 um).
The tree reaches a gate through the free tree, four or five buffers below the
clk port, while the gate's registers sit seven to ten buffers deep. At TT a
gate's clock arrives about 135 ps after the port and its registers' about
268 ps, so the gate is early, as planned, while its gated branch stays short
and local. Held at the root, the SRAM branches grew long and their offsets
spread from 16 to 88 ps at FF, which cost 744 hold buffers on the SRAM inputs.
Placing the gates at the root buffer would save little in any case: on run 14
the free wires that lead only to gates take 0.09 mW in idle (the idle-ratio
run of run 14, split below).

============================================== ======= ========= =========
idle power at TT on run 14 (standard cells)    cells   mW        share
============================================== ======= ========= =========
clk root tree, wires leading only to gates     6       0.089     1.6%
clk root tree, rest                            100     1.619     29.4%
registers on the ungated clk root              1,674   2.987     54.3%
hclk domain (tree, registers, logic)           2,608   0.515     9.4%
gated branches (gates, trees, registers)       11,499  0.048     0.9%
data logic                                     65,796  0.247     4.5%
total                                          81,683  5.505     100%
============================================== ======= ========= =========

Idle power is therefore the free part of clk and the hclk domain. At full load
the same database takes 66.535 mW, so idle is 8.27% of it. The clk root tree
costs the same in both windows (1.708 mW), and the gated branches rise from
0.05 to 33.4 mW.

A window bank's enable register is the one place where a port reaches a gate
enable. The writer takes a beat from the input skid in the cycle after the
beat entered it, so the bank's input registers load at the end of that cycle
and the bank's gate must already be open then. Its enable register is
therefore set at the end of the cycle in which the beat is taken at the port,
from ``ks_in_tvalid`` and ``ks_in_tready`` themselves. Taken from the skid's
own count, the need would open the gate one cycle later. Every beat that finds
the skid empty (the first of a burst, or any beat after a gap in the stream)
would then wait a cycle before its write, and the writer would have to check
the gate's state before each write. Steady streaming would keep its rate, but
the pass would lose a cycle at every gap, so we keep the port term. The path
has the stream's 429 ps inside the block (709 ps less the 280 ps outside),
counted from the clock's arrival at the port registers. On run 14 it takes
309 ps through ten cells (port buffer, inverter pairs that fan the handshake
out to the sixteen banks, and the need logic), and the bank's enable register
is clocked 55 ps earlier than the register that the port budget counts from.
It is the block's worst setup path at SS, with 9.5 ps in hand.

From release 1.1 each window bank's enable register takes its clock through a
buffer of its own after the tree is built, about 20 ps later at SS. Sign-off
asks registers on port paths to stay within 5% of the period (35.5 ps) of the
mean arrival; on run 19 bank 7's enable register is the latest of them, 29.6 ps
after the mean at SS. The cost is hold at its D pin (over 25 ps left at FF on run 19)
and setup on its own path to the gate's enable pin (over 160 ps left). On
run 19 the worst path from ``ks_in_tvalid`` into these registers keeps 26.1 ps
(the flow's timing, as the run record of release 1.1 gives it), and the
block's worst setup paths are CORDIC stages.

The tree builder does not know that limit, and a later layout can hang an
enable register on a slow leaf. So the post-route stage measures the 16
registers last, and one within 1 ps of the limit or over it gets a stronger
drive on the nearest buffer of its clock path that can bring it 3 ps under.
The register keeps its leaf, so the late clock that its own D path may rely on
shrinks only as far as needed. In run 32 a BUFx4 leaf that drives the delay
buffers of banks 3 and 7 became a BUFx4f, and bank 3 went from 39.3 to 26.6 ps
after the mean (the flow's timing).

Both macros have only a typical timing view, which sign-off derates by 10%.
Their inputs need 55 ps of hold at every corner. We build the macro branch of
the clock tree early (about 45 ps at FF, 75 ps at SS) so that skew, not a
buffer on each of the 1,476 macro inputs, meets most of that hold. The K0
stage, whose registers drive the macro inputs, pays for the offset and keeps
about 450 ps, and the read path gains it.

Sizes and margins
-----------------

At SS, 709 ps less 25 ps of uncertainty and the 5% derate leaves about 640 ps
for clock-to-Q, logic and setup. In LVT at SS a full adder's sum takes about
100 ps, a scan flop's clock-to-Q about 70 ps and its setup about 30 ps, so a
stage holds at most three levels of 3:2 compression or one 32-bit add. The
spectral lane sums about 17 rows a component (six levels, two stages), and the
keystone lane about 56 rows (nine levels, three stages). The two recurrences
are single-cycle loops with one carry-save row and one fast adder, 32 bits
for the phase and 40 bits for the position.

The macros take 12,680 um2: 16 window banks of 16.72 x 42 um and 4
coefficient macros of 16.72 x 21.6 um.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, with its long side
on the west where the FFT engine abuts. The starting utilization of 62% fixes
the outline. The streams' pins sit on the west edge, the keystone ports at the
south end (y = 0 to 60 um) and the spectral ports from y = 60 um northwards.
AHB-Lite, the clocks, the resets, ``irq`` and the scan ports sit on the north
edge. Signals are routed on M1 to M7, and M8 and M9 carry the SoC's power.

The sixteen window banks stand in four columns of four from the south core
edge, two columns on each side of a central spine:

============== =============================================================
x from west    content
============== =============================================================
0 to 26 um     keystone skids, writer and output at the south end, spectral
               skids and pass from y = 60 um northwards
26 to 43 um    outer-west bank column, mirrored so that the pins face east
43 to 57 um    channel with those banks' read registers
57 to 74 um    inner-west bank column, pins east
74 to 110 um   spine: the inner banks' read registers, the tap crossbar and
               both lanes' datapaths
110 to 127 um  inner-east bank column, pins west
127 to 141 um  channel
141 to 158 um  outer-east bank column, flush with the core edge
============== =============================================================

Above the bank columns the spectral pass continues over the west columns.
Lane 0's coefficient pair sits over the inner-west column and lane 1's over
the inner-east column, both facing the top of the spine. The AHB slave and
the crossings sit under the north pins. No region is planned above 65% cell
density. Macros block M1 to M4 only, so the crossbar's wires run over the
columns on M5 to M7. The channels are 14 um wide, the least width that still
gets tap cells.

Each bank read register is a 64-row column beside its macro's ``rd_out``
pins, bit 0 at the bottom as the pins run. The spine holds the lanes' columns
in tiers: the tap operand band (16 columns of 32 bits) at the centre of the
bank stack, lane 0 west of lane 1, and the adder-tree bands above it. The
slice script places every column FIXED after the floorplan and before global
placement, and the rest of the logic is placed around them.

The power grid has M1 and M2 followpins, M5 and M6 straps (M5 also over the
macros to reach their M4 pins), M7 straps, and M8 and M9 straps in the SoC's
pattern as the block's supply pins.

Release 1.2: saturation events
------------------------------

Release 1.2 tells software which frames clipped. Each pass gets a sticky event
bit (EVENTS[7] SP_SATURATION, EVENTS[8] KS_SATURATION, with IRQ_ENABLE[8:7]),
set when a beat that the pass sends out holds a sample whose rounded I or Q
sat() changed. The interface description gives the bits and when each is set
(section Saturation events). Release 1.1 is signed off and integration holds its
views, so the change is a functional ECO on release 1.1's routed database. The
RTL, bench and scripts of release 1.1 stay as they are and still build run 19;
the ECO's RTL, model and bench changes are patches that make applies to a copy.

Function in the RTL
~~~~~~~~~~~~~~~~~~~

Every new signal starts from registers that release 1.1 already has, and ends
in a new register, so that no released path gets logic added inside it.

============================== ======================================== =====================
new register                   loaded from                              clock
============================== ======================================== =====================
lane ``saturated_q``           the rounded sums (bits 17:15 of I and Q  spectral lane gate
(spectral, one a lane)         of ``tree_s4_q``), with ``advance``      (as ``result_q``)
lane ``saturated_q``           the rounded sums (bits 19:15 of I and Q  keystone lanes gate
(keystone, one a lane)         of ``tree_k6_q``)                        (as ``result_q``)
output skid ``entry_q[e][67]`` spectral: the OR of the lanes' flags as  clk (spectral),
(both passes)                  the beat enters; keystone: the flag of   reader gate (keystone,
                               the beat leaving the output buffer, or   as the skid's other
                               of the result passing straight in        bits)
``entry_saturated_q[10:0]``    the flag, as the beat enters the         keystone reader gate
(keystone output buffer)       keystone output buffer
``saturation_q`` (each pass)   flagged beat moving at the output        as ``frame_done``
                               (``_tvalid``, ``_tready``, bit 67)
``toggle_q``, ``pending_q``    ``saturation_q``, two new event kinds    clk (free)
[6:5] of the event crossing    of the crossing
synchronizer stages            three flops each way for each kind       hclk / clk
``seen_q[6:5]``                arrived toggles                          hclk
``events_q[8:7]``,             as bits 6:0, RW1C and RW                 hclk
``irq_enable_q[8:7]``
``rdata_high_q[1:0]``          EVENTS or IRQ_ENABLE bits 8:7 of the     hclk
                               read view, loaded as ``rdata_q``
============================== ======================================== =====================

A rounded sum is 18 bits wide in the spectral pass (33 bits less 15 of
fraction) and 20 bits in the keystone pass (31 less 11), and sat() changes it
unless every bit from bit 15 up is equal. The keystone test therefore looks at
five bits of each component: with all eight taps at -2048 and every sample at
-32768, the rounded sum is 2^18, whose bits 17:15 are all 0.

At one lane the even sample's flag waits in ``even_saturated_q`` beside
``even_result_q``, and the beat's flag is the OR of both. The flag travels
with its beat through the output skid (bit 67) and, in the keystone pass,
through the 11-entry output buffer in registers of its own, so that it is judged
where the beat moves and back-pressure, aborts and resets treat it exactly as
they treat the beat. The keystone buffer's entries keep their names, since the
ECO matches registers by name.

Three released paths must change, because the new bits leave the block on
released ports. ``irq_q`` now covers all nine EVENTS bits, so its D input gets
one OR gate that adds the enabled bits 8:7, taken from the D inputs of the new
EVENTS and IRQ_ENABLE registers. ``irq`` thus stays a single register and
cannot glitch. ``ahb_hrdata[8:7]`` become ``rdata_q[8:7]`` OR ``rdata_high_q``,
with one OR gate between each released register and its port buffer. All
three are in hclk, where the paths keep more than 500 ps. Everywhere else new
logic only adds loads to released nets: the top bits of each rounded sum (12
flop outputs in the spectral pass, 20 in the keystone pass), ``advance`` and
the output skids' pointers, counts and ``_tready`` inputs, the keystone
buffer's pointers and push, the event crossing's holds and the register file's
write and read decode.

The new event kinds cross exactly as the released ones do. While either side
is in reset the toggles, pending flags and edge detectors of both kinds are
held at 0, so a fabric reset leaves no pending saturation behind it, and a core
reset can lose an event that had not crossed yet (the interface description
says so).

The ECO adds 45 registers: 25 on clk, 8 on hclk and 12 synchronizer stages.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional ECO is a scripted stage of its own on release 1.1's routed
database (the post-route repair stage of the released flow is already called
``eco``, so the functional one is called ``saturation``). Its steps:

1. The patched RTL is synthesized with the released synthesis script. Its new
   registers are those whose names release 1.1 lacks. For each, the stage
   copies the fan-in cone of its D pin from that netlist into the database, up
   to registers and ports that both netlists have, with new instance and net
   names. A cone input on a released register or on an input port's buffer
   reads that net through a tap, a buffer of its own placed beside the net's
   driver, so that the released path sees one more pin and no long wire. The
   OR gate at ``irq_q``'s D input and the two at ``ahb_hrdata[8:7]``, ahead of
   each port buffer, are added by hand, so that every released cell keeps its
   loads.
2. New registers are scan flops (SDFH), like the released ones, except the
   synchronizer stages, which stay plain flops and off the chains as the
   released synchronizers do. Each scan flop is stitched into an existing chain
   of its own clock (chain 7 for hclk, chains 0 to 6 for clk), ahead of the
   nearest released scan flop on its own clock leaf, and takes that flop's
   ``scan_en`` net. Slice registers are passed over, so that each slice keeps
   its bits next to each other on the chain, and no clk chain takes more than
   twelve new flops, so that the clk chains stay within 1% of each other. Each
   new flop inverts the chain after it (SDFH has only QN), so the stage writes
   the chain table anew, and the scan shift traces the polarity from the
   netlist as before.
3. Each new register is clocked from the nearest leaf net of the existing
   tree below the same clock gate as its RTL register (the clk or hclk free
   tree where the RTL has no gate). A leaf here drives at least four register
   clock pins, which leaves out the window banks' enable registers and their
   private buffers (their port skew is the closest to sign-off's limit). No
   clock tree cell is added, moved or resized.
4. New cells are placed in free sites next to the cells that they connect to.
   Fillers and decaps in the way give way and come back where room is left;
   every released cell is locked. Only the touched nets (new nets and released
   nets that gained a pin) are routed again, incrementally.
5. Hold ends under 10 ps on new cells, or on chain links that a new flop
   drives, get a buffer in front of the pin, in free sites. No released cell is
   resized or buffered.

Ports, pins, the outline, macros, the power grid, the slice registers and the
clock tree stay where they are. Sign-off's configuration windermere-eco holds
the ECO's database to release 1.1's (ports, pins, pin order, outline and
placement, with each removed filler or decap listed), proves the ECO's netlist
equal to the synthesis of the patched RTL and to the patched RTL, and runs the
patched bench. Its own targets are no moved cell, worst setup at SS of at
least +9.5 ps and worst hold at FF of at least +7.9 ps (release 1.0's), SLVT at
most 12% and the idle ratio within the specification's 15%.

Speed grade at 1.6 GHz
----------------------

The radar SoC's premium variant runs the datapath clock at 1.6 GHz (625 ps at
SS, 0.63 V, 100 C), and takes Windermere-RVP as a drop-in part. The grade is
the two-lane block with release 1.2's function (saturation events), laid out
anew at the shorter period with the two-lane block's outline, pins and pin
order, macro places, supply pattern and routing layers, so that the SoC's
floorplan does not change. Everything else in the requirements stands: hclk at
2.5 ns, scan shift at 100 MHz on 8 chains, 25 ps and 8 ps of uncertainty, 5%
OCV, stream budgets of 280 ps and AHB-Lite budgets of 1.25 ns, the SLVT, idle
and IR limits, the latency and chirp limits and the bit-slice placement. Its
sign-off level is ``windermere_1600``, its build folder ``build/grade`` and its
make targets ``grade-*``. The grade's RTL, model and bench are release 1.2's
(the patches of the saturation ECO on a copy); any change of its own would be
a further patch under ``eco/grade``, applied after them.

Stage budget
~~~~~~~~~~~~

At SS, 625 ps less 25 ps of uncertainty leaves 600 ps. The late derate of 5%
on the launch clock's uncommon part and on the data path, and the early derate
on the capture clock's, take about another 35 ps on a path inside one branch
of the tree, so about 565 ps are left for clock-to-Q, logic and setup, against
about 640 ps at 709 ps. Taking a scan flop's clock-to-Q as 70 ps and its setup
as 30 ps, a stage holds about 465 ps of logic, against 540 ps: a full adder's
sum at about 100 ps in LVT gives four levels of 3:2 compression, or one 32-bit
add with a little logic on either side. Wires and the buffers that repair
adds come out of the same budget.

============================== ============ ============
figure                         709 ps       625 ps
============================== ============ ============
after uncertainty              684 ps       600 ps
clock-to-Q, logic and setup    about 640 ps about 565 ps
logic alone                    about 540 ps about 465 ps
stream path inside the block   429 ps       345 ps
stream path after uncertainty  404 ps       320 ps
stream path after derates      about 370 ps about 285 ps
============================== ============ ============

A stream path starts at the mean clock arrival and ends at a register of the
same tree, and the two share no part of it that the timer credits back. The
5% derates therefore apply to the whole insertion delay on both sides, about
35 ps at SS, and about 285 ps are left for the port buffer, the logic and
setup.

Trial at 625 ps
~~~~~~~~~~~~~~~

Run 22 synthesized release 1.2's RTL with the two-lane settings and the
grade's constraints, and took it through the two-lane flow unchanged: the
floorplan and macro places, scan swap and slices, placement with repair, scan
stitching, the clock tree with its repair, routing, and the post-route repair
with power recovery. Synthesis gives 69,487 cells (70,040 at 709 ps; the
ceiling is 113,000), and its own estimate misses 625 ps by 146 ps. The table
gives the worst setup slack by class at SS, as the flow's timer reads it:
zero-wire timing of the synthesized netlist at each period, then the grade's
placement (ideal clocks), the tree and the post-route repair (extracted
wires). The last column counts that stage's endpoints within 31 ps (5% of the
period).

=============================== ======== ======== ======= ======= ======= =====
class (worst endpoint)          synth    synth    placed  tree    routed  <31 ps
                                709 ps   625 ps   625 ps  625 ps  625 ps  routed
=============================== ======== ======== ======= ======= ======= =====
CORDIC stage (``y_q[3]``)       -29.5    -168.0   +11.0   +9.3    +8.5    382
bank gate enable (``enable_q``) +64.6    +1.3     +26.1   +7.5    +11.2   15
keystone tree (``tree_k3_q``)   +83.3    +27.8    +18.1   +18.5   +14.1   512
tap band (``tap_q``)            over 200 over 200 over 43 over 27 +14.8   165
position loop (``acc_q``)       +33.8    +10.3    +14.7   +17.2   +14.9   88
phase loop (``step_q``)         +46.1    +7.8     +14.8   +17.4   +15.2   26
spectral tree (``tree_s2_q``)   +42.4    +19.0    +15.1   +17.0   +16.2   159
frame queue (``entry_q``)       +55.1    -33.0    +21.7   +17.1   +20.9   86
=============================== ======== ======== ======= ======= ======= =====

Before layout, the CORDIC stage (two iterations, so two dependent 20-bit
additions whose second operand waits on the sign of the first angle sum) is
the one stage that clearly no longer fits, with 168 ps missing. The frame
queue misses 33 ps through its write multiplexer, and the bank gate enable
path, the keystone tree and the two recurrences keep less than 30 ps. Repair
at placement closes every class by sizing, buffering and threshold swaps
(52,247 cells changed, 40,065 of them to another threshold), so that the
placed block has +11.0 ps, inside
the 31 ps that the plan asks of it before the pipelines are cut again. The
tree takes a little from the gate enables (the branch gates' enable registers
see the gates' early clock) and the routed block keeps +8.5 ps at SS and +9.8
ps of hold at FF, with no router violation. What that costs: 11,163 SLVT cells
of 84,095 (13.3%, against 7.5% in release 1.2 and the limit of 28%), and
12,555.5 um2 of standard-cell area as the flow counts it after recovery, 2.5%
more than release 1.2's 12,253.9 um2.

Pipelines
~~~~~~~~~

The datapath stages keep their cuts, since the trial closes them without a
new stage. The CORDIC stage fits only with its adders in SLVT and the real
clock costs (its worst path holds 497 ps of logic in 18 SLVT cells, 32 ps over
the budget above), and the keystone tree, the tap band and the reader's queue
close only after the post-route repair, so these are the stages to watch. The
phase and position recurrences stay single-cycle loops.

The one pipeline that changes is the keystone input. Each window bank's gate
enable register and the writer's gate enable register took the port handshake
(``ks_in_tvalid`` and ``ks_in_tready``), so that a beat entering the input skid
found the gates open when the writer took it one cycle later. At 625 ps those
paths kept only 11 to 13 ps even with the bank registers clocked through a
buffer of their own (28.9 ps later), and that buffer put seven of them 32 to
41 ps after the mean clock arrival, over the 31.25 ps that sign-off allows at
port registers (run 22). We put a write stage, a second two-entry buffer like
the input skid, between the input skid and the writer. A beat now waits one
cycle in it, so every gate that the writer and its bank need is enabled from
the skid's and the stage's valid registers, no port reaches a gate enable
register, and the delay buffers go.

================================= ==================== ====================
what                              two-lane block       grade
================================= ==================== ====================
input skid to writer              direct               write stage between
bank and writer gate need         port handshake,      skid or stage holds
                                  or skid holds a beat a beat
bank enable register clock        own delay buffer     tree leaf
keystone latency, as benched      8 cycles             9 cycles
spectral latency                  6 cycles             6 cycles
chirp cycles, each pass           256                  256
================================= ==================== ====================

Nothing changes at the ports: ``ks_in_tready`` still comes from the input
skid's own registers, both buffers take a beat every cycle, and a beat is
written with the bank and word that the writer would have given it one cycle
earlier. The writer still meets each beat with the state that the beat before
it left, so the banks that the gate need opens (the current chirp's bank and,
after a last word, the next one) are the right ones for the beat that follows.
Reads keep their relation to the writes, because the reader watches the
writer's own chirp count. The bench's keystone figure is counted from the edge
that accepts a chirp's last input beat, less the three cycles of the skid, the
write register and the write; the write stage adds a fourth cycle there, so
the bench reports 9 cycles while the pipeline from bank read to output still
takes 8. Both are within the limit of 12. After either reset every gate is
open, and an abort drains the stage through the writer as it drains the skid,
so the first beat of the next frame meets the same rules as before. The stage
adds 138 registers on the free clock, which raise idle power a little.

Should sign-off find a class that the layout cannot close, these are the
further re-cuts, in the order we would take them, with what each does at the
ports:

- CORDIC: one iteration a stage, sixteen stages. The phasor latency goes from
  10 to 18 cycles, more than the 16-entry phasor store can cover at one phasor
  a cycle, so the store grows to 32 entries, with 6-bit counts, 5-bit pointers
  and a 6-bit frame count, since one-beat frames can have 32 phasors and 32
  frames outstanding. Nothing changes at the ports, but the first beat after a
  commit waits 8 more cycles for its phasor.
- Frame queue: the queue's write data gets a register of its own, so a frame's
  set enters the reader's queue one cycle after the writer pops it. The pending
  push counts towards the queue's full flag and an abort clears it, so that a
  second one-beat frame cannot overfill the queue and an aborted set cannot
  land after the flush. The reader starts a frame one cycle later only where
  it waits for that set.
- Keystone tree: K3 gives its last compression level to K4, which then holds
  four levels, within the budget above. No stage is added, so the latency and
  the output buffer stay as they are.

Figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================= ============ ============
figure                                            709 ps       625 ps
================================================= ============ ============
core-reset bound (``rst_n``)                      709 ps       625 ps
fabric-reset bound into clk (``hresetn``)         1,959 ps     1,875 ps
crossing bounds, each way                         709 ps       625 ps
port skew that sign-off allows at port registers  35.5 ps      31.25 ps
minimum reset length, 20 ns, in clk cycles        28           32
saturation bit after the beat, at most            28.5 ns      28.1 ns
spectral latency, 6 cycles                        4.25 ns      3.75 ns
keystone latency, 8 cycles                        5.67 ns      5.0 ns
chirp of 512 samples, 256 cycles                  181.5 ns     160.0 ns
================================================= ============ ============

The crossing bounds keep held data settled for the synchronized request by a
wide margin: a request or acknowledge toggle takes three flops of the
receiving clock, at least 5 ns in hclk and 1.9 ns in clk, against one core
period of wire and logic. The reset bounds keep their meaning (one core period,
and the AHB-Lite budget plus one core period). The read rules for EVENTS
(9 and 12 hclk cycles) still hold, because 10 hclk plus 5 clk cycles is now
28.1 ns, which rounds up to the same 12 hclk cycles.

At 709 ps sign-off allowed 35.5 ps of port skew and bank 7's gate enable
register, clocked late on purpose, stood 29.6 ps after the mean (run 19). At
625 ps it allows 31.25 ps, which the late clock no longer fits (see
Pipelines), so the grade clocks these registers from the tree like any other.
The clk tree's insertion delay at SS (337 ps in run 20) is now over half the
period, so the 5% derate on its uncommon part weighs more. It is counted in
every figure of the trial above, since the flow times the built tree with the
same derates.

Power, IR drop and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power follows the clock, so every clk figure is about 13% higher than
release 1.2's at the same activity per cycle (148.5 mW there, about 168 mW
here), and the static IR drop from 1.67% to about 1.9% against the 3% limit.
The idle window and the full-load window both scale with clk, so the idle
ratio (8.86% in release 1.2) moves only by leakage, which the SLVT cells
raise in both windows and which is a larger share of idle; it stays far
inside 15%. SLVT is a leakage budget here: the grade spends it where the
repairs put it, and the grade's record gives the SLVT share and the leakage at
TT and SS beside release 1.2's.

Pins and closure
~~~~~~~~~~~~~~~~

The grade keeps release 1.2's pins and pin order. The pin placer places pins
from the netlist's connections and would move 160 of the 381 signal pins for
the grade's netlist, so the grade's pin stage puts every pin where release
1.2's routed DEF has it, from a table written from that DEF, and sign-off holds
the ports, pins, pin order and outline to it. The two-lane block's layout of
release 1.5 takes the same table, and the one-lane derivative's a table of
release 1.3's routed DEF.

With those pins the routed block missed setup by about 10 ps on paths from
the tap band into the keystone tree, whose ends are both slice registers,
fixed in their columns, with some 30 um of wire to the tree logic between
them. Repair cannot size or move those registers, and a stronger scan flop is
a site wider than the column allows. Their SLVT twins have the same footprint
and pins, so after routing the grade gives every register at either end of a
path with less than 30 ps of setup slack at SS its SLVT twin, and then repairs
as before. More setup margin in the earlier repairs, more repair rounds after
routing, and leaving the cells of the global routes at their repaired sizes
did not close these paths (the grade's run record gives the figures). The
registers that change are a small part of the SLVT share, which stays well
under the limit of 28%; the record gives it with the leakage at TT and SS.
