Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each finding below kept its failing case, and the
plan was changed as the fix column says. The last column names the test or
run that covers the case. Bench runs are those of ``tb/ftrk_tb.sv``, listed in
the verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame's miss sweep ran after the next header had rewritten the one
       mask in SB, so tracks were charged by the wrong mask. New settings
       reached the old frame's last batches, and an empty frame gave no FRAME
       record.
     - high
     - Two-bit frame tags and a frame-end queue entry for every frame. SB
       keeps two masks by tag. The back end switches settings and sweeps at
       its own frame boundary. Batches never mix frames.
     - Bench runs ``directed`` (empty frame, mask changing between frames
       under a busy matcher) and ``config``.
   * - R2
     - Track T and candidates A (distance 20) and B (distance 30) in one
       frame: split across batches, B matched the updated T too, so stacked
       markers chained into one track, and records depended on timing.
     - high
     - Batches of exactly LANES candidates in queue order, shorter only
       before a frame end. A track matched or inserted in the current frame
       is not eligible.
     - Bench run ``lanes`` (lane conflicts, stacked markers), compared with
       the model, with random output stalls.
   * - R3
     - Yosys ties a gate's test enable low, and ``sg13g2_lgcp_1`` has none,
       so a bank gated on a shifted ``accept`` flop missed shift edges.
     - high
     - Fine gates map to ``sg13g2_slgcp_1`` and scan insertion connects every
       test enable to ``scan_en``.
     - Scan shift simulation through every chain on the scanned netlist.
   * - R4
     - A core reset cleared a record held on the port with ``trk_tvalid``
       high. The host kept 256 tracks that had been invalidated, and a
       configuration packet in flight was cut.
     - medium
     - The output register and the parser are cleared only by the fabric
       reset. ``cfg_tready`` is low during either reset. A FRAME record with
       reset flags comes first after a reset.
     - Bench runs ``reset_core`` and ``reset_fabric``.
   * - R5
     - Corners at x = 100, 102, 104 and 106 during an 8-cycle load of a
       single-port queue were lost, or the load took 18 cycles, not 12.
     - medium
     - Queue writes take priority. The load fetches one candidate at a time,
       each 4 cycles after its request or 5 behind a queue write: about 25
       cycles at 6 lanes (at most about 31), so a batch every 299 cycles
       (at most about 305) and 67 batches a band at worst.
     - Bench run ``overflow`` (corners every second pixel during loads).
       ``workload`` reports the batch figures.
   * - R6
     - The table holds 256 tracks, so a band figure counted as table writes
       could never exceed 32 per lane.
     - medium
     - ``band_corners_per_lane`` counts candidates resolved by a batch
       (matched, inserted or refused as table-full) in a band without queue
       drops.
     - Bench run ``workload``.
   * - R7
     - Five macro pairs in the matcher column stacked to 1,666 um against a
       1,610 um core, and 139 um streets held the slices at 73% to 89%.
     - high
     - TS and QC move to the back-end column, turned 90 degrees. The matcher
       column keeps four pairs with streets of about 219 um.
     - ``flow/floorplan.tcl`` and ``scripts/check_floorplan.tcl``, and the
       congestion map of the first placement.
   * - R8
     - With an 8-deep record FIFO, a 20-cycle output stall at 10 lanes held
       the table for 305 cycles.
     - medium
     - A 16-deep FIFO, and a batch starts only with LANES free entries.
     - Bench run ``backpressure``, which checks ``batch_cycles_max`` of every
       FRAME record against 280.
   * - R9
     - A 0.4 ns early tap on the macro clocks left 0.2 ns of the 0.6 ns skew
       limit, and insertion delay to a sink 2.8 mm away was 2.5 to 3.4 ns.
     - medium
     - Macro lead of 0.2 to 0.25 ns, a delay cell per macro input for hold,
       and a trunk with long buffer spacing and wide wires, measured at the
       first tree.
     - The project's clock skew and insertion script on the first clock tree
       and at sign-off.
   * - R10
     - The cell ceiling of 66,000 allows a 99,000-cell netlist, and the
       limits hold no skew or insertion goal.
     - medium
     - None to the ceiling, which only stops a runaway count. The size
       target is the specification's figure from the first synthesis, and
       the project's own script measures skew and insertion over every sink.
     - Cell count per unit in the specification; the skew and insertion
       script.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A stored 2-bit frame tag wraps: a track seen in frame 0 and unchanged
       through frames 1 to 3 was excluded in frame 4 as already seen, and
       its corner was inserted again.
     - high
     - TS holds a seen bit, set on match or insert and cleared for every
       valid track by the frame-end sweep.
     - Bench run ``directed`` (track matched again in frame 4).
   * - C2
     - After a core reset the block expects 640 x 480, the ISP sends 320 x
       240, and the next header arrived while the frame was open. A batch
       waited for a frame end that never came.
     - high
     - ``pix_tuser`` always starts a header and closes an open frame with
       its frame end. Beats outside a frame are discarded.
     - Bench run ``short_frame``.
   * - C3
     - Under a long record stall, a second frame's end found no queue entry,
       and a third frame's mask overwrote an unfinished frame's, so live
       tracks were charged from a wrong mask.
     - high
     - Two queue entries are kept for frame ends. A frame refused at its
       header stores no mask, writes no frame end and charges no misses, and
       is counted in the next FRAME record.
     - Bench run ``backpressure``.
   * - C4
     - A reset of one domain cleared the record FIFO's other side
       asynchronously, so a mixture of two records or a stale record could
       be held on the port.
     - high
     - The reading side stops loading the output register through a
       synchronizer, and then each side clears its own pointers synchronously
       to its own clock.
     - Bench runs ``reset_core`` and ``reset_fabric``.
   * - C5
     - A packet that reached the pending copy between a frame's header and
       the back end's frame boundary gave detection with old settings and
       matching with new ones.
     - medium
     - Back-end settings are saved by tag at the header, so one packet takes
       effect at one frame for all units.
     - Bench run ``config``.
   * - C6
     - TS and QC are turned 90 degrees, so their Metal4 supply pins run
       parallel to the Metal5 straps and met them only by chance.
     - medium
     - Each TopMetal1 strap is joined by a via stack to every Metal4 supply
       pin of its own net that it crosses on the turned macros; each net's
       straps repeat every 50.4 um, so every pin is crossed. (Route-1 laid a
       Metal5 strap over each pin instead, which covered the macro in Metal5.)
       The grid script counts the vias on every supply pin shape and checks
       that each reaches TopMetal1.
     - ``flow/pdn.tcl`` and the sign-off checks ``macros`` and ``grid``.

Second review: clock trunk and revision B
-----------------------------------------

The scripted clock trunk (specification section "Clock tree") and the plan
for revision B were reviewed in the same way once they were written. The
figures are estimates from the kit's Liberty tables and hand wire delays.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The SRAM lead cannot carry the SRAMs' input hold. A register driving
       ``A_DIN`` directly has 0.25 + 0.33 - 1.01 - 0.05 = -0.48 ns of hold
       slack at the slow corner (``A_DIN`` hold 1.01 ns) and about -0.17 ns at
       the fast one, where the lead shrinks to about 0.125 ns. About 1,140
       pins are affected.
     - medium
     - The lead is kept for the SRAM read path, which needs it. Input hold
       is closed by hold repair (delay cells on the macro inputs) at the
       tree step, at global route and in the ECO stage, which repairs at
       every corner with a margin of 0.1 ns.
     - Sign-off ``slack`` (hold at the slow and fast corners) on the closing
       run.
   * - T2
     - A tap holds at most 8 leaf buffers of 64 registers, 512 in all, and
       the record FIFO puts 1,040 core-clock flops under one gate in one
       region, so its tap needs 17 leaf nets or a third builder level
       (about +0.19 ns).
     - medium
     - Not yet changed: the builder adds the third level, which the trunk
       runs show as the latest registers. Splitting such a group into
       ceil(n / 512) taps with their own branches is the next change to the
       trunk script.
     - The project's clock tree report (skew, insertion) on the closing run.
   * - T3
     - The ``sg13g2_buf_4`` that stands in for a gate on the ungated branch
       is 0.105 to 0.182 ns faster at the slow corner than an
       ``sg13g2_slgcp_1`` with its fan, which uses up to a third of the skew
       limit.
     - medium
     - Not yet changed. The proposed fix is an ``sg13g2_slgcp_1`` with its
       enable tied high in place of the buffer, so both paths use the same
       cell at every corner.
     - The project's clock tree report on the closing run.
   * - T4
     - A coarse gate driving two ``buf_16`` has an output slew of 233 ps, so
       its fan takes 0.230 ns against a budget of 0.20 ns.
     - low
     - Covered by the 0.2 ns between the budget's total and the limit.
     - The project's clock tree report.
   * - T5
     - The hub drives 11 coarse gates and the ungated buffer, 12 loads,
       against the fanout limit of 8.
     - low
     - The trunk script splits every clock buffer over a fanout of 8 after
       the builder (9 buffers split in cts-trunk-4).
     - Sign-off ``electrical`` (fanout) on the closing run.
   * - T6
     - The record output registers stand about 1,070 um from revision B's
       pins, not within 200 um as the plan said. Moving them would stretch
       their frozen clock leaves by about 850 um, with 330 to 360 ps of clock
       slew against 150 ps.
     - low
     - The registers stay where revision A placed them and the ECO drives
       the new pins through data buffers. The path keeps about 2.9 ns of its
       4.2 ns at the 5.5 ns budget. The specification states the distance.
     - Revision B's sign-off (``slack``, ``frozen``) and its disturbance
       record.


Spare cells and the metal-only steppings
----------------------------------------

The plan for spare islands and the ALL_TILES steppings A1 and B1
(specification sections "Spare cells" and "Metal-only steppings") was
reviewed in the same way before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every register is a scan flip-flop. A spare flip-flop left out of the
       chains, or a plain one, fails the scan flush and the floorplan check's
       chain and test-enable counts in A and B, and once an ECO uses it the
       ALL_TILES register sits outside every chain.
     - high
     - Spare flip-flops are the design's scan flip-flop, with SCE on
       ``scan_en``, reset on their domain's reset and D tied low, stitched
       into their domain's chain in the base. The ECO rewires only D and Q.
     - Scan flush and floorplan check on A and B with spares, and on A1 and
       B1 after the ECO (own checks of run closing-6).
   * - S2
     - Carrying ALL_TILES into the back end puts an OR from spares and up to
       500 um of wire on the paths from track state to the commit decision
       (+0.29 ns at closing-5's global route), whose placer buffers a
       metal-only change cannot resize, so A1 and B1 miss setup. The plan's
       "every tile" also contradicted the rule that rows beyond the mask are
       never changed.
     - high
     - ALL_TILES is applied where the header writes the mask: the mask bytes
       are ORed with the frame's bit, so the score buffer holds ones and the
       detector and sweep read them through unchanged paths. Rows beyond the
       mask stay unchanged.
     - Bench run ``all_tiles`` of the patched testbench (all-zero mask with
       the bit set, cleared again, set by a packet while a frame is open,
       incomplete headers, HEIGHT 500, each reset), and sign-off timing of
       A1 and B1.
   * - S3
     - The stock metal-only procedure destroys and reroutes each touched
       net. A touched net that crosses the matcher column on Metal5 loses its
       Metal5 and Via3/Via4 shapes when rerouted on Metal1 to Metal3, and the
       held-layer check fails.
     - high
     - A touched net keeps its wiring and only the new branch is routed. The
       ECO script checks by query, before any edit, that no touched net's
       wiring changes on Metal4 or above or Via3 or above, and stops
       otherwise.
     - The ECO's stop on a bad input (``make a1-precheck-stop``), and
       ``[frozen]`` layers in the sign-off of A1 and B1.
   * - S4
     - The change needs two fabric registers near the configuration unit and
       core registers beside them and in the front end. Islands there carried
       only fabric flip-flops, a spare's clock cannot be changed later without
       editing the tree on Metal4 and Metal5, and the floorplan check measured
       the distance to any island, whatever its clock.
     - medium
     - Islands within 250 um of the configuration or record unit carry two
       flip-flops of each clock, and the floorplan check holds the 250 um
       reach for each clock separately.
     - Floorplan check on A with spares, seen to fail once on a removed
       island (``make spares-bad``).
   * - S5
     - A1 and B1 have no locked limits file of their own for the change's
       targets.
     - medium
     - Not taken. A1 and B1 are held to their base revisions' limits, which
       their configurations include, as an ECO must be. The change's own
       targets (spares used, masks changed, slack before and after) follow
       the implementation and stand in the ECO's report and the run record,
       beside the ``[frozen]`` table of each configuration.
     - The ECO report and run record of A1 and B1 (closing-6).

Spare cells, second attempt
---------------------------

Development run dev-s2 built both bases with spare islands and showed four
faults: a 1,976 um unbuffered fabric leaf over three islands (511 ps
against the 150 ps clock-pin slew limit), idle power up from 8.4% to 13.8%
of full load from the spare flip-flops on ungated leaves, an ECO router that
stopped at 29 violations, and a setup loss of 0.114 ns with no diagnosis.
The revised plan (spare flip-flops behind spare clock gates closed in the
base, fabric spare branches built by the tree step, a clean metal-only
route) was reviewed against the requirements, the whole plan and the design
as built, before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan left the fabric spare branches to the trunk planner, which
       builds only the core clock. The fabric builder, with its dev-s2
       settings, hangs the spare flip-flops of several islands on one
       unbuffered leaf (1,976 um, 511 ps against 150 ps). The closed gate
       hides those pins in functional mode, so A and B fail slew in scan
       shift mode, and A1 and B1, which open the gate, fail in functional
       mode too.
     - high
     - The tree step builds the fabric spare branches itself: spare gates
       near the fabric root, one per region, buffered segments of at most
       800 um, a leaf buffer at each island, nothing below a spare gate left
       to the builder. Spare branches are judged for slew, skew and
       insertion in shift mode.
     - Clock-pin slew in both modes on A, B, A1 and B1, and the clock tree
       report of each clock in shift mode with the spare flip-flops counted
       (own checks of run closing-6); ``scripts/spare_branches.tcl`` at the
       tree step and at global route.
   * - T2
     - In A1 the eight header data registers' D pins leave their nets. In
       dev-s2 four real shorts came from a kept Metal2 wire that still
       crosses such a pin and runs on to other loads, so cutting the wire
       back at the pin opens the net, and trimming only a dead end leaves
       the shorts. Three spacing faults and two unnamed violations of the
       same report had no fix.
     - high
     - The piece of kept wire over a freed pin is taken out of the net,
       after a check that it holds no Via3 or above, and the gap is routed
       again on Metal1 to Metal3 with the new branches. Every violation of
       dev-s2's report is traced to its cause before the next run.
     - The ECO's report, which lists each removed piece and its layers, and
       router and sign-off DRC of A1 and B1 clean (run closing-6).
   * - T3
     - The plan held a touched net's kept wiring on the net itself. This
       router ignores special wiring on a net that it routes and moves
       wiring marked FIXED, so the kept wiring would either go unchecked by
       the router or be ripped up and rebuilt, which breaks the rule that a
       touched net keeps its wiring.
     - medium
     - The kept wiring stays on its separate holder net. Only markers
       between a net and its own holder that lie on the holder's shapes may
       be left out of the stop count, and the spliced windows are checked
       for spacing and minimum-step faults before the database is written.
     - The ECO's stop on a remaining violation, seen to fail once, and
       sign-off DRC and ``frozen`` (layers held) of A1 and B1 (run
       closing-6).

The closed spare gates add about 0.1 mW at the hub, so the bases' idle
target of 9.4% is reachable, and about 27 gates at the hub need four hub
buffers within the fanout of 8. Core clock-pin slew and the 250 um reach
hold. An estimate from Liberty figures puts A1's two core branches and one
fabric branch, once opened, at about 1.7 points of idle against the aim of
2.0, which leaves little margin.

Spare cells, third attempt
--------------------------

Run closing-6 signed off both bases with closed spare gates, ``record``
aside. The steppings, built afterwards on closing-6's bases, routed clean
but failed ``equiv`` and ``rtl`` on the eight header data registers,
``slack`` by 1.521 ns, ``electrical`` and ``antenna``. Revision B's
floorplan check failed on the spare reach near its north record port, and
A's setup fell to +0.053 ns on the window unit's column-select broadcast.
The revised plan (equivalence traced from sign-off's unproved points,
DETECT_MODE coded as two written-kind bits, an ECO timed before it routes,
islands planned for both revisions, a planned broadcast) was reviewed
against the requirements, the whole plan and the design as built, before
any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The repeater and antenna rules covered only new nets. Both
       capacitance misses of closing-6's A1 were on tapped base drivers
       (``_62920_/X`` 338.5 fF and ``u_config.word_data[25]`` Q 337.8 fF
       against 300 fF), which a metal-only change cannot resize. One antenna
       miss (``net26173``, Metal3, ratio 248 against 200) was on a tapped
       base piece that reaches its driver only through Via3 or above, where
       a Metal3 jump changes nothing.
     - high
     - A tap counts as added load and antenna area on its base net, with
       the base wiring. Where a limit would break, or the tapped piece
       reaches its driver only through Via3 or above, the branch starts at
       a spare buffer on the driver's side of the tap. The stop before
       routing covers the tapped base nets.
     - The ECO report's load and antenna ratio of each tapped base net
       before and after, and sign-off ``electrical`` and ``antenna`` of A1
       and B1 (run closing-7).
   * - U2
     - An own simulation of the written A1 netlist with the DETECT_MODE
       cases would copy sign-off's gate simulation, which already ran those
       cases on closing-6's A1 and B1 and passed. It could not fail on the
       netlist that equivalence rejects.
     - medium
     - No own simulation. The difference is traced from sign-off's list of
       unproved points and replayed on the patched RTL and on A1's netlist.
       A functional difference becomes a directed testbench case, and a
       pairing difference is written down with its registers.
     - The run record of the trace (run closing-7), and sign-off ``equiv``
       and ``rtl`` of A1 and B1 (run closing-7).
   * - U3
     - The floorplan check also requires an island farther than 270 um from
       every configuration or record cell to hold one clock. Islands
       ``spare_10_8`` and ``spare_12_8``, 63 and 80 um from B's north record
       port buffers, passed A's check with one clock. Given fabric
       flip-flops for B, they would fail A's and A1's check.
     - medium
     - The check judges both sides of the both-clocks rule against the same
       union of A's and B's record port positions that the island planner
       uses.
     - The floorplan check on A, B, A1 and B1 (run closing-7), and the
       check seen to fail once on a copy with such an island stripped to
       one clock.
   * - U4
     - The patch kept the staged ALL_TILES bit without reset, as the base
       keeps staged fields, but its spare flip-flop resets on the fabric
       reset. With ALL_TILES applied as 1 and a packet writing 1 again, a
       fabric reset that clears the staged spare before the written spare
       at the core's take edge applies 0. The interface promises that a
       fabric reset alone keeps the applied configuration.
     - medium
     - DETECT_MODE is coded as two written-kind bits, write-set and
       write-clear, both reset to 0, so a reset can only drop the write.
       Every new register has the asynchronous reset that its spare
       provides.
     - The directed testbench case with a fabric reset at the take edge and
       each bit forced clear first, seen to fail on the earlier patch, and
       sign-off ``equiv`` (resets) of A1 and B1 (run closing-7).

The reader also noted, without a row, that the spare choice must count the
idle cost of each spare gate that it opens, that spare flip-flops arrive up
to about 0.3 ns after the base registers beside them, so hold is read and
repaired at the fast corner, that the estimate before routing must use the
new nets' global routes because Metal1 to Metal3 routes detour round the
macro columns, that new wiring through the window and detector area can
couple onto the base's worst path, and that diodes as an antenna fix would
need ``sg13g2_antennanp`` in both bases' island mix. Moving the OR to where
the detector assembles the header was not taken. It is the next change to
the patch if the timed ECO cannot meet setup on the single-cycle path from
the configuration unit to the header registers.

Release 1.4 bases
-----------------

Run closing-8 gave revision A SIGNOFF OPEN with only ``record`` open, and
revision B missed setup by 2.5 ps on the track-state read to the commit
decision, a path that B's ECO may not touch. The steppings stopped in the
spare choice, because base wires on Metal2 and Metal3 crossed the spare pins,
and 216 data nets ended over 0.75 ns at sign-off. The revised plan (spare
pins kept clear by routing obstructions, the data slew rule held to sign-off,
base ECO rounds until 0.03 ns of setup, the tapped net's wire error) was
reviewed against the requirements, the whole plan and the design as built
(the closing-7 and closing-8 records, the spare placement and ECO scripts,
the kit's LEF), before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A routing obstruction binds every net. The spare flip-flop's D pin is
       a Metal1 shape reached only by a Via1 whose Metal2 pad lies on it,
       and about 500 spare pins are tied in the base. Obstructions over them
       cut the base's own tie wiring, and detailed routing stops on pin
       access (DRT-0073). A hole left for the tie's via is open to every
       other net too.
     - high
     - The tied pins' own wiring inside an island is drawn and fixed before
       global route, and the Metal2 and Metal3 obstructions cover the kept
       pins around it.
     - Both bases route with 0 DRC and LVS passing, and the block report on
       each base (run closing-9).
   * - V2
     - The spare clock gates and their ties are placed beside their first
       island after global placement and moved to the hub and the fabric
       root at the tree step. Obstructions made with the islands would stay
       at the old places, leave the gates' pins exposed where
       ``cfg_tdata[0]`` crossed five tie-highs, and a stale Metal2
       obstruction over an ordinary cell that legalization put there stops
       routing.
     - high
     - The obstructions are made at the end of the tree step, after the last
       move, from the pins by query, and the floorplan check compares each
       obstruction with its pin.
     - The floorplan check on A and B (run closing-9), seen to fail once on
       a copy with one obstruction shifted 2 um off its pin (``make
       spares-keep-bad``, run dev-obst).
   * - V3
     - The ECO's scratch session routes from a DEF written with the
       obstructions, so a stepping on a base that keeps them could connect
       no spare pin, and the block report, which read only nets' wires,
       would be met by the obstruction itself. Removing the obstructions
       after A's base ECO instead leaves B's ECO, which routes again and
       moves port buffers 66 and 85 um from two both-clock islands, to
       chance.
     - medium
     - The obstructions stay through revision B's ECO. A stepping removes
       exactly the obstructions over the pins that it connects, in its
       scratch session and in the database that it writes. The block report
       counts obstructions apart from wires.
     - The block check on A and B (``make blocks-check-a`` and
       ``blocks-check-b``, run closing-9, seen to fail once on a copy with a
       Metal2 wire planted over a spare pin, ``make blocks-check-bad``, run
       dev-eco6), and A1 and B1 built on closing-9's bases by ``make
       signoff`` (run closing-9).
   * - V4
     - The first keep-clear list held only flip-flop D, the clock gates'
       pins, buffers and ties. The ALL_TILES change maps onto 31
       combinational spares and one ``buf_4`` and takes the new registers'
       Q to new loads, so those pins would stay under other nets' Metal2 by
       chance. Dev-s2's Metal2 shorts at spare pins and two ``o21ai``
       outputs in dev-s2 and dev-e1 were such pins.
     - medium
     - Every signal pin of every spare cell is kept clear, every
       combinational input and output included, with V1's treatment of tied
       inputs. Flip-flop Q is left out: it drives its scan chain, and the
       router shorted a chain net into an obstruction over Q in a test block
       of run dev-obst, while a fixed stub left the net open.
     - The block report on A and B for every spare type, and the cost at
       global route in the run record (run closing-9).
   * - V5
     - The tapped net ``_26261_`` carries 1,640 um of new wire and three
       loads, estimated at 281.9 fF and extracted at 321.2 fF. Its base
       part is known from extraction, so the 39 fF error lies in the new
       wire (about 0.024 fF/um). Adding the error only to the tapped-net
       check would put a spare ``buf_4`` at the driver's side, which then
       drives the same new wire with no error added (about 299 fF
       extracted), and a ``buf_4`` at the specification's 1,800 um reach
       would extract at about 342 fF.
     - medium
     - The measured error per micron of new wire is added on every changed
       net, new and tapped, and in the repeater length rule.
     - The ECO report with estimated against extracted load on every
       changed net, and sign-off ``electrical`` of A1 and B1 (run
       closing-9).
   * - V6
     - Found in closing-9's first attempt (commit 6d7e984), after the plan's
       review: the detailed router rips up the nets on both sides of a
       spacing marker, a tie net's fixed wire included, and cannot route a
       tie net again under the obstructions over its own pins. The base
       ECO's route left ``spare_8_4_lo_1`` without a wire beside the new
       ``net30411`` (run dev-10) and the ECO stopped on unrouted nets.
     - high
     - Both ECOs give a tie net without a wire its start's wire before each
       detailed route, and after the last route ``spares::mend_ties`` puts
       it back and routes again the nets that the markers name against it,
       up to three rounds; a tie net still without a wire stops the ECO.
     - Dev-10's base ECO (one tie wire given back, no mending round, the
       ECO's stop before the fix), and the ECO logs of A and B in closing-9.
   * - V7
     - Found in closing-9 (commit fb6c587): the detailed router takes a tie
       net's fixed ordinary wire as the net's route but not as an obstacle,
       so other nets ran through the tie wiring (42 net shorts, 22 LVS
       shorts, 170 Metal2 spacing misses) while the router reported 0
       violations; and the kept-pin obstructions over tied pins lie on the
       ties' own Via1, Metal2 and Via2, which sign-off's routing check
       counts against the obstruction.
     - high
     - The tie nets are held as special wiring, a fixed obstacle, for every
       detailed route (route stage and both ECOs), with their route guides
       cleared first, and released after it. The open part, obstructions
       over tied pins on the ties' own wiring, is taken up by W3 and W5, and
       the 170 M2.b misses by W1.
     - Run dev-11 (closing-9's A routed again with the ties held, then
       sign-off's routing, DRC and LVS checks alone); the next closing run.

The reader also noted, without a row, that the base ECO's rounds stop at
three and the flow goes on below the 0.03 ns goal, so a base left under it
must be reported as such, and that the goal rests on one path sampled twice
while B's detailed route moves neighbouring nets. With the flow's 30% slew
margin every repair step would work to 0.525 ns, so each step's margin is set
with its reason, and the base ECO's repairs after routing are counted at a
development run. The obstructions over the 15 core gates at the hub lie where
the window nets run on Metal2, and their cost is read at global route. No bad
interaction of the 0.75 ns rule with the SRAM pins (inputs already limited to
0.595 ns, outputs at most 0.23 ns), the clock nets or scan shift was found.

After closing-9
---------------

Closing-9 (commit fb6c587) brought A to +0.288 ns of setup with every data
net under 0.75 ns, and failed ``routing``, ``drc`` and ``lvs`` on the spare
tie wiring and the clock tree report on one SRAM. The plan for the fifth
attempt at release 1.4's bases has the following findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The 170 M2.b misses stayed at the same places when the ties became a
       fixed obstacle (dev-11), so they are not tie against other net. Each
       is a 5 nm notch between two Via2 pads of one tie net on one Metal2
       column, on neighbouring Metal3 tracks 0.42 um apart: the pad is
       0.21 um wide against the 0.2 um wire. The tie drawing skipped every
       shape of its own net.
     - high
     - A branch's Via2 keeps 0.5 um or more from the net's other Via2s on
       its column, or lies on the same track. Every piece keeps 0.21 um from
       other cells' kept pins and stays off its own cell's.
     - Run dev-13 (sign-off ``drc`` and ``routing`` alone, each with its own
       ``--out``: every DRC rule passes, and routing passes on dev-13c once
       each tie via is written once), then closing-10 with 0 M2.b on A and
       B.
   * - W2
     - A1 stopped on base drivers with new taps (``_73318_/Y``,
       ``_62920_/X``) and on a spare input. The spare choice scores slew only
       at spare outputs, and the final check reads every changed pin.
     - high
     - The stepping scores and checks slew at every pin of every changed
       net, tapped base nets included, and puts a spare buffer on the
       driver's side when a tap breaks the limit, to the global-route
       margin before routing and the ECO's after.
     - A1's ECO report (slew at each changed pin before and after routing);
       sign-off ``electrical`` of A1 and B1 in closing-10.
   * - W3
     - Deleting the obstructions before sign-off explains the entries of a
       tie over its own pin, but not other nets' entries beside an
       obstruction. Closing-9's obstructions covered an L-shaped output's
       bounding box and with it the inputs that it wraps, so ties to
       ``nor2`` B and ``nand2`` A lay under another pin's obstruction, and
       a tie could pass 0.15 um beside a free output, which the block check
       passed.
     - medium
     - One obstruction per Metal1 rectangle of a pin. Before deletion every
       routed box against them is sorted by net (own, another net of the
       pin's cell, other), and other nets' entries are faults. Ties keep
       0.21 um from other cells' kept pins, and the block check keeps other
       nets' Metal2 0.21 um from a free pin. A tie's riser beside another
       pin of its own cell is listed apart, since ``nor2`` B lies 0.205 um
       from Y.
     - The sorted counts in the run record (dev-13: 0 other-net entries,
       192 in the pin's own cell); the block check on A and B, seen to fail
       on a copy with a wire 0.15 um from a free pin (``make
       blocks-check-near-bad``, run dev-13).
   * - W4
     - The 0.736 ns of clk_core skew comes from one SRAM at 2.144 ns, about
       0.2 ns before the earliest register. The base ECO pads macros in its
       first round only and stops once the mean lead of all 16 nears the
       window, so one early SRAM can stay.
     - medium
     - Each SRAM's lead is traced at the tree step, global route, each ECO
       round and the extraction, and the pad rule and the lead target apply
       to each macro.
     - Per-macro lead table in the run record; the clock tree report on A
       and B in closing-10.
   * - W5
     - B, A1 and B1 start from a final database that holds no
       obstructions. The old maker stripped and redrew every tie net and
       chose spares by name, the metal-only ECO judged the base by the
       obstructions that it found, and the ties' mending route ran after
       they were released.
     - medium
     - ``spares::make_obstructions`` makes obstructions only, over the pins
       of free spare cells chosen by connection, and each ECO calls it
       before its first route, the metal-only ECO before it judges the base.
       The ties are held for the mending route too.
     - The block check on B, A1 and B1; routing, DRC and LVS of all four in
       closing-10.

After closing-10
----------------

Closing-10 (commit 57e96a9) routed A with no detailed-route violation and
stopped in the base ECO's second round with signal 11 in
``design_is_routed``. The sixth attempt at release 1.4's bases has the
following findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A special wire returns its boxes in reverse order, so a tie path that
       ended with a via came back from a hold beginning with Via2, and the
       release wrote that Via2 on a Metal1 path. Any reader of the wire then
       crashed. The flow reaches this at its third hold and release, in the
       base ECO's round 2 (256 of 279 tie nets on dev-14's tree step).
     - high
     - The release walks each special wire as a chain from either end and
       writes canonical paths, each via once. Every ECO checks each tie
       wire piece by piece and through two holds and releases, and stops
       with the net's name.
     - ``make ties-round-trip-bad`` (fails on a Via2 written on a Via1);
       ``make ties-round-trip`` on A's and B's final databases in the own
       checks (three cycles with ``design_is_routed``, extraction and a DEF
       read back); the check in every ECO round of closing-11.
   * - X2
     - Round 1 of the base ECO leaves a ``fanout*`` net over the slew limit
       (1.39 ns on dev-14's ``fanout30608``): repair splits a high-fanout net
       on the extraction, where the new net has no wire, and the pass on
       placement estimates finds nothing, so a ``buf_1`` drives loads 290 um
       apart.
     - medium
     - Not yet fixed. A slew check of the round's new nets on their own
       extraction before the round ends is planned; round 2 sizes them up.
     - The ECO's electrical report after each round (run records).
   * - X3
     - From the same placement A lost 0.48 ns of setup at the ECO start
       against closing-9, on one net (``net25438``) that the global-route
       stage's antenna repair routed 1,190 um round after the stage's last
       timing repair.
     - medium
     - Timing repair once more on the stage's final routes, after its
       antenna repair. Tried on dev-15 only; not in closing-11.
     - Run dev-setup (the trace) and dev-15 (the repair).
   * - X4
     - The tree step pads SRAMs on its own estimates, and six SRAMs end
       later on the extraction, by up to 0.093 ns; the ECO can only delay.
     - medium
     - Each SRAM's target lead at the tree step carries its measured error
       and 0.05 ns, and a late SRAM takes the tree net that brings it
       nearest its point.
     - The per-SRAM lead table of closing-11 and the clock tree report on A
       and B.
   * - X5
     - The flow times on the platform's standard-cell Liberty (revision
       0.1.3) and sign-off on the kit's (0.1.4), whose input capacitance is
       a range.
     - low
     - The flow read the kit's files by path in closing-11, whose
       global-route hold repair then stalled on two SRAM pins (869 buffers,
       congestion); with 0.1.3 on the same tree step it routed (run g13).
       The flow keeps 0.1.3, and the specification gives the reason and the
       measured difference.
     - The revision comparison report; runs closing-11 and g13.

Fabric reset against the core side
----------------------------------

Two faults where a fabric reset meets the core side. Each bench below fails
on the RTL before its mend and passes after it (run record races-1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A fabric reset during a batch's record steps: the batch steps on
       while the record crossing is stopped, so lanes in the stop write the
       table but get no record, while the record decided just before the
       stop is held and comes out after the reset record, ahead of the gap
       (a lone NEW record of lane 4, lane 5's never).
     - high
     - The back end drops a batch record held when the crossing stops. The
       records after the reset record are then a whole suffix of the batch.
     - ``make batch-reset``, also an extra bench of sign-off: the reset swept
       over 80 core cycles across the commit, 1 to 4 fabric cycles long.
   * - Y2
     - A fabric reset on the core edge that takes a packet: every pending
       flip-flop read the asynchronously cleared written bit on that edge,
       so a field could load part of the written value (MATCH_DISTANCE 64
       written 255 could become 0x0F0). In steppings A1 and B1 the header's
       first mask byte and its ALL_TILES bit read the same bits.
     - high
     - The core copies the written mask on the take edge, one flip-flop a
       register, and loads the pending configuration from the copy one
       edge later; A1's ALL_TILES paths read the copy too.
     - ``make take-race``: the field's own flip-flops split over the take
       edge as by the reset, for two fields of each half.

After closing-12
----------------

Closing-12 built the mended RTL through revision A's ECO with no routing,
DRC or LVS miss, and three faults of the flow showed on the way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The tie release wrote one path a branch and split a path at a via
       written already, so paths repeated shared runs and ended on other
       paths' vias. The extractor read loops there and cut them: 38 tie
       nets had pins missing from sign-off's parasitics (120 pins in the
       ECO's own report), although the shapes were whole (LVS passed).
     - high
     - The release writes the merged geometry, one path a straight run and
       one a via, each once. ``make flow-ties-rewrite`` writes a routed
       database's ties again and checks that their shapes stay.
     - Sign-off's ``parasitics``; the round-trip check in every ECO; the
       ECO's electrical report.
   * - Z2
     - Revision B's ECO stopped with RSZ-3006: repair buffered a long output
       record net (``trk_tdata[53]`` to its port buffer on the north edge)
       together with a held load on it, the next scan flip-flop's SCD.
     - high
     - A buffer beside the driver takes over the port buffer before repair,
       so the held pin keeps a short net and repair works on the buffer's.
     - Revision B's build and its ``frozen`` check.
   * - Z3
     - The tree step hung an SRAM alone in its region on the nearest tap of
       its gate at any distance. The queue SRAMs ``u_q0`` and ``u_q1`` got
       690 to 1,110 um of tap wire and left the tree step late, which the
       ECO cannot undo, and the final mean SRAM lead was 0.151 ns against
       0.20 to 0.25 ns.
     - medium
     - An SRAM alone keeps a tap of its own where no tap of its gate lies
       within 300 um, as a far group of registers does.
     - The tree step's lead report (runs t46 and closing-13: no SRAM late)
       and the project's clock tree report on the final database
       (closing-13: mean lead 0.210 ns).
