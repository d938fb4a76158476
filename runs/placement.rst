Placement at full size
======================

The first placements of the whole RTL at LANES = 4 (99,000 to 99,800 synthesized cells, 24,500 flops) decided the outline, the
scan enable tree and the channel blockages. The RTL changed between runs, so the comparisons are close rather than exact.

Outline
-------

Run real1 used the plan's first cut of 3,180 by 2,120 um. The measured cell area of 1.040 mm2 and the SRAMs' 2.711 mm2 give
3,198 by 2,132 um at 55% utilization and 1.5:1, which runs real6 onwards use. Placed utilization is 59.6% with taps, scan flops
and repair buffers.

Scan enable
-----------

In real1 timing repair turned scan_en into a chain of 50 inverters with 17.4 ns of insertion at the aged slow corner. A tree of
its own (916 leaf buffers in 60 um tiles, then 87, 13 and 4 above them), kept out of repair, brought it to 7.5 to 8.0 ns, which
the 40 ns test clocks allow.

Congestion
----------

The placer filled the channels between the SRAMs, and the global route estimate in real6 had 25,533 overflows, with 3.4% of the
die over capacity. The hot spots were the channels of the context column, the gap between the stager and the context banks, and
the survivor stack. Run real8 held channel interiors to 30% cell density during global placement, with soft blockages at their
mouths:

=======  ===========  ====================
Run      Overflow     Die over capacity
=======  ===========  ====================
real6    25,533       3.4%
real8    5,038        0.6%
real11   6,986        0.9% (newer RTL)
real12   7,143        0.9% (middle channel widened by 44 um, reverted)
=======  ===========  ====================

Widening the middle context channel only moved the hot spot to the narrowed edge channels. The limit is the 466 um of channel
height on met1 to met4 that carries all west-to-east traffic past the context column, so the remaining overflow needs a floorplan
change, not a setting. It stays open for the routing stage.

Timing
------

Run real11 (reproduced exactly by real13) is the reference placement:

========================  ==================
Path group                Worst slack (ns)
========================  ==================
clk_core setup            +0.573
clk_core hold (fast)      +0.113
clk_pkt setup             +5.976
clk_pkt hold (fast)       +0.173
reset pins (bound)        +2.269
crossings (bound)         +6.946
========================  ==================

The worst clk_core path is a ripple of full-adder cells in a lane's trellis add-compare-select. The placed target (no worse than
-0.49 ns, 5% of the period) is met. The sign-off early run on this placement passes lock, placement, exceptions, constrained
and sdc. Not run yet: the clock tree, routing and everything that needs extracted parasitics.
