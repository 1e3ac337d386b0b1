# ------------------------------------------------------------------------------
# rf_cluster_eco1_rtl.patch  Credit stall register and top revision 1
# ------------------------------------------------------------------------------

diff -ruN a/rtl/cluster/cfg_regs.sv b/rtl/cluster/cfg_regs.sv
--- a/rtl/cluster/cfg_regs.sv
+++ b/rtl/cluster/cfg_regs.sv
@@ -18,13 +18,17 @@
   // BIST status from core_clk, event enables to core_clk
   input  logic [7:0]      bist_done,
   input  logic [7:0]      bist_fail,
-  output logic [7:0]      event_enable
+  output logic [7:0]      event_enable,
+
+  // Heads held back for want of a partition credit
+  input  logic [7:0]      stall
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h0052_4601;
+  localparam logic [31:0] ID_VALUE   = 32'h1052_4601;
   localparam logic [2:0]  ID_ADDR    = 3'd0;
   localparam logic [2:0]  EVENT_ADDR = 3'd1;
   localparam logic [2:0]  BIST_ADDR  = 3'd2;
+  localparam logic [2:0]  STALL_ADDR = 3'd3;
 
   // Event enables
   always_ff @(posedge clk) begin
@@ -39,6 +43,28 @@
     end
   end
 
+  // Credit stalls, write 1 to clear
+  logic [7:0] stall_clear;
+  logic [7:0] credit_stall;
+
+  always_comb begin
+    stall_clear = 8'd0;
+    for (int n = 0; n < 2; n++) begin
+      if (write_valid[n] && (write_address[n] == STALL_ADDR)) begin
+        stall_clear = stall_clear | write_data[n];
+      end
+    end
+  end
+
+  // A stall in the cycle of its clear stays set, so that none is lost
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_stall <= 8'd0;
+    end else begin
+      credit_stall <= (credit_stall & ~stall_clear) | stall;
+    end
+  end
+
   // BIST status synchronizers
   logic [15:0] bist_levels;
   logic [15:0] bist_status;
@@ -59,6 +85,7 @@
       ID_ADDR:    read_data = ID_VALUE;
       EVENT_ADDR: read_data = {24'd0, event_enable};
       BIST_ADDR:  read_data = {16'd0, bist_status};
+      STALL_ADDR: read_data = {24'd0, credit_stall};
       default:    read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/cluster/jtag_tap.sv b/rtl/cluster/jtag_tap.sv
--- a/rtl/cluster/jtag_tap.sv
+++ b/rtl/cluster/jtag_tap.sv
@@ -16,7 +16,7 @@
   input  logic [7:0] status_fail
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0052_4601;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1052_4601;
   localparam logic [3:0]  IR_IDCODE    = 4'b0001;
   localparam logic [3:0]  IR_MBIST     = 4'b1000;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
diff -ruN a/rtl/cluster/push_spine.sv b/rtl/cluster/push_spine.sv
--- a/rtl/cluster/push_spine.sv
+++ b/rtl/cluster/push_spine.sv
@@ -24,7 +24,10 @@
   // Configuration writes
   output logic [1:0]            cfg_write_valid,
   output logic [1:0][2:0]       cfg_write_address,
-  output logic [1:0][7:0]       cfg_write_data
+  output logic [1:0][7:0]       cfg_write_data,
+
+  // Heads held back for want of a partition credit
+  output logic [7:0]            stall
 );
 
   localparam int PARTS        = 8;
@@ -152,6 +155,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Credit stalls
+  // ---------------------------------------------------------------------------
+
+  // A partition is armed by its first returned credit after a link reset, so
+  // that heads waiting for the initial credit load are not counted.
+  logic [PARTS-1:0] armed;
+
+  for (genvar k = 0; k < PARTS; k++) begin : g_stall
+    always_ff @(posedge clk) begin
+      if (!link_rst_n) begin
+        armed[k] <= 1'b0;
+      end else if (returned[k]) begin
+        armed[k] <= 1'b1;
+      end
+    end
+
+    assign stall[k] = armed[k] && ((request[0][k] && !grant[0][k]) || (request[1][k] && !grant[1][k]));
+  end
+
+  // ---------------------------------------------------------------------------
   // Requests cut by a link reset
   // ---------------------------------------------------------------------------
 
diff -ruN a/rtl/cluster/rf_cluster.sv b/rtl/cluster/rf_cluster.sv
--- a/rtl/cluster/rf_cluster.sv
+++ b/rtl/cluster/rf_cluster.sv
@@ -252,6 +252,7 @@
   logic [1:0]            cfg_write_valid;
   logic [1:0][2:0]       cfg_write_address;
   logic [1:0][7:0]       cfg_write_data;
+  logic [7:0]            credit_stall;
   logic [2:0]            cfg_read_address;
   logic [31:0]           cfg_read_data;
   logic [7:0]            event_enable;
@@ -274,7 +275,8 @@
     .part_credit       (part_push_credit),
     .cfg_write_valid   (cfg_write_valid),
     .cfg_write_address (cfg_write_address),
-    .cfg_write_data    (cfg_write_data)
+    .cfg_write_data    (cfg_write_data),
+    .stall             (credit_stall)
   );
 
   cfg_regs u_cfg_regs (
@@ -287,7 +289,8 @@
     .read_data     (cfg_read_data),
     .bist_done     (status_done),
     .bist_fail     (status_fail),
-    .event_enable  (event_enable)
+    .event_enable  (event_enable),
+    .stall         (credit_stall)
   );
 
   // ---------------------------------------------------------------------------
