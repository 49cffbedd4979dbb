// Clock gate on the kit's ICG cell, scan_en as its test enable

module sce_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L gate (
    .CLK(clock),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock)
  );

endmodule
