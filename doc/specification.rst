Cornflower-FTRK specification
=============================

Cornflower-FTRK is an incremental binary-feature tracker for one camera of a
robot vision processor, which carries two instances. It finds FAST-9 corners in
the tiles that changed since the last frame, describes each corner with a
256-bit BRIEF descriptor and matches it against a table of 256 tracks by
Hamming distance within a window predicted from each track's last position and
velocity. It is one flat block named ``ftrk`` in IHP SG13G2, built with
OpenROAD-flow-scripts and the Tcl hooks in ``flow/``. What you see at the
ports, down to every record bit, is given in the interface document
(``doc/interface.rst``). This document gives the implementation: units,
memories, clocking, floorplan and the budgets behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Source
   * - ``clk_core``
     - 7.5 ns (133 MHz)
     - 40 ns
     - the ISP's pixel clock, south edge
   * - ``clk_fabric``
     - 10 ns (100 MHz)
     - 40 ns
     - the fabric, east edge

The two clocks are asynchronous. The block has two modes: ``func`` with
``scan_en`` and ``test_mode`` low, and ``shift`` with both high. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the
slow and fast corners for hold. Setup uncertainty is 3% of the period (0.225
ns on clk_core, 0.3 ns on clk_fabric) and hold uncertainty 50 ps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - pixel input
     - ``ftrk_pixel_in``
     - skid buffer, header parsing, frame acceptance and tags, settings
       snapshot
     -
   * - window
     - ``ftrk_window``
     - line staging and write-back, 11 x 15 window register
     - LB0 to LB4, 256 x 64, two lines each
   * - detector
     - ``ftrk_detector``
     - FAST-9 test and score one row below the window centre, 3 x 3
       non-maximum suppression, tile mask gating
     - SB, 256 x 64: two score lines and two masks by tag
   * - descriptor
     - ``ftrk_descriptor``
     - 256 pair tests, captured on an accepted corner
     -
   * - queue
     - ``ftrk_queue``
     - 64-entry circular FIFO of candidates and frame ends
     - Q0 to Q3 (descriptor quarters) and QC (coordinates, score, tag,
       frame-end counts), 64 x 64
   * - matcher
     - ``ftrk_matcher``, ``ftrk_lane_slice``, ``ftrk_lane_head``
     - batch control, table sweep, broadcast, LANES lanes
     - TD0 to TD3 (descriptor quarters), TS (state), 256 x 64
   * - commit
     - ``ftrk_commit``
     - ownership, table writes, inserts, frame-end sweep
     -
   * - configuration
     - ``ftrk_config``
     - packet parser, staging, handshake into the core, per-frame snapshots
     -
   * - record output
     - ``ftrk_record_out``
     - 16-deep asynchronous FIFO, output register and skid buffer
     -

Pipeline
--------

The pixel input accepts one beat a cycle and never stalls once the table
clear after a core reset has finished. A header beat with ``pix_tuser``
decides acceptance at once. An accepted frame takes a 2-bit tag, and the
pending configuration is copied twice: into the front end's working settings
and, by tag bit 0, into one of two back-end slots. A frame is therefore
detected and matched with one set of values, whatever the queue depth and
record backpressure.

The window unit keeps ten lines in five line-buffer macros, two lines each.
Each macro word holds eight pixels, so a macro serves two reads and one
write in every eight cycles. The window register is four columns longer than
11, so that the descriptor taps are still centred on ``(x, y)`` when the
FAST and NMS pipeline, which runs one row below the centre, has decided about
``(x, y)``. Scores of rows ``y - 1`` and ``y`` come from SB, and row ``y + 1``
from the FAST pipeline.

The descriptor compares the 256 pairs of the generated table on the window
register and captures the result only on an accepted corner. The candidate
(position, score, tag and descriptor) is written into the queue, and the
frame's end follows its last candidate with the frame's counts.

The matcher takes batches of LANES candidates in queue order. Each lane is
split into four quarter slices, one beside each descriptor quarter's table and
queue macro, so that quarter ``q``'s candidate bits, XOR and 64-bit popcount
sit in the street of TDq and Qq. Each slice sends a 7-bit partial count to its
lane head, which adds the four partial counts, applies the prediction window
and keeps the best and second-best distance. The sweep pipeline is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - table read (TD0 to TD3 and TS at one address)
   * - 2
     - capture at the macro pins
   * - 3
     - broadcast register per quarter
   * - 4, 5
     - XOR and partial popcount
   * - 6
     - partial counts to the lane heads
   * - 7
     - sum, window test, best and second-best update

Commit gathers the lane results in one cycle and decides ownership in exactly
one cycle across all lanes. It then writes at most one entry a lane. A batch
therefore holds the table for ``256 + 10 + 2 + LANES`` cycles at most, 276 at
8 lanes and 278 at 10, inside the 280-cycle limit.

Throughput
~~~~~~~~~~

Queue writes take priority over loads, and NMS accepts at most one corner
every second pixel, so a load of LANES candidates takes at most ``2 * LANES +
2`` cycles (18 at 8 lanes). A batch and its load take 294 cycles at 8 lanes
and 302 at 10. A 32-line band of 640 pixels lasts 20,480 cycles, which gives
69 batches at 8 lanes (67 at 10) against the 64 needed for 64 corners per
lane. The queue absorbs bursts, and two entries are kept for frame ends.

Memories and word layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Contents
   * - LB0 to LB4
     - 256 x 64
     - Lines ``2k`` and ``2k + 1`` of the ten stored lines, eight pixels a
       word, 80 words a line
   * - SB
     - 256 x 64
     - Two lines of 12-bit scores, and two 300-bit masks (five words each)
       selected by tag bit 0
   * - Q0 to Q3
     - 64 x 64
     - Descriptor quarter ``q`` of each queue entry
   * - QC
     - 64 x 64
     - Kind, tag, x, y and score of a candidate, or the counts of a frame end
   * - TD0 to TD3
     - 256 x 64
     - Descriptor quarter ``q`` of each track
   * - TS
     - 256 x 64
     - Track state: x, y, vx, vy, age, misses, seen, valid

Every macro is enabled only on an access. The macros' BIST ports are tied off
and ``A_DLY`` is tied high.

Resets and crossings
--------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``test_mode`` bypasses both synchronizers, so
that scan controls every reset pin.

Configuration crosses from the fabric to the core as a held bundle qualified
by a synchronized toggle. Records cross from the core to the fabric through a
16-deep asynchronous FIFO with Gray pointers. A reset of either domain stops
the record crossing. The reading side first stops loading the output register,
through a synchronizer, and each side then clears its own pointers
synchronously to its own clock. The output register is cleared only by the
fabric reset, so a record on the port stays until it is accepted.

Crossings are bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of at most 7.5 ns with ``set_false_path -hold``. No
timing exception is used inside a clock.

Scan and clock gating
---------------------

Full scan uses eight chains: chains 0 to 6 on clk_core and chain 7 on
clk_fabric, so no chain crosses a clock and no lockup latch is needed. No chain
ends on a synchronizer's first stage.

Coarse clock gates sit near the clock root, one for each of window, detector,
descriptor, queue, each quarter's lane slices, the lane heads, commit and
record output. They are enabled only by frame activity, batch activity or
pending records. Synthesis adds fine gates for register banks, mapped to
``sg13g2_slgcp_1`` with the test enable tied low, and scan insertion connects
every test enable to ``scan_en``.

Idle standard-cell power, with both clocks running and no frames or packets,
must stay at or below 15% of full load, because the robot parks its cameras
with clocks alive on a battery budget.

Floorplan
---------

The 16 macros cover 1.28 mm2. Each is 784.48 um wide with every pin on one
long edge in Metal2, and blocks Metal1 to Metal4, so only horizontal Metal5
crosses a macro. The macros therefore stand in columns of face-to-face pairs,
each pair facing a horizontal street that holds the pair's logic, and no
signal needs to cross a macro column vertically.

The plan's estimate of 0.79 mm2 of cells (8,200 scan flops at 64 um2 and
25,000 gates) with the macros at 53% utilization gives a core of about 3.9
mm2, or 2,420 x 1,610 um at 3:2. The first synthesis sets the real outline.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Width (um)
     - Contents
   * - line buffers
     - 785
     - LB0 to LB4 and SB in three face-to-face pairs, with streets of about
       295 um holding line staging; pixel pins at the middle street's mouth
   * - front end
     - about 430
     - window register, detector, descriptor, queue write pipeline, clock
       root; no macros
   * - matcher
     - 785
     - four pairs, TDq facing Qq across a quarter street of about 219 um that
       holds the capture and broadcast registers and the eight quarter slices
   * - back end
     - at least 380
     - TS and QC turned 90 degrees, facing each other across a vertical
       street in the south half; lane heads, batch control and commit in the
       middle; configuration and record output in the north-east corner

The matcher column height is four pairs of a 118.78 um and a 64.36 um macro
with a 219 um street, 1,608 um, which fits the 1,610 um core.

Revision B moves the track-record pins to the east half of the north edge,
above the back-end column and within about 200 um of the same flops.

The grid is Metal1 rails, horizontal Metal5 straps that cross the macros'
Metal4 supply pins, and vertical TopMetal1 straps that are the block's supply
pins. TopMetal2 belongs to the chip. On the two turned macros, whose Metal4
supply pins run horizontally, each TopMetal1 strap joins every pin of its own
net that it crosses through a via stack, with no Metal5 strap (a strap on
each pin, as in route-1, covered the whole macro in Metal5).

Sizing
------

LANES is set from the first synthesis so that the synthesized cell count,
buffers and ties aside, comes nearest 33,000. Each lane costs about 3,300
cells, and the full design mapped to 49,400 cells at 8 lanes and 42,800 at 6
(plain Yosys and ABC mapping, no clock gating). LANES is therefore 6, the
lowest the plan allows. At 6 lanes a batch holds the table for 274 cycles and
a load takes at most 14, so 71 batches fit in a 32-line band against the 64
needed, and the two lanes fewer than planned cost no throughput margin that
the requirement needs.

The flow's synthesis (``flow/synth.tcl``, run synth-lanes in ``runs/``) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, buffers and ties aside
     - 38,249
   * - Buffers
     - 8,775
   * - Flip-flops
     - 9,253
   * - Clock gates
     - 138
   * - Standard-cell area
     - 0.808 mm2, 0.739 mm2 without buffers
   * - Macro area
     - 1.277 mm2

By unit, from separate mappings of each unit alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - pixel input
     - 526
   * - window
     - 2,084
   * - detector and FAST
     - 5,310
   * - descriptor
     - 4,466
   * - queue
     - 429
   * - matcher, 24 quarter slices
     - 11,100
   * - lane heads, 6
     - 2,700
   * - commit and back-end control
     - 4,400
   * - record output
     - 4,362
   * - configuration
     - 517

The unit figures come from a flow-like mapping of each unit alone and do not
add up exactly to the flat count, because flat synthesis shares and removes
logic across units.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The outline was set once, at RTL freeze, from the frozen netlist: 0.961 mm2
of cells after scan replacement plus 1.277 mm2 of macros at 53% is 4.225 mm2
of core. At 3:2 that is 1,678.3 um high, which is 444 rows of 3.78 um, and
2,517.6 um wide, which is 5,245 sites of 0.48 um. A 10 um margin, rounded up
to whole sites and rows (10.08 and 11.34 um), gives a die of 2,537.76 x
1,701.00 um, or 4.3167 mm2, 4% wider and taller than the plan's estimate.
The floorplan script takes the outline as these site and row counts
(``CORE_SITES`` and ``CORE_ROWS``), so a later netlist no longer moves it,
and sign-off holds the die area within 1% of 4.3167 mm2.

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
     - Streets (um)
   * - line buffers
     - 784.5
     - 319.7
   * - front end
     - 479.9
     -
   * - matcher
     - 784.5
     - 234.3
   * - back end
     - 468.7
     - 350.0 beside TS, 404.4 beside QC

TS and QC stand against the east edge, both turned to face west into the
back-end column: TS in the south half and QC in the north half, with a 108
um gap between them that holds the fabric pins. The plan had them facing
each other across a vertical street in the south half, with a 40 um channel
west of TS. That layout (route-1) left the nets from the two southern quarter
streets to cross TS, and global routing finds no Metal5 capacity over a
macro: with the grid's straps taken off TS it still overflowed by 682 over TS
alone (run grt-place-3 in ``runs/``). Against the east edge nothing has to
cross either macro, and the back-end logic is one region from the matcher
column to the macros' pin edges.
