Closing-5 development runs
==========================

These runs measured how far closing-4's estimates stood from the extraction
that sign-off times, fitted the estimates to it, and judged the fit, the
hold margins, the placement slew limit and the SRAM lead at global route
and on the ECO start's extraction, before the whole run closing-5. Setup is
at the slow corner and hold at the fast corner. The ECO start is the routed
database (``5_3_fillcell.odb``) on the ECO stage's own extraction, with
capacitance scaled by 1.12 and 0.88 as sign-off scales it.

Correlation on closing-4
------------------------

``scripts/rc_correlation.tcl`` timed closing-4's ``5_1_grt.odb`` on its
global-route estimate, as repair saw it, and ``5_3_fillcell.odb`` on a new
extraction of the ECO start (the build's own SPEF files were the second ECO
round's). It reproduced the flow's figures: +0.269 ns of setup at global
route, -0.277 ns of setup and -0.224 ns of hold at the ECO start.
``scripts/rc_correlation.py`` then compared the nets and endpoints. A net
crosses a macro column when its wire runs over a macro or its pins lie on
both sides of a column.

.. list-table:: Closing-4, extracted slow capacitance over the global-route estimate, median (10th to 90th percentile)
   :header-rows: 1

   * - Class
     - Nets
     - Capacitance ratio
     - Resistance ratio
     - Routed / global-route length
   * - clock
     - 3,322
     - 0.84 (0.58-1.23)
     - 1.31 (0.86-2.46)
     - 0.69
   * - crossing a macro column
     - 59
     - 1.69 (1.08-2.33)
     - 0.81 (0.65-1.03)
     - 0.97
   * - SRAM pin
     - 3,218
     - 0.64 (0.44-0.94)
     - 0.79 (0.38-1.24)
     - 0.71
   * - other, under 20 um
     - 31,998
     - 0.46 (0.22-0.85)
     - 1.53 (0.88-2.48)
     - 0.40
   * - other, 20 to 100 um
     - 14,049
     - 0.79 (0.59-1.05)
     - 1.27 (0.84-1.79)
     - 0.67
   * - other, 100 to 300 um
     - 5,969
     - 0.94 (0.74-1.67)
     - 1.17 (0.67-1.68)
     - 0.81
   * - other, over 300 um
     - 2,206
     - 1.22 (0.85-2.03)
     - 0.99 (0.62-1.47)
     - 0.92

Routed wires are shorter than their global routes in every class, so detours
in detailed routing do not explain the gap. A least-squares fit of each
net's nominal extracted capacitance on its routed length per layer, over
macros and in the open, and its vias (60,821 nets, R\ :sup:`2` 0.964) gives
0.127, 0.146, 0.151 and 0.176 fF/um on Metal2 to Metal5, against the
platform's 0.169, 0.183, 0.166 and 0.086. Resistance fits at 0.44 ohm/um on
every layer and 20 ohm a via (R\ :sup:`2` 1.000), against the platform's
2.54 to 0.63 ohm/um and 2 ohm. Only 0.1% of the Metal5 length runs over a
macro (two nets over 5 um), so capacitance over macros plays no part and no
value of its own could be fitted there.

.. list-table:: Closing-4's global route estimated again with other values, against the ECO start
   :header-rows: 1

   * - Estimate
     - Crossing nets' ratio
     - Worst setup (ns)
     - Median setup loss, 100 worst (ns)
     - Worst hold (ns)
     - Median hold loss, 100 worst (ns)
   * - platform values (as run)
     - 1.69
     - +0.269
     - 0.180
     - +0.033
     - 0.121
   * - platform, corner scale added
     - 1.51
     - -0.118
     - 0.123
     - +0.030
     - 0.115
   * - fitted values with the corner scale
     - 0.98
     - -0.142
     - 0.059
     - -0.095
     - 0.047
   * - extraction
     -
     - -0.277
     -
     - -0.224
     -

The missing corner scale explains 0.39 ns of the 0.55 ns setup gap, and the
Metal5 value the crossing nets (about three quarters of their length on
Metal5). The fit leaves about 0.13 ns on a few paths, mostly SRAM inputs
(``u_qc.u_macro/A_DIN[33]`` lost 0.50 ns of hold) and reset pins of the
queue's registers (0.42 ns) behind clock branches that gained more delay
than their registers. The fit is ``flow/layer_rc.tcl``, written by
``scripts/rc_correlation.py``.

With the fitted values, 95% of the endpoints within 0.3 ns of a hold miss
at extraction lost less than 0.053 ns from global route. Repairing to
0.1 ns before routing would have left 41 endpoints under the ECO's 0.05 ns,
against 496 at 0.1 ns before and after routing and 3,015 repairs before
routing at 0.15 ns.

Fanout trees of ``buf_1``
-------------------------

Closing-4's worst path, ``position_column[0]`` to ``window[486]``, ran
through eight buffers of the timing-driven placer's fanout trees. The placer
keeps its virtual repair's buffers (``place*``, 3,798 of 4,331 of them
``buf_1`` in closing-4's ``3_place.odb``), and every buffer size shares one
footprint, so the buffer list does not restrict them. Liberty's slew limit
of 2.5 ns leaves the fanout limit of 8 as the only bound, and at placement
the path had 1.92 ns of slack, so the smallest buffers were kept. Later
repair works only on endpoints under its 0.2 ns margin, and the path lost
its slack only after routing. Two placements from closing-4's
``3_2_place_iop.odb`` with a slew limit for the placement stages alone
(``flow/place_slew.tcl``) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement slew limit
     - Worst setup at placement (ns)
     - ``window[486]`` at placement (ns)
     - ``window[486]`` at global route (ns)
     - Cell area at placement (um2)
   * - closing-4
     - 2.5 ns (Liberty)
     - +0.179
     - +1.920
     - +0.494
     - 990,109
   * - buf-a
     - 0.75 ns
     - +0.410
     - +2.614
     - +1.386
     - 1,008,055
   * - buf-b
     - 1.0 ns
     - -0.081
     - +2.736
     - not run
     - 1,000,048

Buf-a's limit of a tenth of the period is the flow's. Its trees are still
up to seven buffers deep, of ``buf_2`` and ``buf_1``, and the lane-head and
record-output select trees are of the same kind; the limit applies to all of
them. A registered one-hot copy of the column select (about 20 flip-flops)
would remove the decode. Buf-a's global route gave the path 1.39 ns, but
dev-3 and closing-5, placed with the fitted values, found it the worst
path at global route again (+0.248 ns, eight ``buf_1`` and ``buf_2``). It
meets timing, so the RTL stays frozen. Buf-a's global route also read the
hold margin of 0.15 ns that dev-1 used.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route setup / hold (ns)
     - ECO start setup / hold (ns)
     - ECO round 1
     - Clock at global route
     - Clock at the ECO start
   * - closing-4
     - as released
     - +0.27 / +0.05
     - -0.277 / -0.224
     - 3,028 nets, then -1.415 / -0.049
     - skew 0.526, lead 0.244, SRAM spread 0.273
     - skew 0.600, lead 0.193 (final database)
   * - dev-1
     - fitted RC, 0.75 ns placement slew, hold 0.15 ns before routing and
       0.1 ns in the ECO, SRAMs set on their own
     - +0.19 / +0.14
     - +0.237 / +0.077
     - 69 nets, then +0.245 / +0.079
     - skew 0.563, lead 0.219, SRAM spread 0.323
     - skew 0.645, lead 0.184, SRAM spread 0.541
   * - dev-2
     - hold 0.1 ns before routing and 0.05 ns in the ECO, SRAMs stay on a
       delayed tap's net
     - +0.21 / +0.01
     - +0.183 / +0.038
     - 60 nets, then +0.205 / +0.052
     - skew 0.593, lead 0.258, SRAM spread 0.163
     - skew 0.534, lead 0.236, SRAM spread 0.177
   * - dev-3
     - fine-gate overflow buffers delayed like taps, SRAMs padded in the
       ECO
     - +0.25 / -
     - +0.194 / +0.003
     - 123 nets, then +0.176 / +0.032; round 2 (one capacitance miss),
       then +0.176 / +0.049
     - skew 0.649, lead 0.278, SRAM spread 0.279
     - skew 0.545, lead 0.242, SRAM spread 0.236; after two pads skew
       0.516, lead 0.227

Dev-1 ran from synthesis; dev-2 and dev-3 restart from dev-1's placement,
which already had the slew limit (dev-2's own placement was the same). The
clock figures are the project's clock tree report and the ECO stage's own
summary, slow corner, over registers and SRAMs.

Dev-1's tree step repaired 2,537 hold endpoints at 0.15 ns, against 652 at
0.1 ns in dev-2. In dev-1 the lead step let a delayed tap take its SRAMs
with it, and the queue's SRAMs came 0.2 ns late. From dev-2 on, SRAM buffers
stay on the tap net and are padded on their own.

In dev-2 the taps' own arrivals moved -0.149 to +0.088 ns from global route
to the ECO start (five of 52 taps by more than 0.1 ns, all in the front end,
which came earlier), against +0.04 to +0.29 ns in closing-4. The long trunk
segments cause it: the same routes on the same layers were extracted 0.70
to 1.10 times their estimate (a 2.15 mm segment of quarter gate 0 at 284
against 405 fF in dev-1), which no per-layer value predicts.

In dev-3 the registers' spread at global route fell from 0.486 to 0.421 ns,
but three queue SRAMs came 0.12 to 0.14 ns earlier at the global-route
stage than on the tree step's own route, so the ECO stage now pads early
SRAMs once more on its extraction (specification, "Balance after the
builder"). On dev-2's ECO start that step put one pad before the earliest
SRAM and left the mean lead at 0.229 ns (a test session); in dev-3's ECO it
put two. Dev-3's ECO also overwrote its copy of the start's extraction at
the end of round 1, so its start was not compared net by net; the copy is
now made in the extraction phase alone.

A trim of early taps on the ECO start's extraction was tried in a test
session on dev-1's database: it delayed 10 taps but left the earliest
registers, which hang behind fine-gate overflow buffers, where they were,
so it was not taken into the flow.

What went unchecked
-------------------

No development run went through sign-off. Dev-1 was stopped after the ECO's
first round, and its finish and GDS were not made.
