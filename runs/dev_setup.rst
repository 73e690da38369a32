Run dev-setup: where revision A's setup margin went after closing-9
===================================================================

Closing-9's revision A ended its base ECO at +0.288 ns of setup, and every
run of A since commit 2e59700 has ended lower (dev-13 +0.079 ns, closing-10
-0.252 ns after round 1). Dev-setup rebuilt closing-9's A and compared it,
stage by stage, with run dev14 of commit 0447107, endpoint by endpoint.

- Rebuild ``c9``: ``make flow-final`` in a clean clone of commit fb6c587
  (``/var/cache/ftrk/c9``), ``build/`` a link to an empty folder, 8 flow
  threads, from 03:06 UTC beside dev14 and the analysis runs.
- Run dev14: ``make flow-final`` of commit 0447107, built at the same time
  in ``/var/cache/ftrk/dev14`` (run dev-14), and only read here.
- Analysis: ``scripts/endpoint_table.tcl`` (the 20 worst setup endpoints at
  the slow corner with the launch and capture clock arrivals and every net
  on each path, with its wire delay, route length and HPWL) and
  ``scripts/grt_trace.tcl`` (chosen nets through the steps of the
  global-route stage), each through the flow's ``run`` target with a work
  folder of its own and 4 threads. Global route is timed on
  ``estimate_parasitics -global_routing``, the ECO start on the ECO's own
  ``5_4_eco_start_slow.spef`` and ``_fast.spef``.

The rebuild repeats closing-9
-----------------------------

The placed databases of c9 and dev14 are the same (55,767 instances, each at
the same place with the same master). The tree step's logs agree line for
line up to the spare lines, where closing-9's code makes 5,210 obstructions
and 0447107's 9,526, both over 2,605 kept pins, with 279 tie nets and 1,599
branches. The rebuild's global route ends as closing-9's did (5,365,656 um,
336 buffers on 329 nets, +0.18 ns) and its ECO start reads +0.333 ns setup
and -0.053 ns hold, closing-9's figures. Dev14's ECO start reads -0.147 ns
and -0.017 ns, the figures of dev-13 and closing-10.

.. list-table:: Worst setup slack at the slow corner (ns)
   :header-rows: 1

   * - Stage
     - c9 (fb6c587)
     - dev14 (0447107)
   * - Global route, stage report
     - +0.181
     - -0.282
   * - ECO start, extracted
     - +0.333
     - -0.147
   * - ECO round 1, extracted
     - not reached at the time of this record (closing-9: -0.117)
     - not reached at the time of this record (closing-10: -0.252)
   * - ECO round 2, extracted
     - not reached (closing-9: +0.288)
     - not run (crashes, closing-10)

The cause: one unbuffered detour out of the global-route stage
--------------------------------------------------------------

In both runs the seven worst endpoints at global route and at the ECO start
are one cone, from ``u_back.u_table.state_rdata[30]`` or ``[31]`` to
``u_back.u_commit`` (``decision_state[58]`` to ``[63]``, ``end_evict``,
``end_write``). The clocks of that cone agree within 10 ps (launch 2.635 and
2.641 ns, capture 2.572 and 2.577 ns at the ECO start), so neither the tree
nor the SRAM pads move it. What differs is one net, ``net25438``, from the
``buf_8`` ``place25439`` at (1557, 699) um to four loads at (800 to 862,
1395 to 1429) um, 1,491 um of HPWL::

   dev14, ECO start, endpoint end_evict, -0.147 ns
     net25438  sg13g2_buf_8   wire 0.497 ns, driver 0.306 ns, 8 loads, 2655.0 um route, 1490.7 um HPWL
     net22158  sg13g2_buf_16  wire 0.258 ns, driver 0.190 ns, 6 loads, 2041.8 um route, 2013.2 um HPWL
   c9, ECO start, endpoint decision_state[58], +0.333 ns
     net22158  sg13g2_buf_16  wire 0.212 ns, driver 0.190 ns, 6 loads, 2014.4 um route, 2013.2 um HPWL
     net29582  sg13g2_buf_8   wire 0.195 ns, driver 0.272 ns, 7 loads, 1692.9 um route, 1687.4 um HPWL

In dev14 the net leaves the global-route stage with a route of 2,678 um
(Metal3 677, Metal4 698, Metal5 1,246 um of guides) and four antenna diodes
at its loads, and no buffer, and the detailed route keeps it (2,655 um). In
c9 the stage's ``repair_design`` cut the same net with ``wire29584`` (a
``buf_8`` at (2013, 983) um, east of the straight line, so c9's first route
took a similar detour) and the path's worst wire is 0.195 ns. The ECO is a poor
place to mend it: it times routed nets as extracted and cannot buffer them
(RSZ-0075), and ``eco_drive_far_loads`` puts its buffer beside the driver,
which leaves the long wire behind it. Whether dev14's rounds kept this path
as their worst was not read.

The trace of dev14's global-route stage pins down the step::

   grt trace: global route, net25438 driven by place25439, 4 loads, 1512.0 um of guides, 1486.9 um HPWL
   grt trace: repair_design, routed, net25438 driven by place25439, 4 loads, 1512.0 um of guides, 1486.9 um HPWL
   grt trace: repair_timing, routed, net25438 driven by place25439, 4 loads, 1512.0 um of guides, 1486.9 um HPWL
   grt trace: antenna repair, net25438 driven by place25439, 8 loads, 2678.4 um of guides, 1490.7 um HPWL

The first route has no detour, so ``repair_design`` had nothing to repair.
The stage's antenna repair (119 jumpers, 145 diodes) then put four diodes on
the net and routed it again, and the new route runs 1,190 um longer. No
repair runs after the antenna repair in the stage, so the net leaves it
unbuffered.

The change that set this off is the kept-pin obstructions, drawn per Metal1
rectangle since 2e59700: the stage takes the tie wiring off while it runs,
so they are the only input of the stage that differs. They take only 174 Metal2 and 56 Metal3 tracks
from the router (derated Metal2 252,167 against 252,086, Metal3 467,730
against 467,703), and the global wire is 5,362,048 um against 5,365,656 um,
which is enough to change which nets the router rips up and where, so the
detour lands on this net at a different step. The detoured guides run on Metal3 to
Metal5, not round the spare pins. The other changes since fb6c587 come
after this point or leave it alone: the tie wiring is taken off for the
whole global-route stage, the tie keep-outs and Via2 rule only shape that
wiring, and the SRAM pads, ``-allow_congestion`` and the round count act in
the ECO after its start, which already reads -0.147 ns.

Other endpoints
---------------

The remaining 13 of each 20 read +0.47 ns or more at the ECO start in both
runs and move by at most 0.29 ns between them. ``u_lb2``'s ``A_MEN``
path reads 0.470 ns in dev14 against 0.752 ns, partly from a capture clock
0.040 ns earlier (2.181 against 2.221 ns). The ``u_q1`` read paths to the
matcher gain 0.06 to 0.12 ns in dev14, whose ``u_q1`` clock arrives 0.144 ns
earlier (2.288 against 2.432 ns at ``A_CLK``).

Proposed fix
------------

The fix belongs in the global-route stage, after its antenna repair, which
is the last place where a long data net can still be buffered on its routed
length (the detailed route takes its guides from the database, not from
``route.guide``). In ``flow/global_route_post.tcl``, before the tie wiring
is put back, list the data nets whose guides exceed their HPWL by more than
1.3 times and 300 um (``net25438`` reads 1.80), and repair them with
``repair_design`` at ``GRT_SLEW_MARGIN`` on ``estimate_parasitics
-global_routing``, between ``global_route -start_incremental`` and
``global_route -end_incremental``, with a ``detailed_placement`` of the new
buffers and ``check_antennas`` after. Because ``net25438`` at 0.497 ns of
wire passed the slew rule, the repair must also buffer such a net on the
worst paths by its wire delay, as ``repair_timing -setup`` on the listed
nets would. This is not yet tried. It must be shown on dev14's
``4_cts.odb`` with the stage's setup back near closing-9's +0.18 ns and its
antenna and slew reports clean.

Not run or not checked
----------------------

The ECO rounds of c9 and dev14 had not finished when this record was
written, so rounds 1 and 2 are not compared endpoint by endpoint, and the
effect of the four SRAM pads of dev14's round 1 (``u_sb``, ``u_q3``,
``u_lb2``, ``u_lb3``) is not measured. The global-route trace of c9 was
stopped to free cores, so its first route of ``net25438`` is inferred from
the buffer's position and not read. Whether the trace's incremental routes
write their guides back was not checked; the net's HPWL, and so its pins,
stayed the same until the antenna repair, so those routes had no cause to
touch it. The fix above is a proposal, not a result.
