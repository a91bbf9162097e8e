// Read-back of the sample memories through port 1. The sequencer counts the
// samples that the ingress releases for each memory and reads them back in
// order, one a cycle, so that a sample is read as soon as it is written and it
// is known whether it ends its snippet. A snippet starts with its first read,
// which waits for a free partial bank and for its carrier's pending loop
// update.
module cid_sequencer (
  input  logic             clk,
  input  logic             rst,

  input  logic             release_valid,
  input  logic             release_memory,
  input  logic             release_ends,
  input  logic [1:0][3:0]  header_carrier,
  input  logic [1:0][15:0] header_freq,
  output logic             free_valid,
  output logic             free_memory,

  output logic [1:0]       read_enable,
  output logic [8:0]       read_address,
  output logic             read_valid,
  output logic             read_memory,
  output logic             read_first,
  output logic             read_last,

  input  logic [1:0]       bank_free,
  input  logic [15:0]      carrier_pending,
  input  logic [15:0][4:0] peak_lag,
  output logic             start_valid,
  output logic             start_bank,
  output logic [3:0]       start_carrier,
  output logic [4:0]       start_ref_lag,
  output logic [15:0]      start_freq,

  output logic             count_short
);

  logic [1:0][9:0] released;
  logic [1:0]      ended;
  logic            reading;
  logic            snippet_memory;
  logic [8:0]      sample_index;

  logic [1:0]      release_hit;
  logic            release_current;
  logic [9:0]      released_current;
  logic            caught_up;
  logic            one_left;
  logic            available;
  logic            final_sample;
  logic [3:0]      carrier;
  logic            start_ok;
  logic            take;

  // Released samples of the memory being read
  assign release_hit[0] = release_valid & ~release_memory;
  assign release_hit[1] = release_valid & release_memory;
  assign release_current = release_hit[snippet_memory];
  assign released_current = released[snippet_memory];
  assign caught_up = {1'b0, sample_index} == released_current;
  assign one_left = {1'b0, sample_index} + 10'd1 == released_current;
  assign available = ~caught_up | release_current;
  assign final_sample = ended[snippet_memory] ? one_left : (caught_up & release_current & release_ends);

  // Snippet start
  assign carrier = header_carrier[snippet_memory];
  assign start_ok = ~reading & available & ~start_valid & (|bank_free) & ~carrier_pending[carrier];
  assign take = reading ? available : start_ok;

  // Read port
  assign read_valid = |read_enable;
  assign read_memory = read_enable[1];
  assign free_valid = read_last;
  assign free_memory = read_memory;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      start_valid <= 1'b0;
      count_short <= 1'b0;
      reading <= 1'b0;
      snippet_memory <= 1'b0;
      sample_index <= '0;
      released <= '0;
      ended <= '0;
    end else begin
      read_enable <= take ? (snippet_memory ? 2'b10 : 2'b01) : 2'b00;
      read_first <= take & ~reading;
      read_last <= take & final_sample;
      start_valid <= start_ok;
      count_short <= take & final_sample & (sample_index < 9'd63);
      if (take) begin
        reading <= ~final_sample;
        sample_index <= final_sample ? 9'd0 : sample_index + 9'd1;
        snippet_memory <= snippet_memory ^ final_sample;
      end
      for (int memory = 0; memory < 2; memory++) begin
        if (take && final_sample && snippet_memory == 1'(memory)) begin
          released[memory] <= '0;
          ended[memory] <= 1'b0;
        end else if (release_hit[memory]) begin
          released[memory] <= released[memory] + 10'd1;
          ended[memory] <= release_ends;
        end
      end
    end
  end

  // Read address and start words, qualified by their pulses
  always_ff @(posedge clk) begin
    read_address <= sample_index;
    start_bank <= ~bank_free[0];
    start_carrier <= carrier;
    start_ref_lag <= peak_lag[carrier];
    start_freq <= header_freq[snippet_memory];
  end

endmodule
