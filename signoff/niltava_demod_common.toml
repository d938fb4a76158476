# NILTAVA-DEMOD sign-off settings of every layout of the block
design = "design.json"
# Every tool time-out is eight times the default, because one set-aside proof of the mutant check ran out of time
# at four times on this 100,000-cell block while other jobs shared the machine.
patience = 8

# Aged slow library, built by make lib from the kit's ss_100C_1v60
[[corner]]
name = "ss_100C_1v60_aged"
lib = "build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs, simulated by the project's models, with the run-time LEF copies that carry antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM views ask for 0.04 ns at the address and mask pins, which no cell of the kit can drive.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns transition limit on address and mask pins is met by no sky130_fd_sc_hd cell; the pins are held to the SDC's 0.75 ns"

# Port budgets that the locked limits leave to the implementation
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
output_ns = [0.0, 7.2]

# Scan ports get a fifth of the period of their chain's clock in every mode
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]

# The neighbours drive every input with a buf_4 and load every output with 10 fF
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset synchronisers in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pkt_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["*gray*"]
reason = "Gray-coded release and read-back queue pointers, one bit change a step, into two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.request_stop", "u_output.stop_ack"]
reason = "output-path reset handshake: the stop request into clk_pkt and its acknowledge back, one level each, held until answered"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties scan_out low"
