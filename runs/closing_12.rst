Run closing-12: the fabric reset mends laid out, A and B signed off
==================================================================

Closing-12 is the new layout of the RTL with the mended fabric resets
(specification, "Resets and crossings"): one ``make signoff`` in a
clean clone of commit fbe19d5, with ``build/`` a link to an empty folder
under ``/var/cache`` and 8 flow threads, from 17:38 UTC. Two faults of the
flow stopped it short of sign-off (review rows Z1 and Z2). Each was fixed
in commit b021ed3 and the build went on from the stage that changed, in the
same clone checked out at b021ed3:

- revision A: ``make flow-ties-rewrite`` on the ECO's routed database (the
  tie wiring held and released again in the new form, the shapes checked
  the same), then finish and GDS;
- revision B: ``make revb`` from that A.

Everything before, synthesis to the base ECO's third round, is fbe19d5's
build. The RTL, constraints and flow up to the ECO are the same in both
commits; b021ed3 changes the tie release, B's ECO, the base ECO's round-2
slew target (821ce77, which this build's ECO did not run), the reference
model's timing bounds and documents.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``ftrk`` (A)
     - SIGNOFF PASS with ``--release``, 29 checks, after ``--record``
   * - ``ftrk_revb`` (B)
     - SIGNOFF PASS with ``--release``, 30 checks, after ``--record``
   * - ``ftrk_a1``
     - not built: the metal-only ECO stopped before routing on slew
   * - ``ftrk_b1``
     - not built: the first B had failed when the steppings ran

Stages of A
-----------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Result
   * - synthesis (17:38)
     - 49,346 cells (sign-off's count)
   * - placement (17:55)
     -
   * - tree step (18:08)
     - 22 pad buffers; lead step left 10 SRAMs early, 2 late (``u_q0``
       0.000, ``u_q1`` 0.093 ns lead), mean lead 0.265 ns; after repair
       setup +0.31 ns, hold +0.10 ns
   * - global route (18:17)
     - setup -0.429 ns before repair (``u_lb0`` ``A_MEN``), +0.144 ns after;
       378 hold endpoints, 74 hold buffers; antenna repair from 256 nets to
       0; no congestion stop
   * - detailed route (18:30)
     - 0 violations, 13.5 minutes
   * - base ECO start
     - setup +0.217 ns, hold +0.024 ns on its extraction
   * - ECO round 1
     - 17 pad buffers, 21 fabric lift buffers, 289 nets changed; setup
       +0.345 ns, hold -0.202 ns; 8 pins over 0.75 ns (0.79 ns, the loads of
       ``place24279``, a ``buf_16`` with 475 fF)
   * - ECO round 2
     - the ``buf_16`` buffered, 30 hold buffers, 152 nets changed; setup
       +0.353 ns, hold +0.020 ns, no slew, capacitance or fanout miss
   * - ECO round 3
     - the same figures
   * - ties rewrite (b021ed3)
     - 280 tie nets written again with the same shapes

The ECO's electrical report failed in every round on one item: "120 loaded
nets have no parasitics". The 120 are pins of 38 tie nets (for example
``spare_0_0_lo_1``: the tie's ``L_LO`` and the mux's ``S`` and ``A1`` form
a piece of the extracted network apart from the rest). That failure also
made the ECO run rounds 2 and 3.

Sign-off of A
-------------

On fbe19d5's final A, sign-off passed every check but ``parasitics`` (the
same 38 tie nets: "no or partial parasitics") and ``record``. On a copy of
that database, holding and releasing the ties in the new form left no net
without parasitics on an extraction. After the ties rewrite::

   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  record       14 of 21 items passed
   SIGNOFF OPEN ftrk (not signed off): 28 passed; open: record

Figures: setup +0.35311 ns, hold +0.036043 ns, cell area 1.2696e6 um2,
wire length 4.2445e6 um, power 101.83 mW, 11 exceptions over 2,686
endpoints. ``record`` was open only because ``runs/signoff.csv`` held
release 1.3's figures (cell area 1.2166e6, setup +0.17628 ns, 2,286
excepted endpoints). ``signoff run --record`` on this build wrote A's
figures (its own verdict failed only on the pending row for ``record``,
which then covered nothing, and the row was removed), and ``signoff run
--release`` on the same build gave::

   SIGNOFF PASS ftrk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks of A (``make own-checks-a``)
---------------------------------------

Views, idle power (9.7% of full load against 15%), four-state simulation,
scan flush, the floorplan checks at the tree step and on the final
database, ``make slow-nets``, the block check, the tie round trip (three
cycles and a DEF read-back, 280 nets with the same shapes) and the
round-trip check's failure on a broken wire all pass. The clock tree
report fails at the slow corner in both modes on the SRAMs' mean lead::

   clock tree: clk_core   skew       0.512 ns, limit 0.60 ns, pass
   clock tree: clk_core   insertion  2.913 ns, limit 3.00 ns, pass
   clock tree: clk_core   u_front.u_queue.u_q0.u_macro/A_CLK              2.768   -0.096   -0.043
   clock tree: clk_core   u_front.u_queue.u_q1.u_macro/A_CLK              2.751   -0.080   -0.026
   clock tree: clk_core   macro lead 0.151 ns, planned 0.20 to 0.25 ns, FAIL

It passes at the typical corner. The slow-corner reports of A and B, both
clocks, are excerpted in ``closing_12_clock_tree.txt``. ``u_q0`` and ``u_q1`` end after the
registers' mean although the ECO padded them as early: in round 1
``u_q0`` read 0.346 ns early, 0.498 ns after one pad and 0.302 ns after
two more. That effect of a pad on the two queue SRAMs is not traced.

Revision B
----------

B's first ECO, on fbe19d5's A, stopped with RSZ-3006: repair buffered
``net12102`` (``trk_tdata[53]``'s flip-flop to its port buffer, which B
puts on the north edge, 650 um away) together with a held load, the SCD
pin of ``trk_tdata[47]``, the next flip-flop of its scan chain. With
b021ed3, 66 long output record nets get a buffer beside their driver for
the port buffer before repair, and B built: 106 cells added, 69 moved, 1
resized, 40 antenna diodes (the ECO disturbance record, 0.3% of A's
cells against 4%). Sign-off of B before the record gave SIGNOFF OPEN with
29 checks passed (``frozen`` among them) and only ``record`` open;
``--record`` gave SIGNOFF PASS, 29 passed, and ``--release`` on the same
build::

   SIGNOFF PASS ftrk_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.353 ns and hold +0.036 ns, as A. Own checks of B pass but the clock tree report (mean lead 0.152
ns at the slow corner, the tree frozen from A).

Stepping A1
-----------

The metal-only ECO stopped before routing, as in closing-9 and dev-w2, on
its slew estimate at the changed pins: 37 stop lines, 7 over the Liberty
limit, worst ``spare_9_5_flop_fabric_1/D`` and ``spare_10_4_nor2_0/Y`` at
0.965 ns against the 0.6 ns target (dev-w2: 2 over 0.75 ns, worst 1.021
ns). The patch now has two more core flip-flops, the copies of
DETECT_MODE's written bits. B1 was not built.
