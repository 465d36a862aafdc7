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
===== ========= ============= ========= ========= ========= ========== ========= ==========

\* all groups; the core_clk share of run 2's TNS was not kept. \*\* over both modes at SS and FF, on
extracted wires, as the layout tool's timer sees them. ``e``: global-route gcell edges over the
adjusted capacity. ``r``: the detailed router's own violation count. Runs 5 to 7 were trials of one
change each on a copy of the tree; run 8's flow was then committed.

Records:

* ``first_synthesis.rst``: runs 1 and 2, the cell count, ``COALESCE_QUEUES`` and the outline.
* ``placement_timing.rst``: runs 2 and 3, the long paths of the first placement and their fixes.
* ``routing_congestion.rst``: runs 4 to 9, overflow along the link fences and at the notch pins.
