rrc_bank clock balance in the ECO round
=======================================

The bank's only open sign-off item was port-register skew: 91.3 ps at SS
against 47.15 ps, with 246 of 1,354 port registers over (run record
rrc_bank_signoff). This record covers the cause and the clock rounds that
were added to the ECO round (flow/common/balance.tcl, flow/common/eco.tcl).
Every run starts from the routed database of that record and uses 8
threads. Figures on SRAM paths rest on typical-only SRAM views, so they are
estimates.

Cause
-----

The tree step balances on placement parasitics, with clock wires taken at
the resistance of M5. Read on the extracted wires, the groups of the same
database moved apart. Mean offsets of each group's registers from the mean
arrival at SS (ps):

============================ ================= =================
Group                        placement, M5     extracted
============================ ================= =================
queue entry gates 0 to 3     -0.2 to +10       -14.8 to -9.2
output gate                  +1                +49.6
write gate                   +3.6              -17
far-leaf buffers (clkleaf)   +41 to +50        +55 to +105
============================ ================= =================

The output gate hangs below a delay buffer of the tree whose 32 fF net runs
to the gate, and on the extracted wires that stage takes 77 ps where the
estimate gave it far less. The far-leaf buffers, which the tree step adds
after the tree for flops more than 20 um from their H-tree buffer, add a
stage of their own and are late on both. A balance judged before routing
therefore cannot close the skew, so the correction is made on the routed
database, where sign-off reads the same wires.

Clock rounds
------------

Each clock round reads the SPEF of the last extraction and the flow
constraints, measures every register's clock arrival at SS as sign-off
does (midway between early and late, mean over all registers), and groups
the port registers by clock gate and by leaf buffer. A group more than
20 ps from the mean is moved:

* an early gate or leaf gets delay buffers ahead of its clock input,
* a late leaf buffer is resized and, if still more than a buffer late, is
  connected one buffer nearer the root,
* a late gate is resized, and its leaves move as above.

The round then legalizes the new and resized cells, routes only the nets
it touched, and writes its database. A separate session extracts it again
before the next round, and timing is repaired only after the second round,
on wires that include the moved clock nets. The balance report of each
extraction is in the ECO logs (lines starting with ``balance:``).

Trials
------

The first version also moved a late gate one buffer nearer the root. The
output gate then joined the net of the queue gates, and the rerouted net
took queue gate 3 from -9.2 ps to +11.4 ps. Its write-bus inputs lost their
setup and hold window: after repair, -40.0 ps of setup at SS through two
delay cells (HB4xp67, 119 ps each at SS) and -4.8 ps of hold at FF, both at
``g_queue[3].u_queue/entry[*]``. Late gates now stay on their net.

The second version let leaf buffers move onto a gate's own output. In its
second round nine leaf buffers of the output gate moved onto the ICGx1
output and the output registers went from +35.6 ps to +185 ps. A node is
now never moved onto a clock gate's output.

The third version reached 0 port registers beyond the limit after its
second clock round (worst +46.8 ps), and after repair 1 beyond (+47.5 ps),
with -14.6 ps of setup at ``read_addr[1]``: a far leaf moved two buffers up
and the repair put a second delay cell (HB4xp67, 115.6 ps at SS) on the
rd_addr input, whose setup it judged without the new cell's wires. Hold
repair now keeps 15 ps of setup in hand, timing is repaired twice with an
extraction between, and a late gate takes the ICGx3 cell.

The fourth version resized the output gate to ICGx3, which took its
registers from +35.6 ps to +33.3 ps. After its second clock round one port
register was still over, at +48.4 ps, driven straight from an H-tree
buffer (clkbuf_4_8__f_clk_regs) that also drives two tree buffers and so
was never treated as a leaf. Such registers now move one buffer up on
their own.

Result
------

The fifth version, the flow as committed, ran both clock rounds and both
repair rounds on the routed database of run record rrc_bank_signoff::

    balance: routed, slow, port registers 1354, worst offset +91.3 ps, 246 beyond 47.15 ps
    balance: rdata_valid$_SDFF_PP0_ moved above clkbuf_4_8__f_clk_regs
    balance: u_output_gate/u_cell resized to ICGx3_ASAP7_75t_R
    balance: after clock round 1, slow, port registers 1354, worst offset +66.7 ps, 8 beyond 47.15 ps
    balance: after clock round 2, slow, port registers 1354, worst offset +36.3 ps, 0 beyond 47.15 ps
    eco: after repair round 1
    worst slack max 9.8
    worst slack min -2.2
    eco: after repair
    worst slack max 10.3
    worst slack min -0.1

``signoff run --record signoff/rrc_bank.toml`` on its GDS::

    PASS  port_skew/func/SS/clk: 0.036275 ns (at most 0.04715),
          rdata[248]$_DFF_P_/CLK at 0.3986, mean 0.3623; 0 of 1354 port registers over
    PASS  port_skew/func/FF/clk: 0.035222 ns (at most 0.04715)
    FAIL  slack  fail hold/func/FF: -0.001181 ns (at least 0), rd_addr[4] to
          read_addr[4]$_DFF_P_/D; 3 of 4556 endpoints miss, by 0.001583 ns in all
    FAIL  routing  fail rules/Metal_Spacing/M2: 1, clknet_4_10__leaf_clk_regs and
          inst:g_half[1].u_data_high/u_macro at 115.951 28.701 um
    SIGNOFF FAIL rrc_bank (not signed off): 24 passed; failed: routing, slack, clocks

The clocks check failed only on its pending row, which the run no longer
needed, and the row was removed. DRC, LVS, equivalence, gate simulation,
coverage, mutants, IR drop, crossings and electrical pass.

============================ ================= =================
Bank, sign-off               before            clock rounds
============================ ================= =================
port-register skew, SS       91.3 ps           36.3 ps
port registers over          246 of 1,354      0
setup, SS                    +3.2 ps           +5.7 ps
hold, worst mode and corner  +1.6 ps           -1.2 ps
routing rule violations      0                 1
cell area                    1,787.1 um2       1,789.3 um2
============================ ================= =================

Not closed
----------

Two items are left, both from the clock rounds. The read-address inputs
(rd_addr to read_addr) of the far leaf that moved two buffers up miss hold
by 1.2 ps at FF with 10 ps of setup at SS, and any delay cell that the
repair can use costs about three times its fast-corner delay at SS. The
rerouted clock net clknet_4_10__leaf_clk_regs breaks M2 spacing at an SRAM
pin, which the router's own check did not report. Both stand in
signoff/pending. runs/rrc_bank_route.png is the GDS of this run.
