// =============================================================================
// talc_flow_store.sv : flow state banks and write buffer
// =============================================================================

module talc_flow_store #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // state fetch
  input  logic [LANES-1:0]      fetch_valid,
  input  logic [LANES*10-1:0]   fetch_flow,
  output logic [LANES-1:0]      fetch_done,
  output logic [127:0]          fetch_data,

  // write-back
  input  logic [LANES-1:0]      wb_valid,
  input  logic [LANES*10-1:0]   wb_flow,
  input  logic [LANES*128-1:0]  wb_data,
  output logic [LANES-1:0]      wb_ready,

  output logic                  sweep_done
);

  localparam int BANKS = 4;

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  function automatic logic [1:0] bank_of(input logic [9:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8];
  endfunction

  // ===========================================================================
  // Clearing sweep
  // ===========================================================================

  logic [7:0] sweep_word;
  logic       sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_word <= 8'd0;
      sweeping   <= 1'b1;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'hff) begin
        sweeping   <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  // Stage 1, request registered from the lanes
  logic [9:0]       req_flow;
  logic [9:0]       s1_flow;
  logic [LANES-1:0] s1_lane;
  logic             s1_valid;
  logic [1:0]       s1_bank;

  always_comb begin
    req_flow = '0;
    for (int i = 0; i < LANES; i++) begin
      req_flow = req_flow | (fetch_flow[10*i +: 10] & {10{fetch_valid[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lane <= '0;
    end else begin
      s1_lane <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_flow <= req_flow;
  end

  assign s1_valid = (s1_lane != '0);
  assign s1_bank  = bank_of(s1_flow);

  // Stage 2, bank read in flight, write buffer searched
  logic [LANES-1:0] s2_lane;
  logic [1:0]       s2_bank;
  logic [7:0]       s2_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lane <= '0;
    end else begin
      s2_lane <= s1_lane;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_word <= s1_flow[9:2];
  end

  // Stage 3, bank data registered, result to the lanes
  logic [LANES-1:0] s3_lane;
  logic [1:0]       s3_bank;
  logic             s3_hit;
  logic [127:0]     s3_hit_data;
  logic [127:0]     bank_rdata   [BANKS];
  logic [127:0]     bank_rdata_q [BANKS];
  logic             search_hit;
  logic [127:0]     search_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lane <= '0;
    end else begin
      s3_lane <= s2_lane;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank     <= s2_bank;
    s3_hit      <= search_hit;
    s3_hit_data <= search_data;
  end

  // Macro outputs go straight into registers
  for (genvar b = 0; b < BANKS; b++) begin : g_rdata
    always_ff @(posedge clk) begin
      bank_rdata_q[b] <= bank_rdata[b];
    end
  end

  assign fetch_done = s3_lane;
  assign fetch_data = s3_hit ? s3_hit_data : bank_rdata_q[s3_bank];

  // ===========================================================================
  // Write buffer
  // ===========================================================================

  // One entry per lane, tagged with its bank and word. A write-back goes to
  // its own lane's entry and clears any older entry of the same connection,
  // so a word has one entry at most. A lane whose entry holds another word
  // waits until that entry drains, and may take the entry in the cycle that
  // it drains.
  logic [LANES-1:0] entry_valid;
  logic [1:0]       entry_bank [LANES];
  logic [7:0]       entry_word [LANES];
  logic [127:0]     entry_data [LANES];

  logic [1:0]       wb_bank  [LANES];
  logic [7:0]       wb_word  [LANES];
  logic [LANES-1:0] wb_take;
  logic [LANES-1:0] drained;

  // Drain in free bank cycles, lowest lane first in each bank
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_drain;
  logic [LANES-1:0] bank_entry [BANKS];
  logic [LANES-1:0] drain_pick [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_ctl
    for (genvar i = 0; i < LANES; i++) begin : g_member
      assign bank_entry[b][i] = entry_valid[i] && (entry_bank[i] == 2'(b));
    end

    assign bank_read[b]  = s1_valid && (s1_bank == 2'(b));
    assign bank_drain[b] = !sweeping && !bank_read[b] && (bank_entry[b] != '0);
    assign drain_pick[b] = bank_entry[b] & (~bank_entry[b] + 1'b1);
  end

  for (genvar i = 0; i < LANES; i++) begin : g_wb
    logic same;
    logic replaced;

    assign wb_bank[i]  = bank_of(wb_flow[10*i +: 10]);
    assign wb_word[i]  = wb_flow[10*i+2 +: 8];
    assign drained[i]  = entry_valid[i] && bank_drain[entry_bank[i]] && drain_pick[entry_bank[i]][i];
    assign same        = (entry_bank[i] == wb_bank[i]) && (entry_word[i] == wb_word[i]);
    assign wb_ready[i] = !entry_valid[i] || same || drained[i];
    assign wb_take[i]  = wb_valid[i] && wb_ready[i];

    always_comb begin
      replaced = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if ((j != i) && wb_take[j] && (wb_bank[j] == entry_bank[i]) && (wb_word[j] == entry_word[i])) begin
          replaced = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (wb_take[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (replaced || drained[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (wb_take[i]) begin
        entry_bank[i] <= wb_bank[i];
        entry_word[i] <= wb_word[i];
        entry_data[i] <= wb_data[128*i +: 128];
      end
    end
  end

  // Search for the stage 2 read. The bank was read in stage 1, so no entry of
  // this bank drained in between, and the newest state is either here or in
  // the macro.
  always_comb begin
    search_hit  = 1'b0;
    search_data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (entry_valid[i] && (entry_bank[i] == s2_bank) && (entry_word[i] == s2_word)) begin
        search_hit  = 1'b1;
        search_data = search_data | entry_data[i];
      end
    end
  end

  // ===========================================================================
  // Banks FS0 to FS3
  // ===========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]   drain_word;
    logic [127:0] drain_data;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    always_comb begin
      drain_word = '0;
      drain_data = '0;
      for (int i = 0; i < LANES; i++) begin
        drain_word = drain_word | (entry_word[i] & {8{drain_pick[b][i]}});
        drain_data = drain_data | (entry_data[i] & {128{drain_pick[b][i]}});
      end
    end

    always_comb begin
      if (sweeping) begin
        ce    = 1'b1;
        we    = 1'b1;
        addr  = sweep_word;
        wdata = '0;
      end else if (bank_read[b]) begin
        ce    = 1'b1;
        we    = 1'b0;
        addr  = s1_flow[9:2];
        wdata = drain_data;
      end else begin
        ce    = bank_drain[b];
        we    = 1'b1;
        addr  = drain_word;
        wdata = drain_data;
      end
    end

    talc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // One fetch starts a cycle, and none during the sweep
  a_one_fetch : assert property (@(posedge clk) disable iff (rst !== 1'b0) (fetch_valid & (fetch_valid - 1'b1)) == '0);
  a_no_fetch_in_sweep : assert property (@(posedge clk) disable iff (rst !== 1'b0) !sweeping || (fetch_valid == '0));

  // A word has one write buffer entry at most
  for (genvar i = 0; i < LANES; i++) begin : g_entry_check
    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      a_entry_unique : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                        !(entry_valid[i] && entry_valid[j] && (entry_bank[i] == entry_bank[j])
                                          && (entry_word[i] == entry_word[j])));
    end
  end

  // Every fetch is answered within 3 cycles. Outstanding fetches are tracked
  // here only for the check.
  logic [LANES-1:0]      check_pending;
  logic [LANES-1:0][1:0] check_age;

  for (genvar i = 0; i < LANES; i++) begin : g_fetch_check
    always_ff @(posedge clk) begin
      if (rst) begin
        check_pending[i] <= 1'b0;
        check_age[i]     <= 2'd0;
      end else if (fetch_valid[i]) begin
        check_pending[i] <= 1'b1;
        check_age[i]     <= 2'd1;
      end else if (fetch_done[i]) begin
        check_pending[i] <= 1'b0;
        check_age[i]     <= 2'd0;
      end else if (check_pending[i]) begin
        check_age[i]     <= check_age[i] + 2'd1;
      end
    end

    a_fetch_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(check_pending[i] && (check_age[i] == 2'd3) && !fetch_done[i]));
    a_fetch_single : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(check_pending[i] && fetch_valid[i] && !fetch_done[i]));
    a_done_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0) !fetch_done[i] || check_pending[i]);
  end

endmodule
