==========================
Ammannia-RMU design review
==========================

Before design work began, the plan was reviewed against the requirements
alone. Concrete cases were worked through it, its budgets were recomputed, and
only faults that a failing case shows were kept. The plan was then fixed. Each row gives the failing
case, its severity, the fix (or the reason for none), and the testbench run
(``rmu_tb +test=NAME``) or flow run that covers it. The figures that the fixes
rely on are derived in *Ammannia-RMU specification*.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 2 drains warp 10. The grant for bank 5 is registered four edges
       before bank 2's last beat reaches the top, so a reissue bus selected by
       the current grant drops bank 2's last three beats and its warp-ready
       strobe, and warp 10 never completes.
     - high
     - Each bank's bus term is enabled by the valid that travels with its
       beat, and every bank has the same depth from grant to bus.
     - ``merge`` (back-to-back warps from different banks, near then far,
       every beat and strobe checked)
   * - R2
     - A 25 um hub offers 910 M4 and M6 tracks between B1 and B2, fewer than
       the wires that run along it there, before its own cells are wired.
     - high
     - The hub height is set from the wire count at half the M4 and M6 tracks,
       and the outline is recomputed from it.
     - Run: global route of the top (runs/route.rst). The first floorplan
       overflowed (``grt-top-1`` and ``grt-top-2``) where each bank's pins
       stand in one line and over B4 and B5; the second floorplan (leg hub,
       tap buffers, F1 to F5 below) takes the overflow without rip-up from
       441,329 to 153,471; with M7 kept open over the banks for the global
       router, the lower channels empty and the leg buffers spread, 5
       rip-up rounds leave 2,426 (``top-8``). The detailed route of
       ``top-8`` went from 12,055 violations after its first pass to 2,103
       after one repair round and was stopped for the final bank's views.
       ``top-11`` (the released views of ``bank-8``) routed from 2,001
       overflows to 57 violations in 20 rounds; they stand at B5's west pin
       edge and the south edge of B0 and B1 (``signoff-top-11``). With
       the south and north pins on M7 and no cells in the channels,
       ``top-12`` routed from 2,106 overflows to 55 violations, and to 74
       after its ECO, all at the south edge of B0 and B1
       (``signoff-top-12-eco``). ``top-13`` ordered the south pins by their
       bank pins and kept them out of the gcell columns that the M7 straps
       block: 1,615 overflows at its first global route, and 95 router
       violations after 20 rounds, 84 of them at the south-east corners of
       B0 and B1 (``signoff-top-13``). ``top-14`` spread each return
       port's pins evenly over its bank and the channel east of it: 2,569
       overflows, most of them over B4 where the reissue bus's leg drops
       to the main hub, and 39 router violations after 20 rounds, all on
       11 return nets that move a track on M6 at the south edges of B0 and
       B1, none over B4 (``signoff-top-14``: 12 shorts, 1 LVS short).
       With the M7 straps drawn to the core's edge and M7's full capacity,
       ``top-15`` read 151 overflows, 135 of them over B4, and its detailed
       route none after 7 rounds; routing, DRC and LVS pass
       (``signoff-top-15``). ``top-16``, with a timing-driven global route,
       read 164 overflows, 136 over B4, and none after 7 rounds of its
       detailed route and 8 of its ECO's; routing, DRC and LVS pass
       (``signoff-top-16``). The ECO's route now uses the global route
       stage's layers, with M7 open over the banks (``top-18``: none after
       8 rounds; routing, DRC and LVS pass in ``signoff-top-18``); before,
       it took the nets it changed round the banks. The overflow over B4
       stays, and nets that the global route routed well over their span
       hold the last setup miss (``ret0_credit[7]``, up the core's west
       edge on M3) and the last slew pin
       (``signoff-top-18``). R2 stays open.
   * - R3
     - On a 50 um checkerboard, same-rail bumps are 70.7 um apart. The macros
       alone draw 1.09 W/mm2 over a bank, which gives about 3.7% drop with one
       feed point per bump, above the whole 2.4%.
     - high
     - Each rail's bumps sit on a 50 um lattice of their own, VSS offset by
       25 um in x and y, and each bump is fed every 2 um along every M9 strap
       of its rail under its pad (at three points before 7a4bb28). The M8
       and M9 straps are 2 um wide with 1 um gaps, the densest that the deck
       allows, and the grid ends on M9; the lattice starts from VDD at
       (20, 40) um, so that a column of each rail lies within 15 um of each
       bank's centre.
     - Run: static IR drop at both levels on the BIST workload. The bank
       read 0.95% against its 0.8% (``signoff-bank-2``) and 0.37% with M5
       straps at 1.35 um over its macros (``signoff-bank-3``, an estimate on
       the macros' typical view) and 0.96% once each memory had a clock
       buffer of its own at its pin (``signoff-bank-4``), and 0.38% on VDD
       and VSS with that buffer beside its leaf driver (``signoff-bank-7``
       to ``signoff-bank-9``, estimates). The routed top reads 7.45% on VDD
       and 5.71% on VSS against 1.6%, worst inside B6 (``signoff-top-11``,
       estimate) on a checkerboard of bumps. On its routes with scratch
       grids, the per-rail lattices read 5.07%, the wider mesh 2.06% and pad
       straps at 67% 1.61% on VDD and 1.73% on VSS (``ir-grid-d``,
       estimates). Routed on the flow's grid (pad straps of 10 um at 25
       um), the top reads 1.648% on VDD and 1.785% on VSS
       (``signoff-top-12-eco``, estimates), still over 1.6%, and the same
       run fails ``top_supply_layer``: the specification's limits keep the
       top's supply at M9 and below, so the pad straps must go and the
       margin has to come from M7 to M9 (the scratch grid with 2.7 um M7
       straps every 2.7 um read 1.79%, ``ir-grid-c``). Without the pad
       straps (f7b008b), on ``top-12``'s routes, the lattice from (25, 25)
       um reads 2.06% on VDD and 2.18% on VSS, the lattice from (20, 40) um
       with feed points every 2 um 1.72% and 1.79%, and with M7 straps every
       2.7 um as well 1.50% and 1.42% (``ir2-E``, ``ir2-J``, ``ir2-K``,
       estimates). The last meets 1.6% but takes a third of M7's tracks over
       B4 and B5, where the leg's nets cross. Routed on that grid without
       the doubled M7, ``top-13`` reads 1.724% on VDD and 1.794% on VSS
       (``signoff-top-13``), and the two levels' drops at 1.25 times the
       draw sum to 2.63% and 2.72%, within the requirements' 3%, but the
       top's own 1.6% is missed; ``signoff-top-15`` and ``signoff-top-16``
       read the same on the same grid. R3 stays open at the top.
   * - R4
     - At power-up with ``tck`` stopped and ``trst_n`` low, TAP flops with a
       synchronous reset keep a random state. A BIST start bit at 1 takes the
       stores and corrupts every warp.
     - high
     - ``trst_n`` clears every TAP flop asynchronously, and the core reset also
       clears the core side of the BIST control.
     - ``reset_tap``
   * - R5
     - ``INBUF_DEPTH`` = 4 gives two credits per port against a three-cycle
       loop, 1.33 beats per cycle for both ports against 1.98. A depth of 6
       has no margin for a sender that registers its credits or one added
       stage.
     - medium
     - The depth is chosen from 8, 10 and 12, with two more entries for each
       stage added to the loop.
     - ``workload`` (return beats per cycle)
   * - R6
     - BIST started while warp 3 is half merged overwrites its lanes. The warp
       goes back with March data and nothing is counted.
     - medium
     - A BIST request waits until no warp is outstanding and the reissue path
       is empty, and ``issue_ready`` is low from the request until BIST ends.
     - ``bist``
   * - R7
     - A warp is issued again before its warp-ready strobe. The issue waits in
       the gate, the warp's fragments are dropped against the draining slot,
       and the waiting issue then opens a slot that never completes.
     - medium
     - Such an issue is counted and dropped, and the outstanding instance goes
       on. No abort register was added, because a core reset recovers a warp
       whose fragments are lost.
     - ``errors``
   * - R8
     - A one-beat fragment with mask 0 for a completed slot passes every check
       and completes the warp a second time. An issue with mask 0 puts every
       fragment outside its expected mask.
     - medium
     - Empty masks on issues and fragments are errors, counted and dropped.
       A slot completes only from merging.
     - ``errors``
   * - R9
     - A duplicate fragment on port 1 is dropped but stays in flight. Port 0's
       last beat fills the mask, completion waits for port 1, and no later beat
       checks again.
     - medium
     - Completion does not wait for fragments in flight, and the overlap check
       ignores dropped ones.
     - ``errors``
   * - R10
     - Both ports send 8 beats of one warp into one bank. The merge stage takes
       one beat per cycle, so the last beat waits seven edges and the latency
       is 13 cycles.
     - medium
     - No change. The store has one write port, so this is contention. The
       12-cycle limit applies without contention, and a bank merges one beat
       per cycle.
     - ``latency`` (uncontended figure) and ``merge`` (order and data checked,
       latency printed)
   * - R11
     - The mode table left out ``tck`` and had ``pclk`` only in shift, while
       the locked limits define both in every mode. Constraints written from it
       would leave a limit that matches nothing.
     - low
     - Every clock is defined in every mode.
     - Run: early sign-off in all four modes at both levels, then
       ``signoff-bank-2`` to ``signoff-bank-9`` in all four modes at SS, TT
       and FF, ``signoff-top-cts-6`` in all four modes on the top after
       its tree, ``signoff-top-11`` in all four modes on the routed top,
       ``signoff-top-12-eco`` in all four modes on the routed top after
       its ECO, ``signoff-bank-11`` and ``signoff-top-16`` in all four
       modes on both levels rebuilt by ``make signoff`` from an empty build
       folder, ``signoff-bank-13`` and ``signoff-top-17c`` in all four
       modes after the ECO's repair on wire estimates and the Vt swap stage,
       and ``signoff-top-17d`` and ``signoff-top-18`` in all four modes
       after the Vt swap's second form and the ECO's route on the global
       route stage's layers
   * - R12
     - The locked cell ceilings are twice the plan. A bank far over its plan
       still passes them, yet no longer fits its slot at 54% utilization.
     - medium
     - No change to the limits, because synthesis settings alone move a count
       by half. The floorplan is sized for the plan, and the floorplan check
       holds each bank to its utilization.
     - Run: floorplan check in CI on the placed bank; the routed bank held
       59.5% (``signoff-bank-2``), 60.7% with the hold buffers of a 14 ps
       margin (``signoff-bank-3``) and 58.5% with an 11 ps margin and the
       memories' own clock buffers (``signoff-bank-4``), and 59.2% with the
       fanout limit's buffers and the ECO's (``signoff-bank-7``, and
       ``bank-8`` rebuilt), within the 60% of ``check_targets``; the routed
       top's cells fill 9.8% of the L free of banks (``top-11``) and 10.0%
       after the ECO (``top-12``); ``bank-10`` and ``top-16``, rebuilt by
       ``make signoff``, hold 59.2% and 9.8%
   * - R13
     - R3's fix breaks the bump pitch. Two lattices of 50 um, VSS offset
       from VDD by 25 um in x and y, put a VDD and a VSS bump 35.4 um apart
       on the diagonal and place about twice the bumps that a 50 um pitch
       allows over the L, so the top's static drop was read on feed points
       that can't be built.
     - high
     - One 50 um lattice over the L, VDD and VSS alternating as a
       checkerboard, and a grid from M7 to M9 sized for 70.7 um between bumps
       of one rail. R3 stands as the reason the grid must be strong, not as a
       reason to move bumps. The flow lays the lattice from (19.8, 14.708)
       um, 25 bumps a rail, with M7 pairs every 10.312 um centred on the
       banks and 28-cut V6 arrays (``runs/closure.rst``).
     - Run: sign-off's IR check on ``top-18``'s routes with the new grid,
       1.380% on VDD and 1.347% on VSS against 1.9% (scratch trial ``g2``,
       estimates); test: the project's bump check, which reads the nearest
       bump of any rail and fails the old lattice at 35.355 um
       (``tests/cases/bumps``)
   * - R14
     - Macro power was counted twice. Sign-off adds the limits' macro figure
       to the macro's own Liberty power, about 5.9 mW a macro at the BIST
       rate, so a figure of 2 mW modeled each macro at 7.9 mW, four times the
       specification's 2 mW.
     - medium
     - The limits' macro figure is 0.001 mW, the least above zero that
       sign-off takes, because the Liberty power alone keeps each macro above
       2 mW. The drop at the draw is shared as 0.5% in the
       bank and 1.9% at the top, still 2.4% in all, since the bank read 0.38%
       with 7.9 mW macros (``signoff-bank-13``).
     - Run: the bank's sign-off reads 28.89 mW and 0.381% and 0.384%
       against 0.5% (``signoff-bank-15``, estimates); the top's, with the
       banks at their own power, 1.082% and 1.055% against 1.9%
       (``signoff-top-21``, estimates); the summed IR check of
       ``check_targets`` at 1.25 times the draw
   * - R15
     - The clock budgets were written before the bank's tree was known. The
       top's 300 ps insertion budget cannot hold when the bank's own tree
       takes 287 ps below its clock pin (``check_targets`` on ``top-18``:
       clk insertion 688.5 ps).
     - low
     - The specification derives skew and insertion budgets for each clock
       and level from the timing budget, with their reasons (Clocks and
       modes, Clock budgets): 47.15 ps of skew for every clock, 471.5 ps of
       insertion in the bank and for ``tck``, and 608 ps for ``clk`` and
       ``pclk`` at the top, whose registers wait for the banks' flops.
       ``check_targets`` holds them. Sign-off's port-register skew stays as
       it is.
     - Run: the project's clock check on the final top; test: the check on
       doctored clock trees (``tests/cases/targets``)

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - C1
     - Fragment A (lanes 0 to 15) writes registers 0 and 1, and fragment B
       (lanes 16 to 31) writes register 0 only. Draining with the expected mask
       as the lane mask sends register 1 of lanes 16 to 31 with the slot's
       stale data, which overwrites the register file.
     - high
     - Each slot keeps a written-lane mask per register. A beat's lane mask is
       the written lanes of its group, and a group with none goes out with
       mask 0.
     - ``merge``
   * - C2
     - The plan did not say what happens to credits at a core reset. A sender
       that keeps its counters loses the credits of the beats the reset
       discarded, and a port that had spent them all never sends again.
     - high
     - ``rst_n`` also clears the senders' counters, and each bank returns
       ``INBUF_DEPTH/2`` credits per port after its own reset.
     - ``reset_core``, ``reset_all``
   * - C3
     - ``issue_ready`` comes from a flop, so an issue can be transferred in the
       cycle a BIST request arrives. It is in the gate register and not yet in
       the outstanding vector, so the idle check passes and BIST starts under
       the new warp.
     - medium
     - ``issue_ready`` falls at the edge after the request, and the request
       waits three cycles for an issue in the gate to reach the vector before it
       waits for idle.
     - ``bist``
   * - C4
     - Two 50 um rail lattices offset by 25 um in x and y put VDD and VSS
       bumps 35.4 um apart, below the 50 um bump pitch.
     - high
     - Withdrawn. The layout issue and the plan give the 50 um pitch per
       rail, and the checkerboard that stood in for it read 7.45% of drop
       at the top (``signoff-top-11``). Each rail keeps its own lattice, and
       the package must take VDD and VSS pads 35.4 um apart.
     - Run: static IR drop at both levels on the BIST workload; bump
       lattice in ``check_targets``
   * - C5
     - With a release synchronizer on ``trst_n`` the TAP stays in
       Test-Logic-Reset for two ``tck`` edges after release. A tester that
       drives ``tap_tms`` 0, 1, 0, 0 from the first edge ends in Run-Test/Idle
       instead of Shift-DR, and IDCODE is not read.
     - medium
     - The raw ``trst_n`` clears every TAP flop, and ``tap_tms`` must be 1 at
       the releasing edge, so a flop that sees the release late still holds
       its reset state.
     - ``reset_tap``
   * - C6
     - Every BIST write has all mask bits on, so a mask line stuck at 1 or
       bridged to its neighbour passes, although a functional write relies on
       the mask to keep another fragment's lanes.
     - medium
     - A masked-write element follows the interface test.
     - ``bist`` (the element passes on every macro). The macro model corrupts
       cells only, so a mask-line fault is not simulated.

Review of the floorplan change
==============================

The first global route of the top overflowed (R2), and the short leg was
redrawn with a leg hub between its two rows of banks, the reissue bus was
joined in floorplan order and registered at the west end. The change was
reviewed against the requirements in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - F1
     - The floorplan check still expects B4 and B5 unmirrored and measures the
       36 um leg hub as two channels against the 10 um limit, so the top
       fails four items of its own check.
     - high
     - A hub is not a channel. The check expects B0 to B5 mirrored and B6 and
       B7 not, holds each hub to the height that the floorplan script derives
       from its wires, and keeps the five channels between neighbouring banks.
     - ``make check-floorplan LEVEL=rmu``
   * - F2
     - The hub is sized on 978 wires at the cut between B1 and B2, but the bank
       number encoder takes every bank's valid, so that cut carries 983, and
       the cut between B0 and B1 carries about 1,022 (50% of the tracks left
       after the M6 straps).
     - low
     - No change. The hub's 45% is a sizing rule, not a limit, and global
       routing of the top judges the result.
     - Run: global route of the top
   * - F3
     - M7 over B4 has about 1,020 usable tracks after the straps and the
       router's 25% reserve. Port 0's trunk, the leg's joined bus, the own
       signals of B4 and B6 and half of the north pins need 734, and 1,030 if
       port 1's trunk also rises over B4.
     - low
     - No change to the plan. The trunk taps in the leg hub let the router
       take either column.
     - Run: global route of the top, M7 overflow over B4
   * - F4
     - The budget table, the BIST start condition and the bank's port budget
       comment still describe the first floorplan and a bus without a
       register.
     - low
     - Text brought up to date.
     - Reading the specification
   * - F5
     - The Murphi pipeline model has three beats in flight and five skid
       entries, while the RTL now has four and six.
     - low
     - The bench's skid run drops ``reissue_ready`` for 12 cycles at every
       beat of a drain and checks that the 7 beats the unit holds come out
       back to back; it fails with a depth of 5. The model is not rerun with
       the bus register.
     - ``merge`` (its skid part), ``errors`` and ``random``

