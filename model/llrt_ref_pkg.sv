// LLRT reference model

package llrt_ref_pkg;

  typedef logic [511:0] word_t;

  // counter offsets within a direction
  localparam int CNT_ACCEPTED   = 0;
  localparam int CNT_EMITTED    = 1;
  localparam int CNT_FCS_ERRORS = 2;
  localparam int CNT_REPLAYS    = 3;
  localparam int CNT_GAPS       = 4;
  localparam int CNT_OVERFLOWS  = 5;
  localparam int CNT_SKIPPED    = 6;
  localparam int CNT_CONTROL    = 7;
  localparam int CNT_REWINDS    = 8;
  localparam int CNT_BREAK0     = 9;
  localparam int CNT_BREAK1     = 10;
  localparam int CNT_DESKEW     = 11;
  localparam int CNT_RESERVED0  = 12;
  localparam int CNT_RESERVED1  = 13;
  localparam int NUM_COUNTERS   = 14;

  // per virtual lane counters kept by a hypothesis
  localparam int VC_ACCEPTED  = 0;
  localparam int VC_REPLAYS   = 1;
  localparam int VC_GAPS      = 2;
  localparam int VC_OVERFLOWS = 3;
  localparam int VC_SKIPPED   = 4;
  localparam int VC_REWINDS   = 5;
  localparam int NUM_VC       = 6;

  // header-stage classes
  localparam int CLASS_OFF    = 1;
  localparam int CLASS_WRITE  = 2;
  localparam int CLASS_NOROOM = 3;
  localparam int CLASS_REPLAY = 4;
  localparam int CLASS_GAP    = 5;
  localparam int CLASS_VANISH = 6;

  // what the block may make of a frame on the tap
  localparam int FATE_VANISH = 1;
  localparam int FATE_BAD    = 2;
  localparam int FATE_GOOD   = 4;

  // model events
  localparam int EV_HEADER = 0;
  localparam int EV_RESULT = 1;
  localparam int EV_PEER   = 2;
  localparam int EV_ENABLE = 3;
  localparam int EV_CLEAR  = 4;
  localparam int EV_RESET  = 5;

  localparam int ST_HEADER  = 0;
  localparam int ST_RESULT  = 1;
  localparam int ST_PEER    = 2;
  localparam int ST_CONTROL = 3;

  localparam int ACK_NONE = 0;
  localparam int ACK_ACK  = 1;
  localparam int ACK_NACK = 2;

  // outcome of a decision on O
  localparam int DEC_FALSE = 0;
  localparam int DEC_TRUE  = 1;
  localparam int DEC_OPEN  = 2;

  // Timing windows in core cycles. Results come two to eight cycles after
  // the header, a peer ACK or NACK acts three cycles after the CRC (five at
  // most), and the crossing moves a word by up to two cycles.
  localparam real WIN_CROSSING = 2.5;
  localparam real WIN_RESULT_MIN = 2.0;
  localparam real WIN_RESULT_MAX = 8.0;
  localparam real WIN_PEER_MIN = 1.0;
  localparam real WIN_PEER_MAX = 4.0;
  localparam int TS_SPREAD = 3;
  // Frames captured just after a lane reset wait while the partner's queue
  // discards its older words, up to this far from the pins.
  localparam int TS_AFTER_LANE_RESET = 7;
  localparam real TS_LANE_RESET_NS = 20.0;
  // A lane word's reserved count is in its counter by this many core edges.
  localparam int RESERVED_LATENCY = 10;
  localparam int MAX_HYPOTHESES = 600;
  // Bench assumption: at most this many frames of one virtual lane are read
  // out of the buffer and not yet fully emitted.
  localparam int READ_AHEAD = 4;

  // shared model state
  real core_ns = 0.9412;
  real core_first_edge = 0.0;
  longint timebase_start = 0;
  int model_errors = 0;
  int model_notes = 0;
  int r10_tight = 0;
  int debug_dir = -1;
  int debug_vl = -1;

  function automatic void model_error(string text);
    model_errors++;
    if (model_errors <= 30) $display("ERROR %0t model: %s", $realtime, text);
  endfunction

  // sequence arithmetic
  function automatic int seq_dist(logic [11:0] x, logic [11:0] y);
    logic [11:0] d;
    d = x - y;
    return int'(d);
  endfunction

  function automatic bit seq_at_or_after(logic [11:0] x, logic [11:0] y);
    return seq_dist(x, y) < 2048;
  endfunction

  function automatic bit seq_after(logic [11:0] x, logic [11:0] y);
    return x != y && seq_dist(x, y) < 2048;
  endfunction

  // Ethernet CRC-32
  logic [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_init();
    logic [31:0] c;
    for (int n = 0; n < 256; n++) begin
      c = 32'(n);
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
      crc_table[n] = c;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [7:0] frame_byte(input word_t words [4], input int index);
    return words[index / 64][8 * (index % 64) +: 8];
  endfunction

  // CRC over bytes 0 to count-1, final inversion applied
  function automatic logic [31:0] crc_bytes(input word_t words [4], input int count);
    logic [31:0] c;
    logic [7:0] b;
    if (!crc_table_ready) crc_init();
    c = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      b = frame_byte(words, i);
      c = (c >> 8) ^ crc_table[(c ^ 32'(b)) & 32'hFF];
    end
    return ~c;
  endfunction

  // header layout
  function automatic logic [63:0] make_header(int ftype, int vl, int seq, int length,
                                             int ack_kind, int ack_vl, int ack_seq,
                                             int credit, int credit_vl);
    logic [63:0] h;
    h = '0;
    h[1:0] = 2'(ftype);
    h[3:2] = 2'(vl);
    h[15:4] = 12'(seq);
    h[23:16] = 8'(length);
    h[25:24] = 2'(ack_kind);
    h[27:26] = 2'(ack_vl);
    h[39:28] = 12'(ack_seq);
    h[47:40] = 8'(credit);
    h[49:48] = 2'(credit_vl);
    return h;
  endfunction

  // content bytes of word i
  function automatic int word_bytes(int length, int i);
    int b;
    b = length - 64 * i;
    if (b < 0) b = 0;
    if (b > 64) b = 64;
    return b;
  endfunction

  // One transmission of a frame as the tap saw it
  class tx_c;
    int id;
    int dir;
    int frame_id;
    int nwords;
    word_t words [4];
    logic [1:0] err [4];
    logic [1:0] sof [4];
    logic [1:0] eof [4];
    real t_first;
    real t_last;
    longint tb_first;
    int fates;
    bit good;
    bit judged;
    logic [63:0] header;
    int ftype;
    int vl;
    logic [11:0] seq;
    int length;
    int ack_kind;
    int ack_vl;
    logic [11:0] ack_seq;
    int fcs_contrib = -1;
    int control_contrib = -1;
    int peer_vl = -1;
    int peer_event = -1;

    // Judge the frame by the block's rules, from the bits alone
    function void judge();
      logic [31:0] fcs;
      logic [31:0] sent;
      int n;
      header = words[0][63:0];
      ftype = int'(header[1:0]);
      vl = int'(header[3:2]);
      seq = header[15:4];
      length = int'(header[23:16]);
      ack_kind = int'(header[25:24]);
      ack_vl = int'(header[27:26]);
      ack_seq = header[39:28];
      good = 1;
      if (nwords == 2) begin
        if (length < 8 || length > 124) good = 0;
      end else if (nwords == 4) begin
        if (length < 125 || length > 252) good = 0;
      end else begin
        good = 0;
      end
      if (ftype >= 2) good = 0;
      if (ack_kind == 3) good = 0;
      for (int i = 0; i < 4; i++) begin
        if (i < nwords && err[i] != 2'b00) good = 0;
      end

      // mark a word whose halves disagree on sof or eof, as err does
      for (int i = 0; i < 4; i++) begin
        if (i < nwords && (sof[i][0] != sof[i][1] || eof[i][0] != eof[i][1])) good = 0;
      end

      // a last word without eof leaves the frame to be cut
      if (nwords >= 1 && nwords <= 4 && eof[nwords - 1] == 2'b00) good = 0;
      if (good) begin
        n = nwords * 64;
        fcs = crc_bytes(words, n - 4);
        sent = {frame_byte(words, n - 1), frame_byte(words, n - 2),
                frame_byte(words, n - 3), frame_byte(words, n - 4)};
        if (fcs != sent) good = 0;
      end
      judged = 1;
    endfunction
  endclass

  tx_c tx_table [$];
  int frame_copies [int];

  // one frame seen at a trace output
  typedef struct {
    real t;
    int nwords;
    word_t words [4];
    int bytes [4];
    int vl;
    logic [47:0] timestamp;
  } obs_t;

  typedef struct {
    int kind;
    real lo;
    real hi;
    int prev;
    int dep;
    int tx;
    int peer_kind;
    logic [11:0] peer_seq;
    bit optional;
    real cut;
  } event_t;

  // Frames captured in the windows after a lane reset of their direction
  // may lie later, up to TS_AFTER_LANE_RESET cycles from the pins.
  real ts_relax_lo [2][$];
  real ts_relax_hi [2][$];
  longint ts_of_tx [int];

  function automatic bit ts_relaxed(int d, real t);
    foreach (ts_relax_lo[d][i]) if (t >= ts_relax_lo[d][i] && t <= ts_relax_hi[d][i]) return 1;
    return 0;
  endfunction

  // learned distance from the lane pins to the timestamp
  bit ts_learned [2];
  longint ts_min [2];
  longint ts_max [2];

  // One reading of a virtual lane's tracker state
  class vl_hyp;
    bit enabled;
    bit lost;
    bit lost_h;
    bit rv;
    bit dead;
    string why;
    logic [11:0] e_seq;
    logic [11:0] a_seq;
    logic [11:0] r_seq;
    logic [11:0] eh_seq;
    logic [11:0] o_base;
    bit valid [32];
    int slot_tx [32];
    logic [11:0] slot_seq [32];
    int expected [$];
    int pend_tx [$];
    int pend_class [$];
    int pend_fate [$];
    bit pend_live [$];
    bit oh_valid;
    int oh_tx;
    logic [11:0] oh_seq;
    int base;
    logic [127:0] mask;
    int obs_idx;
    longint cnt_lo [NUM_VC];
    longint cnt_hi [NUM_VC];

    function new();
      reset_state();
      base = 0;
      mask = '0;
      obs_idx = 0;
      dead = 0;
    endfunction

    function void reset_state();
      enabled = 0;
      lost = 1;
      lost_h = 1;
      rv = 0;
      e_seq = '0;
      a_seq = '0;
      r_seq = '0;
      eh_seq = '0;
      o_base = '0;
      for (int i = 0; i < 32; i++) begin
        valid[i] = 0;
        slot_tx[i] = -1;
        slot_seq[i] = '0;
      end
      expected.delete();
      pend_tx.delete();
      pend_class.delete();
      pend_fate.delete();
      pend_live.delete();
      oh_valid = 0;
      oh_tx = -1;
      oh_seq = '0;
      for (int i = 0; i < NUM_VC; i++) begin
        cnt_lo[i] = 0;
        cnt_hi[i] = 0;
      end
    endfunction

    function vl_hyp copy();
      vl_hyp c;
      c = new();
      c.enabled = enabled;
      c.lost = lost;
      c.lost_h = lost_h;
      c.rv = rv;
      c.dead = dead;
      c.e_seq = e_seq;
      c.a_seq = a_seq;
      c.r_seq = r_seq;
      c.eh_seq = eh_seq;
      c.o_base = o_base;
      c.valid = valid;
      c.slot_tx = slot_tx;
      c.slot_seq = slot_seq;
      c.expected = expected;
      c.pend_tx = pend_tx;
      c.pend_class = pend_class;
      c.pend_fate = pend_fate;
      c.pend_live = pend_live;
      c.oh_valid = oh_valid;
      c.oh_tx = oh_tx;
      c.oh_seq = oh_seq;
      c.base = base;
      c.mask = mask;
      c.obs_idx = obs_idx;
      c.cnt_lo = cnt_lo;
      c.cnt_hi = cnt_hi;
      return c;
    endfunction

    function bit same(vl_hyp o);
      if (enabled != o.enabled || lost != o.lost || lost_h != o.lost_h || rv != o.rv) return 0;
      if (oh_valid != o.oh_valid || (oh_valid && (oh_tx != o.oh_tx || oh_seq != o.oh_seq))) return 0;
      if (e_seq != o.e_seq || a_seq != o.a_seq || eh_seq != o.eh_seq) return 0;
      if (rv && r_seq != o.r_seq) return 0;
      if (o_base != o.o_base) return 0;
      if (base != o.base || mask != o.mask || obs_idx != o.obs_idx) return 0;
      if (expected.size() != o.expected.size()) return 0;
      if (pend_tx.size() != o.pend_tx.size()) return 0;
      foreach (expected[i]) if (expected[i] != o.expected[i]) return 0;
      foreach (pend_tx[i]) begin
        if (pend_tx[i] != o.pend_tx[i] || pend_class[i] != o.pend_class[i]) return 0;
        if (pend_fate[i] != o.pend_fate[i] || pend_live[i] != o.pend_live[i]) return 0;
      end
      for (int i = 0; i < 32; i++) begin
        if (valid[i] != o.valid[i]) return 0;
        if (valid[i] && (slot_tx[i] != o.slot_tx[i] || slot_seq[i] != o.slot_seq[i])) return 0;
      end
      return 1;
    endfunction

    function void widen(vl_hyp o);
      for (int i = 0; i < NUM_VC; i++) begin
        if (o.cnt_lo[i] < cnt_lo[i]) cnt_lo[i] = o.cnt_lo[i];
        if (o.cnt_hi[i] > cnt_hi[i]) cnt_hi[i] = o.cnt_hi[i];
      end
    endfunction

    function void count(int index, longint amount);
      cnt_lo[index] += amount;
      cnt_hi[index] += amount;
    endfunction

    function void count_maybe(int index);
      cnt_hi[index] += 1;
    endfunction

    function bit applied(int k);
      if (k < 0) return 1;
      if (k < base) return 1;
      if (k - base >= 128) return 0;
      return mask[k - base];
    endfunction

    function void mark(int k);
      mask[k - base] = 1'b1;
      while (mask[0]) begin
        mask = mask >> 1;
        base++;
      end
    endfunction

    // Reload the header-stage copy and cancel the queued writes
    function void reload(bit spare_head = 0);
      eh_seq = e_seq;
      lost_h = lost;
      oh_valid = 0;
      foreach (pend_live[i]) if (!(spare_head && i == 0)) pend_live[i] = 0;
    endfunction

    // Bring the header stage up to a commit, cancelling nothing
    function void follow();
      if (lost_h || seq_after(e_seq, eh_seq)) begin
        eh_seq = e_seq;
        lost_h = lost;
      end
    endfunction

    function void pop_pending();
      if (oh_valid && oh_tx == pend_tx[0]) oh_valid = 0;
      void'(pend_tx.pop_front());
      void'(pend_class.pop_front());
      void'(pend_fate.pop_front());
      void'(pend_live.pop_front());
    endfunction

    // Lose the place with floor r; an overflow of a lost lane keeps its floor
    function void lose(logic [11:0] r);
      if (lost) return;
      lost = 1;
      r_seq = r;
      rv = 1;
      reload();
    endfunction

    // Move the floor of a lost lane to r
    function void move_floor(logic [11:0] r);
      if (rv) count(VC_SKIPPED, seq_dist(r, r_seq));
      r_seq = r;
      rv = 1;
      release_to(e_seq);
    endfunction

    // Release every held frame before upto
    function void release_to(logic [11:0] upto);
      int guard;
      guard = 0;
      while (a_seq != upto && guard < 4096) begin
        if (valid[a_seq[4:0]] && slot_seq[a_seq[4:0]] == a_seq) expected.push_back(slot_tx[a_seq[4:0]]);
        a_seq = a_seq + 1;
        guard++;
      end
    endfunction

    function void discard(logic [11:0] from, logic [11:0] upto);
      logic [11:0] s;
      s = from;
      while (s != upto) begin
        valid[s[4:0]] = 0;
        s = s + 1;
      end
    endfunction
  endclass

  typedef vl_hyp vl_hyp_q [$];

  // Model of one virtual lane of one direction
  class vl_model;
    int dir;
    int vl;
    event_t events [$];
    int last_in_stream [4];
    vl_hyp hyps [$];
    obs_t obs [$];
    bit failed;
    string last_why;
    int fork_count;
    int max_hyps;
    int forks_kind [6];
    int order_forks;

    function new(int d, int v);
      vl_hyp h;
      dir = d;
      vl = v;
      for (int i = 0; i < 4; i++) last_in_stream[i] = -1;
      h = new();
      hyps.push_back(h);
      failed = 0;
      fork_count = 0;
      max_hyps = 1;
    endfunction

    function int add_event(event_t e, int stream);
      e.prev = last_in_stream[stream];
      events.push_back(e);
      last_in_stream[stream] = events.size() - 1;
      return events.size() - 1;
    endfunction

    // Lowest O that the observed read-out proves at time t
    function logic [11:0] o_low(vl_hyp h, real t);
      logic [11:0] o;
      logic [11:0] c;
      int span;
      o = h.o_base;
      span = seq_dist(h.a_seq, h.o_base);
      for (int i = obs.size() - 1; i >= 0; i--) begin
        if (obs[i].t <= t) begin
          c = obs[i].words[0][15:4] + 1;
          if (seq_dist(c, h.o_base) <= span) o = c;
          break;
        end
      end
      return o;
    endfunction

    // Highest O allowed by the read-ahead bound
    function logic [11:0] o_high(vl_hyp h);
      if (h.expected.size() > READ_AHEAD) return tx_table[h.expected[READ_AHEAD]].seq;
      return h.a_seq;
    endfunction

    // Room for seq: seq - O < 32
    function int room(vl_hyp h, logic [11:0] s, real t, int force_dec);
      logic [11:0] lo;
      lo = o_low(h, t);
      if (seq_dist(s, lo) < 32) return DEC_TRUE;
      if (seq_dist(s, o_high(h)) >= 32) return DEC_FALSE;
      if (force_dec < 0) return DEC_OPEN;
      if (force_dec == 1) h.o_base = s - 31;
      return force_dec;
    endfunction

    // Empty window: O = E
    function int empty(vl_hyp h, real t, int force_dec);
      logic [11:0] lo;
      lo = o_low(h, t);
      if (lo == h.e_seq) return DEC_TRUE;
      if (o_high(h) != h.e_seq) return DEC_FALSE;
      if (force_dec < 0) return DEC_OPEN;
      if (force_dec == 1) h.o_base = h.e_seq;
      return force_dec;
    endfunction

    // NACK after E fits the window: n - O <= 32
    function int nack_fits(vl_hyp h, logic [11:0] n, real t, int force_dec);
      logic [11:0] lo;
      lo = o_low(h, t);
      if (seq_dist(n, lo) <= 32) return DEC_TRUE;
      if (seq_dist(n, o_high(h)) > 32) return DEC_FALSE;
      if (force_dec < 0) return DEC_OPEN;
      if (force_dec == 1) h.o_base = n - 32;
      return force_dec;
    endfunction

    // Header stage; returns DEC_OPEN when O must be forked
    function int apply_header(vl_hyp h, tx_c tx, int fate, int force_dec, real t);
      int cls;
      int d;
      if (fate == FATE_VANISH) begin
        h.pend_tx.push_back(tx.id);
        h.pend_class.push_back(CLASS_VANISH);
        h.pend_fate.push_back(fate);
        h.pend_live.push_back(0);
        return 0;
      end
      if (!h.enabled) begin
        cls = CLASS_OFF;
      end else if (!h.lost_h) begin
        if (tx.seq == h.eh_seq) begin
          // room counts from a resynchronizing frame still in the queue
          if (h.oh_valid) begin
            d = (seq_dist(tx.seq, h.oh_seq) < 32) ? DEC_TRUE : DEC_FALSE;
          end else begin
            d = room(h, tx.seq, t, force_dec);
            if (d == DEC_OPEN) return DEC_OPEN;
          end
          cls = (d == DEC_TRUE) ? CLASS_WRITE : CLASS_NOROOM;
        end else if (seq_after(tx.seq, h.eh_seq)) begin
          cls = CLASS_GAP;
        end else begin
          cls = CLASS_REPLAY;
        end
      end else begin
        if (h.rv && !seq_at_or_after(tx.seq, h.r_seq)) begin
          cls = CLASS_REPLAY;
        end else begin
          d = empty(h, t, force_dec);
          if (d == DEC_OPEN) return DEC_OPEN;
          cls = (d == DEC_TRUE) ? CLASS_WRITE : CLASS_REPLAY;
          if (cls == CLASS_WRITE) begin
            h.oh_valid = 1;
            h.oh_tx = tx.id;
            h.oh_seq = tx.seq;
          end
        end
      end
      if (cls == CLASS_WRITE) begin
        h.eh_seq = tx.seq + 1;
        h.lost_h = 0;
      end
      h.pend_tx.push_back(tx.id);
      h.pend_class.push_back(cls);
      h.pend_fate.push_back(fate);
      h.pend_live.push_back(cls == CLASS_WRITE);
      return 0;
    endfunction

    // Commit stage
    function int apply_result(vl_hyp h, tx_c tx, int force_dec, real t);
      int cls;
      int fate;
      bit live;
      int d;
      int outcome;
      // outcomes: 0 accept, 1 resync, 2 overflow, 3 replay, 4 gap
      if (h.pend_tx.size() == 0 || h.pend_tx[0] != tx.id) return 0;
      cls = h.pend_class[0];
      fate = h.pend_fate[0];
      live = h.pend_live[0];
      if (cls == CLASS_VANISH) begin
        h.pop_pending();
        return 0;
      end
      if (fate != FATE_GOOD || !h.enabled) begin
        h.pop_pending();
        if (cls == CLASS_WRITE && live) h.reload();
        return 0;
      end
      if (!h.lost) begin
        if (tx.seq == h.e_seq) begin
          d = room(h, h.e_seq, t, force_dec);
          if (d == DEC_OPEN) return DEC_OPEN;
          outcome = (d == DEC_TRUE) ? 0 : 2;
        end else if (seq_after(tx.seq, h.e_seq)) begin
          outcome = 4;
        end else begin
          outcome = 3;
        end
      end else begin
        if (h.rv && !seq_at_or_after(tx.seq, h.r_seq)) begin
          outcome = 3;
        end else begin
          d = empty(h, t, force_dec);
          if (d == DEC_OPEN) return DEC_OPEN;
          outcome = (d == DEC_TRUE) ? 1 : 3;
        end
      end
      h.pop_pending();
      if (outcome <= 1) begin
        if (cls == CLASS_WRITE && live) begin
          h.valid[tx.seq[4:0]] = 1;
          h.slot_tx[tx.seq[4:0]] = tx.id;
          h.slot_seq[tx.seq[4:0]] = tx.seq;
          h.count(VC_ACCEPTED, 1);
          if (outcome == 1) begin
            if (h.rv) h.count(VC_SKIPPED, seq_dist(tx.seq, h.r_seq));
            h.o_base = tx.seq;
            h.a_seq = tx.seq;
            h.lost = 0;
            h.rv = 0;
          end
          h.e_seq = tx.seq + 1;
          h.follow();
        end else if (cls == CLASS_WRITE) begin
          // a cancelled write that the rules accept moves no counter
        end else begin
          case (cls)
            CLASS_NOROOM: begin
              h.count(VC_OVERFLOWS, 1);
              h.lose(h.e_seq);
            end
            CLASS_REPLAY: h.count(VC_REPLAYS, 1);
            CLASS_GAP: h.count(VC_GAPS, 1);
            default: ;
          endcase
        end
      end else begin
        case (outcome)
          2: begin
            h.count(VC_OVERFLOWS, 1);
            h.lose(h.e_seq);
          end
          3: h.count(VC_REPLAYS, 1);
          default: h.count(VC_GAPS, 1);
        endcase
        if (cls == CLASS_WRITE && live) h.reload();
      end
      return 0;
    endfunction

    // ACK or NACK from the other direction; spare_head keeps the queue's
    // head live, as when its result falls in the same cycle.
    function int apply_peer(vl_hyp h, int kind, logic [11:0] n, int force_dec, real t, bit spare_head);
      logic [11:0] a0;
      logic [11:0] e0;
      logic [11:0] r0;
      bit rv0;
      bit in_held;
      bit before_a;
      int d;
      a0 = h.a_seq;
      e0 = h.e_seq;
      r0 = h.r_seq;
      rv0 = h.rv;
      before_a = !seq_at_or_after(n, h.a_seq);
      if (kind == ACK_ACK) begin
        in_held = !before_a && seq_dist(n, h.a_seq) < seq_dist(h.e_seq, h.a_seq);
        if (!h.lost) begin
          if (before_a) begin
            return 0;
          end else if (in_held) begin
            h.release_to(n + 1);
          end else begin
            h.release_to(h.e_seq);
            h.count(VC_SKIPPED, seq_dist(n + 1, h.e_seq));
            h.lost = 1;
            h.r_seq = n + 1;
            h.rv = 1;
            h.reload(spare_head);
          end
        end else if (in_held) begin
          h.release_to(n + 1);
        end else if (before_a) begin
          return 0;
        end else if (!h.rv || seq_at_or_after(n, h.r_seq)) begin
          h.move_floor(n + 1);
        end
        return 0;
      end

      // NACK
      if (before_a) return 0;
      in_held = seq_dist(n, h.a_seq) <= seq_dist(h.e_seq, h.a_seq);
      if (!h.lost) begin
        if (in_held) begin
          h.release_to(n);
          h.discard(n, h.e_seq);
          h.a_seq = n;
          h.e_seq = n;
          if (n != e0) h.reload(spare_head);
          if (h.a_seq != a0 || n != e0) h.count(VC_REWINDS, 1);
        end else begin
          d = nack_fits(h, n, t, force_dec);
          if (d == DEC_OPEN) return DEC_OPEN;
          h.release_to(h.e_seq);
          h.discard(h.e_seq, n);
          h.count(VC_SKIPPED, seq_dist(n, h.e_seq));
          if (d == DEC_TRUE) begin
            h.a_seq = n;
            h.e_seq = n;
          end else begin
            h.lost = 1;
            h.r_seq = n;
            h.rv = 1;
          end
          h.reload(spare_head);
          h.count(VC_REWINDS, 1);
        end
        return 0;
      end

      // NACK while lost; one before the floor is a repeat
      if (h.rv && !seq_at_or_after(n, h.r_seq)) return 0;
      if (in_held) begin
        if (h.rv) h.count(VC_SKIPPED, seq_dist(n, h.r_seq));
        h.release_to(n);
        h.discard(n, h.e_seq);
        h.a_seq = n;
        h.e_seq = n;
        h.lost = 0;
        h.rv = 0;
        h.reload(spare_head);
        h.count(VC_REWINDS, 1);
      end else begin
        h.move_floor(n);
        if (h.r_seq != r0 || h.rv != rv0 || h.a_seq != a0) h.count(VC_REWINDS, 1);
      end
      return 0;
    endfunction

    // The head's result may fall in the cycle of a peer event
    function bit head_may_share(vl_hyp h, event_t e);
      if (h.pend_tx.size() == 0 || h.pend_class[0] != CLASS_WRITE || !h.pend_live[0]) return 0;
      for (int k = h.base; k < events.size(); k++) begin
        if (events[k].kind == EV_RESULT && events[k].tx == h.pend_tx[0]) return events[k].lo <= e.hi && events[k].hi >= e.lo;
      end
      return 0;
    endfunction

    // Apply one event to copies of h; every resulting reading goes to outs
    function void expand(vl_hyp h, int k, ref vl_hyp outs [$]);
      event_t e;
      tx_c tx;
      vl_hyp c;
      vl_hyp c2;
      int r;
      int fates [$];
      e = events[k];
      case (e.kind)
        EV_HEADER: begin
          tx = tx_table[e.tx];
          if (tx.fates & FATE_VANISH) fates.push_back(FATE_VANISH);
          if (tx.fates & FATE_BAD) fates.push_back(FATE_BAD);
          if (tx.fates & FATE_GOOD) fates.push_back(FATE_GOOD);
          foreach (fates[f]) begin
            c = h.copy();
            r = apply_header(c, tx, fates[f], -1, e.lo);
            if (r == DEC_OPEN) begin
              c = h.copy();
              void'(apply_header(c, tx, fates[f], 1, e.lo));
              c2 = h.copy();
              void'(apply_header(c2, tx, fates[f], 0, e.lo));
              c2.mark(k);
              outs.push_back(c2);
              fork_count++;
            end
            c.mark(k);
            outs.push_back(c);
          end
        end
        EV_RESULT: begin
          tx = tx_table[e.tx];
          c = h.copy();
          r = apply_result(c, tx, -1, e.lo);
          if (r == DEC_OPEN) begin
            c = h.copy();
            void'(apply_result(c, tx, 1, e.lo));
            c2 = h.copy();
            void'(apply_result(c2, tx, 0, e.lo));
            c2.mark(k);
            outs.push_back(c2);
            fork_count++;
          end
          c.mark(k);
          outs.push_back(c);
        end
        EV_PEER: begin
          if (e.optional) begin
            c = h.copy();
            c.mark(k);
            outs.push_back(c);
          end
          // Keep both readings where the windows overlap: a head whose result falls in the
          // peer's own cycle is spared, one whose result comes later is cancelled.
          for (int spare = 0; spare < 2; spare++) begin
            if (spare == 1 && !head_may_share(h, e)) continue;
            c = h.copy();
            r = apply_peer(c, e.peer_kind, e.peer_seq, -1, e.lo, spare);
            if (r == DEC_OPEN) begin
              c = h.copy();
              void'(apply_peer(c, e.peer_kind, e.peer_seq, 1, e.lo, spare));
              c2 = h.copy();
              void'(apply_peer(c2, e.peer_kind, e.peer_seq, 0, e.lo, spare));
              c2.mark(k);
              outs.push_back(c2);
              fork_count++;
            end
            c.mark(k);
            outs.push_back(c);
          end
        end
        EV_ENABLE: begin
          c = h.copy();
          c.enabled = 1;
          c.lost = 1;
          c.rv = 0;
          c.reload();
          c.mark(k);
          outs.push_back(c);
        end
        EV_CLEAR: begin
          c = h.copy();
          for (int i = 0; i < NUM_VC; i++) begin
            c.cnt_lo[i] = 0;
            c.cnt_hi[i] = 0;
          end
          c.mark(k);
          outs.push_back(c);
        end
        default: begin
          // core reset: frames left before the cut must have been seen
          c = h.copy();
          match_one(c, e.cut, 1);
          if (!c.dead && c.obs_idx < obs.size() && obs[c.obs_idx].t <= e.cut) begin
            c.dead = 1;
            c.why = "frame emitted before the reset was not expected";
          end
          if (!c.dead) begin
            int keep_base;
            logic [127:0] keep_mask;
            int n;
            keep_base = c.base;
            keep_mask = c.mask;
            n = 0;
            foreach (obs[i]) if (obs[i].t <= e.cut) n = i + 1;
            c.reset_state();
            c.base = keep_base;
            c.mask = keep_mask;
            c.obs_idx = n;
          end
          c.mark(k);
          outs.push_back(c);
        end
      endcase
    endfunction

    function void merge(ref vl_hyp q [$]);
      vl_hyp out [$];
      bit found;
      foreach (q[i]) begin
        if (q[i].dead) begin
          last_why = q[i].why;
          continue;
        end
        found = 0;
        foreach (out[j]) begin
          if (out[j].same(q[i])) begin
            out[j].widen(q[i]);
            found = 1;
            break;
          end
        end
        if (!found) out.push_back(q[i]);
      end
      q = out;
    endfunction

    // Apply every event that is due before limit, in every order the windows allow
    function void advance(real limit);
      vl_hyp cur [$];
      vl_hyp nxt [$];
      vl_hyp outs [$];
      bit progress;
      bit due;
      real minhi;
      int cands [$];
      if (failed) return;
      cur = hyps;
      for (int round = 0; round < 100000; round++) begin
        progress = 0;
        nxt.delete();
        foreach (cur[i]) begin
          vl_hyp h;
          h = cur[i];
          due = 0;
          minhi = 1.0e30;
          for (int k = h.base; k < events.size(); k++) begin
            if (events[k].lo > limit + 100.0) break;
            if (h.applied(k)) continue;
            if (events[k].hi < minhi) minhi = events[k].hi;
            if (events[k].hi < limit) due = 1;
          end
          if (!due) begin
            nxt.push_back(h);
            continue;
          end
          progress = 1;
          cands.delete();
          for (int k = h.base; k < events.size(); k++) begin
            if (events[k].lo > limit + 100.0) break;
            if (h.applied(k)) continue;
            if (k - h.base >= 128) begin
              model_error($sformatf("dir %0d vl %0d: event window too wide", dir, vl));
              failed = 1;
              return;
            end
            if (events[k].lo <= minhi && h.applied(events[k].prev) && h.applied(events[k].dep)) cands.push_back(k);
          end
          if (cands.size() == 0) begin
            model_error($sformatf("dir %0d vl %0d: no event can go next", dir, vl));
            failed = 1;
            return;
          end
          if (cands.size() > 1) order_forks++;
          foreach (cands[c]) begin
            outs.delete();
            expand(h, cands[c], outs);
            if (outs.size() > 1) forks_kind[events[cands[c]].kind]++;
            foreach (outs[o]) nxt.push_back(outs[o]);
          end
        end
        merge(nxt);
        cur = nxt;
        if (dir == debug_dir && vl == debug_vl && cur.size() > 1) begin
          $display("debug %0d readings at limit %0.2f", cur.size(), limit);
          dump(cur);
        end
        if (cur.size() == 0) begin
          model_error($sformatf("dir %0d vl %0d: no reading of the retry rules explains the output (%s)",
                                dir, vl, last_why));
          failed = 1;
          return;
        end
        if (cur.size() > MAX_HYPOTHESES) begin
          model_error($sformatf("dir %0d vl %0d: %0d open readings, the bench cannot decide", dir, vl, cur.size()));
          dump(cur);
          failed = 1;
          return;
        end
        if (cur.size() > max_hyps) max_hyps = cur.size();
        if (!progress) break;
      end
      hyps = cur;
    endfunction

    function void dump(vl_hyp q [$]);
      $display("  forks: header %0d result %0d peer %0d, order %0d", forks_kind[0], forks_kind[1], forks_kind[2], order_forks);
      for (int i = 0; i < q.size() && i < 6; i++) begin
        $display("  reading %0d: en %0d lost %0d lh %0d rv %0d E %0d A %0d R %0d Eh %0d Ob %0d base %0d mask %h obs %0d exp %0d pend %0d",
                 i, q[i].enabled, q[i].lost, q[i].lost_h, q[i].rv, q[i].e_seq, q[i].a_seq, q[i].r_seq, q[i].eh_seq,
                 q[i].o_base, q[i].base, q[i].mask[15:0], q[i].obs_idx, q[i].expected.size(), q[i].pend_tx.size());
      end
      for (int k = q[0].base; k < events.size() && k < q[0].base + 12; k++) begin
        $display("  event %0d kind %0d lo %0.2f hi %0.2f tx %0d peer %0d/%0d", k, events[k].kind, events[k].lo, events[k].hi,
                 events[k].tx, events[k].peer_kind, events[k].peer_seq);
      end
    endfunction

    function bit obs_matches(obs_t o, int txid, output string why);
      tx_c tx;
      longint off;
      tx = tx_table[txid];
      why = "";
      if (o.nwords != tx.nwords) begin
        why = $sformatf("seq %0d: %0d words emitted, %0d expected", tx.seq, o.nwords, tx.nwords);
        return 0;
      end
      for (int i = 0; i < 4; i++) begin
        if (i < tx.nwords && o.words[i] !== tx.words[i]) begin
          why = $sformatf("seq %0d: word %0d differs from the frame received (emitted header %h)",
                          tx.seq, i, o.words[0][63:0]);
          return 0;
        end
        if (i < tx.nwords && o.bytes[i] != word_bytes(tx.length, i)) begin
          why = $sformatf("seq %0d: word %0d bytes %0d, expected %0d", tx.seq, i, o.bytes[i],
                          word_bytes(tx.length, i));
          return 0;
        end
      end
      off = longint'(o.timestamp) - tx.tb_first;
      if (off < 0 || off > TS_AFTER_LANE_RESET) begin
        why = $sformatf("seq %0d: timestamp %0d cycles from the pins, outside 0 to %0d", tx.seq, off, TS_AFTER_LANE_RESET);
        return 0;
      end
      if (ts_learned[dir] && off < ts_max[dir] - TS_SPREAD) begin
        why = $sformatf("seq %0d: timestamp %0d cycles from the pins, others %0d to %0d",
                        tx.seq, off, ts_min[dir], ts_max[dir]);
        return 0;
      end
      if (ts_relaxed(dir, tx.t_first)) begin
        if (off > TS_AFTER_LANE_RESET) begin
          why = $sformatf("seq %0d: timestamp %0d cycles from the pins after a lane reset, at most %0d allowed",
                          tx.seq, off, TS_AFTER_LANE_RESET);
          return 0;
        end
      end else if (ts_learned[dir] && off > ts_min[dir] + TS_SPREAD) begin
        why = $sformatf("seq %0d: timestamp %0d cycles from the pins, others %0d to %0d",
                        tx.seq, off, ts_min[dir], ts_max[dir]);
        return 0;
      end
      return 1;
    endfunction

    function void learn_ts(obs_t o, int txid);
      longint off;
      off = longint'(o.timestamp) - tx_table[txid].tb_first;
      if (!ts_learned[dir]) begin
        ts_learned[dir] = 1;
        ts_min[dir] = off;
        ts_max[dir] = off;
      end else begin
        if (off < ts_min[dir]) ts_min[dir] = off;
        if (off > ts_max[dir]) ts_max[dir] = off;
      end
    endfunction

    // Consume observations that h can explain, up to time cut
    function void match_one(vl_hyp h, real cut, bit strict);
      string why;
      while (!h.dead && h.obs_idx < obs.size() && obs[h.obs_idx].t <= cut) begin
        if (h.expected.size() == 0) begin
          if (strict) begin
            h.dead = 1;
            h.why = $sformatf("frame seq %0d emitted but not released by the retry rules",
                              obs[h.obs_idx].words[0][15:4]);
          end
          break;
        end
        if (!obs_matches(obs[h.obs_idx], h.expected[0], why)) begin
          h.dead = 1;
          h.why = $sformatf("emitted seq %0d, expected seq %0d: %s", obs[h.obs_idx].words[0][15:4],
                            tx_table[h.expected[0]].seq, why);
          break;
        end
        if (frame_copies[tx_table[h.expected[0]].frame_id] == 1 && !ts_relaxed(dir, tx_table[h.expected[0]].t_first))
          learn_ts(obs[h.obs_idx], h.expected[0]);
        ts_of_tx[h.expected[0]] = longint'(obs[h.obs_idx].timestamp);
        void'(h.expected.pop_front());
        h.obs_idx++;
      end
    endfunction

    function void match(real now, real lag, bit final_check);
      vl_hyp keep [$];
      if (failed) return;
      foreach (hyps[i]) begin
        match_one(hyps[i], 1.0e30, 0);
        if (!hyps[i].dead && hyps[i].obs_idx < obs.size()) begin
          if (final_check || obs[hyps[i].obs_idx].t + lag < now) begin
            hyps[i].dead = 1;
            hyps[i].why = $sformatf("frame seq %0d emitted but not released by the retry rules",
                                    obs[hyps[i].obs_idx].words[0][15:4]);
          end
        end
        if (!hyps[i].dead && final_check && hyps[i].expected.size() != 0) begin
          hyps[i].dead = 1;
          hyps[i].why = $sformatf("%0d released frames never emitted, first seq %0d",
                                  hyps[i].expected.size(), tx_table[hyps[i].expected[0]].seq);
        end
        if (hyps[i].dead) last_why = hyps[i].why;
        else keep.push_back(hyps[i]);
      end
      if (keep.size() == 0) begin
        model_error($sformatf("dir %0d vl %0d: %s", dir, vl, last_why));
        failed = 1;
        return;
      end
      merge(keep);
      hyps = keep;
    endfunction

    function void counter_range(int index, output longint lo, output longint hi);
      lo = 64'h7FFFFFFFFFFFFFFF;
      hi = 0;
      foreach (hyps[i]) begin
        if (hyps[i].cnt_lo[index] < lo) lo = hyps[i].cnt_lo[index];
        if (hyps[i].cnt_hi[index] > hi) hi = hyps[i].cnt_hi[index];
      end
    endfunction

    // 1 lost, 0 placed, -1 readings disagree
    function int lost_state();
      int v;
      v = hyps[0].lost;
      foreach (hyps[i]) if (hyps[i].lost != v) return -1;
      return v;
    endfunction
  endclass

  // counter contribution outside the retry rules
  typedef struct {
    int counter;
    real lo;
    real hi;
    int min_value;
    int max_value;
  } contrib_t;

  // window of capture times in which a lane word may or may not count
  typedef struct {
    real lo;
    real hi;
    bit never;
  } word_window_t;

  // Whole-block model
  class llrt_model;
    vl_model vls [2][4];
    contrib_t contribs [2][$];
    real barrier_lo [2];
    real barrier_hi [2];
    real emit_barrier [2];
    int emitted [2];
    real emit_times [2][$];
    real reserved_words [4][$];
    word_window_t word_windows [4][$];
    real word_zero [4];
    real delta;
    real kill_lag;

    function new();
      for (int d = 0; d < 2; d++) begin
        for (int v = 0; v < 4; v++) vls[d][v] = new(d, v);
        barrier_lo[d] = -1.0;
        barrier_hi[d] = -1.0;
        emit_barrier[d] = -1.0;
        emitted[d] = 0;
        ts_learned[d] = 0;
      end
      for (int l = 0; l < 4; l++) word_zero[l] = -1.0;
      delta = 0.0;
      kill_lag = 0.0;
    endfunction

    function void set_period(real p);
      core_ns = p;
      delta = 36.0 * p + 6.0;
      kill_lag = delta + 30.0 * p;
    endfunction

    function void add_contrib(int d, int counter, real lo, real hi, int min_value, int max_value);
      contrib_t c;
      c.counter = counter;
      c.lo = lo;
      c.hi = hi;
      c.min_value = min_value;
      c.max_value = max_value;
      contribs[d].push_back(c);
    endfunction

    // A transmission is complete on the tap
    function void add_tx(tx_c tx);
      event_t e;
      real hlo;
      real hhi;
      real rlo;
      real rhi;
      int hidx;
      int certain;
      if (!tx.judged) tx.judge();
      // no fates given: the frame is certain and the bits decide
      if (tx.fates == 0) begin
        tx.fates = tx.good ? FATE_GOOD : FATE_BAD;
      end else begin
        if (!tx.good) tx.fates = tx.fates & ~FATE_GOOD;
        if (tx.fates == 0) tx.fates = FATE_BAD;
      end
      certain = (tx.fates == FATE_GOOD || tx.fates == FATE_BAD);
      hlo = tx.t_first;
      hhi = tx.t_first + WIN_CROSSING * core_ns;
      rlo = tx.t_first + WIN_RESULT_MIN * core_ns;
      if (tx.t_last > rlo) rlo = tx.t_last;
      rhi = tx.t_first + (WIN_CROSSING + WIN_RESULT_MAX) * core_ns;
      if (rhi < rlo + core_ns) rhi = rlo + core_ns;

      // aligner-level counters
      if (tx.fates & FATE_BAD) begin
        add_contrib(tx.dir, CNT_FCS_ERRORS, rlo, rhi, certain, 1);
        tx.fcs_contrib = contribs[tx.dir].size() - 1;
      end
      if ((tx.fates & FATE_GOOD) && tx.ftype == 1) begin
        add_contrib(tx.dir, CNT_CONTROL, rlo, rhi, certain, 1);
        tx.control_contrib = contribs[tx.dir].size() - 1;
      end

      if (tx.dir == debug_dir && tx.vl == debug_vl && tx.ftype == 0)
        $display("debug tx %0d seq %0d words %0d fates %0d good %0d first %0.2f last %0.2f ack %0d/%0d/%0d",
                 tx.id, tx.seq, tx.nwords, tx.fates, tx.good, tx.t_first, tx.t_last, tx.ack_kind, tx.ack_vl, tx.ack_seq);
      if (1 - tx.dir == debug_dir && tx.ack_vl == debug_vl && (tx.ack_kind == 1 || tx.ack_kind == 2) && (tx.fates & FATE_GOOD))
        $display("debug peer from tx %0d kind %0d seq %0d window %0.2f..%0.2f fates %0d", tx.id, tx.ack_kind, tx.ack_seq,
                 rlo + WIN_PEER_MIN * core_ns, rhi + WIN_PEER_MAX * core_ns, tx.fates);

      // own tracker
      if (tx.ftype == 0 && (tx.fates & (FATE_GOOD | FATE_BAD))) begin
        e = '{default: 0};
        e.kind = EV_HEADER;
        e.lo = hlo;
        e.hi = hhi;
        e.tx = tx.id;
        e.dep = -1;
        hidx = vls[tx.dir][tx.vl].add_event(e, ST_HEADER);
        e.kind = EV_RESULT;
        e.lo = rlo;
        e.hi = rhi;
        e.dep = hidx;
        void'(vls[tx.dir][tx.vl].add_event(e, ST_RESULT));
      end

      // other direction's tracker
      if ((tx.fates & FATE_GOOD) && tx.ftype <= 1 && (tx.ack_kind == ACK_ACK || tx.ack_kind == ACK_NACK)) begin
        e = '{default: 0};
        e.kind = EV_PEER;
        e.lo = rlo + WIN_PEER_MIN * core_ns;
        e.hi = rhi + WIN_PEER_MAX * core_ns;
        e.tx = tx.id;
        e.dep = -1;
        e.peer_kind = tx.ack_kind;
        e.peer_seq = tx.ack_seq;
        e.optional = (tx.fates != FATE_GOOD);
        tx.peer_vl = tx.ack_vl;
        tx.peer_event = vls[1 - tx.dir][tx.ack_vl].add_event(e, ST_PEER);
      end
    endfunction

    // A frame already handed over turns out to lie in a disrupted window
    function void widen_tx(tx_c tx, int fates);
      int old;
      real lo;
      real hi;
      old = tx.fates;
      if (!tx.good) fates = fates & ~FATE_GOOD;
      tx.fates = tx.fates | fates;
      if (tx.fates == old) return;
      lo = tx.t_first;
      hi = tx.t_first + (WIN_CROSSING + WIN_RESULT_MAX) * core_ns;
      if (tx.fcs_contrib >= 0) contribs[tx.dir][tx.fcs_contrib].min_value = 0;
      else if (tx.fates & FATE_BAD) begin
        add_contrib(tx.dir, CNT_FCS_ERRORS, lo, hi, 0, 1);
        tx.fcs_contrib = contribs[tx.dir].size() - 1;
      end
      if (tx.control_contrib >= 0) contribs[tx.dir][tx.control_contrib].min_value = 0;
      if (tx.peer_event >= 0) vls[1 - tx.dir][tx.peer_vl].events[tx.peer_event].optional = 1;
    endfunction

    // Note a replay whose header lands right after the NACK's latest effect
    function void note_replay_after_nack(tx_c tx);
      vl_model m;
      if (tx.ftype != 0 || tx.fates != FATE_GOOD) return;
      m = vls[tx.dir][tx.vl];
      for (int k = m.events.size() - 1; k >= 0 && k >= m.events.size() - 40; k--) begin
        if (m.events[k].kind == EV_PEER && m.events[k].peer_kind == ACK_NACK && m.events[k].peer_seq == tx.seq) begin
          if (tx.t_first >= m.events[k].hi && tx.t_first < m.events[k].hi + 4.0 * core_ns) r10_tight++;
          break;
        end
      end
    endfunction

    function void add_control(int d, int kind, real lo, real hi, real cut);
      event_t e;
      e = '{default: 0};
      e.kind = kind;
      e.lo = lo;
      e.hi = hi;
      e.tx = -1;
      e.dep = -1;
      e.cut = cut;
      for (int v = 0; v < 4; v++) void'(vls[d][v].add_event(e, ST_CONTROL));
    endfunction

    function void add_enable(int d, real lo, real hi);
      add_control(d, EV_ENABLE, lo, hi, 0.0);
    endfunction

    // A clear taken at cfg_clk edge t: frames whose last word left at t or
    // earlier are cleared, and reserved counts already due by t
    function void add_clear(int d, real lo, real hi, real t);
      real keep [$];
      add_control(d, EV_CLEAR, lo, hi, 0.0);
      barrier_lo[d] = lo;
      barrier_hi[d] = hi;
      emit_barrier[d] = t;
      foreach (emit_times[d][i]) if (emit_times[d][i] > t + 0.01) keep.push_back(emit_times[d][i]);
      emit_times[d] = keep;
      emitted[d] = keep.size();
      for (int k = 0; k < 2; k++) begin
        word_restart(2 * d + k, t - real'(RESERVED_LATENCY) * core_ns);
        add_word_window(2 * d + k, t - real'(RESERVED_LATENCY) * core_ns, t + 0.01, 0);
      end
    endfunction

    // Lane words: the bench reports each valid word with a nonzero reserved field
    function void add_lane_word(int lane, real t);
      reserved_words[lane].push_back(t);
    endfunction

    function void add_word_window(int lane, real lo, real hi, bit never);
      word_window_t w;
      w.lo = lo;
      w.hi = hi;
      w.never = never;
      word_windows[lane].push_back(w);
    endfunction

    // Words captured at or before t no longer count
    function void word_restart(int lane, real t);
      real keep [$];
      word_zero[lane] = t;
      foreach (reserved_words[lane][i]) if (reserved_words[lane][i] > t) keep.push_back(reserved_words[lane][i]);
      reserved_words[lane] = keep;
    endfunction

    // A lane reset pin low from fall to rise, on a lane of period lane_ns
    function void add_lane_reset(int lane, real fall, real rise, real lane_ns);
      add_word_window(lane, fall - 4.0 * lane_ns - 0.01, fall, 0);
      add_word_window(lane, fall, rise, 1);
      add_word_window(lane, rise, rise + 6.0 * lane_ns + 0.01, 0);
    endfunction

    // A core reset clears the counters and holds every lane until rise
    function void add_core_reset_words(real rise, real lane_ns [4]);
      for (int l = 0; l < 4; l++) begin
        word_restart(l, rise);
        add_word_window(l, rise, rise + 6.0 * lane_ns[l] + 0.01, 0);
      end
    endfunction

    function void reserved_range(int lane, output longint lo, output longint hi);
      bit maybe;
      bit never;
      lo = 0;
      hi = 0;
      foreach (reserved_words[lane][i]) begin
        real t;
        t = reserved_words[lane][i];
        maybe = 0;
        never = 0;
        foreach (word_windows[lane][k]) begin
          if (t > word_windows[lane][k].lo && t <= word_windows[lane][k].hi) begin
            if (word_windows[lane][k].never) never = 1;
            else maybe = 1;
          end
        end
        if (never) continue;
        if (!maybe) lo++;
        hi++;
      end
    endfunction

    // core reset: cut is the last time at which a frame may still leave
    function void add_reset(real lo, real hi, real cut);
      for (int d = 0; d < 2; d++) begin
        add_control(d, EV_RESET, lo, hi, cut);
        barrier_lo[d] = lo;
        barrier_hi[d] = hi;
        emit_barrier[d] = cut;
        emitted[d] = 0;
        emit_times[d].delete();
      end
    endfunction

    function void observe(int d, obs_t o);
      if (o.vl < 0 || o.vl > 3) return;
      if (d == debug_dir && o.vl == debug_vl) $display("debug emitted seq %0d at %0.2f", o.words[0][15:4], o.t);
      vls[d][o.vl].obs.push_back(o);
      emitted[d]++;
      emit_times[d].push_back(o.t);
    endfunction

    function void step(real now);
      for (int d = 0; d < 2; d++) begin
        for (int v = 0; v < 4; v++) begin
          vls[d][v].advance(now - delta);
          vls[d][v].match(now, kill_lag, 0);
        end
      end
    endfunction

    function void finish(real now);
      for (int d = 0; d < 2; d++) begin
        for (int v = 0; v < 4; v++) begin
          vls[d][v].advance(1.0e29);
          vls[d][v].match(now, kill_lag, 1);
        end
      end
      check_ts_order();
    endfunction

    // Timestamps of a direction follow the order in which frames reached the pins
    function void check_ts_order();
      int ids [2][$];
      real max_t;
      longint max_ts;
      int k;
      foreach (ts_of_tx[id]) ids[tx_table[id].dir].push_back(id);
      for (int d = 0; d < 2; d++) begin
        k = 0;
        max_ts = -1;
        max_t = -1.0;
        foreach (ids[d][j]) begin
          // every frame well before this one carries an earlier timestamp
          while (k < j && tx_table[ids[d][k]].t_first < tx_table[ids[d][j]].t_first - WIN_CROSSING * core_ns) begin
            if (ts_of_tx[ids[d][k]] > max_ts) max_ts = ts_of_tx[ids[d][k]];
            k++;
          end
          if (max_ts >= 0 && ts_of_tx[ids[d][j]] <= max_ts) begin
            model_error($sformatf("dir %0d: frame seq %0d has timestamp %0d, not after an earlier frame's %0d", d,
                                  tx_table[ids[d][j]].seq, ts_of_tx[ids[d][j]], max_ts));
            break;
          end
        end
      end
      ts_of_tx.delete();
    endfunction

    function void counter_range(int d, int counter, output longint lo, output longint hi);
      longint l;
      longint h;
      int vc;
      lo = 0;
      hi = 0;
      vc = -1;
      case (counter)
        CNT_ACCEPTED: vc = VC_ACCEPTED;
        CNT_REPLAYS: vc = VC_REPLAYS;
        CNT_GAPS: vc = VC_GAPS;
        CNT_OVERFLOWS: vc = VC_OVERFLOWS;
        CNT_SKIPPED: vc = VC_SKIPPED;
        CNT_REWINDS: vc = VC_REWINDS;
        default: vc = -1;
      endcase
      if (vc >= 0) begin
        for (int v = 0; v < 4; v++) begin
          vls[d][v].counter_range(vc, l, h);
          lo += l;
          hi += h;
        end
        return;
      end
      if (counter == CNT_EMITTED) begin
        lo = emitted[d];
        hi = emitted[d];
        return;
      end
      if (counter == CNT_RESERVED0 || counter == CNT_RESERVED1) begin
        reserved_range(2 * d + counter - CNT_RESERVED0, lo, hi);
        return;
      end
      foreach (contribs[d][i]) begin
        if (contribs[d][i].counter != counter) continue;
        if (contribs[d][i].hi < barrier_lo[d]) continue;
        if (contribs[d][i].lo > barrier_hi[d]) lo += contribs[d][i].min_value;
        hi += contribs[d][i].max_value;
      end
    endfunction

    function bit any_failed();
      for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) if (vls[d][v].failed) return 1;
      return 0;
    endfunction

    function int readings();
      int n;
      n = 0;
      for (int d = 0; d < 2; d++) for (int v = 0; v < 4; v++) n += vls[d][v].hyps.size();
      return n;
    endfunction
  endclass

endpackage
