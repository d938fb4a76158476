// CPFSK trellis with soft output

module lane_trellis #(
  parameter int PM_SHIFT = 3,
  parameter int CONF_SHIFT = 7,
  parameter int SOFT_SHIFT = 6,
  parameter int CAR_SHIFT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             slot_cycle,
  input  logic                   metric_capture,
  input  logic [1:0]             metric_word,
  input  logic [31:0]            context_rdata,
  input  logic                   correlation_valid,
  input  logic [7:0][11:0]       correlation_i,
  input  logic [7:0][11:0]       correlation_q,
  input  logic                   slot_rate,
  input  logic                   slot_first_half,
  input  logic                   slot_stored_valid,
  input  logic                   slot_index,
  input  logic [15:0][7:0]       stored_byte,
  output logic [7:0][11:0]       symbol_i,
  output logic [7:0][11:0]       symbol_q,
  output logic                   carrier_error_valid,
  output logic [15:0]            carrier_error,
  output logic                   soft_valid,
  output logic                   soft_bit,
  output logic [2:0]             soft_confidence,
  output logic [4:0]             soft_value,
  output logic [3:0][31:0]       metric_out
);

  localparam int GW = $clog2((255 << PM_SHIFT) + 2049) + 1;
  localparam int SW = GW + 1;

  // Buffer the path metrics
  // Metrics arrive 31 cycles before the trellis needs them, while two later slots also deliver theirs, so they pass
  // through three registers copied at fixed slot cycles.
  logic [15:0][7:0] metric_read;
  logic [15:0][7:0] metric_hold;
  logic [15:0][7:0] metric_in;

  always_ff @(posedge clk) begin
    // Decode the word instead of a variable-base part-select write, which Verilator misreads once Yosys has
    // written the RTL back for the mutant runs.
    for (int word = 0; word < 4; word++) begin
      if (metric_capture && metric_word == 2'(word)) begin
        metric_read[4 * word +: 4] <= context_rdata;
      end
    end
    if (slot_cycle == 4'd13) begin
      metric_hold <= metric_read;
    end
    if (slot_cycle == 4'd12) begin
      metric_in <= metric_hold;
    end
  end

  // Count the trellis cycles from the correlation
  logic [4:0] step;
  logic       run;
  logic       step_active;
  logic [1:0] phase_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      step_active <= 1'b0;
      run <= 1'b0;
    end else if (correlation_valid) begin
      step <= 5'd1;
      step_active <= 1'b1;
      run <= !slot_first_half;
    end else if (step_active) begin
      step <= step + 5'd1;
      if (step == 5'd16) begin
        step_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_valid) begin
      phase_step <= slot_index ? 2'd2 : 2'd1;
    end
  end

  // Combine the two halves of a 100 kbaud symbol
  logic [12:0] half_sum_i [8];
  logic [12:0] half_sum_q [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      half_sum_i[b] = {stored_byte[4 * (b / 2) + 2 * (b % 2)][7], stored_byte[4 * (b / 2) + 2 * (b % 2)], 4'd0}
                      + {correlation_i[b][11], correlation_i[b]};
      half_sum_q[b] = {stored_byte[4 * (b / 2) + 2 * (b % 2) + 1][7], stored_byte[4 * (b / 2) + 2 * (b % 2) + 1], 4'd0}
                      + {correlation_q[b][11], correlation_q[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (slot_rate && !slot_first_half && slot_stored_valid) begin
          symbol_i[b] <= saturate_12(half_sum_i[b]);
          symbol_q[b] <= saturate_12(half_sum_q[b]);
        end else begin
          symbol_i[b] <= correlation_i[b];
          symbol_q[b] <= correlation_q[b];
        end
      end
    end
  end

  // Select predecessors and branch correlations
  // Pass j handles the states 2j and 2j+1, which share both predecessors. The indices of a pass are registered
  // one cycle ahead, so that only multiplexers lie between the registers.
  logic [2:0]             pass;
  logic [1:0]             pass_phase_low;
  logic [1:0]             pass_phase_high;
  logic [2:0]             next_pass;
  logic [1:0]             next_step;
  logic [3:0][11:0]       rotate_in_raw;
  logic [3:0]             rotate_in_negate;
  logic [3:0][11:0]       rotate_quad_raw;
  logic [3:0]             rotate_quad_negate;

  assign next_pass = correlation_valid ? 3'd0 : pass + 3'd1;
  assign next_step = correlation_valid ? (slot_index ? 2'd2 : 2'd1) : phase_step;

  always_ff @(posedge clk) begin
    pass <= next_pass;
    pass_phase_low <= next_pass[2:1] + next_step;
    pass_phase_high <= next_pass[2:1] - next_step;
  end

  always_comb begin
    for (int branch = 0; branch < 4; branch++) begin
      logic [2:0]  history;
      logic [1:0]  phase;
      logic [11:0] in_phase;
      logic [11:0] quadrature;
      history = {branch[1], pass[0], branch[0]};
      phase = branch[1] ? pass_phase_high : pass_phase_low;
      in_phase = symbol_i[history];
      quadrature = symbol_q[history];
      rotate_in_raw[branch] = phase[0] ? quadrature : in_phase;
      rotate_in_negate[branch] = phase[1];
      rotate_quad_raw[branch] = phase[0] ? in_phase : quadrature;
      rotate_quad_negate[branch] = phase[0] ^ phase[1];
    end
  end

  logic [7:0]       distance_low_s1;
  logic [7:0]       distance_high_s1;
  logic [3:0][11:0] in_raw_s1;
  logic [3:0]       in_negate_s1;
  logic [3:0][11:0] quad_raw_s1;
  logic [3:0]       quad_negate_s1;
  logic             exists_s1;

  always_ff @(posedge clk) begin
    distance_low_s1 <= metric_in[{pass_phase_low, 1'b0, pass[0]}];
    distance_high_s1 <= metric_in[{pass_phase_high, 1'b1, pass[0]}];
    in_raw_s1 <= rotate_in_raw;
    in_negate_s1 <= rotate_in_negate;
    quad_raw_s1 <= rotate_quad_raw;
    quad_negate_s1 <= rotate_quad_negate;
    exists_s1 <= (phase_step == 2'd1) || !pass[1];
  end

  // Add branch correlations to the path metrics
  // Branch order: predecessor a2 = 0 with a0 = 0, 1, then a2 = 1 with a0 = 0, 1. The metric M = -(D << PM_SHIFT) and
  // a negated correlation both enter as inverted operands, whose two carries are added as one constant.
  logic signed [GW-1:0] candidate [4];
  logic [3:0]           quad_flip;

  always_comb begin
    for (int branch = 0; branch < 4; branch++) begin
      logic [GW-1:0] operand;
      logic [GW-1:0] metric_operand;
      logic          raw_positive;
      logic          raw_negative;
      operand = {{(GW - 12){in_raw_s1[branch][11]}}, in_raw_s1[branch]};
      if (in_negate_s1[branch]) begin
        operand = ~operand;
      end
      metric_operand = ~({{(GW - 8){1'b0}}, branch[1] ? distance_high_s1 : distance_low_s1} << PM_SHIFT);
      candidate[branch] = operand + metric_operand + {{(GW - 2){1'b0}}, in_negate_s1[branch], !in_negate_s1[branch]};
      raw_negative = in_raw_s1[branch][11];
      raw_positive = !in_raw_s1[branch][11] && (in_raw_s1[branch] != 12'd0);
      quad_flip[branch] = quad_negate_s1[branch] ^ (in_negate_s1[branch] ? raw_positive : raw_negative);
    end
  end

  logic signed [GW-1:0] candidate_s2 [4];
  logic [3:0][11:0]     quad_raw_s2;
  logic [3:0]           quad_flip_s2;
  logic                 exists_s2;

  always_ff @(posedge clk) begin
    candidate_s2 <= candidate;
    quad_raw_s2 <= quad_raw_s1;
    quad_flip_s2 <= quad_flip;
    exists_s2 <= exists_s1;
  end

  // Compare and select, ties to a2 = 0
  logic                 take_high_even;
  logic                 take_high_odd;
  logic signed [GW-1:0] metric_even_s3;
  logic signed [GW-1:0] metric_odd_s3;
  logic [11:0]          quad_even_s3;
  logic [11:0]          quad_odd_s3;
  logic                 flip_even_s3;
  logic                 flip_odd_s3;
  logic signed [GW-1:0] local_one_s3;
  logic signed [GW-1:0] local_zero_s3;
  logic                 exists_s3;
  logic [15:0][GW-1:0]  new_metric;
  logic [2:0]           store_pass;

  assign take_high_even = candidate_s2[2] > candidate_s2[0];
  assign take_high_odd = candidate_s2[3] > candidate_s2[1];
  assign store_pass = step[2:0] - 3'd3;

  always_ff @(posedge clk) begin
    metric_even_s3 <= take_high_even ? candidate_s2[2] : candidate_s2[0];
    metric_odd_s3 <= take_high_odd ? candidate_s2[3] : candidate_s2[1];
    quad_even_s3 <= take_high_even ? quad_raw_s2[2] : quad_raw_s2[0];
    quad_odd_s3 <= take_high_odd ? quad_raw_s2[3] : quad_raw_s2[1];
    flip_even_s3 <= take_high_even ? quad_flip_s2[2] : quad_flip_s2[0];
    flip_odd_s3 <= take_high_odd ? quad_flip_s2[3] : quad_flip_s2[1];
    local_one_s3 <= (candidate_s2[3] > candidate_s2[2]) ? candidate_s2[3] : candidate_s2[2];
    local_zero_s3 <= (candidate_s2[1] > candidate_s2[0]) ? candidate_s2[1] : candidate_s2[0];
    exists_s3 <= exists_s2;
    if (step >= 5'd3 && step <= 5'd10) begin
      new_metric[2 * store_pass] <= take_high_even ? candidate_s2[2] : candidate_s2[0];
      new_metric[2 * store_pass + 1] <= take_high_odd ? candidate_s2[3] : candidate_s2[1];
    end
  end

  // Track the best state and the best candidates for each oldest bit
  logic signed [GW-1:0] best_metric;
  logic signed [GW-1:0] best_one;
  logic signed [GW-1:0] best_zero;
  logic                 even_wins;
  logic                 replace_best;
  logic signed [12:0]   error_even;
  logic signed [12:0]   error_odd;
  logic                 first_pass;
  logic                 update_pass;

  assign even_wins = metric_even_s3 >= metric_odd_s3;
  assign replace_best = even_wins ? (metric_even_s3 > best_metric) : (metric_odd_s3 > best_metric);
  assign error_even = flip_even_s3 ? -{quad_even_s3[11], quad_even_s3} : {quad_even_s3[11], quad_even_s3};
  assign error_odd = flip_odd_s3 ? -{quad_odd_s3[11], quad_odd_s3} : {quad_odd_s3[11], quad_odd_s3};
  assign first_pass = (step == 5'd4);
  assign update_pass = step >= 5'd4 && step <= 5'd11 && exists_s3;

  always_ff @(posedge clk) begin
    if (update_pass) begin
      if (first_pass || replace_best) begin
        best_metric <= even_wins ? metric_even_s3 : metric_odd_s3;
        carrier_error <= 16'($signed(even_wins ? error_even : error_odd) >>> CAR_SHIFT);
      end
      if (first_pass || local_one_s3 > best_one) begin
        best_one <= local_one_s3;
      end
      if (first_pass || local_zero_s3 > best_zero) begin
        best_zero <= local_zero_s3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_error_valid <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      carrier_error_valid <= run && step_active && step == 5'd11;
      soft_valid <= run && step_active && step == 5'd13;
    end
  end

  // Form the soft output of the oldest bit
  logic signed [SW-1:0] soft_difference;
  logic [SW-1:0]        soft_magnitude;
  logic signed [SW-1:0] soft_scaled;
  logic [SW-1:0]        confidence_wide;

  always_ff @(posedge clk) begin
    soft_difference <= SW'(best_one) - SW'(best_zero);
  end

  assign soft_magnitude = soft_difference[SW-1] ? -soft_difference : soft_difference;
  assign soft_scaled = soft_difference >>> SOFT_SHIFT;
  assign confidence_wide = soft_magnitude >> CONF_SHIFT;

  always_ff @(posedge clk) begin
    if (step == 5'd13) begin
      soft_bit <= !soft_difference[SW-1] && (soft_difference != '0);
      soft_confidence <= (confidence_wide > 7) ? 3'd7 : confidence_wide[2:0];
      if (soft_scaled > 15) begin
        soft_value <= 5'd15;
      end else if (soft_scaled < -16) begin
        soft_value <= 5'h10;
      end else begin
        soft_value <= soft_scaled[4:0];
      end
    end
  end

  // Normalize the new metrics, one context word a cycle
  logic [1:0] out_word;
  logic       out_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= 2'd0;
      out_active <= 1'b0;
    end else if (step_active && step == 5'd12) begin
      out_word <= 2'd0;
      out_active <= 1'b1;
    end else if (out_active) begin
      out_word <= out_word + 2'd1;
      out_active <= out_word != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (out_active) begin
      for (int k = 0; k < 4; k++) begin
        logic [GW-1:0] distance;
        distance = (best_metric - new_metric[{out_word, 2'(k)}]) >> PM_SHIFT;
        if (!run) begin
          metric_out[out_word][8 * k +: 8] <= metric_in[{out_word, 2'(k)}];
        end else if ((phase_step == 2'd2 && out_word[0]) || distance > 255) begin
          metric_out[out_word][8 * k +: 8] <= 8'd255;
        end else begin
          metric_out[out_word][8 * k +: 8] <= distance[7:0];
        end
      end
    end
  end

  function automatic logic [11:0] saturate_12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7FF;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
