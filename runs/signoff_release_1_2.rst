Whole sign-off of release 1.2
=============================

Release 1.2 is commit 81a0d2f. Against release 1.1 it extracts the routed wires in every layout stage as sign-off does
(extraction.rst) and carries the clock tree of run tree8 (clock_tree_1_2.rst). The RTL, the bench and the flow before
the clock tree stage are unchanged.

Recording run (rel12)
---------------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean checkout of 81a0d2f with an empty build folder took 77
minutes on 15 cores (18 of them in the layout flow to the GDS) and wrote runs/signoff.csv. Its layout equals tree8's.
After the ECO (five data-limit edits, no clock cell) the stage logs read +0.290 ns setup and +0.084 ns hold with the
stage's extraction, no router marker, no global route overflow and no data pin over its limit::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.290 ns (aged slow), hold +0.084 ns (fast)
    PASS  power        4 of 4 items passed        412.9 mW on the run test=workload, corner tt_025C_1v80
    PASS  clocks       24 of 24 items passed      slew 116.1 ps at typical (150 ps), port registers 0.264 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed        0 violations, 0 shorts, 0 of 128858 signal nets open
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%)
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9% (SRAMs 2.711 mm2 and 1.496 mm2    55% +-1       pass
scan               of cells with taps over 7.669 mm2), pin sides,
                   layers, R270 stager banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,544 flops, routed netlist                        pass
reset simulation   400 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.350 ns at the aged slow corner on 30,850 pins     0.35 ns       pass
                   (clk_core_rib4_west_0/A); 0.207 ns typical,
                   0.152 ns fast
skew, insertion    clk_core 0.560 ns and 4.456 ns, clk_pkt 0.520 ns    0.6, 4.5 ns   pass
                   and 2.359 ns, over every register and SRAM pin
clock trunks       1,682 nets, no rule or layer fault, 25 of 22,668    met4/met5,    open
                   pieces off the rule                                 2x rule
=================  ==================================================  ============  ======

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 12"`` on the same checkout, with the recorded runs/signoff.csv in place,
rebuilt nothing and ran the sign-off again (58 minutes with the own checks). It ended SIGNOFF FAIL, 29 passed, failed:
the mutant check alone, since nothing may stay open under --release. The record check passed all 17 figures against
runs/signoff.csv, and every figure and own check equalled the recording run's.

``make handoff`` on the same layout (15 minutes) built every view and passed the LEF, netlist, SDC and timing model
checks (the models within 0.03 ns of the block at every port, clock and corner); its trunk report shows the open trunk
check. The hand-off SPEF files now come from the flow's extraction script, with the kit's via resistances.

Release 1.1 against release 1.2
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.1 (flow6)         Release 1.2 (rel12)
==========================================  ==========================  ==========================
clk_core insertion (ns)                     4.305                       4.456
clk_core skew, every pin (ns)               0.675 (open)                0.560
clk_pkt insertion, skew (ns)                2.264, 0.436                2.359, 0.520
Worst clock slew, aged slow (ns)            0.364 on 3 pins (open)      0.350, none over
Tree input pins over the 0.30 ns aim        80 of 2,365                 46 of 2,741
Trunk pieces off the rule                   107 of 19,784               25 of 22,668
Signal nets on met5                         0                           0
Setup, aged slow / typical / fast (ns)      +0.452 / +2.848 / +3.308    +0.290 / +2.993 / +3.388
Hold, aged slow / typical / fast (ns)       +0.350 / +0.145 / +0.065    +0.437 / +0.181 / +0.084
Global route overflow                       0                           0
Router markers, DRC                         0, 0                        0, 0
Synthesized cells                           100,968                     100,968
Placed cells (no taps or fill)              124,779                     126,034
Clock tree cells: delay cells, heads        518, 305                    781, 350
Utilization                                 54.8%                       54.9%
Power on the workload (mW)                  408.9                       412.9
Static IR drop VPWR / VGND                  0.257% / 0.223%             0.257% / 0.223%
Flow's extraction against sign-off's,       +87 to +389 ps (ECO),       +0.8 to +3.2 ps (layout
clock pin arrivals                          -232 to +51 ps (balance)    tool's timer), 0.0 ps in
                                                                        OpenSTA
Flow's extraction against sign-off's,       2,539 of 2,551 over 2%      0 of 2,972 differ
clock net capacitance
==========================================  ==========================  ==========================

Setup is 0.16 ns lower than release 1.1's and passes at every corner and mode. The extra placed cells are the tree's:
263 more delay cells, 45 more heads with their buffers, and eight more far repeaters.

What the release does not meet: the trunk rule (25 pieces, signoff/pending), and the specification's aims for the clock
tree, which are margins inside the limits (0.30 ns of slew on the tree's own pins, 4.3 ns of insertion, a skew of 0.55
ns). The slew limit holds with no margin, at 0.350 ns on the north strip's spine net.

Excerpts
--------

From the release run's report and log::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       24 of 24 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL niltava_demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    setup/func/ss_100C_1v60_aged    0.2898 ns
    hold/func/ff_n40C_1v95          0.083686 ns
    ir drop/VPWR                    0.25656 % (at most 2), 4.62 mV at u_context_bank_1.u_macro
    port_skew/func/ss_100C_1v60_aged/clk_core   0.2641 ns (at most 0.5), mean 4.001

    pass: utilization 54.9% (190368 cells with 64334 taps, 1.496 mm2, SRAMs 2.711 mm2, die 7.669 mm2)
    PASS: scan shift, all 8 chains
    [reset-xcheck] PASS: 400 clock gates and 11 SRAMs known after reset
    clock_slew: ss_100C_1v60_aged, func: worst 0.350 ns at clk_core_rib4_west_0/A, 0 of 30850 pins over 0.35 ns, pass
    clock_skew: clk_core: 24394 sinks (21 SRAM clock pins), arrival 3.896 to 4.456 ns, mean 4.201 ns
    clock_trunks: 1682 of 1682 trunk nets routed, 22668 pieces, 10248 of them pin access below met4, 25 faults
