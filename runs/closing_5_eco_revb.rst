Revision B by ECO
=================

This record is written by scripts/eco_disturbance.py from run closing-5 and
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

Each record port buffer moves beside its new pin in run closing-5, so that
every port keeps its buffer at the pin and the long wire lies on the net into
the record logic. Electrical and setup repair on the record nets then added 0
buffers and resized 0 cells. 68 cells moved, from 613 to 910 um, and antenna
repair added 48 diodes. These moves are the largest:

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision A (um)
     - Revision B (um)
     - Move (um)
   * - port_out_trk_tvalid
     - (2511.36, 842.94)
     - (2167.68, 1685.88)
     - 910
   * - port_out_trk_tdata_0
     - (2516.16, 827.82)
     - (2354.88, 1685.88)
     - 873
   * - port_out_trk_tdata_5
     - (2521.44, 839.16)
     - (2340.48, 1685.88)
     - 866
   * - port_out_trk_tdata_53
     - (2523.84, 884.52)
     - (2202.24, 1685.88)
     - 863
   * - port_out_trk_tdata_2
     - (2518.08, 839.16)
     - (2349.12, 1685.88)
     - 863
   * - port_out_trk_tdata_46
     - (2523.84, 876.96)
     - (2222.40, 1685.88)
     - 863

The ECO log:

.. code-block:: text

   eco_revb: 67 port buffers, 134 record nets
   eco_revb: 67 pins on the north edge from x 2165.84 to 2355.92 um
   eco_revb: 134 nets to route
   eco_revb: cells 63249 at the start, added 48, removed 0, moved 68, resized 0

Disturbance
-----------

The specification allows 4% of revision A's cells to be added or moved. Cells
are counted without fill (revision A 435,735 fill cells, revision B 435,675).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closing-5
     - Note
   * - Cells in revision A
     - 63,249
     - 
   * - Added
     - 48
     - signoff 0
   * - Moved
     - 68
     - signoff 67
   * - Added or moved
     - 116 (0.18%)
     - within the limit of 2,529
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

The signoff figures are from run closing-5, whose frozen check reads pass. It
leaves physical-only cells out, which is why it counts none of the 48 added
diodes and not the moved diode on trk_tready.

The clock nets with other wires (clknet_4_11__leaf__36375_,
clknet_4_8__leaf_clk_fabric_regs) were not taken off or edited by the ECO. The
detailed router moved parts of them to clear its own violations beside the new
record wires. No clock cell changed.

Timing
------

Worst slack of each port group in run closing-5, with revision B's constraints
on both layouts, in functional mode at the slow corner for setup and the fast
corner for hold. The ECO times revision A on A's own extraction and revision B
on its own, with both corners in one session. The sign-off extracts again and
times one corner a session.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A (ns)
     - Revision B (ns)
     - Revision B, signoff closing-5 (ns)
   * - pixel inputs
     - +1.775 (0 of 10 failing)
     - +1.774 (0 of 10 failing)
     - +1.784 (10 endpoints)
   * - record outputs
     - +2.863 (0 of 66 failing)
     - +2.136 (0 of 66 failing)
     - +2.004 (66 endpoints)
   * - record outputs hold
     - +0.326 (0 of 66 failing)
     - +0.450 (0 of 66 failing)
     - +0.402 (66 endpoints)
   * - record ready
     - +3.816 (0 of 6 failing)
     - +3.272 (0 of 6 failing)
     - +3.125 (6 endpoints)
   * - whole design, setup
     - +0.528
     - +0.528
     - +0.176
   * - whole design, hold
     - +0.021
     - +0.021
     - +0.039

Run closing-5 of the sign-off's timing group on revision B: antenna pass,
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
   * - closing-5
     - antenna
     - pass
   * - closing-5
     - bench
     - pass
   * - closing-5
     - clocks
     - pass
   * - closing-5
     - constrained
     - pass
   * - closing-5
     - corners
     - pass
   * - closing-5
     - coverage
     - pass
   * - closing-5
     - crossings
     - pass
   * - closing-5
     - design
     - pass
   * - closing-5
     - drc
     - pass
   * - closing-5
     - electrical
     - pass
   * - closing-5
     - equiv
     - pass
   * - closing-5
     - exceptions
     - pass
   * - closing-5
     - faults
     - n/a
   * - closing-5
     - gatesim
     - pass
   * - closing-5
     - goals
     - pass
   * - closing-5
     - grid
     - pass
   * - closing-5
     - ir
     - pass
   * - closing-5
     - levels
     - n/a
   * - closing-5
     - lock
     - pass
   * - closing-5
     - lvs
     - pass
   * - closing-5
     - macros
     - pass
   * - closing-5
     - mutants
     - pass
   * - closing-5
     - parasitics
     - pass
   * - closing-5
     - placement
     - pass
   * - closing-5
     - power
     - pass
   * - closing-5
     - rebuilt
     - n/a
   * - closing-5
     - record
     - pass
   * - closing-5
     - routing
     - pass
   * - closing-5
     - rtl
     - pass
   * - closing-5
     - sdc
     - pass
   * - closing-5
     - size
     - pass
   * - closing-5
     - slack
     - pass
   * - closing-5
     - structure
     - pass

Not checked
-----------

These sign-off checks were not run on revision B for this record: .
