// Sample stream port and snippet framing. An accepted sample waits one cycle
// in the ingress register and is written to its snippet's sample memory, and
// successive snippets alternate between the two memories. A sample is released
// to the sequencer once it is written and it is known whether it ends its
// snippet. A first sample that finds both memories in use waits in the ingress
// register with smp_ready low.
module cid_ingress (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [47:0]      smp_data,

  output logic [1:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,

  output logic             release_valid,
  output logic             release_memory,
  output logic             release_ends,
  output logic [1:0][3:0]  header_carrier,
  output logic [1:0][15:0] header_freq,
  input  logic             free_valid,
  input  logic             free_memory,

  output logic             count_long,
  output logic             count_trunc,
  output logic             count_stray
);

  logic        accept;
  logic        sample_first;
  logic        sample_last;
  logic        opening;
  logic        continuing;
  logic        stray;
  logic        sample_ends;
  logic        open;
  logic        open_memory;
  logic [8:0]  next_index;
  logic        next_memory;
  logic        next_free;
  logic        last_index;
  (* keep *) logic [8:0] next_index_plus;
  logic [1:0]  busy_kept;
  logic [1:0]  busy;
  logic        waiting;
  logic        take_memory;
  logic        write_valid;
  logic        write_memory;
  logic        write_ends;
  logic [23:0] write_sample;
  logic [19:0] header_stash;
  logic [1:0]  unused_reserved;

  logic        open_next;
  logic        waiting_next;
  logic        next_memory_next;
  logic [1:0]  busy_next;
  logic        ready_next;
  (* keep *) logic [2:0]  case_take;
  (* keep *) logic [2:0]  case_waiting;
  (* keep *) logic [2:0]  case_ready;

  // Port decode
  assign accept = smp_valid & smp_ready;
  assign sample_first = smp_data[44];
  assign sample_last = smp_data[45];
  assign opening = accept & sample_first;
  assign continuing = accept & ~sample_first & open;
  assign stray = accept & ~sample_first & ~open;
  assign last_index = next_index == 9'd511;
  // kept as a net, so that the port's accept only picks it rather than being added in as a carry
  assign next_index_plus = next_index + 9'd1;
  assign sample_ends = sample_last | (~sample_first & last_index);
  assign unused_reserved = smp_data[47:46];

  // Memory for the next snippet
  assign next_free = ~busy[next_memory];

  // Sample memory write
  assign write_valid = |write_enable;
  assign write_memory = write_enable[1];
  assign write_data = {8'd0, write_sample};

  // Release to the sequencer
  // A new sample settles the open snippet's tail, and a sample that ends its
  // snippet is settled in its own write cycle.
  assign release_valid = (accept & open) | (write_valid & write_ends);
  assign release_memory = open ? open_memory : write_memory;
  assign release_ends = open ? sample_first : 1'b1;

  // Next state
  assign open_next = accept ? (~stray & ~sample_ends) : open;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      busy_kept[memory] = busy[memory] & ~(free_valid && free_memory == 1'(memory));
    end
  end

  // The memory decisions and the next smp_ready for each kind of cycle
  // accept and the first flag come from the port in the same cycle, so the decisions are worked out for each of
  // their three cases from registers (and the last flag), and the two only pick one at the end: the port's cone into
  // the registers stays a few gates deep. Case 0: no sample; 1: a sample without the first flag; 2: a first sample.
  // The case decisions are kept as nets, so that synthesis cannot fold the port signals back into their logic.
  for (genvar c = 0; c < 3; c++) begin : g_case
    localparam logic CASE_ACCEPT = c != 0;
    localparam logic CASE_FIRST = c == 2;

    logic       case_opening;
    logic       case_memory_next;
    logic [1:0] case_busy_next;

    assign case_opening = CASE_ACCEPT & CASE_FIRST;
    assign case_take[c] = (case_opening | waiting) & next_free;
    assign case_waiting[c] = (case_opening | waiting) & ~next_free;
    assign case_memory_next = next_memory ^ case_take[c];

    always_comb begin
      for (int memory = 0; memory < 2; memory++) begin
        case_busy_next[memory] = busy_kept[memory] | (case_take[c] && next_memory == 1'(memory));
      end
    end

    // the snippet still open after this cycle (written out, since case 0's would only be another name for open)
    assign case_ready[c] = ~case_waiting[c]
                         & ((CASE_FIRST ? ~sample_last : CASE_ACCEPT ? open & ~sample_last & ~last_index : open)
                            | ~case_busy_next[case_memory_next]);
  end

  assign take_memory = accept ? (sample_first ? case_take[2] : case_take[1]) : case_take[0];
  assign waiting_next = accept ? (sample_first ? case_waiting[2] : case_waiting[1]) : case_waiting[0];
  assign ready_next = accept ? (sample_first ? case_ready[2] : case_ready[1]) : case_ready[0];
  assign next_memory_next = next_memory ^ take_memory;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      busy_next[memory] = busy_kept[memory] | (take_memory && next_memory == 1'(memory));
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready <= 1'b0;
      write_enable <= '0;
      open <= 1'b0;
      waiting <= 1'b0;
      next_memory <= 1'b0;
      busy <= '0;
      count_long <= 1'b0;
      count_trunc <= 1'b0;
      count_stray <= 1'b0;
    end else begin
      smp_ready <= ready_next & ~core_rst;
      if (take_memory) begin
        write_enable <= next_memory ? 2'b10 : 2'b01;
      end else if (continuing) begin
        write_enable <= open_memory ? 2'b10 : 2'b01;
      end else begin
        write_enable <= 2'b00;
      end
      open <= open_next;
      waiting <= waiting_next;
      next_memory <= next_memory_next;
      busy <= busy_next;
      count_long <= continuing & last_index & ~sample_last;
      count_trunc <= opening & open;
      count_stray <= stray;
    end
  end

  // Ingress register and snippet state
  always_ff @(posedge clk) begin
    if (accept) begin
      write_sample <= smp_data[23:0];
      write_address <= sample_first ? 9'd0 : next_index;
      write_ends <= sample_ends;
    end
    if (opening) begin
      header_stash <= smp_data[43:24];
      next_index <= 9'd1;
    end else if (continuing) begin
      next_index <= next_index_plus;
    end
    if (take_memory) begin
      open_memory <= next_memory;
      header_carrier[next_memory] <= waiting ? header_stash[19:16] : smp_data[43:40];
      header_freq[next_memory] <= waiting ? header_stash[15:0] : smp_data[39:24];
    end
  end

endmodule
