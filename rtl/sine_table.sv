// Quarter-wave sine and cosine table

module sine_table (
  input  logic [7:0]        phase_index,
  output logic signed [7:0] sine,
  output logic signed [7:0] cosine
);

  // round(127 sin(2 pi i / 256)) for i = 0 to 64
  localparam logic [6:0] QUARTER [65] = '{
    7'd0,   7'd3,   7'd6,   7'd9,   7'd12,  7'd16,  7'd19,  7'd22,
    7'd25,  7'd28,  7'd31,  7'd34,  7'd37,  7'd40,  7'd43,  7'd46,
    7'd49,  7'd51,  7'd54,  7'd57,  7'd60,  7'd63,  7'd65,  7'd68,
    7'd71,  7'd73,  7'd76,  7'd78,  7'd81,  7'd83,  7'd85,  7'd88,
    7'd90,  7'd92,  7'd94,  7'd96,  7'd98,  7'd100, 7'd102, 7'd104,
    7'd106, 7'd107, 7'd109, 7'd111, 7'd112, 7'd113, 7'd115, 7'd116,
    7'd117, 7'd118, 7'd120, 7'd121, 7'd122, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd125, 7'd126, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127,
    7'd127
  };

  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [6:0] rising;
  logic [6:0] falling;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  assign quadrant = phase_index[7:6];
  assign offset = phase_index[5:0];

  // look up S[r] and S[64 - r]
  assign rising = QUARTER[{1'b0, offset}];
  assign falling = QUARTER[7'd64 - {1'b0, offset}];

  // fold the quadrant into magnitude and sign
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  assign sine = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

endmodule
