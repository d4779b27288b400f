// ============================================================================
// sf_secded_enc.sv   Check bits of the (64,56) Hsiao code
// ============================================================================

module sf_secded_enc (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // H matrix rows
  // Column i is the i-th byte value with exactly three ones, counted up from
  // 0x07. Row j, bits 56j+55:56j, selects the data bits whose column has bit
  // j set.
  function automatic logic [447:0] hsiao_rows();
    logic [447:0] rows;
    int           column;
    int           ones;
    rows   = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int row = 0; row < 8; row++) begin
        ones = ones + ((value >> row) & 1);
      end
      if (ones == 3) begin
        for (int row = 0; row < 8; row++) begin
          rows[56 * row + column] = value[row];
        end
        column = column + 1;
      end
    end
    return rows;
  endfunction

  localparam logic [447:0] HRows = hsiao_rows();

  // Parity trees
  for (genvar row = 0; row < 8; row++) begin : gen_check
    assign check[row] = ^(data & HRows[56 * row +: 56]);
  end

endmodule
