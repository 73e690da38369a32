Revision B by ECO
=================

This record is written by scripts/eco_disturbance.py from run ba2e335-dirty
and the sign-off reports named below. Change the generator, not the record.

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

Each record port buffer moves beside its new pin in run ba2e335-dirty, so that
every port keeps its buffer at the pin and the long wire lies on the net into
the record logic. Electrical and setup repair on the record nets then added 0
buffers and resized 0 cells. 69 cells moved, from 646 to 869 um, and antenna
repair added 56 diodes. These moves are the largest:

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision A (um)
     - Revision B (um)
     - Move (um)
   * - port_out_trk_tdata_1
     - (2512.32, 831.60)
     - (2352.00, 1685.88)
     - 869
   * - port_out_trk_tdata_36
     - (2513.28, 861.84)
     - (2251.20, 1685.88)
     - 865
   * - port_out_trk_tdata_2
     - (2521.92, 839.16)
     - (2349.12, 1685.88)
     - 864
   * - port_out_trk_tdata_5
     - (2513.28, 839.16)
     - (2340.48, 1685.88)
     - 864
   * - port_out_trk_tdata_33
     - (2519.52, 861.84)
     - (2259.84, 1685.88)
     - 864
   * - port_out_trk_tdata_4
     - (2515.20, 839.16)
     - (2343.36, 1685.88)
     - 864

The ECO log:

.. code-block:: text

   eco_revb: 67 port buffers, 134 record nets
   eco_revb: 67 pins on the north edge from x 2165.84 to 2355.92 um
   eco_revb: 134 nets to route
   eco_revb: cells 67869 at the start, added 56, removed 0, moved 69, resized 0

Disturbance
-----------

The specification allows 4% of revision A's cells to be added or moved. Cells
are counted without fill (revision A 419,773 fill cells, revision B 419,711).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ba2e335-dirty
     - Note
   * - Cells in revision A
     - 67,869
     - 
   * - Added
     - 56
     - signoff 0
   * - Moved
     - 69
     - signoff 67
   * - Added or moved
     - 125 (0.18%)
     - within the limit of 2,714
   * - Resized
     - 0
     - signoff 0
   * - Removed
     - 0
     - signoff 0
   * - Nets with other wires
     - 169
     - signoff 169
   * - Clock nets with other wires
     - 0
     - 

The signoff figures are from run ba2e335-dirty, whose frozen check reads pass.
It leaves physical-only cells out, which is why it counts none of the 56 added
diodes and not the moved diode on trk_tready.

Timing
------

Worst slack of each port group in run ba2e335-dirty, with revision B's
constraints on both layouts, in functional mode at the slow corner for setup
and the fast corner for hold. The ECO times revision A on A's own extraction
and revision B on its own, with both corners in one session. The sign-off
extracts again and times one corner a session.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A (ns)
     - Revision B (ns)
     - Revision B, signoff ba2e335-dirty (ns)
   * - pixel inputs
     - +2.121 (0 of 10 failing)
     - +2.121 (0 of 10 failing)
     - +1.911 (10 endpoints)
   * - record outputs
     - +3.103 (0 of 66 failing)
     - +2.432 (0 of 66 failing)
     - +2.143 (66 endpoints)
   * - record outputs hold
     - +0.152 (0 of 66 failing)
     - +0.289 (0 of 66 failing)
     - +0.353 (66 endpoints)
   * - record ready
     - +3.631 (0 of 6 failing)
     - +2.986 (0 of 6 failing)
     - +2.968 (6 endpoints)
   * - whole design, setup
     - +0.056
     - +0.056
     - -0.283
   * - whole design, hold
     - -0.013
     - -0.015
     - -0.018

Run ba2e335-dirty of the sign-off's timing group on revision B: antenna pass,
bench pass, clocks fail, constrained pass, corners pass, coverage pass,
crossings pass, design pass, drc pass, electrical fail, equiv pass, exceptions
pass, faults n/a, frozen pass, gatesim pass, goals pass, grid pass, ir pass,
levels n/a, lock pass, lvs pass, macros pass, mutants pass, parasitics pass,
placement pass, power pass, rebuilt n/a, record fail, routing pass, rtl pass,
sdc pass, size pass, slack fail, structure pass.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - ba2e335-dirty
     - antenna
     - pass
   * - ba2e335-dirty
     - bench
     - pass
   * - ba2e335-dirty
     - clocks
     - fail
   * - ba2e335-dirty
     - constrained
     - pass
   * - ba2e335-dirty
     - corners
     - pass
   * - ba2e335-dirty
     - coverage
     - pass
   * - ba2e335-dirty
     - crossings
     - pass
   * - ba2e335-dirty
     - design
     - pass
   * - ba2e335-dirty
     - drc
     - pass
   * - ba2e335-dirty
     - electrical
     - fail
   * - ba2e335-dirty
     - equiv
     - pass
   * - ba2e335-dirty
     - exceptions
     - pass
   * - ba2e335-dirty
     - faults
     - n/a
   * - ba2e335-dirty
     - gatesim
     - pass
   * - ba2e335-dirty
     - goals
     - pass
   * - ba2e335-dirty
     - grid
     - pass
   * - ba2e335-dirty
     - ir
     - pass
   * - ba2e335-dirty
     - levels
     - n/a
   * - ba2e335-dirty
     - lock
     - pass
   * - ba2e335-dirty
     - lvs
     - pass
   * - ba2e335-dirty
     - macros
     - pass
   * - ba2e335-dirty
     - mutants
     - pass
   * - ba2e335-dirty
     - parasitics
     - pass
   * - ba2e335-dirty
     - placement
     - pass
   * - ba2e335-dirty
     - power
     - pass
   * - ba2e335-dirty
     - rebuilt
     - n/a
   * - ba2e335-dirty
     - record
     - fail
   * - ba2e335-dirty
     - routing
     - pass
   * - ba2e335-dirty
     - rtl
     - pass
   * - ba2e335-dirty
     - sdc
     - pass
   * - ba2e335-dirty
     - size
     - pass
   * - ba2e335-dirty
     - slack
     - fail
   * - ba2e335-dirty
     - structure
     - pass

Not checked
-----------

These sign-off checks were not run on revision B for this record: .
