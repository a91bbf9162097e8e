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
