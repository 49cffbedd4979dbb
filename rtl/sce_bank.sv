// One bank: the SRAM, its write bus select and the R1 read register beside its pins.
module sce_bank (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic         bus_select,
  input  logic [7:0]   address,
  input  logic [127:0] write_bus0,
  input  logic [127:0] write_bus1,
  output logic [127:0] read_data
);

  logic [127:0] array_data;
  logic         read_issued;
  logic         read_clock;

  sce_sram_256x128 u_sram (
    .clock      (clock),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (bus_select ? write_bus1 : write_bus0),
    .read_data  (array_data)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable && !write;
    end
  end

  // R1
  sce_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_issued),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= array_data;
  end

endmodule
