#!/usr/bin/env python3
"""Lane front-end vectors"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lane  # noqa: E402
import transmitter  # noqa: E402

WORDS = 40
SFD = 0x904E
EXTREMES = [0x80808080, 0x7F7F7F7F, 0x807F807F, 0x7F807F80, 0x80008000, 0x7F007F00, 0x00800080, 0x007F007F]
TAU_EDGES = [0, 1, 2, 63, 64, 127, 128, 191, 192, 253, 254, 255, 256, 257, 258, 509, 510, 511]
INTEGRATOR_EDGES = [0, 1, -1, 255, -255, 1023, -1023, 1024, -1024, 1025, -1025, 32767, -32768]
EDGE_STATES = [0, 1, 2, lane.TAU_WINDOW - 1, lane.TAU_WINDOW, ((lane.TAU_HOLD - 1) << 4) | 1,
               ((lane.TAU_HOLD - 1) << 4) | (lane.TAU_WINDOW - 1), ((lane.TAU_HOLD - 2) << 4) | 6,
               ((lane.TAU_QUIET - 1) << 4) | lane.TAU_WINDOW, ((lane.TAU_QUIET - 2) << 4) | lane.TAU_WINDOW,
               (7 << 4) | lane.TAU_WINDOW, (7 << 4), 127]


# Pack one slot: control, samples, context as read, phase error, correlations, write-back
def slot_record(valid, init, config, frame, channel, samples, context, result):
    carrier_valid = 0
    carrier_error = 0
    correlation_valid = 0
    second_half = 0
    correlations = [0] * 8
    write_back = [0] * 8
    if valid:
        write_back = result.context[0:8]
        if not init:
            correlation_valid = 1
            correlations = [((ci & 0xFFF) << 12) | (cq & 0xFFF) for ci, cq in result.trace["correlation"]]
            if "e_c" in result.trace:
                carrier_valid = 1
                carrier_error = result.trace["e_c"] & 0xFFFF
            tau = context[7] & 0x1FF
            processed = (frame - 1) & 0xFF
            second_half = 1 if (config >> 1) & 1 and ((processed + (tau >> 8)) & 1) == 1 else 0
    control = ((valid << 31) | (init << 30) | (config << 24) | (frame << 16) | (channel << 8) | (carrier_valid << 4)
               | (correlation_valid << 1) | second_half)
    words = [control] + list(samples) + list(context) + [carrier_error] + correlations + write_back
    return words + [0] * (WORDS - len(words))


def idle_record():
    return slot_record(0, 0, 0, 0, 0, [0] * 4, [0] * 16, None)


# Tally the corner cases that a slot reaches
def count_events(events, context, result, config):
    def hit(name, condition):
        events[name] = events.get(name, 0) + (1 if condition else 0)

    trace = result.trace
    tau = context[7] & 0x1FF
    tau_new = result.context[7] & 0x1FF
    integrator_new = lane.signed((result.context[7] >> 9) & 0xFFFF, 16)
    edge = context[7] >> 25
    edge_new = result.context[7] >> 25
    crossed = (tau_new >> 8) != (tau >> 8)
    wrapped = crossed and abs(tau_new - tau) > 256
    rate = (config >> 1) & 1
    hit("slots", True)
    hit("100 kbaud", rate)
    hit("e_tau saturated", trace["e_tau"] in (63, -64))
    hit("tau clipped at 0", tau_new == 0 and tau != 0 and not rate)
    hit("tau clipped at 255", tau_new == 255 and tau != 255 and not rate)
    hit("half change refused", rate and not crossed and tau_new in (0, 255, 256, 511) and (edge_new & 15) > 0)
    hit("half change taken upward", crossed and not wrapped and integrator_new == 0 and tau_new > tau)
    hit("half change taken downward", crossed and not wrapped and integrator_new == 0 and tau_new < tau)
    hit("half change across 0 and 511", wrapped and integrator_new == 0)
    hit("edge window started", rate and (edge & 15) == 0 and (edge_new & 15) == 1)
    hit("edge count raised", rate and (edge_new >> 4) == (edge >> 4) + 1 and (edge & 15) < lane.TAU_WINDOW)
    hit("edge count kept on a small error", rate and (edge_new >> 4) == (edge >> 4) > 0 and (edge_new & 15) == (edge & 15) + 1)
    hit("edge count cleared", rate and (edge >> 4) > 0 and (edge_new >> 4) == 0 and 0 < (edge_new & 15) < lane.TAU_WINDOW)
    hit("edge closed by the window", rate and (edge & 15) == lane.TAU_WINDOW - 1 and edge_new == lane.TAU_WINDOW)
    hit("edge closed by a change", crossed and edge_new == lane.TAU_WINDOW)
    hit("move refused at a closed edge", rate and (edge & 15) == lane.TAU_WINDOW and (edge_new & 15) == lane.TAU_WINDOW
        and tau_new in (0, 255, 256, 511))
    hit("edge opened in the middle", rate and edge != 0 and edge_new == 0 and (tau_new >> 7) != (tau >> 7) and not crossed)
    hit("quiet update counted", rate and (edge & 15) == lane.TAU_WINDOW and (edge_new >> 4) == (edge >> 4) + 1)
    hit("edge opened by quiet updates", rate and (edge & 15) == lane.TAU_WINDOW and (edge >> 4) == lane.TAU_QUIET - 1
        and (edge_new & 15) != lane.TAU_WINDOW)
    hit("ask without signal on an open edge", rate and edge == 0 and edge_new == 0 and tau_new in (0, 255, 256, 511)
        and tau_new != tau)
    hit("integrator bounded at the edge", not crossed and tau_new in (0, 255, 256, 511) and abs(integrator_new) == lane.TAU_EDGE_INTEG)
    hit("integrator saturated", integrator_new in (32767, -32768))


# Channels of one lane with a transmitted signal, and random states between them
def stress_vectors(frames):
    rng = random.Random(7)
    channels = [
        (0, 0b000001, dict(carrier_hz=900.0, antenna1_deg=0.0, start=9.3)),
        (4, 0b000101, dict(carrier_hz=-1500.0, antenna1_deg=90.0, start=10.6)),
        (8, 0b000011, dict(carrier_hz=300.0, antenna1_deg=180.0, start=7.1)),
        (12, 0b000111, dict(carrier_hz=-600.0, antenna1_deg=45.0, start=11.8, noise_sigma=6.0)),
    ]
    streams = {}
    states = {}
    for channel, config, settings in channels:
        data = [rng.randrange(2) for _ in range(200)]
        bits = transmitter.packet_bits(data, preamble=32)
        streams[channel] = transmitter.channel_samples(bits, rate=(config >> 1) & 1, index=(config >> 2) & 1,
                                                       frames=frames + 2, seed=channel + 1, **settings)
        states[channel] = {"context": [0] * 16, "survivor": [[0] * 8 for _ in range(4)]}
    records = []
    events = {}
    for frame in range(1, frames + 1):
        for channel, config, _ in channels:
            state = states[channel]
            init = 1 if frame == 1 else 0
            samples = streams[channel][4 * (frame - 1):4 * frame]
            context = list(state["context"])
            result = lane.run_slot(context, state["survivor"], samples, config, frame & 0xFF, init, SFD)
            if not init:
                count_events(events, context, result, config)
            records.append(slot_record(1, init, config, frame & 0xFF, channel, samples, context, result))
            state["context"] = result.context
            lane.apply_writes(state["survivor"], result.survivor_writes)

        # random states, often at the edges of the timing loop, with full-scale or silent samples
        for _ in range(8):
            config = rng.choice([0b000001, 0b000011, 0b000101, 0b000111])
            context = [rng.getrandbits(32) for _ in range(16)]
            samples = [rng.getrandbits(32) for _ in range(4)]
            if rng.random() < 0.6:
                integrator = rng.choice(INTEGRATOR_EDGES + [rng.randrange(-1500, 1500)])
                edge = rng.choice(EDGE_STATES + [context[7] >> 25])
                context[7] = (edge << 25) | ((integrator & 0xFFFF) << 9) | rng.choice(TAU_EDGES)
                if rng.random() < 0.5:
                    context[3] = ((rng.randrange(-64, 64) & 0xFFFF) << 16) | (context[3] & 0xFFFF)
            if rng.random() < 0.4:
                samples = [rng.choice(EXTREMES) for _ in range(4)]
                for word in (4, 5, 6):
                    context[word] = rng.choice(EXTREMES)
            elif rng.random() < 0.25:
                samples = [0] * 4
                for word in (3, 4, 5, 6):
                    context[word] = 0
            survivor = [[rng.getrandbits(8) for _ in range(8)] for _ in range(4)]
            frame = rng.getrandbits(8)
            result = lane.run_slot(context, survivor, samples, config, frame, 0, SFD)
            count_events(events, context, result, config)
            records.append(slot_record(1, 0, config, frame, 99, samples, context, result))
            if frame % 3 == 0:
                records.append(idle_record())
    for name in sorted(events):
        print("front_vectors: %-24s %d" % (name, events[name]))
    return records


# Replay a lane case of the model, with idle slots between frames
def case_vectors(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    slots = [line.split() for line in open(os.path.join(folder, "slots.hex")) if line.strip()]
    expected = [line.split() for line in open(os.path.join(folder, "expected.hex")) if line.strip()]
    if len(slots) != len(expected):
        raise SystemExit("front_vectors: %s: %d slots but %d expected lines" % (name, len(slots), len(expected)))
    states = {}
    records = []
    differences = 0
    previous = None
    for fields, wanted in zip(slots, expected):
        frame, channel, config, init = (int(field, 16) for field in fields[0:4])
        samples = [int(word, 16) for word in fields[4:8]]
        if previous is not None and frame != previous:
            records.extend([idle_record(), idle_record()])
        previous = frame
        state = states.setdefault(channel, {"context": [0] * 16, "survivor": [[0] * 8 for _ in range(4)]})
        context = list(state["context"])
        result = lane.run_slot(context, state["survivor"], samples, config, frame, init, SFD)
        lane.apply_writes(state["survivor"], result.survivor_writes)
        state["context"] = result.context
        if [int(word, 16) for word in wanted[0:16]] != result.context:
            differences += 1
        records.append(slot_record(1, init, config, frame, channel, samples, context, result))
    if differences:
        raise SystemExit("front_vectors: %s: the model differs from expected.hex in %d slots" % (name, differences))
    return records


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("stress", "case"):
        raise SystemExit("usage: front_vectors.py stress FRAMES OUT | case NAME OUT")
    if sys.argv[1] == "stress":
        records = stress_vectors(int(sys.argv[2]))
    else:
        records = case_vectors(sys.argv[2])
    with open(sys.argv[3], "w") as handle:
        for record in records:
            for word in record:
                handle.write("%08x\n" % (word & 0xFFFFFFFF))
    print("front_vectors: %d slots written to %s" % (len(records), sys.argv[3]))


if __name__ == "__main__":
    main()
