// AXI4-Lite slave and register file of the cfg_clk domain, holding one write and one read at a
// time. A write takes effect, and axil_bvalid rises, at the cfg edge after both its address and
// its data are in. A read is answered at the edge after its address is taken, with the register
// values of that moment. Each ready and valid output is a register whose next state sees the
// opposite handshake input directly, so no transfer is taken twice.

module sce_axil_regs #(
  parameter int LANES = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic [6:0]  engine_status,
  input  logic [31:0] noncanonical_count,
  input  logic [31:0] slice_count,
  input  logic [31:0] last_cycles,
  output logic [1:0]  clear_request,
  output logic        cfg_toggle
);

  localparam logic [31:0] BLOCK_ID = 32'h5CE0_0100;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Register index, address bits 4:2
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONFIG = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_NONCANONICAL = 3'd3;
  localparam logic [2:0] INDEX_SLICES = 3'd4;
  localparam logic [2:0] INDEX_LAST_CYCLES = 3'd5;
  localparam logic [2:0] INDEX_CLEAR = 3'd6;
  localparam logic [2:0] INDEX_SCRATCH = 3'd7;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic [31:0] scratch;

  // Handshakes
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;
  logic write_commit;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_next;
  logic read_response_next;

  assign write_address_taken = axil_awvalid && axil_awready;
  assign write_data_taken = axil_wvalid && axil_wready;
  assign read_address_taken = axil_arvalid && axil_arready;
  assign write_commit = write_address_held && write_data_held;

  assign write_address_held_next = write_address_taken || (write_address_held && !write_commit);
  assign write_data_held_next = write_data_taken || (write_data_held && !write_commit);
  assign write_response_next = write_commit || (axil_bvalid && !axil_bready);
  assign read_response_next = read_address_held || (axil_rvalid && !axil_rready);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_taken;
      axil_awready <= !write_address_held_next && !write_response_next;
      axil_wready <= !write_data_held_next && !write_response_next;
      axil_bvalid <= write_response_next;
      axil_arready <= !read_address_taken && !read_response_next;
      axil_rvalid <= read_response_next;
    end
  end

  // Captured address and data
  always_ff @(posedge clock) begin
    if (write_address_taken) begin
      write_address <= axil_awaddr;
    end
    if (write_data_taken) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (read_address_taken) begin
      read_address <= axil_araddr;
    end
  end

  // Write decode
  logic       write_in_map;
  logic [2:0] write_index;
  logic       clear_write;

  assign write_in_map = write_address[11:5] == 7'd0 && write_address[1:0] == 2'd0;
  assign write_index = write_address[4:2];
  assign clear_write = write_commit && write_in_map && write_index == INDEX_CLEAR && write_strobe[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      axil_bresp <= RESPONSE_OKAY;
      scratch <= 32'd0;
      clear_request <= 2'd0;
    end else begin
      if (write_commit) begin
        axil_bresp <= write_in_map ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      if (write_commit && write_in_map && write_index == INDEX_SCRATCH) begin
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
          if (write_strobe[byte_lane]) begin
            scratch[8 * byte_lane +: 8] <= write_data[8 * byte_lane +: 8];
          end
        end
      end
      clear_request <= clear_write ? write_data[1:0] : 2'd0;
    end
  end

  // Read decode
  logic        read_in_map;
  logic [2:0]  read_index;
  logic [31:0] read_value;

  assign read_in_map = read_address[11:5] == 7'd0 && read_address[1:0] == 2'd0;
  assign read_index = read_address[4:2];

  always_comb begin
    case (read_index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_CONFIG: read_value = {28'd0, 4'(LANES)};
      INDEX_STATUS: read_value = {25'd0, engine_status};
      INDEX_NONCANONICAL: read_value = noncanonical_count;
      INDEX_SLICES: read_value = slice_count;
      INDEX_LAST_CYCLES: read_value = last_cycles;
      INDEX_CLEAR: read_value = 32'd0;
      default: read_value = scratch;
    endcase
  end

  always_ff @(posedge clock) begin
    if (read_address_held) begin
      axil_rdata <= read_in_map ? read_value : 32'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      axil_rresp <= RESPONSE_OKAY;
    end else if (read_address_held) begin
      axil_rresp <= read_in_map ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Phase reference for the core domain
  always_ff @(posedge clock) begin
    if (reset) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= !cfg_toggle;
    end
  end

endmodule
