// =============================================================================
// talc_lane.sv : parser lane, beat slots and connection contexts
// =============================================================================

module talc_lane #(
  parameter int SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_new,
  output logic         beat_take,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic [9:0]   beat_flow,
  input  logic         beat_dir,
  input  logic         beat_open,
  input  logic         beat_fin,
  input  logic [47:0]  beat_time,
  output logic [4:0]   hold_valid,
  output logic [4:0]   hold_keep,
  output logic [4:0]   hold_recent,
  output logic [49:0]  hold_flow,
  output logic [1:0]   beat_count,
  output logic         open_ready,
  output logic         queue_mixed,
  input  logic         release_valid,
  input  logic [9:0]   release_flow,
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

  localparam int CONTEXTS = 3;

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
  logic [255:0]     slot_data_n [SLOTS];
  logic [5:0]       slot_bytes  [SLOTS];
  logic [9:0]       slot_flow   [SLOTS];
  logic [SLOTS-1:0] slot_dir;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_fin;
  logic [47:0]      slot_time_n [SLOTS];
  logic [SLOTS-1:0] slot_used;
  logic             slot_wr;
  logic             slot_rd;
  logic [1:0]       slot_fill;
  logic [1:0]       chunk;

  logic             accept;
  logic             issue;
  logic             last_chunk;
  logic             slot_done;
  logic [5:0]       head_bytes;
  logic [5:0]       left_bytes;
  logic [3:0]       issue_count;

  // The distributor's copy register holds a beat until a slot takes it, and
  // acts as one more slot. The state fetch starts when the beat arrives there.
  // A single slot freed by the last chunk's issue takes the next beat in the
  // same cycle, or the lane would idle a cycle between beats.
  assign accept      = beat_valid && ((slot_fill != 2'(SLOTS)) || (SLOTS == 1 && slot_done));
  assign beat_take   = accept;
  assign head_bytes  = slot_bytes[slot_rd];
  assign left_bytes  = head_bytes - {chunk, 3'd0};
  assign last_chunk  = (left_bytes <= 6'd8);
  assign issue_count = last_chunk ? left_bytes[3:0] : 4'd8;
  assign slot_done   = issue && last_chunk;

  // The beat data and time are held inverted in every other register, so
  // that each copy takes the flop's inverted output as it is and needs no
  // inverter.
  always_ff @(posedge gclk) begin
    if (accept) begin
      slot_data_n[slot_wr] <= ~beat_data;
      slot_bytes[slot_wr]  <= (beat_bytes > 6'd32) ? 6'd32 : beat_bytes;
      slot_flow[slot_wr]   <= beat_flow;
      slot_dir[slot_wr]    <= beat_dir;
      slot_open[slot_wr]   <= beat_open;
      slot_fin[slot_wr]    <= beat_fin;
      slot_time_n[slot_wr] <= ~beat_time;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_wr   <= 1'b0;
      slot_rd   <= 1'b0;
      slot_fill <= 2'd0;
      slot_used <= '0;
      chunk     <= 2'd0;
    end else begin
      if (accept) begin
        slot_wr <= (slot_wr == 1'(SLOTS - 1)) ? 1'b0 : ~slot_wr;
      end
      if (slot_done) begin
        slot_rd <= (slot_rd == 1'(SLOTS - 1)) ? 1'b0 : ~slot_rd;
        chunk   <= 2'd0;
      end else if (issue) begin
        chunk   <= chunk + 2'd1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (accept && slot_wr == 1'(k)) begin
          slot_used[k] <= 1'b1;
        end else if (slot_done && slot_rd == 1'(k)) begin
          slot_used[k] <= 1'b0;
        end
      end
      slot_fill <= slot_fill + {1'b0, accept} - {1'b0, slot_done};
    end
  end

  // ---------------------------------------------------------------------------
  // Connection registers
  // ---------------------------------------------------------------------------
  // cur is the connection whose state the step register updates. A context
  // holds the state of a queued connection, fetched ahead, or of one parked
  // at a turn. drain marks the write-back in flight, of connection wb_flow.
  logic                cur_valid;
  logic [9:0]          cur_flow;
  logic [127:0]        cur_state;
  logic                cur_dir;

  logic [CONTEXTS-1:0] ctx_valid;
  logic [CONTEXTS-1:0] ctx_have;
  logic [CONTEXTS-1:0] ctx_leave;
  logic [9:0]          ctx_flow  [CONTEXTS];
  logic [127:0]        ctx_state [CONTEXTS];

  logic                drain_valid;

  logic                park_valid;
  logic [1:0]          park_ctx;
  logic [127:0]        park_state;
  logic                park_dir;

  logic [1:0]          pend_ctx;
  logic [CONTEXTS-1:0] pend_sel;
  logic [9:0]          pend_flow;

  logic                head_valid;
  logic [9:0]          head_flow;
  logic                head_current;
  logic                head_ready;
  logic [CONTEXTS-1:0] head_hit;
  logic [CONTEXTS-1:0] beat_hit;
  logic [CONTEXTS-1:0] queued;
  logic [1:0]          head_ctx;
  logic                turn;
  logic                need_fetch;
  logic                turn_pending;
  logic                turn_now;

  assign head_valid = (slot_fill != 2'd0);
  assign head_flow  = slot_flow[slot_rd];

  always_comb begin
    head_ctx = 2'd0;
    for (int j = 0; j < CONTEXTS; j++) begin
      head_hit[j] = ctx_valid[j] && (ctx_flow[j] == head_flow);
      beat_hit[j] = ctx_valid[j] && (ctx_flow[j] == beat_flow);
      queued[j]   = beat_valid && beat_hit[j];
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_used[k] && slot_flow[k] == ctx_flow[j]) begin
          queued[j] = 1'b1;
        end
      end
      if (head_hit[j]) begin
        head_ctx = 2'(j);
      end
    end
  end

  assign head_current = turn_pending ? (head_flow == pend_flow) : (cur_valid && head_flow == cur_flow);
  assign head_ready   = |(head_hit & ctx_have);
  assign need_fetch   = !(cur_valid && beat_flow == cur_flow) && (beat_hit == '0);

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

  assign issue_data = ~slot_data_n[slot_rd][64*chunk +: 64];
  assign step       = step_valid && !fifo_full;
  assign advance    = !step_valid || !fifo_full;
  assign turn       = head_valid && !head_current && !turn_pending && head_ready;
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
      chunk_time  <= ~slot_time_n[slot_rd];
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
  logic [47:0]  mid_time_n;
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
      mid_count  <= chunk_count;
      mid_dir    <= chunk_dir;
      mid_open   <= chunk_open;
      mid_fin    <= chunk_fin;
      mid_flow   <= chunk_flow;
      mid_time_n <= ~chunk_time;
      mid_turn   <= chunk_turn;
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
  logic [7:0][3:0]     hex_end;
  logic [8:0][2:0]     end_left;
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
  logic [7:0][3:0]     rq_target_start;
  logic [7:0][2:0]     rq_method;
  logic [7:0]          rq_head;
  logic [7:0]          rq_error;
  logic [7:1][1:0]     rq_target_phase;
  logic [7:1][3:0]     rq_target_sub;
  logic [7:1]          rq_target_nonempty;
  logic [6:1][7:0]     rq_target_hash;
  logic [7:1][2:0]     rq_target_segments;
  logic [7:1][7:0]     rq_target_part;
  logic [7:1][2:0]     rq_target_part_len;
  logic [7:1]          rq_target_part_digits;
  logic [7:1]          rq_target_part_used;
  logic [6:1]          rq_target_bad;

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
      step_time  <= ~mid_time_n;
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
  // Contexts, fetch and write-back
  // ---------------------------------------------------------------------------
  logic                alloc;
  logic [1:0]          alloc_ctx;
  logic                ctx_full;
  logic [CONTEXTS-1:0] evictable;
  logic [CONTEXTS-1:0] release_hit;
  logic [CONTEXTS-1:0] victims;
  logic [CONTEXTS-1:0] mark;
  logic [CONTEXTS-1:0] commit;
  logic [CONTEXTS-1:0] cancel;
  logic [1:0]          commit_ctx;
  logic                lane_idle;
  logic                cur_park;
  logic                fifo_has_drain;
  logic                drain_clear;
  logic [127:0]        leaving_state;
  logic [127:0]        parked_state;
  logic [127:0]        kept_state;
  logic [127:0]        step_state;
  logic [127:0]        turn_state;
  logic                use_step;
  logic [1:0]          fetch_ctx   [4];
  logic [CONTEXTS-1:0] ctx_valid_next;
  logic [CONTEXTS-1:0] ctx_fresh;
  logic                cur_fresh;
  logic                any_fresh;
  logic [CONTEXTS-1:0] beat_again;
  logic                cur_again;
  logic [5:0]          age_count;
  logic                age_tick;
  logic [1:0]          ctx_age [CONTEXTS];
  logic [1:0]          cur_age;
  logic [CONTEXTS-1:0] ctx_old;
  logic [CONTEXTS-1:0] ctx_stale;

  function automatic logic [127:0] swap_halves(input logic [127:0] s, input logic swap);
    return swap ? {s[127:114], s[56:0], s[113:57]} : s;
  endfunction

  assign alloc    = beat_new && need_fetch;
  assign ctx_full = (ctx_valid == '1);

  always_comb begin
    alloc_ctx = 2'd0;
    for (int j = CONTEXTS - 1; j >= 0; j--) begin
      if (!ctx_valid[j]) begin
        alloc_ctx = 2'(j);
      end
    end
  end

  // Eviction. A context is written back when every context is taken, or when
  // the distributor asks for its connection. The victim is first marked, and
  // is written back a cycle later only if no beat of it arrived meanwhile,
  // because the distributor may have sent one before it saw the mark.
  always_comb begin
    for (int j = 0; j < CONTEXTS; j++) begin
      evictable[j]   = ctx_valid[j] && ctx_have[j] && !queued[j] && !(turn_pending && pend_ctx == 2'(j));
      release_hit[j] = release_valid && ctx_valid[j] && (ctx_flow[j] == release_flow);
      commit[j]      = ctx_leave[j] && !queued[j] && !drain_valid;
      cancel[j]      = ctx_leave[j] && queued[j];
    end
    if ((evictable & release_hit) != '0) begin
      victims = evictable & release_hit;
    end else if (ctx_full && (evictable & ctx_old) != '0) begin
      victims = evictable & ctx_old;
    end else if (ctx_full && any_fresh) begin
      victims = evictable & ctx_fresh;
    end else if (ctx_full) begin
      victims = evictable;
    end else begin
      victims = '0;
    end
    mark = (ctx_leave == '0) ? (victims & (~victims + 1'b1)) : '0;
    commit_ctx = 2'd0;
    for (int j = 0; j < CONTEXTS; j++) begin
      if (commit[j]) begin
        commit_ctx = 2'(j);
      end
    end
  end

  // Fresh connections. A connection is fresh from the beat that brought it
  // into the lane until a second beat of it arrives. When every context is
  // taken, an old context goes first, and otherwise, while the lane holds a
  // fresh connection, only a fresh one, so that a connection passing through
  // a full lane leaves again instead of one that the lane parses in turn.
  assign beat_again = beat_new ? beat_hit : '0;
  assign cur_again  = beat_new && cur_valid && (beat_flow == cur_flow);
  assign any_fresh  = ((ctx_valid & ctx_fresh) != '0) || (cur_valid && cur_fresh && !lane_idle);

  always_ff @(posedge gclk) begin
    if (rst) begin
      ctx_fresh <= '0;
      cur_fresh <= 1'b0;
    end else begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (alloc && alloc_ctx == 2'(j)) begin
          ctx_fresh[j] <= 1'b1;
        end else if ((turn_now && pend_ctx == 2'(j)) || (cur_park && alloc_ctx == 2'(j))) begin
          ctx_fresh[j] <= cur_fresh && !cur_again;
        end else if (beat_again[j]) begin
          ctx_fresh[j] <= 1'b0;
        end
      end
      if (turn_now) begin
        cur_fresh <= ctx_fresh[pend_ctx] && !beat_again[pend_ctx];
      end else if (cur_again) begin
        cur_fresh <= 1'b0;
      end
    end
  end

  // Connection ages. The age counts ticks of 64 cycles with no beat of the
  // connection, up to 3. A context is old from age 2, so 64 to 128 cycles
  // after the last beat, and stale at age 3. The lane keeps its clock
  // running until every connection that it holds is stale.
  assign age_tick = (age_count == 6'd63);

  for (genvar j = 0; j < CONTEXTS; j++) begin : g_age
    assign ctx_old[j]   = ctx_valid[j] && ctx_age[j][1];
    assign ctx_stale[j] = ctx_valid[j] && (ctx_age[j] == 2'd3);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      age_count <= '0;
      cur_age   <= '0;
      for (int j = 0; j < CONTEXTS; j++) begin
        ctx_age[j] <= '0;
      end
    end else begin
      age_count <= age_count + 6'd1;
      for (int j = 0; j < CONTEXTS; j++) begin
        if ((alloc && alloc_ctx == 2'(j)) || beat_again[j]) begin
          ctx_age[j] <= '0;
        end else if ((turn_now && pend_ctx == 2'(j)) || (cur_park && alloc_ctx == 2'(j))) begin
          ctx_age[j] <= cur_again ? 2'd0 : cur_age;
        end else if (age_tick && ctx_age[j] != 2'd3) begin
          ctx_age[j] <= ctx_age[j] + 2'd1;
        end
      end
      if (turn_now) begin
        cur_age <= beat_again[pend_ctx] ? 2'd0 : ctx_age[pend_ctx];
      end else if (cur_again) begin
        cur_age <= '0;
      end else if (age_tick && cur_age != 2'd3) begin
        cur_age <= cur_age + 2'd1;
      end
    end
  end

  // An idle connection in cur moves to a free context only when the
  // distributor asks for it, which it does only while it holds that
  // connection's beats back. The context is then written back as usual.
  assign lane_idle = (slot_fill == 2'd0) && !chunk_valid && !mid_valid && !step_valid && !beat_valid;
  assign cur_park  = release_valid && cur_valid && (cur_flow == release_flow) && lane_idle && !ctx_full;

  // Turn context, one-hot select
  always_comb begin
    turn_state = '0;
    for (int j = 0; j < CONTEXTS; j++) begin
      turn_state = turn_state | (ctx_state[j] & {128{pend_sel[j]}});
    end
  end

  // The step's result reaches cur_state through two multiplexers only, with
  // every other source of the next state merged ahead of it, because the
  // state step is the lane's longest loop.
  assign kept_state    = (load_step && mid_open) ? 128'd0
                       : turn_now ? swap_halves(turn_state, mid_dir)
                       : swap_halves(cur_state, load_step && (cur_dir != mid_dir));
  assign step_state    = swap_halves(parse_state, load_step && (step_dir != mid_dir));
  assign use_step      = step && !(load_step && (mid_open || turn_now));

  // The state left at a turn goes to the park register as the step leaves it,
  // and reaches its context, arranged, a cycle later. This keeps the step's
  // result off the context registers' input multiplexers.
  assign leaving_state = step ? parse_state : cur_state;
  assign parked_state  = swap_halves(park_state, park_dir);
  assign drain_clear   = drain_valid && (!wb_valid || wb_ready) && !fifo_has_drain;

  always_comb begin
    ctx_valid_next = ctx_valid;
    for (int j = 0; j < CONTEXTS; j++) begin
      if ((alloc || cur_park) && alloc_ctx == 2'(j)) begin
        ctx_valid_next[j] = 1'b1;
      end else if (turn_now && pend_ctx == 2'(j)) begin
        ctx_valid_next[j] = cur_valid;
      end else if (commit[j]) begin
        ctx_valid_next[j] = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      cur_valid   <= 1'b0;
      ctx_valid   <= '0;
      ctx_have    <= '0;
      ctx_leave   <= '0;
      drain_valid <= 1'b0;
      park_valid  <= 1'b0;
      fetch_valid <= 1'b0;
      wb_valid    <= 1'b0;
      open_ready  <= 1'b0;
    end else begin
      fetch_valid <= alloc;
      park_valid  <= (turn_now && cur_valid) || cur_park;
      ctx_valid   <= ctx_valid_next;
      open_ready  <= !alloc && (ctx_valid_next != '1);
      for (int j = 0; j < CONTEXTS; j++) begin
        if (alloc && alloc_ctx == 2'(j)) begin
          ctx_have[j]  <= 1'b0;
        end else if ((turn_now && pend_ctx == 2'(j)) || (cur_park && alloc_ctx == 2'(j))) begin
          ctx_have[j]  <= 1'b0;
        end else if ((park_valid && park_ctx == 2'(j)) || (fetch_done && fetch_ctx[3] == 2'(j))) begin
          ctx_have[j]  <= 1'b1;
        end
        if (commit[j] || cancel[j] || (turn_now && pend_ctx == 2'(j))) begin
          ctx_leave[j] <= 1'b0;
        end else if (mark[j]) begin
          ctx_leave[j] <= 1'b1;
        end
      end
      if (cur_park) begin
        cur_valid <= 1'b0;
      end else if (turn_now) begin
        cur_valid <= 1'b1;
      end
      if (commit != '0) begin
        drain_valid <= 1'b1;
        wb_valid    <= 1'b1;
      end else begin
        if (wb_valid && wb_ready) begin
          wb_valid <= 1'b0;
        end
        if (drain_clear) begin
          drain_valid <= 1'b0;
        end
      end
    end
  end

  // fetch_done comes exactly three cycles after fetch_valid
  always_ff @(posedge gclk) begin
    if (alloc) begin
      fetch_flow   <= beat_flow;
      fetch_ctx[0] <= alloc_ctx;
    end
    fetch_ctx[1] <= fetch_ctx[0];
    fetch_ctx[2] <= fetch_ctx[1];
    fetch_ctx[3] <= fetch_ctx[2];
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < CONTEXTS; j++) begin
      if (alloc && alloc_ctx == 2'(j)) begin
        ctx_flow[j]  <= beat_flow;
      end else if ((turn_now && pend_ctx == 2'(j)) || (cur_park && alloc_ctx == 2'(j))) begin
        ctx_flow[j]  <= cur_flow;
      end
      if (park_valid && park_ctx == 2'(j)) begin
        ctx_state[j] <= parked_state;
      end else if (fetch_done && fetch_ctx[3] == 2'(j)) begin
        ctx_state[j] <= fetch_data;
      end
    end
    if (turn_now || cur_park) begin
      park_ctx   <= turn_now ? pend_ctx : alloc_ctx;
      park_state <= leaving_state;
      park_dir   <= step ? step_dir : cur_dir;
    end
    if (issue && turn) begin
      pend_ctx  <= head_ctx;
      pend_sel  <= head_hit;
      pend_flow <= head_flow;
    end
    if (turn_now) begin
      cur_flow <= pend_flow;
    end
    if (commit != '0) begin
      wb_flow <= ctx_flow[commit_ctx];
      wb_data <= ctx_state[commit_ctx];
    end
    if (load_step || step) begin
      cur_state <= use_step ? step_state : kept_state;
      cur_dir   <= load_step ? mid_dir : step_dir;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold report and slot credit
  // ---------------------------------------------------------------------------
  logic [1:0] fill_next;
  logic       mixed;

  // The report has room for three contexts, and the entries of contexts that
  // the lane does not have stay invalid.
  always_comb begin
    hold_valid       = '0;
    hold_keep        = '0;
    hold_recent      = '0;
    hold_flow        = '0;
    hold_valid[0]    = cur_valid;
    hold_keep[0]     = cur_valid;
    hold_recent[0]   = cur_age != 2'd3;
    hold_flow[9:0]   = cur_flow;
    for (int j = 0; j < CONTEXTS; j++) begin
      hold_valid[1+j]          = ctx_valid[j];
      hold_keep[1+j]           = ctx_valid[j] && !ctx_leave[j];
      hold_recent[1+j]         = !ctx_stale[j];
      hold_flow[10+10*j +: 10] = ctx_flow[j];
    end
    hold_valid[4]    = drain_valid;
    hold_flow[49:40] = wb_flow;
  end

  always_comb begin
    fill_next = slot_fill + {1'b0, accept} - {1'b0, slot_done};
    mixed     = 1'b0;
    for (int a = 0; a < SLOTS; a++) begin
      if (slot_used[a] && beat_valid && slot_flow[a] != beat_flow) begin
        mixed = 1'b1;
      end
      for (int b = a + 1; b < SLOTS; b++) begin
        if (slot_used[a] && slot_used[b] && slot_flow[a] != slot_flow[b]) begin
          mixed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_count  <= 2'd0;
      queue_mixed <= 1'b0;
    end else begin
      beat_count  <= fill_next;
      queue_mixed <= mixed;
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

  always_comb begin
    fifo_has_drain = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_flow[i] == wb_flow) begin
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
  assign busy = !open_ready || beat_valid || fetch_done || fetch_valid || (slot_fill != 2'd0)
                || chunk_valid || mid_valid || step_valid || ((ctx_valid & ~ctx_have) != '0) || (ctx_leave != '0) || park_valid
                || ((ctx_valid & ~ctx_stale) != '0) || (cur_valid && cur_age != 2'd3) || ctx_full || release_valid || wb_valid || drain_valid || (entry_valid != 4'd0)
                || cnt_dropped || cnt_skipped || cnt_unpaired || cnt_errors;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // a new connection always finds a free context
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !alloc || !ctx_full);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) fetch_done == $past(fetch_valid, 3));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !fetch_done || (ctx_valid[fetch_ctx[3]] && !ctx_have[fetch_ctx[3]]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fetch_done && park_valid && fetch_ctx[3] == park_ctx));

  // a connection is held in one place in the lane
  for (genvar j = 0; j < CONTEXTS; j++) begin : g_one_place
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ctx_valid[j] && cur_valid && ctx_flow[j] == cur_flow));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ctx_valid[j] && drain_valid && ctx_flow[j] == wb_flow));
    for (genvar k = j + 1; k < CONTEXTS; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ctx_valid[j] && ctx_valid[k] && ctx_flow[j] == ctx_flow[k]));
    end
  end
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cur_valid && drain_valid && cur_flow == wb_flow));

  // a beat never arrives for a connection being written back
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(beat_valid && drain_valid && beat_flow == wb_flow));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cur_park && (alloc || turn_now)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(ctx_leave) <= 1);
  // while a fresh connection is held, a full lane writes back only fresh or old contexts
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ctx_full && any_fresh && (mark & ~ctx_fresh & ~ctx_old & ~release_hit) != '0));
  // an old context leaves a full lane before any other
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ctx_full && (evictable & ctx_old) != '0 && (mark & ~ctx_old & ~release_hit) != '0));

  // a turn starts only on fetched state, and waits in the pipeline unchanged
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !turn || !head_current);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !turn_pending
                   || (ctx_valid[pend_ctx] && ctx_have[pend_ctx] && !ctx_leave[pend_ctx] && ctx_flow[pend_ctx] == pend_flow));

  // the step always finds the state arranged for its own direction
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !step_valid || cur_dir == step_dir);

endmodule
