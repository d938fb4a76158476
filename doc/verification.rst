NILTAVA-DEMOD verification
==========================

The top-level testbench (tb/niltava_demod_tb.sv) drives niltava_demod at its ports only, at the default LANES = 4, and judges
what leaves m_axis. It is written from NILTAVA-DEMOD interface and the specification, not from the RTL. Each run replays one case
of the reference model: the model writes the stimulus and the decision and read-back beats it expects, and the testbench compares
every beat and adds protocol checks of its own, derived from the interface. A run ends with the line BENCH PASS, or with BENCH
FAIL lines that say what went wrong.

Running the testbench
---------------------

The sign-off command builds the testbench with Verilator (--binary --timing) and runs it from the project's root once for each
plusargs entry of the bench list in design.json, with +period_ns appended. A build of your own runs the same way from the
project's root, with the RTL, the SRAM models in sim/ and the kit's cell models for the clock gates. The four-state simulator
runs it too, with the commands in tools/. Add +trace to print every beat.

The sign-off command builds the testbench without --assert, so the design's own assertions (issue_on_count in the lane front
end, the bank port checks of the crossbar and others) never fire there. ``make bench-assert`` builds the same sources with
Verilator's --assert, with the options above, in $(BUILD)/bench_assert, and runs every entry of the bench list and the three
runs of BENCH_ASSERT_MORE in the Makefile one after another from the project's root. A run fails when an assertion fires, when the testbench crashes or times out after 300 seconds, or when
its last BENCH line is not BENCH PASS. A failing run that signoff/pending lists under the key bench_assert/NAME (NAME as the
sign-off command names the run, for example ``bench_assert/test=resets,pkt_phase_ns=5.3``) is printed but does not fail the
target, and a listed run that passes fails it until the row is removed. CI runs it right after the sign-off command's bench
check. A clean build takes about 11 seconds at -j 8 and the runs about 10 seconds.

=========================  ======================  ====================================================================
Plusarg                    Default                 Effect
=========================  ======================  ====================================================================
+test=NAME                 none (required)         Run name. A name starting with workload gives the figures, and a
                                                   name starting with reset requires an access after each core reset.
+case=NAME                 the test name           Case folder under the case root
+cases=DIR                 tests/cases             Case root
+period_ns=R               9.765625                clk_core period
+pkt_period_ns=R           16.0                    clk_pkt period
+pkt_phase_ns=R            0                       Delay of the first clk_pkt edge, 0 to one clk_pkt period
+reset_delay_ns=R          0                       Delay of every reset edge after the clk_core falling edge, up to
                                                   half a clk_core period less 0.5 ns
+watchdog_us=R             case length + 4 frames  Simulated time after which the run fails
+trace                     off                     Print every beat of m_axis
+read_limit=0              1                       Let the stimulus break the limit of 64 read requests in 512 cycles.
                                                   A request near the excess may then go unanswered.
=========================  ======================  ====================================================================

The two phase plusargs move the resets against clk_pkt without changing the clk_core cycle in which the model sees them, so one
case serves several phases of a release-pointer transfer.

Case files
----------

A case is a folder tests/cases/NAME with three files written by the reference model. Each may start with ``//`` comment lines.

=============  ===========================================================================================================
File           Content
=============  ===========================================================================================================
stimulus.hex   One line a clk_core cycle, 11 hex digits: {rst_pkt_active, rst_core_active, s_axis_tlast, s_axis_tvalid,
               s_axis_tuser[7:0], s_axis_tdata[31:0]}. A reset is held low in every line whose bit is 1. The file ends with
               FFFFFFFFFFF.
decisions.hex  Every decision beat, in order, 11 hex digits: {index[7:0], optional, tlast, tuser[1:0], tdata[31:0]}, where
               index is the beat's word index (0 to 63) in its output frame. The file ends with FFFFFFFFFFF.
readback.hex   Every read-back beat, in order, 9 hex digits: {optional, tlast, tuser[1:0], tdata[31:0]}, ending with FFFFFFFFF.
=============  ===========================================================================================================

The word index is not sent on m_axis. The model states it so that the testbench knows which channels a beat carries.
A decisions.hex line with an index above 63 or of another type, a readback.hex line that is not a read-back beat with tlast,
and a file in an older format fail the run before it starts.

A line marked optional is a beat that may be missing. Read-back beats follow the rules of NILTAVA-DEMOD interface, Read-back
words, cycle by cycle: the answer cycle, the 20-answer buffer, the 128-word queue, the clk_pkt side that waits while release
reads the pair words, and what each stop drops. The clk_core side of these rules is exact. The clk_pkt side depends on the
phase of clk_pkt and on the delay of the reset edges, which a run may change, so the model computes it at each pair of the
table below with the testbench's clock periods (clk_core rounded to 9.766 ns, as the simulator rounds it). An answer that
leaves at every pair is kept, one that leaves at none is taken out, and the others are marked optional. At one pair alone the
model has no optional read-back line, and it matched the block's read-back stream exactly at each phase of the bench list.

=======================================  ===================================================
clk_pkt phase (first edge delay)         Reset edge delay after the clk_core falling edge
=======================================  ===================================================
0 to 15.5 ns in steps of 0.5 ns          0
5.3 ns                                   0
10.6 ns                                  2.5 ns
0.25 to 15.25 ns in steps of 1 ns        2.5 ns
=======================================  ===================================================

Decision beats keep a window. The model takes a pair word as released at cycle 2 i + 1 of its frame, leaving m_axis from
2 clk_pkt cycles after that to one clk_core cycle plus 10 clk_pkt cycles after it. A decision beat that surely left before a
stop is kept, one that cannot have left is taken out, and the rest are marked. A stop lets decision beats leave up to 0
clk_pkt cycles after a packet-side reset, 4 after a core reset and 5 after a realignment.

The testbench drives line k at the falling edge of clk_core, so the rising edge that follows samples it. After the last line it
holds s_axis idle and the resets as they were for 256 more cycles, then judges. A case must follow these rules, which the testbench
checks where it can:

* The first line holds both resets, and every reset lasts at least 3 clk_pkt plus 3 clk_core cycles (8 lines, 78.1 ns).
* At most 64 read requests fall in any 512 consecutive lines.
* A case ends at the end of a frame. The expected streams hold the packets of every output frame that starts up to that point,
  including the one that starts with the idle cycles, whose last word leaves about 140 cycles into them.
* Resets and realignments may fall anywhere, also inside a decision packet or with answers queued. The model marks the
  beats that the stop may cut (see above).
* In a run whose name starts with reset, every core reset is followed by a valid word in the first cycle that s_axis accepts
  (the third line after the last reset line).
* A realignment may fall with a lane-state read pending, which is then dropped. The model keeps context words 0 to D - 64
  of a slot cut D cycles after its start (64 to 78), all of a slot with D of 79 or more, and none of a slot with a smaller D.
  It drops the survivor bytes of every cut slot with D below 79, since the interface does not say which bytes a partly
  written slot wrote, so a case reads no traceback field of such a channel.
* No packet reset ends within 4 cycles of a frame boundary, where the model and the block may count its end in different
  frames. The model stops with an error there, on a status read while readback_overflow differs between the clk_pkt pairs
  above, and on a status read after a clear of align_error in a misnumbered word.
* Every answer leaves before the testbench stops. The model stops with an error on an answer still queued 256 cycles after the
  last line.

Runs
----

The design.json bench list holds these twelve runs. Together they take 10.9 seconds of simulation at LANES = 4 in the sign-off
command's bench check (figure rtl_simulation_s).

====================================================  ===============  =================================================
Run (plusargs)                                        Case             What it covers
====================================================  ===============  =================================================
+test=workload                                        workload         All 128 channels at 200 and 100 kbaud, index 0.5
                                                                       and 1.0, FEC on and off, carrier, timing and
                                                                       antenna offsets, 133 frames. Every decision word,
                                                                       the latency of every channel and both figures.
+test=config_readback                                 config_readback  Channel, global and lane-state reads, writes of
                                                                       the delimiter and status, an unused opcode, a
                                                                       refused lane-state read and a misnumbered word.
                                                                       A lane-state read in its slot's start cycle,
                                                                       whose answer cycle moves past two reads, with
                                                                       reads at A + 1 (refused) and A + 2 (accepted).
                                                                       A realignment in frame 12, then lane-state reads
                                                                       of every context word on every lane, 56 frames.
                                                                       The read-back stream.
+test=resets                                          resets           rst_pkt_n alone, rst_core_n alone and both
                                                                       together at their minimum length, each swept
                                                                       over 8 successive cycles of a release pointer
                                                                       step (inside a decision packet) and of a read-
                                                                       back queue step (a read 0 to 7 cycles before),
                                                                       and 16 resets 0 to 7 cycles after a realignment,
                                                                       while its output stop crosses the clocks. An
                                                                       access in the first cycle after each reset and
                                                                       reads after each. Each reset alone in mid-
                                                                       traffic, a realignment off the lane grid (word
                                                                       485), and every channel enabled again at the
                                                                       end, 316 frames.
+test=realign                                         realign          All 128 channels in every mode, cut short at
                                                                       words 20, 505, 262, 17, 0, 510, 143 and 401 of
                                                                       frames 66 to 91, one cut inside a decision
                                                                       packet and one in the skip window of the cut
                                                                       before. Lane-state reads pending at two cuts,
                                                                       one in a tlast word (accepted and dropped, or
                                                                       refused) and one in the cycle after a cut. Five
                                                                       channels disabled right after the last cut,
                                                                       whose slots started 80, 72, 68, 64 and 56
                                                                       cycles before it, with their settings and the
                                                                       context words on both sides of the last one
                                                                       written. Status after each cut, settings, lane
                                                                       state, and every decision from 62 frames after
                                                                       the last cut. Then every channel running again,
                                                                       cut at 16 random words of frames 162 to 210
                                                                       (four on the lane grid, one in the cycle after
                                                                       a cut), with lane-state reads once release has
                                                                       restarted and the decisions from 63 frames after
                                                                       the last cut, 278 frames.
+test=readback_errors +read_limit=0                   readback_errors  Reads above the request limit that fill the
                                                                       read-back queue behind a decision packet,
                                                                       readback_overflow, answers queued behind a
                                                                       packet and lost in a packet-side reset and in a
                                                                       core reset, and 100 reads in consecutive
                                                                       cycles, 80 frames.
+test=resets +pkt_phase_ns=5.3                        resets           The same at another phase of clk_pkt.
+test=resets +pkt_phase_ns=10.6 +reset_delay_ns=2.5   resets           The same at other phases of clk_pkt and of the
                                                                       reset edges.
+test=phases                                          phases           Antenna 1 at 90 and 180 degrees from antenna 0.
+test=rates                                           rates            100 kbaud beside 200 kbaud, with and without FEC.
+test=enable_one                                      enable_one       Channels enabled one a frame from reset, so two
                                                                       lanes first run one channel alone (the lane
                                                                       clock gate case).
+test=random_start +case=enable_one                   enable_one       The same from a random start: Verilator fills
+verilator+rand+reset+2 +verilator+seed+17                             every register and memory of the design with
                                                                       random values before the resets act.
+test=resets_running                                  resets_running   From a random start, core resets and both resets
+verilator+rand+reset+2 +verilator+seed+5                              at 8 successive cycles of a release pointer step
                                                                       while decisions of 16 running channels leave
                                                                       (core alone at cycles 0, 3, 4 and 7, both at 1,
                                                                       2, 5 and 6). Each reset cuts a decision packet
                                                                       and is followed by an aligning tlast in the first
                                                                       accepted cycle, a frame read and the channels
                                                                       enabled again, 594 frames.
====================================================  ===============  =================================================

The case unserved is for the two-lane build and runs in tests/lanes2 (see below). Because the bench list is full, four more
runs are made by ``make bench-assert`` only:

====================================================  ===============  =================================================
Run (plusargs)                                        Case             What it covers
====================================================  ===============  =================================================
+test=realign +case=realign_twice                     realign_twice    Three pairs of cuts in successive frames, with
                                                                       reads in the three frames after each second cut
                                                                       (see Mutants), 28 frames.
+test=acquisition                                     acquisition      One noise-free packet on channel 9 with FEC and
                                                                       on channel 46 without, 80 data bits each, whose
                                                                       symbol timing starts half a symbol from the start
                                                                       value of TAU, so that the timing loop must leave
                                                                       the point where its level is zero (NILTAVA-DEMOD
                                                                       lane datapath, Timing loop), 312 frames. The
                                                                       generator checks that the model finds each
                                                                       delimiter and decides every data bit right. A
                                                                       timing loop without the held level finds no
                                                                       delimiter on channel 9 and finds it one symbol
                                                                       late on channel 46.
+test=delimiter_write                                 delimiter_write  Five searching channels with FEC, each run,
                                                                       stopped and enabled again, so that their survivor
                                                                       rings hold bytes of the first run. In one slot
                                                                       of each, the delimiter register is written with
                                                                       the history that the slot makes: in cycle t0 + 57
                                                                       on channel 95, which must match, set the pair
                                                                       phase and clear the survivor byte of the pair
                                                                       that it cuts short, and in t0 + 58 to t0 + 61 on
                                                                       channels 20, 45, 70 and 104, which must not
                                                                       match (NILTAVA-DEMOD lane datapath, Start-of-
                                                                       frame delimiter). The register is restored in
                                                                       t0 + 58 after the first write and in t0 + 62
                                                                       after the others, and a channel read after each
                                                                       slot shows the pair phase, 181 frames. Without
                                                                       the survivor clear, 8 decisions of channel 95
                                                                       would differ.
+test=half_parity                                     half_parity      One noise-free 100 kbaud packet on each of
                                                                       channels 12 (index 0.5), 37 (0.5, FEC), 66
                                                                       (1.0), 80 (1.0), 103 (1.0, FEC) and 115 (0.5,
                                                                       FEC), whose symbol 0 starts 6.5 to 7.0 samples
                                                                       after the first sample of frame 6, so that its
                                                                       timing lies just across the change of half
                                                                       parity from where the loop arrives
                                                                       (NILTAVA-DEMOD lane datapath, Timing loop), 360
                                                                       frames. The generator checks that the model
                                                                       finds each delimiter once and decides every
                                                                       data bit right, in order. A crossing rule that
                                                                       waits for the integrator changes the half parity
                                                                       of the first five channels after their delimiter
                                                                       or misses it, and one that freezes the
                                                                       integrator and counts every asking update fails
                                                                       channels 80 and 115.
+test=timing_edge                                     timing_edge      Eleven noise-free 100 kbaud packets of 200 data
                                                                       bits on channels 10 to 120, each made exactly as
                                                                       the packet of the same number in the start-time
                                                                       sweep at 2,048 packets a row (NILTAVA-DEMOD lane
                                                                       datapath, Error rates): 1702 and 1693 (index 0.5,
                                                                       FEC) and 1680 and 1683 (1.0, FEC), whose timing
                                                                       lies near the edge of the half where the loop
                                                                       arrives, and 159, 150, 152 and 181 (1.0) and 116,
                                                                       141 and 171 (1.0, FEC), whose timing lies just
                                                                       below TAU = 0, 1,040 frames. The generator checks
                                                                       that the model finds each delimiter once and
                                                                       decides every data bit right, in order. The
                                                                       timing loop of release 1.6 misses the delimiter
                                                                       of 1702 and loses data bits on every channel.
+test=timing_gap                                      timing_gap       Two noise-free 100 kbaud packets of 200 data bits
                                                                       on channel 7 (index 0.5) with 300 frames of zero
                                                                       samples between them, 1,510 frames. The first
                                                                       leaves TAU at 0 with a negative integrator, so
                                                                       the loop asks to move below 0 in every update of
                                                                       the silence, and the second lies about 230 units
                                                                       across that edge. The generator checks that each
                                                                       packet finds its delimiter once and decides every
                                                                       data bit right, in order. An edge that asks
                                                                       without signal can close stays closed into the
                                                                       second packet, which then loses 6 bits.
====================================================  ===============  =================================================

Checks in every run
-------------------

The expected streams are compared beat by beat. Decision beats (tuser 0) and read-back beats (tuser 1) form two separate ordered
streams, since read-back beats fall into gaps. A missing, extra or different beat fails the run. Besides the comparison, the
testbench checks the following from the interface alone.

Output stream
    m_axis_tuser is 0 or 1. m_axis changes only at rising edges of clk_pkt. The one exception is the moment rst_pkt_n asserts,
    when m_axis_tvalid may fall and the other bits may be cleared with it. An invalid decision
    half is all zero, and the reserved bit of a valid one is low. All valid halves of a decision packet name the same frame, and
    each packet names a later frame than the one before, so a repeated or stale packet fails. A packet ends with tlast, and a
    word with two invalid halves is sent only as the last one. Read-back beats have tlast high and never fall inside a decision
    packet. m_axis_tvalid is never unknown after reset. While rst_pkt_n is low, from 1 ps after it falls and at every clk_pkt
    edge, all of m_axis is zero. The power-up reset is left out, since a random start state may already hold the block's
    internal packet reset low, so the outputs clear only at the first clk_pkt edge.

Optional lines
    A line marked optional may be missing. The testbench passes over an optional decision line that the beat does not
    match, but once a beat of a cut packet is lost, no later beat of that packet may leave. A read-back beat is looked up
    to 256 lines ahead. Optional lines passed over were dropped, other lines passed over are missing, and a beat found
    nowhere ahead fails as one that the model does not expect.

Word indices
    Every decision beat that equals the model's takes the word index of its line in decisions.hex. Within a packet the
    indices must rise, tlast must be high exactly on word 63, and a word with two invalid halves must be word 63. The valid
    half on side s of word i belongs to channel c = 2i + s. That channel must be enabled, or have been within the last two
    frames, and the half's fec and rate bits must match the channel's setting. A beat that differs from the model has
    already failed and is left out of these checks.

Latency
    The testbench follows the frame count as the block does (alignment on the first valid tlast, realignment on a misplaced
    one) and keeps the time of each frame's first word. A valid half with frame field F belongs to the latest frame with that
    number that started at least L = 31,744 cycles before the beat. The first sample of channel c is c cycles after that
    frame's start. The latency of a half is the time from that first sample to the clk_pkt edge that takes the beat, with c
    taken from the word index. Every valid half must fall within the window below, and so must word 63 when it is sent empty,
    measured from the first sample of channel 127. A packet with a half outside fails, and the message gives the packet's
    range of latencies and the first channel outside. The window follows NILTAVA-DEMOD interface, Output stream (Latency),
    which allows L to L + 18 cycles:

    ==========  ===============================================  =========================================
    Bound       Time from first sample to the clk_pkt edge       At 9.766 ns and 16.0 ns
                that takes the beat
    ==========  ===============================================  =========================================
    Lowest      L clk_core cycles plus one clk_pkt cycle         L + 1.64 cycles
    Highest     L + 1 clk_core cycles plus 10 clk_pkt cycles     L + 17.38 cycles
                (nine for the crossing and the output
                pipeline, one behind a read-back)
    ==========  ===============================================  =========================================

Read requests
    Every accepted read request (opcodes 2, 3 and 5) must get exactly one answer within two frames that names its kind,
    channel and address. A refused answer is of kind lane state, and a refused or not-served answer carries zero data. The id
    register reads 0x4E44 and the build register LANES = 4 with 128 channels. An answer that matches no request fails. A
    request whose answer the model marks optional may go unanswered. With +read_limit=0 so may every request made up to 512
    cycles after or 1,024 cycles before a request that breaks the limit of 64 in 512 cycles, because the interface promises
    nothing while the rate is above the limit. The testbench follows align_error from the stimulus alone (a realignment or a
    misnumbered valid word sets it, a core reset or a write of 1 to status bit 0 clears it), and every status answer must
    show it. A status read carried by a misnumbered word or by a cutting tlast sees the bit as it was before that word, and
    after a clear carried by a misnumbered word the bit is not checked until the next clear or core reset.

Resets and realignment
    A reset of either domain opens a quiet period. After rst_pkt_n asserts no beat may leave from the next clk_pkt edge on.
    After rst_core_n asserts, the beats already in the crossing may leave at the first three clk_pkt edges and none after. The
    quiet period lasts until release restarts: the second frame boundary after both resets are released, and after a core
    reset the block must first realign, so the boundaries are those of frames 0 and 1. A realignment stops the output path as
    a core reset does. Its beats may leave at the first five clk_pkt edges after the clk_core edge that takes the tlast, and
    the quiet period lasts until the third frame boundary after the cut. No decision beat leaves in a quiet period. A
    read-back beat may, since answers entering the buffer from word 482 of the frame before the restart are kept, but only
    one that answers a request made after the stop. An answer to a request made before a reset must not leave after its quiet
    period began. Requests made during the quiet period may go unanswered. The first beat after the stop has taken effect
    must be the first word of its decision packet or answer a request made after the stop.

Figures
-------

The workload run prints two figures for the sign-off goals.

FIGURE latency_cycles
    The largest first-sample-to-beat time over all valid decision halves of the run, in clk_core cycles, rounded up. Each
    half's channel comes from the word index in decisions.hex.

FIGURE symbols_per_frame
    Channel-symbols whose decisions left, per frame, in the steady state. A decision counts the 200-kbaud symbol periods it
    covers: 1 at 200 kbaud without FEC, 2 for a decoded bit or a 100-kbaud symbol, and 4 for a decoded bit at 100 kbaud. The
    steady window is the largest multiple of four frames that ends with the last complete packet and starts after the first
    symbol frame with a decision, and it must hold at least four frames. Four frames hold a whole number of decisions of
    every mode. The figure is rounded down.

The workload run also fails when any of the 128 channels was not enabled, or when no decision of an enabled channel left.

Two-lane build test
-------------------

tests/lanes2 builds niltava_demod with LANES = 2 and Verilator's --assert, so the design's own assertions that no bank port is
used twice in a cycle are active. Run it with ``make -C tests/lanes2``. It runs twice and prints LANES2 PASS or LANES2 FAIL lines
each time.

* With its own stimulus it writes channel 70, which this build does not serve, reads it back as a channel and as lane state
  (both answers must be of kind not_served with zero data), reads the id and build registers and one channel setting, and runs
  channels 0, 1, 5, 33, 62 and 63 in several modes for 70 frames. Every decision word must fit the running channels, word 63
  must be sent empty, the words of channels 0, 5 and 62 must be in every packet, and every word must leave at least L cycles
  after its first sample.
* With +case=tests/cases/unserved it replays that case of the reference model and compares both streams beat by beat. It
  reads the word index of decisions.hex but does not use it.

Both runs start with every word of the reorder buffer's macro filled with a fixed pseudo-random pattern that has both valid
bits set, as a macro may power up. Only the zero writes of the idle slots clear the words of channels 64 to 127
(NILTAVA-DEMOD specification, Memories), so a word that they leave unwritten is sent as a decision word and
fails both runs. A scheduler whose idle slots name channels 64 to 95 twice and 96 to 127 never (slot[6:3] in place of
slot[6:2] in any_channel) fails the run with its own stimulus with 1,929 failures and the replay from its first beat, while
both runs passed it without the fill.

Results
-------

The RTL of release 1.7 (commit 4c865d5, with the timing loop's wrapped offset and edge window) was run with the cases of
this page in its recording run (runs/signoff_release_1_7.rst). The sign-off bench check is ``signoff run
signoff/niltava_demod.toml --only lock,design,bench -j 8``.

=============================  ==============================================================================
Run                            Outcome
=============================  ==============================================================================
Sign-off bench check           All 12 runs pass in 22 s of simulation, beside a CI rehearsal.
                               bench_symbols_per_frame 128, bench_latency_cycles 31756.
``make bench-assert``          All 18 runs pass, and no assertion fires in any run (CI rehearsal of commit
                               4c865d5).
Coverage                       99.86% of lines and 99.39% of branches, in the mutant run of the recording run.
                               The lines not reached are lane_timing_loop's reopening of a closed edge and its
                               ask without signal, which only the runs of ``make bench-assert`` reach, because
                               the sign-off bench list is full.
=============================  ==============================================================================

On the RTL of release 1.6 (commit a11ec10) test=timing_edge fails with 4,191 failures, and on the RTL of commit b22ba74,
which lacks the rule for an ask without signal, test=timing_gap fails with 308. On the RTL before release 1.6 (commit
74b4e0a) test=half_parity fails with 800 failures, and on the first form of that rule (commit 269e481) with 722. On the
RTL before release 1.5 (commit e815df8) test=acquisition fails with 402 failures and test=delimiter_write with 167; each
fails only on an RTL that lacks its own repair.

The two-lane build test with the power-up fill passes both runs on this RTL (``make lanes2-test``).

The four-state simulator was not run on this RTL.

test=readback_errors passes with 466 read-back beats. Of its 481 read-back lines, 56 are marked optional because their
outcome differs between clk_pkt phases, and 15 of those are dropped at phase 0. Generated at one phase and reset delay alone,
the case has no optional read-back line and passes at that phase, for each of the three phase settings of the bench list,
and so does the resets case. The file made for phase 0 fails at phase 5.3 ns ("read-back beat 296 is missing"), so the
model's timing of the clk_pkt side is exact and not merely loose.

The resets case loses 22 to 24 optional decision beats in its stops, depending on the clk_pkt phase. The 15 answers that
the earlier model marked optional there are now known to be lost at every phase: each is read 0 to 7 cycles before a
reset, and none can reach m_axis before the reset stops it.

In the realignment case the five channels disabled after the cut in frame 91 read back as the interface's cut timing states.
Channel 90 (cut 72 cycles after its slot start) returns its new context word 8 and its old word 9, channel 92 (64) its new
word 0 and old word 1, channel 91 (68) its new word 4 and old word 5, channel 94 (56) old words only, and channel 88 (80) new
words only.

Acceptance run
--------------

The block is accepted on the sustained workload at gate level. The sign-off command's gatesim check runs the bench list on
the routed netlist that it writes from the ECO stage's DEF (layout/final.v of the sign-off run, the netlist that the GDS
holds), from three random start states and from all ones. In the recording run of the release layout (commit ac914bf,
runs/signoff_release.rst) test=workload passed from all four starts with the same figures:

=====================================  =====================================================================
Figure                                 Routed netlist, test=workload, recording run of commit ac914bf
=====================================  =====================================================================
Channels with decisions                128 of 128
Latency, smallest channel              31,752.83 clk_core cycles (L + 8.83)
Latency, largest channel               31,755.47 clk_core cycles (L + 11.47)
latency_cycles (rounded up)            31,756, against the limit of 32,768 (64 frames)
symbols_per_frame                      128, against at least 128
Result                                 BENCH PASS from seed1, seed2, seed3 and ones
=====================================  =====================================================================

L is 62 frames, 31,744 clk_core cycles (NILTAVA-DEMOD specification, Latency). The spread of 2.6 cycles over the channels
is the place of each channel's beat in the clk_pkt stream, and the RTL run gives the same figures, so the routed netlist
adds no latency. The other eleven runs of the bench list also passed on the routed netlist from all four starts. The
recording runs of release 1.5 (commit 70501d0, runs/signoff_release_1_5.rst), release 1.6 (commit 53d4a4a,
runs/signoff_release_1_6.rst) and release 1.7 (commit 4c865d5, runs/signoff_release_1_7.rst) gave the same latency
figures on their new layouts, and every run of the bench list passed there from all four starts.

Checks seen to fail
-------------------

Each of these was made in a copy of the tree outside the repository and is not kept.

=====================================  ================================================  ==========================================
Check                                  Bad input                                         Failure
=====================================  ================================================  ==========================================
``make bench-assert``                  The RTL of commit a864ed2, which predates the     Run test=realign stops at the lane
                                       realignment with channels running                 control's assertion "a slot was issued
                                                                                         off the grid" at 330,730 ns, with no
                                                                                         BENCH FAIL before it, and the target
                                                                                         fails. config_readback fails as well.
align_error                            config_readback with its status read at line      "status reads align_error 0, expected 1
                                       4163 sent as a misnumbered word (tuser 0xBC)      from the stimulus", the only failure
align_error                            config_readback with its status clear at line     "status reads align_error 1, expected 0
                                       3650 sent as a misnumbered word (tuser 0xB4)      from the stimulus"
align_error                            A misnumbered sample word that no longer sets     "status reads align_error 0, expected 1
                                       align_error in the RTL (sample stager)            from the stimulus" in config_readback
First beat after a stop                resets with an optional word 0 of frame 4         "first decision beat after an output stop
                                       before the first beat after the packet reset at   is word 1, inside its packet", and the
                                       320,296 ns, which becomes word 1                  channel check of word 1
m_axis cleared by rst_pkt_n            RTL whose packet reset leaves m_axis_tdata        "m_axis is not zero just after rst_pkt_n
                                       as it was                                         falls" in the three resets runs,
                                                                                         readback_errors and resets_running
Quiet period until release restarts    RTL that restarts release at the first frame      "beat ... while the output path is in
                                       boundary after the output path is ready, one      reset or before release restarts" in
                                       frame early after a packet reset                  realign and the three resets runs
Read-back model, read binding          Cases made by a model that answers a lane-state   config_readback: "read-back beat 23: got
                                       read by the slot after the one that starts in     5a9837da, which the model does not
                                       the cycle of the request                          expect here"
Read-back model, pending span          Cases made by a model that accepts a lane-state   config_readback: "read-back beat 24: got
                                       read from cycle A + 1 on                          61050000, which the model does not
                                                                                         expect here"
Read-back model, cut timing            Cases made by a model that keeps one context      realign: "read-back beat 32 (6d208085)
                                       word fewer of a slot cut in flight                is missing"
Read-back model, clk_pkt side          readback_errors made for clk_pkt phase 0 alone,   "read-back beat 296 (4e870000) is
                                       run at phase 5.3 ns                               missing" and answers out of place
=====================================  ================================================  ==========================================

The two misnumbered status words were tried before the interface stated what such a word sees. The block's answers agree
with the rule it now states (a status read in the word sees align_error as it was before, and a clear in it may leave the bit
set), which the testbench follows. They are not cases of the bench list.

The table below gives the outcome at commit 4c7deb4, whose RTL is that of commit 1d1bd80 (which fixed the survivor byte read before its write and the lane
resets). The Verilator column is the sign-off command's bench check (``signoff run signoff/niltava_demod.toml --only
lock,design,bench``). The four-state simulator column is ``make simulate_bench``, which runs the same plusargs on the RTL files in
design.json order, the SRAM models in sim/ and the kit's cell models, with its own two-state random mode on niltava_demod for the
random starts (seeds 17 and 5).

=================================  ===================================  ==================================================
Run                                Verilator                            Four-state simulator
=================================  ===================================  ==================================================
test=workload                      pass                                 pass
test=config_readback               pass                                 pass
test=resets (three phases)         pass                                 pass
test=phases                        pass                                 pass
test=rates                         pass                                 pass
test=enable_one                    pass                                 pass
test=random_start                  pass                                 pass
test=random_start_resets           pass                                 pass
tests/lanes2 (both modes)          pass                                 not run
=================================  ===================================  ==================================================

After the resets case gained its realignment off the lane grid, all ten runs passed the bench check again, and the
four-state simulator was run again on test=resets, test=config_readback and test=random_start_resets only, which passed.
The testbench's quiet period after a realignment now ends at the third frame boundary after the cut, where release restarts.
It ended one frame earlier before, which failed a read request that the block rightly dropped in the second frame after a cut.

The workload run gives FIGURE symbols_per_frame 128 and FIGURE latency_cycles 31756. Every decision half of every run leaves
8.8 to 11.5 clk_core cycles after L, inside the window, and all 128 channels of the workload show decisions. Two faults that
earlier runs of the simulator showed are fixed in the RTL: decoded bits were unknown from an all-unknown start because a
survivor byte was read before it was written, and lane assertions fired under reset.

Every check of the testbench was also seen to fail on a behavioural stand-in of the block with a planted fault: a wrong expected
word, beats 100 ns late, a missing tlast, a stale beat after a packet-side reset, and m_axis changing at a core reset. The word
index checks were seen to fail on the real RTL with one decisions.hex line changed each time:

=================================================  ===============================================================
Change in decisions.hex                            Failure
=================================================  ===============================================================
workload, a word index set equal to the one        word order ("word 35 leaves after word 35") and the channel
before it                                          setting of the moved high half
phases, word 35 moved to word 16                   latency window (channel 32 at L + 48.8 cycles) and channel
                                                   setting
phases, word 18 moved to word 19                   channel setting of both halves (channels 38 and 39 are off)
phases, the empty word 63 moved to word 62         tlast on a word other than 63, empty word sent before 63
workload, every beat of word 39 moved to word 40   word order, and channels 78 and 79 without a decision
phases, an index of 64, or the older 9-digit file  the case does not load
=================================================  ===============================================================

Mutants
-------

The sign-off command's mutant check caught 24 of the 30 mutants drawn over all modules (80%, 85% needed) and 18 of the 20
drawn in control logic (90%, 70% needed) in the whole sign-off run of release 1.0, with every run of the bench list
passing. Mutant 6 was proved to change no output, and mutants 27 and 28 were set aside by rule and redrawn. The lane-state
reads and the realignment of config_readback catch mutants 26, 31 and 102.

The check was run again on commit d978f91, whose realignment case cuts at 16 more random words
(``signoff run signoff/niltava_demod.toml --only design,bench,mutants -j 6 --out build/signoff/mutants``, 445 s). The draw
and the outcome were the same, 24 of 30 and 18 of 20, with the same six survivors over all modules (2, 10, 21, 23, 25 and
32) and the same two in control logic (106 and 109). Commit 028f11e after it changes no case of the bench list.
A third run on commit ff571e9, whose output_reorder clears the release arming at every cut, took 784 s at -j 3 and gave
the same draw, verdicts and survivors.

Realignment off the lane grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier reading held that mutant 10 needs a realignment off the 16-cycle lane grid, which the lane front end's
issue_on_count assertion would forbid. That holds only for the RTL before commit f2d9c55, which restarts every channel after
a cut. Since then a realignment flushes the front end's slot records, and the assertion admits an issue off the count
whenever those records are clear, so it does not fire on a cut at any word. The realignment case now also enables every
channel again and cuts all 128 channels, at both rates, both indices and with and without FEC, at 16 random words of frames
162 to 210, four of them on the lane grid and one in the cycle after a cut. It passes with the design's assertions on
(``make bench-assert``) and in the four-state simulator, and every decision from frame F + 63 after the last cut matches the
model. Neither the RTL nor an assertion was changed.

Cuts that reach mutant 10 were already in the first part of the realignment case, which cuts an even frame to 506 words
and odd frames to 18 and 402 words, all of which set bit 1 of a bank length. The mutant then zeroes the last two words of the cut
frame, but only slots of the frame after the cut read that frame, and each of them is skipped, belongs to a disabled
channel or is an initializing slot, which writes start values and drops its samples. So the mutant changes sample data that
no output uses.

Release after two cuts
~~~~~~~~~~~~~~~~~~~~~~

Random legal streams found one fault of the RTL against the interface. After a cut at word 32 of frame 8 and a second at
word 144 of frame 9, which comes after the output stop of the first has ended, the RTL restarted release with output frame
11, where NILTAVA-DEMOD interface, Realignment, states frame F + 3 = 12 for the cut in frame 9. The answers to a frame count
read, a lane-state read and a channel read in frame 11 were sent, where the interface drops them. A second cut in the cycle
after the first (word 300 of frame 16, then word 0 of frame 17) restarted release with frame 20, as the interface states.

The cause lay in the release flags of output_reorder. A cut raises schedule_jump in the cycle in which its frame boundary
is seen, and the stop request follows one cycle later, so that boundary still finds the output path ready. With release
stopped and not armed, it armed release, and the stop that followed cleared the arming only while release ran. Release
then started at the next boundary. A cut after word 479 starts no schedule frame at all, so an arming set by the boundary
before it stood in the same way. Since commit bedec4c every cut clears the arming in its own cycle, and release restarts
at the second boundary after the cut in every case.

The case realign_twice holds both sequences above and a third pair, word 100 of frame 22 and word 500 of frame 23, which
fails on the earlier RTL with the three answers of frame 25 and also fails on an RTL that only keeps a cut's own boundary
from arming. It runs in ``make bench-assert``, outside the sign-off bench list, because that list already holds the
sign-off command's limit of twelve runs. On commit ff571e9 all 13 runs of ``make bench-assert`` pass, the sign-off bench
check passes its twelve runs, and the four-state simulator passes the twelve runs and realign_twice. The run record Release
restart after two cuts gives the failing lines and the figures.

Survivors against random streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check keeps the bench it built for the release 1.0 run, and that bench applies one mutant when it is given its
number (``+signoff_mutant=N``), exactly as the check does. Each of the six survivors was run on the extended realignment case,
on realign_twice and on 19 random legal streams made with the reference model, and no run of a survivor ended otherwise than
the run of the RTL. The streams were probes in a copy of the tree and are not kept. Each holds all 128 channels with random
settings, most of them enabled, for 150 to 170 frames, with random enables and disables, lane-state, channel and global
reads within the request limit, words with s_axis_tvalid low, cuts at random words (at least four frames apart in all but
the first stream) and packet resets. In six of them core resets and both resets at the minimum length are added, each
followed by alignment in the first accepted cycle and channels enabled again. They carry 211 to 2,181 decision beats and 64
to 131 read-back beats each.

The RTL of that run passed 17 of the 19 streams. One failed on the early restart above, fixed since in commit bedec4c.
The other read the lane state of a channel that a core reset had disabled while its slot was in flight, 67 cycles after the
slot started. The RTL answered with the word of the slot before, and the model with the word that the slot would have
written. The interface states which context words a cut slot keeps after a realignment, but not after a core reset, so that
stream asked for an outcome that nothing states.

For every mutant that no run catches, the command runs two proofs on its own model of the RTL, which starts from zeros and
cuts out the SRAMs, so that their read data are free inputs. The first tries to show that no output changes and has 20
seconds of CPU time. The second decides whether the mutant may be set aside, because all it changes is SRAM pins in the ways
that the rule allows, and has 34 seconds. In the release 1.0 run the first proof gave no answer for any survivor. The second
ended in one of two ways:

* For mutants 2, 10 and 23 (and 106 of the control draw) it asserted its miter output at step 37, 25 and 8 (and 5) of its
  model. The model then has an input sequence under which the mutant changes something that the set-aside rule does not
  allow. The log keeps neither the sequence nor the signal that the output compares.
* For mutants 21, 25 and 32 (and 109) it was still undecided when its time ran out, after 30, 26 and 25 seconds (and 28).

The run of commit d978f91 ended both proofs of every survivor in the same way, at the same steps.

Mutant 2 changes only the scheduler's decided_history, whose bit reaches decision_issued after 21 shifts, one every 4
cycles, so no earlier than 84 cycles after the first issue. Counting a step as one clk_core cycle, the assertion at step 37
is therefore a difference inside the scheduler and not at a port or an SRAM pin. To look for a changed output, a miter of the release RTL against mutant 2 was
built with Yosys, with the SRAM outputs as inputs shared by both copies, the SRAM inputs and the ports compared, the two
clocks taken as one, the clock gates open and every register starting at zero. ABC's bmc3 found no difference in 13 cycles,
and pdr was still at frame 5 when both were stopped, so neither run decides the mutant.

A smaller model then checked the reading below directly. It is the release RTL with a copy of decided_history that
records every issue, as mutant 2 does, and an output that is high in a decision slot where the copy is set, decision_issued
is not, and the lane of the slot asserts decision_valid or phase_update. The SRAM outputs, every port, both resets, test_mode
and scan_en are free, the lanes' decision_pending and phase_pending take free SRAM data bits, so that any decision a lane
could make is covered, the clocks are one and the clock gates open, and every register starts at zero. ABC's bmc3 found no
such cycle in 2,000 cycles (482 seconds), long enough for several alignments, realignments and resets, and pdr was undecided at
frame 151 after 800 seconds. The same model with the lane's write_init term removed fails at cycle 87, so the check can
fail. It bounds the reading to 2,000 cycles of that model and is no proof, and it leaves out the clock gates and the phase
between the two clocks.

The reasons in the table below come from reading the RTL named in each change, together with the modules that its signal
reaches. They are not a check over every input. What was run is the twelve bench runs, which all pass with each of these
mutants in, the random streams above, and the further runs that the table names. By this reading no input of the block
reaches mutants 2, 10, 21, 25, 32, 106 and 109, whatever the SRAMs hold and with their read timing, so none of them has a
bench case. Mutants 2 and 21 each defeat one of two gates on the same path. The lane and the scheduler both drop the
decision of an initializing slot, and both drop the slots in flight at a realignment. Mutants 23 and 32 need a
reset that the block need not meet, and mutant 25 is a power-saving enable whose extra reads no consumer takes. All six
stay listed in signoff/pending.

For mutant 2 the reading covers lane_scheduler, lane_control, lane_decision, config_regs and output_reorder. Both readers of
decision_issued (the reorder buffer's decision_keep and the channel phase write of config_regs) take it with the lane's
decision_valid or phase_update of the same slot. The lane sets these only in the write-back of a slot whose record holds
write_valid and not write_init, and it fills that record from issue_valid and issue_init, which carry the same decide_init
that the scheduler records. Both records shift on the 16-cycle grid that every issue starts. A core reset clears both, a
realignment clears the scheduler's and flushes every clocked lane, and a lane is stopped only after three frame boundaries
without an issue, when it holds no valid slot. The SRAM contents enter only decision_pending, behind write_valid and
write_init.

Mutant 23 changes the output only if no clk_pkt edge falls while the output path is in reset, because the first edge
loads the reset value of the first stage into the flop that the mutant leaves without reset. That takes a reset shorter
than one clk_pkt cycle, or one with clk_pkt stopped. NILTAVA-DEMOD interface, Resets, requires both clocks to run while
either reset is low and every reset to last at least 3 clk_pkt plus 3 clk_core cycles, so the block need not meet that
input, and the bench keeps to it.

=======  ============================================  ===============================================================
Mutant   Change                                        What the reading shows
=======  ============================================  ===============================================================
2        init slots marked as decided in the           Both readers AND the flag with the lane's decision_valid or
         scheduler's decision history                  phase_update for the same slot. The lane records the same
                                                       init flag at issue and holds both low in the write-back of
                                                       an initializing slot. A realignment clears the scheduler's
                                                       record only, but every slot from before the cut leaves the
                                                       lane before a slot issued after it reaches its decision.
10       bit 1 of the length of a cut frame in         Only a cut of a frame of that bank to a length of 4n + 2 or
         one sample bank stuck at 0                    4n + 3 sets that bit, and the two words it clears belong to
                                                       the cut frame. A realignment restarts every enabled channel,
                                                       so the slots that read the cut frame are skipped or are
                                                       initializing slots, which drop their samples, and no slot
                                                       processes a cut frame. The length of a cut frame therefore
                                                       reaches no output. The realignment case cuts frames of both
                                                       banks to such lengths.
21       the flush of a realignment sets stage 3 of    The flush then makes a slot of lane 2 run on through its
         lane 2's slot record valid                    decision and write-back stages with the record of the slot
                                                       issued 49 to 64 cycles before the cut. Every output of those
                                                       stages is also gated by the scheduler: context and survivor
                                                       writes by its issued history at the crossbar, the decision
                                                       and the pair-phase write by its decided history, and a
                                                       realignment clears both. The lane's queue, tail and pending
                                                       registers that the slot loads are loaded again by every slot
                                                       before use. The realignment case disables channel 94 (lane 2,
                                                       cut 56 cycles after its slot start) right after the cut and
                                                       reads its setting and context words 0, 7 and 8, which a
                                                       rerun of this mutant passes.
23       output stop synchroniser output not reset     The flop loads the reset value of the first stage at the
                                                       first clk_pkt edge of a reset, while the reader it drives is
                                                       held in reset by the same signal. Every reset lasts at least
                                                       3 clk_pkt cycles with both clocks running, so only a reset
                                                       with clk_pkt stopped would show it.
25       context bank 0 read enable stuck on           At LANES = 4 every slot is served, so the read enable is low
                                                       only before alignment and in the slots that a realignment
                                                       skips. Those slots issue nothing and announce no context read,
                                                       so neither a lane nor a pending lane-state read takes the
                                                       data.
32       lane 3 Viterbi pairing flag not reset         The lane and Viterbi clocks run during reset, so the first
                                                       edge loads the reset flag before it. A false pairing pulse
                                                       would only load registers that every FEC slot rewrites from
                                                       its own start before the decision stage reads them.
106      byte mask of even-channel decision writes     The odd channel's write of the same word always follows in the
         covers the whole word                         same frame and restores its half before any read. A cut
                                                       between the two writes leaves the wrong half only in frames
                                                       that are never released: release restarts three frames after
                                                       the cut, and the words it reads are written in the two whole
                                                       frames before.
109      Viterbi clock gate enable inverted in reset   The gate then runs outside FEC slots and stops during reset.
                                                       The control flops have an asynchronous reset, and the data
                                                       flops load only on a start.
=======  ============================================  ===============================================================

Mutants 32 and 109 also survived a variant of the resets case with FEC channels on every lane, from random starts with seeds
5, 7, 11 and 13.

What is not covered
-------------------

* Decision values are judged only against the reference model. The testbench has no model of its own for the lanes.
* The block does not send the word index, so a beat is tied to its word only by its data, its place in the stream and its time.
  The window is about 15.7 cycles wide and the beats leave near its middle, so a beat with the right data that leaves up to
  about 6 cycles early or late still passes. Likewise an index error in the model is caught only where it breaks the order,
  the channel settings or the window, and a shift by one or two words between channels of the same settings is not.
* Which answers a full queue drops depends on the clk_pkt phase. The expected file holds every outcome that the pairs of
  phase and reset delay of Case files give, so at a phase between them a run could see an outcome that the file does not
  hold, and an answer whose outcome differs between the pairs is not judged at any of them.
* A lane-state answer from the first slot of a channel after a cut always falls in the output stop, so the context that such
  a slot sees is read only through channels disabled right after the cut.
* A status read whose readback_overflow bit depends on the clk_pkt phase has no single expected value, so the model refuses
  such a case instead of marking the answer.
* Verilator's random start gives every element of one memory the same random value, so it does not test memories whose words
  differ. The gate-level simulations of the sign-off command start from three random states and from all ones.
* Scan shift and capture are not run here.
* The survivor bytes of a slot cut 64 to 78 cycles after its start are not modelled, because the interface does not say
  which of them were written. The model drops them all, which matches the block wherever the channel starts again with start
  values, and no case reads a traceback field of such a channel.
* Lane-state reads in the first 64 frames after the start values skip the FEC traceback fields (the high halves of context
  words 12 to 14), which depend on survivor bytes written before the start values.
* After a core reset every channel is disabled, so the core and both-reset sweeps of the resets case step over empty pair
  words. resets_running sweeps a release pointer step that carries decisions, but each of its 8 cycles once, with a core
  reset alone at 4 of them and both resets at the other 4, at one clk_pkt phase, because each reset needs 65 frames of
  running channels before it. The read-back queue step is swept with decisions flowing only for the packet-side reset, and
  the resets after a realignment fall with every channel off. The resets last 8 cycles (78.1 ns), the specification's 3 clk_pkt plus 3 clk_core cycles, below the
  interface's rounded 80 ns.
* The interface does not state which context words a slot keeps when a core reset cuts it, so no case reads the lane state
  of a channel that a core reset disabled with its slot in flight. The block keeps the words of the slot before, where the
  model takes the whole slot as written.
* No case of the bench list holds a status access in a misnumbered configuration word. The model and the testbench follow
  the interface's rule for it.
* The reference model differs from the block at four cycle rules of NILTAVA-DEMOD interface that no case reaches. A read of
  the frame register in word 511, or in a word whose tlast realigns the input, returns the current frame in the model and
  the next one in the block (the cases read it in no such word). After a packet reset that ends from word 480 of input frame
  F on, the model restarts release with output frame F + 2 and the block with F + 3 (the cases end packet resets by word
  315). A configuration write in cycle t0 + 80 of the channel's slot loses to that slot's pair-phase update in the model and
  wins in the block, and a write that disables the channel up to cycle t0 + 78 drops the slot's decision in the block only
  (the cases keep configuration words at least 100 cycles after the channel's slot start).
* No simulation builds LANES = 3, whose idle slots carry channels 96 to 127, so the idle-slot writes are tested at LANES = 2
  alone.
* The two-lane test with its own stimulus checks the structure of the output only, not decision values, and its latency check
  has a loose upper bound of L plus 20 clk_pkt cycles. Its replay of the model's case has no latency or protocol checks.
