// LLRT link generator

package llrt_link_pkg;

  import llrt_ref_pkg::*;

  // where a damaged frame was hit
  localparam int HIT_NONE   = 0;
  localparam int HIT_BEFORE = 1;
  localparam int HIT_AFTER  = 2;
  localparam int HIT_TAP    = 3;

  // directed items
  localparam int ITEM_DATA    = 0;
  localparam int ITEM_CONTROL = 1;
  localparam int ITEM_JUNK    = 2;
  localparam int ITEM_IDLE    = 3;
  localparam int ITEM_RESEND  = 4;

  // Xorshift generator, so that runs repeat on every simulator
  class rng_c;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(real p);
      real u;
      u = real'(next() >> 11) / 9007199254740992.0;
      return u < p;
    endfunction

    function real uniform(real lo, real hi);
      real u;
      u = real'(next() >> 11) / 9007199254740992.0;
      return lo + (hi - lo) * u;
    endfunction
  endclass

  // Frame as a far sender built it
  class frame_c;
    int id;
    int dir;
    int ftype;
    int vl;
    logic [11:0] seq;
    int nwords;
    int length;
    int ack_kind;
    int ack_vl;
    logic [11:0] ack_seq;
    word_t words [4];
  endclass

  // Directed item for one direction
  class item_c;
    int kind;
    int vl;
    int nwords;
    int length;
    int ftype;
    int ack_kind;
    int ack_vl;
    int ack_seq;
    int hit;
    int hit_byte;
    int err_word;
    int err_lane;
    int drop_lane;
    int drop_word;
    int delim_word;
    logic [1:0] delim_flip;
    int delim_lane;
    int payload_word;
    logic [63:0] payload_header;
    int count;
    logic [13:0] reserved;
    bit no_eof;
    int fates;
    logic [11:0] seq;
    bit use_seq;

    function new(int k);
      kind = k;
      vl = -1;
      nwords = 0;
      length = -1;
      ftype = -1;
      ack_kind = -1;
      ack_vl = 0;
      ack_seq = 0;
      hit = HIT_NONE;
      hit_byte = -1;
      err_word = -1;
      err_lane = -1;
      drop_lane = -1;
      drop_word = -1;
      delim_word = -1;
      delim_flip = 2'b00;
      delim_lane = 1;
      payload_word = -1;
      payload_header = '0;
      count = 1;
      reserved = '0;
      no_eof = 0;
      fates = 0;
      seq = '0;
      use_seq = 0;
    endfunction
  endclass

  typedef struct {
    int word;
    logic [255:0] data;
    logic [15:0] ctrl;
  } slot_t;

  // frame on its way to the far endpoint
  typedef struct {
    real t;
    frame_c f;
    bit rx_good;
  } arrival_t;

  // window in which the tap may lose or cut frames
  typedef struct {
    real lo;
    real hi;
    int fates;
    int dirs;
  } disrupt_t;

  class link_c;
    rng_c rng [2];
    llrt_model model;
    frame_c frames [$];

    // knobs, per direction of the frames
    bit traffic [2];
    bit drain [2];
    bit data_only [2];
    real p_idle [2];
    real p_four [2];
    real p_control [2];
    int vl_mask [2];
    int vl_bias [2];
    int window [2];
    real p_before [2];
    real p_after [2];
    real p_tap [2];
    real p_err [2];
    real p_reserved [2];
    int reserved_valid [4];
    int reserved_idle [4];
    real d_fwd [2];
    real d_ack [2];
    real d_nack [2];
    real d_rto;
    real hold_until [2];
    real spacing [2];
    real last_start [2][4];
    bit ack_every [2];

    // far senders
    logic [11:0] next_seq [2][4];
    logic [11:0] base_seq [2][4];
    bit replaying [2][4];
    logic [11:0] replay_ptr [2][4];
    real last_progress [2][4];
    frame_c sent [int];

    // far receivers, indexed by the direction they receive
    logic [11:0] expected [2][4];
    bit acked_any [2][4];
    logic [11:0] acked [2][4];
    real ready_t [2][4][$];
    logic [11:0] ready_seq [2][4][$];
    bit nack_pending [2][4];
    logic [11:0] nack_seq [2][4];
    real nack_ready [2][4];
    bit nack_out [2][4];
    bit hold_ack [2][4];
    int accepted_ids [2][4][$];
    int rotate [2];

    // far-end arrivals, indexed by the direction of the frames
    arrival_t arrivals [2][$];

    // directed items
    item_c items [2][$];

    // lanes
    slot_t lane_q [4][$];
    real lane_period [4];
    int word_count [2];
    int first_of [longint];
    int last_of [longint];
    real word_cap [longint];
    int word_seen [longint];
    disrupt_t disrupts [$];

    // statistics
    int sent_frames [2];
    int sent_words [2];
    int corrupted [2];
    int tap_only [2];
    int replays_sent [2];

    function new(longint seed, llrt_model m);
      model = m;
      for (int d = 0; d < 2; d++) begin
        rng[d] = new(seed * 7 + d + 1);
        traffic[d] = 0;
        drain[d] = 0;
        data_only[d] = 0;
        p_idle[d] = 0.0;
        p_four[d] = 0.5;
        p_control[d] = 0.0;
        vl_mask[d] = 4'hF;
        vl_bias[d] = -1;
        window[d] = 24;
        p_before[d] = 0.0;
        p_after[d] = 0.0;
        p_tap[d] = 0.0;
        p_err[d] = 0.3;
        p_reserved[d] = 0.0;
        d_fwd[d] = 6.0;
        d_ack[d] = 12.0;
        d_nack[d] = 4.0;
        ack_every[d] = 1;
        hold_until[d] = 0.0;
        spacing[d] = 0.0;
        word_count[d] = 0;
        rotate[d] = 0;
        sent_frames[d] = 0;
        sent_words[d] = 0;
        corrupted[d] = 0;
        tap_only[d] = 0;
        replays_sent[d] = 0;
        for (int v = 0; v < 4; v++) begin
          // start near the wrap so that every run crosses 4095
          next_seq[d][v] = 12'(4096 - 8 - rng[d].below(40));
          base_seq[d][v] = next_seq[d][v];
          expected[d][v] = next_seq[d][v];
          replaying[d][v] = 0;
          acked_any[d][v] = 0;
          nack_pending[d][v] = 0;
          nack_out[d][v] = 0;
          hold_ack[d][v] = 0;
          last_progress[d][v] = 0.0;
          last_start[d][v] = -1.0e9;
        end
      end
      for (int l = 0; l < 4; l++) begin
        lane_period[l] = 1.28;
        reserved_valid[l] = -1;
        reserved_idle[l] = -1;
      end
      d_rto = 400.0;
    endfunction

    function longint sent_key(int d, int v, logic [11:0] s);
      return longint'(d) * 65536 + longint'(v) * 4096 + longint'(s);
    endfunction

    // Build a frame with random content and a correct FCS. Bits 63:0 of word
    // payload_word, when given, carry payload_header, which looks like a header.
    function frame_c build(int d, int ftype, int vl, logic [11:0] seq, int nwords, int length,
                           int ack_kind, int ack_vl, logic [11:0] ack_seq, logic [13:0] reserved,
                           int payload_word = -1, logic [63:0] payload_header = '0);
      frame_c f;
      logic [63:0] h;
      logic [31:0] fcs;
      int n;
      f = new();
      f.id = frames.size();
      f.dir = d;
      f.ftype = ftype;
      f.vl = vl;
      f.seq = seq;
      f.nwords = nwords;
      f.length = length;
      f.ack_kind = ack_kind;
      f.ack_vl = ack_vl;
      f.ack_seq = ack_seq;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 8; k++) f.words[i][64 * k +: 64] = rng[d].next();
      end
      h = make_header(ftype, vl, int'(seq), length, ack_kind, ack_vl, int'(ack_seq),
                      rng[d].below(256), rng[d].below(4));
      h[63:50] = reserved;
      f.words[0][63:0] = h;
      if (payload_word > 0 && payload_word < 4) f.words[payload_word][63:0] = payload_header;
      n = (nwords >= 1 && nwords <= 4) ? nwords : 4;
      for (int i = n; i < 4; i++) f.words[i] = '0;
      fcs = crc_bytes(f.words, n * 64 - 4);
      for (int b = 0; b < 4; b++) begin
        f.words[(n * 64 - 4 + b) / 64][8 * ((n * 64 - 4 + b) % 64) +: 8] = fcs[8 * b +: 8];
      end
      frames.push_back(f);
      return f;
    endfunction

    function int random_length(int d, int nwords);
      if (nwords == 2) return rng[d].range(8, 124);
      return rng[d].range(125, 252);
    endfunction

    // Choose the retry field for a frame of direction d
    function void pick_retry(int d, real t, output int kind, output int avl, output logic [11:0] aseq);
      int od;
      int v;
      int found;
      od = 1 - d;
      kind = ACK_NONE;
      avl = rng[d].below(4);
      aseq = 12'(rng[d].next());
      rotate[d] = (rotate[d] + 1) % 4;
      for (int i = 0; i < 4; i++) begin
        v = (rotate[d] + i) % 4;
        if (nack_pending[od][v] && nack_ready[od][v] <= t) begin
          kind = ACK_NACK;
          avl = v;
          aseq = nack_seq[od][v];
          nack_pending[od][v] = 0;
          return;
        end
      end
      for (int i = 0; i < 4; i++) begin
        v = (rotate[d] + i) % 4;
        if (hold_ack[od][v]) continue;
        found = -1;
        foreach (ready_t[od][v][k]) if (ready_t[od][v][k] <= t) found = k;
        if (found >= 0) begin
          kind = ACK_ACK;
          avl = v;
          aseq = ready_seq[od][v][found];
          for (int k = 0; k <= found; k++) begin
            void'(ready_t[od][v].pop_front());
            void'(ready_seq[od][v].pop_front());
          end
          acked_any[od][v] = 1;
          acked[od][v] = aseq;
          return;
        end
      end
    endfunction

    function bit retry_pending(int d);
      int od;
      od = 1 - d;
      for (int v = 0; v < 4; v++) begin
        if (nack_pending[od][v]) return 1;
        if (!hold_ack[od][v] && ready_t[od][v].size() != 0) return 1;
      end
      return 0;
    endfunction

    function bit sender_busy(int d);
      for (int v = 0; v < 4; v++) if (base_seq[d][v] != next_seq[d][v] || replaying[d][v]) return 1;
      return 0;
    endfunction

    // Everything sent has been accepted and acknowledged
    function bit quiet();
      for (int d = 0; d < 2; d++) begin
        if (sender_busy(d) || retry_pending(d) || items[d].size() != 0) return 0;
        for (int v = 0; v < 4; v++) if (nack_out[d][v]) return 0;
      end
      return 1;
    endfunction

    // The far endpoint sees a frame of direction d
    function void arrive(int d, frame_c f, bit rx_good, real t);
      int od;
      int v;
      od = 1 - d;
      v = f.vl;
      if (!rx_good) begin
        if (f.ftype == 0) begin
          if (f.seq == expected[d][v] || (seq_after(f.seq, expected[d][v]) && !nack_out[d][v])) begin
            if (!nack_pending[d][v]) begin
              nack_pending[d][v] = 1;
              nack_seq[d][v] = expected[d][v];
              nack_ready[d][v] = t + d_nack[d];
            end
            nack_out[d][v] = 1;
          end
        end
        return;
      end

      // retry fields for the sender of the other direction
      if (f.ack_kind == ACK_ACK) begin
        if (seq_at_or_after(f.ack_seq, base_seq[od][f.ack_vl]) &&
            seq_dist(f.ack_seq, base_seq[od][f.ack_vl]) < seq_dist(next_seq[od][f.ack_vl], base_seq[od][f.ack_vl])) begin
          base_seq[od][f.ack_vl] = f.ack_seq + 1;
          last_progress[od][f.ack_vl] = t;
          if (replaying[od][f.ack_vl] && !seq_at_or_after(replay_ptr[od][f.ack_vl], base_seq[od][f.ack_vl]))
            replay_ptr[od][f.ack_vl] = base_seq[od][f.ack_vl];
          if (replaying[od][f.ack_vl] && replay_ptr[od][f.ack_vl] == next_seq[od][f.ack_vl]) replaying[od][f.ack_vl] = 0;
        end
      end else if (f.ack_kind == ACK_NACK) begin
        if (seq_at_or_after(f.ack_seq, base_seq[od][f.ack_vl]) &&
            seq_dist(f.ack_seq, base_seq[od][f.ack_vl]) <= seq_dist(next_seq[od][f.ack_vl], base_seq[od][f.ack_vl])) begin
          base_seq[od][f.ack_vl] = f.ack_seq;
          last_progress[od][f.ack_vl] = t;
          if (f.ack_seq != next_seq[od][f.ack_vl]) begin
            replaying[od][f.ack_vl] = 1;
            replay_ptr[od][f.ack_vl] = f.ack_seq;
          end
        end
      end

      // the frame itself
      if (f.ftype != 0) return;
      if (f.seq == expected[d][v]) begin
        expected[d][v] = expected[d][v] + 1;
        accepted_ids[d][v].push_back(f.id);
        ready_t[d][v].push_back(t + d_ack[d]);
        ready_seq[d][v].push_back(f.seq);
        nack_out[d][v] = 0;
      end else if (seq_after(f.seq, expected[d][v]) && !nack_out[d][v]) begin
        nack_pending[d][v] = 1;
        nack_seq[d][v] = expected[d][v];
        nack_ready[d][v] = t + d_nack[d];
        nack_out[d][v] = 1;
      end
    endfunction

    // Frames of the other direction that the sender of d has seen by t
    function void catch_up(int d, real t);
      int od;
      od = 1 - d;
      while (arrivals[od].size() != 0 && arrivals[od][0].t <= t) begin
        arrival_t a;
        a = arrivals[od].pop_front();
        arrive(od, a.f, a.rx_good, a.t);
      end
    endfunction

    // Reserved control bits of a lane word: random, random but not zero (-2), or a fixed value
    function logic [7:0] reserved_bits(int lane, bit valid, logic [7:0] random);
      int mode;
      mode = valid ? reserved_valid[lane] : reserved_idle[lane];
      if (mode == -1) return random;
      if (mode == -2) return (random == 8'h00) ? 8'h01 : random;
      return 8'(mode);
    endfunction

    function void push_slot(int lane, int word, logic [255:0] data, logic [15:0] ctrl);
      slot_t s;
      ctrl[15:8] = reserved_bits(lane, ctrl[0], ctrl[15:8]);
      s.word = word;
      s.data = data;
      s.ctrl = ctrl;
      lane_q[lane].push_back(s);
    endfunction

    function void push_idle(int d, int n);
      for (int i = 0; i < n; i++) begin
        for (int l = 0; l < 2; l++) begin
          logic [15:0] c;
          c = 16'(rng[d].next());
          c[0] = 1'b0;
          push_slot(2 * d + l, -1, {rng[d].next(), rng[d].next(), rng[d].next(), rng[d].next()}, c);
        end
      end
    endfunction

    // Put one transmission of f on the lanes. delim_flip inverts the sof (bit 0) and
    // eof (bit 1) of lane delim_lane on word delim_word, so that the halves of that
    // word disagree. A drop_lane of 2 drops word drop_word on both lanes.
    function void send(int d, frame_c f, int hit, int hit_byte, int err_word, int err_lane,
                       int drop_lane, int drop_word, bit no_eof, int fates, bit junk, real now,
                       int delim_word = -1, logic [1:0] delim_flip = 2'b00, int delim_lane = 1);
      tx_c tx;
      word_t w [4];
      logic [1:0] err [4];
      int n;
      int byte_index;
      int bit_index;
      longint key;
      arrival_t a;
      n = f.nwords;
      w = f.words;
      for (int i = 0; i < 4; i++) err[i] = 2'b00;

      // damage the tap's copy
      if (hit == HIT_BEFORE || hit == HIT_TAP) begin
        if (err_word >= 0) begin
          err[err_word][err_lane] = 1'b1;
        end else begin
          // pick the bit first: a call inside the target of ^= may be evaluated twice
          byte_index = (hit_byte >= 0) ? hit_byte : rng[d].below(n * 64);
          bit_index = 8 * (byte_index % 64) + rng[d].below(8);
          w[byte_index / 64][bit_index] = ~w[byte_index / 64][bit_index];
        end
        corrupted[d]++;
        if (hit == HIT_TAP) tap_only[d]++;
      end

      tx = new();
      tx.id = tx_table.size();
      tx.dir = d;
      tx.frame_id = f.id;
      tx.nwords = n;
      tx.words = w;
      tx.err = err;
      for (int i = 0; i < 4; i++) begin
        tx.sof[i] = 2'b00;
        tx.eof[i] = 2'b00;
      end
      tx.fates = fates;
      tx.t_first = -1.0;
      tx.t_last = -1.0;
      tx_table.push_back(tx);
      if (frame_copies.exists(f.id)) frame_copies[f.id] = frame_copies[f.id] + 1;
      else frame_copies[f.id] = 1;

      for (int i = 0; i < n; i++) begin
        int wi;
        wi = word_count[d];
        word_count[d]++;
        key = longint'(d) * 64'h100000000 + longint'(wi);
        if (i == 0) first_of[key] = tx.id;
        if (i == n - 1) last_of[key] = tx.id;
        word_cap[key] = -1.0;
        word_seen[key] = 0;
        for (int l = 0; l < 2; l++) begin
          logic [15:0] c;
          c = 16'(rng[d].next());
          c[0] = 1'b1;
          c[1] = (i == 0);
          c[2] = (i == n - 1) && !no_eof;
          c[3] = err[i][l];
          c[7:4] = 4'(wi);
          if (l == delim_lane && i == delim_word) c[2:1] = c[2:1] ^ delim_flip;
          tx.sof[i][l] = c[1];
          tx.eof[i][l] = c[2];
          if ((l == drop_lane || drop_lane == 2) && i == drop_word) c[0] = 1'b0;
          push_slot(2 * d + l, wi, w[i][256 * l +: 256], c);
        end
      end
      sent_frames[d]++;
      sent_words[d] += n;
      if (f.ftype == 0) last_start[d][f.vl] = now;

      // the far endpoint's copy
      if (!junk) begin
        a.t = now + real'(n + 2) * lane_period[2 * d] + d_fwd[d];
        a.f = f;
        a.rx_good = !(hit == HIT_BEFORE || hit == HIT_AFTER);
        arrivals[d].push_back(a);
      end
    endfunction

    // A lane has shown word wi; capture is one lane period later
    function void passed(int d, int wi, real cap);
      longint key;
      tx_c tx;
      key = longint'(d) * 64'h100000000 + longint'(wi);
      if (!word_seen.exists(key)) return;
      word_seen[key] = word_seen[key] + 1;
      if (cap > word_cap[key]) word_cap[key] = cap;
      if (word_seen[key] < 2) return;
      if (first_of.exists(key)) begin
        tx_table[first_of[key]].t_first = word_cap[key];
        first_of.delete(key);
      end
      if (last_of.exists(key)) begin
        tx = tx_table[last_of[key]];
        tx.t_last = word_cap[key];
        last_of.delete(key);
        finish_tx(tx);
      end
      word_cap.delete(key);
      word_seen.delete(key);
    endfunction

    function void finish_tx(tx_c tx);
      longint cycles;
      foreach (disrupts[i]) begin
        if (disrupts[i].dirs[tx.dir] && tx.t_first <= disrupts[i].hi && tx.t_last >= disrupts[i].lo)
          tx.fates = tx.fates | disrupts[i].fates;
      end
      cycles = longint'($floor((tx.t_first - core_first_edge) / core_ns));
      tx.tb_first = timebase_start + cycles;
      model.add_tx(tx);
      model.note_replay_after_nack(tx);
    endfunction

    // Mark frames of the directions in dirs between lo and hi as possibly lost or cut
    function void disrupt(int dirs, real lo, real hi, int fates);
      disrupt_t x;
      x.lo = lo;
      x.hi = hi;
      x.fates = fates;
      x.dirs = dirs;
      disrupts.push_back(x);
      // frames already on the tap in the window
      for (int i = tx_table.size() - 1; i >= 0 && i >= tx_table.size() - 200; i--) begin
        tx_c tx;
        tx = tx_table[i];
        if (tx.t_last < 0.0 || !dirs[tx.dir]) continue;
        if (tx.t_first <= hi && tx.t_last >= lo) model.widen_tx(tx, fates);
      end
    endfunction

    // Frames of one virtual lane are kept apart so that a result always precedes the next header
    function bit eligible(int d, int v, real now);
      if (v < 0) return 1;
      return spacing[d] <= 0.0 || now - last_start[d][v] >= spacing[d];
    endfunction

    // Produce the next frame or idle slot of direction d
    function void produce(int d, real now);
      real t;
      item_c it;
      int v;
      int choices [$];
      t = now + lane_period[2 * d];
      catch_up(d, t);

      // retransmit on time-out
      for (int k = 0; k < 4; k++) begin
        if (base_seq[d][k] != next_seq[d][k] && !replaying[d][k] && t - last_progress[d][k] > d_rto) begin
          replaying[d][k] = 1;
          replay_ptr[d][k] = base_seq[d][k];
          last_progress[d][k] = t;
        end
      end

      // keep the lanes idle until a chosen capture time
      if (t < hold_until[d]) begin
        push_idle(d, 1);
        return;
      end

      if (items[d].size() != 0) begin
        it = items[d][0];
        if ((it.kind == ITEM_DATA || it.kind == ITEM_RESEND || it.kind == ITEM_JUNK) && !eligible(d, it.vl, now)) begin
          push_idle(d, 1);
          return;
        end
        if (it.kind == ITEM_IDLE) begin
          push_idle(d, 1);
          it.count--;
          if (it.count <= 0) void'(items[d].pop_front());
          return;
        end
        if (it.kind == ITEM_RESEND) begin
          // send an old frame again, outside the go-back-N order
          frame_c f;
          longint k;
          k = sent_key(d, it.vl, it.seq);
          if (sent.exists(k)) begin
            f = sent[k];
            send(d, f, it.hit, -1, -1, -1, -1, -1, 0, it.fates, 0, now);
            replays_sent[d]++;
          end else begin
            push_idle(d, 1);
          end
          it.seq = it.seq + 1;
          it.count--;
          if (it.count <= 0) void'(items[d].pop_front());
          return;
        end
        void'(items[d].pop_front());
        directed(d, it, t, now);
        return;
      end

      if (!traffic[d] && !drain[d]) begin
        push_idle(d, 1);
        return;
      end

      // replays first
      for (int k = 0; k < 4; k++) begin
        v = (rotate[d] + k) % 4;
        if (replaying[d][v] && eligible(d, v, now)) begin
          frame_c f;
          int hit;
          f = sent[sent_key(d, v, replay_ptr[d][v])];
          replay_ptr[d][v] = replay_ptr[d][v] + 1;
          if (replay_ptr[d][v] == next_seq[d][v]) replaying[d][v] = 0;
          hit = pick_hit(d, f.ack_kind == ACK_NACK);
          send(d, f, hit, -1, (hit != HIT_NONE && rng[d].chance(p_err[d])) ? rng[d].below(f.nwords) : -1,
               rng[d].below(2), -1, -1, 0, 0, 0, now);
          replays_sent[d]++;
          return;
        end
      end

      if (!drain[d] && traffic[d] && rng[d].chance(p_idle[d])) begin
        push_idle(d, 1);
        return;
      end

      // new data frame
      if (!drain[d] && traffic[d] && !(rng[d].chance(p_control[d]) && !data_only[d])) begin
        for (int k = 0; k < 4; k++) begin
          if (vl_mask[d][k] && seq_dist(next_seq[d][k], base_seq[d][k]) < window[d] && eligible(d, k, now)) choices.push_back(k);
        end
        if (choices.size() != 0) begin
          if (vl_bias[d] >= 0 && vl_mask[d][vl_bias[d]] && eligible(d, vl_bias[d], now) &&
              seq_dist(next_seq[d][vl_bias[d]], base_seq[d][vl_bias[d]]) < window[d] && rng[d].chance(0.7))
            v = vl_bias[d];
          else
            v = choices[rng[d].below(choices.size())];
          new_data(d, v, rng[d].chance(p_four[d]) ? 4 : 2, -1, t, now, pick_hit(d, 0), -1, -1, -1, -1,
                   rng[d].chance(p_reserved[d]) ? 14'(rng[d].next() | 1) : 14'd0);
          return;
        end
      end

      // control frame for retry fields, else idle
      if (retry_pending(d) && !data_only[d]) begin
        new_control(d, t, now, -1);
        return;
      end
      if (retry_pending(d) && data_only[d] && drain[d]) begin
        new_control(d, t, now, -1);
        return;
      end
      push_idle(d, 1);
    endfunction

    function int pick_hit(int d, bit carries_nack);
      real u;
      u = rng[d].uniform(0.0, 1.0);
      if (u < p_tap[d]) return HIT_TAP;
      if (carries_nack) return HIT_NONE;
      if (u < p_tap[d] + p_before[d]) return HIT_BEFORE;
      if (u < p_tap[d] + p_before[d] + p_after[d]) return HIT_AFTER;
      return HIT_NONE;
    endfunction

    // New data frame on vl v with the next sequence number
    function void new_data(int d, int v, int nwords, int length, real t, real now, int hit,
                           int hit_byte, int err_word, int err_lane, int ack_kind, logic [13:0] reserved);
      frame_c f;
      int kind;
      int avl;
      logic [11:0] aseq;
      int ew;
      if (length < 0) length = random_length(d, nwords);
      kind = ACK_NONE;
      avl = rng[d].below(4);
      aseq = 12'(rng[d].next());
      // a frame the far end loses must not carry its only copy of a retry field
      if (hit == HIT_NONE || hit == HIT_TAP) begin
        if (ack_every[d] || rng[d].chance(0.5)) pick_retry(d, t, kind, avl, aseq);
      end
      f = build(d, 0, v, next_seq[d][v], nwords, length, kind, avl, aseq, reserved);
      if (seq_dist(next_seq[d][v], base_seq[d][v]) == 0) last_progress[d][v] = t;
      sent[sent_key(d, v, next_seq[d][v])] = f;
      next_seq[d][v] = next_seq[d][v] + 1;
      ew = err_word;
      if (hit != HIT_NONE && hit_byte < 0 && ew < 0 && rng[d].chance(p_err[d])) ew = rng[d].below(nwords);
      send(d, f, hit, hit_byte, ew, (err_lane >= 0) ? err_lane : rng[d].below(2), -1, -1, 0, 0, 0, now);
    endfunction

    function void new_control(int d, real t, real now, int hit);
      frame_c f;
      int kind;
      int avl;
      logic [11:0] aseq;
      pick_retry(d, t, kind, avl, aseq);
      f = build(d, 1, rng[d].below(4), 12'(rng[d].next()), 2, rng[d].range(8, 124), kind, avl, aseq, 14'd0);
      send(d, f, HIT_NONE, -1, -1, -1, -1, -1, 0, 0, 0, now);
    endfunction

    // Directed frame
    function void directed(int d, item_c it, real t, real now);
      frame_c f;
      int v;
      int nw;
      int len;
      int ft;
      int kind;
      int avl;
      logic [11:0] aseq;
      v = (it.vl >= 0) ? it.vl : rng[d].below(4);
      for (int k = 0; k < 4 && it.vl < 0 && !eligible(d, v, now); k++) v = (v + 1) % 4;
      nw = (it.nwords > 0) ? it.nwords : (rng[d].chance(0.5) ? 4 : 2);
      if (it.kind == ITEM_CONTROL) begin
        kind = ACK_NONE;
        avl = 0;
        aseq = 0;
        if (it.ack_kind < 0) begin
          pick_retry(d, t, kind, avl, aseq);
        end else begin
          kind = it.ack_kind;
          avl = it.ack_vl;
          aseq = 12'(it.ack_seq);
        end
        f = build(d, 1, v, 12'(rng[d].next()), 2, (it.length >= 0) ? it.length : random_length(d, 2),
                  kind, avl, aseq, it.reserved);
        send(d, f, it.hit, it.hit_byte, it.err_word, it.err_lane, it.drop_lane, it.drop_word, it.no_eof,
             it.fates, 0, now, it.delim_word, it.delim_flip, it.delim_lane);
        return;
      end
      if (it.kind == ITEM_JUNK) begin
        // a frame the far endpoint never sees: malformed on the line
        len = (it.length >= 0) ? it.length : random_length(d, (nw == 4) ? 4 : 2);
        ft = (it.ftype >= 0) ? it.ftype : 0;
        kind = (it.ack_kind >= 0) ? it.ack_kind : ACK_NONE;
        f = build(d, ft, v, it.use_seq ? it.seq : (next_seq[d][v] - 12'd100), nw, len, kind, it.ack_vl,
                  12'(it.ack_seq), it.reserved, it.payload_word, it.payload_header);
        send(d, f, it.hit, it.hit_byte, it.err_word, it.err_lane, it.drop_lane, it.drop_word, it.no_eof,
             it.fates, 1, now, it.delim_word, it.delim_flip, it.delim_lane);
        return;
      end
      // new data frame in order, or from a chosen sequence number on
      if (it.use_seq) next_seq[d][v] = it.seq;
      len = (it.length >= 0) ? it.length : random_length(d, nw);
      kind = ACK_NONE;
      avl = rng[d].below(4);
      aseq = 12'(rng[d].next());
      if (it.ack_kind >= 0) begin
        kind = it.ack_kind;
        avl = it.ack_vl;
        aseq = 12'(it.ack_seq);
      end else if (it.hit == HIT_NONE || it.hit == HIT_TAP) begin
        pick_retry(d, t, kind, avl, aseq);
      end
      f = build(d, 0, v, next_seq[d][v], nw, len, kind, avl, aseq, it.reserved, it.payload_word, it.payload_header);
      if (seq_dist(next_seq[d][v], base_seq[d][v]) == 0) last_progress[d][v] = t;
      sent[sent_key(d, v, next_seq[d][v])] = f;
      next_seq[d][v] = next_seq[d][v] + 1;
      send(d, f, it.hit, it.hit_byte, it.err_word, it.err_lane, it.drop_lane, it.drop_word, it.no_eof,
           it.fates, 0, now, it.delim_word, it.delim_flip, it.delim_lane);
    endfunction

    // Next slot of a lane, called at its rising edge
    function slot_t pop(int lane, real now);
      int d;
      slot_t s;
      d = lane / 2;
      if (lane_q[lane].size() == 0) produce(d, now);
      s = lane_q[lane].pop_front();
      if (s.word >= 0) passed(d, s.word, now + lane_period[lane]);
      return s;
    endfunction

    // Delay one lane by n slots; use only while the direction is idle
    function void skew(int lane, int n);
      int d;
      d = lane / 2;
      for (int i = 0; i < n; i++) begin
        logic [15:0] c;
        c = 16'(rng[d].next());
        c[0] = 1'b0;
        push_slot(lane, -1, {rng[d].next(), rng[d].next(), rng[d].next(), rng[d].next()}, c);
      end
    endfunction

    function void push_item(int d, item_c it);
      items[d].push_back(it);
    endfunction

    function bit idle_queued(int d);
      return items[d].size() == 0;
    endfunction
  endclass

endpackage
