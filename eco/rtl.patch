--- a/rtl/manaus_sf.sv
+++ b/rtl/manaus_sf.sv
@@ -149,6 +149,8 @@
   logic [15:0]       uncorrectable_count;
   logic [15:0]       alloc_fail_count;
   logic [255:0]      poison;
+  logic [15:0]       uncorrectable_e3;
+  logic [15:0]       uncorrectable_trigger;
 
   // Tracker
   logic              reserve_one;
@@ -170,6 +172,8 @@
   logic              reg_acknowledge;
   logic [31:0]       reg_read_data;
   logic [1:0]        reg_response;
+  logic [31:0]       csr_read_data;
+  logic [31:0]       capture_read_data;
   logic [7:0]        threshold;
   logic [23:0]       drain_interval;
   logic              drain_restart;
@@ -297,6 +301,12 @@
     assign walk_entry_e3[w] = (way_result_e3[w][2:1] != 2'd0) & ~way_result_e3[w][20];
   end
 
+  always_comb begin
+    for (int w = 0; w < 16; w++) begin
+      uncorrectable_e3[w] = way_result_e3[w][20];
+    end
+  end
+
   for (genvar w = 0; w < 16; w++) begin : gen_way
     sf_tag_way u_way (
       .clk            (clk),
@@ -420,6 +430,8 @@
     .poison_set_e4          (poison_set_e4),
     .alloc_failed_e4        (alloc_failed_e4),
     .scrub_e4               (scrub_e4),
+    .uncorrectable_e3       (uncorrectable_e3),
+    .uncorrectable_trigger  (uncorrectable_trigger),
     .scrub_request          (scrub_request),
     .scrub_set              (scrub_set),
     .scrub_way              (scrub_way),
@@ -529,7 +541,7 @@
     .reg_write_data      (reg_write_data),
     .reg_write_strobe    (reg_write_strobe),
     .reg_acknowledge     (reg_acknowledge),
-    .reg_read_data       (reg_read_data),
+    .reg_read_data       (csr_read_data),
     .reg_response        (reg_response),
     .init_done           (init_done),
     .walk_pointer        (walk_pointer),
@@ -547,6 +559,9 @@
     .free_credits        (free_credits),
     .free_entries        (free_entries),
     .poison              (poison),
+    .uncorrectable_trigger (uncorrectable_trigger),
+    .trigger_set         (set_e4),
+    .capture_read_data   (capture_read_data),
     .threshold           (threshold),
     .drain_interval      (drain_interval),
     .drain_restart       (drain_restart),
@@ -558,6 +573,8 @@
     .poison_clear_mask   (poison_clear_mask)
   );
 
+  assign reg_read_data = csr_read_data | capture_read_data;
+
   // ------------------------------------------------------------------------
   // Checks
   // ------------------------------------------------------------------------
--- a/rtl/sf_csr.sv
+++ b/rtl/sf_csr.sv
@@ -37,6 +37,11 @@
   input  logic [4:0]       free_entries,
   input  logic [255:0]     poison,
 
+  // UE_CAPTURE
+  input  logic [15:0]      uncorrectable_trigger,
+  input  logic [7:0]       trigger_set,
+  output logic [31:0]      capture_read_data,
+
   // Control
   output logic [7:0]       threshold,
   output logic [23:0]      drain_interval,
@@ -86,6 +91,26 @@
   logic        clk_threshold;
   logic        clk_drain;
   logic        clk_read;
+  logic        capture_trigger;
+  logic        capture_valid_clear;
+  logic        capture_overflow_clear;
+  logic        capture_load;
+  logic        capture_valid;
+  logic        capture_overflow;
+  logic [7:0]  capture_set;
+  logic [3:0]  capture_way;
+
+  // ------------------------------------------------------------------------
+  // Helpers
+  // ------------------------------------------------------------------------
+  function automatic logic [3:0] lowest_index(input logic [15:0] vector);
+    logic [3:0] index;
+    index = 4'd0;
+    for (int w = 15; w >= 0; w--) begin
+      if (vector[w]) index = w[3:0];
+    end
+    return index;
+  endfunction
 
   // ------------------------------------------------------------------------
   // Handshake
@@ -167,6 +192,37 @@
   end
 
   // ------------------------------------------------------------------------
+  // UE_CAPTURE
+  // ------------------------------------------------------------------------
+  // A trigger in the cycle in which bit 31 is cleared acts as if it came
+  // after the clear. The register has no clock gate, so that it adds no
+  // branch to the clock tree.
+  assign capture_trigger        = uncorrectable_trigger != 16'd0;
+  assign capture_valid_clear    = write_access & (word == CAPTURE_WORD) & write_bits[31];
+  assign capture_overflow_clear = write_access & (word == CAPTURE_WORD) & write_bits[30];
+  assign capture_load           = capture_trigger & (~capture_valid | capture_valid_clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_valid    <= 1'b0;
+      capture_overflow <= 1'b0;
+    end else begin
+      capture_valid    <= (capture_valid & ~capture_valid_clear) | capture_trigger;
+      capture_overflow <= (capture_overflow & ~capture_overflow_clear) | (capture_trigger & ~capture_load);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_set <= 8'd0;
+      capture_way <= 4'd0;
+    end else if (capture_load) begin
+      capture_set <= trigger_set;
+      capture_way <= lowest_index(uncorrectable_trigger);
+    end
+  end
+
+  // ------------------------------------------------------------------------
   // Read
   // ------------------------------------------------------------------------
   always_comb begin
@@ -206,4 +262,13 @@
     reg_response  <= ~aligned ? 2'd2 : (mapped ? 2'd0 : 2'd3);
   end
 
+  // UE_CAPTURE leg, ORed into the read data at the top
+  always_ff @(posedge clk_read) begin
+    if (!reg_write && aligned && word == CAPTURE_WORD) begin
+      capture_read_data <= {capture_valid, capture_overflow, 18'd0, capture_way, capture_set};
+    end else begin
+      capture_read_data <= 32'd0;
+    end
+  end
+
 endmodule
--- a/rtl/sf_err_iso.sv
+++ b/rtl/sf_err_iso.sv
@@ -22,6 +22,10 @@
   input  logic             alloc_failed_e4,
   input  logic             scrub_e4,
 
+  // Uncorrectable errors of the operation at E3, one bit a way
+  input  logic [15:0]      uncorrectable_e3,
+  output logic [15:0]      uncorrectable_trigger,
+
   // Scrub register
   output logic             scrub_request,
   output logic [7:0]       scrub_set,
@@ -192,12 +196,14 @@
   // ------------------------------------------------------------------------
   // Retirement requests
   // ------------------------------------------------------------------------
-  // Crossings are taken in way order while one way stays in service. Only
-  // when every way in service asks at once is one refused, the highest.
+  // Crossings and triggered ways are taken in way order while one way stays
+  // in service. Only when every way in service asks at once is one refused,
+  // the highest.
   always_comb begin
     for (int w = 0; w < 16; w++) begin
       active[w] = ~way_retired[w] & ~way_retiring[w];
-      asking[w] = active[w] & (threshold != 8'd0) & (bucket_level[w] >= threshold);
+      asking[w] = active[w] & (((threshold != 8'd0) & (bucket_level[w] >= threshold))
+                             | uncorrectable_trigger[w]);
     end
   end
 
@@ -213,6 +219,20 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Uncorrectable error trigger
+  // ------------------------------------------------------------------------
+  // A way that is in service now was in service at the read's issue too,
+  // since no way returns to service before a reset. Ways accepted at this
+  // edge trigger nothing.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      uncorrectable_trigger <= 16'd0;
+    end else begin
+      uncorrectable_trigger <= uncorrectable_e3 & active & ~accept;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Shared walk
   // ------------------------------------------------------------------------
