Designed clock trunk
====================

Route-2's core clock tree came from the tree builder and a script that
patched its output (``flow/clock_balance.tcl``): 0.829 ns of skew and 3.965 ns
of insertion once extracted, against 0.6 and 3.0 ns. The builder padded short
branches with 15 to 17 delay buffers, the longest branch passed two gates and
20 buffers, and the port drove 1.4 mm of wire to the root buffer. These runs
replace the builder's upper levels with a trunk that the flow builds itself
(``flow/clock_trunk.tcl``, specification section "Clock tree"), and leave the
builder only the leaf trees below the taps (``-clk_nets``). All started from
route-2's placed database, 4 threads, in a work folder of their own. Figures
are the project's clock tree report at the slow corner.

Wire model (cts-calib-1)
------------------------

Route-2's tree-step database was timed with 19 pairs of clock wire resistance
and capacitance and every clock sink compared with route-2's extraction
before its ECO. With 1.2 ohm/um and 0.18 fF/um the core clock's sinks came out
0.03 ns late on average, against 0.12 ns with the platform's 2.49 ohm/um and
0.145 fF/um. A spread of about 0.1 ns between branches remains with any pair,
in the wires (the queue gate's nets 0.2 ns later once extracted, the window's
0.1 ns earlier). The trunk script sets the chosen pair before the builder.

Trunk (cts-trunk-3, cts-trunk-4)
--------------------------------

.. code-block:: text

   clock trunk: spine 1043 um in 2 stages, taps up to 1814 um from the hub in 3 stages
   clock trunk: 305 buffers, 139 nets on clock_trunk_2w2s, 108 leaf nets for the builder

.. list-table::
   :header-rows: 1

   * - Tree, parasitics
     - Skew (ns)
     - Insertion (ns)
     - SRAM lead (ns)
     - Buffers over fanout 8
   * - route-2, tree step
     - 0.575
     - 3.846
     - 0.211
     - 7
   * - route-2, global route
     - 0.839
     - 4.055
     - 0.170
     - 7
   * - cts-trunk-3, tree step
     - 0.644
     - 2.733
     - 0.196
     - 8
   * - cts-trunk-3, global route
     - 0.803
     - 2.841
     - 0.261
     - 9
   * - cts-trunk-4, tree step
     - 0.644
     - 2.733
     - 0.192
     - 8
   * - cts-trunk-4, global route
     - 0.782
     - 2.806
     - 0.288
     - 9
   * - cts-trunk-4 with the fanout split, tree step
     - 0.644
     - 2.733
     - 0.193
     - 0

The trunk meets the insertion limit at both steps and cuts it by 1.1 to
1.2 ns against route-2. Its skew misses by 0.04 ns at the tree step and 0.18
to 0.2 ns at global route: the earliest sinks are SRAMs whose buffer found no
later net within reach (about 2.07 ns), and the latest are registers below
the ungated and record-output taps, whose leaf nets the builder gave a third
level (2.73 ns). The SRAM lead moves from just under the window at the tree
step to above it at global route, so the tree-step model does not predict
the trunk's long nets. Global route of cts-trunk-4 ended with no overflow,
setup +0.113 ns, hold -0.011 ns (335 repair and 364 hold buffers). The tree
step took 2,181 to 2,210 hold buffers, against route-2's 1,710. The fabric
clock, still balanced by the old script, read 0.536 to 0.553 ns of skew at
global route, against 0.445 ns for route-2.

Route-2's fanout-16 buffers were the builder's own root buffers on fine-gate
nets, not removals by the balance script. The trunk script now splits every
clock buffer over a fanout of 8 after the builder.

The trunk's nets carry a rule of twice the width and spacing, but the
global-route hook takes every non-default rule off before routing (it was
written to avoid a rip-up of about a minute a net), so the trunk is routed
at the default width. Nothing keeps it on Metal4 and Metal5.

With placement regions (place-5b)
---------------------------------

On the place-5b placement (``place_5.rst``), whose lane heads stay in the
back-end column, the same trunk read after its tree step:

.. code-block:: text

   clock tree: clk_core   skew       1.068 ns, limit 0.60 ns, FAIL
   clock tree: clk_core   insertion  3.047 ns, limit 3.00 ns, FAIL (u_core_reset.stage1$_DFF_PN0_/CLK, register)
   clock tree: clk_core   macro lead 0.250 ns, planned 0.20 to 0.25 ns, pass
   clock tree: clk_fabric skew       0.459 ns, limit 0.60 ns, pass
   clock tree: clk_fabric insertion  3.091 ns, limit 3.00 ns, FAIL (u_record_out.trk_tdata[62]$_DFF_PN0_/CLK, register)

Setup and hold after the tree step's repair were +0.14 and +0.05 ns. The
regions were therefore left unhooked for the closing run, and the trunk runs
on the unconstrained placement; why the regions' placement lengthens the
trunk's latest branches was not found. Its global route was stopped to free
the machine for the closing run.

Not checked: clock-pin slew at the typical corner on any trunk run, idle power
with the trunk's 305 buffers, and the fanout split through global routing.
