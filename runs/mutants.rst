Mutant check
============

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and needs 85% and 70% of them caught
by the bench runs.

==============================  ==================  ==================  ==========================================
Run                             All modules         Control logic       Change before it
==============================  ==================  ==================  ==========================================
first, commit 1d1bd80           error               error               none: no run passed on the RTL as read
second, commit 7ee2295          22 of 30 (73%)      17 of 20 (85%)      trellis metric capture decoded by word
third, commit 75a7d09           24 of 30 (80%)      18 of 20 (90%)      config_readback extended
release 1.0, commit ac6cd0a     24 of 30 (80%)      18 of 20 (90%)      realignment with channels running
random cuts, commit d978f91     24 of 30 (80%)      18 of 20 (90%)      realignment case cut at 16 random words
==============================  ==================  ==================  ==========================================

The first run stopped before any mutant. The check simulates the RTL as Yosys reads and writes it back, and there every bench
run failed: the first difference was a lane-state read of a trellis path metric (0x0405 for 0x0406). The cause was one
variable-base part-select write in the trellis metric capture, which Yosys writes back with a negative offset that Verilator
then evaluates as if it were zero, so words 1 to 3 of the metrics never loaded. The write now decodes the word.

The third run extended the read-back case with lane-state reads of every context word of channels on every lane and with a
realignment, which caught the mutants of the last carrier phase error, the realignment counter and the derotator's error
register. Six mutants over all modules still survive, and the row for them stands in signoff/pending:

=======  ==============================================================  ================================================
Mutant   Change                                                          Why no test sees it
=======  ==============================================================  ================================================
2        lane_scheduler.sv:192, '~decide_init' stuck at 1                the lane already suppresses decisions and phase
                                                                         updates on an initializing slot's write-back
10       sample_stager.sv:182, bank_length[11] stuck at 0                needs a realignment off the 16-cycle lane grid,
                                                                         which the front end's issue_on_count assertion
                                                                         forbids
21       lane_control.sv:70, lane 3 stage_config[26] inverted            the bit feeds only its own hold path
23       sync_bit.sv:15, output stop synchroniser never reset            loaded from a reset flop while the logic it
                                                                         drives is held in reset
25       sram_512x32.sv:27, context bank 0 read enable stuck at 1        the enable is low only before alignment, when
                                                                         nothing uses the data
32       lane_viterbi.sv:64, pairing never reset                         always written before it is read
=======  ==============================================================  ================================================

Mutant 10 can be caught once the assertion allows a realignment off the lane grid, which is a change to the RTL's assertion and
is left open.

Release 1.0 run
---------------

In the whole sign-off run of release 1.0 the check took 1,384 s and left the six survivors below over all modules, and 106
and 109 in control logic. The proof logs lie in mutants/proofs of that run. The equivalence proof (proofN.log, 20 s of CPU
time) of every survivor was stopped at its limit and wrote nothing. The set-aside proof (spreadN.log, 34 s) ended as follows:

=======  ==============================================================  ===============================================
Mutant   Change                                                          Set-aside proof
=======  ==============================================================  ===============================================
2        lane_scheduler.sv:198, '~decide_init' stuck at 1                output 1 asserted in frame 37, after 0.04 s
10       sample_stager.sv:182, bank_length[11] stuck at 0                output 1 asserted in frame 25, after 2.94 s
21       lane_control.sv:83, lane 2 stage_valid after a flush, bit 3     undecided at frame 39, 30.1 s
23       sync_bit.sv:15, output stop synchroniser never reset            output 0 asserted in frame 8, after 0.23 s
25       sram_512x32.sv:27, context bank 0 read enable stuck at 1        undecided at frame 9, 26.4 s
32       lane_viterbi.sv:64, lane 3 pairing never reset                  undecided at frame 29, 25.0 s
106      output_reorder.sv:306, byte mask of even-channel writes         output 0 asserted in frame 5, after 0.01 s
109      detector_lane.sv:201, Viterbi gate enable in reset inverted     undecided at frame 46, 28.3 s
=======  ==============================================================  ===============================================

An asserted output means that the proof's model, which starts from zeros with the SRAMs cut out, has an input sequence
under which the mutant changes more than the set-aside rule allows. The log does not keep the sequence. For mutant 2 the
changed bit needs at least 84 cycles to reach decision_issued, so frame 37 shows a difference inside the scheduler. A miter
of the release RTL against mutant 2, built with Yosys with the SRAMs cut out in the same way, found nothing in 13 cycles of
bmc3, and pdr was still at frame 5 when both were stopped. A smaller model of the release RTL (SRAM data, ports, resets
and scan inputs free, the lanes' pending decisions taken from free SRAM bits, one clock, clock gates open) checked that no
decision slot of an initializing slot meets the lane's decision_valid or phase_update:

=======================================================  =============================================
Run on that model                                        Result
=======================================================  =============================================
bmc3, 2,000 cycles                                       no violation, 482 s
pdr, 800 s                                               undecided at frame 151
bmc3 with the lane's write_init term removed             violation at cycle 87, 0.9 s
=======================================================  =============================================

NILTAVA-DEMOD verification, Mutants, gives the reading of each survivor. None gets a bench case, and mutant 23 needs a reset
with no clk_pkt edge in it, which the interface forbids.

Random cuts run
---------------

The run of commit d978f91 is ``signoff run signoff/niltava_demod.toml --only design,bench,mutants -j 6 --out
build/signoff/mutants``. Design and bench passed (16 of 16 bench items, 9.5 s of simulation for the twelve runs), and the mutant check took 445 s:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 445 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

The draw, the verdicts and both proofs of every survivor came out as in the release 1.0 run. The realignment case had
gained 16 cuts at random words with all 128 channels running in every mode, which the RTL passes with its assertions on.
The note above that mutant 10 needs a cut that issue_on_count forbids does not hold for the RTL since commit f2d9c55: a
cut flushes the front end's slot records, and the assertion admits an issue whenever they are clear.

The six survivors were also run one by one in the release 1.0 run's mutant bench, on the new realignment case and on 19
random legal streams from the reference model, which were not kept. No survivor changed the outcome of any of them. Two
streams failed on the RTL itself. One showed that after two cuts in successive frames, the second after the output stop of
the first has ended, release restarts with output frame F + 2 instead of F + 3, and sends answers that the interface
drops. That sequence became the case realign_twice, and commit bedec4c fixed the RTL after it (realign_restart.rst).
The other read lane state after a core reset had cut a slot in flight, which the interface leaves open.

=======  ===========================================================
Mutant   Why no run sees it
=======  ===========================================================
2        the lane also drops the decision of an initializing slot
10       the cut frame is read only by skipped and initializing slots
21       the scheduler also drops the slots in flight at a cut
23       needs a packet reset with no clk_pkt edge in it
25       no consumer takes a context read that no slot announced
32       needs a core reset with no Viterbi clock edge in it
=======  ===========================================================

NILTAVA-DEMOD verification, Mutants, gives the reading and the runs in full. The check stays open at 24 of 30, and its row
in signoff/pending names this run.

Run after the release restart fix
---------------------------------

The same command at -j 3 on commit ff571e9, whose output_reorder clears the release arming at every cut, took 784 s and
drew the same 30 and 20 mutants with the same verdicts as the release 1.0 run (24 of 30 and 18 of 20). The set-aside
proofs of survivors 2, 10 and 106 asserted at the same steps, that of 23 at step 6 instead of 8, and those of 21, 25, 32
and 109 were undecided again. The row in signoff/pending names this run too.
