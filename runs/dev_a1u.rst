Run dev-a1u: A1's tap_2 repeater beside its driver on closing-14's A
====================================================================

Closing-14's first build of revision A (``make signoff`` in
``/var/cache/ftrk/c14`` with its base ECO at 4d41893, later built again at
ec24884) put antenna diodes beside the SRAM inputs, and A1's ECO on it
stopped in its check before routing on the load of one tapped net. B1
stopped the same way on closing-14's B. This run traced the stop, changed
the spare choice, found a second stop after routing, changed the scratch
route, and built A1 on closing-14's A with ``make a1-start``, ``a1-map``
(``STEP_SYNTH`` emptied, ``STEP_PATCHED`` on a copy of closing-14's
patched netlist) and ``a1-eco``, 4 threads pinned, with the work folder on
``/var/cache/ftrk/h1_build/a1`` (``build/a1`` of the clone). The map
equals closing-14's: 35 cells, 20 taps, 6 new registers. B1 was then built
the same way on closing-14's B.

Cause
-----

``tap_2`` reads ``net26221``, which ``place26222`` (``sg13g2_buf_4``)
drives to ``step_pixel[3]`` beside it and to ``header_data[3]`` 520 um to
the north. The plan moves ``header_data[3]/D`` to ``eco_n24_rep``, but only
the stub to that pin is cut, so the net keeps about 1,210 um of wire
(Metal3 340, Metal4 516, Metal5 348 um), 206.6 fF in the start's slow
extraction. That leaves under 100 fF, about 500 um of new branch at the
estimate's 0.175 fF/um, for a repeater. The eight taps of
``u_front.u_pixel_in.in_data`` all start from buffers within 30 um of
each other, and the nearest ``buf_4`` spares had been taken before
``rep:tap_2`` was placed:

.. list-table::
   :header-rows: 1

   * - Cell
     - Location (um)
     - Role in closing-14's choice
   * - ``place26222``
     - (334.9, 844.7)
     - driver of ``net26221``
   * - ``spare_2_4_buf4_0``
     - (418.6, 854.3)
     - repeater of ``eco_n6``
   * - ``spare_1_3_buf4_0``
     - (204.0, 710.6)
     - repeater of ``tap_1``
   * - ``spare_1_5_buf4_0``
     - (204.0, 990.4)
     - repeater of ``tap_17``
   * - ``spare_0_4_buf4_0``
     - (18.7, 854.3)
     - repeater of ``tap_3``
   * - ``spare_3_3_buf4_0``
     - (628.3, 710.6)
     - repeater of ``eco_n5``
   * - ``spare_4_2_buf4_0``
     - (838.1, 434.7)
     - repeater of ``tap_2``, 901 um of branch
   * - ``spare_7_5_nor2_1``
     - (1471.2, 1062.2)
     - ``cell:eco_c4``, the load of ``tap_2_rep``

The measure counts a changed net over the 300 fF limit as one miss, but
no step of the choice moves a net for that reason. ``buffer_taps`` takes
only taps over their slew target and ``repair_slews`` only nets over a
slew target or a repeater's reach, and ``net26221`` stayed within its
slew target at 0.594 ns. The choice therefore ended at one miss and the
check stopped on it::

   eco_metal: timed choice repairs eco_n16 in 32 trials: misses 1.000, worst 0.000 ns, new logic setup 2.009 ns and hold 0.349 ns, idle 1.76 points
   eco_metal: timed choice took 4983 trials in 629 s
   eco_metal: estimate: net net26221 driver place26222/X fanout 2 new wire 901.0 um load 370.3 fF slew 0.594 ns
   eco_metal: STOP: timing before routing: net26221 carries 370.3 fF, more than 300 fF

Why closing-13's choice passed on this net was not traced, since
closing-13's folders are no longer on the disk.

Changes
-------

``flow/eco_metal_timing.tcl`` (1c2906f): once no net is left over a slew
target, ``repair_slews`` takes each net over the capacitance limit with
the same end trials. The trial that passed moves ``rep:tap_2`` to
``spare_3_3_buf4_0`` and leaves ``eco_n5`` without its repeater. Because
these repairs come after the slew repairs, the choice before them runs as
closing-14's did, repair for repair, and the other estimates compared
(``eco_n20_rep``, ``eco_n25``, ``eco_n31_rep``, ``net26223`` among them)
equal closing-14's. A first version, which counted the limit in every
slew repair, also cleared the miss, but it moved ``cell:eco_c21`` onto
``spare_5_5_nand2_0`` and routed with 7 problems, shorts of
``spare_5_5_hi`` against the keep obstruction of its tie cell among them.

With the choice passing, the ECO stopped after routing on one short,
which the first version had as well::

   eco_metal: 28 router markers, 27 on a net's own held wiring, 1 counted
   eco_metal: FAIL: router: violation type: Short  srcs: net:eco_n17_rep net:u_back.u_matcher.g_quarter\[2\].g_lane\[3\].u_slice.group_count_q\[7\]  bbox = (1481.6600, 1056.6200) - (1481.8600, 1056.8200) on Layer Metal2
   Error: eco_metal.tcl, 2392 eco_metal: 2 problems, database not written

``eco_n17_rep`` keeps the spares it had in closing-14's choice. The markers
against the held wiring never clear, so the scratch router always ran to
iteration 20, and the short came in at iteration 17:

.. list-table::
   :header-rows: 1

   * - Scratch route of A1 at 1c2906f, iteration
     - 3
     - 4 and 5
     - 6 to 16
     - 17
     - 18 to 20
   * - violations (27 of them on held wiring)
     - 33
     - 29
     - 27
     - 30
     - 28

``flow/eco_metal_scratch.tcl`` (ecf994a): the scratch route ends after
iteration 16. The router's markers and the spliced rule check count as
before.

Result
------

The figures before are closing-14's, read from its
``build/a1/flow/logs/ihp-sg13g2/ftrk/base/6_0_eco_metal.log`` before
another closing-14 session wrote that log again at 11:12 UTC. Those after
are from this run's log and ``eco_metal.rpt`` under
``/var/cache/ftrk/h1_build/a1``.

.. list-table::
   :header-rows: 1

   * - A1
     - closing-14
     - dev-a1u
   * - timed choice
     - 4,983 trials, 629 s, misses 1.000
     - 4,974 trials, 396 s, misses 0.000
   * - repeater of ``tap_2``
     - ``spare_4_2_buf4_0``
     - ``spare_3_3_buf4_0``
   * - ``net26221`` new wire, load estimate, slew (um, fF, ns)
     - 901.0, 370.3, 0.594
     - 414.9, 285.3, 0.462
   * - ``net26221`` load extracted after routing (fF)
     -
     - 288.7
   * - ``tap_2_rep`` new wire, load, slew
     - 1,259.7, 223.0, 0.369
     - 1,193.2, 211.3, 0.350
   * - ``eco_n5`` new wire, load, slew
     - 284.3, 53.3, 0.349
     - 489.7, 88.3, 0.561
   * - changed pins over target before routing
     - 0 of 247
     - 0 of 245
   * - router markers counted, spliced check markers
     -
     - 0 (of 27), 0
   * - database written
     - no
     - yes
   * - slow setup, fast hold after (ns)
     -
     - +0.100, +0.044
   * - worst changed pin, extracted slew (ns)
     -
     - 0.623 (target 0.675)

A1's ECO log ends::

   eco_metal: 27 router markers, 27 on a net's own held wiring, 0 counted
   eco_metal: rule check of 1 spliced windows took 84 s, 0 markers, 2207 more against obstructions clear of new wiring
   eco_metal: antenna check of 142 changed nets, 0 over a ratio
   eco_metal: 142 nets changed, every change on Metal1 to Metal3, no open and no short
   eco_metal: done

The ECO's timing on the extraction equals the start's at every corner
(slow setup +0.100 ns, slow hold +0.088 ns, fast hold +0.044 ns), and
``make a1-report-check`` passed every line. The worst changed pins are
``spare_11_3_nor2_0/A`` and ``spare_11_3_a21oi_0/A1`` on ``eco_n0``.

B1 on closing-14's B made the same repairs (4,974 trials in 483 s, misses
0.000, ``net26221`` at 414.9 um and 285.3 fF) and its scratch route held
only the 26 markers on held wiring from iteration 6 to 16. Its log ends
as A1's does, with 26 router markers, none counted, 0 spliced markers,
142 nets changed and ``eco_metal: done``. After routing it reads slow
setup +0.097 ns, slow hold +0.086 ns and fast hold +0.044 ns, the worst
changed pin reads 0.643 ns extracted against 0.675 ns, ``net26221`` carries
288.7 fF, and ``make b1-report-check`` passed every line. The figures are
from its log and ``eco_metal.rpt`` under ``/var/cache/ftrk/h1_build/b1``.
Closing-14's own B1 log was written again by another session before this
run read it, so B1 has no figures from before.

Not run or not checked
----------------------

- Sign-off of A1 and B1 was not run for lack of time, so routing, DRC,
  LVS, antenna, electrical and slack stand only on the ECO's own checks
  and the report checks. The work folders hold no patched sources
  (``make a1-src``) and no patched synthesis netlist, which sign-off
  reads from them. The own checks (``make own-checks-a1``) were not run
  either.
- The end at iteration 16 was tried on closing-14's A and B only. A base
  whose scratch route still improves after iteration 16 would now stop
  on the markers left, where it used to route clean.
- ``net26221`` carries 288.7 fF extracted, 11 fF under the limit.
- The ``spare_5_5_hi`` shorts of the first version show that a branch
  port 0.48 um below its tie cell's keep obstruction can still trap the
  router. The port rule was not changed.
