// Ping scheduler testbench
`timescale 1ns / 1ps
module ping_scheduler_tb;

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECTED_WORDS = 1 << 17;
  localparam int LAG_LATENCY = 6;
  localparam int TIME_LIMIT = 20000000;

  // Stimulus action kinds
  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] WAIT = 4'd1;
  localparam logic [3:0] PING = 4'd2;
  localparam logic [3:0] DEPTH = 4'd3;
  localparam logic [3:0] CONFIG = 4'd4;
  localparam logic [3:0] ENABLE = 4'd5;
  localparam logic [3:0] BLOCK = 4'd6;
  localparam logic [3:0] MAGNITUDE = 4'd7;
  localparam logic [3:0] DRAIN = 4'd8;
  localparam logic [3:0] GAPS = 4'd9;
  localparam logic [3:0] RESET = 4'd10;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic [31:0]      tx_data = '0;
  logic             tx_valid = 1'b0;
  logic             tx_ready;
  logic [31:0]      dp_data = '0;
  logic             dp_valid = 1'b0;
  logic             dp_ready;
  logic [3:0]       code_enable = '0;
  logic [3:0][15:0] code_lead = '0;
  logic [3:0][15:0] code_length = '0;
  logic             block_start = 1'b0;
  logic [2:0]       block_channel = '0;
  logic [29:0]      block_time = '0;
  logic [3:0]       block_codes = '0;
  logic             pass_start = 1'b0;
  logic [1:0]       pass_code = '0;
  logic             lag_valid;
  logic [6:0]       lag_offset = '0;
  logic [30:0]      lag_magnitude;
  logic             pass_end = 1'b0;
  logic             block_end = 1'b0;
  logic             lag_ready;
  logic             record_valid;
  logic [63:0]      record;
  logic             record_block_end;
  logic [4:0]       space;
  logic [7:0]       slot_valid;
  logic             tx_discard;
  logic [63:0]      res_tdata;
  logic             res_tlast;
  logic             res_tvalid;
  logic             res_tready = 1'b1;
  logic             peak_sent;
  logic             peak_taken = 1'b0;

  logic [63:0] stimulus [STIMULUS_WORDS];
  logic [67:0] expected [EXPECTED_WORDS];
  string       case_name;
  int          expected_count;
  int          received = 0;
  int          errors = 0;
  int          discards = 0;
  int          block_ends = 0;
  int          blocks_started = 0;
  int          lags_judged = 0;
  int          stall_cycles = 0;
  int          queue_peak = 0;
  int          peaks_sent = 0;
  longint      cycle = 0;
  int          ready_probability = 65536;
  int          tx_stalled = 0;

  // Link drivers, sequencer request and block state
  logic [31:0] tx_queue [$];
  logic [31:0] dp_queue [$];
  int          requested = 0;
  int          popped = 0;
  logic        request;
  logic [2:0]  request_channel;
  logic [29:0] request_time;
  logic [3:0]  request_codes;
  logic [30:0] request_magnitudes [4][128];
  logic [30:0] running_magnitudes [4][128];
  int          load_gap = 368;
  int          code_gap = 561;

  typedef enum logic [2:0] {
    IDLE,
    EMPTY,
    LOAD,
    MAGNITUDE_PHASE,
    BETWEEN,
    FINISH
  } phase_kind;

  phase_kind   phase = IDLE;
  int          phase_count = 0;
  logic [3:0]  codes_left = '0;
  logic [1:0]  running_code = '0;
  int          reads = 0;
  logic [LAG_LATENCY-1:0] returning = '0;

  ping_scheduler u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .dp_data          (dp_data),
    .dp_valid         (dp_valid),
    .dp_ready         (dp_ready),
    .code_enable      (code_enable),
    .code_lead        (code_lead),
    .code_length      (code_length),
    .block_start      (block_start),
    .block_channel    (block_channel),
    .block_time       (block_time),
    .block_codes      (block_codes),
    .pass_start       (pass_start),
    .pass_code        (pass_code),
    .lag_valid        (lag_valid),
    .lag_offset       (lag_offset),
    .lag_magnitude    (lag_magnitude),
    .pass_end         (pass_end),
    .block_end        (block_end),
    .lag_ready        (lag_ready),
    .record_valid     (record_valid),
    .record           (record),
    .record_block_end (record_block_end),
    .space            (space),
    .slot_valid       (slot_valid),
    .tx_discard       (tx_discard)
  );

  result_egress u_egress (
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

  always #5 clk = ~clk;

  // Draw a pass's magnitudes from the block's seed, as the case generator does
  task automatic draw_magnitudes(input logic [19:0] seed, input logic [1:0] code);
    logic [31:0] state;
    state = {8'd0, seed, code, 2'b01} ^ 32'h9E3779B9;
    for (int x = 0; x < 128; x++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (state[3:0] < 4'd2) begin
        request_magnitudes[code][x] = {1'b0, 27'h10000, state[6:4]};
      end else if (state[3:0] < 4'd4) begin
        request_magnitudes[code][x] = state[31:1];
      end else begin
        request_magnitudes[code][x] = {11'd0, state[31:12]};
      end
    end
  endtask

  assign request = requested != popped;

  function automatic logic [1:0] lowest_code(input logic [3:0] codes);
    for (int k = 0; k < 4; k++) begin
      if (codes[k]) begin
        return 2'(k);
      end
    end
    return 2'd0;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ping_scheduler_tb: %s: cycle %0d: %s", case_name, cycle, text);
    end
  endtask

  // Emulate the block sequencer: a read goes out in every magnitude cycle with lag_ready high and
  // returns as lag_valid six cycles later; block_start follows the previous block_end by a cycle.
  // pass_code changes when the gap before a pass begins and holds through the pass, because the
  // scheduler reserves room for the pass's peak records from it before the first read.
  assign lag_valid = returning[LAG_LATENCY-1];
  assign lag_magnitude = running_magnitudes[running_code][lag_offset];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    block_start <= 1'b0;
    pass_start <= 1'b0;
    pass_end <= 1'b0;
    block_end <= 1'b0;
    returning <= {returning[LAG_LATENCY-2:0], (phase == MAGNITUDE_PHASE) && lag_ready && rst_n};
    if (lag_valid) begin
      lag_offset <= lag_offset + 7'd1;
      lags_judged <= lags_judged + 1;
      if (lag_offset == 7'd127) begin
        pass_end <= 1'b1;
      end
    end
    if ((phase == MAGNITUDE_PHASE) && !lag_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    unique case (phase)
      IDLE: begin
        if (request) begin
          popped <= popped + 1;
          block_start <= 1'b1;
          block_channel <= request_channel;
          block_time <= request_time;
          block_codes <= request_codes;
          running_magnitudes <= request_magnitudes;
          blocks_started <= blocks_started + 1;
          codes_left <= request_codes;
          phase_count <= 0;
          phase <= (request_codes == 4'd0) ? EMPTY : LOAD;
          if (request_codes != 4'd0) begin
            pass_code <= lowest_code(request_codes);
          end
        end
      end
      EMPTY: begin
        block_end <= 1'b1;
        phase <= IDLE;
      end
      LOAD, BETWEEN: begin
        phase_count <= phase_count + 1;
        if (phase_count >= ((phase == LOAD) ? load_gap : code_gap)) begin
          phase <= MAGNITUDE_PHASE;
          pass_start <= 1'b1;
          running_code <= lowest_code(codes_left);
          codes_left[lowest_code(codes_left)] <= 1'b0;
          reads <= 0;
        end
      end
      MAGNITUDE_PHASE: begin
        if (lag_ready) begin
          reads <= reads + 1;
          if (reads == 127) begin
            phase_count <= 0;
            phase <= (codes_left != 4'd0) ? BETWEEN : FINISH;
            if (codes_left != 4'd0) begin
              pass_code <= lowest_code(codes_left);
            end
          end
        end
      end
      default: begin
        if (lag_valid && (lag_offset == 7'd127)) begin
          block_end <= 1'b1;
          phase <= IDLE;
        end
      end
    endcase
    if (!rst_n) begin
      pass_code <= '0;
    end
  end

  // Ping and depth drivers, one beat at a time in order
  always @(posedge clk) begin
    tx_stalled <= (tx_valid && !tx_ready) ? tx_stalled + 1 : 0;
    if (tx_valid && tx_ready) begin
      void'(tx_queue.pop_front());
      tx_valid <= 1'b0;
    end else if (!tx_valid && (tx_queue.size() != 0)) begin
      tx_valid <= 1'b1;
      tx_data <= tx_queue[0];
    end
    if (dp_valid && dp_ready) begin
      void'(dp_queue.pop_front());
      dp_valid <= 1'b0;
    end else if (!dp_valid && (dp_queue.size() != 0)) begin
      dp_valid <= 1'b1;
      dp_data <= dp_queue[0];
    end
  end

  // Drain the result stream with the case's probability
  always @(posedge clk) begin
    res_tready <= ($urandom % 65536) < 32'(ready_probability);
  end

  // Compare every result beat with the expected list
  always @(posedge clk) begin
    if (rst_n && res_tvalid && res_tready) begin
      if (received >= expected_count) begin
        fail($sformatf("record %016x beyond the expected %0d", res_tdata, expected_count));
      end else if ((res_tdata !== expected[received][63:0]) || (res_tlast !== expected[received][64])) begin
        fail($sformatf("record %0d is %016x last %b, expected %016x last %b", received, res_tdata, res_tlast,
                       expected[received][63:0], expected[received][64]));
      end
      received <= received + 1;
    end
  end

  // Expect peak_sent one edge after each peak record leaves
  always @(posedge clk) begin
    if (rst_n && (peak_sent !== peak_taken)) begin
      fail($sformatf("peak_sent %b, expected %b", peak_sent, peak_taken));
    end
    if (rst_n && peak_sent) begin
      peaks_sent <= peaks_sent + 1;
    end
    peak_taken <= rst_n && res_tvalid && res_tready && res_tdata[63];
  end

  // Protocol and internal checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (tx_ready || dp_ready || lag_ready) begin
        fail("a ready is high in reset");
      end
    end else begin
      if (record_valid && (space == 5'd0)) begin
        fail("record written into a full result queue");
      end
      if ((u_dut.queue_count == 3'd4) && u_dut.incoming_write && !u_dut.head_done) begin
        fail("event queue overflow");
      end
      if (int'(u_dut.queue_count) > queue_peak) begin
        queue_peak <= int'(u_dut.queue_count);
      end
      if (pass_start && (u_dut.u_snapshot.start_pending || u_dut.u_snapshot.walk_issue ||
                         (u_dut.u_snapshot.accumulator_judge != 2'd0))) begin
        fail("pass started before the window snapshot was complete");
      end
      if ($isunknown({record_valid, record_block_end, lag_ready, tx_ready, dp_ready, slot_valid, tx_discard})) begin
        fail("unknown control output");
      end
      if (record_valid && $isunknown(record)) begin
        fail("unknown record");
      end
      if (tx_discard) begin
        discards <= discards + 1;
      end
      if (record_block_end) begin
        block_ends <= block_ends + 1;
      end
    end
  end

  // Wait for the links to deliver, except for pings held back behind a ping that waits for a slot
  task automatic wait_links;
    while (((tx_queue.size() != 0) && (tx_stalled < 32)) || (dp_queue.size() != 0) || dp_valid) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic wait_idle;
    while ((requested != popped) || (phase != IDLE)) begin
      @(posedge clk);
    end
  endtask

  initial begin
    logic [63:0] word;
    int          position;
    logic [3:0]  codes;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "window_edges";
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected[i] = {4'hF, 64'd0};
    end
    $readmemh({"tests/cases/unit_ping_scheduler/", case_name, "/stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/unit_ping_scheduler/", case_name, "/expected.hex"}, expected);
    expected_count = 0;
    while (expected[expected_count][67:64] != 4'hF) begin
      expected_count++;
    end
    $display("ping_scheduler_tb: %s: %0d expected records", case_name, expected_count);

    // Give the reset a falling edge, so that it acts from a random start state too
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    position = 0;
    forever begin
      word = stimulus[position];
      position++;
      if (word[63:60] == END) begin
        break;
      end
      unique case (word[63:60])
        WAIT: begin
          repeat (int'(word[31:0])) @(posedge clk);
        end
        PING: begin
          tx_queue.push_back(word[31:0]);
        end
        DEPTH: begin
          dp_queue.push_back(word[31:0]);
        end
        CONFIG: begin
          @(negedge clk);
          code_lead[word[33:32]] = word[31:16];
          code_length[word[33:32]] = word[15:0];
        end
        ENABLE: begin
          @(negedge clk);
          code_enable = word[3:0];
        end
        DRAIN: begin
          ready_probability = int'(word[16:0]);
        end
        GAPS: begin
          load_gap = int'(word[15:0]);
          code_gap = int'(word[31:16]);
        end
        RESET: begin
          wait_idle();
          wait_links();
          while (received < int'(word[47:32])) begin
            @(posedge clk);
          end
          $display("ping_scheduler_tb: %s: core reset for %0d cycles after %0d records", case_name, word[15:0],
                   received);
          @(negedge clk);
          rst_n = 1'b0;
          code_enable = '0;
          code_lead = '0;
          code_length = '0;
          repeat (int'(word[15:0])) @(negedge clk);
          rst_n = 1'b1;
        end
        BLOCK: begin
          codes = word[39:36];
          if (word[35]) begin
            while (requested != popped) begin
              @(posedge clk);
            end
          end else begin
            wait_idle();
            wait_links();
          end
          for (int k = 0; k < 4; k++) begin
            if (codes[k]) begin
              draw_magnitudes(word[59:40], 2'(k));
            end
          end
          while (stimulus[position][63:60] == MAGNITUDE) begin
            request_magnitudes[stimulus[position][41:40]][stimulus[position][38:32]] = stimulus[position][30:0];
            position++;
          end
          request_channel = word[34:32];
          request_time = word[29:0];
          request_codes = codes;
          @(negedge clk);
          requested++;
          while (requested != popped) begin
            @(posedge clk);
          end
          if ((blocks_started % 50) == 0) begin
            $display("ping_scheduler_tb: %s: block %0d, %0d records so far", case_name, blocks_started, received);
          end
        end
        default: begin
          fail($sformatf("unknown stimulus word %016x", word));
        end
      endcase
    end

    // Wait for the last block and every record, then compare the end state
    wait_idle();
    wait_links();
    ready_probability = 65536;
    repeat (400) @(posedge clk);
    if (received != expected_count) begin
      fail($sformatf("%0d records received, %0d expected", received, expected_count));
    end
    if (discards != int'(expected[expected_count][15:0])) begin
      fail($sformatf("%0d discarded pings, %0d expected", discards, expected[expected_count][15:0]));
    end
    if (slot_valid !== expected[expected_count][23:16]) begin
      fail($sformatf("slots in use %08b, %08b expected", slot_valid, expected[expected_count][23:16]));
    end
    if (block_ends != blocks_started) begin
      fail($sformatf("%0d block ends for %0d blocks", block_ends, blocks_started));
    end
    $display("ping_scheduler_tb: %s: %0d blocks, %0d lags, %0d records, %0d read stall cycles, %0d discards",
             case_name, blocks_started, lags_judged, received, stall_cycles, discards);
    $display("ping_scheduler_tb: %s: %0d peak_sent pulses", case_name, peaks_sent);
    $display("ping_scheduler_tb: %s: largest event queue %0d of 4", case_name, queue_peak);
    if (errors == 0) begin
      $display("ping_scheduler_tb: PASS");
    end else begin
      $display("ping_scheduler_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(longint'(TIME_LIMIT) * 10);
    $display("ping_scheduler_tb: %s: FAIL, time limit after %0d records", case_name, received);
    $finish;
  end

endmodule
