--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -176,7 +176,8 @@
 cycles.
 Contention means any of these: another request of the same port still
 being answered, a header read of another port or a header write on the same
-header SRAM, a bank serving another port's read, or a full response buffer.
+header SRAM, a bank serving another port's read or a write that has waited
+three cycles, or a full response buffer.
 
 Each bank reads or writes one segment a cycle, so the block moves at most
 four segments a cycle, and a port moves at most one segment a cycle in
@@ -184,9 +185,12 @@
 whose rspN_ready stays high streams one segment a cycle.
 
 A bank gives reads priority over writes. A write waits in its producer's
-bank queue (one entry in each bank) while reads use the bank. Without
-reads, one producer writing a long row sustains one segment a cycle, and
-four producers sustain four segments a cycle.
+bank queue (one entry in each bank) while reads use the bank, but a write
+that has waited three cycles behind reads takes the next cycle, and a read
+for that bank waits one cycle. Under reads and writes that never stop, a
+bank therefore gives one cycle in four to a write. Without reads, one
+producer writing a long row sustains one segment a cycle, and four
+producers sustain four segments a cycle.
 
 Ring of pages
 -------------
@@ -243,7 +247,9 @@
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
@@ -283,7 +289,8 @@
                            head (live). This includes the page taken ahead of
                            need, while wrN_ready can stay high, and the cycles
                            before an eviction or a return frees a page.
-4     reserved      RO     Reads 0.
+4     RING_FULL     W1C    A producer has waited for a page. Set in the cycle
+                           after each cycle in which PAGE_WAIT is set.
 31:5  reserved      RO     Read 0.
 ===== ============= ====== =====================================================
 
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -22,7 +22,7 @@
 tb/models/\*.v            Behavioural models of the three SRAM macros.
 tests/rrc_bank_tb.sv
                           Module rrc_bank_tb: the bank slice alone, against a
-                          cycle model (runs basic, random, ecc, reset).
+                          cycle model (runs basic, random, ecc, reset, due).
 tests/rrc_directory_tb.sv
                           Module rrc_directory_tb: the directory alone, with models
                           of the write-port units, the banks and the response ports
@@ -239,12 +239,18 @@
                             port 0 alone holds the second, so that the tail
                             evicts the first row and must stop at the second.
                             The fetch units then keep every row, so the ring
-                            fills and every producer stalls. STATUS.PAGE_WAIT
-                            must read 1, and the held row must read back
-                            whole. rsp2 is held not ready for 1,500 cycles,
-                            and every other port must hand out at least 375
-                            segments meanwhile. Then all rows are released and
-                            the ring must wrap. The held_tail phases follow:
+                            fills and every producer stalls. STATUS.RING_FULL
+                            must read 0 before the stall, and PAGE_WAIT and
+                            RING_FULL 1 during it. A write of one to RING_FULL
+                            while every producer still waits must leave it
+                            set. The held row must read back whole. rsp2 is
+                            held not ready for 1,500 cycles, and every other
+                            port must hand out at least 375 segments
+                            meanwhile. Then all rows are released and the ring
+                            must wrap. Once no producer waits, RING_FULL must
+                            still read 1, and again after writes of 0 and of
+                            ones to every other bit, and 0 after a write of
+                            one to it. The held_tail phases follow:
                             each producer in turn fills the ring with rows of
                             one page that its fetch unit holds, and releases
                             them oldest first. After each release the
@@ -326,12 +332,32 @@
                             reset must complete with the right data. SCRATCH
                             returns to 0, CONTROL keeps its value, and core
                             traffic continues.
++test=write_wait +seed=12   Ports 1 to 3 hold a row of one-segment tiles and
+                            read the tiles of one bank, up to 8 reads each, so
+                            that the bank reads in every cycle. They take
+                            every answer at once, so a read slot that goes to
+                            a write shows as an edge without a segment on
+                            them. For each bank in turn: the reads alone must
+                            fill 100 cycles. Producer B then writes a row of
+                            one-segment tiles, and each of its 8 beats for
+                            bank B must take exactly one read slot, at the
+                            same distance from the beat's transfer in every
+                            bank. Then all four producers write such a row at
+                            once, so that a write always waits. The 32 writes
+                            must take 32 slots, and apart from the first and
+                            last four, each must come exactly three reads
+                            after the write before. All rows must read back
+                            whole, and every segment of the reads is checked
+                            by the model in each port's request order.
 =========================== ===================================================
 
 Figures
 -------
 
-The workload prints three figures.
+The workload prints the figures below. The run +test=contended, which is
+not among the bench's runs, prints those of the steady window for the same
+traffic with every fetch unit reading held rows whenever it has fewer than 8
+requests outstanding (8 to 16 reads for each reference).
 
 ========================== ===================================================
 Figure                     Meaning
@@ -348,6 +374,13 @@
                            24 uncontended reads. The run fails above 10, and
                            also when an uncontended acquire or release answer
                            takes more than 10.
+window_beats_per_cycle     The beats of segments_per_cycle alone.
+window_segments_per_cycle  The segments of segments_per_cycle alone.
+contended_latency_mean     Cycles from a read's request transfer to the
+                           transfer of its first segment, averaged over the
+                           reads whose first segment came in the same 3,000
+                           cycles.
+contended_latency_worst    The largest of those latencies.
 cycles                     Length of the workload run in clk cycles.
 ========================== ===================================================
 
