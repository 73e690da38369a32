Run dev-e1: the metal-only ECO of steppings A1 and B1
=====================================================

Development run dev-e1 rebuilt revision A at commit cf1c977 (``make -f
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
  flip-flop or NOR input 0.28 um from the end of a wrong-way Metal2 stub
  that another net runs from the neighbouring pin (SCD or B). The marker
  reads a gap of 0.18 um. The router reads a held special wire's box as a
  path and extends it by half its width at each end, so it sees every held
  segment 0.1 um longer than it is. The spliced wiring shows no marker at
  any of the three places. A static copy of the scratch session (held
  wiring and new branches, no routing) shows markers 27 and 28 on this
  run's wiring, and on the next run's wiring it shows all four of that
  run's spacing markers (28, 29 and two more of the same kind), which all
  go once the held segments are entered shortened by half their width.
  Entering the boxes with an explicit direction and width did not help.

No marker was left without a cause. Summed up: 18 own held wiring, 4 kept
via over a leaving pin, 4 spare pins under Metal2 (two nets, each marked
twice), 3 spacing faults from the held wire model.

Fix
---

The ECO script was changed as follows (``flow/eco_metal.tcl``,
``flow/eco_metal_wires.tcl``, ``flow/eco_metal_scratch.tcl``):

- Held segments are entered in the scratch session shortened by half
  their width, so that the router sees them where they stand.
- A spare is never chosen when another net's Metal2 lies over any part of
  a pin it would connect, or another net's Metal3 leaves no point of that
  pin clear by spacing and half a wire width. Island tie nets do not count
  as blocking wires, but a spare whose pin would leave or join a tie net
  with a pin under another net's Metal2 is not chosen. Counting any Metal3
  over a pin, or any pin of an island's tie nets, as a block left no free
  ``a21oi`` spare at all, so those two readings were dropped.
- A branch's port keeps off the Metal2 and Metal3 over a leaving pin. Every
  kept Metal2 shape within Metal2 spacing of a leaving pin is taken out of
  its net after a check that it holds nothing above Metal3, dangling wiring
  goes with it, a port within the minimum-area length of the pin moves back
  along the wiring, and the router joins the net's parts again. In A1 this
  takes out the Metal2 stub and Via2 of ``net26174`` under the D pin of
  ``header_data[5]``. The first try left a 0.5 um Metal2 fragment below the
  minimum area, which the rule check below reported.
- A short between a net and its own holder is left out of the count where
  the marker lies on the holder's shapes (the holder's true shapes, vias
  included). Every other marker counts.
- After splicing, the router's rule check (``check_drc``) runs on windows
  2 um around each changed net's new and removed pieces, and every marker
  there counts.
- A net left with one terminal and no wiring (a tie net whose only load
  left) is not sent to the router.
- Spare clock gates are opened as the specification describes. No base
  carries them yet, so ``make a1-gate-check`` builds them into a copy.
- The timing phase reads SPEFs written by an extraction session of its
  own, and takes the worst and total slack from ``worst_slack`` and
  ``total_negative_slack``. Timing in the extracting session crashed
  (signal 11 in ``find_timing_paths``) on the ECO's database, and reading
  the slack of each failing path crashed too. The old worst slack came from
  the first path group only, which read +1.426 ns for A's start where
  ``worst_slack`` reads +0.062 ns, the figure of dev-s2's sign-off.

Runs
----

Each run below is ``make a1-eco`` or ``make b1`` with 4 threads on this
run's A and B, counted markers being those left after the holder rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations per iteration
     - Markers
     - Result
   * - A1, start commit
     - 572, 263, 253, 38, 36, 36, 30 (x7), 31, 31, 29, 29
     - 29
     - stopped, 33 problems
   * - A1, spare choice and clearing first tried
     - 385, 145, 141, 29, 24 (x7), 26, 26, 24, 24
     - 24
     - stopped: a tie net left with one terminal
   * - A1, with the held segments shortened
     - 433, 144, 140, 23, 19, 19, 16 (x7), 17, 17, 16, 16
     - 16, 3 counted by the first holder rule
     - stopped: holder vias missing from the rule, and one minimum-area
       fragment in the rule check
   * - A1, final script (``make a1``)
     - the same as the run above
     - 16 on own held wiring, 0 counted, rule check 0
     - database written, routing 504 s
   * - B1, final script
     - the same as A1
     - 16 on own held wiring, 0 counted, rule check 0
     - database written, routing 566 s

Both final ECOs change 100 pins (31 nets lose pins, 57 gain them), route 75
nets (25 island tie nets again whole), take 3 kept pieces off one leaving
pin and change nothing on Metal4 and above or Via3 and above. Routing time
differs between runs with the load on the machine, and the wiring does not.

From B1's report::

   Corner Check  WNS before  WNS after Fails b. Fails a. TNS before  TNS after
   slow   setup       0.055     -3.031        0        9      0.000    -24.957
   slow   hold        0.219      0.219        0        0      0.000      0.000
   fast   setup       2.870      2.870        0        0      0.000      0.000
   fast   hold        0.047      0.047        0        0      0.000      0.000

A1 reads the same after the ECO, from +0.062 ns before. The stop on a bad
input passes (``make a1-short-stop``, about 14 minutes): with a Metal2 patch
of ``net27190`` planted over the D pin of ``header_data[0]``, the router
counts one short and the rule check five markers, and no database is
written::

   eco_metal: FAIL: router: violation type: Short   srcs: net:eco_n22 net:net27190
   Error: eco_metal.tcl, 1404 eco_metal: 6 problems, database not written

``make a1-gate-check`` passes (4 flops in use, 4 on spare gates, 4 gates
opened). Its count fails, as it must, on the start database, where no flop
hangs on a gate (4 flops, 0 on spare gates). ``make
a1-report-check`` and ``make b1-report-check`` pass every item but the
slow setup slack, and fail on it. ``make steppings-report-bad`` fails the
check on a report with Metal4 changed, as it must.

What failed or was not run
--------------------------

Both steppings miss setup at the slow corner by 3.03 ns on the eight
``header_data`` D pins and the D pin of the new ``header_all_tiles``
register. The worst path runs from ``in_user`` through the tapped
``_48993_`` (an ``sg13g2_nor2_1``, 0.25 pF, 3.2 ns slew) and three spares
in islands 1_5, 0_8 and 2_8. The blocked-pin rule sends the new cells to
islands up to about 500 um from their loads, and no timing repair was
made. Buffering the tap with a spare ``buf_4`` and keeping each chain in
one island are the next changes.

The spare clock gates were checked at the precheck only, on a copy without
legal places or routed gate nets, since no base carries them yet. No
sign-off of A1 or B1 was run.
