// Derotation of the samples read back from the sample memories. The NCO steps
// its 24-bit phase with each read and starts a snippet from the carrier's phase
// and frequency words, taken in the cycle of its first read. The complex
// multiply takes two cycles: the Booth rows of both products of an output are
// reduced to carry-save form, and the next cycle adds the pair, rounds and
// saturates.
module cid_derotator (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     read_valid,
  input  logic                     read_memory,
  input  logic                     read_first,
  input  logic                     read_last,
  input  logic [3:0]               start_carrier,
  input  logic [15:0]              start_freq,
  input  logic [15:0][23:0]        carrier_freq,
  input  logic [15:0][15:0]        carrier_phase,
  input  logic [23:0]              sample_word0,
  input  logic [23:0]              sample_word1,

  output logic                     sample_valid,
  output logic                     sample_first,
  output logic                     sample_last,
  output logic signed [11:0]       sample_i,
  output logic signed [11:0]       sample_q
);

  logic [23:0]        nco_phase;
  logic [23:0]        nco_increment;
  logic [15:0]        phase_start;
  logic [7:0]         angle;
  logic [7:0]         angle_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;

  logic               angle_valid;
  logic               angle_memory;
  logic               angle_first;
  logic               angle_last;

  logic [23:0]        capture0;
  logic [23:0]        capture1;
  logic [17:0]        booth_sine;
  logic [17:0]        booth_cosine;
  logic [17:0]        booth_minus_sine;
  logic               capture_valid;
  logic               capture_memory;
  logic               capture_first;
  logic               capture_last;
  logic [23:0]        capture_word;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  logic [1:0][23:0]   tree_sum;
  logic [1:0][23:0]   tree_carry;
  // bits 23:2 of the tree's sum and carry: the carry's two low bits are always 0, so the sum's never carry
  logic [1:0][23:2]   product_sum;
  logic [1:0][23:2]   product_carry;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;

  function automatic logic signed [11:0] saturate12(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      return {value[12], {11{~value[12]}}};
    end
    return value[11:0];
  endfunction

  // Radix-4 Booth digits of a 12-bit multiplier, three bits a digit: {negative, two, one}
  function automatic logic [17:0] booth_digits(input logic [11:0] multiplier);
    logic [12:0] bits;
    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      booth_digits[3 * digit + 2] = bits[2 * digit + 2];
      booth_digits[3 * digit + 1] = (bits[2 * digit + 2] ^ bits[2 * digit + 1]) & ~(bits[2 * digit + 1] ^ bits[2 * digit]);
      booth_digits[3 * digit] = bits[2 * digit + 1] ^ bits[2 * digit];
    end
  endfunction

  // One Booth row, sign-extended and shifted into place. A negative digit's +1 goes into a row of its own.
  function automatic logic [23:0] booth_row(input logic signed [11:0] multiplicand, input logic [2:0] digit, input int position);
    logic [12:0] magnitude;
    logic [12:0] row;
    if (digit[0]) begin
      magnitude = {multiplicand[11], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    row = digit[2] ? ~magnitude : magnitude;
    return 24'($signed(row)) << (2 * position);
  endfunction

  function automatic logic [23:0] negative_bits(input logic [17:0] digits);
    negative_bits = '0;
    for (int digit = 0; digit < 6; digit++) begin
      negative_bits[2 * digit] = digits[3 * digit + 2];
    end
  endfunction

  function automatic logic [47:0] carry_save(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]), 1'b0};
    return {carry, sum};
  endfunction

  // NCO, with half an angle step added at the start so that the index is the phase's top byte
  assign phase_start = carrier_phase[start_carrier] + 16'd128;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      nco_phase <= read_first ? {phase_start, 8'd0} : nco_phase + nco_increment;
    end
    if (read_valid && read_first) begin
      nco_increment <= {start_freq, 8'd0} + carrier_freq[start_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_valid <= 1'b0;
      angle_first <= 1'b0;
      angle_last <= 1'b0;
    end else begin
      angle_valid <= read_valid;
      angle_first <= read_valid & read_first;
      angle_last <= read_valid & read_last;
    end
    angle_memory <= read_memory;
  end

  // Sine and cosine of the angle, registered as Booth digits
  assign angle = nco_phase[23:16];
  assign angle_cosine = angle + 8'd64;

  cid_sine_table u_sine_table (
    .index(angle),
    .sine(table_sine)
  );

  cid_sine_table u_cosine_table (
    .index(angle_cosine),
    .sine(table_cosine)
  );

  // Capture of the read data
  always_ff @(posedge clk) begin
    capture0 <= sample_word0;
    capture1 <= sample_word1;
    booth_sine <= booth_digits(table_sine);
    booth_cosine <= booth_digits(table_cosine);
    capture_memory <= angle_memory;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= angle_valid;
      capture_first <= angle_first;
      capture_last <= angle_last;
    end
  end

  assign capture_word = capture_memory ? capture1 : capture0;
  assign input_i = capture_word[11:0];
  assign input_q = capture_word[23:12];

  // Booth rows of I cos + Q sin + 1024 and of Q cos - I sin + 1024, reduced three rows into two
  assign booth_minus_sine = booth_sine ^ 18'b100100100100100100;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_tree
    logic signed [11:0] multiplicand_cosine;
    logic signed [11:0] multiplicand_sine;
    logic [17:0]        digits_sine;
    logic [23:0]        level0 [15];
    logic [23:0]        level1 [10];
    logic [23:0]        level2 [7];
    logic [23:0]        level3 [5];
    logic [23:0]        level4 [4];
    logic [23:0]        level5 [3];

    assign multiplicand_cosine = output_index == 0 ? input_i : input_q;
    assign multiplicand_sine = output_index == 0 ? input_q : input_i;
    assign digits_sine = output_index == 0 ? booth_sine : booth_minus_sine;

    for (genvar digit = 0; digit < 6; digit++) begin : g_row
      assign level0[digit] = booth_row(multiplicand_cosine, booth_cosine[3 * digit +: 3], digit);
      assign level0[digit + 6] = booth_row(multiplicand_sine, digits_sine[3 * digit +: 3], digit);
    end

    assign level0[12] = negative_bits(booth_cosine);
    assign level0[13] = negative_bits(digits_sine);
    assign level0[14] = 24'd1024;

    for (genvar group = 0; group < 5; group++) begin : g_level1
      assign {level1[2 * group + 1], level1[2 * group]} = carry_save(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    end

    for (genvar group = 0; group < 3; group++) begin : g_level2
      assign {level2[2 * group + 1], level2[2 * group]} = carry_save(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    assign level2[6] = level1[9];

    for (genvar group = 0; group < 2; group++) begin : g_level3
      assign {level3[2 * group + 1], level3[2 * group]} = carry_save(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    assign level3[4] = level2[6];
    assign {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];
    assign level4[3] = level3[4];
    assign {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];
    assign {tree_carry[output_index], tree_sum[output_index]} = carry_save(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      product_sum[output_index] <= tree_sum[output_index][23:2];
      product_carry[output_index] <= tree_carry[output_index][23:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= capture_valid;
      product_first <= capture_first;
      product_last <= capture_last;
    end
  end

  // Carry-propagate add, rounding and saturation, zero between samples so that the accumulators hold
  assign rounded_i = 13'((product_sum[0] + product_carry[0]) >> 9);
  assign rounded_q = 13'((product_sum[1] + product_carry[1]) >> 9);

  always_ff @(posedge clk) begin
    sample_i <= product_valid ? saturate12(rounded_i) : 12'sd0;
    sample_q <= product_valid ? saturate12(rounded_q) : 12'sd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= product_valid;
      sample_first <= product_first;
      sample_last <= product_last;
    end
  end

endmodule
