Run dev-w4: each SRAM's clock lead in its window
================================================

Revision A's 16 SRAMs take their clock (``A_CLK``) ahead of the registers,
and the specification places each SRAM's lead, the registers' mean arrival
less its own ``A_CLK`` arrival at the slow corner, between 0.20 and 0.25
ns. Closing-9's clock tree report failed on ``clk_core`` skew (0.736 ns
against 0.6 ns) with the mean lead in the window. Dev-w4 traced each SRAM
through closing-9's stages, changed the base ECO's pad rule from the mean
lead to each SRAM's own lead, and ran the changed ECO on a copy of
closing-9's routed database, with 4 threads. Closing-8's build is not on
this machine, so no closing-8 figure is given.

Lead of each SRAM in closing-9
------------------------------

Leads in ns, slow corner. The figures were read in this run from copies of
closing-9's databases (commit fb6c587) with ``clock_balance::summary``'s
definition, each on the parasitics named below:

- tree step: ``4_cts.odb`` on placement estimates (the tree step's own
  estimates on its global route are not kept; its log reads the mean lead
  0.180 ns after the lead step, SRAMs 2.300 to 2.520 ns against the
  registers' mean 2.562 ns),
- global route: ``5_1_grt.odb`` on its own global routes,
- ECO start: ``5_3_fillcell.odb`` on the start's extraction
  (``5_4_eco_start_*.spef``), the database that the pad step judged,
- round 1: ``5_4_eco_1.odb`` extracted again here as the ECO extracts it
  (the SPEF of that round was overwritten by round 2),
- round 2: ``5_4_eco_2.odb`` on its own extraction (``5_4_eco_*.spef``),
- final: the clock tree report on ``6_final.odb`` with a slow SPEF written
  by ``scripts/write_views.tcl``, as ``make own-checks-a`` runs it. It
  reads the skew of closing-9's record, 0.736 ns.

The summaries at the ECO start and round 1 agree with closing-9's ECO logs
to the picosecond (registers 2.288 to 2.849 ns, mean 2.553, mean lead
0.222; and 2.287 to 2.845, 2.551, 0.220).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree pads
     - Tree step
     - Global route
     - ECO start
     - Round 1
     - Round 2
     - Final
   * - ``u_back.u_table.u_td0``
     - 0
     - 0.287
     - 0.271
     - 0.198
     - 0.184
     - 0.184
     - 0.188
   * - ``u_back.u_table.u_td1``
     - 0
     - 0.296
     - 0.298
     - 0.218
     - 0.201
     - 0.201
     - 0.205
   * - ``u_back.u_table.u_td2``
     - 1
     - 0.358
     - 0.243
     - 0.123
     - 0.104
     - 0.104
     - 0.110
   * - ``u_back.u_table.u_td3``
     - 2
     - 0.265
     - 0.238
     - 0.180
     - 0.161
     - 0.161
     - 0.166
   * - ``u_back.u_table.u_ts``
     - 2
     - 0.224
     - 0.237
     - 0.174
     - 0.161
     - 0.161
     - 0.166
   * - ``u_front.u_detector.u_sb``
     - 0
     - 0.165
     - 0.240
     - 0.327
     - 0.327
     - 0.327
     - 0.335
   * - ``u_front.u_queue.u_q0``
     - 0
     - 0.458
     - 0.158
     - 0.092
     - 0.105
     - 0.115
     - 0.127
   * - ``u_front.u_queue.u_q1``
     - 0
     - 0.470
     - 0.199
     - 0.121
     - 0.134
     - 0.145
     - 0.156
   * - ``u_front.u_queue.u_q2``
     - 3
     - 0.167
     - 0.013
     - -0.032
     - -0.019
     - -0.008
     - 0.001
   * - ``u_front.u_queue.u_q3``
     - 0
     - 0.605
     - 0.331
     - 0.328
     - 0.334
     - 0.333
     - 0.345
   * - ``u_front.u_queue.u_qc``
     - 0
     - 0.150
     - 0.043
     - 0.132
     - 0.137
     - 0.137
     - 0.145
   * - ``u_front.u_window.u_lb0``
     - 1
     - 0.441
     - 0.301
     - 0.431
     - 0.432
     - 0.432
     - 0.442
   * - ``u_front.u_window.u_lb1``
     - 1
     - 0.441
     - 0.299
     - 0.427
     - 0.429
     - 0.429
     - 0.439
   * - ``u_front.u_window.u_lb2``
     - 0
     - 0.231
     - 0.213
     - 0.332
     - 0.334
     - 0.334
     - 0.341
   * - ``u_front.u_window.u_lb3``
     - 0
     - 0.208
     - 0.184
     - 0.305
     - 0.306
     - 0.306
     - 0.313
   * - ``u_front.u_window.u_lb4``
     - 0
     - 0.208
     - 0.027
     - 0.194
     - 0.196
     - 0.196
     - 0.204
   * - registers' mean (ns)
     -
     - 2.386
     - 2.591
     - 2.553
     - 2.551
     - 2.551
     - 2.586

On the final database six SRAMs lead by more than the window (0.313 to
0.442 ns), two lie in it and eight are late (0.001 to 0.188 ns). The skew
floor is the latest register less 0.6 ns, 2.280 ns, and all six early SRAMs
arrive before it (``u_lb0`` 2.144, ``u_lb1`` 2.147, ``u_q3`` 2.241,
``u_lb2`` 2.245, ``u_sb`` 2.251, ``u_lb3`` 2.273 ns), so padding
``u_lb0`` alone would have left the skew at 0.639 ns.

Cause
-----

``eco_pad_macros`` padded only the earliest SRAM, and only while the mean
lead of all 16 stayed at the window's middle or above. At closing-9's ECO
start the mean lead was 0.222 ns, since nine late SRAMs offset the six
early ones, so the pad step put no pad (``eco: 0 pad buffers put before
early SRAMs``) and the six early SRAMs went to the end unchanged.

They were early because the lead moves between the estimates and the
extraction. From global route to the ECO start, the five SRAMs of
``u_window`` and ``u_sb`` and ``u_qc`` came 0.09 to 0.17 ns earlier against
the registers, while those of ``u_table`` and ``u_q0`` to ``u_q2`` came
0.05 to 0.12 ns later. The
tree step's pads were set on its own estimates, and four of the SRAMs that
carry them end late (``u_q2`` with three pads at -0.032 ns on the ECO's
extraction, ``u_td2``, ``u_td3``, ``u_ts``). The tree step's lead step
(``clock_trunk::macro_lead``) already sets each SRAM on its own target; it
uses no mean.

The clock tree report and the ECO judge the same slow corner with the same
extraction rules and the same 1.12 capacitance scale. The ECO's register
mean counts the 128 spare flip-flops as well, which moves it by less than
1 ps. They read different standard-cell libraries, however: the flow reads
the platform's ``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.3) and
the report the kit's (revision 0.1.4). On the same database the report
reads every arrival about 0.03 ns later and each lead 0.006 to 0.010 ns
larger (mean lead 0.222 ns in the ECO, 0.230 ns in the report).

Change
------

``eco_pad_macros`` (``flow/eco.tcl``) now judges each SRAM on its own lead.
Every SRAM above 0.25 ns gets as many ``buf_2`` pads as bring it nearest
0.225 ns, and the pads are timed before the next of up to three passes. An
SRAM within half a pad (0.055 ns) of the middle, and every late SRAM, is
left as it is and reported. The step now runs in every ECO round, so that a
later round pads an SRAM that its own extraction still reads early, and pad
names go on from the last round's. ``clock_balance::macro_leads``
(``flow/clock_balance.tcl``) prints each macro's arrival and lead with its
verdict against the window; the ECO prints it before and after padding, and
``flow/cts.tcl`` after the tree step's lead step. The tree step's lead
logic itself is unchanged.

Result
------

Run on a copy of closing-9's ``5_3_fillcell.odb`` with the flow of this
worktree (main at 05bdb85, which also holds the tie nets as special wiring
while routing), as ``make -f flow/flow.mk flow-eco FLOW_THREADS=4``. The pad
step put 8 pads on six SRAMs. The predicted lead is the ECO's own timing
after the pass, with the pads' nets estimated. Round 1's figures are on its
own extraction, and the clock tree report on ``5_4_eco_1.odb`` with a slow
SPEF from ``scripts/write_views.tcl``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ECO pads
     - ECO start
     - Padded, predicted
     - Round 1, extracted
     - Round 1, clock tree report
   * - ``u_back.u_table.u_td0``
     - 0
     - 0.198
     - 0.198
     - 0.184
     - 0.188
   * - ``u_back.u_table.u_td1``
     - 0
     - 0.218
     - 0.218
     - 0.201
     - 0.205
   * - ``u_back.u_table.u_td2``
     - 0
     - 0.123
     - 0.123
     - 0.104
     - 0.109
   * - ``u_back.u_table.u_td3``
     - 0
     - 0.180
     - 0.180
     - 0.160
     - 0.166
   * - ``u_back.u_table.u_ts``
     - 0
     - 0.174
     - 0.174
     - 0.161
     - 0.166
   * - ``u_front.u_detector.u_sb``
     - 1
     - 0.327
     - 0.209
     - 0.205
     - 0.211
   * - ``u_front.u_queue.u_q0``
     - 0
     - 0.092
     - 0.092
     - 0.104
     - 0.116
   * - ``u_front.u_queue.u_q1``
     - 0
     - 0.121
     - 0.121
     - 0.134
     - 0.145
   * - ``u_front.u_queue.u_q2``
     - 0
     - -0.032
     - -0.032
     - -0.018
     - -0.009
   * - ``u_front.u_queue.u_q3``
     - 1
     - 0.328
     - 0.255
     - 0.214
     - 0.224
   * - ``u_front.u_queue.u_qc``
     - 0
     - 0.132
     - 0.132
     - 0.137
     - 0.145
   * - ``u_front.u_window.u_lb0``
     - 2
     - 0.431
     - 0.211
     - 0.221
     - 0.230
   * - ``u_front.u_window.u_lb1``
     - 2
     - 0.427
     - 0.207
     - 0.231
     - 0.240
   * - ``u_front.u_window.u_lb2``
     - 1
     - 0.332
     - 0.218
     - 0.214
     - 0.219
   * - ``u_front.u_window.u_lb3``
     - 1
     - 0.305
     - 0.203
     - 0.193
     - 0.198
   * - ``u_front.u_window.u_lb4``
     - 0
     - 0.194
     - 0.194
     - 0.194
     - 0.202

The clock tree report on round 1's database::

   clock tree: clk_core   skew       0.541 ns, limit 0.60 ns, pass
   clock tree: clk_core   macros' spread 0.249 ns, registers' mean 2.586 ns
   clock tree: clk_core   macro lead 0.172 ns, planned 0.20 to 0.25 ns, FAIL

.. list-table::
   :header-rows: 1

   * - ``clk_core`` (clock tree report)
     - Closing-9 final
     - Dev-w4 round 1
   * - Skew (ns)
     - 0.736, FAIL
     - 0.541, pass
   * - Earliest SRAM (ns)
     - 2.144 (``u_lb0``)
     - 2.346 (``u_lb1``)
   * - SRAMs' spread (ns)
     - 0.442
     - 0.249
   * - Mean lead (ns)
     - 0.230, pass
     - 0.172, FAIL
   * - SRAMs early, in the window, late
     - 6, 2, 8
     - 0, 7, 9

Every early SRAM came into the window, and the skew passes. The report
still fails, on the mean lead, because the nine late SRAMs are no longer
offset by early ones. ``u_q3``'s pad gave 0.073 ns in the prediction and
left it at 0.255 ns there, 0.214 ns on round 1's extraction. ``u_lb3`` ended at 0.198
ns in the report.

Round 1 ended at -0.075 ns setup and -0.123 ns hold on its extraction
(closing-9's round 1: -0.117 and +0.027 ns), with its electrical report
failing on 10 slew misses (9 on the ``broadcast_2_1`` net behind
``fanout30710``, one at ``u_q1``'s ``A_ADDR[1]``). Round 2 put no pad and
stopped in its incremental global route::

   eco: round 2, 96 nets changed
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

That stop was not traced, so there is no round 2, finish or final database
of this run.

Not run or not checked
----------------------

- The late SRAMs. A pad cannot make an SRAM earlier, and the clock tree
  report's mean lead needs them. Taking back the tree pads of ``u_q2``
  (three), ``u_td2``, ``u_td3`` and ``u_ts`` or moving their buffers to
  earlier nets are the next candidates, and neither was tried.
- Whether the pads' later SRAM clock caused round 1's worse hold, and the
  cause of round 2's GRT-0116.
- The tree step was not run again, so its new per-macro listing has not
  been seen in a log.
- Finish, sign-off and the other own checks on this run's database, and the
  shift mode and typical corner of the clock tree report.
- The flow and the report read different standard-cell library revisions;
  this was left as it is.
