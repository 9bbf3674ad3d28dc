rrc_top third pass
==================

The top was built again from its floorplan on the partitions' current
views, up to global route and its repair. The directory's database is now
the one after its mending step, and its views were written again from it,
one corner in each OpenROAD session (SS, TT and FF). The bank's database
and views are unchanged. The run takes four fixes into one build: the grid
halo of run record rrc_top_grid, the clock trunk of run record
rrc_top_clock_trunk, slew repair on the nets behind test_mode, and stronger
write-bus repeaters, with setup and hold repair after global route. A
fifth change, repeaters for the read data in the channel west of the
directory, was tried in a copy and dropped. Every figure rests on partition
views and typical-only SRAM models, so it is an estimate. Nothing was
routed in detail, because the global route did not meet the conditions
for it (no overflow and setup within about 47 ps).

Slew behind test_mode
---------------------

On the last routed top the worst slews were all on nets that test_mode
drives. test_mode reaches the reset synchronizers' bypass multiplexers and
one AND2, test_hold, which holds the ready and valid outputs of every port
unit at both edges of the die::

    u_apb_reset_sync/_05_/A  test_mode, 12 loads, port, box 358.7 x 126.7 um   3,024.5 ps
    g_response[3].u_response_port/_09957_/A  test_hold, 21 loads, one AND2x2, box 451.3 x 189.8 um   2,334.2 ps

The flow constraints hold test_mode at 0, and OpenSTA gives a net under
case analysis no slew, so repair never saw these nets. The buffer_ports
step skips such inputs as well. flow/rrc_top/place_repair.tcl now lifts
the case analysis for one repair_design after legalization and sets it
again. That pass also mends the slews that legalization causes when it
moves repair's buffers from over the partitions into the channels (1,645
buffers in 899 nets). The buffers that it adds join no fence group, and
the legalizer stopped on one of them inside a fence (DPL-0036 on
wire5904), so fences.tcl now runs again ahead of the legalization.

Write-bus repeaters
-------------------

The worst routed path of the last top was write port 0's bus into
u_bank3::

    g_write[0].u_write_port/_0923_/Y (INVx3)    109.7 fF  slew 610.4   1206.6
    bus_repeater_993/A (BUFx4f)                          slew 1400.1  1656.8
    bus_repeater_993/Y                           48.8 fF  slew 229.5   1904.7
    u_bank3/wr0_data[188]                                              2009.0   -503.5 ps

The inverter's net ran 650 um (M7 435.5 um, M6 149.1 um) to join the
source at (9.0, 128.5 um), two bank pins at the row channel and the
repeater at (167.5, 208.7 um), against about 250 um for its Steiner tree.
The repeater's net ran 250 um. The bus repeaters are now BUFx12f, which
drive that net in about a third of the time, and the setup repair after
global route (GRT_SETUP_REPAIR, bounded to the worst tenth of the failing
endpoints) sizes the drivers on the routed lengths. The detour of the
source net is left: it comes from the spread of the repeaters over the
channel's height, which the M6 capacity across the east banks needs, while
every bank's write pins face the row channel.

Placement
---------

================================ =========== =========== ============
Figure                           last top    49f59d5     7a81327
                                 (e4e2339)   (repairs)   (+ grid,
                                                         trunk)
================================ =========== =========== ============
placed setup, SS                 0.0 ps      -1.6 ps     -0.3 ps
placed hold                      +21.6 ps    +21.1 ps    +21.0 ps
trial global route setup         -392.3 ps   -300.1 ps   -279.3 ps
trial global route TNS           not kept    -1,068,084  -242,380
trial global route overflow      242         158         191
slew pins, trial route           not kept    1,317       not kept
cell area                        7,391.3     7,768.7     7,768.3 um2
================================ =========== =========== ============

The trial global route of the report uses no repair and 15 congestion
iterations. Its worst path is now the read data of u_bank0 into port 3's
head register (-300.1 ps at 49f59d5), where a BUFx12 in the row channel
between the east banks drives 63 fF into the east strip, about three times
what the 124 um of its net would take.

.. image:: rrc_top_third_place.png
   :width: 600
   :alt: the placed top of this run

.. image:: rrc_top_third_place_congestion.png
   :width: 600
   :alt: congestion of the report's trial global route on this placement

The pictures are the placed top at 7a81327 (make top-picture) and the
congestion map of the report's trial global route on it.

Read data repeaters (dropped)
-----------------------------

A copy placed one BUFx12f in the channel west of the directory for each
half of the east strip that a read data net reaches, at the mean height of
its loads there (1,514 repeaters for 1,032 nets, inserted after global
placement). The crossbar's gates sit between y 60 and 180 um, so most
repeaters landed there, and every net then crossed the directory on M6 in
that band::

    summary: ... route_wns_ps=-421.2 route_tns_ps=-417017.8 overflow=2459
    overflow by region: over u_directory 1279, channels 253, over u_bank2 152, over u_bank3 148

The change was dropped, and its build was stopped before its tree.

Clock tree
----------

The trunk of run record rrc_top_clock_trunk, on this placement::

    clock: trunk of 7 buffers, 40 gates on 8 gate drivers, 993 ungated sinks on 7 taps, 50 nets for the tree builder
    clock: slow top registers 10645, arrival 540.3 to 619.4 ps, mean 556.7 ps
    clock: slow u_bank2/clk      pin   264.8 ps + insertion  301.7 ps =   566.5 ps,   +9.8 ps from the top mean
    clock: setup violations 1002, hold violations 0
    clock: worst register clock slew 78.9 ps at u_directory/clk

======================================= ================ ================
Figure                                  last top         this run
======================================= ================ ================
top registers, SS                       761.0 to 903.6   540.3 to 619.4
                                        ps, mean 789.1   ps, mean 556.7
partitions against the top mean, SS     -6.5 to +12.2 ps -1.3 to +9.9 ps
setup after the tree's repair           -109.0 ps        -80.9 ps
hold after the tree's repair            not kept         +7.2 ps
hold buffers (RSZ-0032)                 722              7,810
======================================= ================ ================

The hold buffers are mostly on input ports and scan inputs, whose budgets
count from the mean register arrival, which is now 233 ps earlier.

Global route
------------

The route is resistance aware with the clock nets on M5 to M7, as before.
Before repair, on the global-route parasitics and the flow constraints::

    grt repair: before
    worst slack max -306.9
    worst slack min -33.1
    tns max -418727.0

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M4        804219   323870      40.27%             209
    M6       1547779   576168      37.23%             155
    Total    7443840  2557845      34.36%             365

The bounded setup repair (the worst tenth of 8,597 failing endpoints)
inserted 428 buffers, resized 970 cells and cloned 10, and took the worst
slack to -217.1 ps. Its TNS over all endpoints grew from -418,727 to
-810,125 ps as it went, because the buffers and larger cells load the
nets that the other endpoints share. Its worst endpoint stayed at write
port 0's bus into u_bank3 (-260.7 ps) for most of the repair.

The hold repair then met 1,247 endpoints. It reached -0.92 ps at
g_write[1].u_write_port/beats_left[2] after about 600 iterations and
then added one buffer each iteration there without moving it (926 buffers
after 1,110 iterations, 2.5 s each), so the run was stopped. The hold
repair after global route now takes bounds (GRT_HOLD_REPAIR_ARGS, 500
iterations on the top), and the step was run again from the tree's
database.

The second run gave the same global route and the same setup repair
(it is repeatable at 8 threads), and its hold repair passed 600
iterations and 493 buffers after 25 minutes, so -max_iterations does not
bound the hold loop of the installed repair_timing. That run was stopped
too, before the hold repair ended, and no repaired global route was
written. The top's configuration now bounds the hold repair by buffers
instead (-max_buffer_percent 1), which has not been run yet.

Results
-------

=================================== ================= =================
Figure                              second route      this run
                                    (da735cb)
=================================== ================= =================
setup at global route, before       -416.0 ps         -306.9 ps
repair
TNS at global route                 -1,016,203 ps     -418,727 ps
hold at global route                -58.2 ps          -33.1 ps
overflow                            625               365
overflow on M6, M4                  377, 244          155, 209
setup after the bounded repair      not run           -217.1 ps (before
                                                      the route again)
=================================== ================= =================

The global route does not meet the conditions for a detailed route, so
none was started, and the top's routed figures in signoff/pending are
still those of run record rrc_top_second_route.

The remaining worst paths are of two kinds. Write port 0's bus into the
east banks (-260.7 ps through the repair) runs from the west strip over
the west banks to the row channel, where every bank's write pins lie, and
up or down the column channel to its spread repeater, so its first net is
still about three times its Steiner length. The read data into the
response ports' head registers (-217.1 ps after repair) crosses the
directory and then passes five levels of the crossbar in the east strip,
whose gates sit between y 60 and 180 um beside the banks' pins rather than
beside the response ports they feed. Both need a change of plan rather
than more repair: write pins spread along the banks' west and east edges
(which means closing the bank again), and the crossbar's gates for each
port placed with that port.

Not run or not checked: the repaired global route, the detailed route,
the ECO round, sign-off and flat timing of this build; the drop on this
build's grid (only the estimate of run record rrc_top_grid); the scan
shift simulation on this placement.
