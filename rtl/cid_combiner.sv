// Accumulation of the lag sums into the carrier's accumulators, and each carrier's peak record
// The combiner reads each lag's accumulators, adds the rotator's sum (or takes it alone while the carrier is
// fresh) and writes them back in the cycle the read data arrives, so every lag costs one read and one write on
// port 0 of both combiner memories. The first lag's accumulators are read when the combine starts, so that its
// sum is written as soon as it arrives.
// A reference read goes ahead of the combine's reads, and a ring read of ACC_I or ACC_Q takes whatever cycle is
// left. The magnitudes of the new values give the peak, and the record is updated when the detector accepts
// the end of the combine.
module cid_combiner #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // combine control
  input  logic               combine_start,
  input  logic [3:0]         combine_carrier,
  output logic               combine_done,
  output logic [31:0]        lag_written,

  // lag sums from the rotator
  input  logic               sum_valid,
  input  logic [4:0]         sum_lag,
  input  logic signed [19:0] sum_i,
  input  logic signed [19:0] sum_q,
  output logic               sum_taken,

  // reference reads
  input  logic               ref_read_req,
  input  logic [8:0]         ref_read_address,
  output logic               ref_read_grant,
  output logic               ref_data_valid,
  output logic [31:0]        ref_data_i,
  output logic [31:0]        ref_data_q,

  // ring reads
  input  logic               acc_req,
  input  logic               acc_q,
  input  logic [8:0]         acc_addr,
  output logic               acc_ack,
  output logic [31:0]        acc_rdata,

  // port 0 of u_combiner_i and u_combiner_q
  output logic               combiner_enable,
  output logic               combiner_write,
  output logic [8:0]         combiner_address,
  output logic [31:0]        combiner_wdata_i,
  output logic [31:0]        combiner_wdata_q,
  input  logic [31:0]        combiner_rdata_i,
  input  logic [31:0]        combiner_rdata_q,

  // carrier records
  input  logic               clear_valid,
  input  logic [15:0]        clear_mask,
  output logic [15:0][4:0]   peak_lag,
  output logic [15:0][7:0]   peak_count,
  output logic [15:0]        peak_fresh,
  output logic [15:0]        peak_combined,
  output logic [15:0][31:0]  peak_mag,
  output logic               count_comb,

  // end of combine, to the detector
  output logic               end_valid,
  output logic [3:0]         end_carrier,
  output logic [4:0]         end_lag,
  output logic [31:0]        end_mag,
  output logic [7:0]         end_count,
  output logic               end_clear,
  input  logic               end_accept,
  input  logic               end_integration
);

  // room for the rotator's six lag sums in flight
  localparam int FIFO_DEPTH = 6;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_REFERENCE,
    ACCESS_PREFETCH,
    ACCESS_COMBINE,
    ACCESS_RING
  } access_t;

  typedef struct packed {
    logic       fresh;
    logic       combined;
    logic [7:0] count;
    logic [4:0] lag;
    logic [31:0] magnitude;
  } record_t;

  // combine state
  logic                  running;
  logic [3:0]            carrier;
  logic                  fresh;
  logic                  deferred_clear;
  logic [5:0]            write_count;
  logic                  in_combine;
  logic [3:0]            active_carrier;

  // lag sum queue
  logic [4:0]            fifo_lag [FIFO_DEPTH];
  logic signed [19:0]    fifo_i [FIFO_DEPTH];
  logic signed [19:0]    fifo_q [FIFO_DEPTH];
  logic [2:0]            fifo_read;
  logic [2:0]            fifo_write;
  logic [2:0]            fifo_count;
  logic                  head_valid;
  logic [4:0]            head_lag;
  logic signed [19:0]    head_i;
  logic signed [19:0]    head_q;
  logic                  fifo_push;
  logic                  fifo_pop;

  // port arbitration and read pipeline
  logic                  write_due;
  logic                  combine_read;
  logic                  prefetch_read;
  logic                  first_write;
  logic                  first_pending;
  logic                  prefetch_wanted;
  logic                  prefetch_ready;
  logic [4:0]            first_lag;
  logic [31:0]           prefetch_i;
  logic [31:0]           prefetch_q;
  logic [4:0]            write_lag_next;
  logic                  ring_read;
  logic                  ring_busy;
  access_t               access [3];
  logic [4:0]            access_lag [3];
  logic signed [19:0]    access_i [3];
  logic signed [19:0]    access_q [3];
  logic [2:0]            access_ring_q;
  logic [31:0]           capture_i;
  logic [31:0]           capture_q;
  logic signed [32:0]    modify_i;
  logic signed [32:0]    modify_q;
  logic [4:0]            write_lag;

  // magnitude and peak
  logic [1:0]            magnitude_valid;
  logic [4:0]            magnitude_lag [2];
  logic [31:0]           magnitude_abs_i;
  logic [31:0]           magnitude_abs_q;
  logic [31:0]           magnitude;
  logic [31:0]           magnitude_total;
  logic                  best_valid;
  logic [4:0]            best_lag;
  logic [31:0]           best_magnitude;
  logic                  best_take;

  // records
  logic [15:0]           clear_now;
  logic [15:0]           clear_hold;
  logic [15:0]           clear_immediate;
  logic [15:0]           carrier_select;
  logic                  commit_normal;
  logic                  commit_clear;
  record_t               record_data;
  logic [15:0]           record_load;
  logic [15:0]           record_clock;

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h80000000 : 32'h7fffffff;
    end
    return value[31:0];
  endfunction

  // lag sum queue, bypassed when empty
  always_comb begin
    if (fifo_count != '0) begin
      head_valid = 1'b1;
      head_lag = fifo_lag[fifo_read];
      head_i = fifo_i[fifo_read];
      head_q = fifo_q[fifo_read];
    end else begin
      head_valid = sum_valid;
      head_lag = sum_lag;
      head_i = sum_i;
      head_q = sum_q;
    end
  end

  // port 0: due write, then reference read, then the combine's own access, then ring read
  always_comb begin
    logic combine_free;

    write_due = access[2] == ACCESS_COMBINE;
    ref_read_grant = ref_read_req && !write_due;
    combine_free = !write_due && !ref_read_req;
    prefetch_read = prefetch_wanted && combine_free;
    first_write = head_valid && first_pending && prefetch_ready && combine_free;
    combine_read = head_valid && !first_pending && combine_free;
    ring_busy = access[0] == ACCESS_RING || access[1] == ACCESS_RING;
    ring_read = acc_req && !ring_busy && combine_free && !prefetch_read && !first_write && !combine_read;
    sum_taken = first_write || combine_read;
    fifo_pop = sum_taken && fifo_count != '0;
    fifo_push = sum_valid && !(sum_taken && fifo_count == '0);
    write_lag_next = write_due ? access_lag[2] : head_lag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= fifo_read == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_lag[fifo_write] <= sum_lag;
      fifo_i[fifo_write] <= sum_i;
      fifo_q[fifo_write] <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      combiner_enable <= 1'b0;
      combiner_write <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        access[stage] <= ACCESS_NONE;
      end
    end else begin
      combiner_enable <= write_due || ref_read_grant || prefetch_read || first_write || combine_read || ring_read;
      combiner_write <= write_due || first_write;
      if (ref_read_grant) begin
        access[0] <= ACCESS_REFERENCE;
      end else if (prefetch_read) begin
        access[0] <= ACCESS_PREFETCH;
      end else if (combine_read) begin
        access[0] <= ACCESS_COMBINE;
      end else if (ring_read) begin
        access[0] <= ACCESS_RING;
      end else begin
        access[0] <= ACCESS_NONE;
      end
      access[1] <= access[0];
      access[2] <= access[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      combiner_address <= {carrier, access_lag[2]};
    end else if (ref_read_grant) begin
      combiner_address <= ref_read_address;
    end else if (prefetch_read) begin
      combiner_address <= {carrier, first_lag};
    end else if (first_write || combine_read) begin
      combiner_address <= {carrier, head_lag};
    end else begin
      combiner_address <= acc_addr;
    end
    combiner_wdata_i <= saturate32(modify_i);
    combiner_wdata_q <= saturate32(modify_q);
    write_lag <= write_lag_next;
    access_lag[0] <= head_lag;
    access_i[0] <= head_i;
    access_q[0] <= head_q;
    access_ring_q[0] <= acc_q;
    for (int stage = 1; stage < 3; stage++) begin
      access_lag[stage] <= access_lag[stage - 1];
      access_i[stage] <= access_i[stage - 1];
      access_q[stage] <= access_q[stage - 1];
      access_ring_q[stage] <= access_ring_q[stage - 1];
    end
  end

  // read data captured beside each macro
  always_ff @(posedge clk) begin
    capture_i <= combiner_rdata_i;
    capture_q <= combiner_rdata_q;
  end

  always_comb begin
    ref_data_valid = access[2] == ACCESS_REFERENCE;
    ref_data_i = capture_i;
    ref_data_q = capture_q;
    acc_ack = access[2] == ACCESS_RING;
    acc_rdata = access_ring_q[2] ? capture_q : capture_i;
  end

  // read-modify-write, written in the cycle the accumulators arrive, or the first lag's sum against the
  // accumulators read at the start
  always_comb begin
    logic [31:0] accumulator_i;
    logic [31:0] accumulator_q;
    logic signed [19:0] sum_part_i;
    logic signed [19:0] sum_part_q;

    accumulator_i = write_due ? capture_i : prefetch_i;
    accumulator_q = write_due ? capture_q : prefetch_q;
    sum_part_i = write_due ? access_i[2] : head_i;
    sum_part_q = write_due ? access_q[2] : head_q;
    if (fresh) begin
      modify_i = 33'(sum_part_i);
      modify_q = 33'(sum_part_q);
    end else begin
      modify_i = 33'(signed'(accumulator_i)) + 33'(sum_part_i);
      modify_q = 33'(signed'(accumulator_q)) + 33'(sum_part_q);
    end
  end

  always_ff @(posedge clk) begin
    if (access[2] == ACCESS_PREFETCH) begin
      prefetch_i <= capture_i;
      prefetch_q <= capture_q;
    end
  end

  // magnitude of the written values, and the peak
  always_comb begin
    logic [32:0] total;

    total = {1'b0, magnitude_abs_i} + {1'b0, magnitude_abs_q};
    magnitude_total = total[32] ? 32'hffffffff : total[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= '0;
    end else begin
      magnitude_valid <= {magnitude_valid[0], combiner_write};
    end
    magnitude_lag[0] <= write_lag;
    magnitude_lag[1] <= magnitude_lag[0];
    magnitude_abs_i <= combiner_wdata_i[31] ? 32'(-combiner_wdata_i) : combiner_wdata_i;
    magnitude_abs_q <= combiner_wdata_q[31] ? 32'(-combiner_wdata_q) : combiner_wdata_q;
    magnitude <= magnitude_total;
  end

  always_comb begin
    best_take = !best_valid
                || magnitude > best_magnitude
                || (magnitude == best_magnitude && magnitude_lag[1] < best_lag);
  end

  // COUNT_COMB counts combines, the pulses of combine_done
  assign count_comb = combine_done;

  // combine progress
  always_comb begin
    in_combine = combine_start || (running && !end_accept);
    active_carrier = combine_start ? combine_carrier : carrier;
    clear_now = clear_valid ? clear_mask : '0;
    carrier_select = '0;
    carrier_select[active_carrier] = 1'b1;
    clear_immediate = (clear_now | clear_hold) & ~(in_combine ? carrier_select : 16'd0);
    commit_normal = end_accept && !deferred_clear;
    commit_clear = end_accept && deferred_clear;

    end_carrier = carrier;
    end_lag = best_lag;
    end_mag = best_magnitude;
    end_count = peak_count[carrier] + 8'd1;
    end_clear = deferred_clear || clear_now[carrier] || clear_hold[carrier];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      end_valid <= 1'b0;
      deferred_clear <= 1'b0;
      first_pending <= 1'b0;
      prefetch_wanted <= 1'b0;
      prefetch_ready <= 1'b0;
      write_count <= '0;
      best_valid <= 1'b0;
      lag_written <= '0;
      combine_done <= 1'b0;
      clear_hold <= '0;
    end else begin
      combine_done <= end_accept;

      if (write_due || first_write) begin
        write_count <= write_count + 6'd1;
        lag_written[write_lag_next] <= 1'b1;
      end

      if (prefetch_read) begin
        prefetch_wanted <= 1'b0;
      end
      if (access[2] == ACCESS_PREFETCH) begin
        prefetch_ready <= 1'b1;
      end
      if (first_write) begin
        first_pending <= 1'b0;
      end

      if (magnitude_valid[1] && best_take) begin
        best_valid <= 1'b1;
      end

      if (running && !end_valid && write_count == 6'(LAGS)
          && !combiner_write && magnitude_valid == '0) begin
        end_valid <= 1'b1;
      end

      if (in_combine && (clear_now[active_carrier] || clear_hold[active_carrier])) begin
        deferred_clear <= 1'b1;
      end

      if (commit_normal) begin
        clear_hold <= clear_immediate;
      end else begin
        clear_hold <= '0;
      end

      if (end_accept) begin
        running <= 1'b0;
        end_valid <= 1'b0;
        lag_written <= '0;
      end

      if (combine_start) begin
        running <= 1'b1;
        first_pending <= 1'b1;
        prefetch_wanted <= 1'b1;
        prefetch_ready <= 1'b0;
        write_count <= '0;
        best_valid <= 1'b0;
        lag_written <= '0;
        deferred_clear <= clear_now[combine_carrier] || clear_hold[combine_carrier];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine_start) begin
      carrier <= combine_carrier;
      fresh <= peak_fresh[combine_carrier];
      first_lag <= peak_lag[combine_carrier];
    end
    if (magnitude_valid[1] && best_take) begin
      best_lag <= magnitude_lag[1];
      best_magnitude <= magnitude;
    end
  end

  // records, loaded through clock gates
  always_comb begin
    if (commit_normal && !rst) begin
      record_data.fresh = end_integration;
      record_data.combined = 1'b1;
      record_data.count = end_integration ? 8'd0 : end_count;
      record_data.lag = best_lag;
      record_data.magnitude = best_magnitude;
      record_load = carrier_select;
    end else begin
      record_data.fresh = 1'b1;
      record_data.combined = 1'b0;
      record_data.count = '0;
      record_data.lag = '0;
      record_data.magnitude = '0;
      record_load = clear_immediate | (commit_clear ? carrier_select : 16'd0) | {16{rst}};
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_record
    record_t record;

    cid_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_load[index]),
      .scan_en   (scan_en),
      .gated_clk (record_clock[index])
    );

    always_ff @(posedge record_clock[index]) begin
      record <= record_data;
    end

    assign peak_fresh[index] = record.fresh;
    assign peak_combined[index] = record.combined;
    assign peak_count[index] = record.count;
    assign peak_lag[index] = record.lag;
    assign peak_mag[index] = record.magnitude;
  end

endmodule
