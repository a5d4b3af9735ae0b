// ============================================================================
// cfg_core.sv : core-side configuration copy, counters and commands
// ============================================================================

module cfg_core
  import rly_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration copy from the register file
  input  logic        cfg_req,
  input  core_cfg_t   cfg_data,
  output logic        cfg_ack,
  output logic        reload_req,

  // sequence table command
  input  logic        cmd_req,
  input  seq_cmd_t    cmd,
  input  logic        cmd_lane,
  output logic        cmd_ack,
  output logic [31:0] cmd_rdata,

  // counter and status mirror
  output logic        stat_req,
  output logic [7:0]  stat_addr,
  output logic [63:0] stat_data,
  input  logic        stat_ack,

  // core units
  output core_cfg_t   cfg,
  output logic        cfg_ready,
  input  logic        mode_10g,
  input  logic [8:0]  free_rows,
  input  events_t     events,

  output logic        seq_cmd_valid_e,
  output logic        seq_cmd_valid_w,
  output seq_cmd_t    seq_cmd,
  input  logic        seq_done_e,
  input  logic        seq_done_w,
  input  logic [31:0] seq_rdata_e,
  input  logic [31:0] seq_rdata_w
);

  localparam logic [31:0] RESIDENCE_25G_RESET = 32'h0064_0000;
  localparam logic [31:0] RESIDENCE_10G_RESET = 32'h00FA_0000;

  localparam int COUNTERS = 15;
  localparam int PAIRS    = (COUNTERS + 1) / 2;

  // ==========================================================================
  // Reset and synchronizers
  // ==========================================================================

  logic rst;

  always_ff @(posedge clk) rst <= ~rst_n;

  logic cfg_req_s;
  logic cmd_req_s;
  logic stat_ack_s;

  sync_bit #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({cfg_req, cmd_req, stat_ack}),
    .q   ({cfg_req_s, cmd_req_s, stat_ack_s})
  );

  // reload_req is low from a reset until the first copy has arrived. The
  // register file keeps sending copies while it sees it low and shows the
  // counters as 0 meanwhile. A level held until the copy arrives can't be
  // missed, however short the reset.
  assign reload_req = cfg_ready;

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // cfg_ack follows cfg_req in reset too, which ends a transfer in flight
  // without a capture. Were it cleared instead, the core could capture a
  // snapshot that the register file, not yet aware of the reset, is
  // replacing.
  logic take;

  assign take = cfg_req_s ^ cfg_ack;

  always_ff @(posedge clk) cfg_ack <= cfg_req_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready <= 1'b0;
    end else if (take) begin
      cfg_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- fields with a reset value
  logic                      copy_en;
  logic                      renum_en;
  logic [31:0]               link_delay_w;
  logic [31:0]               link_delay_e;
  logic [31:0]               residence_25g;
  logic [31:0]               residence_10g;
  logic [MAC_ENTRIES-1:0]    mac_valid;
  logic [RELEASE_QUEUES-1:0] queue_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_en   <= 1'b1;
      renum_en  <= 1'b1;
      mac_valid <= '0;
    end else if (take) begin
      copy_en   <= cfg_data.copy_en;
      renum_en  <= cfg_data.renum_en;
      mac_valid <= cfg_data.mac_valid;
    end
  end

  gated_reg #(
    .WIDTH (32)
  ) u_link_delay_w (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rst | take),
    .d       (cfg_data.link_delay_w & {32{~rst}}),
    .q       (link_delay_w)
  );

  gated_reg #(
    .WIDTH (32)
  ) u_link_delay_e (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rst | take),
    .d       (cfg_data.link_delay_e & {32{~rst}}),
    .q       (link_delay_e)
  );

  gated_reg #(
    .WIDTH (32)
  ) u_residence_25g (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rst | take),
    .d       (rst ? RESIDENCE_25G_RESET : cfg_data.residence_25g),
    .q       (residence_25g)
  );

  gated_reg #(
    .WIDTH (32)
  ) u_residence_10g (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rst | take),
    .d       (rst ? RESIDENCE_10G_RESET : cfg_data.residence_10g),
    .q       (residence_10g)
  );

  gated_reg #(
    .WIDTH (RELEASE_QUEUES)
  ) u_queue_en (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rst | take),
    .d       (cfg_data.queue_en & {RELEASE_QUEUES{~rst}}),
    .q       (queue_en)
  );

  // ---------------------------------------------------------------- fields without one
  // Horizon, MAC addresses and queue match fields keep their old contents
  // through a reset, because the cleared valid and enable bits mask them
  // until the first copy arrives.
  logic [29:0]                     horizon_ns;
  logic [MAC_ENTRIES-1:0][47:0]    mac;
  logic [RELEASE_QUEUES-1:0][15:0] queue_value;
  logic [RELEASE_QUEUES-1:0][15:0] queue_mask;

  gated_reg #(
    .WIDTH (30)
  ) u_horizon_ns (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (take),
    .d       (cfg_data.horizon_ns),
    .q       (horizon_ns)
  );

  for (genvar m = 0; m < MAC_ENTRIES; m++) begin : g_mac
    gated_reg #(
      .WIDTH (48)
    ) u_mac (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (take),
      .d       (cfg_data.mac[m]),
      .q       (mac[m])
    );
  end

  for (genvar q = 0; q < RELEASE_QUEUES; q++) begin : g_queue
    gated_reg #(
      .WIDTH (32)
    ) u_match (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (take),
      .d       ({cfg_data.queue_mask[q], cfg_data.queue_value[q]}),
      .q       ({queue_mask[q], queue_value[q]})
    );
  end

  always_comb begin
    cfg.copy_en       = copy_en;
    cfg.renum_en      = renum_en;
    cfg.link_delay_w  = link_delay_w;
    cfg.link_delay_e  = link_delay_e;
    cfg.residence_25g = residence_25g;
    cfg.residence_10g = residence_10g;
    cfg.horizon_ns    = horizon_ns;
    cfg.mac_valid     = mac_valid;
    cfg.mac           = mac;
    cfg.queue_en      = queue_en;
    cfg.queue_value   = queue_value;
    cfg.queue_mask    = queue_mask;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  events_t events_q;

  always_ff @(posedge clk) events_q <= events;

  // ---------------------------------------------------------------- steps in register order
  logic [COUNTERS-1:0][1:0] step;

  always_comb begin
    step[0]  = {1'b0, events_q.rx_frame_w};
    step[1]  = {1'b0, events_q.rx_frame_e};
    step[2]  = {1'b0, events_q.rx_bad_w};
    step[3]  = {1'b0, events_q.rx_bad_e};
    step[4]  = {1'b0, events_q.tx_frame_w};
    step[5]  = {1'b0, events_q.tx_frame_e};
    step[6]  = {1'b0, events_q.add_abort_e};
    step[7]  = {1'b0, events_q.add_abort_w};
    step[8]  = 2'(events_q.copy_frame[0]) + 2'(events_q.copy_frame[1]);
    step[9]  = 2'(events_q.copy_drop_row[0]) + 2'(events_q.copy_drop_row[1]);
    step[10] = 2'(events_q.copy_drop_err[0]) + 2'(events_q.copy_drop_err[1]);
    step[11] = 2'(events_q.copy_drop_horizon[0]) + 2'(events_q.copy_drop_horizon[1]);
    step[12] = {1'b0, events_q.renum_pass_e};
    step[13] = {1'b0, events_q.renum_pass_w};
    step[14] = {1'b0, events_q.rel_frame};
  end

  // ---------------------------------------------------------------- counters
  // The carry out of the low half is registered, so a count equals
  // {high + carry, low}. The carry is set for one cycle only, since events
  // are frames and come several cycles apart.
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       carry;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] low_sum;

    assign low_sum = {1'b0, count_low[i]} + 17'(step[i]);

    gated_reg #(
      .WIDTH (16)
    ) u_low (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (rst | (|step[i])),
      .d       (low_sum[15:0] & {16{~rst}}),
      .q       (count_low[i])
    );

    gated_reg #(
      .WIDTH (16)
    ) u_high (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (rst | carry[i]),
      .d       ((count_high[i] + 16'd1) & {16{~rst}}),
      .q       (count_high[i])
    );

    always_ff @(posedge clk) carry[i] <= low_sum[16] & ~rst;
  end

  // ==========================================================================
  // Counter and status mirror
  // ==========================================================================

  // Registers go out two at a time, from 0x60 up. STATUS takes the high half
  // of the last pair. A pair waits one cycle while one of its carries is set.
  logic [2*PAIRS-1:0][31:0] mirror_word;
  logic [2*PAIRS-1:0]       mirror_carry;

  always_comb begin
    for (int entry = 0; entry < COUNTERS; entry++) begin
      mirror_word[entry]  = {count_high[entry], count_low[entry]};
      mirror_carry[entry] = carry[entry];
    end
    mirror_word[2*PAIRS-1]  = {15'b0, free_rows, 7'b0, mode_10g};
    mirror_carry[2*PAIRS-1] = 1'b0;
  end

  logic [2:0] pair;
  logic [2:0] sent_pair;
  logic       stat_idle;
  logic       stat_load;

  assign stat_idle = (stat_req == stat_ack_s);
  assign stat_load = stat_idle & ~rst & ~mirror_carry[2*pair] & ~mirror_carry[2*pair+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_req <= 1'b0;
      pair     <= 3'd0;
    end else if (stat_load) begin
      stat_req <= ~stat_req;
      pair     <= pair + 3'd1;
    end
  end

  gated_reg #(
    .WIDTH (67)
  ) u_stat (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (stat_load),
    .d       ({pair, mirror_word[2*pair+1], mirror_word[2*pair]}),
    .q       ({sent_pair, stat_data})
  );

  assign stat_addr = {4'h6, sent_pair, 1'b0};

  // ==========================================================================
  // Sequence table command
  // ==========================================================================

  // Four-phase handshake. During reset cmd_ack follows cmd_req, so a command
  // caught by a core reset is answered with a zero entry instead of running
  // after the reset has cleared the tables.
  logic cmd_start;
  logic cmd_running;
  logic cmd_west;
  logic cmd_done;

  assign cmd_start = cmd_req_s & ~cmd_ack & ~cmd_running & ~rst;
  assign cmd_done  = cmd_running & (cmd_west ? seq_done_w : seq_done_e);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ack         <= cmd_req_s;
      cmd_running     <= 1'b0;
      seq_cmd_valid_e <= 1'b0;
      seq_cmd_valid_w <= 1'b0;
    end else begin
      seq_cmd_valid_e <= cmd_start & ~cmd_lane;
      seq_cmd_valid_w <= cmd_start & cmd_lane;
      if (cmd_start) begin
        cmd_running <= 1'b1;
        cmd_west    <= cmd_lane;
      end else if (cmd_done) begin
        cmd_running <= 1'b0;
        cmd_ack     <= 1'b1;
      end else if (~cmd_running & ~cmd_req_s) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  gated_reg #(
    .WIDTH ($bits(seq_cmd_t))
  ) u_seq_cmd (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (cmd_start),
    .d       (cmd),
    .q       (seq_cmd)
  );

  // The result is loaded only while cmd_ack is low, on the edge that raises
  // it or before, so the bus stays still while the acknowledge crosses. A
  // reset keeps a completed command's result and answers any other with 0.
  gated_reg #(
    .WIDTH (32)
  ) u_cmd_rdata (
    .clk     (clk),
    .scan_en (scan_en),
    .en      ((rst & ~cmd_ack) | cmd_done),
    .d       ((cmd_west ? seq_rdata_w : seq_rdata_e) & {32{~rst}}),
    .q       (cmd_rdata)
  );

endmodule
