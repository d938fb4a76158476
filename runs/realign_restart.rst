Release restart after two cuts
==============================

NILTAVA-DEMOD interface, Realignment, restarts release with output frame F + 3 after a cut in frame F, whatever came
before the cut. The case realign_twice, which ``make bench-assert`` runs beside the sign-off bench list, cuts frame 8 at
word 32 and frame 9 at word 144, after the output stop of the first cut has ended. On the RTL of commit 002c3d7 release
restarted with output frame 11 instead of 12 and sent the three answers of frame 11:

.. code-block:: text

   BENCH FAIL at 48296.000 ns: read-back beat 0: got tlast 1 tuser 1 tdata 492a0000, which the model does not expect here
   BENCH FAIL at 49016.000 ns: read-back beat 0: got tlast 1 tuser 1 tdata 8008000b, which the model does not expect here
   BENCH FAIL at 50968.000 ns: read-back beat 0: got tlast 1 tuser 1 tdata 0780003f, which the model does not expect here
   [bench-assert] run 13 of 13 FAILED as signoff/pending lists: +test=realign +case=realign_twice

The same case with the second cut in the cycle after the first (word 300 of frame 16, then word 0 of frame 17) restarted
with frame 20, as stated.

Cause
-----

Release in output_reorder starts at a frame boundary when the output path is ready and release is running or armed. A
boundary that does not start release arms it, and a stop clears the arming only while release runs. A cut asserts
schedule_jump in the cycle in which the stager starts the new schedule frame, so the cut's own boundary falls in that
cycle, while request_stop rises only at its end. The second cut in frame 9 therefore found the output path ready, release
stopped and not armed, and armed it. The stop that followed left the arming alone, because release was not running, and
the next boundary started release one frame early. The words of output frame 11 carry no decision, since every channel
restarts at a cut, so only answers showed the fault. In the pair at frames 16 and 17 the second cut came while release
still ran from the first cut's boundary, so the stop cleared the arming.

Reading the stager showed a second way to the same fault. A cut at word 480 or later makes no frame boundary, because the
schedule frame that the cut starts has already begun at word 480. An arming from that boundary, which follows a cut in
the frame before, then outlives the stop in the same way.

Fix
---

Commit bedec4c clears the arming in every cycle with schedule_jump, after the boundary's own update, so that a cut never
leaves release armed. Release then restarts at the second boundary after the cut, with output frame F + 3, as it did
after a cut with release running. Nothing else in the output path changes, and the latency and the interface stay as
they were.

.. code-block:: systemverilog

   // A cut drops the arming even with release stopped, because its own boundary is seen while
   // the output path is still ready and a cut after word 479 makes no boundary at all.
   if (schedule_jump) begin
     armed <= 1'b0;
   end

Commit ff571e9 adds a third pair of cuts to realign_twice, word 100 of frame 22 and word 500 of frame 23. The RTL of
commit 002c3d7 fails it with the three answers of frame 25 (read-back beat 8), and so does a variant that only keeps a
cut's own boundary from arming (``armed <= ~start_release & ~schedule_jump``), which passes the first pair. That variant
was built in a copy of the tree and is not kept.

Runs
----

The runs of this record used the build folder /var/cache/niltava/rtl (build/ in the worktree) and at most 3 threads,
except synthesis (see Size). The mutant figures of commit 002c3d7 are those of the release 1.0 run, whose RTL is the
same.

=================================================  =============================  ===========================
Run                                                Commit 002c3d7                 Commit ff571e9
=================================================  =============================  ===========================
``make bench-assert`` (design's assertions on)     12 of 13, realign_twice fails  13 of 13
realign_twice in Verilator                         3 extra answers, 6 with the    pass, 12 read-back beats
                                                   third pair
realign_twice in the four-state simulator          6 extra answers                pass
Four-state simulator, the twelve bench runs        not run                        12 of 12 pass
``signoff run ... --only lock,design,bench -j 3``  not run                        PASS, 16 of 16 bench items,
                                                                                  rtl_simulation_s 15.0
Two-lane build, own stimulus and case unserved     not run                        LANES2 PASS in both
Mutant check (``--only design,bench,mutants``)     24 of 30, 18 of 20 (1.0 run)   24 of 30, 18 of 20, 784 s
=================================================  =============================  ===========================

The sign-off bench check gives bench_symbols_per_frame 128 and bench_latency_cycles 31756, as before. The four-state runs
used the simulator's commands of the make include with 3 threads. The two-lane build was made with the commands of
tests/lanes2 and 3 build jobs instead of 8.

Size
----

``make synth`` on commit bedec4c, at the 8 threads that the synthesis script sets, gives 100,979 cells and 24,544
registers, against 100,722 cells and 24,539 registers in the release netlist. Synthesis of the RTL of commit 002c3d7
with a copy of the script set to 3 threads gives the release figures exactly, and the fixed RTL gives the same 100,979
cells with 3 threads as with 8, so the run is repeatable. The fix adds one term to the next state of the arming flop.
The difference of 257 cells is spread over modules that the change does not touch (the crossbar, the lanes' correlators
and derotators), and the five registers are frame bits of lane 0 (stage_frame bits 6, 14, 22 and 30 of its control) and
issue_frame bit 6 of the scheduler, which synthesis removed as unused from the earlier RTL and keeps now. output_reorder
itself went from 2,868 to 2,811 cells.

Not checked
-----------

The mutant check drew the same mutants with the same verdicts and survivors as the release 1.0 run (mutants.rst), so its
row in signoff/pending stands. Coverage, gate-level simulation and equivalence were not run on this RTL. The layout was not
rebuilt either, so the release 1.1 netlist and layout still hold the earlier output_reorder, and the size figures above
come from synthesis alone.
