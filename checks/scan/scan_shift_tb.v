// Scan shift through all nine chains at once
`timescale 1ns / 1ps
module scan_shift_tb;
`include "scan_shift_ports.vh"
`include "scan_shift_cells.vh"

  reg [8:0] load_true [0:LONGEST - 1];
  reg [8:0] load_complement [0:LONGEST - 1];

  initial begin
    $readmemh("load_true.hex", load_true);
    $readmemh("load_complement.hex", load_complement);
  end

  // Every chain shifts at the same slow rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;
  always #(PERIOD / 2) pt_clk = ~pt_clk;

  initial begin
    scan_en = 1;
    evt_ready = 1;
  end

  // scan_out is sampled and scan_in changed half a period before each rising edge
  task shift(input integer phase, input integer cycle, input [8:0] bits);
    begin
      if (phase > 0)
        $display("OUT %0d %0d %b", phase, cycle, scan_out);
      scan_in = bits;
      @(negedge clk);
    end
  endtask

  integer cycle;
  initial begin
    @(negedge clk);
    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1)
      shift(0, cycle, load_true[cycle]);
    show_state(1);

    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1)
      shift(1, cycle, load_complement[cycle]);
    show_state(2);
    $display("DONE %0d", LONGEST);
    $finish;
  end
endmodule
