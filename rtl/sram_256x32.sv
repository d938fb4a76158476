// 256 x 32 SRAM wrapper, write and read on separate clocks

module sram_256x32 (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  // Port 0 only writes, so its dout is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~(write_enable & ~scan_en)),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~(read_enable & ~scan_en)),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // capture read data
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // Check port collisions at every write clock edge. The read side is sampled as it stands, since
  // its register holds the address for a whole read clock cycle.
  assert property (@(posedge write_clk) disable iff (scan_en)
    !(write_enable && read_enable && write_address == read_address))
    else $error("sram_256x32: read and write of one address at once");

endmodule
