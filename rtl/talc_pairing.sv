// =============================================================================
// talc_pairing.sv : request queue and response pairing
// =============================================================================

module talc_pairing #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LANES-1:0]    ev_valid,
  output logic [LANES-1:0]    ev_ready,
  input  logic [LANES-1:0]    ev_response,
  input  logic [LANES*10-1:0] ev_flow,
  input  logic [LANES*2-1:0]  ev_slot,
  input  logic [LANES*8-1:0]  ev_bucket,
  input  logic [LANES-1:0]    ev_head,
  input  logic [LANES*10-1:0] ev_status,
  input  logic [LANES-1:0]    ev_drops,
  input  logic [LANES*48-1:0] ev_time,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [63:0]         rec_data
);

  localparam int INDEX = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ENTRY = 57;
  localparam int DEPTH = 16;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int WAIT  = 3;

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
  // Bank map
  // ===========================================================================
  // The bank {f[1], slot} is turned by parities of the word address f[9:2],
  // so that regular ID sets, sets that share a flow state bank and
  // connections whose slots advance together spread over the banks. For one
  // word address the map stays one to one. Bank bit 2 also takes slot bit 0,
  // so the entries of every connection alternate between the two halves.
  function automatic logic [2:0] bank_of(input logic [7:0] addr, input logic side, input logic [1:0] slot);
    logic       half;
    logic [1:0] turn;
    half = side ^ slot[0] ^ addr[0] ^ addr[2] ^ addr[3] ^ addr[4] ^ addr[5];
    turn = {addr[0] ^ addr[3] ^ addr[5] ^ addr[6], addr[1] ^ addr[4] ^ addr[5] ^ addr[7]};
    return {half, slot ^ turn};
  endfunction

  logic [2:0] lane_bank [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane_bank
    assign lane_bank[i] = bank_of(ev_flow[i*10+2 +: 8], ev_flow[i*10+1], ev_slot[i*2 +: 2]);
  end

  // ===========================================================================
  // Signals between the halves and the shared parts
  // ===========================================================================
  logic             bank_write    [8];
  logic             bank_request  [8];
  logic             bank_response [8];
  logic [7:0]       bank_addr     [8];
  logic [127:0]     write_word    [2];
  logic [ENTRY-1:0] capture_low   [8];
  logic [ENTRY-1:0] capture_high  [8];

  logic [LANES-1:0] half_ready    [2];
  logic             half_active   [2];
  logic [1:0]       half_flight   [2];
  logic             record_valid  [2];
  logic [63:0]      record_data   [2];

  logic [COUNT-1:0] fifo_free;
  logic [COUNT-1:0] in_flight;

  assign in_flight = COUNT'(half_flight[0]) + COUNT'(half_flight[1]);

  // responses taken but not issued, in s1 or waiting
  logic             held_valid    [2][WAIT+1];
  logic             held_behind   [2][WAIT+1];
  logic [9:0]       held_flow     [2][WAIT+1];
  logic [1:0]       held_slot     [2][WAIT+1];
  logic [LANES-1:0] held_match    [2][WAIT+1];
  logic [LANES-1:0] flow_held     [2];
  logic [LANES-1:0] flow_behind   [2];

  for (genvar h = 0; h < 2; h++) begin : g_flow_held
    always_comb begin
      flow_held[h]   = '0;
      flow_behind[h] = '0;
      for (int k = 0; k <= WAIT; k++) begin
        for (int i = 0; i < LANES; i++) begin
          held_match[h][k][i] = held_valid[h][k] && held_flow[h][k] == ev_flow[i*10 +: 10];
        end
        flow_held[h]   = flow_held[h] | held_match[h][k];
        flow_behind[h] = flow_behind[h] | (held_behind[h][k] ? held_match[h][k] : '0);
      end
    end
  end

  // ===========================================================================
  // Halves
  // ===========================================================================
  // Each half owns four banks and has its own request and response paths, so
  // the unit issues up to two requests and two responses a cycle. The events
  // of one entry all go to one half and keep their order there.
  //
  // Records of a connection must leave in order, but its responses alternate
  // between the halves. A response taken while the other half holds an
  // unissued response of its connection is marked behind, and issues only
  // once the other half holds none. No response of that connection is taken
  // into the other half while it is marked, so it waits only for older ones.
  function automatic logic [1:0] wait_step(input logic [1:0] pointer, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(pointer) + 3'(step);
    return (sum >= 3'(WAIT)) ? 2'(sum - 3'(WAIT)) : sum[1:0];
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_half

    // -------------------------------------------------------------------------
    // Pipeline registers
    // -------------------------------------------------------------------------

    // request path: s1 accepted, s2 read issued, s3 merge and write
    logic             req_s1_valid;
    logic [9:0]       req_s1_flow;
    logic [1:0]       req_s1_slot;
    logic [1:0]       req_s1_bank;
    logic [ENTRY-1:0] req_s1_entry;
    logic             req_s2_valid;
    logic [9:0]       req_s2_flow;
    logic [1:0]       req_s2_bank;
    logic [ENTRY-1:0] req_s2_entry;
    logic             req_s2_no_read;
    logic             req_s3_valid;
    // bit 1 of the flow is held in the bank
    // verilator lint_off UNUSEDSIGNAL
    logic [9:0]       req_s3_flow;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0]       req_s3_bank;
    logic [ENTRY-1:0] req_s3_entry;
    logic             req_s3_no_read;
    logic             req_s3_from_last;
    logic             req_s3_from_prior;

    // the last two words written, for a merge or a record that read the word
    // before those writes or did not read it
    logic             last_valid;
    logic [1:0]       last_bank;
    logic [7:0]       last_addr;
    logic [ENTRY-1:0] last_low;
    logic [ENTRY-1:0] last_high;
    logic [ENTRY-1:0] prior_low;
    logic [ENTRY-1:0] prior_high;

    // response path: s1 accepted, s2 read issued, s3 data captured, s4 entry
    logic             rsp_s1_valid;
    logic [9:0]       rsp_s1_flow;
    logic [1:0]       rsp_s1_slot;
    logic [1:0]       rsp_s1_bank;
    logic [9:0]       rsp_s1_status;
    logic             rsp_s1_drops;
    logic [47:0]      rsp_s1_time;
    logic             rsp_s2_valid;
    logic [9:0]       rsp_s2_flow;
    logic [1:0]       rsp_s2_bank;
    logic [9:0]       rsp_s2_status;
    logic             rsp_s2_drops;
    logic [47:0]      rsp_s2_time;
    logic             rsp_s2_no_read;
    logic             rsp_s3_valid;
    logic [9:0]       rsp_s3_flow;
    logic [1:0]       rsp_s3_bank;
    logic [9:0]       rsp_s3_status;
    logic             rsp_s3_drops;
    logic [47:0]      rsp_s3_time;
    logic             rsp_s3_no_read;
    logic             rsp_s3_from_last;
    logic             rsp_s3_from_prior;
    logic             rsp_s4_valid;
    logic [9:0]       rsp_s4_flow;
    logic [9:0]       rsp_s4_status;
    logic             rsp_s4_drops;
    logic [47:0]      rsp_s4_time;
    logic [ENTRY-1:0] rsp_s4_entry;

    // set while the response in s1 entered s1 before the request in s1
    logic             response_older;

    // older responses of the connection wait in the other half
    logic             rsp_s1_behind;
    logic             take_behind;
    logic             other_holds;

    // events waiting behind s1, oldest at the read pointer
    logic [9:0]       request_wait_flow  [WAIT];
    logic [1:0]       request_wait_slot  [WAIT];
    logic [1:0]       request_wait_bank  [WAIT];
    logic [ENTRY-1:0] request_wait_entry [WAIT];
    logic [WAIT-1:0]  request_wait_valid;
    logic [1:0]       request_wait_read;
    logic [1:0]       request_wait_write;
    logic [2:0]       request_wait_count;
    logic [9:0]       response_wait_flow   [WAIT];
    logic [1:0]       response_wait_slot   [WAIT];
    logic [1:0]       response_wait_bank   [WAIT];
    logic [9:0]       response_wait_status [WAIT];
    logic             response_wait_drops  [WAIT];
    logic [47:0]      response_wait_time   [WAIT];
    logic             response_wait_behind [WAIT];
    logic [WAIT-1:0]  response_wait_valid;
    logic [1:0]       response_wait_read;
    logic [1:0]       response_wait_write;
    logic [2:0]       response_wait_count;

    // oldest waiting events, which may issue while s1 waits
    logic             rsp_head_valid;
    logic [9:0]       rsp_head_flow;
    logic [1:0]       rsp_head_slot;
    logic [1:0]       rsp_head_bank;
    logic [9:0]       rsp_head_status;
    logic             rsp_head_drops;
    logic [47:0]      rsp_head_time;
    logic             rsp_head_behind;
    logic [9:0]       req_head_flow;
    logic [1:0]       req_head_bank;
    logic [ENTRY-1:0] req_head_entry;

    // -------------------------------------------------------------------------
    // Lane arbitration
    // -------------------------------------------------------------------------
    // A request waits in its lane while a response to its own entry has not
    // issued, so a request that waits before issue is always older than a
    // response to its entry, and that response waits for it.
    logic             request_any;
    logic [INDEX-1:0] request_lane;
    logic             response_any;
    logic [INDEX-1:0] response_lane;
    logic             request_take;
    logic             response_take;
    logic [LANES-1:0] request_heads;
    logic [LANES-1:0] response_heads;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        logic response_waits;
        logic here;
        here           = lane_bank[i][2] == 1'(h);
        response_waits = 1'b0;
        for (int k = 0; k <= WAIT; k++) begin
          if (held_match[h][k][i] && held_slot[h][k] == ev_slot[i*2 +: 2]) begin
            response_waits = 1'b1;
          end
        end
        request_heads[i]  = ev_valid[i] && !ev_response[i] && here && !response_waits;
        response_heads[i] = ev_valid[i] && ev_response[i] && here && !flow_behind[1-h][i];
      end
    end

    talc_pairing_arbiter #(.WIDTH(LANES)) u_request_arbiter (
      .clk     (gclk),
      .rst     (rst),
      .request (request_heads),
      .advance (request_take),
      .any     (request_any),
      .index   (request_lane)
    );

    talc_pairing_arbiter #(.WIDTH(LANES)) u_response_arbiter (
      .clk     (gclk),
      .rst     (rst),
      .request (response_heads),
      .advance (response_take),
      .any     (response_any),
      .index   (response_lane)
    );

    // each kind is taken while s1 and its wait queue have room
    assign request_take  = request_any && 3'(req_s1_valid) + request_wait_count < 3'(WAIT + 1);
    assign response_take = response_any && 3'(rsp_s1_valid) + response_wait_count < 3'(WAIT + 1);

    always_comb begin
      half_ready[h] = '0;
      if (request_take) begin
        half_ready[h][request_lane] = 1'b1;
      end
      if (response_take) begin
        half_ready[h][response_lane] = 1'b1;
      end
    end

    // -------------------------------------------------------------------------
    // Bank scheduling
    // -------------------------------------------------------------------------
    logic       request_ready;
    logic       response_ready;
    logic       request_issue;
    logic       response_issue;
    logic       request_no_read;
    logic       response_no_read;
    logic       request_held;
    logic       response_held;
    logic       request_before;
    logic       bank_clash;
    logic       credit;

    // a request to the response's entry that has not issued is older than it
    always_comb begin
      request_before = req_s1_valid && req_s1_flow == rsp_s1_flow && req_s1_slot == rsp_s1_slot;
      for (int k = 0; k < WAIT; k++) begin
        if (request_wait_valid[k] && request_wait_flow[k] == rsp_s1_flow && request_wait_slot[k] == rsp_s1_slot) begin
          request_before = 1'b1;
        end
      end
    end

    // A record past its read always finds a FIFO entry. One entry is kept
    // back for the other half, which may issue in the same cycle.
    assign credit = fifo_free > in_flight + COUNT'(1);

    // An event whose word is written by the request in s2 or s3 reads no
    // bank, and takes the word from last or prior in its s3.
    assign request_no_read  = (req_s2_valid && req_s2_bank == req_s1_bank && req_s2_flow[9:2] == req_s1_flow[9:2])
                           || (req_s3_valid && req_s3_bank == req_s1_bank && req_s3_flow[9:2] == req_s1_flow[9:2]);
    assign response_no_read = (req_s2_valid && req_s2_bank == rsp_s1_bank && req_s2_flow[9:2] == rsp_s1_flow[9:2])
                           || (req_s3_valid && req_s3_bank == rsp_s1_bank && req_s3_flow[9:2] == rsp_s1_flow[9:2]);

    // a write in s3 holds its bank, then the older read wins a shared bank
    assign request_held   = req_s3_valid && req_s3_bank == req_s1_bank && !request_no_read;
    assign response_held  = req_s3_valid && req_s3_bank == rsp_s1_bank && !response_no_read;
    assign bank_clash     = req_s1_bank == rsp_s1_bank && !request_no_read && !response_no_read;

    // a response marked behind waits while the other half holds its connection
    always_comb begin
      other_holds = 1'b0;
      for (int k = 0; k <= WAIT; k++) begin
        if (held_valid[1-h][k] && held_flow[1-h][k] == rsp_s1_flow) begin
          other_holds = 1'b1;
        end
      end
    end

    always_comb begin
      rsp_head_flow   = response_wait_flow[0];
      rsp_head_slot   = response_wait_slot[0];
      rsp_head_bank   = response_wait_bank[0];
      rsp_head_status = response_wait_status[0];
      rsp_head_drops  = response_wait_drops[0];
      rsp_head_time   = response_wait_time[0];
      rsp_head_behind = response_wait_behind[0];
      for (int k = 1; k < WAIT; k++) begin
        if (response_wait_read == 2'(k)) begin
          rsp_head_flow   = response_wait_flow[k];
          rsp_head_slot   = response_wait_slot[k];
          rsp_head_bank   = response_wait_bank[k];
          rsp_head_status = response_wait_status[k];
          rsp_head_drops  = response_wait_drops[k];
          rsp_head_time   = response_wait_time[k];
          rsp_head_behind = response_wait_behind[k];
        end
      end
    end

    assign rsp_head_valid = response_wait_count != 3'd0;

    always_comb begin
      req_head_flow  = request_wait_flow[0];
      req_head_bank  = request_wait_bank[0];
      req_head_entry = request_wait_entry[0];
      for (int k = 1; k < WAIT; k++) begin
        if (request_wait_read == 2'(k)) begin
          req_head_flow  = request_wait_flow[k];
          req_head_bank  = request_wait_bank[k];
          req_head_entry = request_wait_entry[k];
        end
      end
    end

    assign take_behind    = flow_held[1-h][response_lane];
    assign request_ready  = req_s1_valid && !request_held;
    assign response_ready = rsp_s1_valid && credit && !response_held && !request_before
                         && !(rsp_s1_behind && other_holds);

    assign response_issue = response_ready && !(request_ready && bank_clash && !response_older);
    assign request_issue  = request_ready && !(response_ready && bank_clash && response_older);

    // -------------------------------------------------------------------------
    // Issue past s1
    // -------------------------------------------------------------------------
    // When the response in s1 cannot issue, the oldest waiting response issues
    // in its place if it belongs to another connection, so that a response
    // held on a bank or behind the other half does not stop the half. It
    // yields a shared bank to the request in s1. Records of one connection
    // keep their order, since only the oldest waiting response can pass and
    // never one of the connection in s1.
    logic rsp_head_no_read;
    logic rsp_head_held;
    logic rsp_head_clash;
    logic rsp_head_before;
    logic rsp_head_other;
    logic rsp_head_ready;
    logic response_pass;

    assign rsp_head_no_read = (req_s2_valid && req_s2_bank == rsp_head_bank && req_s2_flow[9:2] == rsp_head_flow[9:2])
                         || (req_s3_valid && req_s3_bank == rsp_head_bank && req_s3_flow[9:2] == rsp_head_flow[9:2]);
    assign rsp_head_held    = req_s3_valid && req_s3_bank == rsp_head_bank && !rsp_head_no_read;
    assign rsp_head_clash   = req_s1_bank == rsp_head_bank && !request_no_read && !rsp_head_no_read;

    always_comb begin
      rsp_head_before = req_s1_valid && req_s1_flow == rsp_head_flow && req_s1_slot == rsp_head_slot;
      for (int k = 0; k < WAIT; k++) begin
        if (request_wait_valid[k] && request_wait_flow[k] == rsp_head_flow && request_wait_slot[k] == rsp_head_slot) begin
          rsp_head_before = 1'b1;
        end
      end
    end

    always_comb begin
      rsp_head_other = 1'b0;
      for (int k = 0; k <= WAIT; k++) begin
        if (held_valid[1-h][k] && held_flow[1-h][k] == rsp_head_flow) begin
          rsp_head_other = 1'b1;
        end
      end
    end

    assign rsp_head_ready    = rsp_head_valid && credit && !rsp_head_held && !rsp_head_before
                          && !(rsp_head_behind && rsp_head_other) && rsp_head_flow != rsp_s1_flow
                          && !(request_ready && rsp_head_clash);
    assign response_pass = rsp_s1_valid && !response_issue && rsp_head_ready;

    // Likewise the oldest waiting request issues while the request in s1
    // waits, on another bank that no write holds and no response reads.
    logic req_head_no_read;
    logic req_head_ready;
    logic request_pass;

    assign req_head_no_read = (req_s2_valid && req_s2_bank == req_head_bank && req_s2_flow[9:2] == req_head_flow[9:2])
                       || (req_s3_valid && req_s3_bank == req_head_bank && req_s3_flow[9:2] == req_head_flow[9:2]);
    assign req_head_ready   = request_wait_count != 3'd0 && req_head_bank != req_s1_bank
                       && (req_head_no_read
                           || (!(req_s3_valid && req_s3_bank == req_head_bank)
                               && !(response_issue && !response_no_read && rsp_s1_bank == req_head_bank)
                               && !(response_pass && !rsp_head_no_read && rsp_head_bank == req_head_bank)));
    assign request_pass = req_s1_valid && !request_issue && req_head_ready;

    // -------------------------------------------------------------------------
    // Bank ports
    // -------------------------------------------------------------------------
    for (genvar b = 0; b < 4; b++) begin : g_port
      assign bank_write[4*h+b]    = req_s3_valid && req_s3_bank == 2'(b);
      assign bank_request[4*h+b]  = (request_issue && !request_no_read && req_s1_bank == 2'(b))
                                 || (request_pass && !req_head_no_read && req_head_bank == 2'(b));
      assign bank_response[4*h+b] = (response_issue && !response_no_read && rsp_s1_bank == 2'(b))
                                 || (response_pass && !rsp_head_no_read && rsp_head_bank == 2'(b));

      always_comb begin
        if (bank_write[4*h+b]) begin
          bank_addr[4*h+b] = req_s3_flow[9:2];
        end else if (bank_request[4*h+b]) begin
          bank_addr[4*h+b] = request_pass ? req_head_flow[9:2] : req_s1_flow[9:2];
        end else if (response_pass) begin
          bank_addr[4*h+b] = rsp_head_flow[9:2];
        end else begin
          bank_addr[4*h+b] = rsp_s1_flow[9:2];
        end
      end
    end

    // -------------------------------------------------------------------------
    // Newer copies of a word
    // -------------------------------------------------------------------------
    // Seen from s2, the word written now becomes last in s3, and the word in
    // last becomes prior where a write takes place now. Either is newer than
    // the bank read, which saw neither write.
    logic request_newer_now;
    logic request_newer_last;
    logic response_newer_now;
    logic response_newer_last;

    assign request_newer_now   = req_s3_valid && req_s3_bank == req_s2_bank && req_s3_flow[9:2] == req_s2_flow[9:2];
    assign request_newer_last  = last_valid && last_bank == req_s2_bank && last_addr == req_s2_flow[9:2];
    assign response_newer_now  = req_s3_valid && req_s3_bank == rsp_s2_bank && req_s3_flow[9:2] == rsp_s2_flow[9:2];
    assign response_newer_last = last_valid && last_bank == rsp_s2_bank && last_addr == rsp_s2_flow[9:2];

    // -------------------------------------------------------------------------
    // Request merge (s3)
    // -------------------------------------------------------------------------
    logic [ENTRY-1:0] other_entry;

    always_comb begin
      if (req_s3_from_last) begin
        other_entry = req_s3_flow[0] ? last_low : last_high;
      end else if (req_s3_from_prior) begin
        other_entry = req_s3_flow[0] ? prior_low : prior_high;
      end else begin
        other_entry = req_s3_flow[0] ? capture_low[4*h + int'(req_s3_bank)] : capture_high[4*h + int'(req_s3_bank)];
      end
    end

    always_comb begin
      if (req_s3_flow[0]) begin
        write_word[h] = {7'd0, req_s3_entry, 7'd0, other_entry};
      end else begin
        write_word[h] = {7'd0, other_entry, 7'd0, req_s3_entry};
      end
    end

    // -------------------------------------------------------------------------
    // Request path registers
    // -------------------------------------------------------------------------
    // s1 takes the oldest waiting request, else the arbiter's lane
    logic request_s1_free;
    logic request_from_wait;
    logic request_from_lane;
    logic request_push;

    assign request_s1_free   = !req_s1_valid || request_issue;
    assign request_from_wait = request_s1_free && request_wait_count != 3'd0;
    assign request_from_lane = request_s1_free && request_wait_count == 3'd0 && request_take;
    assign request_push      = request_take && !request_from_lane;

    always_ff @(posedge gclk) begin
      if (rst) begin
        request_wait_valid <= '0;
        request_wait_read  <= '0;
        request_wait_write <= '0;
        request_wait_count <= '0;
      end else begin
        for (int i = 0; i < WAIT; i++) begin
          if (request_push && request_wait_write == 2'(i)) begin
            request_wait_valid[i] <= 1'b1;
          end else if ((request_from_wait || request_pass) && request_wait_read == 2'(i)) begin
            request_wait_valid[i] <= 1'b0;
          end
        end
        request_wait_read  <= wait_step(request_wait_read, 2'(request_from_wait || request_pass));
        request_wait_write <= wait_step(request_wait_write, 2'(request_push));
        request_wait_count <= request_wait_count + 3'(request_push) - 3'(request_from_wait || request_pass);
      end
    end

    always_ff @(posedge gclk) begin
      for (int i = 0; i < WAIT; i++) begin
        if (request_push && request_wait_write == 2'(i)) begin
          request_wait_flow[i]  <= ev_flow[request_lane*10 +: 10];
          request_wait_slot[i]  <= ev_slot[request_lane*2 +: 2];
          request_wait_bank[i]  <= lane_bank[request_lane][1:0];
          request_wait_entry[i] <= {ev_head[request_lane], ev_bucket[request_lane*8 +: 8],
                                    ev_time[request_lane*48 +: 48]};
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        req_s1_valid <= 1'b0;
        req_s2_valid <= 1'b0;
        req_s3_valid <= 1'b0;
        last_valid   <= 1'b0;
      end else begin
        if (request_from_wait || request_from_lane) begin
          req_s1_valid <= 1'b1;
        end else if (request_issue) begin
          req_s1_valid <= 1'b0;
        end
        req_s2_valid <= request_issue || request_pass;
        req_s3_valid <= req_s2_valid;
        last_valid   <= req_s3_valid;
      end
    end

    always_ff @(posedge gclk) begin
      if (request_from_wait) begin
        for (int k = 0; k < WAIT; k++) begin
          if (request_wait_read == 2'(k)) begin
            req_s1_flow  <= request_wait_flow[k];
            req_s1_slot  <= request_wait_slot[k];
            req_s1_bank  <= request_wait_bank[k];
            req_s1_entry <= request_wait_entry[k];
          end
        end
      end else if (request_from_lane) begin
        req_s1_flow  <= ev_flow[request_lane*10 +: 10];
        req_s1_slot  <= ev_slot[request_lane*2 +: 2];
        req_s1_bank  <= lane_bank[request_lane][1:0];
        req_s1_entry <= {ev_head[request_lane], ev_bucket[request_lane*8 +: 8], ev_time[request_lane*48 +: 48]};
      end
      if (request_issue) begin
        req_s2_flow    <= req_s1_flow;
        req_s2_bank    <= req_s1_bank;
        req_s2_entry   <= req_s1_entry;
        req_s2_no_read <= request_no_read;
      end else if (request_pass) begin
        req_s2_flow    <= req_head_flow;
        req_s2_bank    <= req_head_bank;
        req_s2_entry   <= req_head_entry;
        req_s2_no_read <= req_head_no_read;
      end
      if (req_s2_valid) begin
        req_s3_flow       <= req_s2_flow;
        req_s3_bank       <= req_s2_bank;
        req_s3_entry      <= req_s2_entry;
        req_s3_no_read    <= req_s2_no_read;
        req_s3_from_last  <= request_newer_now || (request_newer_last && !req_s3_valid);
        req_s3_from_prior <= request_newer_last && req_s3_valid && !request_newer_now;
      end
      if (req_s3_valid) begin
        last_bank  <= req_s3_bank;
        last_addr  <= req_s3_flow[9:2];
        last_low   <= write_word[h][ENTRY-1:0];
        last_high  <= write_word[h][64 +: ENTRY];
        prior_low  <= last_low;
        prior_high <= last_high;
      end
    end

    // -------------------------------------------------------------------------
    // Response path registers
    // -------------------------------------------------------------------------
    // A request to the response's entry that has not issued holds the
    // response in s1, so only the requests in s2 and s3 can write a newer copy.
    logic [ENTRY-1:0] read_entry;

    always_comb begin
      if (rsp_s3_from_last) begin
        read_entry = rsp_s3_flow[0] ? last_high : last_low;
      end else if (rsp_s3_from_prior) begin
        read_entry = rsp_s3_flow[0] ? prior_high : prior_low;
      end else if (rsp_s3_flow[0]) begin
        read_entry = capture_high[4*h + int'(rsp_s3_bank)];
      end else begin
        read_entry = capture_low[4*h + int'(rsp_s3_bank)];
      end
    end

    // s1 takes the oldest waiting response, else the arbiter's lane
    logic response_s1_free;
    logic response_from_wait;
    logic response_from_lane;
    logic response_push;

    assign response_s1_free   = !rsp_s1_valid || response_issue;
    assign response_from_wait = response_s1_free && response_wait_count != 3'd0;
    assign response_from_lane = response_s1_free && response_wait_count == 3'd0 && response_take;
    assign response_push      = response_take && !response_from_lane;

    always_ff @(posedge gclk) begin
      if (rst) begin
        response_wait_valid <= '0;
        response_wait_read  <= '0;
        response_wait_write <= '0;
        response_wait_count <= '0;
      end else begin
        for (int i = 0; i < WAIT; i++) begin
          if (response_push && response_wait_write == 2'(i)) begin
            response_wait_valid[i] <= 1'b1;
          end else if ((response_from_wait || response_pass) && response_wait_read == 2'(i)) begin
            response_wait_valid[i] <= 1'b0;
          end
        end
        response_wait_read  <= wait_step(response_wait_read, 2'(response_from_wait || response_pass));
        response_wait_write <= wait_step(response_wait_write, 2'(response_push));
        response_wait_count <= response_wait_count + 3'(response_push) - 3'(response_from_wait || response_pass);
      end
    end

    always_ff @(posedge gclk) begin
      for (int i = 0; i < WAIT; i++) begin
        if (response_push && response_wait_write == 2'(i)) begin
          response_wait_flow[i]   <= ev_flow[response_lane*10 +: 10];
          response_wait_slot[i]   <= ev_slot[response_lane*2 +: 2];
          response_wait_bank[i]   <= lane_bank[response_lane][1:0];
          response_wait_status[i] <= ev_status[response_lane*10 +: 10];
          response_wait_drops[i]  <= ev_drops[response_lane];
          response_wait_time[i]   <= ev_time[response_lane*48 +: 48];
          response_wait_behind[i] <= take_behind;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        rsp_s1_valid   <= 1'b0;
        rsp_s2_valid   <= 1'b0;
        rsp_s3_valid   <= 1'b0;
        rsp_s4_valid   <= 1'b0;
        response_older <= 1'b0;
      end else begin
        if (response_from_wait || response_from_lane) begin
          rsp_s1_valid <= 1'b1;
        end else if (response_issue) begin
          rsp_s1_valid <= 1'b0;
        end
        rsp_s2_valid <= response_issue || response_pass;
        rsp_s3_valid <= rsp_s2_valid;
        rsp_s4_valid <= rsp_s3_valid;

        if (response_from_wait || response_from_lane) begin
          response_older <= 1'b0;
        end else if (request_from_wait || request_from_lane) begin
          response_older <= 1'b1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (response_from_wait) begin
        for (int k = 0; k < WAIT; k++) begin
          if (response_wait_read == 2'(k)) begin
            rsp_s1_flow   <= response_wait_flow[k];
            rsp_s1_slot   <= response_wait_slot[k];
            rsp_s1_bank   <= response_wait_bank[k];
            rsp_s1_status <= response_wait_status[k];
            rsp_s1_drops  <= response_wait_drops[k];
            rsp_s1_time   <= response_wait_time[k];
            rsp_s1_behind <= response_wait_behind[k];
          end
        end
      end else if (response_from_lane) begin
        rsp_s1_flow   <= ev_flow[response_lane*10 +: 10];
        rsp_s1_slot   <= ev_slot[response_lane*2 +: 2];
        rsp_s1_bank   <= lane_bank[response_lane][1:0];
        rsp_s1_status <= ev_status[response_lane*10 +: 10];
        rsp_s1_drops  <= ev_drops[response_lane];
        rsp_s1_time   <= ev_time[response_lane*48 +: 48];
        rsp_s1_behind <= take_behind;
      end else if (!other_holds) begin
        rsp_s1_behind <= 1'b0;
      end
      if (response_issue) begin
        rsp_s2_flow    <= rsp_s1_flow;
        rsp_s2_bank    <= rsp_s1_bank;
        rsp_s2_status  <= rsp_s1_status;
        rsp_s2_drops   <= rsp_s1_drops;
        rsp_s2_time    <= rsp_s1_time;
        rsp_s2_no_read <= response_no_read;
      end else if (response_pass) begin
        rsp_s2_flow    <= rsp_head_flow;
        rsp_s2_bank    <= rsp_head_bank;
        rsp_s2_status  <= rsp_head_status;
        rsp_s2_drops   <= rsp_head_drops;
        rsp_s2_time    <= rsp_head_time;
        rsp_s2_no_read <= rsp_head_no_read;
      end
      if (rsp_s2_valid) begin
        rsp_s3_flow       <= rsp_s2_flow;
        rsp_s3_bank       <= rsp_s2_bank;
        rsp_s3_status     <= rsp_s2_status;
        rsp_s3_drops      <= rsp_s2_drops;
        rsp_s3_time       <= rsp_s2_time;
        rsp_s3_no_read    <= rsp_s2_no_read;
        rsp_s3_from_last  <= response_newer_now || (response_newer_last && !req_s3_valid);
        rsp_s3_from_prior <= response_newer_last && req_s3_valid && !response_newer_now;
      end
      if (rsp_s3_valid) begin
        rsp_s4_flow   <= rsp_s3_flow;
        rsp_s4_status <= rsp_s3_status;
        rsp_s4_drops  <= rsp_s3_drops;
        rsp_s4_time   <= rsp_s3_time;
        rsp_s4_entry  <= read_entry;
      end
    end

    // -------------------------------------------------------------------------
    // Record (s4)
    // -------------------------------------------------------------------------
    logic [47:0] elapsed;
    logic        saturated;
    logic [31:0] latency;

    assign elapsed   = rsp_s4_time - rsp_s4_entry[47:0];
    assign saturated = |elapsed[47:32];
    assign latency   = saturated ? 32'hFFFF_FFFF : elapsed[31:0];

    assign record_valid[h] = rsp_s4_valid;
    assign record_data[h]  = {1'b0, rsp_s4_drops, saturated, rsp_s4_entry[56], latency,
                              rsp_s4_status, rsp_s4_entry[55:48], rsp_s4_flow};
    assign half_flight[h]  = 2'(rsp_s2_valid) + 2'(rsp_s3_valid) + 2'(rsp_s4_valid);

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    // wait queues
    assert property (@(posedge clk) disable iff (rst !== 1'b0) request_wait_count == 3'($countones(request_wait_valid)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) response_wait_count == 3'($countones(response_wait_valid)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) request_wait_count == 3'd0 || req_s1_valid);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) response_wait_count == 3'd0 || rsp_s1_valid);

    // an event that read no bank finds its word in last or prior
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(req_s3_valid && req_s3_no_read && !req_s3_from_last && !req_s3_from_prior));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(rsp_s3_valid && rsp_s3_no_read && !rsp_s3_from_last && !rsp_s3_from_prior));

    // a response never issues ahead of a request to its own entry
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(response_issue && req_s1_valid && req_s1_flow == rsp_s1_flow && req_s1_slot == rsp_s1_slot));

    // a response issued past s1 passes no response of its connection nor a request to its entry
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(response_pass && (rsp_head_flow == rsp_s1_flow || rsp_head_before)));

    // every event in the half belongs to it
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(request_take && lane_bank[request_lane][2] != 1'(h)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(response_take && lane_bank[response_lane][2] != 1'(h)));

    assign held_valid[h][WAIT]  = rsp_s1_valid;
    assign held_behind[h][WAIT] = rsp_s1_behind;
    assign held_flow[h][WAIT]   = rsp_s1_flow;
    assign held_slot[h][WAIT]   = rsp_s1_slot;

    for (genvar k = 0; k < WAIT; k++) begin : g_held
      assign held_valid[h][k]  = response_wait_valid[k];
      assign held_behind[h][k] = response_wait_behind[k];
      assign held_flow[h][k]   = response_wait_flow[k];
      assign held_slot[h][k]   = response_wait_slot[k];
    end

    assign half_active[h] = req_s1_valid || req_s2_valid || req_s3_valid || last_valid
                         || rsp_s1_valid || rsp_s2_valid || rsp_s3_valid || rsp_s4_valid
                         || request_wait_count != 3'd0 || response_wait_count != 3'd0;
  end

  assign ev_ready = half_ready[0] | half_ready[1];

  // no lane is taken by both halves
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (half_ready[0] & half_ready[1]) == '0);

  // a connection has responses marked behind in one half at most
  for (genvar j = 0; j <= WAIT; j++) begin : g_held_check
    for (genvar k = 0; k <= WAIT; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
                       !(held_valid[0][j] && held_behind[0][j] && held_valid[1][k] && held_behind[1][k]
                         && held_flow[0][j] == held_flow[1][k]));
    end
  end

  // ===========================================================================
  // Request queue banks
  // ===========================================================================
  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic         ce;
    // bits 63:57 and 127:121 of an entry word are always zero
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] rdata;
    // verilator lint_on UNUSEDSIGNAL

    assign ce = bank_write[i] || bank_request[i] || bank_response[i];

    talc_sram_256x128 u_sram (
      .clk   (gclk),
      .ce    (ce),
      .we    (bank_write[i]),
      .addr  (bank_addr[i]),
      .wdata (write_word[i / 4]),
      .rdata (rdata)
    );

    // read data straight into registers, every cycle
    always_ff @(posedge gclk) begin
      capture_low[i]  <= rdata[ENTRY-1:0];
      capture_high[i] <= rdata[64 +: ENTRY];
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_write[i] && (bank_request[i] || bank_response[i])));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_request[i] && bank_response[i]));
  end

  // ===========================================================================
  // Record FIFO
  // ===========================================================================
  // Both halves may push a record in one cycle, the record of half 0 first.
  // Records of the two halves in one cycle belong to different connections.
  //
  // Connections in turn that alternate request and response beats bring
  // their responses in bursts, one burst of N beats every 2N cycles, while
  // the FIFO drains one record a cycle. Sixteen entries carry the records
  // over the request beats of up to fifteen connections.
  logic [63:0] fifo_data [DEPTH];
  logic [POINTER-1:0] fifo_write;
  logic [POINTER-1:0] fifo_read;
  logic [COUNT-1:0]   fifo_count;
  logic [POINTER-1:0] fifo_second;
  logic        record_taken;

  function automatic logic [POINTER-1:0] fifo_step(input logic [POINTER-1:0] pointer, input logic [1:0] step);
    logic [POINTER:0] sum;
    sum = (POINTER+1)'(pointer) + (POINTER+1)'(step);
    return (sum >= (POINTER+1)'(DEPTH)) ? POINTER'(sum - (POINTER+1)'(DEPTH)) : sum[POINTER-1:0];
  endfunction

  assign record_taken = rec_valid && rec_ready;
  assign fifo_free    = COUNT'(DEPTH) - fifo_count + COUNT'(record_taken);
  assign fifo_second  = fifo_step(fifo_write, 2'(record_valid[0]));

  assign rec_valid = fifo_count != '0;
  assign rec_data  = fifo_data[fifo_read];

  always_ff @(posedge gclk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_step(fifo_write, 2'(record_valid[0]) + 2'(record_valid[1]));
      fifo_read  <= fifo_step(fifo_read, 2'(record_taken));
      fifo_count <= fifo_count + COUNT'(record_valid[0]) + COUNT'(record_valid[1]) - COUNT'(record_taken);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (record_valid[0] && fifo_write == POINTER'(i)) begin
        fifo_data[i] <= record_data[0];
      end else if (record_valid[1] && fifo_second == POINTER'(i)) begin
        fifo_data[i] <= record_data[1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   fifo_count + COUNT'(record_valid[0]) + COUNT'(record_valid[1]) <= COUNT'(DEPTH) + COUNT'(record_taken));

  // ===========================================================================
  // Activity
  // ===========================================================================
  assign active = (|ev_valid) || half_active[0] || half_active[1] || rec_valid;

endmodule
