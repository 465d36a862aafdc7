Gypsum-QM releases
==================

Release 1.0.1
-------------

Release 1.0.1 is commit 51f74aa. It holds the layout of release 1.0 to the
last digit, and changes the hand-off views and their checks only, so that each view
stands alone and each is checked by a target that make signoff runs. Run 25, ``make
signoff THREADS=6`` on a fresh clone of that commit, gave SIGNOFF PASS (29 checks
passed, 5 not applicable), and the project's own scripts and every view check passed.
Its final DEF equals run 24's byte for byte, and its GDS differs only in the time
stamps, so every figure of release 1.0 stands. ``signoff run --release`` was not run
again for 1.0.1, since its layout is that of release 1.0.

- The delivered constraints no longer source the sign-off installation's helper or
  need the layout. ``make views`` writes one file a mode and corner
  (gypsum_qm_func_SS.sdc and so on) with every port budget resolved to a plain
  number, and ``make sdc-check`` times the final layout with each of them against
  the flow's constraints. In run 25 every port's slack agreed within 0.01 ps at SS,
  TT and FF in both modes (tolerance 0.05 ps).
- The abstract is checked against the final DEF in every build (``make
  abstract-check``): pins, obstructions over the L, the free notch, the supply
  straps and the outline. Until now it had been checked once, on run 14, by a script
  that was not kept.
- The TT Liberty model is compared with flat timing like the SS and FF models.
  Run 25's largest difference at TT was 2.33 ps (tolerance 10 ps).
- Each new check fails on its bad cases: a delivered SDC with the helper's source
  line left in and one with a budget 50 ps late, and an abstract with a moved pin
  and one with an obstruction in the notch.

How the chip uses the delivered constraints is in *Gypsum-QM integration notes*
(Views).

Release 1.0
-----------

Release 1.0 is the block ``gypsum_qm`` as built by commit d17c8d9. Run 24, ``make
signoff THREADS=6`` on a fresh clone of that commit, gave SIGNOFF PASS with nothing on
the pending list, and the project's own scripts and the views' model check passed.
``signoff run --release`` on the same clone and layout then gave SIGNOFF PASS as
well, 29 checks passed and 5 not applicable. Later commits change documents only.

What it holds
~~~~~~~~~~~~~

The repository builds, from its own checkout and the installed tools, the RTL to a
routed and filled GDS and the hand-off views (``make views``): the GDS that sign-off
checked, an abstract LEF over the L-shaped outline, Liberty models of the ports at
SS, TT and FF, the SDC of both modes, the netlist with and without supply pins, SPEF
and the pin table. How the chip uses them is in *Gypsum-QM integration notes*.

Figures of run 24
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - worst setup / hold, functional mode
     - +3.6 / +3.3 ps
     - +17.4 / +9.1 ps
   * - worst setup / hold, shift mode
     - +4.01 ns / +33.4 ps
     - +4.36 ns / +9.1 ps
   * - core_clk insertion / skew
     - 299.5 / 35.3 ps
     - 199.1 / 29.4 ps
   * - transmit data to forwarded clock
     - -19.7 to +0.5 ps
     - -17.7 to -6.3 ps
   * - receive lane spread, worst lane
     - 7.8 ps
     - 4.8 ps
   * - static IR drop, VDD / VSS
     - 1.63% / 1.67%
     -
   * - power at the workload
     - 153.1 mW (typical corner)
     -
   * - SLVT share
     - 9.2% of 94,357 instances
     -

The router left no violation, and DRC and LVS are clean. The die is 338.742 by
226.530 um. Timing, power and IR figures that involve an SRAM rest on the kit's
typical-only views and on the specification's macro power, so they are estimates.

What stays open
~~~~~~~~~~~~~~~

Nothing is open against a limit. Three weaknesses are known. The transmit lanes meet
their window with 3 to 4 ps to spare at SS, the least margin in the block. The route
has closed in every run since signals left M1, but once (run 19) only with the ECO
stage's extra router pass, at a token-memory pin; this rests on these runs, not on a
sweep of seeds. The Liberty models cannot carry the clock path that the transmit
lanes share with their forwarded clocks, so a top reads those ports up to 23 ps worse
than the block's own sign-off.
