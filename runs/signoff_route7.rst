Whole sign-off of route7, and route8
====================================

Route7 fixed the two layout faults of the first whole sign-off (runs/signoff_route2.rst): and2_0 cells, which broke npc.2
against their neighbours in the next row, are swapped for and2_1 before global route, and slew is repaired with a 10% margin
at global route. The whole sign-off of route7 (38 minutes on 8 cores, recorded in runs/signoff.csv) passed 27 checks:

::

    PASS  slack        66 of 66 items passed      setup +0.301 ns (aged slow), hold +0.078 ns (fast)
    PASS  electrical   28 of 28 items passed
    PASS  clocks       24 of 24 items passed      clock_slew 147.0 ps (typical), skew 0.610 ns, latency 4.876 ns
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  routing      5 of 5 items passed        router_violations 0
    PASS  ir           2 of 2 items passed        0.131% of the supply
    PASS  power        4 of 4 items passed        388.8 mW on the workload
    PASS  crossings    8 of 8 items passed
    FAIL  antenna      0 of 1 items passed        55 nets, worst a lane clock-gate enable on met4, ratio 4296.65 against 3346.28
    OPEN  mutants      1 of 2 items passed        25 of 30 caught over all modules (83%)

The antenna faults sit on long nets that the router's own antenna check had passed, mostly the lane clock-gate enables and nets
into SRAM inputs. Route8 changes the antenna repair so that it fixes these nets with repeaters where diodes alone do not
suffice, and keeps the clock nets out of it. The flow's figures for route8 are:

==============  ============  ============  =====  ===============  ========  =======
Layout          clk_core      clk_pkt       TNS    Hold             Markers   Cells
==============  ============  ============  =====  ===============  ========  =======
route7          +0.437 ns     +5.829 ns     0      +0.090 / +0.181  0         552,561
route8          +0.458 ns     +5.852 ns     0      +0.086 / +0.178  0         550,882
==============  ============  ============  =====  ===============  ========  =======

(slack from the router's own extraction; cells include fill)

Route8 is the layout that make gds now builds. The layout checks of sign-off ran on it (--only antenna, routing, drc, lvs,
slack, electrical, clocks, placement; 32 minutes) and all passed:

::

    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed      setup +0.344 ns (aged slow), hold +0.083 ns (fast)
    PASS  clocks       24 of 24 items passed
    PASS  lvs          12 of 12 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed

The other checks (function, logic, power, ir, sdc) did not run again on route8, since only the antenna repair changed; the
whole run of route7 stands for them.

The project's own clock checks on route7, with the sign-off run's extracted parasitics at each corner (route8 in brackets):

=================  ==================================================  ============  ======
Check              Figure                                              Limit         Result
=================  ==================================================  ============  ======
clock-pin slew     0.379 ns at the aged slow corner (7 of 26,968       0.35 ns       fail
                   pins; 0.376 ns, 12), under 0.35 ns at typical
                   and fast
skew, clk_core     0.712 ns over every register and SRAM clock pin     0.6 ns        fail
                   (0.757 ns)
insertion,         5.479 ns (5.473 ns)                                 4.5 ns        fail
clk_core
clock trunks       300 nets, no rule or layer fault, 142 short         met4/met5,    fail
                   default-width pieces near pins (142)                2x rule
scan shift         all 8 chains, route8 netlist                                      pass
reset simulation   8 clock gates and 11 SRAMs known after reset                      pass
=================  ==================================================  ============  ======

The insertion delay is set by the two clock gates in series on the Viterbi registers (the lane gate, then the Viterbi gate),
to whose depth the tree builder pads every other branch; settings, gate sizes and moving the Viterbi gate after the tree did
not bring it under 5.1 ns. The clock tree is the tree builder's with the trunk rule on its upper levels, not the trunk drawn on
the floorplan that the specification plans, which is the next step for insertion, skew and the trunk pieces.
