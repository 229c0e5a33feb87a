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
arbiter, APB registers, and a TAP with an IEEE 1149.1 controller and the memory
BIST control.

![Routed top](runs/rmu_final.png)

Both levels read **SIGNOFF PASS**: the merge bank (`bank-13`) in
`signoff-bank-15` and the top (`top-25`, flow of 793781a) in
`signoff-top-25`, power and static drop included (`runs/signoff.rst`). Four
faults at the ports were mended in the RTL after layout (c949b92,
`runs/function.rst`): the issue and reissue handshakes now fall with `rst_n`,
one `pclk` flop takes every decision of an APB access that meets a core reset,
BIST_STATUS changes one bit at a time around a launch, and the TAP loads its
instruction and start bit on the falling edge of `tck`. Both levels were laid
out again from that RTL by a new run, with no ECO patch. The bank, rebuilt
from synthesis, reproduces the released views in `views/rmu_bank/`. Two top
stages closed the timing misses on the routed layout: a late ECO after the
route fix (`flow/rmu/late_eco.tcl`) and a clock skew stage by Vt after the Vt
swap (`flow/rmu/clock_skew.tcl`), which also narrows the `clk` spread to the
plan's budget and lifts hold from the input ports to the late ECO's margin
(`runs/closure.rst`). Every check of the project's own passes at both
levels; the known weaknesses are under Open items.

## Targets and results

Figures that rest on the register-file macros' typical-only view are
estimates. Bank figures come from `bank-13` and `signoff-bank-15` (RTL of
c949b92). Top figures come from `top-25`, `signoff-top-25`,
`targets-top-25` and `flat-final-25` (RTL of e35fba6, flow of 793781a,
`bank-12`'s views, which `bank-13` reproduces), except where a row names
`top-21`. The commits after 793781a change no flow file but
`flow/rmu/clock_skew.tcl` in d90d5cb, which shares one copy of its Vt swap
between its passes; from it, `make final-top` rebuilds the same final
netlist, DEF and GDS.

| Target | Specification | Result | Run |
|---|---|---|---|
| Return and reissue throughput | at least 1.98 and 0.99 beats a cycle | 2.00 and 1.00 | bench `workload`, `signoff-bank-15` |
| Last beat to first reissue beat, uncontended | at most 12 cycles | 10 | bench `latency`, `signoff-bank-15` |
| Bank setup and hold, every mode, SS and FF | 0 ps | +3.2 ps and +8.9 ps | `signoff-bank-15` |
| Top setup and hold, every mode, SS and FF | 0 ps | setup +11.6 ps at SS (from `scan_in[28]` into B6's `scan_in[0]`); hold +6.8 ps at FF | `signoff-top-25` |
| Slew and clock slew | 320 ps; 60 ps at clock pins (TT) | both levels pass | `signoff-bank-15`; `signoff-top-25` |
| Flat timing, both levels | 0 ps | SS setup +11.6 ps, hold +9.3 ps; FF hold +2.7 ps, setup +210.7 ps | `flat-final-25` |
| Clock skew and insertion (derived budgets) | 47.15 ps; 471.5 ps bank, 608 ps top | bank 36.0 ps and 287.1 ps; top clk with the banks' flops 42.5 ps at SS and 41.3 ps at FF, 599.8 ps; tck 21.3 ps and 396.4 ps | `check_targets` on `bank-12`; `targets-top-25` |
| clk port-register skew | 47.15 ps | 23.1 ps at SS, passes in every mode and corner | `signoff-top-25` |
| Static IR drop at the BIST draw | bank 0.5%, top 1.9%; 3% summed at 1.25 times | bank 0.381% and 0.384% at 28.89 mW; top 1.082% and 1.055% with the banks at their own power; summed 1.83% and 1.80% (estimates) | `signoff-bank-15`; `signoff-top-25`; `targets-top-25` |
| Bump pitch and pins | 50 um between bumps of any net; pins on their sides | 50.000 um (70.711 um within a rail), every pin in place | `check_floorplan` on `top-21` |
| Placed cells | about 193,000 | 228,393: 24,827 logic cells and 4 macros in each bank, 29,745 at the top, without taps and fill | `bank-12` (which `bank-13` reproduces), `top-25` |
| Outline | at most 8,800 and 162,200 um2 | 114.0 x 77.0 um (8,776 um2); 489.9 x 331.0 um (162,157 um2) | `signoff-bank-15`; floorplan |
| Bank utilization, SLVT, hold buffers | at most 60%, 35%, 10% | 59.2%, 6.1%, 6.27% | `check_targets` on `bank-12` |
| Scan chains | within 2%, lockup latches | bank 1332/1332/1332/1331; top 861/861/861/861, two lockup latches; shift passes through every chain of `bank-13` (4) and `top-25` (36) | `check_targets`, `make scan-shift` |
| Memory BIST faults | caught and diagnosed | 10 of 10 cases (stuck cells in all 32 macros, read-disturb on the second and third read, address and data bridges, mask lines stuck) on the repaired RTL and on `bank-13`'s and `top-25`'s final netlists | `make bist-faults` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; bank 29 of 30 and 18 of 20; top passes with one survivor, which changes no port | `signoff-bank-15`, `rtl-repairs-1` |
| Four-state reset | no control output unknown | bank 20 outputs, top 14, pass | `make xprop` on `bank-13` and `top-25` |

## Open items

A miss of a sign-off run or of a project script would be a row of
`signoff/pending`, with its figure and cause; the file has no row. Flat timing
counts port budgets from the mean clock arrival over both levels' registers
(309.8 ps at FF, most of them the banks' flops), 34.7 ps before sign-off's
reference at the top (344.5 ps over the top's own registers), so hold from the
input ports reads about 19 ps less there than in the top's flow; the clock
skew stage keeps those paths at 20 ps in the flow, and flat timing reads +2.7
ps at FF (`flat-final-25`). The late ECO takes a 20 ps hold margin on paths
from input ports, since the flow, with two corners loaded, places their
reference 8.4 ps later at FF than sign-off does. Its estimates for the nets
that it changes use the platform's mean wire resistance. `apb_pready` is a
flop with no reset gate, so a transfer whose `apb_pready` is high when
`presetn` falls completes at the next `pclk` edge: a path from `presetn` to
the port cannot meet its 4 ns outside budget within the reset's bound of one
core period. Shift is timed with `rst_n` held high (`doc/integration.rst`).
One mutant of the top survives; it changes the bank's request only in the
cycle after a grant, which the arbiter never reads (`runs/function.rst`).

## Build

The project needs `signoff` (the sign-off command, which judges the design at
every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, and `rumur` for the protocol models.
The ASAP7 platform is read in place and nothing of the kit is copied into the
repository. `build/` may be a link to a cache folder, and every result
rebuilds from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the bank through placement with the floorplan check, and the early sign-off of the placed bank and the synthesized top. |
| `make signoff` | Both levels to GDS, both sign-off runs, and the project's own checks: floorplan and layout targets, scan shift, the four-state check, flat timing, the BIST fault cases and the hand-off views. Hours; outside CI. |
| `make final-bank`, `make final-top` | A level to its final database, netlist, SPEF and GDS (`build/LEVEL/final.*`), stage by stage from synthesis; each stage reruns only when the content of its inputs changes. `make place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`, `fix-top`, `late-top`, `swap-top` and `skew-top` (and the bank's `-bank` targets up to `swap-bank`) stop earlier. At the top, the late ECO (`flow/rmu/late_eco.tcl`) follows the route fix and the clock skew stage (`flow/rmu/clock_skew.tcl`) the Vt swap (`runs/closure.rst`, `top-22`). |
| `make abstract-bank`, `make release-views`, `make check-views` | The bank's LEF and its slow, fast and typical timing views; their release into `views/rmu_bank/`, which the top's stages and sign-off read; and their comparison with a rebuilt bank, which the top's finish runs first. |
| `make check-floorplan`, `make check-targets LEVEL=...` | The floorplan, pin, bump and scan targets of the placed levels; utilization, channels, SLVT share, hold buffers, clock budgets, chains and the summed IR drop of a routed level. |
| `make scan-shift LEVEL=...`, `make xprop LEVEL=...`, `make bist-faults` | Scan shift through every chain, the four-state reset check and the memory BIST fault cases on the final netlists. |
| `make flat-sta` | Flat timing of the top with its eight banks, every mode and corner. |
| `make handoff` | The hand-off views of both levels in `build/handoff/`, each read back by the tool it is for, and a manifest (`doc/integration.rst`). |
| `make model` | The Murphi models of the merge protocol and pipeline. |

The top is built on the bank's released views, so that the two levels build
side by side: the bank in 8 threads and the top in 12, each pinned so that
its runs repeat.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog, one module per file; the testbench and the macro model with its faults; the reference model and the Murphi models |
| `constraints/` | SDC for each mode (`func`, `shift`, `capture`, `mbist`) at each level |
| `flow/`, `scripts/` | ORFS configurations, the project's own OpenROAD stages and checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `views/rmu_bank/` | the bank's released LEF and timing views, generated files (`SOURCE.txt`) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts; `runs/history.rst` keeps the figures up to `top-18` |
| `tests/cases/` | inputs that the project writes, and the scripts that run its checks on doctored inputs |
| `retired/` | scripts of stages that the current layouts no longer need, outside the build and CI: `hold_eco.tcl`, the top's hold ECO, which runs at ab37a31 (`make hold-top`) |
