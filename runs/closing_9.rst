Run closing-9: revision A meets timing and the slew rule, and fails routing, DRC and LVS on the spare tie wiring
===============================================================================================================

Closing-9 is the closing run of release 1.4's bases. It had two attempts,
each one ``make signoff`` in a clean clone, with ``build/`` a link to an
empty folder under ``/var/cache`` and 8 flow threads.

- First attempt, commit 6d7e984 (09:55 UTC on 2026-12-23 of the session
  before): revision A routed, and the base ECO stopped in its first round
  with ``eco: the design has unrouted nets``. Its build was lost with the
  machine. Run dev-10 (``runs/dev_10.rst``) built the same A again and
  traced the stop to a tie net (``spare_8_4_lo_1``) whose fixed wire the
  detailed router had ripped up at a spacing marker; commit fb6c587 makes
  both ECOs give such a wire back.
- Second attempt, commit fb6c587, from 13:25 to 15:11 UTC. All figures below
  are from it unless they name another run.

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
   * - ``ftrk`` (A)
     - SIGNOFF FAIL, 25 passed, failed: routing, drc, lvs; open: record
   * - ``ftrk_revb`` (B)
     - not built: revision B's ECO stopped with RSZ-3006 (below)
   * - ``ftrk_a1``
     - not built: the stepping's ECO stopped before routing (below)
   * - ``ftrk_b1``
     - not built: no revision B

::

   SIGNOFF FAIL ftrk (not signed off): 25 passed; failed: routing, drc, lvs; open: record; not applicable: lock, frozen, rebuilt, levels, faults

What passed on A
----------------

``slack``, ``electrical``, ``antenna``, ``corners``, ``clocks``, ``power``,
``ir``, ``grid``, ``macros``, ``equiv``, ``rtl``, ``gatesim`` and the rest
of the 25. Sign-off's figures: setup +0.2882 ns at the slow corner (the
target of +0.15 ns is met; closing-8 +0.009 ns), hold +0.0410 ns, cell area
1.2629e6 um2, wire length 4.18e6 um, power 99.557 mW, 2,632 excepted
endpoints of 41,493. The base ECO read +0.333 ns setup and -0.053 ns hold
at its start, ended round 1 at -0.117 ns with its electrical report failing
(10 slew misses, 9 on the column-select net behind the round's new
``fanout`` buffer), and round 2 at +0.288 ns and +0.050 ns with the report
passing; the goal of 0.03 ns was met after round 2. Global route ended at
+0.18 ns (closing-8 -0.302 ns) with 0 overflow, 5,365,656 um of global
wire, and 336 buffers on 329 nets repaired to the data slew limit.

Own checks of A: ``make slow-nets`` finds 0 data nets over 0.75 ns on the
final database (closing-8: 216), the block check passes (every free spare
of A clear of other nets' wiring), the views are written (longest
clock-to-output ``pix_tready``, slow 4.042 ns, typical 2.629 ns, fast 1.823
ns), idle power is 8.9% of full load, the four-state simulation and the
scan flush pass, and the floorplan check passes on the final database
(2,605 kept pins each with its Metal2 and Metal3 obstruction, 5,210
obstructions each on a kept pin, 1,197 spare cells). The clock tree report **fails**: ``clk_core`` skew 0.736 ns
against 0.6 ns, its leaves from 2.144 ns (an SRAM) to 2.880 ns (a register;
registers alone 2.343 to 2.880 ns). That was not traced.

What failed on A
----------------

Sign-off's items, from its log::

   FAIL  lvs       fail shorts: 22 shorts: net27770 [place27507/A] with spare_10_6_lo_1 [spare_10_6_flop_fabric_1/D] ...
   FAIL  routing   rules/Short/Metal2: 2546 (_01140_ and spare_7_3_lo_1 at 1478.400 641.760 um, ...)
                   rules/Short/Metal3: 199, rules/Metal_Spacing/Metal2: 744, rules/Metal_Spacing/Metal3: 1322,
                   rules/Cut_Short/Via1: 256, rules/Cut_Short/Via2: 506, rules/Cut_Spacing/Via2: 24,
                   shorts: 42 (net26845 to spare_1_3_lo on Metal2 at 203.520 712.320 um, ...)
   FAIL  drc       rule/M2.b: 170 (Metal2 space 0.21 um)

Two causes, each read on the databases of dev-10, which repeats closing-9's
A to the last figure:

1. Other nets run through the tie wiring. On the routed database of the
   route stage, ``_01140_``'s Metal2 from (1477.92, 641.76) to (1478.88,
   641.76) um crosses the fixed Metal2 of ``spare_7_3_lo_1`` at x =
   1478.40 um, and ``broadcast_2_2_1_net`` meets ``spare_2_2_lo_1`` in the
   same way, while the router reported 0 violations at the end of the
   stage. The router takes a tie net's fixed ordinary wire as the net's
   route but not as an obstacle to other nets. These are the 42 net shorts
   of ``routing``, the 22 of ``lvs`` and the Metal2 spacing misses of
   ``drc``.
2. The kept-pin obstructions lie over the tie nets' own wiring. Every tied
   pin (gate inputs, flip-flop D, clock gate GATE, tie outputs) has its
   Metal2 and Metal3 obstruction at its keep box, and the tie's Via1,
   Metal2 and Via2 land on the same pin. Sign-off's routing check reads the
   obstructions of the final database and counts each overlap and each
   spacing miss between an obstruction and a tie wire (the ``obstruction``
   entries of the Short, Metal_Spacing and Cut_Short rules). The
   obstruction binds the pin's own net, as the plan says; the obstructions
   over tied pins should leave the tie's own wiring and its spacing free.

.. figure:: spares_closing_9.png

   Revision A of closing-9: the spare islands and their 5,210 kept-pin
   obstructions (``make placement-pictures`` scripts with ``spares=1``).

.. figure:: island_closing_9.png

   Island ``spare_7_3`` of closing-9's A on Metal1 to Metal3 with its
   obstructions (magenta), drawn by ``scripts/island_picture.py``; the
   ``tielo_1`` climb in the middle is ``spare_7_3_lo_1``, which
   ``_01140_`` shorts on Metal2.

Neither is fixed in this run's commit. Run dev-11 tries the first: the tie
nets held as special wiring during detailed routing (``runs/dev_11.rst``).

What stopped B and A1
---------------------

Revision B's ECO stopped in its record-net repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_64981_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12051

``net12051`` is the output of ``trk_tready``'s port buffer (a ``buf_1``),
which drives two gates of the record logic from the north edge; those are
held, and with the 0.75 ns limit repair tried to buffer before them.
Commit aeeabf4 sizes input port buffers to ``buf_8`` first, and revision B's
ECO then ends on dev-10's A (record ready 3.708 ns, record outputs 2.327
ns, record hold 0.425 ns, the ECO's own estimates).

Stepping A1's ECO stopped before routing on 44 pins over the slew limit in
its timing check of the chosen spares (``_73318_/Y``, ``_62920_/X``,
``spare_8_5_nor2_0/A`` and others around ``u_config.word_data``), and wrote
nothing. Not traced.

Not run or not checked
----------------------

``signoff run --record`` and ``--release`` (A does not sign off), sign-off
of B, A1 and B1, and the own checks of B, A1 and B1 (no databases). The
make target exited with status 1.
