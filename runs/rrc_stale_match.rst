Stale match of a waiting acquire
================================

An acquire in the directory's stage 3 kept the slot that its tag had
matched until it left, and it leaves only when its port's response path
has a place. While it waited, its row could be marked for eviction,
evicted, and its slot sealed again for another producer's row. The
acquire then hit that slot, and its fetch unit read the other row as the
one it had asked for (design review, row L12).

The mend
--------

Stage 3 drops the match in every cycle in which the request's slot is not
acquirable, that is, not sealed or marked for eviction (commit 04c0973).
A slot matches only while sealed, and once marked it stays unacquirable
until it is evicted, so a dropped match always means that the row was
marked after the tag look-up. The interface's answer and collision tables
now say that such an acquire misses.

Bench phase
-----------

The ring_full run of the top bench ends with the stale_match phase, after
a core reset. Producer 0 fills the ring with 68 rows of one page, fetch
unit 1 holds the oldest row left, and fetch unit 2 holds rsp2_ready low,
sends eight acquires of tags that no row has and then one of the held row.
Fetch unit 1 releases the row, producer 3 writes three rows of one page,
and 600 cycles after it stopped, fetch unit 2 takes its answers. The
phase fails when the waiting acquire hits. The reference model also fails
a hit that would bind a row to a slot that a newer row opened.

The bench was built with Verilator for both RTL versions and run with
``+test=ring_full +seed=5``. On the RTL before the mend::

    fetch unit 1 holds row 5 of 68 (tag 0x0605) in slot 8, the oldest left in the cache
    producer 3's first new row 0x064c sealed in slot 8; the held row's slot was 8
    BENCH FAIL edge 55094: port 2 acquire tag 0x0605 (request at edge 54496): got hit slot 8 error 0, expected miss slot 0 error 0
    BENCH FAIL edge 55094: row 806 (tag 0x0605, producer 0) hit slot 8, which row 869 (tag 0x064c, producer 3) opened after it
    BENCH FAIL test=ring_full seed=5 with 6 failures

After it::

    port 2's acquire of tag 0x0605, which waited while its row was evicted, missed (answer at edge 55094)
    BENCH PASS

All eleven runs pass on the mended RTL, and ``signoff run --only
design,bench`` passes for rrc_top and rrc_directory.

The directory rebuilt on the mend
---------------------------------

make directory-global-route and make directory-route at commit 04c0973,
8 threads. The global route has no overflow. Its repair ends at setup
-58.2 ps and hold -48.1 ps (estimate, TNS -1,505.5 ps), against -33.9 ps
and -30.9 ps for the build of 4fc5875.

The detailed route reached one violation at its 16th iteration and kept
it until it was stopped in its 43rd, two hours after it started, when an
iteration took 15 to 20 minutes (the top's route shared the machine for
its last 20 minutes):

=========== ====== ===== ===== === === === === === == ========
iteration   0      1     2     3   4   5   6   10  11 16 to 42
violations  24,807 5,829 5,527 724 322 218 149 113 51 1
=========== ====== ===== ===== === === === === === == ========

The violation is an M3 spacing between VDD and u_headers/net16018, the
net from the hold buffer hold16019 to pin B2 of the OA222x2 u_headers/_4062_
at (39.15, 15.39 um). The stop leaves no routed database, and the
directory's ECO round and sign-off on the mend have not been run. Its
signed-off database (commit 4fc5875) predates the mend.

A bounded route and a scripted mend
-----------------------------------

The directory was built again from synthesis at commit c8ac450 with the
same inputs, 8 threads, and gave the same global route (setup -58.2 ps,
hold -48.1 ps). Its detailed route is now bounded at 18 iterations, and
flow/common/route_again.tcl then mends what is left on the route's own
database: a cell whose pin lies at a violation with a supply net moves
along its row, or is mirrored on its own sites where the row is full, and
its nets and the nets named in the report are routed again in rounds of
four iterations (commit 39ae10c).

The route repeated the earlier one and reached the same single violation
in its 16th iteration. The mend then went wrong:

================================ ================================
round                            violations after its route
================================ ================================
route, iterations 0 to 17        1 (the VDD spacing at _4062_)
1, _4062_ mirrored to R180,      394, 145, 80, 60, 45
7 nets routed again
2, _4062_ mirrored back to MX,   383 after 90% of its first
about 40 nets                    iteration, stopped
================================ ================================

Four iterations do not bring the nets that a round opens back to zero,
since each iteration of the router sweeps the whole block in about five
minutes, and the VDD spacing came back beside the mirrored cell. The run
was stopped in the second round, so again no routed database exists. A
mend of this violation that keeps the route's other wires has still to be
found.

The mend was then taken out of the build (commit bf569d3). The route
keeps its bound of 18 iterations and writes its database with the one
violation for the ECO round. make directory-route in that form took
52 min with 8 threads (peak 21.0 GB) and wrote 5_route.odb with the same
violation::

    violation type: Metal Spacing
        srcs: net:VDD net:u_headers/net16018
        bbox = (39.4170, 15.3730) - (39.4200, 15.4070) on Layer M3

The ECO round has not been run on it.

The violation's place, read from the global-route database: the OA222x2
u_headers/_4062_ spans x 39.150 to 39.798 um in a row whose VDD rail lies
at y 15.39 um, and the VDD M5 strap runs at x 39.312 to 39.432 um, so the
M2 to M5 via stack stands at the cell's south edge with pins B2 (x 39.330
to 39.348 um) and B1 (x 39.384 to 39.402 um) beneath it. The row leaves 2
free sites west of the cell and 3 east of it. A shift of 2 sites west
would take B1 and B2 out from under the strap. That is less than the
1 um that route_again.tcl asked for, and it has not been tried.
