// Crossbar between the banks and the lanes, with the challenge register.
//
// R2 takes the fold's two words from the R1 registers of their banks and keeps them for the four
// steps of a fold, rotating by one coefficient (extension folds) or by one element pair (base folds)
// each step, so the step's two operands always sit in the same slots. From there we form the mod-p
// difference for all lanes, the accumulator preloads and, from the challenge register, each lane's
// rotated challenge coefficient. The challenge pins are registered here and reduced below p.
module sce_xbar (
  input  logic                 clock,
  input  logic [7:0][127:0]    bank_data,
  input  logic [3:0]           word_load,
  input  logic [3:0][7:0]      low_select,
  input  logic [3:0][7:0]      high_select,
  input  logic [3:0]           extension_mode,
  input  logic [127:0]         chal_data,
  input  logic                 challenge_taken,
  input  logic [3:0][1:0]      lane_step,
  output logic [31:0]          difference,
  output logic [3:0][31:0]     challenge_coefficient,
  output logic [3:0][31:0]     preload,
  output logic [2:0]           challenge_noncanonical
);

  localparam logic [31:0] PRIME = 32'h7800_0001;

  // Take off p or 2p
  function automatic logic [31:0] canonical(input logic [31:0] word);
    logic above_once;
    logic above_twice;
    above_once = word[31] || (word[30:27] == 4'hF && word[26:0] != 27'd0);
    above_twice = word[31:28] == 4'hF && word[27:1] != 27'd0;
    return word - (above_twice ? {PRIME[30:0], 1'b0} : above_once ? PRIME : 32'd0);
  endfunction

  logic [3:0][31:0] low_word;
  logic [3:0][31:0] high_word;
  logic [3:0][31:0] low_selected;
  logic [3:0][31:0] high_selected;
  logic [3:0][31:0] low_rotated;
  logic [3:0][31:0] high_rotated;

  // Word select
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      low_selected[c] = '0;
      high_selected[c] = '0;
      for (int b = 0; b < 8; b++) begin
        low_selected[c] = low_selected[c] | (bank_data[b][32*c +: 32] & {32{low_select[c][b]}});
        high_selected[c] = high_selected[c] | (bank_data[b][32*c +: 32] & {32{high_select[c][b]}});
      end
    end
  end

  // Rotation
  // A base fold pairs elements 0 and 1, then 2 and 3, of the low word (the f word) and then of the
  // high word, so the 256 bits turn by two elements a step. An extension fold turns each word by one.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (extension_mode[c]) begin
        low_rotated[c] = low_word[(c + 1) % 4];
        high_rotated[c] = high_word[(c + 1) % 4];
      end else if (c < 2) begin
        low_rotated[c] = low_word[c + 2];
        high_rotated[c] = high_word[c + 2];
      end else begin
        low_rotated[c] = high_word[c - 2];
        high_rotated[c] = low_word[c - 2];
      end
    end
  end

  // R2
  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      low_word[c] <= word_load[c] ? low_selected[c] : low_rotated[c];
      high_word[c] <= word_load[c] ? high_selected[c] : high_rotated[c];
    end
  end

  // Fold operands
  // We form m - l + p beside m - l, and the sign of m - l only picks one. Its three terms go through
  // one carry-save row first, so that it takes a single carry chain. Adding p after m - l put two
  // chains in series, and that path missed the core_clk period at SS after routing.
  localparam logic [31:0] WRAP = PRIME + 32'd1;

  logic [31:0] minuend;
  logic [32:0] direct;
  logic [31:0] complement;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] wrapped;

  assign minuend = extension_mode[0] ? high_word[0] : low_word[1];
  assign direct = {1'b0, minuend} - {1'b0, low_word[0]};

  assign complement = ~low_word[0];
  assign save_sum = minuend ^ complement ^ WRAP;
  assign save_carry = (minuend & complement) | (WRAP & (minuend | complement));
  assign wrapped = save_sum + {save_carry[30:0], 1'b0};

  assign difference = direct[32] ? wrapped : direct[31:0];

  // Preloads
  // The lanes take f0 in the second cycle after a fold's first operand edge. By then an extension
  // fold's words have turned three times, and a base fold's f0 has reached the low word's third
  // slot. Lanes 1 to 3 preload nothing in base folds.
  assign preload[0] = low_word[extension_mode[0] ? 1 : 2];
  assign preload[1] = extension_mode[1] ? low_word[2] : '0;
  assign preload[2] = extension_mode[2] ? low_word[3] : '0;
  assign preload[3] = extension_mode[3] ? low_word[0] : '0;

  // Challenge register
  logic [127:0]     pin_challenge;
  logic [3:0][31:0] challenge;
  logic [3:0]       above_prime;

  always_ff @(posedge clock) begin
    pin_challenge <= chal_data;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      above_prime[c] = pin_challenge[32*c +: 32] >= PRIME;
    end
  end

  always_ff @(posedge clock) begin
    if (challenge_taken) begin
      for (int c = 0; c < 4; c++) begin
        challenge[c] <= canonical(pin_challenge[32*c +: 32]);
      end
    end
  end

  assign challenge_noncanonical = challenge_taken ? {2'd0, above_prime[0]} + {2'd0, above_prime[1]}
                                                   + {2'd0, above_prime[2]} + {2'd0, above_prime[3]} : 3'd0;

  // Coefficient broadcast
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      challenge_coefficient[c] = challenge[2'(c - int'(lane_step[c]))];
    end
  end

endmodule
