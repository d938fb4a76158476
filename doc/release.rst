NILTAVA-DEMOD releases
======================

Release 1.7
-----------

Release 1.7 is the commit that brings this note. Its RTL changes the 100 kbaud timing loop, and its layout is built
anew from synthesis with release 1.6's flow and a repeater on clk_pkt's first net.

What changed
    * At 100 kbaud TAU wraps around the symbol instead of being clipped at 0 and 511, so a timing just below TAU = 0
      is reached by a change of half parity like one just above 255. A change is taken only within TAU_WINDOW (15)
      updates of the first ask, after TAU_HOLD (8) clear asks without an update between them that does not ask. The
      edge then closes until TAU crosses the middle of its half or TAU_QUIET (4) updates see no signal, and an ask
      without signal leaves an open edge open. The edge window and count take context 1 word 3 [31:25]
      (NILTAVA-DEMOD lane datapath, Timing loop). Release 1.6 lost data on 11 of 8,192 noise-free packets of the
      start-time sweep at 2,048 packets a row; release 1.7 loses none, and its noisy sweep rows have fewer packets
      with errors and fewer late changes (runs/timing_loop_1_7.rst).
    * The cases timing_edge (the eleven lost packets) and timing_gap (two packets with silence between them), run by
      ``make bench-assert``, fail on the RTL before the change. ``python3 model/error_rate.py --drift`` runs packets
      with a drifting symbol clock.
    * clk_pkt's feed runs up the channel east of the output column through repeaters at most 700 um apart, and the
      top buffers east of the column hang on the last repeater. On the first layout of this netlist the pin buffer's
      net ran about 2,000 um round the column and read 0.449 ns at the tap against the 0.35 ns limit
      (NILTAVA-DEMOD specification, Clock structure).

The release run
    ``make signoff SIGNOFF_ARGS=--record`` ran on the build of commit 4c865d5, whose layout a CI rehearsal on a clean
    clone rebuilt byte for byte, and ended SIGNOFF OPEN, 28 checks passed, with the mutant check open. It wrote the
    figures of runs/signoff.csv. Every own check passed, and ``make handoff`` built and checked the views
    (runs/signoff_release_1_7.rst). The release run with --release was not made.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.493 ns, hold +0.070 ns, IR drop 0.257%, DRC,
    LVS, antenna and the rest), and so do the own checks of the floorplan (54.9%), met5 use, the scan shift, the reset
    simulation, clock slew (0.310 ns at the aged slow corner against 0.35), skew (clk_core 0.535 ns and clk_pkt
    0.223 ns against 0.6, 4.232 ns of insertion against 4.5) and the trunk report (no piece off the rule), and make
    handoff's view checks.

What stays open
    signoff/pending lists the mutant check (24 of 30) with its figure and attempts. Coverage is 99.86% of lines and
    99.39% of branches, because the sign-off bench list has no room for the runs that reopen a closed edge. The
    router's rule check warns of 116 places inside a trunk net's doubled spacing (16 on release 1.6); the count
    follows the routing of the whole tree. At 100 kbaud a packet loses bits where its symbol clock drifts more than
    about one sample over the packet, with noise an edge can close with the timing across it or reopen, and a timing
    that starts half a symbol from TAU's start value can still lock only in the delimiter at index 0.5 (NILTAVA-DEMOD
    lane datapath, Limits; NILTAVA-DEMOD design review, R17-1 to R17-6). Release 1.7's abstract is new, so every met5
    shape of the clock trunk may lie elsewhere than in release 1.6's.

Release 1.6
-----------

Release 1.6 is the commit that brings this note. Its RTL changes the 100 kbaud timing loop's rule for a change of half
parity, and its layout is built anew from synthesis with a reworked clk_pkt tree and trunk drawing.

What changed
    * At 100 kbaud a move of TAU across bit 8 is taken once TAU_HOLD (8) updates that ask for it have given an error
      of at least TAU_EDGE_ERROR (4) towards it, with no update between them that does not ask. While the move is
      refused, TAU waits at the edge of its half and the integrator runs on within plus or minus TAU_EDGE_INTEG
      (1023). The earlier rule waited for the integrator to reach 1,024, so a packet whose timing lay just across the
      edge changed half parity in its data and slipped half a symbol, noise-free packets included. The edge count
      takes the place of the last e_tau in context 1 word 3 (NILTAVA-DEMOD lane datapath, Timing loop).
    * ``python3 model/error_rate.py --starts`` sweeps 100 kbaud start times over one symbol. The case half_parity, run
      by ``make bench-assert``, fails on the RTL before release 1.6 (800 failures).
    * clk_pkt's first-level buffers are balanced as heads, a free head of more than 96 pins has two second buffers,
      and the ECO steps delay cells one size down instead of taking them out (runs/clock_tree_1_6.rst).
    * The trunk drawing widens every tapered trunk path at its end and, where that meets a supply or a signal, routes
      the trunk net again clear of the supply or frees the signal for the signal route, instead of tapering the trunk
      again. The ECO draws again a trunk net over 0.33 ns whose route runs more than 1.5 times the tree's length.
      ``make trunk-spacing`` lists every place inside a trunk net's doubled spacing (runs/trunk_spacing_1_6.rst).

The release run
    ``make signoff SIGNOFF_ARGS=--record`` ran on the build of commit 53d4a4a, whose layout a CI rehearsal on a clean
    clone rebuilt byte for byte, and ended SIGNOFF OPEN, 28 checks passed, with the mutant check open. It wrote the
    figures of runs/signoff.csv. Every own check passed, and ``make handoff`` built and checked the views
    (runs/signoff_release_1_6.rst). The release run with --release was not made.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.526 ns, hold +0.089 ns, IR drop 0.257%, DRC,
    LVS, antenna and the rest), and so do the own checks of the floorplan (54.9%), met5 use, the scan shift, the reset
    simulation, clock slew (0.339 ns at the aged slow corner against 0.35), skew (clk_core 0.502 ns and clk_pkt
    0.271 ns against 0.6, 4.301 ns of insertion against 4.5) and the trunk report (no piece off the rule), and make
    handoff's view checks.

What stays open
    signoff/pending lists the mutant check (24 of 30) with its figure and attempts. The router's rule check warns of 16
    places inside a trunk net's doubled spacing (267 on release 1.5); the count follows the routing of the whole tree,
    and its cause, the widening of paths that the router tapered, is not removed (runs/trunk_spacing_1_6.rst). The
    clock slew's margin is 0.011 ns. At 100 kbaud a packet still loses bits where its timing lies below TAU = 0, a
    change of half parity can still come after the delimiter with noise, and a drifting symbol clock makes one change
    in a long packet (NILTAVA-DEMOD lane datapath, Limits). Release 1.6's abstract is new, so every met5 shape of the
    clock trunk may lie elsewhere than in release 1.5's.

Release 1.5
-----------

Release 1.5 is the commit that brings this note. Its RTL holds two lane repairs, and its layout is built anew from
synthesis. Its recording run ran on commit 70501d0; the commits after it change documents, CI and the ECO stage's log,
and the ECO stage of commit 56e8577 rebuilds the same layout from the same routed database.

What changed
    * The timing loop holds its error's level factor at least TED_LEVEL = 32 from zero, with its sign, at both rates.
      A noise-free packet whose timing started half a symbol from TAU's start value kept the loop on its unstable null
      through the preamble and lost its delimiter (about one index-0.5 packet in 500 at 200 kbaud). The lane model, the
      timing loop's description, its constants and the error-rate table follow (NILTAVA-DEMOD lane datapath, Timing
      loop).
    * The lane takes the delimiter match once a slot, in the cycle that loads its survivor queue, for the pair phase, the
      clears and the survivor byte alike, so a slot that starts in cycle t0 takes the register as it stands after
      t0 + 57. The model takes it in the same cycle.
    * The cases acquisition and delimiter_write, run by ``make bench-assert``, fail on the RTL before these repairs.
    * The clock tree's south spine drivers stand 400 um out, a side with more than eight rib drivers gets a second spine
      driver, and clk_pkt's level buffers drive three buffers each. While clk_core's arrivals spread more than 0.55 ns,
      the ECO stage takes delay cells out of the chains of late heads (three on this layout) and prints the spread
      after it (runs/clock_tree_1_5.rst).
    * The layout is the flow's own, signed off with signoff/niltava_demod.toml. The metal-only ECO of release 1.4, its
      sign-off configuration and its hand-off met5 comparison edit release 1.3's layout alone, so they stay in the tree
      outside the build and run at commit 3e50361. ``make ci`` now runs the clock slew, skew and trunk checks on the ECO
      stage's layout.

The release run
    From a clean checkout of 70501d0 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` built the layout
    and ran the whole sign-off (SIGNOFF OPEN, 28 checks passed, the mutant check open) and the own checks, which all
    pass, and wrote the figures of runs/signoff.csv. ``make signoff SIGNOFF_ARGS=--release`` on the same checkout, with
    the recorded runs/signoff.csv, ended SIGNOFF FAIL, 29 passed, failed: the mutant check alone (nothing may stay open
    under --release), with the record check passing, and ``make handoff`` built and checked the views.
    runs/signoff_release_1_5.rst keeps the excerpts.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.253 ns, hold +0.066 ns, IR drop 0.257%, DRC,
    LVS, antenna and the rest), and so do the own checks of the floorplan (54.8%), met5 use, the scan shift, the reset
    simulation, clock slew (0.337 ns at the aged slow corner against 0.35), clk_core skew (0.550 ns against 0.6,
    4.166 ns of insertion against 4.5) and the trunk report (no piece off the rule), and make handoff's view checks.

What stays open
    signoff/pending lists the mutant check (24 of 30) with its figure and attempts. The router's rule check warns of 267
    places where metal lies inside a trunk net's doubled spacing (27 on release 1.4), which the trunk report does not
    measure. The skew's margin is 0.050 ns, against 0.162 ns on release 1.4. At 100 kbaud a packet whose timing lies
    near the change of half parity can still slip, noise-free ones included (NILTAVA-DEMOD lane datapath, Limits).
    Release 1.5's abstract is new, so every met5 shape of the clock trunk may lie elsewhere than in release 1.4's.

Release 1.4
-----------

Release 1.4 is commit 3e50361. It is release 1.3's layout with the wires of three clock trunk nets redrawn by a
metal-only ECO. Release 1.3's RTL, flow and scripts are unchanged, so make rebuilds its routed layout, the ECO's start,
byte for byte.

What changed
    * ``make metal-eco`` checks its start against eco/start.digest and stops if the cells, wires or special wires
      differ, then applies the wire edits of eco/trunk_edits.txt to three nets: clk_core_tap_1433_634_23_net and
      clk_core_head47_second_net at the context channel's mouth (x 1,286 um, ribs 1 and 2) and
      clk_core_tap_2762_634_50_net at the survivor channel's mouth (x 2,756 um). Each had a met5 step of 1.6 um beside
      the end of a channel strap of the power grid, and each now keeps 3.2 um from the strap's end at the trunk's full
      width. No cell, supply wire or other net changes (runs/metal_eco_1_4.rst).
    * signoff/niltava_demod_eco.toml signs off the ECO's layout. It includes the locked limits unchanged, keeps the
      synthesized netlist as the reference of equivalence, and adds a frozen table over every routing and cut layer with
      the three nets excepted, and goals of no cell added, removed, resized or moved and exactly three nets rerouted.
      make ci, make signoff and make handoff take the ECO's layout; its netlist goes to make equivalence, the scan shift
      check and the reset simulation.
    * make handoff writes release 1.3's abstract too and compares the met5 rectangles of both. These changed, in um:

      ========  =======================================  ==============================================
      Change    Rectangle (x1, y1, x2, y2)               Place
      ========  =======================================  ==============================================
      removed   564.410, 595.100, 1345.740, 598.300      rib 1 strap merged with its tap's trunk
      removed   1269.380, 584.900, 1290.060, 588.100     rib 1 tap's trunk at y 586.5
      added     564.410, 595.100, 1285.830, 598.300      rib 1 strap alone
      added     1269.380, 584.900, 1313.980, 588.100     rib 1 tap's trunk at y 586.5
      added     1310.780, 595.100, 1345.740, 598.300     rib 1 tap's trunk at y 596.7
      removed   1238.100, 1101.700, 1287.660, 1104.900   head 47's trunk at y 1,103.3
      removed   1287.660, 1094.900, 1290.060, 1104.900   head 47's step at x 1,288.46
      removed   1290.060, 1094.900, 1313.060, 1098.100   head 47's trunk at y 1,096.5
      added     1238.100, 1101.700, 1290.080, 1104.900   head 47's trunk at y 1,103.3
      added     1290.080, 1094.900, 1293.280, 1104.900   head 47's step at x 1,291.68
      added     1293.280, 1094.900, 1313.060, 1098.100   head 47's trunk at y 1,096.5
      removed   2554.620, 856.900, 2757.820, 860.100     survivor tap's trunk at y 858.5
      removed   2757.820, 856.900, 2760.220, 866.900     survivor tap's step at x 2,758.62
      removed   2760.220, 863.700, 2778.620, 866.900     survivor tap's trunk at y 865.3
      added     2554.620, 856.900, 2778.620, 860.100     survivor tap's trunk at y 858.5
      ========  =======================================  ==============================================

The release run
    From a clean checkout of 3e50361 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` built the
    layout, checked the metal ECO's start against its digest (equal), ran the ECO and the whole sign-off of its layout
    (SIGNOFF OPEN, 29 checks passed, the mutant check open) and the own checks, which all pass. ``make signoff
    SIGNOFF_ARGS=--release`` on the same checkout, with the recorded runs/signoff.csv, ended SIGNOFF FAIL, 30 passed,
    failed: the mutant check alone, with the record check passing, and ``make handoff`` built and checked the views.
    runs/signoff_release_1_4.rst keeps the excerpts.

What is signed off
    Nothing as a whole. 30 checks of the sign-off command pass on the release run (the frozen check and the ECO's
    goals among them; setup +0.250 ns, hold +0.076 ns, IR drop 0.257%, DRC, LVS, antenna and the rest), and so do the
    own checks of the floorplan (54.9%), met5 use, the scan shift, the reset simulation, clock slew (0.336 ns at the
    aged slow corner against 0.35), clk_core skew (0.438 ns against 0.6, 4.223 ns of insertion against 4.5) and the
    trunk report (no piece off the rule), and make handoff's view checks.

What stays open
    signoff/pending lists the mutant check (24 of 30) with its figure and attempts. The router's rule check warns of 27
    places where metal lies inside a trunk net's doubled spacing, on release 1.3 and 1.4 alike, which the trunk report
    does not measure. The pin buffer's net reads 0.336 ns of slew, over the 0.33 ns aim, and 151 of 339 heads lie more
    than 50 ps from the balance's aim, as on release 1.3.

Release 1.3
-----------

Release 1.3 is commit 4dcde17. It is release 1.2's RTL and bench with the power grid's met5 kept off the clock ribs and a
clock tree rebuilt around them.

What changed
    * The power grid keeps 31 um either side of every clock rib line free of met5. The regular straps that would fall
      there stand 35.8 um from the rib, and the short straps that pdngen gives a channel between two SRAMs lie at the
      channel's edge instead of along its middle, where the rib runs. The stage fails on any met5 shape in a corridor
      (runs/clock_tree_1_3.rst).
    * The north spine drivers stand 300 um out, far lane heads hold three leaves at most, and each rib driver serves one
      tap site.
    * The balance trials keep every net but the trunk on met1 to met4, as the routing stage does, which removed the
      trials' detours of the far nets to the input channel. Each balance round writes every head's aim with its place
      and leaf pins, the trials keep their parasitics, layouts and marker files, and the own skew check reads the routed
      heads against their aims (build/checks/clock_heads.rpt).

The release run
    From a clean checkout of 4dcde17 with an empty build folder, ``make signoff SIGNOFF_ARGS="--record -j 14"`` built the
    layout and ran the whole sign-off (SIGNOFF OPEN, 28 checks passed, the mutant check open) and the own checks, which
    pass but for the trunk report. ``make signoff SIGNOFF_ARGS="--release -j 14"`` on the same checkout, with the
    recorded runs/signoff.csv, ended SIGNOFF FAIL, 29 passed, failed: the mutant check alone (nothing may stay open under
    --release), with the record check passing, and ``make handoff`` built and checked the views.
    runs/signoff_release_1_3.rst keeps the excerpts.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.250 ns, hold +0.076 ns, IR drop 0.257%, DRC, LVS,
    antenna and the rest), and so do the own checks of the floorplan (54.9%), met5 use, the scan shift, the reset
    simulation, clock slew (0.336 ns at the aged slow corner against 0.35) and clk_core skew (0.438 ns against 0.6, 4.223 ns
    of insertion against 4.5), and make handoff's view checks.

What stays open
    signoff/pending lists each with its figure and attempts: the mutant check (24 of 30) and 3 trunk pieces off the rule
    (25 on release 1.2), each at the end of a channel strap of the power grid, on tap and head nets. The pin buffer's net
    reads 0.336 ns of slew, over the 0.33 ns aim, and 151 of 339 heads lie more than 50 ps from the balance's aim (the
    routed tree runs about 41 ps faster than the last trial).

Release 1.2
-----------

Release 1.2 is commit 81a0d2f. It is release 1.1's RTL and bench with the flow's extraction brought to sign-off's and a
clock tree rebuilt on it.

What changed
    * Every layout stage that judges routed timing (both balance rounds of the clock tree stage, the routing stage and the
      ECO's rounds) and the hand-off extract the layout as sign-off does: OpenRCX with the kit's calibre max and min rules
      and the kit's via resistances, in an OpenROAD process per corner. The layout tool's own extractor and the flow
      platform's pattern rules had put the clock arrivals 87 to 389 ps and -232 to +51 ps off (runs/extraction.rst).
    * The strips' tap sites beyond 600 um from the spine hang on a repeater halfway, and a lane head at a far site has its
      gate copy drive its leaves. Lane heads of more than 96 pins have two gate buffers. The south strip's spine drivers
      stand 330 um out (runs/clock_tree_1_2.rst).
    * The taps of the spine's own tap sites stand 60 um from them towards their heads, which cleared the crossing of the
      spine and the middle rib of trunk pieces off the rule.
    * Each balance round writes its head arrivals to build/cts/balance_round_N.txt.

The release run
    From a clean checkout of 81a0d2f with an empty build folder, ``make signoff SIGNOFF_ARGS="--record -j 14"`` built the
    layout (about 19 minutes to the GDS) and ran the whole sign-off (SIGNOFF OPEN, 28 checks passed, the mutant check
    open) and the own checks, which pass but for the trunk report. ``make signoff SIGNOFF_ARGS="--release -j 12"`` on the
    same checkout ended SIGNOFF FAIL, 29 passed, failed: the mutant check alone (nothing may stay open under --release), with
    the record check passing, and ``make handoff`` built and checked the views. runs/signoff_release_1_2.rst
    keeps the excerpts.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.290 ns, hold +0.084 ns, IR drop 0.257%, DRC, LVS,
    antenna and the rest), and so do the own checks of the floorplan (54.9%), met5 use, the scan shift, the reset
    simulation, clock slew (0.350 ns at the aged slow corner against 0.35) and clk_core skew (0.560 ns against 0.6, 4.456 ns
    of insertion against 4.5), and make handoff's view checks.

What stays open
    signoff/pending lists each with its figure and attempts: the mutant check (24 of 30) and 25 trunk pieces off the rule
    (107 on release 1.1), 23 of them on the two far repeater nets that end at the input channel beside short met5 straps
    of the power grid. The clock limits pass without the margins that the specification aims at (0.30 ns of slew on the
    tree's own pins, 4.3 ns of insertion, 0.55 ns of skew).

Release 1.1
-----------

Release 1.1 is commit 1af8562. It is release 1.0's bench with one RTL change, a new routing of the clock trunk, a rebuilt
middle of the clock tree, and layout scripts that keep to OpenROAD's commands.

What changed
    * The routing stage draws the trunk at twice the width and spacing before any other net is routed, and routes the
      other nets around it with met4 as the top layer, so no signal net reaches met5. Trunk nets that the global router
      leads round the SRAMs are guided along the tree instead. The ECO draws any trunk net that it touches in the same
      way, and the balance trials of the clock tree stage route as the routing stage does (runs/trunk_routing.rst).
    * The clock tree has two centre buffers 150 um south of the middle rib, and the middle rib's outer drivers and the
      far repeaters stand clear of the crowded spine and SRAM pin strips (runs/clock_slew.rst).
    * The ECO's later rounds repair setup as well as the data limits (runs/eco.rst).
    * output_reorder clears the release arming on every realignment, so release restarts with output frame F + 3 after
      any cut; before, two cuts in successive frames restarted it one frame early (runs/realign_restart.rst). The
      realignment case now cuts at 16 random words, on and off the lane grid.
    * The clock checks and the ECO count an antenna diode on a clock net as a load of the net.
    * The flow scripts use OpenROAD's forms of the timing commands (-scenes), and the layout tool's own commands and
      options stand behind seven hooks in tools/layout_hooks.tcl (tools/README.rst).
    * The specification gives the measured size and power with their causes, and the verification document the mutant
      survivors as readings with the runs behind them.

The release run
    From a clean checkout of 1af8562 with an empty build folder, ``make signoff SIGNOFF_ARGS="--record -j 14"`` built the
    layout and ran the whole sign-off (SIGNOFF OPEN, 28 checks passed, the mutant check open) and the own checks, and
    ``make handoff`` built and checked the views. ``make signoff SIGNOFF_ARGS="--release -j 14"`` on the same checkout then
    ended SIGNOFF FAIL, 29 passed, failed: mutants alone (nothing may stay open under --release), with the record check
    passing. runs/signoff_release_1_1.rst keeps the excerpts. A first
    candidate (commit 43ff53b) was recorded before it; its release run failed the record check by a slip in the
    procedure, and it is kept in the same record.

What is signed off
    Nothing as a whole. 28 checks of the sign-off command pass (setup +0.452 ns, hold +0.065 ns, IR drop 0.257%, DRC,
    LVS, antenna and the rest), and so do the own checks of the floorplan (54.8%), met5 use, the scan shift and the reset
    simulation, and make handoff's view checks.

What stays open
    signoff/pending lists each with its figure and attempts: the mutant check (24 of 30), clock slew (0.364 ns on 3
    pins of one strip rib net at the aged slow corner), clk_core skew (0.675 ns against 0.6 ns, set by two SRAM clock
    pins and a few crossbar registers) and 107 trunk pieces off the rule (26 on the first candidate, 310 on 1.0).

Release 1.0
-----------

Release 1.0 is commit ac6cd0a of this repository. It is the block as its owner hands it to chip integration: one flat
level, niltava_demod, with LANES = 4, eleven SRAMs and 124,907 placed cells (no taps or fill) on a die of 3,392 x 2,261
um, closed at the aged slow corner at 102.4 MHz.

What it contains
~~~~~~~~~~~~~~~~

* The RTL (rtl/), the reference model (model/), the testbench (tb/) and its case files (tests/cases/), with the
  two-lane build test.
* The constraints of the func, shift and capture modes (constraints/).
* The layout flow from synthesis to the merged GDS, with the ECO stage (flow/, Makefile, tools/), and the project's own
  checks (checks/).
* ``make handoff``, which builds the hand-off views from the routed layout: GDS, LEF, timing models at four corners,
  the netlist with and without supplies, parasitics at three RC corners, one SDC for each mode, and the clock trunk
  report. NILTAVA-DEMOD integration notes describe them.
* The sign-off configuration and its locked limits (signoff/), and the run records (runs/).

Views, netlists, parasitics, databases and logs are built, not committed.

The release run
~~~~~~~~~~~~~~~

From a clean checkout of ac6cd0a, with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` built the
layout and ran the whole sign-off and the project's own checks, and ``make handoff`` built and checked the views.
runs/signoff_release.rst keeps the excerpts, and the figures of runs/signoff.csv come from the recording run on the
same layout (commit ac914bf, whose layout the release commit rebuilds unchanged).

The release run took 66 minutes for make signoff (layout flow, the sign-off command and the own checks) and 14 minutes
for make handoff on 15 cores. Its layout, figures and check results equal those of the recording run; its record check
passed all 17 figures against runs/signoff.csv. The verdict of ``signoff run signoff/niltava_demod.toml --release``
was::

    SIGNOFF FAIL niltava_demod (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt,
    levels, faults

With --release nothing may stay open, so the mutant check, which signoff/pending lists and other runs report as open,
fails there. make signoff then stopped on the failed sign-off command, after the own checks: floorplan, scan shift,
reset simulation and clock skew passed, and met5 use, clock slew and clock trunks were open. make handoff built every
view and passed its LEF, netlist, SDC and timing model checks, with the trunk check open.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing is signed off as a whole, since only SIGNOFF PASS signs the block off. These parts pass:

* 27 checks of the sign-off command in the recording run of the release layout: design, size, bench, coverage,
  structure, crossings, placement, equivalence of the synthesized and routed netlists with the RTL, antenna, grid,
  gate-level simulation, macros, parasitics, electrical, slack (setup +0.418 ns at the aged slow corner, hold +0.072 ns at
  the fast one), corners, power (410.0 mW on the workload), exceptions, clocks, constrained, sdc, IR drop (0.257%),
  routing, rtl, LVS, DRC and goals (128 symbols a frame, 31,756 cycles of latency).
* The project's own checks of the floorplan at 54.9% utilization, the scan shift of all eight chains, the four-state
  reset simulation, and clock insertion and skew (4.402 ns and 0.486 ns for clk_core).
* The acceptance run: the sustained workload on the routed netlist decides on all 128 channels at 31,752.8 to 31,755.5
  clk_core cycles, L + 9 to L + 12 against the limit of 32,768 (NILTAVA-DEMOD verification, Acceptance run).
* make handoff: the LEF, netlist, SDC and timing model checks of the views.

What stays open, and why
~~~~~~~~~~~~~~~~~~~~~~~~

signoff/pending lists each item with its figure:

* Mutants: 24 of 30 caught against 26. The six survivors change no output under any input that the cases reach, legal
  or erroneous; the check's time-out on mutant 25's set-aside proof is one of them (NILTAVA-DEMOD verification,
  Mutants). The design and the draw are not changed to remove a survivor.
* Clock slew: 0.451 ns on 36 of 30,289 clock pins at the aged slow corner against 0.35 ns. The pins sit at the far east
  tap sites and on outer rib nets, each driven by the largest cell of its kind, and a further repeater stage would cost
  about 0.3 ns of insertion delay, of which less than 0.1 ns is left (runs/closure.rst).
* The trunk rule: 310 of the 21,057 pieces of the 1,384 trunk nets are drawn at the default width or below met4 away
  from a pin, where the router tapers a net with a non-default rule (runs/closure.rst). The trunk report of make handoff
  lists them.
* Met5 use: 15 signal nets keep a short hop on met5 where the detailed router steps over met4 metal.

The own checks of the last three fail, so make signoff fails.

How to rebuild a release
------------------------

You need the tools of the README (the sign-off command, synthesis, layout and simulation tools of tools/README.rst,
OpenROAD, Verilator, KLayout, Python 3 with NumPy) and the sky130A kit in ``$PDK_ROOT``. Then::

    git checkout 43ff53b
    ln -s /some/large/folder build
    make signoff SIGNOFF_ARGS=--release
    make handoff

The layout flow takes about 40 minutes on 15 cores for release 1.1 (12 for release 1.0), the whole sign-off about 30 to
47 minutes and 30 GB, and the views with their checks about 15 minutes. The flow pins its thread count, so the layout repeats exactly.
