// ============================================================================
// sf_csr.sv   Core-domain control and status registers
// ============================================================================

module sf_csr #(
  parameter int REQ_QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Handshake with the AXI slave
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [11:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  input  logic [3:0]       reg_write_strobe,
  output logic             reg_acknowledge,
  output logic [31:0]      reg_read_data,
  output logic [1:0]       reg_response,

  // Status
  input  logic             init_done,
  input  logic [7:0]       walk_pointer,
  input  logic [15:0]      way_retired,
  input  logic [15:0]      way_retiring,
  input  logic [15:0]      retire_refused,
  input  logic [15:0][7:0] bucket_level,
  input  logic [31:0]      error_log,
  input  logic [15:0]      correctable_count,
  input  logic [15:0]      uncorrectable_count,
  input  logic [15:0]      alloc_fail_count,
  input  logic [3:0]       stray_entry,
  input  logic             stray_completion,
  input  logic             stray_credit,
  input  logic [3:0]       free_credits,
  input  logic [4:0]       free_entries,
  input  logic [255:0]     poison,

  // Control
  output logic [7:0]       threshold,
  output logic [23:0]      drain_interval,
  output logic             drain_restart,
  output logic [15:0]      refused_clear,
  output logic             error_log_clear,
  output logic [1:0]       link_log_clear,
  output logic             poison_clear,
  output logic [2:0]       poison_clear_index,
  output logic [31:0]      poison_clear_mask
);

  localparam logic [9:0] ID_WORD        = 10'h000;
  localparam logic [9:0] CONFIG_WORD    = 10'h001;
  localparam logic [9:0] STATUS_WORD    = 10'h002;
  localparam logic [9:0] THRESHOLD_WORD = 10'h003;
  localparam logic [9:0] DRAIN_WORD     = 10'h004;
  localparam logic [9:0] RETIRED_WORD   = 10'h005;
  localparam logic [9:0] RETIRING_WORD  = 10'h006;
  localparam logic [9:0] REFUSED_WORD   = 10'h007;
  localparam logic [9:0] BUCKET0_WORD   = 10'h008;
  localparam logic [9:0] BUCKET1_WORD   = 10'h009;
  localparam logic [9:0] BUCKET2_WORD   = 10'h00A;
  localparam logic [9:0] BUCKET3_WORD   = 10'h00B;
  localparam logic [9:0] ERR_LOG_WORD   = 10'h00C;
  localparam logic [9:0] CE_COUNT_WORD  = 10'h00D;
  localparam logic [9:0] UE_COUNT_WORD  = 10'h00E;
  localparam logic [9:0] ALLOC_WORD     = 10'h00F;
  localparam logic [9:0] LINK_LOG_WORD  = 10'h010;
  localparam logic [9:0] LINK_STAT_WORD = 10'h011;
  localparam logic [9:0] CAPTURE_WORD   = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;
  localparam logic [7:0]  DEPTH    = REQ_QUEUE_DEPTH[7:0];

  logic        request_seen;
  logic        perform;
  logic        aligned;
  logic [9:0]  word;
  logic        poison_word;
  logic        mapped;
  logic        write_access;
  logic [31:0] write_bits;
  logic [31:0] read_value;
  logic        threshold_write;
  logic        drain_write;
  logic        clk_threshold;
  logic        clk_drain;
  logic        clk_read;

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------
  // request_seen starts at 1 so that a request left high across a core
  // reset is not taken as new; the slave answers that transfer itself.
  assign perform = reg_request & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen    <= 1'b1;
      reg_acknowledge <= 1'b0;
    end else begin
      request_seen <= reg_request;
      if (perform) begin
        reg_acknowledge <= 1'b1;
      end else if (!reg_request) begin
        reg_acknowledge <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  assign aligned     = reg_address[1:0] == 2'd0;
  assign word        = reg_address[11:2];
  assign poison_word = word[9:3] == 7'b0000_100;
  assign mapped      = (word <= CAPTURE_WORD) | poison_word;
  assign write_access = perform & reg_write & aligned & mapped;
  assign write_bits  = reg_write_data & {{8{reg_write_strobe[3]}}, {8{reg_write_strobe[2]}},
                                         {8{reg_write_strobe[1]}}, {8{reg_write_strobe[0]}}};

  assign threshold_write    = write_access & (word == THRESHOLD_WORD) & reg_write_strobe[0];
  assign drain_write        = write_access & (word == DRAIN_WORD) & (|reg_write_strobe[2:0]);
  assign drain_restart      = drain_write;
  assign refused_clear      = {16{write_access & (word == REFUSED_WORD)}} & write_bits[15:0];
  assign error_log_clear    = write_access & (word == ERR_LOG_WORD) & write_bits[31];
  assign link_log_clear     = {2{write_access & (word == LINK_LOG_WORD)}} & write_bits[9:8];
  assign poison_clear       = write_access & poison_word;
  assign poison_clear_index = word[2:0];
  assign poison_clear_mask  = write_bits;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  sf_clock_gate u_cg_threshold (
    .clk         (clk),
    .enable      (threshold_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    if (!rst_n) begin
      threshold <= 8'h40;
    end else begin
      threshold <= reg_write_data[7:0];
    end
  end

  sf_clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (drain_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    if (!rst_n) begin
      drain_interval <= 24'h00_1000;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (reg_write_strobe[b]) begin
          drain_interval[8*b +: 8] <= reg_write_data[8*b +: 8];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (word)
      ID_WORD:        read_value = ID_VALUE;
      CONFIG_WORD:    read_value = {8'd16, 8'd8, 8'd16, DEPTH};
      STATUS_WORD:    read_value = {16'd0, walk_pointer, 6'd0, |way_retiring, init_done};
      THRESHOLD_WORD: read_value = {24'd0, threshold};
      DRAIN_WORD:     read_value = {8'd0, drain_interval};
      RETIRED_WORD:   read_value = {16'd0, way_retired};
      RETIRING_WORD:  read_value = {16'd0, way_retiring};
      REFUSED_WORD:   read_value = {16'd0, retire_refused};
      BUCKET0_WORD:   read_value = {bucket_level[3], bucket_level[2], bucket_level[1], bucket_level[0]};
      BUCKET1_WORD:   read_value = {bucket_level[7], bucket_level[6], bucket_level[5], bucket_level[4]};
      BUCKET2_WORD:   read_value = {bucket_level[11], bucket_level[10], bucket_level[9], bucket_level[8]};
      BUCKET3_WORD:   read_value = {bucket_level[15], bucket_level[14], bucket_level[13], bucket_level[12]};
      ERR_LOG_WORD:   read_value = error_log;
      CE_COUNT_WORD:  read_value = {16'd0, correctable_count};
      UE_COUNT_WORD:  read_value = {16'd0, uncorrectable_count};
      ALLOC_WORD:     read_value = {16'd0, alloc_fail_count};
      LINK_LOG_WORD:  read_value = {22'd0, stray_credit, stray_completion, 4'd0, stray_entry};
      LINK_STAT_WORD: read_value = {11'd0, free_entries, 12'd0, free_credits};
      default:        read_value = poison_word ? poison[32*word[2:0] +: 32] : 32'd0;
    endcase
  end

  sf_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    reg_read_data <= (reg_write | ~aligned) ? 32'd0 : read_value;
    reg_response  <= ~aligned ? 2'd2 : (mapped ? 2'd0 : 2'd3);
  end

endmodule
