Mutants and coverage, first runs
================================

The first ``signoff run signoff/ftrk.toml --only coverage,mutants`` after
the testbench passed caught 20 of the 30 mutants drawn over all modules,
against a bar of 26, and 16 of the 20 drawn in control logic, against 14.
Coverage passed at 98.4% of lines and 95.2% of branches.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 234 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)

Each survivor was traced to what it changes at the ports, and the tests were
sharpened where the specification defines that behaviour:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test added
     - After
   * - 1, 22
     - FAST bright flag misses an excess of 128; threshold bit 5 lost
     - random: frames at thresholds 37 and 90 with every power-of-two
       excess on every circle position of a deciding arc
     - caught
   * - 5, 6
     - window bounds wrong in one lane head and in the matcher
     - lanes: candidates on and one pixel beyond every window edge, in
       every lane, with velocities of both signs
     - caught
   * - 9
     - configuration word taken while ``cfg_tready`` is low
     - config: packets sent back to back (stimulus opcode 0x6)
     - caught
   * - 17
     - core reset asserted one clock late
     - bench: ready and valid outputs must fall within 1 ns of their reset
     - caught
   * - 94
     - header settings sampled every cycle
     - config: a packet arriving during a header
     - caught
   * - 24
     - frame-end sweep waits longer when the record FIFO is full
     - none: only the sweep's latency changes, which the specification
       leaves free
     - survives
   * - 0, 11, 19, 92, 95, 109
     - reset or select changes whose effect is overwritten before any port
       sees it, or a power-saving gate held open
     - none possible at the ports
     - survive

The run after the change:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 20 of 30
     - 26 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14
   * - lines covered
     - 98.4%
     - 98.6%
     - 90%
   * - branches covered
     - 95.2%
     - 95.8%
     - 90%

The bar is met with no margin on the all-modules draw, so a change to the
RTL that redraws a mutant may fail it again.
