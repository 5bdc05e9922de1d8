// Frame aligner

module llrt_frame_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   lane_rst,

  // lane FIFOs, whose valid bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         fifo0_valid,
  input  logic [264:0] fifo0_data,
  output logic         fifo0_pop,
  input  logic         fifo1_valid,
  input  logic [264:0] fifo1_data,
  output logic         fifo1_pop,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [47:0]  timebase,

  // word stream
  output logic         w_valid,
  output logic [511:0] w_data,
  output logic         w_sof,
  output logic         w_eof,
  output logic [47:0]  w_timestamp,

  // frame results
  output logic         res_valid,
  output logic         res_good,
  output logic [63:0]  res_header,
  output logic         res_four,
  output logic         frame_abort,

  // events and status
  output logic         ev_fcs_error,
  output logic         ev_control,
  output logic         ev_lane_break0,
  output logic         ev_lane_break1,
  output logic         ev_deskew_loss,
  output logic         ev_reserved0,
  output logic         ev_reserved1,
  output logic         aligned
);

  localparam int QUEUE_WIDTH = 263;
  localparam int SOF = 256;
  localparam int EOF = 257;
  localparam int ERR = 258;
  localparam int TAG = 259;
  localparam int RESERVED = 264;

  // Lane arrivals
  logic [1:0]             arrive;
  logic [QUEUE_WIDTH-1:0] arrival_word [2];
  logic [3:0]             arrival_tag [2];

  assign arrive[0] = fifo0_valid & ~rst & ~lane_rst[0];
  assign arrive[1] = fifo1_valid & ~rst & ~lane_rst[1];
  assign fifo0_pop = arrive[0];
  assign fifo1_pop = arrive[1];

  // Drop the valid bit and the reserved flag
  assign arrival_word[0] = {fifo0_data[263:257], fifo0_data[255:0]};
  assign arrival_word[1] = {fifo1_data[263:257], fifo1_data[255:0]};
  assign arrival_tag[0] = fifo0_data[263:260];
  assign arrival_tag[1] = fifo1_data[263:260];

  // Tag sequence check
  logic [3:0] expected_tag [2];
  logic [1:0] tag_known;
  logic [1:0] lane_break;

  for (genvar n = 0; n < 2; n++) begin : g_tag
    assign lane_break[n] = arrive[n] & tag_known[n] & (arrival_tag[n] != expected_tag[n]);

    always_ff @(posedge clk) begin
      if (arrive[n]) begin
        expected_tag[n] <= arrival_tag[n] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || lane_rst[n]) begin
        tag_known[n] <= 1'b0;
      end else if (arrive[n]) begin
        tag_known[n] <= 1'b1;
      end
    end
  end

  // Deskew queues
  logic [1:0]             queue_clear;
  logic [1:0]             queue_trim;
  logic [3:0]             trim_tag [2];
  logic [1:0]             queue_push;
  logic [1:0]             queue_pop;
  logic [2:0]             queue_count [2];
  logic [QUEUE_WIDTH-1:0] head [2];

  for (genvar n = 0; n < 2; n++) begin : g_queue
    llrt_deskew_queue #(
      .WIDTH(QUEUE_WIDTH),
      .TAG  (TAG)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .clear     (queue_clear[n]),
      .trim      (queue_trim[n]),
      .trim_tag  (trim_tag[n]),
      .push      (queue_push[n]),
      .push_data (arrival_word[n]),
      .pop       (queue_pop[n]),
      .count     (queue_count[n]),
      .head_data (head[n])
    );
  end

  // Pair the queue heads
  logic [1:0] head_valid;
  logic [3:0] tag_distance;
  logic       match;
  logic       mismatch;
  logic [1:0] head_older;
  logic [1:0] overflow;
  logic       lane_reset_any;
  logic       restart;
  logic       loss;

  assign head_valid[0] = queue_count[0] != 3'd0;
  assign head_valid[1] = queue_count[1] != 3'd0;
  assign tag_distance = head[1][TAG +: 4] - head[0][TAG +: 4];
  assign match = &head_valid & (tag_distance == 4'd0);
  assign mismatch = &head_valid & (tag_distance != 4'd0);

  // Take the head that is behind in tag order as the older one
  assign head_older[0] = ~tag_distance[3];
  assign head_older[1] = tag_distance[3];

  assign lane_reset_any = |lane_rst;

  // Restart pairing at a lane reset or a lane break. A break empties its own
  // lane's queue and trims the partner's queue to the words at or after the
  // breaking word's tag. The partner can already hold its half of that word,
  // and its older words can never pair, so they would only delay the pairing.
  assign restart = lane_reset_any | (|lane_break);

  for (genvar n = 0; n < 2; n++) begin : g_pop
    logic arrival_behind;

    assign queue_clear[n] = lane_reset_any | lane_break[n];
    assign queue_trim[n] = lane_break[1 - n] & ~lane_break[n] & ~lane_reset_any;
    assign trim_tag[n] = arrival_tag[1 - n];
    assign arrival_behind = (arrival_tag[n] - arrival_tag[1 - n]) >= 4'd8;
    assign queue_push[n] = arrive[n] & ~lane_reset_any & ~(queue_trim[n] & arrival_behind);
    assign overflow[n] = arrive[n] & (queue_count[n] == 3'd4) & ~match & ~(mismatch & head_older[n]);
    assign queue_pop[n] = match | (mismatch & head_older[n]) | overflow[n];
  end

  assign loss = aligned & (restart | mismatch | (|overflow));

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (restart) begin
      aligned <= 1'b0;
    end else if (match) begin
      aligned <= 1'b1;
    end else if (loss) begin
      aligned <= 1'b0;
    end
  end

  // Join stage
  logic         join_valid;
  logic [511:0] join_data;
  logic         join_sof;
  logic         join_eof;
  logic         join_err;
  logic         join_restart;
  logic [47:0]  join_time;

  always_ff @(posedge clk) begin
    join_data <= {head[1][255:0], head[0][255:0]};
    join_time <= timebase;
  end

  // Mark a word bad when its halves disagree on a delimiter
  logic         delimiters_differ;

  assign delimiters_differ = (head[0][SOF] ^ head[1][SOF]) | (head[0][EOF] ^ head[1][EOF]);

  // Join a pair that matches in the cycle of a restart as a bad word, so that
  // a frame that it starts still gets its result
  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid <= 1'b0;
      join_sof <= 1'b0;
      join_eof <= 1'b0;
      join_err <= 1'b0;
      join_restart <= 1'b0;
    end else begin
      join_valid <= match;
      join_sof <= head[0][SOF];
      join_eof <= head[0][EOF];
      join_err <= head[0][ERR] | head[1][ERR] | delimiters_differ | restart;
      join_restart <= restart;
    end
  end

  // Frame delimiting
  logic        in_frame;
  logic [1:0]  word_count;
  logic [2:0]  words_after;
  logic [63:0] header;
  logic        header_ok;
  logic        length_two;
  logic        length_four;
  logic        frame_err;
  logic        open_word;
  logic        end_next;
  logic        next_word;
  logic        close_by_word;
  logic        close_cut;
  logic        close_good;
  logic        count_ok;
  logic [7:0]  join_length;

  // Cut the open frame in the cycle in which alignment is lost, so that its
  // result is not delayed by the join stage. A first word with eof, one
  // joined in the cycle of a loss or one paired in the cycle of a restart
  // opens a bad frame that is cut in the next cycle, so that it never waits
  // for the next frame.
  assign open_word = join_valid & join_sof;
  assign next_word = join_valid & ~join_sof & in_frame & ~end_next;
  assign words_after = {1'b0, word_count} + 3'd1;
  assign close_by_word = next_word & (join_eof | (words_after == 3'd4));
  assign close_cut = in_frame & ~close_by_word & (loss | (join_valid & join_sof) | end_next);
  assign join_length = join_data[23:16];
  assign count_ok = ((words_after == 3'd2) & length_two) | ((words_after == 3'd4) & length_four);
  assign close_good = close_by_word & join_eof & ~join_err & ~frame_err & header_ok & count_ok;

  always_ff @(posedge clk) begin
    if (open_word) begin
      header <= join_data[63:0];
      header_ok <= ~join_data[1] & (join_data[25:24] != 2'd3);
      length_two <= (join_length >= 8'd8) & (join_length <= 8'd124);
      length_four <= (join_length >= 8'd125) & (join_length <= 8'd252);
    end
  end

  // Mark a frame bad when its first word also has eof or meets a loss
  always_ff @(posedge clk) begin
    if (open_word) begin
      word_count <= 2'd1;
      frame_err <= join_err | join_eof | loss;
    end else if (next_word) begin
      word_count <= words_after[1:0];
      frame_err <= frame_err | join_err;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (open_word) begin
      in_frame <= 1'b1;
    end else if (close_by_word || loss || end_next) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_next <= 1'b0;
    end else begin
      end_next <= open_word & (join_eof | loss | join_restart);
    end
  end

  // Abort a cut frame one cycle after its cut, ahead of its result, so that
  // the tracker drops its header before it classifies the next frame's.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_abort <= 1'b0;
    end else begin
      frame_abort <= close_cut;
    end
  end

  // Word stream output
  always_ff @(posedge clk) begin
    w_data <= join_data;
    if (open_word) begin
      w_timestamp <= join_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_sof <= 1'b0;
      w_eof <= 1'b0;
    end else begin
      w_valid <= open_word | next_word;
      w_sof <= open_word;
      w_eof <= close_by_word;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_lane_break0 <= 1'b0;
      ev_lane_break1 <= 1'b0;
      ev_deskew_loss <= 1'b0;
    end else begin
      ev_lane_break0 <= lane_break[0] | (loss & lane_rst[0] & close_cut);
      ev_lane_break1 <= lane_break[1] | (loss & lane_rst[1] & close_cut);
      ev_deskew_loss <= loss;
    end
  end

  // Count every popped word whose reserved field was not zero, aligned or not
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_reserved0 <= 1'b0;
      ev_reserved1 <= 1'b0;
    end else begin
      ev_reserved0 <= arrive[0] & fifo0_data[RESERVED];
      ev_reserved1 <= arrive[1] & fifo1_data[RESERVED];
    end
  end

  // CRC check
  logic crc_valid;
  logic crc_match;

  llrt_crc32 u_crc (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_valid),
    .in_first  (w_sof),
    .in_last   (w_eof),
    .in_data   (w_data),
    .out_valid (crc_valid),
    .out_match (crc_match)
  );

  // Result pipeline, level with the CRC
  logic [2:0]  close_valid;
  logic [2:0]  close_good_stage;
  logic [2:0]  close_four;
  logic [63:0] close_header [3];
  logic        frame_good;

  always_ff @(posedge clk) begin
    close_header[0] <= header;
    close_header[1] <= close_header[0];
    close_header[2] <= close_header[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= '0;
      close_good_stage <= '0;
      close_four <= '0;
    end else begin
      close_valid <= {close_valid[1:0], close_by_word | close_cut};
      close_good_stage <= {close_good_stage[1:0], close_good};
      close_four <= {close_four[1:0], close_by_word & (words_after == 3'd4)};
    end
  end

  assign frame_good = close_valid[2] & close_good_stage[2] & crc_valid & crc_match;

  // Result register
  always_ff @(posedge clk) begin
    res_header <= close_header[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_good <= 1'b0;
      res_four <= 1'b0;
      ev_fcs_error <= 1'b0;
      ev_control <= 1'b0;
    end else begin
      res_valid <= close_valid[2];
      res_good <= frame_good;
      res_four <= close_four[2];
      ev_fcs_error <= close_valid[2] & ~frame_good;
      ev_control <= frame_good & (close_header[2][1:0] == 2'd1);
    end
  end

endmodule
