// Test collar around one register file macro. While the slice's sequencer owns the macro, one 2:1 mux per macro
// pin hands the pins to the shared test bus, and the collar compares each word that the test reads against the
// expected value, which the sequencer sends a cycle after the read. A 64-word collar ignores test operations on
// addresses 64 to 127, so one sequencer drives both macro sizes with the same 128-address walk.
module rto_sram_collar #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,
  input  logic [63:0]             write_mask,
  input  logic                    test_active,
  input  logic                    test_read_enable,
  input  logic [6:0]              test_read_address,
  input  logic                    test_write_enable,
  input  logic [6:0]              test_write_address,
  input  logic [63:0]             test_write_data,
  input  logic [63:0]             test_write_mask,
  input  logic                    test_compare,
  input  logic [63:0]             test_expected,
  input  logic                    test_clear,
  output logic                    fail
);

  logic                    test_select;
  logic                    test_read_in_range;
  logic                    test_write_in_range;
  logic                    macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic                    macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [63:0]             macro_write_data;
  logic [63:0]             macro_write_mask;
  logic [63:0]             macro_read_data;
  logic                    compare_pending;
  logic                    mismatch;

  // Local copy of the mode
  // Each collar keeps its own select flop, so the 144 mux selects load a nearby flop and not the sequencer's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_select <= 1'b0;
    end else begin
      test_select <= test_active;
    end
  end

  // Address range of this macro
  if (ADDRESS_BITS == 7) begin : g_full_range
    assign test_read_in_range = 1'b1;
    assign test_write_in_range = 1'b1;
  end else begin : g_low_range
    assign test_read_in_range = test_read_address[6:ADDRESS_BITS] == '0;
    assign test_write_in_range = test_write_address[6:ADDRESS_BITS] == '0;
  end

  // Pin muxes
  always_comb begin
    if (test_select) begin
      macro_read_enable = test_read_enable & test_read_in_range;
      macro_read_address = test_read_address[ADDRESS_BITS-1:0];
      macro_write_enable = test_write_enable & test_write_in_range;
      macro_write_address = test_write_address[ADDRESS_BITS-1:0];
      macro_write_data = test_write_data;
      macro_write_mask = test_write_mask;
    end else begin
      macro_read_enable = read_enable;
      macro_read_address = read_address;
      macro_write_enable = write_enable;
      macro_write_address = write_address;
      macro_write_data = write_data;
      macro_write_mask = write_mask;
    end
  end

  // Macro
  if (ADDRESS_BITS == 7) begin : g_ring_macro
    rto_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );
  end else begin : g_histogram_macro
    rto_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );
  end

  // The functional read data leaves unregistered. The compare taps the same pins as a side branch, so it adds one
  // gate load to the read path and no logic in series with it.
  assign read_data = macro_read_data;

  // Compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= test_compare & test_read_in_range;
    end
  end

  assign mismatch = |(macro_read_data ^ test_expected);

  // Sticky fail flag
  // The flag is an OR rather than a conditional set, so an unknown word read in a four-state simulation shows up
  // as an unknown flag instead of a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | (compare_pending & mismatch);
    end
  end

endmodule
