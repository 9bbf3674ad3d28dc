rrc_top clock trunk
===================

The top's clock tree was built again on the placed top of run record
rrc_top_second_route (its 3_place.odb), once with the flow as it stood and
once with a trunk of strong buffers. Both runs call the ORFS steps
do-4_1_cts and do-4_cts directly on that database with the top's
configuration and 4 threads, and both read the partitions' current views,
whose insertion is the same as in that run (bank 301.7 ps at SS and
202.0 ps at FF, directory 330.1 ps and 217.6 ps). The flow as it stood
gave a database identical to the one of run record rrc_top_second_route,
which was made with 8 threads. Every figure is taken on placement
parasitics with clock wires estimated on M5 and rests on partition views
and typical-only SRAM models, so it is an estimate. Nothing was routed.

Cause
-----

In the old tree, a register of a response entry was reached through 24
cells: the port's three wire buffers, the root buffer, 5 delay buffers,
two levels of the gate tree, 4 more delay buffers, a leaf, one more delay
buffer, 3 gate delay cells, the clock gate and its own three levels::

    1122.6 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
    1148.2 ^ delaybuf_37_clk/Y (BUFx24_ASAP7_75t_L)
    ...
    1556.2 ^ clkgate_delay_51/Y (BUFx4_ASAP7_75t_L)
    1585.5 ^ g_response[0].u_response_port/g_entry[5].u_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
    1676.6 ^ g_response[0].u_response_port/g_entry[5].stored[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder had drawn one H-tree of eight levels over the whole die
for the 993 ungated registers (spare flops, reset copies and the port
units' control registers), put the 40 clock gates on a tree of their own,
and then balanced the two trees against each other with 44 delay buffers,
13 of them in series at the root of the register tree. The gate step then
added 64 delay cells to even out the gates. The partition branches, which
start at the port, then needed 53 more delay cells beside the partition
pins to come as late as the top's registers.

The spare flops of the west and east strips hung on the far ends of that
H-tree, so spare_239_flop had a clock slew of 180.8 ps at SS on the
estimate (173.9 ps at TT).

Fix
---

flow/rrc_top/pre_clock.tcl now builds a trunk of BUFx24 cells before the
tree builder runs. The port drives a root buffer beside it, which drives a
node where the column and row channels cross. From there the trunk runs
along the row channel to a node in the west strip and to a node in the
directory channel, and over the directory to a node in the east strip.
Runs longer than 120 um get a repeater halfway. The clock gates of each
port unit hang on one BUFx24 beside them. The ungated registers are taken
to taps, one for each strip and one for each trunk buffer in the
channels, the nearest one. The tree builder is then given only the taps
and the gated nets (-clk_nets) and no latency balancing
(-no_insertion_delay), through a wrapper around clock_tree_synthesis.

Two faults of the tree builder showed on the way. It takes a Tcl list of
net names with the braces as part of the names (CTS-0056), so the names go
as one string. It skips a net whose driver is one of its own buffers from
timing repair (CTS-0105), which left 550 registers on one BUFx24, so the
taps are marked as netlist cells.

flow/rrc_top/gates.tcl balances the taps like the clock gates, with delay
cells ahead of their input. flow/rrc_top/partition_clock.tcl now builds
the partition branches from BUFx24 repeaters 100 um apart (BUFx8, 50 um),
and starts a branch at a trunk buffer where the path through the trunk is
at most 40 um longer than from the port. A branch that is then later than
its target goes back to the port. bank2 and bank3 start at the centre node
and share the first 198.3 ps (late arrival at SS) of the top's clock path,
while bank0, bank1 and the directory start at the port. flow/rrc_top/clock.tcl
reports the port-register balance, the clock slew and the cells added,
after the repair.

The top's own tree put its registers between 464.3 and 524.1 ps at SS
before the partitions were connected. The pins of bank0, bank1 and the
directory lie 210 to 260 um from the port, so their branches reach them
in 210 to 225 ps at best and their registers come no earlier than 521 to
540 ps. The root delay chain of partition_clock.tcl, which no
earlier run had needed, delayed the top by two cells::

    clock: trunk of 7 buffers, 40 gates on 8 gate drivers, 993 ungated sinks on 7 taps, 50 nets for the tree builder
    clock: clk 80 gate delay cells added, 1 taken, gates -11.3 to 12.7 ps from the register mean 515.5 ps
    clock: slow top registers 10645, arrival 464.3 to 524.1 ps, mean 479.5 ps
    clock: u_bank2/clk from clktrunk_centre, fastest 182.2 ps, target 209.7 ps
    clock: u_directory/clk from the port, fastest 209.9 ps, target 181.3 ps
    clock: 2 delay cells at the tree root, top register mean 554.8 ps

After the repair::

    clock: slow top registers 10645, arrival 540.8 to 629.5 ps, mean 556.4 ps
    clock: slow u_directory/clk  pin   230.9 ps + insertion  330.1 ps =   561.0 ps,   +4.6 ps from the top mean
    balance: tree, slow, port registers 2676, worst offset +23.5 ps, 0 beyond 47.15 ps
    balance: tree, fast, port registers 2676, worst offset -16.7 ps, 0 beyond 47.15 ps
    worst slack max -80.5
    worst slack min 8.6

Two trials came before this one. The first had one tap for the west
strip and the row channel beside it. One of its leaves there took 101 ps
at FF behind a long wire from its parent, and port registers of write
port 1 behind it were 53.6 ps short of hold after repair. The second split the long trunk runs and
started the bank branches at the trunk.

=============================== ================ ================ ================
Run (4 threads)                 flow as it stood first trunk      second trunk
=============================== ================ ================ ================
commit                          e63b233          112139f          961ec5e
top registers, SS               761.0 to 903.6   502.2 to 622.5   487.4 to 615.7
top register mean, SS           789.1            568.5            555.0
=============================== ================ ================ ================

Result
------

The new column is commit 95ec6eb, which gave the same database as commit
ca69423. The figures come from the tree step's log and from a separate
session on each result (the same loading, M5 clock wires, the flow
constraints as written by the step). The clock slew at TT was read in a
session with the TT views of the cells and the partitions on the same
estimate. Hold buffers are the instances named hold followed by a number
in the database (the placed top has none).

==================================== ====================== ======================
Figure                               flow as it stood       trunk
==================================== ====================== ======================
top registers, SS                    761.0 to 903.6 ps      540.8 to 629.5 ps
top register mean, SS                789.1 ps               556.4 ps
top registers, FF                    471.4 to 592.0 ps      328.0 to 404.0 ps
top register mean, FF                496.0 ps               360.1 ps
partitions from the top mean, SS     -6.5 to +12.2 ps       -1.8 to +10.1 ps
partitions from the top mean, FF     -17.8 to -4.3 ps       +1.3 to +6.7 ps
port registers from the mean, SS     +113.0 ps, 29 beyond   +23.5 ps, none beyond
port registers from the mean, FF     +94.6 ps, 29 beyond    -16.7 ps, none beyond
register clock slew, SS              180.8 ps (spare_239)   78.1 ps (u_directory)
register clock slew, TT              173.9 ps (spare_239)   52.5 ps (u_directory),
                                                            50.6 ps (spare_3)
tree builder's buffers               786                    698
tree builder's delay buffers         44                     0
delay cells ahead of gates and taps  64                     79
delay cells at the root              0                      2
partition repeaters                  23                     11
delay cells beside partition pins    53                     7
trunk, gate drivers, taps            none                   7, 8, 7
leaf buffers for far flops           2                      42
hold buffers                         10,664                 9,007
setup after repair, SS               -140.5 ps              -80.5 ps
setup TNS after repair               -75,714.0 ps           -34,653.3 ps
setup violations after repair        2,382                  1,063
hold after repair                    -28.0 ps, 28 ends      +8.6 ps, none
setup into partitions, SS            -106.2 ps              -80.1 ps
setup out of partitions, SS          -110.2 ps              -80.5 ps
hold into partitions, FF             +19.9 ps               +29.3 ps
hold out of partitions, FF           +10.1 ps               +30.5 ps
step time                            8 min 46 s             6 min 15 s
==================================== ====================== ======================

The top's registers now come about 233 ps earlier at SS, and the crossing
paths pay their 5% on both sides of about 556 ps rather than 789 ps. The
setup path that fails first is still the write data of port 0 into the
east banks and the read data of u_bank1, as before.

Not checked
-----------

* Nothing was routed, and signoff was not run. The port-register offset
  and the clock slew above are taken on placement estimates with every
  clock wire on M5, while the route puts clock nets on M5 to M7. The
  previous run's sign-off figures (78.7 ps of port-register skew, 101.3 ps
  of slew at TT) are therefore not yet compared with these.
* The worst TT slew of a flop, 50.6 ps at spare_3_flop, lies within
  10 ps of the specification's 60 ps, so the spare flops of the strips
  must be read again once routed.
* The trunk's wire over the directory (117 um) has no repeater, since the
  directory leaves no row under it.
* The partition branches and the trunk were timed on the estimate only.
  Run record rrc_top_clock found the branches 29 to 47 ps early against
  the top's tree on route parasitics, and that was not measured here.
* The repair's summary line counts 722 hold buffers in the old run and
  7,882 in the new one, against 10,664 and 9,007 instances in the
  databases. The hold buffers still come mostly from the write buses and
  the scan inputs, which meet the queue entries straight from the ports.
* The setup repair after the tree stays bounded as in the configuration,
  and its remaining misses were not analysed.
