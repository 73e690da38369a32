Mutants, second round
=====================

The route-2 sign-off run caught 26 of the 30 mutants drawn over all modules,
against a bar of 85%, and 17 of the 20 drawn in control logic, against 70%.
It left seven survivors, the same ones that mutants-1 had left after its
tests were added.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 422 s
           note: survivor 0 (all): rtl/ftrk_commit.sv:332: u_back.u_table.u_ts.wdata is never reset
           note: survivor 24 (all): rtl/ftrk_back_control.sv:169: '!end_evict' stuck at 0, in the logic of u_back.u_control.retire
           note: survivor 109 (control): rtl/ftrk_pixel_in.sv:127: '!in_user' stuck at 1 in 'beat & !in_user', in the logic of u_front.u_pixel_in.header_now

Each survivor was traced through the RTL to the ports. Five change nothing
that any port can show, one changes only the duration of the frame-end
sweep, and one only lets the queue clock run. The RTL is frozen and was not
changed. Where a nearby rule of the interface document was untested, a test
was added. Every new check was first seen to fail on a copy of the RTL with a
fault planted in it. The earlier cases passed on the same copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
     - Test added
     - After
   * - 0
     - The y field of the track-state write register (Yosys splits it from
       the rest) loses its reset
     - The 256-cycle table clear writes the register into every TS entry with
       the valid bit clear. Nothing reads the y field of a free entry. The
       lanes, the free-entry search and the frame-end sweep all test the
       valid bit first, and an insert writes the whole word
     - In ``reset_core``, a full batch runs in the top rows of the cut frame
       just before the core reset, so the register holds a valid entry when
       the clear starts. The inserts after the reset must take entries 0 to 5.
       With the whole register's reset removed, the run fails with
       ``table_full 6 with only 0 valid tracks``
     - survives
   * - 11
     - ``write_valid`` of the record FIFO loses its reset
     - Its input needs ``core_running``, which the reset clears, and clocks
       must run during a reset, so the first edge in reset clears it. The
       single write and pointer step it can cause go to a slot that is not
       yet published, and the stop-and-clear handshake clears the write
       pointer before any record leaves
     - Every run now checks that a reset FRAME record has tag 0, which only
       the model comparison of exact runs did before. With tag 2 planted in
       the reset record, ``backpressure`` fails
     - survives
   * - 19
     - Tag bit 1 of a frame end reads as 1 in the back end's ``frame_tag``
     - The register is loaded from every entry that the matcher loads, and
       only MATCH and NEW records take their tag from it. EVICT and FRAME
       records use the frame end's own copy, and the mask slot uses bit 0.
       Every batch loads a candidate, which rewrites the register before the
       batch's first record
     - None. The tag checks (tags count from 0, and every record of a frame
       carries its FRAME record's tag) already cover each record that could
       take the wrong bit
     - survives
   * - 24
     - The frame-end sweep waits for record space at every entry, not only
       at an eviction
     - The records and their order are the same, and only the sweep takes
       longer under backpressure. The interface document gives no bound for
       the sweep, so drops or refusals that follow from its duration are
       left free
     - In ``table_full``, all 256 tracks are evicted with ``trk_tready`` held
       low (new stimulus word ``7NNN``), so the FIFO fills and the sweep
       waits at its records. No run had reached that wait before. With the
       wait removed, the run fails at record 1048
     - survives
   * - 92
     - TS is selected for a read at the held address in every cycle without
       another access
     - The extra read is of the address last used. The lanes, the free-entry
       search and the sweep take data only from reads issued for them, so
       only the macro's enable, and its power, changes
     - None possible at the ports
     - survives
   * - 95
     - The queue's coarse clock gate is held open
     - Every register and macro behind the gate changes only on a write,
       load or capture that already enables it, so only clock power changes
     - None possible at the ports
     - survives
   * - 109
     - A header start in the header phase also counts as a header beat
     - On an accepted header the count and index still come from the accept.
       On a refused one the beat is written into the mask slot of the frame
       being cut, whose header is incomplete, so its mask is never read. The
       frame size and tag taken early at beat 38 are loaded again at the
       next frame's last header beat, before any pixel is used
     - In ``backpressure``, the track port is held so that a frame with 18
       records stays unfinished. A header is then cut after 37 beats, and the
       header that cuts it is refused on the mutated beat. No case had put a
       refusal there on purpose
     - survives

The power-only mutants 92 and 95 would show in the idle-power figure, but
the power check runs on the design as written, not on mutants. The
specification's rule that every macro is enabled only on an access is
therefore not checked at the ports.

Results
-------

Run mutants-2 is ``signoff run signoff/ftrk.toml --only
lock,design,bench,coverage,mutants -j 4`` with the new testbench and cases.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 482 s
           note: control: set aside by rule, without proof, and redrawn: 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-2 sign-off
     - Mutants-2
     - Bar
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - 85%
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 70%
   * - Lines covered
     - 98.6%
     - 98.9%
     -
   * - Branches covered
     - 95.8%
     - 96.3%
     -
   * - Simulation wall time, twelve runs
     - 5.8 s
     - 6.8 s
     - 40 s

The sweep's wait at a record (``ftrk_back_control.sv`` lines 391 and 408) is
now covered. The batch's wait for record space (state READY) is still never
reached, because every stall long enough to fill the FIFO stops the back end
at a FRAME record first.

All seven survivors still survive, for the reasons in the table. The RTL did
not change, so the draw did not move, and no survivor was newly drawn.
Mutant 102 was set aside again as a RAM-only change and redrawn. The
all-modules draw still meets its bar with no margin.

The figures of the idle and workload runs are unchanged (idle 2,611.3 to
302,611.3 ns, workload 2,618.8 to 471,031.3 ns, ``batch_cycles_max`` 274,
``band_corners_per_lane`` 69.333), because neither case changed. The reference
model's tests pass (8 of 8, one of them new for the hold word), and
regenerating the cases reproduces the files written for this run. The longer
simulation time comes mostly from runs whose cases did not change, so it reflects load
on the machine more than the new stimulus. No run with another ``--seed``
was made.
