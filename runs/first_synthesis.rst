First synthesis and the size of the design
==========================================

Run 1 synthesized the whole RTL at the real clock with ``COALESCE_QUEUES`` at its planned 16, and
run 2 repeated it at 8 before the first placement (commit 0fbb1bf for both, the first with the
parameter at 16 in the working tree). The synthesis tool's summary lines::

  run 1: [FLOW-040] 79359 cells, 19620 of them registers, area 29727.1
  run 2: [FLOW-040] 74042 cells, 18771 of them registers, area 29034.6

The plan had estimated 50,000 placed instances. Each step of ``COALESCE_QUEUES`` moves about 660
cells over the three windows (5,317 cells over 8 steps), twice the plan's figure, and the whole
range from 8 to 32 cannot bring the count near 50,000. The parameter is set to 8, the value nearest
the plan, and the planned size is corrected instead of padded or cut.

The registers explain most of the difference. The three receive FIFOs alone hold 32 messages of 57
bits in flops (5,472 registers), the result stores and token trackers 128-bit vectors per link, and
the plan's figure of 11,000 scan flops became 18,786. Placement adds about 8,400 buffers and
repeaters (run 3 placed 83,148 cells from 74,720).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 3 (commit bc513f8)
   * - placed instances
     - 50,000
     - 83,148
   * - scan flops
     - about 11,000
     - 18,786
   * - standard-cell area
     - 8,000 um2
     - 11,187 um2 after synthesis
   * - macro area
     - 18,140 um2
     - 18,138 um2
   * - L core area at 52%
     - 50,300 um2
     - 56,394 um2
   * - bounding box
     - about 320 x 210 um
     - 335.8 x 223.8 um core, 337.9 x 226.0 um die

The corrected planned size is 83,000 placed instances, which is within the specification's ceiling
of 100,000 cells. The utilization of the placed design over the L is 56.5% (floorplan check of run
3), under the ceiling of 60% that the flow allows before the clock tree.
