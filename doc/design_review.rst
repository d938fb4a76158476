NILTAVA-DEMOD design review
===========================

Before any design work the plan was reviewed by reviewers who had no part in it and who got only the requirements and the plan.
They worked concrete cases through it (area and pins against the floorplan, budgets across boundaries and corners, the clock and
power plans, and the design's own hazards) and reported only faults that they could show with a failing case. A second review of
the revised plan followed in the same way. Every fault below was shown with its failing case, and the plan was fixed. The fixed
rules stand in NILTAVA-DEMOD specification and NILTAVA-DEMOD interface.

Rows DR-1 to DR-12 come from the first review and rows R2-1 to R2-6 from the second. A serious fault would have broken the
function or a target. A minor one was an error in the plan's figures that broke nothing.

The last column names the test or run that covers each fault. The bench runs are the runs of the top-level testbench
(tb/niltava_demod_tb.sv) listed in NILTAVA-DEMOD verification, Runs. An entry marked planned does not exist yet, and one marked
not yet run exists but has not run on the complete design.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset every lane's clock is stopped, so a configuration word handed to a lane is never written and no channel can
       start. Stopping a lane while another of its channels still has write-backs in flight corrupts that channel's state.
     - Serious
     - The channel configuration lives in config_regs, cleared by reset. A lane stops only when every channel it serves is
       disabled, its pipeline has drained and no lane-state read is pending. An enabled channel's next slot writes start values
       into all 16 context words.
     - Bench run enable_one, which enables channels one at a time from reset on every lane and runs one channel alone on an
       otherwise idle lane. Four-state reset simulation of the gate enables (make reset-xcheck), which passes on the placed
       netlist.
   * - DR-2
     - A core reset cleared the Gray release pointer at once (0x7F to 0), so the clk_pkt synchroniser could capture a mix of
       bits, and a short reset could leave a lasting offset. A packet reset also stopped s_axis and lost samples.
     - Serious
     - The output path resets through a handshake and clears its pointers only after the other side has stopped. s_axis and
       the lanes depend on rst_core_n alone. A reset lasts at least 3 clk_pkt plus 3 clk_core cycles, and release restarts at a
       frame boundary.
     - Bench run resets at three clk_pkt phases: each reset alone and both together at the minimum length in mid-traffic,
       with an access in the first cycle after each core reset. Four-state reset simulation (make reset-xcheck), which passes.
   * - DR-3
     - A 100-kbaud symbol spans two frames. The first half's eight combined correlations (128 bits) had nowhere to stay, since
       the stager bank is rewritten and every context word is taken.
     - Serious
     - At 100 kbaud the survivor positions split into two sets by frame parity. One holds the first half's correlations and the
       other the survivor ring or delay line (16 stages, D = 12).
     - Bench runs rates and workload, with 100 and 200 kbaud channels, FEC on and off. Lane harness (tests/lane).
   * - DR-4
     - At LANES = 2 a read request for channel 70 waits for a lane that never holds that channel, so no answer comes, and a
       shared pending register blocks every later request.
     - Serious
     - config_regs ignores writes to channels that the build does not serve and answers a read of one at once with kind
       not_served.
     - LANES = 2 test (tests/lanes2), which writes and reads channel 70.
   * - DR-5
     - The sizing rule (nearest 90,000 placed cells) chose five lanes, which serve no more channels than four. Issuing to lane
       (index mod LANES) at LANES = 3 put one lane on banks 3 and 0 at once.
     - Serious
     - LANES lies within 2 to 4. Slot s goes to lane s mod 4 and stays idle when s mod 4 is not below LANES, and channel c takes
       slot 4 (c div LANES) + c mod LANES.
     - LANES = 2 test (tests/lanes2), with the RTL's assertions that no bank port is used twice in a cycle. Trial synthesis
       at LANES = 2, 3 and 4 in the trial synthesis record.
   * - DR-6
     - With one carrier phase for both antennas, antenna 1 at 180 degrees cancels antenna 0, and from 90 to 270 degrees the
       combination is worse than antenna 0 alone.
     - Serious
     - Context bank 0 keeps a phase offset for antenna 1, updated from both antennas, and the derotator turns antenna 1 by it.
     - Bench run phases, with antenna 1 at 90 and 180 degrees. Error-rate run of the reference model (Lane datapath,
       Constants).
   * - DR-7
     - The 512x32 macro (683.1 um) did not fit its 680 um column, the 60 um gaps broke the 80 um channel rule on pin edges, and
       four survivor banks with five channels need 2,186 um of the 2,120 um height.
     - Serious
     - Columns are cut from the LEF sizes with 80 um channels on every pin edge, and survivor bank 3 moved to the output column.
     - Floorplan check (checks/). First placement runs and their congestion maps (placement record).
   * - DR-8
     - A regular 16-tap H-tree on the outline runs met4 verticals at x = 795, 1,192.5 and 2,385 um, over the context and
       survivor banks, which obstruct met4. Branches and taps would land on macros.
     - Serious
     - The trunk is drawn on the floorplan, with met5 horizontals at channel heights, met4 verticals only in channels and cell areas,
       and taps in rows.
     - Clock trunk report (checks/clock_trunks.tcl) and skew and insertion script on the routed layout of route9: the trunk is
       drawn (pin buffer, spine, met5 ribs at the strips and context channels, taps in rows), no rule or layer fault, skew 0.532
       ns, but 4.707 ns of insertion and 852 pieces at the default width remain open (signoff/pending).
   * - DR-9
     - Sign-off holds clock pins to 150 ps at the typical corner, where buffers are about 1.6 times faster than at the aged
       slow corner, so a tree built to 0.35 ns fails. SRAM clock pins on the taps add 0.5 to 0.8 ns of skew.
     - Serious
     - The tree is built to 0.24 ns at the aged slow corner, and each SRAM clock pin hangs on a leaf at the depth of its
       registers.
     - Clock-pin slew script at every corner and mode and skew script with the SRAM clock pins, run on the routed layout of
       route9: every SRAM clock pin has a leaf of its own at the registers' depth, 97.9 ps at typical passes sign-off, 0.480 ns at
       the aged slow corner on 55 trunk pins is open (signoff/pending).
   * - DR-10
     - With writes in two frames and reads in the third, one half of the reorder buffer took writes for frame R + 2 while it
       was read for frame R, and an early write could meet its own read.
     - Minor
     - The words of output frame R are written by the slots of frame R - 1 under byte masks for the two halves, each before
       its release, and their area is next written a frame after its reads end. R2-6 later cut the decision areas to two.
     - Wrapper assertion that the two ports never hold one address in one cycle, active in the LANES = 2 test and in the
       simulator's runs of the testbench. Bench run workload.
   * - DR-11
     - The add-compare-select of stage q + 28 falls in phase 3 of its slot in frame 58, so the traceback takes frames 59 and 60,
       one frame later than the latency table showed. L = 62 frames still held.
     - Minor
     - The latency table was corrected. It now uses D = 27 (see R2-1), with the traceback still in frames 59 and 60.
     - Bench run workload (FIGURE latency_cycles) and the latency check of every decision half in every bench run.
   * - DR-12
     - The stager broadcast reaches about 2.5 mm, not 1.8 mm. It still fits one cycle.
     - Minor
     - The distance was corrected, and a pipeline register midway is allowed with its cycle in the schedule.
     - Placed timing report (placement record): clk_core meets with +0.573 ns, broadcast paths included.
   * - R2-1
     - The soft output decided the newest symbol of the branch, of whose phase change only about 11% has arrived (BT = 0.5). At
       index 0.5 a 1 and a 0 then differ by at most 19 degrees, so moderate noise corrupts hard bits and decoder inputs, while
       noise-free tests pass.
     - Serious
     - The soft output is for the oldest symbol of the branch. The traceback depth is 27 stages at 200 kbaud and 12 at 100
       kbaud, so L stays at 62 frames.
     - Error-rate run of the reference model at moderate noise (Lane datapath, Constants). Lane harness (tests/lane).
       Bench run workload against the model.
   * - R2-2
     - A symbol can start at any of its four sample positions, and four cubic interpolations then need six earlier samples of
       both antennas (192 bits), more than context bank 1 holds. Frame-aligned stimulus hides this.
     - Serious
     - The antennas are combined after derotation and before interpolation. Context bank 1 keeps six combined samples with 8-bit
       I and Q (96 bits) and 32 bits of timing loop.
     - Bench run workload, with timing offsets. Symbol starts at each of the four sample positions (planned). Lane harness
       (tests/lane).
   * - R2-3
     - rst_core_n falling 5 ns before a clk_pkt edge cleared the clk_pkt reader at once, so m_axis changed between edges and the
       packet engine could take a mixed or metastable beat. Static timing and zero-delay simulation do not show it.
     - Serious
     - The core reset reaches clk_pkt through a synchroniser and stops the reader on a clk_pkt edge. Only rst_pkt_n clears
       clk_pkt flops asynchronously, and the pointers are cleared only after the reader has stopped.
     - Bench run resets at three clk_pkt phases, which checks that m_axis changes only at clk_pkt edges except when
       rst_pkt_n asserts.
   * - R2-4
     - A channel configured with pair phase 0 receives a packet whose first coded symbol falls in an odd frame. Every decoder
       stage then joins symbols of two pairs, and the whole packet decodes wrongly. About half of all packets start so.
     - Serious
     - With sfd_search set, the lane finds the start-of-frame delimiter in its uncoded hard decisions, sets the pair phase for
       that packet and restarts the Viterbi metrics.
     - Bench run workload, whose packets start in even and odd frames with sfd_search set, so the delimiter moves the pair
       phase of 14 channels. Lane harness (tests/lane).
   * - R2-5
     - With only channel 1 enabled, lane 0 is stopped and nothing writes channel 0's half of word 0, so random SRAM contents go
       out every frame. After a core reset in mid-traffic the old decisions go out again.
     - Serious
     - The output unit writes a zero half for every disabled channel, also while its lane is stopped. After a reset, release
       restarts only with an output frame whose words were all written after the reset.
     - Bench runs enable_one and random_start (a lone channel on an otherwise idle lane, from random registers and memories)
       and resets, which fail on a repeated or stale packet.
   * - R2-6
     - Read-back answers had neither storage nor a path into clk_pkt, since all 256 buffer words held decisions and only the
       release pointer crossed. With no tready and no limit on requests, one holding register would lose the second of two
       requests in consecutive cycles.
     - Serious
     - Two decision areas of 64 words, and words 128 to 255 as a read-back queue with its own Gray write and read pointers. At
       most 64 read requests arrive in any 512 cycles, and a full queue drops the answer and sets readback_overflow.
     - Bench run config_readback, with bursts of read requests while decisions stream.

Review of the frozen design
---------------------------

The design frozen at route9 was read in the same way, and so was the plan for its closure. Rows FR-1 to FR-7 come from the
frozen design and rows CR-1 to CR-4 from the closure plan. Rows RC-1 to RC-5 come from the whole sign-off runs of the
release candidates (commits f2c0be0 and ac914bf) and their hand-off views. Each change that followed is named in the fix column, with the
test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - FR-1
     - All 128 channels run and a valid s_axis_tlast arrives at word 200 of a frame. The interface forbade it, the lane front
       end's issue_on_count assertion fired, and every channel's state stayed undefined until the host disabled and enabled
       it again. A slipped word count at the channelizer will happen over a twenty-year life.
     - Serious
     - The scheduler skips the slots of the cut and flushes the lanes' slot records and counts, so the next slot lands on
       count 0. Every write enable of a flushed slot is held low. config_regs marks every enabled channel to initialize at its
       first slot on the new grid and drops a pending lane-state read. NILTAVA-DEMOD interface, Alignment, states the rules.
     - Bench run realign (eight cuts on and off the grid, words 0 to 510, every mode, one cut inside the previous skip window,
       then 16 cuts at random words with every channel running), with make bench-assert for the design's assertions. About
       3,500 cut positions and double cuts at LANES 2 and 4 fired no assertion. Case realign_twice, in make bench-assert only,
       failed after two cuts in successive frames, where release restarted one frame early. Since commit bedec4c every cut
       clears the release arming, and realign_twice passes with three pairs of cuts (NILTAVA-DEMOD verification, Mutants).
   * - FR-2
     - The requirements ask for resets in each cycle of a transfer between the clocks; the bench set two clk_pkt phases a
       case.
     - Serious
     - None in the design. The bench sweeps each reset alone and both together over the cycles of a release-pointer step,
       a read-back queue step and the stop handshake, and checks m_axis between clk_pkt edges.
     - Bench runs resets (three phases) and resets_running (random start), NILTAVA-DEMOD verification, Runs.
   * - FR-3
     - Overflow of the read-back queue and answers lost in a reset were specified but not tested. Testing showed a drop in the
       cycle before a packet reset lost its readback_overflow flag.
     - Serious
     - The flag is cleared by rst_core_n alone. The interface states the 20-answer buffer in front of the queue, which
       answer is dropped and when a queue word is free again.
     - Bench run readback_errors (more than 64 requests in 512 cycles, then each domain's reset with answers queued).
   * - FR-4
     - The floorplan check accepted 47% to 67% utilization for a 55% target, so the routed design at 62.9% passed.
     - Serious
     - One definition (SRAMs and placed cells with taps, without fill or decap, over the die), a die of 3,392 x 2,261 um,
       and a check of the routed design at 55% within one point, seen to fail on route9 (61.8%).
     - make check in CI and in make signoff.
   * - FR-5
     - Nine cells from the port to every sink at about 0.4 ns each gave 4.707 ns of insertion against 4.5 at the aged slow
       corner. Balancing cannot lower the latest path.
     - Serious
     - The mid level is gone (heads drive leaves of up to 24 pins), the Viterbi gate is copied beside its registers, far tap
       sites hang on a repeater with single-buffer heads, and balancing measures its chains before it fills the last gap.
     - checks/clock_skew.tcl and checks/clock_slew.tcl on the final layout with sign-off's parasitics.
   * - FR-6
     - 852 pieces of trunk nets on met4 and met5 were drawn at the default width. The router tapers a net with a non-default
       rule near its pins, and further where it cannot keep the rule.
     - Serious
     - After detailed routing the tapered met4 and met5 paths of every trunk net are widened to the rule, the signal nets that
       this crowds are routed again, and a path that still meets other metal is tapered again. Met5 straps every 84 um leave
       corridors for the ribs.
     - checks/clock_trunks.tcl, which measures every piece of every trunk net.
   * - FR-7
     - The constraints source a helper from the sign-off command's installation, which chip integration does not have.
     - Minor
     - make handoff writes one self-contained SDC for each mode, with the port delays resolved.
     - The hand-off SDC check, which reads each SDC alone on the routed netlist.
   * - CR-1
     - Route9's 62.9% counted taps over the core, while the plan's outline counted cells without taps over the die, so the
       two could not agree on 55%.
     - Minor
     - The definition of FR-4, written into NILTAVA-DEMOD specification.
     - make check.
   * - CR-2
     - An aim of 0.30 ns at every clock pin at the aged slow corner reads about 0.18 ns at typical, above sign-off's 150 ps.
     - Serious
     - 0.30 ns aim on the tree's own pins, 0.24 ns on register and SRAM clock pins at the aged slow corner, which the slew
       check holds.
     - checks/clock_slew.tcl, and sign-off's clocks check.
   * - CR-3
     - rst_pkt_n clears m_axis_tvalid at once by design, so a check that m_axis changes only at clk_pkt edges fails on correct
       behaviour.
     - Minor
     - The bench excepts the clearing of m_axis at the fall of rst_pkt_n, which the interface states.
     - Bench runs resets and readback_errors.
   * - CR-4
     - An ECO run as part of make gds left unclear where it sits and whether equivalence covers it.
     - Minor
     - A stage between detailed routing and the GDS with its own target and database, routing only the nets it touches.
     - make equivalence proves the ECO's netlist equal to the placed one.
   * - RC-1
     - Sign-off's electrical check failed five data pins at 0.762 to 0.794 ns against 0.75 ns at the aged slow corner (two
       crossbar inputs, a repair buffer and two sample registers), which the ECO stage's own extraction read below 0.75 ns.
     - Serious
     - The ECO stage repairs data slew to 15% below the limit on every net that repair may touch, and reports the pins over
       that mark as well as those over the limit.
     - Sign-off's electrical check in the release run.
   * - RC-2
     - The hand-off timing models differed from the block by up to 0.074 ns at 50 fF on scan_out[1] and scan_out[2] and by
       0.040 ns on the hold of scan_en, at both slow corners. The output ports were driven by buf_1, whose delay is far from
       linear between the model's load points; scan_en carried 612 um of wire (113 fF) to its first buffer; and the models
       counted the driver of the clock ports into every arc.
     - Serious
     - Every port is buffered with buf_4, a buf_16 beside the scan_en pin drives the top of the scan enable tree, and the
       models are written without input drivers.
     - make handoff's timing model check at each corner.
   * - RC-3
     - A layout with the RC-2 changes kept two trunk nets over an antenna ratio after the trunk rule's mend (424.8 against 400
       on met4 side area, 6.30 against 6 on via4), and sign-off's antenna check failed them. The router leaves alone the wires
       that the trunk rule draws, so its metal bridges did not reach them.
     - Serious
     - A trunk net still over a ratio after the two narrowing rounds is routed again from its guides by the router, with
       bridges.
     - The routing stage's antenna count and sign-off's antenna check in the release run.
   * - RC-4
     - make signoff ended at exit 0 on the release layout with the verdict SIGNOFF OPEN and the clock slew check open
       (0.451 ns against 0.35 ns), because a miss that signoff/pending lists let the own check runner go on. The
       requirements ask make signoff to fail on a clock-tree pin over its slew limit.
     - Serious
     - Every own check still runs and writes PASS, OPEN or FAIL to build/own_checks.txt; make signoff then fails on any
       verdict but PASS and on any own check that is not PASS.
     - checks/signoff_verdict.py, seen to fail on an OPEN verdict, an open own check, an unread line and a missing report.
   * - RC-5
     - A make signoff whose sign-off step had stopped showed the clock slew check as open, since a run that measured
       nothing printed the same FAIL line as a run over the limit, and the row in signoff/pending excused it.
     - Serious
     - The slew check reports unmeasured runs apart, the floorplan and met5 checks say 'not measured' without a layout,
       and the runner fails such a check whatever signoff/pending lists.
     - checks/own_check.sh with parasitics that do not exist and with a missing DEF.

Review of the release 1.1 plan
------------------------------

Release 1.0 left the clock slew, the trunk rule and the use of met5 open. The plan for release 1.1 draws the trunk at the rule
before the signals are routed, routes the signals with met4 as the top layer, fixes the slew at its cause and keeps the layout
scripts on OpenROAD's commands. Its review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The routed database keeps met5 guides for the rib nets. The detailed router reads the guides of every net and stops
       at a guide above its top routing layer, and it routes anew every net with wire above that layer, so a signal route
       with met4 on top would fail or tear up the trunk.
     - Serious
     - The signal route holds the drawn trunk nets as special nets for the call and clears their guides, so the router
       neither reads their guides nor routes them again.
     - The routing stage's log (trunk wire kept through the signal route, no router marker) and the met5 use check.
   * - RR-2
     - No layer above met5 can carry an antenna bridge, a via4 ratio at a clock gate was beyond a bridge on release 1.0, and
       a diode on a clock net made the clock checks' network walk fail ("neither a clock-tree cell nor a clock pin"), so the
       slew and skew checks would stop measuring.
     - Serious
     - A trunk net still over a ratio after its mends gets a diode at the pin. The walks of the clock checks and of the ECO
       count a diode's pin as a load of its net, and still stop on any other foreign cell.
     - tests/faults/clock_trunk_load.tcl: the clock checks pass on a net with a diode and fail on a logic cell.
   * - RR-3
     - The ECO resizes a cell on the clock tree, removes the wires of every net on it and routes them again without the
       trunk step, so the pieces fall off the rule on the layout that the trunk report reads (release 1.0: 244 pieces after
       routing, 310 after the ECO).
     - Serious
     - The ECO draws every trunk net whose wire it removed with the routing stage's trunk step, and routes its other nets
       around the held trunk.
     - The clock trunk report on the ECO's layout, against the routing stage's.
   * - RR-4
     - The head chains are sized in steps of about 0.12 ns from a trial route in which the router draws the trunk with
       tapered pieces, whose RC differs from a trunk at the rule, against margins of 0.098 ns (insertion) and 0.114 ns
       (skew).
     - Serious
     - Each balance trial routes as the routing stage does, with the trunk drawn at the rule before the other nets. The chain
       nets take the rule after the last round.
     - The clock skew check (insertion and skew) on the release layout with sign-off's parasitics.
   * - RR-5
     - Running the flow scripts in openroad stops at the first read_db of the layout tool's database, so the later lines
       (read_liberty, read_spef, total_negative_slack and worst_slack with -corner) were never checked against openroad.
       Wrapping every call in a hook would break the plain-command style.
     - Minor
     - Every command line was read against openroad's help. Lines with an OpenROAD form were rewritten in it (-scenes,
       -scene, extraction read back through SPEF); the rest call seven hooks in one file of tools/.
     - A full flow run whose placed, clock tree, routed and ECO layouts were identical to release 1.0's.

Review of the release 1.2 plan
------------------------------

Release 1.1 missed clk_core skew (0.675 ns), clock slew on one strip rib net (0.364 ns) and the trunk rule (107
pieces). The plan for release 1.2 first brings the flow's extraction to sign-off's, then fixes the skew in the balance,
the strip rib at its load and the trunk at the crossing of the spine and the middle rib. Its review found R12-1 to
R12-5, and the work found the hazards H12-1 to H12-5.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The sign-off command empties its folder on every run and extracts the finished layout afresh, so during a clean
       make signoff no sign-off SPEF of the layout being built exists. A balance or ECO that reads one gets nothing, or a
       stale file of an earlier layout.
     - Serious
     - No flow stage reads what the sign-off command writes. Each stage writes its layout as DEF and extracts it as
       sign-off does, in a process of its own per corner.
     - runs/extraction.rst: the flow's SPEF equal to sign-off's in every net on release 1.1's layout and on the release
       1.2 layout.
   * - R12-2
     - Pulling context bank 3's clock pin from 3.630 ns into a 0.55 ns spread needs at least 125 ps, the ECO takes back any
       clock resize over 50 ps, and a kept resize removes its nets' wires, which are drawn again beside routed signals and
       can stay tapered.
     - Serious
     - The skew is closed in the balance before routing, on the corrected extraction. The ECO makes no clock resize.
     - The ECO's change list (no clock cell) and the own skew check on the release layout.
   * - R12-3
     - Routing alone moves a tree net by 0.01 to 0.04 ns between layouts of one tree, and the change at the crossing
       reroutes spine and rib nets, so a slew fix aimed at one net can fail on another.
     - Serious
     - The strip ribs, the south spine nets and the large lane heads were changed at their load, and clock slew was read
       after the change at the crossing on every run. The 0.30 ns aim is not met on every tree net (see H12-5).
     - runs/clock_tree_1_2.rst and the own clock slew check on the release layout.
   * - R12-4
     - Allowing each larger difference to stay listed with its cause lets the extraction work close with a 0.12 ns outlier
       at context bank 3's pin in place, against the skew's 0.05 ns margin.
     - Serious
     - No exception on clock nets or clock pins: the skew work started only when every clock net agreed within 2% and
       every clock pin within 20 ps.
     - runs/extraction.rst: no clock net differs, clock pins within 2.5 ps.
   * - R12-5
     - A committed script comparing the flow's SPEF with sign-off's, and a release condition on it, is a test of the build
       scripts with no target behind it.
     - Minor
     - The comparison is a measurement, with its commands in the run record, and no gate of make signoff or CI.
     - runs/extraction.rst.
   * - H12-1
     - The layout tool's extractor read 10% more capacitance than sign-off's (25% on clock nets, up to four times on short
       nets), and the pattern rules of the balance trials put clock arrivals -232 to +51 ps off, so the balance filled
       the wrong heads.
     - Serious
     - Extraction in OpenROAD with the kit's calibre rules and via resistances, in every stage that judges routed timing.
     - runs/extraction.rst.
   * - H12-2
     - A far site's heads give up one cell so that the depth stays the same, which a gated head could not, so gated
       registers kept off far sites. Making the strip sites far would have moved the north strip's gated heads to a site
       400 um away.
     - Serious
     - At a far site a lane head's gate copy drives its leaves, with half the pins and span of other heads (about 50 fF on
       the gate).
     - The own clock slew and skew checks on the release layout.
   * - H12-3
     - A lane head's gate buffer drove up to 162 fF of trunk wire to eight leaves (0.373 ns). Two buffers at the middles of
       the two halves made the gate copy drive the way to them (0.420 ns).
     - Serious
     - Lane heads of more than 96 pins have two gate buffers beside the gate copy, each for half of the leaves.
     - runs/clock_tree_1_2.rst (tree5, tree8) and the own clock slew check.
   * - H12-4
     - Chains come in steps, a chain led by a clkbuf_16 overshoots by up to 0.2 ns, and some heads move 0.4 ns between
       trials, so a third balance round filled the tree to the overshoot (4.582 ns of insertion).
     - Serious
     - Two rounds, as before; the third round with chain trimming was not kept.
     - runs/clock_tree_1_2.rst (tree7) and the own skew check on the release layout.
   * - H12-5
     - The tree's long nets (strip spines of 700 to 840 um, far units of 560 um, the pin buffer's net of 970 um) read 0.30
       to 0.35 ns at the aged slow corner with one clkbuf_16 each. A further split would add a stage and 0.4 ns of
       insertion against a 4.5 ns limit.
     - Minor
     - Not fixed. Their slew is measured on every run against the 0.35 ns limit, and the 0.30 ns aim is listed as unmet.
     - The own clock slew check on the release layout.

Review of the release 1.3 plan
------------------------------

Release 1.2 passed clk_core skew, insertion and clock slew at thin margins and kept 25 trunk pieces off the rule, most of
them on the far repeater nets to the input channel beside short power straps on the ribs' lines. The plan for release
1.3 clears the power grid's met5 from the ribs' corridors, steadies the balance at the input channel's sites with the
north spine drivers moved out, and takes back slew margin. Its review found R13-1 to R13-5, and the work found the
hazards H13-1 to H13-5.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The balance writes a round's arrivals before it adds that round's chains, so a head chained in the last round
       moves by at least one cell after the last trial and fails a 50 ps test against that trial on a correct tree.
     - Serious
     - Each head is judged against its aim, the last trial's arrival plus the chain that the round added as the balance
       timed it, with the routed arrivals read at the head's leaves in the own skew check.
     - clock_heads.rpt of the own skew check; runs/clock_tree_1_3.rst (151 of 339 heads more than 50 ps off on the
       release layout, not met).
   * - R13-2
     - The slew check fails only above 0.35 ns, which 1.2 met exactly, and routing alone moves a tree net by 0.04 ns.
     - Serious
     - Aim at 0.33 ns on every tree pin at the aged slow corner; north spine drivers 300 um out from the first run; the
       nets that cannot get there are named.
     - The own clock slew check and runs/clock_tree_1_3.rst (three pins of the pin buffer's net at 0.336 ns, named).
   * - R13-3
     - The pieces off the rule on ribs 1, 2 and 3 follow the distance of the full-width VPWR strap beside each rib (6.8,
       14.4 and 21.3 um), so removing the VGND repair piece alone would not clear rib 1.
     - Serious
     - Every met5 shape of the grid, full-width straps too, is kept 31 um off every rib line; the full-width straps near a
       rib move out to 35.8 um.
     - The power grid stage's corridor check, seen to fail on release 1.2's grid (ten shapes); runs/clock_tree_1_3.rst.
   * - R13-4
     - A rib moved between the straps pushes its far repeater out of the channel and its far net past 700 um.
     - Serious
     - The ribs stay on their channels' midlines; the grid is moved instead.
     - The clock tree stage's rib heights (unchanged) and the far nets' slews in the own clock slew check.
   * - R13-5
     - The trunk report gives no place, and the count moved from 2 to 25 across layouts of one tree, so one layout at
       zero shows nothing.
     - Serious
     - Pieces are placed from the layout's wires and the router's marker files of the release layout and of both
       balance trials, which the clock tree stage now keeps.
     - runs/clock_tree_1_3.rst (three pieces left at the ends of channel straps; markers at power nets by round).
   * - H13-1
     - Full-width straps for the channels, 22 um off the ribs, cut the lane column's band around rib 1 to 41 um, and a
       rib net there went up and down it in met4 jogs (0.385 ns, tree10).
     - Serious
     - Channel straps are left to pdngen's channel repair, placed beside the corridor's blockage inside the channel.
     - runs/clock_tree_1_3.rst (tree10, tree11).
   * - H13-2
     - Two channel repair pieces of VGND met end to end at the corner of the stager and context channels of the middle
       rib, 3.4 um apart in height, a met5 spacing fault that the router marks.
     - Serious
     - The power grid stage bridges same-net met5 ends that stop closer than the met5 spacing.
     - The ECO's router marker report (zero) and sign-off's DRC.
   * - H13-3
     - A far lane head's gate copy drove four leaves over 47 fF and read 0.398 ns.
     - Serious
     - Far lane heads hold three leaves at most.
     - The own clock slew check.
   * - H13-4
     - Rib drivers shared between the spine's site and the lane column's site put seven rib nets side by side over
       390 um of rib 1, and one read 0.412 ns.
     - Serious
     - Each rib driver serves one site.
     - The own clock slew check (runs/clock_tree_1_3.rst, tree12 and tree13).
   * - H13-5
     - The balance trials let signals route on met5, which the routing stage does not, and the far nets to the input
       channel came out heavier in both trials than on the routed tree, so their heads ended 0.24 to 0.30 ns early
       (skew 0.611 ns).
     - Serious
     - The trials hold every net but the trunk on met1 to met4, as the routing stage does. The trials still skip the
       routing stage's SRAM input buffers and repairs, and the routed tree reads about 41 ps faster than the last trial
       (not changed).
     - The own skew check and clock_heads.rpt (runs/clock_tree_1_3.rst, tree13 and tree15).

Review of the release 1.4 plan
------------------------------

Release 1.4 is a metal-only ECO on release 1.3's routed layout that redraws the three trunk nets left at the default
width, with its own sign-off configuration and a frozen table. Its review found R14-1 to R14-5, and the work found the
hazards H14-1 to H14-4.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - A frozen table that lists only the changed layers (met5, via4) fails on a correct fix and never compares met1 to
       met3, where a router moves neighbours.
     - Serious
     - frozen.layers lists every routing and cut layer, li1 to met5 and mcon to via4, and frozen.except names exactly
       the three trunk nets, with its reason.
     - Sign-off frozen: 20 items pass with 3 nets excepted; with one net's edits left out the except entry matches no
       change and the check fails (runs/metal_eco_1_4.rst).
   * - R14-2
     - Pulling a channel strap's end back by the 3.2 um that the trunk needs removes its only joint to the full-height
       mouth strap, and check_power_grid would still pass.
     - Serious
     - The grid is left as it is. The trunk moves instead: each net keeps 3.2 um from the strap's end at full width.
     - Sign-off frozen (VGND and VPWR unchanged on every layer), the ECO's via4 count (1,261 arrays, 3,415 cuts, as on
       1.3) and sign-off ir (0.257% and 0.223%, as on 1.3).
   * - R14-3
     - Pointing files.synth at the ECO's netlist makes equivalence compare a netlist with itself.
     - Serious
     - files.synth stays at the synthesized netlist; files.def and files.gds point at the ECO's layout, whose netlist goes
       to make equivalence and the scan shift check.
     - Sign-off equiv (24,544 registers proved against synthesis), make equivalence and the scan shift check on the ECO's
       netlist.
   * - R14-4
     - The flow's reroute of edited trunk nets frees all 1,522 trunk nets, and a rib net beside rib 1's west site moved
       in tree10 and read 0.385 ns.
     - Serious
     - No router runs. eco/trunk_edits.txt lists the wire statements that leave and join the three nets, and every other
       net keeps its wires.
     - Sign-off frozen (no other net changed) and make metal-eco-arrivals (every clock pin at every corner before and
       after, runs/metal_eco_1_4.rst).
   * - R14-5
     - Widening a piece moves the edges of the hand-off LEF's met5 shapes, under routes that the chip may lay between
       them, while the LEF check compares a LEF only with its own layout.
     - Serious
     - make handoff writes release 1.3's LEF from the ECO's start and compares every met5 rectangle with release 1.4's;
       a changed rectangle away from the edited nets fails.
     - The hand-off met5 check, seen to fail on a rectangle widened elsewhere; the changed rectangles are listed in the
       integration notes and the release note.
   * - H14-1
     - The start of an ECO can drift from the released layout if any script before it changes, and the ECO would then
       apply its edits to another layout.
     - Serious
     - The stage stops unless the start's cells, wires and special wires match eco/start.digest.
     - eco/layout_digest.py, seen to fail on one cell moved and one wire changed (runs/metal_eco_1_4.rst).
   * - H14-2
     - Moving a step 3.4 um in height on met5 leaves a 0.2 um notch between the two pieces of one net, which the deck
       counts as a spacing fault.
     - Serious
     - Each new step keeps 3.6 um or more between a net's own met5 pieces, or moves the step instead of the piece.
     - The ECO's router check (zero markers) and sign-off's DRC.
   * - H14-3
     - A wire edit that drops a joint leaves an open that neither the router's rule check nor the trunk report sees.
     - Serious
     - The stage counts opens, dead ends, rings and joints on every net and stops on any.
     - The wiring check, seen to find 23 faults with one met5 segment removed; sign-off routing and LVS (no open).
   * - H14-4
     - The trunk report measures width, not spacing, and the router's rule check warns of 27 places where metal lies
       inside a trunk net's doubled spacing on release 1.3 and 1.4 alike (15 pairs of nets on met5 at 1.8 to 2.3 um).
     - Moderate
     - None in this release; the places are listed for the next base.
     - The router's warning DRT-9801 in the ECO's rule check (runs/metal_eco_1_4.rst). Open.

Review of release 1.5
---------------------

Release 1.5 holds the timing error's level away from zero, takes the delimiter match once a slot, and builds its layout
anew with three clock tree settings and two clock mends in the ECO stage. A reviewer who had no part in it read the
requirements, the plan and the changes against the RTL, the model, the flow and the documents, and ran the model and
the ECO stage on the runs' databases. Its review found R15-1 to R15-5.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - The ECO's split of a lane gate copy, run on the first layout of the new netlist (rel15a), cleared the net's slew
       but moved head 164's sinks from 4.030 to 3.688 ns and the skew from 0.518 to 0.632 ns, and nothing in the stage
       or in CI read the skew.
     - Serious
     - The split is taken out. The stage prints clk_core's spread after the ECO, and make ci runs the clock slew, skew
       and trunk checks on the ECO stage's layout with its own parasitics.
     - The skew check in make ci and make signoff (0.550 ns on release 1.5, runs/clock_tree_1_5.rst).
   * - R15-2
     - Each chain cell that the ECO takes out is a step of 0.44 to 0.70 ns, larger than the gap: head 73 went from the
       latest sink to the earliest. t4e passes because its next latest sinks lay 0.524 ns above the earliest; at
       0.60 ns the same steps would leave 0.645 ns.
     - Moderate
     - None in this release beyond the spread printed after the ECO and the skew check in CI; a smaller cell in place
       of the removed one is left for the next layout change.
     - The skew check in make ci and make signoff. Open as a weakness (NILTAVA-DEMOD project checks, ECO stage).
   * - R15-3
     - The split matched any sdlclkp, so a Viterbi gate copy, whose net drives registers, could have got the trunk rule
       and met5.
     - Low
     - Gone with the split (R15-1).
     - Not reached on any run.
   * - R15-4
     - Documents at the reviewed commit still gave the release 1.4 clock structure (10 spine drivers, 330 um, clk_pkt
       buffers of four), the chain trim's reason the wrong way round, and the release 1.4 figures in the README; the
       metal ECO's sign-off configuration claimed a layout that make no longer builds.
     - Low
     - The specification, the checks page, the README and the configuration's comment give release 1.5.
     - Reading against flow/clock_trunk.tcl and flow/eco.tcl.
   * - R15-5
     - The lane datapath says that the hold seldom acts near lock without an amplitude; at amplitude 80 with sigma 40 it
       acts in 13% of symbols at 200 kbaud and index 0.5, and at amplitude 40 without noise in 42%, with error rates no
       worse for it (runs of the lane model made for this review, not kept). The specification gives no amplitude range
       for the lane.
     - Low
     - The sentence is scoped to a noise-free signal at amplitude 80 and says that noise or a weaker signal makes the
       hold act more often. The amplitude range is not stated.
     - The error-rate table at amplitude 80. Open for the amplitude range.

Review of release 1.6
---------------------

Release 1.6 changes the rule by which the 100 kbaud timing loop changes its half parity. A reviewer who had no part in it
read the requirements, the plan, the lane datapath page, the model and the RTL of the first form of the rule (eight asking
updates in a row, with the integrator frozen while TAU waits at the edge), and ran the lane model, the front-end vectors and
the testbench. RTL and model agreed bit for bit, and the case half_parity failed on the earlier RTL and passed on the new
one. The review found R16-1 to R16-5, and the rule was changed to its released form (clear asks only, integrator bounded).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - With a symbol clock 40 ppm fast (index 0.5, symbol 0 at sample 30.50, 3,000 bits), the frozen integrator took
       only the updates that did not ask, so it ran negative, TAU lagged the timing by about 0.7 of a sample at the
       edge, and with noise fell to the clip at 0.
     - Serious
     - While TAU waits, the integrator runs on and is clipped to plus or minus TAU_EDGE_INTEG (1023).
     - Runs of the lane model with a scaled symbol clock, made for this review and not kept: 24 packets of 3,000 bits
       from sample 30.0 to 31.0 at +40 and -40 ppm, without noise and at sigma 40, give 175, 108, 2,077 and 425 wrong
       bits with the released rule, against 303, 210, 3,352 and 2,928 before release 1.6, and 5,849 at +40 ppm and
       sigma 40 with the first form. The lane datapath's Limits state that a drifting clock makes one change in the
       data.
   * - R16-2
     - A noise-free packet (index 1.0, symbol 0 at sample 30.5703, data of seed 81) reached a count of 7, then an update
       with an error of 1 did not ask and cleared it, and the change came in the data (15 of 200 bits wrong).
     - Serious
     - Asks with an error below TAU_EDGE_ERROR keep the count, and the running integrator keeps such a packet asking.
     - Case half_parity, channel 80.
   * - R16-3
     - A noise-free packet with FEC (index 0.5, symbol 0 at sample 30.5565, data of seed 213) changed half parity inside
       its delimiter, which was then missed; the earlier rule never moved it.
     - Moderate
     - Only asks with an error of at least TAU_EDGE_ERROR count, so a timing that lies only a little across stays.
     - Case half_parity, channel 115, and the start-time sweep, which now counts delimiter matches.
   * - R16-4
     - The Timing loop text said that a packet across the edge asks in every update, that the loop never moves later in
       the packet and that noise cannot move the parity back and forth; R16-1 and R16-2 contradicted the first two,
       and two noisy packets changed twice after their delimiter.
     - Low
     - The text describes the released rule and says seldom, with the sweep's figures.
     - Reading against model/lane.py.
   * - R16-5
     - The Limits dropped "noise-free runs included", while R16-2 and R16-3 were noise-free, and said nothing of a
       drifting symbol clock.
     - Low
     - The Limits name the drift, a change just before the delimiter and the clip at TAU = 0.
     - The start-time sweep (NILTAVA-DEMOD lane datapath, Error rates).

Review of release 1.7
---------------------

Release 1.7 changes the 100 kbaud timing loop again. TAU wraps around the symbol, and each edge of its half is decided
within a window of updates and then closed. A reviewer who had no part in it read the requirements, the lane datapath
page and the model, and ran the lane model on cases of its own (runs made for this review and not kept, a few hundred
packets at most each). The model's rule matched the page line for line. The review found R17-1 to R17-7. R17-4 was
fixed before the release and R17-7 with it, and the others stand in the Limits.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - A symbol clock 40 ppm fast, 16,000 data bits, index 0.5 without FEC, noise-free, symbol 0 at sample 30.2. The
       edge closes with TAU at 255 and the timing drifts on past it, so from about symbol 9,000 on, with the timing
       about 155 units past the edge, bits are lost (596 of 15,985). Release 1.6's rule changed half parity once
       instead.
     - Serious for long packets
     - None verified. Opening a closed edge when the integrator reaches its bound brought back losses on noise-free FEC
       packets at the edge. The Limits give the drift that a packet may have, as for the clip at 200 kbaud.
     - ``python3 model/error_rate.py --drift`` (3,000 bits, no noise-free loss).
   * - R17-2
     - Sigma 40, index 1.0 without FEC, packet 190 of the start-time sweep at 2,048 (symbol 0 at sample 24.746). Noise
       breaks the run of clear asks, the window closes at frame 64 with the count at 2, and TAU stays at 239 to 255,
       about 2.2 samples off, for the whole packet (44 bits wrong, no delimiter match). Over packets 100 to 231 of that
       row, 41 have errors against 30 with release 1.6's rule.
     - Moderate
     - None. Counting clear asks in the window without the run condition helped index 1.0 and hurt index 0.5. The full
       sweep rows at sigma 40 have fewer packets with errors than release 1.6's rule.
     - The start-time sweep and the error-rate table (NILTAVA-DEMOD lane datapath, Error rates).
   * - R17-3
     - Noise-free, index 0.5, a fresh channel, symbol 0 at samples 24.25 to 24.56 (packets 65 to 143 of the sweep, with
       and without FEC). The carrier offset biases the level where the timing starts half a symbol from TAU's start
       value, so TAU leaves 128 slowly, moves its half parity at frames 120 to 130 and is still about 60 units from
       lock during the delimiter, which is not matched. Release 1.6's rule misses the same number.
     - Serious
     - None in this release. Twice the TED_LEVEL cut the misses in this band but gave more changes after the delimiter
       with noise.
     - The start-time sweep's column of delimiters not found once.
   * - R17-4
     - Two noise-free packets at index 0.5 on one channel with 300 to 308 frames of zeros between them. The first
       leaves TAU at 0 with the integrator at -392, so every update of the silence asks to move below 0. Each ask
       opened a window that closed the edge, four quiet updates opened it again, and the second packet met a closed
       edge with its timing about 230 units across it (6 bits wrong).
     - Moderate
     - An ask without signal leaves an open edge open.
     - Case timing_gap.
   * - R17-5
     - 300 frames of sigma 40 noise on a fresh channel, then a noise-free packet with FEC at index 0.5 whose timing
       lies about half a symbol from where the noise left TAU. The edge that the noise closed holds TAU at 0 through
       the preamble and delimiter, and the data are not decoded (4 of 128 such packets at each index, against 10 and
       22 with release 1.6's rule).
     - Moderate
     - None. Not a regression.
     - Not covered by a test.
   * - R17-6
     - Amplitude 40, noise-free, index 1.0 without FEC, packet 10 of 256 (symbol 0 at sample 24.34). TAU reaches 0
       only at frame 196 and moves in the data (12 bits wrong), where release 1.6's rule stayed clipped and decoded.
       Both rules lose about one packet in six at this amplitude by slow acquisition.
     - Low
     - None. The specification gives no amplitude range (R15-5).
     - Not covered by a test.
   * - R17-7
     - The Error rates and Limits still described the clipped rule, and their tables held its figures.
     - Low
     - Tables run again with the released model and the Limits rewritten.
     - The error-rate runs (NILTAVA-DEMOD lane datapath, Error rates).
