Run dev-11: the spare tie nets held as special wiring while routing
===================================================================

Dev-11 took closing-9's revision A (commit fb6c587) at its global-route
database, in a copy of that build, and ran ``make -f flow/flow.mk
redo-route`` and ``redo-final`` with the tie nets held as special wiring
for detailed routing (``spares::hold_for_routing`` in ``flow/fill.tcl``,
released by ``flow/detail_route_post.tcl``), 8 flow threads, beside other
runs. It skipped the base ECO, so its antenna and timing figures are not
judged. Then ``signoff run signoff/ftrk.toml --only routing,lvs,drc`` with
its own ``--out``.

The first try crashed in global route's segment merge (signal 11 in
``grt::GlobalRouter::mergeSegments``) once the tie nets were special with
their route guides left on; with the guides cleared first the stage ran.
Detailed routing went from 17,397 markers at iteration 0 and 2,973 at
iteration 1 to 0 at its end, and the 279 tie nets were released to
ordinary wiring after it.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Closing-9 (ties as fixed ordinary wire)
     - Dev-11 (ties held as special wiring)
   * - ``lvs``
     - FAIL, 22 shorts between tie nets and other nets
     - PASS, 11 of 11
   * - ``routing`` net shorts
     - 42
     - 0 (the item passes; 5 of 12 items pass)
   * - ``routing`` entries against obstructions (Short, Metal_Spacing,
       Cut_Short, Cut_Spacing on Metal2, Metal3, Via1, Via2)
     - Short/Metal2 2,546 (with the net shorts), Short/Metal3 199,
       Metal_Spacing 744 and 1,322, Cut_Short 256 and 506, Cut_Spacing 24
     - Short/Metal2 2,499, the rest unchanged: every entry is a tie wire
       against a kept-pin obstruction
   * - ``drc`` M2.b (Metal2 space 0.21 um)
     - 170, first at (1462.18, 1062.81) um
     - 170, at the same places: not from the net shorts; not traced

Run dev-12, a copy of dev-11's routed database, ran the base ECO with the
ties held during each of its detailed routes (``flow/eco.tcl``): round 1
-0.131 ns, round 2 +0.270 ns setup on its own extraction with its
electrical report passing, no tie wire given back and no mending round. It
was not signed off.

Left open: the obstructions over tied pins lie on the ties' own Via1, Metal2
and Via2, and sign-off's routing check counts each against the obstruction;
the 170 Metal2 spacing misses of ``drc``. Neither was traced further in
this session.
