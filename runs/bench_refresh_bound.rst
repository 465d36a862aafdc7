Run 35: the refresh bound counted in time, and both grades signed off
=====================================================================

Release 1.1 (run 34) left the 900 MHz grade open on the testbench's window run. The run
compared the partners' shadows a fixed 6,554 + 400 core cycles after the last local change.
6,554 cycles is the specification's refresh bound (512 pairs x 8 messages x 2 ns = 8,192 ns)
only at 1.25 ns. The refresh walk is paced by the lanes, not by core_clk, so at 1.111 ns the
same count judged the shadows after 7.3 us, before the bound had passed. That was a fault of
the bench, not of the design.

Fix
---

The bench now takes the refresh bound in whole core cycles of the period it is given,
rounded up, and gives the last report in flight the rest of the released deadline
(8,692.5 ns) in whole cycles. It prints the deadline it used:

========== ============================ ===========
period     deadline after last change   in time
========== ============================ ===========
1.25 ns    6,554 + 400 cycles           8,692.5 ns
1.111 ns   7,374 + 450 cycles           8,692.4 ns
========== ============================ ===========

Every other fixed count in the bench was read and kept, because none of them loosens at a
shorter period: the sweep, the throughput windows and the admission bound are specified in
core cycles, the lane rate is counted on the lane clocks, and the rest are time-outs or
grace windows that a shorter period only makes stricter. The list is in the commit message
of b12d719.

A planted fault, ``tests/faults/refresh_half_rate.patch``, gives the refresh slot one message
in 16. Both sign-off configurations carry it as a ``[[fault]]``, and the window run must fail
with it at both periods.

Run 35
------

``make signoff THREADS=6`` on a fresh clone of 00d268f, 1 h 32 min:

.. code-block:: text

   SIGNOFF PASS gypsum_qm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gypsum_qm_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bench: refresh deadline 6554 + 400 core cycles (8692.5 ns) after the last local change at cycle 2060
   bench: refresh deadline 7374 + 450 core cycles (8692.5 ns) after the last local change at cycle 2066
   fault refresh_half_rate at 1.111 ns:
   BENCH FAIL [cycle 9890] 16 queues not converged after the refresh bound

The fault failed the window run at both grades (16 queues not converged). Coverage and
mutants now pass at 900 MHz with the 800 MHz figures (99.3% of lines, 98.7% of branches, 27
of 30 and 17 of 20 mutants caught). The final DEF and netlist equal run 34's byte for byte,
so every layout, timing, power and drop figure is run 34's. The record check passed at both
grades with the figures already in ``runs/signoff.csv``, so the file was not renewed: the
bench's recorded figures did not move, and coverage and mutants are not recorded figures.
Every own script and view check passed. Excerpts are in ``run35/``.

Noticed and left: the bench's first line prints the period before it has read
``+period_ns`` (``core_clk period 1.250 ns`` at 1.111 ns too). The deadline line shows the
period actually used. The bench was released from the lock for the deadline alone, so the
line is left as it is.
