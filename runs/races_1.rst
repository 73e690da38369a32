Run races-1: fabric reset benches on the mended RTL and on the RTL before it
============================================================================

Races-1 ran ``make races`` (benches ``batch-reset`` and ``take-race``, 4
Verilator threads) twice on 2026-12-24: on the RTL of commit fbe19d5 and, with
``RACE_SRC`` naming a tree extracted from commit d71a9f1 (``git archive
d71a9f1 rtl design.json``), on the RTL before the mends. The benches are the
same files in both runs. Run func-5 is ``signoff run signoff/ftrk.toml
--only lock,design,bench,coverage,mutants`` on the content of fbe19d5.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL of d71a9f1
     - RTL of fbe19d5
   * - ``batch-reset`` (81 trials: one without a reset, then the reset at
       each of 80 core cycles from 60 before the first record's arrival,
       1 to 4 fabric cycles long)
     - FAIL: 5 start cycles split the batch (one record after the reset
       record, the rest of the batch missing)
     - PASS: every cut is a whole suffix: all six records after the reset
       record at 32 start cycles, tracks k to 5 at 6, none at 42
   * - ``take-race`` (MATCH_DISTANCE 64 to 255 and WIDTH 640 to 320, each
       with two splits of the field's flip-flops over the take edge)
     - FAIL: 4 of 8 checks, each race gives a mixed value
     - PASS: 8 of 8, each race gives the written value

``batch-reset`` on d71a9f1 (``make races RACE_SRC=... RACE_WORK=build/races_old``;
N is a NEW record with its track, F a FRAME record with its reset flags)::

   first record at core cycle 1232 of the frame; fabric reset swept over cycles 1172 to 1251
   FAIL start 1222: the batch's records after the reset record stop at track 0: F10 N0 F00
   FAIL start 1223: the batch's records after the reset record stop at track 1: F10 N1 F00
   FAIL start 1224: the batch's records after the reset record stop at track 2: F10 N2 F00
   FAIL start 1225: the batch's records after the reset record stop at track 3: F10 N3 F00
   FAIL start 1226: the batch's records after the reset record stop at track 4: F10 N4 F00
   81 trials: all six records after the reset record in 32, a part in 7, none in 36
   BENCH FAIL: 5 errors

The same start cycles on fbe19d5::

   start 1222 (3 fabric cycles): tracks none after the reset record: F10 F00
   start 1226 (3 fabric cycles): tracks none after the reset record: F10 F00
   81 trials: all six records after the reset record in 32, a part in 6, none in 42
   BENCH PASS

At those start cycles the mended back end drops the record that it had
decided in the cycle before the crossing stopped, with the rest of the
batch's records, so the host sees the gap at the reset record. Where the
stop ends inside the batch's record steps, the records decided after it come
out (start 1206: ``F10 N4 N5 F00``).

``take-race`` on d71a9f1::

   [600.0 ns] FAIL MATCH_DISTANCE is 240 (0x0f0) after a take raced by a fabric reset with bits 00f held: expected 64 or 255
   [1020.0 ns] FAIL MATCH_DISTANCE is 79 (0x04f) after a take raced by a fabric reset with bits 1f0 held: expected 64 or 255
   [1440.0 ns] FAIL WIDTH is 384 (0x180) after a take raced by a fabric reset with bits 0ff held: expected 640 or 320
   [1860.0 ns] FAIL WIDTH is 576 (0x240) after a take raced by a fabric reset with bits 300 held: expected 640 or 320
   TAKE RACE FAIL (4 of 8 checks failed)

On fbe19d5 each race gives the written value (255 and 320), because the
pending flip-flops read no fabric bit on the take edge; they load from the
core's copy one edge later::

   [600.0 ns] MATCH_DISTANCE is 255 after a take raced by a fabric reset with bits 00f held (old 64, written 255)
   TAKE RACE PASS (8 checks)

What ``take-race`` does not show: the bench writes the pending flip-flops
back just after the edge, which stands for flip-flops that saw the written
bit clear. It does not force the core's copy (``u_config.applied``), whose
one flip-flop a field either captures or misses the bit; both outcomes are
allowed, and the bench takes only the first. Whether that flip-flop resolves
within the cycle is a metastability matter that no bench here judges.

Func-5 (sign-off's function checks, with ``batch-reset`` as an extra bench)::

   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 23 s
         note: lines: 99.0% by the design's own bench alone, which is what binds at a release
         note: branches: 96.3% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 141 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

That is 26 of 30 and 17 of 20 mutants caught. The survivors: the missing
resets of ``u_back.u_table.u_ts.wdata`` and ``u_record_out.write_valid``, a
queue capture bit stuck at 1 in the load tag's mux, ``!end_evict`` stuck at
0 in ``retire``, ``end_retire && end_write`` stuck at 1 in ``op_state``, the
queue's enable stuck at 1, and ``!in_user`` stuck at 1 in ``header_now``.
None lies in the lines that this change adds.
