// Reorder buffer, release timer and packet-side reader

module output_reorder
  import niltava_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_pkt,
  input  logic             core_rst_n,
  input  logic             pkt_core_rst_n,
  input  logic             output_core_rst_n,
  input  logic             pkt_rst_n,
  input  logic             scan_en,

  input  logic             timebase_valid,
  input  logic [8:0]       schedule_cycle,
  input  logic             schedule_parity,
  input  logic             schedule_jump,

  input  logic             decision_slot,
  input  logic [1:0]       decision_lane,
  input  logic [6:0]       decision_channel,
  input  logic             decision_issued,
  input  logic [7:0]       decision_frame,
  input  logic [3:0]       lane_decision_valid,
  input  logic [3:0][15:0] lane_decision_half,
  output logic [6:0]       enable_channel,
  input  logic             enable_value,

  input  logic             answer_valid,
  input  logic [31:0]      answer_data,
  output logic             readback_overflow,

  output logic [31:0]      m_axis_tdata,
  output logic [1:0]       m_axis_tuser,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast
);

  // The answer buffer covers a burst of 64 requests, which fill it faster than the three
  // write cycles in four that decisions leave free can empty it.
  localparam int ANSWER_DEPTH = 20;
  localparam logic [7:0] QUEUE_WORDS = 8'd128;

  function automatic logic [7:0] gray_from_binary(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] binary_from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // clk_core side
  logic [8:0]  cycle_copy;
  logic        frame_parity_copy;
  logic        timebase_copy;
  logic        frame_boundary;
  logic        ready;
  logic        running;
  logic        armed;
  logic        start_release;
  logic        area_current;
  logic        area_next;
  logic        release_step;
  logic [7:0]  release_count;
  logic [7:0]  release_gray;

  logic        request_stop;
  logic        stop_ack_core;
  logic        clear_pointers;
  logic [1:0]  clear_hold;

  logic        decision_write;
  logic [6:0]  decision_channel_copy;
  logic [7:0]  decision_frame_copy;
  logic        decision_keep;
  logic [7:0]  decision_half_copy;
  logic [7:0]  symbol_frame;
  logic [15:0] half_value;
  logic        decision_area;

  logic [ANSWER_DEPTH-1:0][31:0] answer_store;
  logic [4:0]  answer_head;
  logic [4:0]  answer_tail;
  logic [4:0]  answer_count;
  logic        answer_push;
  logic        answer_pop;
  logic        queue_full;
  logic [7:0]  queue_write_count;
  logic [1:0]  queue_commit;
  logic [7:0]  queue_commit_count;
  logic [7:0]  queue_write_gray;
  logic [7:0]  queue_read_gray_core;
  logic [7:0]  queue_read_core;

  logic        buffer_write_enable;
  logic [3:0]  buffer_write_mask;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;

  // clk_pkt side
  logic        request_stop_pkt;
  logic        stop_ack;
  logic [7:0]  release_gray_pkt;
  logic [7:0]  release_pkt;
  logic [7:0]  queue_write_gray_pkt;
  logic [7:0]  queue_write_pkt;
  logic [7:0]  read_pointer;
  logic [7:0]  queue_read_pointer;
  logic [7:0]  queue_read_done;
  logic [7:0]  queue_read_gray;
  logic        decision_ready;
  logic        answer_ready;
  logic        decision_in_flight;
  logic        issue_decision;
  logic        issue_answer;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [31:0] buffer_read_data;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_answer;
  logic [2:0][5:0] stage_word;
  logic        packet_open;
  logic        word_has_decision;
  logic        last_word;
  logic        send_word;

  // clk_core side

  // local copy of the timebase
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_copy <= '0;
      frame_parity_copy <= 1'b0;
      timebase_copy <= 1'b0;
    end else begin
      cycle_copy <= schedule_cycle;
      frame_parity_copy <= schedule_parity;
      timebase_copy <= timebase_valid;
    end
  end

  // Every new schedule frame is a boundary, also the first one after alignment and a frame
  // that a realignment starts early.
  assign frame_boundary = timebase_valid & (~timebase_copy | (schedule_parity != frame_parity_copy));

  // stop request towards clk_pkt, raised at once by a core reset
  sync_bit #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (clk_core),
    .rst_n    (pkt_core_rst_n),
    .data_in  (stop_ack),
    .data_out (stop_ack_core)
  );

  assign clear_pointers = request_stop & stop_ack_core;
  assign ready = ~request_stop & ~stop_ack_core;

  // Drop the request only when the core reset has ended and the cleared pointers have stood
  // for three cycles, so the reader never resumes on a stale pointer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_stop <= 1'b1;
    end else if (schedule_jump) begin
      // A realignment cuts the frame under release, so it stops the output path like a core reset.
      request_stop <= 1'b1;
    end else if (clear_pointers && clear_hold == 2'd3) begin
      request_stop <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge pkt_core_rst_n) begin
    if (!pkt_core_rst_n) begin
      clear_hold <= '0;
    end else if (!request_stop) begin
      clear_hold <= '0;
    end else if (stop_ack_core && clear_hold != 2'd3) begin
      clear_hold <= clear_hold + 2'd1;
    end
  end

  // Release starts at a frame boundary when the output path is ready and the previous frame
  // wrote every word of the output frame into area 0. That holds after any frame that began
  // with release stopped, unless a stop in that frame cleared a running area or a cut fell in it.
  assign start_release = ready & (running | armed);

  always_ff @(posedge clk_core or negedge output_core_rst_n) begin
    if (!output_core_rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      area_current <= 1'b0;
      area_next <= 1'b0;
    end else begin
      if (frame_boundary) begin
        running <= start_release;
        armed <= ~start_release;
        if (start_release) begin
          area_current <= area_next;
          area_next <= ~area_next;
        end
      end
      if (!ready) begin
        running <= 1'b0;
        area_current <= 1'b0;
        area_next <= 1'b0;
        if (running) begin
          armed <= 1'b0;
        end
      end

      // A cut drops the arming even with release stopped, because its own boundary is seen while
      // the output path is still ready and a cut after word 479 makes no boundary at all.
      if (schedule_jump) begin
        armed <= 1'b0;
      end
    end
  end

  // Release pair i when channel 2i+1 of the output frame falls due. The pointer shows pair i
  // exactly LATENCY_CYCLES after the cycle in which the channel's first sample was at the input.
  assign release_step = running & ready & ~cycle_copy[0] & (cycle_copy >= 9'd30) & (cycle_copy <= 9'd156);

  always_ff @(posedge clk_core or negedge pkt_core_rst_n) begin
    if (!pkt_core_rst_n) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (clear_pointers) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (release_step) begin
      release_count <= release_count + 8'd1;
      release_gray <= gray_from_binary(release_count + 8'd1);
    end
  end

  // take the decision half of the slot's write-back channel
  assign enable_channel = decision_channel;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decision_write <= 1'b0;
      decision_channel_copy <= '0;
      decision_frame_copy <= '0;
      decision_keep <= 1'b0;
      decision_half_copy <= '0;
    end else begin
      decision_write <= decision_slot;
      decision_channel_copy <= decision_channel;
      decision_frame_copy <= decision_frame;
      decision_keep <= decision_issued & lane_decision_valid[decision_lane];
      decision_half_copy <= lane_decision_half[decision_lane][15:8];
    end
  end

  assign symbol_frame = decision_frame_copy - 8'(LATENCY_FRAMES);
  assign half_value = (decision_keep & enable_value) ? {decision_half_copy, symbol_frame} : 16'd0;
  assign decision_area = (decision_frame_copy[0] == frame_parity_copy) ? area_current : area_next;

  // answer buffer ahead of the read-back queue, emptied while the output path is stopped
  assign queue_full = (queue_write_count - queue_read_core) == QUEUE_WORDS;
  assign answer_push = answer_valid & running & (answer_count != 5'(ANSWER_DEPTH));
  assign answer_pop = ready & ~decision_write & (answer_count != 5'd0);

  always_ff @(posedge clk_core or negedge output_core_rst_n) begin
    if (!output_core_rst_n) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
    end else if (!ready) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
    end else begin
      if (answer_push) begin
        answer_tail <= (answer_tail == 5'(ANSWER_DEPTH - 1)) ? 5'd0 : answer_tail + 5'd1;
      end
      if (answer_pop) begin
        answer_head <= (answer_head == 5'(ANSWER_DEPTH - 1)) ? 5'd0 : answer_head + 5'd1;
      end
      answer_count <= answer_count + {4'd0, answer_push} - {4'd0, answer_pop};
    end
  end

  // The flag of a dropped answer takes the core reset only, like the status bit that it sets, so
  // that a packet reset in the next cycle cannot clear it on its way.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readback_overflow <= 1'b0;
    end else begin
      readback_overflow <= (answer_pop & queue_full) | (ready & answer_valid & running & ~answer_push);
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_push) begin
      answer_store[answer_tail] <= answer_data;
    end
  end

  // buffer write port: decisions in their slot cycle, answers in the other three
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_write_enable <= 1'b0;
      buffer_write_mask <= '0;
      buffer_write_address <= '0;
      buffer_write_data <= '0;
    end else if (decision_write) begin
      buffer_write_enable <= 1'b1;
      buffer_write_mask <= decision_channel_copy[0] ? 4'b1100 : 4'b0011;
      buffer_write_address <= {1'b0, decision_area, decision_channel_copy[6:1]};
      buffer_write_data <= {half_value, half_value};
    end else begin
      buffer_write_enable <= answer_pop & ~queue_full;
      buffer_write_mask <= 4'b1111;
      buffer_write_address <= {1'b1, queue_write_count[6:0]};
      buffer_write_data <= answer_store[answer_head];
    end
  end

  // Publish a queue word two cycles after its write request, when the macro has stored it.
  always_ff @(posedge clk_core or negedge pkt_core_rst_n) begin
    if (!pkt_core_rst_n) begin
      queue_write_count <= '0;
      queue_commit <= '0;
      queue_commit_count <= '0;
      queue_write_gray <= '0;
    end else if (clear_pointers) begin
      queue_write_count <= '0;
      queue_commit <= '0;
      queue_commit_count <= '0;
      queue_write_gray <= '0;
    end else begin
      if (answer_pop && !queue_full && !decision_write) begin
        queue_write_count <= queue_write_count + 8'd1;
      end
      queue_commit <= {queue_commit[0], answer_pop & ~queue_full & ~decision_write};
      if (queue_commit[1]) begin
        queue_commit_count <= queue_commit_count + 8'd1;
        queue_write_gray <= gray_from_binary(queue_commit_count + 8'd1);
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_queue_read_sync
    sync_bit u_sync (
      .clk      (clk_core),
      .rst_n    (pkt_core_rst_n),
      .data_in  (queue_read_gray[bit_index]),
      .data_out (queue_read_gray_core[bit_index])
    );
  end

  // convert the read pointer in a stage of its own
  always_ff @(posedge clk_core or negedge pkt_core_rst_n) begin
    if (!pkt_core_rst_n) begin
      queue_read_core <= '0;
    end else begin
      queue_read_core <= binary_from_gray(queue_read_gray_core);
    end
  end

  // reorder buffer and read-back queue
  sram_256x32 u_buffer (
    .write_clk     (clk_core),
    .read_clk      (clk_pkt),
    .scan_en       (scan_en),
    .write_enable  (buffer_write_enable),
    .write_mask    (buffer_write_mask),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // clk_pkt side

  sync_bit #(.RESET_VALUE(1'b1)) u_stop_sync (
    .clk      (clk_pkt),
    .rst_n    (pkt_rst_n),
    .data_in  (request_stop),
    .data_out (request_stop_pkt)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_pointer_sync
    sync_bit u_release_sync (
      .clk      (clk_pkt),
      .rst_n    (pkt_rst_n),
      .data_in  (release_gray[bit_index]),
      .data_out (release_gray_pkt[bit_index])
    );
    sync_bit u_queue_write_sync (
      .clk      (clk_pkt),
      .rst_n    (pkt_rst_n),
      .data_in  (queue_write_gray[bit_index]),
      .data_out (queue_write_gray_pkt[bit_index])
    );
  end

  assign release_pkt = binary_from_gray(release_gray_pkt);
  assign queue_write_pkt = binary_from_gray(queue_write_gray_pkt);

  // Read released decision words in order. An answer is read only between packets and when
  // no decision word is on its way, so it never lands inside a packet.
  assign decision_ready = (read_pointer != release_pkt);
  assign answer_ready = (queue_read_pointer != queue_write_pkt);
  assign decision_in_flight = |(stage_valid & ~stage_answer);
  assign issue_decision = ~stop_ack & decision_ready;
  assign issue_answer = ~stop_ack & ~decision_ready & answer_ready & ~packet_open & ~decision_in_flight;

  assign word_has_decision = buffer_read_data[31] | buffer_read_data[15];
  assign last_word = (stage_word[2] == 6'd63);
  assign send_word = word_has_decision | (last_word & packet_open);

  // A core reset stops the reader on a clk_pkt edge and acknowledges, and the reader stays
  // stopped with its pointers cleared until the request falls.
  always_ff @(posedge clk_pkt or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      stop_ack <= 1'b1;
      read_pointer <= '0;
      queue_read_pointer <= '0;
      queue_read_done <= '0;
      queue_read_gray <= '0;
      buffer_read_enable <= 1'b0;
      buffer_read_address <= '0;
      stage_valid <= '0;
      stage_answer <= '0;
      stage_word <= '0;
      packet_open <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tdata <= '0;
    end else if (request_stop_pkt) begin
      stop_ack <= 1'b1;
      read_pointer <= '0;
      queue_read_pointer <= '0;
      queue_read_done <= '0;
      queue_read_gray <= '0;
      buffer_read_enable <= 1'b0;
      stage_valid <= '0;
      packet_open <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      stop_ack <= 1'b0;

      // issue one read a cycle
      buffer_read_enable <= issue_decision | issue_answer;
      buffer_read_address <= issue_decision ? {1'b0, read_pointer[6:0]} : {1'b1, queue_read_pointer[6:0]};
      stage_valid <= {stage_valid[1:0], issue_decision | issue_answer};
      stage_answer <= {stage_answer[1:0], issue_answer};
      stage_word <= {stage_word[1:0], read_pointer[5:0]};
      if (issue_decision) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (issue_answer) begin
        queue_read_pointer <= queue_read_pointer + 8'd1;
      end

      // send the word that the buffer returns
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      if (stage_valid[2] && stage_answer[2]) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= TYPE_READBACK;
        m_axis_tdata <= buffer_read_data;
        queue_read_done <= queue_read_done + 8'd1;
        queue_read_gray <= gray_from_binary(queue_read_done + 8'd1);
      end else if (stage_valid[2]) begin
        m_axis_tvalid <= send_word;
        m_axis_tlast <= send_word & last_word;
        m_axis_tuser <= TYPE_DECISION;
        if (send_word) begin
          m_axis_tdata <= buffer_read_data;
        end
        packet_open <= ~last_word & (packet_open | send_word);
      end
    end
  end

endmodule
