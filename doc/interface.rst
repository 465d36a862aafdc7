Gypsum-QM interface
===================

Gypsum-QM is seen from outside through six interfaces: the enqueue port from the
buffer writer, the dequeue and free-return ports from the egress scheduler, three
receive and three transmit lanes to the partner dies, the register ring, and the
clock, reset and test pins. This document gives everything that can be observed at
those pins and in the registers. Where two requests can meet on one queue, cell,
token id or ledger entry it states the outcome, or states that the order is free.

All request ports are valid/ready ports on core_clk: a transfer happens at a rising
edge of core_clk where valid and ready are both high. Every ready comes straight
from a flop. Responses have no ready and are never held back. A port never
accepts a transfer while the logic behind it is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 800 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - enq_valid
     - in
     - 1
     - core_clk
     - enqueue request
   * - enq_desc
     - in
     - 48
     - core_clk
     - cell descriptor (see Descriptor)
   * - enq_ready
     - out
     - 1
     - core_clk
     - the enqueue buffer has room
   * - enq_resp_valid
     - out
     - 1
     - core_clk
     - one admission answer, in request order
   * - enq_resp_admit
     - out
     - 1
     - core_clk
     - 1 admitted, 0 refused
   * - enq_resp_ptr
     - out
     - 13
     - core_clk
     - cell pointer where the cell is to be written; 0 when refused
   * - deq_valid
     - in
     - 1
     - core_clk
     - dequeue request
   * - deq_queue
     - in
     - 10
     - core_clk
     - queue to dequeue from
   * - deq_ready
     - out
     - 1
     - core_clk
     - the dequeue buffer has room
   * - deq_resp_valid
     - out
     - 1
     - core_clk
     - one dequeue answer
   * - deq_resp_data
     - out
     - 29
     - core_clk
     - dequeue answer (see Dequeue)
   * - deq_free_valid
     - in
     - 1
     - core_clk
     - free return of a cell that the scheduler has read
   * - deq_free_ptr
     - in
     - 13
     - core_clk
     - pointer returned
   * - deq_free_ready
     - out
     - 1
     - core_clk
     - the free-return buffer has room
   * - rx_clk0..2
     - in
     - 1
     -
     - forwarded lane clock from partner k, 1.0 GHz
   * - rx_rst0_n..rx_rst2_n
     - in
     - 1
     - async
     - receive-side reset of lane k, active low
   * - rxK_valid
     - in
     - 1
     - rx_clkK
     - beat valid
   * - rxK_data
     - in
     - 32
     - rx_clkK
     - beat
   * - tx_clk
     - in
     - 1
     -
     - transmit clock from the PHY, 1.0 GHz
   * - tx_rst_n
     - in
     - 1
     - async
     - transmit-side reset of all three lanes, active low
   * - txK_fclk
     - out
     - 1
     -
     - forwarded clock of lane K (tx_clk)
   * - txK_valid
     - out
     - 1
     - txK_fclk
     - beat valid, launched on the rising edge
   * - txK_data
     - out
     - 32
     - txK_fclk
     - beat
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring node reset, active low
   * - ring_in_frame, ring_in_data
     - in
     - 1, 8
     - ring_clk
     - ring input: frame marks the first byte of a frame
   * - ring_out_frame, ring_out_data
     - out
     - 1, 8
     - ring_clk
     - ring output
   * - scan_en, test_mode
     - in
     - 1
     -
     - both low in the functional mode, both high in shift
   * - scan_in, scan_out
     - in, out
     - 10
     -
     - scan chains 0 to 4 on core_clk, 5 to 7 on rx_clk0 to rx_clk2, 8 on tx_clk, 9 on ring_clk

Numbering
---------

A queue number has ten bits. ``queue[9:8]`` is the die that owns the queue's
egress port, ``queue[7:3]`` the port on that die and ``queue[2:0]`` the class. The
queue's slice is ``queue[4:3]`` and its ledger bank ``queue[5:3]``, and its entry
in the bank is ``{queue[9:6], queue[2:0]}``. A cell pointer has 13 bits:
``ptr[1:0]`` is the slice and ``ptr[12:2]`` the row in that slice's link memory. A
queue takes its cells from its own slice only, so a pointer answered for queue Q
always has ``ptr[1:0] = Q[4:3]``.

A queue is local when ``queue[9:8]`` equals the die id (register CTRL) and remote
otherwise. Link k (0 to 2) connects to partner die ``(die_id + k + 1) mod 4``, so a
remote queue's cells are confirmed over link ``(queue[9:8] - die_id - 1) mod 4``.

Enqueue
-------

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 9:0
     - queue
     - the queue to append to
   * - 23:10
     - meta
     - cell metadata, stored in the link word and answered at dequeue
   * - 24
     - discard_eligible
     - admitted against the class's lower threshold THRESH_DE in place of THRESH
   * - 31:25
     - seq
     - request sequence number; each taken request must carry the previous one's
       plus one (mod 128), else SEQ_ERRORS counts one. The first request taken
       after core reset is not checked. The request is handled as usual either way
   * - 47:32
     - bytes
     - cell length in bytes, added to ADMIT_BYTES when admitted and to REFUSE_BYTES
       when refused

Admission
~~~~~~~~~

A request is admitted when all of the following hold, and refused otherwise:

* the queue's global depth plus one is at most the class's threshold: the global
  depth is the sum of the four 16-bit fields of the queue's ledger entry (the local
  depth and the three shadows), the threshold is ``THRESH[class]``, or
  ``THRESH_DE[class]`` for a discard-eligible cell;
* the queue is not in error;
* the slice has a free pointer for the append: two when the queue is empty, one
  otherwise;
* for a remote queue, the link to the owner is up and its token tracker has two
  free token ids and two free places in its token queue of 16.

A refused request changes nothing but REFUSE_BYTES and answers admit 0 with
pointer 0. Requests are answered in the order taken, exactly one answer each.

An admitted request answers admit 1 and the pointer of the cell, which is the
queue's old placeholder (the first of the two pointers for an empty queue). The
local depth of the queue rises by one in the same cycle as the decision, so the
next admission to that queue sees it.

The answer comes at most 5 core_clk cycles after the request is taken (the cycle
in which enq_valid and enq_ready are both high counts as cycle 0, the answer is
registered out by the end of cycle 4) whenever the enqueue buffer is empty when the
request arrives, no dequeue or other enqueue to the same slice was issued in the
cycle before, no rejected cell of the slice is waiting for its unlink or being
unlinked (see Local and remote cells), the slice's free pool holds at least four
pointers, and for a remote queue no token fix of its
link is waiting (a fix holds that link's enqueues for 3 cycles at most). Under load
an answer waits for its slice, without any bound beyond the order of taking. A slice
whose pool a burst of appends has drained holds its next request while it refills
the pool from its free list, so such a request waits and is not refused.

Local and remote cells
~~~~~~~~~~~~~~~~~~~~~~

A cell of a local queue is appended at once and can be dequeued from the next
cycle on. A cell of a remote queue is appended as PENDING, and a token goes to the
owner. A PENDING cell at the head makes the queue answer empty. When the owner
confirms, the cell becomes VALID. When the owner rejects, the local depth falls by
one, and the shadow of the owner for that queue is set to 0xFFFF, so that later
requests for that queue are refused until the owner's next depth report (at most
one refresh period, see Links).

A rejected cell is then unlinked: it leaves its list, the cells around it keep
their order, and its pointer returns to the slice's free pool when its unlink ends.
Until then it stays PENDING where it is, so a dequeue that reaches it answers
empty. A rejected cell is never answered, and a second result for its token counts
as a protocol error of its link (LINK_ERRORS) and changes nothing. Each link unlinks one cell at a time, in
about 10 cycles plus the wait for the slice, so a burst of rejects on one link
returns its pointers one after another, and the unlink of a reject ends after
those queued ahead of it on its link. An unlink holds its slice for 5 cycles,
during which no enqueue or dequeue issues there, and unlinks and new requests take
turns when both wait for a slice. The rejected cell's token id stays taken until
its unlink ends, so a burst of rejects on one link holds that link's ids for about
10 cycles a reject, and its remote enqueues are refused for want of an id meanwhile
(see Admission). A link that goes down unlinks all its outstanding
cells in the same way, without setting the shadows, and stays down until the last
one is done. After a change of die id no link comes up until every link's cells
are unlinked.

An unlink reads the link words of the cells in front of and behind the rejected
one. It uses the word in front when the rejected cell is not the head, and the word
behind when, in addition, the cell behind is not the placeholder. A used word is
checked and counted as a dequeue's head word is (see Dequeue), and a VALID word in
front that does not point at the rejected cell is bad too. A bad used word puts
the queue in error, and its cell is a find for ECC_ADDRESS. A word that is read
and not used is not counted. A rejected cell of a queue that is already in error
returns its pointer to the pool and changes nothing else.

Dequeue
-------

deq_queue names a queue. Each dequeue taken is answered exactly once, in the
order taken.

.. list-table::
   :header-rows: 1

   * - deq_resp_data bits
     - field
   * - 12:0
     - cell pointer
   * - 26:13
     - cell metadata as enqueued
   * - 27
     - empty: the queue has no cell, or its head cell is PENDING; pointer and
       metadata are 0
   * - 28
     - error: the queue is in error; pointer and metadata are 0

A VALID head cell is answered with its pointer and metadata, leaves the queue, and
the queue's local depth falls by one. The cell stays owned by the scheduler until
it is returned on deq_free. When the answered cell was the last one, the queue's
placeholder returns to the free pool and the queue becomes empty.

A bad head link word (a double-bit error, a queue tag that does not match the
queue, or the state FREE or 3) puts the queue in error and increments
ECC_UNCORRECTED. The answer is error, now and for every later dequeue of that
queue, and later enqueues to it are refused. Only core reset takes a queue out of
error. A single-bit error is corrected and increments ECC_CORRECTED. Both counters
count every link word that a dequeue, a free-list refill or an unlink uses, so a
PENDING head with a single-bit error counts once at each dequeue that reads it. A
head/tail parity error is handled like a double-bit error of that queue.

A dequeue is answered 5 cycles after the request is taken when the dequeue buffer
is empty and the slice is free, that is, nothing was issued to it in the cycle
before and no rejected cell of the slice is waiting for its unlink or being
unlinked. The latency does not depend on the queue's cells.
Under load a dequeue waits for its slice, and answers stay in the order taken.

Free return
~~~~~~~~~~~

A pointer on deq_free_ptr returns to its slice's free pool. Returning a pointer
that the scheduler does not own is a usage error that the block does not detect.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* An enqueue and a dequeue of the same queue taken in the same cycle are handled
  enqueue first when the queue is empty or its slice is idle, and otherwise in the
  order the issue logic chooses; the dequeue sees the new cell only if the enqueue
  was issued first. The order between them is free; both are answered.
* Two dequeues of the same queue are handled in order, one every two cycles.
* A dequeue and the unlink of a rejected cell of the same queue are handled in
  either order. A dequeue handled first may answer a VALID cell in front of the
  rejected one, and answers empty when the rejected cell is the head. A dequeue
  handled after the unlink sees the list without the cell.
* An enqueue of a remote queue and the owner's results for earlier cells of that
  queue are independent. Results may come in any order, in one CONFIRM or in
  several, and mix accepts and rejects. Each accepted cell is dequeued once, in
  queue order.
* An enqueue and a free return to the same slice meet in the pool when the pool has
  no pointer left. The returned pointer reaches the pool a cycle after it is taken,
  and the enqueue may be issued before or after that, so it is either admitted with a
  pointer (possibly the returned one) or refused. The order is free.

Registers
---------

Registers are 32 bits wide and addressed by a 16-bit word address. They are
reached over the ring. Writes to read-only registers and accesses to unused
addresses are ignored (reads return 0). Bits that a register's row does not name
read 0 and ignore writes (CTRL [31:5], INJECT [31:10], LEDGER_QUERY [30:10]).
Counters saturate at their maximum and are cleared by a write of any value. When a
write clears ECC_CORRECTED, ECC_UNCORRECTED, SEQ_ERRORS, ADMIT_BYTES, REFUSE_BYTES
or LINK_ERRORS in the cycle of an increment, the clear acts first and the increment
is counted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - CTRL
     - RW
     - 0x0000001C
     - [1:0] die_id, [4:2] link_enable (one bit a link). Changing die_id takes
       every link down and up again
   * - 0x0001
     - STATUS
     - RO
     -
     - [2:0] link up, [3] sweep done
   * - 0x0002
     - ECC_CORRECTED
     - RO, W clears
     - 0
     - single-bit errors corrected at dequeue (16 bits)
   * - 0x0003
     - ECC_UNCORRECTED
     - RO, W clears
     - 0
     - words found uncorrectable or with a wrong tag (16 bits)
   * - 0x0004
     - SEQ_ERRORS
     - RO, W clears
     - 0
     - enqueue sequence gaps (16 bits)
   * - 0x0005
     - ADMIT_BYTES
     - RO, W clears
     - 0
     - bytes admitted (32 bits, saturating)
   * - 0x0006
     - REFUSE_BYTES
     - RO, W clears
     - 0
     - bytes refused (32 bits, saturating)
   * - 0x0007
     - ECC_ADDRESS
     - RO, W clears
     - 0
     - from release 1.2: [12:0] cell pointer of the first link word found
       uncorrectable or with a wrong tag, [13] found by a free-list refill (1) or
       by a dequeue or an unlink (0), [31] valid; other bits 0. Before release
       1.2, unused
   * - 0x0008 + k
     - LINK_ERRORS k
     - RO, W clears
     - 0
     - [15:0] protocol errors on link k, [31:16] window drops on link k
   * - 0x000B
     - FREE_LOST
     - RO, W clears
     - 0
     - from release 1.4: [12:0] cells that bad refill words have dropped from the
       free lists since the last clear; other bits 0. Before release 1.4, unused
   * - 0x0010 + c
     - THRESH c
     - RW
     - 0x1000_2000
     - [15:0] THRESH (class c), [31:16] THRESH_DE (class c)
   * - 0x0020
     - INJECT
     - RW
     - 0
     - [0] arm, [1] double, [7:2] bit (0 to 38), [9:8] slice. While armed, the next
       link-word write in that slice has its bit inverted (and bit+1 mod 39 too when
       double), then arm clears
   * - 0x0021
     - LEDGER_QUERY
     - RW
     - 0
     - write [9:0] a queue; the ledger entry is then read into LEDGER_LO/HI and
       [31] becomes 1
   * - 0x0022
     - LEDGER_LO
     - RO
     - 0
     - [15:0] local depth, [31:16] shadow of link 0's partner
   * - 0x0023
     - LEDGER_HI
     - RO
     - 0
     - [15:0] shadow of link 1's partner, [31:16] shadow of link 2's partner

First uncorrectable word
~~~~~~~~~~~~~~~~~~~~~~~~

ECC_ADDRESS (from release 1.2) keeps the cell of the first link word that
ECC_UNCORRECTED counted since the register was last cleared, so that software can
fence the cell off. A find is a bad link word read by a dequeue or used by an
unlink (see Dequeue, and Local and remote cells), or a link word read by a
free-list refill with a double-bit error or a state other than FREE. The pointer is
the cell's own ({row, slice}): the dequeued head, the unlink's cell in front or
behind, or the free-list row that the refill read. A head/tail parity error counts
in ECC_UNCORRECTED but is not a link word, and ECC_ADDRESS ignores it.

The first find sets [31] and the register then holds until it is cleared. A write
of any value clears it, and core reset clears it. The other resets leave it alone.

.. list-table::
   :header-rows: 1

   * - finds that meet
     - outcome
   * - finds in several slices in the same cycle
     - the lowest slice number is kept
   * - a dequeue's or an unlink's find and a refill's find in one slice in the
       same cycle
     - the dequeue's or the unlink's is kept ([13] = 0)
   * - a find and a clear in the same cycle
     - the clear acts first, so the find is kept and the register is valid
   * - a find while the register is valid
     - ignored; ECC_UNCORRECTED still counts it

ECC_ADDRESS takes a find one cycle before ECC_UNCORRECTED counts it, so a read
that shows the count also shows the register valid, unless a clear came between.

Cells lost by bad refill words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FREE_LOST (from release 1.4) counts the cells that the free lists have lost since
the register was last cleared, so that software can judge when the die needs a core
reset. A free-list refill that reads a bad word (a double-bit error or a state other
than FREE) drops the rows behind that word in its slice's free list, and those cells
stay lost until core reset. The bad word's own row goes back to the pool, so a
one-row free list whose word is bad loses nothing. The count of a drop is the number
of rows behind the bad word, at most 2,047 in a slice, and since lost rows come back
only at core reset, which also clears the register, the count never passes 4 x 2,047
= 8,188. It does not saturate.

A write of any value clears the register, and core reset clears it. The ring reset
and the lane resets leave it alone. A drop is in the register 4 core cycles after the
cycle of its refill read, one cycle after ECC_UNCORRECTED counts it. The ring node takes
one access at a time and answers it through the ring_clk handshake before it takes the
next, so a read of FREE_LOST made after a read of ECC_UNCORRECTED that shows the find
reaches the register block many core cycles later and includes its cells, unless a clear
came between. A write's clear reaches the register one core cycle after the write's
access.

.. list-table::
   :header-rows: 1

   * - events that meet
     - outcome
   * - drops in several slices in the same cycle
     - all count
   * - a drop and a clear that reach the register in the same cycle (the drop 4 cycles
       after its refill read, the clear 1 cycle after its write)
     - the clear acts first, so the drop is counted
   * - a spill into the slice in the cycle after its drop
     - the spilled row starts the new free list, which a later refill takes

Register ring
~~~~~~~~~~~~~

The ring passes frames of seven bytes from node to node on ring_clk.
ring_in_frame is high with the first byte. A node copies every frame to its output,
whole and in order, after taking it in, so a frame leaves at least eight ring_clk
cycles after it entered.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - [7] read (1) or write (0), [6:5] target die, [4] done, [3:0] 0
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, most significant byte first

A node whose die id equals the target and whose done bit is 0 carries out the
access, sets done, and for a read puts the register's value in the data bytes. It
forwards every other frame unchanged. The ring master sends a new frame only after
the last one has come back, so one frame at most is in a node.

Lanes
-----

Each lane carries 32-bit beats with valid, on the rising edge of its clock (the
forwarded clock from the partner for receive, tx_clk for transmit). A message is
two beats, sent back to back. Bit 31 of the first beat is 1 and bit 31 of the
second is 0. The 62 other bits form the message word M[61:0] = {beat0[30:0],
beat1[30:0]}.

The transmit lanes fall silent within 7 tx_clk cycles after core_rst_n falls, and
from the second rising edge of tx_clk after tx_rst_n falls. Either reset can cut
the message in flight after its first beat, which the partner drops at its next
first beat.

.. list-table::
   :header-rows: 1

   * - M bits
     - field
   * - 61:59
     - type: 1 INIT, 2 TOKEN, 3 CONFIRM, 4 DEPTH, 5 CREDIT; others are protocol
       errors
   * - 58:53
     - credit count: number of receive-FIFO entries the sender has freed since its
       link went up, mod 64
   * - 52:0
     - body

.. list-table::
   :header-rows: 1

   * - type
     - body
   * - INIT
     - [52:51] sender's die id, [50] sender's epoch, [49] ack: the sender has
       received an INIT since its link went down, [48:43] credit grant (32)
   * - TOKEN
     - [52] epoch; token 0: [51] valid, [50:44] token id, [43:34] queue; token 1:
       [33] valid, [32:26] token id, [25:16] queue; [15:0] 0
   * - CONFIRM
     - [52] epoch, [51:49] count (1 to 6); result i (i = 0 to 5) at [48-8i:41-8i]:
       [7:1] token id, [0] accept
   * - DEPTH
     - [52] report 1 valid; report 0: [51:42] queue, [41:26] depth; report 1:
       [25:16] queue, [15:0] depth
   * - CREDIT
     - 0
