// End of integration, threshold test and the four-entry event queue
module cid_detector (
  input  logic              clk,
  input  logic              rst,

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

  logic [SLOTS-1:0]  slot_valid;
  event_t            slot [SLOTS];
  logic [7:0]        event_number;

  logic [7:0]        integration_length;
  logic              integration_end;
  logic              event_needed;
  logic              pop;
  logic              decide;
  logic              push;
  event_t            new_event;
  logic [SLOTS-1:0]  shifted_valid;
  logic [SLOTS-1:0]  append;
  event_t            shifted [SLOTS];

  // decision on the end of a combine
  always_comb begin
    integration_length = integ[end_carrier] == 8'd0 ? 8'd1 : integ[end_carrier];
    integration_end = end_count >= integration_length;
    event_needed = !end_clear && integration_end && end_mag >= thresh[end_carrier];
    pop = slot_valid[0] && evt_ready;
    decide = end_valid && !end_accept && (!event_needed || !queue_full || pop);
    push = decide && event_needed;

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
      if (push) begin
        event_number <= event_number + 8'd1;
      end
    end
    end_integration <= integration_end;
  end

  // queue, head in slot 0
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (pop) begin
        shifted_valid[index] = index < SLOTS - 1 ? slot_valid[(index + 1) % SLOTS] : 1'b0;
        shifted[index] = slot[(index + 1) % SLOTS];
      end else begin
        shifted_valid[index] = slot_valid[index];
        shifted[index] = slot[index];
      end
    end
    append[0] = push && !shifted_valid[0];
    for (int index = 1; index < SLOTS; index++) begin
      append[index] = push && !shifted_valid[index] && shifted_valid[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | append;
    end
    for (int index = 0; index < SLOTS; index++) begin
      slot[index] <= append[index] ? new_event : shifted[index];
    end
  end

  assign queue_full = slot_valid[SLOTS-1];
  assign evt_valid = slot_valid[0];
  assign evt_data = {slot[0].carrier, 4'd0, 3'd0, slot[0].lag, slot[0].snippets, slot[0].number, slot[0].magnitude};

endmodule
