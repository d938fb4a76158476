Whole sign-off of the release layout
====================================

The release layout is the one that ``make gds`` builds from commit ac914bf and, unchanged, from the release commit
ac6cd0a (the commits between touch only the checks, the Makefile's sign-off target, signoff/pending and the record). It
has every port buffered with buf_4, the scan_en tree driven from a buffer at its pin, the ECO's data slew repair to 15%
below the limit and the trunk nets' antenna mends (NILTAVA-DEMOD design review, rows RC-1 to RC-3).

Recording run
-------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ac914bf (about 47 minutes for the sign-off command on 8
cores, then 10 minutes of own checks) wrote runs/signoff.csv::

    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      24 of 24 items passed      workload on the routed netlist: 128 channels, 31,752.83 to 31,755.47 cycles
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.418 ns (aged slow), hold +0.072 ns (fast)
    PASS  power        4 of 4 items passed        410.0 mW on the workload (typical), clock 85.7 mW
    PASS  clocks       24 of 24 items passed      slew 119.8 ps at typical (150 ps), port registers 0.176 ns from the mean
    PASS  ir           2 of 2 items passed        0.257% (VPWR), 0.223% (VGND)
    PASS  routing      5 of 5 items passed        router_violations 0
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed        drc_violations 0
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%), 18 of 20 in control logic
    SIGNOFF OPEN niltava_demod (not signed off): 27 passed; open: mutants

The project's own checks on the same layout, the clock checks with the run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
floorplan and      utilization 54.9% (SRAMs 2.711 mm2 and 1.496 mm2    55% +-1       pass
scan               of cells with taps over 7.669 mm2), pin sides,
                   layers, R270 stager banks, 8 chains
met5 use           15 nets other than the trunks on met5               none          open
scan shift         all 8 chains, 24,539 flops, routed netlist                        pass
reset simulation   371 clock gates and 11 SRAMs known after reset                    pass
clock-pin slew     0.451 ns at the aged slow corner on 36 of 30,289    0.35 ns       open
                   pins; 0.263 ns typical, 0.191 ns fast
skew, insertion    clk_core 0.486 ns and 4.402 ns, clk_pkt 0.212 ns    0.6, 4.5 ns   pass
                   and 1.905 ns, over every register and SRAM pin
clock trunks       1,384 nets, no rule or layer fault, 310 of 21,057   met4/met5,    open
                   pieces off the rule                                 2x rule
=================  ==================================================  ============  ======

make handoff on the same layout built every view and passed the LEF, netlist, SDC and timing model checks (largest
difference 0.032 ns, at 50 fF where 0.05 ns is allowed); the trunk report shows the open trunk check.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ac6cd0a with an empty build folder (66 minutes in all,
runs/signoff.csv committed), then ``make handoff`` (14 minutes). The layout flow gave the same slacks as the recording
run's (after the ECO +0.352 ns setup and +0.070 ns hold with its own extraction), and the sign-off command the same
figures::

    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.418 ns, hold +0.072 ns
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    FAIL  mutants      1 of 2 items passed        24 of 30 caught (80%, 85% needed); listed, but --release admits nothing open
    SIGNOFF FAIL niltava_demod (not signed off): 28 passed; failed: mutants

Own checks (build/own_checks.txt)::

    floorplan PASS
    met5_use OPEN
    scan_shift PASS
    reset_xcheck PASS
    clock_slew OPEN
    clock_skew PASS
    clock_trunks OPEN

make handoff::

    handoff_lef          12 s  PASS
    handoff_netlist      96 s  PASS
    handoff_sdc          46 s  PASS
    handoff_liberty     420 s  PASS    largest 0.0323 ns (scan_out[1] at 50 fF, 0.05 ns allowed), 0.0305 ns
                                       unaged slow, 0.0176 ns typical, 0.0119 ns fast
    clock_trunks         12 s  OPEN: failed, and listed in signoff/pending
