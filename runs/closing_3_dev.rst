Runs behind release 1.1: RTL, tree step, global route and ECO tests
===================================================================

These runs decided the changes that closing-3 rebuilds from a clean
checkout. Each used 4 to 8 threads in a work folder of its own. Timing is at
the slow corner for setup and the fast corner for hold, on placement
estimates at the tree step and on global-route estimates after it.

func-3: the write lane in four copies
-------------------------------------

Closing-2's worst setup path ran from ``u_back.u_control.write_lane[0]``
through nine placement buffers to the select trees of all four track
descriptor macros. The register is now held in four copies, one for each
descriptor quarter. Yosys merged the copies into one register until
``flow/synth.tcl`` set ``keep`` on the registers behind a signal that carries
``(* keep *)``: the netlist then has 16 ``write_lane`` flip-flops against 4.

``signoff run signoff/ftrk.toml --only lock,design,bench,coverage,mutants``
on the changed RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 325 s
   lines 98.932 % (at least 90), 1112 of 1124 covered
   branches 96.25 % (at least 90), 462 of 480 covered
   all 86.667 % (at least 85), 26 of 30 caught
   control 85 % (at least 70), 17 of 20 caught

The survivors are those of mutants-2.

base: the new RTL through release 1.0's scripts
-----------------------------------------------

Run base placed and routed the new RTL (with the copies still merged, since
the ``keep`` step came a few minutes later) through the scripts of release
1.0, as the reference for the tree-step and ECO tests below. Tree step: setup
-0.05 ns before repair and +0.12 ns after, hold +0.05 ns, 1,922 hold buffers.
Global route: no overflow, 5,435,856 um, setup +0.25 ns and hold +0.013 ns
after repair. Detailed routing took 17 minutes.

clk-0 to clk-8: the clock tree's designed changes
-------------------------------------------------

Each run rebuilt only the tree step on base's placement, with the committed
wire model, and was read by ``scripts/clock_tree_report.tcl`` at the slow
corner (skew, insertion, lead) and the typical corner (clock-pin slew).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (release 1.0 scripts)
     - clk-8
   * - clk_core skew
     - 0.980 ns
     - 0.494 ns
   * - insertion
     - 3.021 ns (``u_core_reset.stage1``)
     - 2.667 ns
   * - SRAM lead
     - 0.223 ns
     - 0.228 ns
   * - worst clock-pin slew, typical
     - 529.3 ps, 2 pins over 150
     - 74.0 ps
   * - pixel input registers' clock-pin slew, typical
     - 29.4 to 30.5 ps
     - 22.1 to 23.1 ps
   * - tree cells over a fanout of 8
     - 0
     - 0
   * - clk_fabric skew, insertion
     - 0.465, 2.237 ns
     - 0.465, 2.237 ns

The worst sink of base, ``u_core_reset.stage1``, lay 1.5 mm from the tap its
small group had been merged into. Small groups now join a tap of the same
gate only within 300 um, which also gave the pixel input registers a tap of
their own beside them. Groups over 512 registers are cut into taps (the
record FIFO's 1,040 into 3, six more into 2), the ungated branch runs
through a tied-high ``slgcp_1``, wide leaf clusters are cut at their widest
gap, and two balance steps after the builder move late fine gates up and
delay early taps. Runs clk-1 and clk-2, without those two steps, read 0.858
and 1.070 ns of skew.

eco-2: SRAM input delay at the tree step
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree step
     - base
     - eco-2
   * - SRAM delay stages
     - 0
     - 2,905
   * - hold endpoints / buffers of the flow's repair
     - 1,343 / 1,922
     - 491 / 454
   * - SRAM input slew misses after global route, slow / fast
     - 9 / 4
     - 0 / 0
   * - SRAM worst setup after global route
     - 0.364 ns
     - 0.585 ns

The electrical report failed on base's tree-step database (30 slews, 2
capacitances, 23 SRAM input slews, for example q0 ``A_DIN[36]`` 0.660 ns
against 0.595) and on its global-route database, and failed when the
timer's reports were emptied and when the clock fanout limit was set to 4.

grt-ndr-1 and grt-ndr-0: the trunk's wide rule
----------------------------------------------

Global routing of clk-8's tree, once with ``clock_trunk_2w2s`` kept on the
173 trunk nets and once with every rule taken off (4 threads each):

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-ndr-1 (rule kept)
     - grt-ndr-0 (rule off)
   * - first pass
     - 3:45, 5,595,163 um
     - 2:59, 5,492,887 um
   * - setup before repair
     - -0.457 ns on 4 endpoints
     - no endpoint
   * - hold before repair
     - -0.408 ns, TNS -41.5 ns, 887 endpoints
     - -0.257 ns, TNS -20.4 ns, 446 endpoints

The rule stays off. The cause of the difference was not traced.

eco-base-1 and eco-base-2: the ECO stage on base's routed database
-------------------------------------------------------------------

eco-base-1 ran the new ECO stage (clock nets kept from repair, repair after
hold repair, electrical report at the end) on base's routed database. The
report stopped the stage, as it should:

.. code-block:: text

   electrical: slow  slew 43, capacitance 4, fanout 8, SRAM input slew 6, SRAM output load 0 (worst 52.5 fF)
   electrical: fast  slew 0, capacitance 1, fanout 8, SRAM input slew 0, SRAM output load 0 (worst 38.0 fF)
   electrical: 3194 clock cells, 0 over a fanout of 8
   Error: eco.tcl, 322 electrical: 6 checks failed

Setup went from -0.391 ns at the start to -1.076 ns at the end, through a
``buf_1`` that repair had put on a net it saw with no wire (the repair's own
nets carry no extracted parasitics), which drove 10 loads and 399 fF with a
slew of 2.5 ns. The far-load buffers also took up to 17 loads. The stage now
gives each far-load buffer at most 8 loads and runs a second electrical
repair on placement estimates after the first and after hold repair.
eco-base-2, the same test with the second pass but before the fanout
split, ended at -0.055 ns of setup (TNS -0.213 ns) and +0.069 ns of hold,
and its report still stopped the stage:

.. code-block:: text

   electrical: slow  slew 12, capacitance 0, fanout 7, SRAM input slew 6, SRAM output load 0 (worst 46.9 fF)
   electrical: fast  slew 0, capacitance 0, fanout 7, SRAM input slew 0, SRAM output load 0 (worst 37.9 fF)

The fanout split, tried alone on base's global-route database, cleared its 5
fanout misses. It was not run through a whole ECO stage before closing-3.
