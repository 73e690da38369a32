Second routed block
===================

Route-2 takes the design from the floorplan to GDS with the three causes of
route-1's misses removed: the global-route overflow over TS, the clock tree's
skew and macro lag, and the skipped electrical, timing and antenna repair
after global routing. Every figure below names the run that gave it; all runs
used 8 threads unless a line says otherwise.

Overflow over TS (grt-place-3)
------------------------------

Run grt-place-3 placed the route-1 floorplan again with the grid's Metal5
straps taken off TS and QC (their flat Metal4 supply pins now join the
TopMetal1 straps through via stacks, ``flow/pdn.tcl``), and global-routed the
placement alone (30 rounds, layer adjustments of ``flow/global_route.tcl``).

.. code-block:: text

   Metal2          252988        115450           45.63%             0 /  1 / 16
   Metal3          469990        201769           42.93%             3 /  0 / 278
   Metal4          615462        121638           19.76%             0 /  3 / 232
   Metal5          791194        118861           15.02%             3 /  1 / 156
   Total          2129634        557718           26.19%             6 /  5 / 682

630 of the 682 overflowed edges lie over TS, and 298 gcells over TS show no
horizontal capacity at all, although only 164 nets cross the line x = 2160 um
over TS in the routing guides and nothing but the via stacks' landing pads
lies on Metal5 there. The router therefore gives Metal5 over the macro next
to no capacity, and the cure is a floorplan in which no net has to cross a
turned macro.

Floorplan (place-4)
-------------------

TS and QC now stand against the east edge, turned to face west: TS in the
south half, QC in the north half, and the 104 fabric pins at two tracks'
pitch in the 108 um gap between them (``flow/floorplan.tcl``,
``flow/pins.tcl``). Placement slack: +0.15 ns, TNS 0 (slow corner, placement
wire estimates). Global route of the placement alone: no overflow.

.. code-block:: text

   Metal2          253314        113786           44.92%             0 /  0 /  0
   Metal3          469104        189329           40.36%             0 /  0 /  0
   Metal4          615836        114588           18.61%             0 /  0 /  0
   Metal5          790660         99287           12.56%             0 /  0 /  0
   Total          2128914        516990           24.28%             0 /  0 /  0

Clock tree (cts-exp-1, place-4)
-------------------------------

Runs cts-exp-1 built the tree on the route-1 placement with four settings
and measured it with ``scripts/clock_tree_report.tcl`` (slow corner,
placement wire estimates; skew and insertion over registers and macros):

.. list-table::
   :header-rows: 1

   * - Settings
     - Skew (ns)
     - Insertion (ns)
     - Macro lead (ns)
   * - route-1's: buffers 100 um apart
     - 0.951
     - 3.987
     - -0.120
   * - the same with ``-balance_levels``
     - 0.951
     - 3.987
     - -0.120
   * - buffers 200 um apart, ``-balance_levels``
     - 0.776
     - 3.872
     - -0.051
   * - the same, clusters at most 60 um across
     - 1.044
     - 4.057
     - -0.079

Traced paths showed why: the tree builder pads short branches with delay
buffers from its own delay model and overshoots at the slow corner (the
configuration unit's branch had 17 delay buffers and arrived 0.3 ns after the
longest unpadded branch), the macros sit behind such padding, and the clock
port drives 1.4 mm of wire to the root buffer (0.49 ns). ``flow/clock_balance.tcl``
now runs after the tree, before timing repair: it buffers the port's wire,
removes delay buffers above late branches, moves early registers of a leaf
net behind a new buffer, and removes (or adds) buffers ahead of the macros
until they lead the registers' mean by 0.2 to 0.235 ns. On the place-4 tree,
measured after legalization:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ns)
     - Insertion (ns)
     - Macro lead (ns)
   * - place-4, pull-in and macro steps only
     - 0.711
     - 3.846
     - 0.247
   * - place-4, with the lift steps
     - 0.575
     - 3.846
     - 0.211

Insertion stays about 0.85 ns over the 3.0 ns limit: the longest branch (lane
slices of quarter 1) passes two clock gates and 20 buffers.

Global route (route-2)
----------------------

The place-4 placement with the balanced tree (1,710 hold buffers at the tree
step, slack +0.01 ns setup and +0.05 ns hold after its repair) was globally
routed with the repairs now in the flow: no overflow after the first pass,
160 buffers and 5 resizes for 121 slew, 61 capacitance and 1 fanout
violators, 463 hold buffers for 577 endpoints, and antenna repair from 336
violations down to none (137 jumpers, 260 diodes in five rounds).

.. code-block:: text

   Total          2128914        579048           27.20%             0 /  0 /  0

   global route report_worst_slack: worst slack max 0.05
   global route report_tns: tns max 0.00
   hold TNS -0.004 ns (flow metrics, 5_1_grt)

The stage took 14.7 minutes.

Detailed route (route-2)
------------------------

The first attempt routed clean (0 violations after 18 iterations) and then
stopped in the flow's own antenna repair: its 40 diodes found no room among
the fill cells placed before routing (DPL-0036), and the stage wrote nothing.
The flow now leaves antennas left after routing to the ECO stage, which takes
the fill out first. The second attempt routed clean in 25 minutes:

.. code-block:: text

   Number of violations: 16502, 2929, ..., 20, 1, 1, 0
   check_antennas after routing: 26 nets (reports/drt_antennas.log)

Pre-ECO sign-off, timing (route-2)
----------------------------------

``signoff run --only corners,parasitics,slack,clocks,electrical`` on the
routed database before any ECO (signoff 1.6d):

.. code-block:: text

   PASS  corners      12 of 12
   FAIL  parasitics   3 of 4 (only the stale pending row: every loaded net
                      now carries parasitics)
   OPEN  slack        setup -2.132 ns (func, slow, 15 of 19,790 endpoints,
                      lane head 3 partial_q to distance); hold -0.270 ns
                      slow, -0.151 ns typical, -0.114 ns fast (46, 52 and 93
                      endpoints, SRAM inputs)
   OPEN  electrical   slew 55 pins (worst a clock gate's GATE, 4.63 ns against
                      2.507), capacitance 7 pins (466 fF against 300), fanout
                      7 clock buffers at 16 against 8

The setup miss comes from placement: lane head 3's logic stands in three of
the matcher column's quarter streets, so its nets cross the macro column and
detour round it (an ``xnor2_1`` drives 294 fF, 2.82 ns). The fanout misses
are the clock balance's doing: removing a delay buffer hangs its loads on the
buffer's driver, which then drives 16. Both were noticed here and left for
the next placement.

The own clock script on the routed database with its extracted parasitics
(the flow's 6_final.spef) reads clk_core skew 0.970 ns, insertion 4.091 ns
and a macro lead of 0.115 ns: the tree step balanced on placement wire
estimates, which overstate the wires' delay against the extraction, so the
macros' padded branches come out late and the spread widens.

ECO stage (route-2)
-------------------

``flow/eco.tcl`` (``make flow-eco``) ran on the routed database, 5_3_fillcell,
and wrote 5_route, from which the finish stage and the GDS were made again.
Three attempts stopped before the one that landed, each mended in the
script:

* removing the tree's delay buffers ahead of the macros, to restore their
  lead on the extracted wires, stopped incremental global routing
  (GRT-0703); the lead is now only reported;
* extraction without reading the SPEF back left the timing on estimates
  (+1.016 ns setup where the finish report read -1.488 ns);
* routing only the changed nets, after incremental and after full global
  routing, stopped detailed routing on non-orthogonal pin segments at the
  SRAM pins (DRT-1010); every signal net is now routed again.

The landed run, on the extracted wires read back for both corners:

.. code-block:: text

   routed, extracted:     setup -1.488 ns, TNS -5.645 ns, hold -0.201 ns
   repair_design:         40 buffers, 4 resized (64 slew, 31 capacitance, 6 fanout)
   far loads:             17 drivers on failing paths got a buffer
   repair_timing -setup:  9 resized (RSZ-0075: no buffering on extracted wires)
   repair_timing -hold:   358 hold buffers
   reroute:               0 overflow, 0 violations after detailed routing
   antennas:              223, then 2, then none (302 diodes)
   after the ECO:         setup -0.027 ns, TNS -0.027 ns, hold -0.002 ns

These are the flow's own figures with one extraction for both corners; the
sign-off's are in ``signoff.csv`` and below.

Sign-off of route-2 (after its ECO stage)
-----------------------------------------

``signoff`` 1.6d judged the final database and GDS in five parts run side by
side, each with ``--only``, ``--record`` and its own output folder:
function (lock, design, bench, coverage, mutants, size), timing (corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions), layout
(placement, macros, grid, routing, antenna, power, ir), logic (gatesim,
equiv, rtl, structure, crossings) and decks (drc, lvs). The parts read the
pending list as it stood when they started, so rows since removed (antenna,
parasitics, power, ir, structure) show as stale there; each of those checks
passed every item of its own. ``goals`` and ``record`` stopped in the logic
and decks parts, which measure none of the figures they judge; ``goals`` then
passed in a run of its own with the bench (batch hold 274 cycles, band
throughput 69.3 corners a lane). ``record`` compared nothing in this session:
each part wrote its figures to ``runs/signoff.csv`` instead.

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), coverage (98.6% lines,
         95.8% branches), mutants (26 of 30, 17 of 20 control)
   PASS  corners, sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3)
   PASS  parasitics   every loaded net extracted
   OPEN  slack        setup -0.628 ns func slow (8 endpoints, TNS -1.624 ns,
                      window position register to window register); hold
                      -0.022 ns fast (6 endpoints, quarter slices into TD0)
   OPEN  clocks       clock-pin slew 279.7 ps against 150 ps (typical, 29 pins)
   OPEN  electrical   23 slew and 9 capacitance pins (slow), 2 SRAM address
                      slews (typical), 7 clock buffers at fanout 16 against 8
   PASS  placement, grid, macros, antenna
   FAIL  routing      Min_Area Metal2 7,977, Metal3 1,210, Metal4 520;
                      NS_Metal Metal2 1
   PASS  power        99.48 mW on the workload run
   PASS  ir           0.10% on VDD, 0.12% on VSS at the 850 feed points of
                      each rail (limit 3%)
   PASS  gatesim (24 of 24), equiv, rtl, structure, crossings (8 of 8)
   FAIL  drc          M2.a (width) 10 and M2.b (space or notch) 6 markers,
                      all at SRAM pin edges; extra rules and density not run
   PASS  lvs          11 of 11 (SRAM macros as black boxes)

The drc part took 43 minutes and lvs 45, both under load. The routing misses
are the ECO stage's, and the DRC markers most likely too: it extracted parasitics before
writing the database, and extraction drops the router's min-area patches.
``flow/eco.tcl`` now writes first; the layout was not rebuilt with it in this
session. Before the ECO stage the same route passed routing, DRC and LVS
(runs decks-0 and rest-0 on a copy of that database), and failed its 26
antennas besides timing; its IR run stopped on a feed point generated for
route-1's grid, since regenerated.

The project's own scripts on the final database: four-state simulation pass
(28,723 checks, no unknown control output), scan flush pass (chains of 1,286,
1,286, 1,286, 1,286, 1,286, 1,286, 1,280 and 257 flip-flops), floorplan check
pass (3:2 core, 53.0% at the start, 58.7% routed with fill left out), clock
tree report fail (clk_core skew 0.829 ns, insertion 3.965 ns, macro lead
0.156 ns; clk_fabric skew 0.353 ns, insertion 2.224 ns), and idle power pass:
standard cells draw 10.669 mW in the testbench's idle run and 78.485 mW in
its sustained workload run (typical corner, the final netlist with its
extracted typical parasitics, SRAM macros set apart), 13.6% against 15%.
