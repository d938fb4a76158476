Run records
===========

Each run that decided something has a record here. Figures are at the aged slow corner for setup and the fast corner for
hold, with ideal clocks before the clock tree. Overflow is the global router's estimate taken after placement.

===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================
Run          Stage reached   WNS (ns)    TNS    Hold (ns)    Overflow            DRC    Area             Record
===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================
trial        synthesis       n/a         n/a    n/a          n/a                 n/a    3.753 mm2        trial_synthesis.rst
real1        placement       +0.608 (1)  0      +0.176 (1)   23,404 (3.0%)       n/a    6.74 mm2 die     placement.rst
real6        placement       +0.323 (1)  0      +0.151 (1)   25,533 (3.4%)       n/a    6.82 mm2 die     placement.rst
real8        placement       n/a         0      n/a          5,038 (0.6%)        n/a    6.82 mm2 die     placement.rst
real11       placement       +0.573      0      +0.113       6,986 (0.9%)        n/a    6.82 mm2 die     placement.rst
real12       placement       n/a         n/a    n/a          7,143 (0.9%)        n/a    6.82 mm2 die     placement.rst
route2       GDS, sign-off   +0.361      0      +0.066       0                   16     1.396 mm2 cells  signoff_route2.rst
route7       GDS, sign-off   +0.301      0      +0.078       0                   0      1.408 mm2 cells  signoff_route7.rst
route8       GDS, layout     +0.344      0      +0.083       0                   0      1.404 mm2 cells  signoff_route7.rst
trunk1-16    GDS             see record  0      see record   0 (runs 3, 5, 9: 1  0      n/a              clock_trunk.rst
                                                             or 2)
route9       GDS, sign-off   +0.502      0      +0.078       0                   0      1.438 mm2 cells  signoff_route9.rst
eco1         ECO, GDS        +0.415 (2)  0      +0.086 (2)   0                   0      route9's         eco.rst
route1-6     GDS             see record  0      see record   0                   0      7.669 mm2 die    closure.rst
full1        GDS, sign-off   +0.206      0      +0.072       0                   0      1.415 mm2 cells  closure.rst
release      GDS, sign-off   +0.418      0      +0.072       0                   0      1.416 mm2 cells  signoff_release.rst
slew1        ECO             +0.313 (2)  0      +0.065 (2)   0                   0      release's        clock_slew.rst
e1-e14       routing         see record  0      see record   0                   0      release's        trunk_routing.rst
r1           routing         +0.272 (3)  0      +0.036 (3)   0                   0      release's        trunk_routing.rst
flow1        ECO             +0.405      0      n/a          0                   0      n/a              trunk_routing.rst
flow2        ECO             see record  0      +0.079 (2)   0                   0      n/a              trunk_routing.rst
flow3-4      clock tree      n/a         n/a    n/a          n/a                 n/a    n/a              trunk_routing.rst
rel11a       GDS, sign-off   +0.268      0      +0.086       0                   0      1.413 mm2 cells  signoff_release_1_1.rst
slew2        ECO             +0.383      0      +0.057       0                   0      release's        clock_slew.rst
flow5        GDS, sign-off   -0.464      -0.73  see record   0                   0      n/a              clock_slew.rst, eco.rst
flow6        GDS, sign-off   +0.452      0      +0.065       0                   0      1.414 mm2 cells  signoff_release_1_1.rst
flow7        ECO             +0.500 (4)  0      +0.086 (4)   0                   0      release 1.1's    clock_tree_1_2.rst
tree1-9      ECO             see record  0      see record   0                   0      release 1.1's    clock_tree_1_2.rst
rel12        GDS, sign-off   +0.290      0      +0.084       0                   0      1.416 mm2 cells  signoff_release_1_2.rst
tree10-15    ECO             see record  0      see record   0                   0      release 1.2's    clock_tree_1_3.rst
rel13        GDS, sign-off   +0.250      0      +0.076       0                   0      1.421 mm2 cells  signoff_release_1_3.rst
eco14        metal ECO,      +0.250      0      +0.076       0                   0      release 1.3's    metal_eco_1_4.rst
             sign-off
rel14        metal ECO,      +0.250      0      +0.076       0                   0      1.421 mm2 cells  signoff_release_1_4.rst
             GDS, sign-off
rel15a-t4e   ECO             see record  0      see record   0                   0      release 1.5's    clock_tree_1_5.rst
rel15        GDS, sign-off   +0.253      0      +0.066       0                   0      1.412 mm2 cells  signoff_release_1_5.rst
x1-x4,       routing, ECO    see record  0      see record   0                   0      release 1.5's    trunk_spacing_1_6.rst
sp1-3
r16a-r16i    ECO             see record  0      see record   0                   0      n/a              clock_tree_1_6.rst
rel16        GDS, sign-off   +0.526      0      +0.089       0                   0      1.422 mm2 cells  signoff_release_1_6.rst
c17a-c17c    ECO             see record  0      see record   0                   0      n/a              clock_tree_1_7.rst
rel17        GDS, sign-off   +0.493      0      +0.070       0                   0      1.418 mm2 cells  signoff_release_1_7.rst
===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================

(2) The ECO stage's own extraction. (3) The routing stage's own extraction. (4) The ECO stage's extraction from
release 1.2 on, which equals sign-off's (extraction.rst).

(1) These runs took the first path that the report returned, often a reset recovery path, so their slack figures are not
comparable with real11. Route2, route7, route9, full1 and release figures are the whole sign-off's and route8's those of
sign-off's layout checks, with extracted parasitics; their DRC column is the kit's deck. runs/signoff.csv holds the
figures of both sign-off configurations, written by the sign-off command's --record option: the rows named niltava_demod
those of the release 1.7 layout (commit 4c865d5, run rel17), and the rows named niltava_demod_eco those of the metal
ECO's layout (release 1.4, commit 3e50361, run rel14), whose configuration now runs at that commit only.

The mutant check's results are in mutants.rst.

RTL freeze
----------

The RTL was frozen at commit 1d1bd80, after the whole sign-off had run on the routed layout and called for no RTL change. The
clock tree that followed (route9) copies the lane clock gates in the layout and needed no RTL change either. A later RTL
change needs the report line that calls for it in its commit and run record. Commit bedec4c changed output_reorder after the
case realign_twice failed in ``make bench-assert``, and realign_restart.rst holds its record. Commit 41d8ccb changed
lane_timing_loop and lane_decision after a noise-free 200 kbaud packet was lost at acquisition and a delimiter write in
t0 + 58 to t0 + 61 could set the pair phase without the survivor clear; the cases acquisition and delimiter_write fail on
the RTL before it (NILTAVA-DEMOD verification, Runs), and clock_tree_1_5.rst and signoff_release_1_5.rst hold the layout
that followed. Commits 269e481 and fd251af changed lane_timing_loop after a noise-free 100 kbaud packet changed its half
parity in its data; the case half_parity fails on the RTL before them, and clock_tree_1_6.rst, trunk_spacing_1_6.rst and
signoff_release_1_6.rst hold the layout that followed.
Commits b22ba74 and fa7f9c0 changed lane_timing_loop after the start-time sweep at 2,048 packets a row lost data on
eleven noise-free 100 kbaud packets; the cases timing_edge and timing_gap fail on the RTL before them, timing_loop_1_7.rst
holds the model runs, and signoff_release_1_7.rst the layout that followed.
