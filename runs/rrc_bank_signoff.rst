rrc_bank with repair after global route and a touched-net ECO round
====================================================================

The bank slice was built again from synthesis to GDS on a new machine, with
the free-entry clock gates in its write queues, a repair after global route
followed by a full second global route, and an ECO round that routes only
the nets it touches. All runs used 8 threads. Timing is at the slow corner
(SS) for setup and the fast corner (FF) for hold, 943 ps, and every figure
on an SRAM path rests on the SRAMs' typical-only views, so it is an
estimate.

Queue gate enables
------------------

The first global route of this session, with the flow's repair after it,
missed by 58.3 ps at the clock gates of the queue entries::

    Startpoint: wr3_valid (input port clocked by clk)
    Endpoint: g_queue[3].u_queue/g_entry[0].u_gate/u_cell
              (rising clock gating-check end-point clocked by clk)
       1098.6   input external delay (600 ps after the reference register)
       1153.4 ^ g_queue[3].u_queue/g_entry[0].u_gate/u_cell/ENA
       1193.3 ^ g_queue[3].u_queue/g_entry[0].u_gate/u_cell/CLK
        -58.3   slack (VIOLATED)

The path is a port buffer and one OR gate. The gate's clock pin is 250 ps
ahead of the registers from which the port budget counts, because the
gated registers hang 250 ps below it, so no repair can meet it. Each entry
now takes the write bus on every cycle in which it is the next free entry
(review row L5). Bank bench, top bench (15 of 15, 3.586 segments a cycle,
latency 9) and bank mutants (27 of 30, 20 of 20) pass.

Repair after global route
-------------------------

The flow's own repair after global route stopped again on GRT-0183, this
time inside repair_design on a net that it had just buffered::

    [ERROR GRT-0183] Net net5371: heap underflow during 3D maze routing.

flow/common/global_route.tcl now takes the tree's non-default rules off the
clock nets (30 nets) before global route, as the tool notes advise, and
flow/common/grt_repair.tcl repairs slew, setup (10 ps margin) and hold on
global-route parasitics and then routes every net again from the start.
With the new gates::

    grt repair: before   worst slack max -169.6  min -36.2  tns max -1530.1
    grt repair: after    worst slack max -5.5    min -6.9   tns max -10.0

Global route ended at 0 overflow and detailed route at 0 violations in
9 min 23 s.

ECO round
---------

The ECO round (flow/common/eco.tcl) was rebuilt in four steps, each on a
fault that the previous run showed:

* Extraction runs in a session of its own that never writes its database,
  because extraction rewrites the wires and drops the router's patches.
  The repairing session reads that SPEF, and then routes only the nets of
  new, removed, resized, moved or rewired cells. With the extraction out of
  the routing session, the connectivity breaks that had stopped the router
  on untouched nets (run record rrc_bank_eco) did not recur: 156 touched
  nets routed from 293 to 0 violations in four passes.
* The session did not inherit the flow's list of unused cells, so
  repair_design took HB1xp67 as a wire buffer, and its net came out at
  420 ps of slew. The list is now set.
* The session kept the constraints written with the routed database, whose
  input delays name a reference register that was near the mean arrival
  when the tree was built. On the routed slice that register had moved, and
  the ECO round repaired hold against it: it reported +2.1 ps while sign-off
  measured -36.8 ps at FF (rd_addr[1] to read_addr[1]) and -25.2 ps from
  rst_n in the test modes. The session now loads the database with clocks
  alone, reads the SPEF and then the flow constraints, so it finds the
  reference again as sign-off does.
* Hold repair then stopped at -4.9 ps on one scan input's first flop
  (rdata[66]/SI, RSZ-0064). Endpoints that repair leaves now get a delay
  cell at the pin.

============================ =========== =========== =========== ===========
Bank, this session           routed      first ECO   constraints delay cell
============================ =========== =========== =========== ===========
setup, SS (own report)       -17.0 ps    +4.8 ps     +5.7 ps     (as left)
hold (own report)            -0.9 ps     +2.1 ps     -4.8 ps     (as left)
sign-off setup, SS           n/a         pass        pass        pass
sign-off hold                n/a         -36.8 ps    -6.9 ps     pass
sign-off slew                n/a         pass        pass        pass
detailed-route violations    0           0           0           0
port-register skew, SS       n/a         91.3 ps     91.3 ps     91.3 ps
============================ =========== =========== =========== ===========

The first column's figures come from the ECO round's extraction with the
constraints of the routed database; the later ECO rounds on the same
routed database read them again.

Sign-off
--------

``signoff run --record signoff/rrc_bank.toml`` on the database of the last
column passed every check but one::

    PASS  slack        54 of 55 items passed
    PASS  electrical   20 of 20 items passed
    PASS  routing      7 of 7 items passed
    OPEN  clocks       12 of 15 items passed
      fail port_skew/func/SS/clk: 0.091271 ns (at most 0.04715),
        flag_corrected[3]$_SDFF_PP0_/CLK at 0.4564, mean 0.3651;
        245 of 1354 port registers over
    SIGNOFF FAIL rrc_bank (not signed off): 23 passed; failed: routing,
      electrical; open: slack, clocks

The routing, electrical and slack failures were the pending rows of the
earlier run with nothing left under them; the rows were removed. DRC, LVS,
equivalence, the rtl check, gate simulation, coverage (100% lines, 96.2%
branches), mutants, IR drop and crossings pass.

Port-register skew
------------------

The mean clock arrival of each gated group on the routed slice, at SS (a
script that reads the extracted database and the clock pins' arrivals)::

    mean slow 365.1 ps over 1992 registers
    ungated registers         117   mean 403.2  min 360.2  max 470.2
    u_fetch_gate              288   mean 367.3  min 304.4  max 403.1
    queue entry gates 0 to 3  265 each, means 350.4 to 355.9
    u_output_gate             258   mean 414.7  min 410.7  max 420.5
    u_write_gate              269   mean 348.0

The response registers behind the output gate sit 50 ps after the mean, and
the ECC flag registers, which the far-leaf step gives a BUFx4 leaf behind
an H-tree buffer, up to 90 ps after it. On placement parasitics the same
groups were within 15 ps of each other, so the tree step cannot see the
spread.

Two changes were tried from the tree step on. The far-leaf buffers were
fed from the net ahead of their H-tree buffer, and a step added a buffer
ahead of each clock gate whose registers were more than 15 ps early and
took a tree delay buffer off each that was more than 15 ps late, on
placement parasitics after the tree (one gate moved). That slice routed
at -2.9 ps setup and -31.7 ps hold before its ECO round.

* With the same step in the ECO round on the extracted wires (four moves),
  skew fell to 76.1 ps with 39 port registers over, but the round repaired
  timing while the new clock nets had no parasitics, and sign-off then
  measured -30.9 ps of hold on 495 endpoints at FF (write bus into the
  queue entries) and -29.7 ps of setup.
* Without it in the ECO round, skew was 87.5 ps with 13 port registers
  over, but sign-off measured -22.5 ps of setup (inject_valid to
  inject_level), three slew violations up to 404 ps and one M2 spacing
  violation at the east high-data SRAM's pins.

The flag registers stayed 75 to 88 ps after the mean in both, and neither
run was better than the one above, so both changes were taken out and the
run above stands as the bank's routed database.

Not run or open
---------------

The tree step's own balance from extracted wires, the ECC flag registers'
far leaves and the output gate's depth are still open, so port skew stays
in signoff/pending. The run records no new layout picture beyond
runs/rrc_bank_route.png of the last column's GDS.
