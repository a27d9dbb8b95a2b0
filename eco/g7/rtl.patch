--- a/rtl/orf_part.sv
+++ b/rtl/orf_part.sv
@@ -353,8 +353,13 @@
   logic [SRAMS*64-1:0] bank_write_data [4];
   logic [SRAMS*64-1:0] bank_read_data [4];
   logic [LANES*32-1:0] bank_lane_data [4];
+  logic [3:0]          sram_enable;
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
+    // The reset closes the SRAMs' gates and chip enables. At the first edge of RESTORE
+    // the arbiter still drives the enables that the partition held when its clock stopped.
+    assign sram_enable[b] = bank_enable[b] && rst_n;
+
     always_comb begin
       bank_write_data[b] = '0;
       for (int l = 0; l < LANES; l++) begin
@@ -368,7 +373,7 @@
       orf_bank_sram u_sram (
         .clk        (clk),
         .test_enable(scan_en),
-        .enable     (bank_enable[b]),
+        .enable     (sram_enable[b]),
         .write      (bank_write[b]),
         .address    (bank_address[b]),
         .write_data (bank_write_data[b][64*m +: 64]),
@@ -589,4 +594,15 @@
           || (s > 1 && read_request[1] && read_bank[1] == read_bank[s]));
   end
 
+  // No SRAM is clocked or selected while the reset is asserted. The reset must not disable
+  // this check, since the first edge of RESTORE comes with the reset held.
+  for (genvar b = 0; b < 4; b++) begin : g_sram_check
+    for (genvar m = 0; m < SRAMS; m++) begin : g_sram
+      assert property (@(posedge clk) disable iff ($time == 0)
+        !rst_n |-> !(g_bank[b].g_sram[m].u_sram.u_gate.enable
+                     && !g_bank[b].g_sram[m].u_sram.u_gate.test_enable)
+                   && !g_bank[b].g_sram[m].u_sram.u_ram.ce_in);
+    end
+  end
+
 endmodule
