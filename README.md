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

![Placed top level](runs/rmu_place.png)

The design is **not signed off**. It is placed at both levels; clock trees,
scan stitching, routing and the full sign-off run are the next work.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Return throughput | at least 1.98 beats a cycle | 2.00 | bench `workload` on the RTL of 8301f57 |
| Reissue throughput | at least 0.99 beats a cycle | 0.996 | bench `workload` on the RTL of 8301f57 |
| Last beat to first reissue beat, uncontended | at most 12 cycles | 8 | bench `latency` on the RTL of 8301f57 |
| Bank setup slack at placement, SS, func | 0 ps (about -47 ps allowed at this stage) | +79.4 ps | `place-bank-3`, 67b5e63 |
| Top setup slack at placement, SS, func | 0 ps (about -47 ps allowed at this stage) | -41.8 ps | `place-top-3`, 67b5e63 |
| Cells of one bank | about 22,000 (limit 44,000) | 21,340 synthesized, INBUF_DEPTH 8 | `synth-bank-2`, 8301f57 |
| Cells of the top's own logic | about 17,000 (limit 34,000) | 11,810 synthesized | `synth-top-2`, 8301f57 |
| Placed instances, all levels | about 193,000 | 181,446 (8 x 20,594 + 16,694) | `place-top-3`, 67b5e63 |
| Bank utilization | 54% | 54.0% at the floorplan, 53.5% placed | `place-bank-3`, 67b5e63 |
| Channels between banks | at most 10 um | 9.70 um and 9.72 um | `place-top-3`, 67b5e63 |
| SLVT share of cells | at most 35% | bank 6.9%, top 11.7% | `place-bank-3` and `place-top-3`, 67b5e63 |
| Memory BIST on all 32 macros, diagnosis of a stuck cell | pass, right macro, address and bit | pass on RTL | bench `bist`, `bist_fault` |
| Every mode closed at SS and FF | setup and hold | not run | |
| Scan chains within 2%, lockup latches | | not stitched yet | |
| Hold buffers | under 10% of cell area | not run (no clock tree yet) | |
| Static IR drop at 1.25 times the BIST draw | 3% (bank 0.8%, top 1.6% at the draw) | not run | |
| Gate-level BIST, DRC, LVS, equivalence | | not run | |

Figures at placement use ideal clocks. The register-file macros have only a
typical Liberty view, so every timing figure that crosses them is an estimate.
The bank's timing view for the top carries an estimated clock insertion delay.
runs/runs.rst lists every run and its records.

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
| `make place-bank`, `make place-top` | Synthesis (ORFS), floorplan, power grid, scan flop swap and placement of a level, into `build/LEVEL/`. Each stage reruns only when the content of its inputs changes. |
| `make timing-bank`, `make timing-top` | The placed timing report at SS with OCV and uncertainty. |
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

- The top's setup slack at placement: see the figure above and
  runs/top-place.rst.
- Clock trees, scan stitching with lockup latches, routing, GDS, the abstract
  views for hand-off and a full `signoff run` at both levels have not been done.
- The top's own logic synthesizes to well under the planned 17,000 cells. No
  logic was added to reach it.
- Mutant survivors and known weaknesses are listed in runs/runs.rst.
