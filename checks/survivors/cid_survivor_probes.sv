// Probes beside the surviving mutants of the realignment queue and the correlator

// Segment queue with seg_accept's no-reference term stuck at 0 (queue_mutant), and end_block never set
// (block_mutant). We keep a copy of the mutant's queue, driven by the design's contexts, and compare its
// issued token with the design's in every cycle. That is exact up to the first difference, since the queue
// reaches the rest of the unit only through head_issue, head_token and the head's reference partials.
module cid_queue_probe #(
  parameter int QUEUE_DEPTH = 8,
  parameter int TOKEN_BITS = 13
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  seg_valid,
  input logic                  seg_discard,
  input logic [TOKEN_BITS-1:0] seg_token,
  input logic [15:0]           seg_ref_i,
  input logic [15:0]           seg_ref_q,
  input logic                  head_issue,
  input logic [TOKEN_BITS-1:0] head_token,
  input logic [15:0]           head_ref_i,
  input logic [15:0]           head_ref_q,
  input logic                  head_present,
  input logic                  head_drop,
  input logic [3:0]            queue_count,
  input logic                  end_block,
  input logic [3:0]            spacing_count,
  input logic [1:0]            context_active,
  input logic [1:0]            context_discard,
  input logic [1:0]            context_ref_known,
  input logic [1:0]            context_has_ref
);

  // token fields, as token_t packs them
  localparam int FULL = TOKEN_BITS - 2;
  localparam int BANK = TOKEN_BITS - 4;

  typedef struct {
    logic [TOKEN_BITS-1:0] token;
    logic [15:0]           ref_i;
    logic [15:0]           ref_q;
  } entry_t;

  entry_t      mutant_queue [$];
  longint      cycle = 0;
  int          extra_tokens = 0;
  int          mutant_depth = 0;
  bit          queue_differs = 0;
  bit          block_differs = 0;
  int          blocks = 0;
  bit          block_seen = 0;
  longint      block_end = 0;
  longint      block_margin = -1;
  bit          trace = $test$plusargs("survivor_trace");
  logic        trace_block = 0;
  logic [1:0]  trace_known = 0;
  logic [1:0]  trace_active = 0;

  function automatic bit droppable(logic [TOKEN_BITS-1:0] token);
    logic bank = token[BANK];
    return !context_active[bank] || context_discard[bank] || (context_ref_known[bank] && !context_has_ref[bank]);
  endfunction

  always @(posedge clk) begin
    entry_t arriving;
    entry_t head;
    bit     from_queue;
    bit     accept;
    bit     present;
    bit     drop;
    bit     issue;
    bit     eligible;

    cycle++;
    if (rst) begin
      mutant_queue.delete();
    end else begin
      // mutant queue
      arriving = '{seg_token, seg_ref_i, seg_ref_q};
      arriving.token[TOKEN_BITS-1] = 1'b1;
      accept = seg_valid && !seg_discard;
      from_queue = mutant_queue.size() > 0;
      head = from_queue ? mutant_queue[0] : arriving;
      present = from_queue || accept;
      drop = present && droppable(head.token);
      issue = present && !drop && context_ref_known[head.token[BANK]] && !end_block
              && (!head.token[FULL] || spacing_count == 0);

      if (!queue_differs && (issue != head_issue
                             || (issue && (head.token != head_token || head.ref_i != head_ref_i
                                           || head.ref_q != head_ref_q)))) begin
        queue_differs = 1;
        $display("SURVIVOR queue_mutant differs at cycle %0d: issues %0b %h, the design %0b %h",
                 cycle, issue, head.token, head_issue, head_token);
      end
      if (from_queue && (drop || issue))
        void'(mutant_queue.pop_front());
      if (accept && (from_queue || !(drop || issue))) begin
        mutant_queue.push_back(arriving);
        if (!seg_token[TOKEN_BITS-1])
          extra_tokens++;
      end
      if (mutant_queue.size() > mutant_depth)
        mutant_depth = mutant_queue.size();
      if (!queue_differs && mutant_queue.size() > QUEUE_DEPTH) begin
        queue_differs = 1;
        $display("SURVIVOR queue_mutant differs at cycle %0d: %0d tokens in a queue of %0d",
                 cycle, mutant_queue.size(), QUEUE_DEPTH);
      end

      if (trace) begin
        if (seg_valid)
          $display("TRACE %0d seg bank %0d index %0d accept %0b queue %0d known %b has %b", cycle, seg_token[BANK],
                   seg_token[8:6], seg_token[TOKEN_BITS-1], queue_count, context_ref_known, context_has_ref);
        if (head_issue)
          $display("TRACE %0d issue bank %0d index %0d last %0b queue %0d", cycle, head_token[BANK], head_token[8:6],
                   head_token[TOKEN_BITS-3], queue_count);
        if (end_block !== trace_block)
          $display("TRACE %0d end_block %0b", cycle, end_block);
        if (context_ref_known !== trace_known)
          $display("TRACE %0d ref known %b has %b active %b", cycle, context_ref_known, context_has_ref, context_active);
        if (context_active !== trace_active)
          $display("TRACE %0d active %b", cycle, context_active);
        trace_block = end_block;
        trace_known = context_ref_known;
        trace_active = context_active;
      end

      // end_block
      eligible = head_present && !head_drop && context_ref_known[head_token[BANK]]
                 && (!head_token[FULL] || spacing_count == 0);
      if (end_block && eligible && !block_differs) begin
        block_differs = 1;
        $display("SURVIVOR block_mutant differs at cycle %0d: end_block holds token %h", cycle, head_token);
      end
      if (end_block) begin
        block_seen = 1;
        block_end = cycle;
      end else if (block_seen && eligible) begin
        blocks++;
        if (block_margin < 0 || cycle - block_end < block_margin)
          block_margin = cycle - block_end;
        block_seen = 0;
      end
    end
  end

  final begin
    $display("SURVIVOR queue_mutant %0d tokens more than the design queued, deepest queue %0d of %0d",
             extra_tokens, mutant_depth, QUEUE_DEPTH);
    if (blocks > 0)
      $display("SURVIVOR block_mutant %0d tokens after a block, the nearest %0d cycles after it ended",
               blocks, block_margin);
    else
      $display("SURVIVOR block_mutant no token after a block");
    if (!queue_differs)
      $display("SURVIVOR queue_mutant same");
    if (!block_differs)
      $display("SURVIVOR block_mutant same");
  end

endmodule

// entering_first stuck at 1 as the enable of active_carrier: the register would take start_delay_carrier[4]
// in every cycle. Its only reader is the code refill address at a boundary.
module cid_carrier_probe (
  input logic       clk,
  input logic       entering_first,
  input logic       refill,
  input logic       start_valid,
  input logic [3:1] start_delay,
  input logic [3:0] start_delay_carrier_last,
  input logic [3:0] active_carrier
);

  logic [3:0] mutant_carrier;
  int         refills = 0;
  bit         differs = 0;
  longint     cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (refill && !entering_first && !start_valid && !start_delay[1]) begin
      refills++;
      if (mutant_carrier != active_carrier && !differs) begin
        differs = 1;
        $display("SURVIVOR carrier_mutant differs at cycle %0d: refill of carrier %0d, the mutant's %0d",
                 cycle, active_carrier, mutant_carrier);
      end
    end
    mutant_carrier <= start_delay_carrier_last;
  end

  final begin
    $display("SURVIVOR carrier_mutant %0d refills at a boundary compared", refills);
    if (!differs)
      $display("SURVIVOR carrier_mutant same");
  end

endmodule

bind cid_realign cid_queue_probe u_queue_probe (
  .clk(clk),
  .rst(rst),
  .seg_valid(seg_valid),
  .seg_discard(seg_discard),
  .seg_token(seg_token),
  .seg_ref_i(seg_ref_i),
  .seg_ref_q(seg_ref_q),
  .head_issue(head_issue),
  .head_token(head_token),
  .head_ref_i(head_ref_i),
  .head_ref_q(head_ref_q),
  .head_present(head_present),
  .head_drop(head_drop),
  .queue_count(queue_count),
  .end_block(end_block),
  .spacing_count(spacing_count),
  .context_active(context_active),
  .context_discard(context_discard),
  .context_ref_known(context_ref_known),
  .context_has_ref(context_has_ref)
);

bind cid_correlator cid_carrier_probe u_carrier_probe (
  .clk(clk),
  .entering_first(entering_first),
  .refill(refill),
  .start_valid(start_valid),
  .start_delay(start_delay),
  .start_delay_carrier_last(start_delay_carrier[4]),
  .active_carrier(active_carrier)
);
