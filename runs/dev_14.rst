Run dev-14: the tie wire crash traced to a Via2 on a Metal1 path
================================================================

Dev-14 built revision A again from commit 0447107 (closing-10's flow, the
same placement as closing-9, dev-13 and closing-10) with ``make
flow-final`` in a clean clone, 8 flow threads, from 02:59 UTC. Its tree
step's database served the crash trace, its start extraction the SRAM
lead errors, and its first ECO round the slew trace. The flow files
``spares.tcl``, ``eco.tcl``, ``eco_revb.tcl`` and ``eco_metal.tcl`` of the
clone were replaced by those of commit 1d28904 (and then fe91dad) while
the run was in global route, so its detailed route and ECO ran with the
new release and the round-trip check. Dev-14 is a development run; it was
not signed off.

The crash
---------

Each hold of the tie nets (``spares::hold_ties``) makes one special wire
from each path of a net's ordinary wire, and each release
(``spares::release_ties``) writes the special wires back as paths. The
flow's third hold and release comes in the base ECO's second round: the
tree step releases the drawn wiring, the route stage holds and releases it
around the detailed route, and each ECO round does the same. A script that
holds and releases every tie net of dev-14's ``4_cts.odb`` in a loop, with
the release code of 0447107 and a piece-by-piece check of each wire after
each release, gave::

   cycle 1: 0 nets with faults
   cycle 2: 0 nets with faults
   cycle 3: 256 nets with faults
   FAULT cycle 3 spare_1_1_hi: piece 2: a via that cannot be read

Traced on ``spare_1_1_hi``, the second release wrote the path::

   PATH Metal1  (228480 224705)  Via1_YY  (228480 223020)  Via2_YX

which ends with a via. The boxes of a special wire come back in the reverse
of the order in which they were made, so the third hold gave a special wire
whose first box is that Via2::

   {V Via2_YX 228480 223020} {W Metal2 228380 222920 228580 224805} {V Via1_YY 228480 224705}

The old release took every special wire to start either at a Metal1 via or
with a wire, so it opened the path on Metal1 and wrote ``Via2_YX`` there.
A via whose layers do not include its path's layer is the piece that
crashed ``design_is_routed`` in closing-10: a one-net test that encodes
``Via2_YX`` on a Metal1 path of a fresh net and calls ``design_is_routed``
stops with signal 11 in ``odb::dbNet::getSignalWireCount`` under
``odb::dbBox::getBox``, closing-10's stack. The same loop also showed two
lesser faults of the old pair: a hold made an empty special wire from each
path of one point, and the release dropped every special wire without a
via, so the pieces changed on every cycle.

The fix
-------

``spares::release_ties`` (commit 1d28904) now walks each special wire as a
chain of wires and vias from whichever end comes first, enters a leading
via from the side away from the next piece, starts a new path wherever the
chain breaks, writes each path in the direction and order that sort first,
and then splits a path at each via already written (each via once, as
before). ``spares::hold_ties`` makes no special wire from a lone point and
passes over the pin marks that extraction adds to a wire. The release is a
fixed point: a hold and release of its own output writes the same pieces.

``spares::check_round_trip`` checks every tie wire piece by piece (a via
that misses its path's layer, a via with no point before it, a diagonal
step), holds and releases it twice, and compares the merged geometry of
each net (centre lines merged by layer and line, and the vias) and the
pieces. It runs in the base ECO at its start and after each round's routes,
in revision B's ECO at its start and after its routes, and in the
steppings' ECO at its start, and stops the stage with the net's name.

.. list-table::
   :header-rows: 1

   * - Test (database of dev-14)
     - Release of 0447107
     - Release of fe91dad
   * - Four cycles on ``4_cts.odb``, faults after each release
     - 0, 0, 256, stopped
     - 0, 0, 0, 0; round trip passes on all 279 nets
   * - ``make ties-round-trip`` on ``5_3_fillcell.odb``: three cycles, each
       with ``design_is_routed`` and an extraction, then DEF written and read
     -
     - pass, 279 nets with the same geometry
   * - ``make ties-round-trip-bad`` (a Via2 on ``spare_4_4_lo``'s first Via1)
     -
     - the check stops: ``piece 2: a via that cannot be read at (831840
       856375) on a path of Metal1``
   * - Base ECO round 1, check at the start and after its routes
     -
     - pass, 279 nets

Each extraction rewrites the wire with junctions and pin marks, so the
pieces of 256 nets differ from the start after the first cycle of ``make
ties-round-trip``, while the geometry does not.

SRAM lead errors
----------------

The tree step sets each SRAM's lead on its own global route. The ECO's
start extraction read the following (ns, registers' mean 2.562 ns at the
tree step and 2.542 ns at the ECO start):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree step
     - ECO start
   * - ``u_td0``, ``u_td1``, ``u_td2``, ``u_td3``, ``u_ts``
     - 0.046, 0.186, 0.168, 0.179, 0.182
     - 0.170, 0.179, 0.095, 0.156, 0.166
   * - ``u_sb``
     - 0.216
     - 0.320
   * - ``u_q0``, ``u_q1``, ``u_q2``, ``u_q3``, ``u_qc``
     - 0.104, 0.248, 0.204, 0.213, 0.218
     - 0.223, 0.254, 0.111, 0.302, 0.216
   * - ``u_lb0`` to ``u_lb4``
     - 0.191, 0.193, 0.262, 0.233, 0.042
     - 0.279, 0.276, 0.361, 0.333, 0.226

Six SRAMs were late on the extraction and seven early, with a mean lead of
0.229 ns that rested on the early ones. The ECO padded the four SRAMs above
half a pad from the middle (``u_sb``, ``u_q3``, ``u_lb2``, ``u_lb3``, one
``buf_2`` each), as closing-10 did. Commit e379783 turns the errors into a
margin for each SRAM at the tree step (specification, section "Clock
tree").

Round 1's slew miss
-------------------

Round 1 ended at -0.252 ns setup and +0.021 ns hold on its extraction,
closing-10's figures, with its electrical report failing on 11 pins::

   fanout30608/X   0.75   1.39   -0.64 (VIOLATED)
   _61373_/B2      0.75   1.39   -0.64 (VIOLATED)
   place22295/A    0.75   0.75   -0.00 (VIOLATED)

``fanout30608`` is a ``buf_1`` that the round's first ``repair_design``
put in for the fanout limit of 8 on ``broadcast_1_1_8_net`` (a ``buf_4``
at (488, 990) um). The repair split the loads over two ``buf_1`` buffers
(``fanout30608`` and ``fanout30609``), and ``fanout30608`` at (501, 983) um took six loads
beside it and two (``_61373_``, ``_65154_``) 290 um north, at y 1270 um.
The repair sized it on the extraction, where its new net has no wire,
and the second ``repair_design`` on placement estimates found no
violation, so the net went to routing with a ``buf_1`` driving two
branches 290 um apart. Round 2 of closing-9, dev-13 and closing-10 sized
such drivers up on their own extraction. The fix, a slew check of the
round's own new nets on their routed extraction before the round ends, is
not made: it came after closing-11 had started, and it stays open.

Round 2 ran with the new release through its routes, the round-trip check
(279 nets) and ``design_is_routed``, where closing-10 crashed, and ended at
+0.078 ns setup and +0.026 ns hold on its extraction (dev-13: +0.079 and
+0.051 ns). Its electrical report failed on the same net: round 2 sized
``fanout30608`` up to ``buf_2``, which its timing of the old extraction
read under 0.75 ns, and the net, routed again for the new cell, read
0.78 ns on the round's own extraction. The sizing judges the limit itself
with no margin, so a driver that just passes can fail once its net is
routed again. Round 3 followed.

Not run
-------

Dev-14 was not signed off or checked further: round 3 and the finish ran
on after this record's figures were read, and closing-11 superseded it. The estimated slew of ``net30607`` (the output of
``fanout30608``) on placement estimates was not printed.
