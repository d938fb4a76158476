#!/usr/bin/env python3
"""GFSK test transmitter"""

import math

import numpy as np

import waveforms

SAMPLE_RATE = 800000.0
DELIMITER = 0x904E


def encode(data):
    """K = 4 rate 1/2 code (generators 17 and 15 octal), c0 first."""
    state = [0, 0, 0]
    coded = []
    for u in data:
        c0 = u ^ state[0] ^ state[1] ^ state[2]
        c1 = u ^ state[0] ^ state[2]
        coded.extend((c0, c1))
        state = [u, state[0], state[1]]
    return coded


def packet_bits(data, preamble=64, fec=False, delimiter=DELIMITER):
    """Preamble of alternating bits, the delimiter (first bit is bit 15), then data."""
    bits = [(n + 1) & 1 for n in range(preamble)]
    bits += [(delimiter >> (15 - n)) & 1 for n in range(16)]
    bits += encode(data) if fec else list(data)
    return bits


def gfsk_phase(bits, index, samples_per_symbol, start, count):
    """Phase in radians at samples 0 .. count-1; bit 0's rectangle starts at sample `start`."""
    h = 0.5 if index == 0 else 1.0
    signs = [2 * b - 1 for b in bits]
    done = np.concatenate(([0.0], np.cumsum(signs))) if signs else np.zeros(1)
    phase = np.zeros(count)
    active = np.zeros(count, dtype=bool)
    for n in range(count):
        tau = (n - start) / samples_per_symbol
        newest = int(math.floor(tau + 1.0))
        if newest < 0:
            continue
        last = min(newest, len(bits) - 1)
        complete = max(0, min(newest - 2, len(bits)))
        value = math.pi * h * done[complete]
        for i in range(max(complete, 0), last + 1):
            value += 2.0 * math.pi * h * signs[i] * waveforms.phase_pulse(tau - i + 1.0)
        phase[n] = value
        active[n] = tau < len(bits) + 1.0
    return phase, active


def channel_samples(bits, rate=0, index=0, frames=100, start=8.0, amplitude=80.0, carrier_hz=0.0,
                    carrier_phase_deg=0.0, antenna1_deg=0.0, antenna1_gain=1.0, noise_sigma=0.0, seed=1,
                    antenna1_copy=False):
    """Sample words of one channel, four a frame: {Q1, I1, Q0, I0}."""
    samples_per_symbol = 4 if rate == 0 else 8
    count = 4 * frames
    phase, active = gfsk_phase(bits, index, samples_per_symbol, start, count)
    n = np.arange(count)
    phase = phase + 2.0 * math.pi * carrier_hz * n / SAMPLE_RATE + math.radians(carrier_phase_deg)
    envelope = amplitude * active
    s0 = envelope * np.exp(1j * phase)
    s1 = antenna1_gain * s0 * np.exp(1j * math.radians(antenna1_deg))
    rng = np.random.default_rng(seed)
    if noise_sigma > 0.0:
        s0 = s0 + noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        s1 = s1 + noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    # Copy antenna 0 to antenna 1 for a single-antenna reference
    if antenna1_copy:
        s1 = s0

    def quantize(x):
        return np.clip(np.floor(x + 0.5), -128, 127).astype(int) & 0xFF

    i0, q0 = quantize(s0.real), quantize(s0.imag)
    i1, q1 = quantize(s1.real), quantize(s1.imag)
    return [int(i0[k] | (q0[k] << 8) | (i1[k] << 16) | (q1[k] << 24)) for k in range(count)]
