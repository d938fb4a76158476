Clock tree for release 1.6
==========================

Release 1.6 changes lane_timing_loop (the 100 kbaud rule for a change of half parity), so its layout is built anew from
synthesis. Every run below ran the flow from synthesis or from the stage that changed, at 8 threads, on the netlist of
the commit named. Its figures are the own checks on the ECO stage's layout with the flow's parasitics, which equal
sign-off's (extraction.rst): skew and insertion of each clock from clock_skew, the worst slew at a pin of the clock
network at the aged slow corner, the trunk pieces off the rule from clock_trunks, the router's warning of places inside
a trunk net's doubled spacing after the ECO, and the ECO stage's worst clk_core setup slack. n/m is a figure not
measured on that run.

=======  ====================================  ===============  ===============  ========  ======  =======  ========
Run      Change                                clk_core skew,   clk_pkt skew,    Slew ns   Trunk   Spacing  Setup ns
                                               insertion ns     insertion ns               pieces  places
=======  ====================================  ===============  ===============  ========  ======  =======  ========
r16a     Release 1.5's flow, netlist of the    0.760, 4.567     0.652, 2.581     0.412     n/m     149      +0.388
         first rule (commit 269e481)
r16b     Release 1.5's flow, netlist of        0.537, 4.246     0.619, 2.458     0.401     n/m     110      +0.493
         fd251af
r16c     r16b, two second buffers for free     0.630, 4.358     0.724, 2.959     0.345     n/m     74       +0.168
         heads over 96 pins, clk_pkt levels
         of two
r16d     r16c, clk_pkt levels of three with    0.509, 4.294     0.271, 2.412     0.349     2       18       +0.525
         the first level balanced, ECO chain
         steps (commit 1762e8e)
r16e     r16d, a last widening of every        0.509, 4.294     0.271, 2.412     0.349     5       16       +0.525
         tapered trunk path
r16f     r16e, trunk nets against a supply     0.487, n/m (1)   n/m              0.344     n/m     96       +0.503
         routed again, also in the balance
         trials
r16g     r16e, the same in the routing stage   0.507, n/m (1)   n/m              0.350     n/m     18       +0.525
         and the ECO alone                                                       (fail)
r16h     r16g, the ECO draws again a trunk     0.502, 4.301     0.271, 2.412     0.339     5       16       +0.525
         net over 0.33 ns whose route is
         1.5 times the tree's length
r16i     r16h, the ECO frees a signal that     0.502, 4.301     0.271, 2.412     0.339     0       16       +0.525
         its last widening meets (release      (2)              (2)              (2)
         1.6, commit 53d4a4a)
=======  ====================================  ===============  ===============  ========  ======  =======  ========

(1) The ECO stage's own reading of clk_core's spread; the clock checks were not run to the end on r16f and r16g.

(2) r16i has r16h's clock nets (the ECO's reading is the same to the picosecond); its own checks with sign-off's
parasitics are in signoff_release_1_6.rst.

What failed on release 1.5's flow
---------------------------------

On r16a and r16b the clock tree stage of release 1.5 missed three limits on the new netlist. clk_pkt's level buffer
level1_0 drove three level buffers 540 by 390 um apart (0.226 pF) and read 0.40 ns, and the branch to the packet reset
synchronizer, which the placer puts about 700 um south of clk_pkt's other sinks, crossed a long net at every level. A
clkbuf_16 took 0.44 ns on such a net and 0.23 ns on a short one, so that branch ended 0.6 to 0.7 ns after the output
registers by the east pins:

::

    clk_pkt_level2_0   A  1.296  X  1.751
    clk_pkt_level1_1   A  1.755  X  2.191
    clk_pkt_level0_0   A  2.195  X  2.640     (branch to u_pkt_reset_sync)
    clk_pkt_level1_4   A  1.420  X  1.648     (branch to the output registers)

On r16a a tap net to three heads at the middle rib came out 1,033 um long in the final route against 310 um in the
balance's trial, so its heads ended 0.44 to 0.47 ns after their aims and set clk_core's insertion at 4.567 ns. A free
head's second buffer drove eight leaves over 156 fF and read 0.36 ns on r16b.

Changes in the clock tree stage and the ECO
-------------------------------------------

Levels of two on clk_pkt (r16c) made its spread worse (0.724 ns), since every level added a long net to the far
branches. The release keeps levels of three and makes the first-level buffers, the ones that drive clk_pkt's leaves,
heads of the balance: the balance's trials pad each of them with a delay chain to the latest of clk_pkt's heads, as
they do for clk_core. A free head of more than 96 pins gets two second buffers beside its first, each driving the
leaves of one half of its pins, as a lane head already has two gate buffers.

On r16c the ECO's chain trim took a whole delay cell (0.44 to 0.70 ns) out of each of the three latest heads, which
left them 0.52 ns early and the spread at 0.630 ns, against 0.645 ns before. The trim now steps the last delay cell of
the latest head's chain one size down the balance's list (clkdlybuf4s50, s25, s15, clkbuf_2), 0.13 to 0.33 ns a step,
and takes no step that would put the head more than 50 ps before the earliest arrival.

Trunk width and spacing
-----------------------

r16d left two trunk pieces at the default width, met5 jogs of 3.77 um on clk_core_head290_gate_buffer0_net and
clk_core_head38_second_net, both at x 1,288.5 um beside the ends of the VGND channel pieces at the context column's east
mouth. The widening rounds had left them tapered near a marker of an earlier round. With a last widening of every
tapered path (r16e), both met a VGND strap end (met5 corner spacing, about 1.05 um against 1.6 um) and were tapered
again, with their met4 pieces:

::

    violation type: Metal Spacing
        srcs: net:VGND net:clk_core_head38_second_net
        bbox = (1285.8300, 1091.3000) - (1286.8600, 1091.5000) on Layer met5

The router keeps only the least spacing to the grid's fixed wires, so a trunk net that the last widening puts against a
supply is now routed again on met4 and met5 with the supplies' shapes near its pins covered by the rule's extra spacing
and half its extra width. Taken in the balance trials too (r16f), this moved the balance of the whole tree, and the
router's warning went from 16 to 96 places (45 of them met4 via pads beside a supply strap, 44 met5 trunk wires end to
end with another trunk net), so the trials leave it out, as they leave out the antenna mends.

r16g kept the tree of r16e and mended both pieces, but its last widening and the two nets drawn again moved the middle
rib's net clk_core_rib2_east_5_net, which drives three taps 370 um east of the spine, and it read 0.350 ns at the aged slow
corner, 3 pins over the limit by less than a picosecond. Its route was 802 um against the balance trial's 631 um and
the tree's 382 um, with 356 um of met4 in jogs beside the spine's crossing. No larger cell exists for it, so the ECO now
takes the wire off a trunk net over 0.33 ns whose route runs more than 1.5 times the tree's length, and draws it again
as it draws the nets that it edits. On r16h the net read 0.339 ns and its taps' heads moved by less than 10 ps.

The ECO draws the trunk with every signal in place, and on r16h its last widening met a signal wire beside head 257's
gated net on met4 and tapered five met4 pieces of two nets again (2 to 4 um each). Since the ECO routes the signals
around the trunk after drawing it, a signal that the widening meets now loses its wire instead (r16i, one net), and
the trunk report finds no piece off the rule.

::

    [eco] clk_core_rib2_east_5_net: 0.350 ns at clk_core_tap_2084_1131_75/A, routed 802 um against the tree's 382 um, drawn again
    [eco] trunk, last widening, check 1: 1 router markers
    [eco] trunk: 1 signal nets against the widened trunk freed for the signal route
    [eco] after ECO: clock slew 0.340 ns worst on 2965 tree pins (33 over 0.30), 0.186 ns on 24565 clock pins (0 over 0.24), aged slow
    clock_trunks: 1500 of 1500 trunk nets routed, 20984 pieces, 9530 of them pin access below met4, 0 faults

What went unchecked
-------------------

The count of places inside a trunk net's doubled spacing follows the routing of the whole tree and moved from 16 to 149
between runs of this page with no change aimed at it (r16a to r16f); the release's 16 rests on its own routing, not on
a change that bounds the count (trunk_spacing_1_6.rst). The clock slew's margin is 0.011 ns, at the taps of the middle
rib's east side as on release 1.5. The balance trials do not see the supply redraw or the ECO's redraw, so a head behind
a net that either draws again can end away from its aim (below 10 ps on r16i).
