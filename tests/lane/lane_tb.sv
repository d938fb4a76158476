// Detector lane testbench

module lane_tb;
  import niltava_pkg::*;

  localparam int MAX_SLOTS = 8192;
  localparam int FIELDS = 16 + 48 + 4;
  localparam int LANES = 4;
  localparam int FRAME_SLOTS = CHANNELS / LANES;
  localparam int FIRST_CYCLE = 32;
  localparam int REPORT_LIMIT = 20;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                issue_valid = 1'b0;
  logic [6:0]          issue_channel = '0;
  logic [CFG_BITS-1:0] issue_config = '0;
  logic                issue_init = 1'b0;
  logic [7:0]          issue_frame = '0;
  logic [31:0]         sample_data = '0;
  logic [31:0]         context_rdata = '0;
  logic [7:0]          survivor_rdata = '0;
  logic [2:0]          survivor_raddr;
  logic                context_we;
  logic [31:0]         context_wdata;
  logic                survivor_we;
  logic [2:0]          survivor_waddr;
  logic [7:0]          survivor_wdata;
  logic                decision_valid;
  logic [15:0]         decision_half;
  logic                phase_update;
  logic                phase_value;
  logic [15:0]         sfd_pattern = SFD_RESET;

  detector_lane #(.LANE(0)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (1'b0),
    .issue_valid    (issue_valid),
    .issue_channel  (issue_channel),
    .issue_config   (issue_config),
    .issue_init     (issue_init),
    .issue_frame    (issue_frame),
    .sample_data    (sample_data),
    .context_rdata  (context_rdata),
    .survivor_rdata (survivor_rdata),
    .survivor_raddr (survivor_raddr),
    .context_we     (context_we),
    .context_wdata  (context_wdata),
    .survivor_we    (survivor_we),
    .survivor_waddr (survivor_waddr),
    .survivor_wdata (survivor_wdata),
    .decision_valid (decision_valid),
    .decision_half  (decision_half),
    .phase_update   (phase_update),
    .phase_value    (phase_value),
    .sfd_pattern    (sfd_pattern),
    .scan_en        (1'b0)
  );

  always #5 clk = ~clk;

  // Read the case files
  string       case_dir;
  int          slot_count;
  logic [7:0]  slot_frame [MAX_SLOTS];
  logic [6:0]  slot_channel [MAX_SLOTS];
  logic [7:0]  slot_config [MAX_SLOTS];
  logic        slot_init [MAX_SLOTS];
  logic [31:0] slot_sample [MAX_SLOTS][4];
  logic [31:0] slot_expected [MAX_SLOTS][FIELDS];
  int          slot_position [MAX_SLOTS];
  int          line_of_slot [];
  int          last_position;
  logic [1:0]  lane;

  task automatic read_case();
    int slots_fd;
    int expected_fd;
    int code;
    int frame_count;
    logic [31:0] value [8];
    slots_fd = $fopen({case_dir, "/slots.hex"}, "r");
    expected_fd = $fopen({case_dir, "/expected.hex"}, "r");
    if (slots_fd == 0 || expected_fd == 0) begin
      $fatal(1, "lane_tb: cannot open the case files in %s", case_dir);
    end
    slot_count = 0;
    frame_count = 0;
    while (!$feof(slots_fd)) begin
      code = $fscanf(slots_fd, "%h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4],
                     value[5], value[6], value[7]);
      if (code != 8) begin
        break;
      end
      if (slot_count == MAX_SLOTS) begin
        $fatal(1, "lane_tb: more than %0d slots", MAX_SLOTS);
      end
      if (slot_count > 0 && value[0][7:0] != slot_frame[slot_count - 1]) begin
        frame_count += int'(8'(value[0][7:0] - slot_frame[slot_count - 1]));
      end
      slot_frame[slot_count] = value[0][7:0];
      slot_channel[slot_count] = value[1][6:0];
      slot_config[slot_count] = value[2][7:0];
      slot_init[slot_count] = value[3][0];
      for (int j = 0; j < 4; j++) begin
        slot_sample[slot_count][j] = value[4 + j];
      end
      if (slot_count == 0) begin
        lane = value[1][1:0];
      end else if (value[1][1:0] != lane) begin
        $fatal(1, "lane_tb: channel %0d does not belong to lane %0d", value[1], lane);
      end
      slot_position[slot_count] = frame_count * FRAME_SLOTS + int'(value[1][6:0]) / LANES;
      if (slot_count > 0 && slot_position[slot_count] <= slot_position[slot_count - 1]) begin
        $fatal(1, "lane_tb: slot %0d is out of issue order", slot_count);
      end
      for (int n = 0; n < FIELDS; n++) begin
        code = $fscanf(expected_fd, "%h", slot_expected[slot_count][n]);
        if (code != 1) begin
          $fatal(1, "lane_tb: expected.hex ends early at slot %0d", slot_count);
        end
      end
      slot_count++;
    end
    $fclose(slots_fd);
    $fclose(expected_fd);
    if (slot_count == 0) begin
      $fatal(1, "lane_tb: no slots in %s", case_dir);
    end
    last_position = slot_position[slot_count - 1];
    line_of_slot = new[last_position + 1];
    foreach (line_of_slot[n]) begin
      line_of_slot[n] = -1;
    end
    for (int n = 0; n < slot_count; n++) begin
      line_of_slot[slot_position[n]] = n;
    end
    $display("lane_tb: %0d slots of lane %0d over %0d frames from %s", slot_count, lane, frame_count + 1, case_dir);
  endtask

  // Model the context and survivor banks
  logic [31:0] context_memory [128][16];
  logic [7:0]  survivor_memory [4][128][8];
  logic [2:0]  read_position [16];

  // Load the optional start state of channels
  // A random case gives initial.hex, one line a channel: the channel, its 16 context words and its 32 survivor bytes
  // (bank u position p at 8u + p). Without the file both memories start at zero, as the model's cases assume.
  task automatic read_initial();
    int initial_fd;
    int code;
    logic [31:0] value;
    logic [31:0] channel;
    int loaded;
    initial_fd = $fopen({case_dir, "/initial.hex"}, "r");
    if (initial_fd == 0) begin
      return;
    end
    loaded = 0;
    while ($fscanf(initial_fd, "%h", channel) == 1) begin
      for (int w = 0; w < 16; w++) begin
        code = $fscanf(initial_fd, "%h", value);
        if (code != 1) begin
          $fatal(1, "lane_tb: initial.hex ends early");
        end
        context_memory[channel[6:0]][w] = value;
      end
      for (int n = 0; n < 32; n++) begin
        code = $fscanf(initial_fd, "%h", value);
        if (code != 1) begin
          $fatal(1, "lane_tb: initial.hex ends early");
        end
        survivor_memory[n / 8][channel[6:0]][n % 8] = value[7:0];
      end
      loaded++;
    end
    $fclose(initial_fd);
    $display("lane_tb: start state of %0d channels loaded", loaded);
  endtask

  function automatic int line_at(int position);
    if (position < 0 || position > last_position) begin
      return -1;
    end
    return line_of_slot[position];
  endfunction

  // Count and report mismatches
  int errors;
  int checked_words;
  int checked_survivors;
  int checked_decisions;
  int decisions_seen;

  task automatic report(string what, int line, int index, logic [31:0] got, logic [31:0] want);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("lane_tb: MISMATCH %s, slot %0d (frame %02h channel %0d), item %0d: got %h, expected %h", what, line,
               slot_frame[line], slot_channel[line], index, got, want);
    end
  endtask

  // Drive and check one cycle
  int cycle;

  task automatic step_cycle();
    int offset;
    int position;
    int index;
    int line;
    offset = cycle - FIRST_CYCLE;

    // Issue the slot
    issue_valid = 1'b0;
    if (offset >= 0 && offset % LANE_SLOT_CYCLES == 0) begin
      line = line_at(offset / LANE_SLOT_CYCLES);
      if (line >= 0) begin
        issue_valid = 1'b1;
        issue_channel = slot_channel[line];
        issue_config = slot_config[line][CFG_BITS-1:0];
        issue_init = slot_init[line];
        issue_frame = slot_frame[line];
      end
    end

    // Take the survivor read address
    if (offset - WRITE_LEAD >= 0) begin
      index = (offset - WRITE_LEAD) % LANE_SLOT_CYCLES;
      read_position[index] = survivor_raddr;
    end

    // Return the read data
    sample_data = 32'hxxxx_xxxx;
    context_rdata = 32'hxxxx_xxxx;
    survivor_rdata = 8'hxx;
    if (offset - READ_LEAD >= 0) begin
      position = (offset - READ_LEAD) / LANE_SLOT_CYCLES;
      index = (offset - READ_LEAD) % LANE_SLOT_CYCLES;
      line = line_at(position);
      if (line >= 0) begin
        if (index < 4) begin
          sample_data = slot_sample[line][index];
        end
        context_rdata = context_memory[slot_channel[line]][index];
        survivor_rdata = survivor_memory[index / 4][slot_channel[line]][read_position[index]];
      end
    end

    // Check the write-back of the slot four lane slots earlier
    if (offset - WRITE_LEAD >= 0) begin
      position = (offset - WRITE_LEAD) / LANE_SLOT_CYCLES - WRITEBACK_SLOTS;
      index = (offset - WRITE_LEAD) % LANE_SLOT_CYCLES;
      line = line_at(position);
      if (line < 0) begin
        if (context_we !== 1'b0 || survivor_we !== 1'b0) begin
          errors++;
          $display("lane_tb: MISMATCH write in the window of an idle slot at cycle %0d", cycle);
        end
      end else begin
        checked_words++;
        if (context_we !== 1'b1) begin
          report("context write enable", line, index, 32'(context_we), 32'd1);
        end else if (context_wdata !== slot_expected[line][index]) begin
          report($sformatf("context word %0d", index), line, index, context_wdata, slot_expected[line][index]);
        end
        if (context_we === 1'b1) begin
          context_memory[slot_channel[line]][index] = context_wdata;
        end
        if (survivor_we !== slot_expected[line][16 + 3 * index][0]) begin
          report("survivor write enable", line, index, 32'(survivor_we), slot_expected[line][16 + 3 * index]);
        end else if (survivor_we === 1'b1) begin
          checked_survivors++;
          if (survivor_waddr !== slot_expected[line][17 + 3 * index][2:0]) begin
            report("survivor position", line, index, 32'(survivor_waddr), slot_expected[line][17 + 3 * index]);
          end
          if (survivor_wdata !== slot_expected[line][18 + 3 * index][7:0]) begin
            report("survivor byte", line, index, 32'(survivor_wdata), slot_expected[line][18 + 3 * index]);
          end
        end
        if (survivor_we === 1'b1) begin
          survivor_memory[index / 4][slot_channel[line]][survivor_waddr] = survivor_wdata;
        end
      end
    end

    // Check the decision and the pair phase
    if (offset - DECISION_LEAD >= 0 && (offset - DECISION_LEAD) % LANE_SLOT_CYCLES == 0) begin
      position = (offset - DECISION_LEAD) / LANE_SLOT_CYCLES - WRITEBACK_SLOTS;
      line = line_at(position);
      if (line < 0) begin
        if (decision_valid !== 1'b0 || phase_update !== 1'b0) begin
          errors++;
          $display("lane_tb: MISMATCH decision in the window of an idle slot at cycle %0d", cycle);
        end
      end else begin
        checked_decisions++;
        if (decision_valid !== slot_expected[line][64][0]) begin
          report("decision valid", line, 0, 32'(decision_valid), slot_expected[line][64]);
        end else if (decision_valid === 1'b1 && decision_half !== slot_expected[line][65][15:0]) begin
          report("decision half", line, 0, 32'(decision_half), slot_expected[line][65]);
        end
        if (phase_update !== slot_expected[line][66][0]) begin
          report("pair-phase update", line, 0, 32'(phase_update), slot_expected[line][66]);
        end else if (phase_update === 1'b1 && phase_value !== slot_expected[line][67][0]) begin
          report("pair-phase value", line, 0, 32'(phase_value), slot_expected[line][67]);
        end
        if (decision_valid === 1'b1) begin
          decisions_seen++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/lane_basic";
    end
    read_case();
    foreach (context_memory[c, w]) begin
      context_memory[c][w] = 32'd0;
    end
    foreach (survivor_memory[u, c, p]) begin
      survivor_memory[u][c][p] = 8'd0;
    end
    read_initial();
    foreach (read_position[n]) begin
      read_position[n] = 3'd0;
    end
    errors = 0;
    checked_words = 0;
    checked_survivors = 0;
    checked_decisions = 0;
    decisions_seen = 0;
    cycle = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < FIRST_CYCLE + (last_position + WRITEBACK_SLOTS + 2) * LANE_SLOT_CYCLES) begin
      @(negedge clk);
      step_cycle();
      cycle++;
      if (cycle % (FRAME_SLOTS * LANE_SLOT_CYCLES * 20) == 0) begin
        $display("lane_tb: cycle %0d, %0d context words checked, %0d errors", cycle, checked_words, errors);
      end
    end
    $display("lane_tb: %0d context words, %0d survivor writes, %0d decision slots (%0d valid) checked",
             checked_words, checked_survivors, checked_decisions, decisions_seen);
    if (errors == 0 && checked_words == 16 * slot_count) begin
      $display("BENCH PASS");
    end else begin
      $display("lane_tb: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(10ms);
    $display("lane_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
