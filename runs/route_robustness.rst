Routing robustness: the open net of run 15 and the V0 markers of run 14
=======================================================================

Run 15 changed only the shift-mode constraints of run 14 and left one open net, and
run 14's own GDS had four DRC markers of V0.M1.AUX.3. Both came from one setting:
signals were allowed on M1, the cells' pin layer.

The open
--------

The router reported one violation::

   violation type: Open
     srcs: net:_026334_
     bbox = ( 183.8970, 192.8970 ) - ( 183.8970, 192.8970 ) on Layer M1

The point is pin B3 of ``_133787_`` (AO332x1), whose B2 and B3 synthesis tied to the
same net. The router joined B2 and B3 with two VIA12 and an M2 strap and found no way
up from that island: every M3, M4 and M5 track over it was taken, mostly by the select
nets of the read multiplexer around it ("more nets than tracks"). The placement of runs
14 and 15 is byte for byte the same. They part at the tree stage's repair, which moved a
neighbour next to the cell so that another net came to cross B3's column. No single
shape blocks the pin, so the fault follows the routing set-up and the cell type rather
than the place: routing run 14's own placement again without timing left an open of the
same kind at another tied x332 input.

The markers
-----------

All four V0.M1.AUX.3 markers (a V0 cut that M1 overhangs on every side) are the same
router shape: a net arrives on one M2 track, leaves on the next, and the router makes
the jog in M1 through the pin, with a vertical M1 segment across the pin's horizontal
stub right over its gate contact. Three masters were involved (OAI21x1, OR2x2, AO21x1).
A scan of the whole routed DEF against the kit's cell layouts found exactly these four
among 21,395 cell V0 cuts under router M1, although the deck had run on 157 of the 782
windows only.

Cause and fix
-------------

With M1 open to signals the router drew about 41,000 M1 segments and 830 M1 patches,
walled in pins (the router warned of 16 in run 14 and 96 in run 15) and ended close to what it could
close. The kit's stock flow routes signals from M2. Signals now route on M2 to M7, and
the floorplan check fails a settings file that allows M1 (``tests/cases/floorplan``).

.. list-table:: Route stage from the tree stage's database, only the layer range changed
   :header-rows: 1

   * - run
     - layers
     - walled-in pins
     - router violations
     - M1 signal wire (um)
     - detailed route (s)
   * - 14
     - M1-M7
     - 16
     - 0
     - 991
     - 67
   * - 14
     - M2-M7
     - 0
     - 0
     - 0
     - 40
   * - 15
     - M1-M7
     - 96
     - 1 (open)
     - 904
     - 89
   * - 15
     - M2-M7
     - 0
     - 0
     - 0
     - 38

The whole flow with M2-M7 (run 18, the commit of the power grid, port buffers and
chain ends) routed with no violation and no walled-in pin, where the same flow on M1-M7
had left 38 (run 16) and 15 (run 17), mostly at cell and token-memory pins. Sign-off's
DRC of run 18 found no V0.M1.AUX.3 marker (record ``closure.rst``).

Not checked: each layer setting got one flow run per layout, so this rests on four
routes and two routes without timing, not on a sweep of seeds. The route stage's timing
figures behind these runs rest on the SRAMs' typical-only views and are estimates.
