// Hesdin-SCE sumcheck engine, top level.
module sce #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] strm_data,
  input  logic         strm_valid,
  output logic         strm_ready,

  input  logic [127:0] chal_data,
  input  logic         chal_valid,
  output logic         chal_ready,

  output logic [127:0] res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic cfg_reset;

  sce_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  sce_reset_sync u_cfg_reset (
    .clock       (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .test_mode   (test_mode),
    .reset       (cfg_reset)
  );

  // Sequencer
  logic                stream_taken;
  logic [127:0]        stream_f_word;
  logic [127:0]        stream_g_word;
  logic                challenge_taken;
  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [7:0]          bank_bus;
  logic [7:0][7:0]     bank_address;
  logic [127:0]        write_bus0;
  logic [127:0]        write_bus1;
  logic [3:0]          word_load;
  logic [3:0][7:0]     low_select;
  logic [3:0][7:0]     high_select;
  logic [3:0]          extension_mode;
  logic [3:0]          lane_enable;
  logic [3:0]          lane_valid;
  logic [3:0]          lane_from_stream;
  logic [3:0]          lane_from_buffer;
  logic [3:0][1:0]     lane_step;
  logic [3:0]          lane_to_zero;
  logic [3:0]          lane_to_lead;
  logic [3:0]          lane_first;
  logic                buffer_read_valid;
  logic                buffer_read_slot;
  logic                buffer_read_lead;
  logic [1:0]          buffer_read_step;
  logic                buffer_write;
  logic                buffer_write_slot;
  logic [1:0]          buffer_write_index;
  logic                take_fold;
  logic                take_zero;
  logic                take_lead;
  logic                take_first_zero;
  logic                take_first_lead;
  logic                reduced_valid;
  logic [3:0][31:0]    reduced_value;
  logic [6:0]          engine_status;
  logic                slice_first;
  logic                slice_done;
  logic                challenge_wait;

  sce_bank_seq u_sequencer (
    .clock              (core_clk),
    .reset              (core_reset),
    .strm_valid         (strm_valid),
    .strm_ready         (strm_ready),
    .stream_taken       (stream_taken),
    .stream_f_word      (stream_f_word),
    .stream_g_word      (stream_g_word),
    .chal_valid         (chal_valid),
    .chal_ready         (chal_ready),
    .challenge_taken    (challenge_taken),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_last           (res_last),
    .res_ready          (res_ready),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_bus           (bank_bus),
    .bank_address       (bank_address),
    .write_bus0         (write_bus0),
    .write_bus1         (write_bus1),
    .word_load          (word_load),
    .low_select         (low_select),
    .high_select        (high_select),
    .extension_mode     (extension_mode),
    .lane_enable        (lane_enable),
    .lane_valid         (lane_valid),
    .lane_from_stream   (lane_from_stream),
    .lane_from_buffer   (lane_from_buffer),
    .lane_step          (lane_step),
    .lane_to_zero       (lane_to_zero),
    .lane_to_lead       (lane_to_lead),
    .lane_first         (lane_first),
    .buffer_read_valid  (buffer_read_valid),
    .buffer_read_slot   (buffer_read_slot),
    .buffer_read_lead   (buffer_read_lead),
    .buffer_read_step   (buffer_read_step),
    .buffer_write       (buffer_write),
    .buffer_write_slot  (buffer_write_slot),
    .buffer_write_index (buffer_write_index),
    .take_fold          (take_fold),
    .take_zero          (take_zero),
    .take_lead          (take_lead),
    .take_first_zero    (take_first_zero),
    .take_first_lead    (take_first_lead),
    .reduced_valid      (reduced_valid),
    .reduced_value      (reduced_value),
    .engine_status      (engine_status),
    .slice_first        (slice_first),
    .slice_done         (slice_done),
    .challenge_wait     (challenge_wait)
  );

  // Stream unpacker
  logic [2:0]          challenge_noncanonical;
  logic [3:0]          noncanonical_words;
  logic [3:0][31:0]    stream_multiplicand;
  logic [3:0][31:0]    stream_multiplier;

  sce_stream_unpack u_unpack (
    .clock                  (core_clk),
    .strm_data              (strm_data),
    .stream_taken           (stream_taken),
    .challenge_noncanonical (challenge_noncanonical),
    .noncanonical_words     (noncanonical_words),
    .f_word                 (stream_f_word),
    .g_word                 (stream_g_word),
    .lane_multiplicand      (stream_multiplicand),
    .lane_multiplier        (stream_multiplier)
  );

  // Banks
  logic [7:0][127:0]   bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sce_bank u_bank (
      .clock      (core_clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .bus_select (bank_bus[b]),
      .address    (bank_address[b]),
      .write_bus0 (write_bus0),
      .write_bus1 (write_bus1),
      .read_data  (bank_data[b])
    );
  end

  // Crossbar
  logic [31:0]         difference;
  logic [3:0][31:0]    challenge_coefficient;
  logic [3:0][31:0]    preload;

  sce_xbar u_xbar (
    .clock                  (core_clk),
    .bank_data              (bank_data),
    .word_load              (word_load),
    .low_select             (low_select),
    .high_select            (high_select),
    .extension_mode         (extension_mode),
    .chal_data              (chal_data),
    .challenge_taken        (challenge_taken),
    .lane_step              (lane_step),
    .difference             (difference),
    .challenge_coefficient  (challenge_coefficient),
    .preload                (preload),
    .challenge_noncanonical (challenge_noncanonical)
  );

  // Fold buffer
  logic [31:0]         buffer_multiplicand;
  logic [3:0][31:0]    buffer_multiplier;

  sce_fold_buffer u_fold_buffer (
    .clock        (core_clk),
    .reset        (core_reset),
    .result       (reduced_value),
    .write        (buffer_write),
    .write_slot   (buffer_write_slot),
    .write_index  (buffer_write_index),
    .read_valid   (buffer_read_valid),
    .read_slot    (buffer_read_slot),
    .read_lead    (buffer_read_lead),
    .read_step    (buffer_read_step),
    .multiplicand (buffer_multiplicand),
    .multiplier   (buffer_multiplier)
  );

  // Lanes
  logic [3:0][77:0]    fold_sum;
  logic [3:0][77:0]    zero_sum;
  logic [3:0][77:0]    lead_sum;

  for (genvar c = 0; c < LANES; c++) begin : g_lane
    sce_lane #(
      .LANE (c)
    ) u_lane (
      .clock               (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .enable              (lane_enable[c]),
      .valid               (lane_valid[c]),
      .from_stream         (lane_from_stream[c]),
      .from_buffer         (lane_from_buffer[c]),
      .step                (lane_step[c]),
      .to_zero             (lane_to_zero[c]),
      .to_lead             (lane_to_lead[c]),
      .first               (lane_first[c]),
      .stream_multiplicand (stream_multiplicand[c]),
      .stream_multiplier   (stream_multiplier[c]),
      .difference          (difference),
      .challenge           (challenge_coefficient[c]),
      .preload             (preload[c]),
      .buffer_multiplicand (buffer_multiplicand),
      .buffer_multiplier   (buffer_multiplier[c]),
      .fold_sum            (fold_sum[c]),
      .zero_sum            (zero_sum[c]),
      .lead_sum            (lead_sum[c])
    );
  end

  // Sum tree and reducer
  logic                reduce_valid;
  logic [3:0][77:0]    reduce_sum;

  sce_sum_tree u_sum_tree (
    .clock           (core_clk),
    .reset           (core_reset),
    .fold_sum        (fold_sum),
    .zero_sum        (zero_sum),
    .lead_sum        (lead_sum),
    .take_fold       (take_fold),
    .take_zero       (take_zero),
    .take_lead       (take_lead),
    .take_first_zero (take_first_zero),
    .take_first_lead (take_first_lead),
    .reduce_valid    (reduce_valid),
    .reduce_sum      (reduce_sum)
  );

  sce_reducer u_reducer (
    .clock     (core_clk),
    .reset     (core_reset),
    .in_valid  (reduce_valid),
    .in_sum    (reduce_sum),
    .out_valid (reduced_valid),
    .out_value (reduced_value)
  );

  // Status and registers
  logic [31:0]         noncanonical_count;
  logic [31:0]         slice_count;
  logic [31:0]         last_cycles;
  logic [1:0]          clear_request;
  logic                cfg_toggle;

  sce_status u_status (
    .clock              (core_clk),
    .reset              (core_reset),
    .noncanonical_words (noncanonical_words),
    .slice_first        (slice_first),
    .slice_done         (slice_done),
    .challenge_wait     (challenge_wait),
    .clear_request      (clear_request),
    .cfg_toggle         (cfg_toggle),
    .noncanonical_count (noncanonical_count),
    .slice_count        (slice_count),
    .last_cycles        (last_cycles)
  );

  sce_axil_regs #(
    .LANES (LANES)
  ) u_registers (
    .clock              (cfg_clk),
    .reset              (cfg_reset),
    .axil_awaddr        (axil_awaddr),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bresp         (axil_bresp),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_araddr        (axil_araddr),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .engine_status      (engine_status),
    .noncanonical_count (noncanonical_count),
    .slice_count        (slice_count),
    .last_cycles        (last_cycles),
    .clear_request      (clear_request),
    .cfg_toggle         (cfg_toggle)
  );

endmodule
