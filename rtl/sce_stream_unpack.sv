// Stream unpacker: the input register at the west pins, canonical reduction and the round-1 operands.
//
// Every cycle the pins are registered, and in the next cycle their words are brought below p by
// taking off p or 2p. The canonical words feed the two write buses and, as elements and mod-p differences,
// the operand registers of the four lanes. Non-canonical words of a taken beat are counted here,
// together with the challenge port's count.
module sce_stream_unpack (
  input  logic                 clock,
  input  logic [255:0]         strm_data,
  input  logic                 stream_taken,
  input  logic [2:0]           challenge_noncanonical,
  output logic [3:0]           noncanonical_words,
  output logic [127:0]         f_word,
  output logic [127:0]         g_word,
  output logic [3:0][31:0]     lane_multiplicand,
  output logic [3:0][31:0]     lane_multiplier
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

  function automatic logic [31:0] difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [32:0] direct;
    direct = {1'b0, minuend} - {1'b0, subtrahend};
    return direct[32] ? direct[31:0] + PRIME : direct[31:0];
  endfunction

  logic [255:0]     pin_data;
  logic [7:0][31:0] reduced;
  logic [7:0]       above_prime;
  logic [3:0]       beat_count;

  // Input register
  always_ff @(posedge clock) begin
    pin_data <= strm_data;
  end

  // Canonical reduction
  always_comb begin
    beat_count = 4'd0;
    for (int w = 0; w < 8; w++) begin
      reduced[w] = canonical(pin_data[32*w +: 32]);
      above_prime[w] = pin_data[32*w +: 32] >= PRIME;
      beat_count = beat_count + {3'd0, above_prime[w]};
    end
  end

  always_ff @(posedge clock) begin
    f_word <= {reduced[3], reduced[2], reduced[1], reduced[0]};
    g_word <= {reduced[7], reduced[6], reduced[5], reduced[4]};
  end

  // Non-canonical count
  // Status registers the count, so it comes straight from the input register's words.
  assign noncanonical_words = (stream_taken ? beat_count : 4'd0) + {1'b0, challenge_noncanonical};

  // Round-1 operands
  assign lane_multiplicand[0] = f_word[31:0];
  assign lane_multiplier[0] = g_word[31:0];
  assign lane_multiplicand[1] = difference(f_word[63:32], f_word[31:0]);
  assign lane_multiplier[1] = difference(g_word[63:32], g_word[31:0]);
  assign lane_multiplicand[2] = f_word[95:64];
  assign lane_multiplier[2] = g_word[95:64];
  assign lane_multiplicand[3] = difference(f_word[127:96], f_word[95:64]);
  assign lane_multiplier[3] = difference(g_word[127:96], g_word[95:64]);

endmodule
