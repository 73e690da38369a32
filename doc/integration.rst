Integration notes
=================

This page is for the chip team that places ``ftrk`` twice, once for each
stereo camera. The behaviour at the ports is in the interface document, and
the implementation in the specification.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ftrk.gds``
   * - Abstract
     - ``ftrk.lef``
   * - Timing models, one a corner
     - ``ftrk_slow_1p08V_125C.lib``, ``ftrk_typ_1p20V_25C.lib``,
       ``ftrk_fast_1p32V_m40C.lib``
   * - Netlist
     - ``ftrk.v``
   * - Parasitics
     - ``ftrk_slow.spef``, ``ftrk_fast.spef``
   * - Constraints
     - ``ftrk.sdc`` (the block's own, both modes)

Each timing model is written in an OpenROAD session with only its own corner
loaded, because a session with several corners gives the fast model the slow
clock-to-output and hides hold misses at the chip level. The models are
written from constraints without a driving cell on the clock ports.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the order in
``flow/pin_order.cfg``, which is the pin order the chip team receives.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position
   * - pixel input (``pix_*``)
     - west
     - the mouth of the middle line-buffer street
   * - configuration input (``cfg_*``)
     - east
     - the gap between the turned TS and QC macros, below the track port
   * - track-record output (``trk_*``)
     - east
     - the same gap, above the configuration port (revision A); east half of
       the north edge in revision B
   * - ``clk_core``, ``rst_core_n``, scan and test
     - south
     - middle of the front-end column
   * - ``clk_fabric``, ``rst_fabric_n``
     - east
     - beside the configuration port

Every signal pin is on Metal2 to Metal5. No signal uses TopMetal1 or
TopMetal2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Relation
   * - ``clk_core``
     - 7.5 ns
     - 40 ns
     - the ISP's pixel clock
   * - ``clk_fabric``
     - 10 ns
     - 40 ns
     - asynchronous to clk_core

Both clocks must run while their reset is asserted, because the record
crossing is stopped and cleared by a handshake on both clocks, and the core
clears the track table in 256 cycles after its reset. Each reset may be
asserted at any time and alone. Hold ``scan_en`` and ``test_mode`` low in
functional operation.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver the block's clock port at the latency that
the timing model gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (revision A)
     - Revision B
   * - ``pix_*`` inputs
     - 3.0 ns
     - 3.75 ns
   * - ``cfg_*`` inputs
     - 4.5 ns
     - 4.5 ns
   * - ``trk_*`` outputs
     - 4.0 ns
     - 5.5 ns
   * - scan and test
     - 20% of the period
     - 20% of the period

Power
-----

The block's supply pins are vertical TopMetal1 straps, 3.0 um wide, each net
repeating every 50.4 um across the whole die. TopMetal2 belongs to the chip.
The chip grid is expected to cross the block with horizontal TopMetal2
straps, one per net every 100.8 um, VSS offset by half a pitch from VDD, and
to drop onto every TopMetal1 strap of its own net where they cross.

The static IR-drop limit is 3% per rail. The block's share is judged at the
sign-off with feed points at exactly those crossings
(``signoff/ftrk_ir_sources.toml``, written by ``scripts/gen_ir_sources.tcl``).
The chip's own grid drop to those points adds to the block's, so the chip
team keeps its share of the 3% with the chip grid and pads.

Scan
----

Eight chains, stitched by location after placement: chains 0 to 6 on
clk_core (about 1,286 flops each) and chain 7 on clk_fabric (257 flops). In
shift mode ``scan_en`` and ``test_mode`` are high, every clock gate is opened
by its test enable, and the reset synchronizers are bypassed. No chain ends
on a synchronizer's first stage.
