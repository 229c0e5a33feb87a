=====================
Sign-off runs
=====================

``signoff-top-11`` is the first whole sign-off run of the routed top:
``top-11`` (flow of 5ad239c, RTL of c425898, the released views of
``bank-8``, no ECO stage), in all four modes at SS, TT and FF, ``-j 4``,
with ``--record`` (reports/rmu_signoff_top_11.txt, the tool's lines).
Passed: lock, rebuilt, size, design, structure, equiv, bench 17 of 17,
coverage, rtl, crossings 16 of 16, grid, placement, macros, power, gatesim
24 of 24 (among them the BIST runs with a corrupted cell, whose bench
checks the reported bank, macro, address and bit), parasitics, corners, exceptions, constrained, sdc,
mutants, levels and goals. Failed, each a row of signoff/pending:

- routing: 10 shorts and 2 spacing rules, the router's 57 violations at
  B5's west pin edge and at the south edge of B0 and B1;
- lvs: 1 short, VDD to VSS through ``net11905`` and ``net11906`` there;
- electrical: 114 pins over the 320 ps slew limit at SS, worst the test-mode
  trunk taps of B0 and B1 (995 ps);
- slack: func SS setup -70.2 ps (B3's reissue data into
  ``u_reissue_output``), output setup -76.7 ps (``ret0_credit[5]``), shift
  and capture SS setup -209.2 ps (``rst_n`` into the counters' resets),
  hold -2.1 ps (SS), -3.2 ps (FF) and -24.3 ps (shift SS);
- clocks: port-register skew 73.8 ps against 47.15 ps at SS, clock slew
  331.3 ps against 60 ps at TT on 117 pins of the ``tck`` tree;
- ir: 7.45% on VDD and 5.71% on VSS against 1.6%, worst inside B6
  (estimate on the macros' typical view).

- drc: 6 places of ``M6.AUX.3`` (M6 may not bend) and 2 of ``M7.S.1``,
  at the same two spots (B5's west edge near (127.0, 160.0) um and B1's
  south edge near (229.7, 6.9) um); the deck ran on 334 of the die's 1,666
  windows, as the tool chose.

Its verdict line: SIGNOFF FAIL rmu, 23 passed; failed routing, ir, drc,
lvs, slack, clocks, electrical. Its figures are in runs/signoff.csv (power
299.8 mW on the BIST window with each bank at its own 36.88 mW, estimate;
wire 1,038,900 um). The summed IR check (``check_targets`` ``ir_drop`` on
the reports of ``signoff-bank-9`` and ``signoff-top-11``) reads 1.25 x
(0.381% + 7.45%) = 9.78% on VDD and 7.61% on VSS against 3%.

``signoff-bank-15`` ran on ``bank-13``, the bank rebuilt from synthesis beside
``top-21`` on the RTL of c949b92 (its own RTL unchanged), with the macro
figure of 0.001 mW that the specification's limits now lock: **SIGNOFF PASS**,
29 groups (reports/rmu_bank_signoff_15.txt). Power is 28.89 mW on the BIST
window and the static drop 0.381% on VDD and 0.384% on VSS against 0.5%
(estimates on the macros' typical view), setup +3.2 ps and hold +8.9 ps. Its
first whole run failed only ``record``, because ``power_mw`` had not been
recorded while the power check could not run; ``--only power --record`` wrote
it to runs/signoff.csv. The other figures equal ``signoff-bank-14``'s, and
``make check-views`` found the rebuilt views equal to the released ones.

``signoff-top-21`` ran on ``top-21``, the top rebuilt from synthesis on the
RTL of e35fba6 beside ``bank-13``, with the flow of 980bf88 and ``--record``
(reports/rmu_signoff_top_21.txt; the full account is in runs/closure.rst,
"Sign-off of top-21"). Its verdict is SIGNOFF OPEN: 29 groups pass and slack is open, every failing item on a row of signoff/pending. Every group but
slack passes; slack misses setup at SS into the banks' input pins (-25.0 ps,
5 endpoints, in func, capture and mbist) and hold from the input
``ret0_data[235]`` (-15.2, -14.5 and -17.7 ps at SS, TT and FF, in every
mode), each a row of signoff/pending. Static drop reads 1.082% on VDD and
1.055% on VSS against 1.9%, power 236 mW on the BIST window (estimates).
Its first whole run also failed macros (the bank master's M6 obstructions)
and crossings (the read word's register, named ``u_apb.prdata`` in the
netlist); both were mended in 980bf88, and the second whole run on the same
layout removed the rows under which nothing failed any more.
``signoff-top-22`` ran on ``top-22``, the first top through the late ECO and
the clock skew stage (flow of 25970d7), and was stopped after routing: lvs
and routing failed on 32 open nets and parasitics on their missing wires,
the output nets of buffers that the late ECO had put back without guides.
``signoff-top-23`` ran on ``top-23`` (flow of 7cd7147, ``--record``,
reports/rmu_signoff_top_23.txt; runs/closure.rst, "Sign-off of top-23").
Every group but slack passes, and every timing item of slack: setup +11.9
ps at SS, hold +6.8 ps at FF. Slack failed only on the four pending rows of
``top-21``'s misses, under which nothing fails any more. They were removed
after the run. ``signoff-top-23b`` ran every check again on the same
layout without them (``--record``, ``-j 8``,
reports/rmu_signoff_top_23b.txt): **SIGNOFF PASS rmu**, 30 groups, with the
figures of ``signoff-top-23``. ``signoff-top-24`` ran on ``top-24``, whose
clock skew stage also narrows the ``clk`` spread (flow of 8753c2d,
``--record``, reports/rmu_signoff_top_24.txt; runs/closure.rst, "Sign-off
of top-24"): **SIGNOFF PASS rmu**, 30 groups, setup +11.6 ps at SS, hold
+6.8 ps at FF, port-register skew 23.1 ps, static drop 1.082% and 1.055%
(estimates). ``signoff-top-25`` ran on ``top-25``, whose clock skew stage
also lifts hold from the input ports (flow of 793781a, ``--record``,
reports/rmu_signoff_top_25.txt; runs/closure.rst, "Sign-off of top-25"):
**SIGNOFF PASS rmu**, 30 groups, with the figures of ``signoff-top-24``.
``signoff-bank-9`` ran on ``bank-8``, the bank rebuilt from an empty build
folder (``-j 3``, ``--record``): **SIGNOFF PASS**, 27 groups, with the
figures of ``signoff-bank-8`` below (reports/rmu_bank_signoff_9.txt).

``signoff-bank-8`` is the bank of the flow of 3a64ba3 (``bank-7``: the
fanout limit at global route, each memory's clock buffer beside its leaf
driver, and the ECO stage; RTL of c425898), in all four modes at SS, TT and
FF, run with ``--record``: **SIGNOFF PASS**, 27 groups passed, with frozen,
antenna, rebuilt, levels, goals, faults and record not applicable
(reports/rmu_bank_signoff_8.txt, the tool's lines). Setup +0.8 ps (SS),
hold +9.0 ps (FF), slew at most 290.5 ps (SS) against 320, IR 0.38% on
VDD and VSS against 0.8% and power 36.9 mW on the BIST window (estimates,
on the macros' typical view), 0 router violations, DRC and LVS pass, bench
15 of 15, gatesim 24 of 24, coverage and mutants pass. runs/signoff.csv
holds its figures.

``signoff-bank-7`` ran on the same database before the pending rows of the
bank's slew and IR were removed: 26 groups passed and electrical and ir
failed only because those rows no longer failed. ``signoff-bank-6`` ran on
the first version of the ECO stage, which wrote its database after
extraction and so lost the router's patches: routing, DRC and LVS failed
(runs/route.rst), the rest as in ``signoff-bank-7``.

``top10-cts-crossings`` (``--only crossings`` on ``top-10``'s database
after its tree, ``-D stage=cts``): 16 of 17 items pass; the pclk-to-
``scan_out[3]`` crossing is gone with the chain change of c502814, and the
only failure was its pending row, now removed, with the ``static`` entry
that had listed the chain's earlier APB ending.

``signoff-bank-4`` is the bank of the flow of f035956 (RTL of c425898; the
bank's RTL is unchanged since ce1b1bc), in all four modes at SS, TT and FF:
SIGNOFF FAIL with 24 groups passed (reports/rmu_bank_signoff_4.txt, the
tool's lines). Its figures stand in runs/signoff.csv.

.. list-table:: rmu_bank, ``signoff-bank-4``
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench (15 of 15 through the top), coverage, mutants, gatesim
       24 of 24 pass
   * - logic
     - size, equiv, rtl, structure and crossings pass
   * - layout
     - placement, macros, grid and routing pass; DRC and LVS pass; power
       36.9 mW on the BIST window (estimate); IR 0.957% on VDD and 0.998% on
       VSS against 0.8%, worst at the clock buffer of ``u_store.u_macro3``
       by the bank's edge (open)
   * - timing
     - setup +10.5 ps (SS), hold +7.7 ps (FF); every clock slew passes now
       that each memory has a clock buffer of its own, so the pending row for
       it failed as stale and is removed; electrical fails on 56 to 61 pins
       at up to 360.1 ps (SS) and 374.9 ps (FF) against 320 ps, the loads of
       one BUFx10 (open); sdc, constrained, exceptions and corners pass
   * - record
     - cell area 3,775.8 um2 against the recorded 3,958.7 (the figures are
       now this run's)

``check_targets`` on the same bank: utilization 58.5%, hold buffers 5.83% of
cell area (2,157), SLVT 6.2%, chains 1332/1332/1332/1331 with no lockup
latch needed, clock insertion 286.2 ps (SS) pass; clock skew 36.1 ps (SS)
and 33.4 ps (FF) against the project's 30 ps (open).

``signoff-top-cts-6`` ran every check of ``rmu`` on the top's database after
its tree (``-D stage=cts``, flow of f035956), since the top has no routed
database: SIGNOFF FAIL, 15 groups passed (lock, rebuilt, placement, size,
structure, design, grid, equiv, macros, bench 17 of 17, rtl, coverage,
gatesim 24 of 24, mutants, goals). Every check that needs wires, the GDS or
parasitics failed or could not run; levels failed on ``signoff-bank-4``;
record has no ``rmu`` row. Crossings found one path with no entry,
``u_apb.state[0]`` (pclk) to ``scan_out[3]`` (clk), in every mode (open).
The tool's lines are in reports/rmu_signoff_top_cts_6.txt.

``signoff-bank-2`` is the bank's first whole ``signoff run``, on the routed bank
of ``route-bank-1`` (flow of 906a45e, RTL of 8301f57), in all four modes at
SS, TT and FF. It ran with ``--record``, so its figures stand in
runs/signoff.csv. The verdict is SIGNOFF OPEN: every miss is a row of
signoff/pending.

.. list-table:: rmu_bank, ``signoff-bank-2``
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design and bench pass; coverage 100% of lines and branches; mutants 29 of
       30 and 18 of 20; gatesim 24 of 24 (``bank-gatesim``)
   * - logic
     - size, equiv, rtl, structure and crossings pass
   * - layout
     - placement, macros, grid and routing pass (0 router violations, 169,743
       um of wire); power 37.9 mW on the BIST window, 31.5 mW of it in the four
       macros (estimate); IR 0.95% on VDD and 0.91% on VSS against 0.8% (open)
   * - decks
     - DRC and LVS pass
   * - timing
     - setup +26.3 ps (SS); hold -0.9 ps at FF on two macro address pins
       (open); clock slew 76.7 ps at TT on 36 pins against 60 ps (open);
       latency 287 ps, skew 67 ps, port skew 48 ps; electrical, sdc,
       constrained, exceptions and corners pass

The first whole run (``signoff-bank-1``) failed gatesim on ``bist_fault`` from
every start on both netlists. The macro model matched its fault by the whole
RTL path, and the flattened netlist names the macro ``u_u_store.u_macro0``, so
no fault was planted and the BIST reported a pass where the bench expected a
fail. The model now compares the bank's part and the macro's name; the rerun
of gatesim alone passed 24 of 24.

The power window is the one that the ``bist`` run prints (``bist_window_start_ns``
870.6 to ``bist_window_end_ns`` 3,680.7), 3,000 cycles of the engines at work.

Top
===

The top has no final database, so no whole run exists. ``signoff-top-cts-1``
ran the function, size, structure, crossings and equivalence checks on the
netlist after the top's clock tree (``-D stage=cts``). Design, bench,
coverage (100% of lines and branches, one exclusion), size and equiv passed.
Structure found the lockup latch, nine constant ``apb_prdata`` bits and the
unread ``apb_pwdata[31:1]``, now listed under ``[[allow]]`` with their reasons.
Crossings found no listed scheme. The schemes are now in signoff/rmu.toml
(reset synchronizers, with their test-mode bypass as its own entry in
``shift`` and ``capture``, two-flop synchronizers, and the data they
qualify), and the rerun on the same netlist (``signoff-top-cts-3``) passes 17
of 17. The first draft put the banks' ``bist_fail`` under the synchronizer
entry, which then took its paths into the TAP's data register as well.

Bank with macro straps
======================

``signoff-bank-3`` ran every check on the bank of the flow of 5769d13 (M5
straps at 1.35 um over each macro, 14 ps of hold margin, leaf clusters of 16
sinks within 30 um) and the RTL of ce1b1bc. Its verdict was SIGNOFF FAIL only
because two pending rows no longer failed (IR and FF hold); with those rows
removed, every miss is a row of signoff/pending. runs/signoff.csv holds its
figures, copied from its report, with the latency of the RTL from c2f2a73 on
(10 cycles). The tool's lines are in runs/reports/rmu_bank_signoff_3.txt.

.. list-table:: rmu_bank, ``signoff-bank-2`` against ``signoff-bank-3``
   :header-rows: 1

   * - Figure
     - ``signoff-bank-2``
     - ``signoff-bank-3``
   * - IR drop on the BIST window
     - 0.95% (open)
     - 0.37%
   * - Setup, SS
     - +26.3 ps
     - +8.8 ps
   * - Hold, FF
     - -0.9 ps (open)
     - +7.0 ps
   * - Clock slew, TT
     - 76.7 ps on 36 pins (open)
     - 87.3 ps on 64 pins (open)
   * - Slew
     - pass
     - 326.4 ps against 320 ps on 22 pins (open)
   * - Power, BIST window
     - 37.9 mW
     - 36.9 mW (estimate)
   * - Wire
     - 169,743 um
     - 170,750 um

The macro straps removed the drop in the macros' M4 bars. The hold margin
closed FF hold but took the hold buffers to 10.23% of the cell area
(``check_targets``), and the smaller leaf clusters made the clock slew worse,
so the next bank run takes a margin near 10 ps and looks at the clock leaves.
One BUFx10 that timing-driven placement left on 105 loads breaks the slew
limit by 2%; an ECO on the routed bank was tried for it and rerouted every net
(666,082 router violations), so it was stopped and the flow has no ECO stage.

