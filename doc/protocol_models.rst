Hauerite-RRC protocol models
============================

The ring, the acquire and release protocol and the seal of a row are
checked in two Murphi models, explored exhaustively by rumur. The message
model, model/messages.m, follows the messages between the write-port units,
the directory and the fetch units in any order that the interface allows.
The pipeline model, model/pipeline.m, follows the directory's read pipeline
cycle by cycle, with its tables, one producer and the bank read path.
Neither model is generated from the RTL, so a pass says that the protocol
of the specification holds at the model's sizes, not that the RTL follows
it.

Running the models
------------------

You run both models from the project's root:

.. code-block:: sh

   make model

For each model, rumur writes a C checker into build/model, the C compiler
builds it (-O2 -mcx16 -pthread) and the checker runs with a time limit. The
run of a model fails when the checker reports an error trace, exits with a
non-zero code, or gives no result within the limit. The run log, with the
trace, is build/model/messages.log or build/model/pipeline.log.

=========== ======== ==========================================================
Variable    Default  Meaning
=========== ======== ==========================================================
THREADS     4        threads of the checker
LIMIT       300      seconds before a run counts as failed
BUILD       build/   folder of the generated C, the checkers and the logs
            model
=========== ======== ==========================================================

You can run one model with ``make -C model check-messages`` or
``check-pipeline``. To try a changed copy of a model, put it as name.m in a
folder of its own and run this from there:

.. code-block:: sh

   make -f <repository>/model/Makefile MODELS=name BUILD=$PWD model

Give BUILD as an absolute path, because make drops a leading "./" and the
checker is then not found.

The message model
-----------------

Each producer writes rows of two beats, one for each header half, so a
header message follows every beat. Producer 0 writes rows of two pages and
links its spare page after the first beat, and producer 1 writes rows of
one page. The producers, the directory and the fetch units act in any
order, and the messages between a write-port unit and the directory keep
their order in each direction. A message that its receiver does not expect
in its state is an error. An idle producer and a response port held not
ready are free choices, because nothing forces either to act.

The directory may revoke any unused spare page at any time. In the design
a spare is revoked once it is more than 8 pages behind the head, which a
ring of 3 pages cannot show, so the model's rule covers that case as well
as the spare at the tail. A returned spare becomes a dead page and is freed
when the tail reaches it. A producer that has given its spare back asks for
a page again only when a beat needs one, that is, when it starts a row or
when producer 0 has filled the first page of a row. Dead pages are freed in
the step that makes them dead or brings the tail to them, because a step
of their own would only add states in which a dead page waits at the tail.
A run with covers reached spares returned away from the tail, returns in
the middle of a row and before a page link, and a page request for a link
after a return.

========================== ===== =============================================
Size                       Value Notes
========================== ===== =============================================
Producers                  2     producer 0 writes two-page rows,
                                 producer 1 one-page rows
Cores (fetch units)        2     symmetric, so rumur merges mirror states
Pages                      3     a ring with head and tail
Slots                      3
Tags                       2     symmetric
Beats of a row             2     one in each page when the row has two pages
Bank queue of a producer   2     one FIFO for all banks
Reference count of a core  0..1
Messages in flight         2     in both directions together
Up and down channels       3, 2  entries
========================== ===== =============================================

The model asserts, in the state where it can happen:

* Ownership. A beat drains only into a page that its row owns (a spare of
  its producer, a page of its open or closing row, or a dead page of its
  cancelled row). A returned spare is unused.
* Data. A read of a held row finds that row's beats in both halves of its
  header, and an acquire hits only the row that carries the tag.
* Order. A row is sealed only after its last beat, with no beat of it still
  queued, and only after both header halves and row_stored. Cancelled rows
  are drained in row order, and cancel_drained comes only when no beat of
  the row is queued.
* Invariants. The free pages are exactly the gap between tail and head, so
  a returned spare stays out of use until the tail reaches it. Reference
  counts exist only on sealed rows, and every page of a row belongs to an
  open, closing or sealed slot.
* Progress. From every reachable state, each producer can still be given a
  page, and a state can be reached where every slot is free or sealed.
  rumur checks these liveness properties without fairness, as "can still
  happen", not "will happen".
* Deadlock. rumur stops on a state with no move to a different state.

The model leaves out timing, the tile contents of a header, ECC, reset, and
the top's response buffers. A fetch unit's request and its answer are one
step, because the directory answers a port in order and a port held not
ready is then the same as a port that does not step. Reads check data but
not segment order. It also leaves out one-page rows of producer 0,
two-page rows of producer 1, and the age of a spare.

The model never reaches revoke_kept. Opening a row and linking a page each
send two messages, so with two messages in flight no revoke can cross
them. A run of the model as it was before the stale-spare rule, with a
cover on revoke_kept, did not reach it either (8,400,267 states). The case
needs three messages in flight, and the first version of the model, with
three messages in flight and three tags, did not finish within the limit.

The pipeline model
------------------

One clock rule is one cycle, and its parameters are the inputs of the
cycle: the request of each port, the rsp ready of each port, and the
producer's beat. Every register of the read path is a state variable: the
request queue register, stage 2, stage 3 with its segment engine, the
descriptor delay line, the response buffer and credit count of each port,
each port's half-header buffer, the two header macros, and the command
register and read pipe of each bank with its producer queue. The producer
writes one row at a time at the ring's head, writes each half header when
the half is complete, and reports the row stored from the copies of its
bank credits.

=============================== ===== ========================================
Size                            Value Notes
=============================== ===== ========================================
Ports                           2
Slots, pages, tags              2     one page for each row
Banks                           2     segment i in bank i mod 2
Segments of a row               3     tile 0 is segments 0 and 1 (half 0),
                                      tile 1 is segment 2 (half 1)
Bank read path                  2     stages between command and data
Response buffer (RSP_DEPTH)     2     and as many credits
Producer queue (WQ_DEPTH)       1     in each bank
Reference count of a core       0..1
=============================== ===== ========================================

The model runs two configurations, chosen at the start state. In the first,
port 0 alone is active and may have two requests outstanding, so a request
meets the one right ahead of it in stage 2 and stage 3. In the second, each
port has one request outstanding, port 0 acquires, reads and releases, and
port 1 only acquires and releases and takes every answer at once. In both,
the producer offers a beat in every cycle that it can. Without these limits
the model did not finish within 300 s.

When the producer waits for a page and the tail row is sealed, the model
marks the row for eviction, and from the next cycle an acquire of the
marked slot answers miss with no error. The row is evicted in a cycle in
which the mark is set and a flag says that the row's counts were zero at
the start of the cycle before and that no acquire hit it in that cycle.
The flag is a register, as in the RTL. The examination uses the current
tail page, where the RTL uses a copy one cycle old. Whenever the producer
waits the two are the same page, because the tail moves only when a row is
evicted, and the producer then takes the freed page and writes a whole row
before it can wait again.

The model asserts that answers leave each port in request order, that a
segment belongs to a slot the port holds and carries that row's data, that
no read finds a stale header buffer, that an acquire never hits a slot
evicted in the same cycle and eviction never takes a slot with a count,
that a segment and its descriptor reach the port in the same cycle, that no
response buffer or bank queue overflows, that every hit, miss and release
answer agrees with the references that the port holds, that a row is
sealed only with no write of it queued, and that a write waits at most one
cycle once write_due is high. For the eviction mark it asserts that an
acquire of a marked slot never hits and that a mark is cleared only by the
eviction of its row.
Liveness properties say that the producer can always be given a page and
that each port's requests can always drain.

A liveness property says only that the producer can be served, not that it
will be, so it does not catch the starvation that the mark removes. The
model therefore counts the cycles in which the waiting producer finds the
tail row with no reference and the row is not evicted, and asserts that
there are at most two. A run with a cover showed that two are reached. The
ports of the model may hold a reference for as long as they like, so the
check does not bound the wait itself. The wait is bounded only together
with the rule that fetch units release each reference within a bounded
time, since no reference can be added once the row is marked.

The model leaves out two ports reading in the same cycle, so the port
order on a bank or a header macro is not checked, and port 1's reads,
segments and header buffer. It also leaves out rows of more than one page
and their page links, the ring cases of the message model (cancel and
spare return), counts above 1, more than two requests outstanding, op 3,
ECC and reset. The bank in the model raises write_due after a write loses
an arbitration to a read, as a later arbiter may. The base bank holds
write_due low, and there a write can wait for as long as reads come. The
model does not check that case. In the base design the seal rule alone
keeps a read of a new row from finding old data.

Decisions the specification leaves open
---------------------------------------

Both models had to fix points that the specification does not state. The
RTL was not used to settle them, and the bench should show that the RTL
makes the same choice.

Message model:

* The directory takes a rise of page_req as one request and ignores the
  level until it has granted, because the level still looks high for a
  round trip after a grant.
* A page_link that arrives for a cancelled row adds the page to that row as
  dead, to be freed only after cancel_drained.
* The directory drops header and row_stored messages of a cancelled row.
  The unit can report a row stored before the cancel reaches it, and it
  then answers the cancel with cancel_drained at once.
* cancel_drained carries no parity, so the unit reports drained rows in row
  order and the directory frees the cancelled rows of a producer oldest
  first.
* A producer's last beat of a row waits until every beat of its previous
  row has drained, whether that row is cancelled or not.
* Messages sent before a producer starts a row, and the directory's answers
  to them, arrive before that row's last beat. Rows take at least 32 cycles
  and a round trip takes a few.

Pipeline model:

* Stage 2 reads and writes the reference counts in one cycle, so a request
  right behind sees the count left by the one ahead.
* A request leaves stage 2 only when stage 3 takes it. A read that needs
  the header macro also needs the macro in that cycle, and otherwise waits.
* An acquire that hits clears its port's header buffer at the same edge,
  when the buffer holds that slot. The buffer is looked up in stage 2 and
  loaded in stage 3.
* Tail examination runs in the cycle of the stage 2 decisions. An acquire
  in stage 2 tests the mark that the cycle starts with, so an acquire in
  the cycle that sets the mark can still hit, and the eviction then waits
  for its release.
* A header write takes the macro before any read in that cycle, and port 0
  reads before port 1. Two ports on one bank are taken in port order.
* Stage 3 issues one segment or one answer a cycle for each port, and only
  with a response credit. It issues no read to a bank whose write_due it
  sees in that cycle. A read that took the header macro registers its entry
  in its first cycle in stage 3 and issues nothing in that cycle.

Note that the RTL tests the mark and changes a core's count as the request
leaves stage 3, and passes the new count to the request that enters behind
it, where the model does both in stage 2. Both keep the request order of
one port.

Results
-------

The figures are from one run of make model with THREADS=4, after the
eviction mark and the stale-spare revoke were added, and the time is the
checker's own. The message model uses most of its limit, and about three
quarters of its time goes to the liveness pass after the exploration
(about 160 s of 215 s). The pipeline model spends about 60 s of its 82 s
there.

========= ================ ============= ========== =========================
Model     States explored  Rules fired   Time       Result
========= ================ ============= ========== =========================
messages  8,030,376        33,848,706    215 s      no error found
pipeline  515,281          1,067,544     82 s       no error found
========= ================ ============= ========== =========================

Neither model found a fault of the specification. Every error trace found
while the models were brought up was a fault of a model:

* pipeline.m left the slot of an acquire miss undefined and read it when
  the answer was issued. The miss now answers slot 0.
* pipeline.m copied undefined data entries when its response buffer moved
  up. Only held entries are copied now.

To keep the runs within the limit, both models were cut down as described
above. The message model first ran with three tags and three messages in
flight, and had explored more than 32 million states, with states still
queued, when it reached 300 s. The pipeline model with every port free had
explored about 12 million states at 300 s. States that differ only in the
numbering of a port's requests are now merged, and fields of empty
registers and freed slots are undefined, so that they do not split states.
With the stale-spare revoke, the message model in which producer 0 could
write rows of either size and each dead page took a step of its own to be
freed explored 22,698,171 states in 703 s. A revoke allowed only at the
tail gave about 8.8 million states, so most of the growth comes from
spares returned away from the tail, which are the new case.

A check that cannot fail proves nothing, so the run was also tried on a
copy of the pipeline model whose seal did not wait for row_stored. The
checker stopped after 10,286 states with "sealed with a write still
queued", and make failed. A run of the message model with a limit of 5 s
failed with "no result within 5 s".

The checks of the new rules were tried in the same way, each on a copy
with one rule broken or put back as it was before, run with the model
Makefile and 4 threads. Each run failed, and the copies were not kept.

========= ========================== ================================== ======
Model     Change to the copy         Checker's error line               States
========= ========================== ================================== ======
pipeline  an acquire of a marked     acquire hit a marked slot          2,482
          slot may hit
pipeline  the mark is cleared while  mark cleared without its eviction  3,813
          the row is referenced
pipeline  no mark, and an acquire    writer starved with the tail row   45,971
          in stage 2 keeps the tail  unreferenced
          row
messages  a returned spare is freed  invariant "free pages are the      161
          at once and the tail       ring gap" failed
          steps on
========= ========================== ================================== ======

The pipeline lines read "Assertion failed:" with the copy's file and line
before the message.

In the trace of the old rule, port 0 alone releases the tail row and
acquires it again right behind the release, so the row's count is zero
only in cycles in which an acquire of it is in stage 2. Each reference is
held for 8 cycles. The producer waits from cycle 18, and the assertion
fails in cycle 34, the last of the trace.
