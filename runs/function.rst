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

The top's mutant survivor (rmu_drain.sv:154)
============================================

Sign-off's mutant check on the top leaves one survivor: ``request_shifted``
inverted in ``reissue_grant ? request_shifted : request_held``, which sets
the bank's ``reissue_request`` in the cycle after the bank sees its grant.
Applied by hand to a scratch copy of the RTL, all twelve bench runs still
pass. Only the reissue arbiter reads that request, and in the cycle after a
grant it neither grants nor reads a request, because every grant loads at
least four reads to wait out. A scratch induction proof in Yosys
(``sat -tempinduct`` on ``rmu_reissue_arbiter``, with two properties: no
decision in the cycle after a grant, and at least four reads left at every
grant) holds, and fails when the second property asks for five. No port of
the top can therefore show the mutant, and no test is added; the proof
script is not in the repository. The design is unchanged, and the top's
mutant check passes with this survivor.

Memory BIST faults on the final netlists (bist-faults-18)
=========================================================

``make bist-faults`` plants each fault of ``tests/cases/bist/cases.txt`` in the
macro model, runs BIST on all 32 macros through the TAP sequence of
``doc/interface.rst`` from a random start (Verilator, the kit's cells), and
checks the result and each bank's diagnosis: on the RTL, on ``bank-11``'s
final netlist in every bank place under the top's RTL, and on ``top-18``'s
final netlist with ``bank-11``'s. Every case passed at all three levels
(seed 1; seeds 7 and 23 also on the top), 3,286 cycles from start to done
(3.10 us at 1.06 GHz), 442 TCK cycles a case.

.. list-table::
   :header-rows: 1

   * - Case
     - Diagnosis (bank: macro, address, bit)
   * - no fault
     - every bank passes
   * - a stuck cell in every macro (32)
     - 0: 3, 70, 12; 1: 1, 33, 50; 2: 0, 12, 40; 3: 3, 0, 24; 4: 2, 64, 5;
       5: 0, 1, 0; 6: 2, 50, 32; 7: 1, 9, 45
   * - read-disturb cell flipping on the second read
     - 2: 1, 45, 17
   * - read-disturb cell flipping on the third read
     - 6: 3, 100, 62
   * - AND bridge of address lines 2 and 5
     - 4: 0, 4, 0
   * - OR bridge of address lines 0 and 6
     - 7: 2, 64, 0
   * - AND bridge of data lines 30 and 31
     - 1: 3, 0, 30
   * - OR bridge of data lines 12 and 13
     - 5: 0, 0, 13
   * - write-mask line 44 stuck disabled
     - 3: 2, 0, 44
   * - write-mask line 9 stuck enabled
     - 0: 1, 0, 9

The expected diagnoses were derived from the specification's element table
and checked against a scratch model of it. Not simulated: a read-disturb
cell that flips on its fourth or a later read (the engine reads each cell
four times after a write, which the specification states), faults on
netlist wires rather than at the macro's pins, delays (the runs have none),
and the other failing macros of a bank, since each bank reports its first.
``tests/cases/bist/run.sh`` sees the script fail on a wrong bit, a missing or
unwanted expectation, unreadable lines, an unknown case and a missing
netlist. On ``bank-12``'s final netlist the bank's ten cases pass again
(175 s); the top's were not run again, since its netlist has not been
rebuilt on the bank's new views.

Port repairs after layout (rtl-repairs-1)
=========================================

Four faults at the ports were mended in the RTL of commit c949b92, after
``top-19`` and ``bank-12`` had been laid out: the issue and reissue handshakes
went on for one ``clk`` edge into a core reset, an APB access that met a core
reset could take its response, state and data from different readings of the
asynchronous reset flag, BIST_STATUS could read as a finished run at the launch
edge, and the TAP loaded its instruction and start bit half a ``tck`` cycle late.
Both levels are laid out again from the new RTL (the bank's RTL is unchanged).

The bench of commit c949b92 was run on the RTL before the repairs (commit
e6e2c97) and after them, with ``signoff run signoff/rmu.toml --only
design,bench``. The order assertion was added by hand to a scratch copy of the
earlier ``rmu_bist_control.sv`` and run with the earlier bench::

  fail run/test=reset_core: BENCH FAIL issue transferred at a clk edge after rst_n fell
  fail run/test=reset_all: BENCH FAIL reissue beat transferred at a clk edge after rst_n fell
  fail run/test=bist: BENCH FAIL issue_ready fell at clk edge 15 after the falling edge of tck in Update-DR, not by the fifth
  fail run/test=bist: %Error: rmu_bist_control.sv:119: Assertion failed in rmu_tb.dut.u_bist_control

.. list-table:: Bench cases of the repairs
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - RTL of e6e2c97
     - RTL of c949b92
   * - No transfer at a ``clk`` edge with ``rst_n`` low (monitor, with an
       issue and a reissue beat offered at the fall in ``reset_core``)
     - fails in ``reset_core`` (issue) and ``reset_all`` (reissue beat)
     - passes
   * - ``issue_ready`` low by the fifth ``clk`` edge after the falling edge
       of ``tck`` in Update-DR (``bist``)
     - fails, edge 15
     - passes, edge 4
   * - ``pending`` falls only while ``active`` is high, or when start falls
       (assertion in ``rmu_bist_control``)
     - fails in ``bist`` and ``bist_fault``
     - passes
   * - All twelve runs
     - 9 of 12 pass
     - 12 of 12 pass

The APB repair has no bench case of its own, because the fault needs skew
between flops. One ``pclk`` flop now reads the core reset flag and every
decision follows it, one edge later than before. With that alone, a read
whose acknowledge crossed at the edge before the flop took the reset returned
CONTROL's reset value 1 with OKAY, because the core side's read register
loaded again in reset; it no longer loads in reset, and a read then completes
normally only in its last two cycles, with the word read before the reset, as
the bench has always required. Two existing cases moved: the release under a
read in test mode comes one ``pclk`` cycle earlier, for the extra flop, and in
``reset_tap`` a ``trst_n`` pulse 3 ns after the falling edge in Update-DR now
finds the request pending and cancels it, where before the start bit was not
yet loaded.

The top's mutant check of commit c949b92 passed its bars, with a new survivor
in control logic: ``u_core_reset_apb_sync.stage_two`` never reset, so that the
APB side sees a core reset one ``pclk`` edge later. The bench of that commit
allowed a read its last three cycles to complete normally; back at two, it
catches the mutant, applied by hand to a scratch copy of the RTL::

  fail run/test=reset_core: BENCH FAIL APB read in progress when the core reset started did not end with apb_pslverr and zero data in cycles 3
