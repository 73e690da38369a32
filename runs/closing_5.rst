Closing-5
=========

Closing-5 is one ``make signoff`` from a clean clone of commit 6e33e07, with
``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads. It started at 02:49, had revision A's GDS at 03:43 and ended with the own checks at 04:51. It
carries the fitted layer values in every estimating stage, hold repair to
0.1 ns before routing and 0.05 ns in the ECO, the placement slew limit, the
lead step that sets each SRAM on its own, and the ECO's SRAM pads (runs of
``closing_5_dev.rst``). The sign-off figures were then recorded from the
same build and the sign-off run again on it (see the end).

One fault of the commit showed in the run: the ECO stage copies its start's
extraction for the correlation report, but the copy ran again at the end of
round 1 and overwrote it. The start's files were copied aside during the
run, as soon as the extraction phase ended, and the correlation below reads
those copies. Commit 432b39c keeps the copy to the extraction phase; the
design is not affected.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to placement
     - 47,032 synthesized cells, as in closing-4; worst setup -0.67 ns at placement with ideal clocks and the fitted values
   * - tree step
     - 96 tap delay buffers, 27 SRAM pads, 659 hold buffers; setup +0.68 ns after repair
   * - global route
     - setup +0.25 ns, 241 hold buffers, no overflow
   * - detailed route
     - 0 violations
   * - ECO round 1
     - start +0.194 ns setup, +0.003 ns hold (extracted); 2 SRAM pads, 13 SRAM outputs buffered, 9 repair buffers, hold repaired on 41 endpoints; 123 nets changed; after: +0.176 and +0.032 ns, one capacitance miss (0.30 pF on a 0.30 pF limit)
   * - ECO round 2
     - 1 driver sized up, 4 nets changed; after: +0.176 and +0.049 ns, electrical report clean

Correlation
-----------

``make rc-correlation`` (``scripts/rc_correlation.tcl`` and ``.py``) on
closing-5's ``5_1_grt.odb`` and ``5_3_fillcell.odb``, with the ECO start's
extraction:

.. list-table:: Extracted slow capacitance over the global-route estimate, median (10th to 90th percentile)
   :header-rows: 1

   * - Class
     - Nets
     - Capacitance ratio, closing-5
     - Capacitance ratio, closing-4
     - Resistance ratio, closing-5
     - Routed / global-route length
   * - clock
     - 3,381
     - 0.87 (0.55-1.10)
     - 0.84 (0.58-1.23)
     - 0.78 (0.56-0.88)
     - 0.68
   * - crossing a macro column
     - 65
     - 1.05 (0.78-1.35)
     - 1.69 (1.08-2.33)
     - 0.93 (0.86-1.01)
     - 0.97
   * - SRAM pin
     - 3,228
     - 0.75 (0.53-1.05)
     - 0.64 (0.44-0.94)
     - 0.68 (0.54-0.96)
     - 0.71
   * - other, under 20 um
     - 33,045
     - 0.55 (0.26-1.00)
     - 0.46 (0.22-0.85)
     - 0.62 (0.48-0.96)
     - 0.41
   * - other, 20 to 100 um
     - 14,913
     - 0.90 (0.68-1.17)
     - 0.79 (0.59-1.05)
     - 0.74 (0.65-0.92)
     - 0.67
   * - other, 100 to 300 um
     - 6,573
     - 1.02 (0.80-1.26)
     - 0.94 (0.74-1.67)
     - 0.83 (0.74-0.95)
     - 0.81
   * - other, over 300 um
     - 1,945
     - 1.04 (0.79-1.27)
     - 1.22 (0.85-2.03)
     - 0.90 (0.82-1.00)
     - 0.92

A fit on closing-5's own extraction gives 0.120, 0.151, 0.153 and 0.177
fF/um on Metal2 to Metal5 and 0.44 ohm/um with 20 ohm a via, within 5% of
closing-4's fit that the flow uses. The short nets' capacitance is still
overestimated by about half, since a global route counts whole routing
cells; their delay is mostly the driver's.

.. list-table:: Endpoint slack, ECO start less global route
   :header-rows: 1

   * - Shift (ns)
     - Setup endpoints
     - Hold endpoints
   * - -0.75 to -0.20
     - 135
     -
   * - -0.20 to -0.10
     - 876
     - 489
   * - -0.10 to -0.05
     - 1,807
     - 1,322
   * - -0.05 to 0
     - 5,227
     - 11,119
   * - 0 to +0.05
     - 7,685
     - 7,027
   * - +0.05 to +0.10
     - 2,614
     - 600
   * - +0.10 to +0.60
     - 11,701
     -

The setup endpoints that lost most were the quarter gates' enables
(``u_back.g_quarter_gate[1].u_gate.u_cell/GATE``, +2.435 to +1.711 ns) and
the descriptor's candidate registers (``candidate_descriptor[147]``, +3.036
to +2.411 ns), all with over 1.6 ns left. The hold endpoints that lost most
were ``u_qc.u_macro/A_DIN[27]`` (+0.237 to +0.047 ns) and reset pins of the
commit and queue registers (0.15 ns each). The full histograms and the 20
worst movers of each kind are in the report that the target writes
(``build/corr/report.rst``); they were read, not committed.

Targets of the correlation
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Closing-4
     - Closing-5
     - Met
   * - ECO start's worst setup within 0.15 ns of global route's
     - +0.269 against -0.277 ns (0.546)
     - +0.248 against +0.194 ns (0.054)
     - yes
   * - ECO start's worst hold within 0.1 ns of global route's
     - +0.033 against -0.224 ns (0.257)
     - +0.098 against +0.003 ns (0.095)
     - yes
   * - ECO round 1 changes at most 500 nets
     - 3,028
     - 123
     - yes
   * - round 1's reroute costs at most 0.1 ns of setup
     - -0.277 to -1.415 ns (1.138)
     - +0.194 to +0.176 ns (0.018)
     - yes
   * - every clk_core tap within 0.1 ns, global route to extraction
     - +0.04 to +0.29 ns (final database)
     - -0.134 to +0.081 ns (ECO start), six of 52 taps beyond
     - **no**

The six taps that arrived more than 0.1 ns early after extraction are in
the front end and the back end's quarter gate 2 (detector branch 0 -0.134,
ungated branch 1 -0.118, ungated branch 6 -0.109, quarter gate 2 branch 0
-0.107, detector step gate branch 2 -0.103, window branch 4 -0.101 ns). Their
routes match the global routes in length and layer within a few percent,
and the move lies on the trunk's long segments, whose coupling to their
neighbours varies along the die: the same per-layer values put such
segments at 0.7 to 1.1 times their extracted capacitance. No per-layer
value predicts that, so the taps are left open. Every object at the tree
step, global route and the ECO start is in ``closing_5_taps.rst``.

Core clock
----------

.. list-table:: Slow corner, the project's clock tree report
   :header-rows: 1

   * - Database
     - Registers (ns)
     - SRAMs (ns)
     - Skew (ns)
     - Insertion (ns)
     - Mean lead (ns)
     - SRAM spread (ns)
   * - closing-4, global route
     - 2.068 to 2.473
     - 1.947 to 2.220
     - 0.526
     - 2.473
     - 0.244
     - 0.273
   * - closing-4, final (own check)
     - 2.134 to 2.662
     - 2.062 to 2.500
     - 0.600
     - 2.662
     - **0.193**
     - 0.438
   * - closing-5, global route
     - 2.288 to 2.709
     - 2.060 to 2.339
     - 0.649
     - 2.709
     - 0.278
     - 0.279
   * - closing-5, ECO start
     - 2.175 to 2.609
     - 2.064 to 2.300
     - 0.545
     - 2.609
     - 0.242
     - 0.236
   * - closing-5, final on the ECO's last extraction
     - 2.203 to 2.647
     - 2.119 to 2.328
     - 0.528
     - 2.647
     - 0.238
     - 0.209
   * - closing-5, final (own check)
     - 2.203 to 2.647
     - 2.119 to 2.328
     - 0.528
     - 2.647
     - 0.238
     - 0.209

At global route the three queue SRAMs on branch 0 came 0.10 to 0.14 ns
earlier than on the tree step's own global route, and the skew and lead
read over their limits there. On the ECO start the extraction brought the
registers 0.1 ns earlier, mostly in the front end, and the lead into the
window; the ECO's two pads went to the earliest SRAMs. The SRAM spread of
0.209 ns is under half of closing-4's but over the 0.15 ns aimed at: the
lead step leaves each SRAM within half a pad (about 0.06 ns) of its point
on the tree step's route, and the global route and extraction move the
SRAMs' branches by up to 0.14 ns after it.

Worst paths at global route
---------------------------

``make worst-paths`` on closing-5's ``5_1_grt.odb`` (slow corner,
global-route estimate with the fitted values), the first 20:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Buffers on it
   * - +0.248
     - ``position_column[1]`` to ``window[487]``
     - 8, all ``buf_1`` or ``buf_2``
   * - +0.248
     - ``frame_width[3]`` to LB0 ``A_MEN``
     - 3
   * - +0.292 to +0.863
     - ``u_back.u_table.state_rdata[31]`` to the commit decision (7 paths)
     - 9 or 10, six or seven of them ``buf_1`` or ``buf_2``
   * - +0.312 to +0.804
     - ``frame_width[3]`` to LB0 to LB2 ``A_MEN`` and ``A_REN`` (5 paths)
     - 3 or 4
   * - +0.421
     - ``position_column[1]`` to ``window[486]``
     - 10
   * - +0.592, +0.644
     - matcher broadcast to a slice's group count (2 paths)
     - 0 or 1
   * - +0.770 to +0.892
     - ``lane_active[1]`` to ``lane_index`` (3 paths)
     - 6 ``buf_1``
   * - +0.954
     - Q1 ``A_DOUT[18]`` to a slice's candidate
     - 2

The column select is again the worst path: the placement slew limit sized
the buffers that drive long wires, but the placer's trees stay up to eight
buffers deep. The lane-head and decision-state trees are of the same kind
and have the same limit. All meet the 0.2 ns margin at global route, so the
RTL stays frozen (specification, "Parasitic estimates").

Sign-off's worst setup path lies elsewhere (``closing_5_timing.txt``): the
matcher's ``broadcast_q[32]`` through an xnor chain to a slice's
``group_count_q[13]``, +0.176 ns. It ends through ``_37874_``, a
``nor2_2`` driving 242 fF at a 1.56 ns slew, and ``place22114``, a placer's
``buf_1`` driving 219 fF at 1.13 ns, so a small placement buffer on a long
routed wire still sits on the worst path. No repair after placement sized
it, since the path kept more than its margin at every stage.

Sign-off
--------

``signoff`` in ``make signoff`` (build/logs/signoff_a.log and signoff_b.log
of the run):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - slack
     - setup +0.176 ns (matcher ``broadcast_q[32]`` to a slice's ``group_count_q[13]``), hold +0.039 ns (fast corner, ``candidate_descriptor[21]`` to Q0 ``A_DIN[21]``)
     - setup +0.176 ns, hold +0.039 ns
   * - clocks
     - skew 0.502 ns, port skew 0.184 ns (clk_core) and 0.259 ns (clk_fabric), clock-pin slew 45.2 ps
     - skew 0.514 ns, port skew 0.182 and 0.262 ns, clock-pin slew 45.2 ps
   * - electrical
     - 0 pins over; closest SRAM ``A_ADDR[4]`` slew 0.466 against 0.595 ns, SRAM ``A_DOUT[30]`` 51.7 against 64 fF, fanout 5
     - 0 pins over
   * - antenna
     - 0 nets
     - 0 nets
   * - DRC, LVS, equiv, rtl, gatesim, mutants, coverage, bench
     - pass
     - pass
   * - frozen
     - not applicable
     - **fail** on placement: ``place23427`` moved (see below)
   * - power, IR drop
     - 98.12 mW, 0.17% (1.98 mV)
     - 98.12 mW, 0.17%
   * - record
     - fail: one figure moved, the excepted endpoints (2,286 against 2,310 recorded)
     - fail, the same figure
   * - verdict
     - SIGNOFF FAIL on record alone (29 passed)
     - SIGNOFF FAIL on frozen and record (29 passed)

Revision B's ECO moves each record port buffer beside its new pin, and
the frozen check's exception names them as the flow's port-buffer step
names them after their ports. In this build the timing-driven placer had
replaced ``trk_tlast``'s port buffer with its own ``place23427``, which
that step renames only when it carries the port tool's name, so 102 port
buffers were renamed, against 103 in closing-4. The ECO moved the buffer
as it should, and the check found one unlisted change. The exception of
``signoff/ftrk_revb.toml`` now names ``place23427`` with that reason; its
own item fails on any exception name that matches no change, so a build
that names the buffer otherwise will show it. The step's rename is not
widened in this release, since that would change the build that closing-5
signed off.

Own checks
----------

From ``make own-checks`` in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views of both revisions
     - pass
   * - idle power, A and B
     - pass, 8.4% of full load in both (6.49 of 77.17 mW and 6.49 of 77.18 mW, typical corner)
   * - four-state simulation
     - pass, 28,723 edge checks, no unknown output bit
   * - scan flush, A and B
     - pass, all 8 chains shift intact
   * - clock tree report, slow corner on the slow extraction
     - pass: clk_core skew 0.528 ns, insertion 2.647 ns, SRAM lead 0.238 ns (window 0.20 to 0.25), SRAMs' spread 0.209 ns; clk_fabric 0.547 ns and 2.116 ns; no tree cell over a fanout of 8
   * - clock tree report, typical corner
     - pass, clock-pin slew 45.8 ps (clk_core) and 41.5 ps (clk_fabric)
   * - floorplan check on the final database
     - pass, ``scan_en`` reaches 9,415 of 9,415 test enables
   * - ECO electrical report
     - pass after the second round
   * - ECO disturbance of revision B
     - pass, 116 cells added or moved of 63,249 (0.18%), 162 nets with other wires, two of them clock nets

Every own check passed. ``make signoff`` itself exited with an error,
because both sign-off verdicts failed (above).

Record, verdict and release
---------------------------

On closing-5's build, in the clean clone:

1. ``signoff run signoff/ftrk.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power``
   and the same for ``signoff/ftrk_revb.toml`` renewed ``runs/signoff.csv``,
   committed with the frozen exception for ``place23427`` (commit 2545f65).
   The pending list held no row before the run and holds none after.
2. ``signoff run`` on both configurations at 2545f65: SIGNOFF PASS for
   ``ftrk`` (30 checks passed; frozen, rebuilt, levels and faults not
   applicable) and for ``ftrk_revb`` (31 passed; rebuilt, levels and faults
   not applicable), record included (21 of 21 items).
3. ``signoff run --release`` on both, on the same build: SIGNOFF PASS,
   with the release bars (``ftrk`` 30 passed, ``ftrk_revb`` 31 passed). The
   kit's extra DRC rules were not run, as ``signoff`` leaves them out of a
   release of over 10,000 cells.

The disturbance record of revision B was written again after these runs
with the run's name (``closing_5_eco_revb.rst``), since the one that
``make signoff`` wrote names the commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing-4
     - Closing-5
   * - setup at global route / ECO start / sign-off (ns)
     - +0.27 / -0.277 / +0.098
     - +0.25 / +0.194 / +0.176
   * - hold at global route / ECO start / sign-off (ns)
     - +0.05 / -0.224 / +0.049
     - +0.10 / +0.003 / +0.039
   * - hold buffers at the tree step / global route
     - 98 / 226
     - 659 / 241
   * - ECO round 1: nets changed, setup after its reroute (ns)
     - 3,028, -1.415
     - 123, +0.176
   * - ECO round 2: nets changed
     - 17
     - 4
   * - taps, global route to extraction (ns)
     - +0.04 to +0.29 (final database)
     - -0.134 to +0.081 (ECO start)
   * - clk_core skew / insertion / SRAM lead, final (ns)
     - 0.600 / 2.662 / 0.193
     - 0.528 / 2.647 / 0.238
   * - SRAMs' spread, final (ns)
     - 0.438
     - 0.209
   * - sign-off clock skew, port skew clk_core / clk_fabric (ns)
     - 0.498, 0.156 / 0.272
     - 0.502, 0.184 / 0.259
   * - cell area (mm2), revision A's cells without fill
     - 1.212, 62,358
     - 1.217, 63,249
   * - power, IR drop
     - 98.36 mW, 0.14%
     - 98.12 mW, 0.17%
   * - idle power
     - 8.6%
     - 8.4%
   * - ``make signoff``, whole target
     - about 2 h 04 min
     - about 2 h 02 min

What failed or went unchecked
-----------------------------

- The tap agreement target is missed (above), and the SRAMs' spread is over
  the 0.15 ns aimed at.
- Revision B's frozen check failed in the run on ``place23427`` and passes
  with the exception named after the run; the flow's port-buffer naming was
  not widened, so that the release rebuilds this build.
- The ECO's copy of its start's extraction was overwritten in the run (see
  the top); the correlation reads copies taken by hand during the run.
- The timing-model table in the integration notes still comes from run
  views-r2; closing-5's views were written and used by the own checks but
  that table was not read off them.
- The kit's extra DRC rules were not run, as ``signoff`` leaves them out of
  a release of over 10,000 cells.
