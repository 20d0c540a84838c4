// Core cycle count for the stamps, and the copy sent to the slices
module rto_time_base
  import rto_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [TIME_BITS-1:0] time_now,
  output logic [TIME_BITS-1:0] time_ahead
);

  // The slices register time_ahead on arrival, so it runs one count ahead and
  // matches time_now there. It has its own flops to keep logic off the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
      time_ahead <= TIME_BITS'(1);
    end else begin
      time_now <= time_now + 1'b1;
      time_ahead <= time_ahead + 1'b1;
    end
  end

endmodule
