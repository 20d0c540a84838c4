// Idle stimulus of the engine netlist for power: clocks running, record ports idle once the state is clear
`timescale 1ns/1ps

module idle_tb;

  localparam int RESET_CYCLES = 100;
  localparam int READY_BOUND = 2000;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5254_0820;

  // The activity window in core cycles from time 0, which the simulator is given too (1 ns a cycle)
  int window_from = 2000;
  int window_cycles = 5000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #2.7;
    forever #5.0 pclk = ~pclk;
  end

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic        send_ready;
  logic        ack_ready;
  logic        rtx_valid;
  logic [47:0] rtx_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        bist_done;
  logic        bist_pass;

  rto_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .send_valid (1'b0),
    .send_ready (send_ready),
    .send_data  ('0),
    .ack_valid  (1'b0),
    .ack_ready  (ack_ready),
    .ack_data   ('0),
    .rtx_valid  (rtx_valid),
    .rtx_ready  (1'b1),
    .rtx_data   (rtx_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  ('0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("idle: FAIL, %s in cycle %0d", text, cycle);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1 && waits < 300) begin
      @(negedge pclk);
      waits++;
    end
    data = apb_rdata;
    if (apb_ready !== 1'b1)
      fail($sformatf("read of %h never ended", address));
    else if (apb_slverr !== 1'b0)
      fail($sformatf("read of %h ended with an error", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Ports must stay quiet in the window
  bit watching = 1'b0;
  int window_seen = 0;

  always @(negedge clk) begin
    if (watching) begin
      window_seen++;
      if (send_ready !== 1'b1 || ack_ready !== 1'b1)
        fail("a record port closed");
      if (rtx_valid !== 1'b0)
        fail("rtx_valid is not 0");
      if (bist_done !== 1'b0)
        fail("bist_done is not 0");
    end
  end

  initial begin
    logic [31:0] value;
    int waited;

    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // Both resets from power-up, longer than either minimum, the core released first
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;

    // Ports open once the slices are clear
    waited = 0;
    while (!(send_ready === 1'b1 && ack_ready === 1'b1) && waited < READY_BOUND) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_BOUND)
      fail("record ports never opened");
    $display("idle: record ports open in cycle %0d", cycle);

    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b0)
      fail($sformatf("STATUS reads %h, READY must be 1 and INIT_BUSY 0", value));
    $display("idle: STATUS %h in cycle %0d", value, cycle);

    // The last access must end before the window starts
    if (cycle >= window_from)
      fail($sformatf("setup ran past the window start (cycle %0d)", window_from));
    wait (cycle >= window_from);
    watching = 1'b1;
    repeat (window_cycles) @(posedge clk);
    watching = 1'b0;

    if (errors == 0 && window_seen >= window_cycles - 1)
      $display("idle: PASS, %0d cycles from cycle %0d with the record ports idle", window_cycles, window_from);
    else
      $display("idle: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
