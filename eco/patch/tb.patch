--- a/tb/pulse_correlator_tb.sv
+++ b/tb/pulse_correlator_tb.sv
@@ -43,6 +43,8 @@
   localparam int  ERROR_PRINT_LIMIT = 40;
   localparam int  DRAIN_CYCLES      = 5000;
   localparam int  REPLICA_WAIT      = 128;
+  localparam int  PEAK_SET_EDGES    = 1;
+  localparam int  PEAK_SWEEP_STEPS  = 10;
 
   // Ports
   logic        clk;
@@ -115,6 +117,7 @@
   real       clk_period_ns;
   real       time_limit_ns;
   string     test_name;
+  string     case_name;
   string     phase;
   bit [31:0] random_state;
   bit        checks_armed;
@@ -282,6 +285,36 @@
   always @(posedge clk)
     cycle = cycle + 1;
 
+  // Latest rising edges, from which the bench plans edges ahead
+  realtime clk_rise_at;
+  realtime clk_rise_period;
+  realtime pclk_rise_at;
+
+  always @(posedge clk) begin
+    if (clk_rise_at > 0.0)
+      clk_rise_period = $realtime - clk_rise_at;
+    clk_rise_at = $realtime;
+  end
+
+  always @(posedge pclk)
+    pclk_rise_at = $realtime;
+
+  function automatic realtime clk_rise_after(input realtime moment, input int count);
+    realtime rising;
+    rising = clk_rise_at;
+    while (rising <= moment + 0.01)
+      rising = rising + clk_rise_period;
+    return rising + (count - 1) * clk_rise_period;
+  endfunction
+
+  function automatic realtime pclk_rise_after(input realtime moment, input int count);
+    realtime rising;
+    rising = pclk_rise_at;
+    while (rising <= moment + 0.01)
+      rising = rising + PCLK_PERIOD_NS;
+    return rising + (count - 1) * PCLK_PERIOD_NS;
+  endfunction
+
   // Watchdog
   always @(posedge clk) begin
     if (!run_over && cycle - last_progress > watchdog_cycles) begin
@@ -528,6 +561,21 @@
   int          shared_samples;
   bit [3:0]    lag_claims[bit [32:0]];
 
+  // Window peak records, held on the port while the gate is on until the bench releases one
+  bit          peak_gate;
+  bit          peak_release;
+  bit          case_abandoned;
+  int          peak_records;
+  int          lag_records;
+  realtime     peak_taken_at;
+
+  // WINDOW_PEAK and IRQ_ENABLE[3] as the bench expects them
+  bit          peak_flag;
+  bit          peak_flag_known;
+  bit          peak_enable;
+  bit          peak_enable_known;
+  int          peak_case_checks;
+
   // Paced result stream of a case: held low, or high in one cycle of every period
   int          pace_cycles;
   int          pace_period;
@@ -627,6 +675,14 @@
     kick();
     records_taken = records_taken + 1;
     count_claim(record);
+    if (record[63] === 1'b1) begin
+      peak_records = peak_records + 1;
+      peak_taken_at = $realtime;
+      peak_flag = 1'b1;
+      peak_flag_known = 1'b1;
+    end else begin
+      lag_records = lag_records + 1;
+    end
     if (!case_running) begin
       fail($sformatf("record %s outside the case", describe(record, last)));
       return;
@@ -646,6 +702,10 @@
 
   always @(negedge clk) begin
     res_tready = checks_armed ? next_result_ready() : 1'b0;
+    if (peak_gate && res_tvalid === 1'b1 && res_tdata[63] === 1'b1) begin
+      res_tready = res_tready && peak_release;
+      peak_release = 1'b0;
+    end
     result_offered = checks_armed && res_tvalid === 1'b1 && res_tready === 1'b1;
     offered_record = res_tdata;
     offered_last = res_tlast;
@@ -663,7 +723,7 @@
   function automatic void core_reset_asserted();
     int cut;
     lag_claims.delete();
-    if (!case_running)
+    if (!case_running || case_abandoned)
       return;
     cut = 0;
     while (expected[expected_index][67:64] == TAG_RECORD || expected[expected_index][67:64] == TAG_LAST) begin
@@ -825,8 +885,12 @@
   task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input bit check_error, input logic expect_error,
                               input bit immediate, input bit may_abort);
+    realtime posted;
+    int      reset_edges;
     while (apb_pending)
       @(negedge pclk);
+    posted = $realtime;
+    reset_edges = core_reset_edges;
     apb_request_write = write;
     apb_request_address = address;
     apb_request_data = data;
@@ -837,8 +901,53 @@
     apb_request_may_abort = may_abort;
     apb_pending = 1'b1;
     wait (!apb_pending);
+    track_interrupt_write(write, address, data, posted, reset_edges);
   endtask
 
+  // Follow the writes of IRQ_STATUS[3] and IRQ_ENABLE[3]. A peak record taken near a clear, or a reset
+  // during the write, leaves the value open until the next record.
+  function automatic void track_interrupt_write(input bit write, input logic [12:0] address,
+                                                input logic [31:0] data, input realtime posted,
+                                                input int reset_edges);
+    logic [12:0] word;
+    bit          unsure;
+    word = {address[12:2], 2'b00};
+    if (!write || (word != IRQ_STATUS && word != IRQ_ENABLE))
+      return;
+    if (!apb_aborted && apb_error === 1'b1)
+      return;
+    unsure = apb_aborted || core_reset_edges != reset_edges;
+    if (word == IRQ_ENABLE) begin
+      peak_enable = data[3];
+      peak_enable_known = !unsure;
+    end else if (data[3]) begin
+      peak_flag = 1'b0;
+      peak_flag_known = !unsure && peak_taken_at < posted - PEAK_SET_EDGES * clk_period_ns - 1.0;
+    end
+  endfunction
+
+  always @(negedge rst_n) begin
+    peak_flag = 1'b0;
+    peak_flag_known = 1'b1;
+    peak_enable = 1'b0;
+    peak_enable_known = 1'b1;
+  end
+
+  // Check bit 3 of a case's read of IRQ_STATUS or IRQ_ENABLE against the records and writes seen
+  function automatic void check_case_interrupt_read(input logic [12:0] word, input realtime posted);
+    if (word == IRQ_ENABLE && peak_enable_known) begin
+      peak_case_checks = peak_case_checks + 1;
+      if (apb_data[3] !== peak_enable)
+        fail($sformatf("IRQ_ENABLE reads %h, expected bit 3 to be %b", apb_data, peak_enable));
+    end
+    if (word == IRQ_STATUS && peak_flag_known && peak_taken_at < posted - PEAK_SET_EDGES * clk_period_ns - 1.0) begin
+      peak_case_checks = peak_case_checks + 1;
+      if (apb_data[3] !== peak_flag)
+        fail($sformatf("IRQ_STATUS reads %h, expected WINDOW_PEAK to be %b after %0d peak records", apb_data,
+                       peak_flag, peak_records));
+    end
+  endfunction
+
   task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
     apb_transfer(1'b1, address, data, 32'h0, 1'b1, expect_error, 1'b0, 1'b0);
   endtask
@@ -1131,7 +1240,7 @@
     apb_check(PRODUCT_SHIFT, 32'h3);
     apb_write(PRODUCT_SHIFT, 32'd15);
     apb_write(IRQ_ENABLE, 32'hffff_ffff);
-    apb_check(IRQ_ENABLE, 32'h7);
+    apb_check(IRQ_ENABLE, 32'hf);
     apb_write(IRQ_ENABLE, 32'h0);
     for (int code = 0; code < 4; code++) begin
       apb_write(code_lead(code), 32'hffff_ffff);
@@ -1640,10 +1749,458 @@
     note($sformatf("block of code 1 took %0d cycles", data));
   endtask
 
+  // Window peak interrupt
+  function automatic int expected_peaks();
+    int count;
+    count = 0;
+    for (int i = 0; i < EXPECTED_ROWS; i++) begin
+      if (expected[i][67:64] != TAG_RECORD && expected[i][67:64] != TAG_LAST)
+        break;
+      if (expected[i][63])
+        count = count + 1;
+    end
+    return count;
+  endfunction
+
+  // Give up the rest of a case at a core reset that it does not plan, so that no further record is due
+  function automatic void abandon_case();
+    int cut;
+    cut = 0;
+    while (expected[expected_index][67:64] != TAG_LIST_END && expected[expected_index][67:64] != TAG_NOT_READ) begin
+      if (expected[expected_index][67:64] == TAG_RECORD || expected[expected_index][67:64] == TAG_LAST)
+        cut = cut + 1;
+      expected_index = expected_index + 1;
+    end
+    case_abandoned = 1'b1;
+    note($sformatf("case %s abandoned at a core reset, %0d expected records cut", case_name, cut));
+  endfunction
+
+  // Wait for a peak record on the port, where the gate holds it
+  task automatic wait_peak_held();
+    @(posedge clk);
+    #(0.5);
+    while (res_tvalid !== 1'b1 || res_tdata[63] !== 1'b1) begin
+      @(posedge clk);
+      #(0.5);
+    end
+  endtask
+
+  // Release the waiting peak record so that it leaves at the clk rising edge at the given time
+  task automatic release_peak(input realtime transfer_edge);
+    int taken;
+    taken = peak_records;
+    if (transfer_edge - clk_rise_period + 0.1 < $realtime)
+      fail($sformatf("the peak record for the edge at %0.1f ns was released too late", transfer_edge));
+    else
+      #(transfer_edge - clk_rise_period + 0.1 - $realtime);
+    peak_release = 1'b1;
+    @(posedge clk);
+    #(0.1);
+    if (peak_records != taken + 1 || peak_taken_at < transfer_edge - 0.5 || peak_taken_at > transfer_edge + 0.5)
+      fail($sformatf("the peak record released for the edge at %0.1f ns was not taken there", transfer_edge));
+  endtask
+
+  task automatic read_peak_flag(output logic flag, input bit immediate = 1'b0);
+    apb_transfer(1'b0, IRQ_STATUS, 32'h0, 32'h0, 1'b1, 1'b0, immediate, 1'b0);
+    if (apb_data[31:4] !== 28'h0)
+      fail($sformatf("IRQ_STATUS reads %h, with bits [31:4] set", apb_data));
+    flag = apb_data[3];
+  endtask
+
+  task automatic expect_peak_flag(input logic value, input string why, input bit immediate = 1'b0);
+    logic flag;
+    read_peak_flag(flag, immediate);
+    if (flag !== value)
+      fail($sformatf("WINDOW_PEAK reads %b %s, expected %b", flag, why, value));
+  endtask
+
+  // Take the waiting peak record, then read WINDOW_PEAK in an access whose setup phase begins just after
+  // the edge that sets it
+  task automatic take_peak(output realtime transfer_edge);
+    transfer_edge = clk_rise_after($realtime, 2);
+    release_peak(transfer_edge);
+    #(transfer_edge + PEAK_SET_EDGES * clk_rise_period + 0.1 - $realtime);
+    expect_peak_flag(1'b1, $sformatf("in an access that starts %0d clk edges after the transfer", PEAK_SET_EDGES),
+                     1'b1);
+  endtask
+
+  // Check irq where a register change must show, by the second pclk rising edge after pready is seen
+  task automatic check_irq_after_write(input logic level, input string why);
+    @(posedge pclk);
+    @(negedge pclk);
+    if (irq !== level)
+      fail($sformatf("irq is %b after %s, expected %b", irq, why, level));
+  endtask
+
+  // Find the first pclk rising edge after which irq reads high, up to the given time
+  task automatic watch_irq_rise(input realtime deadline, output realtime rise);
+    rise = 0.0;
+    while ($realtime < deadline) begin
+      @(posedge pclk);
+      #(0.5);
+      if (irq === 1'b1 && rise == 0.0)
+        rise = $realtime - 0.5;
+    end
+  endtask
+
+  // Check the W1C rule and the unused bits of IRQ_STATUS and IRQ_ENABLE
+  task automatic peak_write_rules();
+    realtime transfer_edge;
+    note("W1C of WINDOW_PEAK, unused bits, IRQ_ENABLE[3]");
+    take_peak(transfer_edge);
+    apb_write(IRQ_STATUS, 32'h0000_0007);
+    expect_peak_flag(1'b1, "after a write of 0x00000007");
+    apb_write(IRQ_STATUS, 32'hffff_fff0);
+    expect_peak_flag(1'b1, "after a write of 0xfffffff0");
+    apb_write(IRQ_STATUS, 32'h0000_0008);
+    expect_peak_flag(1'b0, "after a write of 0x00000008");
+    apb_write(IRQ_ENABLE, 32'hffff_ffff);
+    apb_check(IRQ_ENABLE, 32'hf);
+    apb_write(IRQ_ENABLE, 32'hffff_fff8);
+    apb_check(IRQ_ENABLE, 32'h8);
+    apb_write(IRQ_ENABLE, 32'h0000_0007);
+    apb_check(IRQ_ENABLE, 32'h7);
+    apb_write(IRQ_ENABLE, 32'h0);
+    apb_check(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Take a peak record with IRQ_ENABLE clear, then move irq by the enable and the clear
+  task automatic peak_irq_enable();
+    realtime transfer_edge;
+    realtime rise;
+    note("irq with IRQ_ENABLE[3] clear, set and cleared again");
+    fork
+      take_peak(transfer_edge);
+      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
+    join
+    if (rise != 0.0)
+      fail($sformatf("irq rose at %0.1f ns after a peak record with IRQ_ENABLE clear", rise));
+    apb_write(IRQ_ENABLE, 32'h8);
+    check_irq_after_write(1'b1, "IRQ_ENABLE[3] was set with WINDOW_PEAK set");
+    apb_write(IRQ_ENABLE, 32'h0);
+    check_irq_after_write(1'b0, "IRQ_ENABLE[3] was cleared");
+    apb_write(IRQ_ENABLE, 32'h8);
+    check_irq_after_write(1'b1, "IRQ_ENABLE[3] was set again");
+    apb_write(IRQ_STATUS, 32'h8);
+    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");
+    expect_peak_flag(1'b0, "after it was cleared");
+  endtask
+
+  // Take a peak record with IRQ_ENABLE[3] set and check the pclk edge at which irq rises. With a split of
+  // -1 or 1, a pclk rising edge falls in the clk cycle before or after the interrupt's edge, so that a
+  // latency one clk cycle off moves irq by a whole pclk period.
+  task automatic peak_irq_latency(input int split);
+    realtime transfer_edge;
+    realtime interrupt_edge;
+    realtime near;
+    realtime expected_rise;
+    realtime rise;
+    bit      found;
+    found = 1'b0;
+    while (!found) begin
+      @(posedge clk);
+      #(0.1);
+      transfer_edge = clk_rise_after($realtime, 2);
+      interrupt_edge = transfer_edge + (PEAK_SET_EDGES + 1) * clk_rise_period;
+      if (split < 0) begin
+        near = pclk_rise_after(interrupt_edge - clk_rise_period + 3.0, 1);
+        found = near < interrupt_edge - 3.0;
+      end else if (split > 0) begin
+        near = pclk_rise_after(interrupt_edge + 3.0, 1);
+        found = near < interrupt_edge + clk_rise_period - 3.0;
+      end else begin
+        near = pclk_rise_after(interrupt_edge - 1.0, 1);
+        found = near > interrupt_edge + 1.0;
+      end
+    end
+    expected_rise = pclk_rise_after(interrupt_edge, 2);
+    if (irq !== 1'b0)
+      fail("irq is high while a peak record waits with WINDOW_PEAK clear");
+    fork
+      release_peak(transfer_edge);
+      watch_irq_rise(expected_rise + 2.0 * PCLK_PERIOD_NS, rise);
+    join
+    if (rise == 0.0)
+      fail($sformatf("irq did not rise after the peak record taken at %0.1f ns", transfer_edge));
+    else if (rise < expected_rise - 1.0 || rise > expected_rise + 1.0)
+      fail($sformatf("irq rose %0.1f ns after the transfer at %0.1f ns, expected %0.1f ns, at the second pclk edge after clk edge %0d",
+                     rise - transfer_edge, transfer_edge, expected_rise - transfer_edge, PEAK_SET_EDGES + 1));
+    else
+      note($sformatf("irq rose %0.1f ns after the transfer, at the second pclk edge after clk edge %0d",
+                     rise - transfer_edge, PEAK_SET_EDGES + 1));
+    apb_write(IRQ_STATUS, 32'h8);
+    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");
+  endtask
+
+  // Wait for a pclk falling edge whose next rising edge comes 5.5 to 7.5 ns before a clk rising edge, so
+  // that accesses started there are performed at the same clk edge counted from it
+  task automatic wait_sweep_anchor(output realtime first_edge);
+    realtime rise;
+    first_edge = 0.0;
+    while (first_edge == 0.0) begin
+      @(negedge pclk);
+      rise = $realtime + PCLK_PERIOD_NS / 2.0;
+      if (clk_rise_after(rise, 1) - rise > 5.5 && clk_rise_after(rise, 1) - rise < 7.5)
+        first_edge = clk_rise_after(rise, 1);
+    end
+  endtask
+
+  // Start a read or a clear of IRQ_STATUS at an anchor and take the waiting peak record the given number of
+  // clk cycles after the anchor's first clk edge. Return WINDOW_PEAK as the read saw it or the clear left it.
+  task automatic peak_sweep_step(input bit write, input int offset, output logic flag);
+    realtime     first_edge;
+    logic [31:0] data;
+    wait_sweep_anchor(first_edge);
+    fork
+      begin
+        apb_transfer(write, IRQ_STATUS, 32'h8, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
+        data = apb_data;
+      end
+      release_peak(first_edge + offset * clk_rise_period);
+    join
+    clk_cycles(4);
+    if (write) begin
+      read_peak_flag(flag);
+    end else begin
+      flag = data[3];
+      expect_peak_flag(1'b1, "after a read that met the transfer");
+    end
+    if (flag !== 1'b0 || !write) begin
+      apb_write(IRQ_STATUS, 32'h8);
+      expect_peak_flag(1'b0, "after it was cleared");
+    end
+  endtask
+
+  // Judge a sweep. A read performed at the edge that sets the bit sees it clear, and a clear performed
+  // there leaves it set, so at every offset exactly one of the two finds the bit set.
+  function automatic void judge_peak_sweep(input logic seen[PEAK_SWEEP_STEPS], input logic left[PEAK_SWEEP_STEPS]);
+    int first_kept;
+    first_kept = -1;
+    for (int offset = 0; offset < PEAK_SWEEP_STEPS; offset++) begin
+      if (seen[offset] === left[offset])
+        fail($sformatf("transfer %0d cycles after the anchor: a read sees WINDOW_PEAK %b and a clear leaves it %b",
+                       offset, seen[offset], left[offset]));
+      if (offset > 0 && left[offset] !== 1'b1 && left[offset - 1] === 1'b1)
+        fail($sformatf("a clear leaves WINDOW_PEAK set for a transfer %0d cycles after the anchor but not %0d",
+                       offset - 1, offset));
+      if (left[offset] === 1'b1 && first_kept < 0)
+        first_kept = offset;
+    end
+    if (first_kept <= 0)
+      fail($sformatf("the sweep of %0d cycles misses the cycle in which a clear meets the event", PEAK_SWEEP_STEPS));
+    else
+      note($sformatf("a clear performed with the event leaves WINDOW_PEAK set (transfer %0d cycles after the anchor)",
+                     first_kept));
+  endfunction
+
+  // Check WINDOW_PEAK at every peak record of the case, which waits on the port until its turn
+  task automatic peak_trials(input int peaks);
+    realtime transfer_edge;
+    logic    flag;
+    logic    seen[PEAK_SWEEP_STEPS];
+    logic    left[PEAK_SWEEP_STEPS];
+    int      lags;
+    int      step;
+    for (int index = 0; index < peaks; index++) begin
+      lags = lag_records;
+      wait_peak_held();
+      expect_peak_flag(1'b0, $sformatf("while peak record %0d waits on the port, after %0d lag records", index,
+                                       lag_records - lags));
+      step = index - 5;
+      if (index == 0) begin
+        peak_write_rules();
+      end else if (index == 1) begin
+        peak_irq_enable();
+      end else if (index < 5) begin
+        note($sformatf("irq latency, split %0d", index - 3));
+        peak_irq_latency(index - 3);
+      end else if (step < 2 * PEAK_SWEEP_STEPS) begin
+        if (step == 0) begin
+          note($sformatf("reads and clears of IRQ_STATUS swept over %0d clk cycles of the transfer", PEAK_SWEEP_STEPS));
+          apb_write(IRQ_ENABLE, 32'h0);
+        end
+        if (step % 2 == 0) begin
+          peak_sweep_step(1'b0, step / 2, flag);
+          seen[step / 2] = flag;
+        end else begin
+          peak_sweep_step(1'b1, step / 2, flag);
+          left[step / 2] = flag;
+        end
+        if (step == 2 * PEAK_SWEEP_STEPS - 1)
+          judge_peak_sweep(seen, left);
+      end else begin
+        take_peak(transfer_edge);
+        apb_write(IRQ_STATUS, 32'h8);
+      end
+    end
+    if (peaks < 5 + 2 * PEAK_SWEEP_STEPS)
+      fail($sformatf("the case gives %0d peak records, too few for every trial", peaks));
+  endtask
+
+  task automatic test_peak_irq();
+    int peaks;
+    phase = "peak_irq";
+    peaks = expected_peaks();
+    note($sformatf("WINDOW_PEAK at each of the %0d peak records of case %s", peaks, case_name));
+    peak_gate = 1'b1;
+    fork
+      run_case();
+      peak_trials(peaks);
+    join
+    peak_gate = 1'b0;
+    phase = "peak_irq";
+    expect_peak_flag(1'b0, "after the case's last record");
+    if (peak_records != peaks || lag_records == 0)
+      fail($sformatf("%0d peak and %0d lag records taken, expected %0d peak records and some lag records",
+                     peak_records, lag_records, peaks));
+    note($sformatf("%0d peak and %0d lag records taken", peak_records, lag_records));
+  endtask
+
+  // Read in the first pclk cycle after presetn rises, and check that irq shows WINDOW_PEAK again at the
+  // fourth pclk rising edge, two edges after the synchronizer releases
+  task automatic read_after_bridge_reset(input logic [12:0] address, input logic [31:0] value,
+                                         input logic [31:0] mask);
+    logic levels[4];
+    fork
+      begin
+        apb_try(1'b0, address, 32'h0, 1'b1);
+        if (apb_aborted || apb_error !== 1'b0)
+          fail($sformatf("read of %s in the first cycle after presetn: abandoned %0d, pslverr %b",
+                         register_name(address), apb_aborted, apb_error));
+        else if ((apb_data & mask) !== (value & mask))
+          fail($sformatf("%s reads %h in the first cycle after presetn, expected %h (mask %h)",
+                         register_name(address), apb_data, value, mask));
+      end
+      for (int count = 0; count < 4; count++) begin
+        @(posedge pclk);
+        #(0.5);
+        levels[count] = irq;
+      end
+    join
+    if (levels[0] !== 1'b0 || levels[1] !== 1'b0 || levels[2] !== 1'b0 || levels[3] !== 1'b1)
+      fail($sformatf("irq after the first four pclk edges out of presetn is %b%b%b%b, expected 0001",
+                     levels[0], levels[1], levels[2], levels[3]));
+  endtask
+
+  // presetn keeps both bits and a peak record taken during it still sets WINDOW_PEAK. rst_n clears both,
+  // and also a peak record taken in the last cycle before it.
+  task automatic peak_resets_alone();
+    realtime transfer_edge;
+    realtime rise;
+
+    wait_peak_held();
+    note("presetn at its minimum length, with a peak record taken during it");
+    expect_peak_flag(1'b0, "while the first peak record waits");
+    apb_write(IRQ_ENABLE, 32'h8);
+
+    // Start presetn 5 ns after a pclk falling edge, so that it ends 15 ns clear of a rising edge
+    @(negedge pclk);
+    #(5.0);
+    fork
+      pulse_bridge_reset(RESET_MIN_NS);
+      begin
+        #(20.0);
+        release_peak(clk_rise_after($realtime, 2));
+      end
+    join
+    read_after_bridge_reset(IRQ_STATUS, 32'h8, 32'hffff_fff8);
+
+    note("presetn at its minimum length, with both bits set");
+    @(negedge pclk);
+    #(5.0);
+    pulse_bridge_reset(RESET_MIN_NS);
+    read_after_bridge_reset(IRQ_ENABLE, 32'h8, 32'hffff_ffff);
+    expect_peak_flag(1'b1, "after presetn");
+    apb_write(IRQ_STATUS, 32'h8);
+    check_irq_after_write(1'b0, "WINDOW_PEAK was cleared");
+
+    wait_peak_held();
+    note("rst_n at its minimum length, one cycle after a peak record is taken");
+    expect_peak_flag(1'b0, "while the second peak record waits");
+    take_peak(transfer_edge);
+    if (irq !== 1'b1)
+      fail("irq is low with WINDOW_PEAK and IRQ_ENABLE[3] set");
+    wait_peak_held();
+    expect_peak_flag(1'b1, "while the third peak record waits");
+
+    // Assert rst_n a fifth of a cycle after the edge that takes the third record
+    transfer_edge = clk_rise_after($realtime, 2);
+    release_peak(transfer_edge);
+    #(0.2 * clk_rise_period);
+    rst_n = 1'b0;
+    abandon_case();
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    apb_try(1'b0, IRQ_ENABLE, 32'h0, 1'b1);
+    if (apb_aborted)
+      fail("the read of IRQ_ENABLE in the first cycle after rst_n was abandoned");
+    else if (apb_error === 1'b0 && apb_data !== 32'h0)
+      fail($sformatf("IRQ_ENABLE reads %h in the first cycle after rst_n", apb_data));
+    note($sformatf("read in the first cycle after rst_n: pslverr %b", apb_error));
+    fork
+      settle_after_reset();
+      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
+    join
+    if (rise != 0.0)
+      fail($sformatf("irq rose at %0.1f ns after rst_n", rise));
+    apb_check(IRQ_ENABLE, 32'h0);
+    apb_check(IRQ_STATUS, 32'h0, 32'hffff_fff8);
+  endtask
+
+  // Both resets together at their minimum length, with both bits set
+  task automatic peak_resets_together();
+    realtime transfer_edge;
+    logic    error;
+
+    wait_peak_held();
+    note("both resets at their minimum length, with both bits set");
+    expect_peak_flag(1'b0, "while the first peak record waits");
+    apb_write(IRQ_ENABLE, 32'h8);
+    take_peak(transfer_edge);
+    if (irq !== 1'b1)
+      fail("irq is low with WINDOW_PEAK and IRQ_ENABLE[3] set");
+    abandon_case();
+    @(negedge clk);
+    #(clk_period_ns * 0.37);
+    pulse_resets(2, RESET_MIN_NS);
+    apb_try(1'b1, IRQ_ENABLE, 32'h8, 1'b1);
+    error = apb_error;
+    if (apb_aborted)
+      fail("the write of IRQ_ENABLE in the first cycle after both resets was abandoned");
+    note($sformatf("write in the first cycle after both resets: pslverr %b", error));
+    settle_after_reset();
+    apb_check(IRQ_ENABLE, error === 1'b1 ? 32'h0 : 32'h8);
+    apb_check(IRQ_STATUS, 32'h0, 32'hffff_fff8);
+    if (irq !== 1'b0)
+      fail("irq is high after both resets");
+  endtask
+
+  task automatic test_peak_irq_resets();
+    phase = "peak_irq_resets";
+    peak_gate = 1'b1;
+    fork
+      run_case();
+      peak_resets_alone();
+    join
+    while (pings_pending() > 0 || depths_pending() > 0)
+      @(negedge clk);
+
+    fresh_start();
+    phase = "peak_irq_resets";
+    case_name = "streams";
+    load_case();
+    case_abandoned = 1'b0;
+    fork
+      run_case();
+      peak_resets_together();
+    join
+    peak_gate = 1'b0;
+  endtask
+
   // Case reader
   task automatic load_case();
     string folder;
-    folder = $sformatf("tests/cases/%s", test_name);
+    folder = $sformatf("tests/cases/%s", case_name);
     foreach (actions[i])
       actions[i] = {4'hf, 60'h0};
     foreach (expected[i])
@@ -1685,16 +2242,27 @@
         break;
       end
     end
-    note($sformatf("case %s: %0d actions, %0d expected records in %0d epochs", test_name, action_count,
+    note($sformatf("case %s: %0d actions, %0d expected records in %0d epochs", case_name, action_count,
                    expected_count, expected_epochs));
   endtask
 
   // Case actions
   task automatic case_apb(input logic [63:0] action);
-    bit write;
+    bit          write;
+    logic [12:0] word;
+    logic [31:0] mask;
+    realtime     posted;
     write = (action[63:60] == ACTION_APB_WRITE);
-    apb_transfer(write, action[44:32], action[31:0], (write || action[49]) ? 32'h0 : 32'hffff_ffff, 1'b1,
-                 action[48], 1'b0, 1'b0);
+    word = {action[44:34], 2'b00};
+    mask = (write || action[49]) ? 32'h0 : 32'hffff_ffff;
+
+    // Leave bit 3 of the interrupt registers to the bench, because the cases were made before WINDOW_PEAK
+    if (word == IRQ_STATUS || word == IRQ_ENABLE)
+      mask[3] = 1'b0;
+    posted = $realtime;
+    apb_transfer(write, action[44:32], action[31:0], mask, 1'b1, action[48], 1'b0, 1'b0);
+    if (!write && !action[49] && apb_error === 1'b0)
+      check_case_interrupt_read(word, posted);
     @(negedge clk);
   endtask
 
@@ -1731,7 +2299,7 @@
 
   task automatic run_case();
     logic [63:0] action;
-    phase = {"case ", test_name};
+    phase = {"case ", case_name};
     case_running = 1'b1;
     expected_index = 0;
     epoch = 0;
@@ -1755,11 +2323,15 @@
       kick();
       if ((index + 1) % 4096 == 0)
         note($sformatf("%0d of %0d actions, %0d records", index + 1, action_count, records_taken));
+      if (case_abandoned) begin
+        note($sformatf("case abandoned at a core reset after %0d of %0d actions", index + 1, action_count));
+        break;
+      end
     end
     note($sformatf("stimulus done after %0d actions, %0d records so far", action_count, records_taken));
 
     // Wait for the rest of the last epoch, then for stray records
-    phase = {"drain ", test_name};
+    phase = {"drain ", case_name};
     while (expected[expected_index][67:64] != TAG_LIST_END) begin
       if (expected[expected_index][67:64] == TAG_EPOCH_END) begin
         fail($sformatf("the expected list has an epoch %0d that no core reset starts", epoch + 1));
@@ -1777,6 +2349,8 @@
       note($sformatf("%0d ping and %0d depth events still wait at the end", pings_pending(), depths_pending()));
     case_running = 1'b0;
     note($sformatf("epoch %0d complete with %0d records", epoch, epoch_records));
+    if (peak_case_checks > 0)
+      note($sformatf("bit 3 of IRQ_STATUS or IRQ_ENABLE checked in %0d reads of the case", peak_case_checks));
   endtask
 
   // Power-on reset, random start when the run asks for it
@@ -1926,6 +2500,20 @@
     pace_counting = 1'b0;
     traffic_on = 1'b0;
     traffic_running = 1'b0;
+    peak_gate = 1'b0;
+    peak_release = 1'b0;
+    case_abandoned = 1'b0;
+    peak_records = 0;
+    lag_records = 0;
+    peak_taken_at = 0.0;
+    peak_flag = 1'b0;
+    peak_flag_known = 1'b1;
+    peak_enable = 1'b0;
+    peak_enable_known = 1'b1;
+    peak_case_checks = 0;
+    clk_rise_at = 0.0;
+    clk_rise_period = 0.0;
+    pclk_rise_at = 0.0;
     phase = "start";
 
     // Read the run's options
@@ -1955,6 +2543,9 @@
       fail("no +test=NAME given");
       end_run();
     end
+
+    // The window peak runs drive the workload case's traffic
+    case_name = (test_name == "peak_irq" || test_name == "peak_irq_resets") ? "workload" : test_name;
     load_case();
     if (error_count != 0)
       end_run();
@@ -1964,18 +2555,21 @@
     check_reset_values();
 
     case (test_name)
-      "registers":  test_registers();
-      "reset_core": test_core_reset();
-      "reset_apb":  test_bridge_reset();
-      "reset_both": test_both_resets();
-      "meetings":   test_meetings();
-      default:      ;
+      "registers":       test_registers();
+      "reset_core":      test_core_reset();
+      "reset_apb":       test_bridge_reset();
+      "reset_both":      test_both_resets();
+      "meetings":        test_meetings();
+      "peak_irq":        test_peak_irq();
+      "peak_irq_resets": test_peak_irq_resets();
+      default:           ;
     endcase
     if (test_name == "registers" || test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both" ||
         test_name == "meetings")
       fresh_start();
 
-    run_case();
+    if (test_name != "peak_irq" && test_name != "peak_irq_resets")
+      run_case();
 
     // Report the workload's figures
     if (test_name == "workload") begin
