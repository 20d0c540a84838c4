// March sequencer and collar with and without extra writes, as one miter for PDR
// The macro is followed at one tracked address, chosen freely and held, and returns a free word elsewhere, so a
// pass holds for every address. Both copies start from the same memory. With COLLAR set, the second copy runs the
// same sequencer and its 64-word collar writes in every cycle in which it holds the macro (its test write enable
// held at 1), or with DATA_FLIP writes bit 0 inverted instead.
module bist_writes #(
  parameter bit COLLAR = 1'b0,
  parameter bit DATA_FLIP = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [6:0]  tracked,
  input logic [63:0] word_other
);

  logic        busy [2];
  logic        done [2];
  logic        test_active [2];
  logic        read_enable [2];
  logic [6:0]  read_address [2];
  logic        write_enable [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];
  logic        compare [2];
  logic [63:0] expected [2];
  logic        clear [2];
  logic [63:0] word [2];
  logic [63:0] read_data [2];

  // Copy 0 is the design, copy 1 the mutant
  rto_mbist_seq u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .busy              (busy[0]),
    .done              (done[0]),
    .test_active       (test_active[0]),
    .test_read_enable  (read_enable[0]),
    .test_read_address (read_address[0]),
    .test_write_enable (write_enable[0]),
    .test_write_address(write_address[0]),
    .test_write_data   (write_data[0]),
    .test_write_mask   (write_mask[0]),
    .test_compare      (compare[0]),
    .test_expected     (expected[0]),
    .test_clear        (clear[0])
  );

  rto_mbist_seq_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .busy              (busy[1]),
    .done              (done[1]),
    .test_active       (test_active[1]),
    .test_read_enable  (read_enable[1]),
    .test_read_address (read_address[1]),
    .test_write_enable (write_enable[1]),
    .test_write_address(write_address[1]),
    .test_write_data   (write_data[1]),
    .test_write_mask   (write_mask[1]),
    .test_compare      (compare[1]),
    .test_expected     (expected[1]),
    .test_clear        (clear[1])
  );

  // Collar select, one cycle behind the sequencer's test_active
  logic       select = 1'b0;
  logic [1:0] macro_write;
  logic [1:0] macro_read;
  logic [6:0] macro_address [2];

  always_ff @(posedge clk)
    select <= rst_n && test_active[0];

  for (genvar c = 0; c < 2; c++) begin : g_collar
    if (COLLAR) begin : g_small
      assign macro_write[c] = select && !write_address[c][6] && (write_enable[c] || (c == 1 && !DATA_FLIP));
      assign macro_read[c] = select && read_enable[c] && !read_address[c][6];
      assign macro_address[c] = {1'b0, write_address[c][5:0]};
    end else begin : g_full
      assign macro_write[c] = write_enable[c];
      assign macro_read[c] = read_enable[c];
      assign macro_address[c] = write_address[c];
    end
  end

  // Macro at the tracked address; a read returns the old word when a write meets it
  for (genvar c = 0; c < 2; c++) begin : g_macro
    always_ff @(posedge clk) begin
      if (macro_write[c] && macro_address[c] == tracked)
        word[c] <= (word[c] & ~write_mask[c]) | ((write_data[c] ^ 64'(c == 1 && DATA_FLIP)) & write_mask[c]);
      if (macro_read[c])
        read_data[c] <= (macro_address[c] == tracked) ? word[c] : word_other;
    end
  end

  // Reset in the first two cycles, the same memory in both copies once the reset has acted, and one tracked address
  logic [1:0] age = '0;
  logic [6:0] tracked_first;
  logic       compared = 1'b0;

  // The collars compare the expected word in the cycle after each read
  always_ff @(posedge clk)
    compared <= age != 2'd0 && compare[0];

  always_ff @(posedge clk) begin
    if (age != 2'd2)
      age <= age + 2'd1;
    tracked_first <= tracked;
  end

  always_comb begin
    if (age != 2'd2)
      assume (!rst_n);
    if (age == 2'd1) begin
      assume (word[0] == word[1]);
      assume (read_data[0] == read_data[1]);
    end
    if (age != 2'd0)
      assume (tracked == tracked_first);
    // A core reset in the middle of a run can leave a word of the collar mutant written one step early. The slice
    // writes zeros to every histogram word after each reset, before any read, so runs are taken without one.
    if (COLLAR) begin
      assume (!tracked[6]);
      if (age == 2'd2)
        assume (rst_n);
    end
  end

  // Everything that the collars see, but the extra writes themselves. The collar mutant writes a word one step
  // before the sequencer writes it again, so there the words only have to agree whenever no run holds the macro.
  always_comb
    if (age != 2'd0) begin
      assert ((COLLAR && (busy[0] || select)) || word[0] == word[1]);
      assert (read_data[0] == read_data[1]);
      assert (busy[0] == busy[1]);
      assert (done[0] == done[1]);
      assert (test_active[0] == test_active[1]);
      assert (read_enable[0] == read_enable[1]);
      assert (read_address[0] == read_address[1]);
      assert (write_address[0] == write_address[1]);
      assert (write_data[0] == write_data[1]);
      assert (write_mask[0] == write_mask[1]);
      assert (compare[0] == compare[1]);
      assert (!compared || expected[0] == expected[1]);
      assert (clear[0] == clear[1]);
    end

endmodule
