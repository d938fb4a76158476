First whole sign-off (route2)
=============================

The first layout to reach GDS (route2: clock tree, global and detailed route, fill and the GDS merge) was run through the whole
sign-off command in 38 minutes on 8 cores, at commit a070e64's RTL. 25 checks passed, among them slack in every mode at every
corner (setup +0.361 ns at the aged slow corner, hold +0.066 ns at the fast one), clocks, sdc, constrained, routing, antenna,
lvs, rtl, equiv, gatesim, ir (0.13% of the supply) and power (393 mW on the workload). These failed:

============  ===================================================================================  ===========================================
Check         Report line                                                                          Fix
============  ===================================================================================  ===========================================
crossings     u_output.request_stop to u_output.u_stop_sync.data_sync_meta, u_output.stop_ack      the reset handshake's request and
              to u_output.u_ack_sync.data_sync_meta: no [[crossing]] entry                         acknowledge listed as synchronisers
drc           rule npc.2, 16 markers, each at an and2_0 against the cell abutting it in the next   and2_0 swapped for and2_1 before global
              row                                                                                  route (route7)
electrical    slew, 4 pins over 0.75 ns at the aged slow corner, worst a correlator full adder     slew repaired with a margin at global
              (u_correlator._4407_/COUT, 0.797 ns)                                                 route (route7)
record        runs/signoff.csv has no row                                                          the next whole run records its figures
mutants       24 of 30 caught over all modules (open, listed)                                      see mutants.rst
============  ===================================================================================  ===========================================

The project's own clock checks on the same layout, with the sign-off run's extracted parasitics:

=================  ==========================================  ============  ======
Check              Figure                                      Limit         Result
=================  ==========================================  ============  ======
clock-pin slew     0.557 ns at the aged slow corner, 24 of     0.35 ns       fail
                   26,968 pins over; 0.327 ns typical,
                   0.243 ns fast
skew, clk_core     1.392 ns (own script), 0.616 ns (sign-off)  0.6 ns        fail
insertion,         5.059 ns                                    4.5 ns        fail
clk_core
clk_pkt            2.350 ns insertion, 0.068 ns skew                         pass
clock trunks       300 nets routed, no rule or layer fault,    met4/met5,    fail
                   72 wire faults (short tapered pieces on     2x width and
                   met1 to met3 near pins)                     spacing
scan shift         all 8 chains, 24,542 flops                                pass
reset simulation   8 clock gates and 11 SRAMs known            no unknown    pass
=================  ==========================================  ============  ======

The two skew figures differ because the own script takes every register and SRAM clock pin of the clock, while sign-off
counts the registers at ports. The insertion delay comes from the two clock gates in series (the lane gate, then the Viterbi
gate), to whose depth the tree builder pads every other branch.
