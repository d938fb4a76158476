Timing loop of release 1.7
==========================

The start-time sweep at 2,048 packets a row lost data on 11 of 8,192 noise-free 100 kbaud packets with the timing loop
of release 1.6 (commit a11ec10). Four changed half parity late: TAU reached the edge of its half, asks with an error of
at least TAU_EDGE_ERROR came between updates that did not ask and cleared the count, and the eighth clear ask in a row
came at any point of the packet, in the last preamble symbols (1702, 1693), in the delimiter (1683) or in the data
(1680, frame 960). Seven had their timing just below TAU = 0, where the offset was clipped for the whole packet (150,
152, 159, 181, 116, 141, 171, 1 to 3 bits each).

Runs of the lane model with candidate rules settled the fix. Wrapping TAU modulo 512 alone mended the seven below 0.
Counting clear asks within a window and closing the edge after it mended the four, but with the edge opened again when
TAU left the two samples next to the edge, noise at sigma 40 reopened it often and the lenient count moved the parity
172 to 630 times a row of 1,024 packets after the delimiter (37 to 112 for release 1.6). Keeping release 1.6's count of
clear asks in a row within the window, and opening the edge only when TAU crosses the middle of its half or after
TAU_QUIET silent updates, gave the released rule (commit b22ba74). A review of it found that silence between packets
could leave the edge closed (design review, R17-4), and an ask without signal now leaves an open edge open (commit
fa7f9c0). That change moves no packet of the sweeps below.

Figures
-------

Every figure comes from ``python3 model/error_rate.py`` with the lane model named, on 8 processes. The release 1.6
figures of the sweep and the drift runs come from the same script run with the lane model of commit a11ec10.

Start-time sweep, 2,048 packets a row (packets with data errors, delimiter not found once, changes after the delimiter):

=====  ===  =====  ======================  ======================
Index  FEC  Sigma  Release 1.6             Release 1.7
=====  ===  =====  ======================  ======================
0.5    off      0  0, 12, 1                0, 9, 0
0.5    on       0  2, 8, 1                 0, 6, 1
1.0    off      0  4, 4, 0                 0, 4, 0
1.0    on       0  5, 1, 2                 0, 0, 0
0.5    off     40  226, 43, 58             196, 38, 11
0.5    on      40  282, 52, 106            242, 45, 18
1.0    off     40  223, 89, 121            198, 63, 2
1.0    on      40  274, 86, 225            143, 64, 7
=====  ===  =====  ======================  ======================

Drift runs, 48 packets of 3,000 bits at index 0.5 without FEC (wrong bits, changes of half parity):

====  =====  ===============  ===============
ppm   Sigma  Release 1.6      Release 1.7
====  =====  ===============  ===============
+40       0  210, 34          0, 16
+40      40  684, 31          316, 6
-40       0  472, 45          0, 16
-40      40  4,211, 54        5,227, 7
====  =====  ===============  ===============

The drift runs count wrong bits by the symbol's time, so a change of half parity costs release 1.6 few bits there,
although the sequence of decided bits gains or loses one. The noisy run at -40 ppm is worse with release 1.7: the
timing of most of its start times drifts across a closed edge early and stays sampled there (design review, R17-1).

The 100 kbaud rows of the error-rate table (24 packets of 400 bits a row) moved both ways, by one or two packets a row:
errors over the 22 rows went from 1,173 to 1,111 bits, with the largest rise at index 1.0, antenna 1 at 90 degrees and
sigma 40 (30 to 64, two packets) and the largest fall at index 0.5, 180 degrees, sigma 56 (82 to 53). The 200 kbaud rows
are unchanged.

Tests
-----

The case timing_edge carries the eleven lost packets, and timing_gap two packets with 300 frames of silence between
them. ``make bench-assert`` on the RTL of release 1.6 fails timing_edge with 4,191 failures, on the RTL of commit
b22ba74 fails timing_gap with 308, and on this RTL passes all 18 runs. The lane front-end test matches the model on
17,276 checks with random states at both edges, closed edges and silent samples.

What was not run: the drift runs with FEC, at index 1.0 or with packets over 3,000 bits (the review's run of 16,000 bits
is in the design review), and the sweeps at amplitudes other than 80.
