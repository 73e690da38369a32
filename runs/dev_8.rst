Run dev-8: a third base ECO round on closing-7's A, and revision B on it
=======================================================================

Closing-7's revision B missed setup by 2.5 ps on the path from the
track-state read register to the commit decision, which revision A met by
9 ps after two rounds of the base ECO. Revision B's ECO may not touch A's
logic, so B can only keep the margin that A leaves. Commit ee4bcc4 lets the
base ECO repeat its round until its own extraction reads 0.03 ns of setup,
up to three rounds. Dev-8 tried that on a copy of closing-7's ``build/flow``
(commit 652b5c7's A after round 2), in a clone whose flow, scripts and constraints equal commit ecff599's, with
4 flow threads: the third round by hand (``ECO_ROUND=3``, then the flow's finish
and GDS), then ``make revb``, and sign-off's ``timing`` group on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-7
     - dev-8
   * - A, setup after the last round, ECO's extraction (ns)
     - +0.009 (round 2)
     - +0.091 (round 3)
   * - A, sign-off ``slack``, setup / hold (ns)
     - +0.009 / +0.042
     - +0.091 / +0.042
   * - B, sign-off ``slack``, setup / hold (ns)
     - -0.0025 / +0.042
     - +0.079 / +0.042

The third round found three endpoints under its 0.05 ns repair margin on
the commit decision and sized up one driver::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.081 |      -98.6 |        0.0 |      0 | u_back.u_commit.decision_state
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: after round 3, extracted
   worst slack max 0.091

On B, sign-off's ``timing`` group failed only on the pending row
``ftrk_revb:slack``, under which nothing failed any more.

Not run: every other sign-off check and the own checks on dev-8's A and B,
and the steppings. The third round is the one that ``flow/flow.mk`` now
runs by itself after closing-7's two, so a clean run of the current commit
should repeat dev-8's A: closing-7 repeated dev-7's placement to the bit,
and closing-8 read closing-7's slack at the base ECO's start to the
picosecond. That has not been shown.
