// Small netlist with cells outside the approved list, for the cell check
module banned_cells (
  input  wire       clk,
  input  wire       reset_n,
  input  wire [3:0] data,
  input  wire [1:0] select,
  output wire       q
);
  wire chosen;
  wire clock_buffered;
  wire held;

  sky130_fd_sc_hd__mux4_1 u_mux (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(chosen));
  sky130_fd_sc_hd__clkbuf_16 u_clock (.A(clk), .X(clock_buffered));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(chosen), .GATE(clock_buffered), .Q(held));
  sky130_fd_sc_hd__sdfrtp_1 u_flop (.CLK(clock_buffered), .D(held), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n), .Q(q));
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
endmodule
