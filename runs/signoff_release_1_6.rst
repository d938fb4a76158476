Whole sign-off of release 1.6
=============================

Release 1.6 has the 100 kbaud timing loop's edge count (NILTAVA-DEMOD lane datapath, Timing loop), and its layout is built
anew from synthesis with the clock tree, trunk drawing and ECO changes of clock_tree_1_6.rst. The sign-off runs on
signoff/niltava_demod.toml, the configuration of the flow's own layout.

Recording run (rel16)
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran on the build of run r16i (commit 53d4a4a, later commits change documents and
records only), so it rebuilt the merged GDS alone and then ran 44 minutes of sign-off and about 10 minutes of own checks.
It wrote the niltava_demod rows of runs/signoff.csv. A CI rehearsal of .ci/run on a clean clone of 53d4a4a with an empty
build folder and HOME, run beside it, built a byte-identical DEF of the ECO stage and passed (38 minutes). The stage logs
read::

    [synth] done: cells 101812
    [eco] clk_core_rib2_east_5_net: 0.350 ns at clk_core_tap_2084_1131_75/A, routed 802 um against the tree's 382 um, drawn again
    [eco] 0 chain steps taken
    [eco] after ECO, clk_core: worst setup slack 0.525 ns (aged slow), worst hold slack 0.089 ns (fast)
    [eco] after ECO: clock slew 0.340 ns worst on 2965 tree pins (33 over 0.30), 0.186 ns on 24565 clock pins (0 over 0.24), aged slow

The sign-off report::

    PASS  bench        16 of 16 items passed      symbols_per_frame 128, latency_cycles 31756
    PASS  coverage     3 of 3 items passed        100% of lines, 99.8% of branches
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed      every bench run on the synthesized and final netlists, four starts
    PASS  power        4 of 4 items passed        412.5 mW on test=workload, corner tt_025C_1v80
    PASS  slack        66 of 66 items passed      setup +0.526 ns (aged slow), hold +0.089 ns (fast)
    PASS  clocks       24 of 24 items passed      slew 111.8 ps at typical (150 ps), port registers 0.194 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%), 18 of 20 in control logic
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check finds the same six survivors as on release 1.0 to 1.5 (2, 10, 21, 23, 25 and 32). On the routed netlist
test=workload passed from all four starts, with 128 channels and their latency from 31,752.83 to 31,755.47 cycles, as on
release 1.5. The router's rule check of the ECO stage warns of 16 places inside a trunk net's doubled spacing, and ``make
trunk-spacing`` lists 20 (trunk_spacing_1_6.rst).

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9%, pin sides, layers, R270 stager   55% +-1       pass
scan               banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,543 flops, the ECO stage's                       pass
                   netlist
reset simulation   395 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.339 ns at the aged slow corner on 30,497 pins     0.35 ns       pass
                   (clk_core_tap_2084_1131_78/A); 0.197 ns typical,
                   0.148 ns fast
skew, insertion    clk_core 0.502 ns and 4.301 ns, clk_pkt 0.271 ns    0.6, 4.5 ns   pass
                   and 2.412 ns, over every register and SRAM pin
clock trunks       1,500 nets, no rule or layer fault, 0 of 20,984     met4/met5,    pass
                   pieces off the rule                                 2x width
=================  ==================================================  ============  ======

``make handoff`` on the same layout (about 15 minutes, beside the sign-off's own checks) built every view and passed
every check: the LEF, netlist and SDC checks, the timing models within 0.0157 ns of the block at every port, clock and
corner, and the trunk report (no piece off the rule).

The release run with --release, which release 1.5 made after its recording run, was not made for release 1.6.

Release 1.5 against release 1.6
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.5 (rel15)         Release 1.6 (rel16)
==========================================  ==========================  ==========================
Synthesized cells                           101,106                     101,801
Placed cells                                126,222                     125,216
Setup, aged slow                            +0.253 ns                   +0.526 ns
Hold, fast                                  +0.066 ns                   +0.089 ns
clk_core skew, insertion                    0.550, 4.166 ns             0.502, 4.301 ns
clk_pkt skew, insertion                     0.542, 2.460 ns             0.271, 2.412 ns
Clock slew, aged slow                       0.337 ns                    0.339 ns
Clock trunk nets, pieces off the rule       1,673, 0                    1,500, 0
Places inside a trunk net's doubled         267                         16
spacing (router's warning)
Power on the workload                       414.0 mW                    412.5 mW
Static IR drop, VPWR and VGND               0.257%, 0.223%              0.257%, 0.223%
Mutants caught                              24 of 30                    24 of 30
==========================================  ==========================  ==========================
