// ============================================================================
// sf_binv.sv   Back-invalidate tracker, credits and output
// ============================================================================

module sf_binv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reservations
  input  logic        reserve_one,
  input  logic        reserve_drain,
  output logic [4:0]  free_entries,
  output logic [3:0]  free_credits,

  // Line match, stages M and S
  input  logic [7:0]  set_e2,
  input  logic [37:0] tag_e2,
  output logic        tracker_pending_e4,
  output logic [15:0] tracker_presence_e4,

  // Fill from the tag return path
  input  logic        allocate_e4,
  input  logic [7:0]  set_e4,
  input  logic        victim_binv_e4,
  input  logic        walk_return_valid,
  input  logic [7:0]  walk_return_set,
  input  logic [56:0] return_data,

  // Mesh stop link
  output logic        binv_valid,
  output logic [71:0] binv_data,
  input  logic        binv_credit,
  input  logic        bcmp_valid,
  input  logic [11:0] bcmp_data,

  // Link log
  input  logic [1:0]  link_log_clear,
  output logic [3:0]  stray_entry,
  output logic        stray_completion,
  output logic        stray_credit
);

  logic [15:0]       entry_valid;
  logic [15:0][45:0] entry_line;
  logic [15:0][15:0] entry_presence;
  logic [15:0]       match_e3;
  logic [15:0]       live;
  logic [15:0]       live_presence;
  logic [15:0]       clk_entry;
  logic [15:0]       free_onehot;
  logic [15:0]       fill_onehot;
  logic              return_slot;
  logic [3:0]        fill_index;
  logic              walk_entry_valid;
  logic              fill;
  logic              unused;
  logic [7:0]        fill_set;
  logic [3:0]        completion_index;
  logic              completion;
  logic              completion_stray;
  logic [15:0]       completion_onehot;
  logic [3:0]        credit_count;
  logic              credit_stray;
  logic              credit_taken;
  logic              credit_in;
  logic              completion_in;
  logic              unused_e6;
  logic [4:0]        entries_returned;
  logic [3:0]        credits_returned;

  // ------------------------------------------------------------------------
  // Fill, in return order
  // ------------------------------------------------------------------------
  // The lowest free entry loads in every return slot; it becomes valid only
  // when the entry needs a back-invalidate. This keeps the late return data
  // off the clock gate enables.
  assign walk_entry_valid = (return_data[39:38] != 2'd0) & ~return_data[56];
  assign return_slot      = victim_binv_e4 | walk_return_valid;
  assign fill             = victim_binv_e4 | (walk_return_valid & walk_entry_valid);
  assign unused           = (allocate_e4 & ~victim_binv_e4) | (walk_return_valid & ~walk_entry_valid);
  assign fill_set         = walk_return_valid ? walk_return_set : set_e4;
  assign free_onehot      = ~entry_valid & (entry_valid + 16'd1);
  assign fill_onehot      = {16{fill}} & free_onehot;

  always_comb begin
    fill_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (free_onehot[e]) fill_index = fill_index | e[3:0];
    end
  end

  // ------------------------------------------------------------------------
  // Completions
  // ------------------------------------------------------------------------
  // Completions and credits are registered at the port and taken a cycle
  // later, to keep the port's input delay off the tracker logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_in <= 1'b0;
      credit_in     <= 1'b0;
    end else begin
      completion_in <= bcmp_valid;
      credit_in     <= binv_credit;
    end
  end

  always_ff @(posedge clk) begin
    completion_index <= bcmp_data[3:0];
  end

  assign completion_onehot = 16'd1 << completion_index;
  assign completion        = completion_in & entry_valid[completion_index];
  assign completion_stray  = completion_in & ~entry_valid[completion_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
    end else begin
      entry_valid <= (entry_valid & ~({16{completion}} & completion_onehot)) | fill_onehot;
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar e = 0; e < 16; e++) begin : gen_entry
    sf_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (return_slot & free_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry[e])
    );

    logic [45:0] line;
    logic [15:0] presence;

    always_ff @(posedge clk_entry[e]) begin
      line     <= {return_data[37:0], fill_set};
      presence <= return_data[55:40];
    end

    assign entry_line[e]     = line;
    assign entry_presence[e] = presence;
  end

  // Stage M: line match
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      match_e3[e] <= entry_valid[e] & (entry_line[e] == {tag_e2, set_e2});
    end
  end

  // Stage S: an entry freed since the match no longer counts
  assign live = match_e3 & entry_valid;

  always_comb begin
    live_presence = 16'd0;
    for (int e = 0; e < 16; e++) begin
      live_presence = live_presence | ({16{live[e]}} & entry_presence[e]);
    end
  end

  always_ff @(posedge clk) begin
    tracker_pending_e4  <= |live;
    tracker_presence_e4 <= live_presence;
  end

  // ------------------------------------------------------------------------
  // Free counts and credits
  // ------------------------------------------------------------------------
  // Entries and credits are reserved as counts, at issue for an allocate and
  // a cycle ahead of its return slot for a walked entry; a fill turns a
  // reserved entry into a valid one and spends its reserved credit. An
  // unused reservation is returned a cycle after its return slot, and the
  // reservation of the issuing operation comes last, as it is the latest.
  assign credit_stray = credit_in & (credit_count == 4'd8);
  assign credit_taken = credit_in & ~credit_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unused_e6 <= 1'b0;
    end else begin
      unused_e6 <= unused;
    end
  end

  assign entries_returned = free_entries + {4'd0, unused_e6} + {4'd0, completion};
  assign credits_returned = free_credits + {3'd0, unused_e6} + {3'd0, credit_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 5'd16;
      free_credits <= 4'd8;
      credit_count <= 4'd8;
    end else begin
      if (reserve_one | reserve_drain) begin
        free_entries <= entries_returned - 5'd1;
        free_credits <= credits_returned - 4'd1;
      end else begin
        free_entries <= entries_returned;
        free_credits <= credits_returned;
      end
      credit_count <= credit_count - {3'd0, fill} + {3'd0, credit_taken};
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binv_valid <= 1'b0;
    end else begin
      binv_valid <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (return_slot) begin
      binv_data <= {5'd0, walk_return_valid, fill_index, return_data[55:40], return_data[37:0], fill_set};
    end
  end

  // ------------------------------------------------------------------------
  // Link log
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_completion <= 1'b0;
      stray_credit     <= 1'b0;
      stray_entry      <= 4'd0;
    end else begin
      stray_completion <= (stray_completion & ~link_log_clear[0]) | completion_stray;
      stray_credit     <= (stray_credit & ~link_log_clear[1]) | credit_stray;
      if (completion_stray) begin
        stray_entry <= completion_index;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill && entry_valid == 16'hFFFF));
      assert (!(fill && credit_count == 4'd0));
      assert (!(victim_binv_e4 && walk_return_valid));
    end
  end

endmodule
