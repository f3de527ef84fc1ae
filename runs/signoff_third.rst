Third whole sign-off run (run 11)
=================================

The whole sign-off ran on the routed layout of run 11 (``signoff run
signoff/windermere.toml -D layout=build/flow11b -j 4 --record``, 58 minutes).
It passed 26 checks and failed two::

    FAIL  electrical   13 of 14 items passed, 1109 s
            fail pending/*: nothing fails under the pending row windermere:electrical: remove the row
    FAIL  clocks       15 of 16 items passed, 2416 s
            fail port_skew/func/SS/clk: 0.040205 ns (at most 0.03545), u_keystone.g_bank[9].u_window.read_q[29]$_DFFE_PP_/CLK at 0.3611, mean 0.3209; 2 of 614 port registers over
    SIGNOFF FAIL windermere (not signed off): 26 passed; failed: clocks, electrical

Electrical
----------

Repair with the case analysis on ``scan_en`` and ``test_mode`` lifted
mended the feeds of the branch gates' test pins, so every slew, capacitance
and port-buffer item passed. The check failed only because the pending list
still named it. The row is gone.

Clocks
------

The two port registers over the skew bar are the last flops of chains 5 and 6,
``read_q[29]`` and ``read_q[30]`` of window bank 9, which drive ``scan_out[5]``
and ``scan_out[6]``. In the functional mode the scan ports keep a nominal
budget, so these flops count as port registers, and the branch behind a bank's
clock gate arrives about 40 ps after the mean at SS. The scan stitcher now starts
and ends every chain on the nearest flop of the ungated root branch that is not
in a slice column (run 12 moves 14 chain ends this way; the hclk chain already
qualified).

Figures
-------

==============================  =========================================
figure                          run 11
==============================  =========================================
setup, worst of all             +19.0 ps (func, SS)
hold, worst of all              +9.2 ps (func and shift, FF)
setup, shift mode               +449.6 ps (SS)
power, full-load window, TT     148.5 mW, of which 83.9 mW in the macros
IR drop                         1.93% VDD, 1.99% VSS
DRC, LVS                        clean (0 markers beyond a stock block's; 0 opens, 0 shorts)
router violations               0
coverage                        100% of lines, 99.7% of branches
mutants                         29 of 30, 19 of 20 in control logic
clock latency, skew             320.9 ps at SS, 56.1 ps
==============================  =========================================

The power and IR figures rest on the SRAMs' typical-only views and the
estimated macro power of the specification, so they are estimates. The
``record`` check wrote these figures to ``runs/signoff.csv`` and so compared
nothing on this run.
