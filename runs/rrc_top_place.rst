rrc_top placement
=================

The top was placed at 943 ps with the four bank slices and the directory
as blocks, on a die of 462.24 x 231.12 um (core 457.92 x 226.8 um). The
partitions' timing views are estimates: they come from the placed
partitions (the bank slice as placed for its clock tree run, the
directory from commit 8420bbc), with placement parasitics, an ideal clock and the
typical-only SRAM models. The write-port units are fenced into the west
strip and the request and response units into the east strip.

The first run stopped in detailed placement, because two wire buffers that
repair had dropped over the directory lay 46 um from free rows, beyond the
reach of 54 um that the flow then allowed once the channel beside the
directory was full::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire2530
    [INFO DPL-0035]  u_read_crossbar/wire3472

The reach is now 100 um, and the second run placed every cell.

Result
------

===================== ==================================================
Item                  Value
===================== ==================================================
cells (own logic)     6,711.7 um2 in 38,435 cells, and 7,253 taps
rows                  19,642.4 um2 in strips and channels, 35.2% used
Vt mix                37.8% RVT, 62.2% LVT
setup, SS             WNS -679.2 ps, TNS -8,449.6 ps, 151 endpoints
hold                  +22.5 ps
max slew              404 violations
===================== ==================================================

The top misses the placement budget of about -47 ps by far. Its worst
paths all start at the last stage of the core reset synchronizer and end
at the ready and valid outputs of every port::

    slack_ps  arrival stages  start                                  end
      -679.2   1122.2     12  u_core_reset_sync/stage[2]$_DFF_P_/QN  rsp3_valid
      -554.8    997.8      9  u_core_reset_sync/stage[2]$_DFF_P_/QN  rsp0_valid
      -471.6    914.6     12  u_core_reset_sync/stage[2]$_DFF_P_/QN  req3_ready
      -116.4    559.4      8  u_core_reset_sync/stage[2]$_DFF_P_/QN  wr0_ready

Ready and valid are held low while the second or third synchronizer stage
is in reset. One flop in the channel between the bank columns gates
outputs on both the west and the east edge, 230 um away on either side,
with 473 ps left after the 470 ps output budget. No placement can meet
that. The gate must be registered near each port group, from stages that
have already resolved, without opening a cycle in which a port accepts a
transfer while the logic behind it is in reset. That RTL change has not
been made yet.

A third run added a setup repair after placement (flow/rrc_top/repair.tcl).
It brought the worst path to -274.1 ps, still at rsp3_valid, and the run
was then stopped by mistake before detailed placement::

    final |  37 | 266 | 76 | 153 | 2 | +0.0% | -274.052 | -27160.5 | -423466.5 | 4179 | rsp3_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.

A fourth attempt held the port gate in a register beside each port unit,
loaded with the hold of the cycle before. It closes the ports in the first
cycle of the logic's reset, but one edge later after rst_n falls than the
specification states, and the top bench's core_reset run failed on it::

    BENCH FAIL edge 1921: port 0: ready or valid high 2 edges after rst_n fell

That change was not kept. Meeting the specification's timing without a
gate that spans the die needs the second and third stages near each port
group, which means a synchronizer first stage that feeds several second
stages. That choice is still open.

The next paths are ordinary port paths: the response port's head register
to rsp outputs (-99.0 ps, three stages) and rsp3_ready into the response
buffer's write pointer and clock gates (-90.9 ps).

.. image:: rrc_top_place.png
   :width: 480
   :alt: rrc_top placed, banks in two columns, directory to the east, port units in the strips
