Runs
====

One row a run that decided something. Timing is at the slow corner for setup
and the fast corner for hold unless a record says otherwise. Area is the
standard-cell area the run reported, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - mutants-1
     - testbench
     -
     -
     -
     -
     -
     -
     - ``mutants_1.rst``
   * - mutants-2
     - testbench
     -
     -
     -
     -
     -
     -
     - ``mutants_2.rst``
   * - synth-lanes
     - synthesis
     -
     -
     -
     -
     -
     - 0.81
     - ``synth_lanes.rst``
   * - place-1
     - global route (trial)
     - -0.174
     - -0.508
     - -0.667
     - 6,367
     -
     - 1.00
     - ``place_1.rst``
   * - place-2
     - global route (trial)
     - +0.144
     - 0.000
     - -0.636
     - 5,751
     -
     - 1.00
     - ``place_1.rst``
   * - place-3 (regions)
     - detailed placement failed
     - -8.34 (unrepaired)
     - -3,428
     -
     -
     -
     - 1.01
     - ``route_1.rst``
   * - route-1
     - GDS
     - -1.099
     - -15.81
     - -0.727
     - 2,859
     - 0 (router)
     - 1.21
     - ``route_1.rst``
   * - grt-place-3
     - global route (trial)
     -
     -
     -
     - 682
     -
     -
     - ``route_2.rst``
   * - cts-exp-1
     - clock tree (trials)
     -
     -
     -
     -
     -
     -
     - ``route_2.rst``
   * - place-4
     - global route (trial)
     - +0.15
     - 0.000
     -
     - 0
     -
     -
     - ``route_2.rst``
   * - route-2 (before ECO)
     - GDS
     - -2.132
     - -12.32
     - -0.270 (slow)
     - 0
     - 0 (router)
     - 1.20
     - ``route_2.rst``
   * - route-2
     - GDS after the ECO stage
     - -0.628
     - -1.624
     - -0.022 (fast)
     - 0
     - 0 (router)
     -
     - ``route_2.rst``
   * - place-5a (regions)
     - global placement
     - -1.503
     - -7.817
     -
     -
     -
     -
     - ``place_5.rst``
   * - place-5b (regions)
     - detailed placement
     - -0.127
     - -0.305
     -
     -
     -
     -
     - ``place_5.rst``
   * - cts-calib-1
     - clock tree (wire model)
     -
     -
     -
     -
     -
     -
     - ``cts_trunk.rst``
   * - cts-trunk-4
     - global route (trial)
     - +0.113
     -
     - -0.011
     - 0
     -
     -
     - ``cts_trunk.rst``
   * - place-5b with the trunk
     - clock tree (trial)
     - +0.14
     - 0.000
     - +0.05
     -
     -
     -
     - ``cts_trunk.rst``
   * - route-2b
     - GDS after the mended ECO stage
     - -0.628
     - -1.624
     - -0.022 (fast)
     - 0
     - 0 (deck)
     -
     - ``route_2b.rst``
   * - closing-1 (A)
     - whole make signoff
     - -1.268
     -
     - +0.071
     - 0
     - 0 (deck)
     - 1.20
     - ``closing_1.rst``
   * - closing-2 (A)
     - GDS after the mended ECO stage
     - -0.030
     - -0.054
     - +0.046
     - 0
     - 0 (deck)
     - 1.21
     - ``closing_2.rst``
   * - closing-2b (B)
     - GDS by ECO on closing-2
     - -0.030
     - -0.053
     - +0.047
     - 0
     - 0 (deck)
     - 1.21
     - ``eco_revb.rst``
   * - func-3
     - testbench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``closing_3_dev.rst``
   * - base
     - routed, release 1.0 scripts
     - +0.25 (global route)
     - 0.000
     - +0.013
     - 0
     -
     -
     - ``closing_3_dev.rst``
   * - clk-8
     - tree step
     - +0.09
     -
     - +0.05
     -
     -
     -
     - ``closing_3_dev.rst``
   * - grt-ndr-1
     - global route, trunk rule kept
     - -0.457 (before repair)
     -
     - -0.408
     - 0
     -
     -
     - ``closing_3_dev.rst``
   * - grt-ndr-0
     - global route, trunk rule off
     - no miss (before repair)
     -
     - -0.257
     - 0
     -
     -
     - ``closing_3_dev.rst``
   * - eco-base-1
     - ECO on base's routed database
     - -1.076
     - -7.022
     - +0.077
     -
     -
     -
     - ``closing_3_dev.rst``
   * - closing-3 (A)
     - whole make signoff
     - -0.283
     - -0.612
     - -0.017 (fast)
     - 0
     - 0 (deck)
     - 1.27
     - ``closing_3.rst``
   * - eco-base-2
     - ECO on base's routed database
     - -0.055
     - -0.213
     - +0.069
     -
     -
     -
     - ``closing_3_dev.rst``
   * - func-4
     - testbench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - verification, "RTL freeze"
   * - ck1
     - global route, clock nets on Metal4 and Metal5
     - +0.12
     - 0.00
     - +0.05
     - 0
     -
     -
     - ``closing_4_dev.rst``
   * - ck2
     - global route, routable branches
     - +0.20
     - 0.00
     - +0.05
     - 0
     -
     -
     - ``closing_4_dev.rst``
   * - ck3
     - global route, balance on global route
     - +0.18
     - 0.00
     - +0.05
     - 0
     -
     -
     - ``closing_4_dev.rst``
   * - pf1
     - detailed route, registered record selects
     - +0.27 (global route)
     - 0.00
     - +0.05
     - 0
     - 0
     -
     - ``closing_4_dev.rst``
   * - eco-5
     - ECO on closing-4's routed database, hold margin 0.05 ns
     - +0.125
     - 0.000
     - -0.010
     -
     -
     -
     - ``closing_4.rst``
   * - closing-4
     - GDS of A and B, make signoff, then record and sign-off on its build
     - +0.098
     - 0.000
     - +0.049
     - 0
     - 0 (deck)
     - 1.21
     - ``closing_4.rst``
   * - buf-a
     - global route from closing-4's placement stage, 0.75 ns placement slew
     - +0.29 (global route)
     - 0.00
     -
     - 0
     -
     - 1.01 (placement)
     - ``closing_5_dev.rst``
   * - dev-1
     - ECO round 1, fitted layer values, hold 0.15 ns before routing
     - +0.245
     - 0.000
     - +0.079
     - 0
     -
     -
     - ``closing_5_dev.rst``
   * - dev-2
     - GDS, hold 0.1 ns before routing and 0.05 ns in the ECO
     - +0.205
     - 0.000
     - +0.052
     - 0
     -
     -
     - ``closing_5_dev.rst``
   * - dev-3
     - GDS, fine-gate overflow buffers delayed, SRAM pads in the ECO
     - +0.176
     - 0.000
     - +0.049
     - 0
     -
     -
     - ``closing_5_dev.rst``
   * - closing-5
     - GDS of A and B, make signoff, then record and sign-off on its build
     - +0.176
     - 0.000
     - +0.039
     - 0
     - 0 (deck)
     - 1.22
     - ``closing_5.rst``
   * - dev-s2
     - GDS of A and B with spare islands and their sign-off (clocks and record fail); ECO of A1 and B1 stopped in its router
     - +0.062
     - 0.000
     - +0.040
     - 0
     - 0 (deck)
     - 1.25
     - ``dev_s2.rst``
   * - dev-s3
     - GDS of A and B with spare flip-flops behind closed spare clock gates and their sign-off (only record open); spare branches judged at the tree step and at global route; cost split against release 1.3 rebuilt
     - +0.428
     - 0.000
     - +0.041
     - 0
     - 0 (deck)
     - 1.25
     - ``dev_s3.rst``
   * - dev-e1
     - ECO of A1 and B1 on a rebuild of A at cf1c977 (spares without gates): every violation of dev-s2 traced, the router ends clean, setup misses by 3.03 ns at the slow corner
     - -3.031 (A1, B1)
     -
     -
     - 0
     - 0 (router)
     -
     - ``dev_e1.rst``
   * - closing-6
     - make signoff of a9e5bf3: A and B signed off but record (B by hand after a -j race in its GDS step), A's own checks pass; A1 and B1 not built (a -j race in the stepping target)
     - +0.053
     - 0.000
     - +0.038
     - 0
     - 0 (deck)
     - 1.25
     - ``closing_6.rst``
   * - closing-7-broadcast
     - GDS of A with the column-select broadcast built as planned trees after global placement (development run; sign-off not run)
     - +0.191 (ECO's extraction)
     -
     - +0.041
     - 0
     - 0 (router)
     -
     - ``closing_7_broadcast.rst``
   * - dev-7
     - GDS of A and B with the broadcast trees and islands for both revisions; the base ECO's second round by hand; sign-off timing of A, own checks of A and B
     - +0.004
     - 0.000
     - +0.041
     - 0
     - 0 (router)
     -
     - ``dev_7.rst``
   * - closing-7
     - make signoff of 652b5c7: A and B fail grid and ir (broadcast buffers off the supply nets), B misses setup by 2.5 ps, A1 and B1 stop in the spare choice; every own check of A and B passes
     - +0.009 (A), -0.0025 (B)
     - 0.000 (A), -0.002 (B)
     - +0.042
     - 0
     - 0 (deck)
     - 1.26
     - ``closing_7.rst``
   * - dev-8
     - a third base ECO round on a copy of closing-7's A, revision B on it, sign-off timing of both
     - +0.091 (A), +0.079 (B)
     - 0.000
     - +0.042
     - 0
     - 0 (router)
     -
     - ``dev_8.rst``
   * - dev-e5
     - A1 by the ECO on closing-7's A after the tie-high alternative; sign-off of timing, electrical, antenna, equivalence and RTL (development run)
     - +0.0068 (A1)
     - 0.000
     - +0.0415
     - 0
     - 0 (router)
     -
     - ``dev_e5.rst``
   * - closing-8
     - make signoff of 3a6b1f7: A signed off but record (grid and ir fixed), B fails setup by 2.5 ps as in closing-7, A1 and B1 stop in the spare choice; every own check of A and B passes
     - +0.009 (A), -0.0025 (B)
     - 0.000 (A), -0.002 (B)
     - +0.042
     - 0
     - 0 (deck)
     - 1.26
     - ``closing_8.rst``
   * - dev-slew-1
     - 0.75 ns data slew limit and the placer's buffers removed, from closing-8's floorplan through one base ECO round (development run)
     - -2.208
     - -14.535
     - +0.050
     - 0
     - 0 (router)
     - 1.30
     - ``dev_slew.rst``
   * - dev-obst
     - closing-8 from the tree step with the spare pins kept clear under obstructions and the tie nets drawn as fixed wiring; 0 kept pins under other nets' wiring, 2 Metal2 spacing markers left by the router (development run)
     - -0.260 (global route)
     - -1.091 (global route)
     - +0.086 (global route)
     - 0
     - 2 (router)
     - 1.25
     - ``dev_obst.rst``
   * - dev-9
     - closing-8 from global route with the 0.75 ns data slew limit and the margins by stage, placer buffers kept, through three base ECO rounds; sign-off slack and electrical pass, 0 data nets over 0.75 ns on the ECO's extraction
     - +0.053
     - 0
     - +0.038
     - 0
     - 0 (router)
     -
     - ``dev_9.rst``
   * - dev-10
     - revision A again from the flow of 6d7e984 (closing-9's first attempt, which stopped in the base ECO on an unrouted tie net), then the base ECO with the tie wiring kept (fb6c587): one tie wire given back, two rounds, electrical report passing
     - +0.288 (ECO round 2, extracted)
     - 0.000
     - +0.050
     - 0
     - 0 (router)
     -
     - ``dev_10.rst``
   * - closing-9
     - make signoff of fb6c587: A fails routing, DRC and LVS on the spare tie wiring and meets slack, electrical and the slew rule (0 slow nets); B's ECO stopped (RSZ-3006), A1 before routing; first attempt (6d7e984) stopped in the base ECO
     - +0.288
     - 0.000
     - +0.041
     - 0
     - 170 (deck, M2.b)
     - 1.26
     - ``closing_9.rst``
   * - dev-11
     - closing-9's A routed again with the tie nets held as special wiring: LVS passes, 0 net shorts; routing entries against the obstructions and 170 M2.b remain; dev-12's base ECO with the ties held ends at +0.270 ns
     - +0.270 (dev-12 ECO, extracted)
     -
     -
     - 0
     - 170 (deck, M2.b)
     -
     - ``dev_11.rst``
   * - dev-w4
     - closing-9's A from its routed database through the base ECO's round 1, with early SRAMs padded on their own lead: clock tree report on round 1 skew 0.541 ns (pass, closing-9 0.736) and mean SRAM lead 0.172 ns (FAIL); electrical report failing; round 2 stopped on GRT-0116
     - -0.075 (ECO round 1, extracted)
     - -0.075
     - -0.123
     -
     -
     -
     - ``dev_w4.rst``
   * - dev-w2
     - A1 on a copy of closing-9's A with slew scored and checked at every changed pin (0.6 ns before routing) and tap buffers beside the drivers: stopped before routing on 18 pins over their target (2 over 0.75 ns, closing-9 44), nothing written
     - +0.288 (estimate)
     -
     - +0.050 (estimate)
     -
     -
     -
     - ``dev_w2.rst``
   * - dev-13
     - closing-9's A from the tree step with obstructions per pin rectangle, the tie Via2 rule and the final database without obstructions: 0 other-net entries against the obstructions, drc and lvs pass alone, routing passes on dev-13c once each tie via is written once, block check passes with corner-to-corner spacing; B built on it
     - +0.079 (ECO round 2, extracted)
     - 0.000
     - +0.051
     - 0
     - 0 (deck)
     -
     - ``dev_13.rst``
   * - closing-10
     - make signoff of 57e96a9: A's base ECO crashed in round 2 (signal 11 in design_is_routed) after round 1 at -0.252 ns; nothing signed off, B, A1 and B1 not built
     - -0.252 (ECO round 1, extracted)
     -
     - +0.021
     - 0
     -
     -
     - ``closing_10.rst``
   * - dev-14
     - closing-10's flow built again (0447107), with the canonical tie release from the detailed route on: the crash traced to a Via2 written on a Metal1 path at the third hold and release (256 of 279 nets on the tree step's database), round 2 through the crash point, SRAM lead errors measured, round 1's slew miss traced to ``fanout30608``
     - +0.078 (ECO round 2, extracted)
     - -0.996 (round 1)
     - +0.026
     - 0
     -
     -
     - ``dev_14.rst``
   * - dev-setup
     - closing-9's A rebuilt exactly (fb6c587) and compared with dev-14 endpoint by endpoint: the setup loss since closing-9 is one net, ``net25438``, routed 1,190 um round by the global-route stage's antenna repair after its last timing repair
     - +0.333 against -0.147 (ECO start)
     -
     - -0.053 against -0.017
     - 0
     -
     -
     - ``dev_setup.rst``
   * - dev-15
     - dev-14's placement with Liberty 0.1.4 from the tree step: SRAM margins and the late-SRAM move rule (three SRAMs still late at the tree step), and a timing repair after the global-route stage's antenna repair, which stopped on DPL-0033 (no legalization of its 118 hold buffers)
     - +0.16 (global route, before the added repair)
     -
     -
     -
     -
     -
     - ``dev_15.rst``
   * - closing-11
     - make signoff of fe91dad, the last attempt at the release 1.4 bases: A stopped in the global-route stage on congestion (GRT-0116) after its hold repair put in 869 buffers, over 700 of them on two SRAM input pins whose slack stayed at 0.058 and 0.063 ns; nothing signed off, the bases close as missed
     - +0.03 (tree step, after repair +0.22)
     -
     - -0.122 (global route, before repair)
     - congestion
     -
     -
     - ``closing_11.rst``
   * - g13
     - the global-route stage alone on a copy of closing-11's tree-step database with the platform's Liberty (0.1.3): 244 hold endpoints under the margin, 244 hold buffers, routed on to antenna repair (closing-11 with 0.1.4: 1,079 and 869, congestion)
     -
     -
     - -0.059 (before repair)
     -
     -
     -
     - ``closing_11.rst``
   * - races-1
     - make races on fbe19d5's RTL and on d71a9f1's: batch-reset fails on the old RTL at 5 of 80 start cycles and take-race at 4 of 8 checks; both pass on the mended RTL
     -
     -
     -
     -
     -
     -
     - ``races_1.rst``
   * - func-5
     - sign-off's function checks on fbe19d5 with batch-reset as an extra bench: bench 16 of 16, lines 99.0%, branches 96.3%, mutants 26 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     - ``races_1.rst``
   * - closing-12
     - make signoff of fbe19d5 (the fabric reset mends) to A's ECO; ties written again and B built at b021ed3; A and B SIGNOFF PASS with --release (release 1.5); routing, DRC and LVS pass; mean SRAM lead 0.151 ns (own report, fails); A1 stops on slew, B1 not built
     - +0.353
     - 0
     - +0.036
     - none
     - 0
     - 1.270
     - ``closing_12.rst``
   * - closing-13
     - make signoff of cac60e6 (far SRAMs on taps of their own); A and B SIGNOFF PASS with --release (release 1.6); routing, DRC and LVS pass; mean SRAM lead 0.210 ns (own report, passes); setup under the +0.15 ns target; A1 stops after routing on a tie net's shorts, B1 not built
     - +0.073
     - 0
     - +0.034
     - none
     - 0
     - 1.268
     - ``closing_13.rst``
   * - t46
     - closing-12's placement with far SRAMs on taps of their own (58f977c), tree step and global route only: no SRAM late at the tree step (closing-12: ``u_q0`` and ``u_q1``), 363 hold buffers at global route against 74, no overflow
     - +0.201 (global route)
     -
     - -0.074 (global route, before repair)
     - 0
     -
     -
     - ``dev_t46.rst``
   * - t47
     - t46's placement with every SRAM set 0.15 ns early at the tree step (not committed): round 1 of the base ECO ended at -0.730 ns with 8 slew misses and padded ``u_q0`` twice, round 2 stopped on EST-0104; rejected
     - -0.730 (ECO round 1)
     -
     - -0.079
     - 0
     -
     -
     - ``dev_t47.rst``
   * - t48
     - closing-13's routed database with the base ECO's setup repair at a 0.2 ns margin in place of 0.05 (not committed): round 1's repair again found no path under the margin, so the margin does not let the worst path's 0.30 ns loss through; stopped in round 1's routing
     -
     -
     -
     -
     -
     -
     - ``dev_t48.rst``
   * - dev-a1t
     - A1 and B1 by the metal-only ECO on closing-13's A and B with a branch's port kept off the remaining keep boxes (04ccf2d): both written with no counted router or rule check marker (closing-13: 5 problems each, shorts of ``spare_7_5_lo``); after --record, both SIGNOFF PASS with --release; own checks pass, idle 11.8%
     - +0.0717 (A1)
     - 0.000 (A1)
     - +0.0347 (A1)
     -
     - 0 (router)
     -
     - ``dev_a1t.rst``
   * - closing-14
     - make signoff with SRAM diodes (A and B at ec24884, A1 and B1 at fe1182f); A and B SIGNOFF PASS with --release (release 1.7); the strict antenna check passes on A and B (one net at 200.4, none over 220); 2,454 diodes on A; own checks pass, mean SRAM lead 0.217 ns, clk_core skew 0.580 ns; setup under the +0.15 ns target; A1 and B1 (make a1-eco and b1-eco at fe1182f) SIGNOFF PASS with --release, strict antenna check passes, idle 11.8%; the make signoff's own A1 and B1 stopped before routing (net26221 at 370 fF)
     - +0.098
     - 0
     - +0.048
     - none
     - 0
     - 1.278
     - ``closing_14.rst``
   * - dev-a1u
     - A1 by the metal-only ECO on closing-14's A with a net over the capacitance limit repaired after the slew repairs (1c2906f) and the scratch route ended after iteration 16 (ecf994a): ``tap_2``'s repeater moves beside its driver (``net26221`` 370.3 to 285.3 fF estimated, 288.7 fF extracted), written with no counted router or rule check marker (closing-14: stopped before routing); B1 on closing-14's B written the same way (+0.097 ns setup, +0.044 ns hold); no sign-off run
     - +0.100 (A1, ECO extraction)
     - 0.000 (A1)
     - +0.044 (A1)
     -
     - 0 (router)
     -
     - ``dev_a1u.rst``
