// ============================================================================
// sf_secded_dec.sv   Syndrome, correction and flags of the Hsiao code
// ============================================================================

module sf_secded_dec (
  input  logic [63:0] codeword,
  output logic [55:0] data,
  output logic        correctable,
  output logic        uncorrectable
);

  // H matrix columns, column i in bits 8i+7:8i
  function automatic logic [447:0] hsiao_columns();
    logic [447:0] columns;
    int           column;
    int           ones;
    columns = '0;
    column  = 0;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int row = 0; row < 8; row++) begin
        ones = ones + ((value >> row) & 1);
      end
      if (ones == 3) begin
        columns[8 * column +: 8] = value[7:0];
        column = column + 1;
      end
    end
    return columns;
  endfunction

  localparam logic [447:0] HColumns = hsiao_columns();

  logic [7:0]  computed_check;
  logic [7:0]  syndrome;
  logic [55:0] data_error;
  logic [7:0]  check_error;

  // Syndrome
  sf_secded_enc u_encode (
    .data  (codeword[55:0]),
    .check (computed_check)
  );

  assign syndrome = codeword[63:56] ^ computed_check;

  // Column match
  // Every column is compared in parallel rather than decoded through a
  // weight count, to keep the path short after the SRAM access.
  for (genvar column = 0; column < 56; column++) begin : gen_data_match
    assign data_error[column] = (syndrome == HColumns[8 * column +: 8]);
  end

  for (genvar row = 0; row < 8; row++) begin : gen_check_match
    assign check_error[row] = (syndrome == (8'd1 << row));
  end

  // Correction and flags
  assign data          = codeword[55:0] ^ data_error;
  assign correctable   = |{data_error, check_error};
  assign uncorrectable = |syndrome & ~correctable;

endmodule
