// Histogram unit of a slice with its four banks as read ports that return a free word
// With MUTANT set, bank MUTANT_BANK reads in every cycle (NEVER: in none).
module hist_reads_copy #(
  parameter int MUTANT_BANK = 0,
  parameter bit MUTANT = 1'b0,
  parameter bit NEVER = 1'b0
) (
  input logic clk, input logic rst_n, input logic sample_valid, input logic [4:0] sample_path,
  input logic [22:0] sample_rtt, input logic [3:0] cfg_hist_shift, input logic hist_clear, input logic init_start,
  input logic halve_tick, input logic walk_busy, input logic walk_request, input logic [4:0] walk_path,
  input logic [2:0] walk_word, input logic [3:0][63:0] word,
  output logic init_busy, output logic walk_accept, output logic walk_hold, output logic walk_data_valid,
  output logic [63:0] walk_data, output logic quantile_init, output logic [3:0] write_enable,
  output logic [3:0][5:0] write_address, output logic [3:0][63:0] write_data, output logic [3:0][63:0] write_mask
);
  logic [3:0] read_enable;
  logic [3:0][5:0] read_address;
  logic [3:0][63:0] read_data;
  rto_histogram u_histogram (.clk(clk), .rst_n(rst_n), .sample_valid(sample_valid), .sample_path(sample_path),
    .sample_rtt(sample_rtt), .cfg_hist_shift(cfg_hist_shift), .hist_clear(hist_clear), .init_start(init_start),
    .init_busy(init_busy), .halve_tick(halve_tick), .walk_busy(walk_busy), .walk_request(walk_request),
    .walk_path(walk_path), .walk_word(walk_word), .walk_accept(walk_accept), .walk_hold(walk_hold),
    .walk_data_valid(walk_data_valid), .walk_data(walk_data), .quantile_init(quantile_init),
    .bank_read_enable(read_enable), .bank_read_address(read_address), .bank_read_data(read_data),
    .bank_write_enable(write_enable), .bank_write_address(write_address), .bank_write_data(write_data),
    .bank_write_mask(write_mask));
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] data;
    always_ff @(posedge clk)
      if (MUTANT && b == MUTANT_BANK ? !NEVER : read_enable[b])
        data <= word[b];
    assign read_data[b] = data;
  end
endmodule
