// Correlator waveform table

module waveform_rom (
  input  logic            modulation_index,
  input  logic            half_rate,
  input  logic            second_half,
  input  logic [1:0]      history,
  input  logic            pair,
  output logic [1:0][7:0] waveform_i,
  output logic [1:0][7:0] waveform_q
);

  `include "waveform_table.svh"

  // Read only the histories with a2 = 0. The others are their conjugates, because complementing every bit negates the
  // phase of the pulse.
  for (genvar k = 0; k < 2; k++) begin : g_sample
    logic [7:0]  address;
    logic [15:0] entry;

    assign address = {modulation_index, half_rate, second_half, 1'b0, history, pair, 1'(k)};
    assign entry = WAVEFORM_TABLE[address];
    assign waveform_i[k] = entry[7:0];
    assign waveform_q[k] = entry[15:8];
  end

endmodule
