// ============================================================================
// calendula_rly.sv : dual-ring eCPRI downlink relay, top level
// ============================================================================

module calendula_rly
  import rly_pkg::*;
(
  // clock entry
  input  logic         syn_clk_25g,
  input  logic         syn_clk_10g,
  input  logic         core_clk_sel,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  output logic         core_clk_out,

  // west port
  input  logic         rxw_clk,
  input  logic         rxw_rst_n,
  input  logic [63:0]  rxw_data,
  input  logic [7:0]   rxw_ctrl,
  output logic [63:0]  txw_data,
  output logic [7:0]   txw_ctrl,

  // east port
  input  logic         rxe_clk,
  input  logic         rxe_rst_n,
  input  logic [63:0]  rxe_data,
  input  logic [7:0]   rxe_ctrl,
  output logic [63:0]  txe_data,
  output logic [7:0]   txe_ctrl,

  // transmit clock
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // local release
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,
  output logic [4:0]   rel_queue,
  output logic         rel_sop,
  output logic         rel_eop,
  output logic [3:0]   rel_bytes,

  // local add, eastbound
  input  logic         adde_valid,
  output logic         adde_ready,
  input  logic [63:0]  adde_data,
  input  logic         adde_sop,
  input  logic         adde_eop,
  input  logic [2:0]   adde_bytes,

  // local add, westbound
  input  logic         addw_valid,
  output logic         addw_ready,
  input  logic [63:0]  addw_data,
  input  logic         addw_sop,
  input  logic         addw_eop,
  input  logic [2:0]   addw_bytes,

  // register ring
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_cmd,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_cmd,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // time of day
  input  logic [79:0]  tod,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic switch_clk;
  logic mode_10g;
  logic mode_10g_core;
  logic core_clk;
  logic rxw_clk_t;
  logic rxe_clk_t;
  logic tx_clk_t;
  logic cfg_clk_t;

  clk_core_mux u_clk_core_mux (
    .clk_25g  (syn_clk_25g),
    .clk_10g  (syn_clk_10g),
    .sel_10g  (core_clk_sel),
    .rst_n    (core_rst_n),
    .clk_out  (switch_clk),
    .mode_10g (mode_10g)
  );

  clk_test_mux u_core_test_mux (
    .clk_func  (switch_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  clk_test_mux u_rxw_test_mux (
    .clk_func  (rxw_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxw_clk_t)
  );

  clk_test_mux u_rxe_test_mux (
    .clk_func  (rxe_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rxe_clk_t)
  );

  clk_test_mux u_tx_test_mux (
    .clk_func  (tx_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_t)
  );

  clk_test_mux u_cfg_test_mux (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk_t)
  );

  assign core_clk_out = core_clk;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_s;
  logic rxw_rst_n_s;
  logic rxe_rst_n_s;
  logic tx_rst_n_s;
  logic cfg_rst_n_s;

  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_s)
  );

  rst_sync u_rxw_rst_sync (
    .clk       (rxw_clk_t),
    .rst_n_in  (rxw_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxw_rst_n_s)
  );

  rst_sync u_rxe_rst_sync (
    .clk       (rxe_clk_t),
    .rst_n_in  (rxe_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxe_rst_n_s)
  );

  rst_sync u_tx_rst_sync (
    .clk       (tx_clk_t),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_n_s)
  );

  rst_sync u_cfg_rst_sync (
    .clk       (cfg_clk_t),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n_s)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  core_cfg_t  cfg;
  logic [31:0] residence;
  logic [31:0] link_delay_w;
  logic [31:0] link_delay_e;
  logic       cfg_ready;
  events_t    events;
  logic [8:0] free_rows;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic        cfg_req;
  core_cfg_t   cfg_data;
  logic        cfg_ack;
  logic        reload_req;
  logic        cmd_req;
  seq_cmd_t    cmd;
  logic        cmd_lane;
  logic        cmd_ack;
  logic [31:0] cmd_rdata;
  logic        stat_req;
  logic [7:0]  stat_addr;
  logic [63:0] stat_data;
  logic        stat_ack;

  logic        seq_cmd_valid_e;
  logic        seq_cmd_valid_w;
  seq_cmd_t    seq_cmd;
  logic        seq_done_e;
  logic        seq_done_w;
  logic [31:0] seq_rdata_e;
  logic [31:0] seq_rdata_w;

  ring_slave u_ring_slave (
    .clk            (cfg_clk_t),
    .rst_n          (cfg_rst_n_s),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk        (cfg_clk_t),
    .rst_n      (cfg_rst_n_s),
    .scan_en    (scan_en),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .reload_req (reload_req),
    .cmd_req    (cmd_req),
    .cmd        (cmd),
    .cmd_lane   (cmd_lane),
    .cmd_ack    (cmd_ack),
    .cmd_rdata  (cmd_rdata),
    .stat_req   (stat_req),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack)
  );

  cfg_core u_cfg_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n_s),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .reload_req      (reload_req),
    .cmd_req         (cmd_req),
    .cmd             (cmd),
    .cmd_lane        (cmd_lane),
    .cmd_ack         (cmd_ack),
    .cmd_rdata       (cmd_rdata),
    .stat_req        (stat_req),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack),
    .cfg             (cfg),
    .cfg_ready       (cfg_ready),
    .mode_10g        (mode_10g_core),
    .free_rows       (free_rows),
    .events          (events),
    .seq_cmd_valid_e (seq_cmd_valid_e),
    .seq_cmd_valid_w (seq_cmd_valid_w),
    .seq_cmd         (seq_cmd),
    .seq_done_e      (seq_done_e),
    .seq_done_w      (seq_done_w),
    .seq_rdata_e     (seq_rdata_e),
    .seq_rdata_w     (seq_rdata_w)
  );

  // core mode
  // The switch's enable changes only while the core clock is stopped, but it
  // is clocked by a synthesizer input, so the core takes it through a
  // synchronizer and registers the residence time it selects. The link
  // delays are registered with it, so that both parts of the compensation
  // addend change on one edge and come from one copy.
  sync_bit u_mode_sync (
    .clk (core_clk),
    .d   (mode_10g),
    .q   (mode_10g_core)
  );

  always_ff @(posedge core_clk) begin
    residence    <= mode_10g_core ? cfg.residence_10g : cfg.residence_25g;
    link_delay_w <= cfg.link_delay_w;
    link_delay_e <= cfg.link_delay_e;
  end

  // receive hold
  // The receivers' core side stays in reset until the core has its
  // configuration again, so that frames arriving before it are discarded
  // whole, as during the reset, and none meets the copy's reset values.
  logic rx_core_rst_n;

  assign rx_core_rst_n = core_rst_n_s & cfg_ready;

  // ==========================================================================
  // Eastbound lane: west receive to east transmit
  // ==========================================================================

  logic         e_rx_valid;
  lane_word_t   e_rx_word;
  logic         e_in_valid;
  lane_word_t   e_in_word;
  logic         e_class_valid;
  frame_class_t e_class;
  logic         e_mg_valid;
  lane_word_t   e_mg_word;
  logic         e_eg_valid;
  lane_word_t   e_eg_word;
  logic [5:0]   e_tx_level;
  logic         e_hold_growing;
  logic         e_tx_write;

  rx_front u_rx_front_w (
    .rx_clk     (rxw_clk_t),
    .rx_rst_n   (rxw_rst_n_s),
    .pcs_data   (rxw_data),
    .pcs_ctrl   (rxw_ctrl),
    .core_clk   (core_clk),
    .core_rst_n (rx_core_rst_n),
    .scan_en    (scan_en),
    .out_valid  (e_rx_valid),
    .out_word   (e_rx_word)
  );

  rw_ingress u_rw_ingress_e (
    .clk         (core_clk),
    .rst_n       (core_rst_n_s),
    .scan_en     (scan_en),
    .in_valid    (e_rx_valid),
    .in_word     (e_rx_word),
    .link_delay  (link_delay_w),
    .residence   (residence),
    .copy_en     (cfg.copy_en),
    .queue_en    (cfg.queue_en),
    .queue_value (cfg.queue_value),
    .queue_mask  (cfg.queue_mask),
    .out_valid   (e_in_valid),
    .out_word    (e_in_word),
    .class_valid (e_class_valid),
    .class_out   (e_class),
    .ev_frame    (events.rx_frame_w),
    .ev_bad      (events.rx_bad_w)
  );

  egress_merge u_egress_merge_e (
    .clk           (core_clk),
    .rst_n         (core_rst_n_s),
    .scan_en       (scan_en),
    .cfg_ready     (cfg_ready),
    .transit_valid (e_in_valid),
    .transit_word  (e_in_word),
    .add_valid     (adde_valid),
    .add_ready     (adde_ready),
    .add_data      (adde_data),
    .add_sop       (adde_sop),
    .add_eop       (adde_eop),
    .add_bytes     (adde_bytes),
    .tx_level      (e_tx_level),
    .tx_write      (e_tx_write),
    .hold_growing  (e_hold_growing),
    .out_valid     (e_mg_valid),
    .out_word      (e_mg_word),
    .ev_add_abort  (events.add_abort_e)
  );

  rw_egress u_rw_egress_e (
    .clk           (core_clk),
    .rst_n         (core_rst_n_s),
    .scan_en       (scan_en),
    .in_valid      (e_mg_valid),
    .in_word       (e_mg_word),
    .renum_en      (cfg.renum_en),
    .mac_valid     (cfg.mac_valid),
    .mac           (cfg.mac),
    .seq_cmd_valid (seq_cmd_valid_e),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done_e),
    .seq_rdata     (seq_rdata_e),
    .out_valid     (e_eg_valid),
    .out_word      (e_eg_word),
    .ev_renum_pass (events.renum_pass_e)
  );

  tx_front u_tx_front_e (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_s),
    .in_valid     (e_eg_valid),
    .in_word      (e_eg_word),
    .level        (e_tx_level),
    .write        (e_tx_write),
    .hold_growing (e_hold_growing),
    .ev_frame     (events.tx_frame_e),
    .tx_clk       (tx_clk_t),
    .tx_rst_n     (tx_rst_n_s),
    .scan_en      (scan_en),
    .pcs_data     (txe_data),
    .pcs_ctrl     (txe_ctrl)
  );

  // ==========================================================================
  // Westbound lane: east receive to west transmit
  // ==========================================================================

  logic         w_rx_valid;
  lane_word_t   w_rx_word;
  logic         w_in_valid;
  lane_word_t   w_in_word;
  logic         w_class_valid;
  frame_class_t w_class;
  logic         w_mg_valid;
  lane_word_t   w_mg_word;
  logic         w_eg_valid;
  lane_word_t   w_eg_word;
  logic [5:0]   w_tx_level;
  logic         w_hold_growing;
  logic         w_tx_write;

  rx_front u_rx_front_e (
    .rx_clk     (rxe_clk_t),
    .rx_rst_n   (rxe_rst_n_s),
    .pcs_data   (rxe_data),
    .pcs_ctrl   (rxe_ctrl),
    .core_clk   (core_clk),
    .core_rst_n (rx_core_rst_n),
    .scan_en    (scan_en),
    .out_valid  (w_rx_valid),
    .out_word   (w_rx_word)
  );

  rw_ingress u_rw_ingress_w (
    .clk         (core_clk),
    .rst_n       (core_rst_n_s),
    .scan_en     (scan_en),
    .in_valid    (w_rx_valid),
    .in_word     (w_rx_word),
    .link_delay  (link_delay_e),
    .residence   (residence),
    .copy_en     (cfg.copy_en),
    .queue_en    (cfg.queue_en),
    .queue_value (cfg.queue_value),
    .queue_mask  (cfg.queue_mask),
    .out_valid   (w_in_valid),
    .out_word    (w_in_word),
    .class_valid (w_class_valid),
    .class_out   (w_class),
    .ev_frame    (events.rx_frame_e),
    .ev_bad      (events.rx_bad_e)
  );

  egress_merge u_egress_merge_w (
    .clk           (core_clk),
    .rst_n         (core_rst_n_s),
    .scan_en       (scan_en),
    .cfg_ready     (cfg_ready),
    .transit_valid (w_in_valid),
    .transit_word  (w_in_word),
    .add_valid     (addw_valid),
    .add_ready     (addw_ready),
    .add_data      (addw_data),
    .add_sop       (addw_sop),
    .add_eop       (addw_eop),
    .add_bytes     (addw_bytes),
    .tx_level      (w_tx_level),
    .tx_write      (w_tx_write),
    .hold_growing  (w_hold_growing),
    .out_valid     (w_mg_valid),
    .out_word      (w_mg_word),
    .ev_add_abort  (events.add_abort_w)
  );

  rw_egress u_rw_egress_w (
    .clk           (core_clk),
    .rst_n         (core_rst_n_s),
    .scan_en       (scan_en),
    .in_valid      (w_mg_valid),
    .in_word       (w_mg_word),
    .renum_en      (cfg.renum_en),
    .mac_valid     (cfg.mac_valid),
    .mac           (cfg.mac),
    .seq_cmd_valid (seq_cmd_valid_w),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done_w),
    .seq_rdata     (seq_rdata_w),
    .out_valid     (w_eg_valid),
    .out_word      (w_eg_word),
    .ev_renum_pass (events.renum_pass_w)
  );

  tx_front u_tx_front_w (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_s),
    .in_valid     (w_eg_valid),
    .in_word      (w_eg_word),
    .level        (w_tx_level),
    .write        (w_tx_write),
    .hold_growing (w_hold_growing),
    .ev_frame     (events.tx_frame_w),
    .tx_clk       (tx_clk_t),
    .tx_rst_n     (tx_rst_n_s),
    .scan_en      (scan_en),
    .pcs_data     (txw_data),
    .pcs_ctrl     (txw_ctrl)
  );

  // ==========================================================================
  // Local copy and release
  // ==========================================================================

  rel_path u_rel_path (
    .clk               (core_clk),
    .rst_n             (core_rst_n_s),
    .scan_en           (scan_en),
    .copy_en           (cfg.copy_en),
    .horizon_ns        (cfg.horizon_ns),
    .tod               (tod),
    .e_valid           (e_in_valid),
    .e_word            (e_in_word),
    .e_class_valid     (e_class_valid),
    .e_class           (e_class),
    .w_valid           (w_in_valid),
    .w_word            (w_in_word),
    .w_class_valid     (w_class_valid),
    .w_class           (w_class),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_data          (rel_data),
    .rel_queue         (rel_queue),
    .rel_sop           (rel_sop),
    .rel_eop           (rel_eop),
    .rel_bytes         (rel_bytes),
    .free_rows         (free_rows),
    .ev_copy_frame     (events.copy_frame),
    .ev_copy_drop_row  (events.copy_drop_row),
    .ev_copy_drop_err  (events.copy_drop_err),
    .ev_copy_drop_horizon (events.copy_drop_horizon),
    .ev_rel_frame      (events.rel_frame)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Chains are stitched between scan_in and these gates after placement.
  assign scan_out = scan_in & {16{scan_mode}};

endmodule
