Run closing-8: revision A signs off but record, with the broadcast buffers on the supplies
========================================================================================

Closing-8 was one ``make signoff`` in a clean clone of commit 3a6b1f7, with
``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads, from 02:55 to 05:23 UTC, while closing-7's sign-off and own checks,
development ECO runs and CI shared the machine. It differs from closing-7 only
in the broadcast step, which joins its buffers' supplies before
``dont_touch``. The base ECO read the same slack at its start as closing-7
(-0.098 ns setup, +0.013 ns hold) and lifted the same 34 fabric leaf nets.

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
   * - ``ftrk`` (A)
     - SIGNOFF OPEN, 28 passed, open: record
   * - ``ftrk_revb`` (B)
     - SIGNOFF FAIL, 28 passed, failed: slack; open: record
   * - ``ftrk_a1``, ``ftrk_b1``
     - not run: the ECO stopped in the spare choice, as in closing-7

::

   SIGNOFF FAIL ftrk_revb (not signed off): 28 passed; failed: slack; open: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN ftrk (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults

``grid`` and ``ir`` pass on A: the fix of 3a6b1f7 holds. Setup +0.009 ns
and hold +0.042 ns on A, as in closing-7, and A's recorded figures other
than setup are closing-7's (cell area 1.2562e6 um2, wire length 4.175e6 um,
power 99.28 mW). B misses setup on the same path as in closing-7 (pending
has no row for it in this commit). Run dev-8 shows the third base ECO round
that now follows (``runs/dev_8.rst``).

Every own check of A and B passes, with closing-7's figures: idle power
9.0% of full load on both, ``clk_core`` spread 0.585 ns and ``clk_fabric``
0.491 to 0.495 ns in the clock tree report, floorplan check on each
revision's pin edges, scan flush, four-state simulation, ECO disturbance,
and 216 slow nets in the slow-net report. The make target exited with
status 1 on B's sign-off and on the steppings.

Not run: ``--record`` and ``--release``, since B does not sign off.
