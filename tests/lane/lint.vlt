`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/niltava_pkg.sv"
// The kit's cell models are read only to resolve the clock gate's cell, and they alone carry a timescale.
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
lint_off -rule TIMESCALEMOD
// The lane needs neither the channel number nor more than the parity of the frame in its front end.
lint_off -rule UNUSEDSIGNAL -file "*/lane_frontend.sv" -match "*issue_channel*"
lint_off -rule UNUSEDSIGNAL -file "*/lane_frontend.sv" -match "*issue_frame*"
// Assertions are disabled while reset is held, which Verilator counts as a synchronous use of the reset.
lint_off -rule SYNCASYNCNET -file "*/rtl/*" -match "*'rst_n'*"
