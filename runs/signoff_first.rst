First whole sign-off run
========================

The first whole run of ``signoff`` judged the routed block of run 4 (RTL at
commit e78e2d0 with the assertion change of 9bc7bb3, flow at 6e61ffb), with
both modes, at SS, TT and FF. It passed 23 checks, among them slack in every
mode and corner, clocks, routing, LVS, DRC, IR drop, power, equivalence, the
RTL comparison, gate-level simulation, coverage and mutants, and failed six::

    FAIL  structure    fail unread_input: ... ahb_htrans[0]
    FAIL  crossings    fail reset/rst_n: hresetn to u_host.fabric_reset_q: stage 1 of 2
                       (u_host.fabric_reset_q) must feed one flip-flop of its own clock ...
    FAIL  electrical   fail slew/func/SS: 19 pins over; worst
                       u_keystone.g_lane[1].u_lane.coefficient_booth_q[0]$_DFF_P_/SE 0.3383 ns (at most 0.32)
                       fail port_buffers: 166 ports meet logic with no buffer or pad between
    FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    FAIL  exceptions   fail paths: 2 of 22 exceptions match no path in any mode
    ERROR record       runs/signoff.csv has no row for windermere

Its figures: setup slack 16.0 ps, hold slack 8.1 ps, power 148.6 mW on the
workload's full-load window, 677,680 um of signal wire.

Causes and fixes
----------------

``ahb_htrans[0]`` is read by nothing because NONSEQ and SEQ are served alike,
and IDLE and BUSY alike. It is listed under ``[[allow]]`` with that reason.

The reset crossing entry named ``hresetn`` as an asynchronous reset
everywhere, but ``hresetn`` is synchronous to hclk and only its path into clk
(the core side's partner-reset synchronizer) is a crossing. The entries now
name their destinations.

The ports had no buffers of their own, and the scan enable's tree ended 5%
over the slew limit at 19 SE pins. Placement now buffers every switching port
and repairs with a 20% slew and capacitance margin (run 5).

The functional constraints gave the scan ports false paths, one of which
matched no path once the chains were stitched, and zero delays on the bare
clock, which read 317 ps early against the mean clock arrival. The scan ports
now get zero delays from the mean clock arrival and no exception (run 6).

The record row is written by the next whole run with ``--record``.

Not checked in this run
-----------------------

The idle-power ratio, the scan shift simulation and the own four-state run on
the netlist are outside the command and were not run against this layout.
