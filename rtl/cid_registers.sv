// Register file on clk, with the core side of the ring crossing. A ring
// request is synchronized, its holding registers are captured when it is
// first seen, and the access is decoded, performed and answered on a
// four-phase acknowledge. CODE and ACC accesses are passed to the correlator
// and the combiner as requests that wait for their one-cycle acknowledge.
module cid_registers #(
  parameter int LAGS = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              ring_req,
  input  logic              ring_req_write,
  input  logic [15:0]       ring_req_addr,
  input  logic [31:0]       ring_req_wdata,
  output logic              core_ack,
  output logic [1:0]        core_ack_status,
  output logic [31:0]       core_ack_rdata,
  output logic              core_in_reset,

  output logic [31:0]       floor,
  output logic [15:0][31:0] thresh,
  output logic [15:0][7:0]  integ,
  output logic [15:0][7:0]  gains,
  output logic              clear_valid,
  output logic [15:0]       clear_mask,
  output logic              loop_wr_freq,
  output logic              loop_wr_phase,
  output logic [3:0]        loop_wr_carrier,
  output logic [23:0]       loop_wr_data,

  output logic              code_req,
  output logic              code_we,
  output logic [7:0]        code_addr,
  output logic [31:0]       code_wdata,
  input  logic              code_ack,
  input  logic [31:0]       code_rdata,

  output logic              acc_req,
  output logic              acc_q,
  output logic [8:0]        acc_addr,
  input  logic              acc_ack,
  input  logic [31:0]       acc_rdata,

  input  logic [15:0][4:0]  peak_lag,
  input  logic [15:0][7:0]  peak_count,
  input  logic [15:0]       peak_fresh,
  input  logic [15:0]       peak_combined,
  input  logic [15:0][31:0] peak_mag,
  input  logic [15:0][23:0] carrier_freq,
  input  logic [15:0][15:0] carrier_phase,
  input  logic              queue_full,
  input  logic              evt_pending,

  input  logic              count_short,
  input  logic              count_long,
  input  logic              count_trunc,
  input  logic              count_stray,
  input  logic              count_comb,
  input  logic              count_event
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MEMORY
  } state_t;

  localparam logic [31:0] IDENTIFIER = 32'h43494431;
  // CONFIG bits 15:8: the layout revision. Revision 1 added STATUS bit 2 to revision 0's layout; revision 2 is a
  // new layout of the same function.
  localparam logic [7:0] LAYOUT_REVISION = 8'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_READ_ONLY = 2'd3;

  state_t           state;
  logic             request;
  logic             request_fell;
  logic             stale;
  logic             start;
  logic             refuse;
  logic             answer_allowed;
  logic             perform;
  logic             register_write;
  logic             register_answer;
  logic             memory_answer;
  logic             memory_ack;
  logic [31:0]      memory_rdata;
  logic             code_pending;
  logic             acc_pending;

  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [3:0]       carrier;
  logic [4:0]       lag;

  logic             register_page;
  logic             code_page;
  logic             acc_page;
  logic [2:0]       group;
  logic [3:0]       offset;
  logic             lag_mapped;
  logic [1:0]       address_status;
  logic             hit_identifier;
  logic             hit_config;
  logic             hit_status;
  logic             hit_floor;
  logic             hit_clear;
  logic             hit_thresh;
  logic             hit_integ;
  logic             hit_gains;
  logic             hit_freq;
  logic             hit_phase;
  logic             hit_peak;
  logic             hit_peakmag;
  logic [5:0]       hit_counter;
  logic             hit_code;
  logic             hit_acc;

  logic [1:0]       decode_status;
  logic             select_identifier;
  logic             select_config;
  logic             select_status;
  logic             select_floor;
  logic             select_clear;
  logic             select_thresh;
  logic             select_integ;
  logic             select_gains;
  logic             select_freq;
  logic             select_phase;
  logic             select_peak;
  logic             select_peakmag;
  logic [5:0]       select_counter;
  logic             select_code;
  logic             select_acc;
  logic [15:0]      read_carrier;
  logic [31:0]      thresh_read;
  logic [7:0]       integ_read;
  logic [7:0]       gains_read;
  logic [23:0]      freq_read;
  logic [31:0]      freq_extended;
  logic [15:0]      phase_read;
  logic [17:0]      peak_read;
  logic [31:0]      peakmag_read;
  logic [31:0]      read_value;

  logic             core_reset;
  logic [31:0]      floor_next;
  logic [31:0]      thresh_next;
  logic [7:0]       integ_next;
  logic [7:0]       gains_next;
  logic [15:0]      carrier_write;
  logic             floor_load;
  logic             floor_clk;
  logic [15:0]      thresh_load;
  logic [15:0]      thresh_clk;
  logic [15:0]      integ_load;
  logic [15:0]      integ_clk;
  logic [15:0]      gains_load;
  logic [15:0]      gains_clk;
  logic [5:0]       count_pulse;
  logic [5:0][15:0] counter;

  // Request crossing
  cid_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_req),
    .sync_out (request)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // A request still high when the reset ends was raised before or during the
  // reset, so it is refused rather than performed.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
    end else if (!request) begin
      stale <= 1'b0;
    end
  end

  assign start = !rst && state == IDLE && request && !core_ack && !stale;
  assign refuse = !rst && state == IDLE && request && !core_ack && stale;

  // Capture the access
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= ring_req_write;
      access_addr <= ring_req_addr;
      access_wdata <= ring_req_wdata;
    end
  end

  assign carrier = access_addr[3:0];
  assign lag = access_addr[4:0];

  // A request that falls during the access came from a ring reset. The access
  // is finished without an answer, and the next request is a new one.
  always_ff @(posedge clk) begin
    if (start) begin
      request_fell <= 1'b0;
    end else if (!request) begin
      request_fell <= 1'b1;
    end
  end

  assign answer_allowed = request && !request_fell;

  // Address decode
  assign register_page = access_addr[15:7] == 9'd0;
  assign code_page = access_addr[15:8] == 8'h01;
  assign acc_page = access_addr[15:9] == 7'h01 || access_addr[15:9] == 7'h02;
  assign group = access_addr[6:4];
  assign offset = access_addr[3:0];
  assign lag_mapped = 32'(lag) < LAGS;

  always_comb begin
    address_status = STATUS_UNMAPPED;
    hit_identifier = 1'b0;
    hit_config = 1'b0;
    hit_status = 1'b0;
    hit_floor = 1'b0;
    hit_clear = 1'b0;
    hit_thresh = 1'b0;
    hit_integ = 1'b0;
    hit_gains = 1'b0;
    hit_freq = 1'b0;
    hit_phase = 1'b0;
    hit_peak = 1'b0;
    hit_peakmag = 1'b0;
    hit_counter = 6'd0;
    hit_code = 1'b0;
    hit_acc = 1'b0;

    if (register_page) begin
      address_status = STATUS_DONE;
      case (group)
        3'd0: begin
          case (offset)
            4'h0: begin
              hit_identifier = 1'b1;
              address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
            end
            4'h1: begin
              hit_config = 1'b1;
              address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
            end
            4'h2: begin
              hit_status = 1'b1;
            end
            4'h3: begin
              hit_floor = 1'b1;
            end
            4'h4: begin
              hit_clear = 1'b1;
            end
            4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD: begin
              hit_counter = 6'd1 << (offset - 4'h8);
              address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
            end
            default: begin
              address_status = STATUS_UNMAPPED;
            end
          endcase
        end
        3'd1: begin
          hit_thresh = 1'b1;
        end
        3'd2: begin
          hit_integ = 1'b1;
        end
        3'd3: begin
          hit_gains = 1'b1;
        end
        3'd4: begin
          hit_freq = 1'b1;
        end
        3'd5: begin
          hit_phase = 1'b1;
        end
        3'd6: begin
          hit_peak = 1'b1;
          address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
        end
        3'd7: begin
          hit_peakmag = 1'b1;
          address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
        end
      endcase
    end else if (code_page) begin
      address_status = STATUS_DONE;
      hit_code = 1'b1;
    end else if (acc_page) begin
      address_status = access_write ? STATUS_READ_ONLY : STATUS_DONE;
      hit_acc = lag_mapped;
    end
  end

  // Decode stage
  // The decode is registered every cycle. It is used in EXECUTE, one cycle
  // after DECODE, while the captured address holds still.
  always_ff @(posedge clk) begin
    decode_status <= address_status;
    select_identifier <= hit_identifier;
    select_config <= hit_config;
    select_status <= hit_status;
    select_floor <= hit_floor;
    select_clear <= hit_clear;
    select_thresh <= hit_thresh;
    select_integ <= hit_integ;
    select_gains <= hit_gains;
    select_freq <= hit_freq;
    select_phase <= hit_phase;
    select_peak <= hit_peak;
    select_peakmag <= hit_peakmag;
    select_counter <= hit_counter;
    select_code <= hit_code;
    select_acc <= hit_acc;
    read_carrier <= 16'd1 << carrier;
  end

  // Read multiplexer
  // The selects are one-hot registers, so the read word is an AND-OR tree
  // with no address decode in front of it. The carrier is chosen first for
  // each register kind, then the kind.
  always_comb begin
    thresh_read = 32'd0;
    integ_read = 8'd0;
    gains_read = 8'd0;
    freq_read = 24'd0;
    phase_read = 16'd0;
    peak_read = 18'd0;
    peakmag_read = 32'd0;
    for (int c = 0; c < 16; c++) begin
      if (read_carrier[c]) begin
        thresh_read = thresh_read | thresh[c];
        integ_read = integ_read | integ[c];
        gains_read = gains_read | gains[c];
        freq_read = freq_read | carrier_freq[c];
        phase_read = phase_read | carrier_phase[c];
        peak_read = peak_read | {peak_combined[c], peak_fresh[c], peak_count[c], 3'd0, peak_lag[c]};
        peakmag_read = peakmag_read | peak_mag[c];
      end
    end
  end

  assign freq_extended = {{8{freq_read[23]}}, freq_read};

  always_comb begin
    read_value = 32'd0;
    if (select_identifier) begin
      read_value = read_value | IDENTIFIER;
    end
    if (select_config) begin
      read_value = read_value | {16'd0, LAYOUT_REVISION, 8'(LAGS)};
    end
    if (select_status) begin
      read_value = read_value | {29'd0, evt_pending, queue_full, core_reset};
    end
    if (select_floor) begin
      read_value = read_value | floor;
    end
    for (int k = 0; k < 6; k++) begin
      if (select_counter[k]) begin
        read_value = read_value | {16'd0, counter[k]};
      end
    end
    if (select_thresh) begin
      read_value = read_value | thresh_read;
    end
    if (select_integ) begin
      read_value = read_value | {24'd0, integ_read};
    end
    if (select_gains) begin
      read_value = read_value | {24'd0, gains_read};
    end
    if (select_freq) begin
      read_value = read_value | freq_extended;
    end
    if (select_phase) begin
      read_value = read_value | {16'd0, phase_read};
    end
    if (select_peak) begin
      read_value = read_value | {14'd0, peak_read};
    end
    if (select_peakmag) begin
      read_value = read_value | peakmag_read;
    end
  end

  assign perform = !rst && state == EXECUTE && decode_status == STATUS_DONE;
  assign register_write = perform && access_write;
  assign register_answer = !rst && state == EXECUTE && !(perform && (select_code || select_acc));

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (perform && (select_code || select_acc)) begin
            state <= MEMORY;
          end else begin
            state <= IDLE;
          end
        end

        MEMORY: begin
          if (memory_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Memory requests
  always_ff @(posedge clk) begin
    if (rst) begin
      code_pending <= 1'b0;
      acc_pending <= 1'b0;
    end else begin
      if (perform && select_code) begin
        code_pending <= 1'b1;
      end else if (code_ack) begin
        code_pending <= 1'b0;
      end
      if (perform && select_acc) begin
        acc_pending <= 1'b1;
      end else if (acc_ack) begin
        acc_pending <= 1'b0;
      end
    end
  end

  // Drop the request in its acknowledge cycle and in reset, so that the
  // memory side never takes it twice and never starts an access that the
  // reset would leave unanswered.
  assign code_req = code_pending && !code_ack && !rst;
  assign code_we = access_write;
  assign code_addr = access_addr[7:0];
  assign code_wdata = access_wdata;

  assign acc_req = acc_pending && !acc_ack && !rst;
  assign acc_q = access_addr[10];
  assign acc_addr = access_addr[8:0];

  assign memory_ack = select_code ? code_ack : acc_ack;
  assign memory_rdata = select_code ? code_rdata : acc_rdata;
  assign memory_answer = state == MEMORY && memory_ack;

  // Answer
  // The acknowledge and its holding registers have no reset, and a memory
  // acknowledge is taken even in the first reset cycle. An access done just
  // before a core reset is then still answered as done, so the ring master
  // never repeats a write that took effect.
  always_ff @(posedge clk) begin
    if (refuse) begin
      core_ack <= 1'b1;
      core_ack_status <= STATUS_IN_RESET;
      core_ack_rdata <= 32'd0;
    end else if (register_answer && answer_allowed) begin
      core_ack <= 1'b1;
      core_ack_status <= decode_status;
      core_ack_rdata <= read_value;
    end else if (memory_answer && answer_allowed) begin
      core_ack <= 1'b1;
      core_ack_status <= STATUS_DONE;
      core_ack_rdata <= memory_rdata;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset <= 1'b1;
    end else if (register_write && select_status && access_wdata[0]) begin
      core_reset <= 1'b0;
    end
  end

  // Register file
  // Each register has its own clock gate, and the reset value enters through
  // the load path. The data inputs are then shared by all carriers and the
  // flops need no multiplexer of their own.
  assign floor_next = rst ? 32'h00000100 : access_wdata;
  assign thresh_next = rst ? 32'hFFFFFFFF : access_wdata;
  assign integ_next = rst ? 8'd8 : access_wdata[7:0];
  assign gains_next = rst ? 8'h12 : access_wdata[7:0];

  assign floor_load = rst || (register_write && select_floor);

  cid_clock_gate u_floor_gate (
    .clk       (clk),
    .enable    (floor_load),
    .scan_en   (scan_en),
    .gated_clk (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor <= floor_next;
  end

  for (genvar c = 0; c < 16; c++) begin : g_carrier
    logic [31:0] thresh_word;
    logic [7:0]  integ_word;
    logic [7:0]  gains_word;

    assign carrier_write[c] = register_write && carrier == c;
    assign thresh_load[c] = rst || (carrier_write[c] && select_thresh);
    assign integ_load[c] = rst || (carrier_write[c] && select_integ);
    assign gains_load[c] = rst || (carrier_write[c] && select_gains);

    cid_clock_gate u_thresh_gate (
      .clk       (clk),
      .enable    (thresh_load[c]),
      .scan_en   (scan_en),
      .gated_clk (thresh_clk[c])
    );

    cid_clock_gate u_integ_gate (
      .clk       (clk),
      .enable    (integ_load[c]),
      .scan_en   (scan_en),
      .gated_clk (integ_clk[c])
    );

    cid_clock_gate u_gains_gate (
      .clk       (clk),
      .enable    (gains_load[c]),
      .scan_en   (scan_en),
      .gated_clk (gains_clk[c])
    );

    always_ff @(posedge thresh_clk[c]) begin
      thresh_word <= thresh_next;
    end

    always_ff @(posedge integ_clk[c]) begin
      integ_word <= integ_next;
    end

    always_ff @(posedge gains_clk[c]) begin
      gains_word <= gains_next;
    end

    assign thresh[c] = thresh_word;
    assign integ[c] = integ_word;
    assign gains[c] = gains_word;
  end

  // Datapath strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
      loop_wr_freq <= 1'b0;
      loop_wr_phase <= 1'b0;
    end else begin
      clear_valid <= register_write && select_clear;
      loop_wr_freq <= register_write && select_freq;
      loop_wr_phase <= register_write && select_phase;
    end
  end

  assign clear_mask = access_wdata[15:0];
  assign loop_wr_carrier = carrier;
  assign loop_wr_data = access_wdata[23:0];

  // Counters
  // The first four saturate, COUNT_COMB and COUNT_EVENT wrap.
  assign count_pulse = {count_event, count_comb, count_stray, count_trunc, count_long, count_short};

  for (genvar k = 0; k < 6; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[k] <= 16'd0;
      end else if (count_pulse[k] && !(k < 4 && counter[k] == 16'hFFFF)) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

endmodule
