// ============================================================================
// sf_write_path.sv   New entry, check bits and write data
// ============================================================================

module sf_write_path (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        init_active,

  // Scrub word from the return path, E2 to E3
  input  logic        scrub_e2,
  input  logic        scrub_e3,
  input  logic [55:0] return_entry,

  // Request tag at E3
  input  logic [37:0] tag_e3,

  // Operation at E4
  input  logic        allocate_e4,
  input  logic        release_e4,
  input  logic        scrub_e4,
  input  logic [37:0] tag_e4,
  input  logic [3:0]  cluster_e4,
  input  logic [1:0]  state_e4,
  input  logic        hit_e4,
  input  logic [1:0]  hit_state_e4,
  input  logic [15:0] hit_presence_e4,
  input  logic [15:0] write_way_e4,
  input  logic        write_zero_e4,

  // Tag array, write slot
  output logic [15:0] ram_write_enable,
  output logic [63:0] ram_write_data
);

  logic        clk_scrub_e3;
  logic        clk_scrub_e4;
  logic [55:0] scrub_entry_e3;
  logic [7:0]  scrub_check;
  logic [63:0] scrub_codeword_e4;
  logic [7:0]  tag_check;
  logic [7:0]  tag_check_e4;
  logic [15:0] cluster_bit;
  logic [15:0] presence;
  logic [1:0]  state;
  logic [7:0]  field_check;
  logic [63:0] codeword;

  // ------------------------------------------------------------------------
  // Scrub codeword, encoded ahead of the write slot
  // ------------------------------------------------------------------------
  sf_clock_gate u_cg_scrub_e3 (
    .clk         (clk),
    .enable      (scrub_e2),
    .test_enable (scan_en),
    .gated_clk   (clk_scrub_e3)
  );

  always_ff @(posedge clk_scrub_e3) begin
    scrub_entry_e3 <= return_entry;
  end

  sf_secded_enc u_encode_scrub (
    .data  (scrub_entry_e3),
    .check (scrub_check)
  );

  sf_clock_gate u_cg_scrub_e4 (
    .clk         (clk),
    .enable      (scrub_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_scrub_e4)
  );

  always_ff @(posedge clk_scrub_e4) begin
    scrub_codeword_e4 <= {scrub_check, scrub_entry_e3};
  end

  // ------------------------------------------------------------------------
  // New entry
  // ------------------------------------------------------------------------
  // The code is linear, so the check bits of the tag are formed a cycle
  // early and only state and presence are encoded in the write slot.
  sf_secded_enc u_encode_tag (
    .data  ({18'd0, tag_e3}),
    .check (tag_check)
  );

  always_ff @(posedge clk) begin
    tag_check_e4 <= tag_check;
  end

  assign cluster_bit = 16'd1 << cluster_e4;

  always_comb begin
    if (allocate_e4) begin
      presence = ({16{hit_e4}} & hit_presence_e4) | cluster_bit;
      state    = (state_e4 == 2'd0) ? 2'd1 : state_e4;
    end else begin
      presence = hit_presence_e4 & ~cluster_bit;
      state    = hit_state_e4;
    end
  end

  sf_secded_enc u_encode_fields (
    .data  ({presence, state, 38'd0}),
    .check (field_check)
  );

  assign codeword = scrub_e4 ? scrub_codeword_e4 : {field_check ^ tag_check_e4, presence, state, tag_e4};

  // ------------------------------------------------------------------------
  // Macro write port
  // ------------------------------------------------------------------------
  assign ram_write_enable = init_active ? 16'hFFFF : write_way_e4;
  assign ram_write_data   = {64{(allocate_e4 | release_e4 | scrub_e4) & ~write_zero_e4}} & codeword;

endmodule
