Run dev-s3: the metal-only ECO of steppings A1 and B1
=====================================================

Development run dev-s3 rebuilt revision A at commit cf1c977 (``make -f
flow/flow.mk flow-final``, 8 threads, 63 minutes) and ran ``make a1`` on it
with 4 threads. The ECO repeated dev-s2 exactly: the same plan (8 changed
registers, 4 new registers, 29 cells), 100 pins changing net, 22 island tie
nets routed again whole, and a scratch router that stopped at 29 violations
after 761 s::

   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 29.
   eco_metal: FAIL: net eco_n23 touches net26178 on Metal2
   Error: eco_metal.tcl, 1067 eco_metal: 33 problems, database not written

The router's report and log of that run are kept under
``/var/cache/h-eco/keep/a1_run0``.

Violations of the reproduced run
--------------------------------

Each marker was read against the database around it: the shapes of both
nets on the marker's layer within 0.3 um, the pins under it with their nets
before and after the ECO, and the router's new wiring. Each marker's place
was then checked again with the router's own rule check (``check_drc``) on
the patched design with the new wiring spliced in, which is what the ECO
would write. Positions are the marker's centre in um. A holder is the
special net ``<net>__held`` that carries a routed net's own old wiring in the
scratch session.

.. list-table::
   :header-rows: 1

   * - No.
     - Type
     - Layer
     - Position
     - Nets
     - Cause
   * - 1
     - Short
     - Metal2
     - 636.48, 1484.70
     - ``eco_n13`` / ``net27804``
     - Spare output Y under the other net's Metal2
   * - 2
     - Short
     - Metal2
     - 636.48, 1484.70
     - ``eco_n13`` / ``net27804``
     - Spare output Y under the other net's Metal2
   * - 3
     - Short
     - Metal2
     - 2308.32, 803.46
     - ``u_config.word_data[25]`` / its holder
     - New branch on its own held wiring (via pad)
   * - 4
     - Short
     - Metal2
     - 2305.92, 795.90
     - ``_26256_`` / its holder
     - New branch on its own held wiring (via pad)
   * - 5
     - Short
     - Metal2
     - 2313.60, 798.42
     - ``u_config.word_valid`` / its holder
     - New branch on its own held wiring (via pad)
   * - 6
     - Short
     - Metal3
     - 865.44, 1267.56
     - ``spare_4_6_flop_fabric_1_q`` / its holder
     - New branch on its own held wiring (via pad)
   * - 7
     - Short
     - Metal2
     - 2496.48, 812.70
     - ``_26261_`` / its holder
     - New branch on its own held wiring (via pad)
   * - 8
     - Short
     - Metal2
     - 643.68, 1283.10
     - ``net24147`` / its holder
     - New branch on its own held wiring (via pad)
   * - 9
     - Short
     - Metal2
     - 361.44, 1328.39
     - ``eco_n23`` / ``net26178`` (held)
     - Kept Via2 over the D pin that left the net
   * - 10
     - Short
     - Metal3
     - 361.44, 1328.46
     - ``net26178`` / its holder
     - New branch on its own held wiring (via pad)
   * - 11
     - Short
     - Metal3
     - 360.48, 1321.32
     - ``net26176`` / its holder
     - New branch on its own held wiring (via pad)
   * - 12
     - Short
     - Metal3
     - 2238.24, 788.34
     - ``_35849_`` / its holder
     - New branch on its own held wiring (via pad)
   * - 13
     - Short
     - Metal2
     - 345.12, 1324.99
     - ``eco_n26`` / ``net26175`` (held)
     - Kept Via2 over the D pin that left the net
   * - 14
     - Short
     - Metal2
     - 342.24, 1335.95
     - ``eco_n24`` / ``net26177`` (held)
     - Kept Via2 over the D pin that left the net
   * - 15
     - Short
     - Metal2
     - 353.76, 1332.73
     - ``eco_n22`` / ``net26179`` (held)
     - Kept Via2 over the D pin that left the net
   * - 16
     - Short
     - Metal3
     - 342.24, 1336.02
     - ``net26177`` / its holder
     - New branch on its own held wiring (via pad)
   * - 17
     - Short
     - Metal3
     - 345.60, 1332.66
     - ``net26179`` / its holder
     - New branch on its own held wiring (via pad)
   * - 18
     - Short
     - Metal3
     - 352.80, 1332.24
     - ``net26172`` / its holder
     - New branch on its own held wiring (via pad)
   * - 19
     - Short
     - Metal3
     - 851.52, 1264.62
     - ``chainbuf_4_6_flop_fabric_0_net`` / its holder
     - New branch on its own held wiring (via pad)
   * - 20
     - Short
     - Metal2
     - 2496.96, 826.19
     - ``u_config.word_data[24]`` / its holder
     - New branch on its own held wiring (via pad)
   * - 21
     - Short
     - Metal3
     - 219.36, 1480.08
     - ``spare_1_7_flop_core_0_q`` / its holder
     - New branch on its own held wiring (via pad)
   * - 22
     - Short
     - Metal2
     - 1209.12, 935.34
     - ``net25407`` / its holder
     - New branch on its own held wiring (via pad)
   * - 23
     - Short
     - Metal3
     - 6.72, 1325.10
     - ``net26175`` / its holder
     - New branch on its own held wiring (via pad)
   * - 24
     - Short
     - Metal2
     - 1475.52, 1063.86
     - ``eco_n16`` / ``u_back.u_matcher.g_quarter[2].broadcast_q[23]``
     - Spare output Y under the other net's Metal2
   * - 25
     - Short
     - Metal2
     - 1475.52, 1063.86
     - ``eco_n16`` / ``u_back.u_matcher.g_quarter[2].broadcast_q[23]``
     - Spare output Y under the other net's Metal2
   * - 26
     - Short
     - Metal2
     - 2162.88, 806.82
     - ``_29081_`` / its holder
     - New branch on its own held wiring (via pad)
   * - 27
     - Spacing
     - Metal2
     - 643.49, 1283.10
     - ``_23967_`` / ``net24147``
     - Scratch-only spacing at a wrong-way Metal2 stub
   * - 28
     - Spacing
     - Metal2
     - 378.43, 1328.54
     - ``eco_n27`` / ``u_front.u_detector.row_centre[0]``
     - Scratch-only spacing at a wrong-way Metal2 stub
   * - 29
     - Spacing
     - Metal2
     - 1044.67, 1060.55
     - ``spare_5_5_lo_1`` / ``u_front.u_descriptor.window[1236]``
     - Scratch-only spacing at a wrong-way Metal2 stub

The causes in detail:

- **Own held wiring** (18 markers). The new branch lands on a via pad or
  segment end of its own net, which the scratch session holds on the
  holder. Every one of these markers lies on the holder's shapes, and none
  is left on the spliced wiring.
- **Kept via over a leaving pin** (markers 9, 13, 14 and 15). The old D
  nets of ``header_data[0]``, ``[1]``, ``[2]`` and ``[4]`` lose their D pin
  and gain a branch. The branch's port was put on the Via2 straight above
  the D pin, so the stub cut took the Via1 and kept the Via2, whose Metal2
  pad then covers the pin that the new D net must reach. On the spliced
  wiring each place shows the short and a minimum-area fault of the lone
  pad.
- **Spare output under another net's Metal2** (markers 1, 2, 24 and 25).
  The Y pins of ``spare_3_7_o21ai_0`` and ``spare_7_5_o21ai_0`` lie under a
  vertical Metal2 wire of ``net27804`` and of ``broadcast_q[23]``. The
  spare choice saw the block but took the spare anyway, because no clear
  one stood in the three nearest islands. Both shorts remain on the spliced
  wiring.
- **Spacing** (markers 27, 28 and 29). In each, a new Metal2 via lands on a
  flip-flop or NOR D pin 0.28 um from the end of a wrong-way Metal2 stub
  that another net runs from the neighbouring pin (SCD or B). The marker
  reads a gap of 0.18 um. The router reads a held special wire's box as a
  path and extends it by half its width at each end, so it sees every held
  segment 0.1 um longer than it is. The spliced wiring shows no marker at
  any of the three places, and a static copy of the scratch session shows
  all three, and the run's later fourth one, exactly until the held
  segments are entered shortened by half their width.

No marker was left without a cause. Summed up: 18 own held wiring, 4 kept
via over a leaving pin, 4 spare pins under Metal2 (two nets, each marked
twice), 3 spacing faults from the held wire model.
