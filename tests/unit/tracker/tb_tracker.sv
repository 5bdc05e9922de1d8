// Tracker, buffer and release unit test

`timescale 1ns/1ps

module tb_tracker;

  localparam int CYCLES = 3900;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // Stimulus schedule, one entry per cycle

  logic         s_word_valid [CYCLES];
  logic         s_word_sof   [CYCLES];
  logic [511:0] s_word_data  [CYCLES];
  logic         s_res_valid  [CYCLES];
  logic         s_res_good   [CYCLES];
  logic         s_res_four   [CYCLES];
  logic         s_peer_valid [CYCLES];
  logic [15:0]  s_peer_retry [CYCLES];
  logic         s_enable     [CYCLES];
  logic         s_ready      [CYCLES];

  // DUT signals

  logic             enable;
  logic             w_valid;
  logic             w_sof;
  logic [511:0]     w_data;
  logic [47:0]      w_timestamp;
  logic             res_valid;
  logic             res_good;
  logic             res_four;
  logic             peer_valid;
  logic             peer_good;
  logic [15:0]      peer_retry;
  logic             dec_write;
  logic [1:0]       dec_vl;
  logic [4:0]       dec_slot;
  logic [3:0][11:0] lane_ack;
  logic [3:0][11:0] lane_expected;
  logic [3:0][11:0] lane_oldest;
  logic [3:0][31:0] lane_valid;
  logic [3:0]       lane_sync;
  logic [3:0]       slot_return;
  logic             desc_read;
  logic [6:0]       desc_raddr;
  logic [63:0]      desc_rdata;
  logic             read_phase;
  logic             rd_en;
  logic [7:0]       rd_addr;
  logic             rd_capture;
  logic [1023:0]    line;
  logic             trc_valid;
  logic             trc_ready;
  logic [511:0]     trc_data;
  logic [1:0]       trc_vl;
  logic             trc_sof;
  logic             trc_eof;
  logic [6:0]       trc_bytes;
  logic [47:0]      trc_timestamp;
  logic             ev_accept;
  logic             ev_replay;
  logic             ev_gap;
  logic             ev_overflow;
  logic             ev_rewind;
  logic [11:0]      ev_skipped;
  logic             ev_emit;
  logic [3:0]       lost;

  llrt_retry_tracker tracker (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .test_en       (1'b0),
    .w_valid       (w_valid),
    .w_sof         (w_sof),
    .w_header      (w_data[23:0]),
    .w_timestamp   (w_timestamp),
    .res_valid     (res_valid),
    .res_good      (res_good),
    .res_four      (res_four),
    .frame_abort   (1'b0),
    .peer_valid    (peer_valid),
    .peer_good     (peer_good),
    .peer_retry    (peer_retry),
    .dec_write     (dec_write),
    .dec_vl        (dec_vl),
    .dec_slot      (dec_slot),
    .lane_ack      (lane_ack),
    .lane_expected (lane_expected),
    .lane_oldest   (lane_oldest),
    .lane_valid    (lane_valid),
    .lane_sync     (lane_sync),
    .slot_return   (slot_return),
    .desc_read     (desc_read),
    .desc_raddr    (desc_raddr),
    .desc_rdata    (desc_rdata),
    .ev_accept     (ev_accept),
    .ev_replay     (ev_replay),
    .ev_gap        (ev_gap),
    .ev_overflow   (ev_overflow),
    .ev_rewind     (ev_rewind),
    .ev_skipped    (ev_skipped),
    .lost          (lost)
  );

  llrt_frame_buffer buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .w_valid    (w_valid),
    .w_sof      (w_sof),
    .w_data     (w_data),
    .dec_write  (dec_write),
    .dec_vl     (dec_vl),
    .dec_slot   (dec_slot),
    .read_phase (read_phase),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_capture (rd_capture),
    .line       (line)
  );

  llrt_release release_unit (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .lane_ack      (lane_ack),
    .lane_expected (lane_expected),
    .lane_oldest   (lane_oldest),
    .lane_valid    (lane_valid),
    .lane_sync     (lane_sync),
    .slot_return   (slot_return),
    .desc_read     (desc_read),
    .desc_raddr    (desc_raddr),
    .desc_rdata    (desc_rdata),
    .read_phase    (read_phase),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_capture    (rd_capture),
    .line          (line),
    .trc_valid     (trc_valid),
    .trc_ready     (trc_ready),
    .trc_data      (trc_data),
    .trc_vl        (trc_vl),
    .trc_sof       (trc_sof),
    .trc_eof       (trc_eof),
    .trc_bytes     (trc_bytes),
    .trc_timestamp (trc_timestamp),
    .ev_emit       (ev_emit)
  );

  // Frame contents

  function automatic logic [511:0] frame_word(int vl, int seq, int copy, int length, int k);
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = {6'(copy), 2'(vl), 12'(seq), 4'(k), 8'(i)};
    end
    if (k == 0) begin
      word[63:0] = {40'd0, 8'(length), 12'(seq), 2'(vl), 2'd0};
    end
    return word;
  endfunction

  typedef struct {
    int vl;
    int seq;
    int copy;
    int length;
    int start;
  } frame_t;

  frame_t expected [4][$];
  frame_t sent [int];

  // Schedule a frame from cycle c, its result delay cycles after the last word
  task automatic send(int c, int vl, int seq, int copy, bit four, bit good = 1'b1, int delay = 2);
    int words;
    int length;
    frame_t frame;
    words  = four ? 4 : 2;
    length = four ? 200 : 100;
    for (int k = 0; k < words; k++) begin
      s_word_valid[c + k] = 1'b1;
      s_word_sof[c + k]   = k == 0;
      s_word_data[c + k]  = frame_word(vl, seq, copy, length, k);
    end
    s_res_valid[c + words + delay - 1] = 1'b1;
    s_res_good[c + words + delay - 1]  = good;
    s_res_four[c + words + delay - 1]  = four;
    frame = '{vl, seq, copy, length, c};
    sent[c] = frame;
  endtask

  // Expect a frame on the output, in order within its lane
  task automatic expect_frame(int c);
    expected[sent[c].vl].push_back(sent[c]);
  endtask

  task automatic peer(int c, int kind, int vl, int seq);
    s_peer_valid[c] = 1'b1;
    s_peer_retry[c] = {12'(seq), 2'(vl), 2'(kind)};
  endtask

  localparam int ACK  = 1;
  localparam int NACK = 2;

  // Output checker

  int errors = 0;
  int emitted = 0;
  int words_out = 0;
  int window_words = 0;
  int word_index [4];
  int accepts = 0;
  int replays = 0;
  int gaps = 0;
  int overflows = 0;
  int rewinds = 0;
  int skipped = 0;
  int nack_with_read = 0;
  int stalled_first_words = 0;
  bit frame_open = 1'b0;
  int open_vl = 0;

  always @(posedge clk) begin
    if (!rst) begin
      accepts   += int'(ev_accept);
      replays   += int'(ev_replay);
      gaps      += int'(ev_gap);
      overflows += int'(ev_overflow);
      rewinds   += int'(ev_rewind);
      skipped   += int'(ev_skipped);
      emitted   += int'(ev_emit);
      if (tracker.nack_rewind & desc_read) begin
        nack_with_read++;
      end
    end
    // Check words of a frame back to back and never interleaved
    if (!rst && frame_open && trc_ready && !trc_valid) begin
      $display("ERROR cycle %0d: gap inside a frame of lane %0d while ready was high", cycle, open_vl);
      errors++;
    end
    if (!rst && trc_valid && trc_ready && frame_open && int'(trc_vl) != open_vl) begin
      $display("ERROR cycle %0d: lane %0d word inside a frame of lane %0d", cycle, trc_vl, open_vl);
      errors++;
    end
    if (!rst && trc_valid && !trc_ready && trc_sof) begin
      stalled_first_words++;
    end
    if (!rst && trc_valid && trc_ready) begin
      frame_open <= !trc_eof;
      open_vl    <= int'(trc_vl);
    end

    if (!rst && trc_valid && trc_ready) begin
      int v;
      int k;
      int words;
      int bytes;
      frame_t frame;
      v = int'(trc_vl);
      k = word_index[v];
      words_out++;
      if (cycle >= 1300 && cycle < 1700) begin
        window_words++;
      end
      if (expected[v].size() == 0) begin
        $display("ERROR cycle %0d: unexpected word on lane %0d", cycle, v);
        errors++;
      end else begin
        frame = expected[v][0];
        words = frame.length > 124 ? 4 : 2;
        bytes = frame.length - 64 * k;
        bytes = bytes < 0 ? 0 : (bytes > 64 ? 64 : bytes);
        if (trc_data !== frame_word(v, frame.seq, frame.copy, frame.length, k)
            || trc_sof !== (k == 0) || trc_eof !== (k == words - 1)
            || int'(trc_bytes) != bytes || int'(trc_timestamp) != frame.start) begin
          $display("ERROR cycle %0d: lane %0d word %0d differs, expected seq %0d copy %0d", cycle, v, k,
                   frame.seq, frame.copy);
          errors++;
        end
        if (k == words - 1) begin
          void'(expected[v].pop_front());
          word_index[v] = 0;
        end else begin
          word_index[v] = k + 1;
        end
      end
    end
  end

  // Drive the schedule between edges
  always @(negedge clk) begin
    w_valid     = s_word_valid[cycle];
    w_sof       = s_word_sof[cycle];
    w_data      = s_word_data[cycle];
    w_timestamp = 48'(cycle);
    res_valid   = s_res_valid[cycle];
    res_good    = s_res_good[cycle];
    res_four    = s_res_four[cycle];
    peer_valid  = s_peer_valid[cycle];
    peer_good   = 1'b1;
    peer_retry  = s_peer_retry[cycle];
    enable      = s_enable[cycle];
    trc_ready   = s_ready[cycle];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the counters at the end of a step
  task automatic check_counts(string step, int accept_count, int replay_count, int gap_count, int overflow_count,
                       int rewind_count, int skipped_count);
    $display("%-10s cycle %4d: accepted %0d replays %0d gaps %0d overflows %0d rewinds %0d skipped %0d emitted %0d lost %b",
             step, cycle, accepts, replays, gaps, overflows, rewinds, skipped, emitted, lost);
    if (accepts != accept_count || replays != replay_count || gaps != gap_count || overflows != overflow_count
        || rewinds != rewind_count || skipped != skipped_count) begin
      $display("ERROR %s: expected accepted %0d replays %0d gaps %0d overflows %0d rewinds %0d skipped %0d",
               step, accept_count, replay_count, gap_count, overflow_count, rewind_count, skipped_count);
      errors++;
    end
  endtask

  // Check the counters against their values at the start of a case
  int case_base [6];

  task automatic check_case(string step, int accept_count, int replay_count, int gap_count, int overflow_count,
                            int rewind_count, int skipped_count);
    int now [6];
    now = '{accepts, replays, gaps, overflows, rewinds, skipped};
    $display("%-10s cycle %4d: accepted %0d replays %0d gaps %0d overflows %0d rewinds %0d skipped %0d in this case, lost %b",
             step, cycle, now[0] - case_base[0], now[1] - case_base[1], now[2] - case_base[2], now[3] - case_base[3],
             now[4] - case_base[4], now[5] - case_base[5], lost);
    if (now[0] - case_base[0] != accept_count || now[1] - case_base[1] != replay_count
        || now[2] - case_base[2] != gap_count || now[3] - case_base[3] != overflow_count
        || now[4] - case_base[4] != rewind_count || now[5] - case_base[5] != skipped_count) begin
      $display("ERROR %s: expected accepted %0d replays %0d gaps %0d overflows %0d rewinds %0d skipped %0d",
               step, accept_count, replay_count, gap_count, overflow_count, rewind_count, skipped_count);
      errors++;
    end
  endtask

  task automatic check_lost(string step, int vl, bit expected_lost);
    if (lost[vl] !== expected_lost) begin
      $display("ERROR %s: lane %0d lost is %b, expected %b", step, vl, lost[vl], expected_lost);
      errors++;
    end
  endtask

  task automatic check_emitted(string step);
    for (int v = 0; v < 4; v++) begin
      if (expected[v].size() != 0) begin
        $display("ERROR %s: lane %0d has %0d frames not emitted", step, v, expected[v].size());
        errors++;
        expected[v].delete();
      end
    end
  endtask

  task automatic wait_until(int c);
    while (cycle < c) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  // Reset the units for three cycles and take the counters as the case base
  task automatic start_case(int c);
    wait_until(c);
    rst = 1'b1;
    wait_until(c + 3);
    rst = 1'b0;
    case_base = '{accepts, replays, gaps, overflows, rewinds, skipped};
    $display("case       cycle %4d: reset, every lane lost", cycle);
  endtask

  initial begin
    int c;
    int random_state;

    for (int i = 0; i < CYCLES; i++) begin
      s_word_valid[i] = 1'b0;
      s_word_sof[i]   = 1'b0;
      s_word_data[i]  = '0;
      s_res_valid[i]  = 1'b0;
      s_res_good[i]   = 1'b0;
      s_res_four[i]   = 1'b0;
      s_peer_valid[i] = 1'b0;
      s_peer_retry[i] = '0;
      s_enable[i]     = i >= 10;
      s_ready[i]      = 1'b1;
    end

    // accept and release: resync at 100, then 101 to 103
    send(20, 0, 100, 0, 0);
    send(22, 0, 101, 0, 1);
    send(26, 0, 102, 0, 0);
    send(28, 0, 103, 0, 0);
    peer(40, ACK, 0, 101);
    peer(60, ACK, 0, 103);
    expect_frame(20);
    expect_frame(22);
    expect_frame(26);
    expect_frame(28);

    // rewind: NACK 106 discards 106 and 107, which come again
    send(80, 0, 104, 0, 0);
    send(82, 0, 105, 0, 0);
    send(84, 0, 106, 0, 0);
    send(86, 0, 107, 0, 0);
    peer(100, NACK, 0, 106);
    send(110, 0, 104, 1, 0);
    send(112, 0, 106, 1, 0);
    send(114, 0, 107, 1, 1);
    peer(130, ACK, 0, 107);
    expect_frame(80);
    expect_frame(82);
    expect_frame(112);
    expect_frame(114);

    // gap, then the missing frame
    send(140, 0, 109, 0, 0);
    send(144, 0, 108, 0, 0);
    send(146, 0, 109, 1, 0);
    peer(160, ACK, 0, 109);
    expect_frame(144);
    expect_frame(146);

    // NACK after E with room: 110 and 111 skipped and their slots passed over
    peer(170, NACK, 0, 112);
    send(180, 0, 112, 0, 0);
    send(182, 0, 113, 0, 1);
    peer(200, ACK, 0, 113);
    expect_frame(180);
    expect_frame(182);

    // ACK after E: lost with R = 117, replay below R, resync at 117
    peer(210, ACK, 0, 116);
    send(220, 0, 115, 0, 0);
    send(224, 0, 117, 0, 0);
    send(226, 0, 118, 0, 0);
    peer(240, ACK, 0, 118);
    expect_frame(224);
    expect_frame(226);

    // bad frame, dropped without a count
    send(250, 0, 119, 0, 0, 1'b0);

    // overflow on lane 1: 32 frames fit, the 33rd does not
    for (int i = 0; i < 33; i++) begin
      send(300 + 2 * i, 1, i, 0, 0);
      if (i < 32) begin
        expect_frame(300 + 2 * i);
      end
    end
    peer(380, ACK, 1, 31);
    send(480, 1, 32, 1, 0);
    send(482, 1, 33, 0, 0);
    send(484, 1, 34, 0, 0);
    send(486, 1, 35, 0, 0);
    peer(500, ACK, 1, 32);
    expect_frame(480);
    expect_frame(482);

    // sustained stream on lane 2, two-word frames back to back
    for (int i = 0; i < 400; i++) begin
      c = 1000 + 2 * i;
      send(c, 2, i, 0, 0);
      expect_frame(c);
      if (i % 4 == 3) begin
        peer(c + 5, ACK, 2, i);
      end
    end

    // NACK on lane 1 during the stream: 33 released, 34 and 35 discarded
    peer(1401, NACK, 1, 34);
    peer(1500, NACK, 1, 34);
    peer(1600, ACK, 1, 33);

    // four-word frames on lane 3 with a stalling output
    for (int i = 0; i < 60; i++) begin
      c = 1900 + 4 * i;
      send(c, 3, 500 + i, 0, 1);
      expect_frame(c);
      if (i % 2 == 1) begin
        peer(c + 7, ACK, 3, 500 + i);
      end
    end
    random_state = 7;
    for (int i = 1900; i < 2600; i++) begin
      random_state = (random_state * 1103515245 + 12345) & 32'h7fffffff;
      s_ready[i] = random_state[16] | random_state[17];
    end

    // M1: repeated ACK below the floor and NACKs before R are stale
    peer(3010, ACK, 0, 5);
    peer(3014, ACK, 0, 5);
    peer(3018, NACK, 0, 6);
    peer(3022, NACK, 0, 0);
    send(3040, 0, 6, 0, 0);
    send(3042, 0, 7, 0, 0);
    peer(3060, ACK, 0, 7);

    // M2: a repeated NACK below the floor does not regain the place
    send(3160, 1, 20, 0, 0);
    peer(3170, NACK, 1, 20);
    send(3180, 1, 20, 1, 0, 1'b0);
    send(3184, 1, 21, 0, 0);
    send(3186, 1, 22, 0, 0);
    peer(3200, ACK, 1, 21);
    peer(3206, NACK, 1, 20);
    peer(3212, ACK, 1, 22);
    send(3220, 1, 23, 0, 0);
    peer(3230, ACK, 1, 23);

    // M4: no reload at a resync commit, none from a cancelled write
    send(3310, 2, 9, 0, 0);
    send(3312, 2, 10, 0, 0);
    send(3314, 2, 11, 0, 0);
    send(3316, 2, 12, 0, 0);
    peer(3330, ACK, 2, 12);
    send(3360, 2, 13, 0, 0, 1'b0, 4);
    send(3362, 2, 14, 0, 0, 1'b1, 3);
    send(3365, 2, 13, 1, 0);
    send(3367, 2, 14, 1, 0);
    send(3369, 2, 15, 0, 0);
    peer(3380, ACK, 2, 15);

    // M5: a noroom frame of a lost lane leaves the floor
    for (int i = 0; i < 32; i++) begin
      send(3460 + 2 * i, 3, i, 0, 0);
    end
    send(3524, 3, 32, 0, 0);
    peer(3525, NACK, 3, 0);
    peer(3526, ACK, 3, 0);
    peer(3534, ACK, 3, 0);
    send(3540, 3, 1, 1, 0);
    peer(3550, ACK, 3, 1);

    // M6: a resync header over the slot of a cancelled write
    send(3660, 0, 3, 0, 0, 1'b1, 4);
    peer(3661, ACK, 0, 3);
    send(3662, 0, 4, 0, 0, 1'b1, 5);
    send(3666, 0, 36, 0, 0);
    peer(3680, ACK, 0, 36);

    repeat (5) @(posedge clk);
    rst = 1'b0;

    wait_until(70);
    check_counts("accept", 4, 0, 0, 0, 0, 0);
    wait_until(138);
    check_counts("rewind", 10, 1, 0, 0, 1, 0);
    wait_until(168);
    check_counts("gap", 12, 1, 1, 0, 1, 0);
    wait_until(208);
    check_counts("skip", 14, 1, 1, 0, 2, 2);
    wait_until(248);
    check_counts("resync", 16, 2, 1, 0, 2, 5);
    wait_until(298);
    check_counts("bad", 16, 2, 1, 0, 2, 5);
    wait_until(520);
    check_counts("overflow", 52, 2, 1, 1, 2, 5);

    wait_until(1900);
    $display("stream     %0d words in 400 cycles of the steady window, NACK with a descriptor read %0d times",
             window_words, nack_with_read);
    if (window_words < 398) begin
      $display("ERROR stream: below one word a cycle");
      errors++;
    end
    if (nack_with_read == 0) begin
      $display("ERROR stream: no NACK met a descriptor read");
      errors++;
    end
    check_counts("stream", 452, 2, 1, 1, 3, 5);

    wait_until(2990);
    check_counts("stall", 512, 2, 1, 1, 3, 5);
    $display("stall      %0d cycles with ready low on a first word", stalled_first_words);
    if (stalled_first_words == 0) begin
      $display("ERROR stall: ready was never low on a first word");
      errors++;
    end
    check_emitted("stall");

    // Run each model-check case from a reset
    start_case(3000);
    expect_frame(3040);
    expect_frame(3042);
    wait_until(3030);
    check_case("m1 stale", 0, 0, 0, 0, 0, 0);
    check_lost("m1 stale", 0, 1'b1);
    wait_until(3140);
    check_case("m1 resync", 2, 0, 0, 0, 0, 0);
    check_lost("m1 resync", 0, 1'b0);
    check_emitted("m1");

    start_case(3150);
    expect_frame(3220);
    wait_until(3204);
    check_case("m2 lost", 1, 0, 2, 0, 1, 2);
    check_lost("m2 lost", 1, 1'b1);
    wait_until(3210);
    check_case("m2 repeat", 1, 0, 2, 0, 1, 2);
    check_lost("m2 repeat", 1, 1'b1);
    wait_until(3216);
    check_case("m2 floor", 1, 0, 2, 0, 1, 3);
    wait_until(3290);
    check_case("m2 resync", 2, 0, 2, 0, 1, 3);
    check_lost("m2 resync", 1, 1'b0);
    check_emitted("m2");

    start_case(3300);
    for (int i = 0; i < 4; i++) begin
      expect_frame(3310 + 2 * i);
    end
    expect_frame(3365);
    expect_frame(3367);
    expect_frame(3369);
    wait_until(3350);
    check_case("m4 resync", 4, 0, 0, 0, 0, 0);
    check_lost("m4 resync", 2, 1'b0);
    wait_until(3440);
    check_case("m4 cancel", 7, 0, 1, 0, 0, 0);
    check_lost("m4 cancel", 2, 1'b0);
    check_emitted("m4");

    start_case(3450);
    expect_frame(3540);
    wait_until(3532);
    check_case("m5 noroom", 32, 0, 0, 1, 1, 1);
    check_lost("m5 noroom", 3, 1'b1);
    wait_until(3538);
    check_case("m5 repeat", 32, 0, 0, 1, 1, 1);
    wait_until(3640);
    check_case("m5 resync", 33, 0, 0, 1, 1, 1);
    check_lost("m5 resync", 3, 1'b0);
    check_emitted("m5");

    start_case(3650);
    expect_frame(3666);
    wait_until(3720);
    check_case("m6 cancel", 1, 1, 0, 0, 0, 32);
    check_lost("m6 cancel", 0, 1'b0);
    wait_until(CYCLES - 10);
    check_emitted("m6");

    $display("emitted %0d frames, %0d words", emitted, words_out);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
