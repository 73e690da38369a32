Run dev-13: kept-pin obstructions per pin rectangle, the tie Via2 rule and a final database without obstructions
================================================================================================================

Dev-13 took closing-9's revision A (commit fb6c587) at its placed database,
in a clean clone of commit 2e59700, and ran ``make redo-cts``, ``redo-grt``,
``redo-route``, ``make -f flow/flow.mk flow-eco`` and ``redo-final`` with 8
flow threads, beside other runs (20:37 to 20:48 UTC for the flow). Sign-off's
``routing``, ``drc`` and ``lvs`` then ran alone, each with its own ``--out``
and 3 cores. Revision B was made on dev-13's A in a clone of commit 888d1fe
(``make revb`` with ``REVB_SOURCE`` on dev-13's results, 4 threads). Two faults
found here were fixed in 8bfa4cf and fc4500e and shown on a copy of dev-13's
final database (dev-13c).

Cause of the 170 M2.b misses
----------------------------

Every M2.b marker of dev-11 is a pair of edges 5 nm wide and 0.13 um apart.
At (1462.18, 1062.81) um the tie net ``spare_7_5_hi_1`` has two branches from
one Via1 on its tie, to Via2s on neighbouring Metal3 tracks at y 1062.600 and
1063.020 um. The Via2 pad on Metal2 is 0.21 um wide, 0.01 um wider than the
wire, so the wire between two pads 0.42 um apart leaves a notch on each side.
The 24 Via2 spacing entries of dev-11 sat at the same pairs. The tie drawing
now keeps a Via2 0.5 um or more from the net's other Via2s on its column, or
puts it on the same track.

Obstructions and their sort
---------------------------

Closing-9 covered each kept pin by its Metal1 bounding box. An L-shaped
output's box covers the inputs that it wraps, so ties to ``nor2`` B, ``nand2``
A, ``a21oi`` and ``o21ai`` B1 always lay under another pin's obstruction
(384 Metal2 overlaps of other nets on closing-9's final database, read by
the new sort). Each Metal1 rectangle now gets its own obstructions (9,526 on
2,605 pins), and the tie branches keep 0.21 um from other cells' kept pins
on Metal2 and Metal3. The tree step drew 1,599 branches on 279 tie nets with
no climb and no unreached load (148 s in a scratch session on closing-9's
tree step).

The final report's sort (``6_obstruction_entries.txt``, excerpt in
``dev_13_obstruction_entries.txt``) before the obstructions were deleted:

.. list-table::
   :header-rows: 1

   * - Layer, entry
     - Pin's own net
     - Net in the pin's cell
     - Other net
   * - Metal2 overlap
     - 1,878
     - 0
     - 0
   * - Metal2 spacing
     - 253
     - 192
     - 0
   * - Metal3 overlap
     - 125
     - 0
     - 0
   * - Metal3 spacing
     - 239
     - 0
     - 0

The 192 entries in the pin's own cell are the risers of the ``hi`` and
``hi_1`` ties to ``nor2_0`` B, ``nor2_1`` B and ``o21ai_0`` B1 in each of the
64 islands, which pass the cell's free output Y under 0.21 um (``nor2`` B lies
0.205 um from Y's bar). Revision B's final report gives the same counts.

Sign-off checks alone
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Dev-11
     - Dev-13
     - Dev-13c (ties written with each via once)
   * - ``routing``
     - 5 of 12; Short/Metal2 2,499, Metal_Spacing 744 and 1,322, Cut_Short
       256 and 506, Cut_Spacing 24
     - 5 of 7; Cut_Short Via1 256 and Via2 497, each a tie net against
       itself
     - PASS, 6 of 6
   * - ``drc``
     - 170 M2.b
     - every rule passes (the item that fails is the stale pending row
       ``ftrk:drc``, which the run names for removal)
     - not run (no wire changed)
   * - ``lvs``
     - PASS
     - every item passes (again only the stale pending row)
     - not run

The Cut_Short entries came from the tie wire itself: every branch started
with the tie's Via1 and branches to one track repeated its Via2, and a cut
drawn twice reads as a short of the net with itself. ``spares::release_ties``
now writes each via once and starts a branch that shares one on the via's
far layer (8bfa4cf). A hold and release on dev-13's final database left
every Metal2 and Metal3 box of the tie nets as it was and no duplicate via.

Own checks
----------

* Block check on A: failed on five pins at first, ``spare_2_6_buf4_0/X`` and
  four more, all corner neighbours 0.210 to 0.231 um away, which the box
  grown by the spacing took as nearer. With the spacing measured corner to
  corner (fc4500e) it passes on dev-13c.
* ``make blocks-check-near-bad`` (a Metal2 wire 0.15 um beside
  ``spare_4_4_nand2_1/A``) and ``make blocks-check-bad`` fail as they must,
  and so does ``make spares-keep-bad``.
* Floorplan check: on the tree step's database it compares each of the 9,526
  obstructions with its pin and passes once its utilization bound is the
  lower one only (58.9% against a start of 53%); on the final database it
  finds 0 obstructions and passes.

Timing
------

The base ECO read -0.147 ns of setup at its start, -0.264 ns after round 1
(a ``fanout30608`` net over the slew limit at 1.44 ns) and +0.079 ns with
+0.051 ns of hold after round 2, with its electrical report passing; round 2
met the 0.03 ns goal, so no third round ran. Closing-9 reached +0.288 ns on
the same placement. The clk_core clock on the ECO's extraction spans 2.315 to
2.762 ns at the registers and 2.181 to 2.454 ns at the SRAMs, a spread of
0.581 ns and a mean lead of 0.227 ns; the clock tree report was not run.
Revision B on dev-13's A finished with its ECO reading +0.359 ns setup and
+0.016 ns hold on its own estimate; B was not signed off.

Not run: the rest of sign-off, the views, the clock tree report and the
other own checks of A and B, and the steppings.
