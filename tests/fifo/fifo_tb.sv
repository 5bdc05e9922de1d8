// Lane FIFO testbench

`timescale 1ps / 1ps

module fifo_tb;

  parameter int DEPTH = 4;
  localparam int WIDTH = 272;
  localparam int CORE_PERIOD = 941;

  // clocks and resets
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wr_run = 1'b1;
  int   wr_period = 1280;
  int   wr_phase = 0;

  // ports
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_en;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;

  // scoreboard
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] word;
  int   seed = 1;
  int   written = 0;
  int   read = 0;
  int   data_errors = 0;
  int   write_percent = 100;
  int   words_left = 0;
  logic checking = 1'b0;

  // pointer checks
  int   wr_check_errors;
  int   rd_check_errors;
  int   wr_single_steps;
  int   rd_single_steps;
  int   wr_wraps;
  int   rd_wraps;

  llrt_cdc_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_en    (rd_en),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .test_en  (1'b0)
  );

  pointer_check #(
    .WIDTH (DEPTH),
    .NAME  ("write pointer")
  ) u_wr_check (
    .enable       (checking),
    .source       (dut.wr_ptr),
    .synced       (dut.wr_ptr_sync),
    .errors       (wr_check_errors),
    .single_steps (wr_single_steps),
    .wraps        (wr_wraps)
  );

  pointer_check #(
    .WIDTH (DEPTH),
    .NAME  ("read pointer")
  ) u_rd_check (
    .enable       (checking),
    .source       (dut.rd_ptr),
    .synced       (dut.rd_ptr_sync),
    .errors       (rd_check_errors),
    .single_steps (rd_single_steps),
    .wraps        (rd_wraps)
  );

  // core clock
  always begin
    #(CORE_PERIOD / 2) rd_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) rd_clk = 1'b0;
  end

  // Run the lane clock only while wr_run is set, starting at wr_phase after a core edge
  always begin
    wr_clk = 1'b0;
    wait (wr_run);
    @(posedge rd_clk);
    #(wr_phase);
    while (wr_run) begin
      wr_clk = 1'b1;
      #(wr_period / 2);
      wr_clk = 1'b0;
      #(wr_period - wr_period / 2);
    end
  end

  // Pop as soon as a word is offered, as the aligner does
  assign rd_en = rd_valid;

  // writer
  always @(posedge wr_clk) begin
    if (!wr_rst && words_left > 0 && ($unsigned($random(seed)) % 100) < write_percent) begin
      word = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
              $random(seed), $random(seed), $random(seed)};
      word[31:0] = written;
      expected.push_back(word);
      written++;
      words_left--;
      wr_en <= 1'b1;
      wr_data <= word;
    end else begin
      wr_en <= 1'b0;
      wr_data <= {WIDTH{1'bx}};
    end
  end

  // reader
  always @(posedge rd_clk) begin
    if (rd_valid && rd_en) begin
      if (expected.size() == 0) begin
        $display("ERROR word %h read with none outstanding at %0t ps", rd_data[31:0], $time);
        data_errors++;
      end else begin
        word = expected.pop_front();
        if (rd_data !== word) begin
          if (data_errors < 5) begin
            $display("ERROR word %0d read as %0d (data %s) at %0t ps", word[31:0], rd_data[31:0],
                     (rd_data[WIDTH-1:32] === word[WIDTH-1:32]) ? "equal" : "differs", $time);
          end
          data_errors++;
        end
        read++;
      end
    end
  end

  // Reset both sides, restart the lane clock with a new period and phase, and stream words
  task automatic run_case(input int period, input int phase, input int percent, input int words);
    int errors_before;
    errors_before = data_errors + wr_check_errors + rd_check_errors;
    checking = 1'b0;
    @(posedge wr_clk);
    wr_en <= 1'b0;
    wr_rst <= 1'b1;
    @(posedge rd_clk);
    rd_rst <= 1'b1;
    repeat (3) @(posedge rd_clk);
    wr_run = 1'b0;
    #(2 * CORE_PERIOD);
    wr_period = period;
    wr_phase = phase;
    write_percent = percent;
    wr_run = 1'b1;
    repeat (4) @(posedge wr_clk);
    expected.delete();
    checking = 1'b1;
    @(posedge rd_clk);
    rd_rst <= 1'b0;
    @(posedge wr_clk);
    wr_rst <= 1'b0;
    words_left = words;
    wait (words_left == 0);
    repeat (8) @(posedge rd_clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d words lost or stuck", expected.size());
      data_errors++;
    end
    if (rd_valid) begin
      $display("ERROR FIFO not empty after the last word");
      data_errors++;
    end
    $display("  lane period %0d ps, phase %0d ps, %0d%% valid, %0d words: %s", period, phase, percent, words,
             (data_errors + wr_check_errors + rd_check_errors == errors_before) ? "ok" : "FAIL");
  endtask

  // Stop a hung run
  initial begin
    #(50_000_000);
    $display("FAIL depth %0d: watchdog expired", DEPTH);
    $finish;
  end

  initial begin
    int period;
    int phase;
    int percent;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("FIFO bench, depth %0d, seed %0d", DEPTH, seed);

    // lanes at the core period
    run_case(CORE_PERIOD, 0, 100, 1000);
    repeat (3) begin
      phase = $unsigned($random(seed)) % CORE_PERIOD;
      run_case(CORE_PERIOD, phase, 100, 1000);
    end

    // Sweep every phase with a slow drift
    run_case(CORE_PERIOD + 1, $unsigned($random(seed)) % CORE_PERIOD, 100, 2000);

    // lanes at their own clock
    run_case(1280, $unsigned($random(seed)) % CORE_PERIOD, 100, 2000);

    // random ratio, phase and load
    repeat (6) begin
      period = CORE_PERIOD + $unsigned($random(seed)) % 700;
      phase = $unsigned($random(seed)) % CORE_PERIOD;
      percent = 40 + $unsigned($random(seed)) % 61;
      run_case(period, phase, percent, 800);
    end

    checking = 1'b0;
    $display("  %0d words written, %0d read", written, read);
    $display("  write pointer: %0d single steps seen synchronized, %0d wraps", wr_single_steps, wr_wraps);
    $display("  read pointer: %0d single steps seen synchronized, %0d wraps", rd_single_steps, rd_wraps);
    if (data_errors == 0 && wr_check_errors == 0 && rd_check_errors == 0 && read == written
        && wr_wraps > 0 && rd_wraps > 0) begin
      $display("PASS depth %0d", DEPTH);
    end else begin
      $display("FAIL depth %0d: %0d data errors, %0d pointer errors", DEPTH, data_errors,
               wr_check_errors + rd_check_errors);
    end
    $finish;
  end

endmodule
