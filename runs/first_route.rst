First routed layout
===================

The RTL of commit e78e2d0 was taken through scan stitching, the clock trees,
routing and a post-route repair with the flow of commit 6e61ffb. Timing is
the flow's own, on wires extracted by the router and read back for each
corner. Sign-off was not run on this layout.

Global route
------------

With the platform's 25% routing reserve, nets of the spine took detours of
four to five times their length and global route read -378.5 ps at SS. The
worst paths were the K3 to K4 and K4 to K5 stages of the keystone lanes,
whose logic spilled from the spine over the inner-west bank column (cells at
x = 60 um, registers at x = 79 to 86 um). We cut the reserve to 10% and
repaired on the global routes, which gave -113.2 ps. Ten to twelve gcell
edges stay one track over the reserve, at the mouths of the 1.2 um gaps
between stacked banks and at the west edge of the spine by the tap band::

    violation type: Horizontal congestion
        comment: capacity:12 usage:14 congestion:2
        bbox = (60.4200, 88.3500) - (60.9900, 88.9200)

None exceeds the real track count, and the detailed route closed with no
violation.

Detailed route and repair
-------------------------

=============================  =============  ============
figure                         route          after ECO
=============================  =============  ============
WNS at SS (ps)                 -35.6          +12.2
TNS at SS (ps)                 -545.4         0
hold at SS / FF (ps)           +26.6 / +5.9   +30.2 / +7.8
shift-mode hold SS / FF (ps)   -20.9 / -12.6  +17.4 / +7.8
router violations              0              0
=============================  =============  ============

The post-route stage (``flow/eco.tcl``) repairs setup and hold with the shift
mode loaded as well, and runs only where a slack is negative.

Clock tree
----------

The SRAMs are clocked before their branch's flops by 49 ps on average at FF
(39 to 56 ps) and 83 ps at SS, so only 3 of the 1,476 SRAM inputs needed a
hold buffer (design review finding 12). The branch gates did not stay near
the root: the tree builder moves each bank's gate next to its bank, and
holding them at the root spread the SRAM offsets from 16 to 88 ps and cost
744 hold buffers on SRAM inputs, so that attempt was taken back. The reader
gate's enable loses 233 ps to the early gate clock and still meets timing.

Open after this run
-------------------

Scan stitching before the tree leaves neighbours on different clock leaves,
and 3,311 of the 4,142 hold buffers sit on scan inputs. The gcell overflow
above is not zero. Sign-off, the routed netlist's equivalence and the scan
shift simulation were not run.
