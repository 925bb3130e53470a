// =============================================================================
// talc_ahb.sv : AHB-Lite registers and clock crossing
// =============================================================================

module talc_ahb #(
  parameter int LANES = 6
) (
  input  logic             hclk,
  input  logic             hrst,
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             core_ready,

  // AHB-Lite slave
  input  logic             hsel,
  input  logic [15:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,

  // configuration and status
  output logic [3:0]       base,
  input  logic             cnt_beats,
  input  logic             cnt_records,
  input  logic             cnt_lost,
  input  logic [LANES-1:0] cnt_dropped,
  input  logic [LANES-1:0] cnt_skipped,
  input  logic [LANES-1:0] cnt_unpaired,
  input  logic [LANES-1:0] cnt_errors,

  // histogram counters
  output logic             host_req,
  output logic             host_write,
  output logic [11:0]      host_index,
  output logic [31:0]      host_wdata,
  input  logic             host_ack,
  input  logic [31:0]      host_rdata
);

  // ===========================================================================
  // Crossing signals
  // ===========================================================================
  logic        request;
  logic        request_sync;
  logic        cross_write;
  logic [14:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        ack;
  logic        ack_sync;
  logic [31:0] core_rdata;
  logic        ready_sync;

  // synchronisers run on the free clocks
  talc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  talc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  talc_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // ===========================================================================
  // Fabric side
  // ===========================================================================
  logic fabric_clk;
  logic fabric_active;

  talc_clock_gate u_fabric_gate (
    .clk         (hclk),
    .enable      (fabric_active | hrst),
    .test_enable (scan_en),
    .gclk        (fabric_clk)
  );

  talc_ahb_fabric #(.LANES(LANES)) u_fabric (
    .hclk        (fabric_clk),
    .hrst        (hrst),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .request     (request),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .ack_sync    (ack_sync),
    .core_rdata  (core_rdata),
    .ready_sync  (ready_sync),
    .active      (fabric_active)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================
  logic core_clk;
  logic core_active;

  talc_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_active | rst),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

  talc_ahb_core #(.LANES(LANES)) u_core (
    .clk          (core_clk),
    .rst          (rst),
    .core_ready   (core_ready),
    .request_sync (request_sync),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .ack          (ack),
    .rdata        (core_rdata),
    .base         (base),
    .cnt_beats    (cnt_beats),
    .cnt_records  (cnt_records),
    .cnt_lost     (cnt_lost),
    .cnt_dropped  (cnt_dropped),
    .cnt_skipped  (cnt_skipped),
    .cnt_unpaired (cnt_unpaired),
    .cnt_errors   (cnt_errors),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_index   (host_index),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .active       (core_active)
  );

endmodule
