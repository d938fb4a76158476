#!/usr/bin/env python3
"""Demodulator block at its ports"""

import lane

FRAME_CYCLES = 512
CHANNELS = 128
DECISION_FRAMES = 61
RESTART_FRAMES = 1

# The slot that processes frame g starts SCHEDULE_LEAD cycles before word 4 s of frame g + 1.
# A configuration word is seen by slots that start CONFIG_DELAY or more cycles after it, and a
# lane-state request by slots that start READ_DELAY or more cycles after it.
SCHEDULE_LEAD = 31
CONFIG_DELAY = 5
READ_DELAY = 1

# A realignment skips the slots that would start in the first REALIGN_SKIP_WORDS words of the new
# frame, and release restarts REALIGN_RESTART_FRAMES frames after the frame that was cut. Slots issued
# before the cut write nothing after it, and every enabled channel takes its next slot as an
# initializing one.
REALIGN_SKIP_WORDS = 34
REALIGN_RESTART_FRAMES = 3

# A slot's survivor bytes and pair-phase update reach the banks and the configuration COMMIT_CYCLES
# after it starts. A pair-phase update within PHASE_MARGIN cycles of a cut may fall on either side,
# so the model refuses it.
COMMIT_CYCLES = 81
PHASE_MARGIN = 8

# Release restarts with the schedule frame, 32 cycles ahead of the input frame that the model counts,
# so the model refuses a read-back answer in the last RESTART_GUARD_WORDS words before a restart.
RESTART_GUARD_WORDS = 64

# Output timing in clk_core cycles. A pair word is released at cycle 2 i + 1 of its frame and a read-back
# answer in the cycle of its request. Either leaves m_axis from LEAVE_EARLY clk_pkt cycles after that to
# one clk_core cycle plus LEAVE_LATE clk_pkt cycles after it, one beat a clk_pkt cycle. A queue word is
# free again from FREE_EARLY clk_pkt cycles before its beat to FREE_LATE clk_core cycles after it.
PKT_CYCLES = 16.0 / 9.765625
LEAVE_EARLY = 2
LEAVE_LATE = 10
FREE_EARLY = 3
FREE_LATE = 4
QUEUE_WORDS = 128

# Beats may still leave this many clk_pkt cycles after an output stop
STOP_LEAK = {"packet": 0, "core": 4, "realign": 5}

OPTIONAL = 1 << 35

OP_WRITE_CHANNEL = 1
OP_READ_CHANNEL = 2
OP_READ_LANE = 3
OP_WRITE_GLOBAL = 4
OP_READ_GLOBAL = 5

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


class Beat:
    """An expected beat and the window in which it can leave m_axis."""

    def __init__(self, word, start):
        self.word = word
        self.start = start
        self.early = start + LEAVE_EARLY * PKT_CYCLES
        self.late = start + 1 + LEAVE_LATE * PKT_CYCLES
        self.state = "kept"
        self.final = False


class Channel:
    def __init__(self):
        self.context = [0] * 16
        self.survivor = [[0] * 8 for _ in range(4)]
        self.init = 0


class Block:
    """Cycle model of the block; beats are collected as two ordered streams."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.served = 32 * lanes
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.slot_channel = {}
        for channel in range(self.served):
            self.slot_channel[slot_of(channel, lanes)] = channel
        self.decision_beats = []
        self.answers = []
        self.queue = []
        self.queue_left = (None, None)
        self.packet = []
        self.windows = []
        self.cycle = 0
        self.pkt_in_reset = False
        self.core_in_reset = False
        self.output_restart = None
        self.restart_pending = True
        self.restart_floor = 0
        self.reset_core_state()

    # Expected streams, with lines that may be missing marked
    @property
    def decisions(self):
        return [beat.word | (OPTIONAL if beat.state == "optional" else 0)
                for beat in self.decision_beats if beat.state != "lost"]

    @property
    def readback(self):
        return [beat.word | (OPTIONAL if beat.state == "optional" else 0)
                for beat in self.answers if beat.state in ("kept", "optional")]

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
        self.overflow_unsure = False
        self.sfd = SFD_RESET
        self.pending = None
        self.stager = {}
        self.skip_words = 0
        self.in_flight = []
        self.restart_floor = 0
        self.phase_written = None
        self.unsettled = set()
        for channel in self.channels:
            channel.init = 0
        self.halves = {}

    def output_active(self, frame):
        if self.pkt_in_reset or self.output_restart is None:
            return False
        return frame >= self.output_restart

    def step(self, rst_pkt, rst_core, last, valid, user, data):
        self.commit()

        # Stop the output path on a reset edge
        if rst_pkt and not self.pkt_in_reset:
            self.stop_output("packet", self.cycle - 0.5)
        elif rst_core and not self.core_in_reset:
            self.stop_output("core", self.cycle - 0.5)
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
            self.cycle += 1
            return

        k = self.count
        frame = self.frame

        # Configuration writes old enough for this cycle's slot
        while self.config_queue and self.config_queue[0][0] <= self.cycle:
            _, written, value = self.config_queue.pop(0)
            self.slot_config[written] = value

        # Slot starts of this cycle
        if (k + SCHEDULE_LEAD) % 4 == 0 and k >= self.skip_words:
            slot = ((k + SCHEDULE_LEAD) // 4) % 128
            processing = frame + 1 if k + SCHEDULE_LEAD >= FRAME_CYCLES else frame
            if slot in self.slot_channel:
                self.run_slot(self.slot_channel[slot], processing)

        # Input word
        channel = k % CHANNELS
        sample = 0
        if valid:
            if (user & 0x7F) != channel:
                self.status |= STATUS_ALIGN
            if (user >> 7) & 1:
                self.configuration(user & 0x7F, data, frame)
            else:
                sample = data
        self.stager.setdefault(frame, [0] * FRAME_CYCLES)[k] = sample

        if valid and last and k != FRAME_CYCLES - 1:
            self.status |= STATUS_ALIGN
            self.realign()
        else:
            self.count += 1
            if self.count == FRAME_CYCLES:
                self.next_frame()
        self.cycle += 1

    # Write survivor bytes and pair-phase updates of slots that have finished
    def commit(self):
        while self.in_flight and self.in_flight[0][0] <= self.cycle:
            _, channel, result = self.in_flight.pop(0)
            lane.apply_writes(self.channels[channel].survivor, result.survivor_writes)
            if result.phase_update:
                self.config[channel] = (self.config[channel] & ~0x10) | (result.phase_value << 4)
                self.slot_config[channel] = (self.slot_config[channel] & ~0x10) | (result.phase_value << 4)
                self.phase_written = (self.cycle, channel)

    # Cut the frame at a misplaced tlast
    def realign(self):
        if self.pending is not None:
            raise ValueError("realignment at cycle %d with a lane-state read pending" % self.cycle)
        if self.restart_pending and not self.pkt_in_reset:
            raise ValueError("realignment at cycle %d before release has restarted" % self.cycle)

        # Drop the slots in flight
        if self.phase_written is not None and self.cycle - self.phase_written[0] <= PHASE_MARGIN:
            raise ValueError("realignment at cycle %d, %d cycles after a pair-phase update of channel %d"
                             % (self.cycle, self.cycle - self.phase_written[0], self.phase_written[1]))
        for commit, channel, result in self.in_flight:
            if result.phase_update and commit - self.cycle <= PHASE_MARGIN:
                raise ValueError("realignment at cycle %d, %d cycles before a pair-phase update of channel %d"
                                 % (self.cycle, commit - self.cycle, channel))
            self.unsettled.add(channel)
        self.in_flight = []
        self.issued = [0] * CHANNELS

        self.stop_output("realign", self.cycle)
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

        # Read-back beats wait while the packet is open
        first = self.packet[0]
        last = self.packet[-1]
        self.windows.append([first.late, last.early, first.early - PKT_CYCLES, last.late])

    # Settle the beats that a stop of the output path meets
    def stop_output(self, kind, time):
        leak = STOP_LEAK[kind] * PKT_CYCLES
        self.settle_answers()
        for beat in self.packet + self.queue:
            if beat.state in ("kept", "optional") and beat.late >= time:
                beat.state = "optional" if beat.early <= time + 0.5 + leak else "lost"
            beat.final = True
        for window in self.windows:
            window[1] = min(window[1], time)
            window[3] = min(window[3], time + 0.5 + leak)
        self.packet = []
        self.queue = []
        self.queue_left = (None, None)

    # Bound the leave times of the answers in the queue
    def settle_answers(self):
        early_before, late_before = self.queue_left
        for beat in self.queue:
            if beat.state == "dropped":
                continue
            early = beat.start + LEAVE_EARLY * PKT_CYCLES
            if early_before is not None:
                early = max(early, early_before + PKT_CYCLES)
            late = beat.start + 1 + LEAVE_LATE * PKT_CYCLES
            if late_before is not None:
                late = max(late, late_before + PKT_CYCLES)
            for surely_from, surely_to, possibly_from, possibly_to in self.windows:
                if surely_from <= early <= surely_to:
                    early = surely_to + PKT_CYCLES
                if possibly_from <= late <= possibly_to:
                    late = possibly_to + PKT_CYCLES
            beat.early = early
            beat.late = late
            early_before = early
            late_before = late

    def answer(self, word):
        if self.output_active(self.frame):
            self.settle_answers()

            # Keep only the answers that can still hold a queue word
            while self.queue and self.queue[0].late + FREE_LATE <= self.cycle:
                beat = self.queue.pop(0)
                if beat.state != "dropped":
                    self.queue_left = (beat.early, beat.late)
            self.windows = [window for window in self.windows if window[3] > self.cycle - FRAME_CYCLES]
            most = sum(1 for beat in self.queue if beat.state in ("kept", "optional"))
            least = sum(1 for beat in self.queue
                        if beat.state != "dropped" and beat.early - FREE_EARLY * PKT_CYCLES > self.cycle)
            beat = Beat((1 << 34) | (1 << 32) | word, self.cycle)
            if least >= QUEUE_WORDS:
                beat.state = "dropped"
                self.status |= STATUS_OVERFLOW
            elif most >= QUEUE_WORDS:
                beat.state = "optional"
                self.overflow_unsure = True
            self.answers.append(beat)
            self.queue.append(beat)
        elif self.output_restart == self.frame + 1 and self.count >= FRAME_CYCLES - RESTART_GUARD_WORDS:
            raise ValueError("read-back answer at cycle %d, in the last %d words before release restarts"
                             % (self.cycle, RESTART_GUARD_WORDS))

    def run_slot(self, channel, frame):
        state = self.channels[channel]
        if (self.slot_config[channel] & 1) and not (self.issued[channel] & 1):
            state.init = 1
        if not self.slot_config[channel] & 1:
            state.init = 0
        self.issued[channel] = self.slot_config[channel]
        config = self.issued[channel]
        if self.pending is not None and self.pending[0] == channel and self.cycle >= self.pending[3]:
            if channel in self.unsettled:
                raise ValueError("lane-state read of channel %d at cycle %d, whose slot was cut in flight"
                                 % (channel, self.cycle))
            _, word, half, _ = self.pending
            value = state.context[word]
            data = (value >> 16) & 0xFFFF if half else value & 0xFFFF
            self.answer(readback_word(KIND_LANE, channel, (word << 1) | half, 0, data))
            self.pending = None
        if not config & 1:
            return
        if state.init:
            self.unsettled.discard(channel)
        samples = []
        previous = self.stager.get(frame - 1, [0] * FRAME_CYCLES)
        for j in range(4):
            samples.append(previous[128 * j + channel])
        result = lane.run_slot(state.context, state.survivor, samples, config, frame & 0xFF, state.init, self.sfd)
        state.context = result.context
        state.init = 0
        self.in_flight.append((self.cycle + COMMIT_CYCLES, channel, result))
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
        elif opcode == OP_READ_LANE:
            address = data & 0x1F
            if not served:
                self.answer(readback_word(KIND_NOT_SERVED, channel, address, 0, 0))
            elif self.pending is not None:
                self.status |= STATUS_REFUSED
                self.answer(readback_word(KIND_LANE, channel, address, 1, 0))
            else:
                self.pending = (channel, address >> 1, address & 1, self.cycle + READ_DELAY)
        elif opcode == OP_WRITE_GLOBAL:
            address = (data >> 16) & 0x3F
            value = data & 0xFFFF
            if address == 2:
                self.status &= ~value & 0xF
                if value & STATUS_OVERFLOW:
                    self.overflow_unsure = False
            elif address == 3:
                self.sfd = value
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
            if self.overflow_unsure and not self.status & STATUS_OVERFLOW:
                raise ValueError("status read at cycle %d while the overflow bit is not certain" % self.cycle)
            return self.status
        if address == 3:
            return self.sfd
        if address == 4:
            return frame & 0xFFFF
        return 0
