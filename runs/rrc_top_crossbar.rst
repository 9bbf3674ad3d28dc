rrc_top: room for the read crossbar
===================================

The top's detailed route at commit 914c2d9 stalled beside the directory's
east edge, among the read crossbar's nets (run record rrc_top_east_strip).
This record finds what crowded that part of the east strip and gives the
three changes that followed, judged at placement and global route.

Every build here ran on interim partition views written by
flow/rrc_top/abstract.tcl from the bank's and the directory's databases
after their clock trees (ODB and VIEWS_DIR pointed at 4_cts.odb, no
SPEF), because no routed partition of the mended RTL existed on this
machine. The LEFs match the final views pin for pin, so placement and
congestion compare directly. Timing rests on placement parasitics inside
the partitions and is an estimate.

What crowded the strip
----------------------

The top placed at commit a1aa5b3 on those views (make top-density, 10 um
windows, fill against the rows' area):

* Global placement could not meet its density in the east fence. The log
  gave a minimum feasible density of 0.59 (5,565 um2 of cells in 9,455 um2)
  against PLACE_DENSITY 0.55.
* The crossbar's AND-OR gates sat in a column at x 420 to 430 um, y 70
  to 160 um, at 45% fill but 17 to 20 pins a square um.
* Repair then put wire buffers on the banks' read data over the directory
  (BUFx12 and BUFx10, 180 um2 in that column). The fence step landed every
  cell over the directory in the nearest fence, the east strip's west edge,
  so the same windows reached 62% to 92% fill and 19 to 22 pins a square
  um, the most in the top.

A partial placement blockage over the crossbar's column at 35% or 50% in
global placement alone (two trials of 4 threads on the same database)
emptied the column to 20% fill and 8 to 11 pins, but pushed the response
units' flops to the strip's ends, where the fill rose to 80% to 89%. The
strip needs more room as well.

Changes
-------

* The channels between the bank columns and beside the directory are 8 um
  rather than 12 um. The row channel stays at 12 um, since it sets the
  die's height and so its width, and the channels held 13% and 17% cells
  at global route. The die is unchanged, and the east strip grows from
  41.5 um to 49.5 um.
* Global placement keeps a band 14 um wide and 130 um tall along the
  directory's east edge at mid-height to 40% density
  (flow/rrc_top/crossbar_room.tcl, a partial placement blockage that the
  scan stitch step removes again).
* The fence step moves every cell that repair left over the directory to
  the directory's west edge, into the channel beside it, rather than into
  the east fence. It moved 1,365 cells.

Placement
---------

=================================== ============== ==============
Figure                              a1aa5b3        678bf96
=================================== ============== ==============
east fence, min. feasible density   0.59           0.55
most pins a square um, one window   22.2           14.9
windows with 15 pins or more        11             0
fill of the crossbar's windows      47% to 92%     46% to 50%
fill of the directory's channel     up to 62%      up to 84%
=================================== ============== ==============

The directory's channel now holds the wire buffers at 6 to 8 pins a square
um. runs/rrc_top_place.png shows the new placement.

Global route
------------

make top-global-route on the placement above, 8 threads. Timing on the
interim views with the global route's parasitics at SS and FF, so an
estimate:

=============================== ================== ==================
Figure                          914c2d9            678bf96
=============================== ================== ==================
cells at global route           55,362             56,882
overflow, first route           0                  0
setup before grt repair         -90.9 ps           -25.9 ps
setup after grt repair          -44.0 ps           -13.3 ps
TNS after grt repair            -3,765 ps          -13.3 ps
hold after grt repair           +7.6 ps            +8.5 ps
overflow after grt repair       0                  0
most pins a square um           n/a                15.2
=============================== ================== ==================

The 914c2d9 column rests on the directory's final views of its 4fc5875
database and the bank's final views, so the timing columns differ in their
partition views as well as in the floorplan. The repair left 34 pins over
the slew limit of 320 ps, 27 of them at the write-bus repeaters' inputs in
the column channel (worst bus_repeater_385/A at 483 ps), which the ECO
round's touchup drives from a strong buffer. After the route that followed
repair, the parasitic estimate found no route to 71 pins (EST-0350), most of
them clock buffers' pins in the response units, and the detailed router
has to extend their guides.

Detailed route
--------------

make top-route on that global route at commit 9a3c378, 8 threads beside
the directory's route (2 h 16 min, peak 23.9 GB). Violations after each
iteration of the router:

============================ ====== ====== ====== ====== ====== ======
iteration                    0      1      2      3      4      5
============================ ====== ====== ====== ====== ====== ======
914c2d9                      47,794 24,600 25,067 18,014 16,376 15,107
9a3c378                      35,148 10,915 10,089 2,254  1,159  786
============================ ====== ====== ====== ====== ====== ======

It fell to 15 by the 15th iteration and stayed at 2 or 3 from about the
30th, and the router stopped after its 57th with 2. Of the 786 left after the fifth, 485 lay in
the east strip, 199 in the west strip and 90 in the row channel. The two
that remain are M2 spacings between u_bank1's obstruction and the net
g_write[3].u_write_port/_0195_, whose wire runs along the bank's west edge
at x 14.243 um (y 59.4 and 83.1 um):

    violation type: Metal Spacing
        srcs: inst:u_bank1 net:g_write\[3\].u_write_port/_0195_
        bbox = (14.2430, 59.4360) - (14.2560, 59.4540) on Layer M2

The first step of make top-eco extracted the routed top (interim views,
so an estimate): setup -39.6 ps (TNS -265.7 ps) and hold -0.8 ps, and
179 pins over the slew limit of 320 ps, 109 of them on the read crossbar's
gates, 108 inputs (worst u_read_crossbar/_3623_/B3 at 427.8 ps) and 37 the
write-bus repeaters' inputs (worst bus_repeater_385/A at 556.5 ps). The
crossbar's gates now spread over more of the strip, so the nets that
reach many of them are longer than the global route's repair saw.

The ECO round's repair then mended one hold endpoint with a delay cell
and touched 316 nets, whose route took a second start after the router
lost a pin's access point (DRT-1231 at a response entry's SE pin) and
was stopped in its second iteration, about 35 minutes in, to keep memory for
the directory's route.

The crossbar's room thus removes the stall. The build rests on interim
partition views, so it is a trial: the top must be built again on the
partitions' final views of the mended RTL, and its ECO round, which routes
again the nets that the route leaves in violation, and its sign-off follow
there.
