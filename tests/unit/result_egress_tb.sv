// Result egress testbench
module result_egress_tb;

  localparam int BLOCKS = 3000;

  logic        clk;
  logic        rst_n;
  logic        record_valid;
  logic [63:0] record;
  logic        record_block_end;
  logic [4:0]  space;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic        res_tready;
  logic        peak_sent;

  result_egress u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .record_valid     (record_valid),
    .record           (record),
    .record_block_end (record_block_end),
    .space            (space),
    .res_tdata        (res_tdata),
    .res_tlast        (res_tlast),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .peak_sent        (peak_sent)
  );

  int errors;
  int blocks;
  int produced;
  int delivered;
  int lasts;
  int stalled_cycles;
  int drops;
  int full_cycles;
  int peaks;

  // Producer state
  int          block_records;
  int          end_delay;
  logic        block_has_record;
  logic [63:0] serial;
  int          ready_mode;

  logic [64:0] expected [$];
  logic        stall_before;
  logic [64:0] beat_before;
  logic        peak_taken;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Producer of blocks, each with zero or more records and a block end
  task automatic next_block();
    record_block_end <= 1'b1;
    blocks++;
    block_records = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 40);
    end_delay = (block_records == 0) ? $urandom_range(1, 4) : -1;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_block_end <= 1'b0;
      block_records = $urandom_range(1, 24);
      end_delay = -1;
    end else begin
      record_valid <= 1'b0;
      record_block_end <= 1'b0;
      if (blocks < BLOCKS) begin
        if (block_records > 0) begin
          // Count the record pushed in the cycle that ends now, which space does not show yet
          if (space > 5'(record_valid) && $urandom_range(0, 2) != 0) begin
            record_valid <= 1'b1;
            record <= {1'($urandom_range(0, 1)), serial[62:0]};
            serial = serial + 64'h1_0000_0001;
            block_records--;
            if (block_records == 0) begin
              end_delay = $urandom_range(0, 4);
              if (end_delay == 0) begin
                next_block();
              end
            end
          end
        end else if (end_delay <= 1) begin
          next_block();
        end else begin
          end_delay--;
        end
      end
    end
  end

  // Consumer with random ready, single-cycle drops and long stalls
  always @(posedge clk) begin
    if ($urandom_range(0, 499) == 0) begin
      ready_mode = $urandom_range(0, 3);
    end
    case (ready_mode)
      0: res_tready <= ($urandom_range(0, 7) != 0);
      1: res_tready <= ($urandom_range(0, 1) != 0);
      2: res_tready <= ($urandom_range(0, 9) == 0);
      default: res_tready <= 1'b1;
    endcase
  end

  // Reference and stream checks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected.delete();
      stall_before = 1'b0;
      block_has_record = 1'b0;
      peak_taken = 1'b0;
    end else begin
      // Expect peak_sent one edge after a peak record leaves, held or not
      if (peak_sent !== peak_taken) begin
        fail($sformatf("peak_sent %b, expected %b", peak_sent, peak_taken));
      end
      if (peak_sent) begin
        peaks++;
      end
      peak_taken = res_tvalid & res_tready & res_tdata[63];

      if (record_valid) begin
        if (space == 5'd0) begin
          fail("record pushed with no space");
        end
        expected.push_back({1'b0, record});
        produced++;
      end
      if (record_block_end && (record_valid || block_has_record)) begin
        expected[expected.size() - 1][64] = 1'b1;
      end
      block_has_record = ~record_block_end & (record_valid | block_has_record);

      if (space == 5'd0) begin
        full_cycles++;
      end

      // A stalled beat must stay as it was
      if (stall_before && (!res_tvalid || {res_tlast, res_tdata} != beat_before)) begin
        fail("beat changed while stalled");
      end
      if (res_tvalid && !res_tready) begin
        stalled_cycles++;
      end
      if (!stall_before && res_tvalid && !res_tready) begin
        drops++;
      end
      stall_before = res_tvalid & ~res_tready;
      beat_before = {res_tlast, res_tdata};

      if (res_tvalid && res_tready) begin
        logic [64:0] wanted;
        if (expected.size() == 0) begin
          fail("beat with no record");
        end else begin
          wanted = expected.pop_front();
          if ({res_tlast, res_tdata} != wanted) begin
            fail($sformatf("beat %0b %016x, expected %0b %016x", res_tlast, res_tdata, wanted[64], wanted[63:0]));
          end
        end
        delivered++;
        if (res_tlast) begin
          lasts++;
        end
      end
    end
  end

  logic in_reset;

  assign in_reset = ~rst_n;

  always @(posedge clk) begin
    if (in_reset && res_tvalid !== 1'b0) begin
      fail("res_tvalid high in reset");
    end
    if (in_reset && peak_sent !== 1'b0) begin
      fail("peak_sent high in reset");
    end
  end

  initial begin
    errors = 0;
    blocks = 0;
    produced = 0;
    delivered = 0;
    lasts = 0;
    stalled_cycles = 0;
    drops = 0;
    full_cycles = 0;
    peaks = 0;
    serial = 64'h8000_0000_0000_0001;
    ready_mode = 0;
    res_tready = 1'b0;
    record = '0;
    // Assert the reset by an edge, so that it also clears a random start state
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    $display("result_egress_tb: start, %0d blocks", BLOCKS);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Cut the stream once with a reset in mid-traffic
    wait (blocks == BLOCKS / 2);
    repeat ($urandom_range(0, 20)) @(posedge clk);
    $display("result_egress_tb: reset after %0d blocks, %0d records delivered", blocks, delivered);
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    wait (blocks == BLOCKS);
    repeat (2000) @(posedge clk);
    $display("result_egress_tb: %0d records produced, %0d delivered, %0d with res_tlast", produced, delivered, lasts);
    $display("result_egress_tb: %0d peak records sent", peaks);
    $display("result_egress_tb: %0d stalled cycles, %0d stalls begun, %0d cycles with the queue full",
             stalled_cycles, drops, full_cycles);
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never delivered", expected.size()));
    end
    if (drops < 100 || full_cycles == 0 || lasts < BLOCKS / 2 || peaks < delivered / 4) begin
      fail("too few stalls, full cycles, blocks or peak records to be a test");
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
