// Realignment of each snippet to its carrier's accumulated reference
// A snippet reads its reference at the reference lag from the combiner memories, once every earlier combine of
// its carrier has written that lag, and normalizes it to 16 bits. Each full segment's reference-lag partial then
// goes through a conjugate product and a CORDIC, and its phase is unwrapped and folded into the line fit as it
// arrives, so that the last segment leaves only two products and the loop update. The unit keeps each carrier's
// FREQ and PHASE words and hands every segment's rotation index to the combine.
module cid_realign (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // snippets from the front end
  input  logic               start_valid,
  input  logic               start_bank,
  input  logic [3:0]         start_carrier,
  input  logic [4:0]         start_ref_lag,
  input  logic               seg_valid,
  input  logic               seg_bank,
  input  logic [2:0]         seg_index,
  input  logic [6:0]         seg_length,
  input  logic               seg_last,
  input  logic signed [15:0] seg_ref_i,
  input  logic signed [15:0] seg_ref_q,
  input  logic               done_valid,
  input  logic               done_bank,
  input  logic               done_discard,
  input  logic [3:0]         done_segments,
  output logic [1:0]         bank_free,
  output logic [15:0]        carrier_pending,
  output logic [15:0][23:0]  carrier_freq,
  output logic [15:0][15:0]  carrier_phase,

  // registers
  input  logic [31:0]        floor,
  input  logic [15:0][7:0]   gains,
  input  logic               loop_wr_freq,
  input  logic               loop_wr_phase,
  input  logic [3:0]         loop_wr_carrier,
  input  logic [23:0]        loop_wr_data,

  // reference reads through the combiner
  output logic               ref_read_req,
  output logic [8:0]         ref_read_address,
  input  logic               ref_read_grant,
  input  logic               ref_data_valid,
  input  logic [31:0]        ref_data_i,
  input  logic [31:0]        ref_data_q,
  input  logic [15:0]        peak_combined,
  input  logic [31:0]        lag_written,

  // combine control
  output logic               combine_start,
  output logic               combine_bank,
  output logic [3:0]         combine_carrier,
  output logic [3:0]         combine_segments,
  output logic [7:0][7:0]    combine_index,
  input  logic               combine_done
);

  localparam int QUEUE_DEPTH = 8;
  // held segments enter one per 14 cycles, so that all of one segment's products are done before the next
  localparam int FULL_SPACING = 14;

  // CORDIC widths: x stays below 1.65 * sqrt(2) * 2^18, and y after each iteration keeps at least one bit
  // above the largest value the vectoring can reach
  localparam int X_WIDTH = 21;
  localparam int Y_WIDTH [15] = '{21, 21, 21, 19, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9};
  localparam logic [15:0] ATAN [15] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
  };

  typedef logic [3:0][7:0][15:0] step_table_t;

  function automatic step_table_t make_angle_steps();
    step_table_t table_value;
    for (int stage = 0; stage < 4; stage++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        logic [15:0] sum;
        sum = '0;
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if (pattern[bit_index]) begin
            sum = sum + ATAN[3 * stage + bit_index];
          end else begin
            sum = sum - ATAN[3 * stage + bit_index];
          end
        end
        table_value[stage][pattern] = sum;
      end
    end
    return table_value;
  endfunction

  localparam step_table_t ANGLE_STEP = make_angle_steps();

  // Radix-4 Booth product: eight rows instead of sixteen. Each row is taken as an unsigned number 2^19 above
  // its signed value, so that no sign extension is summed, and the offsets come back as one constant.
  function automatic logic signed [33:0] booth_product(logic signed [15:0] multiplier,
                                                     logic signed [17:0] multiplicand);
    logic [16:0] digits;
    logic [19:0] single;
    logic [19:0] double;
    logic [33:0] sum;

    digits = {multiplier, 1'b0};
    single = 20'(multiplicand);
    double = single << 1;
    sum = '0;
    for (int row = 0; row < 8; row++) begin
      sum = sum - (34'd1 << (19 + 2 * row));
    end
    for (int row = 0; row < 8; row++) begin
      logic [2:0] group;
      logic [19:0] selected;

      group = digits[2 * row +: 3];
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: selected = single;
        3'b011, 3'b100: selected = double;
        default: selected = '0;
      endcase
      if (group[2]) begin
        selected = ~selected;
      end
      sum = sum + (34'({!selected[19], selected[18:0]}) << (2 * row)) + (34'(group[2]) << (2 * row));
    end
    return signed'(sum);
  endfunction

  // fit constants by full-segment count F (index F - 1)
  localparam logic [17:0] RF [8] = '{
    18'd65536, 18'd32768, 18'd21845, 18'd16384, 18'd13107, 18'd10923, 18'd9362, 18'd8192
  };
  localparam logic [17:0] RQ [8] = '{
    18'd0, 18'd32768, 18'd8192, 18'd3277, 18'd1638, 18'd936, 18'd585, 18'd390
  };
  // slope weight of the newest phase, k * RQ[k + 1] for segment k
  localparam logic [16:0] SLOPE_WEIGHT [8] = '{
    17'd0, 17'd32768, 17'd16384, 17'd9831, 17'd6552, 17'd4680, 17'd3510, 17'd2730
  };

  typedef struct packed {
    logic       valid;
    logic       full;
    logic       last;
    logic       bank;
    logic [2:0] index;
    logic [5:0] short_length;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic       full;
    logic       last;
    logic       bank;
    logic [5:0] short_length;
  } ending_t;

  // snippet contexts, one per partial bank
  logic [1:0]            context_active;
  logic [1:0]            context_pending;
  logic [1:0]            context_discard;
  logic [1:0]            context_wait;
  logic [1:0]            context_ref_asked;
  logic [1:0]            context_ref_known;
  logic [1:0]            context_has_ref;
  logic [1:0]            context_done;
  logic [1:0]            context_fit_done;
  logic [1:0]            context_combining;
  logic [1:0][3:0]       context_carrier;
  logic [1:0][4:0]       context_ref_lag;
  logic [1:0][3:0]       context_segments;
  logic signed [15:0]    context_ref_i [2];
  logic signed [15:0]    context_ref_q [2];
  logic [1:0][7:0][7:0]  context_index;
  logic                  newest_bank;

  logic [1:0]            wait_release;
  logic [1:0]            ref_candidate;
  logic                  ref_select;
  logic                  oldest_bank;
  logic                  combine_ready;

  // reference read and normalization
  logic                  ref_busy;
  logic                  ref_cancel;
  logic                  ref_bank;
  logic                  ref_combined;
  logic                  norm_valid;
  logic                  norm_cancel;
  logic                  norm_bank;
  logic                  norm_combined;
  // bits 31:1; a value's bit 0 is its magnitude's
  logic signed [31:1]    norm_value_i;
  logic signed [31:1]    norm_value_q;
  logic [31:0]           norm_abs_i;
  logic [31:0]           norm_abs_q;
  logic [31:0]           norm_bits;
  logic [4:0]            norm_shift;
  logic                  norm_has_ref;

  // segment queue
  token_t                queue_token [QUEUE_DEPTH];
  logic signed [15:0]    queue_ref_i [QUEUE_DEPTH];
  logic signed [15:0]    queue_ref_q [QUEUE_DEPTH];
  logic [2:0]            queue_read;
  logic [2:0]            queue_write;
  logic [3:0]            queue_count;
  logic                  seg_discard;
  logic                  seg_accept;
  token_t                seg_token;
  token_t                head_token;
  logic signed [15:0]    head_ref_i;
  logic signed [15:0]    head_ref_q;
  logic                  head_present;
  logic                  head_from_queue;
  logic                  head_drop;
  logic                  head_issue;
  logic                  queue_pop;
  logic                  queue_push;
  logic [3:0]            spacing_count;
  logic                  end_block;

  // conjugate product
  token_t                operand_token;
  token_t                product_token;
  token_t                select_token;
  logic signed [15:0]    multiplier_a1;
  logic signed [15:0]    multiplier_a2;
  logic signed [17:0]    multiplier_b1;
  logic signed [17:0]    multiplier_b2;
  logic signed [33:0]    product_first;
  logic signed [33:0]    product_second;
  logic signed [19:0]    conj_x;
  logic signed [35:0]    conj_y_sum;

  // CORDIC
  token_t                cordic_token [5];
  logic signed [X_WIDTH-1:0] cordic_x [5];
  logic signed [X_WIDTH-1:0] cordic_y [5];  // each stage's y, sign-extended from the bits that the stage keeps
  // Up to stage 2 the angle is the prerotation's sign in bit 15, plus at stage 2 one of the eight steps of stage 0's
  // directions, so those stages keep the sign and the directions, and only stages 3 and 4 keep the angle.
  logic                  cordic_sign [3];
  logic [2:0]            cordic_first_direction;
  logic [15:0]           cordic_angle_2;
  logic [15:0]           cordic_z [3:4];
  logic [2:0]            cordic_direction [4];
  logic signed [X_WIDTH-1:0] iteration_x [14];
  logic signed [X_WIDTH-1:0] iteration_y [15];
  logic signed [X_WIDTH-1:0] result_x [13];
  logic signed [X_WIDTH-1:0] result_y [14];
  logic [14:0]           direction;
  logic [15:0]           phase_step;

  // line fit
  token_t                fit_token;
  token_t                update_token;
  ending_t               apply_token;
  logic signed [15:0]    step_operand;
  logic [15:0]           theta_last;
  logic signed [19:0]    unwrapped;
  logic signed [21:0]    phase_sum;
  logic signed [21:0]    phase_sum_before;
  logic signed [23:0]    weighted_sum;
  logic signed [21:0]    sum_ahead;
  logic signed [21:0]    sum_ahead_next;
  logic signed [24:0]    slope_ahead;
  logic [2:0]            fit_index;
  logic signed [31:0]    slope_ahead_weighted;
  logic signed [35:0]    sum_ahead_weighted;
  logic [4:0]            precompute;
  logic signed [24:0]    slope_ahead_next;
  logic signed [31:0]    candidate_slope;
  logic signed [35:8]    candidate_mean;
  logic [3:0]            candidate_full;
  logic signed [31:0]    slope_full;
  logic signed [35:8]    mean_full;
  logic [23:0]           index_base;

  // loop update
  logic [23:0]           shadow_freq;
  logic [15:0]           shadow_phase;
  logic [7:0]            shadow_gains;
  logic                  update_now;
  logic                  update_freq;
  logic [3:0]            update_carrier;
  logic signed [18:0]    freq_step;
  logic signed [24:0]    freq_sum;
  logic [23:0]           freq_next;
  logic [15:0]           phase_next;
  logic                  held_freq_valid;
  logic                  held_phase_valid;
  logic [3:0]            held_carrier;
  logic [23:0]           held_data;
  logic                  ring_freq_apply;
  logic                  ring_phase_apply;
  logic [3:0]            ring_apply_carrier;
  logic [23:0]           ring_apply_data;
  logic [23:0]           freq_data;
  logic [15:0]           phase_data;
  logic [15:0]           freq_load;
  logic [15:0]           phase_load;
  logic [15:0]           freq_clock;
  logic [15:0]           phase_clock;

  // segment index computation
  logic                  index_active;
  logic                  index_bank;
  logic [3:0]            index_full;
  logic [5:0]            index_short;
  logic [3:0]            index_segments;
  logic [3:0]            index_issue;
  logic                  index_operand_valid;
  logic [2:0]            index_operand_segment;
  logic                  index_product_valid;
  logic [2:0]            index_product_segment;
  logic                  index_last;
  logic signed [10:0]    index_offset;
  logic [7:0]            index_fit;

  // bank and carrier status
  always_comb begin
    bank_free = ~context_active;
    carrier_pending = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (context_active[bank] && context_pending[bank]) begin
        carrier_pending[context_carrier[bank]] = 1'b1;
      end
    end
  end

  // waits on the previous snippet of the carrier
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      wait_release[bank] = !context_active[1 - bank]
                           || context_discard[1 - bank]
                           || (context_combining[1 - bank] && lag_written[context_ref_lag[bank]]);
    end
  end

  // reference read request, older snippet first
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ref_candidate[bank] = context_active[bank]
                            && (!context_wait[bank] || wait_release[bank])
                            && !context_ref_asked[bank]
                            && !context_discard[bank];
    end
    if (&ref_candidate) begin
      ref_select = !newest_bank;
    end else begin
      ref_select = ref_candidate[1];
    end
    ref_read_req = |ref_candidate && !ref_busy;
    ref_read_address = {context_carrier[ref_select], context_ref_lag[ref_select]};
  end

  // combine start, strictly in start order
  always_comb begin
    if (&context_active) begin
      oldest_bank = !newest_bank;
    end else begin
      oldest_bank = context_active[1];
    end
    combine_ready = context_active[oldest_bank]
                    && context_done[oldest_bank]
                    && context_fit_done[oldest_bank]
                    && !context_discard[oldest_bank]
                    && !(|context_combining);
    combine_index = context_index[combine_bank];
  end

  // normalization
  always_comb begin
    norm_bits = norm_abs_i | norm_abs_q;
    norm_shift = '0;
    for (int bit_index = 15; bit_index < 32; bit_index++) begin
      if (norm_bits[bit_index]) begin
        norm_shift = 5'(bit_index - 14);
      end
    end
    norm_has_ref = norm_combined && {1'b0, norm_abs_i} + {1'b0, norm_abs_q} >= {1'b0, floor};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_busy <= 1'b0;
      ref_cancel <= 1'b0;
      ref_bank <= 1'b0;
      ref_combined <= 1'b0;
      norm_valid <= 1'b0;
      norm_cancel <= 1'b0;
      norm_bank <= 1'b0;
      norm_combined <= 1'b0;
    end else begin
      if (ref_read_req && ref_read_grant) begin
        ref_busy <= 1'b1;
        ref_cancel <= 1'b0;
        ref_bank <= ref_select;
        ref_combined <= peak_combined[context_carrier[ref_select]]
                        || (|context_combining && context_carrier[combine_bank] == context_carrier[ref_select]);
      end else if (ref_busy && ((start_valid && start_bank == ref_bank)
                                || (done_valid && done_discard && done_bank == ref_bank))) begin
        ref_cancel <= 1'b1;
      end
      norm_valid <= ref_data_valid;
      if (ref_data_valid) begin
        norm_bank <= ref_bank;
        norm_combined <= ref_combined;
        norm_cancel <= ref_cancel
                       || (start_valid && start_bank == ref_bank)
                       || (done_valid && done_discard && done_bank == ref_bank);
      end else if (norm_valid) begin
        ref_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_data_valid) begin
      norm_value_i <= ref_data_i[31:1];
      norm_value_q <= ref_data_q[31:1];
      norm_abs_i <= ref_data_i[31] ? 32'(-ref_data_i) : ref_data_i;
      norm_abs_q <= ref_data_q[31] ? 32'(-ref_data_q) : ref_data_q;
    end
  end

  // segment queue
  always_comb begin
    seg_discard = seg_last && seg_index == 3'd0 && seg_length != 7'd64;
    seg_accept = seg_valid
                 && !seg_discard
                 && !(context_ref_known[seg_bank] && !context_has_ref[seg_bank]);
    seg_token.valid = seg_accept;
    seg_token.full = seg_length == 7'd64;
    seg_token.last = seg_last;
    seg_token.bank = seg_bank;
    seg_token.index = seg_index;
    seg_token.short_length = seg_length[5:0];

    head_from_queue = queue_count != 4'd0;
    if (head_from_queue) begin
      head_token = queue_token[queue_read];
      head_ref_i = queue_ref_i[queue_read];
      head_ref_q = queue_ref_q[queue_read];
    end else begin
      head_token = seg_token;
      head_ref_i = seg_ref_i;
      head_ref_q = seg_ref_q;
    end
    head_present = head_from_queue || seg_accept;

    head_drop = head_present
                && (!context_active[head_token.bank]
                    || context_discard[head_token.bank]
                    || (context_ref_known[head_token.bank] && !context_has_ref[head_token.bank]));
    head_issue = head_present
                 && !head_drop
                 && context_ref_known[head_token.bank]
                 && !end_block
                 && (!head_token.full || spacing_count == '0);
    queue_pop = head_from_queue && (head_drop || head_issue);
    queue_push = seg_accept && (head_from_queue || !(head_drop || head_issue));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      spacing_count <= '0;
      end_block <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      queue_count <= queue_count + {3'b000, queue_push} - {3'b000, queue_pop};
      if (head_issue && head_token.full) begin
        spacing_count <= 4'(FULL_SPACING - 1);
      end else if (spacing_count != '0) begin
        spacing_count <= spacing_count - 4'd1;
      end
      if (head_issue && head_token.last) begin
        end_block <= 1'b1;
      end else if (index_product_valid && index_last) begin
        end_block <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_token[queue_write] <= seg_token;
      queue_ref_i[queue_write] <= seg_ref_i;
      queue_ref_q[queue_write] <= seg_ref_q;
    end
  end

  // conjugate product, two multipliers over two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_token <= '0;
      product_token <= '0;
      select_token <= '0;
    end else begin
      operand_token <= head_issue ? head_token : '0;
      product_token <= operand_token;
      select_token <= product_token;
    end
  end

  always_ff @(posedge clk) begin
    if (product_token.valid && product_token.full) begin
      conj_x <= 20'((35'(product_first) + 35'(product_second)) >>> 13);
    end
  end

  // shared multipliers, for the conjugate product, the phase step, the running fit terms and the indices;
  // the wide operands go in as 11-bit halves on both multipliers at once
  always_ff @(posedge clk) begin
    if (head_issue && head_token.full) begin
      multiplier_a1 <= head_ref_i;
      multiplier_a2 <= head_ref_q;
      multiplier_b1 <= 18'(context_ref_i[head_token.bank]);
      multiplier_b2 <= 18'(context_ref_q[head_token.bank]);
    end else if (operand_token.valid && operand_token.full) begin
      multiplier_a1 <= multiplier_a2;
      multiplier_a2 <= multiplier_a1;
    end else if (cordic_token[4].valid && cordic_token[4].full) begin
      multiplier_a1 <= phase_step;
      multiplier_a2 <= phase_step;
      multiplier_b1 <= 18'(SLOPE_WEIGHT[cordic_token[4].index]);
      multiplier_b2 <= RF[cordic_token[4].index];
    end else if (update_now) begin
      multiplier_a1 <= {5'd0, candidate_slope[17:7]};
      multiplier_a2 <= 16'(candidate_slope >>> 18);
      multiplier_b1 <= 18'(index_offset);
      multiplier_b2 <= 18'(index_offset);
    end else if (index_active) begin
      multiplier_b1 <= 18'(index_offset);
      multiplier_b2 <= 18'(index_offset);
    end else if (precompute[0]) begin
      multiplier_a1 <= {5'd0, sum_ahead_next[10:0]};
      multiplier_a2 <= 16'(sum_ahead_next >>> 11);
      multiplier_b1 <= RF[fit_index + 3'd1];
      multiplier_b2 <= RF[fit_index + 3'd1];
    end else if (precompute[2]) begin
      multiplier_a1 <= {5'd0, slope_ahead[10:0]};
      multiplier_a2 <= 16'(slope_ahead >>> 11);
      multiplier_b1 <= RQ[fit_index + 3'd1];
      multiplier_b2 <= RQ[fit_index + 3'd1];
    end
    product_first <= booth_product(multiplier_a1, multiplier_b1);
    product_second <= booth_product(multiplier_a2, multiplier_b2);
  end

  // prerotation into the right half plane: minus y is formed before the shift by 13, so that it equals the
  // negated shifted y
  always_comb begin
    logic signed [35:0] minuend;
    logic signed [35:0] subtrahend;

    minuend = conj_x[19] ? 36'(product_second) : 36'(product_first);
    subtrahend = conj_x[19] ? 36'(product_first) : 36'(product_second);
    conj_y_sum = minuend + ~subtrahend + {22'd0, conj_x[19], 12'd0, !conj_x[19]};
  end

  // CORDIC, three iterations a stage
  for (genvar iteration = 0; iteration < 15; iteration++) begin : g_iteration
    localparam int STAGE = iteration / 3;
    localparam int WIDTH = Y_WIDTH[iteration];

    if (iteration % 3 == 0) begin : g_from_stage
      assign iteration_x[iteration] = cordic_x[STAGE];
      assign iteration_y[iteration] = cordic_y[STAGE];
    end else if (iteration < 14) begin : g_from_previous
      assign iteration_x[iteration] = result_x[iteration - 1];
      assign iteration_y[iteration] = result_y[iteration - 1];
    end else begin : g_last
      assign iteration_y[iteration] = result_y[iteration - 1];
    end

    assign direction[iteration] = !iteration_y[iteration][X_WIDTH-1];

    // Both outcomes are added up before the direction is known, so that the direction, the sign of the
    // previous iteration's result, only drives the selects and stays off the adder chain. The selects are
    // written as AND-OR because synthesis would otherwise share one adder behind a multiplexer.
    if (iteration < 14) begin : g_rotate_y
      logic [WIDTH-1:0] x_shifted;
      logic [WIDTH-1:0] y_decreased;
      logic [WIDTH-1:0] y_increased;

      assign x_shifted = WIDTH'(iteration_x[iteration] >>> iteration);
      assign y_decreased = iteration_y[iteration][WIDTH-1:0] - x_shifted;
      assign y_increased = iteration_y[iteration][WIDTH-1:0] + x_shifted;
      assign result_y[iteration] = X_WIDTH'(signed'((y_decreased & {WIDTH{direction[iteration]}})
                                                    | (y_increased & {WIDTH{!direction[iteration]}})));
    end

    if (iteration < 13) begin : g_rotate_x
      logic [X_WIDTH-1:0] y_shifted;
      logic [X_WIDTH-1:0] x_increased;
      logic [X_WIDTH-1:0] x_decreased;

      assign y_shifted = iteration_y[iteration] >>> iteration;
      assign x_increased = iteration_x[iteration] + y_shifted;
      assign x_decreased = iteration_x[iteration] - y_shifted;
      assign result_x[iteration] = (x_increased & {X_WIDTH{direction[iteration]}})
                                   | (x_decreased & {X_WIDTH{!direction[iteration]}});
    end
  end

  // last stage: the step from the previous phase is formed for each outcome of the final two iterations, in
  // parallel with them, and picked by their directions
  always_comb begin
    logic [15:0] phase_base;
    logic [15:0] candidate [4];

    phase_base = cordic_z[4]
                 + ANGLE_STEP[3][cordic_direction[3]]
                 + (direction[12] ? ATAN[12] : -ATAN[12]);
    if (cordic_token[4].index != 3'd0) begin
      phase_base = phase_base - theta_last;
    end
    for (int outcome = 0; outcome < 4; outcome++) begin
      candidate[outcome] = phase_base
                           + (outcome[0] ? ATAN[13] : -ATAN[13])
                           + (outcome[1] ? ATAN[14] : -ATAN[14]);
    end
    phase_step = candidate[{direction[14], direction[13]}];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        cordic_token[stage] <= '0;
      end
    end else begin
      cordic_token[0] <= select_token;
      for (int stage = 1; stage < 5; stage++) begin
        cordic_token[stage] <= cordic_token[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cordic_x[0] <= conj_x[19] ? X_WIDTH'(-conj_x) : X_WIDTH'(conj_x);
    cordic_sign[0] <= conj_x[19];
    for (int stage = 1; stage < 5; stage++) begin
      cordic_x[stage] <= result_x[3 * stage - 1];
      cordic_direction[stage - 1] <= direction[3 * stage - 1 -: 3];
    end
    cordic_sign[1] <= cordic_sign[0];
    cordic_sign[2] <= cordic_sign[1];
    cordic_first_direction <= cordic_direction[0];
    cordic_z[3] <= cordic_angle_2 + ANGLE_STEP[1][cordic_direction[1]];
    cordic_z[4] <= cordic_z[3] + ANGLE_STEP[2][cordic_direction[2]];
  end

  assign cordic_angle_2 = {cordic_sign[2], 15'd0} + ANGLE_STEP[0][cordic_first_direction];

  // Each stage keeps the bits of y that the iteration before it formed (Y_WIDTH), since the bits above always equal
  // its top bit, and is sign-extended where it is read.
  for (genvar stage = 0; stage < 5; stage++) begin : g_cordic_y
    localparam int KEPT = stage == 0 ? X_WIDTH : Y_WIDTH[3 * stage - 1];

    logic signed [KEPT-1:0] kept;

    if (stage == 0) begin : g_prerotated
      always_ff @(posedge clk) begin
        kept <= KEPT'(conj_y_sum >>> 13);
      end
    end else begin : g_iterated
      always_ff @(posedge clk) begin
        kept <= result_y[3 * stage - 1][KEPT-1:0];
      end
    end

    assign cordic_y[stage] = X_WIDTH'(kept);
  end

  // phase step of each full segment
  always_ff @(posedge clk) begin
    if (cordic_token[4].valid && cordic_token[4].full) begin
      step_operand <= phase_step;
    end
  end

  // running fit terms
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_token <= '0;
      update_token <= '0;
      apply_token <= '0;
      precompute <= '0;
      fit_index <= '0;
    end else begin
      fit_token <= cordic_token[4];
      update_token <= fit_token;
      apply_token.valid <= update_token.valid;
      apply_token.full <= update_token.full;
      apply_token.last <= update_token.last;
      apply_token.bank <= update_token.bank;
      apply_token.short_length <= update_token.short_length;
      precompute <= {precompute[3:0], fit_token.valid && fit_token.full && !fit_token.last};
      if (fit_token.valid && fit_token.full) begin
        fit_index <= fit_token.index;
      end
    end
  end

  always_comb begin
    sum_ahead_next = phase_sum + 22'(unwrapped);
    slope_ahead_next = 25'(weighted_sum) * 25'sd2 - 25'(phase_sum_before) * 25'(signed'({1'b0, fit_index} + 4'd1));
  end

  always_ff @(posedge clk) begin
    if (fit_token.valid && fit_token.full) begin
      if (fit_token.index == 3'd0) begin
        unwrapped <= 20'(step_operand);
        theta_last <= step_operand;
        phase_sum <= 22'(step_operand);
        phase_sum_before <= '0;
      end else begin
        unwrapped <= unwrapped + 20'(step_operand);
        theta_last <= theta_last + step_operand;
        phase_sum <= sum_ahead + 22'(step_operand);
        phase_sum_before <= phase_sum;
      end
    end
    if (update_token.valid && update_token.full) begin
      if (update_token.index == 3'd0) begin
        weighted_sum <= '0;
      end else begin
        weighted_sum <= weighted_sum + 24'(unwrapped * signed'({1'b0, update_token.index}));
      end
    end
    if (precompute[0]) begin
      sum_ahead <= sum_ahead_next;
    end
    if (precompute[1]) begin
      slope_ahead <= slope_ahead_next;
    end
    if (precompute[2]) begin
      sum_ahead_weighted <= (36'(product_second) <<< 11) + 36'(product_first);
    end
    if (precompute[4]) begin
      slope_ahead_weighted <= 32'((product_second <<< 11) + product_first);
    end
  end

  // slope and mean of the line fit
  always_comb begin
    if (update_token.index == 3'd0) begin
      slope_full = 32'(product_first);
      mean_full = 28'(product_second >>> 8);
    end else begin
      slope_full = 32'(product_first) + slope_ahead_weighted;
      mean_full = 28'((36'(product_second) + sum_ahead_weighted) >>> 8);
    end
  end

  // loop update from the sums of the last full segment, a cycle after them
  always_comb begin
    update_now = apply_token.valid && apply_token.last && context_has_ref[apply_token.bank];
    update_freq = update_now && candidate_full >= 4'd2;
  end

  always_ff @(posedge clk) begin
    if (update_token.valid && update_token.full) begin
      candidate_slope <= slope_full;
      candidate_mean <= mean_full;
      candidate_full <= {1'b0, update_token.index} + 4'd1;
    end
    index_base <= candidate_mean[31:8] + 24'd32896;
  end

  // loop update
  always_comb begin
    logic [3:0] gain_freq;
    logic [3:0] gain_phase;
    logic signed [18:0] slope_scaled;
    logic signed [19:0] mean_scaled;

    gain_freq = shadow_gains[3:0];
    gain_phase = shadow_gains[7:4];
    slope_scaled = candidate_slope[31:13];
    mean_scaled = candidate_mean[35:16];
    freq_step = slope_scaled >>> gain_freq;
    freq_sum = 25'(signed'(shadow_freq)) + 25'(freq_step);
    if (freq_sum[24] != freq_sum[23]) begin
      freq_next = freq_sum[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      freq_next = freq_sum[23:0];
    end
    phase_next = shadow_phase + 16'(mean_scaled >>> gain_phase);
  end

  // ring writes that meet an update of another carrier wait one cycle
  always_comb begin
    ring_freq_apply = 1'b0;
    ring_phase_apply = 1'b0;
    ring_apply_carrier = loop_wr_carrier;
    ring_apply_data = loop_wr_data;
    if (held_freq_valid || held_phase_valid) begin
      ring_freq_apply = held_freq_valid && !update_now;
      ring_phase_apply = held_phase_valid && !update_now;
      ring_apply_carrier = held_carrier;
      ring_apply_data = held_data;
    end else if (!update_now) begin
      ring_freq_apply = loop_wr_freq;
      ring_phase_apply = loop_wr_phase;
    end

    freq_data = update_now ? freq_next : ring_apply_data;
    phase_data = update_now ? phase_next : ring_apply_data[15:0];
    if (rst) begin
      freq_data = '0;
      phase_data = '0;
    end
    for (int carrier = 0; carrier < 16; carrier++) begin
      freq_load[carrier] = rst
                           || (update_freq && update_carrier == 4'(carrier))
                           || (ring_freq_apply && ring_apply_carrier == 4'(carrier));
      phase_load[carrier] = rst
                            || (update_now && update_carrier == 4'(carrier))
                            || (ring_phase_apply && ring_apply_carrier == 4'(carrier));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_freq_valid <= 1'b0;
      held_phase_valid <= 1'b0;
    end else begin
      if (held_freq_valid || held_phase_valid) begin
        if (!update_now) begin
          held_freq_valid <= loop_wr_freq;
          held_phase_valid <= loop_wr_phase;
          held_carrier <= loop_wr_carrier;
          held_data <= loop_wr_data;
        end
      end else begin
        held_freq_valid <= update_now && loop_wr_freq && loop_wr_carrier != update_carrier;
        held_phase_valid <= update_now && loop_wr_phase && loop_wr_carrier != update_carrier;
        held_carrier <= loop_wr_carrier;
        held_data <= loop_wr_data;
      end
    end
  end

  // carrier, gains and words as they will stand when the update reads them
  always_ff @(posedge clk) begin
    if (update_token.valid) begin
      logic [3:0] carrier;
      carrier = context_carrier[update_token.bank];
      update_carrier <= carrier;
      shadow_gains <= gains[carrier];
      shadow_freq <= carrier_freq[carrier];
      shadow_phase <= carrier_phase[carrier];
      if (ring_freq_apply && ring_apply_carrier == carrier) begin
        shadow_freq <= ring_apply_data;
      end
      if (ring_phase_apply && ring_apply_carrier == carrier) begin
        shadow_phase <= ring_apply_data[15:0];
      end
    end
  end

  // FREQ and PHASE words, loaded through clock gates
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_carrier_word
    cid_clock_gate u_freq_gate (
      .clk       (clk),
      .enable    (freq_load[carrier]),
      .scan_en   (scan_en),
      .gated_clk (freq_clock[carrier])
    );

    cid_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (phase_load[carrier]),
      .scan_en   (scan_en),
      .gated_clk (phase_clock[carrier])
    );

    logic [23:0] freq_word;
    logic [15:0] phase_word;

    always_ff @(posedge freq_clock[carrier]) begin
      freq_word <= freq_data;
    end

    always_ff @(posedge phase_clock[carrier]) begin
      phase_word <= phase_data;
    end

    assign carrier_freq[carrier] = freq_word;
    assign carrier_phase[carrier] = phase_word;
  end

  // rotation index of each segment
  always_comb begin
    logic [3:0] segment;
    logic [3:0] full_count;
    logic [5:0] short_length;
    logic [4:0] centre;

    segment = update_now ? 4'd0 : index_issue;
    full_count = update_now ? candidate_full : index_full;
    short_length = update_now ? apply_token.short_length : index_short;
    centre = {segment, 1'b0} - {1'b0, full_count} + 5'd1;
    if (segment < full_count) begin
      index_offset = {signed'(centre), 6'd0};
    end else begin
      index_offset = signed'({1'b0, full_count, 6'd0} + {5'd0, short_length});
    end
    index_fit = 8'((index_base + 24'(product_second <<< 4) + 24'(product_first >>> 7)) >> 16);
    index_last = {1'b0, index_product_segment} == index_segments - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_active <= 1'b0;
      index_issue <= '0;
      index_operand_valid <= 1'b0;
      index_product_valid <= 1'b0;
    end else begin
      index_operand_valid <= update_now || (index_active && index_issue != index_segments);
      index_product_valid <= index_operand_valid;
      if (update_now) begin
        index_active <= 1'b1;
        index_issue <= 4'd1;
      end else if (index_active && index_issue != index_segments) begin
        index_issue <= index_issue + 4'd1;
      end
      if (index_product_valid && index_last) begin
        index_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_now) begin
      index_bank <= apply_token.bank;
      index_full <= candidate_full;
      index_short <= apply_token.full ? 6'd0 : apply_token.short_length;
      index_segments <= candidate_full + {3'b000, !apply_token.full};
    end
    index_operand_segment <= update_now ? 3'd0 : index_issue[2:0];
    index_product_segment <= index_operand_segment;
  end

  // contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      context_active <= '0;
      context_pending <= '0;
      context_discard <= '0;
      context_wait <= '0;
      context_ref_asked <= '0;
      context_ref_known <= '0;
      context_has_ref <= '0;
      context_done <= '0;
      context_fit_done <= '0;
      context_combining <= '0;
      newest_bank <= 1'b0;
      combine_start <= 1'b0;
      combine_bank <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (wait_release[bank]) begin
          context_wait[bank] <= 1'b0;
        end
      end

      if (ref_read_req && ref_read_grant) begin
        context_ref_asked[ref_select] <= 1'b1;
      end

      if (norm_valid && !norm_cancel) begin
        context_ref_known[norm_bank] <= 1'b1;
        context_has_ref[norm_bank] <= norm_has_ref;
        if (!norm_has_ref) begin
          context_pending[norm_bank] <= 1'b0;
          context_fit_done[norm_bank] <= 1'b1;
          context_index[norm_bank] <= '0;
        end
      end

      if (seg_valid && seg_discard) begin
        context_discard[seg_bank] <= 1'b1;
        context_pending[seg_bank] <= 1'b0;
      end

      if (update_now) begin
        context_pending[apply_token.bank] <= 1'b0;
      end

      if (index_product_valid) begin
        context_index[index_bank][index_product_segment] <= index_fit;
        if (index_last) begin
          context_fit_done[index_bank] <= 1'b1;
        end
      end

      if (done_valid) begin
        context_done[done_bank] <= 1'b1;
        context_segments[done_bank] <= done_segments;
        if (done_discard) begin
          context_active[done_bank] <= 1'b0;
          context_pending[done_bank] <= 1'b0;
        end
      end

      combine_start <= combine_ready;
      if (combine_ready) begin
        combine_bank <= oldest_bank;
        combine_carrier <= context_carrier[oldest_bank];
        combine_segments <= context_segments[oldest_bank];
        context_combining[oldest_bank] <= 1'b1;
      end

      if (combine_done) begin
        context_active[combine_bank] <= 1'b0;
        context_combining[combine_bank] <= 1'b0;
      end

      if (start_valid) begin
        context_active[start_bank] <= 1'b1;
        context_pending[start_bank] <= 1'b1;
        context_discard[start_bank] <= 1'b0;
        context_wait[start_bank] <= context_active[!start_bank]
                                    && !context_discard[!start_bank]
                                    && context_carrier[!start_bank] == start_carrier;
        context_ref_asked[start_bank] <= 1'b0;
        context_ref_known[start_bank] <= 1'b0;
        context_has_ref[start_bank] <= 1'b0;
        context_done[start_bank] <= 1'b0;
        context_fit_done[start_bank] <= 1'b0;
        context_combining[start_bank] <= 1'b0;
        context_carrier[start_bank] <= start_carrier;
        context_ref_lag[start_bank] <= start_ref_lag;
        newest_bank <= start_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid && !norm_cancel) begin
      context_ref_i[norm_bank] <= 16'(signed'({norm_value_i, norm_abs_i[0]}) >>> norm_shift);
      context_ref_q[norm_bank] <= 16'(signed'({norm_value_q, norm_abs_q[0]}) >>> norm_shift);
    end
  end

endmodule
