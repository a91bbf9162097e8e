// Realignment latency probe, bound into the level's top (cid_top or cid_top_l32)
// For each snippet that ends with a last flag or at its 512th sample, we note the cycle at which the port
// accepted its last sample (T0), and print the number of cycles until its carrier's loop update is done,
// which is when carrier_pending falls. A snippet that the sequencer did not start two cycles after its first
// sample was accepted was held, and the latency limit does not apply to it. A snippet whose carrier is no
// longer pending at T0 was found to need no update (no reference) before it ended.
module cid_latency_probe (
  input logic        clk,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic [47:0] smp_data,
  input logic [15:0] carrier_pending,
  input logic        start_valid,
  input logic [3:0]  start_carrier
);

  longint unsigned cycle;
  logic [3:0]      open_carrier;
  logic            open;
  int unsigned     open_length;
  longint unsigned last_accept [16];
  longint unsigned first_accept [16];
  logic [15:0]     started_in_step;
  logic [15:0]     waiting;
  logic [15:0]     pending_before;

  initial begin
    cycle = 0;
    open = 1'b0;
    open_length = 0;
    waiting = '0;
    pending_before = '0;
  end

  always @(posedge clk) begin
    logic       accepted;
    logic       first;
    logic       last;
    logic [3:0] carrier;
    logic       ends;

    cycle <= cycle + 1;
    pending_before <= carrier_pending;

    if (start_valid) begin
      started_in_step[start_carrier] <= (cycle - first_accept[start_carrier] == 2);
    end

    for (int index = 0; index < 16; index++) begin
      if (waiting[index] && pending_before[index] && !carrier_pending[index]) begin
        $display("LATENCY carrier %0d cycles %0d", index, cycle - 1 - last_accept[index]);
        waiting[index] <= 1'b0;
      end
    end

    accepted = smp_valid && smp_ready;
    first = smp_data[44];
    last = smp_data[45];
    carrier = first ? smp_data[43:40] : open_carrier;
    if (accepted && first) begin
      first_accept[carrier] <= cycle;
      started_in_step[carrier] <= 1'b0;
    end

    if (accepted && (first || open)) begin
      ends = last || (!first && open_length == 511);
      if (ends) begin
        if (first || !started_in_step[carrier]) begin
          $display("LATENCY carrier %0d held", carrier);
        end else if (!carrier_pending[carrier]) begin
          $display("LATENCY carrier %0d none", carrier);
        end else begin
          last_accept[carrier] <= cycle;
          waiting[carrier] <= 1'b1;
        end
        open <= 1'b0;
      end else begin
        open <= 1'b1;
      end
      open_carrier <= carrier;
      open_length <= first ? 1 : open_length + 1;
    end
  end

endmodule

`ifndef CID_TOP
`define CID_TOP cid_top
`endif
bind `CID_TOP cid_latency_probe u_latency_probe (
  .clk(clk),
  .smp_valid(smp_valid),
  .smp_ready(smp_ready),
  .smp_data(smp_data),
  .carrier_pending(carrier_pending),
  .start_valid(start_valid),
  .start_carrier(start_carrier)
);
