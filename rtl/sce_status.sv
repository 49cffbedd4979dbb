// Status counters of the core_clk domain and the phase of cfg_clk. A phase flop alternates every
// core cycle and is high in the cycle that ends on a cfg edge. We realign it whenever two samples
// of the cfg domain's toggle differ, and no reset touches it. A counter clear is taken only in
// that cycle, with that cycle's events, so it acts once although both core cycles see it.

module sce_status (
  input  logic        clock,
  input  logic        reset,
  input  logic [3:0]  noncanonical_words,
  input  logic        slice_first,
  input  logic        slice_done,
  input  logic        challenge_wait,
  input  logic [1:0]  clear_request,
  input  logic        cfg_toggle,
  output logic [31:0] noncanonical_count,
  output logic [31:0] slice_count,
  output logic [31:0] last_cycles
);

  // Phase of cfg_clk
  //
  // The samples and the phase flop have no reset on purpose. A reset of the toggle samples would
  // read as a toggle change when it releases, and a reset of the phase would lose the phase while
  // the cfg domain is in reset and its toggle stands still.
  logic toggle_sample;
  logic toggle_previous;
  logic ends_on_cfg_edge;
  logic toggle_changed;

  assign toggle_changed = toggle_sample != toggle_previous;

  always_ff @(posedge clock) begin
    toggle_sample <= cfg_toggle;
    toggle_previous <= toggle_sample;
    ends_on_cfg_edge <= !ends_on_cfg_edge && !toggle_changed;
  end

  // Events of the cycle
  //
  // The events come late in the cycle from the handshake ports, so we register them before they
  // meet the 32-bit counters, and the counters show them one core edge later. A clear acts at the
  // cfg edge itself and keeps exactly the events that join the counter at that edge. These
  // registers need no reset, since a core reset holds the counters for at least three edges.
  logic [3:0] words_taken;
  logic       slice_first_taken;
  logic       slice_done_taken;
  logic       challenge_wait_taken;
  logic       clear_noncanonical;
  logic       clear_slices;

  assign clear_noncanonical = clear_request[0] && ends_on_cfg_edge;
  assign clear_slices = clear_request[1] && ends_on_cfg_edge;

  always_ff @(posedge clock) begin
    words_taken <= noncanonical_words;
    slice_first_taken <= slice_first;
    slice_done_taken <= slice_done;
    challenge_wait_taken <= challenge_wait;
  end

  // NONCANONICAL, saturating
  logic [32:0] noncanonical_sum;

  assign noncanonical_sum = {1'b0, noncanonical_count} + {29'd0, words_taken};

  always_ff @(posedge clock) begin
    if (reset) begin
      noncanonical_count <= 32'd0;
    end else if (clear_noncanonical) begin
      noncanonical_count <= {28'd0, words_taken};
    end else if (noncanonical_sum[32]) begin
      noncanonical_count <= 32'hFFFF_FFFF;
    end else begin
      noncanonical_count <= noncanonical_sum[31:0];
    end
  end

  // SLICES, wrapping
  logic [31:0] slice_count_next;

  assign slice_count_next = slice_count + 32'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      slice_count <= 32'd0;
    end else if (clear_slices) begin
      slice_count <= {31'd0, slice_done_taken};
    end else if (slice_done_taken) begin
      slice_count <= slice_count_next;
    end
  end

  // LAST_CYCLES
  //
  // The running count restarts with the cycle that takes beat 0 and skips challenge waits. It
  // needs no reset, since a core reset abandons the slice and the next beat 0 restarts it.
  logic [31:0] running_cycles;
  logic [31:0] running_cycles_next;
  logic [31:0] counted_cycles;

  assign running_cycles_next = running_cycles + 32'd1;
  assign counted_cycles = challenge_wait_taken ? running_cycles : running_cycles_next;

  always_ff @(posedge clock) begin
    running_cycles <= slice_first_taken ? {31'd0, !challenge_wait_taken} : counted_cycles;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last_cycles <= 32'd0;
    end else if (slice_done_taken) begin
      last_cycles <= counted_cycles;
    end
  end

endmodule
