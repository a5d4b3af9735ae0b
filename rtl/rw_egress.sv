// ============================================================================
// rw_egress.sv : sequence renumbering and FCS insertion
// ============================================================================

module rw_egress
  import rly_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  lane_word_t                   in_word,
  input  logic                         renum_en,
  input  logic [MAC_ENTRIES-1:0]       mac_valid,
  input  logic [MAC_ENTRIES-1:0][47:0] mac,
  input  logic                         seq_cmd_valid,
  input  seq_cmd_t                     seq_cmd,
  output logic                         seq_done,
  output logic [31:0]                  seq_rdata,
  output logic                         out_valid,
  output lane_word_t                   out_word,
  output logic                         ev_renum_pass
);

  localparam logic [31:0] CRC_INIT       = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_AFTER_INIT = 32'h9ADD2096;
  localparam int          QUEUE_DEPTH    = 3;

  // A word that ends its frame with one to four bytes holds FCS bytes only,
  // so the word before it is the frame's last data word.
  function automatic logic ends_short(input lane_word_t word);
    ends_short = word.eop & ~word.sop & word.bytes != 3'd0 & word.bytes <= 3'd4;
  endfunction

  // A last word of one to three bytes, which leaves FCS bytes in the word
  // before it.
  function automatic logic ends_shorter(input lane_word_t word);
    ends_shorter = ends_short(word) & word.bytes != 3'd4;
  endfunction

  // FCS byte in each lane of a last word: bit k of lane p marks byte k.
  function automatic logic [7:0][3:0] fcs_lanes(input logic [2:0] bytes);
    int start;
    start = (bytes == 3'd0) ? 4 : int'(bytes) - 4;
    fcs_lanes = '0;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (p - start == k) begin
          fcs_lanes[p][k] = 1'b1;
        end
      end
    end
  endfunction

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The merge output is registered first. On one lane it comes from across
  // the die, and the header and exit logic below fan each of its bits out
  // widely. The destination address gets a copy of its own, loaded only at
  // first words, for the eight address compares.
  logic        input_valid;
  lane_word_t  input_word;
  logic [47:0] input_address;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  clk_gate u_input_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= in_word;
    if (in_word.sop) begin
      input_address <= {in_word.data[7:0], in_word.data[15:8], in_word.data[23:16],
                        in_word.data[31:24], in_word.data[39:32], in_word.data[47:40]};
    end
  end

  lane_word_t stage [1:4];
  logic       stage_valid [1:4];
  logic       stage_short [1:4];
  logic [7:0][3:0] stage4_map;

  // exit queue occupancy
  logic [QUEUE_DEPTH:0] queue_count;
  logic                 queue_empty;
  logic                 queue_one;
  logic                 queue_many;

  // ==========================================================================
  // Header parse and table lookup
  // ==========================================================================

  logic [2:0]             count;
  logic [2:0]             index;
  logic [47:0]            destination;
  logic [MAC_ENTRIES-1:0] mac_hit;
  logic [2:0]             mac_first;
  logic                   mac_any;
  logic [2:0]             mac_index;
  logic                   mac_found;
  logic                   hdr_vlan;
  logic                   hdr_plain;
  logic [15:0]            type_word1;
  logic [15:0]            type_word2;
  logic                   tagged_ok;
  logic                   lookup;
  logic                   lookup_slot;
  logic [15:0]            lookup_eaxc;
  logic [7:0]             lookup_index;
  logic                   wait_word3;
  logic                   seq_word;

  assign index       = input_word.sop ? 3'd0 : count;
  assign destination = input_address;
  assign type_word1  = {input_word.data[39:32], input_word.data[47:40]};
  assign type_word2  = {input_word.data[7:0], input_word.data[15:8]};

  // The position of the next word is known as it is registered, so word 2
  // is marked then, with the renumbering enable, and the table port needs
  // no compare on the word.
  logic [2:0] count_next;
  logic       word_two;

  always_comb begin
    count_next = count;
    if (input_valid) begin
      if (input_word.eop) begin
        count_next = 3'd0;
      end else if (index != 3'd4) begin
        count_next = index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= 3'd0;
      word_two <= 1'b0;
    end else begin
      count    <= count_next;
      word_two <= in_valid & ~in_word.sop & count_next == 3'd2 & renum_en;
    end
  end

  // Destination address: each half is compared as the first word arrives,
  // and the halves are joined and encoded in the next cycle. The result is
  // needed at word 2 at the earliest.
  logic [MAC_ENTRIES-1:0][1:0] mac_half;
  logic                        mac_compared;

  always_ff @(posedge clk) begin
    if (input_valid && input_word.sop) begin
      for (int m = 0; m < MAC_ENTRIES; m++) begin
        mac_half[m] <= {destination[47:24] == mac[m][47:24], destination[23:0] == mac[m][23:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_compared <= 1'b0;
    end else begin
      mac_compared <= input_valid & input_word.sop;
    end
  end

  always_comb begin
    for (int m = 0; m < MAC_ENTRIES; m++) begin
      mac_hit[m] = mac_valid[m] & (&mac_half[m]);
    end
    mac_first = 3'd0;
    for (int m = MAC_ENTRIES - 1; m >= 0; m--) begin
      if (mac_hit[m]) begin
        mac_first = 3'(m);
      end
    end
  end

  assign mac_any = |mac_hit;

  always_ff @(posedge clk) begin
    if (mac_compared) begin
      mac_index <= mac_first;
      mac_found <= mac_any;
    end
  end

  // message type
  always_ff @(posedge clk) begin
    if (input_valid && index == 3'd1) begin
      hdr_vlan  <= type_word1 == 16'h8100;
      hdr_plain <= type_word1 == 16'hAEFE && input_word.data[55:52] == 4'd1
                && input_word.data[63:56] < 8'd4;
    end
  end

  assign tagged_ok = type_word2 == 16'hAEFE && input_word.data[23:20] == 4'd1
                  && input_word.data[31:24] < 8'd4;

  // The sequence number must lie ahead of the FCS: byte 4 of word 2 in a
  // frame of 25 bytes or more, or byte 0 of word 3 in one of 29 or more
  // behind a tag. The table is read at every word 2 that may be looked up,
  // before the type checks are done, so the port address needs only the
  // slot; the checks decide whether the read is used.
  assign lookup_slot = word_two & mac_found;

  assign lookup = lookup_slot & ~input_word.eop & (hdr_vlan ? tagged_ok : hdr_plain);

  assign lookup_eaxc  = hdr_vlan ? {input_word.data[55:48], input_word.data[63:56]}
                                 : {input_word.data[23:16], input_word.data[31:24]};
  assign lookup_index = lookup_eaxc[7:0] ^ {mac_index, 5'd0};

  // Behind a tag the length is known only at word 3, so a word 3 that ends
  // the frame with fewer than five bytes leaves the number and the entry
  // alone.
  logic number_fits;

  assign number_fits = ~input_word.eop | input_word.bytes == 3'd0 | input_word.bytes >= 3'd5;

  assign seq_word = (lookup & ~hdr_vlan) | (input_valid & index == 3'd3 & wait_word3 & number_fits);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_word3 <= 1'b0;
    end else if (lookup) begin
      wait_word3 <= hdr_vlan;
    end else if (input_valid) begin
      wait_word3 <= 1'b0;
    end
  end

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  // Stages 1 to 4 cover the table read. A word leaves from stage 4 at the
  // earliest, or waits in a short queue for the word after it or for the FCS.

  logic                 stage_seq [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 4; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= input_valid;
      for (int s = 2; s <= 4; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1]       <= input_word;
    stage_seq[1]   <= seq_word;
    stage_short[1] <= ends_shorter(input_word);
    for (int s = 2; s <= 4; s++) begin
      stage[s]       <= stage[s-1];
      stage_seq[s]   <= stage_seq[s-1];
      stage_short[s] <= stage_short[s-1];
    end
    stage4_map <= stage[3].eop ? fcs_lanes(stage[3].bytes) : '0;
  end

  // nearest word behind stage 4, for the FCS finish
  logic       behind4_valid;
  lane_word_t behind4;

  always_comb begin
    behind4_valid = 1'b1;
    if (stage_valid[3]) begin
      behind4 = stage[3];
    end else if (stage_valid[2]) begin
      behind4 = stage[2];
    end else if (stage_valid[1]) begin
      behind4 = stage[1];
    end else begin
      behind4       = input_word;
      behind4_valid = input_valid;
    end
  end

  // ==========================================================================
  // Sequence table
  // ==========================================================================

  logic        mem_req;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_rvalid;
  logic [31:0] mem_rdata;

  // The table is cleared while in reset, so the macro port is never held
  // in reset.
  sram_sp #(.WIDTH(32)) u_seq_table (
    .clk    (clk),
    .rst_n  (1'b1),
    .req    (mem_req),
    .we     (mem_we),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rvalid (mem_rvalid),
    .rdata  (mem_rdata)
  );

  // lookup context
  logic [15:0] lookup_eaxc_q;
  logic [2:0]  lookup_mac_q;
  logic [7:0]  lookup_index_q;
  logic        lookup_vlan_q;
  logic [3:1]  lookup_read;
  logic        lookup_clk;

  clk_gate u_lookup_gate (
    .clk     (clk),
    .en      (lookup),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_eaxc_q  <= lookup_eaxc;
    lookup_mac_q   <= mac_index;
    lookup_index_q <= lookup_index;
    lookup_vlan_q  <= hdr_vlan;
  end

  // Last entry written, for a read issued before the write. It is also the
  // data of a pending write-back.
  logic        last_valid;
  logic [7:0]  last_index;
  logic [31:0] last_entry;

  // entry check when the read returns
  logic [31:0] entry;
  logic        entry_owned;
  logic        owned;
  logic        take_number;
  logic [7:0]  next_number;
  logic        foreign;
  logic        decided;
  logic [15:0] decided_eaxc;
  logic [2:0]  decided_mac;
  logic [7:0]  decided_index;
  logic        decided_vlan;
  logic        decided_clk;

  assign entry       = (last_valid && last_index == lookup_index_q) ? last_entry : mem_rdata;
  assign entry_owned = entry[31] & entry[23:8] == lookup_eaxc_q & entry[29:27] == lookup_mac_q;

  clk_gate u_decided_gate (
    .clk     (clk),
    .en      (lookup_read[3]),
    .scan_en (scan_en),
    .gclk    (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    owned         <= entry_owned;
    take_number   <= entry_owned & entry[30];
    next_number   <= entry[7:0];
    foreign       <= entry[31] & ~entry_owned;
    decided_eaxc  <= lookup_eaxc_q;
    decided_mac   <= lookup_mac_q;
    decided_index <= lookup_index_q;
    decided_vlan  <= lookup_vlan_q;
  end

  // number rewrite at stage 4
  logic        renumber;
  logic [7:0]  old_number;
  logic [7:0]  new_number;
  logic        number_taken;
  lane_word_t  stage4;

  lane_word_t  last_stage;

  assign last_stage    = stage[4];
  assign renumber      = stage_valid[4] & stage_seq[4];
  assign old_number    = decided_vlan ? last_stage.data[7:0] : last_stage.data[39:32];
  assign number_taken  = renumber & take_number;
  assign new_number    = take_number ? next_number : old_number;

  always_comb begin
    stage4 = last_stage;
    if (number_taken) begin
      if (decided_vlan) begin
        stage4.data[7:0] = next_number;
      end else begin
        stage4.data[39:32] = next_number;
      end
    end
  end

  // commands
  logic        write_back;
  logic        command_pending;
  seq_cmd_t    command;
  logic [7:0]  clear_index;
  logic [7:0]  reset_index;
  logic        command_fire;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_entry;
  logic        command_last;
  logic [3:1]  command_read;

  assign command_fire = command_pending & ~lookup_slot & ~write_back & ~|lookup_read & ~decided
                      & ~|command_read;

  always_comb begin
    command_write = 1'b1;
    command_entry = 32'h0;
    command_addr  = command.index;
    command_last  = 1'b1;
    case (command.op)
      SEQ_READ: begin
        command_write = 1'b0;
      end
      SEQ_ASSIGN: begin
        command_addr  = command.eaxc[7:0] ^ {command.mac_index, 5'd0};
        command_entry = {2'b10, command.mac_index, 3'b000, command.eaxc, 8'h00};
      end
      SEQ_FREE: begin
        command_entry = 32'h0;
      end
      default: begin
        command_addr = clear_index;
        command_last = clear_index == 8'hFF;
      end
    endcase
  end

  // port: a lookup first, then a pending write-back, then a command
  always_comb begin
    mem_req   = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = lookup_index;
    mem_wdata = write_back ? last_entry : command_entry;
    if (rst) begin
      mem_req   = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = reset_index;
      mem_wdata = 32'h0;
    end else if (lookup_slot) begin
      mem_req = 1'b1;
    end else if (write_back) begin
      mem_req  = 1'b1;
      mem_we   = 1'b1;
      mem_addr = last_index;
    end else if (command_fire) begin
      mem_req  = 1'b1;
      mem_we   = command_write;
      mem_addr = command_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_index <= reset_index + 8'd1;
    end else begin
      reset_index <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read     <= '0;
      decided         <= 1'b0;
      write_back      <= 1'b0;
      last_valid      <= 1'b0;
      ev_renum_pass   <= 1'b0;
      command_pending <= 1'b0;
      command_read    <= '0;
      seq_done        <= 1'b0;
    end else begin
      lookup_read   <= {lookup_read[2:1], lookup};
      ev_renum_pass <= renumber & foreign;
      command_read  <= {command_read[2:1], command_fire & ~command_write};
      seq_done      <= (command_fire & command_write & command_last) | command_read[3];

      // A lookup ends at its number word, or at the last word of a frame too
      // short to be renumbered, so that commands never wait on it.
      if (lookup_read[3]) begin
        decided <= 1'b1;
      end else if (renumber | (stage_valid[4] & last_stage.eop)) begin
        decided <= 1'b0;
      end

      if (renumber && owned) begin
        write_back <= 1'b1;
      end else if (!lookup_slot) begin
        write_back <= 1'b0;
      end

      if (renumber && owned) begin
        last_valid <= 1'b1;
      end else if (command_fire && command_write) begin
        last_valid <= 1'b1;
      end

      if (seq_cmd_valid) begin
        command_pending <= 1'b1;
      end else if (command_fire && (!command_write || command_last)) begin
        command_pending <= 1'b0;
      end
    end
  end

  logic last_clk;
  logic last_load;

  assign last_load = (renumber & owned) | (command_fire & command_write);

  clk_gate u_last_gate (
    .clk     (clk),
    .en      (last_load),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (renumber && owned) begin
      last_index <= decided_index;
      last_entry <= {2'b11, decided_mac, 3'b000, decided_eaxc, new_number + 8'd1};
    end else begin
      last_index <= command_addr;
      last_entry <= command_entry;
    end
  end

  logic command_clk;

  clk_gate u_command_gate (
    .clk     (clk),
    .en      (seq_cmd_valid),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= seq_cmd;
  end

  always_ff @(posedge clk) begin
    if (seq_cmd_valid) begin
      clear_index <= 8'd0;
    end else if (command_fire) begin
      clear_index <= clear_index + 8'd1;
    end
  end

  logic rdata_clk;

  clk_gate u_rdata_gate (
    .clk     (clk),
    .en      (command_read[3]),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    seq_rdata <= mem_rdata;
  end

  // ==========================================================================
  // FCS
  // ==========================================================================

  // The running CRC takes whole words, with the data term formed a stage
  // ahead and the renumbering change folded in at the loop. The last data
  // word of a frame is taken again from its own state and bytes through
  // 4-, 2- and 1-byte steps, two cycles outside the loop.

  logic [31:0] data_term;
  logic [31:0] loop_term;
  logic [31:0] state_term;
  logic [31:0] change_term;
  logic [31:0] crc_state;
  logic [31:0] state_before;
  logic [31:0] loop_sum;
  logic        has_data;
  logic        absorb;
  logic        crc_clk;

  lane_word_t third_stage;

  assign third_stage = stage[3];

  crc32_next #(.BYTES(8)) u_crc_data (
    .state (32'h0),
    .data  (third_stage.data),
    .next  (data_term)
  );

  always_ff @(posedge clk) begin
    loop_term <= data_term;
  end

  // change of the number byte, at byte 0 behind a tag or else at byte 4
  logic [31:0] change_tagged;
  logic [31:0] change_plain;

  crc32_next #(.BYTES(8)) u_crc_change_tagged (
    .state (32'h0),
    .data  ({56'h0, last_stage.data[7:0] ^ next_number}),
    .next  (change_tagged)
  );

  crc32_next #(.BYTES(8)) u_crc_change_plain (
    .state (32'h0),
    .data  ({24'h0, last_stage.data[39:32] ^ next_number, 32'h0}),
    .next  (change_plain)
  );

  assign change_term = number_taken ? (decided_vlan ? change_tagged : change_plain) : 32'h0;

  crc32_next #(.BYTES(8)) u_crc_state (
    .state (crc_state),
    .data  (64'h0),
    .next  (state_term)
  );

  assign has_data     = ~last_stage.eop | last_stage.bytes == 3'd0 | last_stage.bytes > 3'd4;
  assign absorb       = stage_valid[4] & has_data;
  assign state_before = last_stage.sop ? CRC_INIT : crc_state;
  assign loop_sum     = (last_stage.sop ? CRC_AFTER_INIT : state_term) ^ loop_term ^ change_term;

  clk_gate u_crc_gate (
    .clk     (clk),
    .en      (absorb),
    .scan_en (scan_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= loop_sum;
  end

  // last data word
  logic [31:0] last_state;
  logic [55:0] last_data;
  logic        go_end;
  logic        go_empty;
  logic        go_stage;
  logic        go_queue;
  logic        finish;
  logic [3:0]  finish_bytes;
  logic        word_clk;

  assign go_end   = absorb & last_stage.eop;
  assign go_empty = stage_valid[4] & last_stage.eop & last_stage.sop & ~has_data;
  assign go_stage = stage_valid[4] & ~last_stage.eop & behind4_valid & ends_short(behind4);
  assign go_queue = input_valid & ~stage_valid[1] & ~stage_valid[2] & ~stage_valid[3] & ~stage_valid[4]
                  & ~queue_empty & ends_short(input_word);

  clk_gate u_word_gate (
    .clk     (clk),
    .en      (absorb | go_empty),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    last_state <= go_empty ? CRC_INIT : state_before;
    last_data  <= stage4.data[55:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
    end else begin
      finish <= go_end | go_empty | go_stage | go_queue;
    end
  end

  // bytes of the last data word, 0 to 8
  always_ff @(posedge clk) begin
    if (go_end) begin
      finish_bytes <= last_stage.bytes == 3'd0 ? 4'd4 : {1'b0, last_stage.bytes} - 4'd4;
    end else if (go_empty) begin
      finish_bytes <= 4'd0;
    end else if (go_stage) begin
      finish_bytes <= {1'b0, behind4.bytes} + 4'd4;
    end else begin
      finish_bytes <= {1'b0, input_word.bytes} + 4'd4;
    end
  end

  // 4-byte step
  logic [31:0] step4;
  logic [31:0] part_state;
  logic [23:0] part_data;
  logic [1:0]  part_bytes;
  logic        part_valid;
  logic        part_clk;

  // With no more data than state bits, a step on (state, data) equals a
  // step of zero bytes on state ^ data, which needs about half the gates.
  crc32_next #(.BYTES(4)) u_step4 (
    .state (last_state ^ last_data[31:0]),
    .data  (32'h0),
    .next  (step4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= finish;
    end
  end

  clk_gate u_part_gate (
    .clk     (clk),
    .en      (finish),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  // eight bytes are already in the loop state
  always_ff @(posedge part_clk) begin
    if (finish_bytes[3]) begin
      part_state <= crc_state;
      part_bytes <= 2'd0;
    end else begin
      part_state <= finish_bytes[2] ? step4 : last_state;
      part_bytes <= finish_bytes[1:0];
    end
    part_data <= finish_bytes[2] ? last_data[55:32] : last_data[23:0];
  end

  // last one to three bytes, each count formed in parallel
  logic [31:0] step1;
  logic [31:0] step2;
  logic [31:0] step3;
  logic [31:0] fcs_crc;
  logic        fcs_valid;
  logic        fcs_clk;
  logic        release_end;

  crc32_next #(.BYTES(1)) u_step1 (
    .state (part_state ^ {24'h0, part_data[7:0]}),
    .data  (8'h0),
    .next  (step1)
  );

  crc32_next #(.BYTES(2)) u_step2 (
    .state (part_state ^ {16'h0, part_data[15:0]}),
    .data  (16'h0),
    .next  (step2)
  );

  crc32_next #(.BYTES(3)) u_step3 (
    .state (part_state ^ {8'h0, part_data[23:0]}),
    .data  (24'h0),
    .next  (step3)
  );

  clk_gate u_fcs_gate (
    .clk     (clk),
    .en      (part_valid),
    .scan_en (scan_en),
    .gclk    (fcs_clk)
  );

  always_ff @(posedge fcs_clk) begin
    case (part_bytes)
      2'd1:    fcs_crc <= step1;
      2'd2:    fcs_crc <= step2;
      2'd3:    fcs_crc <= step3;
      default: fcs_crc <= part_state;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fcs_valid <= 1'b0;
    end else if (part_valid) begin
      fcs_valid <= 1'b1;
    end else if (release_end) begin
      fcs_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Exit queue and output
  // ==========================================================================

  // The queue is a ring of rows with one-hot read and write slots. Every
  // word in stage 4 is written at the write slot, and the slot moves on
  // only if the word stays, so no row load waits for the exit decision.
  // Each word carries its FCS lane map for the case that it ends the frame.

  typedef struct packed {
    lane_word_t     word;
    logic [7:0][3:0] fcs_map;
    logic           short_end;
  } row_t;

  row_t                   row [QUEUE_DEPTH];
  row_t                   stage4_row;
  row_t                   candidate;
  logic                   candidate_valid;
  logic                   follower_valid;
  logic                   follower_short;
  logic [2:0]             follower_bytes;
  logic                   follower_err;
  logic                   take_out;
  logic                   pop;
  logic                   push;
  logic [QUEUE_DEPTH-1:0] read_slot;
  logic [QUEUE_DEPTH-1:0] next_slot;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH:0]   queue_next;

  assign stage4_row.word      = stage4;
  assign stage4_row.fcs_map   = stage4_map;
  assign stage4_row.short_end = stage_short[4];
  assign next_slot            = {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};

  // The candidate comes from stage 4 or from the row at the read slot.
  // The picks are one-hot registers, so the choice is a plain AND-OR.
  logic                   pick_stage;
  logic [QUEUE_DEPTH-1:0] pick_row;

  always_comb begin
    candidate       = {$bits(row_t){pick_stage}} & stage4_row;
    candidate_valid = stage_valid[4] | ~queue_empty;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      candidate = candidate | ({$bits(row_t){pick_row[i]}} & row[i]);
    end
  end

  // The word after the oldest one is kept in a register. Each cycle the
  // ordered words (queue rows from the read slot, then stages 4 to 1) lose
  // the candidate if it leaves and gain the input word, so the next
  // follower is the third word now, the follower now, or the input word.
  typedef struct packed {
    logic       valid;
    logic       short_end;
    logic [2:0] bytes;
    logic       err;
  } follow_t;

  follow_t                follower_q;
  follow_t                follower_next;
  follow_t                third;
  follow_t                arriving;
  follow_t [6:0]          ordered;
  logic [1:0]             seen;
  logic                   ordered_any;
  logic [QUEUE_DEPTH-1:0] slot;

  always_comb begin
    slot = read_slot;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      ordered[k] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (slot[i]) begin
          ordered[k].short_end = row[i].short_end;
          ordered[k].bytes     = row[i].word.bytes;
          ordered[k].err       = row[i].word.err;
        end
      end
      ordered[k].valid = queue_count > (QUEUE_DEPTH + 1)'(k);
      slot = {slot[QUEUE_DEPTH-2:0], slot[QUEUE_DEPTH-1]};
    end
    for (int s = 4; s >= 1; s--) begin
      ordered[QUEUE_DEPTH + 4 - s] = {stage_valid[s], stage_short[s], stage[s].bytes, stage[s].err};
    end

    third = '0;
    seen  = 2'd0;
    for (int k = 0; k < 7; k++) begin
      if (ordered[k].valid) begin
        if (seen == 2'd2 && !third.valid) begin
          third = ordered[k];
        end
        if (seen != 2'd3) begin
          seen = seen + 2'd1;
        end
      end
    end

    arriving    = {input_valid, ends_shorter(input_word), input_word.bytes, input_word.err};
    ordered_any = 1'b0;
    for (int k = 0; k < 7; k++) begin
      ordered_any = ordered_any | ordered[k].valid;
    end

    follower_next = '0;
    if (take_out) begin
      if (third.valid) begin
        follower_next = third;
      end else if (follower_q.valid) begin
        follower_next = arriving;
      end
    end else if (follower_q.valid) begin
      follower_next = follower_q;
    end else if (ordered_any) begin
      follower_next = arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      follower_q <= '0;
    end else begin
      follower_q <= follower_next;
    end
  end

  assign follower_valid = follower_q.valid;
  assign follower_short = follower_q.short_end;
  assign follower_bytes = follower_q.bytes;
  assign follower_err   = follower_q.err;

  assign take_out    = candidate_valid
                     & (candidate.word.eop ? fcs_valid : follower_valid & (~follower_short | fcs_valid));
  assign release_end = take_out & candidate.word.eop;
  assign pop         = take_out & ~queue_empty;
  assign push        = stage_valid[4] & ~(take_out & queue_empty);
  assign queue_next  = queue_count - (QUEUE_DEPTH + 1)'(pop) + (QUEUE_DEPTH + 1)'(push);

  // occupancy flags follow the count without arithmetic on the exit
  // decision

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_empty <= 1'b1;
      queue_one   <= 1'b0;
      queue_many  <= 1'b0;
      read_slot   <= QUEUE_DEPTH'(1);
      write_slot  <= QUEUE_DEPTH'(1);
      pick_stage  <= 1'b1;
      pick_row    <= '0;
    end else begin
      pick_stage <= queue_next == '0;
      pick_row   <= (queue_next == '0) ? '0 : (pop ? next_slot : read_slot);
      queue_count <= queue_next;
      if (push && !pop) begin
        queue_empty <= 1'b0;
        queue_one   <= queue_empty;
        queue_many  <= ~queue_empty;
      end else if (pop && !push) begin
        queue_empty <= queue_one;
        queue_one   <= queue_many & queue_count == (QUEUE_DEPTH + 1)'(2);
        queue_many  <= queue_many & queue_count != (QUEUE_DEPTH + 1)'(2);
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      if (push) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  // queue rows, each on its own gated clock
  generate
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
      logic row_clk;

      clk_gate u_row_gate (
        .clk     (clk),
        .en      (stage_valid[4] & write_slot[i]),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      row_t row_q;

      always_ff @(posedge row_clk) begin
        row_q <= stage4_row;
      end

      assign row[i] = row_q;
    end
  endgenerate

  // FCS bytes into the frame's last four bytes
  logic [7:0][3:0] straddle_map;
  lane_word_t      leaving;

  // A word before a last word of fb bytes (1 to 3) holds FCS bytes 0 to
  // 3 - fb in lanes fb + 4 to 7.
  always_comb begin
    straddle_map = '0;
    for (int p = 5; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (p - 4 - k >= 1 && p - 4 - k <= 3) begin
          straddle_map[p][k] = follower_valid & follower_short & follower_bytes == 3'(p - 4 - k);
        end
      end
    end
  end

  // The FCS goes into each possible candidate before the pick, so the pick
  // is the last step. It is inverted for a good frame.
  function automatic lane_word_t with_fcs(input row_t source, input logic [7:0][3:0] straddle,
                                          input logic straddle_err, input logic [31:0] crc);
    logic [7:0][3:0] lanes;
    logic            keep;
    logic [7:0]      fcs_byte;
    keep     = source.word.eop ? source.word.err : straddle_err;
    lanes    = source.fcs_map | ({32{~source.word.eop}} & straddle);
    with_fcs = source.word;
    for (int p = 0; p < 8; p++) begin
      fcs_byte = ({8{lanes[p][0]}} & crc[7:0])
               | ({8{lanes[p][1]}} & crc[15:8])
               | ({8{lanes[p][2]}} & crc[23:16])
               | ({8{lanes[p][3]}} & crc[31:24]);
      if (|lanes[p]) begin
        with_fcs.data[8*p +: 8] = fcs_byte ^ {8{~keep}};
      end
    end
  endfunction

  always_comb begin
    leaving = {$bits(lane_word_t){pick_stage}} & with_fcs(stage4_row, straddle_map, follower_err, fcs_crc);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      leaving = leaving | ({$bits(lane_word_t){pick_row[i]}} & with_fcs(row[i], straddle_map, follower_err, fcs_crc));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take_out;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= leaving;
  end

endmodule
