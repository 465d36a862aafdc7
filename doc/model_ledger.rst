Ledger model
============

``model/ledger.m`` is a Murphi model of one ledger bank, cycle by cycle. It holds
two entries, each with a local depth and one shadow, depths that saturate at 2,
one class with a threshold of 1, and the register file with its
read-old-on-same-edge-write behaviour. Around it sit the bank pipeline (read in
s, compute in s+1, masked write in s+2), the two write-back registers, one-entry
source queues for decrements, back-outs and link operations, the admission ahead
of every source, round-robin order among the sources, and the adm_next lookahead.
A one-entry queue that may be refilled in the cycle its head issues gives the
bank the same issue sequences as the RTL's two-entry queue with a registered
ready. Every cycle the engine may issue the admission it announced (with adm_ok
high or low) and announce the next one, and at most one request reaches a queue.

``make model`` generates, compiles and runs it. The last run, from a clean build
folder on four threads, explored 861,932 states in 107 seconds with no error.

What it checks
--------------

* Depth accounting. Every computed word equals the word of an atomic, in-order
  ledger that applies the same operations in issue order, and an idle pipeline
  leaves the register file equal to that ledger.
* The threshold rule. Every admission and token check decision equals the atomic
  ledger's. Two token checks for one queue at threshold minus one, one cycle
  apart, therefore never both accept.
* Order. Operations are applied in issue order, and a refresh read never returns
  a stale local depth.
* Progress. A watched request is served within 6 free cycles, that is cycles
  without an admission and without a token check held at its turn.
* The hazards the bank must never meet: a conditional operation right behind
  another on its entry, and an admission right behind a token check on its entry.

What it leaves out
------------------

The refresh source is off by default (``WITH_REFRESH``), since it doubles the
state space and only adds a fourth competitor to the round robin. There is one
link, one class and no query, sweep, depth change offer or check result port.
Cycles in which a token check is held by the same-entry rule are not counted as
waiting, so a queue that is admitted every second cycle can hold its token checks
back for as long as the admissions go on. ``COUNT_ENTRY_WAITS`` shows that trace.

What it found and what was decided
----------------------------------

A conditional operation adds its increment in s+2, from its registered decision,
so the compare in s+1 never feeds the write-back register in the same cycle. The
sum of a following non-conditional operation takes the written word, increment
included.

Taking a held token check out of the round robin starves it: the hold can fall on
its turn every time, and the pointer moves past it. Serving a held check ahead of
its turn afterwards starves the other sources instead, because each new check is
held once and then overtakes a waiting back-out. We settled on a held check that
keeps its turn while the bank idles for that cycle. It overtakes nobody and loses
nothing, and the bank loses one cycle only on a same-entry conflict. This also
suits the RTL, because adm_next arrives too late to feed the arbiter and can only
cancel a grant.

Cases for the testbench
-----------------------

The cases are stated at the ports of qm_ledger, for queues of one bank.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - consecutive checks
     - THRESH 3, local depth 2 for queue 5; a token check for queue 5 from link 0
       and one from link 1 in the next cycle
     - exactly one chk_accept, and the entry shows one more on that link's shadow
   * - held check keeps its turn
     - admissions to queue 5 every second cycle with adm_next announcing it; link 0
       sends token checks for queue 5 each time op_ready allows; tracker 1 sends one
       back-out for queue 13
     - the back-out is applied within 6 cycles that carry no admission and no held
       check, and every check is answered once
   * - forwarding from both registers
     - admission to queue 5, then a decrement of queue 5 one cycle later, then a
       query of queue 5 the cycle after
     - the query shows the admitted and then decremented depth
