Cell counts of the frozen RTL and where the directory's cells go
================================================================

The planned cell counts in the specification came from the first
synthesis, before the RTL freeze at fb32a1d. Every level was synthesized
again from the frozen RTL by the flow, at WQ_DEPTH 1 and, in scratch copies
with only WQ_DEPTH changed, at depths 2 to 4. The directory was then broken
down by module, by register cone and by kind of operator, because the first
synthesis left open why it is more than twice its estimate. All runs used
one thread.

Counts by level
---------------

``make bank-synth directory-synth top-synth FLOW_CORES=1`` on this branch
gave for the bank and the directory the same cells_by_module reports as the
last flow runs, and for the top the same netlist byte for byte. Counted
without the SRAMs and the partitions, they are the synth_cells figures of
the last sign-off runs (run records rrc_bank_clock_balance,
rrc_directory_mend and rrc_top_second_route)::

    rrc_bank,synth_cells,7526
    rrc_directory,synth_cells,47885
    rrc_top,synth_cells,33361

The deeper queues were synthesized in copies of the branch under the build
folder, with the same rules::

    for depth in 2 3 4; do
      scratch=build/depth/wq$depth; mkdir -p $scratch
      git archive HEAD | tar -x -C $scratch
      sed -i "s/parameter int WQ_DEPTH = 1;/parameter int WQ_DEPTH = $depth;/" \
        $scratch/rtl/common/rrc_pkg.sv
      grep -q "WQ_DEPTH = $depth;" $scratch/rtl/common/rrc_pkg.sv
      (cd $scratch && make bank-synth FLOW_CORES=1 && make top-synth FLOW_CORES=1)
    done

The directory does not use WQ_DEPTH, so it was not synthesized again.

=================== ======== ======== ======== ======== ================
Level               depth 1  depth 2  depth 3  depth 4  first synthesis
=================== ======== ======== ======== ======== ================
rrc_bank, one slice 7,526    10,954   14,438   17,954   7,474 (depth 1)
rrc_directory       47,885   47,885   47,885   47,885   45,125
rrc_top, own logic  33,361   33,845   33,818   34,288   33,811
total               111,350  125,546  139,455  153,989  108,832
=================== ======== ======== ======== ======== ================

The top changes with WQ_DEPTH only through the write-port units' credit
counters, which are 1, 2, 2 and 3 bits wide. At depths 2 and 3 they differ
only in their full value, and the top's count at depth 3 is 27 cells
lower. The total stays above 108,000 at every depth, so WQ_DEPTH remains 1.

The directory by module
-----------------------

The directory's netlist from ``make directory-synth`` (1_synth.odb, 47,885
standard cells and two SRAMs) was read by scripts/cells_by_cone.tcl::

    LEVEL_DIR=build/rrc_directory REPORT=runs/rrc_directory_cones.txt \
      openroad -no_splash -no_init -threads 1 -exit scripts/cells_by_cone.tcl

The script gives every combinational cell of a module to the cones that
hold it: those of the module's registers, of its clock gate enables and of
its outputs. An inverter on a flip-flop's QN output is counted with the
flip-flop, since every flip-flop of the flow is a DFFHQNx1 with only an
inverted output. The report (runs/rrc_directory_cones.txt) lists every cone
and the largest sets of cones that share cells.

================ ======= ====== ========== ========== =======
Module           cells   clock  flip-flops inverters  other
                         gates             on QN
================ ======= ====== ========== ========== =======
u_ring           13,706  128    1,271      796        11,639
u_slots          11,379  64     1,436      206        9,737
u_counts         4,757   256    1,116      493        3,148
u_headers        4,329   128    2,012      38         2,279
four ports       8,827   4      1,496      640        6,691
four queues      3,316   16     616        568        2,132
u_arbiter        420     0      56         52         312
(top)            544     0      177        177        190
u_reset          11      0      3          2          6
total            47,289  596    8,183      2,972      36,134
================ ======= ====== ========== ========== =======

Storage, that is the flip-flops, their output inverters and the clock
gates, takes 11,751 cells. The other 36,134 read, compare and update the
tables. The ring and the slot table alone are 25,277 cells with their
clock gates, 1.26 times the estimate of 20,000 for the whole directory,
and the directory is 2.39 times it.

Where the cells go
------------------

Every table of the directory is held in flip-flops and is accessed by four
ports, cores or producers at once. Logic that reads a table of N entries
of W bits from P ports grows as P times N times W, so these ports cost more
than the storage they read. The operators before mapping were counted by
scripts/coarse_operators.tcl (``yosys -q -c scripts/coarse_operators.tcl``
with REPORT=runs/rrc_directory_operators.txt), which runs the flow's front
end and coarse synthesis steps and counts each module's operators:

============ ========== ================ ================ ============= ========
Module       flip-flop  comparators,     muxes,           decoders,     counters,
             bits       input bits       2:1 mux bits     output bits   bits
============ ========== ================ ================ ============= ========
u_ring       1,271      223, 893         1,504, 7,229     13, 832       3, 16
u_slots      1,436      448, 4,672       618, 1,598       17, 1,028     none
u_counts     1,116      8, 40            17, 1,355        4, 256        8, 32
u_headers    2,012      130, 632         50, 3,096        2, 32         28, 56
============ ========== ================ ================ ============= ========

The cones of the flow's netlist then give the cells of each structure. A
count marked shared is a set of cells that lies in several cones at once.

Slot table (64 slots, a 16-bit tag and a 3-bit state each):

================================== ======= =====================================
Structure                          cells   RTL
================================== ======= =====================================
tag comparators, shared by         6,187   256 comparators of 16 bits (4,096
match_found and match_slot                 XOR and XNOR cells), one for each
                                           port and slot
priority encoders of match_slot    637     four lowest-slot searches of 64
tags                               1,024   64 x 16 flip-flops, 64 clock gates
slot states and their next-state   3,106   64 x 6 flip-flops (state, stored,
logic, with the event decoders             both halves written), events of
(shared cells split evenly)                four producers decoded per slot
================================== ======= =====================================

Ring (64 pages with a 3-bit state, a 6-bit owner and a 6-bit next link),
its largest structures:

================================== ======= =====================================
Structure                          cells   RTL
================================== ======= =====================================
page table storage                 1,517   960 flip-flops and 557 inverters on
                                           QN, 128 clock gates
page state next-state logic        2,734   per page, the owner compare with
                                           mark_slot (374 XOR and XNOR cells)
                                           and a state update of five cases
next-page read ports (link_next)   2,616   four 64:1 multiplexers of 6 bits
owner and next writes              1,819   per page bit, a select among four
                                           producers (768 AO and OA cells in
                                           each of the two fields)
page decoders, shared by the       987     spare_hit and last_hit of four
writes, their clock enables and            producers, 64 pages each
the page state
tail look-up (candidate_slot own,  950     page_owner[tail] and page_state[tail]
and shared with state and tail)            as 64:1 multiplexers
slot reservation (open_slot own,   617     lowest free slot of 64 and the
and shared with reserve_valid)             reserved-slot decode
================================== ======= =====================================

Reference counts (4 cores x 64 slots x 4 bits, each with its own clock
gate), its largest structures:

================================== ======= =====================================
Structure                          cells   RTL
================================== ======= =====================================
counts                             1,485   1,024 flip-flops and 461 inverters
                                           on QN, 256 clock gates
look-up ports and the limit check, 1,631   count[c][lookup_slot[c]], a 64:1
shared by five cones                       multiplexer of 4 bits for each core
head checks (head_counted)         540     four 64:1 multiplexers of 1 bit
nonzero flags, shared by           256     count != 0 for each core and slot
head_counted and idle_before
write enables                      423     a 64-way decode of each core's
                                           look-up slot
================================== ======= =====================================

The header store holds the producers' half headers in 1,920 flip-flops (4
producers x 2 halves x 16 tiles x 15 bits), and 1,254 more cells select the
writing producer's half for each SRAM. Each port holds its last half header
in 240 flip-flops and loads it through about 470 cells of its own.

In mapped cells, a 2:1 mux bit of a read port costs about 1.7 cells
(2,616 for link_next's 1,512) and a comparator bit about 1.5 (6,187 for
4,096). That, with the four-fold replication, is what the estimate of
20,000 did not allow for. The RTL is frozen and its function stays, so
these counts stand. A smaller directory would need fewer parallel
look-ups or tables in SRAM, and would move the choice of WQ_DEPTH.

What the figures rest on
------------------------

* Every count is of the flow's synthesized netlist: Yosys 0.69 with ABC's
  speed script, the ASAP7 LVT and RVT libraries at SS and the flow's
  don't-use list, hierarchy kept, before scan insertion and placement. No
  SRAM view enters them, since the SRAMs are black boxes and are not
  counted.
* The placed totals in the specification assume the 15% that placement
  added to the bank slice at the first synthesis. Placement was not run
  again here.
* The structure figures depend on how the script shares cells. A cell is
  given to every cone that holds it, and the tables above name shared sets
  as such. The per-cone totals in the report split a shared cell evenly,
  which is a convention and not a property of the logic.
* Cones stop at flip-flops, clock gates, tie cells and the module's edge,
  so logic that only serves another module is counted where it sits.
* The operator counts come from Yosys's coarse passes. They are RTL
  operators, not cells.

Not used, not checked
---------------------

Mapping each kind of operator in a module of its own (Yosys submod before
ABC, with the flow's steps) gave 67,116 cells for the directory's modules
instead of 47,874, and 23,305 for the ring instead of 13,834, clock gates
included. Mapping each RTL line apart gave 24,563 cells for the ring
without its clock gates (13,706 in the flow). Apart, ABC can no longer
merge an operator with its neighbours, and flip-flops whose outputs leave
their module take an inverter each (the tags came to 2,048 cells for 1,024
flip-flops), so both breakdowns were dropped. The same script's mapping of
the whole directory, with the source attributes kept and without the flow's
canonical netlist, came to 48,128 cells against the flow's 47,874 for the
same modules. That 0.5% was not pursued, since the cone analysis reads the
flow's own netlist.

The directory was not synthesized at depths 2 to 4, and no level was
placed at the new counts.
