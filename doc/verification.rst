Hauerite-RRC verification
=========================

The top-level testbench rrc_tb drives every port of rrc_top the way four
decoder cores and a host CPU would. Four producers write rows, four fetch
units poll, acquire, read and release them, and an APB master reaches the
registers. A transaction-level reference model decides what every answer
must be from what it has seen at the ports, so the same bench runs on the
RTL and on any netlist of the block.

Files
-----

========================= ============================================================
File                      Contents
========================= ============================================================
tb/rrc_tb.sv              Module rrc_tb: clocks, resets, port drivers and monitors,
                          APB master, the tests and the figures.
tb/rrc_agents.sv          Package rrc_agents_pkg: producers and fetch units.
tb/rrc_ref_model.sv       Package rrc_ref_model_pkg: the reference model, the
                          segment data generator and a seeded random generator.
tb/models/\*.v            Behavioural models of the three SRAM macros.
tests/rrc_bank_tb.sv
                          Module rrc_bank_tb: the bank slice alone, against a
                          cycle model (runs basic, random, ecc, reset).
tests/rrc_directory_tb.sv
                          Module rrc_directory_tb: the directory alone, with models
                          of the write-port units, the banks and the response ports
                          (runs basic, contention, ring, cancel, reset, random, lap
                          and idle).
========================= ============================================================

Running the bench
-----------------

Build from the project's root with Verilator 5. You must add a model of the
kit's clock gate cell ICGx1_ASAP7_75t_R, either the kit's own Verilog or a
behavioural latch and AND gate.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module rrc_tb -Irtl/common \
     rtl/common/rrc_pkg.sv rtl/common/*.sv rtl/bank/*.sv rtl/directory/*.sv \
     rtl/top/*.sv tb/models/*.v ICG_MODEL.v \
     tb/rrc_ref_model.sv tb/rrc_agents.sv tb/rrc_tb.sv
   ./obj_dir/Vrrc_tb +test=workload +seed=1 +period_ns=0.943

=============== ================================================================
Plusarg         Meaning
=============== ================================================================
+test=NAME      The test to run (see Runs). The default is workload.
+seed=N         Seed of the tags, tile lengths and traffic choices. Default 1.
+period_ns=P    Period of clk. Default 0.943. apb_clk is always 10 ns, with a
                first edge 3.217 ns after time 0 so that it drifts against clk.
+watchdog_ns=T  Simulated time after which the run fails. Default 100,000 ns.
=============== ================================================================

A run prints its progress and the traffic so far every 5,000 cycles, and ends
with BENCH PASS or BENCH FAIL. Every failure line names the clk edge, the port
and the request, with what came back and what was expected. The first 40
failures are printed and the rest are counted.

How the bench drives the ports
------------------------------

Every input changes at the falling edge of its clock, and every output is
sampled there. At the falling edge the bench therefore knows which transfers
the next rising edge will make, and it records them against that edge's
number. Latencies are differences of these numbers.

Each segment carries 256 bits hashed from the row's serial number and the
segment's place in the row. A serial number is never reused, so a beat of one
row never matches a beat of another, even when a row is written again with
the same tag after a core reset.

The producers keep the write rules of the interface. Tags count up from a
seed-dependent start, so no two rows held in the cache share a tag. After a
core reset a producer starts its row again from tile 0 with the same tag,
which is allowed because the cache is then empty.

The fetch units keep the rules for fetch units. They accept every answer,
release their references without waiting on any producer, and never hold
more than 15 references on one row. The tests that break a rule on purpose
say so below (a response port held not ready, rows kept until the ring is
full). In the workload a fetch unit polls the rows of its own core's
producer with acquire until they hit, and takes one reference on each of the
four rows sealed last by any producer, so it holds at most two references on
one row. It reads random tiles of the rows it holds, and releases each row
after 2 to 8 reads or 50 to 200 cycles.

The reference model
-------------------

The model keeps the rows that were written, the slot that each row was first
seen in, the reference count of each core on each slot, and the requests of
each port in order. It checks each answer when it is transferred. Counts
change when an answer is taken. Because the answers of one port keep request
order, the count used for an answer is the one that the directory saw when it
handled the request.

================================ ==============================================
Request                          What the model accepts
================================ ==============================================
read, core's count above 0       Exactly the tile's segments of the row in the
                                 slot: data, slot, last on the final one, error
                                 only on a segment injected with INJECT 2.
read, core's count 0             Miss with the request's slot, error 0.
release                          Release with the slot, error 1 exactly when
                                 the core's count is 0.
op 3                             Miss, slot 0, error 1.
acquire of a row that is held    Hit in the row's slot, or miss with error 1
                                 when the core already holds 15.
acquire of a row not yet written Miss, error 0.
in full, or known to be gone
acquire of any other row         Hit in the row's slot, or miss with error 0.
                                 The order against sealing and eviction is
                                 free.
================================ ==============================================

A row counts as held when the asking core holds a reference on it, or when
some core's hit on it had been answered, with no release sent since, before
the acquire was sent.

The model also learns when a row must have left the cache:

* A core reset empties it.
* Another row is given the row's slot.
* An acquire sent after a hit on the row misses.
* The ring is overrun. For each row the model counts page allocations that
  must have come after its first page, using only pages of rows that were
  later seen sealed. Once 68 such allocations are counted (64 pages, plus one
  spare page of slack for each producer) the row's first page has been
  reused.

A row that leaves while a core holds a reference on it is a failure. A row
that the ring overruns before its last beat was accepted was cancelled, so
STATUS.ROW_CANCEL must read 1 afterwards. Any hit on a row after it is known
gone is a failure.

The reverse bound says when a row must still be in the cache: if too few
pages were opened since the row began for the ring to have reached it (fewer
than 63, counting two spare pages for each producer), only a core reset can
have removed it. It is used in three places:

* An acquire of a row that has hit before misses. Only the ring's tail evicts
  a row, so the miss fails when the bound says the tail cannot have reached
  the row.
* At the end of each run, every written row that was never seen sealed is
  polled once more after the traffic has drained, and must hit when the bound
  holds.
* Also at the end of each run, every row of this reset that the model knows
  to be gone is acquired again, spread over the four ports, and must miss. A
  row whose pages were freed without its slot would still hit here.

Checks in every cycle
---------------------

* rspN_valid, once high, stays high with kind, data, slot, last and error
  unchanged until rspN_ready takes the answer.
* Every answer belongs to a request of its own port, in request order, and
  answers with no request outstanding fail.
* Data is zero on hit, miss and release answers, and last is high on them.
* scan_out is 0 while test_mode is low, and never unknown while it is high.
* From the third clk edge after rst_n falls (at once in test mode),
  every wrN_ready, reqN_ready and rspN_valid is low. After rst_n rises, all
  eight readies are seen high within 8 cycles.
* While apb_rst_n is low, from the second apb_clk edge, apb_pready and
  apb_prdata are 0.
* ID and SCRATCH answer in the first access cycle, STATUS and CONTROL after
  4 to 10 wait cycles, and an unmapped address with PSLVERR and PRDATA 0. A
  read started in the first apb_clk cycle after an APB reset may take up to
  10 wait cycles, since the bridge is still leaving its own reset.
* Ready, valid and the fields of a valid answer are checked for unknown
  values after the first reset.
* No core port transfers anything for 4,000 cycles while work is
  outstanding: the run fails as a deadlock and prints what each port waits
  for.

Runs
----

=========================== ===================================================
Plusargs                    What the run does and checks
=========================== ===================================================
+test=workload +seed=1      Sustained traffic from all ports with long and
                            short rows, as described above. Measures the
                            throughput over cycles 800 to 3,800 of the
                            traffic, then drains and measures the latency of
                            uncontended reads, acquires and releases, one port
                            at a time.
+test=mixed +seed=2         The same traffic with tiles of 1 to 12 segments,
                            response ports ready 70% of the time and gaps
                            between beats. Port 0 then reads a slot and stays
                            idle while port 1 acquires new rows until the ring
                            has given the slot to one of them. The first time,
                            port 0 sends its acquire of that row and a read of
                            the same half back to back, so that the read meets
                            the acquire that must empty the kept half header.
                            The second time, rsp0 is held not ready and port 0
                            sends nine op 3 requests, one more than its
                            response path holds, then the acquire, another op
                            3 and the read, which wait in the port's request
                            queue. For 60 cycles no answer may leave rsp0 and
                            the read must have been taken. The row is then
                            read once more.
+test=conflict +seed=3      Four producers start rows of one-segment tiles in
                            the same cycle, so every beat meets the others in
                            one bank. All rows are read back. Then all four
                            ports read short tiles of one half row, then the
                            other half, back to back. Then every port holds
                            two rows of one-segment tiles and reads them in
                            turn, each port from its own bank, so that every
                            read needs the header SRAM. For 600 cycles on
                            each half all four ports read, then ports 0, 2
                            and 3, and every reading port must have reads
                            answered while the others keep that SRAM busy.
                            Then single reads follow every pair of last and
                            next reading port on each half, each needing the
                            header SRAM, and each must answer in exactly the
                            uncontended 10 cycles. Last, each producer in
                            turn writes a row of one-segment tiles whose last
                            beat, in bank 3, waits behind reads of bank 3 from
                            ports 1 to 3. The next row's first beat, for bank
                            0, must be taken within 12 cycles of that last
                            beat, since a producer streams its next row while
                            the row before is stored. Port 0 polls the waiting
                            row, and a hit must already read back its last
                            tile. Twice per producer, in both row parities.
                            Then, after a core reset, the write_rate phase:
                            rows of 12-segment tiles with wrN_valid high in
                            every cycle and no reads. Producer 0 alone must
                            take at least 0.98 segments a cycle over 4,000
                            cycles, and all four at least 3.95.
+test=requests +seed=4      Acquire misses, op 3, reads and releases without a
                            reference, 15 acquires and a sixteenth on every
                            port, a release by another port, and reads
                            between the last releases in request order.
+test=ring_full +seed=5     First, producers 0 and 1 each write one row, and
                            port 0 alone holds the second, so that the tail
                            evicts the first row and must stop at the second.
                            The fetch units then keep every row, so the ring
                            fills and every producer stalls. STATUS.PAGE_WAIT
                            must read 1, and the held row must read back
                            whole. rsp2 is held not ready for 1,500 cycles,
                            and every other port must hand out at least 375
                            segments meanwhile. Then all rows are released and
                            the ring must wrap. The held_tail phases follow:
                            each producer in turn fills the ring with rows of
                            one page that its fetch unit holds, and releases
                            them oldest first. After each release the
                            producer must write a new row and wait again at
                            the next held row, whose first and last segments
                            must still read back. Then, after a core reset,
                            the tail_livelock phase: producer 0 fills the ring
                            with rows of one page that fetch unit 0 acquires
                            and releases, fetch unit 1 acquires, reads and
                            releases the tail row in a loop, and producer 2
                            must write a row of two pages. Then all four
                            producers stream rows of 8 to 12 segments a tile
                            while every fetch unit holds the row finished last
                            for about 100 cycles. No producer may wait for a
                            page for more than 2,000 cycles. Then, after a
                            core reset, the stale_match phase: producer 0
                            fills the ring with rows of one page again, fetch
                            unit 1 holds the tail row, and fetch unit 2, with
                            rspN_ready low, sends eight acquires of absent
                            tags and one of the tail row, which waits for an
                            answer place. Fetch unit 1 releases the row and
                            producer 3 writes three rows of one page, which
                            evict it and take its slot. When fetch unit 2
                            takes its answers 600 cycles after it stopped,
                            the acquire of the tail row must miss.
+test=cancel +seed=6        Producers 0 and 1 stop at tiles 4 and 9 of long
                            rows while producer 2, with rows of two pages, and
                            producer 3, with rows of one page, wrap the ring.
                            The model must see both rows overrun, ROW_CANCEL
                            must read 1, the rest of each row must be
                            accepted, their tags must never hit, and later
                            rows of producers 0 and 1 must read back. The
                            round then runs again with producers 2 and 3
                            paused. Ends with a write-one-to-clear of
                            ROW_CANCEL. Then, after a core reset, the
                            newest_row phase: a row that producer 1 writes
                            after its paused row was cancelled, and rows that
                            producer 0 writes after idling for 850 and 1,000
                            cycles while producers 1 and 2 stream long rows,
                            must each hit within 1,500 cycles of their last
                            beat and read back whole.
+test=seal_race +seed=7     First, the first rows of producers 1 to 3, each
                            with its last beat held behind reads of bank 3 as
                            in the conflict run; a hit while the beat waits
                            must already read it back. Then ports 1 to 3 read
                            the long tiles of held rows without pause, and
                            port 0 polls eight new rows, of producers 3, 0, 1
                            and 2 in turn, from their first beat, and reads
                            all 32 tiles, the last first, as soon as each
                            hits. The aligned_ends phase follows: sixteen
                            rounds of one row per producer, started a cycle
                            apart with one segment fewer each, so that the
                            four rows end in the same cycle, and every row
                            must seal and read back.
+test=ecc +seed=8           INJECT 1 and 2 on each bank through CONTROL,
                            with the injected segment at the start, middle and
                            end of a tile. Checks INJECT clearing, rspN_error,
                            ECC_CORR, ECC_UNCORR and write-one-to-clear. Then
                            clears ECC_CORR while four ports read a corrected
                            segment, and moves one read across a clear.
+test=registers +seed=9     Every register and its address aliases, reserved
                            bits, ten unmapped addresses with writes that must
                            change nothing, back-to-back accesses, then the
                            registers again under traffic.
+test=core_reset +seed=10   A core reset in mid-traffic with APB accesses to
                            STATUS and CONTROL during it (PSLVERR, PRDATA 0,
                            no effect), ID and SCRATCH still working,
                            transfers offered around the falling edge and held,
                            and transfers offered in the first cycle after the
                            release. The cache must be empty and STATUS and
                            CONTROL 0 afterwards. A short reset follows, then
                            three pulses of rst_n of the shortest allowed
                            width, three clk cycles, each at a different
                            phase and under traffic, and a reset in test mode
                            taken while
                            every rspN_ready is low and every port has more
                            requests waiting than its response path holds.
+test=apb_held_reset        First, from a random power-up of every flip-flop
+seed=11                    (Verilator's random reset, seed 10), apb_rst_n
+verilator+rand+reset+2     stays low and apb_clk still while rst_n is low for
+verilator+seed+10          7 clk cycles. Producer 0 writes a row of 195
                            segments and fetch unit 3 reads tiles 0 and 1: no
                            segment may carry an error, and once apb_clk runs
                            and the APB reset has ended, STATUS and CONTROL
                            must read 0. Then the apb_reset phases: APB resets
                            during a STATUS read, a SCRATCH write
                            and a CONTROL write while core traffic runs. A
                            read started in the first apb_clk cycle after each
                            reset must complete with the right data. SCRATCH
                            returns to 0, CONTROL keeps its value, and core
                            traffic continues.
=========================== ===================================================

Figures
-------

The workload prints three figures.

========================== ===================================================
Figure                     Meaning
========================== ===================================================
segments_per_cycle         Beats accepted on the write ports plus segments
                           handed out on the response ports, per clk cycle,
                           over 3,000 cycles of sustained traffic. The goal
                           of 3.95 is held by the sign-off goal on this
                           figure; the run only notes a shortfall, so that
                           the mutant and coverage runs are not stopped by
                           it.
read_latency_cycles        The largest number of cycles from a read's request
                           transfer to the transfer of its first segment, over
                           24 uncontended reads. The run fails above 10, and
                           also when an uncontended acquire or release answer
                           takes more than 10.
cycles                     Length of the workload run in clk cycles.
========================== ===================================================

Results on the RTL
------------------

With WQ_DEPTH 1, all eleven runs take about 5.5 s of simulation together on
the build machine (sign-off bench check at commit 7a38b08, 15 of 15 items
passed).

=========================== ======= =============================================
Run                         Result  Notes
=========================== ======= =============================================
+test=workload +seed=1      pass    segments_per_cycle 3.817 (goal 3.95 missed),
                                    read_latency_cycles 10, every answer right
+test=mixed +seed=2         pass    slot reuse seen twice, once with the
                                    acquire and read queued behind held answers
+test=conflict +seed=3      pass    768 aligned beats in 199 cycles; write_rate
                                    phase 0.998 segments a cycle for producer 0
                                    alone and 3.979 for all four
+test=requests +seed=4      pass
+test=ring_full +seed=5     pass    held_tail and tail_livelock phases, no
                                    producer waited more than 2,000 cycles
+test=cancel +seed=6        pass    newest_row phase, the three new rows hit
                                    after 36, 20 and 18 polls
+test=seal_race +seed=7     pass    aligned_ends phase, 16 rounds of four rows
                                    that ended together and sealed
+test=ecc +seed=8           pass
+test=registers +seed=9     pass
+test=core_reset +seed=10   pass
+test=apb_held_reset ...    pass
=========================== ======= =============================================

On the RTL of commit 0038261, before the mends of the faults found at the
ports, the conflict, ring_full, cancel, seal_race and apb_held_reset runs fail
in their new phases alone, for example "producer 0 writing alone took 0.800
segments a cycle" and "producer 2 waited 2001 cycles for a page while fetch
unit 1 kept acquiring, reading and releasing the tail row" (run record
rrc_port_faults). The bank's and the directory's lists run the top bench
with +test=apb_reset +seed=11, which is the apb_held_reset run without its
first phase and its random power-up.

The throughput shortfall comes from writes that wait behind reads. A producer
whose next beat is for a bank busy with reads stops, and its queues for the
other banks run dry. On the mended RTL the workload gave 3.919 at WQ_DEPTH 2,
3.928 at 3 and 3.972 at 4, in copies of the tree with only WQ_DEPTH changed.

Benches of the partitions
-------------------------

The bank and directory benches run as [[extra_bench]] entries of their levels'
sign-off configurations, beside the top bench with its instance dut.u_bank0 or
dut.u_directory. The bench check of a partition runs only the top bench, so
the partition benches run in the mutants check, where every run must also
pass with no mutant on. They read WQ_DEPTH from rrc_pkg and pass at any value
from 1 to 4. The directory bench draws its choices from the simulator's seed,
and its runs are checked over several seeds.

Where a directory bench run checks exact timing, a read's first segment is
expected 6 edges after its request enters the queue, or one cycle after the
port's previous answer. A read with a reference that needs the header SRAM
takes one cycle more, unless it read the SRAM while the request ahead of it
still held stage 3. The bench follows each port's half header buffer in
request order to know which reads need the SRAM. Run against the RTL from
before the header entry register, the basic and contention runs fail on
this check.

The directory bench follows the ring's rules from what it sees at the
ports. While a producer waits, no page is free, so the tail is the head page,
which the bench tracks. A sealed row on that page may be marked for eviction
from the edge that shows the wait, and must be marked one edge later if no
grant, revoke or drain came between. An acquire of the row may miss from the
first of those edges and must miss from the second, and a row may be evicted
only after its mark. A spare left unused while more than 8 later pages are
granted must be revoked within 24 cycles, every revoke must take a stale
spare (lowest producer first) or the spare on the tail page, a returned page
may not be granted again within 3 edges of its revoke_ack, and no producer
may wait for a page for more than 2,000 cycles. The bench's write-port units
give a revoked spare back and ask again only when a beat needs a page. Two
checks have no stimulus that reaches them: a tail revoke, since a spare is
taken back 9 pages behind the head long before it can reach the tail, and
the lowest-producer order, which needs two spares stale at one decision.

The cancel run cancels a slow row of each producer in turn while the other
three wrap the ring. The first spare is left to go stale and come back, and
the page_link of a later page, on a young spare, races the cancel. The last
row is written alone and must not be cancelled, and the cancel_drained delay
alternates between odd and even. The ring run opens a row one or two cycles
after the grant that makes producer 3's spare stale, and must see both a
kept and a returned revoke. Port 2 holds every sealed row until 8 cycles
after its mark, and the acquire after the mark must miss and the page must
come back within 8 edges of the release. The ring run also keeps a half header in the buffer of every port. After the ring
gives the first row's slot to a new row, port 0 reads once its acquire has
answered, and ports 1 and 2 read right behind their acquires (port 2 in the
second row's slot). Port 3 first uses up its response credits, so that its
acquire waits in stage 3, and its read of the slot reaches the head of the
queue only while the acquire waits. No port may use the old half. When the
slot is reused once more, ports 0 and 3 swap their parts.

The basic run ends with every producer stopped mid-row while it holds its
last tile's fields, once at tile 15 and once at tile 31 of a row that has
just been followed by the next, while each port reads from the two header
halves in turn with exact timing. The lap run, four passes with a reset
between them, polls every row's seal through the first lap of the ring,
has each producer take page 57 before the last 7 rows of the first lap and
open its row as the head wraps, so that page 57 links into the next lap; all 32 tiles are read back with their addresses checked. Idle
producer fields are driven with noise from the bench's own generator.

The contention run ends with every pair of ports on every bank, after each
port in turn has used that bank alone. Both reads of a pair take their entry
from the ports' half header buffers, so both want the bank in the same cycle.
The port that follows the last user in round-robin order must be answered in
the uncontended time, and the other exactly one cycle later. The idle run lets
a producer stop asking for pages after a row of one page, so that the
directory still holds that page as the producer's last. Producers 2 and 0
stop on pages 35 and 46, and after a reset producers 1 and 3 stop on pages 9
and 60, while the other two wrap the ring twice. Each stopped page must go to
a row of another producer, that row must be evicted in turn, and the run fails
when no page is granted for 2,000 cycles. The rows that wrap the ring have two
pages. With rows of one page, every new row took the slot that the evicted row
in its page had just freed, which hid a page that recorded the wrong slot.

Coverage
--------

Line and branch coverage of each level's benches, from signoff run CONFIG
--only coverage on the RTL of commit fb32a1d (WQ_DEPTH 1):

============== ========== ================ ==================================
Level          Lines      Branches         Branches not taken
============== ========== ================ ==================================
rrc_bank       100%       96.2% (50 of 52) both else arms of the queue
                                           pointers' wrap
rrc_directory  100%       100% (213 of     none
                          213)
rrc_top        100%       99.2% (396 of    the queue pointers' wrap, and the
                          399)             APB bridge's hold in RESPOND
============== ========== ================ ==================================

The three branches that no run takes cannot be reached by a legal stimulus,
so they have no test. At WQ_DEPTH 1 a queue pointer has one value, so its
wrap test is always true and the increment arm is never taken. The APB
bridge enters RESPOND from the setup phase of a transfer, so the next cycle
is always that transfer's access phase, and the arm that holds RESPOND
through a setup phase is taken only by a master that breaks the APB
sequence.

Mutants
-------

Mutant runs of each level (signoff run CONFIG --only mutants), WQ_DEPTH 1,
with the benches as described here:

============== =============== =============== ==============================
Level          30 drawn        20 in control   By the design's bench alone,
               (need 26)       (need 14)       which binds at a release
============== =============== =============== ==============================
rrc_top        28 caught       17 caught       the same (no extra bench)
rrc_bank       27 caught       20 caught       24 of 30, 18 of 20
rrc_directory  30 caught       19 caught       25 of 30, 15 of 20
============== =============== =============== ==============================

At a release only the bench of designs/LEVEL.json counts. For both partitions
that is the top bench at the partition's instance, and a partition's own bench
counts only outside a release. Both partitions therefore stay below the
release bar of 26 drawn mutants (24 and 25 of 30) whatever their own benches
catch. The rows come from the CI run at commit 312ffcf (signoff run CONFIG
--only lock,design,bench,mutants,coverage for each level).

The directory bench alone used to miss one mutant of the drawn set and four of
the control set, and three of them are now caught. With bit 1 of
q - pointer[b] inverted in bank 3's round robin, ports 0 and 1 each yield to
the other while the pointer is 2 or 3, so neither read is ever issued, and the
pairs of the contention run hang. Two page-owner mutants of the ring (page 46
of producer 0 inverted, page 35 of producer 2 stuck at 1) load the page's
owner from the producer's last spare page number in cycles with no row_open
or page_link of that producer. Once a stopped producer's last page goes to
another producer's row, the page records the stopped producer's slot, and the
tail stops there for good, which the idle run catches. The two that
survive, and why no port test catches them:

* rrc_directory_headers, read_now[1] stuck at 1 as the enable of the
  high-half SRAM's read pointer: the pointer also moves in cycles without a
  read, which changes only the order in which that SRAM serves ports that wait
  for it. A lone read still goes in the next free cycle. The interface leaves
  that order free and gives no latency bound under contention.
* rrc_directory_slots, low_hit of slot 43 inverted in its written_low flag:
  the flag is set in the cycle after the row opens instead of at the low-half
  write. That write goes ahead of reads and waits behind at most three other
  producers, so it ends within four cycles of tile 15, and tile 31 closes the
  row at least 16 cycles after tile 15. The flag is always set before the seal
  looks at it, so with tiles sent in order no answer changes.

An earlier draw also left rrc_directory_port of port 3 with increment stuck
at 0 where an acquire clears the half header buffer, and the present draw
does not contain it. Port 3 then keeps the old half after its acquire hits.
Port 3 reads after its acquire has answered only in the second reuse of the
ring run's slot, and there the new row has the same page and tile lengths
as the row before it, so the old half equals the new one. The same fault in
port 0 is caught in the first reuse. A test for port 3 needs a row of
another layout in that slot, which the ring run does not yet arrange.

A read that waits behind an acquire that has no response credit was not
covered before. With the port's look-up ahead forced to report no pending
acquire in cycles without a pop, all eight runs of the earlier bench still
passed, and the ring run now fails it on port 3's stale segment address.

Two mutants that survived earlier draws are now caught. The
header read pointer mutant of the directory (bit 1 of the high-half SRAM's
pointer held at 1 in one step of the round robin) sometimes points the SRAM at
a port that has no read waiting, which wastes a cycle. The conflict run times
single uncontended reads after every pair of last and next reading port and
fails a read that takes 11 cycles instead of 10. The idle flag of slot 1 held
high in the reference counts lets the tail evict a row that a core still
holds. The tail stops at the first held row, so the ring_full run holds only
the ring's second row (slot 1), and reading it back with the ring full gives
another row's data. The top's row comes from signoff run -j 4 --only mutants
(549 s) on the bench that checks apb_prdata in every apb_clk cycle. The
three survivors of its drawn set, and why no port test catches them:

* rrc_secded_decoder in bank 2, the column of data bit 0 of word 0 changed
  from 7 to 6: only an error in that data bit (syndrome 7, then flagged as
  uncorrectable) or a double error with syndrome 6 shows it, and CONTROL
  injects only check bits 0 and 1 of word 0 (syndrome 1 or 3). Errors written
  into the SRAM models through bind taps catch it, but the sign-off's design
  check rejects a bench that reaches inside the design, so the bench has no
  such backdoor.
* rrc_top, rst_n stuck at 1 in the test-mode reset of request port 0
  (rtl/top/rrc_top.sv, line 323): the core_reset run's reset in test mode
  came while request port 0 still had free queue entries, so the unit that
  missed the reset kept them and req0_ready rose as usual.
* rrc_write_port of producer 2, the parity test of a cancel of the closing
  row inverted: cancel_drained then comes as soon as the cancel arrives, a few
  cycles before the row's last beats are written. The directory frees the
  pages early, but a new row in them writes the same addresses only after
  the bank's round robin has written the old beats, so no answer changes.

The core_reset run now catches the test-mode reset mutant. Before its reset
in test mode every rspN_ready is held low and each port is given 16 op-3
requests, so every response port holds an answer and every request queue
is full when rst_n falls. A request port unit that misses the reset then
never raises its ready again, and a response port unit that misses it (line
396) hands out an answer that the reset should have discarded. The same
fault in write port 0 (line 268) fails the run as well, because wr0_ready
later stays low for good.

Earlier draws also left rrc_apb_bridge with respond stuck at 1, and
rrc_top with partitions_alive stuck at 1. The first is now caught (see
below). The second remains uncaught, because every level synchronizes
rst_n through the same three stages, so in simulation they leave reset on
the same edge.

The bank's three survivors are decoder mutants in words 1 to 3, which
need an error that CONTROL cannot inject (signoff run --only mutants on the
bank with the free-entry clock gates of its queues, 75 s).

Two control mutants of port 0's half header look-up survived the top bench
until the mixed run's second slot reuse was queued: held_valid inverted, and
the buffer clear by an acquire stuck off. Both let port 0 take the old half
after its acquire has emptied the buffer, but only for a read that is looked
up while it waits behind another request. A read that enters an empty queue
is looked up from the buffer registers instead, and a read right behind the
acquire still reads the header macro. The mixed run now makes that wait with
rsp0 held not ready, and both mutants return the old row's segments there.

A top sign-off run on the RTL with the header entry register also reported
rrc_apb_bridge, core_done stuck at 1 (rtl/top/rrc_apb_bridge.sv, line 98),
as a survivor. It is the same fault as respond stuck at 1, because the stuck
term makes respond constant and the read data register is then loaded in
every apb_clk cycle. Each access still ends with the right PRDATA and
PSLVERR, so only the cycles around the answer change: between accesses
PRDATA follows the decode of whatever address rests on the bus (the ID value
at address 0), and in the wait cycles of a STATUS or CONTROL access it reads
0. The interface now states that apb_prdata changes only on the edge that
raises apb_pready, and the bench checks that on every falling apb_clk edge
outside an APB reset. On a copy of the RTL with the mutation applied by
hand, all 11 runs fail this check at the first bus rest after reset, and all
11 pass on the unchanged RTL.

The top's five survivors of the control set in the same run are the slot
table's stored bit of slot 16 held at 0 in its update (the stored report
always comes after both header halves), the write port's closing_valid
inverted in its hold term (row_stored moves by one cycle at most), page 16's
attach condition with the link of page 3 inverted, the cancel decision with
the last-tile hold removed (the row is then cancelled as it ends, which the
interface allows), and the write port's header tile loaded on every send
rather than at a tile's end (the directory reads it only with hdr_valid).
Why no run catches the page attach mutant has not been worked out.

What the bench does not check
-----------------------------

* Unknown values. Verilator is a two-state simulator, so the checks for
  unknown values cannot fire in it. They would in a four-state simulator.
* A write-one-to-clear of STATUS in exactly the cycle of a new event. The
  clear crosses from apb_clk and cannot be aligned from the ports. The bench
  checks that the bit is set after a clear made while reads set it in nearly
  every cycle, and that a single read before or after a clear gives the right
  value. Reads that overlap the clear may give either value.
* The time at which a row is sealed, which the interface does not bound. A
  row that misses until the end of the traffic is checked only by the final
  poll.
* Which slot a row gets, and which pages. The bounds above hold for a
  producer that keeps at most two spare pages.
* CONTROL with INJECT 3 under traffic, because the interface does not say
  whether a write of that bank clears it.
* Address bits above bit 11 of apb_paddr, which the bench drives 12 bits
  wide.
* The order in which one header SRAM serves the reads of several ports,
  which the interface does not state.
* A latency bound under contention, which the interface does not give. The
  conflict run checks only that every reading port has answers within 600
  cycles while the others keep its header SRAM busy.
* Errors outside check bits 0 and 1 of word 0, which CONTROL cannot inject.
  The decoder's other columns and words are reached only by the bank bench's
  clean data.
