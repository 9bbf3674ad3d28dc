--- a/rtl/bank/rrc_bank_arbiter.sv
+++ b/rtl/bank/rrc_bank_arbiter.sv
@@ -44,13 +44,22 @@
     end
   end
 
-  // Hold write_due low. Spare cells beside this register can later raise it
-  // once the write register has waited three cycles behind reads.
+  // Raise write_due for one cycle after the first cycle in which a read holds
+  // the write back. The directory leaves the next read slot of this bank
+  // empty, which reaches the arbiter two cycles later, so the write waits
+  // three cycles in all.
+  logic write_blocked;
+  logic write_waited;
+
+  assign write_blocked = write_request & read_request;
+
   always_ff @(posedge clk) begin
     if (rst) begin
+      write_waited <= 1'b0;
       write_due <= 1'b0;
     end else begin
-      write_due <= 1'b0;
+      write_waited <= write_blocked;
+      write_due <= write_blocked & ~write_waited;
     end
   end
 
