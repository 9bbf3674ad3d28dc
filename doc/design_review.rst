Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added the
cases S1 to S6. Each row gives the failing case, how serious it is, the fix
that is now in the specification, and the test or run that covers it. The
verification plan and the run records say which of those tests and runs
have been run and what they showed.

R1 to R10: first review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Under saturated reads a bank gives its queued write no cycle. The last
       beat of tile 31 waits while the row is sealed, acquired and read, and
       the read returns the page's old contents with clean ECC.
     - serious
     - A row is sealed only when the write-port unit's copied credit counts
       for that row have all returned and both header halves are written.
     - Bench run reading a just-sealed row under saturated reads; pipeline
       model (seal against queued writes).
   * - R2
     - A producer stalls mid-row while the others fill the ring. Its page
       reaches the tail with zero counts and is reused, so its later beats
       overwrite a new row. Holding it instead deadlocks when that producer
       next needs a page. A prefetched page at the tail has no rule.
     - serious
     - An open row at the tail is cancelled. Its remaining beats are
       accepted and dropped, STATUS.ROW_CANCEL is set, and its pages are
       freed once its beats have drained. A spare page at the tail is
       returned through revoke.
     - Message model with an idle producer; bench run with a producer that
       pauses mid-row while the ring wraps.
   * - R3
     - The respin's arbiter gives a cycle to a write while a read command is
       arriving. The read command has no ready, so the segment is lost or
       collides.
     - serious
     - Each bank sends a registered write_due bit, and the directory leaves
       that bank's next read slot empty. The base holds it low.
     - Directory bench run that drives write_due.
   * - R4
     - The ring-full respin has nothing to connect to, since synthesis
       removes a constant free bit and its read and clear logic.
     - serious
     - page_wait reaches the top's register block in the base. Spare
       clusters of two flops and eight gates sit beside the status register
       and the APB read path. The bit itself is not built into the base.
     - Respin rehearsal (run record rrc_respin_rehearsal). The bank's
       change fits the arbiter's clusters and proves equivalent; the top's
       needs 8 NOR2 gates where the clusters hold 2, and fits only with grid
       spares up to 10.3 um away.
   * - R5
     - Reference counts behind a clock gate that is off during a core reset
       keep their value. A registered ready that is still high on the reset
       edge takes a beat that the reset then drops.
     - moderate
     - Assertion is synchronized too, the synchronized reset enters every
       clock-gate enable, and ready and valid outputs drop before the logic
       resets.
     - Bench runs of each reset alone, a transfer offered on the reset
       edge, and an access in the first cycle after each reset.
   * - R6
     - With the ring full and the tail held by core 1, fetch unit 1 holds
       rsp ready low because its producer waits. Its release never comes.
     - serious
     - The interface requires every fetch unit to accept answers and release
       references without waiting on its own producer.
     - Message model with rsp ready as a free choice under that rule; bench
       run with a port held not ready while the ring is full.
   * - R7
     - Four response buffers of 8 entries of 266 bits are 8,512 flops, so
       the top comes to about 21,000 to 25,000 cells against an estimate of
       16,000.
     - serious
     - The buffer depth is derived from the credit loop and kept. WQ_DEPTH
       is set within 1 to 4 to come nearest 108,000 placed cells, and the
       split is reported.
     - First synthesis cell count by level and module, in a run record.
   * - R8
     - Two single-port header macros give two header reads a cycle, so four
       ports reading two-segment tiles reach only two segments a cycle.
     - moderate
     - Each port keeps its last half header. The workload includes one- and
       two-segment tiles and keeps the producers writing.
     - Bench workload (FIGURE segments_per_cycle) and a run of four ports
       reading short tiles in one half row.
   * - R9
     - The latency table had ten register stages, so the limit of 10 cycles
       left no spare stage.
     - serious
     - Port select moved into the response port register, which leaves nine
       stages, counted from handshake to handshake.
     - FIGURE read_latency_cycles in the bench; flat timing of the read path
       after routing.
   * - R10
     - About 2,300 signal nets cross the east bank column against about
       3,600 M6 tracks, before power straps, with every bank pin on the
       central channel.
     - moderate
     - A track budget for M6 and M7 over the partitions, and the read pins
       of each bank moved to the east end of its logic band.
     - Top trial global route (run record rrc_top_place): 1,184 nets cross
       the east bank column, 810 of them on M6, which is 24.6% of its free
       tracks. The route does not converge elsewhere (103,253 overflow),
       and no congestion map by region exists yet.

S1 to S6: second reading
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A cancelled row holds pages 10 and 11 and page 10 is freed after its
       writes drain. If page 11 is then freed as dead, a beat of the
       cancelled row still queued in a bank overwrites the next owner's
       data. If it is not dead, the ring hangs.
     - serious
     - All pages of a cancelled row are marked dead at once, and none is
       freed before the producer reports that every beat of the row that it
       sent has drained.
     - Message model (page freed only after cancel_drained); directory
       bench cancel run; bench run with a paused producer.
   * - S2
     - With continuous writes some bank credit is always out, so a rule of
       "all credits back" never seals a row while its producer streams the
       next one.
     - serious
     - The write-port unit copies its outstanding counts at the row's last
       beat and reports the row stored when the copies reach zero.
     - Bench workload with rows back to back (rows must become acquirable).
   * - S3
     - The first reset synchronizer stage can be metastable, and it drove the
       ready and valid outputs. On release it also rose a cycle before the
       logic left reset.
     - serious
     - Three stages. Ports are held while stage two or three is in reset, and
       the logic is reset from stage three. The top also waits for every
       partition's alive output.
     - Bench runs of a transfer offered on the reset edge and an access in
       the first cycle after reset.
   * - S4
     - Through the write_due round trip the respin's write waits five cycles,
       not three, and six with a directory input register.
     - moderate
     - write_due is used by the directory in its next arbitration without an
       input register. The respin sets it after the first blocked cycle.
     - Directory bench run that drives write_due; respin bench (later).
   * - S5
     - A reference count with no stated maximum can wrap, so a held row is
       evicted, or saturate, so a row is freed while a reference remains.
     - serious
     - Each core's count on a slot is 4 bits. An acquire at 15 answers miss
       with error and leaves the count unchanged.
     - Bench run of 15 acquires and a 16th.
   * - S6
     - M6 straps at a quarter of the tracks leave room for 2,025 signals
       against the 2,300 that cross the east bank column.
     - moderate
     - M6 straps over the partitions take at most one tenth of the tracks,
       which leaves 2,430 signal tracks at three quarters use.
     - Top trial global route (run record rrc_top_place): straps take 244
       of the 3,543 M6 tracks at the east bank column (6.9%).

Found in later work
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The port hold of S3 comes from one synchronizer in the channel
       between the bank columns and gates ready and valid at both edges of
       the die, 230 um away, with 473 ps left after the output budget. The
       placed top misses by 679 ps, and by 274 ps after setup repair.
     - serious
     - Fixed. The top's synchronizer has four stages, and each port unit
       keeps its own hold register, loaded from the decode of stages two
       and three, so one gate lies between the register and the port. The
       ports now close on the third edge after rst_n falls. The partitions
       take rst_n from a flip-flop in the top, so that every level's
       synchronizer is four flip-flops deep, and rst_n must stay low for
       three clk cycles so that the resets of all levels overlap. The
       reset path is gone from the worst placed paths (-185.3 ps, output
       buffers far from the east pins, row L3).
     - Top placement run; top bench core_reset run.
   * - L2
     - A read whose bank comes from the header macro reached the grants and
       request queue pops of every port through the round robin, 165 ps
       over the period at placement.
     - serious
     - Such a read takes its bank only when no other port wants it, and a
       read from the high half waits when the low half also delivers one.
     - Directory placement runs; directory bench basic run (exact answer
       timing).
   * - L3
     - With the port hold registered, the placed top still misses by
       185.3 ps. The placer leaves the output buffer of rsp3_valid 100 um
       from its pin (153 ps of wire), and the fourth synchronizer stage
       resets the east port registers through 14 wire buffers (161.5 ps).
     - serious
     - Each port unit takes the logic reset from a register of its own,
       loaded from the third stage, and the fence step moves every port
       buffer to its pin before detailed placement.
     - Top placement run.
   * - L4
     - On the trial views of the routed partitions the placed top misses
       by 278 ps. Four of its worst paths have logic at both ends of a wire
       of 150 to 400 um: a bank's inject_taken through the CONTROL decode to
       inject_valid, the alive flags through the hold decode to the port
       units' hold copies, and a bank's rdata_uncorrectable and the
       directory's answer kind through the port select to the response
       head. The fifth takes rspN_ready, which arrives 420 ps into the
       cycle, through the push decode to the response entries' clock
       gates.
     - serious
     - inject_taken and the alive flags are registered where they enter
       the top, so CONTROL.INJECT clears a cycle later and the ports open
       on the seventh edge after rst_n rises. Each port unit decodes the
       alive register with the stage decode beside its hold copy. The port
       select no longer reads the answer kind, and each response port
       merges the bank's uncorrectable flag itself. The response buffer
       writes each arriving answer at its write pointer, so the entry
       gates are enabled from registers, and keeps its pointers and count
       for both outcomes of the handshake, so rspN_ready reaches only
       three loads. The port select from rdata_valid and rdata_port is
       still open (run record rrc_top_place).
     - Top bench (core_reset and error injection runs), bench of the top's
       units, top placement run (run record rrc_top_place).
   * - L5
     - In the bank slice each queue entry's clock gate was enabled by push,
       which comes from the write bus. The bus arrives 600 ps into the
       cycle from the top, and the gate sits high in the clock tree, about
       250 ps ahead of the registers that the port budget counts from, so
       the enable missed its setup by 58 ps at global route and repair
       cannot shorten a path that is only a port buffer and one gate.
     - serious
     - The entry's gate opens on every cycle in which the entry is the next
       free one, from the write pointer and the count alone. A free entry
       is never read, and the credits never let a beat reach a full queue.
     - Bank bench, top bench and bank mutants; the bank's global route
       after the change (run record rrc_bank_signoff).
   * - L6
     - With the request queue's head chosen by its fill level, the routed
       directory still misses setup by 118.4 ps on the path of row L2. A
       header SRAM's read data (240 ps after its clock at SS) passes the
       fresh-want decode and the bank arbiter, and the grant pops the
       request queue, whose head and pointers fan out from it. Taking the
       delay buffers out of the SRAM's clock gained only 12 ps in a trial.
     - serious
     - A read that needs the header SRAM registers its entry in its first
       cycle in stage 3 and asks for its bank in the next, so every bank want
       starts from a register. Such a read now takes 10 cycles, the limit,
       using the stage that the latency table kept spare.
     - Top bench conflict run (every single header SRAM read takes exactly
       10 cycles), pipeline model; directory route and sign-off (run record
       rrc_directory_entry_register).
   * - L7
     - The ring's tail waits until every core has released the oldest row,
       but an acquire in stage 3 blocked the eviction. One fetch unit that
       acquires, reads and releases the tail row in a loop, or four units
       that each hold the row finished last for about 100 cycles, kept
       the counts from being all zero at an examination, and a producer
       waited for a page for over 20,000 cycles.
     - serious
     - When a producer waits and the tail page belongs to a sealed row, the
       row is marked for eviction and acquires of it miss from the next
       cycle. The eviction waits for the mark and for counts that were zero
       in the cycle before, so it needs no check on acquires in flight.
       The interface's fetch-unit rules now forbid waiting for any
       producer's progress.
     - Top bench, tail_livelock phase of the ring_full run.
   * - L8
     - A page taken ahead of need kept the ring position of its grant. A
       row opened on it long after, by a producer that had stopped or
       been idle, started next to the tail and was cancelled or evicted
       before about 60 older rows with no reference.
     - serious
     - A spare more than 8 pages behind the head is revoked and becomes a
       dead page, and the producer asks for its next page only when a beat
       needs one. A row then starts at most about 8 pages behind the head.
     - Top bench, newest_row phase of the cancel run.
   * - L9
     - At WQ_DEPTH 1 the credit of a bank queue came back a cycle after the
       SRAM write, so the loop from a beat to its credit took five cycles
       against the four banks of the rotation. One producer writing alone
       took 0.8 segments a cycle, four took 3.2.
     - serious
     - The bank loads its credit register a cycle ahead from the beat that
       the next cycle writes, so the credit arrives in the cycle of the
       write and still means that the beat is stored.
     - Top bench, write_rate phase of the conflict run, bank bench.
   * - L10
     - With apb_clk stopped and apb_rst_n low, the APB bridge's request and
       command registers keep their power-up state, since their reset is
       synchronous. The core-clock registers could take a write that nobody
       made, such as an error injection.
     - serious
     - The core-clock registers synchronize apb_rst_n into clk and take a
       request only while it is high.
     - Top bench, first phase of the apb_held_reset run.
   * - L11
     - scan_en was held constant in every sign-off mode, so nothing timed
       its tree of about 10,000 loads from the last shift edge to the
       capture edge.
     - moderate
     - The capture constraints of every level leave scan_en free and give
       it an input budget.
     - Sign-off of every level in capture mode.
   * - L12
     - An acquire that waited in stage 3 for an answer place kept the slot
       that its tag matched. Meanwhile its row could be marked, evicted,
       and its slot sealed again for another producer's row; the acquire
       then hit that slot, and its fetch unit read the other row's data
       as its own.
     - serious
     - An acquire in stage 3 drops its match in any cycle in which its slot
       is not acquirable (sealed and not marked for eviction), so it misses
       once its row is marked.
     - Top bench, stale_match phase of the ring_full run.
