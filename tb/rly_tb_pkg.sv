// ============================================================================
// rly_tb_pkg.sv : testbench state, stimulus queues and scoreboard
// ============================================================================

package rly_tb_pkg;
  import rly_model_pkg::*;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int    errors = 0;
  string test_name = "";

  // simulation time in ns, kept by the modules that call in here
  real now_ns = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", now_ns, message);
  endfunction

  // clock periods in ns, kept by the top level
  real core_period_ns = 0.85334;
  real port_period_ns = 2.56;
  bit  mode_10g = 1'b0;

  // core cycle count (incremented on every core_clk_out rising edge)
  longint core_cycle = 0;

  // time of day presented at the next core edge
  bit [47:0] tod_s = 48'd0;
  bit [31:0] tod_ns = 32'd0;

  // checks enabled once the first reset has acted
  bit tx_check_on = 1'b0;
  bit rel_check_on = 1'b0;

  // outcomes allowed inside reset windows
  real error_char_until_ns = -1.0;
  real cut_until_ns = -1.0;
  real tx_idle_from_ns = 1.0e12;
  real tx_idle_to_ns = -1.0;
  bit  reset_open = 1'b0;
  bit  rx_in_reset[2] = '{1'b0, 1'b0};
  bit  verbose = 1'b0;
  real rel_quiet_until_ns = -1.0;

  // release port control
  int  rel_ready_mode = 0;
  int  rel_ready_percent = 50;
  bit  rel_abandon = 1'b0;

  // ==========================================================================
  // Model state
  // ==========================================================================

  rly_regs      regs = new();
  rly_seq_table seq[2];
  int unsigned  counts[COUNTERS];
  int           rows_free = ROWS;
  int           rows_used_max = 0;
  int           owd_out = 0;
  int           renumbered = 0;

  function automatic void model_reset_core();
    seq[0] = new();
    seq[1] = new();
    for (int i = 0; i < COUNTERS; i++) counts[i] = 0;
    rows_free = ROWS;
  endfunction

  // ==========================================================================
  // Frame records
  // ==========================================================================

  class tb_frame;
    int     id;
    int     lane;
    bit     from_add;
    bytes_t sent;
    bytes_t body;
    bytes_t body_alt;
    bit     has_alt;
    rly_rx_result more[$];
    bytes_t dont_care;
    bit     err;
    bit     may_lose;
    bit     may_lose_words;
    int     words_lost;
    bit     may_trunc;
    int     trunc_limit;
    bit     abort_form;
    bit     aborted;
    real    start_ns;
    real    end_ns;
    real    wire_ns;
    real    wire_end_ns;
    bit     started;
    bit     ended;
    bit     done;

    // local copy
    int        copy_queue;
    bit        copy_wanted;
    bit        copy_optional;
    bit [15:0] time_s;
    bit [31:0] time_ns;
    bit        stored;
    real       stored_ns;
    longint    due_edge;
    real       due_ns;
    bit        due;
    bit        idle_case;
    longint    idle_group;
    longint    head_cycle;
    int        length;

    // transmit start rule
    real       eighth_ns;
    int        words_taken;
    int        words_total;
    int        bytes_in;

    function new();
      id = 0;
      lane = 0;
      from_add = 1'b0;
      has_alt = 1'b0;
      err = 1'b0;
      may_lose = 1'b0;
      may_lose_words = 1'b0;
      words_lost = -1;
      may_trunc = 1'b0;
      trunc_limit = 0;
      abort_form = 1'b0;
      aborted = 1'b0;
      start_ns = -1.0;
      end_ns = -1.0;
      wire_ns = -1.0;
      wire_end_ns = -1.0;
      started = 1'b0;
      ended = 1'b0;
      done = 1'b0;
      copy_queue = -1;
      copy_wanted = 1'b0;
      copy_optional = 1'b0;
      time_s = 16'd0;
      time_ns = 32'd0;
      stored = 1'b0;
      stored_ns = 0.0;
      due_edge = -1;
      due_ns = 0.0;
      due = 1'b0;
      idle_case = 1'b0;
      idle_group = -1;
      head_cycle = 0;
      length = 0;
      eighth_ns = -1.0;
      words_taken = 0;
      words_total = 0;
      bytes_in = 0;
    endfunction
  endclass

  int      next_id = 1;
  tb_frame by_id[int];

  // expected frames per transmit lane (0 eastbound to txe, 1 westbound to txw)
  tb_frame transit_q[2][$];
  tb_frame add_q[2][$];

  // release chains per queue and lane, and copies not yet due
  tb_frame chain[QUEUES][2][$];
  tb_frame due_wait[$];
  tb_frame due_list[$];

  int frames_out[2];
  int frames_lost_ok = 0;
  int releases = 0;

  // ==========================================================================
  // Receive stimulus
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  ctrl;
    logic [63:0] data;
    int          start_id;
    int          end_id;
    int          mark_id;
  } pcs_word_t;

  pcs_word_t rx_words[2][$];
  bit        rx_half[2];
  bit [31:0] rx_half_data[2];
  bit [3:0]  rx_half_ctrl[2];
  int        rx_half_end[2];
  int        rx_half_mark[2];

  localparam bit [7:0] CH_IDLE  = 8'h07;
  localparam bit [7:0] CH_START = 8'hFB;
  localparam bit [7:0] CH_TERM  = 8'hFD;
  localparam bit [7:0] CH_ERROR = 8'hFE;

  // Gap modes of rx_encode. GAP_RELAY ends the word of /T/ and adds one
  // idle word after every eighth frame of the port, as the relay transmits
  // while its hold buffer is not nearly full. GAP_NONE ends the word of /T/
  // only, as the relay transmits while the buffer is nearly full.
  // GAP_UPPER_LANES ends the word of /T/ and adds one idle word when /T/ is
  // in lanes 4 to 7.
  localparam int GAP_RELAY       = -1;
  localparam int GAP_NONE        = -2;
  localparam int GAP_UPPER_LANES = -3;

  // frames encoded with GAP_RELAY, per port
  int rx_relay_frames[2] = '{0, 0};

  typedef struct packed {
    int position;
    bit [7:0] value;
  } ctrl_inject_t;

  // Appends one frame to the receive stream of a port. extra_gap adds idle
  // bytes after the 12-byte minimum gap, or selects one of the gap modes.
  // cut_by_start leaves /T/ out so that the next frame's /S/ closes this
  // one (the frame's byte count must then bring the next start to lane 0
  // or 4).
  function automatic void rx_encode(int port, int id, bytes_t frame, ctrl_inject_t inject[$],
                                    bit cut_by_start, int extra_gap, int force_lane);
    bit [7:0] lane_data[$];
    bit       lane_ctrl[$];
    int       start_lane;
    int       term_at;
    int       word_count;
    int       gap;
    int       carried_end;
    int       carried_mark;
    int       mark_at;
    pcs_word_t w;

    carried_end = 0;
    carried_mark = 0;
    if (rx_half[port]) begin
      for (int i = 0; i < 4; i++) begin
        lane_data.push_back(rx_half_data[port][8*i +: 8]);
        lane_ctrl.push_back(rx_half_ctrl[port][i]);
      end
      carried_end = rx_half_end[port];
      carried_mark = rx_half_mark[port];
      rx_half[port] = 1'b0;
    end
    if ((force_lane == 0 && lane_data.size() == 4) || (force_lane == 4 && lane_data.size() == 0)) begin
      for (int i = 0; i < 4; i++) begin
        lane_data.push_back(CH_IDLE);
        lane_ctrl.push_back(1'b1);
      end
    end
    start_lane = lane_data.size();

    lane_data.push_back(CH_START);
    lane_ctrl.push_back(1'b1);
    for (int i = 0; i < 6; i++) begin
      lane_data.push_back(8'h55);
      lane_ctrl.push_back(1'b0);
    end
    lane_data.push_back(8'hD5);
    lane_ctrl.push_back(1'b0);

    foreach (frame[i]) begin
      lane_data.push_back(frame[i]);
      lane_ctrl.push_back(1'b0);
    end
    foreach (inject[k]) begin
      lane_data[start_lane + 8 + inject[k].position] = inject[k].value;
      lane_ctrl[start_lane + 8 + inject[k].position] = 1'b1;
    end

    // the word that completes the frame's eighth core-side word, or its last
    mark_at = start_lane + 8 + (frame.size() < 64 ? frame.size() - 1 : 63);
    if (cut_by_start) mark_at = -1;

    term_at = lane_data.size();
    if (!cut_by_start) begin
      lane_data.push_back(CH_TERM);
      lane_ctrl.push_back(1'b1);
      gap = 11 + extra_gap;
      if (extra_gap < 0) gap = 7 - term_at % 8;
      if (extra_gap == GAP_UPPER_LANES && term_at % 8 >= 4) gap += 8;
      if (extra_gap == GAP_RELAY) begin
        rx_relay_frames[port]++;
        if (rx_relay_frames[port] % 8 == 0) gap += 8;
      end
      while (gap > 0 || lane_data.size() % 4 != 0) begin
        lane_data.push_back(CH_IDLE);
        lane_ctrl.push_back(1'b1);
        gap--;
      end
    end else if (lane_data.size() % 4 != 0) begin
      fail($sformatf("bench: frame %0d cannot be cut by /S/ at lane %0d", id, lane_data.size() % 8));
    end

    word_count = lane_data.size() / 8;
    for (int k = 0; k < word_count; k++) begin
      w.data = 64'h0;
      w.ctrl = 8'h0;
      for (int i = 0; i < 8; i++) begin
        w.data[8*i +: 8] = lane_data[8*k + i];
        w.ctrl[i] = lane_ctrl[8*k + i];
      end
      w.start_id = (8*k <= start_lane && start_lane < 8*k + 8) ? id : 0;
      w.end_id = (8*k <= term_at && term_at < 8*k + 8) ? id : 0;
      if (cut_by_start && 8*k + 8 == term_at) w.end_id = id;
      if (k == 0 && carried_end != 0) w.end_id = carried_end;
      w.mark_id = (8*k <= mark_at && mark_at < 8*k + 8) ? id : 0;
      if (k == 0 && carried_mark != 0) w.mark_id = carried_mark;
      rx_words[port].push_back(w);
    end
    if (lane_data.size() % 8 != 0) begin
      rx_half[port] = 1'b1;
      rx_half_data[port] = 32'h0;
      rx_half_ctrl[port] = 4'h0;
      for (int i = 0; i < 4; i++) begin
        rx_half_data[port][8*i +: 8] = lane_data[8*word_count + i];
        rx_half_ctrl[port][i] = lane_ctrl[8*word_count + i];
      end
      rx_half_end[port] = (term_at >= 8*word_count) ? id : 0;
      rx_half_mark[port] = (mark_at >= 8*word_count) ? id : 0;
    end
  endfunction

  // idle words ahead of the next frame on a receive port
  function automatic void rx_idle(int port, int words);
    pcs_word_t w;
    w.data = {8{CH_IDLE}};
    w.ctrl = 8'hFF;
    w.start_id = 0;
    w.end_id = 0;
    w.mark_id = 0;
    for (int k = 0; k < words; k++) rx_words[port].push_back(w);
  endfunction

  // receive stream depth in words, for pacing
  function automatic int rx_backlog(int port);
    return rx_words[port].size() + (rx_half[port] ? 1 : 0);
  endfunction

  // ==========================================================================
  // Add stimulus
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic        last;
    logic [2:0]  bytes;
    int          gap;
    int          id;
    int          serial;
  } add_word_t;

  add_word_t add_words[2][$];
  bit        add_hold[2];
  int        add_serial = 1;

  // Queues the words of an add frame. A gap of gap_cycles with valid low
  // goes ahead of word gap_at (an abort when gap_at > 0), and only the
  // first keep_words words are queued when keep_words >= 0 (the frame is
  // then left open for a following sop).
  function automatic void add_encode(int lane, int id, bytes_t frame, int gap_at, int gap_cycles,
                                     int keep_words, int idle_before);
    add_word_t w;
    int n;
    int words;
    int limit;
    n = frame.size();
    words = (n + 7) / 8;
    limit = keep_words >= 0 ? keep_words : words;
    for (int k = 0; k < limit; k++) begin
      w.data = 64'h0;
      for (int i = 0; i < 8; i++) if (8*k + i < n) w.data[8*i +: 8] = frame[8*k + i];
      w.sop = k == 0;
      w.eop = k == words - 1 && keep_words < 0;
      w.last = k == limit - 1;
      w.bytes = k == words - 1 ? 3'(n % 8) : 3'd0;
      w.gap = k == gap_at ? gap_cycles : (k == 0 ? idle_before : 0);
      w.id = id;
      w.serial = add_serial;
      add_serial++;
      add_words[lane].push_back(w);
    end
  endfunction

  // Withdraws add frames that have not reached the port yet (their sop is
  // still queued behind other words, or still waiting out its idle gap).
  function automatic void add_cancel_waiting(int lane);
    int cut;
    int gone[$];
    tb_frame keep[$];
    cut = -1;
    for (int k = 0; k < add_words[lane].size(); k++) begin
      if (add_words[lane][k].sop && (k > 0 || add_words[lane][k].gap > 0)) begin
        cut = k;
        break;
      end
    end
    if (cut < 0) return;
    for (int k = cut; k < add_words[lane].size(); k++) if (add_words[lane][k].sop) gone.push_back(add_words[lane][k].id);
    while (add_words[lane].size() > cut) void'(add_words[lane].pop_back());
    foreach (add_q[lane][i]) begin
      bit drop;
      drop = 1'b0;
      foreach (gone[g]) if (gone[g] == add_q[lane][i].id) drop = 1'b1;
      if (!drop) keep.push_back(add_q[lane][i]);
    end
    add_q[lane] = keep;
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [1:0]  cmd;
    logic [15:0] addr;
    logic [31:0] data;
    int          tag;
  } ring_word_t;

  ring_word_t ring_send[$];
  bit [31:0]  ring_result[int];
  bit         ring_done[int];
  int         ring_next_tag = 1;
  bit         ring_check_on = 1'b0;
  int         ring_words_checked = 0;

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  function automatic tb_frame new_frame(int lane, bit from_add);
    tb_frame f;
    f = new();
    f.id = next_id;
    next_id++;
    f.lane = lane;
    f.from_add = from_add;
    by_id[f.id] = f;
    return f;
  endfunction

  // Fills a record from the model's outcome for a received frame.
  function automatic void expect_rx(tb_frame f, bytes_t sent, int ctrl_at[$], bit ended);
    rly_rx_result r;
    f.sent = sent;
    r = rx_frame(sent, ctrl_at, ended, f.lane == 1, regs, mode_10g);
    f.body = r.body;
    f.dont_care = r.dont_care;
    f.err = r.err;
    f.copy_queue = r.copy_queue;
    f.copy_wanted = r.copy_ok;
    f.time_s = r.time_s;
    f.time_ns = r.time_ns;
    f.length = sent.size();
    if (f.lane == 0) begin
      counts[C_RX_FRAMES_W]++;
      if (r.err) counts[C_RX_BAD_W]++;
    end else begin
      counts[C_RX_FRAMES_E]++;
      if (r.err) counts[C_RX_BAD_E]++;
    end
    if (r.copy_queue >= 0 && r.err) counts[C_COPY_DROP_ERR]++;
  endfunction

  // Second accepted outcome, for a frame that meets a configuration change
  // or a core clock switch.
  function automatic void expect_rx_alt(tb_frame f, rly_regs other_regs, bit other_mode);
    rly_rx_result r;
    int ctrl_at[$];
    r = rx_frame(f.sent, ctrl_at, 1'b1, f.lane == 1, other_regs, other_mode);
    f.body_alt = r.body;
    f.has_alt = 1'b1;
  endfunction

  // A further accepted outcome, for a frame that meets more than one
  // register write.
  function automatic void expect_rx_more(tb_frame f, rly_regs other_regs, bit other_mode);
    rly_rx_result r;
    int ctrl_at[$];
    r = rx_frame(f.sent, ctrl_at, 1'b1, f.lane == 1, other_regs, other_mode);
    f.more.push_back(r);
  endfunction

  // accepted outcomes in turn: the body, the other outcome, then the further ones
  function automatic bytes_t outcome(tb_frame f, int k);
    if (k == 0) return f.body;
    if (f.has_alt && k == 1) return f.body_alt;
    return f.more[k - (f.has_alt ? 2 : 1)].body;
  endfunction

  // ==========================================================================
  // Transmit scoreboard
  // ==========================================================================

  function automatic bit same_masked(ref bytes_t got, ref bytes_t want, ref bytes_t mask, input int count);
    for (int i = 0; i < count; i++) begin
      if (mask.size() > i && mask[i] != 0) continue;
      if (got[i] != want[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A transit word that finds the hold buffer full is discarded, and the
  // frame that lost it leaves with the inverted FCS. What leaves is the
  // expected frame's words in order, one or more left out, with the
  // inverted FCS over its last four bytes. A frame whose last word was
  // discarded runs on into the next frame on the lane, which is accepted
  // when run_on is set. Returns the count of later frames taken in this
  // way, or -1 when the bytes fit no such reading.
  function automatic int words_kept(ref bytes_t got, input bytes_t first, input bytes_t first_mask, input int lane,
                                    input int at, input bit run_on, output int left_out);
    bytes_t want;
    bytes_t mask;
    int p;
    int p_frame;
    int words;
    int size;
    int b;
    bit same;
    left_out = 0;
    want = first;
    mask = first_mask;
    p = 0;
    for (int joined = 0; joined < 12; joined++) begin
      p_frame = p;
      words = (want.size() + 4 + 7) / 8;
      for (int k = 0; k < words; k++) begin
        size = k == words - 1 ? want.size() + 4 - 8 * k : 8;

        // bytes under the inverted FCS, and received FCS bytes, are not compared
        same = k == words - 1 ? p + size == got.size() : p + size < got.size();
        for (int i = 0; i < size && same; i++) begin
          b = 8 * k + i;
          if (p + i >= got.size() - 4 || b >= want.size()) continue;
          if (mask.size() > b && mask[b] != 0) continue;
          same = got[p + i] == want[b];
        end

        if (same && k == words - 1) return left_out > 0 ? joined : -1;
        if (same) p += size;
        else left_out++;
      end

      // the last word was left out: on into the next frame, once this one gave words
      if (!run_on || p == p_frame || at < 0 || at + joined + 1 >= transit_q[lane].size()) return -1;
      if (!transit_q[lane][at + joined + 1].may_lose_words) return -1;
      want = transit_q[lane][at + joined + 1].body;
      mask = transit_q[lane][at + joined + 1].dont_care;
    end
    return -1;
  endfunction

  // Compares one transmitted frame with one expected record, with the
  // lane's sequence table applied. Returns 1 on a match and then commits
  // the table update.
  function automatic bit try_match(tb_frame f, ref bytes_t got, input int lane, input bit run_on = 1'b1);
    bytes_t want;
    bytes_t out_body;
    int n;
    int index;
    int result;
    int joined;
    int left_out;
    int at;
    bit ok;
    bit pass;
    n = got.size();
    if (n < 5) return !f.from_add && f.err && n == f.length && fcs_only_inverted(got);
    for (int i = 0; i < n - 4; i++) out_body.push_back(got[i]);

    for (int variant = 0; variant < (f.has_alt ? 2 : 1) + f.more.size(); variant++) begin
      want = outcome(f, variant);
      result = seq[lane].lookup(want, regs, index);
      if (result == 2) want[ecpri_offset(want) + 6] = seq[lane].next[index];
      ok = 1'b0;

      // whole frame
      if (n - 4 == want.size() && same_masked(out_body, want, f.dont_care, n - 4)) begin
        ok = f.err ? fcs_inverted(got) : fcs_good(got);
      end

      // ended early by a receive reset: what was received, then at most
      // 8 bytes that were not, then the inverted FCS
      if (!ok && f.may_trunc && n <= f.trunc_limit) begin
        int same;
        same = (n - 4 < want.size() ? n - 4 : want.size()) - 12;
        if (same < 0) same = 0;
        ok = same_masked(out_body, want, f.dont_care, same) && fcs_inverted(got);
      end

      // words lost to a full hold buffer; the frames run into it never leave
      joined = -1;
      if (!ok && f.may_lose_words && fcs_inverted(got)) begin
        at = -1;
        foreach (transit_q[lane][i]) if (transit_q[lane][i] == f) at = i;
        joined = words_kept(got, want, f.dont_care, lane, at, run_on, left_out);
        ok = joined >= 0;
      end
      if (ok && joined >= 0) begin
        repeat (joined) transit_q[lane].delete(at + 1);
        f.words_lost = left_out;
      end

      if (ok) begin
        want = outcome(f, variant);
        if (result == 2) renumbered++;
        pass = seq[lane].renumber(want, regs);
        if (pass) counts[lane == 0 ? C_RENUM_PASS_E : C_RENUM_PASS_W]++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // differences between a frame as sent out (with its FCS) and an expected body
  function automatic string hex_diff(ref bytes_t got, ref bytes_t want);
    string s;
    int shown;
    s = $sformatf("length %0d, expected %0d;", got.size(), want.size() + 4);
    shown = 0;
    for (int i = 0; i < got.size() && i < want.size() && shown < 6; i++) begin
      if (got[i] != want[i]) begin
        s = {s, $sformatf(" byte %0d %02x/%02x", i, got[i], want[i])};
        shown++;
      end
    end
    return s;
  endfunction

  // Finds a match at the head of a lane's transit (which 0) or add (which 1)
  // queue, skipping records that may be lost. Frames that share their first
  // words can read as one frame run into the next, so that reading of a
  // frame that lost words is taken only when no record matches alone.
  function automatic int find_in(int which, int lane, ref bytes_t got);
    tb_frame f;
    int n;
    n = which == 0 ? transit_q[lane].size() : add_q[lane].size();
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < n; i++) begin
        f = which == 0 ? transit_q[lane][i] : add_q[lane][i];
        if (try_match(f, got, lane, pass == 1)) return i;
        if (!f.may_lose) break;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Transmit start and gap rules
  // ==========================================================================

  // Of consecutive frames, at most DIRECT_RUN are followed directly by the
  // next /S/ while the egress hold buffer does not grow. It grows once it
  // holds more than GROW_WORDS above its base, the level while an add frame
  // is taken and the lowest level since.
  localparam int DIRECT_RUN  = 7;
  localparam int GROW_WORDS  = 6;
  localparam int FIFO_WORDS  = 26;
  localparam int GROW_SLACK  = 4;
  localparam int SYNC_CYCLES = 4;

  int  frames_direct[2] = '{0, 0};
  int  frames_spaced[2] = '{0, 0};
  int  idle_kept[2] = '{0, 0};
  int  idle_left_out[2] = '{0, 0};
  int  idle_between[2] = '{0, 0};
  int  starts_checked = 0;
  real start_margin_min_ns = 1.0e9;

  // Words that have entered the relay for a transmit port and not left it
  // yet, from the frame bytes driven on the receive port and the add words
  // taken, each frame until its /T/ has been sent. This bounds the words in
  // the hold buffer and the transmit FIFO from above.
  function automatic int tx_backlog_words(int lane);
    int words;
    int bytes;
    words = 0;
    foreach (transit_q[lane][i]) begin
      bytes = transit_q[lane][i].bytes_in;
      if (bytes > MAX_FRAME) bytes = MAX_FRAME;
      words += (bytes + 7) / 8;
    end
    foreach (add_q[lane][i]) words += add_q[lane][i].words_taken;
    return words;
  endfunction

  // hold buffer growth, per transmit port
  int  tx_sent_words[2] = '{0, 0};
  int  tx_inside[2] = '{0, 0};
  int  tx_base[2] = '{0, 0};
  bit  tx_grown[2] = '{1'b0, 1'b0};
  int  tx_grown_left[2] = '{0, 0};

  function automatic bit add_taking(int lane);
    foreach (add_q[lane][i]) begin
      if (add_q[lane][i].started && !add_q[lane][i].ended) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Once a transmit cycle. The backlog less the frame words already sent
  // holds the hold buffer, the transmit FIFO side and the words ahead of
  // the merge. Transit words are held once the FIFO side is full, so growth
  // is counted from the base or FIFO_WORDS, whichever is higher.
  //
  // The words outside the buffer swing by up to GROW_SLACK between the base
  // and a later cycle: 1 that the merge has yet to refill, 2 of a received
  // /T/ and /S/ that bring the merge nothing, and 1 of reading a core-clock
  // level once a transmit cycle.
  //
  // The buffer's fall to 2 words above its base is within the slack, so
  // growth lasts until an add frame or a backlog under FIFO_WORDS ends it,
  // and for SYNC_CYCLES more, since the transmitter reads it through a
  // synchronizer. After a reset its state is unknown and taken as growing.
  function automatic void tx_growth_step(int lane);
    int start_words;
    tx_inside[lane] = tx_backlog_words(lane) - tx_sent_words[lane];
    if (tx_grown[lane]) tx_grown_left[lane] = SYNC_CYCLES;
    else if (tx_grown_left[lane] > 0) tx_grown_left[lane]--;
    if (!tx_check_on || reset_open) begin
      tx_base[lane] = tx_inside[lane];
      tx_grown[lane] = 1'b1;
    end else if (add_taking(lane)) begin
      tx_base[lane] = tx_inside[lane];
      tx_grown[lane] = 1'b0;
    end else begin
      if (tx_inside[lane] < tx_base[lane]) tx_base[lane] = tx_inside[lane];
      start_words = tx_base[lane] > FIFO_WORDS ? tx_base[lane] : FIFO_WORDS;
      if (tx_inside[lane] < FIFO_WORDS) tx_grown[lane] = 1'b0;
      else if (tx_inside[lane] - start_words > GROW_WORDS - GROW_SLACK) tx_grown[lane] = 1'b1;
    end
  endfunction

  function automatic bit tx_growing(int lane);
    return tx_grown[lane] || tx_grown_left[lane] > 0;
  endfunction

  function automatic string source_name(bit from_add);
    if (from_add) return "add";
    return "transit";
  endfunction

  // A frame starts on the wire only once its eighth word, or its last, has
  // entered the relay (received one port cycle after it is driven).
  function automatic void check_start(tb_frame f, real wire_ns, string port);
    real entered_ns;
    if (f.eighth_ns < 0.0 || reset_open || f.abort_form || f.may_trunc) return;
    entered_ns = f.eighth_ns + (f.from_add ? 0.0 : port_period_ns * 0.999);
    starts_checked++;
    if (wire_ns - entered_ns < start_margin_min_ns) start_margin_min_ns = wire_ns - entered_ns;
    if (wire_ns <= entered_ns) begin
      fail($sformatf("%s: %s frame %0d (%0d bytes) started at %0.3f ns, before its word %0d entered the relay at %0.3f ns",
                     port, source_name(f.from_add), f.id, f.length, wire_ns, f.length < 64 ? (f.length + 7) / 8 : 8,
                     entered_ns));
    end
  endfunction

  // margin between a transit frame's start on the receive port and its
  // arrival at the merge
  function automatic real merge_margin_ns();
    return 30.0 * port_period_ns + 30.0 * core_period_ns;
  endfunction

  function automatic void tx_frame(int lane, bytes_t got, int how, real wire_ns);
    string fcs_note;
    int at;
    tb_frame f;
    bytes_t want;
    string port;
    port = lane == 0 ? "txe" : "txw";
    if (how == 1) begin
      if (now_ns <= error_char_until_ns) begin
        frames_lost_ok++;
        return;
      end
      fail($sformatf("%s: frame ended with /E/ (underrun), %0d bytes", port, got.size()));
      return;
    end
    if (how == 2) begin
      if (now_ns <= cut_until_ns) begin
        frames_lost_ok++;
        return;
      end
      fail($sformatf("%s: frame cut off without /T/, %0d bytes", port, got.size()));
      return;
    end

    at = find_in(0, lane, got);
    if (at >= 0) begin
      f = transit_q[lane][at];
      for (int i = 0; i <= at; i++) void'(transit_q[lane].pop_front());
      if (at > 0) frames_lost_ok += at;
    end else begin
      at = find_in(1, lane, got);
      if (at >= 0) begin
        f = add_q[lane][at];
        for (int i = 0; i <= at; i++) void'(add_q[lane].pop_front());
        if (at > 0) frames_lost_ok += at;

        // held transit leaves ahead of a later add frame (not judged while
        // a reset's outcome is still open)
        foreach (transit_q[lane][i]) begin
          if (reset_open) break;
          if (transit_q[lane][i].may_lose || !transit_q[lane][i].started) continue;
          if (transit_q[lane][i].start_ns + merge_margin_ns() < f.start_ns) begin
            fail($sformatf("%s: add frame %0d (taken at %0.1f ns) left ahead of transit frame %0d (received at %0.1f ns)",
                           port, f.id, f.start_ns, transit_q[lane][i].id, transit_q[lane][i].start_ns));
          end
          break;
        end
      end
    end

    // a frame further down means the ones ahead of it were lost or changed
    if (at < 0) begin
      for (int which = 0; which < 2 && at < 0; which++) begin
        int n;
        n = which == 0 ? transit_q[lane].size() : add_q[lane].size();
        for (int i = 1; i < n && i < 12; i++) begin
          f = which == 0 ? transit_q[lane][i] : add_q[lane][i];
          if (try_match(f, got, lane)) begin
            for (int k = 0; k < i; k++) begin
              tb_frame gone;
              if (which == 0) gone = transit_q[lane].pop_front();
              else gone = add_q[lane].pop_front();
              if (!gone.may_lose) fail($sformatf("%s: %s frame %0d (%0d bytes, entered at %0.1f ns) lost or changed; frame %0d came next",
                                                 port, source_name(which == 1), gone.id, gone.length, gone.start_ns, f.id));
            end
            if (which == 0) void'(transit_q[lane].pop_front());
            else void'(add_q[lane].pop_front());
            at = i;
            break;
          end
        end
      end
    end

    // a frame of the head's length taken as the head, changed
    if (at < 0) begin
      if (transit_q[lane].size() > 0 && transit_q[lane][0].body.size() + 4 == got.size()) begin
        f = transit_q[lane].pop_front();
        want = f.body;
        fcs_note = "";
        if (f.err && !fcs_inverted(got)) fcs_note = ", FCS not inverted";
        if (!f.err && !fcs_good(got)) fcs_note = ", FCS wrong";
        if (f.has_alt) begin
          bytes_t other;
          other = f.body_alt;
          fcs_note = {fcs_note, "; against the other accepted outcome: ", hex_diff(got, other)};
        end
        fail($sformatf("%s: transit frame %0d changed: %s%s", port, f.id, hex_diff(got, want), fcs_note));
        frames_out[lane]++;
        counts[lane == 0 ? C_TX_FRAMES_E : C_TX_FRAMES_W]++;
        return;
      end
      if (add_q[lane].size() > 0 && add_q[lane][0].body.size() + 4 == got.size()) begin
        f = add_q[lane].pop_front();
        want = f.body;
        fail($sformatf("%s: add frame %0d changed: %s", port, f.id, hex_diff(got, want)));
        frames_out[lane]++;
        counts[lane == 0 ? C_TX_FRAMES_E : C_TX_FRAMES_W]++;
        return;
      end
      if (verbose) begin
        foreach (transit_q[lane][i]) if (i < 40) $display("  transit %0d: %0d bytes, received at %0.1f ns, lose %0d, cut %0d",
          transit_q[lane][i].id, transit_q[lane][i].length, transit_q[lane][i].start_ns, transit_q[lane][i].may_lose,
          transit_q[lane][i].may_trunc);
        foreach (add_q[lane][i]) if (i < 40) $display("  add %0d: %0d bytes, taken at %0.1f ns, lose %0d",
          add_q[lane][i].id, add_q[lane][i].length, add_q[lane][i].start_ns, add_q[lane][i].may_lose);
      end
      if (transit_q[lane].size() > 0) begin
        want = transit_q[lane][0].body;
        fail($sformatf("%s: frame matches no expected frame; against transit %0d: %s", port,
                       transit_q[lane][0].id, hex_diff(got, want)));
      end else if (add_q[lane].size() > 0) begin
        want = add_q[lane][0].body;
        fail($sformatf("%s: frame matches no expected frame; against add %0d: %s", port,
                       add_q[lane][0].id, hex_diff(got, want)));
      end else begin
        fail($sformatf("%s: unexpected frame of %0d bytes", port, got.size()));
      end
      return;
    end
    f.done = 1'b1;
    f.wire_ns = wire_ns;
    f.wire_end_ns = now_ns - port_period_ns / 2.0;
    check_start(f, wire_ns, port);
    if (!f.from_add && ecpri_type(f.body) == 5) owd_out++;
    frames_out[lane]++;
    counts[lane == 0 ? C_TX_FRAMES_E : C_TX_FRAMES_W]++;
  endfunction

  function automatic int pending_frames(bit musts_only);
    int n;
    n = 0;
    for (int lane = 0; lane < 2; lane++) begin
      foreach (transit_q[lane][i]) if (!musts_only || !transit_q[lane][i].may_lose) n++;
      foreach (add_q[lane][i]) if (!musts_only || !add_q[lane][i].may_lose) n++;
    end
    return n;
  endfunction

  function automatic void report_pending();
    for (int lane = 0; lane < 2; lane++) begin
      foreach (transit_q[lane][i]) begin
        if (!transit_q[lane][i].may_lose)
          fail($sformatf("lane %0d: transit frame %0d (%0d bytes, received at %0.1f ns) never left",
                         lane, transit_q[lane][i].id, transit_q[lane][i].length, transit_q[lane][i].start_ns));
      end
      foreach (add_q[lane][i]) begin
        if (!add_q[lane][i].may_lose)
          fail($sformatf("lane %0d: add frame %0d (%0d bytes) never left", lane, add_q[lane][i].id, add_q[lane][i].length));
      end
    end
  endfunction

  // ==========================================================================
  // Local copy decisions
  // ==========================================================================

  function automatic real stored_margin_ns();
    return 20.0 * port_period_ns + 40.0 * core_period_ns;
  endfunction

  // Called when the last word of a received frame leaves the source.
  function automatic void copy_decide(tb_frame f);
    longint ahead;
    int rows;
    if (rx_in_reset[f.lane] && f.copy_queue >= 0) begin
      f.copy_optional = 1'b1;
      f.copy_wanted = 1'b0;
    end
    if (f.copy_optional) begin
      f.stored_ns = f.end_ns + stored_margin_ns();
      chain[f.copy_queue][f.lane].push_back(f);
      due_wait.push_back(f);
      return;
    end
    if (!f.copy_wanted) return;
    ahead = tod_distance(tod_s[15:0], tod_ns, f.time_s, f.time_ns);
    if (ahead > longint'(regs.horizon_ns())) begin
      counts[C_COPY_DROP_HOR]++;
      return;
    end
    rows = copy_rows(f.length);
    if (rows > rows_free) begin
      counts[C_COPY_DROP_ROW]++;
      return;
    end
    rows_free -= rows;
    if (ROWS - rows_free > rows_used_max) rows_used_max = ROWS - rows_free;
    counts[C_COPY_FRAMES]++;
    f.stored = 1'b1;
    f.stored_ns = f.end_ns + stored_margin_ns();
    chain[f.copy_queue][f.lane].push_back(f);
    due_wait.push_back(f);
  endfunction

  // ==========================================================================
  // Release scoreboard
  // ==========================================================================

  longint idle_group_open = -1;
  longint last_rel_valid_cycle = -1000;
  longint last_ready_low_cycle = -1000;
  longint last_start_cycle[QUEUES];
  real    last_start_ns[QUEUES];
  int     rel_idle_checked = 0;
  int     rel_wait_max = 0;
  int     rel_wait_min = 1000000;
  int     rel_order_checked = 0;

  // figure window: release words per 1000 cycles while a frame is due
  bit     burst_open = 1'b0;
  longint window_cycles = 0;
  longint window_words = 0;
  bit     figure_on = 1'b0;
  longint late_idle_cycles = 0;

  function automatic void rel_init();
    for (int q = 0; q < QUEUES; q++) begin
      last_start_cycle[q] = -1000000;
      last_start_ns[q] = -1.0e9;
    end
  endfunction

  // Marks copies that become due with the tod value presented at the next
  // edge. Called once per core cycle before that edge.
  function automatic void rel_tick(bit rel_ready_now);
    tb_frame keep[$];
    bit busy;
    busy = (core_cycle - last_rel_valid_cycle) < 30 || due_list.size() > 0;
    foreach (due_wait[i]) begin
      if (is_due(tod_s[15:0], tod_ns, due_wait[i].time_s, due_wait[i].time_ns)) begin
        due_wait[i].due = 1'b1;
        due_wait[i].due_edge = core_cycle + 1;
        due_wait[i].due_ns = now_ns + core_period_ns;
        due_wait[i].idle_case = !busy && rel_ready_now && !due_wait[i].copy_optional
                                && due_wait[i].ended && due_wait[i].stored_ns + 50.0 <= now_ns
                                && chain[due_wait[i].copy_queue][due_wait[i].lane].size() > 0
                                && chain[due_wait[i].copy_queue][due_wait[i].lane][0] == due_wait[i];
        if (due_wait[i].idle_case) begin
          due_wait[i].idle_group = core_cycle;
          idle_group_open = core_cycle;
        end else if (idle_group_open >= 0 && core_cycle - idle_group_open <= 24
                     && chain[due_wait[i].copy_queue][due_wait[i].lane].size() > 0
                     && chain[due_wait[i].copy_queue][due_wait[i].lane][0] == due_wait[i]) begin
          // a rival due inside the window may be served first by round robin
          idle_group_open = -1;
        end
        due_list.push_back(due_wait[i]);
      end else begin
        keep.push_back(due_wait[i]);
      end
    end
    due_wait = keep;
  endfunction

  // a stored chain head that the port should be sending now
  function automatic bit any_due_stored();
    tb_frame f;
    foreach (due_list[i]) begin
      f = due_list[i];
      if (!f.copy_optional && f.ended && f.stored_ns <= now_ns && chain[f.copy_queue][f.lane].size() > 0
          && chain[f.copy_queue][f.lane][0] == f) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a chain head due for 24 cycles or more, which any idle cycle of the
  // port would have let out
  function automatic bit any_due_late();
    tb_frame f;
    foreach (due_list[i]) begin
      f = due_list[i];
      if (!f.copy_optional && f.ended && f.stored_ns + 50.0 <= now_ns && f.due_edge + 24 <= core_cycle
          && chain[f.copy_queue][f.lane].size() > 0 && chain[f.copy_queue][f.lane][0] == f
          && f.head_cycle + 24 <= core_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ts_earlier(tb_frame a, tb_frame b);
    return tod_distance(a.time_s, a.time_ns, b.time_s, b.time_ns) > 0;
  endfunction

  // time from which a chain head has been ready to go
  function automatic real eligible_ns(tb_frame f);
    real t;
    t = f.due_ns;
    if (f.stored_ns > t) t = f.stored_ns;
    return t;
  endfunction

  function automatic void rel_frame(int queue, bytes_t got, longint first_cycle, real first_ns);
    int lane;
    int at;
    int other;
    tb_frame f;
    tb_frame o;
    tb_frame keep[$];
    longint wait_cycles;
    real margin;

    if (queue >= QUEUES) begin
      fail($sformatf("rel: frame on queue %0d, which does not exist", queue));
      return;
    end
    lane = -1;
    at = -1;
    for (int c = 0; c < 2 && lane < 0; c++) begin
      for (int i = 0; i < chain[queue][c].size(); i++) begin
        if (chain[queue][c][i].sent == got) begin
          lane = c;
          at = i;
          break;
        end
        if (!chain[queue][c][i].copy_optional) break;
      end
    end
    // further down a chain: the copies ahead of it were lost
    for (int c = 0; c < 2 && lane < 0; c++) begin
      for (int i = 1; i < chain[queue][c].size() && i < 12; i++) begin
        if (chain[queue][c][i].sent == got) begin
          for (int k = 0; k < i; k++) begin
            if (!chain[queue][c][k].copy_optional)
              fail($sformatf("rel: copy of frame %0d (queue %0d, lane %0d) lost; frame %0d came next",
                             chain[queue][c][k].id, queue, c, chain[queue][c][i].id));
            if (chain[queue][c][k].stored) rows_free += copy_rows(chain[queue][c][k].length);
            chain[queue][c][k].copy_optional = 1'b1;
          end
          lane = c;
          at = i;
          break;
        end
      end
    end

    if (lane < 0) begin
      string s;
      s = $sformatf("rel: queue %0d released a frame of %0d bytes that is not the head of either chain", queue, got.size());
      for (int c = 0; c < 2; c++) begin
        if (chain[queue][c].size() > 0) s = {s, $sformatf("; lane %0d head is frame %0d (%0d bytes)", c,
                                                            chain[queue][c][0].id, chain[queue][c][0].length)};
        foreach (chain[queue][c][i]) if (chain[queue][c][i].sent == got)
          s = {s, $sformatf("; it is frame %0d at place %0d of lane %0d", chain[queue][c][i].id, i, c)};
      end
      fail(s);
      return;
    end
    f = chain[queue][lane][at];
    if (verbose) $display("rel: frame %0d, queue %0d, lane %0d, %0d bytes, due at edge %0d, first word at edge %0d%s",
                          f.id, queue, lane, f.length, f.due_edge, first_cycle, f.copy_optional ? ", optional" : "");
    for (int i = 0; i <= at; i++) void'(chain[queue][lane].pop_front());
    foreach (due_list[i]) if (due_list[i] != f) keep.push_back(due_list[i]);
    due_list = keep;
    keep.delete();
    foreach (due_wait[i]) if (due_wait[i] != f) keep.push_back(due_wait[i]);
    due_wait = keep;

    // timing
    if (!f.due) begin
      fail($sformatf("rel: frame %0d of queue %0d left before its transmit time %0d s %0d ns",
                     f.id, queue, f.time_s, f.time_ns));
    end else begin
      wait_cycles = first_cycle - f.due_edge;
      if (wait_cycles < 0) begin
        fail($sformatf("rel: frame %0d left %0d cycles before its transmit time", f.id, -wait_cycles));
      end
      // of frames that fall due together on an idle port, the first to leave
      if (f.idle_case && f.idle_group == idle_group_open && last_ready_low_cycle < f.due_edge) begin
        idle_group_open = -1;
        rel_idle_checked++;
        if (wait_cycles > rel_wait_max) rel_wait_max = int'(wait_cycles);
        if (wait_cycles < rel_wait_min) rel_wait_min = int'(wait_cycles);
        if (wait_cycles < 4 || wait_cycles > 24) begin
          fail($sformatf("rel: frame %0d (queue %0d, lane %0d, %0d bytes) became due on an idle port at %0.1f ns (stored by %0.1f ns) and appeared %0d cycles later (4 to 24)",
                         f.id, queue, lane, f.length, f.due_ns, f.stored_ns, wait_cycles));
        end
      end
    end

    // The other chain of the queue: earlier transmit time first, eastbound
    // on a tie. It is judged when the other head was due and ready well
    // before this frame's first word, or was stored and at the head of its
    // chain well before this frame fell due (an earlier head is then due
    // whenever this one is).
    margin = 30.0 * core_period_ns;
    other = 1 - lane;
    if (chain[queue][other].size() > 0) begin
      o = chain[queue][other][0];
      if (!o.copy_optional && ((o.due && eligible_ns(o) + margin <= first_ns)
                               || (o.ended && o.stored_ns + margin <= f.due_ns && o.head_cycle + 30 <= f.due_edge))) begin
        rel_order_checked++;
        if (ts_earlier(o, f) || (o.time_s == f.time_s && o.time_ns == f.time_ns && other == 0)) begin
          fail($sformatf("rel: queue %0d sent frame %0d (lane %0d) ahead of frame %0d (lane %0d), which was due with an earlier or equal time",
                         queue, f.id, lane, o.id, other));
        end
      end
    end

    // round robin among due queues
    for (int p = 0; p < QUEUES; p++) begin
      if (p == queue || last_start_cycle[queue] < 0) continue;
      for (int c = 0; c < 2; c++) begin
        if (chain[p][c].size() == 0) continue;
        o = chain[p][c][0];
        if (o.copy_optional || !o.due) continue;
        if (eligible_ns(o) + margin <= last_start_ns[queue] && o.head_cycle + 30 <= last_start_cycle[queue]
            && last_start_cycle[p] < last_start_cycle[queue]) begin
          fail($sformatf("rel: queue %0d was served twice while queue %0d had a due frame (%0d, lane %0d, due at edge %0d, head since edge %0d, stored by %0.1f ns)",
                         queue, p, o.id, c, o.due_edge, o.head_cycle, o.stored_ns));
        end
      end
    end
    last_start_cycle[queue] = first_cycle;
    last_start_ns[queue] = first_ns;
    if (chain[queue][lane].size() > 0) chain[queue][lane][0].head_cycle = core_cycle;

    if (f.stored) rows_free += copy_rows(f.length);
    counts[C_REL_FRAMES]++;
    releases++;
  endfunction

  function automatic int pending_copies(bit musts_only);
    int n;
    n = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++)
        foreach (chain[q][c][i]) if (!musts_only || !chain[q][c][i].copy_optional) n++;
    return n;
  endfunction

  // an optional copy whose transmit time has not been passed by a microsecond
  function automatic bit optional_copies_waiting();
    bit [47:0] s;
    bit [31:0] ns;
    s = tod_s;
    ns = tod_ns;
    tod_add(s, ns, -1000);
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++)
        foreach (chain[q][c][i]) begin
          if (chain[q][c][i].copy_optional && !is_due(s[15:0], ns, chain[q][c][i].time_s, chain[q][c][i].time_ns))
            return 1'b1;
        end
    return 1'b0;
  endfunction

  function automatic void report_copies();
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++)
        foreach (chain[q][c][i]) begin
          if (!chain[q][c][i].copy_optional)
            fail($sformatf("rel: copy of frame %0d (queue %0d, lane %0d, due %0d) never released",
                           chain[q][c][i].id, q, c, chain[q][c][i].due));
        end
  endfunction

  // Core reset: every stored copy is lost.
  function automatic void drop_all_copies();
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++) chain[q][c].delete();
    due_wait.delete();
    due_list.delete();
    rows_free = ROWS;
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Frames on a lane that are still expected when a reset hits become
  // optional or may be truncated. kind: 0 rxw, 1 rxe, 2 tx, 3 cfg, 4 core.
  function automatic void reset_in_flight(int kind, real assert_ns);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (transit_q[lane][i]) begin
        tb_frame f;
        f = transit_q[lane][i];
        if (kind == lane) begin
          // receive reset: a frame in flight leaves, perhaps cut short
          if (f.started && (!f.ended || f.end_ns + 100.0 >= assert_ns)) begin
            f.may_trunc = 1'b1;
            f.trunc_limit = int'((assert_ns - f.start_ns) / port_period_ns) * 8 + 8 + 8 + 4;
            if (f.ended && f.length + 8 + 4 > f.trunc_limit) f.trunc_limit = f.length + 8 + 4;
            if (f.copy_queue >= 0) f.copy_optional = 1'b1;
          end
        end else if (kind == 2 || kind == 4) begin
          f.may_lose = 1'b1;
          if (kind == 4 && f.copy_queue >= 0) f.copy_optional = 1'b1;
        end
      end
      foreach (add_q[lane][i]) begin
        if ((kind == 2 || kind == 4) && add_q[lane][i].started) add_q[lane][i].may_lose = 1'b1;
      end
    end
  endfunction

  // Frames that start on a lane until lose_until_ns, just after a release,
  // may be lost; their copies are optional after a core reset.
  real lose_until_ns[2] = '{-1.0, -1.0};
  bit  lose_copies = 1'b0;

  function automatic void note_start(tb_frame f);
    if (f.start_ns > lose_until_ns[f.lane]) return;
    f.may_lose = 1'b1;
    if (lose_copies && f.copy_queue >= 0) f.copy_optional = 1'b1;
  endfunction

  // Frames that start during a reset window [from_ns, to_ns]: lost on the
  // lanes the reset touches. Near the edges of the window either outcome
  // is accepted.
  function automatic void reset_window(int kind, real from_ns, real to_ns, real edge_ns);
    for (int lane = 0; lane < 2; lane++) begin
      if ((kind == 0 || kind == 1) && kind != lane) continue;
      if (kind == 3) continue;
      if (to_ns + edge_ns > lose_until_ns[lane]) lose_until_ns[lane] = to_ns + edge_ns;
    end
    if (kind == 4) lose_copies = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      tb_frame keep[$];
      if ((kind == 0 || kind == 1) && kind != lane) continue;
      if (kind == 3) continue;
      foreach (transit_q[lane][i]) begin
        tb_frame f;
        f = transit_q[lane][i];
        if (f.started && f.start_ns >= from_ns + edge_ns && f.start_ns <= to_ns - edge_ns && !f.may_lose
            && !f.may_trunc) begin
          if (f.copy_queue >= 0) f.copy_optional = 1'b1;
          frames_lost_ok++;
          continue;
        end
        if (f.started && f.start_ns >= from_ns - edge_ns && f.start_ns <= to_ns + edge_ns) begin
          f.may_lose = 1'b1;
          if (f.copy_queue >= 0) f.copy_optional = 1'b1;
        end
        keep.push_back(f);
      end
      transit_q[lane] = keep;

      // add frames taken while the transmit side or the core was in reset
      if (kind == 2 || kind == 4) begin
        foreach (add_q[lane][i]) begin
          if (add_q[lane][i].started && add_q[lane][i].start_ns >= from_ns - edge_ns
              && add_q[lane][i].start_ns <= to_ns + edge_ns) add_q[lane][i].may_lose = 1'b1;
        end
      end
    end
  endfunction

  // Copy decisions of frames still arriving, against another configuration
  function automatic void copy_change(rly_regs other);
    rly_rx_result r;
    int ctrl_at[$];
    for (int lane = 0; lane < 2; lane++) begin
      foreach (transit_q[lane][i]) begin
        tb_frame f;
        f = transit_q[lane][i];
        if (f.ended && f.end_ns + 100.0 < now_ns) continue;
        r = rx_frame(f.sent, ctrl_at, 1'b1, lane == 1, other, mode_10g);
        if (r.copy_ok != f.copy_wanted || f.copy_optional) begin
          if (f.copy_queue < 0) begin
            f.copy_queue = r.copy_queue;
            f.time_s = r.time_s;
            f.time_ns = r.time_ns;
          end
          if (f.copy_queue >= 0) f.copy_optional = 1'b1;
          f.copy_wanted = 1'b0;
        end
      end
    end
  endfunction

  // Copies that are still expected but were marked optional are taken out
  // of the row count, and those that are never released are forgotten.
  function automatic void forget_optional_copies();
    for (int q = 0; q < QUEUES; q++)
      for (int c = 0; c < 2; c++) begin
        tb_frame keep[$];
        foreach (chain[q][c][i]) begin
          if (chain[q][c][i].copy_optional) begin
            if (chain[q][c][i].stored) rows_free += copy_rows(chain[q][c][i].length);
            chain[q][c][i].stored = 1'b0;
          end else begin
            keep.push_back(chain[q][c][i]);
          end
        end
        chain[q][c] = keep;
      end
    begin
      tb_frame keep[$];
      foreach (due_list[i]) if (!due_list[i].copy_optional) keep.push_back(due_list[i]);
      due_list = keep;
      keep.delete();
      foreach (due_wait[i]) if (!due_wait[i].copy_optional) keep.push_back(due_wait[i]);
      due_wait = keep;
    end
  endfunction

endpackage
