// Unit bench for sce_multiplier against tests/cases/multiplier_vectors.hex
`timescale 1ns / 1ps

module multiplier_tb;

  localparam int LATENCY = 3;

  logic clock = 1'b0;
  logic [31:0] multiplicand = '0;
  logic [31:0] multiplier = '0;
  logic [63:0] product;

  sce_multiplier dut (
    .clock(clock),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product(product)
  );

  always #0.5 clock = ~clock;

  // Vectors
  logic [31:0] multiplicands[$];
  logic [31:0] multipliers[$];
  logic [63:0] products[$];

  task automatic load(input string path);
    int file;
    int count;
    string line;
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(line, "%h %h %h", first, second, value);
      if (count != 3) begin
        $fatal(1, "bad vector line: %s", line);
      end
      multiplicands.push_back(first);
      multipliers.push_back(second);
      products.push_back(value);
    end
    $fclose(file);
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/multiplier_vectors.hex";
    end
    load(path);

    // One pair per cycle, each product checked three cycles later
    for (int cycle = 0; cycle < products.size() + LATENCY; cycle++) begin
      @(negedge clock);
      if (cycle >= LATENCY) begin
        if (product !== products[cycle - LATENCY]) begin
          failed++;
          if (failed < 20) begin
            $display("vector %0d: %h x %h gave %h, expected %h", cycle - LATENCY, multiplicands[cycle - LATENCY], multipliers[cycle - LATENCY], product, products[cycle - LATENCY]);
          end
        end else begin
          passed++;
        end
      end
      if (cycle < products.size()) begin
        multiplicand = multiplicands[cycle];
        multiplier = multipliers[cycle];
      end else begin
        multiplicand = $urandom;
        multiplier = $urandom;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "multiplier bench failed");
    end
    $finish;
  end

endmodule
