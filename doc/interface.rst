Windermere-RVP interface
========================

This page gives what is seen at the ports and in the registers of
Windermere-RVP, and the outcome wherever two requests can meet on one address
or resource. The function behind it is in *Windermere-RVP specification*.

Ports
-----

==================== ===== ====== ====== ==============================================
port                 dir   width  clock  meaning
==================== ===== ====== ====== ==============================================
clk                  in    1             core clock, 709 ps
hclk                 in    1             fabric clock, 2.5 ns, asynchronous to clk
rst_n                in    1             core reset, active low, asynchronous assertion
hresetn              in    1      hclk   fabric reset, active low, deasserts on hclk
spec_in_tdata        in    64     clk    spectral input beat (two samples)
spec_in_tvalid       in    1      clk
spec_in_tready       out   1      clk
spec_in_tlast        in    1      clk    last beat of a chirp
spec_in_tuser        in    1      clk    first beat of a frame
spec_out_tdata       out   64     clk    spectral output beat
spec_out_tvalid      out   1      clk
spec_out_tready      in    1      clk
spec_out_tlast       out   1      clk
spec_out_tuser       out   1      clk
ks_in_tdata          in    64     clk    keystone input beat
ks_in_tvalid         in    1      clk
ks_in_tready         out   1      clk
ks_in_tlast          in    1      clk
ks_in_tuser          in    1      clk
ks_out_tdata         out   64     clk    keystone output beat
ks_out_tvalid        out   1      clk
ks_out_tready        in    1      clk
ks_out_tlast         out   1      clk
ks_out_tuser         out   1      clk
ahb_hsel             in    1      hclk   AHB-Lite slave select
ahb_haddr            in    12     hclk   byte address
ahb_htrans           in    2      hclk
ahb_hwrite           in    1      hclk
ahb_hsize            in    3      hclk
ahb_hwdata           in    32     hclk
ahb_hready           in    1      hclk
ahb_hreadyout        out   1      hclk   from a register
ahb_hrdata           out   32     hclk   from a register (bits 8:7 from two in release 1.2)
ahb_hresp            out   1      hclk   from a register
irq                  out   1      hclk   level, from a register
scan_en              in    1             scan shift enable
test_mode            in    1             test mode (reset bypass, clock gates by scan_en)
scan_in              in    8             scan chain inputs, chain 7 on hclk, 0 to 6 on clk
scan_out             out   8             scan chain outputs
==================== ===== ====== ====== ==============================================

Every stream port is registered at the boundary. The FFT engine abuts the west
edge and uses 280 ps of the 709 ps cycle on each side, and the AHB-Lite fabric
uses 1.25 ns of 2.5 ns. The block is timed with a BUFx2 (RVT) driving every
input and a load of 4 fF on each stream output and 5 fF on each AHB-Lite output
and ``irq``. In shift mode scan inputs and outputs have 2 ns of the 10 ns cycle
outside the block.

Streams
-------

The four streams are AXI4-Stream. A beat moves on a rising clk edge where
``_tvalid`` and ``_tready`` are both high. The block never withdraws an output
``_tvalid`` and never changes ``_tdata``, ``_tlast`` or ``_tuser`` of an offered
beat before it moves, except in a core reset. Input ``_tready`` may rise and
fall at any time. While the core is in reset, every ``_tready`` and
``_tvalid`` of the block is low.

Back-pressure of any length is allowed on every stream. A low
``spec_out_tready`` fills the spectral pipeline and then drops
``spec_in_tready``; a low ``ks_out_tready`` stops the keystone reader, which
stops the writer once it is ten chirps ahead, which drops ``ks_in_tready``. No
beat is lost or repeated, and the outputs are the same as without
back-pressure.

Each output beat carries lane 0 in bits 31:0 and lane 1 in bits 63:32, each
with I in the low half. Output framing follows the committed N and M.

A block built with ``LANES`` = 1 keeps the same ports and beats, but each pass
handles one sample a cycle. ``spec_in_tready`` and ``ks_in_tready`` are then
low in the cycle after every edge that accepts a beat, so an input takes at
most one beat every two cycles, and a chirp of 512 samples takes 512 cycles.
The outputs carry the even sample in bits 31:0 and the odd one in bits 63:32,
as at two lanes.

AHB-Lite
--------

The slave supports single 32-bit transfers (``ahb_hsize`` = 2, word aligned).
Any other size, or an address outside the map, gets a two-cycle ERROR response
and changes nothing. A write to STATUS is ignored with an OKAY response and no
wait state. IDLE and BUSY transfers get an OKAY response with no wait.
A SEQ transfer is served as a NONSEQ one, since the slave has no burst port.
``ahb_hrdata`` is loaded on every transfer and is meaningful only in the
OKAY response of a read.
``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` come straight from
registers, which are loaded at the edge that ends the address phase. A register
access therefore completes with no wait state. An access that crosses to the
core (a coefficient access) and a write held back by a pending commit insert
wait states, and software must allow any number of them.

Register map
------------

All registers are 32 bits. Fields not listed read as 0 and ignore writes.
Registers marked *shadow* form the set. A shadow write changes only the shadow
copy, and a commit carries the whole set to the core.

====== =============== ====== ============ ===================================================
offset name            access reset        fields
====== =============== ====== ============ ===================================================
0x000  CTRL            RW     0x0000_0000  shadow. [0] SP_ENABLE, [1] KS_ENABLE
0x004  COMMIT          RW     0x0000_0000  write [0] = 1 starts a commit. Reads [0] COMMIT_PENDING
0x008  STATUS          RO     0x0000_0010  [0] COMMIT_PENDING, [1] COEF_PENDING, [2] SP_BUSY,
                                           [3] KS_BUSY, [4] CORE_IN_RESET
0x00C  EVENTS          RW1C   0x0000_0000  [0] SP_FRAME_DONE, [1] KS_FRAME_DONE,
                                           [2] SP_FRAMING_ERROR, [3] KS_FRAMING_ERROR,
                                           [4] KS_RANGE_ERROR, [5] COEF_ACCESS_ERROR,
                                           [6] CORE_RESET, [7] SP_SATURATION (1.2),
                                           [8] KS_SATURATION (1.2)
0x010  IRQ_ENABLE      RW     0x0000_0000  [8:0] one enable for each EVENTS bit ([8:7] in 1.2)
0x020  CHIRP_LENGTH    RW     0x0000_00FF  shadow. [7:0] N/2 - 1 (N = 2 to 512)
0x024  FRAME_LENGTH    RW     0x0000_007F  shadow. [6:0] M - 1 (M = 1 to 128)
0x030  SP_P0           RW     0x0000_0000  shadow. phase at bin 0 (turns, 2^-32)
0x034  SP_S0           RW     0x0000_0000  shadow. linear term (turns per bin)
0x038  SP_S1           RW     0x0000_0000  shadow. linear term's step per chirp
0x03C  SP_Q            RW     0x0000_0000  shadow. quadratic term (turns per bin^2)
0x040  KS_C0           RW     0x0100_0000  shadow. unsigned 8.24 scale (1.0)
0x044  KS_C1           RW     0x0000_0000  shadow. signed, 32 fraction bits
0x048  KS_C2           RW     0x0000_0000  shadow. signed, 32 fraction bits
0x800  COEF[p][r]      RW     undefined    p = haddr[10:4], r = haddr[3:2].
 to                                        [11:0] tap 2r, [27:16] tap 2r+1 of phase p
0xFFC
====== =============== ====== ============ ===================================================

STATUS.SP_BUSY and KS_BUSY are set while the pass is inside a frame or has
beats in flight. KS_BUSY also counts beats held at the keystone input,
including beats that a hunting pass will discard and the first beats of a
frame that wait for a set or for room. SP_BUSY does not count beats that a
hunting pass discards. Both bits reach STATUS through a two-flop synchronizer,
so a read shows the pass as it was 2 to 3 hclk cycles plus 2 clk cycles before
its address phase ends. STATUS.CORE_IN_RESET is set while the core is in
reset, as the fabric side sees it (it is set after ``hresetn`` until the core's
state is known). It is set from the second hclk edge after ``rst_n`` falls and
clears at most 5 hclk cycles after ``rst_n`` rises. Each EVENTS bit is set by
its event and cleared by writing 1 to it.
``irq`` is high while any EVENTS bit and its IRQ_ENABLE bit are both set.

SP_FRAME_DONE and KS_FRAME_DONE are set when the last beat of a frame (the
``_tlast`` beat of chirp M-1) moves at ``spec_out`` or ``ks_out``.

Fields marked (1.2) exist from release 1.2 on. In a release 1.1 block they
read as 0 and ignore writes, like any field not listed.

Saturation events (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output sample of a pass is rounded and saturated once (see
*Windermere-RVP specification*, section Rounding and saturation). A sample is
*saturated* when sat() changes its rounded I or its rounded Q, that is, when
the rounded value lies outside -32768 to 32767. The phasor's own limit in the
CORDIC (a phase of 0 gives cos = 32767) does not count, since it is not an
output sample.

SP_SATURATION is set by every beat that moves at ``spec_out`` (``_tvalid`` and
``_tready`` high at a clk edge) and holds a saturated sample in either half,
and KS_SATURATION likewise at ``ks_out``. A beat is judged when it moves, not
when it is computed:

- A beat held by back-pressure sets nothing until it moves.
- After an abort, the beats that still finish at the output (see
  *Windermere-RVP specification*, section Enables and aborts) are judged as
  they move, and each that holds a saturated sample sets the bit.
- A core reset clears the beats in flight, which then never move and set
  nothing. Bits already set in EVENTS stay set, because EVENTS is on the fabric
  side. The reset also clears the toggles and pending flags of the crossing, so
  the event of a beat that moved up to 28.5 ns before ``rst_n`` fell may be
  lost, as an event of any other kind may be. CORE_RESET marks it.
- A fabric reset clears EVENTS and IRQ_ENABLE. Beats that move while
  ``hresetn`` is low set nothing, like every other event, and a beat that
  moves in the first 16 hclk cycles (40 ns) after ``hresetn`` rises may or may
  not set its bit. Beats move only while the core is out of reset.
- At ``LANES`` = 1 the definition is the same: both samples of a beat count.
- The bits are sticky, so several saturated beats, in one frame or in several,
  leave one set bit until software clears it.

Each saturation event reaches EVENTS through a toggle of its own, as every
other core event does. The pass flips its toggle one clk cycle after the beat
moves, and the fabric side sets the bit (and raises ``irq`` if the bit is
enabled) three or four hclk edges after it samples the flipped toggle. A
saturated beat that moves while the previous flip of the same toggle is still
unacknowledged waits in a pending flag, and several such beats merge into one
flip. The bit is therefore set at an hclk edge no earlier than 3 hclk cycles
and no later than 10 hclk cycles plus 5 clk cycles after the clk edge at which
the beat moved, which is 28.5 ns at the specified clocks.

Every core event has this bound, counted from the clk edge at which the core
detects the event. For FRAME_DONE and the saturation bits that is the edge at
which the beat moves. SP_FRAMING_ERROR counts from the edge that takes the
misframed spectral beat, KS_FRAMING_ERROR from the edge at which the keystone
writer takes the misframed beat, and KS_RANGE_ERROR from the edge at which the
reader issues a beat with a tap outside the window (at one lane, the second of
its two issues). The two events of the fabric side have fixed edges.
CORE_RESET is set at the third hclk edge after ``rst_n`` falls, and
COEF_ACCESS_ERROR at the edge that starts the access's ERROR response.

Events of different kinds travel on different toggles, so their order at the
fabric need not be the order in the core. For the last beat of a frame,
FRAME_DONE and the saturation bit of the same pass come from the same output
edge. The saturation bit can be set up to 8 hclk cycles after FRAME_DONE (7
hclk cycles plus 4 clk cycles in general). It can also be set first: by 1 hclk
cycle when both toggles were free, and by more when FRAME_DONE itself waits
behind the previous frame's, which happens only with frames shorter than about
40 clk cycles.

Software may rely on the following. A read's data is loaded at the edge that
ends its address phase and does not see an event set at that edge.

- A read of EVENTS whose address phase ends 9 or more hclk cycles after the
  edge at which a pass's FRAME_DONE was set (so whose data phase ends 10 or
  more cycles after it) returns that pass's saturation bit set if any beat of
  that frame, or of an earlier frame since the bit was last cleared, held a
  saturated sample. The bit may also already hold a saturation of the next
  frame.
- A frame ended by an abort has no FRAME_DONE. Once a read of STATUS returns
  the pass's BUSY bit clear, every beat of the pass has moved, and a read of
  EVENTS whose address phase ends 12 or more hclk cycles after that STATUS
  read's returns every saturation of those beats (28.5 ns rounded up to whole
  hclk cycles, counted from an edge that came after the last beat moved).

``irq`` stays a single register over all nine bits, so it rises at the edge at
which an enabled saturation bit is set and falls at the edge at which the last
enabled bit is cleared. Bits 8:7 of ``ahb_hrdata`` come from a register of
their own, loaded at the same edge as the rest of the read data and ORed with
bits 8:7 of the released read data register, which are 0 in reads of EVENTS
and IRQ_ENABLE. Like every AHB-Lite output, ``ahb_hrdata`` is meant to be
sampled on hclk at the end of the data phase.

Commit
~~~~~~

A write of 1 to COMMIT[0] copies the shadow set into a holding register and
sends it to the core through a request and acknowledge handshake. The write
completes at once and COMMIT_PENDING is set until the core acknowledges. The
acknowledge clears it 3 or 4 hclk cycles after the edge that ends the write's
data phase (at most 3 hclk cycles plus 4 clk cycles in general). The core then
holds the set as its committed set, and each pass takes it at the start of its
next frame (or at once if the commit clears its enable).

Coefficient window
~~~~~~~~~~~~~~~~~~

A write to COEF[p][r] with r = 0, 1 or 2 goes to a staging register of three
words and completes at once. A write with r = 3 sends the three staged words
and its own word to the core, which writes all eight taps of phase p into the
four macros. The write completes (``ahb_hreadyout`` high) when the core
acknowledges. The staged words are used whatever phase they were written for,
so software writes the four words of a phase in order.

A read of COEF[p][r] asks the core for taps 2r and 2r+1 of phase p from lane
0's macros and completes when the data returns. Each tap is returned
sign-extended to 16 bits (bits 15:12 and 31:28 copy the sign).

The window has no addresses of its own for lane 1, since both lanes hold the
same table. With ``LANES`` = 1 there is only lane 0's pair, and the window
keeps its addresses, wait states and refusals. A write of COEF[p][3] writes
phase p into that pair, and a read returns its taps, so software loads the
table exactly as at two lanes.

A coefficient access that arrives while a commit is pending waits in wait
states until the commit is acknowledged, so that it reaches the core after the
set that may disable the keystone pass. The bus is stalled for the whole of a
coefficient access, so with a single master STATUS.COEF_PENDING is never read
as 1.

Coefficient access is allowed only while the keystone pass is idle:
KS_ENABLE clear in the core's active set and no keystone beat in flight. The
core checks this when the request arrives. If the pass is not idle, the access
ends with an ERROR response, sets COEF_ACCESS_ERROR, and changes no macro.

Requests that meet
------------------

=================================================== ===========================================================
case                                                outcome
=================================================== ===========================================================
coefficient access while the keystone pass reads    refused by the core: ERROR response, COEF_ACCESS_ERROR set,
                                                    no macro written. Reads and a coefficient write therefore
                                                    never meet on a macro.
coefficient access while the core is in reset       ERROR response at once, nothing sent, COEF_ACCESS_ERROR
                                                    not set (it marks only a refusal by the core)
commit write while the core is in reset             ERROR response whatever the write data, COMMIT_PENDING
                                                    stays clear
shadow write (any shadow register or COMMIT) while  wait states until the commit is acknowledged, then the
a commit is pending                                 write takes effect; the set in flight is unchanged
core reset during a pending commit                  the commit is dropped, COMMIT_PENDING clears, CORE_RESET
                                                    is set
core reset during a coefficient access              the access ends with an ERROR response
write of 1 to an EVENTS bit in the same hclk cycle  the event wins: the bit stays set
as a new event for that bit
read of EVENTS in the cycle an event arrives        the read returns the value before the event
commit in the same cycle as a frame's first beat    the core decides in one clk cycle: the frame uses the new
                                                    set only if the acknowledge came before that beat's edge.
                                                    ``spec_in_tready`` is low at the edge at which the set
                                                    reaches the spectral pass, so no frame starts there
two commits before a frame starts                   the frame uses the later set
fabric reset during a commit                        the core may or may not take the set, which is then whole;
                                                    the register file returns to its reset values
fabric reset during a coefficient write             the core writes all eight taps of the phase or none of them
long back-pressure on any stream                    see Streams: no beat is lost
transfer in the first hclk cycle after hresetn      accepted; wait states until the fabric side is out of
rises                                               reset and CORE_IN_RESET shows the core's state. A COMMIT
                                                    or COEF access then gets ERROR only if CORE_IN_RESET
                                                    shows the core in reset, and any other transfer
                                                    completes normally
transfer in the first cycle after the core leaves   a COMMIT or COEF access in that cycle sees CORE_IN_RESET
reset                                               still set for up to 5 hclk cycles and gets ERROR; after
                                                    that it completes normally
=================================================== ===========================================================

Reset values and reset rules are in *Windermere-RVP specification*, section
Resets. Each reset must stay asserted for at least 20 ns in functional mode, and for at
least 8 cycles of the slower clock in any mode (80 ns in shift mode).

Speed grade at 1.6 GHz
----------------------

The grade (``windermere_1600``) has the ports, pins, registers and events of
the two-lane block with release 1.2's function, and everything on this page
holds for it, except the figures below, which follow its clk period. Its
design is in *Windermere-RVP specification*, section Speed grade at 1.6 GHz.

================================================ =============== ===============
figure                                           two-lane block  grade
================================================ =============== ===============
clk period                                       709 ps          625 ps
stream budget outside the block, each side       280 ps of 709   280 ps of 625
keystone input beats buffered when writes stop     2               4
spectral latency (cycles, ns)                    6, 4.25         6, 3.75
keystone latency from bank read (cycles, ns)     8, 5.67         8, 5.0
keystone latency as the testbench counts it      8               9
saturation bit after the beat moved, at most     28.5 ns         28.1 ns
20 ns of reset in clk cycles                     28              32
================================================ =============== ===============

The grade's keystone input has a write stage, a second two-entry buffer
behind the input skid, so a beat reaches the writer one cycle later and two
more beats fit in before ``ks_in_tready`` falls. Flow control, framing and the
outputs are otherwise those of the two-lane block. The read rules for EVENTS
keep their hclk counts (9 cycles after FRAME_DONE, 12 after a STATUS read).
