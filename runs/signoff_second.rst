Second whole sign-off run, and run 7
====================================

The second whole run of ``signoff`` (with ``--record``) judged the block of
run 6, with the fixes of the first run in place. It passed 25 checks and
failed three::

    FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry:
                       rst_n (asynchronous) to core_reset_q (clk)
    FAIL  electrical   fail slew/func/SS: 4 pins over; worst
                       u_keystone.g_bank[0].u_window.u_gate.u_icg/SE 0.3714 ns (at most 0.32)
    FAIL  sdc          fail input_delay/func: scan_in[0] ... [0, 0] ns against the mean clock
                       arrival at SS (max above 0)

Its figures: setup slack 20.4 ps and hold slack 9.5 ps over all modes and
corners, 148.99 mW on the workload's full-load window at TT, IR drop 1.92% on
VDD and 1.85% on VSS, 668,660 um of signal wire. Port buffers and the slew
margin of run 5 cleared the first run's 166 unbuffered ports and 19 slow SE
pins.

Causes and fixes
----------------

Once the reset crossing entries named their destinations, the path from
``rst_n`` through the reset synchronizer's test-mode bypass to
``core_reset_q`` had no entry. In functional mode ``test_mode`` is 0 and the
path is idle, so it is listed as an ``other`` crossing with that reason.

The tree builder moves each bank's clock gate beside its bank, away from the
scan enable's buffer tree, and the repair after global routing left the gates'
SE pins alone. The routing stage now puts a BUFx4 in front of every gate's SE
pin, and repair then sees ordinary nets up to those buffers.

Sign-off refused a functional budget of [0, 0] ns on the scan ports. They now
get 100 ps outside the block in functional mode, from the mean clock arrival.

Run 7 is the block laid out with these changes: setup +3.6 ps and hold +5.3 ps
as the flow measures them, no router violation, 82,340 cells, 65.5%
utilization, 11.3% SLVT.

Partial run on run 7
--------------------

A partial run (``--only crossings,electrical,sdc,slack,clocks,structure,routing``)
judged run 7::

    PASS  structure    7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst gate_test_enable19107/A 0.3608 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed

The slew misses moved from the gates' SE pins to the inputs of the new
buffers: the long wire from the scan enable's tree is still there. Repair
leaves these nets alone because ``scan_en`` is a constant under case analysis
in both modes, while sign-off still checks their slew. The next step is to
repair the scan enable's nets with the case analysis lifted. A whole run on
run 7 was not made in this session.
