NILTAVA-DEMOD integration notes
===============================

NILTAVA-DEMOD is a hard block that demodulates 128 MR-FSK channels. You place it between the channelizer, which feeds its west
edge on clk_core, and the packet engine, which takes its decisions at the east edge on clk_pkt. It is one flat level,
niltava_demod, with eleven SRAM macros inside. The first cut of its outline is 3,180 by 2,120 um, and the outline is fixed when
the RTL is frozen. These notes list what you receive and what the chip must provide. The ports and registers are specified in
NILTAVA-DEMOD interface, and the block's budgets are derived in NILTAVA-DEMOD specification.

The build parameter LANES sets the number of detector lanes and the channels served (0 to 32 x LANES - 1). The handed-over block
is built with LANES = 4 and serves all 128 channels. The global register build reports LANES and the number of channels served.

Views
-----

====================  =======================================================================================
View                  Content
====================  =======================================================================================
GDS                   Layout of the block, with the SRAM macros merged in
LEF                   Outline, pins, supply pins and obstructions
Liberty, aged slow    ss, 1.60 V, 100 C, delays and output transitions scaled by 1.06 for end of life (setup)
Liberty, unaged fast  ff, 1.95 V, -40 C (hold)
Netlist               Routed gate-level Verilog with the scan chains stitched
SPEF                  Parasitics of the routed block, one file for each RC corner
SDC                   One file for each mode: func, shift and capture
====================  =======================================================================================

The timing views are written from the routed database, one corner in each session. At this revision no view has been built yet.
The README lists the runs and what each produced.

Pins
----

=========================================  =====  =============================  =====
Pins                                       Count  Edge                           Layer
=========================================  =====  =============================  =====
s_axis_tdata, tuser, tvalid, tlast         42     west                           met3
m_axis_tdata, tuser, tvalid, tlast         36     east                           met3
clk_core                                   1      south, centre                  met4
clk_pkt                                    1      south, below the east quarter  met4
rst_core_n, rst_pkt_n, test_mode, scan_en  4      south                          met2
scan_in[7:0], scan_out[7:0]                16     south                          met2
=========================================  =====  =============================  =====

The block routes its signals on met1 to met4 and uses met5 for its power straps and clock trunks. It obstructs met1 to met4 over
its whole area and met5 along its straps and trunks, so plan the chip's wires around the block rather than across it.

Supply
------

The supply pins are the block's met5 straps where they reach the west and east edges. Connect the chip's grid to both edges. The
block was sized with its supply fed at these two edges only.

The specification allows a static IR drop of 2% on each rail. That figure is the block's own share, counted from the block's
supply pins inward. Because the drops of the levels add, the chip's grid must hold its own drop up to the block's edges within
the chip's total allowance less the block's 2%. The block's drop was estimated with each SRAM at 8 mW and about 150 mW in all.

Clocks and resets
-----------------

========  =========  ===========  ====================================================
Clock     Frequency  Period       Notes
========  =========  ===========  ====================================================
clk_core  102.4 MHz  9.765625 ns  The channelizer's clock. s_axis is timed to it.
clk_pkt   62.5 MHz   16.0 ns      The packet engine's clock, asynchronous to clk_core.
========  =========  ===========  ====================================================

The block's clock trees were planned at 3.8 ns of insertion delay, and at most 4.5 ns, at the aged slow corner. On route9 with
sign-off's parasitics clk_core measures 4.71 ns, over the limit, and clk_pkt 1.70 ns. The timing views include it.

The block is one level, so its flat timing is the sign-off command's own timing: every figure of the runs is for the whole block
with its SRAMs, and no budget is shared out between levels inside it.

Both resets are active low. They may assert and deassert at any time, because the block synchronises their release in each clock
domain. Each reset must stay low for at least 80 ns (3 clk_pkt cycles plus 3 clk_core cycles), and both clocks must run while
either reset is low. You can reset either domain alone. rst_pkt_n loses no samples, and rst_core_n ends the output stream on a
clk_pkt edge. The effects of each reset at the ports are listed in NILTAVA-DEMOD interface, Resets. The block accepts its first
s_axis word two clk_core cycles after rst_core_n rises.

Port timing
-----------

===============  ========  ====================  ===================  =============================================
Ports            Clock     Input delay (ns)      Output delay (ns)    Mode
===============  ========  ====================  ===================  =============================================
s_axis_*         clk_core  0.0 min, 3.9 max                           func
m_axis_*         clk_pkt                         0.0 min, 7.2 max     func
scan_in[6:0]     clk_core  0.0 min, 8.0 max                           shift and capture (20% of the 40 ns period)
scan_out[6:0]    clk_core                        0.0 min, 8.0 max     shift and capture
scan_in[7]       clk_pkt   0.0 min, 8.0 max                           shift and capture
scan_out[7]      clk_pkt                         0.0 min, 8.0 max     shift and capture
===============  ========  ====================  ===================  =============================================

The delays count from the mean arrival of the clock at the block's port registers, not from the clock pin. In other words, the
channelizer's data may arrive at the block's pins up to 3.9 ns after the clk_core edge reaches the input registers, and must not
change before that edge. The packet engine sees m_axis settle no later than 16.0 - 7.2 = 8.8 ns after the clk_pkt edge reaches
the output registers. The budgets assume a sky130_fd_sc_hd__buf_4 driving each input and 10 fF on each output. The input
registers sit at the west edge and the output registers at the east edge.

Streams
-------

Neither stream has tready.

The channelizer must send one word in every clk_core cycle, in the frame order of NILTAVA-DEMOD interface, Input stream, with
s_axis_tlast on word 511 of each frame. A cycle without s_axis_tvalid still takes its slot. Configuration and read requests
travel in band as configuration words. No more than 64 read requests may arrive in any 512 cycles.

The packet engine must accept a beat in every clk_pkt cycle in which m_axis_tvalid is high. m_axis_tuser gives the type of the
beat:

=====  =========  ==================================================================================
tuser  Type       Packet
=====  =========  ==================================================================================
0      decision   Up to 64 beats an output frame, one pair of channels a beat, tlast on pair word 63
1      read-back  One beat, tlast high, sent only between decision packets
=====  =========  ==================================================================================

Decision words with two invalid halves are skipped, except word 63, so a decision packet can have gaps and fewer than 64 beats.
Each decision leaves a fixed 62 frames (31,744 clk_core cycles) after its symbol's first sample, within the tolerance given in
NILTAVA-DEMOD interface, Output stream, so the packet engine can time-stamp a decision from its frame field and its channel.
Decisions leave at most one word every two clk_core cycles on average, but after the crossing two beats can come in consecutive
clk_pkt cycles, and read-back answers fill the gaps between packets.

Scan
----

=======  =========  =======  ===========  =======
Mode     test_mode  scan_en  clk_core     clk_pkt
=======  =========  =======  ===========  =======
func     0          0        9.765625 ns  16.0 ns
shift    1          1        40 ns        40 ns
capture  1          0        40 ns        40 ns
=======  =========  =======  ===========  =======

The block has eight scan chains, from scan_in[i] to scan_out[i]. Chains 0 to 6 hold the clk_core flops and chain 7 the clk_pkt
flops, so each chain shifts on one clock. Every flop of the block is on a chain. In test_mode the reset synchronisers are
bypassed, so rst_core_n and rst_pkt_n act straight from their pins. While scan_en is high every SRAM is deselected and keeps its
contents. The chain lengths come from the layout flow and are recorded with the runs.
