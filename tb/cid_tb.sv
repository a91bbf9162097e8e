`timescale 1ns/1ps

// Top-level testbench of cid_top and its 32-lag derivative cid_top_l32
// The design description's bench defines select the level, its lag count and its case folder.
`ifndef CID_TOP
`define CID_TOP cid_top
`endif
`ifndef CID_LAGS
`define CID_LAGS 24
`endif
`ifndef CID_CASES
`define CID_CASES "tests/cases"
`endif
module cid_tb;

  localparam int SPEC_LAGS = `CID_LAGS;
  localparam int LAYOUT_REVISION = 2;
  localparam int MAX_COMMANDS = 1 << 18;
  localparam int MAX_EVENTS = 1 << 14;
  localparam int RING_TIMEOUT_CYCLES = 1000;
  localparam int QUIET_RING_CYCLES = 40;
  localparam int DRAIN_TIMEOUT_CYCLES = 200000;
  localparam int END_QUIET_CYCLES = 2000;
  localparam int THROUGHPUT_LIMIT = 640;
  localparam int MAX_PRINTED_FAILURES = 40;
  localparam real RING_PERIOD_NS = 40.0;

  // Command codes
  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_RING_WRITE = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_EVT_READY = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_RING_RESET = 8'h08;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FLOOR = 16'h0003;
  localparam logic [15:0] ADDR_CLEAR = 16'h0004;
  localparam logic [15:0] ADDR_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_THRESH = 16'h0010;
  localparam logic [15:0] ADDR_INTEG = 16'h0020;
  localparam logic [15:0] ADDR_GAINS = 16'h0030;
  localparam logic [15:0] ADDR_FREQ = 16'h0040;
  localparam logic [15:0] ADDR_PHASE = 16'h0050;
  localparam logic [15:0] ADDR_PEAK = 16'h0060;
  localparam logic [15:0] ADDR_PEAKMAG = 16'h0070;
  localparam logic [15:0] ADDR_CODE = 16'h0100;
  localparam logic [15:0] ADDR_ACC_I = 16'h0200;
  localparam logic [15:0] ADDR_ACC_Q = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h43494431;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(LAYOUT_REVISION), 8'(SPEC_LAGS)};
  localparam logic [31:0] THRESH_RESET = 32'hFFFFFFFF;
  localparam logic [31:0] PEAK_RESET = 32'h00010000;
  localparam logic [31:0] QUEUE_FULL = 32'h2;
  localparam logic [31:0] EVENT_PENDING = 32'h4;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_READ_ONLY = 2'd3;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         pt_clk;
  logic         smp_valid;
  logic         smp_ready;
  logic [47:0]  smp_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [143:0] pt_in;
  logic [143:0] pt_out;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  `CID_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pt_clk         (pt_clk),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failure reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_FAILURES)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks
  real clk_period_ns = 12.5;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 12.5;
    #3.7;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #11.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    pt_clk = 1'b0;
    #1.9;
    forever #5.0 pt_clk = ~pt_clk;
  end

  longint clk_cycle = 0;
  int     ring_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Shadows of the two reset synchronizers
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic ring_sync1 = 1'b1;
  logic ring_sync2 = 1'b1;
  int   core_reset_cycle = 0;
  int   core_cycles_out_of_reset = 0;
  int   core_resets_ended = 0;
  int   core_resets_quiet = 0;
  int   ring_reset_cycle = 0;
  bit   core_reset_done = 0;
  bit   ring_reset_done = 0;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
  end

  // Core reset window
  // Cycle 1 of the internal reset follows the second clk edge after rst_n falls. The registered
  // outputs see the reset at the next edge, the third, so they are low from cycle 2 on.
  always @(negedge clk) begin
    if (!core_sync2) begin
      core_reset_cycle++;
      core_cycles_out_of_reset = 0;
      if (core_reset_cycle >= 2 && (smp_ready || evt_valid))
        fail($sformatf("smp_ready %0b evt_valid %0b after clk edge %0d of the core reset",
                       smp_ready, evt_valid, core_reset_cycle + 1));
    end else begin
      if (core_reset_cycle > 0) begin
        core_reset_done = 1;
        core_resets_ended++;
      end
      core_reset_cycle = 0;
      core_cycles_out_of_reset++;
      if (core_reset_done && core_cycles_out_of_reset == 1) begin
        if (evt_valid !== 1'b0)
          fail($sformatf("evt_valid %b in the first clk cycle after the core reset", evt_valid));
        else
          core_resets_quiet++;
      end
      if (core_reset_done && core_cycles_out_of_reset == 3 && !smp_ready)
        fail("smp_ready still low two cycles after the core reset ended");
    end
  end

  // Ring reset window
  always @(negedge ring_clk) begin
    if (!ring_sync2) begin
      ring_reset_cycle++;
      if (ring_reset_cycle >= 2 && ring_out_valid)
        fail($sformatf("ring_out_valid high after ring_clk edge %0d of the ring reset", ring_reset_cycle + 1));
    end else begin
      if (ring_reset_cycle > 0)
        ring_reset_done = 1;
      ring_reset_cycle = 0;
    end
  end

  // Unknown outputs
  always @(negedge clk) begin
    if (core_reset_done && core_sync2) begin
      if ($isunknown({smp_ready, evt_valid, evt_data}))
        fail($sformatf("unknown core output: smp_ready %b evt_valid %b evt_data %h",
                       smp_ready, evt_valid, evt_data));
      if ($isunknown(scan_out))
        fail($sformatf("unknown scan_out %b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_done && $isunknown({ring_out_valid, ring_out_data}))
      fail($sformatf("unknown ring output: valid %b data %h", ring_out_valid, ring_out_data));
  end

  // Event monitor
  logic [63:0] expected_events [MAX_EVENTS];
  int          expected_event_count = 0;
  int          event_index = 0;
  int          events_received = 0;
  int          events_dropped = 0;
  logic        evt_valid_sampled = 1'b0;
  logic [63:0] evt_data_sampled;
  logic        evt_waiting = 1'b0;
  logic [63:0] evt_waiting_data;
  bit          events_by_form = 0;

  always @(negedge clk) begin
    if (evt_waiting && core_sync2 && core_reset_cycle == 0) begin
      if (!evt_valid)
        fail("evt_valid fell before the event was taken");
      else if (evt_data !== evt_waiting_data)
        fail($sformatf("evt_data changed from %h to %h before the event was taken",
                       evt_waiting_data, evt_data));
    end
    evt_valid_sampled = evt_valid;
    evt_data_sampled = evt_data;
  end

  // evt_ready changes at falling edges, so transfers are judged at the rising edge
  always @(posedge clk) begin
    evt_waiting = evt_valid_sampled && !evt_ready;
    evt_waiting_data = evt_data_sampled;
    if (core_reset_done && evt_valid_sampled && evt_ready) begin
      events_received++;
      if (events_by_form)
        check_event_form(evt_data_sampled, clk_cycle);
      else if (event_index >= expected_event_count)
        fail($sformatf("extra event %h (event %0d, %0d expected)",
                       evt_data_sampled, events_received, expected_event_count));
      else if (evt_data_sampled !== expected_events[event_index])
        fail($sformatf("event %0d: expected %h, got %h",
                       event_index, expected_events[event_index], evt_data_sampled));
      if (evt_data_sampled[55:48] >= 8'(SPEC_LAGS))
        fail($sformatf("event %h: peak lag %0d, not below %0d", evt_data_sampled, evt_data_sampled[55:48], SPEC_LAGS));
      if (!events_by_form)
        event_index++;
    end
  end

  // Sample stream framing
  bit snippet_open = 0;
  int snippet_length = 0;
  logic smp_ready_sampled = 1'b0;

  always @(negedge clk) begin
    smp_ready_sampled = smp_ready;
    if (snippet_open && core_sync2 && core_reset_cycle == 0 && !smp_ready)
      fail($sformatf("smp_ready low in the middle of a snippet, after %0d samples", snippet_length));
  end

  always @(posedge clk) begin
    if (!core_sync2) begin
      snippet_open = 0;
    end else if (smp_valid && smp_ready_sampled) begin
      if (smp_data[44]) begin
        snippet_open = 1;
        snippet_length = 0;
      end
      if (snippet_open) begin
        snippet_length++;
        if (smp_data[45] || snippet_length == 512)
          snippet_open = 0;
      end
    end
  end

  // Ring output monitor
  logic [55:0] ring_received [$];
  int          ring_received_start [$];
  logic [55:0] ring_run_bytes;
  int          ring_run_length = 0;
  int          ring_run_start = 0;
  bit          ring_run_cut = 0;
  int          ring_packets_cut = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (ring_run_length == 0) begin
        ring_run_start = ring_cycle;
        ring_run_cut = 0;
      end
      ring_run_bytes = {ring_run_bytes[47:0], ring_out_data};
      ring_run_length++;
      if (!ring_rst_n || !ring_sync2)
        ring_run_cut = 1;
      if (ring_run_length == 8 && !ring_run_cut)
        fail("ring_out_valid run longer than seven bytes");
    end else if (ring_run_length > 0) begin
      if (!ring_rst_n || !ring_sync2)
        ring_run_cut = 1;
      if (ring_run_cut) begin
        ring_packets_cut++;
        $display("note: ring output run of %0d bytes ended by a ring reset", ring_run_length);
      end else if (ring_run_length == 7) begin
        ring_received.push_back(ring_run_bytes);
        ring_received_start.push_back(ring_run_start);
      end else begin
        fail($sformatf("ring_out_valid run of %0d bytes", ring_run_length));
      end
      ring_run_length = 0;
    end
  end

  // Pass-through driver and checker
  logic [143:0] pt_history [8];
  int           pt_words = 0;
  int           pt_checked = 0;
  bit           pt_latency_match [1:7];
  int           pt_mismatches = 0;

  initial begin
    for (int d = 1; d < 8; d++)
      pt_latency_match[d] = 1;
  end

  function automatic logic [143:0] random_bus();
    return 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  always @(negedge pt_clk) begin
    if (pt_words >= 2) begin
      if ($isunknown(pt_out))
        fail("unknown pt_out two edges after power-up");
      if (pt_words >= 8)
        for (int d = 1; d < 8; d++)
          if (pt_out !== pt_history[(pt_words - d) % 8])
            pt_latency_match[d] = 0;
      if (pt_out !== pt_history[(pt_words - 2) % 8]) begin
        pt_mismatches++;
        if (pt_mismatches <= 3)
          $display("pass-through word %0d: expected %h, got %h",
                   pt_words - 2, pt_history[(pt_words - 2) % 8], pt_out);
      end
      pt_checked++;
    end
    pt_in = random_bus();
    pt_history[pt_words % 8] = pt_in;
    pt_words++;
  end

  task automatic finish_pass_through();
    int latency = 0;
    if (pt_checked < 100) begin
      fail($sformatf("pass-through checked on only %0d words", pt_checked));
      return;
    end
    if (pt_mismatches == 0) begin
      $display("pass-through: %0d words, each on pt_out two pt_clk edges after pt_in", pt_checked);
      $display("FIGURE pt_latency_cycles 2");
      return;
    end
    for (int d = 7; d >= 1; d--)
      if (pt_latency_match[d])
        latency = d;
    if (latency > 0)
      fail($sformatf("pass-through latency is %0d pt_clk edges, not 2 (%0d of %0d words late or early)",
                     latency, pt_mismatches, pt_checked));
    else
      fail($sformatf("pass-through has no constant latency of 1 to 7 edges (%0d of %0d words wrong)",
                     pt_mismatches, pt_checked));
  endtask

  // Sample driver
  longint snippet_first_cycle = -1;
  int     snippet_sent_length = 0;
  bit     snippet_back_to_back = 0;
  longint throughput_sum = 0;
  int     throughput_count = 0;
  longint last_transfer_cycle = 0;
  int     snippets_ended = 0;

  task automatic stream_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = 1'b0;
      smp_data = 48'({$urandom, $urandom});
    end
  endtask

  task automatic send_sample(logic [47:0] data);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = data;
    while (!smp_ready)
      @(negedge clk);
    last_transfer_cycle = clk_cycle;
    @(posedge clk);
    if (data[44]) begin
      if (snippet_first_cycle >= 0 && snippet_sent_length == 512 && snippet_back_to_back) begin
        throughput_sum += last_transfer_cycle - snippet_first_cycle;
        throughput_count++;
      end
      snippet_first_cycle = last_transfer_cycle;
      snippet_sent_length = 0;
      snippet_back_to_back = 1;
    end
    snippet_sent_length++;
    if (data[45])
      snippets_ended++;
  endtask

  function automatic logic [47:0] sample_word(int carrier, int index, int length,
                                               logic [11:0] i_value, logic [11:0] q_value,
                                               logic [15:0] freq);
    return {2'b00, index == length - 1, index == 0, carrier[3:0], freq, q_value, i_value};
  endfunction

  // Ring master
  int ring_last_byte_cycle = 0;
  int ring_answer_delay = 0;

  function automatic logic [55:0] ring_packet(logic write, logic response, logic [1:0] status,
                                              logic [3:0] hop, logic [15:0] address,
                                              logic [31:0] data);
    return {write, response, status, hop, address, data};
  endfunction

  function automatic string access_kind(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic ring_send(logic [55:0] packet, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = i < 7 ? packet[55 - 8 * i -: 8] : 8'($urandom);
    end
    ring_last_byte_cycle = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_flush(string context_text);
    while (ring_received.size() > 0) begin
      $display("note: %s: ring packet %h discarded", context_text, ring_received[0]);
      void'(ring_received.pop_front());
      void'(ring_received_start.pop_front());
    end
  endtask

  task automatic ring_wait_packet(output logic [55:0] packet, output int start_cycle,
                                  output bit timed_out, input int limit);
    int waited = 0;
    timed_out = 0;
    while (ring_received.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > limit) begin
        timed_out = 1;
        return;
      end
    end
    packet = ring_received.pop_front();
    start_cycle = ring_received_start.pop_front();
  endtask

  task automatic ring_expect_silence(string label);
    repeat (QUIET_RING_CYCLES) @(negedge ring_clk);
    if (ring_received.size() > 0) begin
      fail($sformatf("%s: unexpected ring packet %h", label, ring_received[0]));
      ring_flush(label);
    end
  endtask

  task automatic ring_receive_answer(logic write, logic [15:0] address, logic [31:0] data,
                                     output logic [1:0] status, output logic [31:0] read_data,
                                     output bit answered);
    logic [55:0] packet;
    int          start_cycle;
    bit          timed_out;
    ring_wait_packet(packet, start_cycle, timed_out, RING_TIMEOUT_CYCLES);
    answered = !timed_out;
    status = 2'bxx;
    read_data = 'x;
    if (timed_out) begin
      fail($sformatf("no answer to the %s of 0x%04h within %0d ring cycles",
                     access_kind(write), address, RING_TIMEOUT_CYCLES));
      return;
    end
    ring_answer_delay = start_cycle - ring_last_byte_cycle;
    if (!packet[54])
      fail($sformatf("answer %h to 0x%04h has no response bit", packet, address));
    if (packet[47:32] !== address)
      fail($sformatf("answer %h to 0x%04h carries address 0x%04h", packet, address, packet[47:32]));
    if (write && packet[31:0] !== data)
      fail($sformatf("answer to the write of %h to 0x%04h carries data %h", data, address, packet[31:0]));
    status = packet[53:52];
    read_data = packet[31:0];
  endtask

  task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data,
                             output bit answered);
    if (ring_received.size() > 0) begin
      fail($sformatf("unexpected ring packet %h before the access to 0x%04h", ring_received[0], address));
      ring_flush("before an access");
    end
    ring_send(ring_packet(write, 1'b0, 2'd0, 4'd0, address, data), 7);
    ring_receive_answer(write, address, data, status, read_data, answered);
  endtask

  // Directed register checks
  string run_name = "";

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string label);
    logic [1:0]  status;
    logic [31:0] data;
    bit          answered;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered)
      return;
    if (status !== STATUS_DONE)
      fail($sformatf("%s: read of 0x%04h answered status %0d", label, address, status));
    else if (data !== expected)
      fail($sformatf("%s: read of 0x%04h expected %h, got %h", label, address, expected, data));
    else
      $display("%s: %s reads %h", run_name, label, data);
  endtask

  task automatic read_register(logic [15:0] address, string label, output logic [31:0] data);
    logic [1:0] status;
    bit         answered;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (answered && status !== STATUS_DONE)
      fail($sformatf("%s: read of 0x%04h answered status %0d", label, address, status));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, string label);
    logic [1:0]  status;
    logic [31:0] read_data;
    bit          answered;
    ring_access(1'b1, address, data, status, read_data, answered);
    if (answered && status !== STATUS_DONE)
      fail($sformatf("%s: write of %h to 0x%04h answered status %0d", label, data, address, status));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected_status,
                              string label);
    logic [1:0]  status;
    logic [31:0] read_data;
    bit          answered;
    ring_access(1'b1, address, data, status, read_data, answered);
    if (!answered)
      return;
    if (status !== expected_status)
      fail($sformatf("%s: write of %h to 0x%04h answered status %0d, expected %0d",
                     label, data, address, status, expected_status));
    else
      $display("%s: %s write of %h answers status %0d", run_name, label, data, status);
  endtask

  task automatic expect_read_status(logic [15:0] address, logic [1:0] expected_status, string label);
    logic [1:0]  status;
    logic [31:0] data;
    bit          answered;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered)
      return;
    if (status !== expected_status)
      fail($sformatf("%s: read of 0x%04h answered status %0d, expected %0d",
                     label, address, status, expected_status));
    else
      $display("%s: %s read answers status %0d", run_name, label, status);
  endtask

  task automatic expect_pass_on(logic [55:0] sent, logic [55:0] expected, int length, string label);
    logic [55:0] packet;
    int          start_cycle;
    bit          timed_out;
    if (ring_received.size() > 0)
      ring_flush("before a pass-on check");
    ring_send(sent, length);
    ring_wait_packet(packet, start_cycle, timed_out, 20);
    if (timed_out) begin
      fail($sformatf("%s: packet %h was not passed on", label, sent));
      return;
    end
    if (packet !== expected)
      fail($sformatf("%s: sent %h, expected %h on ring_out, got %h", label, sent, expected, packet));
    else if (start_cycle - ring_last_byte_cycle > 4)
      fail($sformatf("%s: passed on %0d ring cycles after the last byte", label,
                     start_cycle - ring_last_byte_cycle));
    else
      $display("%s: %s: %h passed on as %h, %0d ring cycles after the last byte",
               run_name, label, sent, packet, start_cycle - ring_last_byte_cycle);
  endtask

  task automatic run_registers();
    logic [31:0] config_value;
    logic [31:0] lags;
    int          carriers [3] = '{0, 6, 15};
    int          code_words [4] = '{0, 37, 128, 255};
    logic [15:0] unmapped [12] = '{16'h0005, 16'h0006, 16'h0007, 16'h000E, 16'h000F, 16'h0080,
                                   16'h00FF, 16'h0600, 16'h07FF, 16'h1000, 16'h8010, 16'hFFFF};

    // Identification and configuration
    expect_read(ADDR_ID, ID_VALUE, "ID");
    $display("registers: the answer to a read of ID starts %0d ring cycles after the last byte", ring_answer_delay);
    expect_write(ADDR_ID, 32'h0, STATUS_READ_ONLY, "ID");
    expect_read(ADDR_ID, ID_VALUE, "ID after the refused write");
    read_register(ADDR_CONFIG, "CONFIG", config_value);
    lags = {24'h0, config_value[7:0]};
    if (config_value !== CONFIG_VALUE)
      fail($sformatf("CONFIG reads %h, expected %h: layout revision %0d, %0d lags",
                     config_value, CONFIG_VALUE, LAYOUT_REVISION, SPEC_LAGS));
    else
      $display("registers: CONFIG reads %h, layout revision %0d, %0d lags",
               config_value, config_value[15:8], config_value[7:0]);
    expect_write(ADDR_CONFIG, 32'h18, STATUS_READ_ONLY, "CONFIG");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after the refused write");

    // Status
    expect_read(ADDR_STATUS, 32'h1, "STATUS after power-up");
    expect_write(ADDR_STATUS, 32'h0, STATUS_DONE, "STATUS zero");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after writing 0");
    expect_write(ADDR_STATUS, 32'h2, STATUS_DONE, "STATUS bit 1");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after writing bit 1");
    expect_write(ADDR_STATUS, 32'h4, STATUS_DONE, "STATUS bit 2");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after writing bit 2");
    expect_write(ADDR_STATUS, 32'hFFFFFFFF, STATUS_DONE, "STATUS ones");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after write-1-to-clear");

    // Floor and clear
    expect_read(ADDR_FLOOR, 32'h00000100, "FLOOR reset value");
    expect_write(ADDR_FLOOR, 32'hDEADBEEF, STATUS_DONE, "FLOOR");
    expect_read(ADDR_FLOOR, 32'hDEADBEEF, "FLOOR");
    expect_write(ADDR_FLOOR, 32'h00000100, STATUS_DONE, "FLOOR restore");
    expect_read(ADDR_CLEAR, 32'h0, "CLEAR");
    expect_write(ADDR_CLEAR, 32'h0000FFFF, STATUS_DONE, "CLEAR");
    expect_read(ADDR_CLEAR, 32'h0, "CLEAR after a write");
    expect_read(ADDR_PEAK + 16'd4, PEAK_RESET, "PEAK[4] after a clear");

    // Counters
    for (int k = 0; k < 6; k++) begin
      expect_read(ADDR_COUNT + 16'(k), 32'h0, $sformatf("counter 0x%04h reset value", ADDR_COUNT + 16'(k)));
      expect_write(ADDR_COUNT + 16'(k), 32'h5, STATUS_READ_ONLY, $sformatf("counter 0x%04h", ADDR_COUNT + 16'(k)));
      expect_read(ADDR_COUNT + 16'(k), 32'h0, $sformatf("counter 0x%04h after the refused write", ADDR_COUNT + 16'(k)));
    end

    // Per-carrier words
    foreach (carriers[n]) begin
      int          c = carriers[n];
      int          neighbour = c == 15 ? 14 : c + 1;
      logic [15:0] ci = 16'(c);
      string       name = $sformatf("[%0d]", c);

      expect_read(ADDR_THRESH + ci, THRESH_RESET, {"THRESH", name, " reset value"});
      expect_read(ADDR_INTEG + ci, 32'd8, {"INTEG", name, " reset value"});
      expect_read(ADDR_GAINS + ci, 32'h12, {"GAINS", name, " reset value"});
      expect_read(ADDR_FREQ + ci, 32'h0, {"FREQ", name, " reset value"});
      expect_read(ADDR_PHASE + ci, 32'h0, {"PHASE", name, " reset value"});
      expect_read(ADDR_PEAK + ci, PEAK_RESET, {"PEAK", name, " reset value"});
      expect_read(ADDR_PEAKMAG + ci, 32'h0, {"PEAKMAG", name, " reset value"});

      expect_write(ADDR_THRESH + ci, 32'h13570000 + 32'(c), STATUS_DONE, {"THRESH", name});
      expect_read(ADDR_THRESH + ci, 32'h13570000 + 32'(c), {"THRESH", name});
      expect_read(ADDR_THRESH + 16'(neighbour), THRESH_RESET,
                  $sformatf("THRESH[%0d] beside the written one", neighbour));
      expect_write(ADDR_INTEG + ci, 32'hFFFFFF00 + 32'(c + 3), STATUS_DONE, {"INTEG", name});
      expect_read(ADDR_INTEG + ci, 32'(c + 3), {"INTEG", name, " bits 7:0"});
      expect_write(ADDR_GAINS + ci, 32'hA5A5A5C0 + 32'(c % 16), STATUS_DONE, {"GAINS", name});
      expect_read(ADDR_GAINS + ci, 32'hC0 + 32'(c % 16), {"GAINS", name, " bits 7:0"});
      expect_write(ADDR_FREQ + ci, 32'h12800001, STATUS_DONE, {"FREQ", name, " negative"});
      expect_read(ADDR_FREQ + ci, 32'hFF800001, {"FREQ", name, " sign-extended"});
      expect_write(ADDR_FREQ + ci, 32'hAB7FFFFE, STATUS_DONE, {"FREQ", name, " positive"});
      expect_read(ADDR_FREQ + ci, 32'h007FFFFE, {"FREQ", name, " sign-extended"});
      expect_write(ADDR_PHASE + ci, 32'hFFFF1234, STATUS_DONE, {"PHASE", name});
      expect_read(ADDR_PHASE + ci, 32'h00001234, {"PHASE", name, " bits 15:0"});
      expect_write(ADDR_PEAK + ci, 32'h0, STATUS_READ_ONLY, {"PEAK", name});
      expect_write(ADDR_PEAKMAG + ci, 32'h1, STATUS_READ_ONLY, {"PEAKMAG", name});
      expect_read(ADDR_PEAK + ci, PEAK_RESET, {"PEAK", name, " after the refused write"});
    end

    // Code memory
    foreach (code_words[n]) begin
      logic [31:0] value = 32'h9E3779B9 * 32'(code_words[n] + 1);
      expect_write(ADDR_CODE + 16'(code_words[n]), value, STATUS_DONE, $sformatf("CODE[%0d]", code_words[n]));
    end
    foreach (code_words[n]) begin
      logic [31:0] value = 32'h9E3779B9 * 32'(code_words[n] + 1);
      expect_read(ADDR_CODE + 16'(code_words[n]), value, $sformatf("CODE[%0d]", code_words[n]));
    end

    // Accumulators
    expect_read_status(ADDR_ACC_I, STATUS_DONE, "ACC_I[0]");
    expect_read_status(ADDR_ACC_Q + 16'd511, STATUS_DONE, "ACC_Q[511]");
    expect_read_status(ADDR_ACC_I + 16'd511, STATUS_DONE, "ACC_I[511]");
    expect_read_status(ADDR_ACC_Q, STATUS_DONE, "ACC_Q[0]");
    expect_write(ADDR_ACC_I + 16'd33, 32'h7, STATUS_READ_ONLY, "ACC_I[33]");
    expect_write(ADDR_ACC_Q + 16'd33, 32'h7, STATUS_READ_ONLY, "ACC_Q[33]");
    if (lags < 32 && lags > 0) begin
      for (int c = 0; c < 16; c += 5) begin
        expect_read(ADDR_ACC_I + 16'(32 * c) + 16'(lags), 32'h0, $sformatf("ACC_I carrier %0d lag %0d", c, lags));
        expect_read(ADDR_ACC_Q + 16'(32 * c + 31), 32'h0, $sformatf("ACC_Q carrier %0d lag 31", c));
      end
    end else begin
      $display("registers: with %0d lags no accumulator address lies at or above the lag count", lags);
    end

    // Unmapped addresses
    foreach (unmapped[n]) begin
      expect_read_status(unmapped[n], STATUS_UNMAPPED, $sformatf("unmapped 0x%04h", unmapped[n]));
      expect_write(unmapped[n], 32'h0BAD0000 + 32'(n), STATUS_UNMAPPED, $sformatf("unmapped 0x%04h", unmapped[n]));
    end
    expect_read(ADDR_THRESH, 32'h13570000, "THRESH[0] after the unmapped writes");

    // Runs of the wrong length
    ring_send(ring_packet(1'b1, 1'b0, 2'd0, 4'd0, ADDR_FLOOR, 32'h66666666), 6);
    ring_expect_silence("six-byte run");
    ring_send(ring_packet(1'b1, 1'b0, 2'd0, 4'd0, ADDR_FLOOR, 32'h88888888), 8);
    ring_expect_silence("eight-byte run");
    expect_read(ADDR_FLOOR, 32'h00000100, "FLOOR after the six- and eight-byte runs");

    // Packets for other nodes
    expect_pass_on(ring_packet(1'b1, 1'b0, 2'd0, 4'd2, ADDR_FLOOR, 32'h22222222),
                   ring_packet(1'b1, 1'b0, 2'd0, 4'd1, ADDR_FLOOR, 32'h22222222), 7, "write with hop count 2");
    expect_pass_on(ring_packet(1'b0, 1'b0, 2'd0, 4'd15, ADDR_ID, 32'h0),
                   ring_packet(1'b0, 1'b0, 2'd0, 4'd14, ADDR_ID, 32'h0), 7, "read with hop count 15");
    expect_pass_on(ring_packet(1'b1, 1'b1, 2'd2, 4'd5, ADDR_FLOOR, 32'h44444444),
                   ring_packet(1'b1, 1'b1, 2'd2, 4'd5, ADDR_FLOOR, 32'h44444444), 7, "response with hop count 5");
    expect_pass_on(ring_packet(1'b1, 1'b1, 2'd0, 4'd0, ADDR_FLOOR, 32'h55555555),
                   ring_packet(1'b1, 1'b1, 2'd0, 4'd0, ADDR_FLOOR, 32'h55555555), 7, "response with hop count 0");
    expect_read(ADDR_FLOOR, 32'h00000100, "FLOOR after the passed-on packets");
    expect_read(ADDR_STATUS, 32'h0, "STATUS at the end");

    check_combines_without_reference();
    check_late_reference();
    check_event_pending();
    if (lags == 32)
      check_lag_limits();
  endtask

  // Ring reset and core reset races
  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic race_ring_reset_mid_packet();
    logic [55:0] fragment = ring_packet(1'b1, 1'b0, 2'd0, 4'd0, ADDR_THRESH + 16'd5, 32'h12345678);
    logic [55:0] tail = ring_packet(1'b1, 1'b0, 2'd0, 4'd0, ADDR_THRESH + 16'd5, 32'h0BADF00D);

    expect_read(ADDR_THRESH + 16'd5, THRESH_RESET, "THRESH[5] before the ring reset");

    // Three bytes, reset with valid held high, then a whole packet before valid falls
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = fragment[55 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_data = fragment[31:24];
    ring_rst_n = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
      ring_in_data = 8'($urandom);
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_data = 8'($urandom);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_data = tail[55 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_expect_silence("bytes after a ring reset before valid fell");
    expect_read(ADDR_THRESH + 16'd5, THRESH_RESET, "THRESH[5] after the packet cut by a ring reset");
    $display("ring_races: a packet cut by a ring reset and the bytes after the reset wrote nothing");

    // First byte at the third ring_clk edge after the reset rises
    ring_reset_pulse(4);
    @(negedge ring_clk);
    ring_send(ring_packet(1'b1, 1'b0, 2'd0, 4'd0, ADDR_THRESH + 16'd5, 32'h600DCAFE), 7);
    begin
      logic [1:0]  status;
      logic [31:0] data;
      bit          answered;
      ring_receive_answer(1'b1, ADDR_THRESH + 16'd5, 32'h600DCAFE, status, data, answered);
      if (answered && status !== STATUS_DONE)
        fail($sformatf("write sent at the third edge after a ring reset answered status %0d", status));
      else if (answered)
        $display("ring_races: a write whose first byte arrives at the third edge after a ring reset is done");
    end
    expect_read(ADDR_THRESH + 16'd5, 32'h600DCAFE, "THRESH[5] written just after a ring reset");
  endtask

  task automatic send_snippet(int carrier, int length, logic [11:0] i_value, logic [11:0] q_value);
    for (int n = 0; n < length; n++)
      send_sample(sample_word(carrier, n, length, i_value, q_value, 16'h0));
  endtask

  // Snippets without a reference, against the specification's arithmetic
  // With PHASE, FREQ and the header frequency at 0, every sample and every segment is turned by angle
  // index 0, whose sine S[0] is 0 and cosine S[64] is 2047.
  typedef int samples_t [512];
  typedef longint lag_values_t [32];

  logic [31:0] code_written [256];

  task automatic read_lag_count(output int lags);
    logic [31:0] value;
    read_register(ADDR_CONFIG, "CONFIG", value);
    lags = int'(value[7:0]);
    if (lags < 1 || lags > 32) begin
      fail($sformatf("CONFIG reads %h, no lag count of 1 to 32", value));
      lags = lags < 1 ? 1 : 32;
    end
  endtask

  task automatic write_code(int carrier, logic [31:0] multiplier);
    for (int w = 0; w < 16; w++) begin
      logic [31:0] value = multiplier * 32'(w + 1);
      code_written[16 * carrier + w] = value;
      write_register(ADDR_CODE + 16'(16 * carrier + w), value, $sformatf("CODE[%0d]", 16 * carrier + w));
    end
  endtask

  function automatic int code_chip(int carrier, int chip_index);
    int m = chip_index % 512;
    return code_written[16 * carrier + m / 32][m % 32] ? -1 : 1;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint limit = (longint'(1) <<< (bits - 1)) - 1;
    if (value > limit)
      return limit;
    if (value < -limit - 1)
      return -limit - 1;
    return value;
  endfunction

  function automatic longint rotate_at_zero(longint value);
    return (value * 2047 + 1024) >>> 11;
  endfunction

  function automatic longint magnitude(longint value_i, longint value_q);
    longint sum = (value_i < 0 ? -value_i : value_i) + (value_q < 0 ? -value_q : value_q);
    return sum > longint'(32'hFFFFFFFF) ? longint'(32'hFFFFFFFF) : sum;
  endfunction

  // The carrier's chips from signal_lag on, scaled, with a small ripple
  task automatic make_signal(int carrier, int signal_lag, int amplitude_i, int amplitude_q,
                             output samples_t i_values, output samples_t q_values);
    for (int n = 0; n < 512; n++) begin
      int ripple = (37 * n + 11 * carrier) % 61 - 30;
      i_values[n] = amplitude_i * code_chip(carrier, n + signal_lag) + ripple;
      q_values[n] = amplitude_q * code_chip(carrier, n + signal_lag) - ripple;
    end
  endtask

  task automatic send_signal(int carrier, int length, samples_t i_values, samples_t q_values);
    for (int n = 0; n < length; n++)
      send_sample(sample_word(carrier, n, length, 12'(i_values[n]), 12'(q_values[n]), 16'h0));
  endtask

  // One snippet's D added to the carrier's accumulators, or written as they are when it is fresh
  task automatic combine_without_reference(int carrier, int length, samples_t i_values, samples_t q_values,
                                           int lags, bit fresh, inout lag_values_t acc_i,
                                           inout lag_values_t acc_q);
    for (int lag = 0; lag < lags; lag++) begin
      longint sum_i = 0;
      longint sum_q = 0;
      for (int first = 0; first < length; first += 64) begin
        longint partial_i = 0;
        longint partial_q = 0;
        for (int n = first; n < first + 64 && n < length; n++) begin
          int chip = code_chip(carrier, n + lag);
          partial_i += chip * saturate(rotate_at_zero(i_values[n]), 12);
          partial_q += chip * saturate(rotate_at_zero(q_values[n]), 12);
        end
        sum_i += rotate_at_zero(saturate(partial_i, 16));
        sum_q += rotate_at_zero(saturate(partial_q, 16));
      end
      acc_i[lag] = fresh ? sum_i : saturate(acc_i[lag] + sum_i, 32);
      acc_q[lag] = fresh ? sum_q : saturate(acc_q[lag] + sum_q, 32);
    end
  endtask

  function automatic int peak_lag(lag_values_t acc_i, lag_values_t acc_q, int lags, output longint peak_magnitude);
    int peak = 0;
    peak_magnitude = -1;
    for (int lag = 0; lag < lags; lag++)
      if (magnitude(acc_i[lag], acc_q[lag]) > peak_magnitude) begin
        peak_magnitude = magnitude(acc_i[lag], acc_q[lag]);
        peak = lag;
      end
    return peak;
  endfunction

  task automatic expect_combined(int carrier, int lags, int snippets, lag_values_t acc_i, lag_values_t acc_q,
                                 string label);
    int     mismatches = 0;
    longint peak_magnitude;
    int     peak = peak_lag(acc_i, acc_q, lags, peak_magnitude);
    string  name = $sformatf("[%0d] after %s", carrier, label);

    for (int lag = 0; lag < lags; lag++) begin
      logic [31:0] value_i;
      logic [31:0] value_q;
      read_register(ADDR_ACC_I + 16'(32 * carrier + lag), label, value_i);
      read_register(ADDR_ACC_Q + 16'(32 * carrier + lag), label, value_q);
      if (value_i !== 32'(acc_i[lag]) || value_q !== 32'(acc_q[lag])) begin
        mismatches++;
        fail($sformatf("%s: carrier %0d lag %0d: expected ACC_I %h and ACC_Q %h, got %h and %h",
                       label, carrier, lag, 32'(acc_i[lag]), 32'(acc_q[lag]), value_i, value_q));
      end
    end
    if (mismatches == 0)
      $display("%s: ACC_I and ACC_Q%s match at all %0d lags", run_name, name, lags);
    expect_read(ADDR_PEAK + 16'(carrier), 32'h00020000 | 32'(snippets << 8) | 32'(peak), {"PEAK", name});
    expect_read(ADDR_PEAKMAG + 16'(carrier), 32'(peak_magnitude), {"PEAKMAG", name});
    expect_read(ADDR_PHASE + 16'(carrier), 32'h0, {"PHASE", name});
    expect_read(ADDR_FREQ + 16'(carrier), 32'h0, {"FREQ", name});
  endtask

  task automatic check_combines_without_reference();
    int          lags;
    int          turning = 3;
    int          alone = 4;
    int          paired = 5;
    int          signal_lag;
    samples_t    in_phase_i;
    samples_t    in_phase_q;
    samples_t    quadrature_i;
    samples_t    quadrature_q;
    lag_values_t acc_i;
    lag_values_t acc_q;
    logic [31:0] value;
    longint      below;
    longint      above;
    longint      floor_value;

    read_lag_count(lags);
    write_code(turning, 32'h0);
    write_code(alone, 32'h9E3779B9);
    write_code(paired, 32'h7F4A7C15);

    // Carrier 3 turns a quarter cycle between two close snippets. The second takes the first as its
    // reference and is turned back by a quarter cycle.
    make_signal(turning, 0, 400, 0, in_phase_i, in_phase_q);
    make_signal(turning, 0, 0, 400, quadrature_i, quadrature_q);
    send_signal(turning, 128, in_phase_i, in_phase_q);
    send_signal(turning, 128, quadrature_i, quadrature_q);
    stream_idle(600);
    read_register(ADDR_PEAK + 16'(turning), "PEAK[3]", value);
    if (value[15:8] !== 8'd2)
      fail($sformatf("PEAK[3] reads %h: the two snippets of carrier 3 were not both combined", value));
    // A quarter turn is a mean8 of 2^22, which the phase gain of 1 takes to 8192
    read_register(ADDR_PHASE + 16'(turning), "PHASE[3]", value);
    if (value < 32'd7168 || value > 32'd9216)
      fail($sformatf("PHASE[3] reads %h: the second snippet of carrier 3 took no reference", value));

    // Carrier 3 again, with its reference, and right behind it the first snippet of carrier 4
    send_signal(turning, 128, in_phase_i, in_phase_q);
    make_signal(alone, lags / 2, 300, -250, in_phase_i, in_phase_q);
    send_signal(alone, 128, in_phase_i, in_phase_q);
    stream_idle(600);
    combine_without_reference(alone, 128, in_phase_i, in_phase_q, lags, 1'b1, acc_i, acc_q);
    expect_combined(alone, lags, 1, acc_i, acc_q, "the first snippet of a fresh carrier");

    // Carrier 5's second snippet follows its first closely, so its reference lag is still 0, where
    // the first left less than FLOOR. It has no reference, although the first peaked above FLOOR.
    signal_lag = lags - 5 > 0 ? lags - 5 : lags - 1;
    make_signal(paired, signal_lag, 400, 0, in_phase_i, in_phase_q);
    make_signal(paired, signal_lag, 0, 400, quadrature_i, quadrature_q);
    combine_without_reference(paired, 128, in_phase_i, in_phase_q, lags, 1'b1, acc_i, acc_q);
    below = magnitude(acc_i[0], acc_q[0]);
    above = magnitude(acc_i[signal_lag], acc_q[signal_lag]);
    floor_value = (below + above + 1) / 2;
    if (signal_lag == 0 || floor_value <= below || floor_value > above)
      fail($sformatf("carrier 5's signal gives no FLOOR between lag 0 (%0d) and lag %0d (%0d)",
                     below, signal_lag, above));
    write_register(ADDR_FLOOR, 32'(floor_value), "FLOOR");
    send_signal(paired, 128, in_phase_i, in_phase_q);
    send_signal(paired, 128, quadrature_i, quadrature_q);
    stream_idle(600);
    combine_without_reference(paired, 128, quadrature_i, quadrature_q, lags, 1'b0, acc_i, acc_q);
    expect_combined(paired, lags, 2, acc_i, acc_q, "two close snippets whose reference is below FLOOR");
    write_register(ADDR_FLOOR, 32'h00000100, "FLOOR");
  endtask

  task automatic compare_twins(logic [15:0] address, logic [15:0] twin_address, inout int mismatches);
    logic [31:0] value;
    logic [31:0] twin_value;
    read_register(address, "a late reference", value);
    read_register(twin_address, "its twin", twin_value);
    if (value !== twin_value) begin
      mismatches++;
      fail($sformatf("a late reference: 0x%04h reads %h, its twin 0x%04h %h", address, value, twin_address, twin_value));
    end
  endtask

  // A snippet right behind a 129-sample one of its carrier, which ends in a one-sample segment and so
  // leaves the reference late, against the same two snippets on a twin carrier with a wide gap between them
  task automatic check_late_reference();
    int          lags;
    int          close_carrier = 8;
    int          wide_carrier = 9;
    int          mismatches = 0;
    samples_t    first_i;
    samples_t    first_q;
    samples_t    second_i;
    samples_t    second_q;
    lag_values_t acc_i;
    lag_values_t acc_q;
    longint      peak_magnitude;
    logic [31:0] wide_value;
    logic [15:0] words [4] = '{ADDR_PEAK, ADDR_PEAKMAG, ADDR_PHASE, ADDR_FREQ};

    read_lag_count(lags);
    write_code(close_carrier, 32'h2545F491);
    write_code(wide_carrier, 32'h2545F491);
    make_signal(close_carrier, 0, 400, 0, first_i, first_q);
    make_signal(close_carrier, 0, 280, 280, second_i, second_q);

    send_signal(wide_carrier, 129, first_i, first_q);
    stream_idle(600);
    combine_without_reference(wide_carrier, 129, first_i, first_q, lags, 1'b1, acc_i, acc_q);
    if (peak_lag(acc_i, acc_q, lags, peak_magnitude) != 0)
      fail("carrier 9's first snippet does not peak at lag 0");
    expect_combined(wide_carrier, lags, 1, acc_i, acc_q, "a 129-sample snippet");
    send_signal(wide_carrier, 128, second_i, second_q);
    stream_idle(600);
    // An eighth of a turn is a mean8 of 2^21, which the phase gain of 1 takes to 4096
    read_register(ADDR_PHASE + 16'(wide_carrier), "PHASE[9]", wide_value);
    if (wide_value < 32'd3072 || wide_value > 32'd5120)
      fail($sformatf("PHASE[9] reads %h: the second snippet of carrier 9 took no reference", wide_value));

    send_signal(close_carrier, 129, first_i, first_q);
    send_signal(close_carrier, 128, second_i, second_q);
    stream_idle(600);
    for (int lag = 0; lag < lags; lag++) begin
      compare_twins(ADDR_ACC_I + 16'(32 * close_carrier + lag), ADDR_ACC_I + 16'(32 * wide_carrier + lag), mismatches);
      compare_twins(ADDR_ACC_Q + 16'(32 * close_carrier + lag), ADDR_ACC_Q + 16'(32 * wide_carrier + lag), mismatches);
    end
    foreach (words[k])
      compare_twins(words[k] + 16'(close_carrier), words[k] + 16'(wide_carrier), mismatches);
    if (mismatches == 0)
      $display("%s: carriers 8 and 9 agree in ACC_I, ACC_Q, PEAK, PEAKMAG, PHASE and FREQ after a late reference",
               run_name);
  endtask

  // Event pending, STATUS bit 2, against events held back by evt_ready
  // FLOOR at its maximum leaves every snippet without a reference, and INTEG 1 makes the carrier fresh after
  // each one, so every snippet of the same samples gives the same event but for its number.
  task automatic release_one_event();
    int taken = events_received;
    @(negedge clk);
    evt_ready = 1'b1;
    @(negedge clk);
    evt_ready = 1'b0;
    if (events_received != taken + 1)
      fail($sformatf("a one-cycle evt_ready pulse took %0d events", events_received - taken));
  endtask

  task automatic check_event_pending();
    int          lags;
    int          carrier = 12;
    int          peak;
    longint      peak_magnitude;
    samples_t    signal_i;
    samples_t    signal_q;
    lag_values_t acc_i;
    lag_values_t acc_q;
    logic [31:0] first_number;

    read_lag_count(lags);
    write_code(carrier, 32'h5851F42D);
    write_register(ADDR_FLOOR, 32'hFFFFFFFF, "FLOOR");
    write_register(ADDR_INTEG + 16'(carrier), 32'd1, "INTEG[12]");
    write_register(ADDR_THRESH + 16'(carrier), 32'd0, "THRESH[12]");
    make_signal(carrier, lags / 3, 320, -180, signal_i, signal_q);
    combine_without_reference(carrier, 64, signal_i, signal_q, lags, 1'b1, acc_i, acc_q);
    peak = peak_lag(acc_i, acc_q, lags, peak_magnitude);
    read_register(ADDR_COUNT + 16'd5, "COUNT_EVENT", first_number);

    // Queue empty: a write of 1 does not set the bit
    @(negedge clk);
    evt_ready = 1'b0;
    expect_write(ADDR_STATUS, EVENT_PENDING, STATUS_DONE, "STATUS bit 2 with the queue empty");
    expect_read(ADDR_STATUS, 32'h0, "STATUS with the queue empty");
    if (evt_valid)
      fail("evt_valid high before the first snippet of carrier 12");

    // One event at a time up to a full queue
    for (int k = 1; k <= 4; k++) begin
      expected_events[expected_event_count] = {4'(carrier), 4'h0, 8'(peak), 8'd1, 8'(first_number + k - 1),
                                               32'(peak_magnitude)};
      expected_event_count++;
      send_signal(carrier, 64, signal_i, signal_q);
      stream_idle(600);
      if (!evt_valid)
        fail($sformatf("evt_valid low, queue holding %0d", k));
      expect_read(ADDR_STATUS, k == 4 ? EVENT_PENDING | QUEUE_FULL : EVENT_PENDING,
                  $sformatf("STATUS, queue holding %0d", k));
    end
    expect_write(ADDR_STATUS, 32'hFFFFFFFF, STATUS_DONE, "STATUS ones with the queue full");
    expect_read(ADDR_STATUS, EVENT_PENDING | QUEUE_FULL, "STATUS after writing ones with the queue full");

    // Events leave one at a time, and the bit falls with the last
    for (int k = 3; k >= 0; k--) begin
      release_one_event();
      repeat (4) @(negedge clk);
      if (evt_valid !== (k > 0))
        fail($sformatf("evt_valid %b, %0d left after a release", evt_valid, k));
      expect_read(ADDR_STATUS, k > 0 ? EVENT_PENDING : 32'h0, $sformatf("STATUS, %0d left after a release", k));
    end
    @(negedge clk);
    evt_ready = 1'b1;
    write_register(ADDR_FLOOR, 32'h00000100, "FLOOR");
  endtask

  // Limits that only 32 lags reach
  // FLOOR at its maximum leaves every snippet without a reference, so the bench can work out each combine. A
  // snippet's event with INTEG 1 gives the end of its combine, a 65-sample snippet with another right behind it
  // keeps the dump sets busy 64 cycles in 65, and one full snippet on each carrier writes all 256 words of a
  // partial bank and its carrier's 32 words of both combiner memories.
  // A full snippet's event is due by T8, when its last segment closes, plus LAGS cycles for that segment's dump,
  // eight segments of LAGS cycles each and about 30 more for the combine's start, end and the event queue.
  localparam int COMBINE_OVERHEAD_LIMIT = 30;

  task automatic prepare_carriers();
    write_register(ADDR_CLEAR, 32'h0000FFFF, "CLEAR");
    for (int c = 0; c < 16; c++) begin
      write_register(ADDR_THRESH + 16'(c), THRESH_RESET, $sformatf("THRESH[%0d]", c));
      write_register(ADDR_INTEG + 16'(c), 32'd8, $sformatf("INTEG[%0d]", c));
      write_register(ADDR_FREQ + 16'(c), 32'h0, $sformatf("FREQ[%0d]", c));
      write_register(ADDR_PHASE + 16'(c), 32'h0, $sformatf("PHASE[%0d]", c));
    end
  endtask

  task automatic combine_end_delay(int carrier, int length, samples_t signal_i, samples_t signal_q, int lags,
                                   output int delay);
    lag_values_t acc_i;
    lag_values_t acc_q;
    longint      peak_magnitude;
    int          peak;
    logic [31:0] number;
    longint      start;

    combine_without_reference(carrier, length, signal_i, signal_q, lags, 1'b1, acc_i, acc_q);
    peak = peak_lag(acc_i, acc_q, lags, peak_magnitude);
    read_register(ADDR_COUNT + 16'd5, "COUNT_EVENT", number);
    expected_events[expected_event_count] = {4'(carrier), 4'h0, 8'(peak), 8'd1, 8'(number), 32'(peak_magnitude)};
    expected_event_count++;
    send_signal(carrier, length, signal_i, signal_q);
    start = last_transfer_cycle;
    delay = -1;
    while (clk_cycle - start < longint'(2 * THROUGHPUT_LIMIT)) begin
      @(negedge clk);
      if (evt_valid) begin
        delay = int'(clk_cycle - start);
        break;
      end
    end
    if (delay < 0)
      fail($sformatf("no event within %0d cycles of a %0d-sample snippet's last sample", 2 * THROUGHPUT_LIMIT, length));
    stream_idle(100);
  endtask

  task automatic check_lag_limits();
    int          lags;
    int          short_delay;
    int          full_delay;
    int          segment_delay;
    longint      first;
    samples_t    signal_i;
    samples_t    signal_q;
    lag_values_t acc_i [16];
    lag_values_t acc_q [16];

    read_lag_count(lags);
    watchdog_ns = 8.0e6;
    write_register(ADDR_FLOOR, 32'hFFFFFFFF, "FLOOR");
    prepare_carriers();
    for (int c = 0; c < 16; c++)
      write_code(c, 32'h61C88647 * 32'(2 * c + 1));

    // Combine of two and of eight segments, each timed to its event
    write_register(ADDR_INTEG, 32'd1, "INTEG[0]");
    write_register(ADDR_THRESH, 32'd0, "THRESH[0]");
    make_signal(0, lags - 1, 260, 190, signal_i, signal_q);
    combine_end_delay(0, 128, signal_i, signal_q, lags, short_delay);
    combine_end_delay(0, 512, signal_i, signal_q, lags, full_delay);
    segment_delay = (full_delay - short_delay) / 6;
    $display("registers: event %0d cycles after the last sample of a 128-sample snippet, %0d after a 512-sample one, %0d a segment",
             short_delay, full_delay, segment_delay);
    if (full_delay - short_delay != 6 * lags)
      fail($sformatf("six more segments took %0d cycles, not %0d", full_delay - short_delay, 6 * lags));
    if (full_delay > 8 + 9 * lags + COMBINE_OVERHEAD_LIMIT || full_delay >= THROUGHPUT_LIMIT)
      fail($sformatf("a full snippet's event came %0d cycles after its last sample, not by %0d", full_delay,
                     8 + 9 * lags + COMBINE_OVERHEAD_LIMIT));

    // Two 65-sample snippets back to back
    prepare_carriers();
    for (int c = 1; c <= 2; c++) begin
      make_signal(c, lags - c, 310, -220, signal_i, signal_q);
      send_signal(c, 65, signal_i, signal_q);
      combine_without_reference(c, 65, signal_i, signal_q, lags, 1'b1, acc_i[c], acc_q[c]);
    end
    stream_idle(600);
    for (int c = 1; c <= 2; c++)
      expect_combined(c, lags, 1, acc_i[c], acc_q[c], "two 65-sample snippets back to back");

    // One full snippet on every carrier, back to back
    prepare_carriers();
    first = clk_cycle;
    for (int c = 0; c < 16; c++) begin
      make_signal(c, (5 + 11 * c) % lags, 180 + 15 * c, 240 - 25 * c, signal_i, signal_q);
      send_signal(c, 512, signal_i, signal_q);
      combine_without_reference(c, 512, signal_i, signal_q, lags, 1'b1, acc_i[c], acc_q[c]);
    end
    $display("registers: 16 full snippets taken in %0d cycles", last_transfer_cycle - first);
    stream_idle(1500);
    for (int c = 0; c < 16; c++)
      expect_combined(c, lags, 1, acc_i[c], acc_q[c], "one full snippet on every carrier");

    write_register(ADDR_CLEAR, 32'h0000FFFF, "CLEAR");
    write_register(ADDR_FLOOR, 32'h00000100, "FLOOR");
  endtask

  // Ring reset during a read of ACC_I that waits for the combiner
  bit traffic_on = 0;

  task automatic timed_read(logic [15:0] address, logic [31:0] expected, string label, output int delay);
    logic [1:0]  status;
    logic [31:0] data;
    bit          answered;
    delay = -1;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered)
      return;
    delay = ring_answer_delay;
    if (status !== STATUS_DONE)
      fail($sformatf("%s: read of 0x%04h answered status %0d", label, address, status));
    else if (data !== expected)
      fail($sformatf("%s: read of 0x%04h expected %h, got %h", label, address, expected, data));
  endtask

  task automatic race_ring_reset_slow_access();
    int          lags;
    int          target = 3;
    int          target_lag;
    logic [15:0] target_address;
    samples_t    signal_i;
    samples_t    signal_q;
    lag_values_t acc_i;
    lag_values_t acc_q;
    logic [31:0] expected;
    int          idle_delay;
    int          best_delay = -1;
    int          best_offset = 0;
    int          required;
    int          met = 0;
    string       delays = "";

    read_lag_count(lags);
    target_lag = lags / 2;
    target_address = ADDR_ACC_I + 16'(32 * target + target_lag);
    for (int c = 0; c < 4; c++)
      write_code(c, 32'h9E3779B9 + 32'(2 * c));
    expect_write(ADDR_THRESH + 16'd9, 32'h11111111, STATUS_DONE, "THRESH[9]");

    // An accumulator that the traffic below leaves alone
    make_signal(target, target_lag, 350, 150, signal_i, signal_q);
    send_signal(target, 128, signal_i, signal_q);
    stream_idle(600);
    combine_without_reference(target, 128, signal_i, signal_q, lags, 1'b1, acc_i, acc_q);
    expected = 32'(acc_i[target_lag]);
    timed_read(target_address, expected, "ACC_I while idle", idle_delay);

    traffic_on = 1;
    fork
      begin
        for (int k = 0; traffic_on; k++)
          send_snippet(k % 3, 128, 12'(300 - 150 * (k % 3)), 12'(-200 + 120 * (k % 3)));
        stream_idle(1);
      end
      begin
        // A two-segment combine keeps the combiner memories busy for 2 * LAGS cycles of the 128
        // between snippets. The read is sent at 16 offsets from a snippet's last sample.
        for (int step = 0; step < 16; step++) begin
          int delay;
          int ended = snippets_ended;
          wait (snippets_ended > ended);
          repeat (8 * step) @(negedge clk);
          timed_read(target_address, expected, "ACC_I during two-segment combines", delay);
          delays = $sformatf("%s %0d", delays, delay);
          if (delay > best_delay) begin
            best_delay = delay;
            best_offset = 8 * step;
          end
        end
        required = int'($ceil(real'(lags) * clk_period_ns / RING_PERIOD_NS));
        $display("ring_races: answer delays of ACC_I reads during two-segment combines, in ring cycles:%s (idle %0d)",
                 delays, idle_delay);
        $display("ring_races: a read %0d cycles after a snippet's last sample waited %0d ring cycles longer than an idle read",
                 best_offset, best_delay - idle_delay);
        if (best_delay - idle_delay < required)
          fail($sformatf("no read of ACC_I waited for a combine: at most %0d ring cycles more than an idle read, not %0d",
                         best_delay - idle_delay, required));

        // Ring reset while the read waits, then a write that must be done and answered with its own data
        for (int trial = 0; trial < 3; trial++) begin
          int          hold = trial * (best_delay > 5 ? best_delay - 5 : 0) / 2;
          int          ended = snippets_ended;
          int          cut = ring_packets_cut;
          logic [31:0] value = 32'hA5000000 + 32'(trial);
          logic [1:0]  status;
          logic [31:0] data;
          bit          answered;

          wait (snippets_ended > ended);
          repeat (best_offset) @(negedge clk);
          ring_send(ring_packet(1'b0, 1'b0, 2'd0, 4'd0, target_address, 32'h0), 7);
          repeat (hold) @(negedge ring_clk);
          ring_reset_pulse(4);
          repeat (3) @(negedge ring_clk);
          if (ring_received.size() > 0 || ring_packets_cut > cut) begin
            $display("ring_races: the read's answer began before a ring reset %0d.5 ring cycles after its last byte",
                     hold + 1);
            ring_flush("answer before the ring reset");
          end else begin
            met++;
          end

          ring_access(1'b1, ADDR_THRESH + 16'd9, value, status, data, answered);
          if (answered && status !== STATUS_DONE)
            fail($sformatf("write after a ring reset during a waiting read answered status %0d", status));
          else if (answered)
            $display("ring_races: ring reset falling %0d.5 ring cycles after the last byte of a waiting read; the next write answers status 0 with its own data after %0d ring cycles",
                     hold + 1, ring_answer_delay);
          expect_read(ADDR_THRESH + 16'd9, value, "THRESH[9] written after a ring reset during a waiting read");
        end
        if (met < 2)
          fail($sformatf("the ring reset met a waiting read of ACC_I in only %0d of 3 trials", met));
        traffic_on = 0;
      end
    join
  endtask

  task automatic race_core_reset_during_writes();
    int performed = 0;
    int refused = 0;
    int lost_to_reset = 0;

    expect_write(ADDR_STATUS, 32'h1, STATUS_DONE, "STATUS clear");
    for (int j = 0; j < 24; j++) begin
      logic [31:0] value = 32'hC0DE0000 + 32'(j);
      logic [15:0] address = ADDR_THRESH + 16'd3;
      real         fall_offset = 150.011 + 15.3 * j;
      int          low_cycles = 4 + j % 3;
      real         start_time;
      real         fall_time;
      real         last_byte_time;
      logic [1:0]  status;
      logic [31:0] data;
      logic [31:0] held;
      bit          answered;

      @(negedge ring_clk);
      start_time = $realtime;
      fork
        ring_send(ring_packet(1'b1, 1'b0, 2'd0, 4'd0, address, value), 7);
        begin
          #(fall_offset);
          fall_time = $realtime;
          rst_n = 1'b0;
          #(low_cycles * clk_period_ns);
          rst_n = 1'b1;
        end
      join
      last_byte_time = start_time + 7 * 40.0 + 20.0;
      ring_receive_answer(1'b1, address, value, status, data, answered);
      repeat (8) @(negedge clk);
      read_register(address, "THRESH[3] after a core reset", held);
      if (!answered)
        continue;

      // A write done just before the reset is wiped by it, so status 0 with the reset value
      // is accepted only when the reset fell after the last byte.
      if (status === STATUS_DONE && held === value) begin
        performed++;
        $display("ring_races: core reset %0.1f ns from the last byte, %0d cycles: status 0, write performed",
                 fall_time - last_byte_time, low_cycles);
      end else if (status === STATUS_DONE && held === THRESH_RESET && fall_time > last_byte_time) begin
        lost_to_reset++;
        $display("ring_races: core reset %0.1f ns from the last byte, %0d cycles: status 0, write performed before the reset",
                 fall_time - last_byte_time, low_cycles);
      end else if (status === STATUS_RESET && held === THRESH_RESET) begin
        refused++;
        $display("ring_races: core reset %0.1f ns from the last byte, %0d cycles: status 1, write not performed",
                 fall_time - last_byte_time, low_cycles);
      end else begin
        fail($sformatf("core reset %0.1f ns from the last byte of a write of %h: answer status %0d, THRESH[3] holds %h",
                       fall_time - last_byte_time, value, status, held));
      end

      expect_read(ADDR_STATUS, 32'h1, "STATUS.core_reset after a core reset");
      expect_write(ADDR_STATUS, 32'h1, STATUS_DONE, "STATUS clear");
      expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing");
    end
    $display("ring_races: core resets during writes: %0d performed, %0d refused, %0d performed and then reset",
             performed, refused, lost_to_reset);
  endtask

  task automatic run_ring_races();
    race_ring_reset_mid_packet();
    race_ring_reset_slow_access();
    race_core_reset_during_writes();
  endtask

  // Short snippets at the sample port
  // A snippet's memory is free once its last sample has been read, two edges after the port took it, and
  // smp_ready, a register, may follow an edge later. A third snippet offered at once behind two others is
  // therefore taken at most four edges after the first one's last sample, whatever that snippet's length.
  localparam int READ_BACK_LIMIT = 4;

  task automatic run_short_snippets();
    int          lengths [5] = '{1, 1, 2, 63, 1};
    bit          truncated [5] = '{0, 1, 0, 0, 0};
    int          truncations = 0;
    string       delays = "";

    for (int trial = 0; trial < 5; trial++) begin
      int     first_carrier = 3 * trial;
      int     length = lengths[trial];
      string  ending = truncated[trial] ? " ended by a first flag" : "";
      longint first_end;
      longint third_start;

      // First snippet, its last sample with the last flag unless the next first flag ends it
      for (int n = 0; n < length; n++)
        send_sample({2'b00, n == length - 1 && !truncated[trial], n == 0, 4'(first_carrier), 16'h0,
                     12'(7 * n - 100), 12'(50 - 3 * n)});
      first_end = last_transfer_cycle;
      truncations += truncated[trial];

      // Two one-sample snippets right behind it
      send_sample(sample_word(first_carrier + 1, 0, 1, 12'h123, 12'hF21, 16'h0));
      send_sample(sample_word(first_carrier + 2, 0, 1, 12'h0A5, 12'h35A, 16'h0));
      third_start = last_transfer_cycle;
      delays = $sformatf("%s %0d", delays, third_start - first_end);
      if (third_start - first_end > READ_BACK_LIMIT)
        fail($sformatf("a one-sample snippet behind a %0d-sample one%s was taken %0d edges after its last sample, not within %0d",
                       length, ending, third_start - first_end, READ_BACK_LIMIT));
      stream_idle(200);
    end
    $display("short_snippets: third snippet taken%s edges after the first one's last sample (limit %0d)",
             delays, READ_BACK_LIMIT);

    // Every snippet was short, so none was combined
    expect_read(ADDR_COUNT, 32'd15, "COUNT_SHORT");
    expect_read(ADDR_COUNT + 16'd2, 32'(truncations), "COUNT_TRUNC");
    expect_read(ADDR_COUNT + 16'd3, 32'd0, "COUNT_STRAY");
    expect_read(ADDR_COUNT + 16'd4, 32'd0, "COUNT_COMB");
    for (int c = 0; c < 15; c += 7)
      expect_read(ADDR_PEAK + 16'(c), PEAK_RESET, $sformatf("PEAK[%0d]", c));
  endtask

  // Reference backlog in the realignment
  // A clear that falls after a snippet has started and before the combine of its carrier's previous snippet has
  // started makes that combine write lag 0 first and the snippet's reference lag, LAGS - 1, last. The snippet's
  // segments then wait for their reference and leave 14 cycles apart, with a snippet of another carrier right
  // behind them, held until the combine frees its bank. Each pass sweeps the clear across that window. FLOOR
  // is set so that the previous snippet has no reference, which lets the waiting snippet start at once, and in
  // the last pass so that the waiting snippet has none either.
  // In the last pass the waiting snippet's queued segments are dropped one a cycle once its reference is known,
  // and a further segment must close while they are being dropped. At 24 lags one closes in that very cycle. At
  // 32 lags the reference comes 16 cycles after the fifth segment, so the waiting snippet and the clear are held
  // back by 18 cycles there.
  localparam int BACKLOG_TRIALS = 12;
  localparam int BACKLOG_PASSES = 3;

  task automatic run_realign_backlog();
    int          lags;
    int          waiting = 6;
    int          behind = 7;
    int          previous_lengths [BACKLOG_PASSES] = '{449, 449, 450};
    int          waiting_lengths [BACKLOG_PASSES] = '{257, 264, 320};
    logic [31:0] floors [BACKLOG_PASSES] = '{32'd50000, 32'd50000, 32'd140000};
    int          gaps [BACKLOG_PASSES] = '{0, 0, 0};
    samples_t    peak_i;
    samples_t    peak_q;
    samples_t    turned_i;
    samples_t    turned_q;
    samples_t    behind_i;
    samples_t    behind_q;

    read_lag_count(lags);
    if (lags == 32)
      gaps[BACKLOG_PASSES - 1] = 18;
    write_code(waiting, 32'h6C8E9CF5);
    write_code(behind, 32'h3C6EF372);
    make_signal(waiting, lags - 1, 300, 0, peak_i, peak_q);
    make_signal(waiting, lags - 1, 0, 300, turned_i, turned_q);
    make_signal(behind, lags / 2, 350, -120, behind_i, behind_q);
    repeat (2) begin
      send_signal(behind, 128, behind_i, behind_q);
      stream_idle(600);
    end

    for (int pass = 0; pass < BACKLOG_PASSES; pass++) begin
      int    previous_length = previous_lengths[pass];
      int    waiting_length = waiting_lengths[pass];
      int    gap = gaps[pass];
      int    turns = 0;
      string moves = "";
      string spacing = gap > 0 ? $sformatf(" %0d cycles later", gap) : "";

      write_register(ADDR_FLOOR, floors[pass], "FLOOR");
      for (int trial = 0; trial < BACKLOG_TRIALS; trial++) begin
        int          offset = 2 * trial - 16;
        logic [31:0] phase_before;
        logic [31:0] phase_after;
        logic [15:0] move;

        // The first snippet after a clear puts the peak at lag LAGS - 1
        write_register(ADDR_CLEAR, 32'(1 << waiting), "CLEAR");
        send_signal(waiting, 128, peak_i, peak_q);
        stream_idle(600);
        read_register(ADDR_PHASE + 16'(waiting), "PHASE", phase_before);

        // The previous snippet, the waiting one a quarter turn away, the other carrier, and the clear
        fork
          begin
            send_signal(waiting, previous_length, peak_i, peak_q);
            stream_idle(gap);
            send_signal(waiting, waiting_length, turned_i, turned_q);
            send_signal(behind, 128, behind_i, behind_q);
          end
          begin
            longint first = snippet_first_cycle;
            wait (snippet_first_cycle != first);
            repeat (previous_length + gap + offset) @(negedge clk);
            write_register(ADDR_CLEAR, 32'(1 << waiting), "CLEAR");
          end
        join
        stream_idle(1500);

        // Without a reference PHASE stays, and with one it moves by a quarter turn
        read_register(ADDR_PHASE + 16'(waiting), "PHASE", phase_after);
        move = 16'(phase_after - phase_before);
        moves = $sformatf("%s %0d", moves, move);
        if (move > 16'd7168 && move < 16'd9216)
          turns++;
        else if (move != 16'd0)
          fail($sformatf("realign_backlog: PHASE[%0d] moved by %0d, neither 0 nor a quarter turn", waiting, move));
      end
      $display("realign_backlog: %0d then %0d samples%s, FLOOR %0d: PHASE[%0d] moved by%s",
               previous_length, waiting_length, spacing, floors[pass], waiting, moves);
    end
    write_register(ADDR_FLOOR, 32'h00000100, "FLOOR");
  endtask

  // Core resets across a CODE write
  // Every write starts at the same phase of clk (five ring_clk cycles are sixteen clk cycles at 12.5 ns), so
  // moving the fall of rst_n in steps shorter than a clk period lets the internal reset rise at every clk edge
  // of the access.
  localparam logic [15:0] SWEEP_ADDRESS = ADDR_CODE + 16'h00B7;
  localparam int          SWEEP_TRIES = 116;
  localparam real         SWEEP_FIRST_NS = -40.0;
  localparam real         SWEEP_STEP_NS = 3.1;

  task automatic sweep_code_write();
    logic [31:0] held = 32'h1BE86CD1;
    int          performed = 0;
    int          refused = 0;

    write_register(SWEEP_ADDRESS, held, "CODE[183]");
    expect_read(SWEEP_ADDRESS, held, "CODE[183] before the sweep");
    for (int k = 0; k < SWEEP_TRIES; k++) begin
      logic [31:0] value = held ^ (32'h9E3779B9 * 32'(k + 1));
      real         fall_offset = SWEEP_FIRST_NS + SWEEP_STEP_NS * k;
      int          low_cycles = 4 + k % 3;
      real         last_byte_time;
      logic [1:0]  status;
      logic [31:0] data;
      logic [31:0] after;
      bit          answered;

      do
        @(negedge ring_clk);
      while (ring_cycle % 5 != 0);
      last_byte_time = $realtime + 7 * RING_PERIOD_NS + RING_PERIOD_NS / 2.0;
      fork
        ring_send(ring_packet(1'b1, 1'b0, 2'd0, 4'd0, SWEEP_ADDRESS, value), 7);
        begin
          #(last_byte_time + fall_offset - $realtime);
          rst_n = 1'b0;
          #(low_cycles * clk_period_ns);
          rst_n = 1'b1;
        end
      join
      ring_receive_answer(1'b1, SWEEP_ADDRESS, value, status, data, answered);
      repeat (4) @(negedge clk);
      read_register(SWEEP_ADDRESS, "CODE[183] after a core reset", after);

      // Status 0 needs the new word, status 1 the old one
      if (answered && status === STATUS_DONE && after === value)
        performed++;
      else if (answered && status === STATUS_RESET && after === held)
        refused++;
      else if (answered)
        fail($sformatf("core reset of %0d cycles %0.1f ns from the last byte of a write of %h to CODE[183]: answer status %0d, the word holds %h (before, %h)",
                       low_cycles, fall_offset, value, status, after, held));
      held = after;
    end
    $display("reset_sweep: a CODE write met core resets of 4 to 6 cycles falling %0.1f to %0.1f ns after its last byte, %0.1f ns apart: %0d answered status 0 with the word written, %0d status 1 with the word kept",
             SWEEP_FIRST_NS, SWEEP_FIRST_NS + SWEEP_STEP_NS * (SWEEP_TRIES - 1), SWEEP_STEP_NS, performed, refused);
    if (performed == 0 || refused == 0)
      fail($sformatf("the sweep did not cross the access: %0d writes done, %0d refused", performed, refused));
  endtask

  // Core resets under traffic
  // Carriers 2 and 9 post an event for every snippet once THRESH and INTEG are written after a reset. Snippets
  // begun before that go to carrier 14, which keeps its reset values, so that every event pairs with a snippet.
  // With evt_ready high an event is on offer for one cycle only, so every other reset is timed to meet one. The
  // source then repeats one 256-sample snippet, which no combine holds up, and the reset falls by the delay seen
  // most often from its last sample to its event on that carrier. The delay depends on the samples and the code.
  localparam int TRAFFIC_RESETS = 60;
  localparam int QUIET_CARRIER = 14;
  localparam int STEADY_LENGTH = 256;
  localparam int unsigned STEADY_SEED = 32'h3C6EF372;
  localparam int READY_LIMIT = 2;
  localparam int TRAFFIC_TAIL_CYCLES = 2000;
  localparam int TRAFFIC_DRAIN_CYCLES = 4000;

  int          event_carriers [2] = '{2, 9};
  int          traffic_lengths [6] = '{64, 65, 96, 128, 200, 512};
  int unsigned source_seed = 32'h2545F491;
  int unsigned reset_seed = 32'h6C8E9CF5;
  bit          carriers_armed = 0;
  bit          steady_traffic = 0;
  int          reset_epoch = 0;
  int          awaited_carrier [$];
  longint      awaited_end [$];
  bit          awaited_steady [$];
  bit          awaited_optional [$];
  int          awaited_ended = 0;
  longint      last_awaited_end;
  int          last_awaited_carrier;
  bit          last_awaited_steady;
  int          event_number = 0;
  int          events_paired = 0;
  int          delay_count [int];
  int          usual_delay [int];
  int          usual_count [int];

  function automatic int unsigned random_step(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void drop_awaited();
    void'(awaited_carrier.pop_front());
    void'(awaited_end.pop_front());
    void'(awaited_steady.pop_front());
    void'(awaited_optional.pop_front());
  endfunction

  // The delay from the last sample of a carrier's repeated snippet to its event, the one seen most often
  function automatic void note_event_delay(int carrier, int delay);
    int key = carrier * 65536 + delay;
    delay_count[key] = delay_count.exists(key) ? delay_count[key] + 1 : 1;
    if (!usual_count.exists(carrier) || delay_count[key] > usual_count[carrier]) begin
      usual_count[carrier] = delay_count[key];
      usual_delay[carrier] = delay;
    end
  endfunction

  // An event of the reset_sweep run, paired with the oldest snippet still waiting for one
  function automatic void check_event_form(logic [63:0] data, longint edge_id);
    int carrier = int'(data[63:60]);
    if (data[59:56] !== 4'h0 || data[47:40] !== 8'd1 || data[39:32] !== 8'(event_number))
      fail($sformatf("event %h: expected bits 59:56 at 0, 1 snippet and event number %0d", data, event_number % 256));
    event_number++;

    // A snippet begun before THRESH and INTEG were written may or may not post an event
    while (awaited_carrier.size() > 0 && awaited_optional[0] && awaited_carrier[0] != carrier)
      drop_awaited();
    if (awaited_carrier.size() == 0) begin
      fail($sformatf("event %h, but no snippet of carrier %0d is waiting for one", data, carrier));
    end else if (awaited_carrier[0] != carrier) begin
      fail($sformatf("event %h of carrier %0d, but the oldest snippet waiting is of carrier %0d",
                     data, carrier, awaited_carrier[0]));
    end else begin
      if (!awaited_optional[0]) begin
        if (awaited_steady[0])
          note_event_delay(carrier, int'(edge_id - awaited_end[0]));
        events_paired++;
      end
      drop_awaited();
    end
  endfunction

  // Transfers at each core reset, by clk edge after rst_n falls
  bit watch_reset_transfers = 0;
  bit reset_aimed = 0;
  int reset_edge = 0;
  int resets_watched = 0;
  int resets_meeting_sample = 0;
  int resets_meeting_event = 0;
  int aimed_meeting_event = 0;
  int ready_wait = -1;
  int ready_worst = 0;
  int ready_late = 0;

  always @(posedge clk) begin
    bit sample_taken;
    bit event_taken;
    sample_taken = smp_valid && smp_ready_sampled;
    event_taken = evt_valid_sampled && evt_ready;
    if (ready_wait >= 0)
      ready_wait++;
    if (watch_reset_transfers) begin
      if (reset_edge == 0 && !rst_n) begin
        reset_edge = 1;
        resets_watched++;
      end else if (reset_edge > 0) begin
        reset_edge++;
      end

      if (reset_edge == 3) begin
        resets_meeting_sample += int'(sample_taken);
        resets_meeting_event += int'(event_taken);
        aimed_meeting_event += int'(event_taken && reset_aimed);
      end else if (reset_edge >= 4 && (sample_taken || event_taken)) begin
        fail($sformatf("%s taken at clk edge %0d after rst_n fell", sample_taken ? "a sample" : "an event", reset_edge));
      end

      // From the fourth edge the core has dropped every snippet and event in flight
      if (reset_edge == 4) begin
        reset_epoch++;
        event_number = 0;
        while (awaited_carrier.size() > 0)
          drop_awaited();
      end

      // The internal reset ends at this edge
      if (reset_edge > 0 && core_sync1 && !core_sync2) begin
        reset_edge = 0;
        ready_wait = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (ready_wait >= 0 && smp_ready) begin
      if (ready_wait > ready_worst)
        ready_worst = ready_wait;
      ready_wait = -1;
    end else if (ready_wait >= READY_LIMIT) begin
      fail($sformatf("smp_ready still low %0d cycles after the internal reset ended", ready_wait));
      ready_late++;
      ready_wait = -1;
    end
  end

  task automatic arm_carriers();
    foreach (event_carriers[n])
      write_register(ADDR_THRESH + 16'(event_carriers[n]), 32'h0, $sformatf("THRESH[%0d]", event_carriers[n]));
    foreach (event_carriers[n])
      write_register(ADDR_INTEG + 16'(event_carriers[n]), 32'd1, $sformatf("INTEG[%0d]", event_carriers[n]));
    carriers_armed = 1;
  endtask

  // smp_valid stays high from one snippet to the next
  task automatic reset_traffic_source();
    int turn = 0;
    while (traffic_on) begin
      int          length;
      int          carrier = QUIET_CARRIER;
      int          epoch = 0;
      bit          armed = 0;
      bit          steady = steady_traffic;
      int unsigned sample_seed;

      source_seed = random_step(source_seed);
      length = steady ? STEADY_LENGTH : traffic_lengths[source_seed % 6];
      source_seed = random_step(source_seed);
      sample_seed = steady ? STEADY_SEED : source_seed;
      if (carriers_armed) begin
        carrier = event_carriers[turn % 2];
        turn++;
      end
      for (int n = 0; n < length; n++) begin
        sample_seed = random_step(sample_seed);
        send_sample(sample_word(carrier, n, length, sample_seed[11:0], sample_seed[27:16], 16'h0));
        if (n == 0) begin
          epoch = reset_epoch;
          armed = carriers_armed;
        end
      end

      // A snippet cut by a reset is dropped by the core
      if (carrier != QUIET_CARRIER && epoch == reset_epoch) begin
        awaited_carrier.push_back(carrier);
        awaited_end.push_back(last_transfer_cycle);
        awaited_steady.push_back(steady);
        awaited_optional.push_back(!armed);
        if (armed) begin
          last_awaited_end = last_transfer_cycle;
          last_awaited_carrier = carrier;
          last_awaited_steady = steady;
          awaited_ended++;
        end
      end
    end
    stream_idle(1);
  endtask

  // rst_n falls between the clk edges numbered fall_edge and fall_edge + 1
  task automatic reset_traffic_resets(output int aimed);
    int armed_ended = awaited_ended;

    aimed = 0;
    for (int r = 0; r < TRAFFIC_RESETS; r++) begin
      int     low_cycles;
      real    phase;
      longint fall_edge;

      reset_seed = random_step(reset_seed);
      low_cycles = 4 + int'(reset_seed % 3);
      phase = clk_period_ns * (0.05 + 0.9 * real'((reset_seed >> 8) % 1000) / 1000.0);
      fall_edge = clk_cycle + 40 + longint'((reset_seed >> 18) % 1200);
      wait (carriers_armed);
      reset_aimed = 0;
      if (steady_traffic) begin
        for (int tries = 0; tries < 8 && !reset_aimed; tries++) begin
          int ended = awaited_ended;
          int carrier;

          wait (awaited_ended != ended);
          carrier = last_awaited_carrier;
          if (awaited_ended - armed_ended >= 3 && last_awaited_steady
              && usual_count.exists(carrier) && usual_count[carrier] >= 2
              && last_awaited_end + usual_delay[carrier] - 3 > clk_cycle + 1) begin
            fall_edge = last_awaited_end + usual_delay[carrier] - 3;
            reset_aimed = 1;
            aimed++;
          end
        end
      end

      do
        @(negedge clk);
      while (clk_cycle < fall_edge);
      #(clk_period_ns / 2.0 + phase);
      carriers_armed = 0;
      steady_traffic = r % 2 == 0;
      rst_n = 1'b0;
      #(low_cycles * clk_period_ns);
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
      arm_carriers();
      armed_ended = awaited_ended;
    end
  endtask

  task automatic reset_traffic();
    int     aimed;
    longint start;

    foreach (event_carriers[n])
      write_code(event_carriers[n], 32'h61C88647 * 32'(2 * n + 1));
    write_code(QUIET_CARRIER, 32'h3C6EF372);
    arm_carriers();
    events_by_form = 1;
    watch_reset_transfers = 1;
    traffic_on = 1;
    fork
      reset_traffic_source();
      begin
        reset_traffic_resets(aimed);
        wait (carriers_armed);
        repeat (TRAFFIC_TAIL_CYCLES) @(negedge clk);
        traffic_on = 0;
      end
    join

    // Every snippet since the last reset posts its event
    start = clk_cycle;
    while (awaited_carrier.size() > 0 && clk_cycle - start < TRAFFIC_DRAIN_CYCLES)
      @(negedge clk);
    if (awaited_carrier.size() > 0)
      fail($sformatf("%0d snippets after the last core reset had no event within %0d cycles",
                     awaited_carrier.size(), TRAFFIC_DRAIN_CYCLES));
    watch_reset_transfers = 0;

    $display("reset_sweep: %0d core resets under traffic, %0d of them timed to an event: a sample taken at the third clk edge after rst_n fell in %0d, an event in %0d (%0d of the timed ones)",
             resets_watched, aimed, resets_meeting_sample, resets_meeting_event, aimed_meeting_event);
    $display("reset_sweep: smp_ready high again at most %0d cycles after the internal reset ended, late after %0d resets (limit %0d); %0d events paired with their snippets, numbered from 0 after each reset",
             ready_worst, ready_late, READY_LIMIT, events_paired);
    if (resets_meeting_sample == 0 || resets_meeting_event == 0)
      fail($sformatf("%0d core resets met a sample and %0d an event at the third clk edge, and both need one at least",
                     resets_meeting_sample, resets_meeting_event));
  endtask

  task automatic run_reset_sweep();
    watchdog_ns = 4.0e6;
    sweep_code_write();
    reset_traffic();
  endtask

  // Case files
  logic [79:0] commands [MAX_COMMANDS];
  logic [63:0] event_file [MAX_EVENTS + 1];
  int          command_count = 0;

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(string directory, string name);
    string command_path = {directory, "/", name, ".cmd.hex"};
    string event_path = {directory, "/", name, ".evt.hex"};
    if (!file_exists(command_path) || !file_exists(event_path)) begin
      fail($sformatf("case files %s and %s not found", command_path, event_path));
      return 0;
    end
    $readmemh(command_path, commands);
    $readmemh(event_path, event_file);
    if ($isunknown(commands[0]) || $isunknown(event_file[0])) begin
      fail($sformatf("case files of %s hold no word count", name));
      return 0;
    end
    command_count = int'(commands[0]);
    expected_event_count = int'(event_file[0]);
    if (command_count >= MAX_COMMANDS || expected_event_count > MAX_EVENTS) begin
      fail($sformatf("case %s is too large: %0d commands, %0d events", name, command_count, expected_event_count));
      return 0;
    end
    for (int n = 0; n < expected_event_count; n++)
      expected_events[n] = event_file[n + 1];
    for (int n = 1; n <= command_count; n++)
      if ($isunknown(commands[n])) begin
        fail($sformatf("case %s: command %0d is missing or unreadable", name, n - 1));
        return 0;
      end
    for (int n = 1; n <= expected_event_count; n++)
      if ($isunknown(event_file[n])) begin
        fail($sformatf("case %s: event %0d is missing or unreadable", name, n - 1));
        return 0;
      end
    $display("%s: %0d commands, %0d expected events", name, command_count, expected_event_count);
    return 1;
  endfunction

  function automatic longint case_cycle_estimate();
    longint cycles = 0;
    for (int n = 1; n <= command_count; n++) begin
      logic [7:0]  op = commands[n][79:72];
      logic [15:0] gap = commands[n][71:56];
      cycles += longint'(gap) + 1;
      if (op == OP_RING_WRITE || op == OP_RING_READ || op == OP_RING_RESET)
        cycles += 150;
      if (op == OP_DRAIN)
        cycles += 2000;
      if (op == OP_CORE_RESET)
        cycles += longint'(commands[n][7:0]);
    end
    return cycles;
  endfunction

  // Events listed before a DRAIN or CORE_RESET, from payload bits 31:16
  function automatic int listed_events(logic [55:0] payload);
    return int'(payload[31:16]);
  endfunction

  task automatic wait_for_events(int count, string label);
    longint start = clk_cycle;
    while (event_index < count) begin
      @(negedge clk);
      if (clk_cycle - start > longint'(DRAIN_TIMEOUT_CYCLES)) begin
        fail($sformatf("%s: %0d of %0d events arrived within %0d cycles",
                       label, event_index, count, DRAIN_TIMEOUT_CYCLES));
        return;
      end
    end
  endtask

  int ring_accesses = 0;
  int samples_sent = 0;
  bit watch_evt_valid = 0;
  int evt_valid_low_cycles = 0;

  always @(negedge clk)
    if (watch_evt_valid && !evt_valid)
      evt_valid_low_cycles++;

  task automatic run_case(string name);
    for (int n = 1; n <= command_count; n++) begin
      logic [7:0]  op = commands[n][79:72];
      logic [15:0] gap = commands[n][71:56];
      logic [55:0] payload = commands[n][55:0];

      if (op != OP_SAMPLE || gap != 0)
        snippet_back_to_back = 0;
      if (gap > 0)
        stream_idle(int'(gap));
      else if (op != OP_SAMPLE && smp_valid)
        stream_idle(1);

      case (op)
        OP_SAMPLE: begin
          send_sample(payload[47:0]);
          samples_sent++;
        end
        OP_RING_WRITE, OP_RING_READ: begin
          logic        write = op == OP_RING_WRITE;
          logic [15:0] address = payload[47:32];
          logic [1:0]  status;
          logic [31:0] data;
          bit          answered;
          ring_access(write, address, payload[31:0], status, data, answered);
          ring_accesses++;
          if (answered) begin
            if ({6'b0, status} !== payload[55:48])
              fail($sformatf("command %0d: %s of 0x%04h answered status %0d, expected %0d",
                             n - 1, access_kind(write), address, status, payload[55:48]));
            else if (!write && status == STATUS_DONE && data !== payload[31:0])
              fail($sformatf("command %0d: read of 0x%04h expected %h, got %h",
                             n - 1, address, payload[31:0], data));
          end
        end
        OP_EVT_READY: begin
          @(negedge clk);
          evt_ready = payload[0];
        end
        OP_WAIT: begin
        end
        OP_DRAIN: begin
          int listed = listed_events(payload);
          if (listed > expected_event_count)
            fail($sformatf("command %0d: DRAIN lists %0d events, the event file %0d",
                           n - 1, listed, expected_event_count));
          wait_for_events(listed, $sformatf("command %0d (DRAIN)", n - 1));
        end
        OP_CORE_RESET: begin
          int listed = listed_events(payload);
          @(negedge clk);
          $display("%s: command %0d: core reset of %0d cycles, evt_valid %b, %0d events not taken",
                   name, n - 1, payload[7:0], evt_valid, listed - event_index);
          rst_n = 1'b0;
          repeat (int'(payload[7:0])) @(negedge clk);
          rst_n = 1'b1;
          if (listed > expected_event_count)
            fail($sformatf("command %0d: CORE_RESET lists %0d events, the event file %0d",
                           n - 1, listed, expected_event_count));
          if (event_index < listed) begin
            events_dropped += listed - event_index;
            event_index = listed;
          end
        end
        OP_RING_RESET: begin
          bit waiting = evt_valid && !evt_ready;
          evt_valid_low_cycles = 0;
          watch_evt_valid = 1;
          ring_reset_pulse(int'(payload[7:0]));
          repeat (3) @(negedge ring_clk);
          watch_evt_valid = 0;
          if (waiting && evt_valid_low_cycles > 0)
            fail($sformatf("command %0d: evt_valid low for %0d cycles of a ring reset while an event waited",
                           n - 1, evt_valid_low_cycles));
          else if (waiting)
            $display("%s: command %0d: ring reset of %0d cycles with an event waiting, evt_valid high throughout",
                     name, n - 1, payload[7:0]);
        end
        default: fail($sformatf("command %0d: unknown op %h", n - 1, op));
      endcase
    end
    if (smp_valid)
      stream_idle(1);
    $display("%s: %0d samples, %0d ring accesses sent", name, samples_sent, ring_accesses);
  endtask

  task automatic finish_throughput();
    real mean;
    if (throughput_count == 0) begin
      fail("no full-length snippets were offered back to back, so the snippet rate was not measured");
      return;
    end
    mean = real'(throughput_sum) / real'(throughput_count);
    $display("workload: %0d back-to-back full-length snippets, mean %0.2f cycles between first samples",
             throughput_count, mean);
    $display("FIGURE snippet_cycles %0d", $rtoi(mean + 0.5));
    if (mean > THROUGHPUT_LIMIT)
      fail($sformatf("mean %0.2f cycles between snippets exceeds %0d", mean, THROUGHPUT_LIMIT));
  endtask

  // Watchdog
  real watchdog_ns = 1.5e6;

  initial begin
    #1;
    forever begin
      real remaining;
      remaining = watchdog_ns - $realtime;
      if (remaining <= 0.0) begin
        $display("BENCH FAIL at %0.1f ns: watchdog, run %s did not finish", $realtime, run_name);
        $display("BENCH FAIL");
        $finish;
      end
      #(remaining);
    end
  end

  // Main sequence
  initial begin
    string case_directory;
    bit    loaded;

    loaded = 1;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    evt_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    pt_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", run_name))
      run_name = "";
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = `CID_CASES;
    $display("run %s, clk period %0.3f ns", run_name, clk_period_ns);

    if (run_name != "registers" && run_name != "ring_races" && run_name != "short_snippets"
        && run_name != "realign_backlog" && run_name != "reset_sweep") begin
      loaded = load_case(case_directory, run_name);
      if (loaded)
        watchdog_ns = 2.0 * real'(case_cycle_estimate()) * clk_period_ns
                      + 1.2 * DRAIN_TIMEOUT_CYCLES * clk_period_ns + 2.0e5;
    end

    // Reset both domains
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    repeat (4) @(negedge clk);

    if (!loaded) begin
      $display("run %s could not start", run_name);
    end else if (run_name == "registers") begin
      run_registers();
    end else if (run_name == "ring_races") begin
      run_ring_races();
    end else if (run_name == "short_snippets") begin
      run_short_snippets();
    end else if (run_name == "realign_backlog") begin
      watchdog_ns = 4.0e6;
      run_realign_backlog();
    end else if (run_name == "reset_sweep") begin
      run_reset_sweep();
    end else begin
      run_case(run_name);
      wait_for_events(expected_event_count, "end of run");
      if (run_name == "workload")
        finish_throughput();
    end

    // Quiet period and final checks
    repeat (END_QUIET_CYCLES) @(negedge clk);
    if (event_index < expected_event_count)
      fail($sformatf("%0d expected events missing", expected_event_count - event_index));
    $display("events: %0d received, %0d compared, %0d dropped at core resets",
             events_received, event_index - events_dropped, events_dropped);
    $display("ring: %0d answers or passed-on packets cut by a ring reset", ring_packets_cut);
    $display("core: evt_valid low in the first clk cycle after %0d of %0d core resets",
             core_resets_quiet, core_resets_ended);
    if (ring_received.size() > 0)
      fail($sformatf("%0d ring packets arrived that nothing asked for, first %h",
                     ring_received.size(), ring_received[0]));
    finish_pass_through();

    if (error_count > 0) begin
      $display("run %s: %0d failures", run_name, error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
