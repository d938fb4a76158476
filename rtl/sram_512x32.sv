// 512 x 32 SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  // Port 0 only writes, so its dout is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(write_enable & ~scan_en)),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(read_enable & ~scan_en)),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // capture read data
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // check port collisions
  assert property (@(posedge clk) disable iff (scan_en)
    !(write_enable && read_enable && write_address == read_address))
    else $error("sram_512x32: read and write of one address in one cycle");

endmodule
