Metal ECO for release 1.4
=========================

Release 1.3 met every target on its layout but the trunk rule, where 3 pieces of the 1,522 trunk nets were drawn at the
default width. A new base would move every trunk net and the balance again, so release 1.4 is a metal-only ECO on
release 1.3's routed layout (``make metal-eco``, run eco14). It keeps every cell, place and connection and the whole
power grid, and gives three trunk nets new met4 and met5 wires. The figures below come from run eco14 on commit 5d945fa
(the ECO's scripts, on a build of release 1.3's commit 4dcde17 made from a clean checkout) unless a line names another
run.

The start
---------

The ECO starts from ``build/eco/niltava_demod.def``, which make rebuilds from release 1.3's unchanged scripts. Its
recording run repeated the tree15 layout byte for byte, so the start is the same on every build. eco/start.digest holds
a SHA-256 each of the start's cells with their places and orientations (658,330), the wires of every routed net
(129,281) and the special wires (2 nets), written by eco/layout_digest.py from the 1.3 recording run's layout. The
stage stops unless its start matches. It was seen to fail once on a start with one cell moved and once on a start with
one wire changed:

.. code-block:: text

    # ANTENNA_2 moved 0.46 um east
    [digest] cells: 658330 entries, DIFFERS (digest 658330 entries)
    [digest] FAIL: the start is not the digested layout (cells differ)
    # a met2 segment at x 1,979.15 um lengthened by 0.46 um
    [digest] wires: 129281 entries, DIFFERS (digest 129281 entries)
    [digest] FAIL: the start is not the digested layout (wires differ)

The three pieces
----------------

Each piece was a met5 step of 1.6 um, 3.6 to 3.8 um long, where a trunk net left a met4 riser next to the east end of a
short met5 channel strap. The routing stage widens the trunk in rounds and tapers what it cannot widen. Its marker files
on release 1.3 give 60 spacing markers in the first round, among them exactly these three places (VGND or VPWR against the
trunk net at x 1,285.83 to 1,286.86 um and x 2,755.83 to 2,757.02 um), one in the second round (rib 3 west 2 at the rib 3
context strap's end, x 1,285.83, y 1,594.5 um, mended in the third) and none in the third.

=================================  =============================  ==========================================================
Net                                Piece (release 1.3)            Shape it met
=================================  =============================  ==========================================================
clk_core_tap_1433_634_23_net       met5, y 596.7 um, x 1,288.46   VGND channel strap, met5 3.2 um, y 596.7, x 564.41 to
(rib 1 tap, feeds heads 12, 151    to 1,290.63, 1.03 um from the  1,285.83; pdngen's channel repair in the context channel
and 154)                           strap's end                    at rib 1
clk_core_head47_second_net         met5, y 1,096.5 um, x          VGND channel strap, met5 3.2 um, y 1,093.1, x 567.32 to
                                   1,288.46 to 1,290.63           1,285.83; channel repair in the context channel at rib 2
clk_core_tap_2762_634_50_net       met5, y 865.3 um, x 2,758.62   VPWR channel strap, met5 3.2 um, y 868.7, x 2,214.41 to
                                   to 2,760.63                    2,755.83; channel repair in the survivor channel
=================================  =============================  ==========================================================

Each channel strap feeds the met4 straps of its channel through two-cut via4 arrays every 60 um: 11 on the rib 1 strap
(x 565.12 to 1,285.12 um), 9 on the rib 2 strap (x 685.12 to 1,285.12) and 10 on the survivor strap (x 2,215.12 to
2,755.12). The last array of each sits on the full-height mouth strap (VGND met4 at x 1,284.52 to 1,285.72, VPWR at
2,754.52 to 2,755.72), so it is the strap's only joint at that end. The met4 straps in turn feed the vccd1 and vssd1 rails
of the SRAMs on either side of the channel.

The fix
-------

The trunk moves, and the grid does not: the three nets' wires step 3.2 um clear of each strap end at the trunk's width,
and no strap, via4 array or joint changes. eco/trunk_edits.txt lists every wire statement that leaves and joins each net,
and eco/trunk_fix.py applies the list to the start's DEF and fails on a statement that does not stand exactly once. Every
other net keeps its wires as they are, which a reroute could not promise, since the router's reroute of a trunk net frees
all 1,522 of them.

- Rib 1: the trunk stays on its track at y 586.5 um up to its own met4 riser at x 1,312.38 um, where it already turned
  up to y 596.7. The step at x 1,288.46 and the met5 run at y 596.7 up to x 1,312.38 are removed. The nearest other met5
  is now the strap 7.0 um away.
- Rib 2: the step from y 1,103.3 to 1,096.5 um moves from x 1,288.46 to 1,291.68 um, between met4 signal wires at
  x 1,290.15 to 1,290.45 and 1,292.91 to 1,293.21 um (0.64 um from the via pads on each side against the rule's 0.6). The
  lower piece now starts 4.25 um past the strap's end.
- Survivor: the trunk stays on its track at y 858.5 um up to its own met4 riser at x 2,777.02 um, which now ends there
  instead of at y 865.3. The nearest other met5 is the strap 7.0 um away.

The pictures show met4 and met5 at each place, release 1.3 on the left and release 1.4 on the right: the edited net in
orange (met5) and pink (met4), other trunk nets in yellow and blue, the supply straps in dark and light blue, and signal
wires in grey.

.. image:: metal_eco_rib1_context.png
   :width: 700
   :alt: Rib 1 at the context channel's mouth, before and after

.. image:: metal_eco_rib2_context.png
   :width: 700
   :alt: Rib 2 at the context channel's mouth, before and after

.. image:: metal_eco_survivor.png
   :width: 700
   :alt: Rib 1 east at the survivor channel's mouth, before and after

The pictures are made by ``make metal-eco-pictures`` (eco/site_picture.tcl and eco/site_picture.py).

Checks on the ECO's layout
--------------------------

The stage's own readings (build/metal_eco/metal_eco.log):

.. code-block:: text

    [metal_eco] wiring faults: 0 (opens, dead ends, rings, joints)
    [metal_eco] supply grid: 1261 via4 arrays, 3415 via4 cuts
    [metal_eco] router markers after fill: 0 (drc.rpt)
    [metal_eco] check_antennas: 0 (antenna.rpt)
    [metal_eco] metal ECO, clk_core: worst setup slack 0.250 ns (aged slow), worst hold slack 0.064 ns (fast)
    [metal_eco] metal ECO, clk_pkt: worst setup slack 6.041 ns (aged slow), worst hold slack 0.130 ns (fast)

The wiring check found 23 faults on a start with one met5 segment of the rib 1 net removed, and the router's rule check
one marker (Metal Spacing, VGND against the rib 1 net at x 1,285.83 to 1,286.86 um) on a start with the rib 1 taper
widened in place, so both see what they must. The slacks equal those of release 1.3's ECO stage. The netlist written
from the ECO's layout differs from the start's only in the order of its wire declarations.

The trunk report finds no piece off the rule: 1,522 trunk nets, 21,074 pieces, 9,552 of them pin access, 0 faults. The
router's rule check still warns of 27 places where metal lies inside a trunk net's doubled spacing (DRT-9801, first on
clk_core_rib4_west_1_far_net), on the start and on the ECO's layout alike. The trunk report measures layer and width, not
spacing, and sign-off's routing check holds such nets to the LEF's spacing. A reading of the DEF made for this record
finds 15 pairs of nets on met5 at 1.8 to 2.3 um, mostly two trunk wires on neighbouring tracks, and on met4 many via pads
of trunk nets within 0.6 um of signal wires. These places are not part of this ECO and stay open.

Frozen check and goals
----------------------

The ECO's sign-off configuration (signoff/niltava_demod_eco.toml) compares the ECO's layout with the start. Run eco14's
whole sign-off gave:

======================================  =====================================================
Item                                    Result
======================================  =====================================================
ports, netlist, clock_tree, placement   0 changes each
base_layers, pins, pin_order, outline   0 changes each
li1, mcon, met1, via, met2, via2, met3  0 changes each
met4, via4, met5                        0 changes outside the three excepted nets, whose
                                        changes frozen.except allows
listed                                  0 except entries that match no change
cells_added, removed, resized, moved    0, 0, 0, 0 (goals: at most 0)
nets_rerouted                           3 (goals: at least 3 and at most 3)
======================================  =====================================================

With only two of the three nets edited, the same configuration fails on the third entry of frozen.except, which then
matches no change, and on the nets_rerouted goal (run frozen_demo, ``--only frozen,goals``):

.. code-block:: text

    fail listed: 1 frozen.except names that match no change: clk_core_tap_2762_634_50_net
    fail nets_rerouted/min: 2 (at least 3)

Clock arrivals before and after
-------------------------------

``make metal-eco-arrivals`` extracts both layouts at max, nom and min RC as sign-off does, reads the late arrival at every
register and SRAM clock pin at each corner in the functional mode, and compares them pin by pin.

===================  ========  =============  =================  ===================  ==================
Corner               Clock     Clock pins     Moved 0.5 ps or    Largest change       Skew, latest (ns)
                                              more                                    before and after
===================  ========  =============  =================  ===================  ==================
ss_100C_1v60_aged    clk_core  24,394         421                -30.3 ps             0.4383, 4.2225
                                                                                      both
ss_100C_1v60_aged    clk_pkt   172            0                  0.0                  0.4807, 2.3083
tt_025C_1v80         clk_core  24,394         413                -15.0 ps             0.2557, 2.1952
tt_025C_1v80         clk_pkt   172            0                  0.0                  0.2565, 1.2094
ff_n40C_1v95         clk_core  24,394         382                -9.2 ps              0.1874, 1.4805
ff_n40C_1v95         clk_pkt   172            0                  0.0                  0.1776, 0.8250
===================  ========  =============  =================  ===================  ==================

At the aged slow corner 372 pins, those of heads 151 and 154, arrive 28 to 30 ps earlier, 4 pins 7 ps and 45 pins 1 ps.
The rib 1 tap's net reads 0.107 pF against 0.122 pF, so the tap's output arrives 17 ps earlier and the chain buffers
behind it, with a sharper input, another 11 ps. Every other pin is unchanged, and so are the earliest and latest pins, the
skew and the insertion delay. The own skew check on sign-off's parasitics gives the same figures.

Figures of release 1.3 and 1.4
------------------------------

The release runs (signoff_release_1_4.rst) give the release 1.4 column; release 1.3's come from its recording run.

=================================  =====================  =====================
Figure                             Release 1.3            Release 1.4
=================================  =====================  =====================
Trunk pieces off the rule          3                      0
clk_core skew, insertion           0.438 ns, 4.223 ns     0.438 ns, 4.223 ns
clk_pkt skew, insertion            0.481 ns, 2.308 ns     0.481 ns, 2.308 ns
Clock slew, aged slow              0.336 ns               0.336 ns
Clock slew, typical and fast       0.199 ns, 0.148 ns     0.199 ns, 0.148 ns
Setup, hold                        +0.250 ns, +0.076 ns   +0.250 ns, +0.076 ns
IR drop VPWR, VGND                 0.257%, 0.223%         0.257%, 0.223%
Grid via4 arrays, cuts             1,261, 3,415           1,261, 3,415
Power                              412.6 mW               412.6 mW
DRC, LVS, antennas                 pass                   pass
Cells placed, synthesized          125,700, 100,968       unchanged (frozen)
Nets rerouted                      n/a                    3
=================================  =====================  =====================
