// ============================================================================
// reset_sim_tb.sv   Four-state reset and initialization bench
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  localparam real         PERIOD_NS      = 0.937;
  localparam int          REACH_EDGES    = 3;
  localparam int          RELEASE_EDGES  = 5;
  localparam int          INIT_LIMIT     = 260;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_THRESHOLD  = 12'h00C;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [71:0] req_data;
  logic        resp_valid;
  logic [39:0] resp_data;
  logic        binv_valid;
  logic [71:0] binv_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  manaus_sf dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .binv_valid    (binv_valid),
    .binv_data     (binv_data),
    .binv_credit   (1'b0),
    .bcmp_valid    (1'b0),
    .bcmp_data     (12'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (REG_THRESHOLD),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0000_0040),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (REG_STATUS),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  int core_reset_cycles;
  int axi_reset_cycles;
  int cycles;

  initial begin
    core_reset_cycles = 16;
    axi_reset_cycles  = 8;
    cycles            = 480;
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset=%d", axi_reset_cycles));
    void'($value$plusargs("cycles=%d", cycles));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One process drives both clocks, so that every other clk rising edge and
  // the axi_clk rising edge fall in the same time step.
  int edge_count;
  int axi_edge_count;

  initial begin
    clk            = 1'b0;
    axi_clk        = 1'b0;
    edge_count     = 0;
    axi_edge_count = 0;
    #(PERIOD_NS);
    forever begin
      clk     = 1'b1;
      axi_clk = 1'b1;
      edge_count++;
      axi_edge_count++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
      clk     = 1'b1;
      axi_clk = 1'b0;
      edge_count++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both are asserted at time zero and each is released at the clk falling
  // edge after its last counted rising edge. A length of 0 leaves a reset
  // unasserted.
  int core_release_edge;
  int axi_release_edge;

  initial begin
    #0;
    rst_n     = (core_reset_cycles == 0);
    axi_rst_n = (axi_reset_cycles == 0);
    fork
      if (core_reset_cycles > 0) begin
        while (edge_count < core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = edge_count;
      end
      if (axi_reset_cycles > 0) begin
        while (axi_edge_count < axi_reset_cycles) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_release_edge = edge_count;
      end
    join
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Every port offers a transfer from time zero, so that a transfer accepted
  // in reset or initialization shows, and so does an access in the first
  // cycle after each reset ends.
  int requests;
  int responses;
  int ar_edge;
  int reads;
  int writes;
  int status_zero_edge;
  int status_done_reads;

  initial begin
    req_valid         = 1'b1;
    req_data          = '0;
    s_axi_awvalid     = 1'b1;
    s_axi_wvalid      = 1'b1;
    s_axi_arvalid     = 1'b1;
    requests          = 0;
    responses         = 0;
    reads             = 0;
    writes            = 0;
    ar_edge           = -1;
    status_zero_edge  = -1;
    status_done_reads = 0;
  end

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      requests++;
      req_data[9:2]   <= req_data[9:2] + 8'd37;
      req_data[47:10] <= {req_data[46:10], req_data[47] ^ req_data[40]} ^ 38'h1;
      req_data[65:54] <= req_data[65:54] + 12'd1;
    end
    if (resp_valid === 1'b1) begin
      responses++;
    end
  end

  always @(posedge axi_clk) begin
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      ar_edge = edge_count;
    end
    if (s_axi_rvalid === 1'b1) begin
      reads++;
      if (s_axi_rdata[0] === 1'b0 && ar_edge > status_zero_edge) begin
        status_zero_edge = ar_edge;
      end
      if (s_axi_rdata[0] === 1'b1) begin
        status_done_reads++;
      end
    end
    if (s_axi_bvalid === 1'b1) begin
      writes++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are sampled at every clk falling edge, edge_count rising edges
  // after time zero. Each reset reaches its domain on the third edge of the
  // domain clock after it is asserted, and the domain leaves reset on the
  // fifth edge after it is released.
  localparam int OUTPUTS = 9;

  string names [OUTPUTS] = '{"req_ready", "resp_valid", "binv_valid", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "scan_out"};
  int    first_known [OUTPUTS];
  int    errors;
  int    first_ready_edge;

  initial begin
    errors           = 0;
    first_ready_edge = -1;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("RESET FAIL: edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic bit in_window(int edge_number, int start, int stop);
    return edge_number >= start && (stop < 0 || edge_number < stop);
  endfunction

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] known;
    logic [15:0]        values [OUTPUTS];
    int                 core_from;
    int                 axi_from;
    int                 core_out;
    int                 axi_out;
    int                 ready_out;

    values = '{16'(req_ready), 16'(resp_valid), 16'(binv_valid), 16'(s_axi_awready),
               16'(s_axi_wready), 16'(s_axi_bvalid), 16'(s_axi_arready),
               16'(s_axi_rvalid), scan_out};
    core_from = REACH_EDGES;
    axi_from  = 2 * REACH_EDGES - 1;
    core_out  = (core_release_edge > 0) ? core_release_edge + RELEASE_EDGES : -1;
    axi_out   = (axi_release_edge > 0) ? axi_release_edge + 2 * RELEASE_EDGES - 1
                                         + (axi_release_edge % 2) : -1;
    ready_out = (axi_out < 0 || core_out < 0) ? -1 : (axi_out > core_out) ? axi_out : core_out;

    // Known values
    for (int index = 0; index < OUTPUTS; index++) begin
      known[index] = !$isunknown(values[index]);
      if (known[index] && first_known[index] < 0) begin
        first_known[index] = edge_count;
      end
      if (!known[index]) begin
        first_known[index] = -1;
        if (edge_count >= ((index >= 3 && index <= 7) ? axi_from : core_from)) begin
          if (index == OUTPUTS - 1) fail($sformatf("%s is %b", names[index], values[index]));
          else fail($sformatf("%s is %b", names[index], values[index][0]));
        end
      end
    end

    // Nothing offered or accepted in reset
    if (in_window(edge_count, core_from, core_out)) begin
      if (req_ready !== 1'b0) fail($sformatf("req_ready is %b in core reset", req_ready));
      if (resp_valid !== 1'b0) fail($sformatf("resp_valid is %b in core reset", resp_valid));
      if (binv_valid !== 1'b0) fail($sformatf("binv_valid is %b in core reset", binv_valid));
    end
    if (in_window(edge_count, axi_from, ready_out)) begin
      if (s_axi_awready !== 1'b0) fail($sformatf("s_axi_awready is %b in reset", s_axi_awready));
      if (s_axi_wready !== 1'b0) fail($sformatf("s_axi_wready is %b in reset", s_axi_wready));
      if (s_axi_arready !== 1'b0) fail($sformatf("s_axi_arready is %b in reset", s_axi_arready));
    end
    if (in_window(edge_count, axi_from, axi_out)) begin
      if (s_axi_bvalid !== 1'b0) fail($sformatf("s_axi_bvalid is %b in AXI reset", s_axi_bvalid));
      if (s_axi_rvalid !== 1'b0) fail($sformatf("s_axi_rvalid is %b in AXI reset", s_axi_rvalid));
    end

    if (req_ready === 1'b1 && first_ready_edge < 0 && core_out > 0 && edge_count >= core_out) begin
      first_ready_edge = edge_count;
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================
  initial begin
    wait (edge_count == cycles);
    @(negedge clk);
    #0;

    // Initialization
    if (first_ready_edge < 0) begin
      fail("req_ready never rose");
    end else begin
      if (first_ready_edge > core_release_edge + INIT_LIMIT) begin
        fail($sformatf("req_ready rose %0d cycles after release", first_ready_edge - core_release_edge));
      end
      if (status_zero_edge >= first_ready_edge) begin
        fail($sformatf("req_ready rose at edge %0d, STATUS bit 0 still 0 for AR at edge %0d",
                       first_ready_edge, status_zero_edge));
      end
    end
    if (status_done_reads == 0) fail("STATUS bit 0 was never read as 1");
    if (requests == 0 || responses == 0) fail("no request was answered");

    $display("reset: rst_n released after edge %0d, axi_rst_n after edge %0d, %0d edges",
             core_release_edge, axi_release_edge, cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("known %-14s from edge %0d", names[index], first_known[index]);
    end
    $display("req_ready first 1 after edge %0d, last STATUS read 0 for AR at edge %0d",
             first_ready_edge, status_zero_edge);
    $display("requests %0d, responses %0d, AXI reads %0d, AXI writes %0d",
             requests, responses, reads, writes);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  `include "reset_sim_break.svh"

endmodule
