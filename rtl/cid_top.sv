// Carrier-ID burst detector, flat top level
// The design description's defines pick the level: cid_top at 24 lags, or the derivative cid_top_l32 at 32 lags
// with CID_TOP_L32. Both have the same instance names. Each level's module line is written out in full, because
// sign-off's mutant runs find the top by its name in the source.
`ifdef CID_TOP_L32
module cid_top_l32 #(
  parameter int LAGS = 32
) (
`else
module cid_top #(
  parameter int LAGS = 24
) (
`endif
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         pt_clk,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [47:0]  smp_data,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic               core_reset_n;
  logic               ring_reset_n;
  logic               core_rst;
  logic               stream_rst;
  logic               ring_rst;

  // Sample memories
  logic [1:0]         sample_write_enable;
  logic [8:0]         sample_write_address;
  logic [31:0]        sample_write_data;
  logic [1:0]         sample_read_enable;
  logic [8:0]         sample_read_address;
  logic [31:0]        sample_read_data0;
  logic [31:0]        sample_read_data1;
  logic [31:0]        unused_sample_port0_data0;
  logic [31:0]        unused_sample_port0_data1;
  logic [7:0]         unused_sample_spare0;
  logic [7:0]         unused_sample_spare1;

  // Ingress to sequencer
  logic               release_valid;
  logic               release_memory;
  logic               release_ends;
  logic [1:0][3:0]    header_carrier;
  logic [1:0][15:0]   header_freq;
  logic               free_valid;
  logic               free_memory;

  // Sequencer to derotator
  logic               read_valid;
  logic               read_memory;
  logic               read_first;
  logic               read_last;
  logic [15:0]        start_freq;

  // Derotator to correlator
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  // Code memory
  logic               code_memory_enable;
  logic               code_memory_write;
  logic [7:0]         code_memory_address;
  logic [31:0]        code_memory_write_data;
  logic [31:0]        code_memory_read_data;

  // Front end to back end
  logic               start_valid;
  logic               start_bank;
  logic [3:0]         start_carrier;
  logic [4:0]         start_ref_lag;
  logic               seg_valid;
  logic               seg_bank;
  logic [2:0]         seg_index;
  logic [6:0]         seg_length;
  logic               seg_last;
  logic [15:0]        seg_ref_i;
  logic [15:0]        seg_ref_q;
  logic               done_valid;
  logic               done_bank;
  logic               done_discard;
  logic [3:0]         done_segments;
  logic [1:0]         partial_we;
  logic [7:0]         partial_waddr;
  logic [31:0]        partial_wdata;

  // Back end to front end
  logic [1:0]         bank_free;
  logic [15:0]        carrier_pending;
  logic [15:0][4:0]   peak_lag;
  logic [15:0][23:0]  carrier_freq;
  logic [15:0][15:0]  carrier_phase;
  logic [1:0]         partial_re;
  logic [7:0]         partial_raddr;
  logic [31:0]        partial_rdata0;
  logic [31:0]        partial_rdata1;

  // Inside the back end
  logic               ref_read_req;
  logic [8:0]         ref_read_address;
  logic               ref_read_grant;
  logic               ref_data_valid;
  logic [31:0]        ref_data_i;
  logic [31:0]        ref_data_q;
  logic [31:0]        lag_written;
  logic               combine_start;
  logic               combine_bank;
  logic [3:0]         combine_carrier;
  logic [3:0]         combine_segments;
  logic [7:0][7:0]    combine_index;
  logic               combine_done;
  logic               sum_valid;
  logic [4:0]         sum_lag;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic               sum_taken;
  logic               combiner_enable;
  logic               combiner_write;
  logic [8:0]         combiner_address;
  logic [31:0]        combiner_wdata_i;
  logic [31:0]        combiner_wdata_q;
  logic [31:0]        combiner_rdata_i;
  logic [31:0]        combiner_rdata_q;
  logic [31:0]        unused_combiner_port1_i;
  logic [31:0]        unused_combiner_port1_q;
  logic               end_valid;
  logic [3:0]         end_carrier;
  logic [4:0]         end_lag;
  logic [31:0]        end_mag;
  logic [7:0]         end_count;
  logic               end_clear;
  logic               end_accept;
  logic               end_integration;

  // Registers and ring
  logic               ring_req;
  logic               ring_req_write;
  logic [15:0]        ring_req_addr;
  logic [31:0]        ring_req_wdata;
  logic               core_ack;
  logic [1:0]         core_ack_status;
  logic [31:0]        core_ack_rdata;
  logic               core_in_reset;
  logic [31:0]        floor;
  logic [15:0][31:0]  thresh;
  logic [15:0][7:0]   integ;
  logic [15:0][7:0]   gains;
  logic               clear_valid;
  logic [15:0]        clear_mask;
  logic               loop_wr_freq;
  logic               loop_wr_phase;
  logic [3:0]         loop_wr_carrier;
  logic [23:0]        loop_wr_data;
  logic               code_req;
  logic               code_we;
  logic [7:0]         code_addr;
  logic [31:0]        code_wdata;
  logic               code_ack;
  logic [31:0]        code_rdata;
  logic               acc_req;
  logic               acc_q;
  logic [8:0]         acc_addr;
  logic               acc_ack;
  logic [31:0]        acc_rdata;
  logic [15:0][7:0]   peak_count;
  logic [15:0]        peak_fresh;
  logic [15:0]        peak_combined;
  logic [15:0][31:0]  peak_mag;
  logic               queue_full;
  logic               count_short;
  logic               count_long;
  logic               count_trunc;
  logic               count_stray;
  logic               count_comb;
  logic               count_event;

  // Scan chains are stitched after synthesis
  logic [8:0]         unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Reset synchronizers
  cid_sync u_sync_core_reset (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  cid_sync u_sync_ring_reset (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_reset_n)
  );

  assign core_rst = ~core_reset_n;
  assign ring_rst = ~ring_reset_n;

  // Stream ports' reset
  // The ingress and the event queue enter and leave reset one cycle after the
  // rest of the core. Their ready and valid registers fall with the core's
  // reset, so no transfer is taken at an edge where their logic is in reset.
  always_ff @(posedge clk) begin
    stream_rst <= core_rst;
  end

  // Front end
  cid_ingress u_ingress (
    .clk(clk),
    .rst(stream_rst),
    .core_rst(core_rst),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .write_enable(sample_write_enable),
    .write_address(sample_write_address),
    .write_data(sample_write_data),
    .release_valid(release_valid),
    .release_memory(release_memory),
    .release_ends(release_ends),
    .header_carrier(header_carrier),
    .header_freq(header_freq),
    .free_valid(free_valid),
    .free_memory(free_memory),
    .count_long(count_long),
    .count_trunc(count_trunc),
    .count_stray(count_stray)
  );

  cid_sequencer u_sequencer (
    .clk(clk),
    .rst(core_rst),
    .release_valid(release_valid),
    .release_memory(release_memory),
    .release_ends(release_ends),
    .header_carrier(header_carrier),
    .header_freq(header_freq),
    .free_valid(free_valid),
    .free_memory(free_memory),
    .read_enable(sample_read_enable),
    .read_address(sample_read_address),
    .read_valid(read_valid),
    .read_memory(read_memory),
    .read_first(read_first),
    .read_last(read_last),
    .bank_free(bank_free),
    .carrier_pending(carrier_pending),
    .peak_lag(peak_lag),
    .start_valid(start_valid),
    .start_bank(start_bank),
    .start_carrier(start_carrier),
    .start_ref_lag(start_ref_lag),
    .start_freq(start_freq),
    .count_short(count_short)
  );

  cid_sram_512x32 u_sample0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable0(sample_write_enable[0]),
    .write0(1'b1),
    .address0(sample_write_address),
    .write_data0(sample_write_data),
    .read_data0(unused_sample_port0_data0),
    .enable1(sample_read_enable[0]),
    .address1(sample_read_address),
    .read_data1(sample_read_data0)
  );

  cid_sram_512x32 u_sample1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable0(sample_write_enable[1]),
    .write0(1'b1),
    .address0(sample_write_address),
    .write_data0(sample_write_data),
    .read_data0(unused_sample_port0_data1),
    .enable1(sample_read_enable[1]),
    .address1(sample_read_address),
    .read_data1(sample_read_data1)
  );

  assign unused_sample_spare0 = sample_read_data0[31:24];
  assign unused_sample_spare1 = sample_read_data1[31:24];

  cid_derotator u_derotator (
    .clk(clk),
    .rst(core_rst),
    .read_valid(read_valid),
    .read_memory(read_memory),
    .read_first(read_first),
    .read_last(read_last),
    .start_carrier(start_carrier),
    .start_freq(start_freq),
    .carrier_freq(carrier_freq),
    .carrier_phase(carrier_phase),
    .sample_word0(sample_read_data0[23:0]),
    .sample_word1(sample_read_data1[23:0]),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  cid_correlator #(
    .LAGS(LAGS)
  ) u_correlator (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .start_valid(start_valid),
    .start_bank(start_bank),
    .start_carrier(start_carrier),
    .start_ref_lag(start_ref_lag),
    .code_memory_enable(code_memory_enable),
    .code_memory_write(code_memory_write),
    .code_memory_address(code_memory_address),
    .code_memory_write_data(code_memory_write_data),
    .code_memory_read_data(code_memory_read_data),
    .code_req(code_req),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .seg_valid(seg_valid),
    .seg_bank(seg_bank),
    .seg_index(seg_index),
    .seg_length(seg_length),
    .seg_last(seg_last),
    .seg_ref_i(seg_ref_i),
    .seg_ref_q(seg_ref_q),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_discard(done_discard),
    .done_segments(done_segments),
    .partial_we(partial_we),
    .partial_waddr(partial_waddr),
    .partial_wdata(partial_wdata)
  );

  cid_sram_256x32 u_code (
    .clk(clk),
    .scan_en(scan_en),
    .enable(code_memory_enable),
    .write(code_memory_write),
    .address(code_memory_address),
    .write_data(code_memory_write_data),
    .read_data(code_memory_read_data)
  );

  // Partial banks, written by the correlator and read by the rotator, never in one cycle
  cid_sram_256x32 u_partial0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(partial_we[0] | partial_re[0]),
    .write(partial_we[0]),
    .address(partial_we[0] ? partial_waddr : partial_raddr),
    .write_data(partial_wdata),
    .read_data(partial_rdata0)
  );

  cid_sram_256x32 u_partial1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(partial_we[1] | partial_re[1]),
    .write(partial_we[1]),
    .address(partial_we[1] ? partial_waddr : partial_raddr),
    .write_data(partial_wdata),
    .read_data(partial_rdata1)
  );

  // Back end
  cid_realign u_realign (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_bank(start_bank),
    .start_carrier(start_carrier),
    .start_ref_lag(start_ref_lag),
    .seg_valid(seg_valid),
    .seg_bank(seg_bank),
    .seg_index(seg_index),
    .seg_length(seg_length),
    .seg_last(seg_last),
    .seg_ref_i(seg_ref_i),
    .seg_ref_q(seg_ref_q),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_discard(done_discard),
    .done_segments(done_segments),
    .bank_free(bank_free),
    .carrier_pending(carrier_pending),
    .carrier_freq(carrier_freq),
    .carrier_phase(carrier_phase),
    .floor(floor),
    .gains(gains),
    .loop_wr_freq(loop_wr_freq),
    .loop_wr_phase(loop_wr_phase),
    .loop_wr_carrier(loop_wr_carrier),
    .loop_wr_data(loop_wr_data),
    .ref_read_req(ref_read_req),
    .ref_read_address(ref_read_address),
    .ref_read_grant(ref_read_grant),
    .ref_data_valid(ref_data_valid),
    .ref_data_i(ref_data_i),
    .ref_data_q(ref_data_q),
    .peak_combined(peak_combined),
    .lag_written(lag_written),
    .combine_start(combine_start),
    .combine_bank(combine_bank),
    .combine_carrier(combine_carrier),
    .combine_segments(combine_segments),
    .combine_index(combine_index),
    .combine_done(combine_done)
  );

  cid_rotator #(
    .LAGS(LAGS)
  ) u_rotator (
    .clk(clk),
    .rst(core_rst),
    .combine_start(combine_start),
    .combine_bank(combine_bank),
    .combine_carrier(combine_carrier),
    .combine_segments(combine_segments),
    .combine_index(combine_index),
    .peak_lag(peak_lag),
    .partial_re(partial_re),
    .partial_raddr(partial_raddr),
    .partial_rdata0(partial_rdata0),
    .partial_rdata1(partial_rdata1),
    .sum_valid(sum_valid),
    .sum_lag(sum_lag),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_taken(sum_taken)
  );

  cid_combiner #(
    .LAGS(LAGS)
  ) u_combiner (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .combine_start(combine_start),
    .combine_carrier(combine_carrier),
    .combine_done(combine_done),
    .lag_written(lag_written),
    .sum_valid(sum_valid),
    .sum_lag(sum_lag),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_taken(sum_taken),
    .ref_read_req(ref_read_req),
    .ref_read_address(ref_read_address),
    .ref_read_grant(ref_read_grant),
    .ref_data_valid(ref_data_valid),
    .ref_data_i(ref_data_i),
    .ref_data_q(ref_data_q),
    .acc_req(acc_req),
    .acc_q(acc_q),
    .acc_addr(acc_addr),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata),
    .combiner_enable(combiner_enable),
    .combiner_write(combiner_write),
    .combiner_address(combiner_address),
    .combiner_wdata_i(combiner_wdata_i),
    .combiner_wdata_q(combiner_wdata_q),
    .combiner_rdata_i(combiner_rdata_i),
    .combiner_rdata_q(combiner_rdata_q),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask),
    .peak_lag(peak_lag),
    .peak_count(peak_count),
    .peak_fresh(peak_fresh),
    .peak_combined(peak_combined),
    .peak_mag(peak_mag),
    .count_comb(count_comb),
    .end_valid(end_valid),
    .end_carrier(end_carrier),
    .end_lag(end_lag),
    .end_mag(end_mag),
    .end_count(end_count),
    .end_clear(end_clear),
    .end_accept(end_accept),
    .end_integration(end_integration)
  );

  cid_sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_combiner_i (
    .clk(clk),
    .scan_en(scan_en),
    .enable0(combiner_enable),
    .write0(combiner_write),
    .address0(combiner_address),
    .write_data0(combiner_wdata_i),
    .read_data0(combiner_rdata_i),
    .enable1(1'b0),
    .address1(9'd0),
    .read_data1(unused_combiner_port1_i)
  );

  cid_sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_combiner_q (
    .clk(clk),
    .scan_en(scan_en),
    .enable0(combiner_enable),
    .write0(combiner_write),
    .address0(combiner_address),
    .write_data0(combiner_wdata_q),
    .read_data0(combiner_rdata_q),
    .enable1(1'b0),
    .address1(9'd0),
    .read_data1(unused_combiner_port1_q)
  );

  cid_detector u_detector (
    .clk(clk),
    .rst(stream_rst),
    .core_rst(core_rst),
    .end_valid(end_valid),
    .end_carrier(end_carrier),
    .end_lag(end_lag),
    .end_mag(end_mag),
    .end_count(end_count),
    .end_clear(end_clear),
    .end_accept(end_accept),
    .end_integration(end_integration),
    .thresh(thresh),
    .integ(integ),
    .queue_full(queue_full),
    .count_event(count_event),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data)
  );

  // Register ring
  cid_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_req(ring_req),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .core_ack(core_ack),
    .core_ack_status(core_ack_status),
    .core_ack_rdata(core_ack_rdata),
    .core_in_reset(core_in_reset)
  );

  cid_registers #(
    .LAGS(LAGS)
  ) u_registers (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ring_req(ring_req),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .core_ack(core_ack),
    .core_ack_status(core_ack_status),
    .core_ack_rdata(core_ack_rdata),
    .core_in_reset(core_in_reset),
    .floor(floor),
    .thresh(thresh),
    .integ(integ),
    .gains(gains),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask),
    .loop_wr_freq(loop_wr_freq),
    .loop_wr_phase(loop_wr_phase),
    .loop_wr_carrier(loop_wr_carrier),
    .loop_wr_data(loop_wr_data),
    .code_req(code_req),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .acc_req(acc_req),
    .acc_q(acc_q),
    .acc_addr(acc_addr),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata),
    .peak_lag(peak_lag),
    .peak_count(peak_count),
    .peak_fresh(peak_fresh),
    .peak_combined(peak_combined),
    .peak_mag(peak_mag),
    .carrier_freq(carrier_freq),
    .carrier_phase(carrier_phase),
    .queue_full(queue_full),
    .evt_pending(evt_valid),
    .count_short(count_short),
    .count_long(count_long),
    .count_trunc(count_trunc),
    .count_stray(count_stray),
    .count_comb(count_comb),
    .count_event(count_event)
  );

  // Pass-through bus
  cid_passthrough u_passthrough (
    .clk(pt_clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

endmodule
