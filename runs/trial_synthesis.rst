Trial synthesis against LANES
=============================

The first synthesis of the whole RTL was run at LANES = 2, 3 and 4 with the project's synthesis script (aged slow library,
registers and hierarchy kept, 9.766 ns on clk_core), at commit df71c4a. The counts include the eleven SRAMs, whose area is
2.71 mm2 of the totals.

======  =======  =========  ==================  ==========================  ==================
LANES   Cells    Registers  Area with SRAMs     Placed cells, no taps       Channels served
======  =======  =========  ==================  ==========================  ==================
2       53,281   13,435     3.277 mm2           about 66,000 (estimate)     64
3       77,372   18,984     3.524 mm2           about 96,000 (estimate)     96
4       99,495   24,558     3.753 mm2           122,997 (placement run)     128
======  =======  =========  ==================  ==========================  ==================

A lane synthesizes to about 21,700 cells against the plan's 17,000, of which about 11,900 are the front end and 9,800 the
back end. Most of the difference is holding registers: every slot's results wait 64 cycles for their write-back, and the
datapath keeps about 1,000 bits of them a lane. The placed figure at LANES = 4 comes from the first full-size placement
(placement record), where repair and the scan swap add about 24% to the synthesized count; the other two rows apply the
same ratio.

The plan's rule picks the LANES whose placed count lies nearest 90,000, which is 3. LANES stays at 4, because three lanes
would serve 96 channels and the workload figure symbols_per_frame must reach 128, so the block would no longer carry all 128
channels at full rate. The count is far from the plan's estimate, so the estimate is corrected instead: the block places
about 123,000 cells before the clock tree, within the sign-off bound of 180,000 planned cells and 1.5 times that for the
synthesized netlist.
