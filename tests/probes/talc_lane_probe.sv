// =============================================================================
// talc_lane_probe.sv : lane idle with full contexts while asked back
// =============================================================================

module talc_lane_probe (
  input logic       clk,
  input logic       rst,
  input logic       lane_idle,
  input logic       ctx_full,
  input logic       release_valid,
  input logic       cur_valid,
  input logic [9:0] cur_flow,
  input logic [9:0] release_flow
);

  logic held;
  logic held_q;

  assign held = !rst && lane_idle && ctx_full && release_valid && cur_valid
             && cur_flow == release_flow;

  // The bench's section name names the case that reached the state
  always @(posedge clk) begin
    held_q <= held;
    if (held && !held_q)
      $display("LANE PROBE %m: idle with full contexts, asked for flow %03h, section '%s'",
               cur_flow, $root.talc_hpe_tb.section);
  end

endmodule

bind talc_lane talc_lane_probe u_probe (.*);
