// Despreading of the derotated samples against the carrier's code at LAGS lags.
// A 64-chip code window shifts one chip a sample and takes a new code word every
// 32 samples, and each derotated sample is copied into one broadcast register
// for every eight lags, from which the lag accumulators and a shadow accumulator
// at the reference lag add it. At each segment close the accumulators are copied
// into one of two clock-gated dump sets, which are written to the snippet's
// partial bank one lag a cycle.
module cid_correlator #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,

  input  logic               start_valid,
  input  logic               start_bank,
  input  logic [3:0]         start_carrier,
  input  logic [4:0]         start_ref_lag,

  output logic               code_memory_enable,
  output logic               code_memory_write,
  output logic [7:0]         code_memory_address,
  output logic [31:0]        code_memory_write_data,
  input  logic [31:0]        code_memory_read_data,

  input  logic               code_req,
  input  logic               code_we,
  input  logic [7:0]         code_addr,
  input  logic [31:0]        code_wdata,
  output logic               code_ack,
  output logic [31:0]        code_rdata,

  output logic               seg_valid,
  output logic               seg_bank,
  output logic [2:0]         seg_index,
  output logic [6:0]         seg_length,
  output logic               seg_last,
  output logic [15:0]        seg_ref_i,
  output logic [15:0]        seg_ref_q,

  output logic               done_valid,
  output logic               done_bank,
  output logic               done_discard,
  output logic [3:0]         done_segments,

  output logic [1:0]         partial_we,
  output logic [7:0]         partial_waddr,
  output logic [31:0]        partial_wdata
);

  localparam int GROUPS = (LAGS + 7) / 8;
  localparam logic [4:0] LAST_LAG = 5'(LAGS - 1);

  logic [3:1]             start_delay;
  logic [4:1]             start_delay_bank;
  logic [4:1][3:0]        start_delay_carrier;
  logic [4:1][4:0]        start_delay_ref_lag;

  logic                   active_bank;
  logic [3:0]             active_carrier;
  logic [4:0]             active_ref_lag;
  logic [3:0]             active_next_word;

  logic                   entering_first;
  logic [8:0]             entering_index;
  logic                   boundary;
  logic                   newer_start;
  logic                   refill;
  logic                   own_next;
  logic                   ring_next;
  logic [7:0]             address_next;

  logic                   code_memory_select;
  logic                   code_own;
  logic                   code_ring;
  logic                   code_own_delayed;
  logic                   code_ring_read_delayed;
  logic                   code_word_clk;
  logic [31:0]            code_word;

  logic [63:0]            window;
  logic                   load_upper;
  logic [31:0]            window_upper_next;
  logic [31:0]            window_lower_next;
  logic [4:0]             ref_lag_next;
  logic                   ref_chip;

  logic [8:0]             sample_index;
  logic                   segment_start;
  logic                   reference_clear;
  logic                   segment_end;
  logic                   segment_last;

  logic signed [18:0]     lag_i [LAGS];
  logic signed [18:0]     lag_q [LAGS];
  logic signed [18:0]     reference_i;
  logic signed [18:0]     reference_q;

  logic                   close;
  logic [8:0]             close_index;
  logic                   close_last;
  logic                   close_bank;
  logic                   discard;
  logic                   load;
  logic [1:0]             load_set;

  logic                   set_select;
  logic [1:0]             set_full;
  logic [1:0]             set_bank;
  logic [1:0][2:0]        set_segment;
  logic [1:0]             set_last;
  logic                   dump_active;
  logic                   dump_set;
  logic [4:0]             dump_lag;
  logic                   dump_final;
  logic                   dump_switch;
  logic [18:0]            selected_i;
  logic [18:0]            selected_q;

  logic                   finished;
  logic                   finished_bank;
  logic [3:0]             finished_segments;
  logic                   discard_pending;
  logic                   discard_bank;
  logic                   discard_go;

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return {value[18], {15{~value[18]}}};
  endfunction

  // Start pipeline, aligned with the first sample's way through the derotator
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:1], start_valid};
    end
    start_delay_bank <= {start_delay_bank[3:1], start_bank};
    start_delay_carrier <= {start_delay_carrier[3:1], start_carrier};
    start_delay_ref_lag <= {start_delay_ref_lag[3:1], start_ref_lag};
  end

  // Sample entering the broadcast stage
  assign entering_first = sample_valid & sample_first;
  assign entering_index = sample_first ? 9'd0 : sample_index + 9'd1;
  assign boundary = sample_valid & ~sample_first & (entering_index[4:0] == 5'd0);

  // Code word reads
  // Words 0 and 1 are read in the two cycles after a start, and each word taken
  // into the window is replaced by the next one. Once a newer snippet has
  // started, the older one needs no further word, so its refill is dropped to
  // keep the port free for the start reads.
  assign newer_start = start_valid | start_delay[1] | start_delay[2] | start_delay[3];
  assign refill = (entering_first | boundary) & ~newer_start;
  assign own_next = start_valid | start_delay[1] | refill;
  assign ring_next = ~own_next & code_req & ~code_ring & ~code_ring_read_delayed;

  always_comb begin
    if (start_valid) begin
      address_next = {start_carrier, 4'd0};
    end else if (start_delay[1]) begin
      address_next = {start_delay_carrier[1], 4'd1};
    end else if (refill) begin
      address_next = entering_first ? {start_delay_carrier[4], 4'd2} : {active_carrier, active_next_word};
    end else begin
      address_next = code_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_memory_select <= 1'b0;
      code_memory_write <= 1'b0;
      code_own <= 1'b0;
      code_ring <= 1'b0;
      code_own_delayed <= 1'b0;
      code_ring_read_delayed <= 1'b0;
      code_ack <= 1'b0;
    end else begin
      code_memory_select <= own_next | ring_next;
      code_memory_write <= ring_next & code_we;
      code_own <= own_next;
      code_ring <= ring_next;
      code_own_delayed <= code_own;
      code_ring_read_delayed <= code_ring & ~code_memory_write;
      code_ack <= (code_ring & code_memory_write) | code_ring_read_delayed;
    end
    code_memory_address <= address_next;
    code_rdata <= code_memory_read_data;
  end

  // The macro is not enabled while the core is in reset. An access whose
  // strobes were registered at the edge at which the reset rises is then not
  // performed, which agrees with its acknowledge being lost to the reset.
  assign code_memory_enable = code_memory_select & ~rst;

  // The ring holds its write data until the acknowledge
  assign code_memory_write_data = code_wdata;

  // Code word capture, loaded only by the correlator's own reads
  cid_clock_gate u_code_word_gate (
    .clk(clk),
    .enable(code_own_delayed),
    .scan_en(scan_en),
    .gated_clk(code_word_clk)
  );

  always_ff @(posedge code_word_clk) begin
    code_word <= code_memory_read_data;
  end

  // Code window
  // Chip n + k of the snippet stands at window[k] while sample n is broadcast.
  // The upper half takes word 0 three cycles after the start, and the first
  // sample moves it down and takes word 1.
  assign load_upper = entering_first | boundary | start_delay[3];
  assign window_upper_next = load_upper ? code_word : (sample_valid ? {window[63], window[63:33]} : window[63:32]);
  assign window_lower_next = entering_first ? window[63:32] : (sample_valid ? window[32:1] : window[31:0]);
  assign ref_lag_next = entering_first ? start_delay_ref_lag[4] : active_ref_lag;

  always_ff @(posedge clk) begin
    window <= {window_upper_next, window_lower_next};
    ref_chip <= window_lower_next[ref_lag_next];
  end

  // Snippet context and sample count
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_index <= entering_index;
    end
    if (entering_first) begin
      active_bank <= start_delay_bank[4];
      active_carrier <= start_delay_carrier[4];
      active_ref_lag <= start_delay_ref_lag[4];
      active_next_word <= 4'd3;
    end else if (boundary) begin
      active_next_word <= active_next_word + 4'd1;
    end
  end

  // Broadcast copies, one for every eight lags
  // Each copy is kept so that synthesis does not merge the copies back into one register.
  assign segment_start = sample_valid & (entering_index[5:0] == 6'd0);

  for (genvar group = 0; group < GROUPS; group++) begin : g_broadcast
    logic signed [11:0] copy_i;
    logic signed [11:0] copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_i <= sample_i;
      copy_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    segment_last <= sample_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_end <= 1'b0;
    end else begin
      segment_end <= sample_valid & ((entering_index[5:0] == 6'd63) | sample_last);
    end
  end

  // Lag accumulators
  // A cycle without a sample adds zero, and the first sample of a segment
  // replaces the sum.
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic               chip;
    logic               clear;
    logic signed [18:0] accumulator_i;
    logic signed [18:0] accumulator_q;

    assign chip = window[lag];

    // A segment start flag for every lag, since each one loads 38 adder bits
    (* keep *)
    always_ff @(posedge clk) begin
      clear <= segment_start;
    end

    always_ff @(posedge clk) begin
      accumulator_i <= (clear ? 19'sd0 : accumulator_i) + (19'(g_broadcast[lag / 8].copy_i) ^ {19{chip}}) + 19'(chip);
      accumulator_q <= (clear ? 19'sd0 : accumulator_q) + (19'(g_broadcast[lag / 8].copy_q) ^ {19{chip}}) + 19'(chip);
    end

    assign lag_i[lag] = accumulator_i;
    assign lag_q[lag] = accumulator_q;
  end

  // Shadow accumulator at the reference lag
  (* keep *)
  always_ff @(posedge clk) begin
    reference_clear <= segment_start;
  end

  always_ff @(posedge clk) begin
    reference_i <= (reference_clear ? 19'sd0 : reference_i) + (19'(g_broadcast[0].copy_i) ^ {19{ref_chip}}) + 19'(ref_chip);
    reference_q <= (reference_clear ? 19'sd0 : reference_q) + (19'(g_broadcast[0].copy_q) ^ {19{ref_chip}}) + 19'(ref_chip);
  end

  // Segment close
  always_ff @(posedge clk) begin
    if (rst) begin
      close <= 1'b0;
    end else begin
      close <= segment_end;
    end
    close_index <= sample_index;
    close_last <= segment_last;
    close_bank <= active_bank;
  end

  assign discard = close_last & (close_index < 9'd63);
  assign load = close & ~discard;
  assign load_set[0] = load & ~set_select;
  assign load_set[1] = load & set_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= close;
    end
  end

  // Segment words, qualified by seg_valid
  always_ff @(posedge clk) begin
    seg_bank <= close_bank;
    seg_index <= close_index[8:6];
    seg_length <= {1'b0, close_index[5:0]} + 7'd1;
    seg_last <= close_last;
    seg_ref_i <= saturate16(reference_i);
    seg_ref_q <= saturate16(reference_q);
  end

  // Dump sets
  for (genvar set = 0; set < 2; set++) begin : g_dump
    logic               dump_clk;
    logic signed [18:0] dump_i [LAGS];
    logic signed [18:0] dump_q [LAGS];
    logic [LAGS-1:0]    select;
    logic [18:0]        selected_set_i;
    logic [18:0]        selected_set_q;

    cid_clock_gate u_dump_gate (
      .clk(clk),
      .enable(load_set[set]),
      .scan_en(scan_en),
      .gated_clk(dump_clk)
    );

    always_ff @(posedge dump_clk) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        dump_i[lag] <= lag_i[lag];
        dump_q[lag] <= lag_q[lag];
      end
    end

    // Lag selection as an AND-OR over one-hot select lines
    always_comb begin
      for (int lag = 0; lag < LAGS; lag++) begin
        select[lag] = dump_active && dump_set == 1'(set) && dump_lag == 5'(lag);
      end
    end

    always_comb begin
      selected_set_i = '0;
      selected_set_q = '0;
      for (int lag = 0; lag < LAGS; lag++) begin
        selected_set_i = selected_set_i | (dump_i[lag] & {19{select[lag]}});
        selected_set_q = selected_set_q | (dump_q[lag] & {19{select[lag]}});
      end
    end
  end

  assign selected_i = g_dump[0].selected_set_i | g_dump[1].selected_set_i;
  assign selected_q = g_dump[0].selected_set_q | g_dump[1].selected_set_q;

  // Dump order
  // The set loaded at a close is written from the next cycle, or right after
  // the set ahead of it.
  assign dump_final = dump_active & (dump_lag == LAST_LAG);
  assign dump_switch = set_full[~dump_set] | load;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_select <= 1'b0;
      set_full <= '0;
      dump_active <= 1'b0;
      dump_set <= 1'b0;
      dump_lag <= '0;
      partial_we <= '0;
      finished <= 1'b0;
      discard_pending <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (load) begin
        set_select <= ~set_select;
      end
      for (int set = 0; set < 2; set++) begin
        if (load_set[set]) begin
          set_full[set] <= 1'b1;
        end else if (dump_final && dump_set == 1'(set)) begin
          set_full[set] <= 1'b0;
        end
      end
      if (dump_final) begin
        dump_active <= dump_switch;
        dump_set <= ~dump_set;
        dump_lag <= '0;
      end else if (dump_active) begin
        dump_lag <= dump_lag + 5'd1;
      end else if (load) begin
        dump_active <= 1'b1;
        dump_set <= set_select;
        dump_lag <= '0;
      end
      partial_we <= dump_active ? (set_bank[dump_set] ? 2'b10 : 2'b01) : 2'b00;
      finished <= dump_final & set_last[dump_set];
      if (close & discard) begin
        discard_pending <= 1'b1;
      end else if (discard_go) begin
        discard_pending <= 1'b0;
      end
      done_valid <= finished | discard_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (load_set[set]) begin
        set_bank[set] <= close_bank;
        set_segment[set] <= close_index[8:6];
        set_last[set] <= close_last;
      end
    end
    partial_waddr <= {set_segment[dump_set], dump_lag};
    partial_wdata <= {saturate16(selected_q), saturate16(selected_i)};
    finished_bank <= set_bank[dump_set];
    finished_segments <= {1'b0, set_segment[dump_set]} + 4'd1;
    if (close & discard) begin
      discard_bank <= close_bank;
    end
  end

  // Done, in the order of the closes
  assign discard_go = discard_pending & ~dump_active & ~finished;

  always_ff @(posedge clk) begin
    if (finished) begin
      done_bank <= finished_bank;
      done_discard <= 1'b0;
      done_segments <= finished_segments;
    end else if (discard_go) begin
      done_bank <= discard_bank;
      done_discard <= 1'b1;
      done_segments <= 4'd1;
    end
  end

endmodule
