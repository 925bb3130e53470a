// =============================================================================
// talc_export.sv : record export FIFO
// =============================================================================

module talc_export (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        lost,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  localparam int CAPACITY = 512;
  localparam int OUTPUT   = 4;

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  logic gclk;
  logic active;

  talc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | port_rst | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Input register and occupancy
  // ===========================================================================
  logic        in_valid;
  logic [63:0] in_data;
  logic [9:0]  held;
  logic        take;
  logic        take_q;
  logic        full;
  logic        accept;

  assign take = out_valid && out_ready;

  // held counts records from acceptance until they leave at the port, and
  // take_q corrects it for a record that left in the previous cycle
  assign full   = held == 10'(CAPACITY) && !take_q;
  assign accept = in_valid && !full;

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_valid <= 1'b0;
      take_q   <= 1'b0;
      lost     <= 1'b0;
      held     <= '0;
    end else begin
      in_valid <= push;
      take_q   <= take;
      lost     <= in_valid && full;
      held     <= held + 10'(accept) - 10'(take_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      in_data <= push_data;
    end
  end

  // ===========================================================================
  // Macro FIFO
  // ===========================================================================
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;
  logic        read_issue;
  logic        read_q;
  logic        read_bank_q;
  logic        capture_valid;
  logic        capture_bank;
  logic [63:0] capture [2];
  logic [2:0]  out_count;
  logic [2:0]  out_pending;

  // a read waits for a free output entry and yields its bank to a write
  assign out_pending = out_count + 3'(read_q) + 3'(capture_valid);
  assign read_issue  = stored != 10'd0 && out_pending < 3'(OUTPUT)
                    && !(accept && write_pointer[0] == read_pointer[0]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_q        <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored        <= stored + 10'(accept) - 10'(read_issue);
      read_q        <= read_issue;
      capture_valid <= read_q;
    end
  end

  always_ff @(posedge gclk) begin
    read_bank_q  <= read_pointer[0];
    capture_bank <= read_bank_q;
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic [63:0] rdata;

    assign write_here = accept && write_pointer[0] == 1'(i);
    assign read_here  = read_issue && read_pointer[0] == 1'(i);

    talc_sram_256x64 u_sram (
      .clk   (gclk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_pointer[8:1] : read_pointer[8:1]),
      .wdata (in_data),
      .rdata (rdata)
    );

    // read data straight into a register, every cycle
    always_ff @(posedge gclk) begin
      capture[i] <= rdata;
    end
  end

  // ===========================================================================
  // Output queue
  // ===========================================================================
  // Entry 0 drives the port. out_ready only shifts the queue, so it reaches
  // registers and no output. Entry 0 takes the port reset, so out_valid
  // falls one edge before the rest of the export is reset.
  logic              entry_valid [OUTPUT];
  logic [63:0]       entry_data  [OUTPUT];
  logic [OUTPUT-1:0] shifted_valid;
  logic [63:0]       incoming;

  assign incoming = capture[capture_bank];

  always_comb begin
    for (int i = 0; i < OUTPUT; i++) begin
      if (take) begin
        shifted_valid[i] = (i < OUTPUT - 1) ? entry_valid[(i + 1) % OUTPUT] : 1'b0;
      end else begin
        shifted_valid[i] = entry_valid[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < OUTPUT; i++) begin
      logic insert;
      insert = capture_valid && !shifted_valid[i] && (i == 0 || shifted_valid[(i + OUTPUT - 1) % OUTPUT]);
      if (i == 0 ? port_rst : rst) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= shifted_valid[i] || insert;
      end
      if (insert) begin
        entry_data[i] <= incoming;
      end else if (take && i < OUTPUT - 1) begin
        entry_data[i] <= entry_data[(i + 1) % OUTPUT];
      end
    end
  end

  always_comb begin
    out_count = '0;
    for (int i = 0; i < OUTPUT; i++) begin
      out_count = out_count + 3'(entry_valid[i]);
    end
  end

  assign out_valid = entry_valid[0];
  assign out_data  = entry_data[0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture_valid && shifted_valid[OUTPUT-1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) held <= 10'(CAPACITY));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(stored == 10'd0 && read_issue));

  // ===========================================================================
  // Activity
  // ===========================================================================
  assign active = push || in_valid || held != 10'd0 || take_q || lost;

endmodule
