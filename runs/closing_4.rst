Closing-4
=========

Closing-4 is one ``make signoff`` from a clean clone of commit 51dede2, with
``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads. It started at 22:33, had both revisions' GDS by about 23:45 and
ended with the own checks at 00:37. It
carries the registered record selects (func-4), the routable clock trunk
balanced on global routing, and the two-round ECO (runs of
``closing_4_dev.rst``). The sign-off figures were then recorded from the
same build and the sign-off run again on it (see the end).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to placement
     - 6
     - 47,032 synthesized cells (50,230 in closing-3)
   * - tree step
     - 7
     - 98 hold buffers; setup +0.30 ns after repair
   * - global route
     - 5
     - setup +0.27 ns, hold +0.05 ns after repair, 226 hold buffers, no overflow
   * - detailed route
     - 9
     - 0 violations
   * - ECO round 1
     - 11
     - start -0.277 ns setup, -0.224 ns hold (extracted); 3,028 nets changed; after: -1.415 and -0.049 ns, 7 slews
   * - ECO round 2
     - 10
     - 4 drivers sized up, 2 buffered, 17 nets changed; after: +0.098 and +0.051 ns, electrical report clean
   * - finish and GDS
     - 2
     -

Round 1's worst path after rerouting ran from
``u_front.u_window.position_column[0]`` through the placement's fanout
buffers of the select (``buf_1`` cells driving 218 and 227 fF) to
``window[486]`` (-1.54 ns in a timing session of its own on the round-1 database). Round 2 sized those
drivers up. The start of the ECO read 0.55 ns less setup than global route:
its worst path (``u_back.u_matcher.g_head[3].u_head.partial_q[22]`` to
``distance[7]``) had 262 fF on the flop's output and 145 fF on an
``xnor2_1``, against 155 and 57 fF estimated at global route, on nets that
cross the middle macro column between channels.

A second ECO on a copy of the same routed database with a hold margin of
0.05 ns (run eco-5) changed 1,013 nets in round 1 instead of 3,028, but
ended at hold -0.010 ns, so the margin stays at 0.1 ns.

Sign-off
--------

``signoff`` 1.6d in ``make signoff`` (build/logs/signoff_a.log and
signoff_b.log of the run):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - slack
     - setup +0.098 ns (``position_column[0]`` to ``window[486]``), hold +0.049 ns (fast corner, ``candidate_descriptor[58]`` to Q0 ``A_DIN[58]``)
     - setup +0.098 ns, hold +0.049 ns
   * - clocks
     - skew 0.498 ns, port skew 0.156 ns (clk_core) and 0.272 ns (clk_fabric), clock-pin slew 46.9 ps
     - as A
   * - electrical
     - 0 pins over; worst slew 2.465 ns against 2.507 (``candidate_descriptor[176]``), worst capacitance 287.2 fF against 300, fanout 6
     - 0 pins over
   * - antenna
     - 0 nets
     - 0 nets
   * - DRC, LVS, equiv, rtl, gatesim, mutants, coverage, bench
     - pass
     - pass
   * - frozen
     - not applicable
     - pass
   * - power, IR drop
     - 98.36 mW, pass
     - 98.37 mW, pass
   * - record
     - fail: the figures moved (cell area 1.212 against 1.275 mm2, synthesized cells 47,032 against 50,230, setup +0.098 against -0.283 ns, power 98.36 against 100.85 mW, wire length 3.98 against 4.44 m)
     - fail, the same figures
   * - verdict
     - SIGNOFF FAIL on record, and on the pending rows of slack, electrical, antenna and clocks, which passed
     - SIGNOFF FAIL on record, and on the pending rows of slack, electrical and clocks

Every other check passed. The stale pending rows were there because the
pending list was not rewritten before the run, as it should have been.

Core clock
----------

The tap table on closing-4's own databases, at the slow corner: the tree
step on placement estimates with the Metal4 and Metal5 wire, global route on
its estimate, and the routed database after the ECO with the ECO's slow
extraction (``5_4_eco_slow.spef``, capacitance times 1.12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - tree step
     - 1.868
     - 2.217
     - 2.371
     - 0.503
   * - global route
     - 1.947
     - 2.297
     - 2.473
     - 0.526
   * - routed, extracted
     - 2.062
     - 2.457
     - 2.662
     - 0.600

The whole table, every tap, coarse gate, the stand-in gate and trunk
buffer at each stage, with each trunk segment's route by layer, is
``closing_4_taps.rst``; closing-3's is ``closing_3_taps.rst``.

Over the 56 taps, a tap's registers moved by +0.03 to +0.28 ns (mean
+0.07) from the tree step to global route and by +0.04 to +0.29 ns (mean
+0.15) from global route to extraction, so the skew and the tree step's
agreement with global route hold within 0.1 ns, but single taps and the
insertion (2.473 to 2.662 ns) do not between global route and extraction.
The largest total moves were the head gate's branch 0 (2.260 to 2.645 ns)
and the queue gate's branch 0 (2.230 to 2.566 ns). In closing-3 taps moved
by up to 0.74 ns and the skew by 0.76 ns. The SRAM lead fell from 0.244 ns
at global route to 0.193 ns extracted, under the 0.20 ns floor.

Own checks
----------

From ``make own-checks`` in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views of both revisions
     - pass
   * - idle power, A and B
     - pass, 8.6% of full load in both (6.64 of 77.41 mW and 6.65 of 77.42 mW, typical corner)
   * - four-state simulation
     - pass, 28,723 edge checks, no unknown output bit
   * - scan flush, A and B
     - pass, all 8 chains shift intact
   * - clock tree report, slow corner on the slow extraction
     - **fail** on the SRAM lead, 0.193 ns against 0.20 to 0.25 ns; skew 0.600 ns and insertion 2.662 ns pass, as do fanout and the fabric clock (0.512 ns, 2.148 ns)
   * - clock tree report, typical corner
     - pass, clock-pin slew 52.1 ps
   * - floorplan check on the final database
     - pass, ``scan_en`` reaches 9,415 of 9,415 test enables (the stand-in gate's test enable included)
   * - ECO electrical report
     - pass after the second round
   * - ECO disturbance of revision B
     - pass, 107 cells added or moved of 62,358 (0.17%)

The disturbance record that ``make signoff`` wrote named its run after the
checkout's commit, which by then had moved to 8dc54e2 (the record commit
pulled into the clean clone while the own checks ran), and found no sign-off
report of revision B, which the record and verdict runs were rewriting. It
was written again afterwards with the run's name and the release run's
report (``closing_4_eco_revb.rst``).

Record, verdict and release
---------------------------

On closing-4's build, in the clean clone:

1. ``signoff run signoff/ftrk.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power``
   and the same for ``signoff/ftrk_revb.toml`` renewed ``runs/signoff.csv``
   (commit 8dc54e2, with the pending rows of passed items taken out).
2. ``signoff run`` on both configurations at 8dc54e2: SIGNOFF PASS for
   ``ftrk`` (30 checks passed; frozen, rebuilt, levels and faults not
   applicable) and for ``ftrk_revb`` (31 passed; rebuilt, levels and faults
   not applicable), record included (21 of 21 items).
3. ``signoff run --release`` on both, on the same build: SIGNOFF PASS,
   with the release bars (``ftrk`` 30 passed, ``ftrk_revb`` 31 passed). The
   kit's extra DRC rules were not run, as ``signoff`` leaves them out of a
   release of over 10,000 cells.

The one open item is the project's own SRAM lead (above), which is in the
pending list.

Not checked
-----------

- The placement picture, the layout pictures and the tap tables were made
  from closing-4's databases after the run, by hand (``make pictures`` with the paths of
  the clean build, ``scripts/clock_tap_table.tcl``).
- The flow script ``flow/clock_trunk.tcl`` had one comment corrected after
  the run, and the specification now says that the hub's legs step east
  into the macro column, which is how closing-4 was built.
