Clock tree for release 1.5
==========================

Release 1.5 has new RTL (the held timing level and the single delimiter match, NILTAVA-DEMOD lane datapath), so its layout
is built anew from synthesis, and release 1.4's metal-only ECO, which edits release 1.3's layout, no longer applies. The new
netlist has 101,106 synthesized cells against 100,968. Every run below started from the same placed database of that
netlist (the floorplan, grid and placement stages are those of release 1.4) and ran the later stages at 8 threads. Its
figures are the own checks on the ECO stage's layout with the flow's parasitics, which equal sign-off's (extraction.rst):
skew and insertion from clock_skew, the worst slew at any pin of the clock network at the aged slow corner, the pieces off
the rule from clock_trunks, and the ECO stage's worst clk_core setup slack. n/m is a figure not measured on that run.

=========  ==============================================  ========  =========  ==========  ==========  ========
Run        Change                                          Skew ns   Insert ns  Slew ns     Trunk       Setup ns
                                                                                            pieces
=========  ==============================================  ========  =========  ==========  ==========  ========
rel15a     Release 1.4's settings                          0.518     4.259      0.417       2           +0.193
eco1       rel15a, ECO splits the gate copy of head 164    0.632     n/m        0.356       0           +0.179
eco2       rel15a, ECO also moves and copies buffers       n/m       n/m        0.369       n/m         +0.015
eco3       rel15a, ECO moves buffers 100 um at most        n/m       n/m        0.376       n/m         +0.117
v1         South spine drivers 400 um out, clk_pkt levels  0.703     4.318      0.431       0           +0.555
           of three
v5         v1, ECO moves buffers                           0.837     4.352      0.334       n/m         +0.557
v3         v1, middle rib sites from 300 um out driven     n/m       n/m        0.371       n/m         n/m
           250 um along the rib (route left one marker)
v4         v1, the same from 200 um                        0.703     4.315      0.415       n/m         +0.140
t1         South spine drivers 360 um out, clk_pkt levels  0.594     4.191      0.359       n/m         +0.547
           of three
t2         The same at 380 um                              0.554     4.346      0.357       n/m         +0.491
t2e        t2, ECO copies the middle rib's spine driver    0.750     4.279      0.334       6           +0.447
t3         t2, eight rib drivers a spine driver            0.577     4.220      0.408       0           +0.323
t4         t3 at 400 um                                    0.653     4.315      0.339       0           +0.251
t4e        t4, ECO takes three chain cells out (release    0.550     4.166      0.337       0           +0.253
           1.5)
=========  ==============================================  ========  =========  ==========  ==========  ========

What failed on release 1.4's settings
-------------------------------------

On rel15a the clock slew check failed at three places. The gate copy of lane head 164, at the south strip's far site
(2,474, 94 um), drove its two leaves 22 um either side of it, and the net read 0.417 ns with 0.066 pF of wire for 45 um
between its pins: the trunk rule keeps it on met4 and met5, the rib's own nets fill the corridor's met5, and the router
took it out of the corridor to the met5 tracks at y 42.5 and 161.5 um and back. The south spine driver (spine0_east) drove
its eight rib drivers over 709 um of spine and read 0.356 ns with 0.21 pF, and clk_pkt's level buffer level1_0 drove
three buffers 650 um apart and read 0.351 ns. Two trunk pieces were off the rule (8.5 um of met4 at 0.3 um on
clk_core_spine2_west_net, 3.4 um of met5 at 1.6 um on clk_core_tap_1433_1131_61_net).

::

    clock_slew: ss_100C_1v60_aged, func: worst 0.417 ns at clk_core_head164_leaf0/A, 13 of 30979 pins over 0.35 ns, fail
    FAIL: clock trunks, 0 rule faults, 0 layer faults, 2 wire faults

Runs eco1 to eco3 mended rel15a in the ECO stage alone. A second copy of head 164's gate among its farther leaf (eco1)
cleared that net and, with the trunk nets it drew again, the two pieces, but left 0.356 ns on the south spine driver,
and it moved head 164's sinks from 4.030 to 3.688 ns, the earliest of the design, so the skew went from 0.518 to
0.632 ns. No check in the stage or in CI saw that; the split is not kept.
Moving a buffer towards its loads or copying it beside itself only moved the miss: spine0_east moved halfway to its rib
put 360 um more spine on the south centre buffer's net, which then read 0.41 ns, 100 um put 0.376 ns on it (eco3), and a
copy of spine0_east that took four of its rib drivers got a route of its own down the spine and read 0.367 ns (eco2).

Changes in the clock tree stage
-------------------------------

Any change in the clock tree stage routes the whole design anew, and the middle rib's east side, where twelve rib drivers
run from the spine towards the site at x 2,084 um, came out differently on each run. On v1, v4 and t4 heads there arrived
0.17 to 0.40 ns away from the aims that the balance had set from its trial route, and the skew passed 0.6 ns; on v1 and
t3 one of those rib nets wound through the crowded corridor on up to 1,100 um of wire for 370 um and read 0.41 to 0.43 ns.
Driving those sites from 250 um along the rib (v3, v4) put more rib drivers on the middle rib's spine driver, which then
read 0.371 ns, and v3's routing left one marker and 813 antenna faults. With the south spine drivers 380 um out (t2) the
middle rib's spine driver itself, with twelve rib drivers, read 0.357 ns, and a copy of it in the ECO (t2e) took the skew
to 0.750 ns, because it moved the arrival of that whole branch after the balance.

Release 1.5 keeps three changes. The south spine drivers stand 400 um towards their rib, which takes spine0_east's net to
about 630 um. A side with more than eight rib drivers gets a second spine driver beside the first, which splits the middle
rib's east side eight and four. clk_pkt's level buffers drive three buffers each instead of four, which shortens the
level nets across the output column. t4 then read 0.339 ns of clock slew with no trunk piece off the rule, but head 73
(scheduler registers) came 0.290 ns after the balance's aim, and with it the skew was 0.653 ns.

ECO stage
---------

The ECO stage now mends one thing that only the routed tree shows. While clk_core's arrivals spread more than 0.55 ns,
it takes the last delay cell out of the balance chain of the head that is latest, up to three times, because the balance
timed that chain on a trial route that the final route laid longer. On t4 it took out three cells (t4e, the release 1.5
layout):

::

    clk_core_head73_chain401_1  clkdlybuf4s25_1  removed  clk core arrivals spread 0.653 ns
    clk_core_head80_chain409_1  clkdlybuf4s15_1  removed  clk core arrivals spread 0.576 ns
    clk_core_head84_chain413_1  clkdlybuf4s15_1  removed  clk core arrivals spread 0.567 ns
    clock_skew: clk_core 24393 sinks, insertion 4.166 ns, skew 0.550 ns, pass
    clock_slew: ss_100C_1v60_aged, func: worst 0.337 ns at clk_pkt_level0_3/A, 0 of 31003 pins over 0.35 ns, pass
    PASS: clock trunks on met4 and met5 at twice the least width, under a rule of twice the least spacing

Taking a cell out shortens that head's path by one cell of its chain; the rule that every register and SRAM clock pin
lies eight cells from the port counts the tree's own levels, not the balance's chains. Each cell was a larger step than
the gap it closed: head 73 went from 4.315 ns, the latest, to 3.617 ns, the earliest, and heads 80 and 84 moved by
0.44 ns. t4e passes because the next latest sinks lay 0.524 ns above the earliest; had they lain 0.60 ns above it, the
same three steps would have left 0.645 ns. The stage therefore prints the spread after the ECO, and make ci runs the skew
check on the ECO's layout with the stage's parasitics. The heads read against the balance's aims now spread from -0.409
to +0.209 ns.

What stays open
---------------

The router's rule check warns of 267 places where metal lies inside a trunk net's doubled spacing on t4e (167 on
rel15a, 27 on releases 1.3 and 1.4). Nothing measures or mends them. The runs were judged on the own checks with the
flow's parasitics; the release run's figures, with sign-off's, are in signoff_release_1_5.rst.
