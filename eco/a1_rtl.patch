--- a/rtl/tile/tsa_tile_sequencer.sv
+++ b/rtl/tile/tsa_tile_sequencer.sv
@@ -91,8 +91,9 @@
     end
   end
 
-  // Revision A0 gives fills the odd cycles only.
-  assign fill_slot = phase_odd;
+  // Fills take the odd cycles and, in revision A1, the even cycles in which drain_ready holds the array as
+  // well. The grant reads the same array_hold flop that stops read_issue, so a fill never meets a read.
+  assign fill_slot = phase_odd | array_hold;
   assign fill_write = fill_slot & fill_head_valid;
 
   // READ GRANT
@@ -292,4 +293,7 @@
   read_fill_exclusive: assert property (@(posedge clk) disable iff (!reset_n)
     !(read_issue && fill_write));
 
+  even_fill_only_when_held: assert property (@(posedge clk) disable iff (!reset_n)
+    !(fill_write && !phase_odd && !array_hold));
+
 endmodule
