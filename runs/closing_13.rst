Run closing-13: far SRAMs on taps of their own, A and B signed off
==================================================================

Closing-13 is one ``make signoff`` in a clean clone of commit cac60e6,
``build/`` a link to an empty folder under ``/var/cache``, 8 flow threads,
from 03:31 UTC on 2026-12-25. Revision A's final database was written at
04:50, and the target ended at 06:08 with sign-off, the steppings and the
own checks. The RTL, constraints and flow of A and B are closing-12's,
except that an SRAM alone in its region keeps a clock tap of its own
(review row Z3). The steppings' metal-only ECO uses dev-a1s's spare
choice. Then ``signoff run --record`` and ``--release`` ran on the same
build for A and for B.

A first build of the same A and B code (commit 58f977c, the steppings'
ECO before dev-a1s) ran from 23:38 UTC on 2026-12-24. Its machine was shut
down before its results landed, and its build was lost. Every figure of A
and B below came out the same in both builds, except where a line says
otherwise.

Tree step and routing
---------------------

Synthesis gave 49,346 cells, as in closing-12, and the tree step equalled
run t46's (same placement, same code)::

   clock balance: clk_core   lead set registers 2.396 to 2.795 ns, mean 2.602, macros 2.210 to 2.392 ns, lead 0.284
   clock balance: clk_core   lead    10 of 16 macros early, 0 late, window 0.20 to 0.25 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - closing-12
     - closing-13
   * - tree step, SRAMs late
     - 2 (``u_q0`` lead 0.000, ``u_q1`` 0.093 ns)
     - 0
   * - tree step, hold buffers
     - 1,018
     - 770
   * - global route, setup after repair
     - +0.144 ns
     - +0.201 ns
   * - global route, hold buffers
     - 74
     - 363
   * - global route, overflow
     - 0
     - 0
   * - detailed route, violations
     - 0
     - 0
   * - ECO start, setup and hold (extracted)
     - +0.217, +0.024 ns
     - +0.247, -0.034 ns
   * - ECO round 1: SRAM pads, fabric lift, hold buffers
     - see closing-12's record
     - 12, 41, 217
   * - ECO round 1, end
     - +0.345, -0.202 ns; 8 pins at 0.79 ns
     - +0.072, +0.043 ns; 3 slew misses (``u_q0`` A_REN 0.677 ns against 0.595, ``_73553_`` 0.76 ns)
   * - ECO round 2
     - +0.353, +0.020 ns
     - +0.073, +0.047 ns; 16 drivers buffered at the design slew limit of 0.675 ns, 21 hold buffers; electrical report passes

Round 2 sized to the 0.675 ns slew target of commit 821ce77, which
closing-12 had not run, and it ended with ``eco: done``. No round 3 ran.

Sign-off
--------

``make signoff`` judged A and B SIGNOFF FAIL on ``record`` alone, since the
recorded figures were closing-12's (setup 0.072608 against 0.35311 ns,
2,690 excepted endpoints against 2,686). On the same build::

   signoff run signoff/ftrk.toml --record        SIGNOFF PASS ftrk: 28 passed
   signoff run signoff/ftrk.toml --release       SIGNOFF PASS ftrk: 29 passed
   signoff run signoff/ftrk_revb.toml --record   SIGNOFF PASS ftrk_revb: 29 passed
   signoff run signoff/ftrk_revb.toml --release  SIGNOFF PASS ftrk_revb: 30 passed

Routing, DRC, LVS, antenna, parasitics, electrical, slack, corners, IR and
the function checks pass on both. B's ``frozen`` check passes.

Setup ends at +0.073 ns, under the project's target of +0.15 ns. The worst
path runs from the track-state read register ``u_back.u_table.state_rdata[30]``
to ``u_back.u_commit.decision_state[63]``. The data path takes 6.79 ns.
The capture flip-flop hangs on a fine gate and sees the clock 0.216 ns
before the launch register, but reconvergence pessimism takes 0.166 ns of
that back. In closing-12 the worst path ran to an SRAM input at +0.353 ns.

The path lost 0.30 ns in the ECO's first round. An own timing session
(OpenROAD, slow corner, the ECO's own extractions) read the path on the
ECO start and on the final database. At the start, ``place25511``
(``buf_8``) drove 9 loads, one over the fanout limit of 8. Round 1's
``repair_design`` split that net and put the path's next buffer
``place25510`` behind the new ``fanout30453`` (``buf_4``, 0.40 ns), and
the setup repair after it works to a margin of 0.05 ns, so it left the
path alone::

   start   place25511/X (sg13g2_buf_8)    fanout 9   3.21 ns   place25510/X 3.61 ns
   final   place25511/X (sg13g2_buf_8)    fanout 2   3.10 ns
           fanout30453/X (sg13g2_buf_4)   fanout 8   3.50 ns   place25510/X 3.91 ns

Every other stage of the path has the same delay in both. That session
reads the final path 0.15 ns below sign-off, so only its differences are
quoted. In run t48 the ECO's setup repair found no path under a margin of
0.2 ns either, at that point of the round (``dev_t48.rst``).

Own checks
----------

``make signoff`` ran the own checks after sign-off. Every check of A and
B passes: views, idle power (9.6% of full load on A and on B), four-state
simulation (A), scan flush, the clock tree report at the slow and typical
corners in both modes, the floorplan checks, ``make slow-nets`` (0 data
nets over 0.75 ns), the block check and the tie round trip (three cycles
and a DEF read-back, 280 nets with the same shapes; the round trip stops
on a broken wire, as it must). The checks of A1 and B1 fail, since neither
database was written, and ``make signoff`` ends with an error for that
reason alone.

The clock tree report on A, slow corner, functional mode
(``closing_13_clock_tree.txt``)::

   clock tree: clk_core   skew       0.573 ns, limit 0.60 ns, pass
   clock tree: clk_core   insertion  2.866 ns, limit 3.00 ns, pass
   clock tree: clk_core   macros' spread 0.152 ns, registers' mean 2.567 ns
   clock tree: clk_core   macro lead 0.210 ns, planned 0.20 to 0.25 ns, pass

The mean SRAM lead passes (closing-12: 0.151 ns). It is 0.010 ns inside
the window, and seven SRAMs lead by less than 0.20 ns on their own
(``u_td0`` 0.123, ``u_q1`` 0.166, ``u_lb0`` 0.168 ns and four more),
because the tree step's estimate read them early and the ECO can only
delay an SRAM. ``u_q0`` ends at 0.265 ns. Skew rose from 0.512 to 0.573 ns
against the limit of 0.6 ns.

Steppings
---------

A1's ECO, with dev-a1s's spare choice, passed its slew estimate and the
held-layer precheck on 56 nets, routed 99 nets in its scratch session (729
s), and then wrote nothing::

   eco_metal: 28 router markers, 26 on a net's own held wiring, 2 counted
   eco_metal: rule check of 1 spliced windows took 102 s, 3 markers, 2197 more against obstructions clear of new wiring
   eco_metal: FAIL: router: violation type: Short  srcs: obstruction:  obstruction:  net:spare_7_5_lo  bbox = (1483.2800, 1063.7650) - (1483.4700, 1063.9650) on Layer Metal2
   Error: eco_metal.tcl, 2392 eco_metal: 5 problems, database not written

These are the 5 problems of dev-a1s on closing-12's A, at the same spot.
B1 follows A1 and was not built. Neither is part of the release. In the
first build of 58f977c, A1 had stopped before routing on its slew estimate
(25 stop lines, 8 pins over the Liberty limit, worst 1.332 ns), as in
closing-12.
