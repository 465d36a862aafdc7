Views of run 14 and the check of their Liberty models
=====================================================

The views were written by ``make views`` from the routed database of run 14 (commit 5c27b0f), copied
unchanged into this tree's build folder, and ``make views-check views-cases`` ran on them. The
parasitics were extracted again from the final DEF by OpenROAD with the platform's rules and via
resistances, and the result equals sign-off's ``parasitics/SS.spef`` of run 14 but for its date line.

The check times each port's worst setup and hold slack twice per corner: flat, from the DEF and its
SPEF, and with the block as one instance of its Liberty model and abstract in a wrapper. Both read
the functional SDC with the budgets counted from the clock pins, since a black box has no registers
whose mean arrival they could count from. Both are timed without clock reconvergence credit, which a
model cannot carry. The check fails on a difference beyond 10 ps, on a port missing from either side,
on a port timed on one side only, and on a model pin without its capacitance, its setup and hold
arcs, its clock-to-output arc or, for a clock pin, its insertion.

We accept 10 ps because it equals the hold uncertainty that the block's constraints keep, so an error
beyond it could hide a whole hold miss at the top, and it is 1% of the lane period.

Result
------

The check fails on run 14 (``model_check.txt``)::

  FAIL  SS deq_free_ptr[7] setup: model 438.89 ps, flat 476.16 ps, -37.27 ps is beyond 10 ps
  FAIL  SS deq_free_ptr[1] hold: model -37.58 ps, flat -56.59 ps, +19.01 ps is beyond 10 ps
  FAIL  SS ring_in_frame setup: model 4927.06 ps, flat 4951.53 ps, -24.47 ps is beyond 10 ps
  largest difference: -37.27 ps at SS deq_free_ptr[7] setup (model minus flat, both without reconvergence credit)
  FAIL: 29 failures, tolerance 10 ps

====== ===== ============ ============ ================ ===============
Corner Pairs Within 1 ps  Beyond 10 ps Most pessimistic Most optimistic
====== ===== ============ ============ ================ ===============
SS     722   581          17           -37.27 ps        +19.01 ps
FF     722   598          12           -18.35 ps        +10.27 ps
====== ===== ============ ============ ================ ===============

Every port beyond the tolerance is an input with a long wire to its first cell: twelve bits of
deq_free_ptr, deq_queue[4] and ring_in_frame, whose pin capacitance is 11 to 25 fF against a median
of 1.7 fF over all inputs. These are among the 114 ports that sign-off lists without a port buffer.
The model holds such a wire as its pin capacitance and a setup or hold table, and the flat timing sees
the driver into the real RC tree. The fix is the port buffers, after which the check is run again.
Outputs and receive lanes agree within 1 ps.

Two differences are known and kept out of the tolerance:

* The transmit data against their forwarded clocks. The full flat timing gives them clock
  reconvergence credit on the shared part of the tx_clk tree (18.7 ps at SS for tx0_data[0]), so
  the model reads them up to 19.05 ps (SS) and 11.44 ps (FF) worse, on setup and hold alike. The
  window is signed off inside the block.
* The six reset pins, whose 1 ns bound ignores clock latency. A setup arc holds the insertion, so the
  model reads them 59 to 242 ps looser. They are listed, not compared.

The layout tool's model carries no derates on its delay arcs, but does on its setup and hold arcs: with the SDC's derates
left off the model in a first try, every output read 20 ps better than flat. The notes for the chip
say so.

Bad models
----------

``make views-cases`` edits the SS model as ``tests/cases/views`` says, times it in the wrapper and
compares it with the same flat table. Both edits failed at their port::

  FAIL  SS enq_ready setup: model 87.42 ps, flat 119.13 ps, -31.71 ps is beyond 10 ps
  FAIL  SS rx1_data[7]: timed flat, but the model has no setup_rising arc
  FAIL  SS rx1_data[7] setup: timed on one side only (flat 171.47, model None)

Not checked
-----------

The TT model is written but not compared. The abstract was read by OpenROAD in every model run and
checked once by a script outside the project: no obstruction overlaps the notch, M1 to M8 are blocked
over the whole L but for the pin channels, and all 375 signal pins equal the DEF's in layer and shape.
That check is not a make target. Sign-off's IR figures are quoted, not rerun. Every timing figure that
crosses an SRAM rests on its typical-only view and is an estimate.
