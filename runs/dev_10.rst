Run dev-10: the base ECO on a base with kept spare pins, and the lost tie wire
===============================================================================

Closing-9's first attempt, one ``make signoff`` in a clean clone of commit
6d7e984, routed revision A and then stopped in the base ECO's first round
with ``eco: the design has unrouted nets``. Its build was lost with the
machine, so dev-10 built A again from the same flow: ``make flow-route`` in
a clean clone of commit 896e321 (which changes only documents and records
from 6d7e984), ``build/`` under ``/var/cache``, 8 flow threads, then ``make
-f flow/flow.mk flow-eco`` in the same build, first with the ECO of 896e321
and ``design_is_routed -verbose``, then with the fix of commit fb6c587.

Global route and routing
------------------------

Figures read from the stage logs and reports of dev-10's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Dev-10
   * - Tie nets drawn at the tree step, branches
     - 279, 1,599 (every branch drawn)
   * - Kept pins, obstructions
     - 2,605, 5,210 on Metal2 and Metal3
   * - Global-route overflow
     - 0 (Metal2 46.2%, Metal3 42.7% used)
   * - Global-route wire length
     - 5,365,656 um
   * - Repair at global route
     - 336 buffers on 329 nets (data slew limit 0.75 ns, margin 20%); setup
       repair from -0.505 ns; 151 and 6 antenna diodes
   * - Setup at the end of global route (stage report)
     - +0.18 ns
   * - Tie wiring taken off for the global-route stage and given back at
       its end
     - 279 tie nets, from the tree step's database
   * - Detailed-routing violations at the end of routing
     - 0
   * - Antenna nets left after routing (the ECO repairs them)
     - 20
   * - Unrouted nets on the routed database (own probe)
     - 0

The base ECO's stop
-------------------

With the ECO of 896e321 and ``design_is_routed -verbose``, the first round
read +0.333 ns setup and -0.053 ns hold on the start's extraction, lifted
42 fabric leaf nets, inserted 154 hold buffers, changed 505 nets, and after
its routing stopped on::

   [WARNING ODB-0232] Net spare_8_4_lo_1 is not routed.
   Error: eco.tcl, 621 eco: the design has unrouted nets

A probe session of the same round (the ECO up to its routing, then a
comparison with its start) found no spare cell resized or moved and no tie
net with a pin added or removed: the ECO had not touched
``spare_8_4_lo_1``. The router's marker report named it::

   violation type: Metal Spacing
       srcs: net:spare_8_4_lo_1 net:net30411
       bbox = (1690.9400, 935.0650) - (1691.1400, 935.2400) on Layer Metal2

The detailed router rips up both nets of a marker, a fixed wire included,
and cannot route a tie net again under the obstructions over its own pins.

The fix (commit fb6c587)
------------------------

Both ECOs give a tie net without a wire its start's wire before each
detailed route, antenna repair's included. After the last route,
``spares::mend_ties`` puts back each lost tie wire, takes the wire off the
nets that the marker report names against it (with no marker, off every
net whose wire box meets the tie wire's box grown by 1 um) and routes them
again, for up to three rounds. A tie net still without a wire stops the
ECO by name.

With the fix, the same ECO on the same routed database gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets changed
     - Tie wires given back
     - Mending rounds
     - Setup after, extracted (ns)
     - Hold after (ns)
     - Electrical report
   * - 1
     - 505 (154 hold buffers, 42 lift buffers, 11 electrical buffers, 30
       resized)
     - 1 (``spare_8_4_lo_1``, after the first route and antenna repair)
     - 0
     - -0.117
     - +0.027
     - fail: 10 slew misses, 9 on the column-select broadcast net behind
       ``fanout30710`` (1.22 ns), one SRAM address pin (0.677 against 0.595
       ns)
   * - 2
     - 66 (2 drivers sized up)
     - 0
     - 0
     - +0.288
     - +0.050
     - pass

The goal of 0.03 ns was met after round 2, so no third round ran. Detailed
routing ended each round with 0 markers. Dev-10 then went on to ``make
signoff`` at 4 flow threads, beside closing-9; its figures are not used for
the release.

In dev-10's own ``make signoff`` (4 flow threads), A gave closing-9's
result (routing, DRC and LVS failing on the tie wiring), revision B's ECO
stopped with RSZ-3006 as in closing-9, and A1 stopped before routing. With
commit aeeabf4's port buffer sizing, ``make revb`` then built B on the same
A, and ``signoff run signoff/ftrk_revb.toml`` gave SIGNOFF FAIL with 26
passed, failed ``routing``, ``drc`` and ``lvs`` (A's tie wiring), and
``slack``, ``electrical``, ``frozen`` and ``antenna`` passing: setup
+0.2882 ns, hold +0.0410 ns (closing-8's B missed setup by 2.5 ps).

Not run here: sign-off of dev-10's databases as a release figure.
