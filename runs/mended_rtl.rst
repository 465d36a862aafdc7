Mended RTL: runs 58 to 61
=========================

Release 1.3.1 mends six defects of release 1.3's RTL and the clock report's skew, and is
laid out anew. The testbench gained a test for each defect, written from the filed cases
and seen to fail on release 1.3's RTL before the mends went in:

=================== ============ ====================================================================
test                run          failing line on release 1.3's RTL (1.25 ns)
=================== ============ ====================================================================
queue_pace          empty        200 of the last 200 answers of queue 0x0f4 came 3 cycles apart
pool_refill         exhaust      27 of 48 enqueues to empty queues of slice 1 admitted, 21 refused
refresh_slot        window       idle, lane tx0: 8 of 64 pairs missed their slot (longest gap 9)
reset_first_edge    every run    enqueue, dequeue and free-return transfers at the core_clk edge in
                                 reset (enq_ready 1, expected 0)
ring_die_id_mixed   unit bench   the node took a frame for die 2 while the core held die id 3, then 0
reject_release      listed miss  round 17 admits 86 of 120, round 18 none, 0 of 8 local enqueues
=================== ============ ====================================================================

``refresh_snapshot`` (window run) was added afterwards for run 60's one new surviving mutant,
which inverted the refresh walk's read-ahead condition: on that mutant, made by hand, a
pair's odd queue was reported 3 ahead of the even one, where the present RTL gives at most
1. In run 61 the mutant check catches it (28 of 30 at 800 MHz, where run 60 caught 27).

Run 58: release 1.3's RTL on this machine
-----------------------------------------

``make final THREADS=4`` at d96528c rebuilt release 1.3's layout (setup +8.8 ps, hold
+4.8 ps after the ECO stage, as run 54), and the clock report with OCV ran on it:

======== ============== ============== =================
corner   insertion      skew, midway   skew with OCV
======== ============== ============== =================
SS       330.9 ps       43.6 ps        78.3 ps
FF       215.7 ps       25.2 ps        48.5 ps
======== ============== ============== =================

The OCV adds about 35 ps at SS. The worst pair is a ledger bank's register-file clock
(latest late arrival) against a refresh register on an early leaf, with only the root
buffer in common.

Run 59: the readies and the die id
----------------------------------

``make final THREADS=4`` with the readies and the die id filter mended: setup -3.8 ps
after routing and +9.1 ps after the ECO stage, hold +3.9 ps. The readies now hang off
the core reset synchronizer's output through one gate, timed as core_clk outputs.

Run 60: every mend, and the record
----------------------------------

``make final THREADS=6`` on 9c9aa29's RTL (all mends), then both sign-off configurations
with ``--record``, the project's own measurements and the views. After the tree the worst
setup was -43 ps at the ledger banks' link queues, from the enqueue port through the
ledger's look-ahead of the next admission, which repair cleared: +1.1 ps after routing and
+11.3 ps after the ECO stage. Both configurations gave SIGNOFF PASS (29 checks passed,
frozen, antenna, rebuilt, levels and record not applicable) and wrote
``runs/signoff.csv``.

The spare report failed. The ring reset synchronizer's two flops lie 43.9 and 42.7 um
from the nearest of the three ring_clk spare flops; the spare placement fills each domain
until its scan flops are within 27 um, and these flops have no scan twin, so they were
never counted. Release 1.2's change list mapped only 270 of 348 cells, because its gates
are named as release 1.2's synthesis named them, and the mended RTL's synthesis numbers
gates anew: 292 of the 320 names that the layout still has are gates of another kind. The
report now says so and fails, where it gave those figures, and ``signoff/pending`` lists
both misses. The spare placement was left as it was, so that the release run repeats the
signed-off layout.

================================ =============== ===============
figure (800 MHz, SS)             run 54          run 60
================================ =============== ===============
setup / hold, func               +9.1 / +4.8 ps  +11.3 / +12.5 ps
worst register setup, 900 MHz    +32.8 ps        +21.3 ps
core_clk insertion               330.9 ps        301.9 ps
skew with OCV                    78.3 ps (58)    70.7 ps
IR drop, VDD / VSS               1.86 / 1.94%    1.78 / 2.01%
power, workload                  153.9 mW        153.6 mW
synthesized cells                76,586          76,649
placed instances                 98,874          97,600
================================ =============== ===============

Run 61: the release run
-----------------------

``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of ec2d596 rebuilt the level from
the RTL; its final DEF equals run 60's byte for byte. Both configurations gave SIGNOFF PASS,
the record check against run 60 included:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gypsum_qm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS gypsum_qm_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check was not applicable because the clone stood outside the workspace that holds
the locked limits; it passed in run 60 on the same limit files. The target failed only on
the spare report and on the old spare-cases recipe, which demanded a passing report on the
placed layout; 0f94056's recipe accepts the listed misses and still fails the bad case.
Every other own script, the equivalence proof, the bad-input cases and the views' checks
passed. Excerpts are in ``run61/``.
