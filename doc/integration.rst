Integration notes
=================

``ftrk`` is a flat hard block that the chip carries twice, once for each
stereo camera. It comes in two revisions with the same RTL, outline, supply
grid and scan chains. Revision A is built by the flow. Revision B is made from
routed A by an ECO that moves the track-record pins to the north edge and
gives the chip more time on two port groups. This page gives what you need to place either
revision. The behaviour at the ports is in the Cornflower-FTRK interface
document, and the implementation in the Cornflower-FTRK specification.

The release is release 1.7: run closing-14's build of revisions A and B,
each signed off on that build (the closing-14 run record). A figure marked
with another run (closing-2, closing-2b, closing-6, route-2, views-r2) is of
that run's layout and was not measured again on the release.

Outline and layers
------------------

The die is 2,537.76 x 1,701.00 um (4.3167 mm2) in both revisions, as derived
in the section "Floorplan as built" of the specification. Signals use Metal1
to Metal5 and the supply uses TopMetal1. TopMetal2 is free for the chip. The
abstract (``ftrk.lef``) obstructs Metal1 to Metal5 and TopMetal1 over the
whole outline, so no chip wire can cross the block below TopMetal2.

Views
-----

``make views`` writes the views of revision A into ``build/views/a`` and,
once revision B's database exists, those of revision B into
``build/views/b``. ``make views-a`` and ``make views-b`` write one revision,
and ``views-b`` stops with an error while B has no database. The database
paths can be overridden (``VIEWS_A_ODB``, ``VIEWS_A_GDS``, ``VIEWS_B_ODB``,
``VIEWS_B_GDS``).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ftrk.gds``
   * - Abstract
     - ``ftrk.lef``
   * - Timing models
     - ``ftrk_slow_1p08V_125C.lib``, ``ftrk_typ_1p20V_25C.lib``,
       ``ftrk_fast_1p32V_m40C.lib``
   * - Netlist, without filler cells
     - ``ftrk.v``
   * - Parasitics
     - ``ftrk_slow.spef``, ``ftrk_typ.spef``, ``ftrk_fast.spef``
   * - Constraints, one file a mode
     - ``ftrk_func.sdc``, ``ftrk_shift.sdc``
   * - Pin order
     - ``ftrk_pin_order.cfg``
   * - Idle power (``make idle-power``)
     - ``idle_power.txt``

Each corner is written in an OpenROAD session of its own, because with
several corners loaded the fast model gets the slow clock-to-output and hides
hold misses at the chip level. Every corner is extracted with the reference
rules of the flow, which are nominal only. The capacitance is then scaled by
1.12 at the slow corner and by 0.88 at the fast corner, and the resistance
is left as extracted, as the sign-off derives its maximum and minimum RC
from the same rules. The kit's own max and min rule sets are not used,
because on route-2 the min set gave long nets more capacitance than the
reference set did. On
route-2, OpenSTA with the slow views (netlist, ``ftrk_slow.spef`` and
``ftrk_func.sdc``, run views-r2) reads a setup slack of -1.031 ns, against the
sign-off's -0.628 ns. The timing models are written from the functional constraints without
driving cells on the ports, because a driving cell on a clock port would be
counted into every arc. No model of the shift mode is written. To time scan
at the chip, use the netlist, the parasitics and ``ftrk_shift.sdc``. The
constraint files keep the driving cells, and count each port budget from a
register clock pin near the mean clock arrival (``-reference_pin``), as the
sign-off does.

After writing, ``make views`` checks that every file is there and not empty
and that every clock-to-output value of the models is lowest at the fast
corner and highest at the slow one. It ends with ``PASS views`` or ``FAIL
views``. The longest clock-to-output of each output group at the least load
of the table (1 fF) was, on revision A of run closing-6 (commit a9e5bf3,
not a release):

.. Written by scripts/views_table.py from the views of run closing-6.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``pix_tready``
     - 3.842
     - 2.509
     - 1.745
   * - ``cfg_tready``
     - 2.508
     - 1.588
     - 1.096
   * - ``trk_tdata``, ``trk_tlast``, ``trk_tvalid``
     - 3.092
     - 1.982
     - 1.344
   * - ``scan_out``
     - 4.295
     - 2.729
     - 1.847

On route-2 (run views-r2) ``pix_tready`` was the slowest output, at
6.513 ns slow, because its flop stood in the back-end column about 2.1 mm
east of its pin. In closing-6 ``scan_out`` is the slowest.

Pins
----

Pins are placed from the committed order files, ``flow/pin_order.cfg`` for
revision A and ``flow/pin_order_revb.cfg`` for revision B. A copy is written
beside each revision's views. Pins run south to north on the west and east
edges and west to east on the south and north edges. Every signal pin is
0.28 um wide and 0.8 um deep at the die edge. On revision A (route-2):

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order
     - Layer
     - Pitch (um)
     - Span (um)
   * - west
     - ``pix_tdata[0]`` to ``[7]``, ``pix_tuser``, ``pix_tlast``,
       ``pix_tvalid``, ``pix_tready``
     - Metal3
     - 2.52
     - y 835.38 to 863.10
   * - south
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``rst_core_n``,
       ``clk_core``, ``test_mode``, ``scan_out[0]`` to ``[7]``
     - Metal2
     - 2.88
     - x 1,007.04 to 1,061.76
   * - east
     - ``rst_fabric_n``, ``clk_fabric``, ``cfg_tready``, ``cfg_tvalid``,
       ``cfg_tlast``, ``cfg_tdata[0]`` to ``[31]``, ``trk_tready``,
       ``trk_tvalid``, ``trk_tlast``, ``trk_tdata[0]`` to ``[63]``
     - Metal3
     - 0.84
     - y 806.40 to 892.92

The pixel pins face the middle line-buffer street, the south group the middle
of the front-end column, and the east group the 108 um gap between the two
turned macros TS and QC.

Revision B keeps the west and south groups. Its east group ends after
``cfg_tdata[31]`` and keeps the lowest 37 of A's 104 slots, so those pins do
not move. The 67 track-record pins stand on the east half of the north edge,
centred on the back-end column between the matcher column and the turned QC
macro, within about 200 um of the record output flops. They run west to east
in the order ``trk_tready``, ``trk_tvalid``, ``trk_tlast``, then
``trk_tdata[63]`` down to ``trk_tdata[0]``. Their positions are those of
revision B's ``ftrk.lef``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Shift
     - Insertion delay (closing-14)
     - Skew (closing-14)
   * - ``clk_core``
     - south
     - 7.5 ns
     - 40 ns
     - 2.916 ns
     - 0.580 ns
   * - ``clk_fabric``
     - east
     - 10 ns
     - 40 ns
     - 2.478 ns (B: 2.472 ns)
     - 0.469 ns (B: 0.465 ns)

The two clocks are asynchronous to each other. Insertion delay and skew were
measured by the project's clock tree report on closing-14's databases of
revisions A and B in functional mode, with the slow extraction (capacitance
1.12 times nominal) and the slow corner's cells, over the registers and
macros; where B differs, its figure is given in brackets. In shift mode the
spare flip-flops' clock gates are open. Their ``clk_fabric`` arrivals,
2.018 to 2.293 ns on A (B: 2.008 to 2.290 ns), lie inside the registers'
spread, so the shift-mode figures equal the functional ones. The core clock's tree is the scripted trunk
of the specification's section "Clock tree". The timing models carry the latency
inside their arcs, and give each clock's spread as the clock tree paths of
the release's models, shortest and longest. Balance each clock pin of the
block as a sink that already has the latency of those paths, so that your
registers that exchange data with the block see the clock at the same time
as the block's registers do.

Port budgets
~~~~~~~~~~~~

A budget is the time left outside the block, counted from the mean clock
arrival at the block's registers. Revision B leaves more time outside the
block on the pixel data inputs and the track-record data outputs, and so less
inside, and keeps every other budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``pix_tdata``, ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``
     - 3.0 ns
     - 3.75 ns
   * - ``pix_tready``
     - 3.0 ns
     - 3.0 ns
   * - ``cfg_tdata``, ``cfg_tlast``, ``cfg_tvalid``, ``cfg_tready``
     - 4.5 ns
     - 4.5 ns
   * - ``trk_tdata``, ``trk_tlast``, ``trk_tvalid``
     - 4.0 ns
     - 5.5 ns
   * - ``trk_tready``
     - 4.0 ns
     - 4.0 ns
   * - scan and test ports, and every port in shift mode
     - 20% of the period
     - 20% of the period

In the block's own constraints each input is driven by an ``sg13g2_buf_4``
and each output is loaded with 20 fF. The minimum delay outside the block is 0 ns for
every port. Both resets are bounded to 7.5 ns with no hold check.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Either reset may be asserted at any time and
alone. Both clocks must run while a reset is asserted, because the record
crossing is stopped and cleared by a handshake on both clocks, and the core
clears the track table in 256 cycles after its reset. The effect of each reset
at the ports is given in the section "Resets" of the interface document.

Supply
------

The block's supply pins are vertical TopMetal1 straps, 3.0 um wide. Each net
repeats every 50.4 um across the whole height (50 straps a net), VSS centred
at x = 22.68 um and VDD at x = 47.88 um from the block's lower-left corner.

The chip grid is assumed to cross the block with horizontal TopMetal2 straps,
one per net every 100.8 um, VDD centred at y = 25.2 um and VSS at y = 75.6 um,
and to drop onto every TopMetal1 strap of its own net where the two cross.
That gives 850 feed points on each rail. ``make ir-sources`` lists them in
``signoff/ftrk_ir_sources.toml`` (written by ``scripts/gen_ir_sources.tcl``
from the placed database), and the sign-off's static IR analysis feeds the
block there.

The specification's limit is 3% static drop per rail. On closing-2 the block
itself drops at most 0.12% (1.47 mV) from those points, at 93.05 mW in the
testbench's workload run at the typical corner. The rest of the 3%, about
2.88%, is yours for the chip grid and the pads down to the feed points. If
your grid stands otherwise, change the pitch and offsets at the top of
``scripts/gen_ir_sources.tcl``, run ``make ir-sources`` and run the block's IR
check again.

Idle power
----------

The specification's limit on idle power is 15%. With both clocks running and
no frames or packets, the standard cells may draw at most that share of their
power under sustained load. ``make idle-power`` measures it on each
revision's netlist with its typical parasitics, from the testbench's idle and workload runs, and writes
``idle_power.txt`` beside the views. The SRAM macros are reported but not
judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle (mW)
     - Workload (mW)
     - Ratio
   * - route-2 (own check)
     - 10.669
     - 78.485
     - 13.6%
   * - views-r2, revision A
     - 10.669
     - 78.485
     - 13.6%
   * - closing-2, revision A
     - 5.348
     - 71.985
     - 7.4%
   * - closing-2b, revision B
     - 5.352
     - 71.990
     - 7.4%
   * - closing-13, revision A (release 1.6)
     - 7.682
     - 80.078
     - 9.6%
   * - closing-13, revision B (release 1.6)
     - 7.682
     - 80.080
     - 9.6%
   * - closing-14, revision A (release 1.7)
     - 7.668
     - 80.111
     - 9.6%
   * - closing-14, revision B (release 1.7)
     - 7.667
     - 80.112
     - 9.6%

The views-r2 run reads the same layout as route-2's own check, with the filler
cells left out of the netlist, and gives the same figures. The scripted clock
trunk of closing-2 replaced the tree builder's padding buffers, which halved
the idle share.

Scan
----

Full scan uses eight chains stitched by location after placement. Chains 0 to
6 run on clk_core and chain 7 on clk_fabric, so no chain crosses a clock and
none needs a lockup latch. On route-2 the chains hold 1,286 flip-flops each
(chains 0 to 5), 1,280 (chain 6) and 257 (chain 7). In shift mode
``scan_en`` and ``test_mode`` are high, every clock gate is opened by its test
enable, and the reset synchronizers are bypassed. Both clocks then run at
40 ns. Hold ``scan_en`` and ``test_mode`` low in functional operation. No
chain ends on a synchronizer's first stage.

From revision A to B
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Track-record pins
     - east edge, in the TS and QC gap above the configuration pins
     - east half of the north edge
   * - Pin order file
     - ``flow/pin_order.cfg``
     - ``flow/pin_order_revb.cfg``
   * - Pixel data input budget
     - 3.0 ns
     - 3.75 ns
   * - Track-record data output budget
     - 4.0 ns
     - 5.5 ns
   * - Constraints
     - ``constraints/ftrk.sdc``
     - the same file with ``FTRK_REVISION`` set to ``B``

RTL, outline, supply grid, scan chains, clocks and every other budget are
the same. The timing models do not depend on the budgets, since A's and B's
constraints gave the same slow model on the route-2 database. They do depend
on the layout, and the ECO reroutes the track-record nets, so use each
revision's own views.

Steppings A1 and B1
-------------------

Steppings A1 and B1 are revisions A and B with one change, DETECT_MODE
(configuration address 0x07, bit 0 ALL_TILES, see the interface
description, section Detect mode), made in metal only from the spare cells
that both bases carry. A host that never writes 0x07 sees the same
behaviour on all four. A stepping keeps its base revision's pins, pin order
file, constraints, outline, supply grid, clock tree and scan chains, and
every layer from Via3 up, so it drops into the same place in the chip with
new masks for Metal1 to Metal3 and Via1 and Via2 only. Its timing models do
change, a little, so use each stepping's own views (``make views`` writes
them under ``build/views/a1`` and ``build/views/b1``). The steppings are not
built yet, since the ECO's router does not finish (the README lists the open
items), so no stepping views exist.

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - B1
   * - Base
     - revision A's final database
     - revision B's final database
   * - Pins, pin order, constraints
     - as revision A
     - as revision B
   * - Sign-off configuration
     - ``signoff/ftrk_a1.toml``
     - ``signoff/ftrk_b1.toml``
   * - Function
     - the patched RTL (``eco/a1/``, ``make a1-src``)
     - the same

Spare cells
~~~~~~~~~~~

Each base carries 64 spare islands, named ``spare_<col>_<row>_*``. An island
holds 2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``, ``a21oi_1``, ``o21ai_1``,
``mux2_1``, ``xor2_1``, ``buf_4`` and two scan flip-flops of the clock
around it (four, two of each clock, in the 18 islands near the configuration
and record units). A later metal-only change should take its spares from the
islands nearest to the logic it changes. The spares that A1 and B1 leave
free are listed by island in the ECO report of each stepping.

SRAM models and estimates
-------------------------

The kit ships Liberty for both SRAMs (256 x 64 and 64 x 64) at all three
corners: 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -55 C. It has no
-40 C view, so the fast timing model pairs the -40 C standard cells with the
-55 C SRAMs. The figures below rest on an abstract or a typical-only model
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure or view
     - Rests on
   * - Parasitics and timing models
     - the SRAM abstract (pins and obstructions), so wires over a macro see
       only the obstruction and nothing inside the macro is extracted
   * - Slow and fast parasitics
     - a uniform scale of the reference rules, not a corner extraction
   * - Idle power and workload power
     - the typical corner only, with SRAM activity from the kit's behavioural
       model
   * - Static IR drop
     - the typical corner only, with SRAM currents from their typical
       Liberty power
   * - LVS
     - the SRAMs as black boxes
   * - Antenna ratios of nets across an SRAM's edge
     - the kit's antenna deck run on the GDS with a driver or diode counted
       only from the metal that joins it (``make antenna-a``, ``antenna-b``,
       ``antenna-a1``, ``antenna-b1``), since sign-off's antenna check reads
       no metal inside an SRAM. Every live SRAM input and every input that
       an SRAM drives has a diode beside it (specification, "SRAM pins")
