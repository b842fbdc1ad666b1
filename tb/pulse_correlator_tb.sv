// Correlator top-level testbench

`timescale 1ns/1ps

module pulse_correlator_tb;

  // Register map
  localparam logic [12:0] CODE_ENABLE      = 13'h000;
  localparam logic [12:0] PRODUCT_SHIFT    = 13'h004;
  localparam logic [12:0] SAMPLE_COUNT     = 13'h008;
  localparam logic [12:0] STATUS           = 13'h00C;
  localparam logic [12:0] IRQ_STATUS       = 13'h010;
  localparam logic [12:0] IRQ_ENABLE       = 13'h014;
  localparam logic [12:0] BLOCK_CYCLES     = 13'h018;
  localparam logic [12:0] BLOCK_CYCLES_MAX = 13'h01C;
  localparam logic [12:0] HOLE             = 13'h020;

  // Action codes of a case
  localparam logic [3:0] ACTION_END          = 4'h0;
  localparam logic [3:0] ACTION_WAIT         = 4'h1;
  localparam logic [3:0] ACTION_SAMPLE       = 4'h2;
  localparam logic [3:0] ACTION_PING         = 4'h3;
  localparam logic [3:0] ACTION_DEPTH        = 4'h4;
  localparam logic [3:0] ACTION_APB_WRITE    = 4'h5;
  localparam logic [3:0] ACTION_APB_READ     = 4'h6;
  localparam logic [3:0] ACTION_CORE_RESET   = 4'h7;
  localparam logic [3:0] ACTION_BRIDGE_RESET = 4'h8;
  localparam logic [3:0] ACTION_RESULT_READY = 4'h9;

  // Tags of expected records
  localparam logic [3:0] TAG_RECORD    = 4'h0;
  localparam logic [3:0] TAG_LAST      = 4'h1;
  localparam logic [3:0] TAG_NOT_READ  = 4'hD;
  localparam logic [3:0] TAG_EPOCH_END = 4'hE;
  localparam logic [3:0] TAG_LIST_END  = 4'hF;

  localparam int  ACTION_ROWS       = 1 << 18;
  localparam int  EXPECTED_ROWS     = 1 << 18;
  localparam real PCLK_PERIOD_NS    = 40.0;
  localparam real PCLK_PHASE_NS     = 7.3179;
  localparam real RESET_MIN_NS      = 160.0;
  localparam int  APB_TIMEOUT       = 400;
  localparam int  ERROR_PRINT_LIMIT = 40;
  localparam int  DRAIN_CYCLES      = 5000;
  localparam int  REPLICA_WAIT      = 128;
  localparam int  PEAK_SET_EDGES    = 1;
  localparam int  PEAK_SWEEP_STEPS  = 10;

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

  // Run state
  real       clk_period_ns;
  real       time_limit_ns;
  string     test_name;
  string     case_name;
  string     phase;
  bit [31:0] random_state;
  bit        checks_armed;
  bit        run_over;
  bit        case_done;
  int        error_count;
  longint    cycle;
  longint    last_progress;
  longint    watchdog_cycles;

  // Stream link checkers
  int sample_link_errors;
  int ping_link_errors;
  int depth_link_errors;
  int result_link_errors;
  int sample_link_beats;
  int ping_link_beats;
  int depth_link_beats;
  int result_link_beats;
  int sample_link_stalls;
  int ping_link_stalls;
  int depth_link_stalls;
  int result_link_stalls;

  stream_monitor #(.WIDTH(35), .NAME("sample")) u_sample_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (checks_armed),
    .valid  (smp_tvalid),
    .ready  (smp_tready),
    .data   ({smp_tid, smp_tdata}),
    .errors (sample_link_errors),
    .beats  (sample_link_beats),
    .stalls (sample_link_stalls)
  );

  stream_monitor #(.WIDTH(32), .NAME("ping")) u_ping_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (checks_armed),
    .valid  (tx_valid),
    .ready  (tx_ready),
    .data   (tx_data),
    .errors (ping_link_errors),
    .beats  (ping_link_beats),
    .stalls (ping_link_stalls)
  );

  stream_monitor #(.WIDTH(32), .NAME("depth")) u_depth_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (checks_armed),
    .valid  (dp_valid),
    .ready  (dp_ready),
    .data   (dp_data),
    .errors (depth_link_errors),
    .beats  (depth_link_beats),
    .stalls (depth_link_stalls)
  );

  stream_monitor #(.WIDTH(65), .NAME("result")) u_result_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (checks_armed),
    .valid  (res_tvalid),
    .ready  (res_tready),
    .data   ({res_tlast, res_tdata}),
    .errors (result_link_errors),
    .beats  (result_link_beats),
    .stalls (result_link_stalls)
  );

  // Helpers
  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns [%s]: %s", $realtime, phase, message);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR %0.1f ns: further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns [%s]: %s", $realtime, phase, message);
  endfunction

  function automatic void kick();
    last_progress = cycle;
  endfunction

  function automatic logic [12:0] code_lead(input int code);
    return 13'(13'h040 + 8 * code);
  endfunction

  function automatic logic [12:0] code_length(input int code);
    return 13'(13'h044 + 8 * code);
  endfunction

  function automatic logic [12:0] replica(input int code, input int bin);
    return 13'(13'h1000 + 4 * (256 * code + bin));
  endfunction

  function automatic string register_name(input logic [12:0] address);
    logic [12:0] word = {address[12:2], 2'b00};
    if (word >= 13'h1000)
      return $sformatf("REPLICA[%0d][%0d]", (word - 13'h1000) / 1024, ((word - 13'h1000) % 1024) / 4);
    if (word >= 13'h040 && word < 13'h060 && word[2])
      return $sformatf("CODE_LENGTH[%0d]", (word - 13'h040) / 8);
    if (word >= 13'h040 && word < 13'h060)
      return $sformatf("CODE_LEAD[%0d]", (word - 13'h040) / 8);
    case (word)
      CODE_ENABLE:      return "CODE_ENABLE";
      PRODUCT_SHIFT:    return "PRODUCT_SHIFT";
      SAMPLE_COUNT:     return "SAMPLE_COUNT";
      STATUS:           return "STATUS";
      IRQ_STATUS:       return "IRQ_STATUS";
      IRQ_ENABLE:       return "IRQ_ENABLE";
      BLOCK_CYCLES:     return "BLOCK_CYCLES";
      BLOCK_CYCLES_MAX: return "BLOCK_CYCLES_MAX";
      default:          return $sformatf("hole 0x%03h", address);
    endcase
  endfunction

  function automatic string direction(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string describe(input logic [63:0] record, input logic last);
    return $sformatf("{kind %0d code %0d channel %0d time %0d magnitude 0x%07h last %0d}",
                     record[63], record[62:61], record[60:58], record[57:28], record[27:0], last);
  endfunction

  task automatic clk_cycles(input longint count);
    for (longint i = 0; i < count; i++) begin
      @(negedge clk);
      kick();
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // Clocks
  task automatic run_clocks();
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  always @(posedge clk)
    cycle = cycle + 1;

  // Latest rising edges, from which the bench plans edges ahead
  realtime clk_rise_at;
  realtime clk_rise_period;
  realtime pclk_rise_at;

  always @(posedge clk) begin
    if (clk_rise_at > 0.0)
      clk_rise_period = $realtime - clk_rise_at;
    clk_rise_at = $realtime;
  end

  always @(posedge pclk)
    pclk_rise_at = $realtime;

  function automatic realtime clk_rise_after(input realtime moment, input int count);
    realtime rising;
    rising = clk_rise_at;
    while (rising <= moment + 0.01)
      rising = rising + clk_rise_period;
    return rising + (count - 1) * clk_rise_period;
  endfunction

  function automatic realtime pclk_rise_after(input realtime moment, input int count);
    realtime rising;
    rising = pclk_rise_at;
    while (rising <= moment + 0.01)
      rising = rising + PCLK_PERIOD_NS;
    return rising + (count - 1) * PCLK_PERIOD_NS;
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (!run_over && cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress for %0d cycles of clk", watchdog_cycles));
      end_run();
    end
  end

  task automatic time_limit();
    #(time_limit_ns);
    fail($sformatf("watchdog: the run reached its limit of %0.0f us", time_limit_ns / 1000.0));
    end_run();
  endtask

  // Core reset tracking
  int core_reset_edges;
  int cycles_since_core_release;

  always @(rst_n)
    core_reset_edges = core_reset_edges + 1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      cycles_since_core_release = 0;
    else if (cycles_since_core_release < 1000000)
      cycles_since_core_release = cycles_since_core_release + 1;
  end

  // Check the link outputs while the core is held in reset and leaves it
  always @(negedge clk) begin
    if (checks_armed) begin
      if (rst_n !== 1'b1 || cycles_since_core_release <= 2) begin
        if (smp_tready !== 1'b0)
          fail("smp_tready is not low while the core is in reset");
        if (tx_ready !== 1'b0)
          fail("tx_ready is not low while the core is in reset");
        if (dp_ready !== 1'b0)
          fail("dp_ready is not low while the core is in reset");
        if (res_tvalid !== 1'b0)
          fail("res_tvalid is not low while the core is in reset");
      end else if (cycles_since_core_release == 3) begin
        if (smp_tready !== 1'b0)
          fail("smp_tready rose within two cycles of the reset synchronizer's release");
      end else if (dp_ready !== 1'b1) begin
        fail("dp_ready is not high while the core is out of reset");
      end
    end
  end

  // The reset is asserted asynchronously, so the outputs must fall before the next edge
  always @(negedge rst_n) begin
    #0.5;
    if (checks_armed && rst_n === 1'b0) begin
      if (smp_tready !== 1'b0 || tx_ready !== 1'b0 || dp_ready !== 1'b0 || res_tvalid !== 1'b0)
        fail("a ready or res_tvalid did not fall at once when rst_n was asserted");
    end
  end

  always @(negedge pclk) begin
    if (checks_armed && presetn === 1'b1) begin
      if ($isunknown(pready) || $isunknown(pslverr) || $isunknown(irq))
        fail($sformatf("APB outputs unknown: pready %b pslverr %b irq %b", pready, pslverr, irq));
    end
    if (checks_armed && presetn === 1'b0) begin
      if (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0)
        fail($sformatf("pready %b, pslverr %b and irq %b are not all low while presetn is asserted", pready,
                       pslverr, irq));
    end
  end

  // The interrupt falls within two edges of pclk once rst_n is asserted
  int pclk_edges_in_core_reset;

  always @(negedge pclk) begin
    if (rst_n !== 1'b0)
      pclk_edges_in_core_reset = 0;
    else if (pclk_edges_in_core_reset < 1000)
      pclk_edges_in_core_reset = pclk_edges_in_core_reset + 1;
    if (checks_armed && pclk_edges_in_core_reset >= 3 && irq !== 1'b0)
      fail($sformatf("irq is %b while rst_n has been asserted for %0d edges of pclk", irq, pclk_edges_in_core_reset));
  end

  // Sample link driver
  int samples_accepted;

  task automatic send_sample(input logic [2:0] channel, input logic [31:0] data);
    smp_tid = channel;
    smp_tdata = data;
    smp_tvalid = 1'b1;
    forever begin
      if (smp_tready === 1'b1) begin
        @(posedge clk);
        if (rst_n === 1'b1)
          break;
      end
      @(negedge clk);
    end
    samples_accepted = samples_accepted + 1;
    kick();
    @(negedge clk);
    smp_tvalid = 1'b0;
  endtask

  // Ping and depth link drivers
  logic [31:0] ping_queue[$];
  logic [31:0] depth_queue[$];
  bit          ping_offered;
  bit          ping_taken;
  bit          depth_offered;
  bit          depth_taken;
  int          ping_gap;
  int          depth_gap;
  int          pings_accepted;
  int          depths_accepted;
  bit          link_gaps;

  function automatic int next_link_gap();
    return link_gaps ? random_below(4) : 0;
  endfunction

  // Act 0.25 ns after the falling edge, so that events queued on that edge leave in the same cycle in
  // every simulator
  always @(negedge clk) begin
    #(0.25);
    if (ping_taken) begin
      ping_taken = 1'b0;
      tx_valid = 1'b0;
    end
    if (tx_valid !== 1'b1 && checks_armed) begin
      if (ping_gap > 0) begin
        ping_gap = ping_gap - 1;
      end else if (ping_queue.size() > 0) begin
        tx_data = ping_queue.pop_front();
        tx_valid = 1'b1;
        ping_gap = next_link_gap();
      end
    end
    ping_offered = (tx_valid === 1'b1) && (tx_ready === 1'b1);
  end

  always @(posedge clk) begin
    if (ping_offered) begin
      ping_offered = 1'b0;
      if (rst_n === 1'b1) begin
        ping_taken = 1'b1;
        pings_accepted = pings_accepted + 1;
        kick();
      end
    end
  end

  always @(negedge clk) begin
    #(0.25);
    if (depth_taken) begin
      depth_taken = 1'b0;
      dp_valid = 1'b0;
    end
    if (dp_valid !== 1'b1 && checks_armed) begin
      if (depth_gap > 0) begin
        depth_gap = depth_gap - 1;
      end else if (depth_queue.size() > 0) begin
        dp_data = depth_queue.pop_front();
        dp_valid = 1'b1;
        depth_gap = next_link_gap();
      end
    end
    depth_offered = (dp_valid === 1'b1) && (dp_ready === 1'b1);
  end

  always @(posedge clk) begin
    if (depth_offered) begin
      depth_offered = 1'b0;
      if (rst_n === 1'b1) begin
        depth_taken = 1'b1;
        depths_accepted = depths_accepted + 1;
        kick();
      end
    end
  end

  function automatic int pings_pending();
    return ping_queue.size() + (tx_valid === 1'b1 ? 1 : 0);
  endfunction

  function automatic int depths_pending();
    return depth_queue.size() + (dp_valid === 1'b1 ? 1 : 0);
  endfunction

  // Longest stop of the sample link while the core is out of reset
  int sample_ready_low;
  int sample_ready_low_longest;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycles_since_core_release > 4 && smp_tready === 1'b0) begin
      sample_ready_low = sample_ready_low + 1;
      if (sample_ready_low > sample_ready_low_longest)
        sample_ready_low_longest = sample_ready_low;
    end else begin
      sample_ready_low = 0;
    end
  end

  // Ping link occupancy
  bit ping_link_empty;

  always @(negedge rst_n)
    ping_link_empty = 1'b1;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && tx_valid === 1'b1 && tx_ready === 1'b1)
      ping_link_empty = 1'b0;
  end

  // Mark the link empty once a test has seen the effect of its last event in the registers
  function automatic void ping_link_drained();
    if (pings_pending() == 0)
      ping_link_empty = 1'b1;
  endfunction

  // Check tx_ready while the link is known to hold no event
  always @(negedge clk) begin
    if (checks_armed && rst_n === 1'b1 && cycles_since_core_release > 3 && ping_link_empty && tx_ready !== 1'b1)
      fail("tx_ready is low while the core is out of reset and the ping link holds no event");
  end

  // Case contents
  logic [63:0] actions[ACTION_ROWS];
  logic [67:0] expected[EXPECTED_ROWS];
  int          action_count;
  int          expected_count;
  int          expected_epochs;

  // Result monitor
  bit          case_running;
  bit          random_result_ready;
  int          result_ready_low;
  bit          result_offered;
  logic [63:0] offered_record;
  logic        offered_last;
  int          expected_index;
  int          epoch;
  int          epoch_records;
  int          records_taken;
  int          shared_samples;
  bit [3:0]    lag_claims[bit [32:0]];

  // Window peak records, held on the port while the gate is on until the bench releases one
  bit          peak_gate;
  bit          peak_release;
  bit          case_abandoned;
  int          peak_records;
  int          lag_records;
  realtime     peak_taken_at;

  // WINDOW_PEAK and IRQ_ENABLE[3] as the bench expects them
  bit          peak_flag;
  bit          peak_flag_known;
  bit          peak_enable;
  bit          peak_enable_known;
  int          peak_case_checks;

  // Paced result stream of a case: held low, or high in one cycle of every period
  int          pace_cycles;
  int          pace_period;
  int          pace_phase;
  int          pace_left;
  bit          pace_counting;
  int          pace_counted;
  bit          pace_irq_before;

  function automatic void pace_result_stream(input logic [63:0] action);
    if (pace_left != 0)
      fail("a paced result stream starts before the last one's check has finished");
    pace_cycles = int'(action[31:0]);
    pace_period = int'(action[47:32]);
    pace_left = int'(action[55:48]);
    pace_phase = 0;
    pace_counting = 1'b0;
    pace_counted = 0;
    pace_irq_before = 1'b1;
    note($sformatf("result stream %s for %0d cycles%s", pace_period == 0 ? "held low" :
                   $sformatf("ready once in %0d cycles", pace_period), pace_cycles,
                   pace_left == 0 ? "" : $sformatf(", %0d records expected after BLOCK_DONE", pace_left)));
  endfunction

  // Count the records that leave after the interrupt of BLOCK_DONE rises
  always @(negedge clk) begin
    if (pace_cycles > 0 && pace_left != 0 && !pace_counting && irq === 1'b1 && pace_irq_before === 1'b0) begin
      pace_counting = 1'b1;
      pace_counted = 0;
      note("BLOCK_DONE raised irq while the result stream is paced");
    end
    pace_irq_before = irq;
  end

  function automatic void count_paced_record(input logic last);
    if (!pace_counting)
      return;
    pace_counted = pace_counted + 1;
    if (last) begin
      if (pace_counted != pace_left)
        fail($sformatf("%0d records left after BLOCK_DONE under a paced result stream, expected %0d",
                       pace_counted, pace_left));
      else
        note($sformatf("%0d records left after BLOCK_DONE, as expected", pace_counted));
      pace_counting = 1'b0;
      pace_left = 0;
    end
  endfunction

  function automatic logic next_result_ready();
    int draw;
    if (pace_cycles > 0) begin
      pace_cycles = pace_cycles - 1;
      pace_phase = pace_phase + 1;
      if (pace_cycles == 0 && pace_left != 0) begin
        fail($sformatf("the paced result stream ended before its block's last record left (%0d counted)",
                       pace_counted));
        pace_left = 0;
        pace_counting = 1'b0;
      end
      return pace_period != 0 && pace_phase % pace_period == 0;
    end
    if (!random_result_ready)
      return 1'b1;
    if (result_ready_low > 0) begin
      result_ready_low = result_ready_low - 1;
      return 1'b0;
    end
    draw = random_below(100);
    if (draw < 18)
      return 1'b0;
    if (draw < 20) begin
      result_ready_low = 1 + random_below(12);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void count_claim(input logic [63:0] record);
    bit [32:0] key;
    bit [3:0]  code_bit;
    if ($isunknown(record) || record[63] !== 1'b0)
      return;
    key = {record[60:58], record[57:28]};
    code_bit = 4'b0001 << record[62:61];
    if (lag_claims.exists(key)) begin
      if ((lag_claims[key] & ~code_bit) != 4'b0000)
        shared_samples = shared_samples + 1;
      lag_claims[key] = lag_claims[key] | code_bit;
    end else begin
      lag_claims[key] = code_bit;
    end
  endfunction

  function automatic void take_record(input logic [63:0] record, input logic last);
    logic [3:0] tag;
    kick();
    records_taken = records_taken + 1;
    count_claim(record);
    if (record[63] === 1'b1) begin
      peak_records = peak_records + 1;
      peak_taken_at = $realtime;
      peak_flag = 1'b1;
      peak_flag_known = 1'b1;
    end else begin
      lag_records = lag_records + 1;
    end
    if (!case_running) begin
      fail($sformatf("record %s outside the case", describe(record, last)));
      return;
    end
    count_paced_record(last);
    tag = expected[expected_index][67:64];
    if (tag == TAG_EPOCH_END || tag == TAG_LIST_END) begin
      fail($sformatf("record %s of epoch %0d follows its last expected record", describe(record, last), epoch));
      return;
    end
    if (record !== expected[expected_index][63:0] || last !== tag[0])
      fail($sformatf("record %0d of epoch %0d is %s, expected %s", epoch_records, epoch,
                     describe(record, last), describe(expected[expected_index][63:0], tag[0])));
    expected_index = expected_index + 1;
    epoch_records = epoch_records + 1;
  endfunction

  always @(negedge clk) begin
    res_tready = checks_armed ? next_result_ready() : 1'b0;
    if (peak_gate && res_tvalid === 1'b1 && res_tdata[63] === 1'b1) begin
      res_tready = res_tready && peak_release;
      peak_release = 1'b0;
    end
    result_offered = checks_armed && res_tvalid === 1'b1 && res_tready === 1'b1;
    offered_record = res_tdata;
    offered_last = res_tlast;
  end

  always @(posedge clk) begin
    if (result_offered) begin
      result_offered = 1'b0;
      if (rst_n === 1'b1)
        take_record(offered_record, offered_last);
    end
  end

  // Start a new epoch at a core reset. The records of the old one must be a prefix of its list.
  function automatic void core_reset_asserted();
    int cut;
    lag_claims.delete();
    if (!case_running || case_abandoned)
      return;
    cut = 0;
    while (expected[expected_index][67:64] == TAG_RECORD || expected[expected_index][67:64] == TAG_LAST) begin
      expected_index = expected_index + 1;
      cut = cut + 1;
    end
    if (expected[expected_index][67:64] == TAG_EPOCH_END) begin
      note($sformatf("epoch %0d ends at a core reset with %0d records, %0d expected ones cut",
                     epoch, epoch_records, cut));
      expected_index = expected_index + 1;
      epoch = epoch + 1;
      epoch_records = 0;
    end else begin
      fail($sformatf("core reset in epoch %0d, but the expected list has no further epoch", epoch));
    end
  endfunction

  // APB master
  bit          apb_pending;
  bit          apb_request_write;
  logic [12:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_request_mask;
  bit          apb_request_check_error;
  logic        apb_request_error;
  bit          apb_request_immediate;
  bit          apb_request_may_abort;
  logic [31:0] apb_data;
  logic        apb_error;
  bit          apb_aborted;
  int          apb_accesses;
  int          replica_fastest;
  int          replica_slowest;

  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // Run one transfer. A bridge reset during it abandons the transfer, as a master in the same reset would.
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                            input bit immediate, output logic [31:0] read_data, output logic error,
                            output bit aborted);
    int access_cycles;
    int reset_edges_at_setup;
    bit core_reset_at_setup;
    bit completed;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    completed = 1'b0;
    if (!immediate)
      @(negedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end

    // Setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : random_word();
    @(posedge pclk);
    reset_edges_at_setup = core_reset_edges;
    core_reset_at_setup = (rst_n === 1'b0);
    @(negedge pclk);

    // Access phase
    access_cycles = 0;
    if (presetn === 1'b1) begin
      penable = 1'b1;
      forever begin
        access_cycles = access_cycles + 1;
        if (pready === 1'b1) begin
          read_data = prdata;
          error = pslverr;
          @(posedge pclk);
          completed = (presetn === 1'b1);
          break;
        end
        if (access_cycles >= APB_TIMEOUT) begin
          fail($sformatf("%s of %s: pready stayed low for %0d cycles of pclk",
                         direction(write), register_name(address), access_cycles));
          end_run();
        end
        @(negedge pclk);
        if (presetn !== 1'b1)
          break;
      end
    end
    aborted = !completed;
    if (completed)
      @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (aborted)
      return;

    // Check the answer
    apb_accesses = apb_accesses + 1;
    kick();
    if ($isunknown(error))
      fail($sformatf("pslverr unknown at the end of an access to %s", register_name(address)));
    if (error === 1'b1 && read_data !== 32'h0)
      fail($sformatf("%s of %s answered pslverr with prdata %h", direction(write),
                     register_name(address), read_data));
    if (!write && error === 1'b0 && $isunknown(read_data))
      fail($sformatf("read of %s returned unknown bits %h", register_name(address), read_data));
    if (access_cycles < 3)
      fail($sformatf("access to %s took %0d cycles of pclk in the access phase, fewer than three",
                     register_name(address), access_cycles));
    if (core_reset_at_setup && rst_n === 1'b0 && core_reset_edges == reset_edges_at_setup && error !== 1'b1)
      fail($sformatf("%s of %s during a core reset completed without pslverr",
                     direction(write), register_name(address)));

    // Bound the wait of a replica access behind the lanes. The fastest replica access seen stands for one
    // that met no lane, and two pclk cycles cover the phase of the two synchronizers. The two-lane wait
    // also bounds a one-lane top.
    if (address >= 13'h1000 && error === 1'b0 && core_reset_edges == reset_edges_at_setup) begin
      if (access_cycles < replica_fastest)
        replica_fastest = access_cycles;
      if (access_cycles > replica_slowest)
        replica_slowest = access_cycles;
      if (access_cycles > replica_fastest + $rtoi($ceil(REPLICA_WAIT * clk_period_ns / PCLK_PERIOD_NS)) + 2)
        fail($sformatf("%s of %s took %0d cycles of pclk, more than %0d cycles of clk behind the lanes",
                       direction(write), register_name(address), access_cycles, REPLICA_WAIT));
    end
  endtask

  // Serve every transfer from one process, so that the simulator builds the master once
  initial begin : apb_agent
    apb_pending = 1'b0;
    apb_accesses = 0;
    replica_fastest = APB_TIMEOUT;
    replica_slowest = 0;
    forever begin
      wait (apb_pending);
      apb_access(apb_request_write, apb_request_address, apb_request_data, apb_request_immediate,
                 apb_data, apb_error, apb_aborted);
      if (apb_aborted) begin
        if (!apb_request_may_abort)
          fail($sformatf("%s of %s was abandoned", direction(apb_request_write),
                         register_name(apb_request_address)));
      end else if (apb_request_check_error && apb_error !== apb_request_error) begin
        fail($sformatf("%s of %s answered pslverr %b, expected %b", direction(apb_request_write),
                       register_name(apb_request_address), apb_error, apb_request_error));
      end else if (!apb_request_write && apb_error === 1'b0 &&
                   (apb_data & apb_request_mask) !== (apb_request_data & apb_request_mask)) begin
        fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(apb_request_address), apb_data,
                       apb_request_data, apb_request_mask));
      end
      apb_pending = 1'b0;
    end
  end

  // Post a transfer to the agent and wait for its answer in apb_data, apb_error and apb_aborted
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              input logic [31:0] mask, input bit check_error, input logic expect_error,
                              input bit immediate, input bit may_abort);
    realtime posted;
    int      reset_edges;
    while (apb_pending)
      @(negedge pclk);
    posted = $realtime;
    reset_edges = core_reset_edges;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_mask = mask;
    apb_request_check_error = check_error;
    apb_request_error = expect_error;
    apb_request_immediate = immediate;
    apb_request_may_abort = may_abort;
    apb_pending = 1'b1;
    wait (!apb_pending);
    track_interrupt_write(write, address, data, posted, reset_edges);
  endtask

  // Follow the writes of IRQ_STATUS[3] and IRQ_ENABLE[3]. A peak record taken near a clear, or a reset
  // during the write, leaves the value open until the next record.
  function automatic void track_interrupt_write(input bit write, input logic [12:0] address,
                                                input logic [31:0] data, input realtime posted,
                                                input int reset_edges);
    logic [12:0] word;
    bit          unsure;
    word = {address[12:2], 2'b00};
    if (!write || (word != IRQ_STATUS && word != IRQ_ENABLE))
      return;
    if (!apb_aborted && apb_error === 1'b1)
      return;
    unsure = apb_aborted || core_reset_edges != reset_edges;
    if (word == IRQ_ENABLE) begin
      peak_enable = data[3];
      peak_enable_known = !unsure;
    end else if (data[3]) begin
      peak_flag = 1'b0;
      peak_flag_known = !unsure && peak_taken_at < posted - PEAK_SET_EDGES * clk_period_ns - 1.0;
    end
  endfunction

  always @(negedge rst_n) begin
    peak_flag = 1'b0;
    peak_flag_known = 1'b1;
    peak_enable = 1'b0;
    peak_enable_known = 1'b1;
  end

  // Check bit 3 of a case's read of IRQ_STATUS or IRQ_ENABLE against the records and writes seen
  function automatic void check_case_interrupt_read(input logic [12:0] word, input realtime posted);
    if (word == IRQ_ENABLE && peak_enable_known) begin
      peak_case_checks = peak_case_checks + 1;
      if (apb_data[3] !== peak_enable)
        fail($sformatf("IRQ_ENABLE reads %h, expected bit 3 to be %b", apb_data, peak_enable));
    end
    if (word == IRQ_STATUS && peak_flag_known && peak_taken_at < posted - PEAK_SET_EDGES * clk_period_ns - 1.0) begin
      peak_case_checks = peak_case_checks + 1;
      if (apb_data[3] !== peak_flag)
        fail($sformatf("IRQ_STATUS reads %h, expected WINDOW_PEAK to be %b after %0d peak records", apb_data,
                       peak_flag, peak_records));
    end
  endfunction

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b1, address, data, 32'h0, 1'b1, expect_error, 1'b0, 1'b0);
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b0, address, 32'h0, 32'h0, 1'b1, expect_error, 1'b0, 1'b0);
    data = apb_data;
  endtask

  task automatic apb_check(input logic [12:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    apb_transfer(1'b0, address, value, mask, 1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // Transfer that a reset may cut, judged by the caller
  task automatic apb_try(input bit write, input logic [12:0] address, input logic [31:0] data, input bit immediate);
    apb_transfer(write, address, data, 32'h0, 1'b0, 1'b0, immediate, 1'b1);
  endtask

  // Read until the register shows the value, for effects whose latency is not stated
  task automatic apb_poll(input logic [12:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    int          polls;
    polls = 0;
    data = ~value;
    while ((data & mask) !== (value & mask) && polls < 200) begin
      apb_read(address, data);
      polls = polls + 1;
    end
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s still reads %h after %0d reads, expected %h (mask %h)", register_name(address), data,
                     polls, value, mask));
  endtask

  task automatic wait_irq(input logic level, input string why);
    pclk_cycles(6);
    if (irq !== level)
      fail($sformatf("irq is %b, expected %b %s", irq, level, why));
  endtask

  // Resets
  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    core_reset_asserted();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_bridge_reset(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Pulse rst_n (kind 0), presetn (kind 1) or both, presetn lag_ns later (kind 2)
  task automatic pulse_resets(input int kind, input real length_ns, input real lag_ns = 0.0);
    case (kind)
      0: pulse_core_reset(length_ns);
      1: pulse_bridge_reset(length_ns);
      default:
        fork
          pulse_core_reset(length_ns);
          begin
            #(lag_ns);
            pulse_bridge_reset(length_ns);
          end
        join
    endcase
  endtask

  // Let both synchronizers release before the bench uses the block
  task automatic settle_after_reset();
    pclk_cycles(8);
    @(negedge clk);
  endtask

  // Check every register's reset value
  task automatic check_reset_values();
    apb_check(CODE_ENABLE, 32'h0);
    apb_check(PRODUCT_SHIFT, 32'd15);
    apb_check(SAMPLE_COUNT, 32'h0);
    apb_check(STATUS, 32'h0);
    apb_check(IRQ_STATUS, 32'h0);
    apb_check(IRQ_ENABLE, 32'h0);
    apb_check(BLOCK_CYCLES, 32'h0);
    apb_check(BLOCK_CYCLES_MAX, 32'h0);
    for (int code = 0; code < 4; code++) begin
      apb_check(code_lead(code), 32'h0);
      apb_check(code_length(code), 32'h0);
    end
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after reset", irq));
  endtask

  // Background traffic with every code disabled, so that no record is due
  bit traffic_on;
  bit traffic_running;

  task automatic traffic_loop();
    int channel;
    channel = random_below(8);
    traffic_running = 1'b1;
    @(negedge clk);
    while (traffic_on) begin
      send_sample(3'(channel), random_word());
      channel = (channel + 1) % 8;
      if (random_below(16) == 0)
        depth_queue.push_back({3'(random_below(8)), 9'h0, 20'(random_below(5000))});
      if (random_below(64) == 0)
        ping_queue.push_back({2'(random_below(4)), 30'(random_word())});
      clk_cycles(2 + random_below(6));
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running || pings_pending() > 0 || depths_pending() > 0)
      @(negedge clk);
    clk_cycles(8);
  endtask

  int cut_abandoned;
  int cut_refused;
  int cut_completed;

  function automatic string reset_name(input int kind);
    case (kind)
      0:       return "rst_n";
      1:       return "presetn";
      default: return "both resets";
    endcase
  endfunction

  // Cut one transfer by a reset that starts step cycles of clk after its setup phase is driven
  task automatic cut_transfer(input int kind, input bit write, input int step);
    logic [12:0] target;
    logic [12:0] other;
    logic [31:0] first_value;
    logic [31:0] other_value;
    logic [31:0] cut_value;
    logic [31:0] last_value;
    logic [31:0] data;
    logic [31:0] seen;
    logic        error;
    bit          aborted;
    bit          core;
    string       label;

    target = code_lead(step % 4);
    other = code_length(step % 4);
    first_value = (random_word() & 32'hffff_0000) | 32'h1000 | 32'(step);
    other_value = 32'h2000 | 32'(step);
    cut_value = (random_word() & 32'hffff_0000) | 32'h3000 | 32'(step);
    last_value = 32'h4000 | 32'(step);
    core = (kind != 1);
    label = $sformatf("%s cut by %s at step %0d", direction(write), reset_name(kind), step);

    apb_write(target, first_value);
    apb_write(other, other_value);
    fork
      begin
        apb_try(write, target, cut_value, 1'b0);
        data = apb_data;
        error = apb_error;
        aborted = apb_aborted;
        if (aborted)
          cut_abandoned = cut_abandoned + 1;
        else if (error === 1'b1)
          cut_refused = cut_refused + 1;
        else
          cut_completed = cut_completed + 1;
      end
      begin
        @(negedge pclk);
        #(step * clk_period_ns + 0.29);
        pulse_resets(kind, RESET_MIN_NS, kind == 2 ? (step % 3) * 7.1 : 0.0);
      end
    join
    settle_after_reset();

    // Check the cut access took effect once or not at all
    if (write) begin
      apb_read(target, seen);
      seen = seen & 32'hffff;
      if (core) begin
        if (seen !== 32'h0 && !(seen === (cut_value & 32'hffff) && !aborted && error === 1'b0))
          fail($sformatf("%s: register reads %h after the reset (pslverr %b, abandoned %0d)",
                         label, seen, error, aborted));
      end else if (aborted) begin
        if (seen !== (first_value & 32'hffff) && seen !== (cut_value & 32'hffff))
          fail($sformatf("%s: abandoned write left %h, neither old nor new", label, seen));
      end else if (error === 1'b1) begin
        if (seen !== (first_value & 32'hffff))
          fail($sformatf("%s: write answered pslverr but left %h", label, seen));
      end else if (seen !== (cut_value & 32'hffff)) begin
        fail($sformatf("%s: completed write left %h", label, seen));
      end
    end else if (!aborted && error === 1'b0 && data !== (first_value & 32'hffff)) begin
      fail($sformatf("%s: completed read returned %h, expected %h", label, data, first_value & 32'hffff));
    end

    // Check that no stale answer or late replay follows
    apb_check(other, core ? 32'h0 : other_value);
    apb_write(target, last_value);
    apb_check(target, last_value);
    clk_cycles(30);
    apb_check(target, last_value);
  endtask

  task automatic sweep_transfers(input int kind);
    int steps;
    steps = $rtoi(10.0 * PCLK_PERIOD_NS / clk_period_ns) + 1;
    note($sformatf("cutting writes and reads by %s in %0d steps of one clk cycle", reset_name(kind), steps));
    cut_abandoned = 0;
    cut_refused = 0;
    cut_completed = 0;
    for (int step = 0; step < steps; step++) begin
      cut_transfer(kind, 1'b1, step);
      cut_transfer(kind, 1'b0, step);
    end
    note($sformatf("%0d transfers cut by %s: %0d abandoned, %0d answered pslverr, %0d completed",
                   2 * steps, reset_name(kind), cut_abandoned, cut_refused, cut_completed));
  endtask

  // Write in the first cycle of pclk after a reset ends, and check it took effect once or not at all
  task automatic access_after_reset(input int kind);
    logic [12:0] target;
    logic [31:0] first_value;
    logic [31:0] value;
    logic [31:0] seen;
    logic        error;
    bit          aborted;
    target = code_lead(1);
    first_value = 32'h0000_1111;
    value = 32'h0000_5000 | (random_word() & 32'h0fff);
    apb_write(target, first_value);
    @(negedge clk);
    #(clk_period_ns * 0.37);
    pulse_resets(kind, RESET_MIN_NS, 3.3);
    apb_try(1'b1, target, value, 1'b1);
    error = apb_error;
    aborted = apb_aborted;
    if (aborted) begin
      fail("the write in the first cycle after a reset was abandoned");
      return;
    end
    settle_after_reset();
    apb_read(target, seen);
    if (kind == 1 && error !== 1'b0)
      fail("the write in the first cycle after presetn alone was not completed normally");
    if (error === 1'b1 && seen !== (kind == 1 ? first_value : 32'h0))
      fail($sformatf("write in the first cycle after reset answered pslverr but %s reads %h",
                     register_name(target), seen));
    if (error === 1'b0 && seen !== value)
      fail($sformatf("write in the first cycle after reset completed but %s reads %h, expected %h",
                     register_name(target), seen, value));
    note($sformatf("write in the first cycle after %s: pslverr %b", reset_name(kind), error));
  endtask

  // Register test
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] words[40];
    logic [31:0] cycles;
    int          index;
    int          start;
    logic [12:0] holes[16];

    phase = "registers";
    note("read and write masks, aliasing, read-only registers");
    apb_write(CODE_ENABLE, 32'hffff_fff0);
    apb_check(CODE_ENABLE, 32'h0);
    apb_write(CODE_ENABLE, 32'h5);
    apb_check(CODE_ENABLE, 32'h5);
    apb_write(CODE_ENABLE, 32'ha);
    apb_check(CODE_ENABLE, 32'ha);
    apb_write(CODE_ENABLE, 32'h0);
    apb_check(CODE_ENABLE, 32'h0);
    apb_write(PRODUCT_SHIFT, 32'hffff_ffff);
    apb_check(PRODUCT_SHIFT, 32'hf);
    apb_write(PRODUCT_SHIFT, 32'h3);
    apb_check(PRODUCT_SHIFT, 32'h3);
    apb_write(PRODUCT_SHIFT, 32'd15);
    apb_write(IRQ_ENABLE, 32'hffff_ffff);
    apb_check(IRQ_ENABLE, 32'h1f);
    apb_write(IRQ_ENABLE, 32'h0);
    for (int code = 0; code < 4; code++) begin
      apb_write(code_lead(code), 32'hffff_ffff);
      apb_check(code_lead(code), 32'hffff);
      apb_write(code_length(code), 32'hffff_ffff);
      apb_check(code_length(code), 32'hffff);
    end
    for (int code = 0; code < 4; code++) begin
      apb_write(code_lead(code), 32'hdead_0000 | 32'(16'h0101 << code));
      apb_write(code_length(code), 32'hbeef_0000 | 32'(16'h1010 << code));
    end
    for (int code = 0; code < 4; code++) begin
      apb_check(code_lead(code), 32'(16'h0101 << code));
      apb_check(code_length(code), 32'(16'h1010 << code));
    end

    // Read-only registers ignore writes without error
    apb_write(SAMPLE_COUNT, 32'hffff_ffff);
    apb_write(STATUS, 32'hffff_ffff);
    apb_write(BLOCK_CYCLES, 32'hffff_ffff);
    apb_write(IRQ_STATUS, 32'hffff_ffff);
    apb_check(SAMPLE_COUNT, 32'h0);
    apb_check(STATUS, 32'h0);
    apb_check(BLOCK_CYCLES, 32'h0);
    apb_check(IRQ_STATUS, 32'h0);

    // Address bits [1:0] are ignored
    apb_check(13'h006, 32'd15);
    apb_write(13'h043, 32'h0000_1234);
    apb_check(code_lead(0), 32'h1234);
    apb_write(code_lead(0), 32'h0101);

    note("holes in the map");
    holes = '{13'h020, 13'h024, 13'h028, 13'h02c, 13'h030, 13'h034, 13'h038, 13'h03c,
              13'h060, 13'h064, 13'h07c, 13'h080, 13'h0fc, 13'h400, 13'h800, 13'hffc};
    foreach (holes[i]) begin
      apb_read(holes[i], data, 1'b1);
      apb_write(holes[i], 32'hffff_ffff, 1'b1);
    end
    apb_check(CODE_ENABLE, 32'h0);
    apb_check(PRODUCT_SHIFT, 32'd15);
    apb_check(IRQ_ENABLE, 32'h0);
    apb_check(IRQ_STATUS, 32'h10);
    for (int code = 0; code < 4; code++) begin
      apb_check(code_lead(code), 32'(16'h0101 << code));
      apb_check(code_length(code), 32'(16'h1010 << code));
      apb_write(code_lead(code), 32'h0);
      apb_write(code_length(code), 32'h0);
    end

    note("replica words and refused writes");
    index = 0;
    for (int code = 0; code < 4; code++) begin
      for (int bin = 0; bin < 256; bin++) begin
        if (bin inside {0, 1, 2, 3, 126, 127, 128, 129, 254, 255}) begin
          words[index] = random_word();
          apb_write(replica(code, bin), words[index]);
          index = index + 1;
        end
      end
    end
    index = 0;
    for (int code = 0; code < 4; code++) begin
      for (int bin = 0; bin < 256; bin++) begin
        if (bin inside {0, 1, 2, 3, 126, 127, 128, 129, 254, 255}) begin
          apb_check(replica(code, bin), words[index]);
          index = index + 1;
        end
      end
    end
    apb_write(CODE_ENABLE, 32'h8);
    apb_write(replica(3, 0), ~words[30], 1'b1);
    apb_write(replica(3, 255), ~words[39], 1'b1);
    apb_write(replica(2, 0), ~words[20]);
    apb_check(replica(3, 0), words[30]);
    apb_check(replica(3, 255), words[39]);
    apb_check(replica(2, 0), ~words[20]);
    apb_write(CODE_ENABLE, 32'h0);
    apb_write(replica(3, 0), ~words[30]);
    apb_check(replica(3, 0), ~words[30]);

    note("TX_DISCARD and the interrupt");
    ping_queue.push_back({2'd2, 30'd1000});
    while (pings_pending() > 0)
      @(negedge clk);
    apb_poll(IRQ_STATUS, 32'h14);
    ping_link_drained();
    wait_irq(1'b0, "with every enable clear");
    apb_write(IRQ_ENABLE, 32'h4);
    wait_irq(1'b1, "with TX_DISCARD set and enabled");
    apb_write(IRQ_ENABLE, 32'h3);
    wait_irq(1'b0, "with TX_DISCARD set but not enabled");
    apb_write(IRQ_ENABLE, 32'h4);
    wait_irq(1'b1, "with TX_DISCARD enabled again");
    apb_write(IRQ_STATUS, 32'h3);
    apb_check(IRQ_STATUS, 32'h14);
    wait_irq(1'b1, "after clearing other bits");
    apb_write(IRQ_STATUS, 32'h4);
    apb_check(IRQ_STATUS, 32'h10);
    wait_irq(1'b0, "after TX_DISCARD was cleared");
    apb_write(IRQ_STATUS, 32'h10);
    apb_check(IRQ_STATUS, 32'h0);

    note("a block of code 1 on channel 0: BUSY, BLOCK_DONE, SAMPLE_STALL, BLOCK_CYCLES");
    for (int bin = 0; bin < 256; bin++)
      apb_write(replica(1, bin), 32'h0);
    apb_write(CODE_ENABLE, 32'h2);
    apb_write(IRQ_ENABLE, 32'h7);
    start = samples_accepted;
    fork
      begin
        @(negedge clk);
        send_sample(3'd3, random_word());
        send_sample(3'd5, random_word());
        for (int i = 0; i < 264; i++)
          send_sample(3'd0, random_word());
      end
      begin
        while (samples_accepted < start + 258)
          @(negedge clk);
        apb_read(STATUS, data);
        if (data !== 32'h0000_000b)
          fail($sformatf("STATUS reads %h during the first block of channel 0, expected BUSY, STARTED and code 1", data));

        // Run back-to-back replica accesses on both macros through the block's product phase
        for (int pair = 0; pair < 20; pair++) begin
          words[pair] = random_word();
          apb_write(replica(2 + pair % 2, 100 + pair), words[pair]);
          apb_check(replica(2 + pair % 2, 100 + pair), words[pair]);
          apb_write(replica(2 + pair % 2, 101 + pair), ~words[pair]);
          if (pair > 0)
            apb_check(replica(2 + (pair - 1) % 2, 100 + pair - 1), words[pair - 1]);
        end
      end
    join
    note($sformatf("replica accesses took %0d to %0d cycles of pclk", replica_fastest, replica_slowest));
    index = 0;
    data = 32'h0;
    while (data[0] !== 1'b1 && index < 100) begin
      pclk_cycles(10);
      apb_read(IRQ_STATUS, data);
      index = index + 1;
    end
    apb_check(IRQ_STATUS, 32'h3);
    apb_check(SAMPLE_COUNT, 32'd264);
    apb_check(STATUS, 32'h2);
    apb_read(BLOCK_CYCLES, cycles);
    // Planned 929 cycles with two lanes and 1,057 with one. A lost or repeated phase falls outside.
    if (cycles < 32'd900 || cycles > 32'd1100)
      fail($sformatf("BLOCK_CYCLES reads %0d after a block of one code, planned 929", cycles));
    apb_check(BLOCK_CYCLES_MAX, cycles);
    note($sformatf("block of one code took %0d cycles", cycles));
    wait_irq(1'b1, "with BLOCK_DONE and SAMPLE_STALL set and enabled");
    apb_write(IRQ_STATUS, 32'h1);
    apb_check(IRQ_STATUS, 32'h2);
    wait_irq(1'b1, "with SAMPLE_STALL set and enabled");
    apb_write(IRQ_ENABLE, 32'h1);
    wait_irq(1'b0, "with SAMPLE_STALL set but not enabled");
    apb_write(IRQ_STATUS, 32'h2);
    apb_check(IRQ_STATUS, 32'h0);
    apb_write(IRQ_ENABLE, 32'h7);
    wait_irq(1'b0, "with every status bit clear");
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(BLOCK_CYCLES_MAX, 32'hffff_ffff);
    apb_check(BLOCK_CYCLES_MAX, 32'h0);
    apb_check(BLOCK_CYCLES, cycles);

    note("ping slots of code 1, released after the code is disabled");
    ping_queue.push_back({2'd1, 30'd1000});
    while (pings_pending() > 0)
      @(negedge clk);
    index = 0;
    data = 32'h0;
    while (data[12:11] === 2'b00 && index < 200) begin
      apb_read(STATUS, data);
      index = index + 1;
    end
    if (data[16:9] !== 8'b0000_0100 && data[16:9] !== 8'b0000_1000)
      fail($sformatf("SLOT_VALID is %b after one ping of code 1", data[16:9]));
    ping_link_drained();
    ping_queue.push_back({2'd1, 30'd2000});
    while (pings_pending() > 0)
      @(negedge clk);
    apb_poll(STATUS, 32'h0000_1802);
    ping_link_drained();
    ping_queue.push_back({2'd1, 30'd3000});
    clk_cycles(100);
    apb_write(CODE_ENABLE, 32'h0);
    apb_check(STATUS, 32'h0000_1802);
    @(negedge clk);
    for (int i = 0; i < 120; i++)
      send_sample(3'd0, random_word());
    // The waiting ping is discarded after the block start releases the slots, with no stated latency
    index = 0;
    data = 32'h0;
    while (data[2:0] !== 3'b101 && index < 100) begin
      pclk_cycles(10);
      apb_read(IRQ_STATUS, data);
      index = index + 1;
    end
    while (pings_pending() > 0)
      @(negedge clk);
    ping_link_drained();
    apb_check(STATUS, 32'h2);
    apb_check(IRQ_STATUS, 32'h5);
    apb_check(SAMPLE_COUNT, 32'd384);
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    realtime     start;
    logic [12:0] probes[8];

    phase = "reset_core";
    note("rst_n for 3.2 us in mid-traffic, with accesses during it");
    start_traffic();
    apb_write(PRODUCT_SHIFT, 32'd5);
    apb_write(IRQ_ENABLE, 32'h3);
    apb_write(code_lead(2), 32'h2222);
    apb_write(code_length(3), 32'h3333);
    apb_write(replica(1, 9), 32'h1234_5678);
    clk_cycles(3000);
    probes = '{PRODUCT_SHIFT, code_lead(1), STATUS, replica(0, 7), SAMPLE_COUNT, HOLE, CODE_ENABLE, IRQ_STATUS};
    @(negedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b0;
    core_reset_asserted();
    start = $realtime;
    pclk_cycles(2);
    foreach (probes[i])
      apb_transfer(i % 2 == 1, probes[i], 32'h0000_00ff, 32'h0, 1'b1, 1'b1, 1'b0, 1'b0);
    if ($realtime - start > 3200.0)
      fail("probe accesses outlasted the core reset");
    #(start + 3200.0 - $realtime);
    rst_n = 1'b1;
    apb_transfer(1'b0, PRODUCT_SHIFT, 32'd15, '1, 1'b0, 1'b0, 1'b1, 1'b0);
    settle_after_reset();
    apb_check(PRODUCT_SHIFT, 32'd15);
    apb_check(IRQ_ENABLE, 32'h0);
    apb_check(CODE_ENABLE, 32'h0);
    apb_check(code_lead(1), 32'h0);
    apb_check(code_lead(2), 32'h0);
    apb_check(code_length(3), 32'h0);

    note("rst_n at its minimum length in mid-traffic");
    for (int i = 0; i < 3; i++) begin
      clk_cycles(500 + random_below(2000));
      access_after_reset(0);
    end
    stop_traffic();

    note("a new time base after rst_n");
    @(negedge clk);
    #(clk_period_ns * 0.41);
    pulse_core_reset(RESET_MIN_NS);
    settle_after_reset();
    apb_check(SAMPLE_COUNT, 32'h0);
    apb_check(STATUS, 32'h0);
    @(negedge clk);
    send_sample(3'd5, random_word());
    send_sample(3'd6, random_word());
    clk_cycles(10);
    apb_check(STATUS, 32'h0);
    @(negedge clk);
    send_sample(3'd0, random_word());
    send_sample(3'd1, random_word());
    send_sample(3'd0, random_word());
    send_sample(3'd0, random_word());
    clk_cycles(10);
    apb_check(SAMPLE_COUNT, 32'd3);
    apb_check(STATUS, 32'h2);
  endtask

  // Cut replica writes of code 3 by presetn while blocks of code 0 run, with the write swept over the
  // product phase, where it waits for the lanes
  task automatic cut_waiting_replica_writes();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] last_word;
    logic        error;
    bit          aborted;
    int          polls;
    int          abandoned;
    int          performed;
    int          completed;

    note("presetn during replica writes swept over the product phase");
    @(negedge clk);
    #(clk_period_ns * 0.41);
    pulse_core_reset(RESET_MIN_NS);
    settle_after_reset();
    for (int bin = 0; bin < 256; bin++)
      apb_write(replica(0, bin), 32'h0);
    apb_write(CODE_ENABLE, 32'h1);
    @(negedge clk);
    for (int i = 0; i < 128; i++)
      send_sample(3'd0, random_word());

    abandoned = 0;
    performed = 0;
    completed = 0;
    for (int step = 0; step < 40; step++) begin
      polls = 0;
      data = 32'h1;
      while (data[0] === 1'b1 && polls < 100) begin
        apb_read(STATUS, data);
        polls = polls + 1;
      end
      old_word = random_word();
      new_word = random_word();
      last_word = random_word();
      apb_write(replica(3, step), old_word);

      // Send the next 128 samples of channel 0, which start a block
      @(negedge clk);
      for (int i = 0; i < 128; i++)
        send_sample(3'd0, random_word());
      clk_cycles(330 + 4 * step);
      fork
        begin
          apb_try(1'b1, replica(3, step), new_word, 1'b0);
          error = apb_error;
          aborted = apb_aborted;
        end
        begin
          @(negedge pclk);
          #(100.29 + (step % 7) * clk_period_ns);
          pulse_bridge_reset(RESET_MIN_NS);
        end
      join
      settle_after_reset();
      if (aborted)
        abandoned = abandoned + 1;
      else
        completed = completed + 1;

      apb_read(replica(3, step), data);
      if (!aborted && error === 1'b0 && data !== new_word)
        fail($sformatf("replica write completed at step %0d but the word reads %h, expected %h", step, data,
                       new_word));
      if (aborted && data !== old_word && data !== new_word)
        fail($sformatf("replica write abandoned at step %0d left %h, neither old nor new", step, data));
      if (aborted && data === new_word)
        performed = performed + 1;
      apb_write(replica(3, step), last_word);
      apb_check(replica(3, step), last_word);
    end
    apb_write(CODE_ENABLE, 32'h0);
    note($sformatf("40 replica writes cut by presetn: %0d abandoned, %0d of them performed, %0d completed",
                   abandoned, performed, completed));
  endtask

  // Bridge reset in mid-traffic
  task automatic test_bridge_reset();
    phase = "reset_apb";
    start_traffic();
    apb_write(PRODUCT_SHIFT, 32'd9);
    apb_write(IRQ_ENABLE, 32'h5);
    apb_write(replica(2, 77), 32'hcafe_f00d);
    clk_cycles(2000);
    sweep_transfers(1);
    for (int i = 0; i < 3; i++) begin
      clk_cycles(200 + random_below(1000));
      access_after_reset(1);
    end
    note("configuration and replicas survive presetn");
    apb_check(PRODUCT_SHIFT, 32'd9);
    apb_check(IRQ_ENABLE, 32'h5);
    apb_check(replica(2, 77), 32'hcafe_f00d);
    stop_traffic();
    cut_waiting_replica_writes();
  endtask

  // Both resets at their minimum length, alone and together
  task automatic test_both_resets();
    phase = "reset_both";
    start_traffic();
    note("each reset alone and both together, at the minimum length");
    for (int kind = 0; kind < 3; kind++) begin
      access_after_reset(kind);
      clk_cycles(300);
    end
    note("presetn before rst_n, then rst_n before presetn");
    @(negedge clk);
    #(clk_period_ns * 0.3);
    fork
      pulse_bridge_reset(RESET_MIN_NS);
      begin
        #(57.7);
        pulse_core_reset(RESET_MIN_NS);
      end
    join
    settle_after_reset();
    apb_check(PRODUCT_SHIFT, 32'd15);
    pulse_resets(2, RESET_MIN_NS, 91.3);
    settle_after_reset();
    apb_check(PRODUCT_SHIFT, 32'd15);
    sweep_transfers(0);
    sweep_transfers(1);
    sweep_transfers(2);
    stop_traffic();
  endtask

  // Offer beats of one channel in every cycle and check the registered ready against the link's rule
  task automatic sample_burst(input logic [2:0] channel, input int beats);
    int  taken;
    int  cycles;
    bit  ready_now;
    bit  ready_before;
    bit  taken_before;
    bit  expected_ready;
    @(negedge clk);
    smp_tid = channel;
    smp_tdata = random_word();
    smp_tvalid = 1'b1;
    taken = 0;
    cycles = 0;
    ready_before = 1'b0;
    taken_before = 1'b0;
    while (taken < beats) begin
      ready_now = (smp_tready === 1'b1);
      if (cycles >= 2) begin
        expected_ready = !(taken_before && ready_before);
        if (ready_now != expected_ready)
          fail($sformatf("smp_tready is %b in cycle %0d of a burst, expected %b", ready_now, cycles, expected_ready));
      end
      @(posedge clk);
      taken_before = ready_before;
      ready_before = ready_now;
      if (ready_now) begin
        taken = taken + 1;
        samples_accepted = samples_accepted + 1;
      end
      @(negedge clk);
      kick();
      if (ready_now)
        smp_tdata = random_word();
      cycles = cycles + 1;
    end
    smp_tvalid = 1'b0;
    note($sformatf("%0d beats of channel %0d taken in %0d cycles", beats, channel, cycles));
  endtask

  // Requests that meet at the ports, checked through the ports and registers alone
  task automatic test_meetings();
    int          start;
    logic [31:0] data;

    phase = "meetings";
    note("sample link: a beat offered in every cycle before the time base starts");
    sample_burst(3'd1, 30);
    clk_cycles(10);
    apb_check(STATUS, 32'h0);
    apb_check(SAMPLE_COUNT, 32'h0);

    note("ping link: two slots of code 0 in use, then three events held behind one that waits");
    for (int bin = 0; bin < 256; bin++)
      apb_write(replica(1, bin), 32'h0);
    apb_write(code_length(0), 32'd100);
    apb_write(code_length(1), 32'd100);
    apb_write(CODE_ENABLE, 32'h1);
    ping_queue.push_back({2'd0, 30'h2000_0000});
    ping_queue.push_back({2'd0, 30'h2000_0100});
    while (pings_pending() > 0)
      @(negedge clk);
    apb_poll(STATUS, 32'h0000_0600);
    ping_link_drained();
    start = pings_accepted;
    ping_queue.push_back({2'd0, 30'h2000_1000});
    ping_queue.push_back({2'd1, 30'h2000_2000});
    ping_queue.push_back({2'd2, 30'h2000_3000});
    ping_queue.push_back({2'd3, 30'h2000_4000});
    clk_cycles(20);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (tx_ready !== 1'b0) begin
        fail("tx_ready is high while the ping link holds three events");
        break;
      end
    end
    if (pings_accepted - start != 3)
      fail($sformatf("the ping link took %0d events behind a waiting one, expected 3", pings_accepted - start));
    apb_check(IRQ_STATUS, 32'h0);

    note("code 0 disabled and code 1 enabled while their events wait in the link");
    apb_write(CODE_ENABLE, 32'h2);
    clk_cycles(100);
    apb_check(IRQ_STATUS, 32'h0);
    apb_check(STATUS, 32'h0000_0600);
    if (pings_accepted - start != 3)
      fail("the ping link took a fourth event before a block start");

    note("a block start releases the slots of code 0 and looks at the waiting events again");
    @(negedge clk);
    for (int i = 0; i < 256; i++)
      send_sample(3'd0, random_word());
    for (int bin = 0; bin < 256; bin += 15) begin
      apb_check(replica(1, bin), 32'h0);
      apb_write(replica(1, bin), 32'hffff_ffff, 1'b1);
    end
    while (pings_pending() > 0)
      @(negedge clk);
    apb_poll(STATUS, 32'h0000_0802, 32'h0001_fe02);
    ping_link_drained();
    apb_check(IRQ_STATUS, 32'h4, 32'h4);
    apb_poll(STATUS, 32'h0000_0802);
    apb_read(BLOCK_CYCLES, data);
    note($sformatf("block of code 1 took %0d cycles", data));
  endtask

  // Window peak interrupt
  function automatic int expected_peaks();
    int count;
    count = 0;
    for (int i = 0; i < EXPECTED_ROWS; i++) begin
      if (expected[i][67:64] != TAG_RECORD && expected[i][67:64] != TAG_LAST)
        break;
      if (expected[i][63])
        count = count + 1;
    end
    return count;
  endfunction

  // Give up the rest of a case at a core reset that it does not plan, so that no further record is due
  function automatic void abandon_case();
    int cut;
    cut = 0;
    while (expected[expected_index][67:64] != TAG_LIST_END && expected[expected_index][67:64] != TAG_NOT_READ) begin
      if (expected[expected_index][67:64] == TAG_RECORD || expected[expected_index][67:64] == TAG_LAST)
        cut = cut + 1;
      expected_index = expected_index + 1;
    end
    case_abandoned = 1'b1;
    note($sformatf("case %s abandoned at a core reset, %0d expected records cut", case_name, cut));
  endfunction

  // Wait for a peak record on the port, where the gate holds it
  task automatic wait_peak_held();
    @(posedge clk);
    #(0.5);
    while (res_tvalid !== 1'b1 || res_tdata[63] !== 1'b1) begin
      @(posedge clk);
      #(0.5);
    end
  endtask

  // Release the waiting peak record so that it leaves at the clk rising edge at the given time
  task automatic release_peak(input realtime transfer_edge);
    int taken;
    taken = peak_records;
    if (transfer_edge - clk_rise_period + 0.1 < $realtime)
      fail($sformatf("the peak record for the edge at %0.1f ns was released too late", transfer_edge));
    else
      #(transfer_edge - clk_rise_period + 0.1 - $realtime);
    peak_release = 1'b1;
    @(posedge clk);
    #(0.1);
    if (peak_records != taken + 1 || peak_taken_at < transfer_edge - 0.5 || peak_taken_at > transfer_edge + 0.5)
      fail($sformatf("the peak record released for the edge at %0.1f ns was not taken there", transfer_edge));
  endtask

  task automatic read_peak_flag(output logic flag, input bit immediate = 1'b0);
    apb_transfer(1'b0, IRQ_STATUS, 32'h0, 32'h0, 1'b1, 1'b0, immediate, 1'b0);
    if (apb_data[31:5] !== 27'h0)
      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", apb_data));
    flag = apb_data[3];
  endtask

  task automatic expect_peak_flag(input logic value, input string why, input bit immediate = 1'b0);
    logic flag;
    read_peak_flag(flag, immediate);
    if (flag !== value)
      fail($sformatf("WINDOW_PEAK reads %b %s, expected %b", flag, why, value));
  endtask

  // Take the waiting peak record, then read WINDOW_PEAK in an access whose setup phase begins just after
  // the edge that sets it
  task automatic take_peak(output realtime transfer_edge);
    transfer_edge = clk_rise_after($realtime, 2);
    release_peak(transfer_edge);
    #(transfer_edge + PEAK_SET_EDGES * clk_rise_period + 0.1 - $realtime);
    expect_peak_flag(1'b1, $sformatf("in an access that starts %0d clk edges after the transfer", PEAK_SET_EDGES),
                     1'b1);
  endtask

  // Check irq where a register change must show, by the second pclk rising edge after pready is seen
  task automatic check_irq_after_write(input logic level, input string why);
    @(posedge pclk);
    @(negedge pclk);
    if (irq !== level)
      fail($sformatf("irq is %b after %s, expected %b", irq, why, level));
  endtask

  // Find the first pclk rising edge after which irq reads high, up to the given time
  task automatic watch_irq_rise(input realtime deadline, output realtime rise);
    rise = 0.0;
    while ($realtime < deadline) begin
      @(posedge pclk);
      #(0.5);
      if (irq === 1'b1 && rise == 0.0)
        rise = $realtime - 0.5;
    end
  endtask

  // Check the W1C rule and the unused bits of IRQ_STATUS and IRQ_ENABLE
  task automatic peak_write_rules();
    realtime transfer_edge;
    note("W1C of WINDOW_PEAK, unused bits, IRQ_ENABLE[3]");
    take_peak(transfer_edge);
    apb_write(IRQ_STATUS, 32'h0000_0007);
    expect_peak_flag(1'b1, "after a write of 0x00000007");
    apb_write(IRQ_STATUS, 32'hffff_fff0);
    expect_peak_flag(1'b1, "after a write of 0xfffffff0");
    apb_write(IRQ_STATUS, 32'h0000_0008);
    expect_peak_flag(1'b0, "after a write of 0x00000008");
    apb_write(IRQ_ENABLE, 32'hffff_ffff);
    apb_check(IRQ_ENABLE, 32'h1f);
    apb_write(IRQ_ENABLE, 32'hffff_fff8);
    apb_check(IRQ_ENABLE, 32'h18);
    apb_write(IRQ_ENABLE, 32'h0000_0007);
    apb_check(IRQ_ENABLE, 32'h7);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_check(IRQ_ENABLE, 32'h0);
  endtask

  // Take a peak record with IRQ_ENABLE clear, then move irq by the enable and the clear
  task automatic peak_irq_enable();
    realtime transfer_edge;
    realtime rise;
    note("irq with IRQ_ENABLE[3] clear, set and cleared again");
    fork
      take_peak(transfer_edge);
      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise != 0.0)
      fail($sformatf("irq rose at %0.1f ns after a peak record with IRQ_ENABLE clear", rise));
    apb_write(IRQ_ENABLE, 32'h8);
    check_irq_after_write(1'b1, "IRQ_ENABLE[3] was set with WINDOW_PEAK set");
    apb_write(IRQ_ENABLE, 32'h0);
    check_irq_after_write(1'b0, "IRQ_ENABLE[3] was cleared");
    apb_write(IRQ_ENABLE, 32'h8);
    check_irq_after_write(1'b1, "IRQ_ENABLE[3] was set again");
    apb_write(IRQ_STATUS, 32'h8);
    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");
    expect_peak_flag(1'b0, "after it was cleared");
  endtask

  // Take a peak record with IRQ_ENABLE[3] set and check the pclk edge at which irq rises. With a split of
  // -1 or 1, a pclk rising edge falls in the clk cycle before or after the interrupt's edge, so that a
  // latency one clk cycle off moves irq by a whole pclk period.
  task automatic peak_irq_latency(input int split);
    realtime transfer_edge;
    realtime interrupt_edge;
    realtime near;
    realtime expected_rise;
    realtime rise;
    bit      found;
    found = 1'b0;
    while (!found) begin
      @(posedge clk);
      #(0.1);
      transfer_edge = clk_rise_after($realtime, 2);
      interrupt_edge = transfer_edge + (PEAK_SET_EDGES + 1) * clk_rise_period;
      if (split < 0) begin
        near = pclk_rise_after(interrupt_edge - clk_rise_period + 3.0, 1);
        found = near < interrupt_edge - 3.0;
      end else if (split > 0) begin
        near = pclk_rise_after(interrupt_edge + 3.0, 1);
        found = near < interrupt_edge + clk_rise_period - 3.0;
      end else begin
        near = pclk_rise_after(interrupt_edge - 1.0, 1);
        found = near > interrupt_edge + 1.0;
      end
    end
    expected_rise = pclk_rise_after(interrupt_edge, 2);
    if (irq !== 1'b0)
      fail("irq is high while a peak record waits with WINDOW_PEAK clear");
    fork
      release_peak(transfer_edge);
      watch_irq_rise(expected_rise + 2.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise == 0.0)
      fail($sformatf("irq did not rise after the peak record taken at %0.1f ns", transfer_edge));
    else if (rise < expected_rise - 1.0 || rise > expected_rise + 1.0)
      fail($sformatf("irq rose %0.1f ns after the transfer at %0.1f ns, expected %0.1f ns, at the second pclk edge after clk edge %0d",
                     rise - transfer_edge, transfer_edge, expected_rise - transfer_edge, PEAK_SET_EDGES + 1));
    else
      note($sformatf("irq rose %0.1f ns after the transfer, at the second pclk edge after clk edge %0d",
                     rise - transfer_edge, PEAK_SET_EDGES + 1));
    apb_write(IRQ_STATUS, 32'h8);
    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");
  endtask

  // Wait for a pclk falling edge whose next rising edge comes 5.5 to 7.5 ns before a clk rising edge, so
  // that accesses started there are performed at the same clk edge counted from it
  task automatic wait_sweep_anchor(output realtime first_edge);
    realtime rise;
    first_edge = 0.0;
    while (first_edge == 0.0) begin
      @(negedge pclk);
      rise = $realtime + PCLK_PERIOD_NS / 2.0;
      if (clk_rise_after(rise, 1) - rise > 5.5 && clk_rise_after(rise, 1) - rise < 7.5)
        first_edge = clk_rise_after(rise, 1);
    end
  endtask

  // Start a read or a clear of IRQ_STATUS at an anchor and take the waiting peak record the given number of
  // clk cycles after the anchor's first clk edge. Return WINDOW_PEAK as the read saw it or the clear left it.
  task automatic peak_sweep_step(input bit write, input int offset, output logic flag);
    realtime     first_edge;
    logic [31:0] data;
    wait_sweep_anchor(first_edge);
    fork
      begin
        apb_transfer(write, IRQ_STATUS, 32'h8, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
        data = apb_data;
      end
      release_peak(first_edge + offset * clk_rise_period);
    join
    clk_cycles(4);
    if (write) begin
      read_peak_flag(flag);
    end else begin
      flag = data[3];
      expect_peak_flag(1'b1, "after a read that met the transfer");
    end
    if (flag !== 1'b0 || !write) begin
      apb_write(IRQ_STATUS, 32'h8);
      expect_peak_flag(1'b0, "after it was cleared");
    end
  endtask

  // Judge a sweep. A read performed at the edge that sets the bit sees it clear, and a clear performed
  // there leaves it set, so at every offset exactly one of the two finds the bit set.
  function automatic void judge_peak_sweep(input logic seen[PEAK_SWEEP_STEPS], input logic left[PEAK_SWEEP_STEPS]);
    int first_kept;
    first_kept = -1;
    for (int offset = 0; offset < PEAK_SWEEP_STEPS; offset++) begin
      if (seen[offset] === left[offset])
        fail($sformatf("transfer %0d cycles after the anchor: a read sees WINDOW_PEAK %b and a clear leaves it %b",
                       offset, seen[offset], left[offset]));
      if (offset > 0 && left[offset] !== 1'b1 && left[offset - 1] === 1'b1)
        fail($sformatf("a clear leaves WINDOW_PEAK set for a transfer %0d cycles after the anchor but not %0d",
                       offset - 1, offset));
      if (left[offset] === 1'b1 && first_kept < 0)
        first_kept = offset;
    end
    if (first_kept <= 0)
      fail($sformatf("the sweep of %0d cycles misses the cycle in which a clear meets the event", PEAK_SWEEP_STEPS));
    else
      note($sformatf("a clear performed with the event leaves WINDOW_PEAK set (transfer %0d cycles after the anchor)",
                     first_kept));
  endfunction

  // Check WINDOW_PEAK at every peak record of the case, which waits on the port until its turn
  task automatic peak_trials(input int peaks);
    realtime transfer_edge;
    logic    flag;
    logic    seen[PEAK_SWEEP_STEPS];
    logic    left[PEAK_SWEEP_STEPS];
    int      lags;
    int      step;
    for (int index = 0; index < peaks; index++) begin
      lags = lag_records;
      wait_peak_held();
      expect_peak_flag(1'b0, $sformatf("while peak record %0d waits on the port, after %0d lag records", index,
                                       lag_records - lags));
      step = index - 5;
      if (index == 0) begin
        peak_write_rules();
      end else if (index == 1) begin
        peak_irq_enable();
      end else if (index < 5) begin
        note($sformatf("irq latency, split %0d", index - 3));
        peak_irq_latency(index - 3);
      end else if (step < 2 * PEAK_SWEEP_STEPS) begin
        if (step == 0) begin
          note($sformatf("reads and clears of IRQ_STATUS swept over %0d clk cycles of the transfer", PEAK_SWEEP_STEPS));
          apb_write(IRQ_ENABLE, 32'h0);
        end
        if (step % 2 == 0) begin
          peak_sweep_step(1'b0, step / 2, flag);
          seen[step / 2] = flag;
        end else begin
          peak_sweep_step(1'b1, step / 2, flag);
          left[step / 2] = flag;
        end
        if (step == 2 * PEAK_SWEEP_STEPS - 1)
          judge_peak_sweep(seen, left);
      end else begin
        take_peak(transfer_edge);
        apb_write(IRQ_STATUS, 32'h8);
      end
    end
    if (peaks < 5 + 2 * PEAK_SWEEP_STEPS)
      fail($sformatf("the case gives %0d peak records, too few for every trial", peaks));
  endtask

  task automatic test_peak_irq();
    int peaks;
    phase = "peak_irq";
    peaks = expected_peaks();
    note($sformatf("WINDOW_PEAK at each of the %0d peak records of case %s", peaks, case_name));
    peak_gate = 1'b1;
    fork
      run_case();
      peak_trials(peaks);
    join
    peak_gate = 1'b0;
    phase = "peak_irq";
    expect_peak_flag(1'b0, "after the case's last record");
    if (peak_records != peaks || lag_records == 0)
      fail($sformatf("%0d peak and %0d lag records taken, expected %0d peak records and some lag records",
                     peak_records, lag_records, peaks));
    note($sformatf("%0d peak and %0d lag records taken", peak_records, lag_records));
  endtask

  // Read in the first pclk cycle after presetn rises, and check that irq shows WINDOW_PEAK again at the
  // fourth pclk rising edge, two edges after the synchronizer releases
  task automatic read_after_bridge_reset(input logic [12:0] address, input logic [31:0] value,
                                         input logic [31:0] mask);
    logic levels[4];
    fork
      begin
        apb_try(1'b0, address, 32'h0, 1'b1);
        if (apb_aborted || apb_error !== 1'b0)
          fail($sformatf("read of %s in the first cycle after presetn: abandoned %0d, pslverr %b",
                         register_name(address), apb_aborted, apb_error));
        else if ((apb_data & mask) !== (value & mask))
          fail($sformatf("%s reads %h in the first cycle after presetn, expected %h (mask %h)",
                         register_name(address), apb_data, value, mask));
      end
      for (int count = 0; count < 4; count++) begin
        @(posedge pclk);
        #(0.5);
        levels[count] = irq;
      end
    join
    if (levels[0] !== 1'b0 || levels[1] !== 1'b0 || levels[2] !== 1'b0 || levels[3] !== 1'b1)
      fail($sformatf("irq after the first four pclk edges out of presetn is %b%b%b%b, expected 0001",
                     levels[0], levels[1], levels[2], levels[3]));
  endtask

  // presetn keeps both bits and a peak record taken during it still sets WINDOW_PEAK. rst_n clears both,
  // and also a peak record taken in the last cycle before it.
  task automatic peak_resets_alone();
    realtime transfer_edge;
    realtime rise;

    wait_peak_held();
    note("presetn at its minimum length, with a peak record taken during it");
    expect_peak_flag(1'b0, "while the first peak record waits");
    apb_write(IRQ_ENABLE, 32'h8);

    // Start presetn 5 ns after a pclk falling edge, so that it ends 15 ns clear of a rising edge
    @(negedge pclk);
    #(5.0);
    fork
      pulse_bridge_reset(RESET_MIN_NS);
      begin
        #(20.0);
        release_peak(clk_rise_after($realtime, 2));
      end
    join
    read_after_bridge_reset(IRQ_STATUS, 32'h8, 32'hffff_fff8);

    note("presetn at its minimum length, with both bits set");
    @(negedge pclk);
    #(5.0);
    pulse_bridge_reset(RESET_MIN_NS);
    read_after_bridge_reset(IRQ_ENABLE, 32'h8, 32'hffff_ffff);
    expect_peak_flag(1'b1, "after presetn");
    apb_write(IRQ_STATUS, 32'h8);
    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");

    wait_peak_held();
    note("rst_n at its minimum length, one cycle after a peak record is taken");
    expect_peak_flag(1'b0, "while the second peak record waits");
    take_peak(transfer_edge);
    if (irq !== 1'b1)
      fail("irq is low with WINDOW_PEAK and IRQ_ENABLE[3] set");
    wait_peak_held();
    expect_peak_flag(1'b1, "while the third peak record waits");

    // Assert rst_n a fifth of a cycle after the edge that takes the third record
    transfer_edge = clk_rise_after($realtime, 2);
    release_peak(transfer_edge);
    #(0.2 * clk_rise_period);
    rst_n = 1'b0;
    abandon_case();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    apb_try(1'b0, IRQ_ENABLE, 32'h0, 1'b1);
    if (apb_aborted)
      fail("the read of IRQ_ENABLE in the first cycle after rst_n was abandoned");
    else if (apb_error === 1'b0 && apb_data !== 32'h0)
      fail($sformatf("IRQ_ENABLE reads %h in the first cycle after rst_n", apb_data));
    note($sformatf("read in the first cycle after rst_n: pslverr %b", apb_error));
    fork
      settle_after_reset();
      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise != 0.0)
      fail($sformatf("irq rose at %0.1f ns after rst_n", rise));
    apb_check(IRQ_ENABLE, 32'h0);
    apb_check(IRQ_STATUS, 32'h0, 32'hffff_fff8);
  endtask

  // Both resets together at their minimum length, with both bits set
  task automatic peak_resets_together();
    realtime transfer_edge;
    logic    error;

    wait_peak_held();
    note("both resets at their minimum length, with both bits set");
    expect_peak_flag(1'b0, "while the first peak record waits");
    apb_write(IRQ_ENABLE, 32'h8);
    take_peak(transfer_edge);
    if (irq !== 1'b1)
      fail("irq is low with WINDOW_PEAK and IRQ_ENABLE[3] set");
    abandon_case();
    @(negedge clk);
    #(clk_period_ns * 0.37);
    pulse_resets(2, RESET_MIN_NS);
    apb_try(1'b1, IRQ_ENABLE, 32'h8, 1'b1);
    error = apb_error;
    if (apb_aborted)
      fail("the write of IRQ_ENABLE in the first cycle after both resets was abandoned");
    note($sformatf("write in the first cycle after both resets: pslverr %b", error));
    settle_after_reset();
    apb_check(IRQ_ENABLE, error === 1'b1 ? 32'h0 : 32'h8);
    apb_check(IRQ_STATUS, 32'h0, 32'hffff_fff8);
    if (irq !== 1'b0)
      fail("irq is high after both resets");
  endtask

  task automatic test_peak_irq_resets();
    phase = "peak_irq_resets";
    peak_gate = 1'b1;
    fork
      run_case();
      peak_resets_alone();
    join
    while (pings_pending() > 0 || depths_pending() > 0)
      @(negedge clk);

    fresh_start();
    phase = "peak_irq_resets";
    case_name = "streams";
    load_case();
    case_abandoned = 1'b0;
    fork
      run_case();
      peak_resets_together();
    join
    peak_gate = 1'b0;
  endtask

  // Access-error interrupt
  int      access_error_checks;
  realtime pready_rise_at;

  always @(posedge pclk) begin
    #(0.1);
    if (pready === 1'b1)
      pready_rise_at = $realtime - 0.1;
  end

  // Read IRQ_STATUS and check ACCESS_ERROR and the unused bits above it
  task automatic expect_access_error(input logic value, input string why);
    apb_transfer(1'b0, IRQ_STATUS, 32'h0, 32'h0, 1'b1, 1'b0, 1'b0, 1'b0);
    access_error_checks = access_error_checks + 1;
    if (apb_data[31:5] !== 27'h0)
      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", apb_data));
    if (apb_data[4] !== value)
      fail($sformatf("ACCESS_ERROR reads %b %s, expected %b", apb_data[4], why, value));
  endtask

  // Make one access that the register file refuses, check that it sets ACCESS_ERROR, and clear the bit again
  task automatic refuse_access(input bit write, input logic [12:0] address, input string kind);
    apb_transfer(write, address, random_word(), 32'h0, 1'b1, 1'b1, 1'b0, 1'b0);
    expect_access_error(1'b1, $sformatf("after a %s of %s", kind, register_name(address)));
    apb_write(IRQ_STATUS, 32'h10);
    expect_access_error(1'b0, "after a write of 0x10");
  endtask

  // Load zeros into a code's replica, so that a block of the code computes known values
  task automatic clear_replica(input int code);
    for (int bin = 0; bin < 256; bin++)
      apb_write(replica(code, bin), 32'h0);
  endtask

  // Holes, and replica writes of an enabled code and of a code that only the running block uses
  task automatic refused_kinds();
    logic [12:0] holes[8];
    logic [31:0] data;
    int          polls;

    note("every kind of refused access sets ACCESS_ERROR");
    holes = '{13'h020, 13'h024, 13'h03c, 13'h060, 13'h07c, 13'h400, 13'h800, 13'hffc};
    foreach (holes[i]) begin
      refuse_access(1'b0, holes[i], "read");
      refuse_access(1'b1, holes[7 - i], "write");
    end

    apb_write(replica(2, 17), 32'h1234_5678);
    apb_write(CODE_ENABLE, 32'h4);
    refuse_access(1'b1, replica(2, 17), "write of an enabled code");
    apb_check(replica(2, 17), 32'h1234_5678);
    expect_access_error(1'b0, "after a replica read of an enabled code");
    apb_write(CODE_ENABLE, 32'h0);

    // Start a block of code 1 on channel 0, then disable the code while the block runs
    clear_replica(1);
    apb_write(replica(1, 40), 32'h0bad_cafe);
    apb_write(CODE_ENABLE, 32'h2);
    @(negedge clk);
    for (int i = 0; i < 256; i++)
      send_sample(3'd0, random_word());
    polls = 0;
    data = 32'h0;
    while ((data & 32'h3d) !== 32'h09 && polls < 50) begin
      apb_read(STATUS, data);
      polls = polls + 1;
    end
    if ((data & 32'h3d) !== 32'h09)
      fail($sformatf("STATUS reads %h after 256 samples of channel 0, expected a block of code 1", data));
    apb_write(CODE_ENABLE, 32'h0);
    refuse_access(1'b1, replica(1, 40), "write of a code of the running block");

    // A write to another code and a read of the running one wait behind the lanes and are performed
    apb_write(replica(3, 40), 32'h5555_aaaa);
    apb_check(replica(1, 40), 32'h0bad_cafe);
    apb_check(STATUS, 32'h0000_000b, 32'h0000_003f);
    expect_access_error(1'b0, "after a replica write of an idle code during the block");
    note($sformatf("replica writes refused and performed while a block of code 1 ran (%0d STATUS reads to see it start)",
                   polls));

    // Once the block ends, the same replica write is performed
    apb_poll(STATUS, 32'h2, 32'h1);
    apb_write(replica(1, 40), 32'h0000_1111);
    apb_check(replica(1, 40), 32'h0000_1111);
    apb_check(replica(3, 40), 32'h5555_aaaa);
    expect_access_error(1'b0, "after the replica write once the block ended");
    apb_write(IRQ_STATUS, 32'h1f);
  endtask

  // Accesses that are performed and not refused, next to every edge of the map
  task automatic performed_kinds();
    note("accesses that are performed leave ACCESS_ERROR clear");
    apb_check(BLOCK_CYCLES_MAX, 32'h0, 32'h0);
    apb_write(BLOCK_CYCLES_MAX, 32'hffff_ffff);
    apb_check(code_lead(0), 32'h0, 32'h0);
    apb_write(code_length(3), 32'h0000_0321);
    apb_check(code_length(3), 32'h0000_0321);
    apb_check(13'h05f, 32'h0000_0321);
    apb_write(replica(0, 0), 32'h0000_0001);
    apb_check(replica(0, 0), 32'h0000_0001);
    apb_write(replica(3, 255), 32'h7777_0000);
    apb_check(replica(3, 255), 32'h7777_0000);
    expect_access_error(1'b0, "after accesses next to the holes");

    apb_write(SAMPLE_COUNT, 32'hffff_ffff);
    apb_write(STATUS, 32'hffff_ffff);
    apb_write(BLOCK_CYCLES, 32'hffff_ffff);
    apb_write(IRQ_STATUS, 32'h0);
    apb_write(PRODUCT_SHIFT, 32'd15);
    apb_check(PRODUCT_SHIFT, 32'd15);
    apb_write(CODE_ENABLE, 32'h0);
    expect_access_error(1'b0, "after writes of read-only and configuration registers");
  endtask

  // Write 1 to clear, write 0 to keep, IRQ_ENABLE[4] and the unused bits
  task automatic access_error_write_rules();
    logic [31:0] data;
    note("W1C of ACCESS_ERROR, unused bits, IRQ_ENABLE[4]");
    apb_read(HOLE, data, 1'b1);
    expect_access_error(1'b1, "after a hole read");
    apb_write(IRQ_STATUS, 32'h0000_000f);
    expect_access_error(1'b1, "after a write of 0x0000000f");
    apb_write(IRQ_STATUS, 32'hffff_ffef);
    expect_access_error(1'b1, "after a write of 0xffffffef");
    apb_write(IRQ_STATUS, 32'h0);
    expect_access_error(1'b1, "after a write of 0");
    apb_write(IRQ_STATUS, 32'h0000_0010);
    expect_access_error(1'b0, "after a write of 0x00000010");

    apb_write(IRQ_ENABLE, 32'hffff_ffff);
    apb_check(IRQ_ENABLE, 32'h1f);
    apb_write(IRQ_ENABLE, 32'hffff_ffe0);
    apb_check(IRQ_ENABLE, 32'h0);
    apb_write(IRQ_ENABLE, 32'h0000_0010);
    apb_check(IRQ_ENABLE, 32'h10);
    apb_write(IRQ_ENABLE, 32'h0000_000f);
    apb_check(IRQ_ENABLE, 32'hf);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_check(IRQ_ENABLE, 32'h0);
  endtask

  // irq with ACCESS_ERROR and its enable
  task automatic access_error_irq();
    logic [31:0] data;
    realtime     rise;

    note("irq from ACCESS_ERROR and IRQ_ENABLE[4]");
    apb_write(IRQ_STATUS, 32'h1f);
    apb_check(IRQ_STATUS, 32'h0);
    apb_write(IRQ_ENABLE, 32'h10);
    check_irq_after_write(1'b0, "IRQ_ENABLE[4] was set with every status bit clear");

    fork
      apb_read(13'h030, data, 1'b1);
      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise == 0.0)
      fail("irq did not rise after a hole read with IRQ_ENABLE[4] set");
    else if (rise < pready_rise_at - PCLK_PERIOD_NS - 0.5 || rise > pready_rise_at + PCLK_PERIOD_NS + 0.5)
      fail($sformatf("irq rose %0.1f ns after pready of the hole read that set ACCESS_ERROR, more than a pclk cycle apart",
                     rise - pready_rise_at));
    else
      note($sformatf("irq rose %0.1f ns after pready of the hole read that set ACCESS_ERROR", rise - pready_rise_at));
    apb_write(IRQ_ENABLE, 32'h0f);
    check_irq_after_write(1'b0, "IRQ_ENABLE[4] was cleared with only ACCESS_ERROR set");
    apb_write(IRQ_ENABLE, 32'h10);
    check_irq_after_write(1'b1, "IRQ_ENABLE[4] was set again");
    apb_write(IRQ_STATUS, 32'h0f);
    check_irq_after_write(1'b1, "a write of 0x0f to IRQ_STATUS");
    apb_write(IRQ_STATUS, 32'h10);
    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");

    // A refused access with the enable clear leaves irq low
    apb_write(IRQ_ENABLE, 32'h0f);
    fork
      apb_write(13'h7f0, 32'hffff_ffff, 1'b1);
      watch_irq_rise($realtime + 16.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise != 0.0)
      fail($sformatf("irq rose at %0.1f ns after a hole write with IRQ_ENABLE[4] clear", rise));
    expect_access_error(1'b1, "after a hole write with IRQ_ENABLE[4] clear");
    apb_write(IRQ_STATUS, 32'h10);
    apb_write(IRQ_ENABLE, 32'h0);
  endtask

  // Time after which clk and pclk stand in the same phase again, from the measured clk period in picoseconds
  function automatic realtime clock_repeat();
    longint clk_ps;
    longint pclk_ps;
    longint a;
    longint b;
    longint r;
    clk_ps = longint'($rtoi(clk_rise_period * 1000.0 + 0.5));
    pclk_ps = longint'($rtoi(PCLK_PERIOD_NS * 1000.0 + 0.5));
    a = clk_ps;
    b = pclk_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return (clk_ps / a) * pclk_ps / 1000.0;
  endfunction

  // Pulse rst_n from 5 ns after the pclk falling edge at slot_start, and start an access a number of pclk
  // cycles after the first pclk rising edge that follows the end of the reset (a negative offset starts it
  // during the reset). Return pslverr and ACCESS_ERROR as read afterwards.
  task automatic access_near_core_release(input realtime slot_start, input bit hole, input int offset,
                                          output logic error, output logic flag);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    address = hole ? HOLE : code_lead(2);
    value = 32'h0000_4000 | (random_word() & 32'h0fff);
    if ($realtime > slot_start)
      fail("an access near the end of rst_n missed its slot");
    #(slot_start + 5.0 - $realtime);
    fork
      pulse_core_reset(RESET_MIN_NS);
      begin
        pclk_cycles(4 + offset);
        apb_try(hole ? 1'b0 : 1'b1, address, value, 1'b1);
      end
    join
    error = apb_error;
    if (apb_aborted)
      fail($sformatf("access %0d pclk cycles after rst_n was abandoned", offset));
    settle_after_reset();
    apb_read(IRQ_STATUS, data);
    flag = data[4];
    if (data[31:5] !== 27'h0)
      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", data));
    if (hole) begin
      if (error !== 1'b1)
        fail($sformatf("hole read %0d pclk cycles after rst_n answered without pslverr", offset));
    end else begin
      apb_check(address, error === 1'b1 ? 32'h0 : value);
      if (flag !== 1'b0)
        fail($sformatf("ACCESS_ERROR is set after a write of %s %0d pclk cycles after rst_n (pslverr %b)",
                       register_name(address), offset, error));
    end
  endtask

  // Sweep a write of CODE_LEAD and a hole read over the end of rst_n. Each pair runs in two slots at the same
  // phase of clk and pclk, so both meet the reset alike. Where the write is refused, the hole read is refused
  // for the reset too and must leave ACCESS_ERROR clear. Where the write is performed, the hole read must set it.
  task automatic refused_near_core_reset();
    realtime repeat_ns;
    realtime slot_start;
    logic    refused[-2:5];
    logic    error;
    logic    flag[-2:5];
    int      window;
    string   outcome;
    string   outline;

    note("accesses refused during rst_n and in the first cycles after it");
    repeat_ns = clock_repeat();
    @(negedge pclk);
    slot_start = $realtime + PCLK_PERIOD_NS;
    for (int offset = -2; offset <= 5; offset++) begin
      access_near_core_release(slot_start, 1'b0, offset, refused[offset], flag[offset]);
      slot_start = slot_start + repeat_ns;
      access_near_core_release(slot_start, 1'b1, offset, error, flag[offset]);
      slot_start = slot_start + repeat_ns;
    end

    window = 0;
    outline = "";
    for (int offset = -2; offset <= 5; offset++) begin
      outcome = refused[offset] === 1'b1 ? "refused" : "performed";
      outline = {outline, $sformatf(" %0d:%s/%b", offset, outcome, flag[offset])};
      if (offset < 0 && refused[offset] !== 1'b1)
        fail($sformatf("a write that starts %0d pclk cycles before rst_n ends was not refused", -offset));
      if (offset >= 5 && refused[offset] !== 1'b0)
        fail($sformatf("a write that starts %0d pclk cycles after rst_n ends was refused", offset));
      if (offset >= 0 && refused[offset] === 1'b1)
        window = window + 1;
      if (flag[offset] !== !refused[offset])
        fail($sformatf("a hole read %0d pclk cycles after rst_n leaves ACCESS_ERROR %b where a write there was %s",
                       offset, flag[offset], outcome));
    end
    note($sformatf("slots %0.2f us apart, offset: write refused or performed/ACCESS_ERROR after a hole read:%s",
                   repeat_ns / 1000.0, outline));
    if (window == 0)
      fail("no write was refused after rst_n ended, so no hole read met the window in which accesses are refused");
  endtask

  task automatic test_access_error();
    phase = "access_error";
    expect_access_error(1'b0, "after reset");
    refused_kinds();
    performed_kinds();
    access_error_write_rules();
    access_error_irq();
    refused_near_core_reset();
    note($sformatf("ACCESS_ERROR checked in %0d reads", access_error_checks));
  endtask

  // Set ACCESS_ERROR and IRQ_ENABLE[4] by a refused access and check that irq follows
  task automatic set_access_error(input string why);
    apb_write(IRQ_ENABLE, 32'h10);
    apb_write(13'h0f0, 32'hffff_ffff, 1'b1);
    check_irq_after_write(1'b1, why);
  endtask

  // Time a hole read started at a sweep anchor, from the anchor's pclk falling edge to the rising edge of pready
  task automatic time_refused_access(output realtime latency);
    realtime anchor;
    realtime first_edge;
    wait_sweep_anchor(first_edge);
    anchor = $realtime;
    apb_transfer(1'b0, HOLE, 32'h0, 32'h0, 1'b1, 1'b1, 1'b1, 1'b0);
    latency = pready_rise_at - anchor;
  endtask

  // Cut a hole read started at a sweep anchor by a reset that falls 15 ns before the pclk edge at which pready
  // would rise, and hold the reset for its minimum length. The acknowledge crosses two flops before pready, so
  // the access was performed by the time the reset falls.
  task automatic cut_refused_access(input bit core, input realtime latency, output bit aborted, output logic error);
    realtime first_edge;
    realtime cut_at;
    wait_sweep_anchor(first_edge);
    cut_at = $realtime + latency - 15.0;
    fork
      apb_try(1'b0, HOLE, 32'h0, 1'b1);
      begin
        #(cut_at - $realtime);
        if (core) begin
          rst_n = 1'b0;
          core_reset_asserted();
        end else begin
          presetn = 1'b0;
        end
      end
    join
    aborted = apb_aborted;
    error = apb_error;
    #(cut_at + RESET_MIN_NS - $realtime);
    if (core)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
  endtask

  // rst_n clears both bits, in mid-traffic and also just after a refused access is performed
  task automatic access_error_core_reset();
    realtime rise;
    realtime latency;
    bit      aborted;
    logic    error;

    note("rst_n at its minimum length in mid-traffic, with ACCESS_ERROR and IRQ_ENABLE[4] set");
    set_access_error("a hole write with IRQ_ENABLE[4] set");
    @(negedge clk);
    #(clk_period_ns * 0.37);
    pulse_core_reset(RESET_MIN_NS);
    apb_try(1'b0, IRQ_ENABLE, 32'h0, 1'b1);
    if (apb_aborted)
      fail("the read of IRQ_ENABLE in the first cycle after rst_n was abandoned");
    else if (apb_error === 1'b0 && apb_data !== 32'h0)
      fail($sformatf("IRQ_ENABLE reads %h in the first cycle after rst_n", apb_data));
    note($sformatf("read in the first cycle after rst_n: pslverr %b", apb_error));
    fork
      settle_after_reset();
      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
    join
    if (rise != 0.0)
      fail($sformatf("irq rose at %0.1f ns after rst_n", rise));
    apb_check(IRQ_ENABLE, 32'h0);
    expect_access_error(1'b0, "after rst_n");

    note("rst_n in the last pclk cycle of a refused access");
    apb_write(IRQ_ENABLE, 32'h10);
    time_refused_access(latency);
    apb_write(IRQ_STATUS, 32'h10);
    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
    cut_refused_access(1'b1, latency, aborted, error);
    settle_after_reset();
    note($sformatf("hole read cut by rst_n %0.1f ns after its start: abandoned %0d, pslverr %b", latency - 15.0,
                   aborted, error));
    if (!aborted && error !== 1'b1)
      fail("the hole read cut by rst_n completed without pslverr");
    apb_check(IRQ_ENABLE, 32'h0);
    expect_access_error(1'b0, "after rst_n cut a refused access that was performed");
  endtask

  // presetn keeps both bits, and a refused access that it cuts after the access was performed still sets
  // ACCESS_ERROR
  task automatic access_error_bridge_reset();
    realtime latency;
    bit      aborted;
    logic    error;
    int      tries;

    note("presetn at its minimum length, with ACCESS_ERROR and IRQ_ENABLE[4] set");
    set_access_error("a hole write with IRQ_ENABLE[4] set");

    // Start presetn 5 ns after a pclk falling edge, so that it ends 15 ns clear of a rising edge
    @(negedge pclk);
    #(5.0);
    pulse_bridge_reset(RESET_MIN_NS);
    read_after_bridge_reset(IRQ_STATUS, 32'h10, 32'hffff_fff0);
    @(negedge pclk);
    #(5.0);
    pulse_bridge_reset(RESET_MIN_NS);
    read_after_bridge_reset(IRQ_ENABLE, 32'h10, 32'hffff_ffff);
    expect_access_error(1'b1, "after presetn");
    apb_write(IRQ_STATUS, 32'h10);
    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");

    note("presetn in the last pclk cycle of a refused access");
    aborted = 1'b0;
    tries = 0;
    while (!aborted && tries < 4) begin
      time_refused_access(latency);
      apb_write(IRQ_STATUS, 32'h10);
      check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
      cut_refused_access(1'b0, latency, aborted, error);
      tries = tries + 1;
      if (!aborted) begin
        note($sformatf("the hole read was answered before presetn (try %0d), so the cut is tried again", tries));
        settle_after_reset();
      end
    end
    if (!aborted) begin
      fail($sformatf("presetn never cut a hole read in its last pclk cycle in %0d tries", tries));
      return;
    end
    note($sformatf("hole read cut by presetn %0.1f ns after its start, with no pready", latency - 15.0));
    read_after_bridge_reset(IRQ_STATUS, 32'h10, 32'hffff_fff0);
    apb_write(IRQ_STATUS, 32'h10);
    apb_write(IRQ_ENABLE, 32'h0);
  endtask

  // Both resets together clear both bits
  task automatic access_error_both_resets();
    logic error;

    note("both resets at their minimum length, with ACCESS_ERROR and IRQ_ENABLE[4] set");
    set_access_error("a hole write with IRQ_ENABLE[4] set");
    @(negedge clk);
    #(clk_period_ns * 0.37);
    pulse_resets(2, RESET_MIN_NS);
    apb_try(1'b1, IRQ_ENABLE, 32'h10, 1'b1);
    error = apb_error;
    if (apb_aborted)
      fail("the write of IRQ_ENABLE in the first cycle after both resets was abandoned");
    note($sformatf("write in the first cycle after both resets: pslverr %b", error));
    settle_after_reset();
    apb_check(IRQ_ENABLE, error === 1'b1 ? 32'h0 : 32'h10);
    expect_access_error(1'b0, "after both resets");
    if (irq !== 1'b0)
      fail("irq is high after both resets");
  endtask

  task automatic test_access_error_resets();
    phase = "access_error_resets";
    start_traffic();
    access_error_core_reset();
    access_error_bridge_reset();
    access_error_both_resets();
    stop_traffic();
    note($sformatf("ACCESS_ERROR checked in %0d reads", access_error_checks));
  endtask

  // Find the cases beside this copy of the testbench, so that a patched copy reads the cases made for it
  function automatic string case_folder(input string name);
    string source;
    int    slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i > 0; i--) begin
      if (source[i] == "/") begin
        slashes = slashes + 1;
        if (slashes == 2)
          return $sformatf("%s/tests/cases/%s", source.substr(0, i - 1), name);
      end
    end
    return $sformatf("tests/cases/%s", name);
  endfunction

  // Case reader
  task automatic load_case();
    string folder;
    folder = case_folder(case_name);
    foreach (actions[i])
      actions[i] = {4'hf, 60'h0};
    foreach (expected[i])
      expected[i] = {TAG_NOT_READ, 64'h0};
    $readmemh({folder, "/actions.hex"}, actions);
    $readmemh({folder, "/expected.hex"}, expected);
    if (actions[0][63:60] == 4'hf) begin
      fail($sformatf("%s/actions.hex is missing or empty", folder));
      return;
    end
    if (expected[0][67:64] == TAG_NOT_READ) begin
      fail($sformatf("%s/expected.hex is missing or empty", folder));
      return;
    end

    action_count = 0;
    while (action_count < ACTION_ROWS && actions[action_count][63:60] != ACTION_END) begin
      if (actions[action_count][63:60] > ACTION_RESULT_READY) begin
        fail($sformatf("%s/actions.hex: row %0d holds an unknown action %h", folder, action_count,
                       actions[action_count]));
        break;
      end
      action_count = action_count + 1;
    end
    if (action_count == ACTION_ROWS)
      fail($sformatf("%s/actions.hex has no end action", folder));

    expected_count = 0;
    expected_epochs = 1;
    for (int i = 0; i < EXPECTED_ROWS; i++) begin
      if (expected[i][67:64] == TAG_LIST_END)
        break;
      if (expected[i][67:64] == TAG_EPOCH_END) begin
        expected_epochs = expected_epochs + 1;
      end else if (expected[i][67:64] == TAG_RECORD || expected[i][67:64] == TAG_LAST) begin
        expected_count = expected_count + 1;
      end else begin
        fail($sformatf("%s/expected.hex: row %0d is missing or holds an unknown tag", folder, i));
        break;
      end
    end
    note($sformatf("case %s: %0d actions, %0d expected records in %0d epochs", case_name, action_count,
                   expected_count, expected_epochs));
  endtask

  // Case actions
  task automatic case_apb(input logic [63:0] action);
    bit          write;
    logic [12:0] word;
    logic [31:0] mask;
    realtime     posted;
    write = (action[63:60] == ACTION_APB_WRITE);
    word = {action[44:34], 2'b00};
    mask = (write || action[49]) ? 32'h0 : 32'hffff_ffff;

    // Leave bit 3 of the interrupt registers to the bench, because the cases were made before WINDOW_PEAK
    if (word == IRQ_STATUS || word == IRQ_ENABLE)
      mask[3] = 1'b0;
    posted = $realtime;
    apb_transfer(write, action[44:32], action[31:0], mask, 1'b1, action[48], 1'b0, 1'b0);
    if (!write && !action[49] && apb_error === 1'b0)
      check_case_interrupt_read(word, posted);
    @(negedge clk);
  endtask

  // Probe the bridge during a case's core reset, and read in the first cycle after it
  task automatic case_core_reset(input int length);
    real         length_ns;
    realtime     start;
    int          probe;
    length_ns = length * clk_period_ns;
    if (length_ns < RESET_MIN_NS)
      note($sformatf("core reset of %0d cycles is shorter than the minimum", length));
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    core_reset_asserted();
    start = $realtime;
    probe = 0;
    while ($realtime - start + 10.0 * PCLK_PERIOD_NS < length_ns) begin
      apb_transfer(1'b0, probe % 2 == 0 ? STATUS : replica(probe % 4, probe), 32'h0, 32'h0, 1'b1, 1'b1, 1'b0, 1'b0);
      probe = probe + 1;
    end
    #(start + length_ns - $realtime);
    rst_n = 1'b1;
    apb_transfer(1'b0, PRODUCT_SHIFT, 32'd15, '1, 1'b0, 1'b0, 1'b1, 1'b0);
    @(negedge clk);
  endtask

  // Read a register in the first cycle after the case's bridge reset. A hole there would set ACCESS_ERROR,
  // which the case's expected reads do not count.
  task automatic case_bridge_reset(input int length);
    @(negedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    pulse_bridge_reset(length * PCLK_PERIOD_NS);
    apb_transfer(1'b0, PRODUCT_SHIFT, 32'h0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
    @(negedge clk);
  endtask

  task automatic run_case();
    logic [63:0] action;
    phase = {"case ", case_name};
    case_running = 1'b1;
    expected_index = 0;
    epoch = 0;
    epoch_records = 0;
    lag_claims.delete();
    @(negedge clk);
    for (int index = 0; index < action_count; index++) begin
      action = actions[index];
      case (action[63:60])
        ACTION_WAIT:         clk_cycles(longint'(action[31:0]));
        ACTION_SAMPLE:       send_sample(action[34:32], action[31:0]);
        ACTION_PING:         ping_queue.push_back(action[31:0]);
        ACTION_DEPTH:        depth_queue.push_back(action[31:0]);
        ACTION_APB_WRITE:    case_apb(action);
        ACTION_APB_READ:     case_apb(action);
        ACTION_CORE_RESET:   case_core_reset(int'(action[15:0]));
        ACTION_BRIDGE_RESET: case_bridge_reset(int'(action[15:0]));
        ACTION_RESULT_READY: pace_result_stream(action);
        default:             fail($sformatf("unknown action %h", action));
      endcase
      kick();
      if ((index + 1) % 4096 == 0)
        note($sformatf("%0d of %0d actions, %0d records", index + 1, action_count, records_taken));
      if (case_abandoned) begin
        note($sformatf("case abandoned at a core reset after %0d of %0d actions", index + 1, action_count));
        break;
      end
    end
    note($sformatf("stimulus done after %0d actions, %0d records so far", action_count, records_taken));

    // Wait for the rest of the last epoch, then for stray records
    phase = {"drain ", case_name};
    while (expected[expected_index][67:64] != TAG_LIST_END) begin
      if (expected[expected_index][67:64] == TAG_EPOCH_END) begin
        fail($sformatf("the expected list has an epoch %0d that no core reset starts", epoch + 1));
        expected_index = expected_index + 1;
        epoch = epoch + 1;
        epoch_records = 0;
      end else if (expected[expected_index][67:64] == TAG_NOT_READ) begin
        break;
      end else begin
        @(negedge clk);
      end
    end
    clk_cycles(DRAIN_CYCLES);
    if (pings_pending() > 0 || depths_pending() > 0)
      note($sformatf("%0d ping and %0d depth events still wait at the end", pings_pending(), depths_pending()));
    case_running = 1'b0;
    note($sformatf("epoch %0d complete with %0d records", epoch, epoch_records));
    if (peak_case_checks > 0)
      note($sformatf("bit 3 of IRQ_STATUS or IRQ_ENABLE checked in %0d reads of the case", peak_case_checks));
  endtask

  // Power-on reset, random start when the run asks for it
  task automatic power_on(input bit random_start);
    if (random_start) begin
      phase = "random start";
      rst_n = 1'b1;
      presetn = 1'b1;

      // Toggle every input at random, 2 ns after the drivers' edge, so that the resets meet a busy block
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        #(2.0);
        kick();
        smp_tdata = random_word();
        smp_tid = 3'(random_word());
        smp_tvalid = random_word() % 2;
        tx_data = random_word();
        tx_valid = random_word() % 2;
        dp_data = random_word();
        dp_valid = random_word() % 2;
        res_tready = random_word() % 2;
        paddr = 13'(random_word());
        psel = random_word() % 2;
        penable = random_word() % 2;
        pwrite = random_word() % 2;
        pwdata = random_word();
      end

      // Go idle as both resets are asserted
      @(negedge clk);
      #(clk_period_ns * 0.23);
      smp_tvalid = 1'b0;
      tx_valid = 1'b0;
      dp_valid = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      fork
        pulse_resets(2, RESET_MIN_NS, 1.7);
        begin
          #(100.0);
          checks_armed = 1'b1;
        end
      join
    end else begin
      phase = "power-on reset";
      #(100.0);
      checks_armed = 1'b1;
      #(300.37);
      rst_n = 1'b1;
      #(21.9);
      presetn = 1'b1;
    end
    settle_after_reset();
    note("out of reset");
  endtask

  task automatic fresh_start();
    phase = "fresh start";
    @(negedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(2, 400.0, 11.1);
    settle_after_reset();
    check_reset_values();
  endtask

  task automatic end_run();
    int total;
    if (run_over)
      return;
    run_over = 1'b1;
    total = error_count + sample_link_errors + ping_link_errors + depth_link_errors + result_link_errors;
    $display("%0.1f ns: %0d samples, %0d pings, %0d depth events, %0d APB accesses, %0d records of %0d expected, %0d cycles of clk",
             $realtime, samples_accepted, pings_accepted, depths_accepted, apb_accesses, records_taken,
             expected_count, cycle);
    $display("beats and stalled cycles: sample %0d %0d, ping %0d %0d, depth %0d %0d, result %0d %0d",
             sample_link_beats, sample_link_stalls, ping_link_beats, ping_link_stalls, depth_link_beats,
             depth_link_stalls, result_link_beats, result_link_stalls);
    $display("errors: bench %0d, links: sample %0d, ping %0d, depth %0d, result %0d", error_count,
             sample_link_errors, ping_link_errors, depth_link_errors, result_link_errors);
    if (total == 0 && case_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Main sequence
  initial begin
    logic [31:0] data;
    int          seed;
    real         time_limit_us;
    bit          no_case;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = (test_name == "reset_both");
    presetn = (test_name == "reset_both");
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checks_armed = 1'b0;
    run_over = 1'b0;
    case_done = 1'b0;
    case_running = 1'b0;
    error_count = 0;
    cycle = 0;
    last_progress = 0;
    core_reset_edges = 0;
    cycles_since_core_release = 0;
    samples_accepted = 0;
    pings_accepted = 0;
    depths_accepted = 0;
    apb_accesses = 0;
    records_taken = 0;
    shared_samples = 0;
    expected_count = 0;
    ping_offered = 1'b0;
    ping_taken = 1'b0;
    ping_link_empty = 1'b1;
    depth_offered = 1'b0;
    depth_taken = 1'b0;
    ping_gap = 0;
    depth_gap = 0;
    result_offered = 1'b0;
    result_ready_low = 0;
    sample_ready_low = 0;
    sample_ready_low_longest = 0;
    pclk_edges_in_core_reset = 0;
    pace_cycles = 0;
    pace_period = 0;
    pace_left = 0;
    pace_counting = 1'b0;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    peak_gate = 1'b0;
    peak_release = 1'b0;
    case_abandoned = 1'b0;
    peak_records = 0;
    lag_records = 0;
    peak_taken_at = 0.0;
    peak_flag = 1'b0;
    peak_flag_known = 1'b1;
    peak_enable = 1'b0;
    peak_enable_known = 1'b1;
    peak_case_checks = 0;
    access_error_checks = 0;
    pready_rise_at = 0.0;
    clk_rise_at = 0.0;
    clk_rise_period = 0.0;
    pclk_rise_at = 0.0;
    phase = "start";

    // Read the run's options
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.0208;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("timeout_us=%f", time_limit_us))
      time_limit_us = 40000.0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 60000;
    time_limit_ns = time_limit_us * 1000.0;
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    if (random_state == 32'h0)
      random_state = 32'h1;
    random_result_ready = (test_name == "streams");
    link_gaps = (test_name == "streams");
    $display("pulse_correlator_tb: test %s, clk %0.4f ns, pclk %0.1f ns, seed %0d", test_name, clk_period_ns,
             PCLK_PERIOD_NS, seed);

    run_clocks();
    fork
      time_limit();
    join_none

    if (test_name == "") begin
      fail("no +test=NAME given");
      end_run();
    end

    // The window peak runs drive the workload case's traffic, and the access-error runs drive no case
    case_name = (test_name == "peak_irq" || test_name == "peak_irq_resets") ? "workload" : test_name;
    no_case = (test_name == "access_error" || test_name == "access_error_resets");
    if (!no_case)
      load_case();
    if (error_count != 0)
      end_run();

    power_on(test_name == "reset_both");
    phase = "reset values";
    check_reset_values();

    case (test_name)
      "registers":           test_registers();
      "reset_core":          test_core_reset();
      "reset_apb":           test_bridge_reset();
      "reset_both":          test_both_resets();
      "meetings":            test_meetings();
      "peak_irq":            test_peak_irq();
      "peak_irq_resets":     test_peak_irq_resets();
      "access_error":        test_access_error();
      "access_error_resets": test_access_error_resets();
      default:               ;
    endcase
    if (test_name == "registers" || test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both" ||
        test_name == "meetings")
      fresh_start();

    if (test_name != "peak_irq" && test_name != "peak_irq_resets" && !no_case)
      run_case();

    // Report the workload's figures
    if (test_name == "workload") begin
      phase = "figures";
      apb_read(BLOCK_CYCLES_MAX, data);
      $display("FIGURE block_cycles %0d", data[15:0]);
      $display("FIGURE shared_samples %0d", shared_samples);
    end else if (shared_samples != 0) begin
      note($sformatf("%0d lags were claimed by two codes", shared_samples));
    end
    if (shared_samples != 0)
      fail($sformatf("%0d lags were claimed by two codes", shared_samples));

    // Check that the held result stream stopped the sample link through the block queue
    note($sformatf("smp_tready was low for at most %0d cycles in a row", sample_ready_low_longest));
    if (test_name == "result_stall" && sample_ready_low_longest < 10000)
      fail("the held result stream never stopped the sample link for 10,000 cycles");
    case_done = 1'b1;
    end_run();
  end

endmodule
