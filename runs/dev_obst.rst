Run dev-obst: spare pins kept clear in the base
===============================================

Dev-obst restarted closing-8's flow at the tree step, from copies of its
``results`` and ``logs`` folders, with the spare pins kept clear: the tree
step draws every spare tie net as fixed wiring, one branch a load, and
covers every kept spare pin with one obstruction on Metal2 and one on Metal3
(specification, section Kept pins). Every stage ran with 8 flow threads in
``/var/cache/h-obst-build``, while other development runs shared the machine,
so the times below are only a guide.

Attempts
--------

The first attempt (commit 06cc78e) kept the tie nets special. Its tree step
passed, but global route stopped after antenna repair, in the placement
check::

   [WARNING DPL-0010] Blocked layers check failed (1172).
   [ERROR DPL-0033] detailed placement checks failed.

The check counts a cell under a special signal net's wiring as blocked, and
every spare but the few outside their tie wiring was. The tie nets hold the
same branches as fixed paths of an ordinary wire since commit 440dae7, and
both routers keep such a wire as it stands. The second attempt took the
first one's tree-step database with its tie nets turned so by a script
(the step that 440dae7 adds at the end of the tree step) and passed global
route, but detailed routing stopped in its first iterations::

   [ERROR DRT-1231] Pin clkbuf_2_3_0__36380_/X does not have access point

on 84 pins of ordinary cells, none within 5 um of a spare and none on a
net with a spare pin. The only change visible to the router far from the
spares was the design's three own vias of the tie wiring (82 vias against
closing-8's 79), which duplicated the technology's ``Via1_YY``, ``Via1_XY``
and nearly ``Via2_YX``. The tie wiring uses those technology vias since
commit 36bf959. The second attempt's global route also lost the wire of five
tie nets (island 2_8 and ``spare_4_4_lo_1``) in antenna repair, which had
reported ``Inserted 6 jumpers for 6 nets``, and a global-route hook now
copies such a wire back from the tree step's database.

The third attempt (commit 36bf959, ``make redo-cts``, ``make redo-grt``,
``make redo-route``) stopped on the same 84 pins, so the vias were not the
cause. Two side sessions on its global-route database, one with the tie
nets special during detailed routing and one with every obstruction taken
off, stopped on them as well. What both attempts shared was global route's
antenna repair with the tie nets wired::

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

Since commit c9a18b2 the global-route stage takes the tie wiring off while
it runs and copies all of it back at its end. The fourth attempt, which is
run dev-obst below, is that commit's ``make redo-grt`` and ``make
redo-route`` on the third attempt's tree-step database, whose tree step is
the same code.

A test block of five cells, routed in a session of its own, settled what an
obstruction does to a pin's own net. A tie net drawn as fixed wiring under
obstructions on its pins routed with no violation and no pin-access
warning. A flip-flop's Q under obstructions, on an ordinary net, ended in
a Metal2 short of that net against the obstruction, and with a fixed stub
on Q the router took the net as routed and left it open. The spare
flip-flops' Q drives the scan chain, so Q is not kept.

Tree step and global route
--------------------------

The tree step's timing is closing-8's to the last digit (setup +0.342 ns,
hold -1.943 ns before the global-route repair), since the kept-pin step
comes after it and moves no cell but the island gate rows' own. Its log::

   spares: gate rows of 64 islands ordered by tie net, 15 of them in another order than the first
   spares: 279 tie nets drawn as fixed special wiring with 1599 branches, 0 old obstructions removed
   spares: 2605 kept pins covered by 5210 obstructions on Metal2 and Metal3
   spares: 279 tie nets released to ordinary wiring

No branch had to climb over another pin of its own cell, and every tied
pin was reached. The floorplan check of the tree step's database passes on
the kept pins and obstructions and fails on its utilization alone (58.9%
against a start of 53%), which it judges only on placed or filled
databases.

.. list-table::
   :header-rows: 1

   * - Kind of kept pin
     - Pins
   * - gate input (tied)
     - 1,408
   * - gate output (open)
     - 704
   * - tie output
     - 302
   * - flip-flop D (tied)
     - 168
   * - spare clock gate GATE (tied)
     - 23

Global route, closing-8 against dev-obst (both 5_1_grt logs)::

   closing-8  [INFO GRT-0004] Blockages: 49019
   dev-obst   [INFO GRT-0004] Blockages: 54229
   closing-8  Metal2 ... 759342 253314 66.64%   Metal3 ... 976944 469104 51.98%
   dev-obst   Metal2 ... 756265 252167 66.66%   Metal3 ... 974063 467730 51.98%
   dev-obst   global route: wiring of 279 spare tie nets taken off until the stage ends
   dev-obst   spares: 279 tie nets got their wire back from 4_cts.odb: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing-8
     - Dev-obst
   * - Overflow
     - 0
     - 0
   * - Routed nets
     - 63,754
     - 63,754
   * - Wire length (GRT-0018, then at the end of the stage)
     - 5,371,538 and 5,392,346 um
     - 5,365,656 and 5,383,756 um
   * - Setup at the end of the stage
     - -0.302 ns, TNS -1.286 ns, 5 endpoints
     - -0.260 ns, TNS -1.091 ns, 6 endpoints
   * - Hold at the end of the stage
     - +0.068 ns
     - +0.086 ns
   * - Antenna repair
     - 168 diodes, 1 jumper
     - 134 diodes, 144 jumpers
   * - Standard-cell area
     - 1,254,500 um2
     - 1,252,530 um2
   * - Time
     - 10:03
     - 8:33

The obstructions take 0.45% of Metal2's and 0.29% of Metal3's global-route
resources. The 24 gcells of 7.2 um under the core spare clock gates at the
hub carry 8.9 nets on Metal2 on average and 17 at most in the route
guides, against 10.1 and 16 in closing-8, and 1.6 and 6 of them are
descriptor window nets (2.8 and 9 in closing-8). No gcell overflows there.
The second attempt, with the tie wiring left on, read +0.355 ns of setup at
the end of the stage from a different antenna repair (307 diodes and 6
jumpers in one round), and that figure is not comparable.

Detailed routing
----------------

Detailed routing (13:14, closing-8 12:35) reported no pin-access warning
(DRT-0073) and no DRT-1231, but it ended at its 20th iteration with two
Metal2 spacing markers, each between a fixed tie wire and a routed net,
where closing-8 reached 0 at its 6th::

   violation type: Metal Spacing
   	srcs: net:spare_5_7_lo_1 net:net27847
   	bbox = (1059.7350, 1479.8100) - (1059.8500, 1479.9350) on Layer Metal2
   violation type: Metal Spacing
   	srcs: net:spare_5_3_lo_1 net:net27873
   	bbox = (1059.7400, 640.5700) - (1059.9400, 640.7750) on Layer Metal2

Both lie on the Metal2 climb of a ``tielo_1`` in island column 5 and were
not traced further. The base ECO and revision B were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing-8
     - Dev-obst
   * - Violations by iteration 0, 1, 2, 3, 4
     - 17,523, 3,105, 2,597, 71, 8
     - 17,586, 2,229, 1,645, 52, 4
   * - Violations at the end
     - 0 (iteration 6)
     - 2 (iteration 20)
   * - Wire length, vias
     - 4,171,739 um, 429,951
     - 4,171,523 um, 431,281
   * - Antenna after routing (left to the ECO)
     - 19 nets
     - 17 nets
   * - Kept pins under another net's Metal2 or Metal3 (``make spare-cover``)
     - 1,707 of 2,605, 734 of them under nets other than the tie nets
     - 0 of 2,605

The floorplan check passes on the routed database, with every kept pin
covered and every obstruction on a kept pin. ``make spare-cover`` reads
the router's patches (RECT) only as a count (101,995 here), since the
wire decoder gives them to Tcl through reference arguments alone, so a
patch over a kept pin would go unseen. ``make spares-keep-bad`` failed the
check as it must::

   check_floorplan: FAIL  2605 kept spare pins (...) each have one obstruction on Metal2 and Metal3 at their keep box 1 not: spare_4_4_flop_core_0/D on Metal2 (0 at its keep box)
   check_floorplan: FAIL  5210 obstructions lie on a kept pin's keep box 1 on none: Metal2 (836.440 851.900 836.855 852.420)

Not run or not checked: the base ECO, the final report's release of the
ties, revision B's ECO and sign-off on this base, the spare choice of the
metal-only ECO, and the DRC of the tie wiring against the sign-off deck.
