// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int LEAD = 32;
  localparam int MARKER_WIDTH = 8;
  localparam bit [MARKER_WIDTH-1:0] MARKER = 8'b11101000;
  localparam int TAIL = 24;
  localparam int PATTERN_LENGTH = LEAD + MARKER_WIDTH + TAIL;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  niltava_demod dut (
    .clk_core      (clk_core),
    .clk_pkt       (clk_pkt),
    .rst_core_n    (rst_core_n),
    .rst_pkt_n     (rst_pkt_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks in phase at 25 MHz
  always #(PERIOD / 2.0) clk_core = ~clk_core;
  always #(PERIOD / 2.0) clk_pkt = ~clk_pkt;

  // Give chain c 0011 repeated with the marker after LEAD bits, started c cycles late
  // so that two chains of one length that are swapped still differ.
  function automatic logic pattern_bit(int chain, int cycle);
    int k;
    k = cycle - chain;
    if (k >= LEAD && k < LEAD + MARKER_WIDTH) begin
      return MARKER[MARKER_WIDTH - 1 - (k - LEAD)];
    end
    if (k < 0) begin
      k = k + 4 * (1 - k / 4);
    end
    return (k % 4) >= 2;
  endfunction

  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int marker_seen [CHAINS];
  logic [MARKER_WIDTH-1:0] window [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LATENCY[chain] > longest) begin
        longest = CHAIN_LATENCY[chain];
      end
      errors[chain] = 0;
      checked[chain] = 0;
      marker_seen[chain] = -1;
      window[chain] = '0;
      $display("scan_shift: chain %0d, %0d flops, expecting the marker after %0d cycles", chain, CHAIN_LENGTH[chain],
               CHAIN_LATENCY[chain]);
    end
    cycles = longest + PATTERN_LENGTH + CHAINS;
    $display("scan_shift: shifting %0d cycles at %0.1f ns with test_mode and scan_en high", cycles, PERIOD);

    // Drive scan_in a quarter period after each rising edge and sample scan_out a quarter period before the next
    @(posedge clk_core);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        logic expected;
        logic observed;
        shifted = cycle - CHAIN_LATENCY[chain];
        observed = scan_out[chain] ^ CHAIN_INVERTS[chain];
        window[chain] = {window[chain][MARKER_WIDTH-2:0], observed};
        if (window[chain] === MARKER && marker_seen[chain] < 0) begin
          marker_seen[chain] = cycle - (LEAD + MARKER_WIDTH - 1) - chain;
        end
        if (shifted >= chain && shifted < PATTERN_LENGTH + chain) begin
          expected = pattern_bit(chain, shifted);
          checked[chain]++;
          if (observed !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
            end
            errors[chain]++;
          end
        end
      end
      @(posedge clk_core);
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (marker_seen[chain] < 0) begin
        $display("scan_shift: chain %0d: marker never seen, expected after %0d cycles", chain, CHAIN_LATENCY[chain]);
        errors[chain]++;
      end else begin
        $display("scan_shift: chain %0d: marker after %0d cycles, expected %0d, %0d bits compared, %0d wrong",
                 chain, marker_seen[chain], CHAIN_LATENCY[chain], checked[chain], errors[chain]);
        if (marker_seen[chain] != CHAIN_LATENCY[chain]) begin
          errors[chain]++;
        end
      end
      if (checked[chain] != PATTERN_LENGTH) begin
        errors[chain]++;
      end
    end
    if (errors.sum() == 0) begin
      $display("PASS: scan shift, all %0d chains", CHAINS);
    end else begin
      $display("FAIL: scan shift, %0d errors", errors.sum());
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
