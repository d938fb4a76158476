NILTAVA-DEMOD project checks
============================

The sign-off command does not trace scan chains, and it holds clock pins only to its own typical-corner limit. Short scripts of
the project cover the rest of the specification's scan, clock, layer and outline targets. Each prints its progress, ends with a line
that starts with PASS or FAIL, and exits non-zero on a failure. A check that cannot run (a missing file, tool, library or report
line) fails too.

=====================  =============================================  ====================  =================================
Check                  Measures                                       Limit                 Source of the limit
=====================  =============================================  ====================  =================================
Scan shift             Shift latency of every chain from scan_in to   Exactly the chain's   Specification, Clocks, resets and
                       scan_out at 25 MHz, bit by bit                 length                test (Scan)
Clock-pin slew         Slew at every pin of the clock network, at     0.35 ns               Specification, Clock structure
                       every corner and mode
Clock skew and         Latest clock arrival at the registers and      4.5 ns insertion,     Specification, Clock structure
insertion              SRAM clock pins of each clock, and its spread  0.6 ns skew
Clock trunks           Layer, width and rule of every piece of        met4 or met5 at       Specification, Clock structure
                       every trunk net                                twice the least
                                                                      width and spacing
Floorplan and scan     Outline, utilization, SRAM orientations,       55% within one        Specification, Floorplan
                       keep-outs, pin sides and layers, layer         point, and the
                       settings, supply pins, scan chains             rules listed
Met5 use               Wire on met5 of every net but the supplies     None                  Specification, Floorplan (Layers)
                       and the clock trunks
=====================  =============================================  ====================  =================================

Running the checks
------------------

make signoff and make handoff run each check through checks/own_check.sh, which prints PASS, FAIL, or OPEN where the
check failed on a figure and signoff/pending lists its key. A check whose FAIL line says ``not measured`` (no layout,
no parasitics, no result from a session) fails whatever signoff/pending lists; this was seen with parasitics that do
not exist and with a missing DEF.

The make targets are in tools/checks.mk, which the Makefile includes. Results and logs go to build/checks/.

========================  =================================================  ==============================================
Target                    Input (variable)                                   Typical run time
========================  =================================================  ==============================================
check_scan_shift          Netlist (SCAN_NETLIST, default the placed one)     20 s, most of it in tracing the chains
check_clock_slew          Clock-tree layout (CLOCK_DB), parasitics           about 2.5 minutes for nine sessions
                          (CLOCK_SPEF)
check_clock_skew          CLOCK_DB, CLOCK_SPEF                               25 s
check_clock_trunks        CLOCK_DB                                           10 s
check_clocks              The three clock checks
check                     Routed DEF (CHECK_DEF, default the ECO's)          about 2 minutes
check_met5                CHECK_DEF                                          about 2 minutes
========================  =================================================  ==============================================

CLOCK_DB can be a DEF, which is read with the kit's LEFs and the SRAM LEFs in build/lib, or a database that OpenROAD wrote.
Without CLOCK_SPEF the parasitics are estimated from the placement with the platform's wire values. Give CLOCK_SPEF with the
text ``{corner}`` where the corner name goes (for example ``build/signoff/parasitics/{corner}.spef``) once extracted parasitics
exist. You can run a clock check on its own from the project's root, for example
``CHECK_DB=build/cts/niltava_demod.def openroad -exit checks/clock_skew.tcl``.

Scan shift
----------

checks/scan_shift.tcl reads the netlist and follows every chain back from scan_out through SCD pins and through the buffers and
inverters that repair put on the chain, until it reaches scan_in. It fails when a chain stops anywhere else, when a flop lies on
two chains or on none, or when a scan flop takes SCE from anything but scan_en. It writes the chain lengths, the shift latencies
and the polarities into build/checks/scan_shift/scan_chains.svh. A flop on the falling edge shortens a chain's latency by half a
cycle, which the tracer counts.

checks/scan_shift_tb.sv then simulates the netlist with the kit's cell models (FUNCTIONAL, no timing) and the SRAM models in sim/.
test_mode and scan_en are held high and the resets inactive, and both clocks run at 40 ns in phase. Every chain gets 0011 repeated
with the marker 11101000 after 32 bits, started one cycle later on each chain, so that two swapped chains of one length still
differ. scan_in changes a quarter period after the rising edge and scan_out is sampled a quarter period before the next one. The
testbench compares 64 bits at every scan_out, starting from the latency that the tracer found, and reports when the marker
arrived. The four-state simulator of tools/checks.mk runs it in about 3 s at 176,000 cells, and a flop still unknown at the
end of a chain fails the compare. Verilator gave the same result on the same netlist after a build of 10 minutes, so it serves
only as a cross-check.

Clock-pin slew
--------------

checks/clock_slew.tcl, run by tclsh, starts one OpenROAD session for each corner and mode, because several corners in one
session mix their delays. Each session reads the layout, the corner's cell library with the SRAMs' typical view, and the mode's
constraints, propagates the clocks, and walks the clock network from clk_core and clk_pkt. The walk passes through buffers,
inverters, clock gates and muxes and stops at register and SRAM clock pins. An antenna diode (sky130_fd_sc_hd__diode_2, pin
DIODE) on a clock net is a load of that net, so its pin is measured like the others and the walk ends there. The walk fails when
a clock reaches any other cell. The largest slew (rise or fall) at every pin of that network is compared with the limit, and a
pin that carries no clock in the mode fails too.

==================  =================================================  =======
Corner              Cell library                                       Wire RC
==================  =================================================  =======
ss_100C_1v60_aged   build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib   max
tt_025C_1v80        sky130_fd_sc_hd__tt_025C_1v80 of the kit           nom
ff_n40C_1v95        sky130_fd_sc_hd__ff_n40C_1v95 of the kit           min
==================  =================================================  =======

At the aged slow corner the register and SRAM clock pins are held to 0.24 ns, because sign-off holds them to 150 ps at the
typical corner, which reads about 1.65 times faster. The wire RC column applies to extracted parasitics. Estimated parasitics use one set of wire values at every corner. The summary
table gives the worst pin of each corner and mode, and build/checks/clock_slew_CORNER_MODE.rpt lists every pin over the limit.
Note that OpenSTA's own slew check applied the 0.75 ns data limit, not the 0.35 ns clock limit, to the clock pins of a session
that read func.sdc, so its report does not replace this check.

Clock skew and insertion
------------------------

checks/clock_skew.tcl reads the layout at the aged slow corner in the functional mode (CHECK_MODE selects another mode), with the
constraints' 5% derates. For each clock it reads the late arrival of the clock's rising edge at every register and SRAM clock
pin that the clock reaches, also where the path inverts. The insertion delay is the latest arrival, and the skew is the latest
less the earliest. Clock gates are not sinks. build/checks/clock_skew.rpt lists every arrival, and the log lists the SRAM clock
pins. Where the clock tree stage wrote its balance aims (build/cts/balance_aims.txt, passed as CHECK_AIMS), the check also
reads every head's latest leaf output against the aim that the balance set for it and writes build/checks/clock_heads.rpt
with the head's place, sinks and difference. That table is a reading for the tree's record and does not decide the check.

Clock trunks
------------

checks/clock_trunks.tcl walks the clock network from the ports. Every net that drives a clock buffer, inverter, clock gate or mux
is a trunk net, as the specification defines it. For each trunk net it checks the following:

- The net has a non-default rule whose met4 and met5 widths and spacings are at least twice the layer's least values (met4 0.6 um,
  met5 3.2 um).
- The router may use met4 and met5 for clock nets. A database holds this range, and for a DEF the check takes it from the flow's
  settings (clock_layers).
- Once routed, every piece of wire on met4 and met5 is at least twice the least width. A piece on met1 to met3 counts as pin
  access when it lies within 10 um of a pin of its net, because the router has to leave the trunk layers there to reach the
  pin's own layer, and any other piece below met4 is a fault.

On a layout that is not yet routed the check fails, because the wires cannot be measured. With CHECK_PREROUTE=1 it checks only
the rules and the router's layers and says so in its PASS line. The spacing is checked through the rule and not measured on the
wires. The router does not always keep it: its rule check warns of places where metal lies inside a trunk net's doubled
spacing (DRT-9801), 27 on the release 1.3 and 1.4 layouts, 267 on release 1.5's and 16 on release 1.6's, which this check does not see
(runs/metal_eco_1_4.rst, runs/clock_tree_1_5.rst). build/checks/clock_trunks.rpt lists every piece of every routed trunk net with its
layer, width, length and verdict (rule, access or FAULT). make handoff copies it as the hand-off's trunk report.

Trunk spacing
-------------

``make trunk-spacing`` runs flow/trunk_spacing_report.tcl in the layout tool on SPACING_DB (the ECO stage's database by
default, or another routed database) and lists every place where metal of another net lies inside a trunk net's doubled
spacing in build/checks/trunk_spacing.rpt, with the layer, the kind of neighbour (another trunk net, a supply, a signal
or an SRAM pin), the distance and the place. A trunk piece is a met4 or met5 wire or via pad of a path that carries the
trunk rule. A tapered path keeps only the least spacing, as in the router's own check, and metal closer than the rule's
spacing (met4 0.6 um, met5 3.2 um, corners measured straight) makes one place for each piece and neighbouring net. On
release 1.5's layouts it counts 277 places after routing and 268 after the ECO, where the router's rule check warns of
274 and 267. The DEF of the same routed layout reads 287, for a reason not yet found, so give it the database. The
report fails with no layout, with no net under a non-default rule and with no routed trunk net; it was seen to fail on a
missing database and on the placed one, which has no trunk rule yet. It is a measurement and has no limit of its own.

Floorplan, scan and met5 use
----------------------------

checks/floorplan_scan.tcl reads the routed DEF. Utilization counts the SRAMs and the placed cells with taps, without fill and
decap, over the whole die, and must lie within one point of 55%; on route9's 3,198 x 2,132 um die it read 61.8% and failed.
The check also holds the outline to 1.5:1, the stager banks to R270 and the other SRAMs to R0, the channels and soft
blockages, the pins' sides and layers, the flow's layer settings, the supply pins, and every scan flop to one chain of its own
clock. checks/met5_use.tcl lists every net other than the supplies and the clock trunks with wire on met5 and fails if there is
one.

Power grid corridors
--------------------

The power grid stage (flow/power_grid.tcl) fails when any met5 shape of VPWR or VGND lies within 31 um of a clock rib
line, and names each shape with its net, its box and the rib. The rib lines come from the same query of the context
banks that the clock tree stage uses (flow/trunk_lines.tcl). With its strap moves and the corridor blockage taken out,
which gives release 1.2's grid, the stage failed on ten shapes (runs/clock_tree_1_3.rst).

ECO stage
---------

The ECO stage sits between detailed routing and the GDS merge. ``make eco`` runs flow/eco.tcl on the routed database
and writes build/eco/eco.odb with its DEF, netlist and SPEF files, and ``make gds`` merges the ECO's DEF. The stage
reruns only when the routed database, its script or the common flow settings change. It extracts the routed layout
as sign-off does (OpenRCX with the kit's calibre rules and via resistances, max RC at the aged slow corner and min RC
at the fast corner) and mends what it finds:

====================================  ==========================  ==========================================
Miss                                  Limit                       Edit
====================================  ==========================  ==========================================
Data-net slew, capacitance, fanout    0.75 ns less 15%, Liberty   repair_design with a 15% slew margin
                                      limits
Setup at the aged slow corner         0 ns                        repair_timing on failing paths, no moves
Hold at the fast corner               0 ns (aims at 0.03 ns)      repair_timing
Clock slew on the tree's input pins   0.30 ns, aged slow          Larger cell of the same kind, in place
Clock slew on register and SRAM pins  0.24 ns, aged slow          Larger cell of the same kind, in place
Spread of clk_core's arrivals         0.55 ns, aged slow          The last delay cell of the latest head's
                                                                  balance chain one size smaller, or out
====================================  ==========================  ==========================================

A clock driver is never buffered, split or moved, only resized, because a change there moves a whole branch after the
balance (runs/clock_tree_1_5.rst). Because a resize changes its branch's delay and the load on the net above it, the
stage compares every register and SRAM clock arrival before and after, and takes back a resize that moves one by more
than 50 ps. The balance times its chains on a trial route, so a head whose nets the final route laid longer ends late by
what its chain then gives too much. While clk_core's arrivals spread more than 0.55 ns, the stage steps the last delay
cell of the chain of the head that is latest one size down the balance's list (clkdlybuf4s50, s25, s15, clkbuf_2), up to
eight times, and takes a clkbuf_2 out, moving its loads to the net before it. A step is 0.13 to 0.33 ns, and the stage
does not take one that would put the head more than 50 ps before the earliest arrival. Taking whole cells out, 0.44 to
0.70 ns each, left three heads 0.52 ns early on one layout of release 1.6's netlist. The spread is read before each
step, not after, so the stage prints the spread after the ECO and ``make ci`` runs the skew check on the ECO's layout with the
stage's own parasitics. The other cells stay locked while the new and resized cells are legalized, and only the
nets whose pins changed or moved are routed again. The stage then checks placement, antennas and the router's rules,
and it prints the slacks and clock slews before and after. build/eco/eco_changes.txt lists one edit a line (instance,
old cell, new cell or ``inserted``, net, and the slew or slack that called for it). A run with nothing to mend still
writes the database and prints ``0 changes``. ``make flow-gate`` reads the ECO's log like the other stages' logs.

Data slew is repaired to 15% below the limit on the nets that repair may touch, because sign-off's extraction read
five data pins of the release candidate at 0.762 to 0.794 ns that the stage read under 0.75 ns. The log gives the
count over the limit and the count over the lower mark before and after.

The stage reads its own extraction, not sign-off's, since sign-off extracts the finished layout afresh. The two agree
in every net's capacitance and resistance, and the clock arrivals that the stage reads are within 2.5 ps of those
with sign-off's parasitics (runs/extraction.rst). Up to release 1.1 the stage used the layout tool's own extractor,
which read the clock 87 to 389 ps late.

Metal ECO stage of release 1.4
------------------------------

The metal-only ECO of release 1.4 edits release 1.3's routed layout and nothing else, so it stays in the tree (eco/ and
signoff/niltava_demod_eco.toml) outside the build and CI, and runs at commit 3e50361, where ``make metal-eco`` runs it on
the ECO stage's layout and writes build/metal_eco with its DEF, netlist and SPEF files; ``make metal-eco-gds`` merges its
GDS there. Before it edits anything, eco/layout_digest.py holds
the start to eco/start.digest: a SHA-256 each of the cells with their places and orientations, the wires of every net
and the special wires. It failed once on a start with one cell moved by 0.46 um and once on a start with one met2 segment
lengthened by 0.46 um. eco/trunk_fix.py then applies eco/trunk_edits.txt and fails on a listed statement that does not
stand exactly once in its net.

On the edited layout the stage counts opens, dead ends, rings and joints by metal alone and stops on any (23 faults on a
layout with one met5 segment of a trunk net removed), runs the router's rule check over the whole layout (one marker on a
layout with a tapered trunk piece widened in place), checks antennas, counts the grid's via4 arrays and cuts, extracts
both corners and prints the slack lines that ``make flow-gate`` reads. ``make metal-eco-arrivals`` compares the arrival
at every register and SRAM clock pin with the start's at max, nom and min RC, and ``make metal-eco-pictures`` draws
each edited place before and after.

The ECO's sign-off configuration adds the frozen check and goals of no cell added, removed, resized or moved and exactly
the edited nets rerouted; with one of the three nets left unedited it failed on the frozen check's except list and the
nets_rerouted goal (runs/metal_eco_1_4.rst).

Hand-off met5 shapes of release 1.4
-----------------------------------

At commit 3e50361, make handoff writes release 1.3's abstract from the metal ECO's start and checks/handoff_met5.py
compares every met5 rectangle of the two abstracts. The check belongs to the metal ECO and stays outside the build
with it. It lists each removed and added rectangle with the edited net that it overlaps (the
box of the net's edited wires grown by 5 um), and fails if one overlaps none. It failed on a release 1.4 abstract with
one rectangle at the west edge made 0.4 um wider.

Deliberate faults
-----------------

Each check was seen to fail on a bad input made by a script in tests/faults/.

============================  ========================================================  =========================================
Script                        Fault                                                     Result
============================  ========================================================  =========================================
scan_gate_open.tcl            Test enable of the lane 1 clock gate tied low             Scan shift fails: the marker never
                                                                                        reaches scan_out on the six chains that
                                                                                        hold lane 1 flops
scan_chain_open.tcl           Scan input of one clk_pkt flop tied low                   The chain trace fails: chain 7 stops at
                                                                                        1'b0
clock_weak_driver.tcl         clkbuf_1 in place of the clkbuf_16 in front of seven      clk_pkt skew 0.371 to 0.862 ns, and that
                              clk_pkt registers                                         pin the worst slew at typical
clock_trunk_lowered.tcl       Rule taken off the clk_pkt root net, its wire drawn on    A rule fault and a wire fault (85 um on
                              met2                                                      met2)
clock_trunk_load.tcl          An and2_1 input (FAULT_MASTER=sky130_fd_sc_hd__and2_1)    Slew and skew checks fail: the clock
                              on clk_core_pin_buffer_net of the release layout          reaches clock_trunk_load/A, which is
                                                                                        neither a clock-tree cell nor a clock pin
============================  ========================================================  =========================================

The same script with its default cell puts a diode on that net instead, and both checks then pass on the release layout with
sign-off's parasitics (clk_core 4.402 ns and 0.486 ns, slew 0.263 ns at typical with one diode pin), where they failed on it
before diode pins were counted as loads.

Status
------

On the release 1.7 layout, with the parasitics of its recording run (runs/signoff_release_1_7.rst), the scan shift
check passes: every chain shifts in exactly its length. The slew check passes at every corner and mode (0.310 ns at the
aged slow corner on 30,597 pins, 0.183 ns typical, 0.136 ns fast). The skew check passes clk_core (4.232 ns insertion,
0.535 ns skew) and clk_pkt (2.758 ns insertion, 0.223 ns skew), and reads 189 of 345 heads more than 50 ps from the
balance's aim. The trunk check finds no rule or layer fault on the 1,526 trunk nets and no piece off the rule among their
21,092 pieces. The floorplan check passes at 54.9%, and the met5 check finds no net other than the trunks on met5.
make signoff still fails, on the sign-off verdict, because the mutant check stays open.
