#!/usr/bin/env python3
"""Detector lane, one slot"""

import math

import waveforms

# Loop and scaling constants
PSI_SHIFT = 2
PSI_GAIN = 3
TED_SHIFT = 4
TED_SCALE = 9
TED_SCALE_SLOW = 10
TED_LEVEL = 32
TAU_KP = 0
TAU_KI = 8
TAU_STEP = 2
TAU_HOLD = 8
TAU_EDGE_ERROR = 4
TAU_EDGE_INTEG = 1023
TAU_WINDOW = 15
TAU_QUIET = 4
CORR_SHIFT = 6
PM_SHIFT = 3
CONF_SHIFT = 7
SOFT_SHIFT = 6
CAR_SHIFT = 4
CAR_KI = 14
CAR_KP = 20
VIT_CONF_SHIFT = 2

# Decision timing in frames
DECISION_FRAMES = 61
TRACEBACK_FIRST = 59
TRACEBACK_SLOW = 57
AGE_VALID = 60
TAU_START = 128

# Configuration bits
CFG_ENABLE = 0
CFG_RATE = 1
CFG_INDEX = 2
CFG_FEC = 3
CFG_PAIR_PHASE = 4
CFG_SFD_SEARCH = 5

MASK32 = 0xFFFFFFFF


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, width):
    return value & ((1 << width) - 1)


def hold_level(level):
    """Keep the discriminator level at least TED_LEVEL away from zero, with its sign."""
    if 0 <= level < TED_LEVEL:
        return TED_LEVEL
    if -TED_LEVEL < level < 0:
        return -TED_LEVEL
    return level


# Quarter-wave sine table
def _round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def _sine_quarter():
    return [_round_half_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


SINE_QUARTER = _sine_quarter()


def sine(index):
    quadrant = (index >> 6) & 3
    offset = index & 63
    if quadrant == 0:
        return SINE_QUARTER[offset]
    if quadrant == 1:
        return SINE_QUARTER[64 - offset]
    if quadrant == 2:
        return -SINE_QUARTER[offset]
    return -SINE_QUARTER[64 - offset]


def cosine(index):
    return sine(wrap(index + 64, 8))


def rotate_back(r_i, r_q, phase):
    index = bits(phase, 31, 24)
    c = cosine(index)
    s = sine(index)
    return sat((r_i * c + r_q * s) >> 7, 8), sat((r_q * c - r_i * s) >> 7, 8)


def pack_sample(i, q):
    return (wrap(q, 8) << 8) | wrap(i, 8)


def unpack_sample(word):
    return signed(word, 8), signed(word >> 8, 8)


def split_sample_word(word):
    return (signed(word, 8), signed(word >> 8, 8), signed(word >> 16, 8), signed(word >> 24, 8))


def catmull_rom(p0, p1, p2, p3, mu):
    c3 = -p0 + 3 * p1 - 3 * p2 + p3
    c2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    c1 = p2 - p0
    t = (c3 * mu) >> 6
    t = ((t + c2) * mu) >> 6
    t = ((t + c1) * mu) >> 6
    return sat((t + 2 * p1) >> 1, 9)


def path_metric(ctx, state):
    return bits(ctx[8 + (state >> 2)], 8 * (state & 3) + 7, 8 * (state & 3))


def viterbi_metric(ctx, state):
    return bits(ctx[12 + (state >> 2)], 6 * (state & 3) + 5, 6 * (state & 3))


def state_exists(index, state):
    return index == 0 or ((state >> 2) & 1) == 0


def rotate_quarter(ci, cq, t):
    if t == 0:
        return ci, cq
    if t == 1:
        return cq, -ci
    if t == 2:
        return -ci, -cq
    return -cq, ci


def start_context(index):
    ctx = [0] * 16
    ctx[7] = TAU_START
    for word in range(4):
        value = 0
        for byte in range(4):
            state = 4 * word + byte
            value |= (0 if state_exists(index, state) else 255) << (8 * byte)
        ctx[8 + word] = value
    return ctx


def no_writes():
    return [(0, 0, 0) for _ in range(16)]


def _survivor_position(rate, frame, stage):
    if rate == 0:
        return (stage >> 2) & 7
    return 4 * (frame & 1) + ((stage >> 2) & 3)


def _ring_position(frame, stage):
    return 4 * ((frame - 1) & 1) + ((stage >> 2) & 3)


class SlotResult:
    def __init__(self):
        self.context = None
        self.survivor_writes = no_writes()
        self.decision_valid = 0
        self.decision_half = 0
        self.phase_update = 0
        self.phase_value = 0
        self.trace = {}


def update_timing(tau, integrator, edge_state, e_tau, rate, level):
    """One timing loop update: (TAU', integ', edge state'). level is the error's level factor before the hold."""
    integrator_new = sat(integrator + e_tau, 16)
    step = ((e_tau << TAU_KP) + (integrator_new >> TAU_KI)) >> TAU_STEP
    if rate == 0:
        return max(0, min(255, tau + step)), integrator_new, 0
    window = edge_state & 15
    count = edge_state >> 4

    # Open a closed edge after TAU_QUIET updates in a row without signal
    if window == TAU_WINDOW:
        count = count + 1 if -TED_LEVEL < level < TED_LEVEL else 0
        if count >= TAU_QUIET:
            window = 0
            count = 0

    # Move within the half
    target = tau + step
    low = tau & 256
    if low <= target <= low + 255:
        if (target >> 7) != (tau >> 7):
            return target, integrator_new, 0
        if window == TAU_WINDOW:
            return target, integrator_new, (count << 4) | window
        return target, integrator_new, window + 1 if window else 0

    # Ask for a change of half parity, at either edge of the half
    upward = target > low + 255
    outward = e_tau if upward else -e_tau
    edge = low + 255 if upward else low
    bounded = max(-TAU_EDGE_INTEG, min(TAU_EDGE_INTEG, integrator_new))
    if window == TAU_WINDOW:
        return edge, bounded, (count << 4) | window

    # Keep an open edge open on an ask without signal
    if window == 0 and -TED_LEVEL < level < TED_LEVEL:
        return edge, bounded, 0
    window += 1
    if outward >= TAU_EDGE_ERROR:
        count += 1
    if count >= TAU_HOLD:
        return wrap(target, 9), 0, TAU_WINDOW
    if window == TAU_WINDOW:
        return edge, bounded, TAU_WINDOW
    return edge, bounded, (count << 4) | window


def run_slot(context, survivor, samples, config, frame, init, sfd_pattern):
    """One lane slot of one channel.

    context: 16 words as read, survivor: survivor[u][position] bytes as read,
    samples: four sample words, frame: issue_frame (8 bits).
    """
    result = SlotResult()
    rate = bits(config, CFG_RATE, CFG_RATE)
    index = bits(config, CFG_INDEX, CFG_INDEX)
    fec = bits(config, CFG_FEC, CFG_FEC)
    pair_phase = bits(config, CFG_PAIR_PHASE, CFG_PAIR_PHASE)
    sfd_search = bits(config, CFG_SFD_SEARCH, CFG_SFD_SEARCH)
    frame &= 0xFF

    if init:
        result.context = start_context(index)
        return result

    ctx = [word & MASK32 for word in context]
    new = list(ctx)
    trace = result.trace

    # Unpack carrier and timing state
    carrier_phase = ctx[0]
    carrier_frequency = signed(ctx[1], 32)
    psi = bits(ctx[2], 15, 0)
    tau = bits(ctx[7], 8, 0)
    integrator = signed(bits(ctx[7], 24, 9), 16)
    processed = wrap(frame - 1, 8)
    first_half = rate == 1 and ((processed + (tau >> 8)) & 1) == 0
    second_half = rate == 1 and not first_half
    trellis_runs = rate == 0 or second_half

    # Derotate both antennas
    d0 = []
    d1 = []
    for k in range(4):
        i0, q0, i1, q1 = split_sample_word(samples[k])
        p0 = wrap(carrier_phase + k * carrier_frequency, 32)
        p1 = wrap(p0 + (psi << 16), 32)
        d0.append(rotate_back(i0, q0, p0))
        d1.append(rotate_back(i1, q1, p1))

    # Combine antennas
    combined = [((d0[k][0] + d1[k][0]) >> 1, (d0[k][1] + d1[k][1]) >> 1) for k in range(4)]

    # Update the antenna offset
    x_i = sum(d1[k][0] * d0[k][0] + d1[k][1] * d0[k][1] for k in range(4))
    x_q = sum(d1[k][1] * d0[k][0] - d1[k][0] * d0[k][1] for k in range(4))
    if x_i >= 0:
        e_psi = x_q
    else:
        magnitude = abs(x_i) + abs(x_q)
        e_psi = magnitude if x_q >= 0 else -magnitude
    e_psi = sat(e_psi >> PSI_SHIFT, 16)
    psi_new = wrap(psi + (e_psi >> PSI_GAIN), 16)
    trace["e_psi"] = e_psi

    # Interpolate
    history = []
    for word in (4, 5, 6):
        history.append(unpack_sample(ctx[word]))
        history.append(unpack_sample(ctx[word] >> 16))
    window = history + combined
    mu_int = bits(tau, 7, 6)
    mu = bits(tau, 5, 0)
    y = []
    for k in range(4):
        i = -5 + mu_int + k + 6
        yi = catmull_rom(window[i - 1][0], window[i][0], window[i + 1][0], window[i + 2][0], mu)
        yq = catmull_rom(window[i - 1][1], window[i][1], window[i + 1][1], window[i + 2][1], mu)
        y.append((yi, yq))
    trace["y"] = y
    kept = window[4:10]
    for n, word in enumerate((4, 5, 6)):
        low = kept[2 * n]
        high = kept[2 * n + 1]
        new[word] = (pack_sample(*high) << 16) | pack_sample(*low)

    # Update the timing loop
    q = [0] * 4
    for k in range(1, 4):
        q[k] = y[k][1] * y[k - 1][0] - y[k][0] * y[k - 1][1]
    span = y[3][1] * y[0][0] - y[3][0] * y[0][1]
    late = sat(span >> TED_SHIFT, 16)
    if rate == 0:
        raw_level = q[2] >> TED_SHIFT
        level = hold_level(raw_level)
        e_tau = sat((level * ((q[3] - q[1]) >> TED_SHIFT)) >> TED_SCALE, 7)
    else:
        early = signed(ctx[3] >> 16, 16)
        raw_level = late + early
        level = hold_level(raw_level)
        e_tau = sat((level * (late - early)) >> TED_SCALE_SLOW, 7)
    trace["e_tau"] = e_tau
    edge_state = bits(ctx[7], 31, 25)
    if rate == 0 or second_half:
        tau_new, integrator_new, edge_state = update_timing(tau, integrator, edge_state, e_tau, rate, raw_level)
    else:
        integrator_new = integrator
        tau_new = tau
    new[7] = (edge_state << 25) | (wrap(integrator_new, 16) << 9) | tau_new

    # Correlate with the base waveforms
    half = 1 if second_half else 0
    correlation = []
    for b in range(8):
        acc_i = 0
        acc_q = 0
        for k in range(4):
            w_i, w_q = waveforms.entry(index, rate, half, b, k)
            acc_i += w_i * y[k][0] + w_q * y[k][1]
            acc_q += w_i * y[k][1] - w_q * y[k][0]
        correlation.append((sat(acc_i >> CORR_SHIFT, 12), sat(acc_q >> CORR_SHIFT, 12)))
    trace["correlation"] = list(correlation)

    writes = no_writes()
    viterbi_words = [ctx[12], ctx[13], ctx[14], ctx[15]]
    vit = list(viterbi_words)
    age = bits(ctx[15], 6, 0)

    # Store or add the first half at 100 kbaud
    if first_half:
        for u in range(4):
            stored = []
            for b in (2 * u, 2 * u + 1):
                stored.append(sat(correlation[b][0] >> 4, 8))
                stored.append(sat(correlation[b][1] >> 4, 8))
            for w in range(4):
                writes[4 * u + w] = (1, 4 * (frame & 1) + w, wrap(stored[w], 8))
    if second_half:
        stored_valid = bits(ctx[15], 7, 7)
        for u in range(4):
            base = 4 * ((frame - 1) & 1)
            raw = [signed(survivor[u][base + w], 8) if stored_valid else 0 for w in range(4)]
            for n, b in enumerate((2 * u, 2 * u + 1)):
                correlation[b] = (sat((raw[2 * n] << 4) + correlation[b][0], 12),
                                  sat((raw[2 * n + 1] << 4) + correlation[b][1], 12))
        trace["correlation_sum"] = list(correlation)

    decided = None
    e_c = None
    if trellis_runs:
        h = 1 if index == 0 else 2
        metrics = [-(path_metric(ctx, s) << PM_SHIFT) for s in range(16)]
        new_metrics = [0] * 16
        best_one = None
        best_zero = None
        best = None
        for s_new in range(16):
            t_new = s_new >> 2
            a1 = (s_new >> 1) & 1
            a0 = s_new & 1
            chosen = None
            for a2 in (0, 1):
                t = (t_new - h * (2 * a2 - 1)) & 3
                s = 4 * t + 2 * a2 + a1
                if not state_exists(index, s):
                    continue
                b = 4 * a2 + 2 * a1 + a0
                lam = rotate_quarter(correlation[b][0], correlation[b][1], t)
                g = metrics[s] + lam[0]
                if chosen is None or g > chosen:
                    chosen = g
                if a2 == 1:
                    best_one = g if best_one is None else max(best_one, g)
                else:
                    best_zero = g if best_zero is None else max(best_zero, g)
                if best is None or g > best[0]:
                    best = (g, s_new, a2, lam)
            new_metrics[s_new] = chosen
        existing = [s for s in range(16) if state_exists(index, s)]
        m_max = max(new_metrics[s] for s in existing)
        for word in range(4):
            value = 0
            for byte in range(4):
                s = 4 * word + byte
                d = min(255, (m_max - new_metrics[s]) >> PM_SHIFT) if state_exists(index, s) else 255
                value |= d << (8 * byte)
            new[8 + word] = value

        # Soft output for the oldest bit
        soft = best_one - best_zero
        hard = 1 if soft > 0 else 0
        confidence = min(7, abs(soft) >> CONF_SHIFT)
        value = sat(soft >> SOFT_SHIFT, 5)
        decided = (hard, confidence, value)
        trace["soft"] = soft

        # Carrier error from the best branch
        z_i, z_q = best[3]
        e_c = sat((z_q if z_i >= 0 else -z_q) >> CAR_SHIFT, 16)
        trace["e_c"] = e_c
        carrier_frequency_new = wrap(carrier_frequency + (e_c << CAR_KI), 32)
        carrier_phase_new = wrap(carrier_phase + 4 * signed(carrier_frequency_new, 32) + (e_c << CAR_KP), 32)
        new[2] = (wrap(e_c, 16) << 16) | psi_new
    else:
        carrier_frequency_new = wrap(carrier_frequency, 32)
        carrier_phase_new = wrap(carrier_phase + 4 * carrier_frequency, 32)
        new[2] = (ctx[2] & 0xFFFF0000) | psi_new
    new[0] = carrier_phase_new
    new[1] = carrier_frequency_new
    new[3] = (wrap(late, 16) << 16) | wrap(e_psi, 16)

    # Symbol numbers of the decided bit
    if rate == 0:
        decided_symbol = wrap(processed - 2, 8)
    else:
        current_symbol = wrap(processed - 1, 8) >> 1
        decided_symbol = wrap(current_symbol - 2, 7)

    # Viterbi, delay line and delimiter
    held_soft = signed(bits(vit[0], 28, 24), 5)
    history16 = bits(vit[2], 15, 0)
    if decided is not None:
        hard, confidence, value = decided
        nibble = (confidence << 1) | hard
        starts_pair = ((decided_symbol + pair_phase) & 1) == 0
        if fec:
            if starts_pair:
                vit[0] = (vit[0] & ~(0x1F << 24)) | (wrap(value, 5) << 24)
            else:
                stage = (decided_symbol + pair_phase) >> 1
                old = [viterbi_metric(ctx, s) for s in range(8)]
                new_vm = [0] * 8
                survivor_byte = 0
                for s_new in range(8):
                    u_k = s_new >> 2
                    u_k1 = (s_new >> 1) & 1
                    u_k2 = s_new & 1
                    chosen = None
                    for x in (0, 1):
                        p = ((s_new & 3) << 1) | x
                        c0 = u_k ^ u_k1 ^ u_k2 ^ x
                        c1 = u_k ^ u_k1 ^ x
                        bm = (held_soft if c0 else -held_soft) + (value if c1 else -value)
                        g = -old[p] + bm
                        if chosen is None or g > chosen[0]:
                            chosen = (g, x)
                    new_vm[s_new] = chosen[0]
                    survivor_byte |= chosen[1] << s_new
                v_max = max(new_vm)
                distances = [min(63, v_max - m) for m in new_vm]
                vit[0] = (vit[0] & ~0xFFFFFF) | sum(distances[s] << (6 * s) for s in range(4))
                vit[1] = (vit[1] & ~0xFFFFFF) | sum(distances[4 + s] << (6 * s) for s in range(4))
                bank = stage & 3
                writes[4 * bank] = (1, _survivor_position(rate, frame, stage), survivor_byte)
                trace["acs_stage"] = stage
        else:
            if (decided_symbol & 1) == 0:
                vit[2] = (vit[2] & ~(0xF << 16)) | (nibble << 16)
            else:
                byte_number = decided_symbol >> 1
                low = bits(vit[2], 19, 16)
                bank = byte_number & 3
                writes[4 * bank] = (1, _survivor_position(rate, frame, byte_number), (nibble << 4) | low)

        # Search for the delimiter
        history16 = ((history16 << 1) | hard) & 0xFFFF
        if sfd_search and history16 == (sfd_pattern & 0xFFFF):
            history16 = 0
            result.phase_update = 1
            result.phase_value = (decided_symbol + 1) & 1
            vit[0] &= ~0x1FFFFFFF
            vit[1] &= ~0xFFFFFF
            # The new pair phase skips the stage of a pair cut short here, so clear its survivor byte.
            if fec and starts_pair:
                stage = (decided_symbol + pair_phase) >> 1
                writes[4 * (stage & 3)] = (1, _survivor_position(rate, frame, stage), 0)
        vit[2] = (vit[2] & ~0xFFFF) | history16

    # Trace back the Viterbi survivors
    if fec:
        if rate == 0:
            first = wrap(frame - TRACEBACK_FIRST + pair_phase, 8)
            if (first & 1) == 0:
                q0 = first >> 1
                start, margin = _best_state(ctx)
                state = start
                for stage in range(q0 + 27, q0 + 11, -1):
                    bit = (survivor[stage & 3][(stage >> 2) & 7] >> state) & 1
                    state = ((state & 3) << 1) | bit
                confidence = min(7, margin >> VIT_CONF_SHIFT)
                vit[0] = (vit[0] & ~(7 << 29)) | (state << 29)
                vit[1] = (vit[1] & ~(7 << 24)) | (confidence << 24)
            else:
                q0 = wrap(frame - TRACEBACK_FIRST - 1 + pair_phase, 8) >> 1
                state = bits(ctx[12], 31, 29)
                for stage in range(q0 + 11, q0, -1):
                    bit = (survivor[stage & 3][(stage >> 2) & 7] >> state) & 1
                    state = ((state & 3) << 1) | bit
                confidence = bits(ctx[13], 26, 24)
                vit[2] = (vit[2] & ~(0xF << 20)) | (((confidence << 1) | (state >> 2)) << 20)
        elif first_half:
            g = wrap(frame - TRACEBACK_SLOW, 8)
            m = g >> 1
            if ((m + pair_phase) & 1) == 0:
                q0 = (m + pair_phase) >> 1
                start, margin = _best_state(ctx)
                state = start
                for stage in range(q0 + 12, q0, -1):
                    bit = (survivor[stage & 3][_ring_position(frame, stage)] >> state) & 1
                    state = ((state & 3) << 1) | bit
                confidence = min(7, margin >> VIT_CONF_SHIFT)
                vit[2] = (vit[2] & ~(0xF << 20)) | (((confidence << 1) | (state >> 2)) << 20)

    # Form the decision half
    g = wrap(frame - DECISION_FRAMES, 8)
    valid = age >= AGE_VALID
    if rate == 1:
        valid = valid and first_half
        symbol = g >> 1
    else:
        symbol = g
    if fec:
        valid = valid and ((symbol + pair_phase) & 1) == 0
        nibble = bits(ctx[14], 23, 20)
    else:
        byte_number = symbol >> 1
        if rate == 0:
            byte = survivor[byte_number & 3][(byte_number >> 2) & 7]
        else:
            byte = survivor[byte_number & 3][_ring_position(frame, byte_number)]
        nibble = (byte >> 4) if (symbol & 1) else (byte & 0xF)
    if valid:
        result.decision_valid = 1
        result.decision_half = (1 << 15) | (fec << 14) | (rate << 13) | (nibble << 9)

    vit[3] = ((1 if first_half else 0) << 7) | min(127, age + 1)
    new[12:16] = [word & MASK32 for word in vit]
    result.context = [word & MASK32 for word in new]
    result.survivor_writes = writes
    return result


def _best_state(ctx):
    distances = [viterbi_metric(ctx, s) for s in range(8)]
    start = min(range(8), key=lambda s: (distances[s], s))
    margin = min(distances[s] for s in range(8) if s != start)
    return start, margin


def apply_writes(survivor, writes):
    for n, (enable, position, data) in enumerate(writes):
        if enable:
            survivor[n >> 2][position] = data
