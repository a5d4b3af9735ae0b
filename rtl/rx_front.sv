// ============================================================================
// rx_front.sv : PCS receive decode and crossing to the core
// ============================================================================

module rx_front
  import rly_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] pcs_data,
  input  logic [7:0]  pcs_ctrl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        out_valid,
  output lane_word_t  out_word
);

  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERM  = 8'hFD;
  localparam int         FIFO_WIDTH = 69;
  localparam int         FIFO_BITS  = 3;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_DATA0,
    RX_PRE4,
    RX_DATA4,
    RX_DROP
  } rx_state_t;

  // First lane whose bit is set, 8 when none is.
  function automatic logic [3:0] first_lane(logic [7:0] lanes);
    logic [3:0] lane;
    lane = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (lanes[i]) begin
        lane = 4'(i);
      end
    end
    return lane;
  endfunction

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic        rx_rst;
  logic [63:0] cur_data;
  logic [7:0]  cur_ctrl;
  logic [31:0] carry;

  always_ff @(posedge rx_clk) begin
    rx_rst <= ~rx_rst_n;
  end

  // input register
  always_ff @(posedge rx_clk) begin
    cur_data <= pcs_data;
    cur_ctrl <= pcs_ctrl;
    carry    <= cur_data[63:32];
  end

  // lane classes
  logic [7:0] lane_start;
  logic [7:0] lane_stop;
  logic [7:0] lane_bad;
  logic [7:0] lane_lead;
  logic [7:0] lane_lead_hi;
  logic       next_stop0;
  logic       next_start0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_start[i] = cur_ctrl[i] & (cur_data[8*i +: 8] == CHAR_START);
      lane_stop[i]  = lane_start[i] | (cur_ctrl[i] & (cur_data[8*i +: 8] == CHAR_TERM));
      lane_bad[i]   = cur_ctrl[i] & ~lane_stop[i];
    end
  end

  // lanes ahead of the first stop, over the word and over lanes 4 to 7
  always_comb begin
    logic stop_seen;
    logic stop_seen_hi;
    stop_seen    = 1'b0;
    stop_seen_hi = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lane_lead[i]    = ~stop_seen;
      lane_lead_hi[i] = (i >= 4) & ~stop_seen_hi;
      stop_seen       = stop_seen | lane_stop[i];
      stop_seen_hi    = stop_seen_hi | ((i >= 4) & lane_stop[i]);
    end
  end

  // Lane 0 of the following word is decoded straight from the port, since
  // a stop there makes the word being decoded the last of its frame.
  assign next_start0 = pcs_ctrl[0] & (pcs_data[7:0] == CHAR_START);
  assign next_stop0  = next_start0 | (pcs_ctrl[0] & (pcs_data[7:0] == CHAR_TERM));

  // first stop over the whole word, and over lanes 4 to 7
  logic [3:0] stop_lane;
  logic       stop_any;
  logic       stop_is_start;
  logic       word_bad;
  logic [3:0] stop_lane_hi;
  logic       stop_any_hi;
  logic       stop_is_start_hi;
  logic       word_bad_hi;

  assign stop_lane        = first_lane(lane_stop);
  assign stop_any         = |lane_stop;
  assign stop_is_start    = |(lane_start & lane_stop & lane_lead);
  assign word_bad         = |(lane_bad & lane_lead);
  assign stop_lane_hi     = first_lane({lane_stop[7:4], 4'b0000});
  assign stop_any_hi      = |lane_stop[7:4];
  assign stop_is_start_hi = |(lane_start[7:4] & lane_lead_hi[7:4]);
  assign word_bad_hi      = |(lane_bad[7:4] & lane_lead_hi[7:4]);

  // frame state
  rx_state_t  state;
  rx_state_t  state_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic       err_seen;
  logic       err_seen_next;
  logic       tail;
  logic       tail_next;
  logic [2:0] tail_bytes;
  logic [2:0] tail_bytes_next;
  logic       tail_err;
  logic       tail_err_next;

  logic       emit;
  logic       emit_eop;
  logic [2:0] emit_bytes;
  logic       emit_err;
  logic       cut;

  logic       wr_ready;
  logic       hold_idle;

  // The FIFO holds its write side for a few cycles after either reset, which
  // also covers the words taken while the receiver was in reset.
  assign hold_idle = ~wr_ready;

  always_comb begin
    state_next      = state;
    count_next      = count;
    err_seen_next   = err_seen;
    tail_next       = 1'b0;
    tail_bytes_next = tail_bytes;
    tail_err_next   = tail_err;
    cut             = 1'b0;

    // A tail word left over from a stop in lanes 5 to 7 goes out first. The
    // word after such a stop never carries frame data of its own.
    emit       = tail;
    emit_eop   = 1'b1;
    emit_bytes = tail_bytes;
    emit_err   = tail_err;

    case (state)
      RX_IDLE,
      RX_DROP: begin
        count_next    = '0;
        err_seen_next = 1'b0;
        if (lane_start[0]) begin
          state_next = RX_DATA0;
        end else if (lane_start[4]) begin
          state_next = RX_PRE4;
        end else if (stop_any) begin
          state_next = RX_IDLE;
        end
      end

      // frame aligned to lane 0
      RX_DATA0: begin
        if (stop_lane == 4'd0) begin
          // empty frame: nothing was written
          if (!stop_is_start) begin
            state_next = RX_IDLE;
          end
        end else begin
          cut        = (count == 8'd255) & ~stop_any & ~next_stop0;
          emit       = 1'b1;
          emit_eop   = stop_any | next_stop0 | cut;
          emit_bytes = stop_lane[2:0];
          emit_err   = err_seen | word_bad | cut
                     | (stop_any & stop_is_start)
                     | (~stop_any & next_start0);
          count_next    = count + 8'd1;
          err_seen_next = err_seen | word_bad;
          if (stop_any & stop_is_start & (stop_lane == 4'd4)) begin
            state_next = RX_PRE4;
          end else if (stop_any | next_stop0) begin
            state_next = RX_IDLE;
          end else if (cut) begin
            state_next = RX_DROP;
          end
        end
      end

      // word after a start in lane 4: lanes 0 to 3 hold the rest of the preamble
      RX_PRE4: begin
        count_next    = '0;
        err_seen_next = word_bad_hi;
        if (!stop_any_hi) begin
          state_next = RX_DATA4;
        end else if (stop_lane_hi == 4'd4) begin
          if (!stop_is_start_hi) begin
            state_next = RX_IDLE;
          end
        end else begin
          state_next      = RX_IDLE;
          tail_next       = 1'b1;
          tail_bytes_next = {1'b0, stop_lane_hi[1:0]};
          tail_err_next   = word_bad_hi | stop_is_start_hi;
        end
      end

      // frame aligned to lane 4: lanes 0 to 3 complete the carried half
      RX_DATA4: begin
        emit          = 1'b1;
        emit_bytes    = (stop_lane[2] | stop_lane[3]) ? 3'd0 : {1'b1, stop_lane[1:0]};
        cut           = (count == 8'd255) & ~(stop_any & (stop_lane <= 4'd4));
        emit_eop      = (stop_any & (stop_lane <= 4'd4)) | cut;
        emit_err      = err_seen | word_bad | cut | (stop_any & stop_is_start & (stop_lane <= 4'd4));
        count_next    = count + 8'd1;
        err_seen_next = err_seen | word_bad;
        if (stop_any & (stop_lane <= 4'd4)) begin
          if (stop_is_start & (stop_lane == 4'd0)) begin
            state_next    = RX_DATA0;
            count_next    = '0;
            err_seen_next = 1'b0;
          end else if (stop_is_start & (stop_lane == 4'd4)) begin
            state_next = RX_PRE4;
          end else begin
            state_next = RX_IDLE;
          end
        end else if (cut & stop_any) begin
          state_next = RX_IDLE;
        end else if (cut) begin
          state_next = RX_DROP;
        end else if (stop_any) begin
          state_next      = RX_IDLE;
          tail_next       = 1'b1;
          tail_bytes_next = {1'b0, stop_lane[1:0]};
          tail_err_next   = err_seen | word_bad | stop_is_start;
        end
      end

      default: begin
        state_next = RX_IDLE;
      end
    endcase

    if (hold_idle) begin
      state_next = RX_IDLE;
      tail_next  = 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state <= RX_IDLE;
      tail  <= 1'b0;
    end else begin
      state <= state_next;
      tail  <= tail_next;
    end
  end

  always_ff @(posedge rx_clk) begin
    count      <= count_next;
    err_seen   <= err_seen_next;
    tail_bytes <= tail_bytes_next;
    tail_err   <= tail_err_next;
  end

  // realignment
  // Lane-4 frames take their low half from the carried upper half of the
  // previous word, and a tail word is that half alone.
  logic                  carry_low;
  logic                  shift_high;
  logic [FIFO_WIDTH-1:0] wr_data;

  assign carry_low  = (state == RX_DATA4) | tail;
  assign shift_high = (state == RX_DATA4);

  assign wr_data[31:0]  = carry_low ? carry : cur_data[31:0];
  assign wr_data[63:32] = shift_high ? cur_data[31:0] : cur_data[63:32];
  assign wr_data[64]    = emit_err;
  assign wr_data[67:65] = emit_bytes;
  assign wr_data[68]    = emit_eop;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic                  rd_valid;
  logic [FIFO_WIDTH-1:0] rd_data;
  logic                  rd_clear;

  fifo_async #(
    .WIDTH     (FIFO_WIDTH),
    .MARKS     (1'b0),
    .ADDR_BITS (FIFO_BITS)
  ) u_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .scan_en   (scan_en),
    .wr_en     (emit & ~hold_idle),
    .wr_mark   (1'b0),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .wr_level  (),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_en     (1'b1),
    .rd_mark   (1'b0),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_level  (),
    .rd_marked (),
    .rd_clear  (rd_clear)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic core_rst;
  logic open;
  logic close;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  // A frame left open when the receiver is cleared is closed at once by a
  // last word in error. The FIFO head reads as zero meanwhile, which gives
  // that word its zero data and byte count.
  assign close = rd_clear & open;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      open      <= 1'b0;
    end else begin
      out_valid <= rd_valid | close;
      if (rd_valid) begin
        open <= ~rd_data[68];
      end else if (close) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    out_word.sop   <= ~open;
    out_word.eop   <= close | rd_data[68];
    out_word.bytes <= rd_data[67:65];
    out_word.err   <= close | rd_data[64];
    out_word.data  <= rd_data[63:0];
  end

endmodule
