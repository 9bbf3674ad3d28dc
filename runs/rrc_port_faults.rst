Faults found at the ports, and the relayout that follows
========================================================

Driving rrc_top through its ports against the interface document found
four faults of the RTL and one of the constraints. They are in the base
RTL, so the respin carries them too. Each RTL fault now has a phase in a
run of the top bench that fails on the RTL before the mend (commit
0038261) and passes after it: write_rate in the conflict run,
tail_livelock in the ring_full run, newest_row in the cancel run, and the
held APB reset at the start of the apb_held_reset run. The bench may have
twelve runs at most, and the respin's bench adds one, so the phases joined
existing runs. Every level is laid out again on the mended RTL.

Tail row livelock
-----------------

A fetch unit that acquires, reads and releases the ring's tail row in a
loop kept the row alive for good, although it released every reference
at once. The eviction needed the counts to be zero at the edge before, no
count raised at the last edge and no acquire of the slot in stage 3, and
an acquire that reached stage 3 within about three cycles of the release
always blocked it. Four fetch units that each held the row finished last
for about 100 cycles starved a producer the same way. The mend marks a
sealed row at the tail for eviction when a producer waits for a page.
Acquires of a marked slot miss from the next cycle, and the eviction
waits for the mark and for counts that were zero in the cycle before
(commit 1fa572c). The interface's rules for fetch units now forbid
waiting for any producer's progress, since a unit that holds the tail row
and waits for another core's row deadlocks the ring just as well. The
ring_full run's tail_livelock phase gave, before the mend::

    BENCH FAIL edge 5115: producer 2 waited 2001 cycles for a page while fetch unit 1 kept acquiring, reading and releasing the tail row 0x0d08 (STATUS 0x00000008, 33 beats of its row taken)
    edge 9760: producer 2 waited 2001 cycles to write while all four fetch units kept reading the row finished last (STATUS 0x00000008)

and after it::

    no producer waited more than 2000 cycles in 9000 cycles of reads of the newest row

Newest row on a stale spare
---------------------------

The page that a producer takes ahead of need kept the ring position of
its grant. A row opened on it long after, by a producer that had stopped
mid-row or been idle, started next to the tail and was cancelled or
evicted before about 60 older rows with no reference. A spare more than 8
pages behind the head is now revoked and becomes a dead page, freed when
the tail reaches it, and the write port asks for its next page only when
a beat needs one (commit 1fa572c). The cancel run's newest_row phase gave,
before the mend::

    BENCH FAIL edge 5009: producer 1's row 0x0e3d after its cancelled row missed 161 polls up to 1500 cycles after its last beat, while the model saw 59 older sealed rows with no reference still held

with the same miss after 850 and 1,000 idle cycles of producer 0, and
after it each polled row hit and read back whole.

Write rate at WQ_DEPTH 1
------------------------

The credit of a bank queue came back a cycle after the SRAM write, so the
loop from a beat to its credit took five cycles against the four banks of
the rotation. The bank now loads its credit register a cycle ahead from
the beat that the next cycle writes, since only a read taken into the
read command register can hold that beat back, and the credit still means
that the beat is in the SRAMs by the end of its cycle (commit d46ca7b).
The conflict run's write_rate phase:

===================================== ============ ===========
No reads, rows of 12-segment tiles    0038261      d46ca7b
===================================== ============ ===========
producer 0 alone, segments a cycle    0.800        0.998
four producers, segments a cycle      3.217        3.979
===================================== ============ ===========

The workload run with reads went from 3.578 to 3.817 segments a cycle. At
WQ_DEPTH 2, 3 and 4 it gives 3.919, 3.928 and 3.972 on the mended RTL, in
copies of the tree with only WQ_DEPTH changed. What remains below 3.95 at
depth 1 is the stall of a producer whose bank queue is full while reads
hold that bank (signoff/pending).

Register write with apb_clk stopped
-----------------------------------

The APB bridge's request and command registers reset synchronously on
apb_clk, so with apb_clk stopped and apb_rst_n low they keep their
power-up state, and the core-clock registers took the request. The
register block now synchronizes apb_rst_n into clk and takes a request
only while it is high (commit 317db48). The apb_held_reset run starts from a
random power-up (Verilator's random reset, seed 10, which powers the
bridge up with a pending CONTROL write) and holds apb_clk still. Before
the mend::

    BENCH FAIL edge 297: port 3 read slot 0 tile 0 (request at edge 285) answer 2: got segment slot 0 last 0 error 1 data right, expected segment 2 of row 1 (tag 0x1000, producer 0) slot 0 last 0 error 0

and CONTROL then read 0x8 and STATUS 0x2. After it the run passes.

scan_en in sign-off
-------------------

func, capture and shift all held scan_en constant, so no sign-off mode
timed its tree between the last shift edge and the capture edge. The
capture constraints of every level now leave it free, with the 600 ps
input budget of the partitions' other ports and the 2 ns of the top's
test-mode inputs on both clocks (commit d780925). The partitions' timing
views are written in func mode, where scan_en is constant, so the top's
sign-off times scan_en to its own flops only, and its arrival at the
partitions' pins is not compared with their 600 ps budget.

Protocol models
---------------

Both Murphi models follow the new ring rules (commits 3c9de8f and
3b72abb). The pipeline model marks the tail row and evicts it as the RTL
does, and counts the cycles in which the waiting writer finds the tail
row unreferenced and still does not get it. On a copy with the old rule
(no mark, an acquire in stage 2 blocks the eviction) it stopped with::

    Assertion failed: no_mark.m:863.5-79: writer starved with the tail row unreferenced

after 45,971 states. The message model takes back unused spares at any
time and frees them as dead pages at the tail. A copy that freed a
returned spare at once failed its ring-gap invariant after 161 states.
One make model run with 4 threads then gave no error in either model
(doc/protocol_models.rst, Results).

Benches, mutants and coverage
-----------------------------

The top bench's four new phases, and the phases that the mutant runs
asked for (held_tail in the ring_full run, a second paused pair in the
cancel run, aligned_ends in the seal_race run), bring the top's control
mutants from 13 of 20 to 17 of 20 (signoff run signoff/rrc_top.toml --only
mutants,coverage), 28 of 30 drawn, with lines at 100% and branches at
99.5%. The directory bench models the eviction mark, the stale revokes and
the dead returned pages. With it the directory's mutant run catches 30 of
30 and 19 of 20. In that run, made before the top bench's new phases, the
top bench alone caught 23 of 30 and 14 of 20, below the release bar of 26
of 30. The bank bench's cycle model
raises the credit a cycle earlier, and the bank's mutant check passes.

The cell counts at synthesis moved with the RTL (make bank-synth,
directory-synth and top-synth at 91029c2, the SRAMs and partitions left
out):

============================ ============ ============
Level                        fb32a1d      91029c2
============================ ============ ============
rrc_bank, one slice          7,526        7,532
rrc_directory                47,885       47,926
rrc_top, own logic           33,361       33,391
total                        111,350      111,445
============================ ============ ============

The bank on the mended RTL
--------------------------

make bank-final and a full sign-off run at 91029c2 first gave SIGNOFF FAIL
on one port register and on the recorded figures::

    fail port_skew/func/SS/clk: 0.049819 ns (at most 0.04715), read_addr[7]$_DFF_P_/CLK at 0.4039, mean 0.3541; 1 of 1352 port registers over

The ECO round's extractions showed where it came from::

    balance: routed, slow, port registers 1352, worst offset +84.5 ps, 15 beyond 47.15 ps
    balance: after clock round 1, slow, port registers 1352, worst offset +52.6 ps, 8 beyond 47.15 ps
    balance: after clock round 2, slow, port registers 1352, worst offset +49.8 ps, 1 beyond 47.15 ps

The second clock round had moved the H-tree buffer clkbuf_4_8__f_clk_regs,
which by then drove read_addr[7] alone, one buffer nearer the root. A
third round of the same moves took it above clkbuf_1_1_0_clk_regs with five
leaves of its neighbourhood, and the result was worse, because each move
loads the upper net::

    balance: after clock round 3, slow, port registers 1352, worst offset +50.4 ps, 2 beyond 47.15 ps

That run was stopped. The third round now moves only a port register that
is late and alone on a tree buffer, onto the nearest leaf of the same gate
within 20 um whose registers lie at most 35 ps after the mean, and takes
out the buffer that then drives nothing (commit 91029c2). The ECO round was
run again from the second clock round with the recipe's commands::

    balance: read_addr\[7\]$_DFF_P_ moved from clkbuf_4_8__f_clk_regs to clkleaf_16_clknet_4_10__leaf_clk_regs, 0.0 um away
    balance: clkbuf_4_8__f_clk_regs removed
    balance: after clock round 3, slow, port registers 1352, worst offset +32.1 ps, 0 beyond 47.15 ps

The main route had ended with one M4 spacing between a repair buffer's net
(net5384) and the edge of g_half[1].u_data_high, which every ECO route kept
until the touchup routed that net again and ended with 0 violations. The
sign-off run with --record then gave SIGNOFF PASS (28 checks):

=============================== ============= ============= ============
Figure                          3f3c3f0       91029c2       Limit
=============================== ============= ============= ============
setup, SS                       +2.6 ps       +6.8 ps       0
hold, worst mode and corner     +0.6 ps       +2.6 ps       0
port-register skew, SS          38.7 ps       32.3 ps       47.15 ps
clock slew, TT                  54.0 ps       43.6 ps       60 ps
static drop, VDD                0.81%         0.89%         1.0%
timed endpoints                 14,485        16,484
wire length                     125,222 um    128,468 um
=============================== ============= ============= ============

The endpoints grew with scan_en, now timed in capture mode, where the
worst setup slack is 8.50 ns. make scan-shift, check-spares and check-vt on
the final database pass: four chains of 498 flops, spares at 2.85% of the
cell area in 20 squares, no SLVT cell.

The respin on the rebuilt bank
------------------------------

make respin-bank routed the write_due change on the new bank's spares (5
spare cells within 5 um of the arbiter, 44,149 cells none created, moved
or removed, 12 nets routed with 0 violations). make respin-bank-signoff
gave SIGNOFF FAIL (27 checks passed)::

    fail output_setup/func/SS: -0.0384 ns (at least 0), spare_54_flop/QN to write_due; 1 of 272 endpoints miss, by 0.0384 ns in all
    fail hold/func/FF: -0.004177 ns (at least 0), spare_u_arbiter_0_flop/QN to spare_54_flop/D; 1 of 4558 endpoints miss, by 0.004177 ns in all

with the buffer at write_due still open as before. make respin-bank-gds
found the 33 layers below M1 the same as the base's, and make
respin-bank-scan-shift passed all four chains of 498 flops. On the earlier bank the
same change had +10.8 ps of setup at write_due. The flop that drives
write_due, spare_54_flop, takes its clock from
clkleaf_16_clknet_4_10__leaf_clk_regs at 414.5 ps, 31.8 ps after the
reference register, and its QN drives the pin's 11.5 fF in 124.6 ps. That
leaf serves the late south-east corner whose registers the clock rounds
moved. No spare cell is a buffer or delay cell that could mend the hold.
Both stand in signoff/pending.

The directory on the mended RTL
-------------------------------

make directory-final at 91029c2 gave setup -29.0 ps and hold -21.8 ps
after the tree's repair (-29.2 and -20.3 ps before the mends), then setup -33.9 ps and hold -30.9 ps after repair at global route with no
overflow, and routed with 0 violations. Its port registers lie within the
limit from the start (worst offset -22.2 ps), so the clock rounds moved
little and the third moved nothing. The ECO round's extractions read::

    eco: routed                      worst slack max -43.7   min -53.4   tns max -1980.6
    eco: after repair round 1        worst slack max -22.7   min -22.9   tns max -205.8
    eco: after repair round 2        worst slack max -13.0   min -20.8   tns max -91.2

The touchup then found far more hold to mend than on the RTL before the
mends, and its route did not end clean::

    eco: pass 1, 567 endpoints below 2.0 ps of hold
    eco: pass 2, 282 endpoints below 2.0 ps of hold
    eco: pass 3, 41 endpoints below 2.0 ps of hold
    eco: 530 cells swapped to their RVT twin, 792 delay cells inserted
    eco: 30 route violations left

The earlier build's touchup started from 70 endpoints and inserted 60
delay cells. The violations (11 shorts, 12 end-of-line keep-outs, 2
spacings, 4 rechecks and one end-of-line spacing) lay among the queue
entries' hold cells at x 82 to 91 um. The runs were stopped in the mending
step that followed.

Why the queue entries miss hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed on the second repair round's database and its extraction (fast
corner), 536 endpoints lay below 2 ps of hold. 273 nets reach them, and
the nets of the request inputs each drive four queue entries, of which
three or four miss, beside two gates of the head path::

    group: 219 req_tag[*] -> g_queue[*].u_queue/entry[*]$_DFF_P_/D
    group: 79 req_slot[*] -> g_queue[*].u_queue/entry[*]$_DFF_P_/D
    group: 55 req_tile[*] -> g_queue[*].u_queue/entry[*]$_DFF_P_/D
    group: 46 req_tag[*] -> g_queue[*].u_queue/head[*]$_DFF_P_/D
    group: 40 row_open[*] -> row_tag_q[*]$_DFFE_PP_/D

An input path counts from the register nearest the mean clock arrival,
here 226.9 ps at FF, and g_queue[3]'s entry[36] takes its clock at 265.7
ps, so its input buffer and wire (42 ps) fall 9.1 ps short of the 4.3 ps
hold time and 8 ps of uncertainty. Every load on those nets had 90 to 160
ps of setup, yet the repair rounds' hold repair inserted no buffer (647
endpoints found, 14 cells resized); why it declined was not found. The
touchup then gave almost every entry a delay cell of its own.

The touchup now first gives the failing loads of one net a single delay
cell at their centre, the smallest of HB1 to HB4 that brings the worst of
them to the target within the setup floor (commit 2490dda, on for the
directory alone). From the same database::

    eco: 97 shared delay cells for 362 endpoints
    eco: pass 1, 219 endpoints below 2.0 ps of hold
    eco: pass 2, 58 endpoints below 2.0 ps of hold
    eco: pass 3, 41 endpoints below 2.0 ps of hold
    eco: 213 cells swapped to their RVT twin, 246 delay cells inserted
    eco: 343 new cells, 2301 nets touched
    eco: 0 route violations left

against 792 delay cells and 30 violations before. Its extraction read
setup -12.0 ps and hold -3.0 ps (queue 0's head[12], which the touchup had
passed at +2.5 ps on its estimate).

The mending step and a second touchup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup mending step (flow/rrc_directory/mend.tcl) moved six loads
ahead of their buffers, estimated -5.8 ps and routed to -40.6 ps. It had
moved loads onto weak drivers whose wires it still timed with their old
parasitics: on the worst path, u_counts/g_core[2].g_slot[35]'s clock gate
enable, the NOR2x1 that drives increment_request[2] went from 1.2 to 5.2
fF and from 19.0 to 40.4 ps, and the AO32x2 after it from 2.6 to 5.6 fF.
The step is left out of the directory's ECO round (commit ae6be05), and a
second touchup on the touched-up database, extracted again, mends the
hold that the routed wires took back::

    eco: pass 1, 12 endpoints below 2.0 ps of hold
    eco: 7 cells swapped to their RVT twin, 5 delay cells inserted
    eco: 5 new cells, 62 nets touched
    eco: 0 route violations left
    eco: after repair    worst slack max -13.1   min 1.9   tns max -90.2

The setup misses that remain are the same ones that the repair rounds left:
g_port[3]'s credits[2] from rsp_credit[3] (-13.1 ps), and the enables of
the count registers' clock gates of core 2 (-11.5 ps and up), on a path
from u_ring's evict_slot through port 2's acquire check and
increment_request[2]. The clock gates take their clock 187 ps before the
eviction register (268.0 against 454.9 ps at SS), and their setup time is
62.2 ps. The touchup's setup mending found no move on them.

Open nets after the touchup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of that database found three nets open, each between a
delay cell of the first touchup and its register::

    fail opens: 3 of 57417 nets open: touchup_hold_net_517915 (touchup_hold_517916/Y on M1 at 83.765 107.694 um does not reach g_queue[2].u_queue/head[8]$_DFF_P_/D), ...

In the touchup's database they were the only signal nets of 57,378 with
neither guides nor a wire: the incremental global route gave them no
guides, and the detailed route, which counts no opens, reported 0
violations. Each of the three endpoints had taken a second delay cell in
a later pass. The ECO route now marks a touched net without guides for a
second incremental route by connecting one of its pins again, and stops
on a net still without guides or on a touched net left without a wire
(commit e8a50f2). Connecting a pin again did not give them guides, and
the step stopped there as meant; such a net now gets guides on M1 to M3
over the global-route cells that its pins span (commit 18f993b). The
directory's ECO round was run again from the touchup with the recipe's
commands::

    eco: 343 new cells, 2291 nets touched
    eco: 3 touched nets without guides, given guides: touchup_hold_net_517915, touchup_hold_net_117911, touchup_hold_net_1817936
    eco: 0 route violations left
    eco: after touchup   worst slack max -12.6   min -3.2   tns max -88.7
    eco: pass 1, 12 endpoints below 2.0 ps of hold        (second touchup)
    eco: 7 cells swapped to their RVT twin, 5 delay cells inserted
    eco: 0 route violations left
    eco: after repair    worst slack max -13.3   min -0.4   tns max -90.1

Every signal net of the touchup's database then had guides and a wire.
The first touchup touched 2,291 nets where the run before it, from the
same database, touched 2,301, so the step did not repeat exactly at 8
threads; where it differs was not looked into. page_req_q[2] was not
among the second touchup's 12 endpoints below 2 ps, and after its route
the extraction reads -0.4 ps there.

The sign-off run of the final database (make directory-final's finish and
GDS steps, then signoff run with 6 jobs) at 18f993b::

    fail setup/func/SS: -0.011732 ns (at least 0), rsp_credit[3] to g_port[3].u_port/credits[2]$_SDFF_PP0_/D; 18 of 17848 endpoints miss, by 0.08703 ns in all
    fail hold/func/FF: -0.000354 ns (at least 0), page_req[2] to page_req_q[2]$_SDFF_PP0_/D; 1 of 17846 endpoints miss, by 0.000354 ns in all
    SIGNOFF FAIL rrc_directory (not signed off): 26 passed; failed: routing, record; open: slack

The same hold miss stands in capture and shift. LVS, routing and
parasitics pass; the routing check failed only on its pending row, which
named the earlier build's M4 spacing and is removed. The record check
compares with figures recorded before the mends (pending row
rrc_directory:record).

=============================== ============= ============= ============
Figure                          0929e29       18f993b       Limit
=============================== ============= ============= ============
setup, SS                       -10.6 ps      -11.7 ps      0
hold, worst mode and corner     -0.42 ps      -0.35 ps      0
port-register skew, SS          27.9 ps       22.8 ps       47.15 ps
clock slew, TT                  31.3 ps       34.4 ps       60 ps
static drop                     0.54%         0.65% VSS     1.0%
cell area                       9,072.4 um2   9,104.4 um2
wire length                     n/a           384,490 um
=============================== ============= ============= ============

The sign-off of ae6be05's database, before the open nets were routed, had
read setup -11.6 ps and hold +2.4 ps, and failed on the three open nets in
LVS, routing and parasitics. make scan-shift, check-spares and check-vt on
the final database pass: four chains of 2,142, 2,142, 2,142 and 2,139
flops, spares at 3.06% of the cell area in 21 squares, no SLVT cell. The
picture runs/rrc_directory_route.png is drawn from its GDS.

Setup after the second touchup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extraction of the second touchup's database (ECO session, SS) read the
two misses that sign-off found, and placed their causes::

    eco: after second touchup   worst slack max -13.3   min -0.4   tns max -90.1
    rsp_credit[3] (in)         12.5 fF  106.7 ps   53.4 ps    pin at (92.1, 55.6) um
    input336/Y (BUFx12f)        1.3 fF   12.4 ps   32.1 ps    at (79.5, 112.9) um
    u_counts/_8031_/Y (AO32x2) 12.8 fF   91.6 ps   64.7 ps    8 loads, core 2's count gate enables

Port 3's credit counter takes rsp_credit[3] through an input buffer 57 um
from the pin, so the port's wire takes 53.4 ps before the buffer. Core 2's
count gate enables share one AO32x2 that drives eight loads, and each
gate's setup time is 61 ps while its clock arrives 171 ps before the
eviction register's (283.7 against 454.9 ps). The touchup's setup mending
drove only wires over 100 ps of slew and never a port's wire.

Three more touchups follow the second in the directory's ECO round, each
on the database of the one before, extracted again:

* The third drives wires from 80 ps of slew, drives an input port's wire
  from a buffer at its pin, and keeps each drive buffer that keeps the hold
  target. Its session leaves the whole wire on the driver until the next
  extraction, so it read the buffer after the AO32x2 as a loss (-11.5 to
  -25.8 ps), and in a first run the buffer's removal dropped the net's wire
  and read +15.5 ps with nothing changed. A port's net is found through its
  terminal, since the timer gives none for a port's pin (RSZ-3001 in the
  first run).
* The fourth delays the clock of a clock gate whose enable misses setup by
  one tree buffer, where the registers that it gates keep 15 ps of setup
  on the paths that they start and 10 ps of hold on the paths that they
  end. A gated register's input that falls below that hold takes a delay
  cell on a branch, the smallest of HB1 to HB4 that reaches it. With HB1
  alone, slot 8 of core 2 left a scan input at -6.1 ps and kept its miss.
* The fifth mends the hold that the fourth's route took back.

The extractions after each (ECO session, SS for setup, FF for hold)::

    touchup   changes                                          setup     hold    setup TNS
    third     2 drive buffers, 2 delay cells, 2 twins          -3.4 ps   -4.1 ps  -15.6 ps
    fourth    19 gate clocks delayed, 7 branch delay cells,     +0.6 ps   -1.7 ps    0.0 ps
              1 delay cell, 2 twins
    fifth     1 gate clock delayed, 1 branch delay cell,        +3.8 ps   +1.8 ps    0.0 ps
              1 twin

The third's hold miss came in on req_valid[2]'s paths into queue 2
(write_pointer[0] at -4.1 ps), and the fourth's at queue 2's head_valid,
which its twin swap had estimated at +2.5 ps. Both are input paths, whose
budget counts from the register nearest the mean clock arrival, and the
delayed gates move that mean.

Every one of the three routes ended with 0 violations and every touched
net with a wire. The third touchup's first try stopped on RSZ-3001, and
its second, like two tries of the fourth, was stopped once its log showed
the faults named above. The recipe's commands were then run again from
the database before them.
The sign-off run of the final database (make directory-final's finish and
GDS steps, then signoff run with 3 jobs) at 4fc5875::

    fail pending/*: nothing fails under the pending row rrc_directory:slack: remove the row
    OPEN  record  14 of 18 items passed
    SIGNOFF FAIL rrc_directory (not signed off): 27 passed; failed: slack; open: record

Setup and hold are met in every mode and corner, and the only item that
failed is the pending row of the misses above, now removed with the row
of the record. LVS, routing, parasitics, DRC, IR drop, clocks, gatesim,
mutants and the bench pass:

=============================== ============= ============= ============
Figure                          18f993b       4fc5875       Limit
=============================== ============= ============= ============
setup, SS                       -11.7 ps      +3.8 ps       0
hold, worst mode and corner     -0.35 ps      +2.4 ps       0
port-register skew, SS          22.8 ps       22.5 ps       47.15 ps
clock slew, TT                  34.4 ps       34.4 ps       60 ps
static drop                     0.65% VSS     0.65%         1.0%
cell area                       9,104.4 um2   9,114.3 um2
wire length                     384,490 um    384,733 um
=============================== ============= ============= ============

The record check still compared with figures recorded before the mends
(3.578 segments a cycle, 8 exceptions, 53,926 timed endpoints, 23.8 mW,
against 3.817, 7, 63,129 and 24.3 mW). The run again with 5 jobs and
--record on the same database wrote those figures to runs/signoff.csv::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rrc_directory: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make scan-shift, check-spares and
check-vt on the final database pass: four chains of 2,142, 2,142, 2,142
and 2,139 flops, spares at 3.06% of the cell area in 21 squares, no SLVT
cell. The picture runs/rrc_directory_route.png is drawn from its GDS.

The top on the mended RTL
-------------------------

The top was built from its synthesis on the mended RTL (06:48, reused by
make) with the bank's views from its signed-off database and, first, a
trial with the directory's views written from its first touchup database
(5_3_touchup with its extraction, in a scratch folder), then with make on
the views of the directory's final database of commit ae6be05, which
sign-off then found with three open nets (section Open nets after the
touchup). Every figure rests on partition views and typical-only SRAM
models, so it is an estimate. Runs used 8 threads.

Global placement first stopped in the top-level region, which holds the
unfenced read crossbar among the fixed partitions::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

That region's overflow stayed at 0.99 for 170 iterations, fell to 0.60 at
iteration 224 and rose to 0.95 with 15% more wirelength by iteration 270.
With MAX_PLACE_STEP_COEF 1.03 (the flow's default is 1.05; commit 300bea8)
the placement converged, the east strip's region reaching 0.10 at
iteration 1369. The placed top's report then stopped on FLW-0958, since its
trial global route needs the placement reach under RRC_GRT_PLACEMENT_ARGS;
top.mk now hands it over. Before it stopped, the trial's report read, on
placement parasitics::

    wns -3.9 ps, tns -4.6 ps, 2 failing endpoints, worst hold 22.1 ps
    slack_ps  arrival stages  start                  end
        -3.9    885.6     12  u_directory/cancel[0]  g_write[0].u_write_port/ready$_SDFF_PP0_/D
         0.0    888.9     11  u_bank1/rdata_valid    g_response[0].u_response_port/head[156]$_DFF_P_/D

The make build's clock tree step (the trial's figures in brackets)::

    clock: slow top registers 10651, arrival 506.4 to 605.2 ps, mean 550.0 ps
    clock: slow u_directory/clk  pin 196.3 ps + insertion 335.6 ps = 531.9 ps, -17.8 ps from the top mean
    clock: slow setup out of partitions -70.1 ps (-71.0 ps), u_directory/cancel[3] to g_write[3].u_write_port/closing_count[1]$_SDFFCE_PN0P_/D
    clock: setup violations 986 (989), hold violations 0
    balance: tree, slow, port registers 2681, worst offset +18.6 ps, 0 beyond 47.15 ps

with 9,218 hold cells in the tree step, as in earlier passes. The global
route ended with no overflow on any layer (M2 35.6%, M6 29.5%, M7 10.9%),
and both builds gave the same figures around its repair::

    grt repair: before   worst slack max -34.1   min 0.1   tns max -318.6
    grt repair: after    worst slack max -47.3   min 6.5   tns max -14725.2
    max slew: bus_repeater_676/A 373.62 ps against 320 ps, and 3 more pins

The repair resized 183 cells and put 329 buffers on 229 nets for slew,
repaired 7 of 72 setup endpoints and put in 21 hold buffers, and the route
of every net that follows it (grt_repair.tcl) took the worst path back. On
the rerouted wires one net decides the setup: 768 of the failing endpoints
are response-port head registers reached from u_bank1's rdata_valid, which
crosses the die through the read crossbar's select gates (an AO221x2 there
drives 8 loads at 99.8 ps of slew)::

    group   768 worst   -47.3 u_bank1/rdata_valid -> g_response[*].u_response_port/head[*]$_DFF_P_/D
    group    23 worst   -30.7 u_bank0/rdata_port[*] -> g_response[*].u_response_port/head[*]$_DFF_P_/D
    group     1 worst   -31.8 scan_in[*] -> u_bank0/scan_in[*]

The detailed route was not started on that build: setup is not near its
limit, and the top's route (21.7 GB at its peak) and the directory's ECO
route (22 GB) would not both have fitted in the machine's 47 GB.

On the directory's views of 18f993b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make top-views wrote the directory's views again from its final database
of commit 18f993b, one corner a session (mean clock arrival 335.6 ps at SS,
261.5 ps at TT and 219.2 ps at FF), and make top-global-route built the
top again from its floorplan on them at commit f8f330b, with 8 threads, in
65 minutes. The views of the directory's database of 4fc5875 were
written once the top's route had been stopped (mean clock arrival 335.9
ps at SS, 261.7 ps at TT and 219.4 ps at FF); the top has not been built
on them.
The tree and the global route repeat the earlier build's figures within a
few picoseconds::

    clock: slow top registers 10651, arrival 506.4 to 605.2 ps, mean 550.0 ps
    clock: after repair   worst slack max -66.9   min 7.6
    grt repair: before    worst slack max -34.0   min 1.1   tns max -362.0
    grt repair: after     worst slack max -49.1   min 7.6   tns max -15067.8
    max slew: bus_repeater_374/A 361.68 ps against 320 ps, and 3 more pins

The repair resized 184 cells, put 325 buffers on 225 nets for slew,
repaired 6 of 65 setup endpoints and put in 92 hold buffers. The route of
every net that follows it has no overflow (M2 34.1%, M6 30.5%, M7 12.3%)
and 1,295,268 um of wire. runs/rrc_top_place.png shows this build placed.

The detailed route was then started on this global route, although setup
misses by 49.1 ps, to see whether the routed top on the mended RTL
reaches no violations before the ECO round repairs the read crossbar's
select tree on extracted wires. It ran with 12 threads after the
directory's last touchup had routed, peaking at 22.8 GB. It was stopped
during its ninth iteration, at 8,170 violations after the fourth and
falling by 3 to 16% an iteration since, about ten minutes each::

    iteration      0       1       2      3      4      5      6      7
    violations 46,897  18,505  17,279  8,170  6,864  6,353  5,962  5,741

The earlier build's route on the RTL before the mends had 5,398 after its
fourth iteration and 920 after its ninth (run record
rrc_top_second_route). The 5,741 left after the eighth lie on the lower
layers (M2 2,218, M3 1,809, M4 753), mostly end-of-line keep-outs (2,702)
and shorts (1,572). The stop leaves no routed database. The router's
report after its fifth iteration gives where they lay (run record
rrc_top_east_strip).
