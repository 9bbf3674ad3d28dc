rrc_bank clock tree and first global route
==========================================

The bank slice went from placement through the clock tree to a first
global route. The tree needed three runs to get the port budgets right,
and the global route did not converge, so detailed routing was not
started.

Clock tree
----------

The stock flow repairs timing right after the tree, against the
constraints that it read at placement. There the port budgets still count
from an ideal clock at zero, while the built tree puts the registers about
430 ps later, so every input looked like a hold miss of up to 509 ps::

    Startpoint: wr2_data[1] (input port clocked by clk)
    Endpoint: g_queue[2].u_queue/entry[1]$_DFF_P_
       523.7  523.7   clock network delay (propagated)
                      slack -508.9 (VIOLATED)
    [ERROR RSZ-0060] Max buffer count reached.

flow/common/clock.tcl now runs after the tree in place of the stock repair.
It sets the global ``clock_tree_built`` flag (the flow sources the file
inside a proc, so a plain ``set`` is lost), reads the constraints again so
that the port budgets count from the mean arrival of the built tree,
estimates clock wires on M5, and repairs setup and then hold. The flow's
constraints give scan_en the whole period, because it meets the clock
gates' test pins high in the tree (the second run failed setup there by
139 ps), and the tree is built with ``-balance_levels``.

=================================== ========= ======= ============ =======
Run                                 setup ps  hold ps hold buffers result
=================================== ========= ======= ============ =======
stock repair after the tree         n/a       -508.9  limit        stopped
constraints read again              -139.3    -22.0   2,463        stopped
scan_en given the period, balanced  -25.6     -24.3   2,437        stopped
clock.tcl as committed              -14.0     +5.1    2,870        tree
=================================== ========= ======= ============ =======

In the last run, 1,071 of the hold misses before repair ran from input
ports into the queue entries, 39 on scan paths and 2 elsewhere. The write
buses meet the queue entries straight from the ports, with a hold budget
of 0 ps from the mean arrival, and the entries sit behind two levels of
clock gates, about 50 to 65 ps after the mean. The 2,870 hold buffers
added 2.7% of the area. Register latencies spread from 372 to 497 ps
(report_clock_latency, placement parasitics), which is more than the 30 ps
that sign-off allows at port registers on ASAP7, so the tree must still be
balanced at the port registers.

Global route
------------

The flow's global route ran its 30 extra iterations twice without
clearing overflow and was stopped. A trial global route of the placed
slice (M2 to M5, 25% adjustment) shows why. It left 4,868 overflow, 4,185
of it in cells where the horizontal layers have no capacity at all, and
all of it in two columns::

    x (um)        30 to 50        100 to 120
    overflow      from 1 to 126   from 18 to 324 per 10 um bin

Both columns lie over the east macro of a pair, and below it in the band
at the south edge. The fakeram blocks M1 to M4 over its whole area and M5
runs north to south, so nothing can cross a macro from west to east. The
read data of the low and high data pairs (nets ``low_out``, ``high_out``,
``head_data``, ``corrected_data``) must reach the SEC-DED decoders and the
rdata pins on the east edge, and the only way east is the 23 um band under
the 84 um tall macros.

The fix is in the floorplan and has not been tried yet: a taller, narrower
slice with a wider band under the macros, the check macros stacked in one
column, or the decoders kept beside their pin channels, so that only the
corrected words travel east. Each changes the bank's outline, which the
top's floorplan takes from the bank's LEF.

Not run: detailed routing, the fast corner, and the port-register skew
check of sign-off.
