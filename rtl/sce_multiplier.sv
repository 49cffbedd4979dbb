// Pipelined unsigned 32 x 32 multiplier of a lane.
//
// Radix-4 Booth recoding turns the multiplier into sixteen signed digits and one last digit that
// is 0 or 1, giving seventeen partial products and one row of negation bits and sign constants.
// A carry-save tree of 3:2 compressors takes these eighteen rows down to eight in the first stage
// and to two in the second, and a Kogge-Stone add across the second and third stages gives the
// 64-bit product.

module sce_multiplier (
  input  logic        clock,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [63:0] product
);

  // Each signed row is kept as 34 bits with its sign bit inverted, which adds 2^33 at the row's
  // offset. This constant takes those sixteen additions back out, mod 2^64.
  localparam logic [63:0] SIGN_CORRECTION = 64'h2AAA_AAAB << 33;

  // 3:2 compressor on whole rows
  function automatic logic [1:0][63:0] compress(input logic [63:0] first, input logic [63:0] second, input logic [63:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Kogge-Stone carries from bit generate and propagate terms
  function automatic logic [63:0] prefix_carries(input logic [63:0] generate_bits, input logic [63:0] propagate_bits);
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 64; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    return group_generate << 1;
  endfunction

  // Booth rows
  logic [32:0] window_bits;
  logic [15:0][63:0] booth_rows;
  logic [15:0] negate;
  logic [63:0] last_row;
  logic [63:0] correction_row;

  assign window_bits = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 16; digit++) begin : booth

    logic [2:0] window;
    logic single;
    logic double;
    logic [32:0] selected;

    assign window = window_bits[2 * digit +: 3];
    assign single = window[1] ^ window[0];
    assign double = (window == 3'b100) | (window == 3'b011);
    // Window 111 is a zero digit. We leave it unnegated so that its row, like that of 000, is
    // only the 2^33 offset that the correction row takes out.
    assign negate[digit] = window[2] & ~(window[1] & window[0]);
    assign selected = ({33{single}} & ({1'b0, multiplicand} ^ {33{negate[digit]}})) | ({33{double}} & ({multiplicand, 1'b0} ^ {33{negate[digit]}}));
    assign booth_rows[digit] = {30'b0, ~negate[digit], selected} << (2 * digit);

  end

  assign last_row = {multiplicand & {32{multiplier[31]}}, 32'b0};

  always_comb begin
    correction_row = SIGN_CORRECTION;
    for (int digit = 0; digit < 16; digit++) begin
      correction_row[2 * digit] = negate[digit];
    end
  end

  // Stage 1, two compressor levels
  logic [11:0][63:0] level_one;
  logic [7:0][63:0] level_two;
  logic [7:0][63:0] first_rows;

  for (genvar group = 0; group < 5; group++) begin : level_one_group
    assign level_one[2 * group +: 2] = compress(booth_rows[3 * group], booth_rows[3 * group + 1], booth_rows[3 * group + 2]);
  end

  assign level_one[11:10] = compress(booth_rows[15], last_row, correction_row);

  for (genvar group = 0; group < 4; group++) begin : level_two_group
    assign level_two[2 * group +: 2] = compress(level_one[3 * group], level_one[3 * group + 1], level_one[3 * group + 2]);
  end

  always_ff @(posedge clock) begin
    first_rows <= level_two;
  end

  // Stage 2, four compressor levels
  logic [5:0][63:0] level_three;
  logic [3:0][63:0] level_four;
  logic [2:0][63:0] level_five;
  logic [1:0][63:0] level_six;
  logic [63:0] generate_row;
  logic [63:0] propagate_row;

  assign level_three[1:0] = compress(first_rows[0], first_rows[1], first_rows[2]);
  assign level_three[3:2] = compress(first_rows[3], first_rows[4], first_rows[5]);
  assign level_three[5:4] = first_rows[7:6];
  assign level_four[1:0] = compress(level_three[0], level_three[1], level_three[2]);
  assign level_four[3:2] = compress(level_three[3], level_three[4], level_three[5]);
  assign level_five[1:0] = compress(level_four[0], level_four[1], level_four[2]);
  assign level_five[2] = level_four[3];
  assign level_six = compress(level_five[0], level_five[1], level_five[2]);

  // The first step of the final add sits here, where the stage has time to spare
  always_ff @(posedge clock) begin
    generate_row <= level_six[0] & level_six[1];
    propagate_row <= level_six[0] ^ level_six[1];
  end

  // Stage 3, carry-propagate add
  always_ff @(posedge clock) begin
    product <= propagate_row ^ prefix_carries(generate_row, propagate_row);
  end

endmodule
