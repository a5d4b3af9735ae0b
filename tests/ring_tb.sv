// ============================================================================
// ring_tb.sv : chain of relays on the eastbound lane
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  import rly_model_pkg::*;

  localparam int          RELAYS_MAX = 7;
  localparam int          LINKS      = RELAYS_MAX + 1;
  localparam real         PORT_NS    = 2.56;
  localparam real         CORE_NS    = 0.853333333;
  localparam real         SLOW_NS    = 2.133333333;
  localparam logic [63:0] IDLE_WORD  = {8{8'h07}};
  localparam bit [7:0]    CH_IDLE    = 8'h07;
  localparam bit [7:0]    CH_START   = 8'hFB;
  localparam bit [7:0]    CH_END     = 8'hFD;
  localparam bit [7:0]    CH_ERROR   = 8'hFE;

  // CRC register after a frame and its own FCS, before the final inversion
  localparam bit [31:0]   CRC_RESIDUE = 32'hDEBB_20E3;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int  relays        = RELAYS_MAX;
  int  frames        = 1200;
  int  frame_bytes   = 2048;
  int  add_bytes     = 2048;
  bit  add_flood     = 1'b0;
  real source_ppm    = 0.0;
  bit  relay_spacing = 1'b0;
  real tx_ppm [RELAYS_MAX];
  real offer_ns [int][$];
  int  corrupt_link  = -1;
  int  corrupt_frame = 1;
  real drain_us      = 40.0;
  real limit_us      = 0.0;

  int  errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void split_reals(string text, ref real values[$]);
    int  start;
    real value;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) begin
          if ($sscanf(text.substr(start, i - 1), "%f", value) == 1) values.push_back(value);
          else error($sformatf("unreadable number in list %s", text));
        end
        start = i + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  bit   clocks_run = 1'b0;
  logic rst_n      = 1'b0;
  logic cfg_clk    = 1'b0;
  logic source_clk = 1'b0;

  // Every relay's synthesizer outputs share one phase, and the port clocks
  // start on one edge unless port_step_ns sets them apart, because each
  // clock edge apart from the others costs a full evaluation of all relays.
  // Port clocks at different offsets still drift through every phase, as
  // does each against its core clock.
  real  synth_start = 0.02;
  real  port_start  = 0.35;
  real  port_step   = 0.0;

  initial begin
    wait (clocks_run);
    #1.7;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // Edges are placed on an exact real-time grid, so the ppm offsets hold
  // on average although each edge is rounded to 1 ps.
  initial begin
    real    start;
    real    half;
    longint edge_count;
    wait (clocks_run);
    half = PORT_NS / (1.0 + source_ppm * 1.0e-6) / 2.0;
    start = port_start;
    edge_count = 0;
    forever begin
      #(start + real'(edge_count) * half - $realtime);
      source_clk = ~source_clk;
      edge_count++;
    end
  end

  // ==========================================================================
  // Ring links
  // ==========================================================================

  // Link 0 carries the source, link k the east output of relay k. Every
  // link is driven on the falling edge of its clock, clear of the
  // receiving relay's sampling edge.
  wire        link_clk  [LINKS];
  wire [63:0] link_data [LINKS];
  wire [7:0]  link_ctrl [LINKS];
  wire        ready_up  [RELAYS_MAX];

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Plain frames with the local experimental type, which no relay rewrites.
  // Byte 14 holds the origin (0 the source, k the add port of relay k),
  // bytes 15 to 18 the frame's serial number within its origin.
  function automatic bytes_t make_frame(int origin, int serial, int length);
    bytes_t frame;
    frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
              8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'(origin),
              8'h88, 8'hB5, 8'(origin),
              8'(serial >> 24), 8'(serial >> 16), 8'(serial >> 8), 8'(serial)};
    for (int i = frame.size(); i < length - 4; i++) frame.push_back(8'(i * 29 + serial * 7 + origin * 53));
    append_fcs(frame, 1'b0);
    return frame;
  endfunction

  function automatic int origin_bytes(int origin);
    return (origin == 0) ? frame_bytes : add_bytes;
  endfunction

  function automatic string origin_name(int origin);
    return (origin == 0) ? "source" : $sformatf("r%0d", origin);
  endfunction

  // ==========================================================================
  // Sent frames
  // ==========================================================================

  // The queues sit in associative arrays because Verilator 5.046 drops
  // pushes into a fixed array of queues made inside a function.
  real    sent_ns [int][$];
  byte    seen    [int][$];
  int     last_serial [LINKS];
  int     changed [LINKS];
  int     unknown_frames   = 0;
  int     out_of_order     = 0;
  int     frames_received  = 0;
  real    traffic_ns       = 0.0;

  localparam byte SEEN_NONE    = 0;
  localparam byte SEEN_GOOD    = 1;
  localparam byte SEEN_CHANGED = 2;

  function automatic void note_sent(int origin, int serial);
    if (serial != sent_ns[origin].size()) begin
      error($sformatf("%s frame %0d sent out of turn", origin_name(origin), serial));
    end
    sent_ns[origin].push_back($realtime);
    seen[origin].push_back(SEEN_NONE);
  endfunction

  function automatic int frames_sent();
    int total;
    total = 0;
    for (int origin = 0; origin <= relays; origin++) total += sent_ns[origin].size();
    return total;
  endfunction

  // ==========================================================================
  // Received frames
  // ==========================================================================

  function automatic string fcs_text(ref bytes_t frame);
    string text;
    if (fcs_good(frame)) text = "good";
    else if (fcs_inverted(frame)) text = "inverted";
    else text = "wrong";
    return text;
  endfunction

  function automatic void check_frame(ref bytes_t frame);
    int     origin;
    int     serial;
    bytes_t expected;
    bit     same;

    frames_received++;
    origin = -1;
    serial = -1;
    if (frame.size() >= 19 && frame[14] <= relays && frame[11] == frame[14]) begin
      origin = frame[14];
      serial = int'({frame[15], frame[16], frame[17], frame[18]});
      if (serial < 0 || serial >= sent_ns[origin].size()) origin = -1;
    end
    if (origin < 0) begin
      unknown_frames++;
      error($sformatf("%0d-byte frame at the last relay matches no frame sent", frame.size()));
      return;
    end

    expected = make_frame(origin, serial, origin_bytes(origin));
    same = frame.size() == expected.size();
    if (same) begin
      foreach (frame[i]) begin
        if (frame[i] != expected[i]) begin
          same = 1'b0;
          break;
        end
      end
    end

    if (seen[origin][serial] != SEEN_NONE) begin
      out_of_order++;
      error($sformatf("%s frame %0d arrived again after frame %0d", origin_name(origin), serial, last_serial[origin]));
    end else if (serial < last_serial[origin]) begin
      out_of_order++;
      error($sformatf("%s frame %0d arrived after frame %0d", origin_name(origin), serial, last_serial[origin]));
    end
    if (seen[origin][serial] == SEEN_NONE) begin
      seen[origin][serial] = same ? SEEN_GOOD : SEEN_CHANGED;
      if (!same) begin
        changed[origin]++;
        error($sformatf("%s frame %0d sent at %0.3f us arrived changed: %0d bytes of %0d, FCS %s",
                        origin_name(origin), serial, (sent_ns[origin][serial] - traffic_ns) / 1000.0,
                        frame.size(), expected.size(), fcs_text(frame)));
      end
    end
    if (serial > last_serial[origin]) last_serial[origin] = serial;
  endfunction

  // ==========================================================================
  // Line monitors
  // ==========================================================================

  typedef enum int {LINE_IDLE, LINE_PREAMBLE, LINE_FRAME, LINE_TAIL} line_state_t;

  bit [31:0]   crc_table [256];
  bit          scanning = 1'b0;
  line_state_t line_state     [LINKS];
  int          preamble_bytes [LINKS];
  bit [31:0]   line_crc       [LINKS];
  bit          line_fault     [LINKS];
  int          frame_words    [LINKS];
  int          frames_started [LINKS];
  int          bad_fcs        [LINKS];
  int          error_chars    [LINKS];
  bit          idle_seen      [LINKS];
  int          run_frames     [LINKS];
  int          longest_run    [LINKS];
  int          frame_bytes_in [LINKS];
  int          frame_origin   [LINKS];
  int          frames_ended   [LINKS];
  int          add_marks      [int][$];
  int          add_overtaken  [LINKS];
  bytes_t      last_frame;

  function automatic string link_name(int link);
    return (link == 0) ? "source" : $sformatf("relay %0d", link);
  endfunction

  function automatic void line_error(int link, string text);
    line_fault[link] = 1'b1;
    error($sformatf("%s output, frame %0d: %s", link_name(link), frames_started[link], text));
  endfunction

  // The source may start a frame in lane 4, a relay only in lane 0.
  function automatic void frame_start(int link, int lane);
    if (lane != 0 && !(link == 0 && lane == 4)) error($sformatf("%s output: /S/ in lane %0d", link_name(link), lane));
    if (frames_started[link] > 0 && !idle_seen[link]) run_frames[link]++;
    else run_frames[link] = 1;
    if (run_frames[link] > longest_run[link]) longest_run[link] = run_frames[link];
    idle_seen[link] = 1'b0;
    frames_started[link]++;
    frame_words[link] = 0;
    preamble_bytes[link] = 0;
    line_crc[link] = 32'hFFFF_FFFF;
    line_fault[link] = 1'b0;
    frame_bytes_in[link] = 0;
    frame_origin[link] = -1;
    line_state[link] = LINE_PREAMBLE;
    if (link == relays) last_frame.delete();
  endfunction

  // A relay's own add frame closes the count of transit frames that it
  // sent after taking that frame's sop word.
  function automatic void frame_end(int link);
    int overtaken;
    if (line_fault[link] || line_crc[link] != CRC_RESIDUE) bad_fcs[link]++;
    if (link == relays) check_frame(last_frame);
    if (link > 0 && frame_origin[link] == link && add_marks[link].size() > 0) begin
      overtaken = frames_ended[link] - add_marks[link].pop_front();
      if (overtaken > add_overtaken[link]) add_overtaken[link] = overtaken;
    end
    frames_ended[link]++;
    line_state[link] = LINE_TAIL;
  endfunction

  function automatic void scan_word(int link, logic [63:0] data, logic [7:0] ctrl);
    bit [7:0] value;
    if (ctrl == 8'hFF && data == IDLE_WORD && line_state[link] inside {LINE_IDLE, LINE_TAIL}) begin
      idle_seen[link] = 1'b1;
      line_state[link] = LINE_IDLE;
      return;
    end
    if (line_state[link] == LINE_TAIL) line_state[link] = LINE_IDLE;
    frame_words[link]++;
    for (int lane = 0; lane < 8; lane++) begin
      value = data[8*lane +: 8];
      case (line_state[link])
        LINE_IDLE: begin
          if (ctrl[lane] && value == CH_START) frame_start(link, lane);
          else if (!(ctrl[lane] && value == CH_IDLE)) line_error(link, $sformatf("%02x in lane %0d between frames",
                                                                                 value, lane));
        end
        LINE_PREAMBLE: begin
          if (ctrl[lane] || value != ((preamble_bytes[link] == 6) ? 8'hD5 : 8'h55)) begin
            line_error(link, $sformatf("preamble byte %0d is %02x", preamble_bytes[link], value));
          end
          preamble_bytes[link]++;
          if (preamble_bytes[link] == 7) line_state[link] = LINE_FRAME;
        end
        LINE_FRAME: begin
          if (!ctrl[lane]) begin
            line_crc[link] = crc_table[(line_crc[link] ^ 32'(value)) & 32'hFF] ^ (line_crc[link] >> 8);
            if (link == relays) last_frame.push_back(value);
            if (frame_bytes_in[link] == 11) frame_origin[link] = value;
            if (frame_bytes_in[link] == 14 && frame_origin[link] != value) frame_origin[link] = -1;
            frame_bytes_in[link]++;
          end else if (value == CH_END) begin
            frame_end(link);
          end else if (value == CH_START) begin
            line_error(link, "/S/ before /T/");
            frame_end(link);
            frame_start(link, lane);
          end else begin
            if (value == CH_ERROR) error_chars[link]++;
            line_error(link, $sformatf("control %02x inside the frame", value));
          end
        end
        LINE_TAIL: begin
          if (!(ctrl[lane] && value == CH_IDLE)) line_error(link, $sformatf("%02x in lane %0d after /T/", value, lane));
        end
      endcase
    end
  endfunction

  // A test of the check itself flips one data byte of a chosen frame on
  // its way into the next relay (link 0 into relay 1), which must forward
  // it as a frame in error. The monitor sees the word before the flip.
  function automatic logic [63:0] line_word(int link, logic [63:0] data, logic [7:0] ctrl);
    logic [63:0] word;
    word = data;
    if (!scanning) return word;
    scan_word(link, word, ctrl);
    if (link == corrupt_link && link < relays && frames_started[link] == corrupt_frame
        && line_state[link] == LINE_FRAME && frame_words[link] == 10 && !ctrl[3]) begin
      word[31:24] = word[31:24] ^ 8'h20;
      $display("NOTE %0.1f ns: byte flipped in frame %0d of the %s output", $realtime, corrupt_frame, link_name(link));
    end
    return word;
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  // One byte a stream entry, bit 8 set for a control character. Gaps keep
  // 12 bytes on average with the deficit idle count, so that every /S/ lands
  // in lane 0 or lane 4. With relay_spacing the source sends as a relay
  // does, the next /S/ in lane 0 of the word after /T/ and one idle word
  // after every eighth frame.
  logic [8:0]  stream[$];
  longint      stream_bytes = 0;
  int          deficit      = 0;
  int          source_sent  = 0;
  bit          source_on    = 1'b0;
  bit          source_done  = 1'b0;
  logic [63:0] source_data  = IDLE_WORD;
  logic [7:0]  source_ctrl  = 8'hFF;

  assign link_clk[0]  = source_clk;
  assign link_data[0] = source_data;
  assign link_ctrl[0] = source_ctrl;

  function automatic void push_source_frame();
    bytes_t frame;
    int     rest;
    int     gap;
    frame = make_frame(0, source_sent, frame_bytes);
    note_sent(0, source_sent);
    source_sent++;

    stream.push_back({1'b1, CH_START});
    for (int i = 0; i < 6; i++) stream.push_back({1'b0, 8'h55});
    stream.push_back({1'b0, 8'hD5});
    foreach (frame[i]) stream.push_back({1'b0, frame[i]});
    stream_bytes += 8 + frame.size();

    if (relay_spacing) begin
      gap = 8 - int'(stream_bytes % 8);
      if (source_sent % 8 == 0) gap += 8;
    end else begin
      rest = int'((stream_bytes + 12) % 4);
      if (deficit + rest <= 3) begin
        gap = 12 - rest;
        deficit += rest;
      end else begin
        gap = 16 - rest;
        deficit -= 4 - rest;
      end
    end
    stream.push_back({1'b1, CH_END});
    for (int i = 1; i < gap; i++) stream.push_back({1'b1, CH_IDLE});
    stream_bytes += gap;

    if (source_sent == frames) begin
      while (stream_bytes % 8 != 0) begin
        stream.push_back({1'b1, CH_IDLE});
        stream_bytes++;
      end
    end
  endfunction

  always @(negedge source_clk) begin
    logic [63:0] word;
    logic [7:0]  ctrl;
    logic [8:0]  item;
    word = IDLE_WORD;
    ctrl = 8'hFF;
    if (source_on) begin
      while (stream.size() < 8 && source_sent < frames) push_source_frame();
      if (stream.size() >= 8) begin
        for (int lane = 0; lane < 8; lane++) begin
          item = stream.pop_front();
          word[8*lane +: 8] = item[7:0];
          ctrl[lane] = item[8];
        end
      end
      if (source_sent == frames && stream.size() == 0) source_done = 1'b1;
    end
    source_data <= line_word(0, word, ctrl);
    source_ctrl <= ctrl;
  end

  // ==========================================================================
  // Relays
  // ==========================================================================

  int  hold_peak   [RELAYS_MAX];
  bit  add_busy    [RELAYS_MAX];
  real add_wait_ns [RELAYS_MAX];

  for (genvar i = 0; i < RELAYS_MAX; i++) begin : gen_relay

    localparam int LINK = i + 1;

    logic        tx_clk      = 1'b0;
    logic        syn_clk_25g = 1'b0;
    logic        syn_clk_10g = 1'b0;
    logic        core_clk;
    logic [63:0] txe_data;
    logic [7:0]  txe_ctrl;
    logic        adde_ready;
    logic        addw_ready;
    logic [79:0] tod = 80'h0;

    logic        add_valid = 1'b0;
    logic [63:0] add_data  = 64'h0;
    logic        add_sop   = 1'b0;
    logic        add_eop   = 1'b0;
    logic [2:0]  add_last  = 3'd0;

    logic [63:0] line_data = IDLE_WORD;
    logic [7:0]  line_ctrl = 8'hFF;

    assign link_clk[LINK]  = tx_clk;
    assign link_data[LINK] = line_data;
    assign link_ctrl[LINK] = line_ctrl;
    assign ready_up[i]     = adde_ready & addw_ready;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
      real    start;
      real    half;
      longint edge_count;
      wait (clocks_run);
      if (i < relays) begin
        half = PORT_NS / (1.0 + tx_ppm[i] * 1.0e-6) / 2.0;
        start = port_start + port_step * real'(i + 1);
        edge_count = 0;
        forever begin
          #(start + real'(edge_count) * half - $realtime);
          tx_clk = ~tx_clk;
          edge_count++;
        end
      end
    end

    initial begin
      longint edge_count;
      wait (clocks_run);
      if (i < relays) begin
        edge_count = 0;
        forever begin
          #(synth_start + real'(edge_count) * CORE_NS / 2.0 - $realtime);
          syn_clk_25g = ~syn_clk_25g;
          edge_count++;
        end
      end
    end

    initial begin
      longint edge_count;
      wait (clocks_run);
      if (i < relays) begin
        edge_count = 0;
        forever begin
          #(synth_start + real'(edge_count) * SLOW_NS / 2.0 - $realtime);
          syn_clk_10g = ~syn_clk_10g;
          edge_count++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Relay
    // ------------------------------------------------------------------------

    calendula_rly u_relay (
      .syn_clk_25g    (syn_clk_25g),
      .syn_clk_10g    (syn_clk_10g),
      .core_clk_sel   (1'b0),
      .scan_clk       (1'b0),
      .core_rst_n     (rst_n),
      .core_clk_out   (core_clk),
      .rxw_clk        (link_clk[i]),
      .rxw_rst_n      (rst_n),
      .rxw_data       (link_data[i]),
      .rxw_ctrl       (link_ctrl[i]),
      .txw_data       (),
      .txw_ctrl       (),
      .rxe_clk        (tx_clk),
      .rxe_rst_n      (rst_n),
      .rxe_data       (IDLE_WORD),
      .rxe_ctrl       (8'hFF),
      .txe_data       (txe_data),
      .txe_ctrl       (txe_ctrl),
      .tx_clk         (tx_clk),
      .tx_rst_n       (rst_n),
      .rel_valid      (),
      .rel_ready      (1'b1),
      .rel_data       (),
      .rel_queue      (),
      .rel_sop        (),
      .rel_eop        (),
      .rel_bytes      (),
      .adde_valid     (add_valid),
      .adde_ready     (adde_ready),
      .adde_data      (add_data),
      .adde_sop       (add_sop),
      .adde_eop       (add_eop),
      .adde_bytes     (add_last),
      .addw_valid     (1'b0),
      .addw_ready     (addw_ready),
      .addw_data      (64'h0),
      .addw_sop       (1'b0),
      .addw_eop       (1'b0),
      .addw_bytes     (3'd0),
      .cfg_clk        (cfg_clk),
      .cfg_rst_n      (rst_n),
      .ring_in_valid  (1'b0),
      .ring_in_cmd    (2'd0),
      .ring_in_addr   (16'h0),
      .ring_in_data   (32'h0),
      .ring_out_valid (),
      .ring_out_cmd   (),
      .ring_out_addr  (),
      .ring_out_data  (),
      .tod            (tod),
      .scan_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (16'h0),
      .scan_out       ()
    );

    // seconds in 79:32, nanoseconds in 31:0
    always @(posedge core_clk) begin
      longint ns;
      ns = longint'($realtime);
      tod <= {48'(ns / 1000000000), 32'(ns % 1000000000)};
    end

    // eastbound hold buffer, the count that tests/hold_probe.sv reads
    always @(posedge core_clk) begin
      int stored;
      stored = int'(u_relay.u_egress_merge_e.stored_words);
      if (stored > hold_peak[i]) hold_peak[i] = stored;
    end

    always @(negedge tx_clk) begin
      line_data <= line_word(LINK, txe_data, txe_ctrl);
      line_ctrl <= txe_ctrl;
    end

    // ------------------------------------------------------------------------
    // Add port
    // ------------------------------------------------------------------------

    // valid stays high from sop to eop, so no add frame is ever aborted
    bytes_t add_frame;
    int     add_word     = 0;
    int     add_offered  = 0;
    real    add_start_ns = 0.0;
    real    add_offer_ns = -1.0;

    function automatic void drive_add_word();
      logic [63:0] word;
      int          words;
      words = (add_frame.size() + 7) / 8;
      word = 64'h0;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * add_word + lane < add_frame.size()) word[8*lane +: 8] = add_frame[8 * add_word + lane];
      end
      add_valid <= 1'b1;
      add_data  <= word;
      add_sop   <= add_word == 0;
      add_eop   <= add_word == words - 1;
      add_last  <= 3'(add_frame.size() % 8);
    endfunction

    always @(posedge core_clk) begin
      bit idle;
      bit due;
      idle = !add_valid;
      if (add_valid && adde_ready) begin
        if (add_sop) begin
          note_sent(LINK, add_offered - 1);
          add_marks[LINK].push_back(frames_ended[LINK]);
          add_start_ns = $realtime;
        end
        if (add_eop) begin
          if ($realtime - add_start_ns > add_wait_ns[i]) add_wait_ns[i] = $realtime - add_start_ns;
          if (add_offer_ns >= 0.0) begin
            $display("ADD relay %0d frame %0d offered at %0.3f us, sop taken at %0.3f us, eop at %0.3f us", LINK,
                     add_offered - 1, add_offer_ns / 1000.0, (add_start_ns - traffic_ns) / 1000.0,
                     ($realtime - traffic_ns) / 1000.0);
          end
          idle = 1'b1;
        end else begin
          add_word++;
          drive_add_word();
        end
      end
      if (idle) begin
        due = offer_ns[i].size() > 0 && source_on && $realtime >= traffic_ns + offer_ns[i][0];
        add_offer_ns = due ? offer_ns[i].pop_front() : -1.0;
        if (due || (add_flood && source_on && !source_done)) begin
          add_frame = make_frame(LINK, add_offered, add_bytes);
          add_offered++;
          add_word = 0;
          drive_add_word();
        end else begin
          add_valid <= 1'b0;
          add_sop   <= 1'b0;
          add_eop   <= 1'b0;
        end
      end
      add_busy[i] = !idle || (offer_ns[i].size() > 0);
    end

  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void report();
    int  lost [LINKS];
    int  lost_total;
    int  changed_total;
    real first_ns;
    bit  any_loss;

    lost_total = 0;
    changed_total = 0;
    any_loss = 1'b0;
    first_ns = 0.0;
    for (int origin = 0; origin <= relays; origin++) begin
      lost[origin] = 0;
      for (int serial = 0; serial < seen[origin].size(); serial++) begin
        if (seen[origin][serial] == SEEN_GOOD) continue;
        if (seen[origin][serial] == SEEN_NONE) begin
          lost[origin]++;
          if (lost[origin] <= 3) error($sformatf("%s frame %0d sent at %0.3f us never arrived", origin_name(origin),
                                                 serial, (sent_ns[origin][serial] - traffic_ns) / 1000.0));
        end
        if (!any_loss || sent_ns[origin][serial] < first_ns) first_ns = sent_ns[origin][serial];
        any_loss = 1'b1;
      end
      lost_total += lost[origin];
      changed_total += changed[origin];
    end
    for (int link = 1; link <= relays; link++) begin
      if (error_chars[link] != 0) error($sformatf("relay %0d sent %0d /E/ characters", link, error_chars[link]));
      if (add_busy[link - 1]) error($sformatf("relay %0d left an add frame offered and not taken", link));
    end
    if (frames_sent() == 0) error("no frame sent");

    $display("FIGURE relays %0d", relays);
    $display("FIGURE frames_sent %0d", frames_sent());
    $display("FIGURE frames_received %0d", frames_received);
    for (int origin = 0; origin <= relays; origin++) begin
      $display("FIGURE frames_sent_%s %0d", origin_name(origin), sent_ns[origin].size());
      $display("FIGURE frames_lost_%s %0d", origin_name(origin), lost[origin]);
      $display("FIGURE frames_changed_%s %0d", origin_name(origin), changed[origin]);
    end
    $display("FIGURE frames_unknown %0d", unknown_frames);
    $display("FIGURE frames_out_of_order %0d", out_of_order);
    // send time of the first frame lost or changed, from the first source frame
    if (any_loss) $display("FIGURE first_loss_us %0.3f", (first_ns - traffic_ns) / 1000.0);
    else $display("FIGURE first_loss_us none");
    for (int link = 1; link <= relays; link++) begin
      $display("FIGURE hold_peak_words_e_r%0d %0d", link, hold_peak[link - 1]);
      $display("FIGURE idle_less_run_frames_r%0d %0d", link, longest_run[link]);
      $display("FIGURE bad_fcs_frames_r%0d %0d", link, bad_fcs[link]);
      $display("FIGURE add_frame_us_r%0d %0.3f", link, add_wait_ns[link - 1] / 1000.0);
      $display("FIGURE add_overtaken_frames_r%0d %0d", link, add_overtaken[link]);
    end
    $display("RESULT errors %0d lost %0d changed %0d", errors, lost_total, changed_total);
    if (errors == 0 && lost_total == 0 && changed_total == 0 && unknown_frames == 0 && out_of_order == 0
        && frames_received == frames_sent()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit read_settings();
    string text;
    real   ppm_list[$];
    real   offer_list[$];

    void'($value$plusargs("relays=%d", relays));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("frame_bytes=%d", frame_bytes));
    void'($value$plusargs("add_bytes=%d", add_bytes));
    void'($value$plusargs("source_ppm=%f", source_ppm));
    void'($value$plusargs("corrupt_link=%d", corrupt_link));
    void'($value$plusargs("corrupt_frame=%d", corrupt_frame));
    void'($value$plusargs("drain_us=%f", drain_us));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("port_step_ns=%f", port_step));
    if ($test$plusargs("add_flood")) add_flood = 1'b1;
    if ($test$plusargs("relay_spacing")) relay_spacing = 1'b1;
    if (relays < 1 || relays > RELAYS_MAX) begin
      $display("ERROR +relays=%0d outside 1 to %0d", relays, RELAYS_MAX);
      return 1'b0;
    end
    if (frame_bytes < 64 || frame_bytes > 2048 || add_bytes < 64 || add_bytes > 2048) begin
      $display("ERROR frame lengths %0d and %0d outside 64 to 2048 bytes", frame_bytes, add_bytes);
      return 1'b0;
    end

    // transmit clocks, one entry a relay, missing entries nominal
    if ($value$plusargs("tx_ppm=%s", text)) split_reals(text, ppm_list);
    for (int i = 0; i < RELAYS_MAX; i++) tx_ppm[i] = (i < ppm_list.size()) ? ppm_list[i] : 0.0;

    // add offers in us after the first source frame
    for (int i = 0; i < relays; i++) begin
      offer_list.delete();
      if ($value$plusargs($sformatf("add_us_r%0d=%%s", i + 1), text)) split_reals(text, offer_list);
      foreach (offer_list[k]) offer_ns[i].push_back(offer_list[k] * 1000.0);
    end

    // one 2048-byte frame takes 2068 bytes at line rate
    if (limit_us <= 0.0) limit_us = real'(frames) * real'(frame_bytes + 20) * PORT_NS / 8000.0 * 1.25 + 300.0;

    text = "";
    for (int i = 0; i < relays; i++) text = {text, $sformatf(" %0.1f", tx_ppm[i])};
    $display("RUN relays %0d, %0d frames of %0d bytes, source %0.1f ppm, transmit%s ppm", relays, frames, frame_bytes,
             source_ppm, text);
    $display("RUN source spaced as %s, port clocks %0.3f ns apart", relay_spacing ? "a relay sends" : "802.3 gives",
             port_step);
    if (add_flood) $display("RUN add frames of %0d bytes without end", add_bytes);
    else $display("RUN add frames of %0d bytes at the offers given", add_bytes);
    return errors == 0;
  endfunction

  task automatic run();
    real quiet_ns;
    int  last_count;
    bit  ready;
    bit  busy;

    for (int i = 0; i < 256; i++) begin
      bit [31:0] crc;
      crc = 32'(i);
      for (int k = 0; k < 8; k++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      crc_table[i] = crc;
    end
    for (int link = 0; link < LINKS; link++) begin
      line_state[link] = LINE_IDLE;
      last_serial[link] = -1;
      changed[link] = 0;
    end

    // resets, then every add port ready
    clocks_run = 1'b1;
    #1200.0;
    rst_n = 1'b1;
    ready = 1'b0;
    while (!ready && $realtime < 30000.0) begin
      #10.0;
      ready = 1'b1;
      for (int i = 0; i < relays; i++) if (ready_up[i] !== 1'b1) ready = 1'b0;
    end
    if (!ready) begin
      error("add ports not ready 28 us after reset");
      return;
    end
    #100.0;

    // traffic, then the drain
    traffic_ns = $realtime;
    scanning = 1'b1;
    source_on = 1'b1;
    last_count = 0;
    quiet_ns = $realtime;
    forever begin
      #1000.0;
      if (frames_started[relays] != last_count) begin
        last_count = frames_started[relays];
        quiet_ns = $realtime;
      end
      busy = 1'b0;
      for (int i = 0; i < relays; i++) busy |= add_busy[i];
      if (source_done && frames_received == frames_sent() && !busy) break;
      if (source_done && $realtime - quiet_ns > drain_us * 1000.0) break;
      if ($realtime - traffic_ns > limit_us * 1000.0) begin
        error($sformatf("run past its limit of %0.1f us", limit_us));
        break;
      end
    end
    #1000.0;
    $display("RUN ended %0.1f us after the first frame", ($realtime - traffic_ns) / 1000.0);
  endtask

  initial begin
    if (read_settings()) begin
      run();
      report();
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
