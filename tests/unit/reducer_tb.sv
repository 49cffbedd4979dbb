// Unit bench for sce_reducer against tests/cases/reducer_vectors.hex
`timescale 1ns / 1ps

module reducer_tb;

  localparam int LATENCY = 4;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [3:0][77:0] in_sum = '0;
  logic out_valid;
  logic [3:0][31:0] out_value;

  sce_reducer dut (
    .clock(clock),
    .reset(reset),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .out_valid(out_valid),
    .out_value(out_value)
  );

  always #0.5 clock = ~clock;

  // Vectors
  logic [77:0] sums[$];
  logic [31:0] expected[$];

  task automatic load(input string path);
    int file;
    int count;
    string line;
    logic [77:0] sum;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(line, "%h %h", sum, value);
      if (count != 2) begin
        $fatal(1, "bad vector line: %s", line);
      end
      sums.push_back(sum);
      expected.push_back(value);
    end
    $fclose(file);
  endtask

  // Expected outputs, newest first
  logic pending_valid[LATENCY];
  logic [3:0][31:0] pending_value[LATENCY];
  int pending_index[LATENCY];

  function automatic logic [3:0][77:0] random_element();
    for (int channel = 0; channel < 4; channel++) begin
      random_element[channel] = 78'({$urandom, $urandom, $urandom});
    end
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check_outputs();
    if (out_valid !== pending_valid[LATENCY - 1]) begin
      failed++;
      if (failed < 20) begin
        $display("out_valid %b, expected %b at %0t", out_valid, pending_valid[LATENCY - 1], $time);
      end
    end else begin
      passed++;
    end
    if (pending_valid[LATENCY - 1] && out_valid) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (out_value[channel] !== pending_value[LATENCY - 1][channel]) begin
          failed++;
          if (failed < 20) begin
            $display("vector %0d: S = %h gave %h, expected %h", pending_index[LATENCY - 1] + channel, sums[pending_index[LATENCY - 1] + channel], out_value[channel], pending_value[LATENCY - 1][channel]);
          end
        end else begin
          passed++;
        end
      end
    end
  endtask

  task automatic shift_pending(input logic valid, input logic [3:0][31:0] value, input int index);
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      pending_valid[stage] = pending_valid[stage - 1];
      pending_value[stage] = pending_value[stage - 1];
      pending_index[stage] = pending_index[stage - 1];
    end
    pending_valid[0] = valid;
    pending_value[0] = value;
    pending_index[0] = index;
  endtask

  initial begin
    string path;
    int next;
    int cycle;
    logic [3:0][31:0] element;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/reducer_vectors.hex";
    end
    load(path);

    // Pad to whole extension elements
    while (sums.size() % 4 != 0) begin
      sums.push_back(sums[0]);
      expected.push_back(expected[0]);
    end

    for (int stage = 0; stage < LATENCY; stage++) begin
      pending_valid[stage] = 1'b0;
      pending_value[stage] = '0;
      pending_index[stage] = 0;
    end

    // Reset with valid high, nothing may come out
    for (int step = 0; step < 6; step++) begin
      @(negedge clock);
      if (step > 0) begin
        check_outputs();
      end
      reset = 1'b1;
      in_valid = 1'b1;
      in_sum = random_element();
      shift_pending(1'b0, '0, 0);
    end

    // Stream with bubbles and one reset in the middle
    next = 0;
    cycle = 0;
    while (next < sums.size() || pending_valid[0] || pending_valid[1] || pending_valid[2] || pending_valid[3]) begin
      @(negedge clock);
      check_outputs();
      reset = (cycle >= 5000 && cycle < 5002);
      in_valid = ($urandom % 8 != 0) && next < sums.size();
      if (in_valid) begin
        for (int channel = 0; channel < 4; channel++) begin
          in_sum[channel] = sums[next + channel];
          element[channel] = expected[next + channel];
        end
      end else begin
        in_sum = random_element();
        element = '0;
      end

      // Synchronous reset drops the elements still in flight and this cycle's input, which we
      // send again afterwards
      if (reset) begin
        for (int stage = 0; stage < LATENCY - 1; stage++) begin
          if (pending_valid[stage]) begin
            next = next < pending_index[stage] ? next : pending_index[stage];
          end
          pending_valid[stage] = 1'b0;
        end
        shift_pending(1'b0, '0, 0);
      end else begin
        shift_pending(in_valid, element, next);
      end

      if (in_valid && !reset) begin
        next += 4;
      end
      cycle++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reducer bench failed");
    end
    $finish;
  end

endmodule
