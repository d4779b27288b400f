// ============================================================================
// sf_err_iso.sv   Leaky buckets, retirement walk, scrub, poison
// ============================================================================

module sf_err_iso (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Hit masks and poison lookup
  input  logic [7:0]       set_e1,
  input  logic [7:0]       set_e2,
  output logic [15:0]      can_hit_e2,
  output logic             poison_e3,

  // Error report of the operation at E4
  input  logic [7:0]       set_e4,
  input  logic             error_found_e4,
  input  logic [3:0]       error_way_e4,
  input  logic             error_uncorrectable_e4,
  input  logic             poison_set_e4,
  input  logic             alloc_failed_e4,
  input  logic             scrub_e4,

  // Scrub register
  output logic             scrub_request,
  output logic [7:0]       scrub_set,
  output logic [3:0]       scrub_way,
  input  logic             scrub_issue,

  // Way state and walk
  output logic [15:0]      way_retired,
  output logic [15:0]      way_retiring,
  output logic [7:0]       walk_pointer,
  output logic             walk_hold,
  output logic             walk_pending_next,
  input  logic             walk_issue,
  input  logic [15:0]      walk_read_mask,
  input  logic             walk_busy,

  // Registers
  input  logic [7:0]       threshold,
  input  logic [23:0]      drain_interval,
  input  logic             drain_restart,
  input  logic [15:0]      refused_clear,
  input  logic             error_log_clear,
  input  logic             poison_clear,
  input  logic [2:0]       poison_clear_index,
  input  logic [31:0]      poison_clear_mask,
  output logic [15:0]      retire_refused,
  output logic [15:0][7:0] bucket_level,
  output logic [31:0]      error_log,
  output logic [15:0]      correctable_count,
  output logic [15:0]      uncorrectable_count,
  output logic [15:0]      alloc_fail_count,
  output logic [255:0]     poison
);

  // Scrub register
  logic              scrub_valid;
  logic              scrub_issued;
  logic              capture;

  // Buckets
  logic [23:0]       drain_count;
  logic              drain_pulse;
  logic              clk_bucket;
  logic [15:0]       asking;
  logic [15:0]       active;
  logic [15:0]       active_last;
  logic [15:0]       refuse;
  logic [15:0]       accept;

  // Walk
  logic              set_started;
  logic [15:0]       read_here;
  logic [15:0]       retiring_next;
  logic [15:0][7:0]  walked_sets;
  logic              advance;
  logic [15:0]       retire_now;
  logic              clk_walked;
  logic [7:0]        distance;

  // Error log
  logic              log_valid;
  logic              log_overflow;
  logic [7:0]        log_set;
  logic [3:0]        log_way;
  logic              log_uncorrectable;

  // Poison
  logic [7:0]        clk_poison;
  logic [7:0]        poison_word_set;
  logic [7:0]        poison_word_clear;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic logic [15:0] saturating_increment(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  function automatic logic [15:0] highest(input logic [15:0] vector);
    logic [15:0] result;
    result = 16'd0;
    for (int w = 0; w < 16; w++) begin
      if (vector[w]) result = 16'd1 << w;
    end
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Scrub register
  // ------------------------------------------------------------------------
  // An error is counted only when the register takes it. The register is
  // busy until its scrub reaches the write slot, so the scrub's own read
  // never counts the error a second time.
  assign capture = error_found_e4 & ~scrub_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid  <= 1'b0;
      scrub_issued <= 1'b0;
    end else if (capture) begin
      scrub_valid  <= 1'b1;
      scrub_issued <= 1'b0;
    end else if (scrub_e4) begin
      scrub_valid  <= 1'b0;
    end else if (scrub_issue) begin
      scrub_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      scrub_set <= set_e4;
      scrub_way <= error_way_e4;
    end
  end

  assign scrub_request = scrub_valid & ~scrub_issued;

  // ------------------------------------------------------------------------
  // Leaky buckets
  // ------------------------------------------------------------------------
  // The count runs down from the interval and restarts when the interval is
  // written, so a shorter interval takes effect at once. The pulse is a
  // register to keep the count off the bucket paths.
  always_ff @(posedge clk) begin
    if (!rst_n || drain_restart || drain_interval == 24'd0) begin
      drain_count <= 24'd0;
    end else if (drain_count <= 24'd1) begin
      drain_count <= drain_interval;
    end else begin
      drain_count <= drain_count - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pulse <= 1'b0;
    end else begin
      drain_pulse <= ~drain_restart & (drain_interval != 24'd0) & (drain_count == 24'd1);
    end
  end

  sf_clock_gate u_cg_bucket (
    .clk         (clk),
    .enable      (capture | drain_pulse | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_bucket)
  );

  always_ff @(posedge clk_bucket) begin
    for (int w = 0; w < 16; w++) begin
      logic [9:0] level;
      level = {2'd0, bucket_level[w]};
      if (capture && error_way_e4 == w[3:0]) begin
        level = level + (error_uncorrectable_e4 ? 10'd8 : 10'd1);
      end
      if (drain_pulse && bucket_level[w] != 8'd0) begin
        level = level - 10'd1;
      end
      if (!rst_n) begin
        bucket_level[w] <= 8'd0;
      end else begin
        bucket_level[w] <= (level > 10'd255) ? 8'd255 : level[7:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Retirement requests
  // ------------------------------------------------------------------------
  // Crossings are taken in way order while one way stays in service. Only
  // when every way in service asks at once is one refused, the highest.
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      active[w] = ~way_retired[w] & ~way_retiring[w];
      asking[w] = active[w] & (threshold != 8'd0) & (bucket_level[w] >= threshold);
    end
  end

  assign active_last = highest(active);
  assign refuse      = ((asking == active) && (active != 16'd0)) ? active_last : 16'd0;
  assign accept      = asking & ~refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_refused <= 16'd0;
    end else begin
      retire_refused <= (retire_refused & ~refused_clear) | refuse;
    end
  end

  // ------------------------------------------------------------------------
  // Shared walk
  // ------------------------------------------------------------------------
  // One read a set takes every retiring way. The set stays held until the
  // walked entries of that read are all in the tracker; ways accepted after
  // the read join at the next set.
  assign walk_hold = set_started;
  assign advance   = set_started & ~walk_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_started  <= 1'b0;
      read_here    <= 16'd0;
      walk_pointer <= 8'd0;
    end else if (walk_issue) begin
      set_started <= 1'b1;
      read_here   <= walk_read_mask;
    end else if (advance) begin
      set_started  <= 1'b0;
      read_here    <= 16'd0;
      walk_pointer <= walk_pointer + 8'd1;
    end
  end

  // Sets walked by each way; the way is retired after its 256th
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      retire_now[w] = advance & read_here[w] & (walked_sets[w] == 8'd255);
    end
  end

  sf_clock_gate u_cg_walked (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_walked)
  );

  always_ff @(posedge clk_walked) begin
    for (int w = 0; w < 16; w++) begin
      if (!rst_n) begin
        walked_sets[w] <= 8'd0;
      end else if (read_here[w]) begin
        walked_sets[w] <= walked_sets[w] + 8'd1;
      end
    end
  end

  assign retiring_next = (way_retiring | accept) & ~retire_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_retiring <= 16'd0;
      way_retired  <= 16'd0;
    end else begin
      way_retiring <= retiring_next;
      way_retired  <= way_retired | retire_now;
    end
  end

  // A walk read is wanted next cycle when a way retires and no set is held,
  // so that the issue control can have it due in the cycle after the pointer
  // moves.
  assign walk_pending_next = (retiring_next != 16'd0) & (~set_started | advance);

  // Hit mask of the operation at E1: a retiring way has been walked at the
  // set when the set lies 1 to walked_sets behind the pointer.
  assign distance = walk_pointer - set_e1;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      can_hit_e2[w] <= ~way_retired[w]
                     & ~(way_retiring[w] & (distance != 8'd0) & (distance <= walked_sets[w]));
    end
  end

  // ------------------------------------------------------------------------
  // Poison bits
  // ------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      poison_word_set[k]   = poison_set_e4 & (set_e4[7:5] == k[2:0]);
      poison_word_clear[k] = poison_clear & (poison_clear_index == k[2:0]);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_poison
    sf_clock_gate u_cg_poison (
      .clk         (clk),
      .enable      (poison_word_set[k] | poison_word_clear[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_poison[k])
    );

    logic [31:0] bits;

    always_ff @(posedge clk_poison[k]) begin
      for (int b = 0; b < 32; b++) begin
        if (!rst_n) begin
          bits[b] <= 1'b0;
        end else begin
          bits[b] <= (bits[b] & ~(poison_word_clear[k] & poison_clear_mask[b]))
                   | (poison_word_set[k] & (set_e4[4:0] == b[4:0]));
        end
      end
    end

    assign poison[32*k +: 32] = bits;
  end

  always_ff @(posedge clk) begin
    poison_e3 <= poison[set_e2];
  end

  // ------------------------------------------------------------------------
  // Error log and counters
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid    <= 1'b0;
      log_overflow <= 1'b0;
    end else begin
      log_valid    <= (log_valid & ~error_log_clear) | capture;
      log_overflow <= (log_overflow & ~error_log_clear) | (capture & log_valid & ~error_log_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_set           <= 8'd0;
      log_way           <= 4'd0;
      log_uncorrectable <= 1'b0;
    end else if (capture && (!log_valid || error_log_clear)) begin
      log_set           <= set_e4;
      log_way           <= error_way_e4;
      log_uncorrectable <= error_uncorrectable_e4;
    end
  end

  assign error_log = {log_valid, log_overflow, 17'd0, log_uncorrectable, log_way, log_set};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correctable_count   <= 16'd0;
      uncorrectable_count <= 16'd0;
      alloc_fail_count    <= 16'd0;
    end else begin
      if (capture && !error_uncorrectable_e4) begin
        correctable_count <= saturating_increment(correctable_count);
      end
      if (capture && error_uncorrectable_e4) begin
        uncorrectable_count <= saturating_increment(uncorrectable_count);
      end
      if (alloc_failed_e4) begin
        alloc_fail_count <= saturating_increment(alloc_fail_count);
      end
    end
  end

endmodule
