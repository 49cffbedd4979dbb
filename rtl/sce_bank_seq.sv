// Bank sequencer: round state, the static schedule of every pass, bank addressing and the handshakes.
//
// Round 1 follows the stream beat by beat. Each later pass is a fixed sequence of frames (12 cycles a
// pair in round 2, 24 in rounds 3 to 10), generated five cycles ahead of the lanes, so that a read
// leaves its bank address register exactly four cycles before its operands reach the lanes. Fold
// results come back from the reducer in a known order, and a counter of them gives each one's bank
// row and fold buffer entry. Round sums, f* and g* go to the result port, and the next pass starts at
// the edge after its challenge is taken.
module sce_bank_seq (
  input  logic                 clock,
  input  logic                 reset,

  // Stream
  input  logic                 strm_valid,
  output logic                 strm_ready,
  output logic                 stream_taken,
  input  logic [127:0]         stream_f_word,
  input  logic [127:0]         stream_g_word,

  // Challenge
  input  logic                 chal_valid,
  output logic                 chal_ready,
  output logic                 challenge_taken,

  // Result
  output logic [127:0]         res_data,
  output logic                 res_valid,
  output logic                 res_last,
  input  logic                 res_ready,

  // Banks
  output logic [7:0]           bank_enable,
  output logic [7:0]           bank_write,
  output logic [7:0]           bank_bus,
  output logic [7:0][7:0]      bank_address,
  output logic [127:0]         write_bus0,
  output logic [127:0]         write_bus1,

  // Crossbar
  output logic [3:0]           word_load,
  output logic [3:0][7:0]      low_select,
  output logic [3:0][7:0]      high_select,
  output logic [3:0]           extension_mode,

  // Lanes
  output logic [3:0]           lane_enable,
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_from_stream,
  output logic [3:0]           lane_from_buffer,
  output logic [3:0][1:0]      lane_step,
  output logic [3:0]           lane_to_zero,
  output logic [3:0]           lane_to_lead,
  output logic [3:0]           lane_first,

  // Fold buffer
  output logic                 buffer_read_valid,
  output logic                 buffer_read_slot,
  output logic                 buffer_read_lead,
  output logic [1:0]           buffer_read_step,
  output logic                 buffer_write,
  output logic                 buffer_write_slot,
  output logic [1:0]           buffer_write_index,

  // Sum tree and reducer
  output logic                 take_fold,
  output logic                 take_zero,
  output logic                 take_lead,
  output logic                 take_first_zero,
  output logic                 take_first_lead,
  input  logic                 reduced_valid,
  input  logic [127:0]         reduced_value,

  // Status
  output logic [6:0]           engine_status,
  output logic                 slice_first,
  output logic                 slice_done,
  output logic                 challenge_wait
);

  localparam logic [3:0] FINAL_ROUND = 4'd11;

  // Round state
  logic [3:0] round;
  logic [7:0] beat_count;
  logic       beat_taken;
  logic       challenge_accepted;
  logic       result_accepted;
  logic       result_lead;

  assign beat_taken = strm_valid && strm_ready;
  assign challenge_accepted = chal_valid && chal_ready;
  assign result_accepted = res_valid && res_ready;
  assign slice_first = beat_taken && beat_count == 8'd0;
  assign slice_done = result_accepted && res_last;
  assign challenge_wait = chal_ready && !chal_valid;
  assign engine_status = {strm_ready, res_valid, chal_ready, round};

  always_ff @(posedge clock) begin
    if (reset) begin
      round <= 4'd0;
    end else if (slice_done) begin
      round <= 4'd0;
    end else if (slice_first) begin
      round <= 4'd1;
    end else if (challenge_accepted) begin
      round <= round + 4'd1;
    end
  end

  // Stream handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      strm_ready <= 1'b0;
      beat_count <= 8'd0;
      stream_taken <= 1'b0;
    end else begin
      strm_ready <= round == 4'd0 || slice_done || (strm_ready && !(beat_taken && beat_count == 8'd255));
      beat_count <= beat_count + {7'd0, beat_taken};
      stream_taken <= beat_taken;
    end
  end

  // Challenge handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      chal_ready <= 1'b0;
      challenge_taken <= 1'b0;
    end else begin
      chal_ready <= (chal_ready && !chal_valid) || (result_accepted && result_lead);
      challenge_taken <= challenge_accepted;
    end
  end

  // Pass shape
  logic       base_pass;
  logic       final_pass;
  logic [8:0] pairs;
  logic       read_region_b;
  logic       write_region_b;

  assign base_pass = round == 4'd2;
  assign final_pass = round == FINAL_ROUND;
  assign pairs = 9'd256 >> (round - 4'd2);
  assign read_region_b = round[0];
  assign write_region_b = !round[0];

  // Schedule generator
  // One position per cycle. A base frame has four one-cycle folds at positions 0 to 3 and the
  // previous pair's s(0) and leading products at 4 to 11. An extension frame has four four-step
  // folds at 0 to 15 and the sums at 16 to 23. The first extension frame has no sums and ends at
  // position 15, and the drain frame after the last pair holds only the sums, from position 15.
  logic       run;
  logic       active;
  logic [4:0] position;
  logic [8:0] frame;

  logic       slot_fold;
  logic       slot_zero;
  logic       slot_lead;
  logic       slot_read;
  logic [1:0] slot_step;
  logic [1:0] slot_index;
  logic       slot_first;
  logic       slot_fold_last;
  logic       slot_pass_last;

  assign active = run || challenge_taken;

  always_comb begin
    slot_fold = 1'b0;
    slot_zero = 1'b0;
    slot_lead = 1'b0;
    slot_index = position[3:2];
    slot_step = position[1:0];
    if (active) begin
      if (base_pass) begin
        slot_fold = position[4:2] == 3'd0 && frame != pairs;
        slot_zero = position[4:2] == 3'd1 && frame != 9'd0;
        slot_lead = position[4:2] == 3'd2 && frame != 9'd0;
        slot_index = position[1:0];
        if (slot_fold) begin
          slot_step = 2'd0;
        end
      end else if (final_pass) begin
        slot_fold = position[4:3] == 2'd0;
        slot_index = {position[2], 1'b0};
      end else begin
        slot_fold = !position[4] && frame != pairs;
        slot_zero = position[4:2] == 3'b100 && frame != 9'd0;
        slot_lead = position[4:2] == 3'b101 && frame != 9'd0;
      end
    end
    slot_read = slot_fold && (base_pass ? position[1:0] == 2'd0 : slot_step == 2'd0);
    slot_first = slot_fold ? slot_step == 2'd0 : frame == 9'd1 && slot_step == 2'd0;
    slot_fold_last = slot_fold && (base_pass || slot_step == 2'd3);
    slot_pass_last = slot_lead && slot_step == 2'd3 && frame == pairs;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      run <= 1'b0;
      position <= 5'd0;
      frame <= 9'd0;
    end else if (active) begin
      run <= 1'b1;
      position <= position + 5'd1;
      if (base_pass) begin
        if (position == 5'd11) begin
          position <= 5'd0;
          frame <= frame + 9'd1;
          if (frame == pairs) begin
            run <= 1'b0;
            frame <= 9'd0;
          end
        end
      end else if (final_pass) begin
        if (position == 5'd7) begin
          run <= 1'b0;
          position <= 5'd0;
        end
      end else if (position == 5'd15 && frame == 9'd0 && pairs != 9'd1) begin
        position <= 5'd0;
        frame <= 9'd1;
      end else if (position == 5'd23) begin
        frame <= frame + 9'd1;
        position <= frame + 9'd1 == pairs ? 5'd15 : 5'd0;
        if (frame == pairs) begin
          run <= 1'b0;
          position <= 5'd0;
          frame <= 9'd0;
        end
      end
    end
  end

  // Read addresses
  // An extension fold reads elements 2m and 2m + 1 of one table, which lie in an even bank and the
  // odd bank beside it. A base fold frame reads f word j and g word j.
  logic [2:0] read_low_bank;
  logic [2:0] read_high_bank;
  logic [7:0] read_low_row;
  logic [7:0] read_high_row;

  always_comb begin
    if (base_pass) begin
      read_low_bank = frame[2:0];
      read_high_bank = {!frame[2], frame[1:0]};
      read_low_row = {3'd0, frame[7:3]};
      read_high_row = 8'd32 + {3'd0, frame[7:3]};
    end else begin
      read_low_bank = {frame[0] ^ slot_index[1], slot_index[0], 1'b0};
      read_high_bank = {frame[0] ^ slot_index[1], slot_index[0], 1'b1};
      read_low_row = {2'd0, frame[6:1]};
      if (read_region_b) begin
        read_low_row = read_low_row + (slot_index[1] ? 8'd128 : 8'd64);
      end else if (slot_index[1]) begin
        read_low_row = read_low_row + 8'd32;
      end
      read_high_row = read_low_row;
    end
  end

  // Operation pipeline
  // The lanes' control registers hold a slot in the cycle before its operand edge.
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       lead;
    logic [1:0] step;
    logic       first;
    logic       fold_last;
    logic       pass_last;
    logic       slot;
  } operation_t;

  operation_t slot_operation;
  operation_t operation [1:3];

  always_comb begin
    slot_operation.valid = slot_fold || slot_zero || slot_lead;
    slot_operation.zero = slot_zero;
    slot_operation.lead = slot_lead;
    slot_operation.step = slot_step;
    slot_operation.first = slot_first;
    slot_operation.fold_last = slot_fold_last;
    slot_operation.pass_last = slot_pass_last;
    slot_operation.slot = !frame[0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      operation[1] <= '0;
      operation[2] <= '0;
      operation[3] <= '0;
    end else begin
      operation[1] <= slot_operation;
      operation[2] <= operation[1];
      operation[3] <= operation[2];
    end
  end

  // Lane control
  logic [7:0] stream_index;
  logic       first_round_last;

  always_ff @(posedge clock) begin
    if (beat_taken) begin
      stream_index <= beat_count;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_valid <= '0;
      lane_from_stream <= '0;
      lane_from_buffer <= '0;
      lane_to_zero <= '0;
      lane_to_lead <= '0;
      lane_first <= '0;
      buffer_read_valid <= 1'b0;
    end else begin
      buffer_read_valid <= operation[3].zero || operation[3].lead;
      for (int c = 0; c < 4; c++) begin
        lane_valid[c] <= operation[3].valid || stream_taken;
        lane_from_stream[c] <= stream_taken;
        lane_from_buffer[c] <= operation[3].zero || operation[3].lead;
        lane_to_zero[c] <= stream_taken ? c % 2 == 0 : operation[3].zero;
        lane_to_lead[c] <= stream_taken ? c % 2 == 1 : operation[3].lead;
        lane_first[c] <= stream_taken ? stream_index == 8'd0 : operation[3].first;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      lane_step[c] <= stream_taken ? 2'd0 : operation[3].step;
    end
    buffer_read_slot <= operation[3].slot;
    buffer_read_lead <= operation[3].lead;
    buffer_read_step <= operation[3].step;
  end

  // Crossbar control
  // R2 loads at the edge before a fold's first operand edge, three cycles after the read address.
  logic [2:1]      read_pending;
  logic [2:1][2:0] read_low_pending;
  logic [2:1][2:0] read_high_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= '0;
      word_load <= '0;
    end else begin
      read_pending[1] <= slot_read;
      read_pending[2] <= read_pending[1];
      word_load <= {4{read_pending[2]}};
    end
  end

  always_ff @(posedge clock) begin
    read_low_pending[1] <= read_low_bank;
    read_high_pending[1] <= read_high_bank;
    read_low_pending[2] <= read_low_pending[1];
    read_high_pending[2] <= read_high_pending[1];
    for (int c = 0; c < 4; c++) begin
      low_select[c] <= 8'd1 << read_low_pending[2];
      high_select[c] <= 8'd1 << read_high_pending[2];
      extension_mode[c] <= !base_pass;
    end
  end

  // Lane enables
  // The gate stays open for twelve edges after the last operand edge. linger is loaded only at
  // that edge, so lane_valid holds the gate open for the edge right after it. Without it a beat
  // after a long stall lost that edge, and round 1 read the sums one product short.
  logic [3:0] linger;

  always_ff @(posedge clock) begin
    if (reset) begin
      linger <= 4'd0;
      lane_enable <= '0;
    end else begin
      if (lane_valid[0]) begin
        linger <= 4'd12;
      end else if (linger != 4'd0) begin
        linger <= linger - 4'd1;
      end
      lane_enable <= {4{stream_taken || challenge_taken || run || lane_valid[0] || linger != 4'd0}};
    end
  end

  // Sum tree selects
  // A fold's sum is complete six cycles after its last operand edge, a pass's leading sum as well.
  // Round 1 adds a cycle for the cross-lane sums.
  logic [7:1] fold_event;
  logic [7:1] pass_event;
  logic [8:1] first_round_event;

  always_ff @(posedge clock) begin
    if (reset) begin
      first_round_last <= 1'b0;
      fold_event <= '0;
      pass_event <= '0;
      first_round_event <= '0;
      take_fold <= 1'b0;
      take_zero <= 1'b0;
      take_lead <= 1'b0;
      take_first_zero <= 1'b0;
      take_first_lead <= 1'b0;
    end else begin
      first_round_last <= stream_taken && stream_index == 8'd255;
      fold_event <= {fold_event[6:1], operation[3].fold_last};
      pass_event <= {pass_event[6:1], operation[3].pass_last};
      first_round_event <= {first_round_event[7:1], first_round_last};
      take_fold <= fold_event[7];
      take_zero <= pass_event[6];
      take_lead <= pass_event[7];
      take_first_zero <= first_round_event[7];
      take_first_lead <= first_round_event[8];
    end
  end

  // Reducer results
  // A result leaves the reducer five cycles after its select.
  logic [5:1] kind_zero;
  logic [5:1] kind_lead;
  logic [4:1] kind_fold;
  logic       fold_result;
  logic       fold_write;
  logic [9:0] fold_count;

  always_ff @(posedge clock) begin
    kind_zero <= {kind_zero[4:1], take_zero || take_first_zero};
    kind_lead <= {kind_lead[4:1], take_lead || take_first_lead};
    kind_fold <= {kind_fold[3:1], take_fold};
  end

  assign fold_result = reduced_valid && !kind_zero[5] && !kind_lead[5];
  assign fold_write = fold_result && !final_pass;
  assign buffer_write = fold_write;
  assign buffer_write_slot = fold_count[2];
  assign buffer_write_index = fold_count[1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      fold_count <= 10'd0;
    end else if (challenge_taken) begin
      fold_count <= 10'd0;
    end else if (fold_result) begin
      fold_count <= fold_count + 10'd1;
    end
  end

  // Write addresses
  // Fold n of a pass is output element 2j + (n mod 2) of table (n div 2) mod 2, with j = n div 4.
  logic [2:0] write_bank;
  logic [7:0] write_row;
  logic       stream_write;
  logic [7:0] stream_write_index;
  logic [2:0] stream_f_bank;
  logic [2:0] stream_g_bank;
  logic [7:0] stream_f_row;
  logic [7:0] stream_g_row;

  always_comb begin
    write_bank = {fold_count[3] ^ fold_count[1], fold_count[2], fold_count[0]};
    write_row = {2'd0, fold_count[9:4]};
    if (write_region_b) begin
      write_row = write_row + (fold_count[1] ? 8'd128 : 8'd64);
    end else if (fold_count[1]) begin
      write_row = write_row + 8'd32;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stream_write <= 1'b0;
    end else begin
      stream_write <= stream_taken;
    end
  end

  always_ff @(posedge clock) begin
    stream_write_index <= stream_index;
  end

  assign stream_f_bank = stream_write_index[2:0];
  assign stream_g_bank = {!stream_write_index[2], stream_write_index[1:0]};
  assign stream_f_row = {3'd0, stream_write_index[7:3]};
  assign stream_g_row = 8'd32 + {3'd0, stream_write_index[7:3]};

  // Bank address registers
  logic [7:0] read_low_hit;
  logic [7:0] read_high_hit;
  logic [7:0] fold_write_hit;
  logic [7:0] f_write_hit;
  logic [7:0] g_write_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_low_hit[b] = slot_read && read_low_bank == 3'(b);
      read_high_hit[b] = slot_read && read_high_bank == 3'(b);
      fold_write_hit[b] = fold_write && write_bank == 3'(b);
      f_write_hit[b] = stream_write && stream_f_bank == 3'(b);
      g_write_hit[b] = stream_write && stream_g_bank == 3'(b);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= read_low_hit | read_high_hit | fold_write_hit | f_write_hit | g_write_hit;
      bank_write <= fold_write_hit | f_write_hit | g_write_hit;
    end
  end

  always_ff @(posedge clock) begin
    bank_bus <= g_write_hit;
    for (int b = 0; b < 8; b++) begin
      if (read_low_hit[b]) begin
        bank_address[b] <= read_low_row;
      end else if (read_high_hit[b]) begin
        bank_address[b] <= read_high_row;
      end else if (fold_write_hit[b]) begin
        bank_address[b] <= write_row;
      end else if (f_write_hit[b]) begin
        bank_address[b] <= stream_f_row;
      end else begin
        bank_address[b] <= stream_g_row;
      end
    end
  end

  // Write bus roots
  always_ff @(posedge clock) begin
    if (stream_write) begin
      write_bus0 <= stream_f_word;
      write_bus1 <= stream_g_word;
    end else if (fold_write) begin
      write_bus0 <= reduced_value;
    end
  end

  // Result queue
  // Two entries are enough, since at most two results are due before the next challenge. The two
  // beats of a round leave the reducer in successive cycles, but g* comes four cycles after f*, so
  // f* waits in the spare entry until g* is one cycle from the reducer's output. The two final
  // beats then go out back to back, and g* is not delayed.
  logic         push;
  logic         push_lead;
  logic         push_last;
  logic         push_wait;
  logic         release_final;
  logic         head_free;
  logic         take_spare;
  logic         take_push;
  logic         to_spare;
  logic         spare_valid;
  logic         spare_waiting;
  logic         spare_lead;
  logic         spare_last;
  logic [127:0] spare_data;

  assign push = reduced_valid && (kind_zero[5] || kind_lead[5] || final_pass);
  assign push_lead = kind_lead[5];
  assign push_last = final_pass && fold_count[0];
  assign push_wait = final_pass && !fold_count[0];
  assign release_final = final_pass && kind_fold[4] && fold_count[0];
  assign head_free = !res_valid || result_accepted;
  assign take_spare = head_free && spare_valid && (!spare_waiting || release_final);
  assign take_push = head_free && !spare_valid && push && !push_wait;
  assign to_spare = push && !take_push;

  always_ff @(posedge clock) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      result_lead <= 1'b0;
      spare_valid <= 1'b0;
      spare_waiting <= 1'b0;
    end else begin
      if (take_spare) begin
        res_valid <= 1'b1;
        res_last <= spare_last;
        result_lead <= spare_lead;
      end else if (take_push) begin
        res_valid <= 1'b1;
        res_last <= push_last;
        result_lead <= push_lead;
      end else if (head_free) begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
        result_lead <= 1'b0;
      end
      if (to_spare) begin
        spare_valid <= 1'b1;
        spare_waiting <= push_wait;
      end else if (take_spare) begin
        spare_valid <= 1'b0;
        spare_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take_spare) begin
      res_data <= spare_data;
    end else if (take_push) begin
      res_data <= reduced_value;
    end
    if (to_spare) begin
      spare_data <= reduced_value;
      spare_lead <= push_lead;
      spare_last <= push_last;
    end
  end

  // Checks
  // Writes still owed to each region: the stream's beats and the folds of a pass are counted when
  // issued and taken off when their write leaves the address registers.
  logic [1:0][4:0] writes_owed;

  always_ff @(posedge clock) begin
    if (reset) begin
      writes_owed <= '0;
    end else begin
      writes_owed[0] <= writes_owed[0]
                      + (stream_taken ? 5'd2 : 5'd0)
                      - (stream_write ? 5'd2 : 5'd0)
                      + {4'd0, slot_fold && slot_first && !final_pass && !write_region_b}
                      - {4'd0, fold_write && !write_region_b};
      writes_owed[1] <= writes_owed[1]
                      + {4'd0, slot_fold && slot_first && !final_pass && write_region_b}
                      - {4'd0, fold_write && write_region_b};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      for (int b = 0; b < 8; b++) begin
        assert ({2'd0, read_low_hit[b]} + {2'd0, read_high_hit[b]} + {2'd0, fold_write_hit[b]}
                + {2'd0, f_write_hit[b]} + {2'd0, g_write_hit[b]} <= 3'd1)
          else $error("bank %0d has two requests in one cycle", b);
      end
      assert (!(slot_read && writes_owed[read_region_b] != 5'd0))
        else $error("read issued before the previous pass's writes reached the banks");
      assert (!(to_spare && spare_valid && !take_spare))
        else $error("result queue overflow");
    end
  end

endmodule
