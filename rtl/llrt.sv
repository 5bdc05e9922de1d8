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


  // clocks and resets
  logic       cfg_clk;
  logic [3:0] lane_clk;
  logic       core_rst;
  logic       cfg_rst;
  logic       cfg_arst_n;
  logic [3:0] lane_wr_rst;
  logic [3:0] lane_rd_rst;

  llrt_clock_reset u_clock_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk_in ({lclk_b1, lclk_b0, lclk_a1, lclk_a0}),
    .lane_rst_n  ({lane_b1_rst_n, lane_b0_rst_n, lane_a1_rst_n, lane_a0_rst_n}),
    .test_mode   (test_mode),
    .cfg_clk     (cfg_clk),
    .lane_clk    (lane_clk),
    .core_rst    (core_rst),
    .cfg_rst     (cfg_rst),
    .cfg_arst_n  (cfg_arst_n),
    .lane_wr_rst (lane_wr_rst),
    .lane_rd_rst (lane_rd_rst)
  );

  assign cfg_clk_out = cfg_clk;

  // lane capture and crossing
  logic [3:0][255:0] lane_data;
  logic [3:0][15:0]  lane_ctrl;
  logic [3:0]        cap_wr_en;
  logic [3:0][264:0] cap_wr_word;
  logic [3:0]        fifo_valid;
  logic [3:0][264:0] fifo_data;
  logic [3:0]        fifo_pop;

  assign lane_data = {lane_b1_data, lane_b0_data, lane_a1_data, lane_a0_data};
  assign lane_ctrl = {lane_b1_ctrl, lane_b0_ctrl, lane_a1_ctrl, lane_a0_ctrl};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    llrt_lane_capture u_capture (
      .clk       (lane_clk[lane]),
      .rst       (lane_wr_rst[lane]),
      .lane_data (lane_data[lane]),
      .lane_ctrl (lane_ctrl[lane]),
      .wr_en     (cap_wr_en[lane]),
      .wr_word   (cap_wr_word[lane])
    );

    llrt_cdc_fifo #(
      .DEPTH (DEPTH),
      .WIDTH (265)
    ) u_fifo (
      .wr_clk   (lane_clk[lane]),
      .wr_rst   (lane_wr_rst[lane]),
      .wr_en    (cap_wr_en[lane]),
      .wr_data  (cap_wr_word[lane]),
      .rd_clk   (core_clk),
      .rd_rst   (lane_rd_rst[lane]),
      .rd_en    (fifo_pop[lane]),
      .rd_valid (fifo_valid[lane]),
      .rd_data  (fifo_data[lane]),
      .test_en  (scan_en)
    );
  end

  // configuration, counters and timebase
  logic [47:0] timebase_q;
  logic        enable_a;
  logic        enable_b;
  logic        aligned_a;
  logic        aligned_b;
  logic [3:0]  lost_a;
  logic [3:0]  lost_b;

  // direction A events
  logic        a_accept;
  logic        a_emit;
  logic        a_fcs_error;
  logic        a_replay;
  logic        a_gap;
  logic        a_overflow;
  logic [11:0] a_skipped;
  logic        a_control;
  logic        a_rewind;
  logic        a_lane_break0;
  logic        a_lane_break1;
  logic        a_deskew_loss;
  logic        a_reserved0;
  logic        a_reserved1;

  // direction B events
  logic        b_accept;
  logic        b_emit;
  logic        b_fcs_error;
  logic        b_replay;
  logic        b_gap;
  logic        b_overflow;
  logic [11:0] b_skipped;
  logic        b_control;
  logic        b_rewind;
  logic        b_lane_break0;
  logic        b_lane_break1;
  logic        b_deskew_loss;
  logic        b_reserved0;
  logic        b_reserved1;

  llrt_regfile u_regfile (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .cfg_arst_n      (cfg_arst_n),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .timebase        (timebase),
    .timebase_q      (timebase_q),
    .enable_a        (enable_a),
    .enable_b        (enable_b),
    .lane_reset      (lane_rd_rst),
    .aligned_a       (aligned_a),
    .aligned_b       (aligned_b),
    .lost_a          (lost_a),
    .lost_b          (lost_b),
    .a_accept        (a_accept),
    .a_emit          (a_emit),
    .a_fcs_error     (a_fcs_error),
    .a_replay        (a_replay),
    .a_gap           (a_gap),
    .a_overflow      (a_overflow),
    .a_skipped       (a_skipped),
    .a_control       (a_control),
    .a_rewind        (a_rewind),
    .a_lane_break0   (a_lane_break0),
    .a_lane_break1   (a_lane_break1),
    .a_deskew_loss   (a_deskew_loss),
    .a_reserved0     (a_reserved0),
    .a_reserved1     (a_reserved1),
    .b_accept        (b_accept),
    .b_emit          (b_emit),
    .b_fcs_error     (b_fcs_error),
    .b_replay        (b_replay),
    .b_gap           (b_gap),
    .b_overflow      (b_overflow),
    .b_skipped       (b_skipped),
    .b_control       (b_control),
    .b_rewind        (b_rewind),
    .b_lane_break0   (b_lane_break0),
    .b_lane_break1   (b_lane_break1),
    .b_deskew_loss   (b_deskew_loss),
    .b_reserved0     (b_reserved0),
    .b_reserved1     (b_reserved1)
  );

  // direction A: aligner
  logic         dir_a_w_valid;
  logic [511:0] dir_a_w_data;
  logic         dir_a_w_sof;
  logic         dir_a_w_eof;
  logic [47:0]  dir_a_w_timestamp;
  logic         dir_a_res_valid;
  logic         dir_a_res_good;
  logic [63:0]  dir_a_res_header;
  logic         dir_a_res_four;
  logic         dir_a_frame_abort;

  llrt_frame_aligner dir_a_aligner (
    .clk            (core_clk),
    .rst            (core_rst),
    .lane_rst       (lane_rd_rst[1:0]),
    .fifo0_valid    (fifo_valid[0]),
    .fifo0_data     (fifo_data[0]),
    .fifo0_pop      (fifo_pop[0]),
    .fifo1_valid    (fifo_valid[1]),
    .fifo1_data     (fifo_data[1]),
    .fifo1_pop      (fifo_pop[1]),
    .timebase       (timebase_q),
    .w_valid        (dir_a_w_valid),
    .w_data         (dir_a_w_data),
    .w_sof          (dir_a_w_sof),
    .w_eof          (dir_a_w_eof),
    .w_timestamp    (dir_a_w_timestamp),
    .res_valid      (dir_a_res_valid),
    .res_good       (dir_a_res_good),
    .res_header     (dir_a_res_header),
    .res_four       (dir_a_res_four),
    .frame_abort    (dir_a_frame_abort),
    .ev_fcs_error   (a_fcs_error),
    .ev_control     (a_control),
    .ev_lane_break0 (a_lane_break0),
    .ev_lane_break1 (a_lane_break1),
    .ev_deskew_loss (a_deskew_loss),
    .ev_reserved0   (a_reserved0),
    .ev_reserved1   (a_reserved1),
    .aligned        (aligned_a)
  );

  // direction B: aligner
  logic         dir_b_w_valid;
  logic [511:0] dir_b_w_data;
  logic         dir_b_w_sof;
  logic         dir_b_w_eof;
  logic [47:0]  dir_b_w_timestamp;
  logic         dir_b_res_valid;
  logic         dir_b_res_good;
  logic [63:0]  dir_b_res_header;
  logic         dir_b_res_four;
  logic         dir_b_frame_abort;

  llrt_frame_aligner dir_b_aligner (
    .clk            (core_clk),
    .rst            (core_rst),
    .lane_rst       (lane_rd_rst[3:2]),
    .fifo0_valid    (fifo_valid[2]),
    .fifo0_data     (fifo_data[2]),
    .fifo0_pop      (fifo_pop[2]),
    .fifo1_valid    (fifo_valid[3]),
    .fifo1_data     (fifo_data[3]),
    .fifo1_pop      (fifo_pop[3]),
    .timebase       (timebase_q),
    .w_valid        (dir_b_w_valid),
    .w_data         (dir_b_w_data),
    .w_sof          (dir_b_w_sof),
    .w_eof          (dir_b_w_eof),
    .w_timestamp    (dir_b_w_timestamp),
    .res_valid      (dir_b_res_valid),
    .res_good       (dir_b_res_good),
    .res_header     (dir_b_res_header),
    .res_four       (dir_b_res_four),
    .frame_abort    (dir_b_frame_abort),
    .ev_fcs_error   (b_fcs_error),
    .ev_control     (b_control),
    .ev_lane_break0 (b_lane_break0),
    .ev_lane_break1 (b_lane_break1),
    .ev_deskew_loss (b_deskew_loss),
    .ev_reserved0   (b_reserved0),
    .ev_reserved1   (b_reserved1),
    .aligned        (aligned_b)
  );

  // direction A: tracker, buffer and release
  logic             dir_a_dec_write;
  logic [1:0]       dir_a_dec_vl;
  logic [4:0]       dir_a_dec_slot;
  logic [3:0][11:0] dir_a_lane_ack;
  logic [3:0][11:0] dir_a_lane_expected;
  logic [3:0][11:0] dir_a_lane_oldest;
  logic [3:0][31:0] dir_a_lane_valid;
  logic [3:0]       dir_a_lane_sync;
  logic [3:0]       dir_a_slot_return;
  logic             dir_a_desc_read;
  logic [6:0]       dir_a_desc_raddr;
  logic [63:0]      dir_a_desc_rdata;
  logic             dir_a_read_phase;
  logic             dir_a_rd_en;
  logic             dir_a_rd_capture;
  logic [7:0]       dir_a_rd_addr;
  logic [1023:0]    dir_a_line;

  llrt_retry_tracker dir_a_tracker (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (enable_a),
    .test_en       (scan_en),
    .w_valid       (dir_a_w_valid),
    .w_sof         (dir_a_w_sof),
    .w_header      (dir_a_w_data[23:0]),
    .w_timestamp   (dir_a_w_timestamp),
    .res_valid     (dir_a_res_valid),
    .res_good      (dir_a_res_good),
    .res_four      (dir_a_res_four),
    .frame_abort   (dir_a_frame_abort),
    .peer_valid    (dir_b_res_valid),
    .peer_good     (dir_b_res_good),
    .peer_retry    (dir_b_res_header[39:24]),
    .dec_write     (dir_a_dec_write),
    .dec_vl        (dir_a_dec_vl),
    .dec_slot      (dir_a_dec_slot),
    .lane_ack      (dir_a_lane_ack),
    .lane_expected (dir_a_lane_expected),
    .lane_oldest   (dir_a_lane_oldest),
    .lane_valid    (dir_a_lane_valid),
    .lane_sync     (dir_a_lane_sync),
    .slot_return   (dir_a_slot_return),
    .desc_read     (dir_a_desc_read),
    .desc_raddr    (dir_a_desc_raddr),
    .desc_rdata    (dir_a_desc_rdata),
    .ev_accept     (a_accept),
    .ev_replay     (a_replay),
    .ev_gap        (a_gap),
    .ev_overflow   (a_overflow),
    .ev_rewind     (a_rewind),
    .ev_skipped    (a_skipped),
    .lost          (lost_a)
  );

  llrt_frame_buffer dir_a_buffer (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .w_valid    (dir_a_w_valid),
    .w_sof      (dir_a_w_sof),
    .w_data     (dir_a_w_data),
    .dec_write  (dir_a_dec_write),
    .dec_vl     (dir_a_dec_vl),
    .dec_slot   (dir_a_dec_slot),
    .read_phase (dir_a_read_phase),
    .rd_en      (dir_a_rd_en),
    .rd_addr    (dir_a_rd_addr),
    .rd_capture (dir_a_rd_capture),
    .line       (dir_a_line)
  );

  llrt_release dir_a_release (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .lane_ack      (dir_a_lane_ack),
    .lane_expected (dir_a_lane_expected),
    .lane_oldest   (dir_a_lane_oldest),
    .lane_valid    (dir_a_lane_valid),
    .lane_sync     (dir_a_lane_sync),
    .slot_return   (dir_a_slot_return),
    .desc_read     (dir_a_desc_read),
    .desc_raddr    (dir_a_desc_raddr),
    .desc_rdata    (dir_a_desc_rdata),
    .read_phase    (dir_a_read_phase),
    .rd_en         (dir_a_rd_en),
    .rd_addr       (dir_a_rd_addr),
    .rd_capture    (dir_a_rd_capture),
    .line          (dir_a_line),
    .trc_valid     (trc_a_valid),
    .trc_ready     (trc_a_ready),
    .trc_data      (trc_a_data),
    .trc_vl        (trc_a_vl),
    .trc_sof       (trc_a_sof),
    .trc_eof       (trc_a_eof),
    .trc_bytes     (trc_a_bytes),
    .trc_timestamp (trc_a_timestamp),
    .ev_emit       (a_emit)
  );

  // direction B: tracker, buffer and release
  logic             dir_b_dec_write;
  logic [1:0]       dir_b_dec_vl;
  logic [4:0]       dir_b_dec_slot;
  logic [3:0][11:0] dir_b_lane_ack;
  logic [3:0][11:0] dir_b_lane_expected;
  logic [3:0][11:0] dir_b_lane_oldest;
  logic [3:0][31:0] dir_b_lane_valid;
  logic [3:0]       dir_b_lane_sync;
  logic [3:0]       dir_b_slot_return;
  logic             dir_b_desc_read;
  logic [6:0]       dir_b_desc_raddr;
  logic [63:0]      dir_b_desc_rdata;
  logic             dir_b_read_phase;
  logic             dir_b_rd_en;
  logic             dir_b_rd_capture;
  logic [7:0]       dir_b_rd_addr;
  logic [1023:0]    dir_b_line;

  llrt_retry_tracker dir_b_tracker (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (enable_b),
    .test_en       (scan_en),
    .w_valid       (dir_b_w_valid),
    .w_sof         (dir_b_w_sof),
    .w_header      (dir_b_w_data[23:0]),
    .w_timestamp   (dir_b_w_timestamp),
    .res_valid     (dir_b_res_valid),
    .res_good      (dir_b_res_good),
    .res_four      (dir_b_res_four),
    .frame_abort   (dir_b_frame_abort),
    .peer_valid    (dir_a_res_valid),
    .peer_good     (dir_a_res_good),
    .peer_retry    (dir_a_res_header[39:24]),
    .dec_write     (dir_b_dec_write),
    .dec_vl        (dir_b_dec_vl),
    .dec_slot      (dir_b_dec_slot),
    .lane_ack      (dir_b_lane_ack),
    .lane_expected (dir_b_lane_expected),
    .lane_oldest   (dir_b_lane_oldest),
    .lane_valid    (dir_b_lane_valid),
    .lane_sync     (dir_b_lane_sync),
    .slot_return   (dir_b_slot_return),
    .desc_read     (dir_b_desc_read),
    .desc_raddr    (dir_b_desc_raddr),
    .desc_rdata    (dir_b_desc_rdata),
    .ev_accept     (b_accept),
    .ev_replay     (b_replay),
    .ev_gap        (b_gap),
    .ev_overflow   (b_overflow),
    .ev_rewind     (b_rewind),
    .ev_skipped    (b_skipped),
    .lost          (lost_b)
  );

  llrt_frame_buffer dir_b_buffer (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .w_valid    (dir_b_w_valid),
    .w_sof      (dir_b_w_sof),
    .w_data     (dir_b_w_data),
    .dec_write  (dir_b_dec_write),
    .dec_vl     (dir_b_dec_vl),
    .dec_slot   (dir_b_dec_slot),
    .read_phase (dir_b_read_phase),
    .rd_en      (dir_b_rd_en),
    .rd_addr    (dir_b_rd_addr),
    .rd_capture (dir_b_rd_capture),
    .line       (dir_b_line)
  );

  llrt_release dir_b_release (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .lane_ack      (dir_b_lane_ack),
    .lane_expected (dir_b_lane_expected),
    .lane_oldest   (dir_b_lane_oldest),
    .lane_valid    (dir_b_lane_valid),
    .lane_sync     (dir_b_lane_sync),
    .slot_return   (dir_b_slot_return),
    .desc_read     (dir_b_desc_read),
    .desc_raddr    (dir_b_desc_raddr),
    .desc_rdata    (dir_b_desc_rdata),
    .read_phase    (dir_b_read_phase),
    .rd_en         (dir_b_rd_en),
    .rd_addr       (dir_b_rd_addr),
    .rd_capture    (dir_b_rd_capture),
    .line          (dir_b_line),
    .trc_valid     (trc_b_valid),
    .trc_ready     (trc_b_ready),
    .trc_data      (trc_b_data),
    .trc_vl        (trc_b_vl),
    .trc_sof       (trc_b_sof),
    .trc_eof       (trc_b_eof),
    .trc_bytes     (trc_b_bytes),
    .trc_timestamp (trc_b_timestamp),
    .ev_emit       (b_emit)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
