--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -67,13 +67,14 @@
   logic        window_register;
   logic [1:0]  window_code;
   logic        hole;
+  logic        access_error;
   logic        register_write;
   logic [31:0] register_value;
 
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_event;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_event;
+  logic [4:0]  irq_clear;
   logic [15:0] max_block_cycles;
   logic        max_clear;
 
@@ -118,6 +119,7 @@
   assign window_code = word[2:1];
   assign hole = ~replica_access & ~window_register & (word > BLOCK_CYCLES_MAX);
   assign register_write = perform & write & ~replica_access & ~hole;
+  assign access_error = perform & (hole | (replica_access & replica_refused));
 
   always_comb begin
     register_value = '0;
@@ -129,8 +131,8 @@
         PRODUCT_SHIFT:    register_value[3:0] = product_shift;
         SAMPLE_COUNT:     register_value[29:0] = sample_count;
         STATUS:           register_value[16:0] = {slot_valid, running_channel, running_codes, started, busy};
-        IRQ_STATUS:       register_value[3:0] = irq_status;
-        IRQ_ENABLE:       register_value[3:0] = irq_enable;
+        IRQ_STATUS:       register_value[4:0] = irq_status;
+        IRQ_ENABLE:       register_value[4:0] = irq_enable;
         BLOCK_CYCLES:     register_value[15:0] = block_cycles;
         BLOCK_CYCLES_MAX: register_value[15:0] = max_block_cycles;
         default:          register_value = '0;
@@ -184,14 +186,14 @@
         product_shift <= write_data[3:0];
       end
       if (word == IRQ_ENABLE) begin
-        irq_enable <= write_data[3:0];
+        irq_enable <= write_data[4:0];
       end
     end
   end
 
   // Interrupt status, where a new event wins over a clear
-  assign irq_event = {peak_sent, tx_discard, sample_stall, block_done};
-  assign irq_clear = (register_write && word == IRQ_STATUS) ? write_data[3:0] : 4'd0;
+  assign irq_event = {access_error, peak_sent, tx_discard, sample_stall, block_done};
+  assign irq_clear = (register_write && word == IRQ_STATUS) ? write_data[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
