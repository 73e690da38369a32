Run dev-9: the data slew limit alone on closing-8's tree step
==============================================================

Dev-9 checks the data slew limit of 0.75 ns in the constraints and the
repair margins by stage (global route 20%, base ECO 10%), without the kept
spare pins, before the closing run. It restarts closing-8's database at
global route, with the flow of commit 11ff5ef (h-slew merged, the placer's
buffers kept). The tree step was not run again, so closing-8's
``4_cts.sdc`` was given the line ``set_max_transition 0.75
[current_design]`` by hand, which every stage's SDC of the new flow
carries. Global route, detailed route, the base ECO (three rounds) and
finish ran at 8 threads (``make redo-grt redo-route flow-eco``), then
``make slow-nets`` on the ECO's own slow extraction and ``signoff run
signoff/ftrk.toml --only electrical,slack``.

Global route found 407 data pins over the 0.6 ns it works to, where
closing-8 found 106 against the Liberty limit, and repaired 341 nets with
346 buffers and 320 resized cells. The base ECO's first round found 38 slew
and 2 fanout violations on its extraction and repaired 31 nets (7 buffers,
17 resized cells), and added 7 hold buffers. Its own electrical report still
read 12 slew violations after the round, which the second round cleared.
Setup on the ECO's extraction went from -0.122 ns after round 1 to
+0.028 ns after round 2 and +0.052 ns after round 3, which meets the goal of
0.03 ns. The design area at the end is 5,741 um2 above closing-8's
(2,539,401 against 2,533,660 um2, macros included).

::

  slow nets: 0 data nets over 0.75 ns at the slow corner
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  figures: period_ns=7.5 setup_slack_ns=0.052574 hold_slack_ns=0.038085

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-8
     - dev-9
   * - Data nets over 0.75 ns (slow corner)
     - 216 (closing-7, sign-off extraction)
     - 0 (the ECO's extraction)
   * - Setup at sign-off (ns)
     - +0.009 (closing-7)
     - +0.053
   * - Hold at sign-off (ns)
     - +0.042 (closing-7)
     - +0.038
   * - Nets repaired at global route
     - 113
     - 341
   * - Base ECO rounds
     - 2
     - 3

Nothing else was checked. Revision B, the steppings, DRC, LVS and the own
checks were not run, and the slow-net count reads the ECO's extraction, not
sign-off's. The tree step ran under the old constraints, so its timing
repair did not see the limit. A's setup target of +0.15 ns is missed by
this flow as well: the base ECO stops once it reads the 0.03 ns goal.
