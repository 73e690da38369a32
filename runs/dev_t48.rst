Run t48: the base ECO's setup repair at a 0.2 ns margin (stopped)
=================================================================

Closing-13 ended at setup +0.073 ns. Its worst path, from
``u_back.u_table.state_rdata[30]`` to ``u_back.u_commit.decision_state[63]``,
lost 0.30 ns when round 1's ``repair_design`` split the 9 loads of
``place25511`` and put the path's next buffer behind the new
``fanout30453`` (closing-13's record). The ECO's setup repair runs after
that split with a margin of 0.05 ns, so run t48 asked whether a margin of
0.2 ns would take the loss back.

Run t48 copied closing-13's routed database (``5_3_fillcell.odb`` and the
stages before it) into a clone of main at cac60e6, changed both
``repair_timing -setup`` calls of ``flow/eco.tcl`` from 0.05 to 0.2 ns, and
ran ``make -f flow/flow.mk flow-eco`` with 4 flow threads from 05:42 UTC
on 2026-12-25. The change was not committed.

Round 1 padded the same 12 SRAMs, lifted the same 41 fabric registers, and
then the setup repair found nothing to do at 0.2 ns either::

   eco: 0 drivers on failing paths got a buffer for their far loads
   [INFO RSZ-0100] Repair move sequence: SizeUpMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 217 hold buffers.

.. list-table::
   :header-rows: 1

   * - Round 1
     - closing-13 (margin 0.05 ns)
     - t48 (margin 0.2 ns)
   * - setup repair
     - no violation found
     - no violation found
   * - hold buffers
     - 217
     - 217
   * - nets changed
     - 643
     - 643
   * - setup after the round, extracted
     - +0.072 ns
     - not reached

The repair found no path under 0.2 ns at a point where the extracted
round ends on a path at +0.07 ns, so the margin is not what lets the loss
through. The stage reads its start extraction again after its estimate
pass, and the nets that ``repair_design`` has just made are not in that
extraction. The repair therefore most likely times ``fanout30453`` and the
net it splits without their wire, which would hide the 0.30 ns. This was
not proven, since no timing report was written at that point of the
round. The run was stopped in round 1's routing, because the rest of the
round could only repeat closing-13's.

Not run or not checked
----------------------

- The run stopped before round 1's extraction, so t48 has no setup or hold
  figure of its own.
- The parasitics that the setup repair reads for the nets that
  ``repair_design`` makes were not reported. A fix (estimated wires for the
  new nets during the repair, or a fanout split that keeps a path's worst
  load on the driver) was not tried.
- The run used 4 flow threads against closing-13's 8, so its routing would
  not have matched closing-13's exactly.
