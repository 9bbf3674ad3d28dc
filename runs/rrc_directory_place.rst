rrc_directory placement
=======================

The directory was placed at 943 ps on its outline of 92.232 x 218.16 um
(core 90.072 x 216.0 um, sized for 54% from the placed area of cells, taps
and both header macros). Timing is at the slow corner with placement
parasitics and an ideal clock, from ``make directory-report``. Four runs
were needed. Each run's worst paths pointed at a loop in the read issue
logic, and each fix went into the RTL.

Runs
----

========================================= ====== ========== ==== ======== ========= =====
RTL                                       WNS ps TNS ps     hold overflow cells um2 util
========================================= ====== ========== ==== ======== ========= =====
91357cc, first placement                  -165.3 -88,499.7  -8.2 0        7,312.2   54.0%
4fc4e45, fresh reads yield, bank register -178.8 -125,677.1 -3.2 0        7,352.8   54.2%
ca24447, early and fresh wants split      -113.6 (repair)   n/a  n/a      n/a       n/a
8420bbc, write_due in the last gate       -43.8  -15,557.3  -0.2 0        7,250.2   53.7%
078f170, fresh reads make room again      -119.2 (repair)   n/a  n/a      n/a       n/a
99c718d, high half waits for low half     -152.1 (repair)   n/a  n/a      n/a       n/a
72156a3, write_due blocks every grant     -145.3 -114,117.6 -4.3 0        7,324.3   54.0%
========================================= ====== ========== ==== ======== ========= =====

Rows marked repair give the resizer's last line at placement. Those runs
were stopped before their reports, because their worst paths were already
known.

Cause and fix
-------------

In the first run, 449 of the failing endpoints started at the header
macros. A read whose entry leaves a header macro decodes its bank from the
macro's output (240 ps clock to output), and the round robin of every bank
then waited for it. The grant of each port moved its request queue, so the
path ran from the macro through the arbiter to the queue pop of another
port::

    239.8  239.8 v u_headers/g_macro[1].u_sram/u_macro/rd_out[145]
    ...
    772.4        ^ g_port[0].u_port/_3178_/Y   (grant of port 0)
   1055.3        v g_queue[0].u_queue/_1257_/Y (fill of queue 0)
                   slack -165.3

A second family ran from the ring's head pointer through the 64-way select
of the head page's state to the eviction decision and the slot table
(-108 ps). The ring now selects the head page through a one-hot copy of
the pointer.

The second run gave a read whose bank comes from the macro (a fresh want)
the lowest priority and took the bank of a buffered entry from a register.
Its worst path still ran from the macro to another port's queue, because
the fresh and early wants shared one net, and the timer cannot see that
the early grant ignores a fresh want. The third run split the wants and
grants into early and fresh signals and let the request queues move on the
early grant alone. It also registered the slots' idle flags from the counts
of the cycle before, with a slot raised at the last edge taken as
referenced, which took the count look-up out of the eviction decision.

The third run's worst path came from write_due, which arrives 400 ps after
the clock and then passed the whole round robin (-113 ps). write_due now
blocks the early grant in its last gate. The count look-up to the raised
flags (-49 ps) was cut by registering the increment and slot instead of
the decoded flags.

Result
------

The fourth run was within the 47 ps allowed at placement. Its worst paths
were port paths with the least internal budget::

    slack_ps delay_ps stages  start          end
       -43.8    922.2      7  rsp_credit[0]  g_port[0].u_port/credits[3]$_SDFF_PP1_/D
       -41.6    920.7     14  write_due[2]   g_port[2].u_port/lookup_slot[2]$_DFFE_PP_/D

Its trial global route (M2 to M5, 25% adjustment) had no overflow, with M2
at 39% and M3 at 48%. The floorplan check passed 6 of 6 (utilization
53.7%, both macros in place, no cell within 1 um of a macro, 454 ports on
their sides, 4 chains of 2,042 to 2,043 flops, signals and 34 supply pins
on M5). The Vt mix is 65.1% RVT and 34.9% LVT, with no SLVT.

Undoing the bubble
------------------

The directory bench of this level alone runs only under the mutant check,
not under sign-off's bench check, and its run without mutants then failed
on the fourth run's RTL::

    BENCH FAIL: port 0 request 272 answered at edge 576, enqueued at 569, previous at 574

A request behind a read fresh from the macro waited a cycle, which the
interface does not allow. The fifth run let a fresh read make room in
stage 3 on its own grant again, and the path from the macro to the queue
pop came back (-119 ps). The sixth run let a read from the high half wait
whenever the low half also delivered one, so that no grant depends on the
other macro, but then write_due passed six gates of the fresh grants
(-152 ps). The seventh run blocks every grant by write_due in its last
gate. Its worst path runs from the macro through the port's own grant to
the queue pop, with about 230 ps from the grant to the pop::

    slack_ps delay_ps stages  start                                             end
      -145.3   1034.3     24  u_headers/g_macro[0].u_sram/u_macro/rd_out[129]   g_queue[0].u_queue/head[25]$_DFF_P_/D

    239.8  239.8 v u_headers/g_macro[0].u_sram/u_macro/rd_out[129]
    ...
            658.3 v u_arbiter/_857_/Y    (grant of port 0)
            891.0 v g_port[0].u_port/_3391_/Y   (pop of queue 0)
           1034.3 v g_queue[0].u_queue/_0813_/Y

The directory is therefore not within the placement budget at the commit
of the README's figures. The next step is to take the grant out of the
queue's head register, for example with a second head register that the
pop only selects.

Each change kept the top bench (15 of 15) passing, and the changes after
the fourth run also the six runs of the directory bench. The bank arbitration rule for fresh reads is in the
specification. The workload figure moved from 3.545 to 3.608 segments a
cycle with the second run's RTL and to 3.588 with the third, where a fresh
read no longer makes room in stage 3 on its own grant. The cause of the
gain was not analysed.

Not checked here: the clock tree, hold at the fast corner, and the
rsp_credit budget of 600 ps in the directory's constraints, which the
top's constraints must give back when the top's own paths are timed.

.. image:: rrc_directory_place.png
   :width: 240
   :alt: rrc_directory placed, header macros at the west ends

Grant out of the queue and slot paths
-------------------------------------

Commit 0e6ac5d took the grant out of the long paths. The arbiter decodes
the header macro's bank itself, picks each port's bank without write_due
(which blocks only in the last gate) and computes each port's advance, so
the grant passes one gate to the stage registers. The request queue keeps
its head, read pointer and fill level for both outcomes of the pop, the
port loads its request fields every cycle, and the counts test idleness
only for the ring's eviction candidate. The directory bench was also run
against the old RTL in lockstep, output by output and cycle by cycle, on
the six runs and 12 more seeds, without a mismatch.

========================================= ====== ========== ==== ======== ========= =====
RTL                                       WNS ps TNS ps     hold overflow cells um2 util
========================================= ====== ========== ==== ======== ========= =====
0e6ac5d, both corners, 8 threads          -2.7   -10.5      -1.1 0        7,344.7   54.1%
========================================= ====== ========== ==== ======== ========= =====

The worst paths now run from a request queue's pop register through the
slot table's tag compare and lowest-slot encoder to the port's lookup slot::

    slack_ps delay_ps stages  start                                    end
        -2.7    891.5     21  g_queue[1].u_queue/popped$_SDFF_PP0_/QN  g_port[1].u_port/lookup_slot[2]$_DFFE_PP_/D
        -0.8    885.0      8  rsp_credit[3]                            g_port[3].u_port/credits[2]$_SDFF_PP0_/D

First clock tree and global route
---------------------------------

The same database went through the clock tree and global route for the
first time (flow of 20bb851). The tree step took 35 minutes, most of it in
hold repair at both corners (4,455 endpoints before repair), and left
-73.8 ps of setup and -5.6 ps of hold. Global route took 37 minutes with
no overflow (M2 39%, M3 49% used), and its repair ended at -80.3 ps of
setup, on the address of header macro 0::

    final | ... | -79.136 | -636.3 | -4837.4 | 205 | u_headers/g_macro[0].u_sram/u_macro/addr_in[1]
    [INFO FLW-0009] Clock clk slack -80.319

Detailed routing was started on that database (8 threads) and stopped
unfinished after about an hour, at 90% of its first pass with 14,181
violations, so that this state could land. The directory has no routed
database and no sign-off run yet.
