// LLRT retry tracker

module llrt_retry_tracker (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             test_en,

  // own aligner, header word and result
  input  logic             w_valid,
  input  logic             w_sof,
  input  logic [23:0]      w_header,
  input  logic [47:0]      w_timestamp,
  input  logic             res_valid,
  input  logic             res_good,
  input  logic             res_four,
  input  logic             frame_abort,

  // peer aligner result, header bits 39:24
  input  logic             peer_valid,
  input  logic             peer_good,
  input  logic [15:0]      peer_retry,

  // frame buffer write target
  output logic             dec_write,
  output logic [1:0]       dec_vl,
  output logic [4:0]       dec_slot,

  // window state for the release unit
  output logic [3:0][11:0] lane_ack,
  output logic [3:0][11:0] lane_expected,
  output logic [3:0][11:0] lane_oldest,
  output logic [3:0][31:0] lane_valid,
  output logic [3:0]       lane_sync,
  input  logic [3:0]       slot_return,

  // descriptor read port
  input  logic             desc_read,
  input  logic [6:0]       desc_raddr,
  output logic [63:0]      desc_rdata,

  // events and status
  output logic             ev_accept,
  output logic             ev_replay,
  output logic             ev_gap,
  output logic             ev_overflow,
  output logic             ev_rewind,
  output logic [11:0]      ev_skipped,
  output logic [3:0]       lost
);

  typedef enum logic [2:0] {
    CLASS_NONE   = 3'd0,
    CLASS_OFF    = 3'd1,
    CLASS_WRITE  = 3'd2,
    CLASS_NOROOM = 3'd3,
    CLASS_REPLAY = 3'd4,
    CLASS_GAP    = 3'd5
  } frame_class_t;

  function automatic logic at_or_after(input logic [11:0] x, input logic [11:0] y);
    logic [11:0] distance;
    distance = x - y;
    return distance < 12'd2048;
  endfunction

  typedef enum logic [1:0] {
    FLOOR_KEEP  = 2'd0,
    FLOOR_NEXT  = 2'd1,
    FLOOR_SAME  = 2'd2
  } floor_select_t;

  // committed lane state
  logic [3:0][11:0] expected_q;
  logic [3:0][11:0] ack_q;
  logic [3:0][11:0] oldest_q;
  logic [3:0][11:0] floor_q;
  logic [3:0]       lost_q;
  logic [3:0]       floor_valid_q;
  logic [3:0][31:0] valid_q;

  // speculative header state
  logic [3:0][11:0] expected_h_q;
  logic [3:0]       lost_h_q;
  logic [3:0][11:0] resync_h_q;

  logic             enable_q;
  logic             enable_rise;

  assign enable_rise = enable & ~enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // Header register

  logic        header_valid_q;
  logic [1:0]  header_type_q;
  logic [1:0]  header_vl_q;
  logic [11:0] header_seq_q;
  logic [7:0]  header_length_q;
  logic [47:0] header_timestamp_q;
  logic        header_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= w_valid & w_sof;
    end
  end

  llrt_clock_gate header_gate (
    .clk     (clk),
    .enable  (w_valid & w_sof),
    .test_en (test_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header_type_q      <= w_header[1:0];
    header_vl_q        <= w_header[3:2];
    header_seq_q       <= w_header[15:4];
    header_length_q    <= w_header[23:16];
    header_timestamp_q <= w_timestamp;
  end

  // Header classification

  logic [11:0]  class_expected;
  logic [11:0]  class_oldest;
  logic [11:0]  class_committed;
  logic [11:0]  class_floor;
  logic         class_lost;
  logic         class_floor_valid;
  logic [11:0]  seq_minus_expected;
  logic [11:0]  seq_minus_oldest;
  logic         class_room;
  logic         class_match;
  logic         class_before;
  logic         class_resync;
  frame_class_t header_class;

  assign class_expected    = expected_h_q[header_vl_q];
  assign class_lost        = lost_h_q[header_vl_q];
  // Count room from the resync point until that frame commits
  assign class_oldest      = lost_q[header_vl_q] ? resync_h_q[header_vl_q] : oldest_q[header_vl_q];
  assign class_committed   = expected_q[header_vl_q];
  assign class_floor       = floor_q[header_vl_q];
  assign class_floor_valid = floor_valid_q[header_vl_q];

  assign seq_minus_expected = header_seq_q - class_expected;
  assign seq_minus_oldest   = header_seq_q - class_oldest;

  assign class_room   = seq_minus_oldest < 12'd32;
  assign class_match  = seq_minus_expected == 12'd0;
  assign class_before = seq_minus_expected[11];
  assign class_resync = (oldest_q[header_vl_q] == class_committed) & (~class_floor_valid | at_or_after(header_seq_q, class_floor));

  always_comb begin
    if (header_type_q != 2'd0) begin
      header_class = CLASS_NONE;
    end else if (!enable_q) begin
      header_class = CLASS_OFF;
    end else if (class_lost) begin
      header_class = class_resync ? CLASS_WRITE : CLASS_REPLAY;
    end else if (class_match) begin
      header_class = class_room ? CLASS_WRITE : CLASS_NOROOM;
    end else if (class_before) begin
      header_class = CLASS_REPLAY;
    end else begin
      header_class = CLASS_GAP;
    end
  end

  // Write target for the frame buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_write <= 1'b0;
      dec_vl    <= 2'd0;
      dec_slot  <= 5'd0;
    end else if (header_valid_q) begin
      dec_write <= (header_class == CLASS_WRITE) & ~frame_abort;
      dec_vl    <= header_vl_q;
      dec_slot  <= header_seq_q[4:0];
    end
  end

  // Frame queue

  logic [1:0]       queue_write_q;
  logic [1:0]       queue_read_q;
  logic [2:0]       queue_count_q;
  logic [3:0][72:0] queue_entry;
  logic [72:0]      queue_head;
  logic [3:0]       queue_live_q;
  logic             head_live;
  logic [3:0]       lane_reload;
  logic [3:0]       reload_q;
  logic             header_abort;
  logic             queued_abort;
  logic [1:0]       queue_last;

  // An abort names the frame of this cycle's header, or else the last queued one
  assign header_abort = frame_abort & header_valid_q;
  assign queued_abort = frame_abort & ~header_valid_q;
  assign queue_last   = queue_write_q - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_write_q <= queue_write_q + {1'b0, header_valid_q};
      queue_read_q  <= queue_read_q + {1'b0, res_valid};
      queue_count_q <= queue_count_q + {2'b0, header_valid_q} - {2'b0, res_valid};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        entry_gclk;
    logic [72:0] entry_q;

    llrt_clock_gate entry_gate (
      .clk     (clk),
      .enable  (header_valid_q & (queue_write_q == i[1:0])),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {header_timestamp_q, header_length_q, header_seq_q, header_vl_q, header_class};
    end

    assign queue_entry[i] = entry_q;
  end

  assign queue_head = queue_entry[queue_read_q];
  assign head_live  = queue_live_q[queue_read_q] & ~reload_q[queue_head[4:3]];

  // Cancel a lane's queued writes at each reload of that lane, the entry
  // pushed in the same cycle included, because a resynchronizing header can
  // write their slots again. The reload is applied from its register one
  // cycle later to keep it off the commit path.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_q <= 4'h0;
    end else begin
      reload_q <= lane_reload;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        queue_live_q[i] <= 1'b0;
      end else if (header_valid_q & (queue_write_q == i[1:0])) begin
        queue_live_q[i] <= (header_class == CLASS_WRITE) & ~header_abort;
      end else begin
        queue_live_q[i] <= queue_live_q[i] & ~reload_q[queue_entry[i][4:3]] & ~(queued_abort & (queue_last == i[1:0]));
      end
    end
  end

  // Peer hop register

  logic        hop_valid_q;
  logic        hop_nack_q;
  logic [1:0]  hop_vl_q;
  logic [11:0] hop_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid_q <= 1'b0;
    end else begin
      hop_valid_q <= peer_valid & peer_good & (peer_retry[1:0] == 2'd1 | peer_retry[1:0] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    hop_nack_q <= peer_retry[1];
    hop_vl_q   <= peer_retry[3:2];
    hop_seq_q  <= peer_retry[15:4];
  end

  // ACK or NACK step

  logic [11:0]   ack_lane_expected;
  logic [11:0]   ack_lane_ack;
  logic [11:0]   ack_lane_floor;
  logic          ack_lane_lost;
  logic          ack_lane_floor_valid;
  logic [11:0]   ack_minus_expected;
  logic [11:0]   ack_minus_floor;
  logic [5:0]    expected_minus_ack;
  logic          ack_from_ack;
  logic          ack_before_expected;
  logic          ack_at_expected;
  logic          ack_from_floor;
  logic          ack_past_floor;
  logic          ack_near;
  logic          ack_below_floor;
  logic [11:0]   ack_seq_next;
  logic [31:0]   ack_discard_mask;

  logic [11:0]   step_ack;
  logic          step_expected_is_seq;
  logic          step_lost;
  logic          step_floor_valid;
  floor_select_t step_floor_select;
  logic [31:0]   step_clear;
  logic [11:0]   step_skipped;
  logic          step_rewind;
  logic          step_reload;
  logic [11:0]   step_floor;

  assign ack_lane_expected    = expected_q[hop_vl_q];
  assign ack_lane_ack         = ack_q[hop_vl_q];
  assign ack_lane_floor       = floor_q[hop_vl_q];
  assign ack_lane_lost        = lost_q[hop_vl_q];
  assign ack_lane_floor_valid = floor_valid_q[hop_vl_q];

  // Compare the hop with every lane ahead of the lane select, which keeps the
  // subtractors off the path from hop_vl_q to the header state
  logic [3:0][11:0] lane_minus_ack;
  logic [3:0][11:0] lane_minus_expected;
  logic [3:0][11:0] lane_minus_oldest;
  logic [3:0][11:0] lane_minus_floor;
  logic [3:0]       lane_from_ack;
  logic [3:0]       lane_ack_moved;
  logic [3:0]       lane_before_expected;
  logic [3:0]       lane_at_expected;
  logic [3:0]       lane_from_floor;
  logic [3:0]       lane_past_floor;
  logic [3:0]       lane_near;
  logic             ack_moved;

  for (genvar v = 0; v < 4; v++) begin : g_hop_compare
    assign lane_minus_ack[v]       = hop_seq_q - ack_q[v];
    assign lane_minus_expected[v]  = hop_seq_q - expected_q[v];
    assign lane_minus_oldest[v]    = hop_seq_q - oldest_q[v];
    assign lane_minus_floor[v]     = hop_seq_q - floor_q[v];
    assign lane_from_ack[v]        = ~lane_minus_ack[v][11];
    assign lane_ack_moved[v]       = lane_minus_ack[v] != 12'd0;
    assign lane_before_expected[v] = lane_minus_expected[v][11];
    assign lane_at_expected[v]     = lane_minus_expected[v] == 12'd0;
    assign lane_from_floor[v]      = ~lane_minus_floor[v][11];
    assign lane_past_floor[v]      = ~lane_minus_floor[v][11] & (lane_minus_floor[v] != 12'd0);
    assign lane_near[v]            = lane_minus_oldest[v] <= 12'd32;
  end

  assign ack_minus_expected = lane_minus_expected[hop_vl_q];
  assign ack_minus_floor    = lane_minus_floor[hop_vl_q];
  assign expected_minus_ack = ack_lane_expected[5:0] - hop_seq_q[5:0];
  assign ack_seq_next       = hop_seq_q + 12'd1;

  assign ack_from_ack        = lane_from_ack[hop_vl_q];
  assign ack_moved           = lane_ack_moved[hop_vl_q];
  assign ack_before_expected = lane_before_expected[hop_vl_q];
  assign ack_at_expected     = lane_at_expected[hop_vl_q];
  assign ack_from_floor      = lane_from_floor[hop_vl_q];
  assign ack_past_floor      = lane_past_floor[hop_vl_q];
  assign ack_near            = lane_near[hop_vl_q];
  assign ack_below_floor     = ack_lane_lost & ack_lane_floor_valid & ~ack_from_floor;

  // Mark the slots from the NACK up to E
  for (genvar i = 0; i < 32; i++) begin : g_discard
    logic [4:0] distance;

    assign distance            = i[4:0] - hop_seq_q[4:0];
    assign ack_discard_mask[i] = {1'b0, distance} < expected_minus_ack;
  end

  always_comb begin
    step_ack             = ack_lane_ack;
    step_expected_is_seq = 1'b0;
    step_lost            = ack_lane_lost;
    step_floor_valid     = ack_lane_floor_valid;
    step_floor_select    = FLOOR_KEEP;
    step_clear           = 32'd0;
    step_skipped         = 12'd0;
    step_rewind          = 1'b0;

    // Ignore stale fields, before A
    if (hop_valid_q & ack_from_ack) begin
      if (!hop_nack_q) begin
        if (ack_before_expected) begin
          step_ack = ack_seq_next;
        end else if (!ack_lane_lost) begin
          step_ack          = ack_lane_expected;
          step_lost         = 1'b1;
          step_floor_select = FLOOR_NEXT;
          step_floor_valid  = 1'b1;
          step_skipped      = ack_minus_expected + 12'd1;
        end else if (!ack_lane_floor_valid | ack_from_floor) begin
          step_ack          = ack_lane_expected;
          step_floor_select = FLOOR_NEXT;
          step_floor_valid  = 1'b1;
          step_skipped      = ack_lane_floor_valid ? ack_minus_floor + 12'd1 : 12'd0;
        end
      end else begin
        // Ignore a repeated NACK below the floor
        if (ack_before_expected | ack_at_expected) begin
          if (!ack_below_floor) begin
            step_ack             = hop_seq_q;
            step_expected_is_seq = 1'b1;
            step_lost            = 1'b0;
            step_clear           = ack_discard_mask;
            step_skipped         = (ack_lane_lost & ack_lane_floor_valid) ? ack_minus_floor : 12'd0;
            step_rewind          = ~ack_at_expected | ack_moved | ack_lane_lost;
          end
        end else if (!ack_lane_lost) begin
          step_skipped = ack_minus_expected;
          step_rewind  = 1'b1;
          if (ack_near) begin
            step_ack             = hop_seq_q;
            step_expected_is_seq = 1'b1;
          end else begin
            step_ack          = ack_lane_expected;
            step_lost         = 1'b1;
            step_floor_select = FLOOR_SAME;
            step_floor_valid  = 1'b1;
          end
        end else if (!ack_lane_floor_valid | ack_past_floor) begin
          step_ack          = ack_lane_expected;
          step_floor_select = FLOOR_SAME;
          step_floor_valid  = 1'b1;
          step_skipped      = ack_lane_floor_valid ? ack_minus_floor : 12'd0;
          step_rewind       = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (step_floor_select)
      FLOOR_NEXT: step_floor = ack_seq_next;
      FLOOR_SAME: step_floor = hop_seq_q;
      default:    step_floor = ack_lane_floor;
    endcase
  end

  assign step_reload = (step_expected_is_seq & ~ack_at_expected) | (step_lost != ack_lane_lost);

  // Frame step

  logic [2:0]    head_class;
  logic [1:0]    head_vl;
  logic [11:0]   head_seq;
  logic          same_lane;
  logic [11:0]   frame_lane_expected;
  logic [11:0]   frame_lane_ack;
  logic [11:0]   frame_lane_oldest;
  logic [11:0]   frame_lane_floor;
  logic [11:0]   base_expected;
  logic [11:0]   base_ack;
  logic [11:0]   base_floor;
  logic          base_expected_is_seq;
  logic          base_lost;
  logic          base_floor_valid;
  floor_select_t base_floor_select;
  logic [11:0]   frame_minus_expected;
  logic [11:0]   frame_minus_ack_seq;
  logic [11:0]   frame_after_ack_seq;
  logic [11:0]   frame_minus_oldest;
  logic [11:0]   frame_minus_floor;
  logic          frame_match;
  logic          frame_before;
  logic          frame_room;
  logic          frame_empty;
  logic          frame_from_floor;
  logic [11:0]   frame_skip_amount;
  logic          frame_good_data;
  logic          rules_accept;
  logic          rules_overflow;
  logic          rules_replay;
  logic          rules_gap;
  logic          frame_commit;
  logic          frame_resync;
  logic          frame_overflow;
  logic          frame_replay;
  logic          frame_gap;
  logic          frame_lose;
  logic          frame_reload;
  logic          frame_follow;
  logic [11:0]   frame_skipped;
  logic [11:0]   final_expected;
  logic [11:0]   final_ack;
  logic          final_lost;
  logic [11:0]   final_floor;
  logic          final_floor_valid;

  assign head_class = queue_head[2:0];
  assign head_vl    = queue_head[4:3];
  assign head_seq   = queue_head[16:5];

  assign same_lane = hop_valid_q & (hop_vl_q == head_vl);

  assign frame_lane_expected = expected_q[head_vl];
  assign frame_lane_ack      = ack_q[head_vl];
  assign frame_lane_oldest   = oldest_q[head_vl];
  assign frame_lane_floor    = floor_q[head_vl];

  // Take the state that the ACK or NACK left
  assign base_expected_is_seq = same_lane & step_expected_is_seq;
  assign base_lost            = same_lane ? step_lost : lost_q[head_vl];
  assign base_floor_valid     = same_lane ? step_floor_valid : floor_valid_q[head_vl];
  assign base_floor_select    = same_lane ? step_floor_select : FLOOR_KEEP;
  assign base_expected        = base_expected_is_seq ? hop_seq_q : frame_lane_expected;
  assign base_ack             = same_lane ? step_ack : frame_lane_ack;
  assign base_floor           = same_lane ? step_floor : frame_lane_floor;

  assign frame_minus_expected = head_seq - frame_lane_expected;
  assign frame_minus_ack_seq  = head_seq - hop_seq_q;
  assign frame_after_ack_seq  = head_seq + ~hop_seq_q;
  assign frame_minus_oldest   = head_seq - frame_lane_oldest;
  assign frame_minus_floor    = head_seq - frame_lane_floor;

  assign frame_match  = base_expected_is_seq ? frame_minus_ack_seq == 12'd0 : frame_minus_expected == 12'd0;
  assign frame_before = base_expected_is_seq ? frame_minus_ack_seq[11] : frame_minus_expected[11];
  assign frame_room   = frame_minus_oldest < 12'd32;
  assign frame_empty  = frame_lane_oldest == frame_lane_expected;

  always_comb begin
    case (base_floor_select)
      FLOOR_NEXT: begin
        frame_skip_amount = frame_after_ack_seq;
        frame_from_floor  = ~frame_skip_amount[11];
      end
      FLOOR_SAME: begin
        frame_from_floor  = ~frame_minus_ack_seq[11];
        frame_skip_amount = frame_minus_ack_seq;
      end
      default: begin
        frame_from_floor  = ~frame_minus_floor[11];
        frame_skip_amount = frame_minus_floor;
      end
    endcase
  end

  assign frame_good_data = res_valid & res_good & (head_class >= CLASS_WRITE);

  assign rules_accept   = base_lost ? (~base_floor_valid | frame_from_floor) & frame_empty : frame_match & frame_room;
  assign rules_overflow = ~base_lost & frame_match & ~frame_room;
  assign rules_replay   = base_lost | frame_before;
  assign rules_gap      = ~base_lost & ~frame_match & ~frame_before;

  // Count a frame by its class when the rules accept it
  assign frame_commit   = frame_good_data & rules_accept & head_live;
  assign frame_resync   = frame_commit & base_lost;
  assign frame_overflow = frame_good_data & (rules_accept ? head_class == CLASS_NOROOM : rules_overflow);
  assign frame_replay   = frame_good_data & (rules_accept ? head_class == CLASS_REPLAY : rules_replay);
  assign frame_gap      = frame_good_data & (rules_accept ? head_class == CLASS_GAP : rules_gap);
  assign frame_skipped  = (frame_resync & base_floor_valid) ? frame_skip_amount : 12'd0;

  // Reload Eh when a live write fails or the lane loses its place
  assign frame_lose   = frame_overflow & ~base_lost;
  assign frame_reload = res_valid & ((head_live & ~frame_commit) | frame_lose);

  // Header state before the last header's write, restored when that frame is
  // aborted, unless a reload or follow has replaced it since
  logic        undo_valid_q;
  logic [1:0]  undo_vl_q;
  logic [11:0] undo_expected_q;
  logic        undo_lost_q;
  logic        undo_apply;
  logic [11:0] base_expected_h;
  logic        base_lost_h;

  assign undo_apply      = queued_abort & undo_valid_q;
  assign base_expected_h = (undo_apply & (undo_vl_q == head_vl)) ? undo_expected_q : expected_h_q[head_vl];
  assign base_lost_h     = (undo_apply & (undo_vl_q == head_vl)) ? undo_lost_q : lost_h_q[head_vl];

  // Bring Eh up after a commit that it fell behind. Eh - (seq + 1) is taken
  // as Eh + ~seq, one adder in place of two.
  logic [11:0] expected_h_after_seq;

  assign expected_h_after_seq = base_expected_h + ~head_seq;
  assign frame_follow = frame_commit & (base_lost_h | (expected_h_after_seq >= 12'd2048));

  assign final_expected    = frame_commit ? head_seq + 12'd1 : base_expected;
  assign final_ack         = frame_resync ? head_seq : base_ack;
  assign final_lost        = ~frame_commit & (frame_overflow | base_lost);
  assign final_floor       = frame_lose ? base_expected : base_floor;
  assign final_floor_valid = frame_lose | base_floor_valid;

  // State update

  logic [3:0][11:0] expected_d;
  logic [3:0][11:0] ack_d;
  logic [3:0][11:0] oldest_d;
  logic [3:0][11:0] floor_d;
  logic [3:0]       lost_d;
  logic [3:0]       floor_valid_d;
  logic [3:0][31:0] valid_d;
  logic [3:0][11:0] expected_h_d;
  logic [3:0]       lost_h_d;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic select_frame;
      logic select_step;
      logic header_write;

      select_frame = res_valid & (head_vl == v[1:0]);
      select_step  = hop_valid_q & (hop_vl_q == v[1:0]);
      header_write = header_valid_q & (header_class == CLASS_WRITE) & ~frame_abort & (header_vl_q == v[1:0]);

      expected_d[v]    = expected_q[v];
      ack_d[v]         = ack_q[v];
      floor_d[v]       = floor_q[v];
      lost_d[v]        = lost_q[v];
      floor_valid_d[v] = floor_valid_q[v];
      valid_d[v]       = valid_q[v];
      oldest_d[v]      = oldest_q[v] + {11'd0, slot_return[v]};

      // Apply the frame, which includes a same-lane step
      if (select_frame) begin
        expected_d[v]    = final_expected;
        ack_d[v]         = final_ack;
        floor_d[v]       = final_floor;
        lost_d[v]        = final_lost;
        floor_valid_d[v] = final_floor_valid;
      end else if (select_step) begin
        expected_d[v]    = step_expected_is_seq ? hop_seq_q : expected_q[v];
        ack_d[v]         = step_ack;
        floor_d[v]       = step_floor;
        lost_d[v]        = step_lost;
        floor_valid_d[v] = step_floor_valid;
      end

      if (select_frame & frame_resync) begin
        oldest_d[v] = head_seq;
      end

      // Clear returned and discarded slots, then set the committed one
      if (slot_return[v]) begin
        valid_d[v][oldest_q[v][4:0]] = 1'b0;
      end
      if (select_step) begin
        valid_d[v] = valid_d[v] & ~step_clear;
      end
      if (select_frame & frame_commit) begin
        valid_d[v][head_seq[4:0]] = 1'b1;
      end

      // Lose every lane's place when enabled
      if (enable_rise) begin
        lost_d[v]        = 1'b1;
        floor_valid_d[v] = 1'b0;
      end

      lane_reload[v] = enable_rise | (select_step & step_reload) | (select_frame & frame_reload);

      // Reload first, then this cycle's header, then a follow after a commit
      expected_h_d[v] = expected_h_q[v];
      lost_h_d[v]     = lost_h_q[v];
      if (undo_apply & (undo_vl_q == v[1:0])) begin
        expected_h_d[v] = undo_expected_q;
        lost_h_d[v]     = undo_lost_q;
      end
      if (lane_reload[v]) begin
        expected_h_d[v] = expected_d[v];
        lost_h_d[v]     = lost_d[v];
      end else if (header_write) begin
        expected_h_d[v] = header_seq_q + 12'd1;
        lost_h_d[v]     = 1'b0;
      end else if (select_frame & frame_follow) begin
        expected_h_d[v] = expected_d[v];
        lost_h_d[v]     = lost_d[v];
      end
    end
  end

  // Keep the header state that the last write header replaced
  always_ff @(posedge clk) begin
    if (header_valid_q) begin
      undo_vl_q       <= header_vl_q;
      undo_expected_q <= expected_h_q[header_vl_q];
      undo_lost_q     <= lost_h_q[header_vl_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      undo_valid_q <= 1'b0;
    end else if (header_valid_q) begin
      undo_valid_q <= (header_class == CLASS_WRITE) & ~frame_abort & ~lane_reload[header_vl_q];
    end else if (frame_abort || lane_reload[undo_vl_q] || (res_valid && frame_follow && head_vl == undo_vl_q)) begin
      undo_valid_q <= 1'b0;
    end
  end

  // Resync point of a lane whose resync frame has not committed
  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (header_valid_q & (header_class == CLASS_WRITE) & ~frame_abort & (header_vl_q == v[1:0]) & class_lost) begin
        resync_h_q[v] <= header_seq_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_q    <= '0;
      ack_q         <= '0;
      oldest_q      <= '0;
      floor_q       <= '0;
      lost_q        <= 4'hf;
      floor_valid_q <= 4'h0;
      valid_q       <= '0;
      expected_h_q  <= '0;
      lost_h_q      <= 4'hf;
    end else begin
      expected_q    <= expected_d;
      ack_q         <= ack_d;
      oldest_q      <= oldest_d;
      floor_q       <= floor_d;
      lost_q        <= lost_d;
      floor_valid_q <= floor_valid_d;
      valid_q       <= valid_d;
      expected_h_q  <= expected_h_d;
      lost_h_q      <= lost_h_d;
    end
  end

  assign lane_ack      = ack_q;
  assign lane_expected = expected_q;
  assign lane_oldest   = oldest_q;
  assign lane_valid    = valid_q;
  assign lost          = lost_q;

  // Resynchronized lanes for the release pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_sync <= 4'h0;
    end else begin
      lane_sync <= {4{frame_resync}} & (4'b0001 << head_vl);
    end
  end

  // Descriptor array

  logic        desc_write_q;
  logic [6:0]  desc_waddr_q;
  logic [63:0] desc_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_q <= 1'b0;
    end else begin
      desc_write_q <= frame_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_commit) begin
      desc_waddr_q <= {head_vl, head_seq[4:0]};
      desc_wdata_q <= {queue_head[72:25], queue_head[24:17], res_four, head_seq[11:5]};
    end
  end

  llrt_sram_1r1w_128x64 descriptors (
    .clk   (clk),
    .re    (desc_read),
    .raddr (desc_raddr),
    .rdata (desc_rdata),
    .we    (desc_write_q),
    .waddr (desc_waddr_q),
    .wdata (desc_wdata_q)
  );

  // Events

  logic [11:0] skipped_step_q;
  logic [11:0] skipped_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_accept       <= 1'b0;
      ev_replay       <= 1'b0;
      ev_gap          <= 1'b0;
      ev_overflow     <= 1'b0;
      ev_rewind       <= 1'b0;
      skipped_step_q  <= 12'd0;
      skipped_frame_q <= 12'd0;
      ev_skipped      <= 12'd0;
    end else begin
      ev_accept       <= frame_commit;
      ev_replay       <= frame_replay;
      ev_gap          <= frame_gap;
      ev_overflow     <= frame_overflow;
      ev_rewind       <= hop_nack_q & step_rewind;
      skipped_step_q  <= step_skipped;
      skipped_frame_q <= frame_skipped;
      ev_skipped      <= skipped_step_q + skipped_frame_q;
    end
  end

  // Checks

  logic nack_rewind;

  assign nack_rewind = hop_valid_q & hop_nack_q & ack_from_ack & (ack_before_expected | ack_at_expected) & ~ack_below_floor;

  // A NACK in the hop register rewinds its lane in the same cycle, even
  // with a release read of the descriptor array pending.
  nack_latency : assert property (@(posedge clk) disable iff (rst)
    nack_rewind |=> ack_q[$past(hop_vl_q)] == $past(hop_seq_q));

  nack_with_read : cover property (@(posedge clk) disable iff (rst)
    nack_rewind & desc_read);

  queue_in_order : assert property (@(posedge clk) disable iff (rst)
    res_valid |-> queue_count_q != 3'd0);

  queue_depth : assert property (@(posedge clk) disable iff (rst)
    queue_count_q <= 3'd4);

  abort_queued : assert property (@(posedge clk) disable iff (rst)
    queued_abort |-> queue_count_q != 3'd0);

endmodule
