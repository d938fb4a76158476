Whole sign-off of release 1.4
=============================

Release 1.4 is commit 3e50361. It is release 1.3's layout with three clock trunk nets redrawn by the metal-only ECO
(metal_eco_1_4.rst). The RTL, the bench and every stage of the flow up to the ECO stage are release 1.3's, and the
sign-off runs on signoff/niltava_demod_eco.toml, which adds the frozen check and the ECO's goals to release 1.3's
settings.

Recording run (rel14)
---------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 3e50361 with an empty build folder took 59 minutes on 15
cores and wrote the niltava_demod_eco rows of runs/signoff.csv, which commit d3b9a81 holds. The ECO stage's layout, the
metal ECO's start, came out byte for byte equal to release 1.3's recording run's, so the digest check passed, and the
metal ECO's layout equals run eco14's. The stage logs read +0.250 ns setup and +0.064 ns hold with the flow's
extraction, no router marker and no wiring fault::

    [digest] PASS: the start is the digested layout
    [metal_eco] wiring faults: 0 (opens, dead ends, rings, joints)
    [metal_eco] supply grid: 1261 via4 arrays, 3415 via4 cuts
    [metal_eco] router markers after fill: 0 (drc.rpt)
    PASS  frozen       20 of 20 items passed
    PASS  goals        10 of 10 items passed      cells added, removed, resized, moved 0; nets rerouted 3
    PASS  equiv        6 of 6 items passed        24,544 registers proved against the synthesized netlist
    PASS  slack        66 of 66 items passed      setup +0.250 ns (aged slow), hold +0.076 ns (fast)
    PASS  power        4 of 4 items passed        412.6 mW on the run test=workload, corner tt_025C_1v80
    PASS  clocks       24 of 24 items passed      slew 113.9 ps at typical (150 ps), port registers 0.197 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed        0 violations, 0 shorts, 0 of 129568 signal nets open
    PASS  antenna      1 of 1 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%)
    SIGNOFF OPEN niltava_demod_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9%, pin sides, layers, R270 stager   55% +-1       pass
scan               banks, 8 chains
met5 use           no net other than the trunks on met5                none          pass
scan shift         all 8 chains, 24,544 flops, the metal ECO's                       pass
                   netlist
reset simulation   395 clock gates and 11 SRAMs known after reset,                   pass
                   the metal ECO's netlist
clock-pin slew     0.336 ns at the aged slow corner on 30,554 pins     0.35 ns       pass
                   (clk_core_centre_north/A); 0.199 ns typical,
                   0.148 ns fast
skew, insertion    clk_core 0.438 ns and 4.223 ns, clk_pkt 0.481 ns    0.6, 4.5 ns   pass
                   and 2.308 ns, over every register and SRAM pin
clock trunks       1,522 nets, no rule or layer fault, 0 of 21,074     met4/met5,    pass
                   pieces off the rule                                 2x width
=================  ==================================================  ============  ======

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on the same checkout, with the recorded runs/signoff.csv of commit d3b9a81 in
place, rebuilt nothing and ran the sign-off again. It ended SIGNOFF FAIL, 30 passed, failed: the mutant check alone,
since nothing may stay open under --release. The record check passed all 17 figures against runs/signoff.csv, and
every figure of the report and every own check equalled the recording run's.

``make handoff`` on the same layout (13 minutes, started while the release run's sign-off ran) built every view and
passed every check: the LEF, netlist and SDC checks, the timing models within 0.016 ns of the block at every port,
clock and corner, the trunk report (no piece off the rule) and the new met5 comparison with release 1.3's abstract
(8 rectangles removed and 7 added, each at one of the three edited nets, listed in the integration notes).

Release 1.3 against release 1.4
-------------------------------

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (rel13)         Release 1.4 (rel14)
==========================================  ==========================  ==========================
clk_core insertion (ns), margin to 4.5      4.223, 0.277                4.223, 0.277
clk_core skew, every pin (ns), margin       0.438, 0.162                0.438, 0.162
to 0.6
clk_pkt insertion, skew (ns)                2.308, 0.481                2.308, 0.481
Worst clock slew, aged slow (ns)            0.336, margin 0.014         0.336, margin 0.014
Trunk pieces off the rule                   3 of 21,081                 0 of 21,074
Nets on met5 other than trunks              0                           0
Setup, aged slow / typical / fast (ns)      +0.250 / +3.054 / +3.424    +0.250 / +3.054 / +3.424
Hold, aged slow / typical / fast (ns)       +0.381 / +0.160 / +0.076    +0.381 / +0.160 / +0.076
Static IR drop VPWR / VGND                  0.257% / 0.223%             0.257% / 0.223%
Grid via4 arrays, cuts                      1,261, 3,415                1,261, 3,415
Router markers, DRC                         0, 0                        0, 0
Router warnings inside a trunk net's        27                          27
doubled spacing
Synthesized cells                           100,968                     100,968
Placed cells (no taps or fill)              125,700                     125,700
Utilization                                 54.9%                       54.9%
Wire length (um)                            6,041,442                   6,041,418
Power on the workload (mW)                  412.6                       412.6
Heads more than 50 ps from their aim        151 of 339                  151 of 339
Cells added, removed, resized, moved        n/a                         0, 0, 0, 0
Nets rerouted                               n/a                         3
==========================================  ==========================  ==========================

Every figure but the trunk pieces, the piece count and the wire length (24 um less met4) is equal. The clock arrivals
of 421 clk_core pins move by 1 to 30 ps at the aged slow corner (metal_eco_1_4.rst), within the same earliest and
latest pins.

What the release does not meet: the mutant check (24 of 30, signoff/pending). Not measured by any check: 27 places where
metal lies inside a trunk net's doubled spacing, which the router's rule check warns of on both releases. The 0.33 ns
slew aim on the pin buffer's net (0.336 ns) and the balance's 50 ps on 151 heads stay as on release 1.3.

Excerpts
--------

From the release run's report and log::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  frozen       20 of 20 items passed
    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL niltava_demod_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

From make handoff::

    handoff_met5          0 s  PASS
    handoff_lef           9 s  PASS
    handoff_netlist      83 s  PASS
    handoff_sdc          37 s  PASS
    handoff_liberty     366 s  PASS
    clock_trunks          9 s  PASS
