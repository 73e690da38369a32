Closing-4 development runs
==========================

These runs found where the core clock tree moved in closing-3 and judged the
fix at the tree step and at global route, before the whole run closing-4.
Figures are at the slow corner from ``scripts/clock_tree_report.tcl`` and
``scripts/clock_tap_table.tcl``, with clock wires estimated as each row
says. Runs ck1 to ck3 restart from closing-3's placed database (commit
ba2e335's RTL). Run pf1 is the flow from synthesis with the registered
record selects (commit f173184) and the tree of ck3.

Where the tree moved in closing-3
---------------------------------

The tap table was read on closing-3's own databases: the tree step
(``4_cts.odb``, placement estimate with the fitted clock wire of 1.2 ohm/um
and 0.18 fF/um), global route (``5_1_grt.odb``, global-route estimate) and
the routed database (``6_final.odb`` with the ECO's slow extraction
``5_4_eco_slow.spef``, capacitance scaled by 1.12). Almost the whole move is
already there at global route. Below the taps the leaf trees moved by
0.014 ns on average (0.137 ns at most, on a tap of three leaves), and the
ECO added no cell to any clock net; it rerouted 101 clock nets, which moved
tap means by -0.061 to +0.041 ns. The move lies in the trunk.

.. list-table:: Taps that moved most, registers' mean below each tap (ns); every object is in closing_3_taps.rst
   :header-rows: 1

   * - Tap
     - Registers
     - Tree step
     - Global route
     - Routed
     - Move at route
   * - quarter gate 0, branch 2
     - 315
     - 2.517
     - 3.190
     - 3.255
     - +0.737
   * - descriptor, branch 1
     - 100
     - 2.587
     - 3.026
     - 3.242
     - +0.654
   * - commit, branch 1
     - 130
     - 2.615
     - 3.035
     - 3.231
     - +0.616
   * - quarter gate 2, branch 0
     - 376
     - 2.542
     - 2.893
     - 3.003
     - +0.461
   * - head, branch 6
     - 66
     - 2.531
     - 2.832
     - 2.872
     - +0.341
   * - quarter gate 1, branch 0
     - 57
     - 2.482
     - 2.746
     - 2.821
     - +0.339
   * - queue, branch 0 (earliest)
     - 38
     - 2.533
     - 2.338
     - 2.406
     - -0.127

Each late branch has one trunk segment that global routing took far beyond
its pin distance: quarter gate 0's ``b2_0`` 383 um apart and routed over
2,473 um, commit ``b1_0`` 792 and 2,809 um, descriptor ``b1_2`` 739 and
2,634 um, quarter gate 2's ``b0_2`` 551 and 2,240 um, head ``b6_2`` 543 and
1,863 um. The SRAMs block Metal1 to Metal4, so a vertical leg planned over
the middle macro column cannot be routed straight. The 24 segments with such
a leg averaged 1.94 times their pin distance. The other detours leave the
hub at (1252, 791), against the column's west edge, where all 57 branches
started their vertical legs on one line: ``b2_0``'s guides go west to
x = 1029 um, east past the column to 2116 um and back. The layers were not
the cause (the segments ran mostly on Metal4 and Metal5). The balance step
``delay_taps`` then added buffers to exactly the branches that the estimate
showed early, which were the detoured ones, adding 0.12 to 0.33 ns on top of
the detour. ``advance_gates`` left three record-storage tap buffers with no
load. The run with the trunk's wide rule kept (grt-ndr-1) stopped with
GRT-0183 before writing its database, so its loss could not be traced the
same way; the tree without the rule (grt-ndr-0, same tree step) showed the
same pattern, skew 0.494 ns at the tree step and 1.153 ns at global route.

The clock tree report's 1,364 ``STA-0101 object 'NULL' not found`` warnings
came from its fanout count: the tree builder's 682 dummy loads
(``clkload*``) have unconnected outputs, read at two corners. The count was
right. The report now skips the dummy loads, fails on any other clock cell
whose output or net it cannot read, and fails on an unreadable arrival; it
was seen to fail on a copy of the tree step with the root buffer's output
disconnected.

Changes
-------

- Branches follow routable paths: a vertical leg never crosses a macro, the
  branches leaving the hub take vertical legs 10 um apart, and each branch's
  first buffer stands at the foot of its leg (ck2).
- Every clock net routes on Metal4 and Metal5 (``set_routing_layers
  -clock``), and the tree step's clock wire takes those layers' values
  (``set_wire_rc -clock -layers``) (ck1).
- The balance steps after the builder (``advance_gates``, ``delay_taps``,
  ``split_fanout``, ``macro_lead``) run on a global route made in the tree
  step, each round routed incrementally (ck3). Trunk buffers left without a
  load are removed afterwards, outside incremental routing.
- Setup is repaired to 0.2 ns at the tree step and global route, and hold
  repair keeps the same setup margin.

Results
-------

.. list-table:: Core clock, slow corner
   :header-rows: 1

   * - Run
     - Parasitics
     - Skew (ns)
     - Insertion (ns)
     - SRAM lead (ns)
     - Setup after repair (ns)
     - Hold buffers at global route
   * - closing-3
     - tree step, fitted wire
     - 0.485
     - 2.723
     - 0.229
     -
     -
   * - closing-3
     - global route
     - 1.220
     - 3.321
     - 0.259
     - -0.01
     - 524
   * - ck1
     - tree step, Metal4/Metal5
     - 0.490
     - 2.457
     - 0.233
     -
     -
   * - ck1
     - global route
     - 0.627
     - 2.639
     - 0.202
     - +0.12
     - 328
   * - ck2
     - tree step, Metal4/Metal5
     - 0.517
     - 2.337
     - 0.232
     -
     -
   * - ck2
     - global route
     - 0.603
     - 2.464
     - 0.242
     - +0.20
     - 171
   * - ck3
     - tree step, Metal4/Metal5
     - 0.513
     - 2.335
     - 0.246
     -
     -
   * - ck3
     - global route
     - 0.526
     - 2.435
     - 0.241
     - +0.18
     - 79
   * - pf1
     - tree step, Metal4/Metal5
     - 0.503
     - 2.371
     - 0.252
     -
     -
   * - pf1
     - global route
     - 0.526
     - 2.473
     - 0.244
     - +0.27
     - 226

In ck3 the taps moved by +0.04 to +0.22 ns from the tree step's placement
estimate to global route, against -0.20 to +0.67 ns in closing-3, and the
skew by 0.013 ns. The registers' spread at global route in pf1 is
0.405 ns (2.068 to 2.473 ns); the skew is set by the earliest SRAM
(1.947 ns), which ``macro_lead`` places for the mean lead and not for each
macro. The skew misses the 0.5 ns wanted at global route before a whole run
by 0.026 ns.

The tree step's own incremental routes do not always match the global-route
stage's: pf1's last ``macro_lead`` round read SRAMs from 1.924 to 2.609 ns
and a lead of 0.166 ns on them, where the global-route stage read 1.947 to
2.220 ns and 0.244 ns.

Not checked here: detailed routing, extraction and the ECO on these trees;
the whole run closing-4 covers them.
