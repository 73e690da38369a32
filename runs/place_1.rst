First placements
================

Run place-1 was the first placement of the full design on the designed
floorplan: core 2517.6 x 1678.3 um at 53.0%, scan flops swapped in, eight
chains stitched after global placement. Run place-2 narrowed the Metal5
straps over the turned macros TS and QC from 2.81 to 1.2 um and placed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - clk_core setup WNS, slow
     - -0.174 ns
     - +0.144 ns
   * - clk_fabric setup WNS, slow
     - +3.109 ns
     - +2.621 ns
   * - Setup WNS after global route
     - -0.939 ns
     - +0.253 ns
   * - Global-route overflow
     - 6,367
     - 5,751

Most of the slack change is placement noise rather than the strap width. The
worst setup path in both runs is the TS capture register to commit
(``u_back.u_table.state_rdata[31]`` to ``u_back.u_commit.decision_state[58]``).
The hold misses before the tree are SRAM input hold (0.96 ns required at the
slow corner), which is repaired after the clock tree.

Global routing of place-2, three congestion iterations:

.. code-block:: text

   Metal2          252988        110471           43.67%             0 /  1 / 288
   Metal3          469990        189844           40.39%             2 /  0 / 1062
   Metal4          615462        122429           19.89%             0 /  2 / 3796
   Metal5          787342         92613           11.76%             3 /  1 / 605
   Total          2125782        515357           24.24%             5 /  4 / 5751

Usage is only 24%, so the overflow is local. The congestion report places
4,068 of it vertically at zero capacity over the macro columns, and 1,503
horizontally over TS. The placer had put the lane heads
(``u_back.u_matcher.g_head*``, 53,000 um2) in the matcher streets and window
logic across the line-buffer streets, so their nets had to cross macros
vertically, which only the front-end and back-end columns allow.

The next run places the lane heads, commit and back-end control in the
back-end column and the window register, detector and descriptor in the
front-end column by placement regions. Detailed routing waits for an overflow
of zero.
