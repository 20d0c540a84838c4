// Unknown-value check of the control outputs after reset, on RTL or on a netlist, in one of two cases (+case=NAME)
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_NS = 60;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 4000;
  localparam int ACK_LAG = 6;
  localparam int SHOWN = 10;

  // BIST case
  localparam int CORE_RESET_MIN = 16;
  localparam int APB_RESET_MIN = 4;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int BIST_BOUND = 10000;
  localparam int BIST_RUN_CYCLES = 16000;

  // traffic: both resets from power-up, the core released first, then light traffic with APB accesses.
  // bist: both resets together at their minimum lengths, as the engine bench applies them, then the same traffic
  // before and after two BIST runs.
  function automatic string case_name();
    string name = "traffic";
    void'($value$plusargs("case=%s", name));
    return name;
  endfunction

  bit bist_case = case_name() == "bist";
  int run_length = case_name() == "bist" ? BIST_RUN_CYCLES : RUN_CYCLES;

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
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;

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
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass)
  );

  // Unknown samples
  int  unknown = 0;
  int  cycles = 0;
  bit  checking = 1'b0;
  bit  apb_checking = 1'b0;
  int  bist_runs = 0;
  bit  bist_done_seen = 1'b0;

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
      if (bist_done === 1'b1 && !bist_done_seen)
        bist_runs++;
      bist_done_seen = bist_done === 1'b1;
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
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  initial begin
    if (!bist_case) begin
      #(RESET_NS);
      @(posedge clk);
      rst_n <= 1'b1;
      core_released = 1'b1;
      @(posedge pclk);
      presetn <= 1'b1;
      apb_released = 1'b1;
    end
  end

  // The APB side is reset alone before the joint reset, so that the crossing's request flop holds a value when the
  // core leaves reset. Left unknown, it reaches the core's request synchronizer and acknowledge as one unknown that
  // the simulator takes for two, and every register write turns unknown although the access strobe is 0 for either
  // value.
  initial begin
    if (bist_case) begin
      rst_n = 1'b1;
      repeat (APB_RESET_MIN) @(posedge pclk);
      presetn <= 1'b1;
      repeat (2) @(posedge pclk);

      @(posedge clk);
      rst_n <= 1'b0;
      presetn <= 1'b0;
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge clk);
          rst_n <= 1'b1;
          core_released = 1'b1;
        end
        begin
          repeat (APB_RESET_MIN) @(posedge pclk);
          presetn <= 1'b1;
          apb_released = 1'b1;
        end
      join
    end
  end

  initial begin
    wait (core_released);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    wait (apb_released);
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
  bit          traffic_on = 1'b1;
  bit          traffic_over = 1'b0;

  function automatic bit traffic_running();
    return bist_case ? !traffic_over : cycles < RUN_CYCLES - 100;
  endfunction

  initial begin
    foreach (next_tsn[path]) next_tsn[path] = '0;
    wait (checking);
    while (traffic_running()) begin
      @(posedge clk);
      if (send_valid && send_ready === 1'b1) begin
        send_valid <= 1'b0;
        sends++;
      end else if (!send_valid && traffic_on && cycles % 3 == 0) begin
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
    while (traffic_running()) begin
      @(posedge clk);
      if (ack_valid && ack_ready === 1'b1) begin
        ack_valid <= 1'b0;
        acks++;
        next_ack++;
      end else if (!ack_valid && traffic_on && next_ack + ACK_LAG < sends) begin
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
    do @(posedge pclk); while (apb_ready !== 1'b1 && cycles < run_length);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    accesses++;
  endtask

  initial begin
    if (!bist_case) begin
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
  end

  // BIST case
  // A run from the port and one from BIST_CTRL, their results read back, then traffic again once BIST mode ends
  int  sends_before = 0;
  int  bist_pass_seen = 0;
  bit  flow_done = 1'b0;

  task automatic wait_bist_runs(input int count);
    automatic int waited = 0;
    while (bist_runs < count && waited < BIST_BOUND) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    if (bist_case) begin
      wait (apb_checking);
      apb_access(1'b0, 12'h000, '0);
      apb_access(1'b1, 12'h018, 32'd300);
      apb_access(1'b1, 12'h004, 32'd1);
      apb_access(1'b0, 12'h008, '0);
      while (cycles < TRAFFIC_CYCLES)
        @(posedge clk);
      traffic_on = 1'b0;
      sends_before = sends;
      repeat (100) @(posedge clk);

      bist_mode <= 1'b1;
      repeat (40) @(posedge clk);
      bist_start <= 1'b1;
      repeat (12) @(posedge clk);
      bist_start <= 1'b0;
      wait_bist_runs(1);
      bist_pass_seen += bist_pass === 1'b1;

      apb_access(1'b1, 12'h060, 32'd1);
      wait_bist_runs(2);
      bist_pass_seen += bist_pass === 1'b1;
      apb_access(1'b0, 12'h064, '0);
      apb_access(1'b0, 12'h068, '0);
      apb_access(1'b0, 12'h06c, '0);

      bist_mode <= 1'b0;
      for (int waited = 0; waited < 400 && send_ready !== 1'b1; waited++)
        @(posedge clk);
      traffic_on = 1'b1;
      repeat (1000) @(posedge clk);
      traffic_on = 1'b0;
      apb_access(1'b0, 12'h030, '0);
      apb_access(1'b0, 12'h044, '0);
      repeat (100) @(posedge clk);
      traffic_over = 1'b1;
      flow_done = 1'b1;
    end
  end

  // Verdict
  initial begin
    if (case_name() != "traffic" && !bist_case) begin
      $display("check-xprop: FAIL, unknown case %s", case_name());
      $error("check-xprop: unknown case");
      $finish;
    end
    wait (checking);
    if (bist_case) begin
      wait (flow_done);
      if (unknown == 0 && (bist_runs < 2 || sends_before == 0 || sends == sends_before || requests == 0)) begin
        $display("check-xprop: FAIL, bist: too little activity (%0d BIST runs, %0d sends before BIST, %0d after, %0d requests)",
                 bist_runs, sends_before, sends - sends_before, requests);
        $error("check-xprop: too little activity");
      end else if (unknown != 0) begin
        $display("check-xprop: FAIL, bist: %0d unknown output samples in %0d cycles", unknown, cycles);
        $error("check-xprop: unknown outputs");
      end else begin
        $display("check-xprop: PASS, bist: 0 unknown output samples in %0d cycles (%0d BIST runs, %0d with bist_pass, %0d sends, %0d ACKs, %0d requests, %0d APB accesses)",
                 cycles, bist_runs, bist_pass_seen, sends, acks, requests, accesses);
      end
    end else begin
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
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 3 * run_length);
    $display("check-xprop: FAIL, watchdog after %0d cycles", cycles);
    $error("check-xprop: watchdog");
    $finish;
  end

endmodule
