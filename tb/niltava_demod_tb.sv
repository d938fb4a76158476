// NILTAVA-DEMOD top-level testbench

module niltava_demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import niltava_pkg::*;

  // case files
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int BEAT_DEPTH = 1 << 15;
  localparam logic [43:0] STIMULUS_END = 44'hFFF_FFFF_FFFF;
  localparam logic [43:0] DECISION_END = 44'hFFF_FFFF_FFFF;
  localparam logic [35:0] BEAT_END = 36'hF_FFFF_FFFF;

  // bookkeeping sizes
  localparam int FRAME_DEPTH = 2048;
  localparam int REQUEST_DEPTH = 8192;
  localparam int PACKET_DEPTH = 72;
  localparam int ERROR_PRINT_LIMIT = 100;

  // rules taken from the interface
  localparam int DEFAULT_LANES = 4;
  localparam int SERVED_CHANNELS = 32 * DEFAULT_LANES;
  localparam int PAIRS = CHANNELS / 2;
  localparam int READ_WINDOW_CYCLES = 512;
  localparam int READ_WINDOW_LIMIT = 64;
  localparam int READBACK_FRAMES = 2;
  localparam int CORE_QUIET_EDGES = 4;
  localparam int REALIGN_QUIET_EDGES = 6;
  localparam int REALIGN_QUIET_FRAMES = 2;
  localparam int RESET_QUIET_FRAMES = 1;
  localparam int CROSSING_PKT_CYCLES = 9;
  localparam int READBACK_WAIT_BEATS = 1;

  // run rules of the bench
  localparam int DRAIN_CYCLES = 256;
  localparam int PROGRESS_FRAMES = 8;
  localparam int STEADY_FRAMES = 4;

  // causes of an output stop
  localparam int STOP_PACKET_RESET = 0;
  localparam int STOP_CORE_RESET = 1;
  localparam int STOP_REALIGNMENT = 2;

  // request states
  localparam int REQUEST_OPEN = 0;
  localparam int REQUEST_OPTIONAL = 1;
  localparam int REQUEST_STALE = 2;
  localparam int REQUEST_ANSWERED = 3;
  localparam int REQUEST_EXPIRED = 4;
  localparam int REQUEST_DROPPED = 5;

  // ports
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  niltava_demod dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  real core_period = 9.765625;
  real pkt_period = 16.0;
  real pkt_phase = 0.0;
  real reset_delay = 0.0;
  real watchdog_us = 0.0;
  real core_half = 0.0;
  real pkt_half = 0.0;
  real tc = 0.0;
  real tp = 0.0;
  real latency_min = 0.0;
  real latency_max = 0.0;
  bit trace = 1'b0;
  bit workload_run = 1'b0;
  bit reset_run = 1'b0;
  bit clocks_on = 1'b0;
  bit armed = 1'b0;
  bit finished = 1'b0;

  // case contents
  logic [43:0] stimulus [STIMULUS_DEPTH];
  logic [43:0] expected_decisions [BEAT_DEPTH];
  logic [35:0] expected_readback [BEAT_DEPTH];
  int stimulus_lines = 0;
  int decision_count = 0;
  int readback_count = 0;
  int decision_position = 0;
  int readback_position = 0;

  // failures
  int errors = 0;
  int window_misses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endtask

  // input side state
  int accept_from_line = 0;
  bit aligned = 1'b0;
  int word_index = 0;
  int frames_total = 0;
  int epoch_frame = -1;
  real frame_start [FRAME_DEPTH];
  int frame_number [FRAME_DEPTH];
  int frame_weight [FRAME_DEPTH];
  bit frame_complete [FRAME_DEPTH];

  // channel configuration as written
  bit channel_enabled [CHANNELS];
  bit channel_ever [CHANNELS];
  logic [5:0] channel_config [CHANNELS];
  real channel_disabled_at [CHANNELS];

  // read requests
  int request_count = 0;
  real request_time [REQUEST_DEPTH];
  int request_opcode [REQUEST_DEPTH];
  int request_channel [REQUEST_DEPTH];
  int request_address [REQUEST_DEPTH];
  int request_state [REQUEST_DEPTH];
  int request_stale_edge [REQUEST_DEPTH];
  bit request_align [REQUEST_DEPTH];
  bit request_align_known [REQUEST_DEPTH];
  int read_window [$];

  // output side state
  int pkt_edges = 0;
  real last_pkt_edge = -1.0;
  real pkt_reset_fall = -1.0;
  real core_release = 0.0;
  real pkt_release = 0.0;
  int reset_events = 0;
  int realign_events = 0;
  bit quiet_open = 1'b0;
  int quiet_hold_frames = 0;
  int quiet_from_edge = 0;
  bit cut_armed = 1'b0;
  int skip_field = 0;
  bit lost_run = 1'b0;
  int lost_decisions = 0;
  int dropped_answers = 0;
  int decision_beats = 0;
  int readback_beats = 0;
  bit beat_after_reset = 1'b0;
  real last_stop_time = 0.0;

  // status bits that the bench expects from the stimulus alone
  bit align_expected = 1'b0;
  bit align_known = 1'b1;
  bit read_limit = 1'b1;
  bit over_limit [STIMULUS_DEPTH];

  // open decision packet
  bit in_packet = 1'b0;
  int packet_size = 0;
  int packet_frame = -1;
  int last_packet_frame = -1;
  real packet_time [PACKET_DEPTH];
  logic [31:0] packet_data [PACKET_DEPTH];
  bit packet_last [PACKET_DEPTH];
  int packet_index [PACKET_DEPTH];

  // latency and coverage
  real latency_worst = 0.0;
  real channel_latency_low [CHANNELS];
  real channel_latency_high [CHANNELS];
  bit channel_seen [CHANNELS];

  // clocks
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin : packet_clock
    wait (clocks_on);
    if (pkt_phase > 0.0)
      #(pkt_phase);
    forever begin
      #(pkt_half);
      clk_pkt = ~clk_pkt;
    end
  end

  // helpers
  function automatic real round_ps(input real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic string beat_text(input logic [35:0] beat);
    return $sformatf("tlast %0d tuser %0d tdata %08h", beat[34], beat[33:32], beat[31:0]);
  endfunction

  function automatic string expected_text(input int position);
    return $sformatf("word %0d %s", expected_decisions[position][43:36], beat_text(expected_decisions[position][35:0]));
  endfunction

  // load case files
  task automatic load_case();
    string stimulus_path;
    string decisions_path;
    string readback_path;

    stimulus_path = {case_root, "/", case_name, "/stimulus.hex"};
    decisions_path = {case_root, "/", case_name, "/decisions.hex"};
    readback_path = {case_root, "/", case_name, "/readback.hex"};

    // clear first, so that a missing file shows as one without its end marker
    for (int line = 0; line < STIMULUS_DEPTH; line++)
      stimulus[line] = '0;
    for (int beat = 0; beat < BEAT_DEPTH; beat++) begin
      expected_decisions[beat] = '0;
      expected_readback[beat] = '0;
    end

    $readmemh(stimulus_path, stimulus);
    $readmemh(decisions_path, expected_decisions);
    $readmemh(readback_path, expected_readback);

    stimulus_lines = -1;
    for (int line = 0; line < STIMULUS_DEPTH; line++) begin
      if (stimulus[line] === STIMULUS_END) begin
        stimulus_lines = line;
        break;
      end
      if ($isunknown(stimulus[line])) begin
        fail($sformatf("%s: line %0d is unreadable or the end marker is missing", stimulus_path, line));
        break;
      end
    end

    decision_count = -1;
    for (int beat = 0; beat < BEAT_DEPTH; beat++) begin
      if (expected_decisions[beat] === DECISION_END) begin
        decision_count = beat;
        break;
      end
      if ($isunknown(expected_decisions[beat])) begin
        fail($sformatf("%s: beat %0d is unreadable or the end marker is missing", decisions_path, beat));
        break;
      end
      if (expected_decisions[beat][43:36] >= PAIRS || expected_decisions[beat][33:32] != TYPE_DECISION) begin
        fail($sformatf("%s: beat %0d (%011h) has a word index above %0d or is not a decision", decisions_path, beat,
                       expected_decisions[beat], PAIRS - 1));
        break;
      end
    end

    readback_count = -1;
    for (int beat = 0; beat < BEAT_DEPTH; beat++) begin
      if (expected_readback[beat] === BEAT_END) begin
        readback_count = beat;
        break;
      end
      if ($isunknown(expected_readback[beat])) begin
        fail($sformatf("%s: beat %0d is unreadable or the end marker is missing", readback_path, beat));
        break;
      end
      if (expected_readback[beat][34:32] != {1'b1, TYPE_READBACK}) begin
        fail($sformatf("%s: beat %0d (%09h) is not a read-back beat with tlast", readback_path, beat,
                       expected_readback[beat]));
        break;
      end
    end

    if (stimulus_lines < 0 || decision_count < 0 || readback_count < 0) begin
      fail($sformatf("case %s under %s: a file is missing or has no end marker", case_name, case_root));
      stimulus_lines = 0;
      decision_count = 0;
      readback_count = 0;
    end
  endtask

  // check the stimulus against the interface rules
  task automatic check_stimulus();
    real minimum_reset;
    int run_start;
    int reads_in_window;
    int over_lines;

    minimum_reset = 3.0 * pkt_period + 3.0 * core_period;

    if (stimulus_lines == 0) begin
      fail("the stimulus is empty");
      return;
    end

    if (stimulus[0][43] !== 1'b1 || stimulus[0][42] !== 1'b1)
      fail("the stimulus must start with both resets asserted");

    // reset pulses
    for (int domain = 0; domain < 2; domain++) begin
      run_start = -1;
      for (int line = 0; line <= stimulus_lines; line++) begin
        logic active;
        active = (line < stimulus_lines) ? stimulus[line][42 + domain] : 1'b0;
        if (active && run_start < 0)
          run_start = line;
        if (!active && run_start >= 0) begin
          real length;
          length = (line - run_start) * tc;
          $display("stimulus: %s reset at lines %0d to %0d, %0.1f ns",
                   domain ? "packet" : "core", run_start, line - 1, length);
          if (length < minimum_reset - 0.001)
            fail($sformatf("%s reset at line %0d lasts %0.1f ns, below the minimum of %0.1f ns",
                           domain ? "packet" : "core", run_start, length, minimum_reset));
          if (reset_run && domain == 0 && run_start > 0) begin
            if (line + 2 >= stimulus_lines || stimulus[line + 2][40] !== 1'b1)
              fail($sformatf("no access in the first accepted cycle (line %0d) after the core reset", line + 2));
          end
          run_start = -1;
        end
      end
    end

    // read request rate
    read_window.delete();
    over_lines = 0;
    for (int line = 0; line < stimulus_lines; line++) begin
      logic [43:0] word;
      logic [3:0] opcode;
      word = stimulus[line];
      opcode = word[31:28];
      over_limit[line] = 1'b0;
      while (read_window.size() > 0 && read_window[0] <= line - READ_WINDOW_CYCLES)
        void'(read_window.pop_front());
      if (word[40] && word[39] &&
          (opcode == OP_READ_CHANNEL || opcode == OP_READ_LANE || opcode == OP_READ_GLOBAL)) begin
        read_window.push_back(line);
        reads_in_window = read_window.size();
        if (reads_in_window > READ_WINDOW_LIMIT) begin
          if (read_limit) begin
            fail($sformatf("stimulus line %0d: more than %0d read requests in %0d cycles",
                           line, READ_WINDOW_LIMIT, READ_WINDOW_CYCLES));
            break;
          end
          if (over_lines == 0)
            $display("stimulus: line %0d breaks the read request limit, as +read_limit=0 allows", line);
          over_limit[line] = 1'b1;
          over_lines++;
        end
      end
    end
    if (over_lines > 0)
      $display("stimulus: %0d read requests above the limit", over_lines);
  endtask

  // Above the request limit the interface promises no answer, also to requests near the excess.
  function automatic bit near_excess(input int line);
    for (int other = line - READ_WINDOW_CYCLES; other <= line + READBACK_FRAMES * FRAME_CYCLES; other++) begin
      if (other >= 0 && other < stimulus_lines && over_limit[other])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // frame lookup from a decision half's frame field
  function automatic int resolve_frame(input int field, input real beat_time);
    for (int index = frames_total - 1; index >= 0; index--) begin
      if ((frame_number[index] & 255) == field &&
          frame_start[index] <= beat_time - LATENCY_CYCLES * tc)
        return index;
    end
    return -1;
  endfunction

  function automatic real first_sample(input int frame, input int channel);
    return frame_start[frame] + channel * tc;
  endfunction

  function automatic bit latency_fits(input real latency);
    return latency >= latency_min - 0.001 && latency <= latency_max + 0.001;
  endfunction

  // a valid half is possible for a channel that is enabled, or was within two frames
  function automatic bit channel_fits(input int channel, input logic [15:0] half, input real beat_time);
    if (channel >= SERVED_CHANNELS)
      return 1'b0;
    if (!channel_enabled[channel] &&
        !(channel_ever[channel] && beat_time - channel_disabled_at[channel] <= 2.0 * FRAME_CYCLES * tc))
      return 1'b0;
    return half[14] == channel_config[channel][CFG_FEC] && half[13] == channel_config[channel][CFG_RATE];
  endfunction

  function automatic int symbol_weight(input logic [15:0] half);
    return (half[14] ? 2 : 1) * (half[13] ? 2 : 1);
  endfunction

  // judge a closed packet: framing, word order, latency, coverage and symbol count
  task automatic close_packet(input bit cut);
    int frame;
    int previous;
    int outside_channel;
    real outside_latency;
    real low;
    real high;

    in_packet = 1'b0;
    frame = packet_frame;
    if (packet_size == 0)
      return;
    if (frame < 0) begin
      fail("decision packet without any valid half");
      packet_size = 0;
      return;
    end

    if (last_packet_frame >= 0 && frame <= last_packet_frame)
      fail($sformatf("decision packet of frame %0d follows one of frame %0d: repeated or stale words",
                     frame_number[frame], frame_number[last_packet_frame]));
    last_packet_frame = frame;

    if (!cut && !packet_last[packet_size - 1])
      fail($sformatf("decision packet of frame %0d ended without tlast", frame_number[frame]));

    // walk the words in order
    // A beat that differs from the model has no index. It has failed already and is skipped here.
    previous = -1;
    outside_channel = -1;
    outside_latency = 0.0;
    low = 1.0e30;
    high = 0.0;
    for (int beat = 0; beat < packet_size; beat++) begin
      int index;
      index = packet_index[beat];
      if (index < 0)
        continue;

      // check word order and tlast
      if (index <= previous)
        fail($sformatf("decision packet of frame %0d: word %0d leaves after word %0d", frame_number[frame], index,
                       previous));
      previous = index;
      if (packet_last[beat] != (index == PAIRS - 1))
        fail($sformatf("decision packet of frame %0d: word %0d has tlast %0d", frame_number[frame], index,
                       packet_last[beat]));

      // check an empty word, allowed only as word 63 and timed as channel 127
      if (packet_data[beat] == 32'h0000_0000) begin
        real latency;
        if (index != PAIRS - 1) begin
          fail($sformatf("decision packet of frame %0d: word %0d has two invalid halves but was sent",
                         frame_number[frame], index));
          continue;
        end
        latency = packet_time[beat] - first_sample(frame, 2 * index + 1);
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
        if (!latency_fits(latency) && outside_channel < 0) begin
          outside_channel = 2 * index + 1;
          outside_latency = latency;
        end
        continue;
      end

      // check each valid half on its own channel
      for (int side = 0; side < 2; side++) begin
        logic [15:0] half;
        int channel;
        real latency;
        half = side ? packet_data[beat][31:16] : packet_data[beat][15:0];
        if (!half[15])
          continue;
        channel = 2 * index + side;
        if (!channel_fits(channel, half, packet_time[beat]))
          fail($sformatf("decision packet of frame %0d: word %0d holds a decision of channel %0d with fec %0d and rate %0d, which no enabled setting gives",
                         frame_number[frame], index, channel, half[14], half[13]));
        latency = packet_time[beat] - first_sample(frame, channel);
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
        if (!latency_fits(latency) && outside_channel < 0) begin
          outside_channel = channel;
          outside_latency = latency;
        end
        frame_weight[frame] += symbol_weight(half);
        if (!channel_seen[channel] || latency < channel_latency_low[channel])
          channel_latency_low[channel] = latency;
        if (!channel_seen[channel] || latency > channel_latency_high[channel])
          channel_latency_high[channel] = latency;
        channel_seen[channel] = 1'b1;
      end
    end

    if (outside_channel >= 0) begin
      window_misses++;
      fail($sformatf("decision packet of frame %0d leaves %0.2f to %0.2f cycles after the first samples, outside the window of %0.2f to %0.2f (channel %0d at %0.2f)",
                     frame_number[frame], low / tc, high / tc, latency_min / tc, latency_max / tc, outside_channel,
                     outside_latency / tc));
    end
    frame_complete[frame] = !cut && packet_last[packet_size - 1];
    packet_size = 0;
    packet_frame = -1;
  endtask

  // an expected beat belongs to the packet cut by a reset
  function automatic bit beat_of_field(input logic [35:0] beat, input int field);
    logic [15:0] low_half;
    logic [15:0] high_half;
    low_half = beat[15:0];
    high_half = beat[31:16];
    if (beat[33:32] != TYPE_DECISION)
      return 1'b0;
    if (!low_half[15] && !high_half[15])
      return beat[34];
    if (low_half[15] && low_half[7:0] != field[7:0])
      return 1'b0;
    if (high_half[15] && high_half[7:0] != field[7:0])
      return 1'b0;
    return 1'b1;
  endfunction

  // Lines marked optional may be missing: the model cannot tell whether they left before an output stop.
  task automatic skip_cut_beats(input logic [35:0] got, input bit at_end, input int field = -1);
    while (decision_position < decision_count && expected_decisions[decision_position][35] &&
           (at_end || expected_decisions[decision_position][34:0] !== got[34:0]) &&
           (field < 0 || beat_of_field(expected_decisions[decision_position][35:0], field))) begin
      $display("[%0.3f ns] expected decision beat %0d (%s) was lost in an output stop",
               $realtime, decision_position, expected_text(decision_position));
      decision_position++;
      lost_decisions++;
      lost_run = 1'b1;
    end
  endtask

  // the open packet was cut by a reset of the output path
  function automatic bit packet_cut_by_reset();
    return cut_armed && packet_frame >= 0 && (frame_number[packet_frame] & 255) == skip_field;
  endfunction

  // frame field of an expected decision line
  function automatic int line_field(input int position);
    logic [31:0] data;
    data = expected_decisions[position][31:0];
    if (data[15])
      return data[7:0];
    if (data[31])
      return data[23:16];
    return -1;
  endfunction

  // decision beat
  task automatic decision_beat(input real beat_time, input bit first_after_stop);
    logic [35:0] got;
    logic [15:0] low_half;
    logic [15:0] high_half;
    int field;
    int frame;
    int index;

    got = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    decision_beats++;

    // compare with the model, which also gives the word index
    skip_cut_beats(got, 1'b0);
    index = -1;
    if (decision_position >= decision_count) begin
      fail($sformatf("decision beat beyond the %0d expected: %s", decision_count, beat_text(got)));
    end else if (expected_decisions[decision_position][34:0] !== got[34:0]) begin
      fail($sformatf("decision beat %0d: got %s, expected %s", decision_position, beat_text(got),
                     expected_text(decision_position)));
    end else begin
      index = expected_decisions[decision_position][43:36];
      if (first_after_stop && decision_position > 0 && !expected_decisions[decision_position - 1][34] &&
          beat_of_field(expected_decisions[decision_position - 1][35:0], line_field(decision_position)))
        fail($sformatf("first decision beat after an output stop is word %0d, inside its packet", index));
      if (expected_decisions[decision_position][35] && lost_run)
        fail($sformatf("decision beat %0d (%s) leaves after an earlier beat of its packet was lost",
                       decision_position, expected_text(decision_position)));
      if (!expected_decisions[decision_position][35])
        lost_run = 1'b0;
    end
    if (decision_position < decision_count)
      decision_position++;

    // half format
    low_half = m_axis_tdata[15:0];
    high_half = m_axis_tdata[31:16];
    if (!low_half[15] && low_half != 16'h0000)
      fail($sformatf("invalid low half is not zero: %04h", low_half));
    if (!high_half[15] && high_half != 16'h0000)
      fail($sformatf("invalid high half is not zero: %04h", high_half));
    if ((low_half[15] && low_half[8]) || (high_half[15] && high_half[8]))
      fail($sformatf("reserved bit set in decision word %08h", m_axis_tdata));
    if (low_half[15] && high_half[15] && low_half[7:0] != high_half[7:0])
      fail($sformatf("halves of one word name different frames: %08h", m_axis_tdata));

    // frame of the word
    frame = -1;
    if (low_half[15] || high_half[15]) begin
      field = low_half[15] ? low_half[7:0] : high_half[7:0];
      frame = resolve_frame(field, beat_time);
      if (frame < 0)
        fail($sformatf("frame field %0d of %08h names no frame at least %0d cycles old", field, m_axis_tdata,
                       LATENCY_CYCLES));
    end

    // packet framing
    if (in_packet && frame >= 0 && packet_frame >= 0 && frame != packet_frame) begin
      if (!packet_cut_by_reset())
        fail($sformatf("decision packet of frame %0d ended without tlast before a word of frame %0d",
                       frame_number[packet_frame], frame_number[frame]));
      close_packet(1'b1);
    end
    if (frame >= 0 && (frame_number[frame] & 255) != skip_field)
      cut_armed = 1'b0;
    if (!in_packet) begin
      in_packet = 1'b1;
      packet_size = 0;
      packet_frame = -1;
      if (frame < 0)
        fail($sformatf("decision packet starts with a word without a valid half: %08h", m_axis_tdata));
    end
    if (frame >= 0)
      packet_frame = frame;
    if (packet_size < PACKET_DEPTH) begin
      packet_time[packet_size] = beat_time;
      packet_data[packet_size] = m_axis_tdata;
      packet_last[packet_size] = m_axis_tlast;
      packet_index[packet_size] = index;
      packet_size++;
    end
    if (packet_size > PAIRS)
      fail("decision packet longer than 64 words");
    if (m_axis_tlast)
      close_packet(1'b0);
  endtask

  // read-back beat
  task automatic readback_beat(input real beat_time, input bit first_after_stop, input bit quiet_beat);
    logic [35:0] got;
    logic [1:0] kind;
    int channel;
    int address;
    bit refused;
    logic [15:0] data;
    int match;

    got = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    readback_beats++;
    kind = m_axis_tdata[31:30];
    channel = m_axis_tdata[29:23];
    address = m_axis_tdata[22:17];
    refused = m_axis_tdata[16];
    data = m_axis_tdata[15:0];

    if (!m_axis_tlast)
      fail($sformatf("read-back beat without tlast: %08h", m_axis_tdata));
    if (in_packet)
      fail($sformatf("read-back beat %08h inside a decision packet", m_axis_tdata));

    // compare with the model
    // The bench looks ahead for the beat. Optional lines passed over were dropped, other lines passed
    // over are missing, and a beat found nowhere ahead is one that the model does not expect.
    match = -1;
    for (int line = readback_position; line < readback_count && line <= readback_position + 256; line++) begin
      if (expected_readback[line][34:0] === got[34:0]) begin
        match = line;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("read-back beat %0d: got %s, which the model does not expect here (next expected %s)",
                     readback_position, beat_text(got),
                     readback_position < readback_count ? beat_text(expected_readback[readback_position]) : "none"));
    end else begin
      for (int line = readback_position; line < match; line++) begin
        if (expected_readback[line][35])
          drop_answer(line);
        else
          fail($sformatf("read-back beat %0d (%s) is missing", line, beat_text(expected_readback[line])));
      end
      readback_position = match + 1;
    end

    // answer format
    if (refused && kind != RB_LANE)
      fail($sformatf("refused flag on a read-back of kind %0d: %08h", kind, m_axis_tdata));
    if ((refused || kind == RB_NOT_SERVED) && data != 16'h0000)
      fail($sformatf("refused or not-served answer carries data: %08h", m_axis_tdata));
    if (kind == RB_GLOBAL && channel != 0)
      fail($sformatf("global read-back names channel %0d", channel));
    if (kind == RB_GLOBAL && address == 0 && data != ID_VALUE)
      fail($sformatf("id register reads %04h", data));
    if (kind == RB_GLOBAL && address == 1 && (data[3:0] != DEFAULT_LANES || data[15:8] != SERVED_CHANNELS))
      fail($sformatf("build register reads %04h", data));

    // find the request
    // An answer still allowed in the crossing is matched first, then an open one, then one that may
    // have been dropped, and a request made before the last reset only when nothing newer fits.
    match = -1;
    for (int pass = 0; pass < 4 && match < 0; pass++) begin
      for (int index = 0; index < request_count; index++) begin
        bit fits;
        case (pass)
          0: fits = request_state[index] == REQUEST_STALE && pkt_edges < request_stale_edge[index];
          1: fits = request_state[index] == REQUEST_OPEN;
          2: fits = request_state[index] == REQUEST_OPTIONAL;
          default: fits = request_state[index] == REQUEST_STALE;
        endcase
        if (!fits)
          continue;
        if (request_fits(index, m_axis_tdata)) begin
          match = index;
          break;
        end
      end
    end

    if (match < 0) begin
      fail($sformatf("read-back %08h answers no request", m_axis_tdata));
    end else begin
      if (request_state[match] == REQUEST_STALE && pkt_edges >= request_stale_edge[match])
        fail($sformatf("read-back %08h answers a request made before the last reset", m_axis_tdata));
      if (beat_time - request_time[match] > READBACK_FRAMES * FRAME_CYCLES * tc + 0.001)
        fail($sformatf("read-back %08h left %0.1f cycles after its request, over two frames", m_axis_tdata,
                       (beat_time - request_time[match]) / tc));
      if (first_after_stop && request_time[match] < last_stop_time)
        fail($sformatf("first beat after an output stop answers a request from before it: %08h", m_axis_tdata));
      if (quiet_beat && request_time[match] < last_stop_time)
        fail($sformatf("answer %08h to a request from before the output stop leaves while the path is stopped",
                       m_axis_tdata));
      if (kind == RB_GLOBAL && address == 2 && request_align_known[match] && data[0] != request_align[match])
        fail($sformatf("status reads align_error %0d, expected %0d from the stimulus", data[0],
                       request_align[match]));
      request_state[match] = REQUEST_ANSWERED;
    end
  endtask

  // a request that an answer of the given kind, channel and address fits
  function automatic bit request_fits(input int index, input logic [31:0] data);
    logic [1:0] kind;
    int channel;
    int address;
    kind = data[31:30];
    channel = data[29:23];
    address = data[22:17];
    case (kind)
      RB_CHANNEL: return request_opcode[index] == OP_READ_CHANNEL && request_channel[index] == channel &&
                         channel < SERVED_CHANNELS;
      RB_LANE: return request_opcode[index] == OP_READ_LANE && request_channel[index] == channel &&
                      request_address[index] == address && channel < SERVED_CHANNELS;
      RB_GLOBAL: return request_opcode[index] == OP_READ_GLOBAL && request_address[index] == address;
      default: return (request_opcode[index] == OP_READ_CHANNEL || request_opcode[index] == OP_READ_LANE) &&
                      request_channel[index] == channel && channel >= SERVED_CHANNELS;
    endcase
  endfunction

  // Answers marked optional may be missing: dropped by a full queue or lost in an output stop.
  task automatic drop_answer(input int line);
    $display("[%0.3f ns] expected read-back beat %0d (%s) was dropped", $realtime, line,
             beat_text(expected_readback[line]));
    for (int index = 0; index < request_count; index++) begin
      if ((request_state[index] == REQUEST_OPEN || request_state[index] == REQUEST_OPTIONAL ||
           request_state[index] == REQUEST_STALE) && request_fits(index, expected_readback[line][31:0])) begin
        request_state[index] = REQUEST_DROPPED;
        break;
      end
    end
    dropped_answers++;
  endtask

  task automatic skip_dropped_answers(input logic [35:0] got, input bit at_end);
    while (readback_position < readback_count && expected_readback[readback_position][35] &&
           (at_end || expected_readback[readback_position][34:0] !== got[34:0])) begin
      drop_answer(readback_position);
      readback_position++;
    end
  endtask

  // an open request whose answer the model marks as one that may be dropped
  function automatic bit answer_may_drop(input int index);
    for (int line = readback_position; line < readback_count; line++) begin
      if (expected_readback[line][35] && request_fits(index, expected_readback[line][31:0]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // requests that are overdue
  task automatic expire_requests(input real now);
    for (int index = 0; index < request_count; index++) begin
      if (request_state[index] == REQUEST_OPEN &&
          now - request_time[index] > READBACK_FRAMES * FRAME_CYCLES * tc + tp && !answer_may_drop(index)) begin
        fail($sformatf("read request of opcode %0d for channel %0d address %0d at %0.3f ns got no answer within two frames",
                       request_opcode[index], request_channel[index], request_address[index], request_time[index]));
        request_state[index] = REQUEST_EXPIRED;
      end
    end
  endtask

  // a reset or realignment that stops the output path
  task automatic output_reset(input int cause);
    int edge_limit;

    if (cause == STOP_REALIGNMENT)
      realign_events++;
    else
      reset_events++;
    beat_after_reset = 1'b1;
    case (cause)
      STOP_PACKET_RESET: edge_limit = pkt_edges + 1;
      STOP_CORE_RESET: edge_limit = pkt_edges + CORE_QUIET_EDGES;
      default: edge_limit = pkt_edges + REALIGN_QUIET_EDGES;
    endcase
    $display("[%0.3f ns] %s, no beat from clk_pkt edge %0d on", $realtime,
             cause == STOP_PACKET_RESET ? "packet reset asserted" :
             cause == STOP_CORE_RESET ? "core reset asserted" : "realignment stops the output path", edge_limit);

    // Release restarts at the third frame boundary after a cut, and at the second one after a reset ends
    quiet_hold_frames = (cause == STOP_REALIGNMENT) ? REALIGN_QUIET_FRAMES : RESET_QUIET_FRAMES;

    if (!quiet_open || edge_limit < quiet_from_edge)
      quiet_from_edge = edge_limit;
    quiet_open = 1'b1;

    // the packet being sent may be cut
    if (aligned && epoch_frame >= 0) begin
      cut_armed = 1'b1;
      skip_field = (frame_number[epoch_frame] - LATENCY_FRAMES) & 255;
    end
    last_stop_time = $realtime;

    for (int index = 0; index < request_count; index++) begin
      if (request_state[index] == REQUEST_OPEN || request_state[index] == REQUEST_OPTIONAL) begin
        request_state[index] = REQUEST_STALE;
        request_stale_edge[index] = edge_limit;
      end
    end
  endtask

  always @(negedge rst_pkt_n)
    pkt_reset_fall = $realtime;

  always @(negedge rst_pkt_n) begin
    if (armed) begin
      output_reset(STOP_PACKET_RESET);
    end
  end

  always @(negedge rst_core_n) begin
    if (armed) begin
      output_reset(STOP_CORE_RESET);
      aligned = 1'b0;
      epoch_frame = -1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_enabled[channel])
          channel_disabled_at[channel] = $realtime;
        channel_enabled[channel] = 1'b0;
      end
    end
  end

  always @(posedge rst_pkt_n)
    pkt_release = $realtime;

  // m_axis is all zero from the moment rst_pkt_n falls until it rises
  // The power-up reset is left out, because a random start state may hold the internal reset low already.
  task automatic check_cleared_outputs(input string moment);
    if ({m_axis_tdata, m_axis_tuser, m_axis_tvalid, m_axis_tlast} !== '0)
      fail($sformatf("m_axis is not zero %s: tvalid %b tlast %b tuser %b tdata %h", moment, m_axis_tvalid,
                     m_axis_tlast, m_axis_tuser, m_axis_tdata));
  endtask

  always @(negedge rst_pkt_n) begin
    if (armed && !finished && pkt_release > 0.0) begin
      #0.001;
      if (rst_pkt_n === 1'b0)
        check_cleared_outputs("just after rst_pkt_n falls");
    end
  end

  always @(posedge clk_pkt) begin
    if (armed && !finished && rst_pkt_n === 1'b0 && pkt_release > 0.0)
      check_cleared_outputs("at a clk_pkt edge while rst_pkt_n is low");
  end

  always @(posedge rst_core_n)
    core_release = $realtime;

  // frame start on the input side
  task automatic frame_begins(input real now);
    if (frames_total >= FRAME_DEPTH) begin
      fail("run longer than the bench's frame table");
      return;
    end
    frame_start[frames_total] = now;
    frame_number[frames_total] = (epoch_frame < 0) ? 0 : frame_number[epoch_frame] + 1;
    epoch_frame = frames_total;
    frames_total++;

    if (quiet_open && rst_core_n && rst_pkt_n && now > core_release && now > pkt_release && quiet_hold_frames > 0) begin
      quiet_hold_frames--;
    end else if (quiet_open && rst_core_n && rst_pkt_n && now > core_release && now > pkt_release) begin
      quiet_open = 1'b0;
      $display("[%0.3f ns] frame %0d begins with both resets released, release may restart", now,
               frame_number[epoch_frame]);
    end

    if (frame_number[epoch_frame] % PROGRESS_FRAMES == 0)
      $display("[%0.1f us] frame %0d: decision beats %0d of %0d, read-back beats %0d of %0d, failures %0d",
               now / 1000.0, frame_number[epoch_frame], decision_position, decision_count, readback_position,
               readback_count, errors);

    expire_requests(now);
  endtask

  // one accepted word of the stimulus, sampled at a clk_core edge
  task automatic observe_input(input int line, input logic [43:0] word, input real now);
    logic tlast;
    logic tvalid;
    logic [7:0] tuser;
    logic [31:0] tdata;
    logic [3:0] opcode;
    int channel;
    bit aligning;
    bit misnumbered;
    bit align_before;

    tlast = word[41];
    tvalid = word[40];
    tuser = word[39:32];
    tdata = word[31:0];

    if (word[42]) begin
      accept_from_line = line + 3;
      aligned = 1'b0;
      align_expected = 1'b0;
      align_known = 1'b1;
      return;
    end
    if (line < accept_from_line)
      return;

    // frame count and alignment
    // A status access in a misnumbered word or a cutting tlast sees align_error as it was before.
    aligning = 1'b0;
    misnumbered = 1'b0;
    align_before = align_expected;
    if (aligned) begin
      word_index = (word_index + 1) % FRAME_CYCLES;
      if (word_index == 0)
        frame_begins(now);
      if (tvalid && tuser[6:0] != word_index % CHANNELS) begin
        align_expected = 1'b1;
        misnumbered = 1'b1;
      end
    end
    if (tvalid && tlast) begin
      if (!aligned) begin
        aligned = 1'b1;
        aligning = 1'b1;
        $display("[%0.3f ns] stimulus line %0d aligns the frame count", now, line);
      end else if (word_index != FRAME_CYCLES - 1) begin
        $display("[%0.3f ns] stimulus line %0d realigns the frame count at word %0d", now, line, word_index);
        align_expected = 1'b1;
        output_reset(STOP_REALIGNMENT);
      end
      word_index = FRAME_CYCLES - 1;
    end
    if (!aligned || !tvalid || !tuser[7])
      return;

    // configuration word
    opcode = tdata[31:28];
    channel = tuser[6:0];
    if (opcode == OP_WRITE_CHANNEL && channel < SERVED_CHANNELS) begin
      if (channel_enabled[channel] && !tdata[CFG_ENABLE])
        channel_disabled_at[channel] = now;
      channel_enabled[channel] = tdata[CFG_ENABLE];
      // keep the setting of the last enable, since decisions in flight carry it
      if (tdata[CFG_ENABLE]) begin
        channel_config[channel] = tdata[5:0];
        channel_ever[channel] = 1'b1;
      end
    end

    // A clear in a misnumbered word may leave align_error set or clear it.
    if (opcode == OP_WRITE_GLOBAL && tdata[21:16] == 6'd2 && tdata[0]) begin
      align_expected = misnumbered;
      align_known = !misnumbered;
    end

    if (opcode == OP_READ_CHANNEL || opcode == OP_READ_LANE || opcode == OP_READ_GLOBAL) begin
      if (request_count >= REQUEST_DEPTH) begin
        fail("more read requests than the bench can follow");
        return;
      end
      request_time[request_count] = now;
      request_opcode[request_count] = opcode;
      request_channel[request_count] = (opcode == OP_READ_GLOBAL) ? 0 : channel;
      request_address[request_count] = (opcode == OP_READ_GLOBAL) ? tdata[21:16] : tdata[4:0];
      // answers are dropped until release restarts, and the aligning word may be ignored
      request_state[request_count] = (quiet_open || aligning) ? REQUEST_OPTIONAL : REQUEST_OPEN;
      request_stale_edge[request_count] = 0;
      request_align[request_count] = align_before;
      request_align_known[request_count] = align_known;

      // Above the request limit the interface promises no answer, and the model states which are dropped.
      if (!read_limit && near_excess(line))
        request_state[request_count] = REQUEST_OPTIONAL;
      request_count++;
    end
  endtask

  // output monitor
  always @(posedge clk_pkt) begin
    bit first_after_stop;
    bit quiet_beat;
    pkt_edges++;
    last_pkt_edge = $realtime;

    // close a packet that an output stop has cut
    if (armed && !finished && in_packet && packet_cut_by_reset() && quiet_open && pkt_edges >= quiet_from_edge) begin
      skip_cut_beats('0, 1'b1, skip_field);
      close_packet(1'b1);
    end

    if (armed && !finished) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown after reset");
      else if (m_axis_tvalid) begin
        // Answers that enter the read-back path shortly before release restarts may leave before it.
        quiet_beat = quiet_open && pkt_edges >= quiet_from_edge;
        if (quiet_beat && m_axis_tuser !== TYPE_READBACK)
          fail($sformatf("beat %08h while the output path is in reset or before release restarts", m_axis_tdata));
        if (rst_pkt_n !== 1'b1)
          fail("beat while rst_pkt_n is low");
        // a beat with unknown data bits still takes its place in the compared stream
        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          fail($sformatf("beat with unknown bits: tuser %b tlast %b tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
        if (!$isunknown({m_axis_tuser, m_axis_tlast})) begin
          first_after_stop = 1'b0;
          if (beat_after_reset && pkt_edges >= quiet_from_edge) begin
            $display("[%0.3f ns] first beat after the last output stop: tuser %0d tdata %08h", $realtime, m_axis_tuser,
                     m_axis_tdata);
            beat_after_reset = 1'b0;
            first_after_stop = 1'b1;
          end
          if (trace)
            $display("[%0.3f ns] beat tlast %0d tuser %0d tdata %08h", $realtime, m_axis_tlast, m_axis_tuser,
                     m_axis_tdata);
          if (m_axis_tuser == TYPE_DECISION)
            decision_beat($realtime, first_after_stop);
          else if (m_axis_tuser == TYPE_READBACK)
            readback_beat($realtime, first_after_stop, quiet_beat);
          else
            fail($sformatf("m_axis_tuser is %0d", m_axis_tuser));
        end
      end
    end
  end

  // m_axis moves only at clk_pkt edges, except that tvalid falls at once when rst_pkt_n asserts
  // The interface clears the whole clk_pkt side at once, so the other bits may be cleared with tvalid.
  always @(m_axis_tdata, m_axis_tuser, m_axis_tlast) begin
    if (armed && !finished && $realtime != last_pkt_edge &&
        !(rst_pkt_n === 1'b0 && $realtime == pkt_reset_fall && m_axis_tvalid !== 1'b1))
      fail($sformatf("m_axis changed between clk_pkt edges to tuser %b tlast %b tdata %h (rst_pkt_n %b)",
                     m_axis_tuser, m_axis_tlast, m_axis_tdata, rst_pkt_n));
  end

  always @(m_axis_tvalid) begin
    if (armed && !finished && $realtime != last_pkt_edge &&
        !(m_axis_tvalid === 1'b0 && rst_pkt_n === 1'b0 && $realtime == pkt_reset_fall))
      fail($sformatf("m_axis_tvalid changed to %b between clk_pkt edges (rst_pkt_n %b)", m_axis_tvalid, rst_pkt_n));
  end

  // stimulus driver
  task automatic drive_resets(input logic core_active, input logic pkt_active);
    if (reset_delay > 0.0)
      #(reset_delay);
    rst_core_n = !core_active;
    rst_pkt_n = !pkt_active;
  endtask

  task automatic apply_line(input logic [43:0] word);
    s_axis_tlast = word[41];
    s_axis_tvalid = word[40];
    s_axis_tuser = word[39:32];
    s_axis_tdata = word[31:0];
    fork
      drive_resets(word[42], word[43]);
    join_none
  endtask

  // final judgement
  task automatic finish_run();
    int first_frame;
    int last_frame;
    int window;
    int weight_sum;
    int seen;
    int enabled_count;
    real low;
    real high;

    finished = 1'b1;
    $display("[%0.3f ns] stimulus and drain done", $realtime);

    if (in_packet) begin
      if (!packet_cut_by_reset())
        fail("decision packet still open at the end of the run");
      close_packet(1'b1);
    end
    skip_cut_beats('0, 1'b1);
    skip_dropped_answers('0, 1'b1);
    if (decision_position < decision_count)
      fail($sformatf("%0d of %0d expected decision beats never left, first missing: %s",
                     decision_count - decision_position, decision_count,
                     expected_text(decision_position)));
    if (readback_position < readback_count)
      fail($sformatf("%0d of %0d expected read-back beats never left, first missing: %s",
                     readback_count - readback_position, readback_count,
                     beat_text(expected_readback[readback_position])));
    expire_requests($realtime);

    // latency over the run
    if (latency_worst > 0.0)
      $display("largest first-sample-to-beat time %0.2f cycles (%0.1f ns)", latency_worst / tc, latency_worst);

    // workload figures
    if (workload_run) begin
      first_frame = -1;
      last_frame = -1;
      for (int frame = 0; frame < frames_total; frame++) begin
        if (frame_complete[frame] && frame_weight[frame] > 0) begin
          if (first_frame < 0)
            first_frame = frame;
          last_frame = frame;
        end
      end
      window = 0;
      if (first_frame >= 0)
        window = ((last_frame - first_frame) / STEADY_FRAMES) * STEADY_FRAMES;
      if (window < STEADY_FRAMES) begin
        fail($sformatf("workload has %0d steady frames of decisions, at least %0d needed for the figure",
                       window, STEADY_FRAMES));
      end else begin
        weight_sum = 0;
        for (int frame = last_frame - window + 1; frame <= last_frame; frame++) begin
          weight_sum += frame_weight[frame];
          if (!frame_complete[frame])
            fail($sformatf("frame %0d of the steady window has no complete packet", frame_number[frame]));
        end
        $display("steady window: symbol frames %0d to %0d, %0d channel-symbols",
                 frame_number[last_frame - window + 1], frame_number[last_frame], weight_sum);
        $display("FIGURE symbols_per_frame %0d", weight_sum / window);
      end

      if (latency_worst <= 0.0)
        fail("workload produced no decision, so no latency figure");
      else
        $display("FIGURE latency_cycles %0d", int'($ceil(latency_worst / tc - 0.000001)));

      seen = 0;
      enabled_count = 0;
      low = 1.0e30;
      high = 0.0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!channel_ever[channel])
          continue;
        enabled_count++;
        if (!channel_seen[channel]) begin
          fail($sformatf("channel %0d was enabled but no decision of it left", channel));
          continue;
        end
        seen++;
        if (channel_latency_low[channel] < low)
          low = channel_latency_low[channel];
        if (channel_latency_high[channel] > high)
          high = channel_latency_high[channel];
      end
      if (enabled_count < CHANNELS)
        fail($sformatf("workload enables %0d channels, not all %0d", enabled_count, CHANNELS));
      if (seen > 0)
        $display("%0d channels with decisions, latency %0.2f to %0.2f cycles", seen, low / tc, high / tc);
    end

    $display("summary: test %s, case %s, %0d decision beats, %0d read-back beats, %0d resets, %0d realignments, %0d failures",
             test_name, case_name, decision_beats, readback_beats, reset_events, realign_events, errors);
    $display("summary: %0d optional decision beats lost in output stops, %0d optional answers dropped", lost_decisions,
             dropped_answers);
    if (window_misses > 0)
      $display("summary: %0d decision packets left outside the latency window", window_misses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // settings, case and run
  initial begin : run
    int drain;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_enabled[channel] = 1'b0;
      channel_ever[channel] = 1'b0;
      channel_config[channel] = '0;
      channel_disabled_at[channel] = 0.0;
      channel_seen[channel] = 1'b0;
      channel_latency_low[channel] = 0.0;
      channel_latency_high[channel] = 0.0;
    end
    for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
      frame_start[frame] = 0.0;
      frame_number[frame] = 0;
      frame_weight[frame] = 0;
      frame_complete[frame] = 1'b0;
    end

    // read plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.765625;
    if (!$value$plusargs("pkt_period_ns=%f", pkt_period))
      pkt_period = 16.0;
    if (!$value$plusargs("pkt_phase_ns=%f", pkt_phase))
      pkt_phase = 0.0;
    if (!$value$plusargs("reset_delay_ns=%f", reset_delay))
      reset_delay = 0.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 0.0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("read_limit=%d", read_limit))
      read_limit = 1'b1;

    workload_run = test_name.len() >= 8 && test_name.substr(0, 7) == "workload";
    reset_run = test_name.len() >= 5 && test_name.substr(0, 4) == "reset";

    core_half = round_ps(core_period / 2.0);
    pkt_half = round_ps(pkt_period / 2.0);
    tc = 2.0 * core_half;
    tp = 2.0 * pkt_half;
    latency_min = LATENCY_CYCLES * tc + tp;
    latency_max = (LATENCY_CYCLES + 1) * tc + (CROSSING_PKT_CYCLES + READBACK_WAIT_BEATS) * tp;

    $display("test %s, case %s under %s, clk_core %0.3f ns, clk_pkt %0.3f ns from %0.3f ns, reset edges %0.3f ns late",
             test_name, case_name, case_root, tc, tp, pkt_phase, reset_delay);
    $display("decision latency window %0.2f to %0.2f clk_core cycles", latency_min / tc, latency_max / tc);

    if (test_name == "")
      fail("no +test=NAME given");
    if (reset_delay < 0.0 || reset_delay > core_half - 0.5)
      fail($sformatf("+reset_delay_ns must lie within 0 and %0.3f", core_half - 0.5));
    if (pkt_phase < 0.0 || pkt_phase >= tp)
      fail($sformatf("+pkt_phase_ns must lie within 0 and %0.3f", tp));

    if (errors == 0)
      load_case();
    if (errors == 0)
      check_stimulus();
    $display("case %s: %0d stimulus cycles (%0d frames), %0d decision beats, %0d read-back beats expected",
             case_name, stimulus_lines, stimulus_lines / FRAME_CYCLES, decision_count, readback_count);
    if (errors != 0) begin
      $display("BENCH FAIL the case cannot run");
      $error("bench failed");
      $finish;
    end

    // start the clocks and the watchdog
    if (watchdog_us <= 0.0)
      watchdog_us = ((stimulus_lines + DRAIN_CYCLES) * tc + 4.0 * FRAME_CYCLES * tc) / 1000.0;
    clocks_on = 1'b1;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $error("bench watchdog");
        $finish;
      end
    join_none

    // drive the stimulus, one line a cycle
    #0.001;
    armed = 1'b1;
    apply_line(stimulus[0]);
    for (int line = 0; line < stimulus_lines; line++) begin
      if (line > 0) begin
        @(negedge clk_core);
        apply_line(stimulus[line]);
      end
      @(posedge clk_core);
      observe_input(line, stimulus[line], $realtime);
    end

    // drain with s_axis idle
    for (drain = 0; drain < DRAIN_CYCLES; drain++) begin
      @(negedge clk_core);
      apply_line({stimulus[stimulus_lines - 1][43:42], 42'h0});
      @(posedge clk_core);
      observe_input(stimulus_lines + drain, {stimulus[stimulus_lines - 1][43:42], 42'h0}, $realtime);
    end

    finish_run();
  end

endmodule
