Route-2 with the mended ECO stage
=================================

Route-2's ECO stage had extracted parasitics before writing its database,
which dropped the router's min-area patches (9,707 misses in ``routing`` and
16 Metal2 markers in ``drc``). Run route-2b ran the mended stage
(``make flow-eco``, database written before extraction, 8 threads) on
route-2's routed database, then finish and GDS, and was judged by
``signoff`` 1.6d in parts (``--only timing``, ``layout``, ``drc,lvs``).

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1334 s
           fail pending/*: nothing fails under the pending row ftrk:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2652 s
           fail pending/*: nothing fails under the pending row ftrk:drc: remove the row
   PASS  lvs          11 of 11 items passed, 2753 s
   PASS  antenna      1 of 1 items passed, 179 s

Routing and DRC now pass: the only failures left are the stale pending rows,
which were removed. Timing is the same as route-2's, since the stage is
deterministic and only the write order changed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.62765 ns (at least 0), u_front.u_window.position_column[1]$_DFF_PN0_/Q to u_front.u_window.window[486]$_DFF_P_/D; 8 of 19790 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.021902 ns (at least 0), u_back.u_matcher.g_quarter[0].g_lane[4].u_slice.candidate[54]$_DFF_P_/Q to u_back.u_table.u_td0.u_macro/A_DIN[54]

The ECO stage's own report read -0.027 ns of setup where sign-off read
-0.628 ns. Sign-off scales the nominal extraction's capacitance by 1.12 at
the slow corner and 0.88 at the fast one (``*C_UNIT 1.12 PF`` in its SPEF),
and the stage read the nominal SPEF at both corners, so it stopped repairing
0.6 ns early on this wire-bound path. The stage now writes one SPEF a corner
with the capacitance scaled by ``adjust_rc``; on route-2's routed database
that reads -2.132 ns setup and -0.270 ns hold, exactly sign-off's figures
for that database. OpenROAD's SPEF reader stops on a capacitance unit other
than 1 pF (ORD-2018), which is why the scale is applied before writing and
not in the unit line.

Not run on route-2b: the function, logic and project groups (the RTL, the
netlist's logic and the testbench are route-2's).
