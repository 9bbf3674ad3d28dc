rrc_top first full pass
=======================

The top was built again from synthesis on views that ``make top-views``
wrote from the partitions' final databases, one corner a session: the bank
after its touchup (SIGNOFF PASS) and the directory after its ECO round on
the RTL with the header entry register. The views give mean register
arrivals of 301.7 ps (bank) and 330.0 ps (directory) at SS and 202.0 ps
and 217.5 ps at FF. All runs use 8 threads. Every top figure rests on
partition views and typical-only SRAM models, so it is an estimate.

Placement
---------

``make top-place`` placed the top at -75.1 ps (func, SS, placement
parasitics, ideal clocks), against -75.9 ps on the views of run record
rrc_top_route::

    wns -75.1 ps, tns -302.3 ps, 20 failing endpoints, worst hold 21.4 ps
    max_slew         848 violations
    -75.1    964.3     10  u_bank1/rdata[237]   g_response[0].u_response_port/head[237]$_DFF_P_/D

The worst paths start at the read data pins of u_bank1 that lie farthest
south. The bank's read data pins span its whole east edge (rdata[0] at
y 10.1 um, rdata[237] at 99.8 um, rdata[255] at 106.7 um in the view), and
u_bank1 is mirrored into the south-west corner, so rdata[237] leaves the
bank near the die's south edge and must reach port 0's response unit at
the north end of the east strip, about 440 um away. Bits 237 and 239
are the only paths worse than -34 ps. The placement report's trial route
(15 extra iterations) times the same placement at -281.7 ps on global
route parasitics, where the transport segments between repeaters grow
from about 70 ps to 150 to 220 ps of wire delay with slews up to 657 ps
(u_read_crossbar/wire4028/A), so the repeaters that repair_design spaced
on the placement estimate are too far apart for the routed wires.

The placed figure stays outside the 47 ps target. The cause lies in the
bank's pin order and cannot be fixed at the top without a cycle of latency,
which the read latency limit no longer allows (the header entry register
took the spare stage for reads that need the header SRAM).

scan_en in the flow constraints
-------------------------------

The flow constraints leave scan_en free so that repair buffers its tree,
with a 0 ps input budget and the core period. On the tree database of
run record rrc_top_route the scan enable pins of about 10,000 flops then
failed by up to 474 ps and filled the setup repair's endpoint list::

    u_apb_bridge/u_read_gate/u_cell/SE (ICGx1_ASAP7_75t_R)  891.8 1365.5 -473.6 (VIOLATED)
    g_response[1].u_response_port/g_entry[0].u_gate/u_cell/SE (ICGx1_ASAP7_75t_R) 1441.4 1837.1 -395.7 (VIOLATED)

scan_en is held constant in every mode that sign-off times (0 in func and
capture, 1 in shift) and changes only between shift and capture, where
both clocks run at 10 ns. flow/rrc_top/flow.sdc now gives it a 9 ns
maximum delay. Its tree is still repaired for slew and capacitance.

Clock gates
-----------

On the tree database of run record rrc_top_route, the top's registers
arrived between 639.8 and 952.0 ps at SS right after the tree builder.
Each group of registers behind one clock gate lay within about 10 ps, but
the groups lay up to 105 ps apart (mean arrival of each group, placement
parasitics, midway between early and late):

=================== ======================= ========================
Group               tree step as built      gates evened out
=================== ======================= ========================
resp0 entry 2 to 6  689.8 to 696.7 ps       767.8 to 787.4 ps
resp1 entries, head 691.8 to 743.6 ps       765.6 to 789.2 ps
resp2 entries, head 725.3 to 794.5 ps       770.8 to 794.5 ps
resp3 entries, head 776.4 to 779.0 ps       the same
=================== ======================= ========================

The tree builder puts the 40 clock gates on a tree of their own, which it
clusters four at a time across the whole die, and balances that tree
against the register tree with delay buffers (13 of them, 325 ps, ahead of
the register tree). The gate groups then miss each other by the spread of
the gate tree.

flow/rrc_top/gates.tcl evens the gates out per clock, before the partition
branches are timed to the top's register mean. Each gate whose registers'
mean (late arrival at SS) is more than 10 ps from the mean of all
registers of its clock gets a chain of BUFx4 cells ahead of its clock pin,
one per 24 ps of difference, or loses the tree builder's delay buffers that
drive it alone. Four rounds are allowed. The table's right column is this
step run on the old database in a session of its own. In the new run::

    clock: clk gate round 0, register mean 786.3 ps, 19 gates moved
    clock: clk gate round 3, register mean 811.3 ps, 7 gates moved
    clock: clk 53 gate delay cells added, 0 taken, gates -15.8 to 18.0 ps from the register mean 815.8 ps
    clock: apb_clk 0 gate delay cells added, 0 taken, gates 4.2 to 4.9 ps from the register mean 201.1 ps

A later gate clock also gives the gate enables more time, since their
check is at the gate's clock pin. A first version measured the gates of
both clocks against the mean of all registers and delayed the two APB gates
towards the core clock's mean, which opened 522 ps of hold inside the APB
domain. That run was stopped and the step now works one clock at a time.

============================= ==================== ====================
Item at the end of the tree   run record           this run
step (after repair)           rrc_top_route
============================= ==================== ====================
top registers at SS           666.1 to 919.1 ps    757.5 to 889.4 ps
top registers at FF           426.8 to 609.5 ps    468.7 to 583.7 ps
partitions against the mean   -6.4 to +5.4 ps SS   -6.2 to +12.8 ps SS
                              -15.3 to -3.7 ps FF  -18.0 to -3.6 ps FF
hold buffers inserted         10,321               586
setup, flow constraints       -391.0 ps            -129.3 ps
hold, flow constraints        -12.5 ps             -10.2 ps
setup, func, SS alone         -285.0 ps            -131.0 ps
hold, func, FF alone          -28.7 ps             -12.7 ps
============================= ==================== ====================

The func figures come from sessions with one corner loaded, the func
constraints read after the tree and placement parasitics. The worst setup
endpoints of the new tree are the write ports' header start registers
(-131.0 ps), the request ports' clock gate enables and the response
ports' head registers.

Bounded repairs
---------------

The setup repair after the tree ran through 1,600 logged iterations in 25
minutes on 6,435 failing endpoints without moving the worst slack
(-170.1 ps at g_response[1] head[256], behind the far banks' read data
wires), and the repair after global route of run record rrc_top_route did
not finish its repair_design in an hour. config.mk now bounds both setup
repairs on the top (-repair_tns 10 -max_iterations 300) and skips
repair_design after global route (GRT_REPAIR_DESIGN = 0). -max_passes 100
and 200, tried first, did not bound the run, and with -max_iterations the
log still counts more iterations than the bound (990 after the tree, 1,218
after global route), but both repairs now end, in minutes. After the tree::

    [INFO RSZ-0099] Repairing 697 out of 6976 (10.00%) violating endpoints...
        final |      12 |    1237 |       23 |      0 |    15 |    +0.0% | -129.079 |   -39986.8 |   -68173.0 |   1575 | g_response\[0\].u_response_port/head\[4\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 586 hold buffers.

Global route
------------

The flow's global route (15 extra iterations, congestion allowed) took
26 min 40 s and ended at 308 overflow, against 99 in run record
rrc_top_route, mostly on M6 and M4::

    M4              804327        337994           42.02%             2 /  0 / 82
    M6             1547779        551136           35.61%             2 /  0 / 221
    Total          7444553       2473730           33.23%             5 /  1 / 308

On its parasitics, with the flow constraints of the tree step, the top
timed at -531.5 ps setup (TNS -970.4 ns) and -209.9 ps hold. The bounded
setup repair took the worst to -524.1 ps into u_bank2/wr0_data[229], a
write bus that reaches the north-east bank through its repeater in the
column channel. The hold repair then found 3,340 failing endpoints, the
worst at the write ports' bus registers behind the wr0_data inputs, and
worked at about ten endpoints a minute::

    [INFO RSZ-0046] Found 3340 endpoints with hold violations.
           50 |       0 |      22 |            0 |    +0.0% | -195.484 | -121669.398 | g_write[0].u_write_port/bus_data[110]$_DFF_P_/D

After the tree the same constraints gave -10.2 ps of hold on 7 endpoints.
The session of the repair after global route loads the constraints that
the tree step wrote, whose port budgets count from the mean clock arrival
of the tree on placement parasitics, while the ECO round and sign-off count
them from the mean on the wires at hand. The run was stopped, and
grt_repair.tcl now reads the flow constraints again on the global-route
parasitics before it repairs. That was not the cause. The same route
(the router is deterministic, and it gave the same overflow) then timed
at::

    grt repair: before
    worst slack max -531.5
    worst slack min -200.0
    tns max -976395.8

so the budgets moved hold by 9.9 ps only, and the input paths' hold misses
of about 200 ps on global-route parasitics remain. Their clock and data
paths were not taken apart, so whether the routed clock reaches the write
ports' registers late, or the data arrives early, is open. The reading
again is kept, since it matches what the ECO round and sign-off do.

Not reached
-----------

The repair after global route with the budgets read again ended its
bounded setup repair at -524.1 ps (u_bank2/wr0_data[229]) and was stopped
in its hold repair, which would not end within the session at about ten
endpoints a minute::

        final |      23 |     898 |      249 |      0 |    54 |    +0.0% | -524.126 |  -110553.9 |  -439483.8 |   7136 | u_bank2/wr0_data[229]
    [INFO RSZ-0046] Found 2813 endpoints with hold violations.
           10 |       0 |      25 |            0 |    +0.0% | -192.577 | -102671.078 | g_write[0].u_write_port/bus_data[59]$_DFF_P_/SI

The worst hold endpoint is now a scan input between two neighbouring bus
registers of write port 0, which points at the clock rather than at the
port budgets. The same route, repeated in a session of its own on a copy of
the tree database (POST_GLOBAL_ROUTE_TCL set to a timing script), shows the
path at FF on global-route parasitics. The launching register hangs on the
ungated register tree at 510.2 ps. The capturing register hangs behind
write port 0's data gate, whose clock comes from a leaf of the gate tree at
the far side of the west strip over two wire buffers and one of the new
gate delay cells::

     1   30.2   26.1  109.0  409.9 ^ g_write[0].u_write_port/u_data_gate/wire6932/Y (BUFx6f_ASAP7_75t_L)
     1   71.2   13.9   67.7  477.6 ^ g_write[0].u_write_port/u_data_gate/wire6931/Y (BUFx12f_ASAP7_75t_L)
     1    2.9   24.8  228.5  706.1 ^ clkgate_delay_51/Y (BUFx4_ASAP7_75t_L)
                26.9    6.4  805.0 ^ g_write[0].u_write_port/bus_data[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -200.0   slack (VIOLATED)

The gate tree's long wire to that gate (71.2 fF) and the delay cell's
228.5 ps on the routed wire put the data registers about 300 ps after the
ungated registers beside them. The gate tree therefore needs gates driven
from nearby leaves, or the evening step needs to time its delay cells on
their final positions, before the repair after global route can end. The top
therefore still has no detailed route, GDS or sign-off run of its layout,
and flat timing and the channel check were not run on a routed top. The
ECO round of the top (flow/rrc_top/top.mk) still runs repair_design without
a bound, which did not finish in an hour after global route, and was not
tried.

.. image:: rrc_top_full_pass.png
   :width: 600
   :alt: the top after its clock tree, with the four banks, the directory column, the strips and the channels
