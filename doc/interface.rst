NILTAVA-DEMOD interface
=======================

NILTAVA-DEMOD takes channelized samples of 128 MR-FSK channels on s_axis in the clk_core domain and returns decisions and read-back words on m_axis in the clk_pkt domain. This page gives everything that is seen at the ports and in the registers. The frame, the schedule and the lane arithmetic are in the specification.

Ports
-----

========================  =====  =====  ========  =====================================================
Port                      Dir    Width  Clock     Function
========================  =====  =====  ========  =====================================================
clk_core                  in     1                core clock, 102.4 MHz
clk_pkt                   in     1                packet-engine clock, 62.5 MHz, asynchronous to clk_core
rst_core_n                in     1                core reset, low active, asynchronous assertion
rst_pkt_n                 in     1                packet-side reset, low active, asynchronous assertion
s_axis_tdata              in     32     clk_core  sample or configuration word
s_axis_tuser              in     8      clk_core  [6:0] channel, [7] configuration word
s_axis_tvalid             in     1      clk_core  word present
s_axis_tlast              in     1      clk_core  last word of a frame (word 511)
m_axis_tdata              out    32     clk_pkt   decision pair or read-back word
m_axis_tuser              out    2      clk_pkt   word type
m_axis_tvalid             out    1      clk_pkt   beat present
m_axis_tlast              out    1      clk_pkt   last beat of a packet
test_mode                 in     1                test mode, low in operation
scan_en                   in     1                scan shift enable, low in operation
scan_in                   in     8                scan chain inputs
scan_out                  out    8                scan chain outputs
========================  =====  =====  ========  =====================================================

Neither stream has tready. The channelizer never waits, and the packet engine takes every beat.
The parameter LANES (2 to 4, default 4) sets the number of detector lanes, and the block serves channels 0 to 32 x LANES - 1.
Chains 0 to 6 are clocked by clk_core and chain 7 by clk_pkt. In operation scan_out follows the last flop of each chain and carries no meaning, so it must not be checked outside test mode.

Input stream
------------

The input is counted in frames of 512 clk_core cycles. Word k of a frame (k = 0 to 511) is sample k div 128 of channel k mod 128, so the four samples of a channel arrive 128 cycles apart and the first sample of every channel arrives in the first quarter of the frame.
The block counts cycles, not beats: a cycle with s_axis_tvalid low still takes its slot, and its sample is taken as zero.

============  ====================================
tdata bits    Sample word (tuser[7] = 0)
============  ====================================
[7:0]         I of antenna 0, two's complement
[15:8]        Q of antenna 0
[23:16]       I of antenna 1
[31:24]       Q of antenna 1
============  ====================================

s_axis_tuser[6:0] must equal k mod 128. The block uses its own count, and a mismatch on a valid word sets the status bit align_error.

Alignment. After rst_core_n the block is unaligned and ignores every word. The first valid word with s_axis_tlast high marks word 511, and the next cycle is word 0 of frame 0. Every slot that starts in frame 0 is issued. From then on the count runs freely. A valid tlast at any other count is a realignment. It sets align_error and realigns the count, so the next cycle is word 0 of a new frame. You may cut a frame at any word, with any channels enabled, and another realignment may follow in the next cycle.

Realignment. Every channel that is enabled at the cut restarts from its configuration. Its first slot after the cut is an initializing slot, exactly as after the write that enables it (see Configuration words), and it keeps its rate, index, fec and sfd_search settings and its pair phase, including a pair phase that a lane wrote before the cut. Slots that would start in the first 34 words of the new frame are not issued, so the channels of those slots initialize in the frame after. A disabled channel stays disabled, and configuration words in those 34 words are taken as at any other time.

Slots that started before the cut are dropped and write nothing after it. Let D be the number of cycles from the start of a slot to the cycle of the tlast. A slot with D of 79 or more has finished. A slot with D from 64 to 78 has written context words 0 to D - 64 and the survivor bytes of the same write cycles, and its decision and pair-phase update are dropped. A slot with a smaller D writes nothing. A channel that is disabled at the cut can therefore hold context words of two slots until it is enabled again.

A realignment also stops the output path as a core reset does. Decisions of frames released across it are dropped, and release restarts with output frame F + 3 for a cut in frame F. Release restarts at the schedule frame, about 30 cycles before word 0 of the restart frame, and answers from then on are sent (see Resets). Each channel then runs as one enabled at its initializing slot, so no decision leaves before output frame F + 63. A lane-state read that is still pending at the cut is dropped (see Read-back words).

Configuration words
-------------------

A valid word with tuser[7] high is a configuration word. It takes the slot of the channel in tuser[6:0], and that channel's sample in this slot is taken as zero. The opcode is in tdata[31:28].

======  ======================  =========================================================================
Opcode  Request                 Fields
======  ======================  =========================================================================
1       write channel           [5:0] new channel configuration of channel tuser[6:0]
2       read channel            none
3       read lane state         [4:1] context word (0 to 15), [0] half (0 low, 1 high)
4       write global register   [21:16] address, [15:0] data
5       read global register    [21:16] address
other   none                    ignored, and sets status bit bad_opcode
======  ======================  =========================================================================

Channel configuration (6 bits a channel, cleared by rst_core_n):

===  ===========  ==============================================================
Bit  Name         Meaning
===  ===========  ==============================================================
0    enable       1 runs the channel
1    rate         0 for 200 kbaud, 1 for 100 kbaud
2    index        modulation index, 0 for 0.5, 1 for 1.0
3    fec          1 decodes the K=4 rate-1/2 code
4    pair_phase   starting pair phase of the code (see the specification)
5    sfd_search   1 lets the lane set the pair phase from the start-of-frame delimiter
===  ===========  ==============================================================

Channels are configured while idle: write rate, index, fec, pair_phase and sfd_search with enable low, then set enable. A write takes effect in the register at once. The channel's slots take the configuration as it stood 5 cycles before they start. The slot that processes the samples of frame g starts 31 cycles before word 4 s(c) of frame g + 1, where s(c) = 4 (c div LANES) + c mod LANES is the channel's issue slot. A configuration word is therefore always seen by the slot that processes its own frame, and also by the channel's slot for the frame before when it arrives 5 or more cycles before that slot starts.
When enable rises, the first slot that sees it writes start values into all 16 context words and produces no decision. Processing starts with the next frame's samples. A realignment restarts every enabled channel in the same way. When enable falls, the channel produces no decision from its next slot on, and the decision of its slot that started in cycle t0 is dropped when the write comes in cycle t0 + 78 or earlier.
A write or a read of a channel that the build does not serve (channel 32 x LANES or above) changes nothing. A read of one is answered with kind not_served.

Global registers
----------------

========  ===========  ======  ================================================================
Address   Name         Access  Content
========  ===========  ======  ================================================================
0x00      id           R       0x4E44
0x01      build        R       [3:0] LANES, [15:8] number of served channels
0x02      status       R/W1C   [0] align_error, [1] readback_overflow, [2] bad_opcode, [3] read_refused
0x03      sfd          R/W     start-of-frame delimiter, first bit in bit 15, reset value 0x904E
0x04      frame        R       number of the request's input frame, low 16 bits (a read in word 511, or in a word whose tlast realigns the input, returns the next one)
========  ===========  ======  ================================================================

Writes to read-only or unused addresses are ignored. A read of an unused address returns 0.

Output stream
-------------

m_axis_tuser gives the type of each beat.

=====  ===========  ============================================
tuser  Type         Packet
=====  ===========  ============================================
0      decision     one packet an output frame, tlast on pair 63
1      read-back    one beat, tlast high
=====  ===========  ============================================

Decision words. Word i of an output frame (i = 0 to 63) carries channel 2i in tdata[15:0] and channel 2i+1 in tdata[31:16]. Each half is:

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
[15]     valid       1 when the half holds a decision
[14]     fec         1 for a decoded bit, 0 for a channel bit
[13]     rate        the channel's rate setting
[12:10]  confidence  0 (least) to 7 (most), from the soft value
[9]      bit         the decided bit
[8]      reserved    0
[7:0]    frame       number of the frame that held the symbol's first sample, modulo 256
=======  ==========  =================================================================

A half is invalid (all zero) when its channel is disabled or not served, or has no decision in that output frame (the odd coded symbol of a pair with FEC, the second frame of a 100 kbaud symbol, the first slots after enabling). A word with two invalid halves is not sent, except word 63: once any word of an output frame has been sent, word 63 is sent and carries tlast. An output frame with no valid half sends nothing.

Latency. Every decision leaves exactly L = 31,744 clk_core cycles (62 frames) after the first sample of its symbol, plus at most one clk_core cycle for the pair, plus the crossing into clk_pkt and the output pipeline (five to nine clk_pkt cycles, which is at most 15 clk_core cycles) and at most one clk_pkt beat behind a read-back word. Every decision therefore leaves between L and L + 18 clk_core cycles after its symbol's first sample. The bench measures the largest such time, which must stay below 32,768 cycles. For a decoded bit, the symbol is the first coded symbol of its pair.

Read-back words. Every read request gives exactly one read-back beat within two frames, unless an output stop or a request rate above the limit drops it:

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
[31:30]  kind        0 channel configuration, 1 lane state, 2 global register, 3 not_served
[29:23]  channel     channel of the request (0 for a global register)
[22:17]  address     {word, half} of a lane-state read, the address of a global read, 0 for a channel read
[16]     refused     1 when a lane-state read was refused (see below)
[15:0]   data        the value, zero when refused or not served
=======  ==========  ================================================================

A channel or global read is answered at once, and so is a lane-state read that is refused or that names a channel the build does not serve. Any other lane-state read waits for the first slot of its channel that starts in the cycle of the request or later, and is answered with the half of context word w as it stands at the start of that slot. The slots that a realignment leaves out answer no lane-state read, so a request for one of their channels waits for the channel's slot in the next frame.

Every answer has an answer cycle A, which sets its place in the read-back path. For an answer given at once, A is the cycle in which s_axis carries the request. For a lane-state read answered by a slot that starts in cycle t0, A is the first cycle from t0 + 4 + w on in which s_axis carries no read request (opcode 2, 3 or 5). Read-back beats leave in the order of their answer cycles, which for lane-state reads need not be the order of the requests.

One lane-state read can be pending in the block. It is pending from the cycle of its request through cycle A + 1. Another lane-state read of a served channel that arrives in this span is answered at once with refused set, and sets read_refused in status. The first one that arrives in cycle A + 2 or later is accepted. A tlast that realigns the input in a cycle of the span drops the pending read, which then gets no answer and sets no status bit. This includes a lane-state read that arrives in the cycle of the tlast itself, and a lane-state read that arrives in the next cycle is accepted.

Read-back path. Every answer enters an answer buffer of 20 entries in clk_core cycle A + 4. In every cycle in which the buffer holds an answer that entered in an earlier cycle, it hands its oldest one to the read-back queue, except in the cycles in which s_axis carries a word whose index is 3 modulo 4 (in cycles X + 1 and X + 2 after a realignment in cycle X, the index that the word would have had without the cut), because those cycles write decisions into the reorder buffer. Let P be the cycle in which an answer is handed on. The queue holds 128 words. The clk_pkt side can take the answer from the third clk_pkt edge after the end of cycle P + 2. On each clk_pkt edge at which no decision packet is open and no released decision word waits or is being read, it takes the oldest queued answer. The beat's m_axis_tvalid rises on the third clk_pkt edge after the one that takes it, and the queue word is free again from the third clk_core cycle that begins after the edge on which tvalid rises. Where edges of the two clocks nearly coincide, a crossing can take one edge more.

Pair i of an output frame is released in the cycle in which s_axis carries word 2i of the input frame, and each of the 64 words is read on clk_pkt even when it is not sent. In every frame in which release runs, answers therefore wait from the third clk_pkt edge after the end of the cycle of word 0 until the seventh clk_pkt edge after the end of the cycle of word 126.

An answer is dropped, and readback_overflow in status is set, when it enters the answer buffer while all 20 entries are taken (even if the buffer hands one on in the same cycle), or when it is handed on in a cycle in which all 128 queue words are taken. A drop in cycle D (A + 4 or P) is reported by a status read that arrives in cycle D or later. A status write that clears readback_overflow and arrives before cycle D leaves the bit set.

At most 64 read requests may arrive in any 512 consecutive cycles. Within this limit the buffer holds at most 18 answers and the queue never fills, so no answer is dropped. While requests arrive above the limit, an answer to any request, also one within the limit or made before the burst, can be dropped. Read requests in every cycle add one answer to the buffer every four cycles, so after about 80 cycles it drops one answer in four. The queue fills when answers are handed on faster than the clk_pkt side takes them.

An output stop empties the answer buffer and the read-back queue. Their answers are dropped without setting readback_overflow, and so is every answer that enters the buffer while the output path is stopped. After a tlast that realigns the input in cycle X, the buffer hands no answer on after cycle X + 2 and is emptied at the end of cycle X + 3. The clk_pkt side stops on the third clk_pkt edge after the end of cycle X + 2, m_axis_tvalid is low from that edge, and queued answers whose beat has not left by then are dropped. What each reset does is given in the next section.

Resets
------

Both clocks must run while either reset is low. Each reset must stay low for at least 3 clk_pkt cycles plus 3 clk_core cycles (80 ns). Both resets are released synchronously inside the block. Both must be asserted at power-up, because rst_core_n does not clear the clk_pkt side.

============  ==========================================================================================
Reset         Effect
============  ==========================================================================================
rst_core_n    Clears the input count and alignment, the stager, the channel configuration, the global registers, the scheduler and the lanes. Every channel is then disabled. The answer buffer is emptied at once. The clk_pkt side sees the reset through a synchroniser and stops on the third clk_pkt edge after rst_core_n falls (the fourth when it falls very close to an edge). m_axis_tvalid and m_axis_tlast fall there, m_axis_tdata and m_axis_tuser keep their values, and queued answers whose beat has not left are dropped. No beat leaves until release restarts. m_axis never changes between clk_pkt edges.
rst_pkt_n     Clears the clk_pkt side at once and asynchronously, so m_axis_tvalid, m_axis_tlast, m_axis_tuser and m_axis_tdata are 0 from the moment it falls. It also empties the answer buffer and the read-back queue at once, dropping their answers, and stops the release of decisions on the clk_core side. s_axis, the lanes and the registers run on, status keeps its bits, and no sample is lost.
both          Both of the above.
============  ==========================================================================================

While the output path is in reset, or until release restarts, decisions that fall due are dropped and read-back answers are dropped. Release restarts with the first output frame whose slots were all issued after both sides left reset: output frame 1 after the alignment that follows a core reset, frame F + 2 after a packet reset that ends in schedule frame F (which begins at word 480 of input frame F - 1), and frame F + 3 after a realignment in frame F. The first beat after a reset is therefore a decision word of a whole output frame or a read-back answer to a request made after the reset. Release restarts at the schedule frame, so answers that enter the answer buffer from word 482 of the frame before the restart frame on are kept, which are those with an answer cycle from word 478 on.
s_axis accepts words from the first clk_core cycle after rst_core_n has been released internally (two clk_core cycles after the rising edge): a word in that cycle is counted, and a tlast in it aligns the block.

Where requests meet
-------------------

==========================================  ===================================================================
Case                                        Outcome
==========================================  ===================================================================
Configuration write and the same channel's  A word 5 or more cycles before the slot starts is seen by it,
slot start                                  a later one by the channel's next slot.
Two configuration words for one channel     Each takes its own slot, in arrival order.
Pair-phase update from a lane and a         The update of the slot that started in cycle t0 acts as a write of pair_phase in cycle t0 + 80.
configuration write of the channel          A configuration write in that cycle or later wins, and the update is lost.
Delimiter register write and a slot         A slot that starts in cycle t0 compares its history with the register as it stands after
                                            cycle t0 + 57, for the pair-phase update and the survivor clear alike; a write in
                                            t0 + 58 or later counts from the channel's next slot on.
Lane-state read and the channel's slot      A request in the slot's start cycle or before is answered in it,
start                                       a later one by the channel's next slot.
Lane-state read while another is pending    Answered at once with refused set through cycle A + 1 of the pending read, accepted from cycle A + 2 on (see Read-back words).
Lane-state answer and read requests         The answer cycle A moves past every cycle that carries a read request, and the read stays pending meanwhile.
Channel enabled in mid-frame                The next slot of the channel initializes it, whether that slot is in this frame or the next.
Realignment and a pending lane-state read   A tlast from the read's request cycle through cycle A + 1 drops it with no answer and no status bit. After that its answer is in the read-back path and leaves or is lost like any other beat at the stop.
Realignment and a configuration word        The word is taken as at any other time, also in the 34 words in which no slot is issued.
Context bank ports                          Never one address on both ports in a cycle: a channel's words are read and written once a frame, in slots of the same lane at least 16 cycles apart.
Survivor bank ports                         Never one address on both ports in a cycle: reads and writes of a channel take different stages.
Stager banks                                Frame f is written to bank f mod 2 while frame f - 1 is read from the other.
Reorder buffer across clocks                Decisions of output frame R are written during frame R - 1 into area R mod 2 and read during frame R, so a word is never written while it can be read.
Answer buffer                               Takes one answer a cycle and hands one on in three cycles of four. An answer that finds it full is dropped and sets readback_overflow.
Read-back queue across clocks               Written on clk_core behind its Gray write pointer, read on clk_pkt behind its Gray read pointer. A word is written again only after its beat has left and the read pointer has crossed back. An answer handed on to a full queue is dropped and sets readback_overflow.
Answer drop and a status access             A status read from the drop's cycle on reports it. A clear of readback_overflow that arrives earlier leaves the bit set.
Misnumbered word and a status access        A configuration word whose tuser[6:0] differs from the count sets align_error. A status read in that word reads the bit as it was before it, and a later read sees it set. A clear of align_error in that word may leave the bit set or clear it (the order is free).
==========================================  ===================================================================
