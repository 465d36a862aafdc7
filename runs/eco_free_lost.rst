Release 1.4: FREE_LOST on the spare cells (runs 55 to 57, in work)
==================================================================

Release 1.4 adds FREE_LOST (*Gypsum-QM interface*, Cells lost by bad refill words) as
a metal-only ECO on release 1.3's layout: spare cells that the layout already holds are
rewired in metal, and every cell, the fill and the clock tree stay where they are. This
record gives the supply of spares near the change, how the RTL change was shaped to it,
the mapping, the metal-only route and what the ECO's layout measures. The change maps
onto the spares and routes clean with the base layers frozen, but it misses setup at
1.111 ns by up to 2.4 ns, so release 1.4 is not signed off.

Run 55 is the shaping: ``make eco-spares`` and its steps in working trees of 51d5b5e,
on run 53's final database (whose DEF equals release 1.3's of run 54). Run 56 is the
metal-only layout with aebb0d3's flow on the same database, at six threads: ``make
eco-layout eco-final eco-equiv eco-picture``, the sign-off command's frozen and goals
checks (``--only frozen,goals``) and whole runs of both ECO configurations, the
project's own measurements and port-change report on the ECO's layout, and a timing of
the joined DEF at SS with the 900 MHz constraints.

The change as the RTL gives it
------------------------------

``eco/free_lost_rtl.patch`` touches four places. Each slice holds ``free_count``
through the refill-read cycle, in which neither a spill nor a refill can be granted,
and clears it one cycle later, when ``refill_lost`` (the refill's verdict read back from
the counting pulse, as ECC_ADDRESS does) is known, so the drop is read from
``free_count`` itself and no copy flops are needed. The engine adds the four drops in
two rows of full adders and a ripple row into a 13-bit register, and the register block
adds that into FREE_LOST one cycle later, after a clear of the same cycle. The ring node
adds FREE_LOST's read to its response beside the register block's read value. A drop is
in FREE_LOST 3 core cycles after the refill read, with ECC_UNCORRECTED's count.

Three things in the RTL serve the spares rather than the function. The released next
states of ``free_count``, of ``spill_go`` and of the ring's response are kept nets
(``*_released``), so that the netlist patch takes the layout's own nets for them and adds
the change beside them. The full adder (``rtl/qm_full_adder.sv``) is written as or-and
products whose nets are kept, and ``free_count``'s next state as one and of three ors a
bit, so that each maps to one OA cell, the kind that the clusters hold most of. The sums
use no XOR cell, which the dense clusters lack.

Supply near the change
----------------------

Spare cells within the reach of 35 um (Manhattan, cell centres) of each group, from the
final DEF (``build/eco/spares/mapping.txt``, run 56):

.. list-table::
   :header-rows: 1

   * - group
     - spares
     - of which core_clk flops
     - largest kinds
   * - slice 0's free_count (12 flops)
     - 277
     - 19
     - OA332 57, OA211 27, INV 24, AO32 17, OA331 17, AO221 12, OA22 12
   * - slice 1's free_count
     - 129
     - 9
     - OA332 23, INV 13, OA211 11, AO32 7, OA331 7
   * - slice 2's free_count
     - 266
     - 18
     - OA332 39, INV 24, OA211 20, OA331 15, AO32 13
   * - slice 3's free_count
     - 225
     - 16
     - OA332 42, OA211 22, INV 20, AO32 14, OA331 12
   * - register block (570 cells)
     - 1,086
     - 73
     - OA332 195, OA211 95, INV 92, AO32 61, OA331 61, AO221 46, OA22 45

The four slices' ``free_count`` flops stand within 25 um of each other (x 67 to 90 um,
y 170 to 188 um), so their reaches overlap and hold far fewer cells together than the
sum of the rows. Only 10 of the 2,686 spares have every M2 track over their output pin
taken by another net's wire.

Shaping and mapping (run 55)
----------------------------

Each trial synthesized the patched RTL from a list of spare kinds, patched it against
run 53's netlist (``flow/eco_netlist.py``) and, from the third on, covered the patch
again with single spare cells (``flow/eco_remap.py``) before mapping it
(``flow/eco_spares.py``).

.. list-table::
   :header-rows: 1

   * - trial
     - gates of the patch
     - cells on spare kinds
     - mapped within the reach
   * - adders as ``+``, from the dense kinds
     - 808
     - not covered again
     - not tried: 223 INV and 163 AO21 against 95 and 30 in reach
   * - the same with the released next states kept
     - 453
     - not covered again
     - not tried
   * - full-adder rows, greedy mapping one cell at a time
     - 531
     - 409 and 26 flops
     - 352 of 435; 83 without a spare, 18 beyond the reach
   * - the same, ``free_count`` as one and of ors a bit, costs by scarcity, least-cost
       assignment in rounds, inverting kinds standing in for INV and NOR2
     - 541
     - 396 and 26 flops
     - 422 of 422, farthest 34.9 um

Three changes made the last trial fit. Covering with cuts of up to six inputs found one
OA332 a bit for ``free_count``'s patch (48 cells), where AO32, which the slices' reaches
hold few of, had been chosen. Costing AO332 and OAI22 above the OA kinds moved the
majorities onto OA332. And mapping each family of kinds at once at the least total
distance, in rounds that let the cells spread towards clusters with supply before the
reach is enforced, then repairing the last few by moves and swaps, left no cell out where
one cell at a time had left 101.

The mapping of run 56 (``eco/eco.mk`` as committed):

.. list-table::
   :header-rows: 1

   * - kind
     - demand
     - spares used
   * - OA332
     - 84
     - 88 (4 for smaller kinds)
   * - INV
     - 83
     - 57, and 26 on NAND2, OAI21, NOR2, OAI22, AOI21 and AOI22 with inputs tied together
   * - NOR2
     - 42
     - 21, and 24 on OAI22, AOI21 and AOI22
   * - AND2, AND3, AND4, AND5
     - 34, 32, 8, 8
     - 8, 14, 9, 9, and the rest on OA211, OA21, OA22, OA331 and OA332
   * - OA211
     - 30
     - 34
   * - AO32, AO21, AO221, AO332, OR2
     - 22, 12, 6, 7, 14
     - 22, 8, 12, 12, 6 (OR2 also on AO21, AO221, AO32, AO332, OR3)
   * - OAI22
     - 9
     - 22
   * - core_clk flops
     - 26
     - 26

The cells stand on average 12.5 um from the middle of their pins, the farthest 34.9 um.
No output pin of a used spare lies under another net's wire on every M2 track, so the
mapping names no neighbour.

Metal-only layout (run 56)
--------------------------

Used spares keep their names. The sign-off command's frozen check matches cells by name,
so a renamed spare would count as a cell removed and one added, while its equiv and rtl
checks pair renamed registers by their behaviour; only the project's own proof is given
a copy of the netlist in which the 26 taken spare flops carry their registers' names
(``flow/eco_rename.py``).

``flow/eco_metal.tcl`` connected 2,278 pins (396 new nets), made the other 97,685 nets
special with their wires as routed, closed the tracks beside the core_clk trunk wires
with 450 obstructions, and routed the 708 nets whose pins changed on M2 to M5. The
first detailed route left 8 faults on M2 beside spare d64's OA332 cells, where a held
net's wire stood next to a used input pin; that net (``_049592_``) was released as a
neighbour and the second route ended with no fault. The join of the DEFs kept the held
nets' wiring as released.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command, frozen and goals, run 56)
     - goal
     - result
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 709 (708 of the patch and the neighbour)
     - 709
   * - kept: ports, pins, pin order, outline, base layers, clock tree
     - unchanged
     - passed
   * - layers M8, M9, V7, V8
     - unchanged
     - passed

The nets routed again had wires on M1 to M7 in release 1.3, so the change costs the
masks of M1 to M7 and V1 to V6; M8, M9, V7 and V8 are unchanged. Holding M6 and M7 as
well would need the rerouted nets to keep their upper segments, which the route does not
do.

``runs/eco_free_lost.png`` marks the 422 spares taken (black) among the spares left
(red gates, blue flops); it is ``make eco-picture`` of run 56, reduced to 720 pixels.

Function, timing and the measurements (run 56)
----------------------------------------------

Whole runs of the sign-off command with ``signoff/gypsum_qm_eco_900.toml`` and
``signoff/gypsum_qm_eco.toml`` on the ECO's layout (excerpts in ``run56/signoff_eco_900.txt``
and ``run56/signoff_eco_800.txt``) each passed 28 checks, among them lock,
design, bench, coverage, mutants (both sets), gatesim, size, structure, crossings, equiv
(the final netlist against the patched RTL's synthesis), rtl, frozen, goals, faults (both
planted faults and the refresh fault fail the bench), routing, drc, lvs, power, ir,
clocks, sdc, constrained and exceptions. It failed three: slack, electrical and record
(no recorded row for the ECO yet, since the run is not one to record). So the change is
functionally right and physically clean, and its timing is not.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - where
   * - setup, func, SS / TT / FF, 900 MHz
     - -2.27 / -1.15 / -0.52 ns; 74, 22 and 14 endpoints of 39,996
     - the new registers, behind the clear's decode and the ripple of majorities
   * - setup, func, SS / TT / FF, 800 MHz
     - -2.14 / -1.01 / -0.38 ns; 37, 20 and 11 endpoints
     - the same paths
   * - slew
     - 363 pins over 0.32 ns at SS (worst 1.08 ns), 163 at FF
     - inputs of spare gates driven by x1 spares over long nets
   * - capacitance
     - 1 pin at SS, 4 at FF (worst 72 fF against 46)
     - the AND4 of the clear's decode, and one released gate whose net gained loads

The ECO stage's own timing of the joined DEF (both modes, SS and FF) gave the same
picture, and split by endpoint at SS:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack
     - cause
   * - the 26 new registers (sum of the drops, FREE_LOST)
     - 26
     - -2,411 ps
     - ripple carries of 13 OA332 majorities, 150 to 260 ps each on x1 cells 10 to 35 um
       apart, behind the clear's decode, whose AND4 drives 38 pins at 800 ps of slew
   * - the ring's response bits [12:0]
     - 12
     - -471 ps
     - the address decode and FREE_LOST's inverters ahead of the OR into the response
   * - the slices' free_count
     - 48
     - -135 ps
     - one OA332 after the released next state, on the list loop's path

The ripple is the cause: no shaping of the adders as ripple rows meets 1.111 ns on these
cells, where a full adder is three cell levels (majority, its complement, the sum) at
150 to 260 ps each. A shaping that keeps the count in carry-save form across register
stages on spare flops needs a register after each full-adder row: about 80 core_clk flops
in all (the drops' two rows, the accumulator's sum and carry words, a binary copy for
the read), against 73 spare flops within the reach of the register block and 9 to 19
within that of each slice. Whether such a form fits is not settled; it is the next run.
The response's decode can come from a register loaded with the access, and the slew
faults need spare buffers on the long nets, which the supply holds (55 BUF left).

The project's own scripts on the ECO's layout (``make measure`` with the ECO's files,
excerpt in ``run56/measure.txt``) all passed: core_clk insertion 331.0 ps and skew
43.7 ps at SS (release 1.3: 330.9 and 43.6), 215.7 and 25.1 ps at FF, the lanes' spread
(7.4 ps worst at SS) and transmit alignment, the SLVT share (12.1% of 98,874), the scan
shift through the ten chains at their unchanged lengths, and the four-state outputs
after reset. The spare report counts the 422 spares taken and lists what is left by
kind and cluster (no pass mark after an ECO). The port-change report against release
1.3 (``run56/port_change.txt``) moved no data port's worst slack by more than 8.7 ps
(``deq_resp_data`` setup at SS, 195.2 to 186.5 ps), each within its budget; the core_clk
row is the failing internal paths.

The project's equivalence proof of the ECO's netlist against the patched RTL
(``make eco-equiv``, with the taken spare flops given their registers' names) ended
undecided in three tries, with the ECO synthesis's hints, with release 1.3's, and with
the resets named and held for four cycles: the checker found no relation between the
registers within its budget, where release 1.3's final netlist had proved equal with the
same job. The sign-off command's equiv and
rtl checks above passed. The proof stays open.

Not run: the hand-off views of the ECO's layout, which is not the delivered one.

Run 57: the count reshaped into prefix adders over register stages
------------------------------------------------------------------

Run 56 showed that no ripple of majorities meets 1.111 ns on x1 spares. Run 57 reshaped
the change and judged the shape before any route: ``make eco-remap`` in a working tree
of this record's commit on run 53's database, the mapping (``flow/eco_spares.py``, as
``make eco-spares`` runs it, with its outputs kept although it fails) and
``flow/eco_estimate.tcl``, which rewires the spares on a scratch copy of the database
and times the change at SS with the 900 MHz constraints and wires estimated from the
placement. The same estimate on run 53's database without a change gives -38 ps where
the sign-off command found setup met, so it reads some tens of picoseconds pessimistic.

The shape (``eco/free_lost_rtl.patch`` as committed). The sum takes three register
stages, each one adder deep, and the clear and the reset reach only the last cell of a
sum bit:

* the pair stage adds the free counts of slices 0 and 3, and of 1 and 2, whether they
  drop or not, and picks in the sum bit's own cell the sum (both drop), the dropping
  slice's count (one drops) or zero, so the slices' verdicts meet the adder only there;
* the step stage adds the two pairs into 13 bits;
* FREE_LOST adds the step, with a clear registered from the write and the core reset
  (held one cycle longer, so that a drop of the reset's first cycle is not counted after
  it) folded into the sum bit's cell.

Each adder carries by a prefix tree of three-bit spans in complemented terms
(``rtl/qm_prefix_adder.sv``): or-and products of up to three ors, so the carry into the
13th bit is three cells from the bits' terms, and with the carry's inverter and the sum
cell an adder is six cells deep where the ripple was 13 majorities and more. A drop is in
FREE_LOST 4 core cycles after its refill read, one cycle after ECC_UNCORRECTED; the
bench (``eco/free_lost_tb.patch``) measures it and times the clear's cases from it, and
its 12 runs pass on the patched RTL, as do both planted faults (each fails the bench).
``free_count``'s next state became one and-or cell a bit behind the released next state
(or-ing ``free_count`` in during the refill read holds it), which takes no reset term.

Covering the synthesized patch with spare kinds (``flow/eco_remap.py``) now chooses the
least depth first and area second, ends its cuts at the nets that the RTL names, reads a
layout net in either polarity where the layout holds its inverter, counts the released
next states as late, and limits each net to 8 input pins by copying plentiful gates or
adding inverter trees. The mapping gained proved forms for OR2, OR3 and AND2 on OA332,
OA33, OR5, AO221, AO32 and AO332 spares.

.. list-table::
   :header-rows: 1

   * - figure (run 57, excerpts in ``run57/``)
     - result
   * - gates of the synthesized patch, cells on spare kinds
     - 1,059 gates covered by 654 cells (14 copies and 42 inverters for fanout) and 52
       registers
   * - mapping within 35 um
     - 704 of 706 cells; an AO332 and an OAI22 find no spare near the slices, and an
       AO32 and an AO221 stand 35.3 and 35.2 um from their pins: ``make eco-spares``
       fails
   * - supply near slice 2's free_count (35 um), taken of present
     - AO221 8/8, AO32 9/9, AO332 5/5, OAI22 4/4, NOR2 5/5, OA22 7/7, INV 15/16, OA332
       25/31, OA211 4/15, AND4 0/4, SDFH 0/11 (BUF, XOR2, XNOR2 and AO22 untouched)
   * - setup at SS, 900 MHz, estimated, by register of the change
     - step +32 ps; FREE_LOST -89; response bits -183; the slices' free_count -300 to
       -501; the pairs -545

The adders themselves meet: the step stage, which is an adder and nothing else, has
+32 ps on the estimate. The misses are the control nets that fan out across a word:
each slice's verdict reaches 11 pick cells, the pairs' "not both" 22 sum cells, and
``free_count``'s keep 12 cells, and where the driver is a scarce AO kind or a released
flop (``ecc_uncorrected``, whose output now drives 9 pins at 333 ps of slew) the fanout
pass adds two inverter levels, so these paths run 8 to 9 cells deep at 150 to 280 ps
each. Near the slices the AO and inverting kinds are all taken, so copying those
drivers instead is not open either.

Open: the control nets need drivers with fewer loads and fewer levels, for example the
refill's verdict registered into spare flops near the slices (11 are free there, and a
flop of ``refill_bad`` equals ``refill_lost`` one cycle later) and fanned out from them, and the mapping must fit the last cells;
only then is the metal-only route worth running. No layout was built in run 57.
