Revision B by ECO
=================

This record is written by scripts/eco_disturbance.py from run closing-4 and
the sign-off reports named below. Change the generator, not the record.

Cause
-----

Revision B moves the track-record bus (trk_tdata, trk_tlast, trk_tvalid,
trk_tready) from the gap between the turned macros on the east edge to the
north edge, between the matcher column and the queue-coordinate macro. It also
gives the outside of the block more of each cycle: a pixel input delay of 3.75
ns (3.0 in A) and a track-record output delay of 5.5 ns (4.0 in A). Revision B
is made by ECO on the routed revision A (build/revb/a/6_final.odb), with its
clock tree, macros, grid, outline and every other pin held.

Fix
---

Each record port buffer moves beside its new pin in run closing-4, so that
every port keeps its buffer at the pin and the long wire lies on the net into
the record logic. Electrical and setup repair on the record nets then added 0
buffers and resized 0 cells. 68 cells moved, from 573 to 867 um, and antenna
repair added 39 diodes. These moves are the largest:

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision A (um)
     - Revision B (um)
     - Move (um)
   * - port_out_trk_tdata_0
     - (2521.92, 835.38)
     - (2354.88, 1685.88)
     - 867
   * - port_out_trk_tdata_3
     - (2514.24, 839.16)
     - (2346.24, 1685.88)
     - 863
   * - port_out_trk_tdata_1
     - (2516.16, 839.16)
     - (2352.00, 1685.88)
     - 862
   * - port_out_trk_tdata_6
     - (2515.68, 842.94)
     - (2337.60, 1685.88)
     - 862
   * - port_out_trk_tdata_9
     - (2523.84, 846.72)
     - (2328.96, 1685.88)
     - 861
   * - port_out_trk_tdata_7
     - (2525.76, 846.72)
     - (2334.72, 1685.88)
     - 861

The ECO log:

.. code-block:: text

   eco_revb: 67 port buffers, 134 record nets
   eco_revb: 67 pins on the north edge from x 2165.84 to 2355.92 um
   eco_revb: 134 nets to route
   eco_revb: cells 62358 at the start, added 39, removed 0, moved 68, resized 0

Disturbance
-----------

The specification allows 4% of revision A's cells to be added or moved. Cells
are counted without fill (revision A 436,825 fill cells, revision B 436,776).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closing-4
     - Note
   * - Cells in revision A
     - 62,358
     - 
   * - Added
     - 39
     - signoff 0
   * - Moved
     - 68
     - signoff 67
   * - Added or moved
     - 107 (0.17%)
     - within the limit of 2,494
   * - Resized
     - 0
     - signoff 0
   * - Removed
     - 0
     - signoff 0
   * - Nets with other wires
     - 162
     - signoff 162
   * - Clock nets with other wires
     - 2
     - 

The signoff figures are from run closing-4, whose frozen check reads pass. It
leaves physical-only cells out, which is why it counts none of the 39 added
diodes and not the moved diode on trk_tready.

The clock nets with other wires (clknet_4_3_0__36431_,
clknet_4_9__leaf__36388_) were not taken off or edited by the ECO. The
detailed router moved parts of them to clear its own violations beside the new
record wires. No clock cell changed.

Timing
------

Worst slack of each port group in run closing-4, with revision B's constraints
on both layouts, in functional mode at the slow corner for setup and the fast
corner for hold. The ECO times revision A on A's own extraction and revision B
on its own, with both corners in one session. The sign-off extracts again and
times one corner a session.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A (ns)
     - Revision B (ns)
     - Revision B, signoff closing-4 (ns)
   * - pixel inputs
     - +1.741 (0 of 10 failing)
     - +1.741 (0 of 10 failing)
     - +1.650 (10 endpoints)
   * - record outputs
     - +2.832 (0 of 66 failing)
     - +2.097 (0 of 66 failing)
     - +2.054 (66 endpoints)
   * - record outputs hold
     - +0.270 (0 of 66 failing)
     - +0.338 (0 of 66 failing)
     - +0.245 (66 endpoints)
   * - record ready
     - +3.941 (0 of 6 failing)
     - +3.580 (0 of 6 failing)
     - +3.357 (6 endpoints)
   * - whole design, setup
     - +0.513
     - +0.513
     - +0.098
   * - whole design, hold
     - +0.044
     - +0.044
     - +0.049

Run closing-4 of the sign-off's timing group on revision B: antenna pass,
bench pass, clocks pass, constrained pass, corners pass, coverage pass,
crossings pass, design pass, drc pass, electrical pass, equiv pass, exceptions
pass, faults n/a, frozen pass, gatesim pass, goals pass, grid pass, ir pass,
levels n/a, lock pass, lvs pass, macros pass, mutants pass, parasitics pass,
placement pass, power pass, rebuilt n/a, record pass, routing pass, rtl pass,
sdc pass, size pass, slack pass, structure pass.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - closing-4
     - antenna
     - pass
   * - closing-4
     - bench
     - pass
   * - closing-4
     - clocks
     - pass
   * - closing-4
     - constrained
     - pass
   * - closing-4
     - corners
     - pass
   * - closing-4
     - coverage
     - pass
   * - closing-4
     - crossings
     - pass
   * - closing-4
     - design
     - pass
   * - closing-4
     - drc
     - pass
   * - closing-4
     - electrical
     - pass
   * - closing-4
     - equiv
     - pass
   * - closing-4
     - exceptions
     - pass
   * - closing-4
     - faults
     - n/a
   * - closing-4
     - gatesim
     - pass
   * - closing-4
     - goals
     - pass
   * - closing-4
     - grid
     - pass
   * - closing-4
     - ir
     - pass
   * - closing-4
     - levels
     - n/a
   * - closing-4
     - lock
     - pass
   * - closing-4
     - lvs
     - pass
   * - closing-4
     - macros
     - pass
   * - closing-4
     - mutants
     - pass
   * - closing-4
     - parasitics
     - pass
   * - closing-4
     - placement
     - pass
   * - closing-4
     - power
     - pass
   * - closing-4
     - rebuilt
     - n/a
   * - closing-4
     - record
     - pass
   * - closing-4
     - routing
     - pass
   * - closing-4
     - rtl
     - pass
   * - closing-4
     - sdc
     - pass
   * - closing-4
     - size
     - pass
   * - closing-4
     - slack
     - pass
   * - closing-4
     - structure
     - pass

Not checked
-----------

These sign-off checks were not run on revision B for this record: .
