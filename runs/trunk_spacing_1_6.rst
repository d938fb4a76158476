Trunk spacing for release 1.6
=============================

Release 1.5's layout keeps every clock trunk piece at twice the least width, but the router's rule check warns of 274
places after routing and 267 after the ECO where metal lies inside a trunk net's doubled spacing (27 on release 1.4).
Every run below started from a copy of release 1.5's build (placed database, clock tree and routing at commit 74b4e0a)
and ran the later stages at 8 threads.

Measuring the places
--------------------

The router gives only the count and the first net, so flow/trunk_spacing.tcl lists each place: every met4 and met5 wire
or via pad of a path that carries the trunk rule, against the metal of any other net closer than the rule's spacing
(met4 0.6 um, met5 3.2 um). Tapered paths keep only the least spacing, as in the router's check, and a place counts once
for each trunk piece and neighbouring net. ``make trunk-spacing`` runs it on a database.

=======================================  ================  ==================
Layout                                   Router's warning  Measured
=======================================  ================  ==================
Release 1.5, routing stage               274               277
Release 1.5, ECO stage                   267               268
Trunk alone, after the first widening    359               343
Trunk alone, after the router's mend     154               194
Trunk alone, after the second widening   240               244
=======================================  ================  ==================

The two agree to 1% on the finished layouts. On the trunk drawn alone they differ by up to 40 places, 32 of them beside
the via pads of tapered paths that the router's mend left, which the router's check seems to pass over. Measuring
corners by the larger of the two gaps, instead of straight, gives 359 on the first widening and 261 on the second, so
the router's rule lies between the two. The exact grouping of the router's count is not known.

Release 1.5's 268 places after the ECO, by neighbour:

==========================================================  ======
Trunk piece beside                                          Places
==========================================================  ======
another trunk net on met5 (wires 2.1 to 3.0 um apart,       146
mostly corner to corner on the next track, and via pads)
another trunk net on met4                                   18
a supply strap or via array (met4 via pads 32, met4         65
wires 18, met5 pads and wires 15)
a signal wire on met4, beside a trunk via pad               34
an SRAM pin or obstruction on met4                          5
==========================================================  ======

Cause
-----

The places come from the widening, not from the router. With the trunk alone routed, the router's check finds none,
because the router writes a path at the default width, as taper, wherever it cannot keep the rule (near pins, beside
fixed wires, and where the corridor is full). The widening then draws each tapered met4 and met5 path at the rule's
width on the same centre line, which moves its sides and ends out by 0.15 um on met4 and 0.8 um on met5, and the rounds
stop on zero router markers, which the doubled spacing does not raise. All 343 places of the first widening lie on a
path that the widening drew, about half within 5 um of a pin of their net. The router also keeps only the least spacing
to fixed wires, so the paths it tapers beside a supply strap or an SRAM pin come back tapered each time. The 34 signal
places lie beside M4M5 via pads, whose met4 pad (1.18 um) stands 0.29 um out of the 0.6 um trunk wire, while the signal
route covered only the wires.

Spacing passes
--------------

The change tried, which was not kept, runs up to six spacing passes after the widening rounds. Each
pass measures the places and the router markers, routes again on met4 and met5 the trunk nets that own them (the shorter
of two trunk nets, both once the shorter one has been routed again), and widens what the router tapered. For the call,
every met4 and met5 shape of the supplies and the SRAMs within the nets' guides is covered by an obstruction that
reaches the extra spacing and half the extra width further out (0.45 um on met4, 2.4 um on met5), since the router keeps
only the least spacing to them. Nets longer than 500 um (spine, rib, far repeater and clk_pkt level nets) are never
routed again. The signal route covers the via pads of ruled paths too, and a signal net still inside the spacing, or in
a marker with a trunk net, loses its wire for the signal route to lead it round. The balance trials of the clock tree
stage route the same way, so that the heads are balanced on the cleared trunk. Note that the clock tree stage sources
flow/trunk_rule.tcl for its trials, so any change there runs that stage again; with the trials unchanged (sp1, sp2) it
wrote the same DEF and balance aims as release 1.5.

Runs
----

x1 to x3 ran on databases saved from a copy of the routing stage (before and after its widening rounds), sp1 to sp3
through make.

x1: every net with a place routed again with the trunk alone, no cover
   Ten rounds went 343, 53, 45, 50, 47, 13, 42, 33, 26 and 11 places with one to six markers each, and the supply and SRAM
   places came back in every round at the same via pads.

x2: the held trunk nets covered too
   Obstructions around every held trunk piece fill the met5 corridors (a 3.2 um wire grown by 2.4 um each side on a
   6.8 um pitch), and the first pass left 1,072 tapered paths and up to 339 markers.

sp1: supplies and SRAMs covered, any net routed again, routing stage only
   Release 1.5's clock tree unchanged (its DEF and balance aims came out identical). The passes went 244, 22, 30, 40, 12,
   2 and 7 places with no marker at the end, 5 by the router's count. But 677 trunk nets changed length, since the
   router moves other trunk nets to make way, and clk_pkt_level1_0_net, routed again for a place at an SRAM pin, came
   out 38 um longer (1,117 to 1,155 um). Its loads read 0.352 ns at the routed stage against 0.35 ns. In the ECO the
   passes did not settle (75 to 62 places over four passes, 4 to 9 markers), and the run was stopped.

x3: nets over 500 um held where they are
   161 places and 9 markers after six passes. Held nets keep only the least spacing, so the short nets beside them
   came back each pass.

sp2: nets over 500 um never routed again, but free to move, routing stage only
   Routing: 244, 5, 1 and 0 places, no marker, setup +0.213 ns, hold +0.063 ns, clock slew 0.341 ns at the routed stage.
   The ECO read clk_core's spread at 0.645 ns, took out two chain cells and was left at 0.605 ns with the latest pin on a
   head without a chain, so the balance, timed on the trunk before the passes, no longer fitted. The run was stopped in
   the ECO with one router marker left.

sp3: as sp2, with the balance trials cleared the same way
   The clock tree stage balanced a new tree (577 delay cells against 699, trial heads 3.454 to 3.949 ns against 3.357
   to 3.988 ns). The routing stage went 178, 19, 23, 20, 10 and 4 places over its passes and kept 4 with no marker, and
   the ECO took one chain cell out (spread 0.645 to 0.562 ns by its own reading) and kept 13 by the router's count. But
   both layouts fail the trunk report, and the ECO's layout fails the clock slew check (below).

::

    [route] trunk, spacing pass 1: 178 places inside a trunk net's doubled spacing, 0 router markers
    [route] trunk, spacing pass 6: 4 places inside a trunk net's doubled spacing, 0 router markers
    [route] router markers after fill: 0 (drc.rpt)
    [eco] after ECO: clock slew 0.373 ns worst on 3098 tree pins (47 over 0.30), 0.190 ns on 24565 clock pins (0 over 0.24), aged slow
    clock_slew: ss_100C_1v60_aged, func: worst 0.372 ns at clk_core_tap_2084_1131_87/A, 7 of 30763 pins over 0.35 ns, fail
    FAIL: clock trunks, 0 rule faults, 0 layer faults, 115 wire faults

Before and after
----------------

Release 1.5 is the copied build, sp3 the run above. Skew, insertion and slew are the own checks on the ECO stage's DEF
with its own slow parasitics, as make ci reads them; places are the router's warnings, with the measurement in brackets.

=======================================  ====================  ========================
Figure                                   Release 1.5           sp3
=======================================  ====================  ========================
Places after the first widening          359 (343)             329
Places when the trunk is drawn           240 (244)             4 (4)
Places after routing                     274 (277)             4 (4)
Places after the ECO                     267 (268)             13 (14)
Router markers, routing and ECO          0, 0                  0, 0
Trunk report, wire faults                0 (ECO)               228 (routing), 115 (ECO)
clk_core skew, insertion                 0.549, 4.166 ns       0.543, 4.152 ns
clk_pkt skew, insertion                  0.543, 2.460 ns       0.564, 2.532 ns
Clock slew, aged slow                    0.337 ns              0.372 ns (7 pins over)
Clock slew, typical                      0.212 ns              0.236 ns
Setup, routing and ECO (aged slow)       +0.251, +0.253 ns     +0.492, +0.473 ns
Hold, routing and ECO (fast)             +0.066, +0.066 ns     +0.054, +0.054 ns
Antenna check, routing and ECO           0, 0                  0, 0
=======================================  ====================  ========================

What failed or went unchecked
-----------------------------

The spacing target is met on sp3 (4 places after routing, 13 after the ECO, against 27), but sp3 is not a fix, because
it breaks two other targets, so the passes were not kept, and the flow stayed release 1.5's, with the trunk spacing
report added.

- Trunk width. Each pass widens only the nets that it routed again, while the router also moves other trunk nets to
  make way and writes their new paths tapered. Those stay at the default width (228 pieces after routing, 115 after the
  ECO, 110 of them on clk_core nets such as clk_core_rib2_west_2_net). The widening after each pass has to take every
  trunk net, and the next pass then clears what that widening touches. On the database of x2 and x3 (release 1.5's
  tree, trunk drawn, signals not yet routed) that variant (x4) widened 634, 199, 174, 165, 159 and 138 paths over the
  six passes and ended with 24 places by the measurement, no marker and no met4 or met5 wire at the default width. It
  has not been through the flow, the signal route, the ECO or the clock checks.
- Clock slew. The ECO's layout reads 0.372 ns at the taps of clk_core_rib2_east_4_net and 0.352 ns at clk_pkt_level1_0's
  loads. Neither net was routed again in the ECO (both kept their length), but the ECO's passes moved 204 trunk nets,
  among them clk_core_rib2_east_10_net on the same rib (+349 um); what raised the slew of a net that kept its length was
  not traced. In the ECO the passes run with every signal in place and did not settle (77, 14, 32, 22, 21 and 12
  places), so they should there touch only the nets that the ECO drew again, or hold the long nets; not yet run.
- The routing stage's own layout was not read by the slew check on sp3 (the ECO's reading of it was 0.346 ns).
- Not run on any of these layouts: the met5 use and floorplan checks, the scan shift, equivalence, sign-off.
- The measurement's grouping of places is not the router's own, and the DEF of a layout reads more places than its
  database (287 against 277 on release 1.5's routed layout); the cause of either is not known.

On release 1.6's layout
-----------------------

Release 1.6 is built anew from synthesis on a new netlist, with its own clock tree changes (clock_tree_1_6.rst), and its
flow keeps neither spacing pass. Its trunk drawing ends with a last widening of every tapered path, routes again clear of
the supplies a trunk net that the widening puts against one, and in the ECO frees a signal net that it meets, so that
no trunk piece is left at the default width. On its ECO stage's layout the router's rule check warns of 16 places, and
``make trunk-spacing`` counts 20:

=========================================  ======
Trunk piece beside                         Places
=========================================  ======
another trunk net on met5                  13
a supply strap or via array                6
an SRAM pin on met4                        1
=========================================  ======

The runs of that layout show the count following the routing of the whole tree rather than any one setting: with the
same drawing it read 149, 110, 74, 18, 16 and 96 places on six layouts of the new netlist. Release 1.6 meets the
target of 27 places on its own layout, and the cause found here (the widening draws at full width what the router had
tapered where it could not keep the spacing) is not removed.

