// ============================================================================
// sf_reset_sync.sv   Reset synchronizer with edge-aligned assertion
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out,
  output logic rst_n_ahead,
  output logic rst_n_async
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

  // Early views
  // rst_n_ahead falls one clock edge before rst_n_out and rises one edge
  // before it. rst_n_async falls with arst_n itself and may only gate
  // outputs whose reset value must hold from the fall of the pin. It is the
  // synchronizer's last stage, so the first feeds nothing but the second.
  assign rst_n_out   = sync_stage4;
  assign rst_n_ahead = sync_stage3;
  assign rst_n_async = sync_stage2;

endmodule
