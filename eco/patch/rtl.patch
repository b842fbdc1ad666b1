--- a/rtl/pulse_correlator.sv
+++ b/rtl/pulse_correlator.sv
@@ -115,6 +115,7 @@
   logic [29:0]      sample_count;
   logic             started;
   logic             sample_stall;
+  logic             peak_sent;
 
   register_file u_register_file (
     .clk                (clk),
@@ -147,7 +148,8 @@
     .tx_discard         (tx_discard),
     .sample_count       (sample_count),
     .started            (started),
-    .sample_stall       (sample_stall)
+    .sample_stall       (sample_stall),
+    .peak_sent          (peak_sent)
   );
 
   // Sample intake and history
@@ -483,7 +485,8 @@
     .res_tdata        (res_tdata),
     .res_tlast        (res_tlast),
     .res_tvalid       (res_tvalid),
-    .res_tready       (res_tready)
+    .res_tready       (res_tready),
+    .peak_sent        (peak_sent)
   );
 
   // Scan outputs until the chains are stitched
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -42,7 +42,8 @@
 
   input  logic [29:0]      sample_count,
   input  logic             started,
-  input  logic             sample_stall
+  input  logic             sample_stall,
+  input  logic             peak_sent
 );
 
   localparam logic [10:0] CODE_ENABLE      = 11'h000;
@@ -69,10 +70,10 @@
   logic        register_write;
   logic [31:0] register_value;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_event;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_event;
+  logic [3:0]  irq_clear;
   logic [15:0] max_block_cycles;
   logic        max_clear;
 
@@ -128,8 +129,8 @@
         PRODUCT_SHIFT:    register_value[3:0] = product_shift;
         SAMPLE_COUNT:     register_value[29:0] = sample_count;
         STATUS:           register_value[16:0] = {slot_valid, running_channel, running_codes, started, busy};
-        IRQ_STATUS:       register_value[2:0] = irq_status;
-        IRQ_ENABLE:       register_value[2:0] = irq_enable;
+        IRQ_STATUS:       register_value[3:0] = irq_status;
+        IRQ_ENABLE:       register_value[3:0] = irq_enable;
         BLOCK_CYCLES:     register_value[15:0] = block_cycles;
         BLOCK_CYCLES_MAX: register_value[15:0] = max_block_cycles;
         default:          register_value = '0;
@@ -183,14 +184,14 @@
         product_shift <= write_data[3:0];
       end
       if (word == IRQ_ENABLE) begin
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       end
     end
   end
 
   // Interrupt status, where a new event wins over a clear
-  assign irq_event = {tx_discard, sample_stall, block_done};
-  assign irq_clear = (register_write && word == IRQ_STATUS) ? write_data[2:0] : 3'd0;
+  assign irq_event = {peak_sent, tx_discard, sample_stall, block_done};
+  assign irq_clear = (register_write && word == IRQ_STATUS) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/result_egress.sv
+++ b/rtl/result_egress.sv
@@ -11,7 +11,10 @@
   output logic [63:0] res_tdata,
   output logic        res_tlast,
   output logic        res_tvalid,
-  input  logic        res_tready
+  input  logic        res_tready,
+
+  // A window peak record left on the result stream at the last edge
+  output logic        peak_sent
 );
 
   localparam int DEPTH = 16;
@@ -65,6 +68,15 @@
     end
   end
 
+  // Window peak transfer, registered beside the output register so that res_tready reaches registers only here
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak_sent <= 1'b0;
+    end else begin
+      peak_sent <= res_tvalid & res_tready & res_tdata[63];
+    end
+  end
+
   // Queue pointers and counts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
