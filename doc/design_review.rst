Design review
=============

The plan was reviewed against the requirements alone before any design work, and
a second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix now in the specification, and the bench run,
model property or sign-off item that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Appending behind tail T rewrote T's whole word (no write mask, SEC-DED over
       all data bits), so an append took a read and two writes, 1.5 accesses a
       cycle on one single-port slice in the full-rate pattern.
     - serious
     - Tails are pre-allocated placeholders, so an append writes one link word.
       Remote cells are written PENDING at admission and VALID at the confirm,
       and a rejected cell is unlinked (S7). One pointer per non-empty queue is
       the cost.
     - bench ``workload`` (enq_per_kcycle, deq_per_kcycle with local and remote
       traffic), ``exhaust`` (many non-empty queues), ownership invariant of the
       link model
   * - R2
     - One ledger pipeline with the admission first served one operation a cycle
       against about 5.75 needed at full load, so decrements and link work
       starved and the lanes stopped.
     - serious
     - Eight banks, each with its own pipeline, forwarding registers and arbiter.
     - bench ``workload`` with all six lanes busy; ledger model (deadlock freedom)
   * - R3
     - Two tokens for a queue at threshold minus one, checked in consecutive
       cycles, both confirmed, or needed the sum and compare inside the one-cycle
       forwarding loop.
     - serious
     - An admission or token check that follows another on the same entry waits
       one cycle; the engine's lookahead keeps a token check off the entry of the
       next admission.
     - ledger model (threshold rule); bench ``reject`` (two tokens at threshold
       minus one in one message)
   * - R4
     - At full rate the windows stayed full and a refresh that used only spare
       slots never ran, so a dropped change left a wrong shadow for as long as the
       load lasted.
     - serious
     - The refresh owns one message in eight on each lane and one walk reads each
       depth once for all three links, so shadows converge within 8.2 us.
     - bench ``window`` (overflow and convergence under full load)
   * - R5
     - Credits came back only in messages that cost a credit, so after a ledger
       stall both ends could sit at zero credits for good.
     - serious
     - The credit count is taken off before the receive FIFO, and CREDIT messages
       cost nothing.
     - link model (deadlock freedom with a two-entry FIFO); bench ``stall``
   * - R6
     - The dequeue answer had no empty or error encoding, so an empty queue
       answered a live pointer and a cell could be handed out twice.
     - serious
     - The answer is pointer, metadata, empty and error; a queue with an
       uncorrectable word is kept in error.
     - bench ``empty`` (empty and PENDING queues), ``secded`` (single and double
       injection through the ring)
   * - R7
     - A pulse of tx_rst_n reset only the read side of the transmit FIFO, which
       then replayed stale slots; a receive reset alone moved a Gray pointer by
       several bits at once.
     - serious
     - Each crossing FIFO is reset as one unit by a handshake through both sides'
       synchronizers, the link stays down until all sides run, and bit 31 of each
       beat marks the first beat.
     - bench ``reset`` runs (each reset alone in mid-traffic, with a scoreboard
       that fails on a repeated or lost message); link model resets
   * - R8
     - A token check queued at the owner when the requester's receive side reset
       came back after the restart on a token id already reused.
     - serious
     - An epoch per link on every token and result; old-epoch results are
       dropped; an unacknowledged INIT in UP means a partner restart.
     - link model (owner's check queue as its own step); bench ``linkdown``
   * - R9
     - enq_ready depended on deq_queue in the same cycle, a path from the north
       input pins to the west output pins with 625 + 625 + 37.5 ps in a 1,250 ps
       period.
     - serious
     - Every ready comes from a flop, each request port has a two-entry buffer,
       and the slice rule applies at the buffer heads.
     - sign-off timing of the enq\_ and deq\_ ports in func at SS; bench
       ``workload`` rates
   * - R10
     - 300 by 200 um less the notch gave 54.8% and not 52%, and 6,500 um2 of
       cells left one NAND2 a non-flop instance.
     - minor
     - 8,000 um2 of cells, an L of about 50,300 um2, utilization counted over
       the L.
     - floorplan check at the first placement
   * - R11
     - COALESCE_QUEUES moves the count by only 5 to 9% over its range.
     - minor
     - 50,000 instances is an estimate; the first synthesis records the count
       and the planned size is corrected, never padded or cut.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A message slot lasts 1.6 core cycles, so the running credit count could
       step by two between messages; its Gray code then changed two bits at once
       and core_clk could sample a count never reached, a false credit.
     - serious
     - The receive lane steps its own count by one per rx_clk cycle towards the
       received count and sends only that count's registered Gray code.
     - assertion in qm_lane_rx (at most one Gray bit changes a cycle); bench
       ``workload`` and ``stall`` (receive FIFO never overflows)
   * - S2
     - INIT had no acknowledgement, so start-up either hung (one lost INIT) or
       restarted for ever (repeated INITs taken as restarts).
     - serious
     - INIT carries an ack bit; only an unacknowledged INIT in UP is a restart,
       and one acknowledged INIT is sent before traffic. Every restart begins with
       an unacknowledged INIT, which flips a phase bit that the receive lane
       writes into each FIFO word, so messages from before the partner's restart
       are dropped.
     - link model (start-up with one die long in reset, INIT ping-pong); bench
       ``linkdown`` (partner leaves reset late)
   * - S3
     - TOKENs filled both dies' receive FIFOs while each waited for a credit to
       send its CONFIRMs, so both links hung.
     - serious
     - The owner keeps a result store with one entry per token id, so reading a
       TOKEN never waits for a transmit credit.
     - link model (both dies flood tokens); bench ``stall``
   * - S4
     - rx_rst1_n falling just before a core_clk edge reached core flops with
       synchronous resets asynchronously, so part of a FIFO pointer cleared and an
       old CONFIRM was taken again.
     - serious
     - A reset enters another domain only through a two-flop synchronizer, and a
       FIFO pointer clears only after the other side has stopped. Within a domain,
       the FIFOs and lanes take the reset through one more flop of their own, so
       a Gray pointer or launch flop is never half cleared by an assertion that
       falls inside its setup window.
     - sign-off crossings (reset scheme); bench ``reset`` runs
   * - S5
     - A paused remote queue with a stale shadow collected rejected cells from
       every reject until the refresh, up to 3,280 in 8.2 us against 2,048 cells
       in a slice.
     - serious
     - A reject also sets the owner's shadow of that queue to 0xFFFF, so later
       requests for the queue are refused until the owner's next report. At most
       the tokens in flight at the first reject are then rejected.
     - bench ``reject`` (flood of requests to a queue whose owner rejects)
   * - S6
     - A dequeue could not write its head/tail word in the cycle after the read,
       so the full-rate pattern stalled, and an enqueue behind a dequeue that
       emptied the queue appended to a freed placeholder.
     - serious
     - Appends and dequeues write the table three cycles after the read, and the
       next operation on the same queue takes head, tail and empty from the
       pending write-back.
     - bench ``workload``; bench ``empty`` (enqueue behind the dequeue that empties
       the queue)

Review of the spare cells
-------------------------

The plan of release 1.3's spare cells was reviewed for failures at limits, errors
and mode changes, and against the budgets, once spare cells are in the layout. The
covering runs are named in the record of release 1.3 (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - Spare scan flops with scan input and scan enable tied sat in no chain. The
       floorplan check's scan coverage, which counts every flop outside the reset
       synchronizers, failed on the first placed build, and an ECO that took one
       would have had to stitch a chain again, changing its length, the shift run
       and the tester's patterns, with a new shift path to repair for hold.
     - serious
     - Spare flops are stitched into their own domain's chain when the layout is
       built (after the first placement, with the design's flops), scan enable on
       scan_en and only D tied, so shift timing and hold repair include them and an
       ECO that takes one changes only its D. No spare flop ends a chain.
     - the floorplan check's scan coverage (``make check-floorplan``, in CI); the
       scan shift run with the new chain lengths (``make scan-shift``); the spare
       report's check of each spare flop's D, SE and SI
   * - R13
     - A mix of simple kinds at 1 to 2% could not have carried release 1.2's change
       metal-only: its 325 gates, mostly OA332, OA331, AO32 and OA211, come to
       roughly 800 to 1,000 simple cells near the slices and the ring registers, and
       the kit has no 2:1 mux cell.
     - serious
     - The mix holds every kind that the change used, at its smallest size that the
       flow uses, and no mux; dense clusters near the engine, the ledger and the
       ring's register block hold more of the kinds that the change used most. The
       share follows from the sizing (specification, Spare cells), and "release
       1.2's change finds its own spare for every cell within the reach" is the
       spare plan's pass mark.
     - the spare report on the final DEF (``make spare-report``), and its bad case
       with the cluster nearest the slices removed (``make spare-cases``, in CI)
   * - R14
     - The ECO stage kept for the next ECO stopped on any flop that the
       resynthesized netlist lacks, which every spare flop inserted at placement
       is, and it places new cells in the rows, which a metal-only sign-off with
       base layers frozen rejects.
     - serious
     - The ECO stage's netlist patch skips cells by the spares' name prefix (with
       their tie cells), so an all-layer ECO still runs on the new database; mapping
       a change onto spares with a metal-only sign-off is the next release's job.
     - the ECO stage's run on release 1.3's database with no change, which finds
       nothing to patch and changes nothing (``make eco-patch`` and ``make
       eco-final``, run 53); the bad-input cases of its DEF join
       (``make eco-splice-cases``, in CI)
   * - R15
     - Spare flops only on core_clk left rx_clk0 to rx_clk2, tx_clk and ring_clk
       without any, so a fix in a lane adapter's lane side or in the ring node
       would need a new crossing, which the crossings check fails.
     - serious
     - Spare flops on each of those trees too, placed among their own domain's
       flops and at least 10 um from the lane rows, until every register of the
       domain is within reach of one, and stitched into their own domain's chain.
     - the clock report (each spare flop on an ungated leaf of its own clock's
       tree), the lane report (spread and transmit alignment within their limits),
       and the spare report per domain

Review of the FREE_LOST change
------------------------------

The plan of release 1.4 (FREE_LOST as a metal-only change on release 1.3's spare
cells) was reviewed for failures in ordinary operation, at limits, errors and mode
changes, and against the budgets of a change made with the base layers frozen. The
covering runs are named in the record of release 1.4 (``runs/eco_free_lost.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A drop was counted as the bad word's row and the rows behind it, but the
       refill's grant already took that row from free_count and it returns to the
       pool, so a one-row list with a bad word would have counted 1 and lost
       nothing.
     - serious
     - A drop is the rows behind the bad word, which is free_count in the
       refill-read cycle; the specification states that the bad row returns to the
       pool.
     - ``+test=secded`` on the patched RTL: a one-row list with a bad word (FREE_LOST
       stays 0 and the row is reused), lists dropped at the head and in the middle;
       the planted fault that counts one row too many fails it
   * - R17
     - free_count holds the lost rows only in the refill-read cycle; reading it
       there behind refill_bad loads the decoder on the list loop's path, and a copy
       of free_count costs 44 spare flops that the band near the slices does not
       hold.
     - serious
     - free_count holds through the refill-read cycle (no spill or refill can be
       granted then) and clears one cycle later, a spill then starting the list at
       one; the drop is read from free_count in that cycle behind a flop-derived
       verdict. The supply near the slices and the register block is counted before
       the logic is shaped.
     - RTL assertions in every run (no grant in the refill-read cycle, the list
       restarts at the spill); the supply count and mapping report
       (``make eco-spares``); not yet the timing of the changed paths, which misses
       (runs 56 and 57)
   * - R18
     - A 16-bit saturating FREE_LOST would spend spares on saturation that can
       never be reached, since lost rows come back only at core reset, which also
       clears the register.
     - moderate
     - FREE_LOST is [12:0], which holds 4 x 2,047 = 8,188, with no saturation; the
       specification gives the bound.
     - ``+test=secded``: a large drop in one slice and drops in two slices in one
       cycle; the planted fault that loses the second slice's drop fails it
   * - R19
     - New wires beside held ones add coupling, which moved port slacks by up to
       15.5 ps in release 1.2, and FREE_LOST's nets run in the same band as the
       slices' tree.
     - serious
     - Every port within its budget with each change listed; the new wires keep off
       the tracks beside the core_clk trunk; insertion, skew and FF hold measured
       after the route.
     - the metal-only route closes the tracks beside the trunk wires; on the ECO's
       layout the port-change report moved no data port by more than 8.7 ps and the
       clock report gives 331.0 ps of insertion and 43.7 ps of skew at SS (run 56)
   * - R20
     - Spare outputs left open had no pin access kept, so signals on M2 may run over
       them, and a chosen gate could make the router move a neighbour, against an
       exact goal of rerouted nets.
     - serious
     - The mapping reads the DEF's M2 wires over every candidate's output pin and
       passes over a candidate whose tracks are all taken, or names the neighbour;
       the route names any neighbour it had to move.
     - the mapping report (10 of 2,686 spares passed over, no neighbour named) and
       the route of run 56, which moved one held net beside a used spare's inputs

Rejected cells after a series of races
--------------------------------------

S5's fix bounds the rejected cells of one admission race, but not of a series of
them (S7). The fix is to unlink a rejected cell at its reject. Its first proposal
gave up the head/tail word's parity to hold the queue's last cell, and it was
reviewed in its turn. Rows F1 to F10 are that review's findings, each with the fix
that the design now in the specification took for it (*Gypsum-QM specification*,
Unlink, and Token tracker). The design keeps the parity and codes the empty and
error states as words whose head equals their tail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S7
     - Remote queue X of slice s kept a confirmed head that was never dequeued.
       In each of 18 rounds the owner reported depth 0 for X, 120 enqueues to X
       were admitted and all 120 tokens were rejected. Every rejected cell kept its
       pointer in X's list, so after about 2,000 rejects the slice had no pointer
       left and enqueues to an empty local queue of slice s were refused.
     - serious
     - Resolved by the unlink. The head/tail word keeps the queue's last cell
       beside its parity, the token word keeps the cell in front, and the
       tracker takes each rejected cell out of its list, one at a time a link,
       so its pointer returns to the pool when its unlink ends.
     - ``reject_release`` (end of the reject run), ``reject_reverse``,
       ``reject_alternate``, ``reject_head``, ``reject_dequeue``,
       ``reject_three_links``, ``reject_error_queue`` (reject run) and
       ``linkdown_mix`` (linkdown run)
   * - F1
     - A one-cell queue whose cell had an odd row, emptied by a reject or a
       dequeue, kept ``last`` in its word and decoded as a queue in error.
     - serious
     - One empty word (all zeros) and one error word (last 1, parity 1). Every
       write that empties a queue writes the empty word, and so does the sweep.
     - ``reject_head`` (a one-cell queue emptied by its reject)
   * - F2
     - A reject for a queue already in error ran the list rules on the error
       word, which could clear the error and put the queue back in service.
     - serious
     - An unlink that reads an error word or a parity error writes the error
       word back, returns the cell to the pool and reports no fixes.
     - ``reject_error_queue``
   * - F3
     - An accept of W, waiting for a spare link-memory cycle, landed after the
       unlink of Y behind it with next Y, so the freed Y rejoined the list.
     - serious
     - An unlink starts only when no confirm write is waiting, and no result's
       token read falls between an unlink's start and its fixes.
     - ``reject_alternate`` (accepts and rejects of neighbours in turn)
   * - F4
     - With one reject handled in about 8 cycles, a burst of 128 rejects held the
       receive FIFO for about 1,024 cycles, and the partner's depth and refresh
       reports waited behind it, so the 8.2 us refresh bound failed.
     - serious
     - Results are taken one a cycle. A reject sets the id's unlink bit, and
       unlinks run one at a time in the background, starting only when no result
       waits, so results wait behind one unlink at most.
     - ``reject_release`` and the refresh bound of the window run
   * - F5
     - Unlinks did not wait for pool room. With two trackers unlinking and a
       third confirming in one slice, the pool filled from 10 to 16 in about 50
       cycles and then lost a pointer.
     - serious
     - Unlinks wait while the pool holds 10 or more, like new dequeues. The 6
       places above were derived again with two returns for each unlink.
     - ``reject_three_links`` (three trackers unlinking in one slice)
   * - F6
     - A stale W read put a healthy queue in error, a bad X left X's prev at the
       freed Y, and X's verdict came after the table write.
     - serious
     - W's word is used only when Y is not the head, and X's only when, in
       addition, X is not the tail. A bad used word writes the error word, and
       the table is written at t+4, after both verdicts. Unused reads are not
       counted.
     - ``reject_head_reused_prev`` (the row in front of a rejected head reused by
       another queue); no case puts a bad word beside a rejected cell that is not
       the head
   * - F7
     - Two remote admissions for one link in consecutive cycles. A registered
       lowest free id gave both PENDING words the same id, and a combinational
       id was a new path across the floorplan.
     - serious
     - The tracker registers its offer: the lowest free id that is not the offer
       of the cycle before.
     - every run with remote admissions, and the assertion "take of an outstanding token id"
   * - F8
     - With a take in every cycle, a token fix never found a write cycle, and the
       tracker stopped until its ids ran out.
     - minor
     - While a fix waits, the issue logic holds enqueues to that link's remote
       queues, so a fix waits 3 cycles at most.
     - ``reject_alternate`` and ``reject_three_links`` (fixes beside takes)
   * - F9
     - An uncontended enqueue answered 9 cycles after it was taken when an unlink
       held its slice, and with three trackers on one slice a rejected cell took
       longer than the proposed 8 cycles to return.
     - minor
     - The admission bound's condition includes "no unlink holds the slice". The
       pool return is stated as one unlink at a time a link, about 10 cycles
       each, with no fixed bound beyond that.
     - the model's contention window, in the reject and linkdown runs
   * - F10
     - A transmit reset with 128 tokens a link, all in slice 0, held that slice
       for about 1,536 cycles of unlinks, and the in-order request buffers
       stopped every enqueue and dequeue.
     - minor
     - An unlink and a new operation waiting for one slice take turns.
     - ``reject_three_links``

The revised design was reviewed again by two readers, each on their own, who had no
part in it. Rows U1 to U9 merge their findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - U1
     - A rejected id stays outstanding until its unlink ends, and unlinks come one
       at a time, about 10 cycles each. In the S7 case a round of 120 rejects holds
       the link's ids for about 1,200 cycles, so a round that starts sooner has most
       of its enqueues refused for want of an id, and so do the link's other
       remote queues.
     - serious
     - None in the design. The slice can unlink one cell in 5 cycles at best while
       it appends one every second cycle, so a reject stream of that rate leaves a
       backlog whatever holds it. Holding the id bounds the backlog at 128 a link and
       turns it into refused admissions on that link, which the interface states.
       Freeing the id at the reject needs the backlog in a list of rows with no
       bound, or a fall-back to the SKIP walk, which is the defect itself.
     - ``reject_release`` paces its rounds by the ids' return
   * - U2
     - An enqueue or dequeue that looks uncontended at the ports meets an unlink of
       its slice, issued in its first cycle, and is answered in 10 cycles, not 5.
     - serious
     - The interface's condition for 5 cycles now names the rejected cells of the
       slice that wait for their unlink or are being unlinked, which the partner
       that rejected them can see. The model treats a slice as contended from such
       a reject until its unlink can have ended.
     - the model's contention window, in the reject and linkdown runs
   * - U3
     - A new die id moves a queue from one link to another. A link with few tokens
       came up while another was still unlinking, a new cell of the queue went into
       the other tracker, and its unlink wrote a fix into an unrelated token word.
     - serious
     - At a change of die id no purge ends until all three trackers hold no token
       and run no unlink.
     - ``die_id_move`` (linkdown run)
   * - U4
     - The next unlink's token read in the cycle of the last fix's write would
       read the old word.
     - serious
     - An unlink ends the cycle after its last fix is written, a purge walk starts
       only once an unlink under way has ended, and no unlink starts while a purge
       waits for its walk or walks. An assertion checks that no token read meets a
       fix write of the same id.
     - the assertion, in every run, and ``purge_during_unlink`` (linkdown run)
   * - U5
     - A token fix holds its link's enqueues for up to 3 cycles, so a remote
       enqueue that meets every other condition answers in 6 cycles.
     - minor
     - The interface's condition for 5 cycles names a waiting token fix of the
       link.
     - none yet
   * - U6
     - A rejected head with accepted cells behind it blocks its queue until its
       unlink, which lowest-id order and a stream of results could put off without
       bound.
     - minor
     - Rejected ids are served in rotation, and an unlink starts after at most four
       results have gone ahead of it.
     - ``rejected_head_stream`` (reject run)
   * - U7
     - A second result for an id that waits for its unlink was taken as valid.
     - minor
     - A result for an id with its unlink bit set is a protocol error and is
       dropped.
     - ``result_after_reject`` (reject run)
   * - U8
     - The error word has head 0, so a dequeue's find would report row 0.
     - minor
     - None needed. The find takes the bad head's pointer from the decoded
       write-back register, which keeps it, and not from the word.
     - ECC_ADDRESS checks of the ``secded`` run
   * - U9
     - The purge figure of about 1,300 cycles was short. A transmit reset with 128
       tokens a link, all of slice 0, takes 2,000 to 2,800 cycles after the walk.
     - minor
     - The specification gives the figure. No stated bound depends on it.
     - none
