// =============================================================================
// talc_ahb_fabric.sv : AHB-Lite slave, fabric clock side
// =============================================================================

module talc_ahb_fabric #(
  parameter int LANES = 6
) (
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ and NONSEQ are served alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // crossing
  output logic        request,
  output logic        cross_write,
  output logic [14:2] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        ack_sync,
  input  logic [31:0] core_rdata,
  input  logic        ready_sync,

  output logic        active
);

  localparam logic [31:0] IDENT = 32'h5441_4C43;

  typedef enum logic [2:0] {
    READY,
    DATA,
    LAUNCH,
    WAIT,
    ERROR,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic [31:0] read_data;

  // ===========================================================================
  // Address phase decode
  // ===========================================================================
  logic start;
  logic is_ident;
  logic is_status;
  logic is_config;
  logic is_counter;
  logic is_hist;
  logic core_side;
  logic illegal;

  assign start = hsel && htrans[1] && hready && (state == READY || state == ERROR_LAST);

  assign is_ident   = haddr == 16'h0000;
  assign is_status  = haddr == 16'h0004;
  assign is_config  = haddr == 16'h0010;
  assign is_counter = haddr[15:6] == 10'd0 && haddr[5] && haddr[4:2] != 3'd7;
  assign is_hist    = haddr[15:14] == 2'b01;
  assign core_side  = is_config || is_counter || is_hist;

  assign illegal = hsize != 3'b010 || haddr[1:0] != 2'b00
                || !(is_ident || is_status || core_side)
                || (core_side && !ready_sync);

  // ===========================================================================
  // Transfer control
  // ===========================================================================
  // The crossing registers change only while request is low, or at the edge
  // that raises it. The core copies them two core cycles after its first
  // synchroniser stage sees the request, so a crossing delay of one core
  // period leaves them stable by then.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state     <= READY;
      request   <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (ack_sync) begin
            request   <= 1'b0;
            read_data <= core_rdata;
            state     <= READY;
          end else if (!ready_sync) begin
            request <= 1'b0;
            state   <= ERROR;
          end
        end

        DATA, LAUNCH: begin
          if (!ready_sync) begin
            state <= ERROR;
          end else if (!ack_sync) begin
            request <= 1'b1;
            state   <= WAIT;
          end else begin
            state <= LAUNCH;
          end
        end

        ERROR: begin
          state <= ERROR_LAST;
        end

        default: begin
          state <= READY;
          if (start) begin
            if (illegal) begin
              state <= ERROR;
            end else if (is_ident) begin
              read_data <= IDENT;
            end else if (is_status) begin
              read_data <= {20'd0, 4'(LANES), 7'd0, ready_sync};
            end else if (hwrite) begin
              state <= DATA;
            end else if (!ack_sync) begin
              request <= 1'b1;
              state   <= WAIT;
            end else begin
              state <= LAUNCH;
            end
          end
        end
      endcase
    end
  end

  // crossing address and data, held while the handshake runs
  always_ff @(posedge hclk) begin
    if (start && core_side) begin
      cross_write <= hwrite;
      cross_addr  <= haddr[14:2];
    end
    if (state == DATA) begin
      cross_wdata <= hwdata;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  // hrst is asserted straight from the fall of hresetn, so the slave shows
  // ready with OKAY throughout a reset, before the state register is cleared.
  assign hreadyout = hrst || state == READY || state == ERROR_LAST;
  assign hresp     = !hrst && (state == ERROR || state == ERROR_LAST);
  assign hrdata    = read_data;

  assign active = hsel || state != READY || request;

  assert property (@(posedge hclk) disable iff (hrst) !(request && state != WAIT));

endmodule
