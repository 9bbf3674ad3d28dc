Hauerite-RRC specification
==========================

Hauerite-RRC is the shared reference-row cache of a four-core UHD decoder,
built in ASAP7 for a 943 ps core clock (1.06 GHz) at the slow corner (SS,
0.63 V, 100 C). Each decoder core writes the tiles that it has just
reconstructed, and each core's fetch unit reads them back when a motion
vector points near the wavefront, so that those reads avoid DRAM.

The block holds 64 KB of compressed rows in four banks, a directory of 64
row headers, and the crossbars and port registers that join them to the
cores. It is built as three levels: the bank slice rrc_bank, hardened once
and placed four times, the hardened directory rrc_directory, and the top
rrc_top. What the ports and registers do is given in the interface
document. This document gives how the block does it.

Storage and addressing
----------------------

The store is 2,048 segments of 32 bytes, kept as a ring of 64 pages of 32
segments. A segment address has 11 bits:

======== ===================================================
Bits     Meaning
======== ===================================================
1:0      bank
2        half within the bank
10:3     SRAM row
10:5     page
======== ===================================================

Consecutive segments rotate through the four banks, and a page holds eight
segments in every bank. The bank address of a segment is bits 10:2, with
bit 0 of the bank address selecting the half.

Each bank half is two fakeram_256x128 macros for data and one
fakeram7_256x32 macro for check bits. A half row is one segment, with a
Hsiao (72,64) SEC-DED code over each 64-bit word. Word i of the segment is
data bits 64i+63:64i, and its eight check bits are bits 8i+7:8i of the
check macro.

A row header has 32 entries of 16 bits, one for each tile:

======== ===================================================
Bits     Meaning
======== ===================================================
10:0     segment address of the tile's first segment
14:11    length in segments, 1 to 12
15       written
======== ===================================================

Tiles 0 to 15 are in header macro 0 and tiles 16 to 31 in header macro 1,
both fakeram7_64x256, at the row address equal to the slot number. Tile t
of a half occupies bits 16(t mod 16)+15:16(t mod 16). The macros have no
bit mask, so the directory collects each producer's half header in a
register and writes it to the macro once, when tile 15 or tile 31 is
complete.

A row's pages are linked in a page table, so a tile can run across a page
boundary. A tile of at most 12 segments crosses at most one boundary.

Units and levels
----------------

============== ================= ===========================================
Level          Instances         Contents
============== ================= ===========================================
rrc_bank       u_bank0 to        four producer write queues of WQ_DEPTH
               u_bank3           entries, read-priority arbiter with its
                                 write_due output, SEC-DED encoder and
                                 decoder, error injection, six SRAMs
rrc_directory  u_directory       tag table, reference counts (64 slots by 4
                                 cores), page table and ring allocator,
                                 header store with two SRAMs and a
                                 half-header register for each producer and
                                 a last-half-header buffer for each port,
                                 read issue with bank arbitration and
                                 response credits
rrc_top        (top)             write-port units, request and response port
                                 units with response buffers, read
                                 crossbar, APB bridge and registers, reset
                                 synchronizers, channel repeaters
============== ================= ===========================================

The package rrc_pkg holds the sizes that more than one level uses:

=============== ======= ======================================================
Name            Value   Meaning
=============== ======= ======================================================
WQ_DEPTH        1       entries of each producer queue in each bank (1 to 4)
RSP_DEPTH       8       answers held in each response port
REQ_DEPTH       4       requests held for each port in the directory
MAX_REFS        15      largest reference count of one core on one slot
=============== ======= ======================================================

WQ_DEPTH is set from the cell counts, to bring the placed total nearest the
specification's 108,000 cells. The counts below are from the flow's
synthesis of the frozen RTL (Yosys with the ASAP7 cells, hierarchical,
before scan and placement). They count standard cells, clock gates
included, without the SRAMs and, at the top, without the partitions. The
depth 1 figures are those of the last sign-off run of each level (run
records rrc_bank_clock_balance, rrc_directory_mend and
rrc_top_second_route), and depths 2 to 4 were synthesized the same way with
only WQ_DEPTH changed (run record rrc_directory_cells). The directory does
not use WQ_DEPTH. Placement of the bank slice added 15% at the first
synthesis (10,928 to 12,555 cells), and the placed totals assume the same
share at every level.

=========================== ======== ======== ======== ======== ==========
Level                       depth 1  depth 2  depth 3  depth 4  estimate
=========================== ======== ======== ======== ======== ==========
rrc_bank, one slice         7,526    10,954   14,438   17,954   18,000
rrc_directory               47,885   47,885   47,885   47,885   20,000
rrc_top, own logic          33,361   33,845   33,818   34,288   16,000
total at synthesis          111,350  125,546  139,455  153,989
placed, estimate            128,000  144,000  160,000  177,000  108,000
=========================== ======== ======== ======== ======== ==========

The total is above 108,000 at every depth, so depth 1 comes nearest and
WQ_DEPTH is 1. The logic is the same at every depth except for the bank's
producer queues and the write-port units' credit counters. The counts
differ from the specification's estimates for these reasons:

* The bank slice is below its estimate of 18,000, which was made for
  depth 2. At depth 2 it measures 10,954 cells. Besides its producer
  queues it holds only the SEC-DED encoders, syndromes and decoders (2,304
  cells), the arbiter and its read and write data registers. Depth 1 takes
  one entry of 265 bits out of each of the four queues, which saves another
  3,428 cells.
* The directory keeps its tables in flip-flops: 64 tags, 64 slot states,
  reference counts for 64 slots and 4 cores, a page table of 64 entries
  and the producers' half headers. Every table is read by four ports or
  written by four producers in the same cycle. The flip-flops, their
  output inverters and clock gates take 11,751 cells, and the other 36,134
  are the logic around them. The largest parts are the tag comparators of
  four look-ups at once (256 comparators of 16 bits, 6,892 cells with
  their priority encoders), the page table's five read ports of 64 entries
  (four next-page links and the tail) and its per-page update logic, and
  the reference counts' four read ports. The ring (13,706 cells) and the
  slot table (11,379 cells) are more than half of the directory.
* The top holds four response buffers of 8 entries of 266 bits, which the
  credit loop requires (review row R7). The four response ports take
  25,026 of its 33,361 cells.

Note that at depth 1 a bank conflict stalls its producer, which lowers the
sustained throughput of the workload (see the verification document).

SRAMs, clock gates and synchronizers are instantiated through the wrappers
rrc_sram_256x128, rrc_sram_256x32, rrc_sram_64x256, rrc_clock_gate and
rrc_sync. Every register has a synchronous reset, except the reset
synchronizers, because the scan flops of the kit have no asynchronous
reset.

Read pipeline
-------------

A read that needs the header SRAM goes through ten register stages from
the request port register to the response port register. The count is from
the request handshake to the handshake of the first segment, both at their
port registers.

====== ========= ==========================================================
Edge   Level     Register loaded at this edge
====== ========= ==========================================================
0      top       request port register (request handshake)
1      directory request queue, after the short hop from the east strip
2      directory reference check, header macro address (macro captures)
3      directory header entry register, from the macro's read data
4      directory segment address, bank arbitration, read command register
5      bank      read command input register, after transport
6      bank      arbiter (reads first), macro address and enable (macro
                 captures)
7      bank      macro data register and each word's syndrome
8      bank      SEC-DED correction, output register
8      directory answer descriptor, delayed to match the bank
9      top       response port register, after transport and port select
====== ========= ==========================================================

The first segment is valid from edge 9, and its handshake can come at edge
10, which is the limit. A read whose half header is already in the port's
buffer, and every answer of the directory itself (hit, miss, release),
skip edge 3 and take 9 cycles. The header entry register uses the stage that the plan kept spare
for a wire found at layout, because the header SRAM's read data, the bank
arbitration and the request queue's pop did not fit one cycle once routed
(review row L6). Transport stages carry at most about 400 um at the slow
corner.

Stage 2 starts from registers. The request queue loads its head register
for the outcome of the pop before the edge, so the tag compare and the
header macro address are driven straight from it. The pop comes from the
bank grant late in the cycle, so both candidates for the head (with and
without the pop) are formed from the push first, and the pop only selects
between them. Each queue takes its pop from its own copy of the advance,
built from the bank winners, because the advance of the port already loads
the stage 3 registers. Each port also looks the next head up in its half
header buffer one cycle ahead, with the buffer as it will be after that
edge, and registers whether the head must read the header macro. The header
reader of each macro is then picked from these registered wants. A read
whose buffer look-up hit is kept apart, and reads the macro after all when
an acquire of its slot is in stage 3 ahead of it, because that acquire can
clear the buffer. A request that goes from the port straight to an empty
queue's head arrives too late in the cycle for the look-up ahead, so it is
looked up in stage 2 from the buffer registers, as before. Neither path
changes what the ports see in any cycle.

Ports that want the same bank at the arbitration edge take it in
round-robin order. Every want starts from registers: a read that needs the
header SRAM registers its entry in its first cycle in stage 3 and asks for
its bank in the next.

The directory sends its own answers (hit, miss, release) into the same
per-port stream at the arbitration edge, through the same delay as a segment, so that a
port's answers never overtake the segments of an earlier read.

Each port holds RSP_DEPTH answers at the top, and the directory keeps a
credit count for each port. It issues a segment read or an answer only
with a credit, and gets the credit back when the top hands the answer to
the port. The loop from issue to buffer and back is about 8 cycles, so a
port streams one segment a cycle with 8 entries.

The port select at the top picks a port's segment by each bank's
rdata_valid and rdata_port. It needs no answer kind, because a bank
delivers for a port only in the cycle of that read's segment descriptor.
Each response port merges the uncorrectable flag of the selected bank
itself, beside its head register, since the flag leaves the bank after
an OR of the four words.

In the response buffer, an arriving answer is written into the entry at
the write pointer whether or not it stays in the queue, so that the entry
clock gates are enabled from registers. This is safe because the credits
never let an answer arrive while the head and every entry are full. The
pointers and the count are kept for both outcomes of the port handshake
and chosen after the edge, so rspN_ready, which comes late from its pin,
reaches only the head's clock gate, its valid flag and the credit.

Each port keeps the last half header that it read. A read of a tile in the
same half row needs no header macro access. A read that needs the header
SRAM loads the buffer even when it misses, so the next read of the half
held before takes 10 cycles. The buffer is cleared when the
port's acquire hits the slot that it holds, and by a core reset. A port can
read a slot only while it holds a reference, and a slot is reused only
after every reference is released, so between the last read of an old row
and the first read of a new row in that slot the port must acquire it again.

Write path
----------

Each producer's write-port unit at the top holds the beat in its port
register, computes the segment address, and sends the beat on its write
bus, which reaches all four banks. Only the addressed bank takes it, into
that producer's queue. The unit keeps a credit count of WQ_DEPTH for each
bank queue. The bank returns a credit in the cycle in which it writes an
entry to the SRAMs, from a register that it loads a cycle ahead, since only
a read taken into its read command register can hold the write back. The
loop from a beat to its credit is then four cycles, so at WQ_DEPTH 1 one
producer can send to the four banks in turn without a stall.

A queue entry takes the write bus on every cycle in which it is the next
free entry, whether or not a beat is offered, so that its clock gate is
enabled from registers. The write bus arrives late from the top and the
gate's clock is early, which left the enable 58 ps short at global route
(run record rrc_bank_signoff). This is safe because a free entry is never
read, and the credits never let a beat arrive at a full queue.

A bank writes when no read uses it. Among the queues that hold a beat, it
takes them in round-robin order.

At a row's last beat the unit copies its four outstanding credit counts.
The copies count down as those credits return, and the row is stored when
all four reach zero. The queues are FIFOs, so this is exact, and the unit
can stream the next row meanwhile. Only one row of a producer may wait to
be stored: the last beat of the next row waits until then.

Directory
---------

Each slot has a state: free, open (being written by a producer), closing
(all beats sent, waiting to be stored), or sealed. A slot is sealed when
the unit reports the row stored and both header halves are written.
Cancelled rows return to free once their pages are drained.

Each page has a state: free, spare (taken by a producer ahead of need), in
a row (with its slot), or dead. The allocator hands out pages at the head
and frees them at the tail, in ring order. When a producer needs a page and
none is free, the tail page is examined as the interface document states.
A cancelled row's pages are all marked dead at once, but none of them is
freed before the producer reports that every beat of the row that it has
sent has drained from the bank queues. A dead page of an evicted row is
freed without a check, since no beat of a sealed row is still queued.

A spare page that has fallen more than 8 pages behind the head is revoked,
one producer at a time, and a returned spare becomes dead and is freed
when the tail reaches it. A producer that has returned its spare asks for
the next page only when a beat needs one. Otherwise an idle producer's
spare would sit in the ring until the tail came near it, and the row that
it later opened there would be the first to leave.

When the tail page belongs to a sealed row, the allocator marks that row
for eviction, and the ports' acquires of a marked slot miss from the next
cycle. Without the mark, fetch units that each release their references in
bounded time could still keep the counts from being all zero at one
examination, and the waiting producer would starve. The eviction itself
waits for a cycle in which the mark is already set and the counts of the
cycle before were zero with no increment since, so no acquire can raise a
count in the cycle of the eviction. An acquire keeps the slot that its tag
matched only while that slot stays acquirable: one that waits in stage 3
for an answer place drops its match in the first cycle in which the slot is
marked or no longer sealed, so it misses even if the slot is evicted and
sealed again for another row before the acquire leaves.

Partition ports
---------------

Every partition output comes from a register, and every partition input
goes to a register or to a short cone before one. That keeps each
crossing between levels to one transport cycle through the channel
repeaters. Vectors carry one field per producer or port, field k in bits
W(k+1)-1:Wk.

rrc_bank (one per bank b):

=================== ===== ====== ===============================================
Port                Dir   Width  Description
=================== ===== ====== ===============================================
clk                 in    1
rst_n               in    1      core reset from a flip-flop in the top;
                                 the bank has its own synchronizer
test_mode, scan_en  in    1
scan_in, scan_out   in,   4      four scan chains
                    out
alive               out   1      the bank's reset has ended
wrK_valid           in    1      producer K's beat for this bank, K = 0 to 3
wrK_addr            in    9      bank address {row, half}
wrK_data            in    256    segment
wr_credit           out   4      queue K's entry is written in this cycle
                                 (a pulse)
rd_valid            in    1      read command
rd_addr             in    9      bank address
rd_port             in    2      port that the segment is for
write_due           out   1      a write needs the next read slot (0 in the
                                 base design)
rdata_valid         out   1      4 cycles after rd_valid
rdata_port          out   2
rdata               out   256    corrected segment
rdata_corrected     out   1      a single-bit error was corrected
rdata_uncorrectable out   1      an error could not be corrected
inject_valid        in    1      an injection is armed for this bank (level)
inject_double       in    1      flip two check bits, else one
inject_taken        out   1      the armed injection was used (a pulse)
=================== ===== ====== ===============================================

The bank injects into one write for each rise of inject_valid. The top
registers inject_taken where it enters, so it clears CONTROL.INJECT and
drops inject_valid one cycle after the pulse. inject_valid staying high
for that cycle does not arm the bank again.

rrc_directory:

=================== ===== ====== ===============================================
Port                Dir   Width  Description
=================== ===== ====== ===============================================
clk, rst_n,         in    1
test_mode, scan_en
scan_in, scan_out   in,   4
                    out
alive               out   1      the directory's reset has ended
req_valid           in    4      request of port P from the request port unit
req_op              in    8
req_tag             in    64
req_slot            in    24
req_tile            in    20
req_credit          out   4      one request of port P left the queue (a pulse)
rsp_valid           out   4      answer descriptor of port P, in the cycle
                                 that the bank's rdata of the same read is
                                 valid
rsp_kind            out   8
rsp_slot            out   24
rsp_last            out   4
rsp_error           out   4      error of hit, miss and release answers
rsp_credit          in    4      port P handed an answer out (a pulse)
rd_valid            out   4      read command to bank B
rd_addr             out   36
rd_port             out   8
write_due           in    4      from bank B, used in the next arbitration
page_req            in    4      producer K wants a spare page (level)
page_grant          out   4      a page is given (a pulse)
page_id             out   24     the page given
row_open            in    4      producer K starts a row in its spare page
row_tag             in    64     the row's tag, with row_open
page_link           in    4      producer K's spare page joins its open row
hdr_valid           in    4      producer K completed a tile (a pulse)
hdr_tile            in    20
hdr_start           in    44     segment address of the tile's first segment
hdr_length          in    16
row_stored          in    4      producer K's closing row is in the SRAMs
cancel              out   4      producer K's row is cancelled (a pulse)
cancel_row          out   4      parity of the cancelled row
cancel_drained      in    4      producer K's beats of the cancelled row have
                                 drained
revoke              out   4      producer K must return its spare page
revoke_ack          in    4      answer to revoke
revoke_kept         in    4      with revoke_ack: the spare was already used,
                                 and its row_open or page_link came before
page_wait           out   1      a producer wants a page and none is free at
                                 the head
=================== ===== ====== ===============================================

A producer's rows alternate a parity bit, which starts at 0 after reset.
The write-port unit drops the rest of the row whose parity equals
cancel_row, which may be the row it is writing or the one that it has just
finished. In the second case it does not report that row stored. In both
it reports cancel_drained once every beat of that row that it sent has been
written. Messages between the write-port units and the directory keep
their order, with a fixed delay in each direction.

Floorplan
---------

Every level has a fixed outline, and its macros and pins are placed by
scripts (flow/LEVEL/floorplan.tcl with the facts in flow/LEVEL/setup.tcl).
Utilization counts cells, taps and macros over the core.

The bank slice is 144.072 by 107.46 um, with the core 1.08 um inside the
die. Its six SRAMs stand in one row along the north edge, in three pairs
whose pin edges face each other across a pin channel of 16 um. From west
to east the pairs are the low data words (bits 0 to 127), the check bits
and the high data words (bits 128 to 255). Each pair holds the same bits
of both halves, so the write data and the half select of a read stay
inside one channel, and the channel also holds that pair's registers and
SEC-DED logic. A band 21.3 um tall runs under the row along the south edge
for the producer queues, and 10.3 um of logic are left east of the row.

The macros take 6,320 um2 of the 14,943 um2 core, and the placed cells and
taps bring the slice to 52%. Channels of 12 um left no room for logic, so
every read word had to leave its channel southwards and run east under the
macros to the decoders. With 16 um channels and no placement blockage in
them, the trial global route has no overflow (see the run records).

=========== ====== ================== ===========================================
Side        Layer  Span (um)          Pins
=========== ====== ================== ===========================================
south       M5     2 to 52            wrN_data bits 0 to 127, producers 0 to 3
                                      side by side for each bit
south       M5     53 to 70           wrN_valid, wrN_addr, wr_credit
south       M5     71 to 142          wrN_data bits 128 to 255, as above
east        M4     4 to 108           read command, rdata and its flags,
                                      write_due
west        M4     2 to 26            clk, rst_n, test_mode, scan, alive,
                                      error injection
=========== ====== ================== ===========================================

The top places banks 0 and 2 as drawn and mirrors banks 1 and 3 about the
x axis, so that their macros lie along the south edge of the die.

The directory is 92.232 by 218.16 um at 54%. Its two header SRAMs sit at
the north and south ends, flush with the west edge, with their pins facing
east into a column of logic. The read commands and the producers'
messages enter at the middle of the west edge from the channel between the
bank rows, the ports leave on the east edge (port 3 south to port 0
north), and the clock, reset and scan pins are on the north edge.

The top's outline is derived from the partition views each time its
floorplan runs (462.24 by 231.12 um with the views of the last run). It
holds a west strip of 12 um for the write-port units, the four banks in two
columns of two, the directory, and an east strip of at least 36 um for the
request and response port units (49.5 um with the views of the last run).
Channels between partitions are at most 12 um: the row channel is 12 um,
since it sets the die's height, and the two channels between the columns
are 8 um, which gives their width to the east strip.

Clocks, resets and test
-----------------------

============ ============================ ===================================
Name         Kind                         Value
============ ============================ ===================================
clk          core clock, all three levels 943 ps at SS; 10 ns in capture and
                                          shift
apb_clk      APB clock, top only          10 ns, asynchronous to clk
rst_n        core reset, active low       synchronized on assertion and
                                          release
apb_rst_n    APB reset, active low        synchronized on assertion and
                                          release
============ ============================ ===================================

========= ========================================= ==========================
Mode      Settings                                  Clocks
========= ========================================= ==========================
func      test_mode 0, scan_en 0                    clk 943 ps, apb_clk 10 ns
capture   test_mode 1, scan_en 0                    both 10 ns
shift     test_mode 1, scan_en 1                    both 10 ns
========= ========================================= ==========================

Each level synchronizes the core reset, and test_mode bypasses all of its
flip-flops. Assertion is synchronized too, so every register sees the
reset on a clock edge. The top's synchronizer has four stages and resets the
top logic from the fourth. A partition's synchronizer has three stages and
resets the partition from the third, and its rst_n comes from a flip-flop in
the top rather than from the pin. rst_n must stay low for at least three
clk cycles. Both the top's first stage and that flip-flop then sample it
low on at least two edges, so the resets of all levels overlap and no
partition leaves reset while the top still sends it traffic from before the
reset. A shorter pulse can be caught by one of them alone, which resets
the top without the partitions or the reverse and leaves the credits
between the levels wrong.

====== ============================== =====================================
Depth  Top                            Partition
====== ============================== =====================================
1      first stage                    flip-flop in the top
2      second stage                   first stage
3      third stage, ports held        second stage, outputs held
4      fourth stage, logic reset      third stage, logic reset
====== ============================== =====================================

Ready and valid outputs are held low while the last two stages of their
level are in reset, so that they drop one cycle before the logic behind
them is reset and rise no earlier than it leaves reset. At the top, each
port unit keeps this hold in a register of its own beside its pins, loaded
from the second and third stages, because a single register cannot reach
both die edges within the period. These copies have no reset, and synthesis
must keep them apart. The first stage of every synchronizer, which can be
metastable, drives nothing but the next flip-flop. The flip-flop in the top
that hands rst_n to the partitions is the one exception, since it drives the
first stage of each of the five partitions. The copies also stay high
until every partition's alive output is high, since the flip-flops that
sample rst_n can resolve one cycle apart. The alive outputs are registered
where they enter the top, because a bank's output arrives too late to pass
a decode and still cross the die in the same period, and each port unit
combines that register with the stage decode beside its copy. The ports
therefore open on the seventh clk edge after rst_n rises, or on the eighth
when a partition's first flip-flop resolves a cycle late. In test mode the
ports drop as soon as rst_n falls.

Each port unit also takes the logic reset from a register of its own,
loaded from the third stage, so that it leaves reset on the same edge as the
fourth stage without a wire across the die. Synthesis must keep these
copies apart too, and test mode takes rst_n past them.

The synchronized reset is part of every clock gate's enable, so that a
gated register also sees the reset.

APB reaches STATUS and CONTROL through a four-phase request and acknowledge
handshake with two-flop synchronizers, so PREADY stretches. The bridge also
receives the core domain's reset state through a synchronizer, and ends an
access at once with PSLVERR while the core domain is in reset.

Scan is full and mux-D, with SDFHx flip-flops (QN only) and ICGx clock gates
whose test enable is scan_en. Each partition has four chains on clk. The top
has four chains on clk and one on apb_clk. At the top, chain k of each
partition is joined in series with the top's own chain k.
