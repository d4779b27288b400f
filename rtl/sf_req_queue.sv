// ============================================================================
// sf_req_queue.sv   Request queue with a registered head
// ============================================================================

module sf_req_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_data,
  output logic        out_valid,
  output logic [71:0] out_data,
  input  logic        out_pop
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // The head register holds the oldest request and the store the rest
  localparam int StoreDepth   = DEPTH - 1;
  localparam int PointerWidth = (StoreDepth > 16) ? 5 : (StoreDepth > 8) ? 4 : 3;
  localparam int CountWidth   = (StoreDepth >= 16) ? 5 : (StoreDepth >= 8) ? 4 : 3;

  localparam logic [PointerWidth-1:0] PointerLast = PointerWidth'(StoreDepth - 1);
  localparam logic [CountWidth-1:0]   CountFull   = CountWidth'(StoreDepth);

  // Depth range check
  // A negative replication count stops elaboration for a depth outside 8
  // to 24, which is the range that the pointer and count widths cover.
  if (DEPTH < 8 || DEPTH > 24) begin : gen_depth_out_of_range
    localparam logic [0:0] Unsupported = {-1{1'b1}};
  end

  logic                    push;
  logic                    store_empty;
  logic                    head_free;
  logic                    head_from_store;
  logic                    head_from_input;
  logic                    head_load;
  logic                    store_write;
  logic [CountWidth-1:0]   store_count;
  logic [CountWidth-1:0]   store_count_next;
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] write_pointer_next;
  logic [PointerWidth-1:0] read_pointer_next;
  logic [StoreDepth-1:0]   entry_write;
  logic [71:0]             store_data [StoreDepth];
  logic                    head_clk;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // Head and store moves
  // The store is empty whenever the head is, so a push into an empty queue
  // goes straight to the head.
  assign push            = in_valid & in_ready;
  assign store_empty     = (store_count == '0);
  assign head_free       = out_pop | ~out_valid;
  assign head_from_store = head_free & ~store_empty;
  assign head_from_input = head_free & store_empty & push;
  assign head_load       = head_from_store | head_from_input;
  assign store_write     = push & ~head_from_input;

  always_comb begin
    store_count_next = store_count;
    if (store_write & ~head_from_store) begin
      store_count_next = store_count + 1'b1;
    end else if (head_from_store & ~store_write) begin
      store_count_next = store_count - 1'b1;
    end
  end

  assign write_pointer_next = (write_pointer == PointerLast) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next  = (read_pointer == PointerLast) ? '0 : read_pointer + 1'b1;

  // Pointers, count and port flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer_next;
      end
      if (head_from_store) begin
        read_pointer <= read_pointer_next;
      end
      store_count <= store_count_next;
      out_valid   <= head_load | (out_valid & ~out_pop);
      in_ready    <= accept_enable & (store_count_next != CountFull);
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < StoreDepth; entry++) begin : gen_entry
    logic        entry_clk;
    logic [71:0] entry_data;

    assign entry_write[entry] = store_write & (write_pointer == PointerWidth'(entry));

    sf_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign store_data[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  sf_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= store_empty ? in_data : store_data[read_pointer];
  end

endmodule
