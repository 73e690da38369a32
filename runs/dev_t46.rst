Run t46: the tree step with far SRAMs on taps of their own
==========================================================

Run t46 took closing-12's placed database (``3_place.odb`` of fbe19d5, the
same flow as commit b021ed3) into a clone of main with the change of commit
58f977c to ``flow/clock_trunk.tcl``, 8 flow threads, and ran the tree step
and the global-route stage again (``make -f flow/flow.mk redo-cts``, then
``redo-grt``). It is a development run and was not routed further.

Cause
-----

In closing-12 the queue SRAMs ``u_q0`` and ``u_q1`` were late at every
stage from the tree step on. On closing-12's tree-step database (read with
odb) their macro buffers stand at (1,658, 87) and (1,658, 514) um and hang
on the queue gate's tap 0 buffer at (1,891, 968) um, which gives about 1,110
and 690 um of tap wire. The grouping joined a group of macros
alone to the nearest group at any distance, so both SRAMs hung on the
queue registers' tap 0.9 mm to the north. The lead step may move a macro
buffer only to a net within 450 um, and no net of the queue gate's tree
lay there, so it could not bring them earlier (the same three-SRAM miss is
in dev-15's record). Closing-12's tree step left them at::

   clock balance: clk_core   lead    u_front.u_queue.u_q0.u_macro/A_CLK       2.790 ns, lead  0.000, late
   clock balance: clk_core   lead    u_front.u_queue.u_q1.u_macro/A_CLK       2.697 ns, lead  0.093, late

The ECO can only delay an SRAM. Its round-1 extraction read both early
(0.346 and 0.368 ns), and it put one pad before each macro buffer; that
moved a pin of the long tap net, and after the round's routing the next
extraction read them late again (lead -0.104 and -0.087 ns). The final
report gave a mean lead of 0.151 ns.

Tree step
---------

A group of macros alone now keeps its own tap, as a far group of registers
does. Four SRAMs got one: ``u_q0`` and ``u_q1`` on the queue gate (taps 4
and 5) and two on the ungated branch (taps 10 and 11). The step's end::

   clock trunk: 29 pad buffers set the macros' lead
   clock balance: clk_core   lead set registers 2.396 to 2.795 ns, mean 2.602, macros 2.210 to 2.392 ns, lead 0.284
   clock balance: clk_core   lead    u_front.u_queue.u_q0.u_macro/A_CLK       2.288 ns, lead  0.314, early
   clock balance: clk_core   lead    u_front.u_queue.u_q1.u_macro/A_CLK       2.345 ns, lead  0.257, early
   clock balance: clk_core   lead    10 of 16 macros early, 0 late, window 0.20 to 0.25 ns

Closing-12's step ended with registers 2.550 to 3.040 ns (mean 2.791),
macros 2.382 to 2.790 ns and 2 SRAMs late. Early SRAMs are intended here:
each is set early by its own margin, and the ECO pads it into the window on
the extraction.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-12
     - t46
   * - setup after repair (global route)
     - +0.144 ns
     - +0.201 ns
   * - hold endpoints under the margin, before repair
     - 378
     - 571 (worst -0.074 ns)
   * - hold buffers
     - 74
     - 363
   * - overflow
     - 0
     - 0

The stage wrote its database with no overflow. The hold buffers rose
fivefold with the earlier register mean; the run did not trace which paths
took them. Whether the SRAMs end in the window depends on the ECO's
extraction, which t46 did not reach; closing-13 builds the change from a
clean clone.
