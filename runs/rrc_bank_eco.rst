rrc_bank with spare cells and an ECO round
==========================================

The bank slice was built again from synthesis to GDS on the flow of this
record, with spare cells in the placement stage and an ECO round after
detailed routing. All runs used 8 threads except where a line says
otherwise. Timing is at the slow corner (SS) for setup and the fast corner
(FF) for hold, 943 ps, and rests on the SRAMs' typical-only views, so every
figure on an SRAM path is an estimate.

Routed slice without spares
---------------------------

The first run (flow of b1b62ab with the stitch's scan output buffers and
clock leaf clusters of 15 um) repaired at global route as before. It
reached 0 overflow, 1 detailed-route violation, and -36.4 ps of setup in
the flow's own final report, the same write-bus misses as in
rrc_bank_route. Its repair after global route added 832 hold buffers at
10 ps of margin on top of 411 after the tree.

An ECO round (flow/common/eco.tcl) was tried on that routed database. It
extracts the wires, times both corners, repairs slew, setup and hold, and
legalizes only new and resized cells::

    eco: routed            worst slack max -39.4, min -3.0, tns max -912.0
    RSZ-0051 Resized 83 instances: 6 up, 0 up match, 0 down, 77 VT
    RSZ-0032 Inserted 7 hold buffers.
    repair setup final     WNS +5.717 ps
    repair hold final      WNS +1.070 ps

Routing only the 190 touched nets again failed. The router took guides for
every net from the incremental global route, so the old wires shorted
against the new ones (485,644 violations after the first pass), and the
session ended in a segmentation fault after ``checkConnectivity break, net
wr0_data[181]``. The ECO round now removes every signal wire and routes the
whole slice again from the guides.

Spare cells
-----------

Spare clusters go in after global placement (flow/common/spares.tcl): a
scan flop on the ungated clk net with D tied low, NAND2x1, NOR2x1, INVx1 and
AOI21x1 with tied inputs, on a grid that gives every 30 um square with rows
a cluster, refined until the spares reach 3.5% of the placed cell area,
and two clusters at the arbiter. The spare flops join the chains.
scripts/check_spares.tcl on the placed slice of this record::

    PASS share: 3.623 % of the cell area (52.1 of 1436.8 um2, rule 2.0 %)
    PASS squares: 20 squares of 30.0 um with rows each hold a spare flop and 4 gates
    PASS flops: 70 spare flops on ungated clk, in the chains, SE on scan_en
    PASS anchors: u_arbiter (33 cells): 3 flops on clk and 14 gates within 5.0 um, 2 and 8 needed
    PASS dont_touch: 280 gates and 70 ties dont_touch, 70 flops free
    PASS ties: every spare gate input and flop D on a tie cell

After the tree the share is 2.976% (52.1 of 1748.8 um2). The check fails
on each of its six damaged copies. The chains are 4 x 498 flops and the
scan shift simulation passes through all four.

With spares in, the repair after global route stopped twice on a router
fault::

    [ERROR GRT-0183] Net net5388: heap underflow during 3D maze routing.

and again on net5397 in a trial that repaired slew before global route.
Both nets were buffered by repair_design in that step. The fault is a
known one of the installed OpenROAD (26Q2). The flow now skips the repair
after global route (SKIP_INCREMENTAL_REPAIR = 1) and leaves slew, setup
and hold to the ECO round.

Routed slice with spares
------------------------

=============================== ================ ================
Item                            before ECO       ECO repair
=============================== ================ ================
setup, SS                       -263.8 ps        +5.5 ps
hold, FF                        -88.9 ps         -19.1 ps
max slew (limit 320 ps)         595 ps           repaired
detailed-route violations       2                see below
=============================== ================ ================

The tree step ended at -16.7 ps of setup and +0.6 ps of hold (586 hold
buffers), global route at 0 overflow (M2 19.8%, M3 31.0% used), and
detailed route at 2 violations after 64 passes, both metal spacing at the
west edge of the east high-data SRAM (x 115.96 um). Without the repair
after global route, the decoder nets of word 3 came out of routing at 595
ps of slew, which gave the -263.8 ps. The ECO's repair_design and setup
repair took that back to +5.5 ps.

Hold stopped at -19.1 ps (RSZ-0064, 42 hold buffers). The worst miss at
the start was a spare flop's scan input::

    spare_50_flop/QN -> spare_64_flop/SI                 -88.9 ps
    clkbuf_4_15__f_clk_regs/Y -> spare_64_flop/CLK       112.1 ps of wire, 337 ps slew

The ungated register tree (clk_regs) carries the 47 ungated registers and
the 70 spare flops. The tree builder gave it no leaf buffers::

    Clock net "clk_regs"  Sinks 124  Leaf buffers 0  Average sink wire length 104.67 um

so its last H-tree buffers drive sinks up to a whole sub-region away, and
the spare flops, spread over the slice, see their clock late and slow.
That also breaks the clock slew limit. The spare flops need their own
short leaves on the ungated tree, which is not done yet.

The ECO round's new route of the whole slice was stopped after 1 h 30
min, in its 53rd pass with 10 violations, to free the machine for the
directory, so this run has no repaired GDS and no sign-off run. The
slice's last sign-off run remains that of rrc_bank_route.

Open: short leaves for the spare flops on the ungated tree, hold after
the ECO round, and an ECO route that keeps the untouched wires (the full
route of the slice took 65 min in the flow and over 90 min in the ECO
round on a shared machine).

Leaf buffers for far flops
--------------------------

After the tree, flow/common/clock.tcl now groups the flops that an H-tree
buffer drives from more than 20 um within 15 um and gives each group a
BUFx4 leaf (commit d9b7dcc). A first version also took flops on the leaf
clusters of the gated trees (98 leaves for 279 flops); it skewed the queue
entries against their ports, hold repair started from -113.1 ps and ended
at -7.8 ps, so the rule was narrowed to H-tree nets::

    clock: 28 leaf buffers for 70 flops farther than 20 um from their clock buffer

================= =============== ==============
Tree step         e66cea0         d9b7dcc
================= =============== ==============
setup, SS         -16.7 ps        -9.1 ps
hold, FF          +0.6 ps         +0.6 ps
hold buffers      586             602
================= =============== ==============

Global route reached 0 overflow (77 s) and detailed route 0 violations in
33 min 29 s at 8 threads. The spare flop of the earlier worst hold path
now hangs on a leaf, but that leaf sits 55 ps of wire from its H-tree
buffer, so the chain hop spare_50_flop to spare_64_flop still started the
ECO round at -44.4 ps.

ECO round to GDS
----------------

=============================== ============== ============== ==============
Item                            routed         ECO repair     ECO routed
=============================== ============== ============== ==============
setup, SS                       -238.4 ps      +5.3 ps        -127.8 ps
hold, FF                        -44.4 ps       -14.5 ps       -14.4 ps
TNS, SS                         -2,112.2 ps    0.0            -787.9 ps
detailed-route violations       0              n/a            3
=============================== ============== ============== ==============

The repair resized 28 cells and added 42 (19 hold buffers), touching 221
nets. Hold stopped at scan_in[2] into the first flop of chain 2
(RSZ-0064), a port that the stitch joins to its flop with no buffer. The
whole route again (47 min 13 s) undid the repair. It moved wires that the
repair had not touched, and the clock gates' scan-enable pins came out at
616 ps of slew against 320 ps::

    fetch_syndrome[19]$_DFF_P_/D                 -127.8 ps
    u_output_gate/u_cell/SE   slew 615.99 ps

The three violations are metal spacing on M2 and M4 at the west edge of
the east high-data SRAM (x 115.96 um), where the routes of fetch_data[174]
and read_syndrome[24] meet the macro's pins, as in the run before.

Routing the touched nets alone was tried twice on the same repair, both in
a folder of their own (build/rrc_bank/eco2):

* with the wires of the touched nets destroyed before the incremental
  global route ends (227 nets, counting those whose pins changed, such as
  pin swaps), the router stopped on ``checkConnectivity break`` on 36 nets
  that repair had not touched (scan nets such as _0848_ at spare_13_flop/SI,
  and wr0_data[180]) and then crashed with a segmentation fault;
* with the guides of the 13,233 untouched nets cleared as well, it began
  at 384,574 violations and crashed the same way.

The incremental global route of a database read from disk gives every net
new guides in the installed OpenROAD, which the router then checks against
the old wires. The ECO round therefore still routes the whole slice.

The first sign-off run of that database failed routing and DRC on 8,396
M2 minimum-area errors and 5,676 V1 enclosure errors, because the ECO round
wrote its database after its last extraction, which drops the router's
patches. The round now writes the database first. Run again from the same
base, it gave the same timing and 3 violations, and that database is the
bank's routed database and GDS of this record.

Sign-off run
------------

``signoff run signoff/rrc_bank.toml --record`` on that database passes 23
checks (DRC, LVS, equivalence, gate simulation, crossings, IR drop,
coverage 100% lines and 96.2% branches, mutants among them)::

    FAIL  routing      3 spacing violations at the east high-data SRAM's west pins
    OPEN  slack        setup/func/SS: -0.1278 ns, access_half to fetch_syndrome[19]; 19 of 4558 endpoints
                       hold/func/SS: -0.005662 ns, scan_in[2] to g_queue[3].u_queue/entry[228]/SI
    OPEN  clocks       port_skew/func/SS/clk: 0.0979 ns (at most 0.04715); 19 of 1353 port registers
    OPEN  electrical   slew/func/SS: 74 pins over; worst u_output_gate/u_cell/SE 0.616 ns (at most 0.32)
                       port_buffers: scan_in[2] meets logic with no buffer
    SIGNOFF FAIL rrc_bank (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical

The clock slew that failed in rrc_bank_route (207.8 ps) now passes. What
fails comes from the ECO round's whole route again and from scan_in[2].
The next step is to repair at global route with a full second global route
instead of the incremental one that stops on GRT-0183, so that the detailed
route starts from repaired nets and the ECO round is left with hold only,
and to give scan_in a port buffer in the stitch.

.. image:: rrc_bank_route.png
   :width: 480
   :alt: rrc_bank after its ECO round, six SRAMs along the north edge
