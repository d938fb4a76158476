NILTAVA-DEMOD specification
===========================

NILTAVA-DEMOD demodulates the 128 MR-FSK channels of a smart-utility network concentrator. It sits between the channelizer to
the west and the packet engine to the east. Samples arrive on s_axis, one 32-bit word per clk_core cycle (102.4 MHz), and
decisions leave on m_axis in the packet engine's clock domain (clk_pkt, 62.5 MHz, asynchronous to clk_core). The block is one
flat level, niltava_demod, built from sky130_fd_sc_hd cells and eleven sky130_sram_macros, and it is closed at the aged slow
corner (ss, 1.60 V, 100 C, delays and output transitions scaled by 1.06).

You find what is seen at the ports and in the registers in NILTAVA-DEMOD interface, and the integer arithmetic of a lane in Lane
datapath. This page gives the structure, the schedule, the budgets and the physical plan, and derives the main sizes and
margins. Figures that rest on the SRAMs' typical-only timing view or on the specification's SRAM power estimate are marked as
estimates.

Data flow
---------

Data moves from west to east. The input register takes s_axis at the west edge, and the sample stager writes each frame into one
of two 512x32 banks while the other bank, holding the previous frame, is read for the lanes. Configuration words go to
config_regs, which holds the per-channel configuration and answers read requests. The scheduler issues one channel-symbol every
4 cycles to one of four detector lanes. The crossbar carries context words (carrier, timing, trellis and Viterbi state) and
survivor bytes between the lanes and four context banks and four survivor banks, and the stager broadcasts samples to every
lane. Each lane derotates both antennas, combines them, interpolates, correlates, runs the 16-state trellis with a max-log soft
output and decodes the K=4 rate-1/2 code. The output unit writes decision halves into the reorder buffer, releases each pair
word at its fixed latency, and streams it on m_axis from clk_pkt registers at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 12 12

   * - Unit
     - Module
     - Function
     - Cells, plan
     - Cells, synthesized
   * - Input and stager
     - sample_stager
     - Input register, frame count and alignment, configuration detect, ping-pong write, broadcast read
     - 1,500
     - 558
   * - Configuration
     - config_regs
     - Global registers, 128 x 6 configuration bits, read requests and answers
     - 2,500
     - 4,488
   * - Scheduler and crossbar
     - lane_scheduler, bank_crossbar
     - Issue, bank addresses, 4x4 rotation, capture registers, lane clock enables
     - 3,500
     - 3,253
   * - Detector lane (one of LANES)
     - detector_lane
     - Derotator, antenna combining, interpolator, correlator, trellis, Viterbi decoder
     - 17,000 each
     - 22,260 each
   * - Output
     - output_reorder
     - Reorder buffer writes, release timer, Gray pointers, clk_pkt reader, read-back queue
     - 1,500
     - 2,874

The plan put the block at about 77,000 synthesized and 90,000 placed cells. The synthesized column comes from the
synthesis of release 1.0 (cells by module, with the SRAM wrappers and the top level's own cells, 452 cells, left out). LANES is
4, because 128 channels at 32 a lane need every lane, and at LANES = 4 the runs give these totals:

================================================  ===========  =====================================================
Count                                             Cells        Run
================================================  ===========  =====================================================
Synthesized, without the SRAMs                    100,711      sign-off size (synth_cells), release 1.0 run
Registers                                         24,539       sign-off size (registers), release 1.0 run
Placed and routed, without taps or fill           124,907      sign-off placement (placed_cells), release 1.0 run
================================================  ===========  =====================================================

The synthesized count is 31% above the plan, almost all of it in the lanes. Each lane holds about 5,300 registers, and
most of its excess over the plan is holding registers (trial synthesis record): every slot's results wait 64 cycles for
their write-back, and the datapath keeps about 1,000 bits of them a lane. The configuration unit keeps 1,053 registers for
the channel settings, the start flags and the read path, and the output unit 903 for the answer buffer and the release
pointers. The placed count then adds 24% to the synthesized one, where the plan allowed 17%:

================================================  ===========
Cells of the release 1.0 layout                   Count
================================================  ===========
Synthesized cells that remain (scan flops)        98,900
Timing and slew repair                            21,196
Clock tree                                        2,492
Copies of the lane and Viterbi clock gates        363
scan_en buffer tree                               987
SRAM input, port and antenna buffers              558
Hold buffers                                      411
Total                                             124,907
================================================  ===========

Repair is the largest addition, mostly buf_1, buf_2 and small inverters. Of its 21,196 cells, 13,819 stand in the lane
column and 6,550 in the context and survivor columns, which the crossbar and the stager broadcast cross. The counts come
from the cell names and positions in the DEF of the release 1.0 layout.

Frame and schedule
------------------

A frame is 512 clk_core cycles (5.000 us) and holds one 200-kbaud symbol of every channel. Word k of the frame carries sample k
div 128 of channel k mod 128, so the first sample of every channel arrives in the first quarter of the frame.

The frame has 128 issue slots of 4 cycles. Slot s goes to lane s mod 4. It carries channel c = LANES (s div 4) + s mod 4 when s
mod 4 is below LANES and is idle otherwise, so channel c takes slot 4 (c div LANES) + c mod LANES. At LANES = 4 slot s carries
channel s. A slot issued in processing frame f works on the samples of frame f - 1.

A lane spends 16 cycles on each slot, in four phases of 4 cycles. In phase u it owns context bank u and survivor bank u, both
ports. Lane l starts its slots 4l cycles after lane 0, so at every cycle the four lanes are in four different phases. The table
shows which bank each lane reads in four consecutive groups of 4 cycles.

====  ==========  ==========  ===========  ============
Lane  Cycles 0-3  Cycles 4-7  Cycles 8-11  Cycles 12-15
====  ==========  ==========  ===========  ============
0     bank 0      bank 1      bank 2       bank 3
1     bank 3      bank 0      bank 1       bank 2
2     bank 2      bank 3      bank 0       bank 1
3     bank 1      bank 2      bank 3       bank 0
====  ==========  ==========  ===========  ============

Every column holds each bank exactly once, which is the 4x4 crossbar. The write window of a lane is the same rotation one phase
earlier (see Lane pipeline), so in any cycle the lane that reads bank u writes bank u + 1 (mod 4). The rotation therefore cannot
put two lanes on one bank port. The two ports of a context bank never meet at one address either. The reading lane reads the
channel it holds now, the writing lane writes the channel it issued four lane slots (64 cycles) before, and a channel is issued
once a frame. At LANES below 4 the idle lanes' windows are empty and the rotation is unchanged.

The scheduler forms every bank address from the channels it has issued, and the crossbar carries data only. The crossbar's
multiplexers are registered at their outputs.

Stager ping-pong and broadcast
    Input frame f is written into stager bank f mod 2 at address k, one word a cycle. The other bank holds frame f - 1, and its
    read port reads one word a cycle, sample j of channel c at address 128 j + c. The read data goes on one bus to every lane,
    and the lane in phase 0 takes it.

    The schedule runs 32 cycles ahead of the input. Processing frame f starts 32 cycles before input frame f, and its slot s is
    issued at cycle 4s of the processing frame. The first slots therefore read bank (f - 1) mod 2 while the input still writes
    its last 32 words, and the last slot reads it until about 27 cycles before input frame f + 1 starts to overwrite it. The
    reads of the first slots are of the first channels' samples, written long before, so each word is read after it is written
    and before it is overwritten, and the two ports never hold one address. The lead is what gives the last slots' decisions
    time to reach the reorder buffer (see Latency).

    A configuration word takes the slot of the channel in its tuser[6:0], and the stager writes zero for that sample.

Channels served
    LANES is the sizing parameter (default 4, accepted 2 to 4). A fifth lane would serve nothing, because the 128 slots and the
    bank ports are full at four lanes. If you build with fewer lanes, the schedule keeps its timing and the slots of the missing
    lanes stay idle.

    =====  ===============  =====================  ==============
    LANES  Channels served  Idle slots in a frame  Last busy slot
    =====  ===============  =====================  ==============
    4      0 to 127         0                      127
    3      0 to 95          32                     126
    2      0 to 63          64                     125
    =====  ===============  =====================  ==============

    A configuration write or read of a channel that the build does not serve is handled as NILTAVA-DEMOD interface,
    Configuration words says.

Memories
--------

=================================  ===========  =====  ==================================  =================================
Macro                              Wrapper      Count  Port 0 (read and write)             Port 1 (read)
=================================  ===========  =====  ==================================  =================================
sky130_sram_2kbyte_1rw1r_32x512_8  sram_512x32  2      Stager: input writes, clk_core      Stager: broadcast reads, clk_core
sky130_sram_2kbyte_1rw1r_32x512_8  sram_512x32  4      Context: lane write-back, clk_core  Context: lane reads, clk_core
sky130_sram_1kbyte_1rw1r_8x1024_8  sram_1024x8  4      Survivor: lane writes, clk_core     Survivor: lane reads, clk_core
sky130_sram_1kbyte_1rw1r_32x256_8  sram_256x32  1      Reorder: output writes, clk_core    Reorder: stream reads, clk_pkt
=================================  ===========  =====  ==================================  =================================

The instances are u_stager/u_bank_0 and u_bank_1, u_context_bank_0 to 3, u_survivor_bank_0 to 3 and u_output/u_buffer, each with
its macro as u_macro. A macro registers its inputs on the rising edge and returns read data after the falling edge. The wrapper
puts a capture register on every dout bit, with no logic between the pin and the register, so read data appears at the wrapper's
output two cycles after the request is presented at its inputs. Every chip select is held inactive while scan_en is high, so
shift leaves the memories alone. Each wrapper asserts in simulation that its two ports never hold one address in one cycle while
both are enabled.

Reset clears no memory. Every word is written before it is read. The stager is written by the frame it holds, a context channel
by the start values of its first slot, the survivor ring before the age count in context bank 3 lets its bytes be used, and the
reorder buffer before each word's release.

Context banks
    Bank u holds words 4c to 4c + 3 of channel c, 512 words in all, so the banks are full at 128 channels. At 128 channels every
    read port and every write port of the four banks is busy in every cycle, and nothing but the lanes uses them. Bank 0 holds
    the carrier loop and the antenna 1 phase offset, bank 1 the six combined samples of the interpolator history and the timing
    loop, bank 2 the 16 trellis path metrics, and bank 3 the Viterbi metrics, the traceback state, the delimiter history, the
    waiting decisions and the age count. The bit layout is in Lane datapath, Context layout. When a channel is enabled, its next
    slot writes start values into all 16 words and produces no decision. A lane-state read is answered from the lane's read
    stream in the channel's next slot.

Survivor banks
    Bank u holds bytes 8c to 8c + 7 of channel c at ring positions 0 to 7, 1,024 bytes in all. Stage q lies in bank q mod 4.

    At 200 kbaud all eight positions form one ring of 32 stages (with FEC) or a delay line of 64 decisions, two to a byte
    (without FEC). The traceback needs D + 1 = 28 stages and the delay line 58 decisions, so both fit.

    At 100 kbaud the positions form two sets of four, chosen by frame parity. The first half of a symbol writes its eight
    combined correlations into one set, and the ring (16 stages, or a delay line of 32 decisions) lives in the other. Every slot
    reads all 16 bytes of one set and writes into the other, so no read address depends on data and the two ports of a bank
    never meet. The traceback needs 13 stages and the delay line 28 decisions. The exact positions are in Lane datapath,
    Survivor banks.

Reorder buffer and read-back queue
    ==========  =====================================================================
    Words       Use
    ==========  =====================================================================
    0 to 63     decision area 0: pair word i of every even output frame at word i
    64 to 127   decision area 1: pair word i of every odd output frame at word 64 + i
    128 to 255  read-back queue of 128 words
    ==========  =====================================================================

    Pair word i holds channel 2i in its low half and channel 2i + 1 in its high half. The decision halves of output frame R are
    written by the write-backs of the slots issued in frame R - 1, each under the byte mask of its half, with the frame field (R
    - 62) mod 256 filled in by the output unit. A half is written as zero when the slot's decision is not valid or its channel
    is disabled, also while that channel's lane is stopped. At LANES below 4 the words of the channels that the build does not
    serve must be written as zero in the idle slots, since no lane ever writes them and word 63 is always sent. Area R mod 2 is
    read on clk_pkt during frame R. Its next writes, for output frame R + 2, start about 80 cycles into frame R + 1, long after
    the last read.

    The read-back queue has its own Gray write pointer, which crosses into clk_pkt, and its own Gray read pointer, which crosses
    back. A queue word is written again only after its beat has left and the read pointer has crossed back. At most 64 read
    requests arrive in any 512 cycles and every answer leaves within two frames, so no more than 128 answers wait at once and
    the queue holds 128 words.

    Answers reach the queue through an answer buffer of 20 entries, because the write port takes an answer only in the three
    cycles of four that decision writes leave free. A burst of 64 requests in consecutive cycles leaves at most 17 answers in
    it, and a lane-state answer behind the burst adds one. Above the request limit the buffer and the queue drop answers, and
    every drop sets readback_overflow. The flag's register is cleared only by rst_core_n, like the status bit that it sets, so
    a packet reset in the cycle after a drop cannot lose it. NILTAVA-DEMOD interface, Output stream, gives the cycle of each
    step and the drop rules.

Lane pipeline
-------------

The lane contract times everything from t0, the cycle in which issue_valid is high at the lane's ports. The constants are in the
package niltava_pkg.

==================  =====  =========================================================================================
Constant            Value  Meaning
==================  =====  =========================================================================================
READ_LEAD           6      Read data of bank u, word w, reaches the lane at t0 + 6 + 4u + w. Sample j arrives with w = j in
                           phase 0.
WRITE_LEAD          2      The lane drives survivor read addresses and the writes of bank u, word w, at t0 + 2 + 4u + w.
WRITEBACK_SLOTS     4      The writes in a slot's window belong to the channel issued 4 lane slots (64 cycles) earlier.
DECISION_LEAD       17     The decision half and the pair-phase update leave the lane at t0 + 17, for the write-back channel.
==================  =====  =========================================================================================

The read leads follow from the registers on the way. A survivor read address leaves the lane in cycle n, the crossbar register
presents it to the wrapper in n + 1, the wrapper's capture register holds the byte in n + 3, and the crossbar data register
delivers it in n + 4. This loop of READ_LEAD - WRITE_LEAD = 4 cycles is why the write window runs one phase ahead of the read
window. Context and sample addresses come from the scheduler, which has until t0 + 3 to present them to the wrappers. A pipeline
register in the middle of the stager broadcast is allowed, and its cycle then comes out of those three.

A lane keeps four slots in flight, so each slot has 64 cycles to compute before its write window opens at t0 + 66. A lane slot
that was not issued (idle, or a disabled channel) leaves every write enable and decision_valid low at its write-back. A slot
with issue_init writes the start values at its own write-back. The Viterbi unit of a lane runs on its own gated clock, enabled
for slots whose channel has FEC on.

Realignment
-----------

A valid tlast on any word but 511 ends the frame early, and the stager restarts its count at word 0 in the next cycle. One
cycle later schedule_jump is high and the schedule restarts at cycle 32, its usual lead over the input. The slot grid then moves
by the length of the cut frame modulo 16, so the slots in flight are dropped, and every enabled channel starts again as if it
had just been enabled. NILTAVA-DEMOD interface, Alignment, gives what is seen at the ports.

* The scheduler issues no slot at the edge at which the stager restarts its count, which it learns from the stager's
  schedule_cut, nor in the first 34 words of the new frame. Those slots read no context and answer no lane-state read. On
  schedule_jump it clears its issue and decision histories and the write-back flags already on their way to the crossbar,
  because the crossbar's write phase jumps with the schedule.
* Every lane that is clocked takes schedule_jump as a flush. It drops its slot records and write enables, and loads its slot
  count with 33 - 4l (modulo 16), which the new grid gives lane l in the next cycle. A lane whose clock is stopped holds no
  slot and stopped at slot cycle 0, where its next issue on the new grid finds it, so the flush needs no clock.
* config_regs registers schedule_jump once and then sets the initialization flag of every enabled channel, so that the first
  issued slot of each channel on the new grid writes start values. It also drops a pending lane-state read, whose answer would
  fall in the output stop.
* The output unit stops release as a core reset does.

The last lane outputs that count are those of the cycle in which schedule_jump is high, so the banks take their last write of
an old slot three cycles after the tlast. A lane keeps its clock for three frame boundaries after its last issue, as at any
other time, and therefore drains and stops on the new grid. A second realignment, in the next cycle or in the skipped words,
repeats the same steps, since the schedule always restarts at the same cycle.

Latency
-------

Every decision is released into the output stream exactly L = 62 frames (31,744 clk_core cycles) after its symbol's first
sample, on every channel and in every mode. A slot issued in frame f writes the decision of the symbol whose first sample was in
frame g = f - 61, for output frame f + 1 = g + 62. The table follows one symbol through each mode. With FEC, the symbol of a
decoded bit is the first coded symbol of its pair.

=================  ===========================================================  ==========  ====================
Mode               Decision ready in processing frame                           Waits       Written in frame
=================  ===========================================================  ==========  ====================
200 kbaud, FEC     g + 60: the soft value of the pair's second symbol comes     1 frame     g + 61
                   out in g + 4, the stage's add-compare-select runs there,
                   stage q + 27 follows in g + 58, and the traceback takes the
                   slots of g + 59 and g + 60
200 kbaud, no FEC  g + 3: the soft output is for the oldest symbol of the       58 frames   g + 61
                   branch, so it needs frames g + 1 and g + 2
100 kbaud, FEC     g + 57: the pair's second symbol (frames g + 2, g + 3) has   4 frames    g + 61
                   its soft value in g + 8, stage q + 12 follows in g + 56,
                   and the traceback runs in the first-half slot of g + 57
100 kbaud, no FEC  g + 6: the soft value needs the trellis of the symbol two    55 frames   g + 61
                   later, whose second half is processed in g + 6
=================  ===========================================================  ==========  ====================

The mode that sets L is 200 kbaud with FEC. A traceback depth of D = 27 stages (12 at 100 kbaud) absorbs the two symbols by
which the soft output trails the newest symbol, and keeps L at 62 frames. Waiting decisions stay in context bank 3 or in the
delay line.

Release
    Pair word i of output frame R is due at cycle 2i + 1 of input frame R, when channel 2i + 1's first sample in frame R - 62
    becomes L old, and the output unit moves the release pointer past it then. Channel 2i therefore leaves at most one clk_core
    cycle late.

    A decision leaves the lane 81 cycles after its slot's issue, so the last slots of processing frame R - 1 write in the first
    cycles of processing frame R, and every word must be written before the pointer passes it. The schedule's lead of 32 cycles
    puts pair i's release at about cycle 2i + 30 of the processing frame. The table counts in processing-frame cycles and leaves
    out the two or so cycles of the write pipeline.

    =====  ==========================  ===============  ===================  ======
    LANES  Last write (channel, slot)  Write at cycle   Pair, released at    Margin
    =====  ==========================  ===============  ===================  ======
    4      127, 127                    77               63, 156              79
    3      95, 126                     73               47, 124              51
    2      63, 125                     69               31, 92               23
    =====  ==========================  ===============  ===================  ======

    Without the lead, the LANES = 2 build would write pair 31 after its release, so the lead must stay above about 10 cycles. It
    must also stay below about 130 cycles, since slot 0 reads sample 3 of channel 0 (written at input cycle 384 of the previous
    frame) at processing cycle 9.

Port latency
    A released pair reaches m_axis after the crossing (the Gray pointer's synchroniser, the buffer read and the output
    register), which takes two to four clk_pkt cycles, and it can wait one beat behind a read-back word. The pair rate is one
    word every 2 clk_core cycles (51.2 M/s), below the reader's 62.5 M/s, so no backlog builds within a packet. The largest
    first-sample-to-beat time is therefore L + 1 clk_core cycle + 5 clk_pkt cycles, or L + 9.2 cycles (31,754), against the
    specification's 64 frames (32,768). The tolerance that the testbench applies is given in NILTAVA-DEMOD interface, Output
    stream.

Clocks, resets and test
-----------------------

=======  =========  =======  ===========  =======  ====================  ================
Mode     test_mode  scan_en  clk_core     clk_pkt  Setup uncertainty     Hold uncertainty
=======  =========  =======  ===========  =======  ====================  ================
func     0          0        9.765625 ns  16.0 ns  0.293 ns and 0.48 ns  0.05 ns
shift    1          1        40 ns        40 ns    1.2 ns                0.05 ns
capture  1          0        40 ns        40 ns    1.2 ns                0.05 ns
=======  =========  =======  ===========  =======  ====================  ================

Setup uncertainty is 3% of each period. In func the two clocks are asynchronous. Cell and net delays carry 5% derates early and
late, and the SRAM arcs 10%, because the macros have a typical view only.

Crossings
    Only Gray pointers and reset requests cross between the clocks, each bit through a sync_bit wrapper (two flops, named
    \*_sync_meta and \*_sync_out).

    ========================================  ===================  ======================================
    Signal                                    Direction            Purpose
    ========================================  ===================  ======================================
    Release pointer (Gray)                    clk_core to clk_pkt  Pair words that the reader may send
    Read-back write pointer (Gray)            clk_core to clk_pkt  Answers waiting in the read-back queue
    Read-back read pointer (Gray)             clk_pkt to clk_core  Queue words that the reader has sent
    Core reset request and acknowledgement    both ways            Output path handshake after rst_core_n
    ========================================  ===================  ======================================

    Each path into a synchroniser's first stage is bounded by set_max_delay -ignore_clock_latency of one clk_core period (9.766
    ns) with set_false_path -hold. The bound keeps the bits of a pointer within one period of each other, which is no more than
    the shortest time between two changes, so the receiving side never sees two bits in flight. The reset ports are bounded in
    the same way, because they are asynchronous inputs. No clock groups or blanket false paths are used. The reorder buffer's
    data crosses inside the macro (port 0 on clk_core, port 1 on clk_pkt). The Liberty view has no arc between the two port
    clocks, and the pointers guarantee that a word is written before the reader can address it.

Resets
    Both resets assert asynchronously and are released synchronously through reset_sync wrappers in their own domains.
    rst_core_n clears the clk_core logic and rst_pkt_n the clk_pkt logic. Only rst_pkt_n clears clk_pkt flops asynchronously, so
    a core reset changes m_axis only on clk_pkt edges, while a packet reset sets all of m_axis to 0 at once. What each reset does at the ports is in NILTAVA-DEMOD interface, Resets.

    A core reset stops the output path through a handshake, so that no pointer is cleared while the other side still acts on it:

    1. The core reset freezes the pointers on the clk_core side and sends a request into clk_pkt through a synchroniser. The
       reader stops on a clk_pkt edge, and m_axis_tvalid falls there.
    2. The clk_pkt side clears its pointers and acknowledges through a synchroniser. The clk_core side clears its own pointers
       when the acknowledgement arrives. While the handshake runs, neither side acts on the pointers it receives.
    3. The output path stays in reset until the handshake has completed and both resets are released. Release restarts with
       the output frame that NILTAVA-DEMOD interface, Resets, gives. Decisions that fall due before then, and read-back answers,
       are dropped. The answer buffer is emptied at once, and the queue when the pointers are cleared.

    A packet reset needs no handshake. It clears the pointers of both sides at once, those of the clk_core side through a reset
    synchroniser of its own. A second synchroniser, shared with rst_core_n, empties the answer buffer and stops release. The
    reader then waits until the stop request has fallen.

    A reset must stay low for at least 3 clk_pkt cycles plus 3 clk_core cycles. The request needs up to 3 cycles of the
    receiving clock to be captured (one cycle to the first sampling edge and two synchroniser stages), and the acknowledgement
    needs up to 3 cycles of the first clock to return. With 3 x 16.0 ns + 3 x 9.766 ns = 77.3 ns, the minimum is 80 ns. Every
    core reset of that length completes the handshake while it is still asserted, so it ends in the same state whatever the
    phase of the clocks. Both clocks must run during a reset.

Scan
    Every flop is on a scan chain. There are eight chains. Chains 0 to 6 hold the clk_core flops and chain 7 the clk_pkt flops,
    so no chain mixes clocks and none needs a lockup latch. The layout flow swaps the flops to scan flops after the floorplan
    and stitches the chains by location after global placement, with lengths balanced within each clock. No chain ends on a
    synchroniser's first stage. scan_en has its own buffer tree. test_mode bypasses the reset synchronisers, so the resets act
    straight from their ports during test. Shift and capture run both clocks at 25 MHz.

Clock gating
    Each lane runs on a clock_gate wrapper (sky130_fd_sc_hd__sdlclkp, with SCE tied to scan_en so that every gate passes the
    clock during shift). A lane stops only when every channel it serves is disabled, its pipeline has drained (WRITEBACK_SLOTS
    lane slots plus one frame after its last enabled slot) and no lane-state read is pending. The Viterbi unit inside each lane
    has a gate of its own, enabled by the FEC bit of the slot. The output unit writes the zero halves of a stopped lane's
    channels itself.

Timing budget at the aged slow corner
-------------------------------------

The budget uses figures from the aged slow Liberty. A scan flop (sdfxtp) has about 0.83 ns from clock to Q and up to 0.51 ns of
setup, a full adder or a mux4 takes about 1.2 ns, and a buf_8 driving 500 um of met3 (about 0.1 pF) about 0.45 ns, so buffered
wire costs about 0.9 ns a millimetre.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Path
     - Derivation
     - Budget
   * - Register to register
     - 9.766 period - 0.293 uncertainty - 0.83 clock to Q - 0.51 setup = 8.13 ns, less about 0.6 ns of the 5% derates on
       data and clock.
     - 7.5 ns of logic and wire
   * - SRAM dout to capture register (estimate)
     - 4.883 from the falling edge - 0.58 macro arc (0.529 ns at most in its view, plus the 10% derate) - 0.51 setup - 0.293
       uncertainty. The capture registers sit within 100 um of the pins, because the view's table ends at 28 fF of load.
     - 3.5 ns of wire and skew
   * - Register to SRAM address and data (estimate)
     - Full period less 0.83 clock to Q, 0.11 macro setup (0.103 ns plus 10%), uncertainty and derates. Strong drivers within
       100 um of the pins hold the slew down. The pins' own 0.04 ns limit is met by no cell and is listed as a macro pin
       exception.
     - about 8 ns
   * - s_axis to input register
     - 9.766 - 3.9 input delay - 0.293 uncertainty = 5.57 ns, less the register's setup. The input registers sit at the west
       edge.
     - 5.0 ns
   * - Output register to m_axis
     - 16.0 - 7.2 output delay - 0.48 uncertainty = 8.32 ns, less the register's clock to Q. The output registers sit at the
       east edge.
     - 7.5 ns
   * - Crossbar
     - Capture register, mux4 and about 2 mm of buffered wire to the lane's input register: 0.83 + 1.2 + 1.8 + 0.51 + 0.293.
     - about 4.6 ns used of 9.77
   * - Stager broadcast
     - Capture register, bank select and up to 2.5 mm of buffered wire: 0.83 + 0.6 + 2.25 + 0.51 + 0.293.
     - about 4.5 ns used of 9.77

Port budgets count from the mean arrival of each clock at the registers, so the clock tree's insertion delay is not part of
them. The SRAM dout path starts from the falling edge at the macro's clock pin, so any duty-cycle distortion of the tree comes
out of its 3.5 ns. Multipliers are pipelined over two stages and an add-compare-select takes one cycle. Placed timing with scan
flops, clock gates, derates and uncertainty must reach a worst setup slack of -0.49 ns (5% of the period) or better before the
floorplan is final.

Floorplan
---------

Outline
    =========================================  =========
    Item                                       Area
    =========================================  =========
    Six 32x512 macros, 683.1 x 416.54 um       1.707 mm2
    Four 8x1024 macros, 455.3 x 446.46 um      0.813 mm2
    One 32x256 macro, 479.78 x 397.5 um        0.191 mm2
    Standard cells with taps, routed           1.52 mm2
    Total at 55% utilization                   7.69 mm2
    =========================================  =========

    Utilization counts the SRAMs and the placed standard cells with taps, without fill or decap, over the whole outline. The
    first cut took 1.0 mm2 of cells (an estimate before synthesis) and gave 3,180 by 2,120 um. At RTL freeze the outline was
    computed again from the routed block: route9 held 1.438 mm2 of cells without taps and about 0.07 mm2 of taps, so the die
    is 3,392 by 2,261 um (7.669 mm2) at 1.5:1 along the data flow. The floorplan check holds the routed design to 55% within one
    point. The columns keep the widths below, and the lane column takes the added width.

Columns
    Every macro has pins on all four edges, with port 0 data and a few address bits of both ports on the south, port 0 control
    on the west, port 1 data on the north and port 1 control on the east. Every macro edge therefore faces a channel of at least
    80 um or an area of cells. Five columns follow the data flow. Their widths come from the macro sizes, and the lane column
    takes the rest.

    .. list-table::
       :header-rows: 1
       :widths: 10 18 72

       * - Column
         - x (um)
         - Contents
       * - Input
         - 0 to 587
         - An 80 um strip at the west pins for the input registers and the configuration decode. The two stager banks turned
           R270 (416.54 wide, 683.1 high) at x 90.1 to 506.7, stacked with three 80 um channels (1,606 um). An 80 um channel to
           the east.
       * - Context
         - 587 to 1,350.1
         - Four context banks in R0 at x 587.0 to 1,270.1, stacked with five 80 um channels (2,066 um). An 80 um channel to the
           east. The stager broadcast crosses in these channels.
       * - Lanes
         - 1,350.1 to 2,166.7
         - Four lanes stacked (817 um wide), with the crossbar multiplexers along both sides.
       * - Survivor
         - 2,166.7 to 2,821.7
         - Survivor banks 0 to 2 in R0 at x 2,246.7 to 2,702.0, stacked with four 80 um channels (1,659 um). A 120 um channel to
           the east, because the pin edges of both columns face it.
       * - Output
         - 2,821.7 to 3,392
         - Survivor bank 3 and the reorder buffer above it, in R0 at x 2,821.7, stacked about the middle of the column with 80 um
           channels (1,084 um). Then an 80 um strip at the east pins for the clk_pkt logic and the output registers, which is
           also the channel of the macros' east edges.

    R270 turns the stager banks' south edge (port 0, input writes) to the west strip and their north edge (port 1, broadcast
    reads) to the east channel. Note that R90 would do the opposite. Four survivor banks with five channels would need 2,186 um,
    more than the height, so bank 3 moves to the output column. Keeping it near the middle of the column holds its crossbar to
    the lanes to about 2 mm. The lane column is the densest area. The lanes' cells (about 0.88 mm2 of the 1.0 mm2, an estimate)
    fill it to about 59%, and placement may spread them into the neighbouring channels.

Rows and blockages
    Rows beside a macro are either at least 14 um high or blocked, because shorter rows get no tap cells. A macro that would
    leave such a row at the core edge is placed flush with the edge. The mouths of the channels between macros get soft
    placement blockages, so that the placer does not crowd them and global routing does not overflow there.

Pins
    =========================================  =====  ==============================  =====
    Pins                                       Count  Edge                            Layer
    =========================================  =====  ==============================  =====
    s_axis_tdata, tuser, tvalid, tlast         42     west, beside the input strip    met3
    m_axis_tdata, tuser, tvalid, tlast         36     east, beside the output strip   met3
    clk_core                                   1      south, centre (x about 1,696)   met4
    clk_pkt                                    1      south, below the output column  met4
    rst_core_n, rst_pkt_n, test_mode, scan_en  4      south                           met2
    scan_in, scan_out                          16     south                           met2
    =========================================  =====  ==============================  =====

    The clock pins are on met4, so that the trunk rule holds from the port on (see Clock structure). The other south pins can
    use met2.

Layers
    Signals route on met1 to met4. met5 carries only the power straps and the clock trunks. The SRAMs obstruct met1 to met4, so
    met5 crosses them.

Power
-----

The grid has met1 rails along the rows, met4 vertical straps and met5 horizontal straps. The met5 straps cross the SRAMs and
join their vccd1 and vssd1 rails on met4 through vias. The block's supply pins are its met5 straps where they meet the west and
east edges, and the static IR drop is judged with the supply fed there only.

The met5 straps alternate VGND and VPWR every 84 um, except beside the clock ribs (see Clock structure). Each rib line has a
corridor of 31 um on either side that holds no met5 of the grid, so that the rib's trunk nets can run at twice the width and
spacing, and a strap that would fall in it is laid 35.8 um from the rib line instead. The met4 straps in a channel between two
stacked SRAMs end at the SRAMs, so a channel that no met5 strap of a net crosses gets a short met5 strap of that net. Beside a
rib it lies at the channel's edge, 34 to 41 um from the rib line. The power grid stage fails if any met5 shape of the grid lies
in a corridor. Every SRAM keeps at least the via arrays to its rails that the regular pattern gives it.

A channel strap ends in the channel's mouth on the full-height met4 mouth strap of its net (VGND at x 1,284.52 to
1,285.72 um for the context channels, VPWR at x 2,754.52 to 2,755.72 um for the survivor channel). Its end via is its only
joint at that end, so the end stays where it is, and the trunk keeps clear of it instead: no trunk wire may come within
3.2 um of a channel strap's end, so a trunk wire's centre line stays 4.8 um (the spacing plus half the trunk's width) from
the end and from the strap's edges near it. On release 1.3 the routing stage's widening rounds met three strap ends in this
way and tapered the trunk there. Release 1.4 moved those three trunk nets by a metal-only ECO and left the grid as it was
(NILTAVA-DEMOD run records, Metal ECO for release 1.4).

A met5 obstruction over each channel strap's end zone, from the end to 3.2 um past it and 3.2 um above and below the
strap's edges, laid by the power grid stage and removed by the routing stage after the trunk's widening rounds, would keep
the trunk's steps out of the zone from its first route. Release 1.5's layout, a new base, has no trunk piece off the rule
without it, so the power grid stage is unchanged and the zone stays a rule that no check measures.

The specification sets each SRAM at 8 mW (an estimate), 88 mW for the eleven. The plan took the cells at about 62 mW, so it
sized the grid for about 150 mW, or 83 mA at 1.8 V. Each rail may drop 2% (36 mV). The grid was sized for 1.5% (27 mV) at
that power, which left 0.5% for the error in these estimates.

The sustained workload draws 410.0 mW, or 228 mA (sign-off power on test=workload at the typical corner, release 1.0 run).
It is an estimate, because each SRAM counts only its Liberty pin power and the specification's 8 mW. The groups are the
power report's, with the combinational group split by cell name:

========================================  ===========  ===========
Group                                     Plan (mW)    Workload (mW)
========================================  ===========  ===========
SRAMs (Liberty pins, plus 8 mW each)      88           140.7
Registers                                 \-           115.5
Clock tree and clock gates                \-           85.7
Logic                                     \-           33.9
Repair buffers                            \-           33.6
Port, scan_en, hold and antenna cells     \-           0.6
Standard cells together                   62           269.3
Total                                     150          410.0
========================================  ===========  ===========

Most of the cells' excess is the clocking of 24,539 registers at 102.4 MHz. With all 128 channels running, every lane is
busy in every slot, so the lane clock gates never close on the workload, and the registers and the clock tree draw
201.2 mW, three quarters of the cells' power and more than three times the plan's figure for all cells. The SRAMs' Liberty views add 52.7 mW of pin power to the 88 mW of the specification.

The drop stays far below the plan all the same. Sign-off ir, with every instance at its workload power, gives 0.257%
(4.62 mV, at context bank 1) on VPWR and 0.223% (4.02 mV, at survivor bank 2) on VGND, against 2% a rail, so 1.74 and 1.78
points of the limit are left. A static drop grows with the current, so the grid would reach 2% at about 7.8 times the
measured current. The strap estimate below was therefore pessimistic: scaled to 410 mW it would give about 38 mV in the
met5 straps alone.

Current flows from both edges along the met5 straps to the middle, where the lanes draw most. Spreading each SRAM's current over
its column and most of the cell current over the lane column, the drop in the straps is about 1.13 mV x 1,000 um / W, where W is
the total met5 width of one rail across the height. For 1.0% (18 mV) in met5, W must be at least 63 um. The met4 straps carry
current for at most half a met5 pitch, and the met1 rails between two met4 straps, so they and the vias take well under 0.5%.

=====================================  ==========  ==================================================
Part (estimate)                        Budget      Condition
=====================================  ==========  ==================================================
met5 horizontal straps                 1.0%        at least 63 um of met5 a rail across the height
met4 straps, vias and met1 rails       0.5%        met4 strap pitch at most 100 um
Margin for the power estimates         0.5%
Limit of the specification             2.0%
=====================================  ==========  ==================================================

Whatever strap pitch you choose, keep at least 63 um of met5 a rail. For example, 3.2 um straps with one power and one ground
strap every 84 um give each rail about 81 um of met5 and about 14 mV (0.8%) of drop in the straps at 150 mW (an estimate).
At the workload's 228 mA each edge feeds about 114 mA a rail.

Clock structure
---------------

clk_core enters at the south centre, in the lane column, and its trunk is drawn on the floorplan, not as a regular H-tree,
because a regular tree would put branches and taps on the context and survivor banks. The clock tree stage places every cell of
the tree by script, from the SRAM positions that it reads from the layout. Every cell of the tree is a clkbuf_16 unless the table
says otherwise:

=============  =====  ===========================================================================================
Level          Count  Placement and load
=============  =====  ===========================================================================================
Pin buffer     1      Beside the clk_core pin. Drives the met4 spine straight north to the centre buffers
Centre buffer  2      On the spine 150 um south of the middle rib, one for the south half of the spine drivers and
                      one for the north half
Spine driver   11     One a side and rib, at the middle rib (the north strip's 300 um and the south strip's 400 um
                      towards them), with a second beside it for a side of more than eight rib drivers (the middle
                      rib's east side). Drives the spine to the rib
Rib driver     52     At the spine, three taps of one site at most each (on the middle rib, 250 um out along it for
                      sites more than 500 um from the spine). Drives the met5 rib out to its taps, at most about
                      700 um
Far repeater   19     Halfway between its rib driver and a tap site more than 700 um from the spine (600 um on the
                      strips), in place of the rest of the rib. Where that point falls on an SRAM, 30 um clear of it
                      on the spine side
Tap            134    In the rows along the ribs, three heads at most, within 800 um of wire. A site on the spine has
                      its taps 60 um from it towards their heads
Head           339    At the middle of its sinks: two clkbuf_16 (free registers), one at a far site, with two
                      second ones beside the first for more than 96 pins, or a copy of the lane gate (sdlclkp_4)
                      with a clkbuf_16 behind it, two beside it for more than 96 pins (gated registers). At a far
                      site a lane head's gate copy drives its leaves itself
Leaf           1,281  At the middle of up to 24 clock pins within 150 um, or beside a single SRAM clock pin; under
                      a Viterbi head, a copy of the Viterbi gate beside up to six registers (168 copies)
=============  =====  ===========================================================================================

The ribs lie on the two strips and on the three channels between the context banks. Taps are offered at seven columns (the
channel between the stager and the context banks, two thirds across the context column, three places across the lane column,
the survivor column's middle, and the channel between the survivor and output columns) and dropped where they would fall on an
SRAM. The spine stands above the clk_core pin. A rib driver's net stays within about 700 um, which keeps its slew near
0.35 ns at the aged slow corner, so the sites farther out (the input channel and the survivor and output columns) hang on a
repeater halfway. The strips' ribs run over rows of cells, where met5 reads more capacitance, so on the strips the sites
beyond 600 um (two thirds across the context column) are far too. A far site's heads give up one cell: a free head has one
clkbuf_16 instead of two, and a lane head's gate copy drives its leaves with no buffer behind it. Such a lane head has at
most 72 pins (three leaves) within 160 um, because a gate copy that drove four leaves over 47 fF read 0.398 ns. Viterbi heads keep off far sites. Every register and SRAM clock
pin therefore lies eight cells from the port.

The middle rib crosses the spine where both centre buffers, the spine drivers and the middle rib's own drivers stand, and the
trunk wires there jog around one another on met4. Its drivers for sites more than 500 um out therefore stand 250 um along the
rib, on the short net of its spine drivers, and the taps of every site on the spine stand 60 um from it towards their heads,
so that their nets leave the crossing in different directions rather than along the rib beside its drivers. A far repeater whose halfway point falls on an SRAM is kept 30 um clear of it,
outside the strip of input buffers and crossbar wires in front of the SRAM's pins, and the met5 wire over the SRAM is left
to the repeater's own net.

Every register and SRAM clock pin is sorted to its nearest tap site. The lane clock gate is copied to every head of its
registers, so that the trunk carries the free clock and every gate sits among its registers, and the Viterbi gate is copied
beside its registers in the same way. A head holds eight leaves at most and its pins span at most 320 um. Each SRAM clock pin
hangs on a leaf of its own, at the same depth as the registers that it exchanges data with.

Heads near the spine are reached sooner than those at the ends of the ribs, and a gate copy is slower than a clkbuf_16. The stage
therefore balances the heads, on routed wires extracted as sign-off extracts them: each head whose leaves are early gets a chain of delay cells at its input (a clkbuf_16 at the trunk
end, because the small input gate of a delay cell at the end of a long wire breaks the antenna rule, then clkdlybuf4s cells).
Both rounds go by a trial route of the whole design, which is taken back. The first fills 70% of each head's gap, and the second
measures what the chains gave and fills the rest, never asking more than the chain cells' listed delays, so that a head ends a
little early rather than late and the latest head stays the latest. The trials hold every net but the trunk on met1 to met4,
as the routing stage does, because signals on met5 in a trial made the trunk detour there. After each round the stage writes
every head's aim, its trial arrival plus the chain that the round added, with its place and leaf pins
(build/cts/balance_round_N.txt), and the own skew check reads the routed heads against it. The tree builder is not used, because at this size it built
12 to 13 levels and 5.47 ns of insertion delay after routing.

Every clock net that drives a clock buffer, inverter or clock gate is a trunk net, and only the leaf nets, which drive registers
and macro clock pins alone, are not. Trunk nets run on met4 or met5 at twice the minimum width and spacing (met4 0.6 um wide and
0.6 um apart, met5 3.2 um wide and 3.2 um apart). The power grid keeps 31 um either side of every rib line free of met5
(see Power), and a rib's nets and its tap and head nets spread over that corridor and the rows beyond it.

The trunk is drawn before any signal net is routed, so that the signals route around a finished trunk:

1. Trunk nets whose global route runs more than 1.2 times as far as a straight trunk (and 4 gcells more) get guides along
   the tree's geometry instead: a met5 corridor seven gcells high at the driver's height, or a met4 corridor on its
   column, with a branch to each pin. The global router keeps no net on met5 over an SRAM and moved trunk nets down to
   met1 and met3, so a rib that crosses an SRAM was guided round it through the channel below.
2. A first detailed route takes the trunk nets first, then the rest. The router draws a trunk net at the default width near its
   pins and wherever it cannot keep the rule (a tapered path).
3. Every other net's wire is removed. Trunk nets that the first route led below met4 away from their pins are routed again on
   met4 and met5 alone.
4. In up to six rounds, every tapered met4 and met5 path is widened to the rule, and the router, with the trunk alone and the
   other nets held out, mends the markers that this leaves by moving trunk wires. A path stays tapered in the rounds where it
   met other metal in an earlier round. A last widening then takes every tapered path. A trunk net that it puts against a
   supply is routed again with the supplies' shapes near its pins covered by the rule's extra spacing and half its extra
   width, because the router keeps only the least spacing to fixed wires, and a signal net that it meets (in the ECO, which
   draws with the signals in place) loses its wire for the signal route. Only a path that still meets a marker is tapered
   again.
5. Trunk nets over an antenna ratio are mended with the trunk alone (tapered again near the pin, routed again, or given a
   diode at the pin, because no layer above met5 can carry a bridge).
6. The other nets are routed with met4 as the top layer around the trunk, which is held for the call. Each widened met4 and
   met5 piece is covered for the call by an obstruction one spacing wider on each side, so the signals keep the double
   spacing.

The ECO draws again, in the same way, every trunk net whose wire it removes, and routes its other nets around the held trunk.
The balance trials of the clock tree stage route as the routing stage does, so the heads are balanced on the trunk's final form.
The clock trunk report measures the layer and width of every piece of every trunk net against the rule. Below met4 a piece
counts as pin access when it lies within 10 um of a pin of its net, where the router must leave the trunk layers to reach the
pin's own layer. On release 1.6's layout it finds no piece off the rule. The report does not measure spacing. The router's
rule check warns of 16 places where metal lies inside a trunk net's doubled spacing on release 1.6 (267 on release 1.5,
27 on releases 1.3 and 1.4), and ``make trunk-spacing`` lists 20, 13 of them met5 wires of two trunk nets on
neighbouring tracks (NILTAVA-DEMOD project checks, Trunk spacing).

While clk_core's arrivals on the routed tree spread more than 0.55 ns, the ECO stage steps the last delay cell of the
latest head's balance chain one size down, or takes out a clkbuf_2, and takes no step that would put the head more than
50 ps before the earliest arrival (NILTAVA-DEMOD project checks, ECO stage). A step is 0.13 to 0.33 ns. On release 1.6
the routed spread was 0.507 ns and it took none. The ECO also draws again a trunk net over 0.33 ns whose route runs more
than 1.5 times the tree's length and that no larger cell can help (one rib net on release 1.6).

clk_pkt enters at the south edge below the output column. Its pin buffer drives one tap at the middle of its 172 sinks, which
drives the leaves through buffers of three loads each, under the same trunk rule. The output column's SRAMs block met4 on
the straight way from the pin to the tap, so the feed runs up the channel east of the column through repeaters at most
700 um apart, and the top buffers east of the column hang on the last repeater instead of the tap. The packet reset synchronizer stands
about 700 um south of the other sinks, and every buffer on its branch drives a long net, so the buffers that drive the
leaves are balanced as heads against the latest of clk_pkt, in the same rounds as clk_core's heads.

==================================  ==========================  =============  ===================================================
Figure                              Target                      Limit          Reason for the target
==================================  ==========================  =============  ===================================================
Slew at register and SRAM clock     0.24 ns                     0.35 ns        Sign-off holds clock pins to 150 ps at the typical
pins, aged slow corner                                                         corner, which reads about 1.65 times faster
Slew at the tree's own pins, aged   0.30 ns                     0.35 ns        Margin for the spread between extractions
slow corner
Skew                                within 0.6 ns with margin   0.6 ns         Chains come in steps of about 0.1 ns
Insertion delay                     4.3 ns                      4.5 ns         Margin for the spread between extractions
==================================  ==========================  =============  ===================================================

The plan's 3.8 ns of insertion delay assumed five trunk stages of 80 fF. The routed trunk wires read about 0.2 fF/um, so a
clkbuf_16 that drives 700 um of trunk sees about 0.15 pF and takes about 0.45 ns, and eight cells with balancing come to about
4.2 ns. The clock closure runs (runs/closure.rst) give the figures of each step.

An SRAM clock pin on a tap would sit two levels and a gate ahead of its registers, 0.5 to 0.8 ns of skew, so it hangs on a leaf
like them. The port registers at the west and east edges hang on leaves of equal depth too, because sign-off holds the
registers on each port's paths to within 2% of the period or 300 ps of their mean arrival.
