// =============================================================================
// talc_distributor.sv : ingress register and lane binding
// =============================================================================

module talc_distributor #(
  parameter int LANES = 6,
  parameter int SLOTS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 scan_en,
  input  logic                 core_ready,

  // ingress stream
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [255:0]         in_data,
  input  logic [5:0]           in_bytes,
  input  logic [9:0]           in_flow,
  input  logic                 in_dir,
  input  logic                 in_open,
  input  logic                 in_fin,
  input  logic [47:0]          in_time,

  // lane beat bus, one registered copy per lane
  output logic [LANES-1:0]     beat_valid,
  output logic [LANES-1:0]     beat_new,
  input  logic [LANES-1:0]     beat_take,
  output logic [LANES*256-1:0] beat_data,
  output logic [LANES*6-1:0]   beat_bytes,
  output logic [LANES*10-1:0]  beat_flow,
  output logic [LANES-1:0]     beat_dir,
  output logic [LANES-1:0]     beat_open,
  output logic [LANES-1:0]     beat_fin,
  output logic [LANES*48-1:0]  beat_time,

  // what each lane holds
  input  logic [LANES*5-1:0]   hold_valid,
  input  logic [LANES*5-1:0]   hold_keep,
  input  logic [LANES*5-1:0]   hold_recent,
  input  logic [LANES*50-1:0]  hold_flow,
  input  logic [LANES*2-1:0]   beat_count,
  input  logic [LANES-1:0]     open_ready,
  input  logic [LANES-1:0]     queue_mixed,
  output logic [LANES-1:0]     release_valid,
  output logic [9:0]           release_flow,

  output logic                 cnt_beats
);

  localparam int BEAT_W = 256 + 6 + 10 + 1 + 1 + 1 + 48;

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // ===========================================================================
  // Ingress skid buffer
  // ===========================================================================

  logic [BEAT_W-1:0] skid_beat [2];
  logic              skid_wr_ptr;
  logic              skid_rd_ptr;
  logic [1:0]        skid_count;
  logic              in_ready_q;

  logic              push;
  logic              pop;
  logic              head_valid;
  logic              head_wait;
  logic [1:0]        skid_count_next;

  assign push       = in_valid && in_ready_q;
  assign head_valid = (skid_count != 2'd0);
  assign head_wait  = head_valid && !pop;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Pins go straight into the entry registers, whose enables come from flops.
  // Each entry also notes whether its beat is of the watched connection, so
  // that the hold of that beat comes from a flop and not from a compare.
  logic [1:0] skid_fit;
  logic       head_fit;
  logic [9:0] fit_flow_q;

  for (genvar k = 0; k < 2; k++) begin : g_skid
    always_ff @(posedge clk) begin
      if (in_ready_q && (skid_wr_ptr == 1'(k))) begin
        skid_beat[k] <= {in_time, in_fin, in_open, in_dir, in_flow, in_bytes, in_data};
        skid_fit[k]  <= (in_flow == fit_flow_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      skid_count  <= 2'd0;
      cnt_beats   <= 1'b0;
    end else begin
      if (push) begin
        skid_wr_ptr <= !skid_wr_ptr;
      end
      if (pop) begin
        skid_rd_ptr <= !skid_rd_ptr;
      end
      skid_count <= skid_count_next;
      cnt_beats  <= push;
    end
  end

  // in_ready falls one edge before the core takes the reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= core_ready && (skid_count_next != 2'd2) && !head_wait;
    end
  end

  assign in_ready = in_ready_q;

  // ===========================================================================
  // Head beat
  // ===========================================================================

  logic [BEAT_W-1:0] head;
  logic [255:0]      head_data;
  logic [5:0]        head_bytes_raw;
  logic [5:0]        head_bytes;
  logic [9:0]        head_flow;
  logic              head_dir;
  logic              head_open;
  logic              head_fin;
  logic [47:0]       head_time;

  assign head     = skid_beat[skid_rd_ptr];
  assign head_fit = skid_fit[skid_rd_ptr];

  assign {head_time, head_fin, head_open, head_dir, head_flow, head_bytes_raw, head_data} = head;

  // Byte counts above 32 are taken as 32
  assign head_bytes = (head_bytes_raw > 6'd32) ? 6'd32 : head_bytes_raw;

  // ===========================================================================
  // Lane binding
  // ===========================================================================

  // The beat sent last cycle is not yet in the lane's hold and count registers
  logic [LANES-1:0] sent_q;
  logic [LANES-1:0] sent_new_q;
  logic [9:0]       sent_flow_q;

  logic [LANES-1:0] release_lane_q;
  logic [LANES-1:0] holds_head;
  logic [LANES-1:0] keeps_head;
  logic [LANES-1:0] holds_any;
  logic [LANES-1:0] slot_free;
  logic [LANES-1:0] has_beat;
  logic [LANES-1:0] one_beat;
  logic [LANES-1:0] has_room;
  logic [LANES-1:0] spare;
  logic [LANES-1:0][2:0] held_count;
  logic             bound;
  logic             migrate_q;
  logic [LANES-1:0] target;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_state
    logic [4:0] valid;
    logic [4:0] keep;
    logic [4:0] match;
    logic       match_sent;
    logic [1:0] count;
    logic [2:0] fill;

    assign valid = hold_valid[5*i +: 5];
    assign keep  = hold_keep[5*i +: 5];
    assign count = beat_count[2*i +: 2];

    for (genvar e = 0; e < 5; e++) begin : g_entry
      assign match[e] = valid[e] && (hold_flow[50*i+10*e +: 10] == head_flow);
    end

    assign match_sent = sent_q[i] && (sent_flow_q == head_flow);

    assign holds_head[i] = (match != '0) || match_sent;
    assign keeps_head[i] = ((match & keep) != '0) || match_sent;
    assign holds_any[i]  = (valid != '0) || sent_q[i];

    // Connections with recent beats
    logic [4:0] held;

    assign held          = valid & keep & hold_recent[5*i +: 5];
    assign held_count[i] = 3'(held[0]) + 3'(held[1]) + 3'(held[2]) + 3'(held[3]) + 3'(held[4]);

    // The copy register is one more slot of the lane. The lane takes a beat
    // from it whenever its own slots are not full, so the copy is free for
    // the next cycle when it is empty or the lane has room.
    assign fill         = 3'(count) + 3'(beat_valid[i]);
    assign slot_free[i] = !beat_valid[i] || (count != 2'(SLOTS));
    assign has_beat[i]  = (fill != 3'd0);
    assign one_beat[i]  = (fill == 3'd1);

    // A lane opens one connection at a time, so a new connection waits until
    // the lane's registers show the one sent before it. A lane asked to write
    // the waiting beat's connection back is passed over, or the connection
    // can return to it and the two busy connections share it again.
    assign has_room[i] = slot_free[i] && open_ready[i] && !sent_new_q[i] && !release_lane_q[i];

    // A lane turns spare after four cycles in a row with no beat in its copy
    // or slots, none sent to it and no ask-back waiting, and stays spare until
    // it is sent a new connection or its copy and both slots are full. The
    // wait of an ask-back is not counted, or it would make every lane spare.
    logic [1:0] quiet;
    logic       spare_q;

    always_ff @(posedge clk) begin
      if (rst || has_beat[i] || target[i] || migrate_q) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      if (rst || (target[i] && !bound) || !slot_free[i]) begin
        spare_q <= 1'b0;
      end else if (quiet == 2'd3 && !has_beat[i]) begin
        spare_q <= 1'b1;
      end
    end

    assign spare[i] = spare_q;
  end

  // Rule 1, a held connection continues in its lane. A connection that its
  // lane is writing back waits (rule 2).
  logic [LANES-1:0] bound_lane;
  logic             migrate_set;
  logic [LANES-1:0] move_lane;
  logic [LANES-1:0] move_lane_q;
  logic [2:0]       head_held;
  logic [LANES-1:0] lighter;

  assign bound      = |holds_head;
  assign bound_lane = migrate_q ? '0 : (keeps_head & slot_free);

  // A full lane that alternates between this connection and others is asked
  // to write it back, so that the connection can move to a spare lane. The
  // beat waits until then, and no rule 1 send is made meanwhile.
  //
  // A move to a lane that holds one connection fewer only swaps the two
  // loads, and in bursty streams such a lane idles long enough to turn spare.
  // The spare lane must therefore hold two connections fewer than the full
  // lane. Connections that a lane reports stale are not counted, so contexts
  // left idle by earlier traffic do not hide a spare lane.
  //
  // One connection fewer is enough when the waiting beat is the fourth in a
  // row for its lane, which holds three. Such a run comes from connections
  // whose bursts follow each other, and the move splits them. The spare lane
  // was sent no beat in the cycles before, so in a repeating stream the moved
  // connection does not land right behind one of that lane's connections.
  logic [LANES-1:0] run_lane_q;
  logic [1:0]       run_count_q;
  logic             head_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_lane_q  <= '0;
      run_count_q <= '0;
    end else if (pop) begin
      run_lane_q <= target;
      if (target != run_lane_q) begin
        run_count_q <= 2'd1;
      end else if (run_count_q != 2'd3) begin
        run_count_q <= run_count_q + 2'd1;
      end
    end
  end

  assign head_run = (run_count_q == 2'd3) && ((keeps_head & run_lane_q) != '0);

  always_comb begin
    head_held = '0;
    for (int i = 0; i < LANES; i++) begin
      if (keeps_head[i]) begin
        head_held = head_held | held_count[i];
      end
    end
  end

  logic [LANES-1:0] one_fewer;
  logic [LANES-1:0] two_fewer;

  for (genvar i = 0; i < LANES; i++) begin : g_lighter
    assign one_fewer[i] = (4'(held_count[i]) + 4'd1) <= 4'(head_held);
    assign two_fewer[i] = (4'(held_count[i]) + 4'd2) <= 4'(head_held);
  end

  assign lighter = head_run ? one_fewer : two_fewer;

  // A placement can also crowd a lane whose connections together take no
  // more than one beat in four, when their bursts follow each other within
  // a few beats, and the ask-back above never fires for it because the lane
  // holds no more connections than the others. Such a lane is repaired by
  // a watched move, which puts one of the two crowded connections into the
  // gap that another lane leaves at that connection's place in the round.
  //
  // A wait on a full lane that was crowded once before starts a watch of
  // one connection, in turn the waiting one and the one sent to the lane
  // before it. At the connection's next burst the watch keeps the lanes that
  // were sent no beat in the four cycles before it, and drops those sent a
  // beat in the FIT_WATCH cycles after it (FIT_WAIT). The round up to the
  // next burst is counted (FIT_GAP), and a lane stays only if its beats and
  // the connection's together are at most a quarter of the round's beats.
  // The next round must repeat in length and beats, with the same gap at
  // the lanes kept (FIT_SAME). The burst after that is held back one cycle,
  // and the connection is asked for when a kept lane holds one recent
  // connection fewer than its own lane, fewer than three, and was sent no
  // beat in four cycles (FIT_HELD). Only a repeating stream passes these
  // checks, and the move lands the bursts in a gap that the stream has
  // kept for two rounds, so it removes a crowded pair and makes none.
  localparam int FIT_WATCH = 5;
  localparam int FIT_HOLD  = 63;
  localparam int BUSY_MAX  = 3 * LANES - 2;

  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_ARM,
    FIT_WAIT,
    FIT_GAP,
    FIT_SAME,
    FIT_HELD
  } fit_state_t;

  logic [LANES-1:0][3:0] sent_hist_q;
  logic [LANES-1:0]      sent_recent;
  logic [LANES-1:0][9:0] last_flow_q;
  logic [LANES-1:0][9:0] prior_flow_q;
  logic [LANES-1:0]      prior_valid_q;
  logic [9:0]            crowd_last;
  logic [9:0]            crowd_prior;
  logic                  crowd_prior_valid;
  logic [9:0]            crowd_other;
  logic                  crowded;
  logic                  crowded_q;
  logic                  crowd_first;
  logic                  crowd_again;
  logic [4:0]            crowd_tick_q;
  logic [LANES-1:0][1:0] crowd_age_q;
  logic [LANES-1:0]      crowd_seen;
  logic                  mixed;
  logic [5:0]            busy_total;
  logic                  busy_room_q;
  logic [LANES-1:0]      below_three;
  logic [2:0]            home_held;
  logic                  fit_ready;
  logic                  fit_head;
  logic                  fit_burst;
  logic                  fit_hold;
  logic                  fit_match;
  logic                  fit_start;
  logic [LANES-1:0]      fit_lane;
  logic [LANES-1:0]      fit_light;
  fit_state_t            fit_state_q;
  logic                  fit_turn_q;
  logic                  fit_due_q;
  logic [5:0]            fit_count_q;
  logic [5:0]            fit_gap_q;
  logic [LANES-1:0]      fit_lane_q;
  logic [LANES-1:0]      fit_home_q;
  logic [5:0]            fit_pops_q;
  logic [5:0]            fit_round_q;
  logic [5:0]            fit_own_q;
  logic [LANES-1:0][5:0] fit_beats_q;

  // Send history and the last two connections sent to each lane
  for (genvar i = 0; i < LANES; i++) begin : g_sent_hist
    always_ff @(posedge clk) begin
      if (rst) begin
        sent_hist_q[i]   <= '0;
        last_flow_q[i]   <= '0;
        prior_flow_q[i]  <= '0;
        prior_valid_q[i] <= 1'b0;
      end else begin
        sent_hist_q[i] <= {sent_hist_q[i][2:0], target[i]};
        if (target[i]) begin
          last_flow_q[i] <= head_flow;
        end
        if (target[i] && head_flow != last_flow_q[i]) begin
          prior_flow_q[i]  <= last_flow_q[i];
          prior_valid_q[i] <= 1'b1;
        end
      end
    end

    assign sent_recent[i] = (sent_hist_q[i] != '0);
  end

  // Other connection of the crowded lane
  always_comb begin
    crowd_last        = '0;
    crowd_prior       = '0;
    crowd_prior_valid = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (keeps_head[i]) begin
        crowd_last        = crowd_last | last_flow_q[i];
        crowd_prior       = crowd_prior | prior_flow_q[i];
        crowd_prior_valid = crowd_prior_valid | prior_valid_q[i];
      end
    end
  end

  assign crowd_other = (crowd_last != head_flow) ? crowd_last : crowd_prior;

  // The lane's mixed flag lags a cycle behind the copy register, so a crowd
  // is any wait on a full lane, while the ask-back above still needs the flag
  assign crowded     = head_valid && !migrate_q && !pop && ((keeps_head & ~slot_free) != '0);
  assign mixed       = (keeps_head & queue_mixed) != '0;
  assign crowd_first = crowded && !crowded_q;
  assign crowd_again = (keeps_head & crowd_seen) != '0;

  // A move and its state fetch leave a round of waits behind them, so a
  // watch starts only on a lane that was crowded 33 to 96 cycles before
  always_ff @(posedge clk) begin
    if (rst) begin
      crowded_q    <= 1'b0;
      crowd_tick_q <= '0;
      crowd_age_q  <= '0;
    end else begin
      crowded_q    <= crowded;
      crowd_tick_q <= crowd_tick_q + 5'd1;
      for (int i = 0; i < LANES; i++) begin
        if (crowd_first && keeps_head[i]) begin
          crowd_age_q[i] <= 2'd3;
        end else if (crowd_tick_q == '1 && crowd_age_q[i] != '0) begin
          crowd_age_q[i] <= crowd_age_q[i] - 2'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_crowd_seen
    assign crowd_seen[i] = (crowd_age_q[i] != '0);
  end

  // With three busy connections in nearly every lane, connections pass
  // through the lanes and are fetched afresh, and a move only changes which
  // one passes, so no watched move is made then.
  always_comb begin
    busy_total = '0;
    for (int i = 0; i < LANES; i++) begin
      busy_total = busy_total + 6'(held_count[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_room_q <= 1'b0;
    end else begin
      busy_room_q <= (busy_total <= 6'(BUSY_MAX));
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_below_three
    assign below_three[i] = (held_count[i] < 3'd3) && busy_room_q;
  end

  // Whether a kept lane can take the connection, judged a cycle ahead of
  // the hold so that the hold comes from a flop
  always_comb begin
    home_held = '0;
    for (int i = 0; i < LANES; i++) begin
      if (fit_home_q[i]) begin
        home_held = home_held | held_count[i];
      end
    end
    fit_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (fit_lane_q[i] && !fit_home_q[i] && has_room[i] && below_three[i]
          && (4'(held_count[i]) + 4'd1 <= 4'(home_held))) begin
        fit_ready = 1'b1;
      end
    end
  end

  assign fit_head  = (head_flow == fit_flow_q);
  assign fit_burst = pop && fit_head && (sent_flow_q != fit_flow_q);
  assign fit_hold  = fit_due_q && head_valid && head_fit && !migrate_q;
  assign fit_match = fit_hold && fit_head;
  assign fit_lane  = fit_match ? (fit_lane_q & one_fewer & below_three & ~sent_recent) : '0;

  assign move_lane   = has_room & ~keeps_head & (((crowded && mixed) ? (spare & lighter) : '0) | fit_lane);
  assign migrate_set = (crowded || fit_match) && (move_lane != '0);
  assign fit_start   = crowd_first && crowd_again && !migrate_set && (fit_state_q == FIT_IDLE)
                       && (!fit_turn_q || crowd_prior_valid || (crowd_last != head_flow));

  // Watch, round count, repeat and hold
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_state_q <= FIT_IDLE;
      fit_turn_q  <= 1'b0;
      fit_due_q   <= 1'b0;
      fit_count_q <= '0;
      fit_gap_q   <= '0;
      fit_flow_q  <= '0;
      fit_lane_q  <= '0;
      fit_home_q  <= '0;
    end else if (fit_start) begin
      fit_state_q <= FIT_ARM;
      fit_turn_q  <= !fit_turn_q;
      fit_due_q   <= 1'b0;
      fit_count_q <= '0;
      fit_flow_q  <= fit_turn_q ? crowd_other : head_flow;
    end else if (fit_hold) begin
      fit_state_q <= FIT_IDLE;
      fit_due_q   <= 1'b0;
    end else begin
      fit_count_q <= fit_count_q + 6'd1;
      fit_due_q   <= 1'b0;
      case (fit_state_q)
        FIT_ARM: begin
          if (fit_burst) begin
            fit_state_q <= FIT_WAIT;
            fit_count_q <= '0;
            fit_lane_q  <= ~target & ~sent_recent;
            fit_home_q  <= target;
          end else if (fit_count_q == 6'(FIT_HOLD - 1)) begin
            fit_state_q <= FIT_IDLE;
          end
        end
        FIT_WAIT: begin
          fit_lane_q <= fit_lane_q & ~target;
          if (fit_count_q == 6'(FIT_WATCH - 1)) begin
            fit_state_q <= ((fit_lane_q & ~target) != '0) ? FIT_GAP : FIT_IDLE;
          end
        end
        FIT_GAP: begin
          if (fit_burst && fit_count_q < 6'(FIT_HOLD - 2)) begin
            fit_state_q <= FIT_SAME;
            fit_count_q <= '0;
            fit_gap_q   <= fit_count_q;
            fit_lane_q  <= fit_lane_q & fit_light & ~sent_recent;
          end else if (fit_count_q == 6'(FIT_HOLD - 1)) begin
            fit_state_q <= FIT_IDLE;
          end
        end
        FIT_SAME: begin
          if (fit_count_q < 6'(FIT_WATCH)) begin
            fit_lane_q <= fit_lane_q & ~target;
          end
          if (fit_burst && (fit_count_q + 6'd1 >= fit_gap_q) && (fit_count_q <= fit_gap_q + 6'd1)
              && (fit_pops_q == fit_round_q)) begin
            fit_state_q <= FIT_HELD;
            fit_count_q <= '0;
            fit_lane_q  <= fit_lane_q & ~sent_recent;
          end else if (fit_burst || fit_count_q > fit_gap_q + 6'd1) begin
            fit_state_q <= FIT_IDLE;
          end
        end
        FIT_HELD: begin
          if (fit_count_q < 6'(FIT_WATCH)) begin
            fit_lane_q <= fit_lane_q & ~target;
          end
          fit_due_q <= (fit_count_q + 6'd2 >= fit_gap_q) && (fit_count_q <= fit_gap_q) && fit_ready;
          if (fit_count_q > fit_gap_q) begin
            fit_state_q <= FIT_IDLE;
          end
        end
        default: begin
          fit_count_q <= '0;
        end
      endcase

      // A beat sent under rule 3 shows that the lanes still take new
      // connections, and a cycle with no beat at the head shows that the
      // lanes keep up. Either ends the watch.
      if (((pop && !bound) || (!head_valid && fit_state_q != FIT_ARM)) && fit_state_q != FIT_IDLE) begin
        fit_lane_q <= '0;
      end
    end
  end

  // Beats of the round, of the watched connection and of each lane
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_pops_q  <= '0;
      fit_round_q <= '0;
      fit_own_q   <= '0;
      fit_beats_q <= '0;
    end else if (fit_state_q == FIT_ARM) begin
      fit_pops_q  <= 6'd1;
      fit_own_q   <= 6'd1;
      fit_beats_q <= '0;
    end else if (fit_state_q == FIT_GAP && fit_burst) begin
      fit_round_q <= fit_pops_q;
      fit_pops_q  <= 6'd1;
    end else if (pop) begin
      fit_pops_q <= fit_pops_q + 6'd1;
      if (fit_head) begin
        fit_own_q <= fit_own_q + 6'd1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (target[i]) begin
          fit_beats_q[i] <= fit_beats_q[i] + 6'd1;
        end
      end
    end
  end

  // A lane parses one beat in four
  for (genvar i = 0; i < LANES; i++) begin : g_fit_light
    assign fit_light[i] = ({1'b0, fit_beats_q[i] + fit_own_q, 2'b00} <= {3'b000, fit_pops_q});
  end

  // Rule 3, five classes in order, lowest number first in each
  logic [LANES-1:0] class_empty;
  logic [LANES-1:0] class_spare;
  logic [LANES-1:0] class_idle;
  logic [LANES-1:0] class_one;
  logic [LANES-1:0] class_two;
  logic [LANES-1:0] pick_empty;
  logic [LANES-1:0] pick_spare;
  logic [LANES-1:0] pick_idle;
  logic [LANES-1:0] pick_one;
  logic [LANES-1:0] pick_two;
  logic [LANES-1:0] free_lane;

  assign class_empty = has_room & ~holds_any;
  // An asked-back connection goes only to a lane that allowed the ask-back
  assign class_spare = has_room & holds_any & (migrate_q ? move_lane_q : spare);
  assign class_idle  = has_room & holds_any & ~has_beat & ~spare;
  assign class_one   = has_room & one_beat;
  assign class_two   = has_room & has_beat & ~one_beat;

  assign pick_empty = class_empty & (~class_empty + 1'b1);
  assign pick_spare = class_spare & (~class_spare + 1'b1);
  assign pick_idle  = class_idle & (~class_idle + 1'b1);
  assign pick_one   = class_one & (~class_one + 1'b1);
  assign pick_two   = class_two & (~class_two + 1'b1);

  always_comb begin
    if (class_empty != '0) begin
      free_lane = pick_empty;
    end else if (class_spare != '0) begin
      free_lane = pick_spare;
    end else if (class_idle != '0) begin
      free_lane = pick_idle;
    end else if (class_one != '0) begin
      free_lane = pick_one;
    end else begin
      free_lane = pick_two;
    end
  end

  always_comb begin
    if (!head_valid || fit_hold) begin
      target = '0;
    end else if (bound) begin
      target = bound_lane;
    end else begin
      target = free_lane;
    end
  end

  assign pop = (target != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q         <= '0;
      sent_new_q     <= '0;
      migrate_q      <= 1'b0;
      release_lane_q <= '0;
      move_lane_q    <= '0;
    end else begin
      sent_q     <= target;
      sent_new_q <= bound ? '0 : target;
      if (pop) begin
        migrate_q      <= 1'b0;
        release_lane_q <= '0;
      end else if (migrate_set) begin
        migrate_q      <= 1'b1;
        release_lane_q <= keeps_head;
        move_lane_q    <= move_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sent_flow_q <= head_flow;
    end
    if (migrate_set) begin
      release_flow <= head_flow;
    end
  end

  assign release_valid = release_lane_q;

  // ===========================================================================
  // Lane copies
  // ===========================================================================

  // Each lane has its own copy so that the placer can put it beside the lane.
  // The copy loads only on a beat for its lane, which also keeps synthesis
  // from merging the copies, and holds it until the lane takes it.
  for (genvar i = 0; i < LANES; i++) begin : g_copy
    always_ff @(posedge clk) begin
      if (target[i]) begin
        beat_data[256*i +: 256] <= head_data;
        beat_bytes[6*i +: 6]    <= head_bytes;
        beat_flow[10*i +: 10]   <= head_flow;
        beat_dir[i]             <= head_dir;
        beat_open[i]            <= head_open;
        beat_fin[i]             <= head_fin;
        beat_time[48*i +: 48]   <= head_time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= target | (beat_valid & ~beat_take);
    end
  end

  assign beat_new = sent_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // One lane at most holds a connection
  a_one_holder : assert property (@(posedge clk) disable iff (rst !== 1'b0) !head_valid || ((holds_head & (holds_head - 1'b1)) == '0));

  // One beat a cycle, and only into a free copy
  a_one_beat : assert property (@(posedge clk) disable iff (rst !== 1'b0) (target & (target - 1'b1)) == '0);
  a_lane_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0) (target & beat_valid & ~beat_take) == '0);

  // A release is asked for the waiting beat's connection only
  a_release_head : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_q || (head_valid && head_flow == release_flow));
  a_release_one : assert property (@(posedge clk) disable iff (rst !== 1'b0) (release_valid & (release_valid - 1'b1)) == '0);

  // A connection written back on request moves to another lane, to one that
  // holds no connection, and otherwise only to one that allowed the move
  a_release_moves : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & release_lane_q) != '0));
  a_release_spare : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & ~spare & ~move_lane_q & holds_any) != '0));
  // A move is asked only of a spare lane with two recent connections fewer,
  // or one fewer for the fourth beat in a row to the full lane, or of a lane
  // with one fewer that the watch kept
  a_release_lighter : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || ((move_lane & ~((spare & lighter) | fit_lane)) == '0));
  a_release_mixed : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || mixed || fit_match);
  a_release_run : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || head_run || fit_match || ((move_lane & ~two_fewer) == '0));
  a_release_fewer : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || ((move_lane & ~one_fewer) == '0));
  a_run_one : assert property (@(posedge clk) disable iff (rst !== 1'b0) (run_lane_q & (run_lane_q - 1'b1)) == '0);
  a_release_allowed : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & ~move_lane_q & holds_any) != '0));

  // A lane that is not spare takes only the watched connection, after a
  // repeated round, while the lanes have room for it, and never a lane that
  // holds three recent connections or was sent a beat in four cycles
  a_fit_flow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || ((move_lane & ~spare) == '0) || (fit_match && head_flow == fit_flow_q));
  a_fit_repeat : assert property (@(posedge clk) disable iff (rst !== 1'b0) !fit_hold || (fit_state_q == FIT_HELD));
  a_fit_busy : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fit_match && migrate_set && !busy_room_q && (move_lane & ~spare) != '0));
  a_fit_three : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fit_match && migrate_set && (move_lane & ~spare & ~below_three) != '0));
  a_fit_recent : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fit_match && migrate_set && (move_lane & ~spare & sent_recent) != '0));

  // A lane sent a beat during the watch is dropped from it
  a_fit_watch : assert property (@(posedge clk) disable iff (rst !== 1'b0) (fit_state_q == FIT_WAIT && !fit_start) |=> ((fit_lane_q & $past(target)) == '0));
  a_fit_count : assert property (@(posedge clk) disable iff (rst !== 1'b0) (fit_state_q != FIT_IDLE) |-> (fit_count_q < 6'(FIT_HOLD)));

  // The watched connection's beat is held one cycle at most
  a_fit_hold : assert property (@(posedge clk) disable iff (rst !== 1'b0) !fit_hold || (target == '0));
  a_fit_once : assert property (@(posedge clk) disable iff (rst !== 1'b0) fit_hold |=> !fit_hold);

endmodule
