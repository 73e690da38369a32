Closing run 1: one whole make signoff
=====================================

Run closing-1 is one ``make signoff`` in a clean checkout, with ``build/`` a
link to an empty folder under ``/var/cache``. It started at commit 4f0a038
and rebuilt every stage of revision A to GDS with the scripted ECO stage
(the clock trunk of ``cts_trunk.rst``, no placement regions, the ECO stage
timing on sign-off's scaled capacitance and routing every net again), then
built revision B from A and ran ``signoff run`` on both configurations
(``-j 7`` each, side by side). During the A flow, before the revision B
stage began, the checkout was moved forward to commit 8a72592, whose changes
touch only revision B's scripts, the pending list and the records, none of
them read by the A flow. All flow stages used 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - global placement
     - 9.4
     -
     -
     -
   * - clock tree, after repair
     - 8.0
     - +0.14
     - +0.05
     - own script: clk_core skew 0.665 ns, insertion 2.774 ns, SRAM lead
       0.189 ns; clk_fabric 0.512 ns, 2.222 ns; no clock buffer over fanout 8
   * - global route, after repair
     - 18.7
     - +0.212
     -
     - no overflow; antennas 352 to 0; 324 hold buffers
   * - detailed route
     - 31.6
     -
     -
     - 16,612 to 0 violations in five iterations
   * - ECO stage, start (scaled extraction)
     -
     - -0.394
     - -0.067
     -
   * - ECO stage, end
     - about 60
     - -2.663
     - +0.072
     - 415 hold buffers; every net routed again

Sign-off, revision A
--------------------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 31 s
           error run: yosys exited with 1: .../final.v:160976: ERROR: Cannot add cell `\clkbuf_0__36335__split' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 392 s
           fail slow_1p08V_125C: 294 of 62633 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_0__36335__split, ...
   OPEN  slack        38 of 39 items passed, 397 s
           fail setup/func/slow_1p08V_125C: -1.2678 ns (at least 0), u_back.u_matcher.g_head[2].u_head.partial_q[21]$_DFF_P_/Q to u_back.u_matcher.g_head[2].u_head.distance[7]$_DFF_P_/D; 14 of 19790 endpoints miss
   OPEN  clocks       14 of 16 items passed, 584 s
           fail slew/func/typ_1p20V_25C: 182.8 ps (at most 150), u_front.u_pixel_in.in_data[2]$_DFF_P_/CLK; 9 of 9253 pins over
   PASS  routing      6 of 6 items passed, 1089 s
   PASS  lvs          11 of 11 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 2056 s
   FAIL  record       17 of 20 items passed, 0 s
           fail setup_slack_ns: -1.2678, recorded as -0.62765 (within 0.15)
   SIGNOFF FAIL ftrk (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Hold now passes at every corner (+0.071 ns), the clock-pin slew misses on 9
pins by 32.8 ps (route-2: 29 pins, 279.7 ps), and routing, antenna, DRC, LVS,
grid, macros, placement, goals, mutants, coverage and the bench pass.

Two faults of the run's own making decide the rest:

1. Netlist names. The clock trunk script named every buffer after its
   output net, and its fanout split did the same (``clkbuf_0__36335__split``
   is both a cell and a net). A Verilog netlist cannot hold a wire and a cell
   of one name, so every check that reads sign-off's netlist stopped with an
   error (gatesim, equiv, rtl, structure, crossings, power, ir), and the 294
   trunk nets carried no parasitics in sign-off's timing. The flow's own ECO
   timing had the same blind spot: on the same database with the nets renamed
   it reads -0.629 ns of setup and -0.153 ns of hold at its start, not -0.394
   and -0.067 ns. The trunk script now names its buffers apart from their
   nets, and the ECO stage renames any net that shares its name with an
   instance.
2. The ECO stage's full reroute. With every signal net routed again from new
   global routes, an ``xnor2_1`` of lane head 2 in a matcher quarter street
   got a route round the macro column to its loads in the next street (341 fF,
   4.36 ns of slew at the slow corner), and setup fell from -0.394 to
   -1.268 ns at sign-off. The stage now routes again only the nets it
   changed, under incremental global routing, and extracts its start in a
   session of its own, since extraction leaves diagonal wire ends that stop
   the detailed router (DRT-1010, first attempt of closing-2).

``record`` fails because the figures moved from route-2's (setup, excepted
endpoints) and ``power_mw`` was not measured (power stopped on the netlist).

Revision B
----------

Revision B was built from closing-1's A by ``flow/eco_revb.tcl`` and judged
by ``signoff run signoff/ftrk_revb.toml``. It shares A's netlist names, so the
same checks stop with the same error, and ``frozen`` with them.

Own checks
----------

``make own-checks`` wrote the views of both revisions (``PASS views``), and
then idle power stopped on revision A's netlist, whose name clash Verilator
also refused. Because views and idle power were prerequisites of the target,
make skipped the rest of it: the four-state and scan simulations, the clock
tree report, the floorplan check and the disturbance record were not run in
closing-1. The target now runs every check whatever the others give. On
closing-2 and closing-2b they were run one by one: four-state pass (28,723
checks), scan flush pass on both netlists (8 chains), floorplan check pass
(58.8% routed), idle power pass on both (7.4%), clock tree report fail
(``closing_2.rst``), disturbance record pass (``eco_revb.rst``).
