Run closing-11: stopped in revision A's global-route stage, nothing signed off
=============================================================================

Closing-11 is the sixth and last attempt at release 1.4's bases: one
``make signoff`` in a clean clone of commit fe91dad, with ``build/`` a link
to an empty folder under ``/var/cache`` and 8 flow threads, from 05:34 UTC.
Revision A passed synthesis, placement (06:03) and the tree step (06:29),
and the global-route stage stopped at 06:56::

   [INFO RSZ-0046] Found 1079 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 869 hold buffers.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``flow-final`` failed with it, and ``make signoff`` stopped before any
database that sign-off could judge. No level was signed off, so the
release 1.4 bases close as missed, and release 1.3 stays current.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``ftrk`` (A)
     - not built: global route stopped on congestion (GRT-0116) after 869
       hold buffers
   * - ``ftrk_revb`` (B), ``ftrk_a1``, ``ftrk_b1``
     - not built: no final A

The stop
--------

The stage's timing repair (``repair_timing -setup_margin 0.2 -hold_margin
0.1``, as in every earlier run) found 1,079 endpoints under the hold
margin at the fast corner, worst -0.122 ns at ``u_q0``'s ``A_DIN[44]``.
It brought the worst to +0.058 ns within 150 buffers and then spent over
700 more on two SRAM input pins whose slack did not move, ``u_ts``'s
``A_ADDR[4]`` at 0.063 ns and ``u_lb1``'s ``A_DIN[32]`` at 0.058 ns, each
below the 0.1 ns margin, before the repair ended::

   450 |  ... |   0.063 |   0.000 | u_back.u_table.u_ts.u_macro/A_ADDR[4]
   800 |  ... |   0.058 |   0.000 | u_front.u_window.u_lb1.u_macro/A_DIN[32]
   final |  4 |  869 |  0 | +0.7% |   0.100 |   0.000 | ...

The incremental route of those buffers then ended with congestion, which
the stage does not accept. Why a buffer before those two pins did not
raise their slack was not traced. The same stage inserted 15 hold buffers
on dev-14 (Liberty 0.1.3, 768 endpoints, worst -0.188 ns) and 8 on dev-15
(Liberty 0.1.4 on dev-14's placement, 821 endpoints, worst -0.043 ns), so
neither the Liberty revision nor the SRAM margins alone explain it. Closing-11
is the first run whose synthesis and placement read revision 0.1.4, so
its netlist, placement and tree differ from every development run. Run g13
separates the two: the global-route stage alone (``make redo-grt``) on a
copy of closing-11's tree-step database, with the flow reading the
platform's Liberty (0.1.3) and otherwise the code of fe91dad::

   [INFO RSZ-0046] Found 244 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 244 hold buffers.
   Took 477 seconds: repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose
   Repair antennas...

With 0.1.3 the same database had one endpoint under zero (-0.059 ns) and
routed after the repair, and g13 went on through the route stage
(``make redo-route``) to 0 detailed-route violations and into the base
ECO (``make flow-eco``). Its start extraction read +0.291 ns setup and
+0.033 ns hold, the first start above the +0.15 ns target since closing-9
(+0.333 ns). The SRAM margins measured on dev-14 did not carry over to this
placement: the start extraction read 8 SRAMs late (``u_td0`` 0.082,
``u_ts`` 0.092 ns the latest) and 7 early (``u_lb1`` 0.463 ns), mean lead
0.252 ns. The ECO's pad step put 16 pads on six SRAMs, and in its second
pass ``u_q0`` and ``u_q1`` read 0.534 and 0.533 ns of lead after one pad
each, earlier than before it (0.299 and 0.324 ns); that was not traced.
G13's round 1 had not ended when this record was written. The lower capacitance bound of 0.1.4, which
OpenSTA uses for hold, put 1,079 endpoints under the 0.1 ns margin on this
placement, and the repair stalled on two of them. Commit 90b0299 (after
this run) returns the flow to 0.1.3 and states the reason in the
specification ("Clocks and modes"); no closing run has built that state.

What the attempt changed
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix, and where it was shown
   * - Crash in the base ECO's round 2 (closing-10)
     - A special wire returns its boxes in reverse order, so a tie path that
       ended with a via came back from a hold beginning with Via2, which
       the release wrote on a Metal1 path (``runs/dev_14.rst``).
     - Canonical release and the round-trip check in every ECO (1d28904,
       fe91dad). Dev-14's round 2 passed the crash point with the check on
       279 nets; ``make ties-round-trip`` and ``make ties-round-trip-bad``
       behave as they must on dev-14's databases. Not reached in closing-11.
   * - Round 1's slew miss (1.39 ns on ``fanout30608`` in dev-14)
     - A fanout split on the extraction sized a ``buf_1`` for no wire, and
       the pass on estimates found nothing; round 2 sizes with no margin, so
       dev-14's round 2 still read 0.78 ns after the net's new route.
     - Traced, not fixed (review row X2).
   * - Setup loss since closing-9 (+0.333 against -0.147 ns at the ECO
       start, same placement)
     - One net, ``net25438``, routed 1,190 um round by the global-route
       stage's antenna repair after its last timing repair
       (``runs/dev_setup.rst``).
     - A repair after the antenna repair was tried on dev-15 and stopped on
       DPL-0033 for want of a legalization (``runs/dev_15.rst``); not in
       closing-11.
   * - SRAM leads
     - The tree step's estimate errs by SRAM, six SRAMs later on the
       extraction by up to 0.093 ns (dev-14).
     - Each SRAM's margin and the late-SRAM move rule (e379783, 5a264ce).
       Closing-11's tree step (below); no extraction reached.
   * - Liberty revisions
     - The flow read 0.1.3 and sign-off 0.1.4, whose input capacitance is a
       range (``doc/liberty_0.1.3_0.1.4.txt``).
     - The flow read the kit's files (1621be3) in closing-11, from synthesis
       on, and its global-route stage stopped (above); after run g13 the flow
       reads 0.1.3 again, with the reason in the specification.

SRAM leads at closing-11's tree step
------------------------------------

The tree step set the SRAMs to their own targets with 14 pads in all
(registers 2.446 to 3.029 ns, mean 2.620 ns, SRAMs spread over 0.166 ns,
mean lead 0.273 ns). One SRAM was late::

   u_td0 0.283  u_td1 0.248  u_td2 0.358  u_td3 0.246  u_ts 0.279
   u_sb  0.335  u_q0  0.192  u_q1  0.267  u_q2  0.342  u_q3 0.324
   u_qc  0.256  u_lb0 0.237  u_lb1 0.237  u_lb2 0.267  u_lb3 0.270  u_lb4 0.233
   clock balance: clk_core   lead    10 of 16 macros early, 1 late, window 0.20 to 0.25 ns

Against dev-14's tree step (nine late, two of them at 0.046 and 0.042 ns,
and six still late on its extraction),
every SRAM but ``u_q0`` is now early or in the window before the
extraction, which on dev-14's errors moves ``u_q0`` about 0.12 ns earlier.
The ECO's pads and the clock tree report were not reached.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-5
     - closing-9
     - closing-10
     - dev-13
     - dev-14
     - closing-11
   * - Stage reached
     - signed off
     - A judged: SIGNOFF FAIL
     - ECO round 2, crash
     - final, no closing run
     - ECO round 3
     - global route, stop
   * - A's setup after the base ECO (ns)
     - +0.176 (sign-off)
     - +0.288
     - -0.252 (round 1)
     - +0.079
     - +0.078 (round 2)
     - not reached
   * - A's hold (ns)
     - +0.039 (sign-off)
     - +0.041
     - +0.021 (round 1)
     - +0.051
     - +0.026 (round 2)
     - not reached
   * - Routing, DRC, LVS of A
     - pass
     - fail (tie wiring)
     - not reached
     - pass alone (drc, lvs; routing on dev-13c)
     - not run
     - not reached
   * - Obstruction entries of other nets
     -
     - not sorted
     - not reached
     - 0 (192 own-cell)
     - not run
     - not reached
   * - Tie nets, branches, kept pins, obstructions
     - none
     - 279, 1,599, 2,605, 5,210
     - 279, 1,599, 2,605, 9,526
     - same as closing-10
     - same as closing-10
     - 279, 1,599, 2,605, 9,526
   * - SRAMs late at the tree step
     -
     -
     - 9 (as dev-14)
     -
     - 9
     - 1
   * - Hold buffers at global route
     -
     -
     -
     -
     - 15
     - 869, then congestion

The per-round ECO table of this attempt is dev-14's (``runs/dev_14.rst``):
round 1 -0.252 ns setup, +0.021 ns hold, 325 nets changed, 11 pins over the
slew limit; round 2 +0.078 ns, +0.026 ns, 59 nets changed, 9 pins over the
limit (all on ``fanout30608``'s net).

Not run or not checked
----------------------

Detailed route, the base ECO, the finish and everything after them on
closing-11: sign-off of every level, ``--record`` and ``--release``, the
views and the integration notes' clock-to-output table (it stays from
closing-6), the pictures (the README's stay from closing-5), the slow-net
list, the block check, the floorplan check of the final database, the
obstruction-entry sort, the clock tree report and the tie round trip on
the final databases. A1 and B1 were not built. The placement picture of A
with islands was not made from closing-11.
