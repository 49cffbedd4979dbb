// One lane: operand registers, the multiplier, the times-11 stage and three 78-bit accumulators.
//
// Each cycle the lane takes one pair of 32-bit operands from the stream, the crossbar or the fold
// buffer and adds their product, or 11 times it when the term wraps past x^3, into the fold, s(0) or
// leading-coefficient accumulator. A fold's preload f0 x 2^32 enters through the times-11 adder in
// the fold's first step, which never wraps. The accumulators add their low and high 39 bits in
// successive cycles, so a result is complete two cycles after its last product reaches them.
module sce_lane #(
  parameter int LANE = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         valid,
  input  logic         from_stream,
  input  logic         from_buffer,
  input  logic [1:0]   step,
  input  logic         to_zero,
  input  logic         to_lead,
  input  logic         first,
  input  logic [31:0]  stream_multiplicand,
  input  logic [31:0]  stream_multiplier,
  input  logic [31:0]  difference,
  input  logic [31:0]  challenge,
  input  logic [31:0]  preload,
  input  logic [31:0]  buffer_multiplicand,
  input  logic [31:0]  buffer_multiplier,
  output logic [77:0]  fold_sum,
  output logic [77:0]  zero_sum,
  output logic [77:0]  lead_sum
);

  // The gate also runs during reset, so that the valid pipeline clears.
  logic lane_clock;

  sce_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable || reset),
    .scan_en     (scan_en),
    .gated_clock (lane_clock)
  );

  // Operand registers
  logic [31:0] multiplicand;
  logic [31:0] multiplier;

  always_ff @(posedge lane_clock) begin
    if (from_stream) begin
      multiplicand <= stream_multiplicand;
      multiplier <= stream_multiplier;
    end else if (from_buffer) begin
      multiplicand <= buffer_multiplicand;
      multiplier <= buffer_multiplier;
    end else begin
      multiplicand <= difference;
      multiplier <= challenge;
    end
  end

  // Control pipeline
  // Stage 0 is the operand register and stage 3 lines up with the product.
  logic [3:0] stage_valid;
  logic [3:0] stage_zero;
  logic [3:0] stage_lead;
  logic [3:0] stage_first;
  logic [3:0] stage_wrap;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], valid};
    end
  end

  always_ff @(posedge lane_clock) begin
    stage_zero <= {stage_zero[2:0], to_zero};
    stage_lead <= {stage_lead[2:0], to_lead};
    stage_first <= {stage_first[2:0], first};
    stage_wrap <= {stage_wrap[2:0], step > 2'(LANE)};
  end

  // Fold preload
  // The crossbar offers f0's coefficient in the second cycle after the fold's first operand edge,
  // when R2 has turned it into a known slot, so the value needs no pipeline of its own here.
  logic [31:0] fold_preload;

  always_ff @(posedge lane_clock) begin
    fold_preload <= (stage_first[2] && !stage_zero[2] && !stage_lead[2]) ? preload : '0;
  end

  // Multiplier
  logic [63:0] product;

  sce_multiplier u_multiplier (
    .clock        (lane_clock),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // Times 11
  // One three-input add serves both cases: 11 p = p + 2p + 8p, or p plus the preload.
  logic [67:0] scaled;
  logic [67:0] second_term;
  logic [67:0] third_term;

  assign second_term = stage_wrap[3] ? {3'd0, product, 1'b0} : '0;
  assign third_term = stage_wrap[3] ? {1'b0, product, 3'b0} : {4'd0, fold_preload, 32'd0};

  always_ff @(posedge lane_clock) begin
    scaled <= {4'd0, product} + second_term + third_term;
  end

  // Accumulators
  // Index 0 is the fold accumulator, 1 the s(0) and 2 the leading-coefficient accumulator. One
  // product a cycle reaches one of them, so they share one adder for the low half and one for the
  // high half. The low half's carry enters the high half as the carry-in of a 40-bit add. The
  // one-hot picks and writes are registered a stage early to keep the decode out of both loops.
  logic [2:0]       low_pick;
  logic [2:0]       low_write;
  logic [2:0]       high_pick;
  logic [2:0]       high_write;
  logic [2:0][38:0] low;
  logic [2:0][38:0] high;
  logic [38:0]      low_base;
  logic [38:0]      high_base;
  logic [39:0]      low_sum;
  logic [39:0]      high_sum;
  logic             carry;
  logic [28:0]      scaled_upper;
  logic [38:0]      fold_low;
  logic [2:0]       target;

  assign target = {stage_lead[3], stage_zero[3], !stage_zero[3] && !stage_lead[3]};

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      low_write <= '0;
      high_write <= '0;
    end else begin
      low_write <= target & {3{stage_valid[3]}};
      high_write <= low_write;
    end
  end

  always_ff @(posedge lane_clock) begin
    low_pick <= target & {3{!stage_first[3]}};
    high_pick <= low_pick;
  end

  always_comb begin
    low_base = '0;
    high_base = '0;
    for (int a = 0; a < 3; a++) begin
      low_base = low_base | (low[a] & {39{low_pick[a]}});
      high_base = high_base | (high[a] & {39{high_pick[a]}});
    end
  end

  assign low_sum = {1'b0, low_base} + {1'b0, scaled[38:0]};
  assign high_sum = {high_base, 1'b1} + {10'd0, scaled_upper, carry};

  always_ff @(posedge lane_clock) begin
    for (int a = 0; a < 3; a++) begin
      if (low_write[a]) begin
        low[a] <= low_sum[38:0];
      end
      if (high_write[a]) begin
        high[a] <= high_sum[39:1];
      end
    end
    carry <= low_sum[39];
    scaled_upper <= scaled[67:39];
    fold_low <= low[0];
  end

  assign fold_sum = {high[0], fold_low};
  assign zero_sum = {high[1], low[1]};
  assign lead_sum = {high[2], low[2]};

endmodule
