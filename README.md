# Ammannia-RMU

Ammannia-RMU is the reconvergence merge unit of a GPU shader core. Fragments of
a ray query that diverged in traversal come back from two traversal units as
partial warps, each tagged with its warp ID and lane mask. The unit writes every
lane's results at its own lane position in a result store, ORs the fragment
masks together, and hands the warp back to register-file write-back once the
merged mask equals the mask the warp was issued with. Overlapping or illegal
fragments are counted and dropped.

It is built in ASAP7 for 1.06 GHz (943 ps) at the SS corner as eight hardened
merge banks (`rmu_bank`, four 128 x 64 register-file macros each) under an
L-shaped top (`rmu`) that holds the return crossbar, issue gate, reissue
arbiter, APB registers and an IEEE 1149.1 TAP with memory BIST control.

![Routed merge bank](runs/rmu_bank_final.png)

The design is **not signed off**. The merge bank is routed to GDS and has a
full sign-off run with every miss listed in `signoff/pending`. The top is
built through its clock tree. Its global route overflows over the banks and
was stopped before detailed routing, so the top has no routed database, GDS or
full sign-off run yet. The RTL is not frozen, because the reissue bus into the
skid's clock gates misses setup by about 100 ps and calls for an RTL change.

## Targets and results

Figures of `signoff-bank-2` come from the flow of 906a45e and the RTL of
8301f57. Figures that cross the register-file macros rest on their typical-only
view and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Return throughput | at least 1.98 beats a cycle | 2.00 | bench `workload`, RTL of 8301f57 |
| Reissue throughput | at least 0.99 beats a cycle | 0.996 | bench `workload`, RTL of 8301f57 |
| Last beat to first reissue beat, uncontended | at most 12 cycles | 8 | bench `latency`, RTL of 8301f57 |
| Bank setup, every mode, SS and FF, extracted | 0 ps | +26.3 ps (SS) | `signoff-bank-2` |
| Bank hold, every mode, SS and FF, extracted | 0 ps | -0.9 ps at FF on 2 macro address pins (open) | `signoff-bank-2` |
| Top setup after the clock tree, SS | 0 ps | -104 ps (reissue bus into the skid's clock gates, open) | `cts-top-2` |
| Flat timing, routed bank with the top after its tree | 0 ps | func SS setup -262.1 ps, hold -6.4 ps (SS) and -19.0 ps (FF); shift hold -12.7 ps (SS) and -65.4 ps (FF) (open; -448 ps at SS before the pclk tree was balanced) | `flat-cts-2` |
| Bank flops against the top's registers, clock arrival | balanced | -16 to +5 ps of the top's 673 ps mean | `cts-top-2` |
| Bank clock skew and insertion, SS | 30 ps and 300 ps (project budget) | 66.8 ps and 335.3 ps (open) | `check_targets` on the final bank |
| Cells of one bank | about 22,000 (limit 44,000) | 19,673 logic cells in the final netlist | `signoff-bank-2` |
| Cells of the top's own logic | about 17,000 (limit 34,000) | 11,802 synthesized | `signoff-top-cts-1` |
| Bank utilization | 54% at the floorplan | 59.5% routed (cells, taps and macros) | `signoff-bank-2` |
| Channels between banks | at most 10 um | 9.70 um and 9.72 um | `place-top-3` |
| SLVT share of cells | at most 35% | bank 6.1% | `check_targets` on the final bank |
| Hold buffers | under 10% of cell area | bank 4.0% | `check_targets` on the final bank |
| Scan chains | within 2%, lockup latches | bank 1332/1332/1332/1331; top 723/723/722/722 with one lockup latch; shift simulation passes through all 36 chains | `route-bank-1`, `scan-top-cts` |
| Bank routing, DRC, LVS, equivalence, RTL match | clean | 0 router violations, DRC and LVS pass, equiv and rtl pass | `signoff-bank-2` |
| Gate-level bench and BIST with a corrupted cell | pass on both netlists | bank: 24 of 24 | `bank-gatesim` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `coverage-rmu`, `signoff-bank-2` |
| Mutants | 26 of 30 and 14 of 20 | bank 29 of 30 and 18 of 20 | `signoff-bank-2` |
| Bank power on the BIST workload | | 37.9 mW, 31.5 mW of it in the macros (estimate) | `signoff-bank-2` |
| Static IR drop at the BIST draw | bank 0.8%, top 1.6% | bank 0.95% (open); top not run | `signoff-bank-2` |
| Four-state reset | no control output unknown | bank passes (20 outputs); top after its tree passes (14 outputs) | `xprop` runs |

`runs/route.rst` and `runs/signoff.rst` record these runs, and
`runs/runs.rst` lists every run.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges the design at every level), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and
`rumur` for the protocol models. The ASAP7 platform of OpenROAD-flow-scripts is
read in place. Nothing of the kit is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench and mutant checks at both levels, the bank through placement with the floorplan check, and signoff's early run on the placed bank and the synthesized top. About 25 minutes. |
| `make place-bank`, `make place-top` | Synthesis (ORFS), floorplan, power grid, scan flop swap, and placement with scan stitching, of a level, into `build/LEVEL/`. Each stage reruns only when the content of its inputs changes. |
| `make cts-bank`, `grt-bank`, `route-bank`, `final-bank` (and `-top`) | Clock tree with timing repair at SS and FF, global route with repair, detailed route, then fill, final database, netlist, SPEF and GDS (`build/LEVEL/final.*`). |
| `make abstract-bank` | The bank's LEF and its slow, fast and typical timing views, each corner in a session of its own, from the final bank. |
| `make signoff` | Both levels to GDS, `signoff run` at both levels, and the project's own checks below. Hours; outside CI. |
| `make check-targets LEVEL=...` | Utilization, channels, SLVT share, hold buffers, clock skew and insertion, chain balance and lockup latches, bumps, and the summed IR drop. |
| `make scan-shift LEVEL=...`, `make xprop LEVEL=...` | Scan shift through every chain, and the four-state reset check, on a level's final netlist (Icarus). |
| `make flat-sta` | Flat timing of the top with its eight banks, every mode and corner. |
| `make timing-bank`, `make timing-top` | The placed timing report at SS with OCV and uncertainty. |
| `make pictures` | Layout pictures of each level for `runs/`. |
| `make handoff LEVEL=...` | Collects a level's GDS, netlist, SPEF, SDC by mode, scan chain definitions and, for the bank, its LEF and Liberty in `build/handoff/LEVEL/`. |
| `make model` | The Murphi models of the merge protocol and pipeline, with their seeded faults (about 15 minutes). |
| `make check-floorplan` | Holds the placed levels to the floorplan targets. |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench and the project's model of the register-file macro |
| `model/` | The reference model used by the bench, and the Murphi models |
| `constraints/` | SDC for each mode (`func`, `shift`, `capture`, `mbist`) at each level |
| `flow/`, `scripts/` | ORFS configurations and the project's own OpenROAD stages and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | test inputs that the project writes, such as the models' counterexamples |

## Open items

Every miss of a sign-off run is a row of `signoff/pending`. Beyond those:

- The top's global route overflows at the banks' pin edges (944 pins on M5
  along one 112 um edge of each bank) and under the leg banks' buses, so the
  top has no routed database. This needs a floorplan and pin pass.
- The reissue bus into the skid's clock gates misses setup by about 100 ps
  after the tree. This needs an RTL change before RTL freeze.
- Flat timing still misses on the scan ports that run from the north edge to
  B3's chains, on the reissue gates, and by 6 to 13 ps of hold.
- The bank's IR drop over the macros, its clock slew at one leaf and its
  clock skew need a denser grid and tree over the macros, and so a new bank.
- `make signoff` has not yet been run from a clean checkout to the end.
