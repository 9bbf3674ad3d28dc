rrc_directory routed with the queue head chosen by fill level
=============================================================

The directory was built again from synthesis with the request queue change
of commit 6ebe1e9 and taken through the ECO round with its clock rounds.
All runs used 8 threads. Figures on the header SRAM paths rest on the
SRAM's typical-only view, so they are estimates.

Queue head
----------

The global route of run record rrc_directory_rtl_timing ended at -74.3 ps,
with 116 of its 306 failing endpoints at the queue heads and the request
input in front (req_valid[2] to ``g_queue[2].u_queue/head[17]``, -76.2 ps).
The push selected between the request bus and the stored entries for all 29
bits of the head. The head now takes the request bus whenever the queue is
empty, or holds one entry that a pop removes, and head_valid says whether a
request came with it. The choice then rests on the fill level, a register.
The directory bench (14 of 14) and the top bench (15 of 15, 3.586 segments
a cycle, latency 9) pass.

Timing of the new build
-----------------------

The request input left the list of failing paths, but the placement of the
new netlist came out slower on the header read path::

    placed (own report)            worst slack max -45.21   tns max -1402.62
    after the tree (clock.tcl)     worst slack max -119.8
    global route, after repair     worst slack max -112.7   tns max -23686.7
    routed (ECO extraction)        worst slack max -118.4   worst slack min -32.1

The worst path at global route runs from a header SRAM's read data through
the fresh-want decode and the bank arbiter to the pop of a request queue::

    Startpoint: u_headers/g_macro[1].u_sram/u_macro
    Endpoint: g_queue[2].u_queue/head[13]$_DFF_P_
      492.1 ^ u_headers/g_macro[1].u_sram/u_macro/clk (fakeram7_64x256)
      731.9 v u_headers/g_macro[1].u_sram/u_macro/rd_out[65] (fakeram7_64x256)
      926.1 v u_headers/_6087_/Y (OR4x1_ASAP7_75t_L)
     1101.4 v place6654/Y (BUFx3_ASAP7_75t_L)
     1272.2 v _688_/Y (AO21x2_ASAP7_75t_L)
     1414.1 v g_queue[2].u_queue/head[13]$_DFF_P_/D
     -112.7   slack (VIOLATED)

Of 464 failing endpoints, 116 queue heads, 43 descriptors, 40 burst
addresses and 24 lookup slots start at the header SRAM's read data. The
tree clocks the SRAM 86 ps after the queue head, through four delay buffers
ahead of its clock pin. Taking two or four of them out in a trial session
on placement parasitics moved the worst slack only from -114.8 ps to
-102.6 ps, and four raised the total again through the SRAM's own inputs,
so the path itself is too long for one cycle: 240 ps of SRAM read, the
decode of the fresh want, the arbiter and the pop's fan-out to the queue.
A register on the SRAM's read data ahead of the arbiter would end it, at
the cost of a cycle on fresh wants; the read latency has one spare stage
for that (specification, latency table). That change was not made.

Route, ECO round and sign-off
-----------------------------

Detailed route ended at 0 violations in 40 min 13 s (20.9 GB). Both clock
rounds of the ECO round found every port register within 17.1 ps of the
mean arrival on the extracted wires and moved nothing. The repair then
stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'place6593/Y' and net 'net6592' at grid (74955, 113715): found route
      to 1 pins, expected 3

It stopped the same way when run on the routed database itself, so the
clock rounds were not the cause, and again with buffering alone left out.
With buffering, cloning and buffer removal all left out, the setup repair
ran to its end (374 cells resized), and the incremental global route of the
1,948 touched nets then stopped with congestion (GRT-0116). A first GDS
was made from the routed database without an ECO round and signed off
(setup -118.4 ps on 469 endpoints, hold -32.0 ps from rst_n in the test
modes, electrical pass, so its pending row was removed).

The ECO round now falls back to sizing alone on RSZ-0074, lets its
incremental global route finish with congestion and leaves the rest to the
router, and a clock round that moves nothing writes its database as read
(flow/common/eco.tcl). The router then cleared every violation in both
repair rounds (4,422 to 0, then 1,828 to 0). The first repair round ran on
the routed database, which the clock rounds had left as it was, in a
session of its own with the committed script; the second, the check and
the GDS ran as the make rule runs them::

    eco: after repair round 1
    worst slack max -105.9
    worst slack min -12.9
    eco: after repair
    worst slack max -102.1
    worst slack min -11.7
    tns max -20638.7

``signoff run --record signoff/rrc_directory.toml`` on its GDS::

    OPEN  slack        47 of 54 items passed
      fail setup/func/SS: -0.10214 ns, u_headers/g_macro[1].u_sram/u_macro/rd_out[209]
           to g_queue[2].u_queue/head[13]$_DFF_P_/D; 347 of 17834 endpoints miss, by 20.64 ns in all
      fail hold/func/FF: -0.011682 ns, req_tag[63] to g_queue[3].u_queue/entry[26]$_DFF_P_/D;
           66 of 17832 endpoints miss, by 0.5372 ns in all
    PASS  clocks       port_skew/func/SS/clk: 0.017063 ns (at most 0.04715)
    SIGNOFF OPEN rrc_directory (not signed off): 26 passed; open: slack

Routing (0 violations), DRC, LVS, electrical, equivalence, gate
simulation, crossings, coverage, mutants and IR drop pass.

================================ ============= ============= =============
Directory, sign-off              earlier run   routed, no    ECO round
                                 (old RTL)     ECO round
================================ ============= ============= =============
setup, SS                        -86.4 ps      -118.4 ps     -102.1 ps
setup endpoints missing          652           469           347
hold, worst mode and corner      -37.6 ps      -32.0 ps      -11.7 ps
port-register skew, SS           not recorded  17.1 ps       17.1 ps
electrical                       372 ps slew   pass          pass
routing rule violations          0             0             0
cell area                        n/a           9,150.3 um2   9,167.8 um2
================================ ============= ============= =============

Not run or open: the register on the header SRAM's read data (review row
L6), and hold on the request inputs into queue 3's entries, where repair
stopped at its setup margin. runs/rrc_directory_route.png is the GDS of the
ECO round's database. The bank's committed run predates the congestion
allowance, which changes nothing where the incremental route has no
congestion, as on the bank.
