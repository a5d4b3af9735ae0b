// ============================================================================
// rly_model_pkg.sv : reference model of the relay
// ============================================================================

package rly_model_pkg;

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int QUEUES      = 8;
  localparam int ROWS        = 256;
  localparam int MIN_FRAME   = 64;
  localparam int MAX_FRAME   = 2048;
  localparam int MAC_ENTRIES = 8;

  localparam bit [7:0] R_ID         = 8'h00;
  localparam bit [7:0] R_CONTROL    = 8'h01;
  localparam bit [7:0] R_LINK_W     = 8'h02;
  localparam bit [7:0] R_LINK_E     = 8'h03;
  localparam bit [7:0] R_RES_25G    = 8'h04;
  localparam bit [7:0] R_RES_10G    = 8'h05;
  localparam bit [7:0] R_HORIZON    = 8'h06;
  localparam bit [7:0] R_STATUS     = 8'h08;
  localparam bit [7:0] R_MAC        = 8'h10;
  localparam bit [7:0] R_QUEUE      = 8'h20;
  localparam bit [7:0] R_SEQ_CMD    = 8'h50;
  localparam bit [7:0] R_SEQ_WDATA  = 8'h51;
  localparam bit [7:0] R_SEQ_RDATA  = 8'h52;
  localparam bit [7:0] R_SEQ_STATUS = 8'h53;
  localparam bit [7:0] R_COUNTERS   = 8'h60;

  localparam bit [31:0] ID_VALUE = 32'hCA1E0001;

  // counters, in register order from R_COUNTERS
  localparam int C_RX_FRAMES_W   = 0;
  localparam int C_RX_FRAMES_E   = 1;
  localparam int C_RX_BAD_W      = 2;
  localparam int C_RX_BAD_E      = 3;
  localparam int C_TX_FRAMES_W   = 4;
  localparam int C_TX_FRAMES_E   = 5;
  localparam int C_ADD_ABORT_E   = 6;
  localparam int C_ADD_ABORT_W   = 7;
  localparam int C_COPY_FRAMES   = 8;
  localparam int C_COPY_DROP_ROW = 9;
  localparam int C_COPY_DROP_ERR = 10;
  localparam int C_COPY_DROP_HOR = 11;
  localparam int C_RENUM_PASS_E  = 12;
  localparam int C_RENUM_PASS_W  = 13;
  localparam int C_REL_FRAMES    = 14;
  localparam int COUNTERS        = 15;

  localparam int SEQ_READ   = 0;
  localparam int SEQ_ASSIGN = 1;
  localparam int SEQ_FREE   = 2;
  localparam int SEQ_CLEAR  = 3;

  typedef enum int {ACC_NONE, ACC_RW, ACC_RO, ACC_WO} access_t;

  function automatic string counter_name(int index);
    case (index)
      C_RX_FRAMES_W:   return "RX_FRAMES_W";
      C_RX_FRAMES_E:   return "RX_FRAMES_E";
      C_RX_BAD_W:      return "RX_BAD_W";
      C_RX_BAD_E:      return "RX_BAD_E";
      C_TX_FRAMES_W:   return "TX_FRAMES_W";
      C_TX_FRAMES_E:   return "TX_FRAMES_E";
      C_ADD_ABORT_E:   return "ADD_ABORT_E";
      C_ADD_ABORT_W:   return "ADD_ABORT_W";
      C_COPY_FRAMES:   return "COPY_FRAMES";
      C_COPY_DROP_ROW: return "COPY_DROP_ROW";
      C_COPY_DROP_ERR: return "COPY_DROP_ERR";
      C_COPY_DROP_HOR: return "COPY_DROP_HORIZON";
      C_RENUM_PASS_E:  return "RENUM_PASS_E";
      C_RENUM_PASS_W:  return "RENUM_PASS_W";
      default:         return "REL_FRAMES";
    endcase
  endfunction

  // access type of a register offset
  function automatic access_t reg_access(int offset);
    if (offset == R_ID || offset == R_STATUS) return ACC_RO;
    if (offset >= R_CONTROL && offset <= R_HORIZON) return ACC_RW;
    if (offset >= R_MAC && offset < R_MAC + 2 * MAC_ENTRIES) return ACC_RW;
    if (offset >= R_QUEUE && offset < R_QUEUE + 2 * QUEUES) return ACC_RW;
    if (offset == R_SEQ_CMD) return ACC_WO;
    if (offset == R_SEQ_WDATA) return ACC_RW;
    if (offset == R_SEQ_RDATA || offset == R_SEQ_STATUS) return ACC_RO;
    if (offset >= R_COUNTERS && offset < R_COUNTERS + COUNTERS) return ACC_RO;
    return ACC_NONE;
  endfunction

  function automatic bit [31:0] reg_reset(int offset);
    case (offset)
      R_ID:      return ID_VALUE;
      R_CONTROL: return 32'h0000_0003;
      R_RES_25G: return 32'h0064_0000;
      R_RES_10G: return 32'h00FA_0000;
      R_HORIZON: return 32'h0098_9680;
      default:   return 32'h0;
    endcase
  endfunction

  // bits that a read-write register defines; others are not compared
  function automatic bit [31:0] reg_mask(int offset);
    if (offset == R_CONTROL) return 32'h0000_0003;
    if (offset == R_HORIZON) return 32'h3FFF_FFFF;
    if (offset >= R_MAC && offset < R_MAC + 2 * MAC_ENTRIES)
      return offset[0] ? 32'h8000_FFFF : 32'hFFFF_FFFF;
    if (offset >= R_QUEUE && offset < R_QUEUE + 2 * QUEUES)
      return offset[0] ? 32'h0000_0001 : 32'hFFFF_FFFF;
    if (offset == R_SEQ_WDATA) return 32'h0007_FFFF;
    if (offset == R_STATUS) return 32'h0001_FF01;
    if (offset == R_SEQ_STATUS) return 32'h0000_0003;
    return 32'hFFFF_FFFF;
  endfunction

  // ==========================================================================
  // FCS
  // ==========================================================================

  function automatic bit [31:0] crc32(ref bytes_t data, input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // FCS field of a frame, as sent (first byte is bits 7:0)
  function automatic bit [31:0] fcs_field(ref bytes_t frame);
    int n;
    n = frame.size();
    return {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
  endfunction

  function automatic void append_fcs(ref bytes_t body, input bit invert);
    bit [31:0] fcs;
    fcs = crc32(body, body.size());
    if (invert) fcs = ~fcs;
    for (int i = 0; i < 4; i++) body.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(ref bytes_t frame);
    if (frame.size() < 4) return 1'b0;
    return crc32(frame, frame.size() - 4) == fcs_field(frame);
  endfunction

  function automatic bit fcs_inverted(ref bytes_t frame);
    if (frame.size() < 4) return 1'b0;
    return ~crc32(frame, frame.size() - 4) == fcs_field(frame);
  endfunction

  // A frame of four bytes or fewer lies wholly in its FCS field, so in
  // error it leaves as the leading bytes of the inverted FCS of no bytes.
  function automatic bit fcs_only_inverted(ref bytes_t frame);
    bytes_t none;
    bit [31:0] fcs;
    fcs = ~crc32(none, 0);
    if (frame.size() < 1 || frame.size() > 4) return 1'b0;
    foreach (frame[i]) if (frame[i] != fcs[8*i +: 8]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Frame fields
  // ==========================================================================

  // offset of the eCPRI common header, or -1
  function automatic int ecpri_offset(ref bytes_t f);
    int n;
    n = f.size();
    if (n >= 14 && f[12] == 8'h81 && f[13] == 8'h00) begin
      if (n >= 18 && f[16] == 8'hAE && f[17] == 8'hFE) return 18;
      return -1;
    end
    if (n >= 14 && f[12] == 8'hAE && f[13] == 8'hFE) return 14;
    return -1;
  endfunction

  // eCPRI revision 1 message type, or -1
  function automatic int ecpri_type(ref bytes_t f);
    int h;
    h = ecpri_offset(f);
    if (h < 0 || f.size() < h + 2) return -1;
    if (f[h][7:4] != 4'd1) return -1;
    return int'(f[h+1]);
  endfunction

  function automatic bit [15:0] get16(ref bytes_t f, input int at);
    return {f[at], f[at+1]};
  endfunction

  function automatic bit [31:0] get32(ref bytes_t f, input int at);
    return {f[at], f[at+1], f[at+2], f[at+3]};
  endfunction

  function automatic bit [63:0] get64(ref bytes_t f, input int at);
    return {get32(f, at), get32(f, at + 4)};
  endfunction

  function automatic void put64(ref bytes_t f, input int at, input bit [63:0] value);
    for (int i = 0; i < 8; i++) f[at+i] = value[63-8*i -: 8];
  endfunction

  function automatic bit [47:0] get_da(ref bytes_t f);
    return {f[0], f[1], f[2], f[3], f[4], f[5]};
  endfunction

  // ==========================================================================
  // Frame builders (length includes the FCS)
  // ==========================================================================

  typedef struct {
    bit [47:0] da;
    bit [47:0] sa;
    bit        vlan;
    bit [15:0] tci;
    bit [3:0]  revision;
    bit [7:0]  msg_type;
    bit [15:0] eaxc;
    bit [7:0]  seq;
    bit [15:0] time_s;
    bit [31:0] time_ns;
    bit [63:0] comp;
    int        length;
    int        fill;
  } ecpri_spec_t;

  function automatic ecpri_spec_t ecpri_default();
    ecpri_spec_t s;
    s.da       = 48'h02_00_00_00_00_01;
    s.sa       = 48'h02_00_00_00_00_99;
    s.vlan     = 1'b0;
    s.tci      = 16'h0005;
    s.revision = 4'd1;
    s.msg_type = 8'd0;
    s.eaxc     = 16'h0000;
    s.seq      = 8'd0;
    s.time_s   = 16'd0;
    s.time_ns  = 32'd0;
    s.comp     = 64'd0;
    s.length   = 128;
    s.fill     = 1;
    return s;
  endfunction

  function automatic byte unsigned fill_byte(int fill, int index);
    bit [31:0] x;
    x = fill * 32'h9E37_79B1 + index * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    return x[7:0] ^ x[23:16];
  endfunction

  function automatic void put_byte(ref bytes_t f, input int at, input byte unsigned value);
    if (at < f.size()) f[at] = value;
  endfunction

  function automatic bytes_t build_ecpri(ecpri_spec_t s);
    bytes_t f;
    int h;
    int body;
    body = s.length - 4;
    for (int i = 0; i < body; i++) f.push_back(fill_byte(s.fill, i));
    for (int i = 0; i < 6; i++) put_byte(f, i, s.da[47-8*i -: 8]);
    for (int i = 0; i < 6; i++) put_byte(f, 6 + i, s.sa[47-8*i -: 8]);
    h = 14;
    if (s.vlan) begin
      put_byte(f, 12, 8'h81);
      put_byte(f, 13, 8'h00);
      put_byte(f, 14, s.tci[15:8]);
      put_byte(f, 15, s.tci[7:0]);
      h = 18;
    end
    put_byte(f, h - 2, 8'hAE);
    put_byte(f, h - 1, 8'hFE);
    put_byte(f, h, {s.revision, 4'h0});
    put_byte(f, h + 1, s.msg_type);
    put_byte(f, h + 2, 8'((body - h - 4) >> 8));
    put_byte(f, h + 3, 8'(body - h - 4));
    if (s.msg_type == 8'd5) begin
      for (int i = 0; i < 8; i++) put_byte(f, h + 16 + i, s.comp[63-8*i -: 8]);
    end else begin
      put_byte(f, h + 4, s.eaxc[15:8]);
      put_byte(f, h + 5, s.eaxc[7:0]);
      put_byte(f, h + 6, s.seq);
      put_byte(f, h + 7, 8'h80);
      put_byte(f, h + 8, s.time_s[15:8]);
      put_byte(f, h + 9, s.time_s[7:0]);
      for (int i = 0; i < 4; i++) put_byte(f, h + 10 + i, s.time_ns[31-8*i -: 8]);
    end
    append_fcs(f, 1'b0);
    return f;
  endfunction

  function automatic bytes_t build_plain(bit [47:0] da, bit [15:0] ethertype, int length, int fill);
    bytes_t f;
    for (int i = 0; i < length - 4; i++) f.push_back(fill_byte(fill, i));
    for (int i = 0; i < 6; i++) put_byte(f, i, da[47-8*i -: 8]);
    put_byte(f, 12, ethertype[15:8]);
    put_byte(f, 13, ethertype[7:0]);
    append_fcs(f, 1'b0);
    return f;
  endfunction

  // ==========================================================================
  // Time of day
  // ==========================================================================

  // signed distance b - a in ns, 16-bit seconds taken modulo 2^16
  function automatic longint tod_distance(bit [15:0] a_s, bit [31:0] a_ns, bit [15:0] b_s, bit [31:0] b_ns);
    longint ns;
    bit [15:0] s;
    ns = longint'(b_ns) - longint'(a_ns);
    s = b_s - a_s;
    if (ns < 0) begin
      ns = ns + 64'd1_000_000_000;
      s = s - 16'd1;
    end
    return longint'(shortint'(s)) * 64'd1_000_000_000 + ns;
  endfunction

  // tod at or past the transmit time
  function automatic bit is_due(bit [15:0] tod_s, bit [31:0] tod_ns, bit [15:0] ts_s, bit [31:0] ts_ns);
    return tod_distance(ts_s, ts_ns, tod_s, tod_ns) >= 0;
  endfunction

  function automatic void tod_add(ref bit [47:0] s, ref bit [31:0] ns, input longint delta_ns);
    longint total;
    total = longint'(ns) + delta_ns;
    while (total >= 64'd1_000_000_000) begin
      total = total - 64'd1_000_000_000;
      s = s + 48'd1;
    end
    while (total < 0) begin
      total = total + 64'd1_000_000_000;
      s = s - 48'd1;
    end
    ns = 32'(total);
  endfunction

  // release buffer rows for a stored copy
  function automatic int copy_rows(int length);
    return (1 + (length + 15) / 16 + 7) / 8;
  endfunction

  // ==========================================================================
  // Register file and the configuration it gives the core
  // ==========================================================================

  class rly_regs;
    bit [31:0] value [256];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 256; i++) value[i] = reg_access(i) == ACC_RW ? reg_reset(i) : 32'h0;
    endfunction

    function void write(int offset, bit [31:0] data);
      if (reg_access(offset) == ACC_RW) value[offset] = data;
    endfunction

    function rly_regs clone();
      rly_regs copy;
      copy = new();
      copy.value = value;
      return copy;
    endfunction

    function bit copy_en();
      return value[R_CONTROL][0];
    endfunction

    function bit renum_en();
      return value[R_CONTROL][1];
    endfunction

    function bit [31:0] horizon_ns();
      return {2'b00, value[R_HORIZON][29:0]};
    endfunction

    function bit [47:0] mac(int m);
      return {value[R_MAC + 2*m + 1][15:0], value[R_MAC + 2*m]};
    endfunction

    function bit mac_valid(int m);
      return value[R_MAC + 2*m + 1][31];
    endfunction

    // lowest valid MAC entry equal to the destination, or -1
    function int mac_index(bit [47:0] da);
      for (int m = 0; m < MAC_ENTRIES; m++) begin
        if (mac_valid(m) && mac(m) == da) return m;
      end
      return -1;
    endfunction

    // lowest enabled queue matching an eAxC ID, or -1
    function int queue_of(bit [15:0] eaxc);
      bit [15:0] match;
      bit [15:0] mask;
      for (int q = 0; q < QUEUES; q++) begin
        match = value[R_QUEUE + 2*q][15:0];
        mask  = value[R_QUEUE + 2*q][31:16];
        if (value[R_QUEUE + 2*q + 1][0] && ((eaxc ^ match) & mask) == 16'h0) return q;
      end
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Receive and transit
  // ==========================================================================

  // Outcome of one received frame. The body is what leaves ahead of the FCS.
  class rly_rx_result;
    bytes_t body;
    bytes_t dont_care;
    bit     err;
    bit     cut;
    int     copy_queue;
    bit     copy_ok;
    bit [15:0] time_s;
    bit [31:0] time_ns;
  endclass

  // Applies 3.2, 4.3 and the copy decision of 4.4 (without the row and
  // horizon checks, which depend on time). ctrl_at lists byte positions
  // that carried control characters, ended tells whether /T/ closed the
  // frame (0 when /S/ cut it).
  function automatic rly_rx_result rx_frame(bytes_t rx, int ctrl_at[$], bit ended, bit port_east,
                                            rly_regs regs, bit mode_10g);
    rly_rx_result r;
    int n;
    int h;
    int kind;
    bit [63:0] comp;
    bit [31:0] link;
    bit [31:0] residence;
    bytes_t    whole;
    r = new();
    n = rx.size();
    r.cut = n > MAX_FRAME;
    if (r.cut) n = MAX_FRAME;
    r.err = r.cut || !ended || n < MIN_FRAME || ctrl_at.size() > 0;
    if (!r.cut && !fcs_good(rx)) r.err = 1'b1;
    for (int i = 0; i < n - 4; i++) r.body.push_back(rx[i]);
    for (int i = 0; i < n - 4; i++) r.dont_care.push_back(8'h00);
    foreach (ctrl_at[i]) begin
      if (ctrl_at[i] < n - 4) r.dont_care[ctrl_at[i]] = 8'hFF;
    end

    // compensation; the field may reach into the FCS bytes, which the
    // recomputed FCS then replaces
    for (int i = 0; i < n; i++) whole.push_back(rx[i]);
    kind = ecpri_type(whole);
    h = ecpri_offset(whole);
    if (kind == 5 && h + 24 <= n) begin
      link = port_east ? regs.value[R_LINK_E] : regs.value[R_LINK_W];
      residence = mode_10g ? regs.value[R_RES_10G] : regs.value[R_RES_25G];
      comp = get64(whole, h + 16) + 64'(link) + 64'(residence);
      put64(whole, h + 16, comp);
      for (int i = h + 16; i < h + 24 && i < n - 4; i++) r.body[i] = whole[i];
    end

    // copy
    r.copy_queue = -1;
    r.copy_ok = 1'b0;
    kind = ecpri_type(rx);
    h = ecpri_offset(rx);
    if (regs.copy_en() && (kind == 0 || kind == 2) && rx.size() >= h + 6) begin
      r.copy_queue = regs.queue_of(get16(rx, h + 4));
      r.copy_ok = r.copy_queue >= 0 && !r.err;
      if (rx.size() >= h + 14) begin
        r.time_s = get16(rx, h + 8);
        r.time_ns = get32(rx, h + 10);
      end
    end
    return r;
  endfunction

  // An add frame as taken from the add port: the length rules of 3.2 and
  // nothing else but the FCS. An aborted frame is what was taken, its last
  // word counted as eight bytes, so its last four bytes carry the FCS.
  function automatic rly_rx_result add_frame(bytes_t taken, bit aborted);
    rly_rx_result r;
    int n;
    r = new();
    n = taken.size();
    r.cut = n > MAX_FRAME;
    if (r.cut) n = MAX_FRAME;
    r.err = r.cut || aborted || n < MIN_FRAME;
    for (int i = 0; i < n - 4; i++) r.body.push_back(taken[i]);
    for (int i = 0; i < n - 4; i++) r.dont_care.push_back(8'h00);
    r.copy_queue = -1;
    r.copy_ok = 1'b0;
    return r;
  endfunction

  // ==========================================================================
  // Sequence tables
  // ==========================================================================

  class rly_seq_table;
    bit        assigned [256];
    bit        seeded [256];
    bit [2:0]  mac_index [256];
    bit [15:0] eaxc [256];
    bit [7:0]  next [256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 256; i++) free(i);
    endfunction

    function void free(int index);
      assigned[index] = 1'b0;
      seeded[index] = 1'b0;
      mac_index[index] = 3'd0;
      eaxc[index] = 16'h0;
      next[index] = 8'h0;
    endfunction

    function void assign_flow(bit [15:0] flow_eaxc, bit [2:0] flow_mac);
      int index;
      index = int'(flow_eaxc[7:0] ^ {flow_mac, 5'b0});
      assigned[index] = 1'b1;
      seeded[index] = 1'b0;
      mac_index[index] = flow_mac;
      eaxc[index] = flow_eaxc;
      next[index] = 8'h0;
    endfunction

    function bit [31:0] read(int index);
      return {assigned[index], seeded[index], mac_index[index], 3'b000, eaxc[index], next[index]};
    endfunction

    // bits of an entry that a READ must reproduce
    function bit [31:0] read_mask(int index);
      if (assigned[index] && !seeded[index]) return 32'hF8FF_FF00;
      return 32'hF8FF_FFFF;
    endfunction

    // Result of the lookup of 4.5 for one frame: 0 no part, 1 seeds,
    // 2 renumbered, 3 passed (entry of another flow).
    function int lookup(ref bytes_t body, input rly_regs regs, output int index);
      int h;
      int kind;
      int m;
      bit [15:0] id;
      index = -1;
      if (!regs.renum_en()) return 0;
      kind = ecpri_type(body);
      h = ecpri_offset(body);
      // sequence number byte ahead of the FCS
      if (kind < 0 || kind > 3 || body.size() < h + 7) return 0;
      m = regs.mac_index(get_da(body));
      if (m < 0) return 0;
      id = get16(body, h + 4);
      index = int'(id[7:0] ^ 8'(m << 5));
      if (!assigned[index]) return 0;
      if (eaxc[index] != id || mac_index[index] != 3'(m)) return 3;
      return seeded[index] ? 2 : 1;
    endfunction

    // Applies the lookup to the body and the table; returns 1 for a pass.
    function bit renumber(ref bytes_t body, input rly_regs regs);
      int index;
      int result;
      int h;
      result = lookup(body, regs, index);
      h = ecpri_offset(body);
      if (result == 1) begin
        seeded[index] = 1'b1;
        next[index] = body[h+6] + 8'd1;
      end else if (result == 2) begin
        body[h+6] = next[index];
        next[index] = next[index] + 8'd1;
      end
      return result == 3;
    endfunction

    function rly_seq_table clone();
      rly_seq_table copy;
      copy = new();
      copy.assigned = assigned;
      copy.seeded = seeded;
      copy.mac_index = mac_index;
      copy.eaxc = eaxc;
      copy.next = next;
      return copy;
    endfunction
  endclass

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  // Known answers: the CRC-32 check value, the FCS residue of a built
  // frame, the signed seconds wrap of the due comparison, and the form of
  // a frame that is all FCS field.
  function automatic int self_check();
    bytes_t text;
    bytes_t frame;
    int bad;
    bad = 0;
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(text, 9) != 32'hCBF4_3926) bad++;
    frame = build_plain(48'hFFFF_FFFF_FFFF, 16'h0800, 64, 3);
    if (!fcs_good(frame)) bad++;
    if (~crc32(frame, 64) != 32'hDEBB_20E3) bad++;
    if (!is_due(16'h0000, 32'd300_000, 16'hFFFF, 32'd999_900_000)) bad++;
    if (is_due(16'hFFFF, 32'd999_900_000, 16'h0000, 32'd200_000)) bad++;
    if (tod_distance(16'hFFFF, 32'd999_999_000, 16'h0001, 32'd500) != 64'd1_000_001_500) bad++;
    if (copy_rows(2048) != 17 || copy_rows(64) != 1 || copy_rows(112) != 1 || copy_rows(113) != 2) bad++;
    frame = '{8'hFF, 8'hFF, 8'hFF};
    if (!fcs_only_inverted(frame)) bad++;
    frame = '{8'hFF, 8'hFE};
    if (fcs_only_inverted(frame)) bad++;
    return bad;
  endfunction

endpackage
