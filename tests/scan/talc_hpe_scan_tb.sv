// =============================================================================
// talc_hpe_scan_tb.sv : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module talc_hpe_scan_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // Each chain is filled and then flushed once, with a margin
  localparam int LONGEST = longest_chain();
  localparam int SHIFTS  = 2 * LONGEST + 64;
  localparam int MARGIN  = 64;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic         shift_clock = 1'b0;
  logic         rst_n       = 1'b1;
  logic         hresetn     = 1'b1;
  logic         scan_en     = 1'b1;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  talc_hpe dut (
    .clk       (shift_clock),
    .hclk      (shift_clock),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .in_valid  (1'b0),
    .in_data   (256'd0),
    .in_bytes  (6'd0),
    .in_flow   (10'd0),
    .in_dir    (1'b0),
    .in_open   (1'b0),
    .in_fin    (1'b0),
    .in_time   (48'd0),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b1),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // One xorshift stream a chain, so that swapped chains do not match
  logic [31:0] stream_state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] state = stream_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    stream_state[chain] = state;
    return state[0];
  endfunction

  logic sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // The resets are pulsed with the clock stopped, so that every chain holds
  // X until the first shift and the first known output shows its length.
  initial begin
    foreach (stream_state[chain])
      stream_state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));

    #(SHIFT_PERIOD);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(SHIFT_PERIOD);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    #(SHIFT_PERIOD);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = next_bit(chain);
        scan_in[chain]     = sent[chain][shift];
      end
      #(SHIFT_PERIOD / 4) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
      #(SHIFT_PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift] = scan_out[chain];
      #(SHIFT_PERIOD / 20);
    end

    check_chains();
    $finish;
  end

  initial begin
    #((SHIFTS + 10) * SHIFT_PERIOD);
    $error("SCAN SHIFT FAIL: timeout after %0t", $realtime);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // Shift n (from 0) leaves on scan_out the bit sent at shift n - length + 1
  function automatic bit stream_fits(int chain, int length, logic inverts);
    for (int shift = length - 1; shift < SHIFTS; shift++)
      if (seen[chain][shift] !== (sent[chain][shift - length + 1] ^ inverts))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failed   = 0;
    int flops    = 0;

    $display("chain  length  measured  first known  inverting  measured  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length          = CHAIN_LENGTH[chain];
      int   measured        = -1;
      logic measured_invert = 1'bx;
      int   first_known     = -1;
      int   unknown_after   = 0;
      bit   ok;

      for (int shift = 0; shift < SHIFTS && first_known < 0; shift++)
        if (!$isunknown(seen[chain][shift])) first_known = shift + 1;
      for (int shift = length - 1; shift < SHIFTS; shift++)
        if ($isunknown(seen[chain][shift])) unknown_after++;

      for (int candidate = 1; candidate <= SHIFTS - MARGIN && measured < 0; candidate++)
        for (int inverts = 0; inverts < 2 && measured < 0; inverts++)
          if (stream_fits(chain, candidate, inverts[0])) begin
            measured        = candidate;
            measured_invert = inverts[0];
          end

      ok = measured == length && measured_invert === CHAIN_INVERTS[chain]
           && first_known == length && unknown_after == 0;
      $display("%5d  %6d  %8d  %11d  %9d  %8s  %s", chain, length, measured, first_known,
               CHAIN_INVERTS[chain], measured < 0 ? "none" : $sformatf("%0d", measured_invert),
               ok ? "ok" : "FAIL");
      if (unknown_after > 0)
        $display("       scan_out[%0d] unknown at %0d shifts after the chain is full", chain, unknown_after);
      if (!ok) failed++;
      flops += length;
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, SHIFTS);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed, CHAINS);
  endtask

endmodule
