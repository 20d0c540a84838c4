// APB slave in the pclk domain.
// ID is answered here, so that it reads even while the core is in reset. Every other access is
// passed to the core domain as a four-phase request, with the address and data held in registers
// that stay stable until the acknowledge comes back. A transfer is taken up in its setup or its access
// phase, so one that starts while our reset is still being released is served with wait states.
module rto_apb_slave
  import rto_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  // APB
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Crossing to the core domain
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'(SLICES), 8'(PATHS_PER_SLICE)};

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    FINISHING
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   ready_flop;
  logic   start;
  logic   local_access;

  rto_sync u_acknowledge_sync (
    .clk     (pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign apb_ready = ready_flop & presetn;

  // A new request waits for the acknowledge of the last one to fall, also after our own reset
  assign start = presetn & (state == IDLE) & apb_sel & !acknowledge_sync;
  assign local_access = apb_addr == 12'h000;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      ready_flop <= 1'b0;
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start & local_access) begin
            state <= FINISHING;
            ready_flop <= 1'b1;
            apb_rdata <= apb_write ? '0 : ID_VALUE;
            apb_slverr <= 1'b0;
          end else if (start) begin
            state <= WAITING;
            request <= 1'b1;
          end
        end
        WAITING: begin
          if (acknowledge_sync) begin
            state <= FINISHING;
            request <= 1'b0;
            ready_flop <= 1'b1;
            apb_rdata <= response_rdata;
            apb_slverr <= response_error;
          end
        end
        default: begin
          state <= IDLE;
          ready_flop <= 1'b0;
        end
      endcase
    end
  end

  // Held request, with no reset so that an APB reset never disturbs an access that the core has begun
  always_ff @(posedge pclk) begin
    if (start & !local_access) begin
      request_address <= apb_addr;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

endmodule
