Synthesis count and the lane count
==================================

The plan sized the block at about 33,000 cells with 8 lanes and left LANES
between 6 and 10 to be set from the first synthesis. The first full mapping
(Yosys with the slow Liberty, ``synth -flatten``, ``dfflibmap`` and ``abc``,
no clock gating) counted the whole RTL at two lane counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
   * - 8
     - 49,403
     - 10,275 with reset, the rest without
   * - 6
     - 42,794
     - 9,253 with reset, the rest without

Every lane costs about 3,300 cells: four quarter slices with a 64-bit
popcount each (462 cells a slice) and a lane head (452 cells). Below 6 lanes
the count would still be above 33,000, so LANES was set to 6, the lowest the
plan allows. At 6 lanes a batch holds the table for 274 cycles and a load
takes at most 14, so 71 batches fit in a 32-line band against the 64 needed.

The flow's own synthesis of the 6-lane RTL (``flow/synth.tcl``: clock gating
to ``sg13g2_slgcp_1``, ``ABC_AREA``) then gave these figures, from
``reports/synth_stat.txt``:

.. code-block:: text

       47042 2.09E+06 cells
          11 1.02E+06   RM_IHPSG13_1P_256x64_c2_bm_bist
           5 2.52E+05   RM_IHPSG13_1P_64x64_c2_bm_bist
        9253 4.53E+05   sg13g2_dfrbpq_1
         138 4.26E+03   sg13g2_slgcp_1
        7561 5.49E+04   sg13g2_buf_1

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, buffers and ties aside
     - 38,249 standard cells
   * - Buffers
     - 8,775
   * - Standard-cell area
     - 0.808 mm2 (0.739 mm2 without buffers)
   * - Flip-flops, clock gates
     - 9,253, 138

The specification records 38,249 as the block's size. The locked ceiling of
66,000 cells is not at risk.
