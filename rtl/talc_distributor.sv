// =============================================================================
// talc_distributor.sv : ingress register and lane binding
// =============================================================================

module talc_distributor #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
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
  input  logic [LANES-1:0]     beat_ready,
  output logic [LANES*256-1:0] beat_data,
  output logic [LANES*6-1:0]   beat_bytes,
  output logic [LANES*10-1:0]  beat_flow,
  output logic [LANES-1:0]     beat_dir,
  output logic [LANES-1:0]     beat_open,
  output logic [LANES-1:0]     beat_fin,
  output logic [LANES*48-1:0]  beat_time,

  // what each lane holds
  input  logic [LANES*2-1:0]   hold_valid,
  input  logic [LANES*20-1:0]  hold_flow,
  input  logic [LANES*2-1:0]   beat_count,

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
      in_ready_q  <= 1'b0;
      cnt_beats   <= 1'b0;
    end else begin
      if (push) begin
        skid_wr_ptr <= !skid_wr_ptr;
      end
      if (pop) begin
        skid_rd_ptr <= !skid_rd_ptr;
      end
      skid_count <= skid_count_next;
      in_ready_q <= core_ready && (skid_count_next != 2'd2) && !head_wait;
      cnt_beats  <= push;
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
  logic [9:0]       sent_flow_q;

  logic [LANES-1:0] holds_head;
  logic [LANES-1:0] holds_other;
  logic [LANES-1:0] holds_any;
  logic [LANES-1:0] slot_free;
  logic [LANES-1:0] has_beat;
  logic [LANES-1:0] has_room;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_state
    logic       valid0;
    logic       valid1;
    logic [9:0] flow0;
    logic [9:0] flow1;
    logic [1:0] count;
    logic       match0;
    logic       match1;
    logic       match_sent;
    logic       sent_new;
    logic [1:0] held;

    assign valid0 = hold_valid[2*i];
    assign valid1 = hold_valid[2*i+1];
    assign flow0  = hold_flow[20*i +: 10];
    assign flow1  = hold_flow[20*i+10 +: 10];
    assign count  = beat_count[2*i +: 2];

    assign match0     = valid0 && (flow0 == head_flow);
    assign match1     = valid1 && (flow1 == head_flow);
    assign match_sent = sent_q[i] && (sent_flow_q == head_flow);

    assign holds_head[i]  = match0 || match1 || match_sent;
    assign holds_other[i] = (valid0 && !match0) || (valid1 && !match1) || (sent_q[i] && !match_sent);
    assign holds_any[i]   = valid0 || valid1 || sent_q[i];

    // Connections held once the beat in flight lands
    assign sent_new = sent_q[i] && !(valid0 && (flow0 == sent_flow_q)) && !(valid1 && (flow1 == sent_flow_q));
    assign held     = 2'(valid0) + 2'(valid1) + 2'(sent_new);

    // A beat in flight takes one of the two slots. A lane may refuse beats
    // while it fetches, so nothing follows a beat of a new connection until
    // the lane's own registers show it.
    assign slot_free[i] = beat_ready[i] && !sent_new && ((count == 2'd0) || ((count == 2'd1) && !sent_q[i]));
    assign has_beat[i]  = (count != 2'd0) || sent_q[i];
    assign has_room[i]  = slot_free[i] && (held < 2'd2);
  end

  // Rules 1 and 2, a lane that also holds another connection is never taken
  logic             bound;
  logic [LANES-1:0] bound_lane;

  assign bound      = |holds_head;
  assign bound_lane = holds_head & ~holds_other & slot_free;

  // Rule 3, three classes in order, lowest number first in each
  logic [LANES-1:0] class_empty;
  logic [LANES-1:0] class_idle;
  logic [LANES-1:0] class_busy;
  logic [LANES-1:0] pick_empty;
  logic [LANES-1:0] pick_idle;
  logic [LANES-1:0] pick_busy;
  logic [LANES-1:0] free_lane;

  assign class_empty = has_room & ~holds_any;
  assign class_idle  = has_room & holds_any & ~has_beat;
  assign class_busy  = has_room & has_beat;

  assign pick_empty = class_empty & (~class_empty + 1'b1);
  assign pick_idle  = class_idle & (~class_idle + 1'b1);
  assign pick_busy  = class_busy & (~class_busy + 1'b1);

  always_comb begin
    if (class_empty != '0) begin
      free_lane = pick_empty;
    end else if (class_idle != '0) begin
      free_lane = pick_idle;
    end else begin
      free_lane = pick_busy;
    end
  end

  logic [LANES-1:0] target;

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
      sent_q <= '0;
    end else begin
      sent_q <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sent_flow_q <= head_flow;
    end
  end

  // ===========================================================================
  // Lane copies
  // ===========================================================================

  // Each lane has its own copy so that the placer can put it beside the lane.
  // The copy loads only on a beat for its lane, which also keeps synthesis
  // from merging the copies.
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
      beat_valid <= target;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // One lane at most holds a connection
  a_one_holder : assert property (@(posedge clk) disable iff (rst) !head_valid || ((holds_head & (holds_head - 1'b1)) == '0));

  // One beat a cycle, and only into a lane with room
  a_one_beat : assert property (@(posedge clk) disable iff (rst) (beat_valid & (beat_valid - 1'b1)) == '0);
  a_lane_ready : assert property (@(posedge clk) disable iff (rst) (beat_valid & ~beat_ready) == '0);

endmodule
