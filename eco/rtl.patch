diff -ru a/rtl/top/ecmp_apb_regs.v b/rtl/top/ecmp_apb_regs.v
--- a/rtl/top/ecmp_apb_regs.v
+++ b/rtl/top/ecmp_apb_regs.v
@@ -27,7 +27,7 @@
     localparam [1:0]  TYPE_GROUP = 2'd0;
     localparam [1:0]  TYPE_ALL = 2'd1;
     localparam [1:0]  TYPE_BASE = 2'd2;
-    localparam [31:0] ID_VALUE = 32'hec3a0001;
+    localparam [31:0] ID_VALUE = 32'hec3a0002;
 
     reg  [12:0] table_base;
     reg         done;
diff -ru a/rtl/top/ecmp_fill_router.v b/rtl/top/ecmp_fill_router.v
--- a/rtl/top/ecmp_fill_router.v
+++ b/rtl/top/ecmp_fill_router.v
@@ -1,7 +1,7 @@
-// AXI read data channel and fill routing. Every R input is captured in a
-// plain register at the pins, and the beats then enter a 3-entry queue whose
-// space is counted ahead, so m_axi_rready comes from a register and counts
-// the beat still in the pin register. The beat at the head moves to the fill
+// AXI read data channel and fill routing. Every R input, RLAST included, is
+// captured in a plain register at the pins, and the beats then enter a
+// 3-entry queue whose space is counted ahead, so m_axi_rready comes from a
+// register and counts the beat still in the pin register. The beat at the head moves to the fill
 // bus register, which carries its bank number for the bank ports to decode,
 // only while its bank holds the fill credit (one per bank, for the bank's
 // single fill buffer). While it waits, the queue fills and m_axi_rready falls.
@@ -14,6 +14,7 @@
     input  wire [127:0] m_axi_rdata,
     input  wire [8:0]   m_axi_rid,
     input  wire [1:0]   m_axi_rresp,
+    input  wire         m_axi_rlast,
 
     input  wire [7:0]   bank_fill_credit,
     output reg          fill_valid,
@@ -30,6 +31,7 @@
     reg  [127:0] pin_rdata;
     reg  [8:0]   pin_rid;
     reg  [1:0]   pin_rresp;
+    reg          pin_rlast;
 
     reg  [137:0] queue_word [0:DEPTH-1];
     reg  [1:0]   write_pointer;
@@ -54,6 +56,7 @@
         pin_rdata <= m_axi_rdata;
         pin_rid <= m_axi_rid;
         pin_rresp <= m_axi_rresp;
+        pin_rlast <= m_axi_rlast;
     end
 
     // A beat was taken when RVALID met the RREADY of the same cycle.
@@ -65,9 +68,10 @@
         end
     end
 
-    // Beat word: {error, bank, entry, data}
+    // Beat word: {error, bank, entry, data}. Every read is one beat, so a
+    // beat without RLAST is an error response, as one with an error RRESP.
     assign beat_valid = pin_rvalid & pin_rready;
-    assign beat_word = {pin_rresp != 2'b00, pin_rid, pin_rdata};
+    assign beat_word = {pin_rresp != 2'b00 | !pin_rlast, pin_rid, pin_rdata};
 
     // Queue
     assign head_valid = count != 2'd0;
diff -ru a/rtl/top/ecmp_resolver.v b/rtl/top/ecmp_resolver.v
--- a/rtl/top/ecmp_resolver.v
+++ b/rtl/top/ecmp_resolver.v
@@ -163,9 +163,9 @@
     assign test_enable = scan_en | test_mode;
     assign scan_out[19:16] = 4'd0;
 
-    // Hash bits [15:0], rlast, the top's own scan inputs and the ready of
+    // Hash bits [15:0], the top's own scan inputs and the ready of
     // the first stage of each chain are not used
-    assign unused_signals = &{1'b0, req_hash[15:0], req_hash[47:32], req_hash[79:64], m_axi_rlast, scan_in[19:16],
+    assign unused_signals = &{1'b0, req_hash[15:0], req_hash[47:32], req_hash[79:64], scan_in[19:16],
                              chain_in_ready[3], chain_in_ready[7]};
 
     // Request lanes and bucket stages
@@ -976,6 +976,7 @@
         .m_axi_rdata      (m_axi_rdata),
         .m_axi_rid        (m_axi_rid),
         .m_axi_rresp      (m_axi_rresp),
+        .m_axi_rlast      (m_axi_rlast),
         .bank_fill_credit (port_fill_credit),
         .fill_valid       (fill_valid),
         .fill_bank        (fill_bank),
