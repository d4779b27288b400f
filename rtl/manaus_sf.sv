// ============================================================================
// manaus_sf.sv   Manaus-SF snoop filter slice, top level
// ============================================================================

module manaus_sf #(
  parameter int REQ_QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Home agent
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [71:0] req_data,
  output logic        resp_valid,
  output logic [39:0] resp_data,

  // Mesh stop
  output logic        binv_valid,
  output logic [71:0] binv_data,
  input  logic        binv_credit,
  input  logic        bcmp_valid,
  input  logic [11:0] bcmp_data,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic              core_rst_n;
  logic              core_rst_ahead_n;
  logic              axi_core_rst_n;
  logic              axi_rst_async_n;
  logic              core_in_reset;

  // Queue head
  logic              head_valid;
  logic [71:0]       head_data;
  logic              head_pop;
  logic              accept_enable;
  logic              init_done;

  // Tag array ports
  logic [7:0]        ram_address;
  logic [15:0]       ram_read_enable;
  logic [15:0]       ram_write_enable;
  logic [63:0]       ram_write_data;
  logic              init_active;
  logic [5:0]        tree_init_address;

  // Ways
  logic [15:0]       can_hit_e2;
  logic [15:0][20:0] way_result_e3;
  logic [15:0]       capture_e3;
  logic [15:0]       return_word_e2;
  logic [15:0]       return_capture;
  logic [15:0][56:0] way_return;
  logic [56:0]       return_data;

  // Pipeline
  logic              allocate_e1;
  logic [7:0]        set_e1;
  logic [7:0]        set_e2;
  logic [37:0]       tag_e2;
  logic              request_e3;
  logic              allocate_e3;
  logic              release_e3;
  logic              scrub_e2;
  logic              scrub_e3;
  logic [7:0]        set_e3;
  logic [37:0]       tag_e3;
  logic [3:0]        cluster_e3;
  logic              request_e4;
  logic              allocate_e4;
  logic              release_e4;
  logic              scrub_e4;
  logic [7:0]        set_e4;
  logic [37:0]       tag_e4;
  logic [3:0]        cluster_e4;
  logic [1:0]        state_e4;
  logic [1:0]        opcode_e4;
  logic [11:0]       txn_id_e4;

  // Replacement
  logic              tree_read;
  logic [5:0]        tree_read_address;
  logic [14:0]       plru_tree;

  // Select results
  logic              hit_e4;
  logic [1:0]        hit_state_e4;
  logic [15:0]       hit_presence_e4;
  logic [15:0]       write_way_e4;
  logic              write_zero_e4;
  logic              victim_binv_e4;
  logic              alloc_failed_e4;
  logic              touch_valid_e4;
  logic [3:0]        touch_way_e4;
  logic              error_found_e4;
  logic [3:0]        error_way_e4;
  logic              error_uncorrectable_e4;
  logic              poison_set_e4;

  // Error isolation
  logic [15:0]       way_retired;
  logic [15:0]       way_retiring;
  logic              poison_e3;
  logic              scrub_request;
  logic [7:0]        scrub_set;
  logic [3:0]        scrub_way;
  logic              scrub_issue;
  logic [7:0]        walk_pointer;
  logic              walk_hold;
  logic              walk_pending_next;
  logic [15:0]       walk_entry_e3;
  logic              walk_issue;
  logic [15:0]       walk_read_mask;
  logic              walk_busy;
  logic              walk_return_valid;
  logic [15:0]       walk_return_select;
  logic [7:0]        walk_return_set;
  logic [15:0]       retire_refused;
  logic [15:0][7:0]  bucket_level;
  logic [31:0]       error_log;
  logic [15:0]       correctable_count;
  logic [15:0]       uncorrectable_count;
  logic [15:0]       alloc_fail_count;
  logic [255:0]      poison;

  // Tracker
  logic              reserve_one;
  logic              reserve_drain;
  logic [4:0]        free_entries;
  logic [3:0]        free_credits;
  logic              tracker_pending_e4;
  logic [15:0]       tracker_presence_e4;
  logic [3:0]        stray_entry;
  logic              stray_completion;
  logic              stray_credit;

  // Registers
  logic              reg_request;
  logic              reg_write;
  logic [11:0]       reg_address;
  logic [31:0]       reg_write_data;
  logic [3:0]        reg_write_strobe;
  logic              reg_acknowledge;
  logic [31:0]       reg_read_data;
  logic [1:0]        reg_response;
  logic [7:0]        threshold;
  logic [23:0]       drain_interval;
  logic              drain_restart;
  logic [15:0]       refused_clear;
  logic              error_log_clear;
  logic [1:0]        link_log_clear;
  logic              poison_clear;
  logic [2:0]        poison_clear_index;
  logic [31:0]       poison_clear_mask;

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  sf_reset_sync u_rst_sync_core (
    .clk       (clk),
    .arst_n      (rst_n),
    .rst_n_out   (core_rst_n),
    .rst_n_ahead (core_rst_ahead_n),
    .rst_n_async ()
  );

  sf_reset_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .arst_n      (axi_rst_n),
    .rst_n_out   (axi_core_rst_n),
    .rst_n_ahead (),
    .rst_n_async (axi_rst_async_n)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= ~core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Request queue and issue
  // ------------------------------------------------------------------------
  sf_req_queue #(
    .DEPTH (REQ_QUEUE_DEPTH)
  ) u_req_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (req_valid),
    .in_ready      (req_ready),
    .in_data       (req_data),
    .out_valid     (head_valid),
    .out_data      (head_data),
    .out_pop       (head_pop),
    .accept_enable (accept_enable)
  );

  sf_issue u_issue (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .head_pop               (head_pop),
    .accept_enable          (accept_enable),
    .init_done              (init_done),
    .way_retired            (way_retired),
    .way_retiring           (way_retiring),
    .walk_pointer           (walk_pointer),
    .walk_hold              (walk_hold),
    .walk_pending_next      (walk_pending_next),
    .walk_entry_e3          (walk_entry_e3),
    .walk_issue             (walk_issue),
    .walk_read_mask         (walk_read_mask),
    .walk_busy              (walk_busy),
    .walk_return_valid      (walk_return_valid),
    .walk_return_select     (walk_return_select),
    .walk_return_set        (walk_return_set),
    .scrub_request          (scrub_request),
    .scrub_set              (scrub_set),
    .scrub_way              (scrub_way),
    .scrub_issue            (scrub_issue),
    .free_entries           (free_entries),
    .free_credits           (free_credits),
    .reserve_one            (reserve_one),
    .reserve_drain          (reserve_drain),
    .ram_address            (ram_address),
    .ram_read_enable        (ram_read_enable),
    .init_active            (init_active),
    .tree_init_address      (tree_init_address),
    .tree_read              (tree_read),
    .tree_read_address      (tree_read_address),
    .capture_e3             (capture_e3),
    .return_word_e2         (return_word_e2),
    .allocate_e1            (allocate_e1),
    .set_e1                 (set_e1),
    .set_e2                 (set_e2),
    .tag_e2                 (tag_e2),
    .request_e3             (request_e3),
    .allocate_e3            (allocate_e3),
    .release_e3             (release_e3),
    .scrub_e2               (scrub_e2),
    .scrub_e3               (scrub_e3),
    .set_e3                 (set_e3),
    .tag_e3                 (tag_e3),
    .cluster_e3             (cluster_e3),
    .request_e4             (request_e4),
    .allocate_e4            (allocate_e4),
    .release_e4             (release_e4),
    .scrub_e4               (scrub_e4),
    .set_e4                 (set_e4),
    .tag_e4                 (tag_e4),
    .cluster_e4             (cluster_e4),
    .state_e4               (state_e4),
    .opcode_e4              (opcode_e4),
    .txn_id_e4              (txn_id_e4)
  );

  // ------------------------------------------------------------------------
  // Tag ways and return path
  // ------------------------------------------------------------------------
  // The return path carries one source a cycle: a victim (E4), a scrub
  // word (E2), or a walked entry in a cycle that neither of them takes.
  assign return_capture = ({16{victim_binv_e4}} & write_way_e4) | walk_return_select;

  // Walked entries that need a back-invalidate: valid and correctable
  for (genvar w = 0; w < 16; w++) begin : gen_walk_entry
    assign walk_entry_e3[w] = (way_result_e3[w][2:1] != 2'd0) & ~way_result_e3[w][20];
  end

  for (genvar w = 0; w < 16; w++) begin : gen_way
    sf_tag_way u_way (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .ram_address    (ram_address),
      .read_enable    (ram_read_enable[w]),
      .write_enable   (ram_write_enable[w]),
      .write_data     (ram_write_data),
      .request_tag_e2 (tag_e2),
      .can_hit_e2     (can_hit_e2[w]),
      .result_e3      (way_result_e3[w]),
      .capture_e3     (capture_e3[w]),
      .return_word    (return_word_e2[w]),
      .return_capture (return_capture[w]),
      .return_data    (way_return[w])
    );
  end

  always_comb begin
    return_data = 57'd0;
    for (int w = 0; w < 16; w++) begin
      return_data = return_data | way_return[w];
    end
  end

  // ------------------------------------------------------------------------
  // Replacement, select and write path
  // ------------------------------------------------------------------------
  sf_plru u_plru (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_active    (init_active),
    .init_address   (tree_init_address),
    .read_enable    (tree_read),
    .read_address   (tree_read_address),
    .allocate_e1    (allocate_e1),
    .set_e1         (set_e1),
    .set_e2         (set_e2),
    .set_e3         (set_e3),
    .set_e4         (set_e4),
    .touch_valid_e4 (touch_valid_e4),
    .touch_way_e4   (touch_way_e4),
    .tree           (plru_tree)
  );

  sf_select u_select (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .way_result_e3          (way_result_e3),
    .request_e3             (request_e3),
    .allocate_e3            (allocate_e3),
    .release_e3             (release_e3),
    .scrub_e3               (scrub_e3),
    .cluster_e3             (cluster_e3),
    .way_retired            (way_retired),
    .way_retiring           (way_retiring),
    .poison_e3              (poison_e3),
    .plru_tree              (plru_tree),
    .hit_e4                 (hit_e4),
    .hit_state_e4           (hit_state_e4),
    .hit_presence_e4        (hit_presence_e4),
    .write_way_e4           (write_way_e4),
    .write_zero_e4          (write_zero_e4),
    .victim_binv_e4         (victim_binv_e4),
    .alloc_failed_e4        (alloc_failed_e4),
    .touch_valid_e4         (touch_valid_e4),
    .touch_way_e4           (touch_way_e4),
    .error_found_e4         (error_found_e4),
    .error_way_e4           (error_way_e4),
    .error_uncorrectable_e4 (error_uncorrectable_e4),
    .poison_set_e4          (poison_set_e4),
    .request_e4             (request_e4),
    .opcode_e4              (opcode_e4),
    .txn_id_e4              (txn_id_e4),
    .tracker_pending_e4     (tracker_pending_e4),
    .tracker_presence_e4    (tracker_presence_e4),
    .resp_valid             (resp_valid),
    .resp_data              (resp_data)
  );

  sf_write_path u_write_path (
    .clk              (clk),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .scrub_e2         (scrub_e2),
    .scrub_e3         (scrub_e3),
    .return_entry     (return_data[55:0]),
    .tag_e3           (tag_e3),
    .allocate_e4      (allocate_e4),
    .release_e4       (release_e4),
    .scrub_e4         (scrub_e4),
    .tag_e4           (tag_e4),
    .cluster_e4       (cluster_e4),
    .state_e4         (state_e4),
    .hit_e4           (hit_e4),
    .hit_state_e4     (hit_state_e4),
    .hit_presence_e4  (hit_presence_e4),
    .write_way_e4     (write_way_e4),
    .write_zero_e4    (write_zero_e4),
    .ram_write_enable (ram_write_enable),
    .ram_write_data   (ram_write_data)
  );

  // ------------------------------------------------------------------------
  // Error isolation
  // ------------------------------------------------------------------------
  sf_err_iso u_err_iso (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .set_e1                 (set_e1),
    .set_e2                 (set_e2),
    .can_hit_e2             (can_hit_e2),
    .poison_e3              (poison_e3),
    .set_e4                 (set_e4),
    .error_found_e4         (error_found_e4),
    .error_way_e4           (error_way_e4),
    .error_uncorrectable_e4 (error_uncorrectable_e4),
    .poison_set_e4          (poison_set_e4),
    .alloc_failed_e4        (alloc_failed_e4),
    .scrub_e4               (scrub_e4),
    .scrub_request          (scrub_request),
    .scrub_set              (scrub_set),
    .scrub_way              (scrub_way),
    .scrub_issue            (scrub_issue),
    .way_retired            (way_retired),
    .way_retiring           (way_retiring),
    .walk_pointer           (walk_pointer),
    .walk_hold              (walk_hold),
    .walk_pending_next      (walk_pending_next),
    .walk_issue             (walk_issue),
    .walk_read_mask         (walk_read_mask),
    .walk_busy              (walk_busy),
    .threshold              (threshold),
    .drain_interval         (drain_interval),
    .drain_restart          (drain_restart),
    .refused_clear          (refused_clear),
    .error_log_clear        (error_log_clear),
    .poison_clear           (poison_clear),
    .poison_clear_index     (poison_clear_index),
    .poison_clear_mask      (poison_clear_mask),
    .retire_refused         (retire_refused),
    .bucket_level           (bucket_level),
    .error_log              (error_log),
    .correctable_count      (correctable_count),
    .uncorrectable_count    (uncorrectable_count),
    .alloc_fail_count       (alloc_fail_count),
    .poison                 (poison)
  );

  // ------------------------------------------------------------------------
  // Back-invalidate
  // ------------------------------------------------------------------------
  sf_binv u_binv (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reserve_one         (reserve_one),
    .reserve_drain       (reserve_drain),
    .free_entries        (free_entries),
    .free_credits        (free_credits),
    .set_e2              (set_e2),
    .tag_e2              (tag_e2),
    .tracker_pending_e4  (tracker_pending_e4),
    .tracker_presence_e4 (tracker_presence_e4),
    .allocate_e4         (allocate_e4),
    .set_e4              (set_e4),
    .victim_binv_e4      (victim_binv_e4),
    .walk_return_valid   (walk_return_valid),
    .walk_return_set     (walk_return_set),
    .return_data         (return_data),
    .binv_valid          (binv_valid),
    .binv_data           (binv_data),
    .binv_credit         (binv_credit),
    .bcmp_valid          (bcmp_valid),
    .bcmp_data           (bcmp_data),
    .link_log_clear      (link_log_clear),
    .stray_entry         (stray_entry),
    .stray_completion    (stray_completion),
    .stray_credit        (stray_credit)
  );

  // ------------------------------------------------------------------------
  // Control port
  // ------------------------------------------------------------------------
  sf_axi_slave u_axi (
    .axi_clk          (axi_clk),
    .rst_n            (axi_core_rst_n),
    .rst_async_n      (axi_rst_async_n),
    .core_in_reset    (core_in_reset),
    .core_rst_ahead_n (core_rst_ahead_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_acknowledge  (reg_acknowledge),
    .reg_read_data    (reg_read_data),
    .reg_response     (reg_response)
  );

  sf_csr #(
    .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH)
  ) u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_write_strobe    (reg_write_strobe),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .reg_response        (reg_response),
    .init_done           (init_done),
    .walk_pointer        (walk_pointer),
    .way_retired         (way_retired),
    .way_retiring        (way_retiring),
    .retire_refused      (retire_refused),
    .bucket_level        (bucket_level),
    .error_log           (error_log),
    .correctable_count   (correctable_count),
    .uncorrectable_count (uncorrectable_count),
    .alloc_fail_count    (alloc_fail_count),
    .stray_entry         (stray_entry),
    .stray_completion    (stray_completion),
    .stray_credit        (stray_credit),
    .free_credits        (free_credits),
    .free_entries        (free_entries),
    .poison              (poison),
    .threshold           (threshold),
    .drain_interval      (drain_interval),
    .drain_restart       (drain_restart),
    .refused_clear       (refused_clear),
    .error_log_clear     (error_log_clear),
    .link_log_clear      (link_log_clear),
    .poison_clear        (poison_clear),
    .poison_clear_index  (poison_clear_index),
    .poison_clear_mask   (poison_clear_mask)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert ((return_capture & return_word_e2) == 16'd0);
      assert (((return_capture | return_word_e2) & ((return_capture | return_word_e2) - 16'd1)) == 16'd0);
    end
  end

endmodule
