// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 9.765625;
  localparam real PKT_PERIOD = 16.0;
  localparam real RESET_LENGTH = 3.0 * PKT_PERIOD + 3.0 * CORE_PERIOD;

  logic        clk_core = 1'b0;
  logic        clk_pkt = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_pkt_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Counts kept by the bound probes
  int          gate_probes = 0;
  int          sram_probes = 0;
  int          fault_count = 0;
  int          beat_count = 0;
  bit          checking = 1'b0;
  bit          in_reset = 1'b0;
  int          core_cycles = 0;
  int          run_cycles = 400;
  int          frames = 3;

  niltava_demod dut (.*);

  // Run the clocks on unrelated phases
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  function automatic void report_fault(string name, string value);
    fault_count++;
    if (fault_count <= 20) begin
      $display("reset_xcheck: fault at %.3f ns, core cycle %0d: %s = %s", $realtime, core_cycles, name, value);
    end
  endfunction

  // Check the output port at every clk_pkt cycle, and that no beat leaves during reset
  always @(negedge clk_pkt) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid)) report_fault("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_fault("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report_fault("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if ($isunknown(m_axis_tdata)) report_fault("m_axis_tdata", $sformatf("%b", m_axis_tdata));
    end
    if (checking && m_axis_tvalid === 1'b1) begin
      beat_count++;
    end
    if (in_reset && !$isunknown(m_axis_tvalid) && m_axis_tvalid) begin
      report_fault("m_axis_tvalid high in reset", $sformatf("%b", m_axis_tvalid));
    end
  end

  initial begin
    if ($value$plusargs("cycles=%d", run_cycles)) begin end
    if ($value$plusargs("frames=%d", frames)) begin end

    // Hold the design's assertions off while its state is still unknown
    $assertoff;
    $display("reset_xcheck: clocks running, every register starts unknown");
    repeat (4) @(posedge clk_core);
    #1.3;

    // Assert both resets for their minimum length
    $display("reset_xcheck: both resets low for %.3f ns", RESET_LENGTH);
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    in_reset = 1'b1;
    #(RESET_LENGTH);
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    $display("reset_xcheck: resets released at %.3f ns", $realtime);

    // Check every cycle after the release, first with s_axis idle
    $asserton;
    checking = 1'b1;
    $display("reset_xcheck: probing %0d clock gate enables and %0d SRAMs", gate_probes, sram_probes);
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk_core);
      if (cycle % 100 == 0) begin
        $display("reset_xcheck: %0d idle cycles after release, %0d faults so far", cycle, fault_count);
      end
    end

    // Then send frames of zero samples, so that the schedule runs with no channel enabled
    $display("reset_xcheck: sending %0d frames of zero samples", frames);
    for (int word = 0; word < 512 * frames; word++) begin
      #1.0;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = {1'b0, 7'(word % 128)};
      s_axis_tlast = (word % 512 == 511);
      @(posedge clk_core);
      if (word % 512 == 511) begin
        $display("reset_xcheck: frame %0d sent, %0d faults so far", word / 512, fault_count);
      end
    end
    #1.0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    // Report
    $display("reset_xcheck: probed %0d clock gates and %0d SRAMs over %0d idle cycles and %0d frames, %0d faults",
             gate_probes, sram_probes, run_cycles, frames, fault_count);
    $display("reset_xcheck: %0d beats left on m_axis", beat_count);
    if (gate_probes == 0 || sram_probes == 0) begin
      $error("reset_xcheck: FAIL, a probe class found no instance");
    end else if (fault_count != 0) begin
      $error("reset_xcheck: FAIL, %0d faults after reset", fault_count);
    end else begin
      $display("reset_xcheck: PASS");
    end
    $finish;
  end

endmodule

// Clock gate enable probe
module reset_xcheck_gate_probe (
  input logic enable
);

  initial reset_xcheck_tb.gate_probes++;

  always @(negedge reset_xcheck_tb.clk_core or negedge reset_xcheck_tb.clk_pkt) begin
    if (reset_xcheck_tb.checking && $isunknown(enable)) begin
      reset_xcheck_tb.report_fault($sformatf("%m GATE"), $sformatf("%b", enable));
    end
  end

endmodule

// SRAM control probe
module reset_xcheck_sram_probe (
  input logic csb0,
  input logic web0,
  input logic csb1
);

  initial reset_xcheck_tb.sram_probes++;

  always @(negedge reset_xcheck_tb.clk_core or negedge reset_xcheck_tb.clk_pkt) begin
    if (reset_xcheck_tb.checking) begin
      if ($isunknown(csb0)) reset_xcheck_tb.report_fault($sformatf("%m csb0"), $sformatf("%b", csb0));
      if ($isunknown(web0)) reset_xcheck_tb.report_fault($sformatf("%m web0"), $sformatf("%b", web0));
      if ($isunknown(csb1)) reset_xcheck_tb.report_fault($sformatf("%m csb1"), $sformatf("%b", csb1));
    end
  end

endmodule

// Bind the probes to every clock gate cell and SRAM macro
bind sky130_fd_sc_hd__sdlclkp_1 reset_xcheck_gate_probe u_reset_xcheck_probe (.enable(GATE));
bind sky130_fd_sc_hd__sdlclkp_2 reset_xcheck_gate_probe u_reset_xcheck_probe (.enable(GATE));
bind sky130_fd_sc_hd__sdlclkp_4 reset_xcheck_gate_probe u_reset_xcheck_probe (.enable(GATE));
bind sky130_sram_2kbyte_1rw1r_32x512_8 reset_xcheck_sram_probe u_reset_xcheck_probe (.csb0, .web0, .csb1);
bind sky130_sram_1kbyte_1rw1r_8x1024_8 reset_xcheck_sram_probe u_reset_xcheck_probe (.csb0, .web0, .csb1);
bind sky130_sram_1kbyte_1rw1r_32x256_8 reset_xcheck_sram_probe u_reset_xcheck_probe (.csb0, .web0, .csb1);
