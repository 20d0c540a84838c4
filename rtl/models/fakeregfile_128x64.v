// Simulation model of the 128x64 1R1W register file macro, with the pins of its library views

// Fault planted by the testbench
// The testbench names the instance by the end of its path. Synthesis and layout take the macro from its library
// views and never read this file.
package fakeregfile_128x64_fault;
  typedef enum int {
    NONE,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    ADDRESS_ALIAS,
    MASK_IGNORED
  } kind_t;

  kind_t kind = NONE;
  string target = "";
  int    address = 0;
  int    alias_address = 0;
  int    bit_index = 0;
  int    generation = 0;

  function automatic void plant(kind_t fault_kind, string fault_target, int fault_address, int fault_alias_address,
                                int fault_bit_index);
    kind = fault_kind;
    target = fault_target;
    address = fault_address;
    alias_address = fault_alias_address;
    bit_index = fault_bit_index;
    generation++;
  endfunction

  function automatic void clear();
    kind = NONE;
    generation++;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);
  import fakeregfile_128x64_fault::*;

  reg [63:0] memory [0:127];

  // Both ports update with nonblocking assignments, so a read and a write of one address at the same edge
  // return the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[row(waddr_in)] <= written_word(row(waddr_in), wdata_in, wmask_in);
    end
  end

  // Planted fault
  // The path comparison runs once for each fault that the testbench plants, not at every access.
  string path = "";
  int    seen_generation = -1;
  bit    targeted = 1'b0;

  // A gate-level netlist escapes the flattened instance names and may prefix them, so the target's slice instance
  // (up to its first dot) is looked for anywhere in the path, and the rest must end the path.
  string raw_path = "";

  initial begin
    raw_path = $sformatf("%m");
    for (int i = 0; i < raw_path.len(); i++)
      if (raw_path[i] != "\\" && raw_path[i] != " ")
        path = {path, raw_path.substr(i, i)};
  end

  function automatic bit ends_with(string text, string tail);
    int start;
    start = text.len() - tail.len();
    return start >= 0 && text.substr(start, text.len() - 1) == tail;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit planted();
    int split;
    if (kind == NONE)
      return 1'b0;
    if (generation != seen_generation) begin
      seen_generation = generation;
      split = 0;
      while (split < target.len() && target[split] != ".")
        split++;
      targeted = split < target.len()
                 && contains(path, target.substr(0, split))
                 && ends_with(path, target.substr(split + 1, target.len() - 1));
    end
    return targeted;
  endfunction

  // An aliased address reaches the word of another: both ports then read and write that word.
  function automatic [6:0] row(input [6:0] address_in);
    if (planted() && kind == ADDRESS_ALIAS && address_in == address)
      return alias_address[6:0];
    return address_in;
  endfunction

  function automatic [63:0] read_word(input [6:0] address_in);
    reg [63:0] word;
    word = memory[row(address_in)];
    if (planted() && row(address_in) == address) begin
      if (kind == STUCK_AT_0)
        word[bit_index] = 1'b0;
      if (kind == STUCK_AT_1)
        word[bit_index] = 1'b1;
    end
    return word;
  endfunction

  // A cell that cannot rise keeps a stored 0; a write driver that ignores its mask bit always writes that bit.
  function automatic [63:0] written_word(input [6:0] word_address, input [63:0] data, input [63:0] mask);
    reg [63:0] old;
    reg [63:0] mask_used;
    reg [63:0] word;
    old = memory[word_address];
    mask_used = mask;
    if (planted() && kind == MASK_IGNORED)
      mask_used[bit_index] = 1'b1;
    word = (old & ~mask_used) | (data & mask_used);
    if (planted() && kind == NO_RISE && word_address == address && old[bit_index] === 1'b0)
      word[bit_index] = 1'b0;
    return word;
  endfunction

endmodule
