rrc_top: the east strip and the scan order
==========================================

The top's detailed route on the mended RTL (run record rrc_port_faults,
section On the directory's views of 18f993b) fell from 46,897 violations
to 5,741 in eight iterations and then by about 4% an iteration. This record
finds where the violations lay and why, and gives the rebuilt top with the
two changes that followed.

Where the route stalled
-----------------------

The router writes its violations every five iterations. The report after
the fifth iteration (build/rrc_top/reports/5_route_drc.rpt-5.rpt) held
6,353 violations, all but 13 of them at x 400 to 450 um and y 75 to
150 um, in the east strip where the read crossbar meets the response
units:

====================== ===== =============== =====
Type                   Count Layer           Count
====================== ===== =============== =====
end-of-line keep-out   3,032 M2              2,461
short                  1,637 M3              1,972
end-of-line spacing      687 M4                860
metal spacing            537 M5                493
cut spacing table        400 V3, V4, V2        427
other                     60 M6, M7, V6        123
====================== ===== =============== =====

The global route had no overflow, so the router ran out of room to reach
pins rather than of tracks between regions.

Cell density by region
----------------------

The cells of the global-route database, summed by the region of their
centres (placement sites of each region, halo included):

=============================== ========= ======== =====
Region                          cells um2 area um2 fill
=============================== ========= ======== =====
east strip, x 422 to 462        6,774     9,240    73%
west strip, x 0 to 18           1,346     4,158    32%
column channel, x 162 to 174    474       2,772    17%
column channel, x 318 to 330    377       2,772    13%
row channel, y 109 to 121       419       3,600    11%
=============================== ========= ======== =====

In 10 by 15 um windows at x 430 to 460 um and y 60 to 180 um the fill
ranged from 64% to 95%, with 25 to 32 pins per square um. Its cells were the four response
units (1,181 um2 each), the read crossbar (539 um2) and 1,745 um2 of cells
that the flow added. Of these, 7,129 were hold buffers (HB4xp67, 728 um2),
more than any unit but the response units.

Hold buffers on scan links
--------------------------

Hold repair at the clock tree put 9,623 hold buffers into the top. 7,806 of
them each drove one scan input, the rest port and register inputs. The
SDFHx1 scan input holds at -4 ps at FF and the flop's QN switches in about
29 ps, so a scan link misses hold only when its capture clock arrives much
later than its launch clock. The chains were stitched by position alone,
in a serpentine of 20 um columns, and the response units' entries each
have a clock gate of their own:

=================================== ====== ==============
Scan link in the placed top         links  with a buffer
=================================== ====== ==============
both flops on one clock net         2,663  155
flops on two clock nets             8,076  7,653
=================================== ====== ==============

Changes
-------

* The top's stitch (flow/rrc_top/stitch.tcl) orders the flops of each
  clock net in the same serpentine and joins the clock nets one after
  another, ranked by the column and height of their mean position. The
  10,600 clk flops lie on 41 clock nets, and 42 links now join two nets.
* The west strip is 12 um rather than 16 um. The die stays 462.24 by
  231.12 um, so the east strip gains 4 um and starts at x 418 um.

The rebuilt top
---------------

make top-global-route at commit 914c2d9 on the directory's views of its
4fc5875 database, 8 threads. Placement parasitics up to the tree, the
global route's after it, figures at SS and FF with the partitions' abstract
views (estimates):

=========================== ================== ==================
Figure                      before (f8f330b)   after (914c2d9)
=========================== ================== ==================
hold endpoints at the tree  9,056              1,699
setup after the tree        -66.9 ps           -166.7 ps
register clock arrival      506 to 605 ps      527 to 639 ps
hold cells at global route  9,623              2,221
cells at global route       62,591             55,362
cell area at global route   9,484 um2          8,825 um2
east strip fill             81%                67%
west strip fill             40%                51%
overflow at global route    0                  0
setup before grt repair     -34.0 ps           -90.9 ps
setup after grt repair      -49.1 ps           -44.0 ps
TNS after grt repair        -15,068 ps         -3,765 ps
hold after grt repair       +7.6 ps            +7.6 ps
=========================== ================== ==================

Cell counts and fill come from each global-route database. The fill here
counts the strip's rows without the partitions' halo, so it reads higher
than the table above for the same cells.

After the tree the worst path in a session of its own was wr0_length[0]
into write port 0's tile_index[4], through the port's hold buffer (157 ps
in an HB4xp67, -185.0 ps), and the worst out of the partitions u_bank1's rdata_valid
into the response head registers (-166.7 ps). The global route's repair
takes both back.

After the global route's repair the worst paths are the response head
registers behind the read crossbar (bank 0's rdata_port through an AO221x2
select gate that drives 8 loads at 137.9 ps of slew, -44.0 ps at
g_response[0] head[249]) and the directory's cancel[2] across the die into
write port 2 (-34.3 ps at offset[4]).

Detailed route of the rebuilt top
---------------------------------

make top-route on that global route, 12 threads (after 20 minutes at 8
threads beside the directory's route, which a stop ended). It was stopped
after the router's report of its fifth iteration:

============================ ====== ====== ====== ====== ====== ======
iteration                    0      1      2      3      4      5
============================ ====== ====== ====== ====== ====== ======
before (f8f330b)             46,897 18,505 17,279 8,170  6,864  6,353
after (914c2d9)              47,794 24,600 25,067 18,014 16,376 15,107
============================ ====== ====== ====== ====== ====== ======

The route converges more slowly than before. 15,030 of the 15,107
violations lie at x 418 to 435 um and y 68 to 168 um, the west half of the
east strip beside the directory's edge, and the read crossbar's nets are
named in 24,449 of their sources (answer_data 1,840, the response units'
nets 1,495). The report of the build before gave 9,991 such names among
6,353 violations, which lay at x 425 to 450 um and y 75 to 150 um. Both
times the read crossbar's nets dominate, so the stall follows the
crossbar's cluster beside the directory rather than the strip's fill as a
whole, which the lower fill and the fewer hold buffers did not mend. The
crossbar's placement (its fence and density) is the next thing to change.
No routed database exists. runs/rrc_top_place.png shows this build
placed.
