Clock trunk drawn before the signals
====================================

Release 1.0 left two layer rules open. 310 pieces of the 1,384 trunk nets were off the trunk rule (default width on met4
or met5, or below met4 more than 10 um from a pin), and 15 signal nets kept a short hop on met5. Both came from routing the
trunk together with the signals. The router tapers a net with a non-default rule wherever it cannot keep the rule, and the
widening step that followed had to taper again wherever the widened piece met signal metal. The per-net layer setting binds
global routing only, so the detailed router, whose top layer was met5 for the trunk's sake, stepped over met4 metal on met5.

The release layout had 244 pieces off the rule after routing and 310 after the ECO, because the ECO removed and routed
again the wires of every clock net on a resized cell without the widening step.

Runs
----

Every run below started from release 1.0's clock tree (its cts database) unless it says otherwise, and was judged by the
clock trunk report (checks/clock_trunks.tcl) and the met5 use check on its DEF. They ran with the layout tool pinned to 4
threads, so their routes differ a little from the flow's 8-thread runs.

e1, e2: the trunk alone, routed first
   Every other signal net was held out as a special net, and the trunk nets were routed alone, before any signal. The
   router stopped after the first round ("128955 nets met in far more places than rounds can part") with 1,110 markers,
   all between trunk nets in the met5 corridors at the tap sites. Four further calls took it to 791, and no further. A
   trunk drawn alone from nothing does not close on this tree: the ribs and tap nets of a site share one 80 um corridor.

e3 to e9: a first route, the signals removed, the trunk widened alone
   A first detailed route with the trunk nets first closed with no marker. Every other net's wire was then removed, the
   tapered met4 and met5 paths widened, and the paths that met a marker (106 after widening) tapered again. The signals
   were routed again with met4 as the top layer, around the trunk held as special nets. Routing with the trunk held
   closed with no marker, no signal net on met5 and no antenna fault, but with the trunk only held, the router kept the
   least spacing to it (758 places inside the rule's spacing against 199 before). Obstructions one spacing wide around
   every widened piece, for the call alone, kept the signals at double spacing (202 places, 3 of them new). The trunk
   report read 476 pieces off the rule, more than release 1.0's, because tapering again is all that this step does.
   Tapering by segment instead of by path (e6 to e9) left 126 markers that it could not clear.

e13, e14, r1: rounds of widening with the trunk alone
   As e3, but each round widens the tapered paths and lets the router, with the trunk alone, mend the markers by moving
   trunk wires, which it does within one call when no signal wire is in the way. Rounds of 106, 24 and 9 markers closed
   the trunk, and 82 pieces stayed off the rule, 66 of them on met3. Routing again on met4 and met5 alone the trunk nets that
   the first route led below met4 removed most of those (e14). Run r1 was the routing stage of flow/route.tcl with all of
   this, on release 1.0's clock tree and placement: six rounds, no marker after the last widening, no antenna fault, no
   router marker after the signal route, and 34 pieces off the rule (12 met4, 7 met5, 15 met3) against 244. The met5 use
   check found no signal net on met5.

eco1: the ECO on r1
   The ECO stage drew no trunk net again (it resized no clock driver) and routed its 37 touched nets around the held trunk
   with no marker.

The new routing stage
---------------------

The stage now routes in five steps (NILTAVA-DEMOD specification, Clock structure): a first route with the trunk nets
first, the signal wires removed, the trunk drawn alone in up to six rounds of widening and mending, the trunk's antenna
mends, then the signal route with met4 on top around the held trunk. The ECO draws a trunk net whose wire it removes in the
same way, and the balance trials of the clock tree stage route as the routing stage does.

Each trunk-alone call can stop early when its count falls slowly, so it is made again while it gains (up to four times).
In the balance trial after the first chains, one call stopped at 349 markers, and the next closed.

The chain nets in front of the heads are trunk nets. In run flow1 they took the rule only after the balance, so the
trials routed them on the lower layers, and the tree came out with 0.664 ns of skew on the sign-off parasitics (insertion
4.452 ns, arrivals 3.788 to 4.452 ns), over the 0.6 ns limit. They now take the rule before each trial.

Flow runs
---------

Runs flow1 to flow3 rebuilt the clock tree, routing and ECO stages in full (8 threads) on the merged tree of run slew1
(runs/clock_slew.rst), and were measured with the sign-off command's parasitics (``signoff run --only parasitics``).

=======  ===========================================  ==========  ==========  ===========  ==========  =======  =====
Run      Change                                       Insertion   Skew (ns)   Worst slew   Trunk       met5     Setup
                                                      (ns)                    (ns, pins)   pieces off  nets     (ns)
=======  ===========================================  ==========  ==========  ===========  ==========  =======  =====
release  release 1.0                                  4.402       0.486       0.451 (36)   310         15       +0.418
flow1    trunk drawn before the signals               4.452       0.664       0.389 (12)   41          0        +0.405
flow2    chain nets ruled in the balance trials       4.384       0.604       0.423 (19)   26          0        +0.268
flow5    trunk guides, centre buffers 150 um lower    4.448       0.739       0.386 (20)   n/a         n/a      -0.464
flow6    as flow5, with the RTL change of 1af8562     4.305       0.675       0.364 (3)    107         0        +0.452
=======  ===========================================  ==========  ==========  ===========  ==========  =======  =====

Setup is sign-off's slack at the aged slow corner; flow2's is that of the release 1.1 run, which rebuilt it unchanged.
The skew of flow2 sits 4 ps over the limit, with about a hundred lane registers at 3.78 ns, under heads that two balance rounds
left early by less than one chain step, and chained heads at 4.38 ns. Two more attempts did not reach a layout:

flow3: a third balance round
   The chains of the second round overshot in the trial (head4 with 0.74 ns of chain at 4.314 ns against the second
   round's 4.077 ns), so the third round raised the target by 0.24 ns and added 296 delay cells. With the trials reading
   about 0.3 ns under sign-off, that insertion would pass 4.5 ns, and the run was stopped before routing.

flow4: the chain nets routed as pin access
   The nets between adjacent chain cells were routed with the signal nets below met4, within a few um of their pins, so
   that their delay would be the cells' listed one. In the second trial the trunk drawn alone then stayed at 220 to 337
   markers in every round, and the trial's extraction stopped on 94 touching nets. The change was taken back.

The first release 1.1 candidate (commit 43ff53b) was flow2's flow. Runs flow5 and flow6 are clean runs of commits 002c3d7
and 1af8562, which guide the trunk nets that the global router sent round the SRAMs along the tree and stand the centre
buffers 150 um lower (runs/clock_slew.rst); flow6 also carries the RTL change of runs/realign_restart.rst and the ECO's
setup rounds (runs/eco.rst), and is the release 1.1 run. flow5's ECO failed setup, so its trunk was not measured. In
flow6 the balance trials drifted by 12 ps between the rounds (98 ps in flow5), but the skew ends at two SRAM clock pins
and 25 crossbar registers outside a bulk of 3.75 to 4.23 ns. Its trunk left 107 pieces off the rule, most of them at the
crossing of the spine and the middle rib, where the widening rounds met markers, against 26 on flow2: the skew and the
trunk rule stay open in signoff/pending with these attempts.

Release 1.2
-----------

The pieces at the crossing of the spine and the middle rib came from the taps of the spine's own site on that rib, which
stood in a row along the rib beside the rib drivers that feed them. Those taps now stand 60 um from the site towards
their heads, and the crossing kept at most one piece in six layouts. The release 1.2 layout (commit 81a0d2f) has 25
pieces off the rule, 23 of them on the two far repeater nets that end at the input channel beside short VGND met5 straps
of the power grid on the ribs' own lines. runs/clock_tree_1_2.rst has the runs and the markers by shape.
