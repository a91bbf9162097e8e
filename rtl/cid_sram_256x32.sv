// Wrapper of the 256-word memory, port 0 only
module cid_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        port0_clock;
  logic        port1_clock;
  logic [31:0] unused_read_data1;

  // Port clocks, on only in selected cycles
  cid_clock_gate u_port0_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (port0_clock)
  );

  // Port 1 is never selected, and its gate opens only in shift mode. The pin is not tied low, because that leaves
  // the macro with an unclocked register pin in timing. Nor is the enable tied low, because timing then takes the
  // gate's output as a constant whatever scan_en does.
  cid_clock_gate u_port1_gate (
    .clk       (clk),
    .enable    (scan_en),
    .scan_en   (scan_en),
    .gated_clk (port1_clock)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(port0_clock),
    .csb0(~enable),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    .clk1(port1_clock),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read_data1)
  );

endmodule
