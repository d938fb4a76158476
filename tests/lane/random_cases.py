#!/usr/bin/env python3
"""Random-state lane cases from the lane model"""
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import lane  # noqa: E402

SFD = 0x904E


def random_context(rng, config):
    """Context words of any value, with metrics often at their limits and the delimiter one bit away."""
    ctx = [rng.getrandbits(32) for _ in range(16)]
    index = (config >> 2) & 1
    # path metrics: mostly small, some saturated
    for word in range(4):
        value = 0
        for byte in range(4):
            s = 4 * word + byte
            d = rng.choice([0, 255, rng.randrange(256), rng.randrange(16)])
            if not lane.state_exists(index, s):
                d = 255
            value |= d << (8 * byte)
        ctx[8 + word] = value
    if (config >> 1) & 1 == 0:
        ctx[7] = (ctx[7] & ~0x100)
    vm = [rng.choice([0, 63, rng.randrange(64), rng.randrange(8)]) for _ in range(8)]
    ctx[12] = (ctx[12] & 0xFF000000) | sum(vm[s] << (6 * s) for s in range(4))
    ctx[13] = (ctx[13] & 0x07000000) | sum(vm[4 + s] << (6 * s) for s in range(4))
    history = rng.getrandbits(16)
    if rng.random() < 0.5:
        history = (SFD >> 1) | (rng.getrandbits(1) << 15)
    ctx[14] = (ctx[14] & 0x00FF0000) | history
    ctx[15] = rng.choice([rng.randrange(128), 127, 60, 59, 126])
    return ctx


def main():
    """Write slots.hex, expected.hex and initial.hex of one random case: 32 channels of lane 0 over a few frames."""
    out = sys.argv[1]
    seed = int(sys.argv[2])
    frames = int(sys.argv[3]) if len(sys.argv) > 3 else 8
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)
    channels = list(range(0, 128, 4))
    first_frame = rng.randrange(256)
    states = {}
    initial = []
    for channel in channels:
        config = 1 | (rng.getrandbits(5) << 1)
        ctx = random_context(rng, config)
        surv = [[rng.getrandbits(8) for _ in range(8)] for _ in range(4)]
        states[channel] = {"ctx": ctx, "surv": surv, "config": config}
        initial.append("%02x %s %s" % (channel, " ".join("%08x" % w for w in ctx),
                                       " ".join("%02x" % surv[u][p] for u in range(4) for p in range(8))))
    slots, expected = [], []
    counts = {"decisions": 0, "updates": 0}
    for n in range(frames):
        frame = (first_frame + n) & 0xFF
        for channel in channels:
            state = states[channel]
            config = state["config"]
            samples = [rng.getrandbits(32) for _ in range(4)]
            if rng.random() < 0.2:
                samples = [rng.choice([0x80808080, 0x7F7F7F7F, 0x807F807F, 0x7F807F80]) for _ in range(4)]
            context = list(state["ctx"])
            result = lane.run_slot(context, state["surv"], samples, config, frame, 0, SFD)
            slots.append("%02x %02x %02x 0 %s" % (frame, channel, config, " ".join("%08x" % s for s in samples)))
            fields = ["%08x" % w for w in result.context]
            fields += ["%x %x %02x" % write for write in result.survivor_writes]
            fields.append("%x %04x %x %x" % (result.decision_valid, result.decision_half, result.phase_update,
                                             result.phase_value))
            expected.append(" ".join(fields))
            counts["decisions"] += result.decision_valid
            counts["updates"] += result.phase_update
            state["ctx"] = result.context
            lane.apply_writes(state["surv"], result.survivor_writes)
            if result.phase_update:
                state["config"] = (config & ~(1 << lane.CFG_PAIR_PHASE)) | (result.phase_value << lane.CFG_PAIR_PHASE)
    for name, lines in (("slots.hex", slots), ("expected.hex", expected), ("initial.hex", initial)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("random_cases: seed %d, %d slots, %d decisions, %d updates in %s" % (seed, len(slots),
          counts["decisions"], counts["updates"], out))


if __name__ == "__main__":
    main()
