--- a/rtl/wdb_regs.sv
+++ b/rtl/wdb_regs.sv
@@ -304,7 +304,7 @@
     tfaw_m1 <= minus_one(trank_reg[7:0]);
     rank_gap_m1 <= rank_gap_used - 8'd1;
     rank_gap_m3 <= rank_gap_used - 8'd3;
-    rank_run <= (trank_reg[23:16] == 8'd0) ? 8'd1 : trank_reg[23:16];
+    rank_run <= (trank_reg[23:16] == 8'd0) ? 8'd255 : trank_reg[23:16];
     write_latency <= latency_used;
     trfc_m1 <= (trfc_reg == 10'd0) ? 10'd0 : trfc_reg - 10'd1;
     idle_cycles <= (idle_reg == 16'd0) ? 16'd1 : idle_reg;
