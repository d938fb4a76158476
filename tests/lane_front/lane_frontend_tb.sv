// Lane front-end testbench

module lane_frontend_tb;

  localparam int WORDS = 40;
  localparam int MAX_SLOTS = 4096;
  localparam int FIRST_ISSUE = 20;
  localparam int CORRELATION_CYCLE = 44;
  localparam int CARRIER_CYCLE = 56;
  localparam int WRITE_CYCLE = 66;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic issue_valid = 1'b0;
  logic [6:0] issue_channel = '0;
  logic [5:0] issue_config = '0;
  logic issue_init = 1'b0;
  logic [7:0] issue_frame = '0;
  logic [31:0] sample_data = '0;
  logic [31:0] context_rdata = '0;
  logic carrier_error_valid = 1'b0;
  logic [15:0] carrier_error = '0;
  logic correlation_valid;
  logic [7:0][11:0] correlation_i;
  logic [7:0][11:0] correlation_q;
  logic second_half;
  logic frontend_we;
  logic [31:0] frontend_wdata;

  logic [31:0] vectors [WORDS * MAX_SLOTS];
  int slots;
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  lane_frontend dut (.*);

  always #5 clk = ~clk;

  function automatic logic [31:0] word(int slot, int index);
    return vectors[WORDS * slot + index];
  endfunction

  // load the slot stream
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("no +vectors=FILE");
      $finish;
    end
    for (int i = 0; i < WORDS * MAX_SLOTS; i++) begin
      vectors[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, vectors);
    slots = 0;
    while (slots < MAX_SLOTS && vectors[WORDS * slots] != 32'hFFFF_FFFF) begin
      slots++;
    end
    $display("lane_frontend_tb: %0d slots from %s", slots, path);
    if (slots == 0) begin
      $error("no slots in %s", path);
      $finish;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Drive slot n from t0 = FIRST_ISSUE + 16 n, with its reads and its phase error at the lane contract's cycles.
  always @(posedge clk) begin
    int next;
    int offset;
    int slot;
    cycle <= cycle + 1;
    next = cycle + 1;
    issue_valid <= 1'b0;
    issue_init <= 1'b0;
    carrier_error_valid <= 1'b0;
    sample_data <= 32'hDEAD_BEEF;
    context_rdata <= 32'hDEAD_BEEF;
    if (next >= FIRST_ISSUE) begin
      offset = (next - FIRST_ISSUE) % 16;
      slot = (next - FIRST_ISSUE) / 16;
      if (offset == 0 && slot < slots) begin
        issue_valid <= word(slot, 0)[31];
        issue_init <= word(slot, 0)[30];
        issue_config <= word(slot, 0)[29:24];
        issue_frame <= word(slot, 0)[23:16];
        issue_channel <= word(slot, 0)[14:8];
      end
      if (offset >= 6 && offset <= 9 && slot < slots) begin
        sample_data <= word(slot, 1 + offset - 6);
      end
      if (offset >= 6 && slot < slots) begin
        context_rdata <= word(slot, 5 + offset - 6);
      end
      if (offset <= 5 && slot >= 1 && slot - 1 < slots) begin
        context_rdata <= word(slot - 1, 15 + offset);
      end
      if (next - FIRST_ISSUE >= CARRIER_CYCLE && (next - FIRST_ISSUE - CARRIER_CYCLE) % 16 == 0) begin
        slot = (next - FIRST_ISSUE - CARRIER_CYCLE) / 16;
        if (slot < slots && word(slot, 0)[4]) begin
          carrier_error_valid <= 1'b1;
          carrier_error <= word(slot, 21)[15:0];
        end
      end
    end
  end

  // compare correlations and write-backs with the model
  always @(negedge clk) begin
    int offset;
    int slot;
    logic expect_correlation;
    logic expect_write;
    logic [31:0] control;
    if (rst_n && cycle >= FIRST_ISSUE) begin
      expect_correlation = 1'b0;
      if (cycle - FIRST_ISSUE >= CORRELATION_CYCLE && (cycle - FIRST_ISSUE - CORRELATION_CYCLE) % 16 == 0) begin
        slot = (cycle - FIRST_ISSUE - CORRELATION_CYCLE) / 16;
        if (slot < slots) begin
          control = word(slot, 0);
          expect_correlation = control[1];
          if (control[1]) begin
            checks++;
            for (int b = 0; b < 8; b++) begin
              if (correlation_i[b] !== word(slot, 22 + b)[23:12] || correlation_q[b] !== word(slot, 22 + b)[11:0]) begin
                errors++;
                $display("MISMATCH slot %0d channel %0d C_%0d: got %03h %03h, expected %03h %03h", slot, control[14:8], b,
                         correlation_i[b], correlation_q[b], word(slot, 22 + b)[23:12], word(slot, 22 + b)[11:0]);
              end
            end
            if (second_half !== control[0]) begin
              errors++;
              $display("MISMATCH slot %0d second_half %0b, expected %0b", slot, second_half, control[0]);
            end
          end
        end
      end
      if (correlation_valid !== expect_correlation) begin
        errors++;
        $display("MISMATCH cycle %0d correlation_valid %0b, expected %0b", cycle, correlation_valid, expect_correlation);
      end
      expect_write = 1'b0;
      if (cycle - FIRST_ISSUE >= WRITE_CYCLE) begin
        offset = (cycle - FIRST_ISSUE - WRITE_CYCLE) % 16;
        slot = (cycle - FIRST_ISSUE - WRITE_CYCLE) / 16;
        if (offset < 8 && slot < slots) begin
          control = word(slot, 0);
          expect_write = control[31];
          if (control[31]) begin
            checks++;
            if (frontend_wdata !== word(slot, 30 + offset)) begin
              errors++;
              $display("MISMATCH slot %0d channel %0d bank %0d word %0d: got %08h, expected %08h", slot, control[14:8],
                       offset / 4, offset % 4, frontend_wdata, word(slot, 30 + offset));
            end
          end
        end
      end
      if (frontend_we !== expect_write) begin
        errors++;
        $display("MISMATCH cycle %0d frontend_we %0b, expected %0b", cycle, frontend_we, expect_write);
      end
      if (cycle % 4000 == 0) begin
        $display("lane_frontend_tb: cycle %0d, %0d checks, %0d mismatches", cycle, checks, errors);
      end
      if (cycle == FIRST_ISSUE + 16 * slots + WRITE_CYCLE + 24) begin
        $display("lane_frontend_tb: %0d checks, %0d mismatches", checks, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
          $error("the front end differs from the model");
        end
        $finish;
      end
    end
  end

  // stop a run that hangs
  initial begin
    #10ms;
    $error("watchdog: no end after 10 ms");
    $finish;
  end

endmodule
