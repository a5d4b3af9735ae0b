// ============================================================================
// rly_pcs_sink.sv : transmit PCS word monitor for one ring port
// ============================================================================

module rly_pcs_sink
  import rly_model_pkg::*;
  import rly_tb_pkg::*;
(
  input  logic        clk,
  input  int          lane,
  input  logic [63:0] data,
  input  logic [7:0]  ctrl
);

  localparam logic [63:0] IDLE_WORD  = {8{CH_IDLE}};
  localparam logic [63:0] START_WORD = {8'hD5, {6{8'h55}}, CH_START};

  bit     in_frame = 1'b0;
  bit     error_seen = 1'b0;
  bytes_t bytes;
  string  port;
  int     how;
  bit     closed;
  logic [7:0] lane_byte;
  real    start_word_ns = 0.0;
  bit     term_seen = 1'b0;
  bit     idle_sent = 1'b0;
  bit     is_start;
  int     run = 0;

  // Outputs change on the rising edge, so they are read on the falling one.
  always @(negedge clk) begin
    now_ns = $realtime;
    port = lane == 0 ? "txe" : "txw";

    // spacing after the word that holds /T/
    if (!tx_check_on || reset_open || $isunknown({data, ctrl})) begin
      idle_sent = 1'b0;
      run = 0;
    end else begin
      is_start = ctrl == 8'h01 && data == START_WORD;
      if (idle_sent && is_start) idle_between[lane]++;
      idle_sent = 1'b0;
      if (term_seen && is_start) begin
        frames_direct[lane]++;
        run++;
        if (run > DIRECT_RUN && !tx_growing(lane)) begin
          fail($sformatf("%s: %0d frames in a row each followed directly by the next /S/ while the hold buffer did not grow (%0d words inside, base %0d)",
                         port, run, tx_inside[lane], tx_base[lane]));
        end else if (run > DIRECT_RUN) begin
          idle_left_out[lane]++;
        end
      end else if (term_seen) begin
        frames_spaced[lane]++;
        if (run >= DIRECT_RUN) begin
          idle_kept[lane]++;
          idle_sent = ctrl == 8'hFF && data == IDLE_WORD;
        end
        run = 0;
      end
    end
    term_seen = 1'b0;

    // frame words
    if (!tx_check_on) begin
      in_frame = 1'b0;
      bytes.delete();
    end else if ($isunknown({data, ctrl})) begin
      fail($sformatf("%s: unknown value on the transmit port", port));
    end else if (now_ns >= tx_idle_from_ns && now_ns <= tx_idle_to_ns) begin
      // transmit reset: idle only
      if (ctrl != 8'hFF || data != IDLE_WORD) fail($sformatf("%s: word %016x/%02x during the transmit reset", port, data, ctrl));
      if (in_frame) tx_frame(lane, bytes, 2, start_word_ns);
      in_frame = 1'b0;
      bytes.delete();
    end else if (!in_frame) begin
      if (ctrl == 8'h01 && data == START_WORD) begin
        in_frame = 1'b1;
        error_seen = 1'b0;
        bytes.delete();
        start_word_ns = now_ns - port_period_ns / 2.0;
      end else if (ctrl != 8'hFF || data != IDLE_WORD) begin
        fail($sformatf("%s: word %016x/%02x between frames (idle or a lane-0 start expected)", port, data, ctrl));
      end
    end else begin
      closed = 1'b0;
      for (int i = 0; i < 8; i++) begin
        lane_byte = data[8*i +: 8];
        if (closed) begin
          if (!ctrl[i] || lane_byte != CH_IDLE) fail($sformatf("%s: lane %0d after /T/ is not idle", port, i));
        end else if (!ctrl[i]) begin
          if (error_seen) fail($sformatf("%s: data after /E/", port));
          bytes.push_back(lane_byte);
        end else if (lane_byte == CH_TERM) begin
          closed = 1'b1;
          how = error_seen ? 1 : 0;
          tx_frame(lane, bytes, how, start_word_ns);
          term_seen = 1'b1;
        end else if (lane_byte == CH_ERROR) begin
          error_seen = 1'b1;
        end else if (lane_byte == CH_IDLE) begin
          closed = 1'b1;
          tx_frame(lane, bytes, 2, start_word_ns);
        end else begin
          fail($sformatf("%s: control character %02x inside a frame", port, lane_byte));
          closed = 1'b1;
        end
      end
      if (closed) begin
        in_frame = 1'b0;
        bytes.delete();
      end else if (bytes.size() > 4096) begin
        fail($sformatf("%s: frame runs past 4096 bytes without /T/", port));
        in_frame = 1'b0;
        bytes.delete();
      end
    end

    tx_sent_words[lane] = in_frame ? (bytes.size() + 7) / 8 : 0;
    tx_growth_step(lane);
  end

endmodule
