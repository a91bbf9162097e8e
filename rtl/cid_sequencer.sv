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
  logic [9:0]      released_current;
  logic            caught_up;
  logic            one_left;
  logic            final_sample;
  logic [3:0]      carrier;
  logic            start_base;
  logic            start_ok;
  logic            take;
  logic            retire;
  (* keep *) logic [2:0]      case_final;
  (* keep *) logic [2:0]      case_start;
  (* keep *) logic [2:0]      case_take;
  (* keep *) logic [2:0]      case_retire;
  (* keep *) logic [1:0][9:0] released_plus;
  (* keep *) logic [8:0]      sample_index_plus;

  // Released samples of the memory being read
  assign release_hit[0] = release_valid & ~release_memory;
  assign release_hit[1] = release_valid & release_memory;
  assign released_current = released[snippet_memory];
  assign caught_up = {1'b0, sample_index} == released_current;
  assign one_left = {1'b0, sample_index} + 10'd1 == released_current;
  // The counts one up, kept as nets so that the port's release only picks them (synthesis would otherwise add
  // the release in as a carry through the whole count).
  assign released_plus[0] = released[0] + 10'd1;
  assign released_plus[1] = released[1] + 10'd1;
  assign sample_index_plus = sample_index + 9'd1;

  // Snippet start, but for a sample to read
  assign carrier = header_carrier[snippet_memory];
  assign start_base = ~reading & ~start_valid & (|bank_free) & ~carrier_pending[carrier];

  // The read decisions for each case of the release inputs
  // release_valid and release_ends follow the sample stream port in the same cycle (a sample is released when the
  // next one is accepted), so the decisions are worked out for each of their three cases from registers alone, and
  // the two only pick one at the end: the port's cone into the registers stays a few gates deep.
  // Case 0: no release; 1: a release of a sample that does not end its snippet; 2: one that ends it. The case
  // decisions are kept as nets, so that synthesis cannot fold the port signals back into their logic.
  for (genvar c = 0; c < 3; c++) begin : g_case
    localparam logic CASE_VALID = c != 0;
    localparam logic CASE_ENDS = c == 2;

    logic case_current;
    logic case_available;

    assign case_current = CASE_VALID & (release_memory == snippet_memory);
    assign case_available = ~caught_up | case_current;
    assign case_final[c] = ended[snippet_memory] ? one_left : (caught_up & case_current & CASE_ENDS);
    assign case_start[c] = start_base & case_available;
    assign case_take[c] = reading ? case_available : case_start[c];
    assign case_retire[c] = case_take[c] & case_final[c];
  end

  assign final_sample = release_valid ? (release_ends ? case_final[2] : case_final[1]) : case_final[0];
  assign start_ok = release_valid ? (release_ends ? case_start[2] : case_start[1]) : case_start[0];
  assign take = release_valid ? (release_ends ? case_take[2] : case_take[1]) : case_take[0];
  assign retire = release_valid ? (release_ends ? case_retire[2] : case_retire[1]) : case_retire[0];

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
      read_last <= retire;
      start_valid <= start_ok;
      count_short <= retire & (sample_index < 9'd63);
      if (take) begin
        reading <= ~final_sample;
        sample_index <= final_sample ? 9'd0 : sample_index_plus;
        snippet_memory <= snippet_memory ^ final_sample;
      end
      for (int memory = 0; memory < 2; memory++) begin
        if (retire && snippet_memory == 1'(memory)) begin
          released[memory] <= '0;
          ended[memory] <= 1'b0;
        end else if (release_hit[memory]) begin
          released[memory] <= released_plus[memory];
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
