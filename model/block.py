#!/usr/bin/env python3
"""Demodulator block at its ports"""

import lane

FRAME_CYCLES = 512
CHANNELS = 128
DECISION_FRAMES = 61
RESTART_FRAMES = 1

# The slot that processes frame g starts SCHEDULE_LEAD cycles before word 4 s of frame g + 1.
# A configuration word is seen by slots that start CONFIG_DELAY or more cycles after it. A
# lane-state request is answered by the first slot that starts in its own cycle or later.
SCHEDULE_LEAD = 31
CONFIG_DELAY = 5

# A realignment skips the slots that would start in the first REALIGN_SKIP_WORDS words of the new
# frame, and release restarts REALIGN_RESTART_FRAMES frames after the frame that was cut. Every
# enabled channel takes its next slot as an initializing one.
REALIGN_SKIP_WORDS = 34
REALIGN_RESTART_FRAMES = 3

# A slot's survivor bytes and pair-phase update reach the banks and the configuration COMMIT_CYCLES
# after it starts. A cut CUT_FINISHED or more cycles after a slot start leaves the slot whole, and a
# cut D cycles after it, from CUT_FIRST_WRITE on, leaves context words 0 to D - CUT_FIRST_WRITE.
COMMIT_CYCLES = 81

# A slot compares with the delimiter register as it stands after SFD_TAKEN cycles from its start.
SFD_TAKEN = 57
CUT_FINISHED = 79
CUT_FIRST_WRITE = 64

# Read-back path: an answer enters the buffer ANSWER_ENTRY cycles after its answer cycle, and
# answers entering from RESTART_ENTRY_WORD of the frame before the restart frame are kept. Release
# reads pair words up to the cycle of word RELEASE_LAST_WORD.
ANSWER_ENTRY = 4
BUFFER_ENTRIES = 20
QUEUE_WORDS = 128
RESTART_ENTRY_WORD = 482
RELEASE_LAST_WORD = 126

# Clocks of the testbench in ps. A run may move clk_pkt and the reset edges, so the clk_pkt side
# is computed for every pair of clk_pkt phase and reset delay below, and a beat whose outcome
# differs between them is marked optional.
CORE_HALF_PS = 4883
CORE_PS = 2 * CORE_HALF_PS
PKT_HALF_PS = 8000
PKT_PS = 2 * PKT_HALF_PS
PKT_VARIANTS = ([(phase, 0) for phase in range(0, PKT_PS, 500)] + [(5300, 0), (10600, 2500)] +
                [(phase, 2500) for phase in range(250, PKT_PS, 1000)])

# Decision beats: a pair word is released at cycle 2 i + 1 of its frame and leaves m_axis from
# LEAVE_EARLY clk_pkt cycles after that to one clk_core cycle plus LEAVE_LATE clk_pkt cycles after it.
PKT_CYCLES = 16.0 / 9.765625
LEAVE_EARLY = 2
LEAVE_LATE = 10

# Decision beats may still leave this many clk_pkt cycles after an output stop
STOP_LEAK = {"packet": 0, "core": 4, "realign": 5}

OPTIONAL = 1 << 35

OP_WRITE_CHANNEL = 1
OP_READ_CHANNEL = 2
OP_READ_LANE = 3
OP_WRITE_GLOBAL = 4
OP_READ_GLOBAL = 5
READ_OPCODES = (OP_READ_CHANNEL, OP_READ_LANE, OP_READ_GLOBAL)

KIND_CHANNEL = 0
KIND_LANE = 1
KIND_GLOBAL = 2
KIND_NOT_SERVED = 3

ID_VALUE = 0x4E44
SFD_RESET = 0x904E

STATUS_ALIGN = 1
STATUS_OVERFLOW = 2
STATUS_BAD_OPCODE = 4
STATUS_REFUSED = 8


def slot_of(channel, lanes):
    return 4 * (channel // lanes) + channel % lanes


def readback_word(kind, channel, address, refused, data):
    return (kind << 30) | ((channel & 0x7F) << 23) | ((address & 0x3F) << 17) | (refused << 16) | (data & 0xFFFF)


def core_edge(cycle):
    """Time of the clk_core edge that ends a cycle, in ps"""
    return CORE_HALF_PS + CORE_PS * cycle


class Beat:
    """An expected decision beat and the window in which it can leave m_axis."""

    def __init__(self, word, start):
        self.word = word
        self.start = start
        self.early = start + LEAVE_EARLY * PKT_CYCLES
        self.late = start + 1 + LEAVE_LATE * PKT_CYCLES
        self.state = "kept"
        self.final = False


class Answer:
    """A read-back answer and whether it leaves m_axis at each clk_pkt variant (None: either way)."""

    def __init__(self, word, cycle, variants):
        self.word = word
        self.cycle = cycle
        self.sent = [False] * variants


class QueueEntry:
    def __init__(self, answer, cycle):
        self.answer = answer
        self.handed = cycle
        self.take = None
        self.free = None
        self.held = True


class LaneRead:
    """A pending lane-state read: request cycle, binding slot start and answer cycle."""

    def __init__(self, channel, address, cycle):
        self.channel = channel
        self.address = address
        self.word = address >> 1
        self.half = address & 1
        self.request = cycle
        self.start = None
        self.reply = None
        self.answer_cycle = None


class PacketSide:
    """The read-back queue and the clk_pkt side at one clk_pkt phase and reset delay."""

    def __init__(self, index, phase, delay):
        self.index = index
        self.phase = phase
        self.delay = delay
        self.queue = []
        self.blocks = []
        self.last_take = -1
        self.overflow = False

    def edge(self, number):
        return self.phase + PKT_HALF_PS + PKT_PS * number

    def first_edge_after(self, time):
        base = self.phase + PKT_HALF_PS
        if time < base:
            return 0
        return (time - base) // PKT_PS + 1

    def reset_time(self, cycle):
        return CORE_PS * cycle + self.delay

    # Hold answers from the third edge after word 0 until the seventh edge after word 126
    def release(self, start):
        first = self.first_edge_after(core_edge(start)) + 2
        last = self.first_edge_after(core_edge(start + RELEASE_LAST_WORD)) + 5
        self.blocks = [block for block in self.blocks if block[1] > self.last_take]
        self.blocks.append((first, last))

    def next_take(self, entry):
        number = max(self.first_edge_after(core_edge(entry.handed + 2)) + 2, self.last_take + 1)
        for first, last in self.blocks:
            if first <= number <= last:
                number = last + 1
        return number

    # Fix the edges that take answers, up to a time at which every blocking frame is known
    def settle(self, horizon):
        for entry in self.queue:
            if entry.take is not None:
                continue
            number = self.next_take(entry)
            if horizon is not None and self.edge(number) > horizon:
                break
            entry.take = number
            self.last_take = number
            valid = self.edge(number + 3)
            entry.free = (valid - CORE_HALF_PS) // CORE_PS + 4

    def hand_on(self, answer, cycle):
        self.settle(core_edge(cycle))

        # Retire answers whose word is free again
        while self.queue and self.queue[0].take is not None and (self.queue[0].free <= cycle or not self.queue[0].held):
            if self.edge(self.queue[0].take + 4) >= core_edge(cycle):
                break
            entry = self.queue.pop(0)
            entry.answer.sent[self.index] = True

        held = sum(1 for entry in self.queue if entry.held and (entry.take is None or entry.free > cycle))
        if held >= QUEUE_WORDS:
            self.overflow = True
            return
        self.queue.append(QueueEntry(answer, cycle))

    # Stop the clk_pkt side at an edge: tvalid rising before it still leaves
    def stop_at(self, earliest, latest):
        self.settle(self.edge(latest))
        leaving = []
        for entry in self.queue:
            if entry.take is None or entry.take + 3 >= latest:
                entry.answer.sent[self.index] = False
            elif entry.take + 3 < earliest:
                entry.held = False
                leaving.append(entry)
            else:
                entry.answer.sent[self.index] = None
        self.queue = leaving

    def core_stop(self, cycle):
        time = self.reset_time(cycle)
        first = self.first_edge_after(time)
        earliest = first + 2
        if first > 0 and self.edge(first - 1) == time:
            earliest -= 1
        self.stop_at(earliest, first + 2)

    def realign_stop(self, cut):
        self.stop_at(self.first_edge_after(core_edge(cut + 2)) + 2, self.first_edge_after(core_edge(cut + 2)) + 2)

    # A packet reset clears m_axis at once
    def packet_stop(self, cycle):
        time = self.reset_time(cycle)
        self.settle(time)
        for entry in self.queue:
            if entry.take is None or self.edge(entry.take + 4) > time:
                entry.answer.sent[self.index] = False
            elif self.edge(entry.take + 4) == time:
                entry.answer.sent[self.index] = None
            else:
                entry.answer.sent[self.index] = True
        self.queue = []

    def finish(self, end):
        self.settle(None)
        for entry in self.queue:
            if self.edge(entry.take + 4) >= end:
                raise ValueError("read-back answer of cycle %d still queued when the testbench stops (clk_pkt phase "
                                 "%d ps)" % (entry.answer.cycle, self.phase))
            entry.answer.sent[self.index] = True
        self.queue = []


class Channel:
    def __init__(self):
        self.context = [0] * 16
        self.survivor = [[0] * 8 for _ in range(4)]
        self.init = 0


class Block:
    """Cycle model of the block; beats are collected as two ordered streams."""

    def __init__(self, lanes=4, variants=PKT_VARIANTS):
        self.lanes = lanes
        self.served = 32 * lanes
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.slot_channel = {}
        for channel in range(self.served):
            self.slot_channel[slot_of(channel, lanes)] = channel
        self.sides = [PacketSide(index, phase, delay) for index, (phase, delay) in enumerate(variants)]
        self.decision_beats = []
        self.answers = []
        self.packet = []
        self.cycle = 0
        self.pkt_in_reset = False
        self.core_in_reset = False
        self.pkt_reset_frame = None
        self.output_restart = None
        self.restart_pending = True
        self.restart_floor = 0
        self.realign_cut = None
        self.entry_open_until = -1
        self.reset_core_state()

    # Expected streams, with lines that may be missing marked
    @property
    def decisions(self):
        return [beat.word | (OPTIONAL if beat.state == "optional" else 0)
                for beat in self.decision_beats if beat.state != "lost"]

    @property
    def readback(self):
        words = []
        for answer in self.answers:
            if all(sent is True for sent in answer.sent):
                words.append(answer.word)
            elif any(sent is not False for sent in answer.sent):
                words.append(answer.word | OPTIONAL)
        return words

    # Clear the core side
    def reset_core_state(self):
        self.aligned = False
        self.count = 0
        self.frame = 0
        self.config = [0] * CHANNELS
        self.slot_config = [0] * CHANNELS
        self.config_queue = []
        self.issued = [0] * CHANNELS
        self.status = 0
        self.align_unsure = False
        self.sfd = SFD_RESET
        self.pending = None
        self.entering = {}
        self.buffer = []
        self.recent_words = [None] * 3
        self.stager = {}
        self.skip_words = 0
        self.in_flight = []
        self.restart_floor = 0
        for side in self.sides:
            side.overflow = False
        for channel in self.channels:
            channel.init = 0
        self.halves = {}

    def output_active(self, frame):
        if self.pkt_in_reset or self.output_restart is None:
            return False
        return frame >= self.output_restart

    # An answer enters the buffer while release runs, from word 482 of the frame before it restarts
    def entry_open(self, word):
        if self.pkt_in_reset:
            return False
        if self.cycle <= self.entry_open_until:
            return True
        if self.output_restart is None:
            return False
        return self.frame >= self.output_restart or (self.frame == self.output_restart - 1 and
                                                     word >= RESTART_ENTRY_WORD)

    def step(self, rst_pkt, rst_core, last, valid, user, data):
        self.commit()

        # Stop the clk_pkt side after a cut, once the buffer has handed on its last answer
        if self.realign_cut is not None and self.cycle >= self.realign_cut + 3:
            self.buffer = []
            for side in self.sides:
                side.realign_stop(self.realign_cut)
            self.realign_cut = None

        # Stop the output path on a reset edge
        if rst_pkt and not self.pkt_in_reset:
            self.stop_output("packet", self.cycle - 0.5)
            self.buffer = []
            for side in self.sides:
                side.packet_stop(self.cycle)
        elif rst_core and not self.core_in_reset:
            self.stop_output("core", self.cycle - 0.5)
            self.buffer = []
            for side in self.sides:
                side.core_stop(self.cycle)
        if self.pkt_in_reset and not rst_pkt and self.aligned and not 4 <= self.count < FRAME_CYCLES - 4:
            raise ValueError("packet reset ends at cycle %d, within 4 cycles of a frame boundary" % self.cycle)
        self.pkt_in_reset = bool(rst_pkt)
        self.core_in_reset = bool(rst_core)
        if rst_core or rst_pkt:
            self.output_restart = None
            self.restart_pending = True
        if rst_core:
            self.reset_core_state()
            self.cycle += 1
            return

        if not self.aligned:
            if valid and last:
                self.aligned = True
                self.count = 0
                self.frame = 0
                self.frame_started()
            self.recent_words = self.recent_words[1:] + [None]
            self.cycle += 1
            return

        k = self.count
        frame = self.frame
        configuration = valid and (user >> 7) & 1
        opcode = (data >> 28) & 0xF if configuration else 0
        read_request = configuration and opcode in READ_OPCODES

        # Configuration writes old enough for this cycle's slot
        while self.config_queue and self.config_queue[0][0] <= self.cycle:
            _, written, value = self.config_queue.pop(0)
            self.slot_config[written] = value

        # Answer a bound lane-state read in the first free cycle from t0 + 4 + w
        pending = self.pending
        if pending is not None and pending.answer_cycle is not None and self.cycle >= pending.answer_cycle + 2:
            self.pending = pending = None
        if (pending is not None and pending.start is not None and pending.answer_cycle is None and
                self.cycle >= pending.start + 4 + pending.word and not read_request):
            pending.answer_cycle = self.cycle
            self.answer(pending.reply)

        self.read_back_path(k)

        # Lane-state request, taken before the slot that starts in its cycle
        if read_request and opcode == OP_READ_LANE:
            self.lane_request(user & 0x7F, data)

        # Slot starts of this cycle
        if (k + SCHEDULE_LEAD) % 4 == 0 and k >= self.skip_words:
            slot = ((k + SCHEDULE_LEAD) // 4) % 128
            processing = frame + 1 if k + SCHEDULE_LEAD >= FRAME_CYCLES else frame
            if slot in self.slot_channel:
                self.run_slot(self.slot_channel[slot], processing)

        # Input word. A status access in a misnumbered word sees align_error as it was before it.
        channel = k % CHANNELS
        sample = 0
        if valid:
            if configuration:
                if opcode != OP_READ_LANE:
                    self.configuration(user & 0x7F, data, frame)
            else:
                sample = data
            if (user & 0x7F) != channel:
                self.status |= STATUS_ALIGN
                if configuration and opcode == OP_WRITE_GLOBAL and (data >> 16) & 0x3F == 2 and data & STATUS_ALIGN:
                    self.align_unsure = True
        self.stager.setdefault(frame, [0] * FRAME_CYCLES)[k] = sample
        self.recent_words = self.recent_words[1:] + [k]

        if valid and last and k != FRAME_CYCLES - 1:
            self.status |= STATUS_ALIGN
            self.realign()
        else:
            self.count += 1
            if self.count == FRAME_CYCLES:
                self.next_frame()
        self.cycle += 1

    # Enter this cycle's answer into the buffer and hand the oldest one on. A decision write takes
    # the buffer's port three cycles after a word of index 0 modulo 4, so for two cycles after a
    # cut the port follows the count as it ran before the cut.
    def read_back_path(self, word):
        answer = self.entering.pop(self.cycle, None)
        entered = None
        if answer is not None and self.entry_open(word):
            if len(self.buffer) >= BUFFER_ENTRIES:
                for side in self.sides:
                    side.overflow = True
            else:
                entered = answer
        earlier = self.recent_words[0]
        decision_write = earlier is not None and earlier % 4 == 0
        if not decision_write and self.buffer:
            oldest = self.buffer.pop(0)
            for side in self.sides:
                side.hand_on(oldest, self.cycle)
        if entered is not None:
            self.buffer.append(entered)

    # Write survivor bytes and pair-phase updates of slots that have finished
    def commit(self):
        while self.in_flight and self.in_flight[0][0] <= self.cycle:
            self.finish_slot(self.in_flight.pop(0))

    def finish_slot(self, flight):
        _, channel, result, _, _, _ = flight
        lane.apply_writes(self.channels[channel].survivor, result.survivor_writes)
        if result.phase_update:
            self.config[channel] = (self.config[channel] & ~0x10) | (result.phase_value << 4)
            self.slot_config[channel] = (self.slot_config[channel] & ~0x10) | (result.phase_value << 4)

    # Cut the frame at a misplaced tlast
    def realign(self):
        if self.restart_pending and not self.pkt_in_reset:
            raise ValueError("realignment at cycle %d before release has restarted" % self.cycle)

        # Drop a pending lane-state read, also one that arrived in this cycle
        self.pending = None

        # Keep what slots in flight wrote before the cut
        for flight in self.in_flight:
            _, channel, _, start, before, _ = flight
            elapsed = self.cycle - start
            if elapsed >= CUT_FINISHED:
                self.finish_slot(flight)
                continue
            context = self.channels[channel].context
            for word in range(16):
                if word > elapsed - CUT_FIRST_WRITE:
                    context[word] = before[word]
        self.in_flight = []
        self.issued = [0] * CHANNELS

        self.stop_output("realign", self.cycle)
        self.realign_cut = self.cycle
        self.entry_open_until = self.cycle + 2
        self.output_restart = self.frame + REALIGN_RESTART_FRAMES
        self.restart_floor = self.output_restart
        self.next_frame()
        self.skip_words = REALIGN_SKIP_WORDS

    def next_frame(self):
        self.skip_words = 0
        self.count = 0
        self.frame += 1
        self.stager.pop(self.frame - 3, None)
        self.frame_started()

    # Release decisions of the output frame that starts now
    def frame_started(self):
        frame = self.frame
        start = self.cycle + 1
        self.packet = []

        if self.restart_pending and not self.pkt_in_reset:
            self.output_restart = max(frame + RESTART_FRAMES, self.restart_floor)
            self.restart_pending = False
        halves = self.halves.pop(frame, {})
        if not self.output_active(frame):
            return

        # Release reads all 64 pair words, and answers wait meanwhile
        for side in self.sides:
            side.release(start)
        words = []
        for pair in range(64):
            low = halves.get(2 * pair, 0)
            high = halves.get(2 * pair + 1, 0)
            words.append((high << 16) | low)
        if not any(word for word in words):
            return
        for pair, word in enumerate(words):
            if word or pair == 63:
                beat = Beat((pair << 36) | ((1 if pair == 63 else 0) << 34) | word, start + 2 * pair + 1)
                self.decision_beats.append(beat)
                self.packet.append(beat)

    # Settle the decision beats that a stop of the output path meets
    def stop_output(self, kind, time):
        leak = STOP_LEAK[kind] * PKT_CYCLES
        for beat in self.packet:
            if beat.state in ("kept", "optional") and beat.late >= time:
                beat.state = "optional" if beat.early <= time + 0.5 + leak else "lost"
            beat.final = True
        self.packet = []

    def answer(self, word):
        entry = self.cycle + ANSWER_ENTRY
        if entry in self.entering:
            raise ValueError("two answers in cycle %d" % self.cycle)
        answer = Answer((1 << 34) | (1 << 32) | word, self.cycle, len(self.sides))
        self.entering[entry] = answer
        self.answers.append(answer)

    def lane_request(self, channel, data):
        address = data & 0x1F
        if channel >= self.served:
            self.answer(readback_word(KIND_NOT_SERVED, channel, address, 0, 0))
        elif self.pending is not None:
            self.status |= STATUS_REFUSED
            self.answer(readback_word(KIND_LANE, channel, address, 1, 0))
        else:
            self.pending = LaneRead(channel, address, self.cycle)

    def run_slot(self, channel, frame):
        state = self.channels[channel]
        if (self.slot_config[channel] & 1) and not (self.issued[channel] & 1):
            state.init = 1
        if not self.slot_config[channel] & 1:
            state.init = 0
        self.issued[channel] = self.slot_config[channel]
        config = self.issued[channel]

        # Bind a pending lane-state read to this slot
        pending = self.pending
        if pending is not None and pending.channel == channel and pending.start is None:
            value = state.context[pending.word]
            data = (value >> 16) & 0xFFFF if pending.half else value & 0xFFFF
            pending.start = self.cycle
            pending.reply = readback_word(KIND_LANE, channel, pending.address, 0, data)
        if not config & 1:
            return
        samples = []
        previous = self.stager.get(frame - 1, [0] * FRAME_CYCLES)
        for j in range(4):
            samples.append(previous[128 * j + channel])
        before = list(state.context)
        arguments = (samples, config, frame, state.init)
        result = lane.run_slot(state.context, state.survivor, samples, config, frame & 0xFF, state.init, self.sfd)
        state.context = result.context
        state.init = 0
        self.in_flight.append((self.cycle + COMMIT_CYCLES, channel, result, self.cycle, before, arguments))
        if result.decision_valid:
            half = result.decision_half | ((frame - DECISION_FRAMES) & 0xFF)
            self.halves.setdefault(frame + 1, {})[channel] = half

    # Run again the slots in flight that take the delimiter register after this cycle's write
    def retake_delimiter(self):
        for n, flight in enumerate(self.in_flight):
            commit, channel, _, start, before, arguments = flight
            samples, config, frame, init = arguments
            if self.cycle - start > SFD_TAKEN or init:
                continue
            state = self.channels[channel]
            result = lane.run_slot(before, state.survivor, samples, config, frame & 0xFF, init, self.sfd)
            state.context = result.context
            self.in_flight[n] = (commit, channel, result, start, before, arguments)
            if result.decision_valid:
                half = result.decision_half | ((frame - DECISION_FRAMES) & 0xFF)
                self.halves.setdefault(frame + 1, {})[channel] = half

    def configuration(self, channel, data, frame):
        opcode = (data >> 28) & 0xF
        served = channel < self.served
        if opcode == OP_WRITE_CHANNEL:
            if served:
                self.config[channel] = data & 0x3F
                self.config_queue.append((self.cycle + CONFIG_DELAY, channel, data & 0x3F))
        elif opcode == OP_READ_CHANNEL:
            if served:
                self.answer(readback_word(KIND_CHANNEL, channel, 0, 0, self.config[channel]))
            else:
                self.answer(readback_word(KIND_NOT_SERVED, channel, 0, 0, 0))
        elif opcode == OP_WRITE_GLOBAL:
            address = (data >> 16) & 0x3F
            value = data & 0xFFFF
            if address == 2:
                self.status &= ~value & 0xF
                if value & STATUS_ALIGN:
                    self.align_unsure = False
                if value & STATUS_OVERFLOW:
                    for side in self.sides:
                        side.overflow = False
            elif address == 3:
                self.sfd = value
                self.retake_delimiter()
        elif opcode == OP_READ_GLOBAL:
            address = (data >> 16) & 0x3F
            self.answer(readback_word(KIND_GLOBAL, 0, address, 0, self.global_value(address, frame)))
        else:
            self.status |= STATUS_BAD_OPCODE

    def global_value(self, address, frame):
        if address == 0:
            return ID_VALUE
        if address == 1:
            return (self.served << 8) | self.lanes
        if address == 2:
            overflow = set(side.overflow for side in self.sides)
            if len(overflow) > 1:
                raise ValueError("status read at cycle %d while readback_overflow depends on the clk_pkt phase"
                                 % self.cycle)
            if self.align_unsure:
                raise ValueError("status read at cycle %d after a clear of align_error in a misnumbered word"
                                 % self.cycle)
            return self.status | (STATUS_OVERFLOW if overflow.pop() else 0)
        if address == 3:
            return self.sfd
        if address == 4:
            return frame & 0xFFFF
        return 0

    # Let every queued answer leave before the testbench stops, 256 idle cycles after the stimulus
    def finish(self, lines, drain=256):
        for side in self.sides:
            side.finish(core_edge(lines + drain - 1))
