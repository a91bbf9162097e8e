// Wrapper of the 256-word memory, port 0 only
module cid_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] unused_read_data1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    // Port 1 stays deselected. Its clock follows port 0's, because a clock pin tied low leaves the macro
    // with an unclocked register pin in timing.
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read_data1)
  );

endmodule
