=====================================
Closure runs: views, bumps and routes
=====================================

These runs follow the first full pass (``top-18``, ``signoff-top-18``,
``flat-final-18``). Each section gives the tool's lines, the cause, the fix and
the figures before and after. Report excerpts are under ``runs/reports/``.

The bank's M6 obstruction halves M7 at the top
==============================================

Seen. On ``top-16``'s global routes the credit outputs ``ret0_credit[0]``,
``[6]`` and ``[7]`` left their pins under B0 along the core's south edge on M2
and rose up its west edge on M3, where M7 runs straight over B0 to the hub
(``ret0_credit[7]``: 135 um of M3 and 58 um of M2, -9.7 ps on
``signoff-top-18``). The global route overflowed 164 gcells, 136 of them over
B4, and 159 of the 6,220 nets of 40 um or more ran over 1.3 times their
half-perimeter plus 20 um.

Cause. The global router stores its capacity and usage in the database's
gcell grid. Read back with no net routed, every gcell column of M7 over a
bank held 9 tracks with 5 of them used, and none used over the hub
(``runs/reports/rmu_grt_route_view.txt``). The router treats a layer whose
default via is wider than 0.8 of its track pitch as a transition layer and
halves its capacity over every gcell that a block obstructs on the layer
below (OpenROAD's ``GlobalRouter::adjustTransitionLayers``, meant to leave
room for wide vias). M7's via enclosure is 54 nm on a 64 nm pitch, and the
bank's abstract obstructs M6, so M7 kept 4 of its 9 tracks over every bank,
where the top has no other layer and no via is ever dropped. Earlier
records (``top-13`` to ``top-15``) counted "at most four wires in a gcell
column of M7 over a bank" without this cause.

Fix. The top's floorplan stage (``flow/rmu/floorplan.tcl``) reads the
bank's abstract without its M6 obstructions, from a route view that it
writes into the build folder, and lays the same 285 M6 rectangles over each
bank as routing obstructions of the design. The global router
does not halve a layer over a design obstruction, and the detailed router
sees the same shapes as before. The released abstract is unchanged: the
hand-off and sign-off read it with M1 to M6 obstructed.

Scratch global routes on ``top-16``'s clock tree database, written to DEF and
read back with each abstract (first global route of 5 rounds, func at SS):

.. list-table::
   :header-rows: 1

   * - Abstract at the top
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - Detoured nets
   * - as released
     - 166
     - -194.6
     - -31,189.3
     - 159
   * - M6 as design obstructions
     - 1
     - -94.6
     - -8,059.2
     - 28
   * - the same, M7 adjustment 0.25
     - 13
     - -153.7
     - -18,818.0
     -

``ret0_credit[6]`` and ``[7]`` then rise on M7 in their own column over B0.
M7 keeps its whole capacity (adjustment 0.0): a quarter kept back brought 13
overflows and cost 59 ps. The pin rules of the floorplan, at most three pins
in a gcell column, were set for the halved capacity and are kept.

Checkerboard bumps and the top's M7 to M9 grid (scratch trials t0, g0 to g4)
============================================================================

The flow's bumps of ``top-18`` stood on two 50 um lattices, VSS 25 um off VDD,
so a VDD and a VSS bump were 35.4 um apart. The new ``bumps.tcl`` lays one
50 um lattice with VDD and VSS as a checkerboard from (19.8, 14.708) um, taken
from the banks' middles (x) and macro halves (y): 50 bumps, 25 a rail.
``scripts/check_bumps.tcl`` fails ``top-18``'s bump file at 35.355 um and
passes the checkerboard.

On ``top-18``'s grid the checkerboard reads 2.001% on VDD and 2.096% on VSS
(``t0``) against the top's 1.9%. Sign-off lays each bank's draw on the middle
of its M6 pins; the M6 from there to the nearest strap of each rail (0.9 and
2.0 um at B0) and 6-cut V6 arrays (1.4 ohm, from a -cut_pitch of 0.34 um) held
8 of B0's 12 mV on ``top-18``. The grid now fills each V6 array with 28 cuts
and centres a VSS and VDD pair of M7 straps on every bank's middle, every
twelfth of the bank pitch (10.312 um).

Each trial copies ``build/rmu/final.odb``, removes its supply wires and its M7
pin shapes, runs the trial's ``pdn.tcl`` (which writes the bumps), puts the
pins back, and runs ``signoff run --only power,ir`` with a scratch copy of
``signoff/rmu.toml`` that reads the trial's database and bumps (its own
``--out``, 2 threads) with the bank's power of
``signoff-bank-13`` (36.88 mW a bank, 7.9 mW macros). Estimates on the macros'
typical view.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid and bumps
     - VDD (%)
     - VSS (%)
     - Worst
     - Time (s)
   * - ``t0``
     - ``top-18``'s grid
     - 2.001
     - 2.096
     - B6, B4
     - 771
   * - ``g0``
     - ``top-18``'s M7, V6 of 28 cuts
     - 1.736
     - 1.888
     - B6, B4
     - 757
   * - ``g1``
     - M7 pairs on the banks' middles every 5.156 um, V6 of 28 cuts
     - 1.333
     - 1.276
     - B7, B2
     - 772
   * - ``g2``
     - as ``g1``, pairs every 10.312 um (chosen)
     - 1.380
     - 1.347
     - B7, B2
     - 746
   * - ``g3``
     - as ``g2``, lattice from (20, 40) um, 40 bumps
     - 1.772
     - 1.825
     - B1, B3
     - 708
   * - ``g4``
     - as ``g2``, VSS at the origin
     - 1.401
     - 1.387
     - B5, B2
     - 703

``g2``: drop/VDD 1.3804 % (at most 1.9), 9.66 mV at g_bank[7].u_bank
(182.928, 288.987); drop/VSS 1.347 % (at most 1.9), 9.43 mV at
g_bank[2].u_bank (306.672, 42.417). Summed with the bank's 0.38% at 1.25
times: 2.20% and 2.16% against 3%. M7 over a bank: 166 of 200 gcell columns
free for the global router (498 wires) against 120 (360) on ``top-18``'s grid
and 132 (396) for ``g1``; 12.9% of M7's tracks under straps against 26.7%.
``top-18`` routed 371 wires across B4 on M7.

Not checked in these trials: the new grid's DRC (the V6 arrays at 78 nm cut
pitch, the 0.072 um gap of the M7 pairs) and a routed top on it. The
floorplan keeps the pins off the new strap pattern (10.312 um, pair centres
5.156 and 5.772 um past each step from the core's edge) and off the 2.16 um
margin beside the notch, where pdngen adds a VDD strap over B5 and B7.

Global route of the top on the route view and the new grid (top-19a)
=====================================================================

``top-19a`` is a scratch build of the top from its floorplan to global route
on the flow of this record (route view of the bank, M7 pairs every 10.312 um,
checkerboard bumps, pins off the new straps), the RTL of c425898 and the
released views of ``bank-11``, at 8 threads. Its clock tree stage is the
flow's as before. Against ``top-16``, which ``make signoff`` built on the same
views:

.. list-table:: Global route stage of the top
   :header-rows: 1

   * - Figure
     - ``top-16``
     - ``top-19a``
   * - Overflow after the first global route (5 rounds)
     - 164 (136 over B4)
     - 0
   * - WNS and TNS before repair (ps)
     - -148.7 and -30,933.4
     - -56.9 and -2,409.8
   * - Hold WNS before repair (ps)
     - -25.9
     - -29.2
   * - WNS, TNS and hold WNS after repair (ps)
     - -46.4, -110.9 and +8.0
     - +0.1, 0.0 and +3.7
   * - Wire length of the first global route (um)
     - 1,060,934
     - 1,018,815
   * - Nets of 40 um or more whose guides run over 1.3 times their
       half-perimeter plus 20 um
     - 96 of 6,220
     - 12 of 6,408
   * - Stage time (s)
     - 1,153
     - 940

The remaining long guides are scan enable branches and three data nets, each
at most 109 um over its half-perimeter. ``top-19a`` was not routed further:
the top is routed once, on the bank's next views.

top-19: the top on bank-12's views, the new floorplan, grid and clock
=====================================================================

``top-19`` builds the top by ``make`` from its floorplan, on the flow of
c1985cf and after (route view of the bank, checkerboard bumps and grid, the
clock trunk of ``runs/clock.rst``), the RTL of c425898 and ``bank-12``'s
released views, 12 threads. ``bank-12`` was built again beside it from its
tree stage, since ``flow/cts.tcl`` changed for the top: its routed and ECO
databases, netlist and GDS came out byte for byte as before.

.. list-table:: The top's stages (SS, flow's own timing)
   :header-rows: 1

   * - Stage
     - ``top-16``
     - ``top-19``
   * - Clock tree: WNS, TNS, hold WNS (ps)
     - +4.5, 0, +8.1
     - -47.2, -198.8, +8.1
   * - Global route, first pass: overflow, WNS, TNS (ps)
     - 164, -148.7, -30,933.4
     - 0, -61.5, -5,160.2
   * - Global route after repair: WNS, TNS, hold WNS (ps)
     - -46.4, -110.9, +8.0
     - -19.9, -49.3, +8.0
   * - Global route stage time (s)
     - 1,153
     - 1,056

``check_floorplan`` passes on ``top-19``'s placement, with its bump check
(50.000 um between any two bumps, 70.711 um within a rail, each rail within
50 um of every point 25 um inside the outline and 74.1 um at worst) and
every pin, ``scan_in[8]`` among them, on its side and inside its stretch.

The clock tree stage now reads the bank's corrected views, whose checks carry
the bank's own OCV and the 90 ps slew budget, so the top's paths into the
banks read 40 to 55 ps worse than through the earlier views; repair at global
route brought them to -19.9 ps, all into bank input pins (B3
``ret0_data[184]``, B5 and B7 ``ret1_slot[1]``, B4 and B6 ``scan_in[0]``).

Detailed route of top-19: the trunks' wide wires break RECTONLY
----------------------------------------------------------------

The detailed route converged slowly (violations after each round)::

   14376, 2229, 2048, 691, 593, 529, 483, 456, 438, 425, 411, 403, ...

where ``top-16``'s had 78 left after its fourth round. After ten rounds 399 of
the 411 violations were "Rect Only" (72 on M4, 324 on M5, 3 on M6), all on 37
nets of the clock trunk and spines (``clock_spine_clk_main0_out``,
``clock_trunk_0_out`` and the like). The kit's technology LEF gives M2 to M7
the LEF58 RECTONLY rule, and the trunk's rule of twice the width made every
junction of a wide wire with its via a shape that is not a rectangle, which no
number of rounds can mend. The other 12 were spacing and short markers.

Fix. The trunk's rule keeps the layers' own width and only doubles the
spacing (``flow/rmu/clock_trunk.tcl``). A scratch tree and global route on
``top-19``'s placement with that rule (``top-19b``) read the same tree stage
(WNS -47.2 ps, TNS -198.8 ps, hold +8.1 ps) and, before repair at global
route, no overflow, WNS -68.0 ps and TNS -4,071.1 ps against -61.5 ps and
-5,160.2 ps with the wide rule, and after repair WNS -7.3 ps, TNS -7.3 ps and
hold +7.0 ps against -19.9 ps, -49.3 ps and +8.0 ps. The twice-wide rule had been chosen to bring
the trunk's resistance near the M6 estimate on which its delays are
matched (``runs/clock.rst``, ``clock-3`` against ``clock-4``); at the layers'
own width the banks' flops may come later than planned once routed, which
the next routed top measures. ``top-19`` was not carried further: the
route fix stage takes only violations against a block's edge and stops on
any other, and the ECO, sign-off and flat timing of the top wait for a
route on the new rule.

top-20: the APB reset gate
==========================

``top-20`` was the first build of the RTL with the four port repairs (commit
c949b92), from synthesis on ``bank-12``'s views. Its global route ended with
no overflow and, after repair::

  grt: wns_ps -3354.2 tns_ps -3390.3 hold_wns_ps 7.9
  apb_pready (output)                  -3057.0  297.2 -3354.2 (VIOLATED)
  issue_ready (output)                  473.0  430.1   42.9 (MET)

The repair commit had gated ``apb_pready`` with the synchronized APB reset, as
the core's handshake outputs are gated with the core reset. That made a path
from ``presetn`` to ``apb_pready``, which the reset pins' bound of one core
period (943 ps, the specification's largest ``set_max_delay``) must hold
against the port's 4 ns outside budget. No layout can, and a bound of 943 ps
plus the budget fails sign-off's sdc check (``set_max_delay: 4.943 (at most
0.943)``). ``apb_pready`` went back to its flop. The bypassed core reset reached
``issue_ready`` and the reissue handshake against the 4 ns shift budget in the
same way, so ``shift`` holds ``rst_n`` high, as the tester does while it
shifts. The ``clk`` paths stood at -16.0 ps (``u_return1.bank_valid[3]``) and
-11.1 ps into B4's ``ret0_data[35]``. The run was stopped in its detailed route
and built again as ``top-21``.

top-21: the repaired RTL to its ECO database
============================================

``top-21`` is the top built by ``make eco-top`` from synthesis on the RTL of
e35fba6 (the four port repairs, ``apb_pready`` on its flop) and
``bank-12``'s released views, which ``bank-13``, built beside it from the same
commit, reproduced. Its stages and their times in 12 threads:

.. list-table:: top-21
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time (s)
     - Result
   * - synthesis to placement
     - 207
     - 14,014 synthesized cells; 3,444 flops in 4 chains of 861, 2 lockup latches
   * - clock tree
     - 116
     - -63.3 ps, TNS -235.0 ps, hold +8.0 ps
   * - global route
     - 1,056
     - 0 overflow; -61.4 ps before repair, -18.6 ps, TNS -25.0 ps and hold +8.0 ps after it
   * - detailed route
     - 6,207
     - 12,945 violations after the first round, 13 after the seventh, 1 after 18
   * - ECO
     - 5,701
     - 432 nets changed, 1 router violation; -48.2 ps before, -24.6 ps, TNS -282.7 ps and hold -9.2 ps after

The reset gates hold at global route: ``reissue_valid`` +8.9 ps,
``reissue_warp_ready`` +12.2 ps and ``issue_ready`` +13.0 ps against the reset's
bound less their budgets (518 ps and 473 ps), and none of them is among the
ECO's ten worst paths of that group (+44.0 ps and better). The ECO's setup misses
are into the banks' input pins (B3's ``ret0_data[22]`` -24.6 ps, B2's
``ret0_mask[20]`` -20.4 ps, B4's ``ret0_data[35]`` -19.8 ps), and its one hold
miss is ``u_return0.trunk_data[235]`` at -9.2 ps, the next +7.0 ps. The Vt swap
stage repairs setup on the extracted wires after the ECO, and no stage repairs
that hold miss.

The one router violation left after the ECO is a short of ``ret1_data[219]`` on
M6 at B1's east edge::

  violation type: Short
  	srcs: obstruction:  net:ret1_data[219]
  	bbox = (239.9250, 64.3200) - (239.9520, 64.3520) on Layer M6

The router names the bank's M6 obstruction, which the top's floorplan lays as
the design's own, with no instance, and the route fix stage stopped on it
(``route_fix: source not understood: obstruction:``). The stage now takes the
bank under the obstruction (3884f6b). Because ``flow/route_fix.tcl`` is a stage
of both levels, the bank's fix stage ran again, found nothing to fix, and the
bank's later stages ran on.

top-21: route fix, Vt swap, hold ECO trial and finish
=====================================================

The next session ran ``make fix-top`` and ``make final-top`` on the same
build (the bank's abstract was written again, since its typical view had been
cut off when the earlier session ended, and matched the released views).

.. list-table:: top-21 after its ECO
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time (s)
     - Result
   * - route fix
     - 7,288
     - ``ret1_data[219]``'s guides moved off B1's M6 obstruction at x =
       239.952 um (1 moved, 2 grown); the level routed again: 9,717
       violations after the first round, 0 after the eighth (peak 38.0 GB)
   * - Vt swap
     - 155
     - on the extracted wires -25.0 ps, TNS -317.9 ps, hold -9.3 ps, 1 slew
       pin; 366 cells swapped, 1 slew driver, 1 swap undone for hold; after
       it -25.0 ps, TNS -73.6 ps, hold -9.3 ps, no slew pin
   * - hold ECO (trial)
     - stopped
     - 8 endpoints below 8 ps; HB2 before ``u_return0.trunk_data[235]``
       (-9.3 to +12.0 ps on estimates, setup 331.6 to 281.0 ps) and HB1
       before seven at 7.4 to 7.7 ps; +8.0 ps on estimates; its detailed
       route read 831 violations after its first round (33 min) and 829 at
       60% of its second, and was stopped
   * - bank master
     - 12
     - the bank master's 275 M6 obstructions given back (below)
   * - finish
     - 52
     - fill, final database, netlist, SPEF and GDS, after the stream-out was
       mended (below)

The Vt swap cannot lift the worst setup paths, into the banks' input pins,
because every cell on them is already of the fastest Vt. B3's
``ret0_data[22]`` (-25.0 ps at SS) leaves ``u_return0.trunk_data[22]`` at
718.1 ps and crosses the hub through ``place8114`` (BUFx5), ``place8113``
(BUFx4f), ``place8112`` (BUFx4, 119.1 ps with the wire before it, 24.7 fF
after it) and the tap ``trunk_tap_b3_ret0_data_22_`` (BUFx2, 115.9 ps with the
wire before it), all SLVT, against the view's setup check of 89.8 ps. B4's
``ret0_data[35]`` (-22.0 ps) and B6's ``scan_in[0]`` (-17.5 ps, from the port
``scan_in[28]`` through four SLVT buffers) are alike. The ECO's sizing had
left them at -24.6, -19.8 and -17.2 ps; they need buffers on their long
wires, which the top's ECO does not insert (the resizer's rebuffering failed
on the ECO's global routes, RSZ-0075 on top-11).

The hold ECO stage (``flow/rmu/hold_eco.tcl``, 012e880) was the first to route
a few nets beside the other wires rather than the whole level again. The
router's first round on 16 changed nets read 831 violations and took as long as
a first round of the whole level; its second round had not brought them down
at 60%. Its cause was not found, and the stage was taken out of the chain to
the final database (aca099a), which finishes the Vt swap's database, with
``u_return0.trunk_data[235]`` at -9.3 ps of hold at FF.

The top's stream-out then stopped on ``Duplicate MACRO name: rmu_bank``:
KLayout reads every LEF in the DEF's folder besides the ones that the layer
technology names, and the top's floorplan writes the bank's route-time LEF
(``rmu_bank_route.lef``) into the top's build folder. ``top-21`` is the first
top to reach its GDS since that LEF was added. ``flow/gds.sh`` now reads the DEF
from ``klayout/`` with the LEF paths counted from there (4d2b8bf). A first
form that left the paths counted from the level's folder lost every signal
via with warnings only (the bank's GDS 32.1 MB against 41.4 MB); with the
paths counted from the new folder the bank's GDS is byte-identical to the one
that ``signoff-bank-15`` signed off. The bank's finish and abstract ran again
on the change and its views again matched the released ones.

The first whole sign-off of the result failed two groups that the top's new
structures had broken, and a stage and an entry now mend them (980bf88):

- ``macros``: "1 differences from the LEF that the layout was made with: the
  obstructions on M6". The floorplan reads the bank's abstract without its
  M6 obstructions and lays them as the design's own, so the bank master in
  the top's database had none. ``flow/rmu/bank_master.tcl`` gives the master
  the released abstract's 275 M6 rectangles before the finish; the netlist
  and GDS are byte-identical, and ``--only macros`` passes 7 of 7.
- ``crossings``: 16 crossings from ``u_counters.read_data`` (``clk``) to
  ``u_apb.prdata`` (``pclk``) unlisted, and the entry for
  ``u_apb.read_word`` matched nothing. Since c949b92 the read word's
  register drives ``apb_prdata`` alone, and synthesis names it after the
  port; the entry now names ``u_apb.prdata``.

Sign-off of top-21
==================

``signoff-top-21`` (``--record``, ``-j 8``) on the final database
(reports/rmu_signoff_top_21.txt) reads SIGNOFF OPEN and passes lock, rebuilt, size, design,
structure, equiv, bench 17 of 17, rtl, crossings 16 of 16, coverage,
gatesim 24 of 24, grid, lvs, parasitics, placement, macros, mutants, power,
corners, ir, constrained, exceptions, sdc, routing, drc, levels and goals.
Electrical and clocks pass every item, so the rows that waived the slew of
``scan_enable_tree_2_1/A``, the ``clk`` port-register skew and the clock slew
of ``u_tap.dr_shift[111]`` were removed, as was the row for output setup at SS
(worst now +67.7 ps). Slack fails on two causes, each a row of
``signoff/pending``:

.. list-table:: signoff-top-21, slack
   :header-rows: 1
   :widths: 28 18 54

   * - Items
     - Worst
     - Path
   * - setup at SS in func, capture and mbist
     - -25.0 ps
     - ``u_return0.trunk_data[22]`` to B3's ``ret0_data[22]``; 5 of 12,336
       endpoints, 82.0 ps in all; shift at SS passes (+116.9 ps)
   * - hold in every mode at SS, TT and FF
     - -15.2, -14.5, -17.7 ps
     - ``ret0_data[235]`` to ``u_return0.trunk_data[235]``; 4 endpoints at
       FF, 18.9 ps in all

Setup at TT and FF passes (+136.5 and +206.2 ps and better). Static drop at
the BIST draw reads 1.082% on VDD (7.57 mV, in B7) and 1.055% on VSS (7.39
mV, in B2) against 1.9%, with the banks' own power (236 mW in all, 231.1 mW
of it in the macros; estimates on the macros' typical view). With the
bank's 0.381% and 0.384%, the two levels sum to 1.25 x (0.381% + 1.082%) =
1.83% on VDD and 1.80% on VSS against 3%, computed from the two reports
(``check_targets``' own sum ran before the top's report existed and was not
run again). Clock skew is 52.0 ps and port skew
35.3 ps at SS, clock slew 45.4 ps at TT; the router left no violation and
the deck none.

top-22: late ECO, Vt swap, clock skew and finish
================================================

``top-22`` takes ``top-21``'s route-fix database (RTL of e35fba6, the same
placement, tree and ECO) through two new top stages (25970d7). The hold ECO
stage, whose route beside the other wires did not converge, is gone.

Setup into the banks' input pins had been left by every stage before: the Vt
swap cannot lift a path whose cells are all SLVT, and the top's ECO inserts
no buffer. Reading the five failing paths on ``top-21``'s extracted wires
gave three causes:

- back-to-back buffers: ``rebuffer10617`` drove only
  ``trunk_leg_ret0_trunk_data__35__`` 0.4 um away, and ``place10519`` sat 0.6
  um behind the port buffer ``input854`` of ``scan_in[28]``, each 17 to 30 ps
  on its path;
- long runs on M2: ``net8111``, from ``place8112`` to the tap of B3's
  ``ret0_data[22]``, ran 125 um on M2 (64 ps of wire, a 202 ps slew at the
  tap), as did ``net8571`` into B3's ``ret0_data[158]`` (72 ps); the hub's
  trunks run along the channel above B0 to B3, where the router had put a
  share of them on M2;
- the hold miss from ``ret0_data[235]``: the flow, with two corners loaded,
  places the port budgets' reference register 8.4 ps later at FF than
  sign-off's one-corner session (329.4 against 321.0 ps), so the ECO's
  margin of 8 ps left -9.3 ps in the flow and -17.7 ps at sign-off.

The late ECO (``flow/rmu/late_eco.tcl``) reads the route fix's database with
its extracted wires and, on the paths below 10 ps of setup, takes out each
resizer buffer that drives another buffer alone within 15 um (7), then tries
each resizer buffer whose driving buffer drives it alone, at any distance,
and keeps it out where its endpoint gains 2 ps or more on the estimates (28
of 61 tried; the others were put back). Each M2 or M3 guide longer than 40
um on a net of those paths moves two layers up, with a via stack at each end
(61 runs). Delay cells go in front of 216 endpoints below the hold margin:
8 ps, and 20 ps on paths from input ports, which covers the reference's
8.4 ps. The resizer's ``remove_buffers`` stopped on GRT-0703 while the
global router followed the changes, so the buffers go out before it starts
and the nets that they change are marked for it afterwards. The level is
then routed again on the guides, as the ECO and the route fix do.

The Vt swap then left one endpoint, B3's ``ret0_data[22]`` at -13.3 ps: on
M4 its run gained 10 ps (54.5 ps of wire, 30.6 fF), less than the platform's
layer figures promised. Its launch clock passes through the seven BUFx4
LVT delay buffers of ``clock_tap_clk_u_return0_main0_gates``, which the trunk
stage put there to balance ``u_return0``'s gated registers. The clock skew
stage (``flow/rmu/clock_skew.tcl``) takes such a chain's buffers to SLVT
(same cell, same pins, so the routes stand) one at a time while the worst
setup endpoint is below 10 ps, and keeps a swap only where hold stays at or
above the lower of 8 ps and its value before. Each swap clocked the gated
registers about 4 ps earlier at SS.

.. list-table:: top-22 (SS, flow's own timing on extracted wires)
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Time (s)
     - Result
   * - late ECO
     - 6,501
     - before: -25.0 ps, TNS -317.9 ps, hold -9.3 ps; 35 buffers out, 216
       delay cells, 61 runs up; 0 router violations after 7 rounds
       (DRT at 12 threads, peak 31 GB); after: -17.5 ps (B3's
       ``ret0_data[121]``), TNS -80.3 ps, hold +6.7 ps, 3 slew pins
   * - Vt swap
     - 117
     - 269 cells; -13.3 ps (B3's ``ret0_data[22]``, the only endpoint
       below 0), hold +6.7 ps, no slew pin
   * - clock skew
     - 41
     - 6 of the 7 delay buffers to SLVT: +10.6 ps, hold +6.7 ps
   * - bank master, finish
     - 57
     - as for ``top-21``; 29,745 placed cells at the top (216 more, 35
       fewer)

Its sign-off (``signoff-top-22``, flow of 25970d7, stopped once routing had
failed, before drc) passed slack in every item: setup +10.6 ps at SS, hold
+6.7 ps at FF, the pending rows for both left empty. Three groups failed on
one cause, 32 of the 33 buffers that the late ECO had put back after a trial:

- ``lvs`` and ``routing``: 32 nets open, ``late_back_net_5_13174``
  (``place8900/A`` does not reach ``late_back_5_13175/Y``) among them;
- ``parasitics``: the same 32 nets without parasitics at SS, TT and FF, so
  that the slack figures above are not the layout's.

Each buffer put back drives a new net, made before the global router starts
to follow the changes, and the global router gave none of them guides. In
the late ECO they were marked for it by taking a pin off and on again, as
were the nets that the removals changed, which did get guides; in a stage
tried after it on the routed database, that marking gave the 32 nets no
guides either. Given the guides of the nets that had joined the same pins
in the route fix's database, and routed beside the other wires, the
router's first round read 417 violations at 20% and 555 at 30%, as top-21's
hold ECO trial had, and was stopped. The late ECO now gives a buffer put
back the guides of its old output net, and stops before routing if any
signal net with a driver and a load has no guides (68695c1); its edits up to
the global route were run again to that check (0 nets without guides, the
same 7, 35 of 61 and 216 edits).

top-23: the late ECO again, and the clock skew stage on both clock ends
=======================================================================

``top-23`` runs ``make final-top`` from ``top-21``'s route fix again, with
the late ECO of 68695c1. Its edits were the same (7 and 28 buffers out, 33
put back, now with their guides, 216 delay cells, 61 runs up). The level
routed to 0 violations after 10 rounds; 14 violations (M7 spacing and V6
cut spacing among them) held through rounds 5 and 6, and the router's
stubborn-tile rounds cleared them.

.. list-table:: top-23 (SS, flow's own timing on extracted wires)
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Time (s)
     - Result
   * - late ECO
     - 6,915
     - before: -25.0 ps, TNS -317.9 ps, hold -9.3 ps; after: -12.8 ps, TNS
       -114.3 ps, hold +6.8 ps, 3 slew pins (DRT peak 39.3 GB, with the
       local CI beside it)
   * - Vt swap
     - 140
     - 288 cells; -11.9 ps, TNS -24.0 ps, hold +6.8 ps, no slew pin
   * - clock skew
     - 61
     - 12 delay buffers (``reports/skew_cells.tsv``): 6 of
       ``u_return0``'s and 1 of ``u_return1``'s gated-clock taps to SLVT, 3
       of B4's and 2 of B6's bank taps to RVT; +12.0 ps, hold +6.8 ps
   * - bank master, finish
     - 64
     - 29,745 placed cells at the top, as ``top-22``

With the 32 nets routed, the first form of the clock skew stage stopped at
-6.1 ps: after two of ``u_return0``'s swaps the worst endpoint was B4's
``scan_in[0]``, from the port ``scan_in[20]``, whose launch counts from the
port budget's reference and has no delay chain to speed up; in ``top-22`` the
net from the buffer put back on that path had no wires. The stage now slows
the capture clock's delay chain instead in such a case (7cd7147): B4's and
B6's taps each hold five BUFx4 LVT delay buffers, and each at RVT clocks the
bank about 3 ps later at SS. Every swap kept hold at +6.8 ps and made the
worst setup slack no worse.

Sign-off of top-23
==================

``signoff-top-23`` (``--record``, ``-j 10``, flow of 7cd7147, with the
pending rows of ``top-21`` still in place) ran on the final database
(reports/rmu_signoff_top_23.txt). It passes every group but slack, and every
timing item of slack:

- setup +11.9 ps at SS in func, capture and mbist, from the port
  ``scan_in[28]`` into B6's ``scan_in[0]``, with +12.0 ps from
  ``u_return0.trunk_data[22]`` into B3's ``ret0_data[22]``; +118.0 ps in
  shift;
- hold +9.3, +10.1 and +6.8 ps at SS, TT and FF, the worst between two of
  ``u_reissue_output``'s entry registers at FF.

Slack still fails on four items, the rows ``rmu:slack:setup/func/SS``,
``capture/SS``, ``mbist/SS`` and ``rmu:slack:hold/*/*``, since nothing fails
under them any more ("remove the row"). They and the row ``top-eco`` were
removed afterwards; this run's verdict line is not SIGNOFF PASS.

``signoff-top-23b`` (``--record``, ``-j 8``, pending rows of 9f48fc7) ran
every check again on the same final database and GDS
(reports/rmu_signoff_top_23b.txt): **SIGNOFF PASS rmu**, 30 groups, with
frozen, antenna, faults and record not applicable. Its figures equal
``signoff-top-23``'s: slack 84 of 84 items, setup +11.9 ps at SS and hold
+6.8 ps at FF; port-register skew 34.0 ps against 47.15 ps at SS; clock
skew figure 51.0 ps and clock slew 44.2 ps; static drop 1.082% on VDD and
1.055% on VSS against 1.9% (estimates); DRC on the 334 windows that the tool
chose, LVS traced to the cells' and the banks' pins. The run took 3,207 s
to the end of DRC. runs/signoff.csv is unchanged by its record, as every
recorded figure equals ``signoff-top-23``'s.

The project's checks on ``top-23``'s final netlist, run beside the sign-off:

- ``make xprop`` (14 outputs), ``make bist-faults`` (10 of 10 cases) and
  ``make scan-shift`` (36 chains) pass;
- ``make handoff`` passes every view and check of both levels. The capture
  mode's constraints now match the project's on the paths from the reset
  ports to the three reset-gated outputs (ab37a31): ``set_max_delay
  -ignore_clock_latency`` leaves the reference register's arrival out of
  an output's delay, which the hand-off holds as a number, so the hand-off
  adds a bound to each such output less that arrival;
- ``flat-final-23`` (``make flat-sta``, reports/flat_final_23.txt): setup
  +12.9 ps and hold +7.6 ps at SS in every mode, hold -0.3 ps at FF at
  ``u_reissue_output.stall`` from the input ``reissue_ready``, on the
  script's reference register at 309.7 ps (a row of signoff/pending);
- ``targets-top-23`` (``make check-targets LEVEL=rmu`` after
  ``signoff-top-23b``, reports/rmu_check_targets_top_23.txt): utilization,
  channels, SLVT share (17.3%), hold buffers (4.20%), insertion delays,
  ``tck`` skew (21.3 ps at SS), scan chains (861 flops each, two lockup
  latches) and the summed static drop (1.83% on VDD and 1.80% on VSS
  against 3%) pass. ``clk`` skew with the banks' flops reads 53.7 ps at SS
  (546.2 to 599.8 ps over 3,420 registers) against the derived 47.15 ps,
  and ``pclk``, judged with ``clk``'s registers, the same; 41.3 ps at FF
  passes. ``top-21`` read 52.0 ps at SS before the late ECO and the clock
  skew stage. The registers at the two ends were not listed by the script
  (then a row of signoff/pending; ``top-24`` below closes it).

top-24: the clk spread by Vt
============================

``targets-top-23`` read the spread of ``clk`` over the top's registers and
the banks' flops (each bank's at its clock pin plus its view's insertion
delay, 299.6 ps at SS) as 53.7 ps at SS, against the plan's 47.15 ps. A
probe of ``top-23``'s clock skew database, in the stage's own session
(``SS`` and ``FF`` loaded, the Vt swap's wires), read the same ends:

- earliest, ``u_return1.bank_valid[5]`` at 546.2 ps, alone behind
  ``clock_tap_clk_other_leg1_flops`` and its three LVT delay buffers; then
  the core reset synchronizers behind ``clock_tap_clk_other_leg0_flops``
  (two delay buffers) at 552.0 ps, and ``u_counters``' registers behind
  ``clock_tap_clk_u_counters_leg1_flops`` (one delay buffer) at 552.3 to
  556 ps;
- latest, B4's flops at 599.8 ps, which three of the setup swaps had clocked
  about 9 ps later; ``u_reissue_output``'s registers, the latest of the
  top's own, at 593 to 597 ps.

The clock skew stage now goes on after its setup swaps (8753c2d): while
the spread, counted as ``check_targets`` counts it, is over 44 ps at either
corner, a delay buffer on the earliest register's clock goes to the next
slower Vt, and the swap is kept only where the spread narrows, hold keeps
its margin and the worst setup slack gets no worse. ``top-24`` ran the
clock skew stage, the bank master and the finish again on ``top-23``'s Vt
swap (68, 10 and 48 s); placement and wires are ``top-23``'s.

.. list-table:: The spread swaps of ``top-24`` (``reports/skew_cells.tsv``)
   :header-rows: 1

   * - Delay buffer, LVT to RVT
     - Spread at SS after (ps)
   * - ``clock_tap_clk_other_leg1_flops_delay_3``
     - 47.9
   * - ``clock_tap_clk_other_leg0_flops_delay_2``
     - 47.5
   * - ``clock_tap_clk_u_counters_leg1_flops_delay_1``
     - 45.5
   * - ``clock_tap_clk_other_leg1_flops_delay_2``
     - 42.5

The stage's twelve setup swaps are ``top-23``'s, and no spread swap was
refused. It ends at a spread of 42.5 ps at SS (557.4 to 599.8 ps, from
``u_return1.trunk_data[82]``) and 39.0 ps at FF, with setup +12.0 ps and
hold +6.8 ps as before.

Sign-off of top-24
==================

``signoff-top-24`` (``--record``, ``-j 8``, flow of 8753c2d, pending rows
of 637db97) ran on ``top-24``'s final database and GDS
(reports/rmu_signoff_top_24.txt): **SIGNOFF PASS rmu**, 30 groups, with
frozen, antenna, faults and record not applicable.

- slack, 84 of 84 items: setup +11.6 ps at SS in func, capture and mbist,
  from the port ``scan_in[28]`` into B6's ``scan_in[0]`` (``top-23``:
  +11.9 ps), +118.0 ps in shift; hold +27.6, +14.6 and +6.8 ps in func at
  SS, TT and FF, +9.3 ps in shift at SS; output setup +47.6 ps and output
  hold +46.6 ps;
- clocks, 44 of 44: port-register skew 23.1 ps at SS against 47.15 ps
  (``top-23``: 34.0 ps), from ``u_return1.trunk_data[82]``; clock skew
  figure 40.5 ps (51.0 ps); clock slew 44.2 ps at TT against 60 ps;
- static drop 1.082% on VDD and 1.055% on VSS against 1.9%, power 236 mW on
  the BIST window with the banks at their own 28.89 mW (estimates);
- routing, LVS (traced to the cells' and the banks' pins), parasitics,
  electrical and DRC (on the 334 windows that the tool chose) pass. DRC
  ended at 3,030 s.

Its record changed two figures of runs/signoff.csv: setup slack 0.011638 ns
and power 236.003 mW.

The project's checks on ``top-24``'s final netlist, run beside the
sign-off:

- ``make xprop`` (14 outputs, 52 s), ``make bist-faults BIST_LEVELS=rmu``
  (10 of 10 cases, 206 s) and ``make scan-shift LEVEL=rmu`` (36 chains,
  378 s) pass; the bank's and the RTL's cases stand from ``bank-13``;
- ``make handoff HANDOFF_RUN=top-24`` passes every view and check of both
  levels;
- ``flat-final-24`` (``make flat-sta``, reports/flat_final_24.txt): setup
  +11.6 ps (the output ``scan_out[31]``) and hold +9.3 ps at SS in every
  mode, hold -0.3 ps at FF at ``u_reissue_output.stall`` from the input
  ``reissue_ready``, as on ``top-23``, on the script's reference of 309.8
  ps (a row of signoff/pending);
- ``targets-top-24`` (``make check-targets LEVEL=rmu`` after
  ``signoff-top-24``, reports/rmu_check_targets_top_24.txt): every check
  passes, ``clk`` skew with the banks' flops 42.5 ps at SS (557.4 to 599.8
  ps) and 41.3 ps at FF against 47.15 ps, ``pclk`` with ``clk``'s
  registers the same, ``tck`` 21.3 ps, insertion 599.8 ps against 608 ps,
  and the summed static drop 1.83% on VDD and 1.80% on VSS against 3%. The
  row ``targets-top-clock`` is removed.

The layout picture runs/rmu_final.png is ``top-24``'s (``make pictures
LEVEL=rmu``).

top-25: hold from the input ports by Vt
=======================================

``flat-final-24`` read hold at FF as -0.3 ps at ``u_reissue_output.stall``
and +0.3 ps at ``u_reissue_output.out_last``, both from the input
``reissue_ready``. The flat script counts port budgets from the mean clock
arrival over both levels' registers, 309.8 ps at FF, against 344.5 ps over
the top's own registers in sign-off. In a session like the clock skew
stage's, on ``top-24``'s database, the same two endpoints read 19.0 and
19.5 ps, the worst of the 411 port hold endpoints under 45 ps: the late
ECO had given them delay cells for its port margin of 20 ps, and the routed
wires left them 1 ps short of it. Flat timing reads each such endpoint 19.3
ps lower than the stage does.

The clock skew stage now ends with a port hold pass (793781a): while the
worst hold path from an input port is under 20 ps, a logic cell on it with
a slower Vt goes there, the cell with the fewest loads first, and the swap
is kept only where that endpoint rises, hold keeps its margin and the worst
setup slack gets no worse. ``top-25`` ran the clock skew stage, the bank
master and the finish again on the same Vt swap (54, 10 and 36 s; the setup
and spread swaps as in ``top-24``). One swap: ``input233``, the input buffer
of ``reissue_ready`` (two loads), BUFx4 LVT to RVT, took ``stall`` from 18.6
to 22.3 ps; the worst port hold endpoint is then ``u_return1.trunk_data[152]``
at 21.6 ps. Setup +12.0 ps and hold +6.8 ps stand.

Sign-off of top-25
==================

``signoff-top-25`` (``--record``, ``-j 8``, flow of 793781a, pending rows
of 36e4da0) ran on ``top-25``'s final database and GDS
(reports/rmu_signoff_top_25.txt): **SIGNOFF PASS rmu**, 30 groups, with
frozen, antenna, faults and record not applicable. Its figures equal
``signoff-top-24``'s, and its record left runs/signoff.csv as it was:
setup +11.6 ps at SS (``scan_in[28]`` into B6's ``scan_in[0]``), hold +6.8
ps at FF, port-register skew 23.1 ps, clock skew figure 40.5 ps, clock slew
44.2 ps, static drop 1.082% on VDD and 1.055% on VSS, power 236 mW
(estimates). DRC ended at 2,322 s.

The project's checks on ``top-25``'s final netlist, run beside the
sign-off:

- ``make xprop`` (14 outputs), ``make bist-faults BIST_LEVELS=rmu`` (10 of
  10 cases) and ``make scan-shift LEVEL=rmu`` (36 chains) pass;
- ``make handoff HANDOFF_RUN=top-25`` passes every view and check of both
  levels;
- ``flat-final-25`` (``make flat-sta``, reports/flat_final_25.txt) passes in
  every mode and corner: setup +11.6 ps and hold +9.3 ps at SS, hold +2.7 ps
  at FF (``u_return1.trunk_data[152]`` from ``ret1_data[152]``), with
  ``stall`` at +3.4 ps and ``out_last`` at +3.7 ps. The row ``flat-timing``
  is removed, and signoff/pending has no row;
- ``targets-top-25`` (``make check-targets LEVEL=rmu``,
  reports/rmu_check_targets_top_25.txt): every check passes, with the
  figures of ``targets-top-24``.

``make final-top`` run again from the committed flow (793781a) rebuilt the
same final netlist, DEF and GDS, byte for byte; the SPEF differs only in its
date line. So did the stage after d90d5cb, which shares one copy of its Vt swap
and guards between the three passes.
