Run dev-s2: spare islands in both bases, first metal-only ECO
===========================================================

Development run dev-s2 built revisions A and B with the spare islands and
signed both off, from a copy of commit 4e0dd82 with its working-tree changes
(documents, views and make targets only; the flow of A and B is the one
committed). ``make flow-final`` with 8 threads took 48 minutes, ``make revb``
17, and each ``signoff run`` about 16, with A's beside B's ECO. The
metal-only ECO then ran on its A and B final databases (``make a1`` and
``make b1`` with 4 threads each, side by side).

Revisions A and B
-----------------

Both fail on ``clocks`` and ``record`` and pass every other check that
applies. From ``build/logs/signoff_a.log``::

   FAIL  clocks       14 of 16 items passed, 276 s
           fail slew/func/typ_1p20V_25C: 511.48 ps (at most 150), spare_6_4_flop_fabric_1/CLK; 9 of 9436 pins over
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL ftrk (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

The nine pins are fabric spare flip-flops. The tree builder put the fabric
flip-flops of islands 4_4, 5_1 and 6_4 on one leaf net,
``clknet_4_1_0_clk_fabric_regs``, whose pins span 1,976 um, and the next two
leaf nets of that tree reach 1,698 um and 1,051 um. The fabric clock has 93
registers near the configuration and record units, and the 36 fabric spares
spread over the 18 islands within 250 um of any cell of those units, so the
builder's leaves cover large, almost empty regions and their wires are not
buffered. The tree picture of the flow (``cts_clk_fabric``) shows the long
leaf as a single wire of about 0.25 ns. Revision B carries the tree
unchanged and fails on the same pins. No fix was run. The leaf wires need
buffers, or the spare flip-flops need a leaf of their own near each island;
either one belongs in the tree step.

The record fails because the spares move the recorded figures:

.. list-table::
   :header-rows: 1

   * - Figure (revision A)
     - Closing-5
     - Dev-s2
   * - cell area (um2)
     - 1,216,600
     - 1,251,800
   * - wire length (um)
     - 3,978,000
     - 4,093,700
   * - power (mW)
     - 98.12
     - 104.00
   * - excepted endpoints
     - 2,286
     - 2,616
   * - setup / hold slack (ns)
     - +0.176 / +0.039
     - +0.062 / +0.040

Revision B reads +0.055 ns setup, +0.039 ns hold and 104.01 mW. The spares
themselves are 1,124 cells and 19,008 um2 (placement, floorplan check). The
other 16,200 um2 of the 35,200 um2 more cell area come from the tree, the
chain buffers and repair, and the 5.9 mW more power from the spares and
those cells together.

The idle power of A (``make views-a idle-power-a`` on dev-s2's build, typical
corner, extracted) passes but uses most of its margin::

   power (mW)                       idle     workload
   standard cells                 11.441       83.135
   spares (in cells above)         0.903        0.927
   idle power: idle is 13.8% of full load, limit 15.0%

Closing-5 read 6.49 of 77.17 mW (8.4%). The spare cells' own power is
0.90 mW, so about 4 mW of the idle rise lies in other cells. The spare
flip-flops hang on ungated leaves, which therefore reach all 64 islands and
toggle in idle. That share was read off the totals, not measured per net.

The floorplan check passes on the placed and the final database of A: 64
islands, 18 with flip-flops of both clocks, 164 spare flip-flops on their
chains with D on their island's tie, 960 spare gates and ties dont_touch,
and the farthest logic cell 215 um from a spare flip-flop of its clock
(``clk_core``) and 202 um (``clk_fabric``).

Metal-only ECO
--------------

Mapping and every ECO step up to routing ran on both bases: 100 pins change
net, the held-layer precheck passes on 28 nets, and 22 island tie nets are
routed again whole. The scratch router did not converge, and the ECO
stopped before writing a database, as it must::

   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 30.
   eco_metal: FAIL: router: violation type: Short   srcs: net:u_config.word_data\[25\] net:u_config.word_data\[25\]__held

Of the 29 violations left after 20 iterations, 18 are a routed net touching
its own old wiring, which the scratch session holds on a separate special
net (``__held``). They are not shorts once spliced, but the router works on
them in every iteration. The other 11 are real, on Metal2: four new nets
short the kept wiring of register D nets whose stub was cut but whose wire
still crosses the pin, two new nets short other nets at the spare pins they
reach, and three are spacing faults. Stepping B1 stopped the same way. The
precheck's stop on a bad input passes (``make a1-precheck-stop``, 16 s).

Fixes not yet run: hold a net's own wiring on the net itself, so that the
router sees no self-shorts; cut or shorten a kept wire that lies over a pin
leaving the net; and count a spare pin under another net's Metal2 as blocked
when spares are chosen.

What was not run
----------------

The own checks of dev-s2 other than the floorplan check, A's views and A's
idle power, and any sign-off of A1 or B1, since neither was built.
