// Realignment latency probe, bound into the level's top (cid_top or cid_top_l32)
// A snippet's figure is the number of cycles from the port's acceptance of its last sample (T0) to the fall of its
// carrier's carrier_pending that comes with the loop update. A snippet that the sequencer started later than two
// cycles after its first sample was held, and its line gives by how many cycles. A snippet whose pending flag falls
// without an update (no reference, or discarded below 64 samples) is printed as none.
module cid_latency_probe (
  input logic        clk,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic [47:0] smp_data,
  input logic [15:0] carrier_pending,
  input logic        start_valid,
  input logic [3:0]  start_carrier,
  input logic        update_valid,
  input logic [3:0]  update_carrier
);

  // Snippets of one carrier are started and updated in port order, so each carrier keeps its own ring of
  // snippets: opened at the first sample, started by the sequencer, settled when its pending flag falls.
  localparam int DEPTH = 8;

  typedef struct {
    longint unsigned first_accept;
    longint unsigned last_accept;
    longint unsigned start;
    longint unsigned settle;
    logic            ended;
    logic            reported;
    logic            settled;
    logic            updated;
  } snippet_t;

  longint unsigned cycle;
  logic [3:0]      open_carrier;
  logic            open;
  int unsigned     open_length;
  logic [15:0]     pending_before;
  logic [15:0]     updated_before;
  snippet_t        snippets [16][DEPTH];
  int unsigned     opened [16];
  int unsigned     started [16];
  int unsigned     closed [16];

  initial begin
    cycle = 0;
    open = 1'b0;
    open_length = 0;
    pending_before = '0;
    updated_before = '0;
    for (int index = 0; index < 16; index++) begin
      opened[index] = 0;
      started[index] = 0;
      closed[index] = 0;
    end
  end

  // Oldest snippet of a carrier, printed once it has both ended and settled
  function automatic void close_snippets(int carrier);
    while (closed[carrier] < started[carrier]) begin
      snippet_t   snippet;
      longint unsigned held;
      snippet = snippets[carrier][closed[carrier] % DEPTH];
      if (!snippet.ended || !snippet.settled) begin
        break;
      end
      held = snippet.start - snippet.first_accept - 2;
      if (snippet.reported) begin
        if (!snippet.updated) begin
          $display("LATENCY carrier %0d none", carrier);
        end else if (snippet.settle < snippet.last_accept) begin
          $display("LATENCY carrier %0d updated before its last sample", carrier);
        end else if (held == 0) begin
          $display("LATENCY carrier %0d cycles %0d", carrier, snippet.settle - snippet.last_accept);
        end else begin
          $display("LATENCY carrier %0d cycles %0d held %0d", carrier, snippet.settle - snippet.last_accept, held);
        end
      end
      closed[carrier]++;
    end
  endfunction

  always @(posedge clk) begin
    logic       accepted;
    logic       first;
    logic       last;
    logic [3:0] carrier;
    logic       ends;
    int         slot;

    cycle <= cycle + 1;
    pending_before <= carrier_pending;
    updated_before <= update_valid ? 16'(1) << update_carrier : '0;

    // Sequencer starts and settled updates
    if (start_valid) begin
      if (started[start_carrier] >= opened[start_carrier]) begin
        $display("LATENCY carrier %0d started with no snippet open", start_carrier);
      end else begin
        snippets[start_carrier][started[start_carrier] % DEPTH].start = cycle;
        started[start_carrier]++;
      end
    end

    for (int index = 0; index < 16; index++) begin
      if (pending_before[index] && !carrier_pending[index]) begin
        if (closed[index] >= started[index]) begin
          $display("LATENCY carrier %0d settled with no snippet started", index);
        end else begin
          for (int step = closed[index]; step < started[index]; step++) begin
            slot = step % DEPTH;
            if (!snippets[index][slot].settled) begin
              snippets[index][slot].settled = 1'b1;
              snippets[index][slot].settle = cycle - 1;
              snippets[index][slot].updated = updated_before[index];
              break;
            end
          end
          close_snippets(index);
        end
      end
    end

    // Port side
    accepted = smp_valid && smp_ready;
    first = smp_data[44];
    last = smp_data[45];
    carrier = first ? smp_data[43:40] : open_carrier;

    // A first sample while a snippet is open ends that one unreported, since it had no last sample
    if (accepted && first && open) begin
      snippets[open_carrier][(opened[open_carrier] - 1) % DEPTH].ended = 1'b1;
      close_snippets(int'(open_carrier));
    end

    if (accepted && first) begin
      if (opened[carrier] - closed[carrier] >= DEPTH) begin
        $display("LATENCY carrier %0d more than %0d snippets outstanding", carrier, DEPTH);
      end
      slot = opened[carrier] % DEPTH;
      snippets[carrier][slot] = '{first_accept: cycle, default: 0};
      opened[carrier]++;
    end

    if (accepted && (first || open)) begin
      ends = last || (!first && open_length == 511);
      if (ends) begin
        slot = (opened[carrier] - 1) % DEPTH;
        snippets[carrier][slot].ended = 1'b1;
        snippets[carrier][slot].reported = 1'b1;
        snippets[carrier][slot].last_accept = cycle;
        close_snippets(int'(carrier));
        open <= 1'b0;
      end else begin
        open <= 1'b1;
      end
      open_carrier <= carrier;
      open_length <= first ? 1 : open_length + 1;
    end
  end

  // A snippet that ended but never settled has no figure
  final begin
    for (int index = 0; index < 16; index++) begin
      for (int step = closed[index]; step < opened[index]; step++) begin
        if (snippets[index][step % DEPTH].reported) begin
          $display("LATENCY carrier %0d not settled by the end of the run", index);
        end
      end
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
  .start_carrier(start_carrier),
  .update_valid(u_realign.update_now),
  .update_carrier(u_realign.update_carrier)
);
