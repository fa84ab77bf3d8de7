--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -244,7 +244,9 @@
       irq             <= 1'b0;
       port_status     <= 8'd0;
     end else begin
-      underflow_count <= underflow_count + {31'd0, underflow};
+      if (underflow && underflow_count != 32'hFFFF_FFFF) begin
+        underflow_count <= underflow_count + 32'd1;
+      end
       irq             <= |(irq_status & irq_enable);
       port_status     <= locked_sync & region_run[7:0];
     end
--- a/rtl/top/mst_packer.sv
+++ b/rtl/top/mst_packer.sv
@@ -306,7 +306,8 @@
   // Counters
   // ---------------------------------------------------------------------------
 
-  logic [3:0] parity_error_count;
+  logic [3:0]  parity_error_count;
+  logic [32:0] parity_error_sum;
 
   // Bad words in this cycle
   always_comb begin
@@ -316,6 +317,9 @@
     end
   end
 
+  // The total holds at all ones once the sum would pass it.
+  assign parity_error_sum = {1'b0, parity_errors} + 33'(parity_error_count);
+
   always_ff @(posedge clk) begin
     if (region_rst) begin
       mtp_count     <= '0;
@@ -325,7 +329,7 @@
     end else begin
       mtp_count     <= mtp_count + 32'(header_count);
       adv_cycles    <= adv_cycles + 32'(advance);
-      parity_errors <= parity_errors + 32'(parity_error_count);
+      parity_errors <= parity_error_sum[32] ? 32'hFFFF_FFFF : parity_error_sum[31:0];
       parity_error  <= stream_parity_error != '0;
     end
   end
--- a/rtl/top/rb_ctrl.sv
+++ b/rtl/top/rb_ctrl.sv
@@ -154,7 +154,9 @@
       rd_valid  <= read_done;
       credit    <= pop;
       overflow  <= drop;
-      dropped   <= dropped + {15'd0, overflow};
+      if (overflow && dropped != 16'hFFFF) begin
+        dropped <= dropped + 16'd1;
+      end
     end
   end
 
--- a/rtl/top/top_ring_regs.sv
+++ b/rtl/top/top_ring_regs.sv
@@ -19,7 +19,7 @@
   localparam logic [7:0]  ADDR_SCRATCH     = 8'h01;
   localparam logic [7:0]  ADDR_PORT_LOCKED = 8'h02;
   localparam logic [7:0]  ADDR_NODE_STATUS = 8'h03;
-  localparam logic [31:0] ID               = 32'h5EC0_0001;
+  localparam logic [31:0] ID               = 32'h5EC0_0002;
 
   logic [31:0] scratch;
   logic        timed_out;
