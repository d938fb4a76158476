// Carrier derotator and antenna combiner

module lane_derotator
  import niltava_pkg::*;
(
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic [31:0]        sample_in,
  input  logic [31:0]        context_in,
  output logic [31:0]        carrier_phase,
  output logic [31:0]        carrier_frequency,
  output logic [15:0]        antenna_offset,
  output logic [15:0]        carrier_error_last,
  output logic [3:0][15:0]   combined,
  output logic signed [18:0] antenna_correlation_i,
  output logic signed [18:0] antenna_correlation_q
);

  // Steps count from the cycle in which sample 0 and context 0 word 0 leave the input registers.
  localparam int FIRST = READ_LEAD + 1;

  logic [3:0]         step;
  logic [15:0]        antenna_0_sample;
  logic [3:0][15:0]   antenna_1_samples;
  logic [31:0]        accumulator;
  logic [31:0]        phase_base;
  logic [31:0]        phase_step;
  logic signed [7:0]  sine;
  logic signed [7:0]  cosine;
  logic [2:0]         rotation;
  logic               rotating;
  logic [15:0]        rotated_sample;
  logic [1:0]         pair_index;
  logic signed [7:0]  operand_i;
  logic signed [7:0]  operand_q;
  logic signed [7:0]  coefficient_i;
  logic signed [7:0]  coefficient_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic signed [7:0]  derotated_i;
  logic signed [7:0]  derotated_q;
  logic [3:0][15:0]   antenna_0;
  logic signed [8:0]  sum_i;
  logic signed [8:0]  sum_q;
  logic signed [7:0]  half_i;
  logic signed [7:0]  half_q;

  assign step = phase - 4'(FIRST);

  // capture the carrier state and the samples
  always_ff @(posedge clk) begin
    antenna_0_sample <= sample_in[15:0];
    if (step <= 4'd3) begin
      antenna_1_samples[step[1:0]] <= sample_in[31:16];
    end
    if (step == 4'd0) begin
      carrier_phase <= context_in;
    end
    if (step == 4'd1) begin
      carrier_frequency <= context_in;
    end
    if (step == 4'd2) begin
      antenna_offset <= context_in[15:0];
      carrier_error_last <= context_in[31:16];
    end
  end

  // Step the phase through p0[0..3] and then p1[0..3], so that its top byte indexes the table in the next cycle.
  always_comb begin
    phase_base = accumulator;
    phase_step = carrier_frequency;
    if (step == 4'd1) begin
      phase_step = context_in;
    end else if (step == 4'd4) begin
      phase_base = carrier_phase;
      phase_step = {antenna_offset, 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      accumulator <= context_in;
    end else begin
      accumulator <= phase_base + phase_step;
    end
  end

  sine_table u_sine_table (
    .phase_index (accumulator[31:24]),
    .sine        (sine),
    .cosine      (cosine)
  );

  // load the multiplier with the rotations and then with d1 conj(d0)
  assign rotation = 3'(step - 4'd1);
  assign rotating = step >= 4'd1 && step <= 4'd8;
  assign rotated_sample = rotation[2] ? antenna_1_samples[rotation[1:0]] : antenna_0_sample;
  assign pair_index = 2'(step - 4'd9);

  always_ff @(posedge clk) begin
    if (rotating) begin
      operand_i <= rotated_sample[7:0];
      operand_q <= rotated_sample[15:8];
      coefficient_i <= cosine;
      coefficient_q <= sine;
    end else begin
      operand_i <= derotated_i;
      operand_q <= derotated_q;
      coefficient_i <= antenna_0[pair_index][7:0];
      coefficient_q <= antenna_0[pair_index][15:8];
    end
  end

  complex_multiplier #(
    .WIDTH (8)
  ) u_multiplier (
    .clk           (clk),
    .data_i        (operand_i),
    .data_q        (operand_q),
    .coefficient_i (coefficient_i),
    .coefficient_q (coefficient_q),
    .product_i     (product_i),
    .product_q     (product_q)
  );

  // scale and saturate the rotated sample
  always_ff @(posedge clk) begin
    derotated_i <= saturate_8(10'(product_i >>> 7));
    derotated_q <= saturate_8(10'(product_q >>> 7));
  end

  // keep antenna 0 until antenna 1 of the same sample arrives
  always_ff @(posedge clk) begin
    if (step >= 4'd5 && step <= 4'd8) begin
      antenna_0[2'(step - 4'd5)] <= {derotated_q, derotated_i};
    end
  end

  // add the antennas
  assign sum_i = 9'(derotated_i) + 9'($signed(antenna_0[pair_index][7:0]));
  assign sum_q = 9'(derotated_q) + 9'($signed(antenna_0[pair_index][15:8]));
  assign half_i = 8'(sum_i >>> 1);
  assign half_q = 8'(sum_q >>> 1);

  always_ff @(posedge clk) begin
    if (step >= 4'd9 && step <= 4'd12) begin
      combined[pair_index] <= {half_q, half_i};
    end
  end

  // accumulate d1 conj(d0) over the four samples
  always_ff @(posedge clk) begin
    if (step == 4'd12) begin
      antenna_correlation_i <= 19'(product_i);
      antenna_correlation_q <= 19'(product_q);
    end else if (step >= 4'd13) begin
      antenna_correlation_i <= antenna_correlation_i + 19'(product_i);
      antenna_correlation_q <= antenna_correlation_q + 19'(product_q);
    end
  end

  function automatic logic signed [7:0] saturate_8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end else if (value < -10'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
