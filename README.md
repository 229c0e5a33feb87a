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

![Routed top](runs/rmu_final.png)

The design is **not signed off**. `make signoff` built both levels from an
empty build folder (flow of 5be91e8, RTL of c425898; `runs/route.rst`,
"top-16"). The merge bank (`bank-10`) is routed to GDS with an ECO stage
and a route fix stage, its rebuilt views equal the released ones in
`views/rmu_bank/`, and its whole sign-off run (`signoff-bank-11`) reads
SIGNOFF PASS. The top (`top-16`) is routed to GDS on those views: a
supply grid that ends on M9, each rail's bumps on a 50 um lattice of its
own, return pins spread over each bank and the channel east of it, a
clock tree whose buffers stand among their loads, with balanced branches
and late leaves moved nearer the root, a timing-driven global route, and
an ECO. Its detailed route and its ECO's end with no violation, and
sign-off's routing, DRC, LVS and levels checks pass. Its whole sign-off
run (`signoff-top-16`) reads SIGNOFF OPEN on slack, clocks, slew and IR
drop, each a row of `signoff/pending`: setup -83.9 ps (func, the return
trunk into B5 across B4, through a buffer that the ECO set while it timed
new nets with no wire; -63.0 ps on `signoff-top-15` without the ECO),
shift setup -1.5 ps, hold passing in every mode and corner, clk port skew
85.2 ps, 10 slew pins, IR drop 1.724% on VDD and 1.794% on VSS against
1.6% (estimates). The RTL is frozen at c2f2a73; c425898 changed it since,
for the four-state check, with the reason in its commit.

## Targets and results

Figures of `bank-10`, `signoff-bank-11`, `top-16`, `signoff-top-16` and `flat-final-16` come from the flow of 5be91e8 and the RTL of c425898, built by `make signoff` from an empty build folder; `signoff-bank-8` and `signoff-bank-9` (flow of 3a64ba3) read the same bank figures. The bank's RTL is unchanged since ce1b1bc. Figures that cross the
register-file macros rest on their typical-only view and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Return throughput | at least 1.98 beats a cycle | 2.00 | bench `workload`, `rtl-skid-2`, RTL of c2f2a73 |
| Reissue throughput | at least 0.99 beats a cycle | 1.00 | bench `workload`, `rtl-skid-2`, RTL of c2f2a73 |
| Last beat to first reissue beat, uncontended | at most 12 cycles | 10 | bench `latency`, `rtl-skid-2`, RTL of c2f2a73 |
| Bank setup, every mode, SS and FF, extracted | 0 ps | +0.8 ps (SS) | `signoff-bank-11` |
| Bank hold, every mode, SS and FF, extracted | 0 ps | +9.0 ps (FF) | `signoff-bank-11` |
| Bank slew and clock slew | Liberty's 320 ps; 60 ps at clock pins (TT) | slew at most 290.5 ps (SS); clock slew passes | `signoff-bank-8`; `signoff-bank-11` passes the same checks |
| Top setup and hold, every mode, SS and FF, extracted | 0 ps | after the ECO: func, capture and mbist SS setup -83.9 ps (the return trunk into B5, through the ECO's BUFx2 `wire12258`) and output -18.0 ps (`ret0_credit[7]`); shift setup -1.5 ps (`rst_n`); hold passes at SS, TT and FF (+7.1 ps) (open) | `signoff-top-16` |
| Flat timing, both levels' final netlists and SPEFs | 0 ps | SS setup -122.4 ps (func, capture, mbist), shift -1.5 ps; hold +7.6 ps (SS) and -2.1 ps (FF, 3 endpoints); FF setup passes (open) | `flat-final-16` |
| Bank flops against the top's registers, clock arrival | balanced | -19 to +7 ps of the top's 673 ps mean | `cts-top-11` |
| Bank clock skew and insertion, SS | 30 ps and 300 ps (project budget) | 35.0 ps (open; 32.5 ps at FF) and 287.0 ps; the write gate's branch arrives about 20 ps early | `check_targets` on `bank-10` (as on `bank-8`) and `clock_spread.tcl` on `bank-8` |
| Top clock skew and insertion, SS | 30 ps and 300 ps (project budget) | clk 178.1 ps and 687.6 ps, pclk 88.2 ps and 658.6 ps, tck 122.1 ps and 396.5 ps (open; clk 199.2 ps and 703.5 ps on `top-15`) | `check_targets` on `top-16` |
| Cells of one bank | about 22,000 (limit 44,000) | 19,673 logic cells in the final netlist | `signoff-bank-8` |
| Cells of the top's own logic | about 17,000 (limit 34,000) | 13,980 synthesized | `synth-top`, RTL of c2f2a73 |
| Bank utilization | 54% at the floorplan, at most 60% routed | 59.2% routed | `check_targets` on `bank-10` |
| Utilization of the L | cells at most 62% of the L free of banks | 66.8% of the L with the banks; cells fill 9.8% of the part free of banks | `check_targets` on `top-16` |
| Channels between banks | at most 10 um | 9.70 um (five channels; the two hubs are not channels) | `check_targets` on `top-16` |
| SLVT share of cells | at most 35% | bank 6.1%, top 12.7% | `check_targets` on `bank-10` and `top-16` |
| Hold buffers | under 10% of cell area | bank 6.28%, top 4.44% | `check_targets` on `bank-10` and `top-16` |
| Scan chains | within 2%, lockup latches | bank 1332/1332/1332/1331; top 861/861/860/860 with two lockup latches, chain 3 ending on a clk flop; the shift simulation passes through the bank's 4 chains and all 36 chains of the final top with the final banks | `check_targets`, `make scan-shift` on `bank-10` and `top-16` |
| Bank routing, DRC, LVS, equivalence, RTL match | clean | 0 router violations, DRC and LVS pass, equiv and rtl pass | `signoff-bank-11` |
| Top routing, LVS, equivalence, RTL match | clean | 0 router violations after the route and the ECO; routing, DRC (on the windows it drew), LVS and levels pass; supply within M9; equiv and rtl pass | `signoff-top-16` |
| Gate-level bench and BIST with a corrupted cell | pass on both netlists | bank: 24 of 24; final top: 24 of 24 | `signoff-bank-11`, `signoff-top-16` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `rtl-skid-mut`, `signoff-bank-3` |
| Mutants | 26 of 30 and 14 of 20 | top passes (one survivor); bank 29 of 30 and 18 of 20 | `rtl-skid-mut`, `signoff-bank-3` |
| Bank power on the BIST workload | | 36.9 mW, 31.5 mW of it in the macros (estimate) | `signoff-bank-8` |
| Top power on the BIST workload | | 299.8 mW with each bank at its own 36.88 mW (estimate) | `signoff-top-16` |
| Static IR drop at the BIST draw | bank 0.8%, top 1.6% | bank 0.38% on VDD and VSS; top 1.724% on VDD and 1.794% on VSS (open); summed at 1.25 times, 2.63% and 2.72% against 3% (pass); estimates | `signoff-bank-11`, `signoff-top-16`, `check_targets` |
| Four-state reset | no control output unknown | bank passes on its final netlist (20 outputs); the final top passes with the final banks (14 outputs) | `make xprop` on `bank-10` and `top-16` |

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
| `make ci` | The test command: signoff's lock, design, bench, mutant and coverage checks at both levels, the bank through placement with the floorplan check, and signoff's early run on the placed bank and the synthesized top. About 25 minutes. |
| `make place-bank`, `make place-top` | Synthesis (ORFS), floorplan, power grid, scan flop swap, and placement with scan stitching, of a level, into `build/LEVEL/`. Each stage reruns only when the content of its inputs changes. |
| `make cts-bank`, `grt-bank`, `route-bank`, `eco-bank`, `fix-bank`, `swap-bank`, `final-bank` (and `-top`) | Clock tree with timing repair at SS and FF, global route with repair, detailed route, an ECO on the extracted routes (it repairs and routes the level again only when setup, hold, slew or load miss), a route fix (`flow/route_fix.tcl`: each net that the router left against a block's edge gets its guides moved one gcell off that edge, and the level is routed again; any other kind of violation stops the stage; with none the database passes on), a Vt swap (`flow/vt_swap.tcl`: where the extracted wires, from a session of their own in `flow/extract.tcl`, still miss setup, cells on the failing paths go to a faster Vt of the same cell, whose pins are the same, so the routes stand; a swap that takes an endpoint's hold below zero is undone; the chosen swaps, `build/LEVEL/swap_cells.tsv`, are made in a session of their own by `flow/vt_apply.tcl`, which stops if a net of a swapped cell loses any wire; with no miss the database passes on), then fill, final database, netlist, SPEF and GDS (`build/LEVEL/final.*`). |
| `make abstract-bank` | The bank's LEF and its slow, fast and typical timing views, each corner in a session of its own, from the final bank. |
| `make release-views`, `make check-views` | Copy the rebuilt bank's LEF and timing views into `views/rmu_bank/`, which the top's stages and its sign-off read; compare the rebuilt views with the released ones (the top's finish runs it first and stops on a difference). |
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

The top is built on the bank's released views in `views/rmu_bank/`
(generated by `make abstract-bank` and copied by `make release-views`; see
`views/rmu_bank/SOURCE.txt`), not on the bank's build, so that `make
signoff` builds the two levels side by side: the bank in 8 threads and the
top in 12 (`TOP_CORES`), each pinned so that its runs repeat. The top's
finish merges the rebuilt bank's GDS only after `make check-views` has found
the rebuilt views equal to the released ones. `ECO_LEVELS` (both levels by
default) names the levels whose routed database goes through the ECO stage;
for any other level the routed database passes on unchanged and the stage's
log says so.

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
| `views/rmu_bank/` | the bank's released LEF and timing views, generated files (`SOURCE.txt` names their generator and build) |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | test inputs that the project writes, such as the models' counterexamples, and the scripts that run the project's checks on doctored inputs (`tests/cases/*/run.sh`; `route_fix/run.sh` needs `make place-top`, `vt_swap/run.sh` needs `make fix-bank`) |

## Open items

Every miss of a sign-off run is a row of `signoff/pending`. Beyond those:

- The top's ECO stage repairs with no wire on the nets it makes or
  changes: its log warns EST-0027 (no estimated parasitics, wire load
  models) before `repair_design` and `repair_timing`. On `top-16` it took
  hold from -12.6 ps to +5.5 ps and slew pins from 15 to 10, but setup from
  -47.5 ps to -83.9 ps: a BUFx2 that it set beside the BUFx6f of a 135 um
  return trunk net drives that net after the route, with 482 ps of slew at
  the leg buffer. `estimate_parasitics -global_routing` ahead of the repair
  would time every net on the global route instead (`probe16`). The stage
  needs the extracted wires for the nets it keeps, an estimate for the nets
  it makes, and a second extraction and repair after its route.
- The route fix stage (`flow/route_fix.tcl`) routes the whole level again
  on the moved guides; in that form it has run only as a pass-through
  (`bank-10`, `top-16`, whose routes ended clean). Its first form, which
  routed only the moved nets, failed on `top-15-eco`'s database (`fix15`,
  DRT-1231). Its stops on any other kind of violation are tested
  (`tests/cases/route_fix`).
- The top's clock tree: the stage moves the builder's buffers to their
  loads, balances the branches below each clock's shared stem, and moves
  leaves that arrive more than 27 ps after the median onto nearer tree
  nets (eb094e1). On `top-16` the clk registers arrive from 509.5 to 687.6
  ps at SS (504.3 to 703.5 ps on `top-15`) and the port skew is 85.2 ps
  (96.2 ps). The earliest leaves are the copies of the return stages'
  payload clock gates, whose flops launch the return trunk; delaying them
  would cost the trunk's setup, so they are left early.
- Global route of the top overflows over B4, where the reissue bus's leg
  drops from `u_reissue_output.u_leg` to the main hub: 136 of `top-16`'s
  164 overflows after 5 rounds (135 of 151 on `top-15`); the detailed
  route clears them. The return trunk that crosses B4 and B5 holds the
  worst setup path.
- The top's static IR drop (1.724% on VDD, 1.794% on VSS on `top-16`, as
  on `top-15`) is over its 1.6% with the grid within M9; summed with the
  bank's at 1.25 times the draw it meets 3% (2.63% and 2.72%). M7 straps
  every 2.7 um would meet 1.6% (1.495% and 1.419% on `top-12`'s routes,
  `ir2-K`) but take a third of M7's tracks over B4 and B5, which the leg's
  crossing needs first.
- The floorplan check fails one pin on `top-16`: `scan_in[8]` stands 16 nm
  west of B1's edge, on the free track nearest its bank pin.
- A finish run again writes a GDS that differs from the last only in its
  date records, and the top's `levels` check then finds no bank run on
  it (`signoff-top-16-make`). `make signoff` signs the bank off after its
  finish; a bank finish run again after that needs the bank's sign-off
  again before the top's.
- `flow/gds.sh` still maps the pad layer into the GDS, with a comment that
  speaks of pad straps; the grid no longer has any. The script is an input
  of the bank's finish stage, so the comment waits for the bank's next
  rebuild.
- An earlier scratch balance step for the top's clk leaves, tried on an
  earlier top's global routes, hit EST-0104 in the resizer and is not in
  the flow; the clock tree stage's branch balance (9f62421) runs at
  placement instead.
- The project's bump check reads each rail's lattice. The requirements'
  50 um bump pitch is taken per rail, as the plan and the layout issue give
  it, so VDD and VSS pads stand 35.4 um apart on the diagonal.
- Both levels' clock trees are over the project's skew budget, and the
  top's insertion budget of 300 ps cannot hold as written (see
  `signoff/pending`).
- `make signoff` ran from an empty build folder on a new machine (`top-16`,
  `bank-10`): both levels to GDS, both sign-offs and the project's checks,
  10 steps passed and 5 failed (the top's sign-off, both levels' clock
  targets, the top's floorplan check and flat timing; see
  `runs/route.rst`). Its first stages, to the bank's detailed route and the
  top's global route, were made by `make abstract-bank` and `make -o
  check-views final-top` just before and found done by their stamps.
