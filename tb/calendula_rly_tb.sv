// ============================================================================
// calendula_rly_tb.sv : self-checking top-level testbench of the relay
// ============================================================================

module calendula_rly_tb;
  import rly_model_pkg::*;
  import rly_tb_pkg::*;

  // ==========================================================================
  // Design ports, every input driven from time 0
  // ==========================================================================

  logic         syn_clk_25g = 1'b0;
  logic         syn_clk_10g = 1'b0;
  logic         core_clk_sel = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_clk_out;
  logic         rxw_clk = 1'b0;
  logic         rxw_rst_n = 1'b0;
  logic [63:0]  rxw_data;
  logic [7:0]   rxw_ctrl;
  logic [63:0]  txw_data;
  logic [7:0]   txw_ctrl;
  logic         rxe_clk = 1'b0;
  logic         rxe_rst_n = 1'b0;
  logic [63:0]  rxe_data;
  logic [7:0]   rxe_ctrl;
  logic [63:0]  txe_data;
  logic [7:0]   txe_ctrl;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rel_valid;
  logic         rel_ready;
  logic [127:0] rel_data;
  logic [4:0]   rel_queue;
  logic         rel_sop;
  logic         rel_eop;
  logic [3:0]   rel_bytes;
  logic         adde_valid;
  logic         adde_ready;
  logic [63:0]  adde_data;
  logic         adde_sop;
  logic         adde_eop;
  logic [2:0]   adde_bytes;
  logic         addw_valid;
  logic         addw_ready;
  logic [63:0]  addw_data;
  logic         addw_sop;
  logic         addw_eop;
  logic [2:0]   addw_bytes;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ring_in_valid;
  logic [1:0]   ring_in_cmd;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_cmd;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [79:0]  tod = 80'h0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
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
    .adde_valid     (adde_valid),
    .adde_ready     (adde_ready),
    .adde_data      (adde_data),
    .adde_sop       (adde_sop),
    .adde_eop       (adde_eop),
    .adde_bytes     (adde_bytes),
    .addw_valid     (addw_valid),
    .addw_ready     (addw_ready),
    .addw_data      (addw_data),
    .addw_sop       (addw_sop),
    .addw_eop       (addw_eop),
    .addw_bytes     (addw_bytes),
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
    .tod            (tod),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Port agents
  // ==========================================================================

  rly_pcs_source u_source_w (.clk(rxw_clk), .port(0), .data(rxw_data), .ctrl(rxw_ctrl));
  rly_pcs_source u_source_e (.clk(rxe_clk), .port(1), .data(rxe_data), .ctrl(rxe_ctrl));
  rly_pcs_sink   u_sink_e   (.clk(tx_clk), .lane(0), .data(txe_data), .ctrl(txe_ctrl));
  rly_pcs_sink   u_sink_w   (.clk(tx_clk), .lane(1), .data(txw_data), .ctrl(txw_ctrl));

  rly_add_source u_add_e (
    .clk   (core_clk_out),
    .lane  (0),
    .ready (adde_ready),
    .valid (adde_valid),
    .data  (adde_data),
    .sop   (adde_sop),
    .eop   (adde_eop),
    .bytes (adde_bytes)
  );

  rly_add_source u_add_w (
    .clk   (core_clk_out),
    .lane  (1),
    .ready (addw_ready),
    .valid (addw_valid),
    .data  (addw_data),
    .sop   (addw_sop),
    .eop   (addw_eop),
    .bytes (addw_bytes)
  );

  rly_rel_sink u_rel (
    .clk   (core_clk_out),
    .ready (rel_ready),
    .valid (rel_valid),
    .data  (rel_data),
    .queue (rel_queue),
    .sop   (rel_sop),
    .eop   (rel_eop),
    .bytes (rel_bytes)
  );

  // The ring agent runs on the clock that reaches the ring hop, which is
  // scan_clk while scan_mode is 1.
  logic ring_clk;

  assign ring_clk = scan_mode ? scan_clk : cfg_clk;

  rly_ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (cfg_rst_n),
    .in_valid  (ring_in_valid),
    .in_cmd    (ring_in_cmd),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_cmd   (ring_out_cmd),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  clocks_run = 1'b0;
  real period_25g_ns = 0.85334;
  int  half_25g_ps = 427;
  int  half_10g_ps = 1067;
  real rx_period_ps[2] = '{2560.0, 2560.0};
  real rx_ppm[2] = '{0.0, 0.0};
  real tx_period_ps = 2560.0;
  real tx_ppm = 0.0;
  real clock_error[3] = '{0.0, 0.0, 0.0};
  real rise_25g_ns = 0.0;
  real rise_10g_ns = 0.0;
  real rise_rx_ns[2] = '{0.0, 0.0};
  real rise_tx_ns = 0.0;

  // A slip lengthens the next half period of a port clock once, which moves
  // its phase against the other clocks.
  int  rx_slip_ps[2] = '{0, 0};
  int  tx_slip_ps = 0;

  // Half period in whole picoseconds, carrying the rounding error over so
  // that a rate offset in ppm holds on average.
  function automatic int half_ps(real period_ps, real ppm, int which);
    real exact;
    int delay;
    exact = period_ps * (1.0 + ppm * 1.0e-6) / 2.0 + clock_error[which];
    delay = int'(exact);
    if (delay < 1) delay = 1;
    clock_error[which] = exact - real'(delay);
    return delay;
  endfunction

  initial begin
    wait (clocks_run);
    #($urandom_range(853, 1) / 1000.0);
    forever begin
      #(half_25g_ps / 1000.0);
      syn_clk_25g = ~syn_clk_25g;
      if (syn_clk_25g) rise_25g_ns = $realtime;
    end
  end

  initial begin
    wait (clocks_run);
    #($urandom_range(2133, 1) / 1000.0);
    forever begin
      #(half_10g_ps / 1000.0);
      syn_clk_10g = ~syn_clk_10g;
      if (syn_clk_10g) rise_10g_ns = $realtime;
    end
  end

  initial begin
    int delay_ps;
    wait (clocks_run);
    #($urandom_range(2560, 1) / 1000.0);
    forever begin
      delay_ps = half_ps(rx_period_ps[0], rx_ppm[0], 0) + rx_slip_ps[0];
      rx_slip_ps[0] = 0;
      #(delay_ps / 1000.0);
      rxw_clk = ~rxw_clk;
      if (rxw_clk) rise_rx_ns[0] = $realtime;
    end
  end

  initial begin
    int delay_ps;
    wait (clocks_run);
    #($urandom_range(2560, 1) / 1000.0);
    forever begin
      delay_ps = half_ps(rx_period_ps[1], rx_ppm[1], 1) + rx_slip_ps[1];
      rx_slip_ps[1] = 0;
      #(delay_ps / 1000.0);
      rxe_clk = ~rxe_clk;
      if (rxe_clk) rise_rx_ns[1] = $realtime;
    end
  end

  initial begin
    int delay_ps;
    wait (clocks_run);
    #($urandom_range(2560, 1) / 1000.0);
    forever begin
      delay_ps = half_ps(tx_period_ps, tx_ppm, 2) + tx_slip_ps;
      tx_slip_ps = 0;
      #(delay_ps / 1000.0);
      tx_clk = ~tx_clk;
      if (tx_clk) rise_tx_ns = $realtime;
    end
  end

  // cfg_clk stops low, or takes another period, in shift mode
  real cfg_half_ns = 5.0;
  bit  cfg_stop = 1'b0;

  initial begin
    wait (clocks_run);
    #($urandom_range(10000, 1) / 1000.0);
    forever begin
      #(cfg_half_ns);
      cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_stop) wait (!cfg_stop);
    end
  end

  // scan_clk runs whole cycles and stops low
  bit scan_run = 1'b0;

  initial begin
    forever begin
      wait (scan_run);
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  end

  longint cfg_cycle = 0;

  always @(posedge cfg_clk) cfg_cycle++;

  function automatic void set_port_rate(bit ten_g);
    rx_period_ps[0] = ten_g ? 6400.0 : 2560.0;
    rx_period_ps[1] = rx_period_ps[0];
    tx_period_ps = rx_period_ps[0];
    port_period_ns = rx_period_ps[0] / 1000.0;
  endfunction

  // ==========================================================================
  // Time of day, from core_clk_out
  // ==========================================================================

  real    last_core_edge_ns = -1.0;
  longint tod_fraction_fs = 0;
  real    core_interval;
  longint core_step_fs;

  always @(posedge core_clk_out) begin
    now_ns = $realtime;
    core_cycle++;
    core_interval = last_core_edge_ns < 0.0 ? period_25g_ns : now_ns - last_core_edge_ns;
    last_core_edge_ns = now_ns;
    core_step_fs = core_interval < 1.5 * period_25g_ns ? longint'(period_25g_ns * 1.0e6)
                                                       : longint'(period_25g_ns * 2.5e6);
    core_period_ns = real'(core_step_fs) / 1.0e6;
    tod_fraction_fs += core_step_fs;
    tod_add(tod_s, tod_ns, tod_fraction_fs / 1_000_000);
    tod_fraction_fs = tod_fraction_fs % 1_000_000;
    tod <= {tod_s, tod_ns};
    rel_tick(rel_ready);
  end

  // ==========================================================================
  // core_clk_out phases
  // ==========================================================================

  real core_edge_ns = -1.0;
  int  min_phase_ps = 1000000;
  bit  phase_on = 1'b0;
  int  phase_ps;

  always @(posedge core_clk_out or negedge core_clk_out) begin
    if (phase_on && core_edge_ns >= 0.0) begin
      phase_ps = int'(($realtime - core_edge_ns) * 1000.0);
      if (phase_ps < min_phase_ps) min_phase_ps = phase_ps;
      if (phase_ps < 427) begin
        now_ns = $realtime;
        fail($sformatf("core_clk_out phase of %0d ps (427 ps at least)", phase_ps));
      end
    end
    core_edge_ns = $realtime;
  end

  // ==========================================================================
  // Ports held quiet during a core reset
  // ==========================================================================

  // After core_rst_n falls, the reset reaches the port registers within a
  // few core cycles; from then to the release none of the three may rise,
  // and from ten cycles on all three are low.
  real  core_reset_from_ns = 1.0e12;
  real  core_quiet_from_ns = 1.0e12;
  real  core_quiet_to_ns = -1.0;
  logic [2:0] quiet_last = 3'b000;
  logic [2:0] quiet_now;
  int   quiet_cycles = 0;
  int   quiet_edges = 0;
  int   quiet_fall_max = 0;

  always @(negedge core_clk_out) begin
    quiet_now = {adde_ready, addw_ready, rel_valid};
    if ($realtime >= core_reset_from_ns && $realtime <= core_quiet_to_ns) begin
      now_ns = $realtime;
      quiet_edges++;
      if (quiet_now !== 3'b000 && quiet_edges > quiet_fall_max) quiet_fall_max = quiet_edges;
      if ($realtime >= core_quiet_from_ns) begin
        quiet_cycles++;
        if (quiet_now !== 3'b000) begin
          fail($sformatf("adde_ready %b, addw_ready %b, rel_valid %b during the core reset", quiet_now[2], quiet_now[1],
                         quiet_now[0]));
        end
      end else if (quiet_edges > 3 && (quiet_now & ~quiet_last) != 3'b000) begin
        fail($sformatf("adde_ready %b, addw_ready %b, rel_valid %b rose %0d cycles after core_rst_n fell", quiet_now[2],
                       quiet_now[1], quiet_now[0], quiet_edges));
      end
    end else begin
      quiet_edges = 0;
    end
    quiet_last = quiet_now;
  end

  // ==========================================================================
  // scan_out outside test mode
  // ==========================================================================

  // scan_in takes random values on cfg_clk while scan_noise is set, and
  // scan_out must stay 0 whenever scan_mode is 0.
  bit scan_noise = 1'b0;

  always @(negedge cfg_clk) begin
    if (!scan_mode && scan_out !== 16'h0) begin
      now_ns = $realtime;
      fail($sformatf("scan_out %04x with scan_mode 0 (scan_in %04x)", scan_out, scan_in));
    end
    if (scan_noise && !scan_mode) scan_in = 16'($urandom);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 200000.0;

  initial begin
    wait (clocks_run);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        now_ns = $realtime;
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam bit [47:0] MAC_A     = 48'h02_00_5E_10_00_A0;
  localparam bit [47:0] MAC_B     = 48'h02_00_5E_10_01_20;
  localparam bit [47:0] MAC_OTHER = 48'h02_00_5E_10_00_01;

  int fill_next = 11;
  rly_regs alt_regs = null;
  rly_regs more_regs[$];
  bit      alt_mode = 1'b0;
  real     alt_until_ns = -1.0;
  bit      copy_optional_window = 1'b0;
  localparam int P_MIX      = 0;
  localparam int P_WORKLOAD = 1;
  localparam int P_PLAIN    = 2;
  localparam int P_SMALL    = 3;
  localparam int P_DELAY    = 4;

  bit     rx_run[2] = '{1'b0, 1'b0};
  int     rx_profile[2] = '{0, 0};
  real    rx_load[2] = '{1.0, 1.0};
  bit     add_run[2] = '{1'b0, 1'b0};
  int     add_max[2] = '{512, 512};
  real    add_idle[2] = '{0.0, 0.0};
  int     small_max = 400;
  real    copy_optional_until_ns = -1.0;
  bit [15:0] workload_ts_s = 16'd0;
  bit [31:0] workload_ts_ns = 32'd0;
  localparam int K_RXW  = 0;
  localparam int K_RXE  = 1;
  localparam int K_TX   = 2;
  localparam int K_CFG  = 3;
  localparam int K_CORE = 4;
  localparam int K_ALL  = 5;

  // ==========================================================================
  // Clock select and resets
  // ==========================================================================

  // The test program sets these levels and triggers levels_set, and a
  // module process drives the ports from them. Verilator wakes no
  // continuous logic for a write made inside a class task, and the design
  // as Yosys reads it has such logic on these inputs.
  bit   select_level = 1'b0;
  bit   scan_level = 1'b0;
  bit   shift_level = 1'b0;
  bit [15:0] scan_word = 16'h0;
  bit   reset_level[5] = '{default: 1'b0};
  event levels_set;

  always @(levels_set) begin
    core_clk_sel = select_level;
    scan_mode = scan_level;
    scan_en = shift_level;
    scan_in = scan_word;
    rxw_rst_n = reset_level[K_RXW];
    rxe_rst_n = reset_level[K_RXE];
    tx_rst_n = reset_level[K_TX];
    cfg_rst_n = reset_level[K_CFG];
    core_rst_n = reset_level[K_CORE];
  end

  // Merge tests under saturated transit. The offset test sends 400 frames,
  // which take 265 us. At 200 ppm a stream without idle words adds a word to
  // the hold buffer every 12.8 us, 20 words over the stream.
  localparam int  SWEEP_FIRST       = 6;
  localparam int  SWEEP_STEPS       = 8;
  localparam int  SWEEP_FRAMES      = 3;
  localparam int  SWEEP_LEAD        = 4;
  localparam int  RANDOM_SEED       = 16;
  localparam int  RANDOM_FRAMES     = 30;
  localparam int  DRAIN_FRAMES      = 28;
  localparam real DRAIN_FALL_WORDS  = 20.0;
  localparam int  OFFSET_FRAMES     = 400;
  localparam int  OFFER_CYCLES      = 300;
  localparam int  OFFERS_SEED       = 1000;
  localparam int  OFFERS_STEPS      = 90;
  localparam int  HOLD_WORDS        = 256;
  localparam int  GUARD_FRAMES      = 24;
  localparam real GUARD_PPM         = 10000.0;

  // The hold guard round bounds the words that the relay holds for a lane
  // by the words other than idle seen on its ring ports.
  longint  rx_busy_words[2] = '{0, 0};
  longint  tx_busy_words[2] = '{0, 0};
  longint  guard_rx_from[2];
  longint  guard_tx_from[2];
  real     guard_full_ns[2];
  tb_frame guard_add[2];
  bit      guard_watch = 1'b0;

  always @(posedge rxw_clk) if (rxw_ctrl != 8'hFF) rx_busy_words[0]++;
  always @(posedge rxe_clk) if (rxe_ctrl != 8'hFF) rx_busy_words[1]++;

  always @(negedge tx_clk) begin
    if (txe_ctrl != 8'hFF) tx_busy_words[0]++;
    if (txw_ctrl != 8'hFF) tx_busy_words[1]++;
  end

  tb_frame first_add[2];
  bit      reset_light = 1'b0;
  int      split_trials = 0;
  localparam int SCAN_CHAIN_MAX = 4096;
  int      mode_switches = 0;
  longint  switch_cfg_cycle = 0;
  int      mode_reads = 0;
  int      rows_checks = 0;
  int      core_period_seen_ps = 0;

  // ==========================================================================
  // Test program
  // ==========================================================================

  // The procedures live in a class so that each is compiled once rather
  // than inlined at every call.
  class bench_runner;

    // ========================================================================
    // Port levels
    // ========================================================================

    function automatic void set_reset(int kind, bit level);
      reset_level[kind] = level;
      ->levels_set;
    endfunction

    function automatic void set_select(bit ten_g);
      select_level = ten_g;
      ->levels_set;
    endfunction

    function automatic void set_scan(bit level);
      scan_level = level;
      ->levels_set;
    endfunction

    function automatic void set_scan_shift(bit shift, bit [15:0] word);
      shift_level = shift;
      scan_word = word;
      ->levels_set;
    endfunction

    function automatic void set_all_resets(bit level);
      for (int k = K_RXW; k <= K_CORE; k++) reset_level[k] = level;
      ->levels_set;
    endfunction

    // ========================================================================
    // Register ring access
    // ========================================================================

    task automatic ring_put(bit [1:0] cmd, bit [15:0] addr, bit [31:0] data, output int tag);
      ring_word_t word;
      word.valid = 1'b1;
      word.cmd = cmd;
      word.addr = addr;
      word.data = data;
      word.tag = ring_next_tag;
      ring_next_tag++;
      ring_send.push_back(word);
      tag = word.tag;
    endtask

    task automatic ring_junk(int count);
      ring_word_t word;
      for (int i = 0; i < count; i++) begin
        word.valid = 1'b0;
        word.cmd = 2'($urandom);
        word.addr = 16'($urandom);
        word.data = $urandom;
        word.tag = 0;
        ring_send.push_back(word);
      end
    endtask

    task automatic ring_wait(int tag);
      int cycles;
      cycles = 0;
      while (!ring_done.exists(tag)) begin
        @(posedge ring_clk);
        cycles++;
        if (cycles > 3000) begin
          fail($sformatf("ring: request %0d never came back", tag));
          return;
        end
      end
    endtask

    task automatic reg_write(int offset, bit [31:0] value);
      int tag;
      ring_put(2'd1, 16'h4000 | 16'(offset), value, tag);
      regs.write(offset, value);
      ring_wait(tag);
    endtask

    task automatic reg_read(int offset, output bit [31:0] value);
      int tag;
      ring_put(2'd0, 16'h4000 | 16'(offset), 32'h0, tag);
      ring_wait(tag);
      value = ring_result.exists(tag) ? ring_result[tag] : 32'hDEAD_BEEF;
    endtask

    task automatic reg_check(int offset, bit [31:0] want, bit [31:0] mask, string what);
      bit [31:0] got;
      reg_read(offset, got);
      if ((got & mask) != (want & mask)) begin
        fail($sformatf("register %02x (%s) reads %08x, expected %08x (mask %08x)", offset, what, got, want, mask));
      end
    endtask

    // writes one ring word a cycle
    task automatic reg_write_burst(int offsets[$], bit [31:0] values[$]);
      int tags[$];
      int tag;
      foreach (offsets[i]) begin
        ring_put(2'd1, 16'h4000 | 16'(offsets[i]), values[i], tag);
        regs.write(offsets[i], values[i]);
        tags.push_back(tag);
      end
      foreach (tags[i]) ring_wait(tags[i]);
    endtask

    task automatic reg_read_burst(int offsets[$], output bit [31:0] values[$]);
      int tags[$];
      int tag;
      values.delete();
      foreach (offsets[i]) begin
        ring_put(2'd0, 16'h4000 | 16'(offsets[i]), 32'h0, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        values.push_back(ring_result.exists(tags[i]) ? ring_result[tags[i]] : 32'hDEAD_BEEF);
      end
    endtask

    // the core takes a register change within 64 cfg_clk cycles
    task automatic settle();
      repeat (70) @(posedge ring_clk);
    endtask

    // counters, and with drained set, STATUS with every queue empty
    task automatic check_counters(string where, bit drained = 1'b0);
      int offsets[$];
      bit [31:0] values[$];
      repeat (60) @(posedge ring_clk);
      for (int i = 0; i < COUNTERS; i++) offsets.push_back(R_COUNTERS + i);
      offsets.push_back(R_STATUS);
      reg_read_burst(offsets, values);
      for (int i = 0; i < COUNTERS; i++) begin
        if (values[i] != counts[i]) begin
          fail($sformatf("%s: counter %s reads %0d, expected %0d", where, counter_name(i), values[i], counts[i]));
        end
      end
      if (drained) begin
        rows_checks++;
        if (rows_free != ROWS) fail($sformatf("%s: bench still counts %0d rows in use", where, ROWS - rows_free));
        if (values[COUNTERS][16:8] != 9'(ROWS) || values[COUNTERS][0] != mode_10g) begin
          fail($sformatf("%s: STATUS reads %08x after traffic drained, expected FREE_ROWS %0d and MODE_10G %0d",
                         where, values[COUNTERS], ROWS, mode_10g));
        end
      end
    endtask

    task automatic check_free_rows(string where);
      bit [31:0] status;
      repeat (60) @(posedge ring_clk);
      reg_read(R_STATUS, status);
      if (status[16:8] != 9'(rows_free) || status[0] != mode_10g) begin
        fail($sformatf("%s: STATUS reads %08x, expected FREE_ROWS %0d and MODE_10G %0d", where, status, rows_free, mode_10g));
      end
    endtask

    // ========================================================================
    // Sequence table commands
    // ========================================================================

    task automatic seq_command(int op, int table_sel, int index, bit [15:0] eaxc, bit [2:0] mac);
      bit [31:0] status;
      bit [31:0] got;
      bit [31:0] want;
      bit [31:0] mask;
      real start_ns;
      if (op == SEQ_ASSIGN) reg_write(R_SEQ_WDATA, {13'h0, mac, eaxc});
      reg_write(R_SEQ_CMD, (op << 12) | (table_sel << 8) | (index & 8'hFF));
      start_ns = $realtime;
      do begin
        reg_read(R_SEQ_STATUS, status);
      end while (!(status[1] && !status[0]) && $realtime - start_ns < 4000.0);
      if (!(status[1] && !status[0]) || $realtime - start_ns > 2000.0 + 60.0) begin
        fail($sformatf("SEQ_CMD op %0d: DONE not seen within 200 cfg_clk cycles (status %08x)", op, status));
      end
      case (op)
        SEQ_ASSIGN: seq[table_sel].assign_flow(eaxc, mac);
        SEQ_FREE:   seq[table_sel].free(index);
        SEQ_CLEAR:  seq[table_sel].clear();
        default:    ;
      endcase
      if (op == SEQ_READ) begin
        reg_read(R_SEQ_RDATA, got);
        want = seq[table_sel].read(index);
        mask = seq[table_sel].read_mask(index);
        if ((got & mask) != (want & mask)) begin
          fail($sformatf("SEQ_RDATA of table %0d index %02x reads %08x, expected %08x (mask %08x)",
                         table_sel, index, got, want, mask));
        end
      end
    endtask

    // ========================================================================
    // Frames
    // ========================================================================

    function automatic void time_ahead(longint ahead_ns, output bit [15:0] ts_s, output bit [31:0] ts_ns);
      bit [47:0] s;
      bit [31:0] ns;
      s = tod_s;
      ns = tod_ns;
      tod_add(s, ns, ahead_ns);
      ts_s = s[15:0];
      ts_ns = ns;
    endfunction

    function automatic bytes_t iq_at(bit [15:0] eaxc, int length, bit [15:0] ts_s, bit [31:0] ts_ns, int msg,
                                     bit [47:0] da, bit [7:0] seq_number, bit vlan);
      ecpri_spec_t s;
      s = ecpri_default();
      s.da = da;
      s.eaxc = eaxc;
      s.length = length;
      s.msg_type = 8'(msg);
      s.seq = seq_number;
      s.vlan = vlan;
      s.time_s = ts_s;
      s.time_ns = ts_ns;
      s.fill = fill_next;
      fill_next++;
      return build_ecpri(s);
    endfunction

    function automatic bytes_t iq(bit [15:0] eaxc, int length, longint ahead_ns, int msg, bit [47:0] da,
                                  bit [7:0] seq_number, bit vlan);
      bit [15:0] ts_s;
      bit [31:0] ts_ns;
      time_ahead(ahead_ns, ts_s, ts_ns);
      return iq_at(eaxc, length, ts_s, ts_ns, msg, da, seq_number, vlan);
    endfunction

    function automatic bytes_t owd(bit vlan, bit [63:0] comp, int length, bit [3:0] revision);
      ecpri_spec_t s;
      s = ecpri_default();
      s.da = MAC_OTHER;
      s.vlan = vlan;
      s.msg_type = 8'd5;
      s.revision = revision;
      s.comp = comp;
      s.length = length;
      s.fill = fill_next;
      fill_next++;
      return build_ecpri(s);
    endfunction

    function automatic bytes_t plain(int length);
      fill_next++;
      return build_plain(MAC_OTHER, 16'h0800, length, fill_next);
    endfunction

    // eAxC ID copied to queue q under the standard configuration
    function automatic bit [15:0] copy_id(int q);
      return {4'h0, 8'($urandom), 4'(q)};
    endfunction

    function automatic bit [15:0] nocopy_id();
      return {4'h8 | 4'($urandom_range(7, 0)), 12'($urandom)};
    endfunction

    // ========================================================================
    // Sending
    // ========================================================================

    // a second accepted outcome while a configuration or mode change is in flight

    function automatic tb_frame send_rx_full(int port, bytes_t frame, ctrl_inject_t inject[$], bit cut,
                                             int extra_gap, int force_lane);
      tb_frame f;
      int ctrl_at[$];
      rly_rx_result other;
      f = new_frame(port, 1'b0);
      foreach (inject[i]) ctrl_at.push_back(inject[i].position);
      expect_rx(f, frame, ctrl_at, !cut);
      if (alt_regs != null || $realtime <= alt_until_ns) begin
        other = rx_frame(frame, ctrl_at, !cut, port == 1, alt_regs != null ? alt_regs : regs,
                         $realtime <= alt_until_ns ? alt_mode : mode_10g);
        f.body_alt = other.body;
        f.has_alt = 1'b1;
        if (other.copy_ok != f.copy_wanted) begin
          if (f.copy_queue < 0) begin
            f.copy_queue = other.copy_queue;
            f.time_s = other.time_s;
            f.time_ns = other.time_ns;
          end
          f.copy_optional = 1'b1;
          f.copy_wanted = 1'b0;
        end
      end
      foreach (more_regs[i]) expect_rx_more(f, more_regs[i], mode_10g);
      if ((copy_optional_window || $realtime <= copy_optional_until_ns) && f.copy_queue >= 0 && !f.err) begin
        f.copy_optional = 1'b1;
        f.copy_wanted = 1'b0;
      end
      transit_q[port].push_back(f);
      rx_encode(port, f.id, frame, inject, cut, extra_gap, force_lane);
      return f;
    endfunction

    function automatic tb_frame send_rx(int port, bytes_t frame);
      ctrl_inject_t none[$];
      return send_rx_full(port, frame, none, 1'b0, 0, -1);
    endfunction

    function automatic tb_frame send_rx_gap(int port, bytes_t frame, int extra_gap);
      ctrl_inject_t none[$];
      return send_rx_full(port, frame, none, 1'b0, extra_gap, -1);
    endfunction

    // gap_at > 0 drops valid for gap_cycles ahead of that word (an abort);
    // keep_words >= 0 queues only that many words (a sop inside the frame follows)
    function automatic tb_frame send_add_full(int lane, bytes_t frame, int gap_at, int gap_cycles, int keep_words,
                                              int idle_before);
      tb_frame f;
      rly_rx_result r;
      bytes_t taken;
      int cut;
      f = new_frame(lane, 1'b1);
      f.sent = frame;
      f.length = frame.size();
      if ((gap_at > 0 && gap_cycles > 0) || keep_words >= 0) begin
        cut = keep_words >= 0 ? keep_words : gap_at;
        for (int i = 0; i < 8 * cut && i < frame.size(); i++) taken.push_back(frame[i]);
        f.aborted = 1'b1;
        f.abort_form = 1'b1;
        r = add_frame(taken, 1'b1);
        counts[lane == 0 ? C_ADD_ABORT_E : C_ADD_ABORT_W]++;
      end else begin
        r = add_frame(frame, 1'b0);
        f.words_total = (frame.size() + 7) / 8;
      end
      f.body = r.body;
      f.dont_care = r.dont_care;
      f.err = r.err;
      add_q[lane].push_back(f);
      add_encode(lane, f.id, frame, gap_at, gap_cycles, keep_words, idle_before);
      return f;
    endfunction

    function automatic tb_frame send_add(int lane, bytes_t frame);
      return send_add_full(lane, frame, -1, 0, -1, 0);
    endfunction

    // Removes queued add words; what was partly taken may be lost.
    function automatic void add_flush(int lane);
      add_words[lane].delete();
      foreach (add_q[lane][i]) add_q[lane][i].may_lose = 1'b1;
    endfunction

    // until a frame has started (or ended) at its source, limit_ns at most
    task automatic wait_frame(tb_frame f, bit to_end, real limit_ns = 5000.0);
      real start_ns;
      start_ns = $realtime;
      while (!(to_end ? f.ended : f.started)) begin
        @(posedge cfg_clk);
        if ($realtime - start_ns > limit_ns) begin
          if (f.from_add) fail($sformatf("add frame %0d (lane %0d) was not taken within %0.0f ns", f.id, f.lane, limit_ns));
          else fail($sformatf("receive frame %0d (port %0d) did not leave the source within %0.0f ns", f.id, f.lane, limit_ns));
          return;
        end
      end
    endtask

    task automatic rx_tick(int port);
      if (port == 0) @(posedge rxw_clk);
      else @(posedge rxe_clk);
    endtask

    task automatic rx_wait_backlog(int port, int words);
      while (rx_backlog(port) > words) rx_tick(port);
    endtask

    // ========================================================================
    // Background traffic
    // ========================================================================

    function automatic bytes_t random_frame(int port, int profile);
      int pick;
      int length;
      pick = $urandom_range(99, 0);
      case (profile)
        P_WORKLOAD: begin
          if (pick < 80) begin
            length = 16 * ($urandom_range(63, 7)) - 16 * $urandom_range(1, 0);
            if (length < 64) length = 64;
            return iq_at(copy_id($urandom_range(QUEUES - 1, 0)), length, workload_ts_s, workload_ts_ns,
                         pick < 60 ? 0 : 2, MAC_OTHER, 8'($urandom), pick[0]);
          end
          if (pick < 90) return owd(pick[0], {$urandom, $urandom}, $urandom_range(200, 64), 4'd1);
          return iq(nocopy_id(), $urandom_range(1024, 64), 0, 0, MAC_OTHER, 8'($urandom), 1'b0);
        end
        P_PLAIN: begin
          if (pick < 50) return iq(copy_id($urandom_range(QUEUES - 1, 0)), $urandom_range(400, 64),
                                   $urandom_range(3000, 500), pick[0] ? 2 : 0, MAC_OTHER, 8'($urandom), pick[1]);
          if (pick < 75) return iq(nocopy_id(), $urandom_range(700, 64), 0, 0, MAC_OTHER, 8'($urandom), pick[1]);
          return plain($urandom_range(600, 64));
        end
        // untagged 68-byte delay frames, each starting in lane 0
        P_DELAY: return owd(1'b0, {$urandom, $urandom}, 68, 4'd1);
        P_SMALL: begin
          if (pick < 40) return iq(copy_id($urandom_range(QUEUES - 1, 0)), $urandom_range(small_max, 64),
                                   $urandom_range(2000, 300), pick[0] ? 2 : 0, MAC_OTHER, 8'($urandom), pick[1]);
          if (pick < 60) return owd(pick[0], {$urandom, $urandom}, $urandom_range(160, 64), 4'd1);
          if (pick < 80) return iq(nocopy_id(), $urandom_range(small_max, 64), 0, 1 + 2 * pick[0], MAC_OTHER, 8'($urandom), pick[1]);
          return plain($urandom_range(small_max, 64));
        end
        default: begin
          if (pick < 35) return iq(copy_id($urandom_range(QUEUES - 1, 0)), $urandom_range(600, 64),
                                   $urandom_range(3000, 800), pick[0] ? 2 : 0, MAC_OTHER, 8'($urandom), pick[1]);
          if (pick < 55) return owd(pick[0], {$urandom, $urandom}, $urandom_range(300, 64), 4'd1);
          if (pick < 75) return iq(nocopy_id(), $urandom_range(1024, 64), 0, $urandom_range(3, 0), MAC_OTHER, 8'($urandom), pick[1]);
          return plain($urandom_range(1024, 64));
        end
      endcase
    endfunction

    task automatic rx_traffic(int port);
      bytes_t frame;
      int gap;
      tb_frame f;
      while (rx_run[port]) begin
        if (rx_backlog(port) < 3) begin
          frame = random_frame(port, rx_profile[port]);
          gap = rx_load[port] >= 1.0 ? 0 : int'(real'(frame.size() + 20) * (1.0 / rx_load[port] - 1.0));
          f = send_rx_gap(port, frame, gap);
        end
        rx_tick(port);
      end
    endtask

    task automatic add_traffic(int lane);
      bytes_t frame;
      tb_frame f;
      while (add_run[lane]) begin
        if (add_words[lane].size() < 4) begin
          frame = iq(nocopy_id(), $urandom_range(add_max[lane], 64), 0, $urandom_range(3, 0), MAC_OTHER,
                     8'($urandom), 1'b0);
          // idle ahead of the frame, in core cycles, for a partial load
          f = send_add_full(lane, frame, -1, 0, -1, int'(add_idle[lane] * real'(frame.size()) * 3.0 / 8.0));
        end
        @(posedge core_clk_out);
      end
    endtask

    task automatic start_rx(int port, int profile, real load);
      rx_profile[port] = profile;
      rx_load[port] = load;
      if (!rx_run[port]) begin
        rx_run[port] = 1'b1;
        fork
          rx_traffic(port);
        join_none
      end
    endtask

    task automatic start_add(int lane, int longest);
      add_max[lane] = longest;
      if (!add_run[lane]) begin
        add_run[lane] = 1'b1;
        fork
          add_traffic(lane);
        join_none
      end
    endtask

    task automatic stop_traffic();
      rx_run[0] = 1'b0;
      rx_run[1] = 1'b0;
      add_run[0] = 1'b0;
      add_run[1] = 1'b0;
      @(posedge cfg_clk);
    endtask

    function automatic bit streams_busy();
      return rx_backlog(0) > 0 || rx_backlog(1) > 0 || add_words[0].size() > 0 || add_words[1].size() > 0;
    endfunction

    // Waits for every expected frame (and copy) and reports what never came.
    task automatic drain(real timeout_ns, bit with_copies, string where);
      real start_ns;
      stop_traffic();
      start_ns = $realtime;
      // optional copies that the relay may hold leave by their time too
      while ((streams_busy() || pending_frames(1'b1) > 0
              || (with_copies && (pending_copies(1'b1) > 0 || optional_copies_waiting())))
             && $realtime - start_ns < timeout_ns) begin
        @(posedge cfg_clk);
      end
      repeat (30) @(posedge cfg_clk);
      now_ns = $realtime;
      if (pending_frames(1'b1) > 0) begin
        fail($sformatf("%s: %0d frames still expected after %0.0f ns", where, pending_frames(1'b1), timeout_ns));
        report_pending();
      end
      for (int lane = 0; lane < 2; lane++) begin
        transit_q[lane].delete();
        add_q[lane].delete();
      end
      if (with_copies) begin
        if (pending_copies(1'b1) > 0) report_copies();
        forget_optional_copies();
        for (int q = 0; q < QUEUES; q++)
          for (int c = 0; c < 2; c++) chain[q][c].delete();
        due_wait.delete();
        due_list.delete();
      end
    endtask

    // ========================================================================
    // Start-up and configuration
    // ========================================================================

    task automatic bring_up(bit ten_g);
      int order[$];
      set_port_rate(ten_g);
      mode_10g = ten_g;
      rel_init();
      model_reset_core();
      clocks_run = 1'b1;

      // the first reset has acted well before 400 ns
      core_reset_from_ns = 400.0;
      core_quiet_from_ns = 400.0;
      core_quiet_to_ns = 1.0e12;
      #100.0;
      phase_on = 1'b1;
      // the switch runs from syn_clk_25g until core_rst_n rises
      set_select(ten_g);
      #1000.0;
      order = '{0, 1, 2, 3, 4};
      order.shuffle();
      foreach (order[i]) begin
        #($urandom_range(20000, 0) / 1000.0);
        case (order[i])
          0: begin
            core_quiet_to_ns = $realtime;
            set_reset(K_CORE, 1'b1);
          end
          1: set_reset(K_RXW, 1'b1);
          2: set_reset(K_RXE, 1'b1);
          3: set_reset(K_TX, 1'b1);
          default: set_reset(K_CFG, 1'b1);
        endcase
      end
      ring_check_on = 1'b1;
      rel_check_on = 1'b1;
      repeat (4) @(posedge tx_clk);
      tx_check_on = 1'b1;
      core_reset_from_ns = 1.0e12;
      core_quiet_from_ns = 1.0e12;
      core_quiet_to_ns = -1.0;
      repeat (30) @(posedge cfg_clk);
      check_core_period(ten_g, "after reset");
    endtask

    // core_clk_out runs from the selected synthesizer output
    task automatic check_core_period(bit ten_g, string where);
      real t0;
      real period;
      @(posedge core_clk_out);
      t0 = $realtime;
      repeat (20) @(posedge core_clk_out);
      period = ($realtime - t0) / 20.0;
      core_period_seen_ps = int'(period * 1000.0);
      if (period < (ten_g ? 2.4 : 1.0) * period_25g_ns || period > (ten_g ? 2.6 : 1.1) * period_25g_ns) begin
        fail($sformatf("%s: core_clk_out period %0.3f ns with core_clk_sel %0d", where, period, ten_g));
      end
    endtask

    task automatic std_config();
      std_config_writes();
      settle();
    endtask

    task automatic std_config_writes();
      int offsets[$];
      bit [31:0] values[$];
      offsets = '{R_CONTROL, R_LINK_W, R_LINK_E};
      values = '{32'h3, 32'h0003_2A00, 32'h0001_1C80};
      for (int q = 0; q < QUEUES; q++) begin
        offsets.push_back(R_QUEUE + 2*q);
        values.push_back({16'hF00F, 16'(q)});
        offsets.push_back(R_QUEUE + 2*q + 1);
        values.push_back(32'h1);
      end
      offsets.push_back(R_MAC);
      values.push_back(MAC_A[31:0]);
      offsets.push_back(R_MAC + 1);
      values.push_back({1'b1, 15'h0, MAC_A[47:32]});
      offsets.push_back(R_MAC + 2);
      values.push_back(MAC_B[31:0]);
      offsets.push_back(R_MAC + 3);
      values.push_back({1'b1, 15'h0, MAC_B[47:32]});
      reg_write_burst(offsets, values);
    endtask

    // the standard configuration written while frames flow: copies of
    // frames around the change may or may not be made
    function automatic rly_regs std_target();
      rly_regs target;
      target = regs.clone();
      target.write(R_CONTROL, 32'h3);
      for (int q = 0; q < QUEUES; q++) begin
        target.write(R_QUEUE + 2*q, {16'hF00F, 16'(q)});
        target.write(R_QUEUE + 2*q + 1, 32'h1);
      end
      return target;
    endfunction

    task automatic config_under_traffic();
      now_ns = $realtime;
      copy_change(std_target());
      copy_optional_window = 1'b1;
      std_config();
      #200.0;
      copy_optional_window = 1'b0;
    endtask

    task automatic summary();
      $display("SUMMARY %s: %0d frames out of txe, %0d out of txw, %0d released, %0d ring words checked, %0d optional frames lost, %0d idle release timings, %0d chain orders checked, %0.1f us simulated, %0d errors",
               test_name, frames_out[0], frames_out[1], releases, ring_words_checked, frames_lost_ok,
               rel_idle_checked, rel_order_checked, $realtime / 1000.0, errors);
      $display("SUMMARY %s: %0d late idle release cycles", test_name, late_idle_cycles);
      $display("SUMMARY %s: %0d frame starts checked (least margin %0.1f ns), %0d frame ends followed directly by the next /S/ and %0d by an idle word, idle word after the eighth frame in a row kept %0d (%0d with a start next) and left out %0d times, %0d core cycles checked in reset, %0d drained STATUS reads, %0d MODE_10G reads",
               test_name, starts_checked, start_margin_min_ns, frames_direct[0] + frames_direct[1],
               frames_spaced[0] + frames_spaced[1], idle_kept[0] + idle_kept[1], idle_between[0] + idle_between[1],
               idle_left_out[0] + idle_left_out[1], quiet_cycles, rows_checks, mode_reads);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic string reset_name(int kind);
      case (kind)
        K_RXW:   return "rxw_rst_n";
        K_RXE:   return "rxe_rst_n";
        K_TX:    return "tx_rst_n";
        K_CFG:   return "cfg_rst_n";
        K_CORE:  return "core_rst_n";
        default: return "all resets";
      endcase
    endfunction

    // frames that met a reset, by the lanes it touches
    function automatic void mark_window(int kind, real ta, real tb, real edge_ns);
      if (kind == K_RXW || kind == K_ALL) reset_window(K_RXW, ta, tb, edge_ns);
      if (kind == K_RXE || kind == K_ALL) reset_window(K_RXE, ta, tb, edge_ns);
      if (kind == K_TX || kind == K_ALL) reset_window(K_TX, ta - 60.0, tb, 100.0);
      if (kind == K_CORE || kind == K_ALL) reset_window(K_CORE, ta - 60.0, tb, 100.0);
    endfunction

    // One reset (or all of them) of the given length in mid-traffic, with
    // the outcome of each checked afterwards.
    task automatic do_reset(int kind, real length_ns);
      real ta;
      real tb;
      real edge_ns;
      bit core;
      bit cfg;
      bit tx;
      rly_regs old_regs;
      bit [31:0] value;
      int tag;
      int tag_early;
      bit rx_was[2];
      bit add_was[2];

      core = kind == K_CORE || kind == K_ALL;
      cfg = kind == K_CFG || kind == K_ALL;
      tx = kind == K_TX || kind == K_ALL;
      now_ns = $realtime;
      ta = $realtime;
      reset_open = 1'b1;
      rx_in_reset[0] = kind == K_RXW || kind == K_ALL;
      rx_in_reset[1] = kind == K_RXE || kind == K_ALL;
      $display("reset: %s for %0.0f ns at %0.1f ns", reset_name(kind), length_ns, ta);

      // expected outcome of what is in flight
      if (kind == K_RXW || kind == K_ALL) reset_in_flight(K_RXW, ta);
      if (kind == K_RXE || kind == K_ALL) reset_in_flight(K_RXE, ta);
      if (tx) reset_in_flight(K_TX, ta);
      if (core) reset_in_flight(K_CORE, ta);
      if (cfg) begin
        old_regs = regs.clone();
        regs = new();
        alt_regs = old_regs;
        copy_optional_window = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          foreach (transit_q[lane][i]) begin
            if (!transit_q[lane][i].has_alt) expect_rx_alt(transit_q[lane][i], regs, mode_10g);
            if (transit_q[lane][i].copy_queue >= 0) transit_q[lane][i].copy_optional = 1'b1;
          end
        end
      end

      // assertion
      if (kind == K_ALL) begin
        for (int k = K_RXW; k <= K_CORE; k++) set_reset(k, 1'b0);
      end else begin
        set_reset(kind, 1'b0);
      end
      if (tx) begin
        cut_until_ns = ta + 6.0 * port_period_ns;
        tx_idle_from_ns = ta + 6.0 * port_period_ns;
        tx_idle_to_ns = ta + length_ns;
      end
      if (core) begin
        error_char_until_ns = ta + 400.0;
        cut_until_ns = ta + 400.0 > cut_until_ns ? ta + 400.0 : cut_until_ns;
        core_reset_from_ns = ta;
        core_quiet_from_ns = ta + 10.0 * core_period_ns;
        core_quiet_to_ns = ta + length_ns;
        drop_all_copies();
        rel_abandon = 1'b1;
        rel_quiet_until_ns = ta + 12.0 * core_period_ns;
        add_flush(0);
        add_flush(1);
        copy_optional_window = 1'b1;
      end

      // traffic that ends inside the reset is discarded whole; stop it short
      // of the release so that every later frame is counted exactly
      rx_was = rx_run;
      add_was = add_run;
      if (core) begin
        add_run[0] = 1'b0;
        add_run[1] = 1'b0;
        #200.0;
        rx_run[0] = 1'b0;
        rx_run[1] = 1'b0;
        #100.0;

        // one add frame per lane waits through the reset, taken once ready rises
        for (int lane = 0; lane < 2; lane++) begin
          first_add[lane] = send_add(lane, iq(nocopy_id(), $urandom_range(300, 64), 0, 0, MAC_OTHER, 8'($urandom), 1'b0));
        end
      end

      // a ring word during the reset is dropped
      if (cfg) begin
        ring_put(2'd0, 16'h4000 | 16'(R_ID), 32'h0, tag_early);
      end

      #(length_ns - ($realtime - ta));
      tb = $realtime;

      // Frames that met the reset so far are settled before the release,
      // since the first frames after it can leave before the window closes.
      now_ns = $realtime;
      edge_ns = 4.0 * port_period_ns + 20.0;
      mark_window(kind, ta, tb, edge_ns);

      // release
      if (kind == K_ALL) begin
        set_reset(K_RXW, 1'b1);
        #($urandom_range(3000, 0) / 1000.0);
        set_reset(K_TX, 1'b1);
        #($urandom_range(3000, 0) / 1000.0);
        set_reset(K_RXE, 1'b1);
        #($urandom_range(3000, 0) / 1000.0);
        set_reset(K_CORE, 1'b1);
        #($urandom_range(3000, 0) / 1000.0);
        set_reset(K_CFG, 1'b1);
      end else begin
        set_reset(kind, 1'b1);
      end
      now_ns = $realtime;

      if (core) begin
        // counters, copies and sequence tables start again from zero
        model_reset_core();
        drop_all_copies();
      end

      // first ring access after cfg_rst_n: words sampled on the first two
      // edges are dropped, the third edge's word is answered
      if (cfg) begin
        ring_put(2'd0, 16'h4000 | 16'(R_ID), 32'h0, tag_early);
        @(posedge cfg_clk);
        #1.0;
        ring_put(2'd0, 16'h4000 | 16'(R_CONTROL), 32'h0, tag);
        ring_wait(tag);
        ring_wait(tag_early);
        if (!ring_result.exists(tag)) fail("ring: request on the third cfg_clk edge after cfg_rst_n was dropped");
        else if (ring_result[tag][1:0] != 2'b11) fail($sformatf("CONTROL reads %08x after cfg_rst_n", ring_result[tag]));
        if (ring_result.exists(tag_early)) fail("ring: request on the second cfg_clk edge after cfg_rst_n was answered");
      end

      // window of frames that met the reset
      #(tx || core ? 150.0 : 40.0);
      now_ns = $realtime;
      mark_window(kind, ta, tb, edge_ns);
      tx_idle_from_ns = 1.0e12;
      tx_idle_to_ns = -1.0;
      reset_open = 1'b0;
      lose_copies = 1'b0;
      rx_in_reset[0] = 1'b0;
      rx_in_reset[1] = 1'b0;
      core_reset_from_ns = 1.0e12;
      core_quiet_from_ns = 1.0e12;
      core_quiet_to_ns = -1.0;

      if (core) begin
        // add ports and release port take their first transfer; counters are 0
        for (int i = 0; i < 105 && !(first_add[0].started && first_add[1].started && reset_light); i++) begin
          @(posedge cfg_clk);
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (!first_add[lane].started) fail($sformatf("add port %0d: frame presented during the core reset never taken", lane));
        end
        if (!reset_light) begin
          seq_command(SEQ_READ, 0, 8'h42, 16'h0, 3'd0);
          seq_command(SEQ_READ, 1, 8'h42, 16'h0, 3'd0);
          check_counters($sformatf("after %s", reset_name(kind)));
        end
        copy_optional_window = 1'b0;
      end

      if (cfg) begin
        // the core runs on the reset values, then the configuration returns
        if (reset_light) begin
          // receive traffic here carries no field that the configuration
          // changes, so only copies are left open while it settles
          alt_regs = null;
          now_ns = $realtime;
          copy_change(std_target());
          copy_optional_window = 1'b1;
          std_config_writes();
          copy_optional_window = core;
          copy_optional_until_ns = $realtime + 900.0;
        end else begin
          repeat (80) @(posedge cfg_clk);
          alt_regs = null;
          copy_optional_window = 1'b1;
          reg_check(R_LINK_W, 32'h0, 32'hFFFF_FFFF, "after cfg_rst_n");
          reg_check(R_QUEUE + 1, 32'h0, 32'h1, "after cfg_rst_n");
          reg_check(R_HORIZON, reg_reset(R_HORIZON), 32'h3FFF_FFFF, "after cfg_rst_n");
          config_under_traffic();
          copy_optional_window = 1'b0;
        end
      end

      if (core) begin
        rx_run[0] = 1'b0;
        rx_run[1] = 1'b0;
        if (rx_was[0]) start_rx(0, rx_profile[0], rx_load[0]);
        if (rx_was[1]) start_rx(1, rx_profile[1], rx_load[1]);
        if (add_was[0]) start_add(0, add_max[0]);
        if (add_was[1]) start_add(1, add_max[1]);
      end
    endtask

    // ========================================================================
    // Test: workload (func25, every port at line rate)
    // ========================================================================

    task automatic test_workload();
      longint figure;
      bit [15:0] s;
      bit [31:0] ns;
      watchdog_ns = 40000.0;
      bring_up(1'b0);
      std_config();
      rel_ready_mode = 0;
      time_ahead(3500, s, ns);
      workload_ts_s = s;
      workload_ts_ns = ns;
      figure_on = 1'b1;
      start_rx(0, P_WORKLOAD, 0.72);
      start_rx(1, P_WORKLOAD, 0.72);
      start_add(0, 1024);
      start_add(1, 1024);
      for (int burst = 0; burst < 3; burst++) begin
        while (tod_distance(tod_s[15:0], tod_ns, workload_ts_s, workload_ts_ns) > 700) @(posedge cfg_clk);
        time_ahead(3000 + 700, s, ns);
        workload_ts_s = s;
        workload_ts_ns = ns;
      end
      drain(8000.0, 1'b1, "workload");
      figure = window_cycles > 0 ? (window_words * 1000) / window_cycles : 0;
      $display("release window: %0d words in %0d cycles", window_words, window_cycles);
      $display("FIGURE release_words_per_kcycle %0d", figure);
      if (window_words < 1000) fail($sformatf("workload: only %0d release words in the figure window", window_words));
      check_counters("workload", 1'b1);
    endtask

    // ========================================================================
    // Test: one-way delay compensation
    // ========================================================================

    task automatic test_compensation();
      bit [63:0] comp;
      ctrl_inject_t none[$];
      tb_frame f;
      rly_regs old_values;
      rly_regs new_values;
      int tag;
      watchdog_ns = 80000.0;
      bring_up(1'b0);
      std_config();
      reg_write(R_LINK_W, 32'h1234_5678);
      reg_write(R_LINK_E, 32'h0ABC_DEF0);
      settle();

      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < 2; port++) begin
          for (int vlan = 0; vlan < 2; vlan++) begin
            for (int lane4 = 0; lane4 < 2; lane4++) begin
              for (int pattern = 0; pattern < 5; pattern++) begin
                case (pattern)
                  0: comp = {$urandom, $urandom};
                  // low part all ones: the carry crosses the word split
                  1: comp = vlan ? {48'($urandom) , 16'hFFF0} : {16'($urandom), 48'hFFFF_FFFF_FF00};
                  2: comp = 64'hFFFF_FFFF_FFFF_FFFF;
                  3: comp = 64'h0;
                  default: comp = vlan ? {48'hFFFF_FFFF_FFFF, 16'h0000} : {16'hFFFF, 48'h0000_0000_0000};
                endcase
                rx_wait_backlog(port, 2);
                f = send_rx_full(port, owd(vlan[0], comp, $urandom_range(160, 64), 4'd1), none, 1'b0, 0,
                                 lane4 ? 4 : 0);
              end
            end
          end
          // left alone: another revision, another inner type, other messages
          f = send_rx(port, owd(1'b0, 64'hFFFF_FFFF_FFFF_FFFF, 96, 4'd2));
          f = send_rx(port, build_plain(MAC_OTHER, 16'h8100, 100, 77));
          f = send_rx(port, iq(nocopy_id(), 80, 0, 4, MAC_OTHER, 8'd3, 1'b0));
          f = send_rx(port, owd(1'b1, 64'h0123_4567_89AB_CDEF, 64, 4'd1));

          // runts around the field: FCS bytes count towards holding it
          if (round == 0) begin
            for (int length = 36; length <= 46; length++) begin
              rx_wait_backlog(port, 2);
              f = send_rx(port, owd(length[0], {$urandom, $urandom}, length, 4'd1));
            end
          end
        end
        drain(20000.0, 1'b0, "compensation");
        // second round with other constants
        reg_write(R_RES_25G, 32'h0123_4567);
        reg_write(R_LINK_W, 32'hFFFF_FFFF);
        reg_write(R_LINK_E, 32'h0000_0001);
        settle();
      end

      // a register write under traffic: each frame sees the old or the new value
      start_rx(0, P_SMALL, 1.0);
      start_rx(1, P_SMALL, 1.0);
      #500.0;
      old_values = regs.clone();
      new_values = regs.clone();
      new_values.write(R_LINK_W, 32'h7777_0001);
      new_values.write(R_LINK_E, 32'h0000_8000);
      alt_regs = new_values;
      #300.0;
      // the model takes the new values only once both writes are done, so
      // every frame meanwhile is held to the old or the new outcome
      ring_put(2'd1, 16'h4000 | 16'(R_LINK_W), 32'h7777_0001, tag);
      ring_put(2'd1, 16'h4000 | 16'(R_LINK_E), 32'h0000_8000, tag);
      ring_wait(tag);
      regs = new_values.clone();
      alt_regs = old_values;
      for (int lane = 0; lane < 2; lane++) begin
        foreach (transit_q[lane][i]) begin
          if (!transit_q[lane][i].has_alt) expect_rx_alt(transit_q[lane][i], new_values, mode_10g);
        end
      end
      repeat (70) @(posedge cfg_clk);
      #300.0;
      alt_regs = null;
      #800.0;
      drain(10000.0, 1'b1, "compensation under a register write");
      register_pair_sweep();
      check_counters("compensation", 1'b1);
      $display("FIGURE owd_frames_checked %0d", owd_out);
    endtask

    // ========================================================================
    // Test: sequence renumbering
    // ========================================================================

    task automatic test_renumber();
      tb_frame f;
      bit [31:0] value;
      bit [47:0] mac;
      int tag_a;
      int tag_b;
      watchdog_ns = 80000.0;
      bring_up(1'b0);
      std_config();

      // commands, and the entries they leave
      seq_command(SEQ_ASSIGN, 0, 0, 16'h0042, 3'd0);
      seq_command(SEQ_READ, 0, 8'h42, 16'h0, 3'd0);
      seq_command(SEQ_ASSIGN, 1, 0, 16'h0042, 3'd0);
      seq_command(SEQ_ASSIGN, 0, 0, 16'h0105, 3'd0);
      seq_command(SEQ_ASSIGN, 0, 0, 16'h0033, 3'd1);
      seq_command(SEQ_READ, 0, 8'h13, 16'h0, 3'd0);
      seq_command(SEQ_READ, 0, 8'h33, 16'h0, 3'd0);
      seq_command(SEQ_READ, 1, 8'h42, 16'h0, 3'd0);

      // one flow, transit and add interleaved, on both lanes; the first frame seeds
      for (int i = 0; i < 12; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          f = send_rx(lane, iq(16'h0042, $urandom_range(200, 64), 0, i % 4 == 3 ? 2 : 0, MAC_A, 8'(10 + 7*i), 1'b0));
          if (i % 2 == 1) f = send_add(lane, iq(16'h0042, $urandom_range(200, 64), 0, 0, MAC_A, 8'(200 + i), i[1]));
          f = send_rx(lane, iq(16'h0042, 96, 0, 1, MAC_OTHER, 8'(i), 1'b0));
        end
        #($urandom_range(400, 50));
      end
      drain(20000.0, 1'b1, "renumber flow");
      seq_command(SEQ_READ, 0, 8'h42, 16'h0, 3'd0);
      seq_command(SEQ_READ, 1, 8'h42, 16'h0, 3'd0);

      // two flows sharing bits 7:0: the unassigned one passes and is counted
      for (int i = 0; i < 6; i++) begin
        f = send_rx(0, iq(16'h0205, 128, 0, 0, MAC_A, 8'(50 + i), 1'b0));
        f = send_add(0, iq(16'h0105, 128, 0, 3, MAC_A, 8'(90 + i), 1'b0));
        f = send_rx(0, iq(16'h0105, 128, 0, 0, MAC_A, 8'(30 + i), 1'b1));
        f = send_add(0, iq(16'h0205, 100, 0, 2, MAC_A, 8'(70 + i), 1'b0));
        #($urandom_range(300, 50));
      end
      drain(20000.0, 1'b1, "renumber aliasing eAxC");
      seq_command(SEQ_READ, 0, 8'h05, 16'h0, 3'd0);

      // one eAxC ID behind two MACs 128 apart: unit A in transit first, then
      // local add joins the flow to unit B
      for (int i = 0; i < 4; i++) f = send_rx(0, iq(16'h0033, 128, 0, 0, MAC_A, 8'(20 + i), 1'b0));
      drain(10000.0, 1'b1, "renumber unit A alone");
      for (int i = 0; i < 8; i++) begin
        f = send_add(0, iq(16'h0033, 160, 0, 0, MAC_B, 8'(140 + i), 1'b0));
        f = send_rx(0, iq(16'h0033, 128, 0, 0, MAC_A, 8'(24 + i), 1'b0));
        f = send_rx(0, iq(16'h0033, 144, 0, 0, MAC_B, 8'(180 + 3*i), 1'b0));
        f = send_rx(0, iq(16'h0013, 112, 0, 0, MAC_A, 8'(i), 1'b0));
        #($urandom_range(300, 50));
      end
      drain(20000.0, 1'b1, "renumber two MACs");
      seq_command(SEQ_READ, 0, 8'h13, 16'h0, 3'd0);
      seq_command(SEQ_READ, 0, 8'h33, 16'h0, 3'd0);

      // seeding at 255 wraps to 0
      seq_command(SEQ_ASSIGN, 1, 0, 16'h00F0, 3'd0);
      f = send_rx(1, iq(16'h00F0, 128, 0, 0, MAC_A, 8'd255, 1'b0));
      for (int i = 0; i < 3; i++) f = send_add(1, iq(16'h00F0, 128, 0, 0, MAC_A, 8'd7, 1'b0));
      f = send_rx(1, owd(1'b0, 64'h1, 80, 4'd1));
      drain(10000.0, 1'b1, "renumber wrap");
      seq_command(SEQ_READ, 1, 8'hF0, 16'h0, 3'd0);

      // FREE, and a command written while another is busy is ignored
      seq_command(SEQ_FREE, 0, 8'h42, 16'h0, 3'd0);
      seq_command(SEQ_READ, 0, 8'h42, 16'h0, 3'd0);
      reg_write(R_SEQ_WDATA, {13'h0, 3'd0, 16'h0055});
      ring_put(2'd1, 16'h4000 | 16'(R_SEQ_CMD), (SEQ_ASSIGN << 12) | (1 << 8), tag_a);
      ring_put(2'd1, 16'h4000 | 16'(R_SEQ_CMD), (SEQ_FREE << 12) | (1 << 8) | 8'h42, tag_b);
      ring_wait(tag_a);
      ring_wait(tag_b);
      seq[1].assign_flow(16'h0055, 3'd0);
      repeat (220) @(posedge cfg_clk);
      seq_command(SEQ_READ, 1, 8'h42, 16'h0, 3'd0);
      seq_command(SEQ_READ, 1, 8'h55, 16'h0, 3'd0);
      for (int i = 0; i < 3; i++) begin
        f = send_rx(0, iq(16'h0042, 100, 0, 0, MAC_A, 8'(i), 1'b0));
        f = send_rx(1, iq(16'h0055, 100, 0, 0, MAC_A, 8'(60 + i), 1'b0));
      end
      drain(10000.0, 1'b1, "renumber after FREE");

      // CLEAR, then renumbering switched off
      seq_command(SEQ_CLEAR, 1, 0, 16'h0, 3'd0);
      seq_command(SEQ_READ, 1, 8'h42, 16'h0, 3'd0);
      seq_command(SEQ_READ, 1, 8'hF0, 16'h0, 3'd0);
      reg_write(R_CONTROL, 32'h1);
      settle();
      for (int i = 0; i < 3; i++) begin
        f = send_rx(0, iq(16'h0105, 100, 0, 0, MAC_A, 8'(i), 1'b0));
        f = send_add(0, iq(16'h0033, 100, 0, 0, MAC_B, 8'(i), 1'b0));
        f = send_rx(1, iq(16'h0055, 100, 0, 0, MAC_A, 8'(i), 1'b0));
      end
      drain(10000.0, 1'b1, "renumber off");
      reg_write(R_CONTROL, 32'h3);
      settle();

      // MAC entries 2 to 7, each the last register written before its
      // frames: the core takes every entry's write on its own
      for (int m = 2; m < MAC_ENTRIES; m++) begin
        mac = MAC_A ^ 48'(m << 8);
        seq_command(SEQ_ASSIGN, 0, 0, 16'h0077, 3'(m));
        reg_write(R_MAC + 2*m, mac[31:0]);
        reg_write(R_MAC + 2*m + 1, {1'b1, 15'h0, mac[47:32]});
        settle();
        f = send_rx(0, iq(16'h0077, 96, 0, 0, mac, 8'd40, 1'b0));
        f = send_rx(0, iq(16'h0077, 96, 0, 2, mac, 8'd90, 1'b1));
      end
      drain(10000.0, 1'b1, "renumber on MAC entries 2 to 7");

      // a core reset clears the entry that the last frame renumbered
      seq_command(SEQ_ASSIGN, 1, 0, 16'h0066, 3'd0);
      f = send_rx(1, iq(16'h0066, 96, 0, 0, MAC_A, 8'd60, 1'b0));
      f = send_rx(1, iq(16'h0066, 96, 0, 0, MAC_A, 8'd80, 1'b0));
      drain(10000.0, 1'b1, "renumber before a core reset");
      do_reset(K_CORE, 1000.0);
      f = send_rx(1, iq(16'h0066, 96, 0, 0, MAC_A, 8'd100, 1'b0));
      f = send_rx(1, iq(16'h0066, 96, 0, 0, MAC_A, 8'd120, 1'b0));
      drain(10000.0, 1'b1, "renumber after a core reset");
      renumber_runts();
      check_counters("renumber", 1'b1);
      $display("FIGURE renumbered_frames %0d", renumbered);
    endtask

    // ========================================================================
    // Test: release timing, order, wrap and horizon
    // ========================================================================

    task automatic test_release();
      tb_frame f;
      bit [15:0] s;
      bit [31:0] ns;
      longint words_before;
      longint cycles_before;
      watchdog_ns = 60000.0;

      // 16-bit seconds wrap about 8 us into the run
      tod_s = 48'h0000_0001_FFFF;
      tod_ns = 32'd999_992_000;
      bring_up(1'b0);
      std_config();

      // both sides of the wrap, sent before it
      s = 16'hFFFF;
      ns = 32'd999_999_300;
      f = send_rx(0, iq_at(copy_id(4), 200, s, ns, 0, MAC_OTHER, 8'd1, 1'b0));
      f = send_rx(1, iq_at(copy_id(5), 200, 16'h0000, 32'd400, 0, MAC_OTHER, 8'd2, 1'b0));
      f = send_rx(0, iq_at(copy_id(6), 120, 16'h0000, 32'd1_200, 2, MAC_OTHER, 8'd3, 1'b0));
      // one held back by rel_ready across the wrap
      f = send_rx(1, iq_at(copy_id(7), 160, 16'hFFFF, 32'd999_999_700, 0, MAC_OTHER, 8'd4, 1'b0));
      while (tod_distance(tod_s[15:0], tod_ns, 16'hFFFF, 32'd999_999_600) > 0) @(posedge core_clk_out);
      rel_ready_mode = 2;
      while (tod_distance(tod_s[15:0], tod_ns, 16'h0000, 32'd600) > 0) @(posedge core_clk_out);
      rel_ready_mode = 0;
      drain(5000.0, 1'b1, "release across the seconds wrap");

      // due on an idle port with rel_ready high: 4 to 24 cycles
      for (int i = 0; i < 4; i++) begin
        f = send_rx(i % 2, iq(copy_id(1 + i % 3), $urandom_range(300, 64), 800, i % 2 ? 2 : 0, MAC_OTHER, 8'(i), i[1]));
        #1150.0;
      end

      // backpressure
      rel_ready_mode = 1;
      rel_ready_percent = 40;
      for (int i = 0; i < 8; i++) f = send_rx(i % 2, iq(copy_id(i), $urandom_range(500, 64), 1200, 0, MAC_OTHER, 8'(i), 1'b0));
      drain(8000.0, 1'b1, "release with backpressure");
      rel_ready_mode = 0;

      // two chains of one queue; the port is held by another frame meanwhile
      rel_ready_mode = 2;
      f = send_rx(0, iq(copy_id(7), 400, -200, 0, MAC_OTHER, 8'd1, 1'b0));
      #600.0;
      f = send_rx(1, iq(copy_id(3), 200, -100, 0, MAC_OTHER, 8'd2, 1'b0));
      #300.0;
      f = send_rx(0, iq(copy_id(3), 200, -500, 0, MAC_OTHER, 8'd3, 1'b0));
      time_ahead(-50, s, ns);
      f = send_rx(1, iq_at(copy_id(3), 160, s, ns, 2, MAC_OTHER, 8'd4, 1'b0));
      f = send_rx(0, iq_at(copy_id(3), 176, s, ns, 2, MAC_OTHER, 8'd5, 1'b0));
      #600.0;
      rel_ready_mode = 0;
      drain(5000.0, 1'b1, "release chain order");

      // The port is held on a whole 64-byte frame, so the reader is idle
      // when the next frame falls due in another queue. It leaves next,
      // unless a frame with an earlier time reaches the other chain of its
      // queue first.
      rel_ready_mode = 2;
      f = send_rx(0, iq(copy_id(2), 64, -100, 0, MAC_OTHER, 8'd1, 1'b0));
      #400.0;
      f = send_rx(1, iq(copy_id(5), 200, -100, 0, MAC_OTHER, 8'd2, 1'b0));
      #400.0;
      rel_ready_mode = 0;
      drain(5000.0, 1'b1, "release held on a whole frame");
      rel_ready_mode = 2;
      f = send_rx(0, iq(copy_id(2), 64, -100, 0, MAC_OTHER, 8'd3, 1'b0));
      #400.0;
      f = send_rx(1, iq(copy_id(6), 200, -200, 0, MAC_OTHER, 8'd4, 1'b0));
      time_ahead(-300, s, ns);
      #400.0;
      f = send_rx(0, iq_at(copy_id(6), 120, s, ns, 2, MAC_OTHER, 8'd5, 1'b0));
      #400.0;
      rel_ready_mode = 0;
      drain(5000.0, 1'b1, "release held, earlier frame behind");

      // copy horizon
      reg_write(R_HORIZON, 32'd4000);
      settle();
      f = send_rx(0, iq(copy_id(0), 100, 10000, 0, MAC_OTHER, 8'd1, 1'b0));
      f = send_rx(1, iq(copy_id(0), 100, 6000, 0, MAC_OTHER, 8'd2, 1'b0));
      f = send_rx(0, iq(copy_id(0), 100, 2000, 0, MAC_OTHER, 8'd3, 1'b0));
      f = send_rx(1, iq(copy_id(1), 100, -3000, 2, MAC_OTHER, 8'd4, 1'b0));
      drain(5000.0, 1'b1, "release horizon");
      reg_write(R_HORIZON, reg_reset(R_HORIZON));
      settle();

      // Due 64-byte frames leave one word a cycle. The first and last
      // bursts stream as the frames fall due, in one queue whose chains
      // alternate by transmit time and in one queue with equal times. The
      // others are held by rel_ready until every frame has been due for
      // long: one queue with alternating chains, every queue, and one queue
      // with equal times.
      for (int burst = 0; burst < 5; burst++) begin
        time_ahead(1500, s, ns);
        if (burst > 0 && burst < 4) rel_ready_mode = 2;
        for (int i = 0; i < 40; i++) begin
          bit [31:0] at;
          at = burst >= 3 ? ns : ns + 32'(i);
          f = send_rx(i % 2, iq_at(copy_id(burst == 2 ? i % QUEUES : 6 - burst), 64, s, at, 0, MAC_OTHER, 8'(i), 1'b0));
        end
        if (burst > 0 && burst < 4) begin
          while (tod_distance(tod_s[15:0], tod_ns, s, ns + 32'd140) > 0) @(posedge core_clk_out);
          rel_ready_mode = 0;
        end
        words_before = window_words;
        cycles_before = window_cycles;
        figure_on = 1'b1;
        drain(5000.0, 1'b1, "release of 64-byte frames");
        figure_on = 1'b0;
        if (window_words - words_before != 160 || window_cycles - cycles_before != 160) begin
          fail($sformatf("release: 40 due 64-byte frames (burst %0d) took %0d cycles for %0d words (160 each)", burst,
                         window_cycles - cycles_before, window_words - words_before));
        end
      end
      check_free_rows("release");
      check_counters("release", 1'b1);
      $display("FIGURE release_wait_min_cycles %0d", rel_wait_min);
      $display("FIGURE release_wait_max_cycles %0d", rel_wait_max);
    endtask

    // ========================================================================
    // Test: release buffer pool
    // ========================================================================

    task automatic test_pool();
      tb_frame f;
      bit [15:0] s;
      bit [31:0] ns;
      watchdog_ns = 60000.0;
      bring_up(1'b0);
      std_config();

      // back-to-back 2048 and 1500 byte frames into one queue, released on time
      for (int i = 0; i < 4; i++) begin
        f = send_rx(0, iq(copy_id(2), i % 2 ? 1500 : 2048, 1000 + 700 * i, 0, MAC_OTHER, 8'(i), 1'b0));
      end
      drain(10000.0, 1'b1, "pool large frames");
      if (counts[C_COPY_DROP_ROW] != 0 || counts[C_COPY_DROP_ERR] != 0 || counts[C_COPY_DROP_HOR] != 0) begin
        fail("pool: model counted drops for the large frames");
      end
      check_counters("pool large frames", 1'b1);

      // both lanes copying into one queue at once
      time_ahead(3000, s, ns);
      for (int i = 0; i < 3; i++) begin
        f = send_rx(0, iq_at(copy_id(4), 1500, s, ns + 32'(100 * i), 0, MAC_OTHER, 8'(i), 1'b0));
        f = send_rx(1, iq_at(copy_id(4), 1496, s, ns + 32'(100 * i + 50), 2, MAC_OTHER, 8'(i), 1'b1));
      end
      drain(10000.0, 1'b1, "pool shared queue");

      // run out of rows: 15 frames of 17 rows fit, the 16th does not, and a
      // 64-byte frame takes the last row
      time_ahead(7800, s, ns);
      for (int i = 0; i < 14; i++) begin
        f = send_rx(i % 2, iq_at(copy_id(5 + i % 2), 2048, s, ns + 32'(i), 0, MAC_OTHER, 8'(i), 1'b0));
      end
      while (rx_backlog(0) > 0 || rx_backlog(1) > 0) @(posedge cfg_clk);
      #300.0;
      f = send_rx(0, iq_at(copy_id(5), 2048, s, ns + 32'd20, 0, MAC_OTHER, 8'd20, 1'b0));
      f = send_rx(0, iq_at(copy_id(5), 2048, s, ns + 32'd21, 0, MAC_OTHER, 8'd21, 1'b0));
      f = send_rx(0, iq_at(copy_id(6), 64, s, ns + 32'd22, 0, MAC_OTHER, 8'd22, 1'b0));
      while (rx_backlog(0) > 0) @(posedge cfg_clk);
      #300.0;
      if (rows_free != 0 || counts[C_COPY_DROP_ROW] != 1) fail("pool: model did not fill the rows as planned");
      check_free_rows("pool full");
      drain(10000.0, 1'b1, "pool full");
      check_free_rows("pool emptied");

      // recovery
      for (int i = 0; i < 3; i++) f = send_rx(i % 2, iq(copy_id(5), 2048, 1500, 0, MAC_OTHER, 8'(i), 1'b0));
      drain(10000.0, 1'b1, "pool recovery");
      check_free_rows("pool after recovery");
      check_counters("pool", 1'b1);
      $display("FIGURE rows_used_max %0d", rows_used_max);
      hold_drain();
    endtask

    // ========================================================================
    // Test: receive and add errors
    // ========================================================================

    task automatic test_errors();
      tb_frame f;
      bytes_t frame;
      ctrl_inject_t inject[$];
      ctrl_inject_t none[$];
      ctrl_inject_t one;
      int last;
      int runt_lengths[$] = '{1, 2, 3, 4, 5, 9, 17, 23};
      watchdog_ns = 60000.0;
      bring_up(1'b0);
      std_config();

      for (int port = 0; port < 2; port++) begin
        // bad FCS, on a frame that would be copied and on one that would not
        frame = iq(copy_id(5), 300, 800, 0, MAC_OTHER, 8'd1, 1'b0);
        last = frame.size() - 1;
        frame[last] = frame[last] ^ 8'h40;
        f = send_rx(port, frame);
        frame = plain(200);
        last = frame.size() - 3;
        frame[last] = frame[last] ^ 8'h01;
        f = send_rx(port, frame);
        f = send_rx(port, iq(copy_id(5), 300, 900, 0, MAC_OTHER, 8'd2, 1'b0));

        // oversize: cut at 2048 bytes
        f = send_rx(port, iq(copy_id(6), 2100, 900, 0, MAC_OTHER, 8'd3, 1'b0));
        f = send_rx(port, plain(3000));
        f = send_rx(port, iq(copy_id(6), 2048, 1500, 2, MAC_OTHER, 8'd4, 1'b0));

        // runts
        f = send_rx(port, iq(copy_id(7), 60, 900, 0, MAC_OTHER, 8'd5, 1'b0));
        f = send_rx(port, plain(40));
        f = send_rx(port, plain(63));
        f = send_rx(port, owd(1'b0, 64'h55, 34, 4'd1));

        // control characters inside a frame
        inject.delete();
        one.position = 100;
        one.value = CH_ERROR;
        inject.push_back(one);
        f = send_rx_full(port, iq(copy_id(5), 300, 900, 0, MAC_OTHER, 8'd6, 1'b0), inject, 1'b0, 0, -1);
        inject.delete();
        one.position = 70;
        one.value = CH_IDLE;
        inject.push_back(one);
        one.position = 201;
        one.value = 8'h9C;
        inject.push_back(one);
        f = send_rx_full(port, plain(260), inject, 1'b0, 0, -1);

        // /S/ before /T/ ends the open frame; the next one is whole
        frame = plain(400);
        frame = frame[0:199];
        f = send_rx_full(port, frame, none, 1'b1, 0, -1);
        f = send_rx(port, iq(copy_id(5), 200, 1200, 0, MAC_OTHER, 8'd7, 1'b0));
        f = send_rx(port, plain(64));

        // Both start lanes: /S/ cutting the open frame with the next start
        // in lane 0 or 4, oversize frames whose /T/ falls in the word of the
        // cut, and runts down to a single byte.
        for (int lane = 0; lane <= 4; lane += 4) begin
          for (int length = 96; length <= 100; length += 4) begin
            frame = plain(400);
            frame = frame[0:length-1];
            f = send_rx_full(port, frame, none, 1'b1, 0, lane);
            f = send_rx(port, plain(72));
          end
          for (int length = 2049; length <= 2051; length++) f = send_rx_full(port, plain(length), none, 1'b0, 0, lane);
          foreach (runt_lengths[k]) begin
            frame = plain(64);
            frame = frame[0:runt_lengths[k]-1];
            f = send_rx_full(port, frame, none, 1'b0, 0, lane);
          end
          f = send_rx(port, plain(64));
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        f = send_add(lane, iq(nocopy_id(), 200, 0, 0, MAC_OTHER, 8'd1, 1'b0));
        // valid drops inside the frame
        f = send_add_full(lane, iq(nocopy_id(), 300, 0, 0, MAC_OTHER, 8'd2, 1'b0), 5, 1, -1, 0);
        f = send_add(lane, iq(nocopy_id(), 120, 0, 0, MAC_OTHER, 8'd3, 1'b0));
        // sop inside a frame
        f = send_add_full(lane, iq(nocopy_id(), 400, 0, 0, MAC_OTHER, 8'd4, 1'b0), -1, 0, 6, 0);
        f = send_add(lane, iq(nocopy_id(), 180, 0, 0, MAC_OTHER, 8'd5, 1'b0));
        // length rules
        f = send_add(lane, plain(40));
        f = send_add(lane, plain(2100));
        f = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd6, 1'b0));
        f = send_add(lane, plain(64));
      end
      drain(20000.0, 1'b1, "errors");

      // valid drops after the first word of an add frame that waits for
      // the transit frame on its lane
      for (int lane = 0; lane < 2; lane++) begin
        f = send_rx(lane, plain(1500));
        wait_frame(f, 1'b0);
        #200.0;
        f = send_add_full(lane, iq(nocopy_id(), 300, 0, 0, MAC_OTHER, 8'd8, 1'b0), 1, 3, -1, 0);
        f = send_add(lane, plain(100));
      end
      drain(10000.0, 1'b1, "add abort behind transit");
      check_counters("errors", 1'b1);
      $display("FIGURE rx_bad_frames %0d", counts[C_RX_BAD_W] + counts[C_RX_BAD_E]);
      hold_random();
      hold_guard();
    endtask

    // ========================================================================
    // Test: register ring and registers
    // ========================================================================

    // read value that the model gives a register, and the bits compared
    function automatic bit [31:0] read_want(int offset, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      case (reg_access(offset))
        ACC_RW: begin
          mask = reg_mask(offset);
          return regs.value[offset];
        end
        ACC_RO: begin
          if (offset == R_ID) return ID_VALUE;
          if (offset == R_STATUS) return {15'h0, 9'(rows_free), 7'h0, mode_10g};
          if (offset >= R_COUNTERS && offset < R_COUNTERS + COUNTERS) return counts[offset - R_COUNTERS];
          return 32'h0;
        end
        default: return 32'h0;
      endcase
    endfunction

    // every register but SEQ_CMD written back to back, then all read
    task automatic write_read_all(string where);
      int offsets[$];
      bit [31:0] values[$];
      bit [31:0] want;
      bit [31:0] mask;
      for (int i = 0; i < 256; i++) begin
        if (i != R_SEQ_CMD) begin
          offsets.push_back(i);
          values.push_back($urandom);
        end
      end
      reg_write_burst(offsets, values);
      offsets.delete();
      for (int i = 0; i < 256; i++) offsets.push_back(i);
      reg_read_burst(offsets, values);
      foreach (offsets[k]) begin
        want = read_want(offsets[k], mask);
        if ((values[k] & mask) != (want & mask)) begin
          fail($sformatf("%s: register %02x reads %08x, expected %08x (mask %08x)", where, offsets[k], values[k],
                         want, mask));
        end
      end
    endtask

    // core_clk_out period over 20 cycles
    task automatic check_clock_out(real want_ns, string where);
      real t0;
      real period;
      @(posedge core_clk_out);
      t0 = $realtime;
      repeat (20) @(posedge core_clk_out);
      period = ($realtime - t0) / 20.0;
      now_ns = $realtime;
      if (period < 0.99 * want_ns || period > 1.01 * want_ns) begin
        fail($sformatf("%s: core_clk_out period %0.3f ns, expected %0.3f ns", where, period, want_ns));
      end
    endtask

    // core ports quiet and transmit ports idle from ta for the reset length
    function automatic void reset_checks_from(real ta);
      core_reset_from_ns = ta;
      core_quiet_from_ns = ta + 10.0 * period_25g_ns;
      core_quiet_to_ns = 1.0e12;
      tx_idle_from_ns = ta + 6.0 * port_period_ns;
      tx_idle_to_ns = ta + 1000.0;
    endfunction

    function automatic void reset_checks_off();
      core_reset_from_ns = 1.0e12;
      core_quiet_from_ns = 1.0e12;
      core_quiet_to_ns = -1.0;
      tx_idle_from_ns = 1.0e12;
      tx_idle_to_ns = -1.0;
    endfunction

    // Shift mode with scan_en low: the ring runs on scan_clk, then every
    // domain is reset and the relay works normally again.
    task automatic shift_mode();
      real ta;
      int tries;
      int order[$];
      int words_before;
      tb_frame f;

      // entry under reset
      scan_noise = 1'b0;
      set_scan_shift(1'b0, 16'h0);
      words_before = ring_words_checked;
      ta = $realtime;
      now_ns = ta;
      set_all_resets(1'b0);
      reset_checks_from(ta);
      #1100.0;

      // scan_mode rises at a falling edge of core_clk_out with cfg_clk and
      // scan_clk stopped low, so no clock root sees a short phase
      cfg_stop = 1'b1;
      @(negedge cfg_clk);
      @(negedge core_clk_out);
      core_quiet_to_ns = $realtime;
      set_scan(1'b1);
      scan_run = 1'b1;
      now_ns = $realtime;
      $display("shift: scan_mode 1 at %0.1f ns", now_ns);
      reset_checks_off();
      check_clock_out(10.0, "shift mode");

      // ring on scan_clk alone, from reset values
      set_all_resets(1'b1);
      regs.reset();
      model_reset_core();
      repeat (100) @(posedge ring_clk);
      check_reset_window("shift mode");
      ring_mix(120);
      write_read_all("shift mode");

      // cfg_clk at another period has no effect
      cfg_half_ns = 3.5;
      cfg_stop = 1'b0;
      ring_mix(60);
      write_read_all("shift mode, cfg_clk at 7 ns");
      $display("FIGURE shift_ring_words_checked %0d", ring_words_checked - words_before);

      // chains shifted from scan_in to scan_out; the port monitors rest
      // until every domain has been reset again
      tx_check_on = 1'b0;
      rel_check_on = 1'b0;
      ring_check_on = 1'b0;
      scan_shift_check();

      // Resets go low while still in shift mode and stay low for the minimum
      // length after scan_mode falls, since shift mode leaves no defined state.
      cfg_half_ns = 5.0;
      set_all_resets(1'b0);
      repeat (4) @(posedge scan_clk);
      scan_run = 1'b0;
      @(negedge scan_clk);

      // a falling edge of syn_clk_25g with syn_clk_10g and cfg_clk low
      tries = 0;
      do begin
        @(negedge syn_clk_25g);
        tries++;
      end while ((syn_clk_10g || cfg_clk) && tries < 1000);
      set_scan(1'b0);
      ta = $realtime;
      now_ns = ta;
      $display("shift: scan_mode 0 at %0.1f ns", now_ns);
      reset_checks_from(ta);
      #1100.0;

      order = '{K_RXW, K_RXE, K_TX, K_CFG, K_CORE};
      order.shuffle();
      foreach (order[i]) begin
        #($urandom_range(20000, 0) / 1000.0);
        if (order[i] == K_CORE) core_quiet_to_ns = $realtime;
        set_reset(order[i], 1'b1);
      end
      regs.reset();
      model_reset_core();
      now_ns = $realtime;
      reset_checks_off();
      ring_check_on = 1'b1;
      rel_check_on = 1'b1;
      tx_check_on = 1'b1;

      // normal operation again
      repeat (30) @(posedge cfg_clk);
      check_core_period(1'b0, "after shift mode");
      reg_check(R_CONTROL, reg_reset(R_CONTROL), 32'h3, "after shift mode");
      std_config();
      for (int port = 0; port < 2; port++) begin
        f = send_rx(port, iq(copy_id(5 + port), 240, 900, 0, MAC_OTHER, 8'd7, 1'b0));
        f = send_rx(port, owd(1'b1, 64'h1234, 120, 4'd1));
        f = send_rx(port, iq(nocopy_id(), 400, 0, 2, MAC_OTHER, 8'd8, 1'b1));
        f = send_add(port, iq(16'h0407, 180, 0, 0, MAC_OTHER, 8'd9, 1'b0));
      end
      drain(10000.0, 1'b1, "after shift mode");
      check_counters("after shift mode", 1'b1);
    endtask

    // Every scan_out bit must return its scan_in bit while scan_en is high,
    // after the flip-flops of its chain and inverted or not. Length and
    // polarity belong to the netlist (none on the RTL, up to SCAN_CHAIN_MAX
    // after scan insertion), so each chain is searched for them. The shift
    // stops once every chain has returned 64 random bits in a row.
    task automatic scan_shift_check();
      localparam int WINDOW = 64;
      bit [15:0] sent[$];
      bit [15:0] seen[$];
      bit        found[16];
      int        length[16];
      int        left;
      int        last;
      bit [15:0] word;
      bit        match;

      left = 16;
      foreach (found[i]) found[i] = 1'b0;
      for (int n = 0; n < SCAN_CHAIN_MAX + WINDOW && left > 0; n++) begin
        // scan_in changes after the falling edge, scan_out is read before the rising one
        @(negedge scan_clk);
        #1.0;
        word = 16'($urandom);
        set_scan_shift(1'b1, word);
        sent.push_back(word);
        #3.0;
        seen.push_back(scan_out);
        if ((n + 1) % WINDOW != 0) continue;

        // delay d and polarity of each chain still unmatched
        last = n;
        for (int i = 0; i < 16; i++) begin
          for (int d = 0; d + WINDOW <= last + 1 && !found[i]; d++) begin
            for (int inv = 0; inv < 2 && !found[i]; inv++) begin
              match = 1'b1;
              for (int k = last - WINDOW + 1; k <= last && match; k++) begin
                if (seen[k][i] !== (sent[k - d][i] ^ inv[0])) match = 1'b0;
              end
              if (match) begin
                found[i] = 1'b1;
                length[i] = d;
                left--;
              end
            end
          end
        end
      end
      set_scan_shift(1'b0, 16'h0);
      now_ns = $realtime;
      for (int i = 0; i < 16; i++) begin
        if (!found[i]) fail($sformatf("scan_out[%0d] did not return scan_in[%0d] within %0d shift cycles", i, i,
                                      SCAN_CHAIN_MAX));
      end
      if (left == 0) begin
        last = 0;
        foreach (length[i]) if (length[i] > last) last = length[i];
        $display("shift: 16 chains return scan_in, longest %0d flip-flops", last);
      end
    endtask

    // reset values of the whole window, once the counters have been mirrored
    task automatic check_reset_window(string where);
      int offsets[$];
      bit [31:0] values[$];
      bit [31:0] want;
      bit [31:0] mask;
      for (int i = 0; i < 256; i++) offsets.push_back(i);
      reg_read_burst(offsets, values);
      for (int i = 0; i < 256; i++) begin
        want = reg_access(i) == ACC_NONE || reg_access(i) == ACC_WO ? 32'h0 : reg_reset(i);
        mask = reg_access(i) == ACC_RW ? reg_mask(i) : 32'hFFFF_FFFF;
        if (i == R_STATUS) want = 32'h0001_0000;
        if ((values[i] & mask) != (want & mask)) begin
          fail($sformatf("%s: register %02x reads %08x after reset, expected %08x", where, i, values[i], want));
        end
      end
    endtask

    // pass-through: other addresses, responses, invalid cycles, back to back
    task automatic ring_mix(int count);
      int tag;
      tag = 0;
      for (int i = 0; i < count; i++) begin
        int pick;
        pick = $urandom_range(9, 0);
        case (pick)
          0, 1: ring_put(2'($urandom_range(1, 0)), {8'($urandom_range(255, 0)) ^ 8'h40 | 8'h01, 8'($urandom)}, $urandom, tag);
          2:    ring_put(2'($urandom_range(3, 2)), {8'h40, 8'($urandom)}, $urandom, tag);
          3:    ring_put(2'($urandom_range(3, 2)), 16'($urandom), $urandom, tag);
          4, 5: ring_junk($urandom_range(3, 1));
          6, 7: ring_put(2'd0, {8'h40, 8'($urandom)}, $urandom, tag);
          default: ring_put(2'd1, {8'h40, 8'h70 + 8'($urandom_range(143, 0))}, $urandom, tag);
        endcase
      end
      if (tag != 0) ring_wait(tag);
      repeat (10) @(posedge ring_clk);
    endtask

    task automatic test_registers();
      int offsets[$];
      bit [31:0] values[$];
      bit [31:0] pattern[256];
      bit [31:0] want;
      bit [31:0] mask;
      int tag;
      tb_frame f;
      bytes_t frame;
      watchdog_ns = 100000.0;
      bring_up(1'b0);
      scan_noise = 1'b1;

      repeat (70) @(posedge cfg_clk);
      check_reset_window("registers");
      ring_mix(160);

      // access types: write two patterns everywhere and read back
      for (int round = 0; round < 2; round++) begin
        offsets.delete();
        values.delete();
        // every address first, then the read-write ones with the bits inverted
        for (int i = 0; i < 256; i++) begin
          pattern[i] = round == 0 ? $urandom : ~pattern[i];
          if (i == R_SEQ_CMD) pattern[i] = {16'h0, 2'b00, 2'(SEQ_READ), 3'b000, 1'b0, 8'($urandom)};
          if (round == 0 || reg_access(i) == ACC_RW) begin
            offsets.push_back(i);
            values.push_back(pattern[i]);
          end
        end
        reg_write_burst(offsets, values);
        repeat (30) @(posedge cfg_clk);
        reg_read_burst(offsets, values);
        for (int k = 0; k < offsets.size(); k++) begin
          int i;
          i = offsets[k];
          case (reg_access(i))
            ACC_RW: begin
              want = pattern[i];
              mask = reg_mask(i);
            end
            ACC_RO: begin
              want = i == R_ID ? ID_VALUE : (i == R_STATUS ? 32'h0001_0000 : (i == R_SEQ_STATUS ? 32'h2 : 32'h0));
              mask = 32'hFFFF_FFFF;
            end
            default: begin
              want = 32'h0;
              mask = 32'hFFFF_FFFF;
            end
          endcase
          if ((values[k] & mask) != (want & mask)) begin
            fail($sformatf("register %02x reads %08x after writing %08x, expected %08x (mask %08x)",
                           i, values[k], pattern[i], want, mask));
          end
        end
      end

      // counters through the ring
      regs.reset();
      offsets.delete();
      values.delete();
      for (int i = 0; i < 256; i++) begin
        if (reg_access(i) == ACC_RW) begin
          offsets.push_back(i);
          values.push_back(reg_reset(i));
        end
      end
      reg_write_burst(offsets, values);
      std_config();

      // queues 8 to 23 do not exist: their registers read 0, and a match
      // written there copies nothing
      offsets.delete();
      values.delete();
      for (int q = QUEUES; q < 24; q++) begin
        offsets.push_back(R_QUEUE + 2*q);
        values.push_back({16'hFFFF, 16'h9A5C});
        offsets.push_back(R_QUEUE + 2*q + 1);
        values.push_back(32'h1);
      end
      reg_write_burst(offsets, values);
      settle();
      reg_read_burst(offsets, values);
      foreach (values[k]) begin
        if (values[k] != 32'h0) fail($sformatf("register %02x of a missing queue reads %08x", offsets[k], values[k]));
      end
      for (int port = 0; port < 2; port++) begin
        f = send_rx(port, iq(16'h9A5C, 180, 700, port * 2, MAC_OTHER, 8'd9, 1'b0));
      end

      seq_command(SEQ_ASSIGN, 0, 0, 16'h0105, 3'd0);
      seq_command(SEQ_ASSIGN, 1, 0, 16'h0205, 3'd0);
      for (int port = 0; port < 2; port++) begin
        f = send_rx(port, iq(copy_id(1), 200, 800, 0, MAC_OTHER, 8'd1, 1'b0));
        f = send_rx(port, iq(copy_id(2), 300, 900, 2, MAC_OTHER, 8'd2, 1'b0));
        f = send_rx(port, iq(16'h0205 + 16'(port), 100, 0, 0, MAC_A, 8'd3, 1'b0));
        f = send_rx(port, owd(1'b0, 64'h99, 90, 4'd1));
        frame = iq(copy_id(3), 150, 800, 0, MAC_OTHER, 8'd4, 1'b0);
        frame[20] ^= 8'h08;
        f = send_rx(port, frame);
        f = send_rx(port, plain(50));
        f = send_add(port, iq(16'h0305, 200, 0, 0, MAC_A, 8'd5, 1'b0));
        f = send_add_full(port, plain(200), 3, 2, -1, 0);
      end
      reg_write(R_HORIZON, 32'd2000);
      settle();
      f = send_rx(0, iq(copy_id(4), 100, 8000, 0, MAC_OTHER, 8'd6, 1'b0));
      drain(10000.0, 1'b1, "registers traffic");
      reg_write(R_HORIZON, reg_reset(R_HORIZON));
      check_counters("registers", 1'b1);
      check_free_rows("registers");

      // counters are read-only
      for (int i = 0; i < COUNTERS; i++) reg_write(R_COUNTERS + i, 32'hFFFF_FFFF);
      check_counters("registers after writes to counters");

      shift_mode();
      $display("FIGURE ring_words_checked %0d", ring_words_checked);
    endtask

    // ========================================================================
    // Test: func10
    // ========================================================================

    task automatic test_rate10();
      bit [31:0] status;
      watchdog_ns = 60000.0;
      bring_up(1'b1);
      std_config();
      check_free_rows("rate10");
      start_rx(0, P_MIX, 0.8);
      start_rx(1, P_MIX, 0.8);
      start_add(0, 600);
      start_add(1, 600);
      #9000.0;
      drain(12000.0, 1'b1, "rate10");
      check_counters("rate10", 1'b1);

      // a core reset at 10G: the switch runs from syn_clk_25g meanwhile and
      // settles on syn_clk_10g again after it
      fork
        do_reset(K_CORE, 1000.0);
        begin
          #300.0;
          check_core_period(1'b0, "during a core reset at 10G");
        end
      join
      check_core_period(1'b1, "after a core reset at 10G");
      start_rx(0, P_MIX, 0.8);
      start_rx(1, P_MIX, 0.8);
      #2000.0;
      drain(12000.0, 1'b1, "rate10 after a core reset");
      check_counters("rate10 after a core reset", 1'b1);
      $display("FIGURE core_period_10g_ps %0d", core_period_seen_ps);
    endtask

    // ========================================================================
    // Test: mode switches under traffic
    // ========================================================================

    task automatic pause_and_drain(string where);
      real start_ns;
      rx_run[0] = 1'b0;
      rx_run[1] = 1'b0;
      add_run[0] = 1'b0;
      add_run[1] = 1'b0;
      @(posedge core_clk_out);
      add_cancel_waiting(0);
      add_cancel_waiting(1);
      start_ns = $realtime;
      while ((streams_busy() || pending_frames(1'b1) > 0) && $realtime - start_ns < 8000.0) @(posedge cfg_clk);
      if (pending_frames(1'b1) > 0) fail($sformatf("%s: frames still expected before the port clock change", where));
      if (verbose) $display("drain before the port clock change: %0.1f ns", $realtime - start_ns);
      repeat (3) @(posedge tx_clk);
    endtask

    task automatic resume_traffic();
      add_idle[0] = 2.0;
      add_idle[1] = 2.0;
      start_rx(0, P_SMALL, 0.55);
      start_rx(1, P_SMALL, 0.55);
      small_max = mode_10g ? 200 : 400;
      start_add(0, small_max);
      start_add(1, small_max);
    endtask

    // An untagged and then a tagged delay measurement frame on each port,
    // with the switch that follows placed near the words of the tagged
    // frame's compensation field. The split field may take either residence
    // value, never a mix of the two.
    task automatic owd_pair(int step);
      tb_frame f;
      tb_frame behind;
      for (int port = 0; port < 2; port++) begin
        f = send_rx(port, owd(1'b0, {$urandom, $urandom}, 64, 4'd1));
        f = send_rx(port, owd(1'b1, {$urandom, $urandom}, 96, 4'd1));
        if (port == step % 2) behind = f;
      end
      wait_frame(behind, 1'b0);
      #(real'(step % 5) * port_period_ns);
    endtask

    // core_clk_sel at a random phase of both synthesizer clocks
    task automatic switch_core(bit ten_g);
      #($urandom_range(6400, 0) / 1000.0);
      switch_core_now(ten_g);
      mode_switches++;
    endtask

    task automatic switch_core_now(bit ten_g);
      now_ns = $realtime;
      for (int lane = 0; lane < 2; lane++) begin
        foreach (transit_q[lane][i]) begin
          if (!transit_q[lane][i].has_alt && !transit_q[lane][i].done) expect_rx_alt(transit_q[lane][i], regs, ten_g);
        end
      end
      alt_mode = mode_10g;
      alt_until_ns = $realtime + 400.0;
      set_select(ten_g);
      mode_10g = ten_g;
      switch_cfg_cycle = cfg_cycle;
      $display("switch: core_clk_sel to %0d at %0.3f ns", ten_g, $realtime);
    endtask

    // STATUS.MODE_10G follows the switch. STATUS is a mirror, read once 60
    // cfg_clk cycles have passed: the switch ends within 12 ns and the
    // mirror refreshes within 40 cycles.
    task automatic check_mode(string where);
      bit [31:0] status;
      while (cfg_cycle < switch_cfg_cycle + 60) @(posedge cfg_clk);
      mode_reads++;
      reg_read(R_STATUS, status);
      if (status[0] != mode_10g) fail($sformatf("%s: STATUS.MODE_10G reads %0d", where, status[0]));
    endtask

    // The switch to 10G stops core_clk_out from the last syn_clk_25g rising
    // edge that samples core_clk_sel until the second syn_clk_10g rising edge
    // after the 25G side has stopped. When a syn_clk_10g edge follows that
    // 25G edge by x < 427 ps, the stop lasts x + 4264 ps, and two receive
    // words written 6.4 ns apart, the first within x after the 25G edge,
    // reach the core in consecutive cycles. A tagged delay frame is started
    // so that the word ending the held part of its compensation field is
    // written there. The front end's latency from the start word to that
    // write is not known here, so three values are tried on each port.
    // The search gives the receive edge for the start, in cycles ahead.
    function automatic int split_plan(int port, int latency, output real start_ns, output real stop_ns);
      real rx_period;
      real p25;
      real p10;
      real write_ns;
      real ten_ns;
      real gap;
      rx_period = rx_period_ps[port] * (1.0 + rx_ppm[port] * 1.0e-6) / 1000.0;
      p25 = 2.0 * real'(half_25g_ps) / 1000.0;
      p10 = 2.0 * real'(half_10g_ps) / 1000.0;
      for (int ahead = 20; ahead < 3000; ahead++) begin
        start_ns = rise_rx_ns[port] + real'(ahead) * rx_period;
        write_ns = start_ns + real'(4 + latency) * rx_period;
        stop_ns = edge_after(rise_25g_ns, p25, write_ns - p25 + 0.04);
        ten_ns = edge_after(rise_10g_ns, p10, stop_ns + 0.001);
        gap = ten_ns - stop_ns;
        if (gap > 0.12 && gap < 0.40 && write_ns - stop_ns >= 0.04 && write_ns - stop_ns <= gap - 0.04) return ahead;
      end
      return -1;
    endfunction

    // next rising edge of a clock at or after t, from its last rising edge
    function automatic real edge_after(real last_ns, real period_ns, real t);
      real n;
      n = $ceil((t - last_ns) / period_ns);
      if (n < 0.0) n = 0.0;
      return last_ns + n * period_ns;
    endfunction

    task automatic split_field_sweep();
      int  left[$];
      int  best;
      int  ahead;
      int  port;
      int  latency;
      real start_ns;
      real stop_ns;
      real best_start;
      real best_stop;
      tb_frame f;
      ctrl_inject_t none[$];

      pause_and_drain("split field sweep");
      set_port_rate(1'b1);
      #100.0;
      for (int k = 0; k < 6; k++) left.push_back(k);

      // the trial that can start soonest goes next
      while (left.size() > 0) begin
        best = -1;
        foreach (left[i]) begin
          ahead = split_plan(left[i] % 2, 1 + left[i] / 2, start_ns, stop_ns);
          if (ahead >= 0 && (best < 0 || start_ns < best_start)) begin
            best = i;
            best_start = start_ns;
            best_stop = stop_ns;
          end
        end
        if (best < 0) begin
          fail("split field: no receive edge found for the switch");
          break;
        end
        port = left[best] % 2;
        latency = 1 + left[best] / 2;
        left.delete(best);

        // an untagged delay frame first, then the tagged one queued between
        // the receive edges ahead of its start
        f = send_rx_full(port, owd(1'b0, {$urandom, $urandom}, 64, 4'd1), none, 1'b0, 0, 0);
        while (rise_rx_ns[port] < best_start - 1.5 * rx_period_ps[port] / 1000.0) rx_tick(port);
        if (port == 0) @(negedge rxw_clk);
        else @(negedge rxe_clk);
        f = send_rx_full(port, owd(1'b1, {$urandom, $urandom}, 96, 4'd1), none, 1'b0, 0, 0);

        // core_clk_sel rises between the last two 25G edges of the core clock
        #(best_stop - 0.3 - $realtime);
        switch_core_now(1'b1);
        if (f.start_ns < best_start - 0.01 || f.start_ns > best_start + 0.01) begin
          fail($sformatf("split field: tagged frame started at %0.3f ns, planned for %0.3f ns", f.start_ns, best_start));
        end
        split_trials++;
        #(200.0 + $urandom_range(6400, 0) / 1000.0);
        switch_core_now(1'b0);
        #150.0;
      end
      pause_and_drain("split field sweep");
      set_port_rate(1'b0);
      $display("SUMMARY switch: %0d switches placed on a split compensation field", split_trials);
    endtask

    task automatic test_switch();
      tb_frame f;
      int special;
      watchdog_ns = 200000.0;
      bring_up(1'b0);
      std_config();
      rx_ppm[0] = 100.0;
      rx_ppm[1] = 60.0;
      tx_ppm = -100.0;
      resume_traffic();
      #500.0;
      for (int n = 0; n < 40; n++) begin
        special = (n / 2) % 4;
        if (!mode_10g) begin
          // to 10G: ports first, between frames, then the core under traffic
          pause_and_drain("switch to 10G");
          set_port_rate(1'b1);
          resume_traffic();
          #($urandom_range(200, 50));
          if (special == 1) begin
            // at the start of a cut-through 2048-byte frame
            f = send_rx(0, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd9, 1'b0));
            wait_frame(f, 1'b0);
            #(14.0 * port_period_ns);
          end else if (special == 2) begin
            // as a just-finished add frame drains
            f = send_add(1, iq(nocopy_id(), 600, 0, 0, MAC_OTHER, 8'd8, 1'b0));
            wait_frame(f, 1'b1);
          end else begin
            owd_pair(n);
          end
          switch_core(1'b1);
          #($urandom_range(300, 150));
          check_mode("switch to 10G");
        end else begin
          // to 25G: the core first, under traffic, then the ports
          if (special == 3) begin
            f = send_add(0, iq(nocopy_id(), 800, 0, 0, MAC_OTHER, 8'd7, 1'b0));
            wait_frame(f, 1'b1);
          end else if (special == 0) begin
            f = send_rx(1, iq(nocopy_id(), 1024, 0, 0, MAC_OTHER, 8'd6, 1'b0));
            wait_frame(f, 1'b0);
            #(14.0 * port_period_ns);
          end else begin
            owd_pair(n);
          end
          switch_core(1'b0);
          #($urandom_range(200, 50));
          pause_and_drain("switch to 25G");
          check_mode("switch to 25G");
          set_port_rate(1'b0);
          resume_traffic();
          #($urandom_range(250, 100));
        end
      end
      split_field_sweep();
      drain(15000.0, 1'b1, "switch");
      $display("FIGURE min_core_clk_phase_ps %0d", min_phase_ps);
      $display("FIGURE mode_switches %0d", mode_switches);
      check_counters("switch", 1'b1);
    endtask

    // ========================================================================
    // Test: each reset alone in mid-traffic
    // ========================================================================

    task automatic test_resets_alone();
      watchdog_ns = 120000.0;
      bring_up(1'b0);
      std_config();
      seq_command(SEQ_ASSIGN, 0, 0, 16'h0042, 3'd0);
      seq_command(SEQ_ASSIGN, 1, 0, 16'h0042, 3'd0);
      rx_ppm[0] = -80.0;
      rx_ppm[1] = 120.0;
      tx_ppm = -80.0;
      start_rx(0, P_PLAIN, 0.7);
      start_rx(1, P_PLAIN, 0.7);
      start_add(0, 400);
      start_add(1, 400);
      #1000.0;
      for (int kind = K_RXW; kind <= K_CORE; kind++) begin
        #($urandom_range(600, 150));
        do_reset(kind, 1200.0);
        #900.0;
      end
      drain(12000.0, 1'b1, "resets alone");
      check_counters("resets alone", 1'b1);
      $display("FIGURE core_reset_cycles_checked %0d", quiet_cycles);
      $display("FIGURE core_reset_last_high_cycle %0d", quiet_fall_max);
      reset_first_frames();
    endtask

    // ========================================================================
    // Test: minimum-length resets, swept across crossings
    // ========================================================================

    task automatic test_resets_min();
      tb_frame f;
      tb_frame probe[2];
      int tag;
      watchdog_ns = 180000.0;
      bring_up(1'b0);
      std_config();
      seq_command(SEQ_ASSIGN, 0, 0, 16'h0042, 3'd0);
      start_rx(0, P_PLAIN, 0.8);
      start_rx(1, P_PLAIN, 0.8);
      start_add(0, 300);
      start_add(1, 300);
      for (int kind = K_RXW; kind <= K_CORE; kind++) begin
        for (int step = 0; step < (kind == K_RXE ? 1 : 3); step++) begin
          #($urandom_range(300, 50));
          case (kind)
            K_RXW, K_RXE: begin
              // the end of a frame crossing into the core
              f = send_rx(kind, plain($urandom_range(120, 64)));
              wait_frame(f, 1'b1);
              #(real'(step) * 2.0 * core_period_ns + 0.3);
            end
            K_TX: begin
              f = send_rx(0, plain($urandom_range(120, 64)));
              wait_frame(f, 1'b1);
              #(25.0 + real'(step) * port_period_ns / 2.0);
            end
            K_CFG: begin
              // a register change crossing to the core
              ring_put(2'd1, 16'h4000 | 16'(R_LINK_E), regs.value[R_LINK_E], tag);
              ring_wait(tag);
              repeat (step) @(posedge cfg_clk);
              #($urandom_range(9000, 500) / 1000.0);
            end
            default: begin
              // the end of an add frame
              f = send_add(step % 2, plain($urandom_range(200, 64)));
              wait_frame(f, 1'b1);
              #(real'(step) * core_period_ns + 0.2);
            end
          endcase
          $display("sweep: %s, step %0d after its crossing", reset_name(kind), step);
          reset_light = 1'b1;
          do_reset(kind, 1000.0);
          reset_light = 1'b0;
          // both add ports take traffic again
          for (int lane = 0; lane < 2; lane++) probe[lane] = send_add(lane, plain(64));
          wait_frame(probe[0], 1'b1, 2000.0);
          wait_frame(probe[1], 1'b1, 2000.0);
          #200.0;
        end
      end
      #($urandom_range(500, 100));
      do_reset(K_ALL, 1000.0);
      #1500.0;
      drain(12000.0, 1'b1, "resets at minimum length");
      check_counters("resets at minimum length", 1'b1);
      $display("FIGURE core_reset_cycles_checked %0d", quiet_cycles);
      $display("FIGURE core_reset_last_high_cycle %0d", quiet_fall_max);
      seq_read_reset_sweep();
      check_counters("sequence READ against a core reset");
    endtask

    // ========================================================================
    // Test: transit hold buffer against a waiting add frame
    // ========================================================================

    task automatic test_hold();
      tb_frame f;
      tb_frame first[2];
      tb_frame short_add[2];
      int directly;
      watchdog_ns = 60000.0;
      bring_up(1'b0);
      std_config();
      rx_ppm[0] = 100.0;
      rx_ppm[1] = 100.0;
      tx_ppm = -100.0;
      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < 2; port++) begin
          for (int i = 0; i < 3; i++) begin
            f = send_rx(port, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'(i), 1'b0));
            if (i == 0) first[port] = f;
          end
        end
        // a short add frame slips in at the first boundary and delays transit
        wait_frame(first[0], 1'b0);
        wait_frame(first[1], 1'b0);
        #200.0;
        for (int lane = 0; lane < 2; lane++) begin
          short_add[lane] = send_add(lane, iq(nocopy_id(), 64, 0, 0, MAC_OTHER, 8'd1, 1'b0));
          f = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd2, 1'b0));
        end
        // a gap lets the hold buffer empty with the transmit FIFO full, then
        // back-to-back 2048-byte frames meet the waiting add frame
        for (int port = 0; port < 2; port++) begin
          f = send_rx_gap(port, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd3, 1'b0), 96 + 40 * round);
          for (int i = 0; i < 4; i++) f = send_rx(port, iq(copy_id(i), 2048, 4000, 0, MAC_OTHER, 8'(4 + i), 1'b0));
        end
        drain(20000.0, 1'b1, "hold");
      end

      // /T/ in lanes 4 to 7, then a 64-byte add frame waiting in the FIFO,
      // whose /S/ follows the word of /T/ directly
      directly = 0;
      for (int round = 0; round < 8; round++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (round % 2 == 0) begin
            first[lane] = send_add(lane, iq(nocopy_id(), 1004 + 9 * (round / 2), 0, 0, MAC_OTHER, 8'(round), 1'b0));
          end else begin
            first[lane] = send_rx(lane, iq(nocopy_id(), 508 + 9 * (round / 2), 0, 2, MAC_OTHER, 8'(round), 1'b0));
            wait_frame(first[lane], 1'b0);
            #60.0;
          end
          short_add[lane] = send_add(lane, iq(nocopy_id(), 64, 0, 0, MAC_OTHER, 8'(round), 1'b0));
        end
        drain(5000.0, 1'b0, "start after /T/ in lanes 4 to 7");
        for (int lane = 0; lane < 2; lane++) begin
          if (first[lane].wire_end_ns < 0.0 || short_add[lane].wire_ns < 0.0) continue;
          if (short_add[lane].wire_ns - first[lane].wire_end_ns < 1.5 * port_period_ns) begin
            directly++;
          end else begin
            fail($sformatf("%s: add frame %0d started %0.1f ns after the word of /T/ of frame %0d, not in the next word",
                           lane == 0 ? "txe" : "txw", short_add[lane].id, short_add[lane].wire_ns - first[lane].wire_end_ns,
                           first[lane].id));
          end
        end
      end
      check_counters("hold", 1'b1);
      $display("FIGURE add_frames_sent_directly_after_term %0d", directly);
      hold_sweep();
      hold_offer();
    endtask

    // ========================================================================
    // Test: runts of a renumbered flow
    // ========================================================================

    // Only a frame whose sequence number byte lies ahead of its FCS takes
    // part, from 25 bytes untagged and 29 tagged. Each case assigns the flow
    // afresh, and a whole frame seeds it ahead of the runt. A 64-byte frame
    // of the flow follows on the same path, and its number shows whether
    // the runt advanced the entry.
    task automatic renumber_runt_case(int lane, bit from_add, bytes_t runt, int aborted_words, string what);
      tb_frame f;
      bytes_t frame;
      seq_command(SEQ_ASSIGN, lane, 0, 16'h0A4C, 3'd0);
      for (int i = 0; i < 3; i++) begin
        if (i == 1) frame = runt;
        else frame = iq(16'h0A4C, i == 0 ? 96 : 64, 0, 0, MAC_A, 8'(40 + 30 * i), 1'b0);
        if (!from_add) f = send_rx(lane, frame);
        else if (i == 1 && aborted_words > 0) f = send_add_full(lane, frame, aborted_words, 2, -1, 0);
        else f = send_add(lane, frame);
      end
      drain(5000.0, 1'b0, $sformatf("%s, lane %0d", what, lane));
      seq_command(SEQ_READ, lane, 8'h4C, 16'h0, 3'd0);
    endtask

    task automatic renumber_runts();
      int lengths[4] = '{24, 25, 28, 29};
      for (int lane = 0; lane < 2; lane++) begin
        // runts from the receive port and from the add port
        for (int path = 0; path < 2; path++) begin
          foreach (lengths[k]) begin
            renumber_runt_case(lane, path[0], iq(16'h0A4C, lengths[k], 0, 0, MAC_A, 8'd55, lengths[k] >= 28), 0,
                               $sformatf("runt of %0d bytes from the %s port", lengths[k], path == 0 ? "receive" : "add"));
          end
        end

        // add frames aborted after three words (24 bytes) and four (32 bytes)
        for (int words = 3; words <= 4; words++) begin
          for (int vlan = 0; vlan < 2; vlan++) begin
            renumber_runt_case(lane, 1'b1, iq(16'h0A4C, 120, 0, 0, MAC_A, 8'd55, vlan[0]), words,
                               $sformatf("add frame aborted after %0d words", words));
          end
        end
      end
    endtask

    // ========================================================================
    // Test: two registers written in consecutive cycles under delay frames
    // ========================================================================

    // RESIDENCE_25G, LINK_DELAY_E and LINK_DELAY_W are written in
    // consecutive cfg_clk cycles while 68-byte delay frames arrive back to
    // back on both ports. Every frame must carry the sum of one state that
    // the register file held: before the writes, between two of them or
    // after all. A write of HORIZON_NS in the cycle ahead starts a copy to
    // the core, so that the others arrive while it is in flight and the
    // next copy carries all three. The outcomes stay open until 64 cycles
    // after the last write has arrived. Rounds start 72 cycles apart, which
    // steps the writes across the 28.16 ns frame period, and the steps must
    // leave no gap of a core cycle.
    task automatic register_pair_sweep();
      localparam int ROUNDS = 48;
      localparam int SPACING = 72;
      rly_regs state[4];
      bit [7:0] offsets[4] = '{R_HORIZON, R_RES_25G, R_LINK_E, R_LINK_W};
      bit [31:0] values[4];
      real period_ns;
      real write_ns;
      real latest_ns;
      real phase[$];
      real widest;
      longint write_edge;
      int tag;

      period_ns = 11.0 * rx_period_ps[1] / 1000.0;
      start_rx(0, P_DELAY, 1.0);
      start_rx(1, P_DELAY, 1.0);
      repeat (40) @(posedge cfg_clk);
      write_edge = cfg_cycle + 2;
      for (int round = 0; round < ROUNDS; round++) begin
        // the ring master drives the first word on edge write_edge
        while (cfg_cycle < write_edge - 1) @(posedge cfg_clk);
        @(negedge cfg_clk);
        now_ns = $realtime;
        write_ns = $realtime + cfg_half_ns;
        write_edge += SPACING;

        // write instant within the period of westbound frame starts
        latest_ns = -1.0;
        foreach (transit_q[1][i]) begin
          if (transit_q[1][i].started && transit_q[1][i].start_ns > latest_ns) latest_ns = transit_q[1][i].start_ns;
        end
        if (latest_ns >= 0.0) begin
          phase.push_back(write_ns - latest_ns - period_ns * $floor((write_ns - latest_ns) / period_ns));
        end

        // states of the register file, the horizon aside, which no delay
        // frame uses
        values = '{regs.value[R_HORIZON] ^ 32'h1, $urandom, $urandom, $urandom};
        regs.write(R_HORIZON, values[0]);
        state[0] = regs.clone();
        for (int k = 1; k < 4; k++) begin
          state[k] = state[k - 1].clone();
          state[k].write(offsets[k], values[k]);
        end
        regs = state[3];
        foreach (offsets[k]) ring_put(2'd1, 16'h4000 | 16'(offsets[k]), values[k], tag);
        for (int lane = 0; lane < 2; lane++) begin
          foreach (transit_q[lane][i]) begin
            for (int k = 1; k < 4; k++) expect_rx_more(transit_q[lane][i], state[k], mode_10g);
          end
        end
        more_regs = '{state[0], state[1], state[2]};
        repeat (70) @(posedge cfg_clk);
        more_regs.delete();
      end
      drain(20000.0, 1'b0, "register pair");

      phase.sort();
      widest = period_ns;
      if (phase.size() > 0) widest = phase[0] + period_ns - phase[phase.size() - 1];
      for (int i = 1; i < phase.size(); i++) begin
        if (phase[i] - phase[i - 1] > widest) widest = phase[i] - phase[i - 1];
      end
      $display("FIGURE register_pair_widest_step_ps %0d", int'(widest * 1000.0));
      if (phase.size() < ROUNDS || widest > core_period_ns) begin
        fail($sformatf("register pair: %0d writes placed, leaving %0.2f ns of the frame period untried",
                       phase.size(), widest));
      end
    endtask

    // core_rst_n low for 1 us, with the window in which the checks expect
    // the core quiet
    task automatic core_reset_low();
      now_ns = $realtime;
      core_reset_from_ns = $realtime;
      core_quiet_from_ns = $realtime + 10.0 * core_period_ns;
      core_quiet_to_ns = $realtime + 1000.0;
      set_reset(K_CORE, 1'b0);
      #1000.0;
    endtask

    // ========================================================================
    // Test: frames at the end of a core reset
    // ========================================================================

    // With both link delays, the residence time and queue 0 away from their
    // reset values, a delay frame's /S/ reaches one receive port within
    // 20 ns of core_rst_n rising, and traffic on both ports follows. Every
    // frame that leaves must carry the register values, and a copy that is
    // stored must be released as received.
    task automatic reset_first_frames();
      tb_frame first;
      int port;
      real release_ns;
      int offsets[$];
      bit [31:0] values[$];

      // queue 0 takes every eAxC ID
      offsets = '{R_LINK_W, R_LINK_E, R_RES_25G, R_QUEUE, R_QUEUE + 1};
      values = '{32'h1234_5678, 32'h0BCD_EF01, 32'h00A5_0000, 32'h0000_0000, 32'h0000_0001};
      reg_write_burst(offsets, values);
      settle();

      for (int round = 0; round < 6; round++) begin
        port = round % 2;
        core_reset_low();

        // A frame whose /S/ comes in the first 3 us after the reset may be
        // discarded whole, with its copy. The core has its configuration
        // again within 100 cfg_clk cycles, and the rest is margin.
        lose_until_ns[0] = $realtime + 3000.0;
        lose_until_ns[1] = lose_until_ns[0];
        lose_copies = 1'b1;
        set_reset(K_CORE, 1'b1);
        release_ns = $realtime;
        now_ns = release_ns;
        model_reset_core();
        drop_all_copies();
        core_reset_from_ns = 1.0e12;
        core_quiet_from_ns = 1.0e12;
        core_quiet_to_ns = -1.0;

        #(3.0 + 7.5 * real'(round / 2));
        first = send_rx(port, owd(round[1], {$urandom, $urandom}, $urandom_range(96, 64), 4'd1));
        start_rx(0, P_SMALL, 0.8);
        start_rx(1, P_SMALL, 0.8);
        wait_frame(first, 1'b0, 100.0);
        $display("reset: delay frame /S/ on port %0d at %0.1f ns after core_rst_n rose", port, first.start_ns - release_ns);
        #3500.0;
        drain(12000.0, 1'b1, "frames at the end of a core reset");
        lose_copies = 1'b0;
      end
    endtask

    // ========================================================================
    // Test: sequence READ against a core reset
    // ========================================================================

    // A READ of a seeded entry, with core_rst_n falling at swept instants
    // around the READ's completion. Every READ must end with DONE and give
    // the entry, or 0 if the reset came before the READ ran. The register
    // file's edge that sets DONE is found by reading SEQ_STATUS in every
    // cycle: a ring read driven on one cfg_clk edge returns the register as
    // it stands after the next. The acknowledge reaches the register file
    // through a two-flop synchronizer, so a reset that falls less than one
    // cfg_clk cycle before that edge came after the core had answered, and
    // the READ must give the entry.
    task automatic seq_read_point(int table_sel, real reset_after_ns, bit with_reset, output real done_after_ns,
                                  output bit [31:0] result);
      localparam int POLLS = 24;
      int tags[$];
      int tag;
      real write_ns;
      bit [31:0] status;

      while (ring_send.size() > 0) @(posedge cfg_clk);
      @(negedge cfg_clk);
      write_ns = $realtime + cfg_half_ns;
      ring_put(2'd1, 16'h4000 | 16'(R_SEQ_CMD), (SEQ_READ << 12) | (table_sel << 8) | 8'hDF, tag);
      for (int i = 0; i < POLLS; i++) begin
        ring_put(2'd0, 16'h4000 | 16'(R_SEQ_STATUS), 32'h0, tag);
        tags.push_back(tag);
      end

      if (with_reset) begin
        #(write_ns + reset_after_ns - $realtime);
        core_reset_low();
        set_reset(K_CORE, 1'b1);
        now_ns = $realtime;
        model_reset_core();
        core_reset_from_ns = 1.0e12;
        core_quiet_from_ns = 1.0e12;
        core_quiet_to_ns = -1.0;
      end

      // first poll that shows DONE
      done_after_ns = 1.0e9;
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        if (done_after_ns > 1.0e8 && ring_result.exists(tags[i]) && ring_result[tags[i]][1:0] == 2'b10) begin
          done_after_ns = 10.0 * real'(i + 2);
        end
      end
      status = 32'h0;
      for (int i = 0; i < 400 && done_after_ns > 1.0e8 && status[1:0] != 2'b10; i++) reg_read(R_SEQ_STATUS, status);
      now_ns = $realtime;
      if (done_after_ns > 1.0e8 && status[1:0] != 2'b10) begin
        fail($sformatf("SEQ_CMD READ of table %0d: DONE not seen (status %08x)", table_sel, status));
      end
      reg_read(R_SEQ_RDATA, result);
    endtask

    task automatic seq_read_reset_sweep();
      bit [31:0] entry;
      bit [31:0] got;
      real done_ns;
      real done_cal_ns;
      real reset_ns;
      int table_sel;
      int answered;
      tb_frame f;

      // when DONE rises without a reset
      seq_command(SEQ_ASSIGN, 0, 0, 16'hFFFF, 3'd1);
      seq_read_point(0, 0.0, 1'b0, done_cal_ns, got);
      $display("sweep: READ done %0.0f ns after SEQ_CMD is driven", done_cal_ns);

      answered = 0;
      for (int step = 0; step < 15; step++) begin
        table_sel = step % 2;
        reset_ns = done_cal_ns - 30.0 + 2.5 * real'(step);

        // a seeded entry with every field set: next number 0xFF behind MAC_B
        seq_command(SEQ_ASSIGN, table_sel, 0, 16'hFFFF, 3'd1);
        f = send_rx(table_sel, iq(16'hFFFF, 64, 0, 0, MAC_B, 8'hFE, 1'b0));
        drain(5000.0, 1'b0, "READ against a core reset, seeding frame");
        seq_command(SEQ_READ, table_sel, 8'hDF, 16'h0, 3'd0);
        entry = seq[table_sel].read(8'hDF);

        seq_read_point(table_sel, reset_ns, 1'b1, done_ns, got);
        now_ns = $realtime;
        if (verbose) $display("sweep: core_rst_n %0.1f ns, DONE %0.1f ns after SEQ_CMD, SEQ_RDATA %08x", reset_ns,
                              done_ns, got);
        if (got != entry && got != 32'h0) begin
          fail($sformatf("READ with core_rst_n falling %0.1f ns after SEQ_CMD: SEQ_RDATA reads %08x, neither the entry %08x nor 0",
                         reset_ns, got, entry));
        end else if (reset_ns > done_ns - 10.0 && got != entry) begin
          fail($sformatf("READ answered before core_rst_n fell (%0.1f ns after SEQ_CMD, DONE at %0.1f ns): SEQ_RDATA reads %08x, expected the entry %08x",
                         reset_ns, done_ns, got, entry));
        end
        if (reset_ns > done_ns - 10.0 && reset_ns < done_ns) answered++;

        // the core has its configuration again before the next frame
        repeat (100) @(posedge cfg_clk);
      end
      $display("FIGURE seq_read_resets_while_crossing %0d", answered);
      if (answered == 0) fail("READ against a core reset: no reset fell while an answered READ crossed");
    endtask

    // ========================================================================
    // Merge under saturated transit
    // ========================================================================

    // port words from a transit frame's /S/ on the receive port to its /S/
    // on the transmit port
    function automatic real delay_words(tb_frame f);
      if (f.wire_ns < 0.0 || f.start_ns < 0.0) return -1.0;
      return (f.wire_ns - f.start_ns) / port_period_ns;
    endfunction

    function automatic real delay_peak(tb_frame frames[$]);
      real peak;
      peak = 0.0;
      foreach (frames[i]) if (delay_words(frames[i]) > peak) peak = delay_words(frames[i]);
      return peak;
    endfunction

    // waits for a frame to start at its source, checked every core cycle
    task automatic wait_start(tb_frame f, int limit_cycles);
      int cycles;
      cycles = 0;
      while (!f.started && cycles < limit_cycles) begin
        @(posedge core_clk_out);
        cycles++;
      end
      if (!f.started) fail($sformatf("frame %0d (lane %0d) did not start within %0d core cycles", f.id, f.lane,
                                     limit_cycles));
    endtask

    // Back-to-back 2048-byte frames whose first /S/ is driven SWEEP_LEAD
    // and a half port cycles after the call, and a short add frame with a
    // 2048-byte one behind it offered with valid held high from the given
    // core cycle on.
    task automatic offer_at_start(int lane, int delay_cycles, ref tb_frame transit[$], output tb_frame first,
                                  output tb_frame short_add);
      tb_frame f;
      rx_tick(lane);
      #(port_period_ns / 2.0);
      rx_idle(lane, SWEEP_LEAD);
      for (int i = 0; i < SWEEP_FRAMES; i++) begin
        f = send_rx_gap(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'(i), 1'b0), GAP_NONE);
        transit.push_back(f);
        if (i == 0) first = f;
      end
      repeat (delay_cycles) @(posedge core_clk_out);
      short_add = send_add(lane, iq(nocopy_id(), $urandom_range(80, 64), 0, 0, MAC_OTHER, 8'd1, 1'b0));
      f = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd2, 1'b0));
    endtask

    // a 2048-byte add frame offered a given number of core cycles after a
    // transit frame's /S/ was driven
    task automatic offer_late(int lane, tb_frame first, int delay_cycles, output tb_frame f);
      wait_start(first, 2000);
      repeat (delay_cycles) @(posedge core_clk_out);
      f = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd3, 1'b0));
    endtask

    // ========================================================================
    // Test: add frames placed against a transit start, swept
    // ========================================================================

    // Back-to-back 2048-byte transit on both lanes at one rate, and a 64- to
    // 80-byte add frame with a 2048-byte one behind it. The add frames are
    // offered from about 7 core cycles before the first /S/ is driven to
    // about its cycle, the window in which the 2048-byte frame is either
    // taken right behind the small one or waits for the transit frames.
    task automatic hold_sweep();
      tb_frame transit[2][$];
      tb_frame first[2];
      tb_frame short_add[2];
      int errors_before;
      int ahead;
      watchdog_ns = $realtime + SWEEP_STEPS * 6000.0 + 10000.0;
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      tx_ppm = 0.0;

      // The loop ends on its condition at the first failure. After a loop
      // with delays that break leaves, the simulator (Verilator 5.046) can
      // read a stale count.
      ahead = 0;
      errors_before = errors;
      for (int delay_cycles = SWEEP_FIRST; delay_cycles < SWEEP_FIRST + SWEEP_STEPS && errors == errors_before;
           delay_cycles++) begin
        fork
          offer_at_start(0, delay_cycles, transit[0], first[0], short_add[0]);
          offer_at_start(1, delay_cycles, transit[1], first[1], short_add[1]);
        join
        drain(8000.0, 1'b0, $sformatf("hold sweep, add frames offered at %0d core cycles", delay_cycles));
        for (int lane = 0; lane < 2; lane++) begin
          if (short_add[lane].wire_ns > 0.0 && first[lane].wire_ns > short_add[lane].wire_ns) ahead++;
        end
        if (errors > errors_before) $display("hold sweep: failed at %0d core cycles", delay_cycles);
      end
      if (ahead == 0) fail("hold sweep: no add frame left ahead of a transit frame that had already started to arrive");
      check_counters("hold sweep", 1'b1);
      $display("FIGURE add_frames_ahead_of_transit %0d", ahead);
      $display("FIGURE transit_delay_peak_words %0d", int'(delay_peak(transit[0]) > delay_peak(transit[1])
                                                         ? delay_peak(transit[0]) : delay_peak(transit[1])));
    endtask

    // ========================================================================
    // Test: add frame behind a short transit frame
    // ========================================================================

    function automatic real phase_of(real at_ns, real from_ns, real period_ns);
      real phase;
      phase = at_ns - from_ns;
      return phase - period_ns * $floor(phase / period_ns);
    endfunction

    // Places the clocks for a stream whose first /S/ is queued on return:
    // tx_clk rises tx_phase_ns after the receive clock of the port, and the
    // receive edge that drives the /S/ comes core_phase_ns after a rising
    // edge of syn_clk_25g. The receive edges move 2 ps a cycle against
    // syn_clk_25g (3 x 854 ps against 2560 ps), so the edge within 2 ps of
    // the target is found first and both port clocks then slip by the rest.
    task automatic align_phases(int port, real tx_phase_ns, real core_phase_ns);
      real p25;
      real late;
      int  rest_ps;
      p25 = 2.0 * real'(half_25g_ps) / 1000.0;
      @(posedge tx_clk);
      late = phase_of(rise_tx_ns, rise_rx_ns[port], port_period_ns) - tx_phase_ns;
      tx_slip_ps = int'(1000.0 * phase_of(0.0, late, port_period_ns));
      repeat (4) @(posedge tx_clk);
      do begin
        rx_tick(port);
        rest_ps = int'(1000.0 * (phase_of(rise_rx_ns[port], rise_25g_ns, p25) - core_phase_ns));
      end while (rest_ps < 0 || rest_ps > 2);
      rx_slip_ps[port] = 2 - rest_ps;
      tx_slip_ps = 2 - rest_ps;
      if (port == 0) @(negedge rxw_clk);
      else @(negedge rxe_clk);
    endtask

    // Transit frames on one lane spaced with one idle word after /T/ in
    // lanes 4 to 7 only, the first /S/ in lane 0, and a 2048-byte add frame
    // offered a given number of core cycles after the first /S/ is driven.
    task automatic offer_behind_short(int lane, int lengths[$], int delay_cycles, ref tb_frame transit[$],
                                      output tb_frame added);
      tb_frame f;
      ctrl_inject_t none[$];
      foreach (lengths[i]) begin
        f = send_rx_full(lane, iq(nocopy_id(), lengths[i], 0, 0, MAC_OTHER, 8'(i), 1'b0), none, 1'b0, GAP_UPPER_LANES,
                         i == 0 ? 0 : -1);
        transit.push_back(f);
      end
      offer_late(lane, transit[0], delay_cycles, added);
    endtask

    // transit frames that left ahead of the add frame, or -1 when one of
    // them was not seen
    function automatic int frames_ahead(tb_frame transit[$], tb_frame added);
      int ahead;
      ahead = 0;
      foreach (transit[i]) begin
        if (transit[i].wire_ns < 0.0 || added.wire_ns < 0.0) return -1;
        if (transit[i].wire_ns < added.wire_ns) ahead++;
      end
      return ahead;
    endfunction

    // A 1999-byte frame (/T/ in lane 7, then one idle word), an 89-byte
    // frame right behind it (/T/ in lane 1) and eight frames of 1800 to 2048
    // bytes on the westbound lane, every port clock at one rate. The
    // 2048-byte add frame, offered while the first frame arrives, is taken
    // behind the short one with the transmit FIFO at 11 words, and the hold
    // buffer takes the eight frames' words meanwhile. Whether the FIFO
    // allows the add frame behind the first frame depends on the clock
    // phases, so they are placed where it does not (tx_clk 1.1 ns after
    // rxe_clk, the first /S/ 80 ps after a syn_clk_25g edge). The eight
    // frames end with /T/ in lanes 1 to 3, so the hold buffer stays near its
    // peak while they arrive.
    task automatic hold_offer();
      tb_frame transit[$];
      tb_frame added;
      int lengths[$];
      watchdog_ns = $realtime + 30000.0;
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      tx_ppm = 0.0;
      lengths = '{1999, 89, 2043, 2041, 1962, 2035, 1881, 2042, 1801, 2011};
      align_phases(1, 1.1, 0.08);
      offer_behind_short(1, lengths, OFFER_CYCLES, transit, added);
      drain(20000.0, 1'b0, "hold offer");
      $display("hold offer: add frame offered %0d core cycles after the first /S/, %0d transit frames left ahead of it",
               OFFER_CYCLES, frames_ahead(transit, added));
      if (frames_ahead(transit, added) >= 0 && frames_ahead(transit, added) != 2) begin
        fail("hold offer: the add frame did not leave right behind the 89-byte transit frame");
      end
      check_counters("hold offer", 1'b1);
      $display("FIGURE transit_delay_peak_words %0d", int'(delay_peak(transit)));
    endtask

    // ========================================================================
    // Test: add frames behind short transit frames, random draws
    // ========================================================================

    // Draws of the hold offer case, one on each lane in every step: a frame
    // of 1800 to 2048 bytes, one of 64 to 200 bytes and eight of 1800 to
    // 2048 bytes, spaced with one idle word after /T/ in lanes 4 to 7, and a
    // 2048-byte add frame offered at a random moment while the first frame
    // arrives. The clocks take random phases in every step. Each step seeds
    // its draws from its own number, so that any range of steps (+first_step
    // and +steps) makes the same draws as a whole run.
    task automatic test_hold_offers();
      tb_frame transit[2][$];
      tb_frame added[2];
      int lengths[2][$];
      int delays[2];
      int first_step;
      int steps;
      int ahead;
      int lost[2];
      int behind;
      int draws;
      first_step = 0;
      steps = OFFERS_STEPS;
      void'($value$plusargs("first_step=%d", first_step));
      void'($value$plusargs("steps=%d", steps));
      watchdog_ns = real'(steps) * 15000.0 + 20000.0;
      bring_up(1'b0);
      std_config();
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      tx_ppm = 0.0;
      lost = '{0, 0};
      behind = 0;
      draws = 0;

      for (int step = first_step; step < first_step + steps; step++) begin
        void'($urandom(OFFERS_SEED + step));
        for (int lane = 0; lane < 2; lane++) begin
          lengths[lane].delete();
          lengths[lane].push_back($urandom_range(2048, 1800));
          lengths[lane].push_back($urandom_range(200, 64));
          for (int i = 0; i < 8; i++) lengths[lane].push_back($urandom_range(2048, 1800));
          delays[lane] = $urandom_range(3 * (lengths[lane][0] + 8) / 8, 0);
          transit[lane].delete();
        end
        rx_slip_ps[0] = $urandom_range(2559, 0);
        align_phases(1, real'($urandom_range(2559, 0)) / 1000.0, real'($urandom_range(853, 0)) / 1000.0);
        fork
          offer_behind_short(0, lengths[0], delays[0], transit[0], added[0]);
          offer_behind_short(1, lengths[1], delays[1], transit[1], added[1]);
        join
        drain(20000.0, 1'b0, $sformatf("hold offers, step %0d", step));

        for (int lane = 0; lane < 2; lane++) begin
          draws++;
          ahead = frames_ahead(transit[lane], added[lane]);
          if (ahead == 2) behind++;
          foreach (transit[lane][i]) if (!transit[lane][i].done) lost[lane]++;
          $display("hold offers: step %0d, lane %0d, frames of %0d and %0d bytes ahead of eight, add frame offered at %0d core cycles, %0d transit frames ahead of it",
                   step, lane, lengths[lane][0], lengths[lane][1], delays[lane], ahead);
        end
      end
      check_counters("hold offers", 1'b1);
      $display("FIGURE hold_offer_draws %0d", draws);
      $display("FIGURE add_frames_behind_short %0d", behind);
      $display("FIGURE transit_frames_lost_txe %0d", lost[0]);
      $display("FIGURE transit_frames_lost_txw %0d", lost[1]);
      if (behind == 0) fail("hold offers: no add frame left right behind a short transit frame");
    endtask

    // ========================================================================
    // Test: add frame at a random moment into relayed traffic
    // ========================================================================

    // 1800- to 2048-byte frames and one of 64 to 200 bytes among frames 2
    // to 5 on each lane, spaced as the relay sends them, and a 2048-byte add
    // frame offered at a random moment before the short one. The draws come
    // from a fixed seed, so that every run that makes them offers the same
    // frames at the same moments.
    task automatic hold_random();
      tb_frame f;
      tb_frame first[2];
      tb_frame added[2];
      tb_frame last[2];
      tb_frame transit[$];
      int short_at[2];
      int delays[2];
      int taken;
      watchdog_ns = $realtime + RANDOM_FRAMES * 700.0 + 12000.0;
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      tx_ppm = 0.0;
      void'($urandom(RANDOM_SEED));

      for (int port = 0; port < 2; port++) begin
        short_at[port] = $urandom_range(5, 2);
        for (int i = 0; i < RANDOM_FRAMES; i++) begin
          f = send_rx_gap(port, iq(nocopy_id(), i == short_at[port] ? $urandom_range(200, 64) : $urandom_range(2048, 1800),
                                   0, 0, MAC_OTHER, 8'(i), 1'b0), GAP_RELAY);
          transit.push_back(f);
          if (i == 0) first[port] = f;
          last[port] = f;
        end
        delays[port] = $urandom_range(short_at[port] * 258 * 3, 0);
      end
      fork
        offer_late(0, first[0], delays[0], added[0]);
        offer_late(1, first[1], delays[1], added[1]);
      join
      drain(RANDOM_FRAMES * 700.0 + 8000.0, 1'b0,
            $sformatf("hold random, add offered %0d and %0d core cycles into the streams", delays[0], delays[1]));

      taken = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (added[lane].wire_ns > 0.0 && last[lane].wire_ns > added[lane].wire_ns) taken++;
      end
      if (taken == 0) fail("hold random: no add frame left between the transit frames of a stream, so the hold buffer was not used");
      check_counters("hold random", 1'b1);
      $display("FIGURE add_frames_taken_into_transit %0d", taken);
      $display("FIGURE transit_delay_peak_words %0d", int'(delay_peak(transit)));
    endtask

    // ========================================================================
    // Test: backlog drained by the idle words left out
    // ========================================================================

    // Back-to-back 2048-byte frames at 0 ppm on both lanes and one 2048-byte
    // add frame, which fills the hold buffer, then 2044-byte frames with a
    // 12-byte gap (/T/ in lane 4, then one idle word) from receive clocks
    // 200 ppm fast.
    task automatic hold_drain();
      tb_frame f;
      tb_frame first[2];
      tb_frame added[2];
      tb_frame transit[2][$];
      int direct[2];
      int spaced[2];
      real peak_words;
      real last_words;
      real fall_least;
      watchdog_ns = $realtime + DRAIN_FRAMES * 258.0 * 2.56 + 30000.0;
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      tx_ppm = 0.0;

      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < 4; i++) begin
          f = send_rx_gap(port, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'(i), 1'b0), GAP_NONE);
          transit[port].push_back(f);
          if (i == 0) first[port] = f;
        end
        for (int i = 0; i < DRAIN_FRAMES; i++) begin
          f = send_rx_gap(port, iq(nocopy_id(), 2044, 0, 0, MAC_OTHER, 8'(i), 1'b0), 0);
          transit[port].push_back(f);
        end
      end

      // one add frame fills the hold buffer
      fork
        offer_late(0, first[0], 40, added[0]);
        offer_late(1, first[1], 40, added[1]);
      join
      for (int lane = 0; lane < 2; lane++) begin
        wait_frame(added[lane], 1'b1, 4000.0);
        if (!added[lane].ended) fail($sformatf("hold drain: the add frame of lane %0d was not taken while transit arrived", lane));
        direct[lane] = frames_direct[lane];
        spaced[lane] = frames_spaced[lane];
      end

      // receive clocks 200 ppm fast from here on
      rx_ppm[0] = -199.96;
      rx_ppm[1] = -199.96;
      drain(DRAIN_FRAMES * 258.0 * port_period_ns + 20000.0, 1'b0, "hold drain");
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;

      // Each idle word left out takes one word off the backlog, and each
      // 2044-byte frame (258 words with its gap) adds 0.05 words at 200 ppm.
      // While words wait, every frame can start directly behind the one
      // before, and only one in eight is followed by an idle word, besides
      // the last frame of the stream. The delay from /S/ to /S/ then falls
      // by about 0.83 words a frame, so the 28 frames lower it by about 23
      // words from the peak at the first one.
      fall_least = 1.0e9;
      for (int port = 0; port < 2; port++) begin
        direct[port] = frames_direct[port] - direct[port];
        spaced[port] = frames_spaced[port] - spaced[port];
        peak_words = delay_peak(transit[port]);
        last_words = delay_words(transit[port][transit[port].size() - 1]);
        if (last_words < 0.0) fall_least = 0.0;
        else if (peak_words - last_words < fall_least) fall_least = peak_words - last_words;
        $display("hold drain: lane %0d, %0.1f port words from /S/ to /S/ at the peak, %0.1f at the last frame, %0d frame ends followed directly by the next /S/ and %0d by an idle word",
                 port, peak_words, last_words, direct[port], spaced[port]);
        if (spaced[port] > (direct[port] + spaced[port] + DIRECT_RUN) / (DIRECT_RUN + 1) + 1) begin
          fail($sformatf("hold drain: %0d of %0d frame ends on lane %0d were followed by an idle word while its hold buffer held words, more than one in eight",
                         spaced[port], direct[port] + spaced[port], port));
        end
        if (last_words < 0.0 || peak_words - last_words < DRAIN_FALL_WORDS) begin
          fail($sformatf("hold drain: the delay of lane %0d fell from %0.1f to %0.1f port words over %0d frames, not by the %0.0f of a draining hold buffer",
                         port, peak_words, last_words, DRAIN_FRAMES, DRAIN_FALL_WORDS));
        end
      end
      check_counters("hold drain", 1'b1);
      $display("FIGURE transit_delay_peak_words %0d", int'(delay_peak(transit[0]) > delay_peak(transit[1])
                                                         ? delay_peak(transit[0]) : delay_peak(transit[1])));
      $display("FIGURE transit_delay_fall_words %0d", int'(fall_least));
      $display("FIGURE tx_frames_followed_directly %0d", direct[0] + direct[1]);
    endtask

    // ========================================================================
    // Test: receive clocks 200 ppm fast on a stream without idle words
    // ========================================================================

    // Back-to-back 2048-byte transit on both lanes, behind a 2048-byte add
    // frame taken on the idle lane just before the stream, or with the add
    // frame offered a number of core cycles after a lane's first /S/ is
    // driven (+offer_e and +offer_w). +spacing=relay sends the transit as
    // the relay does, with one idle word after every eighth frame. Without
    // idle words the stream is absorbed only while the hold buffer has
    // room, so transit frames may lose words once it can be full. The
    // figures give the transit frames lost or changed on each lane, and the
    // time from the first /S/ received to the /S/ of the first frame lost.
    task automatic test_hold_offset();
      tb_frame f;
      tb_frame added[2];
      tb_frame transit[2][$];
      int offer[2];
      int spacing;
      string stream;
      int lost[2];
      real first_lost_us;
      real limit_ns;
      watchdog_ns = OFFSET_FRAMES * 258.0 * 2.56 + 40000.0;
      offer = '{-1, -1};
      void'($value$plusargs("offer_e=%d", offer[0]));
      void'($value$plusargs("offer_w=%d", offer[1]));
      spacing = GAP_NONE;
      stream = "without idle words";
      if ($test$plusargs("spacing=relay")) begin
        spacing = GAP_RELAY;
        stream = "with an idle word after every eighth frame";
      end
      bring_up(1'b0);
      std_config();
      rx_ppm[0] = -199.96;
      rx_ppm[1] = -199.96;
      watch_from_here();

      for (int lane = 0; lane < 2; lane++) begin
        if (offer[lane] < 0) added[lane] = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd1, 1'b0));
        guard_add[lane] = added[lane];
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (offer[lane] < 0) wait_start(added[lane], 200);
      end
      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < OFFSET_FRAMES; i++) begin
          f = send_rx_gap(port, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'(i), 1'b0), spacing);
          transit[port].push_back(f);
        end
      end
      if (spacing == GAP_NONE) begin
        guard_watch = 1'b1;
        fork
          watch_hold_full();
        join_none
      end
      fork
        if (offer[0] >= 0) begin
          offer_late(0, transit[0][0], offer[0], added[0]);
          guard_add[0] = added[0];
        end
        if (offer[1] >= 0) begin
          offer_late(1, transit[1][0], offer[1], added[1]);
          guard_add[1] = added[1];
        end
      join

      // The drain waits for no frame that may be lost, so the stream is
      // first given the time to leave.
      if (spacing == GAP_NONE) begin
        limit_ns = $realtime + OFFSET_FRAMES * 258.0 * port_period_ns + 10000.0;
        while ((streams_busy() || transit_q[0].size() > 0 || transit_q[1].size() > 0) && $realtime < limit_ns) begin
          @(posedge cfg_clk);
        end
        guard_watch = 1'b0;
      end
      drain(OFFSET_FRAMES * 258.0 * port_period_ns + 20000.0, 1'b0, "hold offset");
      check_counters("hold offset", 1'b1);

      // a frame that left intact is done with no words lost
      first_lost_us = -1.0;
      for (int lane = 0; lane < 2; lane++) begin
        lost[lane] = 0;
        foreach (transit[lane][i]) begin
          real at_us;
          if (transit[lane][i].done && transit[lane][i].words_lost < 0) continue;
          lost[lane]++;
          at_us = (transit[lane][i].start_ns - transit[lane][0].start_ns) / 1000.0;
          if (first_lost_us < 0.0 || at_us < first_lost_us) first_lost_us = at_us;
        end
        $display("hold offset: %s, %0d frames %s, add frame %s, %0d transit frames ahead of it",
                 lane == 0 ? "txe" : "txw", OFFSET_FRAMES, stream,
                 offer[lane] < 0 ? "taken on the idle lane" : $sformatf("offered %0d core cycles after the first /S/", offer[lane]),
                 frames_ahead(transit[lane], added[lane]));
      end
      $display("FIGURE transit_delay_peak_words %0d", int'(delay_peak(transit[0]) > delay_peak(transit[1])
                                                         ? delay_peak(transit[0]) : delay_peak(transit[1])));
      $display("FIGURE transit_frames_lost_txe %0d", lost[0]);
      $display("FIGURE transit_frames_lost_txw %0d", lost[1]);
      if (first_lost_us >= 0.0) $display("FIGURE transit_first_loss_us %0.1f", first_lost_us);
      else $display("FIGURE transit_first_loss_us none");
    endtask

    // ========================================================================
    // Test: hold buffer overflow from receive clocks far out of rating
    // ========================================================================

    // The words other than idle received for a lane, less those sent other
    // than its add frame's, bound the hold buffer's words from above. The
    // add frame's words sent are bounded by its words taken and its /S/ and
    // /T/ words. The count takes in the start and terminate words on both
    // ports, so the bound is taken as reached four words short of the
    // buffer's size. It also takes in the transmit FIFO's words, so it is
    // reached early. From then on, the transit frames whose words may still
    // reach the merge may lose words.
    task automatic watch_hold_full();
      longint held;
      longint sent;
      while (guard_watch) begin
        @(posedge tx_clk);
        for (int lane = 0; lane < 2; lane++) begin
          if (guard_full_ns[lane] >= 0.0) continue;
          sent = tx_busy_words[lane] - guard_tx_from[lane];
          if (guard_add[lane] != null && guard_add[lane].started) sent -= guard_add[lane].words_taken + 2;
          held = rx_busy_words[lane] - guard_rx_from[lane] - (sent > 0 ? sent : 0);
          if (held < HOLD_WORDS - 4) continue;
          now_ns = $realtime;
          guard_full_ns[lane] = now_ns;
          foreach (transit_q[lane][i]) begin
            if (transit_q[lane][i].ended && transit_q[lane][i].end_ns + merge_margin_ns() < now_ns) continue;
            transit_q[lane][i].may_lose = 1'b1;
            transit_q[lane][i].may_lose_words = 1'b1;
          end
        end
      end
    endtask

    function automatic void watch_from_here();
      for (int lane = 0; lane < 2; lane++) begin
        guard_rx_from[lane] = rx_busy_words[lane];
        guard_tx_from[lane] = tx_busy_words[lane];
        guard_full_ns[lane] = -1.0;
        guard_add[lane] = null;
      end
    endfunction

    // A 2048-byte add frame on each idle lane, then back-to-back 2048-byte
    // transit without idle words from receive clocks 10000 ppm fast, 50
    // times the rating, so that the hold buffers overflow within the
    // stream. Once a buffer can be full, a transit frame may leave in
    // error with words left out, or be lost. Every other frame leaves
    // intact. A frame with other bytes fails under either FCS, and at
    // least one frame a lane must leave in error.
    task automatic hold_guard();
      tb_frame f;
      tb_frame transit[2][$];
      real limit_ns;
      int ahead;
      int intact;
      int in_error;
      int left_out;
      int lost;
      watchdog_ns = $realtime + GUARD_FRAMES * 258.0 * 2.56 + 20000.0;
      rx_ppm[0] = -GUARD_PPM;
      rx_ppm[1] = -GUARD_PPM;
      tx_ppm = 0.0;

      watch_from_here();
      for (int lane = 0; lane < 2; lane++) begin
        guard_add[lane] = send_add(lane, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'd1, 1'b0));
      end
      wait_start(guard_add[0], 200);
      wait_start(guard_add[1], 200);
      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < GUARD_FRAMES; i++) begin
          f = send_rx_gap(port, iq(nocopy_id(), 2048, 0, 0, MAC_OTHER, 8'(i), 1'b0), GAP_NONE);
          transit[port].push_back(f);
        end
      end
      guard_watch = 1'b1;
      fork
        watch_hold_full();
      join_none

      // The drain waits for no frame that may be lost, so every frame is
      // first given the time to leave.
      limit_ns = $realtime + GUARD_FRAMES * 258.0 * port_period_ns + 10000.0;
      while ((streams_busy() || transit_q[0].size() > 0 || transit_q[1].size() > 0) && $realtime < limit_ns) begin
        @(posedge cfg_clk);
      end
      guard_watch = 1'b0;
      drain(10000.0, 1'b0, "hold guard");
      rx_ppm[0] = 0.0;
      rx_ppm[1] = 0.0;
      check_counters("hold guard", 1'b1);

      // a frame in error has its words lost counted, and one never seen is not done
      for (int lane = 0; lane < 2; lane++) begin
        ahead = 0;
        intact = 0;
        in_error = 0;
        left_out = 0;
        lost = 0;
        foreach (transit[lane][i]) begin
          f = transit[lane][i];
          if (!f.may_lose_words) ahead++;
          else if (!f.done) lost++;
          else if (f.words_lost < 0) intact++;
          else begin
            in_error++;
            left_out += f.words_lost;
          end
        end
        $display("hold guard: lane %0d, buffer full at the earliest %0.1f us after the first /S/, %0d frames ahead of that, then %0d intact, %0d in error with %0d words left out, %0d lost",
                 lane, guard_full_ns[lane] < 0.0 ? -1.0 : (guard_full_ns[lane] - transit[lane][0].start_ns) / 1000.0,
                 ahead, intact, in_error, left_out, lost);
        $display("FIGURE transit_frames_in_error_%s %0d", lane == 0 ? "txe" : "txw", in_error);
        if (in_error == 0) fail($sformatf("hold guard: no transit frame left lane %0d in error, so its hold buffer never overflowed", lane));
      end
    endtask

    // ========================================================================
    // Test: one round of a run alone, after bring-up
    // ========================================================================

    task automatic test_round(string name);
      watchdog_ns = 80000.0;
      bring_up(1'b0);
      std_config();
      case (name)
        "renumber_runts": begin
          renumber_runts();
          check_counters("renumber runts", 1'b1);
        end
        "register_pair": begin
          register_pair_sweep();
          check_counters("register pair", 1'b1);
        end
        "reset_first_frames": reset_first_frames();
        "reset_seq_read": begin
          seq_read_reset_sweep();
          check_counters("sequence READ against a core reset");
        end
        "hold_sweep":  hold_sweep();
        "hold_random": hold_random();
        "hold_drain":  hold_drain();
        "hold_offer":  hold_offer();
        "hold_guard":  hold_guard();
        default: fail($sformatf("no round named %s", name));
      endcase
    endtask

  endclass

  // ==========================================================================
  // Run
  // ==========================================================================

  bench_runner runner;

  initial begin
    string name;
    int seed;
    real period;
    runner = new();
    name = "workload";
    seed = 1;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) period_25g_ns = period;
    verbose = $test$plusargs("verbose");
    half_25g_ps = int'(period_25g_ns * 500.0);
    half_10g_ps = int'(period_25g_ns * 1250.0);
    core_period_ns = period_25g_ns;
    test_name = name;
    seq[0] = new();
    seq[1] = new();
    if (self_check() != 0) fail("model self-check failed");

    case (name)
      "workload":     runner.test_workload();
      "compensation": runner.test_compensation();
      "renumber":     runner.test_renumber();
      "release":      runner.test_release();
      "pool":         runner.test_pool();
      "errors":       runner.test_errors();
      "registers":    runner.test_registers();
      "rate10":       runner.test_rate10();
      "switch":       runner.test_switch();
      "resets_alone": runner.test_resets_alone();
      "resets_min":   runner.test_resets_min();
      "hold":         runner.test_hold();
      "renumber_runts",
      "register_pair",
      "reset_first_frames",
      "reset_seq_read",
      "hold_sweep",
      "hold_random",
      "hold_drain",
      "hold_offer",
      "hold_guard":   runner.test_round(name);
      "hold_offset":  runner.test_hold_offset();
      "hold_offers":  runner.test_hold_offers();
      default: begin
        fail($sformatf("unknown test %s", name));
        clocks_run = 1'b1;
      end
    endcase

    runner.summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
