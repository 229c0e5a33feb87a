==========================================
Function checks: bench, mutants and Yosys
==========================================

The bench (twelve runs, about 9 s of simulation in all) passes signoff's
``bench`` check at both levels. Its figures on the RTL of commit 8301f57:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Result
   * - ``bench_return_beats_per_cycle``
     - at least 1.98
     - 2.00
   * - ``bench_reissue_beats_per_cycle``
     - at least 0.99
     - 0.9962
   * - ``bench_idle_reissue_latency_cycles``
     - at most 12
     - 8

The reissue figure depends on the seed of the workload: seed 1, which the
check runs, gives 0.9962 and seed 7 gives 1.0000. The 15 idle cycles of the
4,000-cycle window had no completed warp waiting.

A Yosys reading fault
=====================

The first mutant run (``mutants-rmu-1``) stopped before drawing a mutant::

   ERROR mutants  with no mutant on, run test=workload of rmu_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL warp 0 reg 0 group 1: lane mask 00,
   expected 3b

Verilator passed the same RTL. The written-lane update was a part-select with
a variable offset on the left of an assignment to an element of a
two-dimensional array. As Yosys read it, lanes of groups 1 to 3 were never
recorded, so a synthesized bank would have sent those lanes with lane mask 0.
The update is now an OR with the lanes shifted into a 32-bit word, and the
bench passes on the RTL as Yosys reads it.

Mutants
=======

``mutants-rmu-1`` (commit d965ba9 with the fix above) caught enough at the
top. ``mutants-rmu-2`` on the RTL of commit 8301f57 caught 25 of 30 over all
modules, one short of the bar of 26::

   FAIL  mutants  1 of 2 items passed, 750 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The bank's own draw passed. The bench then gained the checks in the table, and
``mutants-rmu-3`` on the same RTL passed with 28 of 30 over all modules. The
survivors at the top:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Where
     - Answer
   * - bit 1 of the failing-bit index inverted
     - ``rmu_bist.sv``, diagnosis encoder
     - the ``bist_fault`` run corrupts cells at more bit positions
   * - bit 1 of the lowest failing bit in a byte stuck at 1
     - ``rmu_bist.sv``, diagnosis encoder
     - open: still survives in ``mutants-rmu-3``
   * - bit 47 of the written background stuck at 0
     - ``rmu_bist.sv``
     - stuck-at-0 and stuck-at-1 cells at bit 47
   * - the round-robin priority mask stuck
     - ``rmu_reissue_arbiter.sv``
     - a check of the reissue order with several banks waiting
   * - the drain queue's request after a grant inverted
     - ``rmu_drain.sv``
     - open: still survives in ``mutants-rmu-3``
   * - counter saturation at 0xFFFF never reached
     - ``rmu_counters.sv``
     - open: needs 65,536 events, too long for the bench's time budget
   * - the reset synchronizers' ``test_mode`` bypass
     - ``rmu_reset_sync.sv``
     - open: the bench holds ``test_mode`` at 0; the scan shift simulation
       will cover it

The CI run of commit 2e42f8c (the bench with the new checks)
passed both draws: 29 of 30 over all modules at the top, with survivors 3
(the drain request after a grant), 102 (counter saturation) and 103 (the
``test_mode`` bypass); and the bank's draw with these survivors, which are
open and need better tests:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Where
   * - bit 6 of the BIST address at start inverted
     - ``rmu_bist.sv``, the first failing address register
   * - bit 20 of the macro 0 difference stuck at 0 in the bit encoder
     - ``rmu_bist.sv``, diagnosis encoder
   * - the written-lane clear at an issue to slot 1 stuck off
     - ``rmu_merge.sv``: no run re-issues a warp of slot 1 with fewer lanes
       written than its previous instance
   * - a FIFO reset that does not clear the drain's fetch valid
     - ``rmu_drain.sv``
