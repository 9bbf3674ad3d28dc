Hauerite-RRC integration
========================

You place Hauerite-RRC in the SoC as one hard block, rrc_top, with the four
bank slices and the directory already inside it. It has one supply domain
(VDD and VSS), two clocks, and its ports on three edges: the write ports
face the reconstruction side on the west, the fetch ports face the fetch
units on the east, and APB, clocks, resets and scan enter from the north.
The ports and registers themselves are given in the interface document.
This note gives what you need to place, connect, power and time the block.

Views
-----

Every partition goes from synthesis through placement, clock tree, global
and detailed routing, an ECO round on the routed database and GDS. The top
follows the same stages on the partitions' views. The README says which of
them have been run.

=========================== ========================================= ====================== ===========================
View                        Where it is put                           Target                 State
=========================== ========================================= ====================== ===========================
RTL                         rtl/common, rtl/top, rtl/bank,            none                   in the repository
                            rtl/directory
Constraints by mode         flow/rrc_top/func.sdc, capture.sdc,       none                   in the repository
                            shift.sdc
Netlist of the top's own    build/rrc_top/results/1_2_yosys.v         make top-synth         partitions as black boxes,
logic                                                                                        before scan
Routed partitions           build/rrc_bank/results/5_route.odb,       make bank-route,       before the ECO round
                            build/rrc_directory/results/5_route.odb   make directory-route
Final partitions: database, build/rrc_bank/eco/results/6_final.*,     make bank-final,       after the ECO round
netlist, SPEF, GDS          build/rrc_directory/eco/results/6_final.* make directory-final
Partition LEF and Liberty   build/rrc_bank/abstract,                  make top-views         from the final partition,
(SS, TT, FF)                build/rrc_directory/abstract                                     one corner a session
Placed top                  build/rrc_top/results/3_place.odb,        make top-place         on the partition views
                            build/rrc_top/reports/place.txt
Top clock tree, route,      build/rrc_top/results/4_cts.odb and       make top-cts,          defined
ECO and GDS                 5_route.odb, build/rrc_top/eco/results/   top-route, top-final
                            6_final.*
=========================== ========================================= ====================== ===========================

The top's GDS path is the one that signoff/rrc_top.toml names, and the GDS
merge reads both partitions' final GDS. ``make top-views`` never starts a
partition's own flow, so you route the partitions first.

Each partition view is written from the final database with its extracted
parasitics and built clock tree, in a session of its own for each corner,
and its first line says what it rests on. The clock pin carries the
partition's insertion delay as a clock tree path, and a file beside each
Liberty view (for example rrc_bank_SS.insertion) gives the mean clock
arrival at the partition's registers in ps. While the top's clock is
ideal, its placement sets each partition's clock pin that much ahead of
its own registers. The top's tree leaves the partitions out, and each
partition's clock pin is driven through a branch of its own from the clock
port, timed so that the pin arrival plus that mean meets the mean arrival
of the top's registers at SS. The kit's SRAM
Liberty files (fakeram_256x128, fakeram7_256x32, fakeram7_64x256) hold one
typical corner only (0.7 V, 25 C), and the same file is read for the SS,
TT and FF views. Any timing through an SRAM in these views therefore rests
on a typical-only model and is an estimate.

Clocks
------

============ ========================== ============================== ==============================
Clock        Functional mode            Capture and shift              Pin
============ ========================== ============================== ==============================
clk          943 ps (1.06 GHz) at SS    10 ns                          north, M5, between the bank
                                                                       columns
apb_clk      10 ns, asynchronous to clk 10 ns                          north, M5, above the east strip
============ ========================== ============================== ==============================

You may drive the two clocks from unrelated sources, because every crossing ends at a two-flop synchronizer
or at a register held by the four-phase APB handshake. The constraints
bound those crossings to one clk period (943 ps) and leave hold out. The
block is timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks, and with a derate of 5% early and late on cells and nets. The
block's clock insertion delay is not known until the top has a clock tree.

In capture, your tester must pulse clk and apb_clk in separate cycles,
since the capture and shift constraints leave hold between them out.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to their clock. Each level takes rst_n through its own three-flop
synchronizer, and the APB side does the same for apb_rst_n. Assertion is
synchronized as well as release, and the registers have synchronous resets,
so the core logic sees rst_n only on clk edges. Keep clk running while
rst_n is low. The logic is reset from the third synchronizer stage. No
minimum width of the reset pulse is specified yet.

A reset of one domain leaves the other domain running:

============ ===============================================================
Reset        Effect
============ ===============================================================
rst_n        From the third clk edge after rst_n falls, every wrN_ready,
             reqN_ready and rspN_valid is low. The whole cache is emptied,
             and STATUS and CONTROL return to 0. An APB access to STATUS or
             CONTROL that starts during the reset ends with PSLVERR and
             PRDATA 0, except that one starting in the 4 apb_clk cycles
             after rst_n falls can wait for the reset to end and then take
             effect. After rst_n rises, the readies rise within 8 clk cycles.
apb_rst_n    The APB bridge and SCRATCH are reset, and apb_pready and
             apb_prdata are 0 while apb_rst_n is low, even without apb_clk. An
             access in progress is abandoned, and a write to STATUS or
             CONTROL in progress may or may not take effect. Core traffic
             goes on.
============ ===============================================================

A producer that was in the middle of a row when rst_n fell starts that row
again from tile 0.

Test mode and scan
------------------

========= ========= ======= ==========================
Mode      test_mode scan_en Clocks
========= ========= ======= ==========================
func      0         0       clk 943 ps, apb_clk 10 ns
capture   1         0       both 10 ns
shift     1         1       both 10 ns
========= ========= ======= ==========================

In functional operation you must tie test_mode and scan_en to 0, since the
functional constraints hold them there. scan_out is gated by test_mode and
reads 0 in functional operation. With test_mode at 1 the reset
synchronizers are bypassed and the clock gates are forced open, so in the
test modes you drive rst_n on clk and apb_rst_n on apb_clk like any other
input. scan_en reaches about 10,000 loads, and its tree may take the whole
10 ns shift period.

The specification gives five mux-D chains: scan_in[3:0] and scan_out[3:0]
on clk, and scan_in[4] and scan_out[4] on apb_clk. In the present RTL chain
k enters bank 0 and runs through banks 1 to 3 and the directory to
scan_out[k]. The top's own flops are swapped for scan flops at floorplan,
but the top flow does not stitch them yet. scan_in[4] is unused and
scan_out[4] is tied to 0. The chain lengths are not reported yet.

Port timing
-----------

The budgets below are the time that your side of each path may take. An
input figure is the delay outside the block after the clock edge, and an
output figure is what your side needs before the next edge. Every figure
counts from the mean arrival of the clock at the block's registers (the
SDCs take the register nearest that mean as the reference pin). Until the
top has a clock tree, they count from the ideal edge.

=================== ============================================ ======== ======== ======== =========
Group               Ports                                        Input    Output   Minimum  Clock
=================== ============================================ ======== ======== ======== =========
Write, west         wrN_valid, _data, _tag, _tile, _length,      380 ps   470 ps   0        clk
                    _last in, wrN_ready out
Request, east       reqN_valid, _op, _tag, _slot, _tile in,      420 ps   470 ps   0        clk
                    reqN_ready out
Response, east      rspN_ready in, rspN_valid, _kind, _data,     420 ps   470 ps   0        clk
                    _slot, _last, _error out
APB, north          apb_paddr[11:0], apb_psel, apb_penable,      5 ns     5 ns     0        apb_clk
                    apb_pwrite, apb_pwdata in, apb_prdata,
                    apb_pready, apb_pslverr out
Scan, north         scan_in[3:0] in functional mode              380 ps   none     0        clk
Scan, north         scan_in[4] in functional mode                5 ns     none     0        apb_clk
Test modes          all but test_mode and scan_en                2 ns     2 ns     0        its clock
=================== ============================================ ======== ======== ======== =========

Every input is timed as driven by a BUFx2_ASAP7_75t_R, and every output as
loaded with 10 fF. The SDCs take the reference pin from
/opt/signoff/sdc.tcl, which is installed with the sign-off tool. Your own
timing run needs that file or a fixed reference in its place.

Outline and pins
----------------

The outline is 2:1, long west to east. From west to east it holds a west
strip of 16 um for the write-port units, the four banks in two columns of
two (bank 0 north-west, bank 1 south-west, bank 2 north-east, bank 3
south-east, the south banks mirrored), the directory, and an east strip of
at least 36 um for the request and response port units. Channels between
partitions are at most 12 um, and the core sits 2.16 um inside the die.
No pin is on the south edge.

The die and core figures are not frozen. The outline step
(flow/rrc_top/outline.tcl) derives them from the partition LEFs each time
the top's floorplan runs and writes them to build/rrc_top/outline.txt. The
partitions' own outlines are now 144.072 by 107.46 um for a bank slice and
92.232 by 218.16 um for the directory, and they too may change. Do not
reserve an area from these figures.

============ ====== ====================== ==================================================
Side         Layer  Span                   Ports
============ ====== ====================== ==================================================
west         M4     whole core edge        wr0\_ to wr3\_
east         M4     whole core edge        req0\_ to req3\_, rsp0\_ to rsp3\_
north        M5     channel between the    clk, rst_n, test_mode, scan_en, scan_in, scan_out
                    bank columns
north        M5     above the east strip   apb_clk, apb_rst_n, apb_p*
============ ====== ====================== ==================================================

On the west and east edges each port's handshake and control pins sit at
the middle of the edge, and the 256-bit data buses fill the edge to the
north and south of them.

The partitions route from M2 to M5. The top routes from M2 to M7, and its
buses cross the partitions on M6 and M7. M8 and M9 carry only the power
mesh. Whether you may route over the block is not decided.

Power grid
----------

============ ============ =========== ========== ===================================
Layer        Width um     Spacing um  Pitch um   Use
============ ============ =========== ========== ===================================
M1, M2       0.018                    0.54       cell rails
M5           0.12         0.072       5.4        straps in the strips and channels,
                                                 and inside each partition
M6           0.288        0.096       10.8       straps over everything
M7           0.544        0.096       21.6       straps over everything
M8, M9       1.6          2.4         8.0        mesh under the bumps
============ ============ =========== ========== ===================================

The block's supply pins are on M9. The partitions' supply pins are on M5
and join the top's M6 straps. Where your bumps or straps meet the M8 and
M9 mesh is not set in the repository.

The static IR drop limit is 2.5% per rail, shared between the levels:
1.5% for the top and 1.0% inside each partition. The partitions' drop
analysis takes these SRAM powers, which are assumed figures and therefore
estimates:

================= ===== ============================ ========
Macro             Count Where                        Power
================= ===== ============================ ========
fakeram_256x128   16    four in each bank slice      3.0 mW
fakeram7_256x32   8     two in each bank slice       1.0 mW
fakeram7_64x256   2     directory (header store)     2.0 mW
================= ===== ============================ ========

The top's sign-off configuration names no SRAM powers yet.

What you must check
-------------------

* Hold at every port, at the fast corner as well. Every minimum budget is
  0, so the block assumes that your side may add no delay, and any skew of
  your clock against the block's mean arrival is yours to cover.
* Clock balance. Your registers that launch into or capture from the block
  must see their clock at the block's mean arrival, which is known only
  once the top has a clock tree.
* Drivers and loads against BUFx2_ASAP7_75t_R and 10 fF.
* test_mode and scan_en at 0 in functional operation, and clk running
  during every core reset.
* The fetch units keep the rules of the interface document (section Rules
  for fetch units). Without them the block can deadlock, and nothing in it
  detects that. No producer may start a row whose tag is still held in the
  cache.
* Timing through an SRAM in the partition views is an estimate, as stated
  under Views.

Open items
----------

* The top's routed views, its clock insertion delay and its die and core
  outline.
* The chain lengths of the top's scan segments and of chain 4 on apb_clk.
* The minimum reset pulse width.
* Bump points on the M8 and M9 mesh, routing over the block, and SRAM
  powers in the top's sign-off configuration.
