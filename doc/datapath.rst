Lane datapath
=============

Each detector lane turns the four samples of one channel in one frame into an updated channel state and, 61 frames after the
symbol's first sample, a decision. This page defines the arithmetic exactly, because the reference model and the RTL must agree
bit for bit. All values are two's complement integers. ``x >> n`` is an arithmetic shift (rounding toward minus infinity),
``sat_n(x)`` clips x to the n-bit signed range, ``wrap_n(x)`` keeps the low n bits, and ``[a:b]`` selects bits. Divisions by
powers of two are never written as divisions.

The reference model (model/lane.py, function ``run_slot``) is the executable form of this page. Where the two differ, the model
is corrected to this page or this page is corrected with the model, never only one of them.

Frames, symbols and pairs
-------------------------

The lane slot issued in frame f (issue_frame, 8 bits) processes the samples of frame h = f - 1. A channel at 200 kbaud has one
symbol a frame, and symbol m is frame m. At 100 kbaud a symbol spans two frames. Frame h is a first half when
``(h + TAU[8]) mod 2 = 0``, where TAU is the timing offset as read in the slot, and the symbol number is m = g div 2 for the
first-half frame g. Frame numbers and symbol numbers are taken modulo 256, so every rule below works on issue_frame alone.

The symbol of frame g is the bit whose frequency pulse starts in the correlation window of frame g. Its pulse lasts three symbol
periods, so it is decided two symbols later (see Trellis).

With FEC, coded symbols are paired into stages. Symbol m starts a pair when ``(m + pair_phase) mod 2 = 0``, and the stage whose
first coded symbol is m has the number ``q = (m + pair_phase) div 2``. This holds at both rates. pair_phase is the configuration
bit as issued with the slot.

Context layout
--------------

The lane sees the channel state as 16 context words, four in each context bank, and eight survivor bytes in each survivor bank.

=========  =====  ======================================================================================================
Bank       Word   Content
=========  =====  ======================================================================================================
0          0      carrier phase P, unsigned, 2^32 is one turn
0          1      carrier frequency F, signed, turns a sample in 2^-32 units
0          2      [15:0] antenna 1 phase offset PSI (2^16 is one turn), [31:16] last carrier phase error e_c
0          3      [15:0] last antenna offset error e_psi, [31:16] span value V of this frame (see Timing loop)
1          0      combined samples s[-5] in [31:16] and s[-6] in [15:0], each {Q[7:0], I[7:0]}
1          1      s[-3] and s[-4]
1          2      s[-1] and s[-2]
1          3      [8:0] timing offset TAU, [24:9] timing integrator, [28:25] edge window w, [31:29] edge count c
2          0..3   trellis path metrics, state s in word s div 4, bits [8 (s mod 4) + 7 : 8 (s mod 4)]
3          0..3   Viterbi and decision state (see Context bank 3)
=========  =====  ======================================================================================================

Start values, written in the slot that follows a rising enable: every word zero, except TAU = 128 (two samples) and the trellis
path metrics, which are 0 for the states that exist at the channel's modulation index and 255 for the others. That slot writes
no survivor byte, no decision and no pair-phase update.

Derotator
---------

The four samples of antenna a (a = 0, 1) are r_a[k] for k = 0 to 3, with 8-bit I and Q (sample word bits as in the interface).
The carrier phase of sample k is ``p0[k] = wrap_32(P + k * F)`` for antenna 0 and ``p1[k] = wrap_32(p0[k] + (PSI << 16))`` for
antenna 1. The phase index is the top 8 bits of the phase, ``idx = p[31:24]``.

Sine table. ``S[i] = round(127 * sin(2 pi i / 256))`` for i = 0 to 64 (S[64] = 127, round half away from zero). For an index m
(0 to 255) with quadrant ``q = m >> 6`` and ``r = m & 63``, sin(m) is S[r], S[64 - r], -S[r], -S[64 - r] for q = 0, 1, 2, 3, and
``cos(m) = sin(wrap_8(m + 64))``.

Rotation by minus the phase:

::

    d_I = sat_8((r_I * cos + r_Q * sin) >> 7)
    d_Q = sat_8((r_Q * cos - r_I * sin) >> 7)

This gives d0[k] and d1[k]. The antennas are combined before interpolation, so that the interpolator history holds one stream:

::

    z_I[k] = (d0_I[k] + d1_I[k]) >> 1
    z_Q[k] = (d0_Q[k] + d1_Q[k]) >> 1

Antenna offset loop. It runs in every frame. ``X = sum over k of d1[k] * conj(d0[k])``, so ``X_I = sum(d1_I d0_I + d1_Q d0_Q)``
and ``X_Q = sum(d1_Q d0_I - d1_I d0_Q)``. The error is

::

    e_psi = X_Q                                   when X_I >= 0
    e_psi = |X_I| + |X_Q|                         when X_I < 0 and X_Q >= 0
    e_psi = -(|X_I| + |X_Q|)                      when X_I < 0 and X_Q < 0
    e_psi = sat_16(e_psi >> PSI_SHIFT)
    PSI'  = wrap_16(PSI + (e_psi >> PSI_GAIN))

The second and third lines drive the offset away from 180 degrees, where X_Q alone would give no error.

Interpolator
------------

The window is s[-6..3]: six combined samples from context 1 and s[0..3] = z[0..3] of this frame. The timing offset TAU (9 bits)
has a frame-local part ``mu_int = TAU[7:6]`` and ``mu = TAU[5:0]``. Output k (k = 0 to 3) is interpolated at
``-5 + mu_int + k + mu / 64`` with the cubic convolution (Catmull-Rom) Farrow structure. With ``i = -5 + mu_int + k`` and
p0..p3 = s[i-1], s[i], s[i+1], s[i+2], for I and for Q separately:

::

    c3 = -p0 + 3 p1 - 3 p2 + p3
    c2 = 2 p0 - 5 p1 + 4 p2 - p3
    c1 = p2 - p0
    t  = (c3 * mu) >> 6
    t  = ((t + c2) * mu) >> 6
    t  = ((t + c1) * mu) >> 6
    y  = sat_9((t + 2 p1) >> 1)

The new history is s[-2..3], written back as s[-6..-1] (s[-2] and s[-1] of this frame become the new s[-6] and s[-5]).

Timing loop
-----------

The discriminator values are ``q[k] = y_Q[k] y_I[k-1] - y_I[k] y_Q[k-1]`` for k = 1, 2, 3 and the span value
``V = sat_16((y_Q[3] y_I[0] - y_I[3] y_Q[0]) >> TED_SHIFT)``. V is written to context 0 word 3 in every frame. The timing error is

::

    200 kbaud:  e_tau = sat_7((hold(q[2] >> TED_SHIFT) * ((q[3] - q[1]) >> TED_SHIFT)) >> TED_SCALE)
    100 kbaud:  e_tau = sat_7((hold(V + V_first) * (V - V_first)) >> TED_SCALE_SLOW)

where V_first is the span value read from context 0 word 3, which the first half of the symbol wrote. Both multiply a level,
the instantaneous frequency in the middle of the symbol, by a slope, the frequency late in the symbol less the frequency early
in it, so the loop centres the symbol's frequency peak in the window. hold(x) keeps the level at least TED_LEVEL away from zero
with its sign (TED_LEVEL for 0 <= x < TED_LEVEL, -TED_LEVEL for -TED_LEVEL < x < 0, else x). Half a symbol from lock the
level passes zero where the slope is largest, so without it the error would vanish there too, and a packet whose timing starts
half a symbol from TAU would keep that timing through its preamble. With it the error there is about TED_LEVEL times the
slope, so TAU leaves that point at once and locks within the preamble. Near lock a noise-free signal at amplitude 80 gives a
level of several times TED_LEVEL in almost every symbol, so the hold seldom acts there. With noise or a weaker signal the
level comes near zero in more symbols and the hold acts there too. The loop then updates

::

    integ' = sat_16(integ + e_tau)
    step   = ((e_tau << TAU_KP) + (integ' >> TAU_KI)) >> TAU_STEP
    TAU'   = TAU + step

At 200 kbaud TAU' is clipped to 0..255 and the edge state is written as zero. At 100 kbaud the loop is updated only in
second-half frames and holds TAU, integ, w and c in first-half frames. TAU covers one symbol there, so TAU' is taken
modulo 512 and never clipped. A TAU' in the other half of the symbol (bit 8 of TAU' modulo 512 differs from TAU's, at
256 or at 0) moves the symbol's first half to the other frame parity, which repeats or drops one half symbol. Such an
update asks for the move, and the edge state decides it. The edge is open for w = 0, deciding for 0 < w < TAU_WINDOW and
closed for w = TAU_WINDOW. An update first counts silence on a closed edge and then takes the first line that applies:

::

    closed edge, first:        c = c + 1 if quiet, else 0
                               c >= TAU_QUIET: w = 0, c = 0
    no move asked:             TAU', integ' as above
                               TAU'[7] differs from TAU[7]:  w' = 0, c' = 0
                               closed:                       w' = w, c' = c
                               otherwise:                    w' = w + 1 when w > 0, else 0, c' = 0
    move asked, closed:        TAU' = edge, integ' clipped to -TAU_EDGE_INTEG..TAU_EDGE_INTEG, w' = w, c' = c
    move asked, open, quiet:   TAU' = edge, integ' clipped, w' = 0, c' = 0
    move asked, not closed:    w1 = w + 1, c1 = c + 1 when e_out >= TAU_EDGE_ERROR, else c
                               c1 >= TAU_HOLD:    TAU' modulo 512, integ' = 0, w' = TAU_WINDOW, c' = 0
                               w1 = TAU_WINDOW:   TAU' = edge, integ' clipped, w' = TAU_WINDOW, c' = 0
                               otherwise:         TAU' = edge, integ' clipped, w' = w1, c' = c1

where level is the error's level factor before the hold (V + V_first), quiet means -TED_LEVEL < level < TED_LEVEL (no
signal), edge is the end of TAU's half towards the move (255 or 511 upwards, 0 or 256 downwards), and e_out is e_tau
towards the move (e_tau upwards, -e_tau downwards).

A move is therefore taken only within TAU_WINDOW updates of the first ask, after TAU_HOLD asks with a clear error and no
update between them that does not ask. In the preamble a timing that lies clearly across the edge gives such errors in
every update once TAU reaches the edge, so the move comes TAU_HOLD symbols after the first ask. A timing that lies only
a little across gives them in some updates only and keeps its half parity, sampled at the edge. Either way the edge
closes, and a closed edge takes no move for the rest of the packet, because random data make the error swing by up to
the full range of e_tau from symbol to symbol, and a rule that counts such errors reaches its threshold sooner or
later in a long packet. A move closes the edge it passed as well, so the parity does not change back. The edge opens
again when TAU crosses the middle of its half (bit 7), two samples from either end, or after TAU_QUIET updates in a row
without signal, as between packets. An ask without signal leaves an open edge open, because in silence the integrator
alone can keep the loop asking, and windows that such asks opened and closed would meet the next packet with the edge
closed. While TAU waits at the edge the integrator runs on within the bound, so that it cannot wind up. With TAU taken
modulo 512 every timing lies within reach, and the loop runs to it the shorter way round from its start value.

The clip at 200 kbaud and the closed edge at 100 kbaud, instead of slipping symbols, limit a transmitter's clock error
to what a packet's length allows (see Limits).

Correlator
----------

The correlator matches the interpolated samples against 8 base waveforms, one for each history b = 4 a2 + 2 a1 + a0 of the
previous two bits (a2, a1) and the new bit a0. Waveform sample ``w_b[k] = {w_I, w_Q}`` is an 8-bit complex value from the
waveform table (rtl/waveform_table.svh, generated by model/waveforms.py). The table has 256 entries of 16 bits, ``{w_Q, w_I}``
with w_I in bits [7:0], at the address ``{index, rate, half, b[2:0], k[1:0]}``. half is 1 only in a 100 kbaud second half, and
the entries with rate 0 and half 1 are zero. Entry values are ``round(127 cos(phi))`` and ``round(127 sin(phi))`` of the phase

::

    phi = 2 pi h_mod (a2' q(tau + 2) + a1' q(tau + 1) + a0' q(tau)),   a' = 2 a - 1

where q(t) is the phase pulse of the Gaussian frequency pulse (BT = 0.5, truncated to three symbols and scaled to a total of 1/2),
h_mod is 0.5 or 1.0, and tau, in symbols from the start of bit a1, is ``(k + 0.5) / 4`` at 200 kbaud and
``(4 half + k + 0.5) / 8`` at 100 kbaud. For one frame

::

    C_b_I = sat_12(sum(w_I y_I + w_Q y_Q) >> CORR_SHIFT)
    C_b_Q = sat_12(sum(w_I y_Q - w_Q y_I) >> CORR_SHIFT)

At 200 kbaud this is the symbol's correlation. At 100 kbaud the first half stores ``sat_8(C_b_I >> 4)`` and ``sat_8(C_b_Q >> 4)``
in the survivor banks (see Survivor banks), and the second half forms ``C_b = sat_12((stored << 4) + C_b_second)`` for I and Q.
The second half takes stored = 0 unless the first-half flag (context 3 word 3 bit 7, as read) is set, so that it never adds bytes
from before the start values or from a frame that was not a first half.
The trellis runs once a symbol: in every frame at 200 kbaud, in the second half at 100 kbaud.

Trellis
-------

State ``s = 4 t + 2 a2 + a1``, where t (0 to 3) is the phase state, a multiple of 90 degrees, and a2, a1 are the last two bits.
At index 1.0 only t = 0 and t = 2 exist. The phase step is ``h = 1`` at index 0.5 and ``h = 2`` at index 1.0.

The branch from state s with new bit a0 uses b = 4 a2 + 2 a1 + a0 and the correlation rotated by the phase state,
``z = rotate(C_b, -90 t)``:

::

    (z_I, z_Q) = (C_I, C_Q), (C_Q, -C_I), (-C_I, -C_Q), (-C_Q, C_I)     for t = 0, 1, 2, 3
    lambda = z_I

and leads to ``s' = 4 t' + 2 a1 + a0`` with ``t' = (t + h (2 a2 - 1)) mod 4``.

Path metrics are stored as distances below the best, 8 bits each. They are read as ``M(s) = -(D(s) << PM_SHIFT)``.
For every state s' the two candidates come from the predecessors with a2 = 0 and a2 = 1. Each candidate is
``G = M(p) + lambda(p, a0)``. The new metric M'(s') is the larger, and a tie takes a2 = 0. States that do not exist are never
candidates and keep D = 255. Then ``Mmax = max M'(s')`` over the states that exist and
``D'(s') = min(255, (Mmax - M'(s')) >> PM_SHIFT)``.

Soft output. The oldest bit of the branch, a2, has by now had its whole pulse, so it is the one decided:

::

    soft = max(G over the candidates with a2 = 1) - max(G over the candidates with a2 = 0)
    bit  = 1 when soft > 0, else 0
    confidence = min(7, |soft| >> CONF_SHIFT)
    value = sat_5(soft >> SOFT_SHIFT)          (the Viterbi input)

Both maxima run over all 32 candidates (16 at index 1.0), before selection. The decided symbol is m - 2 for the newest symbol m
of the slot: ``f - 3`` at 200 kbaud and ``((h - 1) div 2) - 2`` (modulo 128) at 100 kbaud.

Carrier loop. The best candidate (largest G, ties to the lowest s' and then a2 = 0) gives z of its branch, and

::

    e_c = sat_16((z_I >= 0 ? z_Q : -z_Q) >> CAR_SHIFT)
    F'  = wrap_32(F + (e_c << CAR_KI))
    P'  = wrap_32(P + 4 F' + (e_c << CAR_KP))

In a 100 kbaud first half, P advances by 4 F without error and F, e_c are kept.

Viterbi decoder
---------------

The code has K = 4 and rate 1/2. For input u_k and state (u_{k-1}, u_{k-2}, u_{k-3}), numbered ``4 u_{k-1} + 2 u_{k-2} + u_{k-3}``:

::

    c0 = u_k ^ u_{k-1} ^ u_{k-2} ^ u_{k-3}        (generator 17 octal)
    c1 = u_k ^ u_{k-1} ^ u_{k-3}                  (generator 15 octal)

c0 is the first symbol of the pair and c1 the second. A soft value of a symbol that starts a pair is held in context 3. The soft
value of the second symbol v1 and the held one v0 then form the branch metric ``(c0 ? v0 : -v0) + (c1 ? v1 : -v1)``.
For the new state s' = 4 u_k + 2 u_{k-1} + u_{k-2} the predecessors are ``p = ((s' & 3) << 1) | x`` with x = u_{k-3}.
Each candidate is ``-D(p) + branch metric``, the larger wins, a tie takes x = 0, and survivor bit s' is the winning x.
The distances are then ``D'(s') = min(63, max over s of the new metric - new metric of s')``. The survivor byte of stage q is
written at bank q mod 4, word 0 (see Survivor banks).

Traceback. It starts at the best state (smallest D, ties to the lowest) of the metrics read in the slot and steps back one stage
for each survivor byte: ``s = ((s & 3) << 1) | survivor bit s``. After stepping back through stages E down to F, s is the state
after stage F - 1, and its MSB is the decoded input of that stage.

At 200 kbaud frame f is a first traceback frame when ``(f - 59 + pair_phase)`` is even, with ``q0 = (f - 59 + pair_phase) div 2``,
and a second traceback frame otherwise, with ``q0 = (f - 60 + pair_phase) div 2``. The first steps from the best state through
stages q0 + 27 down to q0 + 12 and stores the state reached and the confidence in context 3. The second steps from that state
through stages q0 + 11 down to q0 + 1. The MSB of the state reached is the decoded bit of stage q0 (D = 27), which waits in
context 3 until the next frame. The add-compare-select of a stage falls in a second traceback frame.

At 100 kbaud the traceback runs in a first-half slot when the first-half frame ``g = f - 57`` has a symbol m = g div 2 that starts
a pair, with q0 = (m + pair_phase) div 2. It steps from the best state through stages q0 + 12 down to q0 + 1 (D = 12), and the
decoded bit waits in context 3 for four frames.

The confidence of a decoded bit is ``min(7, D2 >> VIT_CONF_SHIFT)``, where D2 is the smallest distance among the states other
than the start state, from the metrics read in the slot that starts the traceback.

Start-of-frame delimiter. The lane shifts the hard bit of every soft output into a 16-bit history (``hist' = {hist[14:0], bit}``).
When sfd_search is set and hist' equals the delimiter register (sfd_pattern), the symbol after the decided one starts a pair:
the lane sends phase_update with ``phase_value = (m_s + 1) mod 2`` for the decided symbol m_s, clears the history, and writes the
Viterbi metrics and the held soft value as zero, whatever else the slot did to them. The add-compare-select of the first coded
stage then starts from zero metrics. With FEC, when the decided symbol started a pair under the old phase, that pair's stage is
never written, so the lane writes its survivor byte as zero in the same slot (bank q mod 4, word 0) to keep every byte that a
later traceback reads written before it is read. A match also occurs without FEC and has the same effect, except that it clears
no survivor byte. A slot that starts in cycle t0 compares with the delimiter register as it stands after cycle t0 + 57, for the
pair phase and the survivor byte alike.

Survivor banks
--------------

Bank u holds 8 bytes of each channel at ring positions 0 to 7 (address 8 c + position). In a slot, phase u reads four bytes of bank
u (word w, w = 0 to 3) and writes up to four (word w at t0 + WRITE_LEAD + 4 u + w). The read positions depend only on
issue_frame and the configuration, never on data, because the addresses leave the lane before any context word has arrived.

=========  ==========================================  =======================================================================
Rate       Reads in the slot of frame f                Writes of the slot
=========  ==========================================  =======================================================================
200 kbaud  FEC: word w of bank u reads stage           FEC: the add-compare-select of stage q writes bank q mod 4, word 0,
           ``E - 15 + ((u - E + 15) mod 4) + 4 w``     position (q div 4) mod 8. Without FEC: delay byte n at bank n mod 4,
           at position (stage div 4) mod 8, with       word 0, position (n div 4) mod 8
           E = q0 + 27 in a first traceback frame
           and q0 + 11 in a second. Without FEC:
           the delay byte of the decision (word 0)
100 kbaud  all 16 positions ``4 ((f - 1) mod 2) + w``  a first half writes its correlations at ``4 (f mod 2) + w``:
                                                       word 0 C_2u I, word 1 C_2u Q, word 2 C_2u+1 I, word 3 C_2u+1 Q.
                                                       A second half writes stage q or delay byte n at bank q mod 4 (n mod 4),
                                                       word 0, position ``4 (f mod 2) + (q div 4) mod 4``
=========  ==========================================  =======================================================================

At 100 kbaud each slot reads one half of the channel's ring and writes the other half. A first-half slot writes its correlations
where the next slot, the second half, reads them, and the survivor or delay bytes that the second halves write are found by the
following first-half slots in their read half. All 16 bytes of the read half reach the lane, and the traceback or the delay line
takes the ones it needs.

Without FEC, each decision (``nibble = {confidence[2:0], bit}``) waits in the delay line. Two decisions form one byte: the nibble
of an even symbol waits in context 3 until the odd one is decided. Byte n holds symbols 2n and 2n + 1 in its low and high nibble.
At 200 kbaud the ring holds 64 symbols and at 100 kbaud 32.

Context bank 3
--------------

======  =========  ==============================================================
Word    Bits       Content
======  =========  ==============================================================
0       [23:0]     Viterbi distances of states 0 to 3, state s at [6s + 5 : 6s]
0       [28:24]    held soft value (first symbol of a pair)
0       [31:29]    traceback state between the two 200 kbaud traceback frames
1       [23:0]     Viterbi distances of states 4 to 7, state s at [6(s - 4) + 5 : 6(s - 4)]
1       [26:24]    confidence of the traceback in progress (200 kbaud)
1       [31:27]    zero
2       [15:0]     delimiter history
2       [19:16]    nibble of the even symbol waiting for its odd partner
2       [23:20]    decoded decision waiting for its output frame, {confidence[2:0], bit}
2       [31:24]    zero
3       [6:0]      age: slots processed since the start values, saturating at 127
3       [7]        first-half flag: 1 when this slot was a 100 kbaud first half
3       [31:8]     zero
======  =========  ==============================================================

Every slot that is not an initializing slot writes age' = min(127, age + 1) and the first-half flag, and keeps every other field
that it does not compute.

The traceback and the delay line read survivor bytes whatever their age. For about 64 frames after the start values, context 3
word 0 [31:29], word 1 [26:24] and word 2 [23:20] can therefore depend on survivor contents from before, which a lane-state read
can show. No decision depends on them, because the age rule holds those decisions back.

Decision timing
---------------

A slot issued in frame f writes, at its write-back, the decision half of symbol g = f - 61 for output frame f + 1. The half is
valid when the age read in the slot is at least 60 (g was processed after the start values), at 100 kbaud g is a first half
(``(g + TAU[8])`` even, which is the same as h being a first half), and with FEC symbol g starts a pair. The half is
``{1, fec, rate, confidence[2:0], bit, 0, 8'h00}``, the frame field being filled in by the output stage. Its nibble comes from the
delay byte read in the slot without FEC and from context 3 word 2 [23:20] as read with FEC.

==================  ========================================  ==========================================
Mode                Ready (processing frame)                  Waits
==================  ========================================  ==========================================
200 kbaud, FEC      g + 60 (second traceback frame)           1 frame in context 3
200 kbaud, no FEC   g + 3 (soft output of symbol g)           58 frames in the delay line
100 kbaud, FEC      g + 57 (traceback in a first-half slot)   4 frames in context 3
100 kbaud, no FEC   g + 6                                     55 frames in the delay line
==================  ========================================  ==========================================

Constants
---------

The loop gains were chosen with the error-rate runs below, which also show that every loop locks on the test signals.

=================  =====  ==================================================
Constant           Value  Use
=================  =====  ==================================================
PSI_SHIFT          2      antenna offset error scaling
PSI_GAIN           3      antenna offset loop gain
TED_SHIFT          4      discriminator scaling
TED_SCALE          9      timing error scaling at 200 kbaud
TED_SCALE_SLOW     10     timing error scaling at 100 kbaud
TED_LEVEL          32     smallest level magnitude of the timing error
TAU_KP             0      timing loop proportional gain
TAU_KI             8      timing loop integral gain
TAU_STEP           2      timing step scaling
TAU_HOLD           8      asks with a clear error for a change of half parity
TAU_EDGE_ERROR     4      smallest error towards the move that counts as clear
TAU_EDGE_INTEG     1023   integrator bound while TAU waits at the edge
TAU_WINDOW         15     updates from the first ask to the closing of the edge
TAU_QUIET          4      updates without signal that open a closed edge
CORR_SHIFT         6      correlation scaling
PM_SHIFT           3      path metric resolution
CONF_SHIFT         7      soft output to confidence
SOFT_SHIFT         6      soft output to Viterbi value
CAR_SHIFT          4      carrier error scaling
CAR_KI             14     carrier frequency gain
CAR_KP             20     carrier phase gain
VIT_CONF_SHIFT     2      Viterbi distance to confidence
=================  =====  ==================================================

Error rates
-----------

The figures below come from ``python3 model/error_rate.py``, which runs the lane model on single channels with 24 packets a row.
Each packet has a 64-bit preamble, the delimiter and 400 data bits, a random start time (any sample position and fraction), a
carrier offset of up to 1.5 kHz and a random carrier phase. The signal amplitude is 80, and sigma is the noise deviation of I and
Q on each antenna, so sigma 40 is 3.0 dB of signal to noise a sample on each antenna (Es/N0 9.0 dB at 200 kbaud and 12.0 dB at
100 kbaud), and sigma 56 is 0.1 dB (Es/N0 6.1 and 9.1 dB). Errors count channel bits after the delimiter without FEC and decoded
data bits with FEC. The antenna 0 alone rows feed antenna 0's samples to both inputs.

=====  =====  ===  ===============  =====  ===============
Rate   Index  FEC  Antenna 1        Sigma  Errors / bits
=====  =====  ===  ===============  =====  ===============
200k   0.5    off  0 degrees            0  0 / 3387
200k   0.5    off  90 degrees           0  0 / 3388
200k   0.5    off  180 degrees          0  0 / 3390
200k   0.5    off  0 degrees           40  69 / 3384
200k   0.5    off  90 degrees          40  27 / 3385
200k   0.5    off  180 degrees         40  14 / 3388
200k   0.5    off  0 degrees           56  88 / 3384
200k   0.5    off  90 degrees          56  86 / 3387
200k   0.5    off  180 degrees         56  142 / 3387
200k   0.5    off  antenna 0 alone     56  311 / 3383
200k   0.5    on   90 degrees          56  71 / 4071
200k   1.0    off  0 degrees            0  0 / 3388
200k   1.0    off  90 degrees           0  0 / 3382
200k   1.0    off  180 degrees          0  0 / 3390
200k   1.0    off  0 degrees           40  1 / 3390
200k   1.0    off  90 degrees          40  6 / 3383
200k   1.0    off  180 degrees         40  5 / 3389
200k   1.0    off  0 degrees           56  82 / 3388
200k   1.0    off  90 degrees          56  75 / 3383
200k   1.0    off  180 degrees         56  72 / 3385
200k   1.0    off  antenna 0 alone     56  291 / 3376
200k   1.0    on   90 degrees          56  77 / 3918
100k   0.5    off  0 degrees            0  0 / 3382
100k   0.5    off  90 degrees           0  0 / 3375
100k   0.5    off  180 degrees          0  0 / 3388
100k   0.5    off  0 degrees           40  0 / 3384
100k   0.5    off  90 degrees          40  21 / 3381
100k   0.5    off  180 degrees         40  80 / 3393
100k   0.5    off  0 degrees           56  32 / 3385
100k   0.5    off  90 degrees          56  95 / 3378
100k   0.5    off  180 degrees         56  53 / 3392
100k   0.5    off  antenna 0 alone     56  181 / 3384
100k   0.5    on   90 degrees          56  70 / 3924
100k   1.0    off  0 degrees            0  0 / 3382
100k   1.0    off  90 degrees           0  0 / 3385
100k   1.0    off  180 degrees          0  0 / 3385
100k   1.0    off  0 degrees           40  2 / 3389
100k   1.0    off  90 degrees          40  64 / 3390
100k   1.0    off  180 degrees         40  0 / 3391
100k   1.0    off  0 degrees           56  57 / 3387
100k   1.0    off  90 degrees          56  85 / 3391
100k   1.0    off  180 degrees         56  49 / 3389
100k   1.0    off  antenna 0 alone     56  232 / 3386
100k   1.0    on   90 degrees          56  90 / 3799
=====  =====  ===  ===============  =====  ===============

Noise-free runs decode every bit at both rates. Combining antennas after derotation is never worse than antenna 0 alone,
including antenna 1 at 180 degrees.

At 100 kbaud the start time decides whether the timing must change its half parity. ``python3 model/error_rate.py
--starts`` runs 2,048 packets a row at 100 kbaud, with 200 data bits, symbol 0 spread evenly over one symbol from sample
24 on, and random carrier offset, carrier phase and antenna 1 phase. It counts the packets with any data error, those
whose delimiter does not set the pair phase exactly once, and the changes of half parity from the delimiter's first
symbol on.

=====  ===  =====  =======  ===========  =========================  ==========================================
Index  FEC  Sigma  Packets  With errors  Delimiter not found once   Changes of half parity from the delimiter on
=====  ===  =====  =======  ===========  =========================  ==========================================
0.5    off      0     2048            0                          9                                           0
0.5    on       0     2048            0                          6                                           1
1.0    off      0     2048            0                          4                                           0
1.0    on       0     2048            0                          0                                           0
0.5    off     40     2048          196                         38                                          11
0.5    on      40     2048          242                         45                                          18
1.0    off     40     2048          198                         63                                           2
1.0    on      40     2048          143                         64                                           7
=====  ===  =====  =======  ===========  =========================  ==========================================

No noise-free packet has a data error. The one noise-free change from the delimiter on falls in the delimiter's first
symbol (index 0.5 with FEC, symbol 0 at sample 24.37), and that packet still finds it once. Eight of the noise-free
packets without FEC whose delimiter does not set the pair phase once hold the delimiter pattern in their data as well.
The other eleven, at index 0.5 with symbol 0 at samples 24.25 to 24.56, find no delimiter, because their timing starts
about half a symbol from TAU's start value and locks only after it (see Limits). Their data bits are right, without FEC
because the pair phase is not used and with FEC because the configured pair phase fits these packets.

``python3 model/error_rate.py --drift`` runs 48 packets a row of 3,000 data bits at 100 kbaud and index 0.5 without FEC,
symbol 0 spread over one sample from sample 30 on, with the transmitter's symbol clock 40 ppm fast or slow, so the
timing moves by about one sample over a packet.

====  =====  =======  ==========  ======================
ppm   Sigma  Packets  Wrong bits  Changes of half parity
====  =====  =======  ==========  ======================
+40       0       48           0                      16
+40      40       48         316                       6
-40       0       48           0                      16
-40      40       48       5,227                       7
====  =====  =======  ==========  ======================

Noise-free, a timing that drifts across a closed edge is sampled at the edge for the rest of the packet without loss.
With noise the growing offset costs bits, most where the timing crosses a closed edge early in the packet, as it does at
-40 ppm for most of these start times.

Limits
------

The timing offset is never slipped. At 200 kbaud it is clipped at the ends of the symbol, and at 100 kbaud it waits at a
closed edge of its half, so a transmitter whose symbol clock differs from the channelizer's must keep its timing within
about one sample of where the preamble left it over a packet. At 40 ppm that is 6,250 symbols at 200 kbaud and 3,125 at
100 kbaud. Farther off, bits are lost: a noise-free packet of 16,000 bits at 40 ppm loses bits from about symbol 9,000
on (NILTAVA-DEMOD design review, R17-1).

At 100 kbaud a change of half parity drops or repeats half a symbol, so it must come in the preamble. With noise the
clear asks can fail to come in a row within the window, and the edge then closes with the timing across it, up to about
two samples off for the whole packet. Noise can also carry TAU across the middle of its half, which opens the edge, so a
change can still come after the delimiter, as the start-time sweep counts. Noise before a packet can close an edge that
the packet's timing lies across, and the packet is then sampled at that edge.

A timing that starts about half a symbol from TAU's start value leaves that point slowly when a carrier offset biases
the level. At index 0.5 such a packet can reach its half parity only at the end of its preamble and lock only in its
delimiter, which is then missed, as eleven noise-free packets of the start-time sweep show. A change of half parity a few
symbols before the delimiter can make the match miss it too. The delimiter search stays armed for the whole time a
channel is enabled, so data that happens to contain the delimiter pattern sets a new pair phase.
