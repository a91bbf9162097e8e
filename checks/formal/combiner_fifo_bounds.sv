// Queue index bounds of cid_combiner
module combiner_fifo_bounds #(
  parameter int DEPTH = 6
) (
  input logic       clk,
  input logic       rst,
  input logic [2:0] fifo_read,
  input logic [2:0] fifo_write
);

  // reset in the first cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The queue has DEPTH entries behind 3-bit indexes, so synthesis builds an 8-way read tree whose last two
  // leaves have no entry; these assertions show that no index reached from reset selects them.
  always_comb begin
    if (!reset_seen) begin
      start_in_reset: assume (rst);
    end else begin
      read_in_queue: assert (fifo_read < DEPTH);
      write_in_queue: assert (fifo_write < DEPTH);
    end
  end

endmodule

// bound to each combiner
bind cid_combiner combiner_fifo_bounds #(.DEPTH(FIFO_DEPTH)) u_fifo_bounds (
  .clk        (clk),
  .rst        (rst),
  .fifo_read  (fifo_read),
  .fifo_write (fifo_write)
);
