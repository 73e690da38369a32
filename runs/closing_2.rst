Closing run 2: the mended ECO stage on closing-1's routed database
=================================================================

Run closing-2 takes closing-1's routed and filled database
(``5_3_fillcell.odb``, ``closing_1.rst``) through the ECO stage of commit
231f971 (``make flow-eco`` in a work folder of its own, 8 threads), then the
flow's finish and GDS, and judges revision A with one whole ``signoff run``
(``-j 7``) of a copy of ``signoff/ftrk.toml`` whose files point at that work
folder. It is not a second whole ``make signoff``: its placement, clock tree
and routing are closing-1's, built from the clean checkout.

ECO stage
---------

The stage now renames the 314 nets that shared their names with trunk
buffers, extracts the start in a session of its own (writing one SPEF a
corner with sign-off's capacitance scale), and in a second session repairs
from those files and routes again only the nets it changed, under
incremental global routing. The first attempt extracted and repaired in one
session, and the detailed router stopped on the extraction's wire ends:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(24.74, 129.99) end=(24.96, 130.62), layer Metal3 on net net26199

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - start, scaled extraction, nets renamed
     - -0.629
     - -1.371
     - -0.153
   * - after repair, before routing (estimates)
     - +0.040
     -
     - +0.100
   * - end, scaled extraction
     - -0.030
     - -0.054
     - +0.090
   * - closing-1's ECO stage, end (every net routed again)
     - -2.663
     - -45.855
     - +0.072

Repair added 111 buffers for slew and capacitance, 15 buffers for far loads
on failing paths, resized 7 cells for setup and added 1,000 hold buffers
(904 endpoints below the 0.1 ns margin at the start, most of them SRAM data
inputs, as the second design review's T1 predicted). 2,294 nets were routed
again; the detailed router went from 3,877 violations to none, and two
antenna rounds (50, then 2) left none.

Sign-off, revision A
--------------------

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 424 s
           fail setup/func/slow_1p08V_125C: -0.030267 ns (at least 0), u_back.u_control.write_lane[0]$_DFFE_PN0P_/Q to u_back.u_table.u_td2.u_macro/A_DIN[23]; 2 of 19789 endpoints miss, by 0.05352 ns in all
   OPEN  clocks       14 of 16 items passed, 699 s
           fail slew/func/typ_1p20V_25C: 185.86 ps (at most 150), u_front.u_pixel_in.in_data[2]$_DFF_P_/CLK; 9 of 9253 pins over
   OPEN  electrical   8 of 19 items passed, 412 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_back.u_table.u_td0.u_macro/A_ADDR[0] 0.8222 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_front.u_queue.u_q1.u_macro/A_DOUT[15] 86.65 fF (at most 64)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1], scan_in[4], scan_in[5], scan_in[6], scan_in[7]
   PASS  parasitics   3 of 3 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  rtl          6 of 6 items passed, 1776 s
   PASS  routing      6 of 6 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  lvs          11 of 11 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 2250, recorded as 2248 (within 0.02)
           fail power_mw: 93.05, recorded as 99.479 (within 1.99)
           fail setup_slack_ns: -0.030267, recorded as -0.62765 (within 0.15)
   SIGNOFF FAIL ftrk (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Hold passes at every corner (+0.046 ns at the fast corner), power is 93.05 mW
and the drop 0.12% (1.47 mV). ``record`` fails only because the figures moved
from route-2's, against which the file still stood; they were recorded from
closing-2 afterwards with ``--record --only exceptions,power,slack``.

The netlist checks that closing-1 could not run now pass, and setup is 0.03
ns short on two SRAM data inputs of TD2, where the 1,000 hold buffers sit on
the same nets as the setup paths. The SRAM address slews and output loads
come from hold buffers and long wires at the macro pins; the scan inputs meet
their chain's first flip-flop directly because scan stitching connects the
port net to it, so only the inputs that later took a hold buffer have a cell
between.

Clock tree, extracted
---------------------

The project's clock tree report on closing-2's final database, with the slow
corner's cells and the nominal extraction of ``make views``:

.. code-block:: text

   clock tree: clktrunk_ungated_b0_3 drives 10 loads
   clk_core    register      8996    2.094    2.456    2.709
   clk_core    macro           16    2.079    2.262    2.727
   clk_fabric  register       257    1.626    1.938    2.107
   clock tree: clk_core   skew       0.648 ns, limit 0.60 ns, FAIL
   clock tree: clk_core   insertion  2.727 ns, limit 3.00 ns, pass (u_back.u_table.u_td3.u_macro/A_CLK, macro)
   clock tree: clk_core   macro lead 0.194 ns, planned 0.20 to 0.25 ns, FAIL
   clock tree: clk_fabric skew       0.482 ns, limit 0.60 ns, pass
   clock tree: clk_fabric insertion  2.107 ns, limit 3.00 ns, pass (u_record_out.skid_word[35]$_DFF_P_/CLK, register)
   clock tree: 1 tree cells over a fanout of 8, FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree step, closing-1 (estimates)
     - Final, closing-2 (extracted)
     - Route-2, final (extracted)
   * - clk_core skew (ns)
     - 0.665
     - 0.648
     - 0.829
   * - clk_core insertion (ns)
     - 2.774
     - 2.727
     - 3.965
   * - SRAM lead (ns)
     - 0.189
     - 0.194
     - 0.156
   * - clk_fabric skew, insertion (ns)
     - 0.512, 2.222
     - 0.482, 2.107
     - 0.353, 2.224

The tree step and the routed database now agree within 0.05 ns on every
figure, which the calibrated wire model was meant to give. The ECO's
electrical repair put a buffer (``wire26615``) behind the ungated branch's
fan buffer, which left it at 10 loads.

Not run on closing-2
--------------------

A second whole ``make signoff`` from a clean checkout with the mended ECO
stage did not fit the session: it takes about four hours.
