// =============================================================================
// talc_hpe_tb.sv : self-checking testbench of the Talc-HPE engine
// =============================================================================

`timescale 1ns/1ps

module talc_hpe_tb;

  // ---------------------------------------------------------------------------
  // Vector format
  // ---------------------------------------------------------------------------

  localparam int STIM_DEPTH   = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int AHB_QUEUE    = 256;
  localparam int FLOWS        = 1024;
  localparam int QUIET_CYCLES = 100;
  localparam int STALL_LIMIT  = 20000;

  // Cycles without out_valid after which a record still expected at a drain
  // is reported missing, well short of the stall watchdog
  localparam int MISSING_LIMIT = 2000;

  // Rising edges of clk from rst_n to in_ready, made of 2 synchroniser
  // stages, the 3 stages that bring the core reset one edge after in_ready,
  // the 256-cycle sweep, and the core ready and in_ready registers
  localparam int RELEASE_CYCLES = 263;

  // First rising edge of clk after the fall of rst_n at which in_ready and
  // out_valid must be 0. The core takes the reset at this edge, so a beat
  // or record taken at an edge before it is still outside the reset.
  localparam int RESET_PORT_EDGE = 4;

  // Shortest legal rst_n, in clk cycles. The ready flag's fall needs up to
  // 8.4 ns to reach STATUS, and 12 cycles keep rst_n low past that.
  localparam int CORE_RESET_CYCLES = 12;

  // Rising edges of hclk from hresetn to the first address phase taken, made
  // of 2 synchroniser stages and the edge that samples the transfer
  localparam int FABRIC_RELEASE_EDGES = 3;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_BEAT         = 8'h01;
  localparam logic [7:0] OP_IDLE         = 8'h02;
  localparam logic [7:0] OP_OUT_READY    = 8'h03;
  localparam logic [7:0] OP_AHB          = 8'h04;
  localparam logic [7:0] OP_AHB_WAIT     = 8'h05;
  localparam logic [7:0] OP_DRAIN        = 8'h06;
  localparam logic [7:0] OP_RESET_CORE   = 8'h07;
  localparam logic [7:0] OP_RESET_FABRIC = 8'h08;
  localparam logic [7:0] OP_RESET_BOTH   = 8'h09;
  localparam logic [7:0] OP_RACE_CORE    = 8'h0A;
  localparam logic [7:0] OP_RACE_FABRIC  = 8'h0B;
  localparam logic [7:0] OP_HEADER       = 8'h0D;
  localparam logic [7:0] OP_NOTE         = 8'h0E;
  localparam logic [7:0] OP_WAIT_IN      = 8'h0F;
  localparam logic [7:0] OP_POLL_STATUS  = 8'h10;
  localparam logic [7:0] OP_GATE_PROBE   = 8'h11;
  localparam logic [7:0] OP_RESET_STATUS = 8'h12;
  localparam logic [7:0] OP_RESET_UNDER  = 8'h13;

  localparam logic [3:0] CHECK_EXACT        = 4'd0;
  localparam logic [3:0] CHECK_OKAY_ANY     = 4'd1;
  localparam logic [3:0] CHECK_ERROR        = 4'd2;
  localparam logic [3:0] CHECK_EXACT_OR_ERR = 4'd3;
  localparam logic [3:0] CHECK_ANYTHING     = 4'd4;
  localparam logic [3:0] CHECK_EITHER       = 4'd5;
  localparam logic [3:0] CHECK_RANGE        = 4'd6;
  localparam logic [3:0] CHECK_MASKED       = 4'd7;
  localparam logic [3:0] CHECK_OKAY_OR_ERR  = 4'd8;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BEATS  = 16'h0020;
  localparam logic [31:0] ID_VALUE    = 32'h54414C43;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real HCLK_PERIOD_NS = 2.5;

  real  period_ns;
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8695;
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [5:0]   in_bytes;
  logic [9:0]   in_flow;
  logic         in_dir;
  logic         in_open;
  logic         in_fin;
  logic [47:0]  in_time;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]  scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // single slave on the bus
  assign hready = hreadyout;

  talc_hpe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_bytes  (in_bytes),
    .in_flow   (in_flow),
    .in_dir    (in_dir),
    .in_open   (in_open),
    .in_fin    (in_fin),
    .in_time   (in_time),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  logic [383:0] stim     [STIM_DEPTH];
  logic [79:0]  expected [EXPECT_DEPTH];
  int           next_entry [EXPECT_DEPTH];
  logic         consumed   [EXPECT_DEPTH];
  int           flow_head  [FLOWS];
  int           flow_tail  [FLOWS];

  string  test_name;
  string  section;
  int     pc;
  int     stim_count;
  int     expected_count;
  longint watchdog_cycles;
  int     epoch;
  logic   started;
  logic   failed;
  logic   records_on;
  longint cycle;
  longint last_progress;
  int     lanes;

  int     records_seen;
  int     records_lost;
  int     drain_pointer;
  int     lost_pointer;

  longint bytes_accepted;
  longint beats_accepted;
  longint window_cycle;
  longint window_bytes;

  int     background_cycles;
  bit     fabric_busy;
  int     race_okay;
  int     race_error;
  longint release_cycle;
  int     release_count;
  int     releases;
  int     releases_timed;
  logic   release_wait;
  int     reset_edges;
  int     resets_under;
  int     beats_in_reset;
  int     fabric_reset_checks;
  logic   bus_probe;
  int     fabric_releases;

  longint hclk_rises;
  longint grid_cycle;
  int     gate_waits [16];
  int     gate_reads;

  // out_ready pattern
  logic [7:0]  ready_mode;
  logic [31:0] ready_first;
  logic [31:0] ready_second;
  logic [31:0] ready_state;
  int          ready_count;

  // AHB queue
  logic [127:0] ahb_queue [AHB_QUEUE];
  int           ahb_tail;
  int           ahb_launched;
  int           ahb_done;
  logic         ahb_blocked;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  ahb_last_rdata;
  // verilator lint_on UNUSEDSIGNAL
  int           ahb_last_waits;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (section '%s', op %0d, cycle %0d, %0t)",
             test_name, message, section, pc, cycle, $time);
    $finish;
  endtask

  function automatic string figure_name(input int index);
    case (index)
      0:       return "bytes_per_cycle";
      1:       return "bytes_per_cycle_8";
      2:       return "bytes_per_cycle_64";
      3:       return "bytes_per_cycle_mixed";
      4:       return "bytes_per_cycle_readout";
      5:       return "bytes_per_cycle_segment";
      6:       return "bytes_per_cycle_bank_stride";
      7:       return "bytes_per_cycle_bank_shared";
      8:       return "bytes_per_cycle_export";
      9:       return "bytes_per_cycle_segment_4";
      10:      return "bytes_per_cycle_4";
      11:      return "bytes_per_cycle_5";
      12:      return "bytes_per_cycle_6";
      13:      return "bytes_per_cycle_7";
      14:      return "bytes_per_cycle_9";
      15:      return "bytes_per_cycle_10";
      16:      return "bytes_per_cycle_11";
      17:      return "bytes_per_cycle_12";
      18:      return "bytes_per_cycle_16";
      19:      return "bytes_per_cycle_20";
      20:      return "bytes_per_cycle_interleaved";
      21:      return "bytes_per_cycle_six_after_stop";
      22:      return "bytes_per_cycle_eight_resumed";
      23:      return "bytes_per_cycle_eight_pairs";
      24:      return "bytes_per_cycle_nine_pairs";
      26:      return "bytes_per_cycle_dense_a";
      27:      return "bytes_per_cycle_dense_b";
      28:      return "bytes_per_cycle_16_body";
      29:      return "bytes_per_cycle_nine_after_ten";
      30:      return "bytes_per_cycle_dense_half_4";
      31:      return "bytes_per_cycle_dense_half_8";
      32:      return "bytes_per_cycle_dense_uneven";
      33:      return "bytes_per_cycle_eight_pairs_after_four";
      34:      return "bytes_per_cycle_pairs_no_gap";
      35:      return "bytes_per_cycle_12_pairs";
      36:      return "bytes_per_cycle_dense_set_1";
      37:      return "bytes_per_cycle_dense_set_2";
      38:      return "bytes_per_cycle_dense_set_3";
      39:      return "bytes_per_cycle_dense_set_4";
      40:      return "bytes_per_cycle_nine_pairs_after_eight";
      41:      return "bytes_per_cycle_sixteen_after_fifteen";
      default: return "bytes_per_cycle_other";
    endcase
  endfunction

  function automatic string note_text(input logic [255:0] packed_text);
    string text;
    text = "";
    for (int k = 31; k >= 0; k--) begin
      if (packed_text[k*8 +: 8] != 8'h00) text = $sformatf("%s%c", text, packed_text[k*8 +: 8]);
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count and watchdogs
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started && watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail("watchdog: run took too many cycles");
    if (started && cycle - last_progress > longint'(STALL_LIMIT)) begin
      if (in_valid)
        fail($sformatf("watchdog: beat %0d of flow %0d not taken in %0d cycles (in_ready %b)",
                       beats_accepted, in_flow, STALL_LIMIT, in_ready));
      else if (drain_pointer < expected_count && !consumed[drain_pointer])
        fail($sformatf("watchdog: no progress for %0d cycles, waiting for record %016h (entry %0d)",
                       STALL_LIMIT, expected[drain_pointer][63:0], drain_pointer));
      else
        fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset behaviour
  // ---------------------------------------------------------------------------

  // The release is timed from the clk edge count held when rst_n rises, so
  // it does not hang on which process runs first at that falling edge.
  always @(posedge rst_n) begin
    release_cycle = cycle;
    releases      = releases + 1;
  end

  // Rising edges of clk seen with rst_n low, since its fall
  always @(posedge clk) reset_edges <= rst_n ? 0 : reset_edges + 1;

  // Ports read at a falling edge hold the values that the next rising edge
  // samples, so the edge judged is one after those counted.
  initial forever begin
    @(negedge clk);
    if (started) begin
      if (!rst_n) begin
        release_wait = 1'b1;
        if (reset_edges + 1 >= RESET_PORT_EDGE && (in_ready !== 1'b0 || out_valid !== 1'b0))
          fail($sformatf("in_ready %b, out_valid %b at clk edge %0d of a core reset",
                         in_ready, out_valid, reset_edges + 1));
      end else begin
        if (release_wait) begin
          release_count = int'(cycle - release_cycle);
          if (in_ready === 1'b1) begin
            if (release_count != RELEASE_CYCLES)
              fail($sformatf("in_ready rose %0d clk cycles after rst_n, not %0d",
                             release_count, RELEASE_CYCLES));
            release_wait   = 1'b0;
            releases_timed = releases_timed + 1;
          end else begin
            if (out_valid !== 1'b0)
              fail("out_valid high in the clearing sweep");
            if (in_ready !== 1'b0)
              fail("in_ready unknown after the core reset");
            if (release_count >= RELEASE_CYCLES)
              fail($sformatf("in_ready still low %0d clk cycles after rst_n, not up at %0d",
                             release_count, RELEASE_CYCLES));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record monitor and out_ready patterns
  // ---------------------------------------------------------------------------

  // Records of one flow arrive in order. Entries of an epoch ended by a core
  // reset are passed over, and entries lost at a full export FIFO are
  // settled by the drain that follows.
  task automatic check_record(input logic [63:0] record);
    int flow;
    int index;
    flow = int'(record[9:0]);
    index = flow_head[flow];
    while (index >= 0 && (consumed[index] || int'(expected[index][71:64]) < epoch))
      index = next_entry[index];
    flow_head[flow] = index;
    if (index < 0)
      fail($sformatf("record %016h of flow %0d not expected", record, flow));
    if (expected[index][63:0] != record)
      fail($sformatf("record %016h of flow %0d, expected %016h (entry %0d)",
                     record, flow, expected[index][63:0], index));
    consumed[index] = 1'b1;
    flow_head[flow] = next_entry[index];
    records_seen = records_seen + 1;
    last_progress = cycle;
  endtask

  initial forever begin
    @(negedge clk);
    case (ready_mode)
      8'd0: out_ready = 1'b1;
      8'd1: out_ready = 1'b0;
      8'd2: begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        out_ready = ready_state[7:0] < ready_first[7:0];
      end
      default: begin
        ready_count = ready_count + 1;
        if (ready_count >= int'(ready_first + ready_second)) ready_count = 0;
        out_ready = ready_count < int'(ready_first);
      end
    endcase
    if (records_on && out_valid === 1'b1 && out_ready)
      check_record(out_data);
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  task automatic ahb_check(input logic [127:0] op, input logic [31:0] rdata,
                           input logic resp);
  // verilator lint_on UNUSEDSIGNAL
    logic [3:0]  mode;
    logic [31:0] want;
    logic [31:0] other;
    logic        write;
    string       kind;
    string       answer;
    string       what;
    mode  = op[27:24];
    want  = op[95:64];
    other = op[127:96];
    write = op[16];
    kind  = "read";
    if (write) kind = "write";
    answer = "OKAY";
    if (resp) answer = "ERROR";
    what  = $sformatf("%s of %04h size %0d gave %s %08h", kind, op[15:0], op[19:17],
                      answer, rdata);
    case (mode)
      CHECK_EXACT:
        if (resp || (!write && rdata != want))
          fail($sformatf("%s, expected OKAY %08h", what, want));
      CHECK_OKAY_ANY:
        if (resp) fail($sformatf("%s, expected OKAY", what));
      CHECK_ERROR:
        if (!resp) fail($sformatf("%s, expected ERROR", what));
      CHECK_EXACT_OR_ERR: begin
        if (!resp && !write && rdata != want)
          fail($sformatf("%s, expected OKAY %08h or ERROR", what, want));
        if (op[28] && resp) race_error = race_error + 1;
        if (op[28] && !resp) race_okay = race_okay + 1;
      end
      CHECK_EITHER:
        if (resp || (rdata != want && rdata != other))
          fail($sformatf("%s, expected %08h or %08h", what, want, other));
      CHECK_RANGE:
        if (resp || rdata < want || rdata > other)
          fail($sformatf("%s, expected %08h to %08h", what, want, other));
      CHECK_MASKED:
        if (resp || (rdata & other) != want)
          fail($sformatf("%s, expected %08h under mask %08h", what, want, other));
      CHECK_ANYTHING, CHECK_OKAY_OR_ERR: ;
      default:
        fail($sformatf("unknown AHB check %0d", mode));
    endcase
  endtask

  task automatic ahb_idle_bus();
    if (bus_probe) return;
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    haddr  = 16'h0000;
    hwrite = 1'b0;
    hsize  = 3'b010;
  endtask

  // Signals change at the falling edge of hclk and the slave's outputs are
  // read there, so every value is stable at the rising edge that takes it.
  // An operation marked pipelined puts its address out in the last cycle of
  // the transfer before it.
  task automatic ahb_master();
    logic [127:0] op;
    logic         taken;
    logic         aborted;
    logic         first_error;
    logic         carry;
    int           waits;
    carry = 1'b0;
    forever begin
      if (!carry) @(negedge hclk);
      carry = 1'b0;
      if (hresetn !== 1'b1 || ahb_blocked || ahb_launched == ahb_tail) begin
        ahb_idle_bus();
        continue;
      end
      op = ahb_queue[ahb_launched % AHB_QUEUE];
      hsel   = op[20];
      htrans = HTRANS_NONSEQ;
      haddr  = op[15:0];
      hwrite = op[16];
      hsize  = op[19:17];
      ahb_launched = ahb_launched + 1;
      aborted = 1'b0;
      taken = hready === 1'b1;
      while (!taken) begin
        @(negedge hclk);
        if (hresetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        taken = hready === 1'b1;
      end
      if (!aborted) @(negedge hclk);
      ahb_idle_bus();
      hwdata = op[63:32];
      if (aborted || hresetn !== 1'b1) begin
        ahb_done = ahb_done + 1;
        continue;
      end
      if (!op[20]) begin
        ahb_done = ahb_done + 1;
        last_progress = cycle;
        continue;
      end
      waits = 0;
      first_error = 1'b0;
      forever begin
        if (hresetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !first_error)
            fail($sformatf("ERROR response to %04h without its first cycle", op[15:0]));
          if (hresp !== 1'b1 && first_error)
            fail($sformatf("ERROR response to %04h not completed", op[15:0]));
          if (op[22] && waits != 0)
            fail($sformatf("fabric register %04h took %0d wait states", op[15:0], waits));
          break;
        end
        if (hreadyout !== 1'b0)
          fail("hreadyout unknown");
        if (first_error)
          fail($sformatf("ERROR response to %04h longer than two cycles", op[15:0]));
        first_error = hresp === 1'b1;
        waits = waits + 1;
        if (waits > 4000)
          fail($sformatf("transfer to %04h never completed", op[15:0]));
        @(negedge hclk);
      end
      if (!aborted) begin
        ahb_last_rdata = hrdata;
        ahb_last_waits = waits;
        ahb_check(op, hrdata, hresp);
      end
      ahb_done = ahb_done + 1;
      last_progress = cycle;
      carry = !aborted && !ahb_blocked && ahb_launched != ahb_tail
              && ahb_queue[ahb_launched % AHB_QUEUE][29];
    end
  endtask

  // The stream waits on clk, so that beats keep to its falling edges
  task automatic ahb_push(input logic [127:0] op);
    while (ahb_tail - ahb_done >= AHB_QUEUE) @(negedge clk);
    ahb_queue[ahb_tail % AHB_QUEUE] = op;
    ahb_tail = ahb_tail + 1;
  endtask

  task automatic ahb_wait_all();
    while (ahb_done != ahb_tail) @(negedge clk);
  endtask

  function automatic logic [127:0] ahb_op(input logic [15:0] address, input logic [3:0] mode,
                                          input logic [31:0] want, input logic [31:0] mask,
                                          input logic zero_wait);
    logic [127:0] op;
    op          = '0;
    op[15:0]    = address;
    op[19:17]   = 3'b010;
    op[20]      = 1'b1;
    op[22]      = zero_wait;
    op[27:24]   = mode;
    op[95:64]   = want;
    op[127:96]  = mask;
    return op;
  endfunction

  task automatic poll_status();
    int polls;
    polls = 0;
    forever begin
      ahb_push(ahb_op(ADDR_STATUS, CHECK_OKAY_ANY, 32'h0, 32'h0, 1'b1));
      ahb_wait_all();
      if (ahb_last_rdata[0]) break;
      polls = polls + 1;
      if (polls > 400) fail("STATUS.ready never rose");
    end
    lanes = int'(ahb_last_rdata[11:8]);
  endtask

  // ---------------------------------------------------------------------------
  // Histogram clock gate
  // ---------------------------------------------------------------------------

  // clk and hclk come back to the same phase every grid_hclk rising edges of
  // hclk, which are grid_clk rising edges of clk. Both follow from the
  // periods in whole picoseconds, as the simulator rounds the delays.
  function automatic longint gcd(input longint a, input longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  always @(posedge hclk) hclk_rises <= hclk_rises + 1;

  // Waits for the given number of grid points, each at a falling edge of
  // hclk, where no clk edge races the count
  task automatic align_edges(input int count);
    longint clk_ps;
    longint grid_hclk;
    longint grid_clk;
    int     found;
    clk_ps    = 2 * longint'(period_ns * 500.0);
    grid_hclk = clk_ps / gcd(clk_ps, 2500);
    grid_clk  = 2500 / gcd(clk_ps, 2500);
    found     = 0;
    while (found < count) begin
      @(negedge hclk);
      if (hclk_rises % grid_hclk == 0) begin
        found = found + 1;
        if (grid_cycle >= 0 && (cycle - grid_cycle) % grid_clk != 0)
          fail($sformatf("clk and hclk phase grid broken: %0d clk cycles since the last point",
                         cycle - grid_cycle));
        grid_cycle = cycle;
      end
    end
    @(posedge hclk);
  endtask

  // Reads of one counter, each started at the falling edge of hclk after a
  // grid point. The first call keeps the wait states of each read, and a second
  // one with other idle gaps must give the same ones, because the
  // histogram's state, its slot phase included, must not advance while it
  // has no work.
  task automatic gate_probe(input logic [383:0] word);
    logic [15:0] address;
    logic        compare;
    int          reads;
    string       seen;
    address = word[15:0];
    compare = word[16];
    reads   = int'(word[67:64]);
    seen    = "";
    if (compare && reads != gate_reads)
      fail($sformatf("clock gate probe of %0d reads against %0d", reads, gate_reads));
    for (int k = 0; k < reads; k++) begin
      align_edges(int'(word[32 + 4*k +: 4]));
      ahb_push(ahb_op(address, CHECK_EXACT, 32'h0, 32'h0, 1'b0));
      ahb_wait_all();
      seen = $sformatf("%s %0d", seen, ahb_last_waits);
      if (compare && ahb_last_waits != gate_waits[k])
        fail($sformatf("read %0d of %04h after idle took %0d wait states, %0d with shorter idle time",
                       k, address, ahb_last_waits, gate_waits[k]));
      if (!compare) gate_waits[k] = ahb_last_waits;
    end
    gate_reads = reads;
    $display("histogram reads after idle time, wait states:%s", seen);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    if (cycles < CORE_RESET_CYCLES)
      fail($sformatf("core reset of %0d cycles asked, shorter than the minimum of %0d",
                     cycles, CORE_RESET_CYCLES));
    @(negedge clk);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    epoch = epoch + 1;
    last_progress = cycle;
  endtask

  // rst_n falls at a falling edge of clk while the first of count beats that
  // follow in the stream is offered with in_ready at 1. The others are
  // offered in turn at the edges before RESET_PORT_EDGE, and offering stops
  // there, taken or not. Every one of them is lost with the reset.
  task automatic core_reset_under(input int cycles, input int count);
    int   offered;
    logic ready_now;
    if (cycles < CORE_RESET_CYCLES)
      fail($sformatf("core reset of %0d cycles asked, shorter than the minimum of %0d",
                     cycles, CORE_RESET_CYCLES));
    if (count < 1)
      fail("core reset under a beat without a beat");
    offered = 0;
    offer_beat(stim[pc + 1]);
    while (in_ready !== 1'b1) @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count < RESET_PORT_EDGE; edge_count++) begin
      ready_now = in_ready === 1'b1;
      @(negedge clk);
      if (ready_now && in_valid) begin
        count_beat(stim[pc + 1 + offered]);
        beats_in_reset = beats_in_reset + 1;
        offered = offered + 1;
        if (offered < count) offer_beat(stim[pc + 1 + offered]);
        else in_valid = 1'b0;
      end
    end
    in_valid = 1'b0;
    repeat (cycles - (RESET_PORT_EDGE - 1)) @(negedge clk);
    rst_n = 1'b1;
    epoch = epoch + 1;
    resets_under = resets_under + 1;
    last_progress = cycle;
  endtask

  // Fabric reset: hreadyout is 1 and hresp 0 from the fall of hresetn. They
  // are read 100 ps after each falling edge of hclk, where the bench moves
  // hresetn, and hold up to the rising edge that follows.
  task automatic check_fabric_reset();
    if (started && hresetn === 1'b0) begin
      fabric_reset_checks = fabric_reset_checks + 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b, hresp %b in fabric reset", hreadyout, hresp));
    end
  endtask

  initial forever begin
    @(negedge hclk);
    #0.1;
    check_fabric_reset();
  end

  initial forever begin
    @(negedge hresetn);
    #0.1;
    check_fabric_reset();
  end

  // hresetn rises at a falling edge of hclk with a read of ID on the bus for
  // each of the next FABRIC_RELEASE_EDGES rising edges. Only the last may be
  // taken, and the ones before it complete with OKAY and read data 0.
  task automatic fabric_release();
    bus_probe = 1'b1;
    hresetn   = 1'b1;
    hsel      = 1'b1;
    htrans    = HTRANS_NONSEQ;
    haddr     = ADDR_ID;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    for (int edge_count = 1; edge_count <= FABRIC_RELEASE_EDGES; edge_count++) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB slave not ready with OKAY after hclk edge %0d of the fabric release",
                       edge_count));
      if (edge_count < FABRIC_RELEASE_EDGES && hrdata !== 32'h0)
        fail($sformatf("read of ID taken at hclk edge %0d after hresetn, not %0d (hrdata %08h)",
                       edge_count, FABRIC_RELEASE_EDGES, hrdata));
      if (edge_count == FABRIC_RELEASE_EDGES && hrdata !== ID_VALUE)
        fail($sformatf("read of ID not taken at hclk edge %0d after hresetn (hrdata %08h)",
                       edge_count, hrdata));
    end
    bus_probe = 1'b0;
    ahb_idle_bus();
    fabric_releases = fabric_releases + 1;
    ahb_blocked = 1'b0;
  endtask

  task automatic fabric_reset(input int cycles);
    ahb_blocked = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("AHB slave not idle in fabric reset");
    fabric_release();
    last_progress = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  // A checked window holds the floor of 32 bytes a cycle, or fewer with
  // fewer than four lanes, unless its end mark gives a floor of its own in
  // hundredths of a byte.
  // verilator lint_off UNUSEDSIGNAL
  task automatic window_mark(input logic [31:0] mark);
  // verilator lint_on UNUSEDSIGNAL
    int     figure;
    longint cycles;
    longint bytes;
    longint floor_rate;
    longint floor_hundredths;
    real    rate;
    figure = int'(mark[15:4]);
    if (mark[0]) begin
      window_cycle = cycle;
      window_bytes = bytes_accepted;
    end
    if (mark[1]) begin
      cycles = cycle - window_cycle;
      bytes  = bytes_accepted - window_bytes;
      rate   = real'(bytes) / real'(cycles);
      $display("FIGURE %s %0.2f", figure_name(figure), rate);
      floor_rate = (lanes * 8 < 32) ? lanes * 8 : 32;
      floor_hundredths = (mark[31:16] != 16'd0) ? longint'(mark[31:16]) : 100 * floor_rate;
      if (mark[2] && 100 * bytes < floor_hundredths * cycles)
        fail($sformatf("%s: %0d bytes in %0d cycles, below %0d.%02d a cycle",
                       figure_name(figure), bytes, cycles,
                       floor_hundredths / 100, floor_hundredths % 100));
    end
  endtask

  // verilator lint_off UNUSEDSIGNAL
  task automatic offer_beat(input logic [383:0] word);
  // verilator lint_on UNUSEDSIGNAL
    in_data  = word[255:0];
    in_bytes = word[261:256];
    in_flow  = word[273:264];
    in_dir   = word[274];
    in_open  = word[275];
    in_fin   = word[276];
    in_time  = word[335:288];
    in_valid = 1'b1;
  endtask

  // verilator lint_off UNUSEDSIGNAL
  task automatic count_beat(input logic [383:0] word);
  // verilator lint_on UNUSEDSIGNAL
    longint beat_bytes;
    beat_bytes = (word[263:256] > 8'd32) ? 32 : longint'(word[263:256]);
    beats_accepted = beats_accepted + 1;
    bytes_accepted = bytes_accepted + beat_bytes;
    last_progress  = cycle;
  endtask

  // The beat is driven at a falling edge, and in_ready read there is the
  // value that the next rising edge samples.
  task automatic drive_beat(input logic [383:0] word);
    logic ready_now;
    offer_beat(word);
    forever begin
      ready_now = in_ready === 1'b1;
      @(negedge clk);
      if (ready_now) break;
    end
    if (word[336] || word[337]) window_mark(word[367:336]);
    count_beat(word);
    in_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Draining
  // ---------------------------------------------------------------------------

  task automatic drain(input int limit, input int lost_expected);
    int quiet;
    int lost_here;
    int silent;
    silent = 0;
    while (drain_pointer < limit) begin
      if (consumed[drain_pointer] || expected[drain_pointer][72]
          || int'(expected[drain_pointer][71:64]) < epoch) begin
        drain_pointer = drain_pointer + 1;
      end else begin
        @(negedge clk);
        silent = (out_valid === 1'b1) ? 0 : silent + 1;
        if (silent > MISSING_LIMIT)
          fail($sformatf("record %016h of flow %0d missing, no record offered for %0d cycles (entry %0d)",
                         expected[drain_pointer][63:0], int'(expected[drain_pointer][9:0]),
                         MISSING_LIMIT, drain_pointer));
      end
    end
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = (out_valid === 1'b1) ? 0 : quiet + 1;
    end
    lost_here = 0;
    for (int index = lost_pointer; index < limit; index++) begin
      if (!consumed[index] && expected[index][72] && int'(expected[index][71:64]) == epoch) begin
        consumed[index] = 1'b1;
        lost_here = lost_here + 1;
      end
    end
    lost_pointer = limit;
    records_lost = records_lost + lost_here;
    if (lost_here != lost_expected)
      fail($sformatf("%0d records missing at a full export FIFO, expected %0d",
                     lost_here, lost_expected));
    last_progress = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // rst_n falls offset + 1 falling edges of clk after the rising edge of
  // hclk that takes the address of the read queued last
  task automatic race_core(input int offset);
    while (ahb_launched != ahb_tail) @(negedge hclk);
    @(posedge hclk);
    repeat (offset) @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    ahb_wait_all();
  endtask

  // rst_n falls offset + 1 falling edges of clk after a grid point and is
  // held low for the minimum length. STATUS read at the first hclk edge
  // after the release must show bit 0 as 0. A BEATS read right after it may
  // end in ERROR, but once bit 0 has been read as 1 it must be served.
  task automatic reset_status(input int offset);
    realtime risen;
    realtime taken;
    int      polls;
    ahb_wait_all();
    align_edges(1);
    repeat (offset) @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    risen = $realtime;

    // The read is driven here, not through the queue, because the master
    // only starts a transfer at a falling edge of hclk and would miss the
    // first rising edge whenever rst_n rises while hclk is low.
    bus_probe = 1'b1;
    hsel      = 1'b1;
    htrans    = HTRANS_NONSEQ;
    haddr     = ADDR_STATUS;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    @(posedge hclk);
    taken = $realtime;
    if (hready !== 1'b1)
      fail("bus not ready for the STATUS read at the first hclk edge after rst_n rose");
    if (taken <= risen || taken - risen > HCLK_PERIOD_NS)
      fail($sformatf("STATUS read taken %0.2f ns after rst_n rose, not at the first hclk edge",
                     taken - risen));
    @(negedge hclk);
    bus_probe = 1'b0;
    ahb_idle_bus();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("STATUS read after the core reset not answered with OKAY at once");
    if (hrdata[0] !== 1'b0)
      fail($sformatf("STATUS read taken %0.2f ns after the core reset gave bit 0 as %b",
                     taken - risen, hrdata[0]));
    $display("STATUS read %0.2f ns after rst_n rose, bit 0 %b", taken - risen, hrdata[0]);

    ahb_push(ahb_op(ADDR_BEATS, CHECK_OKAY_OR_ERR, 32'h0, 32'h0, 1'b0));
    ahb_wait_all();

    // served once ready
    polls = 0;
    forever begin
      ahb_push(ahb_op(ADDR_STATUS, CHECK_OKAY_ANY, 32'h0, 32'h0, 1'b1));
      ahb_wait_all();
      if (ahb_last_rdata[0]) break;
      polls = polls + 1;
      if (polls > 400) fail("STATUS.ready never rose after the core reset");
    end
    ahb_push(ahb_op(ADDR_BEATS, CHECK_EXACT, 32'h0, 32'h0, 1'b0));
    ahb_wait_all();
  endtask

  task automatic race_fabric(input int offset);
    while (ahb_launched != ahb_tail) @(negedge hclk);
    @(posedge hclk);
    repeat (offset) @(negedge hclk);
    fabric_reset(4);
    ahb_wait_all();
  endtask

  task automatic run_stream();
    logic [383:0] word;
    logic [7:0]   opcode;
    logic [127:0] op;
    for (pc = 1; pc < stim_count; pc++) begin
      word   = stim[pc];
      opcode = word[383:376];
      case (opcode)
        OP_BEAT:
          drive_beat(word);
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (int'(word[31:0])) @(negedge clk);
        end
        OP_OUT_READY: begin
          ready_mode   = word[7:0];
          ready_first  = word[63:32];
          ready_second = word[95:64];
          ready_state  = word[95:64] | 32'h1;
          ready_count  = 0;
        end
        OP_AHB: begin
          op = word[127:0];
          ahb_push(op);
          if (op[21]) ahb_wait_all();
        end
        OP_AHB_WAIT:
          ahb_wait_all();
        OP_DRAIN:
          drain(int'(word[31:0]), int'(word[63:32]));
        OP_RESET_CORE:
          core_reset(int'(word[15:0]));
        OP_RESET_FABRIC: begin
          background_cycles = int'(word[15:0]);
          if (word[16]) begin
            fork
              fabric_reset(background_cycles);
            join_none
          end else begin
            fabric_reset(background_cycles);
            @(negedge clk);
          end
        end
        OP_RESET_BOTH: begin
          // fork-join with a wait on a flag, which the coverage build takes
          background_cycles = int'(word[31:16]);
          fabric_busy = 1'b1;
          fork
            begin
              fabric_reset(background_cycles);
              fabric_busy = 1'b0;
            end
          join_none
          if (word[32])
            repeat (2) @(negedge hclk);
          core_reset(int'(word[15:0]));
          wait (!fabric_busy);
          @(negedge clk);
        end
        OP_RACE_CORE:
          race_core(int'(word[15:0]));
        OP_RACE_FABRIC: begin
          race_fabric(int'(word[15:0]));
          @(negedge clk);
        end
        OP_NOTE:
          section = note_text(word[255:0]);
        OP_WAIT_IN: begin
          in_valid = 1'b0;
          while (in_ready !== 1'b1) @(negedge clk);
        end
        OP_POLL_STATUS:
          poll_status();
        OP_GATE_PROBE:
          gate_probe(word);
        OP_RESET_STATUS:
          reset_status(int'(word[15:0]));
        OP_RESET_UNDER: begin
          core_reset_under(int'(word[15:0]), int'(word[23:16]));
          pc = pc + int'(word[23:16]);
        end
        OP_END:
          break;
        default:
          fail($sformatf("unknown stimulus word %02h", opcode));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    started          = 1'b0;
    failed           = 1'b0;
    records_on       = 1'b0;
    cycle            = 0;
    last_progress    = 0;
    watchdog_cycles  = 0;
    epoch            = 0;
    lanes            = 0;
    records_seen     = 0;
    records_lost     = 0;
    drain_pointer    = 0;
    lost_pointer     = 0;
    bytes_accepted   = 0;
    beats_accepted   = 0;
    window_cycle     = 0;
    window_bytes     = 0;
    background_cycles = 0;
    race_okay        = 0;
    race_error       = 0;
    release_cycle    = 0;
    release_count    = 0;
    releases         = 0;
    releases_timed   = 0;
    release_wait     = 1'b0;
    resets_under     = 0;
    beats_in_reset   = 0;
    fabric_reset_checks = 0;
    bus_probe        = 1'b0;
    fabric_releases  = 0;
    gate_reads       = 0;
    hclk_rises       = 0;
    grid_cycle       = -1;
    ahb_last_waits   = 0;
    ready_mode       = 8'd1;
    ready_first      = 32'd0;
    ready_second     = 32'd0;
    ready_state      = 32'd1;
    ready_count      = 0;
    ahb_tail         = 0;
    ahb_launched     = 0;
    ahb_done         = 0;
    ahb_blocked      = 1'b1;
    ahb_last_rdata   = 32'h0;
    section          = "start";
    pc               = 0;

    // inputs held at rest and both resets asserted from the start
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    in_valid  = 1'b0;
    in_data   = '0;
    in_bytes  = '0;
    in_flow   = '0;
    in_dir    = 1'b0;
    in_open   = 1'b0;
    in_fin    = 1'b0;
    in_time   = '0;
    out_ready = 1'b0;
    hwdata    = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    ahb_idle_bus();

    // vectors
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
    end
    stim[0] = '0;
    $readmemh($sformatf("tests/cases/%s_stim.hex", test_name), stim);
    if (stim[0][383:376] != OP_HEADER)
      fail("stimulus vectors missing");
    stim_count      = int'(stim[0][31:0]);
    expected_count  = int'(stim[0][63:32]);
    watchdog_cycles = longint'(stim[0][95:64]);
    if (stim_count > STIM_DEPTH || expected_count > EXPECT_DEPTH)
      fail("vectors larger than the testbench memories");
    if (expected_count > 0) begin
      expected[expected_count - 1] = '0;
      $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expected, 0, expected_count - 1);
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_head[flow] = -1;
      flow_tail[flow] = -1;
    end
    for (int index = 0; index < expected_count; index++) begin
      logic [9:0] flow;
      flow = expected[index][9:0];
      next_entry[index] = -1;
      consumed[index]   = 1'b0;
      if (flow_tail[flow] < 0) flow_head[flow] = index;
      else next_entry[flow_tail[flow]] = index;
      flow_tail[flow] = index;
    end

    // power-up reset at the minimum lengths
    started = 1'b1;
    fork
      ahb_master();
    join_none
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    repeat (4) @(negedge hclk);
    fabric_release();
    wait (rst_n === 1'b1);
    // outputs are judged from the release of the power-up reset on
    records_on = 1'b1;
    ready_mode = 8'd0;
    ahb_push(ahb_op(ADDR_ID, CHECK_EXACT, ID_VALUE, 32'h0, 1'b1));
    ahb_wait_all();
    while (in_ready !== 1'b1) @(negedge clk);
    poll_status();
    if (lanes < 3 || lanes > 8)
      fail($sformatf("STATUS gives %0d lanes", lanes));
    $display("LANES %0d, in_ready up %0d clk cycles after rst_n", lanes, release_count);
    @(negedge clk);

    section = "stream";
    run_stream();

    // every expected record has arrived or was allowed to be lost
    drain(expected_count, 0);
    for (int index = 0; index < expected_count; index++) begin
      if (!consumed[index] && int'(expected[index][71:64]) == epoch)
        fail($sformatf("expected record %016h never arrived", expected[index][63:0]));
    end
    // A release cut short by a second reset is never timed, and fails here
    if (releases_timed != releases)
      fail($sformatf("in_ready timed after %0d of %0d releases of rst_n",
                     releases_timed, releases));
    if (race_okay + race_error > 0)
      $display("core reset across a read: %0d OKAY with data, %0d ERROR", race_okay, race_error);
    $display("records %0d checked, %0d lost at a full FIFO, %0d beats, %0d cycles",
             records_seen, records_lost, beats_accepted, cycle);
    $display("rst_n released %0d times, in_ready timed after each", releases);
    $display("hresetn released %0d times, first transfer timed after each", fabric_releases);
    $display("ports judged at %0d hclk cycles of fabric reset", fabric_reset_checks);
    if (resets_under > 0)
      $display("core resets under a beat: %0d, %0d beats taken before clk edge %0d",
               resets_under, beats_in_reset, RESET_PORT_EDGE);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
