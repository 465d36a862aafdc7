Gypsum-QM specification
=======================

Gypsum-QM is the queue manager on each die of a four-die switch. It keeps the
die's 8,192 buffer cells in 1,024 linked-list queues, admits every enqueue against
a per-class threshold on the queue's depth summed over all four dies, and trades
tokens, confirms and depth reports with the three other dies over
source-synchronous lanes. It is built in ASAP7 for an 800 MHz core clock and is
hardened as one flat level, ``gypsum_qm``, with 19 SRAM macros and about 50,000
placed instances.

The ports, registers, message formats and the outcome wherever requests meet are
given in *Gypsum-QM interface*. This document gives the structure and the rules
that the RTL, the reference model and the testbench share. Numbers that
verification needs are given once, here or there.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - u_engine
     - qm_engine
     - the enqueue, dequeue and free-return buffers, the issue logic, the answer
       registers, and four slices u_slice0 to u_slice3 (qm_slice)
   * - u_ledger
     - qm_ledger
     - eight banks, each a qm_rf_128x64 with its own read-modify-write pipeline,
       forwarding registers, source queues and arbiter; the class thresholds; the
       admission decision
   * - u_token0..2
     - qm_token
     - the token tracker of link k: outstanding-token memory (qm_rf_128x64), token
       id pool, confirm writes, unlinks of rejected cells, purge
   * - u_link0..2
     - qm_link
     - the link adapter of link k: link state and INIT exchange, credits, message
       packing and unpacking, the coalescing window, the owner's result store, the
       receive and transmit crossing FIFOs (qm_async_fifo), u_rx (qm_lane_rx) and
       u_tx (qm_lane_tx)
   * - u_refresh
     - qm_refresh
     - the refresh walk over all 1,024 queues, shared by the three links
   * - u_ring
     - qm_ring
     - the ring node on ring_clk, the register bridge to core_clk, and the
       registers
   * - u_rst_*
     - qm_reset_sync
     - one reset synchronizer for each reset input and domain

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word
   * - link memory, one a slice
     - fakeram7_2048x39
     - [38:32] check bits, [31:19] next pointer, [18:5] metadata, [4:3] state
       (0 FREE, 1 VALID, 2 PENDING, 3 unused), [2:0] queue tag. A PENDING word
       holds its token id in [11:5] and 0 in [18:12] in place of the metadata
   * - head/tail table, one a slice
     - fakeram7_256x34
     - [33:23] head row, [22:12] tail row (the placeholder), [11:1] last row,
       [0] parity
   * - ledger bank, eight
     - fakeregfile_128x64
     - [15:0] local depth, [31:16] shadow of link 0's partner, [47:32] link 1's,
       [63:48] link 2's
   * - outstanding tokens, one a link
     - fakeregfile_128x64
     - [12:0] cell pointer, [25:13] next pointer, [35:26] queue, [49:36]
       metadata, [50] epoch, [63:51] prev pointer

The check bits are a (39,32) SEC-DED code over bits [31:0] of the link word, an
extended Hamming code. The 32 data bits take, in order, the positions 3, 5, 6, 7,
9 and onwards up to 38 of a codeword numbered from 1, skipping the powers of two.
Check bit i (bit 32 + i, i = 0 to 5) is the parity of the data bits whose position
has bit i set, and check bit 6 (bit 38) is the parity of the 32 data and 6 check
bits, so a word of all zeros has all-zero check bits. The queue tag of a cell of queue Q is ``Q[7:5] ^ Q[2:0] ^ {1'b0,
Q[9:8]}``.

State 3 is never written. A dequeue or an unlink that reads it treats the word as
bad, like a FREE word.

The head/tail word holds rows, not pointers, because a queue's head, tail and cells
all lie in its own slice (the pointer is ``{row, slice}``). Bit 0 makes the parity
of the whole word even. ``last`` is the queue's last cell, the one whose link word
points at the placeholder. A non-empty queue never has head equal to tail, so a
word with head equal to tail holds no list, and only two such words are written:

.. list-table::
   :header-rows: 1

   * - word
     - value
     - meaning
   * - empty word
     - all zeros
     - the queue is empty
   * - error word
     - head 0, tail 0, last 1, parity 1 (34'h3)
     - the queue is in error until core reset

A head/tail word with head equal to tail is read as the error word when bit 1 is
set and as the empty word otherwise. A parity error puts the queue in error, as a
double-bit error does. Every write that empties a queue writes the empty word, and
so does the sweep after core reset. The empty test is an 11-bit compare of head
and tail, which runs beside the parity tree on the admission path.

The token word's next pointer and prev pointer are kept current while the cell is
PENDING (see Token tracker). prev is the cell in front of this one, and prev equal
to the cell itself means that there is none.

Slice
-----

Each slice owns the queues whose ``queue[4:3]`` is its number, 256 of them, and
the 2,048 cells whose ``ptr[1:0]`` is its number.

Lists and placeholders
~~~~~~~~~~~~~~~~~~~~~~

A non-empty queue has a head, a last cell and a tail. The tail is a placeholder: a
cell owned by the queue whose link word is not yet written. The head is the first
cell and the last cell is the one whose next pointer is the placeholder. An empty
queue owns no pointer, and its head/tail word is the empty word.

Append of a cell to queue Q with old placeholder P and new placeholder N (taken
from the pool):

* Q empty: take two pointers, P and N. Write P's link word {next N, meta, state,
  tag}. Head/tail becomes {head P, tail N, last P}.
* Q not empty: P is the tail. Write P's link word {next N, meta, state, tag}.
  Head/tail becomes {head unchanged, tail N, last P}.

The state is VALID for a local queue and PENDING for a remote one. The answered
pointer is P in both cases. A remote append writes the token id in place of the
metadata, the id that its tracker offers in that cycle (see Token ids), and hands
the tracker the old last cell as P's prev (P itself when Q was empty).

Dequeue of queue Q with head H and tail T:

* the error word or a parity error: answer error.
* the empty word: answer empty.
* Otherwise read H's link word and correct it. By state: PENDING answers empty and
  changes nothing. VALID answers H with its metadata and the head becomes next;
  when next equals T the queue has no more cells, so T returns to the pool and
  the empty word is written. FREE, state 3, a tag mismatch or a double-bit error
  write the error word and answer error.

A dequeue reads one link word at most, so its latency is fixed (*Gypsum-QM
interface*, Dequeue).

The only writes to a link word are the append (VALID or PENDING), the confirm
write (VALID, from the token tracker), the unlink's rewrite of a VALID cell in
front of a rejected one, and the free-list spill (FREE with next the old
free-list head). A PENDING cell's own link word can keep a stale next pointer
after the cell behind it is unlinked. Nothing reads it as a list, because a
dequeue stops at a PENDING cell and the confirm write takes next from the token
word.

Pipeline
~~~~~~~~

An operation issued to a slice in cycle t (an append or a dequeue) reads the
head/tail table with address presented in cycle t, so the word is in the macro's
output in t+1. The table is written back in t+3, and the next operation issued to
that slice on the same queue, which can come at t+2 at the earliest, takes the word
from the pending write-back register and not from the table (head/tail
forwarding). A slice accepts an operation every second cycle at most, so table
reads fall in the cycles of one parity and write-backs in the other.

.. list-table::
   :header-rows: 1

   * - cycle
     - append
     - dequeue
   * - t
     - table read; ledger reads the entry (admission)
     - table read
   * - t+1
     - table word; ledger adds and compares; resources checked
     - table word; link memory read at head
   * - t+2
     - decision; pool pops; link memory write at P
     - link word out, corrected and registered
   * - t+3
     - table write-back; answer registered
     - table write-back; answer registered

The link memory is thus used at t+2 by an append, at t+1 by a dequeue and from t+1
to t+3 by an unlink. The other cycles serve, in round-robin order with new
appends, the confirm writes from the three token trackers, free-list spills and
refills. The list loop (link word out at t+2, correction into the head register,
address of the next read at t+3) sets the rate of one queue to one dequeue every
second cycle.

Unlink
~~~~~~

A rejected remote cell Y is taken out of its list by an unlink, which its token
tracker sends after the reject (see Token tracker, Unlinks). The unlink carries Y's
token word fields: the cell Y, its next pointer X, its prev pointer W and its
queue Q. Taking Y out gives W the next pointer X and X the prev pointer W. A VALID
W gets it in its link word, a PENDING W or X gets it in its token word by a token
fix, and a VALID X needs nothing.

.. list-table::
   :header-rows: 1

   * - cycle
     - unlink of Y
   * - t
     - table read of Q
   * - t+1
     - table word (forwarded as usual); link memory read at W
   * - t+2
     - W's word out, corrected and registered; from the table word, whether Y
       is the head and X the tail; link memory read at X unless Y is the head
       or X is the tail
   * - t+3
     - link memory write at W {next X, W's metadata, VALID, tag} when Y is not
       the head and W is a good VALID word whose next is Y; X's word out,
       corrected and registered
   * - t+4
     - table write; Y (and the placeholder when the queue empties) to the pool;
       report to the tracker

No operation is issued to the slice from t+1 to t+4, so the next one issues at t+5
at the earliest and reads the word written at t+4.

W's word is used only when Y is not the head, and X's only when Y is not the head
and X is not the tail. The W read is issued before the slice knows whether Y is the
head, so it may read a row that has since left the queue. A word that is not used
is ignored and not counted. A used word is bad when it has a double-bit error,
state FREE or 3, a tag other than Q's, or when it is a VALID W whose next is not Y.
The last rule also catches a wrong ``last`` or a stale prev. Used words are
counted as a dequeue's head word is (*Gypsum-QM interface*, Local and remote
cells), and a rewritten W is written back corrected.

The table write at t+4, by case:

.. list-table::
   :header-rows: 1

   * - case
     - table write
     - to the pool
   * - Q in error before the unlink (error word or parity error)
     - the error word
     - Y
   * - W or X used and bad
     - the error word
     - Y
   * - Y is the head and X the tail
     - the empty word
     - Y and the placeholder
   * - Y is the head and X is not the tail
     - head X
     - Y
   * - Y is not the head
     - ``last`` becomes W if it was Y
     - Y

The rows are checked in this order. In the first two cases the unlink reports no
fixes. Otherwise the report carries up to two token fixes:

- W-fix, when Y is not the head and W is a good PENDING word: W's id (from its
  link word) and its new next X;
- X-fix, when Y is not the head, X is not the tail and X is a good PENDING word:
  X's id and its new prev W.

Take a queue with VALID head A and PENDING cells B, C and D behind it, and
placeholder T. The owner rejects C, so W is B and X is D. Both are PENDING, so no
link word is written, B's token gets next D and D's token gets prev B. If B is
then rejected, its token already names D, and W is A, which is VALID, so A's link
word is rewritten with next D and D's token gets prev A. If D is rejected last, A
is rewritten with next T, nothing is read at X (T is the tail) and ``last`` goes
back to A.

Free pool
~~~~~~~~~

Each slice has a pool of 16 pointers in flops, a fresh-row counter and a free list
in its link memory. A new placeholder comes from the pool, or from the fresh-row
counter (rows never used since reset, 0 to 2,047) when the pool is empty. The pool
is refilled from the free list in spare link-memory cycles whenever it holds fewer
than 8 pointers and the free list is not empty. Each refill brings one row and
reads its link word for the next head of the list, so refills come every second
cycle at most.

Free returns from deq_free, unlinked cells and released placeholders enter the
pool. When it holds 9 or more, the oldest is spilled to the free list in a spare
cycle. deq_free, new dequeues and unlinks wait while the pool holds 10 or more
(``POOL_STOP``), and the 6 places above take the pointers that operations under
way still return. A dequeue returns one row at most (the placeholder) and an
unlink two at most (its cell and the placeholder). When an operation issues, at
most one other is still under way in the slice, so from 10 the pool can gain 2 + 2
rows from the two, the row that a refill holds and one free return already taken,
which is 16. A spill at 10 goes ahead of confirm writes and refills. At 9, a
confirm write that has already waited a cycle goes first, so that a long dequeue
stream cannot hold off the confirms of its slice. For example, when a queue is
dequeued every second cycle and the scheduler returns its cells at the same rate,
each return is spilled before the pool reaches the stop, so the dequeues keep
their rate.

An append to an empty queue needs two pointers and any other append one
(*Gypsum-QM interface*, Admission). The issue logic sends an enqueue to a slice
only when one of these held in the cycle before: the pool and counter together
held 4 or more pointers, they held 2 or more and no append was in the slice's
pipeline, or the free list was empty with no refill under way. Otherwise the
enqueue waits in its buffer while the pool refills. An append therefore never
finds the pool short while the free list holds rows, and it is refused for
pointers only when pool, counter and free list together lack them. The wait comes
with load on the slice.
Appends to empty queues at the slice's own rate, for example, ask for two
pointers every second cycle, and once the pool is empty they follow the refill
at one every fourth cycle.

The pool, the counter and the free list always hold exactly the pointers that no
queue, token or scheduler owns, with one exception: a refill that reads a bad word (a
double-bit error, or a state other than FREE) counts it in ECC_UNCORRECTED and drops the
rest of the free list, whose next pointer it cannot trust. Those cells are lost until
core reset. The bad word's own row still returns to the pool through
``refill_hold_row``, so the cells lost are the rows behind it, which is ``free_count``
in the refill-read cycle (the refill's grant has already taken one), at most 2,047 in
a slice. From release 1.4 FREE_LOST counts them (see Cells lost below).

Issue
~~~~~

The enqueue, dequeue and free-return buffers each hold two requests; ready is high
when a buffer has a free entry, counting the request taken in the same cycle. In
each cycle the issue logic may send the oldest enqueue and the oldest dequeue to
their slices, each only if its slice is free and the two go to different slices.
A slice is free when it issued nothing in the cycle before and no unlink holds it
(t+1 to t+4 of the unlink). When both want one slice, the one that waited longer
goes first, the enqueue on a tie. One free return a cycle goes to its slice's pool.

Each token tracker offers one unlink at a time. The issue logic sends it to its
cell's slice like a new operation, when the slice is free and its pool has room
(see Free pool). Where an unlink and a new enqueue or dequeue wait for one slice,
they take turns, and unlinks from different trackers take turns among themselves.
A purge that sends hundreds of unlinks to one slice thus gets every second turn at
most, and the in-order request buffers keep moving.

While a token fix waits in tracker k (see Token tracker, Unlinks), the issue logic
holds every enqueue to a remote queue of link k. Only the takes of enqueues
already issued still reach the tracker, so a fix waits 3 cycles at most.

An enqueue also needs its ledger bank: the ledger accepts one admission a cycle,
always ahead of the bank's other sources.

First uncorrectable word
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the register block keeps ECC_ADDRESS (*Gypsum-QM interface*,
Registers). Each slice reports a find in the cycle after its counting pulse was
computed, that is, one cycle after the bad word was in s3 or in the refill read.
The dequeue's find is registered from the s3 stage. The refill's find is not: the
slice compares its registered uncorrectable count with a registered copy of the
count's dequeue and parity part, so the decoder's verdict is taken from the count
and the decoder is not repeated. The pointers are still in place one cycle later,
the dequeue's in ``back_head`` (a bad word does not move the head) and the
refill's in ``refill_hold_row`` (no refill starts in the cycle after a refill
read), and both facts are asserted in the RTL. An unlink reports a bad word that
it used in the dequeue's place, with the pointer of W or X. The engine passes on
the lowest slice's find, with the dequeue's ahead of the refill's within a slice,
and the register block takes it when ECC_ADDRESS is not valid or is being cleared
in the same cycle.

The logic above taps registers that the design already had and adds 23 flops (two
a slice and 15 in the register block). Release 1.2 added it as an ECO on the routed
layout of release 1.1.1; from release 1.3 it is part of the RTL, and the layout is
built with it.

The testbench checks ECC_ADDRESS in these cases:

- a double-bit error injected into a known cell and that cell dequeued;
- a second uncorrectable word before a clear, which leaves the first held, and one
  after the clear, which is captured;
- a find by a free-list refill, which sets bit 13;
- a find in the cycle of a clear, from an empty register and from one that holds an
  earlier find, and a find one cycle before a clear, which is cleared;
- a refill's find in slice 0 and a dequeue's find in slice 3 in one cycle, and the
  other way round, which both keep slice 0's;
- a core reset in the middle of traffic, after which a read carried out in the first
  core cycle out of reset returns 0;
- the ring reset and the lane resets, which leave it alone.

The bench times the same-cycle cases by measuring, with reads of the register, the
offsets at which a dequeue and a refill land their finds in the cycle that a ring
write acts. A dequeue's find and a refill's find in one slice in the same cycle are
not timed by the bench, because the issue rules keep an append and a dequeue of one
slice apart. That case, and the order of finds over all four slices and against a
clear, are also covered by assertions in the RTL, in every run of the bench and of the
netlists.

Cells lost
~~~~~~~~~~

From release 1.4 the register block keeps FREE_LOST (*Gypsum-QM interface*,
Registers). Neither a spill nor a refill can be granted in a slice's refill-read
cycle, so ``free_count`` holds through that cycle and clears one cycle later, when the
registered verdict of the refill (``refill_lost``, read back from the counting pulse
as for ECC_ADDRESS) is known. A spill in that later cycle starts the new list at one
row. In that cycle each slice presents ``free_count`` and its verdict, and the count is
summed in three register stages, each one prefix adder deep: the free counts of slices 0
and 3, and of slices 1 and 2, are added in pairs, and the sum bit of each pair picks the
sum, the one dropping slice's count or zero by the verdicts, so that the verdicts reach
only that last cell; the next cycle adds the two pairs into a 13-bit step; the register
block adds the step into FREE_LOST one cycle later, after a registered clear of the
same cycle. The count is thus in FREE_LOST 4 cycles after the refill read, one cycle
after the ECC_UNCORRECTED count. FREE_LOST is held at zero through a core reset and one
cycle after it, since the two stages in front still carry a drop of the reset's first
cycle; the reset lasts two cycles at least and the slices show no drop after its first.

The change adds 52 flops (24 for the pairs, 13 for the step, 13 for FREE_LOST, the clear
and the held reset) and is made on the spare cells of release 1.3 (Spare cells), so it
is written for their kinds. The adders (``rtl/qm_prefix_adder.sv``) carry by a prefix
tree of three-bit spans whose terms are or-and products with complemented generate and
propagate, which map to single OA331, OA332, OA21 and OR3 cells, so the carry into the
13th bit is at most three cells from the bits' own terms. ``free_count``'s next state
is one and-or product a bit behind the released next state (during a refill read that is
``free_count`` or zero, so or-ing ``free_count`` in holds it), and the released next
states of ``free_count``, of ``spill_go`` and of the ring's response are kept as nets of
their own, so that the change is added beside the released logic rather than inside it.
Lost rows never pass 4 x 2,047 = 8,188 between core resets, so 13 bits hold every count
and no saturation is built.

The testbench checks FREE_LOST on the patched RTL in these cases: a one-row free
list with a bad word (FREE_LOST stays 0 and the row is reused), a longer list dropped
at its head and one in its middle, the largest drop that the bench can bring about
in one slice, drops in two slices in one cycle, a drop and a clear in one cycle, a
spill just after a drop with the new list refilled, a read after ECC_UNCORRECTED
shows the find, and core, ring and lane resets. The RTL asserts that ``refill_lost``
is the refill's verdict of the cycle before, that no spill or refill is granted in
the refill-read cycle, that the list after a drop restarts at the spill, that each
adder agrees with the sum of its inputs, that a core reset lasts two cycles at least,
and that the register block reads zero at FREE_LOST's address.

Ledger
------

The ledger has eight banks. Bank b holds the entries of the queues with
``queue[5:3] = b``, at entry ``{queue[9:6], queue[2:0]}``. Both ports of the
register file run on core_clk.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - source
     - effect
   * - admit
     - engine
     - compute sum + 1 <= threshold with the other conditions from the engine;
       when admitted, local + 1
   * - decrement
     - engine, after a VALID dequeue
     - local - 1
   * - back-out
     - token tracker k, after a reject or purge
     - local - 1; on a reject (not a purge) also shadow of the owner := 0xFFFF
   * - token check
     - link k, TOKEN from its partner (this die owns the queue)
     - compute sum + 1 <= THRESH[class]; if so shadow k + 1 and the result is
       accept, else reject; the result goes to link k's result store
   * - depth write
     - link k, DEPTH from its partner
     - shadow k := depth
   * - refresh read
     - refresh walk
     - read local; report to the refresh unit
   * - query
     - register LEDGER_QUERY
     - read the whole entry into LEDGER_LO and LEDGER_HI

Depths saturate at 0 and 0xFFFF. A decrement or back-out of a local depth of 0 is
a design error that the reference model flags.

Bank pipeline
~~~~~~~~~~~~~

Each bank runs one operation a cycle. In cycle s the arbiter picks an operation
and presents the read address. In s+1 the entry is at the register file's output;
the new value is computed and registered. In s+2 it is written with a mask on the
field that changes (two fields for a reject back-out). An operation in s+1 whose
entry equals that of the operation one cycle ahead takes the entry from the
write-back register of that operation; one whose entry equals that of the operation
two cycles ahead takes it from the second write-back register, because the write
of that operation lands at the same edge as this read.

When an admission or token check follows another admission or token check on the
same entry, the second waits one cycle, so the sum and compare are never fed from
the write-back register of the cycle before. Other operations never wait.

The arbiter serves the admission first. The other sources (decrement, back-outs
from each token tracker, link operations from each link, refresh read, query) each
have a two-entry queue in front of the bank and are served in round-robin order. A
source whose queue is full is held back at its producer: the engine does not
issue a dequeue whose bank has no room for its decrement, a token tracker waits, a
link stops reading its receive FIFO, and the refresh walk waits.

Depth changes
~~~~~~~~~~~~~

Every change of a local depth (admit, decrement, back-out) is offered, as the
queue and the new local depth, to the coalescing windows of the three links in the
cycle after it is computed. The windows take one change a cycle, picked in
round-robin order among the banks. A change that is not taken is dropped and counts
as a window drop on every link.

Token tracker
-------------

Tracker k holds the cells of remote queues owned by link k's partner until that
die answers their tokens.

Token ids
~~~~~~~~~

128 token ids, each free or outstanding. The tracker keeps its offer in a
register: the lowest id that is free and is not the offer of the cycle before. A
take in cycle c writes the token word at the offer of cycle c, and the slice writes
the same id into the cell's PENDING word, so the id comes from a flop and two
admissions decided in consecutive cycles get different ids. Because two admissions
can be decided before the first one's take reaches the tracker, id_avail is high
only while two ids and two places in the token queue (16) are free. Both
admissions still get an id, so up to 128 tokens can be outstanding on a link, and
a request can be refused while one id is free. When an admission is decided for a
remote queue of link k, the tracker marks the id outstanding, writes the token
word ({cell P, next placeholder N, queue, metadata, epoch, prev}) and queues the
TOKEN for its link. TOKENs leave in admission order.

Results
~~~~~~~

A CONFIRM result from the link names a token id, accept or reject, and the epoch of
the token. A result whose epoch differs from the link's current epoch, or whose id
is not outstanding or already rejected and waiting for its unlink, is dropped and
counted as a protocol error. Otherwise the tracker reads the token word.

On accept it asks the slice of the cell for a confirm write {next, metadata,
VALID, tag}, all taken from the token word, and the id is then free. The write is
blind, because the token word's next pointer is kept current.

On reject it sends a back-out to the ledger and sets the id's unlink bit. No link
word is written, and the id stays outstanding until the cell's unlink ends.

Results of one link are handled one a cycle, in arrival order, except while an
unlink runs.

Unlinks
~~~~~~~

The tracker unlinks its rejected cells one at a time. It takes the ids with the unlink
bit in rotation, from the one after the id it started last, so that a rejected head
never waits behind a stream of lower ids. An unlink of cell Y starts when no result is
waiting, or when four results have gone ahead of it since the last unlink started (the
tracker then stops reading results until it starts). It also needs the read stage
empty, no confirm write waiting and no purge waiting for its walk or walking. The tracker
reads Y's token word and offers the unlink {Y, next X, prev W, queue Q} to the
issue logic, which sends it to Y's slice (see Issue). The slice runs it (see
Slice, Unlink) and reports up to two token fixes. The tracker writes them into the
token memory with the field's write mask, in cycles without a take, and Y's id is
then free. With its slice free an unlink takes about 10 cycles from start to free
id.

Results go first, so the receive path never waits behind more than one unlink. A
result that arrives after an unlink has started waits until it ends, at most about
12 cycles plus the wait for the slice (up to about 26 cycles with unlinks of all
three trackers at one slice). The receive FIFO absorbs that wait.

A rejected id stays outstanding until its unlink ends, and the slice takes at most one
unlink every 5 cycles. A burst of rejects therefore holds the link's ids for about 10
cycles a reject: 120 rejects of one queue hold up to about 1,200 cycles, and the
link's remote admissions are refused for want of an id while fewer than two are free.
That is the design's backpressure. Freeing the id at the reject would only move the
backlog into a list of rows that has no bound, because a slice that appends a cell
every second cycle cannot also unlink one in every 5.

No unlink starts while a confirm write waits. Otherwise the accept of the cell W in
front of Y could land after Y's unlink, still carrying next Y, and put Y back into
the list after it had returned to the pool. In the same way no result's token read
falls between an unlink's start and its fixes, so an accept always sees the next
pointer that the unlink has set.

All cells of a remote queue come through one tracker, so every unlink and fix of a
queue comes from one tracker, one at a time, and the token words stay current. A
token's next pointer changes only when the cell behind it is unlinked (W-fix) or
when a later append fills the placeholder it names, whose row becomes the new cell,
so next still names it. prev is kept by X-fixes. It can go stale only when the cell
in front is dequeued, and a dequeue cannot pass a PENDING cell, so the cell is then
the head, which the unlink checks first.

Purge
~~~~~

When the link goes down every outstanding token is rejected locally. The tracker
walks the 128 ids, one token read a cycle, from the cycle after an unlink under way has
written its fixes, so that no fix meets a read. Each outstanding id without its unlink bit gets a back-out
(without setting the owner's shadow) and its unlink bit. The unlinks then run as
above, and the purge ends when no unlink bit is left. While it runs the link stays
down and the tracker offers no token id. Then the epoch flips. No take reaches the
tracker while its link is down, so its fixes do not wait.

With the slices free, the walk takes 128 cycles and each unlink about 10 after it
(about 1,300 cycles for 128 unlinks), so a link with every id outstanding stays
down for about 1,400 core cycles (1.8 us at 800 MHz). Unlinks of several trackers at
one slice, and turns with new work there, make it longer: a transmit reset with 128
tokens on each link, all of slice 0, takes 384 unlinks of at least 5 cycles each
and about 7 when new work takes turns, so about 2,000 to 2,800 cycles after the walk.

A new die id moves remote queues from one link to another, so a queue could have
old cells in one tracker and new ones in another, and an unlink's fix would then go
to the wrong token memory. Every link goes down at the change, and no purge ends
until all three trackers hold no token and run no unlink.

Links
-----

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - DOWN
     - a side of one of the link's crossing FIFOs is in reset, or link_enable is
       0, or a purge is running; nothing is sent
   * - SYNC
     - every side is out of reset; INIT is sent every 32 core cycles
   * - UP
     - traffic

A link enters DOWN from SYNC or UP when a FIFO side goes into reset, when
link_enable falls, when the die id changes, or when an INIT with ack 0 arrives in
UP (the partner restarted). On entering DOWN the link flips its epoch, clears its
window, its result store and its credit counters, starts the purge of its token
tracker, and discards every message it reads from its receive FIFO until it leaves
DOWN. It leaves DOWN for SYNC when the purge is done, every side of both FIFOs is
out of reset and link_enable is 1.

Link start
~~~~~~~~~~

INIT and CREDIT messages are never written into the receive FIFO, so they cost no
credit and are sent whatever the credit count. The receive lane keeps the fields
of the last INIT in a holding register and flips a toggle, which the core side
synchronizes and then reads the held fields. INITs are at least 8 core cycles
apart (32 but for the one acknowledging INIT), more than the synchronizer needs.

In SYNC the link sends INIT every 32 core cycles. Its first INIT after entering SYNC
carries ack 0, and later ones carry ack = seen, where seen is set when an INIT of the
partner has arrived after that first INIT. An INIT whose die id is not the expected
partner's, ``(die_id + k + 1) mod 4``, is a protocol error and is otherwise ignored.
When an INIT with ack 1 arrives in SYNC, the link sends one INIT with ack 1 as its next
message, at least 8 core cycles after its last INIT so that the partner's toggle
synchronizer sees both, and enters UP eight core cycles later. In UP an INIT with ack 1
is ignored, and an INIT with ack 0 takes the link to DOWN.

This settles the start-up race between two dies that leave reset at different
times. An INIT that is lost because the partner's receive side is still in reset is
simply repeated. Only an unacknowledged INIT means a restart, and a die sends
unacknowledged INITs only before it has seen one of the partner's, so the INITs
still in flight when a die comes up never restart the partner.

Messages that the partner sent before its last restart can still be in the receive FIFO,
or on their way, when the link starts again. The receive lane keeps a phase bit that flips
at every INIT with ack 0 and writes it into every FIFO word, and the core side takes the
phase of the last INIT with ack 0 that it has seen. Because every restart begins with such
an INIT, a word of another phase was sent before the restart and is dropped without
counting a credit. Words of the current phase wait in the FIFO while the link is in SYNC,
since the partner can enter UP and send a few cycles before this side does.

The partner's epoch is taken from its INITs. A TOKEN with another epoch is a protocol error
and is dropped, and every CONFIRM carries the partner's epoch.

Credits
~~~~~~~

The receive FIFO holds 32 messages. Every message carries the sender's credit
count: the number of entries that its core side has read from its receive FIFO
since the link entered SYNC, mod 64. The count is 0 in every INIT, because nothing
is read in SYNC. The sender of a TOKEN, CONFIRM or DEPTH needs a credit: it may
send one while the number sent since it entered UP, less the partner's credit
count as received, is below the partner's grant (32).

The receive lane takes the credit count off each message before the FIFO. Because
a message lasts two lane cycles and the partner can free two entries in that time,
the received count can jump by more than one. The lane therefore keeps its own
count, which steps by one towards the received count in every rx_clk cycle (and is
set to the received count by an INIT, which carries 0), and sends only that count's
registered Gray code to core_clk through a two-flop synchronizer. Every value the
core side samples is then a count that was really reached, and never more than the
partner has freed.

The grant is taken from the partner's INIT. A CREDIT message is sent whenever the link
is UP, its transmit FIFO has room and nothing else is ready, so an idle lane carries a CREDIT every two cycles and every
lane runs at 500 M messages a second.

Receive FIFO depth. A credit returns after the receiver's core reads an entry,
writes its count into its next message (1 cycle), the message crosses its transmit
FIFO (up to 4 messages, 8 ns, ahead of it and a 3-cycle pointer synchronizer),
is serialized (2 ns), crosses the PHY and the wires (up to 4 ns, the PHY's figure
is taken as a budget), is captured and paired (3 ns), steps the count (up to 2 ns
behind), and crosses the Gray synchronizer (2 core cycles, 2.5 ns): about 23 ns
one way. The message that the credit allows then takes the same path the other way
(about 21 ns) and crosses the receive FIFO's synchronizer (2.5 ns) before it is
read: about 47 ns in all, or 24 messages at 2 ns each. 32 entries cover it with 8
to spare, so the credit loop never holds a lane below its full rate.

Transmit order
~~~~~~~~~~~~~~

In UP the core side builds one message whenever the transmit FIFO has room:

1. the refresh report pair, when a refresh slot is due (every eighth message
   after the last refresh report) and the pair is ready and may leave;
2. otherwise TOKEN and CONFIRM in turn when both are ready, else the one that is;
3. otherwise a DEPTH from the window, when it holds a report that may leave;
4. otherwise CREDIT.

A TOKEN carries up to two tokens and a CONFIRM up to six results. A DEPTH carries
two reports (the second is invalid when only one is ready).

A DEPTH report must never leave ahead of the TOKEN of a cell that its depth counts.
Each link counts the tokens admitted for it and the tokens it has sent, in 8 bits.
A report keeps the admitted count as it was when its depth was read (for a window
report, when the change was offered; for a refresh report, when the refresh read
its depth), and may leave only when the sent count has reached it. Since TOKENs
leave in admission order and at two a message, a report waits a few messages at
most.

Coalescing window
~~~~~~~~~~~~~~~~~

Each link has a window of ``COALESCE_QUEUES`` entries (8 in the delivered block,
allowed 8 to 32). A local depth change for a queue that is in the window replaces
that entry's depth and count. Otherwise it takes a free entry, or, when the
window is full, it is dropped and counted in LINK_ERRORS. Reports leave from the
window oldest first. A link that is not UP drops every change without counting.

Refresh
~~~~~~~

The refresh walk reads the local depth of queues 0 to 1,023 in turn, two at a
time, through the ledger's refresh source, and offers each pair to all three links
together with each link's admitted-token count as it was at the pair's second read.
A pair that was read before a link last came up, whether it was then on offer or still
read ahead, leaves that link without waiting for the count, because the purge takes
unsent tokens back from it. A link sends the pair in its refresh slot, one message in
eight, so each partner's shadows are rewritten within 512 x 8 messages x 2 ns = 8.2 us
of any change, whatever the load. While no link comes
up, every gap between two refresh reports on a lane is exactly 8 messages at any
core_clk period from 1.111 to 1.25 ns, and a walk takes 8,192 ns. A link that comes up
sends its first report as its 8th message, and the pair on offer waits for it. Each other
link can then send its next one or two reports late, by up to 8 messages in all, and that
walk takes up to 16 ns longer.

A slot lasts 16 ns, which is only 12.8 core cycles at 1.25 ns, so the walk must never be
the one that waits. It reads ahead: the ledger takes the second read of a pair as soon
as the first has been granted, and up to two read pairs wait behind the one on offer.
Uncontended, a pair is ready 7 cycles after its first read is taken, and a new pair can
be started every 4 cycles, so bank contention only uses up the read-ahead. The next
pair goes on offer two cycles after every link that is UP has sent the current one (one
cycle with no pair, so that each link sees the change), and a link can send it in the
cycle after that. Because of the read-ahead, a depth can be read up to three slots
(48 ns) before it leaves, which the allowance for reports in flight in the testbench's
bound covers (see Speed grades).

Owner side
~~~~~~~~~~

A TOKEN from the partner gives one token check each (the queue must be local: a
token for a queue that this die does not own is a protocol error and is answered
reject). Each link has a result store with one entry a token id, so taking a TOKEN
from the receive FIFO never waits for a transmit credit. The check's result is
written into its id's entry. The CONFIRM builder collects pending results in id
order from a rotating pointer, one a cycle and up to six a message, and sends the
partner's epoch. A result is stored only when the link is still in the UP period in
which its TOKEN arrived: the check carries the link's own epoch through the ledger, and
a result with another epoch is not stored. A link stays down for at least the purge's
128-cycle walk, far longer than a check takes, so an epoch two restarts old never meets a
result. A TOKEN for an id whose result is still pending
is a protocol error, and the new check replaces the old. A result that has already
been taken into the CONFIRM being built is no longer pending: it leaves with that
CONFIRM, and a TOKEN that reuses its id is checked as a new token, with no
protocol error counted.

A DEPTH from the partner gives one depth write a report.

Message handling order at the core side of the receive path is the FIFO's. A
message with a type that is not TOKEN, CONFIRM or DEPTH (INIT and CREDIT never
reach the FIFO) is a protocol error. The dispatch sends up to two ledger
operations a cycle to different banks and up to one result a cycle to the tracker.

Receive and transmit lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive lane captures rx data and valid in one row of 33 flops on rx_clk. A
beat with bit 31 set starts a message, and the next valid beat with bit 31 clear
completes it. A beat with bit 31 clear that follows no first beat, or a first beat
that follows a first beat, drops what was held. Beats dropped by this rule are not
counted in LINK_ERRORS. A message that finds the receive FIFO full is dropped; with
credits kept this never happens.

The transmit lane reads its transmit FIFO (4 messages) on tx_clk and sends the
two beats of each message in consecutive cycles from one row of 33 flops. Between
messages valid is low. The forwarded clock txK_fclk is tx_clk itself, so data
leaves edge-aligned with it and the partner captures with its own input delay.

Register ring node
------------------

The ring node takes each frame into a seven-byte buffer on ring_clk. When it
targets this die and is not done, the node hands the access to core_clk with a
request and acknowledge handshake (request toggled on ring_clk, synchronized to
core_clk, the address and data held steady until the acknowledge comes back), and
the core side carries it out and returns the read data with the acknowledge. The
node then sends the frame, changed as *Gypsum-QM interface* says. A frame for
another die is sent unchanged. The ledger query is answered later: LEDGER_QUERY
bit 31 tells when the entry has been read.

The node hands an access over at the first rising edge of ring_clk after the edge
that takes in the frame's last byte. The core side takes it at the third rising
edge of core_clk after that and carries it out at the fourth, where a write takes
effect and the response is registered. Core reset is in force from the fall of
core_rst_n up to and including the second rising edge of core_clk after the pin
rises, and what it does to an access depends on where that fourth edge falls.

.. list-table::
   :header-rows: 1

   * - core reset
     - ring access
   * - in force at the fourth edge
     - no effect; the frame returns with done 0 and its data unchanged
   * - ended before the fourth edge
     - carried out as usual
   * - asserted after the fourth edge
     - carried out; the frame returns with done 1, and the reset then clears what
       a write set

For example, a write whose last byte arrives as a short core reset starts is
handed over one ring_clk cycle later, after the reset has ended, so it returns
done 1 and takes effect after the reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 1.25 ns
     - everything but the lane edges and the ring node
   * - rx_clk0 to rx_clk2
     - 1.0 ns
     - capture row, beat pairing, credit stepping, INIT holding, receive FIFO
       write side
   * - tx_clk
     - 1.0 ns
     - transmit FIFO read sides, serializers and launch rows of all three lanes
   * - tx0_fclk to tx2_fclk
     - 1.0 ns
     - generated from tx_clk on the output ports
   * - ring_clk
     - 10 ns
     - ring node

All clocks are asynchronous to one another. Crossings are the Gray-coded FIFO
pointers (two-flop synchronizers), the FIFO storage (read only behind the
synchronized pointer), the credit counts (Gray code), the INIT toggle and its held
fields, the ring handshake and its held data, the die id into the ring node, and the
reset handshakes. The receive FIFO is the bounded-offset FIFO crossing of
"Self-Stabilizing Byzantine Fault-Tolerant Clock Distribution in Grids", Section 1.

The die id can change in both bits at once (a core reset returns die 3 to 0), and a
ring edge that samples the change may resolve the two bits apart. The ring node
therefore synchronizes each bit and takes a new id only when two ring cycles in a
row agree on it. A value with its bits resolved apart lasts one ring cycle, so the
node compares a frame's target only with an id that the core held. A new id reaches
the compare at the fourth or fifth ring edge after the core changes it.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every crossing between two asynchronous clocks keeps a bound of one period of the
faster clock (``set_max_delay -ignore_clock_latency``) and has no hold check, because
only synchronized or held values cross. The reset pins keep the same bound into
their synchronizers. No path inside one clock is false.

The one multicycle setting is on the transmit lanes, from tx_clk to each forwarded
clock txK_fclk, with 0 for setup and -1 for hold. It does not give a path more time.
The launch row and the forwarded clock port are driven by the same tx_clk edge, and
the partner captures that beat with the forwarded edge of that same cycle, so the
output delays of -50 and +50 ps must be compared against that edge and not, as the
default would do, against the next one. With it the setup and hold checks together
hold each data and valid pin within 50 ps of its forwarded clock at the pins, which is
the specification's limit.

Resets
------

Every reset input is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain. Flops use synchronous resets from the
synchronizer's output. The readies enq_ready, deq_ready and deq_free_ready are also
gated by the core synchronizer's output, so they fall as soon as core_rst_n falls
and not at the next edge, and no port takes a transfer at an edge at which the core
reset is asserted. A reset never reaches another running domain directly: the
other domain sees it only through a two-flop synchronizer of its own, so its
assertion is synchronous there too. Within its own domain, the synchronizer's output
asserts at once, which could fall inside the setup window of a flop that another domain
reads. The crossing FIFOs and the lanes therefore take each side's reset through one more
flop of that side, so their Gray pointers, handshake flops and launch flops change only
just after their own clock edge and are never left half cleared.

Each crossing FIFO is reset as one unit. When either side's own reset asserts,
that side stops and raises a request; the other side stops as soon as it sees the
request, clears its pointer and acknowledges; the first side then clears its own
pointer, and both resume only when both own resets are released and the handshake
has returned to idle. So neither pointer clears while the other side can still use
it, and the link stays DOWN until both sides of both FIFOs run again.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core_rst_n
     - all core state is reset: queues, pool, tokens, windows, registers (to their
       reset values), links DOWN. After release the ledger and head/tail tables are
       cleared by a sweep of 256 cycles; enq_ready, deq_ready and deq_free_ready
       stay low until it ends. Every crossing FIFO is reset as a unit, the ring node
       returns an access that falls in the reset with done 0 and no effect (see
       Register ring node)
   * - tx_rst_n
     - the three transmit lanes stop (valid low, forwarded clocks keep running) and
       the three transmit FIFOs are reset; all three links go DOWN and purge
   * - rx_rstK_n
     - receive lane K drops its beats and its FIFO is reset; link K goes DOWN and
       purges
   * - ring_rst_n
     - the ring node and its handshake are reset; a frame inside it is lost;
       registers keep their values

A lane reset acts on the edges of its own clock. It takes effect by the second
rising edge of rx_clkK or tx_clk after the pin falls, and does nothing while that
clock is stopped. A link whose partner's forwarded clock is lost is therefore taken
down by clearing its bit of link_enable in CTRL.

A partner that sees our link go down sees either nothing (our lane in reset) or
our unacknowledged INITs, and restarts its side of the link.

Modes
-----

``func`` has scan_en and test_mode low. ``shift`` has both high, every clock at
10 ns, and shifts the ten scan chains. Every flop but the two of each reset
synchronizer is a mux-D scan flop in one chain of its own clock domain. Clock gates
take test_mode on their test enable.

In ``shift`` every port is timed against its own domain's clock with half the
10 ns period outside the block, the transmit lanes included. Their data and valid
pins are timed against tx_clk and not against the forwarded clocks, because no
partner captures them in this mode. The tester sees the lanes' flops only through
the scan outputs, and the PHY ignores the lanes while the die is in test. The
functional 50 ps window to the forwarded clock would ask a same-edge hold that
matched paths cannot meet at 10 ns with a 0 ps budget, and it would check nothing
that the shift mode uses.

Unit interfaces
---------------

Signals between the units, as the top connects them. Cycle numbers count from
the issue cycle t of an enqueue. Every signal is driven from a flop unless marked
comb.

Engine and ledger
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - adm_next_valid, adm_next_queue[9:0]
     - engine, comb, cycle t-1
     - the enqueue that may issue in the next cycle; the ledger issues no token
       check on its entry in this cycle, so that the admission never follows a
       token check on the same entry
   * - adm_valid, adm_queue[9:0], adm_de
     - engine, comb, cycle t
     - an admission, presented with the ledger read
   * - adm_ok
     - engine, comb, cycle t+1
     - every condition but the depth one holds
   * - adm_admit
     - ledger, cycle t+2
     - the decision (registered at the end of t+1)
   * - dec_valid, dec_queue[9:0]
     - engine
     - a decrement after a VALID dequeue
   * - dec_room[7:0]
     - ledger
     - bank b's decrement queue can take two more; the engine issues a dequeue of
       a queue in bank b only while dec_room[b] is high
   * - sweep_done
     - engine, ledger
     - each tells when its own sweep has ended

Engine and token trackers
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - id_avail[k]
     - tracker k
     - two token ids are free, the token queue has two free places and no purge runs
   * - offer[k][6:0]
     - tracker k
     - the id that a take in this cycle gets; the engine writes it into the
       PENDING word
   * - fix_wait[k]
     - tracker k, comb (an OR of two flops)
     - a token fix waits for a cycle without a take; the engine holds link k's
       remote enqueues at issue
   * - take_valid[k], take_cell[12:0], take_next[12:0], take_prev[12:0],
       take_queue[9:0], take_meta[13:0]
     - engine, cycle t+2
     - a remote admission for link k
   * - ul_valid[k], ul_cell[12:0], ul_next[12:0], ul_prev[12:0], ul_queue[9:0]
     - tracker k
     - an unlink, held until ul_ready
   * - ul_ready[k]
     - engine, comb
     - the unlink issues to its slice in this cycle
   * - ul_done[k], fix_next_valid[k], fix_next_id[6:0], fix_next_value[12:0],
       fix_prev_valid[k], fix_prev_id[6:0], fix_prev_value[12:0]
     - slice, through the engine
     - the unlink's report, 5 cycles after its issue, with up to two fixes; one
       slice reports in a cycle
   * - purge_hold; settled[k]
     - top; tracker k
     - after a new die id no purge ends until every tracker has settled (no token
       and no unlink)
   * - cw_valid[k], cw_ptr[12:0], cw_word[31:0]
     - tracker k
     - a confirm write: the data bits of the link word (check bits are added by
       the slice)
   * - cw_ready[k]
     - engine, comb
     - the confirm write is taken in this cycle

Ledger and the others
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - bo_valid[k], bo_queue[9:0], bo_reject; bo_ready[k][7:0]
     - tracker k; ledger
     - a back-out; ready per bank
   * - op_valid[k][1:0], op_check, op_queue, op_depth[15:0], op_id[6:0],
       op_epoch; op_ready[k][7:0]
     - link k; ledger
     - up to two link operations a cycle (a token check or a depth write); ready
       per bank
   * - chk_valid[k], chk_id[6:0], chk_accept, chk_epoch
     - ledger
     - a token check result for link k's result store
   * - chg_valid, chg_queue[9:0], chg_depth[15:0]
     - ledger
     - the one local depth change of this cycle for the windows
   * - ref_valid, ref_queue[9:0]; ref_ready
     - refresh; ledger
     - a refresh read of one queue
   * - refd_valid, refd_queue[9:0], refd_depth[15:0]
     - ledger
     - its local depth
   * - qry_valid, qry_queue[9:0]; qry_done, qry_entry[63:0]
     - ring; ledger
     - the register query
   * - thresh[c][15:0], thresh_de[c][15:0]
     - ring
     - class thresholds

Links and the others
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - link_up[k], epoch[k]
     - link k
     - state UP; the link's current epoch
   * - purge_req[k]; purge_done[k]
     - link k; tracker k
     - purge on entering DOWN
   * - tok_valid[k], tok_id, tok_queue, tok_epoch; tok_pop[k]
     - tracker k; link k
     - the oldest unsent token; taken by the link
   * - admitted_count[k][7:0]
     - tracker k
     - tokens admitted for link k, counted in the cycle of take_valid
   * - res_valid[k], res_id, res_accept, res_epoch; res_ready[k]
     - link k; tracker k
     - one CONFIRM result
   * - pair_valid, pair_queue0, pair_depth0, pair_queue1, pair_depth1,
       pair_count[k][7:0]; pair_taken[k]
     - refresh; link k
     - the current refresh pair and each link's admitted count at its read
   * - die_id[1:0], link_enable[2:0]
     - ring
     - configuration
   * - proto_error[k], window_drop[k]
     - link k
     - one-cycle counting pulses for LINK_ERRORS
   * - chg_lost
     - ledger
     - a local depth change was not taken by the windows this cycle; counts as a
       window drop of every link

Engine and ring
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - inject_arm, inject_double, inject_bit[5:0], inject_slice[1:0]; inject_done
     - ring; engine
     - the INJECT register and the pulse that clears its arm bit
   * - ecc_corrected, ecc_uncorrected, seq_error
     - engine
     - one-cycle counting pulses
   * - ecc_find, ecc_find_refill, ecc_find_pointer[12:0]
     - engine
     - from release 1.2: a link word found bad in this cycle, whether the refill
       found it, and its cell pointer (comb, from the slices' flops)
   * - admit_bytes_valid, refuse_bytes_valid, bytes[15:0]
     - engine
     - byte counts to add, in the cycle of the answer

Floorplan
---------

The outline is an L: a bounding box with the die-to-die PHY in a notch at its
lower right, a quarter of the box. The PHY's lanes enter at the notch's inner
edges, so the link adapters sit along them.

Size. The 19 macros take 18,138 um2 (4 x 20.33 x 166.6 um for the link memories,
4 x 8.93 x 42.0 for the head/tail tables, 11 x 8.36 x 33.6 for the register
files). With the cell area of the first synthesis, A_cells, the L's core area is
(A_cells + 18,138) / 0.52, and the bounding box is four thirds of that with a
width of 1.5 times the height. At the planned 8,000 um2 of cells this gives an L
of 50,300 um2 and a box of about 317 by 211 um, with a notch of 158 by 106 um.
Utilization is counted as cells and macros over the L's core area by the
project's floorplan check, since the placer's own figure counts the box.

The outline was derived once, from the synthesis at the RTL freeze (11,321 um2 of
cells), and is fixed since: the L core of 56,652 um2 that this asks for gives,
rounded to the site grid, a core box of 6,233 sites by 831 rows (336.582 x
224.370 um) with a notch of 3,117 sites by 416 rows (168.318 x 112.320 um), an L
of 56,613 um2. With the 1.08 um margin around the core the die's
bounding box is 338.742 x 226.530 um, 76,735 um2, the limit of the die area. The
floorplan settings hold these numbers in sites and rows; the floorplan reports
the utilization that a netlist then gets over the L, and stops above 60%.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west, both arms
     - the four link-memory strips in a row, pins facing east, with channels of
       about 8 um for pin escape and hold buffers
   * - upper arm, east of the strips
     - head/tail tables facing their slice logic; the enqueue front end under the
       west pins above the strips; the dequeue front end under the north pins; the
       eight ledger banks in one row against the north edge, 10 um apart, their
       pins facing west, with the ledger's pipelines in the band below them
   * - along the notch's top edge
     - links 0 and 1: lane logic at the pins, core side and token memory behind
   * - along the notch's left edge
     - link 2
   * - south
     - ring node and scan ports

The PHY's lane order along the notch, from the east end of its top edge to the
inner corner and then down its left edge, is rx0, tx0, rx1, tx1, rx2, tx2, with
tx_clk at the inner corner. Each lane's clock pin sits in the middle of its 33
data and valid pins. Enqueue pins are on the west edge above the strips, dequeue
pins on the north edge, core_clk on the north edge above the notch's inner corner,
ring and scan pins on the south edge.

Each lane's 33 capture or launch flops are held in a placement region two rows
deep at its pins. The rest of each adapter is not fenced: it stays near its lane
row and its token memory by its connections. Fencing whole adapters was tried
first, and the routes overflowed along the fence edges, where the adapters'
registers piled up against the side nearest the ledger and the engine.

Signals route on M2 to M7. M1 is left to the cells' own pins, because signal
wire there jogs through pins, which walls in their neighbours and leaves V0 cuts
that M1 overhangs on every side (rule V0.M1.AUX.3, run 14). The power grid has M1
and M2 rails, M5 and M6 straps over cells and macros (M5 lands on the macros' M4
supply bars), M7 straps, and an M8 and M9 mesh. The block's supply pins are the M9
straps, and the chip feeds it there.

Spare cells
~~~~~~~~~~~

From release 1.3 the layout carries spare cells, so that a late fix can be made in
metal only. They are sized from release 1.2's change as if it had been one: 23 scan
flops on core_clk and 325 gates, 90 OA332, 44 INV, 30 OA331, 30 AO32, 26 OA211, 20
OA22, 14 AO221, 11 AO21, 10 AND3, 8 AND2, 6 NOR2, 5 OR2, 5 OA21, 4 NAND2, 3 each of
OR5, OAI22 and AO332, 2 each of XOR2, XNOR2, OR3, OA33, AND5 and AND4, and one
AOI21. Broken into simple cells, that is roughly 800 to 1,000 of them by the
review's estimate (*Design review*, R13), and the kit has no 2:1 mux, so a mix of
simple kinds alone would not have carried it. The mix therefore holds every kind that the change used, each at the
smallest size that the flow uses (the x1 or, where there is none, the x2 of the
RVT library), and scan flops (SDFHx1), inverters, buffers, NAND2, NOR2, AOI21,
OAI21, AOI22, OAI22, AO22 and XOR2 besides. In release 1.3's placement, 345 of the
change's 348 cells stand in the band north of the link strips, west of and below
the head/tail tables (x 75 to 200 um, y 175 to 225 um), beside the slices' pointer
registers and the ring's register block: a change of the pointer and register logic lands where the
engine's, the ledger's and the register block's registers are dense.

- Grid clusters stand on a diamond grid of pitch 25 um: rows 25 um apart, a
  cluster every 50 um along a row, every other row offset by 25 um, which puts
  every point within 25 um (Manhattan) of a grid point. Each holds the base mix of
  33 cells: two SDFHx1, two INVx1, BUFx2, and one each of NAND2, NOR2, AND2,
  AND3, AND4, AND5, OR2, OR3, OR5, XOR2, XNOR2, AOI21, OAI21, AOI22, OAI22, AO21,
  AO22, AO221, AO32, AO332, OA21, OA22, OA211, OA33, OA331 and OA332.
- Fill clusters, with the base mix, stand where registers are more than 27 um
  from every cluster once the grid is placed: beside the link strips, the tables,
  the ledger banks and the token memories, where grid points fall inside macros,
  and at the edge of the lanes' margin.
- Dense clusters stand at the grid points and the diamonds' centres that have at
  least 250 registers of the engine, the ledger and the ring's register block
  within 25 um. Each holds 46 cells: three SDFHx1, four INVx1, eleven OA332, five
  OA211, three each of OA331 and AO32, two each of OA22 and AO221, and one each of
  NOR2, AND2, AND3, AND4, AND5, OR2, OAI22, AO21, AO332 and OA21.
- Spare flops on rx_clk0 to rx_clk2, tx_clk and ring_clk stand among their own
  domain's flops: the first beside the domain's flop nearest its centroid, each
  next one at the domain's register farthest from those so far, until every
  register of the domain (the lane rows' outlines included) is within 27 um of
  one, up to eight a domain. A fix in a lane adapter's lane side or in the ring
  node then needs no new crossing.
- The reach, the farthest any register may be from a spare of each kind, is
  35 um (Manhattan, between cell centres), the 27 um that the clusters are placed
  to plus room for the placement's later moves. A spare flop counts only for the
  registers of its own clock domain. The spare report holds every register to it,
  and release 1.2's change, each cell at its own place in this layout (a cell that
  repair has since removed at the centre of its nets' pins), must find a spare of
  its own kind within it for every cell, one spare a cell: that is the spare
  plan's pass mark.
- Near the lanes: no spare stands within 10 um of a lane row. The rows hold each
  lane's capture or launch flops and port buffers on one short spine, with the
  lane's data-to-clock spread and transmit alignment set by their places; a spare
  there would take the rows' sites and stand on the spines' wire paths. The rows'
  registers are still held to the reach, from clusters and spare flops outside
  the margin.

Every spare is named spare_<cluster>_<kind>_<n> (clusters g, f and d with a number,
and <clock port>_<n> for the other domains' flops). A gate's inputs are tied low
through a TIELOx1 of its cluster, one for up to six spares (spare_<cluster>_tie<n>),
and its output is open. A flop's D is tied low, SE is on scan_en, SI and QN are in
its domain's chain, and CLK is on an ungated leaf of its clock's tree. The spares
are placed after the first placement, before the chains are stitched and before the
clock tree, held in place from then on, and their gates and tie cells are kept from
repair and resizing; the flops stay open to the tree and to hold repair on SI, and
the spare report checks that every spare keeps its master.

The spares enter at placement, not in the RTL. The synthesized netlist, which the
size check counts and equiv compares, has none; in the final netlist they are seen
in functional mode with scan_en held at 0, where the gates drive nothing and the
flops feed only the next flop's scan input, so the equivalence and RTL checks find
nothing to compare in them. Coverage and mutants read the RTL, which has none, so
no exclusion is needed. Instantiating them behind a wrapper in the RTL would have
put some 2,700 kit cells, unreachable by any test, under coverage's toggles and the
mutants, and could not follow the floorplan, which decides where the fill clusters
go.

Power grid
~~~~~~~~~~

The grid is sized from the current of the densest load, the 128x64 register file.
At the workload each one draws its 2.5 mW for IR plus about 4.4 mW of its own
view's power, 6.9 mW or 9.9 mA at 0.7 V, on 8.36 x 33.6 um. That is 35 mA per
1,000 um2, against 16 for a head/tail table, 3.5 for a link memory and about 0.7
for the standard cells (some 26 mW of the 153 mW over 56,000 um2). The whole block
draws about 220 mA on each rail.

The limit is 3% of 0.7 V, 21 mV, on each rail, and the grid is designed for 2.5%
(17.5 mV) from the M9 pins down to a register file's supply bars:

.. list-table::
   :header-rows: 1

   * - part
     - share (mV)
     - what sets it
   * - M8 under the M9 straps
     - 1
     - the ledger row's 80 mA over three M8 straps a rail, fed every 10.8 um
   * - M7 and its vias
     - 5
     - 10 mA on one M7 strap between M8 straps 10.8 um apart
   * - M6, M5 and their vias
     - 7
     - six M6 straps a rail over each register file, each crossing its three M5
       straps
   * - V4 and the supply bars
     - 2
     - 44 bars a rail, each fed by every M5 strap that crosses it
   * - margin
     - 2.5
     -

Every strap is a VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M5
     - 0.12
     - 10.8
     - everywhere, with via stacks to the rails
   * - M5
     - 0.12
     - 2.7
     - over each register file and head/tail table, from 1.5 um inside its
       edge, joined to its supply bars and to M6
   * - M6
     - 0.288
     - 5.4
     - everywhere
   * - M7
     - 0.544
     - 10.8
     - everywhere
   * - M8, M9
     - 1.6
     - 10.8
     - everywhere; M9 is the block's supply pins

M5 keeps the pitch of 10.8 um outside the small macros, because each M5 strap
brings a via stack down to the cell rails at every row. At 4.32 um these stacks
walled in 32 cell pins and left eight pins of a token memory with router
violations (run 16). A register file is 8.36 um wide, so at 10.8 um it is crossed
by a core strap of each rail only where it happens to lie, and one of them was not
(u_token1). The small macros therefore carry M5 straps of their own, and the
floorplan stops if any macro has no M5 strap of a rail across it. M6 is twice as
dense as before to spread the macros' current to M7, and M7 to M9 are twice as
dense to shorten the M7 runs between M8 straps.

At the earlier grid (M5 and M6 every 10.8 um, M7 to M9 every 21.6 um) sign-off
measured 7.17% on VDD and 5.72% on VSS (run 14), at token 1's register file and
ledger bank 4. With this grid it measured 1.94% and 1.96% (run 17), the worst at
the strong clock buffers beside the token memories. M7 carries about 5% of the
signal wiring, so the denser M7 costs little. The grid is judged at placement with
an estimate (make ir-estimate), which reads a sign-off power report for the
instances' power and feeds each rail at points along its M9 pins; it read 1.66% on
run 17's placement.

Clocking
--------

core_clk enters on the north edge and runs as a placed trunk to four branch
points: the link strips and slices, the ledger, links 0 and 1, and link 2 round the
notch's inner corner. The tree builder makes the leaves, with the SRAM clock pins
on the register tree, for at most 350 ps of insertion and 80 ps of skew at SS and
FF.

Each receive lane's clock pin drives one local spine along its row of 33 capture
flops, which sit at the pins, so the spread of data-to-flop less clock-to-flop
delay over the row stays within 60 ps. tx_clk enters at the inner corner and feeds
the three transmit launch rows, and each forwarded clock leaves on a path matched
to its lane's data so that data and clock are within 50 ps at the pins.

Every port switches through one BUFx4 at its pin. For a transmit lane the 50 ps
budget leaves a window from 40 ps before to 20 ps after txK_fclk at the pins, once
the 30 ps setup and 10 ps hold uncertainty are taken off, and on-chip variation
over the paths after the lane's spine takes some 15 ps from each side. The lane's
bits must therefore leave close together, with their middle 10 ps before the
clock, where setup and hold keep the same margin. This is done in two steps.

- The tree stage puts each lane's launch flops and their inverters in SLVT, gives
  the lane's early bits one to three delay cells in front of their port buffers,
  as many as bring the bits closest together, and adds delay cells in front of the
  forwarded clock's driver while the clock stays at least 6 ps ahead of the
  window's middle. The lane's data paths, and a buffer of its own for each launch
  flop's scan chain branch, are then kept from repair, so that hold repair cannot
  pad single bits.
- On the routed wires the ECO stage gives a delay cell to a bit that leaves more
  than 12 ps ahead of its lane's latest bit, slows the other early bits by moving
  their cells to slower threshold flavours, and then slows the forwarded clock's
  delay cells the same way until the middle of the data lies nearest 10 ps before
  the clock.

core_clk's taps and clock gate feeders are balanced in two steps too. The tree stage
puts delay cells in front of the early ones until each group's mean register arrival
lies within 10 ps of the latest, timed on global routes. Those routes price the long
branch nets well above the extracted wires, so after routing the taps at the ends of
the longest branch nets come out up to 35 ps early (the far tap of links 0 and 1 in
run 68). The ECO stage therefore times the groups again on its own extraction and gives
each one that is more than 10 ps early the delay cells that bring it nearest the
latest, before its repair round.

The port budgets count from the mean clock arrival of all of a domain's
registers. A scan chain's port registers are its first and last flops, so each
chain runs out over every other flop of its part of the die and back over the
rest, and ends beside the flop it began with. The tree stage clocks the two from
one leaf. In a lane domain the mean lies with the receive FIFO's gated words, a
clock gate and a subtree behind the ungated flops that end the chain, so the tree
stage puts delay cells in front of the two until they lie within 15 ps of the
mean.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - core_clk stage at SS with 5% OCV
     - 1,250 ps less 37.5 ps setup uncertainty; the list loop and the ledger's
       forwarding are the known long paths
   * - placed timing of the trial netlist
     - within 5% of the period (62 ps) at SS, with scan flops, clock gates, OCV
       and uncertainty in
   * - lane stage at SS
     - 1,000 ps less 30 ps; receive data is steady from 200 ps before to 200 ps
       after the lane clock at the pins, which is an input delay of 200 ps (min)
       and 800 ps (max)
   * - enqueue and dequeue ports
     - 625 ps outside on each side of the block, counted from the mean clock
       arrival at the registers; every output comes from a flop, and every input
       is registered except the enqueue queue number, which also feeds the
       ledger's lookahead (about 590 ps inside)
   * - ring ports
     - 40% of 10 ns outside
   * - SRAM timing
     - the kit's typical-only views, derated 10%; every figure that rests on them
       is an estimate
   * - Vt mix
     - SLVT at most 35% of instances
   * - IR drop
     - 3% of the supply on each rail, with 6 mW for each 2048x39, 2.5 for each
       128x64 and 2 for each 256x34 memory

Speed grades
------------

The block is built once, for core_clk at 1.111 ns (900 MHz), and that one layout is
signed off twice: at 800 MHz with the constraints above and at 900 MHz with
constraints/gypsum_qm_900_func.sdc. A part that misses the faster screen still ships
at 800 MHz. Every other clock, port rule and target stays as it is, and the 900 MHz
constraints follow from the same rules with the shorter period.

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz
     - 900 MHz
     - rule
   * - core_clk period
     - 1,250 ps
     - 1,111 ps
     - the grade
   * - core_clk setup uncertainty
     - 37.5 ps
     - 33.3 ps
     - 3% of the period
   * - enqueue, dequeue and core_clk scan ports
     - 625 ps
     - 555.5 ps
     - 50% of the period outside, from the mean clock arrival
   * - ring handshake bound
     - 1,250 ps
     - 1,111 ps
     - one core_clk period
   * - lane FIFO and reset bounds
     - 1,000 ps
     - 1,000 ps
     - one lane period, the faster clock of each crossing

The shift mode runs every clock at 10 ns in both grades and keeps its one set of
constraints. The 900 MHz grade adds no timing exception.

The testbench is given the core_clk period (``+period_ns``) and counts every time
bound of this specification from it. The refresh bound is the one that the lanes pace
and not core_clk: the window run judges the partners' shadows 8,192 ns after the last
local change, rounded up to whole core cycles, plus the rest of 8,692.5 ns for the last
report in flight. That is 6,554 + 400 cycles at 1.25 ns and 7,374 + 450 at 1.111 ns.
Every other bound in the bench is specified in core cycles, or is a time-out that a
shorter period only makes stricter.
