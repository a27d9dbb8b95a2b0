--- a/rtl/orf_part.sv
+++ b/rtl/orf_part.sv
@@ -589,4 +589,15 @@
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
