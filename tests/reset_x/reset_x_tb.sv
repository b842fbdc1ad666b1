// Control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS    = 13.0208;
  localparam real PCLK_PERIOD_NS   = 40.0;
  localparam real PCLK_PHASE_NS    = 7.3179;
  localparam real CORE_RESET_NS    = 200.0;
  localparam real APB_RESET_NS     = 260.0;
  localparam int  IDLE_CYCLES      = 300;
  localparam int  APB_TIMEOUT      = 100;
  localparam int  OUTPUTS          = 8;

  localparam logic [12:0] STATUS     = 13'h00C;
  localparam logic [12:0] IRQ_STATUS = 13'h010;
  localparam logic [12:0] IRQ_ENABLE = 13'h014;
  localparam logic [12:0] HOLE       = 13'h020;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [31:0] smp_tdata;
  logic [2:0]  smp_tid;
  logic        smp_tvalid;
  logic        smp_tready;
  logic [31:0] tx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] dp_data;
  logic        dp_valid;
  logic        dp_ready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic        res_tready;
  logic [12:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pulse_correlator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_tdata  (smp_tdata),
    .smp_tid    (smp_tid),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .dp_data    (dp_data),
    .dp_valid   (dp_valid),
    .dp_ready   (dp_ready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Watched outputs, clk domain first
  string names [OUTPUTS] = '{"smp_tready", "tx_ready", "dp_ready", "res_tvalid", "res_tlast",
                             "pready", "pslverr", "irq"};
  bit    armed;
  int    sampled [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];

  function automatic void sample(int index, logic value);
    sampled[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown_ns[index] = $realtime;
        $display("reset_x_tb: %0.1f ns: %s is %b", $realtime, names[index], value);
      end
      unknown[index]++;
    end
  endfunction

  // Sample at each rising edge, ahead of the registers' updates
  always @(posedge clk) begin
    if (armed) begin
      sample(0, smp_tready);
      sample(1, tx_ready);
      sample(2, dp_ready);
      sample(3, res_tvalid);
      sample(4, res_tlast);
    end
  end

  always @(posedge pclk) begin
    if (armed) begin
      sample(5, pready);
      sample(6, pslverr);
      sample(7, irq);
    end
  end

  // Run one APB access and wait for its answer
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    while (pready !== 1'b1 && cycles < APB_TIMEOUT) begin
      @(negedge pclk);
      cycles++;
    end
    $display("reset_x_tb: APB %s 0x%03h after %0d cycles, pslverr %b, prdata 0x%08h",
             write ? "write" : "read", address, cycles, pslverr, prdata);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Offer a few samples, one accepted per cycle at most
  task automatic send_samples(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      smp_tvalid = 1'b1;
      smp_tid = 3'(beat);
      smp_tdata = {16'(beat * 97), 16'(beat * 31)};
      do begin
        @(posedge clk);
      end while (smp_tready !== 1'b1);
    end
    @(negedge clk);
    smp_tvalid = 1'b0;
  endtask

  initial begin
    int passed;
    int failed;

    // Drive every input to a known value, with both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_tdata = '0;
    smp_tid = '0;
    smp_tvalid = 1'b0;
    tx_data = '0;
    tx_valid = 1'b0;
    dp_data = '0;
    dp_valid = 1'b0;
    res_tready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;

    // Release the resets apart and away from either clock's edge
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    $display("reset_x_tb: %0.1f ns: rst_n released", $realtime);
    #(APB_RESET_NS - CORE_RESET_NS);
    presetn = 1'b1;
    $display("reset_x_tb: %0.1f ns: presetn released, sampling starts", $realtime);
    armed = 1'b1;

    // Stay idle with the result sink not ready
    repeat (IDLE_CYCLES) @(posedge clk);

    // Access the registers, send samples, then let the sink take results
    // Every enable bit that a release may have is set, because a status bit left unknown by reset
    // reaches irq only through its enable.
    apb_access(1'b1, IRQ_ENABLE, 32'h1f);
    apb_access(1'b0, STATUS, 32'h0);
    apb_access(1'b0, HOLE, 32'h0);
    apb_access(1'b0, IRQ_STATUS, 32'h0);
    send_samples(16);
    res_tready = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    armed = 1'b0;

    // Report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (sampled[index] > 0 && unknown[index] == 0) begin
        passed++;
        $display("reset_x_tb: %s: %0d edges, none unknown: PASS", names[index], sampled[index]);
      end else begin
        failed++;
        $display("reset_x_tb: %s: %0d edges, %0d unknown from %0.1f ns: FAIL", names[index], sampled[index],
                 unknown[index], first_unknown_ns[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x_tb: %0d control outputs were unknown after reset", failed);
    end
    $finish;
  end

endmodule
