--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -20,6 +20,7 @@
   output logic [255:0]     shadow_table,
   output logic             trigger_pending,
   input  logic             trigger_done,
+  input  logic             table_loaded,
   output logic [7:0][31:0] rate_override,
   input  logic [7:0][17:0] rate_measured,
   input  logic [7:0]       rate_valid,
@@ -205,20 +206,21 @@
   // Interrupts
   // ---------------------------------------------------------------------------
 
-  logic [2:0]  irq_events;
-  logic [2:0]  irq_sticky;
-  logic [2:0]  irq_clear;
-  logic [10:0] irq_status;
-  logic [10:0] irq_enable;
-
-  assign irq_events = {parity_error, underflow, |rb_overflow};
-  assign irq_clear  = write_irq_status ? write_data[10:8] : 3'd0;
+  logic [3:0]  irq_events;
+  logic [3:0]  irq_sticky;
+  logic [3:0]  irq_clear;
+  logic [11:0] irq_status;
+  logic [11:0] irq_enable;
+
+  // Bit 11 is set in the cycle in which the active table is loaded
+  assign irq_events = {table_loaded, parity_error, underflow, |rb_overflow};
+  assign irq_clear  = write_irq_status ? write_data[11:8] : 4'd0;
   assign irq_status = {irq_sticky, irq_sync};
 
   // An event in the cycle of a clearing write stays set.
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_sticky <= 3'd0;
+      irq_sticky <= 4'd0;
     end else begin
       irq_sticky <= (irq_sticky & ~irq_clear) | irq_events;
     end
@@ -226,9 +228,9 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_enable <= 11'd0;
+      irq_enable <= 12'd0;
     end else if (write_irq_enable) begin
-      irq_enable <= write_data[10:0];
+      irq_enable <= write_data[11:0];
     end
   end
 
@@ -316,8 +318,8 @@
     case (index_control)
       3'd0:    read_control <= {16'd0, port_en, 7'd0, link_en};
       3'd1:    read_control <= {31'd0, trigger_pending};
-      3'd2:    read_control <= {21'd0, irq_status};
-      3'd3:    read_control <= {21'd0, irq_enable};
+      3'd2:    read_control <= {20'd0, irq_status};
+      3'd3:    read_control <= {20'd0, irq_enable};
       3'd4:    read_control <= mtp_count;
       3'd5:    read_control <= adv_cycles;
       3'd6:    read_control <= underflow_count;
--- a/rtl/top/mst_packer.sv
+++ b/rtl/top/mst_packer.sv
@@ -19,6 +19,7 @@
   input  logic [255:0]     shadow_table,
   input  logic             trigger_pending,
   output logic             trigger_done,
+  output logic             table_loaded,
   input  logic [7:0][31:0] rate_override,
   output logic [7:0][17:0] rate_measured,
   output logic [7:0]       rate_valid,
@@ -107,6 +108,7 @@
     .trigger_done    (trigger_done),
     .header_symbol   (header_symbol),
     .table_switch    (table_switch),
+    .table_loaded    (table_loaded),
     .allocated       (allocated),
     .stream          (stream)
   );
--- a/rtl/top/secunda_mst.sv
+++ b/rtl/top/secunda_mst.sv
@@ -695,6 +695,7 @@
   logic [255:0]     shadow_table;
   logic             trigger_pending;
   logic             trigger_done;
+  logic             table_loaded;
   logic [7:0][31:0] rate_override;
   logic [7:0][17:0] rate_measured;
   logic [7:0]       rate_valid;
@@ -720,6 +721,7 @@
     .shadow_table     (shadow_table),
     .trigger_pending  (trigger_pending),
     .trigger_done     (trigger_done),
+    .table_loaded     (table_loaded),
     .rate_override    (rate_override),
     .rate_measured    (rate_measured),
     .rate_valid       (rate_valid),
@@ -836,6 +838,7 @@
     .shadow_table     (shadow_table),
     .trigger_pending  (trigger_pending),
     .trigger_done     (trigger_done),
+    .table_loaded     (table_loaded),
     .rate_override    (rate_override),
     .rate_measured    (rate_measured),
     .rate_valid       (rate_valid),
--- a/rtl/top/slot_alloc.sv
+++ b/rtl/top/slot_alloc.sv
@@ -16,6 +16,7 @@
   output logic         trigger_done,
   output logic [8:0]   header_symbol,
   output logic         table_switch,
+  output logic         table_loaded,
   output logic         allocated,
   output logic [2:0]   stream
 );
@@ -55,6 +56,9 @@
     end
   end
 
+  // The active table takes the shadow table at the end of this cycle
+  assign table_loaded = table_switch & ~rst;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       trigger_done <= 1'b0;
--- a/rtl/top/top_ring_regs.sv
+++ b/rtl/top/top_ring_regs.sv
@@ -19,7 +19,7 @@
   localparam logic [7:0]  ADDR_SCRATCH     = 8'h01;
   localparam logic [7:0]  ADDR_PORT_LOCKED = 8'h02;
   localparam logic [7:0]  ADDR_NODE_STATUS = 8'h03;
-  localparam logic [31:0] ID               = 32'h5EC0_0002;
+  localparam logic [31:0] ID               = 32'h5EC0_0003;
 
   logic [31:0] scratch;
   logic        timed_out;
