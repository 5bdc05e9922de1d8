// LLRT top level

module llrt #(
  parameter int DEPTH = 4
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // lane a0
  input  logic         lclk_a0,
  input  logic         lane_a0_rst_n,
  input  logic [255:0] lane_a0_data,
  input  logic [15:0]  lane_a0_ctrl,

  // lane a1
  input  logic         lclk_a1,
  input  logic         lane_a1_rst_n,
  input  logic [255:0] lane_a1_data,
  input  logic [15:0]  lane_a1_ctrl,

  // lane b0
  input  logic         lclk_b0,
  input  logic         lane_b0_rst_n,
  input  logic [255:0] lane_b0_data,
  input  logic [15:0]  lane_b0_ctrl,

  // lane b1
  input  logic         lclk_b1,
  input  logic         lane_b1_rst_n,
  input  logic [255:0] lane_b1_data,
  input  logic [15:0]  lane_b1_ctrl,

  // trace output A
  output logic         trc_a_valid,
  input  logic         trc_a_ready,
  output logic [511:0] trc_a_data,
  output logic [1:0]   trc_a_vl,
  output logic         trc_a_sof,
  output logic         trc_a_eof,
  output logic [6:0]   trc_a_bytes,
  output logic [47:0]  trc_a_timestamp,

  // trace output B
  output logic         trc_b_valid,
  input  logic         trc_b_ready,
  output logic [511:0] trc_b_data,
  output logic [1:0]   trc_b_vl,
  output logic         trc_b_sof,
  output logic         trc_b_eof,
  output logic [6:0]   trc_b_bytes,
  output logic [47:0]  trc_b_timestamp,

  // timebase
  input  logic [47:0]  timebase,

  // AXI4-Lite
  output logic         cfg_clk_out,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
