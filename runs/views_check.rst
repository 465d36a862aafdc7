Views of run 18 and the check of their Liberty models
=====================================================

The views were written by ``make views`` from the routed database of run 18 (commit e6e21ae on main,
with nothing added), copied unchanged into this tree's build folder, and ``make views-check views-cases``
ran on them with the flow of commit 30c18af. Both flat tables were timed again in that run, and they equal
the ones made with the views of run 18 port for port. The parasitics are extracted from the final DEF by
OpenROAD with the platform's rules and via resistances, as sign-off extracts them.

Method
------

The check times each port's worst setup and hold slack twice per corner: flat, from the DEF and its
SPEF, and with the block as one instance of its Liberty model and abstract in a wrapper. Both read
the functional SDC with the budgets counted from the clock pins, since a black box has no registers
whose mean arrival they could count from. Both are timed without clock reconvergence credit, which a
model cannot carry. The check fails on a difference beyond 10 ps, on a port missing from either side,
on a port timed on one side only, and on a model pin without its capacitance, its setup and hold
arcs, its clock-to-output arc or, for a clock pin, its insertion.

We accept 10 ps because it equals the hold uncertainty that the block's constraints keep, so an error
beyond it could hide a whole hold miss at the top, and it is 1% of the lane period.

The layout tool's model carries no derates on its delay arcs, but does on its setup and hold arcs. With
the SDC's derates left off the model in a first try, every output read 20 ps better than flat. The wrapper
therefore reads the same SDC as the block, and its derates apply to the model's delay arcs only.

Run 14
------

Run 14 failed the check at 29 port checks, up to 37.27 ps at SS deq_free_ptr[7] setup. Every one was an
input with a long wire to its first cell and no port buffer, and run 17 put a buffer at every port that
switches.

Run 18
------

With the port buffers in place the check still failed at SS, on 17 checks between 10.29 and 19.04 ps, all
on the pessimistic side::

  FAIL  SS deq_free_ptr[4] setup: model 482.92 ps, flat 497.07 ps, -14.15 ps is beyond 10 ps
  FAIL  SS deq_free_ptr[3] hold: model -113.24 ps, flat -96.06 ps, -17.18 ps is beyond 10 ps
  FAIL  SS ring_in_frame setup: model 5124.95 ps, flat 5143.99 ps, -19.04 ps is beyond 10 ps
  FAIL: 17 failures, tolerance 10 ps

We timed deq_free_ptr[4] on both sides with ``report_checks -format full_clock_expanded``. The delays at
the data and clock pins agree within 0.3 ps, and the whole 14 ps of setup lies in the model's setup arc
(107.42 ps against 93.42 ps for the flat path's data delay less its capture latency plus the flop's setup).
The same flat path timed in the layout tool, which writes the models, gave 482.86 ps, within 0.06 ps of the
model. The difference therefore lies in how the layout tool times the block, not in the model format,
the derates or the slews.

The path runs through ``_128362_`` (AO331x1_ASAP7_75t_R), whose A2 and A3 are both driven by ``net3660``.
The layout tool counts two inputs of one gate on the same net as switching together, and OpenROAD, which
sign-off uses, does not. ``report_dcalc`` on the arc A2 rising to Y at SS reads 69.11 ps from the table in
both tools, and the layout tool adds 13.51 ps for the joint inputs (the excerpt is in ``tools/README.rst``).
With the 5% late derate that is 86.76 ps against 72.59 ps in OpenROAD. On the early side the same gate is
faster, so the model read setup and hold both worse. The fix below also closes ring_in_frame and the
other deq_free_ptr bits, whose paths hold such gates too.

=================================== ========== =========
deq_free_ptr[4] at SS, slack (ps)   Before fix After fix
=================================== ========== =========
Setup, flat in OpenROAD             497.07     497.07
Setup, flat in the layout tool      482.86     not timed
Setup, model in the wrapper         482.92     497.14
Hold, flat in OpenROAD              -38.40     -38.40
Hold, flat in the layout tool       -50.60     not timed
Hold, model in the wrapper          -50.73     -38.48
=================================== ========== =========

The models are now written with joint inputs off, by a settings file of the layout tool that the model
stage reads after the constraints (see ``tools/README.rst``). The layout stages keep the tool's default,
which is the more pessimistic on both edges.

Result
------

The check passes on run 18 (``model_check.txt``)::

  largest difference: -1.82 ps at FF ring_out_data[3] setup (model minus flat, both without reconvergence credit)
  largest difference against the full flat timing: -25.29 ps at SS tx0_data[14] hold
  PASS: 0 failures, tolerance 10 ps

====== ========== ===== ============ ============ ================ ===============
Corner Models     Pairs Within 1 ps  Beyond 10 ps Most pessimistic Most optimistic
====== ========== ===== ============ ============ ================ ===============
SS     before fix 722   672          17           -19.04 ps        +1.03 ps
SS     after fix  722   703          0            -1.74 ps         +1.03 ps
FF     before fix 722   667          0            -9.33 ps         +1.12 ps
FF     after fix  722   688          0            -1.82 ps         +1.12 ps
====== ========== ===== ============ ============ ================ ===============

The largest difference after the fix is -1.74 ps at SS (ring_out_data[7] setup) and -1.82 ps at FF
(ring_out_data[3] setup), both from run 18. The models' clock tree paths did not change with the fix.

Two differences are known and kept out of the tolerance:

* The transmit data against their forwarded clocks. The full flat timing gives them clock reconvergence
  credit on the shared part of the tx_clk tree, so the model reads them up to 25.29 ps (SS, tx0_data[14]
  hold) and 15.84 ps (FF, tx0_data[26] setup) worse. The window is signed off inside the block.
* The six reset pins, whose 1 ns bound ignores clock latency. A setup arc holds the insertion, so the
  model reads them 96 to 230 ps (SS) and 63 to 156 ps (FF) looser. They are listed, not compared.

Bad models
----------

``make views-cases`` edits the SS model as ``tests/cases/views`` says, times it in the wrapper and
compares it with the same flat table. Both edits failed at their port::

  FAIL  SS enq_ready setup: model 67.00 ps, flat 99.11 ps, -32.11 ps is beyond 10 ps
  FAIL  SS enq_ready hold: model 433.83 ps, flat 405.25 ps, +28.58 ps is beyond 10 ps
  FAIL  SS rx1_data[7]: timed flat, but the model has no setup_rising arc
  FAIL  SS rx1_data[7] setup: timed on one side only (flat 146.6, model None)

Not checked
-----------

The TT model is written but not compared. The abstract of run 18 was not checked against the DEF, as
that of run 14 was once by a script outside the project, and that check is not a make target. Sign-off
times the block flat and never reads these models, so the check against OpenROAD's flat timing stands in
for it. Every timing figure that crosses an SRAM rests on its typical-only view and is an estimate.

Run 24
------

``make signoff`` on a fresh clone of d17c8d9 rebuilt the views from its final layout and ran the
check and its bad cases. The check passed with no port beyond the tolerance::

  largest difference: -2.47 ps at FF ring_out_data[3] setup (model minus flat, both without reconvergence credit)
  largest difference against the full flat timing: -22.53 ps at SS tx2_data[1] hold
  PASS: 0 failures, tolerance 10 ps

Against the full flat timing, the transmit ports read up to 22.5 ps (SS) and 13.5 ps (FF) worse in the
model, from the reconvergence credit that it cannot carry. ``make views-cases`` failed on both bad
models, at the ports they edit.


Run 25: views that stand alone
------------------------------

Run 25 was ``make signoff THREADS=6`` on a fresh clone of 51f74aa (release 1.0.1). The layout is run
24's: the final DEF is the same byte for byte, and the GDS differs only in its time stamps. The sign-off
command gave SIGNOFF PASS, 29 passed and 5 not applicable, with the same figures as run 24.

Until this run the delivered SDC files were copies of constraints/. They sourced the sign-off
installation's helper by an absolute path and took the port budgets from the layout's clock arrivals when
read, so a chip team's timer could use neither. ``make views`` now writes one file a mode and corner with
each such budget resolved to a plain number. A first version wrote them in the layout tool, and ``make
sdc-check`` failed at every shift-mode port of the lanes, by up to 104.26 ps at SS rx1_data[0] setup::

  FAIL  shift_SS: 740 slacks at 375 ports, largest difference -104.26 ps (rx1_data[0] setup_ps), tolerance 0.5 ps

In the shift mode the clock gates' test enable is held high. The timer that sign-off uses then takes no
register behind a gate into a clock's mean, and the layout tool does, so the two picked different
reference registers (rx_clk1 at about 106 ps against 213 ps). The files are now written in the timer
that sign-off uses, and the check then agreed within 0.01 ps everywhere, so the tolerance became 0.05 ps.

.. list-table::
   :header-rows: 1

   * - check
     - run 25
     - bad cases
   * - delivered constraints against the flow's, SS, TT and FF, both modes
     - 740 slacks at 375 ports each, largest difference 0.01 ps
     - helper line left in: refused by the sealed session; enqueue budget 50 ps late: fails by 50.00 ps
   * - abstract against the final DEF
     - 375 of 375 pins, 31 straps a rail, M1 to M9 covered, notch free, outline exact
     - core_clk moved 0.5 um: fails at core_clk; M4 square in the notch: fails at M4 and the outline
   * - Liberty models against flat timing
     - SS 2.37 ps, TT 2.33 ps, FF 2.47 ps (tolerance 10 ps)
     - the two bad models of views-cases fail as before

``signoff run --release`` was not repeated for this run, since its layout is that of release 1.0.
