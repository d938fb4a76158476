Whole sign-off of route9
========================

Route9 is the layout that make gds builds with the drawn clock trunk (runs/clock_trunk.rst, run trunk14), the stager banks
turned R270 and the clock pins on met4. The whole sign-off (``signoff run signoff/niltava_demod.toml -j 8 --record``, 42
minutes on 8 cores, figures in runs/signoff.csv) passed 28 checks and left the mutant check open::

    PASS  slack        66 of 66 items passed      setup +0.502 ns (aged slow), hold +0.078 ns (fast)
    PASS  electrical   28 of 28 items passed
    PASS  clocks       24 of 24 items passed      slew 97.9 ps at typical (150 ps), port registers 0.155 ns from the mean
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed        drc_violations 0
    PASS  lvs          12 of 12 items passed
    PASS  routing      5 of 5 items passed        router_violations 0
    PASS  ir           2 of 2 items passed        0.131% (VGND), 0.125% (VPWR)
    PASS  power        4 of 4 items passed        422.7 mW on the workload (typical)
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  mutants      1 of 2 items passed        24 of 30 caught over all modules (80%), 18 of 20 in control logic
    SIGNOFF OPEN niltava_demod (not signed off): 28 passed; open: mutants

The mutant check caught one fewer than in route7's run. Mutant 25 (context bank 0's read enable stuck on) survived, because
its set-aside proof, which took 26 s in route7's run, ran out of its time limit. The other survivors are those of route7
(NILTAVA-DEMOD verification, Mutants).

Before and after
----------------

==============================  ===================  ===================
Figure                          route7 / route8      route9
==============================  ===================  ===================
Setup, aged slow                +0.301 / +0.344 ns   +0.502 ns
Hold, fast                      +0.078 / +0.083 ns   +0.078 ns
Clock power on the workload     n/a                  92.2 mW
Power on the workload           388.8 mW             422.7 mW
Placed cells (no taps or fill)  127,397              127,517
Cell area                       1.408 mm2            1.438 mm2
Utilization                     62.5%                62.9%
==============================  ===================  ===================

The project's own checks on route9, with the sign-off run's extracted parasitics at each corner:

=================  ==================================================  ============  ======
Check              Figure (route8 in brackets)                         Limit         Result
=================  ==================================================  ============  ======
clock-pin slew     0.480 ns at the aged slow corner on 55 of 30,718    0.35 ns       fail
                   pins (0.376 ns, 12); 0.283 ns at typical and
                   0.211 ns at fast
skew, clk_core     0.532 ns over every register and SRAM clock pin     0.6 ns        pass
                   (0.757 ns)
insertion,         4.707 ns (5.473 ns)                                 4.5 ns        fail
clk_core
clk_pkt            1.698 ns insertion, 0.075 ns skew                   4.5, 0.6 ns   pass
clock trunks       1,432 nets, no rule or layer fault, 852 pieces      met4/met5,    fail
                   at the default width (142)                          2x rule
floorplan and      utilization, keep-outs, pin sides, R270 stager                    pass
scan               banks, met4 clock pins, 8 chains
scan shift         all 8 chains, route9 netlist                                      pass
reset simulation   105 clock gates and 11 SRAMs known after reset                    pass
early sign-off     sdc and taps on the placed design                                 pass
=================  ==================================================  ============  ======

The clock power (92 mW of the 423 mW) grew with the tree: the trunk and the heads, mids and leaves are about 180 mm of met4 and
met5 wire and 2,700 clkbuf_16.

What failed or went unchecked
-----------------------------

* The mutant check stays open (see above and signoff/pending).
* Insertion delay and clock slew miss the specification (runs/clock_trunk.rst and signoff/pending).
* The router draws 852 pieces of trunk nets at the default width, most of them under 10 um long where a wire reaches a pin,
  but 96 are 10 to 50 um long.
* The direct equivalence proof of the routed netlist against the RTL did not finish within 2,400 s, once beside the sign-off
  run and once alone in a CI rehearsal (exit 2, no answer); it had proved trunk8 equal in 1,042 s. make equivalence now proves
  the placed netlist equal to the RTL (26 s) and the routed netlist equal to the placed one register by register, with copied
  clock gates allowed (5 s). Both pass on route9.
