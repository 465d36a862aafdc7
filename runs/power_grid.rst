Power grid: static IR drop from 7.2% to under 2%
================================================

Run 14 missed the static drop limit of 3% on both rails::

   fail drop/VDD: 7.1714 % (at most 3), 50.2 mV at u_token1.u_tokens.u_macro (210.892, 146.304)
   fail drop/VSS: 5.7196 % (at most 3), 40 mV at u_ledger.g_bank[4].u_bank.u_rf.u_macro (273.046, 208.272)

The sign-off's voltage files put the eleven 128x64 register files at the top, 34 to
50 mV below the supply, then the cells packed between the ledger banks (about 29 mV).
Each register file draws 6.9 mW at the workload (its view's 4.4 mW plus the
specification's 2.5 mW), almost 10 mA on 281 um2. Its current entered through the M5
straps that happened to cross its M4 supply bars, at most one a rail at a pitch of 10.8
um, and left through M6 every 10.8 um and M7 every 21.6 um, so it ran up to 10 um along
one thin M5 or M7 strap. The derivation of the new grid is in the specification (Power
grid).

Trials at placement
-------------------

Each grid was put on the same placed database and judged by ``make ir-estimate``,
which feeds each rail along its M9 pins and takes the instances' power from run 14's
sign-off power report. Its resistances are the layout tool's, and on run 14 it read
11.9% where sign-off read 7.17%, so it serves to rank grids, not to sign them off.

.. list-table:: Core pitches in um (each a VDD and VSS pair), estimate of the worst drop
   :header-rows: 1

   * - M5
     - M6
     - M7
     - M8, M9
     - small macros
     - VDD (%)
     - VSS (%)
   * - 10.8
     - 10.8
     - 21.6
     - 21.6
     - none (run 14)
     - 11.8
     - 10.3
   * - 4.32
     - 4.32
     - 5.4
     - 10.8
     - none (run 16)
     - 1.30
     - 1.19
   * - 10.8
     - 10.8
     - 10.8
     - 10.8
     - none
     - 7.94
     - 7.59
   * - 10.8
     - 5.4
     - 5.4
     - 10.8
     - none
     - 2.46
     - 2.19
   * - 10.8
     - 10.8
     - 21.6
     - 21.6
     - M5 every 2.7
     - 7.07
     - 6.61
   * - 10.8
     - 10.8
     - 5.4
     - 10.8
     - M5 every 2.7
     - 3.84
     - 3.61
   * - 10.8
     - 5.4
     - 10.8
     - 10.8
     - M5 every 2.7 (run 17)
     - 1.66
     - 1.50

The dense grid of run 16 was the best by the estimate, but its M5 straps, each with a
via stack down to every rail, walled in 32 cell pins and left eight token-memory pins
with router violations. Keeping M5 at 10.8 um left u_token1 with no VDD strap across it,
which the floorplan now stops on. The chosen grid gives the register files and head/tail
tables M5 straps of their own every 2.7 um, from 1.5 um inside their edge, doubles M6,
and doubles M7 to M9.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst place
   * - 14
     - 7.17% (50.2 mV)
     - 5.72% (40.0 mV)
     - token 1's register file, ledger bank 4
   * - 17
     - 1.94% (13.6 mV)
     - 1.96% (13.7 mV)
     - the BUFx24 clock buffers beside token memories 2 and 1
   * - 24
     - 1.63% (11.4 mV)
     - 1.67% (11.7 mV)
     - the BUFx24 clock buffers beside token memory 1 and ledger bank 4

Run 17 was checked with ``signoff run --only slack,electrical,clocks,ir,routing`` on its
own; run 24 is the closing run (``closure.rst``). M7, which now carries twice the
straps, held about 5% of the signal wiring in both runs. The worst spot moved from the
macros to the strong clock buffers at their clock pins, which the rails feed. The power
figures behind these drops rest on the SRAMs' typical-only views, so they are estimates.
