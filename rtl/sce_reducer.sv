// Montgomery reducer for the four coefficients of one extension element.
//
// Each channel maps a 78-bit unreduced sum S to S x 2^-32 mod p, below p, with a new element every
// cycle and four register stages. We work the Montgomery step of Montgomery Multiplication with a
// Serial to Parallel Multiplier (section 3, Algorithm 1) out in closed form for this p, and fold
// the bits of t above 2^31 back in with tables of residues, so the second stage only compresses
// eight rows taken from S. The third stage adds them into a value below 6.7 p and estimates its
// quotient, and the fourth subtracts that multiple of p, adding one p back when it was one too many.

module sce_reducer (
  input  logic             clock,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [3:0][77:0] in_sum,
  output logic             out_valid,
  output logic [3:0][31:0] out_value
);

  localparam longint MODULUS = 64'h7800_0001;

  // Residues of the s[4:0] terms
  //
  // We take m = 2^33 + s[0] 2^31 - s - s[4:0] 2^27 for the low word s = S[31:0]. It equals
  // -s p^-1 mod 2^32 and is always positive. Expanding S + m p and dividing by 2^32 gives
  // t = S[77:32] + s[31:5] - s[31:1] + s[0] (2^30 - 2^26) - s[4:0] (2^26 - 2^22) + 2p, so this
  // table holds the s[4:0] terms mod p, less the 2^31 - 1 that turns -s[31:1] into ~s[31:1].
  function automatic logic [31:0][30:0] low_word_residues();
    for (int index = 0; index < 32; index++) begin
      longint value;
      value = 4 * MODULUS - 64'sh7FFF_FFFF;
      value = value + (longint'(index) & 1) * 64'sh3C00_0000;
      value = value - longint'(index) * 64'sh03C0_0000;
      low_word_residues[index] = 31'(value % MODULUS);
    end
  endfunction

  // Residues of nibble x 2^position
  function automatic logic [15:0][30:0] nibble_residues(input int position);
    for (int nibble = 0; nibble < 16; nibble++) begin
      nibble_residues[nibble] = 31'((longint'(nibble) << position) % MODULUS);
    end
  endfunction

  // Multiples of -p for the last stage
  function automatic logic [6:0][34:0] negative_multiples(input int offset);
    for (int quotient = 0; quotient < 7; quotient++) begin
      negative_multiples[quotient] = 35'((longint'(offset) - longint'(quotient)) * MODULUS);
    end
  endfunction

  // Table reads as sums of products. We avoid a variable index into the tables because synthesis
  // turns that into a ROM and then pulls the stage register through it.
  function automatic logic [30:0] select_low_word(input logic [31:0][30:0] residues, input logic [4:0] index);
    select_low_word = '0;
    for (int entry = 0; entry < 32; entry++) begin
      select_low_word = select_low_word | ({31{index == 5'(entry)}} & residues[entry]);
    end
  endfunction

  function automatic logic [30:0] select_nibble(input logic [15:0][30:0] residues, input logic [3:0] index);
    select_nibble = '0;
    for (int entry = 0; entry < 16; entry++) begin
      select_nibble = select_nibble | ({31{index == 4'(entry)}} & residues[entry]);
    end
  endfunction

  function automatic logic [34:0] select_multiple(input logic [6:0][34:0] multiples, input logic [7:0] above);
    select_multiple = '0;
    for (int entry = 0; entry < 7; entry++) begin
      select_multiple = select_multiple | ({35{above[entry] & ~above[entry + 1]}} & multiples[entry]);
    end
  endfunction

  // 3:2 compressor on whole rows
  function automatic logic [1:0][33:0] compress(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Kogge-Stone add, mod 2^35
  function automatic logic [34:0] prefix_add(input logic [34:0] first, input logic [34:0] second);
    logic [34:0] group_generate;
    logic [34:0] group_propagate;
    group_generate = first & second;
    group_propagate = first ^ second;
    for (int distance = 1; distance < 35; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    return first ^ second ^ (group_generate << 1);
  endfunction

  localparam logic [31:0][30:0] LOW_WORD = low_word_residues();
  localparam logic [15:0][30:0] NIBBLE_31 = nibble_residues(31);
  localparam logic [15:0][30:0] NIBBLE_35 = nibble_residues(35);
  localparam logic [15:0][30:0] NIBBLE_39 = nibble_residues(39);
  localparam logic [15:0][30:0] NIBBLE_43 = nibble_residues(43);
  localparam logic [6:0][34:0] SUBTRACT_QUOTIENT = negative_multiples(0);
  localparam logic [6:0][34:0] SUBTRACT_QUOTIENT_LESS_ONE = negative_multiples(1);

  // Valid pipeline
  logic [2:0] valid_delay;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_delay <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
      out_valid <= valid_delay[2];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : coefficient

    // Stage 1, input register
    logic [77:0] sum;

    always_ff @(posedge clock) begin
      sum <= in_sum[channel];
    end

    // Stage 2, eight rows to two
    //
    // t is S[77:32] plus three rows from the low word. Its bits 30:0 come from S[62:32], and
    // S[77:63] sits at 2^31 and above, so we replace those fifteen bits by the residues of their
    // nibbles. The sum of the eight rows is congruent to t and below 6.7 p.
    logic [33:0] high_row;
    logic [33:0] shift_five_row;
    logic [33:0] shift_one_row;
    logic [33:0] low_word_row;
    logic [33:0] nibble_row_31;
    logic [33:0] nibble_row_35;
    logic [33:0] nibble_row_39;
    logic [33:0] nibble_row_43;
    logic [5:0][33:0] level_one;
    logic [3:0][33:0] level_two;
    logic [2:0][33:0] level_three;
    logic [1:0][33:0] level_four;
    logic [1:0][33:0] level_five;
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;

    assign high_row = {3'b0, sum[62:32]};
    assign shift_five_row = {7'b0, sum[31:5]};
    assign shift_one_row = {3'b0, ~sum[31:1]};
    assign low_word_row = {3'b0, select_low_word(LOW_WORD, sum[4:0])};
    assign nibble_row_31 = {3'b0, select_nibble(NIBBLE_31, sum[66:63])};
    assign nibble_row_35 = {3'b0, select_nibble(NIBBLE_35, sum[70:67])};
    assign nibble_row_39 = {3'b0, select_nibble(NIBBLE_39, sum[74:71])};
    assign nibble_row_43 = {3'b0, select_nibble(NIBBLE_43, {1'b0, sum[77:75]})};

    // Rows straight from the register go first, while the tables settle
    assign level_one[1:0] = compress(high_row, shift_five_row, shift_one_row);
    assign level_one[2] = low_word_row;
    assign level_one[3] = nibble_row_31;
    assign level_one[4] = nibble_row_35;
    assign level_one[5] = nibble_row_39;
    assign level_two[1:0] = compress(level_one[0], level_one[1], level_one[2]);
    assign level_two[3:2] = compress(level_one[3], level_one[4], level_one[5]);
    assign level_three[1:0] = compress(level_two[0], level_two[1], nibble_row_43);
    assign level_three[2] = level_two[2];
    assign level_four = compress(level_three[0], level_three[1], level_three[2]);
    assign level_five = compress(level_four[0], level_four[1], level_two[3]);

    always_ff @(posedge clock) begin
      partial_sum <= level_five[0];
      partial_carry <= level_five[1];
    end

    // Stage 3, add and estimate the quotient
    //
    // p is just above 15 x 2^27, so bits 33:27 divided by 15 give the true quotient or one more.
    // We register the estimate as a thermometer code, bit k set for a quotient of k or more. A
    // binary quotient register fed by a chain of constant selects gets recoded as a state machine.
    logic [34:0] total;
    logic [6:0] top;
    logic [33:0] folded;
    logic [6:1] above;

    assign total = prefix_add({1'b0, partial_sum}, {1'b0, partial_carry});
    assign top = total[33:27];

    always_ff @(posedge clock) begin
      folded <= total[33:0];
      for (int multiple = 1; multiple < 7; multiple++) begin
        above[multiple] <= top >= 7'(15 * multiple);
      end
    end

    // Stage 4, subtract the quotient
    logic [34:0] candidate;
    logic [34:0] fallback;
    logic [31:0] result;

    assign candidate = prefix_add({1'b0, folded}, select_multiple(SUBTRACT_QUOTIENT, {1'b0, above, 1'b1}));
    assign fallback = prefix_add({1'b0, folded}, select_multiple(SUBTRACT_QUOTIENT_LESS_ONE, {1'b0, above, 1'b1}));

    always_ff @(posedge clock) begin
      result <= candidate[34] ? {1'b0, fallback[30:0]} : {1'b0, candidate[30:0]};
    end

    assign out_value[channel] = result;

  end

endmodule
