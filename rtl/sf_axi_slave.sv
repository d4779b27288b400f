// ============================================================================
// sf_axi_slave.sv   AXI4-Lite slave with register handshake
// ============================================================================

module sf_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        core_in_reset,
  input  logic        core_rst_ahead_n,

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

  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic [1:0]  reg_response
);

  localparam logic [1:0] RespSlverr = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        write_held;
  logic        data_held;
  logic        read_held;
  logic        write_held_next;
  logic        data_held_next;
  logic        read_held_next;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic [1:0]  response;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        start;
  logic        start_write;
  logic        finish;
  logic        refuse;
  logic        response_done;
  logic        respond_write;
  logic        core_reset_seen;
  logic        bvalid;
  logic        rvalid;

  // --------------------------------------------------------------------------
  // Address and data channels
  // --------------------------------------------------------------------------

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake  = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // Held transfers
  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr;
    end
    if (w_handshake) begin
      reg_write_data   <= s_axi_wdata;
      reg_write_strobe <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  // Start and finish
  // A complete write goes ahead of a held read. A new request waits for the
  // acknowledge of the last one to fall, because the core sees each level
  // only at its own clock edges.
  assign start_write   = write_held & data_held;
  assign start         = (state == IDLE) & (start_write | read_held) & ~reg_acknowledge;
  assign finish        = (state == REQUEST) & reg_acknowledge & ~core_in_reset;
  assign refuse        = core_in_reset & (start | (state == REQUEST));
  assign response_done = (bvalid & s_axi_bready) | (rvalid & s_axi_rready);
  assign respond_write = start ? start_write : reg_write;

  // Next state
  // start is only seen in IDLE, finish in REQUEST and a response handshake in
  // RESPOND. A transfer refused at start goes straight to its response.
  always_comb begin
    state_next = state;
    if (start & ~core_in_reset) begin
      state_next = REQUEST;
    end else if (start | finish | refuse) begin
      state_next = RESPOND;
    end else if (response_done) begin
      state_next = IDLE;
    end
  end

  always_comb begin
    write_held_next = write_held | aw_handshake;
    data_held_next  = data_held | w_handshake;
    read_held_next  = read_held | ar_handshake;
    if (start & start_write) begin
      write_held_next = 1'b0;
      data_held_next  = 1'b0;
    end
    if (start & ~start_write) begin
      read_held_next = 1'b0;
    end
  end

  // Readies see the core reset one clk edge before the core domain takes
  // it. The registered core_in_reset alone arrives after the next axi_clk
  // edge has already sampled a ready of 1.
  assign core_reset_seen = core_in_reset | ~core_rst_ahead_n;

  // State, ready and valid registers
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      write_held    <= 1'b0;
      data_held     <= 1'b0;
      read_held     <= 1'b0;
      reg_request   <= 1'b0;
      reg_write     <= 1'b0;
      response      <= 2'b00;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid        <= 1'b0;
      rvalid        <= 1'b0;
    end else begin
      state       <= state_next;
      write_held  <= write_held_next;
      data_held   <= data_held_next;
      read_held   <= read_held_next;
      reg_request <= (state_next == REQUEST);
      if (start) begin
        reg_write <= start_write;
      end
      if (finish) begin
        response <= reg_response;
      end else if (refuse) begin
        response <= RespSlverr;
      end
      s_axi_awready <= (state_next == IDLE) & ~core_reset_seen & ~write_held_next;
      s_axi_wready  <= (state_next == IDLE) & ~core_reset_seen & ~data_held_next;
      s_axi_arready <= (state_next == IDLE) & ~core_reset_seen & ~read_held_next;
      if (finish | refuse) begin
        bvalid <= respond_write;
        rvalid <= ~respond_write;
      end
      if (response_done) begin
        bvalid <= 1'b0;
        rvalid <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge axi_clk) begin
    if (finish & ~reg_write) begin
      s_axi_rdata <= reg_read_data;
    end else if (refuse) begin
      s_axi_rdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign reg_address = reg_write ? write_address : read_address;

  // AXI4-Lite drives BVALID and RVALID low from the fall of ARESETn, three
  // axi_clk edges before the domain's own reset, so only the ports are gated.
  assign s_axi_bvalid = bvalid & rst_async_n;
  assign s_axi_rvalid = rvalid & rst_async_n;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

endmodule
