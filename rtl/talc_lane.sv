// =============================================================================
// talc_lane.sv : parser lane, two beat slots and one connection
// =============================================================================

module talc_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic [9:0]   beat_flow,
  input  logic         beat_dir,
  input  logic         beat_open,
  input  logic         beat_fin,
  input  logic [47:0]  beat_time,
  output logic [1:0]   hold_valid,
  output logic [19:0]  hold_flow,
  output logic [1:0]   beat_count,
  output logic         fetch_valid,
  output logic [9:0]   fetch_flow,
  input  logic         fetch_done,
  input  logic [127:0] fetch_data,
  output logic         wb_valid,
  output logic [9:0]   wb_flow,
  output logic [127:0] wb_data,
  input  logic         wb_ready,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic         ev_response,
  output logic [9:0]   ev_flow,
  output logic [1:0]   ev_slot,
  output logic [7:0]   ev_bucket,
  output logic         ev_head,
  output logic [9:0]   ev_status,
  output logic         ev_drops,
  output logic [47:0]  ev_time,
  output logic         cnt_dropped,
  output logic         cnt_skipped,
  output logic         cnt_unpaired,
  output logic         cnt_errors
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gclk;
  logic busy;

  talc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Beat slots
  // ---------------------------------------------------------------------------
  logic [255:0] slot_data  [2];
  logic [5:0]   slot_bytes [2];
  logic [9:0]   slot_flow  [2];
  logic [1:0]   slot_dir;
  logic [1:0]   slot_open;
  logic [1:0]   slot_fin;
  logic [47:0]  slot_time  [2];
  logic         slot_wr;
  logic         slot_rd;
  logic [1:0]   slot_fill;
  logic [1:0]   chunk;

  logic         accept;
  logic         issue;
  logic         last_chunk;
  logic [5:0]   head_bytes;
  logic [5:0]   left_bytes;
  logic [3:0]   issue_count;

  assign accept     = beat_valid && beat_ready;
  assign head_bytes = slot_bytes[slot_rd];
  assign left_bytes = head_bytes - {chunk, 3'd0};
  assign last_chunk = (left_bytes <= 6'd8);
  assign issue_count = last_chunk ? left_bytes[3:0] : 4'd8;

  always_ff @(posedge gclk) begin
    if (accept) begin
      slot_data[slot_wr]  <= beat_data;
      slot_bytes[slot_wr] <= (beat_bytes > 6'd32) ? 6'd32 : beat_bytes;
      slot_flow[slot_wr]  <= beat_flow;
      slot_dir[slot_wr]   <= beat_dir;
      slot_open[slot_wr]  <= beat_open;
      slot_fin[slot_wr]   <= beat_fin;
      slot_time[slot_wr]  <= beat_time;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_wr   <= 1'b0;
      slot_rd   <= 1'b0;
      slot_fill <= 2'd0;
      chunk     <= 2'd0;
    end else begin
      if (accept) begin
        slot_wr <= ~slot_wr;
      end
      if (issue && last_chunk) begin
        slot_rd <= ~slot_rd;
        chunk   <= 2'd0;
      end else if (issue) begin
        chunk   <= chunk + 2'd1;
      end
      slot_fill <= slot_fill + {1'b0, accept} - {1'b0, issue && last_chunk};
    end
  end

  // ---------------------------------------------------------------------------
  // Connection registers
  // ---------------------------------------------------------------------------
  logic         cur_valid;
  logic [9:0]   cur_flow;
  logic [127:0] cur_state;
  logic         cur_dir;
  logic         next_valid;
  logic         next_have;
  logic [9:0]   next_flow;
  logic [127:0] next_state;
  logic         drain_valid;
  logic [9:0]   drain_flow;

  logic         head_valid;
  logic [9:0]   head_flow;
  logic         head_current;
  logic         turn;
  logic         need_fetch;

  logic         turn_pending;
  logic         turn_now;

  assign head_valid   = (slot_fill != 2'd0);
  assign head_flow    = slot_flow[slot_rd];
  assign head_current = turn_pending ? (head_flow == next_flow) : (cur_valid && head_flow == cur_flow);
  assign need_fetch   = !(cur_valid && beat_flow == cur_flow) && !(next_valid && beat_flow == next_flow);

  // ---------------------------------------------------------------------------
  // Chunk register, classified bytes
  // ---------------------------------------------------------------------------
  logic         chunk_valid;
  logic [63:0]  chunk_data;
  logic [3:0]   chunk_count;
  logic         chunk_dir;
  logic         chunk_open;
  logic         chunk_fin;
  logic [9:0]   chunk_flow;
  logic [47:0]  chunk_time;
  logic         chunk_turn;
  logic [63:0]  issue_data;
  logic         fifo_full;
  logic         step_valid;
  logic         advance;
  logic         step;

  assign issue_data = slot_data[slot_rd][64*chunk +: 64];
  assign step       = step_valid && !fifo_full;
  assign advance    = !step_valid || !fifo_full;
  assign turn       = head_valid && !head_current && !turn_pending && next_valid && (next_have || fetch_done)
                      && (next_flow == head_flow) && (!cur_valid || (!wb_valid && !drain_valid));
  assign issue      = advance && head_valid && (head_current || turn);

  always_ff @(posedge gclk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      chunk_data  <= issue_data;
      chunk_count <= issue_count;
      chunk_dir   <= slot_dir[slot_rd];
      chunk_open  <= slot_open[slot_rd] && (chunk == 2'd0);
      chunk_fin   <= slot_fin[slot_rd] && last_chunk;
      chunk_flow  <= head_flow;
      chunk_time  <= slot_time[slot_rd];
      chunk_turn  <= turn;
    end
  end

  // ---------------------------------------------------------------------------
  // Middle register, first half of the scan
  // ---------------------------------------------------------------------------
  logic         mid_valid;
  logic [3:0]   mid_count;
  logic         mid_dir;
  logic         mid_open;
  logic         mid_fin;
  logic [9:0]   mid_flow;
  logic [47:0]  mid_time;
  logic         mid_turn;
  logic         load_mid;

  assign load_mid = advance && chunk_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else if (advance) begin
      mid_valid <= chunk_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_mid) begin
      mid_count <= chunk_count;
      mid_dir   <= chunk_dir;
      mid_open  <= chunk_open;
      mid_fin   <= chunk_fin;
      mid_flow  <= chunk_flow;
      mid_time  <= chunk_time;
      mid_turn  <= chunk_turn;
    end
  end

  // A turn travels with the first chunk of the new connection and takes effect
  // when that chunk enters the step register, so chunks of the old connection
  // still ahead of it finish on the old state.
  assign turn_pending = (chunk_valid && chunk_turn) || (mid_valid && mid_turn);
  assign turn_now     = advance && mid_valid && mid_turn;

  // ---------------------------------------------------------------------------
  // Step register, scan tables
  // ---------------------------------------------------------------------------
  logic [3:0]   step_count;
  logic         step_dir;
  logic         step_fin;
  logic [9:0]   step_flow;
  logic [47:0]  step_time;
  logic         load_step;

  assign load_step = advance && mid_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= mid_valid;
    end
  end

  logic [3:0]          first_lf;
  logic                lead_cr;
  logic [7:0][3:0]     nibble;
  logic [8:0][3:0]     start_at;
  logic [8:0][7:0]     after_dend;
  logic [8:0][7:0]     after_size;
  logic [7:0]          lf_trailer;
  logic [7:0]          lf_size;
  logic [7:0]          lf_start;
  logic [3:0]          lf_room;
  logic [7:0][7:0]     lf_dend;
  logic [7:0]          hdr_line;
  logic [7:0]          hdr_cr;
  logic [7:0]          hdr_next;
  logic [3:0]          sp_first;
  logic [3:0]          sp_second;
  logic [4:0]          head_full;
  logic [4:0]          head_part;
  logic [9:0]          version_ok;
  logic [8:0]          version_fresh;
  logic [13:0]         status_ok;
  logic [7:0]          status_fresh;
  logic [14:1]         cl_full;
  logic [14:1]         cl_part;
  logic [17:1]         te_full;
  logic [17:1]         te_part;
  logic [3:0]          cl_digits;
  logic [3:0]          cl_zeros;
  logic [31:0]         cl_packed;
  logic [8:0]          cl_bad_from;
  logic [2:0]          te_first;
  logic                te_rest;
  logic [3:0]          te_count;
  logic [8:1]          te_fresh;
  logic [8:1][3:0]     te_fresh_count;
  logic [3:0]          hex_run;
  logic [31:0]         hex_value;
  logic                hex_term;
  logic [8:0][3:0]     size_digits;
  logic [8:0]          size_ext;
  logic [8:0][31:0]    size_value;
  logic [8:0][2:0]     size_left;
  logic [3:0]          tg_bound;
  logic [7:0]          tg_xor;
  logic                tg_digits;
  logic [7:0]          tg_later;
  logic [2:0]          tg_count;
  logic [1:0]          tg_phase;
  logic [3:0]          tg_version;
  logic [7:0]          tg_part;
  logic [2:0]          tg_part_len;
  logic                tg_part_digits;
  logic                tg_part_used;
  logic [7:0][1:0]     rq_phase;
  logic [7:0][3:0]     rq_sub;
  logic [7:0]          rq_head;
  logic [7:0]          rq_nonempty;
  logic [7:0][7:0]     rq_hash;
  logic [7:0][2:0]     rq_segments;
  logic [7:0][7:0]     rq_part;
  logic [7:0][2:0]     rq_part_len;
  logic [7:0]          rq_part_digits;
  logic [7:0]          rq_part_used;
  logic [7:0]          rq_bad;
  logic [7:0]          rq_error;

  talc_lane_class u_class (
    .clk         (gclk),
    .load_first  (load_mid),
    .load_second (load_step),
    .in_data     (chunk_data),
    .in_count    (chunk_count),
    .*
  );

  always_ff @(posedge gclk) begin
    if (load_step) begin
      step_count <= mid_count;
      step_dir   <= mid_dir;
      step_fin   <= mid_fin;
      step_flow  <= mid_flow;
      step_time  <= mid_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Parse step
  // ---------------------------------------------------------------------------
  logic [56:0]  parse_ctx;
  logic [56:0]  parse_other;
  logic [56:0]  parse_ctx_out;
  logic [56:0]  parse_other_out;
  logic [13:0]  parse_summary;
  logic [127:0] parse_state;
  logic         pev_valid;
  logic         pev_response;
  logic [1:0]   pev_slot;
  logic [7:0]   pev_bucket;
  logic         pev_head;
  logic [9:0]   pev_status;
  logic         pev_drops;
  logic         pcnt_dropped;
  logic         pcnt_skipped;
  logic         pcnt_unpaired;
  logic         pcnt_errors;

  // cur_state holds the context of direction cur_dir in its low half, and the
  // step register always finds it arranged for its own chunk
  assign parse_ctx   = cur_state[56:0];
  assign parse_other = cur_state[113:57];

  talc_lane_parse u_parse (
    .dir          (step_dir),
    .count        (step_count),
    .fin          (step_fin),
    .ctx_in       (parse_ctx),
    .other_in     (parse_other),
    .summary_in   (cur_state[127:114]),
    .ctx_out      (parse_ctx_out),
    .other_out    (parse_other_out),
    .summary_out  (parse_summary),
    .ev_valid     (pev_valid),
    .ev_response  (pev_response),
    .ev_slot      (pev_slot),
    .ev_bucket    (pev_bucket),
    .ev_head      (pev_head),
    .ev_status    (pev_status),
    .ev_drops     (pev_drops),
    .cnt_dropped  (pcnt_dropped),
    .cnt_skipped  (pcnt_skipped),
    .cnt_unpaired (pcnt_unpaired),
    .cnt_errors   (pcnt_errors),
    .*
  );

  assign parse_state = {parse_summary, parse_other_out, parse_ctx_out};

  // ---------------------------------------------------------------------------
  // State, fetch and write-back
  // ---------------------------------------------------------------------------
  logic         fifo_has_drain;
  logic         drain_clear;
  logic         idle_release;
  logic [127:0] leaving_state;
  logic [127:0] kept_state;
  logic         kept_dir;

  function automatic logic [127:0] swap_halves(input logic [127:0] s, input logic swap);
    return swap ? {s[127:114], s[56:0], s[113:57]} : s;
  endfunction

  assign kept_state    = turn_now ? next_state : step ? parse_state : cur_state;
  assign kept_dir      = turn_now ? 1'b0 : step ? step_dir : cur_dir;
  assign leaving_state = step ? swap_halves(parse_state, step_dir) : swap_halves(cur_state, cur_dir);
  assign drain_clear   = drain_valid && (!wb_valid || wb_ready) && !fifo_has_drain;

  // An idle connection is written back as soon as a beat of another one is
  // waiting, so that its next beat can go to another lane instead of waiting
  // for the turn. The turn then has no state to write back and does not wait
  // for this write-back.
  assign idle_release = cur_valid && !drain_valid && !wb_valid && !chunk_valid && !mid_valid && advance
                        && ((accept && need_fetch && (slot_fill == 2'd0))
                            || (next_valid && (slot_fill == 2'd1)));

  always_ff @(posedge gclk) begin
    if (rst) begin
      cur_valid   <= 1'b0;
      next_valid  <= 1'b0;
      next_have   <= 1'b0;
      drain_valid <= 1'b0;
      fetch_valid <= 1'b0;
      wb_valid    <= 1'b0;
    end else begin
      fetch_valid <= accept && need_fetch;
      if (accept && need_fetch) begin
        next_valid <= 1'b1;
        next_have  <= 1'b0;
      end else if (turn_now) begin
        next_valid <= 1'b0;
        next_have  <= 1'b0;
      end else if (fetch_done) begin
        next_have  <= 1'b1;
      end
      if (turn_now && cur_valid) begin
        drain_valid <= 1'b1;
        wb_valid    <= 1'b1;
      end else if (idle_release) begin
        cur_valid   <= 1'b0;
        drain_valid <= 1'b1;
        wb_valid    <= 1'b1;
      end else begin
        if (turn_now) begin
          cur_valid <= 1'b1;
        end
        if (wb_valid && wb_ready) begin
          wb_valid <= 1'b0;
        end
        if (drain_clear) begin
          drain_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept && need_fetch) begin
      fetch_flow <= beat_flow;
      next_flow  <= beat_flow;
    end
    if (fetch_done && next_valid && !next_have) begin
      next_state <= fetch_data;
    end
    if (turn_now) begin
      cur_flow   <= next_flow;
    end
    if ((turn_now && cur_valid) || idle_release) begin
      drain_flow <= cur_flow;
      wb_flow    <= cur_flow;
      wb_data    <= leaving_state;
    end
    if (load_step && mid_open) begin
      cur_state  <= 128'd0;
      cur_dir    <= mid_dir;
    end else if (load_step) begin
      cur_state  <= swap_halves(kept_state, kept_dir != mid_dir);
      cur_dir    <= mid_dir;
    end else if (step) begin
      cur_state  <= parse_state;
      cur_dir    <= step_dir;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold report and slot credit
  // ---------------------------------------------------------------------------
  logic       cur_valid_d;
  logic       next_valid_d;
  logic       drain_valid_d;
  logic [1:0] fill_d;
  logic [1:0] held_d;
  logic       turn_soon;

  always_comb begin
    cur_valid_d   = (cur_valid && !idle_release) || turn_now;
    next_valid_d  = (accept && need_fetch) || (next_valid && !turn_now);
    drain_valid_d = (turn_now && cur_valid) || idle_release || (drain_valid && !drain_clear);
    fill_d        = slot_fill + {1'b0, accept} - {1'b0, issue && last_chunk};
    held_d        = {1'b0, cur_valid_d} + {1'b0, next_valid_d} + {1'b0, drain_valid_d};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_ready <= 1'b0;
      hold_valid <= 2'b00;
      hold_flow  <= 20'd0;
      beat_count <= 2'd0;
    end else begin
      beat_ready    <= (fill_d != 2'd2) && (held_d < 2'd2) && (!next_valid_d || turn_soon);
      beat_count    <= fill_d;
      hold_valid[0] <= cur_valid_d || drain_valid_d;
      hold_valid[1] <= next_valid_d || (drain_valid_d && cur_valid_d);
      hold_flow[9:0]   <= turn_now ? next_flow : cur_flow;
      if (accept && need_fetch) begin
        hold_flow[19:10] <= beat_flow;
      end else if (turn_now) begin
        hold_flow[19:10] <= cur_flow;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events and counters
  // ---------------------------------------------------------------------------
  logic [80:0]     push_data;
  logic [80:0]     head_entry;
  logic [3:0]      entry_valid;
  logic [3:0][9:0] entry_flow;

  assign push_data = {pev_response, step_flow, pev_slot, pev_bucket, pev_head, pev_status,
                      pev_drops, step_time};

  talc_lane_event_fifo u_event_fifo (
    .clk         (gclk),
    .rst         (rst),
    .push        (step && pev_valid),
    .push_data   (push_data),
    .pop         (ev_ready),
    .out_valid   (ev_valid),
    .out_data    (head_entry),
    .full        (fifo_full),
    .entry_valid (entry_valid),
    .entry_flow  (entry_flow)
  );

  assign {ev_response, ev_flow, ev_slot, ev_bucket, ev_head, ev_status, ev_drops, ev_time} = head_entry;

  // A turn whose chunk moves to the middle register now, with no old state to
  // write back and room for one more event, takes effect next cycle. The next
  // register is then free before a beat offered on this promise can arrive.
  assign turn_soon = chunk_valid && chunk_turn && advance && !cur_valid && !drain_valid
                     && ($countones(entry_valid) <= 2);

  always_comb begin
    fifo_has_drain = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_flow[i] == drain_flow) begin
        fifo_has_drain = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      cnt_dropped  <= 1'b0;
      cnt_skipped  <= 1'b0;
      cnt_unpaired <= 1'b0;
      cnt_errors   <= 1'b0;
    end else begin
      cnt_dropped  <= step && pcnt_dropped;
      cnt_skipped  <= step && pcnt_skipped;
      cnt_unpaired <= step && pcnt_unpaired;
      cnt_errors   <= step && pcnt_errors;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity for the clock gate
  // ---------------------------------------------------------------------------
  assign busy = !beat_ready || beat_valid || fetch_done || (slot_fill != 2'd0) || chunk_valid || mid_valid || step_valid || fetch_valid
                || (next_valid && !next_have) || wb_valid || drain_valid || (entry_valid != 4'd0)
                || cnt_dropped || cnt_skipped || cnt_unpaired || cnt_errors;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst) !(next_valid && drain_valid && cur_valid));
  assert property (@(posedge clk) disable iff (rst) !drain_valid || cur_valid || next_valid);
  assert property (@(posedge clk) disable iff (rst) !(idle_release && turn_pending));
  assert property (@(posedge clk) disable iff (rst) !(turn_now && cur_valid && (wb_valid || drain_valid)));
  assert property (@(posedge clk) disable iff (rst) !(accept && need_fetch && next_valid && !turn_now));
  assert property (@(posedge clk) disable iff (rst) !turn || !head_current);
  assert property (@(posedge clk) disable iff (rst) !fetch_done || (next_valid && !next_have));

  // the step always finds the state arranged for its own direction
  assert property (@(posedge clk) disable iff (rst) !step_valid || cur_dir == step_dir);

  // a turn waits in the pipeline with the fetched state ready and unchanged
  assert property (@(posedge clk) disable iff (rst) !turn_pending || (next_valid && next_have));

endmodule
