Placement regions for global placement only
===========================================

Route-2's worst path before its ECO (-2.132 ns) ran from lane head 3, whose
logic stood in three of the matcher column's quarter streets, through an
xnor2_1 driving 294 fF across 2 mm. Counted on route-2's placed database,
1,210 of the 2,860 lane-head and commit cells stand west of the back-end
column. Route-1's regions had failed because they were kept through
legalization and left no room for repair buffers. These runs keep the
regions for global placement only (``flow/regions.tcl`` in
``PRE_GLOBAL_PLACE_TCL``) and take them off before resizing and legalization
(``flow/place_post.tcl``). Both started from route-2's
``3_2_place_iop.odb`` with 4 threads.

place-5a: five regions
----------------------

Regions for the four quarter streets, the front-end column (window,
detector, descriptor, queue), the back-end column and the gap between the
turned macros (configuration and record output):

.. code-block:: text

   regions: front     16200 cells   305741 um2 in   671059 um2 (45.6%)
   regions: back       9398 cells   197494 um2 in   545739 um2 (36.9%)
   regions: corner     4892 cells   126850 um2 in    96994 um2 (130.8%)
   [ERROR GPL-0301] Utilization 128.924 % exceeds 100%.

The record FIFO alone is about 0.13 mm2 and cannot stand in the gap. With
the corner region taken out, global placement ran, but the placement read
-1.503 ns (placement wire estimates, slow corner, ideal clocks), against
+0.146 ns for route-2's placement: the record FIFO's read multiplexer was
pulled apart between the back-end region and the pins (-1.50 ns at
``u_record_out.trk_tdata[17]``), and the front-end region held the queue's
coordinate capture registers away from QC, which stands against the east
edge (-0.17 ns).

place-5b: quarters and back end
-------------------------------

Only the quarter streets and the back-end column keep regions, and unnamed
gates join a group over two passes of neighbours instead of three. The
timing-driven global placement left a buffer between a synchronizer's two
stages, which the scan stitching did not expect
(``scan_chains: u_record_out.u_running_sync.stage1$_DFF_PN0_ feeds no second
stage``); the stitching now follows buffers.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Lane-head and commit cells west of the back-end column
   * - route-2 (place-4)
     - +0.146
     - 0
     - 1,210 of 2,860
   * - place-5a (front, back, quarters)
     - -1.503
     - -7.817
     -
   * - place-5b (back, quarters)
     - -0.127
     - -0.305
     - 0 of 2,860

Place-5b's worst paths are commit's ``decision_state`` registers (-0.13 ns),
which timing repair after the clock tree is expected to clear. Its clock
tree step with the balance script of route-2 (``flow/clock_balance.tcl``)
was stopped: on this placement the script lifted early registers with 4,464
buffers and ended at 3.957 to 4.407 ns of insertion, so the tree was left to
the designed trunk instead. Global routing of place-5b was not run.
