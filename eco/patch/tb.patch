--- a/tb/pulse_correlator_tb.sv
+++ b/tb/pulse_correlator_tb.sv
@@ -1240,7 +1240,7 @@
     apb_check(PRODUCT_SHIFT, 32'h3);
     apb_write(PRODUCT_SHIFT, 32'd15);
     apb_write(IRQ_ENABLE, 32'hffff_ffff);
-    apb_check(IRQ_ENABLE, 32'hf);
+    apb_check(IRQ_ENABLE, 32'h1f);
     apb_write(IRQ_ENABLE, 32'h0);
     for (int code = 0; code < 4; code++) begin
       apb_write(code_lead(code), 32'hffff_ffff);
@@ -1283,6 +1283,7 @@
     apb_check(CODE_ENABLE, 32'h0);
     apb_check(PRODUCT_SHIFT, 32'd15);
     apb_check(IRQ_ENABLE, 32'h0);
+    apb_check(IRQ_STATUS, 32'h10);
     for (int code = 0; code < 4; code++) begin
       apb_check(code_lead(code), 32'(16'h0101 << code));
       apb_check(code_length(code), 32'(16'h1010 << code));
@@ -1325,7 +1326,7 @@
     ping_queue.push_back({2'd2, 30'd1000});
     while (pings_pending() > 0)
       @(negedge clk);
-    apb_poll(IRQ_STATUS, 32'h4);
+    apb_poll(IRQ_STATUS, 32'h14);
     ping_link_drained();
     wait_irq(1'b0, "with every enable clear");
     apb_write(IRQ_ENABLE, 32'h4);
@@ -1335,11 +1336,13 @@
     apb_write(IRQ_ENABLE, 32'h4);
     wait_irq(1'b1, "with TX_DISCARD enabled again");
     apb_write(IRQ_STATUS, 32'h3);
-    apb_check(IRQ_STATUS, 32'h4);
+    apb_check(IRQ_STATUS, 32'h14);
     wait_irq(1'b1, "after clearing other bits");
     apb_write(IRQ_STATUS, 32'h4);
-    apb_check(IRQ_STATUS, 32'h0);
+    apb_check(IRQ_STATUS, 32'h10);
     wait_irq(1'b0, "after TX_DISCARD was cleared");
+    apb_write(IRQ_STATUS, 32'h10);
+    apb_check(IRQ_STATUS, 32'h0);
 
     note("a block of code 1 on channel 0: BUSY, BLOCK_DONE, SAMPLE_STALL, BLOCK_CYCLES");
     for (int bin = 0; bin < 256; bin++)
@@ -1802,8 +1805,8 @@
 
   task automatic read_peak_flag(output logic flag, input bit immediate = 1'b0);
     apb_transfer(1'b0, IRQ_STATUS, 32'h0, 32'h0, 1'b1, 1'b0, immediate, 1'b0);
-    if (apb_data[31:4] !== 28'h0)
-      fail($sformatf("IRQ_STATUS reads %h, with bits [31:4] set", apb_data));
+    if (apb_data[31:5] !== 27'h0)
+      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", apb_data));
     flag = apb_data[3];
   endtask
 
@@ -1855,9 +1858,9 @@
     apb_write(IRQ_STATUS, 32'h0000_0008);
     expect_peak_flag(1'b0, "after a write of 0x00000008");
     apb_write(IRQ_ENABLE, 32'hffff_ffff);
-    apb_check(IRQ_ENABLE, 32'hf);
+    apb_check(IRQ_ENABLE, 32'h1f);
     apb_write(IRQ_ENABLE, 32'hffff_fff8);
-    apb_check(IRQ_ENABLE, 32'h8);
+    apb_check(IRQ_ENABLE, 32'h18);
     apb_write(IRQ_ENABLE, 32'h0000_0007);
     apb_check(IRQ_ENABLE, 32'h7);
     apb_write(IRQ_ENABLE, 32'h0);
@@ -2197,10 +2200,492 @@
     peak_gate = 1'b0;
   endtask
 
+  // Access-error interrupt
+  int      access_error_checks;
+  realtime pready_rise_at;
+
+  always @(posedge pclk) begin
+    #(0.1);
+    if (pready === 1'b1)
+      pready_rise_at = $realtime - 0.1;
+  end
+
+  // Read IRQ_STATUS and check ACCESS_ERROR and the unused bits above it
+  task automatic expect_access_error(input logic value, input string why);
+    apb_transfer(1'b0, IRQ_STATUS, 32'h0, 32'h0, 1'b1, 1'b0, 1'b0, 1'b0);
+    access_error_checks = access_error_checks + 1;
+    if (apb_data[31:5] !== 27'h0)
+      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", apb_data));
+    if (apb_data[4] !== value)
+      fail($sformatf("ACCESS_ERROR reads %b %s, expected %b", apb_data[4], why, value));
+  endtask
+
+  // Make one access that the register file refuses, check that it sets ACCESS_ERROR, and clear the bit again
+  task automatic refuse_access(input bit write, input logic [12:0] address, input string kind);
+    apb_transfer(write, address, random_word(), 32'h0, 1'b1, 1'b1, 1'b0, 1'b0);
+    expect_access_error(1'b1, $sformatf("after a %s of %s", kind, register_name(address)));
+    apb_write(IRQ_STATUS, 32'h10);
+    expect_access_error(1'b0, "after a write of 0x10");
+  endtask
+
+  // Load zeros into a code's replica, so that a block of the code computes known values
+  task automatic clear_replica(input int code);
+    for (int bin = 0; bin < 256; bin++)
+      apb_write(replica(code, bin), 32'h0);
+  endtask
+
+  // Holes, and replica writes of an enabled code and of a code that only the running block uses
+  task automatic refused_kinds();
+    logic [12:0] holes[8];
+    logic [31:0] data;
+    int          polls;
+
+    note("every kind of refused access sets ACCESS_ERROR");
+    holes = '{13'h020, 13'h024, 13'h03c, 13'h060, 13'h07c, 13'h400, 13'h800, 13'hffc};
+    foreach (holes[i]) begin
+      refuse_access(1'b0, holes[i], "read");
+      refuse_access(1'b1, holes[7 - i], "write");
+    end
+
+    apb_write(replica(2, 17), 32'h1234_5678);
+    apb_write(CODE_ENABLE, 32'h4);
+    refuse_access(1'b1, replica(2, 17), "write of an enabled code");
+    apb_check(replica(2, 17), 32'h1234_5678);
+    expect_access_error(1'b0, "after a replica read of an enabled code");
+    apb_write(CODE_ENABLE, 32'h0);
+
+    // Start a block of code 1 on channel 0, then disable the code while the block runs
+    clear_replica(1);
+    apb_write(replica(1, 40), 32'h0bad_cafe);
+    apb_write(CODE_ENABLE, 32'h2);
+    @(negedge clk);
+    for (int i = 0; i < 256; i++)
+      send_sample(3'd0, random_word());
+    polls = 0;
+    data = 32'h0;
+    while ((data & 32'h3d) !== 32'h09 && polls < 50) begin
+      apb_read(STATUS, data);
+      polls = polls + 1;
+    end
+    if ((data & 32'h3d) !== 32'h09)
+      fail($sformatf("STATUS reads %h after 256 samples of channel 0, expected a block of code 1", data));
+    apb_write(CODE_ENABLE, 32'h0);
+    refuse_access(1'b1, replica(1, 40), "write of a code of the running block");
+
+    // A write to another code and a read of the running one wait behind the lanes and are performed
+    apb_write(replica(3, 40), 32'h5555_aaaa);
+    apb_check(replica(1, 40), 32'h0bad_cafe);
+    apb_check(STATUS, 32'h0000_000b, 32'h0000_003f);
+    expect_access_error(1'b0, "after a replica write of an idle code during the block");
+    note($sformatf("replica writes refused and performed while a block of code 1 ran (%0d STATUS reads to see it start)",
+                   polls));
+
+    // Once the block ends, the same replica write is performed
+    apb_poll(STATUS, 32'h2, 32'h1);
+    apb_write(replica(1, 40), 32'h0000_1111);
+    apb_check(replica(1, 40), 32'h0000_1111);
+    apb_check(replica(3, 40), 32'h5555_aaaa);
+    expect_access_error(1'b0, "after the replica write once the block ended");
+    apb_write(IRQ_STATUS, 32'h1f);
+  endtask
+
+  // Accesses that are performed and not refused, next to every edge of the map
+  task automatic performed_kinds();
+    note("accesses that are performed leave ACCESS_ERROR clear");
+    apb_check(BLOCK_CYCLES_MAX, 32'h0, 32'h0);
+    apb_write(BLOCK_CYCLES_MAX, 32'hffff_ffff);
+    apb_check(code_lead(0), 32'h0, 32'h0);
+    apb_write(code_length(3), 32'h0000_0321);
+    apb_check(code_length(3), 32'h0000_0321);
+    apb_check(13'h05f, 32'h0000_0321);
+    apb_write(replica(0, 0), 32'h0000_0001);
+    apb_check(replica(0, 0), 32'h0000_0001);
+    apb_write(replica(3, 255), 32'h7777_0000);
+    apb_check(replica(3, 255), 32'h7777_0000);
+    expect_access_error(1'b0, "after accesses next to the holes");
+
+    apb_write(SAMPLE_COUNT, 32'hffff_ffff);
+    apb_write(STATUS, 32'hffff_ffff);
+    apb_write(BLOCK_CYCLES, 32'hffff_ffff);
+    apb_write(IRQ_STATUS, 32'h0);
+    apb_write(PRODUCT_SHIFT, 32'd15);
+    apb_check(PRODUCT_SHIFT, 32'd15);
+    apb_write(CODE_ENABLE, 32'h0);
+    expect_access_error(1'b0, "after writes of read-only and configuration registers");
+  endtask
+
+  // Write 1 to clear, write 0 to keep, IRQ_ENABLE[4] and the unused bits
+  task automatic access_error_write_rules();
+    logic [31:0] data;
+    note("W1C of ACCESS_ERROR, unused bits, IRQ_ENABLE[4]");
+    apb_read(HOLE, data, 1'b1);
+    expect_access_error(1'b1, "after a hole read");
+    apb_write(IRQ_STATUS, 32'h0000_000f);
+    expect_access_error(1'b1, "after a write of 0x0000000f");
+    apb_write(IRQ_STATUS, 32'hffff_ffef);
+    expect_access_error(1'b1, "after a write of 0xffffffef");
+    apb_write(IRQ_STATUS, 32'h0);
+    expect_access_error(1'b1, "after a write of 0");
+    apb_write(IRQ_STATUS, 32'h0000_0010);
+    expect_access_error(1'b0, "after a write of 0x00000010");
+
+    apb_write(IRQ_ENABLE, 32'hffff_ffff);
+    apb_check(IRQ_ENABLE, 32'h1f);
+    apb_write(IRQ_ENABLE, 32'hffff_ffe0);
+    apb_check(IRQ_ENABLE, 32'h0);
+    apb_write(IRQ_ENABLE, 32'h0000_0010);
+    apb_check(IRQ_ENABLE, 32'h10);
+    apb_write(IRQ_ENABLE, 32'h0000_000f);
+    apb_check(IRQ_ENABLE, 32'hf);
+    apb_write(IRQ_ENABLE, 32'h0);
+    apb_check(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // irq with ACCESS_ERROR and its enable
+  task automatic access_error_irq();
+    logic [31:0] data;
+    realtime     rise;
+
+    note("irq from ACCESS_ERROR and IRQ_ENABLE[4]");
+    apb_write(IRQ_STATUS, 32'h1f);
+    apb_check(IRQ_STATUS, 32'h0);
+    apb_write(IRQ_ENABLE, 32'h10);
+    check_irq_after_write(1'b0, "IRQ_ENABLE[4] was set with every status bit clear");
+
+    fork
+      apb_read(13'h030, data, 1'b1);
+      watch_irq_rise($realtime + 12.0 * PCLK_PERIOD_NS, rise);
+    join
+    if (rise == 0.0)
+      fail("irq did not rise after a hole read with IRQ_ENABLE[4] set");
+    else if (rise < pready_rise_at - PCLK_PERIOD_NS - 0.5 || rise > pready_rise_at + PCLK_PERIOD_NS + 0.5)
+      fail($sformatf("irq rose %0.1f ns after pready of the hole read that set ACCESS_ERROR, more than a pclk cycle apart",
+                     rise - pready_rise_at));
+    else
+      note($sformatf("irq rose %0.1f ns after pready of the hole read that set ACCESS_ERROR", rise - pready_rise_at));
+    apb_write(IRQ_ENABLE, 32'h0f);
+    check_irq_after_write(1'b0, "IRQ_ENABLE[4] was cleared with only ACCESS_ERROR set");
+    apb_write(IRQ_ENABLE, 32'h10);
+    check_irq_after_write(1'b1, "IRQ_ENABLE[4] was set again");
+    apb_write(IRQ_STATUS, 32'h0f);
+    check_irq_after_write(1'b1, "a write of 0x0f to IRQ_STATUS");
+    apb_write(IRQ_STATUS, 32'h10);
+    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
+
+    // A refused access with the enable clear leaves irq low
+    apb_write(IRQ_ENABLE, 32'h0f);
+    fork
+      apb_write(13'h7f0, 32'hffff_ffff, 1'b1);
+      watch_irq_rise($realtime + 16.0 * PCLK_PERIOD_NS, rise);
+    join
+    if (rise != 0.0)
+      fail($sformatf("irq rose at %0.1f ns after a hole write with IRQ_ENABLE[4] clear", rise));
+    expect_access_error(1'b1, "after a hole write with IRQ_ENABLE[4] clear");
+    apb_write(IRQ_STATUS, 32'h10);
+    apb_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Time after which clk and pclk stand in the same phase again, from the measured clk period in picoseconds
+  function automatic realtime clock_repeat();
+    longint clk_ps;
+    longint pclk_ps;
+    longint a;
+    longint b;
+    longint r;
+    clk_ps = longint'($rtoi(clk_rise_period * 1000.0 + 0.5));
+    pclk_ps = longint'($rtoi(PCLK_PERIOD_NS * 1000.0 + 0.5));
+    a = clk_ps;
+    b = pclk_ps;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return (clk_ps / a) * pclk_ps / 1000.0;
+  endfunction
+
+  // Pulse rst_n from 5 ns after the pclk falling edge at slot_start, and start an access a number of pclk
+  // cycles after the first pclk rising edge that follows the end of the reset (a negative offset starts it
+  // during the reset). Return pslverr and ACCESS_ERROR as read afterwards.
+  task automatic access_near_core_release(input realtime slot_start, input bit hole, input int offset,
+                                          output logic error, output logic flag);
+    logic [12:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    address = hole ? HOLE : code_lead(2);
+    value = 32'h0000_4000 | (random_word() & 32'h0fff);
+    if ($realtime > slot_start)
+      fail("an access near the end of rst_n missed its slot");
+    #(slot_start + 5.0 - $realtime);
+    fork
+      pulse_core_reset(RESET_MIN_NS);
+      begin
+        pclk_cycles(4 + offset);
+        apb_try(hole ? 1'b0 : 1'b1, address, value, 1'b1);
+      end
+    join
+    error = apb_error;
+    if (apb_aborted)
+      fail($sformatf("access %0d pclk cycles after rst_n was abandoned", offset));
+    settle_after_reset();
+    apb_read(IRQ_STATUS, data);
+    flag = data[4];
+    if (data[31:5] !== 27'h0)
+      fail($sformatf("IRQ_STATUS reads %h, with bits [31:5] set", data));
+    if (hole) begin
+      if (error !== 1'b1)
+        fail($sformatf("hole read %0d pclk cycles after rst_n answered without pslverr", offset));
+    end else begin
+      apb_check(address, error === 1'b1 ? 32'h0 : value);
+      if (flag !== 1'b0)
+        fail($sformatf("ACCESS_ERROR is set after a write of %s %0d pclk cycles after rst_n (pslverr %b)",
+                       register_name(address), offset, error));
+    end
+  endtask
+
+  // Sweep a write of CODE_LEAD and a hole read over the end of rst_n. Each pair runs in two slots at the same
+  // phase of clk and pclk, so both meet the reset alike. Where the write is refused, the hole read is refused
+  // for the reset too and must leave ACCESS_ERROR clear. Where the write is performed, the hole read must set it.
+  task automatic refused_near_core_reset();
+    realtime repeat_ns;
+    realtime slot_start;
+    logic    refused[-2:5];
+    logic    error;
+    logic    flag[-2:5];
+    int      window;
+    string   outcome;
+    string   outline;
+
+    note("accesses refused during rst_n and in the first cycles after it");
+    repeat_ns = clock_repeat();
+    @(negedge pclk);
+    slot_start = $realtime + PCLK_PERIOD_NS;
+    for (int offset = -2; offset <= 5; offset++) begin
+      access_near_core_release(slot_start, 1'b0, offset, refused[offset], flag[offset]);
+      slot_start = slot_start + repeat_ns;
+      access_near_core_release(slot_start, 1'b1, offset, error, flag[offset]);
+      slot_start = slot_start + repeat_ns;
+    end
+
+    window = 0;
+    outline = "";
+    for (int offset = -2; offset <= 5; offset++) begin
+      outcome = refused[offset] === 1'b1 ? "refused" : "performed";
+      outline = {outline, $sformatf(" %0d:%s/%b", offset, outcome, flag[offset])};
+      if (offset < 0 && refused[offset] !== 1'b1)
+        fail($sformatf("a write that starts %0d pclk cycles before rst_n ends was not refused", -offset));
+      if (offset >= 5 && refused[offset] !== 1'b0)
+        fail($sformatf("a write that starts %0d pclk cycles after rst_n ends was refused", offset));
+      if (offset >= 0 && refused[offset] === 1'b1)
+        window = window + 1;
+      if (flag[offset] !== !refused[offset])
+        fail($sformatf("a hole read %0d pclk cycles after rst_n leaves ACCESS_ERROR %b where a write there was %s",
+                       offset, flag[offset], outcome));
+    end
+    note($sformatf("slots %0.2f us apart, offset: write refused or performed/ACCESS_ERROR after a hole read:%s",
+                   repeat_ns / 1000.0, outline));
+    if (window == 0)
+      fail("no write was refused after rst_n ended, so no hole read met the window in which accesses are refused");
+  endtask
+
+  task automatic test_access_error();
+    phase = "access_error";
+    expect_access_error(1'b0, "after reset");
+    refused_kinds();
+    performed_kinds();
+    access_error_write_rules();
+    access_error_irq();
+    refused_near_core_reset();
+    note($sformatf("ACCESS_ERROR checked in %0d reads", access_error_checks));
+  endtask
+
+  // Set ACCESS_ERROR and IRQ_ENABLE[4] by a refused access and check that irq follows
+  task automatic set_access_error(input string why);
+    apb_write(IRQ_ENABLE, 32'h10);
+    apb_write(13'h0f0, 32'hffff_ffff, 1'b1);
+    check_irq_after_write(1'b1, why);
+  endtask
+
+  // Time a hole read started at a sweep anchor, from the anchor's pclk falling edge to the rising edge of pready
+  task automatic time_refused_access(output realtime latency);
+    realtime anchor;
+    realtime first_edge;
+    wait_sweep_anchor(first_edge);
+    anchor = $realtime;
+    apb_transfer(1'b0, HOLE, 32'h0, 32'h0, 1'b1, 1'b1, 1'b1, 1'b0);
+    latency = pready_rise_at - anchor;
+  endtask
+
+  // Cut a hole read started at a sweep anchor by a reset that falls 15 ns before the pclk edge at which pready
+  // would rise, and hold the reset for its minimum length. The acknowledge crosses two flops before pready, so
+  // the access was performed by the time the reset falls.
+  task automatic cut_refused_access(input bit core, input realtime latency, output bit aborted, output logic error);
+    realtime first_edge;
+    realtime cut_at;
+    wait_sweep_anchor(first_edge);
+    cut_at = $realtime + latency - 15.0;
+    fork
+      apb_try(1'b0, HOLE, 32'h0, 1'b1);
+      begin
+        #(cut_at - $realtime);
+        if (core) begin
+          rst_n = 1'b0;
+          core_reset_asserted();
+        end else begin
+          presetn = 1'b0;
+        end
+      end
+    join
+    aborted = apb_aborted;
+    error = apb_error;
+    #(cut_at + RESET_MIN_NS - $realtime);
+    if (core)
+      rst_n = 1'b1;
+    else
+      presetn = 1'b1;
+  endtask
+
+  // rst_n clears both bits, in mid-traffic and also just after a refused access is performed
+  task automatic access_error_core_reset();
+    realtime rise;
+    realtime latency;
+    bit      aborted;
+    logic    error;
+
+    note("rst_n at its minimum length in mid-traffic, with ACCESS_ERROR and IRQ_ENABLE[4] set");
+    set_access_error("a hole write with IRQ_ENABLE[4] set");
+    @(negedge clk);
+    #(clk_period_ns * 0.37);
+    pulse_core_reset(RESET_MIN_NS);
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
+    expect_access_error(1'b0, "after rst_n");
+
+    note("rst_n in the last pclk cycle of a refused access");
+    apb_write(IRQ_ENABLE, 32'h10);
+    time_refused_access(latency);
+    apb_write(IRQ_STATUS, 32'h10);
+    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
+    cut_refused_access(1'b1, latency, aborted, error);
+    settle_after_reset();
+    note($sformatf("hole read cut by rst_n %0.1f ns after its start: abandoned %0d, pslverr %b", latency - 15.0,
+                   aborted, error));
+    if (!aborted && error !== 1'b1)
+      fail("the hole read cut by rst_n completed without pslverr");
+    apb_check(IRQ_ENABLE, 32'h0);
+    expect_access_error(1'b0, "after rst_n cut a refused access that was performed");
+  endtask
+
+  // presetn keeps both bits, and a refused access that it cuts after the access was performed still sets
+  // ACCESS_ERROR
+  task automatic access_error_bridge_reset();
+    realtime latency;
+    bit      aborted;
+    logic    error;
+    int      tries;
+
+    note("presetn at its minimum length, with ACCESS_ERROR and IRQ_ENABLE[4] set");
+    set_access_error("a hole write with IRQ_ENABLE[4] set");
+
+    // Start presetn 5 ns after a pclk falling edge, so that it ends 15 ns clear of a rising edge
+    @(negedge pclk);
+    #(5.0);
+    pulse_bridge_reset(RESET_MIN_NS);
+    read_after_bridge_reset(IRQ_STATUS, 32'h10, 32'hffff_fff0);
+    @(negedge pclk);
+    #(5.0);
+    pulse_bridge_reset(RESET_MIN_NS);
+    read_after_bridge_reset(IRQ_ENABLE, 32'h10, 32'hffff_ffff);
+    expect_access_error(1'b1, "after presetn");
+    apb_write(IRQ_STATUS, 32'h10);
+    check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
+
+    note("presetn in the last pclk cycle of a refused access");
+    aborted = 1'b0;
+    tries = 0;
+    while (!aborted && tries < 4) begin
+      time_refused_access(latency);
+      apb_write(IRQ_STATUS, 32'h10);
+      check_irq_after_write(1'b0, "ACCESS_ERROR was cleared");
+      cut_refused_access(1'b0, latency, aborted, error);
+      tries = tries + 1;
+      if (!aborted) begin
+        note($sformatf("the hole read was answered before presetn (try %0d), so the cut is tried again", tries));
+        settle_after_reset();
+      end
+    end
+    if (!aborted) begin
+      fail($sformatf("presetn never cut a hole read in its last pclk cycle in %0d tries", tries));
+      return;
+    end
+    note($sformatf("hole read cut by presetn %0.1f ns after its start, with no pready", latency - 15.0));
+    read_after_bridge_reset(IRQ_STATUS, 32'h10, 32'hffff_fff0);
+    apb_write(IRQ_STATUS, 32'h10);
+    apb_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Both resets together clear both bits
+  task automatic access_error_both_resets();
+    logic error;
+
+    note("both resets at their minimum length, with ACCESS_ERROR and IRQ_ENABLE[4] set");
+    set_access_error("a hole write with IRQ_ENABLE[4] set");
+    @(negedge clk);
+    #(clk_period_ns * 0.37);
+    pulse_resets(2, RESET_MIN_NS);
+    apb_try(1'b1, IRQ_ENABLE, 32'h10, 1'b1);
+    error = apb_error;
+    if (apb_aborted)
+      fail("the write of IRQ_ENABLE in the first cycle after both resets was abandoned");
+    note($sformatf("write in the first cycle after both resets: pslverr %b", error));
+    settle_after_reset();
+    apb_check(IRQ_ENABLE, error === 1'b1 ? 32'h0 : 32'h10);
+    expect_access_error(1'b0, "after both resets");
+    if (irq !== 1'b0)
+      fail("irq is high after both resets");
+  endtask
+
+  task automatic test_access_error_resets();
+    phase = "access_error_resets";
+    start_traffic();
+    access_error_core_reset();
+    access_error_bridge_reset();
+    access_error_both_resets();
+    stop_traffic();
+    note($sformatf("ACCESS_ERROR checked in %0d reads", access_error_checks));
+  endtask
+
+  // Find the cases beside this copy of the testbench, so that a patched copy reads the cases made for it
+  function automatic string case_folder(input string name);
+    string source;
+    int    slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i > 0; i--) begin
+      if (source[i] == "/") begin
+        slashes = slashes + 1;
+        if (slashes == 2)
+          return $sformatf("%s/tests/cases/%s", source.substr(0, i - 1), name);
+      end
+    end
+    return $sformatf("tests/cases/%s", name);
+  endfunction
+
   // Case reader
   task automatic load_case();
     string folder;
-    folder = $sformatf("tests/cases/%s", case_name);
+    folder = case_folder(case_name);
     foreach (actions[i])
       actions[i] = {4'hf, 60'h0};
     foreach (expected[i])
@@ -2289,11 +2774,13 @@
     @(negedge clk);
   endtask
 
+  // Read a register in the first cycle after the case's bridge reset. A hole there would set ACCESS_ERROR,
+  // which the case's expected reads do not count.
   task automatic case_bridge_reset(input int length);
     @(negedge pclk);
     #(PCLK_PERIOD_NS / 4.0);
     pulse_bridge_reset(length * PCLK_PERIOD_NS);
-    apb_transfer(1'b0, HOLE, 32'h0, 32'h0, 1'b1, 1'b1, 1'b1, 1'b0);
+    apb_transfer(1'b0, PRODUCT_SHIFT, 32'h0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
     @(negedge clk);
   endtask
 
@@ -2443,6 +2930,7 @@
     logic [31:0] data;
     int          seed;
     real         time_limit_us;
+    bit          no_case;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
@@ -2511,6 +2999,8 @@
     peak_enable = 1'b0;
     peak_enable_known = 1'b1;
     peak_case_checks = 0;
+    access_error_checks = 0;
+    pready_rise_at = 0.0;
     clk_rise_at = 0.0;
     clk_rise_period = 0.0;
     pclk_rise_at = 0.0;
@@ -2544,9 +3034,11 @@
       end_run();
     end
 
-    // The window peak runs drive the workload case's traffic
+    // The window peak runs drive the workload case's traffic, and the access-error runs drive no case
     case_name = (test_name == "peak_irq" || test_name == "peak_irq_resets") ? "workload" : test_name;
-    load_case();
+    no_case = (test_name == "access_error" || test_name == "access_error_resets");
+    if (!no_case)
+      load_case();
     if (error_count != 0)
       end_run();
 
@@ -2555,20 +3047,22 @@
     check_reset_values();
 
     case (test_name)
-      "registers":       test_registers();
-      "reset_core":      test_core_reset();
-      "reset_apb":       test_bridge_reset();
-      "reset_both":      test_both_resets();
-      "meetings":        test_meetings();
-      "peak_irq":        test_peak_irq();
-      "peak_irq_resets": test_peak_irq_resets();
-      default:           ;
+      "registers":           test_registers();
+      "reset_core":          test_core_reset();
+      "reset_apb":           test_bridge_reset();
+      "reset_both":          test_both_resets();
+      "meetings":            test_meetings();
+      "peak_irq":            test_peak_irq();
+      "peak_irq_resets":     test_peak_irq_resets();
+      "access_error":        test_access_error();
+      "access_error_resets": test_access_error_resets();
+      default:               ;
     endcase
     if (test_name == "registers" || test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both" ||
         test_name == "meetings")
       fresh_start();
 
-    if (test_name != "peak_irq" && test_name != "peak_irq_resets")
+    if (test_name != "peak_irq" && test_name != "peak_irq_resets" && !no_case)
       run_case();
 
     // Report the workload's figures
