// ============================================================================
// sf_reset_sync.sv   Reset synchronizer with edge-aligned assertion
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;
  logic sync_stage4;

  // Synchronizer, cleared asynchronously
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Alignment stages
  // Stage 2 falls at any time, so stage 3 can sample it inside its setup
  // window. Stage 4 gives that one flop a cycle to settle, and the domain
  // sees assertion and release only on a clock edge.
  always_ff @(posedge clk) begin
    sync_stage3 <= sync_stage2;
    sync_stage4 <= sync_stage3;
  end

  assign rst_n_out = sync_stage4;

endmodule
