// Rotation of a bank's partials into line and sum over its segments
// For each lag, the peak lag first and then the others in rising order, the rotator reads the lag's partial of
// every segment from the bank, one word a cycle, rotates it by minus the segment's fitted phase and adds the
// segments up. The rotation takes three products, with the sum of the partial's parts on the cosine. Each lag's
// sum goes to the combiner, which holds up to six of them, and a lag is started only while it has room.
module cid_rotator #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst,

  // combine control
  input  logic               combine_start,
  input  logic               combine_bank,
  input  logic [3:0]         combine_carrier,
  input  logic [3:0]         combine_segments,
  input  logic [7:0][7:0]    combine_index,
  input  logic [15:0][4:0]   peak_lag,

  // partial banks
  output logic [1:0]         partial_re,
  output logic [7:0]         partial_raddr,
  input  logic [31:0]        partial_rdata0,
  input  logic [31:0]        partial_rdata1,

  // lag sums to the combiner
  output logic               sum_valid,
  output logic [4:0]         sum_lag,
  output logic signed [19:0] sum_i,
  output logic signed [19:0] sum_q,
  input  logic               sum_taken
);

  localparam int SUM_CREDITS = 6;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [4:0] lag;
  } word_t;

  // lag sequence
  logic                  active;
  logic                  bank;
  logic [3:0]            segments;
  logic [4:0]            first_lag;
  logic [4:0]            lag;
  logic [5:0]            lag_count;
  logic [2:0]            segment;
  logic [2:0]            outstanding;

  logic                  issue;
  logic                  issue_bank;
  logic [4:0]            issue_lag;
  logic [2:0]            issue_segment;
  logic                  issue_last;
  logic [4:0]            issue_first_lag;
  logic [3:0]            issue_segments;
  logic                  lag_begin;
  logic [4:0]            next_lag;

  // read pipeline
  word_t                 read_word;
  word_t                 wait_word;
  word_t                 capture_word;
  word_t                 split_word;
  word_t                 product_word;
  word_t                 rotate_word;
  logic                  wait_bank;
  logic                  capture_bank;
  logic [7:0]            read_index;
  logic [7:0]            wait_index;
  logic [7:0]            table_index;
  logic [31:0]           capture0;
  logic [31:0]           capture1;
  logic signed [11:0]    table_sine;
  logic signed [11:0]    table_cosine;
  logic signed [11:0]    cosine;
  logic signed [12:0]    cosine_plus_sine;
  logic signed [12:0]    sine_minus_cosine;
  logic signed [15:0]    partial_i;
  logic signed [15:0]    partial_q;
  logic signed [15:0]    split_i;
  logic signed [15:0]    split_q;
  logic signed [16:0]    split_sum;
  logic signed [28:0]    product_sum;
  logic signed [28:0]    product_i;
  logic signed [28:0]    product_q;
  logic signed [16:0]    rotated_i;
  logic signed [16:0]    rotated_q;

  // issue, taking the start values in the start cycle
  always_comb begin
    if (combine_start) begin
      issue_bank = combine_bank;
      issue_first_lag = peak_lag[combine_carrier];
      issue_lag = issue_first_lag;
      issue_segment = '0;
      issue_segments = combine_segments;
    end else begin
      issue_bank = bank;
      issue_first_lag = first_lag;
      issue_lag = lag;
      issue_segment = segment;
      issue_segments = segments;
    end
    lag_begin = issue_segment == '0;
    issue = (combine_start || active) && (!lag_begin || outstanding < 3'(SUM_CREDITS));
    issue_last = {1'b0, issue_segment} == issue_segments - 4'd1;

    if (lag_count == '0 && !combine_start) begin
      next_lag = first_lag == '0 ? 5'd1 : 5'd0;
    end else if (lag + 5'd1 == first_lag) begin
      next_lag = lag + 5'd2;
    end else begin
      next_lag = lag + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      outstanding <= '0;
      lag_count <= '0;
      segment <= '0;
    end else begin
      outstanding <= outstanding + {2'b00, issue && lag_begin} - {2'b00, sum_taken};
      if (combine_start) begin
        active <= 1'b1;
        lag_count <= '0;
        segment <= '0;
      end
      if (issue) begin
        if (issue_last) begin
          segment <= '0;
          lag_count <= combine_start ? 6'd1 : lag_count + 6'd1;
          if (!combine_start && lag_count == 6'(LAGS - 1)) begin
            active <= 1'b0;
          end
        end else begin
          segment <= issue_segment + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine_start) begin
      bank <= combine_bank;
      segments <= combine_segments;
      first_lag <= issue_first_lag;
      lag <= issue_first_lag;
    end
    if (issue && issue_last) begin
      lag <= combine_start ? (issue_first_lag == '0 ? 5'd1 : 5'd0) : next_lag;
    end
  end

  // bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_re <= '0;
      read_word <= '0;
      wait_word <= '0;
      capture_word <= '0;
      split_word <= '0;
      product_word <= '0;
      rotate_word <= '0;
    end else begin
      partial_re <= issue ? (issue_bank ? 2'b10 : 2'b01) : 2'b00;
      read_word.valid <= issue;
      read_word.first <= issue_segment == '0;
      read_word.last <= issue_last;
      read_word.lag <= issue_lag;
      wait_word <= read_word;
      capture_word <= wait_word;
      split_word <= capture_word;
      product_word <= split_word;
      rotate_word <= product_word;
    end
  end

  always_ff @(posedge clk) begin
    partial_raddr <= {issue_segment, issue_lag};
    wait_bank <= bank;  // bank holds the bank of the word being read: issue_bank of the cycle before
    capture_bank <= wait_bank;
    read_index <= combine_index[issue_segment];
    wait_index <= read_index;
    table_index <= wait_index;
  end

  // read data captured beside each macro
  always_ff @(posedge clk) begin
    capture0 <= partial_rdata0;
    capture1 <= partial_rdata1;
  end

  // sine and cosine of the segment's index
  cid_sine_table u_sine (
    .index (table_index),
    .sine  (table_sine)
  );

  cid_sine_table u_cosine (
    .index (table_index + 8'd64),
    .sine  (table_cosine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    cosine_plus_sine <= 13'(table_cosine) + 13'(table_sine);
    sine_minus_cosine <= 13'(table_sine) - 13'(table_cosine);
  end

  // rotation by minus the segment phase
  always_comb begin
    if (capture_bank) begin
      partial_i = capture1[15:0];
      partial_q = capture1[31:16];
    end else begin
      partial_i = capture0[15:0];
      partial_q = capture0[31:16];
    end
  end

  always_ff @(posedge clk) begin
    split_i <= partial_i;
    split_q <= partial_q;
    split_sum <= 17'(partial_i) + 17'(partial_q);
    product_sum <= 29'(split_sum * cosine);
    product_i <= 29'(split_i * cosine_plus_sine);
    product_q <= 29'(split_q * sine_minus_cosine);
    rotated_i <= 17'((30'(product_sum) + 30'(product_q) + 30'sd1024) >>> 11);
    rotated_q <= 17'((30'(product_sum) - 30'(product_i) + 30'sd1024) >>> 11);
  end

  // sum over the segments
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rotate_word.valid && rotate_word.last;
    end
    if (rotate_word.valid) begin
      sum_lag <= rotate_word.lag;
      if (rotate_word.first) begin
        sum_i <= 20'(rotated_i);
        sum_q <= 20'(rotated_q);
      end else begin
        sum_i <= sum_i + 20'(rotated_i);
        sum_q <= sum_q + 20'(rotated_q);
      end
    end
  end

endmodule
