// NILTAVA-DEMOD two-lane build test

module lanes2_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import niltava_pkg::*;

  localparam int LANE_COUNT = 2;
  localparam int SERVED = 32 * LANE_COUNT;
  localparam int UNSERVED_CHANNEL = 70;
  localparam int RUN_FRAMES = 70;
  localparam int RESET_CYCLES = 8;
  localparam real CORE_HALF = 4.883;
  localparam real PKT_HALF = 8.0;
  localparam int PAIRS_LAST = CHANNELS / 2 - 1;

  // channels run in this test and their settings (bits as CFG_*)
  localparam int RUN_COUNT = 6;
  localparam int RUN_CHANNEL [RUN_COUNT] = '{0, 1, 5, 33, 62, 63};
  localparam logic [5:0] RUN_CONFIG [RUN_COUNT] = '{6'b000001, 6'b000011, 6'b000101, 6'b001001, 6'b000101, 6'b001011};

  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pkt_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [7:0] scan_out;

  niltava_demod #(.LANES(LANE_COUNT)) dut (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int errors = 0;
  int answers = 0;
  int packets = 0;
  int full_packets = 0;
  bit in_packet = 1'b0;
  int packet_beats = 0;
  logic [31:0] packet_words [8];
  real packet_times [8];
  real frame_start [RUN_FRAMES + 2];
  int frames_seen = 0;
  bit saw_unserved_channel = 1'b0;
  bit saw_unserved_lane = 1'b0;
  bit saw_build = 1'b0;
  bit saw_id = 1'b0;
  bit saw_config = 1'b0;
  logic [31:0] noise = 32'h1234_5678;

  // replay of a case of the reference model
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int BEAT_DEPTH = 1 << 12;
  string case_path = "";
  bit replay = 1'b0;
  logic [43:0] stimulus [STIMULUS_DEPTH];
  logic [43:0] expected_decisions [BEAT_DEPTH];
  logic [35:0] expected_readback [BEAT_DEPTH];
  int decision_count = 0;
  int readback_count = 0;
  int decision_position = 0;
  int readback_position = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("LANES2 FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  always #(CORE_HALF) clk_core = ~clk_core;

  // Fill the reorder buffer as a macro may power up, with both valid bits of every word set.
  // Nothing but the idle slots' writes clears the words of the channels that this build does
  // not serve, and any of them left unwritten is sent as a decision word.
  localparam int BUFFER_WORDS = 256;
  logic [31:0] power_up = 32'h9E37_79B9;

  initial begin
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      power_up = {power_up[30:0], power_up[31] ^ power_up[21] ^ power_up[1] ^ power_up[0]};
      dut.u_output.u_buffer.u_macro.mem[address] = power_up | 32'h8000_8000;
    end
    $display("reorder buffer filled with %0d power-up words", BUFFER_WORDS);
  end

  initial begin
    #3.3;
    forever #(PKT_HALF) clk_pkt = ~clk_pkt;
  end

  // read-back answers
  task automatic check_answer(input logic [31:0] word);
    logic [1:0] kind;
    int channel;
    int address;
    kind = word[31:30];
    channel = word[29:23];
    address = word[22:17];
    answers++;
    $display("[%0.3f ns] read-back %08h: kind %0d channel %0d address %0d data %04h", $realtime, word, kind, channel,
             address, word[15:0]);
    if (kind == RB_NOT_SERVED) begin
      if (channel != UNSERVED_CHANNEL || word[16] || word[15:0] != 16'h0000)
        fail($sformatf("unexpected not-served answer %08h", word));
      if (address == 0)
        saw_unserved_channel = 1'b1;
      else
        saw_unserved_lane = 1'b1;
    end else if (kind == RB_GLOBAL && address == 1) begin
      if (word[3:0] != LANE_COUNT || word[15:8] != SERVED)
        fail($sformatf("build register reads %04h", word[15:0]));
      saw_build = 1'b1;
    end else if (kind == RB_GLOBAL && address == 0) begin
      if (word[15:0] != ID_VALUE)
        fail($sformatf("id register reads %04h", word[15:0]));
      saw_id = 1'b1;
    end else if (kind == RB_CHANNEL && channel == 33) begin
      if (word[5:0] != RUN_CONFIG[3])
        fail($sformatf("channel 33 reads %02h", word[5:0]));
      saw_config = 1'b1;
    end else begin
      fail($sformatf("unexpected read-back %08h", word));
    end
  endtask

  // place each word on the first pair whose running channels fit it
  function automatic int half_channel_ok(input logic [15:0] half, input int channel);
    for (int run = 0; run < RUN_COUNT; run++) begin
      if (RUN_CHANNEL[run] == channel)
        return half[14] == RUN_CONFIG[run][CFG_FEC] && half[13] == RUN_CONFIG[run][CFG_RATE];
    end
    return 0;
  endfunction

  task automatic check_packet();
    int frame;
    int previous;
    bit [PAIRS_LAST:0] words_seen;
    packets++;
    frame = -1;
    previous = -1;
    words_seen = '0;
    for (int beat = 0; beat < packet_beats; beat++) begin
      logic [31:0] word;
      int index;
      word = packet_words[beat];
      if (beat == packet_beats - 1) begin
        index = PAIRS_LAST;
        if (word != 32'h0000_0000)
          fail($sformatf("word 63 of a two-lane build carries data: %08h", word));
      end else begin
        index = -1;
        for (int candidate = previous + 1; candidate < PAIRS_LAST; candidate++) begin
          if ((!word[15] || half_channel_ok(word[15:0], 2 * candidate)) &&
              (!word[31] || half_channel_ok(word[31:16], 2 * candidate + 1)) &&
              (word[15] || word[31])) begin
            index = candidate;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("decision word %08h fits none of the running channels", word));
          continue;
        end
        if (word[15])
          frame = word[7:0];
        if (word[31])
          frame = word[23:16];
      end
      previous = index;
      words_seen[index] = 1'b1;
      if (frame >= 0 && frame < frames_seen) begin
        real latency;
        latency = packet_times[beat] - (frame_start[frame] + (2 * index + 1) * 2.0 * CORE_HALF);
        if (latency < LATENCY_CYCLES * 2.0 * CORE_HALF || latency > LATENCY_CYCLES * 2.0 * CORE_HALF + 20.0 * 2.0 * PKT_HALF)
          fail($sformatf("word %0d of frame %0d left %0.1f cycles after its first sample", index, frame,
                         latency / (2.0 * CORE_HALF)));
      end
    end
    $display("[%0.3f ns] decision packet of frame %0d: %0d words", $realtime, frame, packet_beats);

    // channels 0, 5 and 62 decide in every frame once running
    if (packets > 1) begin
      if (!words_seen[0] || !words_seen[2] || !words_seen[31])
        fail($sformatf("decision packet of frame %0d lacks word 0, 2 or 31", frame));
      else
        full_packets++;
    end
  endtask

  // compare a beat with the model's stream
  task automatic compare(input bit decision);
    logic [35:0] got;
    got = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (decision) begin
      if (decision_position >= decision_count)
        fail($sformatf("decision beat %09h beyond the %0d expected", got, decision_count));
      else if (expected_decisions[decision_position][35:0] !== got)
        fail($sformatf("decision beat %0d is %09h, expected word %0d %09h", decision_position, got,
                       expected_decisions[decision_position][43:36], expected_decisions[decision_position][35:0]));
      decision_position++;
    end else begin
      if (readback_position >= readback_count)
        fail($sformatf("read-back beat %09h beyond the %0d expected", got, readback_count));
      else if (expected_readback[readback_position] !== got)
        fail($sformatf("read-back beat %0d is %09h, expected %09h", readback_position, got,
                       expected_readback[readback_position]));
      readback_position++;
    end
  endtask

  // replay the case's stimulus, one line a cycle from the falling edge
  task automatic replay_case();
    int lines;

    // clear first, so that a missing file shows as one without its end marker
    for (int line = 0; line < STIMULUS_DEPTH; line++)
      stimulus[line] = '0;
    for (int beat = 0; beat < BEAT_DEPTH; beat++) begin
      expected_decisions[beat] = '0;
      expected_readback[beat] = '0;
    end
    $readmemh({case_path, "/stimulus.hex"}, stimulus);
    $readmemh({case_path, "/decisions.hex"}, expected_decisions);
    $readmemh({case_path, "/readback.hex"}, expected_readback);
    lines = -1;
    for (int line = 0; line < STIMULUS_DEPTH; line++) begin
      if (stimulus[line] === 44'hFFF_FFFF_FFFF) begin
        lines = line;
        break;
      end
    end
    decision_count = -1;
    readback_count = -1;
    for (int beat = 0; beat < BEAT_DEPTH; beat++) begin
      if (decision_count < 0 && expected_decisions[beat] === 44'hFFF_FFFF_FFFF)
        decision_count = beat;
      if (readback_count < 0 && expected_readback[beat] === 36'hF_FFFF_FFFF)
        readback_count = beat;
    end
    if (lines < 0 || decision_count < 0 || readback_count < 0) begin
      fail($sformatf("case %s has no end marker in one of its files", case_path));
      return;
    end
    $display("replaying %s: %0d cycles, %0d decision beats, %0d read-back beats", case_path, lines, decision_count,
             readback_count);

    #0.1;
    for (int line = 0; line < lines + 256; line++) begin
      logic [43:0] word;
      word = (line < lines) ? stimulus[line] : {stimulus[lines - 1][43:42], 42'h0};
      if (line > 0)
        @(negedge clk_core);
      rst_pkt_n = !word[43];
      rst_core_n = !word[42];
      s_axis_tlast = word[41];
      s_axis_tvalid = word[40];
      s_axis_tuser = word[39:32];
      s_axis_tdata = word[31:0];
      if (line % (8 * FRAME_CYCLES) == 0)
        $display("[%0.1f us] cycle %0d: decision beats %0d of %0d, read-back beats %0d of %0d, failures %0d",
                 $realtime / 1000.0, line, decision_position, decision_count, readback_position, readback_count,
                 errors);
    end
    @(negedge clk_core);

    if (decision_position < decision_count)
      fail($sformatf("%0d expected decision beats never left", decision_count - decision_position));
    if (readback_position < readback_count)
      fail($sformatf("%0d expected read-back beats never left", readback_count - readback_position));
    $display("summary: %0d decision beats, %0d read-back beats, %0d failures", decision_position, readback_position,
             errors);
  endtask

  // output monitor
  always @(posedge clk_pkt) begin
    if (m_axis_tvalid === 1'b1 && rst_pkt_n) begin
      if (m_axis_tuser == TYPE_READBACK) begin
        if (!m_axis_tlast)
          fail("read-back beat without tlast");
        if (in_packet)
          fail("read-back beat inside a decision packet");
        if (replay)
          compare(1'b0);
        else
          check_answer(m_axis_tdata);
      end else if (m_axis_tuser == TYPE_DECISION) begin
        if (replay)
          compare(1'b1);
        if (!in_packet) begin
          in_packet = 1'b1;
          packet_beats = 0;
        end
        if (packet_beats < 8) begin
          packet_words[packet_beats] = m_axis_tdata;
          packet_times[packet_beats] = $realtime;
        end
        packet_beats++;
        if (packet_beats > 5 && !replay)
          fail($sformatf("decision packet of %0d words from a build with five running pairs", packet_beats));
        if (m_axis_tlast) begin
          in_packet = 1'b0;
          if (!replay)
            check_packet();
        end
      end else begin
        fail($sformatf("m_axis_tuser is %0d", m_axis_tuser));
      end
    end
  end

  // one stimulus word a cycle
  task automatic send(input logic valid, input logic last, input logic [7:0] user, input logic [31:0] data);
    @(negedge clk_core);
    s_axis_tvalid = valid;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tdata = data;
  endtask

  function automatic logic [31:0] configuration_word(input int frame, input int word);
    int channel;
    channel = word % 128;
    if (frame == 0 && word < 128) begin
      for (int run = 0; run < RUN_COUNT; run++) begin
        if (RUN_CHANNEL[run] == channel)
          return {OP_WRITE_CHANNEL, 22'd0, RUN_CONFIG[run]};
      end
      if (channel == UNSERVED_CHANNEL)
        return {OP_WRITE_CHANNEL, 22'd0, 6'b000001};
    end
    if (frame == 1 && word == 128 + UNSERVED_CHANNEL)
      return {OP_READ_CHANNEL, 28'd0};
    if (frame == 1 && word == 256 + UNSERVED_CHANNEL)
      return {OP_READ_LANE, 23'd0, 4'd3, 1'b1};
    if (frame == 1 && word == 128 + 33)
      return {OP_READ_CHANNEL, 28'd0};
    if (frame == 2 && word == 10)
      return {OP_READ_GLOBAL, 6'd0, 6'd1, 16'd0};
    if (frame == 2 && word == 11)
      return {OP_READ_GLOBAL, 6'd0, 6'd0, 16'd0};
    return 32'h0000_0000;
  endfunction

  initial begin
    if ($value$plusargs("case=%s", case_path)) begin
      replay = 1'b1;
      replay_case();
      if (errors == 0)
        $display("LANES2 PASS");
      else
        $error("LANES2 FAIL %0d failures", errors);
      $finish;
    end
    $display("two-lane build: channel %0d unserved, channels 0, 1, 5, 33, 62 and 63 running for %0d frames",
             UNSERVED_CHANNEL, RUN_FRAMES);

    // reset both domains
    #0.1;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    send(1'b0, 1'b0, 8'h00, 32'h0);
    send(1'b0, 1'b0, 8'h00, 32'h0);

    // align, then run frames
    send(1'b1, 1'b1, 8'd127, 32'h0);
    for (int frame = 0; frame < RUN_FRAMES; frame++) begin
      for (int word = 0; word < FRAME_CYCLES; word++) begin
        logic [31:0] request;
        if (word == 0 && frame <= RUN_FRAMES) begin
          @(posedge clk_core);
          frame_start[frame] = $realtime + 2.0 * CORE_HALF;
          frames_seen = frame + 1;
        end
        request = configuration_word(frame, word);
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        if (request != 32'h0)
          send(1'b1, word == FRAME_CYCLES - 1, {1'b1, 7'(word % 128)}, request);
        else
          send(1'b1, word == FRAME_CYCLES - 1, {1'b0, 7'(word % 128)}, noise);
      end
      if (frame % 8 == 0)
        $display("[%0.1f us] frame %0d: %0d read-back answers, %0d decision packets, %0d failures", $realtime / 1000.0,
                 frame, answers, packets, errors);
    end
    repeat (300) send(1'b0, 1'b0, 8'h00, 32'h0);

    // judge
    if (!saw_unserved_channel)
      fail("no not-served answer to the channel read of channel 70");
    if (!saw_unserved_lane)
      fail("no not-served answer to the lane-state read of channel 70");
    if (!saw_build || !saw_id || !saw_config)
      fail("a global or channel read got no answer");
    if (answers != 5)
      fail($sformatf("%0d read-back answers for 5 requests", answers));
    if (full_packets < 4)
      fail($sformatf("only %0d decision packets with the running channels", full_packets));
    $display("summary: %0d read-back answers, %0d decision packets, %0d failures", answers, packets, errors);
    if (errors == 0)
      $display("LANES2 PASS");
    else
      $error("LANES2 FAIL %0d failures", errors);
    $finish;
  end

  initial begin
    #((RUN_FRAMES + 4) * FRAME_CYCLES * 2.0 * CORE_HALF);
    if (replay)
      #(FRAME_CYCLES * 2.0 * CORE_HALF);
    $error("LANES2 FAIL watchdog");
    $finish;
  end

endmodule
