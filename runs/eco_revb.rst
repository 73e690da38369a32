Revision B by ECO
=================

This record is written by scripts/eco_disturbance.py from run closing-2b and
the sign-off reports named below. Change the generator, not the record.

Cause
-----

Revision B moves the track-record bus (trk_tdata, trk_tlast, trk_tvalid,
trk_tready) from the gap between the turned macros on the east edge to the
north edge, between the matcher column and the queue-coordinate macro. It also
gives the outside of the block more of each cycle: a pixel input delay of 3.75
ns (3.0 in A) and a track-record output delay of 5.5 ns (4.0 in A). Revision B
is made by ECO on the routed revision A (build/revb2/a/6_final.odb), with its
clock tree, macros, grid, outline and every other pin held.

Fix
---

Each record port buffer moves beside its new pin in run closing-2b, so that
every port keeps its buffer at the pin and the long wire lies on the net into
the record logic. Electrical and setup repair on the record nets then added 0
buffers and resized 0 cells. 69 cells moved, from 555 to 866 um, and antenna
repair added 61 diodes. These moves are the largest:

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision A (um)
     - Revision B (um)
     - Move (um)
   * - output12077
     - (2525.76, 861.84)
     - (2259.84, 1685.88)
     - 866
   * - output12079
     - (2518.56, 861.84)
     - (2254.08, 1685.88)
     - 865
   * - output12084
     - (2516.16, 839.16)
     - (2346.24, 1685.88)
     - 864
   * - output12051
     - (2522.88, 839.16)
     - (2354.88, 1685.88)
     - 863
   * - output12106
     - (2525.76, 842.94)
     - (2340.48, 1685.88)
     - 863
   * - output12087
     - (2523.84, 873.18)
     - (2233.92, 1685.88)
     - 863

The ECO log:

.. code-block:: text

   eco_revb: 67 port buffers, 134 record nets
   eco_revb: 67 pins on the north edge from x 2165.84 to 2355.92 um
   eco_revb: 134 nets to route
   eco_revb: cells 63285 at the start, added 61, removed 0, moved 69, resized 0

Disturbance
-----------

The specification allows 4% of revision A's cells to be added or moved. Cells
are counted without fill (revision A 437,913 fill cells, revision B 437,837).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closing-2b
     - Note
   * - Cells in revision A
     - 63,285
     - 
   * - Added
     - 61
     - signoff 0
   * - Moved
     - 69
     - signoff 67
   * - Added or moved
     - 130 (0.21%)
     - within the limit of 2,531
   * - Resized
     - 0
     - signoff 0
   * - Removed
     - 0
     - signoff 0
   * - Nets with other wires
     - 181
     - signoff 181
   * - Clock nets with other wires
     - 9
     - 

The signoff figures are from run closing-2b, whose frozen check reads pass. It
leaves physical-only cells out, which is why it counts none of the 61 added
diodes and not the moved diode on trk_tready.

The clock nets with other wires (clknet_2_1_0__36397_, clknet_2_1_0__36400_,
clknet_2_2_0__36408_,
clknet_3_1__leaf_clktrunk_u_front_u_queue_u_gate_b0_leaf_1,
clknet_4_11__leaf__36447_, clknet_4_12__leaf__36399_,
clknet_4_15__leaf__36409_, clknet_4_7__leaf__36397_, clknet_4_9__leaf__36409_)
were not taken off or edited by the ECO. The detailed router moved parts of
them to clear its own violations beside the new record wires. No clock cell
changed.

Timing
------

Worst slack of each port group in run closing-2b, with revision B's
constraints on both layouts, in functional mode at the slow corner for setup
and the fast corner for hold. The ECO times revision A on A's own extraction
and revision B on its own, with both corners in one session. The sign-off
extracts again and times one corner a session.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A (ns)
     - Revision B (ns)
     - Revision B, signoff closing-2b (ns)
   * - pixel inputs
     - +1.791 (0 of 10 failing)
     - +1.791 (0 of 10 failing)
     - +1.863 (10 endpoints)
   * - record outputs
     - +3.117 (0 of 66 failing)
     - +2.492 (0 of 66 failing)
     - +2.197 (66 endpoints)
   * - record outputs hold
     - +0.146 (0 of 66 failing)
     - +0.245 (0 of 66 failing)
     - +0.326 (66 endpoints)
   * - record ready
     - +3.442 (0 of 6 failing)
     - +3.150 (0 of 6 failing)
     - +3.165 (6 endpoints)
   * - whole design, setup
     - +0.254
     - +0.254
     - -0.030
   * - whole design, hold
     - +0.020
     - +0.020
     - +0.047

Run closing-2b of the sign-off's timing group on revision B: antenna pass,
bench pass, clocks fail, constrained pass, corners pass, coverage pass,
crossings pass, design pass, drc pass, electrical fail, equiv pass, exceptions
pass, faults n/a, frozen pass, gatesim pass, goals pass, grid pass, ir pass,
levels n/a, lock pass, lvs pass, macros pass, mutants pass, parasitics pass,
placement pass, power pass, rebuilt n/a, record error, routing pass, rtl pass,
sdc pass, size pass, slack fail, structure pass.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - closing-2b
     - antenna
     - pass
   * - closing-2b
     - bench
     - pass
   * - closing-2b
     - clocks
     - fail
   * - closing-2b
     - constrained
     - pass
   * - closing-2b
     - corners
     - pass
   * - closing-2b
     - coverage
     - pass
   * - closing-2b
     - crossings
     - pass
   * - closing-2b
     - design
     - pass
   * - closing-2b
     - drc
     - pass
   * - closing-2b
     - electrical
     - fail
   * - closing-2b
     - equiv
     - pass
   * - closing-2b
     - exceptions
     - pass
   * - closing-2b
     - faults
     - n/a
   * - closing-2b
     - gatesim
     - pass
   * - closing-2b
     - goals
     - pass
   * - closing-2b
     - grid
     - pass
   * - closing-2b
     - ir
     - pass
   * - closing-2b
     - levels
     - n/a
   * - closing-2b
     - lock
     - pass
   * - closing-2b
     - lvs
     - pass
   * - closing-2b
     - macros
     - pass
   * - closing-2b
     - mutants
     - pass
   * - closing-2b
     - parasitics
     - pass
   * - closing-2b
     - placement
     - pass
   * - closing-2b
     - power
     - pass
   * - closing-2b
     - rebuilt
     - n/a
   * - closing-2b
     - record
     - error
   * - closing-2b
     - routing
     - pass
   * - closing-2b
     - rtl
     - pass
   * - closing-2b
     - sdc
     - pass
   * - closing-2b
     - size
     - pass
   * - closing-2b
     - slack
     - fail
   * - closing-2b
     - structure
     - pass

Not checked
-----------

These sign-off checks were not run on revision B for this record: .
