// Round-1 cross-lane sums and the reducer's input register.
//
// In round 1 lanes 0 and 2 hold s(0) of alternate pairs and lanes 1 and 3 the leading coefficient,
// so we add them pairwise, low 39 bits first and high bits in the next cycle on the way into the
// input register. The input register takes one of the lanes' fold, s(0) or leading sums, or a
// round-1 sum in coefficient 0 alone.
module sce_sum_tree (
  input  logic                 clock,
  input  logic                 reset,
  input  logic [3:0][77:0]     fold_sum,
  input  logic [3:0][77:0]     zero_sum,
  input  logic [3:0][77:0]     lead_sum,
  input  logic                 take_fold,
  input  logic                 take_zero,
  input  logic                 take_lead,
  input  logic                 take_first_zero,
  input  logic                 take_first_lead,
  output logic                 reduce_valid,
  output logic [3:0][77:0]     reduce_sum
);

  // Cross-lane sums
  logic [38:0] zero_low;
  logic [38:0] lead_low;
  logic        zero_carry;
  logic        lead_carry;
  logic [38:0] zero_upper0;
  logic [38:0] zero_upper2;
  logic [38:0] lead_upper1;
  logic [38:0] lead_upper3;
  logic [77:0] first_zero;
  logic [77:0] first_lead;
  logic [39:0] zero_high;
  logic [39:0] lead_high;

  always_ff @(posedge clock) begin
    {zero_carry, zero_low} <= {1'b0, zero_sum[0][38:0]} + {1'b0, zero_sum[2][38:0]};
    {lead_carry, lead_low} <= {1'b0, lead_sum[1][38:0]} + {1'b0, lead_sum[3][38:0]};
    zero_upper0 <= zero_sum[0][77:39];
    zero_upper2 <= zero_sum[2][77:39];
    lead_upper1 <= lead_sum[1][77:39];
    lead_upper3 <= lead_sum[3][77:39];
  end

  assign zero_high = {zero_upper0, 1'b1} + {zero_upper2, zero_carry};
  assign lead_high = {lead_upper1, 1'b1} + {lead_upper3, lead_carry};
  assign first_zero = {zero_high[39:1], zero_low};
  assign first_lead = {lead_high[39:1], lead_low};

  // Reducer input register
  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      reduce_sum[c] <= (fold_sum[c] & {78{take_fold}})
                     | (zero_sum[c] & {78{take_zero}})
                     | (lead_sum[c] & {78{take_lead}});
    end
    if (take_first_zero) begin
      reduce_sum[0] <= first_zero;
    end else if (take_first_lead) begin
      reduce_sum[0] <= first_lead;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= take_fold || take_zero || take_lead || take_first_zero || take_first_lead;
    end
  end

endmodule
