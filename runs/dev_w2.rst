Run dev-w2: A1's stop on tapped nets, slew held at every changed pin
=====================================================================

Stepping A1 ties the new fabric logic of the ALL_TILES change into base
nets of the configuration unit (``u_config.word_data[24]`` to ``[27]``,
``u_config.word_valid``, ``_26261_``, ``_35849_``, ``_35850_``). In
closing-9 the metal-only ECO stopped in its check before routing on 44 pins
over the 0.75 ns slew limit and wrote nothing (``runs/closing_9.rst``). This
run traced the stop, changed how the choice of spares scores and checks
slew, and ran the ECO again on a copy of closing-9's A.

Cause
-----

The 44 pins are every pin of eight tapped base nets. Their drivers are
weak (``nand2_1``, ``inv_1``, ``or4_1`` and the ``sdfrbpq_1`` flip-flops),
and the choice had put the gates they feed in islands 8_5 and 9_5, 690 to
1,030 um away. In the start the same nets read 0.15 to 0.33 ns.

.. list-table::
   :header-rows: 1

   * - Net (tap)
     - Driver
     - Pins
     - New wire (um)
     - Load (fF)
     - Estimated slew (ns)
   * - ``_35849_`` (``tap_15``)
     - ``_73318_/Y``
     - 4
     - 810.3
     - 154.1
     - 1.398
   * - ``_26261_`` (``tap_6``)
     - ``_62920_/X``
     - 4
     - 1,015.8
     - 209.9
     - 1.319
   * - ``u_config.word_data[24]`` (``tap_8``)
     - its flip-flop's Q
     - 5
     - 1,031.4
     - 207.7
     - 1.307
   * - ``_35850_`` (``tap_12``)
     - ``_73319_/Y``
     - 7
     - 824.3
     - 171.7
     - 1.258
   * - ``u_config.word_data[27]`` (``tap_7``)
     - its flip-flop's Q
     - 5
     - 981.6
     - 195.0
     - 1.229
   * - ``u_config.word_data[26]`` (``tap_9``)
     - its flip-flop's Q
     - 5
     - 970.9
     - 192.8
     - 1.216
   * - ``u_config.word_data[25]`` (``tap_11``)
     - its flip-flop's Q
     - 8
     - 685.9
     - 173.8
     - 1.097
   * - ``u_config.word_valid`` (``tap_10``)
     - its flip-flop's Q
     - 6
     - 694.4
     - 147.2
     - 0.933

The spare inputs among them (``spare_8_5_nor2_0/A``, ``spare_8_5_o21ai_0/B1``
and others) carry their net's slew. The choice never saw these pins. It
scored slew only at the outputs of spares in use, the ``buf_4`` reach rule
covers only a spare ``buf_4``'s own run, and a repeater offered on a tap
was kept only where its trial scored better. The fabric paths through the
taps have more than 5 ns of setup slack, so a repeater there only added
delay and was left out on all eight taps, while four other taps kept
theirs where it gained setup slack. The check at the end reads the Liberty limit at every pin of every
changed net, and so it stopped. The pre-route estimate also reads up to 1.27
times below extraction, which the old score did not allow for.

Change
------

``flow/eco_metal_timing.tcl``:

* ``eco_timing::apply`` marks the nets that differ from the base (every
  net that gains or loses a pin, tapped base nets included, tie nets aside),
  and ``eco_timing::remember`` records each base pin's slew in the start.
* ``eco_timing::slews`` gives every pin of those nets with its limit
  (``eco_timing::pin_limit``, read with ``report_check_types -max_slew
  -net``) and its target: the limit less ``GRT_SLEW_MARGIN`` (0.6 ns), or
  the start's slew on the same net where that is higher.
  ``eco_timing::slew_excess`` sums the slew over target into the misses in
  place of the spare outputs' slew over 0.75 ns.
* ``eco_timing::buffer_taps`` runs at the end of each pass. Worst tap first,
  each tap with a pin over target is tried with its repeater on the
  ``buf_4`` spares nearest the driver of each of its candidate nets (within
  eight loads), a buffer held by a new signal's repeater included, and the
  trial with the fewest misses is kept if it lowers them.
* ``eco_timing::check`` stops on any changed pin over its target, beside the
  Liberty limits, and returns the pins for the report.

``flow/eco_metal.tcl`` writes ``eco_metal_slews.txt`` (every changed pin's
limit, start slew and estimate). The timing phase after routing reads every
pin of the changed nets on the extraction, writes
``eco_metal_slew_after.txt``, adds the table to ``eco_metal.rpt`` and stops
the make target on a pin over its limit less ``ECO_SLEW_MARGIN`` (0.675 ns),
or its start slew where higher. The specification's section "Metal-only
ECO" describes the score, the tap rule and both checks, and its reach table
is given at 0.6 ns.

Runs
----

Each run copied closing-9's final results of A (``6_final.odb``, ``.sdc``,
``.v``, ``.spef``) to its own source folder and ran ``make a1-start``,
``a1-map`` and ``a1-eco`` with ``STEP_A1_SOURCE`` and ``STEP_A1_WORK`` under
its own cache folder, ``STEP_SYNTH`` emptied, ``STEP_PATCHED`` set to a copy
of closing-9's patched netlist, and 4 threads. The map equals closing-9's
(31 gates, one ``buf_4``, 19 taps). Runs 1 to 3 tried earlier forms of the
tap rule (a buffer forced before each pass in plan order, then worst first
with the candidate nets, then at the end of each pass). Run 4 is the
committed code.

.. list-table::
   :header-rows: 1

   * - Before routing (ECO's estimate)
     - closing-9
     - dev-w2-1
     - dev-w2-2
     - dev-w2-3
     - dev-w2-4
   * - changed pins over 0.75 ns (Liberty)
     - 44
     - 16
     - 5
     - 22
     - 2
   * - changed pins over their target
     - not checked
     - 20 of 221
     - 24 of 217
     - 28 of 225
     - 18 of 215
   * - worst changed pin (ns)
     - 1.398
     - 1.074
     - 1.000
     - 1.110
     - 1.021
   * - changed nets over 300 fF
     - 0
     - 2
     - 0
     - 1
     - 1
   * - repeaters (on taps)
     - 16 (4)
     - 22 (14)
     - 23 (15)
     - 25 (12)
     - 21 (10)
   * - new logic slow setup (ns)
     - 2.424
     - 1.653
     - 2.358
     - 1.705
     - 2.057

Every run ended with ``eco_metal: stopped before routing, nothing written``.
In run 4 the eight nets of the first table read 0.153 to 0.635 ns. Two taps
moved to their second candidate, the hold buffers ``hold28648/X`` and
``hold28650/X`` (0.652 and 0.601 ns). The pins still over their target are
on seven nets::

   spare_10_4_nor2_0/Y at 1.021 ns, over its target of 0.600 ns      (eco_n15, 432 um to its repeater)
   spare_10_4_nand2_0/Y at 0.703 ns, over its target of 0.600 ns     (eco_n10)
   hold28648/X at 0.652 ns, over its target of 0.600 ns              (net28647, tap_8)
   _62920_/X at 0.635 ns, over its target of 0.600 ns                (_26261_, tap_6)
   _73318_/Y at 0.627 ns, over its target of 0.600 ns                (_35849_, tap_15)
   hold28650/X at 0.601 ns, over its target of 0.600 ns              (net28649, tap_9)
   net26174 carries 327.8 fF, more than 300 fF                       (tap_4)

Six islands hold a ``buf_4`` within 500 um of the configuration unit's
drivers, one each, and about ten signals there want a repeater: the eight
taps, ``tap_13`` and the new fabric gates that the choice moved next to
them (``eco_n10``, ``eco_n15``).
The choice moves one item at a time and finds no assignment that holds all
of them to 0.6 ns. Run 4's repeaters on ``tap_8`` and ``tap_15`` stand in
islands 12_2 and 12_4, 1,000 to 1,100 um from their loads.

The after-routing table was checked in a scratch folder only: the timing
phase ``after`` on closing-9's A with a hand-written list of three changed
nets gave the table and, with ``ECO_SLEW_MARGIN=90``, the stop on 6 pins::

   Pin                        Net        Limit  Start  Estimate Extracted Target Status
   _73318_/Y                  _35849_    0.750  0.198     0.627     0.123  0.675 ok

Not run or not checked
----------------------

A1 did not reach routing, so the stepping's routed result, its extraction
and the slew table after routing on a real ECO are not there, and nothing
was signed off. B1 was not run. ``make a1-timing-stop`` (the distance choice,
which skips the tap rule) was not run again. The target of 0.6 ns before
routing is met on six of the eight nets of the first table, and not on the
seven nets above. Moving several items together, or a second spare type as a
repeater, was not tried.
