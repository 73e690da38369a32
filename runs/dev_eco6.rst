Run dev-eco6: keep obstructions in the metal-only ECO, and the wire error
========================================================================

The new bases will carry a routing obstruction on Metal2 and one on Metal3
over every kept pin of every spare cell, each of exactly the pin's keep box,
and their tie nets will run one branch to each tied pin. The ECO of the
steppings had to learn three things for them: to remove the obstructions
over the pins that it connects, to cut only a leaving pin's own tie branch
instead of routing the tie net again whole, and to tell obstructions apart
from other nets' wiring in its block report. This run also traces the load
error of review row V5 on closing-7's A and corrects the estimate.

No base with the real obstructions existed during this work, so items 1 and
2 were tested on copies of closing-7's A (the dev-e5 start) and closing-8's A
with a test-only stand-in outside the repository that puts the two
obstructions over each kept pin. Until h-obst's commit 06cc78e landed, the
stand-in also supplied ``spares::kept_pins`` and ``spares::keep_box``, with
the flip-flops' Q among the kept pins (runs ``t1`` to ``t4``). From then on
the flow's own procedures gave the pins and boxes (2,605 kept pins, Q left
out, keep margin 0). The copies were routed without obstructions, so other
nets' wiring still crosses many spare pins, and their tie nets still run
on one track over the pins of a whole row. Every run used 4 threads in
``/var/cache/h-eco6-build``.

Keep obstructions
-----------------

The ECO reads the kept pins and keep boxes from ``flow/spares.tcl``
(``spares::kept_pins``, ``spares::keep_box``) and finds the two
obstructions of each pin by their exact box. A base with any of them must
have exactly one on each layer over every kept pin, or the ECO stops. A base
with none is treated as before, and its touched tie nets are routed again
whole.

On a base with the obstructions, the ECO removes the two obstructions of
every pin that it connects: the moved pins, every pin of a net that is routed
whole (a tie-high's output that gains its first load), and the pins that
join the parts of a cut net again. It does so before the scratch session's
DEF is written, so that DEF carries the remaining ones as blockages, and the
database that it writes lacks exactly those. The ports of new branches keep
off the keep boxes that stay, and a branch that finds no such port goes to
its net's nearest pin, which then counts as connected. A tied pin that leaves its tie net loses only
its stub, and a net left with its driver alone loses all its wiring (the
spare clock gate's tie-low net). After splicing, the rule check's markers
against an obstruction count only where they lie on new wiring, since the
base's own wiring inside the remaining keep boxes meets them by design.

The test plan puts one ``nand2`` on a tapped net with one input tied high,
rewires ``header_data[0]`` to its output, and adds one core register that
taps ``net26179``. The ``nand2`` taps ``u_config.word_data[0]`` in ``t4``
and ``net26178`` in the later runs, since the timed choice found no hold
path through ``word_data[0]``. On the stand-in copy of closing-7's A, the
untimed run ``t4`` routed with no counted marker and wrote its database::

   eco_metal: keep obstructions removed over 6 connected pins (12 obstructions)
   eco_metal: scratch routing took 160 s, 2 violations in its DRC report
   eco_metal: rule check of 1 spliced windows took 43 s, 0 markers, 3829 more against obstructions clear of new wiring
   eco_metal: 8 nets changed, every change on Metal1 to Metal3, no open and no short

A dump of both databases shows 5,546 obstructions in the copy and 5,534 in
the result. The 12 removed are exactly the keep boxes of
``spare_5_5_nand2_0`` A, B and Y, ``spare_2_6_flop_core_0/D``,
``spare_clkgate_core_2/GATE`` and ``spare_clkgate_core_13_hi/L_HI``. Every
other pin of the touched tie nets ``spare_5_5_lo``, ``spare_5_5_hi`` and
``spare_2_6_lo_1`` keeps both of its obstructions, and no tie net was
routed again whole.

The first timed run of that plan stopped on five markers of
``spare_0_4_hi``'s base Metal3 inside keep boxes, within spacing of a new
Via2 on that track, which a test grown by Metal2 spacing had counted. The
test now asks for a short inside a new shape or a spacing marker at its edge,
and the same run (``t3``) wrote its database with 0 counted markers and 543
left out.

With the flow's own kept pins the same plan (``t5``) took
``spare_2_4_nand2_0``, whose constant input joins ``spare_2_4_hi_1``. That
tie's base Metal3 runs over the island's row of kept pins, between the
Metal3 of ``spare_2_4_lo_1`` and keep obstructions on both layers. Three
fixes followed from its stops: a port keeps a Metal2 spacing and a wire
width off the keep boxes that stay, the scratch session stops a widened port
short of the obstructions on its layer (the router had joined the port
inside one), and a via left alone on a remaining pin goes with the cut stub,
since each of h-obst's tie branches starts with a Via1 of its own on the
tie's pin. The last ``t5`` still stopped, with nothing written, on one router
short of a wrong-way Metal3 jog across ``spare_2_4_lo_1``, since no Metal2
way to the port was left in that row::

   eco_metal: FAIL: router: violation type: Short  srcs: net:spare_2_4_hi_1 net:spare_2_4_lo_1
     bbox = (427.1000, 855.0200) - (427.3000, 855.2200) on Layer Metal3

On the new bases each tie branch runs on a Metal3 track of its own clear of
the keep boxes, which this copy cannot show. With the constant input on 0
instead, so that it stays on its tie, the same choice (``t6``) was written
with 0 counted markers. Its database holds 5,200 of the copy's 5,210
obstructions, and the 10 removed are exactly those of
``spare_2_4_nand2_0`` A and Y, ``spare_2_6_flop_core_0/D``,
``spare_clkgate_core_2/GATE`` and ``spare_clkgate_core_13_hi/L_HI``. All 12
kept pins left on the touched ties ``spare_2_4_lo`` and ``spare_2_6_lo_1``,
``spare_2_4_nand2_0/B`` among them, keep both of theirs.

The timed run of the plan with the flow's kept pins (``t7``, last code)
chose ``spare_0_4_nand2_0`` and ``spare_0_6_flop_core_0``. Its constant
input joined ``spare_0_4_hi`` through a port on that tie's Metal3, and the
ECO removed 12 obstructions over 6 connected pins, routed with 0 counted
markers (515 left out) and wrote its database. Its extraction and timing
after met every limit, and ``a1-report-check`` passes on its report.

Block report and block check
----------------------------

An obstruction of the spare cell's own kept pins is no block. Any other
obstruction blocks a pin only where it leaves no point of the pin clear.
With the obstructions in a base the island tie nets count as blocking
wiring too, since they are no longer routed again whole. The report adds a
line for the kept pins of every free spare cell, and
``ECO_METAL_BLOCK_CHECK=1`` runs it alone without a plan and fails when any
free spare cell has a kept pin under another net's wiring. ``make
blocks-check-a`` and ``make blocks-check-b`` run it on the final database of
each revision, and both belong to the own checks of their revision.

.. list-table:: Block check on closing-8's A with the flow's kept pins (``blocks_c8raw``, ``blocks_c8r``)
   :header-rows: 1

   * - Count
     - Without obstructions
     - With the stand-in's obstructions
   * - Kept spare pins
     - 2,605
     - 2,605
   * - Keep obstructions
     - 0
     - 5,210
   * - Spare pins under their own cell's keep obstructions
     - 0
     - 2,796
   * - Pins blocked by other obstructions
     - 0
     - 0
   * - Free spare cells clear
     - 414 of 1,197
     - 414 of 1,197
   * - Free spare cells under other nets' wiring
     - 783
     - 783
   * - Free core and fabric flip-flops clear
     - 18 of 128, 5 of 40
     - 20 of 128, 9 of 40

The 1,197 free spare cells are the 872 spare gates and flip-flops, the 23
spare clock gates with their two ties each, and the 256 island ties. The
obstructions change no count of wired cells, as they must not. The flip-flop
counts differ because without obstructions a spare whose tie net has a pin
under another net's Metal2 is refused, and with them only the pin's own
stub matters. Both runs fail the check, as closing-8's A was routed before
the obstructions existed. With the flip-flops' Q kept as well (``b_c8``,
``b_c8m0``) the counts were 405 clear and 792 under wiring. With a keep
margin of 0.3 um (run ``t1`` on closing-7's A) 384 pins touch another cell's
keep box, none without a clear point.

``make blocks-check-bad`` plants a Metal2 patch of
``u_front.u_descriptor.window[456]`` over ``spare_4_4_nand2_1/A``, a cell
that is clear on closing-8's A. On the stand-in copy the check then failed
with 784 cells instead of 783 (``blocks_bad2``)::

   eco_metal: FAIL: spare_4_4_nand2_1: Y under Metal2 of u_front.u_descriptor.window\[456\]; A under Metal2 of u_front.u_descriptor.window\[456\]
   blocks-check-bad: the check failed on the wire across spare_4_4_nand2_1/A, as it must

The wire error of the estimate
------------------------------

On closing-7's A in run dev-e5 the ECO estimated the tapped net ``_26261_``
of ``_62920_/X`` at 281.9 fF and the extraction read 321.2 fF. Side sessions
read every changed net's pin and wire capacitance from dev-e5's extractions
before and after the ECO, at the slow corner:

.. list-table:: ``_26261_`` at the slow corner (fF)
   :header-rows: 1

   * - Part
     - Estimate
     - Extraction
   * - Pins
     - 9.3
     - 9.3
   * - Base wire
     - 20.9 (length by layer)
     - 20.2
   * - New wire
     - 251.7 (1,640.3 um at 0.153 fF/um)
     - 291.7 (1,701.3 um routed)
   * - Total
     - 281.9
     - 321.2

The base part is right, and the new wire carries the whole error, 40.0 fF or
0.0244 fF/um of estimated wire. Its routed length is 3.7 % longer than the
estimate (643.9 um of Metal2 and 1,057.4 um of Metal3), and it extracts at
0.153 fF/um nominal against 0.139 fF/um for those lengths at the fitted
values, since the ECO's wire runs among routed neighbours.

Over the 76 changed nets with a driver and new wire, the extracted new wire
(the wire after less the start's wire) exceeds the estimate by 1,027.1 fF on
47,391 um of estimated wire, which is 0.0217 fF/um at the slow corner or
0.0194 fF/um nominal. The router's wire is 49,690 um long, 4.9 % more than
the estimate, and reads 0.149 fF/um nominal against the branch value of
0.137. The 53 new nets give 0.0176 fF/um at the slow corner and the 23
tapped nets 0.0323 fF/um. The net-to-net spread is wide: on the 34 nets of
500 um and more it runs from -0.041 fF/um (``eco_n4``) to +0.097 fF/um
(``net24147``), so the 10 fF margin of the choice stays.

The base part of the tapped nets, from their routed length on each layer at
the fitted values, read 1,817.5 fF in all against 1,909.9 fF extracted, and
per net from -104.2 fF (``net26175``) to +69.0 fF (``net26177``). The
estimate now takes a tapped net's base wire from the start's extraction,
which the timed session has already read, and adds 0.019 fF/um nominal to
every new micron of wire, new nets and tapped nets alike. A new wire thus
counts at 0.156 fF/um nominal and 0.175 fF/um at the slow corner. With both,
``_26261_`` would have read 316.1 fF before routing, above the limit, and
the choice would have repeated it or moved its loads.

A spare ``buf_4`` reaches the 300 fF limit with eight 3 fF loads at
276 fF / 0.175 fF/um, which is 1,580 um of new wire (1,800 um before). A
trial in which any spare ``buf_4`` drives more counts one miss for it, and
the check before routing stops on it::

   eco_metal: a spare buf_4 drives at most 1580 um of new wire

In dev-e5, ``tap_13_rep`` (1,845.7 um, 345.5 fF extracted) and
``tap_10_rep`` (1,807.5 um) were beyond that reach.

The report after extraction lists each changed net's estimated and
extracted load. On the test plan (``t7``)::

   Net                                                           New (um)  Estimate Extracted     Error    Per um
   net26178                                                           6.6     233.2     236.8       3.6    0.5382
   eco_y                                                            822.8     146.4     118.5     -27.9   -0.0339
   net26179                                                         448.4     259.4     293.8      34.4    0.0768
   All 3 nets                                                      1277.8                          10.1    0.0079

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Base and plan
     - Result
   * - ``t1``
     - stand-in closing-7's A, 0.3 um margin, block check
     - fails, 792 cells under wiring, 384 pins touch another cell's keep box
   * - ``b_c8``, ``b_c8m0``
     - closing-8's A without and with the stand-in, Q kept, block check
     - both fail, 792 cells under wiring
   * - ``blocks_c8raw``, ``blocks_c8r``
     - the same with the flow's kept pins, ``make blocks-check-a``
     - both fail, 783 cells under wiring, 0 under obstructions alone
   * - ``blocks_c8b``
     - closing-8's B, ``make blocks-check-b``
     - fails, 784 cells under wiring (413 clear)
   * - ``t2``
     - stand-in closing-7's A, dev-e5 plan, precheck
     - stopped: every free ``a21oi`` blocked, the tie nets' Metal3 counting
   * - ``t4``
     - stand-in closing-7's A, Q kept, test plan, untimed
     - written, 12 obstructions removed, 0 counted markers
   * - ``t3``
     - the same, timed, with the extraction and timing after
     - written, meets every limit, loads compared, ``a1-report-check`` passes
   * - ``t5``
     - stand-in closing-7's A, flow's kept pins, test plan, untimed
     - stopped on one router short in the island row, nothing written
   * - ``t6``
     - the same with the constant input on 0
     - written, 10 obstructions removed, 0 counted markers
   * - ``t7``
     - stand-in closing-7's A, flow's kept pins, test plan, timed, extraction and timing after
     - written, 12 obstructions removed, meets every limit, ``a1-report-check`` passes
   * - ``a1-precheck-stop``, ``a1-gate-check``, ``a1-timing-stop``, ``a1-short-stop``
     - dev-e5 start without obstructions, dev-e5 plan
     - each passes
   * - ``blocks-check-bad`` (``blocks_bad2``)
     - stand-in closing-8's A
     - the check fails on the planted wire, as it must

Not run or not checked
----------------------

The real obstructions and tie branches had not been built into any base, so
every result on obstructions comes from the stand-in on bases routed without
them. The ECO's cut of h-obst's released tie branches, and whether the rule
check sees such a branch inside its own keep box, are untested. With the
flow's kept pins a constant that joins a tie net routed at island 0_4
(``t7``) but not at island 2_4 (``t5``), and the dev-e5 plan could not be
applied with the stand-in (``t2``). A branch whose net offers no port clear of the keep boxes goes to the
net's nearest pin, and that pin's obstructions are now removed with the
rest, but no run reached that case. No whole stepping ran, and ``blocks-check-b`` ran only on closing-8's B
as it is, without obstructions. The
corrected estimate was not rerun on the dev-e5 plan, so its effect on the
choice there is worked out above, not measured. ``a1-report-check`` now
also needs the line "Obstructions changed beyond the connected pins", so it
fails on dev-e5's report, which predates it.
