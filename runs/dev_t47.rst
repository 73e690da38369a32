Run t47: a larger SRAM margin at the tree step (rejected)
========================================================

Run t47 took the same placed database as t46 and closing-13 into a clone
of main at 220bd32 and changed only the tree step's SRAM margin: every SRAM
was set 0.15 ns earlier than the window's middle, in place of the per-SRAM
margins measured in dev-14 (0.05 ns by default). The aim was to leave no
SRAM late on the ECO's start extraction, since closing-13's tree step erred
by -0.128 to +0.137 ns per SRAM against that extraction and the ECO cannot
undo a late SRAM. The tree step, the global-route stage, detailed routing
and the base ECO ran with 4 flow threads. The change was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-13
     - t47
   * - SRAMs late at the tree step
     - 0 of 16
     - 0 of 16 (14 early; ``u_td0`` and ``u_ts`` could not be brought earlier than 0.215 and 0.210 ns)
   * - setup and hold buffers at global route
     - +0.201 ns, 363
     - +0.222 ns, 82
   * - ECO start, setup and hold
     - +0.247, -0.034 ns
     - +0.190, -0.020 ns
   * - after round 1, setup and hold
     - +0.072, +0.043 ns
     - -0.730, -0.079 ns
   * - after round 1, electrical report
     - fails on slew, repaired in round 2
     - fails (8 slew misses, four of them SRAM address and enable pins up to 0.740 ns against 0.595)
   * - round 2
     - ends with ``eco: done``
     - stops with EST-0104 (inconsistent parasitics state) in its setup repair

Round 1 padded 14 SRAMs, and ``u_q0`` twice: its second pass read the
same arrival as the first (0.346 ns lead), as though the first pad were not
there, and the round's extraction then read it 0.035 ns ahead of the
registers' mean. The run did not trace that miss, the setup loss of round 1
or the stop in round 2. The margin stays as it was.
