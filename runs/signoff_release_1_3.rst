Whole sign-off of release 1.3
=============================

Release 1.3 is commit 4dcde17. Against release 1.2 it keeps the power grid's met5 off the clock ribs' corridors and
carries the clock tree of run tree15 (clock_tree_1_3.rst). The RTL, the bench and the flow before the power grid are
unchanged.

Recording run (rel13)
---------------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean checkout of 4dcde17 with an empty build folder took 53
minutes on 15 cores and wrote runs/signoff.csv, which commit 0ad96da holds. Its ECO layout equals tree15's byte for byte.
The ECO made no change, and the stage logs read +0.250 ns setup and +0.064 ns hold with the stage's extraction, no
router marker, no global route overflow and no data pin over its limit::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.250 ns (aged slow), hold +0.076 ns (fast)
    PASS  power        4 of 4 items passed        412.6 mW on the run test=workload, corner tt_025C_1v80
    PASS  clocks       24 of 24 items passed      slew 113.9 ps at typical (150 ps), port registers 0.196 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed        0 violations, 0 shorts, 0 of 129568 signal nets open
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%)
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9% (SRAMs 2.711 mm2 and 1.501 mm2    55% +-1       pass
scan               of cells with taps over 7.669 mm2), pin sides,
                   layers, R270 stager banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,544 flops, routed netlist                        pass
reset simulation   395 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.336 ns at the aged slow corner on 30,554 pins     0.35 ns       pass
                   (clk_core_centre_north/A); 0.199 ns typical,
                   0.148 ns fast
skew, insertion    clk_core 0.438 ns and 4.223 ns, clk_pkt 0.481 ns    0.6, 4.5 ns   pass
                   and 2.308 ns, over every register and SRAM pin
clock trunks       1,522 nets, no rule or layer fault, 3 of 21,081     met4/met5,    open
                   pieces off the rule                                 2x rule
=================  ==================================================  ============  ======

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 14"`` on the same checkout, with the recorded runs/signoff.csv of commit
0ad96da in place, rebuilt nothing and ran the sign-off again (43 minutes with the own checks). It ended SIGNOFF FAIL, 29
passed, failed: the mutant check alone, since nothing may stay open under --release. The record check passed all 17
figures against runs/signoff.csv, and every figure of the report and every own check equalled the recording run's.

``make handoff`` on the same layout (12 minutes, started while the release run's sign-off ran) built every view and
passed the LEF, netlist, SDC and timing model checks (the models within 0.016 ns of the block at every port, clock and
corner); its trunk report shows the open trunk row (3 pieces).

Release 1.2 against release 1.3
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (rel12)         Release 1.3 (rel13)
==========================================  ==========================  ==========================
clk_core insertion (ns), margin to 4.5      4.456, 0.044                4.223, 0.277
clk_core skew, every pin (ns), margin       0.560, 0.040                0.438, 0.162
to 0.6
clk_pkt insertion, skew (ns)                2.359, 0.520                2.308, 0.481
Worst clock slew, aged slow (ns)            0.350, margin 0             0.336, margin 0.014
Tree input pins over 0.30 and 0.33 ns       46 and 4 of 2,741           33 and 2 of 2,598
Trunk pieces off the rule                   25 of 22,668                3 of 21,081
Nets on met5 other than trunks              0                           0
Met5 shapes of the grid within 31 um of     10                          0
a rib line
Setup, aged slow / typical / fast (ns)      +0.290 / +2.993 / +3.388    +0.250 / +3.054 / +3.424
Hold, aged slow / typical / fast (ns)       +0.437 / +0.181 / +0.084    +0.381 / +0.160 / +0.076
Static IR drop VPWR / VGND                  0.257% / 0.223%             0.257% / 0.223%
Global route overflow                       0                           0
Router markers, DRC                         0, 0                        0, 0
Synthesized cells                           100,968                     100,968
Placed cells (no taps or fill)              126,034                     125,700
Clock tree cells: delay cells, heads        781, 350                    637, 339
Utilization                                 54.9%                       54.9%
Power on the workload (mW)                  412.9                       412.6
Heads more than 50 ps from their aim        not read                    151 of 339
==========================================  ==========================  ==========================

Tree input pins count the clock inputs of the tree's own cells (clk_core and clk_pkt buffers), read with sign-off's
parasitics at the aged slow corner. The IR drop did not move: its worst points (context bank 1 for VPWR, survivor bank 2
for VGND) lie away from the moved straps, and every SRAM keeps its via arrays.

What the release does not meet: the trunk rule (3 pieces at the ends of channel straps, signoff/pending), the 0.33 ns
slew aim on the pin buffer's net (0.336 ns at two loads, the limit is 0.35 ns), and the balance's 50 ps between the
last trial and the routed tree on 151 heads (clock_tree_1_3.rst). Mutants stay at 24 of 30.

Excerpts
--------

From the release run's report and log::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL niltava_demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    clock_slew: ss_100C_1v60_aged, func: worst 0.336 ns at clk_core_centre_north/A, 0 of 30554 pins over 0.35 ns, pass
    clock_skew: 339 heads read against their balance aims, -0.164 to +0.080 ns, 151 more than 50 ps off
    clk_core     24394          4.223     0.438 pass
    clk_pkt        172          2.308     0.481 pass
    clock_trunks: 1522 of 1522 trunk nets routed, 21081 pieces, 9552 of them pin access below met4, 3 faults

From make handoff::

    handoff_lef           7 s  PASS
    handoff_netlist      74 s  PASS
    handoff_sdc          37 s  PASS
    handoff_liberty     360 s  PASS
    clock_trunks          9 s  OPEN: failed, and listed in signoff/pending
