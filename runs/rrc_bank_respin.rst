Metal-only respin of the signed-off bank
========================================

The write_due change of the next stepping (arbiter_write_due.patch) was
made in the signed-off bank slice (``build/rrc_bank/eco/results/6_final.odb``,
the database of the runs table's row "rrc_bank, touchup") with
``make respin-bank`` on 4 threads. The target copied and patched the RTL and
the bank bench, synthesized the patched RTL, reconnected five spare cells,
routed the 11 nets that gained or lost a pin, and ran the flow's finish and
GDS steps. It took 8 min 51 s in all. No cell was added, moved, resized or
removed.

Spares used
-----------

``respin.txt`` (gap to the logic joined, then the nearest other cell on
each net, in um)::

    spare_u_arbiter_0_gate0  NAND2x1  write_blocked_n     0.00  write_valid 0.5, read_valid 0.2, write_blocked_n 0.8
    spare_u_arbiter_0_gate1  NOR2x1   write_waited_next   0.00  write_blocked_n 0.8, rst 1.5, write_waited_next 0.8
    spare_u_arbiter_0_flop   SDFHx1   write_waited_n      0.00  write_waited_n 1.7, write_waited_next 0.8
    spare_u_arbiter_1_gate0  NAND2x1  write_due_next_n    0.54  write_waited_next 0.9, write_waited_n 1.7, write_due_next_n 77.8
    spare_54_flop            SDFHx1   write_due           3.16  write_due 4.2, write_due_next_n 77.8

These are the same cells as in the rehearsal (run record
rrc_respin_rehearsal). Both flops stay on their clock leaves and in their
scan chains. The write_due flop's QN net was moved onto the port net, so
chain 0 now runs through write_due into access_port[0], and the empty
net spare_54_qn was removed.

Route
-----

The route session (``logs/5_4_respin.log``)::

    respin: 11 nets to route: read_valid, rst, spare_54_low, spare_u_arbiter_0_low, spare_u_arbiter_0_qn, spare_u_arbiter_1_low, u_arbiter/write_blocked_n, u_arbiter/write_due_next_n, u_arbiter/write_waited_next, write_due, write_valid
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:23:00, elapsed time = 00:06:01, memory = 6463.64 (MB), peak = 7358.88 (MB)
    PASS route: 11 nets routed, 0 violations

The first pass left 36 violations (18 shorts, 10 rechecks, 6 end-of-line
keep-outs, 1 end-of-line and 1 V4 cut spacing), and the second pass
cleared them. The DEF of the respun bank differs from the base DEF in the
wires of 13 nets: the 11 routed, the removed spare_54_qn, and
g_queue[1].u_queue/_000_, which the router moved as a neighbour.

Base layers
-----------

``make respin-bank-gds`` compares the 33 layer and datatype pairs below M1
of the base and respun GDS::

    GDS BASE LAYERS PASS: 33 layers below M1 are the same

``make respin-bank-gds-damaged`` moves one INVx1 of the respun GDS by a
site, and the comparison fails on 12 layers, for example::

    gds_base_layers: damaged on purpose, an instance of INVx1_ASAP7_75t_R moved by one site
    FAIL layer 2/0 fin drawing: 10 differing shapes, 0.0038 um2, within (71.982, 24.310) to (72.036, 24.560) um
    FAIL layer 18/0 V0 drawing: 7 differing shapes, 0.0023 um2, within (72.037, 24.327) to (72.153, 24.579) um
    gds_base_layers: 12 of 33 layers differ

Each comparison takes about 36 s. ``make respin-bank-damaged`` still fails
where it should on the signed-off database: with the 13 spares near the
arbiter removed the fit names 2 NAND2x1, 1 NOR2x1 and 1 SDFHx1 missing,
and with spare_u_arbiter_0_gate0 moved by a site the final check fails
(``FAIL frozen: 1 cells created, moved or changed``).

Sign-off
--------

``make respin-bank-signoff`` runs ``signoff run
signoff/rrc_bank_respin.toml -j 4``. The first run, before the misses were
listed, ends::

    FAIL  slack        53 of 54 items passed, 288 s
            fail output_setup/func/SS: -0.018553 ns (at least 0), spare_54_flop/QN to write_due; 1 of 272 endpoints miss, by 0.01855 ns in all
    FAIL  electrical   18 of 19 items passed, 288 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: write_due
    FAIL  goals        4 of 5 items passed, 0 s
            fail cells_removed: 1 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rrc_bank_respin: run once with --record, and commit it
    SIGNOFF FAIL rrc_bank_respin (not signed off): 25 passed; failed: slack, electrical, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, among them equiv (6 of 6, the respun netlist
against the synthesized patched RTL), rtl (7 of 7), frozen (16 of 16),
routing, drc, lvs, bench, gatesim, coverage and mutants. In rtl, 68 of
6,713 compare points rest on 20,000 random cycles, all SRAM write data
and fetch_syndrome registers, as in the rehearsal. The four misses are
listed in the sign-off pending list, and the second run, with the same
figures, ends::

    SIGNOFF OPEN rrc_bank_respin (not signed off): 25 passed; open: slack, electrical, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Figures of the base (recorded sign-off figures of rrc_bank) and of the
respun bank:

============================ ========== ==========
Figure                       base       respun
============================ ========== ==========
setup slack, ps              +5.6       -18.6
hold slack, ps               +1.9       +2.0
timed endpoints              14,485     14,494
synthesized cells            7,526      7,529
cell area, um2               1,789.3    1,789.3
wire length, um              125,222    125,309
power, mW                    39.25      39.57
bench segments per cycle     3.578      3.737
cells added, moved, resized  n/a        0, 0, 0
cells removed                n/a        1
nets rerouted                n/a        13
============================ ========== ==========

Power and every SRAM path rest on the SRAMs' typical-only views, so they
are estimates. The top bench's throughput rises because the directory now
empties a read slot for a waiting write.

write_due
---------

The only timing miss is the new output path. spare_54_flop is clocked at
408.8 ps at SS, 16 ps after the register that the port budgets count
from, and its QN drives the pin and the 10 fF load in 122.6 ps against
the 120 ps left of the 150 ps channel after uncertainty. Of the spare
flops within 40 um of the pin, spare_54_flop is the nearest (5.1 um) and
the earliest (spare_52_flop 409.4 ps at 15.5 um, the others 443 to 484 ps).

An INVx1 between the flop's QN and the pin was tried in memory on the
respun database with placement parasitics, and the path took 10.2 ps
longer (124.2 against 134.4 ps from the clock pin), so it was not used.
The spare cells hold no buffer, which also leaves write_due without the
output buffer that the electrical check asks for. The base held the pin
with a tie cell, which that check passes.

The tie cell u_arbiter/_60__5 stays placed with no pin connected. The
final netlist lists it as ``TIELOx1_ASAP7_75t_L \u_arbiter/_60__5 ();``
and frozen placement and base_layers find no change, but the
cells_removed figure counts it as removed.

Scan shift
----------

``make respin-bank-scan-shift`` (``make scan-shift`` on the respun
``6_final.odb``)::

    scan_shift: all 1992 scan flops are on a chain
    SCAN SHIFT PASS rrc_bank: 4 chains of 498, 498, 498, 498 flops, 6 s in all

The base database gives the same four chains of 498 flops.

Bench change
------------

The bank bench checked that write_due stays 0, which the patched RTL
breaks. ``eco/arbiter_write_due_bench.patch`` models write_due from the
bench's own write-register and read-valid state. The patched bench passes
its four runs (basic, random, ecc, reset) on the patched RTL in Verilator,
and fails three of them on the unpatched RTL (``write_due is 0, expected
1`` at cycles 1,908, 17 and 18). In the ecc run write_due never rises.

Open
----

* The write_due output setup (-18.6 ps at SS) and its missing output
  buffer. A buffer among the spare gates, or a spare flop on an earlier
  leaf, would be needed. Moving the flop's clock pin to an earlier clock
  net was not tried, because the spare flops must stay on their leaves.
* The cells_removed figure for the unconnected tie cell.
* No figures are recorded for rrc_bank_respin, so record fails.
* The top with the respun banks: its constraints still hold write_due at
  0, and ``make respin-top`` was not run, since the top has no final
  database yet.
