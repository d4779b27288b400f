// ============================================================================
// sf_plru.sv   Tree pseudo-LRU store, forwarding and update
// ============================================================================

module sf_plru (
  input  logic        clk,
  input  logic        rst_n,

  // Init
  input  logic        init_active,
  input  logic [5:0]  init_address,

  // Tree read, stage I
  input  logic        read_enable,
  input  logic [5:0]  read_address,

  // Pipeline
  input  logic        allocate_e1,
  input  logic [7:0]  set_e1,
  input  logic [7:0]  set_e2,
  input  logic [7:0]  set_e3,
  input  logic [7:0]  set_e4,

  // Touch of the operation at E4
  input  logic        touch_valid_e4,
  input  logic [3:0]  touch_way_e4,

  // Forwarded tree, stage S
  output logic [14:0] tree
);

  logic [63:0] read_data;
  logic [14:0] tree_read;
  logic [14:0] tree_e2;
  logic [14:0] tree_e3;
  logic        allocate_e2;
  logic        same_set_e3;
  logic        touch_valid_e5;
  logic [7:0]  touch_set_e5;
  logic [3:0]  touch_way_e5;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic logic [14:0] touch_bits(input logic [3:0] way);
    logic [14:0] bits;
    bits = 15'd0;
    bits[0]                = ~way[3];
    bits[1 + way[3]]       = ~way[2];
    bits[3 + way[3:2]]     = ~way[1];
    bits[7 + way[3:1]]     = ~way[0];
    return bits;
  endfunction

  function automatic logic [14:0] touch_mask(input logic [3:1] way);
    logic [14:0] bits;
    bits = 15'd0;
    bits[0]                = 1'b1;
    bits[1 + way[3]]       = 1'b1;
    bits[3 + way[3:2]]     = 1'b1;
    bits[7 + way[3:1]]     = 1'b1;
    return bits;
  endfunction

  function automatic logic [14:0] apply(input logic [14:0] tree_in, input logic enable, input logic [3:0] way);
    logic [14:0] mask;
    mask = {15{enable}} & touch_mask(way[3:1]);
    return (tree_in & ~mask) | (touch_bits(way) & mask);
  endfunction

  // ------------------------------------------------------------------------
  // Store: four sets a word
  // ------------------------------------------------------------------------
  always_comb begin
    write_enable  = init_active | touch_valid_e4;
    write_address = init_active ? init_address : set_e4[7:2];
    write_data    = 64'd0;
    write_mask    = {64{init_active}};
    if (!init_active) begin
      // Constant slices: a variable part-select here becomes a shift by a
      // negative amount that Verilator misreads in Yosys-written Verilog.
      for (int s = 0; s < 4; s++) begin
        if (set_e4[1:0] == s[1:0]) begin
          write_data[16*s +: 15] = touch_bits(touch_way_e4);
          write_mask[16*s +: 15] = touch_mask(touch_way_e4[3:1]);
        end
      end
    end
  end

  sf_regfile_64x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ------------------------------------------------------------------------
  // Forwarding of the four touches not yet in the store
  // ------------------------------------------------------------------------
  // A read at E1 misses the writes of the four operations issued just
  // before it; they are applied here in issue order, oldest first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid_e5 <= 1'b0;
    end else begin
      touch_valid_e5 <= touch_valid_e4;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_e5 <= set_e4;
    touch_way_e5 <= touch_way_e4;
  end

  assign tree_read = read_data[16*set_e1[1:0] +: 15];

  // Stage R: the operations three and four slots ahead
  always_ff @(posedge clk) begin
    if (allocate_e1) begin
      tree_e2 <= apply(apply(tree_read, touch_valid_e5 & (touch_set_e5 == set_e1), touch_way_e5),
                       touch_valid_e4 & (set_e4 == set_e1), touch_way_e4);
    end
  end

  // Stage M: two slots ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_e2 <= 1'b0;
    end else begin
      allocate_e2 <= allocate_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_e2) begin
      tree_e3     <= apply(tree_e2, touch_valid_e4 & (set_e4 == set_e2), touch_way_e4);
      same_set_e3 <= set_e3 == set_e2;
    end
  end

  // Stage S: the operation just ahead
  assign tree = apply(tree_e3, touch_valid_e4 & same_set_e3, touch_way_e4);

endmodule
