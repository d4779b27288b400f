// ============================================================================
// sf_issue.sv   Issue control, set hazards, slots and init
// ============================================================================

module sf_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request queue head
  input  logic        head_valid,
  input  logic [71:0] head_data,
  output logic        head_pop,
  output logic        accept_enable,
  output logic        init_done,

  // Way state
  input  logic [15:0] way_retired,
  input  logic [15:0] way_retiring,

  // Retirement walk
  input  logic [7:0]  walk_pointer,
  input  logic        walk_hold,
  input  logic        walk_pending_next,
  input  logic [15:0] walk_entry_e3,
  output logic        walk_issue,
  output logic [15:0] walk_read_mask,
  output logic        walk_busy,
  output logic        walk_return_valid,
  output logic [15:0] walk_return_select,
  output logic [7:0]  walk_return_set,

  // Scrub register
  input  logic        scrub_request,
  input  logic [7:0]  scrub_set,
  input  logic [3:0]  scrub_way,
  output logic        scrub_issue,

  // Tracker and credit reservations
  input  logic [4:0]  free_entries,
  input  logic [3:0]  free_credits,
  output logic        reserve_one,
  output logic        reserve_drain,

  // Tag array, stage I
  output logic [7:0]  ram_address,
  output logic [15:0] ram_read_enable,
  output logic        init_active,
  output logic [5:0]  tree_init_address,

  // Replacement store read, stage I
  output logic        tree_read,
  output logic [5:0]  tree_read_address,

  // Way capture and tag return
  output logic [15:0] capture_e3,
  output logic [15:0] return_word_e2,

  // Pipeline
  output logic        allocate_e1,
  output logic [7:0]  set_e1,
  output logic [7:0]  set_e2,
  output logic [37:0] tag_e2,
  output logic        request_e3,
  output logic        allocate_e3,
  output logic        release_e3,
  output logic        scrub_e2,
  output logic        scrub_e3,
  output logic [7:0]  set_e3,
  output logic [37:0] tag_e3,
  output logic [3:0]  cluster_e3,
  output logic        request_e4,
  output logic        allocate_e4,
  output logic        release_e4,
  output logic        scrub_e4,
  output logic [7:0]  set_e4,
  output logic [37:0] tag_e4,
  output logic [3:0]  cluster_e4,
  output logic [1:0]  state_e4,
  output logic [1:0]  opcode_e4,
  output logic [11:0] txn_id_e4
);

  // Request fields
  logic [1:0]  head_opcode;
  logic [7:0]  head_set;
  logic [37:0] head_tag;
  logic [3:0]  head_cluster;
  logic [1:0]  head_state;
  logic [11:0] head_txn_id;
  logic        head_allocate;
  logic        head_release;

  // Pipeline flags
  logic        request_e1;
  logic        release_e1;
  logic        walk_e1;
  logic        scrub_e1;
  logic        request_e2;
  logic        allocate_e2;
  logic        release_e2;
  logic        walk_e2;
  logic        walk_e3;
  logic        rmw_e1;
  logic        rmw_e2;
  logic        rmw_e3;
  logic        rmw_e4;
  logic        valid_e1;
  logic        valid_e2;
  logic        valid_e3;

  // Pipeline data
  logic        clk_e1;
  logic        clk_e2;
  logic        clk_e3;
  logic        clk_e4;
  logic [37:0] tag_e1;
  logic [3:0]  cluster_e1;
  logic [1:0]  state_e1;
  logic [1:0]  opcode_e1;
  logic [11:0] txn_id_e1;
  logic [15:0] read_mask_e1;
  logic [3:0]  cluster_e2;
  logic [1:0]  state_e2;
  logic [1:0]  opcode_e2;
  logic [11:0] txn_id_e2;
  logic [15:0] read_mask_e2;
  logic [1:0]  state_e3;
  logic [1:0]  opcode_e3;
  logic [11:0] txn_id_e3;
  logic [15:0] read_mask_e3;

  // Slot choice
  logic        write_slot;
  logic        walk_due;
  logic        walk_go;
  logic        scrub_go;
  logic        head_go;
  logic        issue_any;
  logic        allocate_ready;
  logic [15:0] scrub_onehot;

  // Walk slot and walked entries
  logic [3:0]  walk_timer;
  logic [15:0] walk_found;
  logic [15:0] walk_queue;
  logic [15:0] walk_next;
  logic [15:0] walk_waiting;
  logic        drain;

  // Return path slots, bit j is the cycle j ahead of this one
  logic [11:0] bus_busy;
  logic [11:0] bus_reserve;

  logic [8:0]  init_count;
  logic [7:0]  init_address;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic logic [15:0] lowest(input logic [15:0] vector);
    return vector & (~vector + 16'd1);
  endfunction

  function automatic logic held_by_rmw(input logic [7:0] set,
                                       input logic rmw_1, input logic [7:0] set_1,
                                       input logic rmw_2, input logic [7:0] set_2,
                                       input logic rmw_3, input logic [7:0] set_3);
    return (rmw_1 & (set_1 == set)) | (rmw_2 & (set_2 == set)) | (rmw_3 & (set_3 == set));
  endfunction

  // ------------------------------------------------------------------------
  // Init sequence
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'd0;
    end else if (!init_count[8]) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_active  = ~init_count[8];
  assign init_done    = init_count[8];
  assign init_address = init_count[7:0];

  // The queue's ready is a register, so it is enabled one cycle early to
  // rise with the last init write.
  assign accept_enable = init_done | (init_count == 9'd255);
  assign tree_init_address = init_count[5:0];

  // ------------------------------------------------------------------------
  // Head decode
  // ------------------------------------------------------------------------
  assign head_opcode   = head_data[1:0];
  assign head_set      = head_data[9:2];
  assign head_tag      = head_data[47:10];
  assign head_cluster  = head_data[51:48];
  assign head_state    = head_data[53:52];
  assign head_txn_id   = head_data[65:54];
  assign head_allocate = head_opcode == 2'd1;
  assign head_release  = head_opcode == 2'd2;

  // ------------------------------------------------------------------------
  // Walk slot
  // ------------------------------------------------------------------------
  // One walk read at most every 16 cycles. The due flag is a register, set
  // in the cycle in which the pointer moves so that the next read can issue
  // right after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_timer <= 4'd15;
    end else if (walk_go) begin
      walk_timer <= 4'd0;
    end else if (walk_timer != 4'd15) begin
      walk_timer <= walk_timer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_due <= 1'b0;
    end else begin
      walk_due <= ~walk_go & (walk_timer >= 4'd14) & walk_pending_next;
    end
  end

  // ------------------------------------------------------------------------
  // Stage I: slot choice
  // ------------------------------------------------------------------------
  assign rmw_e1     = allocate_e1 | release_e1 | scrub_e1;
  assign rmw_e2     = allocate_e2 | release_e2 | scrub_e2;
  assign rmw_e3     = allocate_e3 | release_e3 | scrub_e3;
  assign rmw_e4     = allocate_e4 | release_e4 | scrub_e4;
  assign write_slot = rmw_e4;

  // The slot goes by registered wants, so that no set compare lies in front
  // of another; a walk read or scrub whose set is held leaves the slot empty.
  // Allocates stand back from a due walk read until its walked entries are
  // all in the tracker, so that freed tracker entries and credits go to the
  // walk first and no victim meets a walked entry on the tag return path.
  assign allocate_ready = (free_entries != 5'd0) & (free_credits != 4'd0)
                        & ~bus_busy[4] & ~walk_due & ~walk_busy;

  assign walk_go = init_done & ~write_slot & walk_due
                 & ~held_by_rmw(walk_pointer, rmw_e1, set_e1, rmw_e2, set_e2, rmw_e3, set_e3);

  assign scrub_go = init_done & ~write_slot & ~walk_due & scrub_request & ~bus_busy[2]
                  & ~held_by_rmw(scrub_set, rmw_e1, set_e1, rmw_e2, set_e2, rmw_e3, set_e3)
                  & ~(walk_hold & (walk_pointer == scrub_set));

  assign head_go = init_done & ~write_slot & ~walk_due & ~scrub_request & head_valid
                 & ~held_by_rmw(head_set, rmw_e1, set_e1, rmw_e2, set_e2, rmw_e3, set_e3)
                 & ~(walk_hold & (walk_pointer == head_set))
                 & (~head_allocate | allocate_ready);

  assign issue_any    = walk_go | scrub_go | head_go;
  assign head_pop     = head_go;
  assign walk_issue   = walk_go;
  assign scrub_issue  = scrub_go;
  assign scrub_onehot = 16'd1 << scrub_way;

  // Macro address and read enables
  always_comb begin
    if (init_active) begin
      ram_address = init_address;
    end else if (write_slot) begin
      ram_address = set_e4;
    end else if (walk_due) begin
      ram_address = walk_pointer;
    end else if (scrub_request) begin
      ram_address = scrub_set;
    end else begin
      ram_address = head_set;
    end
  end

  assign walk_read_mask  = way_retiring;
  assign ram_read_enable = ({16{walk_go}} & walk_read_mask)
                         | ({16{scrub_go}} & scrub_onehot & ~way_retired)
                         | ({16{head_go}} & ~way_retired);

  assign tree_read         = head_go & head_allocate;
  assign tree_read_address = head_set[7:2];

  assign reserve_one = head_go & head_allocate;

  always_comb begin
    bus_reserve = 12'd0;
    if (head_go && head_allocate) begin
      bus_reserve[4] = 1'b1;
    end
    if (scrub_go) begin
      bus_reserve[2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_busy <= 12'd0;
    end else begin
      bus_busy <= (bus_busy | bus_reserve) >> 1;
    end
  end

  // ------------------------------------------------------------------------
  // Pipeline flags
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_e1  <= 1'b0;
      allocate_e1 <= 1'b0;
      release_e1  <= 1'b0;
      walk_e1     <= 1'b0;
      scrub_e1    <= 1'b0;
      request_e2  <= 1'b0;
      allocate_e2 <= 1'b0;
      release_e2  <= 1'b0;
      walk_e2     <= 1'b0;
      scrub_e2    <= 1'b0;
      request_e3  <= 1'b0;
      allocate_e3 <= 1'b0;
      release_e3  <= 1'b0;
      walk_e3     <= 1'b0;
      scrub_e3    <= 1'b0;
      request_e4  <= 1'b0;
      allocate_e4 <= 1'b0;
      release_e4  <= 1'b0;
      scrub_e4    <= 1'b0;
    end else begin
      request_e1  <= head_go;
      allocate_e1 <= head_go & head_allocate;
      release_e1  <= head_go & head_release;
      walk_e1     <= walk_go;
      scrub_e1    <= scrub_go;
      request_e2  <= request_e1;
      allocate_e2 <= allocate_e1;
      release_e2  <= release_e1;
      walk_e2     <= walk_e1;
      scrub_e2    <= scrub_e1;
      request_e3  <= request_e2;
      allocate_e3 <= allocate_e2;
      release_e3  <= release_e2;
      walk_e3     <= walk_e2;
      scrub_e3    <= scrub_e2;
      request_e4  <= request_e3;
      allocate_e4 <= allocate_e3;
      release_e4  <= release_e3;
      scrub_e4    <= scrub_e3;
    end
  end

  assign valid_e1 = request_e1 | walk_e1 | scrub_e1;
  assign valid_e2 = request_e2 | walk_e2 | scrub_e2;
  assign valid_e3 = request_e3 | walk_e3 | scrub_e3;

  // ------------------------------------------------------------------------
  // Pipeline data
  // ------------------------------------------------------------------------
  sf_clock_gate u_cg_e1 (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    set_e1       <= ram_address;
    tag_e1       <= head_tag;
    cluster_e1   <= head_cluster;
    state_e1     <= head_state;
    opcode_e1    <= head_opcode;
    txn_id_e1    <= head_txn_id;
    read_mask_e1 <= ram_read_enable;
  end

  sf_clock_gate u_cg_e2 (
    .clk         (clk),
    .enable      (valid_e1),
    .test_enable (scan_en),
    .gated_clk   (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    set_e2       <= set_e1;
    tag_e2       <= tag_e1;
    cluster_e2   <= cluster_e1;
    state_e2     <= state_e1;
    opcode_e2    <= opcode_e1;
    txn_id_e2    <= txn_id_e1;
    read_mask_e2 <= read_mask_e1;
  end

  sf_clock_gate u_cg_e3 (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (scan_en),
    .gated_clk   (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    set_e3       <= set_e2;
    tag_e3       <= tag_e2;
    cluster_e3   <= cluster_e2;
    state_e3     <= state_e2;
    opcode_e3    <= opcode_e2;
    txn_id_e3    <= txn_id_e2;
    read_mask_e3 <= read_mask_e2;
  end

  sf_clock_gate u_cg_e4 (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_e4)
  );

  always_ff @(posedge clk_e4) begin
    set_e4     <= set_e3;
    tag_e4     <= tag_e3;
    cluster_e4 <= cluster_e3;
    state_e4   <= state_e3;
    opcode_e4  <= opcode_e3;
    txn_id_e4  <= txn_id_e3;
  end

  // ------------------------------------------------------------------------
  // Way capture, scrub word and walk tag return
  // ------------------------------------------------------------------------
  assign capture_e3     = ({16{allocate_e3}} & ~(way_retired | way_retiring))
                        | ({16{walk_e3}} & read_mask_e3);
  assign return_word_e2 = {16{scrub_e2}} & read_mask_e2;

  // Walked entries that need a back-invalidate wait in their ways' capture
  // registers and go to the tracker one a cycle, in way order, when the tag
  // return path, a tracker entry and a credit are free. The return path is
  // taken by a victim at E4 and a scrub word at E2, which were issued
  // earlier and go first.
  assign walk_found = {16{walk_e3}} & read_mask_e3 & walk_entry_e3;
  assign walk_queue = walk_waiting | walk_found;
  assign walk_next  = lowest(walk_queue);
  assign drain      = (walk_queue != 16'd0) & (free_entries != 5'd0) & (free_credits != 4'd0)
                    & ~allocate_e3 & ~scrub_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_waiting       <= 16'd0;
      walk_return_select <= 16'd0;
      walk_return_valid  <= 1'b0;
    end else begin
      walk_waiting       <= walk_queue & ~({16{drain}} & walk_next);
      walk_return_select <= {16{drain}} & walk_next;
      walk_return_valid  <= drain;
    end
  end

  assign reserve_drain = drain;

  always_ff @(posedge clk) begin
    if (walk_e3) begin
      walk_return_set <= set_e3;
    end
  end

  // The set is released in the cycle in which its last walked entry fills
  // the tracker.
  assign walk_busy = walk_e1 | walk_e2 | walk_e3 | (walk_waiting != 16'd0);

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_slot && issue_any));
      assert (!(drain && reserve_one));
      assert (!(walk_go && walk_hold));
      assert (!(valid_e1 && rmw_e2 && set_e1 == set_e2));
      assert (!(valid_e1 && rmw_e3 && set_e1 == set_e3));
      assert (!(valid_e1 && rmw_e4 && set_e1 == set_e4));
    end
  end

endmodule
