Run dev-a1s: A1's spare choice beside the configuration unit
=============================================================

Stepping A1 on closing-12's revision A stopped in its check before routing
on the slew estimate at the changed pins: 37 stop lines, 30 of 236 changed
pins over the 0.6 ns target and 7 of them over the Liberty limit of
0.75 ns, worst ``spare_10_4_nor2_0/Y`` and ``spare_9_5_flop_fabric_1/D`` at
0.965 ns (``runs/closing_12.rst``). This run traced the stop, changed the
ECO's spare choice and its stub rule, and ran the ECO again on closing-12's
A with the stepping targets (``make a1-start``, ``a1-map`` with
``STEP_SYNTH`` emptied and ``STEP_PATCHED`` on closing-12's patched
netlist, ``a1-eco``), 4 threads, in a clone's own build folder. The map
equals closing-12's: 35 cells, 20 taps, 6 new registers.

Cause
-----

Every tap of the fabric part of the change (``tap_6`` to ``tap_13``,
``tap_15``, ``tap_16``, ``tap_0``) is driven from the configuration unit,
whose drivers stand between x = 2,250 and 2,520 um and y = 770 and
890 um. Most are of drive 1 (``u_config.word_data`` flip-flops, hold
buffers, ``nor2_1`` and ``inv_1`` gates). The first choice grows the new
logic from the registers that it feeds and counts each tapped net at one
terminal only, so the fabric logic settled mainly in islands 8_5, 9_5 and 10_4,
350 to 1,000 um west of those drivers. Each weak driver then drove a long
new branch, or a repeater far from it, and the spare gates of drive 1 that
read the taps drove 400 to 650 um to the next island:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - New wire (um)
     - Estimated slew (ns)
   * - ``eco_n16``
     - ``spare_10_4_nor2_0/Y``
     - 412
     - 0.965
   * - ``_28767_`` (``tap_10``)
     - ``_67742_/Y`` (``nor2_1``)
     - 355
     - 0.953
   * - ``eco_n9``
     - ``spare_11_3_nand2_0/Y``
     - 410
     - 0.753
   * - ``eco_n2``
     - ``spare_8_5_inv_0/Y``
     - 651
     - 0.742
   * - ``eco_n15``
     - ``spare_8_5_mux2_0/X``
     - 622
     - 0.716
   * - ``u_config.word_data[24]`` (``tap_12``)
     - its flip-flop's Q
     - 430
     - 0.675

Two more effects kept the choice there. Neighbouring islands stand about
400 um apart on the staggered lattice, beyond a gate of drive 1, and the
choice moves one item at a time, so a gate could not join the island of
its driver without lengthening its own output. A spare pin is also judged
on first use and the result is kept, and a pin first judged while a trial
had moved it onto a new net, which has no wiring, failed the stub check.
In this run's first trials the ``buf_4`` and ``mux2`` of island 12_4, the
island beside the drivers, read as blocked for that reason.

Change
------

* ``flow/eco_metal.tcl``: an item that reads a tapped net whose driver has
  drive 1 or 2 counts that driver among its known points, so the first
  choice starts beside the configuration unit. The inputs of every free
  spare (1,580 pins, 3 s) are judged before any trial.
* ``flow/eco_metal_timing.tcl``: at the end of each pass, after the taps,
  ``eco_timing::repair_slews`` takes every changed net over its target,
  worst first. The spares on the net try the nearest spares of their type
  at the other end, with swaps, and the net's signal tries its repeater on
  the ten ``buf_4`` and two ``mux2`` spares nearest its driver, or none. A
  ``mux2`` repeater takes the signal on A0 and A1 with S on the island's
  tie-low. Repeaters whose driver and loads end in one island are left
  out. Without a better single move, up to three moves are combined.
* ``flow/eco_metal_wires.tcl``: a stub that climbs to Metal4 may end on
  the Metal3 right above its leaving pin. Once the estimate passed, the
  held-layer precheck stopped on ``net26220``, whose Via1 to Via3 stack
  stands on the D pin of ``header_data[4]`` (the choice of closing-12's own
  code stops there too). Metal2 above the pin stays off limits.

The specification's section "Metal-only ECO" describes the three rules.
The slew target, the Liberty limits, the plan and the base are unchanged.

Result
------

Before routing (the ECO's own estimate). Closing-12's figures are from its
log, ``build/a1/flow/logs/ihp-sg13g2/ftrk/base/6_0_eco_metal.log`` under
``/var/cache/ftrk/c12``, and this run's from the same log under
``/var/cache/ftrk/a1w``.

.. list-table::
   :header-rows: 1

   * - Before routing
     - closing-12
     - dev-a1s
   * - stop lines of the timing check
     - 37
     - 0
   * - changed pins over 0.75 ns (Liberty)
     - 7
     - 0
   * - changed pins over their target (0.6 ns)
     - 30 of 236
     - 0 of 239
   * - worst changed pin (ns)
     - 0.965
     - 0.596 (``_78027_/Y``, ``tap_13``)
   * - repeaters (on ``mux2``)
     - 22 (0)
     - 26 (1)
   * - new logic slow setup, fast hold (ns)
     - 1.998, 0.260
     - 2.397, 0.262
   * - idle cost (points)
     - 0.96
     - 1.76
   * - choice run time
     - 4,872 trials, 472 s
     - 4,998 trials, 608 s

The fabric logic now stands in islands 12_4, 11_3 and 11_5 beside the
drivers, both written bits on ``spare_12_4_flop_fabric_0`` and ``_1``, and
``eco_n9`` is repeated by ``spare_12_4_mux2_0``. The nets nearest their
target::

   eco_metal: estimate: net _38245_ driver _78027_/Y fanout 5 new wire 340.9 um load 91.6 fF slew 0.596 ns
   eco_metal: estimate: net eco_n5 driver spare_3_5_inv_0/Y fanout 1 new wire 487.8 um load 88.0 fF slew 0.569 ns
   eco_metal: estimate: net eco_n0 driver spare_11_5_inv_1/Y fanout 2 new wire 445.3 um load 83.5 fF slew 0.562 ns
   eco_metal: estimate: Changed pins over their slew target before routing 0 of 239
   eco_metal: timing before routing meets every limit
   eco_metal: net26220 keeps its wiring up to Metal3 at (309.1, 1366.3), so that its stub stays on Metal1 to Metal3
   eco_metal: held-layer precheck passed on 57 nets

The ECO then routed its 99 nets in the scratch session (766 s, 29
markers in the router's report, all but two of them shorts between a net
and its own holder) and stopped with nothing written::

   eco_metal: FAIL: router: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1483.2800, 1063.7650) - (1483.4700, 1063.9650) on Layer Metal2
   eco_metal: FAIL: spliced check: violation type: Off Grid  srcs: net:spare_10_4_hi  bbox = (2110.4820, 857.9600) - (2115.5050, 858.1600) on Layer Metal3
   eco_metal: FAIL: spliced check: violation type: Off Grid  srcs: net:net26221  bbox = (237.5000, 1358.1800) - (349.5170, 1358.3800) on Layer Metal3
   Error: eco_metal.tcl, 2392 eco_metal: 19 problems, database not written

The 19 problems are 2 router shorts of the tie net ``spare_7_5_lo``
against keep obstructions in island 7_5, the same 2 and one more in the
rule check after splicing, and 14 Off Grid markers of that check on
Metal2 and Metal3 ends of touched island tie nets (``spare_10_4_hi``,
``spare_11_3_hi``, ``spare_11_5_hi``, ``spare_11_5_lo``, ``spare_12_2_hi``,
``spare_12_4_hi``, ``spare_1_5_lo``, ``spare_4_4_lo_1``,
``spare_7_5_hi_1``, ``spare_7_5_lo``, ``spare_8_5_lo``, two on
``spare_9_5_hi_1``) and of ``net26221``. Their ends lie off the 5 nm grid
(2110.482, 1066.037 um). The start holds no such shape on
``spare_10_4_hi``, ``spare_7_5_lo`` or ``spare_11_5_lo``, so they come
from the ECO's own cutting. ``eco_metal::shorten`` put a cut segment's new
end at the middle of its contact's overlap, unrounded, and now puts it on
the 5 nm manufacturing grid (``flow/eco_metal_wires.tcl``).

That fix was checked in a scratch copy of the flow, which differs from the
clone by a hook that loads the choice above instead of choosing again (the
same 41 plan items and 26 repeaters, the same estimate) and by reading a
moved pin's base net in the block rules, which changed nothing here. The Off Grid
markers are gone, and the ECO still writes nothing::

   eco_metal: rule check of 1 spliced windows took 104 s, 3 markers, 2215 more against obstructions clear of new wiring
   eco_metal: antenna check of 144 changed nets, 0 over a ratio
   eco_metal: FAIL: router: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1483.2800, 1063.7650) - (1483.4700, 1063.9650) on Layer Metal2
   Error: eco_metal.tcl, 2394 eco_metal: 5 problems, database not written

The 5 problems are the router's 2 shorts and the rule check's 3 on the
same spot, where the tie-low of island 7_5 runs into two keep
obstructions on Metal2. That net gains the B input of ``cell:eco_c4``
(``spare_7_5_nor2_1``) and loses the input of ``spare_7_5_buf4_0``. The
short was not traced.

.. list-table::
   :header-rows: 1

   * - After routing (counted problems)
     - dev-a1s, clone's log
     - dev-a1s, grid fix
   * - router markers (of 29 in its report)
     - 2
     - 2
   * - spliced rule check markers
     - 17 (14 Off Grid)
     - 3
   * - antenna misses
     - 0
     - 0
   * - database written
     - no
     - no

Not run or not checked
----------------------

- The clone's own log (``6_0_eco_metal.log`` under ``/var/cache/ftrk/a1w``)
  predates the grid fix. ``make a1-eco`` was not run again with it.
- Routing did not pass, so A1 has no database, and the ECO's timing after
  extraction (target 0.675 ns), its report, ``make a1-report-check`` and
  sign-off were not run. The estimate reads up to 1.27 times below
  extraction, and ``_38245_`` (0.596 ns) and the five nets between 0.55
  and 0.57 ns could exceed 0.675 ns once extracted.
- The cause of the router's shorts on ``spare_7_5_lo``. The kept pins and
  the tie form of closing-9 onwards (each tied pin on a branch of its own)
  are newer than the last A1s that
  routed (closing-6, dev-e5), and the spare choice of closing-12's own code
  was not taken through routing.
- The stub end on the Metal3 above ``header_data[4]``'s D pin. The router
  reached the pin and no marker lies there, but no database was written,
  so neither LVS nor sign-off DRC has seen it.
- The ``mux2`` repeater was not simulated. It is a buffer by function (both
  data inputs on the signal, select tied low), and equivalence would prove
  it once A1 is written.
- The idle cost rose from 0.96 to 1.76 points (five spare clock gates,
  allowance 2.0), since the new registers now hang on five gates.
- The repair may call ``end_trials`` about 450 times on a net it cannot
  mend, which made the choice 136 s longer here. The weak-driver rule
  reads drive strength from the cell name's suffix (``_1``, ``_2``).
- B1 was not run.
