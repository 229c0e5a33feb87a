======================
Ammannia-RMU interface
======================

``rmu`` takes warp issues from the warp scheduler and fragment beats from two
traversal units, and returns each merged warp to register-file write-back. You
configure it and read its conflict counters over APB, and you run and read the
memory BIST through a TAP with an IEEE 1149.1 controller. Inside, eight ``rmu_bank`` partitions
hold the merge state, and the bank's ports are given here as well, so that each
level can be verified on its own. Sizes, clocks, latency, reset lengths and the
BIST algorithm are in *Ammannia-RMU specification*. Every signal is active high
unless its name ends in ``_n`` or it is ``presetn``. All ports except the APB,
TAP and test ports are synchronous to ``clk``.

Top-level ports
===============

.. list-table:: Issue, from the warp scheduler
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``issue_valid``
     - in
     - 1
     - An issue is offered.
   * - ``issue_ready``
     - out
     - 1
     - A flop ANDed with the synchronized core reset, which falls as soon as
       ``rst_n`` falls, so no issue is transferred at an edge after that. Low
       in core reset and while a BIST request is pending or running, high
       otherwise.
   * - ``issue_warp``
     - in
     - 6
     - Warp ID.
   * - ``issue_mask``
     - in
     - 32
     - Lanes the warp leaves with (the expected mask). Must not be zero.

.. list-table:: Return N (N = 0, 1), from traversal unit N
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``retN_valid``
     - in
     - 1
     - A beat is transferred at every edge where this is high. There is no
       ready.
   * - ``retN_warp``
     - in
     - 6
     - Origin warp. Bits 2:0 select the bank.
   * - ``retN_mask``
     - in
     - 32
     - The fragment's lanes, the same on every beat of the fragment.
   * - ``retN_group``
     - in
     - 2
     - Lane group g, lanes 8g to 8g+7.
   * - ``retN_reg``
     - in
     - 2
     - Result register.
   * - ``retN_last``
     - in
     - 1
     - Last beat of the fragment.
   * - ``retN_data``
     - in
     - 256
     - Lane 8g+i in bits 32i+31:32i.
   * - ``retN_credit``
     - out
     - 8
     - Bit b pulses for one cycle to return one credit for bank b. Each bit is
       driven by bank b's credit flop.

.. list-table:: Reissue, to register-file write-back
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``reissue_valid``
     - out
     - 1
     - A beat is offered. Like ``reissue_warp_ready``, it falls as soon as
       ``rst_n`` falls.
   * - ``reissue_ready``
     - in
     - 1
     - Write-back takes the beat.
   * - ``reissue_warp``
     - out
     - 6
     - Warp ID, ``{slot, bank}``.
   * - ``reissue_reg``
     - out
     - 2
     - Result register.
   * - ``reissue_group``
     - out
     - 2
     - Lane group g.
   * - ``reissue_lane_mask``
     - out
     - 8
     - Bit i is set when lane 8g+i of this register was written by an accepted
       fragment of this issue.
   * - ``reissue_data``
     - out
     - 256
     - Lane 8g+i in bits 32i+31:32i. A lane whose mask bit is 0 carries
       undefined data.
   * - ``reissue_warp_ready``
     - out
     - 1
     - High with the warp's last beat.

.. list-table:: Clocks, resets, APB, TAP and test
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and its asynchronous active-low reset.
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - APB clock and its asynchronous active-low reset.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, zero on an error. It is defined only in the access phase
       of a read while ``apb_pready`` is high, and is not reset, so it may be
       unknown at other times.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - Transfer done, and done with an error. ``apb_pready`` falls at the
       first ``pclk`` edge after ``presetn`` falls.
   * - ``tck``, ``trst_n``
     - in
     - 1 each
     - TAP clock and its asynchronous active-low reset.
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - Sampled on the rising edge of ``tck``.
   * - ``tap_tdo``
     - out
     - 1
     - Changes on the falling edge of ``tck``. Driven 0 when not shifting.
       It is a plain output, never tri-stated.
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture. Replaces the reset synchronizers' outputs
       with the reset pins.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - Chains 0 to 3 are the top's and chains 4+4b to 7+4b are bank b's.
       ``scan_out`` is undefined while ``scan_en`` is 0.

Issue
=====

An issue is transferred at every edge where ``issue_valid`` and ``issue_ready``
are both high, at most one per cycle. The issue gate checks it in the next cycle.
If the warp is outstanding or the mask is zero, ISSUE_ERRORS counts it and it is
dropped. Otherwise the warp becomes outstanding and its bank's slot starts
merging with the issue's mask as the expected mask. A new issue for the warp is
an error up to and including the edge that transfers the warp's last reissue
beat, and is accepted from the next edge on. The scheduler sends a warp's
traversal query only after its issue transfer, so the first beat of a fragment
is transferred at least one cycle after its warp's issue. A beat transferred
in the same cycle as its warp's issue is dropped and counted in FREE_SLOT_b.

Returns and credits
===================

A traversal unit keeps one credit counter per bank. The counter is zero in core
reset, goes up by one for every pulse on ``retN_credit[b]`` and down by one for
every beat sent to bank b, and never exceeds ``INBUF_DEPTH/2``. A unit never
sends a beat to a bank for which it holds no credit. The two ports have separate
credits. ``rmu`` builds every bank with ``INBUF_DEPTH`` 8, so a sender holds
at most 4 credits for each bank and port.

A fragment is a run of beats on one port from the first beat after a last beat
(or after reset) to its last beat. Idle cycles may come between its beats, as
when the sender waits for credits, but no beat of another fragment. Its beats
carry the same warp and mask, and may cover the (register, group) pairs in any order.
A repeated pair overwrites the earlier one. A beat for a group that holds none
of the fragment's lanes writes nothing. Every fragment must carry at least one
beat for a group that holds one of its lanes, so that a completed warp always
has a register to return. The bank takes slot and mask from a fragment's first
beat.

Reissue
=======

A beat is transferred at every edge where ``reissue_valid`` and
``reissue_ready`` are both high. While ``reissue_valid`` is high and
``reissue_ready`` is low, every reissue output holds its value. A warp's beats
are contiguous. They cover every register that the warp's accepted fragments
wrote, in ascending order, with lane groups 0 to 3 for each, so a warp has 4,
8, 12 or 16 beats. A group with no written lane goes out with lane mask 0. Warps
leave in grant order, round-robin over the banks with a completed warp and in
completion order within a bank. While ``reissue_ready`` stays high the port
carries one beat per cycle, also from one warp to the next, except after
``reissue_ready`` has been low: once the beats then waiting have left, the port
can be idle for up to 4 cycles while the banks' reads, which the stall stopped,
refill the skid buffer. From then on it carries one beat per cycle while
``reissue_ready`` stays high.

APB registers
=============

The slave is APB3. Any transfer may have wait states, and a transfer to a
core-side register always has them while it crosses to the core clock.
Registers are 32 bits at word-aligned byte addresses. An address not in the
table, including one that is not word aligned, and a write to a read-only
register end with ``apb_pslverr`` high and have no effect. Bits not listed
read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 16 12 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x524D5501
     - Constant. Held on the APB side, so it reads during a core reset.
   * - 0x004
     - CONTROL
     - RW
     - 0x1
     - Bit 0 ``count_enable``. Every counter counts only while it is 1.
   * - 0x008
     - COUNTER_CLEAR
     - WO
     - none
     - Writing 1 to bit 0 clears every counter. Reads return 0 without error.
   * - 0x00C
     - STATUS
     - RO
     - 0x1
     - Bit 0 ``idle`` (no warp outstanding and the reissue path empty),
       bit 1 ``bist_pending``, bit 2 ``bist_active``, bit 3 ``bist_done``.
   * - 0x010
     - ISSUE_ERRORS
     - RO
     - 0
     - Dropped issues (outstanding warp or zero mask).
   * - 0x100 + 0x10 b
     - OVERLAP_b
     - RO
     - 0
     - Fragments of bank b (0 to 7) dropped for overlap.
   * - 0x104 + 0x10 b
     - OUTSIDE_b
     - RO
     - 0
     - Fragments of bank b dropped for a lane outside the expected mask or an
       empty mask.
   * - 0x108 + 0x10 b
     - FREE_SLOT_b
     - RO
     - 0
     - Fragments of bank b dropped because the slot was not merging.

Every register except ID lives on the core side. Counters are 16 bits wide in
bits 15:0 and saturate at 0xFFFF. ``bist_done`` holds until the next BIST start
or core reset.

TAP and BIST registers
======================

The TAP follows IEEE 1149.1 in its controller, its 4-bit instruction
register, BYPASS and IDCODE. It has no boundary-scan register, so no EXTEST,
SAMPLE or PRELOAD, and ``tap_tdo`` is never high-impedance. It runs on ``tck``
alone, and ``trst_n`` clears all of its flops at once, with ``tck`` stopped if
need be. Five ``tck`` cycles with ``tap_tms`` high also take it to
Test-Logic-Reset, which selects IDCODE and clears the start bit on the falling
edge of ``tck`` in that state. Either reset cancels a request that is still
pending, and leaves a run and its results as they are. The instruction register
loads on the falling edge of ``tck`` in Update-IR.
The instruction register captures 0101 in Capture-IR. Every register shifts
least significant bit first: bit 0 reaches ``tap_tdo`` first, and ``tap_tdi``
enters at the register's top bit. A register is loaded in Capture-DR with the
value given below and, for BIST_CONTROL, written on the falling edge of
``tck`` in Update-DR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 18 12 58

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 0001
     - IDCODE
     - 32
     - Identification. Selected by reset.
   * - 1111
     - BYPASS
     - 1
     - Captures 0. Every code not in this table also selects it.
   * - 1000
     - BIST_CONTROL
     - 1
     - The start bit.
   * - 1001
     - BIST_STATUS
     - 19
     - Run status of every bank.
   * - 1010
     - BIST_RESULT
     - 128
     - Diagnosis of every bank.

.. list-table:: IDCODE (0x1A7E0A5B)
   :header-rows: 1
   :widths: 16 28 16 40

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:28
     - Version
     - 0x1
     -
   * - 27:12
     - Part number
     - 0xA7E0
     -
   * - 11:1
     - Manufacturer identity
     - 0x52D
     -
   * - 0
     - Marker
     - 1
     - Required by IEEE 1149.1.

.. list-table:: BIST_CONTROL
   :header-rows: 1
   :widths: 10 14 12 18 46

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``start``
     - RW
     - 0 (``trst_n``, Test-Logic-Reset)
     - Loaded on the falling edge of ``tck`` in Update-DR. Capture-DR captures
       the current value. A rising edge requests a run.

.. list-table:: BIST_STATUS (read-only, captured through a two-flop
   synchronizer into ``tck``)
   :header-rows: 1
   :widths: 10 14 18 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - ``done``
     - 0 (``rst_n``)
     - Bit b is set when bank b has finished a run, and cleared when a run
       starts.
   * - 15:8
     - ``fail``
     - 0 (``rst_n``)
     - Bit b is set when bank b's last run saw a miscompare. Defined when
       ``done`` bit b is set.
   * - 16
     - ``done_all``
     - 0 (``rst_n``)
     - Every bank has finished the last run.
   * - 17
     - ``active``
     - 0 (``rst_n``)
     - A run has started and not every bank has finished it.
   * - 18
     - ``pending``
     - 0 (``rst_n``)
     - A request waits for the unit to become idle, or its run has started
       and the last run's ``done`` flags have not yet cleared. It falls only
       while ``active`` is high, so no capture shows a finished run while a
       run starts.

.. list-table:: BIST_RESULT (read-only), field of bank b in bits 16b+15:16b
   :header-rows: 1
   :widths: 12 14 18 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15
     - ``fail``
     - 0 (``rst_n``)
     - As in BIST_STATUS.
   * - 14:13
     - ``macro``
     - 0 (``rst_n``)
     - First failing macro. Macro k holds lanes 2k and 2k+1 of each lane
       group.
   * - 12:6
     - ``address``
     - 0 (``rst_n``)
     - Macro address of the first failing read.
   * - 5:0
     - ``bit``
     - 0 (``rst_n``)
     - Lowest failing bit of that macro at that read.

A rising edge of ``start`` requests a BIST run. ``issue_ready`` is low from the
fourth ``clk`` edge after the falling edge of ``tck`` in Update-DR that loads
it (two synchronizer edges, the pending register and the ``issue_ready`` flop),
or from the fifth when the synchronizer takes the change one edge late. The run
starts once the traffic has drained. Writing 0 to ``start`` before the run
starts cancels the request, and ``issue_ready`` rises again. A bank's field of
BIST_RESULT captures 0 until that bank's synchronized ``done`` is set. Read
BIST_RESULT only once BIST_STATUS shows ``done_all``, because the fields can
change while a run starts. The address, macro and bit of a bank are meaningful
only when its ``fail`` is set. Each bank reports at most one macro per run, by
the rule in *Ammannia-RMU specification*, section Memory BIST.

Running BIST from the TAP
-------------------------

The sequence below starts BIST on all 32 macros, waits for the end and reads the
diagnosis. Each row is a run of ``tck`` cycles. ``tap_tms`` and ``tap_tdi``
change after a falling edge of ``tck`` and are sampled at the next rising edge,
and ``tap_tdo`` is read at that rising edge. The core must be out of reset
(``issue_ready`` high) before step 4.

.. list-table:: TAP sequence for a BIST run
   :header-rows: 1
   :widths: 6 10 40 44

   * - Step
     - TCK
     - ``tap_tms`` and ``tap_tdi``
     - Effect
   * - 1
     - 5
     - TMS 1, 1, 1, 1, 1
     - Test-Logic-Reset, or pulse ``trst_n`` with TMS at 1.
   * - 2
     - 1
     - TMS 0
     - Run-Test/Idle.
   * - 3
     - 37
     - DR scan of 32 bits with TDI 0
     - Shifts out IDCODE, which must read 0x1A7E0A5B.
   * - 4
     - 10
     - IR scan of 1000
     - Selects BIST_CONTROL. TDO shows 1, 0, 1, 0 in the shift cycles.
   * - 5
     - 6
     - DR scan of 1 bit, TDI 0
     - ``start`` = 0.
   * - 6
     - 6
     - DR scan of 1 bit, TDI 1
     - ``start`` = 1. The request is made in Update-DR.
   * - 7
     - 200
     - TMS 0
     - Waits in Run-Test/Idle for 4 us, longer than a run of an idle unit
       (3.1 us).
   * - 8
     - 10
     - IR scan of 1001
     - Selects BIST_STATUS.
   * - 9
     - 24 each
     - DR scans of 19 bits with TDI 0
     - Repeated until bit 16 (``done_all``) is 1 and bits 17 (``active``)
       and 18 (``pending``) are 0. Bits 7:0 then read 0xFF and bits 15:8 name
       the failing banks.
   * - 10
     - 10
     - IR scan of 1010
     - Selects BIST_RESULT.
   * - 11
     - 133
     - DR scan of 128 bits with TDI 0
     - Shifts out the diagnosis of banks 0 to 7.

With one poll in step 9 the sequence takes 442 ``tck`` cycles, 8.84 us at
50 MHz. The scans, all from and back to Run-Test/Idle, are as follows.

* An IR scan of code c is 10 cycles: TMS 1, 1, 0, 0 (Select-DR-Scan,
  Select-IR-Scan, Capture-IR, Shift-IR), then four shift cycles with TDI
  c[0] to c[3] and TMS 0, 0, 0, 1, then TMS 1 (Update-IR) and 0.
* A DR scan of n bits is n + 5 cycles: TMS 1, 0, 0 (Select-DR-Scan,
  Capture-DR, Shift-DR), then n shift cycles with TMS 0 except 1 in the last,
  then TMS 1 (Update-DR) and 0. In shift cycle i (from 0) TDI carries bit i of
  the value written, and TDO read at its rising edge is bit i of the value
  captured.

Bank ports
==========

``rmu_bank`` has one parameter, ``INBUF_DEPTH``. Every output marked flop comes
straight from a flop with no logic after it. The ``reissue_*`` outputs are the
bank's AND-OR bus term and are zero whenever ``reissue_valid`` is low.

.. list-table:: ``rmu_bank`` ports
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous active-low reset from a top register.
   * - ``test_mode``
     - in
     - 1
     - Kept so that the LEF and RTL agree. It may feed nothing.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and the test enable of the bank's clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chain ends. ``scan_out`` is tied low in the RTL and stitched later.
   * - ``issue_valid``
     - in
     - 1
     - Issue for this bank, from the top's gate register through one check.
       The bank registers it at the next edge and writes the slot at the
       edge after, from which the slot merges. A first beat presented in the
       issue's cycle reaches the merge stage at that write, which wins, so it
       finds the slot free.
   * - ``issue_slot``
     - in
     - 3
     - ``warp[5:3]`` of the issue.
   * - ``issue_mask``
     - in
     - 32
     - Expected mask.
   * - ``retN_valid``
     - in
     - 1
     - Beat from port N for this bank, from the top's per-bank valid flop.
       The beat enters the input stage at the next edge.
   * - ``retN_slot``
     - in
     - 3
     - ``warp[5:3]`` of the beat, on the port's trunk.
   * - ``retN_mask``, ``retN_group``, ``retN_reg``, ``retN_last``, ``retN_data``
     - in
     - 32, 2, 2, 1, 256
     - As at the top, on the port's trunk.
   * - ``retN_credit``
     - out
     - 1
     - Flop. One-cycle pulse for each freed entry of port N's FIFO, in the
       cycle after the entry frees. After reset the first pulse comes in the
       second cycle with the bank's ``rst_n`` high.
   * - ``reissue_request``
     - out
     - 1
     - Flop. A completed warp waits at the head of the drain queue and has not
       been granted.
   * - ``reissue_length``
     - out
     - 2
     - Flop. Registers in that warp's destination set, less one.
   * - ``reissue_grant``
     - in
     - 1
     - One-cycle grant from the top's arbiter flop. The head is popped, and its
       first read is issued in the first cycle with the stall low, starting
       with the cycle in which the grant is seen.
   * - ``reissue_stall``
     - in
     - 1
     - Top flop. The read sequencer issues no read while it is high.
   * - ``reissue_valid``
     - out
     - 1
     - Flop. Output register valid.
   * - ``reissue_slot``, ``reissue_reg``, ``reissue_group``
     - out
     - 3, 2, 2
     - Beat's slot, register and lane group.
   * - ``reissue_lane_mask``, ``reissue_data``
     - out
     - 8, 256
     - As at the top.
   * - ``reissue_last``
     - out
     - 1
     - Last beat of the warp. Becomes ``reissue_warp_ready`` at the top.
   * - ``conflict_overlap``
     - out
     - 1
     - Flop. One-cycle pulse per fragment dropped for overlap.
   * - ``conflict_outside``
     - out
     - 1
     - Flop. One-cycle pulse per fragment dropped for a lane outside the
       expected mask or an empty mask.
   * - ``conflict_free``
     - out
     - 1
     - Flop. One-cycle pulse per fragment dropped because its slot was not
       merging.
   * - ``idle``
     - out
     - 1
     - Flop. Drain queue empty, no drain active and no read in flight.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the engine and clears its result.
   * - ``bist_done``
     - out
     - 1
     - Flop. The run has ended. Held until the next start or reset.
   * - ``bist_fail``
     - out
     - 1
     - Flop. A miscompare was seen.
   * - ``bist_macro``, ``bist_address``, ``bist_bit``
     - out
     - 2, 7, 6
     - Flops. First failing macro, address and bit. Held with ``bist_done``.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one slot,
register, port or bus. Where it says the order is free, a testbench must accept
either outcome. Labels C1 to C6 refer to the cases of the second review of the
plan, listed in *Ammannia-RMU design review*.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - An issue and the first beat of its warp
     - A first beat must be transferred at least one cycle after its issue.
       One transferred at the same edge as its issue, or earlier and not
       queued behind other beats in the bank, finds the slot free: its
       fragment is dropped and counted in FREE_SLOT_b. One transferred earlier
       and still queued in the bank when the issue writes the slot merges.
   * - Beats of both ports for one bank in one cycle
     - Both are taken, each into its own port's FIFO, which the credits keep
       from overflowing. The merge stage takes one beat per cycle, round-robin
       between the ports.
   * - Both ports' fragments of one warp into one bank
     - The bank takes one beat per cycle, round-robin between the ports, so the
       beats interleave and the latency can exceed the uncontended figure.
       Disjoint fragments are both merged. If they overlap, the fragment whose
       first beat enters the merge stage second is dropped and counted in
       OVERLAP_b. Which one that is depends on the queues in the bank, so the
       order is free. Exactly one is dropped.
   * - A second fragment on one port that overlaps merged lanes
     - Dropped and counted in OVERLAP_b. The warp is unchanged.
   * - A dropped fragment still in flight on the other port when a last beat
       completes the warp
     - The warp completes at that beat. The dropped fragment's remaining beats
       are ignored.
   * - An issue for a warp that is still outstanding
     - Counted in ISSUE_ERRORS and dropped. The first instance merges, drains
       and strobes ``reissue_warp_ready`` as if the second issue had not been
       sent. The last edge at which an issue is still an error is given under
       Issue.
   * - Empty masks
     - An issue with mask 0 is counted in ISSUE_ERRORS and dropped, so the slot
       stays free. A fragment with mask 0 is counted in OUTSIDE_b when its slot
       is merging, and in FREE_SLOT_b otherwise. A beat whose group holds none
       of an accepted fragment's lanes writes nothing.
   * - A fragment for a slot that is not merging (free or draining)
     - Dropped whole and counted in FREE_SLOT_b. No beat of it is written. This
       covers beats that arrive while BIST runs, when every slot is free.
   * - Merge write and drain read on the store
     - Never on one address. Writes are for merging slots and reads for a
       draining slot.
   * - Two banks on the reissue bus
     - Never. At most one bank's ``reissue_valid`` is high in any cycle.
   * - ``reissue_ready`` held low
     - The beat on the port holds. The banks stop reading, and beats already
       read wait in the skid buffer, so none is lost. Merging and completion go
       on, and completed warps wait in their drain queues. An issue for a warp
       whose last beat is held is an error until that beat is transferred.
       A pending BIST request waits.
   * - A counter read during traffic
     - Returns the count at the ``clk`` edge at which the core side samples it.
       An event at that same edge may or may not be included (order free).
   * - COUNTER_CLEAR and an event in the same cycle
     - The clear wins, and the event is not counted.
   * - A CONTROL write during traffic
     - Takes effect at the ``clk`` edge at which the core side writes it.
       Whether an event at that edge is counted is free.
   * - An APB access during a core reset
     - An access to a core-side register ends with ``apb_pslverr`` high and
       ``apb_prdata`` zero, and writes nothing. So does one in progress when the
       core reset starts, except one whose ``apb_pready`` is already high, or
       whose acknowledge has crossed to ``pclk`` by the first ``pclk`` edge
       after ``rst_n`` falls (the second if ``rst_n`` falls less than 1 ns
       before the first): that one completes normally with the value read
       before the reset, and its write is done (order free). ID reads
       normally.
   * - An APB access right after a core reset
     - One that begins 4 or more ``pclk`` cycles after ``rst_n`` rises
       completes normally and sees every core-side register at its reset value.
       One that begins earlier either completes normally or ends with
       ``apb_pslverr`` (order free).
   * - An APB access during or right after an APB reset
     - Held with ``apb_pready`` low until the APB side has left reset, then
       completed normally. A core-side write in progress when ``presetn`` fell
       is done whole or not at all.
   * - A BIST request during traffic
     - ``issue_ready`` falls and stays low. Outstanding warps keep merging and
       draining. When the unit is idle the run starts, and ``issue_ready`` rises
       when every bank is done. Traffic after the run is unaffected.
   * - An issue transferred in the last cycle before ``issue_ready`` falls
       for a BIST request (C3)
     - The issue is accepted, and its warp merges and drains normally before
       the run starts. So does every issue transferred while ``issue_ready``
       was high.
   * - A warp whose fragments are lost, with a BIST request pending
     - The request waits until a core reset, or until you cancel it by writing
       0 to ``start``.
   * - A rising edge of ``start`` while a run is active
     - The running test completes. The new request is pending and runs next.
   * - A core reset during a run
     - The run stops and its status and results clear. The macros keep test
       data, which no warp reads before writing. A ``start`` bit still at 1
       does not start a new run.
   * - ``trst_n`` during a run
     - The run completes. Its status and results are readable after the TAP
       leaves reset.
   * - Fragments of one warp that write different registers (C1)
     - Each beat's lane mask shows only the lanes written for that register.
       For example, if fragment A (lanes 0 to 15) writes registers 0 and 1 and
       fragment B (lanes 16 to 31) writes register 0 only, register 1 goes out
       with lane mask 0 in groups 2 and 3.
   * - Credits after a core reset (C2)
     - Credits held before the reset are void. Each bank sends
       ``INBUF_DEPTH/2`` pulses per port after its own reset, one per cycle,
       and a sender that sends only on credits then streams at full rate.
   * - BIST and traffic (C3)
     - See the two BIST rows above.
   * - Bump lattice (C4)
     - No effect at the ports.
   * - TAP reset release (C5)
     - With ``tap_tms`` 1 at the releasing edge and 0, 1, 0, 0 on the next four
       edges, the TAP reaches Shift-DR with IDCODE selected, and ``tap_tdo``
       shifts out 0x1A7E0A5B from bit 0.
   * - A fault on a write-mask line (C6)
     - BIST fails in that macro. A line stuck at 0 is caught by the March
       elements at the first address they read. A line stuck at 1, or a bridge
       between two lines, is caught by the masked-write element. The reported
       bit names the line, or one line of the bridged pair.
