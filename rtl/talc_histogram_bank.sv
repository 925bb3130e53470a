// =============================================================================
// talc_histogram_bank.sv : open word and miss control of one bank
// =============================================================================

module talc_histogram_bank (
  input  logic         clk,
  input  logic         rst,

  // clearing sweep
  input  logic         sweeping,
  input  logic [7:0]   sweep_addr,

  // item in dispatch
  input  logic         select,
  input  logic         host,
  input  logic [7:0]   addr,
  input  logic [1:0]   lane,
  output logic         stall,

  // host operation
  input  logic         host_write,
  input  logic [31:0]  host_wdata,
  input  logic [1:0]   host_lane,
  output logic         host_done,
  output logic [31:0]  host_value,

  // macro
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,

  output logic         busy
);

  // ===========================================================================
  // State
  // ===========================================================================
  logic         tag_valid;
  logic [7:0]   tag;
  logic         reading;
  logic         merging;
  logic         evict_valid;
  logic [7:0]   evict_addr;
  logic         host_fill;
  logic [1:0]   pending [4];
  logic [127:0] open_word;
  logic [127:0] fill_word;

  // ===========================================================================
  // Dispatch decision
  // ===========================================================================
  logic hit;
  logic record_hit;
  logic host_hit;
  logic miss;

  assign hit = tag_valid && tag == addr;

  // A miss may start while the previous fill merges, because the word being
  // merged is written back from open_word in the cycle after.
  always_comb begin
    stall      = 1'b0;
    record_hit = 1'b0;
    host_hit   = 1'b0;
    miss       = 1'b0;
    if (select) begin
      if (reading) begin
        stall      = !hit || host;
        record_hit = hit && !host;
      end else if (merging && hit) begin
        stall      = host;
        record_hit = !host;
      end else if (hit) begin
        record_hit = !host;
        host_hit   = host;
      end else begin
        miss = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Macro port
  // ===========================================================================
  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = addr;
    sram_wdata = open_word;
    if (sweeping) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = sweep_addr;
      sram_wdata = '0;
    end else if (reading) begin
      sram_ce   = evict_valid;
      sram_we   = 1'b1;
      sram_addr = evict_addr;
    end else if (miss) begin
      sram_ce = 1'b1;
    end
  end

  // read data straight into a register, every cycle
  always_ff @(posedge clk) begin
    fill_word <= sram_rdata;
  end

  // ===========================================================================
  // Counter update
  // ===========================================================================
  logic [127:0] next_word;
  logic         word_load;

  always_comb begin
    next_word = open_word;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] base_value;
      logic [1:0]  add;
      logic [32:0] sum;
      if (merging) begin
        base_value = (host_fill && host_write && host_lane == 2'(k)) ? host_wdata : fill_word[k*32 +: 32];
        add        = pending[k];
      end else begin
        base_value = (host_hit && host_write && lane == 2'(k)) ? host_wdata : open_word[k*32 +: 32];
        add        = 2'd0;
      end
      if (record_hit && lane == 2'(k)) begin
        add = add + 2'd1;
      end
      sum = {1'b0, base_value} + {31'd0, add};
      next_word[k*32 +: 32] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

  // open_word stays frozen while it is written back (reading)
  assign word_load = merging || (!reading && (record_hit || (host_hit && host_write)));

  always_ff @(posedge clk) begin
    if (word_load) begin
      open_word <= next_word;
    end
  end

  // ===========================================================================
  // Miss control
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid   <= 1'b0;
      reading     <= 1'b0;
      merging     <= 1'b0;
      evict_valid <= 1'b0;
      host_fill   <= 1'b0;
    end else begin
      reading <= miss;
      merging <= reading;
      if (miss) begin
        tag_valid   <= 1'b1;
        evict_valid <= tag_valid;
        host_fill   <= host;
      end else if (merging) begin
        host_fill <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      tag        <= addr;
      evict_addr <= tag;
    end
    for (int k = 0; k < 4; k++) begin
      if (miss) begin
        pending[k] <= (!host && lane == 2'(k)) ? 2'd1 : 2'd0;
      end else if (record_hit && reading && lane == 2'(k)) begin
        pending[k] <= pending[k] + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Host result
  // ===========================================================================
  always_comb begin
    host_done  = 1'b0;
    host_value = open_word[lane*32 +: 32];
    if (merging && host_fill) begin
      host_done  = 1'b1;
      host_value = fill_word[host_lane*32 +: 32];
    end else if (host_hit) begin
      host_done = 1'b1;
    end
  end

  assign busy = reading || merging;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweeping && select));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(reading && miss));

endmodule
