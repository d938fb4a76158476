Whole sign-off of release 1.1
=============================

Release 1.1 is commit 1af8562. Against the first candidate (commit 43ff53b, below) it guides the trunk nets that the global
router sent round the SRAMs along the tree, stands the centre buffers 150 um lower (runs/clock_slew.rst), repairs setup
in the ECO's later rounds (runs/eco.rst), and carries one RTL change, the release restart after two cuts, which the case
realign_twice failed (runs/realign_restart.rst). The first candidate's release run had failed its record check by a slip
in the procedure, and its layout missed the clock slew on 19 pins.

Recording run (flow6)
---------------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean checkout of 1af8562 with an empty build folder took 73 minutes
on 15 cores and wrote runs/signoff.csv. After the ECO the stage logs read +0.323 ns setup and +0.073 ns hold with the
stage's own extraction, no router marker and no data pin over its limit::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.452 ns (aged slow), hold +0.065 ns (fast)
    PASS  power        4 of 4 items passed        408.9 mW on the run test=workload, corner tt_025C_1v80
    PASS  clocks       24 of 24 items passed      slew 116.0 ps at typical (150 ps), port registers 0.176 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed        0 violations, 0 shorts, 0 of 128645 signal nets open
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%)
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.8% (SRAMs 2.711 mm2 and 1.495 mm2    55% +-1       pass
scan               of cells with taps over 7.669 mm2), pin sides,
                   layers, R270 stager banks, 8 chains
met5 use           no net other than the trunks on met5 (127,073       none          pass
                   routed nets)
scan shift         all 8 chains, 24,544 flops, routed netlist                        pass
reset simulation   355 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.364 ns at the aged slow corner on 3 of 30,008     0.35 ns       open
                   pins; 0.215 ns typical, 0.160 ns fast
skew, insertion    clk_core 0.675 ns and 4.305 ns, clk_pkt 0.436 ns    0.6, 4.5 ns   open
                   and 2.264 ns, over every register and SRAM pin
clock trunks       1,288 nets, no rule or layer fault, 107 of 19,784   met4/met5,    open
                   pieces off the rule                                 2x rule
=================  ==================================================  ============  ======

``make handoff`` on the same layout (20 minutes) built every view and passed the LEF, netlist, SDC and timing model checks
(the models within 0.03 ns of the block at every port, clock and corner); its trunk report shows the open trunk check.

Release 1.0 against release 1.1
-------------------------------

==================================  ===================  ===================  ===================
Figure                              Release 1.0          First candidate      Release 1.1
==================================  ===================  ===================  ===================
clk_core insertion (ns)             4.402                4.384                4.305
clk_core skew, every pin (ns)       0.486                0.604 (open)         0.675 (open)
clk_pkt insertion, skew (ns)        1.905, 0.212         1.889, 0.193         2.264, 0.436
Worst clock slew, aged slow (ns)    0.451 on 36 pins     0.423 on 19 pins     0.364 on 3 pins
Trunk pieces off the rule           310                  26                   107
Signal nets on met5                 15                   0                    0
Setup, aged slow (ns)               +0.418               +0.268               +0.452
Hold, fast (ns)                     +0.072               +0.086               +0.065
Global route overflow               0                    0                    0
Router markers, DRC                 0, 0                 0, 0                 0, 0
Synthesized cells                   100,711              100,722              100,968
Placed cells (no taps or fill)      124,907              124,793              124,779
Utilization                         54.9%                54.8%                54.8%
Power on the workload (mW)          410.0                410.3                408.9
==================================  ===================  ===================  ===================

The clock slew now misses on one strip rib net alone. The skew rose: the bulk of the sinks lies within 3.75 to 4.23 ns, and
the ends are two SRAM clock pins (context bank 3 at 3.630 ns, context bank 0 at 4.305 ns) and 25 crossbar registers under
3.70 ns. The trunk kept 107 pieces tapered, most at the crossing of the spine and the middle rib. clk_pkt's skew rose to
0.436 ns with its longer pin buffer net and stays within its limit. The synthesized netlist grew by 246 cells with the RTL
change. Each miss stands in signoff/pending with its attempts.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 14"`` on the same checkout and build folder, after make handoff, with the
recording run's runs/signoff.csv in the checkout. The sign-off command's verdict was::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL niltava_demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels,
    faults

With --release nothing may stay open, so the open mutant check fails there. Every other check passed with the recording
run's figures, and the record check found them equal to runs/signoff.csv. The own checks gave the same results as after
the recording run.

First release 1.1 candidate (commit 43ff53b)
--------------------------------------------

The first release 1.1 candidate was commit 43ff53b. Its layout draws the clock trunk alone at the rule before the other
nets are routed around it on met1 to met4 (runs/trunk_routing.rst), on the clock tree of run slew1 (runs/clock_slew.rst), and its layout
scripts keep to OpenROAD's commands with the layout tool's own options behind tools/layout_hooks.tcl. The RTL and the
bench are release 1.0's.

Its recording run
~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--record -j 14"`` on a clean checkout of 43ff53b with an empty build folder took 89 minutes
on 15 cores (the layout flow, then 28 minutes for the sign-off command and the own checks) and wrote the runs/signoff.csv of
that commit. The flow's stage logs equal those of run flow2 (after the ECO +0.104 ns setup and +0.079 ns hold with its own extraction,
no router marker)::

    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.268 ns (aged slow), hold +0.086 ns (fast)
    PASS  power        4 of 4 items passed        410.3 mW on the workload (typical), clock 86.0 mW
    PASS  clocks       24 of 24 items passed      slew 117.2 ps at typical (150 ps), port registers 0.292 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed        router_violations 0
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed        drc_violations 0
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%)
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.8% (SRAMs 2.711 mm2 and 1.494 mm2    55% +-1       pass
scan               of cells with taps over 7.669 mm2), pin sides,
                   layers, R270 stager banks, 8 chains
met5 use           no net other than the trunks on met5 (127,208       none          pass
                   routed nets)
scan shift         all 8 chains, 24,539 flops, routed netlist                        pass
reset simulation   371 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.423 ns at the aged slow corner on 19 of 30,229    0.35 ns       open
                   pins; 0.245 ns typical, 0.180 ns fast
skew, insertion    clk_core 0.604 ns and 4.384 ns, clk_pkt 0.193 ns    0.6, 4.5 ns   open
                   and 1.889 ns, over every register and SRAM pin
clock trunks       1,354 nets, no rule or layer fault, 26 of 20,435    met4/met5,    open
                   pieces off the rule                                 2x rule
=================  ==================================================  ============  ======

make handoff on the same layout (14 minutes) built every view and passed the LEF, netlist, SDC and timing model checks;
the trunk report shows the open trunk check.

Against release 1.0 its setup lost 0.15 ns, with the signals now routed on met1 to met4 around the finished trunk and its double spacing; its
worst paths were not analysed further. The skew rose with the new balance trials (runs/trunk_routing.rst), and is 4 ps
over its limit.

Its release run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--release -j 14"`` on the same checkout and build folder, after the recording run.
The sign-off command's verdict was::

    FAIL  mutants      1 of 2 items passed
    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 12556, recorded as 12562 (within 0.02)
    SIGNOFF FAIL niltava_demod (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt,
    levels, faults

With --release nothing may stay open, so the mutant check fails there. The record check compared the run with the
runs/signoff.csv that commit 43ff53b carries, which is release 1.0's record, because the recording run's new file was
taken back in the checkout before this run; every other figure matched, and the layout's own figure of excepted
endpoints is 12,556. The recording run's file is committed after the release commit. The other 28 checks passed with the
recording run's figures.
