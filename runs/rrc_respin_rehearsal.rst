Respin rehearsal on the first routed bank
=========================================

The two metal-only changes of the next stepping were rehearsed on the
routed bank slice of the last full run (5_3_base.odb: routed, with spares,
not signed off). The write_due change was made in that database from spare
cells only and proved against the patched RTL. The ring-full change exists
as a patch with its cell count and a fit on the placed top. Nothing was
routed. The new connections are open, and the old tie nets
still carry wires to the pins that moved, so the database is for fit and
equivalence only.

Cells of each change
--------------------

================= ========================== =====================================
Patch             Flops                      Gates
================= ========================== =====================================
arbiter_write_due 2 on clk (write_waited,    2 NAND2, 1 NOR2
                  write_due)
ring_full         1 on apb_clk               19: 9 NOR2, 5 INV, 3 AOI21, 2 NAND2,
                  (core_wdata[4]), 2 on clk  and the D pin of read_data[4] moved
                  (ring_full, rdata[4])      to the new logic
================= ========================== =====================================

In the bank, write_blocked_n is NAND2(write_valid, read_valid), the next
write_waited is NOR2(write_blocked_n, rst), and the next write_due, inverted,
is NAND2(next write_waited, QN of write_waited). The write_due register
stores the inverse, so that its QN drives the pin with no gate between.

The top needs 13 of its gates on the core side (access, the clear of bit 4,
the sticky bit and the read value) and 6 on the APB side (a hold
multiplexer on core_start for wdata[4], and the core value ORed into the D
logic of read_data[4], which the base keeps for SCRATCH). The two clusters at
u_register_block hold 8 gates, 2 of them NOR2, so the core side must draw
on grid clusters. Using the synthesized access and status_write nets would
save 4 gates, but they carry generated names (u_register_block/_067_ and
_086_ in the base synthesis).

Spares used in the bank
-----------------------

``respin.txt`` (gap to the logic joined, then the nearest other cell on
each net, in um)::

    spare_u_arbiter_0_gate0  NAND2x1  write_blocked_n     0.05  write_valid 0.3, read_valid 7.6, write_blocked_n 1.3
    spare_u_arbiter_0_gate1  NOR2x1   write_waited_next   0.11  write_blocked_n 1.3, rst 0.3, write_waited_next 0.5
    spare_u_arbiter_0_flop   SDFHx1   write_waited_n      0.00  write_waited_n 1.4, write_waited_next 0.8
    spare_u_arbiter_1_gate0  NAND2x1  write_due_next_n    0.55  write_waited_next 0.5, write_waited_n 1.4, write_due_next_n 77.7
    spare_54_flop            SDFHx1   write_due           4.73  write_due 1.6, write_due_next_n 77.7

The change fits within the 5 um reach of flow/rrc_bank/setup.tcl. The two
arbiter clusters give 3 of their 8 gates and 1 of their 2 flops. The
write_due register takes spare_54_flop beside the east pin, because the
directory takes write_due in the cycle that it arrives and the bank has
150 ps from its clock to the pin (793 ps output delay in
flow/rrc_bank/func.sdc). The 77.7 um wire runs on the register's D side,
which has over 500 ps of slack.

Timing estimates with placement parasitics at SS (the routed wires are not
used):

=================================================== =====================
write_due register and pin                          write_due output slack
=================================================== =====================
spare_u_arbiter_1_flop, INVx1 to the pin (83 um)     -97.5 ps
spare_54_flop, INVx1 to the pin                      -7.6 ps
spare_54_flop storing the inverse, QN to the pin     +2.0 ps
=================================================== =====================

In the last case the new registers' D pins have 651.6 and 520.5 ps of setup
slack and 99.6 and 87.8 ps of hold slack, and write_due has 101.5 ps of hold
slack. The slice's worst slack in the same estimate is -36.7 ps (setup) and
-4.6 ps (hold), before and after the change.

Equivalence
-----------

``make respin-bank-equiv`` (patched database against the patched RTL)::

    PASS  rtl          7 of 7 items passed, 43 s
            note: not a full proof: 61 of 6714 compare points rest on 20000 random cycles (g_half[1].u_check.u_macro/wd_in[0], ...)
    SIGNOFF PARTIAL rrc_bank (not signed off): 1 passed; ...

The 61 points are SRAM write data and fetch_syndrome registers, the same as
in the unpatched control, and none lies in the changed logic. The check
fails where it should:

=========== =========================== =========================================================
Database    RTL                         Verdict
=========== =========================== =========================================================
unpatched   unpatched                   PASS rtl, 7 of 7 items passed, 49 s
patched     unpatched                   FAIL rtl, 1 of 1955 registers' next states differ from the
                                        RTL: write_due
unpatched   patched                     FAIL rtl, 1 of 268 outputs differ from the RTL: write_due
patched     write_due on every blocked  FAIL rtl, 1 of 1955 registers' next states differ from the
            cycle                       RTL: write_due
=========== =========================== =========================================================

``make respin-bank-frozen`` (start: the unpatched database; kept:
placement, base layers, outline, pins, ports, M1 to M9 and V1 to V9)::

    PASS  frozen       23 of 23 items passed, 22 s

Its figures give cells_added 0, cells_moved 0, cells_resized 0 and
cells_removed 1. Both netlists that the check writes hold 43,449 cells and
the two databases hold the same cell names, so the removed cell was not
found (the only cell left with no signal pin is the old tie
u_arbiter/_60__5). The metal and via layers pass only because nothing is
routed. With netlist and logic also kept, the check fails as expected
(netlist: 7 changes, logic: 3 changes).

``make respin-bank-damaged``::

    note: damaged on purpose, 15 spare cells near u_arbiter removed
    FAIL fit: arbiter_write_due needs 2 NAND2x1 within 5.0 um of u_arbiter and finds 0 (the next, spare_23_gate0, at 7.7 um)
    FAIL fit: arbiter_write_due needs 1 NOR2x1 within 5.0 um of u_arbiter and finds 0 (the next, spare_23_gate1, at 7.4 um)
    FAIL fit: arbiter_write_due needs 1 SDFHx1 on clk within 5.0 um of u_arbiter and finds 0 (the next, spare_23_flop, at 5.6 um)
    note: damaged on purpose, spare_u_arbiter_0_gate0 moved by one site
    FAIL frozen: 1 cells created, moved or changed

Cycle count
-----------

The write waits three cycles: write_due rises after the first blocked
cycle, the directory leaves the bank's next read slot empty, and the empty
slot reaches the arbiter two cycles later (design review, row S4). The
protocol models document states that a write waits at most one cycle once
write_due is high, which counts fewer stages than the RTL has. The patch
follows row S4.

Ring-full change on the placed top
----------------------------------

Once the top had been placed with its spares (run record rrc_top_place,
trial partition views, 357 clusters), ``make respin-top`` ran on it. At the
reach of 5 um it fails::

    FAIL fit: ring_full_wdata needs 1 SDFHx1 on apb_clk within 5.0 um of u_apb_bridge and finds 0 (the next, spare_u_apb_bridge_1_flop, at 10.3 um)
    FAIL fit: ring_full_status needs 8 NOR2x1 within 5.0 um of u_register_block and finds 2 (the next, spare_210_gate1, at 5.4 um)

With ``REACH=12`` every cell is found and nothing is created or moved::

    PASS fit: ring_full_wdata takes 4 spare cells within 12 um of u_apb_bridge
    PASS fit: ring_full_status takes 15 spare cells within 12 um of u_register_block
    PASS fit: ring_full_read takes 3 spare cells within 12 um of u_apb_bridge
    PASS frozen: 49587 cells, none created, moved or removed

The clusters beside the status register hold too few NOR2 gates for the
change (2 of the 8 it needs), so the change draws on grid clusters up to
9 um away and on the APB side's second flop cluster at 10.3 um. The change
fits the top's spares, but not the anchor clusters alone that the plan
provides for it. The equivalence of the patched top was not run.

Open
----

* The ECO route of the new connections, timing and hold after it, and the
  clock of spare_54_flop on the ungated tree (rrc_bank_eco).
* The directory bench run that drives write_due and a respin bench.
* The equivalence of the top patched with ring_full.patch, and its fit on
  a routed top.
* The interface document's STATUS table and the top bench's STATUS masks
  for bit 4.
* The removed cell in the frozen figures.
