// Clocks and resets

module llrt_clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] lane_clk_in,
  input  logic [3:0] lane_rst_n,
  input  logic       test_mode,
  output logic       cfg_clk,
  output logic [3:0] lane_clk,
  output logic       core_rst,
  output logic       cfg_rst,
  output logic       cfg_arst_n,
  output logic [3:0] lane_wr_rst,
  output logic [3:0] lane_rd_rst
);

  // core reset
  logic core_sync_n;
  logic core_hold1;
  logic core_hold2;

  llrt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_hold1 <= ~core_sync_n;
    core_hold2 <= core_hold1;
  end

  assign core_rst = test_mode ? ~core_rst_n : core_hold2;

  // Divide core_clk by two; the clear keeps cfg_clk low through the reset and
  // lets it restart on a core_clk edge without a runt pulse
  logic divider;
  logic divider_root;

  always_ff @(posedge core_clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Give the generated clock a fixed source pin
  BUFx4_ASAP7_75t_R u_cfg_clk_root (
    .A (divider),
    .Y (divider_root)
  );

  llrt_clock_mux u_cfg_clk_mux (
    .clk0    (divider_root),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (cfg_clk)
  );

  // Extend the core reset on core_clk for the cfg_clk domain. Flops on cfg_clk
  // would keep their value from before the reset, because cfg_clk stops while
  // it is asserted, and would release the domain on its first restarted edge.
  logic cfg_hold1;
  logic cfg_hold2;

  always_ff @(posedge core_clk) begin
    cfg_hold1 <= core_hold2;
    cfg_hold2 <= cfg_hold1;
  end

  assign cfg_rst = test_mode ? ~core_rst_n : cfg_hold2;

  // Asynchronous reset of the AXI4-Lite readies and responses: asserted at
  // once with core_rst_n, while cfg_clk is stopped, and released on the second
  // cfg_clk edge after the pin rises, in the cfg_clk domain. The synchronous
  // cfg_rst holds the same flops for longer, so the slave stays quiet until
  // its reset ends.
  llrt_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (cfg_arst_n)
  );

  // lane clocks and resets
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_pin_n;
    logic wr_sync_n;
    logic wr_hold1;
    logic wr_hold2;
    logic rd_sync_n;
    logic rd_hold1;
    logic rd_hold2;

    // Select core_clk for scan
    llrt_clock_mux u_lane_clk_mux (
      .clk0    (lane_clk_in[lane]),
      .clk1    (core_clk),
      .sel     (test_mode),
      .clk_out (lane_clk[lane])
    );

    // Hold the lane while either its own or the core reset pin is low
    assign lane_pin_n = lane_rst_n[lane] & core_rst_n;

    // write side, on the lane clock
    llrt_reset_sync u_wr_reset_sync (
      .clk       (lane_clk[lane]),
      .rst_n_in  (lane_pin_n),
      .rst_n_out (wr_sync_n)
    );

    always_ff @(posedge lane_clk[lane]) begin
      wr_hold1 <= ~wr_sync_n;
      wr_hold2 <= wr_hold1;
    end

    assign lane_wr_rst[lane] = test_mode ? ~lane_pin_n : wr_hold2;

    // read side, on core_clk
    llrt_reset_sync u_rd_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (lane_pin_n),
      .rst_n_out (rd_sync_n)
    );

    always_ff @(posedge core_clk) begin
      rd_hold1 <= ~rd_sync_n;
      rd_hold2 <= rd_hold1;
    end

    assign lane_rd_rst[lane] = test_mode ? ~lane_pin_n : rd_hold2;
  end

endmodule
