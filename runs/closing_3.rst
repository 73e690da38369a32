Closing run 3: one make signoff from a clean checkout of commit ba2e335
======================================================================

Run closing-3 is one ``make signoff`` in a clean clone of commit ba2e335,
with ``build/`` a link to an empty folder under ``/var/cache`` and 8 flow
threads, started at 17:49 UTC. It rebuilt revision A from the RTL with the
write lane in four copies, the clock tree's designed changes, the SRAM input
delay stages and the mended ECO stage, made revision B from it by ECO, and
ran ``signoff`` on both and the project's own checks. Three earlier
attempts were stopped before detailed routing: the first kept the trunk's
wide rule (runs grt-ndr-1 and grt-ndr-0 then showed it costs timing at
global route), the second reached global route at +0.030 ns with no setup
margin, and the third lost its logs to a global-route process of the second
that had not been stopped.

Tree step
---------

``scripts/clock_tree_report.tcl`` on the tree step's database, on
placement estimates with the tree step's wire model:

.. code-block:: text

   clock tree: clk_core   clock-pin slew  75.1 ps, limit 150 ps, 0 pins over, pass (u_front.u_pixel_in.frame_width[5]$_DFF_PN0_/CLK)
   clock tree: clk_core   skew       0.485 ns, limit 0.60 ns, pass
   clock tree: clk_core   insertion  2.723 ns, limit 3.00 ns, pass (u_front.u_window.window[260]$_DFF_P_/CLK, register)
   clock tree: clk_core   macro lead 0.229 ns, planned 0.20 to 0.25 ns, pass
   clock tree: clk_fabric skew       0.498 ns, limit 0.60 ns, pass
   clock tree: clk_fabric insertion  2.172 ns, limit 3.00 ns, pass (u_record_out.skid_word[5]$_DFF_P_/CLK, register)
   clock tree: 0 tree cells over a fanout of 8, pass

The SRAM input step placed 3,219 delay stages on 905 pins in two rounds and
buffered 3 SRAM outputs. Timing repair then added 274 hold buffers and took
setup from -0.82 to +0.15 ns (hold +0.05 ns).

Global route
------------

No overflow, 5,593,665 um. Repair took setup from -0.127 ns (8 endpoints
under the 0.15 ns margin) to +0.163 ns, then hold repair added 524 buffers
and the stage ended at -0.01 ns of setup (a clock-gating check from
``u_back.u_control.step[1]``) with a hold path still at -0.37 ns on a scan
shift path between two lanes' candidate registers. The +0.1 ns wanted
before detailed routing was not reached, and routing went on, since the run
had no time for another attempt.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - start, scaled extraction
     - -0.771
     - -3.167
     - -0.547
   * - after electrical and far-load repair
     - +0.032
     -
     -
   * - after setup repair (0.05 ns margin)
     - +0.075
     -
     -
   * - end, scaled extraction
     - -0.283
     - -0.612
     - -0.020

Repair buffered 15 SRAM outputs (worst 59.6 fF), added 59 buffers for 94
slews, 7 fanouts and 118 capacitances on the extraction and 15 more on
placement estimates, buffered far loads on 39 drivers, and added 202 hold
buffers for 1,290 endpoints. 3,405 nets were routed again, and the
electrical report then stopped the stage:

.. code-block:: text

   electrical: slow  slew 21, capacitance 1, fanout 11, SRAM input slew 3, SRAM output load 0 (worst 53.8 fF)
   electrical: fast  slew 0, capacitance 0, fanout 11, SRAM input slew 0, SRAM output load 0 (worst 38.9 fF)
   electrical: 3499 clock cells, 0 over a fanout of 8
   Error: eco.tcl, 395 electrical: 5 checks failed

The worst slews (3.62 ns at ``u_front.u_descriptor.candidate_descriptor[85]``
against 2.51) lie on nets that the stage routed again, each with an antenna
diode. The fanout misses (9 to 13 loads) appeared after the fanout split,
which found no driver over 8, so they are most likely the antenna diodes
that the routing rounds added to long nets. The SRAM input slews are on
TD1 and TD2 ``A_ADDR`` (worst 0.688 ns against 0.595). As the flow now
does, the stage finished and streamed the database it wrote, and sign-off
judged it.
