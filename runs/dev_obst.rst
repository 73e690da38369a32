Run dev-obst: spare pins kept clear in the base
===============================================

Dev-obst restarted closing-8's flow at the tree step, from copies of its
``results`` and ``logs`` folders, with the spare pins kept clear: the tree
step draws every spare tie net as fixed wiring, one branch a load, and
covers every kept spare pin with one obstruction on Metal2 and one on Metal3
(specification, section Kept pins). Every stage ran with 8 flow threads in
``/var/cache/h-obst-build``, while other helpers' runs shared the machine,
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
reported ``Inserted 6 jumpers for 6 nets``. A global-route hook now copies
such a wire back from the tree step's database. Run dev-obst proper is the
third attempt, commit 36bf959, ``make redo-cts``, ``make redo-grt`` and
``make redo-route``.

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
   dev-obst   Metal2 ... 755869 252000 66.66%   Metal3 ... 973129 467264 51.98%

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
     - 63,475 (the 279 tie nets arrive routed)
   * - Wire length (GRT-0018, then after repair)
     - 5,371,538 and 5,392,346 um
     - 5,352,019 and 5,357,203 um
   * - Setup after repair (repair table, margin 0.2 ns)
     - +0.233 ns
     - +0.221 ns
   * - Setup and hold at the end of the stage
     - -0.302 ns (TNS -1.286 ns, 5 endpoints), +0.068 ns
     - +0.355 ns (TNS 0), +0.082 ns
   * - Antenna repair
     - 168 diodes in three rounds
     - 307 diodes and 6 jumpers in one round
   * - Standard-cell area
     - 1,254,500 um2
     - 1,250,600 um2
   * - Time
     - 10:03
     - 7:38

The 24 gcells of 7.2 um under the core spare clock gates at the hub carry
11.7 nets on Metal2 on average and 20 at most in the route guides, against
10.1 and 16 in closing-8, and 2.0 and 9 of them are descriptor window nets
(2.8 and 9 in closing-8). No gcell overflows there.

Antenna repair warned ``[WARNING GRT-0121] repair_antennas should perform
only one iteration when the routing source is detailed routing``, since the
tie nets carry wires, and it ran once. It dropped the wire of five tie nets
with its jumpers::

   spares: 5 tie nets got their wire back from 4_cts.odb: spare_4_4_lo_1, spare_2_8_lo, spare_2_8_lo_1, spare_2_8_hi, spare_2_8_hi_1

Closing-8's setup at the end of its global route came after three rounds
of antenna repair and legalization, and the path behind its -0.302 ns was
not traced here.
