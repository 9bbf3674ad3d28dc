Runs
====

Each row is one run that reached the stage given. Timing is at the slow
corner (SS, 0.63 V, 100 C), 943 ps, with placement parasitics, and with
ideal clocks up to placement. Overflow is the trial global route's total
(M2 to M5 for the partitions at 25% adjustment, M2 to M7 for the top).
Sign-off rows give ``signoff run`` figures on the routed level: setup at
the slow corner, hold at the worst mode and corner, DRC as the count of
judged errors. The two bank rows at 12 and 16 um are trials of 4 threads
at the slow corner alone. Rows of the top rest on partition views with
placement parasitics and typical-only SRAM models, so they are estimates,
and every figure on an SRAM path rests on the SRAMs' typical-only views.

=============================== =============== ======== ========== ======= ========== ====== ========== =====
Run                             Stage           WNS ps   TNS ps     hold ps overflow   DRC    cells um2  util
=============================== =============== ======== ========== ======= ========== ====== ========== =====
rrc_bank, WQ_DEPTH 2            global place    -112.9   -234.8     -2.7    2,228      n/a    2,000.2    52.5%
rrc_bank, WQ_DEPTH 2            detailed place  +41.7    0.0        -3.3    1,978      n/a    2,003.5    52.5%
rrc_bank, WQ_DEPTH 1            detailed place  +81.2    0.0        -2.9    6,031      n/a    1,381.3    52.1%
rrc_bank, flow constraints      detailed place  +72.1    0.0        -5.0    4,975      n/a    1,372.3    52.1%
rrc_bank, clock.tcl             clock tree      -14.0    n/a        +5.1    n/a        n/a    n/a        n/a
rrc_directory, 91357cc          detailed place  -165.3   -88,499.7  -8.2    0          n/a    7,312.2    54.0%
rrc_directory, 4fc4e45          detailed place  -178.8   -125,677.1 -3.2    0          n/a    7,352.8    54.2%
rrc_directory, 8420bbc          detailed place  -43.8    -15,557.3  -0.2    0          n/a    7,250.2    53.7%
rrc_directory, 72156a3          detailed place  -145.3   -114,117.6 -4.3    0          n/a    7,324.3    54.0%
rrc_top, first                  detailed place  -679.2   -8,449.6   +22.5   n/a        n/a    6,711.7    35.2%
rrc_bank, bit pins, 12 um       detailed place  +0.5     0.0        -8.1    0          n/a    1,377.4    52.1%
rrc_bank, bit pins, 16 um       detailed place  +35.3    0.0        -8.4    0          n/a    1,379.1    52.1%
rrc_bank, first routed          sign-off        -19.5    -168.7     -2.8    0          0      1,756.9    n/a
rrc_bank, 20bb851               detailed place  +47.6    0.0        -8.4    0          n/a    1,382.0    52.1%
rrc_bank, 20bb851               sign-off        -38.2    -847.3     -22.9   0          0      1,768.0    n/a
rrc_directory, 0e6ac5d          detailed place  -2.7     -10.5      -1.1    0          n/a    7,344.7    54.1%
rrc_directory, 0e6ac5d          clock tree      -73.8    n/a        -5.6    n/a        n/a    n/a        n/a
rrc_directory, 0e6ac5d          global route    -80.3    n/a        n/a     0          n/a    n/a        n/a
rrc_top, 031b5c0                detailed place  -185.3   -9,817.3   +23.2   103,253    n/a    6,949.8    36.5%
rrc_bank, b1b62ab flow          final report    -36.4    n/a        n/a     0          1      n/a        n/a
rrc_bank, same, ECO repair      ECO, unrouted   +5.7     0.0        +1.1    n/a        n/a    n/a        n/a
rrc_bank, spares, e66cea0       clock tree      -16.7    n/a        +0.6    n/a        n/a    1,748.8    n/a
rrc_bank, spares, e66cea0       detailed route  -263.8   -2,627.5   -88.9   0          2      n/a        n/a
rrc_bank, spares, ECO repair    ECO, unrouted   +5.5     0.0        -19.1   n/a        n/a    n/a        n/a
rrc_directory, 55e1c1c, spares  clock tree      -61.8    n/a        -7.9    n/a        n/a    n/a        n/a
rrc_directory, 55e1c1c, spares  final report    -86.4    -12,926.7  n/a     0          0      n/a        n/a
rrc_directory, 55e1c1c, spares  sign-off        -86.4    n/a        -37.6   0          0      n/a        n/a
rrc_directory, ECO round        ECO, routed     -85.9    -4,558.9   -16.6   0          0      n/a        n/a
rrc_bank, leaf fix, d9b7dcc     clock tree      -9.1     n/a        +0.6    n/a        n/a    n/a        n/a
rrc_bank, leaf fix, d9b7dcc     detailed route  n/a      n/a        n/a     0          0      n/a        n/a
rrc_bank, d9b7dcc, ECO round    sign-off        -127.8   -787.9     -5.7    0          3      1,757.5    n/a
rrc_top, 679a5cd, trial views   detailed place  -278.0   -17,063.1  +21.0   40,053     n/a    7,245.9    38.0%
rrc_top, registered crossings   detailed place  -109.5   -6,980.0   +19.4   37,878     n/a    7,298.5    38.2%
rrc_directory, f555b91          detailed place  -52.6    -711.1     -7.3    0          n/a    7,604.4    55.5%
rrc_directory, registered head  detailed place  -30.1    -2,127.4   -7.3    0          n/a    7,543.3    55.2%
rrc_directory, pop last         detailed place  -32.7    -1,302.3   +16.8   0          n/a    7,541.6    55.2%
rrc_directory, own queue pop    detailed place  -17.3    -396.1     +17.3   0          n/a    7,537.6    55.1%
rrc_bank, f003bd6, grt repair   global route    -5.5     -10.0      -6.9    0          n/a    n/a        n/a
rrc_bank, same, ECO round       sign-off        +3.2     0.0        +1.6    0          0      1,787.1    n/a
rrc_directory, 39e606e flow     clock tree      -72.2    n/a        -17.3   n/a        n/a    n/a        n/a
rrc_directory, 39e606e flow     global route    -97.1    -7,840.9   -23.0   0          n/a    n/a        n/a
rrc_directory, 39e606e flow     detailed route  -101.9   -5,306.4   -51.8   0          0      n/a        n/a
rrc_directory, 39e606e flow     ECO, routed     -104.1   -4,475.6   -2.8    0          221    n/a        n/a
rrc_directory, b62b184          clock tree      -76.7    n/a        -5.8    n/a        n/a    n/a        n/a
rrc_directory, b62b184          global route    -74.3    -8,297.3   -16.8   0          n/a    n/a        n/a
rrc_top, partition branches     clock tree      -390.8   n/a        -2.5    n/a        n/a    n/a        n/a
rrc_top, partition branches     global route    -500.7   -1,759,884 -79.5   27,790     n/a    n/a        n/a
rrc_top, M6 reserve 0, crossbar global route    -609.2   n/a        -96.5   1,231      n/a    n/a        n/a
rrc_top, write-bus repeaters    place repair    -275.1   n/a        n/a     n/a        n/a    n/a        n/a
rrc_top, write-bus repeaters    global route    n/a      n/a        n/a     166        n/a    n/a        n/a
rrc_bank, clock rounds          sign-off        +5.7     0.0        -1.2    0          0      1,789.3    n/a
rrc_bank, touchup               sign-off        +5.6     0.0        +1.9    0          0      1,789.3    n/a
rrc_directory, 6ebe1e9          detailed place  -45.2    -1,402.6   n/a     0          n/a    n/a        n/a
rrc_directory, 6ebe1e9          clock tree      -119.8   n/a        +1.4    n/a        n/a    n/a        n/a
rrc_directory, 6ebe1e9          global route    -112.7   -23,686.7  -1.3    0          n/a    n/a        n/a
rrc_directory, 6ebe1e9          detailed route  -118.4   -23,832.4  -32.1   0          0      n/a        n/a
rrc_directory, 6ebe1e9          sign-off        -118.4   -23,860    -32.0   0          0      9,150.3    n/a
rrc_directory, 6ebe1e9, ECO     sign-off        -102.1   -20,640    -11.7   0          0      9,167.8    n/a
rrc_directory, fb32a1d          detailed place  -2.1     -7.6       n/a     0          n/a    n/a        n/a
rrc_directory, fb32a1d          clock tree      -29.2    n/a        -20.3   n/a        n/a    n/a        n/a
rrc_directory, fb32a1d          global route    -41.0    -2,457.5   -20.7   0          n/a    n/a        n/a
rrc_directory, fb32a1d          detailed route  -58.3    -1,757.1   -41.4   0          0      n/a        n/a
rrc_directory, fb32a1d, ECO     sign-off        -17.5    -236.5     -4.3    0          0      9,065.5    n/a
rrc_directory, setup mending    sign-off        -8.8     -14.6      +1.4    0          0      9,070.6    n/a
rrc_directory, mend step        sign-off        +3.9     0.0        +0.5    0          0      9,070.8    n/a
rrc_top, routed views           detailed place  -75.9    -336.4     +21.1   123        n/a    7,429.0    38.9%
rrc_top, routed views           clock tree      -391.0   n/a        -12.5   n/a        n/a    n/a        n/a
rrc_top, routed views           global route    -616.8   -3,392,009 -216.4  99         n/a    n/a        n/a
rrc_top, final views            detailed place  -75.1    -302.3     +21.4   236        n/a    7,388.9    38.7%
rrc_top, gates evened           clock tree      -131.0   -79,071.0  -12.7   n/a        n/a    n/a        n/a
rrc_top, gates evened           global route    -531.5   -970,449.1 -209.9  308        n/a    n/a        n/a
rrc_top, tree database          global route    -619.0   -774,068.0 -195.8  253        n/a    n/a        n/a
rrc_top, 4 route iterations     detailed route  n/a      n/a        n/a     n/a        5,353  n/a        n/a
rrc_top, same, no ECO round     sign-off        -591.5   n/a        -204.0  n/a        n/a    n/a        n/a
rrc_top, e4e2339                detailed place  0.0      0.0        +21.6   242        n/a    7,391.3    38.7%
rrc_top, e4e2339                clock tree      -109.0   n/a        n/a     n/a        n/a    n/a        n/a
rrc_top, da735cb clock layers   global route    -416.0   -1,016,203 -58.2   625        n/a    n/a        n/a
rrc_top, 9 route iterations     detailed route  n/a      n/a        n/a     n/a        920    n/a        n/a
rrc_top, same, extracted        ECO, routed     -503.5   -1,218,881 -104.8  n/a        n/a    n/a        n/a
rrc_top, same, no ECO round     sign-off        -503.5   n/a        -104.8  n/a        79     9,034.0    n/a
rrc_bank respin, write_due      sign-off        -18.6    -18.6      +2.0    n/a        0      1,789.3    n/a
rrc_top, respin RTL             RTL bench       n/a      n/a        n/a     n/a        n/a    n/a        n/a
rrc_top, 49f59d5 repairs        detailed place  -1.6     -1.6       +21.1   158        n/a    7,768.7    40.6%
rrc_top, clock trunk 03a0765    clock tree      -80.5    -34,653.3  +8.6    n/a        n/a    n/a        n/a
rrc_top, 7a81327                detailed place  -0.3     -0.3       +21.0   191        n/a    7,768.3    40.6%
rrc_top, read repeaters         detailed place  +1.3     0.0        +21.3   2,459      n/a    7,871.8    41.2%
rrc_top, 7a81327                clock tree      -80.9    n/a        +7.2    n/a        n/a    n/a        n/a
rrc_top, 7a81327, no repair     global route    -306.9   -418,727.0 -33.1   365        n/a    n/a        n/a
rrc_top, same, setup repair     global route    -217.1   -810,125.4 n/a     n/a        n/a    n/a        n/a
rrc_bank respin 2, tie kept     sign-off        -18.8    -18.8      +1.9    n/a        0      1,789.3    n/a
rrc_top, 8722187, bounded hold  global route    -260.7   -835,415.3 n/a     365        n/a    n/a        n/a
rrc_top, bc90602, trial views   clock tree      -70.5    n/a        +8.3    n/a        n/a    n/a        n/a
rrc_top, bc90602, trial views   global route    -259.7   -101,954.7 -4.2    233        n/a    n/a        n/a
rrc_top, 3e000db, trial views   clock tree      -68.6    n/a        +8.3    n/a        n/a    n/a        n/a
rrc_top, 3e000db, trial views   global route    -54.2    -2,443.9   -2.4    0          n/a    n/a        n/a
rrc_top, 3e000db, grt repair    global route    -21.6    -119.4     +5.8    0          n/a    n/a        n/a
rrc_top, c5d9891, design repair global route    -17.0    -111.6     +6.5    0          n/a    n/a        n/a
rrc_bank, rebuilt bc90602       sign-off        +3.7     n/a        -32.4   0          0      1,788.9    n/a
rrc_bank, rebuilt 3f3c3f0       sign-off        +2.6     n/a        +0.6    0          0      1,789.2    n/a
rrc_directory, rebuilt 3f3c3f0  sign-off        -7.7     n/a        -0.35   0          0      9,072.3    n/a
rrc_directory, 0929e29 touchup  sign-off        -10.6    n/a        -0.42   0          0      9,072.4    n/a
rrc_top, trial, routed views    global route    -61.7    -1,883.2   -2.3    0          n/a    n/a        n/a
rrc_top, same, grt repair       global route    -37.7    -4,160.0   +8.1    0          n/a    n/a        n/a
rrc_top, 92bd453, final views   global route    -19.7    -1,062.6   +4.5    0          n/a    n/a        n/a
rrc_bank, mended RTL, 2 rounds  sign-off        +7.4     n/a        +2.2    0          0      1,824.6    n/a
rrc_bank, 91029c2               sign-off        +6.8     n/a        +2.6    0          0      1,824.2    n/a
rrc_directory, 91029c2          global route    -33.9    -3,476.8   -30.9   0          n/a    n/a        n/a
rrc_directory, 91029c2          ECO touchup     -13.0    -91.2      -20.8   n/a        30     n/a        n/a
rrc_directory, 2490dda shared   ECO touchup     -12.0    -87.8      -3.0    n/a        0      n/a        n/a
rrc_directory, ae6be05 touchup2 ECO, routed     -13.1    -90.2      +1.9    n/a        0      n/a        n/a
rrc_directory, ae6be05          sign-off        -11.6    n/a        +2.4    0          0      9,104.4    n/a
rrc_directory, 18f993b          sign-off        -11.7    n/a        -0.35   0          0      9,104.4    n/a
rrc_top, 300bea8, trial views   clock tree      -71.0    n/a        +7.6    n/a        n/a    n/a        n/a
rrc_top, 300bea8, ae6be05 views clock tree      -70.1    n/a        +7.6    n/a        n/a    n/a        n/a
rrc_top, same, no repair        global route    -34.1    -318.6     +0.1    0          n/a    n/a        n/a
rrc_top, same, grt repair       global route    -47.3    -14,725.2  +6.5    0          n/a    n/a        n/a
rrc_directory, 4fc5875 touchup3 ECO, routed     -3.4     -15.6      -4.1    n/a        0      n/a        n/a
rrc_directory, 4fc5875 touchup4 ECO, routed     +0.6     0.0        -1.7    n/a        0      n/a        n/a
rrc_directory, 4fc5875 touchup5 ECO, routed     +3.8     0.0        +1.8    n/a        0      n/a        n/a
rrc_directory, 4fc5875          sign-off        +3.8     n/a        +2.4    0          0      9,114.3    n/a
rrc_top, 18f993b views          clock tree      -66.9    n/a        +7.6    n/a        n/a    n/a        n/a
rrc_top, same, no repair        global route    -34.0    -362.0     +1.1    0          n/a    n/a        n/a
rrc_top, same, grt repair       global route    -49.1    -15,067.8  +7.6    0          n/a    n/a        n/a
rrc_top, same, 8 passes         detailed route  n/a      n/a        n/a     n/a        5,741  n/a        n/a
rrc_directory, 04c0973          global route    -58.2    -1,505.5   -48.1   0          n/a    n/a        n/a
rrc_directory, 04c0973, 42 its  detailed route  n/a      n/a        n/a     n/a        1      n/a        n/a
rrc_top, 914c2d9, 4fc5875 views clock tree      -166.7   n/a        +9.0    n/a        n/a    n/a        n/a
rrc_top, same, no repair        global route    -90.9    -5,320.6   -2.0    0          n/a    n/a        n/a
rrc_top, same, grt repair       global route    -44.0    -3,764.7   +7.6    0          n/a    8,825.3    n/a
rrc_top, same, 6 passes         detailed route  n/a      n/a        n/a     n/a        15,107 n/a        n/a
rrc_top, 678bf96, CTS views     clock tree      -59.1    n/a        -7.4    n/a        n/a    n/a        n/a
rrc_top, same, no repair        global route    -25.9    -97.0      -15.6   0          n/a    n/a        n/a
rrc_top, same, grt repair       global route    -13.3    -13.3      +8.5    0          n/a    8,855.3    n/a
rrc_top, 9a3c378, 58 passes     detailed route  n/a      n/a        n/a     n/a        2      n/a        n/a
rrc_directory, bf569d3, bound   detailed route  n/a      n/a        n/a     n/a        1      n/a        n/a
=============================== =============== ======== ========== ======= ========== ====== ========== =====

The top's utilization is that of its free rows (strips and channels); 85.7%
of its core is taken by partitions, rows and cells together.

Records:

* rrc_top_third_pass.rst: the top built again on the mended directory's
  views with the grid fix, the clock trunk, slew repair behind test_mode,
  stronger bus repeaters and repair after global route, judged at global
  route, and the read data repeaters that were dropped.
* rrc_rebuild.rst: the partitions built again from an empty build folder,
  the touchup's swapped register left without wires, and the slew pin that
  design repair in the ECO round cannot see.
* rrc_top_fourth_pass.rst: repair after the third global route with its
  hold repair bounded, and why the global router saw half of M6 over the
  partitions (their M5 obstruction), the band that cut M6 at the east
  banks' edge, and the global route without overflow on trial views.
* rrc_stale_match.rst: an acquire that waited for an answer place hit a
  slot evicted and sealed again meanwhile, its mend and bench phase, and
  the directory rebuilt on the mend to a detailed route that stalled at
  one violation.
* rrc_top_east_strip.rst: where the top's detailed route stalled, the
  cell density by region, the hold buffers on scan links between clock
  gates, and the top rebuilt with its chains stitched one clock gate at a
  time and a wider east strip.
* rrc_port_faults.rst: four faults of the RTL and scan_en untimed, found
  at the ports, their mends and bench phases, the protocol models on the
  new ring rules, and the bank rebuilt and signed off on the mended RTL
  with a clock round for a lone late port register.
* rrc_top_fifth_pass.rst: the top on routed partition views, the reach
  of the legalization after global route, slew margins in that repair,
  the global route by make and a trial detailed route.
* rrc_top_grid.rst: the VSS rails of the row channel without vias to the
  grid, the halo fix, and the partitions' share of the drop.
* rrc_top_clock_trunk.rst: a trunk of strong buffers in place of the tree
  builder's balancing, on the placed top.
* rrc_directory_cells.rst: the cell counts of the frozen RTL at every
  WQ_DEPTH and where the directory's cells go.
* rrc_bank_respin.rst: the write_due change routed on the signed-off
  bank's spares, its GDS comparison and its sign-off.
* rrc_respin_cost.rst: the respin's RTL through the top and bank benches
  with directed runs for both changes, mutants and deliberate faults, and
  the throughput and read latency that the write_due change costs.
* rrc_top_second_route.rst: the top placed within the target after the
  partition latency and the repeaters moved by legalization were found,
  its clock nets on M5 to M7, a bounded detailed route, the ECO round that
  did not end, and its second sign-off run.
* rrc_top_first_route.rst: the top without repair after global route, the
  gate graft and clock layer trials, its first detailed route, GDS and
  sign-off.
* rtl_freeze.rst: RTL freeze at commit fb32a1d, the outlines and the
  coverage at the freeze.
* first_synthesis.rst: cell counts by level and module, and the choice of
  WQ_DEPTH.
* rrc_bank_place.rst: the bank slice placed at 943 ps.
* rrc_bank_clock_balance.rst: clock rounds in the ECO round that take the
  bank's port-register skew from 91.3 to 36.3 ps, and the touchup step
  that closes the bank's last hold and routing misses.
* rrc_directory_queue_route.rst: the directory with its queue head chosen
  by fill level, routed, through its ECO round and signed off.
* rrc_top_full_pass.rst: the top on the partitions' final views, its clock
  gates evened out per clock, bounded repairs, and its first route and
  sign-off run.
* rrc_directory_entry_register.rst: the directory with a register on its
  header SRAM's read data, from synthesis through its ECO round with the
  touchup to sign-off.
* rrc_directory_mend.rst: the mending step after the directory's touchup,
  which moves two queue loads ahead of their buffers and drives the bank
  grant's long wire, and the sign-off run without open items.
* rrc_bank_clock.rst: the bank's clock tree and its first global route,
  which does not converge.
* rrc_directory_place.rst: the directory's placement runs, each with its
  RTL fix, and its first clock tree and global route.
* rrc_top_place.rst: the top placed on partition views, the registered
  port hold, the top's trial global route with its M6 use, and the
  crossings registered on the trial views.
* rrc_bank_route.rst: the bank's new floorplan, clock tree, routing and
  its two sign-off runs.
* rrc_bank_eco.rst: the bank with spare cells and the ECO round after
  routing.
* rrc_directory_rtl_timing.rst: stage 2 of the directory's read pipeline
  started from registers, placed against the RTL before it.
* rrc_directory_route.rst: the directory's queue gate fix, spares and its
  first complete detailed route.
* rrc_top_clock.rst: the top's clock tree, why the stock tree missed the
  partitions by hundreds of ps, and the partitions' own clock branches.
* rrc_bank_signoff.rst: the bank's queue gates, repair after global route,
  the touched-net ECO round and the sign-off that leaves only port skew.
* rrc_top_crossbar.rst: what crowded the east strip beside the read
  crossbar, the narrower column channels, the crossbar's room in global
  placement and the directory's wire buffers moved west.
* rrc_top_route.rst: the top's global route congestion by layer and region,
  the router's M6 capacity over the partitions and the crossbar's fence.
