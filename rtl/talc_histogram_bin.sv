// =============================================================================
// talc_histogram_bin.sv : latency to histogram bin
// =============================================================================

module talc_histogram_bin (
  input  logic [31:0] latency,
  input  logic [3:0]  base,
  output logic [3:0]  bin
);

  logic [4:0] top;
  logic [5:0] offset;

  // highest set bit, 0 for a latency of 0 or 1
  always_comb begin
    top = '0;
    for (int i = 1; i < 32; i++) begin
      if (latency[i]) begin
        top = 5'(i);
      end
    end
  end

  // bin = clamp(top - base, 0, 15)
  assign offset = {1'b0, top} - {2'b00, base};

  always_comb begin
    if (offset[5] || offset == 6'd0) begin
      bin = 4'd0;
    end else if (offset >= 6'd15) begin
      bin = 4'd15;
    end else begin
      bin = offset[3:0];
    end
  end

endmodule
