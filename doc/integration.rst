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
bit once for every flop it passes. Repair may add inverters on the chain wires as
well. On run 13 each chain has an even number of them, so the rule holds: the bit
at ``scan_out`` is the complement of the one shifted in for the seven chains of
1,817 flops, and equal to it for the chain of 688. The scan shift run traces the
polarity from the post-route netlist on every build. The reset synchronizers
bypass to the reset ports in ``test_mode``.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views``:

==========================  ==============================================
file                        contents
==========================  ==============================================
``final.gds``               layout, merged with the cell and SRAM layouts
``windermere.lef``          abstract, signal pins on the edges, supply pins on the straps
``windermere_SS.lib``       timing model at SS, 0.63 V, 100 C
``windermere_FF.lib``       timing model at FF
``final.v``                 post-route netlist without fill, decaps and taps
``windermere.spef``         extracted wires (one rule set for every corner)
``windermere_func.sdc``     functional constraints
``windermere_shift.sdc``    shift-mode constraints
==========================  ==============================================

Each timing model is written in a session with only its own corner loaded, and
from the constraints without ``set_driving_cell``, so that the integrator's own
drivers are not counted twice. The models include the block's clock insertion
delay (about 320 ps at SS), so the SoC's tree should be balanced against it.
