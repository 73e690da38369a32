Cornflower-FTRK interface
=========================

Cornflower-FTRK takes a luma stream at one pixel per cycle, finds FAST-9
corners in the tiles that the frame's header marks as changed, describes each
corner with a 256-bit BRIEF descriptor and matches it against a table of 256
tracks by Hamming distance. It reports every match, new track and eviction as
a 64-bit record, and closes every frame with a FRAME record. This page gives
what you see at the ports, with every rule that you need to predict the record
stream bit for bit. The reference model in ``model/ftrk_model.py`` follows it.

Ports
-----

Every input is captured by a flop at the pin and every output comes from a
flop. The two AXI4-Stream inputs use skid buffers, so ``pix_tready`` and
``cfg_tready`` are register outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - Core clock, 133 MHz, the ISP's pixel clock
   * - ``rst_core_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``pix_tdata``
     - 8
     - in
     - clk_core
     - Luma, or eight mask bits in a header beat
   * - ``pix_tuser``
     - 1
     - in
     - clk_core
     - First beat of a frame header
   * - ``pix_tlast``
     - 1
     - in
     - clk_core
     - Last beat of a line or header (not used by the block)
   * - ``pix_tvalid``, ``pix_tready``
     - 1, 1
     - in, out
     - clk_core
     - Handshake
   * - ``clk_fabric``
     - 1
     - in
     -
     - Fabric clock, 100 MHz, asynchronous to clk_core
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - Fabric reset, active low
   * - ``cfg_tdata``
     - 32
     - in
     - clk_fabric
     - Configuration word
   * - ``cfg_tlast``
     - 1
     - in
     - clk_fabric
     - Last word of a packet
   * - ``cfg_tvalid``, ``cfg_tready``
     - 1, 1
     - in, out
     - clk_fabric
     - Handshake
   * - ``trk_tdata``
     - 64
     - out
     - clk_fabric
     - Track record
   * - ``trk_tlast``
     - 1
     - out
     - clk_fabric
     - Asserted with every FRAME record
   * - ``trk_tvalid``, ``trk_tready``
     - 1, 1
     - out, in
     - clk_fabric
     - Handshake
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable, also opens every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - Bypasses the reset synchronizers for scan
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - both
     - Chains 0 to 6 on clk_core, chain 7 on clk_fabric

``scan_en`` and ``test_mode`` must be low in functional operation. The scan
outputs are low in the RTL and are connected by scan insertion.

Pixel stream
------------

Frame format
~~~~~~~~~~~~

A frame is a 38-beat header followed by HEIGHT lines of WIDTH pixels, in
raster order, one beat a pixel. The header carries the 300-bit changed-tile
mask. Header beat ``k`` carries mask bits ``8k`` to ``8k+7`` with bit ``8k+j``
on ``pix_tdata[j]``. Bits 300 to 303 are ignored. Mask bit ``ty*20+tx`` is set
when tile ``(tx, ty)`` has changed, where a tile is 32 x 32 pixels, ``tx =
x >> 5`` and ``ty = y >> 5``. ``pix_tuser`` marks the first header beat.
``pix_tlast`` is ignored, because the frame size comes from configuration.

The pixel input never stalls after reset: ``pix_tready`` is high in every cycle
except while the core is in reset and during the 256-cycle table clear that
follows a core reset (see Resets).

Frame boundaries
~~~~~~~~~~~~~~~~

A beat with ``pix_tuser`` high always starts a new header, whatever came
before it. The rules below decide what happens to the stream around it.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - ``pix_tuser`` while no frame is open
     - A new header starts.
   * - ``pix_tuser`` while a frame is open (header or lines not complete)
     - The open frame is closed as it stands and its frame end is written
       first. A frame whose header was not complete has no changed tiles, so
       it reports no corners and charges no misses. Corners of a frame cut in
       its lines are reported for rows ``y <= L - 6``, where L is the number
       of complete lines received. Whether corners of later rows are reported
       is not specified, and test cases keep such corners out.
   * - Beats after the last pixel of a frame, or after reset, without
       ``pix_tuser``
     - Discarded.
   * - Header while two frames are unfinished
     - The frame is refused (see Frame acceptance).

Frame acceptance and tags
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is unfinished from its accepted header until its FRAME record has been
written into the record FIFO. When a header's first beat arrives while two
frames are unfinished, the frame is refused. A refused frame stores no mask,
reports no corners, writes no frame end and charges no misses. Its beats are
consumed and discarded. The refusal is counted in the ``refused`` field of the
FRAME record of the next accepted frame.

Each accepted frame gets a 2-bit frame tag, which counts accepted frames from
0 after a core reset and wraps. The tag appears in every record that the frame
produces.

Corner detection
----------------

Settings for a frame (WIDTH, HEIGHT, FAST_THRESHOLD) are the pending
configuration at the frame's accepted header (see Configuration). Pixel
``I(x, y)`` has ``0 <= x < WIDTH`` and ``0 <= y < HEIGHT``.

FAST-9 score
~~~~~~~~~~~~

The circle is the 16 pixels at these offsets ``(dx, dy)``, in this order:

.. code-block:: text

   0:( 0,-3)  1:( 1,-3)  2:( 2,-2)  3:( 3,-1)  4:( 3, 0)  5:( 3, 1)  6:( 2, 2)  7:( 1, 3)
   8:( 0, 3)  9:(-1, 3) 10:(-2, 2) 11:(-3, 1) 12:(-3, 0) 13:(-3,-1) 14:(-2,-2) 15:(-1,-3)

With centre value ``p`` and threshold ``t``, circle pixel ``c`` is bright when
``c > p + t`` and dark when ``c < p - t``, computed without wrap. The pixel is
a FAST-9 corner when nine or more circularly adjacent circle pixels are all
bright, or all dark. Its score is then the larger of the bright sum (the sum of
``c - p - t`` over every bright circle pixel) and the dark sum (the sum of
``p - t - c`` over every dark circle pixel), taken over all 16 pixels and not
only the arc. A pixel that is not a corner scores 0. The score is 12 bits.

Score map and non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The score map ``S(x, y)`` is the FAST-9 score where all of these hold, and 0
elsewhere:

- ``5 <= x <= WIDTH - 6`` and ``5 <= y <= HEIGHT - 6``, so the whole 11 x 11
  patch lies in the frame;
- the tile of ``(x, y)`` is marked changed in the frame's mask;
- the frame's header was complete.

``(x, y)`` is accepted as a corner when ``S(x, y) > 0``, ``S(x, y)`` is
greater than ``S`` at ``(x-1, y-1)``, ``(x, y-1)``, ``(x+1, y-1)`` and
``(x-1, y)``, and not less than ``S`` at ``(x+1, y)``, ``(x-1, y+1)``, ``(x,
y+1)`` and ``(x+1, y+1)``. Two horizontally adjacent pixels are therefore
never both accepted. Corners leave the detector in raster order.

Descriptor
~~~~~~~~~~

Descriptor bit ``i`` (0 to 255) is 1 when ``I(x + ax_i, y + ay_i) < I(x +
bx_i, y + by_i)``, where the offsets come from the pair table. Bits 0 to 63
form quarter 0, and so on. The pair table is generated by
``scripts/gen_pairs.py`` and committed as ``rtl/ftrk_pairs_pkg.sv`` and
``model/pairs.txt``. The generator draws each offset from the 31-bit linear
congruential sequence ``s = (1103515245 * s + 12345) mod 2**31`` started at
``s = 20261220``, taking ``((s >> 16) mod 11) - 5`` after each step, in the
order ``ax, ay, bx, by``. A pair whose two points coincide is drawn again.

Candidate queue
---------------

Accepted corners become candidates (x, y, score, descriptor, frame tag) in a
64-entry queue. A frame's end also takes one queue entry, written after its
last candidate. A candidate is written only when at least three entries are
free, because the last two entries are kept for frame ends. Otherwise the
corner is dropped and counted in ``drops``. A frame end is never dropped.

Matching
--------

Batches
~~~~~~~

The matcher takes candidates from the queue in order, in batches of exactly
LANES candidates (6 in this build). A batch is shorter only when the entry
after its last candidate is its frame's end. A batch never mixes frames.
Candidate ``i`` of a batch goes to lane ``i``. A batch starts only when the
record FIFO has LANES free entries and the record crossing is running, so
record backpressure stalls between batches and never inside one.

Each batch reads all 256 table entries, compares, decides and writes, and
holds the table for at most 280 cycles from its first read to its last write.
The next batch starts after the last write, so no candidate is compared with a
descriptor that an earlier batch has replaced.

Settings for a frame's batches and frame end (MATCH_DISTANCE, MATCH_MARGIN,
WINDOW_RADIUS, MISS_LIMIT) are the pending configuration at the frame's
accepted header, the same snapshot as the frame's detection settings.

Eligible tracks and distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Track ``t`` is eligible for candidate ``(cx, cy)`` when it is valid, its seen
bit is clear, and ``|cx - (x_t + vx_t)| <= R`` and ``|cy - (y_t + vy_t)| <=
R``, with R = WINDOW_RADIUS and signed arithmetic without wrap. The distance is
the number of differing bits between the candidate's descriptor and the
track's. Each lane visits the tracks in index order 0 to 255 and keeps, over
eligible tracks only:

- ``best`` and ``best_track``: replaced when a distance is strictly less than
  ``best``, with the old ``best`` moving to ``second``;
- ``second``: otherwise replaced when a distance is strictly less than
  ``second``.

Both start at 511. The lane chooses ``best_track`` when it found at least
one eligible track, ``best <= MATCH_DISTANCE`` and ``second - best >=
MATCH_MARGIN``. Otherwise it asks for an insert.

Commit
~~~~~~

When several lanes choose one track, the lane with the lowest ``best`` owns
it, and the lowest lane index breaks ties. Every other lane that chose it asks
for an insert.

Inserts take free table entries (valid bit clear before the batch) in
ascending index order, given to inserting lanes in ascending lane order. When
the free entries run out, each remaining inserting lane is refused and counted
in ``table_full``. A refused candidate gives no record.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Table entry after the batch
     - Record
   * - Match
     - x, y = candidate; vx = cx - x_old and vy = cy - y_old, each saturated
       to -128..127; age + 1, saturating at 255; misses 0; seen 1;
       descriptor replaced by the candidate's
     - MATCH
   * - Insert
     - x, y = candidate; vx = vy = 0; age 0; misses 0; seen 1; valid 1;
       descriptor = candidate's
     - NEW
   * - Refused
     - none
     - none

A batch's records are written in lane order. MATCH and NEW records carry the
entry as written, so a MATCH record gives the new position, the new velocity
and the age after the increment.

Frame end
~~~~~~~~~

When a frame end reaches the matcher, commit sweeps tracks 0 to 255 in order
before any candidate of the next frame is loaded. For each valid track:

- a track with its seen bit set has the bit cleared;
- otherwise, when the track's tile ``(x >> 5, y >> 5)`` is marked changed in
  that frame's mask, misses is increased (saturating at 15), and when misses
  then exceeds MISS_LIMIT the track is evicted (valid cleared) with an EVICT
  record.

A frame whose header was not complete charges no misses. A track in an
unchanged tile is not charged, so a still scene keeps its tracks. So is a
track left outside the frame when WIDTH or HEIGHT is reduced. Mark its tile in
the mask, or reset the core, to have it charged. The frame's FRAME record
follows its evictions.

Track records
-------------

Records are 64 bits. ``trk_tlast`` is asserted with FRAME records only. The
FRAME record sent after a reset has tag 0.
Bits 63:62 hold the type and bits 61:60 the frame tag in every record. Bits not
listed are 0. Velocities are two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - MATCH (type 0)
     - NEW (type 1)
     - EVICT (type 2)
   * - 59:52
     - track
     - track
     - track
   * - 51:42
     - x
     - x
     - x
   * - 41:33
     - y
     - y
     - y
   * - 32:24
     - distance
     - 32:21 score
     - 32:29 misses
   * - 23:16
     - vx
     -
     -
   * - 15:8
     - vy
     -
     -
   * - 7:0
     - age
     -
     - age

.. list-table::
   :header-rows: 1

   * - FRAME (type 3) bits
     - Field
   * - 59:58
     - reset flags
   * - 57:44
     - corners
   * - 43:34
     - drops
   * - 33:24
     - table_full
   * - 23:14
     - batches
   * - 13:10
     - refused
   * - 9:1
     - batch_cycles_max

The FRAME fields count the frame's events and saturate at their widths:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - reset flags
     - 2
     - Bit 0: a core reset occurred. Bit 1: a fabric reset occurred. Set only
       in the record sent after a reset, which has all counts 0.
   * - corners
     - 14
     - Corners accepted by non-maximum suppression in the frame
   * - drops
     - 10
     - Corners dropped because the queue was full
   * - table_full
     - 10
     - Candidates refused because no free table entry was left
   * - batches
     - 10
     - Batches run for the frame
   * - refused
     - 4
     - Frames refused at their header since the previous accepted frame's
       header
   * - batch_cycles_max
     - 9
     - The longest that any batch of the frame held the table, in core
       cycles, from its first table read to its last write. Every batch
       holds the table for exactly ``256 + 10 + 2 + LANES`` cycles, so the
       field is 274 in a frame with a batch and 0 in a frame without one.

Configuration
-------------

A configuration packet is a sequence of 32-bit words ending with ``cfg_tlast``.
Each word writes one register: bits 31:24 hold the address and bits 23:0 the
value, right-aligned. Value bits above the register's listed bits are
ignored. Words with an unknown address are ignored. A later write
to the same address in one packet wins. A complete packet is passed to the core
as one unit and merged into the pending configuration, changing only the
registers that the packet wrote. ``cfg_tready`` is low from a packet's last
word until the core has taken it.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Range and use
   * - 0x00
     - WIDTH
     - 9:0
     - 640
     - 16 to 640, a multiple of 8. Frames use the value with bits 2:0
       cleared, clamped to 16..640.
   * - 0x01
     - HEIGHT
     - 8:0
     - 480
     - Values below 12 are taken as 12. Tile rows beyond the mask (y of
       480 and more) are never changed.
   * - 0x02
     - FAST_THRESHOLD
     - 7:0
     - 20
     - t of the segment test
   * - 0x03
     - MATCH_DISTANCE
     - 8:0
     - 64
     - Largest accepted Hamming distance
   * - 0x04
     - MATCH_MARGIN
     - 7:0
     - 8
     - Least accepted gap between second and best
   * - 0x05
     - WINDOW_RADIUS
     - 5:0
     - 16
     - R of the prediction window
   * - 0x06
     - MISS_LIMIT
     - 3:0
     - 3
     - A track is evicted when misses exceeds it
   * - 0x07
     - DETECT_MODE
     - 0
     - 0
     - Bit 0 ALL_TILES (steppings A1 and B1 only, see Detect mode).
       Revisions A and B ignore the address.

Every setting takes effect at one frame for all units: the first frame whose
header is accepted after the packet has reached the pending configuration.
The back end keeps each unfinished frame's snapshot by tag, so a frame is
detected and matched with one set of values, whatever the queue and record
backpressure do. A packet that arrives while a frame is open applies to the
next frame.

Detect mode (steppings A1 and B1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Steppings A1 and B1 add DETECT_MODE. Revisions A and B treat 0x07 as an
unknown address, so a host that never writes it sees the same behaviour on
every revision.

While ALL_TILES is set in the configuration that a frame takes, every tile
that the frame's mask covers counts as changed, whatever the header's mask
bits say. This holds for corner detection and for the miss accounting alike,
so with an all-zero mask the frame reports corners over the whole frame and
every track that no candidate matches is charged a miss.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - ALL_TILES written by a packet while a frame is open
     - The open frame keeps its own value. The bit applies from the next
       accepted header, like every other setting.
   * - Header not complete (cut by ``pix_tuser``)
     - The frame has no changed tiles, whatever ALL_TILES says.
   * - HEIGHT over 480
     - Tile rows beyond the mask (y of 480 and more) stay unchanged.
   * - Core reset
     - ALL_TILES returns to 0 with the rest of the pending configuration.
   * - Fabric reset
     - The pending value is kept. A write that the core has not yet taken is
       lost, also when the reset meets the take. The reset never turns a
       written 1 into 0 or a written 0 into 1.

ALL_TILES follows the same rule as every other setting, and a frame sees one
snapshot of the pending configuration. The core takes a packet on one edge,
copying the packet's written-register mask into its own flip-flops, and loads
the pending configuration from that copy on the next edge. The boundary lies
on the core clock edge that ends the cycle accepting the header's first beat.
A packet that reaches the pending configuration on that edge or earlier
applies to the frame, ALL_TILES included, and one that reaches it an edge
later applies from the next frame. A fabric reset that meets the take
therefore drops a register's write or applies it whole, and the header
accepted on the edge where the packet arrives sees one ALL_TILES value.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Fabric side
   * - ``rst_core_n`` alone
     - Pipeline, queue and frame accounting cleared; configuration returns to
       the reset values; all tracks invalidated by a 256-cycle table clear.
       ``pix_tready`` is low during the reset and the clear. Beats are then
       discarded until ``pix_tuser``.
     - Records in the record FIFO are lost. A record on the port with
       ``trk_tvalid`` high stays until accepted. The next record is a FRAME
       record with reset flags 01 and ``trk_tlast``, before any other. A
       record that the port loaded in the first three fabric cycles of the
       reset can still come out ahead of it. ``cfg_tready`` falls within
       four fabric cycles of the reset's assertion and stays low until the
       core runs again. A packet already
       taken by the core is lost with the reset. A packet whose last word
       was accepted but that the core had not yet taken is applied after the
       reset.
   * - ``rst_fabric_n`` alone
     - Tracks, queue and applied configuration are kept. No batch and no frame
       end starts while the record crossing is stopped, so corners may be
       dropped if the stop is long. A batch that the stop meets still writes
       the table; its records decided while the crossing is stopped are
       lost, as is the one decided in the cycle before the stop. A packet that the core takes as the
       reset is asserted sets each register whole or leaves it unchanged.
     - Output register, record FIFO and configuration parser cleared. A
       partial packet is lost. The first record after the reset is a FRAME
       record with reset flags 10. Records are lost only ahead of it: the
       records of a batch that come after it are the batch's last ones, in
       lane order, with none missing between them.
   * - Both
     - As above
     - When one reset comes before the record of the other has been
       accepted, both are reported, in one FRAME record with flags 11 or in
       two records, 10 then 01. A fabric reset within two core cycles after
       the port accepts a record with reset flag 01 can report that core
       reset again, with flags 11.

The record crossing is stopped while either domain is in reset. Before its
pointers are cleared, the reading side stops loading the output register
through a synchronizer, and each side then clears its own pointers
synchronously to its own clock. The reset FRAME record is sent once the
crossing runs again. No port accepts a transfer while the logic behind it is
in reset, and each port accepts a transfer in the first cycle in which its
ready output is high after a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Corner while fewer than three queue entries are free
     - Dropped, counted in ``drops``
   * - Insert with no free table entry
     - Refused, counted in ``table_full``, no record
   * - Several lanes choose one track
     - Lowest distance owns it, then lowest lane; the others insert
   * - Record FIFO without LANES free entries
     - The next batch waits; a frame-end sweep waits at each record
   * - Configuration packet while a frame is open
     - Applies from the next accepted header
   * - Header while two frames are unfinished
     - Frame refused, counted in the FRAME record of the next accepted frame
   * - Queue write and matcher load in one cycle
     - The write goes first; the load waits

Throughput
----------

A batch holds the table for ``256 + 10 + 2 + LANES`` cycles, 274 at 6 lanes.
The matcher loads a batch's candidates one at a time: each request waits for
the previous candidate, which arrives 4 core cycles after its request, or 5
when a queue write takes the cycle. A load of 6 candidates therefore takes
about 25 cycles (at most about 31), and under sustained load a batch starts
about every 299 cycles (at most about 305). A 32-line band of 640 pixels
lasts 20,480 cycles, which gives 68 batches (67 at worst) against the 64
required for 64 corners per lane.
