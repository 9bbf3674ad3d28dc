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

Second respin
-------------

The second respin looked again at the write_due path on the routed
parasitics of the first (``results/6_final.spef``) and rebuilt the bank
with ``make respin-bank`` on 4 threads. The driver of write_due stays as
it was, because no spare arrangement came out faster, and the tie cell now
stays connected.

The path at SS in the functional mode, read with the flow's SPEF, the
slow Liberty views and ``flow/rrc_bank/func.sdc``::

    clkbuf_2_2_0_clk_regs/Y                  31.81 fF  27.20   42.95   345.04
    clkleaf_18_clknet_4_10__leaf_clk_regs/A            97.64   31.16   376.20
    clkleaf_18_clknet_4_10__leaf_clk_regs/Y   5.03 fF  14.73   32.42   408.62
    spare_54_flop/CLK                                  14.74    0.20   408.82
    spare_54_flop/QN                         11.03 fF 143.19  120.69   529.51
    write_due (out)                                   143.25    1.84   531.36
    data required time                                                 512.80
    slack (VIOLATED)                                                   -18.55

The required time counts from the mean clock arrival of the bank's
registers, 392.8 ps, so the 150 ps channel leaves 120 ps after the 30 ps of
uncertainty. Two things set the miss:

* The 16 ps of skew. The leaf buffer of spare_54_flop hangs at the east end
  of clknet_2_2_0_clk_regs, a BUFx24 net of 31.8 fF that runs 44 um along
  M4 from x = 96 um to x = 140 um. The leaf's input arrives 31.2 ps after
  the driver with a 97.6 ps slew, and the leaf buffer adds 32.4 ps.
* The 122.6 ps from clock to pin. The port net carries the 10 fF load of
  the constraints (the specification's port load), the scan input of
  access_port[0], 1 um from the flop (0.45 to 0.57 fF), and 0.47 fF of
  wire. The route already runs straight from QN at x = 140.8 um to the pin
  at x = 144.0 um on M4, the pin's layer. In its slow Liberty view SDFHx1
  takes 115.7 to 119.9 ps from clock to QN at 11.5 fF and 5 to 20 ps of
  clock slew, against 58.9 to 63.1 ps at 1.4 fF, and the late derate adds
  5%. At no skew the flop alone would still miss.

``signoff help timing`` describes the port item of the electrical check
as a buffer or pad at each port that switches. The base passed because the
tie cell held the port constant. None of the spare masters (NAND2x1,
NOR2x1, INVx1, AOI21x1, SDFHx1) is a buffer.

Options
~~~~~~~

Each option was timed in memory on the first respun database with its
SPEF. Nets that a trial creates or re-drives carry 0.19 fF per um over
their pins' half-perimeter plus 1 um, which is the M4 capacitance of the
platform's RC settings. The same session gives -18.55 ps for the built
layout. Options that invert write_due would also need an INVx1 after the
NAND2x1 of the D logic, which has most of the cycle to spare.

==================================== ================================= =========
Option                               Cells between flop and pin        slack, ps
==================================== ================================= =========
first respin, as built               none                              -18.55
no scan input on the port net        none                              -15.39
INVx1                                spare_54_gate2                    -33.68
NOR2x1, inputs joined                spare_54_gate1                    -45.23
NAND2x1, inputs joined               spare_54_gate0                    -52.30
AOI21x1, inputs joined               spare_54_gate3                    -56.52
NAND2x1 then INVx1                   spare_54_gate0, spare_54_gate2    -53.62
INVx1 pair                           spare_54_gate2, spare_52_gate2    -70.28
spare_52_flop, same leaf, 15 um      none                              -32.63
spare_36_flop, leaf at 402.3 ps      none (46 um, wire R left out)     -56.89
==================================== ================================= =========

Every spare gate takes longer to drive 10 fF than the flop's QN saves by
shedding it. In the INVx1 trial QN drives 1.7 fF in 65.6 ps and the
inverter drives the pin in 72.1 ps. Static timing takes a gate with joined
inputs as one input switching, so joining them gains nothing at
sign-off. The spare flops on earlier leaves lie 75 to 92 um from the pin
(spare_12_flop at 381.1 ps, spare_26_flop at 386.1 ps, spare_23_flop at
388.1 ps), and 14 to 17 fF of wire would cost more than their clock gains.
Taking the scan input off the port net gains 3.2 ps, but spare_54_flop
must then end a chain, and the scan outputs lie on the west edge, 140 um
away. No option meets the 120 ps, so no further build for write_due was
made. A buffer or a stronger flop among the spare cells would change
that, which needs a new base and is outside a metal-only respin.

Build
~~~~~

``eco/respin.tcl`` now hands the freed tie cell (u_arbiter/_60__5) the input
of the nearest unused spare gate, spare_54_gate2 (INVx1, 1.94 um away),
whose own tie keeps the cluster's other inputs. The build took 10 min 44 s.
The route session (``logs/5_4_respin.log``)::

    respin: u_arbiter/_60__5 now holds spare_54_gate2/A low
    respin: 12 nets to route: read_valid, rst, spare_54_low, spare_u_arbiter_0_low, spare_u_arbiter_0_qn, spare_u_arbiter_1_low, u_arbiter/_60__5_low, u_arbiter/write_blocked_n, u_arbiter/write_due_next_n, u_arbiter/write_waited_next, write_due, write_valid
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 0.
    PASS route: 12 nets routed, 0 violations

The DEF differs from the base DEF in the wires of 13 nets, the 12 routed
and the removed spare_54_qn. No neighbour was moved. The router took a
slightly longer path for write_due (0.49 fF and 2.26 ps of wire), so the
slack moved from -18.55 to -18.83 ps.

``make respin-bank-signoff`` ends::

    OPEN  slack        53 of 54 items passed
            fail output_setup/func/SS: -0.018832 ns (at least 0), spare_54_flop/QN to write_due; 1 of 272 endpoints miss, by 0.01883 ns in all
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: write_due
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/cells_removed: nothing fails under the pending row rrc_bank_respin:goals:cells_removed: remove the row
    SIGNOFF FAIL rrc_bank_respin (not signed off): 25 passed; failed: goals; open: slack, electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

cells_removed now reads 0, and its pending row was removed. Every other
check passed as before, among them frozen (16 of 16), equiv (6 of 6), rtl
(7 of 7), lvs, routing and drc. ``make respin-bank-gds`` gives
``GDS BASE LAYERS PASS: 33 layers below M1 are the same``,
``make respin-bank-scan-shift`` gives ``SCAN SHIFT PASS rrc_bank: 4 chains of
498, 498, 498, 498 flops``, and ``make respin-bank-damaged`` still fails the
fit and the frozen check where it should.

With the row removed and the other two rows brought up to date, the
sign-off run took 10 min 30 s and ends::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN rrc_bank_respin (not signed off): 26 passed; open: slack, electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

Figures of the two respins (sign-off figures, SS for setup, worst mode and
corner for hold):

============================ ========== ==========
Figure                       first      second
============================ ========== ==========
setup slack, ps              -18.6      -18.8
hold slack, ps               +2.0       +1.9
timed endpoints              14,494     14,494
cell area, um2               1,789.3    1,789.3
wire length, um              125,309    125,310
power, mW                    39.57      39.57
cells added, moved, resized  0, 0, 0    0, 0, 0
cells removed                1          0
nets rerouted                13         13
============================ ========== ==========

Power rests on the SRAMs' typical-only views, so it is an estimate.

Respin on the rebuilt bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base bank was rebuilt from an empty build folder and signed off again
(run record rrc_rebuild), and the respin was built on it with the same
script. It took the same spares, spare_54_flop among them. On the rebuilt
base write_due meets its output budget at every mode and corner, with
10.8 ps at SS::

    0.010803 ns (at least 0), spare_54_flop/QN to write_due

so its pending row was removed. The sign-off run (``make
respin-bank-signoff``) ended::

    PASS  frozen       16 of 16 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 207 s
    OPEN  electrical   18 of 19 items passed, 472 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN rrc_bank_respin (not signed off): 28 passed; open: electrical, record; not applicable: antenna, rebuilt, levels, faults

and ``make respin-bank-gds`` gives ``GDS BASE LAYERS PASS: 33 layers below
M1 are the same``. The difference lies in the base database, whose clock
tree and wires differ from the earlier build (there the spare flop's leaf
was 16 ps late); the rebuilt base's skew at that flop was not read. The
output buffer stays open, as before.

Open after the second respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The write_due output setup, -18.8 ps at SS on the earlier base (met by
  10.8 ps on the rebuilt one), and its missing output buffer, which stands
  in the sign-off pending list with the trials above.
  Rerouting the clock branch to clkleaf_18 was not tried, since the run is
  already straight on M4 and feeds five other clock buffers.
* No figures are recorded for rrc_bank_respin, so record stays open.
* ``make respin-top`` and the top with the respun banks were not run.

Respin on the mended bank
~~~~~~~~~~~~~~~~~~~~~~~~~

On the bank rebuilt on the mended RTL (commit 91029c2) the respin misses
output setup at write_due by 38.4 ps at SS and hold at the write_due flop's
D pin by 4.2 ps at FF. The question was whether another set of existing
spares, chosen by a rule rather than by name, would meet both. None does,
so ``eco/respin.tcl`` keeps its rule of the nearest free spares.

Method
^^^^^^

All 70 spare flops of the base take clk through buffers alone, so each is
a legal write_due register. Their clock arrivals were read at SS and FF on
the sign-off extraction of the respun bank, which keeps the base clock
tree. Three choices were then built in full. A copy of the respin script
took the write_due flop by name and reconnected and routed the change with
the script's own route. Each routed database was extracted with the
sign-off RC rules and timed with the sign-off Liberty views and the bank's
functional constraints. On the built choice this gives the sign-off's own
-38.4 ps and -4.2 ps.

The required time at write_due is 502.7 ps at SS. It counts from the
reference register rdata[200], clocked at 382.7 ps, less 30 ps of
uncertainty and the 793 ps output budget. The flop's clock arrival, its
clock to QN delay into the port net and the port wire must fit in it.

Built choices
^^^^^^^^^^^^^

============= ====== ======== ======= ========= ======== ======== ========
write_due     to pin clock at QN load clock to  port     setup at hold at
flop          um     SS, ps   fF      QN, ps    wire, ps SS, ps   FF, ps
============= ====== ======== ======= ========= ======== ======== ========
spare_54_flop 6.1    414.5    11.5    124.6     2.0      -38.4    -4.2
spare_55_flop 19.9   411.0    14.0    133.2     9.3      -50.8    +10.3
spare_25_flop 62.1   383.4    20.8    165.2     22.7     -68.5    +25.0
============= ====== ======== ======= ========= ======== ======== ========

The hold figure is the slack at the flop's D pin. spare_55_flop hangs on
clkleaf_17_clknet_4_11__leaf_clk_regs and is the earliest flop within
60 um of the pin. spare_25_flop hangs on clkbuf_4_3__f_clk_regs and is the
nearest of the early flops. A flop on an earlier leaf mends the hold, but
its longer port wire costs more than its clock gains.

Bound on every spare flop
^^^^^^^^^^^^^^^^^^^^^^^^^

With the port wire left out, SDFHx1 took 118.5 to 121.2 ps from clock to
QN at SS into the port's 10.5 to 10.7 fF in the trials of the nearby
flops. Even at 118.5 ps, a flop meets setup only when its clock arrives by
384.2 ps. Ten spare flops do, at 379.0 to 383.5 ps, and all lie 62 um or
more from the pin. The nearest of them, spare_25_flop, misses by 68.5 ps
once routed, and the others lie farther out with at most 4.4 ps of earlier
clock. The twelve flops within 60 um of the pin take their clocks at
411.3 ps or later, which leaves them at least 27 ps short before any wire.
The bound leaves out the port wire, so it is an upper limit.

================================ ========== ============== ==============
Spare flops                      to pin, um clock, ps      bound, ps
================================ ========== ============== ==============
spare_52, 54, 55, 57, 59         6 to 55    411.3 to 414.9 -30.7 to -27.1
spare_36, 37, 38, 39, 53, 56, 58 28 to 59   429.4 to 477.5 -45.2 or less
spare_23, 25, 26, u_arbiter_0, 1 62 to 81   382.7 to 384.5 -0.3 to +1.5
spare_16, 20, 27, 28, 31, 32     106 to 151 379.0 to 382.8 +1.4 to +5.2
the other 47                     62 or more 384.8 or later -0.6 or less
================================ ========== ============== ==============

No spare cell is a buffer, and the gate trials of the second respin showed
every spare gate on the pin slower than the flop's QN alone.

Checks
^^^^^^

``make respin-bank-damaged`` still fails where it should. With the 18
spare cells near u_arbiter removed, the fit names 2 NAND2x1, 1 NOR2x1 and 1
SDFHx1 missing. With spare_u_arbiter_1_gate0 moved by a site, the final
check reports ``FAIL frozen: 1 cells created, moved or changed``.

``signoff run signoff/rrc_bank_respin.toml -j 4`` on the respun bank as
it stood took 62 min and ended::

    fail output_setup/func/SS: -0.0384 ns (at least 0), spare_54_flop/QN to write_due
    fail output_setup/func/TT: -0.004024 ns (at least 0), spare_54_flop/QN to write_due
    fail hold/func/FF: -0.004177 ns (at least 0), spare_u_arbiter_0_flop/QN to spare_54_flop/D
    SIGNOFF FAIL rrc_bank_respin (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim; open: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The same hold miss shows in the capture and shift modes. The bench,
coverage, mutants and gatesim failures all come from the top bench's
ring_full run with seed 5, where a waiting acquire hit slot 8 and the bench
expected a miss. The patched copy of the RTL in that build predated the
directory port mend (commit 04c0973), while the top bench already held the
stale match phase that tests it.

``make respin-bank`` then built the respin again from a fresh copy of the
RTL in 13 min 23 s. It took the same spares and routed the same 12 nets
with 0 violations, and ``make respin-bank-gds`` gives ``GDS BASE LAYERS
PASS: 33 layers below M1 are the same``. A run of only the bench and slack
checks on it (``signoff run signoff/rrc_bank_respin.toml -j 4 --only
slack,bench``) ends::

    PASS  bench        14 of 14 items passed, 543 s
    OPEN  slack        49 of 54 items passed, 564 s
    SIGNOFF PARTIAL rrc_bank_respin (not signed off): 1 passed; open: slack; not run: ...

with the same five misses as above. The full sign-off of this build has
not been run.

Open
^^^^

* write_due needs a faster driver than any spare cell gives, which is a
  base layer change. A buffer or a stronger flop among the spares of the
  next base, or a spare flop on an early leaf beside the east pins, would
  close it.
* The hold at spare_54_flop/D comes from the same late leaf and stays
  with the setup miss.
* The output setup also misses at TT, by 4.0 ps, which the pending list
  does not name.
* The full sign-off of the rebuilt respin, to confirm that coverage,
  mutants and gatesim pass on the fresh copy as the bench does.
