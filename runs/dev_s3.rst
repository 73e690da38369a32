Run dev-s3: spare flip-flops behind closed spare clock gates
===========================================================

Development run dev-s3 built revision A with the spare clock gates of
commit 8694a0b (specification section "Spare clock gates"), with 8 flow
threads, and judged the spare branches at the tree step and at global route
before routing. Placement, the floorplan check and its bad inputs ran on the
same build.

Tree step
---------

The first tree step of this run showed two faults, both fixed before the
figures below.

* The tree builder dropped five of the eight fabric spare gates from the
  fabric tree and left their CLK pins unconnected, with no error. All eight
  had been stood on one point near the clock port. With the gates two rows
  apart, all eight stay connected and clock their flip-flops (the table
  below); why the builder dropped the stacked sinks was not traced.
* The timer took every spare gate's output as constant 0, in the flow and in
  scan shift alike, so the spare flip-flops had no clock in any mode::

     spare_clkgate_core_0 CLK=1 GCLK=0 ... sce_sim=1 gate_sim=0

  It evaluates an integrated clock gate with GATE low as closed whatever
  SCE is. Left so, the flow would not repair the spare flip-flops' shift
  paths and sign-off would not time them in shift mode. The constraints now
  hold the spare gates' GATE pins at 1 in shift mode and in the flow, which
  is what SCE does in silicon, and leave them at their tie in functional
  mode.

``clock trunk`` then hangs 27 gates on the hub (12 coarse gates and 15 core
spare gates), and the fabric spare branches run from the fabric root in one
to three segments of at most 800 um::

   clock trunk: spare_clkgate_fabric_0 from (2503 808) to its tap at (642 985), 2037 um in 3 segments, 1 islands, 2 flip-flops
   clock trunk: spare_clkgate_fabric_4 from (2503 808) to its tap at (1691 1025), 1029 um in 2 segments, 4 islands, 8 flip-flops

``runs/spares_dev_s3.png`` draws the islands, the spare gates and their
branches on the tree step's placement.

``scripts/spare_branches.tcl`` (``make spare-branches``) read each branch at
the typical corner, with scan_en free:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree step (placement parasitics)
     - Global route
   * - closed gates, internal power of all 23
     - 0.078 mW
     - 0.078 mW
   * - opened core branch (10 to 20 buffers, 6 to 12 flip-flops)
     - 0.18 to 0.30 mW
     - 0.18 to 0.31 mW
   * - opened fabric branch (4 to 15 buffers, 2 to 8 flip-flops)
     - 0.05 to 0.10 mW
     - 0.05 to 0.11 mW
   * - spare flip-flop clock-pin slew, worst
     - 41.4 ps
     - 48.3 ps (``spare_clkgate_core_12``)
   * - core spare arrivals against the core registers (ns)
     - 1.48 to 1.64 in 1.19 to 1.71
     - 1.89 to 2.05 in 1.67 to 2.19
   * - fabric spare arrivals against the fabric registers (ns)
     - 1.27 to 1.43 in 1.24 to 1.64
     - 1.37 to 1.61 in 1.31 to 1.77

Global route had no overflow (Metal2 46%, Metal3 42%), and setup read
-0.221 ns before repair and +0.264 ns after.

Revisions A and B
-----------------

``make flow-final`` (from global route on) and ``make revb`` finished, and
``signoff run`` on both failed only where the pending rows were stale or
open::

   FAIL  clocks       16 of 17 items passed, 1120 s
           fail pending/slew/*: nothing fails under the pending row ftrk:clocks:slew/*: remove the row
   SIGNOFF FAIL ftrk (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ftrk_revb (not signed off): 29 passed; failed: clocks; open: record; not applicable: rebuilt, levels, faults

Clock-pin slew now passes in every mode, the spare flip-flops included, so
the slew rows were removed (commit a9e5bf3). ``record`` stays open: the
figures moved against closing-5 (cell area 1.2476e6 um2 against 1.2166e6,
wire length 4.143e6 um against 3.978e6, excepted endpoints 2,614 against
2,286, exceptions 11 against 10, the eleventh being the spare gates' case
analysis).

The floorplan check on A's final database failed on one item: legalization
at the hub and the fabric root had taken the ties of five spare gates 61 to
107 um from their gate. Commit a9e5bf3 stands each gate with its ties in a
free row stretch, placed FIRM, and the check passed on the tree step of a
trial run from the same placement. This database was not built again.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Closing-5
     - Dev-s2
     - Dev-s3
   * - setup slack, slow corner (ns)
     - +0.176
     - +0.062
     - +0.428
   * - hold slack, fast corner (ns)
     - +0.039
     - +0.040
     - +0.041
   * - cell area (um2, sign-off)
     - 1,216,600
     - 1,251,800
     - 1,247,600
   * - idle power, share of full load
     - 8.4% (6.49 of 77.17 mW)
     - 13.8% (11.44 of 83.14 mW)
     - 9.1% (7.08 of 77.81 mW)
   * - spare cells' own idle power
     - none
     - 0.903 mW
     - 0.043 mW

Idle power (``make idle-power-a``, typical corner, extracted) is 9.1% of
full load, under the 9.4% that this change allows. The spare cells and chain
buffers draw 0.043 mW in idle, against 0.903 mW on dev-s2's ungated leaves.

The worst setup path of dev-s3 (``runs/dev_s3_timing.txt``) runs in the
window unit, from ``position_column[1]`` through seven placer buffers to
``window[487]``, at +0.428 ns. Closing-5's worst path, from the matcher's
``broadcast_q[32]`` through an xnor chain and a 242 fF ``nor2_2`` to a
slice's ``group_count_q[13]`` (``runs/closing_5_timing.txt``), is no longer
the worst. The loss of 0.114 ns that dev-s2 showed is gone in dev-s3. Its
cause was not traced, since dev-s2's database was not kept on this machine.

Cost of the spares
------------------

``scripts/cost_split.tcl`` sorted the cells of dev-s3's A and of release
1.3's A, rebuilt here from commit f2e46b9 (``make flow-final``, 8 threads),
each with its own final extraction, at the typical corner. Power is the
timer's estimate with its default activity and scan_en free, so it compares
the two runs only, and the spare branches count as opened.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 rebuilt, area (um2) / power (mW)
     - Dev-s3, area (um2) / power (mW)
     - Change in area
   * - spare islands
     - 0 / 0
     - 19,008 / 0.81
     - +19,008
   * - spare gates and their ties (69 cells)
     - 0 / 0
     - 1,043 / 0.14
     - +1,043
   * - chain buffers (31)
     - 0 / 0
     - 328 / 0.05
     - +328
   * - spare branch buffers (265)
     - 0 / 0
     - 11,465 / 3.78
     - +11,465
   * - rest of the clock tree
     - 153,222 / 26.12
     - 155,783 / 26.88
     - +2,561
   * - repair and port buffers
     - 119,975 / 11.43
     - 116,613 / 12.76
     - -3,362
   * - logic
     - 942,301 / 49.63
     - 942,312 / 51.88
     - +11
   * - all but fill
     - 1,215,499 / 87.18
     - 1,246,553 / 96.30
     - +31,054

The spares cost 31,900 um2 in all, of which the spare branch buffers are
11,465 (``buf_16`` at trunk rules). The rest of the tree grew by 2,561 um2
and repair used 3,362 um2 less, differences that were not traced further. Logic area is the
same. The power columns do not give idle power, which
``make idle-power-a`` measures with simulated activity.
