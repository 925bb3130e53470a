// =============================================================================
// talc_hpe.sv : HTTP/1.1 transaction pairing engine top
// =============================================================================

module talc_hpe #(
  parameter int LANES = 5
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic [9:0]   in_flow,
  input  logic         in_dir,
  input  logic         in_open,
  input  logic         in_fin,
  input  logic [47:0]  in_time,

  // record stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  // fabric clock and reset
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOTS = 2;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic port_rst;
  logic rst;
  logic hresetn_sync;
  logic hrst;

  // Ports close one clk edge before the core registers take the reset
  talc_core_reset u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .port_rst (port_rst),
    .core_rst (rst)
  );

  talc_reset_sync u_hrst_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hresetn_sync)
  );

  assign hrst = !hresetn_sync;

  // Chains are stitched in the layout
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 16'd0;

  // ===========================================================================
  // Core ready
  // ===========================================================================

  logic fs_sweep_done;
  logic hg_sweep_done;
  logic core_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= fs_sweep_done && hg_sweep_done;
    end
  end

  // ===========================================================================
  // Distributor
  // ===========================================================================

  logic [LANES-1:0]     beat_valid;
  logic [LANES-1:0]     beat_new;
  logic [LANES-1:0]     beat_take;
  logic [LANES*256-1:0] beat_data;
  logic [LANES*6-1:0]   beat_bytes;
  logic [LANES*10-1:0]  beat_flow;
  logic [LANES-1:0]     beat_dir;
  logic [LANES-1:0]     beat_open;
  logic [LANES-1:0]     beat_fin;
  logic [LANES*48-1:0]  beat_time;
  logic [LANES*5-1:0]   hold_valid;
  logic [LANES*5-1:0]   hold_keep;
  logic [LANES*5-1:0]   hold_recent;
  logic [LANES*50-1:0]  hold_flow;
  logic [LANES*2-1:0]   beat_count;
  logic [LANES-1:0]     open_ready;
  logic [LANES-1:0]     queue_mixed;
  logic [LANES-1:0]     release_valid;
  logic [9:0]           release_flow;
  logic                 cnt_beats;

  talc_distributor #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_distributor (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_flow       (in_flow),
    .in_dir        (in_dir),
    .in_open       (in_open),
    .in_fin        (in_fin),
    .in_time       (in_time),
    .beat_valid    (beat_valid),
    .beat_new      (beat_new),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_flow     (beat_flow),
    .beat_dir      (beat_dir),
    .beat_open     (beat_open),
    .beat_fin      (beat_fin),
    .beat_time     (beat_time),
    .hold_valid    (hold_valid),
    .hold_keep     (hold_keep),
    .hold_recent   (hold_recent),
    .hold_flow     (hold_flow),
    .beat_count    (beat_count),
    .open_ready    (open_ready),
    .queue_mixed   (queue_mixed),
    .release_valid (release_valid),
    .release_flow  (release_flow),
    .cnt_beats     (cnt_beats)
  );

  // ===========================================================================
  // Parser lanes
  // ===========================================================================

  logic [LANES-1:0]     fetch_valid;
  logic [LANES*10-1:0]  fetch_flow;
  logic [LANES-1:0]     fetch_done;
  logic [127:0]         fetch_data;
  logic [LANES-1:0]     wb_valid;
  logic [LANES*10-1:0]  wb_flow;
  logic [LANES*128-1:0] wb_data;
  logic [LANES-1:0]     wb_ready;

  logic [LANES-1:0]     ev_valid;
  logic [LANES-1:0]     ev_ready;
  logic [LANES-1:0]     ev_response;
  logic [LANES*10-1:0]  ev_flow;
  logic [LANES*2-1:0]   ev_slot;
  logic [LANES*8-1:0]   ev_bucket;
  logic [LANES-1:0]     ev_head;
  logic [LANES*10-1:0]  ev_status;
  logic [LANES-1:0]     ev_drops;
  logic [LANES*48-1:0]  ev_time;

  logic [LANES-1:0]     cnt_dropped;
  logic [LANES-1:0]     cnt_skipped;
  logic [LANES-1:0]     cnt_unpaired;
  logic [LANES-1:0]     cnt_errors;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    talc_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid[i]),
      .beat_new      (beat_new[i]),
      .beat_take     (beat_take[i]),
      .beat_data     (beat_data[256*i +: 256]),
      .beat_bytes    (beat_bytes[6*i +: 6]),
      .beat_flow     (beat_flow[10*i +: 10]),
      .beat_dir      (beat_dir[i]),
      .beat_open     (beat_open[i]),
      .beat_fin      (beat_fin[i]),
      .beat_time     (beat_time[48*i +: 48]),
      .hold_valid    (hold_valid[5*i +: 5]),
      .hold_keep     (hold_keep[5*i +: 5]),
      .hold_recent   (hold_recent[5*i +: 5]),
      .hold_flow     (hold_flow[50*i +: 50]),
      .beat_count    (beat_count[2*i +: 2]),
      .open_ready    (open_ready[i]),
      .queue_mixed   (queue_mixed[i]),
      .release_valid (release_valid[i]),
      .release_flow  (release_flow),
      .fetch_valid   (fetch_valid[i]),
      .fetch_flow    (fetch_flow[10*i +: 10]),
      .fetch_done    (fetch_done[i]),
      .fetch_data    (fetch_data),
      .wb_valid      (wb_valid[i]),
      .wb_flow       (wb_flow[10*i +: 10]),
      .wb_data       (wb_data[128*i +: 128]),
      .wb_ready      (wb_ready[i]),
      .ev_valid      (ev_valid[i]),
      .ev_ready      (ev_ready[i]),
      .ev_response   (ev_response[i]),
      .ev_flow       (ev_flow[10*i +: 10]),
      .ev_slot       (ev_slot[2*i +: 2]),
      .ev_bucket     (ev_bucket[8*i +: 8]),
      .ev_head       (ev_head[i]),
      .ev_status     (ev_status[10*i +: 10]),
      .ev_drops      (ev_drops[i]),
      .ev_time       (ev_time[48*i +: 48]),
      .cnt_dropped   (cnt_dropped[i]),
      .cnt_skipped   (cnt_skipped[i]),
      .cnt_unpaired  (cnt_unpaired[i]),
      .cnt_errors    (cnt_errors[i])
    );
  end

  // ===========================================================================
  // Flow state store
  // ===========================================================================

  talc_flow_store #(
    .LANES (LANES)
  ) u_flow_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fetch_valid (fetch_valid),
    .fetch_flow  (fetch_flow),
    .fetch_done  (fetch_done),
    .fetch_data  (fetch_data),
    .wb_valid    (wb_valid),
    .wb_flow     (wb_flow),
    .wb_data     (wb_data),
    .wb_ready    (wb_ready),
    .sweep_done  (fs_sweep_done)
  );

  // ===========================================================================
  // Pairing
  // ===========================================================================

  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;

  talc_pairing #(
    .LANES (LANES)
  ) u_pairing (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_response (ev_response),
    .ev_flow     (ev_flow),
    .ev_slot     (ev_slot),
    .ev_bucket   (ev_bucket),
    .ev_head     (ev_head),
    .ev_status   (ev_status),
    .ev_drops    (ev_drops),
    .ev_time     (ev_time),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data)
  );

  // ===========================================================================
  // Histogram and export
  // ===========================================================================

  logic        rec_push;
  logic        rec_lost;
  logic [3:0]  base;
  logic        host_req;
  logic        host_write;
  logic [11:0] host_index;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  assign rec_push = rec_valid && rec_ready;

  talc_histogram u_histogram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_bucket  (rec_data[17:10]),
    .rec_latency (rec_data[59:28]),
    .base        (base),
    .sweep_done  (hg_sweep_done),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_index  (host_index),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

  talc_export u_export (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .push      (rec_push),
    .push_data (rec_data),
    .lost      (rec_lost),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ===========================================================================
  // AHB slave and registers
  // ===========================================================================

  talc_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk         (hclk),
    .hrst         (hrst),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .base         (base),
    .cnt_beats    (cnt_beats),
    .cnt_records  (rec_push),
    .cnt_lost     (rec_lost),
    .cnt_dropped  (cnt_dropped),
    .cnt_skipped  (cnt_skipped),
    .cnt_unpaired (cnt_unpaired),
    .cnt_errors   (cnt_errors),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_index   (host_index),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata)
  );

endmodule
