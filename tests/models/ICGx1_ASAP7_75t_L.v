// Behavioural latch-based clock gate with the kit cell's pins, for our own simulations
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg open;

  always @(*) begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && open;

endmodule
