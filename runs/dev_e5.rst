Run dev-e5: spare flip-flops blocked on closing-7's bases
========================================================

On closing-7's revision A the metal-only ECO of commit 3fde877 stopped in
its spare choice, before any timing trial::

   eco_metal: flop_core taken from island 4_2, 946.9 um away, past 42 blocked spares
   eco_metal: flop_core taken from island 6_0, 1125.9 um away, past 59 blocked spares
   Error: eco_metal.tcl, 819 eco_metal: every free spare of type flop_fabric is blocked

The same plan was applied with ``ECO_METAL_PRECHECK_ONLY=1`` to closing-7's
A and, for comparison, to closing-6's A, with a report of the first rule
that blocks each free spare flip-flop and every blocked pin of the spare
clock gates and their ties (``eco_metal_blocks.txt``, written by every ECO
run since this change). All runs here used 4 threads, with
``STEP_A1_WORK`` at ``/var/cache/h-eco5-build/a1``.

Cause
-----

The rule that takes out the fabric flip-flops is the Metal3 rule on the
Metal1 pin of each spare clock gate's tie-high (``L_HI``). A Metal3 wire
blocks a pin when it leaves no point of the pin clear by Metal3 spacing and
half a wire width. The ``sg13g2_tiehi`` pin is 0.745 um tall, so any Metal3
track across it blocks it. The spare clock gates stand in two rows near
their clock roots, and the fabric gates 0 to 4 share one row at y = 808.9
um. The input wire of ``cfg_tdata[0]`` runs on Metal3 at y = 810.1 to
810.3 um from its pin at x = 2537 um to its hold buffer at x = 2433 um,
across all five tie-highs of that row. On closing-6's A the same wire took
the track at y = 812.2 um, over two tie-lows, which block nothing. The
gates and ties stand at the same places in both bases, so the move is the
router's track choice on a changed base, not a placement change.

.. list-table:: Free fabric flip-flops on closing-7's A, by first blocking rule (commit 3fde877 rules)
   :header-rows: 1

   * - Rule
     - Gates
     - Flops
     - Blocking nets
   * - Tie-high ``L_HI`` under Metal3
     - fabric 0 to 4
     - 22
     - ``cfg_tdata[0]`` (and ``net27775`` on gate 3)
   * - Tie-high ``L_HI`` under Metal3
     - fabric 5
     - 6
     - ``clklift_eco_fabric_net30559``, a clock net of the base ECO's lift
   * - Tie-high ``L_HI`` under Metal3
     - fabric 7
     - 6
     - ``net12020`` (``cfg_tdata[25]``'s input buffer)
   * - Flop D under Metal3
     - fabric 6
     - 6
     - ``clklift_eco_fabric_net30571``, ``clklift_eco_fabric_net30579``,
       ``clknet_4_15__leaf__36385_``, ``net27790``, ``net25934``, ``net27820``

The core flip-flops lose most of theirs to the gates' own GATE pins, which
lie under the Metal2 of ``u_front.u_descriptor.window[1063]`` (core gates
0, 6, 9, 12) and ``net27782`` (gate 5), and to tie-highs under the Metal2
of ``net29498`` (gates 2, 8, 11, 14). Closing-6's A was already close to
the edge, with 3 of 36 fabric and 16 of 128 core flip-flops clear.

With the tie-high rule out of the way, the next rule is Metal3 over the
flops' own D pins. It blocks 22 of the 40 fabric flip-flops on closing-7's
A, 10 of them under a lifted fabric clock net (``clklift_eco_fabric_*``)
of the base ECO, which routes those nets over the islands.

The first timed run with the tie-high change chose ``spare_10_8_buf4_0``
as a repeater, whose input leaves the tie net ``spare_10_8_lo``, and then
stopped before any edit, as the held-layer precheck must::

   eco_metal: STOP: tie net spare_10_8_lo has wiring above Metal3
   eco_metal: stopped before any edit, nothing written

Fix
---

Both changes are in ``flow/eco_metal.tcl``:

- A spare clock gate whose tie-high pin is blocked takes the nearest other
  spare clock gate's tie-high with a clear pin and an unloaded net, within
  80 um of its GATE pin. Several opened gates may share one tie-high. The
  choice is made for every gate before any timing trial connects a pin.
- An island or gate tie net with wiring above Metal3 counts as blocked,
  so no spare leaves or joins it and no gate takes it as its tie-high.

.. list-table:: Clear free spare flip-flops (precheck runs, same plan)
   :header-rows: 1

   * - Base and rules
     - Fabric
     - Core
   * - Closing-6's A, 3fde877
     - 3 of 36
     - 16 of 128
   * - Closing-7's A, 3fde877
     - 0 of 40
     - 4 of 128
   * - Closing-7's A, tie-high alternative
     - 6 of 40
     - 18 of 128
   * - Closing-7's A, also tie nets above Metal3
     - 5 of 40
     - 17 of 128

On closing-7's A, 14 of the 23 gates take another gate's tie-high (the
fabric gates 0 to 5 and 7 all take ``spare_clkgate_fabric_6_hi``, 16 to 61
um away) and none is left without one.

Base flow
---------

Nothing in the base flow was changed here. The tie-high alternative works
as long as each row of gates keeps one tie-high clear. The lasting fix
belongs to the spare cell placement (``flow/spares.tcl``): a routing
blockage on Metal2 and Metal3 over each spare clock gate's GATE pin and its
tie-high's pin, kept through detailed routing, would keep every gate
openable. The same blockage over the spare flip-flops' D and Q pins would
keep the lifted fabric clock nets and the island clock leaves from taking
the flops, which is the next limit on fabric spares.

Runs
----

``make a1-eco`` with ``STEP_A1_SOURCE`` at closing-7's A
(``/var/cache/closing7/build/flow/results/ihp-sg13g2/ftrk/base``), 4
threads. Logs are under ``/var/cache/h-eco5-build/a1/flow/logs``.

.. list-table::
   :header-rows: 1

   * - Run
     - Code
     - Result
   * - ``a1_run1``
     - tie-high alternative
     - timed choice done, stopped before any edit on ``spare_10_8_lo``
       (wiring above Metal3)
   * - ``a1_run2``
     - also tie nets above Metal3
     - routed, stopped on 3 counted markers, database not written
   * - ``a1_run3``
     - also ports 1 um off power wiring
     - routed in 501 s, 22 markers, all on a net's own held wiring

In ``a1_run2`` the timed choice took the spare flip-flops
``spare_0_6_flop_core_0``, ``spare_4_2_flop_core_0``,
``spare_5_5_flop_fabric_0`` and ``spare_11_3_flop_fabric_0``, and opened
core gates 2 and 4 and fabric gates 3 and 5 (1.12 points of idle cost).
Three of the four take another gate's tie-high. Timing before routing met
every limit::

   eco_metal: estimate: slow setup 0.009
   eco_metal: estimate: fast hold 0.051
   eco_metal: estimate: new logic slow setup 1.139
   eco_metal: estimate: new logic fast hold 0.399
   eco_metal: timing before routing meets every limit

The scratch router took 531 s for 128 nets and left 25 markers, 22 of them
on a net's own held wiring. The other three, and the three that the rule
check of the spliced window found, are Metal2 spacing on the tapped net
``_35849_`` (``tap_15``, repeated by ``spare_10_0_buf4_0``)::

   eco_metal: FAIL: spliced check: violation type: Metal Spacing  srcs: net:_35849_ net:VSS
     bbox = (2238.9500, 789.7000) - (2239.7800, 789.8750) on Layer Metal2
   Error: eco_metal.tcl, 1884 eco_metal: 6 problems, database not written

The branch starts at the Via2 of ``_35849_``'s driver ``_73318_/Y`` at
(2239.68, 789.18) um, 0.7 um below the Metal2 pad of a VSS via stack
(TopMetal1 strap at x = 2238.8 to 2241.8 um down to the Metal1 rail), and
the router's Metal2 there ends 0.175 um from that pad. A branch's port now
keeps 1 um off power wiring on Metal2 and Metal3 wherever its net offers
another place. In ``a1_run3`` only ``_35849_`` moved, to the Metal2 of its
load ``_73319_/A`` at (2242.6, 788.3) um, and the same choice routed with
no counted marker.

The ECO of ``a1_run3`` wrote its database (checksum b6516d04), and the
flow's report and GDS steps finished. The timing phase after routing then
stopped the make target, as it must on a new Liberty miss::

   eco_metal: STOP: timing after routing: Liberty capacitance violations rise from 0 to 1

.. list-table:: A1 on closing-7's A, ``a1_run3`` (the ECO's own extraction)
   :header-rows: 1

   * - Corner and check
     - WNS before (ns)
     - WNS after (ns)
   * - slow setup
     - 0.009
     - 0.007
   * - slow hold
     - 0.190
     - 0.190
   * - fast setup
     - 3.502
     - 3.502
   * - fast hold
     - 0.051
     - 0.051

``signoff run signoff/ftrk_a1.toml --only timing,electrical,antenna,equiv,rtl
--out build/signoff_a1`` on this result reads setup slack 0.0068 ns and
hold slack 0.0415 ns. Equiv, rtl, antenna and slack fail only on their
pending rows (``ftrk_*1``), under which nothing fails any more, so those
rows can go. Electrical stays open on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _62920_/X 321.2 fF (at most 300)

``_62920_/X`` drives the tapped net ``_26261_``, which the estimate put at
281.9 fF with 1,640 um of new wire and three loads. The extraction reads
39 fF more, so the 10 fF margin of the timed choice is too small for a
tap of that length, or the tap wants a repeater at the driver. This is
not fixed.

Not run: B1 (its first run was stopped during the timed choice to make room
for ``a1_run3``, with the same spare counts as A), ``make a1-gate-check``,
``a1-short-stop`` and ``a1-timing-stop`` since these changes, and the
sign-off groups outside the five above.
