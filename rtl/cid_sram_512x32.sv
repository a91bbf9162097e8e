// Wrapper of the 512-word dual-port memory
module cid_sram_512x32 #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  logic port0_clock;
  logic port1_clock;

  // Port clocks, on only in selected cycles
  cid_clock_gate u_port0_gate (
    .clk       (clk),
    .enable    (enable0),
    .scan_en   (scan_en),
    .gated_clk (port0_clock)
  );

  // Port 1 is never selected when READ_PORT is 0, and its gate then opens only in shift mode. The pin is not tied
  // low, because that leaves the macro with an unclocked register pin in timing. Nor is the enable tied low, because
  // timing then takes the gate's output as a constant whatever scan_en does.
  cid_clock_gate u_port1_gate (
    .clk       (clk),
    .enable    (READ_PORT ? enable1 : scan_en),
    .scan_en   (scan_en),
    .gated_clk (port1_clock)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(port0_clock),
    .csb0(~enable0),
    .web0(~write0),
    .wmask0(4'hf),
    .addr0(address0),
    .din0(write_data0),
    .dout0(read_data0),
    .clk1(port1_clock),
    .csb1(READ_PORT ? ~enable1 : 1'b1),
    .addr1(READ_PORT ? address1 : 9'd0),
    .dout1(read_data1)
  );

endmodule
