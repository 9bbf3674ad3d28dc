rrc_top global route
====================

The top's global route was taken from 27,790 overflow to 1,231 overflow
after ten extra iterations by the M6 and M7 settings and the crossbar fence
described below. Repeaters that spread the write buses over the east
column's height, and a lower M2 to M5 reserve, then took the flow's own
route (30 extra iterations) down to 166. It still does not converge, so the repair after global route
(grt_repair.tcl) has not run on the top. The runs use the
trial partition views of run record rrc_top_clock. Every figure is an
estimate, since the views are trial views.

A trial route runs in a session of its own on the clock-tree database,
with the flow's layers, ten extra iterations and congestion allowed::

    global_route -allow_congestion -congestion_iterations 10 -verbose

It is then timed on that route's parasitics without repair.
flow/rrc_top/congestion.tcl sums the route's congestion report by region
and direction and draws the map::

    CONGESTION_ODB=build/rrc_top/results/4_cts.odb \
    CONGESTION_REPORT=congestion.rpt PICTURE=congestion.png \
    QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/rrc_top/congestion.tcl

Over a partition the router has M6 across and M7 along and nothing else,
since the partition views block M1 to M5. A horizontal entry there is
therefore M6 and a vertical one M7. The report counts each gcell once per
direction, so its sums are lower than the router's own total.

Causes
------

The router counts far fewer M6 tracks over the partitions than the layer
holds. A gcell is 0.57 um, which spans 8.9 M6 tracks at the 64 nm pitch,
but over a partition the router gives M6 a capacity of 4 a gcell, about
half. This matches its rule of halving a layer that only wide vias can
reach, although the installed version was not read to confirm the cause.
The platform's 25% reserve then rounded the 4 tracks down to 3. The M6
resources of the router show the effect:

==================================================== ==============
Case (no reserve unless given)                       M6 resources
==================================================== ==============
partitions removed                                   2,742,731
partitions in place                                  1,547,779
partitions in place, M6 straps removed               1,662,693
partitions in place, M6 reserve 0.05 or 0.10         1,242,315
partitions in place, M6 reserve 0.25 (the old run)   1,111,093
==================================================== ==============

The straps cost 4% of M6 in this count, and at the middle of the east bank
column they cover 12.1 um of the 226.8 um height (5.3%), within the budget
of a tenth.

The second cause is the number of nets that must cross the west edge of
the east bank column. The table counts the nets whose pins lie on both
sides of a vertical cut, on the placement of run record rrc_top_clock:

========== ================ =================================================
Cut x (um) Nets crossing    Largest groups
========== ================ =================================================
100        1,326            write buses 1,020, row_tag 64, hdr_start 44
176        1,888            write buses 1,020, crossbar buffers 453, row_tag 64
250        1,288            crossbar buffers 514, write buses 479
376        1,120            repair buffers 652, answer_data 398
========== ================ =================================================

Every write-bus pin of a bank faces the channel between the bank rows, so
all 1,020 write-bus nets enter the east bank column at mid-height. In the
router's count the cut at x 176 um offers 1,508 M6 tracks over the two
banks (4 per gcell) and about 590 tracks in the 12 um row channel, about
2,100 in all. The nets need 90% of them, spread over the whole height.

The third cause was the read crossbar. Left free, 2,560 of its 4,104 cells
sat in the channel west of the directory between y 60 and 220 um, 1,031 in
the row channel and 468 in the channel between the bank columns. Of the
1,020 west ends of the nets that cross the directory, 922 lay between y 60
and 160 um, and 1,820 of their 2,688 east ends lay between y 60 and 120 um.
The nets therefore crossed the directory on M6 within about 100 um of its
218 um height.

Changes
-------

flow/rrc_top/global_route.tcl is the top's own global-route setting. It
reads the partitions' settings of flow/common/global_route.tcl and then
sets the M6 reserve to 0 and the M7 reserve to 0.10. The router already
keeps half of M6 free over the partitions, so a reserve on top of that is
not needed, and any reserve above zero drops a gcell from 4 tracks to 3.
config.mk points PRE_GLOBAL_ROUTE_TCL at it, and the placement report's
trial route (flow/rrc_top/report.tcl) reads it too.

flow/rrc_top/setup.tcl puts the read crossbar into the east fence with the
response units, as the plan places it. Its outputs then stay inside the
east strip, and the banks' read data cross the directory at the heights of
their pins, which span the banks' east edges.

Results
-------

All trials use ten extra iterations on the same views.

=================== =========== =========== =========== =========== ===========
Item                old run     reserve     reserve     crossbar    crossbar,
                                0.10        0           in east     no gates
=================== =========== =========== =========== =========== ===========
M6 reserve          0.25        0.10        0           0           0
crossbar            free        free        free        fenced      fenced
M2 overflow         2,363       937         192         156         160
M3 overflow         1,594       246         178         6           5
M4 overflow         7,797       3,927       1,048       363         426
M5 overflow         1,043       243         127         1           6
M6 overflow         13,727      9,340       3,436       631         630
M7 overflow         1,266       305         174         2           4
total overflow      27,790      14,998      5,155       1,159       1,231
over u_bank2, H/V   4,962/922   3,214/194   684/138     286/0       329/0
over u_bank3, H/V   4,093/685   2,365/170   479/134     267/0       313/0
over u_directory, H 5,946       5,749       2,672       10          3
channels, H/V       3,405/2,013 2,167/348   753/176     469/0       528/0
worst setup, SS     -500.7 ps   -583.6 ps   -610.6 ps   -556.3 ps   -609.2 ps
worst hold          -79.5 ps    -120.2 ps   -220.8 ps   -91.9 ps    -96.5 ps
=================== =========== =========== =========== =========== ===========

The first three columns share the placement and clock tree of run record
rrc_top_clock. The last two were placed again with the crossbar fenced.
Their placement repair ended at -183.7 ps, as the old placement did
(-183.6 ps). The fourth column's clock tree was built by the shared clock
step while it still evened out gated branches (gates.tcl, since taken out
of the flow), and the fifth by the shared clock step as it stands now.

In the last trial what is left lies at the west edge of the east bank
column, at mid-height and in the row channel, and it is the
write buses. A write-bus net passes through 860 of the 900 congested
gcells of that report, which hold 1,169 of its 1,217 overflow. The
directory is clear.

Timing is taken without any repair, so it shows the route's parasitics and
not the design's end state. The worst setup path runs from a write-port
register to a bank's write-data pin (-609.2 ps into u_bank2/wr2_data[230]
in the last trial). The worst hold path of the old placement was the scan
enable of spare flops (-220.8 ps at spare_118_flop/SE), and that of the
new one leaves the directory (-96.5 ps, u_directory/rsp_valid[1] at FF).

On the last trial's parasitics the partitions arrive 29 to 37 ps ahead of
the top's register mean at SS and 20 to 31 ps ahead at FF, against -5.1 to
+6.2 ps and -1.7 to +9.5 ps at the end of the tree step. The branches are
timed on the placement estimate, as run record rrc_top_clock noted.

Write-bus repeaters
-------------------

The M6 halving over the partitions is the router's rule for transition
layers. M6 counts as one because the default M5 to M6 via is wider than
0.8 of the M6 pitch, and the router then halves M6 in every gcell above an
M5 obstruction larger than a gcell, to leave room for wide vias. With the
M5 obstruction taken out of the bank's view, M6 resources rise from
1,547,779 to 2,450,483. With the same obstruction given instead as a
routing blockage of the top, they stay at 1,547,779, so the halving follows
any M5 blockage and cannot be set aside without changing what the views
block. Over a partition no via reaches M5, so the halving holds back tracks
that only wires use, but the top's route has to live with it.

In the router's count the cut at x 176 um then offers about 2,100 tracks
across against about 1,900 nets, and the write buses need all of the row
channel's share because every one of them enters the east column there. The
router does not move about 400 of them far enough north or south within its
iterations. The flow now gives every write bus that reaches both columns a
repeater in the column channel (flow/rrc_top/bus_repeaters.tcl, run by
repair.tcl after the placement repair), which drives the two east banks. The
repeaters are shared out over the channel's height in proportion to the
tracks across: weight 1 per micron beside a bank and 5 in the row channel,
and 8 um kept from the core edges::

    [INFO FLW-0943] Inserted 1043 write-bus repeaters in the column channel.

flow/rrc_top/global_route.tcl also lowers the top's M2 to M5 reserve from
the partitions' 0.15 to 0.05, since these layers exist at the top only in
the strips and channels.

The trials below ran on the fifth column's database, read back through DEF
with the same views, with ten extra iterations unless noted. Repeaters were
placed and legalized in the trial session. The read crossbar's repeaters in
the row channel between the east banks (323) were also tried in the column
channel, at the height of the next repeater of their chain.

============================ ========== ========== ========== ========== ==========
Trial                        total      M4         M6         east       SS setup
                             overflow   overflow   overflow   column     no repair
============================ ========== ========== ========== ========== ==========
as placed                    1,210      348        719        981        -616.2 ps
M2-M5 reserve 0.05           1,098      324        620        795        -576.7 ps
crossbar repeaters moved     1,232      373        728        1,024      -625.7 ps
both                         972        295        528        781        -627.6 ps
write-bus repeaters, even    510        187        302        238        -499.2 ps
repeaters, reserve 0.05      866        297        553        140        -480.9 ps
all three                    403        102        287        169        -474.7 ps
all three, weighted, 30 it.  61         40         21         13         -571.7 ps
============================ ========== ========== ========== ========== ==========

The east column column sums the congestion report over u_bank2, u_bank3,
the row channel between them and the column channel. Hold on the same
parasitics went from -101.6 ps to between -103.3 and -188.1 ps.

The router's result moves by some hundreds between trials that differ
little (510 and 866 above), so single figures in the table are not exact.
CUGR (global_route -use_cugr) on the unchanged database ended with 69,746
wire overflow in its own count and was not pursued.

Moving the crossbar repeaters did not help on its own. In the flow it was
tried before detailed placement, where repair's repeaters still stand over
the east banks, and it moved 1,024 of them. That run was stopped after five
iterations at 3,071 overflow, against 2,531 at the same point without the
move, and the move was left out. Its effect on a finished route was not
measured.

The repeaters cost setup time. The placement repair ends at -275.1 ps into
u_bank2/wr0_data[254], against -183.7 ps before, since a bus now
runs up to 110 um north or south to its repeater and back to its pins.

Global route of the flow
------------------------

The flow's own global route (30 extra iterations, no congestion allowed)
first ran on the fourth column's database. Its reports after 5, 10 and 15
extra iterations list 13,269, 1,577 and 1,727 overflow in 10,002, 1,269
and 1,488 congested gcells (the first report stops near 10,000 entries).
The overflow stopped falling after the tenth iteration, and the run was
stopped by hand at its 16th, so it has no final figure.

With the write-bus repeaters and the 0.05 reserve, the flow was run again
from the global placement of the fifth column (placement repair, detailed
placement, clock tree, global route; build/rrc_top_r). Its reports after
5, 10, 15 and 20 extra iterations list 2,531, 440, 67 and 20 overflow.
After 30 the router stopped with overflow and the step failed as
configured::

    M4      804832   355538   44.18%   2 / 0 / 111
    M6     1547779   541151   34.96%   1 / 0 /  55
    Total  7444954  2585883   34.73%   3 / 0 / 166
    [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report keeps 10 gcells, all over the east banks at their
west edge. Eight lie in one row over u_bank3 at y 46.7 um, x 175.6 to
180.1 um, where an M6 strap leaves the router 2 tracks across, and two at
x 185.8 um next to the row channel. The flow's database after the tree
(build/rrc_top_r/results/4_cts.odb) timed -79.5 ps into the partitions
(u_bank2/wr0_data[255]) and -256.1 ps out of them (u_bank1/rdata[237]) on
placement parasitics. The failed route was not timed, since its database
keeps no routes. The closest trial (the last row of the table) gives -571.7
ps setup and -188.1 ps hold without repair.

.. image:: rrc_top_congestion.png
   :width: 480
   :alt: the 10 congested gcells left after the flow's global route, at the west edge of u_bank3 and u_bank2

Clock gates at the top
----------------------

While the shared clock step evened out gated branches (gates.tcl), it ran
after the partition branches were connected. At the top it ran four rounds
without settling, and it put 62 buffers ahead of early gates on the old
placement and 50 on the new one::

    clock: round 0, mean 793.8 ps, 22 gates moved
    clock: round 3, mean 822.5 ps, 5 gates moved
    clock: 62 buffers ahead of early gates, 0 delay buffers taken from late gates

It moved the top's register mean later after the partition branches had
been timed to it, so that the partitions arrived 15 to 27 ps ahead of the
mean at SS at the end of the tree step, and 75 to 88 ps ahead on the
fourth trial's route parasitics. On those parasitics the top's registers
fell in two groups, about 1,000 between 820 and 860 ps and about 9,100
between 880 and 960 ps (latest arrival of each clock pin). Without it (the
fifth column) all but about 270 fall between 820 and 920 ps, 4,424 of
them between 820 and 840 ps.

Tried and not kept
------------------

The crossbar was first fenced into the channel west of the directory.
Global placement then diverged in its routability mode (GPL-0305). With
routability off it placed, but the fence held 2,188 of the crossbar's
2,820 cells between y 80 and 140 um, the placement repair inserted 13,598
buffers against 3,525 before, and setup repair ended at -1,201.6 ps. It
was not routed.

Changes to the M6 and M7 strap pitch were not tried, since the straps take
4% of the router's M6 count.

Recommendations beyond the top's flow
-------------------------------------

These need the partitions rebuilt or the floorplan changed, so they were
not made.

* Spread the bank's write-bus pins. All 1,064 write-bus pins sit on the
  channel edge (M5, x 2 to 142 um), so every write bus enters the east bank
  column at mid-height. A global route on an edited copy of the bank's LEF
  (the same database, ten extra iterations, no repeaters) tested moving
  whole producers to the bank's west edge on M4, spread over its height:

  ==================== ============ ============ ============
  Bank view            total        east column  over u_bank0
  ==================== ============ ============ ============
  as built             1,210        981          1
  wr3 on the west      559          60           9
  wr2, wr3 on the west 661          11           294
  ==================== ============ ============ ============

  One producer clears the east column. Two clear it too, but 532 nets then
  leave the west strip over u_bank0 at the heights of their write-port
  units. The west edge holds 2,238 M4 tracks, but only the 22.4 um nearest
  the row channel face the logic band. Beyond that the west data macro blocks M1
  to M4, so the bank reaches such pins on M5 over that macro (about 348
  tracks). One producer fits there, two do not.
* The row channel is worth about 49 horizontal tracks per micron in the
  router's count, against 7 per micron of M6 over a bank. A wider row
  channel than the plan's 12 um would add capacity where the buses cross.

Open points
-----------

* The global route does not converge (166 overflow in the router's count,
  10 gcells in its report), so grt_repair.tcl has not run, no timing after
  repair exists and the detailed route was not started.
* The last overflow sits where an M6 strap over u_bank3 leaves 2 tracks
  across at the bank's west edge. Moving the strap or the repeaters' heights
  around y 47 um was not tried.
* The write-bus repeaters lengthen the buses by up to twice 110 um. The
  placement repair ends at -275.1 ps against -183.7 ps before, and the trials
  without repair show hold down to -188.1 ps.
* The router's transition-layer rule halves M6 over every partition. The
  views cannot avoid it while M5 is blocked, and whether the detailed router
  needs that room has not been checked.
* The M2 to M5 reserve of 0.05 and the M6 reserve of 0 leave the detailed
  router little margin in the channels.
* With the crossbar in it, the east strip's rows are 86.1% full after the
  tree (80.9% on the old placement). The buffers of grt_repair.tcl will
  need room there.
* The partition branches are timed on the placement estimate and arrive
  20 to 37 ps early on route parasitics. If gated branches are evened out
  again at the top, that must happen before the branches are timed.

Route on the routed partition views
-----------------------------------

The top was built again from synthesis on views that ``make top-views``
wrote from the partitions' routed ECO databases (eco/results/6_final.odb
and its SPEF). The directory was being rebuilt with an RTL change inside
it while these views were taken, so its view is not final and every figure
in this section is an estimate. flow/rrc_top/abstract.tcl already reads
each partition's SDC without set_driving_cell, and the written
rrc_bank.views.sdc and rrc_directory.views.sdc hold none, so it was left
as it was. The views give these mean register arrivals:

============= ========== ========== ==========
Partition     SS         TT         FF
============= ========== ========== ==========
rrc_bank      301.8 ps   238.5 ps   202.0 ps
rrc_directory 344.8 ps   270.3 ps   227.5 ps
============= ========== ========== ==========

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

``make top-place`` and ``make top-cts`` ran unchanged with 4 threads. The
placement repair now ends at -75.9 ps (into
g_response[0].u_response_port/head[237] from u_bank1/rdata[237]), against
-275.1 ps on the trial views. The tree step put the partitions within
-6.4 to +5.4 ps of the top's register mean at SS and -15.3 to -3.7 ps at
FF, and inserted 10,321 hold buffers::

    [INFO FLW-0943] Inserted 1043 write-bus repeaters in the column channel.
    wns -75.9 ps, tns -336.4 ps, 11 failing endpoints, worst hold 21.1 ps
    Total          7445215       2395790           32.18%             4 /  0 / 123
    [INFO RSZ-0032] Inserted 10321 hold buffers.
    worst slack max -391.0
    worst slack min -12.5

The placement report's trial route (15 extra iterations, congestion
allowed) ended at 123 overflow (M4 46, M6 77). The 1,039 max_slew
violations that the placement report counts were not analysed.

Strap rows
~~~~~~~~~~

The spot of the earlier flow run (eight gcells over u_bank3 at y 46.7 um
beside an M6 strap) is made by three nets, two crossbar nets and
bus_repeater_209_out, whose repeater stands at y 62.1 um. The repeater
heights were still tried: the 155 write-bus repeaters within 0.3 um of an
M6 strap pair were moved to the nearer free row and legalized, and the
placed database was routed as the placement report routes it. The
overflow rose from 123 to 170 (M4 79, M6 88), which is within the spread
between trials, so the change was not kept. Moving the straps changes no
track count, and no soft blockage was tried.

Global route
~~~~~~~~~~~~

The flow's global route with 30 extra iterations and congestion allowed
reported 2,311, 414, 104 and 25 gcells of overflow after 5, 10, 15 and 20
iterations. Iterations past 15 took 3 to 5 minutes each on the shared
machine, and the earlier run had ended worse after 30 than after 20 (166
against 20), so the run was stopped at its 21st and the flow now stops
after 15. Its route takes 25 minutes and ends at 99 overflow in the
router's count, in 44 gcells of the report, scattered over all five
partitions and the channels, none above 1 (map below)::

    M4              804327        342601           42.59%             2 /  0 / 44
    M6             1547779        559228           36.13%             1 /  0 / 52
    Total          7444604       2475495           33.25%             5 /  0 / 99
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:25:06

.. image:: rrc_top_route_congestion.png
   :width: 480
   :alt: the 44 congested gcells left after 15 extra iterations, scattered over the partitions and the channels

The flow's step stopped twice after its route. The incremental route that
the step opens and closes around power recovery passes no flag to allow
congestion, so it stopped on the same overflow (GRT-0116).
flow/rrc_top/global_route.tcl now adds the flag to every closing
incremental route of the session. The antenna repair then found no diode
cell (GRT-0246) and dropped the global routes, so the next parasitic
estimate stopped::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A session of its own showed the routes present after the incremental route
and gone after repair_antennas. config.mk now skips the antenna repair
after global route, which cannot insert a diode on this platform.

The repair after global route (grt_repair.tcl) then started from::

    grt repair: before
    worst slack max -616.8
    worst slack min -216.4
    tns max -3392009.2

Its repair_design had worked through 43,000 nets in about 60 minutes, with
no progress in its last 13, and was stopped unfinished, so no 5_1_grt.odb
exists and the detailed route, the ECO round and the GDS were not run. The
same route, saved and timed in a session of its own without any repair,
gives these figures on its parasitics:

=================== ================ ===============
Item                SS               FF
=================== ================ ===============
worst setup         -616.8 ps        -150.1 ps
setup TNS           -3,392,009.2 ps  -44,482.4 ps
worst hold          -163.9 ps        -216.4 ps
hold TNS            -68,162.0 ps     -226,383.2 ps
=================== ================ ===============

The worst hold endpoints are popped_write of the response ports at FF.
Among the worst setup endpoints at SS are the clock-gate enables of the
response buffers (-503.9 ps at g_response[1].u_response_port/g_entry[0]).

Sign-off was run on this state. bench, coverage, mutants, design and size
pass, goals stays open on bench_segments_per_cycle (3.586 against 3.95),
and every layout and timing check fails because
build/rrc_top/eco/results/6_final.odb does not exist.

Open points of this run:

* grt_repair.tcl on the top has not finished. Its repair_design alone
  runs past an hour, and the setup repair that follows starts from a TNS
  of about -3.4 us at SS.
* The route ends at 99 overflow after 15 iterations. Whether the detailed
  router clears it has not been seen.
* The changes to the flow were each checked only by the run that followed
  them. The incremental-route flag and the skipped antenna repair stop the
  two errors above, but the step has not yet run to its end.
* The placement report counts 1,039 max_slew violations, and the tree
  step left 10,321 hold buffers. Neither was analysed.


.. image:: rrc_top_route.png
   :width: 600
   :alt: the top after its clock tree, with the partitions, the strips and the channels
