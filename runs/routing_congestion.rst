Routing: congestion along the link fences
=========================================

Run 4 took the placement of run 3 (commit bc513f8) through the clock trees and routing. After the
trees the worst slack was -39.7 ps for setup and -53.1 ps for hold, before the repair in the routing
stage. The global router reported overflow against the adjusted capacity, and the detailed router
stopped with violations left::

  [INFO GRT-9010] 15202 gcell edges exceed the adjusted capacity by 24248 tracks; all have free tracks.
  [INFO GRT-9010] 13148 gcell edges exceed the adjusted capacity by 19644 tracks; all have free tracks.
  route: 6098 router violations, 0 antenna nets

The violations lay in a band at y = 160 to 180 um across the upper arm and in a strip at x = 140 to
160 um in the lower arm. Two runs tried the placement first, and neither helped:

========= ================================================================= =====================
Run       Change                                                            Overflowing edges
========= ================================================================= =====================
4         none (commit bc513f8)                                             15,202
5         routability-driven placement, density 0.60                        13,207
6         ledger banks against the north edge, 10 um channels               15,957
7         link regions only suggested, not fenced                           15,722
8         no region for whole adapters, lane rows kept (commit 542d5cd)     10
========= ================================================================= =====================

Binning the congestion report by 12 um showed the cause (run 6, edges over capacity per bin, in
tens)::

           168 180 192 204 216 228 240 252 264 276 288 300 312 324 336
   156      46  61  54  69  96 117 120 128 163 175 110 201 224 198  37

The overflow sat on the fence lines themselves: y = 160.7 to 164.7 um, the top edge of the regions of
links 0 and 1, x = 168 um, the west edge of link 1, and x = 142.5 to 145.9 um, the west edge of link 2.
The nets there were receive-FIFO words and result-store bits of the links. The regions held every
named register of an adapter, and the placer pulled those registers towards the ledger and the
engine until they piled up against the fence, with all their nets crossing it. A suggested region
was still kept as a fence. Run 8 drops the adapter regions and keeps only the two-row lane regions
at the pins; the adapters still lie at their lanes and token memories by their connections, and the
overflow fell to 10 edges::

  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
  route: 882 router violations, 0 antenna nets

The 882 violations left by run 8 are at the lane pins on the notch's edges::

  [WARNING DRT-9950] 418 violations lie between ports or fixed metal and a notch of the die, which
  counts as an obstruction (first: rx0_data[0]). No wire mends them.
  Violations left: 241 RightWayOnGridOnly on M5, 140 Lef58SpacingEndOfLine on M5, 140 Metal Spacing
  on M4, 140 Short on M5, 70 Lef58SpacingEndOfLine on M4, 69 RightWayOnGridOnly on M4, ...

The pins were placed at computed positions off the routing tracks, and on the notch they touch the
notch's edge, which the router takes for an obstruction. Run 9 puts every pin on a track of its
layer and sets the notch pins 0.1 um in from the notch's edge.

Run 8 after routing, on extracted wires, over both modes at SS and FF as the layout tool's timer sees
them: setup WNS +2.35 ps, hold WNS -44.9 ps. All 60 hold
misses are transmit data against its forwarded clock on lane tx0, whose forwarded clock reaches
its pin 349 ps after tx_clk through delay cells matched to the launch row; with 5% OCV on both
branches and the 10 ps hold uncertainty the matched paths no longer fit the +-50 ps window. This is
left to the next closure step.
