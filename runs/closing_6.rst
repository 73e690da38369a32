Run closing-6: the bases with closed spare gates, and steppings A1 and B1 not built
===================================================================================

Closing-6 was one ``make signoff`` in a clean clone of commit a9e5bf3, with
``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads, from 18:40 to 20:35 UTC while other runs shared the machine.
Revision A's GDS came after 85 minutes. The target exited with status 2.
It decided that the bases with closed spare gates sign off, and that the
release make target still had two faults of its own.

What the run gave
-----------------

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
     - Own checks
   * - ``ftrk`` (A)
     - SIGNOFF OPEN, 28 passed, open: record
     - every check passed: views, idle power 9.1% of full load, four-state
       simulation, scan flush, clock tree report in functional and shift
       mode at the slow and typical corners, floorplan check
   * - ``ftrk_revb`` (B)
     - SIGNOFF OPEN, 29 passed, open: record (run by hand on the same
       build after its GDS was made, see below)
     - not run in full: no views, so no idle power, scan flush or clock
       tree report; the floorplan check failed on three items (below)
   * - ``ftrk_a1``, ``ftrk_b1``
     - not run: no database
     - failed for want of a database

The sign-off lines::

   SIGNOFF OPEN ftrk (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN ftrk_revb (not signed off): 29 passed; open: record; not applicable: lock, rebuilt, levels, faults

``record`` is open because the spares moved the recorded figures (cell area
1.2540e6 um2 against 1.2166e6, wire length 4.144e6 um against 3.978e6,
excepted endpoints 2,620 against 2,286, exceptions 11 against 10). No
``signoff run --record``, second ``signoff run`` or ``--release`` was made,
since the steppings have no database.

Faults of the make target
-------------------------

* The stepping's map and ECO were two goals of one sub-make. Under the
  target's ``-j4`` they ran side by side, and the ECO stopped at once for
  want of the plan that the map had not yet written. A1 and B1 were never
  built. Fixed in de62695.
* Revision B's finish and GDS were also two goals of one sub-make. The GDS
  merge ran before the finish wrote the DEF and failed, so ``make revb``
  failed, B's sign-off and views did not run, and B's own checks ran on a
  database without a GDS. Fixed in e8af6e0, with the same change for A's
  ECO stage and the stepping's report. B's GDS was then made on the same
  build with the flow's own ``do-gds`` and signed off by hand.

Revision B's floorplan check
----------------------------

The floorplan check had never run on revision B. On closing-6's B it fails
three items, all from the ECO that moves the record port to the north
edge::

   check_floorplan: FAIL  67 pins of trk_* on the east edge trk_tdata[0] (north), ...
   check_floorplan: FAIL  islands within 250.0 um of the configuration or record unit hold both clocks and the rest one spare_12_8 lies 80 um from a unit cell with one clock; spare_10_8 lies 63 um from a unit cell with one clock
   check_floorplan: FAIL  2645 logic cells of clk_fabric within 250 um of a spare flip-flop of that clock, the farthest 355 um (port_in_trk_tready) 37 beyond

The first is the check holding revision A's pin edges on B. The other two
are real: B's 37 record port buffers stand on the north edge up to 355 um
from a fabric spare flip-flop, and two islands near them carry one clock.
Revision B's spares were planned on A's placement.

Timing of revision A
--------------------

Setup at the slow corner is +0.053 ns (B the same), against +0.428 ns in
dev-s3 and +0.176 ns in closing-5, and hold at the fast corner +0.038 ns
(B +0.038 ns). The worst path is the same as dev-s3's
(``runs/closing_6_timing.txt``): from the window unit's
``position_column[1]`` through seven placer buffers to ``window[486]``. In
closing-6 one of them, ``place23329``, is a ``buf_1`` driving 240 fF at
1.51 ns slew, where dev-s3 had a ``buf_2`` at 0.72 ns, and the window
gate's output carries 54 fF against 24 fF. The spares change the
placement around that broadcast net from run to run. Its repair was not
reworked.

Steppings on closing-6's bases
------------------------------

After the run, the ECO of later commits ran on closing-6's A and B final
databases in a separate clone (``make a1`` and ``make b1`` with
``STEP_A1_SOURCE`` and ``STEP_B1_SOURCE`` set, 4 threads), as development
runs of the ECO, not as part of closing-6:

* Commit de62695, with dev-e1's ECO: the router ends with 14 markers, all on a
  net's own held wiring, but the rule check of the spliced windows finds
  five faults and the ECO stops with no database, as it must. Three are
  Metal2 minimum-area faults on the tie-low nets of the three opened spare
  gates (``spare_clkgate_core_2``, ``spare_clkgate_fabric_3`` and
  ``_4``), whose stubs stayed when GATE left them. Two are one short of
  ``net26178`` to ``pix_tdata[0]`` on Metal3 at (6.1, 835.3), outside
  every routing window: the port on ``net26178``'s kept wire had been
  widened to the whole 351 um segment, and the router put a patch at its far
  end, where ``pix_tdata[0]``'s wire had been dropped from the session.
* Commit 6ccc092 routes an opened gate's tie nets again whole. The
  minimum-area faults are gone and the short stays.
* Commits 1b654ac and 73f28d3 keep the widened port inside its window, on
  the manufacturing grid.

With 73f28d3 both steppings route clean and write their databases::

   eco_metal: 12 router markers, 12 on a net's own held wiring, 0 counted
   eco_metal: rule check of 1 spliced windows took 80 s, 0 markers

The ECO takes 34 spares in islands from the west edge to the middle
(``runs/spares_a1.png``) and opens three spare gates, ``spare_clkgate_core_2``,
``spare_clkgate_fabric_3`` and ``spare_clkgate_fabric_4``. Its report reads
slow setup +0.053 ns before and -1.522 ns after on 11 endpoints, hold
unchanged, and nothing changed on Metal4 and above.

``signoff run`` of ``ftrk_a1`` and ``ftrk_b1`` on those databases passed
gatesim, size, structure, crossings (the header data registers under the
configuration crossing), frozen (layers held and clock tree kept),
placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions, bench, coverage and
mutants. They failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - A1 and B1
   * - equiv, rtl
     - 8 registers' next states differ, the header data registers
       ``header_data[0..7]``; gatesim passes, and the ECO's own simulation
       of the plan passed, so the case was not found
   * - slack
     - setup -1.521 ns at the slow corner, ``u_config.acknowledge`` to
       ``spare_3_7_flop_core_0/D``, 11 endpoints
   * - antenna
     - 3 new nets, ratio up to 248 against 200
   * - electrical
     - 2 pins over 300 fF (338.5 fF), one spare at a fanout of 9
   * - record
     - no recorded figures

Their views, idle power and other own checks did not run.

What failed or went unchecked
-----------------------------

* No release: A1 and B1 were not built by the run, and later fail
  equivalence, setup, antenna and electrical checks.
* Revision B's own checks and its floorplan check (see above).
* The idle targets of A1 and B1 are unmeasured.
* ``signoff run --record`` and ``--release`` were not run.
