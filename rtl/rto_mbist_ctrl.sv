// Top memory test controller. A start from the port's rising edge or from the register is taken only in BIST mode.
// The controller waits until every slice has drained its record pipelines, starts all slice sequencers with one
// pulse, and when every slice has reported done it keeps the 64 fail flags and the combined result until the next
// start.
module rto_mbist_ctrl
  import rto_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bist_mode,
  input  logic                                 start_port,
  input  logic                                 start_register,
  input  logic [SLICES-1:0]                    slice_drained,
  input  logic [SLICES-1:0]                    slice_bist_done,
  input  logic [SLICES*MACROS_PER_SLICE-1:0]   slice_bist_fail,
  output logic                                 slice_bist_start,
  output logic                                 bist_done,
  output logic                                 bist_pass,
  output logic                                 busy,
  output logic [SLICES*MACROS_PER_SLICE-1:0]   fail_flags
);

  // Records already accepted at the west port can still be on their way to a slice whose queues look empty, so
  // the slices must report drained for this many cycles in a row, longer than the credit loop and the spine hop.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DRAINED,
    RUN
  } state_t;

  state_t              state;
  logic                start_port_previous;
  logic                start_request;
  logic [SLICES-1:0]   drained_q;
  logic [3:0]          settle_count;
  logic [SLICES-1:0]   done_previous;
  logic [SLICES-1:0]   done_rise;
  logic [SLICES-1:0]   done_seen;

  // Start requests
  // The previous level has no reset, so a level held high through a reset is not taken as a rising edge.
  always_ff @(posedge clk) begin
    start_port_previous <= start_port;
  end

  assign start_request = bist_mode && (start_register || (start_port && !start_port_previous));

  // Slice status
  // A slice's done counts on its rising edge, so a done held high from the previous run is never taken for the
  // end of this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= '0;
      done_previous <= '0;
      settle_count <= '0;
    end else begin
      drained_q <= slice_drained;
      done_previous <= slice_bist_done;
      if (state != WAIT_DRAINED || !(&drained_q)) begin
        settle_count <= '0;
      end else if (settle_count != 4'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 4'd1;
      end
    end
  end

  assign done_rise = slice_bist_done & ~done_previous;

  // Run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slice_bist_start <= 1'b0;
      busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      fail_flags <= '0;
      done_seen <= '0;
    end else begin
      slice_bist_start <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start_request) begin
            state <= WAIT_DRAINED;
            busy <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            fail_flags <= '0;
          end
        end

        // Leaving BIST mode before the slices drained cancels the run, since the slices may then take records.
        WAIT_DRAINED: begin
          if (!bist_mode) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (settle_count == 4'(SETTLE_CYCLES)) begin
            state <= RUN;
            slice_bist_start <= 1'b1;
            done_seen <= '0;
          end
        end

        RUN: begin
          done_seen <= done_seen | done_rise;
          if (&done_seen) begin
            state <= IDLE;
            busy <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= ~|slice_bist_fail;
            fail_flags <= slice_bist_fail;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
