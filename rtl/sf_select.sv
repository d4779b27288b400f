// ============================================================================
// sf_select.sv   Hit and victim select, response register
// ============================================================================

module sf_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Stage S
  input  logic [15:0][20:0] way_result_e3,
  input  logic              request_e3,
  input  logic              allocate_e3,
  input  logic              release_e3,
  input  logic              scrub_e3,
  input  logic [3:0]        cluster_e3,
  input  logic [15:0]       way_retired,
  input  logic [15:0]       way_retiring,
  input  logic              poison_e3,
  input  logic [14:0]       plru_tree,

  // Results at E4
  output logic              hit_e4,
  output logic [1:0]        hit_state_e4,
  output logic [15:0]       hit_presence_e4,
  output logic [15:0]       write_way_e4,
  output logic              write_zero_e4,
  output logic              victim_binv_e4,
  output logic              alloc_failed_e4,
  output logic              touch_valid_e4,
  output logic [3:0]        touch_way_e4,
  output logic              error_found_e4,
  output logic [3:0]        error_way_e4,
  output logic              error_uncorrectable_e4,
  output logic              poison_set_e4,

  // Stage O
  input  logic              request_e4,
  input  logic [1:0]        opcode_e4,
  input  logic [11:0]       txn_id_e4,
  input  logic              tracker_pending_e4,
  input  logic [15:0]       tracker_presence_e4,
  output logic              resp_valid,
  output logic [39:0]       resp_data
);

  logic [15:0]       hit;
  logic [15:0][1:0]  state;
  logic [15:0][15:0] presence;
  logic [15:0]       correctable;
  logic [15:0]       uncorrectable;
  logic              any_hit;
  logic [1:0]        hit_state;
  logic [15:0]       hit_presence;
  logic [3:0]        hit_way;
  logic [15:0]       error_ways;
  logic [15:0]       error_first;
  logic [3:0]        error_way;
  logic              uncorrectable_any;
  logic [15:0]       candidate;
  logic [15:0]       invalid;
  logic [15:0]       invalid_first;
  logic [15:0]       plru_onehot;
  logic [3:0]        victim_way;
  logic [15:0]       victim_onehot;
  logic [15:0]       cluster_bit;
  logic              release_empty;
  logic              allocate_miss;
  logic              no_candidate;
  logic              lookup_hit;
  logic [15:0]       write_way;
  logic [3:0]        response_way;
  logic [3:0]        response_way_e4;
  logic              error_e4;
  logic              clk_response;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic logic [15:0] lowest(input logic [15:0] vector);
    logic [15:0] first;
    logic        below;
    below = 1'b0;
    for (int w = 0; w < 16; w++) begin
      first[w] = vector[w] & ~below;
      below    = below | vector[w];
    end
    return first;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int w = 0; w < 16; w++) begin
      if (onehot[w]) index = index | w[3:0];
    end
    return index;
  endfunction

  // Tree descent, turning away from a side without candidates. Every node
  // decides at once and the leaf whose path agrees with all four is taken.
  function automatic logic [15:0] descend(input logic [14:0] tree, input logic [15:0] allowed);
    logic [7:0]  pair;
    logic [3:0]  quad;
    logic [1:0]  half;
    logic [14:0] upper;
    logic [15:0] leaf;
    for (int n = 0; n < 8; n++) pair[n] = allowed[2*n] | allowed[2*n+1];
    for (int n = 0; n < 4; n++) quad[n] = pair[2*n] | pair[2*n+1];
    for (int n = 0; n < 2; n++) half[n] = quad[2*n] | quad[2*n+1];
    upper[0] = tree[0] ? half[1] : ~half[0];
    for (int n = 0; n < 2; n++) upper[1 + n] = tree[1 + n] ? quad[2*n+1] : ~quad[2*n];
    for (int n = 0; n < 4; n++) upper[3 + n] = tree[3 + n] ? pair[2*n+1] : ~pair[2*n];
    for (int n = 0; n < 8; n++) upper[7 + n] = tree[7 + n] ? allowed[2*n+1] : ~allowed[2*n];
    for (int w = 0; w < 16; w++) begin
      leaf[w] = (upper[0] == w[3]) & (upper[1 + w[3]] == w[2])
              & (upper[3 + w[3:2]] == w[1]) & (upper[7 + w[3:1]] == w[0]);
    end
    return leaf;
  endfunction

  // ------------------------------------------------------------------------
  // Stage S: way results
  // ------------------------------------------------------------------------
  for (genvar w = 0; w < 16; w++) begin : gen_result
    assign hit[w]           = way_result_e3[w][0];
    assign state[w]         = way_result_e3[w][2:1];
    assign presence[w]      = way_result_e3[w][18:3];
    // Ways retired at issue were not read. A way that retires later still
    // reports what this read found in it.
    assign correctable[w]   = way_result_e3[w][19];
    assign uncorrectable[w] = way_result_e3[w][20];
  end

  // Hit select
  always_comb begin
    hit_state    = 2'd0;
    hit_presence = 16'd0;
    for (int w = 0; w < 16; w++) begin
      hit_state    = hit_state | ({2{hit[w]}} & state[w]);
      hit_presence = hit_presence | ({16{hit[w]}} & presence[w]);
    end
  end

  assign any_hit = |hit;
  assign hit_way = encode(hit);

  // Errors, lowest way first
  assign error_ways        = correctable | uncorrectable;
  assign error_first       = lowest(error_ways);
  assign error_way         = encode(error_first);
  assign uncorrectable_any = |uncorrectable;

  // Victim
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      candidate[w] = ~way_retired[w] & ~way_retiring[w] & ~uncorrectable[w];
      invalid[w]   = candidate[w] & (state[w] == 2'd0);
    end
  end

  assign invalid_first = lowest(invalid);
  assign plru_onehot   = descend(plru_tree, candidate);
  assign victim_onehot = (|invalid) ? invalid_first : plru_onehot;
  assign victim_way    = encode(victim_onehot);
  assign no_candidate  = ~|candidate;
  assign allocate_miss = allocate_e3 & ~any_hit;
  assign lookup_hit    = request_e3 & ~allocate_e3 & ~release_e3 & any_hit;

  // Way written at the write slot
  always_comb begin
    write_way = 16'd0;
    if (allocate_e3) begin
      write_way = any_hit ? hit : (no_candidate ? 16'd0 : victim_onehot);
    end
    if (release_e3) begin
      write_way = hit;
    end
    if (scrub_e3) begin
      write_way = error_ways;
    end
  end

  // A release that clears the last cluster writes the invalid codeword, and
  // so does a scrub that finds its entry uncorrectable.
  assign cluster_bit   = 16'd1 << cluster_e3;
  assign release_empty = (hit_presence & ~cluster_bit) == 16'd0;

  assign response_way = any_hit ? hit_way : ((allocate_miss & ~no_candidate) ? victim_way : 4'd0);

  // ------------------------------------------------------------------------
  // E4 registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_way_e4    <= 16'd0;
      write_zero_e4   <= 1'b0;
      victim_binv_e4  <= 1'b0;
      alloc_failed_e4 <= 1'b0;
      touch_valid_e4  <= 1'b0;
      error_found_e4  <= 1'b0;
      poison_set_e4   <= 1'b0;
    end else begin
      write_way_e4    <= write_way;
      write_zero_e4   <= (release_e3 & release_empty) | (scrub_e3 & uncorrectable_any);
      victim_binv_e4  <= allocate_miss & ~no_candidate & ~|invalid;
      alloc_failed_e4 <= allocate_miss & no_candidate;
      touch_valid_e4  <= lookup_hit | (allocate_e3 & (any_hit | ~no_candidate));
      error_found_e4  <= |error_ways;
      poison_set_e4   <= uncorrectable_any | (allocate_miss & no_candidate);
    end
  end

  always_ff @(posedge clk) begin
    hit_e4                 <= any_hit;
    hit_state_e4           <= hit_state;
    hit_presence_e4        <= hit_presence;
    touch_way_e4           <= any_hit ? hit_way : victim_way;
    error_way_e4           <= error_way;
    error_uncorrectable_e4 <= |(error_first & uncorrectable);
    error_e4               <= poison_e3 | uncorrectable_any;
    response_way_e4        <= response_way;
  end

  // ------------------------------------------------------------------------
  // Stage O: response register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= request_e4;
    end
  end

  sf_clock_gate u_cg_response (
    .clk         (clk),
    .enable      (request_e4),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    resp_data[11:0]  <= txn_id_e4;
    resp_data[13:12] <= opcode_e4;
    resp_data[14]    <= hit_e4;
    resp_data[18:15] <= response_way_e4;
    resp_data[20:19] <= hit_state_e4;
    resp_data[36:21] <= error_e4 ? 16'hFFFF : (hit_presence_e4 | tracker_presence_e4);
    resp_data[37]    <= tracker_pending_e4;
    resp_data[38]    <= error_e4;
    resp_data[39]    <= alloc_failed_e4;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((hit & (hit - 16'd1)) == 16'd0);
    end
  end

endmodule
