--- a/tests/rrc_bank_tb.sv
+++ b/tests/rrc_bank_tb.sv
@@ -140,6 +140,8 @@
   bit                        model_rdata_loaded = 1'b1;
   int                        model_last_queue = 3;
   bit                        model_write_valid = 1'b0;
+  bit                        model_write_waited = 1'b0;
+  bit                        model_write_due = 1'b0;
   int                        model_write_source;
   beat_t                     model_write_beat;
   bit                        model_inject_level = 1'b0;
@@ -164,6 +166,7 @@
     bit       hold_now;
     bit [3:0] grant;
     bit       write_now;
+    bit       write_blocked;
     bit       load_open;
     bit       armed;
     int       queue;
@@ -180,6 +183,7 @@
     // Arbitrate: read first, then the write register, which refills from
     // the filled queues in round robin
     write_now = model_write_valid && !model_read_valid;
+    write_blocked = model_write_valid && model_read_valid;
     load_open = !model_write_valid || write_now;
     grant = '0;
     queue = 0;
@@ -225,6 +229,8 @@
       model_rdata_known = 1'b0;
       model_last_queue = 3;
       model_write_valid = 1'b0;
+      model_write_waited = 1'b0;
+      model_write_due = 1'b0;
       model_inject_level = 1'b0;
       model_inject_used = 1'b0;
       for (int index = 0; index < 4; index++) begin
@@ -239,6 +245,11 @@
       model_alive = !hold_now;
       model_taken = write_now && armed && !hold_now;
 
+      // write_due rises after the first cycle in which a read holds the
+      // write register back
+      model_write_due = write_blocked && !model_write_waited;
+      model_write_waited = write_blocked;
+
       // Output register
       model_rdata_valid = model_fetch_valid && !hold_now;
       model_corrected = model_rdata_valid && model_fetch_error == ERROR_SINGLE;
@@ -311,7 +322,7 @@
   always @(negedge clk) begin
     if (checking) begin
       if (scan_out !== 4'b0000) fail("scan_out is not 0");
-      if (write_due !== 1'b0) fail("write_due is not 0");
+      if (write_due !== model_write_due) fail($sformatf("write_due is %b, expected %b", write_due, model_write_due));
       if (alive !== model_alive) fail($sformatf("alive is %b, expected %b", alive, model_alive));
       if (wr_credit !== model_credit) fail($sformatf("wr_credit is %b, expected %b", wr_credit, model_credit));
       if (inject_taken !== model_taken) fail($sformatf("inject_taken is %b, expected %b", inject_taken, model_taken));
