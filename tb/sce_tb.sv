`timescale 1ns/1ps

module sce_tb;

  localparam logic [31:0] MODULUS = 32'h7800_0001;
  localparam int CASES = 9;
  localparam int BEATS = 256;
  localparam int ROUNDS = 10;
  localparam int RESULTS = 22;
  localparam int HISTORY = 8;
  localparam int SLICE_LIMIT = 11000;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int TAGS = 1024;
  localparam int RECORDS = 64;
  localparam int LAST_BEAT_STALL = 16;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_NONCANONICAL = 12'h00C;
  localparam logic [11:0] ADDRESS_SLICES = 12'h010;
  localparam logic [11:0] ADDRESS_LAST_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h018;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0004;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0040;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] ORDER_TOGETHER = 2'd0;
  localparam logic [1:0] ORDER_ADDRESS_FIRST = 2'd1;
  localparam logic [1:0] ORDER_DATA_FIRST = 2'd2;

  localparam int READ_EXACT = 0;
  localparam int READ_NONCANONICAL = 1;
  localparam int READ_SLICES = 2;
  localparam int READ_CYCLES = 3;
  localparam int READ_STATUS = 4;

  // Ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [255:0] strm_data = '0;
  logic strm_valid = 1'b0;
  logic strm_ready;
  logic [127:0] chal_data = '0;
  logic chal_valid = 1'b0;
  logic chal_ready;
  logic [127:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;

  sce dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .strm_data(strm_data),
    .strm_valid(strm_valid),
    .strm_ready(strm_ready),
    .chal_data(chal_data),
    .chal_valid(chal_valid),
    .chal_ready(chal_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int watchdog_edges = 100000;
  bit finished = 1'b0;

  // Clocks
  real period_ns = 0.8889;
  real drive_delay_ns = 0.2222;
  int edge_num = 0;

  // Edge numbers count core_clk rising edges from 1. The odd ones are also cfg_clk rising edges.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      edge_num = edge_num + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_128();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Test cases
  logic [255:0] stream_words [CASES * BEATS];
  logic [127:0] challenge_words [CASES * ROUNDS];
  logic [127:0] result_words [CASES * RESULTS];
  logic [31:0] noncanonical_counts [CASES];

  function automatic int count_noncanonical(logic [255:0] words, int count);
    int found = 0;
    for (int word = 0; word < count; word++) begin
      if (words[32 * word +: 32] >= MODULUS) found++;
    end
    return found;
  endfunction

  // Failures
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH FAIL %s edge %0d (%0t): %s", test_name, edge_num, $time, message);
    if (error_count >= 3) finish_run();
  endfunction

  // Stream source
  int slice_order [$];
  int stream_position = 0;
  int stream_beat = 0;
  int stream_gap_percent = 0;
  int stream_gap_run = 1;
  int stream_gap_left = 0;
  int stream_parity = -1;
  bit stream_paused = 1'b0;
  bit stream_tail = 1'b0;
  int stream_offer_slice = 0;

  // Challenge source
  int challenge_position = 0;
  int challenge_index = 0;
  int challenge_mode = 0;
  int challenge_delay_limit = 16;
  int challenge_delay = 0;
  bit challenge_early = 1'b1;
  int challenge_ready_cycles = 0;
  bit challenge_hold = 1'b0;
  int challenge_release_edge = 0;

  // Result sink
  int result_ready_percent = 100;
  int result_gap_run = 1;
  int result_gap_left = 0;
  bit result_hold = 1'b0;
  bit result_gate_last = 1'b0;
  int result_release_edge = 0;

  // Reset mirrors
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic cfg_sync_first = 1'b0;
  logic cfg_sync_second = 1'b0;
  bit core_reset_acted = 1'b1;
  bit cfg_reset_acted = 1'b1;
  bit cfg_reset_started = 1'b0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_window_end = 0;
  int cfg_window_end = 0;
  int core_windows = 0;
  int cfg_windows = 0;

  // Engine model
  bit engine_active = 1'b0;
  int engine_slice = 0;
  int beats_taken = 0;
  int challenges_taken = 0;
  int results_taken = 0;
  bit challenge_waiting = 1'b0;
  logic [3:0] round_number = 4'd0;
  int slice_start_edge = 0;
  int slice_waits = 0;
  int last_beat_edge = 0;
  int challenge_rises = 0;
  bit chal_ready_seen = 1'b0;
  int second_beat_edge [ROUNDS + 1];
  int challenge_edge [ROUNDS + 1];
  bit result_hold_pending = 1'b0;
  logic [127:0] held_result = '0;
  bit held_last = 1'b0;
  bit result_follow_pending = 1'b0;
  bit last_beat_presented = 1'b0;
  int last_progress_edge = 0;

  // Completed slices
  int slices_done = 0;
  int completed_case [RECORDS];
  int completed_cycles [RECORDS];
  int completed_span [RECORDS];
  int completed_rises [RECORDS];
  int completed_waits [RECORDS];
  int completed_start [RECORDS];
  string completed_breakdown [RECORDS];
  int completed_passes [RECORDS][ROUNDS + 2];
  logic [31:0] predicted_passes [ROUNDS + 2];

  // Status counters
  // Events join their counters a fixed number of core edges after the edge that takes them.
  localparam int WORDS_DELAY = 2;
  localparam int SLICE_DELAY = 1;
  logic [31:0] noncanonical_model = '0;
  logic [31:0] slices_model = '0;
  logic [31:0] cycles_model = '0;
  int words_at [HISTORY];
  bit slice_end_at [HISTORY];
  logic [31:0] slice_cycles_at [HISTORY];
  logic [3:0] round_at [HISTORY];
  logic [1:0] clear_at [HISTORY];

  // AXI4-Lite model
  bit model_address_held = 1'b0;
  bit model_data_held = 1'b0;
  bit model_response_valid = 1'b0;
  bit model_read_held = 1'b0;
  bit model_read_valid = 1'b0;
  logic [11:0] model_write_address = '0;
  logic [31:0] model_write_data = '0;
  logic [3:0] model_write_strobe = '0;
  logic [1:0] model_write_response = OKAY;
  logic [11:0] model_read_address = '0;
  logic [31:0] model_scratch = '0;
  int read_kind = READ_EXACT;
  logic [31:0] read_exact = '0;
  logic [1:0] read_response = OKAY;
  logic [31:0] read_counter = '0;
  logic [2:0] read_status_flags = '0;
  logic [3:0] read_status_rounds [3];
  bit read_first_check = 1'b0;
  logic [31:0] read_seen = '0;
  int reads_checked = 0;
  int writes_applied = 0;
  int clears_applied = 0;
  int last_read_address_edge = 0;
  int last_write_address_edge = 0;

  // Handshakes at the last edge, for the drivers
  bit stream_taken = 1'b0;
  bit challenge_taken = 1'b0;
  bit result_taken = 1'b0;
  bit address_write_taken = 1'b0;
  bit data_write_taken = 1'b0;
  bit response_write_taken = 1'b0;
  bit address_read_taken = 1'b0;
  bit response_read_taken = 1'b0;
  logic [1:0] response_write_value = '0;
  logic [31:0] response_read_data = '0;
  logic [1:0] response_read_value = '0;

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) begin
      words_at[slot] = 0;
      slice_end_at[slot] = 1'b0;
      slice_cycles_at[slot] = '0;
      round_at[slot] = '0;
      clear_at[slot] = '0;
    end
    for (int round = 0; round <= ROUNDS; round++) begin
      second_beat_edge[round] = 0;
      challenge_edge[round] = 0;
    end
    for (int slot = 0; slot < 3; slot++) read_status_rounds[slot] = '0;
  end

  function automatic logic [31:0] saturate(logic [31:0] value, int increment);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address < 12'h020;
  endfunction

  function automatic bit result_due();
    if (!engine_active || results_taken >= RESULTS) return 1'b0;
    if (results_taken % 2 == 1) return 1'b1;
    if (results_taken == 0) return beats_taken == BEATS;
    return challenges_taken == results_taken / 2;
  endfunction

  function automatic void reset_engine();
    engine_active = 1'b0;
    beats_taken = 0;
    challenges_taken = 0;
    results_taken = 0;
    challenge_waiting = 1'b0;
    round_number = 4'd0;
    result_hold_pending = 1'b0;
    result_follow_pending = 1'b0;
  endfunction

  // Core outputs of the cycle before the coming edge
  function automatic void check_core_outputs();
    if (core_reset_acted) begin
      if (strm_ready) fail("strm_ready high inside the core reset window");
      if (chal_ready) fail("chal_ready high inside the core reset window");
      if (res_valid) fail("res_valid high inside the core reset window");
      return;
    end
    if (strm_ready != (beats_taken < BEATS)) begin
      fail($sformatf("strm_ready: expected %0d seen %0d after %0d beats", beats_taken < BEATS, strm_ready, beats_taken));
    end
    if (chal_ready != challenge_waiting) begin
      fail($sformatf("chal_ready: expected %0d seen %0d (round %0d, beat %0d)", challenge_waiting, chal_ready, challenges_taken + 1, results_taken));
    end
    if (result_hold_pending) begin
      if (!res_valid) fail($sformatf("res_valid dropped before res_ready on beat %0d", results_taken));
      else if (res_data != held_result) fail($sformatf("res_data changed while held: expected %032h seen %032h", held_result, res_data));
      else if (res_last != held_last) fail($sformatf("res_last changed while held: expected %0d seen %0d", held_last, res_last));
    end
    if (result_follow_pending && !res_valid) begin
      fail($sformatf("res_valid: expected 1 seen 0, beat %0d must follow in the cycle after beat %0d", results_taken, results_taken - 1));
    end
    if (res_valid) begin
      if (!result_due()) fail($sformatf("res_valid high with no result due (beat %0d, beats %0d, challenges %0d)", results_taken, beats_taken, challenges_taken));
      else if (res_last != (results_taken == RESULTS - 1)) fail($sformatf("res_last: expected %0d seen %0d on beat %0d", results_taken == RESULTS - 1, res_last, results_taken));
    end
  endfunction

  function automatic string breakdown(int last_edge);
    string text;
    int handoff = 0;
    text = $sformatf("rounds %0d", second_beat_edge[1] - slice_start_edge + 1);
    for (int round = 2; round <= ROUNDS; round++) begin
      text = {text, $sformatf(" %0d", second_beat_edge[round] - challenge_edge[round - 1])};
    end
    for (int round = 1; round <= ROUNDS; round++) handoff += challenge_edge[round] - second_beat_edge[round];
    text = {text, $sformatf(", final %0d, challenge hand-off %0d of which waits %0d", last_edge - challenge_edge[ROUNDS], handoff, slice_waits)};
    return text;
  endfunction

  function automatic void finish_slice(int coming, output logic [31:0] count);
    count = 32'(coming - slice_start_edge + 1 - slice_waits);
    if (slices_done < RECORDS) begin
      completed_case[slices_done] = engine_slice;
      completed_cycles[slices_done] = int'(count);
      completed_span[slices_done] = last_beat_edge - slice_start_edge;
      completed_rises[slices_done] = challenge_rises;
      completed_waits[slices_done] = slice_waits;
      completed_start[slices_done] = slice_start_edge;
      completed_breakdown[slices_done] = breakdown(coming);
      completed_passes[slices_done][0] = second_beat_edge[1] - slice_start_edge + 1;
      for (int round = 2; round <= ROUNDS; round++) completed_passes[slices_done][round - 1] = second_beat_edge[round] - challenge_edge[round - 1];
      completed_passes[slices_done][ROUNDS] = coming - challenge_edge[ROUNDS];
      completed_passes[slices_done][ROUNDS + 1] = 0;
      for (int round = 1; round <= ROUNDS; round++) completed_passes[slices_done][ROUNDS + 1] += challenge_edge[round] - second_beat_edge[round];
    end
    slices_done++;
  endfunction

  function automatic void core_monitor(int coming);
    int slot;
    bit acts;
    int stream_increment;
    int challenge_increment;
    bit slice_end;
    logic [31:0] slice_count;
    logic [1:0] clear_bits;
    int taken_beat;
    int increment;
    bit ended;

    slot = coming % HISTORY;
    stream_increment = 0;
    challenge_increment = 0;
    slice_end = 1'b0;
    slice_count = '0;
    clear_bits = clear_at[slot];
    clear_at[slot] = 2'b00;
    taken_beat = -1;

    acts = !core_sync_second;
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;
    if (coming >= 4) core_checking = 1'b1;

    if (core_checking) check_core_outputs();

    stream_taken = strm_valid && strm_ready;
    challenge_taken = chal_valid && chal_ready;
    result_taken = res_valid && res_ready;

    if (acts) begin
      if (!core_reset_acted) core_windows++;
      reset_engine();
    end else begin
      if (core_reset_acted) core_window_end = coming;
      if (core_checking) begin
        if (engine_active && chal_ready && !chal_valid) slice_waits++;
        if (engine_active && chal_ready && !chal_ready_seen) challenge_rises++;
        if (stream_taken) begin
          if (beats_taken == 0) begin
            engine_active = 1'b1;
            engine_slice = stream_offer_slice;
            slice_start_edge = coming;
            slice_waits = 0;
            challenge_rises = 0;
            round_number = 4'd1;
          end
          if (beats_taken == BEATS - 1) last_beat_edge = coming;
          stream_increment = count_noncanonical(strm_data, 8);
          beats_taken++;
          last_progress_edge = coming;
        end
        if (challenge_taken) begin
          challenge_increment = count_noncanonical({128'b0, chal_data}, 4);
          if (engine_active && challenges_taken < ROUNDS) begin
            challenges_taken++;
            challenge_edge[challenges_taken] = coming;
            round_number = 4'(challenges_taken + 1);
          end
          challenge_waiting = 1'b0;
          last_progress_edge = coming;
        end
        if (result_taken) begin
          last_progress_edge = coming;
          if (!engine_active || results_taken >= RESULTS) begin
            fail("result beat taken with no slice in progress");
          end else begin
            logic [127:0] expected;
            expected = result_words[engine_slice * RESULTS + results_taken];
            if (res_data != expected) begin
              fail($sformatf("res_data beat %0d of case %0d: expected %032h seen %032h", results_taken, engine_slice, expected, res_data));
            end
            taken_beat = results_taken;
            if (results_taken % 2 == 1 && results_taken < RESULTS - 1) begin
              challenge_waiting = 1'b1;
              second_beat_edge[(results_taken + 1) / 2] = coming;
            end
            results_taken++;
            if (results_taken == RESULTS) begin
              finish_slice(coming, slice_count);
              slice_end = 1'b1;
              reset_engine();
            end
          end
        end
      end
    end

    result_hold_pending = !acts && core_checking && res_valid && !res_ready;
    held_result = res_data;
    held_last = res_last;
    result_follow_pending = !acts && taken_beat >= 0 && taken_beat % 2 == 0;
    chal_ready_seen = chal_ready;
    last_beat_presented = res_valid && res_last;

    words_at[slot] = stream_increment + challenge_increment;
    slice_end_at[slot] = slice_end;
    slice_cycles_at[slot] = slice_count;
    // A clear at this edge keeps exactly the events that join at it
    increment = words_at[(coming + HISTORY - WORDS_DELAY) % HISTORY];
    ended = slice_end_at[(coming + HISTORY - SLICE_DELAY) % HISTORY];
    if (acts) noncanonical_model = '0;
    else if (clear_bits[0]) noncanonical_model = 32'(increment);
    else noncanonical_model = saturate(noncanonical_model, increment);
    if (acts) slices_model = '0;
    else if (clear_bits[1]) slices_model = ended ? 32'd1 : 32'd0;
    else if (ended) slices_model = slices_model + 32'd1;
    if (acts) cycles_model = '0;
    else if (ended) cycles_model = slice_cycles_at[(coming + HISTORY - SLICE_DELAY) % HISTORY];
    if (acts) begin
      for (int old = 0; old < HISTORY; old++) begin
        words_at[old] = 0;
        slice_end_at[old] = 1'b0;
      end
    end
    if (!acts && clear_bits != 2'b00) clears_applied++;
    round_at[slot] = round_number;
    core_reset_acted = acts;

    if (coming > watchdog_edges) begin
      fail($sformatf("watchdog: %0d edges", watchdog_edges));
      finish_run();
    end
    if (core_checking && coming - last_progress_edge > PROGRESS_LIMIT) begin
      fail($sformatf("no core handshake for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  endfunction

  function automatic string counter_name(int kind);
    case (kind)
      READ_NONCANONICAL: return "NONCANONICAL";
      READ_SLICES: return "SLICES";
      default: return "LAST_CYCLES";
    endcase
  endfunction

  // cfg outputs of the cfg cycle before the coming edge
  function automatic void check_read_data();
    if (axil_rresp != read_response) begin
      fail($sformatf("rresp for address %03h: expected %0d seen %0d", model_read_address, read_response, axil_rresp));
    end
    if (!read_first_check) begin
      if (axil_rdata != read_seen) fail($sformatf("rdata changed while rvalid held: expected %08h seen %08h", read_seen, axil_rdata));
      return;
    end
    read_first_check = 1'b0;
    read_seen = axil_rdata;
    reads_checked++;
    case (read_kind)
      READ_NONCANONICAL, READ_SLICES, READ_CYCLES: begin
        if (axil_rdata != read_counter) fail($sformatf("%s read: expected %0d seen %0d", counter_name(read_kind), read_counter, axil_rdata));
      end
      READ_STATUS: begin
        bit round_ok;
        round_ok = axil_rdata[3:0] == read_status_rounds[0] || axil_rdata[3:0] == read_status_rounds[1] || axil_rdata[3:0] == read_status_rounds[2];
        if (axil_rdata[31:7] != '0 || axil_rdata[6:4] != read_status_flags || !round_ok) begin
          fail($sformatf("STATUS read: expected %08h seen %08h", {25'b0, read_status_flags, read_status_rounds[0]}, axil_rdata));
        end
      end
      default: begin
        if (axil_rdata != read_exact) fail($sformatf("rdata for address %03h: expected %08h seen %08h", model_read_address, read_exact, axil_rdata));
      end
    endcase
  endfunction

  function automatic void check_cfg_outputs();
    bit address_ready;
    bit data_ready;
    bit read_ready;
    if (cfg_reset_acted) begin
      if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid high inside the cfg reset window (aw %0d w %0d b %0d ar %0d r %0d)", axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
      return;
    end
    address_ready = !(model_address_held || model_response_valid);
    data_ready = !(model_data_held || model_response_valid);
    read_ready = !(model_read_held || model_read_valid);
    if (axil_awready != address_ready) fail($sformatf("axil_awready: expected %0d seen %0d", address_ready, axil_awready));
    if (axil_wready != data_ready) fail($sformatf("axil_wready: expected %0d seen %0d", data_ready, axil_wready));
    if (axil_arready != read_ready) fail($sformatf("axil_arready: expected %0d seen %0d", read_ready, axil_arready));
    if (axil_bvalid != model_response_valid) fail($sformatf("axil_bvalid: expected %0d seen %0d", model_response_valid, axil_bvalid));
    if (axil_rvalid != model_read_valid) fail($sformatf("axil_rvalid: expected %0d seen %0d", model_read_valid, axil_rvalid));
    if (axil_bvalid && model_response_valid && axil_bresp != model_write_response) begin
      fail($sformatf("bresp for address %03h: expected %0d seen %0d", model_write_address, model_write_response, axil_bresp));
    end
    if (axil_rvalid && model_read_valid) check_read_data();
  endfunction

  function automatic void prepare_read(int coming, logic [11:0] address);
    read_kind = READ_EXACT;
    read_exact = '0;
    read_response = address_mapped(address) ? OKAY : SLVERR;
    if (address_mapped(address)) begin
      case (address)
        ADDRESS_ID: read_exact = ID_VALUE;
        ADDRESS_CONFIG: read_exact = CONFIG_VALUE;
        ADDRESS_SCRATCH: read_exact = model_scratch;
        ADDRESS_STATUS: begin
          read_kind = READ_STATUS;
          read_status_flags = {strm_ready, res_valid, chal_ready};
          for (int back = 0; back < 3; back++) read_status_rounds[back] = round_at[(coming - 1 - back) % HISTORY];
        end
        ADDRESS_NONCANONICAL: begin
          read_kind = READ_NONCANONICAL;
          read_counter = noncanonical_model;
        end
        ADDRESS_SLICES: begin
          read_kind = READ_SLICES;
          read_counter = slices_model;
        end
        ADDRESS_LAST_CYCLES: begin
          read_kind = READ_CYCLES;
          read_counter = cycles_model;
        end
        default: read_exact = '0;
      endcase
    end
  endfunction

  function automatic void apply_write(int coming);
    writes_applied++;
    model_write_response = address_mapped(model_write_address) ? OKAY : SLVERR;
    if (model_write_address == ADDRESS_SCRATCH) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (model_write_strobe[lane]) model_scratch[8 * lane +: 8] = model_write_data[8 * lane +: 8];
      end
    end
    if (model_write_address == ADDRESS_CLEAR && model_write_strobe[0]) begin
      clear_at[(coming + 2) % HISTORY] = clear_at[(coming + 2) % HISTORY] | model_write_data[1:0];
    end
  endfunction

  function automatic void cfg_monitor(int coming);
    bit acts;
    acts = !cfg_sync_second;
    cfg_sync_second = cfg_sync_first;
    cfg_sync_first = cfg_rst_n;
    if (coming >= 7) cfg_checking = 1'b1;

    if (cfg_checking) check_cfg_outputs();

    address_write_taken = axil_awvalid && axil_awready;
    data_write_taken = axil_wvalid && axil_wready;
    response_write_taken = axil_bvalid && axil_bready;
    address_read_taken = axil_arvalid && axil_arready;
    response_read_taken = axil_rvalid && axil_rready;
    response_write_value = axil_bresp;
    response_read_data = axil_rdata;
    response_read_value = axil_rresp;

    cfg_reset_started = acts && !cfg_reset_acted;
    if (acts) begin
      if (!cfg_reset_acted) cfg_windows++;
      model_address_held = 1'b0;
      model_data_held = 1'b0;
      model_response_valid = 1'b0;
      model_read_held = 1'b0;
      model_read_valid = 1'b0;
      model_scratch = '0;
    end else begin
      if (cfg_reset_acted) cfg_window_end = coming;
      if (cfg_checking) begin
        if (model_read_held) begin
          prepare_read(coming, model_read_address);
          model_read_held = 1'b0;
          model_read_valid = 1'b1;
          read_first_check = 1'b1;
        end else begin
          if (address_read_taken) begin
            model_read_held = 1'b1;
            model_read_address = axil_araddr;
            last_read_address_edge = coming;
          end
          if (response_read_taken) model_read_valid = 1'b0;
        end
        if (model_address_held && model_data_held) begin
          apply_write(coming);
          model_address_held = 1'b0;
          model_data_held = 1'b0;
          model_response_valid = 1'b1;
        end else begin
          if (address_write_taken) begin
            model_address_held = 1'b1;
            model_write_address = axil_awaddr;
            last_write_address_edge = coming;
          end
          if (data_write_taken) begin
            model_data_held = 1'b1;
            model_write_data = axil_wdata;
            model_write_strobe = axil_wstrb;
          end
          if (response_write_taken) model_response_valid = 1'b0;
        end
      end
    end
    cfg_reset_acted = acts;
  endfunction

  // Both monitors look at the ports half a core cycle before each edge. The cfg part goes first
  // so that a read samples the core state that stands at its edge.
  always @(negedge core_clk) begin
    if (!finished) begin
      if (cfg_clk == 1'b0) cfg_monitor(edge_num + 1);
      core_monitor(edge_num + 1);
    end
  end

  function automatic void pick_challenge_delay();
    challenge_ready_cycles = 0;
    challenge_early = challenge_mode == 0 || random_below(4) == 0;
    challenge_delay = random_below(challenge_delay_limit);
  endfunction

  function automatic void drive_stream();
    bit offer;
    int slice;
    if (core_reset_acted) stream_beat = 0;
    else if (stream_taken) begin
      stream_beat++;
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_position++;
      end
    end
    if (slice_order.size() == 0) begin
      strm_valid = 1'b0;
      return;
    end
    slice = stream_position < slice_order.size() ? slice_order[stream_position] : slice_order[0];
    offer = !stream_paused && (stream_position < slice_order.size() || stream_tail);
    if (stream_gap_left > 0) begin
      stream_gap_left--;
      offer = 1'b0;
    end else if (stream_gap_percent > 0 && random_below(100) < stream_gap_percent) begin
      stream_gap_left = random_below(stream_gap_run);
      offer = 1'b0;
    end
    if (stream_parity >= 0 && (edge_num + 1) % 2 != stream_parity) offer = 1'b0;
    stream_offer_slice = slice;
    strm_valid = offer;
    strm_data = offer ? stream_words[slice * BEATS + stream_beat] : {random_128(), random_128()};
  endfunction

  function automatic void drive_challenge();
    bit offer;
    if (core_reset_acted) begin
      challenge_position = stream_position;
      challenge_index = 0;
      pick_challenge_delay();
    end else if (challenge_taken) begin
      challenge_index++;
      if (challenge_index == ROUNDS) begin
        challenge_index = 0;
        challenge_position++;
      end
      pick_challenge_delay();
    end
    if (chal_ready) challenge_ready_cycles++;
    offer = challenge_position < slice_order.size() && (challenge_early || challenge_ready_cycles > challenge_delay) && !challenge_hold;
    if (edge_num + 1 < challenge_release_edge) offer = 1'b0;
    chal_valid = offer;
    chal_data = offer ? challenge_words[slice_order[challenge_position] * ROUNDS + challenge_index] : random_128();
  endfunction

  function automatic void drive_result();
    bit ready;
    ready = 1'b1;
    if (result_gap_left > 0) begin
      result_gap_left--;
      ready = 1'b0;
    end else if (result_ready_percent < 100 && random_below(100) >= result_ready_percent) begin
      result_gap_left = random_below(result_gap_run);
      ready = 1'b0;
    end
    if (result_hold) ready = 1'b0;
    if (result_gate_last && res_valid && res_last) ready = edge_num + 1 >= result_release_edge;
    res_ready = ready;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      #(drive_delay_ns);
      if (!finished) begin
        drive_stream();
        drive_challenge();
        drive_result();
      end
    end
  end

  // AXI4-Lite manager
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] order;
    logic [7:0] gap;
    logic [7:0] delay;
    logic [31:0] start;
    logic [31:0] tag;
  } request_t;

  request_t write_queue [$];
  request_t read_queue [$];
  int write_tag = 0;
  int write_done = 0;
  int read_tag = 0;
  int read_done = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  logic [1:0] write_response_by_tag [TAGS];
  logic [31:0] read_data_by_tag [TAGS];
  logic [1:0] read_response_by_tag [TAGS];

  // A cfg reset resets the manager with the slave: the request in flight and those queued
  // before the reset are dropped, and requests queued later wait through the window. Nothing
  // starts before the first reset has acted, since the slave's outputs mean nothing until then.
  initial begin
    request_t current;
    bit address_done;
    bit data_done;
    int gap_count;
    int delay_count;
    current = '0;
    address_done = 1'b0;
    data_done = 1'b0;
    gap_count = 0;
    delay_count = 0;
    forever begin
      @(posedge cfg_clk);
      #(drive_delay_ns);
      if (cfg_reset_started) begin
        write_busy = 1'b0;
        write_queue.delete();
        write_done = write_tag;
      end else if (write_busy) begin
        if (address_write_taken) address_done = 1'b1;
        if (data_write_taken) data_done = 1'b1;
        if (response_write_taken && address_done && data_done) begin
          write_response_by_tag[current.tag % TAGS] = response_write_value;
          write_done = int'(current.tag);
          write_busy = 1'b0;
        end
      end
      if (!write_busy && !cfg_reset_acted && write_queue.size() > 0 && edge_num + 2 >= int'(write_queue[0].start)) begin
        current = write_queue.pop_front();
        write_busy = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        gap_count = 0;
        delay_count = 0;
      end
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b1;
      if (write_busy) begin
        case (current.order)
          ORDER_ADDRESS_FIRST: begin
            if (address_done) gap_count++;
            axil_awvalid = !address_done;
            axil_wvalid = address_done && !data_done && gap_count > int'(current.gap);
          end
          ORDER_DATA_FIRST: begin
            if (data_done) gap_count++;
            axil_wvalid = !data_done;
            axil_awvalid = data_done && !address_done && gap_count > int'(current.gap);
          end
          default: begin
            axil_awvalid = !address_done;
            axil_wvalid = !data_done;
          end
        endcase
        if (address_done && data_done) begin
          if (axil_bvalid) delay_count++;
          axil_bready = delay_count > int'(current.delay);
        end
      end
      axil_awaddr = axil_awvalid ? current.address : 12'(random_word());
      axil_wdata = axil_wvalid ? current.data : random_word();
      axil_wstrb = axil_wvalid ? current.strobe : 4'(random_word());
    end
  end

  initial begin
    request_t current;
    bit address_done;
    int delay_count;
    current = '0;
    address_done = 1'b0;
    delay_count = 0;
    forever begin
      @(posedge cfg_clk);
      #(drive_delay_ns);
      if (cfg_reset_started) begin
        read_busy = 1'b0;
        read_queue.delete();
        read_done = read_tag;
      end else if (read_busy) begin
        if (address_read_taken) address_done = 1'b1;
        if (response_read_taken && address_done) begin
          read_data_by_tag[current.tag % TAGS] = response_read_data;
          read_response_by_tag[current.tag % TAGS] = response_read_value;
          read_done = int'(current.tag);
          read_busy = 1'b0;
        end
      end
      if (!read_busy && !cfg_reset_acted && read_queue.size() > 0 && edge_num + 2 >= int'(read_queue[0].start)) begin
        current = read_queue.pop_front();
        read_busy = 1'b1;
        address_done = 1'b0;
        delay_count = 0;
      end
      axil_arvalid = read_busy && !address_done;
      axil_rready = 1'b1;
      if (read_busy && address_done) begin
        if (axil_rvalid) delay_count++;
        axil_rready = delay_count > int'(current.delay);
      end
      axil_araddr = axil_arvalid ? current.address : 12'(random_word());
    end
  end

  function automatic int queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] order, int gap, int delay, int start);
    request_t request;
    write_tag++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.gap = 8'(gap);
    request.delay = 8'(delay);
    request.start = 32'(start);
    request.tag = 32'(write_tag);
    write_queue.push_back(request);
    return write_tag;
  endfunction

  function automatic int queue_read(logic [11:0] address, int delay, int start);
    request_t request;
    read_tag++;
    request = '0;
    request.address = address;
    request.delay = 8'(delay);
    request.start = 32'(start);
    request.tag = 32'(read_tag);
    read_queue.push_back(request);
    return read_tag;
  endfunction

  // Background traffic
  bit background_reads = 1'b0;
  bit background_writes = 1'b0;
  bit background_clears = 1'b0;
  bit background_errors = 1'b0;
  logic [11:0] background_read_address = ADDRESS_STATUS;

  function automatic logic [11:0] random_address(bit errors);
    int pick;
    pick = random_below(errors ? 10 : 8);
    if (pick < 8) return 12'(4 * pick);
    if (pick == 8) return 12'(4 * random_below(8) + random_range(1, 3));
    return 12'(random_range(8, 1023) * 4);
  endfunction

  function automatic int random_delay();
    return random_below(4) == 0 ? random_range(1, 12) : 0;
  endfunction

  function automatic void queue_random_read();
    logic [11:0] address;
    case (random_below(8))
      0, 1: address = ADDRESS_STATUS;
      2: address = ADDRESS_NONCANONICAL;
      3: address = ADDRESS_SLICES;
      4: address = ADDRESS_LAST_CYCLES;
      5: address = background_read_address;
      default: address = random_address(background_errors);
    endcase
    void'(queue_read(address, random_delay(), 0));
  endfunction

  function automatic void queue_random_write();
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int pick;
    pick = random_below(10);
    data = random_word();
    strobe = 4'(random_word());
    if (pick < 5) address = ADDRESS_SCRATCH;
    else if (pick < 7 && background_clears) address = ADDRESS_CLEAR;
    else if (pick < 8) address = 12'(4 * random_below(6));
    else address = random_address(background_errors);
    void'(queue_write(address, data, strobe, 2'(random_below(3)), random_below(4), random_delay(), 0));
  endfunction

  initial begin
    forever begin
      @(posedge cfg_clk);
      #(drive_delay_ns / 2.0);
      if (!finished) begin
        if (background_reads && read_queue.size() == 0 && !read_busy && random_below(3) == 0) queue_random_read();
        if (background_writes && write_queue.size() == 0 && !write_busy && random_below(6) == 0) queue_random_write();
      end
    end
  end

  // Reset pins
  bit reset_planned = 1'b0;
  bit reset_busy = 1'b0;
  int reset_plan_edge = 0;
  bit reset_plan_core = 1'b0;
  bit reset_plan_cfg = 1'b0;
  int reset_plan_core_cycles = 4;
  int reset_plan_cfg_cycles = 8;
  real reset_plan_offset = 0.2;

  // The pins move early in a core cycle, well before its falling edge, so the monitors see the
  // value that the next edge samples.
  initial begin
    forever begin
      @(posedge core_clk);
      if (reset_planned && edge_num >= reset_plan_edge - 1) begin
        reset_planned = 1'b0;
        reset_busy = 1'b1;
        #(reset_plan_offset);
        if (reset_plan_core) core_rst_n = 1'b0;
        if (reset_plan_cfg) cfg_rst_n = 1'b0;
        if (reset_plan_core && reset_plan_cfg) begin
          if (reset_plan_core_cycles <= reset_plan_cfg_cycles) begin
            #(period_ns * reset_plan_core_cycles);
            core_rst_n = 1'b1;
            if (reset_plan_cfg_cycles > reset_plan_core_cycles) #(period_ns * (reset_plan_cfg_cycles - reset_plan_core_cycles));
            cfg_rst_n = 1'b1;
          end else begin
            #(period_ns * reset_plan_cfg_cycles);
            cfg_rst_n = 1'b1;
            #(period_ns * (reset_plan_core_cycles - reset_plan_cfg_cycles));
            core_rst_n = 1'b1;
          end
        end else if (reset_plan_core) begin
          #(period_ns * reset_plan_core_cycles);
          core_rst_n = 1'b1;
        end else begin
          #(period_ns * reset_plan_cfg_cycles);
          cfg_rst_n = 1'b1;
        end
        reset_busy = 1'b0;
      end
    end
  end

  // Test steps run a little after each edge, ahead of the drivers.
  task automatic step();
    @(posedge core_clk);
    #(drive_delay_ns / 2.0);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic wait_slices(int count);
    while (slices_done < count) step();
  endtask

  function automatic void plan_reset(bit core, bit cfg, int fall_edge, int core_cycles, int cfg_cycles);
    reset_plan_core = core;
    reset_plan_cfg = cfg;
    reset_plan_edge = fall_edge;
    reset_plan_core_cycles = core_cycles;
    reset_plan_cfg_cycles = cfg_cycles;
    reset_plan_offset = period_ns * (0.05 + 0.01 * random_below(21));
    reset_planned = 1'b1;
  endfunction

  task automatic wait_out_of_reset();
    while (reset_planned || reset_busy || !core_rst_n || !cfg_rst_n || core_reset_acted || cfg_reset_acted || !core_sync_second || !cfg_sync_second) step();
  endtask

  task automatic release_resets();
    steps(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    steps(2);
  endtask

  task automatic wait_axi_idle();
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_busy || read_busy || model_address_held || model_data_held || model_response_valid || model_read_held || model_read_valid) step();
  endtask

  task automatic write_blocking(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] order, int gap, int delay, output logic [1:0] response);
    int tag;
    tag = queue_write(address, data, strobe, order, gap, delay, 0);
    while (write_done < tag) step();
    response = write_response_by_tag[tag % TAGS];
  endtask

  task automatic read_blocking(logic [11:0] address, int delay, output logic [31:0] data, output logic [1:0] response);
    int tag;
    tag = queue_read(address, delay, 0);
    while (read_done < tag) step();
    data = read_data_by_tag[tag % TAGS];
    response = read_response_by_tag[tag % TAGS];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response, string what);
    logic [31:0] data;
    logic [1:0] response;
    read_blocking(address, random_delay(), data, response);
    if (data != expected || response != expected_response) begin
      fail($sformatf("%s: read %03h expected %08h/%0d seen %08h/%0d", what, address, expected, expected_response, data, response));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response, string what);
    logic [1:0] response;
    write_blocking(address, data, strobe, 2'(random_below(3)), random_below(6), random_delay(), response);
    if (response != expected_response) fail($sformatf("%s: write %03h expected response %0d seen %0d", what, address, expected_response, response));
  endtask

  function automatic int next_cfg_edge(int after);
    return after % 2 == 1 ? after : after + 1;
  endfunction

  // A CLEAR bit 1 write that the core applies at edge C, with g* taken at C + offset. The write
  // takes effect at the cfg edge after start and the core applies it two core edges later.
  task automatic clear_meets_slice_end(int offset);
    int done_before;
    int start;
    int clear_edge;
    done_before = slices_done;
    result_gate_last = 1'b1;
    result_release_edge = 32'h7FFF_FFFF;
    while (!(last_beat_presented && engine_active && results_taken == RESULTS - 1)) step();
    background_reads = 1'b0;
    background_writes = 1'b0;
    wait_axi_idle();
    start = next_cfg_edge(edge_num + 6);
    clear_edge = start + 4;
    void'(queue_write(ADDRESS_CLEAR, 32'h0000_0002, 4'b0001, ORDER_TOGETHER, 0, 0, start));
    result_release_edge = clear_edge + offset;
    void'(queue_read(ADDRESS_SLICES, 0, next_cfg_edge(result_release_edge - 2 + random_below(4))));
    void'(queue_read(ADDRESS_LAST_CYCLES, 0, 0));
    while (slices_done == done_before) step();
    result_gate_last = 1'b0;
    if (completed_start[done_before] + completed_cycles[done_before] + completed_waits[done_before] - 1 != clear_edge + offset) begin
      fail($sformatf("g* taken off the planned edge %0d", clear_edge + offset));
    end
    wait_axi_idle();

    // g* joins SLICES one edge after it is taken
    expect_read(ADDRESS_SLICES, offset >= -1 ? 32'd1 : 32'd0, OKAY, $sformatf("SLICES after a clear with g* taken at C + (%0d)", offset));
  endtask

  // A CLEAR bit 0 write that the core applies at edge C, with a challenge of the given number of
  // non-canonical coefficients taken at C + offset. Call it while the engine is not yet waiting.
  task automatic clear_meets_challenge(int offset, int words);
    int start;
    int clear_edge;
    int taken;
    challenge_hold = 1'b1;
    while (!chal_ready) step();
    background_reads = 1'b0;
    background_writes = 1'b0;
    wait_axi_idle();
    start = next_cfg_edge(edge_num + 6);
    clear_edge = start + 4;
    void'(queue_write(ADDRESS_CLEAR, 32'h0000_0001, 4'b0001, ORDER_TOGETHER, 0, 0, start));
    challenge_release_edge = clear_edge + offset;
    challenge_hold = 1'b0;
    taken = challenges_taken;
    while (challenges_taken == taken) step();
    if (challenge_edge[challenges_taken] != clear_edge + offset) begin
      fail($sformatf("challenge taken at edge %0d, planned %0d", challenge_edge[challenges_taken], clear_edge + offset));
    end
    wait_axi_idle();

    // Its words join NONCANONICAL two edges after it is taken
    expect_read(ADDRESS_NONCANONICAL, offset >= -2 ? 32'(words) : 32'd0, OKAY, $sformatf("NONCANONICAL after a clear with a challenge taken at C + (%0d)", offset));
  endtask

  function automatic void report_counts();
    $display("checked %0d reads, %0d writes, %0d clears, %0d core and %0d cfg reset windows, %0d slices", reads_checked, writes_applied, clears_applied, core_windows, cfg_windows, slices_done);
  endfunction

  function automatic void report_slice(int index);
    $display("slice %0d case %0d: %0d cycles, %s", index, completed_case[index], completed_cycles[index], completed_breakdown[index]);
  endfunction

  // workload
  task automatic run_workload();
    logic [31:0] data;
    logic [1:0] response;
    int largest;
    watchdog_edges = CASES * SLICE_LIMIT + 4000;
    for (int slice = 0; slice < CASES; slice++) slice_order.push_back(slice);
    stream_tail = 1'b1;
    challenge_mode = 0;
    background_reads = 1'b1;
    release_resets();
    for (int slice = 0; slice < CASES; slice++) begin
      wait_slices(slice + 1);
      read_blocking(ADDRESS_LAST_CYCLES, 0, data, response);
      if (data != 32'(completed_cycles[slice])) fail($sformatf("LAST_CYCLES after slice %0d: expected %0d seen %0d", slice, completed_cycles[slice], data));
      read_blocking(ADDRESS_SLICES, 0, data, response);
      if (data != 32'(slice + 1)) fail($sformatf("SLICES after slice %0d: expected %0d seen %0d", slice, slice + 1, data));
    end
    largest = 0;
    for (int slice = 0; slice < CASES; slice++) begin
      report_slice(slice);
      if (completed_span[slice] != BEATS - 1) fail($sformatf("slice %0d took its beats over %0d edges", slice, completed_span[slice] + 1));
      if (completed_rises[slice] != ROUNDS) fail($sformatf("slice %0d: chal_ready rose %0d times", slice, completed_rises[slice]));
      if (completed_waits[slice] != 0) fail($sformatf("slice %0d: %0d challenge waits", slice, completed_waits[slice]));
      if (completed_cycles[slice] > SLICE_LIMIT) fail($sformatf("slice %0d takes %0d cycles, over %0d", slice, completed_cycles[slice], SLICE_LIMIT));
      if (completed_cycles[slice] > largest) largest = completed_cycles[slice];
    end
    // Every pass against the model's prediction
    for (int slice = 0; slice < CASES; slice++) begin
      for (int pass = 0; pass < ROUNDS + 2; pass++) begin
        if (completed_passes[slice][pass] != int'(predicted_passes[pass])) begin
          fail($sformatf("slice %0d pass %0d: %0d cycles, the model predicts %0d", slice, pass + 1, completed_passes[slice][pass], predicted_passes[pass]));
        end
      end
    end
    $display("model predicts rounds %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, final %0d, challenge hand-off %0d", predicted_passes[0], predicted_passes[1], predicted_passes[2], predicted_passes[3], predicted_passes[4], predicted_passes[5], predicted_passes[6], predicted_passes[7], predicted_passes[8], predicted_passes[9], predicted_passes[10], predicted_passes[11]);
    $display("FIGURE slice_cycles %0d", largest);
  endtask

  // stalls
  task automatic run_stalls();
    int first;
    int second;
    watchdog_edges = 3 * SLICE_LIMIT + 20000;
    first = random_below(CASES);
    second = (first + 1 + random_below(CASES - 1)) % CASES;
    slice_order = '{first, second};
    stream_gap_percent = random_range(15, 60);
    stream_gap_run = seed % 2 == 0 ? 12 : 1;
    result_ready_percent = random_range(25, 80);
    result_gap_run = seed % 2 == 0 ? 1 : 10;
    challenge_mode = 1;
    background_reads = 1'b1;
    background_writes = 1'b1;
    background_errors = 1'b1;
    $display("stalls: cases %0d and %0d, stream gaps %0d%%, res_ready %0d%%", first, second, stream_gap_percent, result_ready_percent);
    release_resets();
    clear_meets_slice_end(0);
    background_reads = 1'b1;
    background_writes = 1'b1;
    clear_meets_slice_end(random_range(-2, 1));
    for (int slice = 0; slice < 2; slice++) report_slice(slice);
  endtask

  // challenge delays
  task automatic run_challenge();
    logic [31:0] data;
    logic [1:0] response;
    int slice;
    watchdog_edges = 2 * SLICE_LIMIT + 12000;
    slice = random_below(CASES);
    slice_order = '{slice, slice};
    challenge_mode = 0;
    challenge_delay_limit = 40;
    background_reads = 1'b1;
    release_resets();
    wait_slices(1);
    challenge_mode = 1;
    pick_challenge_delay();
    read_blocking(ADDRESS_LAST_CYCLES, 0, data, response);
    if (data != 32'(completed_cycles[0])) fail($sformatf("LAST_CYCLES: expected %0d seen %0d", completed_cycles[0], data));
    wait_slices(2);
    read_blocking(ADDRESS_LAST_CYCLES, 0, data, response);
    if (data != 32'(completed_cycles[1])) fail($sformatf("LAST_CYCLES: expected %0d seen %0d", completed_cycles[1], data));
    for (int index = 0; index < 2; index++) begin
      report_slice(index);
      if (completed_rises[index] != ROUNDS) fail($sformatf("slice %0d: chal_ready rose %0d times", index, completed_rises[index]));
    end
    if (completed_waits[0] != 0) fail($sformatf("the run without delays saw %0d challenge waits", completed_waits[0]));
    if (completed_waits[1] == 0) fail("the delayed run saw no challenge waits");
    if (completed_cycles[0] != completed_cycles[1]) begin
      fail($sformatf("slice_cycles differ: %0d without challenge delays, %0d with", completed_cycles[0], completed_cycles[1]));
    end
  endtask

  // non-canonical and edge operands
  task automatic run_operands();
    logic [31:0] data;
    logic [1:0] response;
    int cases [4];
    cases = '{1, 2, 3, 4};
    watchdog_edges = 4 * SLICE_LIMIT + 8000;
    slice_order = '{1, 2, 3, 4};
    stream_paused = 1'b1;
    challenge_mode = 1;
    challenge_delay_limit = 6;
    release_resets();
    for (int index = 0; index < 4; index++) begin
      background_reads = 1'b1;
      background_read_address = ADDRESS_NONCANONICAL;
      stream_paused = 1'b0;
      while (stream_position == index) step();
      stream_paused = 1'b1;
      wait_slices(index + 1);
      background_reads = 1'b0;
      wait_axi_idle();
      expect_read(ADDRESS_STATUS, STATUS_RESET, OKAY, "STATUS between slices");
      expect_read(ADDRESS_NONCANONICAL, noncanonical_counts[cases[index]], OKAY, $sformatf("NONCANONICAL after case %0d", cases[index]));
      expect_write(ADDRESS_CLEAR, 32'h0000_0001, 4'b0001, OKAY, "CLEAR");
      steps(4);
      expect_read(ADDRESS_NONCANONICAL, 32'd0, OKAY, "NONCANONICAL after a clear");
      report_slice(index);
    end
    expect_read(ADDRESS_SLICES, 32'd4, OKAY, "SLICES after four slices");
  endtask

  // core reset in mid-traffic
  task automatic core_reset_at(int cycles, string where);
    int saved_gap;
    int windows;
    saved_gap = stream_gap_percent;
    stream_gap_percent = 0;
    stream_gap_left = 0;
    windows = core_windows;
    $display("core reset for %0d cycles %s at edge %0d", cycles, where, edge_num + 1);
    plan_reset(1'b1, 1'b0, edge_num + 1, cycles, 8);
    while (core_windows == windows) step();
    result_hold = 1'b0;
    challenge_hold = 1'b0;
    void'(queue_read(ADDRESS_NONCANONICAL, 0, 0));
    void'(queue_write(ADDRESS_SCRATCH, random_word(), 4'hF, ORDER_TOGETHER, 0, 0, 0));
    void'(queue_read(ADDRESS_SCRATCH, 0, 0));
    wait_out_of_reset();
    while (beats_taken == 0) step();
    if (slice_start_edge != core_window_end + 1) begin
      fail($sformatf("first beat after the core reset taken at edge %0d, window ended at edge %0d", slice_start_edge, core_window_end));
    end
    stream_gap_percent = saved_gap;
  endtask

  task automatic run_core_reset();
    int done;
    int frame_length;
    int target;
    watchdog_edges = 16 * SLICE_LIMIT;
    slice_order = '{0, 1, 4, 5, 6, 7, 2, 3, 0, 1};
    stream_gap_percent = 10;
    result_ready_percent = 85;
    challenge_mode = 1;
    challenge_delay_limit = 24;
    background_reads = 1'b1;
    background_writes = 1'b1;
    background_clears = 1'b1;
    release_resets();

    while (beats_taken < random_range(1, BEATS - 1)) step();
    core_reset_at(4, "in the stream");

    challenge_hold = 1'b1;
    while (!chal_ready) step();
    steps(random_range(0, 4));
    core_reset_at(4, "in a challenge wait");

    while (!(res_valid && results_taken > 0)) step();
    result_hold = 1'b1;
    steps(random_range(0, 4));
    core_reset_at(4, "with a result held");

    while (beats_taken < BEATS) step();
    steps(random_range(100, 4000));
    core_reset_at(4, "in a pass");

    steps(random_range(1, 3000));
    core_reset_at(random_range(6, 40), "longer");

    // A reset at every cycle of a round-2 and a round-3 frame, each followed at once by a new
    // slice whose results must come out exact. Reset windows of four and five edges alternate.
    for (int index = 0; index < 40; index++) slice_order.push_back(index % CASES);
    for (int round = 2; round <= 3; round++) begin
      frame_length = round == 2 ? 12 : 24;
      for (int offset = 0; offset < frame_length; offset++) begin
        while (challenges_taken < round - 1) step();
        target = challenge_edge[round - 1] + 5 + 2 * frame_length + offset;
        while (edge_num + 2 < target) step();
        core_reset_at(4 + offset % 2, $sformatf("at cycle %0d of a round-%0d frame", offset, round));
      end
    end

    done = slices_done;
    wait_slices(done + 1);
    report_slice(done);
  endtask

  // stalls before beat 255
  // Round 1's sums go to the reducer a fixed number of cycles after beat 255, so a stall of any
  // length just before that beat must still give exact results. The lengths run past the twelve
  // idle cycles after which the lanes' clock gate closes, and the gate must open again in time for
  // every edge of beat 255's products.
  task automatic run_last_beat();
    int stalls [$];
    int pick;
    int stall;
    int previous_edge;
    int cases [7];
    cases = '{7, 0, 5, 6, 1, 3, 4};
    watchdog_edges = 2 * SLICE_LIMIT + 8000;
    for (int index = 0; index <= LAST_BEAT_STALL + 1; index++) slice_order.push_back(cases[index % 7]);
    challenge_mode = 1;
    result_ready_percent = 80;
    background_reads = 1'b1;
    release_resets();
    for (int length = 0; length <= LAST_BEAT_STALL; length++) stalls.push_back(length);

    // One slice per length, abandoned after round 1
    while (stalls.size() > 0) begin
      pick = random_below(stalls.size());
      stall = stalls[pick];
      stalls.delete(pick);
      while (beats_taken < BEATS - 1) step();
      previous_edge = edge_num;
      stream_paused = 1'b1;
      steps(stall);
      stream_paused = 1'b0;
      while (beats_taken < BEATS) step();
      if (last_beat_edge != previous_edge + stall + 1) begin
        fail($sformatf("beat 255 taken at edge %0d, planned %0d", last_beat_edge, previous_edge + stall + 1));
      end
      while (results_taken < 2) step();
      core_reset_at(4, $sformatf("after a stall of %0d cycles before beat 255", stall));
    end

    wait_slices(1);
    report_slice(0);
  endtask

  // cfg reset in mid-traffic
  task automatic cfg_reset_at(int cycles, string where);
    int windows;
    int read_tag_scratch;
    int start;
    logic [31:0] value;
    windows = cfg_windows;
    $display("cfg reset for %0d cfg cycles %s at edge %0d", cycles, where, edge_num + 1);
    plan_reset(1'b0, 1'b1, edge_num + 1, 4, 2 * cycles);
    background_reads = 1'b0;
    background_writes = 1'b0;
    while (cfg_windows == windows) step();
    steps(1);
    read_tag_scratch = queue_read(ADDRESS_SCRATCH, 0, 0);
    value = random_word();
    void'(queue_write(ADDRESS_SCRATCH, value, 4'hF, ORDER_TOGETHER, 0, 0, 0));
    void'(queue_write(ADDRESS_CLEAR, 32'h0000_0001, 4'b0001, ORDER_TOGETHER, 0, 0, 0));
    void'(queue_read(ADDRESS_NONCANONICAL, 0, 0));
    wait_out_of_reset();
    while (read_done < read_tag_scratch) step();
    if (read_data_by_tag[read_tag_scratch % TAGS] != 32'd0) fail($sformatf("SCRATCH after a cfg reset: expected 0 seen %08h", read_data_by_tag[read_tag_scratch % TAGS]));
    start = cfg_window_end + 2;
    if (last_read_address_edge != start || last_write_address_edge != start) begin
      fail($sformatf("first AXI4-Lite access after the cfg reset taken at edges %0d and %0d, expected %0d", last_read_address_edge, last_write_address_edge, start));
    end
    wait_axi_idle();
    expect_read(ADDRESS_SCRATCH, value, OKAY, "SCRATCH after a cfg reset");
    background_reads = 1'b1;
    background_writes = 1'b1;
  endtask

  task automatic run_cfg_reset();
    int tag;
    watchdog_edges = 2 * SLICE_LIMIT + 10000;
    slice_order = '{4, 1};
    stream_gap_percent = 20;
    result_ready_percent = 70;
    challenge_mode = 1;
    background_errors = 1'b1;
    release_resets();
    background_reads = 1'b1;
    background_writes = 1'b1;

    expect_write(ADDRESS_SCRATCH, random_word() | 32'h1, 4'hF, OKAY, "SCRATCH");
    background_writes = 1'b0;
    wait_axi_idle();
    tag = queue_write(ADDRESS_SCRATCH, random_word(), 4'hF, ORDER_ADDRESS_FIRST, 30, 0, 0);
    while (!model_address_held) step();
    cfg_reset_at(4, "with a write address held");

    expect_write(ADDRESS_SCRATCH, random_word() | 32'h1, 4'hF, OKAY, "SCRATCH");
    background_reads = 1'b0;
    wait_axi_idle();
    tag = queue_read(ADDRESS_STATUS, 40, 0);
    while (!axil_rvalid) step();
    steps(random_range(0, 6));
    cfg_reset_at(4, "with a read response held");

    background_writes = 1'b0;
    wait_axi_idle();
    tag = queue_write(ADDRESS_SCRATCH, random_word() | 32'h1, 4'hF, ORDER_DATA_FIRST, 2, 40, 0);
    while (!axil_bvalid) step();
    steps(random_range(0, 6));
    cfg_reset_at(4, "with a write response held");

    steps(random_range(10, 2000));
    cfg_reset_at(random_range(5, 20), "longer");

    wait_slices(2);
    for (int slice = 0; slice < 2; slice++) report_slice(slice);
  endtask

  // reset sweep around the two cross-domain transfers
  task automatic run_reset_sweep();
    int done;
    int start;
    int points;
    logic [11:0] counters [4];
    counters = '{ADDRESS_NONCANONICAL, ADDRESS_SLICES, ADDRESS_LAST_CYCLES, ADDRESS_STATUS};
    watchdog_edges = 3 * SLICE_LIMIT + 20000;
    slice_order = '{4, 1, 4, 1, 4, 1, 4, 1};
    stream_gap_percent = 25;
    result_ready_percent = 80;
    challenge_mode = 1;
    challenge_delay_limit = 8;
    release_resets();
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1) wait_slices(1);
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int offset = -5; offset <= 4; offset++) begin
          background_reads = 1'b1;
          background_writes = 1'b1;
          background_clears = 1'b1;
          steps(random_range(10, 120));
          background_reads = 1'b0;
          background_writes = 1'b0;
          wait_axi_idle();
          start = next_cfg_edge(edge_num + 10);
          if (transfer == 0) void'(queue_write(ADDRESS_CLEAR, 32'(random_range(1, 3)), random_below(2) == 0 ? 4'b0001 : 4'b1111, ORDER_TOGETHER, 0, 0, start));
          else void'(queue_read(counters[random_below(4)], 0, start));
          plan_reset(kind != 0, kind != 2, start + offset, 4, 8);
          wait_out_of_reset();
          steps(4);
          points++;
        end
      end
    end
    $display("reset sweep: %0d points", points);
    done = slices_done;
    background_reads = 1'b1;
    wait_slices(done + 1);
    report_slice(done);
  endtask

  // AXI4-Lite map
  task automatic clear_round(int parity, int count);
    int start;
    stream_parity = parity;
    for (int index = 0; index < count && beats_taken < BEATS - 16; index++) begin
      wait_axi_idle();
      void'(queue_read(ADDRESS_NONCANONICAL, 0, 0));
      wait_axi_idle();
      start = next_cfg_edge(edge_num + 4 + random_below(3));
      void'(queue_write(ADDRESS_CLEAR, 32'h0000_0001, random_below(2) == 0 ? 4'b0001 : 4'b1101, ORDER_TOGETHER, 0, 0, start));
      if (index % 2 == 1) void'(queue_write(ADDRESS_CLEAR, 32'h0000_0001, 4'b0001, ORDER_TOGETHER, 0, 0, 0));
      if (index % 3 == 2) void'(queue_write(ADDRESS_CLEAR, 32'hFFFF_FFFF, 4'b1110, ORDER_TOGETHER, 0, 0, 0));
      void'(queue_read(ADDRESS_NONCANONICAL, 0, 0));
    end
    wait_axi_idle();
    stream_parity = -1;
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] merged;
    logic [1:0] response;
    logic [11:0] bad [$];
    logic [11:0] registers [8];
    logic [31:0] resets [8];
    int start;
    registers = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_NONCANONICAL, ADDRESS_SLICES, ADDRESS_LAST_CYCLES, ADDRESS_CLEAR, ADDRESS_SCRATCH};
    resets = '{ID_VALUE, CONFIG_VALUE, STATUS_RESET, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    watchdog_edges = 6 * SLICE_LIMIT + 20000;
    slice_order = '{4, 1, 8, 3, 0};
    stream_paused = 1'b1;
    challenge_mode = 0;
    release_resets();

    // reset values
    for (int index = 0; index < 8; index++) expect_read(registers[index], resets[index], OKAY, "reset value");

    // read-only registers
    for (int index = 0; index < 7; index++) begin
      if (registers[index] != ADDRESS_CLEAR) expect_write(registers[index], random_word(), 4'hF, OKAY, "write to a read-only register");
    end
    for (int index = 0; index < 8; index++) expect_read(registers[index], resets[index], OKAY, "after writes to read-only registers");

    // SCRATCH strobes and channel orders
    value = '0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = random_word();
      merged = value;
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) merged[8 * lane +: 8] = data[8 * lane +: 8];
      write_blocking(ADDRESS_SCRATCH, data, 4'(strobe), 2'(strobe % 3), random_below(8), random_below(3) == 0 ? random_range(5, 30) : 0, response);
      if (response != OKAY) fail($sformatf("SCRATCH write: response %0d", response));
      value = merged;
      read_blocking(ADDRESS_SCRATCH, random_below(3) == 0 ? random_range(5, 30) : 0, data, response);
      if (data != value) fail($sformatf("SCRATCH with strobes %04b: expected %08h seen %08h", strobe[3:0], value, data));
    end

    // clears against a non-canonical stream, on each cfg phase, back to back and with strobes
    stream_paused = 1'b0;
    while (beats_taken < 4) step();
    stream_gap_percent = 50;
    clear_round(-1, 3);
    stream_gap_percent = 0;
    clear_round(0, 3);
    clear_round(1, 3);
    clear_round(-1, 3);

    // clears against the four non-canonical coefficients of each of the first five challenges
    for (int offset = -4; offset <= 0; offset++) clear_meets_challenge(offset, 4);

    // g* of this slice waits for the clear below
    result_gate_last = 1'b1;
    result_release_edge = 32'h7FFF_FFFF;

    // addresses outside the map and unaligned
    for (int index = 0; index < 8; index++) begin
      for (int low = 1; low < 4; low++) bad.push_back(registers[index] + 12'(low));
    end
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      bad.push_back(ADDRESS_SCRATCH ^ 12'(1 << bit_index));
      bad.push_back(ADDRESS_CLEAR ^ 12'(1 << bit_index));
      bad.push_back(ADDRESS_ID ^ 12'(1 << bit_index));
    end
    bad.push_back(12'h020);
    bad.push_back(12'hFFC);
    for (int index = 0; index < 6; index++) bad.push_back(12'(random_range(9, 1023) * 4));
    foreach (bad[index]) begin
      expect_write(bad[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "write outside the map");
      expect_read(bad[index], 32'd0, SLVERR, "read outside the map");
    end
    expect_read(ADDRESS_SCRATCH, value, OKAY, "SCRATCH after writes outside the map");
    void'(queue_read(ADDRESS_NONCANONICAL, 0, 0));

    // read and write of SCRATCH at one edge
    for (int index = 0; index < 4; index++) begin
      int read_now;
      wait_axi_idle();
      start = next_cfg_edge(edge_num + 6);
      data = random_word();
      void'(queue_write(ADDRESS_SCRATCH, data, 4'hF, ORDER_TOGETHER, 0, 0, start));
      read_now = queue_read(ADDRESS_SCRATCH, 0, start);
      while (read_done < read_now) step();
      if (read_data_by_tag[read_now % TAGS] != value) fail($sformatf("read meeting a write: expected the old %08h seen %08h", value, read_data_by_tag[read_now % TAGS]));
      value = data;
      expect_read(ADDRESS_SCRATCH, value, OKAY, "SCRATCH after a read meeting a write");
    end

    // clears meeting the end of each slice, g* joining SLICES from two edges before C to two after
    clear_meets_slice_end(-3);
    for (int offset = -2; offset <= 1; offset++) begin
      background_reads = 1'b1;
      background_writes = 1'b1;
      background_clears = 1'b1;
      background_errors = 1'b1;
      while (beats_taken < BEATS) step();
      background_clears = 1'b0;
      clear_meets_slice_end(offset);
    end
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE, OKAY, "CONFIG");
    for (int slice = 0; slice < 5; slice++) report_slice(slice);
  endtask

  // Test cases and their own consistency
  function automatic void check_cases();
    if (stream_words[CASES * BEATS - 1] == '1 || challenge_words[CASES * ROUNDS - 1] == '1 || result_words[CASES * RESULTS - 1] == '1 || noncanonical_counts[CASES - 1] == '1) begin
      fail("tests/cases: a file is missing or short");
      finish_run();
    end
    for (int slice = 0; slice < CASES; slice++) begin
      int found;
      found = 0;
      for (int beat = 0; beat < BEATS; beat++) found += count_noncanonical(stream_words[slice * BEATS + beat], 8);
      for (int round = 0; round < ROUNDS; round++) found += count_noncanonical({128'b0, challenge_words[slice * ROUNDS + round]}, 4);
      if (32'(found) != noncanonical_counts[slice]) begin
        fail($sformatf("tests/cases: case %0d has %0d non-canonical words, noncanonical.hex says %0d", slice, found, noncanonical_counts[slice]));
      end
    end
    if (result_words[2 * RESULTS] != 128'd943718400) fail("tests/cases: case 2 round 1 s(0) is not 943,718,400");
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    repeat (8) void'(random_word());
    foreach (stream_words[index]) stream_words[index] = '1;
    foreach (challenge_words[index]) challenge_words[index] = '1;
    foreach (result_words[index]) result_words[index] = '1;
    foreach (noncanonical_counts[index]) noncanonical_counts[index] = '1;
    $readmemh("tests/cases/stream.hex", stream_words);
    $readmemh("tests/cases/challenge.hex", challenge_words);
    $readmemh("tests/cases/result.hex", result_words);
    $readmemh("tests/cases/noncanonical.hex", noncanonical_counts);
    $readmemh("tests/cases/cycles.hex", predicted_passes);
    check_cases();
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    if (!finished) begin
      case (test_name)
        "workload": run_workload();
        "stalls": run_stalls();
        "challenge": run_challenge();
        "operands": run_operands();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "reset_sweep": run_reset_sweep();
        "axil": run_axil();
        "last_beat": run_last_beat();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    steps(8);
    report_counts();
    finish_run();
  end

endmodule
