// =============================================================================
// talc_pairing_arbiter.sv : round-robin lane arbiter
// =============================================================================

module talc_pairing_arbiter #(
  parameter int WIDTH = 6,
  parameter int INDEX = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic             any,
  output logic [INDEX-1:0] index
);

  logic [INDEX-1:0] pointer;

  // ---------------------------------------------------------------------------
  // First request at or after the pointer
  // ---------------------------------------------------------------------------
  always_comb begin
    any   = 1'b0;
    index = pointer;
    for (int k = 0; k < WIDTH; k++) begin
      logic [INDEX:0] position;
      position = {1'b0, pointer} + (INDEX+1)'(k);
      if (position >= (INDEX+1)'(WIDTH)) begin
        position = position - (INDEX+1)'(WIDTH);
      end
      if (!any && request[position[INDEX-1:0]]) begin
        any   = 1'b1;
        index = position[INDEX-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer moves past the lane served
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (advance && any) begin
      pointer <= (int'(index) == WIDTH - 1) ? '0 : index + 1'b1;
    end
  end

endmodule
