NILTAVA-DEMOD integration notes
===============================

NILTAVA-DEMOD is a hard block that demodulates 128 MR-FSK channels. It sits between the channelizer, which feeds its west edge on
clk_core, and the packet engine, which takes its decisions at the east edge on clk_pkt. The block is one flat level,
niltava_demod, built from sky130_fd_sc_hd cells and eleven sky130_sram_macros, with LANES = 4. The ports and registers are
specified in NILTAVA-DEMOD interface, and the budgets are derived in NILTAVA-DEMOD specification.

Most figures on this page come from the release 1.0 layout (commit ac6cd0a, which rebuilds the layout of commit
ac914bf unchanged): from the recording run of the whole sign-off in the run record Whole sign-off of the release layout,
from the project's own checks with that run's parasitics, and from make handoff on that layout. Release 1.1 (commit
1af8562) changed the clock tree, the routing and one RTL module, release 1.2 (commit 81a0d2f) the extraction and the
clock tree, release 1.3 (commit 4dcde17) the power grid's met5 beside the clock ribs and the clock tree, release 1.4
(commit 3e50361) the wires of three clock trunk nets by a metal-only ECO on release 1.3's layout, release 1.5 two
lane modules and the clock tree, with a layout built anew (recording run of commit 70501d0), and release 1.6 the timing
loop, the clock tree and the trunk drawing, with a layout built anew again (recording run of commit 53d4a4a), and
release 1.7 the timing loop and clk_pkt's feed, with a layout built anew again (recording run of commit 4c865d5); the
rows and sections that name them were measured on their layouts (run records Whole sign-off of release 1.1 to 1.7), and
the others were not measured again. Each table names its source. The block is 3,392 by 2,261 um.

Views
-----

``make handoff`` builds every view from the final routed layout into build/handoff. The layout is taken from the folder in
HANDOFF_DB_DIR (build/eco by default, the ECO stage's layout), which must hold niltava_demod.def and the merged
niltava_demod.gds, so you run the flow to ``make gds`` first. On the release layout the views took about 6 minutes, most of it in extraction, and their
checks about 10 minutes, most of it in the timing model check.

==============  ======================================  ================================================================
View            File in build/handoff                   Content
==============  ======================================  ================================================================
GDS             gds/niltava_demod.gds                   The merged layout with SRAMs and fill, as make gds wrote it
LEF             lef/niltava_demod.lef                   Outline, every pin with its layer and shapes, obstructions
Liberty         lib/niltava_demod_CORNER.lib            Timing model at ss_100C_1v60_aged, ss_100C_1v60, tt_025C_1v80
                                                        and ff_n40C_1v95
Netlist         netlist/niltava_demod.v                 Routed netlist without supplies, fill or taps
                netlist/niltava_demod.pg.v              Routed netlist with supply pins, fill and taps
SPEF            spef/niltava_demod.RC.spef              Parasitics at max, nom and min RC
SDC             sdc/niltava_demod.MODE.sdc              Constraints of func, shift and capture, which source nothing
Trunk report    reports/clock_trunks.rpt                Layer and width of every clock trunk net
==============  ======================================  ================================================================

The parasitics are extracted with the kit's OpenRCX rules (rules.openrcx.sky130A.max, nom and min) and the kit's via
resistances, as sign-off extracts. Each timing model is written in a session of its own, with one corner loaded, because a second corner would
lend its delays to the first. It uses its corner's parasitics: max RC at both slow corners, nom at typical and min at fast.
The models are written without input drivers, because a model would count the clock port's driver into every arc, so
your own drivers add to them as they are.

The LEF closes met1 to met4 over the whole outline and gives met5 shape by shape, because met5 carries only the block's power
straps and clock trunks. You can route the chip on met5 between them. The abstract merges met5 shapes that lie closer than
the layer's spacing into one rectangle.

Release 1.7's layout is new, so its met5 shapes of the clock trunk lie elsewhere than release 1.6's, while the supply
straps are unchanged. If your chip routes met5 between the block's shapes, check the routing against release 1.7's LEF as
a whole.

Pins
----

======================================  =====  ======================================  =====
Pins                                    Count  Edge and position (um)                  Layer
======================================  =====  ======================================  =====
s_axis_tdata, tlast, tuser, tvalid      42     west, y 925.8 to 1,335.2                met3
m_axis_tdata, tlast, tuser, tvalid      36     east, y 1,178.8 to 1,529.0              met3
clk_core                                1      south, x 1,696.0                        met4
clk_pkt                                 1      south, x 3,106.4                        met4
rst_core_n, test_mode, scan_en          3      south, x 1,656.2, 1,735.8 and 1,775.8   met2
rst_pkt_n                               1      south, x 3,066.6                        met2
scan_in[6:0], scan_out[6:0]             14     south, x 300.1 to 2,360.0, in pairs     met2
scan_in[7], scan_out[7]                 2      south, x 3,166.4 and 3,186.7            met2
VPWR, VGND                              45 +   met5 straps at the west and east edges  met5
                                        48
======================================  =====  ======================================  =====

Every signal port is buffered inside the block by a buf_4 next to its pin (scan_en by a buf_16 that drives its tree), and
the timing models give every input pin at most 25 fF but s_axis_tuser[4], at 60 fF, whose first cell repair placed
away from the pin.

Positions are from the release layout's DEF. Signals route on met1 to met4 inside the block, with the exceptions that
What is not signed off lists.

Supply
------

The supply pins are the block's horizontal met5 straps (one VPWR and one VGND every 84 um, most of them 3.2 um wide) where
they meet the west and east edges. From release 1.3 the four VPWR straps nearest the clock ribs stand 35.8 um from the rib
lines (y 669.9, 1,166.64, 1,663.38 and 2,130.95 um) instead of on the 84 um pattern, so take the positions from the LEF. Connect the chip's grid to every strap at both edges, because the block's drop was judged with the supply
fed there only.

===============================================  ================  =============================
Figure (recording run of release 1.7)            Value             Limit
===============================================  ================  =============================
Power on the workload, typical corner            410.9 mW          
of which the clock network                       87.3 mW           
of which the SRAMs                               140.8 mW          
Current (power over 1.8 V)                       228 mA            
Static IR drop, VPWR                             0.257% (4.62 mV)  2% a rail (specification)
Static IR drop, VGND                             0.223% (4.02 mV)  2% a rail (specification)
===============================================  ================  =============================

The drop counts from the block's supply pins inward and takes every instance at its power on the workload, each SRAM at its
Liberty pin power (3.2 to 5.7 mW) plus the specification's estimate of 8 mW, so both figures are estimates. Because the drops
of the levels add, the chip's grid up to the block's edges must stay within the chip's allowance less the block's share.

Clocks
------

========  =========  ===========  ===================================
Clock     Frequency  Period       Source
========  =========  ===========  ===================================
clk_core  102.4 MHz  9.765625 ns  The channelizer's clock
clk_pkt   62.5 MHz   16.0 ns      The packet engine's, asynchronous
========  =========  ===========  ===================================

Balance the chip's clocks against the block's insertion delays below: the late arrival of the rising edge at every
register and SRAM clock pin, measured from the block's clock pin by checks/clock_skew.tcl (CHECK_CORNER names the
corner) on the release layout, with the constraints' 5% derates and the parasitics of the recording run (max RC for
the unaged slow corner, from make handoff). The port budgets count from sign-off's mean arrival at the port registers,
in the last column. The shift and capture modes give the same delays as func, because the clock paths do not change
with the mode; sign-off's figures are equal in all three modes.

=================  ========  =================  ===========  ==========  ==========================
Corner             Clock     Earliest register  Mean         Latest      Port registers (sign-off)
=================  ========  =================  ===========  ==========  ==========================
ss_100C_1v60_aged  clk_core  3.697 ns           3.949 ns     4.232 ns    3.761 ns
ss_100C_1v60       clk_core  3.450 ns           3.685 ns     3.947 ns    not run
tt_025C_1v80       clk_core  1.880 ns           2.041 ns     2.192 ns    1.944 ns
ff_n40C_1v95       clk_core  1.252 ns           1.375 ns     1.477 ns    1.309 ns
ss_100C_1v60_aged  clk_pkt   2.535 ns           2.620 ns     2.758 ns    2.494 ns
ss_100C_1v60       clk_pkt   2.366 ns           2.445 ns     2.572 ns    not run
tt_025C_1v80       clk_pkt   1.327 ns           1.373 ns     1.447 ns    1.307 ns
ff_n40C_1v95       clk_pkt   0.902 ns           0.934 ns     0.981 ns    0.889 ns
=================  ========  =================  ===========  ==========  ==========================

Every row is release 1.7's. clk_core's latest arrival, 4.232 ns at the aged slow corner, is within the specification's
4.5 ns, and its skew over every register and SRAM clock pin is 0.535 ns against 0.6 ns (0.223 ns for clk_pkt). Sign-off's
port registers lie within 0.108 ns of their mean at the aged slow corner.

Port timing
-----------

===============  ========  ================  =================  ===================================
Ports            Clock     Input delay (ns)  Output delay (ns)  Modes
===============  ========  ================  =================  ===================================
s_axis_*         clk_core  0.0 min, 3.9 max                     every mode
m_axis_*         clk_pkt                     0.0 min, 7.2 max   every mode
scan_in[6:0]     clk_core  0.0 min, 20%                         20% of the period in each mode
scan_out[6:0]    clk_core                    0.0 min, 20%       
scan_in[7]       clk_pkt   0.0 min, 20%                         
scan_out[7]      clk_pkt                     0.0 min, 20%       
===============  ========  ================  =================  ===================================

The delays count from the mean clock arrival at the block's registers, not from the clock pin. The channelizer's data may
therefore reach the pins up to 3.9 ns after the clk_core edge reaches the registers on average, and the packet engine sees
m_axis settle no later than 16.0 - 7.2 = 8.8 ns after the clk_pkt edge does. In the hand-off SDC each port delay is written
against the clock pin of the register nearest that mean (-reference_pin). The budgets assume a sky130_fd_sc_hd__buf_4 driving
each input and 10 fF on each output.

The timing models hold setup and hold of every input against each clock that it reaches, clock to output of every output,
the clock pins and the pin capacitances. Use them as follows:

- They carry no clock uncertainty. Apply the chip's own.
- Setup and hold already hold the block's derates (5% on cells and nets, 10% on the SRAM arcs). Clock to output does not, so
  derate the model's cell arcs with the chip's own cell derate and leave its checks alone.
- They are written from the functional constraints with test_mode and scan_en free, so they hold the scan arcs too.
- rst_core_n and rst_pkt_n carry the recovery time of the registers that they reach straight in test mode, and no hold. In
  operation the resets are asynchronous, and the chip bounds their wires as the block does.
- The SRAMs have a typical view only, which every corner uses, so arcs through an SRAM (scan_en to the chip selects) are
  estimates.

Resets
------

Both resets are active low, may assert at any time and are released synchronously inside the block in each clock domain. Each
must stay low for at least 80 ns (3 clk_pkt plus 3 clk_core cycles), and both clocks must run while either is low. Assert both
at power-up, because rst_core_n does not clear the clk_pkt side. You can then reset either domain alone: rst_pkt_n loses no
samples, and rst_core_n ends the output stream on a clk_pkt edge. The block takes its first s_axis word two clk_core cycles
after rst_core_n rises. NILTAVA-DEMOD interface, Resets, lists what each reset does at the ports.

Scan and test
-------------

=======  =========  =======  ===========  =======
Mode     test_mode  scan_en  clk_core     clk_pkt
=======  =========  =======  ===========  =======
func     0          0        9.765625 ns  16.0 ns
shift    1          1        40 ns        40 ns
capture  1          0        40 ns        40 ns
=======  =========  =======  ===========  =======

Every flop is on one of eight chains, from scan_in[i] to scan_out[i]. No chain mixes clocks or needs a lockup latch. In
test_mode the reset synchronisers are bypassed, so the resets act straight from their pins, and while scan_en is high every SRAM
is deselected and keeps its contents.

=======  ========  ========================  =====================
Chain    Clock     Flops (release layout)    Shift latency
=======  ========  ========================  =====================
0 to 5   clk_core  3,479 to 3,481 each       its length, in cycles
6        clk_core  3,491                     its length
7        clk_pkt   171                       its length
=======  ========  ========================  =====================

The lengths were traced and shifted on the release layout's routed netlist by the project's scan shift check
(NILTAVA-DEMOD project checks).

Aged library
------------

The block is closed at the end of its life. ``make lib`` runs scripts/make_aged_lib.tcl, which scales every delay and output
transition table of the kit's sky130_fd_sc_hd__ss_100C_1v60 by 1.06 and writes sky130_fd_sc_hd__ss_100C_1v60_aged.lib into
build/lib. The same step writes run-time copies of the SRAM views, with the SRAMs' 0.04 ns pin transition limit removed and a
gate area on every SRAM input so that antenna repair sees those nets. Setup is closed at the aged corner and hold at the unaged
fast one.

Checks of the views
-------------------

make handoff ends with these checks, and fails when one fails. Each was seen to fail once on a view that was spoiled on purpose,
and the timing model check also on the release candidate's models (RC-2 of NILTAVA-DEMOD design review).

==========  ==================================================================  ==============  ================================
Check       Compares                                                            Result,         Spoiled view
                                                                                release layout
==========  ==================================================================  ==============  ================================
LEF         Outline and every pin (name, direction, layer, shapes) with the     pass            one pin moved 1 um and met5's
            routed DEF, met1 to met4 closed, met5 obstructed in part                            obstructions taken out
Netlist     Ports, instance names and masters of both netlists with the routed  pass            one flop left out and one
            layout, every supply pin connected                                                  buffer resized
SDC         Each mode read alone on the netlist: no name unmatched, no          pass            one pin name misspelled and one
            unconstrained endpoint                                                              output's delays left out
Liberty     Setup, hold and clock to output of every port, rise and fall, at    pass, largest   one setup table 0.2 ns looser
            each corner: the model hung in an empty top against the block with  0.018 ns at
            its parasitics, within 0.03 ns (0.05 ns at 50 fF, where the model   50 fF (1.7)
            interpolates between its load points)
Trunks      The project's clock trunk check on the same layout                  pass (1.7)      
==========  ==================================================================  ==============  ================================

On release 1.3 the trunk check failed (3 pieces of trunk nets off the rule); on releases 1.4 to 1.7 it passes. Release
1.4 also compared every met5 rectangle of its LEF with release 1.3's; that check belongs to its metal ECO and runs at
commit 3e50361.

Metal-only fixes
----------------

A later fix that changes only wires starts from the released base, release 1.7's routed layout, which make rebuilds
unchanged from the same scripts (build/eco/niltava_demod.def). Release 1.4 was such a fix on release 1.3, and its scripts
show the way: eco/layout_digest.py takes a digest of the base's cells, wires and special wires and stops the fix when the
base has moved, eco/trunk_fix.py applies the wire edits that eco/trunk_edits.txt lists, eco/metal_eco.tcl checks the
wiring, rules and antennas and extracts, and signoff/niltava_demod_eco.toml freezes every routing and cut layer but for the
named nets. They run at commit 3e50361. A fix on release 1.7 takes a new digest, its own edits and its own configuration,
and make targets for them, and signs off again with the whole sign-off and the own checks.

What is not signed off
----------------------

Release 1.7 is not signed off: the sign-off verdict is SIGNOFF OPEN. signoff/pending lists the one miss with its figure:
the mutant check catches 24 of 30 mutants against the 85% needed (NILTAVA-DEMOD verification, Mutants).

The trunk report finds no piece off the rule. It measures layer and width. The router's rule check warns of 116 places
where metal lies inside a clock trunk net's doubled spacing (16 on release 1.6, 267 on release 1.5); ``make
trunk-spacing`` lists them, and no check holds them to a limit.

Clock slew passes at 0.310 ns on the tree's pins at the aged slow corner, against 0.35 ns (0.183 ns typical, 0.136 ns
fast), and clk_core's skew at 0.535 ns against 0.6 ns.

No signal net uses met5, which carries only the supply straps and the clock trunks. Keep the chip's met5 routing off the
block's met5 shapes, which the LEF obstructs one by one.

The SRAM timing rests on their typical view at every corner, and their power on Liberty and the specification's estimate.
