Run closing-7-broadcast: the column-select broadcast built as planned trees
=============================================================================

Closing-6 signed off revision A at +0.053 ns of setup at the slow corner, on
the path from ``u_front.u_window.position_column[1]`` to ``window[486]``
(``runs/closing_6_timing.txt``). This run traced that path's nets through
closing-6's stage databases, built the column-select broadcast as planned
buffer trees after global placement, and took revision A to global route
with the change, at 4 flow threads in a clone with ``build/`` a link to an
empty folder under ``/var/cache``. Synthesis to the tree step ran at commit
a803125, and global route ran again at 9ee26bc, which releases the tree
nets at that stage.
Setup is at the slow corner and hold at the fast corner.

Cause
-----

The window unit decodes ``position_column[1:0]`` into four lane selects,
each of which drives 93 to 99 inputs of the column muxes (``a22oi``) that
load ``window[a][0]``. The muxes stand beside the five line-buffer macros,
which span x = 10 to 795 um from the south to the north edge. The
timing-driven placer's repair (``GPL-0100 Timing-driven iteration 2/2``, at
overflow 0.194) strung each select as a chain of ``buf_1`` and ``buf_2``
running south, each buffer driving a few muxes and the next buffer. Closing-6
kept those buffers, their sizes and their loads from global placement to the
final database. ``place23329`` was a ``buf_1`` at (486, 1270) in every stage,
and its loads lay at y = 979 and 1270 um, on either side of ``u_lb3`` and
``u_lb4`` (y = 1009 to 1249 um).

Placement estimates run the net straight across the two macros. Its global
route goes round their east end, three times as long. OpenROAD sessions on
each of closing-6's databases, with ``constraints/ftrk.sdc`` and the flow's
layer values, read:

.. list-table:: Closing-6, ``net23328`` driven by ``place23329`` (``buf_1``, 6 loads)
   :header-rows: 1

   * - Database
     - Parasitics
     - Wire (fF)
     - Slew (ns)
     - Path slack (ns)
   * - ``3_3_place_gp``
     - placement
     - 57
     - 0.460
     - +2.427 (ideal clocks)
   * - ``3_4_place_resized``
     - placement
     - 57
     - 0.460
     - +2.427 (ideal clocks)
   * - ``3_5_place_dp``
     - placement
     - 60
     - 0.481
     - +2.285 (ideal clocks)
   * - ``4_1_cts``
     - placement
     - 60
     - 0.483
     - +2.270
   * - ``5_1_grt``
     - global route
     - 168
     - 1.159
     - +0.447
   * - ``6_final``
     - sign-off extraction
     - 240 with the pins
     - 1.510
     - +0.053

No repair step could see the problem:

* Placement repair works to 0.75 ns, and the net read 0.46 ns there.
* The tree step repairs only setup below its margin, and the path had
  2.27 ns on placement estimates.
* Global route's electrical repair works to the Liberty limit of 2.507 ns
  less the 30% slew margin, which 1.159 ns meets. Its timing repair works on
  paths under 0.2 ns, and this one had +0.447 ns.
* The ECO's rounds repair to the Liberty limits and repair setup to
  0.05 ns. The first round reported ``RSZ-0098 No setup violations found``.

The path lost 0.39 ns from global route to sign-off, most of it on
``place23329`` and on ``place22944``, a ``buf_1`` two stages before the
endpoint whose net also detours (1.28 ns at global route, 1.53 ns at
sign-off).

The fix
-------

``flow/broadcast.tcl`` runs at the end of ``flow/place_post.tcl``, after the
spare islands, the scan chains and the SRAM ties. It finds the nets within
three gates of the ``position_column`` registers that reach at least 32
loads through the placer's buffers, removes those buffers and builds a
balanced tree on each net. The loads are split by recursive bisection into
groups of at most eight, each group gets a buffer at its centre (moved clear
of the macros and their halos), and the group buffers are grouped the same
way up to a trunk buffer beside the decode gate. The buffers are sized up
until each reads under 0.25 ns on placement estimates. They are dont_touch,
and their nets are dont_touch until global route, where
``flow/global_route.tcl`` releases them for antenna repair. On this run's
global placement, the same as closing-6's::

   broadcast: _22162_, 95 loads, 16 placer buffers removed, 3 levels
   broadcast: _22147_, 95 loads, 14 placer buffers removed, 3 levels
   broadcast: _22154_, 99 loads, 16 placer buffers removed, 3 levels
   broadcast: _22159_, 93 loads, 14 placer buffers removed, 3 levels
   broadcast: 61 buffers (29 sg13g2_buf_2, 7 sg13g2_buf_1, 15 sg13g2_buf_4, 10 sg13g2_buf_8), worst slew 0.242 ns on placement estimates

The step was seen to fail on a copy of closing-6's global placement three
times: with a register pattern that matched nothing, with 1,000 as the least
number of loads, and with a placement slew limit of 0.2 ns
(``broadcast: worst slew 0.242 ns is over the placement limit``). The first
global route stopped in antenna repair on a dont_touch tree net
(``ODB-0373 Attempt to connect iterm to dont_touch net
broadcast_0_1_10_net``). The nets were then released at global route, and
that stage was run again from the same tree-step database. The floorplan
check passed every item on this run's ``3_place.odb``.

Results
-------

The figures at global route come from a session that loads ``5_1_grt.odb``
as global route does, with both corners, and times it on its global routes.
On closing-6's database it read the flow's own +0.213 ns. The ECO start is
the routed ``5_3_fillcell.odb`` on the ECO stage's own extraction, as its
log reads it (``eco: round 1, routed, extracted``), before any ECO repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing-6, global route
     - Closing-6, ECO start
     - Closing-6, sign-off
     - This run, global route
     - This run, ECO start
   * - setup WNS (ns)
     - +0.213 (``u_lb2`` ``A_MEN``)
     - +0.081 (``window[486]``)
     - +0.053 (``window[486]``)
     - +0.053 (``end_evict``)
     - +0.202 (``end_evict``)
   * - hold WNS (ns)
     - -0.090 (``u_q3`` ``A_DIN[1]``)
     - -0.070
     - +0.038
     - +0.047
     - -0.040
   * - ``position_column[1]`` to ``window[486]`` (ns)
     - +0.447
     - +0.081
     - +0.053
     - +2.387
     - +2.095
   * - worst column-select slew (ns)
     - 1.159 (``place23329``)
     -
     - 1.510 (``place23329``)
     - 0.435 (``broadcast_1_2_1``, ``buf_4``)
     - 0.521 (``broadcast_1_2_1``)
   * - data nets over 0.75 ns
     - 165
     -
     - 190
     - 167
     -

The column select left the list of worst paths, and the worst setup path is
now closing-3's commit path, from ``u_back.u_table.state_rdata[31]`` through
about twenty cells to ``u_back.u_commit.end_evict``. Global route's timing
repair took it from -0.119 to +0.135 ns and stopped short of its 0.2 ns
margin (``RSZ-0062``), and the stage ended at +0.053 ns after hold repair,
the incremental routes and antenna repair. On
closing-6 the same endpoint read +0.219 ns at global route and +0.306 ns at
sign-off, so this run's placement put it 0.17 ns further back. Once routed
and extracted it reads +0.202 ns, and the next endpoint +0.410 ns. That is
over the sign-off target of +0.15 ns before the ECO, but sign-off was not
run, so the target is not shown.

Detailed routing ended with no violations. The ECO needed one round, after
which its own extraction read::

   eco: after round 1, extracted
   worst slack max 0.191
   worst slack min 0.041
   electrical: pass

Closing-6's first round read +0.053 and +0.022 ns. The finish and GDS then
completed (``6_final.odb`` and ``6_final.gds``). Sign-off was not run on this
build, so there is no sign-off figure.

Data nets over 0.75 ns at sign-off in closing-6
-----------------------------------------------

An OpenROAD session on closing-6's ``6_final.odb`` with sign-off's slow
extraction (``slow_1p08V_125C.spef``) in functional mode listed every net
with no clock pin among its loads whose driver slew is over 0.75 ns. That
gave 190 nets. Sessions on each stage database then gave the stage where
each driver first appears, its cell there, and its slew on placement
estimates (``3_5_place_dp``) and on global routes (``5_1_grt``). A driver
named in the netlist (``_NNNNN_`` or a register) came from synthesis, so
the long net was made by placement.

None of the 190 read over 0.75 ns on placement estimates (the worst read
0.552 ns), and 148 did on their global routes. Placement repair thus never
saw them, and global route's repair works to the Liberty limit. The
timing-driven placer made 109 of the drivers and synthesis 71. Placement
repair made three, the ECO's first round six (one of them, ``fanout30390``,
drives seven loads and six antenna diodes) and the spare chain-hop
buffering one. Twenty drivers were resized after they were made. Only two of the 190,
``place23329`` and ``place23327``, were among the 60 placer buffers that
this run's step removes from the column selects.

.. csv-table:: Closing-6, data nets over 0.75 ns of slew at sign-off's slow corner
   :header: Net, Driver, Cell, Loads, Placement (ns), Global route (ns), Sign-off (ns), Made by

   ``net30389``, ``fanout30390``, buf_1, 13, -, -, 1.864, ECO round 1
   ``_00413_``, ``_65458_``, nor4_1, 1, 0.251, 1.457, 1.627, synthesis
   ``_00411_``, ``_65467_``, nor4_1, 1, 0.350, 1.432, 1.551, synthesis
   ``net22943``, ``place22944``, buf_1, 1, 0.326, 1.282, 1.527, timing-driven placement
   ``net23328``, ``place23329``, buf_1, 6, 0.481, 1.159, 1.510, timing-driven placement
   ``net22145``, ``place22146``, buf_1, 1, 0.287, 1.264, 1.505, timing-driven placement
   ``u_front.u_descriptor.window[838]``, ``u_front.u_window.window[838]$_DFF_P_``, sdfrbpq_1, 2, 0.400, 1.394, 1.496, synthesis
   ``u_front.u_descriptor.window[918]``, ``u_front.u_window.window[918]$_DFF_P_``, sdfrbpq_1, 7, 0.429, 1.237, 1.468, synthesis
   ``net22585``, ``place22586``, buf_1, 1, 0.338, 1.289, 1.443, timing-driven placement
   ``net22948``, ``place22949``, buf_1, 1, 0.339, 1.309, 1.421, timing-driven placement
   ``net22949``, ``place22950``, buf_1, 1, 0.336, 1.142, 1.419, timing-driven placement
   ``u_back.u_matcher.g_head[4].u_head.partial_q[23]``, ``u_back.u_matcher.g_head[4].u_head.partial_q[23]$_DFF_P_``, sdfrbpq_1, 3, 0.365, 1.284, 1.381, synthesis
   ``net23111``, ``place23112``, buf_2, 3, 0.300, 1.324, 1.372, timing-driven placement
   ``net23025``, ``place23026``, buf_2, 3, 0.307, 1.273, 1.337, timing-driven placement
   ``u_back.u_matcher.g_head[4].u_head.partial_q[22]``, ``u_back.u_matcher.g_head[4].u_head.partial_q[22]$_DFF_P_``, sdfrbpq_1, 3, 0.348, 1.239, 1.307, synthesis
   ``net22936``, ``place22937``, buf_1, 1, 0.336, 1.123, 1.302, timing-driven placement
   ``u_back.u_matcher.g_head[4].u_head.partial_q[25]``, ``u_back.u_matcher.g_head[4].u_head.partial_q[25]$_DFF_P_``, sdfrbpq_1, 3, 0.371, 1.279, 1.300, synthesis
   ``_00139_``, ``_69270_``, o21ai_1, 1, 0.386, 1.183, 1.286, synthesis
   ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count[19]``, ``_59783_``, nor2_2, 2, 0.397, 1.106, 1.278, synthesis
   ``net22452``, ``place22453``, buf_1, 1, 0.254, 1.195, 1.273, timing-driven placement
   ``net26521``, ``place26522``, buf_1, 8, 0.221, 1.149, 1.266, timing-driven placement
   ``_00167_``, ``_68756_``, a22oi_1, 1, 0.395, 1.159, 1.254, synthesis
   ``net24880``, ``place24881``, buf_2, 4, 0.385, 1.164, 1.252, timing-driven placement
   ``net24818``, ``place24819``, buf_1, 1, 0.375, 1.110, 1.233, timing-driven placement
   ``net27562``, ``place27563``, buf_1, 5, 0.173, 1.083, 1.227, timing-driven placement
   ``_00412_``, ``_65462_``, nor4_1, 1, 0.194, 1.325, 1.223, synthesis
   ``net22144``, ``place22145``, buf_1, 1, 0.272, 1.055, 1.220, timing-driven placement
   ``net22449``, ``place22450``, buf_1, 1, 0.283, 0.956, 1.217, timing-driven placement
   ``net22157``, ``place22158``, buf_1, 1, 0.376, 1.136, 1.216, timing-driven placement
   ``net26523``, ``place26524``, buf_1, 7, 0.188, 0.810, 1.213, timing-driven placement
   ``net22574``, ``place22575``, buf_1, 1, 0.438, 1.020, 1.205, timing-driven placement
   ``net27643``, ``place27644``, buf_1 to buf_2, 6, 0.217, 1.211, 1.199, timing-driven placement
   ``net26940``, ``place26941``, buf_1, 8, 0.299, 1.165, 1.191, timing-driven placement
   ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count_q[10]``, ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count_q[10]$_DFF_P_``, sdfrbpq_1, 3, 0.338, 1.256, 1.191, synthesis
   ``net23027``, ``place23028``, buf_1 to buf_2, 2, 0.285, 0.991, 1.183, timing-driven placement
   ``net27656``, ``place27657``, buf_1 to buf_2, 8, 0.328, 0.955, 1.179, timing-driven placement
   ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count_q[15]``, ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count_q[15]$_DFF_P_``, sdfrbpq_1, 3, 0.352, 1.235, 1.178, synthesis
   ``net30395``, ``fanout30396``, buf_1, 6, -, -, 1.177, ECO round 1
   ``u_back.u_matcher.g_head[4].u_head.partial_q[21]``, ``u_back.u_matcher.g_head[4].u_head.partial_q[21]$_DFF_P_``, sdfrbpq_1, 3, 0.378, 1.318, 1.175, synthesis
   ``net26517``, ``place26518``, buf_1 to buf_2, 8, 0.302, 1.058, 1.170, timing-driven placement
   ``_00257_``, ``_66308_``, o21ai_1, 1, 0.442, 0.976, 1.167, synthesis
   ``_00625_``, ``_63856_``, nor2b_2, 3, 0.312, 1.002, 1.159, synthesis
   ``net24186``, ``place24187``, buf_2, 2, 0.259, 0.984, 1.158, timing-driven placement
   ``u_back.u_matcher.g_head[3].u_head.partial[27]``, ``u_back.u_matcher.g_quarter[3].g_lane[3].u_slice.partial[6]$_DFF_P_``, sdfrbpq_1, 2, 0.335, 1.020, 1.155, synthesis
   ``net22142``, ``place22143``, buf_1, 1, 0.276, 1.078, 1.152, timing-driven placement
   ``net30392``, ``fanout30393``, buf_1, 8, -, -, 1.150, ECO round 1
   ``u_front.u_descriptor.window[483]``, ``u_front.u_window.window[483]$_DFF_P_``, sdfrbpq_1, 7, 0.407, 1.422, 1.149, synthesis
   ``_09711_``, ``_44514_``, a21o_1, 2, 0.373, 1.268, 1.146, synthesis
   ``u_back.commit_enable``, ``_73486_``, inv_1 to inv_2, 1, 0.039, 1.094, 1.145, synthesis
   ``net22113``, ``place22114``, buf_1, 1, 0.281, 1.284, 1.140, timing-driven placement
   ``net22945``, ``place22946``, buf_1, 1, 0.330, 1.075, 1.137, timing-driven placement
   ``net22240``, ``place22241``, buf_1, 2, 0.362, 0.950, 1.128, timing-driven placement
   ``net27891``, ``fanout27892``, buf_1, 8, 0.222, 1.098, 1.124, placement repair
   ``net23109``, ``place23110``, buf_4, 5, 0.338, 1.258, 1.123, timing-driven placement
   ``u_back.allocate``, ``_63586_``, nor4_1, 2, 0.434, 0.980, 1.117, synthesis
   ``u_front.fire``, ``u_front.u_detector.fire$_DFF_PN0_``, sdfrbpq_1, 3, 0.339, 1.195, 1.104, synthesis
   ``net22672``, ``place22673``, buf_1, 2, 0.344, 0.974, 1.099, timing-driven placement
   ``u_back.candidate_load[0]``, ``_63517_``, nor2_2, 3, 0.484, 1.038, 1.099, synthesis
   ``_00066_``, ``_70320_``, a22oi_1, 1, 0.388, 0.917, 1.095, synthesis
   ``net23023``, ``place23024``, buf_1 to buf_2, 2, 0.212, 1.091, 1.091, timing-driven placement
   ``u_back.u_matcher.g_quarter[1].g_lane[2].u_slice.group_count[18]``, ``_59786_``, a21oi_2, 1, 0.385, 1.116, 1.075, synthesis
   ``net27651``, ``place27652``, buf_1 to buf_2, 7, 0.224, 1.085, 1.071, timing-driven placement
   ``u_back.end_decide``, ``_63554_``, nor3_1, 1, 0.141, 1.289, 1.056, synthesis
   ``net22334``, ``place22335``, buf_2, 2, 0.254, 0.974, 1.053, timing-driven placement
   ``net22588``, ``place22589``, buf_1, 1, 0.291, 0.828, 1.045, timing-driven placement
   ``_00312_``, ``_65056_``, nor2_1, 1, 0.397, 1.019, 1.043, synthesis
   ``_00910_``, ``_64999_``, nor2_1, 1, 0.101, 0.954, 1.042, synthesis
   ``u_back.u_matcher.g_head[3].u_head.partial_q[5]``, ``u_back.u_matcher.g_head[3].u_head.partial_q[5]$_DFF_P_``, sdfrbpq_1, 3, 0.485, 1.103, 1.040, synthesis
   ``net26565``, ``place26566``, buf_1 to buf_2, 8, 0.212, 0.988, 1.035, timing-driven placement
   ``net22918``, ``place22919``, buf_2, 2, 0.262, 1.020, 1.034, timing-driven placement
   ``net30550``, ``hold30551``, dlygate4sd3_1, 1, -, -, 1.030, ECO round 1
   ``_00906_``, ``_62630_``, nor2_1, 1, 0.108, 0.906, 1.029, synthesis
   ``net23078``, ``place23079``, buf_2, 2, 0.239, 0.947, 1.026, timing-driven placement
   ``net23409``, ``place23410``, buf_2, 2, 0.280, 0.976, 1.023, timing-driven placement
   ``u_front.u_descriptor.window[919]``, ``u_front.u_window.window[919]$_DFF_P_``, sdfrbpq_1, 4, 0.398, 0.873, 1.020, synthesis
   ``_00908_``, ``_62601_``, nor2_1, 1, 0.109, 0.977, 1.019, synthesis
   ``net22336``, ``place22337``, buf_1 to buf_2, 2, 0.341, 0.956, 1.015, timing-driven placement
   ``net22338``, ``place22339``, buf_1 to buf_2, 2, 0.376, 0.924, 1.012, timing-driven placement
   ``net27671``, ``place27672``, buf_1 to buf_2, 7, 0.257, 0.966, 1.003, timing-driven placement
   ``net22457``, ``place22458``, buf_1, 2, 0.348, 1.010, 1.000, timing-driven placement
   ``net22538``, ``place22539``, buf_2, 2, 0.275, 1.003, 0.999, timing-driven placement
   ``net25073``, ``place25074``, buf_2, 1, 0.362, 0.749, 0.995, timing-driven placement
   ``net23076``, ``place23077``, buf_1, 2, 0.329, 0.876, 0.993, timing-driven placement
   ``u_front.candidate_descriptor[20]``, ``u_front.u_descriptor.candidate_descriptor[214]$_DFF_P_``, sdfrbpq_2, 3, 0.267, 1.022, 0.990, synthesis
   ``net23420``, ``place23421``, buf_2, 2, 0.247, 0.902, 0.988, timing-driven placement
   ``_00920_``, ``_65010_``, nor2_1, 1, 0.094, 0.932, 0.985, synthesis
   ``net23082``, ``place23083``, buf_1 to buf_2, 2, 0.362, 0.993, 0.985, timing-driven placement
   ``_27093_``, ``_63818_``, nor2_1, 4, 0.195, 1.077, 0.982, synthesis
   ``net22489``, ``place22490``, buf_2, 3, 0.552, 0.889, 0.979, timing-driven placement
   ``_00919_``, ``_62604_``, nor2_1, 1, 0.107, 1.026, 0.978, synthesis
   ``spare_10_4_flop_fabric_0_q``, ``chainbuf_10_4_flop_fabric_0``, buf_2, 1, 0.471, 0.705, 0.977, spare chain hops
   ``net26941``, ``place26942``, buf_1, 6, 0.186, 0.991, 0.975, timing-driven placement
   ``u_front.u_descriptor.window[916]``, ``u_front.u_window.window[916]$_DFF_P_``, sdfrbpq_1, 4, 0.342, 0.922, 0.970, synthesis
   ``u_back.u_matcher.g_head[3].u_head.partial_q[4]``, ``u_back.u_matcher.g_head[3].u_head.partial_q[4]$_DFF_P_``, sdfrbpq_1, 3, 0.448, 0.845, 0.959, synthesis
   ``net23086``, ``place23087``, buf_2, 2, 0.249, 0.973, 0.956, timing-driven placement
   ``net22339``, ``place22340``, buf_2, 2, 0.256, 0.953, 0.955, timing-driven placement
   ``net22356``, ``place22357``, buf_1, 1, 0.290, 0.920, 0.954, timing-driven placement
   ``net22448``, ``place22449``, buf_1, 1, 0.233, 0.807, 0.953, timing-driven placement
   ``net22357``, ``place22358``, buf_1, 1, 0.242, 0.734, 0.950, timing-driven placement
   ``_00313_``, ``_65242_``, nor2_1, 1, 0.462, 0.993, 0.949, synthesis
   ``net24876``, ``place24877``, buf_2, 4, 0.408, 0.832, 0.949, timing-driven placement
   ``net22899``, ``place22900``, buf_1 to buf_2, 2, 0.321, 0.979, 0.948, timing-driven placement
   ``net23107``, ``place23108``, buf_2, 2, 0.177, 0.860, 0.948, timing-driven placement
   ``net24231``, ``place24232``, buf_2, 2, 0.235, 0.932, 0.946, timing-driven placement
   ``_00083_``, ``_70127_``, a22oi_1, 1, 0.462, 0.839, 0.942, synthesis
   ``_00913_``, ``_62627_``, nor2_1, 2, 0.101, 0.970, 0.938, synthesis
   ``net24474``, ``place24475``, buf_1, 7, 0.398, 0.833, 0.936, timing-driven placement
   ``_31367_``, ``_68339_``, inv_1, 4, 0.330, 0.839, 0.936, synthesis
   ``net23026``, ``place23027``, buf_1 to buf_2, 2, 0.206, 1.052, 0.935, timing-driven placement
   ``net23024``, ``place23025``, buf_1, 1, 0.289, 0.926, 0.929, timing-driven placement
   ``net24857``, ``place24858``, buf_1, 4, 0.363, 0.764, 0.928, timing-driven placement
   ``u_back.u_matcher.g_head[5].u_head.partial_q[19]``, ``u_back.u_matcher.g_head[5].u_head.partial_q[19]$_DFF_P_``, sdfrbpq_1 to sdfrbpq_2, 3, 0.350, 1.001, 0.926, synthesis
   ``net22900``, ``place22901``, buf_2, 2, 0.248, 0.879, 0.922, timing-driven placement
   ``net30388``, ``fanout30389``, buf_2, 8, -, -, 0.922, ECO round 1
   ``_29741_``, ``_66657_``, inv_1, 2, 0.298, 0.822, 0.921, synthesis
   ``net24140``, ``place24141``, buf_1, 2, 0.341, 0.713, 0.908, timing-driven placement
   ``u_back.u_matcher.g_head[3].u_head.partial_q[6]``, ``u_back.u_matcher.g_head[3].u_head.partial_q[6]$_DFF_P_``, sdfrbpq_1, 3, 0.469, 0.909, 0.908, synthesis
   ``u_front.step``, ``u_front.u_pixel_in.step$_DFF_PN0_``, sdfrbpq_1, 6, 0.390, 1.013, 0.904, synthesis
   ``_07373_``, ``_42074_``, a21o_1 to a21o_2, 2, 0.387, 0.924, 0.900, synthesis
   ``_00912_``, ``_62631_``, nor2_1, 1, 0.090, 0.853, 0.899, synthesis
   ``net22485``, ``place22486``, buf_2, 2, 0.329, 0.848, 0.897, timing-driven placement
   ``net26174``, ``place26175``, buf_2, 2, 0.292, 0.636, 0.893, timing-driven placement
   ``net22529``, ``place22530``, buf_2, 2, 0.258, 0.879, 0.891, timing-driven placement
   ``net27774``, ``fanout27775``, buf_4, 4, 0.242, 0.904, 0.889, placement repair
   ``net22253``, ``place22254``, buf_1, 1, 0.369, 0.608, 0.886, timing-driven placement
   ``u_back.u_matcher.g_head[0].u_head.partial[26]``, ``u_back.u_matcher.g_quarter[3].g_lane[0].u_slice.partial[5]$_DFF_P_``, sdfrbpq_1, 2, 0.321, 0.667, 0.883, synthesis
   ``net22527``, ``place22528``, buf_1, 2, 0.337, 0.781, 0.882, timing-driven placement
   ``u_back.u_matcher.g_head[3].u_head.partial[0]``, ``u_back.u_matcher.g_quarter[0].g_lane[3].u_slice.partial[0]$_DFF_P_``, sdfrbpq_1, 2, 0.359, 0.780, 0.878, synthesis
   ``net22447``, ``place22448``, buf_1, 1, 0.283, 0.887, 0.877, timing-driven placement
   ``_07158_``, ``_41849_``, a21o_1 to a21o_2, 2, 0.395, 0.899, 0.876, synthesis
   ``_00916_``, ``_62620_``, nor2_1, 1, 0.096, 0.865, 0.872, synthesis
   ``net30387``, ``fanout30388``, buf_1, 8, -, -, 0.872, ECO round 1
   ``net22355``, ``place22356``, buf_1, 2, 0.350, 0.775, 0.871, timing-driven placement
   ``net23022``, ``place23023``, buf_2, 2, 0.178, 0.859, 0.870, timing-driven placement
   ``net22947``, ``place22948``, buf_1, 1, 0.335, 0.938, 0.869, timing-driven placement
   ``net27982``, ``fanout27983``, buf_2, 5, 0.343, 0.653, 0.858, placement repair
   ``net22589``, ``place22590``, buf_1, 1, 0.431, 0.786, 0.856, timing-driven placement
   ``_00250_``, ``_66596_``, a22oi_1, 1, 0.343, 0.655, 0.852, synthesis
   ``net25075``, ``place25076``, buf_2, 1, 0.357, 0.775, 0.848, timing-driven placement
   ``net23113``, ``place23114``, buf_2, 2, 0.302, 1.009, 0.847, timing-driven placement
   ``net22946``, ``place22947``, buf_1, 1, 0.331, 1.009, 0.846, timing-driven placement
   ``net22626``, ``place22627``, buf_2, 2, 0.350, 0.803, 0.844, timing-driven placement
   ``net25822``, ``place25823``, buf_1 to buf_2, 2, 0.292, 0.925, 0.843, timing-driven placement
   ``u_front.u_queue.queue_enable``, ``_71072_``, nand3_1, 1, 0.102, 0.917, 0.842, synthesis
   ``net22906``, ``place22907``, buf_1 to buf_2, 2, 0.360, 0.910, 0.841, timing-driven placement
   ``net25485``, ``place25486``, buf_2, 1, 0.230, 0.722, 0.839, timing-driven placement
   ``net24879``, ``place24880``, buf_2, 3, 0.375, 0.751, 0.838, timing-driven placement
   ``net27561``, ``place27562``, buf_1, 6, 0.201, 0.989, 0.837, timing-driven placement
   ``net22450``, ``place22451``, buf_1, 1, 0.327, 0.950, 0.834, timing-driven placement
   ``_00918_``, ``_62612_``, nor2_1, 1, 0.084, 0.983, 0.833, synthesis
   ``net22362``, ``place22363``, buf_2, 2, 0.349, 0.879, 0.830, timing-driven placement
   ``net22477``, ``place22478``, buf_2, 1, 0.375, 0.775, 0.829, timing-driven placement
   ``u_back.u_matcher.g_head[3].u_head.partial_q[2]``, ``u_back.u_matcher.g_head[3].u_head.partial_q[2]$_DFF_P_``, sdfrbpq_1, 3, 0.453, 0.934, 0.829, synthesis
   ``net22905``, ``place22906``, buf_2, 2, 0.223, 0.655, 0.826, timing-driven placement
   ``u_back.g_quarter_gate[0].u_gate.enable``, ``_73485_``, inv_1 to inv_2, 4, 0.286, 0.905, 0.825, synthesis
   ``u_back.u_matcher.g_head[3].u_head.partial[26]``, ``u_back.u_matcher.g_quarter[3].g_lane[3].u_slice.partial[5]$_DFF_P_``, sdfrbpq_1, 2, 0.296, 0.909, 0.825, synthesis
   ``u_front.u_descriptor.window[451]``, ``u_front.u_window.window[451]$_DFF_P_``, sdfrbpq_1, 6, 0.474, 0.662, 0.819, synthesis
   ``u_front.u_detector.active_enable``, ``_65991_``, nand3_1, 1, 0.104, 1.053, 0.819, synthesis
   ``_00914_``, ``_62626_``, nor2_1, 1, 0.087, 0.921, 0.818, synthesis
   ``_00909_``, ``_62619_``, nor2_1, 1, 0.094, 0.902, 0.816, synthesis
   ``net23110``, ``place23111``, buf_2, 2, 0.310, 0.918, 0.809, timing-driven placement
   ``net24874``, ``place24875``, buf_2, 4, 0.441, 0.855, 0.807, timing-driven placement
   ``u_back.u_matcher.g_head[0].u_head.partial[25]``, ``u_back.u_matcher.g_quarter[3].g_lane[0].u_slice.partial[4]$_DFF_P_``, sdfrbpq_1, 3, 0.309, 0.647, 0.807, synthesis
   ``net22297``, ``place22298``, buf_1, 2, 0.401, 0.812, 0.806, timing-driven placement
   ``net26172``, ``place26173``, buf_2, 2, 0.296, 0.702, 0.801, timing-driven placement
   ``net22247``, ``place22248``, buf_1, 2, 0.357, 0.757, 0.798, timing-driven placement
   ``net22583``, ``place22584``, buf_1, 1, 0.367, 0.742, 0.798, timing-driven placement
   ``net25599``, ``place25600``, buf_2, 2, 0.248, 0.580, 0.796, timing-driven placement
   ``net25545``, ``place25546``, buf_2, 2, 0.232, 0.726, 0.796, timing-driven placement
   ``net22251``, ``place22252``, buf_1, 1, 0.340, 0.658, 0.791, timing-driven placement
   ``_31498_``, ``_68478_``, a221oi_1, 1, 0.511, 0.622, 0.787, synthesis
   ``u_front.u_descriptor.window[136]``, ``u_front.u_window.window[136]$_DFF_P_``, sdfrbpq_2, 3, 0.384, 0.728, 0.787, synthesis
   ``net22252``, ``place22253``, buf_2, 2, 0.213, 0.700, 0.784, timing-driven placement
   ``net26177``, ``place26178``, buf_2, 2, 0.305, 0.660, 0.782, timing-driven placement
   ``_00292_``, ``_42937_``, nor4_1, 1, 0.283, 0.718, 0.780, synthesis
   ``_00915_``, ``_62622_``, nor2_1, 2, 0.112, 1.030, 0.779, synthesis
   ``net22652``, ``place22653``, buf_1, 1, 0.402, 0.634, 0.778, timing-driven placement
   ``net24146``, ``place24147``, buf_1, 4, 0.331, 0.705, 0.769, timing-driven placement
   ``_23879_``, ``_59872_``, a21o_1, 2, 0.393, 0.724, 0.766, synthesis
   ``net24192``, ``place24193``, buf_1, 1, 0.362, 0.649, 0.765, timing-driven placement
   ``_00076_``, ``_70221_``, a22oi_1, 1, 0.411, 0.639, 0.764, synthesis
   ``net25080``, ``place25081``, buf_2, 1, 0.358, 0.754, 0.764, timing-driven placement
   ``net23326``, ``place23327``, buf_2, 7, 0.293, 0.682, 0.762, timing-driven placement
   ``net22533``, ``place22534``, buf_2, 2, 0.223, 0.737, 0.760, timing-driven placement
   ``u_front.u_descriptor.window[238]``, ``u_front.u_window.window[238]$_DFF_P_``, sdfrbpq_1, 3, 0.324, 0.697, 0.760, synthesis
   ``_00130_``, ``_69397_``, a22oi_1, 1, 0.487, 0.676, 0.759, synthesis
   ``net23033``, ``place23034``, buf_1, 2, 0.340, 0.613, 0.759, timing-driven placement
   ``net25074``, ``place25075``, buf_2, 1, 0.354, 0.737, 0.756, timing-driven placement
   ``net25543``, ``place25544``, buf_2, 2, 0.236, 0.656, 0.756, timing-driven placement
   ``net23314``, ``place23315``, buf_1, 2, 0.342, 0.639, 0.751, timing-driven placement

What failed or went unchecked
-----------------------------

* Sign-off was not run on this build, so no figure here is sign-off's.
* The other data nets over 0.75 ns are not treated. A slew limit of
  0.75 ns at global route's electrical repair would catch 148 of the 190.
* The first global route stopped on the dont_touch nets, and the stage ran
  again from the tree-step database with the fix.
* The tree's slew target of 0.25 ns is an allowance for the detours round
  the macros, chosen on this one design and not fitted.
* The commit path is the worst setup path at global route at +0.053 ns,
  0.17 ns behind closing-6's.
