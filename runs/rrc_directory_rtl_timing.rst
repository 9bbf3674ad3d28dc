rrc_directory stage 2 from registers
====================================

The routed directory missed setup by 86.4 ps on 652 endpoints at the slow
corner, on paths from a request queue's pop register through the port's
header grant into the header SRAM address and the port's lookup slot. This
run record covers an RTL change that starts stage 2 of the read pipeline
from registers, judged at placement. The read latency stays at 9 cycles.
Every figure on an SRAM path rests on the header SRAMs' typical-only views,
so those figures are estimates.

Cause
-----

The queue kept two head registers, one for each outcome of the pop, and
chose between them after the edge with the registered pop. Every stage 2
path therefore began with that select and its fanout of 29 bits. The
placed RTL at the head of the branch (both corners, 4 threads) gave::

    wns -52.6 ps, tns -711.1 ps, 61 failing endpoints, worst hold -7.3 ps
    slack_ps delay_ps stages  start                                    end
       -52.6    941.8     25  g_queue[0].u_queue/popped$_SDFF_PP0_/QN  g_port[0].u_port/lookup_slot[2]$_DFFE_PP_/D

    57.0 ^ g_queue[0].u_queue/popped$_SDFF_PP0_/QN
   188.3 ^ g_queue[0].u_queue/_0678_/Y       (head tag after the select)
   360.7 ^ u_slots/_17592_/A                 (tag compare, after its buffer tree)
   941.8 v g_port[0].u_port/lookup_slot[2]$_DFFE_PP_/D

The header SRAM address ran the same way, from the pop register through
the port's buffer look-up, the header request and the reader select, and
missed by 13.3 ps at placement before the SRAM's early clock took another
84 ps after the tree.

Fix
---

The queue now loads one head register for the outcome of the pop before
the edge, so the tag compare and the header address start at a register.
Each port looks the next head up in its half header buffer one cycle ahead
and registers the result, and the header readers are picked from these
registered wants. A read that hits the buffer is registered apart and
still reads the SRAM when an acquire of its slot is in stage 3, which is
decided in stage 2 from the stage 3 and head registers.

A first version also looked up a request that enters the empty queue in
the same cycle. Requests reach the directory 600 ps into the cycle, and
that version placed at -410.3 ps (req_valid[2] to the port's header
request). Such a request is now looked up in stage 2 from the buffer
registers. A second version still looked the push up ahead and missed by
83.2 ps from req_valid[3] into the registered wants and the head register.

The third version kept the push out of the registered wants and placed at
-30.1 ps, but with 119 failing endpoints. Its worst paths ran from a header
SRAM's read data through the bank arbitration to the pop, which arrived
about 720 ps into the cycle and then chose the input of all 29 head bits
through two more gates::

    slack_ps delay_ps stages  start                                          end
       -30.1    915.1     17  u_headers/g_macro[1].u_sram/u_macro/rd_out[128]  g_queue[3].u_queue/head[26]$_DFF_P_/D

Two changes followed. The queue now forms both candidates for the head,
with and without the pop, from the push and the pointers, and the pop
only selects between them. That alone placed at -32.7 ps and -1,302.3 ps
on 103 endpoints, with the worst path from write_due[1] (400 ps input
delay) through the grant to the advance at 752 ps, which then passed three
buffers to reach the head bits, the port's stage 3 registers and its
registered wants. Each queue now takes its pop from its own copy of the
advance, built in the partition's top module from the stage 3 signals of
the port and the bank winners of the arbiter, so the advance net of the
port no longer carries the head bits.

Result
------

Placed at the slow corner with placement parasitics and ideal clocks
(make directory-place and make directory-report, FLOW_CORES=4):

=============================== ======== ========== ========= ====== ========= =====
RTL                             WNS ps   TNS ps     endpoints hold   cells um2 util
=============================== ======== ========== ========= ====== ========= =====
before (head of the branch)     -52.6    -711.1     61        -7.3   7,604.4   55.5%
registered head, third version  -30.1    -2,127.4   119       -7.3   7,543.3   55.2%
pop selects last                -32.7    -1,302.3   103       +16.8  7,541.6   55.2%
own pop for each queue          -17.3    -396.1     49        +17.3  7,537.6   55.1%
=============================== ======== ========== ========= ====== ========= =====

Worst slack by endpoint group (the figure on the SRAM address is an
estimate):

=============================== ========== ========== ============
Endpoints                       before ps  third ps   final ps
=============================== ========== ========== ============
header SRAM address             -13.3      +4.1       +25.0
port lookup_slot                -52.6      -2.1       +0.7
port burst_address              -21.2      +6.7       +23.2
slot table state                -10.6      -1.0       -3.4 (4)
queue head and fill             n/a        -30.1      -17.3 (44)
port registered wants           n/a        n/a        -0.6 (1)
=============================== ========== ========== ============

The worst paths now start at a request port. A push that enters the queue
while the queue is empty, or while the pop brings it to the head, goes
straight to the head register::

    slack_ps delay_ps stages  start         end
       -17.3    906.0      6  req_valid[2]  g_queue[2].u_queue/head[17]$_DFF_P_/D

   600.0 ^ input external delay
   691.7 ^ input251/Y                        (input buffer)
   776.8 v g_queue[2].u_queue/_0825_/Y       (push into the head select)
   816.1 v g_queue[2].u_queue/place7899/Y
   906.0 v g_queue[2].u_queue/_1038_/Y

Of the 49 failing endpoints, 41 are head bits of queues 2 and 3 and 3 are
the fill count of queue 3. The head register's outputs keep at least
1 ps of slack into the tag compare and the header address. The header
address has 25 ps at placement, and it will still need the resizer after
the tree, where the SRAM clock comes early.

Checks
------

The directory bench passes its eight runs over seeds 1 to 3 (24 runs), and
the top bench passes 15 of 15 sign-off items with segments_per_cycle 3.586
and read_latency_cycles 9 as before. The new RTL was compared in lockstep
with the RTL before the change, every output and each port's head fields
(while valid), head_valid, advance, header request and header grant in
every cycle, under the eight directory bench runs with six seeds each (48
runs, 321,458 cycles), with no difference. A copy of the pop-last version
with held_valid inverted in port 0 differed in the basic and ring runs
(seed 1). That comparison harness is not kept in the repository.

Clock tree and global route
---------------------------

The new RTL was then taken through the clock tree and global route with
the repair after global route (8 and 6 threads, flow of commit b62b184).
The same stages of the RTL before the change, on the same flow, are
beside it:

=============================== ================ ================
Directory, SS, 943 ps           RTL before       stage 2 from
                                                 registers
=============================== ================ ================
clock tree, setup / hold        -72.2 / -17.3    -76.7 / -5.8
global route, before repair     -92.9 / -20.1    -82.9 / -9.7
global route, after repair      -97.1 / -23.0    -74.3 / -16.8
TNS after repair                -7,840.9         -8,297.3
overflow                        0                0
=============================== ================ ================

The worst paths after repair now start at the request ports and end at
the queue heads, the case of a request that goes straight to an empty
queue's head::

    Startpoint: req_valid[2] (input port clocked by clk)
    Endpoint: g_queue[2].u_queue/head[17]$_DFF_P_
    g_queue[2].u_queue/head[17]$_DFF_P_/D   1321.9  1396.2  -74.3 (VIOLATED)

The request arrives 600 ps after the mean clock arrival (the partition's
input budget), so this path has about 300 ps for the head select. The
header address and lookup slot paths of the RTL before no longer lead.

The RTL before the change was also routed on this flow (0 violations),
at -101.9 ps setup and -51.8 ps hold on its own extraction. Its ECO round
on that database stopped twice on an untouched scan pin that had lost its
access point beside a new cell::

    [ERROR DRT-1231] Pin u_slots/tag\[590\]$_DFF_P_/SI does not have access point

The round now routes again with that pin's net. The third round added 107
cells, touched 2,440 nets, routed again once (u_slots/written_low[29]/SI)
and ended at 221 violations that the router no longer reduced, with
-104.1 ps setup (TNS -5,306.4 to -4,475.6 ps) and -2.8 ps hold. That
database was not taken to sign-off; the directory's sign-off figures
remain those of run record rrc_directory_route.

Not done: detailed routing, the ECO round and sign-off timing of the new
RTL.
