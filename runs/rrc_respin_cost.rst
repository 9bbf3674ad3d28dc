Respin bench and the cost of the write_due change
=================================================

The RTL of the metal-only respin (arbiter_write_due.patch and
ring_full.patch) was run through the top bench, the bank's own bench and
the mutant check, with directed runs for both changes. The bench and
document changes are patches too (bench_figures.patch, bench_respin.patch
and doc_respin.patch in eco/), so rtl/, tb/, tests/ and doc/ stay as they
are. ``eco/respin_bench.mk`` copies the repository into
``build/respin-bench``, patches the copies and writes the sign-off
configurations for them (``eco/respin_bench.py``). It is not included by
the Makefile yet, so every target below was run as
``make -f Makefile -f eco/respin_bench.mk TARGET``. All figures come from
RTL simulation in Verilator on the commit that adds this record. The
target respin-bench-all ran every target below, one after another, in
20 min 54 s and ended with exit status 0.

========================= =====================================================
Copy                      Contents
========================= =====================================================
src                       both RTL patches, the three bench and document
                          patches
base                      unpatched RTL, bench_figures.patch alone
onbase                    unpatched RTL with the respin bench and documents
========================= =====================================================

Directed runs
-------------

The write_wait run (+test=write_wait +seed=12, the top bench's twelfth
run) checks the write change in every slice. Ports 1 to 3 read only the
tiles of one bank and take every answer at once, so each read slot that a
write takes shows as an edge without a segment on those ports. For each
bank the reads alone must fill 100 cycles. Each of one producer's 8 beats
for the bank must then take exactly one slot at the same distance from its
transfer, and with all four producers writing, so that a write always
waits, each write must come exactly three reads after the one before. The
rows are read back whole, and the reference model checks every segment in
each port's request order::

    [edge 467] bank 0: each of producer 0's 8 beats took one read slot, 10 edges after its transfer
    [edge 647] bank 0: four producers, 32 writes, 24 of them three reads after the write before
    [edge 2564] bank 3: each of producer 3's 8 beats took one read slot, 10 edges after its transfer
    [edge 2744] bank 3: four producers, 32 writes, 24 of them three reads after the write before
    [edge 3079] rows written 21, sealed 17, evicted 0, cancelled 0, beats 672, segments checked 2247, answers 2286

The bank's own bench has a due run that plays the directory: it reads in
every cycle but the one driven a cycle after write_due was seen. A beat on
an idle bank is credited 3 cycles after it is driven and the same beat
behind reads 6 cycles after, in each queue and at four phases of the
reads. With every queue full, the writes come exactly 4 cycles apart. The
bench's cycle model now also predicts write_due, which rises for one cycle
after the first cycle of each hold by a read.

The ring_full run checks STATUS.RING_FULL: 0 before the ring fills, 1 with
PAGE_WAIT while every producer waits, still 1 after a write of one made
while every producer waited through it, still 1 once no producer waits and
after writes of 0 and of ones to every other bit, and 0 after a write of
one to bit 4::

    [edge 1743] RING_FULL set while the producers wait, and kept through a clear during the wait
    [edge 7055] RING_FULL kept after the wait and through writes of 0, cleared by a write of one

The other runs mask bit 4 under traffic, and at the end of a run the model
requires it to be 0 while fewer pages were opened than can fill the ring.

Bench and mutants
-----------------

``make respin-bench`` (top bench on the respun RTL, then the bank bench)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 47 s
    figures: bench_segments_per_cycle=3.737 ... bench_read_latency_cycles=10 bench_cycles=5136
    rrc_bank_tb basic: pass
    rrc_bank_tb random: pass
    rrc_bank_tb ecc: pass
    rrc_bank_tb reset: pass
    rrc_bank_tb due: pass

``make respin-bench-mutants`` (8 min 35 s with 4 cores)::

    PASS  mutants      2 of 2 items passed, 446 s       (rrc_top)
    PASS  mutants      2 of 2 items passed, 64 s        (rrc_bank)

================= ============= ============= ==========================================
Level             30 drawn      20 in control Survivors
================= ============= ============= ==========================================
rrc_top           28 caught     14 caught     the two drawn and five control survivors
                                              of the base (verification document), and
                                              slot 3's stored flag stuck at 1
rrc_bank          27 caught     20 caught     three SEC-DED decoder mutants of words 1
                                              to 3, as in the base
================= ============= ============= ==========================================

The first top run left 13 of 20 control mutants caught. Two that the base
bench catches survived on the respun RTL, because a last beat held behind
reads is now written within a few cycles, so the windows that showed them
close before any port sees them:

* g_write[2].u_write_port.closing_parity stuck at 1 holds the first beat of
  every other row until the row before is stored. The conflict run allowed
  that beat 12 cycles, which the respin's short hold fits in. It now allows
  4, because the beat goes to bank 0, which no read holds there, and every
  such beat took 2 cycles in the base and the respin. The mutant is caught
  in the conflict run.
* u_slots.stored_hit[3] stuck at 1 seals slot 3's row once both header
  halves are written, without waiting for its beats. With four queued
  writes a bank's last beat can still lag the header write by about 16
  cycles, but an acquire's answer and the read behind it take about 20,
  so a stale read needs a read sent on the guess that the row sits in slot
  3. No run does that, and the mutant survives.

Only one of the 100 drawn mutants lies in the changed logic (the bank's
write_waited reset stuck at 1, caught by write_wait), and one more in the
directory's use of write_due, which the base never raises (its gate for
bank 2 inverted, caught by requests). The changes were therefore also
checked with faults made by hand.

``make respin-bench-coverage`` gives the respun top 100% of lines (978)
and 99.2% of branches (396 of 399), and the bank 100% of lines (123) and
96.2% of branches (50 of 52). The branches not taken are those of the
base, the queue pointers' wrap and the APB bridge's hold in RESPOND
(verification document, Coverage).

Bad inputs
----------

``make respin-bench-base`` runs the respin bench on the unpatched RTL. It
fails in the two directed runs and passes the other 14 items, and the
bank's due run fails on the unpatched bank::

    run/test=ring_full,seed=5: fail: BENCH FAIL edge 1701: STATUS with the ring full: register 0x010 reads 0x00000008, expected 0x00000018 under mask 0xfffffff8
    run/test=write_wait,seed=12: fail: BENCH FAIL edge 1849: producer 0: row not accepted within 1500 cycles while ports 1 to 3 read bank 0 (4 beats taken)
    rrc_bank_tb due: BENCH FAIL: write_due is 0, expected 1 (cycle 64, 60000)

``make respin-bench-faults`` (7 min 19 s) applies each patch of
tests/cases to the respun copy. A fault must fail exactly the runs that
its header names, and all nine did:

================= ============================================== ============================
Fault             Change                                         Failed
================= ============================================== ============================
due_every         write_due in every cycle of a hold             write_wait (24 slots for 8
                                                                 beats), bank due
due_late          write_due from the second cycle of a hold      write_wait (16 slots for 8
                                                                 beats), bank due
due_delayed       write_due one register later                   write_wait (4 reads between
                                                                 writes), bank due
full_live         RING_FULL not kept                             ring_full
full_clear_any    any STATUS write clears RING_FULL              ring_full (after writing 0)
full_clear_bit3   RING_FULL clears on bit 3                      ring_full
full_read_live    bit 4 reads the live wait                      ring_full
full_bridge_bit   bridge passes PWDATA bit 3 as bit 4            ring_full
full_clear_wins   a clear wins over a wait in its cycle          none (listed miss)
================= ============================================== ============================

The last fault is a miss. A wait that goes on past the clear sets the bit
again in the next cycle, and the ports cannot end a wait in exactly the
cycle of a clear, which crosses from apb_clk. The bench checks only that a
clear during a continuing wait leaves the bit set.

Cost of change 1
----------------

``make respin-cost`` runs the same bench (bench_figures.patch) on the base
and on the respun RTL, with the workload run (seeds 1 to 4) and a run with
contended reads (+test=contended, seeds 12 to 15), through
``signoff run -j 4 CONFIG --only design,bench``. The contended run is the
workload with every fetch unit reading held rows whenever it has fewer than
8 requests outstanding. Both runs measure 3,000 cycles of steady traffic.
Read latency runs from the request transfer to the transfer of the first
segment, over the reads whose first segment came in that window, so it
includes the wait behind the same port's earlier requests. The base keeps
strict read priority. All 12 items passed in both runs.

=============== ===================== ====== ====== ============ ============
Run             Figure                Base   Respin Base, all    Respin, all
                                                    seeds        seeds
=============== ===================== ====== ====== ============ ============
workload        moves a cycle         3.578  3.737  3.559-3.615  3.716-3.757
workload        beats a cycle         2.086  2.140  1.977-2.111  2.14-2.191
workload        segments a cycle      1.492  1.597  1.448-1.628  1.525-1.613
workload        read latency, mean    17.52  25.28  17.44-19.52  24.38-28.58
workload        read latency, worst   52     91     52-60        88-100
contended reads moves a cycle         3.734  3.812  3.675-3.734  3.759-3.812
contended reads beats a cycle         1.450  1.963  1.362-1.45   1.792-1.963
contended reads segments a cycle      2.283  1.849  2.283-2.313  1.849-1.967
contended reads read latency, mean    23.95  36.57  20.57-23.95  29.23-36.57
contended reads read latency, worst   65     111    64-66        100-115
=============== ===================== ====== ====== ============ ============

The first two columns are seeds 1 and 12, and latencies are in clk
cycles. Lines of the tool::

    PASS  bench        12 of 12 items passed, 36 s
    figures: bench_segments_per_cycle=3.578 ... bench_contended_latency_mean=17.52 bench_contended_latency_worst=52 ...
    PASS  bench        12 of 12 items passed, 39 s
    figures: bench_segments_per_cycle=3.737 ... bench_contended_latency_mean=25.28 bench_contended_latency_worst=91 ...

Writes no longer starve behind reads, so the producers move more beats
and the total rises (workload 3.578 to 3.737, still short of the 3.95
goal). The reads pay for it. In the workload their mean latency rises by
44% (7.8 cycles) and the worst by 39 cycles. With contended reads a bank
that always has a write waiting gives it one cycle in four, so the reads
move 19% fewer segments, their mean latency rises by 53% (12.6 cycles) and
the worst from 65 to 111 cycles. Uncontended reads keep 10 cycles
(read_latency_cycles in the workload).

Not checked
-----------

* Slot 3's stored-flag mutant and the clear-against-wait fault above.
* Gate-level simulation of the respun RTL, and its timing.
* The results tables of the verification document in the patched copy
  still give the base's runs.
* The interface document gives 2 entries for each producer's bank queue,
  where WQ_DEPTH is 1. The patch leaves that sentence as it is.
