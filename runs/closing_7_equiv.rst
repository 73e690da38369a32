Closing-7: the A1 equivalence miss and the DETECT_MODE recoding
===============================================================

Closing-6's sign-off of stepping A1 (ECO of 73f28d3 on closing-6's revision A)
failed ``equiv`` and ``rtl`` on the eight header data registers of the pixel
input. The miss lies in the pairing of registers, not in the function of the
layout. Tracing it showed a reset hazard in the way the patch held
DETECT_MODE, so the patch now holds it as two written bits.

Cause
-----

``scripts/eco_map.py`` put every new register on a spare flip-flop, and every
spare flip-flop has an asynchronous reset on its domain's reset net. The
patched RTL kept ``staged.all_tiles`` without reset, like the other staged
fields, so its spare (``spare_7_5_flop_fabric_0``, ``RESET_B`` on the fabric
reset) differs from it in reset. The map's plan says so:

.. code-block:: text

   u_config.staged[54]$_DFFE_PP_                      clk_fabric  none    eco_q1   eco_n14
   A spare flop always has its domain reset, so a new register without reset gets one.

Equivalence pairs each register with its clock, edge and reset, so the staged
bit found no partner. The pending bit and the frame's bit read it and stayed
unpaired too, and the header data registers, whose next state reads the
frame's bit, were then reported as different. ``equiv/abc.cases`` held no
counterexample. From closing-6's A1 sign-off log:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 531 s
     fail registers: 8 of 9277 registers' next states differ from the synthesised netlist: u_front.u_pixel_in.header_data[0], ...
     note: 3 registers of the synthesised netlist have no partner: u_config.pending_front[27], u_config.staged[54], u_front.u_pixel_in.header_all_tiles
     note: 3 registers of the final netlist have no partner: spare_2_6_flop_core_0, spare_3_7_flop_core_0, spare_7_5_flop_fabric_0

Test of the cause
-----------------

The layout was left as it is. A scratch copy of the patched sources was made
with ``make a1-src A1_WORK=build/scratch_reset``, and in it the staged bit got
its own process with an asynchronous reset to 0 on ``fabric_rst_n``. That copy
was synthesized with ``make a1-synth A1_WORK=build/scratch_reset`` (35 s),
which maps ``u_config.staged[54]`` to ``sg13g2_dfrbpq_1`` with ``RESET_B`` on
the fabric reset. A scratch copy of ``signoff/ftrk_a1.toml`` (not committed)
pointed ``files.synth`` at that netlist and ``files.odb``, ``files.gds`` and
``frozen.start`` at closing-6's A1, and
``signoff run build/scratch_reset/ftrk_a1.toml -D a1_src=build/scratch_reset/src --only equiv``
then gave:

.. code-block:: text

   ports      the same port bits as the synthesised netlist
   outputs    68 of 68 outputs proved equal to the synthesised netlist
   registers  9280 of 9280 registers' next states proved equal to the synthesised netlist
   clocks     9276 of 9276 registers' clocks and edges proved equal to the synthesised netlist
   resets     9276 of 9276 registers' resets and sets proved equal to the synthesised netlist
   macros     4492 of 4492 macro inputs proved equal to the synthesised netlist

The check took 22 s. Its one failure was the pending row ``ftrk_*1:equiv``,
under which nothing failed any more. ``--only rtl`` from the same copy (144 s)
proved 9,388 of 9,388 registers' next states and 9,332 of 9,332 resets equal
to the scratch RTL, and again failed only on its pending row. Closing-6's A1
layout therefore does what the patched RTL does with a reset on the staged
bit. No gate simulation was needed, since no function differs in a
comparison without delays.

The reset hazard
----------------

With a reset on the staged bit, the layout is exposed to a fault that no
zero-delay comparison shows. If ``rst_fabric_n`` falls during a take and
reaches the staged flip-flop before the written flip-flop, the core takes a
written bit of 1 with a staged value of 0, and applies 0 where the host wrote
1. The patch now keeps DETECT_MODE as a set bit and a clear bit of the written
kind, both reset to 0 on the fabric reset, and has no staged bit. A reset
that reaches them at different times can then only drop the write. The
section "The change" of the specification describes the coding.

``make a1-take-reset`` builds its own bench (``tb/ftrk_take_reset_tb.sv`` of
the patch) on the patched RTL with Verilator. With ALL_TILES at 1, a packet
writes 1 again, and the bench forces one fabric register low half a core
cycle ahead of the take edge and pulls ``rst_fabric_n`` low 0.1 ns after it.
It does this for each of the two registers in turn and checks that ALL_TILES
is still 1. The earlier coding was run from a clone of be795c3 (whose patch
is that of 73f28d3) with only the new bench and ``eco/a1.mk`` added, and the
registers named on the command line:

.. code-block:: text

   make a1-take-reset A1_CLEARED_FIRST=dut.u_config.staged.all_tiles \
     A1_CLEARED_SECOND=dut.u_config.written.all_tiles
   [547.5 ns] FAIL first register cleared ahead of the take: ALL_TILES is 0, expected 1
   [907.5 ns] second register cleared ahead of the take: ALL_TILES is 1
   TAKE RESET FAIL (1 errors)

   make a1-take-reset
   [547.5 ns] first register cleared ahead of the take: ALL_TILES is 1
   [907.5 ns] second register cleared ahead of the take: ALL_TILES is 1
   TAKE RESET PASS

.. list-table::
   :header-rows: 1

   * - Register forced low first
     - Staged and written bits (73f28d3)
     - Set and clear bits (this patch)
   * - staged bit, or set bit
     - ALL_TILES 0, fails
     - ALL_TILES 1, passes
   * - written bit, or clear bit
     - ALL_TILES 1, passes
     - ALL_TILES 1, passes

The reference model sees a packet as a whole, so the recoding changes nothing
in it. Its new test ``test_fabric_reset_on_take`` plays the same sequence with
the packet applied and with it dropped, and every frame keeps ALL_TILES and
its corner (``make a1-model-test``, 13 passed). Changed to write 0 again,
the test fails as it should.

Checks of the new patch
-----------------------

The recoded patch was synthesized with ``make a1-synth`` and checked with
``make a1-function`` and ``make a1-ci``. Gate simulation and size ran from a
scratch copy of ``signoff/ftrk_a1.toml`` whose final database is closing-6's
A1, so its final half runs the earlier coding. A1 was not mapped or built
again here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 12 of 12 runs pass, ``all_tiles`` included
   * - ``coverage``
     - lines 98.976 % (1,160 of 1,172), branches 96.579 % (480 of 497)
   * - ``mutants``
     - 26 of 30 caught over all modules, 17 of 20 in control logic
   * - ``gatesim``
     - 24 of 24 pass (12 runs on the new synthesis netlist and 12 on
       closing-6's A1)
   * - ``size``
     - passes, 50,047 cells in the synthesis netlist
   * - ``make a1-model-test``, ``make a1-cases-check``, ``make a1-take-reset``
     - pass

The synthesis netlist holds 9,280 flip-flops, as before. Against revision
A's final netlist (spares aside) the new registers are
``u_config.written[8]`` (set bit), ``u_config.written[7]`` (clear bit),
``u_config.pending_front[27]`` and ``u_front.u_pixel_in.header_all_tiles``,
each a ``sg13g2_dfrbpq_1`` with its domain's reset.
``u_config.staged[54]`` no longer exists.

Open
----

The set and clear bits are new registers (``u_config.written[8]`` and
``u_config.written[7]``), and ``u_config.staged[54]`` is gone, so A1 and B1
must be mapped and built again before ``equiv`` and ``rtl`` can pass. The
forced case runs on the RTL only, because the sign-off bench may not reach
into the design and the netlists name the registers differently. It was not
run on closing-6's A1 netlist.
