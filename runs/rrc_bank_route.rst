rrc_bank routed and signed off
==============================

The bank slice went from a new floorplan through the clock tree, global
and detailed routing to GDS, and ``signoff run`` judged it. Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, 943 ps, with the SRAMs' typical-only views, so every figure that
touches an SRAM path is an estimate.

Floorplan
---------

The earlier global route did not converge, because each pin channel was
held free of cells by a soft blockage and every read word had to leave its
channel southwards and run under the macros to decoders placed in the east
region. The write data pins were also grouped by producer, so each bit's
four-way select gathered its inputs from across the whole south edge.

Two changes were judged at placement with the trial global route (M2 to
M5, 25% adjustment), in runs of 4 threads at the slow corner alone:

* the write data pins sit bit by bit across the four producers, bits 0 to
  127 under the low pair and bits 128 to 255 under the high pair, with the
  valid, address and credit pins between them;
* the channels take their pair's logic (no blockage), tried at the planned
  12 um and at 16 um.

=============================== ======== ======== ============ ===========
Floorplan                       WNS ps   overflow wire um      area um2
=============================== ======== ======== ============ ===========
producer pins, 12 um, blocked   +72.1    4,975    241,611      1,372.3
bit pins, 12 um, open           +0.5     0        127,897      1,377.4
bit pins, 16 um, open           +35.3    0        129,196      1,379.1
=============================== ======== ======== ============ ===========

Both open floorplans route. The 16 um channels keep 35 ps more slack on
the decoder paths, so they were kept, and the east region shrinks from 22
to 10.3 um. The utilization stays at 52.1%.

Clock tree and repair
---------------------

The flow now repairs at the slow and the fast corner together (CORNERS =
slow fast, with the SRAMs' one view in both). Four findings shaped the
tree step:

* Taking the SRAM clock pins off the tree and hanging them on the nearest
  ungated register leaf, as is done for scattered SRAMs, failed here. Only
  41 registers of the slice are ungated, and their leaves lay 67 to 101 um
  from the SRAMs, so hold fell to -176.4 ps. The stock tree clocked the
  SRAMs at 416 to 474 ps against registers at 416 to 463 ps (mean 440 ps,
  placement parasitics), so it was kept.
* With the platform's cell list, hold repair at both corners stopped at
  its buffer limit (RSZ-0060, 4,887 buffers). Every write-bus input needs
  about 35 ps at the fast corner, because its minimum budget is 0 from
  the mean arrival and the 5% derates split launch and capture.
* Freeing the HB delay cells in the whole flow fixed that with 2,088
  buffers, but placement then took HB3xp67 as port and repair buffer
  (1,079 cells), and setup fell to -494 ps at global route. The HB cells
  are now freed only for the hold repair after the tree.
* The incremental global route after repair stopped on a few cells of
  overflow 1 or 2 at the write pins (GRT-0232) with the layers 21% used.
  The partitions now route globally at a 15% adjustment.

Two RTL changes followed the first sign-off run. The SEC-DED flags are
registered per word and merged after the register, and each word's
syndrome is formed from the SRAM read data ahead of the data register.

Sign-off runs
-------------

The slice of 20bb851 reads +47.6 ps at placement (slow corner, placement
parasitics, no overflow in the trial global route), -10.6 ps of setup
and -5.3 ps of hold after the tree's repair, and -5.1 ps of setup after
the repair at global route, all from the flow's own reports.

=================================== ============== ==============
Item                                first routed   second routed
=================================== ============== ==============
RTL and flow                        dfbad80 RTL,   20bb851
                                    2632d43 flow
setup, SS (worst, endpoints)        -19.5 ps, 28   -38.2 ps, 75
hold, FF or test modes              -2.8 ps, 3     -22.9 ps, 1
clock slew, TT (limit 60 ps)        93.0 ps, 10    207.8 ps, 22
data slew, SS (limit 320 ps)        360 ps, 22     334 ps, 19
port buffers                        pass           scan_out[0], [3]
port-register skew (limit 47 ps)    pass           26.0 ps, pass
IR drop, VDD (limit 1.0%)           pass           0.74%
DRC, LVS, routing, equivalence      pass           pass
cell area                           1,756.9 um2    1,768 um2
wire length                         125,230 um     135,370 um
checks passed                       24             24
=================================== ============== ==============

Both runs end in SIGNOFF FAIL. The second run's lines::

    FAIL  slack   setup/func/SS: -0.03819 ns (at least 0), wr3_data[14] to
                  g_queue[3].u_queue/entry[14]$_DFF_P_/D; 75 of 4488 endpoints miss
    FAIL  slack   hold/capture/SS: -0.02294 ns (at least 0), rst_n to
                  u_reset_sync/stage[0]$_DFF_P_/D
    FAIL  clocks  slew/func/TT: 207.84 ps (at most 60), fetch_data[217]$_DFF_P_/CLK;
                  22 of 1922 pins over
    FAIL  electrical  slew/func/SS: 19 pins over; worst _3464_/A1 0.3338 ns
    FAIL  electrical  port_buffers: 2 ports meet logic with no buffer or pad
                  between: scan_out[0], scan_out[3]
    PASS  clocks  port_skew/func/SS/clk: 0.025978 ns (at most 0.04715)
    PASS  ir      drop/VDD: 0.74429 % (at most 1)
    SIGNOFF FAIL rrc_bank (not signed off): 24 passed; failed: slack, clocks, electrical

The decoder paths now meet. The setup misses are write-bus inputs whose
hold buffers (an HB4xp67 and four BUFx2 on wr3_data[14]) were sized with
10 ps of hold margin at placement parasitics and run 38 ps too long at the
slow corner after routing. The rst_n miss is in the test modes only, which
the flow does not time. The slow clock edge is on the leaf
clknet_leaf_4_fetch_clk, a BUFx24 at (114, 75) um driving 30 flops. Half
of them sit in the pin channel west of the east high-data SRAM (x 110 to
114 um) and half in the east region beyond it (x 134 to 136 um), so the
leaf's 26 um cluster straddles a macro that no horizontal layer crosses,
and its wire (25 fF) runs round it. The tree's clusters must not span a
macro. The stitched chains end straight on
scan_out[0] and scan_out[3] without the port buffer that the other
outputs have.

Open: each of these five misses stands in signoff/pending. The intended
fix is an ECO stage on the routed database (setup repair that may trade
hold margin back, hold repair in the test modes, clock buffer sizing and
port buffers on the scan outputs), which has not been written yet. The
first run's layout was not kept as a picture; the second run's GDS is
drawn below (M2 to M7 and cell outlines).

.. image:: rrc_bank_route.png
   :width: 600
