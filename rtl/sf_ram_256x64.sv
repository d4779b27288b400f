// ============================================================================
// sf_ram_256x64.sv   Tag way SRAM wrapper, 256 x 64
// ============================================================================

module sf_ram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is registered in the macro and valid after the clock-to-output
  // of the edge that sampled the address. It is undefined after an edge with
  // chip_enable low, so it is used only in the cycle after a read.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
