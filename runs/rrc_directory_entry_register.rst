rrc_directory with the header entry register
============================================

The directory was built again from synthesis with the RTL of commit
fb32a1d and taken through its ECO round. All runs used 8 threads. Figures
on the header SRAM paths rest on the SRAM's typical-only view, so they are
estimates.

RTL change
----------

Run record rrc_directory_queue_route left setup at -102.1 ps on the path
from a header SRAM's read data through the bank-want decode and the bank
arbiter to the request queue's pop (review row L6). A read that needs the
header SRAM now registers its entry in its first cycle in stage 3 and asks
for its bank in the next, so every want into the arbiter starts from a
register, and the arbiter no longer has a second class of late wants. Such
a read takes 10 cycles from request to first segment, the limit. Reads
whose half header is in the port's buffer, and the directory's own
answers, still take 9.

=============================== =================================================
Check                           Result
=============================== =================================================
Top bench (signoff --only       15 of 15, segments_per_cycle 3.578 (3.586
bench, rrc_top)                 before), read_latency_cycles 10, every single
                                header SRAM read after any pair of ports took
                                exactly 10 cycles
Directory bench, 8 runs         pass on seeds 1 to 6; on the RTL before the
                                change the basic and contention runs fail the
                                new exact-timing check
Pipeline model (make -C model   no error, 274,868 states, 72 s with 2 threads
check-pipeline)
signoff --only coverage,mutants 100% lines and branches; mutants 70% of the
(rrc_directory)                 drawn set and 65% of the control set, with the
                                same two survivors as before
=============================== =================================================

Timing by stage
---------------

The fix moved the worst path off the header SRAM's read data::

    placed (3_detailed_place.rpt)     wns max -2.08     tns max -7.57
    after the tree (clock.tcl)        worst slack max -29.2    worst slack min -20.3
    global route, after repair        worst slack max -41.0    worst slack min -20.7   tns max -2457.5
    routed (ECO extraction)           worst slack max -58.3    worst slack min -41.4   tns max -1757.1

================================ ================= =================
Directory                        run record        this run
                                 rrc_directory_    (header entry
                                 queue_route       register)
================================ ================= =================
placed, SS                       -45.2 ps          -2.1 ps
after the tree, SS               -119.8 ps         -29.2 ps
global route after repair, SS    -112.7 ps         -41.0 ps
global route TNS                 -23,686.7 ps      -2,457.5 ps
routed, SS (ECO extraction)      -118.4 ps         -58.3 ps
================================ ================= =================

Detailed route ended at 0 violations in 43 min 46 s (peak 20.4 GB). On
the routed database the worst setup paths end at the high-half header
SRAM's write data (wd_in[212] at -58.3 ps), from the producers' half
header registers through the writer select, and at the request queue
heads (-37.8 ps). The worst hold paths are the reset synchronizer's first
stage (-33.7 ps) and request inputs into the queue entries (-29.0 ps).

ECO round
---------

Clock round 1 moved 13 nodes (the entry gates of queues 0 to 2 were 20 to
28 ps early), clock round 2 none. The first repair round then stopped with
signal 11 inside repair_timing's setup repair, in buffer removal::

    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The directory's setup repair in the ECO round now keeps its buffers
(ECO_SKIP_BUFFER_REMOVAL in flow/flow.mk), and the round was resumed from
the second clock round's database with the commands of the make rule. The
setup repair then stopped on RSZ-0074 as in the run before and went on by
sizing alone.

The two repair rounds and the touchup (flow/common/eco.tcl) each routed
their touched nets to 0 violations::

    eco: after repair round 1       worst slack max -17.7   worst slack min -19.9   tns max -109.7
    eco: after repair round 2       worst slack max -17.8   worst slack min -14.4   tns max -237.7
    eco: pass 1, 96 endpoints below 2.0 ps of hold
    eco: 64 cells swapped to their RVT twin, 61 delay cells inserted
    eco: 0 route violations left
    eco: after repair               worst slack max -17.7   worst slack min -4.5    tns max -240.8

Sign-off
--------

``signoff run --record signoff/rrc_directory.toml`` on the GDS of the
touchup::

    OPEN  slack        50 of 54 items passed
      fail setup/func/SS: -0.017542 ns, rsp_credit[3] to g_port[3].u_port/credits[2]$_SDFF_PP0_/D;
           24 of 17834 endpoints miss, by 0.2365 ns in all
      fail hold/func/FF: -0.004339 ns, req_tag[48] to g_queue[3].u_queue/head[11]$_DFF_P_/D;
           2 of 17832 endpoints miss, by 0.007643 ns in all
           (the same in capture and shift at FF)
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN rrc_directory (not signed off): 26 passed; open: slack

Routing, DRC, LVS, clocks, electrical, equivalence, gate simulation,
coverage, mutants, crossings and IR drop pass. The worst setup path now
runs from the response credit input of port 3 through the six gates of the
credit count's update to its register. The rest of the 24 endpoints are
request queue heads and pointers behind the bank grant. No path from a
header SRAM's read data is among them.

================================ ============= =============
Directory, sign-off              run record    this run
                                 rrc_directory_
                                 queue_route
================================ ============= =============
setup, SS                        -102.1 ps     -17.5 ps
setup endpoints missing          347           24
setup TNS                        -20.64 ns     -0.24 ns
hold, worst mode and corner      -11.7 ps      -4.3 ps
hold endpoints missing           66            2
routing rule violations          0             0
================================ ============= =============

Not closed
----------

Setup misses by 17.5 ps (1.9% of the period) and hold by 4.3 ps on two
request inputs; both stand in signoff/pending. The credit count could take
its input from a register at the cost of a cycle in the credit loop, which
was not tried. The ECO round ran from the routed database in three parts:
the make rule up to the second clock round, then, after the crash above,
the rule's remaining commands with the committed scripts. The picture
runs/rrc_directory_route.png is the GDS of this run.
