// ============================================================================
// rly_pcs_source.sv : receive PCS word source for one ring port
// ============================================================================

module rly_pcs_source
  import rly_model_pkg::*;
  import rly_tb_pkg::*;
(
  input  logic        clk,
  input  int          port,
  output logic [63:0] data,
  output logic [7:0]  ctrl
);

  localparam logic [63:0] IDLE_WORD = {8{CH_IDLE}};

  logic [63:0] data_q = IDLE_WORD;
  logic [7:0]  ctrl_q = 8'hFF;
  pcs_word_t   word;
  int          start_id;
  int          end_id;
  int          mark_id;
  logic [63:0] next_data;
  logic [7:0]  next_ctrl;
  logic [7:0]  lane_byte;
  tb_frame     open_frame = null;
  int          open_bytes = 0;

  assign data = data_q;
  assign ctrl = ctrl_q;

  // one word per port clock, idle when the stream is empty
  always @(posedge clk) begin
    now_ns = $realtime;
    start_id = 0;
    end_id = 0;
    mark_id = 0;
    if (rx_words[port].size() > 0) begin
      word = rx_words[port].pop_front();
      next_data = word.data;
      next_ctrl = word.ctrl;
      start_id = word.start_id;
      end_id = word.end_id;
      mark_id = word.mark_id;
    end else if (rx_half[port]) begin
      next_data = {IDLE_WORD[63:32], rx_half_data[port]};
      next_ctrl = {4'hF, rx_half_ctrl[port]};
      end_id = rx_half_end[port];
      mark_id = rx_half_mark[port];
      rx_half[port] = 1'b0;
    end else begin
      next_data = IDLE_WORD;
      next_ctrl = 8'hFF;
    end
    data_q <= next_data;
    ctrl_q <= next_ctrl;

    // Frame bytes driven after the delimiter. A control character inside a
    // frame counts as a byte, since the relay forwards a byte in its lane.
    for (int i = 0; i < 8; i++) begin
      lane_byte = next_data[8*i +: 8];
      if (next_ctrl[i] && lane_byte == CH_START) begin
        open_frame = by_id.exists(start_id) ? by_id[start_id] : null;
        open_bytes = -7;
      end else if (next_ctrl[i] && lane_byte == CH_TERM) begin
        open_frame = null;
      end else if (open_frame != null && !(next_ctrl[i] && lane_byte == CH_IDLE)) begin
        open_bytes++;
        if (open_bytes > 0) open_frame.bytes_in = open_bytes;
      end
    end

    // frame times
    if (start_id != 0 && by_id.exists(start_id)) begin
      by_id[start_id].started = 1'b1;
      by_id[start_id].start_ns = now_ns;
      note_start(by_id[start_id]);
    end
    if (mark_id != 0 && by_id.exists(mark_id)) by_id[mark_id].eighth_ns = now_ns;
    if (end_id != 0 && by_id.exists(end_id)) begin
      by_id[end_id].ended = 1'b1;
      by_id[end_id].end_ns = now_ns;
      copy_decide(by_id[end_id]);
    end
  end

endmodule
