#!/usr/bin/env python3
"""Lane error rate"""

import random
import sys
from multiprocessing import Pool

import lane
import transmitter

PREAMBLE = 64
DATA_BITS = 400
RUNS = 24
AMPLITUDE = 80.0
SWEEP_PACKETS = 2048
SWEEP_DATA_BITS = 200
SWEEP_FIRST = 24.0
DRIFT_PACKETS = 48
DRIFT_DATA_BITS = 3000


def run_channel(bits, config, frames, options, changes=None, updates=None):
    """Decisions of one channel as (symbol frame, bit), with pair phase updates applied.

    changes and updates, if given, collect the frames in which TAU changes its half parity and in which the
    delimiter sets the pair phase.
    """
    words = transmitter.channel_samples(bits, rate=(config >> 1) & 1, index=(config >> 2) & 1, frames=frames,
                                        amplitude=AMPLITUDE, **options)
    context = lane.run_slot([0] * 16, None, None, config, 0, True, transmitter.DELIMITER).context
    survivor = [[0] * 8 for _ in range(4)]
    decisions = []
    for frame in range(1, frames):
        parity = (context[7] >> 8) & 1
        result = lane.run_slot(context, survivor, words[4 * (frame - 1):4 * frame], config, frame & 0xFF, False,
                               transmitter.DELIMITER)
        lane.apply_writes(survivor, result.survivor_writes)
        context = result.context
        if changes is not None and (context[7] >> 8) & 1 != parity:
            changes.append(frame)
        if result.phase_update:
            config = (config & ~0x10) | (result.phase_value << 4)
            if updates is not None:
                updates.append(frame)
        if result.decision_valid:
            decisions.append((frame - lane.DECISION_FRAMES, (result.decision_half >> 9) & 1))
    return decisions


def count_errors(decisions, reference, first, step):
    """Errors at the best alignment of decisions against reference bits from index first on."""
    best = None
    for offset in range(-12, 12):
        errors = 0
        total = 0
        for symbol, bit in decisions:
            index = (symbol >> step) + offset
            if first <= index < len(reference):
                total += 1
                errors += bit != reference[index]
        if total and (best is None or errors < best[0]):
            best = (errors, total)
    return best or (0, 0)


def count_decoded(decisions, data):
    bits = [bit for _, bit in decisions]
    best = None
    for offset in range(len(bits)):
        total = min(len(bits) - offset, len(data))
        if total < 40:
            break
        errors = sum(bits[offset + i] != data[i] for i in range(total))
        if best is None or errors < best[0]:
            best = (errors, total)
    return best or (0, 0)


def scenario_run(arguments):
    rate, index, fec, phase, sigma, alone, seed = arguments
    rng = random.Random(seed * 7919 + rate * 31 + index * 17 + fec * 5 + int(phase))
    data = [rng.randint(0, 1) for _ in range(DATA_BITS)]
    bits = transmitter.packet_bits(data, preamble=PREAMBLE, fec=bool(fec))
    options = dict(start=rng.uniform(2.0, 14.0 if rate == 0 else 22.0), carrier_hz=rng.uniform(-1500.0, 1500.0),
                   carrier_phase_deg=rng.uniform(0.0, 360.0), antenna1_deg=phase, noise_sigma=sigma, seed=seed)
    if alone:
        options["antenna1_deg"] = 0.0
        options["antenna1_copy"] = True
    frames = (PREAMBLE + 16 + 140) * (2 if fec else 1) * (2 if rate else 1) + 64
    config = 1 | (rate << 1) | (index << 2) | (fec << 3) | (fec << 5)
    decisions = run_channel(bits, config, frames, options)
    if fec:
        return count_decoded(decisions, data)
    return count_errors(decisions, bits, PREAMBLE + 16, rate)


def sweep_packet(index, fec, sigma, number, count):
    """Data bits, channel bits, transmitter options, frames and configuration of packet number of a start-time sweep
    row with count packets."""
    rng = random.Random(number * 104729 + index * 13 + fec * 7 + int(sigma))
    data = [rng.randint(0, 1) for _ in range(SWEEP_DATA_BITS)]
    bits = transmitter.packet_bits(data, preamble=PREAMBLE, fec=bool(fec))
    start = SWEEP_FIRST + 8.0 * (number + rng.random()) / count
    options = dict(start=start, carrier_hz=rng.uniform(-1500.0, 1500.0), carrier_phase_deg=rng.uniform(0.0, 360.0),
                   antenna1_deg=rng.uniform(0.0, 360.0), noise_sigma=sigma, seed=number + 1)
    frames = int(start) // 4 + 2 * len(bits) + 140
    config = 1 | (1 << 1) | (index << 2) | (fec << 3) | (1 << 5)
    return data, bits, options, frames, config


def start_run(arguments):
    """One 100 kbaud packet of the start-time sweep: (data errors, changes of half parity from the delimiter's first
    symbol on, delimiter matches)."""
    index, fec, sigma, number, count = arguments
    data, bits, options, frames, config = sweep_packet(index, fec, sigma, number, count)
    changes = []
    updates = []
    decisions = run_channel(bits, config, frames, options, changes, updates)
    delimiter_frame = options["start"] / 4.0 + 2 * PREAMBLE
    late = sum(1 for frame in changes if frame > delimiter_frame)
    if fec:
        return count_decoded(decisions, data)[0], late, len(updates)
    return count_errors(decisions, bits, PREAMBLE + 16, 1)[0], late, len(updates)


def start_sweep():
    """Noise-free and noisy 100 kbaud packets with symbol 0 spread evenly over one symbol."""
    rows = [(index, fec, sigma) for sigma in (0.0, 40.0) for index in (0, 1) for fec in (0, 1)]
    tasks = [row + (number, SWEEP_PACKETS) for row in rows for number in range(SWEEP_PACKETS)]
    print("error_rate: start-time sweep, %d packets on 8 processes" % len(tasks), flush=True)
    with Pool(8) as pool:
        results = pool.map(start_run, tasks, chunksize=8)
    print("index  fec  sigma  packets  with errors  delimiter not found once  changes of half parity from the delimiter on")
    for n, (index, fec, sigma) in enumerate(rows):
        part = results[n * SWEEP_PACKETS:(n + 1) * SWEEP_PACKETS]
        print("%-6s %-4s %5.0f  %7d  %11d  %24d  %d" % ("0.5" if index == 0 else "1.0", "on" if fec else "off", sigma,
                                                        len(part), sum(1 for r in part if r[0]),
                                                        sum(1 for r in part if r[2] != 1), sum(r[1] for r in part)),
              flush=True)
    return 0


def drift_run(arguments):
    """One 100 kbaud packet whose symbol clock runs ppm off the channelizer's: (wrong bits, changes of half parity)."""
    ppm, sigma, number = arguments
    rng = random.Random(number * 7 + 1)
    data = [rng.randint(0, 1) for _ in range(DRIFT_DATA_BITS)]
    bits = transmitter.packet_bits(data, preamble=PREAMBLE, fec=False)
    start = 30.0 + number / float(DRIFT_PACKETS)
    options = dict(start=start, carrier_hz=rng.uniform(-1500.0, 1500.0), carrier_phase_deg=rng.uniform(0.0, 360.0),
                   antenna1_deg=rng.uniform(0.0, 360.0), noise_sigma=sigma, seed=number + 1)
    frames = int(start) // 4 + 2 * len(bits) + 140
    config = 1 | (1 << 1) | (1 << 5)
    changes = []
    phase = transmitter.gfsk_phase
    transmitter.gfsk_phase = lambda bits, index, spacing, first, count: phase(bits, index, spacing / (1.0 + ppm * 1e-6),
                                                                               first, count)
    try:
        decisions = run_channel(bits, config, frames, options, changes)
    finally:
        transmitter.gfsk_phase = phase
    return count_errors(decisions, bits, PREAMBLE + 16, 1)[0], len(changes)


def drift_sweep():
    """Long 100 kbaud packets at index 0.5 with the symbol clock 40 ppm fast and slow."""
    rows = [(ppm, sigma) for ppm in (40, -40) for sigma in (0.0, 40.0)]
    tasks = [row + (number,) for row in rows for number in range(DRIFT_PACKETS)]
    print("error_rate: drift runs, %d packets of %d bits on 8 processes" % (len(tasks), DRIFT_DATA_BITS), flush=True)
    with Pool(8) as pool:
        results = pool.map(drift_run, tasks, chunksize=2)
    print("ppm  sigma  packets  wrong bits  changes of half parity")
    for n, (ppm, sigma) in enumerate(rows):
        part = results[n * DRIFT_PACKETS:(n + 1) * DRIFT_PACKETS]
        print("%+4d %6.0f  %7d  %10d  %d" % (ppm, sigma, len(part), sum(r[0] for r in part), sum(r[1] for r in part)),
              flush=True)
    return 0


def main():
    if sys.argv[1:] == ["--starts"]:
        return start_sweep()
    if sys.argv[1:] == ["--drift"]:
        return drift_sweep()
    rows = []
    for rate in (0, 1):
        for index in (0, 1):
            for sigma in (0.0, 40.0, 56.0):
                for phase in (0.0, 90.0, 180.0):
                    rows.append((rate, index, 0, phase, sigma, False))
            rows.append((rate, index, 0, 0.0, 56.0, True))
            rows.append((rate, index, 1, 90.0, 56.0, False))
    tasks = [row + (seed,) for row in rows for seed in range(RUNS)]
    print("error_rate: %d scenarios, %d runs on 8 processes" % (len(rows), len(tasks)), flush=True)
    with Pool(8) as pool:
        results = pool.map(scenario_run, tasks, chunksize=4)
    print("rate   index  fec  antenna 1       sigma  errors / bits")
    for n, row in enumerate(rows):
        errors = sum(r[0] for r in results[n * RUNS:(n + 1) * RUNS])
        total = sum(r[1] for r in results[n * RUNS:(n + 1) * RUNS])
        rate, index, fec, phase, sigma, alone = row
        where = "antenna 0 alone" if alone else "%5.0f degrees" % phase
        print("%-6s %-6s %-4s %-15s %5.0f  %d / %d" % ("200k" if rate == 0 else "100k", "0.5" if index == 0 else "1.0",
                                                     "on" if fec else "off", where, sigma, errors, total), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
