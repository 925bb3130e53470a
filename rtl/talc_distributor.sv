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

  // Pins go straight into the entry registers, whose enables come from flops
  for (genvar k = 0; k < 2; k++) begin : g_skid
    always_ff @(posedge clk) begin
      if (in_ready_q && (skid_wr_ptr == 1'(k))) begin
        skid_beat[k] <= {in_time, in_fin, in_open, in_dir, in_flow, in_bytes, in_data};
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

  assign head = skid_beat[skid_rd_ptr];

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

  assign move_lane   = spare & has_room & ~keeps_head & lighter;
  assign migrate_set = head_valid && !migrate_q && !pop && ((keeps_head & ~slot_free & queue_mixed) != '0)
                       && (move_lane != '0);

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
  assign class_spare = has_room & holds_any & spare & (migrate_q ? move_lane_q : '1);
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
    if (!head_valid) begin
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
  // holds no connection or is spare, and then only to one that allowed the move
  a_release_moves : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & release_lane_q) != '0));
  a_release_spare : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & ~spare & holds_any) != '0));
  // A move is asked only of a spare lane with two recent connections fewer,
  // or one fewer for the fourth beat in a row to the full lane
  a_release_lighter : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || ((move_lane & ~(spare & lighter)) == '0));
  a_release_run : assert property (@(posedge clk) disable iff (rst !== 1'b0) !migrate_set || head_run || ((move_lane & ~two_fewer) == '0));
  a_run_one : assert property (@(posedge clk) disable iff (rst !== 1'b0) (run_lane_q & (run_lane_q - 1'b1)) == '0);
  a_release_allowed : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(migrate_q && (target & ~move_lane_q & holds_any) != '0));

endmodule
