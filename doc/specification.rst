==========================
Ammannia-RMU specification
==========================

Ammannia-RMU is the reconvergence merge unit of the shader core. When a ray
query diverges in traversal, its warp comes back from the two traversal units as
fragments. Each fragment is a partial warp tagged with its origin warp ID and a
32-bit lane mask. The unit ORs the fragment masks into the warp's entry and
writes every lane's results at the lane's own position, so no permutation
network is needed. When the merged mask equals the mask the warp was issued
with, the unit hands the warp back to register-file write-back. A fragment that
overlaps lanes already merged is counted and dropped.

The unit is built at two levels in ASAP7. The top, ``rmu``, holds the return
crossbar, the issue gate, the reissue arbiter and output, the APB registers,
and the TAP with the memory BIST control. Eight copies of one hardened
partition, ``rmu_bank``, hold the merge state and the results. Every port and
register is specified in *Ammannia-RMU interface*.

The RTL is frozen at commit c2f2a73. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit message. Commit
c425898 is one: the four-state reset check found ``reissue_warp_ready``
unknown after reset.

Warps, banks and slots
======================

A shader core has 64 warps with a 6-bit warp ID. Bank ``warp[2:0]`` owns a
warp, and slot ``warp[5:3]`` is its entry in that bank's merge table, so every
bank serves exactly eight warps and the table is direct-mapped. A slot is free,
merging or draining.

The issue gate keeps one outstanding bit per warp. The bit is set when the
issue is forwarded to the bank and cleared when the warp's last reissue beat is
transferred. The bank frees the slot when it issues the warp's last read, which
is always earlier, so an accepted issue always finds its slot free. An issue for
an outstanding warp, or with an empty mask, is a protocol error. It is counted
and dropped, and the outstanding instance goes on undisturbed. The unit has no
abort, so a warp whose fragments are lost stays outstanding until the next core
reset.

Pipeline and latency
====================

A return beat carries the warp ID (6 bits), the fragment mask (32), the lane
group (2), the result register (2), a last flag (1) and eight lanes of 32 bits
(256), 299 bits in all. The top registers each port's payload once and drives
it on one trunk to all eight banks. Only the valid is decoded per bank, before
that register. The crossbar is therefore a broadcast of plain wires and needs
no 296-bit multiplexer in front of each bank.

The table gives the latency from the edge that transfers a fragment's last beat
to the first reissue beat, without contention: the last beat finds its port's
FIFO empty (edge 2) and no other warp is draining. Each beat queued ahead of the
last in that FIFO adds a cycle.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Stage
   * - 1
     - top
     - Return input register captures the last beat.
   * - 2
     - bank
     - Input stage, bypassing an empty FIFO.
   * - 3
     - bank
     - Merge stage: table update, completion, drain queue push, request flop
       and store write registers.
   * - 4
     - top, bank
     - Arbiter grant register. Macro write.
   * - 5
     - bank
     - Read address register.
   * - 6
     - bank
     - Macro read.
   * - 7
     - bank
     - Output register.
   * - 8
     - top
     - Bus register at the west end of the hub.
   * - 9
     - top
     - Skid buffer entry.
   * - 10
     - top
     - Output register drives ``reissue_*``.
   * - 11
     - port
     - First reissue beat is transferred if ``reissue_ready`` is high.

The first beat leaves 10 cycles after the last return beat, against a limit of
12 cycles. The bus register at edge 8 was added after the first clock tree of
the top, on which a far bank's beat reached the skid's write enables 104 ps
late, and every beat passes through the skid since the second, on which
``reissue_ready`` reached the same enables 127 ps late through the bypass.
The 2 spare cycles are the budget for any further repeater stage. The read at edge 6 comes two edges after the last write,
so the store needs no bypass.

An issue and a beat take the same number of registers. An issue transferred at
edge i is checked by the gate, registered at the bank's input at edge i+1 and
writes its slot at edge i+2, the edge at which a beat transferred at edge i
reaches the merge stage. Its first fragment must therefore start at least one
cycle after the issue transfer, which the scheduler guarantees because it
sends the traversal query only after the issue. A beat that arrives with its
issue sees the slot free and is dropped, because the issue's write takes
priority in the merge table.

Return flow control
===================

Flow control is by credit, per port and per bank. The bank's input buffer has
``INBUF_DEPTH`` entries, split into one FIFO of ``INBUF_DEPTH/2`` entries per
port. A traversal unit holds ``INBUF_DEPTH/2`` credits for each bank, spends one
per beat it sends to that bank, and gets one back on ``retN_credit[b]`` for
every entry the bank frees. The credit pulse comes straight from the bank's
credit flop, with no register at the top, to keep the loop short.

A beat sent at edge n is in the top register at n and enters the bank at n+1.
In the bypass case its entry is free at once, so the credit pulse is on the port
during cycle n+1. The sender counts it at edge n+2 and can spend it on a beat at
edge n+3. The loop is three cycles, so a port streams one beat per cycle into
one bank when it holds at least three credits.

.. list-table:: Choice of ``INBUF_DEPTH``
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - ``INBUF_DEPTH``
     - Credits per port
     - Beats per cycle, one port
     - Beats per cycle, two ports
     - Margin
   * - 4
     - 2
     - 2/3
     - 1.33
     - Fails the goal of 1.98.
   * - 6
     - 3
     - 1
     - 2
     - None. A sender that registers its credits, or one register added to the
       return or credit path, gives 3/4 per port and 1.5 for both.
   * - 8
     - 4
     - 1
     - 2
     - One cycle.
   * - 10 and 12
     - 5 and 6
     - 1
     - 2
     - Two and three cycles.

The requirements allow 4 to 12 entries. Depths 4 and 6 are excluded for the
reasons in the table, and ``INBUF_DEPTH`` is chosen from 8, 10 and 12 to bring
the bank nearest its cell budget. The default is 8. If you add a register stage
to the return or credit path, the loop grows by one cycle and the least depth by
two entries. The FIFOs are the largest part of the bank. Each pair of entries
adds 592 flops and their read multiplexing.

The figures of the first synthesis are in runs/.

Merge rules
===========

Each slot holds its state, the expected mask from the issue, the accumulated
mask, and one written-lane mask per result register (``written[r]``, 4 x 32
bits). The destination set of a warp is the set of registers with a non-zero
written mask. Each port also has an in-flight register (active, slot, mask,
dropped) for the fragment it is delivering.

An issue sets its slot to merging, loads the expected mask and clears the
accumulated and written masks. The two FIFOs are arbitrated round-robin into a
single merge stage, one beat per cycle, because the store has one write port.
The merge stage reads and writes the table in the same cycle, so back-to-back
beats of a warp never stall.

The first beat of a fragment is checked in this order. The first check that
fails drops the whole fragment and pulses exactly one conflict counter.

1. The slot is not merging (free-slot conflict).
2. The mask is zero, or holds a lane outside the expected mask (outside
   conflict).
3. The mask overlaps the accumulated mask, or the other port's in-flight mask
   when that fragment is active, not dropped and for the same slot (overlap
   conflict).

A fragment that passes reserves its mask in its port's in-flight register. Every
beat of an accepted fragment writes the store at ``{slot, group, reg}``, with the
group's eight mask bits as lane write enables, and sets the same lanes in
``written[reg]``. Beats after the first take slot and mask from the in-flight
register. Later beats of a dropped fragment are ignored.

On the last beat of an accepted fragment its mask is ORed into the accumulated
mask. If the result equals the expected mask, the slot goes from merging to
draining in that cycle and is pushed onto the drain queue. Completion happens
only from merging, so a slot completes once per issue. An accepted fragment that
is still in flight has lanes missing from the accumulated mask, so completion
needs no further condition, and a dropped fragment in flight never delays it.

Result store
============

Each bank has four ``fakeregfile_128x64`` macros (masked 1R1W, 128 words of 64
bits) behind the wrapper ``rmu_store``, 32 Kbit in all: 8 warps x 32 lanes x 4
registers x 32 bits. The 7-bit address is ``{slot, group, reg}``. Macro k holds
lane 8g+2k in bits 31:0 and lane 8g+2k+1 in bits 63:32, and each lane's 32
write-mask bits follow its fragment-mask bit. Writes come only from the merge
stage, for merging slots, and reads only from the drain sequencer, for a
draining slot, so the two macro ports never meet on one address. The wrapper
also holds the BIST multiplexers.

The kit has no usable Verilog model of this macro, so the project has its own.
It writes under the bit mask, returns the old data when a read and a write meet
on one address at one edge, and lets a testbench plant the faults listed under
Memory BIST in any macro. The macro's Liberty is a typical view only (218 ps
clock to data). Timing through it carries a 10% derate, and every figure that
rests on it is an estimate.

Drain and reissue
=================

A completed slot waits in the bank's drain queue, which has one entry per slot
and so never overflows. While the head waits, the bank raises its request flop
and gives the number of registers in the destination set, less one. On a grant
the head moves to the read sequencer, which reads one beat in every cycle with
``reissue_stall`` low: every register of the destination set in ascending
order, lane groups 0 to 3 for each. A beat's lane mask is the slot's
``written[reg]`` for its group, taken when the read is issued. A group with no
written lane still goes out, with lane mask 0. The slot becomes free when its
last read is issued. A warp with four result registers drains in 16 cycles.

The reissue arbiter at the top grants one bank a whole warp at a time,
round-robin over the banks that request. It counts the reads left in the active
warp (4 per register), counting down in every cycle with the stall low, and
issues the next grant so that the next bank's first read follows the previous
bank's last read with no gap. A bank that was just granted is not granted again
until its request flop has had a cycle to fall. Every bank has the same number
of stages from grant to bus, so at most one bank's output is valid in any cycle.

The bank's output registers feed an AND-OR bus along the hub to a bus register
at the west edge. Each bank zeroes its term while its valid is low, and the top
ORs the eight terms and encodes the bank number from the one-hot valids. The OR
follows the floorplan: B3 joins B2, that joins B1 and then B0, while in the leg
B4 joins B6 and B5 joins B7 in the leg hub and the two meet there. Each join is
a module (``rmu_bus_join``) that synthesis keeps whole, because a flat netlist
merged the joins into five-input gates that drew every bank's bus to one
place. One bus of 273 wires then crosses each channel.
The term is enabled by the valid that travels with the beat, not by the current
grant, because the next grant is issued while the previous warp's last beats
are still in flight.

The skid buffer in front of the output register absorbs ``reissue_ready``
falling while beats are in flight. Every beat is written into the skid and
moves to the output register at the next edge at which that register is free,
so no skid enable depends on ``reissue_ready``. While ``reissue_ready`` is high
the skid holds at most one beat, so the stall flop is set at the edge at which
the skid reaches two. The banks see the stall in the next cycle and issue no further
read, but a read issued up to that edge is still four stages from the skid
(macro read, bank output register, bus register, skid). Four more beats can
therefore arrive, and ``SKID_DEPTH`` is 2 + 4 = 6. Each register stage added on
the reissue bus or the stall wire adds one beat in flight and one entry. The warp-ready strobe
goes with the warp's last beat and frees its outstanding bit.

Protocol models
===============

The merge protocol and the merge and drain pipeline are model-checked in
Murphi before and beside the RTL (``make model``, about 15 minutes, outside
CI). The message model holds two warps of one bank, two lane groups of one lane
each, two result registers and two credits per port, and treats any message
that a state does not expect as an error. The pipeline model is cycle by cycle
with every table of one bank, two lanes, two registers and two buffer entries
per port (four in a second configuration). Both check ownership of slots and
store, the data and lane mask of every reissued lane, beat order, completion at
most once per issue, credits, and that no warp hangs once all its fragments
have arrived. Nineteen seeded faults are each caught by the property expected
for them.

The models settled these rules, which the RTL and the bench follow:

* A dropped first beat still opens its port's in-flight register with the
  dropped flag set, so the rest of the fragment is ignored and the fragment is
  counted once.
* A warp can complete with no written lane, when every beat of its fragments
  falls in a lane group without a lane of its mask. It then drains as register
  0: four beats with lane mask 0, the last with the warp-ready strobe.
* Each bank keeps a count of credits owed per port, loaded with
  ``INBUF_DEPTH/2`` by the reset and raised by every freed entry. The credit
  flop pulses while the count is not zero, so a pulse for an entry freed while
  the initial credits go out is never lost.
* The senders must leave reset no later than the bank's own reset register
  releases, or they miss the first credit pulses.
* The conflict counters see a duplicate fragment only until the warp's next
  issue. A duplicate that reaches the merge stage after the re-issue merges into
  the new instance, so the senders must not send one.
* The skid buffer needs the stall level plus one entry for each beat in flight.
  The model has three beats in flight (no bus register) and needs five entries
  with the stall raised at two; four overflows. The RTL's bus register adds a
  fourth beat and a sixth entry. The model was not rerun with the bus register.

The models leave out eight banks, the crossbar, round-robin between banks on
the reissue bus, memory BIST, APB and counter values, which the bench covers.

Floorplan
=========

M7 is vertical and is the only layer the top has over a bank, because banks
route up to M6 and M8 and M9 carry power. The top's logic therefore lives in
horizontal hub strips, and every bank faces a hub with its pin edge, so that a
bus crosses at most one bank on M7.

::

         north edge: APB, TAP, test
       +--------+--------+
       |   B6   |   B7   |
       +--------+--------+
       |  leg hub        |          notch: L1 and texture block
       +--------+--------+
       |   B4   |   B5   |
    W  +--------+--------+--------+--------+
    e  |  hub: return registers and trunks, issue gate,  |
    s  |  reissue arbiter and output, APB, TAP, BIST     |
    t  +--------+--------+--------+--------+
       |   B0   |   B1   |   B2   |   B3   |
       +--------+--------+--------+--------+
         south edge: return ports 0 and 1

The long leg is the row B0 to B3 with the hub above it. The short leg is
columns 0 and 1 above the hub: B4 and B5, the leg hub, then B6 and B7. The die
is the L polygon. B0 to B5 are mirrored about the x axis (MX), so that their
pin edges face up, and B6 and B7 are not, so that theirs face down into the leg
hub. The leg hub joins the leg's reissue terms and spreads the trunks to the
four leg banks, whose pins stand in line across it. The trunks, the leg's
joined reissue bus and the leg banks' own signals cross B4 and B5 on M7.

The first floorplan had B4 to B7 unmirrored, with B6 and B7 facing a 9.7 um
channel above B4 and B5. Each of B6 and B7 then sent its 944 wires over one
bank on M7, and global routing of the top overflowed there and at every bank's
pin edge (runs/route.rst).

The hub height is set by the wires that run along it. The densest cut is
between B1 and B2.

.. list-table:: Wires crossing the hub between B1 and B2
   :header-rows: 1
   :widths: 70 30

   * - Bus
     - Wires
   * - Return trunks of both ports (slot, mask, group, reg, last, data)
     - 592
   * - Reissue AND-OR bus
     - 273
   * - Issue forward (slot, mask, valids of B2 and B3)
     - 37
   * - BIST start and the results of B2 and B3
     - 35
   * - Scan chains, ``scan_en`` and ``test_mode`` of B2 and B3
     - 18
   * - Drain control of B2 and B3, and the stall
     - 9
   * - Return valids and credits of B2 and B3
     - 8
   * - Conflict pulses and idle of B2 and B3
     - 8
   * - Bank reset
     - 1
   * - Total
     - 981

M4 and M6 give 20.8 and 15.6 tracks per um, 36.5 in all. At 45% use, leaving
the rest to the hub's own cells and the M6 straps, the 978 wires that the
floorplan script counts need a hub 59.7 um tall. The leg hub carries the
leg's reissue bus from the east column to the west (276 wires) and up to half
of the trunks on their way to the east column (316), 592 wires and 36.2 um at
the same use. The top's own cells take about 2,600 um2, so both hubs are sized
by wiring and have room for repeaters.

A bank is wider than it is tall, 114.0 x 77.0 um, for two reasons. Its pin edge
must take 944 signal pins, which on M5 use 40% of the 2,376 tracks along 114 um.
And M7 over B4 and B5 must carry the trunks to the leg, the leg's reissue bus,
the leg banks' own signals and the north-edge pins, about 1,100 wires or up to
1,700 where the trunks cross twice, against 3,560 M7 tracks over the two banks,
of which the M7 straps take a fifth.
The area follows from the cell budget. A bank holds about 4,700 flops (1,710 um2
as ``SDFHx1`` scan flops at 0.36 um2) and about 17,000 other cells of roughly
0.1 um2, about 3,400 um2 of cells in all. At 54% utilization that is 6,300 um2,
and the four macros (8.36 x 33.6 um each) add 1,120 um2, about 7,400 um2 in all.
The macros stand along the edge opposite the pin edge, with their pin sides
(left, M4) toward the standard-cell rows and room beside them for hold buffers.
Channels between banks are at most 10 um.

The outline follows. Across, four banks and three channels take 485.4 um,
489.9 um with 2.16 um margins and one spare row height. Up, three bank rows and
the two hubs take 326.7 um, 331.0 um with margins. The notch starts at
x = 242.1 um and y = 138.8 um, so the L covers about 114,500 um2 of the
489.9 x 331.0 um bounding box.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - South
     - ``ret0_*`` and ``ret1_*`` under B0 and B1 and the channel east of
       each, rising on M7 to the hub; the credits of B2 and B3 and the chains of B0 to B3
       (``scan_in[19:4]``, ``scan_out[19:4]``) under their own banks
     - 648
   * - West
     - ``issue_*``, ``reissue_*``, ``clk`` and ``rst_n``, at the hub
     - 319
   * - North
     - APB, TAP, ``test_mode``, ``scan_en``, and the chains of the top and of
       B4 to B7
     - 130

The chains of the lower row enter under their banks because from the north
edge the run to B3 took 370 ps more than the core clock allows in every mode
in which the chains' ports are timed. The south pins of each bank stand in the
order of the bank pins that their nets reach through the hub (the same return
bit, the bank's credit, its chain), so that the nets rise over the bank without
crossing. The pins take only the 0.57 um gcell columns of the global router
that the M7 strap pairs leave clear, three tracks at most in each, since the
router gives M7 three wires in such a column over a bank and none in a
column that a strap reaches into. Under B2 and B3 each of the 10 pins stands
on the free track nearest its bank pin. The 314 pins of each return port
spread evenly, in that order, over the free tracks under the bank and the
channel east of it, up to the next bank's halo (314 of 386 tracks for B0, of 381 for B1), so
that every column keeps M7 in hand over the bank and the pins of the east
end rise in the channel. In name order the routers turned them over the
bank's south edge, where every router violation and the LVS short of
``signoff-top-12-eco`` lay; each on the free track nearest its bank pin,
they filled every column from the targets near the east end to the bank's
edge, and their nets turned east over the bank and in the margin towards
the input buffers over the channel, where 84 of ``top-13``'s 95 router
violations lay. On the west edge the 319 pins stand on M4
along the hub's full height, 26% of its M4 tracks. Every pin is 0.4 um long,
lies inside the die and sits on a track of its layer.

The banks' pins stand in one line along each pin edge, so a net between two
banks, or between a bank and a cell at the edge, would run along the row of
gcells at the edge, where the bank's own wiring leaves few tracks. The hub
keeps its rows 3.24 um off every bank edge above and below, and every bank
signal pin but ``clk`` and ``scan_en`` has a tap buffer of its own, placed
before global placement at a depth of 3.8 to 43 um in the hub (3.8 to 32 um
in the leg hub) that steps one row with the pin's order along the edge. The
trunks and the reissue joins then spread over the hub's height, and each bank
input is driven from beside it. The bank's hold repair sets delay cells right
behind its input pins, whose delay grows steeply with a slow input edge that
the bank's timing view does not show, so the top's setup repair keeps its
buffers rather than take a tap out. In the
leg hub one buffer feeds the four taps of each trunk net, in the west and east
columns by turns, so that the trunks that rise over B4 and B5 share the two
banks' M7 tracks.
Banks route up to M6 and the top up to M7. SLVT is held to at most 35% of the
cells and hold buffers to under 10% of the cell area, at each level.

The placed figures are in runs/.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 24 50

   * - Clock
     - Port
     - Period
     - Use
   * - core
     - ``clk``
     - 0.943 ns (1.06 GHz), 10 ns in scan shift
     - All function, scan and memory BIST
   * - APB
     - ``pclk``
     - 10 ns
     - APB slave
   * - TAP
     - ``tck``
     - 20 ns
     - TAP controller and its registers

``pclk`` and ``tck`` are asynchronous to ``clk``. Every crossing is a two-flop
synchronizer (``rmu_sync``) or data held stable and qualified by one, and all of
them sit in the hub. The APB side reaches core-side registers through a
four-phase request and acknowledge handshake. The TAP's start bit crosses to
the core as a level, and the BIST status crosses back bit by bit. Its bits
change one at a time around a launch (``active`` rises, ``done_all`` falls two
edges later, then ``pending`` falls), and each crossing is bounded to one
``clk`` period, so no ``tck`` capture reads a finished run while a run starts.
The BIST results are stable once done and are captured only after the
synchronized done. The core reset reaches the APB side through a reset
synchronizer whose output falls at once; one ``pclk`` flop reads it, and every
decision of the APB slave follows that flop.

The core clock is closed at SS, 0.63 V, 100 C with 30 ps setup and 10 ps hold
uncertainty. Each mode is closed for setup at SS and for hold at SS and FF.

.. list-table:: Port budgets inside the unit, per cycle of ``clk``
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Outside
     - Left inside after uncertainty
   * - Return inputs to the top's input registers
     - 380 ps
     - 533 ps
   * - ``retN_credit`` from a bank's credit flop to the south edge
     - 380 ps
     - 533 ps
   * - Issue inputs to the gate register
     - 470 ps
     - 443 ps
   * - Reissue output register to the west edge, and ``reissue_ready`` in
     - 425 ps
     - 488 ps

APB and TAP ports get 40% of their clock's period outside the unit. The credit
path is the longest port path, over 200 um from B6 or B7 to the south edge. It
may be buffered but never registered, because a register lengthens the credit
loop.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 16 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and settings
   * - ``func``
     - 0
     - 0
     - Every clock at its functional period
   * - ``shift``
     - 1
     - timed input
     - ``clk`` at its shift period, in phase with ``pclk``, and ``rst_n``
       held high
   * - ``capture``
     - 1
     - 0
     - ``clk`` at speed
   * - ``mbist``
     - 0
     - 0
     - As ``func``, with BIST selected by case analysis on each bank's
       ``bist_active`` register

Every clock is defined in every mode. In ``shift`` the tester drives ``clk`` and
``pclk`` in phase, so they are timed as related clocks there and the lockup
latches between their trees are timed.

Clock trees
-----------

Each clock enters through a ``BUFx16f`` placed at its port, so that the port's
driver sees one short net. The trees are built from LVT buffers (``BUFx4`` to
``BUFx16f``), with clock wires estimated and routed on M4 and above.

In a bank the clock gates get a tree of their own and every gated branch a
subtree, and the builder balances the branches against the free registers.
The four register-file macros are taken off the clock before the tree is built
and then hung on the nearest leaf net that drives registers. Left on the clock,
they would get a macro tree of their own, clocked well apart from the
registers that write and read them. The bank's insertion delay, as its timing
view gives it (``max_clock_tree_path``), is what the top plans for.

At the top the tree builder works only below taps that the flow lays out from
the data flow (``flow/rmu/clock_trunk.tcl``). The banks and the top's own
registers are clocked on separate paths from the ``clk`` port buffer on the
west edge, because a bank's flops sit one bank insertion delay below its pin
and the top's registers must meet them there.

- The bank trunk runs along the middle of the main hub, one ``BUFx16f`` at the
  x of each lower bank's clock pin, with repeaters at most half a bank pitch
  (62 um) apart. At each of the leg's two columns of bank pins a riser crosses
  B4 or B5 to a stage in the leg hub between the column's two pins. Each bank
  has a ``BUFx16f`` beside its clock pin, fed from the nearest trunk stage. The
  trunk carries the banks' clock alone, so that the farthest pin is reached
  soonest.
- Each clock (``clk``, ``pclk``, ``tck``) has a head buffer beside its port
  buffer and a spine: a stage in the middle of each hub at every column of
  banks that holds its registers, at their middle, chained outwards from where
  the clock enters the hub with the same repeater spacing, and a riser to the
  other hub.
- The sinks of each clock are grouped by top module, hub, column and kind
  (flops, clock gates, lockup latches), so that every interface's registers
  get branches of their own: return port 0 and return port 1 (south edge),
  the issue gate and the reissue output (west edge), the APB slave and the TAP
  (north edge). Groups of under 32 flops, such as the return valids that stand
  beside each bank, share a tap of their hub and column. Every group gets a
  ``BUFx16f`` tap at its middle, fed from its spine stage, and the builder
  builds a tree below every tap and every clock gate. The builder's buffers
  are then moved to the middle of their loads.
- The trunk, the spines and the risers are routed at twice the width and
  spacing on M4 to M7. The doubled width brings their resistance near M6's,
  on which the taps are timed (below), whatever layer a stretch is routed on.

The taps are then matched with chains of ``BUFx4`` (about 26 ps at SS and 15 ps
at FF each), timed with clock wires estimated on M6, where the trunks and
spines are routed, rather than on M5 as elsewhere in the flow. Every bank's
flops, at its pin's latency plus the insertion delay of its slow or fast view
(297 ps and 186 ps), and every ``clk`` tap's registers are brought nearest the
mean of the ``clk`` registers at both corners together, starting from the
latest at SS. A branch of long wires comes later at FF than a branch of cells,
since the cells gain there and the wires do not, so the counts are chosen for
both corners, and no delay is taken out ahead of a bank once placed, because a
bank that is early at SS costs the paths from the top's registers into it,
which are the top's longest. The delay that every tap of a clock needs is put
once at its head, where all its register paths share it. The ``pclk`` taps go
to the ``clk`` mean too, because the tester drives the two clocks in phase in
``shift``, where their crossings and lockup latches are timed, and the ``tck``
taps to their own mean. Lockup latches act on the falling edge, which the
buffers pass more slowly than the rising one, so their taps hang on a buffer of
their own beside the head.

Clock gates that drive more than 32 flops at the top are split into copies
beside their flops, each copy's flops in one hub, so that each gate has one
leaf level behind it and its clock comes close to the registers that launch its
enable.

Clock budgets
-------------

Sign-off times every path on the propagated trees, so the trees cost a path
two things: the skew between its launch and capture registers, and the 5%
early and late derates on the clock latency that the two registers do not
share, 10% of that latency. The budgets below bound both, for each clock and
level, at SS and at FF, on each level's final extracted wires. A register's
latency is taken midway between early and late, on the edge it acts on, as
sign-off counts the port budgets. The lockup latches are left out, since they
are there to absorb the skew between two trees over half a shift cycle.

Skew is the spread of a clock's register latencies. A port budget counts from
the mean latency, and sign-off lets a register on a port path sit 5% of the
period from it, so every port path may lose 5% of the period to the tree. No
path between two registers may lose more, so the spread is held to 5% of the
core period, 47.15 ps. ``pclk`` and ``tck`` take the same figure rather than
5% of their own periods, because their trees cost hold, which does not scale
with the period. At the top the banks' flops count as ``clk`` registers, and
the ``pclk`` registers are judged together with the ``clk`` registers, since
the two are in phase in ``shift``.

Insertion delay is the latest register latency. Within a level the derates
are given another 5% of the period, which at 10% of the unshared latency
allows half the period, 471.5 ps. At the top this cannot hold for ``clk``: the
top's registers wait for the banks' flops, whose own tree takes the 297 ps of
the bank's slow view below the pin, and the paths across a bank's edge share
only the port buffer. The budget there is the least that the floorplan
allows: the farthest bank clock pin (B3) lies 402 um from the ``clk`` pin,
which takes 261 ps at 65 ps per 100 um of repeated wire, the figure behind the
bank's port budgets, and 50 ps through the port buffer and the bank's tap, so
the banks' flops come at 608 ps. The ``pclk`` registers meet ``clk``'s and get
the same budget. On the paths across a bank's edge the derates take 10% of
the latency, about 60 ps at SS, which the bank's port budgets do not carry.

.. list-table:: Clock budgets at SS and FF
   :header-rows: 1
   :widths: 12 20 34 17 17

   * - Clock
     - Level
     - Registers
     - Skew
     - Insertion
   * - ``clk``
     - ``rmu_bank``
     - the bank's
     - 47.15 ps
     - 471.5 ps
   * - ``clk``
     - ``rmu``
     - the top's and the banks' flops
     - 47.15 ps
     - 608 ps
   * - ``pclk``
     - ``rmu``
     - its own, with ``clk``'s for skew
     - 47.15 ps
     - 608 ps
   * - ``tck``
     - ``rmu``
     - its own
     - 47.15 ps
     - 471.5 ps

The bank's tree passes with 35.0 ps of skew and 287.0 ps of insertion at SS
(``bank-11``); its write gate's branch (``u_merge.u_write_gate``), which arrives
about 20 ps before the rest, lies within the budget. ``make check-targets``
holds every level to these budgets. Sign-off's own limit, each register on a
port path within 5% of the period of the mean at every corner, is separate and
unchanged.

Resets
======

Each clock domain has its own reset pin. The core and APB pins each drive a
reset synchronizer (``rmu_reset_sync``, two asynchronous-clear flops) that
asserts at once and releases on its clock. The core and APB logic uses the
synchronized reset as a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset. The core reset reaches the banks through one more top
register and enters each bank as a synchronous input. The raw ``trst_n`` is the
asynchronous clear of every TAP flop, with no release synchronizer. In
``test_mode`` the synchronizer outputs are replaced by the reset pins, so that
the tester controls reset. No port accepts a transfer while the logic behind it
is in reset: ``issue_ready``, ``reissue_valid`` and ``reissue_warp_ready`` are
their flops ANDed with the synchronized core reset, which falls as soon as the
pin does. ``apb_pready`` is a flop alone and falls at the first ``pclk`` edge
after ``presetn`` falls, because a path from ``presetn`` to it could not meet
the port's outside budget within the reset's one-period bound.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Cleared state
   * - ``rst_n``
     - Every ``clk`` flop: outstanding vector, issue gate, merge tables,
       in-flight registers, FIFOs, drain queues, read sequencers, arbiter,
       skid buffer, output register and stall, CONTROL, all counters, the core
       side of the APB handshake, BIST control (pending, active, start edge
       detector, status) and every bank's BIST engine and result. The macro
       contents are kept.
   * - ``presetn``
     - The APB side: the slave's state, the handshake request and the held
       address, write data and read data. Core-side registers keep their
       values.
   * - ``trst_n``
     - Every TAP flop, at once and with ``tck`` stopped: the controller goes to
       Test-Logic-Reset, the instruction register selects IDCODE and the BIST
       start bit is 0.

.. list-table:: Ports while each reset is asserted
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - ``rst_n`` low
     - ``presetn`` low
     - ``trst_n`` low
   * - Issue
     - ``issue_ready`` low from the fall of ``rst_n``
     - Unaffected
     - Unaffected, except that a pending BIST request is cancelled and
       ``issue_ready`` rises again
   * - Return
     - No credit pulse from the second ``clk`` edge after ``rst_n`` falls,
       when the banks' credit flops clear through the top's bank reset
       register. A pulse may come in the cycle before, while the senders hold
       their counters at zero. A beat sent anyway is lost.
     - Unaffected
     - Unaffected
   * - Reissue
     - ``reissue_valid`` and ``reissue_warp_ready`` low from the fall of
       ``rst_n``, ``reissue_ready`` ignored
     - Unaffected
     - Unaffected
   * - APB
     - A core-side access ends with ``apb_pslverr`` high, ``apb_prdata`` zero
       and no write. One in progress at the fall whose ``apb_pready`` is
       already high, or whose acknowledge has crossed by the first ``pclk``
       edge after it (the second if the fall comes less than 1 ns before the
       first), may instead complete normally with the value read before the
       reset (order free). ID reads normally.
     - ``apb_pready`` low from the first ``pclk`` edge after the fall. A
       transfer whose ``apb_pready`` is already high completes at that edge,
       and no other
     - Unaffected
   * - TAP
     - Works. BIST_STATUS and BIST_RESULT read the cleared state.
     - Unaffected
     - ``tap_tms`` and ``tap_tdi`` ignored, ``tap_tdo`` low

After ``rst_n`` rises, the top leaves reset first and the banks one edge later.
``issue_ready`` rises in the first cycle after every bank has left reset, at
most 8 ``clk`` cycles after ``rst_n`` rises. Each bank then sends
``INBUF_DEPTH/2`` credit pulses per port on ``retN_credit[b]``, one per cycle,
from the second cycle with its reset register released. The same pin resets the
traversal units' credit counters to zero and makes them discard unfinished
fragments, so no beat reaches a bank before its first credit. An APB access that
begins 4 or more ``pclk`` cycles after ``rst_n`` rises completes normally. One
that begins earlier may still end with ``apb_pslverr``. A BIST start bit that is
still 1 does not start a run, so you must write 0 and then 1.

After ``presetn`` rises, an access that is already waiting is held with
``apb_pready`` low until the APB side has left reset and the core side has
finished any handshake that the reset cut, and then completes normally. A write
to a core-side register that was in progress when ``presetn`` fell is done
whole or not at all.

``tap_tms`` must be 1 on the ``tck`` rising edge at which ``trst_n`` is
released, as IEEE 1149.1 advises. Every TAP flop then keeps its reset state at
that edge whether or not it has seen the release, and the TAP follows
``tap_tms`` from the next edge.

.. list-table:: Minimum reset lengths (pin held low)
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum
     - What sets it
   * - ``rst_n``
     - 48 ``clk`` cycles (45.3 ns)
     - The ``clk`` logic is clear within three edges of the pin falling and is given
       at least 32 cycles. The APB side takes the core reset in one flop at the
       first or second ``pclk`` edge after the fall and drops a request in
       progress at the next, within 21 ns, and the request then takes 3 ns to
       reach the core's synchronizer, which must see it before the core leaves
       reset. 4 ``pclk`` cycles (40 ns) cover this and bind, and 48 cycles
       keep 5 ns of margin.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The APB side clears at its first edge. The core side must see the
       request fall through its synchronizer and drop its acknowledge, which
       takes 4 ``clk`` cycles and is covered.
   * - ``trst_n``
     - 10 ns
     - Asynchronous clear. No clock is needed.

Design for test
===============

The design has full scan. Synthesis maps flops to ``DFFHQNx*``, and a script
swaps them for ``SDFHx1``. That cell has only a QN output, so a chain inverts at
every flop and the chain definitions carry the parity. Each bank has
four chains and the top has four, 36 in all. Chains 0 to 3 are the top's and
chains 4+4b to 7+4b are bank b's, on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains are stitched in placement order, and each is within 2% of the longest
chain at its level. A ``DLLx1`` lockup latch, transparent while its clock is
low, is inserted wherever a chain passes from the ``clk`` tree to the ``pclk``
tree or back. Clock gates are ``ICGx1`` cells behind ``rmu_clock_gate`` with
their test enable on ``scan_en``, so gated flops shift.

The stitching script runs after global placement. It groups the flops by the
clock tree that reaches them (``clk`` or ``pclk``), keeps the flops behind one
clock gate together, and orders each group along rows 10 um tall in a bank and
20 um at the top, in alternating directions. The order is cut into four chains
whose lengths differ by one flop at most. Neighbours on different gated
branches would differ in clock arrival by more than a scan path's delay, so
keeping a branch together saves most of the scan paths' hold buffers. A chain
never ends on a synchronizer's first stage. Each chain input and output has a
buffer at its port. The script writes the chain definitions, one row for each
element in shift order with its cell, clock and place, to
``build/LEVEL/scan_chains.tsv``. The top's file lists chains 0 to 3, and each
bank chain c of bank b is chain 4 + 4b + c of the top, as the bank's file lists
it.

No flop clocked by ``tck`` is scanned. The TAP controls test, so a chain through
it would change the controller's state while it runs the test. Its flops are
also cleared asynchronously by ``trst_n``, and ASAP7 has no scan flop with an
asynchronous clear. The synchronizers into the ``tck`` domain stay out too,
because ``tck`` is not in phase with ``clk`` in ``shift``. The swap script must
therefore skip every ``tck`` flop.

The figures of the first synthesis are in runs/.

Memory BIST
===========

Each bank has its own engine (``rmu_bist``), which tests all four macros at
once, one operation per cycle at speed. The TAP starts all eight engines
together, so all 32 macros run at once and BIST is the largest load on the
supply. A BIST start is accepted only when no warp is outstanding and the
reissue path is empty, and ``issue_ready`` stays low from the request until
BIST ends, so BIST never meets functional traffic. The core-side sequence is as
follows.

1. A rising edge of the synchronized start bit makes a request pending, and
   ``issue_ready`` falls at the next edge.
2. The request waits three cycles, two for an issue already transferred to
   reach the outstanding vector and one for the registered idle flag, then
   waits until the unit is idle (no warp outstanding, every bank idle, bus
   register, skid buffer and output register empty).
3. One ``bist_start`` pulse goes to all banks, and the run is active until every
   bank reports done. Then ``issue_ready`` rises again. The request stays
   pending until the run is active and the last run's done flags have
   cleared, three edges after the launch.

The cell array test is March C- extended, with solid backgrounds. Its four
middle elements are the basic test sequences TP1 to TP4 with M = 3 reads from
chapter 3 of *Development of Efficient Methods and Software System for Fault
Modeling and Test Algorithm Construction in Nano-Scale Memory Devices*
(G. A. Tshagharyan, abstract of a dissertation for the degree of candidate of
technical sciences, Institute for Informatics and Automation Problems of the
National Academy of Sciences of Armenia, Yerevan, 2019). That chapter reports dynamic read
destructive and deceptive read destructive faults in FinFET bit cells that need
three or more consecutive reads to appear. Without the extra reads the elements
are March C-.

The interface test follows. Bridges and opens on the lines between a memory and
its user are analysed in section II of *A method for detecting faults of
interface lines of embedded RAM* (A. V. Stepanov and A. A. Ivanyuk, Belarusian
State University of Informatics and Radioelectronics). A solid background puts
the same value on every data line, so it cannot excite a bridge between two data
lines, and March C- alone points at a cell rather than a line. The engine
therefore drives each line against its neighbours. Every write has all 64 mask
bits on except in the write-mask element, which tests the mask lines that the
merge stage relies on to keep other fragments' lanes.

.. list-table:: BIST operations (per macro, all macros in parallel, one operation a cycle)
   :header-rows: 1
   :widths: 16 18 48 18

   * - Element
     - Addresses
     - Operations at each address
     - Cycles
   * - M0
     - 0 to 127
     - w0
     - 128
   * - M1 (TP1)
     - 0 to 127
     - r0, w1, r1, r1, r1
     - 640
   * - M2 (TP2)
     - 0 to 127
     - r1, w0, r0, r0, r0
     - 640
   * - M3 (TP3)
     - 127 to 0
     - r0, w1, r1, r1, r1
     - 640
   * - M4 (TP4)
     - 127 to 0
     - r1, w0, r0, r0, r0
     - 640
   * - M5
     - 127 to 0
     - r0
     - 128
   * - Data lines
     - 0
     - For i = 0 to 63, write the word with only bit i set and read it. Then
       for i = 0 to 63, write the word with only bit i clear and read it.
     - 256
   * - Address lines
     - 0, then 2\ :sup:`k` for k = 0 to 6
     - Write word P\ :sub:`s` to the s-th address of the list (s = 0 to 7),
       then read the eight addresses in the same order.
     - 16
   * - Write-mask lines
     - 0
     - Write A = 0x5555555555555555, write ~A with no mask bit and read A.
       Then for i = 0 to 63, write A, write ~A with only mask bit i and read
       A with bit i inverted.
     - 195
   * - Total
     -
     -
     - 3,283

Bit b of P\ :sub:`s` is bit (b mod 3) of s, so the eight words of the
address-line element differ from each other, P\ :sub:`0` being all zeros and
P\ :sub:`7` all ones. A stuck or bridged address line makes two of the eight
addresses share a cell, and the read of one returns the other's word.

Each write of M1 to M4 is followed by four reads of the value it wrote before
the cell is written again: three in the same element and one that opens the
next element. M0's write is read once, by M1, and each write of the data-line,
address-line and write-mask elements is read once. So every cell is read four times after
a write of 0 and after a write of 1, in both address orders. A deceptive read
destructive fault returns the right value on the read that flips the cell, so
only a later read of the same value sees it. A cell that flips on its second
or third read after a write is caught by the third or fourth read. One that
flips on its fourth or a later read is not caught. A fault that returns the
wrong value on any of the four reads is caught on that read.

The engine runs one operation per cycle. ``bist_done`` is set at the 3,286th
``clk`` edge after the edge that takes the ``bist_start`` pulse: the 3,283
operations and three cycles of compare and result registers, which is 3.10 us at 1.06 GHz. If the unit is idle when
the request arrives, ``issue_ready`` is low for 3,293 cycles (3.11 us), which
adds the request's wait, the launch and the collection of the banks' done
flags.

Diagnosis
---------

Every read is compared with its expected word in all four macros of the bank.
At the first read that miscompares in any macro, the engine records the read's
address, the lowest-numbered macro that miscompared at that read and that
macro's lowest failing bit, and sets fail. Later miscompares change nothing.
The run continues to the end and then reports done. Results hold until the
next start or core reset, and the TAP reads them per bank. During BIST the
engine owns every macro pin through the multiplexers in ``rmu_store``.

Each bank reports one macro. When macros fail in several banks, the fail bit of
every one of those banks is set, and each bank reports its own first failure.
Within a bank only the macro that fails first is reported. For single stuck
cells this is the macro whose cell has the lowest address, because M1 reads the
addresses in ascending order and is the first element to read. At one address
a stuck-at-1 cell, seen by the r0 that opens M1, is reported before a
stuck-at-0 cell, seen by the r1 two cycles later. Among macros that miscompare
at the same read the lowest-numbered one is reported. The other failing macros
of a bank cannot be located by a run, since the engine always tests all four
macros, so a failing bank must be treated as failing whole.

.. list-table:: Faults and their diagnosis
   :header-rows: 1
   :widths: 30 42 28

   * - Fault in one macro
     - First seen by
     - Reported address and bit
   * - Cell at address a, bit i, stuck at 1
     - The r0 that opens M1 at a
     - a, i
   * - Cell at address a, bit i, stuck at 0
     - The first r1 of M1 at a
     - a, i
   * - Deceptive read destructive cell at a, bit i, that flips on the second
       or third read after a write
     - The next read of the same value in M1 to M4, or the read that opens
       the next element
     - a, i
   * - Address lines i < j bridged to their AND
     - The r0 of M1 at 2\ :sup:`i`, which decodes to address 0, already
       written with ones
     - 2\ :sup:`i`, 0
   * - Address lines i < j bridged to their OR
     - The r0 of M1 at 2\ :sup:`j`, which decodes to 2\ :sup:`i` +
       2\ :sup:`j`, written with ones at address 2\ :sup:`i`
     - 2\ :sup:`j`, 0
   * - Data lines i < j bridged to their AND
     - The walking one on bit i
     - 0, i
   * - Data lines i < j bridged to their OR
     - The walking one on bit i
     - 0, j
   * - Write-mask line i stuck disabled
     - The first read of M1 at address 0 that expects the value that column i
       does not hold
     - 0, i
   * - Write-mask line i stuck enabled
     - The read after the write with no mask bit
     - 0, i

A corrupted cell is always first seen by the March elements at its own
address, so it is reported exactly. A line fault is reported at an address
that names the line, as the table gives it. The bridge models are the wired
AND and wired OR of the two lines, on both the read and the write address of
the macro, or on its write data.

``tests/cases/bist/cases.txt`` holds a case for each fault of the table, each
with its expected result for every bank. Both stuck-at values are in the case
with one stuck cell in each of the 32 macros, read-disturb cells that flip on
the second and on the third read have a case each, and one case has no fault.
``make bist-faults`` runs them through the TAP sequence of *Ammannia-RMU
interface* on the RTL, on the bank's final netlist in all eight places under
the top's RTL, and on the top's final netlist with the bank's.

Power
=====

The bank's grid has M1 and M2 rails and M5 and M6 straps, with its power pins on
M6: 14 bars of each rail, 0.288 um wide and 5.4 um apart, across the bank's
width. Over each macro the M5 straps stand at 1.35 um, a quarter of the core's
pitch, and join the macro's M4 supply bars, because at 5.4 um only one or two
straps of each rail crossed a macro and the drop in its bars took the bank to
0.95% (``signoff-bank-2``); with them the bank reads 0.37%
(``signoff-bank-3``).

The top adds M7 straps and an M8 and M9 mesh, and its grid ends on M9, the
specification's top supply layer. The M7 straps are 0.544 um wide and stand in
VSS and VDD pairs 0.072 um apart, one pair every 10.312 um, a twelfth of the
bank pitch, so that every bank sees the same straps. A pair is centred on the
middle of each bank, and the pair between two banks on the middle of their
channel. Every crossing of a strap with a bank's M6 pin of its rail has a V6
array of 28 cuts at the deck's 45 nm cut spacing. The mesh has 2 um M8 and M9
straps with 1 um gaps, the rails alternating, which is as dense as the deck
allows, since it spaces any M8 or M9 strap longer than 1 um 1 um from the next
and caps the width at 2 um.

The M7 layout follows from the way sign-off's IR check draws a bank: it lays
the bank's current on the middle of each of its M6 pins. On ``top-18``'s grid
(pairs every 5.4 um from the core's edge, 0.544 um apart) the middle of B0
stood 0.9 um from a VDD strap and 2.0 um from a VSS strap along M6, and each
V6 array had 6 cuts (1.4 ohm), which held 8 of B0's 12 mV. In the bank itself
the current enters along the whole pin, and between two straps of a rail the
pin carries it alone. At 10.3 um between straps that adds at most 0.6 mV
(0.08%), which neither level's sign-off sees, because the bank's own run feeds
its pins as ideal. The pitch leaves the global router 166 of the 200 gcell
columns of M7 over a bank (498 wires at three a column), against 120 on
``top-18``'s grid, where 371 of the top's wires cross B4 on M7. Pairs every
5.156 um keep 132 columns and read 0.05% less drop.

Bumps
-----

The bumps sit on one 50 um lattice over the L, with VDD and VSS alternating as
a checkerboard, so that no two bumps are closer than 50 um and bumps of one
rail stand 70.7 um apart on the diagonal. Each 16 um pad lies inside the
outline. ``flow/rmu/bumps.tcl`` takes the lattice's origin from where the banks
draw their current:

- Columns stand 19.8 um past each 50 um step in x. The banks' middles, on which
  sign-off lays their draw, fall 6.7 to 32.9 um past a step, so a column lies
  within 13.1 um of each.
- Rows stand 14.7 um past each step in y. The macros, most of a bank's power,
  fill the half of each bank away from its pin edge, and the middles of those
  halves fall 8.0 to 21.4 um past a step, so a row lies within 6.7 um of each.
- VDD takes the origin.

That gives 50 bumps, 25 of each rail, in 10 columns of the long leg's three
rows and 5 columns of the short leg's four. Each bump is given to sign-off as
feed points every 2 um along every M9 strap of its rail under its pad, not as
one point, because M9 is thin and a single point adds about 1% of drop.

In a checkerboard the point farthest from one rail's bumps is a bump of the
other rail, 50 um away. The outermost bumps stand 14.7 to 24.1 um inside the
outline's edges, so the lattice is whole over the L shrunk by 25 um. Nearer
the edges the farthest point is a corner of the outline, whose nearest bump is
of one rail while the other rail's lies a pitch further along an edge: 74.1 um
from the outer corner of the notch's floor (489.9, 138.8 um) to a VDD bump.
``scripts/check_bumps.tcl``, which the floorplan check runs, holds the bump
file to these figures:

.. list-table:: Bump rules
   :header-rows: 1
   :widths: 50 25 25

   * - Rule
     - Limit
     - This lattice
   * - Nearest bumps of any rail
     - at least 50.000 um
     - 50.000 um
   * - Nearest bumps of one rail
     - at least 70.711 um
     - 70.711 um
   * - 16 um pads inside the outline
     - every pad
     - 50 of 50
   * - Farthest point more than 25 um inside the outline from a bump of each rail
     - at most 50.000 um
     - 50.000 um
   * - Farthest point of the outline from a bump of each rail
     - at most 75 um
     - 74.1 um (VDD), 70.0 um (VSS)
   * - Feed points
     - each under a pad of its rail, every bump fed
     - 536 VDD, 552 VSS

Static drop
-----------

Memory BIST on all 32 macros is the worst load, so power and IR drop are
analysed on the BIST workload. The specification models each macro at no less
than 2 mW. Sign-off adds the macro figure of the bank's limits to the macro's
own Liberty power, which already comes to about 5.9 mW a macro at the BIST
rate, so the figure is 0.001 mW, the least above zero that sign-off takes: the
Liberty alone keeps each macro above 2 mW, where a figure of 2 mW modeled it at
7.9 mW. Static drop must stay within 3% per
rail at 1.25 times the draw. Static drop is linear in current, so this is 2.4%
at the draw itself, shared as 0.5% in the bank and 1.9% at the top. The bank
reads 28.89 mW and 0.381% on VDD and 0.384% on VSS (``signoff-bank-15``,
estimates on the macros' typical view), and the top's current
travels up to 50 um through M9, M8 and M7 before it reaches a bank's pins. The
target check adds both levels' figures at 1.25 times.

Before the first run the top's drop on this grid was estimated by hand at B0,
with each bank drawing 36.9 mW (52.7 mA a rail, 3.76 mA a pin):

.. list-table:: Estimate of the top's drop
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Drop
     - Basis
   * - M6 from a pin's middle to its strap
     - 1.4 mV
     - 0.308 um of 0.288 um M6 at 0.38 ohm a square, 3.5 mA
   * - V6
     - 1.0 mV
     - 28 cuts of 8.2 ohm, 3.5 mA
   * - M7, M8 and M9 to the bumps
     - 8.6 to 9.8 mV
     - 4.2 mV past V6 at B0 on ``top-18`` (its current file), times 1.6 for
       25 bumps a rail in place of 40, times 1.3 to 1.5 for the larger area
       each bump drains
   * - Total
     - 11 to 12 mV
     - 1.6% to 1.75%

Sign-off then read 1.380% on VDD and 1.347% on VSS (9.7 mV, inside B7 and B2)
on ``top-18``'s routed database with this grid and these bumps built in
(scratch trial ``g2``). The M6 part is nil, because the solver joins a pin's
middle straight to the V6 array beside it, and V6 carries about 1.2 mV. The
two levels sum to 2.20% and 2.16% at 1.25 times the draw. That trial's banks
drew 36.9 mW each, with 2 mW added a macro. On ``top-21``, whose banks draw
their own 28.89 mW (``signoff-bank-15``), sign-off reads 1.082% on VDD
(7.57 mV, in B7) and 1.055% on VSS (7.39 mV, in B2), and the two levels sum
to 1.83% and 1.80% at 1.25 times the draw (``signoff-top-21``, estimates).
Other grids on ``top-18``'s database read:

.. list-table:: Static drop of the top on top-18's routes, checkerboard bumps
   :header-rows: 1
   :widths: 12 58 15 15

   * - Trial
     - Grid and bumps
     - VDD (%)
     - VSS (%)
   * - ``t0``
     - ``top-18``'s grid
     - 2.001
     - 2.096
   * - ``g0``
     - ``top-18``'s M7 straps, V6 arrays of 28 cuts
     - 1.736
     - 1.888
   * - ``g1``
     - pairs on the banks' middles every 5.156 um, V6 of 28 cuts
     - 1.333
     - 1.276
   * - ``g2``
     - pairs on the banks' middles every 10.312 um, V6 of 28 cuts (chosen)
     - 1.380
     - 1.347
   * - ``g3``
     - as ``g2``, lattice from (20, 40) um (40 bumps)
     - 1.772
     - 1.825
   * - ``g4``
     - as ``g2``, VSS at the origin
     - 1.401
     - 1.387

These figures are estimates on the macros' typical view.

Budgets
=======

.. list-table:: Size budgets
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Level
     - Cells, planned
     - Cells, ceiling
     - Macros
     - Area
   * - ``rmu_bank``
     - 22,000
     - 44,000
     - 4
     - 114.0 x 77.0 um at 54%
   * - ``rmu`` own logic
     - 17,000
     - 34,000
     - 8 banks
     - hub 485 x 59.7 um and leg hub 238 x 36.2 um, set by wiring
   * - All
     - 193,000
     -
     - 32
     - L of about 114,500 um2

The ceilings are twice the plan, because synthesis settings alone can move a
count by half. The floorplan is sized for the planned counts, and the project's
floorplan check holds each bank to its utilization in its slot.

The figures of the first synthesis are in runs/.
