// LLRT frame buffer

module llrt_frame_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  // word stream from the aligner
  input  logic          w_valid,
  input  logic          w_sof,
  input  logic [511:0]  w_data,

  // write target from the tracker, one cycle after the word
  input  logic          dec_write,
  input  logic [1:0]    dec_vl,
  input  logic [4:0]    dec_slot,

  // read side for the release unit
  output logic          read_phase,
  input  logic          rd_en,
  input  logic [7:0]    rd_addr,
  input  logic          rd_capture,
  output logic [1023:0] line
);

  // Phase, high on read cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  // Word delay, aligns words with the write target

  logic         word_valid_q;
  logic         word_sof_q;
  logic [511:0] word_data_q;
  logic [1:0]   word_index_q;
  logic [1:0]   word_index;
  logic         word_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_sof_q   <= 1'b0;
    end else begin
      word_valid_q <= w_valid;
      word_sof_q   <= w_sof;
    end
  end

  llrt_clock_gate word_gate (
    .clk     (clk),
    .enable  (w_valid),
    .test_en (test_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word_data_q <= w_data;
  end

  // Count words within the frame
  assign word_index = word_sof_q ? 2'd0 : word_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index_q <= 2'd0;
    end else if (word_valid_q) begin
      word_index_q <= word_index + 2'd1;
    end
  end

  // Line halves

  logic         low_load;
  logic         high_load;
  logic         low_pending_q;
  logic         high_pending_q;
  logic         low_line_q;
  logic         high_write_q;
  logic [7:0]   high_addr_q;
  logic [511:0] low_data_q;
  logic [511:0] high_data_q;
  logic         low_gclk;
  logic         high_gclk;
  logic         write_cycle;

  assign low_load    = word_valid_q & ~word_index[0];
  assign high_load   = word_valid_q & word_index[0];
  assign write_cycle = ~read_phase;

  llrt_clock_gate low_gate (
    .clk     (clk),
    .enable  (low_load),
    .test_en (test_en),
    .gclk    (low_gclk)
  );

  llrt_clock_gate high_gate (
    .clk     (clk),
    .enable  (high_load),
    .test_en (test_en),
    .gclk    (high_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_data_q <= word_data_q;
  end

  always_ff @(posedge high_gclk) begin
    high_data_q <= word_data_q;
  end

  // Hold each half until the next write cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending_q  <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      low_pending_q  <= low_load | (low_pending_q & ~write_cycle);
      high_pending_q <= high_load | (high_pending_q & ~write_cycle);
    end
  end

  // Low half takes its target while pending, the high half at its load.
  // The target changes only at the next header, which always reloads
  // the low half first.
  always_ff @(posedge clk) begin
    if (low_load) begin
      low_line_q <= word_index[1];
    end
    if (high_load) begin
      high_write_q <= dec_write;
      high_addr_q  <= {dec_vl, dec_slot, word_index[1]};
    end
  end

  // Macros, line bits 128m+127:128m in macro m

  logic [7:0]           low_addr;
  logic                 low_write;
  logic                 high_write;
  logic [7:0][127:0]    macro_rdata;
  logic [1023:0]        line_data;

  assign low_addr   = {dec_vl, dec_slot, low_line_q};
  assign low_write  = write_cycle & low_pending_q & dec_write;
  assign high_write = write_cycle & high_pending_q & high_write_q;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic         macro_write;
    logic [7:0]   macro_write_addr;
    logic [127:0] macro_wdata;

    if (m < 4) begin : g_low
      assign macro_write      = low_write;
      assign macro_write_addr = low_addr;
      assign macro_wdata      = low_data_q[128*m +: 128];
    end else begin : g_high
      assign macro_write      = high_write;
      assign macro_write_addr = high_addr_q;
      assign macro_wdata      = high_data_q[128*(m-4) +: 128];
    end

    llrt_sram_sp_256x128 ram (
      .clk   (clk),
      .ce    (read_phase ? rd_en : macro_write),
      .we    (~read_phase & macro_write),
      .addr  (read_phase ? rd_addr : macro_write_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  assign line_data = macro_rdata;

  // Read data register at the macros
  logic line_gclk;

  llrt_clock_gate line_gate (
    .clk     (clk),
    .enable  (rd_capture),
    .test_en (test_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line <= line_data;
  end

endmodule
