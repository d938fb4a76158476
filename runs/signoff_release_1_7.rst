Whole sign-off of release 1.7
=============================

Release 1.7 has the 100 kbaud timing loop's wrapped offset and edge window (NILTAVA-DEMOD lane datapath, Timing loop),
and its layout is built anew from synthesis with release 1.6's flow and the clk_pkt repeaters of clock_tree_1_7.rst.
The sign-off runs on signoff/niltava_demod.toml, the configuration of the flow's own layout.

Recording run (rel17)
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran on the build of run c17c (commit 4c865d5; the later commits change documents
and records only), so it merged the GDS and then ran 89 minutes of sign-off, the last hour of it mostly in the DRC deck, beside a CI
rehearsal for its first hour, and about 18 minutes of own checks. It wrote the niltava_demod rows of
runs/signoff.csv. The CI rehearsal (.ci/run on a clean clone of 4c865d5 with an empty build folder and HOME) passed in
about 63 minutes and built a byte-identical DEF of the ECO stage. The stage logs read::

    [synth] done: cells 101974
    [cts] clk_pkt: repeater 0 at 3341.5, 436.3
    [cts] clk_pkt: repeater 1 at 3341.5, 1092.7
    [cts] clk_pkt: clk_pkt_level1_2 hangs on clk_pkt_repeater_1
    [eco] 0 trunk nets over 0.33 ns with a long route to draw again
    [eco] after ECO, clk_core: worst setup slack 0.493 ns (aged slow), worst hold slack 0.070 ns (fast)
    [eco] after ECO: clock slew 0.310 ns worst on 3013 tree pins (22 over 0.30), 0.191 ns on 24569 clock pins (0 over 0.24), aged slow

The sign-off report::

    PASS  bench        16 of 16 items passed      symbols_per_frame 128, latency_cycles 31756
    PASS  coverage     3 of 3 items passed        99.86% of lines, 99.39% of branches
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed      every bench run on the synthesized and final netlists, four starts
    PASS  power        4 of 4 items passed        410.9 mW on test=workload, corner tt_025C_1v80
    PASS  slack        66 of 66 items passed      setup +0.493 ns (aged slow), hold +0.070 ns (fast)
    PASS  clocks       24 of 24 items passed      slew 115.6 ps at typical (150 ps), port registers 0.108 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%), 18 of 20 in control logic
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check finds the same six survivors as on release 1.0 to 1.6 (2, 10, 21, 23, 25 and 32). Coverage fell from
100% of lines and 99.8% of branches because the sign-off bench list (twelve runs, its limit) holds no run that reopens a
closed edge or asks without signal: the uncovered lines are lane_timing_loop's reopening terms and its quiet ask, which
the cases timing_gap and timing_edge reach in ``make bench-assert``. On the routed netlist test=workload passed from all
four starts, with 128 channels and their latency from 31,752.83 to 31,755.47 cycles, as on release 1.6. The router's
rule check of the ECO stage warns of 116 places inside a trunk net's doubled spacing (16 on release 1.6).

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9%, pin sides, layers, R270 stager   55% +-1       pass
scan               banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,547 flops, the ECO stage's                       pass
                   netlist
reset simulation   402 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.310 ns at the aged slow corner on 30,597 pins     0.35 ns       pass
                   (clk_core_rib2_west_5_far/A); 0.183 ns typical,
                   0.136 ns fast
skew, insertion    clk_core 0.535 ns and 4.232 ns, clk_pkt 0.223 ns    0.6, 4.5 ns   pass
                   and 2.758 ns, over every register and SRAM pin
clock trunks       1,526 nets, no rule or layer fault, 0 of 21,092     met4/met5,    pass
                   pieces off the rule                                 2x width
=================  ==================================================  ============  ======

The skew check reads 189 of 345 heads more than 50 ps from the balance's aim (-0.237 to +0.157 ns), which no limit
holds.

``make handoff`` on the same layout (about 20 minutes, beside the sign-off's DRC) built every view and passed every
check: the LEF, netlist and SDC checks, the timing models within 0.0176 ns of the block at every port, clock and
corner, and the trunk report (no piece off the rule).

The release run with --release was not made for release 1.7.

Release 1.6 against release 1.7
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.6 (rel16)         Release 1.7 (rel17)
==========================================  ==========================  ==========================
Synthesized cells (sign-off)                101,801                     101,963
Placed cells                                125,216                     125,494
Setup, aged slow                            +0.526 ns                   +0.493 ns
Hold, fast                                  +0.089 ns                   +0.070 ns
clk_core skew, insertion                    0.502, 4.301 ns             0.535, 4.232 ns
clk_pkt skew, insertion                     0.271, 2.412 ns             0.223, 2.758 ns
Clock slew, aged slow                       0.339 ns                    0.310 ns
Coverage, lines and branches                100%, 99.8%                 99.86%, 99.39%
Power on the workload                       412.5 mW                    410.9 mW
IR drop, VPWR and VGND                      0.257%, 0.223%              0.257%, 0.223%
Trunk spacing warnings                      16                          116
Mutants caught                              24 of 30                    24 of 30
==========================================  ==========================  ==========================
