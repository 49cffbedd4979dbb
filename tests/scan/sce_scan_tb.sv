`timescale 1ns/1ps

// Scan shift on the layout netlist, with a random pattern through every chain checked bit by bit at scan_out
module sce_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;

  int flops;
  int cycles;
  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  // Shift mode: both clocks in phase, scan_en and test_mode high, functional inputs idle
  sce dut (
    .core_clk(clock),
    .cfg_clk(clock),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .strm_data('0),
    .strm_valid(1'b0),
    .strm_ready(),
    .chal_data('0),
    .chal_valid(1'b0),
    .chal_ready(),
    .res_data(),
    .res_valid(),
    .res_last(),
    .res_ready(1'b0),
    .axil_awaddr('0),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_wdata('0),
    .axil_wstrb('0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_bresp(),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_araddr('0),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_rdata(),
    .axil_rresp(),
    .axil_rvalid(),
    .axil_rready(1'b0)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Each SDFH drives its successor from QN, so a chain of n flops inverts when n is odd.
  function automatic bit returns_after(int chain, int length);
    for (int t = length; t < cycles; t++) begin
      if (seen[chain][t] != (sent[chain][t - length] ^ length[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int passed;
    int failed;
    int total;
    int shortest;
    int longest;
    int length;

    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "give +flops=N, the scan flops of the netlist");
    shortest = flops / CHAINS;
    longest = (flops + CHAINS - 1) / CHAINS;
    cycles = 2 * longest + 256;

    // Shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][t];
      end
    end

    // Each chain must return the pattern after its own length and no other
    passed = 0;
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int candidate = 1; candidate <= cycles - 64; candidate++) begin
        if (returns_after(chain, candidate)) begin
          length = candidate;
          break;
        end
      end
      total += length;
      if (length >= shortest && length <= longest) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits matched", chain, length, cycles - length);
      end else if (length == 0) begin
        failed++;
        $display("FAIL chain %0d: the pattern never returned at scan_out", chain);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, expected %0d to %0d", chain, length, shortest, longest);
      end
    end

    if (total == flops) begin
      passed++;
      $display("PASS chains: %0d flops in all, as in the netlist", total);
    end else begin
      failed++;
      $display("FAIL chains: %0d flops in all, the netlist has %0d", total, flops);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
