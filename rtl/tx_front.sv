// ============================================================================
// tx_front.sv : crossing to the transmit clock and PCS encode
// ============================================================================

module tx_front
  import rly_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  lane_word_t  in_word,
  output logic [5:0]  level,
  output logic        write,
  input  logic        hold_growing,
  output logic        ev_frame,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        scan_en,
  output logic [63:0] pcs_data,
  output logic [7:0]  pcs_ctrl
);

  localparam int FIFO_WIDTH = 66;
  localparam int FIFO_BITS  = 5;
  localparam int FIFO_DEPTH = 26;

  // Of consecutive frames, at most this many go without an idle word after
  // them while the hold buffer does not grow.
  localparam int LEAVE_RUN = 7;

  localparam logic [63:0] WORD_IDLE  = 64'h0707_0707_0707_0707;
  localparam logic [63:0] WORD_START = 64'hD555_5555_5555_55FB;
  localparam logic [63:0] WORD_TERM  = 64'h0707_0707_0707_07FD;
  localparam logic [63:0] WORD_ABORT = 64'h0707_0707_0707_FDFE;
  localparam logic [7:0]  CHAR_TERM  = 8'hFD;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_GAP,
    TX_DATA,
    TX_TERM,
    TX_SKIP
  } tx_state_t;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic core_rst;
  logic wr_ready;
  logic taking;
  logic push;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  // Outside a frame, words are dropped up to the next first word. After a
  // transmit reset this discards the rest of a frame already under way.
  assign push = in_valid & wr_ready & (taking | in_word.sop);

  always_ff @(posedge core_clk) begin
    if (core_rst | ~wr_ready) begin
      taking <= 1'b0;
    end else if (push) begin
      taking <= ~in_word.eop;
    end
  end

  // Every word taken counts for the merge's credit, also one discarded
  // during a transmit reset, so the credit returns after the reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write    <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      write    <= in_valid;
      ev_frame <= push & in_word.eop;
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic                  rd_valid;
  logic [FIFO_WIDTH-1:0] rd_data;
  logic [FIFO_BITS:0]    rd_level;
  logic                  rd_marked;
  logic                  rd_clear;
  logic                  fetch;

  // A short last word carries its byte count in lane 7, which lies beyond
  // the frame, so a FIFO row needs only the end and short flags beside the
  // data.
  logic        in_short;
  logic [63:0] in_data;

  assign in_short = in_word.eop & (in_word.bytes != 3'd0);
  assign in_data  = in_short ? {in_word.bytes, in_word.data[60:0]} : in_word.data;

  fifo_async #(
    .WIDTH     (FIFO_WIDTH),
    .MARKS     (1'b1),
    .ADDR_BITS (FIFO_BITS),
    .DEPTH     (FIFO_DEPTH)
  ) u_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .scan_en   (scan_en),
    .wr_en     (push),
    .wr_mark   (in_word.eop),
    .wr_data   ({in_word.eop, in_short, in_data}),
    .wr_ready  (wr_ready),
    .wr_level  (level),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_rst_n),
    .rd_en     (fetch),
    .rd_mark   (rd_data[65]),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_level  (rd_level),
    .rd_marked (rd_marked),
    .rd_clear  (rd_clear)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  logic tx_rst;

  always_ff @(posedge tx_clk) begin
    tx_rst <= ~tx_rst_n;
  end

  // head word register
  // The FIFO head is registered before it is encoded, which keeps the path
  // from the storage rows within the crossing bound.
  logic                  take;
  logic                  head_valid;
  logic                  head_clk;
  logic [FIFO_WIDTH-1:0] head_q;
  logic [63:0]           head_data;
  logic [2:0]            head_bytes;
  logic                  head_eop;

  assign fetch = rd_valid & (~head_valid | take);

  clk_gate u_head_gate (
    .clk     (tx_clk),
    .en      (fetch),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= rd_data;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst | rd_clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= fetch | (head_valid & ~take);
    end
  end

  assign head_data  = head_q[63:0];
  assign head_bytes = head_q[64] ? head_q[63:61] : 3'd0;
  assign head_eop   = head_q[65];

  // start threshold, counting the head word
  logic [FIFO_BITS:0] held;
  logic               start_ready;

  assign held        = rd_level + {{FIFO_BITS{1'b0}}, head_valid};
  assign start_ready = head_valid & ((held >= 6'd8) | rd_marked | head_eop);

  // The next frame follows the word that holds /T/ directly when it can
  // start, so a backlog drains. After LEAVE_RUN frames in a row followed
  // directly, the next is followed by one idle word, which a transmitter
  // downstream with a slower clock can leave out, even while this one
  // drains a backlog. That idle word is left out too only while the merge's
  // hold buffer grows above the level of its last add frame.
  logic       hold_growing_s;
  logic [2:0] left_run;
  logic       gap_waived;

  sync_bit u_sync_hold_growing (
    .clk (tx_clk),
    .d   (hold_growing),
    .q   (hold_growing_s)
  );

  assign gap_waived = left_run != 3'(LEAVE_RUN) | hold_growing_s;

  tx_state_t state;
  tx_state_t state_next;
  logic      send_start;
  logic      send_data;
  logic      send_term;
  logic      send_abort;

  always_comb begin
    state_next = state;
    take       = 1'b0;
    send_start = 1'b0;
    send_data  = 1'b0;
    send_term  = 1'b0;
    send_abort = 1'b0;

    case (state)
      TX_IDLE: begin
        if (start_ready) begin
          send_start = 1'b1;
          state_next = TX_DATA;
        end
      end

      // the idle word owed after the word of a terminate
      TX_GAP: begin
        if (start_ready & gap_waived) begin
          send_start = 1'b1;
          state_next = TX_DATA;
        end else begin
          state_next = TX_IDLE;
        end
      end

      // An empty FIFO, or a flush after a core reset, ends the frame with an
      // error character. The rest of the frame is then dropped as it
      // arrives, or with the flush.
      TX_DATA: begin
        if (!head_valid || rd_clear) begin
          send_abort = 1'b1;
          state_next = TX_SKIP;
        end else begin
          send_data = 1'b1;
          take      = 1'b1;
          if (head_eop) begin
            state_next = head_bytes == 3'd0 ? TX_TERM : TX_GAP;
          end
        end
      end

      // terminate alone after a full last word
      TX_TERM: begin
        send_term  = 1'b1;
        state_next = TX_GAP;
      end

      TX_SKIP: begin
        if (rd_clear) begin
          state_next = TX_IDLE;
        end else if (head_valid) begin
          take = 1'b1;
          if (head_eop) begin
            state_next = TX_IDLE;
          end
        end
      end

      default: begin
        state_next = TX_IDLE;
      end
    endcase

    if (tx_rst) begin
      state_next = TX_IDLE;
      take       = 1'b0;
      send_start = 1'b0;
      send_data  = 1'b0;
      send_term  = 1'b0;
      send_abort = 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    state <= state_next;
  end

  // frames in a row followed directly by the next; any idle word sent
  // between frames ends the run
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      left_run <= 3'd0;
    end else if (state == TX_GAP && send_start) begin
      left_run <= left_run == 3'(LEAVE_RUN) ? left_run : left_run + 3'd1;
    end else if ((state == TX_GAP || state == TX_IDLE) && !send_start) begin
      left_run <= 3'd0;
    end
  end

  // PCS word
  logic        partial;
  logic [63:0] fill_data;
  logic [7:0]  fill_ctrl;
  logic [63:0] word_data;
  logic [7:0]  word_ctrl;

  assign partial = head_eop & (head_bytes != 3'd0);

  always_comb begin
    if (send_start) begin
      fill_data = WORD_START;
      fill_ctrl = 8'h01;
    end else if (send_term) begin
      fill_data = WORD_TERM;
      fill_ctrl = 8'hFF;
    end else if (send_abort) begin
      fill_data = WORD_ABORT;
      fill_ctrl = 8'hFF;
    end else begin
      fill_data = WORD_IDLE;
      fill_ctrl = 8'hFF;
    end

    for (int i = 0; i < 8; i++) begin
      if (send_data & (~partial | (3'(i) < head_bytes))) begin
        word_data[8*i +: 8] = head_data[8*i +: 8];
        word_ctrl[i]        = 1'b0;
      end else if (send_data & (3'(i) == head_bytes)) begin
        word_data[8*i +: 8] = CHAR_TERM;
        word_ctrl[i]        = 1'b1;
      end else begin
        word_data[8*i +: 8] = fill_data[8*i +: 8];
        word_ctrl[i]        = fill_ctrl[i];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    pcs_data <= word_data;
    pcs_ctrl <= word_ctrl;
  end

endmodule
