The 900 MHz speed grade
=======================

Release 1.1 builds one layout for core_clk at 1.111 ns and signs it off at 900 MHz
(signoff/gypsum_qm_900.toml) and at 800 MHz (signoff/gypsum_qm.toml). The RTL did
not change. Runs 26 to 33 took the block from the layout of release 1.0 to a layout
that meets both grades with more margin on the transmit lanes than release 1.0 had.

Run 26: the baseline
--------------------

Run 26 timed run 24's routed layout against the 900 MHz configuration with the
sign-off command (``--only slack,clocks,sdc,constrained,exceptions,electrical``). Only
the functional mode at SS failed, with 7 of 39,713 endpoints late by 0.105 ns in
all::

  fail setup/func/SS: -0.046598 ns (at least 0), u_ledger.g_bank[0].u_bank.u_rf.u_macro/rdata_out[0]
  to u_ledger.adm_admit$_SDFF_PP0_/D; 7 of 39713 endpoints miss, by 0.105 ns in all

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - slack at SS, run 24's layout
     - slack at SS, run 33
   * - ledger admission decision
     - u_ledger.adm_admit
     - -46.6 ps
     - +54.7 ps
   * - ledger bank accept check
     - chk_accept[0..2] and s2_decision of bank 0
     - -17.7 to -2.6 ps
     - +100.1 to +113.1 ps
   * - link results pointer
     - pointer[5], pointer[6] of link 1
     - -12.6 and -11.2 ps
     - +100.0 and +107.2 ps

All three classes start at a register file's read data or at the pointer register
and cross the ledger's threshold comparison, a chain of full adders, or the results
pointer's find-first logic. In run 24 the register file's clock also arrives 55 ps
after the capturing flop's, which the admission path pays in full.

Run 27: the layout built for 900 MHz
------------------------------------

Run 27 built the block with the 900 MHz constraints at synthesis, placement and
every repair, and with the scripts of release 1.0. Every core_clk path then met 900
MHz. Synthesis at 1.111 ns mapped the admission's last stages differently. In run 24
the path from bank 0 ended in two AO332x1 cells, the first driving 8.5 fF (106 and
66 ps), and three SLVT cells (57 ps). In run 33 it ends in an OA21x2 and three SLVT
cells (AND3, OR5 and OA21x2, 150 ps together), and it arrives 123 ps earlier. The accept check and the results pointer gained from
the same mapping and from repair at the faster clock. The worst core_clk setup at
SS on run 33's layout is +31.2 ps (u_ledger.ref_pending). No RTL change was needed.

The transmit lanes, which the core clock does not reach, came out thinner than in
release 1.0: +0.7 ps setup (tx1_data[18]) and +0.4 ps hold (tx0_data[0]) at SS,
against +3.6 and +3.3 ps. The lanes' margin is set by how closely a lane's 33 bits
leave together and where their middle lies against the forwarded clock, and both
had moved with the new placement.

Runs 28 to 33: the transmit lanes
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what was seen
   * - 28
     - lane bits balanced for the smallest spread, forwarded clock aimed at the
       window's middle
     - stopped after the tree: tree-stage hold repair, with its 10 ps margin, put
       hold buffers on about ten bits of tx0 and spread it over 33.6 ps
   * - 29
     - lane data nets kept from repair
     - stopped after the tree: tx0 spread 50.4 ps before balancing, because
       placement repair had left its launch flops and inverters in LVT and SLVT
   * - 30
     - launch flops and inverters in SLVT, up to three delay cells a bit
     - tx0 31.4 to 11.9 ps at the tree; after routing tx0_data[30] missed hold by
       4.3 ps, which the ECO stage could not repair on a kept net
   * - 31
     - lanes left alone unless cells help; the ECO stage releases the lane nets and
       gives a bit that misses hold a delay cell
     - met: +2.8 ps setup (tx0_data[27]) and +4.0 ps hold at SS; tx0_data[27] had
       a hold buffer on the flop's own output net
   * - 32
     - the flops' output nets kept too
     - met: +10.6 / +3.1 ps at SS, but +1.9 ps hold at FF at a scan chain input
       fed by a lane flop, which repair could no longer pad
   * - 33
     - a buffer for each launch flop's chain branch; the forwarded clock left early
       at the tree; in the ECO stage a delay cell for a bit more than 12 ps ahead,
       slower threshold flavours for the other early bits and then for the
       forwarded clock's delay cells
     - met: +7.5 / +7.2 ps at SS, +14.8 / +8.7 ps at FF

Run 33 took five rounds of the ECO stage on one routed database. The first stopped
on a threshold swap of a cell that the tree stage holds (ODB-0368), and the second
routed the whole block again because a lane trim reused the name of the ECO
stage's record of the routed cells. Both were script faults and were fixed. The third
left tx0_data[30], a bit without delay cells, at +2.2 ps hold, and the coarse step
for such bits came from it. Routing moved the lanes' data 3 to 6 ps earlier against
the forwarded clock in runs 27 and 32, which is why the tree stage leaves the clock
early and the ECO stage sets it on the routed wires.

.. list-table::
   :header-rows: 1

   * - lane, SS (lane script)
     - run 24
     - run 27
     - run 33
   * - tx0
     - -19.0 to -10.1 ps
     - -20.7 to -0.0 ps
     - -15.7 to -5.0 ps
   * - tx1
     - -18.2 to +0.5 ps
     - -16.0 to +3.6 ps
     - -14.6 to -7.6 ps
   * - tx2
     - -19.7 to -10.4 ps
     - -15.5 to +3.2 ps
     - -14.2 to -8.2 ps

What was not tried: a change of the RTL, which no failing path asked for, and a
change of the core_clk tree, whose insertion and skew did not limit any path.

Run 34: release 1.1
-------------------

Run 34 was ``make signoff THREADS=6`` on a fresh clone of 404782c. Its final DEF is
run 33's byte for byte. At 800 MHz the sign-off command gave SIGNOFF PASS, 29 passed
and 5 not applicable, with the record of runs/signoff.csv renewed on run 33's layout
(``--record --only bench,size,placement,routing,power,slack,exceptions,sdc`` for each
grade). At 900 MHz it gave SIGNOFF FAIL, 24 passed, with bench, coverage, mutants and
gatesim open and the record failed::

  fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The renewing run for the 900 MHz configuration had left out the constrained check,
which gives that figure. ``signoff run signoff/gypsum_qm_900.toml --record --only
constrained`` on run 34's clone wrote it (79,782, as at 800 MHz), and ``--only
constrained,record`` on the same clone then passed the record check (2 of 2 items).

The testbench's window run fails at 1.111 ns in every configuration that runs it::

  fail run/test=window,seed=6: BENCH FAIL [cycle 9020] queue 0x09f local depth 1, partners hold 0 1 1
  one refresh period after the last change

The bench waits ``model.last_local_change + 6554 + 400`` core cycles before it compares
the partners' shadows, and its comment derives 6,554 from the specification's 8.2 us
at 1.25 ns. At 1.111 ns the same count is 7.3 us, so the comparison comes about 0.5 us
before the bound. A copy of the bench outside the project, with 7,380 cycles (8.2 us
at 1.111 ns) in place of 6,554, passed this run at 1.111 ns and at 1.25 ns. The bench
is locked, so the fault stands in signoff/pending under the bench, and under the
coverage, mutant and netlist-simulation checks, which need every run of the bench to
pass. The RTL and bench are the 800 MHz configuration's, where all of them pass.

The measurements and views of run 34 were first made in the same clone while the
sign-off command ran (``make -k measure backend-cases views`` and the six view checks,
at two threads). make signoff then measured again, found the views up to date and
reran the checks' comparisons and bad cases, and every one passed: the lanes and the
clock tree as in the tables above, the models within 2.66 ps of flat timing, the
delivered constraints within 0.01 ps, and the abstract against the final DEF.
