// Complex multiplier by a conjugate coefficient

module complex_multiplier #(
  parameter int WIDTH = 8
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] data_i,
  input  logic signed [WIDTH-1:0] data_q,
  input  logic signed [WIDTH-1:0] coefficient_i,
  input  logic signed [WIDTH-1:0] coefficient_q,
  output logic signed [2*WIDTH:0] product_i,
  output logic signed [2*WIDTH:0] product_q
);

  localparam int PRODUCT = 2 * WIDTH;
  localparam int SUM = 2 * WIDTH + 1;

  logic signed [PRODUCT-1:0] ii;
  logic signed [PRODUCT-1:0] qq;
  logic signed [PRODUCT-1:0] qi;
  logic signed [PRODUCT-1:0] iq;

  // form the four real products
  always_ff @(posedge clk) begin
    ii <= data_i * coefficient_i;
    qq <= data_q * coefficient_q;
    qi <= data_q * coefficient_i;
    iq <= data_i * coefficient_q;
  end

  // add them as data times conj(coefficient)
  always_ff @(posedge clk) begin
    product_i <= SUM'(ii) + SUM'(qq);
    product_q <= SUM'(qi) - SUM'(iq);
  end

endmodule
