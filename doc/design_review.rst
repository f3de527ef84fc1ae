Design review
=============

The plan was reviewed against the requirements before any RTL was written.
The reviewers had no part in the plan and worked concrete cases through it by
reading. A second reading of the plan later added three cases (R2-1 to R2-3).
Every case below was fixed in the plan or the specification before the unit
concerned was written. The last column names the bench run (``+test=NAME``)
or layout run that covers the case. A run marked *open* has not yet shown the
case to pass, and stands in ``tb/pending`` or ``signoff/pending``.

===== ======== ===================================================== ===================================================== ==========================================
case  severity failing case                                          fix                                                   covered by
===== ======== ===================================================== ===================================================== ==========================================
1     high     Branch clock gates that reset closed leave the        Every branch gate is forced open while its domain     ``reset_both`` (four-state, no control
               registers behind them without an edge in a            is in reset (``enable_q <= reset | need``), and the    output unknown after reset);
               synchronous reset. Output skids stay unknown, and a   minimum reset length covers those edges.              ``core_reset`` (core reset in mid-traffic,
               core reset in mid-traffic leaves the gated writer's                                                         then a full frame)
               chirp count behind the reader's, so the writer
               stalls.
2     high     Phasors parked from an old set rotate the first bins  The generator takes the committed set at a frame      ``reconfigure`` (commit between frames and
               of the next frame with the old phase.                 boundary, phasors carry the set's generation, and a   inside a frame, against the model)
                                                                     late commit discards and regenerates them with
                                                                     ``spec_in_tready`` low.
3     high     One-sided reset leaves the toggle handshake out of    Each side learns of its partner's reset               ``fabric_reset``, ``core_reset``,
               step: a commit hangs, a stale request loads an old    asynchronously, and both hold toggles and edge        ``reset_sweep`` (each reset alone in every
               set, or a falling event toggle raises a false         detectors at 0 while either is in reset.              cycle of a commit and of an event crossing)
               interrupt.
4     medium   A write in the first hclk cycle after ``hresetn``     The AHB front end takes ``hresetn`` directly and      ``fabric_reset`` (read and write in the
               rises is dropped but completes OKAY.                  inserts wait states while the rest of the fabric       first cycle after ``hresetn`` rises)
                                                                     side is in reset.
5     medium   With M = 2 and ``ks_out_tready`` held low the writer  The writer also waits at a frame start while the      ``short_frames`` (M = 1, 2 and 4 with long
               starts five frames and overflows the reader's         reader's set queue is full.                           back-pressure)
               two-entry set queue.
6     high     At a frame end the writer fills a bank that the       Only in-frame taps enable a bank; the zero comes      ``short_frames`` and ``long_frames``
               reader still addresses for an out-of-frame tap, so a  from a mask register. The window rule uses running   (M = 4 and M = 128, both signs of c1), with
               single-port macro is read and written together.       chirp counts with the frame base.                     the assertion in each bank wrapper that no
                                                                                                                           macro is read and written in one cycle
7     medium   A frame starts between two configuration writes and   Configuration goes to shadow registers and moves      ``reconfigure`` (frame start between two
               runs with a mixed set.                                only on a commit; a frame loads a whole set.          shadow writes)
8     medium   Coefficients registered at K1 meet tap operands       The Booth-encoded coefficients are registered again   ``long_frames`` (outputs at m near 127,
               registered at K2, so outputs near m = 127 use the     at K2.                                                against the model)
               next phase.
9     high     Spectral S2 holds six levels of 3:2 compression       No stage holds more than three levels or one add.     placed timing at SS (``runs/``);
               (about 860 ps) and keystone K4 fits only in SLVT.     The spectral pass takes 6 cycles and the keystone 8.  ``workload`` latency figures
10    high     The spectral pass was given 3,120 um2 for about       Keystone pins and logic move to the south end of the  placement density map and layout picture
               4,000 um2 of cells.                                   west edge; the spectral pass takes the strip from     (``runs/``)
                                                                     y = 60 um and the area above the west columns.
11    medium   28 slice columns side by side (37.8 um) do not fit    The slice script places the columns in tiers: the     slice check after routing (open until the
               the 29 um of usable spine.                            tap band at the stack centre, adder-tree bands above  first routed run)
                                                                     it.
12    medium   The early macro clock was sized at SS and falls       The offset is sized at FF (about 45 ps there, 75 ps   hold at FF after routing, and the count of
               about 15 ps short of the macro hold at FF.            at SS); K0 pays for it.                               hold buffers on macro inputs (open until
                                                                                                                           the first routed run)
M     medium   The kit's model of fakeram_256x64 ORs write data      Own models of both macros, behind the same pins,      ``workload`` and ``random`` (windows of
               into the old word, and fakeram7_128x64 has no model.  named to sign-off.                                    more than 16 chirps)
R2-1  high     Spectral frame F+1 starts with set A, software        The spectral pass queues the set of each frame for    ``reconfigure`` (commit between spectral
               commits B before keystone frame F+1 starts, and the   the keystone pass, which takes it at its own frame    frame F+1 and keystone frame F+1)
               keystone frame uses B: one radar frame, two sets.     start; the spectral frame start waits while the
                                                                     queue is full.
R2-2  medium   After a core reset or abort in mid-chirp the pass     After an enable, an abort or a core reset each pass   ``core_reset`` and ``errors`` (reset and
               takes a mid-chirp beat as bin 0 and stays offset.     accepts and discards beats until one carries          abort in mid-chirp under continuous
                                                                     ``_tuser``.                                           traffic)
R2-3  medium   The partner's reset asserts asynchronously into       The partner-reset synchronizer is followed by two     ``reset_sweep`` (each reset at many phases
               running synchronous logic, so one flop of a pair can  plain flops before any logic uses it, and the toggle  against the other clock); ``crossings`` in
               clear and the other not, giving a false request.      synchronizers have three flops.                       sign-off (open until the first routed run)
===== ======== ===================================================== ===================================================== ==========================================
