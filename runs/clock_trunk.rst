Clock trunk runs
================

Route8's clock tree was the tree builder's own, with the trunk rule on its upper levels. It missed the insertion delay limit by
almost 1 ns, the skew limit by 0.16 ns and the clock slew limit on 12 pins, and the trunk was not drawn on the floorplan. The
clock skew script's path to the latest register showed why::

    2.050 ^ g_lane[3].g_present.u_lane_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    2.371 ^ clkbuf_1_1_0__2179_/X        fanout 1
    2.624 ^ clkbuf_2_2_0__2179_/X        fanout 1
    ...
    4.948 ^ clkbuf_leaf_75__2179_/X      fanout 26

Each lane clock gate drove about 5,000 registers spread over half the die (lane 3's spanned x 303 to 2,784 um), and the builder
built eight levels below it, several of them with a fanout of one. Larger clusters, gate copies by the builder (it made none)
and a longer buffer distance changed the depth by one level at most. Run d, the builder below drawn taps with -clk_nets, built
16 levels to the Viterbi registers, because each gated net got a tree of its own and the trees were not balanced.

The tree is therefore drawn and built by the clock tree stage's own script (flow/clock_trunk.tcl): pin buffer, centre buffer,
spine drivers, rib drivers and taps at positions computed from the SRAM columns, copies of the lane clock gates at the taps
that their registers reach, and two-cell heads, mids and leaves by bisection of the clock pins. flow/clock_balance.tcl then
brings every head to the latest one with delay chains. The runs below all go from the same placement to a detailed route.
Their figures are the project's clock skew and clock slew scripts at the aged slow corner on the router's own extraction
(nominal), not sign-off's, so they read lower than sign-off's parasitics would.

=========  ===================================================================  =========  =======  ==================  =======
Run        Change                                                               Insertion  Skew     Slew (pins over)    Kept
=========  ===================================================================  =========  =======  ==================  =======
route8     Tree builder (sign-off's parasitics)                                 5.473 ns   0.757    0.376 ns (12)
trunk1     Drawn trunk, gate copies, heads, mids and leaves, no balance         4.497 ns   1.195    0.533 ns (19)
trunk2     Centre buffer, inner and outer rib drivers, head delays (estimate)   4.669 ns   0.874    0.516 ns (59)
trunk4     At most four heads a tap buffer                                      4.739 ns   0.958    0.395 ns (13)
trunk6     Second round on global routes, clkbuf_16 at the trunk end of each    4.686 ns   0.724    0.388 ns (34)
           chain, no tap in the channel beside the context banks
trunk7     Heads drive mids directly, Viterbi gate copies as mids               4.681 ns   0.913    0.559 ns (70)       no
trunk8     At most three heads a tap buffer                                     4.604 ns   0.849    0.385 ns (36)
trunk10    Rounds two and three on a trial route, mids balanced within heads    4.556 ns   0.525    0.372 ns (30)
trunk12    Spine driver a side, rib driver an outer site, leaves within 150 um  4.607 ns   0.569    0.384 ns (15)
           and heads within 500 um
trunk13    Mids of three leaves, heads of 300 pins                              4.701 ns   0.619    0.430 ns (16)       no
trunk14    West taps two thirds across the context column (route9)              4.590 ns   0.398    0.425 ns (25)       yes
trunk15    At most two heads a tap buffer                                       4.693 ns   0.449    0.405 ns (20)       no
trunk16    Chain's clkbuf_16 beside the tap                                     4.892 ns   0.753    0.395 ns (13)       no
=========  ===================================================================  =========  =======  ==================  =======

Runs 3, 5 and 9 stopped at global route with one or two gcell edges over capacity at the top of the channel beside the context
banks (x 1,249 um, y 2,029 to 2,084 um), all of which still had free tracks. Run 3 added ribs halfway between the others, and
run 5 had a tap in that channel. Run 9 overflowed there after a change elsewhere, so the global router now holds back no met1
capacity (0.05 before), and run 6 moved the taps out of the channel. Runs 2 and 4 left 16 and 21 antenna violations on tap
nets, where a delay cell's small input gate hung at the end of a long trunk wire. Each chain now starts with a clkbuf_16
there. Run 16 put that clkbuf_16 beside the tap, so that the delay cells sat at the end of its long wire, and 30 antenna
violations came back.

Balance goes by a trial route and not by global routes, because global routes missed the routed delays of some heads by up to
0.5 ns (trunk8, head 9: balanced to 4.29 ns on global routes, 3.66 to 3.93 ns routed). In trunk14 the third round still
found the mids 4.018 to 4.446 ns apart before its own chains, and the routed skew came out at 0.398 ns.

A post-route version of the balance was tried on trunk8 as an ECO stage. Its chains of about 0.2 ns a cell overshot, so the
leaves spread from 4.31 to 4.98 ns, the hold repair it needed added 2,395 buffers, and the detailed router stopped (DRT-0073).
It was dropped.

Open
----

* Insertion delay: 4.590 ns on the router's extraction against 4.5 ns. The pin buffer, centre buffer, spine and rib drivers
  see 0.15 to 0.25 pF of trunk wire each (about 0.2 fF/um routed), the lane gate copies add a stage, and the balance raises
  every head to the latest. The plan's 3.8 ns assumed 80 fF a trunk stage.
* Clock slew: 25 pins over 0.35 ns at the aged slow corner, on tap nets that reach heads placed at the middle of their sinks
  and on the outer rib nets. Typical and fast corners are under the limit.
* Trunk wires: the router draws some pieces of trunk nets at the default width (the clock trunk report lists them).
