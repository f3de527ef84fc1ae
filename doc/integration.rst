Integration notes
=================

Windermere-RVP is delivered as a flat hard block. This page lists what the chip
integrator must provide and what the block expects at its boundary. Ports and
registers are in *Windermere-RVP interface*, function and resets in
*Windermere-RVP specification*.

Placement and pins
------------------

The block abuts the FFT engine on its west edge. The keystone stream pins sit at the
south end of that edge (y = 0 to 60 um) and the spectral stream pins from y = 60 um
northwards, each bus in bit order. The AHB-Lite pins, ``irq``, both clocks, both
resets and the scan pins are on the north edge. Signal pins use M4 and M6 on the
west edge and M5 and M7 on the north edge. The block routes signals on M1 to M7
only, so the SoC may route over it on M8 and M9.

Power
-----

VDD and VSS are the block's M8 and M9 straps, 1.6 um wide every 21.6 um. The SoC's
grid must meet them on M9. The SRAMs are fed through M5 straps over them.

Clocks and resets
-----------------

``clk`` (709 ps) and ``hclk`` (2.5 ns) are asynchronous, and the block keeps every
crossing between them internal. The clock pins need a driver no weaker than a
BUFx2 of the kit. ``rst_n`` may assert at any time and is synchronized inside.
``hresetn`` must deassert on an ``hclk`` edge, as AHB-Lite requires. Each reset must
stay asserted for at least 20 ns in functional mode.

Timing budgets
--------------

The block was closed with 280 ps of each 709 ps cycle outside it on every stream
port, and 1.25 ns of the 2.5 ns cycle on the AHB-Lite ports, ``hresetn`` and
``irq``. Inputs are driven by a BUFx2 and outputs see 4 fF (streams) or 5 fF
(AHB-Lite). Port budgets count from the mean clock arrival at the block's port
registers, so the SoC's clock to the FFT engine should arrive at that mean.

Test
----

In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.
There are eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. The
scan flops of ASAP7 have only an inverted output, so each chain inverts a shifted
bit once for every flop it passes. The reset synchronizers bypass to the reset
ports in ``test_mode``.

Hand-off views
--------------

The routed DEF and GDS come from ``make -f tools/tools.mk route gds``. The abstract
LEF, the Liberty views at SS and FF, the post-route netlist and the SPEF are not
yet built by the Makefile.
