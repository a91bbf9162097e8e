// Sample stream port and snippet framing. An accepted sample waits one cycle
// in the ingress register and is written to its snippet's sample memory, and
// successive snippets alternate between the two memories. A sample is released
// to the sequencer once it is written and it is known whether it ends its
// snippet. A first sample that finds both memories in use waits in the ingress
// register with smp_ready low.
module cid_ingress (
  input  logic             clk,
  input  logic             rst,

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

  // Port decode
  assign accept = smp_valid & smp_ready;
  assign sample_first = smp_data[44];
  assign sample_last = smp_data[45];
  assign opening = accept & sample_first;
  assign continuing = accept & ~sample_first & open;
  assign stray = accept & ~sample_first & ~open;
  assign sample_ends = sample_last | (~sample_first & (next_index == 9'd511));
  assign unused_reserved = smp_data[47:46];

  // Memory for the next snippet
  assign next_free = ~busy[next_memory];
  assign take_memory = (opening | waiting) & next_free;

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
  assign waiting_next = (opening | waiting) & ~next_free;
  assign next_memory_next = next_memory ^ take_memory;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      busy_next[memory] = busy[memory];
      if (free_valid && free_memory == 1'(memory)) begin
        busy_next[memory] = 1'b0;
      end
      if (take_memory && next_memory == 1'(memory)) begin
        busy_next[memory] = 1'b1;
      end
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
      smp_ready <= ~waiting_next & (open_next | ~busy_next[next_memory_next]);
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
      count_long <= continuing & (next_index == 9'd511) & ~sample_last;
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
      next_index <= next_index + 9'd1;
    end
    if (take_memory) begin
      open_memory <= next_memory;
      header_carrier[next_memory] <= waiting ? header_stash[19:16] : smp_data[43:40];
      header_freq[next_memory] <= waiting ? header_stash[15:0] : smp_data[39:24];
    end
  end

endmodule
