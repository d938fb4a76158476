// Viterbi state, delay line and decisions

module lane_decision
  import niltava_pkg::*;
#(
  parameter int AGE_VALID = 60,
  parameter int VIT_CONF_SHIFT = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic [3:0]               slot_cycle,
  input  logic [3:0]               slot_index,
  input  logic [5:0]               early_frame,
  input  logic                     early_rate,
  input  logic                     slot_valid,
  input  logic                     slot_init,
  input  logic [CFG_BITS-1:0]      slot_config,
  input  logic [7:0]               slot_frame,
  input  logic                     slot_first_half,
  input  logic                     write_valid,
  input  logic                     write_init,
  input  logic                     write_frame_odd,
  input  logic [31:0]              context_rdata,
  input  logic [15:0]              sfd_pattern,
  input  logic [15:0][7:0]         held_byte,
  input  logic [7:0][11:0]         symbol_i,
  input  logic [7:0][11:0]         symbol_q,
  input  logic                     soft_valid,
  input  logic                     soft_bit,
  input  logic [2:0]               soft_confidence,
  input  logic [4:0]               soft_value,
  input  logic [7:0]               viterbi_survivor,
  input  logic [7:0][5:0]          viterbi_metric_new,
  input  logic [2:0]               traceback_state,
  input  logic [5:0]               traceback_second,
  output logic                     stored_valid,
  output logic [7:0][5:0]          viterbi_metric_read,
  output logic [2:0]               viterbi_state_read,
  output logic                     viterbi_start,
  output logic                     viterbi_enable,
  output logic [4:0]               viterbi_first_value,
  output logic [7:0][5:0]          viterbi_metric_held,
  output logic [3:0][31:0]         context_word,
  output logic                     survivor_we,
  output logic [2:0]               survivor_waddr,
  output logic [7:0]               survivor_wdata,
  output logic                     decision_valid,
  output logic [15:0]              decision_half,
  output logic                     phase_update,
  output logic                     phase_value
);

  // Buffer context bank 3
  // Words arrive in slot cycles 2 to 5 and are used up to 46 cycles later, so they pass through three copies. Only the
  // bits that the layout uses are kept.
  typedef struct packed {
    logic [31:0] word0;
    logic [26:0] word1;
    logic [23:0] word2;
    logic [7:0]  word3;
  } state_t;

  state_t     read_state;
  state_t     hold_state;
  state_t     slot_state;
  state_t     next_state;
  state_t     write_state;
  logic [3:0] read_index;

  assign read_index = slot_cycle - 4'd6;

  always_ff @(posedge clk) begin
    case (read_index)
      4'd12: read_state.word0 <= context_rdata;
      4'd13: read_state.word1 <= context_rdata[26:0];
      4'd14: read_state.word2 <= context_rdata[23:0];
      4'd15: read_state.word3 <= context_rdata[7:0];
      default: ;
    endcase
    if (slot_cycle == 4'd2) begin
      hold_state <= read_state;
      slot_state <= hold_state;
    end
  end

  assign stored_valid = hold_state.word3[7];
  assign viterbi_metric_read = {read_state.word1[23:0], read_state.word0[23:0]};
  assign viterbi_state_read = read_state.word0[31:29];
  assign viterbi_metric_held = {slot_state.word1[23:0], slot_state.word0[23:0]};
  assign viterbi_first_value = slot_state.word0[28:24];

  // Decode the slot in the trellis stage
  logic       slot_live;
  logic       rate;
  logic       fec;
  logic       pair_phase;
  logic       sfd_search;
  logic [7:0] frame;
  logic       first_half;
  logic       trellis_ran;
  logic [5:0] half_symbol;
  logic [5:0] decided_symbol;
  logic       starts_pair;
  logic [4:0] stage;
  logic [4:0] byte_number;
  logic [6:0] age;
  logic [15:0] history;
  logic        delimiter_found;
  logic        delimiter_taken;

  assign slot_live = slot_valid && !slot_init;
  assign rate = slot_config[CFG_RATE];
  assign fec = slot_config[CFG_FEC];
  assign pair_phase = slot_config[CFG_PAIR_PHASE];
  assign sfd_search = slot_config[CFG_SFD_SEARCH];
  assign frame = slot_frame;
  assign first_half = slot_first_half;
  assign trellis_ran = slot_live && !first_half;
  assign half_symbol = 6'((frame - 8'd2) >> 1);
  assign decided_symbol = rate ? half_symbol - 6'd2 : frame[5:0] - 6'd3;
  assign starts_pair = decided_symbol[0] == pair_phase;
  assign stage = 5'((decided_symbol + {5'd0, pair_phase}) >> 1);
  assign byte_number = decided_symbol[5:1];
  assign age = slot_state.word3[6:0];
  assign history = {slot_state.word2[14:0], soft_bit};
  assign delimiter_found = trellis_ran && sfd_search && history == sfd_pattern;

  // Take the match once, when the survivor queue is loaded, so that a delimiter write later in the slot can't
  // set the pair phase without the survivor clear below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delimiter_taken <= 1'b0;
    end else if (slot_cycle == 4'd12) begin
      delimiter_taken <= delimiter_found;
    end
  end

  // Run the Viterbi unit on the second symbol of a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viterbi_enable <= 1'b0;
    end else begin
      viterbi_enable <= slot_valid && fec;
    end
  end

  assign viterbi_start = soft_valid && trellis_ran && fec && !starts_pair;

  // Queue the survivor writes
  // Writes run 5 to 20 cycles after the queue is loaded, and the next slot loads it 16 cycles later, so the last
  // four entries move to a tail register first.
  logic [15:0][7:0] queue_data;
  logic [15:0]      queue_we;
  logic             queue_first;
  logic [2:0]       queue_position;
  logic [3:0][7:0]  tail_data;
  logic [3:0]       tail_we;
  logic             tail_first;
  logic [2:0]       tail_position;
  logic [3:0]       nibble;
  logic [1:0]       write_bank;

  assign nibble = {soft_confidence, soft_bit};
  assign write_bank = fec ? stage[1:0] : byte_number[1:0];

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd12) begin
      tail_data <= queue_data[15:12];
      tail_we <= queue_we[15:12];
      tail_first <= queue_first;
      tail_position <= queue_position;
      queue_first <= first_half;
      queue_we <= '0;
      if (slot_live && first_half) begin
        queue_we <= '1;
        for (int u = 0; u < 4; u++) begin
          queue_data[4 * u] <= stored_half(symbol_i[2 * u]);
          queue_data[4 * u + 1] <= stored_half(symbol_q[2 * u]);
          queue_data[4 * u + 2] <= stored_half(symbol_i[2 * u + 1]);
          queue_data[4 * u + 3] <= stored_half(symbol_q[2 * u + 1]);
        end
      end else if (trellis_ran && (fec ? !starts_pair : decided_symbol[0])) begin
        queue_we[4 * write_bank] <= 1'b1;
        queue_data[4 * write_bank] <= fec ? viterbi_survivor : {nibble, slot_state.word2[19:16]};
      end else if (delimiter_found && fec) begin
        // Clear the stage of the pair that the delimiter cuts short. A new pair phase of 1 never
        // writes that stage, and the traceback of the older decisions would read it.
        queue_we[4 * write_bank] <= 1'b1;
        queue_data[4 * write_bank] <= 8'd0;
      end
      if (fec) begin
        queue_position <= rate ? {frame[0], stage[3:2]} : stage[4:2];
      end else begin
        queue_position <= rate ? {frame[0], byte_number[3:2]} : byte_number[4:2];
      end
    end
  end

  // Pick the delay-line nibble of symbol f - 61
  logic [5:0] output_frame;
  logic [4:0] output_symbol;
  logic [3:0] output_byte;
  logic [3:0] output_index;
  logic [7:0] delay_byte;
  logic [3:0] delay_nibble;

  assign output_frame = early_frame[5:0] - 6'd61;
  assign output_symbol = early_rate ? output_frame[5:1] : output_frame[4:0];
  assign output_byte = output_symbol[4:1];
  assign output_index = early_rate ? {output_byte[1:0], output_byte[3:2]} : {output_byte[1:0], 2'd0};
  assign delay_byte = held_byte[output_index];

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd0) begin
      delay_nibble <= output_symbol[0] ? delay_byte[7:4] : delay_byte[3:0];
    end
  end

  // Assemble context bank 3 and the decision
  logic [1:0]  decision_frame;
  logic        decision_symbol_odd;
  logic        decision_ready;
  logic [5:0]  second_scaled;
  logic [2:0]  viterbi_confidence;
  logic        traceback_part1;
  logic        traceback_part2;
  logic        traceback_slow;
  logic        slow_symbol_odd;
  logic        decision_pending;
  logic [15:0] decision_pending_half;
  logic        phase_pending;
  logic        phase_pending_value;

  assign decision_frame = frame[1:0] - 2'd1;
  assign decision_symbol_odd = rate ? decision_frame[1] : decision_frame[0];
  assign decision_ready = slot_live && age >= 7'(AGE_VALID) && (!rate || first_half)
                          && (!fec || decision_symbol_odd == pair_phase);
  assign second_scaled = traceback_second >> VIT_CONF_SHIFT;
  assign viterbi_confidence = (second_scaled > 6'd7) ? 3'd7 : second_scaled[2:0];
  assign traceback_part1 = !rate && (frame[0] ^ pair_phase);
  assign traceback_part2 = !rate && !(frame[0] ^ pair_phase);
  assign slow_symbol_odd = 1'((frame - 8'd57) >> 1);
  assign traceback_slow = rate && first_half && (slow_symbol_odd == pair_phase);

  always_comb begin
    next_state = slot_state;
    next_state.word3 = {first_half, (age == 7'd127) ? 7'd127 : age + 7'd1};
    if (trellis_ran) begin
      if (fec && starts_pair) begin
        next_state.word0[28:24] = soft_value;
      end
      if (fec && !starts_pair) begin
        next_state.word0[23:0] = viterbi_metric_new[3:0];
        next_state.word1[23:0] = viterbi_metric_new[7:4];
      end
      if (!fec && !decided_symbol[0]) begin
        next_state.word2[19:16] = nibble;
      end
      next_state.word2[15:0] = history;
      if (delimiter_taken) begin
        next_state.word2[15:0] = 16'd0;
        next_state.word0[28:0] = 29'd0;
        next_state.word1[23:0] = 24'd0;
      end
    end
    if (fec && traceback_part1) begin
      next_state.word0[31:29] = traceback_state;
      next_state.word1[26:24] = viterbi_confidence;
    end
    if (fec && traceback_part2) begin
      next_state.word2[23:20] = {slot_state.word1[26:24], traceback_state[2]};
    end
    if (fec && traceback_slow) begin
      next_state.word2[23:20] = {viterbi_confidence, traceback_state[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd0) begin
      write_state <= next_state;
    end
  end

  assign context_word[0] = write_state.word0;
  assign context_word[1] = {5'd0, write_state.word1};
  assign context_word[2] = {8'd0, write_state.word2};
  assign context_word[3] = {24'd0, write_state.word3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      decision_pending_half <= 16'd0;
      phase_pending <= 1'b0;
      phase_pending_value <= 1'b0;
    end else if (slot_cycle == 4'd0) begin
      decision_pending <= decision_ready;
      decision_pending_half <= decision_ready ? {1'b1, fec, rate, fec ? slot_state.word2[23:20] : delay_nibble, 9'd0} : 16'd0;
      phase_pending <= delimiter_taken;
      phase_pending_value <= !decided_symbol[0];
    end
  end

  // Drive the write-back of the slot issued four lane slots earlier
  logic       write_live;
  logic       write_tail;
  logic       entry_we;
  logic [7:0] entry_data;
  logic       entry_first;
  logic [2:0] entry_position;

  assign write_live = write_valid && !write_init;
  assign write_tail = slot_index[3:2] == 2'd3;
  assign entry_we = write_tail ? tail_we[slot_index[1:0]] : queue_we[slot_index];
  assign entry_data = write_tail ? tail_data[slot_index[1:0]] : queue_data[slot_index];
  assign entry_first = write_tail ? tail_first : queue_first;
  assign entry_position = write_tail ? tail_position : queue_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_we <= 1'b0;
      survivor_waddr <= 3'd0;
      survivor_wdata <= 8'd0;
      decision_valid <= 1'b0;
      decision_half <= 16'd0;
      phase_update <= 1'b0;
      phase_value <= 1'b0;
    end else begin
      survivor_we <= write_live && entry_we && !flush;
      survivor_waddr <= entry_first ? {write_frame_odd, slot_index[1:0]} : entry_position;
      survivor_wdata <= entry_data;
      decision_valid <= 1'b0;
      decision_half <= 16'd0;
      phase_update <= 1'b0;
      phase_value <= 1'b0;
      if (slot_index == 4'd15 && write_live && !flush) begin
        decision_valid <= decision_pending;
        decision_half <= decision_pending_half;
        phase_update <= phase_pending;
        phase_value <= phase_pending_value;
      end
    end
  end

  function automatic logic [7:0] stored_half(input logic [11:0] value);
    logic signed [7:0] scaled;
    scaled = 8'($signed(value) >>> 4);
    return scaled;
  endfunction

endmodule
