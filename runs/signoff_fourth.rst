Fourth and fifth whole sign-off runs (runs 12 and 13)
=====================================================

Run 12
------

Run 12 moves every chain end onto the ungated root branch, which mended the
port skew of run 11. Its whole run was stopped after 18 checks, because
electrical had already failed on a new item::

    FAIL  electrical   12 of 13 items passed, 1083 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ks_in_tvalid

Placement repair had taken out the input buffer of ``ks_in_tvalid`` and
rebuilt its first gates (``remap14693``). In run 11 the same port had kept a
buffer by chance. The post-route ECO now looks for switching ports without a
buffer after its repairs and inserts one (run 13). The buffer costs the
port's path into a bank's gate enable register about 11 ps, and that path is
now the worst at SS.

Run 13
------

The whole run on run 13 (``signoff run signoff/windermere.toml -D
layout=build/flow13 -j 4 --record``, 65 minutes) passed::

    PASS  clocks       16 of 16 items passed, 2920 s
    PASS  electrical   13 of 13 items passed, 1742 s
    PASS  slack        42 of 42 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 3865 s
    PASS  mutants      2 of 2 items passed, 3879 s
    SIGNOFF PASS windermere: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================================
figure                          run 13
==============================  ==============================================
setup, worst of all             +9.5 ps (func, SS)
setup at FF                     +185.5 ps
hold at SS, at FF               +25.5 ps, +7.3 ps (func and shift alike)
setup, shift mode               +449.4 ps (SS)
port skew, clock skew           12.6 ps, 57.6 ps
clock latency at SS             322.2 ps
power, full-load window, TT     148.7 mW, of which 83.9 mW in the macros
IR drop                         1.93% VDD, 1.77% VSS
DRC, LVS                        clean
router violations               0
coverage                        100% of lines, 99.7% of branches
mutants                         29 of 30, 19 of 20 in control logic
placed cells, utilization       82,339, 65.3%
==============================  ==============================================

The flow's own figures on the same database were +4.1 ps of setup and +9.7 ps
of hold, so sign-off's extraction gave 5 ps more setup and 2.4 ps less hold.
The power and IR figures rest on the SRAMs' typical-only views and the
specification's estimated macro power, so they are estimates. The IR analysis
fed each rail over its eight M9 pin shapes (sign-off's note: static, with
ideal supplies). The ``record`` check wrote these figures to
``runs/signoff.csv`` and compared nothing on this run.

The project's own checks on run 13: idle ratio 8.72% (5.708 of 65.476 mW),
SLVT 11.4%, slice check 3,412 registers in 94 columns with none moved, floorplan
and scan checks pass, the scan shift passes through all eight chains, and the
flow's slack check reads +4.1 ps and +9.7 ps.
