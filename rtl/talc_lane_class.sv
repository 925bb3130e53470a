// =============================================================================
// talc_lane_class.sv : two-stage scan of one 8-byte chunk
// =============================================================================

module talc_lane_class (
  input  logic               clk,
  input  logic               load_first,
  input  logic               load_second,
  input  logic [63:0]        in_data,
  input  logic [3:0]         in_count,
  output logic [3:0]         first_lf,
  output logic               lead_cr,
  output logic [7:0][3:0]    nibble,
  output logic [8:0][3:0]    start_at,
  output logic [8:0][7:0]    after_dend,
  output logic [8:0][7:0]    after_size,
  output logic [7:0]         lf_trailer,
  output logic [7:0]         lf_size,
  output logic [7:0]         lf_start,
  output logic [3:0]         lf_room,
  output logic [7:0][7:0]    lf_dend,
  output logic [7:0]         hdr_line,
  output logic [7:0]         hdr_cr,
  output logic [7:0]         hdr_next,
  output logic [3:0]         sp_first,
  output logic [3:0]         sp_second,
  output logic [4:0]         head_full,
  output logic [4:0]         head_part,
  output logic [9:0]         version_ok,
  output logic [8:0]         version_fresh,
  output logic [13:0]        status_ok,
  output logic [7:0]         status_fresh,
  output logic [14:1]        cl_full,
  output logic [14:1]        cl_part,
  output logic [17:1]        te_full,
  output logic [17:1]        te_part,
  output logic [3:0]         cl_digits,
  output logic [3:0]         cl_zeros,
  output logic [31:0]        cl_packed,
  output logic [8:0]         cl_bad_from,
  output logic [2:0]         te_first,
  output logic               te_rest,
  output logic [3:0]         te_count,
  output logic [8:1]         te_fresh,
  output logic [8:1][3:0]    te_fresh_count,
  output logic [3:0]         hex_run,
  output logic [31:0]        hex_value,
  output logic               hex_term,
  output logic [7:0][3:0]    hex_end,
  output logic [8:0][2:0]    end_left,
  output logic [3:0]         tg_bound,
  output logic [7:0]         tg_xor,
  output logic               tg_digits,
  output logic [7:0]         tg_later,
  output logic [2:0]         tg_count,
  output logic [1:0]         tg_phase,
  output logic [3:0]         tg_version,
  output logic [7:0]         tg_part,
  output logic [2:0]         tg_part_len,
  output logic               tg_part_digits,
  output logic               tg_part_used,
  output logic [7:0][3:0]    rq_target_start,
  output logic [7:0][2:0]    rq_method,
  output logic [7:0]         rq_head,
  output logic [7:0]         rq_error,
  output logic [7:1][1:0]    rq_target_phase,
  output logic [7:1][3:0]    rq_target_sub,
  output logic [7:1]         rq_target_nonempty,
  output logic [6:1][7:0]    rq_target_hash,
  output logic [7:1][2:0]    rq_target_segments,
  output logic [7:1][7:0]    rq_target_part,
  output logic [7:1][2:0]    rq_target_part_len,
  output logic [7:1]         rq_target_part_digits,
  output logic [7:1]         rq_target_part_used,
  output logic [6:1]         rq_target_bad
);

  // ---------------------------------------------------------------------------
  // Chunk in the second stage
  // ---------------------------------------------------------------------------
  logic [63:0] data;
  logic [3:0]  count;

  // ---------------------------------------------------------------------------
  // Table outputs ahead of their register
  // ---------------------------------------------------------------------------
  // The tables keep their full shape, and the bits that never change are
  // left out of the register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]          scan_first_lf;
  logic                scan_lead_cr;
  logic [7:0][3:0]     scan_nibble;
  logic [8:0][3:0]     scan_start_at;
  logic [8:0][7:0]     scan_after_dend;
  logic [8:0][7:0]     scan_after_size;
  logic [8:0][7:0]     scan_after_trailer;
  logic [7:0]          scan_lf_trailer;
  logic [7:0]          scan_lf_size;
  logic [7:0]          scan_lf_start;
  logic [3:0]          scan_lf_room;
  logic [7:0][7:0]     scan_lf_dend;
  logic [7:0]          scan_hdr_line;
  logic [7:0]          scan_hdr_cr;
  logic [7:0]          scan_hdr_next;
  logic [3:0]          scan_sp_first;
  logic [3:0]          scan_sp_second;
  logic [4:0]          scan_head_full;
  logic [4:0]          scan_head_part;
  logic [9:0]          scan_version_ok;
  logic [8:0]          scan_version_fresh;
  logic [13:0]         scan_status_ok;
  logic [7:0]          scan_status_fresh;
  logic [14:1]         scan_cl_full;
  logic [14:1]         scan_cl_part;
  logic [17:1]         scan_te_full;
  logic [17:1]         scan_te_part;
  logic [3:0]          scan_cl_digits;
  logic [3:0]          scan_cl_zeros;
  logic [31:0]         scan_cl_packed;
  logic [8:0]          scan_cl_bad_from;
  logic [2:0]          scan_te_first;
  logic                scan_te_rest;
  logic [3:0]          scan_te_count;
  logic [8:1]          scan_te_fresh;
  logic [8:1][3:0]     scan_te_fresh_count;
  logic [3:0]          scan_hex_run;
  logic [31:0]         scan_hex_value;
  logic                scan_hex_term;
  logic [7:0][3:0]     scan_hex_end;
  logic [8:0][2:0]     scan_end_left;
  logic [3:0]          scan_tg_bound;
  logic [7:0]          scan_tg_xor;
  logic                scan_tg_digits;
  logic [7:0]          scan_tg_later;
  logic [2:0]          scan_tg_count;
  logic [1:0]          scan_tg_phase;
  logic [3:0]          scan_tg_version;
  logic [7:0]          scan_tg_part;
  logic [2:0]          scan_tg_part_len;
  logic                scan_tg_part_digits;
  logic                scan_tg_part_used;
  logic [7:0][3:0]     scan_rq_target_start;
  logic [7:0][2:0]     scan_rq_method;
  logic [7:0]          scan_rq_head;
  logic [7:0]          scan_rq_error;
  logic [7:1][1:0]     scan_rq_target_phase;
  logic [7:1][3:0]     scan_rq_target_sub;
  logic [7:1]          scan_rq_target_nonempty;
  logic [6:1]          scan_rq_target_bad;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Descriptor kinds
  // ---------------------------------------------------------------------------
  localparam logic [3:0] K_MS    = 4'd0;
  localparam logic [3:0] K_START = 4'd1;
  localparam logic [3:0] K_SIZE  = 4'd2;
  localparam logic [3:0] K_DATA  = 4'd3;
  localparam logic [3:0] K_DEND  = 4'd4;
  localparam logic [3:0] K_TR    = 4'd5;
  localparam logic [3:0] K_TSKIP = 4'd6;
  localparam logic [3:0] K_ERR   = 4'd7;
  localparam logic [3:0] K_HE    = 4'd8;
  localparam logic [3:0] K_HS    = 4'd9;
  localparam logic [3:0] K_HCR   = 4'd10;
  localparam logic [3:0] K_HNCL  = 4'd11;
  localparam logic [3:0] K_HNTE  = 4'd12;
  localparam logic [3:0] K_HSKIP = 4'd13;

  localparam logic [8*14-1:0] NAME_CL = "content-length";
  localparam logic [8*17-1:0] NAME_TE = "transfer-encoding";
  localparam logic [8*7-1:0]  WORD_CH = "chunked";
  localparam logic [8*4-1:0]  WORD_HD = "HEAD";
  localparam logic [8*7-1:0]  WORD_VR = "HTTP/1.";

  function automatic logic [7:0] rotl8(input logic [7:0] x, input int s);
    return (x << (s % 8)) | (x >> ((8 - (s % 8)) % 8));
  endfunction

  // nine-entry tables, read with a four-bit index that never exceeds 8
  function automatic logic [7:0] pick8(input logic [8:0][7:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic [3:0] pick4(input logic [8:0][3:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic pick1(input logic [8:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  // An index below lo only reaches a line that stays where it is, whose entry
  // equals own, so those entries are left out of the multiplexer.
  function automatic logic [7:0] pick_from(input logic [8:0][7:0] table_in, input logic [3:0] index,
                                           input int lo, input logic [7:0] own);
    logic [7:0] result;
    result = own;
    for (int i = lo; i < 9; i++) begin
      if (index == 4'(i)) begin
        result = table_in[i];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] rotr8(input logic [7:0] x, input int s);
    return rotl8(x, 8 - (s % 8));
  endfunction

  // ---------------------------------------------------------------------------
  // Byte classes
  // ---------------------------------------------------------------------------
  logic [7:0]       valid;
  logic [7:0]       lf;
  logic [7:0]       cr;
  logic [7:0]       sp;
  logic [7:0]       ws;
  logic [7:0]       colon;
  logic [7:0]       bound;
  logic [7:0]       tend;
  logic [7:0]       digit;
  logic [7:0]       hex;
  logic [7:0]       term;
  logic [7:0]       d01;
  logic [7:0][7:0]  byte_at;
  logic [7:0][7:0]  rot_at;
  logic [7:0][13:0] m_cl;
  logic [7:0][16:0] m_te;
  logic [7:0][7:0]  m_vr;
  logic [7:0][3:0]  m_hd;
  logic [7:0][2:0]  ch_idx;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] b;
      logic [7:0] low;
      b          = data[8*i +: 8];
      low        = (b >= 8'h41 && b <= 8'h5A) ? (b | 8'h20) : b;
      byte_at[i] = b;
      rot_at[i]  = rotl8(b, i);
      valid[i]   = (4'(i) < count);
      lf[i]      = valid[i] && b == 8'h0A;
      cr[i]      = valid[i] && b == 8'h0D;
      sp[i]      = valid[i] && b == 8'h20;
      ws[i]      = valid[i] && (b == 8'h20 || b == 8'h09 || b == 8'h0D);
      colon[i]   = valid[i] && b == 8'h3A;
      tend[i]    = valid[i] && (b == 8'h20 || b == 8'h3F);
      bound[i]   = tend[i] || (valid[i] && b == 8'h2F);
      digit[i]   = valid[i] && b >= 8'h30 && b <= 8'h39;
      hex[i]     = digit[i] || (valid[i] && low >= 8'h61 && low <= 8'h66);
      term[i]    = valid[i] && (b == 8'h0A || b == 8'h0D || b == 8'h3B || b == 8'h20 || b == 8'h09);
      d01[i]     = b == 8'h30 || b == 8'h31;
      scan_nibble[i]  = (b >= 8'h30 && b <= 8'h39) ? b[3:0] : (b[3:0] + 4'd9);
      for (int k = 0; k < 14; k++) begin
        m_cl[i][k] = valid[i] && low == NAME_CL[8*(13-k) +: 8];
      end
      for (int k = 0; k < 17; k++) begin
        m_te[i][k] = valid[i] && low == NAME_TE[8*(16-k) +: 8];
      end
      for (int k = 0; k < 7; k++) begin
        m_vr[i][k] = valid[i] && b == WORD_VR[8*(6-k) +: 8];
      end
      m_vr[i][7] = valid[i] && d01[i];
      for (int k = 0; k < 4; k++) begin
        m_hd[i][k] = valid[i] && b == WORD_HD[8*(3-k) +: 8];
      end
      ch_idx[i] = 3'd7;
      for (int k = 0; k < 7; k++) begin
        if (low == WORD_CH[8*(6-k) +: 8]) begin
          ch_idx[i] = 3'(k);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line ends
  // ---------------------------------------------------------------------------
  logic [8:0][3:0] next_lf;
  logic [3:0]      line_end;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      next_lf[x] = 4'd8;
      for (int i = 7; i >= x; i--) begin
        if (lf[i]) begin
          next_lf[x] = 4'(i);
        end
      end
    end
    scan_first_lf = next_lf[0];
    line_end = (scan_first_lf == 4'd8) ? count : scan_first_lf;
    scan_lead_cr  = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && !cr[i]) begin
        scan_lead_cr = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First stage: byte classes for the line hops
  // ---------------------------------------------------------------------------
  logic [7:0]       s1_valid;
  logic [7:0]       s1_lf;
  logic [7:0]       s1_cr;
  logic [7:0]       s1_hex;
  logic [7:0]       s1_term;
  logic [7:0][3:0]  s1_nibble;
  logic [7:0][13:0] s1_m_cl;
  logic [7:0][16:0] s1_m_te;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] b;
      logic [7:0] low;
      b            = in_data[8*i +: 8];
      low          = (b >= 8'h41 && b <= 8'h5A) ? (b | 8'h20) : b;
      s1_valid[i]  = (4'(i) < in_count);
      s1_lf[i]     = s1_valid[i] && b == 8'h0A;
      s1_cr[i]     = s1_valid[i] && b == 8'h0D;
      s1_hex[i]    = s1_valid[i] && ((b >= 8'h30 && b <= 8'h39) || (low >= 8'h61 && low <= 8'h66));
      s1_term[i]   = s1_valid[i] && (b == 8'h0A || b == 8'h0D || b == 8'h3B || b == 8'h20 || b == 8'h09);
      s1_nibble[i] = (b >= 8'h30 && b <= 8'h39) ? b[3:0] : (b[3:0] + 4'd9);
      for (int k = 0; k < 14; k++) begin
        s1_m_cl[i][k] = s1_valid[i] && low == NAME_CL[8*(13-k) +: 8];
      end
      for (int k = 0; k < 17; k++) begin
        s1_m_te[i][k] = s1_valid[i] && low == NAME_TE[8*(16-k) +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First stage: line hops
  // ---------------------------------------------------------------------------
  // Every line type first hops to the next line it hands over to, then the
  // hops are doubled, so the depth grows with log2 of the hops in a chunk.
  // Trailer and header hops cover at least two bytes, chunk-size hops through
  // a data-end line at least four.
  logic [8:0][3:0] s1_next_lf;
  logic [8:0][3:0] s1_start;
  logic [8:0][3:0] non_cr;
  logic [8:0][3:0] run;
  logic [8:0]      low_value;
  logic [8:0]      name_cl;
  logic [8:0]      name_te;
  logic [8:0][7:0] hop_tr;
  logic [8:0][7:0] tr_two;
  logic [8:0][7:0] hop_dend;
  logic [8:0][7:0] hop_size;
  logic [8:0][7:0] hop_skip;
  logic [8:0][7:0] hop_cr;
  logic [8:0][7:0] hop_line;
  logic [8:0][7:0] line_two;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      logic alive;
      logic stop;
      s1_next_lf[x] = 4'd8;
      s1_start[x]   = 4'd8;
      non_cr[x]     = 4'd8;
      run[x]        = 4'd0;
      stop          = 1'b0;
      for (int i = 7; i >= x; i--) begin
        if (s1_lf[i]) begin
          s1_next_lf[x] = 4'(i);
        end
        if (s1_valid[i] && !s1_lf[i] && !s1_cr[i]) begin
          s1_start[x] = 4'(i);
        end
        if (!s1_cr[i]) begin
          non_cr[x] = 4'(i);
        end
      end
      for (int i = x; i < 8; i++) begin
        if (!s1_hex[i]) begin
          stop = 1'b1;
        end
        if (!stop) begin
          run[x] = run[x] + 4'd1;
        end
      end
      low_value[x] = (x < 8) && s1_hex[x % 8];
      alive        = 1'b1;
      for (int i = x; i < 7; i++) begin
        alive = alive && s1_hex[i];
        if (alive && s1_hex[i+1] && s1_nibble[i] != 4'd0) begin
          low_value[x] = 1'b0;
        end
      end
    end

    // names from each position to the chunk end
    for (int x = 0; x < 9; x++) begin
      name_cl[x] = (4'(x) < in_count);
      name_te[x] = (4'(x) < in_count);
      for (int i = x; i < 8; i++) begin
        if (4'(i) < in_count) begin
          if (!s1_m_cl[i][i-x]) name_cl[x] = 1'b0;
          if (!s1_m_te[i][i-x]) name_te[x] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      logic [3:0] y;
      y = non_cr[x];
      if (y >= in_count) begin
        hop_tr[x] = {K_TR, y};
        hop_cr[x] = {K_HCR, y};
      end else if (s1_lf[y[2:0]]) begin
        hop_tr[x] = (pick4(s1_start, y + 4'd1) == 4'd8) ? {K_MS, 4'd8} : {K_START, pick4(s1_start, y + 4'd1)};
        hop_cr[x] = {K_HE, y};
      end else if (s1_next_lf[y] != 4'd8) begin
        hop_tr[x] = {K_TR, s1_next_lf[y] + 4'd1};
        hop_cr[x] = {K_HS, s1_next_lf[y] + 4'd1};
      end else begin
        hop_tr[x] = {K_TSKIP, in_count};
        hop_cr[x] = {K_HSKIP, in_count};
      end

      if (4'(x) >= in_count) begin
        hop_dend[x] = {K_DEND, 4'(x)};
        hop_skip[x] = {K_HSKIP, 4'(x)};
      end else if (s1_next_lf[x] != 4'd8) begin
        hop_dend[x] = {K_SIZE, s1_next_lf[x] + 4'd1};
        hop_skip[x] = {K_HS, s1_next_lf[x] + 4'd1};
      end else begin
        hop_dend[x] = {K_DEND, in_count};
        hop_skip[x] = {K_HSKIP, in_count};
      end
    end
  end

  always_comb begin
    hop_line[8] = {K_HS, 4'd8};
    for (int x = 0; x < 8; x++) begin
      if (4'(x) >= in_count) begin
        hop_line[x] = {K_HS, 4'(x)};
      end else if (s1_lf[x]) begin
        hop_line[x] = {K_HE, 4'(x)};
      end else if (s1_cr[x]) begin
        hop_line[x] = hop_cr[x+1];
      end else if (s1_next_lf[x] == 4'd8 && name_cl[x]) begin
        hop_line[x] = {K_HNCL, 4'(x)};
      end else if (s1_next_lf[x] == 4'd8 && name_te[x]) begin
        hop_line[x] = {K_HNTE, 4'(x)};
      end else begin
        hop_line[x] = hop_skip[x+1];
      end
    end
  end

  // chunk-size lines: a zero size points at its trailer line, which the
  // second stage resolves
  always_comb begin
    for (int x = 0; x < 9; x++) begin
      logic [3:0] t;
      logic [3:0] e;
      logic [3:0] v;
      logic [4:0] land;
      t    = 4'(x) + run[x];
      e    = (t < 4'd8) ? s1_next_lf[t] : 4'd8;
      v    = (t == 4'(x) || t > 4'd8) ? 4'd0 : s1_nibble[3'(t - 4'd1)];
      land = {1'b0, e} + 5'd1 + {1'b0, v};
      if (4'(x) >= in_count || t >= in_count) begin
        hop_size[x] = {K_SIZE, 4'(x)};
      end else if (t == 4'(x) || !s1_term[t[2:0]]) begin
        hop_size[x] = {K_ERR, 4'(x)};
      end else if (e == 4'd8) begin
        hop_size[x] = {K_SIZE, 4'(x)};
      end else if (low_value[x] && v == 4'd0) begin
        hop_size[x] = {K_TR, e + 4'd1};
      end else if (low_value[x] && land <= {1'b0, in_count}) begin
        hop_size[x] = pick_from(hop_dend, land[3:0], x + 3, {K_DEND, 4'd8});
      end else begin
        hop_size[x] = {K_DATA, 4'(x)};
      end
    end
  end

  // first doubling
  always_comb begin
    for (int x = 0; x < 9; x++) begin
      tr_two[x]   = (hop_tr[x][7:4] == K_TR) ? pick_from(hop_tr, hop_tr[x][3:0], x + 2, hop_tr[x]) : hop_tr[x];
      line_two[x] = (hop_line[x][7:4] == K_HS) ? pick_from(hop_line, hop_line[x][3:0], x + 2, hop_line[x]) : hop_line[x];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  // Only the descriptor bits that can vary are registered. Trailer hops
  // lead to kinds below K_HE and header hops to kinds from K_HE up, a data
  // end leads to K_SIZE or K_DEND, and a size line that starts in the last
  // byte ends there. The entries for position 8 hold no byte, since a chunk
  // never holds more than 8, so they are constant. A trailer or chunk-size
  // line at position 0 is the carried-in line, which the step parses, so
  // those entries are not kept.
  logic [7:1][6:0] tr_two_q;
  logic [7:0][6:0] line_two_q;
  logic [7:0][4:0] hop_dend_q;
  logic [6:1][6:0] hop_size_q;
  logic            hop_size_last_q;
  logic [6:0]      hop_cr_q;
  logic [4:0]      hop_skip_q;

  always_ff @(posedge clk) begin
    if (load_first) begin
      data            <= in_data;
      count           <= in_count;
      for (int x = 0; x < 8; x++) begin
        line_two_q[x] <= line_two[x][6:0];
        hop_dend_q[x] <= {hop_dend[x][7:4] == K_SIZE, hop_dend[x][3:0]};
      end
      for (int x = 1; x < 8; x++) begin
        tr_two_q[x]   <= tr_two[x][6:0];
      end
      for (int x = 1; x < 7; x++) begin
        hop_size_q[x] <= hop_size[x][6:0];
      end
      hop_size_last_q <= (hop_size[7][7:4] == K_ERR);
      hop_cr_q        <= hop_cr[0][6:0];
      hop_skip_q      <= {hop_skip[0][7:4] == K_HSKIP, hop_skip[0][3:0]};
    end
  end

  // stage tables as read
  logic [8:0][7:0] tr_two_table;
  logic [8:0][7:0] line_two_table;
  logic [8:0][7:0] dend_table;
  logic [8:0][7:0] size_table;
  logic [7:0]      cr_desc;
  logic [7:0]      skip_desc;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      line_two_table[x] = {1'b1, line_two_q[x]};
      dend_table[x]     = {hop_dend_q[x][4] ? K_SIZE : K_DEND, hop_dend_q[x][3:0]};
    end
    for (int x = 1; x < 8; x++) begin
      tr_two_table[x]   = {1'b0, tr_two_q[x]};
    end
    for (int x = 1; x < 7; x++) begin
      size_table[x]     = {1'b0, hop_size_q[x]};
    end
    tr_two_table[0]     = {K_TR, 4'd0};
    size_table[0]       = {K_SIZE, 4'd0};
    size_table[7]       = {hop_size_last_q ? K_ERR : K_SIZE, 4'd7};
    tr_two_table[8]     = {K_TR, 4'd8};
    line_two_table[8]   = {K_HS, 4'd8};
    dend_table[8]       = {K_DEND, 4'd8};
    size_table[8]       = {K_SIZE, 4'd8};
    cr_desc             = {1'b1, hop_cr_q};
    skip_desc           = {hop_skip_q[4] ? K_HSKIP : K_HS, hop_skip_q[3:0]};
  end

  // ---------------------------------------------------------------------------
  // Second stage: fresh line tables
  // ---------------------------------------------------------------------------
  // The two hops of the stage tables already reach the chunk end from
  // position 4 on, so the third and fourth hop are taken only from positions
  // 1 to 3 and for the three header lines the step reads. A size line that
  // hands over to another one ends at least four bytes on, so only positions
  // 1 to 4 take that second line.
  logic [8:0][7:0] tr_four;
  logic [8:0][7:0] size_one;
  logic [7:0]      cr_line;
  logic [7:0]      next_line;

  always_comb begin
    tr_four = tr_two_table;
    for (int x = 1; x < 4; x++) begin
      if (tr_two_table[x][7:4] == K_TR) begin
        tr_four[x] = pick_from(tr_two_table, tr_two_table[x][3:0], x + 4, tr_two_table[x]);
      end
    end
  end

  always_comb begin
    size_one = size_table;
    for (int x = 1; x < 7; x++) begin
      if (size_table[x][7:4] == K_TR) begin
        size_one[x] = pick_from(tr_four, size_table[x][3:0], x + 2, size_table[x]);
      end
    end
  end

  always_comb begin
    scan_after_size = size_one;
    for (int x = 1; x < 5; x++) begin
      if (size_one[x][7:4] == K_SIZE) begin
        scan_after_size[x] = pick_from(size_one, size_one[x][3:0], x + 4, size_one[x]);
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      scan_after_dend[x] = (dend_table[x][7:4] == K_SIZE) ?
                           pick_from(scan_after_size, dend_table[x][3:0], x + 1, dend_table[x]) : dend_table[x];
    end
  end

  // header lines, from the three places where the step picks them up
  always_comb begin
    cr_line   = pick_from(line_two_table, cr_desc[3:0], 2, cr_desc);
    next_line = pick_from(line_two_table, skip_desc[3:0], 1, skip_desc);

    scan_hdr_line = line_two_table[0];
    if (line_two_table[0][7:4] == K_HS) begin
      scan_hdr_line = pick_from(line_two_table, line_two_table[0][3:0], 4, line_two_table[0]);
    end

    scan_hdr_cr = cr_desc;
    if (cr_desc[7:4] == K_HS) begin
      scan_hdr_cr = (cr_line[7:4] == K_HS) ? pick_from(line_two_table, cr_line[3:0], 6, cr_line) : cr_line;
    end

    scan_hdr_next = skip_desc;
    if (skip_desc[7:4] == K_HS) begin
      scan_hdr_next = (next_line[7:4] == K_HS) ? pick_from(line_two_table, next_line[3:0], 5, next_line) : next_line;
    end
  end

  assign scan_after_trailer = tr_four;

  // ---------------------------------------------------------------------------
  // Second stage: message starts, from the back
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int x = 0; x < 9; x++) begin
      scan_start_at[x] = 4'd8;
      for (int i = 7; i >= x; i--) begin
        if (valid[i] && !lf[i] && !cr[i]) begin
          scan_start_at[x] = 4'(i);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line after the first line end
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [3:0] p;
    p               = (next_lf[0] == 4'd8) ? 4'd8 : next_lf[0] + 4'd1;
    scan_lf_trailer = pick8(scan_after_trailer, p);
    scan_lf_size    = pick8(scan_after_size, p);
    scan_lf_start   = (pick4(scan_start_at, p) == 4'd8) ? {K_MS, 4'd8} : {K_START, pick4(scan_start_at, p)};
    scan_lf_room    = count - p;
    scan_lf_dend[0] = {K_DEND, 4'd8};
    for (int k = 1; k < 8; k++) begin
      scan_lf_dend[k] = pick_from(scan_after_dend, p + 4'(k), k + 1, {K_DEND, 4'd8});
    end
  end

  // ---------------------------------------------------------------------------
  // Start lines
  // ---------------------------------------------------------------------------
  logic [8:0][3:0] next_sp;
  logic [8:0]      lf_from;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      next_sp[x] = 4'd8;
      lf_from[x] = 1'b0;
      for (int i = 7; i >= x; i--) begin
        if (sp[i]) begin
          next_sp[x] = 4'(i);
        end
        if (lf[i]) begin
          lf_from[x] = 1'b1;
        end
      end
    end
    scan_sp_first  = next_sp[0];
    scan_sp_second = (scan_sp_first < 4'd8) ? pick4(next_sp, scan_sp_first + 4'd1) : 4'd8;

    for (int k = 0; k < 5; k++) begin
      scan_head_full[k] = (scan_sp_first == 4'(4 - k));
      scan_head_part[k] = (scan_sp_first == 4'd8) && (4'(k) + count <= 4'd4);
      for (int i = 0; i < 4; i++) begin
        if (i + k < 4) begin
          if (4'(i) < scan_sp_first && !m_hd[i][i+k]) scan_head_full[k] = 1'b0;
          if (4'(i) < count && !m_hd[i][i+k]) scan_head_part[k] = 1'b0;
        end
      end
    end

    for (int o = 0; o < 10; o++) begin
      scan_version_ok[o] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < line_end) begin
          if (o + i < 8) begin
            if (!m_vr[i][o+i]) scan_version_ok[o] = 1'b0;
          end else if (o + i == 8) begin
            if (!cr[i]) scan_version_ok[o] = 1'b0;
          end else begin
            scan_version_ok[o] = 1'b0;
          end
        end
      end
    end

    for (int w = 0; w < 9; w++) begin
      scan_version_fresh[w] = 1'b1;
      for (int i = w; i < 8; i++) begin
        if (4'(i) < count && !m_vr[i][i-w]) scan_version_fresh[w] = 1'b0;
      end
    end
  end

  function automatic logic status_char(input logic [7:0] b, input int j);
    case (j)
      0:       return b == 8'h48;
      1, 2:    return b == 8'h54;
      3:       return b == 8'h50;
      4:       return b == 8'h2F;
      5:       return b == 8'h31;
      6:       return b == 8'h2E;
      7:       return b == 8'h30 || b == 8'h31;
      8:       return b == 8'h20;
      9:       return b >= 8'h31 && b <= 8'h35;
      10, 11:  return b >= 8'h30 && b <= 8'h39;
      12:      return b == 8'h20 || b == 8'h0D;
      default: return 1'b1;
    endcase
  endfunction

  always_comb begin
    for (int o = 0; o < 14; o++) begin
      scan_status_ok[o] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < line_end && !status_char(byte_at[i], o + i)) scan_status_ok[o] = 1'b0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      scan_status_fresh[s] = 1'b1;
      for (int i = s; i < 8; i++) begin
        if (4'(i) < count && (lf[i] || !status_char(byte_at[i], i - s))) scan_status_fresh[s] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header names and values
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 1; k < 15; k++) begin
      scan_cl_full[k] = (14 - k < 8) && (4'(14 - k) < line_end) && colon[(14-k)%8];
      scan_cl_part[k] = (scan_first_lf == 4'd8) && (5'(k) + {1'b0, count} <= 5'd14);
      for (int i = 0; i < 8; i++) begin
        if (i + k < 14) begin
          if (i < 14 - k && !m_cl[i][i+k]) scan_cl_full[k] = 1'b0;
          if (4'(i) < count && !m_cl[i][i+k]) scan_cl_part[k] = 1'b0;
        end
      end
    end
    for (int k = 1; k < 18; k++) begin
      scan_te_full[k] = (17 - k < 8) && (4'(17 - k) < line_end) && colon[(17-k)%8];
      scan_te_part[k] = (scan_first_lf == 4'd8) && (5'(k) + {1'b0, count} <= 5'd17);
      for (int i = 0; i < 8; i++) begin
        if (i + k < 17) begin
          if (i < 17 - k && !m_te[i][i+k]) scan_te_full[k] = 1'b0;
          if (4'(i) < count && !m_te[i][i+k]) scan_te_part[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    logic       seen;
    logic [2:0] prev;
    logic       chain;
    scan_cl_digits = 4'd0;
    scan_cl_zeros  = 4'd0;
    scan_cl_packed = 32'd0;
    seen      = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && digit[i]) begin
        scan_cl_digits = scan_cl_digits + 4'd1;
        scan_cl_packed = {scan_cl_packed[27:0], byte_at[i][3:0]};
        if (byte_at[i][3:0] != 4'd0) seen = 1'b1;
        if (!seen) scan_cl_zeros = scan_cl_zeros + 4'd1;
      end
    end
    for (int a = 0; a < 9; a++) begin
      scan_cl_bad_from[a] = 1'b0;
      for (int i = a; i < 8; i++) begin
        if (4'(i) < line_end && !digit[i] && !ws[i]) begin
          scan_cl_bad_from[a] = 1'b1;
        end
      end
    end

    // value from position 0 continues a partial word
    scan_te_first = 3'd7;
    scan_te_rest  = 1'b1;
    scan_te_count = 4'd0;
    prev     = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && !ws[i]) begin
        if (scan_te_count == 4'd0) begin
          scan_te_first = ch_idx[i];
        end else if (ch_idx[i] != prev + 3'd1 || prev == 3'd7) begin
          scan_te_rest = 1'b0;
        end
        prev     = ch_idx[i];
        scan_te_count = scan_te_count + 4'd1;
      end
    end

    // fresh value after the colon
    for (int a = 1; a < 9; a++) begin
      scan_te_fresh[a]       = 1'b1;
      scan_te_fresh_count[a] = 4'd0;
      chain             = 1'b1;
      prev              = 3'd7;
      for (int i = a; i < 8; i++) begin
        if (4'(i) < line_end && !ws[i]) begin
          if (ch_idx[i] != ((scan_te_fresh_count[a] == 4'd0) ? 3'd0 : prev + 3'd1) || (scan_te_fresh_count[a] != 4'd0 && prev == 3'd7)) begin
            chain = 1'b0;
          end
          prev              = ch_idx[i];
          scan_te_fresh_count[a] = scan_te_fresh_count[a] + 4'd1;
        end
      end
      scan_te_fresh[a] = chain;
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk-size lines
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] pack_hex(input logic [7:0][3:0] n, input int a, input int b);
    logic [31:0] v;
    v = 32'd0;
    for (int j = 0; j < 8; j++) begin
      if (b - 1 - j >= a && b - 1 - j >= 0) v[4*j +: 4] = n[(b-1-j)%8];
    end
    return v;
  endfunction

  logic [8:0][3:0] digit_run;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      logic stop;
      digit_run[x] = 4'd0;
      stop         = 1'b0;
      for (int i = x; i < 8; i++) begin
        if (!hex[i]) begin
          stop = 1'b1;
        end
        if (!stop) begin
          digit_run[x] = digit_run[x] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    scan_hex_run     = digit_run[0];
    scan_hex_term    = (digit_run[0] < count) && term[digit_run[0][2:0]];
    scan_hex_value   = 32'd0;
    for (int k = 1; k < 9; k++) begin
      if (digit_run[0] == 4'(k)) scan_hex_value = pack_hex(scan_nibble, 0, k);
    end
    // a size line's value is taken from the nibbles by the state step
    for (int x = 0; x < 8; x++) begin
      scan_hex_end[x] = 4'(x) + digit_run[x];
    end
    for (int t = 0; t < 9; t++) begin
      scan_end_left[t] = 3'(count - 4'd1 - ((t < 8) ? next_lf[t] : 4'd8));
    end
  end

  // ---------------------------------------------------------------------------
  // Request targets: segment values after each boundary, from the back
  // ---------------------------------------------------------------------------
  logic [8:0][7:0] seg_xor;
  logic [8:0]      seg_digits;
  logic [8:0][3:0] next_bound;
  logic [8:0][3:0] next_tend;
  logic [8:0][7:0] later;
  logic [8:0][3:0] later_count;
  logic [3:0]      last_bound;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      next_tend[x] = 4'd8;
      for (int i = 7; i >= x; i--) begin
        if (tend[i]) begin
          next_tend[x] = 4'(i);
        end
      end
    end
  end

  always_comb begin
    logic [7:0] acc;
    logic       acc_digits;
    logic       acc_used;
    logic       have_next;
    logic [7:0] q_next;
    logic [3:0] m_next;
    logic [7:0] v;
    acc           = 8'd0;
    acc_digits    = 1'b1;
    acc_used      = 1'b0;
    have_next     = 1'b0;
    q_next        = 8'd0;
    m_next        = 4'd0;
    v             = 8'd0;
    seg_xor[8]    = 8'd0;
    seg_digits[8] = 1'b1;
    next_bound[8] = 4'd8;
    later[8]      = 8'd0;
    later_count[8] = 4'd0;
    last_bound    = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      later[i]       = 8'd0;
      later_count[i] = 4'd0;
      if (bound[i]) begin
        if (last_bound == 4'd8) last_bound = 4'(i);
        if (tend[i]) begin
          later[i]       = 8'd0;
          later_count[i] = 4'd1;
        end else if (have_next) begin
          v              = (acc_digits && acc_used) ? 8'h5A : rotr8(acc, i + 1);
          later[i]       = rotr8(v, 2) ^ rotr8(q_next, 1);
          later_count[i] = m_next + 4'd1;
        end else begin
          later[i]       = 8'd0;
          later_count[i] = 4'd1;
        end
        next_bound[i] = 4'(i);
        have_next     = 1'b1;
        q_next        = later[i];
        m_next        = later_count[i];
        acc           = 8'd0;
        acc_digits    = 1'b1;
        acc_used      = 1'b0;
      end else begin
        next_bound[i] = next_bound[i+1];
        if (valid[i]) begin
          acc        = acc ^ rot_at[i];
          acc_digits = acc_digits && digit[i];
          acc_used   = 1'b1;
        end
      end
      seg_xor[i]    = acc;
      seg_digits[i] = acc_digits;
    end
  end

  // Target state from position t to the chunk end. The carried-in target
  // reads only part of entry 0, and entry 8 is constant.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0][7:0] t_hash;
  logic [8:0][2:0] t_count;
  logic [8:0][1:0] t_phase;
  logic [8:0][3:0] t_version;
  logic [8:0][7:0] t_part;
  logic [8:0][2:0] t_part_len;
  logic [8:0]      t_part_digits;
  logic [8:0]      t_part_used;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      logic [3:0] e1;
      logic [3:0] te;
      logic [3:0] pa;
      logic [7:0] v1;
      e1 = next_bound[t];
      te = next_tend[t];
      v1 = (seg_digits[t] && e1 != 4'(t)) ? 8'h5A : rotr8(seg_xor[t], t);
      t_hash[t]  = (e1 == 4'd8) ? 8'd0 : rotr8(v1, 1) ^ later[e1[2:0]];
      t_count[t] = (e1 == 4'd8) ? 3'd0 : 3'(later_count[e1[2:0]]);
      if (te == 4'd8) begin
        t_phase[t]   = 2'd1;
        t_version[t] = 4'd8;
      end else if (sp[te[2:0]]) begin
        t_phase[t]   = 2'd3;
        t_version[t] = te + 4'd1;
      end else if (next_sp[te] != 4'd8) begin
        t_phase[t]   = 2'd3;
        t_version[t] = next_sp[te] + 4'd1;
      end else begin
        t_phase[t]   = 2'd2;
        t_version[t] = 4'd8;
      end
      pa = (last_bound != 4'd8 && last_bound >= 4'(t)) ? last_bound + 4'd1 : 4'(t);
      t_part[t]        = rotr8(pick8(seg_xor, pa), int'(count));
      t_part_len[t]    = 3'(count - pa);
      t_part_digits[t] = pick1(seg_digits, pa);
      t_part_used[t]   = (pa < count);
    end

    scan_tg_bound       = next_bound[0];
    scan_tg_xor         = seg_xor[0];
    scan_tg_digits      = seg_digits[0];
    scan_tg_later       = (next_bound[0] == 4'd8) ? 8'd0 : later[next_bound[0][2:0]];
    scan_tg_count       = (next_bound[0] == 4'd8) ? 3'd0 : 3'(later_count[next_bound[0][2:0]]);
    scan_tg_phase       = t_phase[0];
    scan_tg_version     = t_version[0];
    scan_tg_part        = t_part[0];
    scan_tg_part_len    = t_part_len[0];
    scan_tg_part_digits = t_part_digits[0];
    scan_tg_part_used   = t_part_used[0];
  end

  // Fresh request line from each start position. A line that has reached
  // its target takes every target field from the table of the target's
  // start, which it shares with the other start positions and with a
  // method carried in from the previous chunk. Targets start at 1 to 8,
  // and the entry for 8 is constant.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [3:0] s1;
      logic [3:0] s2;
      logic       match;
      s1    = next_sp[s];
      s2    = (s1 < 4'd8) ? pick4(next_sp, s1 + 4'd1) : 4'd8;
      match = 1'b1;
      for (int i = s; i < 8; i++) begin
        if (4'(i) < count && (i - s >= 4 || !m_hd[i][(i-s)%4]) && 4'(i) < s1) match = 1'b0;
      end
      scan_rq_error[s]        = sp[s] || lf_from[s] || (s2 != 4'd8 && s2 == s1 + 4'd1);
      scan_rq_head[s]         = match && (s1 == 4'(s + 4));
      scan_rq_target_start[s] = s1 + 4'd1;
      scan_rq_method[s]       = (match && count - 4'(s) <= 4'd4) ? 3'(count - 4'(s)) : 3'd5;
    end
    for (int t = 1; t < 8; t++) begin
      scan_rq_target_phase[t]    = t_phase[t];
      scan_rq_target_sub[t]      = count - t_version[t];
      scan_rq_target_nonempty[t] = (4'(t) < count);
    end
    for (int t = 1; t < 7; t++) begin
      scan_rq_target_bad[t]      = !pick1(scan_version_fresh, t_version[t]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load_second) begin
      first_lf        <= scan_first_lf;
      lead_cr         <= scan_lead_cr;
      nibble          <= scan_nibble;
      start_at[7:0]   <= scan_start_at[7:0];
      lf_trailer[6:0] <= scan_lf_trailer[6:0];
      lf_size[6:0]    <= scan_lf_size[6:0];
      lf_start[4:0]   <= scan_lf_start[4:0];
      lf_room         <= scan_lf_room;
      hdr_line[6:0]   <= scan_hdr_line[6:0];
      hdr_cr[6:0]     <= scan_hdr_cr[6:0];
      hdr_next[6:0]   <= scan_hdr_next[6:0];
      sp_first        <= scan_sp_first;
      sp_second       <= scan_sp_second;
      head_full       <= scan_head_full;
      head_part       <= scan_head_part;
      version_ok      <= scan_version_ok;
      version_fresh[7:0] <= scan_version_fresh[7:0];
      status_ok[12:0] <= scan_status_ok[12:0];
      status_fresh    <= scan_status_fresh;
      cl_full[14:7]   <= scan_cl_full[14:7];
      cl_part         <= scan_cl_part;
      te_full[17:10]  <= scan_te_full[17:10];
      te_part         <= scan_te_part;
      cl_digits       <= scan_cl_digits;
      cl_zeros        <= scan_cl_zeros;
      cl_packed       <= scan_cl_packed;
      cl_bad_from[7:0] <= scan_cl_bad_from[7:0];
      te_first        <= scan_te_first;
      te_rest         <= scan_te_rest;
      te_count        <= scan_te_count;
      te_fresh[7:1]   <= scan_te_fresh[7:1];
      hex_run         <= scan_hex_run;
      hex_value       <= scan_hex_value;
      hex_term        <= scan_hex_term;
      hex_end         <= scan_hex_end;
      end_left        <= scan_end_left;
      tg_bound        <= scan_tg_bound;
      tg_xor          <= scan_tg_xor;
      tg_digits       <= scan_tg_digits;
      tg_later        <= scan_tg_later;
      tg_count        <= scan_tg_count;
      tg_phase        <= scan_tg_phase;
      tg_version      <= scan_tg_version;
      tg_part         <= scan_tg_part;
      tg_part_len     <= scan_tg_part_len;
      tg_part_digits  <= scan_tg_part_digits;
      tg_part_used    <= scan_tg_part_used;
      rq_target_start[6:0]       <= scan_rq_target_start[6:0];
      rq_target_start[7][0]      <= scan_rq_target_start[7][0];
      rq_method                  <= scan_rq_method;
      rq_head[4:0]               <= scan_rq_head[4:0];
      rq_error                   <= scan_rq_error;
      rq_target_phase            <= scan_rq_target_phase;
      rq_target_sub              <= scan_rq_target_sub;
      rq_target_nonempty         <= scan_rq_target_nonempty;
      rq_target_hash             <= t_hash[6:1];
      rq_target_segments[4:1]    <= t_count[4:1];
      rq_target_segments[5][1:0] <= t_count[5][1:0];
      rq_target_segments[6][1:0] <= t_count[6][1:0];
      rq_target_segments[7][0]   <= t_count[7][0];
      rq_target_part             <= t_part[7:1];
      rq_target_part_len         <= t_part_len[7:1];
      rq_target_part_digits      <= t_part_digits[7:1];
      rq_target_part_used        <= t_part_used[7:1];
      rq_target_bad              <= scan_rq_target_bad;
    end
  end

  // Output bits that are the same for every chunk are tied off, not
  // registered. Header descriptors have kinds from K_HE up and the others
  // kinds below it, the entries for position 8 are constant, a value from
  // position x holds at most 8 - x characters of the chunk, and a request
  // target from t at most 8 - t segments.
  assign hdr_line[7]         = 1'b1;
  assign hdr_cr[7]           = 1'b1;
  assign hdr_next[7]         = 1'b1;
  assign lf_trailer[7]       = 1'b0;
  assign lf_size[7]          = 1'b0;
  assign after_dend[8]       = {K_DEND, 4'd8};
  assign after_size[8]       = {K_SIZE, 4'd8};
  assign lf_dend[7]          = {K_DEND, 4'd8};
  assign start_at[8]         = 4'd8;
  assign lf_start[7:5]       = 3'd0;
  assign version_fresh[8]    = 1'b1;
  assign status_ok[13]       = 1'b1;
  assign cl_full[6:1]        = 6'd0;
  assign te_full[9:1]        = 9'd0;
  assign cl_bad_from[8]      = 1'b0;
  assign te_fresh[8]         = 1'b1;
  assign te_fresh_count[8]   = 4'd0;
  assign rq_head[7:5]        = 3'd0;
  assign rq_target_start[7][3:1]    = 3'b100;
  assign rq_target_segments[5][2]   = 1'b0;
  assign rq_target_segments[6][2]   = 1'b0;
  assign rq_target_segments[7][2:1] = 2'd0;

  for (genvar x = 0; x < 8; x++) begin : g_kind
    always_ff @(posedge clk) begin
      if (load_second) begin
        after_dend[x][6:0] <= scan_after_dend[x][6:0];
      end
    end
    assign after_dend[x][7] = 1'b0;
  end

  // The step reads no size line at position 0, and a chunk of size zero
  // goes to its trailer, so entry 0 of after_size and lf_dend is tied off.
  assign after_size[0] = {K_SIZE, 4'd0};
  assign lf_dend[0]    = {K_DEND, 4'd8};

  for (genvar x = 1; x < 7; x++) begin : g_kind_lf
    always_ff @(posedge clk) begin
      if (load_second) begin
        after_size[x][6:0] <= scan_after_size[x][6:0];
        lf_dend[x][6:0]    <= scan_lf_dend[x][6:0];
      end
    end
    assign after_size[x][7] = 1'b0;
    assign lf_dend[x][7]    = 1'b0;
  end

  // a size line from position 7 ends there, as K_SIZE or K_ERR
  always_ff @(posedge clk) begin
    if (load_second) begin
      after_size[7][6] <= scan_after_size[7][6];
      after_size[7][4] <= scan_after_size[7][4];
    end
  end
  assign after_size[7][7]   = 1'b0;
  assign after_size[7][5]   = 1'b1;
  assign after_size[7][3:0] = 4'd7;

  for (genvar a = 1; a < 8; a++) begin : g_te_fresh
    localparam int DIGITS = $clog2(9 - a);
    always_ff @(posedge clk) begin
      if (load_second) begin
        te_fresh_count[a][DIGITS-1:0] <= scan_te_fresh_count[a][DIGITS-1:0];
      end
    end
    assign te_fresh_count[a][3:DIGITS] = '0;
  end

endmodule
