// K=4 Viterbi add-compare-select

module lane_viterbi (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [4:0]      first_value,
  input  logic [4:0]      second_value,
  input  logic [7:0][5:0] metric_in,
  output logic [7:0]      survivor,
  output logic [7:0][5:0] metric_out
);

  // Add branch metrics
  // Candidate 2 s + x comes from predecessor ((s & 3) << 1) | x.
  logic signed [7:0] candidate [16];
  logic signed [7:0] candidate_next [16];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int x = 0; x < 2; x++) begin
        logic              code0;
        logic              code1;
        logic [2:0]        previous;
        logic signed [7:0] term0;
        logic signed [7:0] term1;
        previous = {s[1:0], x[0]};
        code0 = s[2] ^ s[1] ^ s[0] ^ x[0];
        code1 = s[2] ^ s[1] ^ x[0];
        term0 = code0 ? 8'($signed(first_value)) : -8'($signed(first_value));
        term1 = code1 ? 8'($signed(second_value)) : -8'($signed(second_value));
        candidate_next[2 * s + x] = term0 + term1 - $signed({2'b00, metric_in[previous]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      candidate <= candidate_next;
    end
  end

  // Compare and select, ties to u(k-3) = 0
  logic signed [7:0] selected [8];
  logic              selecting;

  always_ff @(posedge clk) begin
    if (selecting) begin
      for (int s = 0; s < 8; s++) begin
        survivor[s] <= candidate[2 * s + 1] > candidate[2 * s];
        selected[s] <= (candidate[2 * s + 1] > candidate[2 * s]) ? candidate[2 * s + 1] : candidate[2 * s];
      end
    end
  end

  // Find the best metric over two cycles
  logic              pairing;
  logic              finding;
  logic signed [7:0] pair_best [4];
  logic signed [7:0] quad_low;
  logic signed [7:0] quad_high;
  logic signed [7:0] best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      pairing <= 1'b0;
      finding <= 1'b0;
    end else begin
      selecting <= start;
      pairing <= selecting;
      finding <= pairing;
    end
  end

  always_ff @(posedge clk) begin
    if (pairing) begin
      for (int n = 0; n < 4; n++) begin
        pair_best[n] <= (selected[2 * n + 1] > selected[2 * n]) ? selected[2 * n + 1] : selected[2 * n];
      end
    end
  end

  assign quad_low = (pair_best[1] > pair_best[0]) ? pair_best[1] : pair_best[0];
  assign quad_high = (pair_best[3] > pair_best[2]) ? pair_best[3] : pair_best[2];

  always_ff @(posedge clk) begin
    if (finding) begin
      best <= (quad_high > quad_low) ? quad_high : quad_low;
    end
  end

  // Give distances below the best, saturated at 63
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] distance;
      distance = best - selected[s];
      metric_out[s] = (distance > 8'd63) ? 6'd63 : distance[5:0];
    end
  end

endmodule
