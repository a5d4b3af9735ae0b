// ============================================================================
// egress_merge.sv : transit and local add merge with hold buffer
// ============================================================================

module egress_merge
  import rly_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_ready,
  input  logic        transit_valid,
  input  lane_word_t  transit_word,
  input  logic        add_valid,
  output logic        add_ready,
  input  logic [63:0] add_data,
  input  logic        add_sop,
  input  logic        add_eop,
  input  logic [2:0]  add_bytes,
  input  logic [5:0]  tx_level,
  input  logic        tx_write,
  output logic        hold_growing,
  output logic        out_valid,
  output lane_word_t  out_word,
  output logic        ev_add_abort
);

  localparam int TX_WORDS    = 26;
  localparam int START_LEVEL = 11;
  localparam int GROW_WORDS  = 6;
  localparam int BAND_WORDS  = 4;
  localparam int MAX_WORDS   = MAX_FRAME / 8;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ==========================================================================
  // Transmit FIFO credit
  // ==========================================================================

  // Words are counted from their issue until one cycle after their write
  // pulse, so a level that lags the write by a cycle is still covered. The
  // credit and start checks are registered from the level and the next
  // count, formed for both outcomes of this cycle's issue, so the issue
  // only picks one.

  logic       tx_write_seen;
  logic [5:0] in_flight;
  logic [5:0] in_flight_kept;
  logic [5:0] in_flight_added;
  logic [6:0] total_kept;
  logic [6:0] total_added;
  logic       credit;
  logic       credit_next;
  logic       credit_quiet;
  logic       credit_busy;
  logic       start_room;
  logic       commit;
  logic       commit_quiet;
  logic       commit_busy;

  assign in_flight_kept  = in_flight - 6'(tx_write_seen);
  assign in_flight_added = in_flight + 6'd1 - 6'(tx_write_seen);
  assign total_kept      = {1'b0, tx_level} + {1'b0, in_flight_kept};
  assign total_added     = {1'b0, tx_level} + {1'b0, in_flight_added};
  // The transit input comes late, so each result is formed with and
  // without a transit word and transit_valid picks one.
  assign credit_quiet    = commit_quiet ? total_added < 7'(TX_WORDS) : total_kept < 7'(TX_WORDS);
  assign credit_busy     = commit_busy ? total_added < 7'(TX_WORDS) : total_kept < 7'(TX_WORDS);
  assign credit_next     = transit_valid ? credit_busy : credit_quiet;
  assign start_room      = commit_quiet ? total_added <= 7'(START_LEVEL) : total_kept <= 7'(START_LEVEL);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_write_seen <= 1'b0;
      in_flight     <= 6'd0;
      credit        <= 1'b0;
    end else begin
      tx_write_seen <= tx_write;
      in_flight     <= commit ? in_flight_added : in_flight_kept;
      credit        <= credit_next;
    end
  end

  // ==========================================================================
  // Add port
  // ==========================================================================

  // The port lands in a two-word skid buffer, so ready is a register that
  // depends on no input of the cycle. A cycle with valid low inside a frame
  // is queued as a gap entry, in order with the words, and aborts the frame
  // when it reaches the head. A gap that finds the buffer full waits in
  // gap_pending with ready held low.

  typedef struct packed {
    logic        gap;
    logic        sop;
    logic        eop;
    logic [2:0]  bytes;
  } entry_t;

  entry_t      entry [2];
  logic [63:0] head_data;
  logic [63:0] spare_data;
  logic [1:0]  entry_count;
  logic [1:0]  entry_kept;
  logic [1:0]  entry_count_next;
  logic        port_open;
  logic        gap_pending;
  logic        gap_pending_next;
  logic        pop;
  entry_t      push_entry;
  logic        head_word;
  logic        head_gap;
  logic        int_ready;

  assign head_word  = entry_count != 2'd0 & ~entry[0].gap;
  assign head_gap   = entry_count != 2'd0 & entry[0].gap;
  assign pop        = head_gap | (head_word & int_ready);
  assign entry_kept = entry_count - 2'(pop);

  // The count and ready are formed for valid high and low, and valid only
  // picks one, since it arrives late in the cycle.
  logic [1:0] count_if_valid;
  logic [1:0] count_if_idle;
  logic       pending_if_idle;
  logic       ready_if_valid;
  logic       ready_if_idle;

  assign count_if_valid  = entry_kept + 2'(gap_pending ? entry_kept != 2'd2 : add_ready);
  assign count_if_idle   = entry_kept + 2'(gap_pending ? entry_kept != 2'd2 : add_ready & port_open);
  assign pending_if_idle = gap_pending ? entry_kept == 2'd2 : ~add_ready & port_open;
  assign ready_if_valid  = cfg_ready & ~(gap_pending & entry_kept == 2'd2) & count_if_valid != 2'd2;
  assign ready_if_idle   = cfg_ready & ~pending_if_idle & count_if_idle != 2'd2;

  assign push_entry.gap   = gap_pending | ~add_valid;
  assign push_entry.sop   = add_sop;
  assign push_entry.eop   = add_eop;
  assign push_entry.bytes = add_bytes;

  assign gap_pending_next = add_valid ? gap_pending & entry_kept == 2'd2 : pending_if_idle;
  assign entry_count_next = add_valid ? count_if_valid : count_if_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_count <= 2'd0;
      port_open   <= 1'b0;
      gap_pending <= 1'b0;
      add_ready   <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      gap_pending <= gap_pending_next;
      if (!add_valid) begin
        port_open <= 1'b0;
      end else if (add_ready) begin
        port_open <= (add_sop | port_open) & ~add_eop;
      end
      add_ready <= add_valid ? ready_if_valid : ready_if_idle;
    end
  end

  // An entry is written whenever its slot is free, with or without a word,
  // so its load enables depend on no port input; only the count does.
  logic shift_clk;
  logic spare_clk;
  logic shift_load;
  logic spare_load;

  assign shift_load = entry_kept == 2'd0 | (pop & entry_count == 2'd2);
  assign spare_load = entry_kept != 2'd2;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      entry[0] <= (entry_count == 2'd2) ? entry[1] : push_entry;
    end
    if (spare_load) begin
      entry[1] <= push_entry;
    end
  end

  clk_gate u_shift_gate (
    .clk     (clk),
    .en      (shift_load),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  clk_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge shift_clk) begin
    head_data <= (entry_count == 2'd2) ? spare_data : add_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= add_data;
  end

  // ==========================================================================
  // Add frame
  // ==========================================================================

  logic        add_open;
  logic        add_started;
  logic        add_held;
  logic        add_final;
  logic        add_sop_q;
  logic        add_eop_q;
  logic [2:0]  add_bytes_q;
  logic        add_err_q;
  logic [63:0] add_data_q;
  logic [8:0]  add_words;
  logic        discard;
  logic        add_owns;
  logic        start_ok_next;

  logic        take;
  logic        gap;
  logic        add_load;
  logic        add_issue;
  logic        start_now;
  logic        abort;
  lane_word_t  add_word;
  logic [8:0]  words_taken;
  logic        cut;
  logic        runt;
  logic        head_sop;
  logic        head_eop;
  logic [2:0]  head_bytes;

  logic        add_open_next;
  logic        add_started_next;
  logic        add_held_next;
  logic        add_final_next;
  logic        discard_next;

  assign head_sop    = entry[0].sop;
  assign head_eop    = entry[0].eop;
  assign head_bytes  = entry[0].bytes;
  assign take        = head_word & int_ready;
  assign gap         = add_open & head_gap;
  assign words_taken = head_sop ? 9'd1 : add_words + 9'd1;
  assign cut         = ~head_eop & words_taken == 9'(MAX_WORDS);
  assign runt        = words_taken < 9'd8 || (words_taken == 9'd8 && head_bytes != 3'd0);

  // A frame's first word is held when it is taken, and the frame starts in
  // a later cycle marked by the start_now register, decided a cycle ahead,
  // so the transit decisions see only registers.
  always_comb begin
    add_load         = 1'b0;
    add_issue        = 1'b0;
    abort            = 1'b0;
    add_open_next    = add_open;
    add_started_next = add_started;
    add_held_next    = add_held;
    add_final_next   = add_final;
    discard_next     = discard;

    add_word.data  = add_data_q;
    add_word.sop   = add_sop_q;
    add_word.eop   = add_eop_q;
    add_word.bytes = add_bytes_q;
    add_word.err   = add_err_q;

    if (take) begin
      if (add_open) begin
        // ready promised the credit for the previous word
        add_issue = 1'b1;
        add_load  = 1'b1;
        if (head_sop) begin
          abort            = 1'b1;
          add_word.eop     = 1'b1;
          add_word.bytes   = 3'd0;
          add_word.err     = 1'b1;
          add_started_next = 1'b0;
        end
        add_open_next  = ~head_eop & ~cut;
        add_final_next = head_eop | cut;
        discard_next   = cut;
      end else if (head_sop) begin
        add_load         = 1'b1;
        add_held_next    = 1'b1;
        add_open_next    = ~head_eop & ~cut;
        add_final_next   = head_eop | cut;
        discard_next     = cut;
      end else if (head_eop) begin
        discard_next = 1'b0;
      end
    end else if (gap) begin
      abort          = 1'b1;
      add_word.eop   = 1'b1;
      add_word.bytes = 3'd0;
      add_word.err   = 1'b1;
      add_open_next  = 1'b0;
      add_final_next = 1'b1;
      discard_next   = 1'b1;
      if (add_started && credit) begin
        add_issue        = 1'b1;
        add_held_next    = 1'b0;
        add_started_next = 1'b0;
      end
    end else if (add_held && add_final && add_started && credit) begin
      add_issue        = 1'b1;
      add_held_next    = 1'b0;
      add_started_next = 1'b0;
    end

    if (start_now) begin
      add_started_next = 1'b1;
    end
  end

  // add_started | start_now, kept in a register of its own for the
  // transit decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      add_owns <= 1'b0;
    end else begin
      add_owns <= add_started_next | (add_held_next & ~add_started_next & start_ok_next);
    end
  end

  // add word register
  logic add_clk;

  clk_gate u_add_gate (
    .clk     (clk),
    .en      (add_load),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_data_q <= head_data;
  end

  always_ff @(posedge clk) begin
    if (add_load) begin
      add_sop_q   <= head_sop;
      add_eop_q   <= head_eop | cut;
      add_bytes_q <= head_eop ? head_bytes : 3'd0;
      add_err_q   <= cut | (head_eop & runt);
      add_words   <= words_taken;
    end else if (gap) begin
      add_eop_q   <= 1'b1;
      add_bytes_q <= 3'd0;
      add_err_q   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_open     <= 1'b0;
      add_started  <= 1'b0;
      add_held     <= 1'b0;
      add_final    <= 1'b0;
      discard      <= 1'b0;
      ev_add_abort <= 1'b0;
    end else begin
      add_open     <= add_open_next;
      add_started  <= add_started_next;
      add_held     <= add_held_next;
      add_final    <= add_final_next;
      discard      <= discard_next;
      ev_add_abort <= abort;
    end
  end

  // ==========================================================================
  // Hold buffer
  // ==========================================================================

  // The buffer is a ring of 256 words in the single-port SRAM, with one more
  // pointer bit so that a full ring is told from an empty one. A word needs
  // 64 data bits, so frame ends are not marked per word. Bytes 4 to 7 of a
  // last word always fall in the FCS or beyond the frame, and rw_egress
  // rewrites them, so they carry the byte count, the error bit and a link
  // to the end of the next frame. The newest last word waits in a register
  // until the next frame end is known, and is written in that frame end's
  // slot. If the reader reaches it first, it is written without a link,
  // and the end of the frame after it is then passed to the reader through
  // the read pipeline ("note" below), in order with the reads.

  logic        transit_open;
  logic        transit_open_next;
  logic        direct;
  logic        direct_ok;
  logic        to_buffer;
  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic        hold_valid;
  logic [7:0]  hold_addr;
  logic [31:0] hold_low;
  logic        hold_err;
  logic [2:0]  hold_bytes;
  logic        hold_note;
  logic        buffer_busy;
  logic        port_busy;
  logic        can_read;
  logic        flush;
  logic        read;
  logic        late_write;
  logic        note;

  logic        mem_req;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_rvalid;
  logic [63:0] mem_rdata;

  logic [3:1]  op_read;
  logic [3:1]  op_note;
  logic [7:0]  op_addr [3:1];

  assign transit_open_next = transit_valid ? ~transit_word.eop : transit_open;

  // Whether the buffer holds words, whether it holds exactly one, and
  // whether the held frame end sits at the read pointer are kept in
  // registers, so the port decision starts from flops.
  logic        stored;
  logic        stored_one;
  logic        hold_at_head;
  logic [8:0]  stored_words;
  logic [8:0]  read_next_ptr;
  logic        two_stored;
  logic        write_at_head;
  logic        write_at_next;
  logic        hold_at_next;

  assign stored_words  = write_ptr - read_ptr;
  assign two_stored    = stored_words == 9'd2;
  assign read_next_ptr = read_ptr + 9'd1;
  assign write_at_head = write_ptr[7:0] == read_ptr[7:0];
  assign write_at_next = write_ptr[7:0] == read_next_ptr[7:0];
  assign hold_at_next  = hold_addr == read_next_ptr[7:0];

  // A transit word that does not go straight out is written a cycle
  // later from a register, so the buffer port and pointers never wait for
  // the transit input, which comes from across the die on one lane.
  logic       pending;
  lane_word_t pending_word;
  logic       pending_clk;

  // A word that finds the buffer full is dropped, and the next frame end
  // stored is marked in error, so a frame that lost words leaves with an
  // inverted FCS rather than with words of another frame. The admission
  // rule keeps the buffer from filling up with transit at the rated clock
  // offsets.
  logic       full;
  logic       overrun;

  assign buffer_busy = stored | pending | (|op_read);
  assign direct_ok   = ~add_owns & ~buffer_busy & credit;
  assign direct      = transit_valid & direct_ok;
  assign to_buffer   = pending & ~full;
  assign late_write  = to_buffer & pending_word.eop & hold_valid;
  assign port_busy   = to_buffer & (~pending_word.eop | hold_valid);

  clk_gate u_pending_gate (
    .clk     (clk),
    .en      (transit_valid),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= transit_word;
  end
  assign can_read    = ~add_owns & stored & ~port_busy;
  assign flush       = can_read & hold_at_head;
  assign read        = can_read & ~hold_at_head & credit;
  assign note        = (late_write | flush) & hold_note;

  // port
  always_comb begin
    mem_req   = port_busy | flush | read;
    mem_we    = port_busy | flush;
    mem_addr  = read_ptr[7:0];
    mem_wdata = pending_word.data;
    if (late_write || flush) begin
      mem_addr  = hold_addr;
      mem_wdata = {16'h0000, late_write ? write_ptr[7:0] : 8'h00,
                   3'b000, late_write, hold_err, hold_bytes, hold_low};
    end else if (port_busy) begin
      mem_addr = write_ptr[7:0];
    end
  end

  sram_sp #(.WIDTH(64)) u_hold_buffer (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (mem_req),
    .we     (mem_we),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rvalid (mem_rvalid),
    .rdata  (mem_rdata)
  );

  // newest frame end
  logic hold_clk;
  logic hold_load;

  assign hold_load = to_buffer & pending_word.eop;

  clk_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_low <= pending_word.data[31:0];
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_addr  <= write_ptr[7:0];
      hold_err   <= pending_word.err | overrun;
      hold_bytes <= pending_word.bytes;
      hold_note  <= ~hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transit_open <= 1'b0;
      pending      <= 1'b0;
      write_ptr    <= 9'd0;
      read_ptr     <= 9'd0;
      stored       <= 1'b0;
      stored_one   <= 1'b0;
      hold_at_head <= 1'b0;
      hold_valid   <= 1'b0;
      op_read      <= '0;
      op_note      <= '0;
      full         <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      transit_open <= transit_open_next;
      pending      <= transit_valid & ~direct;
      full         <= ~read & (stored_words[8] | (stored_words == 9'd255 & to_buffer));
      if (pending && full) begin
        overrun <= 1'b1;
      end else if (hold_load) begin
        overrun <= 1'b0;
      end
      if (to_buffer) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (read) begin
        read_ptr <= read_next_ptr;
      end
      if (to_buffer && !read) begin
        stored     <= 1'b1;
        stored_one <= ~stored;
      end else if (read && !to_buffer) begin
        stored     <= ~stored_one;
        stored_one <= two_stored;
      end
      if (hold_load) begin
        hold_at_head <= read ? write_at_next : write_at_head;
      end else begin
        hold_at_head <= hold_valid & ~flush & (read ? hold_at_next : hold_at_head);
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (flush) begin
        hold_valid <= 1'b0;
      end
      op_read <= {op_read[2:1], read};
      op_note <= {op_note[2:1], note};
    end
  end

  // Growth above the base
  // The base follows the buffer while an add frame is taken and only falls
  // after it, so it is the level that this relay's own add frame left.
  // Growth beyond it means that the received stream brings more words than
  // the transmitter sends with its idle words kept, and only then does the
  // transmitter leave out the idle word that it keeps after every eighth
  // frame. GROW_WORDS covers the gap words behind the add frame. The level
  // swings by a few words within a frame, so the flag falls only once the
  // level is BAND_WORDS lower again.
  logic [8:0] hold_base;
  logic [9:0] hold_rise;
  logic [9:0] hold_fall;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_base    <= 9'd0;
      hold_rise    <= 10'(GROW_WORDS);
      hold_fall    <= 10'(GROW_WORDS - BAND_WORDS);
      hold_growing <= 1'b0;
    end else begin
      if (add_owns || stored_words < hold_base) begin
        hold_base <= stored_words;
        hold_rise <= {1'b0, stored_words} + 10'(GROW_WORDS);
        hold_fall <= {1'b0, stored_words} + 10'(GROW_WORDS - BAND_WORDS);
      end
      hold_growing <= {1'b0, stored_words} > (hold_growing ? hold_fall : hold_rise);
    end
  end

  always_ff @(posedge clk) begin
    op_addr[1] <= read ? read_ptr[7:0] : hold_addr;
    op_addr[2] <= op_addr[1];
    op_addr[3] <= op_addr[2];
  end

  // ==========================================================================
  // Buffer read return
  // ==========================================================================

  logic        end_valid;
  logic [7:0]  end_addr;
  logic        next_end_valid;
  logic [7:0]  next_end_addr;
  logic        return_eop;
  logic        link_valid;
  logic [7:0]  link;
  logic        out_boundary;
  lane_word_t  buffer_word;

  assign return_eop = end_valid & end_addr == op_addr[3];
  assign link_valid = mem_rdata[36];
  assign link       = mem_rdata[47:40];

  always_comb begin
    buffer_word.data  = mem_rdata;
    buffer_word.sop   = out_boundary;
    buffer_word.eop   = return_eop;
    buffer_word.bytes = return_eop ? mem_rdata[34:32] : 3'd0;
    buffer_word.err   = return_eop & mem_rdata[35];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid      <= 1'b0;
      next_end_valid <= 1'b0;
    end else if (op_read[3] && return_eop) begin
      if (link_valid) begin
        end_valid      <= 1'b1;
        end_addr       <= link;
        next_end_valid <= 1'b0;
      end else begin
        end_valid      <= next_end_valid;
        end_addr       <= next_end_addr;
        next_end_valid <= 1'b0;
      end
    end else if (op_note[3]) begin
      if (end_valid) begin
        next_end_valid <= 1'b1;
        next_end_addr  <= op_addr[3];
      end else begin
        end_valid <= 1'b1;
        end_addr  <= op_addr[3];
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign commit_quiet = read | add_issue;
  assign commit_busy  = commit_quiet | direct_ok;
  assign commit       = commit_quiet | direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_boundary <= 1'b1;
    end else begin
      out_valid <= op_read[3] | add_issue | direct;
      if (op_read[3]) begin
        out_boundary <= return_eop;
      end else if (direct) begin
        out_boundary <= transit_word.eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    // an add word can only be issued while the add frame owns the output
    if (op_read[3]) begin
      out_word <= buffer_word;
    end else if (add_owns) begin
      out_word <= add_word;
    end else begin
      out_word <= transit_word;
    end
  end

  // ==========================================================================
  // Start and take
  // ==========================================================================

  // A held first word starts its frame after a cycle without a transit
  // word in which no transit frame was open, the buffer was empty with no
  // read or write under way, and the transmit side had room. The buffer
  // state is taken from this cycle's registers, which that quiet cycle
  // leaves unchanged.
  logic start_quiet;
  logic add_landing;
  logic ready_quiet;
  logic ready_busy;

  assign start_quiet   = ~transit_open & ~pending & ~stored & ~op_read[1] & ~add_landing & start_room;
  assign start_ok_next = ~transit_valid & start_quiet;
  assign ready_quiet   = add_open_next ? add_started_next & credit_quiet : ~add_held_next & start_quiet;
  assign ready_busy    = add_open_next & add_started_next & credit_busy;

  // The hold buffer count takes the words ahead of an add frame as being
  // sent. Behind a transit frame they are, since the merge passes it at the
  // port rate and the transmitter has started it. An add frame is passed
  // three times faster, so the transmitter may still wait for its words,
  // and the next add frame starts only once they are all in the FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      add_landing <= 1'b0;
    end else if (add_issue) begin
      add_landing <= 1'b1;
    end else if (read || direct || in_flight == 6'd0) begin
      add_landing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_now <= 1'b0;
      int_ready <= 1'b0;
    end else begin
      start_now <= add_held_next & ~add_started_next & start_ok_next;
      int_ready <= transit_valid ? ready_busy : ready_quiet;
    end
  end

endmodule
