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
