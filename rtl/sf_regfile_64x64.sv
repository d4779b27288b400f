// ============================================================================
// sf_regfile_64x64.sv   Replacement store wrapper, 64 x 64 1R1W
// ============================================================================

module sf_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Both ports run on clk. The read is registered like the tag SRAM: the
  // address is sampled at an edge with read_enable high and the read data is
  // valid after that edge's clock-to-output. A write_mask bit of 1 writes its
  // data bit.
  //
  // A read and a write of one word at the same edge give a result that the
  // macro leaves open. The core never relies on it, because it forwards its
  // own in-flight updates.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
