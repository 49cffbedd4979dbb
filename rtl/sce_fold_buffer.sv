// Fold buffer beside the lanes: the folded values of two output pairs and the sum products' operands.
//
// Fold results arrive from the reducer in the order f'[2j], f'[2j+1], g'[2j], g'[2j+1] and go to the
// slot of pair j. We keep f'[2j] and g'[2j] as they come and replace their odd partners by the mod-p
// differences, which is what the leading product needs. The sums of a pair read its slot while the
// next pair's folds fill the other one. The g side of a sum product is rotated in place, one
// coefficient a step, so that each lane always reads its own coefficient position.
module sce_fold_buffer (
  input  logic                 clock,
  input  logic                 reset,
  input  logic [127:0]         result,
  input  logic                 write,
  input  logic                 write_slot,
  input  logic [1:0]           write_index,
  input  logic                 read_valid,
  input  logic                 read_slot,
  input  logic                 read_lead,
  input  logic [1:0]           read_step,
  output logic [31:0]          multiplicand,
  output logic [3:0][31:0]     multiplier
);

  localparam logic [31:0] PRIME = 32'h7800_0001;

  function automatic logic [31:0] difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [32:0] direct;
    direct = {1'b0, minuend} - {1'b0, subtrahend};
    return direct[32] ? direct[31:0] + PRIME : direct[31:0];
  endfunction

  // Input register
  logic [3:0][31:0] incoming;
  logic             incoming_write;
  logic             incoming_slot;
  logic [1:0]       incoming_index;

  always_ff @(posedge clock) begin
    incoming <= result;
    incoming_slot <= write_slot;
    incoming_index <= write_index;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      incoming_write <= 1'b0;
    end else begin
      incoming_write <= write;
    end
  end

  // Even partner and difference
  logic [3:0][31:0] partner;
  logic [3:0][31:0] step_difference;

  always_ff @(posedge clock) begin
    if (incoming_write && !incoming_index[0]) begin
      partner <= incoming;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      step_difference[c] = difference(incoming[c], partner[c]);
    end
  end

  // Slots
  // Entry 0 holds f'[2j], 1 the f difference, 2 g'[2j] and 3 the g difference.
  logic [1:0][3:0][3:0][31:0] entry;
  logic [3:0][31:0]           arriving;

  assign arriving = incoming_index[0] ? step_difference : incoming;

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (incoming_write && incoming_slot == 1'(s) && incoming_index == 2'(i)) begin
          entry[s][i] <= arriving;
        end else if (read_valid && read_slot == 1'(s) && i >= 2 && read_lead == 1'(i - 2)) begin
          entry[s][i] <= {entry[s][i][2:0], entry[s][i][3]};
        end
      end
    end
  end

  // Sum operands
  assign multiplicand = entry[read_slot][{1'b0, read_lead}][read_step];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      multiplier[c] = entry[read_slot][{1'b1, read_lead}][c];
    end
  end

endmodule
