Run closing-7: the bases fail on the broadcast buffers' supplies, and the steppings stop
======================================================================================

Closing-7 was one ``make signoff`` in a clean clone of commit 652b5c7, with
``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads, from 01:22 UTC. Revision A's GDS came after 88 minutes. Two earlier
starts of the same run were stopped at the tree step and at global route,
when development run dev-7 (same placement, to the bit) showed that the
floorplan check failed on a core reset buffer and that the fabric clock
spread reached 0.601 ns (``runs/dev_7.rst``). The run decided that neither
base signs off with the broadcast trees as committed, and that the spare
choice of that commit cannot build A1 or B1 on these bases.

What the run gave
-----------------

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
     - Own checks
   * - ``ftrk`` (A)
     - SIGNOFF FAIL, 26 passed, failed: grid, ir; open: record
     - every check passed: views, idle power 9.0% of full load, four-state
       simulation, scan flush, clock tree report in both modes at both
       corners (``clk_core`` spread 0.585 ns, SRAM lead 0.219 ns,
       ``clk_fabric`` 0.495 ns), floorplan check, slow-net report
   * - ``ftrk_revb`` (B)
     - SIGNOFF FAIL, 26 passed, failed: grid, ir, slack; open: record
     - every check passed: views, idle power 9.0%, scan flush, clock tree
       report (``clk_fabric`` 0.491 ns), floorplan check with B's pin
       edges, ECO disturbance 111 cells added or moved (0.169%)
   * - ``ftrk_a1``, ``ftrk_b1``
     - not run: the ECO stopped before writing a database
     - failed for want of a database

The sign-off lines::

   SIGNOFF FAIL ftrk (not signed off): 26 passed; failed: grid, ir; open: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL ftrk_revb (not signed off): 26 passed; failed: grid, ir, slack; open: record; not applicable: lock, rebuilt, levels, faults

Causes
------

Supplies of the broadcast trees. The 61 buffers that ``flow/broadcast.tcl``
makes after global placement were set ``dont_touch`` without a
``global_connect`` before it, and every later ``global_connect`` skips
``dont_touch`` cells (ODB-0383). Their supply pins stayed on no net, which
``grid`` reports and ``ir`` cannot count. The cells sit in powered rows, and
``lvs`` and ``drc`` pass on both revisions. Commit 3a6b1f7 joins the
supplies before ``dont_touch`` and stops the step on a buffer off a supply
net. On dev-7's placement all 61 buffers lacked ``VDD`` before
``global_connect`` and none after it.

::

   FAIL  grid         6 of 7 items passed
         fail pins: 122 supply pins are on no net of their kind (global_connect ties cells that were added late): broadcast_1_2_1/VDD, ...
   ERROR ir           0 of 1 items passed
         error run: the current of broadcast_1_2_1, broadcast_1_1_12, broadcast_2_2_2 and 58 more cannot be counted, since their supply pins are on no supply net

Setup of revision B. Revision A ends at +0.009 ns after the base ECO's
second round (round 1: -0.072 ns on its own extraction), on the path from
the track-state read register ``u_back.u_table.state_rdata[31]`` through a
chain of placer buffers to ``u_back.u_commit.decision_state``. Revision B's
ECO reroutes the record nets, and sign-off reads the same path at
-0.0025 ns on B (one endpoint, ``decision_state[58]``). Revision B's flow has
no timing round on its own extraction. The path's margin moves from
placement to placement (+0.191 ns after the ECO of run closing-7-broadcast,
+0.004 ns in dev-7), and this placement leaves none for B.

The steppings. Both ECOs stopped in the spare choice::

   Error: eco_metal.tcl, 762 eco_metal: every free spare of type flop_fabric is blocked

Commit 652b5c7 takes no spare flip-flop whose spare clock gate has its GATE
or tie-high pin under another net's Metal2, and on these bases that holds
for every fabric gate. The ECO of commit 3fde877 (branch h-eco4),
which builds A1 and B1 on closing-6's bases and passes sign-off's timing,
electrical, antenna, equivalence and RTL checks there, was run afterwards on
closing-7's A (run dev-e4, below).

Equivalence of the steppings was traced before this
run to a pairing miss of the staged ALL_TILES bit, not a function
difference (``runs/closing_7_equiv.rst``). The column-select broadcast
was traced to the timing-driven placer's buffer chains
(``runs/closing_7_broadcast.rst``). Its worst slew at sign-off is now on
the tree's own level-2 and level-3 nets over the line-buffer macros.

The fabric lift of the base ECO put 34 buffers on the fabric leaf nets and
took the fabric spread in the clock tree report from dev-7's 0.601 ns to
0.495 ns. Round 1 of the base ECO then read -0.072 ns (dev-7: -0.026 ns),
and round 2 brought it to +0.009 ns.

Slow nets
---------

``make slow-nets``, in A's own checks, lists 216 data nets over 0.75 ns at
the slow corner on sign-off's extraction (``runs/closing_7_slow_nets.tsv``,
written by ``scripts/slow_nets.tcl``): 133 driven by the timing-driven
placer's buffers, 72 by synthesized cells, four by broadcast tree buffers,
three by the base ECO's repair, two by placement repair, one by hold repair
at the tree step and one other. Every one was made before detailed routing
and kept by every later repair step, whose slew limits lie above 0.75 ns.

``runs/spares_closing_7.png`` draws revision A's final placement with the
64 islands (20 with flip-flops of both clocks), the 23 spare gates and their
branches (``make placement-pictures`` with ``-rd spares=1``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (revision A, sign-off)
     - closing-5
     - closing-6
     - closing-7
   * - setup, slow corner (ns)
     - +0.176
     - +0.053
     - +0.009
   * - hold, fast corner (ns)
     - +0.039
     - +0.038
     - +0.042
   * - worst setup path
     - matcher broadcast to a slice count
     - column select to ``window[486]``
     - track-state read to the commit decision
   * - setup at global route (ns)
     - +0.194
     - +0.213
     - -0.302
   * - cell area (um2)
     - 1.2166e6
     - 1.2540e6
     - 1.2562e6
   * - wire length (um)
     - 3.978e6
     - 4.144e6
     - 4.175e6
   * - power (mW)
     - 98.12
     - 98.78
     - 99.28
   * - excepted endpoints
     - 2,286
     - 2,620
     - 2,624

Not run or unchecked
--------------------

No stepping database was written, so ``signoff`` of A1 and B1, their views,
idle power, scan flush, clock tree report, floorplan check and report check
did not run. No layout picture of A1 comes from this run, so the picture
of the used spares, repeaters and opened gates is still that of closing-6's
A1 (``runs/spares_a1.png``). ``--record`` and
``--release`` were not run, since neither base signs off.
