Release 1.3: spare cells designed in (runs 46 to 54)
====================================================

Release 1.3 is the next database: the source takes release 1.2's change (ECC_ADDRESS), and
the block is laid out anew with spare cells, so that a late fix can be metal-only
(*Gypsum-QM specification*, Spare cells). This record gives the spare plan, how it was
sized and placed, its measurement, the layout before and after the spares, and the
sign-off runs.

The change to size from
-----------------------

Release 1.2's change, as its netlist patch gave it (``make eco-patch`` on a clone of
1045da9; ``eco/release_1.2_change.txt``, written by ``scripts/spares/change_list.py``): 23
scan flops on core_clk (two a slice, 15 in the ring's register block) and 325 gates of 24
kinds, 90 OA332, 44 INV, 30 OA331, 30 AO32, 26 OA211, 20 OA22, 14 AO221, 11 AO21, 10 AND3,
8 AND2, 6 NOR2, 5 OR2, 5 OA21, 4 NAND2, 3 each of OR5, OAI22 and AO332, 2 each of XOR2,
XNOR2, OR3, OA33, AND5 and AND4, and one AOI21. Release 1.3 synthesizes the same RTL as
release 1.2's patched copy, to the same netlist byte for byte, so the change's cells carry
the same names in the new layout; two of its gates were since restructured by repair, and
the report places them at the centre of their nets' pins. In the new placement 345 of the
348 cells stand in the band north of the link strips, west of and below the head/tail
tables (x 75 to 200 um, y 175 to 225 um).

The plan and how it was reached
-------------------------------

Each trial was ``make place THREADS=4`` in a working tree, then the spare report on the
placed DEF, with the reach the plan held then. The change's mapping is the pass mark.

.. list-table::
   :header-rows: 1
   :widths: 6 40 16 38

   * - run
     - plan
     - spares (share)
     - what the report showed
   * - 47
     - square grid of 30 um, 16 kinds (24 cells) a cluster, 12 more in clusters nearest
       to 400 registers of the slices, ledger and register block; reach 40 um
     - 835 + 233 ties (0.98%)
     - 37 clusters, 40 grid points inside macros or lane margins; 4 of the plan's kinds
       and 11 of the change's missing or short; registers up to 68 um from a spare
       (between and west of the head/tail tables); of the change, 9 of 23 flops, 11 of
       44 INV, 15 of 30 AO32 and 8 of 26 OA211 found a spare
   * - 48
     - diamond grid of 20 um (every point within 20 um, Manhattan), base mix of every
       kind the change used (33 cells), fill clusters where registers stood over 24 um
       from all, dense clusters at the diamonds' centres; reach 28 um
     - 2,908 + 541 (3.31%)
     - 850 register-kind pairs beyond the reach, all lane-row flops, and the transmit
       lanes' flops 52 um from a tx_clk spare flop; change 187 of 347 (one gate no
       longer in the layout by name, so the list gained each gate's nets)
   * - 49
     - diamond grid of 25 um, fill radius 30, reach 35; spare flops of the other
       domains placed one at a time at the domain's farthest register
     - 2,341 cells with ties
     - change 254 of 348; 22 pairs beyond the reach (rx0's capture flops)
   * - 50
     - dense clusters at the grid points too, clusters kept apart, fill radius 27
     - 2,649 + 509 (3.03%)
     - change 333 of 348 (6 OA211, 9 OA332 short); 23 pairs beyond, rx0's capture flops
   * - 51
     - the lane rows' outlines stand in for their flops in the fill; dense mix with 5
       OA211 and 11 OA332; one NAND2 and one NOR2 in the base
     - 2,662 (3.04%)
     - change 345 of 348 (3 INV short); one pair beyond: rx0's capture_data[0], 36.0 um
       from the nearest rx_clk0 spare flop
   * - 52
     - four INV in the dense mix; the lane outlines also in the other domains' spare
       flop cover (8a997c3)
     - 2,686 + 541 (3.07% at placement)
     - change 348 of 348; every register within the reach

The bad case, ``make spare-cases`` (in CI): on the placed DEF the report passes, and with the
cluster nearest to the slices' registers removed (g22, 37 cells, by
``tests/cases/spares/drop_cluster.py``) it fails: 2,449 register-kind pairs beyond the reach
and two of the change's cells (an AND3 and a NAND2) without a spare of their own.

The plan as built
-----------------

``flow/spares.tcl``, run by the placement stage after the first global placement and before
the scan chains are stitched:

- 34 grid clusters on the diamond grid of 25 um (25 grid points fall in macros or in the
  lanes' margin), 21 fill clusters, each of the base mix of 33 cells, and 22 dense clusters
  of 46 cells; 35 spare flops on the other clocks (7 on rx_clk0, 8 each on rx_clk1, rx_clk2
  and tx_clk, 4 on ring_clk), each domain's registers within 27 um of one at the first
  placement.
- A tie cell (TIELOx1, RVT) for up to six spares: 541 of them.
- The reach is 35 um: the 27 um that clusters are placed to, plus 8 um for the moves of the
  timing-driven placement and legalization that follow. In runs 49 to 51 the only registers
  beyond the reach were flops of the lane rows, which stood elsewhere in their rows than at
  the first placement; the fill therefore covers the rows' outlines, not their flops' first
  places.
- Near the lanes: no spare within 10 um of a lane row. A margin of 15 um was tried on run
  52's flow: the placement stage stopped, since no cluster then fits within the fill radius
  of the receive and transmit rows along the notch's left edge.
- Spare flops are stitched with their domain's flops and never end a chain: chains 0 to 4
  now hold 2,568 flops each, 5 to 7 hold 2,023, 2,024 and 2,024, chain 8 179 and chain 9
  83, so a load takes 2,568 shift cycles.

How the spares enter the netlist: at placement, not in the RTL (specification, Spare cells,
gives the reasons). With ``signoff help logic`` and ``signoff help function`` read: the size
check counts files.synth, which has no spare; equiv and rtl compare the final netlist in the
functional mode with scan_en at 0, where the spare gates drive nothing and the spare flops
feed only the next flop's scan input, and both passed with no setting for them (the
equivalence checker dropped them with the rest of the unobservable cells); structure passed
with no [[allow]] (the spares' open outputs are no net, and their tied inputs no undriven
net); coverage and mutants read the RTL, which has none, so nothing is excluded or kept for
them; gatesim runs the bench on the final netlist with scan_en held at 0, where every spare
flop holds 0.

Measurement
-----------

``make spare-report`` on the final DEF (``scripts/spares/spare_report.py``): 2,686 spares
and 541 tie cells among 98,893 placed instances (fill, decap and tap cells aside), 2.72%
(3.26% with the tie cells). Every spare has its plan's master, is FIXED, and is tied as the
plan says; every spare flop has D on a tie net, SE on scan_en and SI in a chain, and is on
an ungated path from its clock port. Every one of the 18,974 registers is within 35 um of a
spare of each kind, and release 1.2's 348 cells each find a spare of their own kind within
the reach (the farthest 34.9 um, an OA22 and an OA332); the register farthest from a spare
of some kind is 32.9 um from one (slice 0's pool, from the nearest OR3, OAI21 and AOI22). The clock report
(``make clock-report``) finds each spare flop on an ungated leaf of its own clock's tree:
176 on core_clk, arriving 274.8 to 300.7 ps at SS, and 7, 8, 8, 8 and 4 on rx_clk0 to
rx_clk2, tx_clk and ring_clk.

The layout before and after
---------------------------

Run 46 is release 1.3's RTL laid out without spares (``make final THREADS=6`` on a clone of
bd71431); run 53 is the same with the spares (8a997c3's flow). Both pictures are
``scripts/spares/picture.py`` on the final DEF: ``spare_cells_before.png`` (run 46) and
``spare_cells.png`` (the release run), with macros grey, cells light, spare gates red,
spare flops blue, tie cells orange and the lane rows outlined in green.

.. list-table::
   :header-rows: 1

   * - figure, by the layout tool unless named
     - run 46, no spares
     - run 53, spares
   * - placed instances, fill and taps aside
     - 94,982
     - 98,893
   * - hold buffers inserted after the tree
     - 5,573
     - 6,063
   * - core_clk taps and gates after balancing
     - 290.4 to 305.8 ps
     - 316.2 to 330.7 ps
   * - core_clk insertion / skew at SS (clock report)
     - 308.4 / 47.5 ps
     - 330.9 / 43.6 ps
   * - transmit lane 2 spread before the bit trim
     - 4.4 ps
     - 18.9 ps
   * - worst setup / hold after the ECO stage
     - +7.2 / +8.6 ps
     - +8.8 / +4.8 ps

Two figures moved with the spares, and the causes were read off the layouts:

- core_clk insertion. The tree stage halves each branch's sinks across their longer side
  into tap groups of at most 600 and pads every group with delay cells to the latest
  (flow/cts.tcl, Branch balance). The spare flops changed the links branch's sinks (2,869
  against 2,839) and so the cut: one of its groups (links_tap1) became an L of 80 by 95 um
  over the link 2 band and the notch's top edge, where run 46's was 38 by 19 um, and its
  subtree came out the latest at 325.8 ps (the stage's estimate), against 300.3 ps for
  run 46's latest group (a link 1 transmit FIFO clock gate). Every other group was padded
  up to it, and the balance ran its eight rounds (one delay cell a round) before the
  earliest ledger groups came within 10 ps. Two trials of the tree stage on run 53's
  placement did worse: groups cut also by extent (no more than 110 um of width plus height)
  made 48 groups, whose loads slowed the branch buffers (latest group at 354.3 ps), and
  spare flops held out of the tree builder and hung on the nearest ungated leaf afterwards
  gave a cut of its own that balanced at 331.2 to 352.8 ps. Neither was kept. The insertion
  stays 19 ps inside its 350 ps limit.
- Transmit lane 2. Its launch flops, inverters and port buffers stood in line in run 46;
  with the fill clusters f35 and f41 (37 cells each) at the edge of the lanes' margin beside
  the receive and transmit rows of link 2, the row's flops are ordered apart from their
  pins (tx2_data[0]'s flop 13 um south of its port buffer), the spread before the bit trim
  is 18.9 ps, and every bit takes a trim cell. At sign-off this sets the worst hold at SS
  (+4.8 ps on tx2_data[10], against +7.2 ps in release 1.1.1) and the worst setup at FF
  (+12.9 ps on tx2_data[29], against +14.8 ps). The lane's data stays -18.1 to -6.6 ps of
  tx2_fclk at SS, inside its limit of 50 ps. That the two clusters reorder the row was read
  off the two layouts and not isolated by a run: moving every cluster further from the rows
  (the 15 um margin above) left the rows beyond the fill radius.
- Static IR drop on VSS: 1.94% at 800 MHz and 2.18% at 900 MHz (release 1.2, run 45: 1.67%
  and 1.86%), at the clock buffer of token memory 1 in both, where run 45's worst was at
  ledger bank 4's; VDD is 0.01 to 0.02 points lower than then. Within 15 um of that buffer
  the layout has 48 more logic cells, three more clock buffers and two more of the
  balance's delay cells than run 46 (the links branch's taps stand there), besides a
  spare cluster of 34 cells, whose tied inputs do not switch. The drop stays inside its 3%
  budget, and the chip's share of it is in *Gypsum-QM integration notes*, Supply.

Runs
----

- Run 46: ``make final THREADS=6`` on a clone of bd71431, release 1.3's RTL without spares;
  the before picture and column above.
- Runs 47 to 52: the trials of the plan at placement in the table above.
- Run 53: ``make final THREADS=6`` in a working tree holding the content of ce144dd, the
  sign-off command at 800 MHz without ``--record`` (it failed only the record check, whose
  figures the new layout moves), then on both configurations with it, ``make -k measure
  backend-cases spare-cases eco-splice-cases``, the views and their checks, ``make
  equiv-final``, and the ECO stage with no patch (``make eco-patch``, ``make eco-final``;
  ``run53/eco_no_change.txt``).
- Run 54: ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of e1d1686, the
  release run (1 h 20 min, exit 0): SIGNOFF PASS for gypsum_qm and gypsum_qm_900, every own
  script, view check and bad case passed, the final netlist proved equal to the RTL; its
  final DEF equals run 53's byte for byte, so the figures above are run 54's too. Excerpts
  in ``run54/``: the sign-off summaries, the spare report (without its cluster list), the
  clock and lane reports, scan shift, four-state outputs, SLVT share, the view checks and
  the equivalence proof.
