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
them have been run and which sign-off items are still open.

The hand-off holds two revisions. The base is the first stepping, built by
the flow from rtl/. The respin is the metal-only second stepping, built from
the base's routed databases with the respin patches (see Revisions).
``make handoff`` writes the views of both revisions at every level into
build/handoff/REVISION/LEVEL, where REVISION is base or respin:

================== ================================ ===========================================
View               File in build/handoff/REVISION/  Content
                   LEVEL
================== ================================ ===========================================
Layout             LEVEL.gds                        the level's final GDS, at the top with the
                                                    partitions merged in
Abstract           LEVEL.lef                        pins and outline, every occupied layer
                                                    blocked
Timing models      LEVEL_SS.lib, LEVEL_TT.lib,      Liberty model of the level in functional
                   LEVEL_FF.lib                     mode, one corner each
Clock arrival      LEVEL_SS.arrival and the others  mean arrival of each clock at the level's
                                                    own registers in ps
Netlist            LEVEL.v                          the final netlist, at the top with the
                                                    partitions as instances
Parasitics         LEVEL.spef                       one SPEF for every corner (see below)
Constraints        LEVEL_func.sdc,                  the level's constraints of each mode
                   LEVEL_capture.sdc,
                   LEVEL_shift.sdc
Pin order          LEVEL_pins.rst                   the pin table of the database
================== ================================ ===========================================

Beside the levels, build/handoff/REVISION/rtl holds the revision's RTL,
with the respin patches applied in the respin, and SHA256SUMS lists a
checksum of every file of the revision.

=========================== ===================================================
Target                      Result
=========================== ===================================================
make handoff                every database of both revisions checked first,
                            then both revisions written
make handoff-base           the base revision alone
make handoff-respin         the respin alone, and its pin tables compared with
                            the base's
make handoff-pin-tables     the base pin tables copied into the repository
                            (documents rrc_bank, rrc_directory and rrc_top pin
                            order)
make handoff-damaged        the database check and the pin comparison run on
                            bad inputs, where they must fail
=========================== ===================================================

Each level's database is a make variable, HANDOFF_DB_REVISION_LEVEL (for
example HANDOFF_DB_respin_rrc_top), and the GDS, netlist and SPEF are read
beside it under the same name. The base reads
build/LEVEL/eco/results/6_final.odb and the respin
build/respin/LEVEL/6_final.odb. Set a variable on the command line to
write the views from another database, for example from a top that was
built again. A missing file, a SPEF or netlist of another level, or a
database that holds another design stops the target with a line that
starts with FAIL and names the file. The views of a level are written
again only when the checksum of its database changes. Every openroad
session runs with HANDOFF_THREADS threads (2 by default).

Each Liberty model is written in an OpenROAD session of its own for each
corner, because with several corners loaded the fast view got the slow
clock-to-output and hid hold at the next level. The session reads the
level's routed database, its SPEF and its functional constraints without
their driving cells, and propagates the clocks. The driving cells are left
out because write_timing_model counts the clock port's driver into every
arc. At the top, the session reads the partitions' models of the same
revision and corner. The first line of each model says what it rests on.
The models cover the functional mode only, so they have no scan arcs
(scan_out is held at 0 there). You time the test modes with the netlist,
the SPEF and the capture and shift constraints.

The ASAP7 platform has one set of OpenRCX extraction rules
(rcx_patterns.rules), and it holds a single model. Asked for a second model
(define_process_corner -ext_model_index 1), OpenRCX answers "Cannot find
model index 1" and extracts nothing. The hand-off therefore has one SPEF
for each level, extracted with those rules, and it serves SS, TT and FF
alike, as ``make handoff`` also states when it copies the SPEF. The SS and
FF models differ from TT in their cells only, and the wires keep their
typical resistance and capacitance at every corner.

The constraints are those of flow/LEVEL (func.sdc, capture.sdc and
shift.sdc), headed with a line that names their source. The respin's top
constraints leave out the hold of write_due (see Revisions). Every budget
counts from the mean clock arrival, and the SDCs take the reference pin
from /opt/signoff/sdc.tcl, which is installed with the sign-off tool. Your
own timing run needs that file or a fixed reference in its place.

The flow's own views stay where the flow writes them:

=========================== ========================================= ====================== ===========================
View                        Where it is put                           Target                 State
=========================== ========================================= ====================== ===========================
RTL                         rtl/common, rtl/top, rtl/bank,            none                   in the repository
                            rtl/directory
Constraints by mode         flow/LEVEL/func.sdc, capture.sdc,         none                   in the repository
                            shift.sdc
Final partitions: database, build/rrc_bank/eco/results/6_final.*,     make bank-final,       after the ECO round
netlist, SPEF, GDS          build/rrc_directory/eco/results/6_final.* make directory-final
Partition LEF and Liberty   build/rrc_bank/abstract,                  make top-views         from the final partition,
(SS, TT, FF)                build/rrc_directory/abstract                                     one corner a session,
                                                                                             scan_en's arcs from the
                                                                                             capture mode
Final top                   build/rrc_top/eco/results/6_final.*       make top-final         routed, not closed
Respin databases            build/respin/LEVEL                        eco/eco.mk targets     from the base's routed
                                                                                             databases
=========================== ========================================= ====================== ===========================

The top's GDS path is the one that signoff/rrc_top.toml names, and the GDS
merge reads both partitions' final GDS. ``make top-views`` never starts a
partition's own flow, so you route the partitions first. Its partition
models match those of the base hand-off, and a file beside each (for
example rrc_bank_SS.insertion) gives the mean clock arrival at the
partition's registers, which the top's placement uses while its clock is
ideal. The top's tree leaves the partitions out, and each partition's clock
pin is driven through a branch of its own from the clock port, timed so
that the pin arrival plus that mean meets the mean arrival of the top's
registers at SS.

Revisions
---------

The respin changes metal and via layers only, so the outline, the pins and
every cell stay where the base has them. ``make handoff-respin`` compares
the respin's pin tables with the base's below their first line, and fails
if any pin differs. At the boundary of rrc_top the two revisions differ in
these points:

=================== ======================================= ======================================
Item                Base                                    Respin
=================== ======================================= ======================================
STATUS bit 4        reserved, reads 0                       RING_FULL (W1C), set in the cycle after
                                                            each cycle in which PAGE_WAIT is set
write_due of each   constant 0, so the bank models give     raised for one cycle by the bank's
bank                the pin no arc, and the top's           arbiter after a read first holds a
                    constraints hold u_bank0/write_due to   write back, from a register, and the
                    u_bank3/write_due at 0 in every mode    top's constraints no longer hold it
Databases           build/LEVEL/eco/results/6_final.*       build/respin/LEVEL/6_final.*
RTL                 rtl/                                    rtl/ with eco/arbiter_write_due.patch
                                                            and eco/ring_full.patch
=================== ======================================= ======================================

With write_due free at the top, the bank's own output budget on it
(793 ps) and the directory's input budget (400 ps) apply to the wire
between them. Software sees only STATUS bit 4 change. A driver that masks
STATUS bits 3:0 works on both revisions. ID reads the same in both, so a
driver that reads RING_FULL must learn the stepping in some other way. The
directory has no patch. The respin build is expected to write its
database too, and if it does not, you set HANDOFF_DB_respin_rrc_directory
to the base's directory database.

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
clocks, and with a derate of 5% early and late on cells and nets.

The Liberty models count each level's clock tree from its clock pin, so
their clock-to-output and hold figures include the insertion delay. The
mean arrival at the registers, from ``make handoff-base`` on the current
base databases (the top's routed but not closed), is:

================= ========= ========= =========
Clock at          SS ps     TT ps     FF ps
================= ========= ========= =========
rrc_top clk       836.7     649.5     543.3
rrc_top apb_clk   143.5     108.0     88.2
rrc_bank clk      301.7     238.5     202.0
rrc_directory clk 330.1     258.6     217.6
================= ========= ========= =========

The top's figures will change when the top is built again, and the
.arrival files of the hand-off give those of the databases it was written
from. In the base top's SS model, clk to wr0_ready takes 1,110.9 ps into
11.52 fF, and wr0_valid needs 596.2 ps of hold after clk, both estimates
because the model rests on the partition models.

In capture, your tester must pulse clk and apb_clk in separate cycles,
since the capture and shift constraints leave hold between them out.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to their clock. The top takes rst_n through a four-stage
synchronizer and resets its logic from the fourth stage. The partitions
take rst_n from a flip-flop in the top and have three stages each. The APB
side takes apb_rst_n through three stages. Assertion is synchronized as
well as release, and the registers have synchronous resets, so the core
logic sees rst_n only on clk edges. Keep clk running while rst_n is low.

rst_n must stay low for at least three clk cycles, so that the top's
synchronizer and the partitions' flip-flop both catch it and the resets of
all levels overlap. A shorter pulse can reset the top without the
partitions, or the reverse, and leave the credits between them wrong.
apb_rst_n must stay low for at least four apb_clk rising edges.

A reset of one domain leaves the other domain running:

============ ===============================================================
Reset        Effect
============ ===============================================================
rst_n        From the third clk edge after rst_n falls, every wrN_ready,
             reqN_ready and rspN_valid is low. The whole cache is emptied,
             and STATUS and CONTROL return to 0. An APB access to STATUS or
             CONTROL that starts during the reset ends with PSLVERR and
             PRDATA 0, except that one in progress when rst_n falls, or
             starting in the 4 apb_clk cycles after, can wait for the reset
             to end and then take effect. After rst_n rises, the readies
             rise within 8 clk cycles.
apb_rst_n    The APB bridge and SCRATCH are reset, and apb_pready and
             apb_prdata are 0 while apb_rst_n is low, even without apb_clk. An
             access in progress is abandoned, and a write to STATUS or
             CONTROL in progress may or may not take effect. Core traffic
             goes on, and the core domain takes no register access while
             apb_rst_n is low. An access that starts in the first two
             apb_clk cycles after apb_rst_n rises can take up to two wait
             states, on ID and SCRATCH too.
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
synchronizers are bypassed, so in the test modes you drive rst_n on clk and
apb_rst_n on apb_clk like any other input. The clock gates' test enable is
scan_en, so they open in shift and follow their enables in capture. scan_en
reaches about 10,000 loads. The capture constraints time it as an input
with the 2 ns budget of the other test-mode inputs.

The specification gives five mux-D chains: scan_in[3:0] and scan_out[3:0]
on clk, and scan_in[4] and scan_out[4] on apb_clk. Chain k enters bank 0
and runs through banks 1 to 3 and the directory, and the top's clk flops
are stitched behind the directory's chains 0 to 3 to scan_out[k], the
flops of one clock gate one after another. The top's apb_clk flops form
chain 4, from scan_in[4] to scan_out[4]. The chain
lengths are not listed here yet.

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
strip of 12 um for the write-port units, the four banks in two columns of
two (bank 0 north-west, bank 1 south-west, bank 2 north-east, bank 3
south-east, the south banks mirrored), the directory, and an east strip of
at least 36 um for the request and response port units. Channels between
partitions are at most 12 um (12 um between the bank rows, 8 um between
the columns), and the core sits 2.16 um inside the die.
No pin is on the south edge.

The die and core figures are not frozen. The outline step
(flow/rrc_top/outline.tcl) derives them from the partition LEFs each time
the top's floorplan runs and writes them to build/rrc_top/outline.txt. The
base top's die is now 462.24 by 231.12 um, and the partitions' own
outlines are 144.072 by 107.46 um for a bank slice and 92.232 by 218.16 um
for the directory. They too may change, so do not reserve an area from
these figures. The LEF of the hand-off gives the outline of the revision
that you take.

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
north and south of them. The base top has 2,429 signal pins, 97 on the
north edge, 1,196 on the east edge and 1,136 on the west edge. Every pin's
position is in the document rrc_top pin order, and those of the
partitions in rrc_bank pin order and rrc_directory pin order. These tables
are generated from the base databases by flow/handoff/pins.tcl, which
finds the pins by query, and ``make handoff`` writes them again for each
revision.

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

Estimates
---------

The kit's SRAM Liberty files (fakeram_256x128, fakeram7_256x32,
fakeram7_64x256) hold one typical corner only (0.7 V, 25 C), and the same
file is read for the SS, TT and FF views. The partitions' constraints
derate the SRAM arcs by 10% and their checks by 10% to allow for it. These
figures rest on the typical-only SRAM views, or on the partition models
that contain them, and are therefore estimates:

* every arc of the rrc_bank and rrc_directory models whose path passes an
  SRAM, at every corner,
* every figure of the rrc_top models, since the top reads the partition
  models, and every figure of the top quoted in this document,
* the top's timing in the README and the run records, and the flat timing
  of the routed hierarchy.

The IR drop figures are estimates too, because the analysis takes the
assumed SRAM powers of the table under Power grid. The clock arrivals
under Clocks pass no SRAM, but like every view of the hand-off they rest
on wires extracted with the typical rules only.

What you must check
-------------------

* Hold at every port, at the fast corner as well. Every minimum budget is
  0, so the block assumes that your side may add no delay, and any skew of
  your clock against the block's mean arrival is yours to cover.
* Clock balance. Your registers that launch into or capture from the block
  must see their clock at the block's mean arrival (see Clocks), which
  changes whenever the top is built again. Take it from the .arrival files
  of the revision that you integrate.
* Drivers and loads against BUFx2_ASAP7_75t_R and 10 fF.
* test_mode and scan_en at 0 in functional operation, and clk running
  during every core reset.
* The fetch units keep the rules of the interface document (section Rules
  for fetch units). Without them the block can deadlock, and nothing in it
  detects that. No producer may start a row whose tag is still held in the
  cache.
* Timing through an SRAM, and every figure of the top's models, is an
  estimate, as stated under Estimates.
* Wire corners. The SPEF and every model carry typical wires, so any
  margin for wires at SS and FF is yours to add.
* The stepping. STATUS bit 4 and the timing of write_due inside the block
  differ between the revisions, as given under Revisions.

Open items
----------

* The top's closure. Its database is routed but not signed off, so its
  views, its clock arrivals and its die and core outline will change.
* The respin's hand-off. Its targets are defined but have not been run,
  since the respin's final databases do not exist yet.
* Extraction rules for the SS and FF corners, which the platform lacks.
* The chain lengths of the top's scan segments and of chain 4 on apb_clk.
* Bump points on the M8 and M9 mesh, routing over the block, and SRAM
  powers in the top's sign-off configuration.
