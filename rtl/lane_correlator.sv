// Waveform correlator

module lane_correlator #(
  parameter int FIRST = 32,
  parameter int CORR_SHIFT = 6
) (
  input  logic             clk,
  input  logic [3:0]       phase,
  input  logic             modulation_index,
  input  logic             half_rate,
  input  logic             second_half,
  input  logic [3:0][8:0]  sample_i,
  input  logic [3:0][8:0]  sample_q,
  output logic [7:0][11:0] correlation_i,
  output logic [7:0][11:0] correlation_q
);

  logic [3:0]         step;
  logic               index_mode;
  logic               rate_mode;
  logic               half_mode;
  logic [1:0][7:0]    table_i;
  logic [1:0][7:0]    table_q;
  logic [1:0][7:0]    waveform_i;
  logic [1:0][7:0]    waveform_q;
  logic [1:0][8:0]    operand_i;
  logic [1:0][8:0]    operand_q;
  logic signed [16:0] product_ii [2];
  logic signed [16:0] product_qq [2];
  logic signed [16:0] product_iq [2];
  logic signed [16:0] product_qi [2];
  logic signed [19:0] direct_i;
  logic signed [19:0] direct_q;
  logic signed [19:0] mirror_i;
  logic signed [19:0] mirror_q;
  logic signed [19:0] base_direct_i;
  logic signed [19:0] base_direct_q;
  logic signed [19:0] base_mirror_i;
  logic signed [19:0] base_mirror_q;
  logic [3:0]         output_step;
  logic [2:0]         history;

  assign step = phase - 4'(FIRST);

  // hold the mode for the eight waveforms of this slot
  always_ff @(posedge clk) begin
    if (step == 4'd15) begin
      index_mode <= modulation_index;
      rate_mode <= half_rate;
      half_mode <= second_half;
    end
  end

  // read w_b[k] for history b = step / 2 and samples k of pair step mod 2
  waveform_rom u_waveform_rom (
    .modulation_index (index_mode),
    .half_rate        (rate_mode),
    .second_half      (half_mode),
    .history          (step[2:1]),
    .pair             (step[0]),
    .waveform_i       (table_i),
    .waveform_q       (table_q)
  );

  always_ff @(posedge clk) begin
    waveform_i <= table_i;
    waveform_q <= table_q;
    for (int k = 0; k < 2; k++) begin
      operand_i[k] <= step[0] ? sample_i[2 + k] : sample_i[k];
      operand_q[k] <= step[0] ? sample_q[2 + k] : sample_q[k];
    end
  end

  // form the four real products of each sample
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      product_ii[k] <= 17'($signed(waveform_i[k])) * 17'($signed(operand_i[k]));
      product_qq[k] <= 17'($signed(waveform_q[k])) * 17'($signed(operand_q[k]));
      product_iq[k] <= 17'($signed(waveform_i[k])) * 17'($signed(operand_q[k]));
      product_qi[k] <= 17'($signed(waveform_q[k])) * 17'($signed(operand_i[k]));
    end
  end

  // Sum y conj(w_b) and y w_b over both sample pairs, whose second pair reaches the adders on odd steps. The sum with
  // y w_b is C of the complementary history 7 - b.
  assign base_direct_i = step[0] ? direct_i : '0;
  assign base_direct_q = step[0] ? direct_q : '0;
  assign base_mirror_i = step[0] ? mirror_i : '0;
  assign base_mirror_q = step[0] ? mirror_q : '0;

  always_ff @(posedge clk) begin
    direct_i <= base_direct_i + 20'(product_ii[0]) + 20'(product_qq[0]) + 20'(product_ii[1]) + 20'(product_qq[1]);
    direct_q <= base_direct_q + 20'(product_iq[0]) - 20'(product_qi[0]) + 20'(product_iq[1]) - 20'(product_qi[1]);
    mirror_i <= base_mirror_i + 20'(product_ii[0]) - 20'(product_qq[0]) + 20'(product_ii[1]) - 20'(product_qq[1]);
    mirror_q <= base_mirror_q + 20'(product_iq[0]) + 20'(product_qi[0]) + 20'(product_iq[1]) + 20'(product_qi[1]);
  end

  // scale, saturate and store C_b and C_(7-b)
  assign output_step = step - 4'd4;
  assign history = {1'b0, output_step[2:1]};

  always_ff @(posedge clk) begin
    if (output_step <= 4'd6 && !output_step[0]) begin
      correlation_i[history] <= saturate_12(direct_i >>> CORR_SHIFT);
      correlation_q[history] <= saturate_12(direct_q >>> CORR_SHIFT);
      correlation_i[3'd7 - history] <= saturate_12(mirror_i >>> CORR_SHIFT);
      correlation_q[3'd7 - history] <= saturate_12(mirror_q >>> CORR_SHIFT);
    end
  end

  function automatic logic [11:0] saturate_12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'h7FF;
    end else if (value < -20'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
