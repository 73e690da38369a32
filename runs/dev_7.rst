Run dev-7: the bases with planned broadcast trees and islands for both revisions
===============================================================================

Dev-7 built revision A to GDS, then revision B on it, in a clone with
``build/`` a link to a folder under ``/var/cache`` and 8 flow threads. It
held the islands planned for both revisions' record port buffers and the
column-select broadcast trees. Synthesis to the tree step ran at commit
a01da85, and global route onward at f10302a, which releases the broadcast
nets at global route (the first global route stopped on them, ODB-0373). The
base ECO's second round, and revision B, ran at commit 5f53a75. Closing-7's
placement, made later from the same inputs, is the same database to the bit
(``3_place.odb``, SHA-1 6fa732df).

It decided four changes before closing-7: the base ECO repeats its round
while setup reads negative, reset tree cells count as no clock's logic in
the spare reach rule, the base ECO lifts early fabric registers, and the
own checks of revision A write the slow-net report.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - global route
     - -0.302
     - +0.068
     - ``u_back.u_table.state_rdata[31]`` to ``u_back.u_commit.decision_state[60]``
   * - ECO start, extracted
     - -0.098
     - +0.013
     - the same
   * - after ECO round 1, extracted
     - -0.026
     - +0.050
     - the same
   * - sign-off ``slack`` after round 1
     - -0.026
     - +0.041
     - the same, 2 endpoints
   * - after ECO round 2, extracted
     - +0.004
     - +0.051
     - the same
   * - sign-off ``slack`` after round 2
     - +0.004
     - +0.041
     - the same

The column select is gone from the 20 worst paths at global route (``make
worst-paths``). The worst path now runs from the track-state read register
through a placer chain of ten buffers (``buf_8``, ``buf_8``, ``buf_2``,
``buf_2``, ``buf_1``, ``buf_2``, ``buf_2``, ``buf_2``, ``buf_16``,
``buf_1``) to the commit decision. The development run closing-7-broadcast read
the same path at +0.053 ns at global route and +0.191 ns after its ECO, from
a placement without the islands for revision B, so the path's margin moves
from placement to placement.

The ECO's second round ran by hand here (the flow then ran it only when the
electrical report failed). ``flow/flow.mk`` now repeats the round from its
own extraction while the report fails or setup reads negative, up to three
rounds.

Slow nets
---------

``make slow-nets`` on the final database with sign-off's slow extraction
lists 215 data nets over 0.75 ns: 133 driven by the timing-driven placer's
buffers, 71 by synthesized cells, four by broadcast tree buffers, three by
the base ECO's repair, two by placement repair, one by hold repair at the
tree step and one other. The four broadcast nets are level-2 and level-3
tree nets that cross the line-buffer macros (``broadcast_0_1_6_net`` at
0.939 ns is the worst). Closing-6's database gives 206 by the same report,
121 of them from the placer.

Floorplan check
---------------

The check failed on both revisions' final databases on one cell:

.. code-block:: text

   check_floorplan: FAIL  2647 logic cells of clk_fabric within 250 um of a spare flip-flop of that clock, the farthest 560 um (fanout30561)
   check_floorplan: FAIL  islands within 250.0 um of the configuration or record unit, or of revision B's record port buffers, hold both clocks and the rest one spare_11_1 lies 155 um from a unit cell with one clock

``fanout30561`` is a ``buf_1`` that the base ECO's first round put at the
south edge on the core reset net. That net drives the reset pins of core
registers and, through seven placer buffers, the fabric's synchronizer of
the core reset (``u_config.u_core_reset_sync.stage1``), so every buffer of
the core reset tree counted as fabric logic, and as a point that asks for
islands of both clocks. With reset tree cells counted as no clock's logic,
as clock tree cells are, the check passes every item on both databases
(fabric cells at most 203 um from a fabric spare flip-flop, core cells at
most 215 um).

Own checks of revision A
------------------------

Views, idle power (8.8% of full load), four-state simulation and scan flush
pass. The clock tree report fails in functional and shift mode at the slow
corner on the fabric spread, and passes at the typical corner:

.. code-block:: text

   clock tree: clk_core   skew       0.585 ns, limit 0.60 ns, pass
   clock tree: clk_core   macro lead 0.219 ns, planned 0.20 to 0.25 ns, pass
   clock tree: clk_fabric skew       0.601 ns, limit 0.60 ns, FAIL

The tree step balanced ``clk_fabric`` to its goal of 0.45 ns (1.926 to
2.376 ns), and routing widened it to 0.578 ns on the ECO's extraction and
0.601 ns on the views' (closing-6: 0.575 ns). The base ECO's first round
now lifts the early fabric registers behind a ``buf_8`` on each leaf net,
as the tree step's lift does on its estimates. On dev-7's routed database,
in a session of its own without routing, 34 buffers took the extracted
spread from 0.578 to 0.473 ns.

Own checks of revision B
------------------------

``make -k own-checks-b`` at commit b1121d5 (the reset rule included) passed
every check: views, idle power 8.8% of full load, scan flush, the clock tree
report in both modes at both corners (``clk_fabric`` spread 0.598 ns at the
slow corner, ``clk_core`` 0.585 ns), the floorplan check with revision B's
pin edges, and the ECO disturbance record (110 cells added or moved, 0.167%
of revision A's, against 4%).

Not run
-------

Sign-off of revision B, and the checks of A other than ``timing``, did
not run on dev-7. The steppings were not built on dev-7. The fabric lift
was not routed on dev-7.
