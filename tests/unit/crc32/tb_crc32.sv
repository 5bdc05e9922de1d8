// CRC-32 unit testbench

module tb_crc32;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_WORDS = 4 * MAX_FRAMES;
  localparam int LATENCY = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_valid;
  logic         out_match;

  llrt_crc32 dut (.*);

  always #5 clk = ~clk;

  // Test cases from gen_cases.py
  logic [511:0] words [MAX_WORDS];
  logic [511:0] flips [MAX_WORDS];
  logic [3:0]   frame_words [MAX_FRAMES];
  logic [3:0]   frame_match [MAX_FRAMES];
  int           frame_start [MAX_FRAMES];
  int           frames;

  typedef struct {
    int  frame;
    int  bit_index;
    bit  expected;
    longint cycle;
  } check_t;

  check_t pending [$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int good_seen = 0;

  // Compare each result with zlib's verdict
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      check_t check;
      if (pending.size() == 0) begin
        errors++;
        $display("ERROR: result without a frame at cycle %0d", cycle);
      end else begin
        check = pending.pop_front();
        checked++;
        good_seen += int'(out_match);
        if (out_match !== check.expected) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: frame %0d bit %0d: out_match %b, zlib says %b", check.frame, check.bit_index, out_match, check.expected);
          end
        end
        if (cycle - check.cycle != longint'(LATENCY)) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: frame %0d result after %0d cycles, expected %0d", check.frame, cycle - check.cycle, LATENCY);
          end
        end
      end
    end
  end

  // Drive one frame, flipping bit_index unless it is negative
  task automatic send_frame(input int frame, input int bit_index, input bit expected);
    int count;
    count = int'(frame_words[frame]);
    for (int w = 0; w < count; w++) begin
      logic [511:0] data;
      data = words[frame_start[frame] + w];
      if (bit_index >= 0 && bit_index / 512 == w) begin
        data[bit_index % 512] = ~data[bit_index % 512];
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (w == 0);
      in_last = (w == count - 1);
      in_data = data;
      if (w == count - 1) begin
        pending.push_back('{frame, bit_index, expected, cycle});
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = {16{$urandom()}};

    // Leave a gap now and then
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  string cases;
  int start;
  int flipped;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "FAIL: no +cases=DIR given");
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_words[f] = 4'd0;
    end
    $readmemh({cases, "/frames.hex"}, words);
    $readmemh({cases, "/flip_match.hex"}, flips);
    $readmemh({cases, "/frame_words.hex"}, frame_words);
    $readmemh({cases, "/frame_match.hex"}, frame_match);

    // Index the frames
    frames = 0;
    start = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_words[f] == 4'd2 || frame_words[f] == 4'd4) begin
        frame_start[f] = start;
        start += int'(frame_words[f]);
        frames++;
      end
    end
    if (frames == 0) begin
      $fatal(1, "FAIL: no frames read from %s", cases);
    end
    $display("read %0d frames, %0d words from %s", frames, start, cases);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Whole frames
    for (int f = 0; f < frames; f++) begin
      send_frame(f, -1, frame_match[f][0]);
    end
    $display("sent %0d whole frames", frames);

    // Every single-bit error
    flipped = 0;
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < 512 * int'(frame_words[f]); b++) begin
        send_frame(f, b, flips[frame_start[f] + b / 512][b % 512]);
        flipped++;
      end
      if (f % 16 == 15) begin
        $display("sent single-bit errors of %0d frames, %0d cases, %0d errors so far", f + 1, flipped, errors);
      end
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      errors++;
      $display("ERROR: %0d frames without a result", pending.size());
    end
    $display("checked %0d results (%0d matched the residue), %0d errors", checked, good_seen, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL: tb_crc32");
    end
    $display("PASS: tb_crc32");
    $finish;
  end

endmodule
