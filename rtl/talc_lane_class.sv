// =============================================================================
// talc_lane_class.sv : state-independent scan of one 8-byte chunk
// =============================================================================

module talc_lane_class (
  input  logic [63:0]        data,
  input  logic [3:0]         count,
  output logic [3:0]         first_lf,
  output logic               lead_cr,
  output logic [7:0][3:0]    nibble,
  output logic [8:0][3:0]    start_at,
  output logic [8:0][7:0]    after_dend,
  output logic [8:0][7:0]    after_size,
  output logic [8:0][7:0]    after_trailer,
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
  output logic [8:0][3:0]    size_digits,
  output logic [8:0]         size_ext,
  output logic [8:0][31:0]   size_value,
  output logic [8:0][2:0]    size_left,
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
  output logic [7:0][1:0]    rq_phase,
  output logic [7:0][3:0]    rq_sub,
  output logic [7:0]         rq_head,
  output logic [7:0]         rq_nonempty,
  output logic [7:0][7:0]    rq_hash,
  output logic [7:0][2:0]    rq_segments,
  output logic [7:0][7:0]    rq_part,
  output logic [7:0][2:0]    rq_part_len,
  output logic [7:0]         rq_part_digits,
  output logic [7:0]         rq_part_used,
  output logic [7:0]         rq_bad,
  output logic [7:0]         rq_error
);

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
      nibble[i]  = (b >= 8'h30 && b <= 8'h39) ? b[3:0] : (b[3:0] + 4'd9);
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
    next_lf[8] = 4'd8;
    for (int x = 7; x >= 0; x--) begin
      next_lf[x] = lf[x] ? 4'(x) : next_lf[x+1];
    end
    first_lf = next_lf[0];
    line_end = (first_lf == 4'd8) ? count : first_lf;
    lead_cr  = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && !cr[i]) begin
        lead_cr = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fresh line tables, filled from the back
  // ---------------------------------------------------------------------------
  logic [8:0][3:0] run;
  logic [8:0]      low_value;
  logic [8:0][7:0] f_tskip;
  logic [8:0][7:0] f_line;
  logic [8:0][7:0] f_cr;
  logic [8:0][7:0] f_skip;
  logic [8:0]      name_cl;
  logic [8:0]      name_te;

  always_comb begin
    run[8]   = 4'd0;
    low_value[8] = 1'b0;
    for (int x = 7; x >= 0; x--) begin
      run[x]   = hex[x] ? run[x+1] + 4'd1 : 4'd0;
      low_value[x] = hex[x] && (x == 7 || !hex[x+1] || (nibble[x] == 4'd0 && low_value[x+1]));
    end

    // names from each position to the chunk end
    for (int x = 0; x < 9; x++) begin
      name_cl[x] = (4'(x) < count);
      name_te[x] = (4'(x) < count);
      for (int i = x; i < 8; i++) begin
        if (4'(i) < count) begin
          if (!m_cl[i][i-x]) name_cl[x] = 1'b0;
          if (!m_te[i][i-x]) name_te[x] = 1'b0;
        end
      end
    end

    start_at[8]      = 4'd8;
    after_dend[8]    = {K_DEND, 4'd8};
    after_size[8]    = {K_SIZE, 4'd8};
    after_trailer[8] = {K_TR, 4'd8};
    f_tskip[8]       = {K_TSKIP, 4'd8};
    f_line[8]        = {K_HS, 4'd8};
    f_cr[8]          = {K_HCR, 4'd8};
    f_skip[8]        = {K_HSKIP, 4'd8};
    for (int x = 7; x >= 0; x--) begin
      logic [3:0] t;
      logic [3:0] e;
      logic [3:0] v;
      logic [4:0] land;

      // message start
      start_at[x] = (valid[x] && !lf[x] && !cr[x]) ? 4'(x) : start_at[x+1];

      // chunk-size line
      t = 4'(x) + run[x];
      e = (t < 4'd8) ? next_lf[t] : 4'd8;
      v = (t == 4'(x)) ? 4'd0 : nibble[t-4'd1];
      land = {1'b0, e} + 5'd1 + {1'b0, v};
      if (!valid[x] || t >= count) begin
        after_size[x] = {K_SIZE, 4'(x)};
      end else if (t == 4'(x) || !term[t[2:0]]) begin
        after_size[x] = {K_ERR, 4'(x)};
      end else if (e == 4'd8) begin
        after_size[x] = {K_SIZE, 4'(x)};
      end else if (low_value[x] && v == 4'd0) begin
        after_size[x] = after_trailer[e+1];
      end else if (low_value[x] && land <= {1'b0, count}) begin
        after_size[x] = after_dend[land[3:0]];
      end else begin
        after_size[x] = {K_DATA, 4'(x)};
      end

      // data-end line
      after_dend[x] = !valid[x] ? {K_DEND, 4'(x)} : lf[x] ? after_size[x+1] : after_dend[x+1];

      // trailer lines
      f_tskip[x]       = !valid[x] ? {K_TSKIP, 4'(x)} : lf[x] ? after_trailer[x+1] : f_tskip[x+1];
      after_trailer[x] = !valid[x] ? {K_TR, 4'(x)} : lf[x] ? ((start_at[x+1] == 4'd8) ? {K_MS, 4'd8} : {K_START, start_at[x+1]}) : cr[x] ? after_trailer[x+1] : f_tskip[x+1];

      // header lines
      f_skip[x] = !valid[x] ? {K_HSKIP, 4'(x)} : lf[x] ? f_line[x+1] : f_skip[x+1];
      f_cr[x]   = !valid[x] ? {K_HCR, 4'(x)} : lf[x] ? {K_HE, 4'(x)} : cr[x] ? f_cr[x+1] : f_skip[x+1];
      if (!valid[x]) begin
        f_line[x] = {K_HS, 4'(x)};
      end else if (lf[x]) begin
        f_line[x] = {K_HE, 4'(x)};
      end else if (cr[x]) begin
        f_line[x] = f_cr[x+1];
      end else if (next_lf[x] == 4'd8 && name_cl[x]) begin
        f_line[x] = {K_HNCL, 4'(x)};
      end else if (next_lf[x] == 4'd8 && name_te[x]) begin
        f_line[x] = {K_HNTE, 4'(x)};
      end else begin
        f_line[x] = f_skip[x+1];
      end
    end
    hdr_line = f_line[0];
    hdr_cr   = f_cr[0];
    hdr_next = f_skip[0];
  end

  // ---------------------------------------------------------------------------
  // Start lines
  // ---------------------------------------------------------------------------
  logic [8:0][3:0] next_sp;
  logic [8:0]      lf_from;

  always_comb begin
    next_sp[8] = 4'd8;
    lf_from[8] = 1'b0;
    for (int x = 7; x >= 0; x--) begin
      next_sp[x] = sp[x] ? 4'(x) : next_sp[x+1];
      lf_from[x] = lf[x] || lf_from[x+1];
    end
    sp_first  = next_sp[0];
    sp_second = (sp_first < 4'd8) ? next_sp[sp_first+1] : 4'd8;

    for (int k = 0; k < 5; k++) begin
      head_full[k] = (sp_first == 4'(4 - k));
      head_part[k] = (sp_first == 4'd8) && (4'(k) + count <= 4'd4);
      for (int i = 0; i < 4; i++) begin
        if (i + k < 4) begin
          if (4'(i) < sp_first && !m_hd[i][i+k]) head_full[k] = 1'b0;
          if (4'(i) < count && !m_hd[i][i+k]) head_part[k] = 1'b0;
        end
      end
    end

    for (int o = 0; o < 10; o++) begin
      version_ok[o] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < line_end) begin
          if (o + i < 8) begin
            if (!m_vr[i][o+i]) version_ok[o] = 1'b0;
          end else if (o + i == 8) begin
            if (!cr[i]) version_ok[o] = 1'b0;
          end else begin
            version_ok[o] = 1'b0;
          end
        end
      end
    end

    for (int w = 0; w < 9; w++) begin
      version_fresh[w] = 1'b1;
      for (int i = w; i < 8; i++) begin
        if (4'(i) < count && !m_vr[i][i-w]) version_fresh[w] = 1'b0;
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
      status_ok[o] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < line_end && !status_char(byte_at[i], o + i)) status_ok[o] = 1'b0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      status_fresh[s] = 1'b1;
      for (int i = s; i < 8; i++) begin
        if (4'(i) < count && (lf[i] || !status_char(byte_at[i], i - s))) status_fresh[s] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header names and values
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 1; k < 15; k++) begin
      cl_full[k] = (4'(14 - k) < line_end) && colon[14-k];
      cl_part[k] = (first_lf == 4'd8) && (5'(k) + {1'b0, count} <= 5'd14);
      for (int i = 0; i < 8; i++) begin
        if (i + k < 14) begin
          if (i < 14 - k && !m_cl[i][i+k]) cl_full[k] = 1'b0;
          if (4'(i) < count && !m_cl[i][i+k]) cl_part[k] = 1'b0;
        end
      end
    end
    for (int k = 1; k < 18; k++) begin
      te_full[k] = (17 - k < 8) && (4'(17 - k) < line_end) && colon[(17-k)%8];
      te_part[k] = (first_lf == 4'd8) && (5'(k) + {1'b0, count} <= 5'd17);
      for (int i = 0; i < 8; i++) begin
        if (i + k < 17) begin
          if (i < 17 - k && !m_te[i][i+k]) te_full[k] = 1'b0;
          if (4'(i) < count && !m_te[i][i+k]) te_part[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    logic       seen;
    logic [2:0] prev;
    logic       chain;
    cl_digits = 4'd0;
    cl_zeros  = 4'd0;
    cl_packed = 32'd0;
    seen      = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && digit[i]) begin
        cl_digits = cl_digits + 4'd1;
        cl_packed = {cl_packed[27:0], byte_at[i][3:0]};
        if (byte_at[i][3:0] != 4'd0) seen = 1'b1;
        if (!seen) cl_zeros = cl_zeros + 4'd1;
      end
    end
    cl_bad_from[8] = 1'b0;
    for (int a = 7; a >= 0; a--) begin
      cl_bad_from[a] = cl_bad_from[a+1] || (4'(a) < line_end && !digit[a] && !ws[a]);
    end

    // value from position 0 continues a partial word
    te_first = 3'd7;
    te_rest  = 1'b1;
    te_count = 4'd0;
    prev     = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < line_end && !ws[i]) begin
        if (te_count == 4'd0) begin
          te_first = ch_idx[i];
        end else if (ch_idx[i] != prev + 3'd1 || prev == 3'd7) begin
          te_rest = 1'b0;
        end
        prev     = ch_idx[i];
        te_count = te_count + 4'd1;
      end
    end

    // fresh value after the colon
    for (int a = 1; a < 9; a++) begin
      te_fresh[a]       = 1'b1;
      te_fresh_count[a] = 4'd0;
      chain             = 1'b1;
      prev              = 3'd7;
      for (int i = a; i < 8; i++) begin
        if (4'(i) < line_end && !ws[i]) begin
          if (ch_idx[i] != ((te_fresh_count[a] == 4'd0) ? 3'd0 : prev + 3'd1) || (te_fresh_count[a] != 4'd0 && prev == 3'd7)) begin
            chain = 1'b0;
          end
          prev              = ch_idx[i];
          te_fresh_count[a] = te_fresh_count[a] + 4'd1;
        end
      end
      te_fresh[a] = chain;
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

  always_comb begin
    hex_run     = run[0];
    hex_term    = (run[0] < count) && term[run[0][2:0]];
    hex_value   = 32'd0;
    for (int k = 1; k < 9; k++) begin
      if (run[0] == 4'(k)) hex_value = pack_hex(nibble, 0, k);
    end
    for (int x = 0; x < 9; x++) begin
      logic [3:0] t;
      t              = 4'(x) + run[x];
      size_digits[x] = run[x];
      size_ext[x]    = (t < count);
      size_value[x]  = 32'd0;
      for (int b = x + 1; b < 9; b++) begin
        if (t == 4'(b)) size_value[x] = pack_hex(nibble, x, b);
      end
      size_left[x] = 3'(count - 4'd1 - ((t < 4'd8) ? next_lf[t] : 4'd8));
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
    seg_xor[8]    = 8'd0;
    seg_digits[8] = 1'b1;
    next_bound[8] = 4'd8;
    next_tend[8]  = 4'd8;
    later[8]      = 8'd0;
    later_count[8] = 4'd0;
    last_bound    = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      later[i]       = 8'd0;
      later_count[i] = 4'd0;
      next_tend[i]   = tend[i] ? 4'(i) : next_tend[i+1];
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

  // target state from position t to the chunk end
  logic [8:0][7:0] t_hash;
  logic [8:0][2:0] t_count;
  logic [8:0][1:0] t_phase;
  logic [8:0][3:0] t_version;
  logic [8:0][7:0] t_part;
  logic [8:0][2:0] t_part_len;
  logic [8:0]      t_part_digits;
  logic [8:0]      t_part_used;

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
      t_part[t]        = rotr8(seg_xor[pa], int'(count));
      t_part_len[t]    = 3'(count - pa);
      t_part_digits[t] = seg_digits[pa];
      t_part_used[t]   = (pa < count);
    end

    tg_bound       = next_bound[0];
    tg_xor         = seg_xor[0];
    tg_digits      = seg_digits[0];
    tg_later       = (next_bound[0] == 4'd8) ? 8'd0 : later[next_bound[0][2:0]];
    tg_count       = (next_bound[0] == 4'd8) ? 3'd0 : 3'(later_count[next_bound[0][2:0]]);
    tg_phase       = t_phase[0];
    tg_version     = t_version[0];
    tg_part        = t_part[0];
    tg_part_len    = t_part_len[0];
    tg_part_digits = t_part_digits[0];
    tg_part_used   = t_part_used[0];
  end

  // fresh request line from each start position
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [3:0] s1;
      logic [3:0] s2;
      logic [3:0] t;
      logic       match;
      s1    = next_sp[s];
      s2    = (s1 < 4'd8) ? next_sp[s1+1] : 4'd8;
      t     = s1 + 4'd1;
      match = 1'b1;
      for (int i = s; i < 8; i++) begin
        if (4'(i) < count && (i - s >= 4 || !m_hd[i][(i-s)%4]) && 4'(i) < s1) match = 1'b0;
      end
      rq_error[s]       = sp[s] || lf_from[s] || (s2 != 4'd8 && s2 == s1 + 4'd1);
      rq_head[s]        = match && (s1 == 4'(s + 4));
      rq_nonempty[s]    = (t < count);
      rq_hash[s]        = 8'd0;
      rq_segments[s]    = 3'd0;
      rq_part[s]        = 8'd0;
      rq_part_len[s]    = 3'd0;
      rq_part_digits[s] = 1'b1;
      rq_part_used[s]   = 1'b0;
      rq_bad[s]         = 1'b0;
      if (s1 == 4'd8) begin
        rq_phase[s] = 2'd0;
        rq_sub[s]   = (match && count - 4'(s) <= 4'd4) ? count - 4'(s) : 4'd5;
      end else begin
        rq_phase[s]       = t_phase[t];
        rq_sub[s]         = count - t_version[t];
        rq_bad[s]         = !version_fresh[t_version[t]];
        rq_hash[s]        = t_hash[t];
        rq_segments[s]    = t_count[t];
        rq_part[s]        = t_part[t];
        rq_part_len[s]    = t_part_len[t];
        rq_part_digits[s] = t_part_digits[t];
        rq_part_used[s]   = t_part_used[t];
      end
    end
  end

endmodule
