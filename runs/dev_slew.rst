Runs dev-slew: the data slew limit at every stage, and the placer's buffers taken out
=====================================================================================

The constraints now limit every data transition to 0.75 ns in every mode
(``set_max_transition 0.75 [current_design]``), so that placement, global
route, the base ECO, revision B's ECO and sign-off's ``electrical`` check all
hold the same limit. Each repair step works to a margin of its own under it,
and the timing-driven placer's buffers are removed after global placement, so
that placement repair builds the trees again on the final placement.

Both runs restarted from copies of closing-8's ``results`` and ``logs``
(commit 3a6b1f7, whose flow up to routing equals main's), with the
floorplan's SDC written again from the new constraints. The only line that
changed in ``2_floorplan.sdc`` is ``set_max_transition 0.7500
[current_design]``.

* dev-slew-1: ``make redo-place``, ``redo-cts`` and ``redo-grt`` at 8
  threads (the first global route stopped, see below), then ``redo-route``
  and ``flow-eco`` at 4 threads with ``ECO_ROUNDS=1``, then ``make
  slow-nets`` on the ECO's own slow extraction.
* dev-slew-2: the same placement at 4 threads with a setup repair after
  placement repair, then the tree step and global route.

Slew margins
------------

The margins were set from closing-8's nets whose slew at the ECO start
(the routed database on the ECO's extraction) is 0.3 ns or more, each
compared with its own estimate on the same netlist (6,182 nets).

.. list-table::
   :header-rows: 1

   * - Slew over the estimate
     - Median
     - 90th percentile
     - 95th percentile
     - 99th percentile
   * - ECO start against placement estimates of ``5_1_grt.odb``
     - 1.12
     - 1.46
     - 1.80
     - 3.63
   * - ECO start against global-route estimates
     - 1.04
     - 1.22
     - 1.27
     - 1.36
   * - sign-off's extraction against the ECO's final extraction
     - 1.000
     - 1.000
     - 1.000
     - 1.000

Placement keeps 30% (``PLACE_SLEW_MARGIN``), which covers nine nets in ten.
The rest are nets that cross a macro column and read up to seven times their
placement estimate. No margin at placement would reach them, since every one
of the 187 closing-8 nets over 0.75 ns at the ECO start that already existed
at placement read under 0.525 ns there. Global route works to 20%
(``GRT_SLEW_MARGIN``), the 95th percentile. All 215 nets over 0.75 ns at the
ECO start read at least 0.6 ns on their global routes, so a 20% margin
reaches each of them. The base ECO works to 10% (``ECO_SLEW_MARGIN``). Its
extraction equals sign-off's, so the margin only has to cover the nets that
the round routes again. Revision B's repair of the record nets works on
placement estimates and takes the placement margin. The tree step runs no
electrical repair, and its ``repair_timing`` takes no slew margin.

Clock nets
----------

The limit reaches the clock pins too. The tree is planned for 150 ps at the
far end of every segment, and sign-off holds the clock pins to 150 ps at the
typical corner. The limit of 0.75 ns lies far above both, so it neither
loosens nor breaks them. The slowest clock net of closing-8 at the slow
corner on sign-off's extraction, timed in the flow's mode, is a trunk net,
``clktrunk_u_front_u_window_u_gate_b0_0`` (``buf_16``), at 0.626 ns, which
is within the limit but only 0.12 ns from it. The ECO keeps clock nets from
repair, so a trunk net over 0.75 ns could not be mended there. In dev-slew-1
the ECO's electrical report lists 52 pins over a limit and none of them is
on a clock net.

Placer buffers
--------------

The placer's buffers are the ``place<n>`` buffers that ``3_3_place_gp.odb``
holds and ``3_2_place_iop.odb`` lacks. Port buffers are renamed before the
removal and stay. Both runs found the same set::

   place_post: 5696 placer buffers found (4439 sg13g2_buf_1, 3 sg13g2_buf_16, 989 sg13g2_buf_2, 256 sg13g2_buf_4, 9 sg13g2_buf_8), 5696 removed, 0 kept

Given cell objects instead of names, ``remove_buffers`` finds none of them
and strips every buffer (5,788 on closing-8's ``3_3_place_gp.odb``). The
step passes names and stops when the number of removed cells differs from
its list, which it did on that test. The broadcast step then finds no placer
buffers on its trees and builds the same 61 buffers as closing-8.

Cause of the setup loss
-----------------------

Placement repair built the trees again with 7,267 buffers in 2,363 nets
(closing-8: 740 buffers in 654 nets next to the placer's), +3.4% of area
in its own table, in 626 s against 16 s. It does so for slew, capacitance and fanout
alone. The commit decision path has a 2.5 mm net from ``_54394_`` to
``_54397_`` in both placements. Closing-8's placer drove it with a
``buf_16`` (0.34 pF). Placement repair covered it with 21 ``buf_2``
repeaters about 120 um apart::

   worst slack max -2.802
        1    0.022    0.370    0.189    5.223 ^ _54394_/Y (sg13g2_o21ai_1)
        1    0.023    0.097    0.292    5.515 ^ wire27909/X (sg13g2_buf_2)
        ...
        2    0.021    0.082    0.178    8.978 ^ wire27890/X (sg13g2_buf_2)

The tree step and global route then sized the repeaters up to ``buf_16``,
but neither removed them, and global route ends with 30 buffers on the worst
path::

   worst paths:  1 -0.730 ns u_back.u_table.state_rdata[31]$_DFF_P_/Q -> u_back.u_commit.decision_state[59]$_DFF_P_/D, 30 buffers (2 buf_1 or buf_2): buf_16 buf_16 buf_16 ...

Dev-slew-2 added a setup repair right after placement repair. It took
placement from -2.925 to +0.095 ns (35 buffers, 261 cells sized up), but the
repeaters stayed, and global route read -0.76 ns. The step was removed
again. Why placement repair spaces the repeaters at about 120 um was not
traced. The default wire-length limit is off (``repair_design`` reports
none), and each segment's slew is under 0.1 ns.

Global route
------------

The first global route of dev-slew-1 stopped in repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'broadcast_2_1_7/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net broadcast_2_2_1_net

Under the new limit repair must buffer a tree net whose loads are held.
The global-route hook now releases the tree buffers outside the tree step,
as it already released their nets, and the second attempt ran through.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - closing-8
     - dev-slew-1
     - dev-slew-2
   * - overflow
     - 0
     - 0
     - 0
   * - global-route wire length (um)
     - 5,371,538
     - 5,582,498
     - 5,569,178
   * - setup before / after repair (ns)
     - -0.146 / +0.233
     - -0.883 / -0.728
     - -0.928 / -0.746
   * - setup, stage report (ns)
     - -0.30
     - -0.73
     - -0.76
   * - TNS, stage report (ns)
     - -1.29
     - -3.95
     - -4.44
   * - electrical repair
     - 125 buffers in 113 nets
     - 447 buffers in 337 nets
     - 434 buffers in 336 nets
   * - hold buffers
     - 576
     - 13 (hold +0.060 ns, under the 0.1 ns margin)
     - 597 (hold +0.100 ns)
   * - data nets over 0.75 ns on global routes
     - 193
     - 5
     - not counted
   * - design area (um2)
     - 2,531,935
     - 2,572,026
     - 2,562,092

The tree step read setup -2.94 ns before repair and -0.06 ns after it in
dev-slew-1, -0.30 and -0.12 ns in dev-slew-2, against +0.43 ns in closing-8.

Routing and the base ECO
------------------------

Dev-slew-1 routed with no violation and 4,347,851 um of wire (closing-8:
4,171,739 um), with 9 antenna nets left to the ECO (closing-8: 19). Its one
ECO round started at -0.776 ns of setup and -0.060 ns of hold on its own
extraction (closing-8: -0.098 and +0.013 ns) and repaired:

.. list-table::
   :header-rows: 1

   * - Repair, round 1
     - closing-8
     - dev-slew-1
   * - electrical repair on the extraction
     - 25 nets, 7 buffers, 1 cell sized
     - 48 nets, 16 buffers, 36 cells sized
   * - far loads buffered on failing paths
     - 9 drivers
     - 18 drivers
   * - setup repair
     - 1 cell sized
     - 5 buffers, 41 cells sized
   * - hold repair
     - 10 endpoints, 11 buffers
     - 80 endpoints, 131 buffers
   * - nets routed again
     - 144
     - 583
   * - setup / hold after the round (ns)
     - -0.072 / +0.049
     - -2.208 / +0.050

Cell area grew by 4,275 um2 from global route to the final database
(antenna diodes and the ECO's cells together), and the final standard-cell
area is 1.2989e6 um2 against closing-8's 1.2562e6 um2 (+3.4%). The round's
electrical report failed on 52 pins over a slew limit, two of them SRAM
inputs (``u_lb3.u_macro/A_ADDR[6]`` at 0.698 ns and ``A_ADDR[7]`` at 0.619
ns against 0.595 ns), and ``make flow-eco`` stopped as intended::

   electrical: slow  slew 52 (2 at SRAM inputs), capacitance 0, fanout 0, SRAM output load 0 (worst 44.6 fF)
   electrical: fast  slew 0 (0 at SRAM inputs), capacitance 0, fanout 0, SRAM output load 0 (worst 38.1 fF)
   flow-eco: the electrical report failed

Note that ``make flow-eco`` deletes the ECO log when the stage fails. The
lines above come from the make output. Setup fell from -0.776 to -2.208 ns
through the round. The worst paths after the round were not traced, and
the later rounds that would size the failing drivers were not run.

Slow nets
---------

``make slow-nets`` on the round's own slow extraction
(``SLOW_NETS_SPEF=.../5_4_eco_slow.spef``) lists 11 data nets over 0.75 ns,
against 216 on closing-7's sign-off extraction. Six are driven by
synthesized cells, three by placement repair's buffers and two by the ECO's
repair. None is driven by a placer or broadcast buffer. The worst is
``u_front.u_descriptor.window[327]`` at 1.627 ns, from a ``sdfrbpq_1`` with
three loads.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time (min)
   * - placement, dev-slew-1 (repair 10.4 min of it)
     - 8
     - 23.1
   * - placement repair onwards, dev-slew-2
     - 4
     - 9.7
   * - tree step, dev-slew-1 / dev-slew-2
     - 8 / 4
     - 11.2 / 9.4
   * - global route, dev-slew-1 (second attempt) / dev-slew-2
     - 8 / 4
     - 18.6 / 12.3
   * - detailed route, dev-slew-1
     - 4
     - 22.0
   * - base ECO, one round with finish and GDS, dev-slew-1
     - 4
     - 30.6

Not run or not checked
----------------------

* Sign-off was not run on either database. Its ``sdc`` check passed on
  dev-slew-1's placement in an early run (``signoff run signoff/ftrk.toml
  --early``) and failed in both modes on an SDC without the new line.
  Revision B, the steppings and scan shift were not run through the flow.
* The SRAM pins were not judged apart from the ECO's electrical report
  above. Their inputs keep the Liberty limit of 0.595 ns, which is tighter
  than the new one, and the outputs were not measured.
* A's setup target of +0.15 ns is missed by far, because of the repeater
  chain on the commit decision path.
* The second and third ECO rounds, routing of dev-slew-2 and every own check
  were not run.
