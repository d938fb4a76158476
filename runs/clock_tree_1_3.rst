Clock trunk and power grid for release 1.3
==========================================

Release 1.2 left 25 trunk pieces off the rule and passed clock slew at the limit (0.350 ns), skew at 0.560 ns and
insertion at 4.456 ns. This record follows the trunk pieces to the power grid's met5 near the ribs, and the thin
margins to the routes that the balance trials measured. Every run below started from release 1.2's netlist and
floorplan and ran the power grid and later stages at 8 threads. Its figures are the own checks on the ECO layout with
the flow's parasitics, which equal sign-off's (extraction.rst): skew and insertion from clock_skew, the worst slew at
any pin of the clock network at the aged slow corner, and the pieces off the rule from clock_trunks.

=========  ==============================================  ========  =========  ==========  ==========  ========
Run        Change                                          Skew ns   Insert ns  Slew ns     Trunk       Setup ns
                                                                                            pieces
=========  ==============================================  ========  =========  ==========  ==========  ========
tree8      Release 1.2 (sign-off run)                      0.560     4.456      0.350       25          +0.290
tree10     Straps 22 um off the ribs, full-width channel   0.649     4.628      0.385       6           +0.349
           straps, north spine drivers 300 um out
tree11     Straps 35.8 um off the ribs, channel straps by  0.467     4.354      0.398       0           +0.307
           pdngen beside the blocked corridor
tree12     tree11, far lane heads of three leaves, met5    0.740     4.541      0.412       1           +0.498
           bridge at the middle rib's channel corner
tree13     tree12, rib drivers serve one site each         0.611     4.254      0.326       1           +0.511
tree14     tree13, rib and far nets always guided          0.631     4.365      0.392       2           +0.231
tree15     tree13, other nets on met1 to met4 in the       0.438     4.223      0.336       3           +0.250
           balance trials (release 1.3)
=========  ==============================================  ========  =========  ==========  ==========  ========

Setup is the ECO stage's worst clk_core slack at the aged slow corner. Tree15 is the release 1.3 layout (commit
4dcde17), whose clean recording run repeated its ECO layout byte for byte (signoff_release_1_3.rst). Tree13's layout
was also rebuilt from a clean checkout of its commit and came out identical. Tree14 was not kept.

Trunk pieces at the power grid
------------------------------

On the release 1.2 layout the trunk report's 25 pieces were all below met4: 16 met3 pieces of 3.2 to 4.9 um on
clk_core_rib1_west_4_far_net, 5 met3 and 2 met5 pieces (1.6 um wide) on clk_core_rib2_west_3_far_net and 2 met3 pieces
on clk_core_head43_first_net. The report gives no position, so the wires were read from the layout. The rib 1 far net ran
from its repeater at x 1,087 um to the input channel's taps at x 548 um on met4 in the wrong direction at y 637.5 um,
with a met3 step under each of the sixteen met4 power straps from x 593 to 1,047 um. It could not take met5 at its own
height: a VGND met5 strap lay on the rib line in the context column (y 634.1, x 564 to 1,286 um), and the full-width VPWR
strap at y 640.88 left 3.6 um between the two, against 9.6 um for a trunk wire at twice the width and spacing. The rib 2
far net and the head net met the like VGND pieces at y 1,130.5 um (x 864 to 1,286 um in the context column and 84 to
566 um between the stager banks). Rib 3 had such a piece too (y 1,626.9 um), but its VPWR strap stood 21.3 um off and left
a full-width track beside it, so its net kept the rule. The routing stage's marker files showed the same places: in its
first widening round the rib 2 far net met VGND at x 566 and 806 um, and the balance trial's first round met the ends of
all three context channel pieces at x 1,286 um.

The short pieces are pdngen's repair of a channel. The met4 straps in a channel between two stacked SRAMs end at the
SRAMs, and where no met5 strap of a net crosses the channel, pdngen lays one along the channel's middle, where the rib
runs. The table lists every met5 shape of the grid within 50 um of a rib.

=====  ======  ======================  ================  ==========  ========================================
Rib    Net     Shape (y, x in um)      Made by           From rib    Feeds
=====  ======  ======================  ================  ==========  ========================================
0      VGND    52.88, full width       regular strap     -41.4       cells, met4 straps
0      VPWR    136.88, full width      regular strap     +42.6       cells, met4 straps
1      VGND    634.1, 564 to 1,286     channel repair    0.0         VGND met4 in the channel of context
                                                                     banks 0 and 1
1      VPWR    640.88, full width      regular strap     +6.8        cells, met4 straps
2      VGND    1,130.5, 84 to 566      channel repair    -0.3        VGND met4 between the stager banks
2      VGND    1,130.5, 864 to 1,286   channel repair    -0.3        VGND met4 in the channel of context
                                                                     banks 1 and 2
2      VGND    1,137.3, 564 to 806     channel repair    +6.5        as above, west part
2      VGND    1,116.9, 2,784 to       channel repair    -13.9       VGND met4 between survivor bank 3 and
               3,326                                                 the reorder buffer
2      VPWR    1,144.88, full width    regular strap     +14.0       cells, met4 straps
2      pair    1,172.73, full width    stager rail pair  +41.9       stager bank 1's met4 rails
3      VGND    1,626.9, 564 to 1,286   channel repair    -0.7        VGND met4 in the channel of context
                                                                     banks 2 and 3
3      VPWR    1,648.88, full width    regular strap     +21.3       cells, met4 straps
4      VPWR    2,152.88, full width    regular strap     -13.9       cells, met4 straps
=====  ======  ======================  ================  ==========  ========================================

The power grid now keeps a corridor of 31 um either side of every rib line free of met5. A regular strap that would
fall in it is laid with its centre 35.8 um from the rib, and during pdngen each corridor is blocked on met5, so that
pdngen lays its channel repair beside the blockage, at the channel's edge. The stage fails if any met5 shape of the grid
lies in a corridor. With the strap moves and the blockage taken out (release 1.2's grid), it failed on ten shapes: the
four regular VPWR straps near ribs 1 to 4 and the six repair pieces of the first table. Two repair pieces of tree11 met
end to end at x 566 um, 3.4 um apart in height, between the stager and context channels of the middle rib, and the
router marked a met5 spacing fault of VGND there. A met5 bridge over the two ends mends it (from tree12 on).

=====  ======  ========================  ================  ==========
Rib    Net     Shape (y, x in um)        Made by           From rib
=====  ======  ========================  ================  ==========
1      VGND    596.7, 564 to 1,286       channel repair    -37.4
1      VPWR    669.9, full width         moved strap       +35.8
2      VGND    1,096.5, 84 to 566        channel repair    -34.3
2      VGND    1,093.1, 567 to 1,286     channel repair    -37.7
2      VGND    1,089.7, 2,784 to 3,326   channel repair    -41.1
2      VPWR    1,082.9, 2,784 to 3,326   channel repair    -47.9
2      VPWR    1,166.64, full width      moved strap       +35.8
3      VGND    1,592.9, 564 to 1,286     channel repair    -34.7
3      VPWR    1,663.38, full width      moved strap       +35.8
4      VPWR    2,130.95, full width      moved strap       -35.8
=====  ======  ========================  ================  ==========

Every SRAM keeps at least as many via4 arrays to its supply rails as on release 1.2 (the reorder buffer's VPWR gains two),
and the grid has 1,261 via4 arrays (3,415 cuts) in place of 1,259 (3,416 cuts), counted on the power grid stage's DEF.

A first try kept the straps 22 um off the ribs and gave each channel a full-width strap of the missing net (tree10).
That cut the lane column's band around rib 1 to 41 um between two straps, where seven rib nets and the heads' nets run
side by side over 390 um, and clk_core_rib1_east_2_net went up and down the band in met4 jogs and read 0.385 ns. With the
channel straps left to pdngen at the channel's edges (tree11) no trunk piece was off the rule.

On the release layout (tree15) three pieces are off the rule, each 3.6 to 3.8 um of met5 at 1.6 um, and each at the end
of a channel repair strap: clk_core_tap_1433_634_23_net and clk_core_head47_second_net at the east ends (x 1,286 um) of
the context channel pieces of ribs 1 and 2, and clk_core_tap_2762_634_50_net at the east end (x 2,756 um) of the
survivor channel's VPWR piece at y 868.7 um. These are tap and head nets leaving the lane column's west site and the
channel between the survivor and output columns, not rib nets. The marker files read as follows.

=======================  =====================  ===========================================================
Route                    Markers at a power     Where
                         net, by round
=======================  =====================  ===========================================================
Balance trial 1          3, 0                   ends of the rib 1 context and survivor channel pieces, a met4
                                                VGND strap
Balance trial 2          4, 0                   rib 3's moved VPWR strap (y 1,665 um) beside two rib 3 nets, a
                                                head and a tap net at VGND straps
Routing stage            7, 1, 0                the three strap ends above, and rib 3's context piece's end
=======================  =====================  ===========================================================

Every round after the first mends its markers, but a path that met a marker is tapered again in the last round, which
leaves the three pieces. They are the fifth attempt's figure: the corridor cleared the ribs themselves, and the strap
ends in the channels' mouths remain.

Balance against the routed tree
-------------------------------

The balance now writes each head's aim after each round (build/cts/balance_round_N.txt): the trial's arrival at the
head's leaf outputs plus the chain that the round added, at the listed delays times the measured chain scale, with the
head's place and leaf pins, so that heads are followed by place rather than by number. The own skew check reads every
head's leaves on the routed layout with sign-off's parasitics against that aim (clock_heads.rpt), and the trials keep
their slow parasitics, layouts and marker files for reading net by net.

On tree13 the earliest heads (3.64 to 3.80 ns, the stager's read-data registers at the input channel's site on rib 3)
came out 0.24 to 0.30 ns before their aims. Their far net, clk_core_rib3_west_3_far_net, carried 0.141 and 0.182 pF in
the two trials and 0.113 pF on the routed tree; in the second trial it detoured on met4 at the taps (250 um of met4
against 74 um routed). The same held with the rib and far nets always guided (tree14: 0.146 and 0.149 against
0.112 pF), so the guides were not the cause, and the power straps were gone from that corridor. The trials let every
other net route on met5, which the routing stage does not: the trials' first detailed route (trunk first, then the
rest) drew signals on met5 around the trunk, and the trunk kept its detours through the widening rounds. With the other
nets held to met1 to met4 in the trials too (tree15) the far net read 0.137 and 0.134 pF in the trials, the input
channel's heads fell into the bulk, and skew went from 0.611 to 0.438 ns.

On the release layout the heads read 0.164 ns before to 0.080 ns after their aims, with a median of 41 ps early: the
routed tree is about 41 ps faster than the last trial throughout. 151 of 339 heads lie more than 50 ps from their aim,
and 98 more than 50 ps from their aim less that offset. The earliest (head33 and head34 at the west pins on the middle
rib, 0.16 ns early) hang on clk_core_spine2_west_net, clk_core_rib2_west_3_net, clk_core_rib2_west_3_far_net and
clk_core_tap_547_1131_59_net, which carried 0.109, 0.173, 0.189 and 0.146 pF in the last trial and 0.093, 0.158, 0.169
and 0.121 pF on the routed tree. The routing stage inserts buffers at the SRAM inputs and repairs setup, hold and
antennas before it routes, and the trials do none of this; that is the remaining difference between the two routes,
and it was not changed. The criterion of 50 ps is not met.

Clock slew
----------

The north spine drivers stand 300 um out from tree10 on. Far lane heads of four leaves (tree11: 47 fF on the gate,
0.398 ns) now have three leaves at most, and rib drivers serve one site each (tree13), which removed the rib 1 band's
0.412 ns net. On the release layout no tree pin reads over 0.35 ns at the aged slow corner, and three pins read over
the 0.33 ns aim: the loads of the pin buffer's net (clk_core_pin_buffer_net, 0.336 ns at clk_core_centre_north/A), which
runs about 970 um up the spine and carries 0.18 pF. Shortening it needs a stage between the pin and the centre buffers
(about 0.4 ns of insertion, against 4.223 ns now and the 4.3 ns aim). 43 pins of the clock network's cells read over
0.30 ns, 33 of them on the 2,598 inputs of the tree's own buffers.

The worst net of each kind on the release layout, aged slow corner, with the flow's parasitics (equal to sign-off's):

=========================================  ========================================  ========
Net                                        Worst pin                                 Slew ns
=========================================  ========================================  ========
clk_core_pin_buffer_net                    clk_core_centre_north/A                   0.336
clk_core_rib4_west_3_net (north strip)     clk_core_rib4_west_3_far/A                0.328
clk_core_rib2_west_4_net (middle rib)      clk_core_rib2_west_4_far/A                0.327
clk_core_spine1_east_net                   clk_core_rib1_east_6/A                    0.325
clk_core_rib2_west_3_far_net               clk_core_tap_547_1131_61/A                0.324
clk_core_head259_gated (far lane head)     clk_core_head259_leaf0/A                  0.324
clk_core_rib3_west_2_net                   clk_core_tap_1042_1628_93/A               0.316
clk_pkt_pin_buffer_net                     clk_pkt_tap/A                             0.301
=========================================  ========================================  ========

The latest and earliest heads against their aims (clock_heads.rpt of the recording run):

=================  ============  =====  =========  =========  ========
Head               Place (um)    Sinks  Aim ns     Routed ns  Diff ns
=================  ============  =====  =========  =========  ========
head82             2704, 1055        4  4.142      4.222      +0.080
head319            1823, 549       161  3.971      4.051      +0.080
head28             2228, 792         1  4.137      4.216      +0.079
head49             1398, 1156       21  4.110      3.951      -0.159
head34             94, 1102         27  4.045      3.884      -0.161
head33             44, 1107         54  3.976      3.812      -0.164
=================  ============  =====  =========  =========  ========
