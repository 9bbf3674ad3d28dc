--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -169,7 +169,8 @@
 cycles.
 Contention means any of these: another request of the same port still
 being answered, a header read of another port or a header write on the same
-header SRAM, a bank serving another port's read, or a full response buffer.
+header SRAM, a bank serving another port's read or a write that has waited
+three cycles, or a full response buffer.
 
 Each bank reads or writes one segment a cycle, so the block moves at most
 four segments a cycle, and a port moves at most one segment a cycle in
@@ -177,8 +178,11 @@
 whose rspN_ready stays high streams one segment a cycle.
 
 A bank gives reads priority over writes. A write waits in its producer's
-bank queue (2 entries in each bank) while reads use the bank. Without
-reads, four producers writing long rows sustain four segments a cycle.
+bank queue (2 entries in each bank) while reads use the bank, but a write
+that has waited three cycles behind reads takes the next cycle, and a read
+for that bank waits one cycle. Under reads and writes that never stop, a
+bank therefore gives one cycle in four to a write. Without reads, four
+producers writing long rows sustain four segments a cycle.
 
 Ring of pages
 -------------
@@ -198,7 +202,8 @@
   is returned and freed.
 * Otherwise (a sealed row with a reference held, or a row whose last beats
   are still draining) the producer waits, with wrN_ready low, and
-  STATUS.PAGE_WAIT is high while any producer waits.
+  STATUS.PAGE_WAIT is high while any producer waits. STATUS.RING_FULL is
+  set by the wait and stays set until it is cleared.
 
 A row is sealed, and can be acquired, once every beat of it is in the SRAMs
 and its header is in the header SRAMs. This happens a few cycles after the
@@ -228,7 +233,9 @@
                                   first and the read waits a cycle.
 Two ports on one bank             One read waits a cycle. The order is free.
                                   Each port's segments stay in order.
-Read and write on one bank        The read goes first.
+Read and write on one bank        The read goes first. A write that has
+                                  waited three cycles goes in the next
+                                  cycle, ahead of any read.
 Two producers needing pages       Served in producer order 0 to 3 within a
                                   cycle.
 STATUS write-one-to-clear against The bit stays set.
@@ -265,7 +272,8 @@
 1     ECC_UNCORR    W1C    A read found an error that it could not correct.
 2     ROW_CANCEL    W1C    A row was cancelled at the ring's tail.
 3     PAGE_WAIT     RO     A producer is waiting for a page (live).
-4     reserved      RO     Reads 0.
+4     RING_FULL     W1C    A producer has waited for a page. Set in every
+                           cycle in which PAGE_WAIT is set.
 31:5  reserved      RO     Read 0.
 ===== ============= ====== =====================================================
 
