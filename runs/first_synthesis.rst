First synthesis and WQ_DEPTH
============================

Every level was synthesized by the flow (make bank-synth, make
directory-synth, make top-synth), hierarchically, with the ASAP7 cells
and without ABC, before scan and placement. The bank slice was also
synthesized at each write-queue depth in a scratch copy. The counts are
from flow/common/cells.tcl and, for the top, from Yosys's own statistics.

==================== ======== ======== ======== ======== ==================
Level                depth 1  depth 2  depth 3  depth 4  estimate
==================== ======== ======== ======== ======== ==================
rrc_bank, one slice  7,474    10,934   14,545   17,889   18,000
rrc_directory        45,125   45,125   45,125   45,125   20,000
rrc_top, own logic   33,811   33,811   33,811   33,811   16,000
total                108,832  122,672  137,116  150,492  108,000 (placed)
==================== ======== ======== ======== ======== ==================

Placement of the bank slice at depth 2 went from 10,928 to 12,555 cells
(15%, buffers and tie cells; taps not counted). With that share at every
level the placed totals are about 125,000 at depth 1 and 141,000 at depth
2, so depth 1 comes nearest 108,000 and WQ_DEPTH is now 1.

Directory, largest modules at synthesis:

===================== ====== ====================
Module                cells  area um2
===================== ====== ====================
rrc_directory_ring    13,503 1,582.4
rrc_directory_slots   11,358 1,664.4
rrc_directory_headers 4,899  889.5
rrc_directory_counts  3,968  567.1
rrc_directory_port    2,067  258.4 (each of four)
===================== ====== ====================

Top, largest modules: four response ports of 6,060 cells each (the 8-entry
buffers of 266 bits that the review's R7 derived), and the read crossbar
(3,629 cells).

The cost shows in the bench. The workload run gave 3.927 segments a cycle
at depth 2, 3.941 at depth 3 and 3.545 at depth 1, against the goal of
3.95. At depth 1 a beat whose bank queue is full stalls its producer while
reads hold that bank. The miss is listed in signoff/pending.

Not done here: the cause of the directory's size. Its ring and slot table
together (24,861 cells) exceed the estimate for the whole directory, and
the directory is more than twice it. Run record rrc_directory_cells breaks
the directory down on the frozen RTL. A smaller directory would move the
choice of depth, so the choice must be made again if the directory changes.
