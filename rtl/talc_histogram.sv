// =============================================================================
// talc_histogram.sv : latency histogram by template bucket
// =============================================================================

module talc_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [7:0]  rec_bucket,
  input  logic [31:0] rec_latency,
  input  logic [3:0]  base,
  output logic        sweep_done,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_index,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  logic gclk;
  logic active;

  talc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Clearing sweep
  // ===========================================================================
  logic [7:0] sweep_addr;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 1'b1;
      sweep_done <= sweep_addr == 8'hFF;
    end
  end

  // ===========================================================================
  // Host slot
  // ===========================================================================
  // A host item enters the input queue every 8 cycles at most, behind the
  // record accepted in the same cycle, so it is ordered after every record
  // accepted before it and never takes a record's place.
  logic [2:0] slot;
  logic       slot_due;
  logic       host_busy;
  logic       reserve;
  logic       reserve_next;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // ===========================================================================
  // Input queue
  // ===========================================================================
  logic        queue_host   [4];
  logic [7:0]  queue_bucket [4];
  logic [31:0] queue_latency[4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_room;
  logic        push;
  logic        pop;
  logic [1:0]  host_write_at;

  assign push          = rec_valid && rec_ready;
  assign host_write_at = queue_write + 2'(push);

  always_ff @(posedge gclk) begin
    if (push) begin
      queue_bucket[queue_write]  <= rec_bucket;
      queue_latency[queue_write] <= rec_latency;
    end
    for (int i = 0; i < 4; i++) begin
      if (push && queue_write == 2'(i)) begin
        queue_host[i] <= 1'b0;
      end else if (reserve && host_write_at == 2'(i)) begin
        queue_host[i] <= 1'b1;
      end
    end
  end

  assign queue_count_next = queue_count + 3'(push) + 3'(reserve) - 3'(pop);

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(push) + 2'(reserve);
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // rec_ready and reserve each promise room for a record and a host item
  assign queue_room   = sweep_done && queue_count_next <= 3'd2;
  assign reserve_next = (slot_due || slot == 3'd7) && host_req && !host_busy && !host_ack && queue_room;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rec_ready <= 1'b0;
      reserve   <= 1'b0;
      slot_due  <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      rec_ready <= queue_room;
      reserve   <= reserve_next;
      if (reserve_next) begin
        slot_due <= 1'b0;
      end else if (slot == 3'd7 && host_req && !host_busy && !host_ack) begin
        slot_due <= 1'b1;
      end
      if (reserve) begin
        host_busy <= 1'b1;
      end else if (host_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Bin and bank (s1)
  // ===========================================================================
  logic       head_host;
  logic [7:0] head_bucket;
  logic [3:0] head_bin;
  logic [7:0] s1_bucket;
  logic [3:0] s1_bin;
  logic       s1_valid;
  logic       s1_host;
  logic [1:0] s1_bank;
  logic [7:0] s1_addr;
  logic [1:0] s1_lane;
  logic       stall;
  logic [3:0] bank_full;

  talc_histogram_bin u_bin (
    .latency (queue_latency[queue_read]),
    .base    (base),
    .bin     (head_bin)
  );

  assign head_host   = queue_host[queue_read];
  assign head_bucket = queue_bucket[queue_read];

  assign s1_bank = s1_bucket[1:0] ^ s1_bin[1:0];
  assign s1_addr = {s1_bucket[7:2], s1_bin[3:2]};
  assign s1_lane = s1_bucket[1:0];

  assign stall = bank_full[s1_bank];
  assign pop   = queue_count != 3'd0 && (!s1_valid || !stall);

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (!s1_valid || !stall) begin
      s1_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      s1_host   <= head_host;
      s1_bucket <= head_host ? host_index[11:4] : head_bucket;
      s1_bin    <= head_host ? host_index[3:0] : head_bin;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================
  logic [3:0]  bank_done;
  logic [31:0] bank_value [4];
  logic [3:0]  bank_busy;

  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic [127:0] rdata;

    talc_histogram_bank u_control (
      .clk        (gclk),
      .rst        (rst),
      .sweeping   (!sweep_done),
      .sweep_addr (sweep_addr),
      .offer      (s1_valid && !stall && s1_bank == 2'(i)),
      .offer_host (s1_host),
      .offer_addr (s1_addr),
      .offer_lane (s1_lane),
      .full       (bank_full[i]),
      .host_write (host_write),
      .host_wdata (host_wdata),
      .host_lane  (host_index[5:4]),
      .host_done  (bank_done[i]),
      .host_value (bank_value[i]),
      .sram_ce    (ce),
      .sram_we    (we),
      .sram_addr  (addr),
      .sram_wdata (wdata),
      .sram_rdata (rdata),
      .busy       (bank_busy[i])
    );

    talc_sram_256x128 u_sram (
      .clk   (gclk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );
  end

  // ===========================================================================
  // Host answer
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (rst) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= |bank_done;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (bank_done[i]) begin
        host_rdata <= bank_value[i];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count + 3'(push) + 3'(reserve) <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (bank_done & (bank_done - 4'd1)) == 4'd0);

  // ===========================================================================
  // Activity
  // ===========================================================================
  // the clock also runs until rec_ready has risen after a stall
  assign active = rec_valid || !rec_ready || !sweep_done || queue_count != 3'd0 || s1_valid
               || (|bank_busy) || host_req || host_busy || host_ack || reserve;

endmodule
