// Frame aligner unit testbench

module tb_frame_aligner;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_WORDS = 4 * MAX_FRAMES;
  localparam int SCENARIO_FRAMES = 16;
  localparam int MARGIN = 4;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   lane_rst = 2'b00;
  logic         fifo0_valid = 1'b0;
  logic [264:0] fifo0_data = '0;
  logic         fifo0_pop;
  logic         fifo1_valid = 1'b0;
  logic [264:0] fifo1_data = '0;
  logic         fifo1_pop;
  logic [47:0]  timebase = '0;
  logic         w_valid;
  logic [511:0] w_data;
  logic         w_sof;
  logic         w_eof;
  logic [47:0]  w_timestamp;
  logic         res_valid;
  logic         res_good;
  logic [63:0]  res_header;
  logic         res_four;
  logic         frame_abort;
  logic         ev_fcs_error;
  logic         ev_control;
  logic         ev_lane_break0;
  logic         ev_lane_break1;
  logic         ev_deskew_loss;
  logic         ev_reserved0;
  logic         ev_reserved1;
  logic         aligned;

  llrt_frame_aligner dut (.*);

  always #5 clk = ~clk;

  // Test frames from gen_cases.py
  logic [511:0] words [MAX_WORDS];
  logic [3:0]   frame_words [MAX_FRAMES];
  logic [3:0]   frame_match [MAX_FRAMES];
  int           frame_start [MAX_FRAMES];
  int           total_words;

  // Per global word: owner frame, lane arrival cycles, damage
  int     word_frame [MAX_WORDS];
  longint arrival [2][MAX_WORDS];
  bit     dropped [2][MAX_WORDS];
  bit     word_err [MAX_WORDS];
  bit     disturbed [MAX_WORDS];

  // Lane FIFO models
  int     read_index [2];
  longint reset_start;
  longint reset_end;
  longint cycle = 0;

  function automatic logic [264:0] lane_word(input int n, input int g);
    logic [15:0] control;
    int position;
    position = g - frame_start[word_frame[g]];
    control = '0;
    control[0] = 1'b1;
    control[1] = (position == 0);
    control[2] = (position == int'(frame_words[word_frame[g]]) - 1);
    control[3] = word_err[g] && n == 1;
    control[7:4] = 4'(g);
    control[15:8] = 8'($urandom());
    return {|control[15:8], control[7:0], words[g][256*n +: 256]};
  endfunction

  // Skip words lost on a lane or not yet arrived
  function automatic int next_word(input int n, input int from);
    int g;
    g = from;
    while (g < total_words && dropped[n][g]) begin
      g++;
    end
    return g;
  endfunction

  always @(negedge clk) begin
    timebase <= 48'(cycle);
    for (int n = 0; n < 2; n++) begin
      read_index[n] = next_word(n, read_index[n]);
      if (lane_rst[n]) begin
        while (read_index[n] < total_words && arrival[n][read_index[n]] <= cycle + 2) begin
          read_index[n] = next_word(n, read_index[n] + 1);
        end
      end
    end
    fifo0_valid <= !lane_rst[0] && read_index[0] < total_words && arrival[0][read_index[0]] <= cycle;
    fifo1_valid <= !lane_rst[1] && read_index[1] < total_words && arrival[1][read_index[1]] <= cycle;
    fifo0_data <= read_index[0] < total_words ? lane_word(0, read_index[0]) : '0;
    fifo1_data <= read_index[1] < total_words ? lane_word(1, read_index[1]) : '0;
  end

  // Output records
  typedef struct {
    logic [511:0] data [$];
    longint first_cycle;
    longint last_cycle;
    longint result_cycle;
    logic [47:0] timestamp;
    bit ended;
    bit has_result;
    bit good;
    bit four;
    logic [63:0] header;
  } record_t;

  record_t records [$];
  int result_index = 0;
  int errors = 0;
  int count_break [2] = '{0, 0};
  int count_loss = 0;
  int count_fcs = 0;
  int count_control = 0;
  int lane_pops [2] = '{0, 0};
  int queue_peak [2] = '{0, 0};

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // Pop every lane word at once
      if (fifo0_pop !== fifo0_valid || fifo1_pop !== fifo1_valid) begin
        fail("a lane FIFO is not popped as soon as it has a word");
      end
      if (fifo0_pop) begin
        read_index[0] = next_word(0, read_index[0] + 1);
        lane_pops[0]++;
      end
      if (fifo1_pop) begin
        read_index[1] = next_word(1, read_index[1] + 1);
        lane_pops[1]++;
      end

      // Collect words into frames
      if (w_valid) begin
        if (w_sof) begin
          record_t record;
          record.first_cycle = cycle;
          record.timestamp = w_timestamp;
          record.ended = 1'b0;
          record.has_result = 1'b0;
          records.push_back(record);
        end
        if (records.size() == 0 || records[$].ended) begin
          fail("word outside a frame");
        end else begin
          records[$].data.push_back(w_data);
          records[$].last_cycle = cycle;
          if (records[$].data.size() > 4) begin
            fail("more than four words in a frame");
          end
          if (w_eof) begin
            records[$].ended = 1'b1;
          end
        end
      end

      // Pair results with frames in order
      if (res_valid) begin
        if (result_index >= records.size()) begin
          fail("result without a frame");
        end else begin
          records[result_index].has_result = 1'b1;
          records[result_index].result_cycle = cycle;
          records[result_index].good = res_good;
          records[result_index].four = res_four;
          records[result_index].header = res_header;
          result_index++;
        end
      end

      // Record the deskew queue depth used
      if (int'(dut.g_queue[0].u_queue.count) > queue_peak[0]) begin
        queue_peak[0] = int'(dut.g_queue[0].u_queue.count);
      end
      if (int'(dut.g_queue[1].u_queue.count) > queue_peak[1]) begin
        queue_peak[1] = int'(dut.g_queue[1].u_queue.count);
      end

      count_break[0] += int'(ev_lane_break0);
      count_break[1] += int'(ev_lane_break1);
      count_loss += int'(ev_deskew_loss);
      count_fcs += int'(ev_fcs_error);
      count_control += int'(ev_control);
    end
  end

  // Schedule one scenario of frames on both lanes
  task automatic schedule(input int first, input bit line_rate, input int late_lane, input int lag, inout longint start);
    longint base;
    longint lead;
    int step;
    base = start;
    lead = start - 1;
    step = 0;
    for (int f = first; f < first + SCENARIO_FRAMES; f++) begin
      if (line_rate) begin
        base += longint'($urandom_range(2));
      end
      for (int g = frame_start[f]; g < frame_start[f] + int'(frame_words[f]); g++) begin
        // Space lane words by 1,280 ps of 941 ps cycles at line rate
        if (line_rate) begin
          base += (step % 11 == 3 || step % 11 == 6 || step % 11 == 9 || step % 11 == 0) ? 2 : 1;
        end else begin
          base += 1;
        end
        step++;
        // Jitter the leading lane by a cycle at line rate only
        lead = base + (line_rate ? longint'($urandom_range(1)) : 0);
        if (lead <= arrival[1 - late_lane][g > 0 ? g - 1 : 0] && g > 0) begin
          lead = arrival[1 - late_lane][g - 1] + 1;
        end
        arrival[1 - late_lane][g] = lead;
        arrival[late_lane][g] = base + longint'(lag);
        word_frame[g] = f;
      end
    end
    start = base + longint'(lag) + 20;
  endtask

  // Mark a disturbed word
  function automatic void mark(input int g);
    disturbed[g] = 1'b1;
  endfunction

  string cases;
  int start_word;
  int frames;
  int break_frame;
  int reset_frame;
  int err_frame;
  longint time_cursor;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "FAIL: no +cases=DIR given");
    end
    $readmemh({cases, "/frames.hex"}, words);
    $readmemh({cases, "/frame_words.hex"}, frame_words);
    $readmemh({cases, "/frame_match.hex"}, frame_match);
    start_word = 0;
    frames = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_words[f] == 4'd2 || frame_words[f] == 4'd4) begin
        frame_start[f] = start_word;
        start_word += int'(frame_words[f]);
        frames++;
      end
    end
    total_words = start_word;
    if (frames != MAX_FRAMES) begin
      $fatal(1, "FAIL: expected %0d frames in %s, read %0d", MAX_FRAMES, cases, frames);
    end
    for (int g = 0; g < MAX_WORDS; g++) begin
      dropped[0][g] = 1'b0;
      dropped[1][g] = 1'b0;
      word_err[g] = 1'b0;
      disturbed[g] = 1'b0;
    end

    // Scenarios: lane 1 late by 3 at one word a cycle, lane 0 late at line
    // rate, a break on lane 0 late by 3, a reset of lane 1
    time_cursor = 10;
    schedule(0, 1'b0, 1, 3, time_cursor);
    schedule(16, 1'b1, 0, 2, time_cursor);
    schedule(32, 1'b0, 0, 3, time_cursor);
    schedule(48, 1'b1, 1, 2, time_cursor);

    // Put err on lane 1 in one frame
    err_frame = 19;
    word_err[frame_start[err_frame] + 1] = 1'b1;
    disturbed[frame_start[err_frame] + 1] = 1'b1;

    // Drop words 1 and 2 of a four-word frame on lane 0
    break_frame = 36;
    while (frame_words[break_frame] != 4'd4) begin
      break_frame++;
    end
    dropped[0][frame_start[break_frame] + 1] = 1'b1;
    dropped[0][frame_start[break_frame] + 2] = 1'b1;
    mark(frame_start[break_frame] + 1);
    mark(frame_start[break_frame] + 2);

    // Reset lane 1 from word 2 of a four-word frame for eight cycles
    reset_frame = 52;
    while (frame_words[reset_frame] != 4'd4) begin
      reset_frame++;
    end
    reset_start = arrival[1][frame_start[reset_frame] + 2];
    reset_end = reset_start + 8;
    for (int g = 0; g < total_words; g++) begin
      if (arrival[1][g] >= reset_start - 1 && arrival[1][g] <= reset_end + 3) begin
        mark(g);
      end
      if (arrival[0][g] >= reset_start - 1 && arrival[0][g] <= reset_end + 3) begin
        mark(g);
      end
    end
    $display("scheduled %0d frames, %0d words; break in frame %0d, lane 1 reset in frame %0d at cycles %0d to %0d", frames, total_words, break_frame, reset_frame, reset_start, reset_end);

    read_index[0] = 0;
    read_index[1] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (cycle < time_cursor + 40) begin
      @(negedge clk);
      lane_rst[1] = (cycle >= reset_start && cycle < reset_end);
      if (cycle == arrival[0][16 * 4] - 2 || cycle == reset_start - 1) begin
        if (!aligned) begin
          fail("not aligned before a scenario step");
        end
      end
    end
    check_results();
  end

  task automatic check_results();
    int next_frame;
    int matched [MAX_FRAMES];
    int good_results;
    int bad_results;
    int max_latency;
    int max_cut_latency;
    bit clean;
    bit expected_good;
    int found;
    int good_control;

    for (int f = 0; f < MAX_FRAMES; f++) begin
      matched[f] = -1;
    end
    next_frame = 0;
    good_results = 0;
    bad_results = 0;
    good_control = 0;
    max_latency = 0;
    max_cut_latency = 0;

    foreach (records[r]) begin
      if (!records[r].has_result) begin
        fail($sformatf("frame record %0d has no result", r));
        continue;
      end
      good_results += int'(records[r].good);
      bad_results += int'(!records[r].good);
      if (records[r].good && records[r].header[1:0] == 2'd1) begin
        good_control++;
      end
      if (records[r].header !== records[r].data[0][63:0]) begin
        fail($sformatf("record %0d: res_header differs from the first word", r));
      end

      // Find the sent frame that this record repeats exactly
      found = -1;
      for (int f = next_frame; f < MAX_FRAMES && found < 0; f++) begin
        if (records[r].data.size() == int'(frame_words[f])) begin
          bit same;
          same = 1'b1;
          for (int w = 0; w < int'(frame_words[f]); w++) begin
            same &= (records[r].data[w] === words[frame_start[f] + w]);
          end
          if (same) begin
            found = f;
          end
        end
      end
      if (found >= 0) begin
        matched[found] = r;
        next_frame = found + 1;
      end else if (records[r].good) begin
        fail($sformatf("record %0d is good but repeats no sent frame in order", r));
      end

      if (records[r].ended) begin
        if (records[r].result_cycle - records[r].last_cycle > longint'(max_latency)) begin
          max_latency = int'(records[r].result_cycle - records[r].last_cycle);
        end
      end else if (records[r].result_cycle - records[r].last_cycle > longint'(max_cut_latency)) begin
        max_cut_latency = int'(records[r].result_cycle - records[r].last_cycle);
      end
      if (r > 0 && records[r].timestamp <= records[r - 1].timestamp) begin
        fail($sformatf("record %0d: timestamp does not increase", r));
      end
      if (records[r].first_cycle - longint'(records[r].timestamp) != 2) begin
        fail($sformatf("record %0d: timestamp %0d for a first word at cycle %0d", r, records[r].timestamp, records[r].first_cycle));
      end
      if (records[r].four !== (records[r].ended && records[r].data.size() == 4)) begin
        fail($sformatf("record %0d: res_four wrong", r));
      end
    end

    // Judge every sent frame
    for (int f = 0; f < MAX_FRAMES; f++) begin
      clean = 1'b1;
      for (int g = frame_start[f] - MARGIN; g < frame_start[f] + int'(frame_words[f]) + MARGIN; g++) begin
        if (g >= 0 && g < total_words && disturbed[g]) begin
          clean = 1'b0;
        end
      end
      expected_good = frame_match[f][0] && f != err_frame && f != break_frame && f != reset_frame;
      if (clean && matched[f] < 0) begin
        fail($sformatf("frame %0d was sent undisturbed but not delivered", f));
      end
      if (matched[f] >= 0 && records[matched[f]].good !== expected_good) begin
        fail($sformatf("frame %0d: res_good %b, expected %b", f, records[matched[f]].good, expected_good));
      end
    end

    $display("frames out %0d: %0d good, %0d bad; results after the last word: %0d cycles (eof), %0d (cut short)", records.size(), good_results, bad_results, max_latency, max_cut_latency);
    $display("events: lane breaks %0d/%0d, deskew losses %0d, fcs errors %0d, control %0d; lane pops %0d/%0d; deskew queue peak %0d/%0d", count_break[0], count_break[1], count_loss, count_fcs, count_control, lane_pops[0], lane_pops[1], queue_peak[0], queue_peak[1]);

    if (result_index != records.size()) begin
      fail("results and frames differ in number");
    end
    if (max_latency > 4) begin
      fail("a result came more than four cycles after its last word");
    end
    if (count_break[0] != 1 || count_break[1] != 1) begin
      fail("expected one lane break on each lane");
    end
    if (count_loss != 2) begin
      fail("expected two deskew losses");
    end
    if (count_fcs != bad_results || count_control != good_control) begin
      fail("event counts disagree with the results");
    end
    if (!aligned) begin
      fail("not aligned at the end");
    end
    if (queue_peak[0] != 4 || queue_peak[1] != 4) begin
      fail("the skew did not fill the deskew queues as scheduled");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: tb_frame_aligner, %0d errors", errors);
    end
    $display("PASS: tb_frame_aligner");
    $finish;
  endtask

endmodule
