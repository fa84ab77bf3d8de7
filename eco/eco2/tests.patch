--- a/tb/secunda_mst_counters_tb.sv
+++ b/tb/secunda_mst_counters_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] REG_RATE_OVERRIDE = 8'h50;
   localparam logic [7:0] REG_RB_STATUS     = 8'h60;
 
-  localparam logic [31:0] TOP_ID_VALUE = 32'h5EC0_0002;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h5EC0_0003;
   localparam logic [31:0] ALL_ONES     = 32'hFFFF_FFFF;
 
   localparam int IRQ_UNDERFLOW = 9;
--- a/tb/secunda_mst_tb.sv
+++ b/tb/secunda_mst_tb.sv
@@ -50,11 +50,12 @@
   localparam logic [7:0] PORT_NODE_IRQ_ENABLE = 8'h04;
   localparam logic [7:0] PORT_RX_CTRL         = 8'h40;
 
-  localparam logic [31:0] TOP_ID_VALUE  = 32'h5EC0_0002;
+  localparam logic [31:0] TOP_ID_VALUE  = 32'h5EC0_0003;
   localparam logic [31:0] PORT_ID_VALUE = 32'h5EC1_0001;
 
   localparam int IRQ_OVERFLOW  = 8;
   localparam int IRQ_UNDERFLOW = 9;
+  localparam int IRQ_TABLE     = 11;
 
   // ===========================================================================
   // Clocks
@@ -409,6 +410,36 @@
     status_last = port_status;
   end
 
+  // Link words taken up to the fourth ACT header of the newest sequence, and
+  // up to the first rise of irq after irq_words is set to -1
+  longint act_sequences_seen = 0;
+  longint act_words          = 0;
+  longint irq_words          = -1;
+  logic   irq_last           = 1'b0;
+
+  always @(posedge link_clk)
+    if (link.act_sequences != act_sequences_seen) begin
+      act_sequences_seen = link.act_sequences;
+      act_words          = link.words;
+    end
+
+  always @(negedge core_clk) begin
+    if (irq === 1'b1 && irq_last !== 1'b1 && irq_words < 0)
+      irq_words = link.words;
+    irq_last = irq;
+  end
+
+  // IRQ_STATUS[11] as the link shows it: a table load since the last clear
+  longint table_loads_cleared = 0;
+
+  function automatic logic [31:0] table_irq();
+    return (link.table_loads > table_loads_cleared) ? 32'h1 << IRQ_TABLE : 32'h0;
+  endfunction
+
+  function automatic void clear_table_irq();
+    table_loads_cleared = link.table_loads;
+  endfunction
+
   // ===========================================================================
   // Register access
   // ===========================================================================
@@ -700,6 +731,7 @@
     link_zero  = 1'b0;
     @(negedge core_clk);
     core_rst_n = 1'b1;
+    clear_table_irq();
     @(negedge ring_clk);
     ring_rst_n = 1'b1;
     for (int n = 0; n < 8; n++)
@@ -716,7 +748,7 @@
   task automatic expect_quiet_registers(logic [7:0] streaming);
     expect_reg(0, REG_UNDERFLOWS, 32'h0);
     expect_reg(0, REG_PARITY_ERRORS, 32'h0);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, table_irq());
     for (int n = 0; n < 8; n++)
       if (streaming[n])
         expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0, 32'hFFFF_0000);
@@ -1019,7 +1051,7 @@
     reg_value(0, REG_UNDERFLOWS, later);
     if (underflows == 0 || later <= underflows)
       mismatch($sformatf("UNDERFLOWS %0d then %0d while the packer is closed", underflows, later));
-    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
+    expect_reg(0, REG_IRQ_STATUS, (32'h1 << IRQ_UNDERFLOW) | table_irq());
     expect_reg(0, REG_RB_STATUS + 8'd1, 32'h0, 32'hFFFF_0000);
     expect_reg(0, REG_RB_STATUS + 8'd2, 32'h0, 32'hFFFF_0000);
 
@@ -1043,7 +1075,7 @@
     source[2].resume_video();
     settle(2000.0);
     reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, table_irq());
     reg_value(0, REG_UNDERFLOWS, underflows);
     settle(1000.0);
     expect_reg(0, REG_UNDERFLOWS, underflows);
@@ -1124,7 +1156,7 @@
       mismatch($sformatf("second COLLECT answered %s, expected ERROR", answer_name(answer)));
     expect_reg(0, REG_IRQ_ENABLE, 32'h0000_0500);
     reg_write(0, REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_07FF);
+    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_0FFF);
 
     // A core_rst_n pulse between two core_clk edges is kept by the
     // synchronizer and clears the core registers
@@ -1134,6 +1166,7 @@
     #0.2;
     core_rst_n = 1'b1;
     link.core_reset();
+    clear_table_irq();
     settle(100.0);
     expect_reg(0, REG_IRQ_ENABLE, 32'h0);
 
@@ -1224,6 +1257,189 @@
     expect_reg(0, REG_UNDERFLOWS, 32'h0);
   endtask
 
+  // Stop taking link words once the link has shown the given header of the
+  // ACT sequence, 1 to 4
+  task automatic hold_link_after_act(int header);
+    realtime limit = $realtime + 20.0 * MTP_NS;
+    longint  sequences = link.act_sequences;
+
+    do
+      @(posedge link_clk);
+    while (!(header == 4 ? link.act_sequences > sequences : link.act_step >= header) && $realtime < limit);
+    stall_all = 1'b1;
+    if (header == 4 ? link.act_sequences == sequences : link.act_step < header)
+      mismatch($sformatf("ACT header %0d not seen on the link", header));
+  endtask
+
+  // The packer counts the header after the fourth ACT MTP only once the
+  // 16-entry output FIFO has room, so the link has taken about 16 words since
+  // the fourth ACT header when the table loads, and the new table's header
+  // comes 32 words on. The bounds leave four words early and eight late for
+  // the pipeline and the synchronizers.
+  task automatic expect_load_irq();
+    longint taken = irq_words - act_words;
+
+    if (irq_words < 0)
+      mismatch("irq did not rise with the table load");
+    else if (taken < 12 || taken > 24)
+      mismatch($sformatf("irq rose %0d link words after the fourth ACT header, expected 12 to 24", taken));
+    else
+      $display("irq rose %0d link words after the fourth ACT header", taken);
+  endtask
+
+  // IRQ_STATUS[11] and its enable, with irq showing when the bit rises
+  task automatic run_table_irq();
+    int          counts [8] = '{default: 0};
+    logic [3:0]  answer;
+    logic [31:0] data;
+    longint      loads;
+    longint      sequences;
+
+    // Every domain reset, no port clocked and the link model closed
+    rx_running   = '0;
+    port_enabled = '0;
+    link_enabled = 1'b0;
+    for (int n = 0; n < 8; n++)
+      status_event(n, 300.0);
+    link.core_reset();
+    power_up();
+    expect_reg(0, TOP_ID, TOP_ID_VALUE);
+
+    // Enable bit alone, with nothing to raise irq
+    expect_reg(0, REG_IRQ_ENABLE, 32'h0);
+    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
+    expect_reg(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+
+    // Two triggers with the link disabled
+    counts[5] = 6;
+    counts[7] = 3;
+    build_table(counts);
+    write_table();
+    trigger_table(1'b1);
+    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
+    settle(20 * MTP_NS);
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+
+    // Link disabled after its first ACT header
+    set_enables(8'h00, 1'b1);
+    hold_link_after_act(1);
+    settle(200.0);
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    set_enables(8'h00, 1'b0);
+    stall_all = 1'b0;
+    wait_link_closed();
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
+
+    // Enabled again: held after the fourth ACT header, a second trigger
+    loads = link.table_loads;
+    sequences = link.act_sequences;
+    set_enables(8'h00, 1'b1);
+    hold_link_after_act(4);
+    settle(200.0);
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
+    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
+    settle(200.0);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
+
+    // Table switch once the link moves on
+    irq_words = -1;
+    irq_open();
+    stall_all = 1'b0;
+    wait_table_loaded(loads);
+    irq_event(1'b1, 0.0);
+    expect_load_irq();
+    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
+    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
+    settle(10 * MTP_NS);
+    if (link.act_sequences != sequences + 1 || link.table_loads != loads + 1)
+      mismatch($sformatf("%0d ACT sequences and %0d table loads after one trigger taking effect",
+                         link.act_sequences - sequences, link.table_loads - loads));
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);
+
+    // Cleared by a write of 1 to bit 11 alone
+    reg_write(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
+    reg_write(0, REG_IRQ_STATUS, ~(32'h1 << IRQ_TABLE));
+    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
+
+    // On irq only with its own enable
+    irq_open();
+    reg_write(0, REG_IRQ_ENABLE, 32'h0000_07FF);
+    irq_event(1'b0, 100.0);
+    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_07FF);
+    irq_open();
+    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
+    irq_event(1'b1, 100.0);
+    expect_reg(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
+    irq_open();
+    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
+    irq_event(1'b0, 100.0);
+    clear_table_irq();
+    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    settle(10 * MTP_NS);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+
+    // A new table with the link running
+    counts[5] = 0;
+    counts[6] = 8;
+    build_table(counts);
+    write_table();
+    loads = link.table_loads;
+    irq_words = -1;
+    irq_open();
+    trigger_table();
+    wait_table_loaded(loads);
+    irq_event(1'b1, 0.0);
+    expect_load_irq();
+    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
+
+    // Core reset with a read of IRQ_STATUS posted, which is carried out as
+    // the reset ends. The link is held meanwhile, so that no underflow sets
+    // bit 9 in the same cycles.
+    stall_all = 1'b1;
+    settle(20.0);
+    irq_open();
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    link.core_reset();
+    clear_table_irq();
+    port_enabled = '0;
+    link_enabled = 1'b0;
+    irq_event(1'b0, 2.0);
+    raw_command(0, RING_READ, REG_IRQ_STATUS, 32'h0, answer, data);
+    if (answer != RING_ACK)
+      mismatch($sformatf("READ in core reset answered %s", answer_name(answer)));
+    settle(200.0);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    for (int poll = 0; poll < 400; poll++) begin
+      raw_command(0, RING_COLLECT, 8'h00, 32'h0, answer, data);
+      if (answer != RING_NOTREADY)
+        break;
+    end
+    if (answer != RING_DATA || data != 32'h0)
+      mismatch($sformatf("IRQ_STATUS read as core reset ends answered %s %08h, expected DATA 00000000",
+                         answer_name(answer), data));
+    stall_all = 1'b0;
+    settle(300.0);
+    link.link_closed();
+    expect_reg(0, REG_IRQ_ENABLE, 32'h0);
+    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);
+
+    // Link enabled after the reset: empty table, no trigger, bit clear
+    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
+    set_enables(8'h00, 1'b1);
+    settle(10 * MTP_NS);
+    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
+    if (link.table_loads != loads + 1)
+      mismatch("table load on the link without a trigger");
+  endtask
+
   // Each domain's reset alone in mid-traffic
   task automatic run_resets();
     int          counts [8] = '{default: 0};
@@ -1313,7 +1529,7 @@
     link_hold = 1'b1;
     settle(2000.0);
     expect_reg(0, REG_UNDERFLOWS, 32'h0);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, table_irq());
 
     // Link reset pulse between two link_clk edges, while an MTP header is
     // shown. The synchronizer keeps the reset over the next two edges, so
@@ -1336,12 +1552,13 @@
     link_hold = 1'b1;
     settle(2000.0);
     expect_reg(0, REG_UNDERFLOWS, 32'h0);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, table_irq());
 
     // Core reset held past the bridge time-out, with a posted write
     @(negedge core_clk);
     core_rst_n = 1'b0;
     link.core_reset();
+    clear_table_irq();
     port_enabled = '0;
     link_enabled = 1'b0;
     for (int n = 0; n < 8; n++)
@@ -1400,7 +1617,7 @@
     reg_value(0, REG_UNDERFLOWS, data);
     settle(3000.0);
     expect_reg(0, REG_UNDERFLOWS, data);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0);
+    expect_reg(0, REG_IRQ_STATUS, table_irq());
     drain_and_check(8'h0C, 8'h00, 3000.0);
   endtask
 
@@ -1646,7 +1863,7 @@
     expect_reg(0, REG_RB_STATUS + 8'(n), 32'hFFFF_0100);
     reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
     settle(1000.0);
-    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, 32'hFFFF_FF00);
+    expect_reg(0, REG_IRQ_STATUS, (32'h1 << IRQ_OVERFLOW) | table_irq(), 32'hFFFF_FF00);
     expect_reg(0, REG_RB_STATUS + 8'(n), 32'hFFFF_0100);
 
     // The port's own region reset clears it while its pair still runs
@@ -1660,7 +1877,7 @@
     settle(300.0);
     expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0);
     reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
-    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'hFFFF_FF00);
+    expect_reg(0, REG_IRQ_STATUS, table_irq(), 32'hFFFF_FF00);
   endtask
 
   // Four streams at rate 0, each sent one line of 18 to 21 words. A stream
@@ -1817,7 +2034,13 @@
       "frame_4k60":    run_frame_4k60();
       "two_4k50":      run_two_4k50();
       "port_restart":  run_port_restart();
-      "config_closed": run_config_closed();
+      // The design's bench may have twelve runs at most, so the table
+      // interrupt test shares the run of config_closed
+      "config_closed": begin
+        run_config_closed();
+        run_table_irq();
+      end
+      "table_irq":     run_table_irq();
       "resets":        run_resets();
       "leftover":      run_leftover();
       "rate_buffers":  run_rate_buffers();
