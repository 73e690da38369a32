Run closing-10: stopped in the base ECO's second round, nothing signed off
=========================================================================

Closing-10 is the fifth attempt at release 1.4's bases: one ``make signoff``
in a clean clone of commit 57e96a9, with ``build/`` a link to an empty folder
under ``/var/cache`` and 8 flow threads, from 21:40 UTC. Two earlier starts
(888d1fe at 20:51 and 8bfa4cf at 21:14) were stopped by hand within 25
minutes, before the tree step's results were used, when runs dev-13 and
dev-13c found the tie wire's doubled vias and the block check's corner
spacing (``runs/dev_13.rst``).

Revision A ran through the tree step, global route and detailed route as in
dev-13 (279 tie nets with 1,599 branches, 9,526 obstructions over 2,605 kept
pins, detailed routing ending with 0 violations). The base ECO read -0.147 ns
setup and -0.017 ns hold at its start and, under the per-SRAM pad rule, put
one pad before each of four early SRAMs (``u_sb`` 0.320 ns, ``u_q3``
0.302 ns, ``u_lb2`` 0.361 ns, ``u_lb3`` 0.333 ns of lead). Round 1 ended at
-0.252 ns setup and +0.021 ns hold on its extraction, so round 2 ran. Round 2
changed 59 nets, routed them with the ties held, released the ties (no tie
wire lost, no mending round) and then crashed at 23:05 with signal 11 in
``design_is_routed``, inside ``odb::dbNet::getSignalWireCount`` reading a box
of special wiring. The stage failed, ``flow-final`` with it, and ``make
signoff`` stopped with no final database.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``ftrk`` (A)
     - not built: base ECO round 2 crashed (signal 11)
   * - ``ftrk_revb`` (B), ``ftrk_a1``, ``ftrk_b1``
     - not built: no final A

The crash is not traced to its line. It reproduces in three minutes outside
the flow: reading round 1's database (``5_4_eco_1.odb``), holding the tie
nets (``spares::hold_for_routing``) and releasing them
(``spares::release_ties``) makes ``design_is_routed`` crash, with no special
wire left on a tie net and no path of a single point; holding alone does
not, and the release code of commit 2e59700 crashes the same way. Round 1's
database is the first input whose tie wire was written with each via once,
so branches there start with a Metal2 segment instead of a via, and that is
the likely trigger in ``spares::hold_ties`` or the release; dev-13 ran round
2 on a wire without that change and finished. This must be traced before
the next closing run.

Not run: sign-off of any level, every own check, the views, the pictures,
``--record`` and ``--release``. The figures of the fixes come from dev-13
and dev-13c (``runs/dev_13.rst``) and the development runs dev-w4 and dev-w2.
