rrc_top placement
=================

The top was placed at 943 ps with the four bank slices and the directory
as blocks, on a die of 462.24 x 231.12 um (core 457.92 x 226.8 um). The
partitions' timing views are estimates: they come from the placed
partitions (the bank slice as placed for its clock tree run, the
directory from commit 8420bbc), with placement parasitics, an ideal clock and the
typical-only SRAM models. The write-port units are fenced into the west
strip and the request and response units into the east strip.

The first run stopped in detailed placement, because two wire buffers that
repair had dropped over the directory lay 46 um from free rows, beyond the
reach of 54 um that the flow then allowed once the channel beside the
directory was full::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire2530
    [INFO DPL-0035]  u_read_crossbar/wire3472

The reach is now 100 um, and the second run placed every cell.

Result
------

===================== ==================================================
Item                  Value
===================== ==================================================
cells (own logic)     6,711.7 um2 in 38,435 cells, and 7,253 taps
rows                  19,642.4 um2 in strips and channels, 35.2% used
Vt mix                37.8% RVT, 62.2% LVT
setup, SS             WNS -679.2 ps, TNS -8,449.6 ps, 151 endpoints
hold                  +22.5 ps
max slew              404 violations
===================== ==================================================

The top misses the placement budget of about -47 ps by far. Its worst
paths all start at the last stage of the core reset synchronizer and end
at the ready and valid outputs of every port::

    slack_ps  arrival stages  start                                  end
      -679.2   1122.2     12  u_core_reset_sync/stage[2]$_DFF_P_/QN  rsp3_valid
      -554.8    997.8      9  u_core_reset_sync/stage[2]$_DFF_P_/QN  rsp0_valid
      -471.6    914.6     12  u_core_reset_sync/stage[2]$_DFF_P_/QN  req3_ready
      -116.4    559.4      8  u_core_reset_sync/stage[2]$_DFF_P_/QN  wr0_ready

Ready and valid are held low while the second or third synchronizer stage
is in reset. One flop in the channel between the bank columns gates
outputs on both the west and the east edge, 230 um away on either side,
with 473 ps left after the 470 ps output budget. No placement can meet
that. The gate must be registered near each port group, from stages that
have already resolved, without opening a cycle in which a port accepts a
transfer while the logic behind it is in reset. That RTL change has not
been made yet.

A third run added a setup repair after placement (flow/rrc_top/repair.tcl).
It brought the worst path to -274.1 ps, still at rsp3_valid, and the run
was then stopped by mistake before detailed placement::

    final |  37 | 266 | 76 | 153 | 2 | +0.0% | -274.052 | -27160.5 | -423466.5 | 4179 | rsp3_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.

A fourth attempt held the port gate in a register beside each port unit,
loaded with the hold of the cycle before. It closes the ports in the first
cycle of the logic's reset, but one edge later after rst_n falls than the
specification states, and the top bench's core_reset run failed on it::

    BENCH FAIL edge 1921: port 0: ready or valid high 2 edges after rst_n fell

That change was not kept. Meeting the specification's timing without a
gate that spans the die needs the second and third stages near each port
group, which means a synchronizer first stage that feeds several second
stages. That choice is still open.

The next paths are ordinary port paths: the response port's head register
to rsp outputs (-99.0 ps, three stages) and rsp3_ready into the response
buffer's write pointer and clock gates (-90.9 ps).

Registered port hold
--------------------

The top's synchronizer now has four stages, and each of the twelve port
units keeps its own hold register, loaded from the decode of stages two and
three (commit 031b5c0). The ports close on the third edge after rst_n falls,
as the specification and the top bench now say. The run placed the top
from that RTL on the same partition views as above, so its figures are
estimates too. All twelve hold registers survive synthesis, and their
inputs meet timing by 225 to 468 ps.

===================== ================ ================
Item                  before           registered hold
===================== ================ ================
setup, SS             -679.2 ps        -185.3 ps
TNS                   -8,449.6 ps      -9,817.3 ps
failing endpoints     151              214
hold                  +22.5 ps         +23.2 ps
max slew              404              507
cells (own logic)     6,711.7 um2      6,949.8 um2
===================== ================ ================

The reset path has left the worst paths. What remains::

    rsp3_valid  hold_copy/QN -> AND3 (176 ps) -> output2392 -> pin   -185.3 ps
    rsp3_last   head -> output buffer -> pin                          -136.0 ps
    east port registers from u_core_reset_sync/stage[3], 14 buffers   -161.5 ps

The placer left the output buffer of rsp3_valid at (368.0, 4.9) um, 100 um
from its pin at (462.2, 105.2) um, which costs 153 ps of wire. The output
buffers belong to no fence, and the logic reset of the east strip still
comes from one register. Both are listed as L3 in the review table.

Trial global route and M6 at the east bank column
-------------------------------------------------

The same run's report routed the placed top globally (M2 to M7, no
adjustment, 15 congestion iterations, 54 minutes). It does not converge::

    Layer   Resource   Demand    Usage   Overflow
    M2        636645   307746   48.34%     13,624
    M4        653800   306962   46.95%     22,355
    M6       1111093   709739   63.88%     60,274
    M7       1862330   335339   18.01%      2,340
    Total    5745603  2442523   42.51%    103,253

    east bank column cut at x 246.564 um, y 2.196 to 228.948 um
    nets crossing the cut: 1184, on M6: 810
    M6 tracks at the cut: 3543, under straps: 244 (6.9 %), free: 3299
    M6 use at the cut: 24.6 % of the free tracks

The power straps take 6.9% of the M6 tracks at the cut, inside the
specification's tenth and the plan's quarter, and signals use a quarter of
the rest, so the column cut itself is within budget. The report does not
locate the overflow by region, and no congestion map of this run was
drawn, so where M6 overflows is not known yet. With global route parasitics the
worst setup path is -459.6 ps, all on write-bus data into the banks. That
run used the bank view with the old pin order, grouped by producer; the
bank's pins are now interleaved by bit, and the top has not been placed
on the new view yet.

Views of the routed bank
------------------------

A placement of the top on the routed bank's views (commit 973ed7b) and the
directory's placed views was stopped in its setup repair at -445.3 ps.
The routed view carries the bank's clock insertion delay (about 380 ps at
the slow corner) in its arcs, while the top's clock is still ideal at
placement, so every path into or out of a bank looks that much later.
Until the top has its own tree, its placement must set the partitions'
insertion delay as clock latency on their clock pins, or be judged on
views with an ideal clock. No figure of that run is used.

Routed views, spares, scan and port buffers
-------------------------------------------

The top was placed again (commit 679a5cd) with the flow past placement:
the partitions' insertion delay as latency on their clock pins, spare
clusters, the top's scan stitch, and the port buffers moved to their pins.
Its partition views were written by flow/rrc_top/abstract.tcl from routed
databases before their ECO round, the directory from the run of
rrc_directory_route and the bank from that of rrc_bank_route (before its
spares), one corner a session. They are trial views, kept outside the
repository, and the figures below are estimates.

::

    [INFO FLW-0949] Inserted 357 spare clusters (353 on a 7.5 by 10.0 um grid), 265.5 um2, 4.08 % of 6503.8 um2 of cells.
    [INFO FLW-0975] Stitched the clk scan flops into chains of 2651, 2651, 2651, 2651.
    [INFO FLW-0976] Stitched 88 apb_clk scan flops into chain 4.
    [INFO FLW-0941] Moved 2394 port buffers to their pins.

The first attempt stopped in the stitch on ``lsort -stable``, which Tcl
8.6 does not have. The port paths of the earlier run are gone from the
worst list. What remains crosses the die between a partition and the
register block or the port strips:

=============================================== ========== ============
Path                                            slack ps   stages
=============================================== ========== ============
u_bank1/inject_taken to inject_valid[1]         -278.0     14
u_bank0/alive to g_write[3] hold_copy           -175.4     13
u_bank0/rdata_uncorrectable to response head    -124.7     14
rsp3_ready to a response entry's clock gate     -86.3      8
u_directory/rsp_kind[4] to response head        -84.0      11
=============================================== ========== ============

    wns -278.0 ps, tns -17063.1 ps, 433 failing endpoints, worst hold 21.0 ps

The inject_taken path runs through three wire buffers to the register
block and then, after its logic, 217 ps of slew and 71 ps of wire back to
the inject_valid register. These are RTL paths with logic at both ends of
a long wire.

Congestion by region
~~~~~~~~~~~~~~~~~~~~

The report's trial global route (M2 to M7, no adjustment, 15 congestion
iterations, 26 min 38 s at 4 threads) ends with 40,053 overflow, against
103,253 in the earlier run on the views with the old pin order::

    Layer   Resource   Demand    Usage   Overflow
    M2        634606   336572   53.04%     2,618
    M4        653295   324933   49.74%     8,207
    M6       1111093   605868   54.53%    24,733
    M7       1862330   250370   13.44%     1,591
    Total    5743019  2220642   38.67%    40,053

    overflow by region and layer (11681 congested gcell entries)
    channels       4372      over u_bank2   4115      over u_directory  6049
    over u_bank0   1063      over u_bank3   4714      west strip          55
    over u_bank1    874      east strip        1

    nets crossing the cut: 1170, on M6: 798
    M6 tracks at the cut: 3543, under straps: 244 (6.9 %), free: 3299
    M6 use at the cut: 24.2 % of the free tracks

.. image:: rrc_top_place_congestion.png
   :width: 480
   :alt: congested gcells of the top's trial global route, over the east bank column and the directory at mid-height

The congestion lies at mid-height, along the channel between the bank rows
and over the east bank column and the directory's west half, where the
read crossbar sits (3,088 of its 4,844 cells in the channel beside the
directory and 1,260 in the row channel). The banks' pins face that channel,
so the buses enter M6 at one height and cannot spread before they cross.
The column cut itself stays within the track budget of the plan. The top
was not routed in detail, since global route does not converge. With the
trial route's parasitics the worst setup path is -826.5 ps, on directory
response fields into the response ports.

Registered crossings
--------------------

The RTL change of row L4 in the review table was placed on the same trial
views and timed as flow/rrc_top/report.tcl times it: func.sdc, placement
parasitics and an ideal top clock, so a partition's outputs arrive 160 to
220 ps after the edge. The report's global route was not run.

Of the five paths of the run above, the first three carried logic at both
ends of a wire of 150 to 400 um. The CONTROL decode sat between bank 1 and
the inject_valid register near it, the alive decode sat between the banks
and all twelve hold copies, and the port select and its error OR sat in
the channel west of the directory, with a second wire to the east strip.
The answer kind fanned out to every data bit of the select, and
rsp3_ready passed four gates of push decode before the entry clock gates.

===================== ================ ================
Item                  before           after
===================== ================ ================
setup, SS             -278.0 ps        -109.5 ps
TNS                   -17,063.1 ps     -6,980.0 ps
failing endpoints     433              288
hold                  +21.0 ps         +19.4 ps
max slew              454              398
cells (own logic)     7,245.9 um2      7,298.5 um2
===================== ================ ================

The five paths now meet: inject_taken +270.1 ps, alive +207.5 ps,
rdata_uncorrectable +13.8 ps, rspN_ready +31.5 ps and the answer kind
+442.5 ps. What misses is the port select itself, from a bank's
rdata_port and rdata_valid through its decode and a buffer tree of 257
loads to the crossbar's AND-OR, and on to the response head::

    -109.5  u_bank0/rdata_port[1] -> g_response[3].u_response_port/head[242]/D
     -94.9  u_bank1/rdata[242]    -> g_response[3].u_response_port/head[242]/D
     -22.7  u_directory/cancel[0] -> g_write[0].u_write_port/drain_count[2]/D

The same family was -37.1 ps before, and +69.5 ps in the placement of an
earlier step of this change with the same select, so its figure moves by
more than 100 ps from one placement to the next. Placement is not timing
driven, and the flow's repair sees the partitions' outputs with their
insertion delay taken off and leaves these paths alone. A trial that delayed the directory's read
commands by the bank's four stages, so that the select came from
registers beside the crossbar, removed the family (-96.7 ps, on data
bits alone), but left the banks' rdata_port unused. Its mutant draw then
took a decoder flag of word 2, which CONTROL cannot reach, and the top's
mutants fell to 25 of 30 against a bar of 26, so that change was not
kept.

.. image:: rrc_top_place.png
   :width: 480
   :alt: rrc_top placed, banks in two columns, directory to the east, port units in the strips

The report's trial global route of this placement (commit 4d44028, 4
threads) ends at 37,878 overflow, with M6 at 23,591, and the same regions
as before (over u_bank2 5,424, u_bank3 4,151, u_directory 4,939, channels
4,469); the congestion map above is now this run's. With the trial route's
parasitics the worst setup path is -604.9 ps. M6 use at the east bank
column cut is 23.8% of its free tracks.

