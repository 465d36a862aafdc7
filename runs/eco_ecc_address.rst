Runs 36 to 45: ECC_ADDRESS as a functional ECO on the routed layout of release 1.1.1
=====================================================================================

Release 1.2 adds one register, ECC_ADDRESS at 0x0007 (*Gypsum-QM interface*, Registers;
*Gypsum-QM specification*, First uncorrectable word). It was made as an ECO on release
1.1.1's routed database, so the signed-off layout changes only where the new logic needs it.
The released RTL, testbench and scripts stay as they are and still build release 1.1.1.

The stages
----------

All are make targets of ``eco/eco.mk``, each redone only when its inputs' content changes.

1. ``eco-sources``: the RTL and testbench are copied to build/eco/src and the two patches of
   ``eco/`` applied: ``ecc_address_rtl.patch`` (two flops a slice, the engine's choice of
   slice, the register with its clear, and assertions) and ``ecc_address_tb.patch`` (the
   reference model and the tests inside the bench's existing runs).
2. ``eco-synth``: synthesis of the patched RTL, as the released RTL is synthesized.
3. ``eco-patch``: ``flow/eco_netlist.py`` compares the patched netlist with the routed one
   end by end. Register names match; gate and net names do not. A register's D cone that
   differs, in random simulation of both netlists from the same register values, is a
   changed end. The cones of the changed ends are copied into the routed database, and a
   net of the layout is taken in place of a new one only where the two are equal over every
   combination of their common inputs (18 inputs at most). Gates that drive nothing after
   that are swept. The lanes and the forwarded clocks are kept out.
4. ``eco-layout``: ``flow/eco_function.tcl`` on the routed 1.1.1 database. Every old cell is
   LOCKED and dont_touch; the new cells are put at the centroid of their pins and
   legalized; the new flops are scan flops, hung on the nearest ungated core_clk leaf of the
   tree and stitched into the scan chain after their nearest chain neighbour; repair
   touches only new cells and nets; then incremental global route and fill. For the
   detailed route (from release 1.2's second build, runs 41 and 45) every net between a port
   and its first or last registers, every clock net and every net of the lanes keeps its
   wires: ``flow/eco_hold.tcl`` makes them special nets whose shapes are special wires, which
   the router does not take up. Such a net whose wires lie over a new cell's pins on M1 or M2
   is routed again instead. The DEFs before and after the route are joined by
   ``flow/eco_splice.py`` (the held nets from before, every other net from after; any other
   difference stops it), and ``flow/eco_routed.tcl`` writes the database from the joined DEF
   and times it.
5. ``eco-final``: the final database, DEF, netlist, GDS and picture.
6. ``eco-equiv``: the equivalence checker proves the ECO's final netlist equal to the
   patched RTL.

The layout has no spare cells, so this is an all-layer ECO: new cells are placed in the
rows, and every layer may be rerouted around them. A metal-only ECO would have needed spares
already laid in release 1.1.1's layout: 23 spare scan flops on core_clk leaves within reach
of the four slices and the ring register block, and spare gates for 325 logic cells of 30
kinds, mostly complex AND-OR and OR-AND cells of the 13-bit pointer selection (90 OA332,
30 OA331, 30 AO32, 26 OA211), near the same places, or spares of fewer kinds with the
logic mapped onto them, which takes more of them.

Size
----

From run 45 (runs 36 and 37, release 1.2's first build, differ only in the nets rerouted: 1,280):

======================================= ============ ==================
item                                    ECO          goal of the ECO
======================================= ============ ==================
ends changed                            38           (23 new registers and
                                                     15 bits of the ring's
                                                     response word)
new registers                           23           
logic cells copied                      325          
old cells swept                         190          
cells added (sign-off)                  354          at most 383
cells removed (sign-off)                190          at most 190
cells resized (sign-off)                0            0
old cells moved (sign-off)              0            0
nets rerouted (sign-off)                1,310        at most 1,400
======================================= ============ ==================

The 354 cells added are the 23 flops, the 325 gates and 6 buffers that repair put on new
nets. The goals were set from the patch report before the layout ECO ran (cells added: 348
copied and a 10% margin; removed: the 190 swept). Scan chains 2, 3 and 4 grew from 2,528,
2,528 and 2,529 flops to 2,530, 2,547 and 2,531, so a load now takes 2,547 shift cycles. The
scan shift simulation passes with the new lengths and fails with the old ones.

Runs
----

- Run 36: ``make final eco-final THREADS=6`` on a fresh clone of acf65cb (16 minutes from an
  empty build folder), then ``signoff run`` of both ECO configurations with ``--record``: SIGNOFF
  PASS at both, 31 passed, antenna and levels not applicable, record written. Its release 1.1.1
  and ECO DEFs equal run 37's byte for byte, and the ECO figures equal those of a trial build
  at four threads.
- Run 37: ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of 0c9f782, 2 h 14 min:
  SIGNOFF PASS for gypsum_qm and gypsum_qm_900 (30 passed, 4 not applicable) and for
  gypsum_qm_eco and gypsum_qm_eco_900 (32 passed, antenna and levels not applicable); every own
  script and view check passed; the target failed on the step described below. Excerpts are in
  ``run37/``.
- Run 38: ``make -k measure eco-equiv`` with the ECO's DEF, netlist and chain report, on run 37's
  clone at 9b44902: nothing rebuilt, every measurement passed, and the equivalence checker
  proved the ECO's final netlist equal to the patched RTL.
- Runs 39 to 44: trials of holding wires through the ECO's detailed route, on a working tree of
  9b44902 (What failed on the way). Run 41's flow became 1045da9.
- Run 45: ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of 1045da9, the release
  run: 3 h 1 min. SIGNOFF PASS for gypsum_qm and gypsum_qm_900 (30 passed, 4 not applicable;
  the final DEF equals run 37's byte for byte) and for gypsum_qm_eco and gypsum_qm_eco_900 (32
  passed, antenna and levels not applicable); the record check passed against the figures of
  run 36. Every own script, the ECO's port change (``run45/port_change.txt``) and the view checks (models within 2.7 ps, constraints within 0.01 ps, abstract) passed, every bad-input case failed as it must, and the equivalence checker proved the ECO's final netlist equal to the patched RTL. The ECO's DEF came out the same byte for byte as in run 41's working
  tree. Excerpts are in ``run45/``.

Worst paths before and after
----------------------------

From the sign-off command's slack check: release 1.1.1 (run 35) against the ECO (run 45),
in ps. The worst setup and hold at SS and the worst setup at FF stay on the transmit lanes
at both grades, which the ECO does not touch, and come out as in release 1.1.1.

Both grades give the same figures except the core_clk register-to-register group, whose
period differs. The path of each row is the same before and after.

======================== ========== ============ ========== ============ =============================================
sign-off slack item      800, 1.1.1 800, ECO     900, 1.1.1 900, ECO     path (start to end)
======================== ========== ============ ========== ============ =============================================
setup/func/SS            +96.5      +95.3        +31.2      +30.0        enq_desc[8] to u_ledger.ref_pending
output_setup/func/SS     +7.5       +7.5         +7.5       +7.5         tx0_data[6] launch to its pin
hold/func/SS             +21.3      +21.3        +21.3      +21.3        slice 3 pool count[4] to entry[170]/SI
output_hold/func/SS      +7.2       +7.2         +7.2       +7.2         tx0_data[27] launch to its pin
setup/func/FF            +154.1     +154.1       +154.1     +154.1       rx0_data[0] to its capture flop
output_setup/func/FF     +14.8      +14.8        +14.8      +14.8        tx0_data[6] launch to its pin
hold/func/FF             +8.7       +5.1         +8.7       +5.1         u_token0.cw_meta[6] to slice 3 pool entry[109]/SI
output_hold/func/FF      +20.8      +20.8        +20.8      +20.8        tx0_data[27] launch to its pin
setup/shift/SS           +3,901.7   +3,890.7     as at 800  as at 800    ring_in_frame to u_ring.frame_buffer[52]
hold/shift/FF            +8.7       +5.1         as at 800  as at 800    as hold/func/FF
======================== ========== ============ ========== ============ =============================================

So the worst setup and hold of each grade at SS and FF are: 800 MHz, SS +7.5 / +7.2 ps, FF
+14.8 / +5.1 ps; 900 MHz the same, since the lanes and the scan path that set them do not
depend on the core clock's period. The FF hold fell by 3.6 ps (0.6 ps in release 1.2's first
build): the new flops load existing leaves of the core_clk tree, and new wires beside its
trunk add coupling (Ports, below), which moves the arrivals at that scan path's ends.

Ports. In run 45 no port's pin or net changed, and no wire of a port's path, a clock tree or
a lane was rerouted but the 30 that lay over new cells' pins (besides the nets that the
patch itself changes). The lane reports of the project are the same to the digit as release
1.1.1's, and the lane ports' slacks moved by 0.2 ps at most. Other ports' worst slacks moved,
by flat timing of both layouts with the 900 MHz constraints and their own extracted wires
(``make eco-port-change``, ``run45/port_change.txt``): at SS by up to -15.5 ps on the
dequeue responses (deq_resp_data[24], +230.2 to +214.8 ps), -11.3 ps on enq_resp_valid,
-11.1 ps on ring_in_frame and -10.7 ps on enq_valid's hold; at FF by -9.3 ps at most. Every
port meets its budget. The trials of held wires below show the cause: coupling of new and
rerouted wires to wires that stay, and the new flops' load on shared clock leaves. The aim
that the ports' figures come out as in release 1.1.1 is not met, after four ways tried
(release 1.2's first build, runs 41, 42 and 43 to 44); it stays pending (see the README).

The new logic's own paths, timed by a scratch query on the sign-off command's database
and parasitics of run 36 with the 800 MHz constraints: the worst setup into a new register
is +237.8 ps at SS (from ``u_ring.access_address[8]`` to ``ecc_address_pointer[10]``), and
the worst hold into one is +17.5 ps at FF (a scan input). At 900 MHz the core clock is 139
ps shorter, which leaves about +99 ps; that figure was not timed on its own.

What failed on the way
----------------------

- The first layout ECO let repair move an old cell: ``repair_design`` shifted one threshold
  flop (``thresh[113]``) by one site, and the sign-off command's frozen check counted it. Old
  cells are now LOCKED through legalization and repair, and old instances and nets are
  dont_touch during repair.
- The first netlist patch reused a layout net wherever random simulation found it equal to
  the new one, and its exhaustive check was cut at 4,096 patterns. Sign-off's equivalence
  check then found 30 registers that differed. A net is now taken only when it is equal over
  every input combination, and the patch report shows 38 changed ends and nothing else.
- The equivalence checker ran 922 s on that faulty netlist without an answer, which is not a
  pass; on the corrected netlist it proves equivalence in 22 s.
- Run 37's ``make signoff`` failed after all four sign-off runs had passed. Its measuring
  step sets SCAN_CHAINS to the ECO's chain report for the scan shift simulation, and the ECO
  layout read its input report through the same variable, so make saw the ECO layout's
  inputs changed, started it again on its own output report, and it stopped; the ECO's
  equivalence proof, in the same make call, did not run. The views step then rebuilt the ECO
  layout with the right report, and its DEF and netlist came out equal to the first. 9b44902
  names the released report in ``eco/eco.mk``; run 38 ran the step again on run 37's clone
  and rebuilt nothing, and the proof passed.
- Holding wires: release 1.2's first build (runs 36 to 38) let the router take up 736 old
  nets beside the new cells. Trials on a working tree of 9b44902, each a build of the ECO
  layout alone (about a minute, or as said), judged by the router's violations and by
  ``make eco-port-change``'s report:

  - Run 39: a second layout session read the placed ECO from its DEF, made every net but the
    962 that the patch changes special, and routed with a global route of its own: pins of
    new cells had no access (old wires lay over them). With the 289 nets over new cells'
    pins released, the router stopped after one round with 13,761 violations, nearly all
    shorts of the routed nets on M2 and M3 against held wires. Its fresh global route already
    ran 832 tracks over capacity; the likely cause is that it did not count the held wires
    as the stage's incremental global route counts routed nets (not examined further).
  - Run 40: the same session holding only the ports' paths, clock nets and lanes (10,155
    nets): the route diverged to 22,556 violations after six rounds (9 minutes). The other
    nets had wires but no route guides in that session, the likely cause.
  - Run 41: the ECO stage's own session, from the database, with its incremental global
    route; the ports' paths, clock nets and lanes made special only for the detailed route,
    and the DEFs joined afterwards. No violation; 1,122 nets with new wiring besides the
    held ones (992 routed again, 30 of them held nets over new cells' pins, and about 130
    neighbours). This is the committed flow (1045da9).
  - Run 42: run 41 holding every net: no violation, but 289 nets over new cells' pins were
    routed again (1,251 in all), among them wires beside the receive lanes, whose clock
    ports then moved by 0.19 ps. The ports' changes were no smaller (up to -13.3 ps).
  - Run 43: run 41 with a non-default rule of three times the spacing on the nets routed
    again, to keep new wires off the held ones: 7,150 nets rerouted and -58.5 ps of setup
    in the layout tool (12 minutes). Dropped.
  - Run 44: run 42 with twice the spacing: 19,525 violations after the first round.
    Dropped.

  In runs 41 and 42 the ports' wires were those of release 1.1.1, yet their slacks moved as
  much as before (up to -15.5 and -13.3 ps at SS). The extracted parasitics show why: with
  its wiring unchanged, the core_clk trunk net ``core_clk_slices_1`` went from 8.5 to 12.1
  fF, 4.2 fF of it coupling to three new nets of the ECO and two rerouted ones laid beside
  it, which delays the slices' whole tree by about 8 ps; the launching inverter's net of
  deq_resp_data[24] (``net486``) gained 1.9 fF of coupling to two rerouted neighbours. What
  moves the ports is the new wiring's coupling to wires that stay, and the new flops' load
  on shared clock leaves, not the ports' own wires.
- At placement the layout tool's estimate read -40.1 ps of setup over the whole design, and
  repair could not mend it (279 ends, most of them old logic on estimated wires). After
  detailed routing the worst setup was +7.5 ps, on the transmit lanes as before; the
  estimate is pessimistic on wires that are in fact routed.

Mutants on the new logic
------------------------

The sign-off run's default draw of 30 and 20 mutants fell on no line of the new logic. Draws
with other seeds (``signoff run signoff/gypsum_qm_eco.toml --only mutants --seed N``, on
run 36's build) did:

====== ================= ================= =================================================
seed   all (bar 85%)     control (bar 70%) drawn in the new logic
====== ================= ================= =================================================
none   27 of 30          17 of 20          none (the run that make signoff judges)
2      26 of 30          18 of 20          ECC_ADDRESS pointer's reset condition inverted:
                                           caught by reset_lanes
3      19 of 30          15 of 20          slice 1's find_dequeue, the value after 'if
                                           (rst)' stuck at 0: caught by reset_lanes
4      25 of 30          17 of 20          ECC_ADDRESS refill bit, the value it takes on a
                                           find stuck at 0: caught by secded
5      24 of 30          17 of 20          none
6      22 of 30          15 of 20          none
====== ================= ================= =================================================

Every mutant drawn in the new logic was caught. The other draws also show that the bench's
mutant score depends on the draw: four of the five other draws fall under the bar of 85% over all modules, with 19 to 25 of 30 caught; the control draws stay over 70%. The survivors are listed in ``run36/mutant_draws.txt``. The bench is the released one (tb/ is locked),
and those survivors lie in logic that release 1.2 does not change; they are listed as a
weakness in the README.
