Clock tree for release 1.2
==========================

Release 1.1 missed three clock limits with sign-off's parasitics: clk_core skew 0.675 ns against 0.6, clock slew
0.364 ns on the three pins of clk_core_rib4_west_1_net against 0.35, and 107 trunk pieces off the rule. Once the flow
extracted as sign-off does (extraction.rst), the tree was read again and changed at four places. Every run below
started from release 1.1's placement (the stages before the clock tree are unchanged) and ran the clock tree, routing
and ECO stages at 8 threads. Its figures are the own checks on the ECO layout with the flow's parasitics, which equal
sign-off's (extraction.rst): skew and insertion from clock_skew, the worst slew at any pin of the tree at the aged slow
corner, and the pieces off the rule from clock_trunks.

=========  ==============================================  ========  =========  ==========  ==========  ========
Run        Tree                                            Skew ns   Insert ns  Slew ns     Trunk       Setup ns
                                                                                            pieces
=========  ==============================================  ========  =========  ==========  ==========  ========
flow6      Release 1.1 (sign-off's parasitics)             0.675     4.305      0.364       107         +0.452
flow7      1.1 tree, extraction as sign-off's              0.495     4.368      0.368       216         +0.500
tree1      Strip sites far from 600 um, gated heads kept   0.820     4.440      0.532       264         +0.435
           off them; spine drivers of ribs 1 and 3
           halfway to their ribs
tree2      Strip sites far, lane heads allowed there       n/a       n/a        n/a         n/a         n/a
           (gate copy drives the leaves)
tree3      tree2, spine-site taps 60 um towards heads      0.573     4.297      0.372       20          +0.480
tree4      tree3, lane heads of 240 um, south spine        n/a       n/a        0.375       n/a         +0.352
           drivers 330 um out, chain trimming
tree5      tree3, two gate buffers at the middles of the   0.765     4.540      0.420       2           +0.386
           halves of large lane heads, south spine
           drivers 330 um out
tree6      tree5 without the south spine step              0.641     4.358      0.391       13          +0.354
tree7      tree8 with a third balance round and chain      0.617     4.582      0.382       15          +0.333
           trimming
tree8      tree3, two gate buffers beside the gate copy,   0.560     4.456      0.350       25          +0.290
           south spine drivers 330 um out (release 1.2)
tree9      tree8, north spine drivers 300 um out           0.688     4.410      0.361       24          +0.492
=========  ==============================================  ========  =========  ==========  ==========  ========

Tree8 is the release 1.2 layout (commit 81a0d2f), whose clean run repeated tree8's layout exactly. Its slew and
setup are the sign-off run's (the own clock_slew check reads 0.350 ns where a read of every tree pin's rise and fall
in the flow gave 0.351 ns). Tree2 was routed (89 trunk markers kept over six widening rounds) and then overwritten
without being measured. Tree4
left 378 router markers on the trunk after its last widening, because its 485 heads took 1,045 delay cells whose nets
all follow the trunk rule, and it was not measured further.

Skew
----

The three ends of release 1.1's spread were read stage by stage with sign-off's parasitics:

- Context bank 3's clk0 pin (3.630 ns) hangs on head97 at the input channel's far site on rib 3 (pin buffer, north
  centre buffer, spine3_west, rib3_west_3, its far repeater, the tap, one head buffer and a leaf), the same depth as
  every other pin. The head got no delay chain. The balance read it with the pattern rules, which put its pins 25 ps
  late on the final layout and, in the second trial, close enough to the target that no chain was asked.
- The 25 crossbar registers under 3.70 ns hang on the same head97 (leaf1, 3.672 ns), so they share its cause.
- Context bank 0's clk0 pin (4.305 ns) hangs on head0 at the input channel's far site on the south strip, behind a
  chain of a clkbuf_16 and a clkdlybuf4s25_1 (0.81 ns together) that the balance had sized on the pattern rules'
  reading of that head.
- A register in the bulk (u_config.channel_config[541], 4.234 ns) has the same nine cells and a chain of two.

On flow7, the same tree balanced on the flow's corrected extraction, all three lay in the bulk (bank 0's clk0 at 4.099,
bank 3's at 3.905, lane_sample_data[1] at 3.946 ns), and the skew was 0.495 ns. The new ends were the gated heads on
the north strip's site at x 1,042 um (heads 239, 241, 242), which the slow strip rib made the latest heads of the
first balance round (4.136 ns) and so set the target for every other head. Making that site far (section Clock slew)
removed them from the end.

The balance still spreads from run to run, because the chains come in steps and the trials move. In tree8's
trials, the median drift of heads without a new chain was 19 ps between the first and second trial, but the three
heads of the input channel's site on the middle rib (heads 39 to 41, whose tap drives a head 490 um away at the west
edge) moved 0.34 to 0.40 ns in tree5's trials. Heads whose chain began with a clkbuf_16 (0.27 ns listed) ended up to
0.2 ns past the target. A third round with chain trimming (tree7) trimmed 40 heads but filled the rest to 4.390 ns and
ended at 0.617 ns and 4.582 ns, so it was not kept.

On the release layout the heads that drifted most between the last trial and the routed tree are the four that set
the second round's target: heads 2, 4, 5 and 7 read 4.139 to 4.279 ns in the trial and 3.904 to 3.980 ns routed (0.23
to 0.32 ns earlier), while every other head had been filled towards 4.279 ns and the latest registers ended at
4.456 ns. All four hang on the input channel's site on rib 1, behind clk_core_rib1_west_4_far_net, the far repeater net
that meets the power grid's short strap on rib 1's line and keeps 16 of the layout's 25 trunk pieces off the rule. Its
wire is tapered in places that differ from one route to the next. The trial SPEF files are not kept, so that net's own
difference between the trial and the routed tree was not read. Each balance round now writes its head arrivals to
build/cts/balance_round_N.txt, so that a trial can be read against the routed tree.

Clock slew
----------

clk_core_rib4_west_1_net drove the two taps of the north strip's site at x 1,042 um over 655 um of met5 above rows of
cells. Sign-off's SPEF gave it 203.5 fF of wire: 159.7 fF to ground, 31.4 fF of coupling to signal nets (the met4
wires below) and 12.4 fF to other clock nets. The tap pins add about 5 fF. The load is the wire's own capacitance, so
the rib must be shorter. The strips' sites now count as far from 600 um (700 um elsewhere), so that site hangs on a
repeater halfway. Gated registers used to keep off far sites, because a gated head had no cell to give up there; now a
lane head at a far site has its gate copy drive its leaves directly, with half the pins and span of other heads so that
the gate sees about 50 fF. The site's net then read 0.31 ns at most.

Large lane heads then showed up: a clkbuf_16 behind the gate copy drove eight leaves over up to 162 fF of trunk wire
(0.373 ns, tree3). Such heads now have two gate buffers beside the gate copy, each for half of the leaves. Placed at the
middles of the halves instead (tree5), the gate copy itself drove the way there and read 0.420 ns.

The spine nets of the strips ran 837 um from their drivers, 200 um from the middle rib, and read 0.335 to 0.391 ns on
the south side, while the south centre buffer's net read 0.19 ns. The south spine drivers now stand 330 um out. The
north spine nets read 0.350 ns on the release layout. Moving their drivers 300 um out as well (tree9) passed them but
left the input channel's far units at 0.361 ns and the skew at 0.688 ns, so it was not kept.

The aim of 0.30 ns on the tree's own pins is not met. On the release layout 46 of the tree's 2,741 input pins read
over 0.30 ns at the aged slow corner (80 of 2,365 on release 1.1): the north spine nets, the far units to the input
channel (560 to 580 um each), the middle rib's east units, the pin buffer's net (970 um) and the gate nets of the far
lane heads. Each of these nets is driven by one clkbuf_16, the largest clock buffer, and shortening them further takes
another stage and about 0.4 ns of insertion, against 4.456 ns now and the limit of 4.5 ns.

Trunk rule
----------

On flow7 (the 1.1 tree) the six widening rounds of the routing stage met 157 markers at the crossing of the spine and
the middle rib (x 1,550 to 1,850 um, y 980 to 1,280 um), all but one between two trunk nets or within one trunk net:
met5 spacing (64), met4 and met5 shorts (61), met4 spacing (25), met3 shorts (2) and cut shorts on via3 and via4 (4).
One was with a strap. The most frequent pairs were the middle rib's east drivers (rib2_east_0 to 2) with the taps of the spine's own
site on that rib (tap_1696_1131), and those drivers with spine2_east. The site's taps stood in a row along the rib,
beside the rib drivers that feed them, and every net left the crossing along the same met5 corridor. The taps of every
site on the spine now stand 60 um from it towards their heads, so they leave the crossing in different directions.
Tree3 kept one piece off the rule near the crossing (on rib2_west_2), against about 100 there before.

The rest lie away from the crossing. clk_core_rib1_west_4_far_net (17 to 21 pieces in every run) ends at the input
channel's site on rib 1, beside the end of a VGND met5 strap that the power grid stage lays along that channel at
y 634.1 um, the rib's own height, between x 564 and 1,286 um. The power grid has such short straps on the channel lines
of the context, input, survivor and output columns. Moving them is a change of the power grid, and it was not tried in
this release.

Tree1 moved the spine drivers of ribs 1 and 3 halfway to their ribs as a first way of clearing the crossing. Its trunk
did not close (265 markers after the last widening) and it was not kept.
