===============================
Ammannia-RMU integration notes
===============================

``rmu`` is the reconvergence merge unit of one shader core. It is a hard
macro of 489.870 x 331.020 um in ASAP7, shaped as an L around the notch that
holds the core's L1 and texture block. Inside it eight hardened merge banks
(``rmu_bank``) sit in two rows and a short leg, joined by the top's hub. Its
interfaces face the blocks they serve: the two traversal units' returns on the
south edge, issue and reissue on the west edge towards the warp scheduler and
the register file, and APB, TAP and test on the north edge. The core clock
runs at 1.06 GHz and is closed at SS, 0.63 V, 100 C. What the ports do is
specified in *Ammannia-RMU interface*, and the design and its budgets in
*Ammannia-RMU specification*. This note gives what you need to place, supply,
connect, time and test the macro.

Both levels read SIGNOFF PASS in sign-off (``signoff-bank-15`` and
``signoff-top-25``), and the project's own checks pass. The README lists the
known weaknesses.

Hand-off views
==============

``make handoff`` writes the views of both levels from the final databases,
into ``build/handoff/rmu/`` and ``build/handoff/rmu_bank/``. It then reads every
view back with the tool it is for and stops on any error, on any warning, and
on an endpoint that is not constrained. An endpoint with a setup check whose
hold the constraints leave out passes: in ``shift`` and ``capture`` that is the
top's bank reset register, which ``rst_n`` reaches directly there. Each
level's ``manifest.txt`` gives the size and sha256 of every view, the commit
and the run that made them, the outline, and the final databases they came
from. Name the run with
``HANDOFF_RUN`` (for example ``make handoff HANDOFF_RUN=top-18``). The bank's
views are there because the top's GDS holds the bank and its netlist
instantiates it. You need them for LVS and flat timing.

.. list-table:: Views of each level (``rmu`` shown)
   :header-rows: 1
   :widths: 30 44 26

   * - File
     - Contents
     - Read back by
   * - ``rmu.gds``
     - Layout with the banks merged, kit layers only
     - KLayout
   * - ``rmu.lef``
     - Abstract: pins, M9 supply pins, obstructions
     - OpenROAD
   * - ``rmu_slow.lib``, ``rmu_fast.lib``, ``rmu_typical.lib``
     - Timing views at SS, FF and TT, functional mode
     - OpenSTA
   * - ``rmu.v``
     - Final netlist with scan, without fill and tap cells
     - OpenSTA
   * - ``rmu_pg.v``
     - Final netlist with supply pins and tap cells, for LVS
     - OpenROAD
   * - ``rmu_slow.spef``, ``rmu_fast.spef``, ``rmu_typical.spef``
     - Parasitics of the final routes
     - OpenSTA
   * - ``rmu_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``capture``, ``mbist``)
       at each corner
     - OpenSTA
   * - ``rmu_scan_chains.txt``
     - Scan chains traced from the final netlist
     - ``make scan-shift`` (Icarus)

The timing views are written one corner in each session, from the functional
constraints with every port driver left out. ``write_timing_model`` would
otherwise count a driver into every arc, 25 ps at the clock port. The bank's
views are the ones its flow writes and the top was built on. They list the
bank's supply pins as inputs without arcs.

The kit's extraction rules hold one RC corner, so the three SPEF files of a
level are the same extraction. The register-file macro
(``fakeregfile_128x64``) has no layout in the kit, so its cell is empty in the
GDS, and its Liberty is a typical view only. Figures that rest on it are
estimates.

Each SDC stands alone: it reads with nothing but the netlist and Liberty. The
project's constraints measure the port budgets from the mean clock arrival at
the top's own registers, as a reference register that sign-off's helper
chooses. The hand-off SDC writes that register's arrival into every port
delay as a number, so each corner has its own file. The header of each SDC
names the reference register and its early and late arrival. On the current
build, ``clk`` reaches it at 556.7 and 631.9 ps at SS. ``make handoff`` checks
that the slack of every endpoint read with the hand-off SDC equals the slack
with the project's constraints, within 0.0015 ps.

Outline and the notch
=====================

The outline is the L with corners, in um, at (0, 0), (0, 331.020),
(242.112, 331.020), (242.112, 138.780), (489.870, 138.780) and (489.870, 0).
The notch is the rectangle from (242.112, 138.780) to (489.870, 331.020), and
belongs to the L1 and texture block.

A LEF ``SIZE`` is a rectangle, and ASAP7's technology LEF has no ``OVERLAP``
layer, so the abstract gives the bounding box as its size and describes the L
by its obstructions:

* M1 to M8 are obstructed over the whole core, 2.16 um inside the outline. In
  the margin between the core and the outline the abstract keeps the real
  shapes, which include the pins and the wires that reach them.
* M9 is obstructed over the whole L except the supply straps, which are the
  ``VDD`` and ``VSS`` pins.
* The notch holds no obstruction and no pin on any layer.

Your placer must therefore let the L1 and texture block overlap the macro's
bounding box in the notch. OpenROAD's ``place_macro`` refuses such a placement
(MPL-0041), so set that block's location and a ``FIRM`` placement status
through the database instead; ``check_placement`` then accepts the pair.
``make handoff`` probes a grid of points over the abstract: every
point inside the L (3 um or more from its edges) is obstructed on M1 to M9,
and no point in the notch is. The GDS draws nothing outside the L.

The top routes signals up to M7. M8 and M9 carry only the supply mesh, so no
signal of yours may cross the macro on any layer. M7 is the macro's only
signal layer over the banks.

Pins
====

Every signal pin is 0.4 um long, lies inside the outline and sits on a track
of its layer. The coordinates are in the LEF.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 12 8 10 70

   * - Edge
     - Layer
     - Pins
     - Ports, in order along the edge
   * - South, y = 0
     - M7
     - 648
     - ``ret0_*`` under B0 and the channel east of it (x from 4.8 to
       124.8 um), ``ret1_*`` under B1 and its channel (128.9 to 248.5 um),
       ``retN_credit[b]`` each under bank b, and the chains of B0 to B3
       (``scan_in[19:4]``, ``scan_out[19:4]``) under their banks
   * - West, x = 0
     - M4
     - 319
     - ``clk``, ``issue_*``, ``reissue_*`` and ``rst_n``, from y = 79.2 to
       138.7 um, along the hub
   * - North, y = 331.020
     - M7
     - 130
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, the chains of the top
       and of B4 to B7 (``scan_in[3:0]``, ``scan_in[35:20]`` and the same
       ``scan_out``), the TAP, ``test_mode`` and ``trst_n``, from x = 2.4 to
       239.5 um

The return pins of each port are spread over the columns that the M7 supply
straps leave free, in the order of the bank pins that they reach, so route
each bus to the macro's edge without reordering it there. No pin faces the
notch.

Supply and bumps
================

The macro takes its supply from bumps over its own area, on the ``VDD`` and
``VSS`` pins of the abstract: M9 straps 2 um wide with 1 um gaps, the two nets
alternating. The grid inside goes down through M8 and M7 to each bank's M6
pins. The bumps lie on one 50 um lattice with ``VDD`` and ``VSS`` alternating as
a checkerboard, so no two bumps are closer than 50 um and bumps of one net are
70.7 um apart on the diagonal. Each 16 um pad must stand inside the L and land
on the M9 straps of its own net. ``flow/rmu/bumps.tcl`` places the bumps and
writes them, with their feed points on the straps, to
``build/rmu/power_sources.toml`` (committed as ``signoff/rmu.power.toml``).
The lattice starts with a ``VDD`` bump at (19.8, 14.708) um from the
outline's lower left corner and holds 50 bumps, 25 of each net. The
package's bump map must match it.

Memory BIST on all 32 macros draws the most current, and static IR drop is
held to 3% per rail at 1.25 times that draw, shared between the bank and the
top as the specification derives.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 20 68

   * - Port
     - Period
     - Relation
   * - ``clk``
     - 943 ps, 10 ns in ``shift``
     - Core clock. The top's own registers, the eight banks and the
       ``retN_credit`` outputs run on it.
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk``, except in ``shift``, where the tester drives
       ``clk`` and ``pclk`` in phase and the paths between them are timed.
   * - ``tck``
     - 20 ns
     - Asynchronous to ``clk`` and ``pclk`` in every mode.

Every crossing between the clocks is a two-flop synchronizer or data held
still and qualified by one, all inside the hub. The constraints bound each
crossing to 943 ps without clock latency and leave its hold to the
synchronizer, so you need no constraint of your own across them.

Each clock enters through a ``BUFx16f`` at its port, so your driver sees one
short net. The insertion delay to the registers is in the SDC headers (the
reference register's early and late arrival) and in flat timing. The timing
views also carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which ``write_timing_model`` derives. On the current build they do not bound
the registers' arrivals (at FF, 290.6 and 197.3 ps for ``clk``, against
registers reached from 160.1 to 398.9 ps), so do not balance your tree to
them.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously. The
core and APB resets release through a two-flop synchronizer on their own
clock, and the TAP's flops clear at once with ``tck`` stopped. Hold each reset
at least as long as the table gives.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Minimum length
     - Notes
   * - ``rst_n``
     - 48 ``clk`` cycles (45.3 ns)
     - Clears the core and every bank. The APB side must see it for 4
       ``pclk`` cycles to end an access in progress, which sets the length.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - Clears the APB side only.
   * - ``trst_n``
     - 10 ns
     - Needs no clock. Hold ``tap_tms`` at 1 on the ``tck`` edge at which it
       is released.

The resets are independent: you may assert any one alone, in any order. No
issue or reissue beat is transferred at an edge after ``rst_n`` falls:
``issue_ready``, ``reissue_valid`` and ``reissue_warp_ready`` fall with the pin.
Every ``retN_credit`` is low from the second ``clk`` edge after ``rst_n``
falls; a pulse in the cycle before comes while the senders hold their counters
at zero. ``issue_ready`` rises at
most 8 ``clk`` cycles after ``rst_n`` rises. An APB access that begins 4 or more
``pclk`` cycles after ``rst_n`` rises completes normally.

Credits at power-up
===================

The two traversal units send return beats only against credits, one counter per
bank and port. Reset their counters with ``rst_n``, in this order:

1. While ``rst_n`` is low, each sender clears all eight credit counters to zero
   and drops any unfinished fragment. Credits held before the reset are void.
2. Each bank's reset register releases on the third ``clk`` edge after
   ``rst_n`` rises (two edges in the synchronizer, one in the register), or
   one edge later when ``rst_n`` rises close to an edge. The senders must be
   out of reset and counting pulses by that edge.
3. From the second cycle after that edge, each bank pulses ``retN_credit[b]`` once per cycle
   for each of its ``INBUF_DEPTH/2`` entries per port (4 pulses with the
   default depth of 8), on both ports at once.

A sender that leaves reset later than step 2 misses pulses and holds fewer
credits than the bank has entries, which lowers its throughput but loses no
data. A sender that keeps credits across a core reset can overflow a bank. The
same applies to every later core reset.

Port timing budgets
===================

Each budget is the time that the chip takes outside the macro, from the clock
edge at the macro's registers for an input, and to the next edge there for an
output. The hold budget of every port is 0. The constraints assume a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output, with 30 ps of
setup and 10 ps of hold uncertainty and a 5% derate on every delay.

.. list-table:: Time outside the macro, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``, ``capture``, ``mbist``
     - ``shift``
   * - ``ret0_*``, ``ret1_*`` in and ``retN_credit`` out
     - 380
     - 4000
   * - ``issue_valid``, ``issue_warp``, ``issue_mask`` in, ``issue_ready`` out
     - 470
     - 4000
   * - ``reissue_*`` out, ``reissue_ready`` in
     - 425
     - 4000
   * - ``apb_*``
     - 4000
     - 4000
   * - ``tap_tms``, ``tap_tdi``, ``trst_n`` in, ``tap_tdo`` out
     - 8000
     - 8000
   * - ``scan_in``, ``scan_out``
     - 377.2
     - 4000
   * - ``scan_en``
     - held at 0
     - 4000

``rst_n`` and ``presetn`` are asynchronous. Their paths to the flops are bounded
to 943 ps with no hold check. The same bound holds the fall of ``rst_n`` at
``issue_ready``, ``reissue_valid`` and ``reissue_warp_ready`` to 943 ps less the
port's budget outside: 473 ps and 518 ps after the pin in ``func``,
``capture`` and ``mbist``. ``test_mode`` is a static strap. The
``retN_credit`` outputs come from each bank's credit flop with no register at
the top, so their path from B6 and B7 is the longest port path of the macro.

Test access
===========

.. list-table:: Test modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` in phase at 10 ns, ``trst_n`` low, ``rst_n`` high
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 943 ps, ``trst_n`` low
   * - ``mbist``
     - 0
     - 0
     - As in function. BIST runs from the TAP.

``test_mode`` makes the core and APB resets follow their pins directly, so that
the tester controls them. ``scan_en`` is also the test enable of every clock
gate, so gated flops shift. Hold the TAP in reset (``trst_n`` low) during scan,
because its flops are not scanned. Hold ``rst_n`` high while you shift: with
``test_mode`` at 1 it reaches ``issue_ready`` and the reissue handshake
directly, and the shift constraints leave that path out.

Scan
----

The macro has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Chains 0 to
3 are the top's, and chains 4+4b to 7+4b are bank b's. Each flop is an
``SDFHx1``, whose only output is QN, so a chain inverts once at every flop. A
``DLLx1`` lockup latch, transparent while its clock is low, stands wherever a
chain passes between the ``clk`` and ``pclk`` trees. The shift constraints give
the chain ports 40% of the 10 ns period outside the macro: drive each
``scan_in`` bit from the rising edge of ``clk`` to 4 ns after it at the latest,
and strobe ``scan_out`` from 6 ns after the rising edge until the next one.

.. list-table:: Chains of the current build
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops
     - Lockup latches
     - Clocks
   * - 0 and 1
     - 861
     - 0
     - ``clk``
   * - 2
     - 860
     - 0
     - ``clk``
   * - 3
     - 860
     - 2
     - ``clk`` and ``pclk``
   * - 4+4b to 6+4b
     - 1,332
     - 0
     - ``clk``
   * - 7+4b
     - 1,331
     - 0
     - ``clk``

The chain file lists every chain cell by cell, traced from the final netlist,
and ``make scan-shift`` takes its chains from it. It is plain text, one record
a line, fields separated by tabs, and lines that begin with ``#`` are
comments. An instance path joins the netlist's instance names with ``/``, each
written as in the netlist without its escape.

.. list-table:: Records of the chain file
   :header-rows: 1
   :widths: 12 50 38

   * - Record
     - Fields after the record name
     - Example
   * - ``design``
     - design, number of chains
     - ``design rmu 36``
   * - ``hold``
     - mode, port, value held during the mode
     - ``hold shift scan_en 1``
   * - ``clock``
     - mode, clock, port, period, rising edge, falling edge (ps)
     - ``clock shift clk clk 10000.0 0.0 5000.0``
   * - ``chain``
     - chain, scan-in port, scan-out port, flops, lockup latches, clocks,
       inversions from scan-in to scan-out
     - ``chain 3 scan_in[3] scan_out[3] 860 2 clk,pclk 860``
   * - ``cell``
     - chain, position from scan-in (0 first), instance path, cell, clock,
       inversions from scan-in to the cell's output
     - ``cell 3 414 scan_lockup_3_414 DLLx1_ASAP7_75t_L clk 414``

A flop at position p holds, after a shift, the bit that entered as many shifts
earlier as there are flops up to and including it, inverted as often as its
record says. A lockup latch passes the flop ahead of it and carries the same
count.

TAP
---

The TAP follows IEEE 1149.1 in its controller, its instruction register,
BYPASS and IDCODE, and adds BIST_CONTROL, BIST_STATUS and BIST_RESULT. It has no
boundary-scan register and no high-impedance TDO: ``tap_tdo`` is a plain output that
changes on the falling edge of ``tck`` and is driven 0 when not shifting, so it
needs no tri-state on your side. The codes, the data registers and the
sequence that runs BIST on all 32 macros are given under "TAP and BIST
registers" and "Running BIST from the TAP" in *Ammannia-RMU interface*.
