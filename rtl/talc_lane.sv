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

  assign head_valid   = (slot_fill != 2'd0);
  assign head_flow    = slot_flow[slot_rd];
  assign head_current = cur_valid && (head_flow == cur_flow);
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
  logic [63:0]  issue_data;
  logic         fifo_full;
  logic         advance;
  logic         step;

  assign issue_data = slot_data[slot_rd][64*chunk +: 64];
  assign step    = chunk_valid && !fifo_full;
  assign advance    = !chunk_valid || !fifo_full;
  assign turn       = head_valid && !head_current && next_valid && next_have
                      && (next_flow == head_flow) && !wb_valid && !drain_valid;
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
    end
  end

  // ---------------------------------------------------------------------------
  // Parse step
  // ---------------------------------------------------------------------------
  logic [127:0] base_state;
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

  assign base_state  = chunk_open ? 128'd0 : cur_state;
  assign parse_ctx   = chunk_dir ? base_state[113:57] : base_state[56:0];
  assign parse_other = chunk_dir ? base_state[56:0] : base_state[113:57];

  talc_lane_parse u_parse (
    .dir          (chunk_dir),
    .count        (chunk_count),
    .fin          (chunk_fin),
    .data         (chunk_data),
    .ctx_in       (parse_ctx),
    .other_in     (parse_other),
    .summary_in   (base_state[127:114]),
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
    .cnt_errors   (pcnt_errors)
  );

  assign parse_state = chunk_dir ? {parse_summary, parse_ctx_out, parse_other_out}
                                 : {parse_summary, parse_other_out, parse_ctx_out};

  // ---------------------------------------------------------------------------
  // State, fetch and write-back
  // ---------------------------------------------------------------------------
  logic         fifo_has_drain;
  logic         drain_clear;
  logic [127:0] leaving_state;

  assign leaving_state = step ? parse_state : cur_state;
  assign drain_clear   = drain_valid && !wb_valid && !fifo_has_drain;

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
      end else if (issue && turn) begin
        next_valid <= 1'b0;
        next_have  <= 1'b0;
      end else if (fetch_done) begin
        next_have  <= 1'b1;
      end
      if (issue && turn) begin
        cur_valid   <= 1'b1;
        drain_valid <= cur_valid;
        wb_valid    <= cur_valid;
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

  always_ff @(posedge gclk) begin
    if (accept && need_fetch) begin
      fetch_flow <= beat_flow;
      next_flow  <= beat_flow;
    end
    if (fetch_done && next_valid && !next_have) begin
      next_state <= fetch_data;
    end
    if (issue && turn) begin
      cur_flow   <= next_flow;
      cur_state  <= next_state;
      drain_flow <= cur_flow;
      wb_flow    <= cur_flow;
      wb_data    <= leaving_state;
    end else if (step) begin
      cur_state  <= parse_state;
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

  always_comb begin
    cur_valid_d   = cur_valid || (issue && turn);
    next_valid_d  = (accept && need_fetch) || (next_valid && !(issue && turn));
    drain_valid_d = (issue && turn) ? cur_valid : (drain_valid && !drain_clear);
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
      beat_ready    <= (fill_d != 2'd2) && (held_d < 2'd2) && !next_valid_d;
      beat_count    <= fill_d;
      hold_valid[0] <= cur_valid_d;
      hold_valid[1] <= next_valid_d || drain_valid_d;
      hold_flow[9:0]   <= (issue && turn) ? next_flow : cur_flow;
      if (accept && need_fetch) begin
        hold_flow[19:10] <= beat_flow;
      end else if (issue && turn) begin
        hold_flow[19:10] <= cur_flow;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events and counters
  // ---------------------------------------------------------------------------
  localparam int EW = 81;

  logic [EW-1:0]   push_data;
  logic [EW-1:0]   head_entry;
  logic [3:0]      entry_valid;
  logic [4*EW-1:0] entry_data;

  assign push_data = {pev_response, chunk_flow, pev_slot, pev_bucket, pev_head, pev_status,
                      pev_drops, chunk_time};

  talc_lane_event_fifo #(
    .WIDTH (EW)
  ) u_event_fifo (
    .clk         (gclk),
    .rst         (rst),
    .push        (step && pev_valid),
    .push_data   (push_data),
    .pop         (ev_ready),
    .out_valid   (ev_valid),
    .out_data    (head_entry),
    .full        (fifo_full),
    .entry_valid (entry_valid),
    .entry_data  (entry_data)
  );

  assign {ev_response, ev_flow, ev_slot, ev_bucket, ev_head, ev_status, ev_drops, ev_time} = head_entry;

  always_comb begin
    fifo_has_drain = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_data[EW*i + 70 +: 10] == drain_flow) begin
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
  assign busy = !beat_ready || beat_valid || fetch_done || (slot_fill != 2'd0) || chunk_valid || fetch_valid
                || (next_valid && !next_have) || wb_valid || drain_valid || ev_valid
                || cnt_dropped || cnt_skipped || cnt_unpaired || cnt_errors;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst) !(next_valid && drain_valid));
  assert property (@(posedge clk) disable iff (rst) !turn || !head_current);
  assert property (@(posedge clk) disable iff (rst) !fetch_done || (next_valid && !next_have));

endmodule
