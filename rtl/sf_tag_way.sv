// ============================================================================
// sf_tag_way.sv   One tag way with its SRAM, decoder and compare
// ============================================================================

module sf_tag_way (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Macro access, stage I
  input  logic [7:0]  ram_address,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [63:0] write_data,

  // Compare, stage M
  input  logic [37:0] request_tag_e2,
  input  logic        can_hit_e2,
  output logic [20:0] result_e3,

  // Tag return
  input  logic        capture_e3,
  input  logic        return_word,
  input  logic        return_capture,
  output logic [56:0] return_data
);

  logic [63:0] read_data;
  logic        read_e1;
  logic        read_e2;
  logic [55:0] decoded_data;
  logic        decoded_correctable;
  logic        decoded_uncorrectable;
  logic        clk_decode;
  logic [55:0] data_e2;
  logic        correctable_e2;
  logic        uncorrectable_e2;
  logic        tag_match;
  logic        entry_valid;
  logic        clk_word;
  logic [55:0] word_e3;
  logic        hit_e3;
  logic        correctable_e3;
  logic        uncorrectable_e3;
  logic        clk_capture;
  logic [56:0] capture_entry;

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------
  sf_ram_256x64 u_ram (
    .clk          (clk),
    .chip_enable  (read_enable | write_enable),
    .write_enable (write_enable),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e1 <= 1'b0;
      read_e2 <= 1'b0;
    end else begin
      read_e1 <= read_enable;
      read_e2 <= read_e1;
    end
  end

  // ------------------------------------------------------------------------
  // Stage R: correction beside the macro
  // ------------------------------------------------------------------------
  sf_secded_dec u_decode (
    .codeword      (read_data),
    .data          (decoded_data),
    .correctable   (decoded_correctable),
    .uncorrectable (decoded_uncorrectable)
  );

  sf_clock_gate u_cg_decode (
    .clk         (clk),
    .enable      (read_e1),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  always_ff @(posedge clk_decode) begin
    data_e2          <= decoded_data;
    correctable_e2   <= decoded_correctable;
    uncorrectable_e2 <= decoded_uncorrectable;
  end

  // ------------------------------------------------------------------------
  // Stage M: compare and way result
  // ------------------------------------------------------------------------
  assign tag_match   = data_e2[37:0] == request_tag_e2;
  assign entry_valid = data_e2[39:38] != 2'd0;

  always_ff @(posedge clk) begin
    hit_e3           <= read_e2 & can_hit_e2 & entry_valid & ~uncorrectable_e2 & tag_match;
    correctable_e3   <= read_e2 & correctable_e2;
    uncorrectable_e3 <= read_e2 & uncorrectable_e2;
  end

  sf_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (read_e2),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word_e3 <= data_e2;
  end

  assign result_e3 = {uncorrectable_e3, correctable_e3, word_e3[55:38], hit_e3};

  // ------------------------------------------------------------------------
  // Victim and walk capture, tag return
  // ------------------------------------------------------------------------
  sf_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_entry <= {uncorrectable_e3, word_e3};
  end

  // The scrub takes the corrected word straight from the read stage, two
  // cycles ahead of a victim, so that the write path can encode it before
  // the write slot.
  assign return_data = ({57{return_capture}} & capture_entry)
                     | ({57{return_word}} & {uncorrectable_e2, data_e2});

endmodule
