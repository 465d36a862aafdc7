Runs
====

Each run of the flow gets a row here, and each run that decided something gets a record of its own
beside this file. Placed timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV and the
setup uncertainty in, and it rests on the SRAMs' typical-only views derated by 10%, so every figure
that crosses a macro is an estimate. WNS and TNS are for core_clk, and the forwarded-clock groups are
given in the records: with ideal clocks they miss by the launch flops' clock-to-output delay, and they
are judged after the clock tree. Hold is the worst hold slack of all groups. Overflow is the global
placer's final overflow, or the global router's once there is one. Area is the layout tool's design
area of cells and macros.

===== ========= ============= ========= ========= ========= ========== ========= ==========
Run   Commit    Stage reached WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC count Area (um2)
===== ========= ============= ========= ========= ========= ========== ========= ==========
1     0fbb1bf   synthesis     n/a       n/a       n/a       n/a        n/a       29,727
2     0fbb1bf   placement     -254.5    -137.6 *  +11.0     not kept   n/a       31,608
3     bc513f8   placement     +59.9     0         +26.8     0.097      n/a       31,682
4     bc513f8   routing       n/a       n/a       n/a       13,148 e   6,098 r   n/a
5     none      global route  n/a       n/a       n/a       13,207 e   stopped   n/a
6     none      global route  n/a       n/a       n/a       15,957 e   stopped   n/a
7     none      global route  n/a       n/a       n/a       15,722 e   stopped   n/a
8     542d5cd   routing       +2.35 **  0 **      -44.9 **  8 e        882 r     n/a
9     c5f7fb4   routing       +17.4 **  0 **      -44.8 **  n/a        8 r       n/a
10    1c1e289   sign-off      error     error     error     n/a        5 r, 4 d  n/a
11    b2841b5   routing       n/a       n/a       n/a       n/a        35 r      n/a
12    90fa266   routing       +2.38 *** 0 ***     -79.9 *** n/a        419 r     n/a
13    b3ef904   routing       n/a       n/a       n/a       n/a        640 r     n/a
14    5c27b0f   sign-off      met ****  0 ****    -94 ****  n/a        0 r       see record
15    f5ddcb5   routing       n/a       n/a       n/a       n/a        1 r       n/a
14r   a5d3e63   sign-off      +6.0 s    0 s       -94 s     n/a        0 r, 4 d  32,561
16    none      routing       n/a       n/a       n/a       n/a        38 r      n/a
17    none      sign-off +    +9.5 s    0 s       +4.1 s    n/a        15 r      n/a
18    e6e21ae   sign-off      +15.3 s   0 s       +4.9 s    n/a        0 r, 0 d  32,548
19    72c7151   sign-off      +0.3 s    0 s       +6.0 s    n/a        3 r, 0 d  32,519
20    f5ee682   ECO           -0.4 x    0 x       +5.7 x    n/a        0 r       n/a
21    none      ECO           +5.9 x    0 x       -9.4 x    n/a        0 r       n/a
22    none      ECO           +0.9 x    0 x       -4.6 x    n/a        0 r       n/a
23    none      ECO           +3.6 x    0 x       +3.2 x    n/a        0 r       n/a
24    d17c8d9   sign-off      +3.6 s    0 s       +3.3 s    n/a        0 r, 0 d  32,544
25    51f74aa   sign-off      +3.6 s    0 s       +3.3 s    n/a        0 r, 0 d  32,544
26    d17c8d9   900 timing    -46.6 s   -0.105 s  +3.3 s    n/a        n/a       n/a
27    none      900 timing    +0.7 s    0 s       +0.4 s    n/a        0 r       n/a
28    none      routing       n/a       n/a       n/a       n/a        n/a       n/a
29    none      clock tree    n/a       n/a       n/a       n/a        n/a       n/a
30    none      ECO           +3.0 x    0 x       -4.3 x    n/a        3 r       n/a
31    none      900 timing    +2.8 s    0 s       +4.0 s    n/a        0 r       n/a
32    none      900 timing    +10.6 s   0 s       +1.9 s    n/a        0 r       n/a
33    none      900 timing    +7.5 s    0 s       +7.2 s    n/a        0 r       n/a
34    404782c   sign-off      +7.5 s    0 s       +7.2 s    n/a        0 r, 0 d  32,458
35    00d268f   sign-off      +7.5 s    0 s       +7.2 s    n/a        0 r, 0 d  32,458
36    acf65cb   ECO sign-off  +7.5 s    0 s       +7.2 s    n/a        0 r, 0 d  32,482
37    0c9f782   sign-off      +7.5 s    0 s       +7.2 s    n/a        0 r, 0 d  32,482
38    9b44902   equivalence   n/a       n/a       n/a       n/a        n/a       n/a
39    none      ECO route     n/a       n/a       n/a       832 e      13,761 r  n/a
40    none      ECO route     n/a       n/a       n/a       n/a        22,556 r  n/a
41    none      ECO           +7.5 x    0 x       +6.0 x    n/a        0 r       n/a
42    none      ECO           +7.5 x    0 x       +6.2 x    n/a        0 r       n/a
43    none      ECO           -58.5 x   n/a       +6.0 x    n/a        0 r       n/a
44    none      ECO route     n/a       n/a       n/a       n/a        19,525 r  n/a
45    1045da9   sign-off      +7.5 s    0 s       +5.1 s    n/a        0 r, 0 d  32,482
46    bd71431   layout        +7.2 x    0 x       +8.6 x    n/a        0 r       n/a
47    none      placement     -96.8     n/a       +27.9     not kept   n/a       n/a
48    none      placement     -95.6     n/a       +27.8     not kept   n/a       n/a
49    none      placement     -95.1     n/a       +28.2     not kept   n/a       n/a
50    none      placement     -96.1     n/a       +28.2     not kept   n/a       n/a
51    none      placement     -97.2     n/a       +28.2     not kept   n/a       n/a
52    none      placement     -94.3     n/a       +28.2     0.096      n/a       n/a
53    none      sign-off      +9.1 s    0 s       +4.8 s    n/a        0 r, 0 d  33,046
54    e1d1686   sign-off      +9.1 s    0 s       +4.8 s    n/a        0 r, 0 d  33,046
55    none      ECO mapping   n/a       n/a       n/a       n/a        n/a       n/a
56    none      ECO route     -2574 x   -45.9 x   +4.8 x    n/a        0 r       33,046
57    none      ECO mapping   -545 m    n/a       n/a       n/a        n/a       n/a
58    none      layout        +8.8 x    0 x       +4.8 x    n/a        0 r       n/a
59    none      layout        +9.1 x    0 x       +3.9 x    n/a        0 r       n/a
60    9c9aa29   sign-off      +11.3 s   0 s       +8.6 s    n/a        0 r, 0 d  32,981
61    ec2d596   sign-off      +11.3 s   0 s       +8.6 s    n/a        0 r, 0 d  32,981
62    03eeb3a   sign-off      +5.8 s    0 s       +6.0 s    n/a        0 r, 0 d  34,458
63    none      sign-off      +9.5 s    0 s       +3.0 s    n/a        0 r, 0 d  34,319
64    3ce861e   sign-off      +6.6 s    0 s       +6.8 s    n/a        0 r, 0 d  34,510
65    a941edd   routing       +8.3 x    0 x       +1.1 x    n/a        0 r       n/a
66    none      routing       +10.1 x   0 x       +3.5 x    n/a        0 r       n/a
67    fac4387   sign-off      +10.2 s   0 s       +5.0 s    n/a        0 r, 0 d  34,698
68    db5a01b   routing       +6.3 x    0 x       +6.8 x    n/a        0 r       n/a
69    6a172fa   routing       +6.3 x    0 x       +6.8 x    n/a        0 r       n/a
70    none      routing       +6.3 x    0 x       +4.7 x    n/a        0 r       n/a
71    18d7bfe   sign-off      +7.3 s    0 s       +4.1 s    n/a        0 r, 0 d  34,464
===== ========= ============= ========= ========= ========= ========== ========= ==========

\* all groups; the core_clk share of run 2's TNS was not kept. \*\* over both modes at SS and FF, on
extracted wires, as the layout tool's timer sees them. ``e``: global-route gcell edges over the
adjusted capacity. ``r``: the detailed router's own violation count. ``d``: markers of the sign-off DRC
check. \*\*\* on the global routes' estimate, since extraction refused the layout. Runs 5 to 7 were trials
of one change each on a copy of the tree; run 8's flow was then committed. From run 10 on, each run is
a clean clone of the commit named. \*\*\*\* by the sign-off command on extracted wires: func met at SS,
TT and FF; the hold miss is the shift mode's transmit pins. Run 14r is run 14's flow on a clean clone,
with the outline fixed, and repeats its figures exactly. Runs 16, 17, 21, 22 and 23 were built in a
working tree or a copy of it and are not a commit's: 23 holds the content of 870bb64, and 24, its clean
clone at the next commit, repeats it to the picosecond. ``s``: by the sign-off command over both modes at
SS, TT and FF, all groups, the transmit lanes' window included, which sets both the worst setup and hold
from run 20 on. ``x``: by the ECO stage's timer on its own extraction, over both modes at SS and FF.
``+``: ``--only slack,electrical,clocks,ir,routing``. Run 19's three router violations were left by the
routing stage and cleared by the ECO stage's router pass. Area is sign-off's cell area plus 18,138 um2 of
macros. From run 26 on, ``s`` is the sign-off command's figure for the 900 MHz configuration, and ``900
timing`` is ``--only slack,clocks,electrical,routing`` (run 26 also sdc, constrained and exceptions) on
that run's layout; run 26 timed run 24's layout. Runs 27 to 33 were built in a working tree with the 900
MHz constraints, and their scripts are those of 615ffbf for run 33 and earlier states of them before. Runs 36 to 38 are release 1.2's ECO, and their
figures are the ECO layout's (release 1.1.1's of run 37 equal run 35's). Run 36 was ``make final
eco-final THREADS=6`` on a fresh clone of acf65cb and both ECO configurations with ``--record``. Run
37 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of 0c9f782; the target failed
after all four sign-off runs had passed, since its measuring step restarted the ECO layout and the
ECO's equivalence proof did not run. Run 38 was that step again, ``make -k measure eco-equiv`` with
the ECO's files, on run 37's clone at 9b44902. Runs 39 to 44 were trials of the ECO's detailed route with held
wires, each a build of the ECO layout alone in a working tree of 9b44902 (39 and 40 in a second session
from the placed DEF, 41 to 44 in the ECO stage's own session); run 41's flow was committed as 1045da9.
Run 45 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of 1045da9, the release run of
release 1.2. Runs 46 to 53 are release 1.3's: run 46 was ``make final THREADS=6`` on a clone of bd71431,
release 1.3's RTL laid out without spare cells, whose figures are the layout tool's after its ECO stage;
runs 47 to 52 were trials of the spare plan at placement (``make place THREADS=4`` in a working tree,
WNS with ideal clocks, hold after placement repair), judged by the spare report; run 53 was ``make final
THREADS=6`` in a working tree holding the content of ce144dd (8a997c3's flow), then the sign-off command
on both configurations with ``--record``, the project's own measurements, the views and their checks,
and the ECO stage on it with no change. Run 54 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh
clone of e1d1686, the release run of release 1.3 (1 h 20 min); its final DEF equals run 53's byte for byte.
Runs 55 and 56 are release 1.4's, on run 53's database: run 55 was the shaping of the change, ``make
eco-spares`` and its steps in working trees of 51d5b5e; run 56 was ``make eco-layout eco-final eco-picture
THREADS=6`` in a working tree with aebb0d3's flow, the equivalence proof, the sign-off command's frozen
and goals checks and its lock, design, bench, coverage and mutant checks on the ECO configuration, and a
whole run of the 900 MHz ECO configuration; its figures are the ECO stage's timer's. Run 57 was the
reshaping of the change into prefix adders over register stages, in a working tree of the commit that
records it: ``make eco-remap``, the mapping with its outputs kept although it failed (2 cells without a
spare), and ``flow/eco_estimate.tcl``. ``m``: the change's worst setup at SS with the 900 MHz
constraints on wires estimated from the placement, which reads -38 ps on run 53's database where the
sign-off command met setup; no layout was built. Runs 58 to 61 are release 1.3.1's, the mended RTL laid out anew: run 58 was ``make final
THREADS=4`` at d96528c, release 1.3's RTL on this machine, which repeats run 54's timing, with the clock
report's new skew; run 59 was ``make final THREADS=4`` in a working tree with the readies and the die id
mended; run 60 was ``make final THREADS=6`` in the working tree of 9c9aa29 (its RTL and flow), then both
sign-off configurations with ``--record``, the project's own measurements, the views and their checks;
run 61 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of ec2d596, the release run; its final DEF equals run 60's byte for byte.
Runs 62 to 64 are release 1.3.2's, the unlink of rejected cells: run 62 was ``make final THREADS=8`` in
the working tree of 03eeb3a, then the 900 MHz configuration with ``--only`` its layout and timing checks;
run 63 was ``make final THREADS=6`` on a clone holding 8255c3d's sources, then both sign-off
configurations with ``--record``, the project's own measurements, the views and their checks; run 64 was
the release run, the steps of make signoff with ``--record`` on both configurations, on a fresh clone of
3ce861e. Run 63 needed the ECO stage's second round, run 64 one round.
Runs 65 to 67 are release 1.3.3's, the purge walk held for a running unlink: run 65 was ``make final
THREADS=6`` on a fresh clone of a941edd and the project's own measurements, whose clock report missed
the skew with OCV; run 66 was ``make final THREADS=6`` again in that clone with the taps balanced on
global routes (the content of 88911fc's flow but for a comment), and its clock report; run 67 was the
release run, ``make final THREADS=6`` on a fresh clone of 88911fc, then at fac4387 (no layout input
changed, and no stage ran again) both sign-off configurations with ``--record``, the project's own
measurements, the views and their checks. Run 67's final DEF equals run 66's byte for byte.
Runs 68 to 71 are release 1.3.4's, the refresh walk's counts after a purge: run 68 was ``make final
THREADS=8`` on a fresh clone of db5a01b (the mended RTL) and the project's own measurements, whose
clock report missed the skew with OCV; run 69 was ``make final THREADS=6`` on a fresh clone of
6a172fa, with the same layout inputs, and gave the same layout and miss; run 70 was the ECO and
finishing stages again on run 68's clone with 30f1e0f's ECO stage, which trims core_clk's taps on the
extracted wires, and its clock report; run 71 was the release run, ``make final THREADS=6`` and both
sign-off configurations with ``--record`` on a fresh clone of 30f1e0f, then at 18d7bfe (no layout
input changed) the project's own measurements, the views and their checks. Run 71's final DEF
equals run 70's byte for byte.

Records:

* ``first_synthesis.rst``: runs 1 and 2, the cell count, ``COALESCE_QUEUES`` and the outline.
* ``placement_timing.rst``: runs 2 and 3, the long paths of the first placement and their fixes.
* ``routing_congestion.rst``: runs 4 to 9, overflow along the link fences and at the notch pins.
* ``signoff_first.rst``: runs 10 to 13, the first sign-off runs and the router's last violations.
* ``signoff_run14.rst``: run 14, the first layout that routes clean, and its full sign-off; excerpts of
  the project's own reports in ``run14/``.
* ``closure.rst``: runs 14r to 24, run 14's open items fixed at their causes, and the closing run.
* ``route_robustness.rst``: the open net of run 15 and the V0.M1.AUX.3 markers of run 14, from one
  cause: signals routed on M1.
* ``power_grid.rst``: the grid trials at placement and the static drop from 7.2% to under 2%.
* ``run24/``, ``run34/``: excerpts of those runs' sign-off and own reports. ``layout.png`` was the final
  stage's picture of run 34 until release 1.2.
* ``speed_grade.rst``: runs 26 to 34, the 900 MHz speed grade: the paths that missed on release 1.0's
  layout, the layout built for 900 MHz, and the transmit lanes' balance.
* ``bench_refresh_bound.rst``: run 35 (release 1.1.1), the window run's refresh deadline counted in
  time, the planted fault that halves the refresh rate, and both grades signed off; excerpts in
  ``run35/``.
* ``eco_ecc_address.rst``: runs 36 to 45, release 1.2: the ECC_ADDRESS register as a functional ECO
  on the routed layout of release 1.1.1, its size against its goals, the worst paths before and
  after, the ports, the trials of held wires, what failed on the way, and the mutants drawn in the
  new logic; excerpts in ``run36/`` (mutant draws with other seeds), ``run37/`` (release 1.2's first
  build) and ``run45/`` (the release run). ``layout.png`` was the ECO's final picture of run 45,
  reduced to 720 pixels by ImageMagick.
* ``eco_free_lost.rst``: runs 55 to 57, release 1.4 in work: FREE_LOST as a metal-only change, the
  spare supply near it, the shapings and the mapping onto the spares, the route with every other wire
  held, the frozen check and what misses; picture ``eco_free_lost.png``.
* ``spare_cells.rst``: runs 46 to 53 and the release run of release 1.3: the spare plan, how it was sized
  from release 1.2's change and placed, its measurement, the bad case, the layout before and after the
  spares and what moved with them; pictures ``spare_cells_before.png`` and ``spare_cells.png``; excerpts
  in ``run53/`` (the ECO stage with no change) and ``run54/`` (the release run). ``layout.png`` was
  the final picture of run 54 until release 1.3.1.
* ``unlink.rst``: runs 62 to 64, release 1.3.2: the tests of the unlink and their failing lines, the
  layout, the ECO stage's second round, the equivalence check's missing answer and its cause, and the
  release run; excerpts in ``run64/``. ``layout.png`` was the final picture of run 64 until release
  1.3.3.
* ``purge_walk.rst``: runs 65 to 67, release 1.3.3: the purge walk's test and its failing lines, the
  clock report's skew miss on the first layout and the taps balanced on global routes, and the release
  run; excerpts in ``run67/``. ``layout.png`` was the final picture of run 67 until release 1.3.4.
* ``refresh_purge.rst``: runs 68 to 71, release 1.3.4: the refresh walk's test and its failing lines,
  the skew miss of the first layout and its cause, the tap trim in the ECO stage, the spare report's
  new misses, and the release run; excerpts in ``run71/``. ``layout.png`` is now the final picture of
  run 71, reduced to 720 pixels by ImageMagick.
* ``mended_rtl.rst``: runs 58 to 61, release 1.3.1: the tests of the six mends and their failing lines
  on release 1.3's RTL, the clock report's skew with OCV, the layout of the mended RTL, the spare report's
  two misses, and the release run; excerpts in ``run61/``. ``layout.png`` was the final picture of run
  61 until release 1.3.2.
* ``views_check.rst``: the hand-off views of run 18 and the check of their Liberty models against flat
  timing, with the result of run 14, and run 25 (release 1.0.1), whose views stand alone and are all
  checked; its excerpts are in ``run25/``.
