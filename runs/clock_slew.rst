Clock slew at the far tap sites
===============================

The release layout misses the clock slew limit at the aged slow corner: checks/clock_slew.tcl reads 0.451 ns on 36 of
30,289 pins with the parasitics of its sign-off run, and passes at typical (0.263 ns) and fast (0.191 ns). Run slew1
rebuilt the clock tree, routing and ECO stages on the release placement with the change below, with the layout tool
pinned to 4 cores (the release ran on 8, so routing differs a little besides the change), and was measured with
parasitics extracted by the sign-off command alone (``signoff run --only parasitics``) at all three corners.

Cause
-----

The 36 pins lie on nine nets, every one driven by a clkbuf_16. Wire and capacitance below are the release layout's, from
the trunk report and sign-off's parasitics at the aged slow corner. Reach is the distance from the driver to its farthest
pin.

==================  ===========  ===============  =====  ====  ====  =====  =====  ======  ======
Net                 Driver at    Loads            Reach  met5  met4  below  Wire   Slew    Slew
                    (um)                          (um)   (um)  (um)  (um)   (pF)   driver  far pin
==================  ===========  ===============  =====  ====  ====  =====  =====  ======  ======
rib2_east_8_far     2241, 1130   2 taps           558    699   640   63     0.251  0.441   0.451
rib2_west_2         1673, 1125   1 tap            606    664   227   6      0.239  0.408   0.409
rib2_west_3_far     1104, 1130   3 taps           570    578   188   14     0.223  0.406   0.407
rib2_east_7_far     2241, 1127   3 taps           544    747   472   7      0.209  0.385   0.387
centre              1699, 1127   10 spine drv.    249    209   553   28     0.147  0.373   0.373
rib4_west_1         1683, 2175   2 taps           655    671   91    5      0.204  0.364   0.364
rib0_west_2         1675, 99     2 taps           614    677   114   3      0.202  0.360   0.361
rib2_west_4_far     1096, 1133   3 taps           546    556   114   10     0.193  0.359   0.359
rib2_west_3         1673, 1130   1 repeater       574    629   201   4      0.207  0.358   0.359
rib3_east_6_far     2241, 1622   3 taps           540    540   21    3      0.062  0.166   0.166
==================  ===========  ===============  =====  ====  ====  =====  =====  ======  ======

The last row is a far repeater net on another rib, for comparison. A clkbuf_16 at the aged slow corner gives about 0.30 ns
of output slew into 0.14 pF and 0.35 ns into 0.18 pF, so the slew follows the wire capacitance, and the wire follows how
far the router strays from the straight rib, not the reach, which is much the same on every row. Seven of the nine nets
belong to the middle rib, whose drivers stand at the spine together with the centre buffer, the ten spine drivers and
the ten taps of the spine site. Their met5 wires jog around one another there on met4, so the middle rib's outer nets
carry 1.4 to 1.5 times their reach in wire. The centre buffer's one net to all ten spine drivers carries 790 um, mostly
met4.

The far east site of the middle rib (x 2,762 um, y 1,131 um) lies behind survivor bank 1, and its three halfway repeaters
fell on the bank and were legalized against its west edge, in the strip of buffers in front of the bank's inputs and
crossbar logic that the final netlist added. Two of the three repeater nets left the rib there and crossed in the channel
below the bank (y 880 to 940 um), with 470 and 640 um of met4. Met5 over an SRAM is cheap: on rib 3 the same crossing,
routed straight, reads 0.062 pF and 0.166 ns. Route6 lacked the SRAM input buffers and read 0.351 ns at this site with
the routing stage's own extraction.

Rib drivers of one or two taps read as badly as those of three, so fewer taps behind a driver would not help here.

Fix
---

flow/clock_trunk.tcl keeps the number of cells from the port to every sink and changes three placements:

* Two centre buffers side by side on the spine, one for the spine drivers of the south half and one for the north half.
* On the middle rib, the drivers of sites more than 500 um from the spine stand 250 um out along the rib, on the short
  net of the rib's spine driver, so that they leave the crowd at the spine and reach at most about 480 um.
* A far repeater stands halfway between its rib driver and its site, and where that point falls on an SRAM, 30 um clear
  of it on the spine side, out of the SRAM's pin strip.

Results
-------

Release figures are from its sign-off run's parasitics and stage logs, slew1's from its own build and its sign-off
extraction. Setup and hold are the ECO stage's figures after the ECO.

====================================================  ============  ============
Figure                                                Release       slew1
====================================================  ============  ============
clk_core insertion (aged slow)                        4.402 ns      4.175 ns
clk_core skew (aged slow)                             0.486 ns      0.516 ns
clk_pkt insertion and skew                            1.905, 0.212  1.900, 0.214
Worst clock slew, aged slow (pins over 0.35 ns)       0.451 (36)    0.372 (14)
Worst clock slew, typical (pins over)                 0.263 (0)     0.222 (0)
Worst clock slew, fast (pins over)                    0.191 (0)     0.166 (0)
Worst register or SRAM clock pin, aged slow           0.200 ns      0.195 ns
Worst tree pin, ECO stage's extraction                0.533 ns      0.400 ns
Delay cells from balancing                            584           463
Trunk pieces off the rule                             310           303
Setup slack, clk_core (aged slow)                     +0.352 ns     +0.313 ns
Hold slack, clk_core (fast)                           +0.070 ns     +0.065 ns
====================================================  ============  ============

The latest sink is u_crossbar.context_write_data[76] at 4.175 ns, behind the far west site of the middle rib (pin buffer,
south centre buffer, spine2_west, rib2_west_4 at x 1,441 um, its repeater at x 967 um, a tap, two chain cells, a head
buffer and a leaf). In the balancing trial routes the latest head reached its leaves at 3.886 ns against 4.148 ns on the
release, and the insertion delay fell by 0.227 ns.

The middle rib's outer nets now read 0.28 to 0.34 ns. The 14 pins still over the limit lie on five nets:

==================  =====  ==========================================================================
Net                 Slew   Reason
==================  =====  ==========================================================================
rib4_west_1         0.372  Strip rib, 655 um to the 1,042 um site; its spine driver already carries
                           850 um of spine, so the driver could not move out
pin_buffer          0.365  1,123 um of met4 spine from the pin to the centre buffers (0.334 ns on the
                           release with one centre buffer)
rib2_east_7_far     0.358  Still left the rib at the bank (474 um of met4); its neighbour
                           rib2_east_8_far now routes at 0.297 ns
spine0_east         0.356  850 um of spine to the south strip; 0.314 ns on the release, the same
                           tree, so this is the spread between routing runs
rib0_west_2         0.347  Strip rib as rib4_west_1, just under the limit
==================  =====  ==========================================================================

Open
----

The clock slew check still fails at the aged slow corner, so its pending row stays. What remains are the nets with about
0.2 pF of wire, 650 um of rib on the strips and over 850 um of met4 spine, which the spread between routing runs
(0.04 ns on spine0_east) moves across the limit. A straight crossing of survivor bank 1 is left to routing: a trunk routed
first at the rule's full width would keep it on the rib, as the same crossing on rib 3 shows. Slew1 was not signed off as
a whole, and the trunk rule and met5 use were not measured on it beyond the trunk count above.

Trunk guides and lower centre buffers
-------------------------------------

On the first release 1.1 layout (commit 43ff53b) clock_slew read 0.423 ns on 19 pins at the aged slow corner. The far east
site's repeater net clk_core_rib2_east_8_far_net ran 583 um from x 2,207 to x 2,790 um at y 1,131 um, but carried 655 um of
met5 and 682 um of met4 (0.238 pF): it dropped 230 um to the channel below survivor bank 1, crossed there and climbed back.
Met5 over the bank was free. The cause lies in global routing. A global route of that layout's clock tree database put
68 mm of trunk guides on met3, 12 mm on met1 and 4 mm on met5, and no guide of any net lay inside an SRAM, so the global
router neither keeps the trunk nets on their layers nor crosses an SRAM on met5. The trunk drawn alone on met4 and met5
follows the guides, so it took the channel. The other pins over the limit were the inputs of the centre buffers
(0.376 ns, the pin buffer's 1,146 um of met4 spine, 0.205 pF) and the strip rib rib4_west_1 (0.388 ns, 0.220 pF for
655 um of reach, since met5 over rows of cells picks up about 0.28 fF a micron).

Two changes followed (commits feae21a and 002c3d7):

* flow/trunk_rule.tcl gives a trunk net guides along the tree's geometry where its global route runs more than 1.2 times
  as far as a straight trunk and 4 gcells more: a met5 corridor at the driver's height, or a met4 corridor on its column,
  with a branch to each pin. Guiding every trunk net so (a routing stage on that layout's clock tree, 4 threads) cut the
  four far east repeater nets from 1,205, 1,339, 1,118 and 1,002 um to 591, 728, 578 and 572 um, but made the tap nets 5%
  longer, because a tap's heads lie on every side. The detour rule picks about 130 of the 1,354 trunk nets.
* The centre buffers stand 150 um south of the middle rib, which moves that much spine from the pin buffer's net to the
  centre buffers' nets.

Runs slew2, flow5 and flow6 were measured with the sign-off command's parasitics:

====================================  ==========  ==========  ==========  ==========
Figure                                43ff53b     slew2       flow5       flow6
====================================  ==========  ==========  ==========  ==========
Worst clock slew, aged slow (ns)      0.423       0.380       0.386       0.364
Pins over 0.35 ns                     19          20          20          3
Worst slew, typical and fast (ns)     0.245,      0.224,      0.231,      0.215,
                                      0.180       0.165       0.174       0.160
clk_core insertion (ns)               4.384       4.516       4.448       4.305
clk_core skew (ns)                    0.604       0.591       0.739       0.675
====================================  ==========  ==========  ==========  ==========

slew2 ran the clock tree, routing and ECO stages on the release netlist with both changes and one more: the strip ribs'
drivers for sites more than 500 um out stood 250 um along the rib, as on the middle rib, with the strip spine drivers
400 um towards the strips. rib4_west_1 then passed, but the strip spine driver nets grew (spine0_west 0.193 pF,
0.380 ns) and insertion rose to 4.516 ns, over the limit, so this step was not kept. flow5 was a clean run of commit
002c3d7 (both changes): the far east site passed, rib4_west_1 (0.386 ns), rib1_east_5 and spine2_east stayed over, and
its ECO failed setup and a data slew (runs/eco.rst). flow6 is the release 1.1 run (commit 1af8562, with the RTL change
of runs/realign_restart.rst, so its netlist differs): only the three pins of rib4_west_1's net remain over, at 0.364 ns,
and typical and fast pass.

Open
----

rib4_west_1 drives the two taps of the site at x 1,042 um on the north strip over 655 um of met5 above rows of cells.
Moving its driver out along the rib (slew2) passed it but moved the load to the strip spine drivers and broke the
insertion limit. The row in signoff/pending stays open with flow6's figure.

Release 1.2
-----------

The north strip's site at x 1,042 um is now far (a repeater halfway), as are the strips' sites beyond 600 um, and lane
heads there have their gate copy drive the leaves. On the release 1.2 layout (commit 81a0d2f) the worst pin of the tree
reads 0.350 ns at the aged slow corner (clk_core_rib4_west_0/A, on the north strip's spine net), 0.207 ns typical and
0.152 ns fast, and clock_slew passes at every corner and mode, without margin. runs/clock_tree_1_2.rst has the runs.
