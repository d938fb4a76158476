Closure of the clock tree and the trunk rule
============================================

Route9 missed three limits that the project's own checks measure: clk_core insertion (4.707 ns against 4.5), clock
slew on 55 tree pins (0.480 ns against 0.35 at the aged slow corner) and the trunk rule (852 pieces of trunk nets on
met4 and met5 at the default width). Runs route1 to route6 reworked the clock tree and the routing of its trunk on the
netlist of the RTL before the realignment change (commit a864ed2), on the new 3,392 x 2,261 um die. Each ran the clock
tree and routing stages from the same placement, in a build of its own, and was measured by checks/clock_skew.tcl,
checks/clock_slew.tcl and checks/clock_trunks.tcl with the routing stage's own extraction, which reads clock slew about
0.04 ns higher than sign-off's parasitics did on route9.

What each run changed
---------------------

route1
   The mid level went: each head drives up to eight leaves of 24 pins, and each Viterbi head drives copies of the Viterbi
   gate beside six registers each. Taps took at most three heads within 800 um of wire. Insertion fell to 4.129 ns, but
   the clk_pkt tap now drove 20 leaves (0.756 ns), and an outer tap site carried nine taps on one rib driver (0.500 ns).

route2
   Rib drivers took three taps at most, the spine moved halfway between the outer tap columns, and the detailed router
   routed the trunk nets first. A new step widened the tapered met4 and met5 paths to the rule after routing and routed
   the crowded signal nets again. Balancing overshot: heads given a chain in the first round came out 0.2 ns late and
   set the insertion delay (4.355 ns).

route3
   Two free sites beside each clock cell and levels of four for clk_pkt. The trunk step ended with 42 markers that it
   could not mend, because the router had re-encoded the paths that it was to taper again; the step now tapers any
   trunk path that meets other metal.

route4
   Met5 straps every 84 um instead of 42, which doubled the corridors at the rib heights. The input column got tap sites
   in its channel behind a repeater, with single-buffer heads there. Balancing filled 70% of each gap first and
   measured what the chains gave. The trunk faults fell to 154 and the insertion to 4.220 ns, but rib nets of 850 um
   still read 0.441 ns.

route5
   The spine moved above the clk_core pin, every tap site beyond 700 um from it hangs on a repeater halfway, and the
   strips' spine drivers sit 200 um towards their ribs. Slew fell to 0.368 ns, but nine gated heads at far sites were a
   cell deeper than the rest and set the insertion delay (4.583 ns).

route6
   Gated registers keep off the far sites. This is the tree that the final layout uses.

Results
-------

======  ===============  =========  ==============  ==========  ============  =========  =========
Run     Insertion (ns)   Skew (ns)  Worst slew (ns) Pins over   Trunk faults  Setup      Hold
                                                    0.35 ns                   (ns)       (ns)
======  ===============  =========  ==============  ==========  ============  =========  =========
route9  4.707            0.532      0.480           55          852           +0.502     +0.078
route1  4.129            0.344      0.756           114         1,104         +0.815     +0.090
route2  4.355            0.434      0.700           72          643           +0.432     +0.063
route3  failed in the trunk step (42 router markers left)
route4  4.220            0.514      0.441           42          154           +0.652     +0.065
route5  4.583            0.689      0.368           10          191           +0.671     +0.086
route6  4.290            0.557      0.351           3           116           +0.700     +0.042
full1   4.368            0.495      n/a             n/a         319           +0.206     +0.072
release 4.402            0.486      0.451           36          310           +0.418     +0.072
======  ===============  =========  ==============  ==========  ============  =========  =========

Route9's, full1's and release's figures come from the whole sign-off runs with their parasitics (full1: commit 4f83efb;
release: the recording run of commit ac914bf, runs/signoff_release.rst, on the RTL with the realignment change, the
SRAM input buffers, buf_4 ports and the ECO's slew margin); the slew of full1 was not measured with those parasitics. The
others are the routing stage's own extraction at the aged slow corner (setup) and
the fast corner (hold). The trunk faults count both met4 and met5 pieces at the default width and pieces below met4
farther than 10 um from a pin of their net.

The trunk rule
--------------

The router draws a net with a non-default rule at the default width near its pins, and further out wherever it cannot
keep the rule (on route9, 2,651 um of wire on 158 nets beyond the pins). Of route9's 852 faults, 748 were such tapered
paths on met4 and met5 and the rest were jogs on met1 to met3. Three ways were tried against it:

* the rule alone on global and detailed routing, with the trunk nets held to met4 and met5 (route9, 852 faults);
* widening the tapered paths after routing, routing the crowded signal nets again and tapering again what still meets
  other metal, with the trunk nets routed first (route2, 643 faults);
* more room for the trunk, on met5 and beside the clock cells, and no parallel tap nets across the context column
  (route3 to route6, 154 to 116 faults).

Each widening run widens 964 to 1,900 tapered paths. What remains on route6 is 41 tapered pieces on met4 and met5 and
about 75 short jogs on met3, mostly on the nets of the far repeaters and of the output column's taps.

The release layout
------------------

The release layout has route6's tree on the final netlist. Its clock slew is worse than route6's (0.451 ns on 36 pins
against 0.351 ns on 3, the latter read with the routing stage's own extraction, which read route9 0.04 ns higher than
sign-off's parasitics): the worst pins are the inputs of the far east tap site at x 2,762 um, y 1,131 um and the outer
rib nets that feed it, each driven by the largest cell of its kind. The ECO stage finds no larger cell for any of the 60
nets over its aim of 0.30 ns. A repeater stage in front of those taps would cost about 0.3 ns of insertion delay, and
the insertion delay is 4.402 ns against 4.5, so the slew target was left open rather than traded for the insertion
limit.

Run slew1 (runs/clock_slew.rst) traced these pins to nine rib and centre nets whose routed wire runs 1.4 to 2.5 times
their reach, seven of them on the middle rib where it meets the spine. Two centre buffers, the middle rib's outer drivers
moved 250 um out along it and far repeaters kept clear of the SRAMs' pin strips brought the slew to 0.372 ns on 14 pins
and the insertion delay to 4.175 ns, with no stage added.
