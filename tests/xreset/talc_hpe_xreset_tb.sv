// =============================================================================
// talc_hpe_xreset_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module talc_hpe_xreset_tb;

  // Clocks
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.43475 clk  = ~clk;
  always #1.25    hclk = ~hclk;

  // Inputs: controls known, data left unknown
  logic         rst_n;
  logic         hresetn;
  logic         in_valid   = 1'b0;
  logic [255:0] in_data    = 'x;
  logic [5:0]   in_bytes   = 'x;
  logic [9:0]   in_flow    = 'x;
  logic         in_dir     = 1'bx;
  logic         in_open    = 1'bx;
  logic         in_fin     = 1'bx;
  logic [47:0]  in_time    = 'x;
  logic         out_ready  = 1'b1;
  logic         hsel       = 1'b0;
  logic [15:0]  haddr      = 'x;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'bx;
  logic [2:0]   hsize      = 'x;
  logic [31:0]  hwdata     = 'x;
  logic         hready     = 1'b1;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = 'x;

  // Outputs
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  talc_hpe dut (.*);

  // Control outputs
  function automatic bit controls_known(input bit core, input bit fabric);
    bit known = 1'b1;
    if (core && ($isunknown(in_ready) || $isunknown(out_valid)))
      known = 1'b0;
    if (fabric && ($isunknown(hreadyout) || $isunknown(hresp)))
      known = 1'b0;
    if ($isunknown(scan_out))
      known = 1'b0;
    return known;
  endfunction

  int failures = 0;

  task automatic expect_known(input string phase, input bit core, input bit fabric);
    if (!controls_known(core, fabric)) begin
      $display("XRESET FAIL %s: in_ready=%b out_valid=%b hreadyout=%b hresp=%b scan_out=%h",
               phase, in_ready, out_valid, hreadyout, hresp, scan_out);
      failures++;
    end else begin
      $display("XRESET ok   %s", phase);
    end
  endtask

  // Minimum reset lengths of the specification, section 11.1
  localparam int CORE_RESET_CYCLES   = 12;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int SYNC_CYCLES         = 3;

  initial begin
    // Both resets together from an unknown register state
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    join
    expect_known("both resets asserted", 1'b1, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (SYNC_CYCLES) @(posedge hclk);
    expect_known("both resets released", 1'b1, 1'b1);

    // Core reset alone, at its minimum length
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk);
    expect_known("core reset alone", 1'b1, 1'b1);

    // Fabric reset alone, at its minimum length
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (SYNC_CYCLES) @(posedge hclk);
    expect_known("fabric reset alone", 1'b1, 1'b1);

    // Through the clearing sweep
    repeat (300) @(posedge clk);
    expect_known("after clearing sweep", 1'b1, 1'b1);

    if (failures == 0)
      $display("XRESET PASS");
    else
      $error("XRESET FAIL: %0d phases with unknown control outputs", failures);
    $finish;
  end

endmodule
