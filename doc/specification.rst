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

Sign-off reads the kit's standard-cell Liberty files, revision 0.1.4, and
the flow reads the ORFS platform's, revision 0.1.3. For the 63 cells that
the design uses or that repair may swap in, the two revisions have the same
pins, arcs, functions, limits, areas and table templates, and only 8 of
those cells have changed tables, by at most 4.2 ps of delay, 14.7 ps of
transition and 2.7 ps of hold constraint at the slow corner. The difference
that moves timing lies beyond the tables: revision 0.1.3 gives each input
pin one capacitance, while 0.1.4 gives a range whose upper bound, which
OpenSTA uses for setup, lies a median 9% and at most 65% above it (pin GATE
of ``slgcp_1``), and whose lower bound, used for hold, lies a median 10%
below it. The figures come from the report "Standard-cell Liberty of IHP
SG13G2, revision comparison", which ``scripts/liberty_diff.py`` writes.

That range prevents the flow from reading 0.1.4 for now. Closing-11, the
one run that read it from synthesis on, stopped in the global-route stage:
its hold repair at the 0.1 ns margin found 1,079 endpoints and spent over
700 of its 869 buffers on two SRAM input pins whose slack did not move, and
the incremental route ended in congestion. On the same tree-step database
with 0.1.3 (run g13) the repair found 244 endpoints, put in 244 buffers and
routed. The flow therefore keeps 0.1.3 with the margins that it has. On
closing-9's final database the base ECO's extraction (0.1.3) and sign-off
(0.1.4) read the same worst setup slack (+0.288 and +0.2882 ns), and on dev-14's
placed database the worst hold slack differed by 0.004 ns, which the ECO's
hold margin of 0.05 ns covers. The worst setup slack on the same placed
database with ideal clocks was 0.115 ns lower with 0.1.4 (+0.571 against
+0.686 ns), a gap that the routed comparison of closing-9 did not show.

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

A table write copies the chosen lane's four quarters into TD0 to TD3. The
write lane is held in four registers, one for each quarter, so that each copy
selects only the 64 bits that go to its own macro. With one register for all
four, its select net crossed the back end through a chain of placement
buffers, and run closing-2 read its worst setup path there (-0.030 ns at
TD2's ``A_DIN[23]``). Synthesis keeps the copies apart because the signal
carries a ``keep`` attribute.

The record word and the track-state write are selected from registers. The
prepare steps and the FRAME record's phase are decoded from the phase and step
one cycle ahead, and the prepared lane's write flag is registered with the
lane. An EVICT record is selected by the sweep's decision and evict flags,
which are registers already, because a decision is only valid in the
frame-end sweep. A MATCH or NEW select is thus an AND of three flip-flops. An
EVICT or FRAME select also needs room in the record FIFO, which is decoded
from two registers, the FIFO's free count and the waiting record. Records
leave in the same cycles as before.

The change answers run closing-3, whose worst setup path ran from
``u_back.u_control.step[1]`` through the combinational prepare decode to
``u_back.u_commit.record_data[49]`` (-0.283 ns at the slow corner, with 13
logic levels and 2.29 ns from the step register to the select). The next
endpoint on that decode, ``record_data[42]``, had +0.280 ns, and the table
access and track-state write registers had more. The other four failing
endpoints of that run, ``lane_index`` bits 41, 42, 44 and 46 (-0.143 ns at
worst), start at ``lane_active[0]`` and pass through the free-entry
allocation instead, which this change leaves as it was.

Both decodes are held in one register for the sequencer and in one copy for
each field group of the record word, so that no register selects all 64
bits:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - MATCH fields
   * - 0
     - 15:0
     - vy, age
   * - 1
     - 32:16
     - distance, vx
   * - 2
     - 51:33
     - x, y
   * - 3
     - 63:52
     - type, tag, track

The copies carry the ``keep`` attribute, as the write lane does, and each is
written in a block of its own, because synthesis merges the bits of one
register that share their input whatever their attributes. The synthesized
netlist then holds ``prepare_write``, ``in_end_record`` and the four
``prepare_group`` and ``end_record_group`` registers.

Commit gathers the lane results in one cycle and decides ownership in exactly
one cycle across all lanes. It then writes at most one entry a lane. A batch
therefore holds the table for ``256 + 10 + 2 + LANES`` cycles, 274 at 6 lanes
(278 at the plan's 10), inside the 280-cycle limit.

Throughput
~~~~~~~~~~

Queue writes take priority over loads. The matcher loads a batch's candidates
one at a time: each request waits for the previous candidate, which arrives 4
core cycles after its request, or 5 when a queue write takes the cycle. A load
of LANES candidates takes about ``4 * LANES + 1`` cycles, 25 at 6 lanes (at
most about 31), so under sustained load a batch starts about every 299 cycles
(at most about 305). A 32-line band of 640 pixels lasts 20,480 cycles, which
gives 68 batches (67 at worst) against the 64 needed for 64 corners per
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

SRAM pins
---------

The SRAM inputs must be held long after the clock edge. At the slow corner
``A_DIN`` and ``A_BM`` need about 1.0 ns and ``A_ADDR`` 0.85 ns, against
0.4 and 0.35 ns at the fast corner, and the write, read and enable pins need
less than half of that. The SRAM clock lead covers about 0.2 ns of it. The
rest is made up at the tree step by delay stages placed beside each SRAM
input pin. Each stage drives only its own pin, so the delay lies on no other
endpoint's setup path, and the wire from the last stage to the pin stays
short enough for the SRAM's slew limit.

A pin gets a chain of at most four stages, taken from ``buf_1`` and
``dlygate4sd1_1`` to ``dlygate4sd3_1``. The tree step measures what each
cell adds on one pin, then gives every pin the chain with the least setup
cost that brings its hold slack to 0.1 ns (the hold margin before routing) at
both corners while leaving at least 0.3 ns of setup slack at the pin. A
second round tops up the pins that the first left short. The flow's own hold
repair then finds only the other endpoints. The stages are named
``sram_hold_<macro>_<pin>_<n>``, with ``n`` counting from the driver towards
the pin (for example ``sram_hold_td2_A_DIN_23_0``).

The electrical limits at the SRAMs are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Slow corner
     - Fast corner
   * - Slew at an SRAM input pin, clock included
     - 0.595 ns
     - 0.38 ns
   * - Load on an SRAM output (``A_DOUT``)
     - 64 fF
     - 64 fF
   * - Fanout of any cell, clock buffers and gates included
     - 8
     - 8

An SRAM output whose load is over 44.8 fF (64 fF less the flow's 30%
capacitance margin) gets a ``buf_4`` beside the pin, named
``sram_out_<macro>_<pin>``, at the tree step and again in the ECO stage.

Every live SRAM input, and every cell input on a net that an SRAM drives,
has an ``sg13g2_antennanp`` diode beside it. The kit's antenna rule counts
the metal inside the SRAM too, and a gate behind an SRAM output joins its
driver only through the SRAM's own wires. OpenROAD's antenna check sees
neither, since the SRAM abstract gives only each pin's gate area. The diodes
are added at the start of the global-route stage (``flow/macro_diodes.tcl``)
and legalized with every other cell held in place. A pin gets a diode of its
own unless one already lies within 50 um of an SRAM pin or 25 um of a cell
input. The halo keeps cells 10 um off the SRAM, and along the busiest edges
the nearest free site lies up to 46.5 um from the pin (closing-14's global
route, 2,240 diodes). In closing-14's ECO the nearest free site to one
register input lay 32 um away, so a diode that legalization leaves within
60 um of an SRAM pin or 40 um of a cell input stands. A pin without a
diode in that reach stops the stage. The ECOs add a diode only where none
lies within that wider reach. Each ECO that gives an SRAM output a new load adds that load's
diode before it legalizes. Pins tied to a constant get no diode, since the
tie cell beside them protects them with its own drain.

In the ECO stage every clock net is kept from repair, and the electrical
rules are repaired once more after the hold repair. When the stage's
electrical report fails after its reroute, or its own extraction reads a
setup slack under 0.03 ns (``ECO_SETUP_GOAL``, room for revision B, whose
ECO may not touch A's logic and read the same path 11.5 ps worse than A in
run closing-7), another round reads the last round's database on an
extraction of its own, sizes up the drivers of the nets over a limit or on
failing paths, buffers those that have no larger size, and routes only
those changes. At most three rounds run (``ECO_ROUNDS``). In run dev-7 the
first round ended at -0.026 ns with a passing electrical report and the
second at +0.004 ns. Hold repair in every round keeps 0.2 ns of setup slack. The stage ends with the
project's electrical report, which checks every slew, capacitance and fanout
limit, the SRAM pins and the fanout of every clock buffer and gate at both
corners on the stage's own extraction. The stage fails, and ``make flow-eco``
stops, when any limit is broken. You can run the same report on any
database in the results folder:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     run RUN_SCRIPT=$PWD/scripts/electrical_report.tcl RUN_LOG_NAME_STEM=electrical \
     ELECTRICAL_ODB=5_route.odb ELECTRICAL_SDC=5_route.sdc

Resets and crossings
--------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``test_mode`` bypasses both synchronizers, so
that scan controls every reset pin.

Configuration crosses from the fabric to the core as a held bundle qualified
by a synchronized toggle. A fabric reset clears the bundle's written-register
mask asynchronously and can meet the core edge that takes it, so the core
reads that mask on the take edge through one flip-flop a register
(``u_config.applied``) and loads the pending configuration from the copy one
edge later, while the staged values are still held. Each register is then
applied whole or not at all. Records cross from the core to the fabric through a
16-deep asynchronous FIFO with Gray pointers. A reset of either domain stops
the record crossing. The reading side first stops loading the output register,
through a synchronizer, and each side then clears its own pointers
synchronously to its own clock. The output register is cleared only by the
fabric reset, so a record on the port stays until it is accepted. A batch's
steps run on while the crossing is stopped and decide no record, so the back
end drops a batch record decided in the cycle before the stop instead of
holding it: the batch's records that follow the reset record are then its
last ones, with none missing between them. A frame-end record waits for the
crossing and is held.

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

Clock tree
----------

The core clock (``clk_core``) enters at the middle of the south edge and
reaches about 9,000 registers and 16 SRAM clock pins spread over the whole
core. Its tree has two parts. The trunk is placed by the flow's own script
(``flow/clock_trunk.tcl``) before the tree builder runs: a root buffer at
the pin, a spine to a hub at the middle of the sinks, the coarse clock gates
at the hub, and from each gate an equal-length branch to one tap for each
region that the gate's registers occupy. The tree builder then completes
only the leaf nets below the taps and the fine gates' nets, so it neither
buffers the trunk again nor pads branches with delay buffers.

The targets, at the slow corner (1.08 V, 125 C) on the extracted routed
database, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Skew over registers and SRAM clock pins
     - at most 0.6 ns
   * - Insertion delay
     - at most 3.0 ns
   * - SRAM clock pins ahead of the registers' mean arrival
     - 0.20 to 0.25 ns
   * - Clock-pin slew at the typical corner
     - at most 150 ps
   * - Fanout of a clock buffer or gate
     - at most 8

The SRAM lead carries the SRAMs' input hold, so the macros' branches are
made shorter where they leave their tap, and never longer by delay buffers.

Insertion budget
~~~~~~~~~~~~~~~~

Every stage is an ``sg13g2_buf_16`` except the gates and the SRAMs' own
``sg13g2_buf_8``. The ungated registers pass an ``sg13g2_slgcp_1`` of their
own, with ``GATE`` tied high and ``SCE`` on the gates' test enable, so that their branch has
the coarse gates' cell delay at every corner. The farthest sink lies about
2.9 mm (Manhattan) from the pin, which the trunk covers as a 1.0 mm spine and
branches of 1.7 mm. Global routing keeps every clock net on Metal4
(vertical) and Metal5 (horizontal), whose resistance and capacitance in the
platform's RC settings are 0.63 ohm/um and 0.17 fF/um, and 0.68 ohm/um and
0.09 fF/um, a quarter to a half of the resistance of Metal2 and Metal3.

The trunk's long segments (the root net, the spine and every branch up to
its tap buffer) carry the non-default rule ``clock_trunk_2w2s``, twice the
width and twice the spacing on Metal4 and Metal5. It halves the resistance
and adds about a third to the capacitance, giving 0.33 ohm/um and 0.16 fF/um
on the trunk. The rule is not kept through routing. With it kept on the 173
trunk nets, global routing on the same tree read setup -0.457 ns on four
endpoints and hold TNS -41.5 ns before repair, against no setup miss and
-20.4 ns without it (runs grt-ndr-1 and grt-ndr-0), so the global-route hook
takes every non-default rule off and the trunk is routed at the default
width. The segment delays below are therefore those of the planned wide
wire, not of the routed one. The with-rule run stopped with GRT-0183 before
it wrote its database, so its arrivals could not be traced. On the same
tree without the rule (grt-ndr-0), six branches arrived 0.23 to 0.63 ns
later at global route than at the tree step, each from one segment that
global routing took up to six times its pin distance round the macro
column and the hub (see "Routable branches" below). A rule that doubles
each trunk wire's width and spacing takes more of the same crowded tracks,
which agrees with the larger loss that grt-ndr-1 read.

With the slow Liberty tables and Elmore wire delay, a ``buf_16`` that drives
a segment of that wire into the next ``buf_16`` takes 0.145 ns for 200 um,
0.176 ns for 600 um, 0.195 ns for 800 um and 0.239 ns for 1,200 um, with a
slew at the far end of 43, 73, 92 and 143 ps. The delay per millimetre falls
from 0.73 to 0.24 ns between 200 and 800 um and only to 0.20 ns at 1,200 um,
while the slew there reaches the 150 ps limit, so segments are at most
800 um long. The ``sg13g2_slgcp_1`` gates have a drive resistance of about
4.8 kohm against 0.31 kohm for a ``buf_16``, so each gate drives only one or
two buffers beside it.

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells and wire
     - Model (ns)
     - Budget (ns)
   * - Pin to root buffer
     - ``buf_16`` at the pin
     - 0.16
     - 0.20
   * - Spine, root to hub
     - 1.0 mm in two segments, two ``buf_16``
     - 0.28
     - 0.40
   * - Hub fan
     - ``buf_16`` into at most 8 coarse gates
     - 0.12
     - 0.15
   * - Coarse gate
     - ``slgcp_1`` into one or two ``buf_16``
     - 0.21
     - 0.30
   * - Gate fan
     - ``buf_16`` into at most 8 branches
     - 0.19
     - 0.20
   * - Branch, hub to tap
     - 1.7 mm in three segments, four ``buf_16``
     - 0.57
     - 0.75
   * - Tap fan and leaf buffer
     - two ``buf_16``
     - 0.30
     - 0.35
   * - Leaf levels
     - two levels from the tree builder into at most 64 registers
     - 0.38
     - 0.45
   * - Total
     -
     - 2.21
     - 2.80

A fine gate hangs on its tap net in place of the tap fan and leaf buffer, and
its gate delay (about 0.25 ns into a buffer) with two leaf levels below it
takes about what the registers' path takes. The 0.2 ns between the budget's
total and the limit covers the difference between this model and the
routed wires.

Balance by construction
~~~~~~~~~~~~~~~~~~~~~~~

Every register passes the same stages: root, spine, hub fan, a coarse gate
(the tied-high gate for the ungated registers), gate fan, branch, tap fan,
leaf buffer and leaf levels. Every branch has the same number of
buffers and the same wire length, that of the longest: a branch to a nearer
tap overshoots it by half the difference and turns back at its last buffer,
so the routed wire keeps the length. Registers are cut into leaf nets of at
most 64 by halving each tap's group across its longer side, so that the
builder adds about two levels below every leaf buffer; fewer than eight
registers get two buffers in place of those levels. A leaf net's registers
also span at most 300 um in either direction. A wider cluster is cut at its
widest gap instead, so that a few registers far from the rest get a leaf
buffer beside them and no long leaf wire. Each fine gate is moved to the
middle of its registers before the taps are planned.

Regions follow the floorplan: columns are the macro columns and the logic
columns between them, a macro column is cut into one band for each
face-to-face pair, and a logic column into as many bands as the tallest
macro column has. A gate's registers in one region form a tap. A region
with fewer than 48 registers joins the nearest tap of the same gate whose
centre lies within 300 um of its own, and otherwise keeps a tap of its own,
because a leaf wire across the core arrives far later than the rest (the
core reset synchronizer near the south edge stood 1.5 mm from its gate's
nearest tap). The nine pixel input registers at the west edge get their own
tap this way, and so does an SRAM alone in its region. An SRAM that joined
a distant tap would get a long tap wire and arrive late, and no net of that
tree would lie within reach of the lead step below. Run closing-12 left the
queue SRAMs ``u_q0`` and ``u_q1`` late so, on a tap 0.9 mm away.
A tap serves at most 512 registers, counting those behind fine gates. A
larger group is cut across its longer side into ``ceil(n / 512)`` taps of
equal size, each with its own branch, so the record FIFO's 1,040 registers
take three.

Every clock buffer and gate, the trunk's included, drives at most 8 loads.
A tap with more fine gates than its buffer can take feeds the rest from
further tap buffers beside it, and after the builder any buffer over the
limit is split into two at the same place.

Routable branches
~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, so no vertical wire crosses a macro, and
only horizontal Metal5 does. The middle macro column spans the whole core
height, and the hub stands at its west edge. In run closing-3 every branch
left the hub along the same vertical line, and branches turned north or
south inside the macro column. Global routing took those segments round the
column or the crowded hub, up to 2.5 mm for a 380 um pin distance, and the
branches behind them arrived up to 0.63 ns late, already at global route.

Each branch therefore follows a path that can be routed as planned. Its
vertical leg runs where it crosses no macro: at its start if that is clear,
otherwise at its tap, otherwise at the nearest macro edge. The branches
leaving the hub take separate vertical legs 10 um apart, stepping towards
the farther core edge, the branch to the farthest tap on the other side
nearest the hub, and each branch's first buffer stands at the foot of its
own leg, so that global routing cannot run the first segment along the
hub's row. Buffers stand at equal steps along the path, and a branch
shorter than the longest overshoots along the tap's row where its column is
blocked.

The hub lies just west of the core's middle, so the legs step east, into
the middle macro column, although the plan was to step away from it. A
foot that falls on a macro is moved to the macro's nearest edge (the row of
trunk buffers along the top of the Q2 macro in the placement picture), and
the leg from there runs at the tap or at a macro edge instead. Closing-4 was
built this way.

Balance after the builder
~~~~~~~~~~~~~~~~~~~~~~~~~

Branches of equal length still arrive a few tenths of a nanosecond apart
once the builder has made the leaf trees, from the spread of the tap nets
and from the fine gates. The tree step then legalizes the cells and routes
the whole design globally, with the global-route stage's own layer
settings, and three steps correct the tree on the global-route parasitics.
Each round's changes are routed incrementally and the arrivals are read
again after each round:

1. A fine gate whose registers arrive more than 0.10 ns after the registers'
   mean moves from its tap net to the net that feeds the tap buffer, one
   buffer stage earlier, where that net has room under the fanout limit.
   The builder gives a gate with more than 64 registers (each record FIFO
   gate has 65) one level more than a leaf net, and the gate's weak output
   adds to that.
2. A tap whose registers' mean is more than 0.05 ns ahead of the registers'
   mean, and whose latest register is more than 0.10 ns ahead of the latest
   of all, gets one more ``buf_16`` after its tap buffer. The buffers that
   feed a tap's overflow of fine gates from the stage before it are treated
   the same way, since their registers came 0.25 ns ahead of the mean at
   global route in closing-5's second development run. Up to six rounds
   are made. The tap's SRAM buffers stay on the tap net, since the next step
   sets each SRAM on its own. In closing-5's first development run they
   moved with the other loads, and a tap with one register and two SRAMs
   took its SRAMs past the latest register.
3. Each SRAM is set on its own to 0.225 ns, the middle of the window, ahead
   of the registers' mean, plus its own margin (below). An SRAM more than
   0.03 ns late, or more than
   0.4 ns early, has its own ``buf_8`` moved to the net of the same gate's
   tree, within 450 um of the macro, whose arrival brings the macro nearest
   that point without passing it. The trunk's long segments are left out,
   since a load there moves a whole branch, and a move that leaves its
   macro further from the point is taken back. Pad buffers (``buf_2``,
   ``clktrunk_lead_<n>``) then go one a round between the SRAM's buffer and
   its net, at the buffer's place, until the SRAM lies within half a pad's
   delay (about 0.06 ns) of its point. A pad that passes the point by more
   than that is bypassed and removed with the idle trunk buffers.

Setting each SRAM on its own narrows the SRAMs' spread, which closing-4's
step, aimed at the mean lead alone, left at 0.44 ns on the extraction.
The clock tree report lists each SRAM's lead against the registers' mean
and against the registers of its own tap. Only the mean lead is judged.

The global-route stage routes the whole design afresh after the tree step's
repairs, and in development run dev-3 three SRAMs came 0.12 to 0.14 ns
earlier there than on the tree step's own route. The ECO stage therefore
pads SRAMs once more on each round's extraction. Every SRAM whose own lead
is above the window gets ``buf_2`` pads before its buffer
(``clktrunk_eco_lead_<n>``), as many as bring it nearest 0.225 ns, and the
pads are timed before the next of up to three passes. An SRAM less than
half a pad (0.055 ns) above the middle is left as it is. The mean lead is
not used here, since one early SRAM sets the clock's skew: in closing-9 the
mean lead read 0.222 ns while one SRAM led by 0.43 ns, and the skew reached
0.736 ns. A late SRAM is reported and left as it is, since a pad cannot be
removed under incremental global routing.

Since the ECO can only delay an SRAM, the tree step sets each SRAM early by
the error of its own estimate, measured as the tree step's lead less the
lead on the ECO's start extraction in run dev-14 (closing-10's flow built
again). A positive error is an SRAM that the extraction reads later. The
margin is that error, where positive, plus 0.05 ns for the change of
placement from run to run (``lead_margins`` in ``flow/clock_trunk.tcl``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree step lead (ns)
     - ECO start lead (ns)
     - Error (ns)
     - Margin (ns)
   * - ``u_td0``
     - 0.046
     - 0.170
     - -0.124
     - 0.05
   * - ``u_td1``
     - 0.186
     - 0.179
     - 0.007
     - 0.057
   * - ``u_td2``
     - 0.168
     - 0.095
     - 0.073
     - 0.123
   * - ``u_td3``
     - 0.179
     - 0.156
     - 0.023
     - 0.073
   * - ``u_ts``
     - 0.182
     - 0.166
     - 0.016
     - 0.066
   * - ``u_sb``
     - 0.216
     - 0.320
     - -0.104
     - 0.05
   * - ``u_q0``
     - 0.104
     - 0.223
     - -0.119
     - 0.05
   * - ``u_q1``
     - 0.248
     - 0.254
     - -0.006
     - 0.05
   * - ``u_q2``
     - 0.204
     - 0.111
     - 0.093
     - 0.143
   * - ``u_q3``
     - 0.213
     - 0.302
     - -0.089
     - 0.05
   * - ``u_qc``
     - 0.218
     - 0.216
     - 0.002
     - 0.052
   * - ``u_lb0``
     - 0.191
     - 0.279
     - -0.088
     - 0.05
   * - ``u_lb1``
     - 0.193
     - 0.276
     - -0.083
     - 0.05
   * - ``u_lb2``
     - 0.262
     - 0.361
     - -0.099
     - 0.05
   * - ``u_lb3``
     - 0.233
     - 0.333
     - -0.100
     - 0.05
   * - ``u_lb4``
     - 0.042
     - 0.226
     - -0.184
     - 0.05

In dev-14, six SRAMs ended late on the start extraction (``u_td0`` to
``u_ts`` and ``u_q2``), two of them because the tree step could not bring
them near their point (``u_td0`` and ``u_lb4`` at 0.046 and 0.042 ns), and
the mean lead of 0.229 ns rested on seven early SRAMs that the ECO then
pads into the window.

Wire model at the tree step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is planned, and the builder's leaf trees are built, on placement
estimates with the flow's clock wire, the mean of the fitted Metal4 and
Metal5 values (see Parasitic estimates). The balance steps after the builder work on
global-route parasitics from the same fitted layers, because no wire model
on a placement estimate sees a detour. Releases up to 1.1 used one pair of
values fitted to route-2's extraction (1.2 ohm/um and 0.18 fF/um, run
cts-calib-1) with the clock nets free to take any layer from Metal2 to
Metal5, and release 1.2 the platform's Metal4 and Metal5 values, which put
Metal5 at half its extracted capacitance and leave out the slow corner's
scale.

Results
~~~~~~~

The core clock's figures, slow corner, from the project's clock tree
report:

.. list-table::
   :header-rows: 1

   * - Tree and parasitics
     - Skew (ns)
     - Insertion (ns)
     - SRAM lead (ns)
     - Buffers over fanout 8
   * - route-2 tree, tree step (placement estimate)
     - 0.575
     - 3.846
     - 0.211
     - 7
   * - route-2 tree, global route (guide estimate)
     - 0.839
     - 4.055
     - 0.170
     - 7
   * - trunk, cts-trunk-3, tree step
     - 0.644
     - 2.733
     - 0.196
     - 8
   * - trunk, cts-trunk-3, global route
     - 0.803
     - 2.841
     - 0.261
     - 9
   * - trunk, cts-trunk-4, tree step
     - 0.644
     - 2.733
     - 0.192
     - 8
   * - trunk, cts-trunk-4, global route
     - 0.782
     - 2.806
     - 0.288
     - 9
   * - trunk, cts-trunk-4 with the fanout split, tree step
     - 0.644
     - 2.733
     - 0.193
     - 0
   * - trunk, closing-3, tree step
     - 0.485
     - 2.723
     - 0.229
     - 0
   * - trunk, closing-3, global route
     - 1.220
     - 3.321
     - 0.259
     - 0
   * - routable trunk balanced on global route, pf1, tree step
     - 0.503
     - 2.371
     - 0.252
     - 0
   * - routable trunk balanced on global route, pf1, global route
     - 0.526
     - 2.473
     - 0.244
     - 0
   * - the same tree, closing-4, routed, slow extraction
     - 0.600
     - 2.662
     - 0.193
     - 0
   * - fitted wire values, SRAMs set on their own, closing-5, global route
     - 0.649
     - 2.709
     - 0.278
     - 0
   * - the same tree, closing-5, ECO start, slow extraction
     - 0.545
     - 2.609
     - 0.242
     - 0
   * - the same tree with the ECO's two SRAM pads, closing-5, final, slow extraction
     - 0.528
     - 2.647
     - 0.238
     - 0

The pf1 rows come from the tree of this section: routable branches,
clock nets on Metal4 and Metal5, and the balance steps on a global route
(run record closing-4 development runs). Its tree-step row uses the
Metal4 and Metal5 wire, the closing-3 and cts-trunk rows the fitted wire of
earlier releases, and route-2's the platform's. In closing-3 the tree
moved between the tree step and global route because trunk segments were
routed round the macro column and the hub, and the routed, extracted
database read 1.247 ns of skew and 3.270 ns of insertion on nominal extraction. In pf1 the
registers spread over 0.405 ns at global route, and the skew is set by the
earliest SRAM, since the lead step places the SRAMs for their mean lead. The
fabric clock read 0.525 ns of skew at global route in ck3. Of the table's
rows, only closing-4's last and closing-5's last two come from extracted
databases. In closing-4 the SRAM lead fell under the window, because the
SRAMs' branches gained less delay than the registers' between global route
and extraction. In closing-5 three queue SRAMs came early at the
global-route stage, so skew and lead read over their limits there, and the
extraction and the ECO's pads brought both inside (run record closing-5).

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
above the back-end column. The record output registers stay where revision A
placed them, beside the east edge's pin gap, about 1,070 um from their new
pins, and the ECO drives the new pins through data buffers, because moving
the registers would stretch their frozen clock leaves.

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
a load takes about 25 (at most about 31), so 68 batches fit in a 32-line band
(67 at worst) against the 64 needed, and the two lanes fewer than planned cost no throughput margin that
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

Parasitic estimates
-------------------

Every stage that estimates wires (placement, the tree step, global route
and the ECO's new nets) reads the per-layer values of ``flow/layer_rc.tcl``.
They were fitted on closing-4's routed database against the nominal
extraction that the ECO stage makes, by least squares of each net's
capacitance and resistance on its routed length per layer and its vias
(60,821 nets, R\ :sup:`2` 0.964 for capacitance and 1.000 for resistance).
Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off scales the extraction. ``scripts/rc_correlation.py`` writes the
file and the comparison that it rests on.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted C (fF/um)
     - Platform C (fF/um)
     - Fitted R (ohm/um)
     - Platform R (ohm/um)
   * - Metal2
     - 0.127
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 0.146
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 0.151
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 0.176
     - 0.086
     - 0.44
     - 0.68

Each via is 20 ohm, against the platform's 2. The signal wire of placement
estimates is the mean of the four layers weighted by the routed mix (23, 36,
20 and 21% of closing-4's signal length on Metal2 to Metal5), and the clock
wire that of Metal4 and Metal5.

On closing-4 the platform's values read worst setup +0.269 ns at global
route where the extraction read -0.277 ns. The corner scale alone accounts
for 0.39 ns of that. Nets that cross a macro column run about three
quarters of their length on Metal5 and read 1.69 times their estimate, 0.98
with the fitted Metal5 value, and over the 100 worst endpoints the median
loss of setup slack falls from 0.18 ns (platform) and 0.12 ns (scale alone)
to 0.06 ns. Only 0.1% of Metal5 runs over a macro, so no value of its own
is fitted there, and routed wires are shorter than their global routes in
every class of net, so detours play no part. With the fit, global route
reads -0.142 ns of setup and -0.095 ns of hold on the same database, against
-0.277 and -0.224 ns extracted. The rest lies on a few paths, mostly SRAM
inputs behind clock branches that gained more delay than their registers.

Margins before routing
~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired to 0.2 ns at the tree step and global route. Hold is
repaired to 0.1 ns there: the ECO's margin of 0.05 ns, and 0.05 ns for the
loss of slack from global route to extraction that 95% of closing-4's
endpoints within 0.3 ns of a hold miss stayed under, with the fitted
values. The ECO then repairs hold to 0.05 ns in both rounds.

The constraints limit every data transition to 0.75 ns, a tenth of the
core period, in every mode, so that every repair step and sign-off's
``electrical`` check hold the same limit. Closing-7, whose limit held for
placement repair only, ended with 216 data nets over it at sign-off (worst
1.74 ns). The limit reaches the clock pins too, where the tree's own rule of
150 ps at the typical corner is tighter, and the SRAM inputs keep their
Liberty limit of 0.595 ns. Each repair step works to the limit less a margin
for the error of its wire model, read on closing-8's 6,182 nets over 0.3 ns
at the start of the base ECO (run dev-slew):

.. list-table::
   :header-rows: 1

   * - Step
     - Margin
     - Works to
     - Reason
   * - Placement repair, and revision B's repair of the record nets
     - 30%
     - 0.525 ns
     - Extracted slew over the placement estimate is 1.12 at the median and
       1.46 at the 90th percentile. The longer tail, nets that cross the
       macro columns, is left to global route.
   * - Global route
     - 20%
     - 0.6 ns
     - Extracted slew over the global-route estimate is 1.27 at the 95th
       percentile and 1.36 at the 99th.
   * - Base ECO after routing
     - 10%
     - 0.675 ns
     - The ECO works on its own extraction, which equals sign-off's, so the
       margin covers only the nets that each round routes again.

The tree step runs no electrical repair. The timing-driven placer's
buffers stay. Removing them after global placement and letting placement
repair build the trees again put 21 ``buf_2`` repeaters about 120 um apart
on the 2.5 mm commit decision net, where the placer had one ``buf_16``, and
global route then read -0.73 ns against closing-8's -0.30 ns (run
dev-slew). Global route and the ECO repair those nets to the limit instead.

Column-select broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The four decoded lane selects of the window unit each reach 93 to 99 inputs
of the column muxes, spread from the south to the north edge beside the
line buffers. They are built as planned buffer trees right after global
placement by ``flow/broadcast.tcl``. The step takes every net within three
gates of ``position_column`` that reaches at least 32 loads through the
placer's buffers, removes those buffers, and splits the loads by recursive
bisection on the longer side into groups of at most eight. Each group gets a
buffer at its centre, kept clear of the macros and their halos, and the
group buffers are grouped in the same way up to one trunk buffer beside the
decode gate. Every load then sits three buffers below its decoder. Each
buffer is sized up from ``buf_1`` until its slew on placement estimates is
under 0.25 ns, a third of the placement limit, because placement estimates
cross the line-buffer macros while the global routes of these nets go round
them. Closing-6's ``place23329`` read 57 fF of wire on placement estimates,
168 fF on its global route and 1.51 ns of slew at sign-off.

You will find the tree buffers named ``broadcast_<tree>_<level>_<index>``.
They and their nets are dont_touch through placement repair and the tree
step, so that repair neither resizes nor removes them while the tree is
built. Both are released at global route, where antenna repair must add
diodes to the nets and repair must mend a tree's slew on routed wires. With
the buffers held, repair at global route under the 0.75 ns limit stopped on
``broadcast_2_2_1_net`` (RSZ-3006), and closing-7 ended with four tree nets
over 0.75 ns. The step stops the flow when it finds no such net or leaves a
tree buffer over the data slew limit of the constraints.

Spare cells
-----------

Both revisions carry spare cells in islands, so that a functional change
after revision A's base layers are released can be made in metal only. Each
island holds one kind of every gate that a small change needs, two scan
flip-flops, and the tie cells that hold them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Connections in the base
   * - flip-flops
     - 2 ``sg13g2_sdfrbpq_1`` (``flop_core_0``, ``flop_core_1``), or 4 with
       ``flop_fabric_0`` and ``flop_fabric_1`` where the island lies within
       250 um of the configuration or record unit
     - D tied low, CLK behind the spare clock gate of its clock and region
       (see below), RESET_B on the domain's synchronized reset, SCE on
       ``scan_en``, SCD and Q stitched into the domain's scan chain
   * - gates
     - 2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``, ``a21oi_1``, ``o21ai_1``,
       ``mux2_1``, ``xor2_1``, ``buf_4``
     - every input on the island's tie cells, output open
   * - ties
     - two ``tielo`` and two ``tiehi``
     - nets ``spare_<col>_<row>_lo``, ``_lo_1``, ``_hi`` and ``_hi_1``, at
       most eight pins each, the Liberty fanout limit

Every spare is named ``spare_<col>_<row>_<kind>``, where ``col`` and ``row``
are the island's lattice point. The islands are inserted after global
placement and before the scan chains are stitched (``flow/spares.tcl``,
sourced by the post-placement hook), so the chain stitching and the tree
builder take the spare flip-flops like any register, and legalization places
each island's cells beside one another, placed FIRM. Every spare gate and
tie is ``dont_touch``, so repair and fill leave it alone. The flip-flops are
left free, because the chain stitching, the tree builder and repair all move
their pins, which ``dont_touch`` forbids (ODB-0369, ODB-0370, RSZ-3006).
Placement repair upsized spare flip-flops that drove long chain hops, so
every hop over 100 um from a spare gets an ``sg13g2_buf_2`` (``chainbuf_*``)
beside it, and the floorplan check holds each flip-flop's cell and pins.

An ECO that uses a spare flip-flop rewires only its D and Q, and opens the
flip-flop's spare clock gate. Its clock, reset and chain connections stay,
so neither the tree, the reset net nor a chain is edited on Metal4 or
above.

Island lattice
~~~~~~~~~~~~~~

Every logic cell must lie within 250 um (Manhattan) of an island with
flip-flops of its own clock. A cell belongs to the clocks of the registers
whose data pins it reaches. Clock tree cells and reset tree cells (whose
outputs reach an asynchronous reset or set pin through buffers and
inverters) belong to none. The core reset also feeds the fabric's
synchronizer of it, so without the reset rule every buffer of the core
reset tree would count as fabric logic. In run dev-7 a core reset buffer
that the base ECO put at the south edge then lay 560 um from any fabric
spare flip-flop, and the floorplan check of both revisions failed on it.

The islands stand on the even points of a
square lattice, whose farthest point from the nearest even point is one step
(Manhattan), so the step is the reach less an allowance of 25 um for the
island's own extent, the 10 um sampling of the coverage check and
legalization. The core divides into 12 x 8 steps of 209.8 um, whose 59 even
points carry an island each. An island whose point falls on a macro, its
halo or the core edge moves to the nearest free row space (22 of them), and
five odd points whose neighbours moved get an island of their own, so that
no free row space is left more than 220 um from an island. That gives 64
islands, where the plan estimated about 50 from a 250 um grid without edges
or macros.

The configuration and record units sit in the north-east corner. An island
within 250 um of one of their cells, or of any cell of ``clk_fabric``,
carries two fabric flip-flops as well, so that a change to the fabric side
has flip-flops of both clocks beside it, and every register of
``clk_fabric`` lies within reach of a fabric spare.

Revision B inherits these islands, but its ECO moves the 67 track-record
port buffers from the east edge to the top row below the north pins. The
planner therefore counts the buffers' places in revision B as well.
They are computed from revision B's pin order and the macro placement, which
both revisions share, by the same procedures that the ECO uses to place the
north pins (``flow/north_pins.tcl``). A buffer stands centred under its pin
on the top row. With these places, islands ``spare_10_8`` and ``spare_12_8``
(66 and 85 um from the nearest one at their planned points) carry both
clocks too, and 20 islands do in all. Run closing-6 planned on revision A
alone, so the floorplan check now fails on its final databases of both
revisions on these two islands with one clock, and on B also on 37 record
port buffers up to 355 um from a fabric spare flip-flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run dev-s2, placement
     - Placement at commit 814f536
   * - Islands
     - 64, 18 with flip-flops of both clocks
     - 64, 20 with flip-flops of both clocks
   * - Spare cells
     - 1,124, 2.06% of the 54,536 other standard cells
     - 1,197, 2.19% of the 54,553 other standard cells
   * - Spare area
     - 19,008 um2, 1.89% of the other standard cells' 1,003,450 um2
     - 20,305 um2, 2.02% of the other standard cells' 1,003,730 um2
   * - Clock sinks added
     - 128 on ``clk_core`` (9,015 registers), 36 on ``clk_fabric`` (257)
     - 128 on ``clk_core`` (9,015 registers), 40 on ``clk_fabric`` (257)
   * - Farthest logic cell from a spare flip-flop of its clock
     - 214 um (``clk_core``), 209 um (``clk_fabric``)
     - 214 um (``clk_core``), 203 um (``clk_fabric``)
   * - Farthest place of a revision B record port buffer from a fabric
       spare flip-flop
     - not measured
     - 165 um (``trk_tdata[30]``)

The planner was also run on closing-6's databases without inserting. On
the placement of revision A it gives 20 islands both clocks as well,
and on the final database of revision B every logic cell lies within 222 um
(``clk_core``) and 210 um (``clk_fabric``) of a planned island of its clock,
measured to the island's planned point.

The spares stay out of the cell counts and the utilization that the sizing
above and the floorplan check use. The floorplan check (``make flow-check``
and the own checks on every final database) holds the island count, each
island's mix, the spare flip-flops' connections and chains, and the 250 um
reach for each clock separately. It also holds the choice of clocks: an
island nearer than 230 um to a unit point must carry both clocks, and one
farther than 270 um only one, where the unit points are the planner's. The
check reads the revision from ``FTRK_REVISION`` (A when unset) and expects
the record pins on the east edge for A and on the north edge for B, and the
pin order file in ``FLOW_PIN_ORDER`` must place them on the same edge. The
own checks of B and B1 pass both variables.

On a revision B database, whose record port buffers stand on the north
edge, the check also reads revision A's database (``CHECK_A_ODB``, passed
by the own checks of B and B1) and adds A's 67 record port buffers on the
east edge to the unit points, so that both revisions are judged against
the same union. Without that database the check stops. Closing-7's B
passes with them.

``make spares-bad`` shows the check failing on a copy of the placed database
with one island removed, and ``make spares-clock-bad`` on a copy where
island ``spare_10_8`` has lost its fabric flip-flops. It must report that
island as lying within reach of a unit cell with one clock.

Spare clock gates
~~~~~~~~~~~~~~~~~

A spare flip-flop on an ungated leaf clocks in idle, so the spare
flip-flops hang on spare clock gates that are closed in the base. Every tree
region (see "Clock tree") that holds spare flip-flops of a clock gets one
gate of that clock, ``spare_clkgate_core_<k>`` or ``spare_clkgate_fabric_<k>``,
the design's gate cell ``sg13g2_slgcp_1``. Its GATE sits on its own tie-low
``<gate>_lo`` (net ``<gate>_gate``), a tie-high ``<gate>_hi`` (net
``<gate>_high``, no load) stands beside it, and SCE is on the gates' test
enable, so the spare flip-flops shift with their chain in scan shift and
their branch is quiet in functional mode. The ties are ``dont_touch``. The
gates are inserted with the islands, and in run dev-s3 there were 15 on
``clk_core`` (6 to 12 flip-flops each) and 8 on ``clk_fabric`` (2 to 8).

The tree step builds every spare branch, and the builder gets none of it:

* A core spare gate stands at the hub and is branched like a coarse gate:
  one tap for its region, a chain with the common stage count and length,
  and leaf buffers with two pad buffers below (fewer than eight flip-flops
  each).
* A fabric spare gate stands 20 um inside the ``clk_fabric`` port, where
  the builder's root lies. A buffer beside the
  gate drives a chain of segments of at most 800 um to a tap at the middle
  of the gate's islands, and each island gets a ``buf_4`` leaf buffer of its
  own. Run dev-s2's builder had hung three islands on one 1,976 um leaf.

Each spare gate and its two ties take a free stretch of one row near their
point, on the site grid, and are placed FIRM, so legalization moves the
cells around them. Gates stacked on one point had their ties moved up to
107 um away by legalization at the crowded hub (run dev-s3).

The timer takes an integrated gate whose GATE is low as a constant, whatever
SCE is, so it would leave the spare flip-flops unclocked in scan shift as
well. The constraints therefore hold each spare gate's GATE high in shift
mode and in the flow, which is what SCE does in silicon, and leave it at its
tie in functional mode. The builder, the balance steps and repair thus time
the spare branches as in scan shift, at the functional period. The clock
tree report runs in functional and in shift mode and lists the spare
flip-flops as their own kind of sink, counted in skew, insertion and
clock-pin slew wherever the mode clocks them.

A stepping that uses a spare flip-flop opens its gate by moving GATE from
the tie-low's net to the tie-high's net, on Metal1 to Metal3. No clock cell
moves and no sink changes.

.. list-table::
   :header-rows: 1

   * - Idle cost (typical corner)
     - Per gate
     - Run dev-s3, tree step
   * - Closed gate: its CLK pin toggles, GCLK stays low. The Liberty
       internal energy of ``slgcp_1``'s CLK pin, 0.007 to 0.015 pJ a
       transition, gives 2.7 to 3.7 uW at 100 and 133 MHz.
     - 3.6 uW (core), 2.9 uW (fabric)
     - 0.078 mW for all 23 gates, 0.09% of full load
   * - Opened core branch: gate, hub fan, chain, tap fan, leaf and pad
       buffers (10 to 20 ``buf_16``) and 6 to 12 clock pins
     - 0.18 to 0.30 mW, plus 0.02 to 0.05 mW in the flip-flops
     - 0.2 to 0.4 points of full load
   * - Opened fabric branch: gate, 2 to 4 chain buffers, 1 to 4 leaf
       buffers, up to 2 mm of wire
     - 0.05 to 0.10 mW, plus 0.01 to 0.03 mW in the flip-flops
     - 0.06 to 0.16 points

The closed figure is the gate's internal power alone, since the timer's
power estimate gives a constant net its default activity. The opened figures
are the timer's estimate at the clock's period (``scripts/spare_branches.tcl``,
placement parasitics), and the idle-power check measures the whole block
with simulated activity. Opening two core branches and one fabric branch
then costs about one point of the 2.0 that a stepping may add to its base's
idle.

Kept pins
~~~~~~~~~

Every spare pin that a stepping may connect is kept free of other nets'
Metal2 and Metal3, so that the stepping reaches it on Metal1 to Metal3
without moving base wiring.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kept pins
     - Left to the router
   * - spare flip-flop
     - D
     - Q, CLK, SCE, SCD, RESET_B
   * - combinational spares and ``buf_4``
     - every input and the output
     -
   * - island ties, spare clock gate ties
     - the output
     -
   * - spare clock gate
     - GATE
     - CLK, SCE, GCLK

A pin is kept by its connection, not by its name (``spares::kept_pins``):
a signal pin of a spare cell that is on a tie net, on no net, or alone on
its net (the tie-high output of a spare clock gate). A spare that a
stepping has used therefore keeps only the pins that it left tied, and the
table above follows from the connections of a free spare.

Each Metal1 rectangle of a kept pin is covered by one obstruction on Metal2
and one on Metal3 at its keep box, the rectangle grown by
``spares::keep_margin``, which is 0 um (``spares::keep_rects``). A wider box
would reach the access pad of SCD, which lies 0.18 um beside D in
``sg13g2_sdfrbpq_1`` and must keep 0.21 um from any obstruction. One box
over an L-shaped pin's bounding box would cover the inputs that the output
wraps (``nor2`` B, ``nand2`` A, ``a21oi`` and ``o21ai`` B1), so a tie to
those would always lie under another pin's obstruction; closing-9 drew it
so.

The obstructions are routing aids. One function makes them and nothing
else (``spares::make_obstructions``): it deletes those of an earlier call
and covers the kept pins of the database as it stands. Every route holds
them: the base's global and detailed routes, the base ECO's rounds and
clock lift, revision B's ECO and a stepping's ECO, which removes those over
the pins that it connects. Each ECO calls the function before its first
route, and the metal-only ECO calls it before it judges the base. Before the
final report writes the database that sign-off reads, ``flow/final.tcl``
sorts every Metal2 and Metal3 box of the routed wiring that overlaps an
obstruction or comes within the layer's spacing of it by net: the pin's own
net, another net that enters the pin's cell, or any other net
(``spares::obstruction_entries``, report ``6_obstruction_entries.txt``). It
then deletes them. A tie's own wire lies under the obstruction over its
pin, so sign-off's routing check would count its Metal2 and Metal3 against
it (Short/Metal2 2,499 in run dev-11), and deleting them changes no wire. On
run dev-13 the sort found 2,495 entries of the pins' own nets, 192 of nets
in the pin's own cell (below) and none of other nets.

An obstruction binds every net, the pin's own included. The flip-flops' Q
drives the scan chain, and the detailed router shorts a chain net into the
obstruction on its way to Q (a test block of run dev-obst), so Q is left
uncovered and only the chain's own wire lands on it. The tied pins' own
wiring is drawn before global routing instead. Each load of a tie net gets
its own branch from the tie's output: Via1 on the tie's pin, Metal2 to one
Metal3 track, Metal3 along it, and Metal2 and Via1 down onto the load pin.
Every piece keeps 0.21 um from the keep boxes of other cells' kept pins on
both layers, and stays off those of its load's own cell. No branch's Metal2
comes within 0.15 um of another net's pin (a tie wire 0.085 um above a
flip-flop's SCE left the router's access pad 5 nm inside the 0.21 um
spacing in run dev-obst), every piece keeps 0.21 um from other nets' fixed
wiring (the supply via stacks on the rails), and every Metal2 and Metal3
piece keeps the minimum area of 0.144 um2.

A branch's Via2 keeps clear of its own net's other Via2s on the same Metal2
column: the Via2 pad on Metal2 is 0.21 um wide against the 0.2 um wire, so
two pads on neighbouring Metal3 tracks (0.42 um apart, a gap of 0.13 um)
leave a 5 nm notch on each side of the wire between them. All 170 M2.b
misses and the 24 Via2 spacing entries of run dev-11 were such pairs, on
branches of one tie net to two tracks. Pads closer than 0.5 um are
refused; pads on one track are one shape.

A tie's riser to an input cannot keep 0.21 um from every other pin of the
same cell: ``nor2`` B lies 0.205 um from the bar of Y, and the riser passes
Y's lower rectangle at 0.2 um or crosses its upper one. A branch is
therefore tried first clear of every kept pin by 0.21 um, then off the
pins of its load's own cell, and last over them, which the tree step's log
lists as a climb. The sort above counts these as entries of a net in the
pin's own cell, apart from other nets, and the block check lets a tie that
enters a cell block that cell's pins on Metal2 only where it lies over
them. A stepping's Via1 on such a free output lands on the part of the pin
away from the riser.

A Metal3 run along the gate row would cross the tall open outputs of gates
on other ties, so the tree step lays each island's gate row out again in
its own span, one stretch per tie net with the tie among its loads. The
row's two outer interior tracks clear every pin, and the stretches share
them.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Cells
   * - ``lo``
     - ``nand2_0``, ``nand2_1``, ``inv_0``, ``inv_1``, ``buf4_0``, ``tielo``
   * - ``lo_1``
     - ``tielo_1``, ``mux2_0``, and the flip-flops' D pins in the rows below
   * - ``hi``
     - ``tiehi``, ``nor2_0``, ``nor2_1``, ``xor2_0``
   * - ``hi_1``
     - ``tiehi_1``, ``a21oi_0``, ``o21ai_0``

A stretch that stands over a supply via stack loses its outer track on that
rail, so the row tries the stretches in three sequences, each stretch either
way round, and keeps the first order in which every branch is clear. Where
none is, it keeps the order with the fewest branches that climb over
another pin of their own cell, and those are listed in the tree step's log.
A tie net with a load that no branch reaches is left to the router with
its pins uncovered, and the log reports it as a failure.

The branches are fixed paths of the tie net's ordinary wire, one path a
load, and both routers keep a net's fixed wire as it stands, the detailed
router only while no marker touches it (below). Special wiring
would serve the routers as well, but the placement check counts every cell
under a special signal net's wiring as blocked, and global route then
stopped after antenna repair on 1,172 spares (DPL-0010).
The branches use the technology's own vias. The global-route stage takes
the tie wiring off while it runs and, at its end, copies every tie net's
paths back from the tree step's database (``spares::restore_ties``). With
wired nets in the design its antenna repair takes detailed routing as its
source (GRT-0121), dropped the wire of five tie nets and left 84 pins of
other cells without an access point for the detailed router (DRT-1231, run
dev-obst).
``spares::hold_ties`` turns the paths into special wires, one a path, for
a session that needs them, and ``spares::release_ties`` turns them back. The
branches of a tie net share the tie's Via1 and often a Via2, and a cut
written twice reads as a Cut Short of the net with itself (256 on Via1 and
497 on Via2 in run dev-13), so the released wire holds each via once and a
path that meets a via already written ends there and goes on from the via's
far layer.

The release must give back exactly the shapes that were held. A special
wire returns its boxes in the reverse of the order in which they were made,
so the release walks each wire as a chain from whichever end comes first,
and writes each path in one fixed direction and order (the one that sorts
first), so that a second hold and release writes the same pieces. The
release of commit 57e96a9 took every wire to start at a Metal1 via or with
a wire. A path that ended with a via came back from a hold as a wire that
began with Via2, which that release wrote as a Via2 on a Metal1 path, and
any reader of such a wire (``design_is_routed`` in the base ECO's second
round of closing-10) crashed. The flow reaches the third hold and release
in that round, and on the tree step's database of the same placement the
old release gave 256 of the 279 tie nets such a via at the third cycle and
none before (run dev-14). Every ECO (the base ECO at its start and after
each round's routes, revision B's and the steppings' at their start) runs
``spares::check_round_trip``, which reads every tie wire piece by piece,
holds and releases it twice and compares the shapes and pieces, and stops
the stage with the net's name on a via that misses its path's layer, a
diagonal step or a shape that changes. ``make ties-round-trip-bad`` shows it
stopping on a copy of a database with a Via2 written on one tie net's first
Via1, and ``make ties-round-trip`` takes a routed database through three
cycles, each with ``design_is_routed`` and an extraction, and reads the
wiring back from DEF with the same shapes.
The final report releases any special tie net before it writes the final
database, so that sign-off reads every tie net as routed and extracted.

The obstructions and the tie wiring are made at the end of the tree step
(``flow/cts.tcl``, after its last legalization), since the spare clock
gates and their ties move there.

The detailed router keeps a fixed wire only while no marker touches it. It
rips up the nets on either side of a spacing marker, fixed wire or not, and
cannot route a tie net again under the obstructions over its own pins. In
closing-9's first attempt (commit 6d7e984) the base ECO stopped on a tie net
left without a wire ("the design has unrouted nets"); in run dev-10 that net
was ``spare_8_4_lo_1``, whose Metal2 the ECO's new ``net30411`` had come
within spacing of. Both ECOs (the base ECO and revision B's) therefore give
every tie net without a wire the wire of the database that they started
from before each detailed route, antenna repair's included, and after the
last route ``spares::mend_ties`` puts back each lost tie wire, takes the
wire off the nets that the router's marker report names against it (or,
with no marker, off every net whose wire box meets the tie wire's box grown
by 1 um), and routes those again, for up to three rounds. A tie net still
without a wire then stops the ECO, which also names every unrouted net.
In dev-10's first ECO round ``spare_8_4_lo_1`` lost its wire once, after the
first route and antenna repair, and got it back before the second route;
no mending round was needed.

The detailed router also takes a fixed ordinary wire as its net's route
but not as an obstacle to other nets: in closing-9, other nets ran through
the tie wiring (42 net shorts, 22 LVS shorts) while the router reported 0
violations. Every detailed route (the route stage, after its fill, and each
route of both ECOs, after their legalization) therefore holds the tie nets
as special wiring, a fixed obstacle like the supply grid, with their route
guides cleared first (with guides left on, the route stage crashed in
global route's segment merge), and releases them to ordinary wiring after
it (``spares::hold_for_routing``, ``spares::release_ties``). On closing-9's
A routed again so (run dev-11), LVS passes and no net short is left.

The mending route of ``spares::mend_ties`` holds the tie nets the same
way.

The floorplan check compares the obstructions with their pins where they
are made, on the tree step's database (``check_floorplan_cts_a`` in A's own
checks): each keep box has its two obstructions and every obstruction lies
on a keep box. A placed database has none, and neither has a final
database (``CHECK_FINAL=1``). ``make spares-keep-bad`` shows the check
failing on a copy of the tree step's database with one Metal2 obstruction
shifted by 2 um. On each final database the block check shows that the
pins stayed clear: another net's Metal2 over a kept pin of a free spare or
within 0.21 um of it blocks the pin, since a Via1 pad there would break
the spacing (with the own-cell exception above), and Metal3 blocks it where
it leaves no point of the pin clear. ``make blocks-check-near-bad`` shows
the check failing on a copy of A with a Metal2 wire of another net 0.15 um
beside a spare pin, and ``make blocks-check-bad`` on one with a wire over
it. ``scripts/spare_cover.tcl`` lists the kept pins under other nets'
Metal2 or Metal3 on a routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closing-8
     - Run dev-obst
   * - Kept pins, obstructions
     - none
     - 2,605 pins, 5,210 obstructions
   * - Tie branches
     - routed by the router
     - 1,599 on 279 tie nets
   * - Global-route resources, Metal2 and Metal3
     - 253,314 and 469,104
     - 252,167 and 467,730
   * - Global-route overflow
     - 0
     - 0
   * - Global-route wire length at the end of the stage
     - 5,392,346 um
     - 5,383,756 um
   * - Setup at the end of global route
     - -0.302 ns
     - -0.260 ns
   * - Metal2 nets per gcell at the hub's spare clock gates, mean and most
     - 10.1 and 16
     - 8.9 and 17
   * - Detailed-routing violations at the end
     - 0
     - 2 (Metal2 spacing to tie wires)
   * - Kept pins under another net's Metal2 or Metal3 after routing
     - 1,707
     - 0

Metal-only steppings
--------------------

Stepping A1 is revision A with the ALL_TILES change (configuration register
0x07, see the interface description, section Detect mode), made on A's
routed database with spare cells and new wiring on Metal1 to Metal3 only.
Stepping B1 is the same change on revision B's routed database. The base
layers (every cell in its place, fill included) and every layer from Via3 up
stay exactly as in the base, so a stepping needs new masks for Metal1 to
Metal3 and Via1 and Via2 only.

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - B1
   * - start
     - A's final database
     - B's final database
   * - sign-off configuration
     - ``signoff/ftrk_a1.toml``, with A's limits
     - ``signoff/ftrk_b1.toml``, with B's and A's limits
   * - kept (``[frozen]``)
     - ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``,
       ``outline``
     - the same
   * - held layers
     - Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2
     - the same
   * - function
     - the patched RTL (``eco/a1/``)
     - the same

The change
~~~~~~~~~~

The mask is where the change is cheapest and safest. The header's mask bytes
are ORed with the frame's ALL_TILES bit on their way into the header data
register of the pixel input, so the score buffer holds ones in that frame's
mask slot, and the detector and the miss sweep read them through their
existing paths. No back-end copy of the bit exists, so no path from track
state to the commit decision changes.

The patch adds six registers, listed below with their names in the patched
synthesis netlist. Every one has an asynchronous reset to 0 on its domain's
reset, as every spare flip-flop does.

.. list-table::
   :header-rows: 1

   * - Register
     - Netlist name
     - Domain
   * - set bit (``written.all_tiles_set``)
     - ``u_config.written[8]``
     - fabric
   * - clear bit (``written.all_tiles_clear``)
     - ``u_config.written[7]``
     - fabric
   * - core copy of the set bit (``applied.all_tiles_set``)
     - ``u_config.applied[8]``
     - core
   * - core copy of the clear bit (``applied.all_tiles_clear``)
     - ``u_config.applied[7]``
     - core
   * - pending bit (``pending_front.all_tiles``)
     - ``u_config.pending_front[27]``
     - core
   * - frame's bit
     - ``u_front.u_pixel_in.header_all_tiles``
     - core

DETECT_MODE has no staged value. A write of 1 sets the set bit and clears the
clear bit, and a write of 0 does the opposite, so the last write of a packet
counts. Both bits clear at a fabric reset and when the packet is taken, like
the other written bits. The take edge copies them into the core, and one edge
later the copy of the set bit writes 1 to the pending bit and the copy of the
clear bit writes 0. A fabric reset that reaches the two flip-flops at
different times during a take can therefore only drop the write, and never
applies 0 where the host wrote 1. A staged bit would need a spare flip-flop
with a reset, and such a bit cleared ahead of its written bit gives exactly
that fault.

The configuration unit gives the pixel input the value that the pending bit
takes at the next edge (1 or 0 when the core's copy of the set or clear bit
is set, the pending bit otherwise), and the frame's bit is taken from it at
the beat that accepts the header. A packet that reaches the pending
configuration on the edge after that beat, which gives the frame every other
setting of the packet, then gives it ALL_TILES too. The header data registers
and the frame's bit read only core flip-flops, so a fabric reset on that edge
cannot give part of the header's first mask byte one value and the frame's
bit another.

``make a1-take-reset`` checks the reset case with its own bench, because the
sign-off bench may not reach into the design. With ALL_TILES at 1, a packet
writes 1 again and ``rst_fabric_n`` falls just after the take edge, while the
bench forces one of the two fabric bits low half a cycle ahead of the edge,
first the set bit and then the clear bit. ALL_TILES must still be 1 after
each. ``make a1-ci`` runs it.

``eco/a1/`` holds the patch to copies of ``rtl/``, ``model/``, ``tb/``,
``tests/`` and ``design.json``. ``make a1-src`` applies it to a copy under
``build/a1/src``, and the base sources stay as they are, so make rebuilds
revisions A and B unchanged. ``make a1-synth`` synthesizes the patched RTL
with the base's script. That netlist is what equivalence compares A1 and B1
with.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

``scripts/eco_map.py`` compares the base's final netlist with the patched
netlist. Registers are matched by name, and a random bit-parallel simulation
(4,096 patterns, with every matched register output, macro output and input
port shared, and scan held off) gives each net a signature. A register whose
next state differs has changed, and a register of the patched netlist with no
twin in the base is new. The cone of each changed or new register is walked
back in the patched netlist until it meets a net whose signature, or its
complement, exists in the base. Those nets are tapped where they stand, and
the gates in between are mapped by Yosys and ABC onto the spare gate types
alone. The script then applies the plan to the base on fresh patterns and
stops unless every register, macro input and output matches the patched
netlist. Signatures are not a proof, so sign-off's equivalence check decides.

A new signal may drive at most eight inputs, the Liberty fanout limit, and
a new register's Q counts its scan chain as one of them. Where the mapped
logic drives more, a spare ``buf_4`` takes the loads beyond seven, the last
ones in plan order, so that the driver keeps seven loads and the buffer. The
plan check then runs on the plan with the buffer.

For ALL_TILES the plan changes the D input of the eight header data
registers and adds four registers. With the patch that holds DETECT_MODE as
set and clear bits, mapped against closing-6's A, that takes 31 gates and
one ``buf_4``, since the gate that feeds all eight header data registers
drives nine inputs.

Metal-only ECO
~~~~~~~~~~~~~~

``flow/eco_metal.tcl`` applies the plan to the routed database. A final
database holds no obstructions over the spare pins, so the ECO first makes
them with ``spares::make_obstructions`` (see "Kept pins") and then judges the
base by them. It chooses
the spares by timing (below), and before any edit it checks that no touched
net's wiring would change on Metal4 and above or on Via3 and above. A
touched net keeps its wiring. Only the stub that ends on a pin leaving the
net is cut, and only if that stub lies on Metal1 to Metal3. On the bases
with kept pins (see "Kept pins") each tied pin has a branch of its own,
so a pin that leaves a tie net loses only its branch, and a net left with its
driver alone loses all its wiring. The stepping removes the two obstructions
of every pin that it connects (a moved pin, each pin of a net routed whole
such as a tie-high's output, a pin that rejoins a cut net) before the scratch
DEF is written, so the scratch session and the database it writes lack
exactly those, and the ECO stops if any other obstruction has changed. A
branch's port keeps Metal2 spacing and a wire width off every keep box that
stays. On a base without obstructions (closing-8 and earlier) a tie net often
runs on one Metal2 track over the vias of all its inputs, so each tie net
that loses or gains a pin loses all its wiring and is routed again whole, and
the ECO report lists those nets. The new connections are routed in a
scratch session from the database's DEF, in which every other net is held as
special wiring, and their wires are spliced back into the database. The
router works on Metal2 and Metal3 and reaches pins on Metal1. Every other
net's wiring is held whole, and only cells more than 50 um outside the
routed nets' windows are dropped, since branches that the global router led
outside the windows crossed dropped wires, and one branch's Metal1 crossed a
dropped cell (closing-6's A). Timing may be repaired with spares only,
since sizing and new cells would change the base layers.

A spare is never chosen when another net's Metal2 lies over any part of a
pin it would connect or within 0.21 um of it, where a Via1 pad would break
the spacing (a tie that enters the same cell counts only over the pin), or
another net's Metal3 leaves no point of such a pin
clear by spacing and half a wire width. The router reaches a pin at an
access point of the cell's own choosing and shorts there rather than move,
which is how both spare outputs in dev-s2 failed. The island tie nets do not
count as blocking wires, since each one the ECO touches is routed again
whole. For the same reason a spare whose pin would leave or join a tie net
with any pin under another net's Metal2 is not chosen, nor one whose tie net
has wiring above Metal3 (two such nets on closing-7's A, among them
``spare_10_8_lo``). A flip-flop is not chosen when its spare clock gate's
GATE pin is blocked, or when no clear tie-high can open that gate (see the
end of this section). The ECO writes the first rule that blocks each spare
flip-flop and each blocked pin of the spare clock gates and their ties, with
the blocking nets, to ``eco_metal_blocks.txt`` in the reports folder, with
a line for every free spare cell.

The block report also runs alone on a base, without a plan
(``ECO_METAL_BLOCK_CHECK=1``), as the own checks ``make blocks-check-a`` and
``make blocks-check-b``. It fails when any free spare cell has a kept pin
under another net's wiring. A spare cell's own keep obstructions never block
it and are counted apart from wires, and another obstruction blocks a pin
only where it leaves no point of the pin clear. ``make blocks-check-bad``
plants a Metal2 patch of ``u_front.u_descriptor.window[456]`` over
``spare_4_4_nand2_1/A`` on a copy of A, and passes only when the check fails
on it. ``make blocks-check-near-bad`` plants a 0.2 um Metal2 wire of a
nearby net 0.15 um beside the same pin, and passes only when the check
fails on it.

The spares are chosen in the ECO session, which reads the Liberty files,
the start's constraints and the start's own extraction at the slow and fast
corners. The first choice takes the nearest free spare of each type (and of
the right clock for a flip-flop). An item that reads a tapped net whose
driver has drive 1 or 2 counts that driver among the points it must reach,
so that the first choice puts the logic beside weak base drivers. Each
spare's pins are judged once, before any trial, since a pin that a trial
has moved onto a new net reads as blocked. Each plan item then tries the 20 nearest
free spares of its type around the points it connects, and every tapped or
new signal is offered a spare ``buf_4`` near its driver or near the centre
of its loads. A trial connects the whole plan in the session, opens the
spare clock gates of the flip-flops it uses, and times the design. The
changed nets carry estimated wires as a load (``set_load``), which takes the
place of their extracted parasitics:

* a new net is a spanning tree over its pins,
* a tapped base net keeps its routed length on each layer and gains, for
  each new pin, a branch to the nearest point of its Metal2 or Metal3 wiring
  or of a base pin,
* a span that a macro lies across from side to side goes round the
  macro's nearer end and back, and stacked macros count once,
* a tapped net's base wire counts at its capacitance in the start's
  extraction, and a new branch at 0.156 fF/um, the mean of the fitted
  Metal2 and Metal3 values (0.137 fF/um, see "Parasitic estimates") and the
  wire error of 0.019 fF/um, scaled by 1.12 for setup and 0.88 for hold.

The wire error was measured on the 76 changed nets of run dev-e5's A1
(runs/dev_eco6.rst): their new wire extracted 1,027 fF above its estimate
over 47,391 um, 0.019 fF/um at the nominal scale, because routes ran 4.9%
longer than the spanning trees and extracted at 0.149 fF/um. The tapped net
``_26261_`` (driver ``_62920_/X``) carried all of its 40 fF error in the
1,640 um of new wire, and with both corrections it would have been
estimated at 316.1 fF, over the 300 fF limit, where the choice had read
281.9 fF. The ECO writes its estimates to ``eco_metal_estimates.txt``, and
the report after extraction gives estimated against extracted load for
every changed net.

The detour rule follows ``eco_n17`` on closing-6's A, whose 307 um between
islands 8_5 and 8_6 routed as 1,045 um round two table macros and left its
``o21ai`` at 2.19 ns of output slew. With the rule the choice there put
``eco_n17`` at 617 um and 1.48 ns estimated, and it routed at 635 um and
1.48 ns. Wire resistance is left out, since a
spare gate drives through several kohm and 500 um of Metal2 adds about
0.2 kohm. A trial is kept when it
scores better, compared in this order: its misses, its idle cost and the new
logic's worst setup slack. Misses add up the design's worst slack below zero
at either corner (ten times), the shortfall of every new endpoint under
0.3 ns of setup slack at the slow corner and under 0.05 ns of hold slack at
the fast corner, each changed net within 10 fF of the 300 fF load limit,
the slew of every pin of every changed net over its target (in ns), and
idle cost over the allowance (ten times). Once no changed net breaks its
slew target or a repeater's reach, each net within 10 fF of the load limit
gets the same trials of its ends as a slew repair. On closing-14's A that
moved ``tap_2``'s repeater beside its driver and took ``net26221`` from
370.3 to 285.3 fF estimated (288.7 fF extracted, run dev-a1u). The choice
stops after three passes or a pass that keeps nothing. On closing-6's A it takes about 4,000
trials in 4 to 5 minutes.

A changed net is every net that gains or loses a pin, tapped base nets
included, and the island tie nets aside. Before routing each of its pins
works to its slew limit less the global-route margin of 20% (0.6 ns for
the 0.75 ns data limit), since the estimated wires read up to 1.27 times
below extraction, as global route's do (see "Margins before routing"). A
pin that already stood above that on the same net in the start keeps its
start slew as its target, because the ECO can change neither a base net's
wiring nor its driver. On closing-9's A the choice scored the slew of spare
outputs only, and a repeater on a tap was kept only where it improved that
score. Eight tapped nets, with weak base drivers such as ``_73318_/Y`` and
the ``u_config.word_data`` flip-flops, then drove 690 to 1,030 um of new
branches at 0.93 to 1.40 ns estimated, and the check before routing stopped
on their 44 pins.

Each opened spare clock gate counts its upper idle cost from "Spare clock
gates", 0.4 points of full load for a core gate and 0.16 for a fabric gate,
against the allowance of 2.0 points over the base. Two flip-flops on one
gate count it once, so the choice moves new registers onto gates that are
already open where timing allows.

Hold is judged at the fast corner against the 0.05 ns target. The clock of
a spare flip-flop can arrive up to about 0.3 ns after that of a base
register beside it, which takes hold slack from paths into the spare, and a
hold shortfall moves the choice toward a longer path or a kept repeater. No buffer is added for hold alone, and a hold
miss that the choice cannot remove stops the ECO.

A buffer is kept only where its trial scores better, so repeaters follow
from slack and slew, not from a fixed length. The length a spare can drive
within the slew target follows from the Liberty tables at the slow corner
(input slew 0.33 ns) and the branch capacitance of 0.175 fF/um there:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load at 0.6 ns output slew
     - Wire at that load
   * - ``nor2_1`` (rise)
     - 45 fF
     - about 260 um
   * - ``nand2_1`` (fall)
     - 63 fF
     - about 360 um
   * - ``buf_4`` (rise)
     - 374 fF, above the 300 fF load limit
     - about 1,580 um to 300 fF with eight 3 fF loads

A spare gate of drive 1 thus reaches about 260 to 360 um, less than two
island steps, and a ``buf_4`` about 1,580 um, where the load limit binds
before the slew. A ``buf_4`` that would drive beyond that reach counts as a
miss in the choice and stops the check before routing. The wire's own delay at that length is about 0.1 ns
(0.44 ohm/um). Only one repeater stands on a signal, so a branch longer than
that would stay over the target and count as a miss.

A tap counts on its base net as load, with the net's own wiring, and a tap
candidate whose base loads and new loads would exceed eight is passed over
for the next candidate that the map found. A tap's repeater near the base
driver keeps the long branch off that driver. At the end of each pass,
every tapped net with a pin over its target is offered its tap's repeater
on the ``buf_4`` spares nearest its base driver, worst tap first. Each
candidate net of the tap that stays within eight loads is tried with the
buffers nearest its own driver, a buffer held by the repeater of a new
signal included (that repeater is then left out), and the trial with the
fewest misses is kept if it has fewer than the choice so far. The next pass
may still move the buffer or leave it out.

Neighbouring islands stand about 400 um apart on their staggered lattice,
more than a gate of drive 1 reaches, and one item moved at a time cannot
close such a gap where each end also feeds its own island. After the taps,
every changed net with a pin over its target is therefore repaired, worst
first. Each spare on the net tries the nearest spares of its type at the
net's other end, free ones or one that another item holds (the two swap),
and the net's signal tries its repeater on the ten ``buf_4`` and two
``mux2`` spares nearest its driver, or none. A repeater on a ``mux2`` takes
its signal on both data inputs and its select on the island's tie-low. A
repeater whose driver and loads then stand in one island is left out.
Where no such trial has fewer misses, the six best trials that lower the
net's own excess are extended with the trials of the worst net each leaves
over its target, up to three moves together, and the best combination is
kept if it has fewer misses than the choice so far.

Every tapped net takes its branch on the part of its wiring that reaches
the driver on Metal1 to Metal3, and the estimate measures the branch from
there. A gate on wiring that meets its driver only through Via3 or above
has no diffusion to drain its charge while Metal2 and Metal3 are made, and
closing-6's sign-off read antenna ratios up to 423 on such taps. A net
that also loses a pin, as the pixel input's data nets do when a header data
register leaves them, can have a stub that climbs to Metal4 before it meets
the driver's side. Its stub then ends at the nearest Metal3 wire below the
climb, and the wiring beyond stays on the net without a load. A via at that
end whose lower pad would be left alone is cut with the stub, since it
broke the Metal2 minimum area on ``net26172``. That end may be the Metal3
right above the leaving pin, though never Metal2 there. On closing-12's A
the D pin of ``header_data[4]`` sits under a via stack of ``net26220`` to
Metal4, and no other end kept the held layers.

A branch's port keeps 1 um off power wiring on Metal2 and Metal3, a power
via counting with its whole outline, wherever its net offers another place.
The router's Metal2 from a port on a driver's Via2 below a VSS via stack
ended 0.175 um from the stack's pad (``_35849_`` on closing-7's A).

The same session then checks the chosen plan and stops, with nothing
written, on any of:

* a negative setup or hold slack at either corner,
* a changed net over eight loads or over 300 fF,
* a pin of a changed net over its Liberty slew or capacitance limit,
* a pin of a changed net over its slew target,
* idle cost over 2.0 points.

The log and the report list each changed net's driver, fanout, new wire
length, load and slew, and the worst paths to the new endpoints. ``make
a1-timing-stop`` shows the stop on the choice by distance alone, which
closing-6's ECO made. With the earlier patch, and the split of the fanout
of nine, the estimate read -1.210 ns of slow setup and 320.3 fF on
``u_config.word_data[25]``, where sign-off read -1.521 ns and 337.8 fF on
the routed result of that ECO. With the patch that holds DETECT_MODE as set
and clear bits it reads -3.975 ns and three pins over the Liberty slew
limit.

A kept wire can still lie over a pin that leaves its net, as where the
branch's port sat on the Via2 above a D pin. Every kept Metal2 shape within
Metal2 spacing of a leaving pin is taken out of the net, a segment only
over that window, after a check that the piece holds nothing above Metal3
(the ECO stops otherwise). Wiring that is left dangling goes with it, and
the router joins the net's parts again on Metal1 to Metal3 together with
the new branches. The report lists each removed piece with its net and
layers.

The scratch session's detailed route ends after its 16th iteration. The
markers on the held wiring never clear, so the router would run to its
20th, and on closing-14's A the 17th iteration, which rips up whole
regions again, drew ``eco_n17_rep`` across a base net's Metal2, a short
that the last three kept (run dev-a1u). The limit was tried on closing-14's
bases only.

In the scratch session each routed net's own wiring is held on a special
net named ``<net>__held``. The router reads a special wire as a path
extended by half its width at each end, so every held segment is entered
shortened by that much. A short between a net and its own holder is left
out of the count where the marker lies on the holder's shapes, since the
two are one net once spliced. Every other marker counts. After splicing,
the router's rule check (``check_drc``) runs on windows 2 um around every
changed net's new and removed pieces, and any marker there counts too. The
ECO stops on any counted marker and writes no database.
``make a1-short-stop`` shows the stop on a copy of the start with a Metal2
patch of an untouched net planted over the first rewired register pin.

The antenna rules are checked on every changed net once the wiring is
spliced, with the rule deck's ratios (``check_antennas``), tapped base nets
included. The router knows no antenna rule, and a gate at the end of a long
Metal2 leg that meets its driver only through Metal3 can collect more than
the cumulative ratio of 200 allows (about 230 um of Metal2 on a ``mux2``
input). The global router's jumper repair (``repair_antennas
-jumper_only``) inserts none there on closing-6's A. Each net with a Metal2
miss therefore loses its new wiring and is routed again in a second scratch
session, with a Metal2 blockage ring 2 um wide around each such pin and a
hole 0.6 um beyond the pin, so that the route climbs to Metal3 at the pin
(``eco_tap_17_rep`` on closing-6's A and B, 204 before). A pin with another terminal of its net inside the ring gets no ring.
Any net still over a ratio then stops the ECO with nothing written. The ECO
adds no diode, and no antenna estimate is made before routing. The report
gives each changed net's worst cumulative ratio against its limit.

After the flow's report and GDS steps, the result is extracted and timed in
sessions of their own, and the report lists each changed net's worst wire
delay to a load and its driver's slew there. It also gives, for every pin
of every changed net, the slew limit, the start's slew on the same net, the
estimate before routing and the extracted slew. After routing a pin works
to its limit less the ECO's margin of 10% (0.675 ns for the data limit), or
its start slew where that is higher. The timing phase stops the make target
on a negative setup or hold slack at either corner, on a changed pin over
that target, or on more pins over a Liberty slew or capacitance limit than
the start had. The database is written by then, and the report marks it as
stopped.

Each spare flip-flop will hang on a spare clock gate
(``spare_clkgate_<core|fabric>_<k>``, an ``sg13g2_slgcp_1``) whose GATE is
on a tie-low, with an unloaded tie-high beside it. The ECO walks back from
each flip-flop it uses through clock buffers to the gate's GCLK and moves
the gate's GATE pin to the tie-high's net, routed like every other new
connection. Where another net's wiring blocks that tie-high's pin, GATE
moves instead to the net of the nearest other spare clock gate's tie-high
with a clear pin, within 80 um of GATE, and several opened gates may share
it. The gates stand in two rows near their clock roots, where one signal's
Metal3 can cross a whole row of tie-high pins. On closing-7's A,
``cfg_tdata[0]`` crosses five fabric tie-highs and the lifted clock net
``clklift_eco_fabric_net30559`` a sixth, and with each gate's own tie-high
no fabric flip-flop of the 40 was clear. The report lists the opened gates. ``make a1-gate-check`` runs
the ECO's precheck on a copy of the start and adds the gates first to a
base that has none (closing-6's bases carry 69, and on closing-6's A it
found 4 flops in use on 2 gates, both opened). The gates and their ties are never taken as
spare logic.
