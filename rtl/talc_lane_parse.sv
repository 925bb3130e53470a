// =============================================================================
// talc_lane_parse.sv : per-chunk parse state step
// =============================================================================

module talc_lane_parse (
  input  logic         dir,
  input  logic [3:0]   count,
  input  logic         fin,
  input  logic [3:0]          first_lf,
  input  logic                lead_cr,
  input  logic [7:0][3:0]     nibble,
  input  logic [8:0][3:0]     start_at,
  input  logic [8:0][7:0]     after_dend,
  input  logic [8:0][7:0]     after_size,
  input  logic [7:0]          hdr_line,
  input  logic [7:0]          hdr_cr,
  input  logic [7:0]          hdr_next,
  input  logic [3:0]          sp_first,
  input  logic [3:0]          sp_second,
  input  logic [4:0]          head_full,
  input  logic [4:0]          head_part,
  input  logic [9:0]          version_ok,
  input  logic [8:0]          version_fresh,
  input  logic [13:0]         status_ok,
  input  logic [7:0]          status_fresh,
  input  logic [14:1]         cl_full,
  input  logic [14:1]         cl_part,
  input  logic [17:1]         te_full,
  input  logic [17:1]         te_part,
  input  logic [3:0]          cl_digits,
  input  logic [3:0]          cl_zeros,
  input  logic [31:0]         cl_packed,
  input  logic [8:0]          cl_bad_from,
  input  logic [2:0]          te_first,
  input  logic                te_rest,
  input  logic [3:0]          te_count,
  input  logic [8:1]          te_fresh,
  input  logic [8:1][3:0]     te_fresh_count,
  input  logic [3:0]          hex_run,
  input  logic [31:0]         hex_value,
  input  logic                hex_term,
  input  logic [7:0][3:0]     hex_end,
  input  logic [8:0][2:0]     end_left,
  input  logic [3:0]          tg_bound,
  input  logic [7:0]          tg_xor,
  input  logic                tg_digits,
  input  logic [7:0]          tg_later,
  input  logic [2:0]          tg_count,
  input  logic [1:0]          tg_phase,
  input  logic [3:0]          tg_version,
  input  logic [7:0]          tg_part,
  input  logic [2:0]          tg_part_len,
  input  logic                tg_part_digits,
  input  logic                tg_part_used,
  input  logic [7:0][3:0]     rq_target_start,
  input  logic [7:0][2:0]     rq_method,
  input  logic [7:0]          rq_head,
  input  logic [7:0]          rq_error,
  input  logic [7:1][1:0]     rq_target_phase,
  input  logic [7:1][3:0]     rq_target_sub,
  input  logic [7:1]          rq_target_nonempty,
  input  logic [6:1][7:0]     rq_target_hash,
  input  logic [7:1][2:0]     rq_target_segments,
  input  logic [7:1][7:0]     rq_target_part,
  input  logic [7:1][2:0]     rq_target_part_len,
  input  logic [7:1]          rq_target_part_digits,
  input  logic [7:1]          rq_target_part_used,
  input  logic [6:1]          rq_target_bad,
  input  logic [56:0]  ctx_in,
  input  logic [56:0]  other_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  summary_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         lf_trailer,
  input  logic [7:0]         lf_size,
  input  logic [7:0]         lf_start,
  input  logic [3:0]         lf_room,
  input  logic [7:0][7:0]    lf_dend,
  output logic [56:0]  ctx_out,
  output logic [56:0]  other_out,
  output logic [13:0]  summary_out,
  output logic         ev_valid,
  output logic         ev_response,
  output logic [1:0]   ev_slot,
  output logic [7:0]   ev_bucket,
  output logic         ev_head,
  output logic [9:0]   ev_status,
  output logic         ev_drops,
  output logic         cnt_dropped,
  output logic         cnt_skipped,
  output logic         cnt_unpaired,
  output logic         cnt_errors
);

  // ---------------------------------------------------------------------------
  // Phase codes and descriptor kinds
  // ---------------------------------------------------------------------------
  localparam logic [4:0] P_MSTART    = 5'd0;
  localparam logic [4:0] P_METHOD    = 5'd1;
  localparam logic [4:0] P_TARGET    = 5'd2;
  localparam logic [4:0] P_QUERY     = 5'd3;
  localparam logic [4:0] P_VERSION   = 5'd4;
  localparam logic [4:0] P_STATUS    = 5'd5;
  localparam logic [4:0] P_REASON    = 5'd6;
  localparam logic [4:0] P_HSTART    = 5'd7;
  localparam logic [4:0] P_HCR       = 5'd8;
  localparam logic [4:0] P_HNAME_CL  = 5'd9;
  localparam logic [4:0] P_HNAME_TE  = 5'd10;
  localparam logic [4:0] P_HSKIP     = 5'd11;
  localparam logic [4:0] P_CL_VALUE  = 5'd12;
  localparam logic [4:0] P_TE_VALUE  = 5'd13;
  localparam logic [4:0] P_BODY_CL   = 5'd14;
  localparam logic [4:0] P_BODY_DATA = 5'd15;
  localparam logic [4:0] P_BODY_EOF  = 5'd16;
  localparam logic [4:0] P_SIZE      = 5'd17;
  localparam logic [4:0] P_SIZE_EXT  = 5'd18;
  localparam logic [4:0] P_DATA_END  = 5'd19;
  localparam logic [4:0] P_TRAILER   = 5'd20;
  localparam logic [4:0] P_TSKIP     = 5'd21;
  localparam logic [4:0] P_DEAD      = 5'd22;

  localparam logic [1:0] B_NORMAL    = 2'd0;
  localparam logic [1:0] B_NONE      = 2'd1;
  localparam logic [1:0] B_INTERIM   = 2'd2;
  localparam logic [1:0] B_SWITCH    = 2'd3;

  localparam logic [3:0] K_MS    = 4'd0;
  localparam logic [3:0] K_START = 4'd1;
  localparam logic [3:0] K_SIZE  = 4'd2;
  localparam logic [3:0] K_DATA  = 4'd3;
  localparam logic [3:0] K_DEND  = 4'd4;
  localparam logic [3:0] K_TR    = 4'd5;
  localparam logic [3:0] K_TSKIP = 4'd6;
  localparam logic [3:0] K_HE    = 4'd8;
  localparam logic [3:0] K_HS    = 4'd9;
  localparam logic [3:0] K_HCR   = 4'd10;
  localparam logic [3:0] K_HNCL  = 4'd11;
  localparam logic [3:0] K_HNTE  = 4'd12;
  localparam logic [3:0] K_HSKIP = 4'd13;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] rotl8(input logic [7:0] x, input logic [2:0] s);
    return (x << s) | (x >> (4'd8 - {1'b0, s}));
  endfunction

  function automatic logic [35:0] bcd_minus(input logic [35:0] x, input logic [4:0] m);
    logic [35:0] y;
    logic [3:0]  low;
    logic [3:0]  high;
    logic        borrow;
    low    = (m >= 5'd10) ? 4'(m - 5'd10) : m[3:0];
    high   = (m >= 5'd10) ? 4'd1 : 4'd0;
    y      = x;
    borrow = (x[3:0] < low);
    y[3:0] = borrow ? (x[3:0] + 4'd10 - low) : (x[3:0] - low);
    if ({1'b0, x[7:4]} < {1'b0, high} + {4'd0, borrow}) begin
      y[7:4] = x[7:4] + 4'd10 - high - {3'd0, borrow};
      borrow = 1'b1;
    end else begin
      y[7:4] = x[7:4] - high - {3'd0, borrow};
      borrow = 1'b0;
    end
    for (int d = 2; d < 9; d++) begin
      if (borrow && (x & (36'((72'd1 << (4 * d)) - 1) & ~36'hff)) == 36'd0) begin
        y[4*d +: 4] = (x[4*d +: 4] == 4'd0) ? 4'd9 : x[4*d +: 4] - 4'd1;
      end
    end
    return y;
  endfunction


  // borrow into the upper bits is resolved from zero runs, not rippled
  function automatic logic [31:0] hex_minus(input logic [31:0] x, input logic [4:0] m);
    logic [5:0]  low;
    logic [31:0] y;
    low      = {1'b0, x[4:0]} - {1'b0, m};
    y        = x;
    y[4:0]   = low[4:0];
    for (int i = 5; i < 32; i++) begin
      if (low[5] && (x & (32'((64'd1 << i) - 1) & ~32'h1f)) == 32'd0) begin
        y[i] = !x[i];
      end
    end
    return y;
  endfunction

  // ---------------------------------------------------------------------------
  // State step
  // ---------------------------------------------------------------------------
  logic [4:0]  ph;
  logic [4:0]  sub;
  logic        fa;
  logic        fb;
  logic        fc;
  logic [1:0]  bclass;
  logic [3:0]  sig;
  logic [35:0] bcd;
  logic        bad;
  logic [7:0]  hash_g;
  logic [7:0]  seg;
  logic [2:0]  seg_len;
  logic        seg_digits;
  logic        seg_used;
  logic [2:0]  segments;
  logic [31:0] hex;
  logic [2:0]  pend;
  logic [3:0]  dig0;
  logic [3:0]  dig1;
  logic [3:0]  dig2;
  logic        first_one;
  logic        first_two;
  logic        second_0;
  logic        third_one;
  logic        third_four;

  logic [2:0]  outstanding;
  logic [1:0]  head;
  logic [3:0]  head_flags;
  logic [2:0]  dropped;
  logic        unpaired;

  logic [56:0] stay;
  logic        use_desc;
  logic [7:0]  desc;
  logic        error;
  logic        req_end;
  logic        rsp_end;
  logic        kill_other;
  logic [3:0]  pos;
  logic [3:0]  size_end;
  logic [3:0]  target;
  logic [31:0] size_value;

  // nine-entry tables, read with a four-bit index that never exceeds 8
  function automatic logic [7:0] pick8(input logic [8:0][7:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic [3:0] pick4(input logic [8:0][3:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic [2:0] pick3(input logic [8:0][2:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic [1:0] pick2(input logic [8:0][1:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  function automatic logic pick1(input logic [8:0] table_in, input logic [3:0] index);
    return index[3] ? table_in[8] : table_in[{1'b0, index[2:0]}];
  endfunction

  // match tables widened to a power of two, so offsets past them read as no match
  logic [15:0]      version_ok_all;
  logic [15:0]      version_fresh_all;
  logic [15:0]      status_ok_all;
  logic [15:0]      cl_full_all;
  logic [15:0]      cl_part_all;
  logic [15:0]      cl_bad_all;
  logic [31:0]      te_full_all;
  logic [31:0]      te_part_all;
  logic [15:0]      te_fresh_all;
  logic [15:0][3:0] te_fresh_count_all;

  // Request target tables by target start. Entry 0 is never read, and
  // entry 8 is the empty target at the chunk end.
  logic [8:0][1:0]  target_phase;
  logic [8:0][3:0]  target_sub;
  logic [8:0]       target_nonempty;
  logic [8:0][7:0]  target_hash;
  logic [8:0][2:0]  target_segments;
  logic [8:0][7:0]  target_part;
  logic [8:0][2:0]  target_part_len;
  logic [8:0]       target_part_digits;
  logic [8:0]       target_part_used;
  logic [8:0]       target_bad;

  always_comb begin
    version_ok_all     = {6'd0, version_ok};
    version_fresh_all  = {7'd0, version_fresh};
    status_ok_all      = {2'd0, status_ok};
    cl_full_all        = {1'b0, cl_full, 1'b0};
    cl_part_all        = {1'b0, cl_part, 1'b0};
    cl_bad_all         = {7'd0, cl_bad_from};
    te_full_all        = {14'd0, te_full, 1'b0};
    te_part_all        = {14'd0, te_part, 1'b0};
    te_fresh_all       = {7'd0, te_fresh, 1'b0};
    te_fresh_count_all = {28'd0, te_fresh_count, 4'd0};

    target_phase       = {2'd1, rq_target_phase, 2'd0};
    target_sub         = {4'd0, rq_target_sub, 4'd0};
    target_nonempty    = {1'b0, rq_target_nonempty, 1'b0};
    target_hash        = {16'd0, rq_target_hash, 8'd0};
    target_segments    = {3'd0, rq_target_segments, 3'd0};
    target_part        = {8'd0, rq_target_part, 8'd0};
    target_part_len    = {3'd0, rq_target_part_len, 3'd0};
    target_part_digits = {1'b1, rq_target_part_digits, 1'b1};
    target_part_used   = {1'b0, rq_target_part_used, 1'b0};
    target_bad         = {2'd0, rq_target_bad, 1'b0};
  end

  // A size line's digits run from its start to the end of the hex run. Its
  // value is the chunk's nibbles from the start on, shifted down past the
  // nibbles that follow the run.
  function automatic logic [31:0] run_value(input logic [7:0][3:0] n, input logic [3:0] start,
                                            input logic [3:0] stop);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word[4*(7-i) +: 4] = (4'(i) >= start) ? n[i] : 4'd0;
    end
    return word >> {4'd8 - stop, 2'b00};
  endfunction

  function automatic logic [7:0] start_desc(input logic [3:0] s);
    return (s == 4'd8) ? {K_MS, 4'd8} : {K_START, s};
  endfunction

  // ---------------------------------------------------------------------------
  // Empty line that ends the headers
  // ---------------------------------------------------------------------------
  // A header end can only come from the header line table that the phase
  // picks, so the lines after it are looked up from the phase alone, apart
  // from the late choice of the body.
  logic [3:0]      he_line;
  logic [3:0]      he_next;
  logic [3:0]      he_room;
  logic [7:0]      he_size;
  logic [7:0][7:0] he_start;

  always_comb begin
    he_line   = (ctx_in[4:0] == P_HSTART) ? hdr_line[3:0] : (ctx_in[4:0] == P_HCR) ? hdr_cr[3:0] : hdr_next[3:0];
    he_next   = (he_line >= 4'd8) ? 4'd8 : he_line + 4'd1;
    he_room   = count - he_next;
    he_size   = pick8(after_size, he_next);
    for (int k = 0; k < 8; k++) begin
      he_start[k] = (he_next + 4'(k) > 4'd8) ? {K_MS, 4'd8} : start_desc(start_at[he_next + 4'(k)]);
    end
  end

  always_comb begin
    ph          = ctx_in[4:0];
    sub         = ctx_in[9:5];
    fa          = ctx_in[10];
    fb          = ctx_in[11];
    fc          = ctx_in[12];
    bclass      = ctx_in[14:13];
    sig         = ctx_in[18:15];
    bcd         = ctx_in[54:19];
    bad         = ctx_in[55];
    hash_g      = ctx_in[22:15];
    seg         = ctx_in[30:23];
    seg_len     = ctx_in[33:31];
    seg_digits  = ctx_in[34];
    seg_used    = ctx_in[35];
    segments    = ctx_in[38:36];
    hex         = ctx_in[46:15];
    pend        = (ph == P_BODY_CL) ? ctx_in[17:15] : ctx_in[49:47];
    dig0        = ctx_in[18:15];
    dig1        = ctx_in[22:19];
    dig2        = ctx_in[26:23];

    outstanding = summary_in[2:0];
    head        = summary_in[4:3];
    head_flags  = summary_in[8:5];
    dropped     = summary_in[11:9];
    unpaired    = summary_in[12];

    stay        = ctx_in;
    use_desc    = 1'b0;
    desc        = {K_MS, 4'd8};
    error       = 1'b0;
    req_end     = 1'b0;
    rsp_end     = 1'b0;
    kill_other  = 1'b0;
    pos         = 4'd0;

    ev_valid     = 1'b0;
    ev_response  = dir;
    ev_slot      = 2'd0;
    ev_head      = 1'b0;
    ev_drops     = 1'b0;
    cnt_dropped  = 1'b0;
    cnt_skipped  = 1'b0;
    cnt_unpaired = 1'b0;

    // status class flags, taken per digit before the digits are combined
    first_one  = (dig0 == 4'd1);
    first_two  = (dig0 == 4'd2 || dig0 == 4'd3);
    second_0   = (dig1 == 4'd0);
    third_one  = (dig2 == 4'd1);
    third_four = (dig2 == 4'd4);
    for (int i = 0; i < 8; i++) begin
      if ({1'b0, sub} + 6'(i) == 6'd9 && 4'(i) < count) begin
        first_one = (nibble[i] == 4'd1);
        first_two = (nibble[i] == 4'd2 || nibble[i] == 4'd3);
      end
      if ({1'b0, sub} + 6'(i) == 6'd10 && 4'(i) < count) begin
        second_0 = (nibble[i] == 4'd0);
      end
      if ({1'b0, sub} + 6'(i) == 6'd11 && 4'(i) < count) begin
        third_one  = (nibble[i] == 4'd1);
        third_four = (nibble[i] == 4'd4);
      end
    end

    // status digits seen in this chunk
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 8; i++) begin
        if ({1'b0, sub} + 6'(i) == 6'(9 + j) && 4'(i) < count) begin
          case (j)
            0:       dig0 = nibble[i];
            1:       dig1 = nibble[i];
            default: dig2 = nibble[i];
          endcase
        end
      end
    end

    // event data, worked out whether or not an event is sent; it feeds only
    // the event FIFO, not the state
    ev_bucket = rotl8(hash_g, segments);
    ev_status = 10'(dig0 * 7'd100) + 10'({dig1, 3'd0} + {dig1, 1'b0}) + {6'd0, dig2};

    // ---- carried line ----
    case (ph)
      P_MSTART: begin
        use_desc = 1'b1;
        desc     = start_desc(start_at[0]);
      end

      P_METHOD: begin
        if (first_lf != 4'd8 || (sp_second != 4'd8 && sp_second == sp_first + 4'd1)) begin
          error = 1'b1;
        end else if (sp_first == 4'd8) begin
          stay[9:5] = (sub < 5'd5 && head_part[sub[2:0]]) ? sub + 5'(count) : 5'd5;
        end else begin
          stay        = '0;
          stay[4:0]   = P_METHOD + {3'd0, pick2(target_phase, rq_target_start[0])};
          stay[9:5]   = {1'b0, pick4(target_sub, rq_target_start[0])};
          stay[11]    = (sub < 5'd5) && head_full[sub[2:0]];
          stay[12]    = pick1(target_nonempty, rq_target_start[0]);
          stay[22:15] = pick8(target_hash, rq_target_start[0]);
          stay[30:23] = pick8(target_part, rq_target_start[0]);
          stay[33:31] = pick3(target_part_len, rq_target_start[0]);
          stay[34]    = pick1(target_part_digits, rq_target_start[0]);
          stay[35]    = pick1(target_part_used, rq_target_start[0]);
          stay[38:36] = pick3(target_segments, rq_target_start[0]);
          stay[55]    = pick1(target_bad, rq_target_start[0]);
        end
      end

      P_TARGET: begin
        if (first_lf != 4'd8 || (sp_first == 4'd0 && !fc) || (tg_phase == 2'd3 && sp_first != 4'd8 && sp_second == sp_first + 4'd1 && tg_version == sp_first + 4'd1 && 1'b0)) begin
          error = 1'b1;
        end else if (tg_bound == 4'd8) begin
          stay[30:23] = rotl8(seg, 3'(4'd8 - count)) ^ tg_part;
          stay[33:31] = seg_len + count[2:0];
          stay[34]    = seg_digits && tg_part_digits;
          stay[35]    = seg_used || (count != 4'd0);
          stay[12]    = fc || (count != 4'd0);
        end else begin
          logic [7:0] v1;
          logic [7:0] add;
          v1 = (seg_digits && tg_digits && (seg_used || tg_bound != 4'd0)) ? 8'h5A : rotl8(seg ^ tg_xor, seg_len);
          add = rotl8(v1, 3'd7) ^ tg_later;
          stay[4:0]   = P_METHOD + {3'd0, tg_phase};
          stay[22:15] = hash_g ^ rotl8(add, 3'(4'd8 - {1'b0, segments}));
          stay[38:36] = segments + tg_count;
          stay[30:23] = tg_part;
          stay[33:31] = tg_part_len;
          stay[34]    = tg_part_digits;
          stay[35]    = tg_part_used;
          stay[12]    = 1'b1;
          stay[9:5]   = 5'(count - tg_version);
          stay[55]    = !version_fresh_all[tg_version];
        end
      end

      P_QUERY: begin
        if (first_lf != 4'd8) begin
          error = 1'b1;
        end else if (sp_first != 4'd8) begin
          stay[4:0] = P_VERSION;
          stay[9:5] = 5'(count - sp_first - 4'd1);
          stay[55]  = !version_fresh_all[sp_first + 4'd1];
        end
      end

      P_VERSION: begin
        if (first_lf != 4'd8) begin
          if (!bad && version_ok_all[sub[3:0]] && sub + 5'(first_lf) >= 5'd8) begin
            req_end = 1'b1;
          end else begin
            error = 1'b1;
          end
        end else begin
          stay[55]  = bad || !version_ok_all[sub[3:0]];
          stay[9:5] = (sub + 5'(count) > 5'd9) ? 5'd9 : sub + 5'(count);
        end
      end

      P_STATUS: begin
        if (!status_ok_all[sub[3:0]]) begin
          error = 1'b1;
        end else if (first_lf != 4'd8) begin
          if (sub + 5'(first_lf) >= 5'd12) begin
            rsp_end = 1'b1;
          end else begin
            error = 1'b1;
          end
        end else begin
          stay[9:5]   = sub + 5'(count);
          stay[18:15] = dig0;
          stay[22:19] = dig1;
          stay[26:23] = dig2;
          if (sub + 5'(count) >= 5'd13) begin
            stay[4:0] = P_REASON;
          end
        end
      end

      P_REASON: begin
        rsp_end = (first_lf != 4'd8);
      end

      P_HSTART, P_HCR: begin
        use_desc = 1'b1;
        desc     = (ph == P_HSTART) ? hdr_line : hdr_cr;
      end

      P_HNAME_CL: begin
        if (sub >= 5'd1 && sub <= 5'd14 && cl_full_all[sub[3:0]]) begin
          fb  = 1'b1;
          fa  = (cl_digits != 4'd0);
          sig = cl_digits - cl_zeros;
          bcd = {4'd0, cl_packed};
          bad = cl_bad_all[4'd15 - sub[3:0]];
          if (first_lf != 4'd8) begin
            if (!bad && fa) begin
              use_desc = 1'b1;
              desc     = hdr_next;
            end else begin
              error = 1'b1;
            end
          end else begin
            stay[4:0]   = P_CL_VALUE;
            stay[10]    = fa;
            stay[11]    = 1'b1;
            stay[18:15] = sig;
            stay[54:19] = bcd;
            stay[55]    = bad;
          end
        end else if (sub >= 5'd1 && sub <= 5'd14 && cl_part_all[sub[3:0]]) begin
          stay[9:5] = sub + 5'(count);
        end else if (first_lf != 4'd8) begin
          use_desc = 1'b1;
          desc     = hdr_next;
        end else begin
          stay[4:0] = P_HSKIP;
        end
      end

      P_HNAME_TE: begin
        if (sub >= 5'd1 && sub <= 5'd17 && te_full_all[sub]) begin
          logic [3:0] a;
          a = 4'(5'd18 - sub);
          if (first_lf != 4'd8) begin
            if (te_fresh_all[a] && te_fresh_count_all[a] == 4'd7) begin
              fc       = 1'b1;
              use_desc = 1'b1;
              desc     = hdr_next;
            end else begin
              error = 1'b1;
            end
          end else begin
            stay[4:0] = P_TE_VALUE;
            stay[9:5] = {1'b0, te_fresh_count_all[a]};
            stay[55]  = !te_fresh_all[a];
          end
        end else if (sub >= 5'd1 && sub <= 5'd17 && te_part_all[sub]) begin
          stay[9:5] = sub + 5'(count);
        end else if (first_lf != 4'd8) begin
          use_desc = 1'b1;
          desc     = hdr_next;
        end else begin
          stay[4:0] = P_HSKIP;
        end
      end

      P_HSKIP: begin
        if (first_lf != 4'd8) begin
          use_desc = 1'b1;
          desc     = hdr_next;
        end
      end

      P_CL_VALUE: begin
        logic [3:0] more;
        logic [4:0] total;
        more  = (sig != 4'd0) ? cl_digits : (cl_digits - cl_zeros);
        total = {1'b0, sig} + {1'b0, more};
        bad   = bad || cl_bad_from[0] || (total > 5'd9);
        fa    = fa || (cl_digits != 4'd0);
        sig   = (total > 5'd9) ? 4'd10 : total[3:0];
        bcd   = (cl_digits == 4'd0) ? bcd : 36'((bcd << (4 * cl_digits)) | {4'd0, cl_packed});
        if (first_lf != 4'd8) begin
          if (!bad && fa) begin
            use_desc = 1'b1;
            desc     = hdr_next;
          end else begin
            error = 1'b1;
          end
        end else begin
          stay[10]    = fa;
          stay[18:15] = sig;
          stay[54:19] = bcd;
          stay[55]    = bad;
        end
      end

      P_TE_VALUE: begin
        logic       ok;
        logic [4:0] total;
        ok    = (te_count == 4'd0) || (sub < 5'd7 && {2'd0, te_first} == sub && te_rest);
        total = sub + {1'b0, te_count};
        bad   = bad || !ok || (total > 5'd7);
        if (first_lf != 4'd8) begin
          if (!bad && total == 5'd7) begin
            fc       = 1'b1;
            use_desc = 1'b1;
            desc     = hdr_next;
          end else begin
            error = 1'b1;
          end
        end else begin
          stay[9:5] = (total > 5'd7) ? 5'd7 : total;
          stay[55]  = bad;
        end
      end

      P_BODY_CL: begin
        logic [6:0] low;
        low = 7'(bcd[7:4] * 4'd10) + {3'd0, bcd[3:0]};
        if (bcd[35:8] == 28'd0 && low <= 7'(count) + 7'(pend)) begin
          use_desc = 1'b1;
          desc     = start_desc(pick4(start_at, 4'(low - 7'(pend))));
        end else begin
          stay[54:19] = bcd_minus(bcd, 5'(count) + 5'(pend));
          stay[17:15] = 3'd0;
        end
      end

      P_BODY_DATA: begin
        if (hex[31:5] == 27'd0 && hex[4:0] <= 5'(count) + 5'(pend)) begin
          use_desc = 1'b1;
          desc     = pick8(after_dend, 4'(hex[4:0] - 5'(pend)));
        end else begin
          stay[46:15] = hex_minus(hex, 5'(count) + 5'(pend));
          stay[49:47] = 3'd0;
        end
      end

      P_SIZE, P_SIZE_EXT: begin
        logic [31:0] v;
        logic        ended;
        logic [3:0]  e;
        logic        v_zero;
        logic        v_small;
        logic [3:0]  v_low;
        if (ph == P_SIZE_EXT) begin
          v     = hex;
          ended = (first_lf != 4'd8);
        end else begin
          v     = (hex << (4 * hex_run)) | hex_value;
          ended = 1'b0;
          if (hex_run == count) begin
            if (sub + 5'(count) > 5'd8) begin
              error = 1'b1;
            end else begin
              stay[9:5]   = sub + 5'(count);
              stay[46:15] = v;
            end
          end else if (!hex_term || sub + 5'(hex_run) == 5'd0 || sub + 5'(hex_run) > 5'd8) begin
            error = 1'b1;
          end else if (first_lf != 4'd8) begin
            ended = 1'b1;
          end else begin
            stay[4:0]   = P_SIZE_EXT;
            stay[46:15] = v;
          end
        end
        e = first_lf;
        // size flags from the stored digits and this chunk's digits apart,
        // since a size that reaches this point has at most eight digits
        if (ph == P_SIZE_EXT || hex_run == 4'd0) begin
          v_zero  = (hex == 32'd0);
          v_small = (hex[31:4] == 28'd0);
          v_low   = hex[3:0];
        end else begin
          v_zero  = (hex == 32'd0) && (hex_value == 32'd0);
          v_small = (hex == 32'd0) && (hex_value[31:4] == 28'd0);
          v_low   = hex_value[3:0];
        end
        if (ended && !error) begin
          use_desc = 1'b1;
          if (v_zero) begin
            desc = lf_trailer;
          end else if (v_small && v_low <= lf_room) begin
            desc = lf_dend[v_low[2:0]];
          end else begin
            use_desc    = 1'b0;
            stay        = '0;
            stay[4:0]   = P_BODY_DATA;
            stay[46:15] = v;
            stay[49:47] = 3'(count - e - 4'd1);
          end
        end
      end

      P_DATA_END: begin
        if (first_lf != 4'd8) begin
          use_desc = 1'b1;
          desc     = lf_size;
        end
      end

      P_TRAILER, P_TSKIP: begin
        if (first_lf != 4'd8) begin
          use_desc = 1'b1;
          desc     = (ph == P_TRAILER && lead_cr) ? lf_start : lf_trailer;
        end else if (!(ph == P_TRAILER && lead_cr)) begin
          stay[4:0] = P_TSKIP;
        end
      end

      default: begin
      end
    endcase

    // ---- start line ends: pairing ----
    if (req_end) begin
      bclass = B_NORMAL;
      fb     = 1'b0;
      fc     = 1'b0;
      bcd    = 36'd0;
      if (unpaired) begin
        cnt_dropped = 1'b1;
      end else if (dropped != 3'd0 || outstanding == 3'd4) begin
        cnt_dropped = 1'b1;
        if (dropped != 3'd7) begin
          dropped = dropped + 3'd1;
        end
        if (ctx_in[11] || dropped == 3'd7) begin
          unpaired = 1'b1;
        end
      end else begin
        ev_valid    = 1'b1;
        ev_slot     = head + outstanding[1:0];
        ev_head     = ctx_in[11];
        head_flags[head + outstanding[1:0]] = ctx_in[11];
        outstanding = outstanding + 3'd1;
      end
      use_desc = 1'b1;
      desc     = hdr_next;
    end

    if (rsp_end) begin
      fb  = 1'b0;
      fc  = 1'b0;
      bcd = 36'd0;
      if (first_one) begin
        bclass = (second_0 && third_one) ? B_SWITCH : B_INTERIM;
      end else begin
        bclass = (first_two && second_0 && third_four) ? B_NONE : B_NORMAL;
        if (outstanding != 3'd0) begin
          ev_valid  = 1'b1;
          ev_slot   = head;
          ev_drops  = (dropped != 3'd0) || unpaired;
          if (head_flags[head]) begin
            bclass = B_NONE;
          end
          head        = head + 2'd1;
          outstanding = outstanding - 3'd1;
        end else if (dropped != 3'd0) begin
          dropped     = dropped - 3'd1;
          cnt_skipped = 1'b1;
        end else begin
          cnt_unpaired = 1'b1;
        end
      end
      use_desc = 1'b1;
      desc     = hdr_next;
    end

    // ---- end of headers: body choice ----
    if (use_desc && desc[7:4] == K_HE) begin
      if (dir && bclass == B_SWITCH) begin
        use_desc   = 1'b0;
        stay       = {52'd0, P_DEAD};
        kill_other = 1'b1;
      end else if (dir && bclass != B_NORMAL) begin
        desc = he_start[0];
      end else if (fc) begin
        desc = he_size;
      end else if (fb) begin
        if (bcd == 36'd0) begin
          desc = he_start[0];
        end else if (bcd[35:4] == 32'd0 && bcd[3:0] <= he_room) begin
          desc = he_start[bcd[2:0]];
        end else begin
          use_desc    = 1'b0;
          stay        = '0;
          stay[4:0]   = P_BODY_CL;
          stay[54:19] = bcd;
          stay[17:15] = he_room[2:0];
        end
      end else if (dir) begin
        use_desc  = 1'b0;
        stay      = {52'd0, P_BODY_EOF};
      end else begin
        desc = he_start[0];
      end
    end

    // ---- state from a descriptor ----
    ctx_out    = stay;
    pos        = desc[3:0];
    size_end   = pos[3] ? 4'd8 : hex_end[pos[2:0]];
    size_value = run_value(nibble, pos, size_end);
    target     = rq_target_start[pos[2:0]];
    if (use_desc) begin
      ctx_out = '0;
      case (desc[7:4])
        K_MS: begin
          ctx_out[4:0] = P_MSTART;
        end
        K_START: begin
          if (dir) begin
            if (unpaired && outstanding == 3'd0) begin
              ctx_out[4:0] = P_DEAD;
            end else if (!status_fresh[pos[2:0]]) begin
              error = 1'b1;
            end else begin
              ctx_out[4:0] = P_STATUS;
              ctx_out[9:5] = 5'(count - pos);
            end
          end else if (rq_error[pos[2:0]]) begin
            error = 1'b1;
          end else if (target > 4'd8) begin
            ctx_out[4:0]   = P_METHOD;
            ctx_out[9:5]   = {2'd0, rq_method[pos[2:0]]};
            ctx_out[11]    = rq_head[pos[2:0]];
            ctx_out[34]    = 1'b1;
          end else begin
            ctx_out[4:0]   = P_METHOD + {3'd0, pick2(target_phase, target)};
            ctx_out[9:5]   = {1'b0, pick4(target_sub, target)};
            ctx_out[11]    = rq_head[pos[2:0]];
            ctx_out[12]    = pick1(target_nonempty, target);
            ctx_out[22:15] = pick8(target_hash, target);
            ctx_out[30:23] = pick8(target_part, target);
            ctx_out[33:31] = pick3(target_part_len, target);
            ctx_out[34]    = pick1(target_part_digits, target);
            ctx_out[35]    = pick1(target_part_used, target);
            ctx_out[38:36] = pick3(target_segments, target);
            ctx_out[55]    = pick1(target_bad, target);
          end
        end
        K_SIZE: begin
          ctx_out[4:0]   = (size_end < count) ? P_SIZE_EXT : P_SIZE;
          ctx_out[9:5]   = {1'b0, size_end - pos};
          ctx_out[46:15] = size_value;
        end
        K_DATA: begin
          ctx_out[4:0]   = P_BODY_DATA;
          ctx_out[46:15] = size_value;
          ctx_out[49:47] = pick3(end_left, size_end);
        end
        K_DEND: begin
          ctx_out[4:0] = P_DATA_END;
        end
        K_TR: begin
          ctx_out[4:0] = P_TRAILER;
        end
        K_TSKIP: begin
          ctx_out[4:0] = P_TSKIP;
        end
        K_HS, K_HCR, K_HNCL, K_HNTE, K_HSKIP: begin
          ctx_out[4:0]   = (desc[7:4] == K_HS) ? P_HSTART : (desc[7:4] == K_HCR) ? P_HCR :
                           (desc[7:4] == K_HNCL) ? P_HNAME_CL : (desc[7:4] == K_HNTE) ? P_HNAME_TE : P_HSKIP;
          ctx_out[9:5]   = 5'(count - pos);
          ctx_out[11]    = fb;
          ctx_out[12]    = fc;
          ctx_out[14:13] = bclass;
          ctx_out[54:19] = bcd;
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end

    if (error) begin
      ctx_out = {52'd0, P_DEAD};
    end
    if (fin) begin
      ctx_out = {52'd0, P_DEAD};
    end

    other_out = kill_other ? {52'd0, P_DEAD} : other_in;
    summary_out = {1'b0, unpaired, dropped, head_flags, head, outstanding};
    cnt_errors  = error;
  end

endmodule
