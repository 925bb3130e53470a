// =============================================================================
// talc_ahb_core.sv : core clock registers and crossing answer
// =============================================================================

module talc_ahb_core #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_ready,

  // crossing
  input  logic             request_sync,
  input  logic             cross_write,
  input  logic [14:2]      cross_addr,
  input  logic [31:0]      cross_wdata,
  output logic             ack,
  output logic [31:0]      rdata,

  // configuration and status
  output logic [3:0]       base,
  input  logic             cnt_beats,
  input  logic             cnt_records,
  input  logic             cnt_lost,
  input  logic [LANES-1:0] cnt_dropped,
  input  logic [LANES-1:0] cnt_skipped,
  input  logic [LANES-1:0] cnt_unpaired,
  input  logic [LANES-1:0] cnt_errors,

  // histogram counters
  output logic             host_req,
  output logic             host_write,
  output logic [11:0]      host_index,
  output logic [31:0]      host_wdata,
  input  logic             host_ack,
  input  logic [31:0]      host_rdata,

  output logic             active
);

  localparam int STEP = $clog2(LANES + 1);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ANSWER
  } state_t;

  state_t      state;
  logic        abandoned;
  logic        access_write;
  logic [14:2] access_addr;
  logic [31:0] access_wdata;

  // ===========================================================================
  // Status counters
  // ===========================================================================
  // 0 BEATS, 1 RECORDS, 2 LOST, 3 DROPPED, 4 SKIPPED, 5 UNPAIRED, 6 ERRORS
  logic [31:0]      counter [7];
  logic             pulse_beats;
  logic             pulse_records;
  logic             pulse_lost;
  logic [LANES-1:0] pulse_dropped;
  logic [LANES-1:0] pulse_skipped;
  logic [LANES-1:0] pulse_unpaired;
  logic [LANES-1:0] pulse_errors;
  logic [STEP-1:0]  step [7];
  logic [6:0]       clear;

  // pulses are registered here, next to the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_beats    <= 1'b0;
      pulse_records  <= 1'b0;
      pulse_lost     <= 1'b0;
      pulse_dropped  <= '0;
      pulse_skipped  <= '0;
      pulse_unpaired <= '0;
      pulse_errors   <= '0;
    end else begin
      pulse_beats    <= cnt_beats;
      pulse_records  <= cnt_records;
      pulse_lost     <= cnt_lost;
      pulse_dropped  <= cnt_dropped;
      pulse_skipped  <= cnt_skipped;
      pulse_unpaired <= cnt_unpaired;
      pulse_errors   <= cnt_errors;
    end
  end

  function automatic logic [STEP-1:0] ones(input logic [LANES-1:0] value);
    ones = '0;
    for (int i = 0; i < LANES; i++) begin
      ones = ones + STEP'(value[i]);
    end
  endfunction

  assign step[0] = STEP'(pulse_beats);
  assign step[1] = STEP'(pulse_records);
  assign step[2] = STEP'(pulse_lost);
  assign step[3] = ones(pulse_dropped);
  assign step[4] = ones(pulse_skipped);
  assign step[5] = ones(pulse_unpaired);
  assign step[6] = ones(pulse_errors);

  // a write clears the counter, and steps of the same cycle still count
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (rst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (clear[i] ? 32'd0 : counter[i]) + 32'(step[i]);
      end
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  logic        is_hist;
  logic        is_config;
  logic        is_counter;
  logic [2:0]  counter_select;
  logic [31:0] register_value;

  assign is_hist        = access_addr[14];
  assign is_config      = !access_addr[14] && !access_addr[5];
  assign is_counter     = !access_addr[14] && access_addr[5];
  assign counter_select = access_addr[4:2];

  always_comb begin
    register_value = {28'd0, base};
    if (is_counter) begin
      register_value = counter[counter_select];
    end
  end

  always_comb begin
    clear = '0;
    if (state == BUSY && access_write && is_counter) begin
      clear[counter_select] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= 4'd10;
    end else if (state == BUSY && access_write && is_config) begin
      base <= access_wdata[3:0];
    end
  end

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // ack and rdata carry no reset: they fall only when the request is seen
  // low, so a core reset cannot turn an answer in flight into reset data.
  // rst comes from a register, so all 33 flops take or refuse the answer at
  // the same edge, which is the last edge before the core takes the reset.
  logic finish;

  assign finish = state == BUSY && (!is_hist || (host_req && host_ack));

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= WAIT_LOW;
      abandoned <= 1'b0;
      host_req  <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            if (!core_ready) begin
              state <= WAIT_LOW;
            end else begin
              state    <= BUSY;
              host_req <= cross_addr[14];
            end
          end
        end

        BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (finish) begin
            host_req <= 1'b0;
            state    <= (abandoned || !request_sync) ? IDLE : ANSWER;
          end
        end

        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT_LOW || state == ANSWER) && !request_sync) begin
      ack   <= 1'b0;
      rdata <= '0;
    end else if (finish && !abandoned && request_sync && !rst) begin
      ack <= 1'b1;
      if (!access_write) begin
        rdata <= is_hist ? host_rdata : register_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  assign host_write = access_write;
  assign host_index = access_addr[13:2];
  assign host_wdata = access_wdata;

  assign active = request_sync || state != IDLE || ack
               || cnt_beats || cnt_records || cnt_lost
               || (|cnt_dropped) || (|cnt_skipped) || (|cnt_unpaired) || (|cnt_errors)
               || pulse_beats || pulse_records || pulse_lost
               || (|pulse_dropped) || (|pulse_skipped) || (|pulse_unpaired) || (|pulse_errors);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ack && state == BUSY));

endmodule
