// Stream transfers against the reset of the unit behind each port, bound into the level's top
module cid_reset_probe (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic smp_ready,
  input logic evt_valid,
  input logic evt_ready,
  input logic ingress_rst,
  input logic detector_rst
);

  localparam int PRINTED = 10;

  longint unsigned cycle = 0;
  logic            low_seen = 1'b0;
  int              edge_after_fall = 0;
  int              resets = 0;
  int              samples_met = 0;
  int              events_met = 0;
  int              samples_in_reset = 0;
  int              events_in_reset = 0;

  always @(posedge clk) begin
    logic sample_taken;
    logic event_taken;

    cycle <= cycle + 1;
    sample_taken = smp_valid && smp_ready;
    event_taken = evt_valid && evt_ready;

    if (!rst_n && !low_seen) begin
      edge_after_fall = 1;
      resets++;
    end else if (edge_after_fall > 0) begin
      edge_after_fall++;
    end
    low_seen = !rst_n;

    if (sample_taken && ingress_rst) begin
      samples_in_reset++;
      if (samples_in_reset <= PRINTED)
        $display("RESET_PROBE sample taken at cycle %0d, clk edge %0d after rst_n fell, with the ingress in reset",
                 cycle, edge_after_fall);
    end
    if (event_taken && detector_rst) begin
      events_in_reset++;
      if (events_in_reset <= PRINTED)
        $display("RESET_PROBE event taken at cycle %0d, clk edge %0d after rst_n fell, with the event queue in reset",
                 cycle, edge_after_fall);
    end

    // The third edge after rst_n falls is the last at which a port may take a transfer
    if (edge_after_fall == 3 && !rst_n) begin
      samples_met += int'(sample_taken);
      events_met += int'(event_taken);
    end
  end

  final begin
    $display("RESET_PROBE resets %0d, third edge with a sample %0d, with an event %0d; taken in reset: samples %0d, events %0d",
             resets, samples_met, events_met, samples_in_reset, events_in_reset);
  end

endmodule

`ifndef CID_TOP
`define CID_TOP cid_top
`endif
bind `CID_TOP cid_reset_probe u_reset_probe (
  .clk(clk),
  .rst_n(rst_n),
  .smp_valid(smp_valid),
  .smp_ready(smp_ready),
  .evt_valid(evt_valid),
  .evt_ready(evt_ready),
  .ingress_rst(u_ingress.rst),
  .detector_rst(u_detector.rst)
);
