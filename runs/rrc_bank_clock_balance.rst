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

Left after the clock rounds
---------------------------

Two items were left, both from the clock rounds. The read-address inputs
(rd_addr to read_addr) of the far leaf that moved two buffers up missed
hold by up to 1.2 ps at FF. They have 71 to 80 ps of setup at SS, and the
+5.7 ps of setup belongs to read_addr[6]. The rerouted clock net
clknet_4_10__leaf_clk_regs broke M2 spacing at an SRAM's edge. The router
did report it, as the next section shows, but the make rule only checked
that each session wrote its database. runs/rrc_bank_route.png is the GDS
of this run.

Touchup step
------------

A last step of the ECO round (``ECO_STEP=touchup`` in
flow/common/eco.tcl) closes both. The make rule runs it after the second
repair round and that round's extraction, on the same database and SPEF.
It ran here on the database of the run above, with 4 threads.

The repair round read rd_addr[4] at -0.1 ps, not -1.2 ps. Its input
budgets count from one register chosen for both corners, while sign-off
takes the register nearest the mean at FF alone. At FF the two launch
edges differ by 1.1 ps, the same on every input path. Hold repair made no
change (RSZ-0064, 0 buffers). Its delay cell, HB4xp67 as on the existing
hold paths, takes 106 ps at SS, more than these inputs have beyond its
15 ps margin. The delay cells put at the pin after repair went only to
endpoints below 0 ps in its own view.

The touchup times the extracted wires at both corners. For every endpoint
below 2 ps of hold it tries the RVT twin of each cell on the worst path and
of the capturing register. A twin has the same footprint and pins, so no
wire moves and the SPEF still holds. It keeps the twin that reaches 2 ps
with the most setup left. Every pin of the cell must keep 15 ps of setup,
and the design's worst setup must hold or stay above 15 ps. Where the
twins fall short, an HB1xp67 goes at the pin in their place under the
same rule. On the bank five registers took their twin::

    eco: pass 1, 5 endpoints below 2.0 ps of hold
    eco: read_addr[4]$_DFF_P_/D hold -0.1 to 3.7 ps, setup 84.5 to 78.7 ps, read_addr[4]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco: read_addr[2]$_DFF_P_/D hold 0.8 to 3.5 ps, setup 77.0 to 71.2 ps, read_addr[2]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco: read_addr[0]$_DFF_P_/D hold 1.0 to 3.9 ps, setup 77.1 to 71.3 ps, read_addr[0]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco: read_addr[3]$_DFF_P_/D hold 1.3 to 4.2 ps, setup 76.0 to 70.3 ps, read_addr[3]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco: write_data[189]$_DFF_P_/SI hold 1.8 to 4.5 ps, setup 137.0 to 123.2 ps, write_data[189]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco: 5 cells swapped to their RVT twin, 0 delay cells inserted

Clock round 2 routed clknet_4_10__leaf_clk_regs with 16 other nets and
ended at one violation, and both repair rounds, which did not route that
net, ended at the same one::

    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
            srcs: inst:g_half\[1\].u_data_high/u_macro net:clknet_4_10__leaf_clk_regs
            bbox = (115.9430, 28.6920) - (115.9600, 28.7100) on Layer M2

The net runs an M3 trunk on the track at x = 115.929 um beside the SRAM's
west edge (x = 115.960 um), and the M2 landing of its via at y = 28.701 um
ends 17 nm from the macro. ``drt::check_drc`` on the repaired database
gives the same marker, and in the same window eleven M4 markers on
write_data[210], write_data[245] and net2730 that neither the router's
count nor sign-off's routing check shows. The touchup reads the last
route's DRC report and routes every signal net named there again. On its
own the clock net came out clean in the router's second pass::

    eco: route clknet_4_10__leaf_clk_regs again, named in 5_4_eco_drc.rpt
    [INFO DRT-0199]   Number of violations = 108.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 route violations left

Every ECO route now prints what it leaves (``eco: N route violations
left``). The extraction after the step::

    eco: after repair
    worst slack max 10.1
    worst slack min 3.0

``signoff run signoff/rrc_bank.toml`` on its GDS, with the bank's two
rows taken out of signoff/pending::

    PASS  setup/func/SS: 0.005554 ns (at least 0), rd_addr[6] to read_addr[6]$_DFF_P_/D
    PASS  hold/func/FF: 0.001853 ns (at least 0), wr1_valid to g_queue[1].u_queue/filled$_SDFFE_PP0P_/D
    PASS  rules: 0 violations
    PASS  port_skew/func/SS/clk: 0.036304 ns (at most 0.04715), rdata[248]$_DFF_P_/CLK at 0.3986,
          mean 0.3623; 0 of 1354 port registers over
    SIGNOFF PASS rrc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

============================ ================= =================
Bank, sign-off               clock rounds      touchup
============================ ================= =================
setup, SS                    +5.7 ps           +5.6 ps
hold, worst mode and corner  -1.2 ps           +1.9 ps
hold at read_addr[4], FF     -1.2 ps           +2.7 ps
routing rule violations      1                 0
port-register skew, SS       36.3 ps           36.3 ps
cell area                    1,789.3 um2       1,789.3 um2
============================ ================= =================

On the directory's ECO database the same step, stopped before its route,
took hold in its own view from -11.7 to +1.4 ps with 82 twins and 44
HB1xp67 cells, and left setup at -102.1 ps. Its second pass found four
endpoints that a delay cell had sped up by taking its pin off a shared
input net. The directory's route, extraction and sign-off with the step
were not run.

Setup at read_addr[6], which the step did not touch, fell by 0.12 ps
(5.677 to 5.554 ps), with its input net at 2.795 fF against 2.764 fF
before the route. The whole ECO round was not run again from the routed
database with the new rule. The step ran on a copy of the last repair
round's database and check SPEF under the names that the rule now gives
them (5_3_repair2, 5_4_eco_repair2).
