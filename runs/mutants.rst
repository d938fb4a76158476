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
