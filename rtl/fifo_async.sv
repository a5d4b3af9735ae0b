// ============================================================================
// fifo_async.sv : asynchronous FIFO with Gray pointers
// ============================================================================

module fifo_async #(
  parameter int WIDTH     = 64,
  parameter bit MARKS     = 1'b0,
  parameter int ADDR_BITS = 4,
  parameter int DEPTH     = 1 << ADDR_BITS
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic             wr_mark,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [ADDR_BITS:0] wr_level,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  input  logic             rd_mark,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [ADDR_BITS:0] rd_level,
  output logic             rd_marked,
  output logic             rd_clear
);

  // pointers and counts carry one bit more than a row address
  typedef logic [ADDR_BITS:0] ptr_t;
  typedef logic [ADDR_BITS-1:0] row_t;

  // A depth below a power of two runs the pointers over the middle 2*DEPTH
  // codes of the Gray sequence, from FIRST to LAST. Those two codes differ
  // in the top bit only, so the wrap also changes one bit.
  localparam ptr_t FIRST = ptr_t'((1 << ADDR_BITS) - DEPTH);
  localparam ptr_t LAST  = ptr_t'((1 << ADDR_BITS) + DEPTH - 1);
  localparam ptr_t SPAN  = ptr_t'(2 * DEPTH);

  function automatic ptr_t step(ptr_t value);
    return value == LAST ? FIRST : value + ptr_t'(1);
  endfunction

  function automatic row_t row_step(row_t value);
    return value == row_t'(DEPTH - 1) ? row_t'(0) : value + row_t'(1);
  endfunction

  // words from one pointer back to another, across the wrap
  function automatic ptr_t distance(ptr_t ahead, ptr_t behind);
    return ahead >= behind ? ahead - behind : ahead - behind + SPAN;
  endfunction

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t code);
    ptr_t value;
    value[ADDR_BITS] = code[ADDR_BITS];
    for (int k = ADDR_BITS - 1; k >= 0; k--) begin
      value[k] = value[k + 1] ^ code[k];
    end
    return value;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic       wr_rst;
  logic       wr_clear_q;
  ptr_t       wr_ptr;
  row_t       wr_row;
  ptr_t       wr_ptr_gray;
  ptr_t       wr_ptr_next;
  logic       write;
  ptr_t       rd_ptr_gray_s;
  logic       rd_rst_s;
  logic       rd_clear_s;
  ptr_t       rd_ptr_seen;

  // read side state sent to the write side
  logic       rd_rst;
  logic       rd_clear_q;
  ptr_t       rd_ptr;
  row_t       rd_row;
  ptr_t       rd_ptr_gray;

  always_ff @(posedge wr_clk) begin
    wr_rst <= ~wr_rst_n;
  end

  sync_bit #(
    .WIDTH (ADDR_BITS + 3)
  ) u_sync_to_wr (
    .clk (wr_clk),
    .d   ({rd_ptr_gray, rd_rst, rd_clear_q}),
    .q   ({rd_ptr_gray_s, rd_rst_s, rd_clear_s})
  );

  // A side in reset freezes its pointer, and the other side resets its own
  // pointer only while it sees that side's clear flag. Neither side then
  // reads a pointer while it jumps, and both restart from FIRST.
  assign wr_ready    = ~wr_rst & ~wr_clear_q & ~rd_clear_s;
  assign write       = wr_en & wr_ready;
  assign wr_ptr_next = write ? step(wr_ptr) : wr_ptr;

  always_ff @(posedge wr_clk) begin
    wr_clear_q <= wr_rst | rd_rst_s;
  end

  always_ff @(posedge wr_clk) begin
    if (rd_clear_s) begin
      wr_ptr      <= FIRST;
      wr_ptr_gray <= to_gray(FIRST);
      wr_row      <= '0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      if (write) begin
        wr_row <= row_step(wr_row);
      end
      wr_ptr_gray <= to_gray(wr_ptr_next);
    end
  end

  // level after this edge's write
  // Both sums are formed from registers, so the write decision only selects
  // between them. The pointers may jump while either side is cleared, so
  // the level reads zero until the write side is ready again.
  ptr_t       level_now;
  ptr_t       level_up;

  assign level_now = distance(wr_ptr, rd_ptr_seen);
  assign level_up  = level_now + ptr_t'(1);

  always_ff @(posedge wr_clk) begin
    rd_ptr_seen <= from_gray(rd_ptr_gray_s);
    if (!wr_ready) begin
      wr_level <= '0;
    end else if (write) begin
      wr_level <= level_up;
    end else begin
      wr_level <= level_now;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [DEPTH-1:0][WIDTH-1:0] rows;

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic             row_en;
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    assign row_en = write & (wr_row == row_t'(i));

    clk_gate u_gate (
      .clk     (wr_clk),
      .en      (row_en),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= wr_data;
    end

    assign rows[i] = row_q;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  ptr_t       wr_ptr_gray_s;
  logic       wr_rst_s;
  logic       wr_clear_s;
  logic       read;

  always_ff @(posedge rd_clk) begin
    rd_rst <= ~rd_rst_n;
  end

  sync_bit #(
    .WIDTH (ADDR_BITS + 3)
  ) u_sync_to_rd (
    .clk (rd_clk),
    .d   ({wr_ptr_gray, wr_rst, wr_clear_q}),
    .q   ({wr_ptr_gray_s, wr_rst_s, wr_clear_s})
  );

  assign rd_clear = rd_rst | rd_clear_q | wr_clear_s;
  assign rd_valid = ~rd_clear & (rd_ptr_gray != wr_ptr_gray_s);
  assign read     = rd_en & rd_valid;

  always_ff @(posedge rd_clk) begin
    rd_clear_q <= rd_rst | wr_rst_s;
  end

  always_ff @(posedge rd_clk) begin
    if (wr_clear_s) begin
      rd_ptr      <= FIRST;
      rd_ptr_gray <= to_gray(FIRST);
      rd_row      <= '0;
    end else if (read) begin
      rd_ptr      <= step(rd_ptr);
      rd_ptr_gray <= to_gray(step(rd_ptr));
      rd_row      <= row_step(rd_row);
    end
  end

  // head word select
  // The head reads as zero while the read side is cleared. The clear gates
  // the mux output rather than the row select, which keeps it off the
  // pointer compare.
  logic [DEPTH-1:0] rd_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      rd_select[i] = rd_row == row_t'(i);
    end
  end

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (rows[i] & {WIDTH{rd_select[i]}});
    end
    rd_data = rd_data & {WIDTH{~rd_clear}};
  end

  assign rd_level = distance(from_gray(wr_ptr_gray_s), rd_ptr);

  // ==========================================================================
  // Marked words
  // ==========================================================================

  // Marked words are counted on both sides with Gray counters that follow
  // the pointer rules, so the read side knows a marked word is held before
  // it reaches the head.
  if (MARKS) begin : g_marks
    ptr_t       wr_count;
    ptr_t       wr_count_gray;
    ptr_t       wr_count_gray_s;
    ptr_t       rd_count;
    ptr_t       rd_count_gray;

    always_ff @(posedge wr_clk) begin
      if (rd_clear_s) begin
        wr_count      <= '0;
        wr_count_gray <= '0;
      end else if (write & wr_mark) begin
        wr_count      <= wr_count + ptr_t'(1);
        wr_count_gray <= to_gray(wr_count + ptr_t'(1));
      end
    end

    sync_bit #(
      .WIDTH (ADDR_BITS + 1)
    ) u_sync_marks (
      .clk (rd_clk),
      .d   (wr_count_gray),
      .q   (wr_count_gray_s)
    );

    always_ff @(posedge rd_clk) begin
      if (wr_clear_s) begin
        rd_count      <= '0;
        rd_count_gray <= '0;
      end else if (read & rd_mark) begin
        rd_count      <= rd_count + ptr_t'(1);
        rd_count_gray <= to_gray(rd_count + ptr_t'(1));
      end
    end

    assign rd_marked = ~rd_clear & (rd_count_gray != wr_count_gray_s);
  end else begin : g_no_marks
    assign rd_marked = 1'b0;
  end

endmodule
