// Two-stage reset synchronizer with the test-mode bypass

module sce_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset = !second_stage && !test_mode;

endmodule
