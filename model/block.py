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
# frame, and release restarts REALIGN_RESTART_FRAMES frames after the frame that was cut. The model
# states the outcome only when no slot of an enabled channel started in the REALIGN_CLEAR cycles
# before it and no lane-state read is pending, because the write-backs in flight are cut at a point
# that depends on the cycle.
REALIGN_SKIP_WORDS = 34
REALIGN_RESTART_FRAMES = 3
REALIGN_CLEAR = 100

# A cut whose length is not a multiple of LANE_GRID words moves the slot count, and a lane that is
# still running then stops, or takes its next slot, off its own count. Such a cut is accepted only
# with every channel disabled, no enabled slot in the last REALIGN_STOP_CYCLES cycles (a lane runs
# for three frame starts after its last slot) and no lane-state read answered in the last
# REALIGN_READ_CYCLES cycles, so that every lane has stopped.
LANE_GRID = 16
REALIGN_STOP_CYCLES = 3 * FRAME_CYCLES + 64
REALIGN_READ_CYCLES = 64

# Release restarts with the schedule frame, 32 cycles ahead of the input frame that the model counts,
# so the model refuses a read-back answer in the last RESTART_GUARD_WORDS words before a restart.
RESTART_GUARD_WORDS = 64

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
        self.decisions = []
        self.readback = []
        self.cycle = 0
        self.pkt_in_reset = False
        self.output_restart = None
        self.restart_pending = True
        self.reset_core_state()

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
        self.sfd = SFD_RESET
        self.pending = None
        self.stager = {}
        self.skip_words = 0
        self.last_issue = None
        self.last_lane_read = None
        for channel in self.channels:
            channel.init = 0
        self.halves = {}

    def output_active(self, frame):
        if self.pkt_in_reset or self.output_restart is None:
            return False
        return frame >= self.output_restart

    def step(self, rst_pkt, rst_core, last, valid, user, data):
        self.pkt_in_reset = bool(rst_pkt)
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

    # Cut the frame at a misplaced tlast
    def realign(self):
        if self.pending is not None:
            raise ValueError("realignment at cycle %d with a lane-state read pending" % self.cycle)
        if self.last_issue is not None and self.cycle - self.last_issue[0] < REALIGN_CLEAR:
            raise ValueError("realignment at cycle %d, %d cycles after a slot of channel %d started"
                             % (self.cycle, self.cycle - self.last_issue[0], self.last_issue[1]))
        if self.restart_pending or self.pkt_in_reset:
            raise ValueError("realignment at cycle %d before release has restarted" % self.cycle)
        if (self.count + 1) % LANE_GRID:
            self.check_lanes_stopped()
        self.output_restart = self.frame + REALIGN_RESTART_FRAMES
        self.next_frame()
        self.skip_words = REALIGN_SKIP_WORDS

    # Refuse a cut off the lane grid while a lane may still run
    def check_lanes_stopped(self):
        for channel in range(self.served):
            if self.config[channel] & 1:
                raise ValueError("realignment off the lane grid at cycle %d with channel %d enabled" % (self.cycle, channel))
        if self.last_issue is not None and self.cycle - self.last_issue[0] < REALIGN_STOP_CYCLES:
            raise ValueError("realignment off the lane grid at cycle %d, %d cycles after a slot of channel %d started"
                             % (self.cycle, self.cycle - self.last_issue[0], self.last_issue[1]))
        if self.last_lane_read is not None and self.cycle - self.last_lane_read < REALIGN_READ_CYCLES:
            raise ValueError("realignment off the lane grid at cycle %d, %d cycles after a lane-state answer"
                             % (self.cycle, self.cycle - self.last_lane_read))

    def next_frame(self):
        self.skip_words = 0
        self.count = 0
        self.frame += 1
        self.stager.pop(self.frame - 3, None)
        self.frame_started()

    # Release decisions of the output frame that starts now
    def frame_started(self):
        frame = self.frame

        if self.restart_pending and not self.pkt_in_reset:
            self.output_restart = frame + RESTART_FRAMES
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
                self.decisions.append((pair << 36) | ((1 if pair == 63 else 0) << 34) | word)

    def answer(self, word):
        if self.output_active(self.frame):
            self.readback.append((1 << 34) | (1 << 32) | word)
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
            _, word, half, _ = self.pending
            value = state.context[word]
            data = (value >> 16) & 0xFFFF if half else value & 0xFFFF
            self.answer(readback_word(KIND_LANE, channel, (word << 1) | half, 0, data))
            self.pending = None
            self.last_lane_read = self.cycle
        if not config & 1:
            return
        self.last_issue = (self.cycle, channel)
        samples = []
        previous = self.stager.get(frame - 1, [0] * FRAME_CYCLES)
        for j in range(4):
            samples.append(previous[128 * j + channel])
        result = lane.run_slot(state.context, state.survivor, samples, config, frame & 0xFF, state.init, self.sfd)
        lane.apply_writes(state.survivor, result.survivor_writes)
        state.context = result.context
        state.init = 0
        if result.phase_update:
            self.config[channel] = (self.config[channel] & ~0x10) | (result.phase_value << 4)
            self.slot_config[channel] = (self.slot_config[channel] & ~0x10) | (result.phase_value << 4)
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
            return self.status
        if address == 3:
            return self.sfd
        if address == 4:
            return frame & 0xFFFF
        return 0
