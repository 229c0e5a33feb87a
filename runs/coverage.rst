=====================================
Coverage and the remaining survivors
=====================================

The RTL of commit 65b4cd3 was measured with signoff's ``coverage`` check at
both levels. Both levels were above the bars of 90% of lines and of branches,
but the top left sixteen branch points and three lines unreached::

   rtl/rmu_counters.sv:40   rmu_counters   cond_then  return (value == 16'hFFFF) ? value : value + 16'd1;
   rtl/rmu_counters.sv:108  rmu_counters   else       if (request_index[1:0] != 2'd3) begin
   rtl/rmu_reset_sync.sv:25 rmu_reset_sync cond_then  assign reset_out_n = test_mode ? reset_in_n : stage_two;
   rtl/rmu_tap.sv:66        rmu_tap        case       PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
   rtl/rmu_tap.sv:128       rmu_tap        else       if (done_synced[b]) begin

The rest were the other arms of the Pause and Exit2 states of the TAP
controller. Two of the items are the mutant survivors of the CI run, counter
saturation and the ``test_mode`` bypass of the reset synchronizers. The bench
already has the twelve runs that signoff allows, so every new check was added
to an existing run.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
   * - ``rmu``
     - lines
     - 99.56% (678 of 681)
     - 100% (679 of 679)
   * - ``rmu``
     - branches
     - 95.58% (346 of 362)
     - 100% (360 of 360)
   * - ``rmu_bank``
     - lines
     - 100% (335 of 335)
     - 100% (335 of 335)
   * - ``rmu_bank``
     - branches
     - 100% (157 of 157)
     - 100% (157 of 157)
   * - ``rmu``
     - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - ``rmu``
     - mutants, control logic
     - 18 of 20
     - 20 of 20
   * - ``rmu``
     - CPU time of the twelve runs, one Verilator build
     - 12.6 s
     - 23.9 s

The mutant figures before are those of the CI run of commit 2e42f8c, on the
same RTL. The two CPU times were taken from one build each with four runs in
parallel, and signoff's own ``rtl_simulation_s`` after the change is 18.5 s at
the top and 19.0 s at the bank, within the 40 s that the bench may take. The
``apb`` run alone went from 1.4 s to 7.3 s.

Two points are left out at the top by an exclusion in the sign-off
configuration (see below), so the counts after differ from those before. The
bank's figures come from the same bench, which reaches the eight banks through
the top.

What the new checks cover
=========================

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Covers
   * - ``apb``
     - 65,537 dropped issues (zero mask), overlaps in bank 6 and fragments
       for a free slot of bank 3, one of each every cycle; ISSUE_ERRORS,
       OVERLAP_6 and FREE_SLOT_3 must read 0xFFFF, every counter must match
       the model, and COUNTER_CLEAR must clear them from the maximum
     - saturation in ``rmu_counters`` (about 65,600 cycles)
   * - ``reset_all``
     - the same releases of ``rst_n`` and ``presetn`` with ``test_mode`` at 0
       and at 1: ``issue_ready`` must rise exactly two ``clk`` edges sooner,
       the first ID read must end sooner, and a CONTROL read whose access
       meets the ``rst_n`` release must fail outside test mode and pass in it
     - the bypass in all three ``rmu_reset_sync`` instances
   * - ``reset_tap``
     - IR and DR scans that stop in Pause-IR and Pause-DR and go on through
       Exit2, with TDO at 0 in every step outside Shift
     - the Pause and Exit2 states of the TAP controller
   * - ``bist``
     - BIST_STATUS during a run (active, no bank done), and a BIST_RESULT
       capture while no bank is done
     - the capture of a bank that has not finished
   * - ``bist_fault``
     - write-mask lines stuck inactive (bank 0 macro 0 bit 20, bank 3 macro 3
       bit 58) and stuck active (every bank, macro 2 bit 37); BIST must
       report that macro, address 0 and that bit in exactly the faulty banks
     - the stuck write-mask line of the macro model
   * - ``merge``
     - warp 8 issued again with only lane group 0 of register 0 written after
       an instance that wrote every lane of every register
     - the written-lane clear at an issue (a survivor of the bank's draw)

The macro model keeps its port list. ``rmu_macro_fault_pkg`` gains a second
fault, a write-mask line stuck at 0 or 1 on every write of the selected
macro, beside the stuck cell. A column whose mask line is stuck at 0 is never
written, so the first read of March element M1 fails at address 0 whatever the
macro held. A mask line stuck at 1 changes the column only in the all-masked
write of the write-mask element, also at address 0. The reports read::

   stuck write-mask line in bank 0: BIST status 101ff result 00000000000000000000000000008014
   stuck write-mask line in bank 3: BIST status 108ff result 0000000000000000e03a000000000000
   stuck write-mask line in every bank: BIST status 1ffff result c025c025c025c025c025c025c025c025

Every new check was seen to fail on altered copies of the sources, built
outside the tree: saturation removed from ``rmu_counters``, the bypass removed
from ``rmu_reset_sync``, Pause-DR shifting in ``rmu_tap``, the stuck mask line
ignored by the macro model, and no written-lane clear for slot 1 in
``rmu_merge``::

   BENCH FAIL ISSUE_ERRORS saturated: read of 010 gave 00000001, expected 0000ffff
   BENCH FAIL CONTROL read as rst_n rose in test mode gave 00000000, apb_pslverr 1
   BENCH FAIL paused BYPASS scan shifted out 42 for A5
   BENCH FAIL stuck write-mask line in bank 0: BIST_STATUS fail 00, expected 01
   BENCH FAIL warp 8 reg 0 group 1: lane mask ff, expected 00

Exclusion
=========

``rmu_apb`` answers word 3 of a bank's counter block (``paddr[3:2]`` of 3) with
``pslverr`` itself and forwards only words 0 to 2, so ``rmu_counters`` never
sees a bank index whose low bits are 3. The else arm of that test at line 108
cannot be taken from the ports. It is excluded in ``signoff/rmu.toml`` with
that reason. The exclusion matches the line, so it also takes out the line's
own point, which was covered.

Mutants
=======

``signoff run signoff/rmu.toml --only mutants`` on this bench caught 29 of 30
over all modules and 20 of 20 in control logic::

   PASS  mutants      2 of 2 items passed, 501 s
         note: survivor 3 (all): rtl/rmu_drain.sv:154: g_bank[2].u_bank.u_drain.request_shifted
         inverted in 'reissue_grant ? request_shifted : request_held'

Saturation (102) was caught by ``apb`` and the bypass (103) by ``reset_all``.
Survivor 3 cannot be caught at the ports. A grant loads the arbiter's
``reads_left`` with at least 4, and the arbiter decides again only at 1, so
the value that ``reissue_request`` takes in the cycle after a grant is never
read before the next cycle replaces it with ``request_held``.

Not checked
===========

The bank's own mutant draw was not run on this bench. The gate-level runs were
not repeated, and the ``apb`` run is now about 65,600 cycles longer on the
netlists too.
