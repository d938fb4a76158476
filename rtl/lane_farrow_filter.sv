// Catmull-Rom Farrow filter

module lane_farrow_filter (
  input  logic              clk,
  input  logic [3:0][7:0]   taps,
  input  logic [5:0]        fraction,
  output logic signed [8:0] result
);

  logic signed [7:0]  p0;
  logic signed [7:0]  p1;
  logic signed [7:0]  p2;
  logic signed [7:0]  p3;
  logic signed [6:0]  mu;
  logic signed [11:0] wide_0;
  logic signed [11:0] wide_1;
  logic signed [11:0] wide_2;
  logic signed [11:0] wide_3;
  logic signed [11:0] c3;
  logic signed [11:0] c2;
  logic signed [8:0]  c1;
  logic signed [8:0]  c1_1;
  logic signed [7:0]  middle;
  logic signed [7:0]  middle_1;
  logic signed [7:0]  middle_2;
  logic signed [19:0] horner_2;
  logic signed [12:0] sum_2;
  logic signed [20:0] horner_1;
  logic signed [12:0] sum_1;
  logic signed [20:0] sum_0;
  logic signed [13:0] scaled;

  assign p0 = taps[0];
  assign p1 = taps[1];
  assign p2 = taps[2];
  assign p3 = taps[3];
  assign mu = $signed({1'b0, fraction});

  assign wide_0 = 12'(p0);
  assign wide_1 = 12'(p1);
  assign wide_2 = 12'(p2);
  assign wide_3 = 12'(p3);

  // form the polynomial coefficients
  always_ff @(posedge clk) begin
    c3 <= wide_3 - wide_0 + (wide_1 <<< 1) + wide_1 - (wide_2 <<< 1) - wide_2;
    c2 <= (wide_0 <<< 1) - (wide_1 <<< 2) - wide_1 + (wide_2 <<< 2) - wide_3;
    c1 <= 9'(p2) - 9'(p0);
    middle <= p1;
  end

  // Add each coefficient below the product, as (x mu >> 6) + c equals (x mu + 64 c) >> 6, so that one tree serves a stage.
  assign horner_2 = 20'(c3) * 20'(mu) + (20'(c2) <<< 6);

  always_ff @(posedge clk) begin
    sum_2 <= 13'(horner_2 >>> 6);
    c1_1 <= c1;
    middle_1 <= middle;
  end

  assign horner_1 = 21'(sum_2) * 21'(mu) + (21'(c1_1) <<< 6);

  always_ff @(posedge clk) begin
    sum_1 <= 13'(horner_1 >>> 6);
    middle_2 <= middle_1;
  end

  // fold 2 p1 and the final halving into one shift
  always_ff @(posedge clk) begin
    sum_0 <= 21'(sum_1) * 21'(mu) + (21'(middle_2) <<< 7);
  end

  assign scaled = 14'(sum_0 >>> 7);
  assign result = saturate_9(scaled);

  function automatic logic signed [8:0] saturate_9(input logic signed [13:0] value);
    if (value > 14'sd255) begin
      return 9'sd255;
    end else if (value < -14'sd256) begin
      return -9'sd256;
    end else begin
      return value[8:0];
    end
  endfunction

endmodule
