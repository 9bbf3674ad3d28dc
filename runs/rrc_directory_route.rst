rrc_directory routed
====================

The directory was built again from synthesis with spare cells and a new
clock-gate enable in its request queues, and routed for the first time.
Timing is at the slow corner (SS) for setup and the fast corner (FF) for
hold, 943 ps, 8 threads. The header SRAMs have typical-only views, so
every figure on an SRAM path is an estimate.

Request queue gates
-------------------

The first clock tree and global route of this session (flow of e66cea0's
parent, RTL of 61b2bdc) ended at -86.9 ps on the clock gate of request
queue entry 0::

    req_valid[2] (in) -> input251 -> AND2 -> AO21 -> g_queue[2].u_queue/g_entry[0].u_gate/u_cell/ENA
    gate clock at 273 ps, mean arrival 449 ps, gate setup 62.1 ps       -75.9 ps (placement parasitics)

The gate sits high in the tree, so a push straight from the port reached
it 176 ps early. The gate of the entry at the write pointer now stays open
while the queue has room (55e1c1c), so the enable comes from registers
alone and the entry takes the bus every such cycle. The directory bench,
the top bench and the mutants pass on that RTL. That run was stopped in
detailed routing.

Run with spares
---------------

================================ ===========================================
Item                             Value
================================ ===========================================
spare cells, placed              375 clusters, 3.667% of the cell area
utilization, placed              55% (limit 54% +- 2)
clock tree                       -61.8 ps setup, -7.9 ps hold, 16 min
global route                     0 overflow, M2 to M5 32.4% used, 5.5 min
detailed route                   0 violations, 2 h 39 min
final report (before ECO)        setup -86.4 ps, TNS -12,926.7 ps
================================ ===========================================

The worst path after the tree runs from a request queue's pop register
through the port's grant into the address of header macro 0, whose last
gate drives 25 fF to the macro pin::

    g_queue[0].u_queue/popped -> g_port[0].u_port grant -> u_headers address mux
      -> OA211x2 (86.5 ps, 125.7 ps slew) -> g_macro[0].u_sram/u_macro/addr_in[3]   -75.8 ps

The macro's clock comes through its own delay buffers 84 ps ahead of the
registers' mean arrival, which costs the same path that much. The repair
after global route was skipped (see rrc_bank_eco), and the ECO round was
not run: the detailed route alone took 2 h 39 min on a shared machine, and
the ECO round routes the whole level again. The flow's own final report
was made on the database before the ECO round, and the layout below is
that database's GDS (M2 to M7 and cell outlines).

.. image:: rrc_directory_route.png
   :width: 600
   :alt: rrc_directory routed, header SRAMs at the west end

Not done: the ECO round, and with it the repaired slew, setup and hold.

Sign-off run
------------

``signoff run`` judged that database (before the ECO round) from a copy of
signoff/rrc_directory.toml whose [files] point at the flow's
results/6_final.odb and .gds instead of the ECO folder; nothing else in
the configuration differed. 24 checks pass, DRC, LVS, equivalence,
routing, crossings, clocks, IR drop, coverage and mutants among them::

    FAIL  slack        setup/func/SS: -0.08643 ns, g_queue[0].u_queue/popped$_SDFF_PP0_/QN to
                       g_port[0].u_port/lookup_slot[2]$_DFFE_PP_/D; 652 of 18082 endpoints miss
                       hold/func/FF: -0.00715 ns into u_headers/g_macro[1].u_sram/u_macro/wd_in[250]
                       hold/capture/SS: -0.037592 ns, rst_n to u_reset/stage[0]$_DFF_P_/D
    FAIL  electrical   slew/func/SS: 32 pins over; worst
                       u_headers/g_producer[1].g_half[0].g_entry[11].u_gate/u_cell/SE 0.3722 ns (at most 0.32)
    FAIL  gatesim      final/test=core_reset,seed=10: BENCH FAIL edge 7940: scan_out is 01111 in
                       functional operation, after a reset over one edge
    SIGNOFF FAIL rrc_directory (not signed off): 24 passed; failed: gatesim, slack, electrical, record

The record item failed only because runs/signoff.csv had no directory row;
a second run with --record wrote it. The setup and slew misses are the
ones that the ECO round is there to repair, and the rst_n hold in the
test modes is the one that the ECO round times (as in the bank). The
gate-level failure of the core_reset run is not understood yet: the top
gates every scan output with test_mode, so the bench should never see
them high in functional operation. Each miss stands in signoff/pending.

ECO round
---------

The ECO round (flow/common/eco.tcl, whole route again) ran on the routed
directory. Its repair on the extracted wires took setup from -86.4 to
-33.1 ps (680 cells resized, 494 of them to a faster Vt, 166 pin swaps,
12 clones, 52 new cells, 1,662 nets touched). Hold stopped at -18.5 ps on
row_tag_q[4] (RSZ-0064). The new route of the whole level took 2 h 26 min
at 8 threads on a shared machine and ended with 0 violations, but moved
the wires that repair had judged:

=============================== ============== ============== ==============
Item                            routed         ECO repair     ECO routed
=============================== ============== ============== ==============
setup, SS                       -86.4 ps       -33.1 ps       -85.9 ps
hold, FF                        -48.8 ps       -18.5 ps       -16.6 ps
TNS, SS                         -12,926.7 ps   n/a            -4,558.9 ps
=============================== ============== ============== ==============

::

    g_port[0].u_port/lookup_slot[2]$_DFFE_PP_/D                   -85.9 ps
    u_headers/g_macro[0].u_sram/u_macro/addr_in[0]                -81.9 ps
    row_tag_q[4]$_DFFE_PP_/D  (hold)                              -16.6 ps

That database was written after its last extraction, which drops the
router's patches (the same fault took the bank's ECO route to 8,396
minimum-area errors at sign-off), so it was not taken to GDS or sign-off.
The directory's sign-off run remains the one above, on the database before
its ECO round.

The header SRAMs' clock
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder clocks the two header SRAMs on a macro tree of their own,
84 ps before the registers that drive their address. A trial of the tree
step (placed database of this run, 4 threads, in a folder of its own) took
the SRAMs' clock pins off their net before the tree and hung each on a
BUFx4 beside its pin, driven by the nearest buffer of the ungated register
tree (16.3 and 14.8 um away)::

    clock tree step     macro tree      SRAMs on the register tree
    setup, SS           -61.8 ps        -93.5 ps
    hold, FF            -7.9 ps         -30.0 ps
    worst setup         addr_in[0]      g_port[1].u_port/credits[3] (SRAM read data)

The worst path moved from the SRAM's address to its read data, so both
sides of the macro are tight and clock skew alone cannot close it. The
trial was not kept. The path needs a shorter logic depth between the
request queue's pop register and the header address.
