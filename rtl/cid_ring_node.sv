// Register ring node on ring_clk. Bytes shift into a seven-byte packet
// register, and a run of exactly seven is either passed on, with its hop count
// lowered, or executed at hop 0 through a four-phase request to cid_registers
// and replaced by its response. The packet register doubles as the request's
// holding register and as the output shift register, so it holds still from
// the moment a packet is taken until its last byte is sent.
module cid_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_req,
  output logic        ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        core_ack,
  input  logic [1:0]  core_ack_status,
  input  logic [31:0] core_ack_rdata,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT_ACK,
    SEND
  } state_t;

  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  state_t      state;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [3:0]  run_length;
  logic        run_dropped;
  logic [55:0] packet;
  logic [2:0]  send_count;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        busy;
  logic        packet_end;
  logic        packet_write;
  logic        packet_response;
  logic [3:0]  packet_hop;
  logic        for_this_node;
  logic [7:0]  forward_header;
  logic [7:0]  in_reset_header;
  logic [7:0]  answer_header;
  logic [31:0] in_reset_data;
  logic [31:0] answer_data;

  // Crossing from the core
  cid_sync u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  cid_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  // Input bytes
  always_ff @(posedge clk) begin
    byte_valid <= ring_in_valid;
    byte_data <= ring_in_data;
  end

  // Run framing
  // A run counts only if every byte of it came while the node was idle and,
  // after a reset, only once valid has been seen low.
  assign busy = state != RECEIVE;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_length <= 4'd0;
      run_dropped <= 1'b1;
    end else if (byte_valid) begin
      if (run_length != 4'd8) begin
        run_length <= run_length + 4'd1;
      end
      if (busy) begin
        run_dropped <= 1'b1;
      end
    end else begin
      run_length <= 4'd0;
      run_dropped <= 1'b0;
    end
  end

  assign packet_end = !byte_valid && run_length == 4'd7 && !run_dropped && !busy;

  // Header fields
  assign packet_write = packet[55];
  assign packet_response = packet[54];
  assign packet_hop = packet[51:48];
  assign for_this_node = !packet_response && packet_hop == 4'd0;

  assign forward_header = packet_response ? packet[55:48] : {packet[55:52], packet_hop - 4'd1};
  assign in_reset_header = {packet_write, 1'b1, STATUS_IN_RESET, packet_hop};
  assign answer_header = {packet_write, 1'b1, core_ack_status, packet_hop};

  // A read that is not done returns 0, a write returns its own data
  assign in_reset_data = packet_write ? packet[31:0] : 32'd0;
  assign answer_data = packet_write ? packet[31:0] : core_ack_rdata;

  // Packet control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      ring_req <= 1'b0;
      send_count <= 3'd0;
    end else begin
      case (state)
        RECEIVE: begin
          if (packet_end && !for_this_node) begin
            state <= SEND;
          end else if (packet_end && core_reset_seen) begin
            state <= SEND;
          end else if (packet_end) begin
            state <= ISSUE;
          end
        end

        // Raise the request only once the previous acknowledge has gone
        ISSUE: begin
          if (core_reset_seen) begin
            state <= SEND;
          end else if (!ack_seen) begin
            ring_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_seen) begin
            ring_req <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          if (send_count == 3'd6) begin
            send_count <= 3'd0;
            state <= RECEIVE;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end
      endcase
    end
  end

  // Packet register
  // It holds still in reset. As the holding register of a request it can be
  // captured by the core until the core has seen the request fall.
  always_ff @(posedge clk) begin
    if (!rst) begin
      case (state)
        RECEIVE: begin
          if (byte_valid) begin
            packet <= {packet[47:0], byte_data};
          end else if (packet_end && !for_this_node) begin
            packet[55:48] <= forward_header;
          end else if (packet_end && core_reset_seen) begin
            packet[55:48] <= in_reset_header;
            packet[31:0] <= in_reset_data;
          end
        end

        ISSUE: begin
          if (core_reset_seen) begin
            packet[55:48] <= in_reset_header;
            packet[31:0] <= in_reset_data;
          end
        end

        WAIT_ACK: begin
          if (ack_seen) begin
            packet[55:48] <= answer_header;
            packet[31:0] <= answer_data;
          end
        end

        SEND: begin
          packet <= {packet[47:0], 8'd0};
        end
      endcase
    end
  end

  // Holding registers of the request
  assign ring_req_write = packet_write;
  assign ring_req_addr = packet[47:32];
  assign ring_req_wdata = packet[31:0];

  // Output bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= packet[55:48];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end
  end

endmodule
