// =============================================================================
// talc_lane_event_fifo.sv : four-entry lane event FIFO
// =============================================================================

module talc_lane_event_fifo #(
  parameter int WIDTH    = 81,
  parameter int FLOW_LSB = 70
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             full,
  output logic [3:0]       entry_valid,
  output logic [3:0][9:0]  entry_flow
);

  logic [WIDTH-1:0] mem [4];
  logic [1:0]       rd_ptr;
  logic [1:0]       wr_ptr;
  logic [2:0]       fill;
  logic [3:0]       used;
  logic             pop_now;
  logic [1:0]       rd_next;
  logic [2:0]       fill_next;
  logic [2:0]       stored_next;

  assign pop_now     = pop && out_valid;
  assign rd_next     = rd_ptr + {1'b0, pop_now};
  assign fill_next   = fill + {2'd0, push} - {2'd0, pop_now};
  assign stored_next = fill - {2'd0, pop_now};
  assign full        = (fill == 3'd4);

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  // The head register shows only entries written in an earlier cycle, so the
  // step output never reaches the head register in the cycle of its push.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr    <= 2'd0;
      wr_ptr    <= 2'd0;
      fill      <= 3'd0;
      used      <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= (stored_next != 3'd0);
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      rd_ptr <= rd_next;
      fill   <= fill_next;
      for (int i = 0; i < 4; i++) begin
        if (push && wr_ptr == 2'(i)) begin
          used[i] <= 1'b1;
        end else if (pop_now && rd_ptr == 2'(i)) begin
          used[i] <= 1'b0;
        end
      end
    end
  end

  // storage, qualified by used
  always_ff @(posedge clk) begin
    if (push) begin
      mem[wr_ptr] <= push_data;
    end
  end

  // head register, so the outputs come from flops
  always_ff @(posedge clk) begin
    out_data <= mem[rd_next];
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_flow[i] = mem[i][FLOW_LSB +: 10];
  end
  assign entry_valid = used;

  // the lane stalls before it could push into a full FIFO
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || !full);

endmodule
