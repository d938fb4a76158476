Whole sign-off of release 1.5
=============================

Release 1.5 has the lane's held timing level and the delimiter match taken once a slot (NILTAVA-DEMOD lane datapath), and
its layout is built anew from synthesis with the clock tree settings and the ECO stage's chain trim of
clock_tree_1_5.rst. The sign-off runs on signoff/niltava_demod.toml, the configuration of the flow's own layout.

Recording run (rel15)
---------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 70501d0 with an empty build folder took 63 minutes on
15 cores: 14 minutes to the merged GDS, 42 minutes of sign-off and 7 minutes of own checks. It wrote the niltava_demod rows
of runs/signoff.csv. The ECO stage's layout came out equal to run t4e's. The stage logs read::

    [synth] done: cells 101106
    [eco] 3 chain cells taken out
    [eco] after ECO, clk_core: worst setup slack 0.253 ns (aged slow), worst hold slack 0.066 ns (fast)
    [eco] after ECO: clock slew 0.337 ns worst on 3218 tree pins (35 over 0.30), 0.186 ns on 24565 clock pins (0 over 0.24), aged slow

The sign-off report::

    PASS  bench        16 of 16 items passed      symbols_per_frame 128, latency_cycles 31756
    PASS  coverage     3 of 3 items passed        100% of lines, 99.8% of branches
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed      every bench run on the synthesized and final netlists, four starts
    PASS  power        4 of 4 items passed        414.0 mW on test=workload, corner tt_025C_1v80
    PASS  slack        66 of 66 items passed      setup +0.253 ns (aged slow), hold +0.066 ns (fast)
    PASS  clocks       24 of 24 items passed      slew 113.1 ps at typical (150 ps), port registers 0.367 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%), 18 of 20 in control logic
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check finds the same six survivors as on release 1.0 to 1.4 (2, 10, 21, 23, 25 and 32). On the routed netlist
test=workload passed from all four starts, with 128 channels and their latency from 31,752.83 to 31,755.47 cycles, as on
release 1.4.

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.8%, pin sides, layers, R270 stager   55% +-1       pass
scan               banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,543 flops, the ECO stage's                       pass
                   netlist
reset simulation   408 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.337 ns at the aged slow corner on 31,003 pins     0.35 ns       pass
                   (clk_pkt_level0_3/A); 0.194 ns typical, 0.142 ns
                   fast
skew, insertion    clk_core 0.550 ns and 4.166 ns, clk_pkt 0.542 ns    0.6, 4.5 ns   pass
                   and 2.460 ns, over every register and SRAM pin
clock trunks       1,673 nets, no rule or layer fault, 0 of 23,174     met4/met5,    pass
                   pieces off the rule                                 2x width
=================  ==================================================  ============  ======

``make handoff`` on the same layout (14 minutes, after the sign-off) built every view and passed every check: the LEF,
netlist and SDC checks, the timing models within 0.0154 ns of the block at every port, clock and corner, and the trunk
report (no piece off the rule).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on the same checkout, with the recorded runs/signoff.csv in place, rebuilt
nothing and ran the sign-off again (46 minutes). It ended SIGNOFF FAIL, 29 passed, failed: the mutant check alone, since
nothing may stay open under --release. The record check passed all 17 figures against runs/signoff.csv, and every own
check passed again::

    PASS  record       17 of 17 items passed
    SIGNOFF FAIL niltava_demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.4 against release 1.5
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.4 (rel14)         Release 1.5 (rel15)
==========================================  ==========================  ==========================
Synthesized cells                           100,968                     101,095
Placed cells (no taps or fill)              125,700                     126,222
Setup, aged slow (ns)                       +0.250                      +0.253
Hold, fast (ns)                             +0.076                      +0.066
clk_core insertion, skew (ns)               4.223, 0.438                4.166, 0.550
clk_pkt insertion, skew (ns)                2.308, 0.481                2.460, 0.542
Clock slew, aged slow (ns)                  0.336                       0.337
Trunk nets, pieces off the rule             1,522, 0                    1,673, 0
Trunk spacing warnings of the router        27                          267
Power on the workload (mW)                  412.6                       414.0
Static IR drop, VPWR and VGND               0.257%, 0.223%              0.257%, 0.223%
==========================================  ==========================  ==========================

The clk_core skew margin falls from 0.162 to 0.050 ns and the router's trunk spacing warnings rise tenfold; both come from
the new layout (clock_tree_1_5.rst), and the spacing stays unmeasured.
