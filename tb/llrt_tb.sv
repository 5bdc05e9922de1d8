// LLRT top-level testbench

`timescale 1ns/1ps

module llrt_tb;

  import llrt_ref_pkg::*;
  import llrt_link_pkg::*;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_CLEAR  = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_A_BASE = 12'h100;
  localparam logic [11:0] REG_B_BASE = 12'h140;

  localparam real LANE_NS = 1.28;
  localparam real MIN_RESET_NS = 5.12;

  string counter_names [NUM_COUNTERS] = '{"ACCEPTED", "EMITTED", "FCS_ERRORS", "REPLAYS", "GAPS",
                                          "OVERFLOWS", "SKIPPED", "CONTROL", "REWINDS", "LANE0_BREAKS",
                                          "LANE1_BREAKS", "DESKEW_LOSSES", "LANE0_RESERVED", "LANE1_RESERVED"};

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real core_half;
  real cfg_sample;
  real lane_half [4];
  real lane_phase [4];
  real watchdog_ns;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic lclk [4];
  logic lane_rst_n [4];
  logic [255:0] lane_data [4];
  logic [15:0] lane_ctrl [4];
  logic trc_valid [2];
  logic trc_ready [2];
  logic [511:0] trc_data [2];
  logic [1:0] trc_vl [2];
  logic trc_sof [2];
  logic trc_eof [2];
  logic [6:0] trc_bytes [2];
  logic [47:0] trc_timestamp [2];
  logic [47:0] timebase;
  logic cfg_clk_out;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  llrt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lclk_a0(lclk[0]),
    .lane_a0_rst_n(lane_rst_n[0]),
    .lane_a0_data(lane_data[0]),
    .lane_a0_ctrl(lane_ctrl[0]),
    .lclk_a1(lclk[1]),
    .lane_a1_rst_n(lane_rst_n[1]),
    .lane_a1_data(lane_data[1]),
    .lane_a1_ctrl(lane_ctrl[1]),
    .lclk_b0(lclk[2]),
    .lane_b0_rst_n(lane_rst_n[2]),
    .lane_b0_data(lane_data[2]),
    .lane_b0_ctrl(lane_ctrl[2]),
    .lclk_b1(lclk[3]),
    .lane_b1_rst_n(lane_rst_n[3]),
    .lane_b1_data(lane_data[3]),
    .lane_b1_ctrl(lane_ctrl[3]),
    .trc_a_valid(trc_valid[0]),
    .trc_a_ready(trc_ready[0]),
    .trc_a_data(trc_data[0]),
    .trc_a_vl(trc_vl[0]),
    .trc_a_sof(trc_sof[0]),
    .trc_a_eof(trc_eof[0]),
    .trc_a_bytes(trc_bytes[0]),
    .trc_a_timestamp(trc_timestamp[0]),
    .trc_b_valid(trc_valid[1]),
    .trc_b_ready(trc_ready[1]),
    .trc_b_data(trc_data[1]),
    .trc_b_vl(trc_vl[1]),
    .trc_b_sof(trc_sof[1]),
    .trc_b_eof(trc_eof[1]),
    .trc_b_bytes(trc_bytes[1]),
    .trc_b_timestamp(trc_timestamp[1]),
    .timebase(timebase),
    .cfg_clk_out(cfg_clk_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  llrt_model model;
  link_c link;
  rng_c bench_rng;
  int errors;
  bit started;
  bit scan_clocks;

  // error report; a message seen often is printed three times and counted
  int seen [string];
  function automatic void fail(string text);
    errors++;
    if (!seen.exists(text)) seen[text] = 0;
    seen[text] = seen[text] + 1;
    if (seen[text] <= 3 && errors <= 200) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic real round_ps(real ns);
    return real'(longint'(ns * 1000.0 + 0.5)) / 1000.0;
  endfunction

  // ---------------------------------------------------------------- clocks

  initial begin
    core_clk = 0;
    for (int l = 0; l < 4; l++) lclk[l] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9412;
    core_half = round_ps(period_ns / 2.0);
    bench_rng = new(seed * 31 + 5);

    // the capacity run clocks every lane at the core period, one phase per direction
    for (int l = 0; l < 4; l++) begin
      if (test_name == "capacity") begin
        lane_half[l] = core_half;
        lane_phase[l] = (l % 2 == 0) ? round_ps(bench_rng.uniform(0.0, 2.0 * core_half)) : lane_phase[l - 1];
      end else if (test_name == "model" || test_name == "cuts") begin
        // Clock every lane at the core period on one fixed phase, so the crossing latency is constant.
        lane_half[l] = core_half;
        lane_phase[l] = round_ps(0.5 * core_half);
      end else if (test_name == "deskew") begin
        lane_half[l] = LANE_NS / 2.0;
        lane_phase[l] = (l % 2 == 0) ? round_ps(bench_rng.uniform(0.0, LANE_NS)) : lane_phase[l - 1];
      end else begin
        lane_half[l] = LANE_NS / 2.0;
        lane_phase[l] = round_ps(bench_rng.uniform(0.0, LANE_NS));
      end
    end
    core_first_edge = core_half;
    fork
      forever #(core_half) core_clk = ~core_clk;
      lane_clock(0);
      lane_clock(1);
      lane_clock(2);
      lane_clock(3);
    join_none
  end

  // A pending stretch lengthens one low phase of the lane clock, which moves its later edges
  real lane_stretch [4];

  task automatic lane_clock(int l);
    #(lane_phase[l]);
    forever begin
      if (lclk[l] == 1'b0 && lane_stretch[l] > 0.0) begin
        #(lane_stretch[l]);
        lane_stretch[l] = 0.0;
      end
      #(lane_half[l]) lclk[l] = ~lclk[l];
    end
  endtask

  // timebase counts core cycles from a random start
  longint timebase_count;
  initial begin
    timebase_count = 0;
    timebase = '0;
    @(posedge core_clk);
    forever begin
      #0.1;
      timebase = 48'(timebase_start + timebase_count);
      @(posedge core_clk);
      timebase_count++;
    end
  end

  // ---------------------------------------------------------------- lanes

  always @(posedge lclk[0]) drive_lane(0);
  always @(posedge lclk[1]) drive_lane(1);
  always @(posedge lclk[2]) drive_lane(2);
  always @(posedge lclk[3]) drive_lane(3);

  task automatic drive_lane(int l);
    slot_t s;
    real capture;
    if (!started) return;
    s = link.pop(l, $realtime);

    // turn the lane's lost words into idle words
    if (s.word >= drop_from[l] && s.word < drop_from[l] + drop_count[l]) s.ctrl[0] = 1'b0;

    // note valid words with a reserved field for the lane's counter
    if (scan_clocks) capture = next_core_edge($realtime + 0.3);
    else capture = $realtime + 2.0 * lane_half[l];
    if (s.ctrl[0] && s.ctrl[15:8] != 8'h00) model.add_lane_word(l, capture);
    #0.3;
    lane_data[l] = s.data;
    lane_ctrl[l] = s.ctrl;

    // note the capture of the latest first and last word on each lane
    if (s.ctrl[0] && s.ctrl[1]) first_word_t[l] = capture;
    if (s.ctrl[0] && s.ctrl[2]) last_word_t[l] = capture;

    // note the timebase at the first word of each data frame
    if (l % 2 == 0 && s.ctrl[1:0] == 2'b11 && s.data[1:0] == 2'd0) begin
      lane_first_ts[l / 2][frame_key(int'(s.data[3:2]), s.data[15:4])] = timebase;
      lane_first_t[l / 2][frame_key(int'(s.data[3:2]), s.data[15:4])] = capture;
    end
  endtask

  // Valid words of lane l numbered drop_from[l] onwards, drop_count[l] of them, are lost at the pins
  int drop_from [4];
  int drop_count [4];

  longint lane_first_ts [2][int];
  real lane_first_t [2][int];
  real first_word_t [4];
  real last_word_t [4];
  longint pin_offset [2];

  // In test mode the lanes are captured on core_clk
  function automatic real next_core_edge(real t);
    real n;
    n = $ceil((t - core_first_edge) / (2.0 * core_half) + 1.0e-6);
    return core_first_edge + n * 2.0 * core_half;
  endfunction

  function automatic int frame_key(int v, logic [11:0] s);
    return v * 4096 + int'(s);
  endfunction

  // ---------------------------------------------------------------- trace ready

  int ready_mode [2];
  int stall_left [2];
  real ready_high [2];

  localparam int READY_HIGH = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_MANUAL = 4;

  always @(posedge core_clk) begin
    #0.1;
    for (int d = 0; d < 2; d++) begin
      case (ready_mode[d])
        READY_HIGH: trc_ready[d] = 1'b1;
        READY_LOW: trc_ready[d] = 1'b0;
        READY_RANDOM: trc_ready[d] = bench_rng.chance(ready_high[d]);
        READY_MANUAL: ;
        default: begin
          // short stalls of one to eight cycles
          if (stall_left[d] > 0) begin
            stall_left[d]--;
            trc_ready[d] = 1'b0;
          end else if (bench_rng.chance(1.0 - ready_high[d])) begin
            stall_left[d] = bench_rng.range(0, 7);
            trc_ready[d] = 1'b0;
          end else begin
            trc_ready[d] = 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- trace monitor

  longint core_cycle;
  int emitted_seq [2][4][$];


  bit open_frame [2];
  obs_t cur [2];
  bit last_stalled [2];
  logic [511:0] hold_data [2];
  logic [1:0] hold_vl [2];
  logic hold_sof [2];
  logic hold_eof [2];
  logic [6:0] hold_bytes [2];
  logic [47:0] hold_ts [2];
  longint words_out [2];
  real window_lo;
  real window_hi;
  longint window_words [2];
  longint last_ts [2][4];
  bit have_last_ts [2][4];
  int intent_ptr [2][4];
  bit intent_free [2][4];
  int frames_out [2];
  int idle_cycles [2];

  real rst_assert_t;
  real rst_release_t;
  int rst_edges;
  real last_eof_t [2];
  bit show_bubbles;
  real dump_lo;
  real dump_hi;
  bit output_quiet_until_enable;
  int cfg_edges_since_restart;

  function automatic void restart_intent();
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        intent_free[d][v] = 1;
        have_last_ts[d][v] = 0;
      end
    end
  endfunction

  // Emitted frames must be frames the far receiver accepted, each once, in order
  function automatic void check_intent(int d, obs_t o);
    int v;
    int from;
    int found;
    v = o.vl;
    from = intent_free[d][v] ? ((intent_ptr[d][v] > 64) ? intent_ptr[d][v] - 64 : 0) : intent_ptr[d][v];
    found = -1;
    for (int i = from; i < link.accepted_ids[d][v].size(); i++) begin
      frame_c f;
      f = link.frames[link.accepted_ids[d][v][i]];
      if (f.words[0] == o.words[0] && f.nwords == o.nwords && (o.nwords < 2 || f.words[1] == o.words[1])) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("trace %s vl %0d: frame seq %0d emitted that the far receiver did not accept after the previous one (duplicate, reordered or unknown)",
                     d ? "B" : "A", v, o.words[0][15:4]));
    end else begin
      intent_ptr[d][v] = found + 1;
      intent_free[d][v] = 0;
    end
    if (have_last_ts[d][v] && o.timestamp <= last_ts[d][v]) begin
      fail($sformatf("trace %s vl %0d: timestamp %0d not after the previous frame's %0d", d ? "B" : "A", v,
                     o.timestamp, last_ts[d][v]));
    end
    last_ts[d][v] = o.timestamp;
    have_last_ts[d][v] = 1;
  endfunction

  task automatic sample_trace(int d, real t_edge);
    bit xfer;
    string name;
    name = d ? "B" : "A";

    // outputs hold while stalled
    if (last_stalled[d]) begin
      if (!trc_valid[d]) begin
        fail($sformatf("trace %s: valid dropped while ready was low", name));
      end else if (trc_data[d] !== hold_data[d] || trc_vl[d] !== hold_vl[d] || trc_sof[d] !== hold_sof[d] ||
                   trc_eof[d] !== hold_eof[d] || trc_bytes[d] !== hold_bytes[d] || trc_timestamp[d] !== hold_ts[d]) begin
        fail($sformatf("trace %s: outputs changed while valid was high and ready low", name));
      end
    end
    last_stalled[d] = (trc_valid[d] === 1'b1) && (trc_ready[d] === 1'b0);
    hold_data[d] = trc_data[d];
    hold_vl[d] = trc_vl[d];
    hold_sof[d] = trc_sof[d];
    hold_eof[d] = trc_eof[d];
    hold_bytes[d] = trc_bytes[d];
    hold_ts[d] = trc_timestamp[d];

    if (trc_valid[d] !== 1'b0 && trc_valid[d] !== 1'b1) fail($sformatf("trace %s: valid unknown", name));

    // nothing leaves once the core reset has reached the logic, at the third edge after the pin
    if (core_reset_reached() && trc_valid[d] === 1'b1) begin
      fail($sformatf("trace %s: valid high after core edge %0d of a core reset", name, rst_edges));
    end
    if (output_quiet_until_enable && (core_rst_n || core_reset_reached()) && trc_valid[d] === 1'b1) begin
      fail($sformatf("trace %s: valid high after core reset before any frame was enabled", name));
    end
    if (!core_rst_n) begin
      open_frame[d] = 0;
      last_stalled[d] = 0;
      return;
    end

    // words of a frame go back to back
    if (open_frame[d] && trc_ready[d] === 1'b1 && trc_valid[d] !== 1'b1) begin
      fail($sformatf("trace %s: gap inside a frame while ready was high", name));
    end

    xfer = (trc_valid[d] === 1'b1) && (trc_ready[d] === 1'b1);
    if (show_bubbles && t_edge >= window_lo && t_edge < window_hi && !xfer)
      $display("bubble %s at %0.1f: backlog %0d words", name, t_edge, longint'(link.sent_words[d]) - words_out[d]);
    if (trc_valid[d] === 1'b1) idle_cycles[d] = 0;
    else idle_cycles[d]++;
    if (dump_lo < $realtime && $realtime < dump_hi) begin
      $display("dump %0t %s v%b r%b sof%b eof%b vl%0d bytes%0d seq%0d", $realtime, name, trc_valid[d], trc_ready[d],
               trc_sof[d], trc_eof[d], trc_vl[d], trc_bytes[d], trc_data[d][15:4]);
    end
    if (!xfer) return;
    words_out[d]++;
    if (t_edge >= window_lo && t_edge < window_hi) window_words[d]++;
    if (trc_sof[d]) begin
      if (open_frame[d]) fail($sformatf("trace %s: start of frame before the previous frame ended", name));
      open_frame[d] = 1;
      cur[d].nwords = 0;
      cur[d].vl = int'(trc_vl[d]);
      cur[d].timestamp = trc_timestamp[d];
    end else if (!open_frame[d]) begin
      fail($sformatf("trace %s: word without start of frame", name));
      return;
    end
    if (int'(trc_vl[d]) != cur[d].vl || trc_timestamp[d] != cur[d].timestamp) begin
      fail($sformatf("trace %s: vl or timestamp changed inside a frame", name));
    end
    if (trc_bytes[d] > 64) fail($sformatf("trace %s: bytes %0d above 64", name, trc_bytes[d]));
    if (cur[d].nwords >= 4) begin
      fail($sformatf("trace %s: frame longer than four words", name));
    end else begin
      cur[d].words[cur[d].nwords] = trc_data[d];
      cur[d].bytes[cur[d].nwords] = int'(trc_bytes[d]);
      cur[d].nwords++;
    end
    if (trc_eof[d]) begin
      open_frame[d] = 0;
      cur[d].t = t_edge;
      last_eof_t[d] = t_edge;
      for (int i = cur[d].nwords; i < 4; i++) begin
        cur[d].words[i] = '0;
        cur[d].bytes[i] = 0;
      end
      frames_out[d]++;
      emitted_seq[d][cur[d].vl].push_back(int'(cur[d].words[0][15:4]));
      if (test_name == "model") check_pin_offset(d, cur[d]);
      if (band_on) check_band(d, cur[d]);
      check_intent(d, cur[d]);
      model.observe(d, cur[d]);
    end
  endtask

  // Count core edges since the core reset pin fell; the logic is reset from the
  // third (the first in test mode, where the synchronizer is bypassed)
  always @(posedge core_clk) if (!core_rst_n && $realtime > rst_assert_t + 0.001) rst_edges++;

  function automatic bit core_reset_reached();
    return !core_rst_n && rst_edges >= (scan_clocks ? 1 : 3);
  endfunction

  // sample late in each core cycle: the values seen at the next rising edge
  always @(posedge core_clk) begin
    if (started) begin
      #(0.75 * 2.0 * core_half);
      sample_trace(0, $realtime + 0.5 * core_half);
      sample_trace(1, $realtime + 0.5 * core_half);
    end
  end

  // run the model behind the simulation
  int step_count;
  always @(posedge core_clk) begin
    if (started) begin
      step_count++;
      if (step_count % 8 == 0) model.step($realtime);
    end
  end

  // ---------------------------------------------------------------- cfg_clk_out

  real cfg_rise_t;
  real cfg_fall_t;
  always @(posedge cfg_clk_out) begin
    if (started && core_rst_n && !scan_clocks) begin
      if ($realtime - cfg_fall_t < 0.9 * 2.0 * core_half && cfg_fall_t > 0.0) fail("cfg_clk_out low pulse shorter than a core period");
      if (cfg_rise_t > 0.0 && $realtime - cfg_rise_t < 1.9 * 2.0 * core_half) fail("cfg_clk_out period shorter than two core periods");
    end
    cfg_rise_t = $realtime;
    check_axi_handshake(cfg_edges_since_restart + 1);
    cfg_edges_since_restart++;
    if (started && core_rst_n && cfg_edges_since_restart <= 2) begin
      fork
        check_axi_restart(cfg_edges_since_restart);
      join_none
    end
  end

  // Sample the handshakes half a core cycle ahead of each edge. The master
  // drives its inputs early in the cycle, and the slave's outputs move only at
  // the edges and when core_rst_n falls.
  logic [3:0] axi_handshake;
  always @(negedge core_clk) begin
    axi_handshake[0] = s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready;
    axi_handshake[1] = s_axi_bvalid & s_axi_bready;
    axi_handshake[2] = s_axi_arvalid & s_axi_arready;
    axi_handshake[3] = s_axi_rvalid & s_axi_rready;
  end

  // No transfer completes while the slave is in reset: while core_rst_n is low
  // and at the first three edges after it rises
  function automatic void check_axi_handshake(int n);
    bit in_reset;
    if (!started) return;
    in_reset = (core_rst_n === 1'b0 && $realtime > rst_assert_t + 0.001) || (core_rst_n === 1'b1 && n <= 3);
    if (in_reset && axi_handshake != 4'b0000) begin
      fail($sformatf("axi handshake (write %b, write response %b, read %b, read data %b) in a core reset, %s",
                     axi_handshake[0], axi_handshake[1], axi_handshake[2], axi_handshake[3],
                     core_rst_n ? $sformatf("at cfg_clk_out edge %0d after the restart", n) : "while core_rst_n is low"));
    end
  endfunction

  // From 0.2 ns after core_rst_n falls to the second cfg_clk_out edge after it
  // rises, the readies and response valids are low
  function automatic bit axi_outputs_low();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 && s_axi_bvalid === 1'b0 &&
           s_axi_rvalid === 1'b0;
  endfunction

  task automatic check_axi_in_reset();
    #0.2;
    while (core_rst_n !== 1'b1 || cfg_edges_since_restart < 2) begin
      if (!axi_outputs_low()) begin
        fail($sformatf("axi outputs in a core reset (%s): ready %b%b%b valid %b%b, all must be low",
                       core_rst_n ? ((cfg_edges_since_restart == 0) ? "before the first restarted edge" :
                                     $sformatf("after restart edge %0d", cfg_edges_since_restart)) : "core_rst_n low",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid or core_rst_n or posedge cfg_clk_out);
    end
  endtask

  // The first two cfg_clk_out edges after the restart reset the slave
  task automatic check_axi_restart(int n);
    #0.1;
    if (!axi_outputs_low()) begin
      fail($sformatf("axi outputs after restart edge %0d: ready %b%b%b valid %b%b, all must be low", n, s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  endtask

  always @(negedge cfg_clk_out) begin
    if (started && core_rst_n && !scan_clocks && $realtime - cfg_rise_t < 0.9 * 2.0 * core_half) fail("cfg_clk_out high pulse shorter than a core period");
    cfg_fall_t = $realtime;
  end

  // cfg_clk_out rests low in reset
  always @(posedge core_clk) begin
    if (started && !scan_clocks && !core_rst_n && $realtime - rst_assert_t > 0.5 && cfg_clk_out !== 1'b0) begin
      fail("cfg_clk_out not low during core reset");
    end
  end

  // In test mode the divider is bypassed, so cfg_clk_out follows core_clk, in reset too
  always @(core_clk) begin
    if (started && scan_clocks) begin
      #0.1;
      if (cfg_clk_out !== core_clk) fail("test mode: cfg_clk_out does not follow core_clk");
    end
  end

  // ---------------------------------------------------------------- AXI4-Lite master

  real aw_taken_t;
  real ar_taken_t;
  int aw_taken_edge;
  int ar_taken_edge;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int bready_delay = 0);
    bit taken;
    bit got;
    taken = 0;
    got = 0;
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 400 && !taken; i++) begin
      #(cfg_sample);
      if (s_axi_awready !== s_axi_wready) fail($sformatf("axi write %h: awready and wready not together", addr));
      taken = (s_axi_awready === 1'b1) && (s_axi_wready === 1'b1);
      @(posedge cfg_clk_out);
      if (taken) aw_taken_t = $realtime;
      #0.1;
      if (taken) aw_taken_edge = cfg_edges_since_restart;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("axi write %h never taken", addr));
      resp = 2'b11;
      return;
    end

    // response, with bready held back for a while
    s_axi_bready = 1'b0;
    for (int i = 0; i < bready_delay; i++) begin
      #(cfg_sample);
      if (got && s_axi_bvalid !== 1'b1) fail("axi bvalid dropped before bready");
      if (s_axi_bvalid === 1'b1) begin
        got = 1;
        resp = s_axi_bresp;
      end
      @(posedge cfg_clk_out);
      #0.1;
    end
    s_axi_bready = 1'b1;
    got = 0;
    for (int i = 0; i < 400 && !got; i++) begin
      #(cfg_sample);
      got = (s_axi_bvalid === 1'b1);
      resp = s_axi_bresp;
      @(posedge cfg_clk_out);
      #0.1;
    end
    s_axi_bready = 1'b0;
    if (!got) fail($sformatf("axi write %h: no response", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int rready_delay = 0);
    bit taken;
    bit got;
    logic [31:0] first_data;
    taken = 0;
    got = 0;
    first_data = '0;
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    for (int i = 0; i < 400 && !taken; i++) begin
      #(cfg_sample);
      taken = (s_axi_arready === 1'b1);
      @(posedge cfg_clk_out);
      if (taken) ar_taken_t = $realtime;
      #0.1;
      if (taken) ar_taken_edge = cfg_edges_since_restart;
    end
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("axi read %h never taken", addr));
      data = '0;
      resp = 2'b11;
      return;
    end
    for (int i = 0; i < rready_delay; i++) begin
      #(cfg_sample);
      if (got && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== first_data)) fail("axi read data not held before rready");
      if (s_axi_rvalid === 1'b1 && !got) begin
        got = 1;
        first_data = s_axi_rdata;
      end
      @(posedge cfg_clk_out);
      #0.1;
    end
    s_axi_rready = 1'b1;
    got = 0;
    for (int i = 0; i < 400 && !got; i++) begin
      #(cfg_sample);
      got = (s_axi_rvalid === 1'b1);
      data = s_axi_rdata;
      resp = s_axi_rresp;
      @(posedge cfg_clk_out);
      #0.1;
    end
    s_axi_rready = 1'b0;
    if (!got) fail($sformatf("axi read %h: no data", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input logic [1:0] resp_expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== resp_expected) fail($sformatf("%s: read %h response %0d, expected %0d", what, addr, resp, resp_expected));
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: read %h gave %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] resp_expected, input string what);
    logic [1:0] resp;
    axi_write(addr, value, strb, resp);
    if (resp !== resp_expected) fail($sformatf("%s: write %h response %0d, expected %0d", what, addr, resp, resp_expected));
  endtask

  // Enable both directions and tell the model when it can take effect
  logic [1:0] ctrl_shadow;
  task automatic set_ctrl(input logic [1:0] value);
    logic [1:0] resp;
    axi_write(REG_CTRL, {30'd0, value}, 4'b0001, resp);
    if (resp !== 2'b00) fail("CTRL write not OKAY");
    note_ctrl(value);
  endtask

  function automatic void note_ctrl(logic [1:0] value);
    for (int d = 0; d < 2; d++) begin
      if (value[d] && !ctrl_shadow[d]) model.add_enable(d, enable_lo(aw_taken_t), aw_taken_t + 8.0 * period_ns);
    end
    ctrl_shadow = value;
    output_quiet_until_enable = 0;
  endfunction

  // Earliest lane capture whose header may already see a register write
  function automatic real enable_lo(real t);
    return t - 30.0 * period_ns;
  endfunction

  task automatic clear_counters(input logic [1:0] which);
    logic [1:0] resp;
    axi_write(REG_CLEAR, {30'd0, which}, 4'b1111, resp);
    if (resp !== 2'b00) fail("CLEAR write not OKAY");
    for (int d = 0; d < 2; d++) if (which[d]) model.add_clear(d, enable_lo(aw_taken_t), aw_taken_t + 8.0 * period_ns, aw_taken_t);
  endtask

  // ---------------------------------------------------------------- resets

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Frames near a reset may be cut; frames inside a lane's reset are never accepted
  function automatic void mark_lane_reset(int d, real t_assert, real t_release);
    real e5;
    e5 = t_release + 5.0 * LANE_NS + 0.01;
    link.disrupt(1 << d, t_assert - 12.0, t_assert + 4.0 * LANE_NS, FATE_VANISH | FATE_BAD | FATE_GOOD);
    link.disrupt(1 << d, t_assert + 4.0 * LANE_NS, e5 - 0.02, FATE_VANISH | FATE_BAD);
  endfunction

  // Assert one lane reset for len ns; the lane's first frame afterwards is held to the spec.
  // The direction is aligned before it, so the reset counts one deskew loss, which
  // count_loss gives to one lane of a pair reset together, and a break of lane l
  // if a frame was open.
  task automatic lane_reset(int l, real len, bit strict_first, bit count_loss = 1);
    real ta;
    real tr;
    int d;
    d = l / 2;
    ta = $realtime;
    $display("%0t: lane %0d reset for %0.2f ns", $realtime, l, len);
    lane_rst_n[l] = 1'b0;
    mark_lane_reset(d, ta, ta + len);
    model.add_contrib(d, CNT_BREAK0 + l % 2, ta, ta + len + 20.0, 0, 1);
    if (count_loss) model.add_contrib(d, CNT_DESKEW, ta, ta + len + 20.0, 1, 1);
    #(len);
    lane_rst_n[l] = 1'b1;
    tr = $realtime;
    ts_relax_lo[d].push_back(tr);
    ts_relax_hi[d].push_back(tr + TS_LANE_RESET_NS);
    model.add_lane_reset(l, ta, tr, 2.0 * lane_half[l]);
    if (strict_first) link.hold_until[d] = tr + 5.0 * LANE_NS + 0.01;
  endtask

  // Core reset of len ns starting now; returns once the pin is released
  task automatic core_reset(real len, bit lanes_too);
    real ta;
    ta = $realtime;
    $display("%0t: core reset for %0.2f ns%s", $realtime, len, lanes_too ? " with every lane reset" : "");
    rst_assert_t = ta;
    rst_edges = 0;
    core_rst_n = 1'b0;
    if (lanes_too) for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b0;
    fork
      check_axi_in_reset();
    join_none
    link.disrupt(3, ta - 30.0 * period_ns, ta + 4.0 * LANE_NS, FATE_VANISH | FATE_BAD | FATE_GOOD);
    link.disrupt(3, ta + 4.0 * LANE_NS, ta + len + 5.0 * LANE_NS, FATE_VANISH | FATE_BAD);
    fork
      begin
        #(3.0 * period_ns + 0.05);
        model.add_reset(ta - 30.0 * period_ns, ta + 3.0 * period_ns, ta + 3.0 * period_ns);
        ctrl_shadow = 2'b00;
        restart_intent();
        output_quiet_until_enable = 1;
      end
      #(len);
    join
    cfg_edges_since_restart = 0;
    core_rst_n = 1'b1;
    if (lanes_too) for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b1;
    rst_release_t = $realtime;
    begin
      real lane_ns [4];
      for (int l = 0; l < 4; l++) lane_ns[l] = scan_clocks ? 2.0 * core_half : 2.0 * lane_half[l];
      model.add_core_reset_words(rst_release_t, lane_ns);
    end
  endtask

  // First accesses after a core reset: a write and a read held from the first cfg_clk edge
  task automatic first_access_after_reset();
    logic [1:0] wresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int wedge;
    int redge;
    fork
      axi_write(REG_CTRL, 32'h3, 4'b1111, wresp);
      axi_read(REG_CTRL, rdata, rresp);
      begin
        // responses left over from before the reset are gone once the cfg domain has been reset
        while (cfg_edges_since_restart < 2) begin
          @(posedge cfg_clk_out);
          #0.05;
        end
        #(cfg_sample - 0.05);
        if (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1) fail("axi response still pending after core reset");
      end
    join
    wedge = aw_taken_edge;
    redge = ar_taken_edge;
    if (wedge <= 2 || redge <= 2) fail($sformatf("axi access taken at cfg_clk edge %0d/%0d after restart, while the cfg domain is in reset", wedge, redge));
    if (wedge > 8 || redge > 8) fail($sformatf("axi access after reset not served promptly (edges %0d/%0d)", wedge, redge));
    if (wresp !== 2'b00 || rresp !== 2'b00) fail("axi first access after reset not OKAY");
    if (wedge == redge && rdata[1:0] !== 2'b00) fail($sformatf("CTRL read in the write's cycle gave %h, expected the value before the write", rdata));
    if (redge < wedge && rdata[1:0] !== 2'b00) fail("CTRL read before the write did not return the reset value");
    if (redge > wedge && rdata[1:0] !== 2'b11) fail("CTRL read after the write did not return the new value");
    note_ctrl(2'b11);
  endtask

  // ---------------------------------------------------------------- common steps

  task automatic bring_up();
    logic [1:0] resp;
    core_rst_n = 1'b0;
    for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b0;
    rst_assert_t = 0.0;
    #(20.0);
    cfg_edges_since_restart = 0;
    for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b1;
    core_rst_n = 1'b1;
    rst_release_t = $realtime;
    output_quiet_until_enable = 1;
    begin
      real lane_ns [4];
      for (int l = 0; l < 4; l++) lane_ns[l] = 2.0 * lane_half[l];
      model.add_core_reset_words(rst_release_t, lane_ns);
    end
  endtask

  task automatic wait_frames(int n, real limit_ns);
    real t0;
    t0 = $realtime;
    while ((link.sent_frames[0] < n || link.sent_frames[1] < n) && $realtime - t0 < limit_ns) cycles(32);
  endtask

  task automatic wait_frames_dir(int d, int n, real limit_ns);
    real t0;
    t0 = $realtime;
    while (link.sent_frames[d] < n && $realtime - t0 < limit_ns) cycles(32);
  endtask

  // Stop new data, let the far ends acknowledge everything, and let the output drain
  task automatic drain(real limit_ns);
    real t0;
    t0 = $realtime;
    for (int d = 0; d < 2; d++) begin
      link.traffic[d] = 0;
      link.drain[d] = 1;
    end
    while (!link.quiet() && $realtime - t0 < limit_ns) cycles(16);
    if (!link.quiet()) fail("link did not settle: far ends still waiting for acknowledgements");
    // wait for both outputs to go idle
    cycles(100);
    while ((idle_cycles[0] < 150 || idle_cycles[1] < 150) && $realtime - t0 < limit_ns) cycles(16);
    if (idle_cycles[0] < 150 || idle_cycles[1] < 150) fail("trace outputs did not drain");
    for (int d = 0; d < 2; d++) link.drain[d] = 0;
  endtask

  // Read every counter and compare with the model
  task automatic check_counters(string when);
    logic [31:0] value;
    logic [1:0] resp;
    longint lo;
    longint hi;
    model.finish($realtime);
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * i), value, resp);
        model.counter_range(d, i, lo, hi);
        if (resp !== 2'b00) fail($sformatf("%s counter read not OKAY", counter_names[i]));
        if (longint'(value) < lo || longint'(value) > hi) begin
          fail($sformatf("%s: %s_%s = %0d, model expects %0d to %0d", when, d ? "B" : "A", counter_names[i], value, lo, hi));
        end
        $display("  %s %s_%-14s %8d   model %0d..%0d", when, d ? "B" : "A", counter_names[i], value, lo, hi);
      end
    end
  endtask

  task automatic check_status(string when, bit expect_aligned);
    logic [31:0] value;
    logic [1:0] resp;
    int lost;
    axi_read(REG_STATUS, value, resp);
    if (value[3:0] !== 4'b0000) fail($sformatf("%s: STATUS lane reset bits %b with no lane in reset", when, value[3:0]));
    if (expect_aligned && value[5:4] !== 2'b11) fail($sformatf("%s: STATUS aligned bits %b", when, value[5:4]));
    if (value[31:16] !== 16'h0 || value[7:6] !== 2'b00) fail($sformatf("%s: STATUS reserved bits not zero: %h", when, value));
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        lost = model.vls[d][v].lost_state();
        if (lost >= 0 && value[8 + 4 * d + v] !== lost[0]) begin
          fail($sformatf("%s: STATUS lost bit of %s vl %0d is %b, model %0d", when, d ? "B" : "A", v, value[8 + 4 * d + v], lost));
        end
      end
    end
  endtask

  task automatic check_quiet_point(string when);
    drain(20000.0);
    check_counters(when);
    check_status(when, 1);
  endtask

  task automatic traffic_on(real p_four);
    for (int d = 0; d < 2; d++) begin
      link.traffic[d] = 1;
      link.drain[d] = 0;
      link.p_four[d] = p_four;
    end
  endtask

  // ---------------------------------------------------------------- tests

  task automatic run_workload();
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.97;
    ready_high[1] = 0.97;
    for (int d = 0; d < 2; d++) begin
      link.p_control[d] = 0.01;
      link.p_reserved[d] = 0.0;
    end
    traffic_on(0.5);
    wait_frames(1300, 20000.0);
    check_quiet_point("end");
  endtask

  task automatic run_capacity();
    longint offered [2];
    real figure [2];
    real gbps;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    for (int d = 0; d < 2; d++) begin
      link.data_only[d] = 1;
      link.window[d] = 28;
      link.d_fwd[d] = 4.0;
      link.d_ack[d] = 6.0;
    end
    traffic_on(0.5);
    cycles(300);

    // build a reserve of released frames, so that the window measures the block and not acknowledgement jitter
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;
    cycles(120);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    cycles(400);
    window_lo = $realtime + 0.25 * period_ns;
    window_hi = window_lo + 2400.0 * 2.0 * core_half;
    offered[0] = link.sent_words[0];
    offered[1] = link.sent_words[1];
    cycles(2400);
    offered[0] = link.sent_words[0] - offered[0];
    offered[1] = link.sent_words[1] - offered[1];
    cycles(4);
    for (int d = 0; d < 2; d++) figure[d] = real'(window_words[d]) * 544.0 / 2400.0;
    gbps = (figure[0] < figure[1]) ? figure[0] : figure[1];
    $display("capacity: offered A %0d B %0d words, delivered A %0d B %0d words in 2400 cycles",
             offered[0], offered[1], window_words[0], window_words[1]);
    $display("FIGURE direction_gbps %0.1f", gbps);
    if (gbps < 544.0) $display("NOTE capacity below 544 Gb/s in at least one direction");
    check_quiet_point("end");
  endtask

  task automatic run_nack();
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.98;
    ready_high[1] = 0.98;
    for (int d = 0; d < 2; d++) begin
      link.p_after[d] = 0.04;
      link.p_before[d] = 0.01;
      link.d_fwd[d] = 10.0;
      link.d_nack[d] = 2.0;
    end
    traffic_on(0.4);
    wait_frames(1400, 30000.0);
    check_quiet_point("end");
    $display("nack: %0d replays landed within four cycles after the NACK's latest effect", r10_tight);
    if (r10_tight < 5) fail($sformatf("only %0d replays at the NACK latency bound; R10 not exercised", r10_tight));
  endtask

  task automatic run_errors();
    item_c it;
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.98;
    ready_high[1] = 0.98;
    for (int d = 0; d < 2; d++) link.d_fwd[d] = 8.0;
    traffic_on(0.5);
    cycles(200);

    // boundary lengths, all good
    foreach (link.p_four[d]) begin
      int lengths [4] = '{8, 124, 125, 252};
      foreach (lengths[k]) begin
        it = new(ITEM_DATA);
        it.nwords = (lengths[k] <= 124) ? 2 : 4;
        it.length = lengths[k];
        link.push_item(d, it);
      end
      it = new(ITEM_DATA);
      it.reserved = 14'h2A5B;
      link.push_item(d, it);
    end

    // a single-bit error in every byte position of both frame sizes
    for (int nw = 2; nw <= 4; nw += 2) begin
      for (int b = 0; b < 64 * nw; b++) begin
        it = new(ITEM_DATA);
        it.nwords = nw;
        it.vl = b % 4;
        it.hit = HIT_BEFORE;
        it.hit_byte = b;
        link.push_item(b % 2, it);
        while (!link.idle_queued(b % 2)) cycles(2);
        cycles(10);
      end
    end
    $display("errors: single-bit errors done at %0t", $realtime);

    // err on every word and lane half
    for (int nw = 2; nw <= 4; nw += 2) begin
      for (int w = 0; w < nw; w++) begin
        for (int l = 0; l < 2; l++) begin
          it = new(ITEM_DATA);
          it.nwords = nw;
          it.hit = HIT_BEFORE;
          it.err_word = w;
          it.err_lane = l;
          link.push_item(1, it);
          cycles(12);
        end
      end
    end

    // malformed frames that the far end never takes
    begin
      int bad_len [6] = '{0, 7, 125, 200, 253, 255};
      foreach (bad_len[k]) begin
        it = new(ITEM_JUNK);
        it.nwords = 2;
        it.length = bad_len[k];
        link.push_item(0, it);
      end
    end
    begin
      int bad_len4 [4] = '{8, 124, 253, 255};
      foreach (bad_len4[k]) begin
        it = new(ITEM_JUNK);
        it.nwords = 4;
        it.length = bad_len4[k];
        link.push_item(1, it);
      end
    end
    for (int ft = 2; ft <= 3; ft++) begin
      it = new(ITEM_JUNK);
      it.ftype = ft;
      link.push_item(0, it);
    end
    it = new(ITEM_JUNK);
    it.ack_kind = 3;
    link.push_item(1, it);
    for (int nw = 1; nw <= 3; nw += 2) begin
      it = new(ITEM_JUNK);
      it.nwords = nw;
      it.length = 100;
      link.push_item(0, it);
      it = new(ITEM_JUNK);
      it.nwords = nw;
      it.length = 100;
      link.push_item(1, it);
    end

    // lane halves that disagree on sof or eof, on the first, a middle and the last word
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 4; k++) begin
        it = new(ITEM_JUNK);
        it.nwords = 4;
        it.ftype = 0;
        it.delim_word = k;
        it.delim_flip = (k < 2) ? 2'b01 : 2'b10;
        link.push_item(d, it);
      end
    end
    cycles(300);

    // a window overflow: stall A's output with acknowledgements flowing
    stall_then_drain(2'b01, 700);
    wait_frames(1600, 30000.0);
    check_quiet_point("end");
  endtask

  // Stall the outputs in mask for n cycles under full traffic, then hold new data until they drain
  task automatic stall_then_drain(logic [1:0] mask, int n);
    real t0;
    for (int d = 0; d < 2; d++) if (mask[d]) ready_mode[d] = READY_LOW;
    cycles(n);
    for (int d = 0; d < 2; d++) begin
      link.traffic[d] = 0;
      link.drain[d] = 1;
      ready_mode[d] = READY_MOSTLY;
    end
    t0 = $realtime;
    cycles(50);
    while ((idle_cycles[0] < 40 || idle_cycles[1] < 40 || !link.quiet()) && $realtime - t0 < 20000.0) cycles(16);
    if (idle_cycles[0] < 40 || idle_cycles[1] < 40) fail("outputs did not drain after a stall");
    for (int d = 0; d < 2; d++) begin
      link.drain[d] = 0;
      link.traffic[d] = 1;
    end
  endtask

  task automatic run_stall();
    int overflows;
    logic [31:0] value;
    logic [1:0] resp;
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.98;
    ready_high[1] = 0.98;
    traffic_on(0.5);
    cycles(300);

    // A stalled past the window, then B, then both
    stall_then_drain(2'b01, 600);
    cycles(300);
    stall_then_drain(2'b10, 500);
    cycles(300);
    stall_then_drain(2'b11, 400);
    wait_frames(link.sent_frames[0] + 300, 30000.0);
    check_quiet_point("end");

    // the case must have overflowed the windows
    overflows = 0;
    for (int d = 0; d < 2; d++) begin
      axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_OVERFLOWS), value, resp);
      overflows += value;
    end
    if (overflows == 0) fail("stall run: no window overflow, R1 not exercised");
  endtask

  task automatic settle(int frames);
    int n0;
    n0 = link.sent_frames[0];
    wait_frames(n0 + frames, 20000.0);
  endtask

  // Core reset, then an AXI access, trace ready and a lane frame in the first cycle after it
  task automatic core_reset_first_cycle(real len, bit lanes_too);
    int mode0;
    int mode1;
    mode0 = ready_mode[0];
    mode1 = ready_mode[1];
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;
    core_reset(len, lanes_too);
    for (int d = 0; d < 2; d++) link.hold_until[d] = rst_release_t + 5.0 * LANE_NS + 0.01;
    push_first_control();
    fork
      first_access_after_reset();
      begin
        @(posedge core_clk);
        ready_mode[0] = READY_HIGH;
        ready_mode[1] = READY_HIGH;
        cycles(12);
        ready_mode[0] = mode0;
        ready_mode[1] = mode1;
      end
    join
  endtask

  // Wait for a write or a read to be taken, sampled late in each cfg_clk cycle
  task automatic await_axi(bit read);
    bit taken;
    taken = 0;
    for (int i = 0; i < 20 && !taken; i++) begin
      #(cfg_sample);
      taken = read ? (s_axi_arready === 1'b1) : (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
      @(posedge cfg_clk_out);
      #0.1;
    end
    if (!taken) fail($sformatf("axi %s before a core reset never taken", read ? "read" : "write"));
  endtask

  // A core reset with transfers open at the fall of core_rst_n. With read_open a
  // read response is waiting and the write readies are high; otherwise a write
  // response is waiting and arready is high. A CTRL write and a CTRL read stay
  // offered through the reset, and both response readies rise inside it. The
  // slave must take nothing until its reset ends and then take both at the
  // fourth restarted edge, the first at which its readies can be high.
  task automatic core_reset_axi_open(real len, bit read_open);
    int write_edge;
    int read_edge;
    int bresp_edge;
    int rresp_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic [3:0] seen;
    real write_t;
    string name;
    name = read_open ? "core reset with a read response waiting" : "core reset with a write response waiting";

    // leave a response waiting for its ready
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (read_open) begin
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
      await_axi(1);
      s_axi_arvalid = 1'b0;
    end else begin
      s_axi_awaddr = REG_ID;
      s_axi_wdata = 32'h0;
      s_axi_wstrb = 4'b1111;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      await_axi(0);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    cycles(4);

    // offer a CTRL write and read
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'b0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = REG_CTRL;
    s_axi_arvalid = 1'b1;

    // with no write response waiting, the write readies rise a cycle later
    if (read_open) begin
      @(posedge cfg_clk_out);
      #0.1;
    end
    if (read_open && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_rvalid !== 1'b1)) begin
      fail($sformatf("%s: awready, wready and rvalid not high before the reset", name));
    end
    if (!read_open && (s_axi_arready !== 1'b1 || s_axi_bvalid !== 1'b1)) begin
      fail($sformatf("%s: arready and bvalid not high before the reset", name));
    end
    $display("%0t: %s: ready %b%b%b valid %b%b at the fall of core_rst_n", $realtime, name, s_axi_awready, s_axi_wready,
             s_axi_arready, s_axi_bvalid, s_axi_rvalid);

    // fall before the next edge, which would take the transfer
    #0.1;
    fork
      core_reset(len, 0);
      begin
        #1.0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    join
    for (int d = 0; d < 2; d++) link.hold_until[d] = rst_release_t + 5.0 * LANE_NS + 0.01;

    // note each handshake at its restarted edge
    write_edge = 0;
    read_edge = 0;
    bresp_edge = 0;
    rresp_edge = 0;
    write_t = 0.0;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = '0;
    while (cfg_edges_since_restart < 12 && (bresp_edge == 0 || rresp_edge == 0)) begin
      @(posedge cfg_clk_out);
      #0.1;
      seen = axi_handshake;
      if (seen[0] && write_edge == 0) begin
        write_edge = cfg_edges_since_restart;
        write_t = $realtime - 0.1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (seen[2] && read_edge == 0) begin
        read_edge = cfg_edges_since_restart;
        s_axi_arvalid = 1'b0;
      end
      if (seen[1] && write_edge != 0 && bresp_edge == 0) bresp_edge = cfg_edges_since_restart;
      if (seen[3] && read_edge != 0 && rresp_edge == 0) rresp_edge = cfg_edges_since_restart;
      if (s_axi_bvalid === 1'b1) bresp = s_axi_bresp;
      if (s_axi_rvalid === 1'b1) begin
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    $display("%0t: %s: write taken at restart edge %0d, read at %0d, responses at %0d and %0d", $realtime, name, write_edge,
             read_edge, bresp_edge, rresp_edge);
    if (write_edge != 4 || read_edge != 4) fail($sformatf("%s: held write and read taken at restart edges %0d and %0d, expected 4", name, write_edge, read_edge));
    if (bresp_edge != 5 || rresp_edge != 5) fail($sformatf("%s: responses at restart edges %0d and %0d, expected 5", name, bresp_edge, rresp_edge));
    if (bresp !== 2'b00 || rresp !== 2'b00) fail($sformatf("%s: CTRL write response %0d, read response %0d", name, bresp, rresp));
    if (write_edge == read_edge && rdata[1:0] !== 2'b00) fail($sformatf("%s: CTRL read in the write's cycle gave %h, expected the reset value", name, rdata));
    if (write_edge != 0) begin
      aw_taken_t = write_t;
      note_ctrl(2'b11);
    end
    cycles(40);
  endtask

  task automatic run_resets();
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.97;
    ready_high[1] = 0.97;
    traffic_on(0.5);
    wait_frames(150, 5000.0);

    // core reset alone, long, then at the minimum length, with transfers open across each
    core_reset_first_cycle(30.0 * period_ns, 0);
    settle(100);
    core_reset_axi_open(30.0 * period_ns, 1);
    settle(60);
    core_reset_axi_open(MIN_RESET_NS, 0);
    settle(60);

    // core reset at the minimum length, in each core cycle of a lane word's crossing
    for (int k = 0; k < 6; k++) begin
      int which;
      which = bench_rng.below(4);
      case (which)
        0: @(posedge lclk[0]);
        1: @(posedge lclk[1]);
        2: @(posedge lclk[2]);
        default: @(posedge lclk[3]);
      endcase
      #(real'(k) * period_ns + 0.05);
      core_reset_first_cycle(MIN_RESET_NS, 0);
      settle(60);
    end

    // each lane reset alone at the minimum length, and long
    for (int l = 0; l < 4; l++) begin
      lane_reset(l, MIN_RESET_NS, 1);
      settle(60);
      lane_reset(l, 25.0 * LANE_NS, 1);
      settle(60);
    end

    // lane resets together, then every reset together
    fork
      lane_reset(0, MIN_RESET_NS, 1);
      lane_reset(1, MIN_RESET_NS, 1, 0);
      lane_reset(2, MIN_RESET_NS, 1);
      lane_reset(3, MIN_RESET_NS, 1, 0);
    join
    settle(60);
    for (int d = 0; d < 2; d++) mark_lane_reset(d, $realtime, $realtime + MIN_RESET_NS);
    core_reset_first_cycle(MIN_RESET_NS, 1);
    settle(120);
    check_quiet_point("end");
  endtask

  // A control frame as the first lane word that the lanes can take after reset
  function automatic void push_first_control();
    item_c it;
    for (int d = 0; d < 2; d++) begin
      it = new(ITEM_CONTROL);
      it.ack_kind = ACK_NONE;
      link.items[d].push_front(it);
    end
  endfunction

  task automatic run_axi();
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic [1:0] wresp;
    int unmapped [8] = '{12'h010, 12'h0FC, 12'h138, 12'h13C, 12'h178, 12'h17C, 12'h400, 12'hFFC};
    item_c it;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;

    // registers after reset
    expect_read(REG_ID, 32'h4C4C5254, 32'hFFFFFFFF, 2'b00, "ID");
    expect_read(REG_ID + 12'h1, 32'h4C4C5254, 32'hFFFFFFFF, 2'b00, "ID, low address bits ignored");
    expect_read(REG_ID + 12'h3, 32'h4C4C5254, 32'hFFFFFFFF, 2'b00, "ID, low address bits ignored");
    expect_read(REG_CTRL, 32'h0, 32'h3, 2'b00, "CTRL reset value");
    expect_read(REG_CLEAR, 32'h0, 32'hFFFFFFFF, 2'b00, "CLEAR reads zero");
    expect_read(REG_STATUS, 32'h0000FF00, 32'hFFFFFF0F, 2'b00, "STATUS after reset");
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_read(REG_A_BASE + 12'(4 * i), 32'h0, 32'hFFFFFFFF, 2'b00, {"A_", counter_names[i], " after reset"});
      expect_read(REG_B_BASE + 12'(4 * i), 32'h0, 32'hFFFFFFFF, 2'b00, {"B_", counter_names[i], " after reset"});
    end
    foreach (unmapped[k]) begin
      expect_read(12'(unmapped[k]), 32'h0, 32'hFFFFFFFF, 2'b10, "unmapped read");
      expect_write(12'(unmapped[k]), 32'hFFFFFFFF, 4'b1111, 2'b10, "unmapped write");
    end

    // read-only registers ignore writes
    expect_write(REG_ID, 32'h0, 4'b1111, 2'b00, "ID write");
    expect_read(REG_ID, 32'h4C4C5254, 32'hFFFFFFFF, 2'b00, "ID after write");
    expect_write(REG_STATUS, 32'hFFFFFFFF, 4'b1111, 2'b00, "STATUS write");
    expect_write(REG_A_BASE, 32'h12345678, 4'b1111, 2'b00, "counter write");
    expect_read(REG_A_BASE, 32'h0, 32'hFFFFFFFF, 2'b00, "counter after write");

    // byte enables
    expect_write(REG_CTRL, 32'h3, 4'b0000, 2'b00, "CTRL write without strobes");
    expect_read(REG_CTRL, 32'h0, 32'h3, 2'b00, "CTRL unchanged without strobes");
    expect_write(REG_CTRL, 32'hFFFFFF00, 4'b1110, 2'b00, "CTRL upper bytes");
    expect_read(REG_CTRL, 32'h0, 32'h3, 2'b00, "CTRL byte 0 unchanged");

    // a write and a read of one address in the same cycle
    fork
      axi_write(REG_CTRL, 32'h3, 4'b0001, wresp);
      axi_read(REG_CTRL, rdata, rresp);
    join
    if (aw_taken_edge == ar_taken_edge) begin
      if (rdata[1:0] !== 2'b00) fail($sformatf("CTRL read in the write's cycle gave %h, expected the old value", rdata));
    end else begin
      $display("NOTE write and read of CTRL were taken in different cycles");
    end
    note_ctrl(2'b11);
    expect_read(REG_CTRL, 32'h3, 32'h3, 2'b00, "CTRL enabled");

    // held responses
    axi_write(REG_CTRL, 32'h3, 4'b0001, wresp, 6);
    if (wresp !== 2'b00) fail("CTRL write with late bready");
    axi_read(REG_ID, rdata, rresp, 6);
    if (rdata !== 32'h4C4C5254) fail("ID read with late rready");

    // traffic, status and back-to-back counter events
    traffic_on(0.5);
    wait_frames(120, 5000.0);
    check_quiet_point("traffic");

    // replays every two lane cycles on A, control frames on B
    begin
      int v;
      v = 1;
      it = new(ITEM_RESEND);
      it.vl = v;
      it.seq = link.next_seq[0][v] - 12'd20;
      it.count = 20;
      for (int r = 0; r < 10; r++) begin
        item_c copy;
        copy = new(ITEM_RESEND);
        copy.vl = v;
        copy.seq = it.seq;
        copy.count = 20;
        link.push_item(0, copy);
      end
      for (int r = 0; r < 200; r++) begin
        item_c c;
        c = new(ITEM_CONTROL);
        c.ack_kind = ACK_NONE;
        link.push_item(1, c);
      end
    end
    while (!link.idle_queued(0) || !link.idle_queued(1)) cycles(16);
    check_quiet_point("bursts");

    // clear each direction in turn
    clear_counters(2'b01);
    cycles(40);
    expect_read(REG_A_BASE + 12'(4 * CNT_CONTROL), 32'h0, 32'hFFFFFFFF, 2'b00, "A cleared");
    clear_counters(2'b10);
    cycles(40);
    expect_read(REG_B_BASE + 12'(4 * CNT_CONTROL), 32'h0, 32'hFFFFFFFF, 2'b00, "B cleared");

    // the core cycle of a clear against an emitted frame
    clear_against_emit(0, -1, -1);
    clear_against_emit(0, 2, -1);
    clear_against_emit(0, 0, 0);
    clear_against_emit(0, 1, 2);
    clear_against_emit(1, 0, -1);
    clear_against_emit(1, 1, -1);
    check_quiet_point("clears");

    // lane reset seen in STATUS
    traffic_on(0.5);
    cycles(100);
    fork
      lane_reset(1, 40.0 * LANE_NS, 1);
      begin
        cycles(20);
        axi_read(REG_STATUS, value, resp);
        if (value[3:0] !== 4'b0010) fail($sformatf("STATUS lane reset bits %b while a1 is held", value[3:0]));
        if (value[4] !== 1'b0) fail("STATUS shows A aligned while a1 is held in reset");
      end
    join
    cycles(100);
    wait_frames(link.sent_frames[0] + 100, 5000.0);
    check_quiet_point("end");
    reset_release_timing();
  endtask

  // A CLEAR write taken at cfg_clk edge W against a frame whose last word leaves at core
  // edge W + offset: the clear wins at W and earlier, the frame counts from W + 1 on.
  // read_edge 0 also reads EMITTED at W, read_edge 2 at the next cfg_clk edge.
  task automatic clear_against_emit(int d, int offset, int read_edge);
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] count_before;
    logic [31:0] read_value;
    bit seen;
    real w_edge;
    real e0;
    logic [11:0] counter;
    string name;
    name = $sformatf("clear of %s against a last word %0d core edges from the write", d ? "B" : "A", offset);
    counter = (d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_EMITTED);
    axi_read(counter, count_before, resp);

    // one frame offered and held
    ready_mode[d] = READY_MANUAL;
    trc_ready[d] = 1'b0;
    for (int k = 0; k < 2; k++) link.drain[k] = 1;
    case_data(d, 0, HIT_NONE, 2);
    seen = 0;
    for (int i = 0; i < 2000 && !seen; i++) begin
      cycles(1);
      seen = trc_valid[d] === 1'b1;
    end
    if (!seen) fail($sformatf("%s: no frame offered", name));
    while (!link.quiet()) cycles(8);
    cycles(20);

    // Raise the valids after edge E0; the readies follow two core edges later, and the
    // write is taken at W, four core edges after E0
    @(posedge cfg_clk_out);
    e0 = $realtime;
    w_edge = e0 + 4.0 * 2.0 * core_half;
    #0.1;
    s_axi_awaddr = REG_CLEAR;
    s_axi_wdata = 32'(1 << d);
    s_axi_wstrb = 4'b0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    fork
      begin
        // ready high for the two cycles that end at W + offset - 1 and W + offset
        for (int n = 1; n <= 4 + offset + 1; n++) begin
          @(posedge core_clk);
          #0.1;
          if (n == 4 + offset - 2) trc_ready[d] = 1'b1;
          if (n == 4 + offset) trc_ready[d] = 1'b0;
        end
      end
      begin
        @(posedge cfg_clk_out);
        #0.1;
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("%s: readies not high one cfg_clk cycle after the valids", name));
        if (read_edge == 0) begin
          s_axi_araddr = counter;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b0;
        end
        @(posedge cfg_clk_out);
        if ($realtime - w_edge > 0.01 || w_edge - $realtime > 0.01) fail($sformatf("%s: write edge at %0.3f, planned %0.3f", name, $realtime, w_edge));
        aw_taken_t = $realtime;
        #0.1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        if (read_edge == 0) begin
          s_axi_arvalid = 1'b0;
          if (s_axi_rvalid !== 1'b1) fail($sformatf("%s: read at the write's edge not taken", name));
          read_value = s_axi_rdata;
          s_axi_rready = 1'b1;
        end
        if (read_edge == 2) begin
          s_axi_araddr = counter;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b0;
          @(posedge cfg_clk_out);
          #0.1;
          s_axi_arvalid = 1'b0;
          if (s_axi_rvalid !== 1'b1) fail($sformatf("%s: read at the next edge not taken", name));
          read_value = s_axi_rdata;
          s_axi_rready = 1'b1;
        end
        @(posedge cfg_clk_out);
        #0.1;
        s_axi_rready = 1'b0;
        while (s_axi_bvalid === 1'b1) begin
          @(posedge cfg_clk_out);
          #0.1;
        end
        s_axi_bready = 1'b0;
      end
    join
    model.add_clear(d, enable_lo(w_edge), w_edge + 8.0 * period_ns, w_edge);
    cycles(40);
    if (last_eof_t[d] - (w_edge + real'(offset) * 2.0 * core_half) > 0.01 ||
        (w_edge + real'(offset) * 2.0 * core_half) - last_eof_t[d] > 0.01) begin
      fail($sformatf("%s: last word left at %0.3f, planned %0.3f", name, last_eof_t[d], w_edge + real'(offset) * 2.0 * core_half));
    end
    if (read_edge == 0 && read_value !== count_before) fail($sformatf("%s: read at the write's edge gave %0d, expected %0d from before the clear", name, read_value, count_before));
    if (read_edge == 2 && read_value !== 32'd0) fail($sformatf("%s: read at the next cfg_clk edge gave %0d, expected 0", name, read_value));
    axi_read(counter, value, resp);
    if (value !== ((offset >= 1) ? 32'd1 : 32'd0)) begin
      fail($sformatf("%s: %s_EMITTED = %0d, expected %0d", name, d ? "B" : "A", value, (offset >= 1) ? 1 : 0));
    end
    $display("%s: %s_EMITTED = %0d", name, d ? "B" : "A", value);
    for (int k = 0; k < 2; k++) link.drain[k] = 0;
    ready_mode[d] = READY_HIGH;
  endtask

  // Release the core reset just after a core edge and find the edge at which arready rises
  task automatic reset_release_timing();
    int ar_edge;
    int cfg_edge;
    logic ar_prev;
    logic cfg_prev;
    @(posedge core_clk);
    #0.1;
    core_reset(8.0 * 2.0 * core_half, 0);
    ar_prev = s_axi_arready;
    cfg_prev = cfg_clk_out;
    ar_edge = -1;
    cfg_edge = -1;

    // the cfg_clk domain leaves reset six core edges after the pin, so arready rises at the next cfg_clk edge
    for (int n = 1; n <= 24 && ar_edge < 0; n++) begin
      @(posedge core_clk);
      #(0.5 * core_half);
      if (cfg_clk_out === 1'b1 && cfg_prev === 1'b0 && n > 6 && cfg_edge < 0) cfg_edge = n;
      if (s_axi_arready === 1'b1 && ar_prev !== 1'b1) ar_edge = n;
      ar_prev = s_axi_arready;
      cfg_prev = cfg_clk_out;
    end
    $display("reset release: arready rises at core edge %0d after the pin, first cfg_clk edge after edge 6 is %0d",
             ar_edge, cfg_edge);
    if (ar_edge < 0 || ar_edge != cfg_edge) begin
      fail($sformatf("reset release: arready rose at core edge %0d after the pin, expected %0d", ar_edge, cfg_edge));
    end
    first_access_after_reset();
    cycles(40);
  endtask

  task automatic run_deskew();
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.98;
    ready_high[1] = 0.98;

    // one lane cycle of skew: a1 behind a0, b0 behind b1
    link.skew(1, 1);
    link.skew(2, 1);
    traffic_on(0.5);
    wait_frames(700, 10000.0);
    drain(20000.0);
    link.skew(0, 2);
    link.skew(3, 2);
    cycles(20);
    traffic_on(0.5);
    wait_frames(1400, 10000.0);
    check_quiet_point("skew");

    // a single lane reset in mid-traffic
    clear_counters(2'b11);
    traffic_on(0.5);
    wait_frames(link.sent_frames[0] + 100, 5000.0);
    lane_reset(0, MIN_RESET_NS, 1);
    wait_frames(link.sent_frames[0] + 100, 5000.0);
    lane_reset(3, 10.0 * LANE_NS, 1);
    wait_frames(link.sent_frames[0] + 100, 5000.0);
    check_quiet_point("end");
  endtask

  task automatic run_tap_loss();
    item_c it;
    ready_mode[0] = READY_MOSTLY;
    ready_mode[1] = READY_MOSTLY;
    ready_high[0] = 0.98;
    ready_high[1] = 0.98;
    for (int d = 0; d < 2; d++) link.p_tap[d] = 0.02;
    traffic_on(0.5);
    wait_frames(400, 10000.0);

    // a word lost on one lane of the tap only
    for (int k = 0; k < 4; k++) begin
      it = new(ITEM_DATA);
      it.nwords = 4;
      it.drop_lane = k % 2;
      it.drop_word = 1 + k % 3;
      it.fates = FATE_VANISH | FATE_BAD;
      link.push_item(k / 2, it);
      link.disrupt(1 << (k / 2), $realtime, $realtime + 24.0 * LANE_NS, FATE_VANISH | FATE_BAD | FATE_GOOD);
      model.add_contrib(k / 2, CNT_BREAK0 + k % 2, $realtime, $realtime + 40.0, 1, 1);
      model.add_contrib(k / 2, CNT_DESKEW, $realtime, $realtime + 40.0, 1, 1);
      wait_frames(link.sent_frames[0] + 80, 5000.0);
    end
    wait_frames(1300, 20000.0);
    check_quiet_point("end");
  endtask

  task automatic run_review();
    item_c it;
    logic [31:0] value;
    logic [1:0] resp;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    traffic_on(0.5);
    wait_frames(100, 5000.0);

    // NACK ahead of the window: n lost on the tap, n+1 lost at the far end
    for (int k = 0; k < 6; k++) begin
      it = new(ITEM_DATA);
      it.vl = k % 4;
      it.hit = HIT_TAP;
      link.push_item(k % 2, it);
      it = new(ITEM_DATA);
      it.vl = k % 4;
      it.hit = HIT_AFTER;
      link.push_item(k % 2, it);
      wait_frames(link.sent_frames[0] + 40, 5000.0);
    end

    // stale NACK and stale ACK behind the ACK point
    for (int k = 0; k < 4; k++) begin
      it = new(ITEM_CONTROL);
      it.ack_kind = (k % 2) ? ACK_ACK : ACK_NACK;
      it.ack_vl = k;
      it.ack_seq = int'(link.base_seq[1][k] - 12'd10);
      link.push_item(0, it);
      it = new(ITEM_DATA);
      it.ack_kind = (k % 2) ? ACK_NACK : ACK_ACK;
      it.ack_vl = k;
      it.ack_seq = int'(link.base_seq[0][k] - 12'd12);
      link.push_item(1, it);
      cycles(30);
    end
    wait_frames(link.sent_frames[0] + 40, 5000.0);

    // a lost lane sees a replay of frames older than its latest ACK
    for (int d = 0; d < 2; d++) begin
      int v;
      v = 3 - d;
      it = new(ITEM_DATA);
      it.vl = v;
      it.hit = HIT_TAP;
      link.push_item(d, it);
      while (!link.idle_queued(d)) cycles(2);
      link.vl_mask[d] = 4'hF & ~(4'h1 << v);
      cycles(200);
      it = new(ITEM_RESEND);
      it.vl = v;
      it.seq = link.next_seq[d][v] - 12'd6;
      it.count = 6;
      link.push_item(d, it);
      while (!link.idle_queued(d)) cycles(2);
      cycles(60);
      link.vl_mask[d] = 4'hF;
      wait_frames(link.sent_frames[0] + 40, 5000.0);
    end
    check_quiet_point("cases");

    // a burst on one lane right after all four windows are released
    clear_counters(2'b11);
    for (int v = 0; v < 4; v++) link.hold_ack[0][v] = 1;
    link.d_rto = 1.0e6;
    link.window[0] = 26;
    link.p_four[0] = 0.5;
    traffic_on(0.5);
    begin
      bit full;
      full = 0;
      for (int i = 0; i < 400 && !full; i++) begin
        cycles(16);
        full = 1;
        for (int v = 0; v < 4; v++) if (seq_dist(link.next_seq[0][v], link.base_seq[0][v]) < 26) full = 0;
      end
      if (!full) fail("burst case: windows did not fill");
    end
    link.vl_mask[0] = 4'h8;
    link.p_four[0] = 1.0;
    link.window[0] = 31;
    for (int v = 0; v < 4; v++) link.hold_ack[0][v] = 0;
    wait_frames_dir(0, link.sent_frames[0] + 90, 5000.0);
    link.vl_mask[0] = 4'hF;
    link.window[0] = 24;
    check_quiet_point("burst");
    axi_read(REG_A_BASE + 12'(4 * CNT_OVERFLOWS), value, resp);
    if (value != 0) fail($sformatf("burst after release of all four windows overflowed %0d times with ready high", value));
    skip_every_slot();
  endtask

  // Skip every slot of every virtual lane once as empty: n lost on the tap, NACK of n+1 ahead of the window
  task automatic skip_every_slot();
    item_c it;
    logic [31:0] value;
    logic [1:0] resp;
    $display("%0t: every slot skipped once as empty", $realtime);
    clear_counters(2'b11);
    cycles(40);
    for (int d = 0; d < 2; d++) begin
      link.traffic[d] = 0;
      link.drain[d] = 1;
    end

    // step each lane by three sequence numbers a round, so 32 rounds reach every slot
    for (int r = 0; r < 32; r++) begin
      for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) link.hold_ack[d][v] = 1;
      for (int i = 0; i < 3; i++) begin
        for (int d = 0; d < 2; d++) begin
          for (int v = 0; v < 4; v++) begin
            it = new(ITEM_DATA);
            it.vl = v;
            it.nwords = 2;
            it.hit = (i == 0) ? HIT_TAP : (i == 1) ? HIT_AFTER : HIT_NONE;
            link.push_item(d, it);
          end
        end
      end
      while (!link.idle_queued(0) || !link.idle_queued(1)) cycles(4);
      cycles(120);
      for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) link.hold_ack[d][v] = 0;
      cycles(60);
    end
    check_quiet_point("every slot skipped");

    // each round skips exactly one sequence number per lane, and the lanes keep their places
    for (int d = 0; d < 2; d++) begin
      axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_SKIPPED), value, resp);
      if (value != 128) fail($sformatf("every slot skipped: %s_SKIPPED = %0d, expected 128", d ? "B" : "A", value));
    end
    axi_read(REG_STATUS, value, resp);
    if (value[15:8] !== 8'h00) fail($sformatf("every slot skipped: STATUS lost bits %b", value[15:8]));
  endtask

  // ---------------------------------------------------------------- model-check cases

  always @(posedge core_clk) core_cycle++;

  // Every emitted data frame of the model run keeps one distance from the lane pins
  function automatic void check_pin_offset(int d, obs_t o);
    int key;
    longint offset;
    if (o.words[0][1:0] != 2'd0) return;
    key = frame_key(o.vl, o.words[0][15:4]);
    if (!lane_first_ts[d].exists(key)) return;
    offset = longint'(o.timestamp) - lane_first_ts[d][key];
    if (pin_offset[d] < 0) begin
      pin_offset[d] = offset;
      $display("calibration: %s frames are joined %0d core cycles after their first lane word", d ? "B" : "A", offset);
    end else if (offset != pin_offset[d]) begin
      fail($sformatf("model run: %s vl %0d seq %0d joined %0d cycles after the lane pins, calibrated %0d", d ? "B" : "A",
                     o.vl, o.words[0][15:4], offset, pin_offset[d]));
    end
  endfunction

  // Cycles between the aligner joins of two emitted frames of (d, v)
  function automatic longint join_distance(int d, int v, logic [11:0] first, logic [11:0] second);
    int k0;
    int k1;
    k0 = frame_key(v, first);
    k1 = frame_key(v, second);
    if (!lane_first_ts[d].exists(k0) || !lane_first_ts[d].exists(k1)) return -1;
    return lane_first_ts[d][k1] - lane_first_ts[d][k0];
  endfunction

  // Fail a case whose frames did not reach the lane pins at the planned distance
  function automatic void need_distance(string name, int v, logic [11:0] first, logic [11:0] second, longint want);
    longint got;
    got = join_distance(0, v, first, second);
    if (got != want) fail($sformatf("%s: %0d follows %0d by %0d lane cycles, case needs %0d", name, second, first, got, want));
    else $display("%s: %0d follows %0d by %0d cycles at the lane pins", name, second, first, got);
  endfunction

  task automatic case_data(int d, int v, int hit, int nwords);
    item_c it;
    it = new(ITEM_DATA);
    it.vl = v;
    it.nwords = nwords;
    it.hit = hit;
    it.ack_kind = ACK_NONE;
    link.push_item(d, it);
  endtask

  // Retry field for tracker d, carried by a control frame of the other direction
  task automatic case_retry(int d, int kind, int v, logic [11:0] s);
    item_c it;
    it = new(ITEM_CONTROL);
    it.ack_kind = kind;
    it.ack_vl = v;
    it.ack_seq = int'(s);
    link.push_item(1 - d, it);
  endtask

  task automatic case_idle(int d, int n);
    item_c it;
    if (n <= 0) return;
    it = new(ITEM_IDLE);
    it.count = n;
    link.push_item(d, it);
  endtask

  task automatic case_resend(int d, int v, logic [11:0] s, int hit);
    item_c it;
    it = new(ITEM_RESEND);
    it.vl = v;
    it.seq = s;
    it.hit = hit;
    link.push_item(d, it);
  endtask

  task automatic case_wait();
    while (!link.idle_queued(0) || !link.idle_queued(1)) cycles(1);
    cycles(40);
  endtask

  // Both far ends of (d, v) continue at sequence s
  function automatic void case_sequence(int d, int v, logic [11:0] s);
    link.next_seq[d][v] = s;
    link.base_seq[d][v] = s;
    link.expected[d][v] = s;
  endfunction

  // Core reset before a case, so that every lane starts with E, A and O at zero, lost, rv clear
  task automatic case_start(string name);
    $display("%0t: case %s", $realtime, name);
    core_reset(30.0 * period_ns, 0);
    for (int d = 0; d < 2; d++) link.hold_until[d] = rst_release_t + 5.0 * LANE_NS + 0.01;
    first_access_after_reset();
    cycles(60);
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) emitted_seq[d][v].delete();
    end
  endtask

  // Compare the counters of direction d, the lane's emitted frames and its lost bit with the case's outcome
  task automatic case_check(string name, int d, int v, int expect_lo [NUM_COUNTERS], int expect_hi [NUM_COUNTERS],
                            int expect_seq [$], bit expect_lost);
    logic [31:0] value;
    logic [1:0] resp;
    string got;
    string want;
    cycles(100);
    while (idle_cycles[0] < 60 || idle_cycles[1] < 60) cycles(8);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (expect_lo[i] < 0) continue;
      axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * i), value, resp);
      if (longint'(value) < expect_lo[i] || longint'(value) > expect_hi[i]) begin
        fail($sformatf("%s: %s_%s = %0d, case expects %0d..%0d", name, d ? "B" : "A", counter_names[i], value,
                       expect_lo[i], expect_hi[i]));
      end
      $display("  %s %s_%-14s %8d   case %0d..%0d", name, d ? "B" : "A", counter_names[i], value, expect_lo[i],
               expect_hi[i]);
    end
    got = "";
    want = "";
    foreach (emitted_seq[d][v][i]) got = {got, $sformatf(" %0d", emitted_seq[d][v][i])};
    foreach (expect_seq[i]) want = {want, $sformatf(" %0d", expect_seq[i])};
    if (got != want) fail($sformatf("%s: %s vl %0d emitted seq [%s ], case expects [%s ]", name, d ? "B" : "A", v, got, want));
    axi_read(REG_STATUS, value, resp);
    if (value[8 + 4 * d + v] !== expect_lost) begin
      fail($sformatf("%s: STATUS lost bit of %s vl %0d is %b, case expects %0d", name, d ? "B" : "A", v,
                     value[8 + 4 * d + v], expect_lost));
    end
    check_counters(name);
  endtask

  // counter expectations: -1 leaves a counter to the reference model
  function automatic void case_expect(ref int lo [NUM_COUNTERS], ref int hi [NUM_COUNTERS], input int counter,
                                      input int low, input int high = -1);
    lo[counter] = low;
    hi[counter] = (high < 0) ? low : high;
  endfunction

  function automatic void case_clear(ref int lo [NUM_COUNTERS], ref int hi [NUM_COUNTERS]);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      lo[i] = -1;
      hi[i] = -1;
    end
  endfunction

  int lo [NUM_COUNTERS];
  int hi [NUM_COUNTERS];
  // Cycles from a frame's first lane word to the lane reset that cuts it (the model run's timing)
  localparam int CUT_DELAY = 4;

  // M1: a repeated ACK below the floor of a lost lane is stale
  task automatic case_m1();
    int seqs [$];
    case_start("M1");
    case_sequence(0, 0, 12'd100);
    case_data(0, 0, HIT_TAP, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd100);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd100);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd99);
    case_wait();
    case_retry(0, ACK_NACK, 0, 12'd101);
    case_wait();
    case_resend(0, 0, 12'd100, HIT_NONE);
    case_wait();
    case_data(0, 0, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd101);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 1);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 1);
    case_expect(lo, hi, CNT_REPLAYS, 1);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{101};
    case_check("M1", 0, 0, lo, hi, seqs, 0);
  endtask

  // M2: a repeated NACK below the floor is stale and SKIPPED counts each frame once
  task automatic case_m2();
    int seqs [$];
    case_start("M2");
    case_sequence(0, 1, 12'd200);
    case_data(0, 1, HIT_AFTER, 2);
    case_wait();
    case_retry(0, ACK_NACK, 1, 12'd200);
    case_wait();
    case_resend(0, 1, 12'd200, HIT_TAP);
    case_wait();
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd201);
    case_wait();
    case_retry(0, ACK_NACK, 1, 12'd200);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd202);
    case_wait();
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd203);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 1);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 2);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 3);
    case_expect(lo, hi, CNT_REWINDS, 1);
    seqs = '{203};
    case_check("M2", 0, 1, lo, hi, seqs, 0);
  endtask

  // Calibrate where an ACK in B lands against the result of an A frame of nwords words
  int ack_edge [5];

  task automatic calibrate_ack(int nwords);
    int first;
    bit emitted;
    bit last;
    first = 99;
    last = 0;
    for (int offset = -4; offset <= 6; offset++) begin
      case_start($sformatf("calibration, ACK %0d slots after a %0d-word frame", offset, nwords));
      case_sequence(0, 2, 12'd700);
      case_idle(0, -offset);
      case_data(0, 2, HIT_NONE, nwords);
      case_idle(1, offset);
      case_retry(0, ACK_ACK, 2, 12'd700);
      case_wait();
      emitted = emitted_seq[0][2].size() != 0;
      if (emitted) $display("calibration: ACK %0d slots after a %0d-word frame releases it", offset, nwords);
      else $display("calibration: ACK %0d slots after a %0d-word frame acts before its result", offset, nwords);
      if (emitted && first == 99) first = offset;
      if (last && !emitted) fail($sformatf("calibration: ACK at %0d slots no longer releases a %0d-word frame", offset, nwords));
      last = emitted;
      case_retry(0, ACK_ACK, 2, 12'd700);
      case_wait();
    end
    if (first == 99 || first == -4) fail($sformatf("calibration: no release edge for %0d-word frames in -4..6 slots", nwords));
    ack_edge[nwords] = first - 1;
    $display("calibration: an ACK %0d slots after a %0d-word frame acts in the cycle of its result", ack_edge[nwords], nwords);
  endtask

  // Queue idle slots ahead of the first frames of A and of B so that B starts offset slots later
  task automatic case_offset(int offset);
    case_idle(0, -offset);
    case_idle(1, offset);
  endtask

  // M3: the frame right behind a resynchronization finds room
  task automatic case_m3();
    int seqs [$];
    case_start("M3");
    case_sequence(0, 2, 12'd300);
    case_data(0, 2, HIT_NONE, 2);
    case_data(0, 2, HIT_NONE, 2);
    case_wait();
    need_distance("M3", 2, 12'd300, 12'd301, 2);
    case_retry(0, ACK_ACK, 2, 12'd301);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{300, 301};
    case_check("M3", 0, 2, lo, hi, seqs, 0);
  endtask

  // M3 in direction B
  task automatic case_m3b();
    int seqs [$];
    longint got;
    case_start("M3 in B");
    case_sequence(1, 2, 12'd300);
    case_data(1, 2, HIT_NONE, 2);
    case_data(1, 2, HIT_NONE, 2);
    case_wait();
    got = join_distance(1, 2, 12'd300, 12'd301);
    if (got != 2) fail($sformatf("M3 in B: 301 follows 300 by %0d lane cycles, case needs 2", got));
    case_retry(1, ACK_ACK, 2, 12'd301);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{300, 301};
    case_check("M3 in B", 1, 2, lo, hi, seqs, 0);
  endtask

  // M4: a resynchronizing commit does not reload the header stage behind a queued write
  task automatic case_m4();
    int seqs [$];
    case_start("M4");
    case_sequence(0, 3, 12'd400);
    case_data(0, 3, HIT_NONE, 2);
    case_data(0, 3, HIT_NONE, 2);
    case_data(0, 3, HIT_NONE, 2);
    case_wait();
    need_distance("M4", 3, 12'd400, 12'd401, 2);
    need_distance("M4", 3, 12'd400, 12'd402, 4);
    case_retry(0, ACK_ACK, 3, 12'd402);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 3);
    case_expect(lo, hi, CNT_EMITTED, 3);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{400, 401, 402};
    case_check("M4", 0, 3, lo, hi, seqs, 0);
  endtask

  // M5: an overflow of a lost lane leaves its floor
  task automatic case_m5();
    int seqs [$];
    case_start("M5");
    case_sequence(0, 0, 12'd500);
    for (int i = 0; i < 32; i++) case_data(0, 0, HIT_NONE, 2);
    case_wait();

    // 532 finds the window full, NACK 500 acts two cycles before its result and ACK 505 in the cycle of it
    case_offset(ack_edge[4] - 2);
    case_data(0, 0, HIT_NONE, 4);
    case_retry(0, ACK_NACK, 0, 12'd500);
    case_retry(0, ACK_ACK, 0, 12'd505);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd505);
    case_wait();
    case_data(0, 0, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd533);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 33);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 1);
    case_expect(lo, hi, CNT_SKIPPED, 33);
    case_expect(lo, hi, CNT_REWINDS, 1);
    seqs = '{533};
    case_check("M5", 0, 0, lo, hi, seqs, 0);
  endtask

  // M6: a reload cancels the queued write whose slot a resynchronizing header takes
  task automatic case_m6();
    int seqs [$];
    item_c it;
    case_start("M6");
    case_sequence(0, 1, 12'd600);

    // ACK 600 acts in the cycle of 600's result, while 601 and 633 follow back to back
    case_offset(ack_edge[2]);
    case_data(0, 1, HIT_NONE, 2);
    case_data(0, 1, HIT_NONE, 2);
    case_retry(0, ACK_ACK, 1, 12'd600);
    // 602 to 632 are lost on the tap only, so 633 lands in the slot of 601
    it = new(ITEM_DATA);
    it.vl = 1;
    it.nwords = 4;
    it.ack_kind = ACK_NONE;
    it.use_seq = 1;
    it.seq = 12'd633;
    link.push_item(0, it);
    for (int i = 0; i < 2000 && link.expected[0][1] != 12'd602; i++) cycles(1);
    link.expected[0][1] = 12'd633;
    case_wait();
    need_distance("M6", 1, 12'd600, 12'd601, 2);
    need_distance("M6", 1, 12'd600, 12'd633, 4);

    // a stale ACK of 601 must release nothing
    case_retry(0, ACK_ACK, 1, 12'd601);
    case_wait();
    cycles(60);
    if (emitted_seq[0][1].size() != 0) fail($sformatf("M6: frame seq %0d emitted on a stale ACK of 601", emitted_seq[0][1][0]));
    case_retry(0, ACK_ACK, 1, 12'd633);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 1);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 1);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 32);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{633};
    case_check("M6", 0, 1, lo, hi, seqs, 0);
  endtask

  task automatic run_model();
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    for (int d = 0; d < 2; d++) link.spacing[d] = 0.0;
    case_m1();
    case_m2();
    calibrate_ack(2);
    calibrate_ack(4);
    case_m3();
    case_m3b();
    case_m4();
    case_m5();
    case_m6();
    case_enable(1);
    case_enable(0);
    for (int gap = 0; gap < 5; gap++) begin
      case_follow(gap, 2);
      case_follow(gap, 4);
    end
    case_m3_every_lane();
    case_nack_in_result();
    case_replay_behind_resync();
    case_overflow_nack();
    case_nack_ahead();
    case_nack_unsynced();
    case_deskew_overflow();
    case_ack_before_a();
    for (int shift = -1; shift <= 1; shift++) case_reload_at_result(shift);
    case_lane_reset_cut(0, 2'b01);
    case_lane_reset_cut(0, 2'b10);
    case_lane_reset_cut(1, 2'b11);
    case_reset_offer();
    case_reserved();
    case_delimiters();
    case_test_mode();
  endtask

  // A replay commits between the header of a resynchronizing frame and the header of the frame behind it
  task automatic case_follow(int gap, int nwords);
    int seqs [$];
    string name;
    item_c it;
    name = $sformatf("follow, gap %0d after a %0d-word replay", gap, nwords);
    case_start(name);

    // floor at 100 with rv set, then replay 50, gap, resynchronizing 100 and 101 back to back
    case_sequence(0, 2, 12'd100);
    case_retry(0, ACK_ACK, 2, 12'd99);
    case_wait();
    for (int i = 0; i < 2; i++) begin
      it = new(ITEM_DATA);
      it.vl = 2;
      it.nwords = i ? 2 : nwords;
      it.ack_kind = ACK_NONE;
      it.use_seq = 1;
      it.seq = i ? 12'd100 : 12'd50;
      link.push_item(0, it);
      if (i == 0) case_idle(0, gap);
    end
    case_data(0, 2, HIT_NONE, 2);
    case_wait();
    need_distance(name, 2, 12'd50, 12'd100, nwords + gap);
    need_distance(name, 2, 12'd100, 12'd101, 2);
    case_retry(0, ACK_ACK, 2, 12'd101);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 1);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{100, 101};
    case_check(name, 0, 2, lo, hi, seqs, 0);
  endtask

  // A disabled direction accepts no frame, still applies retry fields, and resynchronizes once enabled
  task automatic case_enable(int d);
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = d ? "enable B" : "enable A";
    $display("%0t: case %s", $realtime, name);
    core_reset(30.0 * period_ns, 0);
    for (int k = 0; k < 2; k++) link.hold_until[k] = rst_release_t + 5.0 * LANE_NS + 0.01;
    cycles(20);
    set_ctrl(d ? 2'b01 : 2'b10);
    cycles(60);
    for (int v = 0; v < 4; v++) begin
      emitted_seq[d][v].delete();
      case_sequence(d, v, 12'(800 + 100 * v));
    end

    // frames and their ACKs while disabled
    for (int i = 0; i < 3; i++) for (int v = 0; v < 4; v++) case_data(d, v, HIT_NONE, 2);
    case_wait();
    for (int v = 0; v < 4; v++) case_retry(d, ACK_ACK, v, 12'(802 + 100 * v));
    case_wait();
    cycles(100);
    for (int v = 0; v < 4; v++) begin
      if (emitted_seq[d][v].size() != 0) fail($sformatf("%s: vl %0d emitted seq %0d while disabled", name, v, emitted_seq[d][v][0]));
    end
    axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_ACCEPTED), value, resp);
    if (value != 0) fail($sformatf("%s: ACCEPTED = %0d while disabled", name, value));

    // enable, then every lane resynchronizes on its next frame
    set_ctrl(2'b11);
    cycles(60);
    for (int i = 0; i < 3; i++) for (int v = 0; v < 4; v++) case_data(d, v, HIT_NONE, 2);
    case_wait();
    for (int v = 0; v < 4; v++) case_retry(d, ACK_ACK, v, 12'(805 + 100 * v));
    case_wait();
    cycles(100);
    for (int v = 0; v < 4; v++) begin
      string got;
      got = "";
      foreach (emitted_seq[d][v][i]) got = {got, $sformatf(" %0d", emitted_seq[d][v][i])};
      if (got != $sformatf(" %0d %0d %0d", 803 + 100 * v, 804 + 100 * v, 805 + 100 * v)) begin
        fail($sformatf("%s: vl %0d emitted [%s ] after enable, expected %0d to %0d", name, v, got, 803 + 100 * v, 805 + 100 * v));
      end
    end
    axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_ACCEPTED), value, resp);
    if (value != 12) fail($sformatf("%s: ACCEPTED = %0d after enable, expected 12", name, value));
    axi_read(REG_STATUS, value, resp);
    if (value[8 + 4 * d +: 4] !== 4'h0) fail($sformatf("%s: STATUS lost bits %b after enable", name, value[8 + 4 * d +: 4]));
    check_counters(name);
  endtask


  // M3 on every virtual lane of both directions
  task automatic case_m3_every_lane();
    int seqs [$];
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = "M3 on every lane";
    case_start(name);
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        case_sequence(d, v, 12'(300 + 10 * v));
        case_data(d, v, HIT_NONE, 2);
        case_data(d, v, HIT_NONE, 2);
        case_idle(d, 12);
      end
    end
    case_wait();
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        longint got;
        got = join_distance(d, v, 12'(300 + 10 * v), 12'(301 + 10 * v));
        if (got != 2) fail($sformatf("%s: %s vl %0d: second frame %0d lane cycles behind the first, case needs 2", name, d ? "B" : "A", v, got));
        case_retry(d, ACK_ACK, v, 12'(301 + 10 * v));
      end
    end
    case_wait();
    cycles(100);
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        if (emitted_seq[d][v].size() != 2 || emitted_seq[d][v][0] != 300 + 10 * v || emitted_seq[d][v][1] != 301 + 10 * v) begin
          fail($sformatf("%s: %s vl %0d did not emit %0d and %0d", name, d ? "B" : "A", v, 300 + 10 * v, 301 + 10 * v));
        end
      end
      axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_OVERFLOWS), value, resp);
      if (value != 0) fail($sformatf("%s: %s_OVERFLOWS = %0d", name, d ? "B" : "A", value));
    end
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 8);
    case_expect(lo, hi, CNT_EMITTED, 8);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    seqs = '{330, 331};
    case_check(name, 1, 3, lo, hi, seqs, 0);
  endtask

  // A NACK of E that acts in the cycle of E's result leaves the frame accepted
  task automatic case_nack_in_result();
    int seqs [$];
    string name;
    name = "NACK of E in the cycle of its result";
    case_start(name);
    case_sequence(0, 2, 12'd1300);
    case_data(0, 2, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 2, 12'd1300);
    case_wait();
    cycles(60);

    // 1301 is E; the NACK lands where the calibrated ACK acts in the result's cycle
    case_offset(ack_edge[2]);
    case_data(0, 2, HIT_NONE, 2);
    case_retry(0, ACK_NACK, 2, 12'd1301);
    case_wait();
    case_retry(0, ACK_ACK, 2, 12'd1301);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{1300, 1301};
    case_check(name, 0, 2, lo, hi, seqs, 0);
  endtask

  // A replay right behind a resynchronizing frame, in the same slot, is dropped and leaves the slot alone
  task automatic case_replay_behind_resync();
    int seqs [$];
    item_c it;
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = "replay behind a resynchronization";
    case_start(name);

    // every lane of both directions: s resynchronizes, s - 32 follows back to back
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        case_sequence(d, v, 12'(140 + 40 * v));
        case_data(d, v, HIT_NONE, 2);
        it = new(ITEM_DATA);
        it.vl = v;
        it.nwords = 2;
        it.ack_kind = ACK_NONE;
        it.use_seq = 1;
        it.seq = 12'(108 + 40 * v);
        link.push_item(d, it);
        case_idle(d, 12);
      end
    end
    case_wait();
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        longint got;
        got = join_distance(d, v, 12'(140 + 40 * v), 12'(108 + 40 * v));
        if (got != 2) fail($sformatf("%s: %s vl %0d: replay %0d lane cycles behind, case needs 2", name, d ? "B" : "A", v, got));
        case_sequence(d, v, 12'(141 + 40 * v));
        case_data(d, v, HIT_NONE, 2);
      end
    end
    case_wait();
    for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) case_retry(d, ACK_ACK, v, 12'(141 + 40 * v));
    case_wait();
    cycles(100);
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        if (emitted_seq[d][v].size() != 2 || emitted_seq[d][v][0] != 140 + 40 * v || emitted_seq[d][v][1] != 141 + 40 * v) begin
          fail($sformatf("%s: %s vl %0d did not emit %0d and %0d", name, d ? "B" : "A", v, 140 + 40 * v, 141 + 40 * v));
        end
      end
      axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * CNT_REPLAYS), value, resp);
      if (value != 4) fail($sformatf("%s: %s_REPLAYS = %0d, case expects 4", name, d ? "B" : "A", value));
    end
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 8);
    case_expect(lo, hi, CNT_EMITTED, 8);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 4);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{140, 141};
    case_check(name, 0, 0, lo, hi, seqs, 0);
  endtask

  // A NACK at E regains the place that a window overflow took
  task automatic case_overflow_nack();
    int seqs [$];
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = "NACK at the overflow point";
    case_start(name);
    case_sequence(0, 3, 12'd900);
    for (int i = 0; i < 33; i++) case_data(0, 3, HIT_NONE, 2);
    case_wait();
    axi_read(REG_STATUS, value, resp);
    if (value[11] !== 1'b1) fail($sformatf("%s: vl 3 of A kept its place after 932 overflowed", name));

    // NACK 932 releases 900 to 931 and rewinds to 932, then the replay of 932 is accepted
    case_retry(0, ACK_NACK, 3, 12'd932);
    case_wait();
    cycles(200);
    case_resend(0, 3, 12'd932, HIT_NONE);
    case_wait();
    case_retry(0, ACK_ACK, 3, 12'd932);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 33);
    case_expect(lo, hi, CNT_EMITTED, 33);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 1);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 1);
    for (int s = 900; s <= 932; s++) seqs.push_back(s);
    case_check(name, 0, 3, lo, hi, seqs, 0);
  endtask

  // A NACK 32 past O keeps the place, one 33 past O loses it
  task automatic case_nack_ahead();
    int seqs [$];
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = "NACK ahead of the window";
    case_start(name);
    case_sequence(0, 0, 12'd700);
    for (int i = 0; i < 3; i++) case_data(0, 0, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd702);
    case_wait();
    cycles(100);

    // O is 703: NACK 735 skips 32 and keeps the place
    case_retry(0, ACK_NACK, 0, 12'd735);
    case_wait();
    cycles(200);
    axi_read(REG_STATUS, value, resp);
    if (value[8] !== 1'b0) fail($sformatf("%s: vl 0 of A lost its place at a NACK 32 past O", name));

    // O is 735: NACK 768 skips 33 and loses the place with R = 768
    case_retry(0, ACK_NACK, 0, 12'd768);
    case_wait();
    axi_read(REG_STATUS, value, resp);
    if (value[8] !== 1'b1) fail($sformatf("%s: vl 0 of A kept its place at a NACK 33 past O", name));

    // 701 is before R and dropped as a replay, 768 resynchronizes
    case_resend(0, 0, 12'd701, HIT_NONE);
    case_wait();
    case_sequence(0, 0, 12'd768);
    case_data(0, 0, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd768);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 4);
    case_expect(lo, hi, CNT_EMITTED, 4);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 1);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 65);
    case_expect(lo, hi, CNT_REWINDS, 2);
    seqs = '{700, 701, 702, 768};
    case_check(name, 0, 0, lo, hi, seqs, 0);
  endtask

  // A NACK after E on a lane that has not synchronized sets the floor without a skip
  task automatic case_nack_unsynced();
    int seqs [$];
    string name;
    name = "NACK ahead of a lane that never synchronized";
    case_start(name);
    case_retry(0, ACK_NACK, 1, 12'd1000);
    case_wait();
    case_sequence(0, 1, 12'd998);
    for (int i = 0; i < 3; i++) begin
      case_data(0, 1, HIT_NONE, 2);
      case_wait();
    end
    case_retry(0, ACK_ACK, 1, 12'd1000);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 1);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 2);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 1);
    seqs = '{1000};
    case_check(name, 0, 1, lo, hi, seqs, 0);
  endtask

  // Lane a1 falls six words behind: a0's deskew queue overflows, which is one deskew loss
  task automatic case_deskew_overflow();
    int seqs [$];
    item_c it;
    logic [31:0] value;
    logic [1:0] resp;
    string name;
    name = "deskew queue overflow";
    case_start(name);
    case_sequence(0, 2, 12'd950);
    it = new(ITEM_CONTROL);
    it.ack_kind = ACK_NONE;
    link.push_item(0, it);
    case_wait();

    // 950 (four words) and 951 back to back; only 951 survives the realignment
    link.skew(1, 6);
    model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 100.0, 1, 1);
    it = new(ITEM_DATA);
    it.vl = 2;
    it.nwords = 4;
    it.ack_kind = ACK_NONE;
    it.fates = FATE_VANISH;
    link.push_item(0, it);
    case_data(0, 2, HIT_NONE, 2);
    case_wait();
    lane_first_ts[0].delete(frame_key(2, 12'd951));

    // put the lanes back in step and check that the next frame goes through
    link.skew(0, 6);
    case_data(0, 2, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 2, 12'd952);
    case_wait();
    axi_read(REG_STATUS, value, resp);
    if (value[4] !== 1'b1) fail($sformatf("%s: A not aligned again", name));
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_CONTROL, 1);
    case_expect(lo, hi, CNT_REWINDS, 0);
    case_expect(lo, hi, CNT_BREAK0, 0);
    case_expect(lo, hi, CNT_BREAK1, 0);
    case_expect(lo, hi, CNT_DESKEW, 1);
    seqs = '{951, 952};
    case_check(name, 0, 2, lo, hi, seqs, 0);
  endtask

  // ---------------------------------------------------------------- settled cases

  // An ACK before A on a lane that never synchronized is stale, so rv stays clear
  task automatic case_ack_before_a();
    int seqs [$];
    string name;
    name = "ACK before A on a lost lane with rv clear";
    case_start(name);
    case_retry(0, ACK_ACK, 3, 12'd4000);
    case_wait();
    case_sequence(0, 3, 12'd3990);
    case_data(0, 3, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 3, 12'd3990);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 1);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_REWINDS, 0);
    seqs = '{3990};
    case_check(name, 0, 3, lo, hi, seqs, 0);
  endtask

  // NACK 0 regains the place of a fresh lane one cycle before, in, or one cycle after the
  // result of its resynchronizing frame 0
  task automatic case_reload_at_result(int shift);
    int seqs [$];
    string name;
    name = $sformatf("NACK reload %0d cycles from the result", shift);
    case_start(name);
    case_sequence(0, 1, 12'd0);
    case_offset(ack_edge[2] + shift);
    case_data(0, 1, HIT_NONE, 2);
    case_retry(0, ACK_NACK, 1, 12'd0);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd0);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_GAPS, 0);
    case_expect(lo, hi, CNT_OVERFLOWS, 0);
    case_expect(lo, hi, CNT_REWINDS, 1);
    if (shift == 0) begin
      // the head is spared and judged after the NACK: accepted at E
      case_expect(lo, hi, CNT_ACCEPTED, 1);
      case_expect(lo, hi, CNT_EMITTED, 1);
      case_expect(lo, hi, CNT_SKIPPED, 0);
      seqs = '{0};
      case_check(name, 0, 1, lo, hi, seqs, 0);
      return;
    end

    // cancelled (before) or discarded (after); ACK 0 then loses the place and 1 resynchronizes
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd1);
    case_wait();
    case_expect(lo, hi, CNT_ACCEPTED, (shift < 0) ? 1 : 2);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_SKIPPED, 1);
    seqs = '{1};
    case_check(name, 0, 1, lo, hi, seqs, 0);
  endtask

  // A lane reset lands inside a four-word frame: the lanes in reset count the break
  task automatic case_lane_reset_cut(int d, logic [1:0] lanes);
    int seqs [$];
    item_c it;
    real t0;
    real fall;
    real rise;
    int key;
    string name;
    name = $sformatf("lane reset of %s%s inside a frame", lanes[0] ? (d ? "b0" : "a0") : "",
                     lanes[1] ? (d ? "b1" : "a1") : "");
    case_start(name);
    case_sequence(d, 2, 12'd960);
    it = new(ITEM_CONTROL);
    it.ack_kind = ACK_NONE;
    link.push_item(d, it);
    case_wait();

    // the frame is cut, so it is bad whatever its bits
    it = new(ITEM_DATA);
    it.vl = 2;
    it.nwords = 4;
    it.ack_kind = ACK_NONE;
    it.fates = FATE_BAD;
    link.push_item(d, it);
    key = frame_key(2, 12'd960);
    lane_first_t[d].delete(key);
    for (int i = 0; i < 2000 && !lane_first_t[d].exists(key); i++) cycles(1);
    t0 = lane_first_t[d][key];
    #(t0 + real'(CUT_DELAY) * 2.0 * core_half + 0.3 - $realtime);
    fall = $realtime;
    for (int k = 0; k < 2; k++) if (lanes[k]) lane_rst_n[2 * d + k] = 1'b0;
    link.hold_until[d] = fall + MIN_RESET_NS + 5.0 * 2.0 * core_half + 0.01;
    #(MIN_RESET_NS);
    for (int k = 0; k < 2; k++) if (lanes[k]) lane_rst_n[2 * d + k] = 1'b1;
    rise = $realtime;
    for (int k = 0; k < 2; k++) begin
      if (lanes[k]) begin
        model.add_lane_reset(2 * d + k, fall, rise, 2.0 * lane_half[2 * d + k]);
        model.add_contrib(d, CNT_BREAK0 + k, fall, rise + 20.0, 1, 1);
      end
    end
    model.add_contrib(d, CNT_DESKEW, fall, rise + 20.0, 1, 1);
    ts_relax_lo[d].push_back(rise);
    ts_relax_hi[d].push_back(rise + TS_LANE_RESET_NS);
    case_wait();

    // 960 was never tracked; 961 resynchronizes the lane
    case_data(d, 2, HIT_NONE, 2);
    case_wait();
    case_retry(d, ACK_ACK, 2, 12'd961);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 1);
    case_expect(lo, hi, CNT_EMITTED, 1);
    case_expect(lo, hi, CNT_FCS_ERRORS, 1);
    case_expect(lo, hi, CNT_REPLAYS, 0);
    case_expect(lo, hi, CNT_SKIPPED, 0);
    case_expect(lo, hi, CNT_CONTROL, 1);
    case_expect(lo, hi, CNT_BREAK0, lanes[0]);
    case_expect(lo, hi, CNT_BREAK1, lanes[1]);
    case_expect(lo, hi, CNT_DESKEW, 1);
    seqs = '{961};
    case_check(name, d, 2, lo, hi, seqs, 0);
  endtask

  // A word offered at a core reset stays until the reset reaches the release unit
  task automatic case_reset_offer();
    logic [511:0] data;
    logic [1:0] vl;
    logic [6:0] bytes;
    bit seen;
    string name;
    name = "core reset while a word is offered";
    case_start(name);
    ready_mode[0] = READY_LOW;
    case_sequence(0, 0, 12'd1400);
    case_data(0, 0, HIT_NONE, 2);
    case_retry(0, ACK_ACK, 0, 12'd1400);
    seen = 0;
    for (int i = 0; i < 500 && !seen; i++) begin
      cycles(1);
      seen = trc_valid[0] === 1'b1;
    end
    if (!seen) fail($sformatf("%s: 1400 never offered", name));
    cycles(4);
    data = trc_data[0];
    vl = trc_vl[0];
    bytes = trc_bytes[0];
    @(posedge core_clk);
    #0.3;
    fork
      core_reset(30.0 * period_ns, 0);
      begin
        for (int n = 1; n <= 4; n++) begin
          @(posedge core_clk);
          #0.1;
          if (n < 3 && (trc_valid[0] !== 1'b1 || trc_data[0] !== data || trc_vl[0] !== vl || trc_sof[0] !== 1'b1 ||
                        trc_eof[0] !== 1'b0 || trc_bytes[0] !== bytes)) begin
            fail($sformatf("%s: the offered word changed after core edge %0d of the reset", name, n));
          end
          if (n >= 3 && (trc_valid[0] !== 1'b0 || trc_vl[0] !== 2'd0 || trc_sof[0] !== 1'b0 || trc_eof[0] !== 1'b0 ||
                         trc_bytes[0] !== 7'd0)) begin
            fail($sformatf("%s: trc_a_* not zero after core edge %0d of the reset", name, n));
          end
        end
        $display("%s: trc_a_valid held through the second core edge and low from the third", name);
      end
    join
    ready_mode[0] = READY_HIGH;
    for (int d = 0; d < 2; d++) link.hold_until[d] = rst_release_t + 5.0 * LANE_NS + 0.01;
    first_access_after_reset();
    cycles(60);
    check_counters(name);
  endtask

  // Read the reserved field counters and compare them with the words sent
  task automatic expect_reserved(string name, longint want [4]);
    logic [31:0] value;
    logic [1:0] resp;
    for (int l = 0; l < 4; l++) begin
      axi_read(((l / 2) ? REG_B_BASE : REG_A_BASE) + 12'(4 * (CNT_RESERVED0 + l % 2)), value, resp);
      if (resp !== 2'b00 || longint'(value) != want[l]) begin
        fail($sformatf("%s: %s_%s = %0d, case expects %0d", name, (l / 2) ? "B" : "A", counter_names[CNT_RESERVED0 + l % 2],
                       value, want[l]));
      end
      $display("  %s %s_%-14s %8d   case %0d", name, (l / 2) ? "B" : "A", counter_names[CNT_RESERVED0 + l % 2], value, want[l]);
    end
  endtask

  // Valid words with a nonzero reserved field count on their own lane, idle words never
  task automatic case_reserved();
    longint want [4];
    longint words [2];
    string name;
    int pattern [3][4] = '{'{8'h01, 8'h00, 8'h00, 8'hFF}, '{8'h00, 8'h80, 8'h5A, 8'h00}, '{-2, -2, -2, -2}};
    name = "reserved control field";
    case_start(name);
    for (int l = 0; l < 4; l++) want[l] = 0;
    for (int l = 0; l < 4; l++) link.reserved_idle[l] = 8'hA5;
    for (int d = 0; d < 2; d++) case_sequence(d, d + 1, 12'd1500);
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 4; l++) link.reserved_valid[l] = pattern[round][l];
      for (int d = 0; d < 2; d++) words[d] = link.sent_words[d];

      // two good frames and a malformed one in each direction
      for (int d = 0; d < 2; d++) begin
        item_c it;
        case_data(d, d + 1, HIT_NONE, 2);
        case_data(d, d + 1, HIT_NONE, 4);
        it = new(ITEM_JUNK);
        it.nwords = 2 + 2 * d;
        it.length = 0;
        link.push_item(d, it);
        case_idle(d, 8);
      end
      case_wait();
      for (int d = 0; d < 2; d++) case_retry(d, ACK_ACK, d + 1, 12'(1501 + 2 * round));
      case_wait();
      cycles(20);
      for (int l = 0; l < 4; l++) if (pattern[round][l] != 0) want[l] += link.sent_words[l / 2] - words[l / 2];
      expect_reserved($sformatf("%s, round %0d", name, round), want);
      if (round == 1) begin
        clear_counters(2'b01);
        cycles(40);
        want[0] = 0;
        want[1] = 0;
        expect_reserved($sformatf("%s, A cleared", name), want);
      end
    end
    for (int l = 0; l < 4; l++) begin
      link.reserved_valid[l] = -1;
      link.reserved_idle[l] = -1;
    end
    check_counters(name);
  endtask

  // Read one counter of direction d and compare it with the case's exact value
  task automatic expect_counter(string name, int d, int counter, longint want);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read((d ? REG_B_BASE : REG_A_BASE) + 12'(4 * counter), value, resp);
    if (resp !== 2'b00 || longint'(value) != want) begin
      fail($sformatf("%s: %s_%s = %0d, case expects %0d", name, d ? "B" : "A", counter_names[counter], value, want));
    end
    $display("  %s %s_%-14s %8d   case %0d", name, d ? "B" : "A", counter_names[counter], value, want);
  endtask

  // A word whose lane halves disagree on sof or eof makes its frame bad, and only that frame
  task automatic case_delimiters();
    string variant [4] = '{"lane 1 sof set on word 1", "lane 1 sof clear on the first word",
                           "lane 1 eof set on word 2", "lane 1 eof clear on the last word"};
    int split_words [2][4] = '{'{4, 2, 4, 2}, '{4, 4, 4, 4}};
    int split_word [2][4] = '{'{1, 0, 2, 1}, '{1, 0, 2, 3}};
    logic [1:0] split_flip [4] = '{2'b01, 2'b01, 2'b10, 2'b10};
    logic [11:0] split_seq [2];
    logic [31:0] value;
    logic [1:0] resp;
    item_c it;
    string name;
    name = "lanes that disagree on sof or eof";
    case_start(name);

    // synchronize every virtual lane of both directions
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        case_sequence(d, v, 12'(1600 + 100 * v));
        case_data(d, v, HIT_NONE, 2);
      end
    end
    case_wait();
    for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) case_retry(d, ACK_ACK, v, 12'(1600 + 100 * v));
    case_wait();

    // Send each split frame between two good frames of other lanes, back to back. The far
    // endpoint never sees it, and the good frame of its sequence number follows later.
    for (int k = 0; k < 4; k++) begin
      $display("%0t: %s: %s", $realtime, name, variant[k]);
      for (int d = 0; d < 2; d++) begin
        split_seq[d] = link.next_seq[d][k];
        case_data(d, (k + 1) % 4, HIT_NONE, 2);
        it = new(ITEM_JUNK);
        it.vl = k;
        it.nwords = split_words[d][k];
        it.ftype = 0;
        it.use_seq = 1;
        it.seq = split_seq[d];
        it.delim_word = split_word[d][k];
        it.delim_flip = split_flip[k];
        link.push_item(d, it);
        case_data(d, (k + 2) % 4, HIT_NONE, 4);
        case_idle(d, 12);
        case_data(d, k, HIT_NONE, 2);
      end
      case_wait();

      // check at the pins that the three frames left back to back
      for (int d = 0; d < 2; d++) begin
        int key0;
        int key1;
        longint got;
        key0 = frame_key((k + 1) % 4, link.next_seq[d][(k + 1) % 4] - 12'd1);
        key1 = frame_key((k + 2) % 4, link.next_seq[d][(k + 2) % 4] - 12'd1);
        got = (lane_first_ts[d].exists(key0) && lane_first_ts[d].exists(key1)) ? lane_first_ts[d][key1] - lane_first_ts[d][key0] : -1;
        if (got != 2 + split_words[d][k]) begin
          fail($sformatf("%s, %s: %s frames %0d lane cycles apart, case needs %0d", name, variant[k], d ? "B" : "A", got,
                         2 + split_words[d][k]));
        end
        $display("%s, %s: %s frames %0d lane cycles apart at the pins", name, variant[k], d ? "B" : "A", got);
        if (link.next_seq[d][k] != split_seq[d] + 12'd1) fail($sformatf("%s: %s vl %0d did not send %0d", name, d ? "B" : "A", k, split_seq[d]));
      end
      for (int d = 0; d < 2; d++) begin
        for (int j = 0; j < 3; j++) begin
          int v;
          v = (k + j) % 4;
          case_retry(d, ACK_ACK, v, link.next_seq[d][v] - 12'd1);
        end
      end
      case_wait();
      cycles(100);
      while (idle_cycles[0] < 60 || idle_cycles[1] < 60) cycles(8);

      // exactly one more bad frame and three more good ones in each direction
      for (int d = 0; d < 2; d++) begin
        string when;
        when = $sformatf("%s, %s", name, variant[k]);
        expect_counter(when, d, CNT_FCS_ERRORS, k + 1);
        expect_counter(when, d, CNT_ACCEPTED, 4 + 3 * (k + 1));
        expect_counter(when, d, CNT_EMITTED, 4 + 3 * (k + 1));
        expect_counter(when, d, CNT_CONTROL, 4 + 3 * (k + 1));
      end
    end

    // every lane emits its four good frames in order, and nothing else moved
    for (int d = 0; d < 2; d++) begin
      for (int v = 0; v < 4; v++) begin
        string got;
        string want;
        got = "";
        want = "";
        foreach (emitted_seq[d][v][i]) got = {got, $sformatf(" %0d", emitted_seq[d][v][i])};
        for (int i = 0; i < 4; i++) want = {want, $sformatf(" %0d", 1600 + 100 * v + i)};
        if (got != want) fail($sformatf("%s: %s vl %0d emitted seq [%s ], case expects [%s ]", name, d ? "B" : "A", v, got, want));
      end
      foreach (counter_names[i]) begin
        if (i == CNT_RESERVED0 || i == CNT_RESERVED1) continue;
        case (i)
          CNT_FCS_ERRORS: expect_counter(name, d, i, 4);
          CNT_ACCEPTED, CNT_EMITTED, CNT_CONTROL: expect_counter(name, d, i, 16);
          default: expect_counter(name, d, i, 0);
        endcase
      end
    end
    axi_read(REG_STATUS, value, resp);
    if (value[15:8] !== 8'h00) fail($sformatf("%s: STATUS lost bits %b, case expects none", name, value[15:8]));
    if (value[5:4] !== 2'b11) fail($sformatf("%s: STATUS aligned bits %b, case expects both", name, value[5:4]));
    check_counters(name);
  endtask

  // In test mode the readies' own synchronizer still runs on core_clk, so
  // arready rises at the third core edge after the pin, two after the rest of
  // the cfg_clk logic leaves reset
  task automatic check_arready_after_test_reset(string name, string which);
    for (int n = 1; n <= 3; n++) begin
      @(posedge core_clk);
      #0.1;
      if (n < 3 && s_axi_arready !== 1'b0) fail($sformatf("%s: arready high at core edge %0d after %s", name, n, which));
      if (n == 3 && s_axi_arready !== 1'b1) fail($sformatf("%s: arready low at core edge 3 after %s", name, which));
    end
  endtask

  // Test mode with scan_en low: every clock is core_clk, and every reset but
  // that of the AXI4-Lite readies and responses follows its pin
  task automatic case_test_mode();
    int seqs [$];
    logic [31:0] value;
    logic [1:0] resp;
    real t_release;
    bit seen;
    string name;
    name = "test mode";
    $display("%0t: case %s", $realtime, name);

    // switch test_mode inside a core and lane reset
    @(posedge core_clk);
    #0.3;
    fork
      core_reset(30.0 * period_ns, 1);
      begin
        cycles(4);
        test_mode = 1'b1;
        scan_clocks = 1;
        cfg_sample = 0.8 * 2.0 * core_half;
        for (int d = 0; d < 2; d++) pin_offset[d] = -1;
        for (int k = 0; k < 20; k++) begin
          @(posedge core_clk);
          #0.1;
          if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0) fail($sformatf("%s: AXI ready high during the core reset", name));
        end
      end
    join
    for (int d = 0; d < 2; d++) link.hold_until[d] = $realtime;

    check_arready_after_test_reset(name, "the core reset");
    set_ctrl(2'b11);
    cycles(40);
    for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) emitted_seq[d][v].delete();

    // frames in both directions
    case_sequence(0, 0, 12'd1100);
    case_sequence(1, 1, 12'd1200);
    for (int i = 0; i < 3; i++) case_data(0, 0, HIT_NONE, 2 + 2 * (i % 2));
    for (int i = 0; i < 2; i++) case_data(1, 1, HIT_NONE, 4 - 2 * i);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd1102);
    case_retry(1, ACK_ACK, 1, 12'd1201);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 3);
    case_expect(lo, hi, CNT_EMITTED, 3);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_CONTROL, 1);
    seqs = '{1100, 1101, 1102};
    case_check({name, ", A"}, 0, 0, lo, hi, seqs, 0);
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 2);
    case_expect(lo, hi, CNT_EMITTED, 2);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_CONTROL, 1);
    seqs = '{1200, 1201};
    case_check({name, ", B"}, 1, 1, lo, hi, seqs, 0);

    // lane reset of A: STATUS follows the pins, and a word captured at the first edge after the release is taken
    @(posedge core_clk);
    #0.3;
    model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 30.0, 1, 1);
    lane_rst_n[0] = 1'b0;
    lane_rst_n[1] = 1'b0;
    t_release = $realtime + 6.0 * 2.0 * core_half;
    for (int l = 0; l < 2; l++) model.add_lane_reset(l, $realtime, t_release, 2.0 * core_half);
    link.hold_until[0] = t_release;
    case_data(0, 0, HIT_NONE, 2);
    fork
      begin
        axi_read(REG_STATUS, value, resp);
        if (value[3:0] !== 4'b0011) fail($sformatf("%s: STATUS lane reset bits %b one cycle into the reset of a0 and a1", name, value[3:0]));
      end
      begin
        #(t_release - $realtime);
        lane_rst_n[0] = 1'b1;
        lane_rst_n[1] = 1'b1;
      end
    join
    axi_read(REG_STATUS, value, resp);
    if (value[3:0] !== 4'b0000) fail($sformatf("%s: STATUS lane reset bits %b right after the release of a0 and a1", name, value[3:0]));
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd1103);
    case_wait();
    case_clear(lo, hi);
    case_expect(lo, hi, CNT_ACCEPTED, 4);
    case_expect(lo, hi, CNT_EMITTED, 4);
    case_expect(lo, hi, CNT_FCS_ERRORS, 0);
    case_expect(lo, hi, CNT_BREAK0, 0);
    case_expect(lo, hi, CNT_BREAK1, 0);
    case_expect(lo, hi, CNT_DESKEW, 1);
    seqs = '{1100, 1101, 1102, 1103};
    case_check({name, ", lane reset"}, 0, 0, lo, hi, seqs, 0);

    // core reset while A holds a word: valid falls at the first edge after the pin
    ready_mode[0] = READY_LOW;
    case_data(0, 0, HIT_NONE, 2);
    case_retry(0, ACK_ACK, 0, 12'd1104);
    seen = 0;
    for (int i = 0; i < 500 && !seen; i++) begin
      cycles(1);
      seen = trc_valid[0] === 1'b1;
    end
    if (!seen) fail($sformatf("%s: 1104 never offered", name));
    cycles(4);
    @(posedge core_clk);
    #0.3;
    fork
      core_reset(6.0 * 2.0 * core_half, 0);
      begin
        @(posedge core_clk);
        #0.1;
        if (trc_valid[0] !== 1'b0) fail($sformatf("%s: trc_a_valid high after the first core edge of a core reset", name));
      end
    join
    ready_mode[0] = READY_HIGH;
    check_arready_after_test_reset(name, "the second core reset");
    cycles(40);
    check_counters(name);
  endtask


  // ---------------------------------------------------------------- cut frame cases

  string cut_only;
  string cut_id;
  string cut_title;
  string cut_results [$];
  int cut_case_errors;
  int cut_trial_errors;
  int cut_trials;
  int cut_trials_failed;
  logic [31:0] cut_counts [NUM_COUNTERS];
  int cut_want [NUM_COUNTERS];
  longint cut_seen_sum [NUM_COUNTERS];
  longint cut_want_sum [NUM_COUNTERS];
  bit cut_checked [NUM_COUNTERS];
  int cut_emit [4][$];
  int cut_emit_want;
  int cut_emit_seen;
  logic [3:0] cut_lost;
  int cut_dir;
  int lane_delay_ps [4];
  int lane_offset_ps;

  // +cut names a case (2) or one of its trials (2.5)
  function automatic bit cut_selected(string id);
    if (cut_only == "" || cut_only == id) return 1;
    return cut_only.len() > id.len() + 1 && cut_only.substr(0, id.len()) == {id, "."};
  endfunction

  function automatic bit cut_trial_selected(string trial);
    return cut_only == "" || cut_only == cut_id || cut_only == trial;
  endfunction

  task automatic cut_case(string id, string title);
    cut_id = id;
    cut_title = title;
    cut_dir = 0;
    cut_case_errors = errors + model_errors;
    cut_trials = 0;
    cut_trials_failed = 0;
    cut_emit_want = 0;
    cut_emit_seen = 0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      cut_seen_sum[i] = 0;
      cut_want_sum[i] = 0;
      cut_checked[i] = 0;
    end
    $display("%0t: cut case %s, %s", $realtime, id, title);
  endtask

  // Let the outputs idle, then note the counters of direction cut_dir
  task automatic cut_mark();
    logic [1:0] resp;
    cycles(40);
    while (idle_cycles[0] < 60 || idle_cycles[1] < 60) cycles(8);
    for (int v = 0; v < 4; v++) begin
      emitted_seq[cut_dir][v].delete();
      cut_emit[v].delete();
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      axi_read((cut_dir ? REG_B_BASE : REG_A_BASE) + 12'(4 * i), cut_counts[i], resp);
      if (resp !== 2'b00) fail($sformatf("cut %s: %s read not OKAY", cut_id, counter_names[i]));
      cut_want[i] = (i == CNT_RESERVED0 || i == CNT_RESERVED1) ? -1 : 0;
    end
    cut_trial_errors = errors + model_errors;
  endtask

  // Compare the counter deltas, emitted frames and STATUS of direction cut_dir with the expectation
  task automatic cut_verify(string label);
    logic [31:0] value;
    logic [1:0] resp;
    longint delta;
    string figures;
    string got;
    string want;
    string name;
    bit ok;
    ok = 1;
    name = cut_dir ? "B" : "A";
    cycles(60);
    while (idle_cycles[0] < 60 || idle_cycles[1] < 60) cycles(8);
    figures = "";
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (cut_want[i] < 0) continue;
      axi_read((cut_dir ? REG_B_BASE : REG_A_BASE) + 12'(4 * i), value, resp);
      delta = longint'(value) - longint'(cut_counts[i]);
      cut_seen_sum[i] += delta;
      cut_want_sum[i] += cut_want[i];
      cut_checked[i] = 1;
      figures = {figures, $sformatf(" %s %0d/%0d", counter_names[i], delta, cut_want[i])};
      if (resp !== 2'b00 || delta != cut_want[i]) begin
        ok = 0;
        fail($sformatf("%s: %s_%s rose by %0d, case expects %0d", label, name, counter_names[i], delta, cut_want[i]));
      end
    end

    // frames emitted on the direction's trace output
    for (int v = 0; v < 4; v++) begin
      got = "";
      want = "";
      foreach (emitted_seq[cut_dir][v][i]) got = {got, $sformatf(" %0d", emitted_seq[cut_dir][v][i])};
      foreach (cut_emit[v][i]) want = {want, $sformatf(" %0d", cut_emit[v][i])};
      cut_emit_want += cut_emit[v].size();
      cut_emit_seen += (got == want) ? cut_emit[v].size() : 0;
      if (got != want) begin
        ok = 0;
        fail($sformatf("%s: %s vl %0d emitted seq [%s ], case expects [%s ]", label, name, v, got, want));
      end
      if (got != "" || want != "") figures = {figures, $sformatf(", vl %0d emitted [%s ]/[%s ]", v, got, want)};
    end

    // lost bits of the direction and alignment
    axi_read(REG_STATUS, value, resp);
    figures = {figures, $sformatf(", LOST_%s %b/%b", name, value[8 + 4 * cut_dir +: 4], cut_lost)};
    if (value[8 + 4 * cut_dir +: 4] !== cut_lost) begin
      ok = 0;
      fail($sformatf("%s: STATUS lost bits of %s %b, case expects %b", label, name, value[8 + 4 * cut_dir +: 4], cut_lost));
    end
    if (value[5:4] !== 2'b11) begin
      ok = 0;
      fail($sformatf("%s: STATUS aligned bits %b, case expects both", label, value[5:4]));
    end

    // the reference model's reading of every counter
    check_counters(label);
    if (errors + model_errors != cut_trial_errors) ok = 0;
    cut_trials++;
    if (!ok) cut_trials_failed++;
    $display("CUT %s: %s (seen/expected)%s", label, ok ? "PASS" : "FAIL", figures);
  endtask

  task automatic cut_case_end();
    string figures;
    bit ok;
    ok = (errors + model_errors == cut_case_errors) && cut_trials_failed == 0 && cut_trials > 0;
    figures = "";
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (cut_checked[i] && (cut_want_sum[i] != 0 || cut_seen_sum[i] != 0)) begin
        figures = {figures, $sformatf(" %s %0d/%0d", counter_names[i], cut_seen_sum[i], cut_want_sum[i])};
      end
    end
    figures = {figures, $sformatf(", frames emitted as expected %0d/%0d", cut_emit_seen, cut_emit_want)};
    $display("CUT CASE %s, %s: %s, %0d of %0d trials failed, totals (seen/expected)%s", cut_id, cut_title,
             ok ? "PASS" : "FAIL", cut_trials_failed, cut_trials, figures);
    cut_results.push_back($sformatf("%s %s", ok ? "PASS" : "FAIL", cut_id));
  endtask

  // Lane v of direction d takes frame s and its ACK, so that it has its place with E = s + 1
  task automatic cut_place(int v, logic [11:0] s, int d = 0);
    case_sequence(d, v, s);
    case_data(d, v, HIT_NONE, 2);
    case_wait();
    case_retry(d, ACK_ACK, v, s);
    case_wait();
  endtask

  // Delay lane 0 of direction d (a0 unless told) by shift_ps from the common phase and its
  // lane 1 by skew_ps less. A stretch moves a lane's later words as well as its edges, so
  // the delays are totals that only grow, and every change adds whole periods to both lanes
  // where needed.
  task automatic lanes_shift(int shift_ps, int skew_ps, int d = 0);
    int period_ps;
    int floor_ps;
    int total_ps [2];
    int first_lane;
    first_lane = 2 * d;
    period_ps = int'(2000.0 * lane_half[first_lane]);
    floor_ps = lane_delay_ps[first_lane + 1] + skew_ps;
    if (lane_delay_ps[first_lane] > floor_ps) floor_ps = lane_delay_ps[first_lane];
    total_ps[0] = floor_ps + (((shift_ps - floor_ps) % period_ps) + period_ps) % period_ps;
    total_ps[1] = total_ps[0] - skew_ps;
    for (int l = 0; l < 2; l++) begin
      if (total_ps[l] > lane_delay_ps[first_lane + l]) begin
        lane_stretch[first_lane + l] = real'(total_ps[l] - lane_delay_ps[first_lane + l]) / 1000.0;
      end
      lane_delay_ps[first_lane + l] = total_ps[l];
    end
    while (lane_stretch[first_lane] != 0.0 || lane_stretch[first_lane + 1] != 0.0) cycles(1);
    cycles(8);
  endtask

  // Case 1a: a frame with eof on its first word ends there and changes no state
  task automatic cut_one_word();
    item_c it;
    cut_case("1a", "one-word frame, then the good frame of its number and the next");
    case_start("cut 1a");
    cut_place(0, 12'd2000);

    // 2001 as one word with sof and eof, then the good 2001 and 2002 about 30 cycles apart
    cut_mark();
    it = new(ITEM_JUNK);
    it.vl = 0;
    it.nwords = 1;
    it.ftype = 0;
    it.length = 60;
    it.use_seq = 1;
    it.seq = 12'd2001;
    link.push_item(0, it);
    case_idle(0, 30);
    case_data(0, 0, HIT_NONE, 2);
    case_idle(0, 30);
    case_data(0, 0, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 0, 12'd2002);
    case_wait();
    cut_want[CNT_ACCEPTED] = 2;
    cut_want[CNT_EMITTED] = 2;
    cut_want[CNT_FCS_ERRORS] = 1;
    cut_emit[0] = '{2001, 2002};
    cut_lost = 4'b1110;
    cut_verify("1a");
    cut_case_end();
  endtask

  // Case 1a, variant: a lane 0 sof on a frame's last word starts a one-word frame
  // whose header is that word's payload and names a lost lane
  task automatic cut_spurious_sof();
    item_c it;
    cut_case("1a-sof", "spurious lane 0 sof on a last word whose payload names a lost lane");
    case_start("cut 1a-sof");
    cut_place(1, 12'd2100);

    // 2101 of vl 1 with sof on lane 0 of its last word, whose payload reads as 2300 of vl 2
    cut_mark();
    it = new(ITEM_JUNK);
    it.vl = 1;
    it.nwords = 2;
    it.ftype = 0;
    it.use_seq = 1;
    it.seq = 12'd2101;
    it.delim_word = 1;
    it.delim_lane = 0;
    it.delim_flip = 2'b01;
    it.payload_word = 1;
    it.payload_header = make_header(0, 2, 2300, 60, ACK_NONE, 0, 0, 0, 0);
    link.push_item(0, it);

    // The model knows the frames as sent, so the one-word frame is added here
    model.add_contrib(0, CNT_FCS_ERRORS, $realtime, $realtime + 200.0, 1, 1);

    // vl 2 resynchronizes at 2200, and vl 1 takes 2101
    case_idle(0, 30);
    case_sequence(0, 2, 12'd2200);
    case_data(0, 2, HIT_NONE, 2);
    case_idle(0, 30);
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 2, 12'd2200);
    case_retry(0, ACK_ACK, 1, 12'd2101);
    case_wait();
    cut_want[CNT_ACCEPTED] = 2;
    cut_want[CNT_EMITTED] = 2;
    cut_want[CNT_FCS_ERRORS] = 2;
    cut_emit[1] = '{2101};
    cut_emit[2] = '{2200};
    cut_lost = 4'b1001;
    cut_verify("1a-sof");
    cut_case_end();
  endtask

  // Case 1b: a frame whose last word lane a0 loses ends at a0's next word, the replay's first
  task automatic cut_lost_last_word();
    item_c it;
    cut_case("1b", "two-word frame whose last word a0 loses, NACK, replay, next frame");
    case_start("cut 1b");
    cut_place(3, 12'd2400);

    // 2401 damaged before the tap, its last word not delivered on a0
    cut_mark();
    it = new(ITEM_DATA);
    it.vl = 3;
    it.nwords = 2;
    it.hit = HIT_BEFORE;
    it.ack_kind = ACK_NONE;
    it.drop_lane = 0;
    it.drop_word = 1;
    it.fates = FATE_BAD;
    link.push_item(0, it);
    model.add_contrib(0, CNT_BREAK0, $realtime, $realtime + 400.0, 1, 1);
    model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);
    case_wait();

    // NACK 2401, the replay of 2401, then 2402 and its ACK
    case_retry(0, ACK_NACK, 3, 12'd2401);
    case_wait();
    case_resend(0, 3, 12'd2401, HIT_NONE);
    case_data(0, 3, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 3, 12'd2402);
    case_wait();
    cut_want[CNT_ACCEPTED] = 2;
    cut_want[CNT_EMITTED] = 2;
    cut_want[CNT_FCS_ERRORS] = 1;
    cut_want[CNT_BREAK0] = 1;
    cut_want[CNT_DESKEW] = 1;
    cut_emit[3] = '{2401, 2402};
    cut_lost = 4'b0111;
    cut_verify("1b");
    cut_case_end();
  endtask

  // Case 1c: a frame without lane 0 eof on a lost lane ends at the next sof
  task automatic cut_missing_eof();
    item_c it;
    cut_case("1c", "frame with eof on a1 only on a lost lane with rv set, then a good frame at R + 10");
    case_start("cut 1c");

    // ACK 3 sets R = 4 with rv on vl 1, whose window is empty
    case_retry(0, ACK_ACK, 1, 12'd3);
    case_wait();

    // 504 damaged, its last word with eof on a1 but not on a0
    cut_mark();
    it = new(ITEM_JUNK);
    it.vl = 1;
    it.nwords = 2;
    it.ftype = 0;
    it.use_seq = 1;
    it.seq = 12'd504;
    it.hit = HIT_BEFORE;
    it.delim_word = 1;
    it.delim_lane = 0;
    it.delim_flip = 2'b10;
    link.push_item(0, it);

    // 14 resynchronizes the lane about 30 cycles later
    case_idle(0, 30);
    case_sequence(0, 1, 12'd14);
    case_data(0, 1, HIT_NONE, 2);
    case_wait();
    case_retry(0, ACK_ACK, 1, 12'd14);
    case_wait();
    cut_want[CNT_ACCEPTED] = 1;
    cut_want[CNT_EMITTED] = 1;
    cut_want[CNT_FCS_ERRORS] = 1;
    cut_want[CNT_SKIPPED] = 10;
    cut_emit[1] = '{14};
    cut_lost = 4'b1101;
    cut_verify("1c");
    cut_case_end();
  endtask

  // Case 2: with a1 ahead by part of a cycle, the frame after a word that a0 lost keeps both halves
  task automatic cut_break_lead();
    item_c it;
    logic [11:0] e;
    int nwords;
    int skew_ps;
    int a0_ps;
    int got_ps;
    int idle [16] = '{6, 4, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 28, 30, 32, 33};
    string label;
    cut_case("2", "a0 loses the last word of a bad frame while a1 leads, then a control frame and a data frame");
    case_start("cut 2");
    cut_place(2, 12'd2600);
    for (int k = 0; k < 16; k++) begin
      if (!cut_trial_selected($sformatf("2.%0d", k))) continue;
      nwords = (k % 2) ? 4 : 2;
      skew_ps = 140 + 46 * k;
      a0_ps = skew_ps * (3 + k % 4) / 10;
      label = $sformatf("2.%0d (a1 %0d ps ahead, %0d-word frame, %0d idle)", k, skew_ps, nwords, idle[k]);

      // While the lanes idle, move a0's edges a0_ps past a core edge and a1's skew_ps ahead of them
      lanes_shift(a0_ps - lane_offset_ps, skew_ps);

      // E damaged, its last word not delivered on a0
      e = link.next_seq[0][2];
      cut_mark();
      it = new(ITEM_JUNK);
      it.vl = 2;
      it.nwords = nwords;
      it.ftype = 0;
      it.use_seq = 1;
      it.seq = e;
      it.hit = HIT_BEFORE;
      it.drop_lane = 0;
      it.drop_word = nwords - 1;
      it.fates = FATE_BAD;
      link.push_item(0, it);
      model.add_contrib(0, CNT_BREAK0, $realtime, $realtime + 400.0, 1, 1);
      model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);

      // idle positions, a control frame, then E and its ACK
      case_idle(0, idle[k]);
      it = new(ITEM_CONTROL);
      it.vl = 2;
      it.ack_kind = ACK_NONE;
      link.push_item(0, it);
      case_data(0, 2, HIT_NONE, 2);
      case_wait();
      got_ps = int'((first_word_t[0] - first_word_t[1]) * 1000.0);
      if (got_ps != skew_ps) fail($sformatf("%s: a0's words follow a1's by %0d ps at the pins, case needs %0d", label, got_ps, skew_ps));
      case_retry(0, ACK_ACK, 2, e);
      case_wait();
      cut_want[CNT_ACCEPTED] = 1;
      cut_want[CNT_EMITTED] = 1;
      cut_want[CNT_FCS_ERRORS] = 1;
      cut_want[CNT_CONTROL] = 1;
      cut_want[CNT_BREAK0] = 1;
      cut_want[CNT_DESKEW] = 1;
      cut_emit[2] = '{int'(e)};
      cut_lost = 4'b1011;
      cut_verify(label);
    end

    // put the lanes back on their common phase
    lanes_shift(0, 0);
    cut_case_end();
  endtask

  // Case 3: a four-word frame whose word 1 is lost is bad and counted, whichever lanes lose it
  task automatic cut_second_word();
    item_c it;
    logic [11:0] e;
    int lanes;
    int gap [4] = '{8, 12, 20, 30};
    string lane_names [3] = '{"a0", "a1", "a0 and a1"};
    string label;
    cut_case("3", "four-word frame whose word 1 is not delivered, lanes on one phase");
    case_start("cut 3");
    cut_place(3, 12'd2500);
    for (int k = 0; k < 12; k++) begin
      if (!cut_trial_selected($sformatf("3.%0d", k))) continue;
      lanes = k % 3;
      label = $sformatf("3.%0d (word 1 lost on %s, %0d idle)", k, lane_names[lanes], gap[k / 3]);
      e = link.next_seq[0][3];
      cut_mark();
      it = new(ITEM_JUNK);
      it.vl = 3;
      it.nwords = 4;
      it.ftype = 0;
      it.use_seq = 1;
      it.seq = e;
      it.drop_lane = lanes;
      it.drop_word = 1;
      it.fates = FATE_BAD;
      link.push_item(0, it);
      if (lanes != 1) model.add_contrib(0, CNT_BREAK0, $realtime, $realtime + 400.0, 1, 1);
      if (lanes != 0) model.add_contrib(0, CNT_BREAK1, $realtime, $realtime + 400.0, 1, 1);
      model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);
      case_idle(0, gap[k / 3]);
      case_data(0, 3, HIT_NONE, 2);
      case_wait();
      case_retry(0, ACK_ACK, 3, e);
      case_wait();
      cut_want[CNT_ACCEPTED] = 1;
      cut_want[CNT_EMITTED] = 1;
      cut_want[CNT_FCS_ERRORS] = 1;
      cut_want[CNT_BREAK0] = (lanes != 1);
      cut_want[CNT_BREAK1] = (lanes != 0);
      cut_want[CNT_DESKEW] = 1;
      cut_emit[3] = '{int'(e)};
      cut_lost = 4'b0111;
      cut_verify(label);
    end
    cut_case_end();
  endtask

  // Case 4: a frame at R + 2047 resynchronizes when the ACK that sets R acts in its result's cycle
  task automatic cut_floor_edge();
    int v;
    int k;
    int got;
    logic [11:0] a;
    string label;
    cut_case("4", "frame at ack_seq + 2048 on a lost lane with rv clear, ACK in and before its result's cycle");
    for (int nwords = 2; nwords <= 4; nwords += 2) begin
      for (int early = 0; early < 3; early++) begin
        k = 3 * (nwords / 2 - 1) + early;
        if (!cut_trial_selected($sformatf("4.%0d", k))) continue;
        v = k % 4;
        a = 12'(1000 + 100 * k);
        label = $sformatf("4.%0d (%0d-word frame, ACK's last word %0d cycles ahead)", k, nwords, early + 1);
        case_start({"cut ", label});

        // disable and enable A, so every lane is lost with rv clear
        set_ctrl(2'b10);
        cycles(20);
        set_ctrl(2'b11);
        cycles(60);

        // a + 2048 on A, and B's ACK of a with its last word early + 1 cycles ahead at the pins
        cut_mark();
        case_sequence(0, v, a + 12'd2048);
        case_offset(nwords - 3 - early);
        case_data(0, v, HIT_NONE, nwords);
        case_retry(0, ACK_ACK, v, a);
        case_wait();
        got = int'((last_word_t[0] - last_word_t[2]) / (2.0 * core_half));
        if (got != early + 1) fail($sformatf("%s: ACK's last word %0d cycles ahead at the pins, case needs %0d", label, got, early + 1));
        case_retry(0, ACK_ACK, v, a + 12'd2048);
        case_wait();
        cut_want[CNT_ACCEPTED] = 1;
        cut_want[CNT_EMITTED] = 1;
        cut_want[CNT_SKIPPED] = 2047;
        cut_emit[v] = '{int'(a + 12'd2048)};
        cut_lost = 4'hF & ~(4'h1 << v);
        cut_verify(label);
      end
    end
    cut_case_end();
  endtask

  // Case 5: a frame is judged against the floor that a NACK after E sets in its result's cycle
  task automatic cut_nack_floor();
    int v;
    int k;
    int got;
    int step [4] = '{0, 1, 2047, -1};
    logic [11:0] n;
    logic [11:0] s;
    bit resync;
    string label;
    cut_case("5", "frame at or after ack_seq, or just before it, on a lost lane with rv clear, NACK after E in and before its result's cycle");
    for (int j = 0; j < 4; j++) begin
      for (int nwords = 2; nwords <= 4; nwords += 2) begin
        for (int early = 0; early < 3; early++) begin
          k = 6 * j + 3 * (nwords / 2 - 1) + early;
          if (!cut_trial_selected($sformatf("5.%0d", k))) continue;
          v = k % 4;
          n = 12'(1000 + 40 * k);
          s = n + 12'(step[j]);
          resync = step[j] >= 0;
          label = $sformatf("5.%0d (seq n %s %0d, %0d-word frame, NACK's last word %0d cycles ahead)", k,
                            resync ? "+" : "-", resync ? step[j] : -step[j], nwords, early + 1);
          case_start({"cut ", label});

          // disable and enable A, so every lane is lost with rv clear
          set_ctrl(2'b10);
          cycles(20);
          set_ctrl(2'b11);
          cycles(60);

          // s on A, and B's NACK of n with its last word early + 1 cycles ahead at the pins
          cut_mark();
          case_sequence(0, v, s);
          case_offset(nwords - 3 - early);
          case_data(0, v, HIT_NONE, nwords);
          case_retry(0, ACK_NACK, v, n);
          case_wait();
          got = int'((last_word_t[0] - last_word_t[2]) / (2.0 * core_half));
          if (got != early + 1) fail($sformatf("%s: NACK's last word %0d cycles ahead at the pins, case needs %0d", label, got, early + 1));

          // Acknowledge s, which releases it, or is stale below the floor n
          case_retry(0, ACK_ACK, v, s);
          case_wait();
          cut_want[CNT_REWINDS] = 1;
          if (resync) begin
            cut_want[CNT_ACCEPTED] = 1;
            cut_want[CNT_EMITTED] = 1;
            cut_want[CNT_SKIPPED] = step[j];
            cut_emit[v] = '{int'(s)};
            cut_lost = 4'hF & ~(4'h1 << v);
          end else begin
            cut_want[CNT_REPLAYS] = 1;
            cut_lost = 4'hF;
          end
          cut_verify(label);
        end
      end
    end
    cut_case_end();
  endtask

  // Clock the two lanes of direction d (A unless told) with period_ns while the direction idles
  task automatic lanes_period(real period_ns, int d = 0);
    while (!link.idle_queued(d)) cycles(1);
    cycles(8);
    for (int l = 2 * d; l < 2 * d + 2; l++) begin
      lane_half[l] = period_ns / 2.0;
      link.lane_period[l] = period_ns;
    end
    cycles(8);
    $display("%0t: lanes %s0 and %s1 at %0.3f ns", $realtime, d ? "b" : "a", d ? "b" : "a", period_ns);
  endtask

  // Timestamp band of direction A's emitted data frames, in core cycles from the core edge
  // before the later half of a frame's first word is captured
  bit band_on;
  bit band_seen;
  longint band_lo;
  longint band_hi;
  int band_frames;
  longint band_offset [int];

  task automatic band_start();
    band_on = 1;
    band_seen = 0;
    band_frames = 0;
    band_offset.delete();
  endtask

  function automatic void check_band(int d, obs_t o);
    tx_c tx;
    longint offset;
    int key;
    if (d != 0 || o.words[0][1:0] != 2'd0) return;
    for (int i = tx_table.size() - 1; i >= 0 && i >= tx_table.size() - 600; i--) begin
      tx = tx_table[i];
      if (tx.dir != d || tx.nwords != o.nwords || tx.words[0] != o.words[0]) continue;

      // a frame sent more than once may be emitted from any copy
      if (frame_copies[tx.frame_id] != 1 || tx.t_first < 0.0) return;
      offset = longint'(o.timestamp) - tx.tb_first;
      key = frame_key(o.vl, o.words[0][15:4]);
      band_offset[key] = offset;
      band_frames++;
      if (!band_seen) begin
        band_seen = 1;
        band_lo = offset;
        band_hi = offset;
      end else if ((offset > band_lo + 2) || (offset < band_hi - 2)) begin
        fail($sformatf("cut %s: A vl %0d seq %0d timestamp %0d cycles from the pins, frames before it %0d to %0d", cut_id,
                       o.vl, o.words[0][15:4], offset, band_lo, band_hi));
      end else begin
        if (offset < band_lo) band_lo = offset;
        if (offset > band_hi) band_hi = offset;
      end
      return;
    end
  endfunction

  // Case 6: the first word of a frame whose word 1 is lost pairs in the cycle of the lane break
  task automatic cut_break_pair();
    item_c it;
    logic [11:0] e;
    int lanes;
    int j;
    int skew_ps;
    int got_ps;
    int move;
    string lane_names [3] = '{"a0", "a1", "a0 and a1"};
    string label;
    cut_case("6", "four-word frame whose word 1 is not delivered, lanes at 1,280 ps skewed by 840 to 1,220 ps");
    case_start("cut 6");
    lanes_period(LANE_NS);
    cut_place(1, 12'd2700);
    for (int k = 0; k < 48; k++) begin
      if (!cut_trial_selected($sformatf("6.%0d", k))) continue;
      lanes = k / 16;
      j = k % 16;
      skew_ps = 840 + 380 * j / 15;
      move = (k * 3) % 5;
      label = $sformatf("6.%0d (word 1 lost on %s, %s %0d ps ahead, start moved %0d cycles)", k, lane_names[lanes],
                        (j % 2) ? "a1" : "a0", skew_ps, move);

      // put the leading lane skew_ps ahead of the other while the lanes idle
      lanes_shift(0, (j % 2) ? skew_ps : -skew_ps);

      // E damaged, its word 1 not delivered
      e = link.next_seq[0][1];
      cut_mark();
      cycles(move);
      it = new(ITEM_JUNK);
      it.vl = 1;
      it.nwords = 4;
      it.ftype = 0;
      it.use_seq = 1;
      it.seq = e;
      it.drop_lane = lanes;
      it.drop_word = 1;
      it.fates = FATE_BAD;
      link.push_item(0, it);
      if (lanes != 1) model.add_contrib(0, CNT_BREAK0, $realtime, $realtime + 400.0, 1, 1);
      if (lanes != 0) model.add_contrib(0, CNT_BREAK1, $realtime, $realtime + 400.0, 1, 1);
      model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);

      // about 30 core cycles later the good E, then its ACK
      case_idle(0, 22);
      case_data(0, 1, HIT_NONE, 2);
      case_wait();
      got_ps = int'((first_word_t[0] - first_word_t[1]) * 1000.0);
      if (got_ps != ((j % 2) ? skew_ps : -skew_ps)) begin
        fail($sformatf("%s: a0's words follow a1's by %0d ps at the pins, case needs %0d", label, got_ps,
                       (j % 2) ? skew_ps : -skew_ps));
      end
      case_retry(0, ACK_ACK, 1, e);
      case_wait();
      cut_want[CNT_ACCEPTED] = 1;
      cut_want[CNT_EMITTED] = 1;
      cut_want[CNT_FCS_ERRORS] = 1;
      cut_want[CNT_BREAK0] = (lanes != 1);
      cut_want[CNT_BREAK1] = (lanes != 0);
      cut_want[CNT_DESKEW] = 1;
      cut_emit[1] = '{int'(e)};
      cut_lost = 4'b1101;
      cut_verify(label);
    end
    cut_case_end();
  endtask

  // Lose count valid words of lane l, the first of them first words ahead of the link's next word
  function automatic void lose_words(int l, int first, int count);
    drop_from[l] = link.word_count[0] + first;
    drop_count[l] = count;
  endfunction

  // Case 7: frames after words lost on one lane keep their timestamps in the band
  task automatic cut_late_stamp();
    item_c it;
    logic [11:0] e;
    logic [31:0] start_counts [NUM_COUNTERS];
    logic [31:0] value;
    logic [1:0] resp;
    longint delta;
    int skews [3] = '{-793, 610, -1150};
    int events;
    int lane;
    int count;
    int losses [2];
    string label;
    string figures;
    bit ok;
    cut_case("7", "timestamps after lost words, lanes at 1,280 ps");
    case_start("cut 7");
    lanes_period(LANE_NS);
    band_start();
    lanes_shift(0, -793);
    cut_place(2, 12'd2800);
    for (int k = 0; k < 5; k++) begin
      if (!cut_trial_selected($sformatf("7.%0d", k))) continue;
      label = $sformatf("7.%0d (a1 793 ps behind a0, start moved %0d cycles)", k, k);

      // four-word E, four-word E and two-word E back to back, a0 losing the middle four words
      e = link.next_seq[0][2];
      cut_mark();
      cycles(k);
      lose_words(0, 2, 4);
      for (int f = 0; f < 2; f++) begin
        it = new(ITEM_JUNK);
        it.vl = 2;
        it.nwords = 4;
        it.ftype = 0;
        it.use_seq = 1;
        it.seq = e;
        it.fates = f ? FATE_VANISH : FATE_BAD;
        link.push_item(0, it);
      end
      case_data(0, 2, HIT_NONE, 2);
      model.add_contrib(0, CNT_BREAK0, $realtime, $realtime + 400.0, 1, 1);
      model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);
      case_wait();
      case_retry(0, ACK_ACK, 2, e);
      case_wait();
      if (band_offset.exists(frame_key(2, e))) begin
        $display("%s: seq %0d timestamp %0d cycles from the pins, frames so far %0d to %0d", label, e,
                 band_offset[frame_key(2, e)], band_lo, band_hi);
      end
      cut_want[CNT_ACCEPTED] = 1;
      cut_want[CNT_EMITTED] = 1;
      cut_want[CNT_FCS_ERRORS] = 1;
      cut_want[CNT_BREAK0] = 1;
      cut_want[CNT_DESKEW] = 1;
      cut_emit[2] = '{int'(e)};
      cut_lost = 4'b1011;
      cut_verify(label);
    end

    // link traffic with runs of one to five words lost on either lane, at three skews
    for (int k = 0; k < 3; k++) begin
      if (!cut_trial_selected($sformatf("7.%0d", 5 + k))) continue;
      label = $sformatf("7.%0d (traffic, %s %0d ps ahead, lost words)", 5 + k, (skews[k] > 0) ? "a1" : "a0",
                        (skews[k] > 0) ? skews[k] : -skews[k]);
      lanes_shift(0, skews[k]);
      cut_mark();
      for (int i = 0; i < NUM_COUNTERS; i++) start_counts[i] = cut_counts[i];
      losses = '{0, 0};
      for (int c = 0; c < 2; c++) link.spacing[c] = (WIN_CROSSING + WIN_RESULT_MAX) * 2.0 * core_half + LANE_NS + 0.6;

      // B carries only control frames, so that A's damaged frames hold no retry fields for B
      traffic_on(0.5);
      link.traffic[1] = 0;
      link.drain[1] = 1;
      wait_frames_dir(0, link.sent_frames[0] + 20, 5000.0);
      for (events = 0; events < 6; events++) begin
        lane = bench_rng.below(2);
        count = bench_rng.range(1, 5);
        losses[lane]++;
        lose_words(lane, 2, count);
        link.disrupt(1, $realtime, $realtime + 30.0 * LANE_NS, FATE_VANISH | FATE_BAD | FATE_GOOD);
        model.add_contrib(0, CNT_BREAK0 + lane, $realtime, $realtime + 60.0, 1, 1);
        model.add_contrib(0, CNT_DESKEW, $realtime, $realtime + 60.0, 1, 1);
        $display("%0t: %s: lane a%0d loses %0d words from word %0d", $realtime, label, lane, count, drop_from[lane]);
        wait_frames_dir(0, link.sent_frames[0] + 30, 5000.0);
      end
      drain(20000.0);
      for (int c = 0; c < 2; c++) link.spacing[c] = 0.0;

      // breaks and deskew losses exactly as lost, the rest as the model reads them
      ok = 1;
      cycles(60);
      figures = "";
      for (int i = CNT_BREAK0; i <= CNT_DESKEW; i++) begin
        axi_read(REG_A_BASE + 12'(4 * i), value, resp);
        delta = longint'(value) - longint'(start_counts[i]);
        figures = {figures, $sformatf(" %s %0d/%0d", counter_names[i], delta,
                                      (i == CNT_DESKEW) ? events : losses[i - CNT_BREAK0])};
        if (delta != ((i == CNT_DESKEW) ? events : losses[i - CNT_BREAK0])) begin
          ok = 0;
          fail($sformatf("%s: A_%s rose by %0d, case expects %0d", label, counter_names[i], delta,
                         (i == CNT_DESKEW) ? events : losses[i - CNT_BREAK0]));
        end
      end
      check_counters(label);
      if (errors + model_errors != cut_trial_errors) ok = 0;
      cut_trials++;
      if (!ok) cut_trials_failed++;
      $display("CUT %s: %s (seen/expected)%s, the case's %0d frames so far %0d to %0d cycles from the pins", label,
               ok ? "PASS" : "FAIL", figures, band_frames, band_lo, band_hi);
    end
    band_on = 0;
    cut_case_end();
  endtask

  // Case 8: when a lane of B breaks, its partner's queue holds its halves of the lost word and
  // of the breaking word. The trim drops only the first, so the frame that the breaking word
  // starts pairs and is delivered. The lanes run at the rated 1,280 ps, and the partner leads
  // by more than one core period, so that both halves are queued before the break.
  task automatic cut_break_trim();
    item_c it;
    logic [11:0] bad_seq;
    logic [11:0] good_seq;
    int lose;
    int lead_ps;
    int want_ps;
    int got_ps;
    int move;
    int bad_words;
    int good_words;
    int bad_vl;
    int good_vl;
    string label;
    cut_case("8", "B's lane loses the last word of a bad frame, the next frame back to back, partner 960 to 1,220 ps ahead at 1,280 ps");
    case_start("cut 8");
    cut_dir = 1;
    lanes_period(LANE_NS, 1);
    cut_place(0, 12'd3100, 1);
    cut_place(1, 12'd3200, 1);
    for (int k = 0; k < 8; k++) begin
      if (!cut_trial_selected($sformatf("8.%0d", k))) continue;
      lose = (k % 2) ? 0 : 1;
      lead_ps = 960 + 260 * (k / 2) / 3;
      move = k % 3;
      bad_words = ((k / 2) % 2) ? 4 : 2;
      good_words = (k < 4) ? 2 : 4;
      bad_vl = (k / 4) % 2;
      good_vl = 1 - bad_vl;
      want_ps = lose ? -lead_ps : lead_ps;
      label = $sformatf("8.%0d (b%0d loses word %0d of a %0d-word frame, b%0d %0d ps ahead, start moved %0d cycles)", k,
                        lose, bad_words - 1, bad_words, 1 - lose, lead_ps, move);

      // put the partner lead_ps ahead of the losing lane while the lanes idle
      lanes_shift(0, want_ps, 1);

      // E of bad_vl, bad, its last word not delivered on the losing lane, then good_vl's E back to back
      bad_seq = link.next_seq[1][bad_vl];
      good_seq = link.next_seq[1][good_vl];
      cut_mark();
      cycles(move);
      it = new(ITEM_JUNK);
      it.vl = bad_vl;
      it.nwords = bad_words;
      it.ftype = 0;
      it.use_seq = 1;
      it.seq = bad_seq;
      it.drop_lane = lose;
      it.drop_word = bad_words - 1;
      it.fates = FATE_BAD;
      link.push_item(1, it);
      model.add_contrib(1, CNT_BREAK0 + lose, $realtime, $realtime + 400.0, 1, 1);
      model.add_contrib(1, CNT_DESKEW, $realtime, $realtime + 400.0, 1, 1);
      case_data(1, good_vl, HIT_NONE, good_words);
      case_wait();
      got_ps = int'((first_word_t[2] - first_word_t[3]) * 1000.0);
      if (got_ps != want_ps) fail($sformatf("%s: b0's words follow b1's by %0d ps at the pins, case needs %0d", label, got_ps, want_ps));
      case_retry(1, ACK_ACK, good_vl, good_seq);
      case_wait();
      cut_want[CNT_ACCEPTED] = 1;
      cut_want[CNT_EMITTED] = 1;
      cut_want[CNT_FCS_ERRORS] = 1;
      cut_want[CNT_BREAK0] = (lose == 0);
      cut_want[CNT_BREAK1] = (lose == 1);
      cut_want[CNT_DESKEW] = 1;
      cut_emit[good_vl] = '{int'(good_seq)};
      cut_lost = 4'b1100;
      cut_verify(label);
    end
    cut_case_end();
  endtask

  // Case 9: a NACK after E keeps the lane's place up to 32 past O and loses it from 33 on.
  // O is 7 modulo 16 before each far NACK, so the NACKs 33 to 40 past it have bit 3 set.
  task automatic cut_nack_reach();
    logic [11:0] start [4] = '{12'd1030, 12'd2054, 12'd3078, 12'd4086};
    logic [11:0] o;
    logic [11:0] n;
    logic [11:0] s;
    logic [31:0] value;
    logic [1:0] resp;
    int k;
    int ahead;
    bit far;
    string label;
    cut_case("9", "NACK after E on every lane of A, 32 past O and 33 to 40 past O with bit 3 of its seq set");
    case_start("cut 9");
    for (int v = 0; v < 4; v++) cut_place(v, start[v]);
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 3; i++) begin
        k = 3 * v + i;
        ahead = (i == 0) ? 33 + v : (i == 1) ? 40 - v : 32;
        far = ahead > 32;
        if (!cut_trial_selected($sformatf("9.%0d", k))) continue;
        o = link.next_seq[0][v];
        n = o + 12'(ahead);
        label = $sformatf("9.%0d (vl %0d, O %0d, NACK %0d, %0d past O)", k, v, o, n, ahead);
        if (far && !n[3]) fail($sformatf("%s: bit 3 of the NACK's seq is clear, case needs it set", label));

        // NACK n with E = A = O; far: lost with R = n, near: E = n and the place kept
        cut_mark();
        case_retry(0, ACK_NACK, v, n);
        case_wait();
        cycles(100);
        axi_read(REG_STATUS, value, resp);
        if (value[8 + v] !== far) begin
          fail($sformatf("%s: STATUS lost bit of A vl %0d is %b after the NACK, case expects %0d", label, v, value[8 + v], far));
        end

        // far: s at or after R resynchronizes, and s + 1 is 7 modulo 16; near: n is accepted at E
        s = far ? n + 12'((22 - int'(n[3:0])) % 16) : n;
        case_sequence(0, v, s);
        case_data(0, v, HIT_NONE, (k % 2) ? 4 : 2);
        case_wait();
        case_retry(0, ACK_ACK, v, s);
        case_wait();
        cut_want[CNT_ACCEPTED] = 1;
        cut_want[CNT_EMITTED] = 1;
        cut_want[CNT_REWINDS] = 1;
        cut_want[CNT_SKIPPED] = ahead + int'(s - n);
        cut_emit[v] = '{int'(s)};
        cut_lost = 4'b0000;
        cut_verify(label);
      end
    end
    cut_case_end();
  endtask

  // Case 10: a bad frame whose result falls in the header cycle of the next frame of its lane.
  // That header is classified against the Eh that the bad frame's header set, and the bad
  // frame's reload replaces Eh in the same cycle. The next frame has no eof and is cut by a
  // control frame's first word, so its abort comes after its header; Eh must keep the reload's
  // value, and the NACKed frame's replay is then taken. One idle word between the two frames
  // puts the result in that header cycle for frames of two and of four words; no idle word or
  // two idle words put it one cycle after or before.
  task automatic cut_result_at_header();
    item_c it;
    logic [11:0] s;
    int v;
    int nwords;
    int idle;
    string label;
    cut_case("10", "bad frame's result in the next same-lane header's cycle, that frame cut by a control frame, then NACK and replay");
    case_start("cut 10");
    cut_place(2, 12'd3400);
    cut_place(3, 12'd3500);
    for (int k = 0; k < 8; k++) begin
      if (!cut_trial_selected($sformatf("10.%0d", k))) continue;
      v = 2 + k % 2;
      nwords = ((k / 2) % 2) ? 4 : 2;
      idle = (k < 4) ? 1 : 2 * ((k / 2) % 2);
      s = link.next_seq[0][v];
      label = $sformatf("10.%0d (vl %0d, bad %0d-word %0d, %0d idle, %0d cut, control)", k, v, nwords, s, idle, s + 12'd1);

      // s damaged before the tap, then s + 1 without eof, cut by a control frame's first word
      cut_mark();
      case_data(0, v, HIT_BEFORE, nwords);
      case_idle(0, idle);
      it = new(ITEM_JUNK);
      it.vl = v;
      it.nwords = 2;
      it.ftype = 0;
      it.use_seq = 1;
      it.seq = s + 12'd1;
      it.no_eof = 1;
      link.push_item(0, it);
      it = new(ITEM_CONTROL);
      it.vl = v;
      it.ack_kind = ACK_NONE;
      link.push_item(0, it);
      case_wait();

      // NACK s at E, the replay of s, then s + 1 and its ACK
      case_retry(0, ACK_NACK, v, s);
      case_wait();
      case_resend(0, v, s, HIT_NONE);
      case_data(0, v, HIT_NONE, 2);
      case_wait();
      case_retry(0, ACK_ACK, v, s + 12'd1);
      case_wait();
      cut_want[CNT_ACCEPTED] = 2;
      cut_want[CNT_EMITTED] = 2;
      cut_want[CNT_FCS_ERRORS] = 2;
      cut_want[CNT_CONTROL] = 1;
      cut_emit[v] = '{int'(s), int'(s + 12'd1)};
      cut_lost = 4'b0011;
      cut_verify(label);
    end
    cut_case_end();
  endtask

  task automatic run_cuts();
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    for (int d = 0; d < 2; d++) link.spacing[d] = 0.0;
    lane_offset_ps = int'(1000.0 * lane_phase[0]);
    if (!$value$plusargs("cut=%s", cut_only)) cut_only = "";
    $display("cuts: figures are deltas of A's counters over each check (B's in case 8), seen/expected");
    if (cut_selected("1a")) cut_one_word();
    if (cut_selected("1a-sof")) cut_spurious_sof();
    if (cut_selected("1b")) cut_lost_last_word();
    if (cut_selected("1c")) cut_missing_eof();
    if (cut_selected("3")) cut_second_word();
    if (cut_selected("4")) cut_floor_edge();
    if (cut_selected("5")) cut_nack_floor();
    if (cut_selected("9")) cut_nack_reach();
    if (cut_selected("10")) cut_result_at_header();
    if (cut_selected("2")) cut_break_lead();

    // Cases 6 to 8 leave the lanes of A or B at 1,280 ps, so they run last
    if (cut_selected("6")) cut_break_pair();
    if (cut_selected("7")) cut_late_stamp();
    if (cut_selected("8")) cut_break_trim();
    if (cut_results.size() == 0) fail({"cuts: no case named ", cut_only});
    foreach (cut_results[i]) $display("cuts: %s", cut_results[i]);
  endtask


  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    started = 0;
    core_rst_n = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_rst_n[l] = 1'b0;
      lane_data[l] = '0;
      lane_ctrl[l] = '0;
    end
    for (int d = 0; d < 2; d++) begin
      trc_ready[d] = 1'b0;
      ready_mode[d] = READY_HIGH;
      stall_left[d] = 0;
      ready_high[d] = 1.0;
      open_frame[d] = 0;
      last_stalled[d] = 0;
      words_out[d] = 0;
      window_words[d] = 0;
      frames_out[d] = 0;
      idle_cycles[d] = 0;
      for (int v = 0; v < 4; v++) begin
        intent_ptr[d][v] = 0;
        intent_free[d][v] = 0;
        have_last_ts[d][v] = 0;
      end
    end
    window_lo = 1.0e30;
    window_hi = 0.0;
    if (!$value$plusargs("dump_lo=%f", dump_lo)) dump_lo = -1.0;
    show_bubbles = $test$plusargs("show_bubbles");
    if (!$value$plusargs("debug_dir=%d", debug_dir)) debug_dir = -1;
    if (!$value$plusargs("debug_vl=%d", debug_vl)) debug_vl = -1;
    if (!$value$plusargs("dump_hi=%f", dump_hi)) dump_hi = -1.0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ctrl_shadow = 2'b00;
    output_quiet_until_enable = 1;
    cfg_rise_t = -1.0;
    cfg_fall_t = -1.0;
    scan_clocks = 0;
    cfg_edges_since_restart = 0;
    step_count = 0;
    core_cycle = 0;
    for (int d = 0; d < 2; d++) pin_offset[d] = -1;
    rst_assert_t = 0.0;
    rst_release_t = 0.0;
    rst_edges = 0;
    last_eof_t[0] = -1.0;
    last_eof_t[1] = -1.0;
    aw_taken_t = 0.0;
    ar_taken_t = 0.0;
    aw_taken_edge = 0;
    ar_taken_edge = 0;
    #0.01;
    cfg_sample = 0.8 * 4.0 * core_half;
    timebase_start = 48'h100000 + longint'(bench_rng.below(1 << 20)) * 256;
    model = new();
    model.set_period(2.0 * core_half);
    link = new(seed, model);
    for (int l = 0; l < 4; l++) link.lane_period[l] = 2.0 * lane_half[l];
    watchdog_ns = 120000.0;
    $display("llrt_tb: test %s seed %0d core period %0.4f ns lane periods %0.3f %0.3f %0.3f %0.3f ns",
             test_name, seed, 2.0 * core_half, 2.0 * lane_half[0], 2.0 * lane_half[1], 2.0 * lane_half[2], 2.0 * lane_half[3]);
    started = 1;
    bring_up();
    cycles(40);
    if (test_name != "axi") begin
      set_ctrl(2'b11);
      cycles(40);
    end

    // same-lane frames apart by the spec's header-to-result bound, except in the clean line-rate runs
    if (test_name != "workload" && test_name != "capacity") begin
      for (int d = 0; d < 2; d++) link.spacing[d] = (WIN_CROSSING + WIN_RESULT_MAX) * 2.0 * core_half + LANE_NS + 0.6;
    end
    case (test_name)
      "workload": run_workload();
      "capacity": run_capacity();
      "nack": run_nack();
      "errors": run_errors();
      "stall": run_stall();
      "resets": run_resets();
      "axi": run_axi();
      "deskew": run_deskew();
      "tap_loss": run_tap_loss();
      "review": run_review();
      "model": run_model();
      "cuts": run_cuts();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total_forks;
    int worst;
    total_forks = 0;
    worst = 0;
    for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) begin
      total_forks += model.vls[d][v].fork_count;
      if (model.vls[d][v].max_hyps > worst) worst = model.vls[d][v].max_hyps;
    end
    $display("summary: sent A %0d frames (%0d words, %0d damaged, %0d replays), B %0d frames (%0d words, %0d damaged, %0d replays)",
             link.sent_frames[0], link.sent_words[0], link.corrupted[0], link.replays_sent[0],
             link.sent_frames[1], link.sent_words[1], link.corrupted[1], link.replays_sent[1]);
    $display("summary: emitted A %0d frames, B %0d frames; model forks %0d, at most %0d open readings per lane",
             frames_out[0], frames_out[1], total_forks, worst);
    foreach (seen[text]) if (seen[text] > 3) $display("ERROR repeated %0d times: %s", seen[text], text);
    if (model_errors > 0) errors += model_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1.0;
    #(watchdog_ns);
    $display("ERROR watchdog: run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
