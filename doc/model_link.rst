Link model
==========

``model/link.m`` is a Murphi model of one link between a requester die and the
die that owns its queue. The requester holds one remote queue with two cells and
its placeholder, two token ids, the token queue, the outstanding tokens with
their epoch, and a refresh report that keeps its admitted count. The owner holds
its shadow of the queue, a one-entry ledger queue for token checks and depth
writes as a separate step, and a result store with one entry a token id. Each
die has its link state (DOWN, SYNC, UP), seen flag, epoch, credit counts and a
two-entry receive FIFO, and each direction has a lane.

The rules follow *Gypsum-QM specification*, section Links. In SYNC a link sends
INIT with ack = seen, an INIT with ack 1 in SYNC makes it send one INIT with ack 1
and enter UP, and an INIT with ack 0 in UP takes it DOWN. Every message carries
the sender's running count of entries read, INIT and CREDIT never enter the
receive FIFO, tokens and results carry the epoch and a result of an old epoch is
dropped. Receive, transmit and core resets of the requester and core resets of
the owner are asserted one at a time at any point.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - cells of the queue
     - 2 and the placeholder
     - 8,192 per die
   * - token ids
     - 2
     - 128
   * - receive FIFO and credit grant
     - 2
     - 32
   * - credit count modulus
     - 4
     - 64
   * - lane
     - 1 message, plus the acknowledging INIT
     - 4 in the transmit FIFO and the wire
   * - threshold and saturated depth
     - 2 and 3
     - THRESH and 0xFFFF
   * - admissions in a run
     - 2
     - unbounded
   * - mid-traffic resets in a run
     - 2
     - unbounded

What it checks
--------------

* Ownership. Every pointer is in exactly one of pool, placeholder and list, the
  placeholder exists exactly while the queue holds cells, every PENDING cell has
  exactly one outstanding token, and queued tokens are in the token queue.
* Depth accounting. The local depth equals the PENDING and VALID cells, and a
  refresh report never counts more live cells than its depth.
* Order. A DEPTH never leaves ahead of the TOKEN of a cell that it counts, and a
  CONFIRM of the current epoch always names an outstanding token and its own cell.
* Credits. The receive FIFO never overflows, and every INIT carries a count of 0.
* Unexpected messages. A message type that a die does not expect is an error.
* Deadlock. Once resets stop, both links can always reach UP with every token
  answered, empty FIFOs, only CREDITs on the lanes, the owner's shadow equal to
  the requester's local depth and the requester's shadow back at 0.

What it leaves out
------------------

A run is cut down to two admissions and two mid-traffic resets, after the reset
release at start-up. With unbounded traffic and resets the checker had explored
more than 24 million states after five minutes on four threads and was still
growing. Two resets are enough for an epoch to come back to its first value.

The owner's receive and transmit resets are not asserted alone (its core reset
covers the link going down on that side). The CONFIRM builder sends one result a
message in any order, so its id order and six-result packing are not checked. The
refresh walk, the coalescing window and the owner's own cells of the queue are
left out, and every requester report is a refresh report read at any time in UP.

What had to be decided
----------------------

The spec as written lets a link in SYNC keep what arrives in its receive FIFO,
since only DOWN discards. A message from before the partner's restart then
survives into the next UP period. The shortest trace (227,367 states, with
``DISCARD_IN_SYNC`` false) is:

1. Both links reach SYNC and the owner sends INIT with ack 1.
2. The owner's core is reset while that INIT is on the lane. It leaves DOWN and
   sends INIT with ack 0.
3. The requester takes the old INIT with ack 1, answers and enters UP, admits a
   cell and sends its TOKEN and a DEPTH. The owner, in SYNC, keeps both in its
   FIFO.
4. The requester takes the owner's INIT with ack 0, goes DOWN, purges and flips
   its epoch, and both links come up again.
5. The requester's next TOKEN finds the owner's FIFO still holding the two old
   messages, and the FIFO overflows. In other traces the old TOKEN is checked,
   adds to the owner's shadow, and its CONFIRM matches the requester's epoch after
   a second flip.

The model therefore discards at the receive side in SYNC until an INIT with ack 1
arrives, without counting, and passes with that rule. The specification settles
the same trace with the receive phase (section Link start): every restart begins
with an INIT with ack 0, which flips the phase that the receive lane writes into
each FIFO word, and words of an older phase are dropped without counting. In the
trace above the requester's restart in step 4 begins with such an INIT, so the two
old messages are dropped at the owner before any message of the new UP period
arrives. The model does not hold the phase bit itself, so it checks the simpler
rule and not the one in the RTL; this is a gap between the two.

Three modelling choices keep the traces to what the timing allows:

* A link leaves DOWN only when nothing sent to it before it went down is still on
  the lane, and no INIT is in flight either way. The purge takes far longer than a
  lane round trip.
* The acknowledging INIT is sent in the same step as the INIT with ack 1 is taken,
  into a lane slot of its own. An INIT with ack 0 cannot arrive within the eight
  cycles before UP, because INITs are at least 32 cycles apart.
* While both links are UP and no INIT is on a lane, the credit counts of each
  direction are shifted so that the reader's count is 0. Only differences matter
  there, so this changes no behaviour, and states that differ only in the offset
  are merged.

Last run
--------

``make model`` from the repository root, in a clean build folder on four threads:
1,098,900 states and 5,577,496 rules in 35 seconds, no error.

Cases for the testbench
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - old INIT after an owner restart
     - the owner's core reset while its INIT with ack 1 is on the lane, then
       TOKENs from the requester while the owner is in SYNC
     - the owner drops them without counting, both links come up once more, no
       FIFO overflow and no protocol error after UP
   * - old CONFIRM after two restarts
     - a TOKEN outstanding, two link resets before its CONFIRM returns
     - the CONFIRM is dropped, the purge has unlinked the cell, and the depth is
       backed out once
