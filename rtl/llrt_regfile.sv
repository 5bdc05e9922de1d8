// Register file

module llrt_regfile (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_arst_n,
  input  logic        core_clk,
  input  logic        core_rst,

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // timebase and enables
  input  logic [47:0] timebase,
  output logic [47:0] timebase_q,
  output logic        enable_a,
  output logic        enable_b,

  // status
  input  logic [3:0]  lane_reset,
  input  logic        aligned_a,
  input  logic        aligned_b,
  input  logic [3:0]  lost_a,
  input  logic [3:0]  lost_b,

  // direction A events
  input  logic        a_accept,
  input  logic        a_emit,
  input  logic        a_fcs_error,
  input  logic        a_replay,
  input  logic        a_gap,
  input  logic        a_overflow,
  input  logic [11:0] a_skipped,
  input  logic        a_control,
  input  logic        a_rewind,
  input  logic        a_lane_break0,
  input  logic        a_lane_break1,
  input  logic        a_deskew_loss,
  input  logic        a_reserved0,
  input  logic        a_reserved1,

  // direction B events
  input  logic        b_accept,
  input  logic        b_emit,
  input  logic        b_fcs_error,
  input  logic        b_replay,
  input  logic        b_gap,
  input  logic        b_overflow,
  input  logic [11:0] b_skipped,
  input  logic        b_control,
  input  logic        b_rewind,
  input  logic        b_lane_break0,
  input  logic        b_lane_break1,
  input  logic        b_deskew_loss,
  input  logic        b_reserved0,
  input  logic        b_reserved1
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4C4C5254;
  localparam int COUNTERS = 14;

  // register addresses, as word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [5:0] BLOCK_A = 6'h04;
  localparam logic [5:0] BLOCK_B = 6'h05;

  // write channel
  logic       write_ready;
  logic       write_take;
  logic [9:0] write_word;
  logic       write_mapped;
  logic [1:0] ctrl;
  logic [1:0] clear_request;

  assign write_word = s_axi_awaddr[11:2];
  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  // Decode a write address
  always_comb begin
    write_mapped = 1'b0;
    if (write_word == ADDR_ID || write_word == ADDR_CTRL || write_word == ADDR_CLEAR || write_word == ADDR_STATUS) begin
      write_mapped = 1'b1;
    end
    if ((write_word[9:4] == BLOCK_A || write_word[9:4] == BLOCK_B) && write_word[3:0] < 4'(COUNTERS)) begin
      write_mapped = 1'b1;
    end
  end

  // Raise both readies in the cycle after both valids are seen, so that no
  // path runs from an AXI input to an AXI output within one cfg_clk cycle
  // The readies and responses also clear at once in a core reset, while
  // cfg_clk is stopped, so that none shows a value from before the reset.
  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      write_ready <= 1'b0;
    end else if (cfg_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;
    end
  end

  // Drive the readies from cfg_clk flops alone: cfg_rst comes from core_clk
  // flops, and the 940 ps output budget leaves no room for a path from them.
  // Their asynchronous reset comes from the cfg_clk domain's own synchronizer.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // write response
  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (cfg_rst) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_take) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axi_bresp <= OKAY;
    end else if (write_take) begin
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // CTRL
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl <= '0;
    end else if (write_take && write_word == ADDR_CTRL && s_axi_wstrb[0]) begin
      ctrl <= s_axi_wdata[1:0];
    end
  end

  // Hold a CLEAR write for one cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_request <= '0;
    end else if (write_take && write_word == ADDR_CLEAR && s_axi_wstrb[0]) begin
      clear_request <= s_axi_wdata[1:0];
    end else begin
      clear_request <= '0;
    end
  end

  // core side of the configuration
  logic [1:0] clear_seen;
  logic [1:0] clear_now;
  logic       clear_a;
  logic       clear_b;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      clear_seen <= '0;
    end else begin
      enable_a <= ctrl[0];
      enable_b <= ctrl[1];
      clear_seen <= clear_request;
    end
  end

  // Clear in the first core cycle of the request only, so the next cycle counts again
  assign clear_now = clear_request & ~clear_seen;
  assign clear_a = core_rst | clear_now[0];
  assign clear_b = core_rst | clear_now[1];

  // timebase
  always_ff @(posedge core_clk) begin
    timebase_q <= timebase;
  end

  // status
  logic [15:0] status;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status <= '0;
    end else begin
      status <= {lost_b, lost_a, 2'b00, aligned_b, aligned_a, lane_reset};
    end
  end

  // event amounts in counter order
  logic [11:0] amount_a [COUNTERS];
  logic [11:0] amount_b [COUNTERS];

  assign amount_a[0] = {11'd0, a_accept};
  assign amount_a[1] = {11'd0, a_emit};
  assign amount_a[2] = {11'd0, a_fcs_error};
  assign amount_a[3] = {11'd0, a_replay};
  assign amount_a[4] = {11'd0, a_gap};
  assign amount_a[5] = {11'd0, a_overflow};
  assign amount_a[6] = a_skipped;
  assign amount_a[7] = {11'd0, a_control};
  assign amount_a[8] = {11'd0, a_rewind};
  assign amount_a[9] = {11'd0, a_lane_break0};
  assign amount_a[10] = {11'd0, a_lane_break1};
  assign amount_a[11] = {11'd0, a_deskew_loss};
  assign amount_a[12] = {11'd0, a_reserved0};
  assign amount_a[13] = {11'd0, a_reserved1};

  assign amount_b[0] = {11'd0, b_accept};
  assign amount_b[1] = {11'd0, b_emit};
  assign amount_b[2] = {11'd0, b_fcs_error};
  assign amount_b[3] = {11'd0, b_replay};
  assign amount_b[4] = {11'd0, b_gap};
  assign amount_b[5] = {11'd0, b_overflow};
  assign amount_b[6] = b_skipped;
  assign amount_b[7] = {11'd0, b_control};
  assign amount_b[8] = {11'd0, b_rewind};
  assign amount_b[9] = {11'd0, b_lane_break0};
  assign amount_b[10] = {11'd0, b_lane_break1};
  assign amount_b[11] = {11'd0, b_deskew_loss};
  assign amount_b[12] = {11'd0, b_reserved0};
  assign amount_b[13] = {11'd0, b_reserved1};

  // Register each event before its adder; a clear drops the event of its own cycle
  logic [11:0] amount_a_q [COUNTERS];
  logic [11:0] amount_b_q [COUNTERS];
  logic [31:0] counter_a [COUNTERS];
  logic [31:0] counter_b [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (clear_a) begin
        amount_a_q[i] <= '0;
        counter_a[i] <= '0;
      end else begin
        amount_a_q[i] <= amount_a[i];
        counter_a[i] <= counter_a[i] + 32'(amount_a_q[i]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (clear_b) begin
        amount_b_q[i] <= '0;
        counter_b[i] <= '0;
      end else begin
        amount_b_q[i] <= amount_b[i];
        counter_b[i] <= counter_b[i] + 32'(amount_b_q[i]);
      end
    end
  end

  // read channel
  logic       read_take;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic       read_mapped;

  assign read_word = s_axi_araddr[11:2];
  logic       read_ready;

  assign s_axi_arready = read_ready;
  assign read_take = s_axi_arvalid & s_axi_arready;

  // ready again once no read data will be waiting
  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      read_ready <= 1'b0;
    end else if (cfg_rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= ~read_take & (~s_axi_rvalid | s_axi_rready);
    end
  end

  // Select the read value; the counters come straight from core_clk flops
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == ADDR_CTRL) begin
      read_value = {30'd0, ctrl};
    end else if (read_word == ADDR_CLEAR) begin
      read_value = '0;
    end else if (read_word == ADDR_STATUS) begin
      read_value = {16'd0, status};
    end else if (read_word[9:4] == BLOCK_A && read_word[3:0] < 4'(COUNTERS)) begin
      read_value = counter_a[read_word[3:0]];
    end else if (read_word[9:4] == BLOCK_B && read_word[3:0] < 4'(COUNTERS)) begin
      read_value = counter_b[read_word[3:0]];
    end else begin
      read_mapped = 1'b0;
    end
  end

  // read response
  always_ff @(posedge cfg_clk or negedge cfg_arst_n) begin
    if (!cfg_arst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (cfg_rst) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_take) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axi_rresp <= OKAY;
    end else if (read_take) begin
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axi_rdata <= '0;
    end else if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
