Run dev-15: SRAM margins at the tree step, and a timing repair after the global-route stage's antenna repair
==========================================================================================================

Dev-15 took dev-14's placed database (``3_place.odb`` of commit 0447107)
into a clone of main with the kit's Liberty (revision 0.1.4), 8 flow
threads, and ran the tree step and the global-route stage again
(``make redo-cts``, ``make redo-grt``). It is a development run.

Tree step
---------

A first tree step with a margin of 0.15 ns on every SRAM (a trial value,
never committed) set the SRAMs 0.30 to 0.41 ns early, but moved no SRAM
buffer: no tree net within reach brought ``u_td0``, ``u_q0`` or ``u_q1``
near their earlier targets, and those three stayed late (0.062, 0.079 and
0.141 ns). With each SRAM's own margin (commit e379783) and the move rule
of 5a264ce, the step gave::

   clock trunk: 19 pad buffers set the macros' lead
   clock balance: clk_core   lead set registers 2.482 to 3.013 ns, mean 2.661, macros 2.268 to 2.599 ns, lead 0.249
   clock balance: clk_core   lead    9 of 16 macros early, 3 late, window 0.20 to 0.25 ns

The same three SRAMs stayed late (``u_td0`` 0.062, ``u_q0`` 0.079,
``u_q1`` 0.141 ns), since no net within 450 um gained them 0.02 ns. On
dev-14's errors ``u_td0`` and ``u_q0`` come about 0.12 ns earlier on the
extraction, and the nine early SRAMs are the ECO's to pad. Dev-15 did not
reach an extraction, so that is an expectation, not a result.

Repair after antenna repair
---------------------------

The global-route hook was given a timing repair on the stage's final routes
(``repair_timing`` as the stage runs it, between ``global_route
-start_incremental`` and ``-end_incremental``), after the stage's antenna
repair. On this tree the stage read +0.16 ns before it, so ``net25438``'s
detour of dev-14 did not arise. The repair resized two drivers and put in
118 hold buffers over 22 minutes, and the placement check then stopped the
stage::

   [INFO RSZ-0032] Inserted 118 hold buffers.
   [ERROR DPL-0033] detailed placement checks failed.

The stage's own repairs are legalized by its antenna repair, which runs
after them, and the hook had no ``detailed_placement`` of its own. The fix
of review row X3 is therefore not shown, and it is not in closing-11: the
hook needs a legalization after its repair, a setup-only repair (the hold
repair took most of the time), and a run on a placement where the detour
occurs.
