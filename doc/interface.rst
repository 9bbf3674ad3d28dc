Hauerite-RRC interface
======================

This document gives everything that is seen at the ports and registers of
rrc_top. You can write a bench or a driver from it alone. Sizes and cycle
counts are given once, here, and the other documents refer to them by name.

Clocks and resets
-----------------

=========== ===== ==========================================================
Port        Dir   Description
=========== ===== ==========================================================
clk         in    Core clock, 943 ps. Every port except APB is on clk.
apb_clk     in    APB clock, 10 ns, asynchronous to clk.
rst_n       in    Core reset, active low, asynchronous. It may be asserted
                  and released at any time relative to clk.
apb_rst_n   in    APB reset, active low, asynchronous.
test_mode   in    0 in functional operation. 1 bypasses the reset
                  synchronizers.
scan_en     in    Scan shift enable, 0 in functional operation. It is also
                  the clock gates' test enable, so they open in shift and
                  follow their enables in capture.
scan_in     in    [4:0] Scan chain inputs. Chains 0 to 3 are on clk,
                  chain 4 is on apb_clk.
scan_out    out   [4:0] Scan chain outputs, 0 in functional operation.
=========== ===== ==========================================================

All inputs are sampled and all outputs change on the rising edge of their
clock. Outputs are driven from registers.

Write ports
-----------

There are four write ports, wr0\_ to wr3\_, one for each producer (the
reconstruction side of decoder core 0 to 3).

=============== ===== ========= ===============================================
Port            Dir   Width     Description
=============== ===== ========= ===============================================
wrN_valid       in    1         A beat is offered.
wrN_ready       out   1         The beat is accepted in this cycle.
wrN_data        in    256       One 32-byte segment of compressed tile data.
wrN_tag         in    16        Row tag. Read on the first beat of a row.
wrN_tile        in    5         Tile index within the row, 0 to 31.
wrN_length      in    4         Tile length in segments, 1 to 12. Read on the
                                first beat of a tile.
wrN_last        in    1         Last beat of the tile.
=============== ===== ========= ===============================================

A beat is transferred on a rising edge where valid and ready are both high.
Once valid is high, it must stay high, with the other inputs unchanged,
until the beat is transferred. Ready may rise and fall without a beat
offered.

A row is 32 tiles sent in order 0 to 31. A tile is exactly wrN_length
beats, and wrN_last is high on the last of them and on no other. The tag
is the same on every beat of a row. A producer sends one row at a time, and
may start the next row in the cycle after the last beat of the previous one.
A producer must not start a row whose tag equals the tag of a row that is
still held in the cache. A beat that breaks these rules corrupts only the
row of its own producer.

Every row starts on a new page, so a row takes at least one page of 32
segments and at most 12 pages. A beat is stored in the segment after the
previous beat of its row.

wrN_ready is low:

* while the core domain is in reset, and from the third clk edge after
  rst_n falls;
* while the bank queue that the beat is addressed to is full;
* after a beat that needs a new page has been accepted while none is free,
  until a page is given (page wait, see Ring of pages). The beat waits in
  the write port, so every beat of a row can be accepted while its last
  page is still missing;
* on the last beat of a row while the producer's previous row is not yet
  stored in the SRAMs.

Request ports
-------------

There are four request ports, req0\_ to req3\_, one for each fetch unit.

=============== ===== ========= ===============================================
Port            Dir   Width     Description
=============== ===== ========= ===============================================
reqN_valid      in    1         A request is offered.
reqN_ready      out   1         The request is accepted in this cycle.
reqN_op         in    2         0 acquire, 1 read, 2 release, 3 reserved.
reqN_tag        in    16        Row tag, for acquire.
reqN_slot       in    6         Row slot, for read and release.
reqN_tile       in    5         Tile index, for read.
=============== ===== ========= ===============================================

The handshake rules of the write ports apply. Fields that the operation
does not use are ignored.

Response ports
--------------

There are four response ports, rsp0\_ to rsp3\_. Port N answers the requests
of reqN\_ and of no other port.

=============== ===== ========= ===============================================
Port            Dir   Width     Description
=============== ===== ========= ===============================================
rspN_valid      out   1         An answer is offered.
rspN_ready      in    1         The answer is taken in this cycle.
rspN_kind       out   2         0 segment, 1 hit, 2 miss, 3 release.
rspN_data       out   256       The segment for kind 0, else zero.
rspN_slot       out   6         The slot that the answer refers to.
rspN_last       out   1         Last answer to its request.
rspN_error      out   1         See the table of answers.
=============== ===== ========= ===============================================

An answer is transferred on a rising edge where valid and ready are both
high, and held unchanged until then. rspN_ready may be low for any number
of cycles. That stops only port N's own stream.

Answers
-------

Every request gets answers, and all answers of a port leave in the order of
its requests.

======= ====================================== ====== ===== ==== ===== =============
Request Condition                              Kind   Slot  Data Last  Error
======= ====================================== ====== ===== ==== ===== =============
acquire a sealed row has the tag, and core N's 1 hit  row's 0    1     0
        count on it is below 15
acquire a sealed row has the tag, count is 15  2 miss 0     0    1     1
acquire the row with the tag is marked for     2 miss 0     0    1     0
        eviction before the acquire reaches
        the counts (Where requests meet)
acquire no sealed row has the tag              2 miss 0     0    1     0
read    core N's count on the slot is above 0  0 seg  slot  seg  on    ECC
                                                                 final uncorrectable
read    core N's count on the slot is 0        2 miss slot  0    1     0
release core N's count on the slot is above 0  3 rel  slot  0    1     0
release core N's count on the slot is 0        3 rel  slot  0    1     1
op 3    always                                 2 miss 0     0    1     1
======= ====================================== ====== ===== ==== ===== =============

A hit adds one to core N's reference count on the slot and a release
subtracts one. Each of the 64 slots has a count from 0 to 15 for each of
the four cores. A read answers with the tile's segments in order, as many
as its length, with rspN_last on the final one. rspN_error is high on a
segment whose ECC check found an error that it could not correct. Its data
is then the stored data, uncorrected. A single-bit error in a 64-bit word is
corrected and not flagged on the port.

A slot's counts are zero whenever no row is in it, so a read or release of
an empty slot is a miss or an error release.

Rules for fetch units
---------------------

The producers can make progress only while the fetch units release rows,
so every fetch unit must keep these rules. Without them the block can
deadlock, and nothing in the block detects it.

* It accepts every answer to the requests that it has sent, within a
  bounded time, without waiting for any producer's progress (for example
  for a row to seal).
* It releases each reference that it has acquired within a bounded time,
  without waiting for any producer's progress.
* It holds at most 15 references on one row.

Latency and throughput
----------------------

Read latency is counted from the request handshake to the handshake of the
first segment of its answer. Without contention it is 10 cycles for a read
that needs the header SRAM and 9 cycles for a read whose half header is in
the port's buffer. The limit is 10. Acquire and release answers take 9
cycles.
Contention means any of these: another request of the same port still
being answered, a header read of another port or a header write on the same
header SRAM, a bank serving another port's read, or a full response buffer.

Each bank reads or writes one segment a cycle, so the block moves at most
four segments a cycle, and a port moves at most one segment a cycle in
each direction. The response path of each port holds 8 answers, so a port
whose rspN_ready stays high streams one segment a cycle.

A bank gives reads priority over writes. A write waits in its producer's
bank queue (one entry in each bank) while reads use the bank. Without
reads, one producer writing a long row sustains one segment a cycle, and
four producers sustain four segments a cycle.

Ring of pages
-------------

The store holds 2,048 segments in 64 pages of 32 segments, used as a ring.
A producer is given pages at the ring's head and takes its next page before
it needs it. A page taken ahead of need that is still unused once 8 more
pages have been given out is returned, and the producer then takes its
next page only when a beat needs one. A row therefore starts at most about
8 pages behind the head, and newer rows leave the ring after older ones.
When no page is free, the page at the tail is examined:

* It belongs to a sealed row. The row is marked for eviction, and every
  acquire of its tag misses from then on. Once the counts of all four cores
  on it are 0, the row is evicted: its slot is freed, and all its pages are
  freed in ring order. Reads and releases of references already held are
  answered as usual until then.
* It belongs to a row that is still being written. The row is cancelled.
  Its producer's remaining beats of the row are accepted and dropped,
  STATUS.ROW_CANCEL is set, and the row's pages are freed once every beat
  of the row already accepted has left the bank queues.
* It is a page that a producer took ahead of need and has not written. It
  is returned and freed.
* Otherwise (a marked row with a reference still held, or a row whose
  last beats are still draining) the producer waits, and its wrN_ready is
  low once a beat needs the page.

A row is sealed, and can be acquired, once every beat of it is in the SRAMs
and its header is in the header SRAMs. Once its beats have a page, this
happens a few cycles after the last beat when no reads contend for the
banks. Until then an acquire of its tag misses, so a fetch unit polls.

Where requests meet
-------------------

================================= ===========================================
Case                              Outcome
================================= ===========================================
Acquire against eviction of the   An acquire that reaches the counts before
same row                          the row is marked for eviction hits, and
                                  the eviction waits for its release. One
                                  that reaches them after the mark misses,
                                  also when it found the row's tag before
                                  the mark and then waited for an answer
                                  place. An acquire never hits an evicted
                                  row, nor a slot that another row has
                                  taken since.
Read against release of one slot  In request order on one port. A release by
                                  another port does not affect port N's
                                  reference.
Acquire against the seal of a     Misses until the row is sealed, then hits.
row
Write against seal                A row is sealed only after all its beats
                                  are stored, including beats that waited
                                  behind reads.
Header write against header read  Never on one row, since only sealed rows
                                  are read. On one header SRAM the write goes
                                  first and the read waits a cycle.
Two ports on one bank             One read waits a cycle. The order is free.
                                  Each port's segments stay in order.
Read and write on one bank        The read goes first.
Two producers needing pages       Served in producer order 0 to 3 within a
                                  cycle.
STATUS write-one-to-clear against The bit stays set.
a new event in the same cycle
Same tag in two live rows         Not allowed to the producers. If it
                                  happens, acquire takes the lower slot.
================================= ===========================================

Registers
---------

The registers are 32 bits wide, on APB (apb_paddr, apb_psel, apb_penable,
apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr), as APB3
without strobes. Address bits 1:0 are ignored. apb_prdata changes only on
the apb_clk edge that raises apb_pready and then holds until the next such
edge, so it is 0 from an APB reset until the first access ends.

======= ========= ======== ===================================================
Offset  Name      Clock    Fields
======= ========= ======== ===================================================
0x000   ID        apb_clk  Read-only 0x5252_4301.
0x004   SCRATCH   apb_clk  Read-write, reset 0.
0x010   STATUS    clk      See below.
0x014   CONTROL   clk      See below.
other   none      apb_clk  The access ends with PSLVERR, PRDATA 0, no effect.
======= ========= ======== ===================================================

STATUS, reset 0:

===== ============= ====== =====================================================
Bit   Name          Access Description
===== ============= ====== =====================================================
0     ECC_CORR      W1C    A read corrected a single-bit error.
1     ECC_UNCORR    W1C    A read found an error that it could not correct.
2     ROW_CANCEL    W1C    A row was cancelled at the ring's tail.
3     PAGE_WAIT     RO     A producer wants a page and none is free at the
                           head (live). This includes the page taken ahead of
                           need, while wrN_ready can stay high, and the cycles
                           before an eviction or a return frees a page.
4     reserved      RO     Reads 0.
31:5  reserved      RO     Read 0.
===== ============= ====== =====================================================

CONTROL, reset 0:

===== ============= ====== =====================================================
Bit   Name          Access Description
===== ============= ====== =====================================================
1:0   INJECT        RW     1 flips one check bit, 2 flips two check bits, of
                           the next segment that bank INJECT_BANK writes, and
                           is cleared to 0 by that write. 0 and 3 inject
                           nothing and stay until written.
3:2   INJECT_BANK   RW     Bank 0 to 3 (segment address bits 1:0).
31:4  reserved      RO     Read 0.
===== ============= ====== =====================================================

ID and SCRATCH answer with PREADY in the first access cycle, except just
after an APB reset (see Resets). STATUS and
CONTROL are reached through a handshake with the core domain, and PREADY
comes 4 to 10 apb_clk cycles later. PSLVERR is 0 for these four registers,
except as stated under Resets.

Resets
------

A reset of one domain leaves the other domain running.

Core reset (rst_n low). rst_n must stay low for at least three clk cycles.
From the third clk edge after rst_n falls, every wrN_ready, reqN_ready and
rspN_valid is low. A transfer taken on one of the first three clk edges
after rst_n falls is lost. The reset empties the whole cache: every row, count,
page, queued beat and answer in flight is lost, and STATUS and CONTROL
return to 0. After rst_n rises, wrN_ready and reqN_ready rise within 8 clk
cycles. A transfer offered after rst_n rises and after the third clk edge
since rst_n fell is accepted when ready first rises. A producer that was in
the middle of a row starts that row again from tile 0. With test_mode at 1
the reset reaches the logic without the synchronizers, and the readies
again rise within 8 clk cycles after rst_n rises.

APB reset (apb_rst_n low). apb_rst_n must stay low for at least four
apb_clk rising edges. The APB bridge and SCRATCH return to their reset
state, and apb_pready and apb_prdata are 0 while apb_rst_n is low. An
access in progress is abandoned. A write to STATUS or CONTROL that was in
progress may or may not take effect. Core traffic is not affected, and the
core domain takes no register access while apb_rst_n is low, even without
apb_clk. An access that starts in the first two apb_clk cycles after
apb_rst_n rises can take up to two wait states, on ID and SCRATCH too.

APB access during a core reset. An access to STATUS or CONTROL that starts
while the core domain is in reset ends with PSLVERR and PRDATA 0, and has no
effect. An access that is in progress when rst_n falls, or starts in the 4
apb_clk cycles after, can instead wait until the core reset ends and then
take effect.

Error injection
---------------

Writing CONTROL with INJECT 1 or 2 arms the injection. The next segment that
the named bank writes is stored with check bit 0 (INJECT 1) or check bits 0
and 1 (INJECT 2) of its first 64-bit word inverted. When that segment is
read, INJECT 1 gives correct data and sets ECC_CORR, and INJECT 2 gives
rspN_error on that segment and sets ECC_UNCORR.
