// =============================================================================
// talc_histogram_bank.sv : open word and miss control of one bank
// =============================================================================

module talc_histogram_bank (
  input  logic         clk,
  input  logic         rst,

  // clearing sweep
  input  logic         sweeping,
  input  logic [7:0]   sweep_addr,

  // item from dispatch
  input  logic         offer,
  input  logic         offer_host,
  input  logic [7:0]   offer_addr,
  input  logic [1:0]   offer_lane,
  output logic         full,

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
  // Bank queue
  // ===========================================================================
  // Items wait here for their own bank, so a miss holds back only this bank.
  // An offer goes straight to the head when the queue is empty.
  localparam int DEPTH = 3;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic             queue_host [DEPTH];
  logic [7:0]       queue_addr [DEPTH];
  logic [1:0]       queue_lane [DEPTH];
  logic [COUNT-1:0] queue_count;
  logic             select;
  logic             host;
  logic [7:0]       addr;
  logic [1:0]       lane;
  logic             stall;
  logic             take;
  logic             enqueue;
  logic             remove;
  logic [COUNT-1:0] remove_at;

  assign full   = queue_count == COUNT'(DEPTH);
  assign select = queue_count != '0 || offer;
  assign host   = queue_count != '0 ? queue_host[0] : offer_host;
  assign addr   = queue_count != '0 ? queue_addr[0] : offer_addr;
  assign lane   = queue_count != '0 ? queue_lane[0] : offer_lane;

  // Records behind the head
  // While the head waits for the write-back of a fill, the oldest record of
  // the word being filled goes ahead of it and joins the pending updates, so
  // two words met in turn still take one item a cycle. A record never passes
  // a host item, which keeps the readout order of records and counter access.
  logic       ahead;
  logic       ahead_offer;
  logic [1:0] ahead_lane;

  always_comb begin
    logic blocked;
    blocked     = queue_count == '0 || queue_host[0];
    ahead       = 1'b0;
    ahead_offer = 1'b0;
    ahead_lane  = offer_lane;
    remove_at   = '0;
    for (int i = 1; i < DEPTH; i++) begin
      if (COUNT'(i) < queue_count && !blocked && !ahead) begin
        if (queue_host[i]) begin
          blocked = 1'b1;
        end else if (queue_addr[i] == tag) begin
          ahead      = 1'b1;
          ahead_lane = queue_lane[i];
          remove_at  = COUNT'(i);
        end
      end
    end
    if (offer && !offer_host && offer_addr == tag && !blocked && !ahead) begin
      ahead       = 1'b1;
      ahead_offer = 1'b1;
    end
    if (!(reading && stall)) begin
      ahead       = 1'b0;
      ahead_offer = 1'b0;
      remove_at   = '0;
    end
  end

  assign take    = select && !stall;
  assign enqueue = offer && (queue_count != '0 || stall) && !ahead_offer;
  assign remove  = (queue_count != '0 && take) || (ahead && !ahead_offer);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT'(enqueue) - COUNT'(remove);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enqueue && queue_count - COUNT'(remove) == COUNT'(i)) begin
        queue_host[i] <= offer_host;
        queue_addr[i] <= offer_addr;
        queue_lane[i] <= offer_lane;
      end else if (remove && COUNT'(i) >= remove_at && i < DEPTH - 1) begin
        queue_host[i] <= queue_host[i+1];
        queue_addr[i] <= queue_addr[i+1];
        queue_lane[i] <= queue_lane[i+1];
      end
    end
  end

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
      end else if (reading && ((record_hit && lane == 2'(k)) || (ahead && ahead_lane == 2'(k)))) begin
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

  assign busy = reading || merging || queue_count != '0;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweeping && select));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(reading && miss));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(offer && full));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= COUNT'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ahead && (take || !reading || !tag_valid)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) remove_at == '0 || (ahead && remove_at < queue_count));

endmodule
