// Wrapper of the 512-word dual-port memory
module cid_sram_512x32 #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  // Port 1 is deselected when READ_PORT is 0. Its clock still follows port 0's, because a clock pin tied low
  // leaves the macro with an unclocked register pin in timing.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(~enable0),
    .web0(~write0),
    .wmask0(4'hf),
    .addr0(address0),
    .din0(write_data0),
    .dout0(read_data0),
    .clk1(clk),
    .csb1(READ_PORT ? ~enable1 : 1'b1),
    .addr1(READ_PORT ? address1 : 9'd0),
    .dout1(read_data1)
  );

endmodule
