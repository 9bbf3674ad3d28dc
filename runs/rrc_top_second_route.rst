rrc_top second route
====================

The top was built again from synthesis on the partitions' current views
(the directory's views written after its setup mending) with four changes
to its flow: no partition clock latency in the flow constraints while the
clock is ideal, a second setup repair after legalization, the clock nets
held to M5 to M7 with a resistance-aware global route, and a detailed route
bounded to 8 iterations. Placement, the tree and the global route use 8
threads, the detailed route 12. Every top figure rests on partition views
and typical-only SRAM models, so it is an estimate.

Placement
---------

The placement report times the top with the func constraints, and the
flow's repair with the flow constraints, which held each partition clock
pin ahead of the top's registers by the partition's insertion delay while
the clock was ideal. OpenSTA already takes a view's clock tree path out of
its arcs while the clock is ideal (the "macro clock tree delay" line of a
path into a partition), so the latency counted the insertion twice. On the
placement of run record rrc_top_full_pass, the same write path shows it::

    func constraints   u_bank2/wr0_data[238]   slack +177.6 ps
    flow constraints   u_bank2/wr0_data[238]   slack -124.1 ps   (clock network delay -301.7)
    func constraints   u_bank1/rdata[237]      slack  -75.1 ps
    flow constraints   u_bank1/rdata[237]      slack +226.6 ps

So the repair after placement worked on write paths into the banks that
were not late and left alone the read data paths that were. The latency
is now gone from flow/rrc_top/flow.sdc.

With the latency gone, the repair met every endpoint (+0.1 ps), but the
placement report still gave -75.3 ps on the same read data path. The
repair had spaced the four repeaters of u_bank1/rdata[237] evenly over the
south banks, 73 ps a stage, and legalization then moved them to the nearest
rows, which lie only in the channels and strips, up to 140 um away::

    after repair       wire3959 (205.1, 25.0)  wire3958 ... wire3956   slack +61.1 ps
    after legalizing   wire3959 (172.6, 25.4)  wire3958 (320.1, 45.4)
                       wire3957 (321.2, 65.3)  wire3956 (422.0, 5.1)   slack -75.3 ps

Two of the repeaters then sit side by side in the channel west of the
directory, and the wire stages grow to 150 ps. flow/rrc_top/place_repair.tcl
repairs setup once more on the legal placement and legalizes again. It
removed 2 buffers and resized 14 cells, and the new cells moved at most
0.1 um::

    [INFO RSZ-0094] Found 15 endpoints with setup violations.
        final |       2 |      14 |        0 |      0 |     0 |    -0.0% |    2.030 | ...

The figures are at SS in func mode, on placement parasitics with ideal
clocks:

========================== ===================== =====================
Figure                     rrc_top_full_pass     this run
========================== ===================== =====================
worst setup slack          -75.1 ps              0.0 ps
TNS                        -302.3 ps             0.0 ps
failing endpoints          20                    0
worst hold                 +21.4 ps              +21.6 ps
cells                      42,369                42,443
row utilization            38.7%                 38.7%
========================== ===================== =====================

The placed top now lies within the 47 ps target. The worst endpoints are
write port 3's tile_start registers behind u_directory/cancel[3] (0.0 ps)
and port 0's head registers behind the south-west bank's read data.
runs/rrc_top_place.png is this placement.

Constraints and crossings
-------------------------

The base banks tie write_due low, and their views give the pin no arc, so
sign-off found the directory's four write_due inputs unconstrained. The
three mode constraints of the top now hold u_bank0 to u_bank3/write_due at
0. eco/README.rst notes that the respun top must drop that line, since the
write_due patch makes the pin live.

signoff/rrc_top.toml now lists the APB handshake: core_request,
acknowledge and the core reset state as synchronisers, and the held command
and the read word as qualified data. The flip-flop that hands rst_n to the
five partitions is listed as scheme other, because the check wants a chain
of two stages at one level and this chain goes on inside each partition,
where the partition's own crossings check covers it. The specification now
states that this flip-flop is the one first stage that drives more than the
next flip-flop. On the database of run record rrc_top_first_route::

    PASS  crossings    10 of 10 items passed
        note: listed with a reason, and not verified: other/rst_n
    PASS  exceptions   3 of 3 items passed, 925 s
    FAIL  constrained  26 of 27 items passed, 925 s
        fail pending/*: nothing fails under the pending row rrc_top:constrained: remove the row
    PASS  sdc          30 of 30 items passed, 928 s

A first static entry for write_due matched nothing once the case analysis
held the pin, and was dropped. Both pending rows are removed.

Scan shift
----------

The walk of the scan shift script stopped at the AND gates that hold
scan_out low outside test mode, so every chain of the top ended without
reaching its port (chain 4 after 88 flops, chains 0 to 3 after 6,794 or
6,789 flops once the partitions' walks existed). The walk now passes an AND
gate whose other inputs come from test_mode through buffers, which the
shift holds at 1.

Clock tree
----------

The tree step is unchanged. Its gate rounds and partition branches end as
in run record rrc_top_full_pass::

    clock: clk 64 gate delay cells added, 0 taken, gates -17.7 to 12.5 ps from the register mean 822.1 ps
    clock: slow top registers 10645, arrival 761.0 to 903.6 ps, mean 789.1 ps
    clock: slow u_bank3/clk      pin   480.9 ps + insertion  301.7 ps =   782.6 ps,   -6.5 ps from the top mean
    clock: fast u_bank3/clk      pin   276.3 ps + insertion  202.0 ps =   478.3 ps,  -17.8 ps from the top mean
    clock: setup violations 2382, hold violations 28

The bounded setup repair after the tree ended at -109.0 ps (g_response[3]
head[155], behind u_bank1's read data), against -129.1 ps before, and hold
repair inserted 722 buffers (586 before).

Global route
------------

The clock nets are held to M5 to M7 and the route is resistance aware, as
in the trial of run record rrc_top_first_route. No repair follows the
route on the top. On the global-route parasitics, with the flow
constraints::

    grt repair: before
    worst slack max -416.0
    worst slack min -58.2
    tns max -1016202.6

=================== ================ ================ ================
Figure              first route      trial (same      this run
                                     settings)
=================== ================ ================ ================
overflow            253              356              625
overflow on M6      169              259              377
overflow on M4      83               not recorded     244
setup               -619.0 ps        -464.3 ps        -416.0 ps
setup TNS           -774,068 ps      -922,100 ps      -1,016,203 ps
hold                -195.8 ps        -78.7 ps         -58.2 ps
route time          29 min           not recorded     26 min 39 s
=================== ================ ================ ================

The worst setup and hold improved again, but the overflow grew to 625,
mostly on M6 over the partitions, where the resistance-aware route lifts
long nets, and on M4 in the strips. The placement report's trial route,
which has neither setting, gives 242 overflow on the same placement. Its
worst paths are write port 0's bus bits into the east banks (-392.3 ps,
three stages from bus_data through one BUFx4f bus repeater in the column
channel to u_bank2 and u_bank3), then the read data of u_bank1 (-295.0 ps).
The detailed route was started on this route all the same, because the
session had no time for a third.

Detailed route
--------------

The detailed route now stops after its ninth iteration (iterations 0 to 8,
DETAILED_ROUTE_END_ITERATION = 8 in the top's configuration) and took
1 h 30 min with 12 threads. The violations after each iteration::

    iteration      0       1       2      3      4      5      6     7     8
    violations 59,425  22,152  22,236  5,398  2,680  1,706  1,315   995   920
    minutes      19.4    20.5    12.0   13.9    7.6    4.1    4.8   3.1   4.2

The route was still converging when it stopped, by about a quarter an
iteration at 3 to 5 minutes each, so the ECO round's route of the touched
nets now runs 6 iterations rather than 3. Of the 920 violations, 380 are
end-of-line keep-outs, 279 shorts, 100 metal spacings, 87 end-of-line
spacings and 56 cut spacings. 841 of them lie in the east strip west of its
middle (x 420 to 440 um), most between y 40 and 120 um, and 75 where the
row channel meets the column channel (x 180 um, y 80 um). The east strip
holds the response ports and the read crossbar on 55 to 70% of its rows,
and every read data bit of the four banks comes down from M6 and M7 to
the crossbar's first gates along its west edge.

ECO round
---------

The ECO round's first extraction stopped in the clock balance report,
which met output ports among the ends of the input paths (apb_rst_n forces
the APB outputs low without a register), and flow/common/balance.tcl now
skips ports there. On the extracted wires, with the flow constraints::

    balance: routed, slow, port registers 2676, worst offset +78.7 ps, 193 beyond 47.15 ps
    eco: routed
    worst slack max -503.5
    worst slack min -104.8
    tns max -1218880.8
    u_bank3/wr0_data[188] (rrc_bank)     1505.5 2009.0 -503.5 (VIOLATED)
    g_response[2].u_response_port/g_entry[4].stored[93]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  646.9  546.6 -100.3 (VIOLATED)

The worst slews are 2.3 to 3.0 ns on the reset synchronizers' and the port
units' hold gates (u_apb_reset_sync/_05_/A at 3,024 ps), which no repair
after the tree has sized on the top. The setup repair stopped once on
RSZ-0074 and repaired by sizing alone, to -336.5 ps with 3,128 cells
resized, and 20 hold endpoints took a delay cell. 4,644 nets were then
touched. Their route stopped on a pin that lost its access point beside a
new cell (DRT-1231 at g_write[2] bus_data[92] SE), and its second start
counted 22,188 violations at a tenth of its first iteration. At the 3 to 20
minutes an iteration of the main route, it could not have ended in time for
the final step and a sign-off run, so it was stopped. The final step and
the GDS were made from the detailed route's database, with the ORFS
targets do-finish and do-gds run by hand into the ECO folder, as in run
record rrc_top_first_route. The ECO round of the top has therefore still
not ended.

Sign-off
--------

signoff run signoff/rrc_top.toml --record on that database::

    PASS  crossings    9 of 9 items passed, 107 s
    OPEN  electrical   0 of 19 items passed, 272 s
    OPEN  slack        32 of 45 items passed, 276 s
    OPEN  ir           0 of 2 items passed, 736 s
    OPEN  routing      3 of 33 items passed, 890 s
    OPEN  clocks       18 of 24 items passed, 1036 s
    PASS  constrained  26 of 26 items passed, 1036 s
    OPEN  lvs          6 of 7 items passed, 1184 s
    OPEN  drc          3 of 11 items passed, 1836 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rrc_top:record: remove the row
    SIGNOFF FAIL rrc_top (not signed off): 20 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The only failure is the pending row of the record check, which this run
made good by writing the top's figures to runs/signoff.csv. The row is
removed, and every other miss stands in signoff/pending with its figure.
Levels stays open because the directory's sign-off report in this build
comes from its database before the mending step.

=========================== ====================== ======================
Figure                      rrc_top_first_route    this run
=========================== ====================== ======================
setup, func, SS             -591.5 ps, 8,630       -503.5 ps, 9,377
                            endpoints              endpoints
hold, worst mode and corner -204.0 ps              -104.8 ps
hold endpoints at FF        2,482                  915
output setup                -76.5 ps (req0_ready)  -111.7 ps (req0_ready)
port-register skew, SS      227.9 ps               78.7 ps
clock slew, TT              193.2 ps               101.3 ps
slew, SS                    2,820 pins             2,782 pins (worst
                                                   3.024 ns)
routing rule violations     thousands              915
LVS shorts                  393                    92
DRC markers judged          over 300               79
IR drop VSS, VDD            24.754%, 4.70%         26.598%, 4.70%
crossings                   64 unlisted            pass
constrained                 4 endpoints            pass
power                       not recorded           206.3 mW
=========================== ====================== ======================

The worst setup path is still write port 0's bus bit 188 into the east
banks, through one BUFx4f bus repeater in the column channel that drives
the wire over the east bank column. The worst hold paths are the scan
inputs of port 2's response entries. The VSS drop peaks at a register tree
buffer in the row channel (110.1, 110.7 um), while VDD drops 4.7%, and the
cause was not worked out.

The project's own checks on the same database:

========================= ====================================================
Check                     Result
========================= ====================================================
flat timing, slow         FAIL, setup -640.2 ps (9,946 endpoints), hold
                          -104.8 ps (177), 26 drivers without parasitics
flat timing, fast         FAIL, setup -227.6 ps (49), hold -100.3 ps (1,544)
channels                  PASS, widest 11.880 um (at most 12.0)
spares                    PASS, 7 of 7, 2.938% of the cell area
SLVT share                PASS, 0.00% of 54,906 cells
scan shift                PASS, 5 chains of 6,794, 6,794, 6,794, 6,789 and
                          88 flops (46 min in Icarus)
========================= ====================================================

Next steps
----------

The bus repeaters are BUFx4f cells, sized for the placement estimate, and
the wires they drive over the east banks cost up to 500 ps on the routed
database, so they need a larger drive before placement. The east strip's
read crossbar needs room along the strip's west edge, where every read
data bit comes down from M6 and M7, before the detailed route can end. The
ECO round needs its route of the touched nets to start from a database
with fewer violations, and a slew repair on the reset and hold-gate nets.
The directory's views must be written again from its mended database, and
the top built again on them.
