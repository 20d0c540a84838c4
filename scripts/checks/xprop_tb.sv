// Unknown-value check of the control outputs after reset, on RTL or on a netlist
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_NS = 60;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 4000;
  localparam int ACK_LAG = 6;
  localparam int SHOWN = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic        send_valid = 1'b0;
  logic [47:0] send_data = '0;
  logic        ack_valid = 1'b0;
  logic [47:0] ack_data = '0;
  logic        rtx_ready = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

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
    .send_valid (send_valid),
    .send_ready (send_ready),
    .send_data  (send_data),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .rtx_valid  (rtx_valid),
    .rtx_ready  (rtx_ready),
    .rtx_data   (rtx_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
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

  // Unknown samples
  int  unknown = 0;
  int  cycles = 0;
  bit  checking = 1'b0;
  bit  apb_checking = 1'b0;

  task automatic report_unknown(input string name, input logic [47:0] value);
    unknown++;
    if (unknown <= SHOWN)
      $display("xprop: %s is unknown (%0b) at %0t", name, value, $time);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(send_ready)) report_unknown("send_ready", send_ready);
      if ($isunknown(ack_ready)) report_unknown("ack_ready", ack_ready);
      if ($isunknown(rtx_valid)) report_unknown("rtx_valid", rtx_valid);
      if ($isunknown(bist_done)) report_unknown("bist_done", bist_done);
      if ($isunknown(bist_pass)) report_unknown("bist_pass", bist_pass);
      if (rtx_valid === 1'b1 && $isunknown(rtx_data)) report_unknown("rtx_data", rtx_data);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(apb_ready)) report_unknown("apb_ready", apb_ready);
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", apb_slverr);
      if (apb_ready === 1'b1 && $isunknown(apb_rdata)) report_unknown("apb_rdata", apb_rdata);
    end
  end

  // Resets
  initial begin
    #(RESET_NS);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    repeat (2) @(posedge pclk);
    apb_checking = 1'b1;
  end

  // Light record traffic
  // Sends go out every third cycle over all 256 paths in turn, so no path comes near its window, and two of every
  // three are acknowledged a few sends later. The rest expire on the short timeout that the APB side sets.
  logic [7:0]  sent_path [RUN_CYCLES];
  logic [23:0] sent_tsn [RUN_CYCLES];
  logic [23:0] next_tsn [256];
  int          sends = 0;
  int          acks = 0;
  int          requests = 0;

  initial begin
    foreach (next_tsn[path]) next_tsn[path] = '0;
    wait (checking);
    while (cycles < RUN_CYCLES - 100) begin
      @(posedge clk);
      if (send_valid && send_ready === 1'b1) begin
        send_valid <= 1'b0;
        sends++;
      end else if (!send_valid && cycles % 3 == 0) begin
        sent_path[sends] = 8'((sends * 37 + 11) % 256);
        sent_tsn[sends] = next_tsn[sent_path[sends]];
        next_tsn[sent_path[sends]]++;
        send_data <= {15'b0, 1'b0, sent_tsn[sends], sent_path[sends]};
        send_valid <= 1'b1;
      end
    end
    send_valid <= 1'b0;
  end

  initial begin
    automatic int next_ack = 0;
    wait (checking);
    while (cycles < RUN_CYCLES - 100) begin
      @(posedge clk);
      if (ack_valid && ack_ready === 1'b1) begin
        ack_valid <= 1'b0;
        acks++;
        next_ack++;
      end else if (!ack_valid && next_ack + ACK_LAG < sends) begin
        if (next_ack % 3 == 2) begin
          next_ack++;
        end else begin
          ack_data <= {16'b0, sent_tsn[next_ack], sent_path[next_ack]};
          ack_valid <= 1'b1;
        end
      end
    end
    ack_valid <= 1'b0;
  end

  always @(posedge clk) begin
    rtx_ready <= (cycles % 7 != 0);
    if (rtx_valid === 1'b1 && rtx_ready)
      requests++;
  end

  // APB accesses
  int accesses = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= wdata;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1 && cycles < RUN_CYCLES);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    accesses++;
  endtask

  initial begin
    wait (apb_checking);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h018, 32'd300);
    apb_access(1'b1, 12'h004, 32'd1);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'hffc, '0);
    while (cycles < RUN_CYCLES - 200) begin
      apb_access(1'b0, 12'h030, '0);
      apb_access(1'b0, 12'h044, '0);
      repeat (20) @(posedge pclk);
    end
  end

  // Verdict
  initial begin
    wait (checking);
    wait (cycles >= RUN_CYCLES);
    if (unknown == 0 && (sends == 0 || acks == 0 || requests == 0 || accesses < 6)) begin
      $display("check-xprop: FAIL, too little traffic (%0d sends, %0d ACKs, %0d requests, %0d APB accesses)",
               sends, acks, requests, accesses);
      $error("check-xprop: too little traffic");
    end else if (unknown != 0) begin
      $display("check-xprop: FAIL, %0d unknown output samples in %0d cycles", unknown, cycles);
      $error("check-xprop: unknown outputs");
    end else begin
      $display("check-xprop: PASS, 0 unknown output samples in %0d cycles (%0d sends, %0d ACKs, %0d requests, %0d APB accesses)",
               cycles, sends, acks, requests, accesses);
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 3 * RUN_CYCLES);
    $display("check-xprop: FAIL, watchdog after %0d cycles", cycles);
    $error("check-xprop: watchdog");
    $finish;
  end

endmodule
