rrc_top clock tree
==================

The top's clock tree was built on a new placement of the top, made with
the same flow as the last run of rrc_top_place. The partition views are
trial views written by flow/rrc_top/abstract.tcl from the partitions'
clock-tree databases at placement parasitics, so every figure below is an
estimate. Their mean register arrivals are these:

============= =========== ===========
Partition     SS          FF
============= =========== ===========
rrc_bank      345.7 ps    241.6 ps
rrc_directory 372.0 ps    259.2 ps
============= =========== ===========

Unless a line says otherwise, timing is taken at placement parasitics with
clock wires estimated on M5, as flow/common/clock.tcl times it, and a
partition's registers are taken to arrive at its pin arrival plus the mean
insertion of its view.

Cause
-----

A stock tree (clock_tree_synthesis with the CTS_ARGS of config.mk, after
the fences are removed) was timed against the flow constraints without
repair. Two faults showed.

The placement constraints hold each partition clock pin ahead by its
insertion while the top clock is ideal. The flow writes that latency into
3_place.sdc and reads it again at the tree step, and OpenSTA keeps a pin's
set_clock_latency even once the clock is propagated. The partitions were
therefore timed at a fixed -345.7 ps (banks) and -372.0 ps (directory),
while the top's registers sat on a tree of about 960 ps::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
    -345.7  597.3   clock network delay (ideal)
            567.3 ^ u_bank0/clk (rrc_bank)
           -895.9   slack (VIOLATED)

The tree builder puts every block, every pin whose Liberty view carries a
clock tree path and every clock gate on one net, its macro tree, and moves
the plain registers to a second net behind a new root buffer. At the top
that was 45 sinks (the five partitions and 40 clock gates, which clock
about 9,650 of the top's 10,645 registers) against 993 ungated registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 45 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 993 sinks.
    [INFO CTS-0036]  inserted 114 delay buffers

Its latency balancing then strings BUFx24 delay buffers ahead of the
branches to meet the latest one, taking a partition's insertion from the
view's max_clock_tree_path (395 to 443 ps for the bank) rather than from
its mean arrival. A response head register was reached through 16 of them
in series. The top's registers ended between 863 and 1,035 ps, and the
partitions' registers arrived 28 to 83 ps ahead of their mean even without
the stale latency. With the placed, ideal-clock directory view of an
earlier trial the same step inserted 2,004 delay buffers and put the top's
registers at 8.5 ns.

Fix
---

flow/rrc_top/pre_clock.tcl removes the fences as before, then takes the
partition clock pins off the clock net and removes their placement
latency. The tree is then built on the top's registers and clock gates
alone. flow/rrc_top/clock.tcl runs after the tree and drives each
partition pin through a branch of its own from the clock port: BUFx8
repeaters about 50 um apart along the path to the pin, and BUFx4 delay
cells beside the pin. Delay cells are added until the pin arrival plus the
view's mean insertion lies within 8 ps of the mean arrival of the top's
registers at the slow corner. Where even a branch of repeaters alone
reaches a partition too late, the script first delays the top's tree at
its root. That was not needed here, because the repeater branches arrived
at 156 to 278 ps against targets of 373 to 400 ps::

    clock: u_bank2/clk fastest 155.9 ps, target 399.7 ps
    clock: 0 delay cells at the tree root, top register mean 745.4 ps
    clock: BUFx4_ASAP7_75t_L adds 24.0 ps a stage
    clock: u_bank2/clk 10 delay cells
    clock: u_directory/clk 5 delay cells

The shared step in flow/common/clock.tcl follows unchanged (leaf buffers
for far flops, constraints read again, setup and hold repair). After it,
the partitions lie 4.7 to 12.8 ps after the top's mean at SS and 3.2 to
14.7 ps after it at FF::

    clock: slow u_bank3/clk      pin   413.0 ps + insertion  345.7 ps =   758.7 ps,  +12.8 ps from the top mean
    clock: slow u_directory/clk  pin   380.2 ps + insertion  372.0 ps =   752.2 ps,   +6.3 ps from the top mean
    clock: fast u_directory/clk  pin   226.3 ps + insertion  259.2 ps =   485.5 ps,  +14.7 ps from the top mean

Result
------

The stock column is the tree before any repair, timed with the flow
constraints read again. The other column is the flow's result after its
repair, from the log of the tree step.

====================================== ===================== =====================
Item                                   stock tree            partition branches
====================================== ===================== =====================
delay buffers of the tree builder      114                   48
top registers, SS                      863.2 to 1,034.8 ps   658.8 to 875.6 ps
top register mean, SS                  958.2 ps              745.9 ps
top register mean, FF                  586.9 ps              470.8 ps
partitions from the top mean, SS       -83.0 to -28.4 ps     +4.7 to +12.8 ps
partitions from the top mean, FF       -23.0 to +25.0 ps     +3.2 to +14.7 ps
setup into partitions, SS              -895.9 ps             -20.3 ps
setup out of partitions, SS            +35.8 ps              -213.2 ps
hold into partitions, FF               +106.1 ps             +10.6 ps
hold out of partitions, FF             -679.3 ps             +12.8 ps
hold out of partitions, SS             -886.3 ps             +40.1 ps
worst setup, all paths                 -1,043.3 ps           -390.8 ps
worst hold, all paths                  not measured          -2.5 ps
hold buffers                           not repaired          9,088 (+1.2 % area)
====================================== ===================== =====================

The worst path across a partition edge after repair leaves the directory::

    clock: slow setup out of partitions -213.2 ps, u_directory/cancel[1] to g_write[1].u_write_port/ready$_SDFF_PP0_/D
    clock: slow setup into partitions -20.3 ps, u_bank3/scan_out[1] to u_directory/scan_in[1]

The worst setup path overall runs from scan_en to the SE pins of the APB
read registers, under the 943 ps bound between clk and apb_clk. The bound
ignores clock latency, but scan_en's input delay counts from the mean
register arrival of clk, so the 746 ps of the tree fall into the bound.

Global route
------------

``make top-global-route`` built the tree again (the same figures as
above) and then stopped in global route. The router ran 9 of its 30
extra iterations in 18 minutes and was then stopped by hand, because the
top's global route has never converged. Its congestion report after five
iterations lists 11,927 congested gcells (10,000 of them horizontal, which
may be a limit of the report) with 20,917 of overflow, and grt_repair.tcl
did not run.

The same database was then routed globally in a session of its own, with
the flow's layer settings and non-default rules taken off, ten extra
iterations and congestion allowed (17 minutes), and timed on that route's
parasitics without repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              720618        358286           49.72%             8 /  1 / 2363
    M4              729495        353529           48.46%            10 /  0 / 7797
    M6             1111093        587620           52.89%             9 /  1 / 13727
    Total          6055083       2292528           37.86%            30 / 36 / 27790
    worst slack max -500.7
    worst slack min -79.5
    clock: slow top registers 10645, arrival 694.0 to 969.0 ps, mean 805.1 ps

On the route's parasitics the top's tree is about 60 ps later than on the
placement estimate with M5 clock wires, while the branches moved by 6 to
23 ps, so the partitions now arrive 29 to 47 ps early at SS and 17 to 43
ps early at FF::

    clock: slow u_bank2/clk      pin   412.8 ps + insertion  345.7 ps =   758.5 ps,  -46.6 ps from the top mean
    clock: slow u_directory/clk  pin   403.7 ps + insertion  372.0 ps =   775.7 ps,  -29.4 ps from the top mean
    clock: fast u_bank2/clk      pin   235.8 ps + insertion  241.6 ps =   477.4 ps,  -42.5 ps from the top mean
    clock: slow setup into partitions -475.2 ps, g_write[0].u_write_port/bus_data[205]$_DFF_P_/QN to u_bank2/wr0_data[205]
    clock: slow setup out of partitions -500.7 ps, u_bank1/rdata[237] to g_response[3].u_response_port/head[237]$_DFF_P_/D
    clock: fast hold into partitions 27.2 ps, g_request[1].u_request_port/issue_tag[4]$_DFF_P_/QN to u_directory/req_tag[20]
    clock: fast hold out of partitions -49.3 ps, u_directory/req_credit[1] to g_request[1].u_request_port/ready$_SDFF_PP0_/D

The largest clock slew at the partition pins is 75 to 76 ps. The branches are
timed on the placement estimate, so they must be timed again once the
top's tree has route parasitics, which this flow does not do yet.

Open points
-----------

* The top's own tree is not balanced to the port-register limit of 30 ps.
  Before repair, its register arrivals fall in two groups at SS, about
  4,300 between 660 and 720 ps and about 5,800 between 740 and 800 ps, so
  the mean lies in the gap between them. The flag -balance_levels in
  CTS_ARGS no longer has any effect (CTS-0132, obsolete).
* report_clock_skew takes a partition pin for a register and leaves out
  the insertion behind it, so its 601.6 ps of setup skew on clk compares
  the top's latest register (928.1 ps) with the directory pin (356.5 ps)
  and says nothing about balance. The partition lines above give the
  balance.
* The top was placed on the directory's clock-tree views, whose timing at
  placement rests on an ideal top clock with the partitions' insertion as
  pin latency.
* The setup path from u_directory/cancel and the hold buffers were not
  analysed further.
* The root delay chain of clock.tcl was not needed in this run, so that
  path of the script has not been exercised. The delay cell adds 24 ps a
  stage, which bounds the balance to about half of that.
* Detailed routing and sign-off were not run.
