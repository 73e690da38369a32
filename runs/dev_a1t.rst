Run dev-a1t: A1's tie port off the keep boxes
=============================================

Closing-13 (``make signoff`` of cac60e6 in ``/var/cache/ftrk/c13``) passed
A1's estimate and its held-layer precheck, and its ECO then stopped after
routing on the same 5 problems as dev-a1s, all shorts of the tie net
``spare_7_5_lo`` against keep obstructions at (1483.3, 1063.8) um on
Metal2. Its B1 stopped on the same five. This run traced the short from
closing-13's scratch files, changed the port rule in
``eco_metal::anchors`` and built A1 with ``make a1`` on closing-13's A, 4
threads pinned, in the clone's own build folder. ``make a1`` at cac60e6 in
a second work folder, with ``STEP_SYNTH`` emptied and ``STEP_PATCHED`` on
the clone's patched netlist, stopped as closing-13 did. B1 was then built
the same way on closing-13's B.

Cause
-----

In A1 the tie-low of island 7_5 loses the input of ``spare_7_5_buf4_0``,
which becomes the repeater of ``eco_n20``, and gains B of
``spare_7_5_nor2_1`` (``cell:eco_c4``), which moves to it from
``spare_7_5_hi``. The moved pin counts among the connected pins, and the
scratch DEF holds no blockage over it, so a tied pin left under its own
obstruction is not the cause. The new branch was given its port on the
tie's Metal2 down to ``spare_7_5_nand2_0/B``, a load that stays on the net
and keeps its obstructions:

.. list-table::
   :header-rows: 1

   * - Shape (closing-13's scratch session)
     - Box (um)
   * - port of ``spare_7_5_lo``, Metal2
     - (1484.06, 1063.765) to (1484.26, 1063.965)
   * - keep box of ``spare_7_5_nand2_0/B``
     - (1484.01, 1063.65) to (1484.30, 1064.08)
   * - keep box of ``spare_7_5_mux2_0/X``
     - (1483.28, 1062.75) to (1483.47, 1065.38)

The router left the port westward on Metal2 through both obstructions, and
every counted marker lies on those two boxes::

   eco_metal: 28 router markers, 26 on a net's own held wiring, 2 counted
   eco_metal: rule check of 1 spliced windows took 102 s, 3 markers, 2197 more against obstructions clear of new wiring
   eco_metal: FAIL: router: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1483.2800, 1063.7650) - (1483.4700, 1063.9650) on Layer Metal2
   eco_metal: FAIL: router: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1484.0100, 1063.7650) - (1484.0600, 1063.9650) on Layer Metal2
   eco_metal: FAIL: spliced check: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1484.0600, 1063.7200) - (1484.2600, 1064.0800) on Layer Metal2
   Error: eco_metal.tcl, 2392 eco_metal: 5 problems, database not written

A port must keep Metal2 spacing and a wire width off every keep box that
stays (``eco_metal::kept_clear``). ``eco_metal::anchors`` read those boxes
first, but on a net that also loses pins it replaced them with the leaving
pins and their pieces, so that net's port could fall on any kept pin of
its own. A tie net that gives one load to the plan and takes another is
such a net. dev-a1s reported the same marker boxes on the same net from
closing-12's A, so its stop very likely had this cause too, though its
scratch files no longer exist to show the port.

Change
------

``flow/eco_metal_wires.tcl``: on a net that also loses pins, the port keeps
off the remaining keep boxes as well as off the leaving pins. The end of a
stub that climbs to Metal4 is chosen as before. In A1 and in B1 the same
three ports moved, all on tie nets that lose and gain a pin. The scratch
session's net list differs from closing-13's only in those ports and the
routing windows around them:

.. list-table::
   :header-rows: 1

   * - Net
     - Port centre before (um)
     - After (um)
     - Nearest keep box, before and after
   * - ``spare_7_5_lo``
     - (1484.16, 1063.865)
     - (1484.16, 1065.865)
     - under ``spare_7_5_nand2_0/B``, then 1.685 um above it
   * - ``spare_9_5_lo``
     - (1892.16, 1063.865)
     - (1892.16, 1063.965)
     - 0.355 um above ``spare_9_5_tielo/L_LO``, then 0.455 um
   * - ``spare_12_4_lo``
     - (2501.76, 856.34)
     - (2501.76, 856.24)
     - 0.39 um below ``spare_12_4_tielo/L_LO``, then 0.49 um

The rule asks for 0.41 um (0.21 um spacing and a 0.2 um wire). The plan,
the spare choice and the estimate are the same as closing-13's: 4,988
trials, 0 of 237 changed pins over their target before routing, held-layer
precheck passed on 56 nets.

Result
------

Closing-13's figures are from its log,
``build/a1/flow/logs/ihp-sg13g2/ftrk/base/6_0_eco_metal.log`` under
``/var/cache/ftrk/c13``, and this run's from the same log under
``/var/cache/ftrk/a1h`` (B1's under ``build/b1``). The run at cac60e6
(``build_repro/a1`` there) gave closing-13's figures marker for marker.

.. list-table::
   :header-rows: 1

   * - After routing
     - closing-13 A1
     - dev-a1t A1
     - dev-a1t B1
   * - router markers counted (of those in its report)
     - 2 (of 28)
     - 0 (of 27)
     - 0 (of 27)
   * - spliced rule check markers
     - 3
     - 0
     - 0
   * - antenna misses
     - 0
     - 0
     - 0
   * - database written
     - no
     - yes
     - yes
   * - slow setup, fast hold after (ns)
     -
     - +0.072, +0.047
     - +0.072, +0.047
   * - worst changed pin, extracted slew (ns)
     -
     - 0.648 (target 0.675)
     - 0.648 (target 0.675)

Closing-13's B1 gave the same figures as its A1, on the same five boxes.
A1's ECO log ends::

   eco_metal: 27 router markers, 27 on a net's own held wiring, 0 counted
   eco_metal: rule check of 1 spliced windows took 118 s, 0 markers, 2198 more against obstructions clear of new wiring
   eco_metal: antenna check of 143 changed nets, 0 over a ratio
   eco_metal: 143 nets changed, every change on Metal1 to Metal3, no open and no short
   eco_metal: done

The ECO's timing on the extraction matches the start at every corner (slow
setup +0.073 ns before, +0.072 after, fast hold +0.047 both), so the base
binds. The worst changed pin is ``spare_8_5_buf4_0/A`` on ``eco_n4``,
driven by ``spare_7_5_nor2_1/Y``, estimated at 0.534 ns. ``make
a1-report-check`` passed every line.

Sign-off of this A1 (``signoff run signoff/ftrk_a1.toml -j 4 --out
build/signoff_a1``) first gave SIGNOFF FAIL, although every check of the
design passed, routing, DRC, LVS, equivalence, antenna, slack and
electrical included (setup +0.0717 ns, hold +0.0347 ns). It failed on the
pending rows ``ftrk_*1:equiv``, ``rtl``, ``antenna``, ``slack`` and
``electrical``, under which nothing failed any more. With those rows taken
off A1, the same command gave::

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN ftrk_a1 (not signed off): 29 passed; open: record; not applicable: lock, rebuilt, levels, faults

The record stays open, since ``runs/signoff.csv`` holds no row for
``ftrk_a1``. B1's sign-off (``signoff/ftrk_b1.toml``) passed the same
checks (setup +0.0716 ns, hold +0.0345 ns) and failed on the same five
rows. Those rows are gone from the pending list, and B1's second run gave
SIGNOFF OPEN with 29 passed and the record open. ``make b1-report-check``
passed every line.

Record, release and own checks
------------------------------

After release 1.6 had recorded A's and B's figures, ``signoff run
--record`` ran on this A1 and B1. Both judged SIGNOFF FAIL on ``record``
alone, because the pending row ``ftrk_*1:record`` no longer had anything
under it. With that row taken off, ``--release`` on the same databases
gave::

   signoff run signoff/ftrk_a1.toml --release   SIGNOFF PASS ftrk_a1: 30 passed
   signoff run signoff/ftrk_b1.toml --release   SIGNOFF PASS ftrk_b1: 30 passed

The recorded figures are A1 setup +0.0717 ns, hold +0.0347 ns, and
48,105 cells at synthesis of the patched RTL. B1 gave setup +0.0716 ns and
hold +0.0345 ns. ``make own-checks-a1 own-checks-b1`` passed every check:
views, idle power, four-state simulation of the patched RTL, scan flush,
the clock tree report in both modes at both corners, the floorplan checks
(66 spares used, 5 spare clock gates opened) and the report checks. The
idle share is 11.8% of full load on both (limit 15%)::

   power (mW)                       idle     workload
   standard cells                  9.693       82.178
   spares (in cells above)         0.270        0.366
   idle power: idle is 11.8% of full load, limit 15.0%

That is 2.2 points over closing-13's A (9.6%), while the spare choice
estimated 1.76 points against its allowance of 2.0.

Not run or not checked
----------------------

- The idle rise of 2.2 points exceeds the spare choice's allowance of 2.0
  points, which its estimate (1.76) did not see. Why the estimate reads
  low was not traced.
- Closing-13's ``make signoff`` still ran the old code, so no closing run
  has built A1 or B1 yet.
- Extracted slew reads above 1.27 times its estimate on three nets of
  A1 (``eco_n20`` 1.51, ``net29728`` 1.47, ``eco_n4_rep`` 1.31), all at
  0.411 ns or less.
- The ports of the parts that a cut net joins again, and a port moved back
  off a cleared pin (``flow/eco_metal.tcl``), still avoid only the leaving
  pins, not the keep boxes that stay. No marker came from them here
  (``spare_12_4_lo_1`` and ``net29728`` took that path).
