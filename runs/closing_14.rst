Run closing-14: diodes at the SRAM edges
========================================

Closing-13's GDS broke the kit's antenna ratio on five SRAM address nets
once the SRAMs' own metal was counted and a driver counted only from the
metal that joins it (``u_sb`` ``A_ADDR[4]`` 255 on Metal3 and
``A_ADDR[6]`` 247 on Metal4, ``u_lb0`` ``A_ADDR[7]`` 231, ``u_td2``
``A_ADDR[4]`` 230 and ``u_lb1`` ``A_ADDR[4]`` 225, against 200, on A, B,
A1 and B1 alike). Neither sign-off's antenna check nor the flow's own saw
them. This run builds A and B with an ``sg13g2_antennanp`` beside every
live SRAM input and every input that an SRAM drives (specification, "SRAM
pins"), and judges each final GDS with the strict antenna check
(``make antenna-a``, ``antenna-b``).

The run is one ``make signoff`` in the clone ``/var/cache/ftrk/c14``, 8
flow threads. Synthesis, floorplan, placement and the tree step ran at
794688e. The later commits change no input of those stages (the diode
step sits in the global-route hook behind ``clock_tree_built``, which the
tree step sets). Global route and detailed route ran at 3191b51, whose
diode step places the same diodes as ec24884's. The base ECO was started
four times from the same routed database. At 3191b51 it stopped in round 1
on a register input whose nearest free site lay 32 um off (the reach was
then 25 um). At 944dd86 it was stopped by hand in its first minutes, since
that commit's wider reach would also have changed the global-route
stage's diodes. At 4d41893 it finished, but every later call added four
diodes beside that input. At ec24884, whose build this record describes,
it added each diode once. Revision B, the sign-off of A and B and their
own checks ran at ec24884, and A1 and B1 with their sign-off and own
checks at fe1182f.

Diodes
------

.. list-table::
   :header-rows: 1

   * - Step
     - Diodes added
     - Farthest from its pin
   * - global route, start
     - 2,236 in the first pass (1,161 at SRAM inputs, 1,075 at inputs that
       SRAMs drive), 4 more in the second
     - 46.5 um (SRAM input), 25.0 um (cell input)
   * - base ECO, round 1
     - 39 (5 at SRAM inputs behind the global-route stage's repair
       buffers, 34 at new SRAM loads)
     - 49.8 um, 34.4 um
   * - base ECO, rounds 2 and 3
     - 0
     - 49.8 um, 34.4 um

The final database holds 2,454 ``sg13g2_antennanp``, the global-route
stage's antenna repair and the ECO's included, and ``make diodes-a`` finds
every one of the 2,445 pins covered. ``make diodes-bad`` stops on the tree
step's database, which has none.

Routing and the ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - closing-13
     - closing-14
   * - global route, setup after repair
     - +0.201 ns
     - +0.14 ns
   * - global route, hold buffers
     - 363
     - 21
   * - global route, antenna repair
     -
     - 214 violations at the first check, 0 after five rounds
   * - global route, overflow; detailed route, violations
     - 0; 0
     - 0; 0
   * - ECO start, setup and hold (extracted)
     - +0.247, -0.034 ns
     - +0.181, +0.023 ns
   * - ECO round 1, end
     - +0.072, +0.043 ns; 3 slew misses
     - -0.120, +0.039 ns; 3 slew misses, all at ``u_q0`` and ``u_q1``
       (``u_q0`` ``A_WEN`` 0.800 ns against 0.595)
   * - ECO round 2
     - +0.073, +0.047 ns; electrical report passes
     - +0.098, +0.044 ns; 16 drivers buffered, 12 hold buffers; ``u_q0``
       ``A_ADDR[1]`` still at 0.639 ns
   * - ECO round 3
     -
     - +0.098, +0.044 ns; ``wire29509`` (``buf_16``, 352 fF) buffered;
       electrical report passes, ``eco: done``

The net into ``u_q0`` and ``u_q1`` ``A_ADDR[1]`` runs from one ``buf_16``
720 and 1,140 um (Manhattan) from the two pins, and its diodes lie 21 and
37 um from them. Round 3, which closing-13 did not need, buffered its
driver.

Sign-off
--------

``make signoff`` judged A and B SIGNOFF FAIL on ``record`` alone, since
the recorded figures were closing-13's (2,682 excepted endpoints against
2,690). On the same build::

   signoff run signoff/ftrk.toml --record        SIGNOFF PASS ftrk: 28 passed
   signoff run signoff/ftrk.toml --release       SIGNOFF PASS ftrk: 29 passed
   signoff run signoff/ftrk_revb.toml --record   SIGNOFF PASS ftrk_revb: 29 passed
   signoff run signoff/ftrk_revb.toml --release  SIGNOFF PASS ftrk_revb: 30 passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - closing-13
     - closing-14 A
     - closing-14 B
   * - setup, slow corner
     - +0.0726 ns
     - +0.0977 ns
     - +0.0976 ns
   * - hold
     - +0.0344 ns
     - +0.0484 ns
     - +0.0484 ns
   * - power
     - 100.97 mW
     - 101.01 mW
     - 101.01 mW
   * - cell area
     - 1.268 mm2
     - 1.278 mm2
     - 1.278 mm2

Sign-off's own antenna check passes on both, as it did on closing-13's
faulty layouts. B's ``frozen`` check passes, and revision B's ECO added no
diode.

Strict antenna check
--------------------

``make antenna-a`` and ``antenna-b`` (the kit's antenna deck with a driver
or diode counted only from the metal that joins it, 4 threads, about 20
minutes each) on the final GDS files::

   A  strict antenna check of .../build/flow/results/ihp-sg13g2/ftrk/base/6_final.gds (top ftrk)
      gates over the ratio limit of 200: 2, over 220: 0; markers of other antenna rules: 0
      stands  gate at (1393.45, 668.10) um  200.4 on Metal3
      stands  gate at (1393.19, 666.50) um  200.4 on Metal3
      antenna_strict: PASS
   B  strict antenna check of .../build/revb/results/ihp-sg13g2/ftrk/base/6_final.gds (top ftrk)
      gates over the ratio limit of 200: 2, over 220: 0; markers of other antenna rules: 0
      stands  gate at (1393.45, 668.10) um  200.4 on Metal3
      stands  gate at (1393.19, 666.50) um  200.4 on Metal3
      antenna_strict: PASS

The two markers lie 1.6 um apart in one flip-flop with the same ratio, so
they are most likely the two gates of one input. No gate is over the
220 that may stand, and none of the five SRAM address nets of
closing-13 shows. The one net over 200 feeds the scan
flop ``u_back.u_matcher.g_quarter[1].broadcast_q[30]``, whose inputs all
come from standard cells. Its gate was located from the marker's
coordinates in the final database; which of the flop's inputs it is was
not traced. The first runs of these checks inside ``make signoff``'s own
checks were stopped to free cores, after the same check had passed on the
same files, and were run again alone.

Own checks
----------

Every own check of A and B passes: views, idle power (9.6% of full load on
both), four-state simulation, scan flush, the clock tree report at the slow
and typical corners in both modes, the floorplan checks, ``make
slow-nets``, the block check, the tie round trip, and ``make diodes-a``,
``diodes-b`` and ``diodes-bad``. The clock tree report on A, slow corner,
functional mode (``closing_14_clock_tree.txt``)::

   clock tree: clk_core   skew       0.580 ns, limit 0.60 ns, pass
   clock tree: clk_core   insertion  2.916 ns, limit 3.00 ns, pass
   clock tree: clk_core   macros' spread 0.107 ns, registers' mean 2.614 ns
   clock tree: clk_core   macro lead 0.217 ns, planned 0.20 to 0.25 ns, pass

Skew rose from 0.573 to 0.580 ns against the limit of 0.6 ns. The mean
lead is 0.217 ns (closing-13: 0.210), and seven SRAMs lead by less than
0.20 ns on their own, as in closing-13 (``u_td1`` 0.170, ``u_td2`` 0.177,
``u_td0`` 0.185 ns and four more, the least of them ``u_sb`` at 0.198 ns).
These figures come from the report run again alone after ``make signoff``,
since its reports of A and B ran side by side and their lines interleave
in the log.

Steppings
---------

``make signoff``'s own A1 and B1, at ec24884, stopped before routing::

   eco_metal: estimate: net net26221 driver place26222/X fanout 2 new wire 901.0 um load 370.3 fF slew 0.594 ns
   eco_metal: STOP: timing before routing: net26221 carries 370.3 fF, more than 300 fF

Run dev-a1u traced the stop (``dev_a1u.rst``): the choice counted the net
as a miss but no repair step picked it, and once that was mended a short
from the scratch route's 17th iteration showed. With both changes (fe1182f)
``make a1-eco`` and ``make b1-eco`` built A1 and B1 in this clone on the
final A and B, 4 threads each::

   eco_metal: estimate: net net26221 driver place26222/X fanout 2 new wire 414.9 um load 285.3 fF slew 0.462 ns
   eco_metal: 27 router markers, 27 on a net's own held wiring, 0 counted
   eco_metal: antenna check of 142 changed nets, 0 over a ratio
   eco_metal: 142 nets changed, every change on Metal1 to Metal3, no open and no short
   eco_metal: done

.. list-table::
   :header-rows: 1

   * - Check
     - A1
     - B1
   * - sign-off, --record
     - SIGNOFF PASS ftrk_a1: 29 passed
     - SIGNOFF PASS ftrk_b1: 29 passed
   * - sign-off, --release
     - SIGNOFF PASS ftrk_a1: 30 passed
     - SIGNOFF PASS ftrk_b1: 30 passed
   * - setup, hold (sign-off)
     - +0.0972, +0.0484 ns
     - +0.0971, +0.0484 ns
   * - strict antenna check
     - pass, the same net at 200.4 on Metal3, none over 220
     - pass, the same
   * - SRAM diodes
     - pass, no diode added
     - pass
   * - own checks
     - pass: views, idle power 11.8%, four-state simulation of the patched
       RTL, scan flush, clock tree reports, floorplan checks, report check
     - pass: the same but the four-state simulation, which runs once for both

The steppings' idle share is 11.8% of full load, 2.2 points over A's and
B's 9.6%, as in dev-a1t, against the spare choice's allowance of 2.0
points (its estimate read 1.76).

