// Four-state reset check of the whole block

`timescale 1ns/1ps

module sce_xcheck_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam int CHECK_CYCLES = 160;

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] strm_data;
  logic         strm_valid;
  logic         strm_ready;
  logic [127:0] chal_data;
  logic         chal_valid;
  logic         chal_ready;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_last;
  logic         res_ready;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  sce dut (.*);

  // Clocks, cfg_clk rising with every second core_clk edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // Idle inputs
  logic ready_level;

  initial begin
    if (!$value$plusargs("ready=%b", ready_level)) begin
      ready_level = 1'b1;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    strm_data = '0;
    strm_valid = 1'b0;
    chal_data = '0;
    chal_valid = 1'b0;
    res_ready = ready_level;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = ready_level;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = ready_level;
  end

  // Reset pins
  //
  // Both pins start unknown and fall together just after a core edge, on either cfg phase by
  // +phase, then stay low for their minimum lengths of 4 core cycles and 4 cfg cycles.
  int fall_edge;
  int core_edge;

  initial begin
    if (!$value$plusargs("phase=%d", fall_edge)) begin
      fall_edge = 0;
    end
    fall_edge = 4 + fall_edge;
    core_rst_n = 1'bx;
    cfg_rst_n = 1'bx;
  end

  initial begin
    core_edge = -1;
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge core_clk) begin
    if (core_edge + 1 == fall_edge) begin
      #0.1;
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    if (core_edge + 1 == fall_edge + 4) begin
      #0.1;
      core_rst_n = 1'b1;
    end
    if (core_edge + 1 == fall_edge + 8) begin
      #0.1;
      cfg_rst_n = 1'b1;
    end
  end

  // Reset windows
  //
  // A window opens at the third edge of its own clock after the pin falls and closes at the
  // third edge after the pin rises, the first edge after the synchronized reset releases.
  int core_edges_after_fall = -1;
  int core_edges_after_rise = -1;
  int cfg_edges_after_fall = -1;
  int cfg_edges_after_rise = -1;

  always @(posedge core_clk) begin
    if (core_edges_after_fall >= 0 || core_rst_n === 1'b0) begin
      core_edges_after_fall <= core_edges_after_fall + 1;
    end
    if (core_edges_after_rise >= 0 || (core_edges_after_fall >= 0 && core_rst_n === 1'b1)) begin
      core_edges_after_rise <= core_edges_after_rise + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges_after_fall >= 0 || cfg_rst_n === 1'b0) begin
      cfg_edges_after_fall <= cfg_edges_after_fall + 1;
    end
    if (cfg_edges_after_rise >= 0 || (cfg_edges_after_fall >= 0 && cfg_rst_n === 1'b1)) begin
      cfg_edges_after_rise <= cfg_edges_after_rise + 1;
    end
  end

  logic core_in_window;
  logic cfg_in_window;
  logic core_after_window;
  logic cfg_after_window;

  assign core_in_window = core_edges_after_fall >= 2 && core_edges_after_rise < 2;
  assign cfg_in_window = cfg_edges_after_fall >= 2 && cfg_edges_after_rise < 2;
  assign core_after_window = core_edges_after_rise >= 2;
  assign cfg_after_window = cfg_edges_after_rise >= 2;

  // Checks, sampled in the middle of each core cycle
  localparam int OUTPUTS = 12;

  logic [OUTPUTS-1:0] unknown_seen;
  logic [OUTPUTS-1:0] checked;
  logic core_window_high_seen;
  logic cfg_window_high_seen;
  int core_window_samples;
  int cfg_window_samples;
  int samples_after;
  string output_name [OUTPUTS];
  logic [1:0] output_value [OUTPUTS];
  logic output_in_core [OUTPUTS];

  initial begin
    unknown_seen = '0;
    checked = '0;
    core_window_high_seen = 1'b0;
    cfg_window_high_seen = 1'b0;
    core_window_samples = 0;
    cfg_window_samples = 0;
    samples_after = 0;
    output_name[0] = "strm_ready";
    output_name[1] = "chal_ready";
    output_name[2] = "res_valid";
    output_name[3] = "res_last";
    output_name[4] = "scan_out";
    output_name[5] = "axil_awready";
    output_name[6] = "axil_wready";
    output_name[7] = "axil_bvalid";
    output_name[8] = "axil_arready";
    output_name[9] = "axil_rvalid";
    output_name[10] = "axil_bresp";
    output_name[11] = "axil_rresp";
    for (int index = 0; index < OUTPUTS; index++) begin
      output_in_core[index] = index < 5;
    end
  end

  always @(negedge core_clk) begin
    output_value[0] = {1'b0, strm_ready};
    output_value[1] = {1'b0, chal_ready};
    output_value[2] = {1'b0, res_valid};
    output_value[3] = {1'b0, res_last};
    output_value[4] = {1'b0, ^scan_out};
    output_value[5] = {1'b0, axil_awready};
    output_value[6] = {1'b0, axil_wready};
    output_value[7] = {1'b0, axil_bvalid};
    output_value[8] = {1'b0, axil_arready};
    output_value[9] = {1'b0, axil_rvalid};
    output_value[10] = axil_bresp;
    output_value[11] = axil_rresp;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_in_core[index] ? core_after_window : cfg_after_window) begin
        checked[index] = 1'b1;
        if ($isunknown(output_value[index])) begin
          unknown_seen[index] = 1'b1;
        end
      end
    end

    if (core_in_window) begin
      core_window_samples++;
      if ({strm_ready, chal_ready, res_valid} !== 3'b000) begin
        core_window_high_seen = 1'b1;
      end
    end
    if (cfg_in_window) begin
      cfg_window_samples++;
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b00000) begin
        cfg_window_high_seen = 1'b1;
      end
    end

    if (core_after_window && cfg_after_window) begin
      samples_after++;
    end
    if (samples_after == CHECK_CYCLES) begin
      report();
      $finish;
    end
  end

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] && !unknown_seen[index]) begin
        $display("PASS %s known after its reset window", output_name[index]);
      end else begin
        $display("FAIL %s unknown after its reset window", output_name[index]);
      end
    end
    if (core_window_samples > 0 && !core_window_high_seen) begin
      $display("PASS core ready and valid low in the reset window (%0d cycles)", core_window_samples);
    end else begin
      $display("FAIL core ready or valid not low in the reset window");
    end
    if (cfg_window_samples > 0 && !cfg_window_high_seen) begin
      $display("PASS cfg ready and valid low in the reset window (%0d core cycles)", cfg_window_samples);
    end else begin
      $display("FAIL cfg ready or valid not low in the reset window");
    end
    $display("XCHECK DONE");
  endtask

  // Watchdog
  initial begin
    #(CORE_PERIOD * (CHECK_CYCLES + 100));
    $display("FAIL watchdog, the run did not finish");
    $finish;
  end

endmodule
