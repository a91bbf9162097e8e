// End of integration, threshold test and the four-entry event queue
module cid_detector (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_rst,

  // end of combine
  input  logic              end_valid,
  input  logic [3:0]        end_carrier,
  input  logic [4:0]        end_lag,
  input  logic [31:0]       end_mag,
  input  logic [7:0]        end_count,
  input  logic              end_clear,
  output logic              end_accept,
  output logic              end_integration,

  // registers
  input  logic [15:0][31:0] thresh,
  input  logic [15:0][7:0]  integ,
  output logic              queue_full,
  output logic              count_event,

  // event port
  output logic              evt_valid,
  input  logic              evt_ready,
  output logic [63:0]       evt_data
);

  localparam int SLOTS = 4;

  typedef struct packed {
    logic [3:0]  carrier;
    logic [4:0]  lag;
    logic [7:0]  snippets;
    logic [7:0]  number;
    logic [31:0] magnitude;
  } event_t;

  logic [15:0]       carrier_select;
  logic [7:0]        count_copy;
  logic [31:0]       threshold;
  logic [7:0]        integration_setting;
  logic [7:0]        integration_length;
  logic              integration_end;
  logic              event_needed;
  logic              pop;
  logic              decide;
  logic              push;
  logic              offer;
  logic              head_load_popped;
  logic              head_load_kept;
  event_t            new_event;
  logic [7:0]        event_number;

  // queue as a ring of entries; the head entry is also held in its own register, which drives the port
  event_t            entry [SLOTS];
  event_t            head;
  event_t            following;
  logic [SLOTS-1:0]  occupied;
  logic [SLOTS-1:0]  write_select;
  logic [SLOTS-1:0]  follow_select;

  // The combiner holds end_carrier and end_count from the start of a combine until its end is accepted, and
  // raises end_valid no earlier than the second cycle of the combine, so these copies, a cycle old, are exact
  // whenever end_valid is high.
  always_ff @(posedge clk) begin
    carrier_select <= 16'd1 << end_carrier;
    count_copy <= end_count;
  end

  // settings of the carrier
  always_comb begin
    threshold = '0;
    integration_setting = '0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      threshold = threshold | (thresh[carrier] & {32{carrier_select[carrier]}});
      integration_setting = integration_setting | (integ[carrier] & {8{carrier_select[carrier]}});
    end
  end

  // decision on the end of a combine
  always_comb begin
    integration_length = integration_setting == 8'd0 ? 8'd1 : integration_setting;
    integration_end = count_copy >= integration_length;
    event_needed = !end_clear && integration_end && end_mag >= threshold;
    pop = occupied[0] && evt_ready;
    decide = end_valid && !end_accept && (!event_needed || !occupied[SLOTS-1] || pop);
    push = decide && event_needed;
    // An event on offer is written to the entry at write_select whether or not it is taken. When the queue is
    // full, that entry is the head's, whose event the head register holds, so a write that is not taken
    // overwrites nothing that is read. Keeping the pop out of the entry writes keeps evt_ready out of them.
    offer = end_valid && !end_accept && event_needed;
    // The event goes straight to the head register when the queue is empty after the pop, if any. It is worked
    // out for both values of pop, which only picks one at the head register.
    head_load_popped = offer && !occupied[1];
    head_load_kept = offer && !occupied[SLOTS-1] && !occupied[0];

    new_event.carrier = end_carrier;
    new_event.lag = end_lag;
    new_event.snippets = integration_length;
    new_event.number = event_number;
    new_event.magnitude = end_mag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_accept <= 1'b0;
      count_event <= 1'b0;
      event_number <= '0;
    end else begin
      end_accept <= decide;
      count_event <= push;
      // a push is followed by a cycle of end_accept without one, so the number is counted up a cycle late
      if (count_event) begin
        event_number <= event_number + 8'd1;
      end
    end
    end_integration <= integration_end;
  end

  // queue
  always_comb begin
    following = '0;
    for (int index = 0; index < SLOTS; index++) begin
      following = following | (entry[index] & {$bits(event_t){follow_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      write_select <= SLOTS'(1);
      follow_select <= SLOTS'(2);
    end else begin
      if (push && !pop) begin
        occupied <= {occupied[SLOTS-2:0], 1'b1};
      end else if (pop && !push) begin
        occupied <= {1'b0, occupied[SLOTS-1:1]};
      end
      if (push) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      if (pop) begin
        follow_select <= {follow_select[SLOTS-2:0], follow_select[SLOTS-1]};
      end
      // evt_valid falls with the core's reset, a cycle before the queue is cleared
      if (core_rst) begin
        occupied[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (offer && write_select[index]) begin
        entry[index] <= new_event;
      end
    end
    if (pop) begin
      head <= head_load_popped ? new_event : following;
    end else if (head_load_kept) begin
      head <= new_event;
    end
  end

  assign queue_full = occupied[SLOTS-1];
  assign evt_valid = occupied[0];
  assign evt_data = {head.carrier, 4'd0, 3'd0, head.lag, head.snippets, head.number, head.magnitude};

endmodule
