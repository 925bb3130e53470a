// =============================================================================
// talc_core_reset.sv : core reset synchroniser with registered assertion
// =============================================================================

module talc_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_rst,
  output logic core_rst
);

  logic sync_q1;
  logic sync_q2;
  logic assert_q1;
  logic assert_q2;
  logic core_q;

  // Release stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // sync_q2 falls at any time, so its assertion is synchronised by two more
  // flops. The logic then only ever sees the reset from a register: the ports
  // close one edge before the core takes the reset.
  always_ff @(posedge clk) begin
    assert_q1 <= !sync_q2;
    assert_q2 <= assert_q1;
    core_q    <= assert_q2;
  end

  assign port_rst = assert_q2;
  assign core_rst = core_q;

endmodule
