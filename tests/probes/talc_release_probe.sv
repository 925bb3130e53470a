// =============================================================================
// talc_release_probe.sv : clk edges from each core release to in_ready
// =============================================================================

module talc_release_probe (
  input logic clk,
  input logic rst_n,
  input logic rst_n_sync,
  input logic fs_sweep_done,
  input logic hg_sweep_done,
  input logic core_ready,
  input logic in_ready
);

  // Edges are counted at the rising edge of clk, where rst_n, which the
  // bench moves at falling edges, is stable. Each signal is sampled before
  // that edge updates it, so it rose at the edge before the one that sees it.
  logic released;
  int   edges;
  int   sync_edge;
  int   flow_edge;
  int   histogram_edge;
  int   ready_edge;

  always @(posedge clk) begin
    if (!rst_n) begin
      released       = 1'b1;
      edges          = 0;
      sync_edge      = -1;
      flow_edge      = -1;
      histogram_edge = -1;
      ready_edge     = -1;
    end else if (released) begin
      edges = edges + 1;
      if (sync_edge < 0 && rst_n_sync === 1'b1) sync_edge = edges - 1;
      if (flow_edge < 0 && fs_sweep_done === 1'b1) flow_edge = edges - 1;
      if (histogram_edge < 0 && hg_sweep_done === 1'b1) histogram_edge = edges - 1;
      if (ready_edge < 0 && core_ready === 1'b1) ready_edge = edges - 1;
      if (in_ready === 1'b1) begin
        $display("RELEASE PROBE %0t: in_ready up at edge %0d after rst_n rose (synchroniser %0d, flow sweep %0d, histogram sweep %0d, core ready %0d)",
                 $realtime, edges - 1, sync_edge, flow_edge, histogram_edge, ready_edge);
        released = 1'b0;
      end
    end
  end

endmodule

bind talc_hpe talc_release_probe u_release_probe (.*);
