Revision B by ECO
=================

This record is written by scripts/eco_disturbance.py from run revb-1 and the
sign-off reports named below. Change the generator, not the record.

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

Each record port buffer moves beside its new pin in run revb-1, so that every
port keeps its buffer at the pin and the long wire lies on the net into the
record logic. Electrical and setup repair on the record nets then added 0
buffers and resized 0 cells. 68 cells moved, from 555 to 865 um, and antenna
repair added 57 diodes. These moves are the largest:

.. list-table::
   :header-rows: 1

   * - Cell
     - Revision A (um)
     - Revision B (um)
     - Move (um)
   * - output12084
     - (2524.32, 839.16)
     - (2346.24, 1685.88)
     - 865
   * - output12079
     - (2517.12, 861.84)
     - (2254.08, 1685.88)
     - 865
   * - output12077
     - (2520.48, 861.84)
     - (2259.84, 1685.88)
     - 864
   * - output12112
     - (2518.56, 842.94)
     - (2334.72, 1685.88)
     - 863
   * - output12080
     - (2516.16, 865.62)
     - (2251.20, 1685.88)
     - 862
   * - output12051
     - (2515.20, 839.16)
     - (2354.88, 1685.88)
     - 862

The ECO log:

.. code-block:: text

   eco_revb: 67 port buffers, 134 record nets
   eco_revb: 67 pins on the north edge from x 2165.84 to 2355.92 um
   eco_revb: 134 nets to route
   eco_revb: cells 62655 at the start, added 57, removed 0, moved 68, resized 0

Disturbance
-----------

The specification allows 4% of revision A's cells to be added or moved. Cells
are counted without fill (revision A 439,051 fill cells, revision B 438,984).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run revb-1
     - Note
   * - Cells in revision A
     - 62,655
     - 
   * - Added
     - 57
     - signoff 0
   * - Moved
     - 68
     - signoff 67
   * - Added or moved
     - 125 (0.20%)
     - within the limit of 2,506
   * - Resized
     - 0
     - signoff 0
   * - Removed
     - 0
     - signoff 0
   * - Nets with other wires
     - 165
     - signoff 165
   * - Clock nets with other wires
     - 6
     - 

The signoff figures are from run revb-1-logic, whose frozen check reads pass.
It leaves physical-only cells out, which is why it counts none of the 57 added
diodes and not the moved diode on trk_tready.

The clock nets with other wires (clknet_0__36447_, clknet_4_14__leaf__36447_,
clknet_4_15__leaf__36435_, clknet_4_4__leaf__36447_, clknet_4_5__leaf__36447_,
clknet_4_8__leaf__36451_) were not taken off or edited by the ECO. The
detailed router moved parts of them to clear its own violations beside the new
record wires. No clock cell changed.

Timing
------

Worst slack of each port group in run revb-1, with revision B's constraints on
both layouts, in functional mode at the slow corner for setup and the fast
corner for hold. The ECO times revision A on A's own extraction and revision B
on its own, with both corners in one session. The sign-off extracts again and
times one corner a session.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A (ns)
     - Revision B (ns)
     - Revision B, signoff revb-1-timing (ns)
   * - pixel inputs
     - +1.796 (0 of 10 failing)
     - +1.796 (0 of 10 failing)
     - +1.672 (10 endpoints)
   * - record outputs
     - +3.013 (0 of 66 failing)
     - +2.544 (0 of 66 failing)
     - +2.322 (66 endpoints)
   * - record outputs hold
     - +0.125 (0 of 66 failing)
     - +0.260 (0 of 66 failing)
     - +0.273 (66 endpoints)
   * - record ready
     - +3.287 (0 of 6 failing)
     - +2.948 (0 of 6 failing)
     - +2.890 (6 endpoints)
   * - whole design, setup
     - -0.027
     - -0.027
     - -0.628
   * - whole design, hold
     - -0.002
     - -0.002
     - -0.022

Run revb-1-timing of the sign-off's timing group on revision B: clocks fail,
constrained pass, corners pass, electrical fail, exceptions pass, parasitics
pass, sdc pass, slack fail.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - revb-1-logic
     - equiv
     - pass
   * - revb-1-rtl
     - rtl
     - pass
   * - revb-1-layout
     - antenna
     - pass
   * - revb-1-layout
     - placement
     - pass
   * - revb-1-layout
     - routing
     - pass

Not checked
-----------

These sign-off checks were not run on revision B for this record: bench,
coverage, crossings, design, drc, faults, gatesim, goals, grid, ir, levels,
lock, lvs, macros, mutants, power, rebuilt, record, size, structure.
