// Slice-local March sequencer. On start it takes all eight collars of the slice over the shared test bus and runs
// March C- over 128 addresses on a solid and then a checkerboard background, one operation per cycle, followed by
// one element with alternating write masks that uses both macro ports. After the last read has passed the collars'
// compare stages it hands the macros back and pulses done.
module rto_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        test_active,
  output logic        test_read_enable,
  output logic [6:0]  test_read_address,
  output logic        test_write_enable,
  output logic [6:0]  test_write_address,
  output logic [63:0] test_write_data,
  output logic [63:0] test_write_mask,
  output logic        test_compare,
  output logic [63:0] test_expected,
  output logic        test_clear
);

  // The last read takes two edges to reach the fail flags (macro read, compare).
  localparam int DRAIN_CYCLES = 2;
  localparam logic [2:0] MASK_ELEMENT = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ISSUE,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  drain_count;
  logic        background;
  logic [2:0]  element;
  logic [1:0]  step;
  logic [6:0]  address;

  logic        op_read;
  logic        op_write;
  logic        read_value;
  logic        write_value;
  logic        read_masked;
  logic [1:0]  mask_kind;
  logic [1:0]  expected_pair;
  logic [1:0]  write_pair;
  logic [1:0]  mask_pair;
  logic [1:0]  last_step_of;
  logic        descending;
  logic        last_step;
  logic        last_address;
  logic        last_operation;
  logic        next_background;
  logic [2:0]  next_element;
  logic [1:0]  next_step;
  logic [6:0]  next_address;

  logic        read_enable_q;
  logic        write_enable_q;
  logic [6:0]  address_q;
  logic [1:0]  write_pair_q;
  logic [1:0]  mask_pair_q;
  logic [1:0]  expected_pair_q;
  logic [1:0]  expected_pair_d;

  // Operations of the current element and step
  // mask_kind 0 writes every bit, 1 the bits of the address's mask pattern, 2 the other bits.
  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    read_masked = 1'b0;
    mask_kind = 2'd0;
    unique case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1,
      3'd3: begin
        op_read = step == 2'd0;
        op_write = step == 2'd1;
        write_value = 1'b1;
      end
      3'd2,
      3'd4: begin
        op_read = step == 2'd0;
        op_write = step == 2'd1;
        read_value = 1'b1;
      end
      3'd5: begin
        op_read = 1'b1;
      end
      default: begin
        op_read = step != 2'd0;
        op_write = step != 2'd2;
        write_value = 1'b1;
        read_value = 1'b1;
        read_masked = step == 2'd1;
        mask_kind = step == 2'd0 ? 2'd1 : 2'd2;
      end
    endcase
  end

  // Bit patterns as (odd bit, even bit) pairs
  // The checkerboard flips between neighbouring bits and neighbouring words. The mask pattern alternates every
  // two words, so across four words every bit is written and held back over both stored values.
  always_comb begin
    write_pair[0] = write_value ^ (background & address[0]);
    write_pair[1] = write_value ^ (background & ~address[0]);
    // After the first masked write a word holds the checkerboard with its mask bits inverted, which is solid.
    if (read_masked) begin
      expected_pair = {2{~(address[0] ^ address[1])}};
    end else begin
      expected_pair[0] = read_value ^ (background & address[0]);
      expected_pair[1] = read_value ^ (background & ~address[0]);
    end
    unique case (mask_kind)
      2'd1: mask_pair = {address[1], ~address[1]};
      2'd2: mask_pair = {~address[1], address[1]};
      default: mask_pair = 2'b11;
    endcase
  end

  // Walk order
  always_comb begin
    unique case (element)
      3'd0,
      3'd5: last_step_of = 2'd0;
      MASK_ELEMENT: last_step_of = 2'd2;
      default: last_step_of = 2'd1;
    endcase
    descending = element == 3'd3 || element == 3'd4;
    last_step = step == last_step_of;
    last_address = descending ? address == 7'd0 : address == 7'd127;
    last_operation = element == MASK_ELEMENT && last_step && last_address;

    next_background = background;
    next_element = element;
    next_step = step + 2'd1;
    next_address = address;
    if (last_step) begin
      next_step = 2'd0;
      if (!last_address) begin
        next_address = descending ? address - 7'd1 : address + 7'd1;
      end else begin
        if (element == 3'd5 && !background) begin
          next_background = 1'b1;
          next_element = 3'd0;
        end else begin
          next_element = element + 3'd1;
        end
        next_address = next_element == 3'd3 || next_element == 3'd4 ? 7'd127 : 7'd0;
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      test_active <= 1'b0;
      test_clear <= 1'b0;
      background <= 1'b0;
      element <= '0;
      step <= '0;
      address <= '0;
    end else begin
      done <= 1'b0;
      test_clear <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            busy <= 1'b1;
            test_active <= 1'b1;
            test_clear <= 1'b1;
            background <= 1'b0;
            element <= '0;
            step <= '0;
            address <= '0;
          end
        end
        PREPARE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          background <= next_background;
          element <= next_element;
          step <= next_step;
          address <= next_address;
          if (last_operation) begin
            state <= DRAIN;
            drain_count <= 2'(DRAIN_CYCLES - 1);
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == '0) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            test_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // Test bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= state == ISSUE && op_read;
      write_enable_q <= state == ISSUE && op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
      write_pair_q <= '0;
      mask_pair_q <= '0;
      expected_pair_q <= '0;
    end else if (state == ISSUE) begin
      address_q <= address;
      write_pair_q <= write_pair;
      mask_pair_q <= mask_pair;
      expected_pair_q <= expected_pair;
    end
  end

  // The expected value follows its read by a cycle, so that it meets the macro's read data in the collars.
  always_ff @(posedge clk) begin
    expected_pair_d <= expected_pair_q;
  end

  // Every bus bit is a wire from one of these flops. A read and a write in one cycle always share their address,
  // and every read is compared, so those signals share flops too.
  assign test_read_enable = read_enable_q;
  assign test_read_address = address_q;
  assign test_write_enable = write_enable_q;
  assign test_write_address = address_q;
  assign test_write_data = {32{write_pair_q}};
  assign test_write_mask = {32{mask_pair_q}};
  assign test_compare = read_enable_q;
  assign test_expected = {32{expected_pair_d}};

endmodule
