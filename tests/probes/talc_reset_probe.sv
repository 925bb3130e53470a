// =============================================================================
// talc_reset_probe.sv : no stream transfer while the core is in reset
// =============================================================================

module talc_reset_probe (
  input logic clk,
  input logic rst_n,
  input logic rst,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready
);

  localparam int REPORT_LIMIT = 10;

  int   edges_checked;
  int   resets_seen;
  int   violations;
  int   beats_first_edge;
  int   records_first_edge;
  logic rst_q;
  logic rst_n_q;

  initial begin
    edges_checked      = 0;
    resets_seen        = 0;
    violations         = 0;
    beats_first_edge   = 0;
    records_first_edge = 0;
    rst_q              = 1'b0;
    rst_n_q            = 1'b1;
  end

  // Every value is read at the rising edge, before the edge updates it
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      edges_checked = edges_checked + 1;
      if (rst_q !== 1'b1) resets_seen = resets_seen + 1;
      if (in_valid === 1'b1 && in_ready !== 1'b0) begin
        violations = violations + 1;
        if (violations <= REPORT_LIMIT)
          $error("RESET PROBE %0t: beat accepted at a clk edge in core reset (in_ready %b), section '%s'",
                 $realtime, in_ready, $root.talc_hpe_tb.section);
      end
      if (out_valid !== 1'b0 && out_ready === 1'b1) begin
        violations = violations + 1;
        if (violations <= REPORT_LIMIT)
          $error("RESET PROBE %0t: record taken at a clk edge in core reset (out_valid %b), section '%s'",
                 $realtime, out_valid, $root.talc_hpe_tb.section);
      end
    end

    // first edge after a fall of rst_n
    if (rst_n === 1'b0 && rst_n_q === 1'b1) begin
      if (in_valid === 1'b1 && in_ready === 1'b1) beats_first_edge = beats_first_edge + 1;
      if (out_valid === 1'b1 && out_ready === 1'b1) records_first_edge = records_first_edge + 1;
    end

    rst_q   = rst;
    rst_n_q = rst_n;
  end

  final begin
    $display("RESET PROBE: %0d core resets, %0d clk edges in reset checked, %0d transfers in reset, first edge after rst_n fell: %0d beats, %0d records",
             resets_seen, edges_checked, violations, beats_first_edge, records_first_edge);
    if (resets_seen == 0)
      $error("RESET PROBE: no core reset seen");
  end

endmodule

bind talc_hpe talc_reset_probe u_reset_probe (.*);
