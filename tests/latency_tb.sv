// ============================================================================
// latency_tb.sv : instrumented transit latency run
// ============================================================================

`timescale 1ns/1fs

module latency_tb;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         syn_clk_25g = 1'b0;
  logic         syn_clk_10g = 1'b0;
  logic         core_clk_sel = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_clk_out;
  logic         rxw_clk = 1'b0;
  logic         rxw_rst_n = 1'b0;
  logic [63:0]  rxw_data = 64'h0707_0707_0707_0707;
  logic [7:0]   rxw_ctrl = 8'hFF;
  logic [63:0]  txw_data;
  logic [7:0]   txw_ctrl;
  logic         rxe_clk = 1'b0;
  logic         rxe_rst_n = 1'b0;
  logic [63:0]  rxe_data = 64'h0707_0707_0707_0707;
  logic [7:0]   rxe_ctrl = 8'hFF;
  logic [63:0]  txe_data;
  logic [7:0]   txe_ctrl;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [127:0] rel_data;
  logic [4:0]   rel_queue;
  logic         rel_sop;
  logic         rel_eop;
  logic [3:0]   rel_bytes;
  logic         adde_ready;
  logic         addw_ready;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [1:0]   ring_in_cmd = 2'd0;
  logic [15:0]  ring_in_addr = 16'h0;
  logic [31:0]  ring_in_data = 32'h0;
  logic         ring_out_valid;
  logic [1:0]   ring_out_cmd;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  calendula_rly dut (
    .syn_clk_25g    (syn_clk_25g),
    .syn_clk_10g    (syn_clk_10g),
    .core_clk_sel   (core_clk_sel),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_out   (core_clk_out),
    .rxw_clk        (rxw_clk),
    .rxw_rst_n      (rxw_rst_n),
    .rxw_data       (rxw_data),
    .rxw_ctrl       (rxw_ctrl),
    .txw_data       (txw_data),
    .txw_ctrl       (txw_ctrl),
    .rxe_clk        (rxe_clk),
    .rxe_rst_n      (rxe_rst_n),
    .rxe_data       (rxe_data),
    .rxe_ctrl       (rxe_ctrl),
    .txe_data       (txe_data),
    .txe_ctrl       (txe_ctrl),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .rel_queue      (rel_queue),
    .rel_sop        (rel_sop),
    .rel_eop        (rel_eop),
    .rel_bytes      (rel_bytes),
    .adde_valid     (1'b0),
    .adde_ready     (adde_ready),
    .adde_data      (64'h0),
    .adde_sop       (1'b0),
    .adde_eop       (1'b0),
    .adde_bytes     (3'd0),
    .addw_valid     (1'b0),
    .addw_ready     (addw_ready),
    .addw_data      (64'h0),
    .addw_sop       (1'b0),
    .addw_eop       (1'b0),
    .addw_bytes     (3'd0),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .tod            (80'h0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int    errors = 0;
  bit    ten_g = 1'b0;
  real   ppm = 200.0;
  real   phase = 0.0;
  int    repeats = 1;
  string cases = "tests/cases/latency_frames.txt";

  real core_period;
  real port_period;
  real rx_period;

  localparam logic [31:0] LINK_DELAY_W  = 32'hF123_4567;
  localparam logic [31:0] LINK_DELAY_E  = 32'hE89A_BCDE;
  localparam logic [31:0] RESIDENCE_25G = 32'h0064_0000;
  localparam logic [31:0] RESIDENCE_10G = 32'h00FA_0000;
  localparam logic [47:0] FLOW_MAC      = 48'h02_00_5E_10_20_30;
  localparam logic [15:0] FLOW_EAXC     = 16'h0123;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The receive clocks run ppm away from a third of the core rate and start
  // at a chosen fraction of a core period; the transmit clock runs at the
  // nominal port rate.
  bit clocks_run = 1'b0;

  initial begin
    wait (clocks_run);
    forever begin
      #(0.853333333 / 2.0);
      syn_clk_25g = ~syn_clk_25g;
    end
  end

  initial begin
    wait (clocks_run);
    #0.3;
    forever begin
      #(2.133333333 / 2.0);
      syn_clk_10g = ~syn_clk_10g;
    end
  end

  // Rising receive edges carry a small random jitter around their nominal
  // times, so the pointer synchronizers resolve a cycle early or late
  // wherever the drift brings the two clocks close.
  real jitter = 0.02;

  task automatic receive_clock(int port, real offset);
    real start;
    real target;
    longint k;
    start = $realtime + offset;
    k = 0;
    forever begin
      target = start + real'(k) * rx_period + jitter * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
      #(target - $realtime);
      if (port == 0) rxw_clk = 1'b1;
      else rxe_clk = 1'b1;
      target = start + (real'(k) + 0.5) * rx_period;
      #(target - $realtime);
      if (port == 0) rxw_clk = 1'b0;
      else rxe_clk = 1'b0;
      k++;
    end
  endtask

  initial begin
    wait (clocks_run);
    fork
      receive_clock(0, 0.1 + phase * core_period);
      receive_clock(1, 0.1 + (phase + 0.37) * core_period);
    join
  end

  initial begin
    wait (clocks_run);
    #0.2;
    forever begin
      #(port_period / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    wait (clocks_run);
    #1.1;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_access(bit write, bit [7:0] offset, bit [31:0] data, output bit [31:0] result);
    int cycles;
    @(posedge cfg_clk);
    ring_in_valid <= 1'b1;
    ring_in_cmd   <= write ? 2'd1 : 2'd0;
    ring_in_addr  <= {8'h40, offset};
    ring_in_data  <= data;
    @(posedge cfg_clk);
    ring_in_valid <= 1'b0;
    cycles = 0;
    result = 32'hDEAD_DEAD;
    forever begin
      @(posedge cfg_clk);
      if (ring_out_valid && ring_out_addr == {8'h40, offset} && ring_out_cmd == (write ? 2'd3 : 2'd2)) begin
        result = ring_out_data;
        break;
      end
      cycles++;
      if (cycles > 50) begin
        error($sformatf("ring access to %02x never answered", offset));
        break;
      end
    end
  endtask

  task automatic reg_write(bit [7:0] offset, bit [31:0] data);
    bit [31:0] unused;
    ring_access(1'b1, offset, data, unused);
  endtask

  task automatic seq_assign(bit table_w);
    bit [31:0] status;
    int polls;
    reg_write(8'h51, {13'h0, 3'd0, FLOW_EAXC});
    reg_write(8'h50, {18'h0, 2'd1, 3'h0, table_w, 8'h00});
    polls = 0;
    do begin
      ring_access(1'b0, 8'h53, 32'h0, status);
      polls++;
    end while (status[1:0] != 2'b10 && polls < 100);
    if (status[1:0] != 2'b10) error($sformatf("seq_number ASSIGN on table %0d not done", table_w));
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  typedef byte unsigned bytes_t[$];

  typedef struct {
    string       kind;
    int          vlan;
    int          length;
    int          lane;
    int          gap;
    logic [63:0] value;
  } frame_case_t;

  frame_case_t frame_cases[$];

  function automatic bit [31:0] crc32(bytes_t data, int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // The eCPRI header starts at h; the compensation field is at h+16.
  function automatic bytes_t make_frame(frame_case_t c, int port, int number, int seq_number);
    bytes_t f;
    int h;
    bit [31:0] fcs;
    for (int i = 0; i < c.length - 4; i++) f.push_back(8'((i * 29 + number * 7 + port * 3) & 8'hFF));
    if (c.kind == "iq") begin
      for (int i = 0; i < 6; i++) f[i] = FLOW_MAC[47 - 8*i -: 8];
    end else begin
      f[0] = 8'h02;
    end
    h = 14;
    if (c.vlan != 0) begin
      f[12] = 8'h81;
      f[13] = 8'h00;
      f[14] = 8'h00;
      f[15] = 8'h05;
      h = 18;
    end
    if (c.kind == "plain") begin
      f[h - 2] = 8'h08;
      f[h - 1] = 8'h00;
    end else begin
      f[h - 2] = 8'hAE;
      f[h - 1] = 8'hFE;
      f[h] = 8'h10;
      f[h + 1] = (c.kind == "owd") ? 8'd5 : (c.kind == "rtc") ? 8'd2 : 8'd0;
      f[h + 2] = 8'((c.length - h - 8) >> 8);
      f[h + 3] = 8'(c.length - h - 8);
      if (c.kind == "iq") begin
        f[h + 4] = FLOW_EAXC[15:8];
        f[h + 5] = FLOW_EAXC[7:0];
        f[h + 6] = 8'(seq_number);
      end
      if (c.kind == "owd") begin
        for (int i = 0; i < 8; i++) f[h + 16 + i] = c.value[63 - 8*i -: 8];
      end
    end
    fcs = crc32(f, f.size());
    for (int i = 0; i < 4; i++) f.push_back(fcs[8*i +: 8]);
    return f;
  endfunction

  // transit copy: compensation added, FCS recomputed
  function automatic bytes_t expected_frame(frame_case_t c, bytes_t f, int port);
    bytes_t e;
    int h;
    bit [63:0] field;
    bit [31:0] fcs;
    e = f;
    h = (c.vlan != 0) ? 18 : 14;
    if (c.kind == "owd") begin
      for (int i = 0; i < 8; i++) field[63 - 8*i -: 8] = e[h + 16 + i];
      field = field + 64'(port == 0 ? LINK_DELAY_W : LINK_DELAY_E)
                    + 64'(ten_g ? RESIDENCE_10G : RESIDENCE_25G);
      for (int i = 0; i < 8; i++) e[h + 16 + i] = field[63 - 8*i -: 8];
    end
    fcs = crc32(e, e.size() - 4);
    for (int i = 0; i < 4; i++) e[e.size() - 4 + i] = fcs[8*i +: 8];
    return e;
  endfunction

  // ==========================================================================
  // Receive PCS sources
  // ==========================================================================

  typedef struct {
    bytes_t      frame;
    frame_case_t c;
  } sent_t;

  sent_t       expect_q[2][$];
  frame_case_t meta_q[2][$];
  int          sent_frames[2] = '{0, 0};

  // One byte stream per port: a data byte, or a control character with
  // bit 8 set. Whole words are driven on the falling edge, clear of the
  // sampling edge.
  logic [8:0] stream[2][$];

  task automatic drive_words(int port);
    logic [63:0] word;
    logic [7:0]  ctrl;
    logic [8:0]  item;
    while (stream[port].size() >= 8) begin
      for (int k = 0; k < 8; k++) begin
        item = stream[port].pop_front();
        word[8*k +: 8] = item[7:0];
        ctrl[k] = item[8];
      end
      if (port == 0) begin
        @(negedge rxw_clk);
        rxw_data <= word;
        rxw_ctrl <= ctrl;
      end else begin
        @(negedge rxe_clk);
        rxe_data <= word;
        rxe_ctrl <= ctrl;
      end
    end
  endtask

  task automatic send_port(int port);
    bytes_t f;
    int number;
    int seq_number;
    number = 0;
    seq_number = 8'h40;
    for (int r = 0; r < repeats; r++) begin
      foreach (frame_cases[i]) begin
        frame_case_t c;
        c = frame_cases[i];
        f = make_frame(c, port, number, seq_number);
        if (c.kind == "iq") seq_number++;
        number++;

        while (stream[port].size() % 8 != c.lane) stream[port].push_back({1'b1, 8'h07});
        stream[port].push_back({1'b1, 8'hFB});
        repeat (6) stream[port].push_back({1'b0, 8'h55});
        stream[port].push_back({1'b0, 8'hD5});
        foreach (f[k]) stream[port].push_back({1'b0, f[k]});

        // the minimum gap of 12 bytes, /T/ included, plus whole idle words
        stream[port].push_back({1'b1, 8'hFD});
        repeat (11 + 8 * c.gap) stream[port].push_back({1'b1, 8'h07});

        expect_q[port].push_back('{expected_frame(c, f, port), c});
        meta_q[port].push_back(c);
        sent_frames[port]++;
        drive_words(port);
      end
    end
    while (stream[port].size() % 8 != 0) stream[port].push_back({1'b1, 8'h07});
    repeat (8) stream[port].push_back({1'b1, 8'h07});
    drive_words(port);
  endtask

  // ==========================================================================
  // Latency probes
  // ==========================================================================

  // Lane 0 is eastbound (west receive, east transmit), lane 1 westbound.
  // Each word is stamped at the core-side read of its receive FIFO and
  // matched in order with the write into its transmit FIFO.
  typedef struct {
    longint cycle;
    bit     eop;
    int     kind;
    int     vlan;
    int     frame;
    int     index;
  } stamp_t;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_HELD  = 1;
  localparam int KIND_FCS   = 2;
  localparam int KIND_LAST  = 3;
  localparam int KINDS      = 4;
  string kind_name[KINDS] = '{"other", "compensation_held", "fcs_straddle", "last"};

  longint      cycle = 0;
  stamp_t      stamp_q[2][$];
  int          read_index[2] = '{0, 0};
  int          read_frame[2] = '{0, 0};
  frame_case_t read_case[2];
  int          max_latency = -1;
  int          max_kind[2][KINDS] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
  int          max_lane = 0;
  int          max_frame = 0;
  int          max_index = 0;
  longint      words = 0;
  int          histogram[64];
  bytes_t      out_bytes[2];
  int          out_frames[2] = '{0, 0};

  function automatic int word_kind(frame_case_t c, int index, bit eop);
    int last;
    int rest;
    last = (c.length + 7) / 8 - 1;
    rest = c.length % 8;
    if (eop) return KIND_LAST;
    if (c.kind == "owd" && index == ((c.vlan != 0) ? 4 : 3)) return KIND_HELD;
    if (rest >= 1 && rest <= 3 && index == last - 1) return KIND_FCS;
    return KIND_PLAIN;
  endfunction

  // Read spacing inside frames, and how often a word that waits for its
  // follower saw that follower arrive late, untagged and tagged apart.
  longint last_read[2] = '{0, 0};
  int     last_kind[2] = '{0, 0};
  int     last_vlan[2] = '{0, 0};
  int     spacing[8];
  int     late_follower[2][KINDS];

  task automatic probe_read(int lane, bit eop);
    stamp_t s;
    int gap;
    if (read_index[lane] != 0) begin
      gap = int'(cycle - last_read[lane]);
      spacing[gap < 7 ? gap : 7]++;
      if (gap >= 4) late_follower[last_vlan[lane]][last_kind[lane]]++;
    end
    last_read[lane] = cycle;
    if (read_index[lane] == 0) begin
      if (meta_q[lane].size() == 0) begin
        error($sformatf("lane %0d: receive FIFO read with no frame sent", lane));
        return;
      end
      read_case[lane] = meta_q[lane].pop_front();
    end
    s.cycle = cycle;
    s.eop = eop;
    s.kind = word_kind(read_case[lane], read_index[lane], eop);
    s.vlan = (read_case[lane].vlan != 0) ? 1 : 0;
    s.frame = read_frame[lane];
    s.index = read_index[lane];
    stamp_q[lane].push_back(s);
    last_kind[lane] = s.kind;
    last_vlan[lane] = s.vlan;
    if (eop) begin
      if (read_index[lane] != (read_case[lane].length + 7) / 8 - 1) begin
        error($sformatf("lane %0d frame %0d: receive FIFO gave %0d words for %0d bytes",
                        lane, read_frame[lane], read_index[lane] + 1, read_case[lane].length));
      end
      read_index[lane] = 0;
      read_frame[lane]++;
    end else begin
      read_index[lane]++;
    end
  endtask

  // Transmit FIFO row: end flag, short flag, data. A short last word
  // carries its byte count in the top bits of lane 7, beyond the frame.
  task automatic probe_write(int lane, bit [65:0] row);
    stamp_t s;
    int latency;
    sent_t want;
    bit eop = row[65];
    bit [2:0] count = row[64] ? row[63:61] : 3'd0;
    bit [63:0] data = row[63:0];
    if (stamp_q[lane].size() == 0) begin
      error($sformatf("lane %0d: transmit FIFO write with no word read", lane));
      return;
    end
    s = stamp_q[lane].pop_front();
    latency = int'(cycle - s.cycle);
    words++;
    histogram[latency < 63 ? latency : 63]++;
    if (s.eop != eop) begin
      error($sformatf("lane %0d frame %0d word %0d: end flag %0b read, %0b written",
                      lane, s.frame, s.index, s.eop, eop));
    end
    if (latency > max_kind[s.vlan][s.kind]) max_kind[s.vlan][s.kind] = latency;
    if (latency > max_latency) begin
      max_latency = latency;
      max_lane = lane;
      max_frame = s.frame;
      max_index = s.index;
    end

    // frame contents
    for (int k = 0; k < ((eop && count != 3'd0) ? int'(count) : 8); k++) out_bytes[lane].push_back(data[8*k +: 8]);
    if (eop) begin
      if (expect_q[lane].size() == 0) begin
        error($sformatf("lane %0d: frame written with none expected", lane));
      end else begin
        want = expect_q[lane].pop_front();
        if (want.frame.size() != out_bytes[lane].size()) begin
          error($sformatf("lane %0d frame %0d (%s): %0d bytes written, %0d expected",
                          lane, out_frames[lane], want.c.kind, out_bytes[lane].size(), want.frame.size()));
        end else begin
          foreach (want.frame[k]) begin
            if (want.frame[k] != out_bytes[lane][k]) begin
              error($sformatf("lane %0d frame %0d (%s, vlan %0d, %0d bytes): byte %0d is %02x, expected %02x",
                              lane, out_frames[lane], want.c.kind, want.c.vlan, want.c.length,
                              k, out_bytes[lane][k], want.frame[k]));
              break;
            end
          end
        end
      end
      out_bytes[lane].delete();
      out_frames[lane]++;
    end
  endtask

  always @(posedge dut.core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_rx_front_w.u_fifo.read) probe_read(0, dut.u_rx_front_w.u_fifo.rd_data[68]);
    if (dut.u_rx_front_e.u_fifo.read) probe_read(1, dut.u_rx_front_e.u_fifo.rd_data[68]);
    if (dut.u_tx_front_e.u_fifo.write) probe_write(0, dut.u_tx_front_e.u_fifo.wr_data);
    if (dut.u_tx_front_w.u_fifo.write) probe_write(1, dut.u_tx_front_w.u_fifo.wr_data);
  end

  // Contention would void the figure: the hold buffer must stay unused.
  always @(posedge dut.core_clk) begin
    if (dut.u_egress_merge_e.to_buffer || dut.u_egress_merge_w.to_buffer) begin
      error("transit word sent to the hold buffer: the run is not free of contention");
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic read_cases();
    int fd;
    int got;
    string line;
    frame_case_t c;
    fd = $fopen(cases, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", cases);
      $finish;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      got = $sscanf(line, "%s %d %d %d %d %h", c.kind, c.vlan, c.length, c.lane, c.gap, c.value);
      if (got != 6) begin
        $display("ERROR unreadable case line: %s", line);
        $finish;
      end
      frame_cases.push_back(c);
    end
    $fclose(fd);
  endtask

  initial begin
    real start;
    bit [31:0] id;
    if ($test$plusargs("ten_g")) ten_g = 1'b1;
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("repeat=%d", repeats));
    void'($value$plusargs("jitter_ns=%f", jitter));
    void'($value$plusargs("cases=%s", cases));
    read_cases();
    if (frame_cases.size() == 0) begin
      $display("ERROR no frame cases");
      $finish;
    end

    core_period = ten_g ? 2.133333333 : 0.853333333;
    port_period = 3.0 * core_period;
    rx_period = port_period * (1.0 + ppm * 1.0e-6);
    core_clk_sel = ten_g;
    $display("RUN mode %s ppm %0.1f phase %0.3f jitter %0.3f ns frames %0d", ten_g ? "func10" : "func25", ppm, phase, jitter,
             frame_cases.size() * repeats);

    // every reset held for 1.2 us with the clocks running
    clocks_run = 1'b1;
    #1200.0;
    core_rst_n = 1'b1;
    rxw_rst_n = 1'b1;
    rxe_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (4) @(posedge cfg_clk);
    ring_access(1'b0, 8'h00, 32'h0, id);
    if (id != 32'hCA1E_0001) error($sformatf("ID register reads %08x", id));
    reg_write(8'h02, LINK_DELAY_W);
    reg_write(8'h03, LINK_DELAY_E);
    reg_write(8'h10, FLOW_MAC[31:0]);
    reg_write(8'h11, {1'b1, 15'h0, FLOW_MAC[47:32]});
    seq_assign(1'b0);
    seq_assign(1'b1);
    repeat (100) @(posedge cfg_clk);
    if (dut.mode_10g !== ten_g) error("core clock switch is not in the requested mode");

    fork
      send_port(0);
      send_port(1);
    join

    start = $realtime;
    while ((out_frames[0] < sent_frames[0] || out_frames[1] < sent_frames[1]) && $realtime - start < 20000.0) begin
      #100.0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (out_frames[lane] != sent_frames[lane]) begin
        error($sformatf("lane %0d: %0d frames written of %0d sent", lane, out_frames[lane], sent_frames[lane]));
      end
      if (stamp_q[lane].size() != 0) error($sformatf("lane %0d: %0d words never written", lane, stamp_q[lane].size()));
    end

    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < KINDS; k++) begin
        $display("KIND %s vlan %0d max %0d late_follower %0d", kind_name[k], v, max_kind[v][k], late_follower[v][k]);
      end
    end
    for (int i = 0; i < 64; i++) if (histogram[i] != 0) $display("HISTOGRAM %0d %0d", i, histogram[i]);
    for (int i = 0; i < 8; i++) if (spacing[i] != 0) $display("SPACING %0d %0d", i, spacing[i]);
    $display("WORST lane %0d frame %0d word %0d cycles %0d", max_lane, max_frame, max_index, max_latency);
    $display("RESULT words %0d max %0d errors %0d", words, max_latency, errors);
    $finish;
  end

  initial begin
    #400000.0;
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("RESULT words %0d max %0d errors %0d", words, max_latency, errors + 1);
    $finish;
  end

endmodule
