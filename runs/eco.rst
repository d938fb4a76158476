ECO stage on route9
===================

The first run of the ECO stage (eco1) took the routed database of route9 and ran ``make eco gds`` on it. The stage
reran neither routing nor an earlier stage. It took 40 to 52 s for the whole stage (21 s of it in detailed routing),
16 s for the GDS merge and 28 s for both equivalence proofs, on 8 threads.

What it found
-------------

The stage's own extraction read three data pins at the 0.75 ns slew limit, all B2 inputs in the lane 3 interpolator on
one net. Setup and hold were met at both corners. The clock tree had 106 of its 3,076 input pins over 0.30 ns at the
aged slow corner (0.524 ns worst), on 39 trunk nets, and no register or SRAM clock pin over 0.24 ns (0.172 ns worst):

.. code-block:: text

   [eco] routed: clock slew 0.524 ns worst on 3076 tree pins (106 over 0.30), 0.172 ns on 24564 clock pins (0 over 0.24), aged slow
   [eco] routed: 3 data pins over their slew, capacitance or fanout limit
   [eco] clock slew over the limits on 39 nets, 39 of them driven by the largest cell of its kind

Every one of those 39 nets is driven by a clkbuf_16 or an sdlclkp_4, the largest cell of its kind, and no buffer of the
library drives harder than clkbuf_16 (buf_16 has the same output slope in the aged Liberty). A resize in place cannot
mend these pins, so their cause stays with the clock tree (long tap and rib nets on met4 and met5).

What it changed
---------------

repair_design made two edits, and the three nets around them were routed again:

=================  ==========  ==========  ========  ==================================================
Instance           Old cell    New cell    Net       Reason
=================  ==========  ==========  ========  ==================================================
rebuffer5423       bufinv_16   inv_6       net5423   data slew 0.75 ns at u_interpolator._1067_/B2
load_slew41429     (inserted)  buf_6       net37349  data slew 0.75 ns at u_interpolator._1067_/B2
=================  ==========  ==========  ========  ==================================================

Results
-------

==============================================  ==============  ==============
Figure (the stage's own extraction)             Routed          After the ECO
==============================================  ==============  ==============
clk_core setup slack, aged slow                 +0.406 ns       +0.415 ns
clk_core hold slack, fast                       +0.086 ns       +0.086 ns
clk_pkt setup slack, aged slow                  +6.168 ns       +6.168 ns
clk_pkt hold slack, fast                        +0.114 ns       +0.114 ns
Worst clock-tree input pin slew, aged slow      0.524 ns        0.523 ns
Worst register or SRAM clock pin slew           0.172 ns        0.172 ns
Data pins over a slew, load or fanout limit     3               0
Router markers, antenna violations              0, 0            0, 0
==============================================  ==============  ==============

The equivalence proof of the ECO's netlist against the placed netlist passed (5 s), as did the proof of the placed
netlist against the RTL (23 s). ``make equivalence-fault`` on the ECO's netlist ended with exit 2 (unmatched
registers) and failed as it must. The four-state reset simulation of the ECO's netlist passed. The flow gate passed
on the ECO's log.

Extraction against sign-off's
-----------------------------

The same timer session read route9 once with the stage's extraction and once with the parasitics of route9's whole
sign-off run:

==============================================  ==============  ==============  ==========
Figure on route9                                ECO stage       Sign-off        Difference
==============================================  ==============  ==============  ==========
Worst setup slack, aged slow                    +0.406 ns       +0.501 ns       -0.095 ns
Worst hold slack, fast                          +0.086 ns       +0.078 ns       +0.008 ns
Worst clock-tree pin slew, aged slow            0.524 ns        0.480 ns        +0.044 ns
Clock-tree input pins over 0.30 ns              106             69
==============================================  ==============  ==============  ==========

The difference lies mostly in the wide met5 trunk wires. For example clk_core_rib0_east_2_net reads 0.27 pF of wire
against 0.23 pF. Setting the cut resistances to the kit's technology LEF values before extraction changed no slack by
more than 1 ps, so the stage did not set them then. Release 1.2 found the causes (the layout tool's own extractor, and
the flow platform's via resistances in the database, ten and sixty-five times below the kit's on via3 and via4), and
the stage now extracts as sign-off does (extraction.rst).

Other runs
----------

A run on the ECO's own output found nothing to mend, printed ``0 changes`` and wrote its database in 16 s. A run with
a missing routed database stopped with exit 1 and wrote no database. A copy of route9 with two clock drivers made
smaller (clk_core_head146_mid1 to clkbuf_8 and clk_core_head120_mid2 to clkbuf_4, then routed) showed the resize
path: the stage tried the larger cells and took both back, because they moved a clock pin by 284 ps and 367 ps.

Open points
-----------

- Each detailed route on the routed database leaves metal inside the trunk rule's spacing at a few places (7 in eco1,
  6 in a reroute with no edit at all), where the router writes the trunk wire at the default width (DRT-9920,
  DRT-9801). The router's own check counts no marker there, and the trunk check does not measure spacing.
- Setup and hold repair did not run on route9, because nothing missed. They have not been seen to run in this stage.
- No resize was accepted in these runs, so a clock resize that keeps within the 50 ps bound has not been routed yet.

Setup in the later rounds
-------------------------

Run flow5 (a clean run of commit 002c3d7) routed with +0.307 ns of setup and 13 data pins over their slew limit, in
the channel between context banks 1 and 2 at the middle rib's height. The ECO's first round buffered them, and the new
buffers met long routes there (wire34002 reached load_slew33987 142 um away over 2,476 um of wire). The later rounds,
which repaired only the data limits, buffered the reset tree again, and the stage ended at -0.475 ns (rst_core_n to
u_stager.input_user[0]) with one data pin at 1.456 ns. Sign-off then failed slack (-0.464 ns) and electrical.

Each later round now also repairs setup on the failing paths when setup is negative after its extraction (commit
1af8562). The same ECO on flow5's routed database, with the layout tool at 4 threads, ended at -0.020 ns with one data
pin over its limit, so the change helps but did not close that layout. The release 1.1 run (flow6) needed no later
round: its ECO ended at +0.323 ns and +0.073 ns with no data pin over its limit.

A skew step that was not kept
-----------------------------

A step that resized the cells of a head (its chain, buffers and leaves) one ladder step at a time, at the ends of the
clk_core spread, was run on flow5's and flow6's routed databases. On flow6 it read the spread as 3.992 to 4.555 ns
(0.563 ns) with this stage's extraction and resized three chain cells to reach 0.549 ns, while sign-off's parasitics read
the same layout at 3.630 to 4.305 ns (0.675 ns). The two extractions differ most at the outliers (context bank 3's
clk0 pin reads 3.999 ns here and 3.630 ns with sign-off's parasitics, against a 0.25 ns offset elsewhere), so the step
worked on the wrong sinks and was not kept. The own skew check on this stage's parasitics read 0.591 ns.
