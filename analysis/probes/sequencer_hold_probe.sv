// Prints when the sequencer holds a snippet that has samples to read, and whether a partial bank or the
// carrier's pending update holds it
module hold_probe (
  input logic clk,
  input logic reading,
  input logic start_valid,
  input logic caught_up,
  input logic [1:0] bank_free,
  input logic [15:0] carrier_pending,
  input logic [3:0] carrier
);
  longint unsigned cycle = 0;
  logic was_waiting = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reading && !start_valid && !caught_up && (bank_free == 2'b00 || carrier_pending[carrier])) begin
      if (!was_waiting)
        $display("HOLD cycle %0d carrier %0d bank_free %b pending %b", cycle, carrier, bank_free, carrier_pending[carrier]);
      was_waiting <= 1;
    end else begin
      if (was_waiting)
        $display("HOLD_END cycle %0d carrier %0d bank_free %b pending %b", cycle, carrier, bank_free, carrier_pending[carrier]);
      was_waiting <= 0;
    end
  end
endmodule
bind cid_sequencer hold_probe u_hold_probe (.*);

// Port side of the same runs: each snippet's first and last accepted sample, its start, and each event posted
module snippet_probe (
  input logic        clk,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic [47:0] smp_data,
  input logic        start_valid,
  input logic [3:0]  start_carrier,
  input logic        evt_valid,
  input logic        evt_ready
);
  longint unsigned cycle = 0;
  logic open = 0;
  int unsigned length = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid && smp_ready && (smp_data[44] || open)) begin
      if (smp_data[44])
        $display("SNIPPET first cycle %0d carrier %0d", cycle, smp_data[43:40]);
      if (smp_data[45] || (!smp_data[44] && length == 511)) begin
        $display("SNIPPET last cycle %0d length %0d", cycle, smp_data[44] ? 1 : length + 1);
        open <= 0;
      end else begin
        open <= 1;
      end
      length <= smp_data[44] ? 1 : length + 1;
    end
    if (start_valid)
      $display("SNIPPET start cycle %0d carrier %0d", cycle, start_carrier);
    // taken at the edge after the one that posted it
    if (evt_valid && evt_ready)
      $display("SNIPPET event cycle %0d", cycle - 1);
  end
endmodule
`ifndef CID_TOP
`define CID_TOP cid_top
`endif
bind `CID_TOP snippet_probe u_snippet_probe (.*);
