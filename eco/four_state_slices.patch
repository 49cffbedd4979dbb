Four-state runs of whole slices against the model, for the RTL with the coefficient index ECO.

diff --git a/tests/xcheck/run.sh b/tests/xcheck/run.sh
index c639d81..6e5a445 100755
--- a/tests/xcheck/run.sh
+++ b/tests/xcheck/run.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Four-state reset simulation of sce in Icarus Verilog
+# Four-state simulation of sce in Icarus Verilog, through its resets and through whole slices
 set -u
 
 cd "$(dirname "$0")/../.."
@@ -56,35 +56,84 @@ awk '
 sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' "$build/icg_rvt.v" > "$build/icg_lvt.v"
 
 # Icarus cannot parse the SRAM model's specify block, and the check needs no timing
-sed '/^ *specify/,/^ *endspecify/d' "$platform/fakeram_256x128.v" > "$build/fakeram_256x128.v"
-
-if ! iverilog -g2012 -o "$build/xcheck.vvp" -s sce_xcheck_tb \
-    "$build/icg_rvt.v" "$build/icg_lvt.v" "$build/fakeram_256x128.v" \
-    "$build/sce.v" tests/xcheck/sce_xcheck_tb.sv > "$build/compile.log" 2>&1; then
-  cat "$build/compile.log"
-  echo "xcheck: the simulation did not build"
+#
+# The model ORs each write into the word it replaces, so a word first written holds X wherever
+# the new data is 0, and a rewritten word keeps the old ones. We give it a plain write and keep
+# the rest, in particular the X that an unknown address or write enable spreads over the array.
+sed -e '/^ *specify/,/^ *endspecify/d' \
+    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
+    "$platform/fakeram_256x128.v" > "$build/fakeram_256x128.v"
+if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v"; then
+  echo "xcheck: the SRAM model's write line was not found, so it cannot be mended"
   echo "0 passed, 1 failed"
   exit 1
 fi
 
+for bench in sce_xcheck_tb sce_slice_tb; do
+  if ! iverilog -g2012 -o "$build/$bench.vvp" -s $bench \
+      "$build/icg_rvt.v" "$build/icg_lvt.v" "$build/fakeram_256x128.v" \
+      "$build/sce.v" tests/xcheck/$bench.sv > "$build/$bench.compile.log" 2>&1; then
+    cat "$build/$bench.compile.log"
+    echo "xcheck: the simulation $bench did not build"
+    echo "0 passed, 1 failed"
+    exit 1
+  fi
+done
+
 # Runs
+#
+# A run counts only if its bench reached the end and printed XCHECK DONE, so a crash, a hang
+# or a watchdog stop is a failure whatever lines came before.
 passed=0
 failed=0
+
+collect() {
+  local run=$1
+  local log=$2
+
+  if [ ! -s "$log" ]; then
+    echo "FAIL $run: no log at $log"
+    failed=$((failed + 1))
+    return
+  fi
+  if ! grep -q '^XCHECK DONE' "$log"; then
+    echo "FAIL $run: the run stopped early, see $log"
+    failed=$((failed + 1))
+  fi
+  while read -r line; do
+    echo "$run: $line"
+  done < <(grep -E '^(PASS|FAIL) ' "$log")
+  passed=$((passed + $(grep -c '^PASS ' "$log")))
+  failed=$((failed + $(grep -c '^FAIL ' "$log")))
+}
+
+# Reset windows
 for phase in 0 1; do
   for ready in 0 1; do
-    run="phase=$phase ready=$ready"
     log="$build/run_phase${phase}_ready${ready}.log"
-    vvp -n "$build/xcheck.vvp" +phase=$phase +ready=$ready > "$log" 2>&1
+    vvp -n "$build/sce_xcheck_tb.vvp" +phase=$phase +ready=$ready > "$log" 2>&1
+    collect "phase=$phase ready=$ready" "$log"
+  done
+done
+
+# Whole slices against the model
+#
+# Random words keep Icarus busy about three times as long as the sparse cases, so slice 0 runs
+# alone beside the other three, on two cores, and the pair takes as long as slice 0.
+slice_runs="0 2,3,4"
+for slices in $slice_runs; do
+  vvp -n "$build/sce_slice_tb.vvp" +slices=$slices > "$build/run_slices_${slices//,/_}.log" 2>&1 &
+done
+wait
 
-    if ! grep -q '^XCHECK DONE' "$log"; then
-      echo "FAIL $run: the run stopped early, see $log"
+for slices in $slice_runs; do
+  log="$build/run_slices_${slices//,/_}.log"
+  collect "slices $slices" "$log"
+  for slice in ${slices//,/ }; do
+    if ! grep -qE "^(PASS|FAIL) slice $slice:" "$log" 2>/dev/null; then
+      echo "FAIL slices $slices: no result line for slice $slice"
       failed=$((failed + 1))
     fi
-    while read -r line; do
-      echo "$run: $line"
-    done < <(grep -E '^(PASS|FAIL) ' "$log")
-    passed=$((passed + $(grep -c '^PASS ' "$log")))
-    failed=$((failed + $(grep -c '^FAIL ' "$log")))
   done
 done
 
diff --git a/tests/xcheck/sce_slice_tb.sv b/tests/xcheck/sce_slice_tb.sv
new file mode 100644
index 0000000..44f0c21
--- /dev/null
+++ b/tests/xcheck/sce_slice_tb.sv
@@ -0,0 +1,345 @@
+// Four-state run of whole slices against the model's results
+
+`timescale 1ns/1ps
+
+module sce_slice_tb;
+
+  localparam real CORE_PERIOD = 0.8889;
+  localparam int CASES = 9;
+  localparam int BEATS = 256;
+  localparam int ROUNDS = 10;
+  localparam int RESULTS = 22;
+  localparam int SLICE_LIMIT = 11000;
+
+  logic         core_clk;
+  logic         cfg_clk;
+  logic         core_rst_n;
+  logic         cfg_rst_n;
+  logic         scan_en;
+  logic         test_mode;
+  logic [15:0]  scan_in;
+  logic [15:0]  scan_out;
+  logic [255:0] strm_data;
+  logic         strm_valid;
+  logic         strm_ready;
+  logic [127:0] chal_data;
+  logic         chal_valid;
+  logic         chal_ready;
+  logic [127:0] res_data;
+  logic         res_valid;
+  logic         res_last;
+  logic         res_ready;
+  logic [11:0]  axil_awaddr;
+  logic         axil_awvalid;
+  logic         axil_awready;
+  logic [31:0]  axil_wdata;
+  logic [3:0]   axil_wstrb;
+  logic         axil_wvalid;
+  logic         axil_wready;
+  logic [1:0]   axil_bresp;
+  logic         axil_bvalid;
+  logic         axil_bready;
+  logic [11:0]  axil_araddr;
+  logic         axil_arvalid;
+  logic         axil_arready;
+  logic [31:0]  axil_rdata;
+  logic [1:0]   axil_rresp;
+  logic         axil_rvalid;
+  logic         axil_rready;
+
+  sce dut (.*);
+
+  // Test cases, run back to back in the order of +slices, for example +slices=2,3,4
+  logic [255:0] stream_words [CASES * BEATS];
+  logic [127:0] challenge_words [CASES * ROUNDS];
+  logic [127:0] result_words [CASES * RESULTS];
+  int slice_order [CASES];
+  int slices;
+
+  initial begin
+    string text;
+    int value;
+    bit digit;
+
+    $readmemh("tests/cases/stream.hex", stream_words);
+    $readmemh("tests/cases/challenge.hex", challenge_words);
+    $readmemh("tests/cases/result.hex", result_words);
+
+    if (!$value$plusargs("slices=%s", text)) begin
+      text = "";
+    end
+    slices = 0;
+    value = 0;
+    digit = 1'b0;
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index < text.len() && text[index] >= "0" && text[index] <= "9") begin
+        value = 10 * value + text[index] - "0";
+        digit = 1'b1;
+      end else if (digit) begin
+        if (value >= CASES || slices == CASES) begin
+          $display("FAIL +slices=%s names no list of test cases 0 to %0d", text, CASES - 1);
+          $finish;
+        end
+        slice_order[slices] = value;
+        slices++;
+        value = 0;
+        digit = 1'b0;
+      end
+    end
+    if (slices == 0) begin
+      $display("FAIL no test case given, +slices=%s", text);
+      $finish;
+    end
+  end
+
+  // Clocks, cfg_clk rising with every second core_clk edge
+  initial begin
+    core_clk = 1'b0;
+    cfg_clk = 1'b0;
+    forever begin
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b1;
+      cfg_clk = 1'b1;
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b0;
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b1;
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b0;
+      cfg_clk = 1'b0;
+    end
+  end
+
+  // Idle inputs
+  initial begin
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    strm_data = '0;
+    strm_valid = 1'b0;
+    chal_data = '0;
+    chal_valid = 1'b0;
+    res_ready = 1'b1;
+    axil_awaddr = '0;
+    axil_awvalid = 1'b0;
+    axil_wdata = '0;
+    axil_wstrb = '0;
+    axil_wvalid = 1'b0;
+    axil_bready = 1'b1;
+    axil_araddr = '0;
+    axil_arvalid = 1'b0;
+    axil_rready = 1'b1;
+  end
+
+  // Reset pins
+  //
+  // Both pins start unknown and fall just after core edge 4, then stay low for their minimum
+  // lengths of 4 core cycles and 4 cfg cycles.
+  localparam int FALL_EDGE = 4;
+
+  int core_edge;
+  int core_edges_after_rise;
+
+  initial begin
+    core_rst_n = 1'bx;
+    cfg_rst_n = 1'bx;
+    core_edge = -1;
+    core_edges_after_rise = -1;
+  end
+
+  always @(posedge core_clk) begin
+    core_edge <= core_edge + 1;
+    if (core_edges_after_rise >= 0 || core_rst_n === 1'b1) begin
+      core_edges_after_rise <= core_edges_after_rise + 1;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (core_edge + 1 == FALL_EDGE) begin
+      #0.1;
+      core_rst_n = 1'b0;
+      cfg_rst_n = 1'b0;
+    end
+    if (core_edge + 1 == FALL_EDGE + 4) begin
+      #0.1;
+      core_rst_n = 1'b1;
+    end
+    if (core_edge + 1 == FALL_EDGE + 8) begin
+      #0.1;
+      cfg_rst_n = 1'b1;
+    end
+  end
+
+  // The core's reset window closes at the third edge after the pin rises
+  logic core_after_window;
+
+  assign core_after_window = core_edges_after_rise >= 2;
+
+  // Ports, driven and checked in the middle of each core cycle
+  //
+  // Outputs change only at rising edges and inputs only at falling ones, so the handshakes
+  // decided here are the ones that the next rising edge carries out.
+  int stream_position;
+  int challenge_position;
+  int result_position;
+  logic stream_take;
+  logic challenge_take;
+  logic [2:0] control;
+  int cycles_checked;
+  int control_unknown;
+  int control_first_unknown;
+  int beats_unknown;
+  string beat_first_unknown;
+  int matched [CASES];
+  int arrived [CASES];
+  string first_bad [CASES];
+  int extra_beats;
+  int drain_cycles;
+
+  initial begin
+    stream_position = 0;
+    challenge_position = 0;
+    result_position = 0;
+    stream_take = 1'b0;
+    challenge_take = 1'b0;
+    cycles_checked = 0;
+    control_unknown = 0;
+    control_first_unknown = -1;
+    beats_unknown = 0;
+    beat_first_unknown = "";
+    extra_beats = 0;
+    drain_cycles = 0;
+    for (int slice = 0; slice < CASES; slice++) begin
+      matched[slice] = 0;
+      arrived[slice] = 0;
+      first_bad[slice] = "";
+    end
+  end
+
+  always @(negedge core_clk) begin
+    if (stream_take) begin
+      stream_position++;
+    end
+    if (challenge_take) begin
+      challenge_position++;
+    end
+
+    if (core_after_window) begin
+      // Icarus 13 calls every concatenation unknown in $isunknown, so the bits go through a variable.
+      cycles_checked++;
+      control = {strm_ready, chal_ready, res_valid};
+      if ($isunknown(control)) begin
+        control_unknown++;
+        if (control_first_unknown < 0) begin
+          control_first_unknown = core_edge + 1;
+        end
+      end
+
+      if (res_valid === 1'b1) begin
+        check_beat();
+      end
+
+      strm_valid = stream_position < slices * BEATS;
+      strm_data = strm_valid ? stream_words[slice_order[stream_position / BEATS] * BEATS + stream_position % BEATS] : '0;
+      chal_valid = chal_ready === 1'b1 && challenge_position < slices * ROUNDS;
+      chal_data = chal_valid ? challenge_words[slice_order[challenge_position / ROUNDS] * ROUNDS + challenge_position % ROUNDS] : '0;
+    end
+
+    stream_take = strm_valid && strm_ready === 1'b1;
+    challenge_take = chal_valid && chal_ready === 1'b1;
+
+    // A few cycles past g*, where no further beat may come
+    if (result_position == slices * RESULTS) begin
+      drain_cycles++;
+      if (drain_cycles > 16) begin
+        report(1'b1);
+        $finish;
+      end
+    end
+  end
+
+  // Result beats
+  //
+  // res_ready is always high, so every cycle with res_valid high hands over one beat.
+  task automatic check_beat();
+    int slice;
+    int beat;
+    logic [128:0] expected;
+    logic [128:0] got;
+    string line;
+
+    if (result_position >= slices * RESULTS) begin
+      extra_beats++;
+      return;
+    end
+
+    slice = result_position / RESULTS;
+    beat = result_position % RESULTS;
+    expected = {beat == RESULTS - 1, result_words[slice_order[slice] * RESULTS + beat]};
+    got = {res_last, res_data};
+    line = $sformatf("beat %0d at cycle %0d, expected %h res_last %b, got %h res_last %b",
+                     beat, core_edge + 1, expected[127:0], expected[128], got[127:0], got[128]);
+
+    arrived[slice]++;
+    if ($isunknown(got)) begin
+      beats_unknown++;
+      if (beat_first_unknown == "") begin
+        beat_first_unknown = $sformatf("slice %0d %s", slice_order[slice], line);
+      end
+    end
+    if (got === expected) begin
+      matched[slice]++;
+    end else if (first_bad[slice] == "") begin
+      first_bad[slice] = line;
+    end
+    result_position++;
+  endtask
+
+  task automatic report(input logic finished);
+    if (control_unknown == 0 && cycles_checked > 0) begin
+      $display("PASS strm_ready, chal_ready and res_valid known after the reset window (%0d cycles)", cycles_checked);
+    end else begin
+      $display("FAIL strm_ready, chal_ready or res_valid unknown in %0d of %0d cycles after the reset window, first at cycle %0d",
+               control_unknown, cycles_checked, control_first_unknown);
+    end
+
+    if (beats_unknown == 0 && result_position > 0) begin
+      $display("PASS res_data and res_last known in all %0d beats with res_valid high", result_position);
+    end else if (result_position == 0) begin
+      $display("FAIL no result beat arrived");
+    end else begin
+      $display("FAIL res_data or res_last unknown in %0d of %0d beats with res_valid high, first in %s",
+               beats_unknown, result_position, beat_first_unknown);
+    end
+
+    for (int slice = 0; slice < slices; slice++) begin
+      if (matched[slice] == RESULTS) begin
+        $display("PASS slice %0d: %0d of %0d result beats match the model", slice_order[slice], matched[slice], RESULTS);
+      end else if (first_bad[slice] != "") begin
+        $display("FAIL slice %0d: %0d of %0d result beats match the model, first bad %s",
+                 slice_order[slice], matched[slice], RESULTS, first_bad[slice]);
+      end else begin
+        $display("FAIL slice %0d: %0d of %0d result beats match the model, only %0d arrived",
+                 slice_order[slice], matched[slice], RESULTS, arrived[slice]);
+      end
+    end
+
+    if (extra_beats > 0) begin
+      $display("FAIL %0d result beats beyond the last slice's g*", extra_beats);
+    end
+
+    if (finished) begin
+      $display("XCHECK DONE");
+    end
+  endtask
+
+  // Watchdog
+  initial begin
+    #1;
+    #(CORE_PERIOD * (slices * SLICE_LIMIT + 200));
+    report(1'b0);
+    $display("FAIL watchdog, %0d of %0d result beats after %0d cycles", result_position, slices * RESULTS, core_edge + 1);
+    $finish;
+  end
+
+endmodule
